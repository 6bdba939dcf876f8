// Reset X testbench
`timescale 1ns / 1ps

module reset_x_tb;

  // Figures from the specification
  localparam real CorePeriodNs = 12.8;
  localparam real PclkPeriodNs = 40.0;
  localparam real CoreResetNs = 204.8;
  localparam real ApbResetNs = 160.0;
  localparam int LatencyLimit = 2600;
  localparam int ApbFirstAccessCycle = 4;
  localparam logic [31:0] IdValue = 32'h43504D44;

  // Run sizes and timing
  localparam real PclkOffsetNs = 7.3;
  localparam real PowerUpNs = 1.0;
  localparam int Symbols = 40;
  localparam int TailCycles = 40;
  localparam int ApbTimeoutCycles = 64;
  localparam int MaxShown = 20;
  localparam real TimeLimitNs = 60000.0;

  // Register map
  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrCtrl = 12'h004;
  localparam logic [11:0] AddrStatus = 12'h008;
  localparam logic [11:0] AddrSymbols = 12'h00C;
  localparam logic [11:0] AddrReleases = 12'h010;
  localparam logic [11:0] AddrDrops = 12'h014;
  localparam logic [11:0] AddrClear = 12'h018;
  localparam logic [11:0] AddrUnused = 12'h01C;
  localparam logic [11:0] AddrSnapshot = 12'h400;
  localparam logic [11:0] AddrQuality = 12'h800;

  // Ports, every input known from time 0
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic        dec_valid;
  logic        dec_ready = 1'b1;
  logic [7:0]  dec_data;
  logic [2:0]  dec_count;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  cpmd dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_data    (dec_data),
    .dec_count   (dec_count),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run state
  bit checking = 0;
  bit core_in_reset = 0;
  bit apb_in_reset = 0;
  int edges_checked = 0;
  int unknown_count = 0;
  int error_count = 0;
  int shown_count = 0;
  int samples_sent = 0;
  int symbols_delivered = 0;
  int bytes_delivered = 0;
  int dec_qualified_edges = 0;
  int prdata_qualified_reads = 0;
  int data_unknown_edges [3];
  realtime data_first_unknown [3];
  realtime data_last_unknown [3];
  realtime last_sample_time = 0;
  bit source_done = 0;
  bit apb_done = 0;

  // Generate the clocks
  initial forever begin
    #(CorePeriodNs / 2.0 * 1ns) core_clk = ~core_clk;
  end

  initial begin
    #(PclkOffsetNs * 1ns);
    forever begin
      pclk = 1'b1;
      #(PclkPeriodNs / 2.0 * 1ns) pclk = 1'b0;
      #(PclkPeriodNs / 2.0 * 1ns);
    end
  end

  // Report errors and unknowns
  task automatic report_error(string text);
    error_count++;
    $display("ERROR %0.3f ns %s", $realtime, text);
  endtask

  task automatic report_unknown(string edge_name, string signal, string value);
    unknown_count++;
    if (shown_count < MaxShown) begin
      shown_count++;
      $display("UNKNOWN %0.3f ns %s %s=%s", $realtime, edge_name, signal, value);
    end
  endtask

  // Check the outputs at one clock edge
  task automatic check_outputs(string edge_name);
    edges_checked++;

    // Control outputs
    if ($isunknown(smp_ready)) report_unknown(edge_name, "smp_ready", $sformatf("%b", smp_ready));
    if ($isunknown(dec_valid)) report_unknown(edge_name, "dec_valid", $sformatf("%b", dec_valid));
    if ($isunknown(apb_pready)) report_unknown(edge_name, "apb_pready", $sformatf("%b", apb_pready));
    if ($isunknown(apb_pslverr)) report_unknown(edge_name, "apb_pslverr", $sformatf("%b", apb_pslverr));
    if ($isunknown(scan_out)) report_unknown(edge_name, "scan_out", $sformatf("%b", scan_out));

    // Data outputs while their qualifier is high
    if (dec_valid === 1'b1) begin
      dec_qualified_edges++;
      if ($isunknown(dec_data)) report_unknown(edge_name, "dec_data", $sformatf("%b", dec_data));
      if ($isunknown(dec_count)) report_unknown(edge_name, "dec_count", $sformatf("%b", dec_count));
    end

    // Reset values
    if (core_in_reset && (smp_ready !== 1'b0 || dec_valid !== 1'b0)) begin
      report_error($sformatf("%s smp_ready=%b dec_valid=%b during core reset", edge_name, smp_ready, dec_valid));
    end
    if (apb_in_reset && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)) begin
      report_error($sformatf("%s apb_pready=%b apb_pslverr=%b during APB reset", edge_name, apb_pready,
                             apb_pslverr));
    end

    // Data outputs outside their qualifier, noted only
    note_data(0, $isunknown(dec_data));
    note_data(1, $isunknown(dec_count));
    note_data(2, $isunknown(apb_prdata));
  endtask

  task automatic note_data(int index, bit unknown);
    if (unknown) begin
      if (data_unknown_edges[index] == 0) data_first_unknown[index] = $realtime;
      data_last_unknown[index] = $realtime;
      data_unknown_edges[index]++;
    end
  endtask

  // Check at every edge of both clocks once reset is applied
  always @(posedge core_clk) if (checking) check_outputs("core_clk rise");
  always @(negedge core_clk) if (checking) check_outputs("core_clk fall");
  always @(posedge pclk) if (checking) check_outputs("pclk rise");
  always @(negedge pclk) if (checking) check_outputs("pclk fall");

  // Print the constant tables as elaborated
  // The RTL run compiles rewritten package copies, so its runner compares
  // these values with the original package. A netlist has no such tables.
`ifndef RESET_X_NETLIST
  initial begin
    for (int angle = 0; angle <= 8; angle++) begin
      $display("TABLE rot_cos %0d %0d", angle, cpmd_pkg::rot_cos(angle));
      $display("TABLE rot_sin %0d %0d", angle, cpmd_pkg::rot_sin(angle));
    end
  end

  for (genvar tail = 0; tail < 16; tail++) begin : g_tail
    for (genvar option = 0; option < 4; option++) begin : g_option
      initial begin
        $display("TABLE phase %0d %0d 0 %0d %0d", option / 2, option % 2, tail,
                 dut.u_correlator_0.g_tail[tail].g_option[option].P);
        $display("TABLE phase %0d %0d 1 %0d %0d", option / 2, option % 2, tail,
                 dut.u_correlator_1.g_tail[tail].g_option[option].P);
        $display("TABLE phase %0d %0d 2 %0d %0d", option / 2, option % 2, tail,
                 dut.u_correlator_2.g_tail[tail].g_option[option].P);
        $display("TABLE phase %0d %0d 3 %0d %0d", option / 2, option % 2, tail,
                 dut.u_correlator_3.g_tail[tail].g_option[option].P);
      end
    end
  end

