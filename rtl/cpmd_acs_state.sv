// Add-compare-select of one state
module cpmd_acs_state
  import cpmd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic                                update,
  input  logic                                k5_load,
  input  logic                                k5_next,
  input  logic [SYMBOLS*METRIC_WIDTH-1:0]     candidates_k4,
  input  logic [SYMBOLS*METRIC_WIDTH-1:0]     candidates_k5,
  input  logic [2*SYMBOLS-1:0]                sources_k4,
  input  logic [2*SYMBOLS-1:0]                sources_k5,
  output logic [METRIC_WIDTH-1:0]             metric,
  output logic [3:0]                          tentative,
  output logic [1:0]                          decision,
  output logic                                k5
);

  logic state_clk;
  logic [METRIC_WIDTH-1:0] candidate [SYMBOLS];
  logic [1:0] source_symbol [SYMBOLS];
  logic [1:0] lower_winner;
  logic [1:0] upper_winner;
  logic [1:0] winner;
  logic [METRIC_WIDTH-1:0] lower_metric;
  logic [METRIC_WIDTH-1:0] upper_metric;

  // Keep a copy of the step index in every state, because a single register
  // would drive the candidate selects of all 16 states.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k5 <= 1'b0;
    end else if (k5_load) begin
      k5 <= k5_next;
    end
  end

  // Gather the candidates of the step's index
  for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : g_symbol
    assign candidate[symbol] = k5 ? candidates_k5[METRIC_WIDTH*symbol +: METRIC_WIDTH]
                                  : candidates_k4[METRIC_WIDTH*symbol +: METRIC_WIDTH];
    assign source_symbol[symbol] = k5 ? sources_k5[2*symbol +: 2] : sources_k4[2*symbol +: 2];
  end

  // Compare pairs, then the pair winners
  assign lower_winner = metric_above(candidate[1], candidate[0]) ? 2'd1 : 2'd0;
  assign upper_winner = metric_above(candidate[3], candidate[2]) ? 2'd3 : 2'd2;
  assign lower_metric = lower_winner[0] ? candidate[1] : candidate[0];
  assign upper_metric = upper_winner[0] ? candidate[3] : candidate[2];
  assign winner = metric_above(upper_metric, lower_metric) ? upper_winner : lower_winner;

  cpmd_clock_gate u_state_gate (
    .clk(clk),
    .enable(update),
    .test_mode(test_mode),
    .gated_clk(state_clk)
  );

  // Update metric and tentative symbols
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
      tentative <= '0;
    end else begin
      metric <= winner[1] ? upper_metric : lower_metric;
      tentative <= {winner, source_symbol[winner]};
    end
  end

  // Store the decision
  always_ff @(posedge state_clk) begin
    decision <= winner;
  end

endmodule
