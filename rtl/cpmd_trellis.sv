// Trellis step
module cpmd_trellis
  import cpmd_pkg::*;
#(
  parameter int BM_LANES = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      symbol_formed,
  input  logic                      symbol_k5,
  input  logic [WORD_WIDTH-1:0]     corr_word,
  output logic                      decision_valid,
  output logic [2*STATES-1:0]       decision_word,
  output logic                      decision_k5,
  output logic [METRICS_WIDTH-1:0]  metrics,
  output logic                      best_valid,
  output logic [3:0]                best_state,
  output logic [METRIC_WIDTH-1:0]   best_metric
);

  logic [2:0] lead_in;
  logic [3:0] step_phase;
  logic [2:0] level_valid;
  logic pending_k5;
  logic [4*STATES-1:0] tentatives;
  logic [BRANCHES*METRIC_WIDTH-1:0] candidates;

  // Track the symbol through the correlators and the step cycles c0..c3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_in <= '0;
      step_phase <= '0;
      decision_valid <= 1'b0;
      level_valid <= '0;
      best_valid <= 1'b0;
    end else begin
      lead_in <= {lead_in[1:0], symbol_formed};
      step_phase <= {step_phase[2:0], lead_in[2]};
      decision_valid <= step_phase[3];
      level_valid <= {level_valid[1:0], decision_valid};
      best_valid <= level_valid[2];
    end
  end

  // Carry the index of the symbol to its step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_k5 <= 1'b0;
    end else if (symbol_formed) begin
      pending_k5 <= symbol_k5;
    end
  end

  // Branch-metric lanes
  if (BM_LANES == 64) begin : g_lanes_64
    for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : g_symbol
      for (genvar state = 0; state < STATES; state++) begin : g_state
        logic [METRIC_WIDTH-1:0] unused_held;

        cpmd_bm_lane #(
          .ANGLE(state % 8),
          .ISSUES(1)
        ) u_lane (
          .clk(clk),
          .test_mode(test_mode),
          .select_enable(step_phase[0]),
          .select_negate(state >= 8),
          .result_enable(step_phase[1]),
          .hold_enable(1'b0),
          .quarter(corr_word[QUARTER_WIDTH*symbol +: QUARTER_WIDTH]),
          .tail(tentatives[4*state +: 4]),
          .metrics(metrics[METRIC_WIDTH*state +: METRIC_WIDTH]),
          .result(candidates[METRIC_WIDTH*(STATES*symbol+state) +: METRIC_WIDTH]),
          .held(unused_held)
        );
      end
    end
  end else begin : g_lanes_32
    logic select_enable;
    logic result_enable;

    // Issue A (states 0..7) in c0 and c1, issue B (states 8..15) in c1 and c2
    assign select_enable = step_phase[0] || step_phase[1];
    assign result_enable = step_phase[1] || step_phase[2];

    for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : g_symbol
      for (genvar state = 0; state < STATES / 2; state++) begin : g_state
        logic [3:0] tail;

        assign tail = step_phase[1] ? tentatives[4*(state+8) +: 4] : tentatives[4*state +: 4];

        cpmd_bm_lane #(
          .ANGLE(state),
          .ISSUES(2)
        ) u_lane (
          .clk(clk),
          .test_mode(test_mode),
          .select_enable(select_enable),
          .select_negate(step_phase[1]),
          .result_enable(result_enable),
          .hold_enable(step_phase[2]),
          .quarter(corr_word[QUARTER_WIDTH*symbol +: QUARTER_WIDTH]),
          .tail(tail),
          .metrics({metrics[METRIC_WIDTH*(state+8) +: METRIC_WIDTH], metrics[METRIC_WIDTH*state +: METRIC_WIDTH]}),
          .result(candidates[METRIC_WIDTH*(STATES*symbol+state+8) +: METRIC_WIDTH]),
          .held(candidates[METRIC_WIDTH*(STATES*symbol+state) +: METRIC_WIDTH])
        );
      end
    end
  end

  // Compare and select in c3
  cpmd_acs u_acs (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .update(step_phase[3]),
    .k5_load(lead_in[2]),
    .k5_next(pending_k5),
    .candidates(candidates),
    .metrics(metrics),
    .tentatives(tentatives),
    .decision_word(decision_word),
    .decision_k5(decision_k5)
  );

  // Find the best state, one tree level a cycle
  // Node metrics and states are packed vectors, so that the flops keep the
  // names of the RTL through synthesis.
  for (genvar level = 1; level <= 4; level++) begin : g_level
    localparam int NODES = STATES >> level;
    logic level_clk;
    logic level_enable;
    logic [NODES*METRIC_WIDTH-1:0] node_metric;
    logic [NODES*level-1:0] node_state;

    if (level == 1) begin : g_first
      assign level_enable = decision_valid;

      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic [METRIC_WIDTH-1:0] lower;
        logic [METRIC_WIDTH-1:0] upper;
        logic upper_wins;

        assign lower = metrics[METRIC_WIDTH*(2*node) +: METRIC_WIDTH];
        assign upper = metrics[METRIC_WIDTH*(2*node+1) +: METRIC_WIDTH];
        assign upper_wins = metric_above(upper, lower);

        always_ff @(posedge level_clk) begin
          node_metric[METRIC_WIDTH*node +: METRIC_WIDTH] <= upper_wins ? upper : lower;
          node_state[node] <= upper_wins;
        end
      end
    end else begin : g_next
      assign level_enable = level_valid[level-2];

      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic [METRIC_WIDTH-1:0] lower;
        logic [METRIC_WIDTH-1:0] upper;
        logic upper_wins;

        assign lower = g_level[level-1].node_metric[METRIC_WIDTH*(2*node) +: METRIC_WIDTH];
        assign upper = g_level[level-1].node_metric[METRIC_WIDTH*(2*node+1) +: METRIC_WIDTH];
        assign upper_wins = metric_above(upper, lower);

        always_ff @(posedge level_clk) begin
          node_metric[METRIC_WIDTH*node +: METRIC_WIDTH] <= upper_wins ? upper : lower;
          node_state[level*node +: level] <= upper_wins
            ? {1'b1, g_level[level-1].node_state[(level-1)*(2*node+1) +: level-1]}
            : {1'b0, g_level[level-1].node_state[(level-1)*(2*node) +: level-1]};
        end
      end
    end

    cpmd_clock_gate u_level_gate (
      .clk(clk),
      .enable(level_enable),
      .test_mode(test_mode),
      .gated_clk(level_clk)
    );
  end

  assign best_state = g_level[4].node_state;
  assign best_metric = g_level[4].node_metric;

endmodule