`endif

  // SRAM model probe
  // A spare instance of the macro model shows that an unwritten word reads as
  // X, so that the design's own macros start from unknown contents.
  logic        probe_csb = 1'b1;
  logic        probe_web = 1'b1;
  logic [7:0]  probe_addr = '0;
  logic [31:0] probe_din = '0;
  logic [31:0] probe_dout;
  logic [31:0] probe_dout1;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram_probe (
    .clk0   (core_clk),
    .csb0   (probe_csb),
    .web0   (probe_web),
    .wmask0 (4'b1111),
    .addr0  (probe_addr),
    .din0   (probe_din),
    .dout0  (probe_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (probe_dout1)
  );

  task automatic probe_cycle(logic select, logic write, logic [7:0] address, logic [31:0] data);
    @(negedge core_clk);
    probe_csb = !select;
    probe_web = !write;
    probe_addr = address;
    probe_din = data;
    @(posedge core_clk);
  endtask

  initial begin
    logic [31:0] unwritten;
    logic [31:0] written;

    // Read an unwritten word, write it, read it back
    probe_cycle(1'b1, 1'b0, 8'd37, '0);
    probe_cycle(1'b0, 1'b0, 8'd0, '0);
    unwritten = probe_dout;
    probe_cycle(1'b1, 1'b1, 8'd37, 32'h5a3c_0f96);
    probe_cycle(1'b1, 1'b0, 8'd37, '0);
    probe_cycle(1'b0, 1'b0, 8'd0, '0);
    written = probe_dout;
    $display("SRAM unwritten %b", unwritten);
    $display("SRAM written %h", written);
    if (unwritten !== 32'hxxxx_xxxx) report_error("SRAM model read of an unwritten word is not X");
    if (written !== 32'h5a3c_0f96) report_error("SRAM model read back the wrong word");
  end

  // Power-up, resets and run
  initial begin
    string unknown_names;

    // Assert the resets before the first clock edge
    // RTL flops take the else branch of an unknown reset test, so an edge
    // before reset would clear many of them and hide their power-up X.
    $display("STEP %0.3f ns power-up with resets inactive", $realtime);
    #(PowerUpNs * 1ns);

    // List the control outputs still unknown from power-up
    unknown_names = "";
    if ($isunknown(smp_ready)) unknown_names = {unknown_names, " smp_ready"};
    if ($isunknown(dec_valid)) unknown_names = {unknown_names, " dec_valid"};
    if ($isunknown(apb_pready)) unknown_names = {unknown_names, " apb_pready"};
    if ($isunknown(apb_pslverr)) unknown_names = {unknown_names, " apb_pslverr"};
    if ($isunknown(scan_out)) unknown_names = {unknown_names, " scan_out"};
    $display("POWERUP unknown:%s", unknown_names);

    // Assert both resets together for their minimum lengths
`ifdef RESET_X_SKIP_APB_RESET
    // Leaves presetn high, for showing the check fail only
    $display("STEP %0.3f ns core_rst_n asserted, presetn left high", $realtime);
    core_rst_n = 1'b0;
    core_in_reset = 1;
    checking = 1;
    #(CoreResetNs * 1ns);
    core_rst_n = 1'b1;
    $display("STEP %0.3f ns core_rst_n released", $realtime);
    @(posedge core_clk);
    core_in_reset = 0;
