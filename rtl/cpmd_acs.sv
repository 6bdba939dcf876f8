// Add-compare-select array
module cpmd_acs
  import cpmd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic                                update,
  input  logic                                k5,
  input  logic [BRANCHES*METRIC_WIDTH-1:0]    candidates,
  output logic [METRICS_WIDTH-1:0]            metrics,
  output logic [4*STATES-1:0]                 tentatives,
  output logic [2*STATES-1:0]                 decision_word,
  output logic                                decision_k5
);

  logic state_clk;
  logic [METRICS_WIDTH-1:0] next_metrics;
  logic [4*STATES-1:0] next_tentatives;
  logic [2*STATES-1:0] next_decisions;

  for (genvar destination = 0; destination < STATES; destination++) begin : g_destination
    logic [METRIC_WIDTH-1:0] candidate [SYMBOLS];
    logic [1:0] source_symbol [SYMBOLS];
    logic [1:0] lower_winner;
    logic [1:0] upper_winner;
    logic [1:0] winner;
    logic [METRIC_WIDTH-1:0] lower_metric;
    logic [METRIC_WIDTH-1:0] upper_metric;

    // Gather the candidates of the sources (d - k u) mod 16
    for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : g_symbol
      localparam int SOURCE_K4 = (destination - 4 * symbol + 64) % STATES;
      localparam int SOURCE_K5 = (destination - 5 * symbol + 64) % STATES;
      localparam int BRANCH_K4 = STATES * symbol + SOURCE_K4;
      localparam int BRANCH_K5 = STATES * symbol + SOURCE_K5;

      assign candidate[symbol] = k5 ? candidates[METRIC_WIDTH*BRANCH_K5 +: METRIC_WIDTH]
                                    : candidates[METRIC_WIDTH*BRANCH_K4 +: METRIC_WIDTH];
      assign source_symbol[symbol] = k5 ? tentatives[4*SOURCE_K5+2 +: 2] : tentatives[4*SOURCE_K4+2 +: 2];
    end

    // Compare pairs, then the pair winners
    assign lower_winner = metric_above(candidate[1], candidate[0]) ? 2'd1 : 2'd0;
    assign upper_winner = metric_above(candidate[3], candidate[2]) ? 2'd3 : 2'd2;
    assign lower_metric = lower_winner[0] ? candidate[1] : candidate[0];
    assign upper_metric = upper_winner[0] ? candidate[3] : candidate[2];
    assign winner = metric_above(upper_metric, lower_metric) ? upper_winner : lower_winner;

    // Select metric and tentative symbols
    assign next_metrics[METRIC_WIDTH*destination +: METRIC_WIDTH] = winner[1] ? upper_metric : lower_metric;
    assign next_tentatives[4*destination +: 4] = {winner, source_symbol[winner]};
    assign next_decisions[2*destination +: 2] = winner;
  end

  cpmd_clock_gate u_state_gate (
    .clk(clk),
    .enable(update),
    .test_mode(test_mode),
    .gated_clk(state_clk)
  );

  // Update metrics and tentative symbols
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      metrics <= '0;
      tentatives <= '0;
    end else begin
      metrics <= next_metrics;
      tentatives <= next_tentatives;
    end
  end

  // Store the decision word
  always_ff @(posedge state_clk) begin
    decision_word <= next_decisions;
    decision_k5 <= k5;
  end

endmodule
