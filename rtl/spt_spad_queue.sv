// Indirect input queue
module spt_spad_queue #(
  parameter int WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_vector,
  input  logic [1:0]            consumed,
  output logic [1:0][WIDTH-1:0] storage,
  output logic [1:0]            candidate_valid,
  output logic [1:0][2:0]       candidate_source,
  output logic                  full,
  output logic                  empty
);

  logic [1:0] count;
  logic       head;
  logic [1:0] store;
  logic       keep_push;
  logic [1:0] popped;

  assign full = count[1];
  assign empty = count == 2'd0;

  // Offer stored vectors first, then the one arriving now
  assign candidate_valid[0] = ~empty | push;
  assign candidate_valid[1] = full | (count == 2'd1 & push);
  assign candidate_source[0] = {empty, ~empty & head, ~empty & ~head};
  assign candidate_source[1] = {~full, full & ~head, full & head};

  // Queue the arriving vector unless the IROB took it directly
  assign keep_push = push & (consumed <= count);
  assign popped = (consumed > count) ? count : consumed;

  // Write every arriving vector into the free tail entry, also one that the IROB takes at this
  // edge, and count only the kept one. This keeps the IROB's late load decision off the gate
  // enables. A push never meets a full queue, so the tail entry holds nothing.
  always_comb begin
    store = '0;
    store[head ^ count[0]] = push;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      head <= 1'b0;
    end else begin
      count <= count - popped + {1'b0, keep_push};
      head <= head ^ popped[0];
    end
  end

  // Gate each storage entry on its own write
  for (genvar i = 0; i < 2; i++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] vector;

    spt_clock_gate u_gate (
      .clk         (clk),
      .enable      (store[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      vector <= push_vector;
    end

    assign storage[i] = vector;
  end

  // Check that a push finds a free tail entry
  assert property (@(posedge clk) disable iff (rst) !(push && full));

endmodule
