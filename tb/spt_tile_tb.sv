// Tile testbench
`timescale 1ns/1ps

// Bench processes model behaviour, so they use blocking updates on clock edges
/* verilator lint_off BLKSEQ */
/* verilator lint_off INITIALDLY */

// The bench drives the tile's clocked inputs and samples its outputs on the falling edge of
// the clock, and records those inputs on the rising edge, where they are stable. This keeps it
// free of races with the tile, also on a zero-delay gate netlist.

module spt_tile_tb;
  import spt_pkg::*;

  localparam int CMD_LINES = 8192;
  localparam int IMAGE_LINES = 16384;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int RING_RESET_EDGES = 5;

  // Latencies in core cycles
  localparam int BCAST_LATENCY = 2;
  localparam int INDIRECT_LATENCY = 5;
  localparam int INDIRECT_LATENCY_LIMIT = 6;
  localparam int JOIN_LOOP_CYCLES = 1;

  // A bank's write-back buffer is empty after this many cycles without a new request
  localparam int INDIRECT_QUIET_CYCLES = WB_DEPTH + 2;

  // Commands of the case files
  localparam logic [7:0] CMD_END = 8'h00;
  localparam logic [7:0] CMD_WRITE = 8'h01;
  localparam logic [7:0] CMD_READ = 8'h02;
  localparam logic [7:0] CMD_MASK = 8'h03;
  localparam logic [7:0] CMD_POLL = 8'h04;
  localparam logic [7:0] CMD_WAIT = 8'h05;
  localparam logic [7:0] CMD_RING = 8'h06;
  localparam logic [7:0] CMD_CORE_RESET = 8'h07;
  localparam logic [7:0] CMD_RING_RESET = 8'h08;
  localparam logic [7:0] CMD_LINK = 8'h09;
  localparam logic [7:0] CMD_ROUTER = 8'h0A;
  localparam logic [7:0] CMD_WAIT_NOC = 8'h0B;
  localparam logic [7:0] CMD_MARK = 8'h0C;
  localparam logic [7:0] CMD_BCAST = 8'h0D;
  localparam logic [7:0] CMD_BCAST_WAIT = 8'h0E;
  localparam logic [7:0] CMD_CHECK = 8'h0F;
  localparam logic [7:0] CMD_FIGURE = 8'h10;
  localparam logic [7:0] CMD_TEXT = 8'h11;
  localparam logic [7:0] CMD_ROUTER_IDLE = 8'h12;
  localparam logic [7:0] CMD_POISON = 8'h13;
  localparam logic [7:0] CMD_RING_JOIN = 8'h14;
  localparam logic [7:0] CMD_HEADER = 8'h15;
  localparam logic [7:0] CMD_OBSERVE = 8'h16;
  localparam logic [7:0] CMD_PER_CYCLE = 8'h17;
  localparam logic [7:0] CMD_CHECK_PREFIX = 8'h18;
  localparam logic [7:0] CMD_RING_SCRIPT = 8'h19;

  // Register that counts the cycles with counting enabled
  localparam logic [7:0] PERF_CYCLES = 8'h36;

  // Ring outcomes
  localparam int RING_PASS = 0;
  localparam int RING_DONE = 1;
  localparam int RING_ERROR = 2;
  localparam int RING_EITHER = 3;
  localparam int RING_LOST = 4;

  // Clocks and resets
  real         period_ns = 0.909;
  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  longint      core_cycles = 0;

  // NoC port
  logic               noc_req_valid;
  logic [FLIT_W-1:0]  noc_req_flit;
  logic               noc_req_poison;
  logic               noc_req_credit;
  logic               noc_rsp_valid;
  logic [FLIT_W-1:0]  noc_rsp_flit;
  logic               noc_rsp_credit;
  logic               noc_link_up = 1'b0;

  // Broadcast and ring ports
  logic               bcast_in_valid = 1'b0;
  logic [127:0]       bcast_in_data = '0;
  logic               bcast_out_valid;
  logic [127:0]       bcast_out_data;
  logic [7:0]         ring_in_data = 8'h00;
  logic               ring_in_frame = 1'b0;
  logic [7:0]         ring_out_data;
  logic               ring_out_frame;
  logic [55:0]        scan_out;

  // Case data
  logic [63:0]  commands [CMD_LINES];
  logic [255:0] image [IMAGE_LINES];
  string        test_name;
  int           expect_base = 0;
  int           expect_pointer = 0;
  longint       watchdog_cycles = 400000;
  int           failures = 0;
  bit           finished = 0;

  spt_tile dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .noc_req_valid   (noc_req_valid),
    .noc_req_flit    (noc_req_flit),
    .noc_req_poison  (noc_req_poison),
    .noc_req_credit  (noc_req_credit),
    .noc_rsp_valid   (noc_rsp_valid),
    .noc_rsp_flit    (noc_rsp_flit),
    .noc_rsp_credit  (noc_rsp_credit),
    .noc_link_up     (noc_link_up),
    .bcast_in_valid  (bcast_in_valid),
    .bcast_in_data   (bcast_in_data),
    .bcast_out_valid (bcast_out_valid),
    .bcast_out_data  (bcast_out_data),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  spt_noc_router_model router (
    .clk        (clk_core),
    .rst_core_n (rst_core_n),
    .link_up    (noc_link_up),
    .req_valid  (noc_req_valid),
    .req_flit   (noc_req_flit),
    .req_poison (noc_req_poison),
    .req_credit (noc_req_credit),
    .rsp_valid  (noc_rsp_valid),
    .rsp_flit   (noc_rsp_flit),
    .rsp_credit (noc_rsp_credit)
  );

  // Reporting
  bit latency_reported = 0;

  function automatic void finish_run();
    int total;
    if (finished) return;
    if (!latency_reported) begin
      latency_reported = 1;
      report_latency();
    end
    finished = 1;
    total = failures + router.failures;
    $display("FIGURE cycles %0d", core_cycles);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed in %s", total, test_name);
    $finish(0);
  endfunction

  function automatic void count_failure(input string message);
    if (finished) return;
    $display("BENCH FAIL: %0t: %s", $time, message);
    failures++;
  endfunction

  function automatic void fail(input string message);
    if (finished) return;
    count_failure(message);
    if (failures + router.failures >= 20) begin
      $display("tb: too many failures, stopping");
      finish_run();
    end
  endfunction

  // Core clock from the plusarg, ring clock at 10 ns with its own phase
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever begin
      #(RING_PERIOD_NS / 2.0) clk_ring = 1'b1;
      #(RING_PERIOD_NS / 2.0) clk_ring = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    core_cycles++;
    if (failures + router.failures >= 20 && !finished) begin
      $display("tb: too many failures, stopping");
      finish_run();
    end
  end

  // Watchdog
  initial begin
    #1;
    while (core_cycles < watchdog_cycles) @(posedge clk_core);
    fail($sformatf("watchdog: %s still running after %0d core cycles", test_name, core_cycles));
    finish_run();
  end

  // Broadcast stations
  // In every cycle, valid or not, bcast_out must equal bcast_in BCAST_LATENCY cycles earlier. Only
  // the first difference is printed, so that the beat latency still shows in a failing run. A beat
  // counts from the cycle in which it is on bcast_in to the cycle in which it is on bcast_out, and
  // is matched by its data, so a lost or repeated beat shows too.
  logic [128:0] bcast_history [BCAST_LATENCY];
  longint       bcast_edge = 0;
  int           bcast_differences = 0;
  longint       bcast_sent_cycle [$];
  logic [127:0] bcast_sent_data [$];
  int           bcast_beats = 0;
  int           bcast_latency_min = 0;
  int           bcast_latency_max = 0;

  // Record the inputs and each valid beat
  always @(posedge clk_core) begin
    for (int i = BCAST_LATENCY - 1; i > 0; i--) bcast_history[i] = bcast_history[i - 1];
    bcast_history[0] = {bcast_in_valid, bcast_in_data};
    if (bcast_in_valid === 1'b1) begin
      bcast_sent_cycle.push_back(bcast_edge);
      bcast_sent_data.push_back(bcast_in_data);
    end
    bcast_edge++;
  end

  // Compare the output with the delayed input
  always @(negedge clk_core) begin
    if (bcast_edge >= BCAST_LATENCY && {bcast_out_valid, bcast_out_data} !== bcast_history[BCAST_LATENCY - 1]) begin
      if (bcast_differences == 0)
        fail($sformatf("bcast_out valid %b data %032x, expected valid %b data %032x", bcast_out_valid,
                       bcast_out_data, bcast_history[BCAST_LATENCY - 1][128], bcast_history[BCAST_LATENCY - 1][127:0]));
      bcast_differences++;
    end
  end

  // Match each output beat and measure its latency
  always @(negedge clk_core) begin
    int latency;
    if (bcast_edge >= BCAST_LATENCY && bcast_out_valid === 1'b1) begin
      if (bcast_sent_cycle.size() == 0) begin
        fail($sformatf("bcast_out valid with data %032x and no beat waiting", bcast_out_data));
      end else begin
        latency = int'(bcast_edge - bcast_sent_cycle.pop_front());
        if (bcast_out_data !== bcast_sent_data.pop_front())
          fail($sformatf("bcast_out data %032x is not the oldest beat waiting", bcast_out_data));
        if (bcast_beats == 0 || latency < bcast_latency_min) bcast_latency_min = latency;
        if (latency > bcast_latency_max) bcast_latency_max = latency;
        bcast_beats++;
        if (latency != BCAST_LATENCY)
          fail($sformatf("broadcast beat took %0d cycles from bcast_in to bcast_out, expected %0d",
                         latency, BCAST_LATENCY));
      end
    end
  end

  // Broadcast source: beats from the image, a row ends at bit 128
  int bcast_line = 0;
  int bcast_left = 0;
  int bcast_gap = 0;
  int bcast_gap_max = 0;

  always @(negedge clk_core) begin
    logic [255:0] beat;
    if (bcast_gap > 0 || bcast_left == 0) begin
      if (bcast_gap > 0) bcast_gap--;
      bcast_in_valid <= 1'b0;
      bcast_in_data <= {4{$urandom}};
    end else begin
      beat = image[bcast_line];
      bcast_in_valid <= 1'b1;
      bcast_in_data <= beat[127:0];
      bcast_line++;
      bcast_left--;
      if (beat[128]) bcast_gap = 1 + (bcast_gap_max > 0 ? $urandom_range(bcast_gap_max) : 0);
    end
  end

  // Delivery buffer occupancy
  // The bench drives and checks only the ports. A build with +define+SPT_TB_OBSERVE, which the
  // extra bench of signoff/spt_tile.toml sets, also reads the observers that tb/spt_tile_observe.sv
  // binds into the units, for the delivery buffer's peak, the indirect read latency and the join
  // loop. A run really fills the delivery buffer while a vector waits to be taken.
  bit delivery_window = 0;
  int delivery_peak = 0;
  int delivery_waits = 0;

`ifdef SPT_TB_OBSERVE
  bit observed = 0;

  // Check the observers once they are bound
  initial begin
    #1;
    observed = spt_observe_pkg::all_bound();
    if (observed)
      $display("tb: observers bound in the stream engine, the banked scratchpad and %0d lanes", LANES);
    else if (spt_observe_pkg::none_bound())
      $display("tb: no observer is bound, because this build has no unit hierarchy: the delivery buffer, indirect latency and join loop are not checked");
    else
      fail($sformatf("observers bound in %0d stream engines, %0d banked scratchpads and %0d lanes",
                     spt_observe_pkg::stream_bound, spt_observe_pkg::spad_bound, spt_observe_pkg::lane_bound));
  end

  always @(negedge clk_core) begin
    if (observed && delivery_window) begin
      if (spt_observe_pkg::delivery_count > delivery_peak) delivery_peak = spt_observe_pkg::delivery_count;
      if (spt_observe_pkg::delivery_full && spt_observe_pkg::spad_vector_valid) delivery_waits++;
    end
  end
