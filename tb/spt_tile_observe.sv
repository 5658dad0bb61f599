// Tile bench observers

// The observers are bound into unit modules, so they exist only where the RTL hierarchy does. A
// flat netlist of the tile instantiates none of these units, and no observer is bound there.
package spt_observe_pkg;
  import spt_pkg::*;

  // Observers bound in this build
  int stream_bound = 0;
  int spad_bound = 0;
  int lane_bound = 0;

  // Vector leaving the issue register
  logic                  issue_take;
  logic [LANES-1:0]      issue_read;
  logic [LANES-1:0]      issue_term;
  logic [LANES-1:0][3:0] issue_bank;

  // Banked scratchpad
  logic                  spad_reset;
  logic                  flit_valid;
  logic                  spad_vector_valid;
  logic                  delivery_full;
  int                    delivery_count;

  // Join lanes
  logic [LANES-1:0]      lane_reset;
  logic [LANES-1:0]      a_fifo_write;
  logic [LANES-1:0]      b_fifo_write;
  logic [LANES-1:0]      a_pop;
  logic [LANES-1:0]      b_pop;
  logic [LANES-1:0]      step;
  logic [LANES-1:0]      result_free;

  function automatic bit all_bound();
    return stream_bound == 1 && spad_bound == 1 && lane_bound == LANES;
  endfunction

  function automatic bit none_bound();
    return stream_bound == 0 && spad_bound == 0 && lane_bound == 0;
  endfunction

  // Take the lane number from an instance path such as dut.gen_lane[3].u_lane.u_observe
  function automatic int lane_number(input string path);
    string key = "gen_lane[";
    int    number = -1;
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        number = 0;
        for (int k = i + key.len(); k < path.len() && path[k] >= "0" && path[k] <= "9"; k++)
          number = 10 * number + int'(path[k] - "0");
        return number;
      end
    end
    return number;
  endfunction
endpackage

module spt_stream_observer
  import spt_pkg::*;
(
  input logic                    rst,
  input logic                    vector_valid,
  input logic                    vector_ready,
  input logic [LANES*SLOT_W-1:0] vector_slots
);

  initial spt_observe_pkg::stream_bound++;

  // Decode the slots as the banked scratchpad does
  always @* begin
    spt_observe_pkg::issue_take = ~rst & vector_valid & vector_ready;
    for (int j = 0; j < LANES; j++) begin
      logic            valid;
      logic [OP_W-1:0] op;
      valid = vector_slots[j*SLOT_W + SLOT_W - 1];
      op = vector_slots[j*SLOT_W + 32 + INDEX_W +: OP_W];
      spt_observe_pkg::issue_read[j] = valid & (op == OP_READ);
      spt_observe_pkg::issue_term[j] = valid & (op == OP_TERM);
      spt_observe_pkg::issue_bank[j] = vector_slots[j*SLOT_W + 32 +: 4];
    end
  end

endmodule

module spt_spad_observer
  import spt_pkg::*;
(
  input logic       rst,
  input logic       xfer_valid,
  input logic       vector_valid,
  input logic       delivery_full,
  input logic [7:0] delivery_count
);

  initial spt_observe_pkg::spad_bound++;

  always @* begin
    spt_observe_pkg::spad_reset = rst;
    spt_observe_pkg::flit_valid = xfer_valid;
    spt_observe_pkg::spad_vector_valid = vector_valid;
    spt_observe_pkg::delivery_full = delivery_full;
    spt_observe_pkg::delivery_count = int'(delivery_count);
  end

endmodule

module spt_lane_observer (
  input logic rst,
  input logic a_fifo_write,
  input logic b_fifo_write,
  input logic a_pop,
  input logic b_pop,
  input logic step,
  input logic result_free
);

  int lane = -1;

  initial begin
    lane = spt_observe_pkg::lane_number($sformatf("%m"));
    if (lane < 0 || lane >= spt_pkg::LANES) $error("observer %m is not in a lane of the tile");
    else spt_observe_pkg::lane_bound++;
  end

  always @* begin
    if (lane >= 0 && lane < spt_pkg::LANES) begin
      spt_observe_pkg::lane_reset[lane] = rst;
      spt_observe_pkg::a_fifo_write[lane] = a_fifo_write;
      spt_observe_pkg::b_fifo_write[lane] = b_fifo_write;
      spt_observe_pkg::a_pop[lane] = a_pop;
      spt_observe_pkg::b_pop[lane] = b_pop;
      spt_observe_pkg::step[lane] = step;
      spt_observe_pkg::result_free[lane] = result_free;
    end
  end

endmodule

// Bind the observers into the units
bind spt_stream_engine spt_stream_observer u_observe (
  .rst          (rst),
  .vector_valid (vector_valid),
  .vector_ready (vector_ready),
  .vector_slots (vector_slots)
);

bind spt_banked_spad spt_spad_observer u_observe (
  .rst            (rst),
  .xfer_valid     (xfer_valid),
  .vector_valid   (vector_valid),
  .delivery_full  (delivery_full),
  .delivery_count (8'(u_delivery.count))
);

bind spt_join_lane spt_lane_observer u_observe (
  .rst          (rst),
  .a_fifo_write (a_fifo_write),
  .b_fifo_write (b_write),
  .a_pop        (a_pop),
  .b_pop        (b_pop),
  .step         (step),
  .result_free  (result_free)
);
