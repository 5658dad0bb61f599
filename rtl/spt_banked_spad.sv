// Banked scratchpad
module spt_banked_spad
  import spt_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_in,
  input  logic                     scan_en,
  input  logic                     vector_valid,
  output logic                     vector_ready,
  input  logic [LANES*SLOT_W-1:0]  vector_slots,
  output logic [LANES-1:0]         delivery_write,
  output logic [LANES*ENTRY_W-1:0] delivery_entry,
  input  logic                     xfer_valid,
  input  logic                     xfer_write,
  input  logic [11:0]              xfer_word,
  input  logic [255:0]             xfer_write_data,
  output logic                     xfer_ready,
  output logic                     xfer_read_valid,
  output logic [255:0]             xfer_read_data,
  output logic                     idle,
  output logic [4:0]               grant_reads,
  output logic [4:0]               grant_writes,
  output logic [4:0]               grant_updates
);

  localparam int ENTRY_ID_W = $clog2(DELIVERY_DEPTH);
  localparam int LANE_ID_W = $clog2(LANES);
  localparam int REQUEST_W = 1 + 4 + 4 + 8 + 32;
  localparam int VECTOR_W = ENTRY_ID_W + LANES * REQUEST_W;
  localparam int HALF = BANKS / 2;

  // Request kind bits
  localparam int KIND_READ = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_ADD = 2;
  localparam int KIND_MAX = 3;

  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // Decode the incoming vector
  logic [LANES-1:0]              lane_read;
  logic [LANES-1:0]              lane_term;
  logic [LANES-1:0]              lane_request;
  logic [LANES-1:0][INDEX_W-1:0] lane_index;
  logic [VECTOR_W-1:0]           push_vector;
  logic [ENTRY_ID_W-1:0]         next_entry;
  logic                          taken;
  logic                          allocate;
  logic                          queue_full;
  logic                          queue_empty;
  logic                          delivery_full;
  logic                          delivery_empty;

  always_comb begin
    push_vector[VECTOR_W-1 -: ENTRY_ID_W] = next_entry;
    for (int j = 0; j < LANES; j++) begin
      logic            valid;
      logic [OP_W-1:0] op;
      logic [31:0]     data;
      logic [3:0]      kind;

      valid = vector_slots[j*SLOT_W + SLOT_W - 1];
      op = vector_slots[j*SLOT_W + 32 + INDEX_W +: OP_W];
      lane_index[j] = vector_slots[j*SLOT_W + 32 +: INDEX_W];
      data = vector_slots[j*SLOT_W +: 32];

      kind[KIND_READ] = op == OP_READ;
      kind[KIND_WRITE] = op == OP_WRITE;
      kind[KIND_ADD] = op == OP_ADD;
      kind[KIND_MAX] = op == OP_MAX;
      lane_read[j] = valid & kind[KIND_READ];
      lane_term[j] = valid & (op == OP_TERM);
      lane_request[j] = valid & ((op == OP_READ) | (op == OP_WRITE) | (op == OP_ADD) | (op == OP_MIN) | (op == OP_MAX));

      push_vector[j*REQUEST_W +: REQUEST_W] = {lane_request[j], kind, lane_index[j][3:0], lane_index[j][11:4], data};
    end
  end

  assign vector_ready = ~rst & ~queue_full & ~delivery_full;
  assign taken = vector_valid & vector_ready;
  assign allocate = taken & (|(lane_read | lane_term));

  // Input queue
  logic [1:0]               consumed;
  logic [1:0][VECTOR_W-1:0] stored;
  logic [1:0]               candidate_valid;
  logic [1:0][2:0]          candidate_source;

  spt_spad_queue #(
    .WIDTH (VECTOR_W)
  ) u_queue (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .push             (taken),
    .push_vector      (push_vector),
    .consumed         (consumed),
    .storage          (stored),
    .candidate_valid  (candidate_valid),
    .candidate_source (candidate_source),
    .full             (queue_full),
    .empty            (queue_empty)
  );

  // Split both queue entries and the arriving vector into fields
  logic [2:0][VECTOR_W-1:0]     source;
  logic [2:0][ENTRY_ID_W-1:0]   source_entry;
  logic [2:0][LANES-1:0]        source_request;
  logic [2:0][LANES-1:0][3:0]   source_kind;
  logic [2:0][LANES-1:0][3:0]   source_bank;
  logic [2:0][LANES-1:0][7:0]   source_row;
  logic [2:0][LANES-1:0][31:0]  source_data;

  assign source = {push_vector, stored[1], stored[0]};

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      source_entry[c] = source[c][VECTOR_W-1 -: ENTRY_ID_W];
      for (int j = 0; j < LANES; j++) begin
        {source_request[c][j], source_kind[c][j], source_bank[c][j], source_row[c][j], source_data[c][j]} =
          source[c][j*REQUEST_W +: REQUEST_W];
      end
    end
  end

  // Reorder buffer
  logic [BANKS-1:0]                 bank_blocked;
  logic [BANKS-1:0]                 hold_access;
  logic [BANKS-1:0]                 hold_update;
  logic [BANKS-1:0]                 request_valid;
  logic [BANKS-1:0][3:0]            request_kind;
  logic [BANKS-1:0][7:0]            request_row;
  logic [BANKS-1:0][31:0]           request_data;
  logic [BANKS-1:0]                 request_slot;
  logic [BANKS-1:0][LANE_ID_W-1:0]  request_lane;
  logic [1:0][ENTRY_ID_W-1:0]       slot_entry;
  logic                             irob_empty;

  spt_irob u_irob (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .candidate_valid  (candidate_valid),
    .candidate_source (candidate_source),
    .source_entry     (source_entry),
    .source_request   (source_request),
    .source_kind      (source_kind),
    .source_bank      (source_bank),
    .source_row       (source_row),
    .source_data      (source_data),
    .bank_blocked     (bank_blocked),
    .hold_access      (hold_access),
    .hold_update      (hold_update),
    .consumed         (consumed),
    .request_valid    (request_valid),
    .request_kind     (request_kind),
    .request_row      (request_row),
    .request_data     (request_data),
    .request_slot     (request_slot),
    .request_lane     (request_lane),
    .slot_entry       (slot_entry),
    .empty            (irob_empty)
  );

  // Claim half of the banks for a fill or drain flit once they are clean
  logic [BANKS-1:0] update_read;
  logic [BANKS-1:0] read_granted;
  logic [BANKS-1:0] write_granted;
  logic [BANKS-1:0] xfer_banks;
  logic [BANKS-1:0] xfer_claim;
  logic             xfer_half;
  logic             busy_low;
  logic             busy_high;

  assign xfer_half = xfer_word[3];
  assign busy_low = |hold_access[HALF-1:0];
  assign busy_high = |hold_access[BANKS-1:HALF];
  assign xfer_ready = ~rst & xfer_valid & ~(xfer_half ? busy_high : busy_low);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      xfer_banks[b] = xfer_valid & (xfer_half == (b >= HALF));
      xfer_claim[b] = xfer_ready & (xfer_half == (b >= HALF));
    end
  end

  // Block the flit's banks from its valid alone, not its ready, so they drain while it waits
  // and the block stays off the late hold path into the arbiter.
  assign bank_blocked = xfer_banks;

  // Banks
  logic [BANKS-1:0]                return_valid;
  logic [BANKS-1:0]                return_slot;
  logic [BANKS-1:0][LANE_ID_W-1:0] return_lane;
  logic [BANKS-1:0][31:0]          read_data;
  logic [BANKS-1:0][VALUE_W-1:0]   return_data;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    spt_bank u_bank (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .xfer_claim     (xfer_claim[b]),
      .xfer_write     (xfer_write),
      .xfer_row       (xfer_word[11:4]),
      .xfer_data      (xfer_write_data[(b % HALF)*32 +: 32]),
      .request_valid  (request_valid[b]),
      .request_read   (request_kind[b][KIND_READ]),
      .request_write  (request_kind[b][KIND_WRITE]),
      .request_add    (request_kind[b][KIND_ADD]),
      .request_max    (request_kind[b][KIND_MAX]),
      .request_row    (request_row[b]),
      .request_data   (request_data[b]),
      .request_slot   (request_slot[b]),
      .request_lane   (request_lane[b]),
      .read_granted   (read_granted[b]),
      .write_granted  (write_granted[b]),
      .update_read    (update_read[b]),
      .hold_access    (hold_access[b]),
      .hold_update    (hold_update[b]),
      .return_valid   (return_valid[b]),
      .return_slot    (return_slot[b]),
      .return_lane    (return_lane[b]),
      .read_data      (read_data[b])
    );

    assign return_data[b] = read_data[b][VALUE_W-1:0];
  end

  // Delivery buffer
  spt_delivery_buffer u_delivery (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .allocate       (allocate),
    .allocate_read  (lane_read),
    .allocate_term  (lane_term),
    .allocate_key   (lane_index),
    .tail           (next_entry),
    .full           (delivery_full),
    .empty          (delivery_empty),
    .slot_entry     (slot_entry),
    .return_valid   (return_valid),
    .return_slot    (return_slot),
    .return_lane    (return_lane),
    .return_data    (return_data),
    .delivery_write (delivery_write),
    .delivery_entry (delivery_entry)
  );

  // Return flit read data two cycles after the grant
  logic xfer_read_t2;
  logic xfer_half_t2;
  logic xfer_half_t3;

  always_ff @(posedge clk) begin
    if (rst) begin
      xfer_read_t2 <= 1'b0;
      xfer_read_valid <= 1'b0;
    end else begin
      xfer_read_t2 <= xfer_ready & ~xfer_write;
      xfer_read_valid <= xfer_read_t2;
    end
  end

  always_ff @(posedge clk) begin
    xfer_half_t2 <= xfer_half;
    xfer_half_t3 <= xfer_half_t2;
  end

  always_comb begin
    for (int k = 0; k < HALF; k++) begin
      xfer_read_data[k*32 +: 32] = xfer_half_t3 ? read_data[HALF + k] : read_data[k];
    end
  end

  // Count the indirect grants at the bank request registers
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_reads <= '0;
      grant_writes <= '0;
      grant_updates <= '0;
    end else begin
      logic [4:0] reads;
      logic [4:0] writes;
      logic [4:0] updates;
      reads = '0;
      writes = '0;
      updates = '0;
      for (int b = 0; b < BANKS; b++) begin
        reads = reads + 5'(read_granted[b]);
        writes = writes + 5'(write_granted[b]);
        updates = updates + 5'(update_read[b]);
      end
      grant_reads <= reads;
      grant_writes <= writes;
      grant_updates <= updates;
    end
  end

  // Register idle from the next state. A vector taken or a flit read granted now keeps it low
  // in the next cycle, so the registered flag never runs ahead of the path.
  logic idle_now;

  assign idle_now = queue_empty & irob_empty & ~|hold_access & delivery_empty
                  & ~|delivery_write & ~xfer_read_t2 & ~xfer_read_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= idle_now & ~taken & ~(xfer_ready & ~xfer_write);
    end
  end

  assert property (@(posedge clk) disable iff (rst) idle |-> idle_now);

  // Latency check: from an idle path, a vector with reads on distinct banks reaches the lanes
  // at T4. A vector of terminators alone completes a cycle after its allocation instead.
  logic clean_take;

  always_comb begin
    logic [LANES-1:0][BANKS-1:0] lane_bank;
    logic                        clash;
    clash = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      lane_bank[j] = '0;
      if (lane_request[j]) begin
        lane_bank[j][lane_index[j][3:0]] = 1'b1;
      end
      for (int i = 0; i < j; i++) begin
        clash = clash | (|(lane_bank[i] & lane_bank[j]));
      end
    end
    clean_take = allocate & (|lane_read) & idle_now & ~clash;
  end

  assert property (@(posedge clk) disable iff (rst)
    $past(clean_take, 4) && !$past(xfer_ready, 3) |-> delivery_write != '0);

  // Port checks
  assert property (@(posedge clk) disable iff (rst) xfer_valid |-> xfer_word[2:0] == 3'd0);
  assert property (@(posedge clk) disable iff (rst) (request_valid & xfer_banks) == '0);
  assert property (@(posedge clk) disable iff (rst) (xfer_claim & hold_access) == '0);

endmodule
