// B stream multicast feeder
module spt_b_feeder
  import spt_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      from_region,
  input  logic [12:0]               key_base,
  input  logic [12:0]               value_base,
  input  logic [12:0]               key_stride,
  input  logic [12:0]               value_stride,
  input  logic [15:0]               a_rows,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]               rx_base,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]                rx_rows,
  input  logic                      start,
  output logic                      busy,

  output logic                      read_valid,
  output logic [8:0]                read_row,
  input  logic                      read_ready,
  input  logic                      read_data_valid,
  input  logic [127:0]              read_data,

  output logic [LANES-1:0]          b_write,
  output logic [LANES*ENTRY_W-1:0]  b_entry,
  input  logic [LANES-1:0]          b_pop,

  input  logic [31:0]               rx_count,
  output logic [31:0]               rx_consumed
);

  // Stream settings
  logic       region;
  logic [8:0] rx_base_row;
  logic [9:0] region_rows;

  always_ff @(posedge clk) begin
    if (rst) begin
      region <= 1'b0;
      rx_base_row <= '0;
      region_rows <= '0;
    end else if (start) begin
      region <= from_region;
      rx_base_row <= rx_base[12:4];
      region_rows <= rx_rows;
    end
  end

  // Rounds, with the rows after the current round kept ahead so a round end only loads flops
  logic [16:0]      following;
  logic [16:0]      following_next;
  logic [16:0]      first_following;
  logic [LANES-1:0] round_lanes;
  logic [LANES-1:0] following_lanes;
  logic             rounds_left;
  logic             last_round;

  assign following_next = (following > 17'(LANES)) ? following - 17'(LANES) : '0;
  assign first_following = (a_rows > 16'(LANES)) ? {1'b0, a_rows} - 17'(LANES) : '0;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      following_lanes[j] = (following > 17'(j));
    end
  end

  // Staging rows: keys in 0 and 1, values in 2 and 3, or a ring of region rows
  logic [3:0]   slot_full;
  logic [3:0]   slot_busy;
  logic [3:0]   slot_stale;
  logic [127:0] staging [4];
  logic [3:0]   staging_ones [4];

  // Split array position
  logic [12:0] round_key_address;
  logic [12:0] round_value_address;
  logic [12:0] key_pointer;
  logic [12:0] value_pointer;
  logic        key_slot;
  logic        value_slot;

  // Region position
  logic [1:0]  head;
  logic [1:0]  tail;
  logic        half;
  logic [31:0] rx_requested;
  logic [9:0]  rx_index;

  // Locate the current entry
  logic       element_ready;
  logic       term;
  logic [1:0] key_row;
  logic [1:0] key_word;
  logic [1:0] value_row;
  logic [2:0] value_half;

  always_comb begin
    if (region) begin
      key_row = head;
      key_word = {half, 1'b0};
      value_row = head;
      value_half = {half, 2'b10};
    end else begin
      key_row = {1'b0, key_slot};
      key_word = key_pointer[3:2];
      value_row = {1'b1, value_slot};
      value_half = value_pointer[3:1];
    end
  end

  // Take the terminator from flags made at landing, which keeps the compare off this path
  logic [3:0] key_ones;

  assign key_ones = staging_ones[key_row];
  assign term = key_ones[key_word];

  always_comb begin
    if (region) begin
      element_ready = slot_full[key_row];
    end else begin
      element_ready = slot_full[key_row] & (term | slot_full[value_row]);
    end
  end

  // Send when every lane of the round has a credit
  logic [LANES-1:0] credit_available;
  logic             send;
  logic             round_end;

  assign send = rounds_left & element_ready & ((credit_available | ~round_lanes) == '1);
  assign round_end = send & term;

  // Step the split array pointers
  logic [12:0] next_key_pointer;
  logic [12:0] next_value_pointer;
  logic        key_row_done;
  logic        value_row_done;

  assign next_key_pointer = key_pointer + 13'd4;
  assign next_value_pointer = value_pointer + 13'd2;
  assign key_row_done = (next_key_pointer[4] != key_pointer[4]);
  assign value_row_done = (next_value_pointer[4] != value_pointer[4]);

  // A region row is done after its second entry or a terminator in its first
  logic region_row_done;

  assign region_row_done = half | term;

  // Free a staging row once its last entry is sent
  logic [3:0] slot_free;

  always_comb begin
    slot_free = '0;
    if (send) begin
      if (region) begin
        slot_free[head] = region_row_done;
      end else if (!term) begin
        slot_free[{1'b0, key_slot}] = key_row_done;
        slot_free[{1'b1, value_slot}] = value_row_done;
      end
    end
  end

  // Compare against the beat count of the cycle before, so a row is never read early
  logic [31:0] rx_written;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      rx_written <= '0;
    end else begin
      rx_written <= rx_count;
    end
  end

  // Pick the most urgent refill
  logic       request;
  logic [1:0] request_slot;
  logic [8:0] request_row;
  logic [3:0] slot_open;
  logic       region_open;

  assign slot_open = ~slot_full & ~slot_busy;
  assign region_open = rounds_left & slot_open[tail] & (rx_requested != rx_written);

  always_comb begin
    request = rounds_left;
    request_slot = tail;
    request_row = rx_base_row + rx_index[8:0];
    if (region) begin
      request = region_open;
    end else if (slot_open[{1'b0, key_slot}]) begin
      request_slot = {1'b0, key_slot};
      request_row = key_pointer[12:4];
    end else if (slot_open[{1'b1, value_slot}]) begin
      request_slot = {1'b1, value_slot};
      request_row = value_pointer[12:4];
    end else if (slot_open[{1'b0, ~key_slot}]) begin
      request_slot = {1'b0, ~key_slot};
      request_row = key_pointer[12:4] + 9'd1;
    end else if (slot_open[{1'b1, ~value_slot}]) begin
      request_slot = {1'b1, ~value_slot};
      request_row = value_pointer[12:4] + 9'd1;
    end else begin
      request = 1'b0;
    end
  end

  // Request register
  logic       load;
  logic       issue;
  logic [1:0] read_slot;
  logic [3:0] select;

  assign load = ~read_valid | read_ready;
  assign issue = load & request;

  always_comb begin
    select = '0;
    select[request_slot] = issue;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_row <= '0;
      read_slot <= '0;
    end else if (load) begin
      read_valid <= request;
      read_row <= request_row;
      read_slot <= request_slot;
    end
  end

  // Track granted reads until their data arrives
  logic [1:0] flight_valid;
  // Keep this array packed. Yosys merges the two words of an unpacked array
  // into one memory word, which renames the second stage's flops.
  logic [1:0][1:0] flight_slot;
  logic [3:0] land;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid[0] <= 1'b0;
      flight_valid[1] <= 1'b0;
    end else begin
      flight_valid[0] <= read_valid & read_ready;
      flight_valid[1] <= flight_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    flight_slot[0] <= read_slot;
    flight_slot[1] <= flight_slot[0];
  end

  always_comb begin
    land = '0;
    land[flight_slot[1]] = flight_valid[1];
  end

  // Write landing rows through their own clock gates
  for (genvar s = 0; s < 4; s++) begin : gen_staging
    logic gated_clk;

    spt_clock_gate u_gate (
      .clk         (clk),
      .enable      (land[s]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [127:0] data;
    logic [3:0]   ones;

    always_ff @(posedge gated_clk) begin
      data <= read_data;
      for (int i = 0; i < 4; i++) begin
        ones[i] <= (read_data[32*i +: 32] == 32'hFFFF_FFFF);
      end
    end

    assign staging[s] = data;
    assign staging_ones[s] = ones;
  end

  // Track the staging rows
  logic [3:0] busy_next;
  logic       drop;

  assign busy_next = (slot_busy & ~land) | select;
  assign drop = start | (round_end & (~region | last_round));

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= '0;
      slot_busy <= '0;
      slot_stale <= '0;
    end else if (drop) begin
      slot_full <= '0;
      slot_busy <= busy_next;
      slot_stale <= busy_next;
    end else begin
      slot_full <= (slot_full & ~slot_free) | (land & ~slot_stale);
      slot_busy <= busy_next;
      slot_stale <= slot_stale & ~land;
    end
  end

  // Advance rounds and the split array position
  always_ff @(posedge clk) begin
    if (rst) begin
      following <= '0;
      rounds_left <= 1'b0;
      last_round <= 1'b0;
      round_lanes <= '0;
      round_key_address <= '0;
      round_value_address <= '0;
      key_pointer <= '0;
      value_pointer <= '0;
      key_slot <= 1'b0;
      value_slot <= 1'b0;
    end else if (start) begin
      following <= first_following;
      rounds_left <= (a_rows != '0);
      last_round <= (a_rows <= 16'(LANES));
      for (int j = 0; j < LANES; j++) begin
        round_lanes[j] <= (16'(j) < a_rows);
      end
      round_key_address <= key_base;
      round_value_address <= value_base;
      key_pointer <= key_base;
      value_pointer <= value_base;
      key_slot <= 1'b0;
      value_slot <= 1'b0;
    end else if (round_end) begin
      following <= following_next;
      rounds_left <= ~last_round;
      last_round <= (following <= 17'(LANES));
      round_lanes <= following_lanes;
      round_key_address <= round_key_address + key_stride;
      round_value_address <= round_value_address + value_stride;
      key_pointer <= round_key_address + key_stride;
      value_pointer <= round_value_address + value_stride;
      key_slot <= 1'b0;
      value_slot <= 1'b0;
    end else if (send && !region) begin
      key_pointer <= next_key_pointer;
      value_pointer <= next_value_pointer;
      key_slot <= key_slot ^ key_row_done;
      value_slot <= value_slot ^ value_row_done;
    end
  end

  // Advance the region ring
  always_ff @(posedge clk) begin
    if (rst || start) begin
      head <= '0;
      tail <= '0;
      half <= 1'b0;
      rx_requested <= '0;
      rx_index <= '0;
    end else if (region) begin
      if (load && region_open) begin
        tail <= tail + 1'b1;
        rx_requested <= rx_requested + 1'b1;
        rx_index <= (rx_index + 10'd1 == region_rows) ? '0 : rx_index + 10'd1;
      end
      if (send) begin
        half <= ~region_row_done;
        if (region_row_done) begin
          head <= head + 1'b1;
        end
      end
    end
  end

  // Count a consumed row a cycle late, which only delays the tap's view of free space
  logic row_consumed;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      row_consumed <= 1'b0;
      rx_consumed <= '0;
    end else begin
      row_consumed <= region & send & region_row_done;
      rx_consumed <= rx_consumed + 32'(row_consumed);
    end
  end

  // Register where the sent entry lies and read it from staging a cycle later, which keeps the wide
  // row mux off the send decision. Its row is not refilled before then, because a refill takes longer.
  logic             pick_valid;
  logic [LANES-1:0] pick_lanes;
  logic             pick_term;
  logic [1:0]       pick_key_row;
  logic [1:0]       pick_key_word;
  logic [1:0]       pick_value_row;
  logic [2:0]       pick_value_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      pick_lanes <= round_lanes;
      pick_term <= term;
      pick_key_row <= key_row;
      pick_key_word <= key_word;
      pick_value_row <= value_row;
      pick_value_half <= value_half;
    end
  end

  // Read the picked entry
  logic [3:0][31:0] key_words;
  logic [7:0][15:0] value_halves;
  logic [31:0]      key;
  logic [15:0]      value;

  assign key_words = staging[pick_key_row];
  assign value_halves = staging[pick_value_row];
  assign key = key_words[pick_key_word];
  assign value = value_halves[pick_value_half];

  // Multicast register
  logic [ENTRY_W-1:0] entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_write <= '0;
    end else begin
      b_write <= pick_valid ? pick_lanes : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      entry <= {pick_term, pick_term ? 16'h0000 : value, key};
    end
  end

  assign b_entry = {LANES{entry}};

  // Credits
  for (genvar j = 0; j < LANES; j++) begin : gen_credit
    spt_credit_counter #(
      .DEPTH (B_DEPTH)
    ) u_credit (
      .clk       (clk),
      .rst       (rst),
      .take      (send & round_lanes[j]),
      .pop       (b_pop[j]),
      .available (credit_available[j])
    );
  end

  // Register busy, which gates the start of other units. It falls a cycle late.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= start | rounds_left | pick_valid | (b_write != '0) | (slot_busy != '0);
    end
  end

  // Feeder invariants
  assert property (@(posedge clk) disable iff (rst) read_data_valid == flight_valid[1]);
  assert property (@(posedge clk) disable iff (rst) (land & ~slot_busy) == '0);
  assert property (@(posedge clk) disable iff (rst) (slot_full & slot_busy) == '0);
  assert property (@(posedge clk) disable iff (rst) start |-> !busy);

endmodule