`else
    $display("STEP %0.3f ns core_rst_n and presetn asserted", $realtime);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    core_in_reset = 1;
    apb_in_reset = 1;
    checking = 1;

    // Stop each reset value check at the first edge of its clock after release
    fork
      begin
        #(ApbResetNs * 1ns);
        presetn = 1'b1;
        $display("STEP %0.3f ns presetn released", $realtime);
        @(posedge pclk);
        apb_in_reset = 0;
      end
      begin
        #(CoreResetNs * 1ns);
        core_rst_n = 1'b1;
        $display("STEP %0.3f ns core_rst_n released", $realtime);
        @(posedge core_clk);
        core_in_reset = 0;
      end
    join
`endif
  end

  // Send samples once the core is out of reset
  logic [15:0] lfsr = 16'hace1;

  initial begin
    wait (checking);
    @(posedge core_rst_n);
    repeat (2) @(posedge core_clk);
    $display("STEP %0.3f ns sending %0d symbols", $realtime, Symbols);
    #(1ns);
    smp_valid = 1'b1;
    smp_i = lfsr[9:0];
    smp_q = lfsr[15:6];
    while (samples_sent < 2 * Symbols) begin
      @(posedge core_clk);
      if (smp_valid && smp_ready) begin
        samples_sent++;
        last_sample_time = $realtime;
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      end
      #(1ns);
      smp_valid = samples_sent < 2 * Symbols;
      smp_i = lfsr[9:0];
      smp_q = lfsr[15:6];
    end
    $display("STEP %0.3f ns last sample sent", $realtime);
    source_done = 1;
  end

  // Count the delivered symbols
  always @(posedge core_clk) begin
    if (checking && dec_valid === 1'b1 && dec_ready) begin
      bytes_delivered++;
      symbols_delivered += int'(dec_count);
      if (dec_count < 3'd1 || dec_count > 3'd4) report_error($sformatf("byte with dec_count %0d", dec_count));
    end
  end

  // APB accesses
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int cycles;
    @(posedge pclk);
    #(1ns);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(1ns);
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles <= ApbTimeoutCycles);
    if (apb_pready !== 1'b1) report_error($sformatf("APB access to %03h did not end", address));
    rdata = apb_prdata;
    error = apb_pslverr;
    #(1ns);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    $display("APB %0.3f ns %s %03h data %h pslverr %b", $realtime, write ? "write" : "read", address,
             write ? wdata : rdata, error);
  endtask

  // Register read whose data must be known
  task automatic register_read(input logic [11:0] address, input bit check_value, input logic [31:0] expect_value);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0) report_error($sformatf("read of %03h ended with pslverr %b", address, error));
    prdata_qualified_reads++;
    if ($isunknown(data)) report_unknown("APB read", $sformatf("apb_prdata(%03h)", address), $sformatf("%h", data));
    else if (check_value && data !== expect_value) begin
      report_error($sformatf("read of %03h gave %h, not %h", address, data, expect_value));
    end
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address);
    logic [31:0] data;
    logic error;
    apb_access(write, address, '0, data, error);
    if (error !== 1'b1) report_error($sformatf("%s of %03h ended with pslverr %b", write ? "write" : "read",
                                               address, error));
  endtask

  task automatic memory_read(input logic [11:0] address);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0) report_error($sformatf("read of %03h ended with pslverr %b", address, error));
  endtask

  initial begin
    logic [31:0] data;
    logic error;

    wait (checking);
    @(posedge core_rst_n);
    repeat (ApbFirstAccessCycle - 1) @(posedge pclk);
    $display("STEP %0.3f ns APB accesses", $realtime);

    // Registers, errors and both memories
    register_read(AddrId, 1, IdValue);
    register_read(AddrCtrl, 1, 32'd0);
    apb_access(1'b1, AddrCtrl, 32'd0, data, error);
    if (error !== 1'b0) report_error($sformatf("write of CTRL ended with pslverr %b", error));
    register_read(AddrCtrl, 1, 32'd0);
    register_read(AddrStatus, 0, '0);
    register_read(AddrSymbols, 0, '0);
    register_read(AddrReleases, 0, '0);
    register_read(AddrDrops, 0, '0);
    register_read(AddrClear, 1, 32'd0);
    expect_error(1'b0, AddrUnused);
    expect_error(1'b1, AddrId);
    memory_read(AddrSnapshot);
    memory_read(AddrQuality + 12'h004);
    register_read(AddrId, 1, IdValue);
    apb_done = 1;
  end

  // Finish once every symbol is out and the accesses are done
  initial begin
    wait (source_done);
    fork
      wait (symbols_delivered >= Symbols);
      #((last_sample_time + LatencyLimit * CorePeriodNs - $realtime) * 1ns);
    join_any
    disable fork;
    if (symbols_delivered < Symbols) begin
      report_error($sformatf("%0d of %0d symbols delivered within %0d cycles of the last sample",
                             symbols_delivered, Symbols, LatencyLimit));
    end else begin
      $display("STEP %0.3f ns %0d symbols delivered in %0d bytes, %0d cycles after the last sample", $realtime,
               symbols_delivered, bytes_delivered, int'(($realtime - last_sample_time) / CorePeriodNs));
    end
    wait (apb_done);
    repeat (TailCycles) @(posedge core_clk);
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    #(TimeLimitNs * 1ns);
    report_error("time limit reached");
    finish_run();
  end

  task automatic finish_run();
    string names [3];
    names[0] = "dec_data";
    names[1] = "dec_count";
    names[2] = "apb_prdata";
    for (int index = 0; index < 3; index++) begin
      if (data_unknown_edges[index] == 0) $display("DATA %s known at every edge", names[index]);
      else $display("DATA %s unknown at %0d edges from %0.3f ns to %0.3f ns", names[index],
                    data_unknown_edges[index], data_first_unknown[index], data_last_unknown[index]);
    end
    $display("SUMMARY edges %0d unknowns %0d errors %0d samples %0d bytes %0d symbols %0d dec_valid_edges %0d prdata_reads %0d",
             edges_checked, unknown_count, error_count, samples_sent, bytes_delivered, symbols_delivered,
             dec_qualified_edges, prdata_qualified_reads);
    if (unknown_count == 0 && error_count == 0) $display("RESET-X PASS");
    else $display("RESET-X FAIL");
    $finish;
  endtask

endmodule
