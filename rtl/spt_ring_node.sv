// Register ring node
module spt_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        request,
  output logic        write,
  output logic [7:0]  address,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic        core_ready,
  input  logic [31:0] read_data
);

  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_ERROR = 8'h02;

  logic reset;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // Synchronize the core side
  logic acknowledge_sync;
  logic ready_sync;

  spt_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  spt_sync u_ready_sync (
    .clk      (clk),
    .data_in  (core_ready),
    .data_out (ready_sync)
  );

  // Track the byte position
  logic [3:0] position;

  always_ff @(posedge clk) begin
    if (reset || !ring_in_frame) begin
      position <= '0;
    end else begin
      position <= position + 4'd1;
    end
  end

  // Wait for a frame-low byte after reset, since the position of a packet cut by the reset is
  // unknown. Until then its bytes are neither decoded nor forwarded with frame high.
  logic aligned;
  logic framed;

  always_ff @(posedge clk) begin
    if (reset) begin
      aligned <= !ring_in_frame;
    end else begin
      aligned <= aligned || !ring_in_frame;
    end
  end

  assign framed = ring_in_frame && aligned;

  logic header_byte;
  logic command_byte;
  logic address_byte;
  logic data_byte;
  logic last_data_byte;
  logic status_byte;
  logic read_byte;

  assign header_byte    = framed && position == 4'd0;
  assign command_byte   = framed && position == 4'd1;
  assign address_byte   = framed && position == 4'd2;
  assign data_byte      = framed && position >= 4'd3 && position <= 4'd6;
  assign last_data_byte = framed && position == 4'd6;
  assign status_byte    = framed && position == 4'd11;
  assign read_byte      = framed && position >= 4'd12;

  // Decode the header byte
  logic       in_done;
  logic [6:0] in_hops;
  logic       for_this_tile;

  assign in_done       = ring_in_data[7];
  assign in_hops       = ring_in_data[6:0];
  assign for_this_tile = !in_done && in_hops == 7'd0;

  logic addressed;

  always_ff @(posedge clk) begin
    if (reset) begin
      addressed <= 1'b0;
    end else if (header_byte) begin
      addressed <= for_this_tile;
    end
  end

  // Handshake state
  logic handshake_open;
  logic acknowledged;

  assign handshake_open = request || acknowledge_sync;
  assign acknowledged   = request && acknowledge_sync;

  // Note that the handshake must be idle from the command byte on, because the
  // fields below are only captured while the request is low
  logic clean;

  always_ff @(posedge clk) begin
    if (reset) begin
      clean <= 1'b0;
    end else if (command_byte) begin
      clean <= !handshake_open;
    end else if (handshake_open) begin
      clean <= 1'b0;
    end
  end

  // Capture command, address and write data
  logic capture;

  assign capture = addressed && !request;

  always_ff @(posedge clk) begin
    if (capture && command_byte) begin
      write <= ring_in_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (capture && address_byte) begin
      address <= ring_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (capture && data_byte) begin
      write_data <= {ring_in_data, write_data[31:8]};
    end
  end

  // Raise the request after byte 6
  logic start;

  assign start = addressed && last_data_byte && clean && !handshake_open && ready_sync;

  // Drop the request on the acknowledge, or when the core leaves ready before answering
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledged || !ready_sync) begin
      request <= 1'b0;
    end
  end

  // Own the handshake until the status byte
  logic issued;

  always_ff @(posedge clk) begin
    if (reset || header_byte || status_byte) begin
      issued <= 1'b0;
    end else if (start) begin
      issued <= 1'b1;
    end
  end

  // The acknowledge reaches the status decision in time. The request rises at
  // the ring edge that takes byte 6, and the status is chosen in the cycle
  // after the edge that takes byte 10, 40 ns later. On the core side the
  // request reaches the first synchronizer flop within the 909 ps crossing
  // delay, is taken by it at the next core edge (1.82 ns) and by the second
  // one an edge later (2.73 ns), and the access raises the acknowledge at the
  // edge after that (3.64 ns). With the crossing delay back it is at the ring
  // synchronizer by 4.55 ns, so the two ring flops show it from the edge that
  // takes byte 8, two ring cycles ahead of the decision.
  logic answered;

  always_ff @(posedge clk) begin
    if (reset || header_byte) begin
      answered <= 1'b0;
    end else if (issued && acknowledged) begin
      answered <= 1'b1;
    end
  end

  // Take the read data with the acknowledge
  logic [31:0] result;

  always_ff @(posedge clk) begin
    if (issued && acknowledged) begin
      result <= read_data;
    end
  end

  // Pick the read data byte
  logic [7:0] result_byte;

  always_comb begin
    case (position[1:0])
      2'd0:    result_byte = result[7:0];
      2'd1:    result_byte = result[15:8];
      2'd2:    result_byte = result[23:16];
      default: result_byte = result[31:24];
    endcase
  end

  // Select the outgoing byte
  logic [7:0] next_byte;

  always_comb begin
    next_byte = ring_in_data;
    if (header_byte && !in_done) begin
      next_byte = for_this_tile ? 8'h80 : {1'b0, in_hops - 7'd1};
    end else if (addressed && status_byte) begin
      next_byte = issued && (answered || acknowledged) ? STATUS_DONE : STATUS_ERROR;
    end else if (addressed && read_byte) begin
      next_byte = answered && !write ? result_byte : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_frame <= framed;
      ring_out_data  <= next_byte;
    end
  end

  // Check the handshake fields hold while the request is high
  assert property (@(posedge clk) !(request && $past(request)) || (address == $past(address) && write == $past(write) && write_data == $past(write_data)));

endmodule
