// Branch-metric lane
module cpmd_bm_lane
  import cpmd_pkg::*;
#(
  parameter int ANGLE = 0,
  parameter int ISSUES = 2
) (
  input  logic                     clk,
  input  logic                     test_mode,
  input  logic                     select_enable,
  input  logic                     select_negate,
  input  logic                     result_enable,
  input  logic                     hold_enable,
  input  logic [QUARTER_WIDTH-1:0] quarter,
  input  logic [3:0]               tail,
  input  logic [ISSUES*METRIC_WIDTH-1:0] metrics,
  output logic [METRIC_WIDTH-1:0]  result,
  output logic [METRIC_WIDTH-1:0]  held
);

  // State phase 2m/32 as fine angle and quarter turn
  localparam int FINE = (2 * ANGLE) % 8;
  localparam int QUARTER = (2 * ANGLE) / 8;
  localparam int FACTOR_X = QUARTER == 0 ? rot_cos(FINE) : -rot_sin(FINE);
  localparam int FACTOR_Y = QUARTER == 0 ? rot_sin(FINE) : rot_cos(FINE);
  localparam logic [9:0] X_PLUS = csd_mask(FACTOR_X, 1);
  localparam logic [9:0] X_MINUS = csd_mask(FACTOR_X, -1);
  localparam logic [9:0] Y_PLUS = csd_mask(FACTOR_Y, 1);
  localparam logic [9:0] Y_MINUS = csd_mask(FACTOR_Y, -1);

  // Rounding constants, the negated one absorbs the inversion of x and y
  localparam logic signed [PRODUCT_WIDTH-1:0] ROUND_ADD = PRODUCT_WIDTH'(ROT_ROUND);
  localparam logic signed [PRODUCT_WIDTH-1:0] ROUND_SUBTRACT =
    PRODUCT_WIDTH'(ROT_ROUND - 1 + FACTOR_X + FACTOR_Y);

  logic select_clk;
  logic result_clk;
  logic [ENTRY_WIDTH-1:0] selected;
  logic negated;
  logic [METRIC_WIDTH-1:0] metric;
  logic signed [PRODUCT_WIDTH-1:0] real_part;
  logic signed [PRODUCT_WIDTH-1:0] imaginary_part;
  logic signed [PRODUCT_WIDTH-1:0] candidate;

  // Select the correlation of the state's tail, inverted for a negated branch
  cpmd_clock_gate u_select_gate (
    .clk(clk),
    .enable(select_enable),
    .test_mode(test_mode),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    selected <= quarter[ENTRY_WIDTH*tail +: ENTRY_WIDTH] ^ {ENTRY_WIDTH{select_negate}};
    negated <= select_negate;
  end

  // Rotate by the state phase and add to the metric of the issue
  if (ISSUES == 2) begin : g_two_issues
    assign metric = negated ? metrics[METRIC_WIDTH +: METRIC_WIDTH] : metrics[0 +: METRIC_WIDTH];
  end else begin : g_one_issue
    assign metric = metrics;
  end

  assign real_part = PRODUCT_WIDTH'($signed(selected[CORR_WIDTH-1:0]));
  assign imaginary_part = PRODUCT_WIDTH'($signed(selected[ENTRY_WIDTH-1:CORR_WIDTH]));
  assign candidate = {1'b0, metric, 8'd0}
                   + csd_product(real_part, X_PLUS, X_MINUS)
                   + csd_product(imaginary_part, Y_PLUS, Y_MINUS)
                   + (negated ? ROUND_SUBTRACT : ROUND_ADD);

  cpmd_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_enable),
    .test_mode(test_mode),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= candidate[8 +: METRIC_WIDTH];
  end

  // Hold the first issue until the compare
  if (ISSUES == 2) begin : g_hold
    logic hold_clk;

    cpmd_clock_gate u_hold_gate (
      .clk(clk),
      .enable(hold_enable),
      .test_mode(test_mode),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held <= result;
    end
  end else begin : g_no_hold
    assign held = result;
  end

endmodule
