// Add-compare-select array
module cpmd_acs
  import cpmd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic                                update,
  input  logic                                k5_load,
  input  logic                                k5_next,
  input  logic [BRANCHES*METRIC_WIDTH-1:0]    candidates,
  output logic [METRICS_WIDTH-1:0]            metrics,
  output logic [4*STATES-1:0]                 tentatives,
  output logic [2*STATES-1:0]                 decision_word,
  output logic                                decision_k5
);

  logic [STATES-1:0] state_k5;
  logic decision_clk;

  for (genvar destination = 0; destination < STATES; destination++) begin : g_destination
    logic [SYMBOLS*METRIC_WIDTH-1:0] candidates_k4;
    logic [SYMBOLS*METRIC_WIDTH-1:0] candidates_k5;
    logic [2*SYMBOLS-1:0] sources_k4;
    logic [2*SYMBOLS-1:0] sources_k5;

    // Route the candidates of the sources (d - k u) mod 16 for both indices
    for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : g_symbol
      localparam int SOURCE_K4 = (destination - 4 * symbol + 64) % STATES;
      localparam int SOURCE_K5 = (destination - 5 * symbol + 64) % STATES;
      localparam int BRANCH_K4 = STATES * symbol + SOURCE_K4;
      localparam int BRANCH_K5 = STATES * symbol + SOURCE_K5;

      assign candidates_k4[METRIC_WIDTH*symbol +: METRIC_WIDTH] = candidates[METRIC_WIDTH*BRANCH_K4 +: METRIC_WIDTH];
      assign candidates_k5[METRIC_WIDTH*symbol +: METRIC_WIDTH] = candidates[METRIC_WIDTH*BRANCH_K5 +: METRIC_WIDTH];
      assign sources_k4[2*symbol +: 2] = tentatives[4*SOURCE_K4+2 +: 2];
      assign sources_k5[2*symbol +: 2] = tentatives[4*SOURCE_K5+2 +: 2];
    end

    cpmd_acs_state u_state (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .update(update),
      .k5_load(k5_load),
      .k5_next(k5_next),
      .candidates_k4(candidates_k4),
      .candidates_k5(candidates_k5),
      .sources_k4(sources_k4),
      .sources_k5(sources_k5),
      .metric(metrics[METRIC_WIDTH*destination +: METRIC_WIDTH]),
      .tentative(tentatives[4*destination +: 4]),
      .decision(decision_word[2*destination +: 2]),
      .k5(state_k5[destination])
    );
  end

  cpmd_clock_gate u_decision_gate (
    .clk(clk),
    .enable(update),
    .test_mode(test_mode),
    .gated_clk(decision_clk)
  );

  // Store the index of the decision word
  always_ff @(posedge decision_clk) begin
    decision_k5 <= state_k5[0];
  end

endmodule
