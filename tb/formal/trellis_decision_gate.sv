// Decision gate miter

module trellis_decision_gate #(
  parameter int STATES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        burst_start,
  input  logic [3:0]  burst_index,
  input  logic        use_apriori,
  input  logic [63:0] tap_rdata,
  input  logic [31:0] smp_rdata,
  input  logic [63:0] apr_rdata,
  input  logic [95:0] fwd_rdata
);

  localparam int STAGES = 14;
  localparam int LOOP_STAGE = 10;

  typedef struct packed {
    logic        burst_busy;
    logic        burst_done;
    logic        tap_rd;
    logic [5:0]  tap_addr;
    logic        smp_rd;
    logic [11:0] smp_addr;
    logic        apr_rd;
    logic        apr_wr;
    logic [8:0]  apr_addr;
    logic [63:0] apr_wdata;
    logic [63:0] apr_wmask;
    logic        fwd_rd;
    logic        fwd_wr;
    logic [7:0]  fwd_addr;
    logic [95:0] fwd_wdata;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  // Drive both copies from the same inputs
  eq_trellis #(
    .STATES (STATES)
  ) original (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .burst_start (burst_start),
    .burst_index (burst_index),
    .use_apriori (use_apriori),
    .burst_busy  (original_out.burst_busy),
    .burst_done  (original_out.burst_done),
    .tap_rd      (original_out.tap_rd),
    .tap_addr    (original_out.tap_addr),
    .tap_rdata   (tap_rdata),
    .smp_rd      (original_out.smp_rd),
    .smp_addr    (original_out.smp_addr),
    .smp_rdata   (smp_rdata),
    .apr_rd      (original_out.apr_rd),
    .apr_wr      (original_out.apr_wr),
    .apr_addr    (original_out.apr_addr),
    .apr_wdata   (original_out.apr_wdata),
    .apr_wmask   (original_out.apr_wmask),
    .apr_rdata   (apr_rdata),
    .fwd_rd      (original_out.fwd_rd),
    .fwd_wr      (original_out.fwd_wr),
    .fwd_addr    (original_out.fwd_addr),
    .fwd_wdata   (original_out.fwd_wdata),
    .fwd_rdata   (fwd_rdata)
  );

  eq_trellis_mutant #(
    .STATES (STATES)
  ) mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .burst_start (burst_start),
    .burst_index (burst_index),
    .use_apriori (use_apriori),
    .burst_busy  (mutant_out.burst_busy),
    .burst_done  (mutant_out.burst_done),
    .tap_rd      (mutant_out.tap_rd),
    .tap_addr    (mutant_out.tap_addr),
    .tap_rdata   (tap_rdata),
    .smp_rd      (mutant_out.smp_rd),
    .smp_addr    (mutant_out.smp_addr),
    .smp_rdata   (smp_rdata),
    .apr_rd      (mutant_out.apr_rd),
    .apr_wr      (mutant_out.apr_wr),
    .apr_addr    (mutant_out.apr_addr),
    .apr_wdata   (mutant_out.apr_wdata),
    .apr_wmask   (mutant_out.apr_wmask),
    .apr_rdata   (apr_rdata),
    .fwd_rd      (mutant_out.fwd_rd),
    .fwd_wr      (mutant_out.fwd_wr),
    .fwd_addr    (mutant_out.fwd_addr),
    .fwd_wdata   (mutant_out.fwd_wdata),
    .fwd_rdata   (fwd_rdata)
  );

  // Assume the functional mode. The interface gives scan_en as static and 0
  // in functional use, and a scan shift replaces every flop's content anyway.
  always_comb assume (!scan_en);

  // Assume a reset in the first cycle. Later cycles leave rst_n free, which
  // covers any further reset the synchronizer can give.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Compare every output in every cycle. The forward memory takes its write
  // data only while fwd_wr is high, so the decision bits of fwd_wdata are
  // compared in those cycles and the metric bits in every cycle.
  always_comb begin
    assert (original_out.burst_busy == mutant_out.burst_busy);
    assert (original_out.burst_done == mutant_out.burst_done);
    assert (original_out.tap_rd == mutant_out.tap_rd);
    assert (original_out.tap_addr == mutant_out.tap_addr);
    assert (original_out.smp_rd == mutant_out.smp_rd);
    assert (original_out.smp_addr == mutant_out.smp_addr);
    assert (original_out.apr_rd == mutant_out.apr_rd);
    assert (original_out.apr_wr == mutant_out.apr_wr);
    assert (original_out.apr_addr == mutant_out.apr_addr);
    assert (original_out.apr_wdata == mutant_out.apr_wdata);
    assert (original_out.apr_wmask == mutant_out.apr_wmask);
    assert (original_out.fwd_rd == mutant_out.fwd_rd);
    assert (original_out.fwd_wr == mutant_out.fwd_wr);
    assert (original_out.fwd_addr == mutant_out.fwd_addr);
    assert (original_out.fwd_wdata[71:0] == mutant_out.fwd_wdata[71:0]);
    if (original_out.fwd_wr) begin
      assert (original_out.fwd_wdata[95:72] == mutant_out.fwd_wdata[95:72]);
    end
  end

  // Schedule invariants of the original copy
  logic [8:0]        count;
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] backward;
  logic [STAGES-1:0] step_zero;

  assign count = original.count;
  assign valid = original.token_valid;
  assign backward = original.token_backward;

  always_comb begin
    for (int k = 0; k < STAGES; k++) begin
      step_zero[k] = original.token_step[k] == 8'd0;
    end
  end

  // Bound the count, so that it returns to 0 only from the last cycle
  always_comb assert (count <= 9'd312);

  // Tie an empty first stage and a backward token to the count. Either
  // leaves the count outside forward steps 1 to 147.
  always_comb begin
    if (!valid[0] || backward[0]) begin
      assert (!(count >= 9'd2 && count <= 9'd148));
    end
  end

  // Empty the stages behind the last backward step
  always_comb begin
    for (int k = 0; k < STAGES; k++) begin
      if (count >= 9'(303 + k)) begin
        assert (!valid[k]);
      end
    end
  end

  always_comb begin
    if (count == 9'd0) begin
      assert (!(|valid[LOOP_STAGE:0]));
    end
  end

  // Start every run of tokens with forward step 0 or a backward step, and
  // follow a backward token only by those
  always_comb begin
    for (int k = 0; k < STAGES - 1; k++) begin
      if (valid[k] && (!valid[k+1] || backward[k+1])) begin
        assert (backward[k] || step_zero[k]);
      end
    end
  end

  // Confine differences to the decision registers and their delay line.
  // The decision registers may differ only while no token is in the loop
  // stage, and the delay line only before it reaches a forward write.
  logic decision_differs;

  if (STATES == 4) begin : g_four_state
    assign decision_differs =
      original.u_compare_select.g_four_state.symbol_high != mutant.u_compare_select.g_four_state.symbol_high ||
      original.u_compare_select.g_four_state.previous_symbol != mutant.u_compare_select.g_four_state.previous_symbol ||
      original.u_compare_select.g_four_state.symbol_high_metric != mutant.u_compare_select.g_four_state.symbol_high_metric ||
      original.u_compare_select.g_four_state.symbol_high_forward != mutant.u_compare_select.g_four_state.symbol_high_forward ||
      original.u_compare_select.g_four_state.symbol_high_backward != mutant.u_compare_select.g_four_state.symbol_high_backward ||
      original.u_compare_select.g_four_state.previous_survivor != mutant.u_compare_select.g_four_state.previous_survivor ||
      original.u_compare_select.g_four_state.previous_rotate != mutant.u_compare_select.g_four_state.previous_rotate;
  end else begin : g_eight_state
    assign decision_differs = original.u_compare_select.decision != mutant.u_compare_select.decision;
  end

  always_comb begin
    if (decision_differs) begin
      assert (!valid[LOOP_STAGE]);
    end
    if (original.decision_delay[0] != mutant.decision_delay[0]) begin
      assert (!valid[LOOP_STAGE+1]);
    end
    if (original.decision_delay[1] != mutant.decision_delay[1]) begin
      assert (!original.fwd_wr);
    end
  end

endmodule