`endif

  // Indirect read latency, issue to lane FIFO
  // A vector counts from the cycle in which it leaves the issue register to the first cycle in
  // which its entries are in the A FIFOs of all its lanes. It counts as free of conflicts when its
  // reads go to distinct banks, nothing else was taken or in flight for INDIRECT_QUIET_CYCLES
  // before it, and no fill or drain flit reached the banks until it was delivered.
  int indirect_vectors = 0;
  int indirect_clean = 0;
  int indirect_latency_min = 0;
  int indirect_latency_max = 0;
  int indirect_clean_min = 0;
  int indirect_clean_max = 0;

  // Join loop, step to step with both heads waiting
  int join_steps = 0;
  int join_intervals = 0;
  int join_interval_max = 0;

`ifdef SPT_TB_OBSERVE
  longint           observe_cycle = 0;
  longint           vector_cycle [$];
  logic [LANES-1:0] vector_lanes [$];
  bit               vector_quiet [$];
  bit               vector_reads [$];
  longint           last_take_cycle = -1000;
  longint           last_flit_cycle = -1000;

  always @(negedge clk_core) begin
    if (observed) watch_indirect();
    observe_cycle++;
  end

  function automatic void watch_indirect();
    logic [LANES-1:0] lanes;
    logic [LANES-1:0] written;
    logic [BANKS-1:0] banks;
    bit               distinct;
    bit               path_empty;
    int               latency;

    // Note the last fill or drain flit
    if (spt_observe_pkg::flit_valid === 1'b1) last_flit_cycle = observe_cycle;

    // Clear the vectors in flight at a reset
    if (spt_observe_pkg::spad_reset === 1'b1) begin
      vector_cycle.delete();
      vector_lanes.delete();
      vector_quiet.delete();
      vector_reads.delete();
      return;
    end

    // Deliver the oldest vector once all its lanes take their entries
    written = spt_observe_pkg::a_fifo_write;
    if (vector_cycle.size() != 0 && (written & vector_lanes[0]) == vector_lanes[0]) begin
      latency = int'(observe_cycle + 1 - vector_cycle[0]);
      if (vector_reads[0]) begin
        if (indirect_vectors == 0 || latency < indirect_latency_min) indirect_latency_min = latency;
        if (latency > indirect_latency_max) indirect_latency_max = latency;
        indirect_vectors++;
      end
      if (vector_reads[0] && vector_quiet[0] && last_flit_cycle < vector_cycle[0]) begin
        if (indirect_clean == 0 || latency < indirect_clean_min) indirect_clean_min = latency;
        if (latency > indirect_clean_max) indirect_clean_max = latency;
        indirect_clean++;
        if (latency != INDIRECT_LATENCY)
          fail($sformatf("indirect read without a conflict took %0d cycles from issue to the lane FIFOs, expected %0d (limit %0d)",
                         latency, INDIRECT_LATENCY, INDIRECT_LATENCY_LIMIT));
      end
      void'(vector_cycle.pop_front());
      void'(vector_lanes.pop_front());
      void'(vector_quiet.pop_front());
      void'(vector_reads.pop_front());
    end

    // Record a vector as the issue register hands it over
    if (spt_observe_pkg::issue_take !== 1'b1) return;
    lanes = spt_observe_pkg::issue_read | spt_observe_pkg::issue_term;
    if (lanes != 0) begin
      banks = '0;
      distinct = 1;
      for (int j = 0; j < LANES; j++) begin
        if (spt_observe_pkg::issue_read[j]) begin
          if (banks[spt_observe_pkg::issue_bank[j]]) distinct = 0;
          banks[spt_observe_pkg::issue_bank[j]] = 1'b1;
        end
      end
      path_empty = vector_cycle.size() == 0 && observe_cycle - last_take_cycle > INDIRECT_QUIET_CYCLES;
      vector_cycle.push_back(observe_cycle);
      vector_lanes.push_back(lanes);
      vector_quiet.push_back(distinct && path_empty);
      vector_reads.push_back(spt_observe_pkg::issue_read != 0);
    end
    last_take_cycle = observe_cycle;
  endfunction

  // Join loop from each lane's FIFO write and pop ports
  // After a step, a lane whose two FIFOs still hold entries and whose result path is free must
  // step again in the next cycle. An interval counts only while both heads kept waiting.
  int     a_entries [LANES];
  int     b_entries [LANES];
  bit     join_waiting [LANES];
  longint join_last_step [LANES];

  always @(negedge clk_core) begin
    if (observed) for (int j = 0; j < LANES; j++) watch_lane(j);
  end

  function automatic void watch_lane(input int j);
    int interval;
    bit step = spt_observe_pkg::step[j];

    // Empty the model at a lane reset
    if (spt_observe_pkg::lane_reset[j] === 1'b1) begin
      a_entries[j] = 0;
      b_entries[j] = 0;
      join_waiting[j] = 0;
      return;
    end

    // Time the step against the last one
    if (step && (a_entries[j] == 0 || b_entries[j] == 0))
      fail($sformatf("lane %0d stepped with %0d A and %0d B entries", j, a_entries[j], b_entries[j]));
    if (step) begin
      join_steps++;
      if (join_waiting[j]) begin
        interval = int'(observe_cycle - join_last_step[j]);
        join_intervals++;
        if (interval > join_interval_max) join_interval_max = interval;
        if (interval != JOIN_LOOP_CYCLES)
          fail($sformatf("lane %0d took %0d cycles from a step to the next with both heads waiting, expected %0d",
                         j, interval, JOIN_LOOP_CYCLES));
      end
      join_last_step[j] = observe_cycle;
      join_waiting[j] = 1;
    end else if (a_entries[j] == 0 || b_entries[j] == 0 || !spt_observe_pkg::result_free[j]) begin
      join_waiting[j] = 0;
    end

    // Count this cycle's writes and pops
    a_entries[j] += int'(spt_observe_pkg::a_fifo_write[j]) - int'(spt_observe_pkg::a_pop[j]);
    b_entries[j] += int'(spt_observe_pkg::b_fifo_write[j]) - int'(spt_observe_pkg::b_pop[j]);
  endfunction
`endif

  function automatic string cycle_span(input int low, input int high);
    if (low == high && high == 1) return "1 cycle";
    if (low == high) return $sformatf("%0d cycles", high);
    return $sformatf("%0d to %0d cycles", low, high);
  endfunction

  function automatic void report_latency();
    if (bcast_beats != 0)
      $display("tb: broadcast latency %s from bcast_in to bcast_out over %0d beats",
               cycle_span(bcast_latency_min, bcast_latency_max), bcast_beats);
    if (bcast_differences > 1)
      count_failure($sformatf("bcast_out differed from bcast_in %0d cycles earlier in %0d cycles", BCAST_LATENCY,
                              bcast_differences));
    if (bcast_sent_cycle.size() > BCAST_LATENCY)
      count_failure($sformatf("%0d broadcast beats never reached bcast_out", bcast_sent_cycle.size()));
`ifdef SPT_TB_OBSERVE
    if (indirect_vectors != 0) begin
      $display("tb: indirect read latency %s from issue to the lane FIFOs without a bank conflict (limit %0d), %0d of %0d vectors free of conflicts",
               cycle_span(indirect_clean_min, indirect_clean_max), INDIRECT_LATENCY_LIMIT, indirect_clean,
               indirect_vectors);
      $display("tb: indirect read latency %s over all vectors", cycle_span(indirect_latency_min, indirect_latency_max));
      if (indirect_clean == 0) count_failure("no indirect vector went through without a conflict, so the latency was not measured");
    end
    if (vector_cycle.size() != 0)
      count_failure($sformatf("%0d indirect vectors were never delivered to the lane FIFOs", vector_cycle.size()));
    if (join_steps != 0) begin
      $display("tb: join loop %s from a step to the next with both heads waiting, over %0d of %0d steps",
               cycle_span(1, join_interval_max), join_intervals, join_steps);
      if (join_intervals == 0) count_failure("no lane stepped twice with both heads waiting, so the join loop was not measured");
    end
`endif
  endfunction

  task automatic report_delivery();
`ifdef SPT_TB_OBSERVE
    if (!observed) begin
      $display("tb: %0t: delivery buffer occupancy not observed, no observer is bound", $time);
      return;
    end
    $display("tb: %0t: delivery buffer peak %0d of %0d entries, full with a vector waiting in %0d cycles",
             $time, delivery_peak, DELIVERY_DEPTH, delivery_waits);
    if (delivery_peak != DELIVERY_DEPTH || delivery_waits == 0)
      fail($sformatf("delivery buffer peak %0d entries and %0d cycles full with a vector waiting, expected %0d entries and a wait",
                     delivery_peak, delivery_waits, DELIVERY_DEPTH));
`else
    $display("tb: %0t: delivery buffer occupancy not observed in this build (+define+SPT_TB_OBSERVE)", $time);
`endif
  endtask

  // Ring forwarding check and packet collection
  logic [8:0]   ring_previous = '0;
  bit           ring_reset_window = 1;
  int           ring_reset_low = 0;
  int           ring_count = 0;
  logic [127:0] ring_packet;
  logic [127:0] ring_returned [$];
  bit           ring_busy = 0;
  bit           ring_scripted = 0;
  int           ring_background = 0;
  int           ring_released_edges = 0;

  always @(posedge clk_ring) begin
    ring_previous = {ring_in_frame, ring_in_data};
    if (!rst_ring_n) ring_released_edges = 0;
    else if (ring_released_edges < RING_RESET_EDGES) ring_released_edges++;
  end

  always @(negedge clk_ring) begin
    ring_reset_low = rst_ring_n ? 0 : ring_reset_low + 1;
    if (!ring_reset_window && !ring_scripted) begin
      if (ring_out_frame !== ring_previous[8])
        fail($sformatf("ring_out_frame %b, expected %b one ring cycle after the input", ring_out_frame, ring_previous[8]));
      else if (!ring_previous[8] && ring_out_data !== ring_previous[7:0])
        fail($sformatf("ring byte 0x%02x outside a packet forwarded as 0x%02x", ring_previous[7:0], ring_out_data));
    end
    if (ring_reset_low >= 5 && ring_out_frame) fail("ring_out_frame high during a ring reset");

    if (ring_scripted) begin
      ring_count = 0;
    end else if (ring_out_frame) begin
      ring_packet[8*ring_count +: 8] = ring_out_data;
      ring_count++;
      if (ring_count == 16) begin
        ring_returned.push_back(ring_packet);
        ring_count = 0;
      end
    end else if (ring_count != 0) begin
      if (!ring_reset_window) fail($sformatf("ring packet came back with %0d bytes", ring_count));
      ring_count = 0;
    end
  end

  // Send one ring packet and check what comes back
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             input logic [7:0] first_byte, input int outcome,
                             output logic [7:0] status, output logic [31:0] read_data);
    logic [7:0]   sent [16];
    logic [127:0] back;
    bit           aborted = 0;
    int           waited = 0;

    // Build the packet
    sent[0] = first_byte;
    sent[1] = {7'h00, write};
    sent[2] = address;
    for (int i = 0; i < 4; i++) sent[3 + i] = write ? data[8*i +: 8] : 8'($urandom);
    for (int i = 7; i < 11; i++) sent[i] = 8'($urandom);
    sent[11] = 8'h00;
    for (int i = 12; i < 16; i++) sent[i] = 8'($urandom);
    status = 8'h00;
    read_data = '0;

    // Send it, cutting it short if the ring reset falls
    wait (!ring_busy);
    ring_busy = 1;

    if (ring_returned.size() != 0) begin
      fail("ring packet came back that was never sent");
      ring_returned.delete();
    end

    // Hold the first byte until the ring logic has left its reset
    // The logic leaves a ring reset 4 to 5 ring cycles after the pin rises, so byte 0 goes out
    // after the fifth rising edge and is sampled on the sixth, the first ring cycle after the reset.
    @(negedge clk_ring);
    while (rst_ring_n && ring_released_edges < RING_RESET_EDGES) @(negedge clk_ring);
    for (int i = 0; i < 16; i++) begin
      if (i > 0) @(negedge clk_ring);
      if (!rst_ring_n) aborted = 1;
      ring_in_frame <= !aborted;
      ring_in_data <= aborted ? 8'($urandom) : sent[i];
    end
    @(negedge clk_ring);
    ring_in_frame <= 1'b0;
    ring_in_data <= 8'($urandom);

    if (aborted) begin
      if (outcome != RING_LOST) fail($sformatf("ring access to 0x%02x cut by a ring reset", address));
      repeat (2) @(negedge clk_ring);
      ring_returned.delete();
      ring_busy = 0;
      return;
    end
    if (outcome == RING_LOST) fail("ring access meant to be cut by a ring reset was sent whole");

    // Wait for the packet to come round
    while (ring_returned.size() == 0 && waited < 4) begin
      @(negedge clk_ring);
      waited++;
    end
    if (ring_returned.size() == 0) begin
      fail($sformatf("ring packet to 0x%02x did not come back", address));
      ring_busy = 0;
      return;
    end
    back = ring_returned.pop_front();
    ring_busy = 0;

    // Check a packet for another tile
    if (outcome == RING_PASS) begin
      logic [7:0] expected_first = sent[0][7] ? sent[0] : sent[0] - 8'd1;
      if (back[7:0] !== expected_first)
        fail($sformatf("passing ring packet byte 0 is 0x%02x, expected 0x%02x", back[7:0], expected_first));
      for (int i = 1; i < 16; i++)
        if (back[8*i +: 8] !== sent[i])
          fail($sformatf("passing ring packet byte %0d changed from 0x%02x to 0x%02x", i, sent[i], back[8*i +: 8]));
      status = back[95:88];
      return;
    end

    // Check a packet for this tile
    if (back[7:0] !== 8'h80) fail($sformatf("answered ring packet byte 0 is 0x%02x", back[7:0]));
    for (int i = 1; i < 11; i++)
      if (back[8*i +: 8] !== sent[i])
        fail($sformatf("answered ring packet byte %0d changed from 0x%02x to 0x%02x", i, sent[i], back[8*i +: 8]));
    status = back[95:88];
    read_data = back[127:96];
    case (outcome)
      RING_DONE:
        if (status !== 8'h01)
          fail($sformatf("ring %s of 0x%02x ended with status 0x%02x", write ? "write" : "read", address, status));
      RING_ERROR:
        if (status !== 8'h02)
          fail($sformatf("ring %s of 0x%02x ended with status 0x%02x, expected 0x02", write ? "write" : "read", address, status));
      default:
        if (status !== 8'h01 && status !== 8'h02)
          fail($sformatf("ring %s of 0x%02x ended with status 0x%02x", write ? "write" : "read", address, status));
    endcase
    if (status === 8'h01 && write && read_data !== 0)
      fail($sformatf("ring write answered with read data 0x%08x", read_data));
  endtask

  // Drive ring cycles from the image, eight to a line, and check what each leaves on ring_out
  // A cycle is 32 bits: [7:0] data, [8] frame, [9] rst_ring_n, [17:10] and [18] the data and frame
  // expected one ring cycle later, [19] frame checked, [20] data checked, [21] a packet that may
  // also be dropped whole, [22] the first byte of such a packet.
  task automatic ring_script(input int first_line, input int cycles);
    logic [31:0] step;
    logic [31:0] last;
    int          checked = 0;
    int          bad = 0;
    int          group_start = -1;
    bit          group_high = 0;
    bit          group_differs = 0;
    int          dropped = 0;
    int          passed = 0;

    wait (!ring_busy);
    ring_busy = 1;
    ring_scripted = 1;
    $display("tb: %0t: ring script of %0d cycles", $time, cycles);

    for (int i = 0; i <= cycles; i++) begin
      @(negedge clk_ring);

      // Judge a packet that may be dropped once its last byte is out
      last = step;
      if (group_start >= 0 && (!last[21] || last[22])) begin
        if (group_high && group_differs) begin
          bad++;
          fail($sformatf("ring script: the packet from cycle %0d left with ring_out_frame high but not as sent on",
                         group_start));
        end else if (group_high) begin
          passed++;
        end else begin
          dropped++;
        end
        group_start = -1;
      end

      // Check the byte that the last cycle left
      if (i > 0) begin
        if (last[21]) begin
          if (group_start < 0) begin
            group_start = i - 1;
            group_high = 0;
            group_differs = 0;
          end
          if (ring_out_frame === 1'b1) group_high = 1;
          if (ring_out_frame !== last[18] || ring_out_data !== last[17:10]) group_differs = 1;
        end else if (last[19]) begin
          checked++;
          if (ring_out_frame !== last[18] || (last[20] && ring_out_data !== last[17:10])) begin
            bad++;
            if (bad <= 6)
              fail($sformatf("ring script cycle %0d: in frame %b data 0x%02x, out frame %b data 0x%02x, expected frame %b%s",
                             i - 1, last[8], last[7:0], ring_out_frame, ring_out_data, last[18],
                             last[20] ? $sformatf(" data 0x%02x", last[17:10]) : ""));
          end
        end
      end
      if (i == cycles) break;

      // Drive this cycle, and move the reset pin away from the data change
      step = image[first_line + i / 8][32 * (i % 8) +: 32];
      ring_in_frame <= step[8];
      ring_in_data <= step[7:0];
      if (step[9] !== rst_ring_n) begin
        #(RING_PERIOD_NS * 0.1);
        rst_ring_n = step[9];
      end
    end

    if (group_start >= 0) fail("ring script ends inside a packet that may be dropped");
    if (bad > 6) fail($sformatf("ring script: %0d cycles differ", bad));
    $display("tb: %0t: ring script checked %0d bytes out, %0d packets after the reset dropped whole, %0d passed on",
             $time, checked, dropped, passed);
    ring_in_frame <= 1'b0;
    ring_in_data <= 8'($urandom);
    ring_returned.delete();
    ring_scripted = 0;
    ring_busy = 0;
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [7:0]  status;
    logic [31:0] unused;
    ring_access(1'b1, address, data, 8'h00, RING_DONE, status, unused);
    if (status !== 8'h01) return;
    if (address == 8'h03) router.expected_source = data[7:0];
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    logic [7:0] status;
    ring_access(1'b0, address, 32'h0, 8'h00, RING_DONE, status, data);
  endtask

  // Check a drained region of remote memory
  task automatic check_remote(input logic [31:0] address, input int flits);
    int line = int'(address >> 5);
    int bad = 0;
    for (int i = 0; i < flits; i++) begin
      logic [255:0] expected = image[expect_base + expect_pointer + i];
      if (!router.remote_known[line + i]) begin
        bad++;
        if (bad <= 4) fail($sformatf("remote 0x%08x was never written", address + 32 * i));
      end else if (router.remote[line + i] !== expected) begin
        bad++;
        if (bad <= 4)
          fail($sformatf("remote 0x%08x holds %064x, expected %064x", address + 32 * i, router.remote[line + i], expected));
      end
    end
    if (bad > 4) fail($sformatf("%0d of %0d flits differ from 0x%08x", bad, flits, address));
    expect_pointer += flits;
  endtask

  // Check drained banked words against the values that a prefix of their updates leaves
  // The table starts with a line holding the first word index. Each flit then has a line of its
  // eight value counts, followed by each word's values, eight to a line, the value with none of
  // the word's updates first and the one with all of them last.
  task automatic check_prefix(input logic [31:0] address, input int flits);
    int           line = int'(address >> 5);
    int           first_word;
    int           bad = 0;
    int           kept_none = 0;
    int           kept_part = 0;
    int           kept_all = 0;
    logic [255:0] counts;

    first_word = int'(image[expect_base + expect_pointer][31:0]);
    expect_pointer++;
    for (int i = 0; i < flits; i++) begin
      counts = image[expect_base + expect_pointer];
      expect_pointer++;
      if (!router.remote_known[line + i]) begin
        bad++;
        if (bad <= 4) fail($sformatf("remote 0x%08x was never written", address + 32 * i));
      end

      for (int k = 0; k < 8; k++) begin
        int          count = int'(counts[32 * k +: 32]);
        int          word = first_word + 8 * i + k;
        int          found = -1;
        logic [31:0] held = router.remote[line + i][32 * k +: 32];
        logic [31:0] none_value;
        logic [31:0] all_value;

        // Stop at a table that does not fit the image
        if (count < 1 || expect_base + expect_pointer + (count + 7) / 8 > IMAGE_LINES) begin
          fail($sformatf("prefix table of banked word %0d has %0d values", word, count));
          return;
        end

        // Find the word among its allowed values
        for (int v = 0; v < count; v++) begin
          logic [255:0] values = image[expect_base + expect_pointer + v / 8];
          if (v == 0) none_value = values[31:0];
          if (v == count - 1) all_value = values[32 * (v % 8) +: 32];
          if (found < 0 && values[32 * (v % 8) +: 32] === held) found = v;
        end
        expect_pointer += (count + 7) / 8;

        if (!router.remote_known[line + i]) continue;
        if (found < 0) begin
          bad++;
          if (bad <= 4)
            fail($sformatf("banked word %0d holds 0x%08x after the core reset, which no prefix of its updates leaves (%0d values allowed, 0x%08x with none, 0x%08x with all)",
                           word, held, count, none_value, all_value));
        end else if (count > 1) begin
          if (found == 0) kept_none++;
          else if (found == count - 1) kept_all++;
          else kept_part++;
        end
      end
    end
    if (bad > 4) fail($sformatf("%0d of %0d banked words from %0d hold no prefix of their updates", bad, 8 * flits, first_word));

    $display("tb: %0t: banked words %0d to %0d after the core reset: %0d kept none of their updates, %0d a part, %0d all",
             $time, first_word, first_word + 8 * flits - 1, kept_none, kept_part, kept_all);
    if (kept_part == 0)
      fail($sformatf("no banked word from %0d to %0d kept only part of its updates, so the core reset missed the update stream",
                     first_word, first_word + 8 * flits - 1));
  endtask

  function automatic string figure_name(input int number);
    case (number)
      0: return "lanes";
      1: return "join_steps";
      2: return "join_ready_lane_cycles";
      3: return "indirect_reads";
      4: return "indirect_cycles";
      5: return "indirect_updates";
      6: return "update_cycles";
      7: return "indirect_writes";
      8: return "write_cycles";
      9: return "inner_product_steps";
      10: return "inner_product_cycles";
      11: return "rows";
      default: return $sformatf("figure_%0d", number);
    endcase
  endfunction

  // Assert or release a reset pin away from the clock edge
  task automatic drive_core_reset(input bit level);
    @(posedge clk_core);
    #(period_ns * 0.37);
    rst_core_n = level;
  endtask

  task automatic drive_ring_reset(input bit level);
    @(posedge clk_ring);
    #(RING_PERIOD_NS * 0.41);
    rst_ring_n = level;
  endtask

  task automatic close_ring_window();
    repeat (6) @(posedge clk_ring);
    if (rst_ring_n) ring_reset_window = 0;
  endtask

  // Run the case file
  initial begin : interpreter
    int          pc;
    logic [63:0] word;
    logic [7:0]  op;
    logic [7:0]  a;
    logic [15:0] b;
    logic [31:0] c;
    logic [31:0] mask;
    logic [31:0] value;
    logic [7:0]  status;
    string       text;
    bit          running;
    longint      limit;
    int          count;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("tb: test %s", test_name);
    $readmemh({"tests/cases/", test_name, ".cmd.hex"}, commands);
    $readmemh({"tests/cases/", test_name, ".data.hex"}, image);
    if (commands[0][63:56] != CMD_HEADER) begin
      fail($sformatf("tests/cases/%s.cmd.hex has no header", test_name));
      finish_run();
    end
    if (int'(commands[0][55:48]) != LANES) begin
      fail($sformatf("tests/cases/%s.cmd.hex is for %0d lanes, the tile has %0d: run model/gen_cases.py",
                     test_name, commands[0][55:48], LANES));
      finish_run();
    end
    expect_base = int'(commands[0][31:0]);
    watchdog_cycles = 1000 * longint'(commands[0][47:32]);
    for (int i = 0; i < expect_base && i < router.REMOTE_LINES; i++) begin
      router.remote[i] = image[i];
      router.remote_known[i] = 1;
    end

    // Bring the tile out of reset
    repeat (8) @(posedge clk_core);
    drive_ring_reset(1'b1);
    drive_core_reset(1'b1);
    repeat (3) @(posedge clk_core);
    @(negedge clk_core);
    noc_link_up <= 1'b1;
    close_ring_window();
    repeat (2) @(posedge clk_ring);
    $display("tb: out of reset at %0t", $time);

    pc = 1;
    mask = '1;
    text = "";
    running = 1;
    while (running) begin
      word = commands[pc];
      op = word[63:56];
      a = word[55:48];
      b = word[47:32];
      c = word[31:0];
      pc++;
      case (op)
        CMD_END: running = 0;

        CMD_WRITE: register_write(a, c);

        CMD_READ: begin
          register_read(a, value);
          if ((value & mask) !== c)
            fail($sformatf("register 0x%02x reads 0x%08x, expected 0x%08x under mask 0x%08x", a, value, c, mask));
          mask = '1;
        end

        CMD_MASK: mask = c;

        CMD_POLL: begin
          limit = core_cycles + 1000 * longint'(b);
          do begin
            register_read(a, value);
          end while ((value & mask) !== c && core_cycles < limit);
          if ((value & mask) !== c)
            fail($sformatf("register 0x%02x still 0x%08x after %0d000 cycles, waiting for 0x%08x under mask 0x%08x",
                           a, value, b, c, mask));
          mask = '1;
        end

        CMD_WAIT: begin
          case (b)
            0: repeat (c) @(posedge clk_core);
            1: repeat (c) @(posedge clk_ring);
            default: #(c * 1ns);
          endcase
        end

        CMD_RING: begin
          if (b[12]) begin
            ring_background++;
            fork
              begin
                logic [7:0]  background_status;
                logic [31:0] background_data;
                ring_access(b[8], a, c, b[7:0], int'(b[11:9]), background_status, background_data);
                ring_background--;
              end
            join_none
            #0;
          end else begin
            ring_access(b[8], a, c, b[7:0], int'(b[11:9]), status, value);
          end
        end

        CMD_CORE_RESET: begin
          drive_core_reset(a[0]);
          if (a[0]) router.expected_source = 8'h00;
          repeat (int'(b)) @(posedge clk_core);
        end

        CMD_RING_RESET: begin
          if (!a[0]) ring_reset_window = 1;
          drive_ring_reset(a[0]);
          if (a[0]) fork close_ring_window(); join_none
          repeat (int'(b)) @(posedge clk_ring);
        end

        CMD_LINK: begin
          @(negedge clk_core);
          noc_link_up <= a[0];
          repeat (int'(b)) @(posedge clk_core);
        end

        CMD_ROUTER: begin
          case (a)
            0: router.rsp_delay_max = int'(c);
            1: router.credit_delay_max = int'(c);
            2: router.rsp_gap_max = int'(c);
            3: router.reorder = c[0];
            4: router.error_next = int'(c);
            5: router.park_next = int'(c);
            6: router.release_parked();
            7: router.inject(c[3:0], c[5:4], c[9:8], int'(c[19:16]));
            8: if (router.parked_count() != int'(c))
                 fail($sformatf("router holds %0d parked responses, expected %0d", router.parked_count(), c));
            9: router.credit_delay_min = int'(c);
            10: router.hold_data_next = c[0];
            11: router.credit_hold = c[0];
            default: fail($sformatf("unknown router knob %0d", a));
          endcase
        end

        CMD_WAIT_NOC: begin
          limit = core_cycles + 200000;
          do begin
            @(posedge clk_core);
            case (a)
              0: count = router.req_headers;
              1: count = router.write_flits;
              2: count = router.rsp_flits;
              default: count = router.read_headers;
            endcase
          end while (count < int'(c) && core_cycles < limit);
          if (count < int'(c)) fail($sformatf("NoC counter %0d reached only %0d of %0d", a, count, c));
        end

        CMD_MARK: begin
          router.req_headers = 0;
          router.read_headers = 0;
          router.write_flits = 0;
          router.rsp_flits = 0;
          router.poison_flits = 0;
        end

        CMD_BCAST: begin
          bcast_gap_max = int'(a);
          bcast_line = int'(c);
          bcast_left = int'(b);
        end

        CMD_BCAST_WAIT: begin
          while (bcast_left != 0 || bcast_gap != 0) @(posedge clk_core);
        end

        CMD_CHECK: check_remote(c, int'(b));

        CMD_CHECK_PREFIX: check_prefix(c, int'(b));

        CMD_FIGURE: begin
          register_read(a, value);
          if (b == 0) value = (value >> 8) & 32'hFF;
          $display("FIGURE %s %0d", figure_name(int'(b)), value);
        end

        // Check a counter against the counted cycles
        CMD_PER_CYCLE: begin
          logic [31:0] cycles;
          register_read(a, value);
          register_read(PERF_CYCLES, cycles);
          $display("tb: %0t: %0d %s in %0d counted cycles, expected %0d a cycle", $time, value,
                   figure_name(int'(b)), cycles, c);
          if (cycles == 0)
            fail($sformatf("no cycle was counted, so %s per cycle was not measured", figure_name(int'(b))));
          else if (value !== c * cycles)
            fail($sformatf("%0d %s in %0d counted cycles, expected exactly %0d a cycle (%0d)", value,
                           figure_name(int'(b)), cycles, c, c * cycles));
        end

        CMD_TEXT: begin
          for (int i = 0; i < 4; i++) if (c[8*i +: 8] != 0) text = {text, string'(c[8*i +: 8])};
          if (a[0]) begin
            $display("tb: %0t: %s", $time, text);
            text = "";
          end
        end

        CMD_ROUTER_IDLE: begin
          limit = core_cycles + 20000;
          while (!router.idle_with_credits() && core_cycles < limit) @(posedge clk_core);
          repeat (20) @(posedge clk_core);
          if (!router.idle_with_credits())
            fail($sformatf("NoC not idle: %0d responses pending, %0d response credits, %0d request flits held",
                           router.pending.size(), router.rsp_credits, router.buffered));
        end

        CMD_POISON: begin
          if (c == 0 && router.poison_flits != 0) fail($sformatf("%0d padding flits seen", router.poison_flits));
          if (c != 0 && router.poison_flits < int'(c))
            fail($sformatf("%0d padding flits seen, expected at least %0d", router.poison_flits, c));
        end

        CMD_RING_JOIN: while (ring_background != 0) @(posedge clk_ring);

        CMD_RING_SCRIPT: ring_script(int'(c), int'(b));

        CMD_OBSERVE: begin
          if (a == 0) begin
            delivery_peak = 0;
            delivery_waits = 0;
            delivery_window = 1;
          end else begin
            delivery_window = 0;
            report_delivery();
          end
        end

        default: begin
          fail($sformatf("unknown command 0x%016x at line %0d", word, pc - 1));
          running = 0;
        end
      endcase
    end

    while (ring_background != 0) @(posedge clk_ring);
    repeat (10) @(posedge clk_core);
    finish_run();
  end

endmodule
