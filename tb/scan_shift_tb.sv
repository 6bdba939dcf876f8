// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;

  logic       shift_clock = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire  [7:0] scan_out;
  logic [7:0] stimulus [MAX_CYCLES];
  int         cycles;
  int         log_file;
  string      stimulus_path;
  string      log_path;

  // Hold the block in shift with both resets inactive
  cpmd dut (
    .core_clk(shift_clock),
    .pclk(shift_clock),
    .core_rst_n(1'b1),
    .presetn(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_valid(1'b0),
    .smp_i(10'd0),
    .smp_q(10'd0),
    .dec_ready(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0)
  );

  // Run the shift
  // Both clock ports take the one tester clock, which rises 20 ns into each
  // 40 ns cycle. The scan inputs change at the start of the cycle while the
  // clock is low, and the outputs are sampled 5 ns before the rising edge, so
  // sample k holds the chain state after k edges.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("log=%s", log_path)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: ERROR +stimulus, +log and +cycles are required");
      $fatal(1);
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: ERROR %0d cycles, outside 1 to %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    $readmemh(stimulus_path, stimulus, 0, cycles - 1);
    log_file = $fopen(log_path, "w");
    if (log_file == 0) begin
      $display("scan_shift_tb: ERROR cannot write %s", log_path);
      $fatal(1);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #15;
      $fdisplay(log_file, "%b", scan_out);
      #5 shift_clock = 1'b1;
      #20 shift_clock = 1'b0;
      if (cycle % 200 == 0) begin
        $display("scan_shift_tb: cycle %0d of %0d", cycle, cycles);
        $fflush();
      end
    end

    $fclose(log_file);
    $display("scan_shift_tb: DONE %0d cycles", cycles);
    $finish;
  end

endmodule
