// Scratchpad bank
module spt_bank
  import spt_pkg::*;
#(
  localparam int LANE_ID_W = $clog2(LANES)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 xfer_claim,
  input  logic                 xfer_write,
  input  logic [7:0]           xfer_row,
  input  logic [31:0]          xfer_data,
  input  logic                 request_valid,
  input  logic                 request_read,
  input  logic                 request_write,
  input  logic                 request_add,
  input  logic                 request_max,
  input  logic [7:0]           request_row,
  input  logic [31:0]          request_data,
  input  logic                 request_slot,
  input  logic [LANE_ID_W-1:0] request_lane,
  output logic                 read_granted,
  output logic                 write_granted,
  output logic                 update_read,
  output logic                 hold_access,
  output logic                 hold_update,
  output logic                 return_valid,
  output logic                 return_slot,
  output logic [LANE_ID_W-1:0] return_lane,
  output logic [31:0]          read_data
);

  logic                 request_update;
  logic                 enable;
  logic                 write;
  logic                 add;
  logic                 max;
  logic [7:0]           row;
  logic [31:0]          data;
  logic                 tag_slot;
  logic [LANE_ID_W-1:0] tag_lane;

  assign request_update = request_valid & ~request_read & ~request_write;

  // Bank request register
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      write <= 1'b0;
      read_granted <= 1'b0;
      write_granted <= 1'b0;
      update_read <= 1'b0;
    end else begin
      enable <= xfer_claim | request_valid;
      write <= (xfer_claim & xfer_write) | request_write;
      read_granted <= request_read;
      write_granted <= request_write;
      update_read <= request_update;
    end
  end

  // Merge the flit into the crossbar output, which is zero while a flit claims the bank
  always_ff @(posedge clk) begin
    row <= request_row | ({8{xfer_claim}} & xfer_row);
    data <= request_data | ({32{xfer_claim}} & xfer_data);
    add <= request_add;
    max <= request_max;
    tag_slot <= request_slot;
    tag_lane <= request_lane;
  end

  // Tag the read data for the delivery buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= read_granted;
    end
  end

  always_ff @(posedge clk) begin
    return_slot <= tag_slot;
    return_lane <= tag_lane;
  end

  // Write-back buffer
  logic [WB_DEPTH-1:0]        entry_valid;
  logic [WB_DEPTH-1:0][7:0]   entry_row;
  logic [WB_DEPTH-1:0][31:0]  entry_word;
  logic                       update_write;
  logic                       update_hit;
  logic [WB_DEPTH-1:0]        update_target;
  logic [7:0]                 update_row;
  logic [31:0]                update_operand;
  logic                       update_add;
  logic                       update_max;
  logic [31:0]                update_result;
  logic                       drain;
  logic                       update_buffered;

  // Every update's result goes into the buffer, so that the SRAM's write data come only
  // from registers; entry 0 writes it in a later free slot
  assign update_buffered = update_write;

  // Match the row in T2 against the buffer and the update in T3
  logic                match_ahead;
  logic [WB_DEPTH-1:0] match;
  logic [WB_DEPTH-1:0] free;
  logic                hit;
  logic [WB_DEPTH-1:0] target;

  always_comb begin
    logic taken;
    taken = 1'b0;
    match_ahead = update_write & (update_row == row);
    for (int e = 0; e < WB_DEPTH; e++) begin
      logic occupied;
      occupied = entry_valid[e] | (update_write & update_target[e]);
      match[e] = entry_valid[e] & (entry_row[e] == row);
      free[e] = ~occupied & ~taken;
      taken = taken | ~occupied;
    end
    hit = match_ahead | (|match);
    target = ({WB_DEPTH{match_ahead}} & update_target) | match | ({WB_DEPTH{~hit}} & free);
  end

  // Pick the word that a hit forwards, the update in T3 taking precedence
  logic [31:0] matched_word;
  logic [31:0] forward_next;

  always_comb begin
    matched_word = '0;
    for (int e = 0; e < WB_DEPTH; e++) begin
      matched_word = matched_word | ({32{match[e]}} & entry_word[e]);
    end
  end

  assign forward_next = match_ahead ? update_result : matched_word;

  // Carry the update into T3
  logic update_clk;

  spt_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_read),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  logic [31:0] forward_word;

  always_ff @(posedge update_clk) begin
    forward_word <= forward_next;
    update_hit <= hit;
    update_target <= target;
    update_row <= row;
    update_operand <= data;
    update_add <= add;
    update_max <= max;
  end

  // Take the old word from the forwarded copy, and keep the select off the read data to the delivery buffer
  // The copy is loaded at the end of T2, so that the entry select stays off the update unit's path.
  logic [31:0] old_word;

  assign old_word = update_hit ? forward_word : read_data;

  spt_update_unit u_update (
    .read_data (old_word),
    .operand   (update_operand),
    .add       (update_add),
    .max       (update_max),
    .result    (update_result)
  );

  // Shift the entries down as entry 0 drains. An entry 0 that takes a result in the same
  // cycle stays put and valid, so the next drain writes the new word.
  logic                      shift;
  logic [WB_DEPTH-1:0]       valid_above;
  logic [WB_DEPTH-1:0]       target_above;
  logic [WB_DEPTH-1:0][7:0]  row_above;
  logic [WB_DEPTH-1:0][31:0] word_above;
  logic [WB_DEPTH-1:0]       write_entry;
  logic [WB_DEPTH-1:0]       valid_next;

  assign shift = drain & ~(update_buffered & update_target[0]);

  assign valid_above = entry_valid >> 1;
  assign target_above = update_target >> 1;
  assign row_above = entry_row >> 8;
  assign word_above = entry_word >> 32;

  assign write_entry = {WB_DEPTH{update_buffered}} & (shift ? target_above : update_target);
  assign valid_next = write_entry | (shift ? valid_above : entry_valid);

  for (genvar e = 0; e < WB_DEPTH; e++) begin : gen_entry
    logic        entry_clk;
    logic [7:0]  stored_row;
    logic [31:0] stored_word;

    spt_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry[e] | shift),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_entry[e]) begin
        stored_row <= update_row;
        stored_word <= update_result;
      end else begin
        stored_row <= row_above[e];
        stored_word <= word_above[e];
      end
    end

    assign entry_row[e] = stored_row;
    assign entry_word[e] = stored_word;
  end

  // Decide the next cycle's macro access and holds from the next state. A flit claims only a
  // clean bank, so it needs no term of its own here. The updates in T2 and T3 each count as
  // an entry, since both go into the buffer. The update that the arbiter grants in this
  // cycle is the next cycle's T2 update, so its room term is added after the register, to
  // keep the late grant off the room count.
  logic full_next;
  logic tight_next;
  logic room_full;
  logic room_tight;

  always_comb begin
    int filled;
    filled = int'(update_read);
    for (int e = 0; e < WB_DEPTH; e++) begin
      filled = filled + int'(valid_next[e]);
    end
    full_next = filled >= WB_DEPTH;
    tight_next = filled >= WB_DEPTH - 1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_write <= 1'b0;
      drain <= 1'b0;
      entry_valid <= '0;
      hold_access <= 1'b0;
      room_full <= 1'b0;
      room_tight <= 1'b0;
    end else begin
      update_write <= update_read;
      drain <= ~request_valid & valid_next[0];
      entry_valid <= valid_next;
      hold_access <= (|valid_next) | request_update | update_read;
      room_full <= full_next;
      room_tight <= tight_next;
    end
  end

  // Hold updates from registers only
  assign hold_update = room_full | (update_read & room_tight);

  // Drive the macro from the request register or entry 0
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_data;

  assign ram_enable = enable | drain;
  assign ram_write = write | drain;
  assign ram_address = ({8{enable}} & row) | ({8{drain}} & entry_row[0]);
  assign ram_data = ({32{enable}} & data) | ({32{drain}} & entry_word[0]);

  spt_bank_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_data),
    .read_data  (read_data)
  );

  // Bank checks
  logic [31:0] target_word;

  always_comb begin
    target_word = '0;
    for (int e = 0; e < WB_DEPTH; e++) begin
      target_word = target_word | ({32{update_target[e]}} & entry_word[e]);
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(xfer_claim && request_valid));
  assert property (@(posedge clk) disable iff (rst) xfer_claim |-> !hold_access);
  assert property (@(posedge clk) disable iff (rst) $onehot0({enable, drain}));
  assert property (@(posedge clk) disable iff (rst) update_write && update_hit |-> forward_word == target_word);
  assert property (@(posedge clk) disable iff (rst) drain == (!enable && entry_valid[0]));
  assert property (@(posedge clk) disable iff (rst)
    hold_access == (entry_valid != '0 || update_read || update_buffered));
  assert property (@(posedge clk) disable iff (rst)
    hold_update == ($countones(entry_valid) + int'(update_buffered) + int'(update_read) >= WB_DEPTH));

  // Write-back buffer checks
  assert property (@(posedge clk) disable iff (rst) request_valid && !request_update |-> !hold_access);
  assert property (@(posedge clk) disable iff (rst) request_update |-> !hold_update);
  assert property (@(posedge clk) disable iff (rst)
    request_update |-> $countones(entry_valid) + int'(update_buffered) + int'(update_read) < WB_DEPTH);
  assert property (@(posedge clk) disable iff (rst)
    update_buffered && !update_hit |-> $onehot(update_target) && (update_target & entry_valid) == '0);
  assert property (@(posedge clk) disable iff (rst)
    update_buffered && update_hit |-> $onehot(update_target) && (update_target & entry_valid) != '0);
  assert property (@(posedge clk) disable iff (rst)
    read_granted || write_granted |-> entry_valid == '0 && !update_buffered);

  for (genvar e = 0; e < WB_DEPTH; e++) begin : gen_check
    for (genvar f = e + 1; f < WB_DEPTH; f++) begin : gen_pair
      assert property (@(posedge clk) disable iff (rst)
        !(entry_valid[e] && entry_valid[f] && entry_row[e] == entry_row[f]));
    end
  end

endmodule
