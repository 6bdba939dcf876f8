// Correlator of one current symbol
module cpmd_correlator
  import cpmd_pkg::*;
#(
  parameter int SYMBOL = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic                            turn_valid,
  input  logic                            turn_second,
  input  logic                            turn_k5,
  input  logic signed [DETILT_WIDTH-1:0]  turn_i,
  input  logic signed [DETILT_WIDTH-1:0]  turn_q,
  output logic [QUARTER_WIDTH-1:0]        corr_quarter
);

  logic sample_clk;
  logic dt_valid;
  logic dt_second;
  logic dt_k5;
  logic signed [DETILT_WIDTH-1:0] dt_i;
  logic signed [DETILT_WIDTH-1:0] dt_q;
  logic fine_clk;
  logic corr_clk;
  logic term_valid;
  logic term_second;
  logic term_k5;
  logic [1:0] term_select;
  logic [8*TERM_WIDTH-1:0] fine_re;
  logic [8*TERM_WIDTH-1:0] fine_im;

  // Register the de-tilted sample beside the correlator
  // Each correlator keeps its own copy, so that the broadcast wire ends at a
  // register and the fine rotations start from one close by.
  cpmd_clock_gate u_sample_gate (
    .clk(clk),
    .enable(turn_valid),
    .test_mode(test_mode),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    dt_i <= turn_i;
    dt_q <= turn_q;
    dt_second <= turn_second;
    dt_k5 <= turn_k5;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dt_valid <= 1'b0;
    end else begin
      dt_valid <= turn_valid;
    end
  end

  // Rotate the sample by the eight fine angles
  // The rotations are packed vectors, since synthesis splits an unpacked
  // register array into words of its own choosing and renames the flops.
  cpmd_clock_gate u_fine_gate (
    .clk(clk),
    .enable(dt_valid),
    .test_mode(test_mode),
    .gated_clk(fine_clk)
  );

  for (genvar angle = 0; angle < 8; angle++) begin : g_angle
    always_ff @(posedge fine_clk) begin
      fine_re[TERM_WIDTH*angle +: TERM_WIDTH] <= rot_fine_re(dt_i, dt_q, angle);
      fine_im[TERM_WIDTH*angle +: TERM_WIDTH] <= rot_fine_im(dt_i, dt_q, angle);
    end
  end

  always_ff @(posedge fine_clk) begin
    term_second <= dt_second;
    term_k5 <= dt_k5;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= dt_valid;
    end
  end

  // Turn by the quarter of the reference phase, load on sample 0, add on sample 1
  cpmd_clock_gate u_corr_gate (
    .clk(clk),
    .enable(term_valid),
    .test_mode(test_mode),
    .gated_clk(corr_clk)
  );

  assign term_select = {term_k5, term_second};

  for (genvar tail = 0; tail < TAILS; tail++) begin : g_tail
    logic signed [TERM_WIDTH-1:0] re_option [4];
    logic signed [TERM_WIDTH-1:0] im_option [4];
    logic [3:0] re_negate;
    logic [3:0] im_negate;
    logic signed [CORR_WIDTH-1:0] re_base;
    logic signed [CORR_WIDTH-1:0] im_base;
    logic signed [CORR_WIDTH-1:0] re_term;
    logic signed [CORR_WIDTH-1:0] im_term;
    logic signed [CORR_WIDTH-1:0] re_sum;
    logic signed [CORR_WIDTH-1:0] im_sum;

    // Pick the fine rotation and quarter turn of each index and sample
    for (genvar option = 0; option < 4; option++) begin : g_option
      localparam int P = reference_phase(option / 2, option % 2, SYMBOL, tail);
      localparam int FINE = P % 8;
      localparam int QUARTER = P / 8;

      assign re_option[option] = QUARTER % 2 == 1 ? fine_im[TERM_WIDTH*FINE +: TERM_WIDTH]
                                                  : fine_re[TERM_WIDTH*FINE +: TERM_WIDTH];
      assign im_option[option] = QUARTER % 2 == 1 ? fine_re[TERM_WIDTH*FINE +: TERM_WIDTH]
                                                  : fine_im[TERM_WIDTH*FINE +: TERM_WIDTH];
      assign re_negate[option] = QUARTER >= 2;
      assign im_negate[option] = QUARTER == 1 || QUARTER == 2;
    end

    // Add the term, negated by inversion and carry in
    assign re_base = term_second ? $signed(corr_quarter[ENTRY_WIDTH*tail +: CORR_WIDTH]) : '0;
    assign im_base = term_second ? $signed(corr_quarter[ENTRY_WIDTH*tail+CORR_WIDTH +: CORR_WIDTH]) : '0;
    assign re_term = CORR_WIDTH'(re_option[term_select]) ^ {CORR_WIDTH{re_negate[term_select]}};
    assign im_term = CORR_WIDTH'(im_option[term_select]) ^ {CORR_WIDTH{im_negate[term_select]}};
    assign re_sum = re_base + re_term + CORR_WIDTH'(re_negate[term_select]);
    assign im_sum = im_base + im_term + CORR_WIDTH'(im_negate[term_select]);

    always_ff @(posedge corr_clk) begin
      corr_quarter[ENTRY_WIDTH*tail +: ENTRY_WIDTH] <= {im_sum, re_sum};
    end
  end

endmodule
