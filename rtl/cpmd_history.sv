// Metric snapshots and quality records
module cpmd_history (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         decision_valid,
  input  logic         decision_k5,
  input  logic [239:0] metrics,
  input  logic         best_valid,
  input  logic [3:0]   best_state,
  input  logic [14:0]  best_metric,
  input  logic         mem_request,
  input  logic         mem_select,
  input  logic [7:0]   mem_address,
  output logic         mem_done,
  output logic [31:0]  mem_rdata
);

  logic [7:0] decision_index;
  logic [7:0] count_index;
  logic [7:0] block;
  logic snapshot_clk;
  logic snapshot_load;
  logic [239:0] snapshot;
  logic record_phase;
  logic [14:0] previous_metric;
  logic [14:0] metric_step;
  logic [23:0] growth;
  logic [23:0] growth_sum;
  logic [3:0] record_best;
  logic record_active;
  logic [2:0] record_index;
  logic [31:0] snapshot_word;
  logic [31:0] quality_word;
  logic snapshot_writing;
  logic quality_writing;

  logic read_pending;
  logic read_target;
  logic [7:0] read_address;
  logic snapshot_read;
  logic quality_read;
  logic read_issued;
  logic [31:0] snapshot_rdata;
  logic [31:0] quality_rdata;

  // Count the words of a block at the decision and at the count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_index <= '0;
      count_index <= '0;
    end else begin
      if (decision_valid) begin
        decision_index <= decision_index + 8'd1;
      end
      if (best_valid) begin
        count_index <= count_index + 8'd1;
      end
    end
  end

  // Copy the metrics of the last step of a block
  assign snapshot_load = decision_valid && decision_index == 8'd255;

  cpmd_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot_load),
    .test_mode(test_mode),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= metrics;
  end

  // Take the index phase from the last word, which is odd, so k is 4 exactly when P is 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_phase <= 1'b0;
    end else if (snapshot_load) begin
      record_phase <= !decision_k5;
    end
  end

  // Sum the best-metric steps of the block
  assign metric_step = best_metric - previous_metric;
  assign growth_sum = (count_index == 8'd0 ? 24'd0 : growth) + {{9{metric_step[14]}}, metric_step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_metric <= '0;
      growth <= '0;
      record_best <= '0;
    end else if (best_valid) begin
      previous_metric <= best_metric;
      growth <= growth_sum;
      if (count_index == 8'd255) begin
        record_best <= best_state;
      end
    end
  end

  // Write eight snapshot words and the quality word from the cycle after the
  // last count. The growth sum is then read from its register, which keeps the
  // adder out of the macro input path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_active <= 1'b0;
      record_index <= '0;
      block <= '0;
    end else begin
      if (best_valid && count_index == 8'd255) begin
        record_active <= 1'b1;
      end else if (record_index == 3'd7) begin
        record_active <= 1'b0;
      end
      if (record_active) begin
        record_index <= record_index + 3'd1;
      end
      if (record_active && record_index == 3'd7) begin
        block <= block + 8'd1;
      end
    end
  end

  always_comb begin
    snapshot_word = '0;
    for (int pair = 0; pair < 8; pair++) begin
      if (record_index == 3'(pair)) begin
        snapshot_word = {1'b0, snapshot[30*pair+15 +: 15], 1'b0, snapshot[30*pair +: 15]};
      end
    end
  end

  assign quality_word = {3'b000, record_phase, record_best, growth};
  assign snapshot_writing = record_active;
  assign quality_writing = record_active && record_index == 3'd0;

  // Hold a register read until its macro is free
  assign snapshot_read = read_pending && !read_target && !snapshot_writing;
  assign quality_read = read_pending && read_target && !quality_writing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_target <= 1'b0;
      read_address <= '0;
      read_issued <= 1'b0;
      mem_done <= 1'b0;
    end else begin
      if (mem_request) begin
        read_pending <= 1'b1;
        read_target <= mem_select;
        read_address <= mem_address;
      end else if (snapshot_read || quality_read) begin
        read_pending <= 1'b0;
      end
      read_issued <= snapshot_read || quality_read;
      mem_done <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      mem_rdata <= read_target ? quality_rdata : snapshot_rdata;
    end
  end

  // Macros
  cpmd_sram u_snapshot_ram (
    .clk(clk),
    .test_mode(test_mode),
    .select(snapshot_writing || snapshot_read),
    .write(snapshot_writing),
    .wmask(4'hf),
    .addr(snapshot_writing ? {block[4:0], record_index} : read_address),
    .wdata(snapshot_word),
    .rdata(snapshot_rdata)
  );

  cpmd_sram u_quality_ram (
    .clk(clk),
    .test_mode(test_mode),
    .select(quality_writing || quality_read),
    .write(quality_writing),
    .wmask(4'hf),
    .addr(quality_writing ? block : read_address),
    .wdata(quality_word),
    .rdata(quality_rdata)
  );

endmodule
