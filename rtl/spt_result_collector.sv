// Result collector
module spt_result_collector
  import spt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    result_banked,
  input  logic [1:0]              result_op,
  input  logic [12:0]             result_base,

  input  logic [LANES-1:0]        result_valid,
  input  logic [LANES*ROW_W-1:0]  result_row,
  input  logic [LANES*ACC_W-1:0]  result_acc,
  output logic [LANES-1:0]        result_ready,
  output logic                    result_taken,
  output logic                    busy,
  output logic                    banked_busy,

  output logic                    write_valid,
  output logic [8:0]              write_row,
  output logic [127:0]            write_data,
  input  logic                    write_ready,

  output logic                    vector_valid,
  output logic [LANES*SLOT_W-1:0] vector_slots,
  input  logic                    vector_ready
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int NUMBER_W = $clog2(A_ROWS_MAX);

  // Held result
  logic                 held_valid;
  logic                 held_banked;
  logic [LANE_BITS-1:0] held_lane;
  logic [NUMBER_W-1:0]  held_number;
  logic [11:0]          held_address;
  logic [ACC_W-1:0]     held_acc;

  // Select the lane being taken
  logic                 take;
  logic [LANE_BITS-1:0] take_lane;
  logic [ROW_W-1:0]     take_row;
  logic [ACC_W-1:0]     take_acc;
  logic [NUMBER_W-1:0]  take_number;
  logic [11:0]          take_base;

  assign take = |(result_valid & result_ready);

  // OR the masked lanes, as ready is one-hot
  always_comb begin
    take_lane = '0;
    take_row = '0;
    take_acc = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      take_lane = take_lane | ({LANE_BITS{result_ready[lane]}} & lane[LANE_BITS-1:0]);
      take_row = take_row | ({ROW_W{result_ready[lane]}} & result_row[lane*ROW_W +: ROW_W]);
      take_acc = take_acc | ({ACC_W{result_ready[lane]}} & result_acc[lane*ACC_W +: ACC_W]);
    end
  end

  // Number rows across lanes and add the base
  assign take_number = NUMBER_W'(take_row) * NUMBER_W'(LANES) + NUMBER_W'(take_lane);
  assign take_base = result_banked ? result_base[11:0] : {3'd0, result_base[12:4]};

  always_ff @(posedge clk) begin
    if (take) begin
      held_banked <= result_banked;
      held_lane <= take_lane;
      held_number <= take_number;
      held_address <= take_base + 12'(take_number);
      held_acc <= take_acc;
    end
  end

  // Hold one result until its write is accepted
  logic leave;

  assign leave = held_valid && (held_banked ? vector_ready : write_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (take) begin
      held_valid <= 1'b1;
    end else if (leave) begin
      held_valid <= 1'b0;
    end
  end

  // Offer ready to the next waiting lane in turn
  logic [LANE_BITS-1:0] next_lane;
  logic [LANES-1:0]     waiting;
  logic [LANES-1:0]     choice;
  logic                 room;

  assign waiting = result_valid & ~result_ready;
  assign room = (!held_valid || leave) && !take;

  always_comb begin
    int lane;
    choice = '0;
    for (int step = LANES - 1; step >= 0; step--) begin
      lane = int'(next_lane) + step;
      if (lane >= LANES) begin
        lane = lane - LANES;
      end
      if (waiting[lane]) begin
        choice = '0;
        choice[lane] = 1'b1;
      end
    end
  end

  // Register ready to keep the lanes' step loop short.
  always_ff @(posedge clk) begin
    if (rst) begin
      result_ready <= '0;
      next_lane <= '0;
    end else begin
      result_ready <= room ? choice : '0;
      if (take) begin
        next_lane <= (int'(take_lane) == LANES - 1) ? '0 : take_lane + 1'b1;
      end
    end
  end

  assign result_taken = take;
  assign busy = held_valid;
  assign banked_busy = held_valid && held_banked;

  // Pack the accumulator and row number
  assign write_valid = held_valid && !held_banked;
  assign write_row = held_address[8:0];
  assign write_data = {32'd0, 32'(held_number), {(64 - ACC_W){held_acc[ACC_W-1]}}, held_acc};

  // Build the banked update
  logic [OP_W-1:0] update_op;

  always_comb begin
    case (result_op)
      2'd1: update_op = OP_ADD;
      2'd2: update_op = OP_MIN;
      2'd3: update_op = OP_MAX;
      default: update_op = OP_WRITE;
    endcase
  end

  assign vector_valid = held_valid && held_banked;

  // Copy the fields into every slot, since the scratchpad ignores invalid slots.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      vector_slots[lane*SLOT_W +: SLOT_W] = {held_lane == lane[LANE_BITS-1:0], update_op, 4'd0, held_address,
                                             held_acc[31:0]};
    end
  end

  // Check that ready meets a waiting lane
  assert property (@(posedge clk) disable iff (rst) $onehot0(result_ready));
  assert property (@(posedge clk) disable iff (rst) |result_ready |-> |(result_ready & result_valid));

endmodule
