// Input queue check
module queue_check (
  input logic       clk,
  input logic       rst,
  input logic       push,
  input logic [3:0] push_vector,
  input logic [1:0] consumed
);

  logic [1:0][3:0] storage;
  logic [1:0]      candidate_valid;
  logic [1:0][2:0] candidate_source;
  logic            full;
  logic            empty;

  spt_spad_queue #(
    .WIDTH (4)
  ) u_queue (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .push             (push),
    .push_vector      (push_vector),
    .consumed         (consumed),
    .storage          (storage),
    .candidate_valid  (candidate_valid),
    .candidate_source (candidate_source),
    .full             (full),
    .empty            (empty)
  );

  // Reference queue: held vectors, oldest first, then the arriving one
  logic [1:0]      held;
  logic [1:0][3:0] held_vector;
  logic [2:0][3:0] offered;
  logic [1:0]      offered_count;

  always_comb begin
    offered = '0;
    offered_count = held;
    for (int i = 0; i < 2; i++) begin
      if (2'(i) < held) begin
        offered[i] = held_vector[i];
      end
    end
    if (push) begin
      offered[held] = push_vector;
      offered_count = held + 2'd1;
    end
  end

  // Keep what the IROB leaves, in order
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      held <= offered_count - consumed;
      for (int i = 0; i < 2; i++) begin
        held_vector[i] <= offered[32'(i) + 32'(consumed)];
      end
    end
  end

  // Constrain the inputs as the banked scratchpad and the IROB drive them
  logic started = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
    assume (!(push && full));
    assume (consumed <= {1'b0, candidate_valid[0]} + {1'b0, candidate_valid[1]});
  end

  // Check the flags, the candidates and their data against the reference
  function automatic logic [3:0] source_data(input logic [2:0] source);
    return ({4{source[0]}} & storage[0]) | ({4{source[1]}} & storage[1]) | ({4{source[2]}} & push_vector);
  endfunction

  always_comb begin
    if (reset_seen) begin
      assert (held != 2'd3);
      assert (u_queue.count == held);
      if (held >= 2'd1) begin
        assert (storage[u_queue.head] == held_vector[0]);
      end
      if (held == 2'd2) begin
        assert (storage[!u_queue.head] == held_vector[1]);
      end
      assert (full == (held == 2'd2));
      assert (empty == (held == 2'd0));
      assert (candidate_valid[0] == (offered_count >= 2'd1));
      assert (candidate_valid[1] == (offered_count >= 2'd2));
      for (int c = 0; c < 2; c++) begin
        if (candidate_valid[c]) begin
          assert (candidate_source[c] != '0);
          assert ((candidate_source[c] & (candidate_source[c] - 3'd1)) == '0);
          assert (source_data(candidate_source[c]) == offered[c]);
        end
      end
    end
  end

endmodule
