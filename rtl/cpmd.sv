// CPM detector
module cpmd #(
  parameter int BM_LANES = 32
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [7:0]  dec_data,
  output logic [2:0]  dec_count,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic rst_n;
  logic prst_n;

  logic ring_full;
  logic sample_phase;
  logic index_phase;
  logic turn_valid;
  logic turn_second;
  logic turn_k5;
  logic [10:0] turn_i;
  logic [10:0] turn_q;
  logic symbol_formed;
  logic symbol_k5;
  logic [31:0] symbol_count;
  logic drop_event;
  logic ring_stall;

  logic [1535:0] corr_word;

  logic decision_valid;
  logic [31:0] decision_word;
  logic decision_k5;
  logic [239:0] metrics;
  logic best_valid;
  logic [3:0] best_state;
  logic [14:0] best_metric;

  logic chunk_start;
  logic chunk_half;
  logic [8:0] chunk_size;
  logic normal_release;
  logic deadline_release;
  logic symbol_write;
  logic symbol_half;
  logic [1:0] symbol_value;
  logic chunk_done;
  logic chunk_done_half;
  logic traceback_busy;
  logic [10:0] ring_fill;
  logic [1:0] half_free;

  logic mem_request;
  logic mem_select;
  logic [7:0] mem_address;
  logic mem_done;
  logic [31:0] mem_rdata;

  logic request_toggle;
  logic [11:2] capture_address;
  logic capture_write;
  logic [1:0] capture_wdata;
  logic acknowledge_toggle;
  logic [31:0] core_rdata;

  logic unused_scan;

  // Scan chains are stitched by the flow
  assign scan_out = '0;
  assign unused_scan = scan_en ^ (^scan_in);

  // Resets
  cpmd_reset_sync u_core_reset (
    .clk(core_clk),
    .test_mode(test_mode),
    .reset_in_n(core_rst_n),
    .reset_out_n(rst_n)
  );

  cpmd_reset_sync u_apb_reset (
    .clk(pclk),
    .test_mode(test_mode),
    .reset_in_n(presetn),
    .reset_out_n(prst_n)
  );

  // Samples
  cpmd_sample_input u_input (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .ring_full(ring_full),
    .sample_phase(sample_phase),
    .index_phase(index_phase),
    .smp_ready(smp_ready),
    .turn_valid(turn_valid),
    .turn_second(turn_second),
    .turn_k5(turn_k5),
    .turn_i(turn_i),
    .turn_q(turn_q),
    .symbol_formed(symbol_formed),
    .symbol_k5(symbol_k5),
    .symbol_count(symbol_count),
    .drop_event(drop_event),
    .ring_stall(ring_stall)
  );

  // Matched-filter bank
  cpmd_correlator #(
    .SYMBOL(0)
  ) u_correlator_0 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .turn_valid(turn_valid),
    .turn_second(turn_second),
    .turn_k5(turn_k5),
    .turn_i(turn_i),
    .turn_q(turn_q),
    .corr_quarter(corr_word[383:0])
  );

  cpmd_correlator #(
    .SYMBOL(1)
  ) u_correlator_1 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .turn_valid(turn_valid),
    .turn_second(turn_second),
    .turn_k5(turn_k5),
    .turn_i(turn_i),
    .turn_q(turn_q),
    .corr_quarter(corr_word[767:384])
  );

  cpmd_correlator #(
    .SYMBOL(2)
  ) u_correlator_2 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .turn_valid(turn_valid),
    .turn_second(turn_second),
    .turn_k5(turn_k5),
    .turn_i(turn_i),
    .turn_q(turn_q),
    .corr_quarter(corr_word[1151:768])
  );

  cpmd_correlator #(
    .SYMBOL(3)
  ) u_correlator_3 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .turn_valid(turn_valid),
    .turn_second(turn_second),
    .turn_k5(turn_k5),
    .turn_i(turn_i),
    .turn_q(turn_q),
    .corr_quarter(corr_word[1535:1152])
  );

  // Trellis
  cpmd_trellis #(
    .BM_LANES(BM_LANES)
  ) u_trellis (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .symbol_formed(symbol_formed),
    .symbol_k5(symbol_k5),
    .corr_word(corr_word),
    .decision_valid(decision_valid),
    .decision_word(decision_word),
    .decision_k5(decision_k5),
    .metrics(metrics),
    .best_valid(best_valid),
    .best_state(best_state),
    .best_metric(best_metric)
  );

  // Survivor ring and traceback
  cpmd_survivor u_survivor (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .decision_valid(decision_valid),
    .decision_word(decision_word),
    .decision_k5(decision_k5),
    .best_valid(best_valid),
    .best_state(best_state),
    .symbol_count(symbol_count),
    .half_free(half_free),
    .ring_full(ring_full),
    .chunk_start(chunk_start),
    .chunk_half(chunk_half),
    .chunk_size(chunk_size),
    .normal_release(normal_release),
    .deadline_release(deadline_release),
    .symbol_write(symbol_write),
    .symbol_half(symbol_half),
    .symbol_value(symbol_value),
    .chunk_done(chunk_done),
    .chunk_done_half(chunk_done_half),
    .traceback_busy(traceback_busy),
    .ring_fill(ring_fill)
  );

  // Snapshots and quality records
  cpmd_history u_history (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .decision_valid(decision_valid),
    .decision_k5(decision_k5),
    .metrics(metrics),
    .best_valid(best_valid),
    .best_state(best_state),
    .best_metric(best_metric),
    .mem_request(mem_request),
    .mem_select(mem_select),
    .mem_address(mem_address),
    .mem_done(mem_done),
    .mem_rdata(mem_rdata)
  );

  // Decision output
  cpmd_output u_output (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .chunk_start(chunk_start),
    .chunk_half(chunk_half),
    .chunk_size(chunk_size),
    .symbol_write(symbol_write),
    .symbol_half(symbol_half),
    .symbol_value(symbol_value),
    .chunk_done(chunk_done),
    .chunk_done_half(chunk_done_half),
    .dec_ready(dec_ready),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .dec_count(dec_count),
    .half_free(half_free)
  );

  // Register access
  cpmd_apb_slave u_apb (
    .pclk(pclk),
    .prst_n(prst_n),
    .core_rst_n(core_rst_n),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request_toggle(request_toggle),
    .capture_address(capture_address),
    .capture_write(capture_write),
    .capture_wdata(capture_wdata),
    .acknowledge_toggle(acknowledge_toggle),
    .core_rdata(core_rdata)
  );

  cpmd_registers u_registers (
    .clk(core_clk),
    .rst_n(rst_n),
    .presetn(presetn),
    .request_toggle(request_toggle),
    .capture_address(capture_address),
    .capture_write(capture_write),
    .capture_wdata(capture_wdata),
    .symbol_count(symbol_count),
    .normal_release(normal_release),
    .deadline_release(deadline_release),
    .drop_event(drop_event),
    .ring_stall(ring_stall),
    .traceback_busy(traceback_busy),
    .ring_fill(ring_fill),
    .ring_full(ring_full),
    .mem_done(mem_done),
    .mem_rdata(mem_rdata),
    .acknowledge_toggle(acknowledge_toggle),
    .core_rdata(core_rdata),
    .sample_phase(sample_phase),
    .index_phase(index_phase),
    .mem_request(mem_request),
    .mem_select(mem_select),
    .mem_address(mem_address)
  );

endmodule
