// Decision output halves and byte packing
module cpmd_output (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       chunk_start,
  input  logic       chunk_half,
  input  logic [8:0] chunk_size,
  input  logic       symbol_write,
  input  logic       symbol_half,
  input  logic [1:0] symbol_value,
  input  logic       chunk_done,
  input  logic       chunk_done_half,
  input  logic       dec_ready,
  output logic       dec_valid,
  output logic [7:0] dec_data,
  output logic [2:0] dec_count,
  output logic [1:0] half_free
);

  localparam int HALF_BITS = 512;

  logic [1:0] taken;
  logic [1:0] finished;
  logic [8:0] half_size [2];
  logic [15:0] half_low [2];
  logic [1:0] half_shift;
  logic [1:0] half_write;

  logic send_half;
  logic sending;
  logic [8:0] remaining;
  logic byte_last;
  logic byte_half;

  logic accept;
  logic done_now;
  logic start_ready;
  logic load_first;
  logic load_next;
  logic load;
  logic [8:0] symbols_left;
  logic last;
  logic [2:0] count;
  logic [7:0] raw_byte;
  logic [7:0] byte_mask;
  logic sent_last;

  // Each half is a shift register. The traceback shifts the decisions in from
  // the highest position down, so position 0 ends at the bottom, and every byte
  // after the first is shifted out.
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic half_clk;
    logic [HALF_BITS-1:0] half_data;

    assign half_write[half] = symbol_write && symbol_half == 1'(half);
    assign half_shift[half] = load_next && send_half == 1'(half);

    cpmd_clock_gate u_half_gate (
      .clk(clk),
      .enable(half_write[half] || half_shift[half]),
      .test_mode(test_mode),
      .gated_clk(half_clk)
    );

    always_ff @(posedge half_clk) begin
      if (half_write[half]) begin
        half_data <= {half_data[HALF_BITS-3:0], symbol_value};
      end else begin
        half_data <= {8'd0, half_data[HALF_BITS-1:8]};
      end
    end

    assign half_low[half] = half_data[15:0];
  end

  // Pick the next byte
  assign accept = !dec_valid || dec_ready;
  assign done_now = chunk_done && chunk_done_half == send_half;
  assign start_ready = !sending && (finished[send_half] || done_now);
  assign load_first = accept && start_ready;
  assign load_next = accept && sending;
  assign load = load_first || load_next;
  assign symbols_left = sending ? remaining : half_size[send_half];
  assign last = symbols_left <= 9'd4;
  assign count = last ? symbols_left[2:0] : 3'd4;

  // The last decision of a chunk goes into the first byte as it is written
  always_comb begin
    if (sending) begin
      raw_byte = half_low[send_half][15:8];
    end else if (done_now) begin
      raw_byte = {half_low[send_half][5:0], symbol_value};
    end else begin
      raw_byte = half_low[send_half][7:0];
    end
  end

  always_comb begin
    case (count)
      3'd1: byte_mask = 8'h03;
      3'd2: byte_mask = 8'h0f;
      3'd3: byte_mask = 8'h3f;
      default: byte_mask = 8'hff;
    endcase
  end

  // Register the byte
  assign sent_last = dec_valid && dec_ready && byte_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_data <= '0;
      dec_count <= '0;
      byte_last <= 1'b0;
      byte_half <= 1'b0;
    end else if (load) begin
      dec_valid <= 1'b1;
      dec_data <= raw_byte & byte_mask;
      dec_count <= count;
      byte_last <= last;
      byte_half <= send_half;
    end else if (dec_ready) begin
      dec_valid <= 1'b0;
    end
  end

  // Step through the chunks in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_half <= 1'b0;
      sending <= 1'b0;
      remaining <= '0;
    end else if (load) begin
      sending <= !last;
      remaining <= symbols_left - 9'd4;
      if (last) begin
        send_half <= !send_half;
      end
    end
  end

  // Half states
  for (genvar half = 0; half < 2; half++) begin : g_state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        taken[half] <= 1'b0;
        finished[half] <= 1'b0;
        half_size[half] <= '0;
      end else begin
        if (chunk_start && chunk_half == 1'(half)) begin
          taken[half] <= 1'b1;
          half_size[half] <= chunk_size;
        end else if (sent_last && byte_half == 1'(half)) begin
          taken[half] <= 1'b0;
        end
        if (load_first && send_half == 1'(half)) begin
          finished[half] <= 1'b0;
        end else if (chunk_done && chunk_done_half == 1'(half)) begin
          finished[half] <= 1'b1;
        end
      end
    end
  end

  assign half_free = ~taken;

endmodule
