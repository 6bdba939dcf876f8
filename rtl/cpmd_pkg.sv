// CPMD datapath package
package cpmd_pkg;

  import cpmd_tables_pkg::*;

  // Word lengths
  localparam int SAMPLE_WIDTH = 10;
  localparam int DETILT_WIDTH = 11;
  localparam int TERM_WIDTH = 11;
  localparam int CORR_WIDTH = 12;
  localparam int ENTRY_WIDTH = 2 * CORR_WIDTH;
  localparam int METRIC_WIDTH = 15;
  localparam int TILT_WIDTH = 5;
  localparam int PRODUCT_WIDTH = 24;

  // Trellis dimensions
  localparam int SYMBOLS = 4;
  localparam int STATES = 16;
  localparam int TAILS = 16;
  localparam int BRANCHES = SYMBOLS * STATES;
  localparam int QUARTER_WIDTH = TAILS * ENTRY_WIDTH;
  localparam int WORD_WIDTH = SYMBOLS * QUARTER_WIDTH;
  localparam int METRICS_WIDTH = STATES * METRIC_WIDTH;

  // Tilt advance per symbol, 3k
  localparam int TILT_STEP_K4 = 12;
  localparam int TILT_STEP_K5 = 15;

  // Rounding constant of rot
  localparam int ROT_ROUND = 128;

  // Cosine constant c_j of a fine angle j
  function automatic int rot_cos(int angle);
    return int'(ROT_CONST[angle]);
  endfunction

  // Sine constant c_(8-j) of a fine angle j
  function automatic int rot_sin(int angle);
    return int'(ROT_CONST[8 - angle]);
  endfunction

  // Reference phase of a tail (4 t1 + t2) in 32nds of a turn
  function automatic int reference_phase(int k5, int sample, int symbol, int tail);
    return int'(PHASE[k5][sample][symbol][tail/4][tail%4]);
  endfunction

  // Positions of the digits equal to sign in the canonical signed-digit form of factor
  function automatic logic [9:0] csd_mask(int factor, int sign);
    logic [9:0] mask;
    int rest;
    int digit;
    mask = '0;
    rest = factor < 0 ? -factor : factor;
    for (int position = 0; position < 10; position++) begin
      digit = 0;
      if (rest % 2 != 0) begin
        digit = 2 - rest % 4;
      end
      rest = (rest - digit) / 2;
      if (factor < 0) begin
        digit = -digit;
      end
      mask[position] = digit == sign && digit != 0;
    end
    return mask;
  endfunction

  // Multiply by a constant given as signed-digit masks
  function automatic logic signed [PRODUCT_WIDTH-1:0] csd_product(
    logic signed [PRODUCT_WIDTH-1:0] value,
    logic [9:0] plus,
    logic [9:0] minus
  );
    logic signed [PRODUCT_WIDTH-1:0] sum;
    sum = '0;
    for (int position = 0; position < 10; position++) begin
      if (plus[position]) begin
        sum = sum + (value <<< position);
      end
      if (minus[position]) begin
        sum = sum - (value <<< position);
      end
    end
    return sum;
  endfunction

  // Real part of the fine rotation by a constant angle, floor((x c + y s + 128) / 256)
  function automatic logic signed [TERM_WIDTH-1:0] rot_fine_re(
    logic signed [DETILT_WIDTH-1:0] x,
    logic signed [DETILT_WIDTH-1:0] y,
    int angle
  );
    logic signed [PRODUCT_WIDTH-1:0] sum;
    sum = csd_product(PRODUCT_WIDTH'(x), csd_mask(rot_cos(angle), 1), csd_mask(rot_cos(angle), -1))
        + csd_product(PRODUCT_WIDTH'(y), csd_mask(rot_sin(angle), 1), csd_mask(rot_sin(angle), -1))
        + PRODUCT_WIDTH'(ROT_ROUND);
    return sum[8 +: TERM_WIDTH];
  endfunction

  // Imaginary part of the fine rotation by a constant angle, floor((y c - x s + 128) / 256)
  function automatic logic signed [TERM_WIDTH-1:0] rot_fine_im(
    logic signed [DETILT_WIDTH-1:0] x,
    logic signed [DETILT_WIDTH-1:0] y,
    int angle
  );
    logic signed [PRODUCT_WIDTH-1:0] sum;
    sum = csd_product(PRODUCT_WIDTH'(y), csd_mask(rot_cos(angle), 1), csd_mask(rot_cos(angle), -1))
        - csd_product(PRODUCT_WIDTH'(x), csd_mask(rot_sin(angle), 1), csd_mask(rot_sin(angle), -1))
        + PRODUCT_WIDTH'(ROT_ROUND);
    return sum[8 +: TERM_WIDTH];
  endfunction

  // Modulo compare of path metrics, x above y when (x - y) mod 2^15 is positive.
  // Compare the low bits by magnitude, in the sense given by the top bits, so that
  // no zero test has to wait for a subtraction.
  function automatic logic metric_above(
    logic [METRIC_WIDTH-1:0] x,
    logic [METRIC_WIDTH-1:0] y
  );
    logic [METRIC_WIDTH-2:0] x_low;
    logic [METRIC_WIDTH-2:0] y_low;
    x_low = x[METRIC_WIDTH-2:0];
    y_low = y[METRIC_WIDTH-2:0];
    if (x[METRIC_WIDTH-1] == y[METRIC_WIDTH-1]) begin
      return x_low > y_low;
    end
    return x_low < y_low;
  endfunction

endpackage
