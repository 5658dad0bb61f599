// Kit cell stand-ins for simulation

module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

// The SRAMs keep their output while disabled and start with unknown contents
module fakeram7_256x32 (output reg [31:0] rd_out, input [7:0] addr_in, input we_in,
                        input [31:0] wd_in, input clk, input ce_in);
  reg [31:0] memory [0:255];
  always @(posedge clk)
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
endmodule

module fakeram_256x128 (output reg [127:0] rd_out, input [7:0] addr_in, input we_in,
                        input [127:0] wd_in, input clk, input ce_in);
  reg [127:0] memory [0:255];
  always @(posedge clk)
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
endmodule
