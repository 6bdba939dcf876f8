// Sample input and de-tilt
module cpmd_sample_input
  import cpmd_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic                            smp_valid,
  input  logic signed [SAMPLE_WIDTH-1:0]  smp_i,
  input  logic signed [SAMPLE_WIDTH-1:0]  smp_q,
  input  logic                            ring_full,
  input  logic                            sample_phase,
  input  logic                            index_phase,
  output logic                            smp_ready,
  output logic                            turn_valid,
  output logic                            turn_second,
  output logic                            turn_k5,
  output logic signed [DETILT_WIDTH-1:0]  turn_i,
  output logic signed [DETILT_WIDTH-1:0]  turn_q,
  output logic                            symbol_formed,
  output logic                            symbol_k5,
  output logic [31:0]                     symbol_count,
  output logic                            drop_event,
  output logic                            ring_stall
);

  localparam int FINE_SUM_WIDTH = 20;
  localparam int BOOTH_DIGITS = 5;

  // Radix-4 Booth digit of a rotation constant as {negative, double, single}
  function automatic logic [2:0] booth_digit(int factor, int position);
    logic [10:0] bits;
    logic [2:0] group;
    bits = {factor[9:0], 1'b0};
    group = bits[2*position +: 3];
    case (group)
      3'b001, 3'b010: return 3'b001;
      3'b011: return 3'b010;
      3'b100: return 3'b110;
      3'b101, 3'b110: return 3'b101;
      default: return 3'b000;
    endcase
  endfunction

  // Booth partial product, negated by inversion, the carry in is added separately
  function automatic logic signed [FINE_SUM_WIDTH-1:0] booth_row(
    logic signed [SAMPLE_WIDTH-1:0] value,
    logic [2:0] digit
  );
    logic signed [FINE_SUM_WIDTH-1:0] row;
    row = '0;
    if (digit[0]) begin
      row = FINE_SUM_WIDTH'(value);
    end
    if (digit[1]) begin
      row = FINE_SUM_WIDTH'(value) <<< 1;
    end
    return digit[2] ? ~row : row;
  endfunction

  logic sample_clk;
  logic fine_clk;
  logic transfer;
  logic phase_changed;
  logic drop;
  logic keep;
  logic forms;
  logic pair_second;
  logic phase_seen;
  logic drop_armed;
  logic block_phase;
  logic current_k5;
  logic [TILT_WIDTH-1:0] tilt;
  logic sample_valid;
  logic sample_second;
  logic sample_k5;
  logic [TILT_WIDTH-1:0] sample_angle;
  logic signed [SAMPLE_WIDTH-1:0] sample_i;
  logic signed [SAMPLE_WIDTH-1:0] sample_q;
  logic signed [FINE_SUM_WIDTH-1:0] fine_sum_re;
  logic signed [FINE_SUM_WIDTH-1:0] fine_sum_im;
  logic fine_valid;
  logic fine_second;
  logic fine_k5;
  logic [1:0] fine_quarter;
  logic signed [DETILT_WIDTH-1:0] fine_re;
  logic signed [DETILT_WIDTH-1:0] fine_im;

  assign transfer = smp_valid && smp_ready;
  assign phase_changed = sample_phase != phase_seen;
  assign drop = transfer && (drop_armed || phase_changed);
  assign keep = transfer && !drop;
  assign forms = keep && pair_second;
  assign current_k5 = symbol_count[0] ^ block_phase;

  // Pace the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
      ring_stall <= 1'b0;
    end else begin
      smp_ready <= !transfer && !ring_full;
      ring_stall <= ring_full;
    end
  end

  // Arm a drop on a change of the sample phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_seen <= 1'b0;
      drop_armed <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      phase_seen <= sample_phase;
      drop_armed <= (drop_armed || phase_changed) && !transfer;
      drop_event <= drop;
    end
  end

  // Pair samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_second <= 1'b0;
      symbol_formed <= 1'b0;
      symbol_k5 <= 1'b0;
    end else begin
      symbol_formed <= forms;
      symbol_k5 <= current_k5;
      if (keep) begin
        pair_second <= !pair_second;
      end
    end
  end

  // Count the symbol, advance the tilt and the index pattern one cycle after the arrival
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
      tilt <= '0;
      block_phase <= 1'b0;
    end else if (symbol_formed) begin
      symbol_count <= symbol_count + 32'd1;
      tilt <= tilt + TILT_WIDTH'(symbol_k5 ? TILT_STEP_K5 : TILT_STEP_K4);
      if (symbol_count[7:0] == 8'hff) begin
        block_phase <= index_phase;
      end
    end
  end

  // Capture the sample with its de-tilt angle (32 - lambda) mod 32
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= keep;
    end
  end

  // The sample and fine registers load through clock gates, since enable
  // flops with scan are slow to their output and start the rotation late.
  cpmd_clock_gate u_sample_gate (
    .clk(clk),
    .enable(keep),
    .test_mode(test_mode),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_i <= smp_i;
    sample_q <= smp_q;
    sample_angle <= -tilt;
    sample_second <= pair_second;
    sample_k5 <= current_k5;
  end

  // Rotate by the fine angle with Booth-coded constants
  always_comb begin
    fine_sum_re = FINE_SUM_WIDTH'(ROT_ROUND);
    fine_sum_im = FINE_SUM_WIDTH'(ROT_ROUND);
    for (int position = 0; position < BOOTH_DIGITS; position++) begin
      logic [2:0] cosine_digit;
      logic [2:0] sine_digit;
      logic [2:0] negative_sine_digit;
      cosine_digit = '0;
      sine_digit = '0;
      for (int angle = 0; angle < 8; angle++) begin
        if (sample_angle[2:0] == angle[2:0]) begin
          cosine_digit = booth_digit(rot_cos(angle), position);
          sine_digit = booth_digit(rot_sin(angle), position);
        end
      end
      negative_sine_digit = {sine_digit[1:0] != '0 && !sine_digit[2], sine_digit[1:0]};
      fine_sum_re = fine_sum_re
                  + (booth_row(sample_i, cosine_digit) <<< 2*position)
                  + (FINE_SUM_WIDTH'(cosine_digit[2]) <<< 2*position)
                  + (booth_row(sample_q, sine_digit) <<< 2*position)
                  + (FINE_SUM_WIDTH'(sine_digit[2]) <<< 2*position);
      fine_sum_im = fine_sum_im
                  + (booth_row(sample_q, cosine_digit) <<< 2*position)
                  + (FINE_SUM_WIDTH'(cosine_digit[2]) <<< 2*position)
                  + (booth_row(sample_i, negative_sine_digit) <<< 2*position)
                  + (FINE_SUM_WIDTH'(negative_sine_digit[2]) <<< 2*position);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_valid <= 1'b0;
    end else begin
      fine_valid <= sample_valid;
    end
  end

  cpmd_clock_gate u_fine_gate (
    .clk(clk),
    .enable(sample_valid),
    .test_mode(test_mode),
    .gated_clk(fine_clk)
  );

  always_ff @(posedge fine_clk) begin
    fine_re <= fine_sum_re[8 +: DETILT_WIDTH];
    fine_im <= fine_sum_im[8 +: DETILT_WIDTH];
    fine_quarter <= sample_angle[4:3];
    fine_second <= sample_second;
    fine_k5 <= sample_k5;
  end

  // Turn by the quarter
  // The turned pair is broadcast in the same cycle and registered in each
  // correlator, so that the wire across the south band and the correlators'
  // fine rotations fall in different cycles.
  always_comb begin
    case (fine_quarter)
      2'd0: begin
        turn_i = fine_re;
        turn_q = fine_im;
      end
      2'd1: begin
        turn_i = fine_im;
        turn_q = -fine_re;
      end
      2'd2: begin
        turn_i = -fine_re;
        turn_q = -fine_im;
      end
      default: begin
        turn_i = -fine_im;
        turn_q = fine_re;
      end
    endcase
  end

  assign turn_valid = fine_valid;
  assign turn_second = fine_second;
  assign turn_k5 = fine_k5;

endmodule
