// Broadcast tap
module spt_bcast_tap (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         tap_valid,
  input  logic [127:0] tap_data,

  input  logic [8:0]   region_base,
  input  logic [9:0]   rx_rows,
  input  logic         clear,
  input  logic [31:0]  rx_consumed,
  output logic [31:0]  rx_count,
  output logic         overflow_event,

  output logic         write_valid,
  output logic [8:0]   write_row,
  output logic [127:0] write_data
);

  // Track the start of a row
  logic in_row;

  // Skip beats until a cycle without valid has been seen after reset. A row cut by the reset
  // is then dropped whole.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_row <= 1'b0;
    end else begin
      in_row <= in_row || !tap_valid;
    end
  end

  // Check room in the receive region
  logic [10:0] used;
  logic [9:0]  index;
  logic [9:0]  index_next;
  logic [9:0]  region_index;
  logic        full;
  logic        accept;

  // Subtract 11 bits of the counts only. The region never holds more than 1023 rows, so the
  // low bits of the difference are exact.
  assign used = rx_count[10:0] - rx_consumed[10:0];

  // Compare with at least, since RX_ROWS may have been made smaller than the rows in use
  assign full = clear ? (rx_rows == '0) : (used >= {1'b0, rx_rows});
  assign accept = tap_valid && in_row && !full;

  // Restart at row 0 when the index lies past a region that was made smaller
  assign index = (clear || region_index >= rx_rows) ? '0 : region_index;
  assign index_next = (index + 10'd1 == rx_rows) ? '0 : index + 10'd1;

  // Count beats and step the region row
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_count <= '0;
      region_index <= '0;
      write_valid <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      if (clear) begin
        rx_count <= {31'd0, accept};
      end else if (accept) begin
        rx_count <= rx_count + 32'd1;
      end
      region_index <= accept ? index_next : index;
      write_valid <= accept;
      overflow_event <= tap_valid && in_row && full;
    end
  end

  // Register accepted beats
  logic beat_clock;

  spt_clock_gate u_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  // Wrap rows within the 512 of the scratchpad
  always_ff @(posedge beat_clock) begin
    write_row <= region_base + index[8:0];
    write_data <= tap_data;
  end

  // Check the short subtraction against the full counts
  assert property (@(posedge clk) disable iff (rst)
    tap_valid && in_row && !clear |-> full == ((rx_count - rx_consumed) >= {22'd0, rx_rows}));

  // Check that every write stays inside the region
  assert property (@(posedge clk) disable iff (rst) accept |-> index < rx_rows);

endmodule
