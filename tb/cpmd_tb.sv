// CPMD top-level testbench

module cpmd_tb;

  // Figures from the specification
  localparam int LatencyLimit = 2600;
  localparam int RingStopFill = 1528;
  localparam int CoreResetMinCycles = 16;
  localparam int ApbResetMinCycles = 4;
  localparam int QualityGrowthLimit = 373000;
  localparam logic [31:0] IdValue = 32'h43504D44;

  // Bench sizes and timing
  localparam real PclkPeriodNs = 40.0;
  localparam real PclkOffsetNs = 7.3;
  localparam int MaxSamples = 65536;
  localparam int MaxBytes = 32768;
  localparam int MaxErrorsShown = 12;
  localparam int ApbTimeoutCycles = 64;
  localparam real TxAmplitude = 400.0;

  // Register map
  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrCtrl = 12'h004;
  localparam logic [11:0] AddrStatus = 12'h008;
  localparam logic [11:0] AddrSymbols = 12'h00C;
  localparam logic [11:0] AddrReleases = 12'h010;
  localparam logic [11:0] AddrDrops = 12'h014;
  localparam logic [11:0] AddrClear = 12'h018;
  localparam logic [11:0] AddrSnapshot = 12'h400;
  localparam logic [11:0] AddrQuality = 12'h800;

  typedef enum int {SourceIdle, SourceFile, SourceModulator} source_mode_t;
  typedef enum int {SinkReady, SinkRandom, SinkOneIn16, SinkHold} sink_mode_t;
  typedef enum int {ReceiveNone, ReceiveFile, ReceiveTruth, ReceiveAny} receive_mode_t;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;
  logic        dec_valid;
  logic        dec_ready = 1'b0;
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

  // Run settings
  string test_name = "workload";
  string case_name = "";
  real core_period_ns = 12.8;
  int error_count = 0;
  bit verbose = 0;
  int seed = 0;
  bit trace = 0;
  longint watchdog_cycles = 200000;

  // Clock events
  // Outputs are sampled 0.2 ns before each rising edge and inputs change 1 ns
  // after it, so the bench never races the design at an edge.
  event core_sample;
  event core_drive;
  event pclk_sample;
  event pclk_drive;

  // Generate the core clock
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #((core_period_ns / 2.0 - 0.2) * 1ns);
      -> core_sample;
      #(0.2ns);
      core_clk = 1'b1;
      #(1ns);
      -> core_drive;
      #((core_period_ns / 2.0 - 1.0) * 1ns);
      core_clk = 1'b0;
    end
  end

  // Generate the APB clock with an odd phase
  initial begin
    #(PclkOffsetNs * 1ns);
    forever begin
      #((PclkPeriodNs / 2.0 - 0.2) * 1ns);
      -> pclk_sample;
      #(0.2ns);
      pclk = 1'b1;
      #(1ns);
      -> pclk_drive;
      #((PclkPeriodNs / 2.0 - 1.0) * 1ns);
      pclk = 1'b0;
    end
  end

  // Report an error
  task automatic report_error(string text);
    error_count++;
    if (error_count <= MaxErrorsShown) begin
      $display("ERROR at %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, text);
    end
    if (error_count == 3 * MaxErrorsShown) begin
      $display("ERROR: too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Case files

  logic [35:0] sample_words [MaxSamples];
  logic [10:0] expect_words [MaxBytes];
  logic [3:0]  truth_words [MaxSamples];
  logic [43:0] memory_words [MaxBytes];
  int case_samples = 0;
  int case_bytes = 0;
  int case_symbols = 0;
  int case_truth_symbols = 0;
  int case_memory_words = 0;
  int case_normal_releases = -1;
  int case_deadline_releases = -1;
  int case_drops = 0;
  int case_truth_errors = -1;
  int case_max_latency = -1;
  int case_drop_index = -1;
  int case_index_block = -1;
  int case_index_phase = 0;

  // Read the comment lines at the head of a file
  function automatic string header(string path);
    int file;
    string line;
    string text;
    text = "";
    file = $fopen(path, "r");
    if (file != 0) begin
      for (int i = 0; i < 3; i++) begin
        line = "";
        void'($fgets(line, file));
        if (line.len() < 2 || line.substr(0, 1) != "//") break;
        text = {text, " ", line.substr(0, line.len() - 2), " "};
      end
      $fclose(file);
    end
    return text;
  endfunction

  // Find the integer that follows a key in a comment line
  function automatic int comment_value(string line, string key, int position, int fallback);
    int start;
    int value;
    for (int i = 1; i + key.len() < line.len(); i++) begin
      if (line.substr(i, i + key.len() - 1) == key && line[i + key.len()] == " " && line[i - 1] == " ") begin
        start = i + key.len();
        for (int field = 0; field <= position; field++) begin
          while (start < line.len() && line[start] == " ") start++;
          value = line.substr(start, line.len() - 1).atoi();
          while (start < line.len() && line[start] != " ") start++;
        end
        return value;
      end
    end
    return fallback;
  endfunction

  task automatic load_case(string name);
    string line;
    string path;
    int symbols_in_bytes;
    int total_releases;
    int truth_errors;
    int symbol;

    // Read the samples
    path = {"tests/cases/", name, ".samples.hex"};
    for (int i = 0; i < MaxSamples; i++) sample_words[i] = '1;
    $readmemh(path, sample_words);
    case_samples = 0;
    while (case_samples < MaxSamples && sample_words[case_samples][35:20] != 16'hFFFF) case_samples++;
    line = header(path);
    case_drop_index = comment_value(line, "drop_after_sample", 0, -1);
    case_index_block = comment_value(line, "index_phase_block", 0, -1);
    case_index_phase = comment_value(line, "index_phase_block", 1, 0);

    // Read the expected bytes
    path = {"tests/cases/", name, ".expect.hex"};
    for (int i = 0; i < MaxBytes; i++) expect_words[i] = '1;
    $readmemh(path, expect_words);
    case_bytes = 0;
    symbols_in_bytes = 0;
    while (case_bytes < MaxBytes && expect_words[case_bytes] != 11'h7FF) begin
      symbols_in_bytes += int'(expect_words[case_bytes][10:8]);
      case_bytes++;
    end
    line = header(path);
    case_symbols = comment_value(line, "symbols", 0, -1);
    total_releases = comment_value(line, "releases", 0, -1);
    case_normal_releases = comment_value(line, "normal", 0, -1);
    case_deadline_releases = comment_value(line, "deadline", 0, -1);
    case_drops = comment_value(line, "drops", 0, 0);
    case_truth_errors = comment_value(line, "errors_vs_truth", 0, -1);
    case_max_latency = comment_value(line, "max_latency", 0, -1);

    // Read the transmitted symbols
    path = {"tests/cases/", name, ".symbols.hex"};
    for (int i = 0; i < MaxSamples; i++) truth_words[i] = '1;
    $readmemh(path, truth_words);
    case_truth_symbols = 0;
    while (case_truth_symbols < MaxSamples && truth_words[case_truth_symbols] != 4'hF) case_truth_symbols++;

    // Read the expected memory words, if the case fills a block
    for (int i = 0; i < MaxBytes; i++) memory_words[i] = '1;
    case_memory_words = 0;
    if (case_symbols >= 256) begin
      $readmemh({"tests/cases/", name, ".memories.hex"}, memory_words);
      while (case_memory_words < MaxBytes && memory_words[case_memory_words] != '1) case_memory_words++;
    end

    $display("case %s: %0d samples, %0d bytes, %0d symbols, %0d normal and %0d deadline releases, drop %0d, index block %0d",
             name, case_samples, case_bytes, case_symbols, case_normal_releases, case_deadline_releases,
             case_drop_index, case_index_block);

    // Check the case for consistency
    if (case_samples < 2 || case_bytes == 0) begin
      report_error($sformatf("case %s is missing or empty", name));
    end
    if (case_symbols != symbols_in_bytes || case_symbols != (case_samples - case_drops) / 2
        || case_truth_symbols != case_symbols) begin
      report_error($sformatf("case %s: %0d symbols in the comment, %0d in the bytes, %0d transmitted, %0d samples",
                             name, case_symbols, symbols_in_bytes, case_truth_symbols, case_samples));
    end
    if (case_normal_releases < 0 || case_deadline_releases < 0
        || case_normal_releases + case_deadline_releases != total_releases) begin
      report_error($sformatf("case %s: the comment line gives no consistent release counts", name));
    end
    if ((case_drop_index >= 0) != (case_drops > 0)) begin
      report_error($sformatf("case %s: drop index %0d with %0d drops", name, case_drop_index, case_drops));
    end
    truth_errors = 0;
    symbol = 0;
    for (int i = 0; i < case_bytes; i++) begin
      for (int j = 0; j < int'(expect_words[i][10:8]); j++) begin
        if (symbol < case_truth_symbols && {2'b00, expect_words[i][2*j +: 2]} != truth_words[symbol]) truth_errors++;
        symbol++;
      end
    end
    if (truth_errors != case_truth_errors) begin
      report_error($sformatf("case %s: the bytes differ from the sent symbols in %0d places, the comment gives %0d",
                             name, truth_errors, case_truth_errors));
    end
    if (case_memory_words != 9 * (case_symbols / 256)) begin
      report_error($sformatf("case %s: %0d memory words for %0d blocks", name, case_memory_words, case_symbols / 256));
    end
  endtask

  // Core-side driver and monitor

  longint core_cycle = 0;
  bit core_checks_on = 0;
  bit core_reset_seen = 0;
  int core_quiet = 0;
  longint core_ready_cycle = 0;
  bit last_sample_taken = 0;
  bit hold_pending = 0;
  logic [7:0] held_data = '0;
  logic [2:0] held_count = '0;
  bit stall_allowed = 0;
  longint ring_hold_cycles = 0;
  int ring_hold_episodes = 0;
  int refused_run = 0;
  longint sample_transfers = 0;
  longint last_transfer_cycle = 0;

  // Next inputs, applied after the edge
  logic next_valid = 1'b0;
  logic [9:0] next_i = '0;
  logic [9:0] next_q = '0;
  logic next_ready = 1'b0;

  // Source
  source_mode_t source_mode = SourceIdle;
  bit source_pause = 0;
  int file_index = 0;
  longint file_offer_cycle = 0;
  int file_hold_index = -1;
  int pair_phase = 0;
  longint symbol_arrival [$];
  int expected_drops = 0;

  // Transmitter
  int tx_total = 0;
  int tx_next_sample = 0;
  int tx_u [$];
  int tx_k [$];
  int tx_theta [$];
  longint tx_arrival [$];
  bit tx_block_phase [256];
  int tx_gap_max = 0;
  bit tx_junk_request = 0;
  bit tx_offer_junk = 0;
  bit tx_offer_ready = 0;
  logic [9:0] tx_offer_i = '0;
  logic [9:0] tx_offer_q = '0;
  longint tx_offer_cycle = 0;
  int tx_junk_count = 0;

  // Sink
  sink_mode_t sink_mode = SinkReady;
  int sink_percent = 50;
  int sink_phase = 0;

  // Receiver
  receive_mode_t receive_mode = ReceiveNone;
  int received_bytes = 0;
  int received_symbols = 0;
  int received_mismatches = 0;
  int max_latency = 0;
  bit latency_check = 0;
  int latency_violations = 0;
  int exclude_low [$];
  int exclude_high [$];

  always @(core_sample) core_observe();
  always @(core_drive) core_apply();

  task automatic core_apply();
    smp_valid = next_valid;
    smp_i = next_i;
    smp_q = next_q;
    dec_ready = next_ready;
  endtask

  task automatic core_observe();
    bit sample_taken;
    bit byte_taken;
    bit running;

    // Follow the core reset
    // Checks start one edge into the first reset, since a flop that powers up
    // with its reset already low sees no reset edge and clears only on the clock.
    if (!core_rst_n) begin
      core_quiet = 2;
      core_checks_on = core_reset_seen;
      core_reset_seen = 1;
    end
    running = core_rst_n && core_quiet == 0 && core_checks_on;

    // Check outputs in reset
    if (core_checks_on && core_quiet > 0) begin
      assert (smp_ready === 1'b0 && dec_valid === 1'b0)
        else $error("smp_ready or dec_valid high while the core is in reset");
    end
    if (core_rst_n && core_quiet > 0) begin
      core_quiet--;
      if (core_quiet == 0) core_ready_cycle = core_cycle + 1;
    end

    // Check port protocol
    if (running) begin
      assert (!$isunknown({smp_ready, dec_valid})) else $error("smp_ready or dec_valid unknown");
      if (dec_valid) begin
        assert (!$isunknown({dec_data, dec_count})) else $error("dec_data or dec_count unknown");
        assert (dec_count >= 3'd1 && dec_count <= 3'd4) else $error("dec_count is %0d", dec_count);
        assert (dec_count >= 3'd4 || (dec_data >> (2 * dec_count)) == 8'd0)
          else $error("unused bits of dec_data set: data %02h count %0d", dec_data, dec_count);
      end
      if (last_sample_taken) begin
        assert (!smp_ready) else $error("smp_ready high in the cycle after a transfer");
      end
      if (hold_pending) begin
        assert (dec_valid && dec_data == held_data && dec_count == held_count)
          else $error("decision byte changed while dec_ready was low: %02h/%0d became %0d %02h/%0d",
                      held_data, held_count, dec_valid, dec_data, dec_count);
      end
      if (!last_sample_taken && !smp_ready && core_cycle > core_ready_cycle) begin
        if (refused_run == 0) ring_hold_episodes++;
        refused_run++;
        ring_hold_cycles++;
        if (!stall_allowed) begin
          assert (0) else $error("smp_ready low with no transfer before it and no full ring");
        end
      end else if (smp_ready) begin
        refused_run = 0;
      end
    end

    // Take transfers
    sample_taken = running && smp_valid && smp_ready;
    byte_taken = running && dec_valid && dec_ready;
    hold_pending = running && dec_valid && !dec_ready;
    held_data = dec_data;
    held_count = dec_count;
    if (sample_taken) sample_transferred();
    if (byte_taken) byte_received(dec_data, dec_count);
    last_sample_taken = sample_taken;

    // Plan the next cycle
    source_next();
    sink_next();
    core_cycle++;
    if (core_cycle > watchdog_cycles) begin
      $display("ERROR: watchdog expired after %0d core cycles", core_cycle);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Source

  function automatic int file_delay(int index);
    return int'(sample_words[index][35:20]);
  endfunction

  task automatic sample_transferred();
    if (trace) $display("S %0d %0d %0d %0d", core_cycle, $signed(smp_i), $signed(smp_q), source_mode == SourceModulator ? tx_offer_junk : 0);
    sample_transfers++;
    last_transfer_cycle = core_cycle;
    if (source_mode == SourceFile) begin
      if (file_index != case_drop_index) begin
        if (pair_phase == 1) symbol_arrival.push_back(core_cycle);
        pair_phase = 1 - pair_phase;
      end
      file_index++;
      if (file_index < case_samples) file_offer_cycle = core_cycle + file_delay(file_index);
    end else if (source_mode == SourceModulator) begin
      if (tx_offer_junk) begin
        tx_junk_count++;
      end else begin
        if (tx_next_sample % 2 == 1) tx_arrival.push_back(core_cycle);
        tx_next_sample++;
      end
      tx_offer_ready = 0;
      tx_offer_cycle = core_cycle + 2 + (tx_gap_max > 0 ? $urandom_range(0, tx_gap_max) : 0);
    end else begin
      assert (0) else $error("sample transferred with no source");
    end
  endtask

  task automatic source_next();
    logic valid;
    valid = 1'b0;
    if (source_mode == SourceFile) begin
      if (file_index < case_samples && core_cycle + 1 >= file_offer_cycle && !source_pause
          && file_index != file_hold_index) begin
        valid = 1'b1;
        next_i = sample_words[file_index][19:10];
        next_q = sample_words[file_index][9:0];
      end
    end else if (source_mode == SourceModulator) begin
      if (tx_junk_request && source_pause && tx_offer_ready && !tx_offer_junk) tx_offer_ready = 0;
      if (!tx_offer_ready) tx_prepare();
      if (tx_offer_ready && core_cycle + 1 >= tx_offer_cycle && !source_pause) begin
        valid = 1'b1;
        next_i = tx_offer_i;
        next_q = tx_offer_q;
      end
    end

    // Drive noise on the data while no sample is offered
    if (!valid) begin
      next_i = 10'($urandom);
      next_q = 10'($urandom);
    end
    next_valid = valid;
  endtask

  // Transmitter

  function automatic real phase_response(real t);
    if (t <= 0.0) return 0.0;
    if (t >= 3.0) return 0.5;
    return t / 6.0 - $sin(2.0 * 3.14159265358979 * t / 3.0) / (4.0 * 3.14159265358979);
  endfunction

  function automatic logic [9:0] quantize(real value);
    int level;
    level = $rtoi($floor(value + 0.5));
    if (level > 511) level = 511;
    if (level < -512) level = -512;
    return 10'(level);
  endfunction

  // Start symbol n of the transmitter
  task automatic tx_new_symbol();
    int n;
    int k;
    int theta;
    n = tx_u.size();
    k = ((n % 2) == int'(tx_block_phase[(n / 256) % 256])) ? 4 : 5;
    theta = 0;
    if (n > 0) theta = (tx_theta[n - 1] + tx_k[n - 1] * (2 * tx_u[n - 1] - 3)) & 31;
    tx_u.push_back($urandom_range(0, 3));
    tx_k.push_back(k);
    tx_theta.push_back(theta);
  endtask

  task automatic tx_prepare();
    int n;
    int s;
    real tau;
    real turns;
    int a [3];
    int k [3];

    // Offer a junk sample
    if (tx_junk_request) begin
      tx_junk_request = 0;
      tx_offer_junk = 1;
      tx_offer_ready = 1;
      tx_offer_i = 10'($urandom_range(0, 1023));
      tx_offer_q = 10'($urandom_range(0, 1023));
      return;
    end
    tx_offer_junk = 0;
    if (tx_next_sample >= 2 * tx_total) return;

    // Form the phase of the next sample
    n = tx_next_sample / 2;
    s = tx_next_sample % 2;
    if (s == 0 && tx_u.size() == n) tx_new_symbol();
    tau = (s == 0) ? 0.25 : 0.75;
    for (int back = 0; back < 3; back++) begin
      if (n - back >= 0) begin
        a[back] = 2 * tx_u[n - back] - 3;
        k[back] = tx_k[n - back];
      end else begin
        a[back] = -3;
        k[back] = (n - back == -1) ? 9 - tx_k[0] : tx_k[0];
      end
    end
    turns = real'(tx_theta[n]) / 32.0
          + (real'(k[0] * a[0]) * phase_response(tau)
           + real'(k[1] * a[1]) * (phase_response(tau + 1.0) - 0.5)
           + real'(k[2] * a[2]) * (phase_response(tau + 2.0) - 0.5)) / 16.0;
    tx_offer_i = quantize(TxAmplitude * $cos(2.0 * 3.14159265358979 * turns));
    tx_offer_q = quantize(TxAmplitude * $sin(2.0 * 3.14159265358979 * turns));
    tx_offer_ready = 1;
  endtask

  // Sink and receiver

  task automatic sink_next();
    case (sink_mode)
      SinkReady: next_ready = 1'b1;
      SinkRandom: next_ready = ($urandom_range(0, 99) < sink_percent);
      SinkOneIn16: next_ready = (((core_cycle + 1) % 16) == sink_phase);
      default: next_ready = 1'b0;
    endcase
  endtask

  function automatic bit excluded(int symbol);
    foreach (exclude_low[i]) begin
      if (symbol >= exclude_low[i] && symbol <= exclude_high[i]) return 1;
    end
    return 0;
  endfunction

  task automatic byte_received(logic [7:0] data, logic [2:0] count);
    int u;
    int latency;
    if (trace) $display("B %0d %0d %0d", core_cycle, data, count);
    if (receive_mode == ReceiveNone) begin
      report_error($sformatf("unexpected byte %02h count %0d", data, count));
      received_bytes++;
      return;
    end

    // Compare with the expected byte
    if (receive_mode == ReceiveFile) begin
      if (received_bytes >= case_bytes) begin
        report_error($sformatf("byte %0d (%02h/%0d) beyond the %0d expected", received_bytes, data, count, case_bytes));
      end else if ({count, data} != expect_words[received_bytes]) begin
        received_mismatches++;
        report_error($sformatf("byte %0d: got %02h count %0d, expected %02h count %0d", received_bytes,
                               data, count, expect_words[received_bytes][7:0], expect_words[received_bytes][10:8]));
      end
    end

    // Walk the symbols of the byte
    for (int j = 0; j < int'(count); j++) begin
      u = int'(data[2*j +: 2]);
      if (receive_mode == ReceiveTruth) begin
        if (received_symbols >= tx_u.size()) begin
          report_error($sformatf("symbol %0d delivered but only %0d sent", received_symbols, tx_u.size()));
        end else if (u != tx_u[received_symbols] && !excluded(received_symbols)) begin
          received_mismatches++;
          report_error($sformatf("symbol %0d: decided %0d, sent %0d", received_symbols, u, tx_u[received_symbols]));
        end
      end
      if (latency_check) begin
        if (receive_mode == ReceiveFile && received_symbols < symbol_arrival.size()) begin
          latency = int'(core_cycle - symbol_arrival[received_symbols]);
        end else if (receive_mode == ReceiveTruth && received_symbols < tx_arrival.size()) begin
          latency = int'(core_cycle - tx_arrival[received_symbols]);
        end else begin
          latency = 0;
          report_error($sformatf("symbol %0d delivered before it was formed", received_symbols));
        end
        if (latency > max_latency) max_latency = latency;
        if (latency > LatencyLimit) begin
          latency_violations++;
          if (latency_violations <= 3) report_error($sformatf("symbol %0d latency %0d cycles", received_symbols, latency));
        end
      end
      received_symbols++;
    end
    received_bytes++;
  endtask

  task automatic receive_reset(receive_mode_t mode);
    receive_mode = mode;
    received_bytes = 0;
    received_symbols = 0;
    received_mismatches = 0;
    max_latency = 0;
    latency_violations = 0;
    exclude_low.delete();
    exclude_high.delete();
  endtask

  // APB master

  longint pclk_cycle = 0;
  bit apb_checks_on = 0;
  bit apb_busy = 0;
  int apb_last_cycles = 0;
  longint apb_setup_core_cycle = 0;
  longint apb_end_pclk_cycle = 0;

  always @(pclk_sample) apb_observe();

  task automatic apb_observe();
    if (apb_checks_on && presetn && apb_psel && apb_penable) begin
      assert (!$isunknown(apb_pready)) else $error("apb_pready unknown in an access");
      if (apb_pready) begin
        assert (!$isunknown(apb_pslverr)) else $error("apb_pslverr unknown at the end of an access");
        if (!apb_pwrite && !apb_pslverr) begin
          assert (!$isunknown(apb_prdata)) else $error("apb_prdata unknown at the end of a read");
        end
      end
    end
    pclk_cycle++;
  endtask

  // Drive noise on the bus while it is idle
  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  endtask

  // One access; done is 0 when presetn abandoned it
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit failed, output bit done);
    int cycles;
    done = 0;
    failed = 0;
    rdata = '0;
    cycles = 0;
    while (apb_busy) @(pclk_drive);
    apb_busy = 1;

    // Setup phase
    @(pclk_drive);
    apb_setup_core_cycle = core_cycle;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : $urandom;
    @(pclk_sample);

    // Access phase
    if (presetn) begin
      @(pclk_drive);
      apb_penable = 1'b1;
      forever begin
        @(pclk_sample);
        if (!presetn) break;
        cycles++;
        if (apb_pready) begin
          done = 1;
          failed = apb_pslverr;
          rdata = apb_prdata;
          break;
        end
        if (cycles > ApbTimeoutCycles) begin
          report_error($sformatf("APB access to %03h did not end", address));
          $display("BENCH FAIL");
          $finish;
        end
      end
    end
    apb_last_cycles = cycles;
    @(pclk_drive);
    apb_end_pclk_cycle = pclk_cycle;
    apb_idle();
    apb_busy = 0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit failed;
    bit done;
    apb_access(0, address, '0, value, failed, done);
    if (!done || failed) report_error($sformatf("read of %03h ended with PSLVERR %0d done %0d", address, failed, done));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit failed;
    bit done;
    apb_access(1, address, value, unused, failed, done);
    if (!done || failed) report_error($sformatf("write of %03h ended with PSLVERR %0d done %0d", address, failed, done));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) report_error($sformatf("%s: read %08h, expected %08h", what, value, expected));
  endtask

  // An access that must end with PSLVERR
  task automatic reg_refused(input bit write, input logic [11:0] address, input bit first_cycle);
    logic [31:0] value;
    bit failed;
    bit done;
    apb_access(write, address, $urandom, value, failed, done);
    if (!done || !failed) begin
      report_error($sformatf("%s of %03h ended without PSLVERR", write ? "write" : "read", address));
    end else if (first_cycle && apb_last_cycles != 1) begin
      report_error($sformatf("decode error at %03h took %0d access cycles", address, apb_last_cycles));
    end
  endtask

  // CTRL tracking

  logic [1:0] ctrl_value = 2'b00;

  task automatic ctrl_write(input logic [1:0] value);
    reg_write(AddrCtrl, ($urandom & 32'hFFFF_FFFC) | 32'(value));
    ctrl_value = value;
  endtask

  // Resets

  // Forget the core side state in the bench
  task automatic core_reset_taken();
    source_mode = SourceIdle;
    source_pause = 0;
    receive_mode = ReceiveNone;
    ctrl_value = 2'b00;
    hold_pending = 0;
  endtask

  // Pulse core_rst_n with an asynchronous assertion
  task automatic core_reset_pulse(int cycles, bit exact);
    real offset;
    @(core_drive);
    offset = 0.3 + (core_period_ns - 2.0) * real'($urandom_range(0, 1000)) / 1000.0;
    #(offset * 1ns);
    core_rst_n = 1'b0;
    core_reset_taken();
    #((real'(cycles) * core_period_ns + (exact ? 0.0 : real'($urandom_range(0, 5)) * core_period_ns)) * 1ns);
    core_rst_n = 1'b1;
  endtask

  // Pulse presetn with an asynchronous assertion
  task automatic apb_reset_pulse(int cycles, bit exact);
    real offset;
    @(pclk_drive);
    offset = 0.3 + 38.0 * real'($urandom_range(0, 1000)) / 1000.0;
    #(offset * 1ns);
    presetn = 1'b0;
    #((real'(cycles) + (exact ? 0.0 : real'($urandom_range(0, 3)))) * PclkPeriodNs * 1ns);
    presetn = 1'b1;
  endtask

  // Step clear of the core sampling point before an asynchronous change
  task automatic avoid_core_edge();
    real since;
    since = $realtime - core_period_ns / 2.0;
    since = since - core_period_ns * $floor(since / core_period_ns);
    if (since > core_period_ns - 0.6 || since < 0.2) #(1.2ns);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(core_drive);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(pclk_drive);
  endtask

  // Release both synchronizers from a random start
  // A register with an asynchronous reset on a gated clock clears only on a
  // reset edge in simulation. The short pulse makes both synchronized resets
  // rise, so that the next assertion gives them a falling edge wherever they
  // started.
  task automatic prime_resets();
    #(1ns);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    #(1ns);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    wait_pclk(3);
  endtask

  // Bring both domains out of reset
  task automatic power_up();
    prime_resets();
    @(core_drive);
    #(2.1ns);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    apb_idle();
    fork
      begin
        wait_pclk(6);
        #(13.1ns);
        presetn = 1'b1;
      end
      begin
        wait_core(24);
        #(3.3ns);
        core_rst_n = 1'b1;
      end
    join
    wait_pclk(6);
    apb_checks_on = 1;
  endtask

  // Streams

  task automatic start_file_source();
    file_index = 0;
    pair_phase = 0;
    symbol_arrival.delete();
    file_offer_cycle = (core_cycle > core_ready_cycle ? core_cycle + 1 : core_ready_cycle) + file_delay(0);
    source_mode = SourceFile;
  endtask

  task automatic start_modulator(int symbols, int gap_max);
    tx_total = symbols;
    tx_next_sample = 0;
    tx_u.delete();
    tx_k.delete();
    tx_theta.delete();
    tx_arrival.delete();
    tx_junk_request = 0;
    tx_offer_ready = 0;
    tx_junk_count = 0;
    tx_gap_max = gap_max;
    tx_offer_cycle = 0;
    for (int b = 0; b < 256; b++) tx_block_phase[b] = 0;
    source_mode = SourceModulator;
  endtask

  // Continue the transmitter stream that the detector is following
  task automatic extend_modulator(int symbols);
    tx_total += symbols;
    source_mode = SourceModulator;
  endtask

  task automatic wait_file_sent(longint limit);
    longint start;
    start = core_cycle;
    while (file_index < case_samples) begin
      @(core_drive);
      if (core_cycle - start > limit) begin
        report_error($sformatf("only %0d of %0d samples taken", file_index, case_samples));
        return;
      end
    end
  endtask

  // Wait for the transmitter to finish
  // The last symbols of a stream have no tail to decide them by, so their
  // decisions are excused.
  task automatic wait_tx_sent(longint limit);
    longint start;
    start = core_cycle;
    exclude_low.push_back(tx_total - 2);
    exclude_high.push_back(tx_total - 1);
    while (tx_next_sample < 2 * tx_total) begin
      @(core_drive);
      if (core_cycle - start > limit) begin
        report_error($sformatf("only %0d of %0d transmitter samples taken", tx_next_sample, 2 * tx_total));
        return;
      end
    end
  endtask

  task automatic wait_tx_symbol(int symbol);
    while (tx_next_sample < 2 * symbol) @(core_drive);
  endtask

  // Wait for symbols, then for a quiet output
  task automatic wait_received(int symbols, longint limit);
    longint start;
    start = core_cycle;
    while (received_symbols < symbols) begin
      @(core_drive);
      if (core_cycle - start > limit) begin
        report_error($sformatf("only %0d of %0d symbols delivered within %0d cycles", received_symbols, symbols, limit));
        return;
      end
    end
    wait_core(300);
    if (received_symbols != symbols) begin
      report_error($sformatf("%0d symbols delivered, %0d expected", received_symbols, symbols));
    end
  endtask

  // Compare the run's figures with the case comment
  task automatic check_case_counters();
    logic [31:0] value;
    reg_expect(AddrSymbols, 32'(case_symbols), "SYMBOLS after the case");
    reg_read(AddrReleases, value);
    if (int'(value[15:0]) != case_normal_releases || int'(value[31:16]) != case_deadline_releases) begin
      report_error($sformatf("RELEASES %0d normal %0d deadline, the case gives %0d and %0d",
                             value[15:0], value[31:16], case_normal_releases, case_deadline_releases));
    end
    reg_read(AddrDrops, value);
    if (int'(value[15:0]) != case_drops) report_error($sformatf("DROPS.SAMPLES is %0d, the case gives %0d", value[15:0], case_drops));
    reg_expect(AddrStatus, 32'h0, "STATUS after the case");
  endtask

  // Read back the snapshot and quality words that the case gives
  task automatic check_case_memories();
    logic [31:0] value;
    bit later;
    int compared;
    compared = 0;
    for (int i = 0; i < case_memory_words; i++) begin
      later = 0;
      for (int j = i + 1; j < case_memory_words; j++) begin
        if (memory_words[j][43:32] == memory_words[i][43:32]) later = 1;
      end
      if (!later) begin
        reg_read(memory_words[i][43:32], value);
        compared++;
        if (value != memory_words[i][31:0]) begin
          report_error($sformatf("%s word at %03h: read %08h, expected %08h", memory_words[i][43:32] < AddrQuality
                                 ? "snapshot" : "quality", memory_words[i][43:32], value, memory_words[i][31:0]));
        end
      end
    end
    $display("case %s: %0d snapshot and quality words compared", case_name, compared);
  endtask

  // Play the loaded case and compare every byte
  task automatic play_loaded_case(bit check_latency);
    receive_reset(ReceiveFile);
    latency_check = check_latency;
    start_file_source();
    wait_file_sent(64 * case_samples + 20000);
    wait_received(case_symbols, LatencyLimit + 400 + (sink_mode == SinkReady ? 0 : 16 * case_bytes));
    if (received_bytes != case_bytes) report_error($sformatf("%0d bytes delivered, %0d expected", received_bytes, case_bytes));
    if (check_latency && sink_mode == SinkReady && case_drop_index < 0 && max_latency != case_max_latency) begin
      report_error($sformatf("largest latency %0d cycles, the model gives %0d", max_latency, case_max_latency));
    end
    $display("case %s: %0d bytes compared, %0d mismatches, largest latency %0d cycles", case_name, received_bytes,
             received_mismatches, max_latency);
    source_mode = SourceIdle;
  endtask

  task automatic play_case(string name, bit check_latency);
    case_name = name;
    load_case(name);
    play_loaded_case(check_latency);
  endtask

  function automatic bit case_exists(string name);
    int file;
    file = $fopen({"tests/cases/", name, ".samples.hex"}, "r");
    if (file == 0) return 0;
    $fclose(file);
    return 1;
  endfunction

  bit block_phase [256];

  // Play a case with its sample-phase drop and index-phase change
  task automatic play_controlled_case(string name);
    case_name = name;
    load_case(name);
    for (int b = 0; b < 256; b++) block_phase[b] = 0;
    file_hold_index = case_drop_index;
    fork
      play_loaded_case(1);
      if (case_drop_index >= 0) begin
        while (file_index < case_drop_index || core_cycle <= last_transfer_cycle + 1) @(core_drive);
        ctrl_write({ctrl_value[1], ~ctrl_value[0]});
        wait_core(8);
        file_hold_index = -1;
        expected_drops++;
        $display("case %s: sample phase changed before sample %0d", name, case_drop_index);
      end
      if (case_index_block > 0) begin
        while (symbol_arrival.size() < 256 * (case_index_block - 1) + 128) @(core_drive);
        ctrl_write({1'(case_index_phase), ctrl_value[0]});
        for (int b = case_index_block; b < 256; b++) block_phase[b] = 1'(case_index_phase);
        $display("case %s: index phase %0d written in block %0d", name, case_index_phase, case_index_block - 1);
      end
    join
    file_hold_index = -1;
  endtask

  // Register checks

  function automatic bit metric_ahead(logic [14:0] x, logic [14:0] y);
    logic [14:0] difference;
    difference = x - y;
    return difference != 15'd0 && !difference[14];
  endfunction

  // Find the best state by the four-level tree
  function automatic int best_state(logic [14:0] metric [16]);
    int index [16];
    int width;
    for (int i = 0; i < 16; i++) index[i] = i;
    width = 16;
    while (width > 1) begin
      for (int i = 0; i < width / 2; i++) begin
        index[i] = metric_ahead(metric[index[2*i+1]], metric[index[2*i]]) ? index[2*i+1] : index[2*i];
      end
      width = width / 2;
    end
    return index[0];
  endfunction

  // Check the snapshot and quality records of complete blocks
  task automatic check_block_records(int blocks, bit index_phase [256]);
    logic [31:0] word;
    logic [31:0] quality;
    logic [14:0] metric [16];
    logic [14:0] best_metric;
    logic [14:0] previous_best;
    bit previous_known;
    int best;
    int growth;
    int first;
    first = blocks > 32 ? blocks - 32 : 0;
    previous_known = (first == 0);
    previous_best = '0;
    for (int b = first; b < blocks; b++) begin
      for (int j = 0; j < 8; j++) begin
        reg_read(AddrSnapshot + 12'(32 * (b % 32) + 4 * j), word);
        if (word[15] || word[31]) report_error($sformatf("snapshot block %0d word %0d has bit 15 or 31 set: %08h", b, j, word));
        metric[2*j] = word[14:0];
        metric[2*j+1] = word[30:16];
      end
      reg_read(AddrQuality + 12'(4 * (b % 256)), quality);
      best = best_state(metric);
      best_metric = metric[best];
      growth = int'(signed'(quality[23:0]));
      if (quality[31:29] != 3'd0) report_error($sformatf("quality block %0d has bits 31:29 set: %08h", b, quality));
      if (quality[28] != index_phase[b % 256]) report_error($sformatf("quality block %0d index phase %0d", b, quality[28]));
      if (int'(quality[27:24]) != best) begin
        report_error($sformatf("quality block %0d best state %0d, the snapshot metrics give %0d", b, quality[27:24], best));
      end
      if (growth <= 0 || growth > QualityGrowthLimit) report_error($sformatf("quality block %0d growth %0d", b, growth));
      if (previous_known && quality[14:0] != 15'(best_metric - previous_best)) begin
        report_error($sformatf("quality block %0d growth %0d does not match the best metric step %0d to %0d",
                               b, growth, previous_best, best_metric));
      end
      previous_best = best_metric;
      previous_known = 1;
    end
    $display("checked the records of %0d blocks", blocks - first);
  endtask

  // Read STATUS and SYMBOLS while symbols flow
  // The ring fill S - K lies between S less the symbols delivered and that
  // figure less the 512 symbols that the output halves can hold.
  task automatic check_status_in_flight(inout bit seen_running, inout bit seen_idle);
    logic [31:0] value;
    longint formed_before;
    longint formed_after;
    int delivered_before;
    formed_before = (sample_transfers - expected_drops) / 2;
    delivered_before = received_symbols;
    reg_read(AddrStatus, value);
    formed_after = (sample_transfers - expected_drops) / 2;
    if (value[31:18] != 0 || value[15:11] != 0) report_error($sformatf("STATUS unused bits set: %08h", value));
    if (longint'(value[10:0]) > formed_after - delivered_before + 1
        || longint'(value[10:0]) + 512 + 2 < formed_before - received_symbols) begin
      report_error($sformatf("STATUS ring fill %0d with %0d..%0d symbols formed and %0d..%0d delivered", value[10:0],
                             formed_before, formed_after, delivered_before, received_symbols));
    end
    if (value[17] && !stall_allowed) report_error("STATUS shows the input stopped by a full ring");
    if (value[16]) seen_running = 1; else seen_idle = 1;
    formed_before = (sample_transfers - expected_drops) / 2;
    reg_read(AddrSymbols, value);
    formed_after = (sample_transfers - expected_drops) / 2;
    if (longint'(value) + 2 < formed_before || longint'(value) > formed_after) begin
      report_error($sformatf("SYMBOLS %0d outside %0d..%0d", value, formed_before - 2, formed_after));
    end
  endtask

  // Tests

  task automatic test_workload();
    bit seen_running;
    bit seen_idle;
    real cycles_per_symbol;
    watchdog_cycles = 40000;
    power_up();
    sink_mode = SinkReady;
    seen_running = 0;
    seen_idle = 0;
    fork
      play_case(case_name == "" ? "workload" : case_name, 1);
      begin
        wait_core(1200);
        while (file_index < case_samples) check_status_in_flight(seen_running, seen_idle);
      end
    join
    if (!seen_running || !seen_idle) report_error("STATUS never showed the traceback running and idle");
    check_case_counters();
    check_case_memories();

    // Report the figures
    if (symbol_arrival.size() > 1) begin
      cycles_per_symbol = real'(symbol_arrival[symbol_arrival.size() - 1] - symbol_arrival[0])
                        / real'(symbol_arrival.size() - 1);
      $display("FIGURE cycles_per_symbol %0.4f", cycles_per_symbol);
      if (cycles_per_symbol > 4.0) report_error($sformatf("%0.4f cycles per symbol", cycles_per_symbol));
    end
    $display("FIGURE latency_cycles %0d", max_latency);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    watchdog_cycles = 60000;
    power_up();

    // Check reset values
    $display("registers: reset values");
    reg_expect(AddrId, IdValue, "ID");
    reg_expect(AddrCtrl, 32'h0, "CTRL after reset");
    reg_expect(AddrStatus, 32'h0, "STATUS after reset");
    reg_expect(AddrSymbols, 32'h0, "SYMBOLS after reset");
    reg_expect(AddrReleases, 32'h0, "RELEASES after reset");
    reg_expect(AddrDrops, 32'h0, "DROPS after reset");
    reg_expect(AddrClear, 32'h0, "CLEAR read");

    // Refuse writes to read-only registers
    $display("registers: read-only and unmapped addresses");
    reg_refused(1, AddrId, 0);
    reg_refused(1, AddrStatus, 0);
    reg_refused(1, AddrSymbols, 0);
    reg_refused(1, AddrReleases, 0);
    reg_refused(1, AddrDrops, 0);
    reg_refused(1, AddrSnapshot + 12'h1F4, 0);
    reg_refused(1, AddrQuality + 12'h3FC, 0);
    reg_expect(AddrId, IdValue, "ID after a write");
    reg_expect(AddrSymbols, 32'h0, "SYMBOLS after a write");
    reg_expect(AddrStatus, 32'h0, "STATUS after a write");

    // Refuse unmapped addresses in the first access cycle
    reg_refused(0, 12'h01C, 1);
    reg_refused(1, 12'h01C, 1);
    reg_refused(0, 12'h020, 1);
    reg_refused(0, 12'h100, 1);
    reg_refused(1, 12'h3FC, 1);
    reg_refused(0, 12'h3FC, 1);
    reg_refused(0, 12'hC00, 1);
    reg_refused(1, 12'hE48, 1);
    reg_refused(0, 12'hFFF, 1);

    // Ignore address bits 1:0
    reg_expect(12'h003, IdValue, "ID at 003");
    reg_expect(12'h00E, 32'h0, "SYMBOLS at 00E");

    // Play the index case
    $display("registers: index case");
    sink_mode = SinkReady;
    play_controlled_case(case_name == "" ? "index" : case_name);
    check_case_counters();
    check_case_memories();
    check_block_records(case_symbols / 256, block_phase);

    // Read the ends of the memory windows
    reg_read(AddrSnapshot + 12'h3FC, value);
    reg_read(AddrQuality + 12'h3FC, value);

    // Clear the counters
    $display("registers: CLEAR and CTRL");
    reg_expect(AddrClear, 32'h0, "CLEAR read after the case");
    reg_read(AddrReleases, value);
    if (value == 0 || int'(value[15:0]) != case_normal_releases) report_error($sformatf("RELEASES %08h after reading CLEAR", value));
    reg_write(AddrClear, $urandom);
    reg_expect(AddrReleases, 32'h0, "RELEASES after CLEAR");
    reg_expect(AddrDrops, 32'h0, "DROPS after CLEAR");
    reg_expect(AddrSymbols, 32'(case_symbols), "SYMBOLS after CLEAR");
    reg_expect(AddrClear, 32'h0, "CLEAR read after a write");

    // Write CTRL whole
    ctrl_write(2'b10);
    reg_expect(AddrCtrl, 32'h2, "CTRL after writing INDEX_PHASE");
    reg_write(12'h007, 32'hFFFF_FFFF);
    ctrl_value = 2'b11;
    reg_expect(AddrCtrl, 32'h3, "CTRL after writing all ones at 007");
    reg_write(AddrCtrl, 32'hFFFF_FFFE);
    ctrl_value = 2'b10;
    reg_expect(AddrCtrl, 32'h2, "CTRL after clearing SAMPLE_PHASE");
    reg_expect(AddrDrops, 32'h0, "DROPS with no sample since the change");

    // Take the armed drop with three samples
    $display("registers: armed drop");
    receive_reset(ReceiveAny);
    latency_check = 0;
    start_modulator(1, 0);
    tx_junk_request = 1;
    wait_tx_sent(200);
    wait_core(20);
    reg_expect(AddrDrops, 32'h1, "DROPS after the armed drop");
    reg_expect(AddrSymbols, 32'(case_symbols + 1), "SYMBOLS after the armed drop");

    // Write the same SAMPLE_PHASE again
    ctrl_write(2'b00);
    reg_expect(AddrCtrl, 32'h0, "CTRL after writing 0");
    start_modulator(1, 0);
    wait_tx_sent(200);
    wait_core(20);
    reg_expect(AddrDrops, 32'h1, "DROPS after a sample phase write with no change");
    reg_expect(AddrSymbols, 32'(case_symbols + 2), "SYMBOLS after a sample phase write with no change");
    wait_received(2, LatencyLimit + 200);
    reg_expect(AddrStatus, 32'h0, "STATUS at the end");
    reg_expect(AddrId, IdValue, "ID at the end");
  endtask

  // Run a case file with a given sink
  task automatic test_file(string name, sink_mode_t sink, bit check_latency);
    watchdog_cycles = 80000;
    power_up();
    sink_mode = sink;
    sink_phase = $urandom_range(0, 15);
    play_case(case_name == "" ? name : case_name, check_latency);
    check_case_counters();
    check_case_memories();
    if (check_latency) $display("%s: largest latency %0d cycles", test_name, max_latency);
  endtask

  // Play the noisy case, then the clipped full-scale case
  task automatic test_noise();
    test_file("noise", SinkReady, 1);
    core_reset_pulse(CoreResetMinCycles, 0);
    wait_pclk(4);
    play_case("fullscale", 1);
    check_case_counters();
    check_case_memories();
  endtask

  // Check the detector end to end with a fresh transmitter stream
  task automatic full_function(int symbols, string what);
    logic [31:0] value;
    logic [31:0] base;
    $display("%s: full function with %0d symbols", what, symbols);
    reg_read(AddrSymbols, base);
    receive_reset(ReceiveTruth);
    latency_check = 1;
    sink_mode = SinkReady;
    start_modulator(symbols, 0);
    wait_tx_sent(4 * symbols + 2000);
    wait_received(symbols, LatencyLimit + 400);
    source_mode = SourceIdle;
    reg_expect(AddrSymbols, base + 32'(symbols), {what, ": SYMBOLS"});
    reg_read(AddrDrops, value);
    if (value[15:0] != 0) report_error($sformatf("%s: DROPS %08h", what, value));
    reg_expect(AddrId, IdValue, {what, ": ID"});
    ctrl_write(2'b10);
    reg_expect(AddrCtrl, 32'h2, {what, ": CTRL"});
    ctrl_write(2'b00);
    reg_expect(AddrCtrl, 32'h0, {what, ": CTRL"});
    reg_expect(AddrStatus, 32'h0, {what, ": STATUS"});
  endtask

  task automatic test_ringfull();
    logic [31:0] value;
    longint hold_start;
    longint wait_start;
    longint stopped_samples;
    longint formed;
    int kept;
    int total;
    watchdog_cycles = 70000;
    total = 3000;
    power_up();
    stall_allowed = 1;
    sink_mode = SinkHold;
    receive_reset(ReceiveTruth);
    latency_check = 0;
    ring_hold_cycles = 0;
    ring_hold_episodes = 0;
    hold_start = core_cycle;
    start_modulator(total, 0);

    // Hold the output until the ring stops the input
    $display("ringfull: output held");
    while (refused_run < 64) begin
      @(core_drive);
      if (core_cycle - hold_start > 16000) begin
        report_error("the full ring never stopped the input");
        break;
      end
    end
    $display("ringfull: input stopped after %0d cycles, %0d symbols sent", core_cycle - hold_start, tx_next_sample / 2);
    reg_read(AddrStatus, value);
    $display("ringfull: STATUS %08h with the input stopped", value);
    if (!value[17] || int'(value[10:0]) < RingStopFill || int'(value[10:0]) > RingStopFill + 2) begin
      report_error($sformatf("STATUS %08h with the input stopped", value));
    end
    reg_read(AddrDrops, value);
    if (value[31:16] == 0) report_error($sformatf("DROPS %08h with the input stopped", value));
    while (core_cycle - hold_start < 3200) @(core_drive);
    wait_core(100);

    // Release the output and check the traceback behind the full ring
    // The half sent first takes a chunk whose traceback reads back to the oldest
    // kept word, for about 1,500 cycles. K stays at that chunk's first symbol
    // meanwhile, so the input stays stopped and STATUS gives S - K with S fixed.
    $display("ringfull: output released after %0d cycles", core_cycle - hold_start);
    stopped_samples = sample_transfers;
    sink_mode = SinkReady;
    wait_core(300);
    kept = received_symbols;
    formed = sample_transfers / 2;
    reg_read(AddrStatus, value);
    $display("ringfull: STATUS %08h in the traceback, %0d symbols formed and %0d delivered", value, formed, kept);
    if (kept != 512 || !value[16] || !value[17] || longint'(value[10:0]) != formed - kept
        || sample_transfers / 2 != formed) begin
      report_error($sformatf("STATUS %08h in the traceback with %0d..%0d symbols formed and %0d delivered", value,
                             formed, sample_transfers / 2, kept));
    end

    // Let the input resume only as the traceback ends
    wait_start = core_cycle;
    while (received_symbols == kept && core_cycle - wait_start < LatencyLimit) @(core_drive);
    if (sample_transfers > stopped_samples + 2) begin
      report_error($sformatf("%0d samples taken before the first byte of the chunk behind the full ring",
                             sample_transfers - stopped_samples));
    end

    // Drain
    wait_tx_sent(40000);
    wait_received(total, 4 * LatencyLimit);
    $display("ringfull: %0d symbols compared, %0d mismatches, %0d held cycles in %0d episodes", received_symbols,
             received_mismatches, ring_hold_cycles, ring_hold_episodes);

    // Check the counters
    reg_read(AddrDrops, value);
    if (value[15:0] != 0 || longint'(value[31:16]) > ring_hold_cycles + 2 * ring_hold_episodes + 2
        || longint'(value[31:16]) + 2 * ring_hold_episodes + 2 < ring_hold_cycles) begin
      report_error($sformatf("DROPS %08h, the bench saw %0d held cycles", value, ring_hold_cycles));
    end
    reg_expect(AddrStatus, 32'h0, "STATUS after draining");
    reg_expect(AddrSymbols, 32'(total), "SYMBOLS after draining");
    reg_write(AddrClear, 32'h1);
    reg_expect(AddrDrops, 32'h0, "DROPS after CLEAR");
    reg_expect(AddrReleases, 32'h0, "RELEASES after CLEAR");
  endtask

  // Cycle of a core cycle within the symbol, counted from the last symbol arrival
  function automatic int symbol_position(longint cycle);
    for (int n = tx_arrival.size() - 1; n >= 0; n--) begin
      if (tx_arrival[n] <= cycle) return int'((cycle - tx_arrival[n]) % 4);
    end
    return 0;
  endfunction

  // Pause the source after an odd or even number of transmitter samples and check SYMBOLS
  // Dropping no sample shows at the odd pause and dropping two at the even one.
  task automatic check_pairing(int parity, string what);
    logic [31:0] value;
    while (tx_next_sample % 2 != parity || tx_offer_junk || tx_junk_request) @(core_drive);
    source_pause = 1;
    wait_core(12);
    reg_read(AddrSymbols, value);
    if (longint'(value) != (sample_transfers - expected_drops) / 2) begin
      report_error($sformatf("%s: SYMBOLS %0d after %0d samples and %0d drops", what, value, sample_transfers, expected_drops));
    end
    reg_read(AddrDrops, value);
    if (int'(value[15:0]) != expected_drops) report_error($sformatf("%s: DROPS.SAMPLES %0d, expected %0d", what, value[15:0], expected_drops));
    source_pause = 0;
  endtask

  task automatic test_align();
    int low;
    int high;
    int first_low;
    int repeats;
    int position;
    int target;
    logic [3:0] positions;
    longint mark;
    watchdog_cycles = 60000;
    power_up();
    sink_mode = SinkReady;
    receive_reset(ReceiveTruth);
    latency_check = 0;
    expected_drops = 0;
    start_modulator(100000, 0);
    wait_tx_symbol(64);

    // Change SAMPLE_PHASE twice while the source waits
    source_pause = 1;
    wait_core(6);
    ctrl_write({ctrl_value[1], ~ctrl_value[0]});
    ctrl_write({ctrl_value[1], ~ctrl_value[0]});
    wait_core(8);
    mark = tx_junk_count;
    tx_junk_request = 1;
    wait_core(2);
    source_pause = 0;
    while (tx_junk_count == mark) @(core_drive);
    expected_drops++;
    check_pairing(1, "two changes before a sample");
    check_pairing(0, "two changes before a sample");

    // Write SAMPLE_PHASE unchanged
    source_pause = 1;
    wait_core(6);
    ctrl_write(ctrl_value);
    wait_core(8);
    source_pause = 0;
    check_pairing(1, "a write with no change");
    check_pairing(0, "a write with no change");

    // Change INDEX_PHASE inside blocks 1 and 3
    wait_tx_symbol(256 + 48);
    ctrl_write({1'b1, ctrl_value[0]});
    for (int b = 2; b < 256; b++) tx_block_phase[b] = 1'b1;
    wait_tx_symbol(3 * 256 + 48);
    ctrl_write({1'b0, ctrl_value[0]});
    for (int b = 4; b < 256; b++) tx_block_phase[b] = 1'b0;
    $display("align: index phase 1 in blocks 2 and 3");

    // Change SAMPLE_PHASE while samples flow
    // A junk sample goes in as the write starts, so the one dropped sample
    // restores the pairing. The trellis can take several hundred noiseless
    // symbols to settle after the misaligned stretch, so decisions from the
    // first write to 600 symbols after the last are excused and SYMBOLS
    // checks the pairing after each write instead.
    positions = '0;
    repeats = 0;
    first_low = 0;
    high = 0;
    wait_tx_symbol(4 * 256 + 64);
    while (positions != 4'hF || repeats < 8) begin
      if (repeats == 16) begin
        report_error($sformatf("sample phase writes met only symbol positions %b", positions));
        break;
      end
      wait_tx_symbol(tx_next_sample / 2 + 24);
      target = repeats % 4;
      for (int p = 3; p >= 0; p--) if (!positions[p]) target = p;
      for (int tries = 0; tries < 8; tries++) begin
        @(pclk_drive);
        if (symbol_position(core_cycle + 3) == target) break;
      end
      low = tx_next_sample / 2 - 12;
      if (repeats == 0) first_low = low;
      tx_junk_request = 1;
      ctrl_write({ctrl_value[1], ~ctrl_value[0]});
      position = symbol_position(apb_setup_core_cycle);
      positions[position] = 1'b1;
      mark = sample_transfers;
      while (sample_transfers == mark) @(core_drive);
      high = tx_next_sample / 2 + 600;
      expected_drops++;
      if (verbose) $display("align: write at setup cycle %0d position %0d", apb_setup_core_cycle, position);
      check_pairing(1, $sformatf("sample phase write %0d", repeats));
      check_pairing(0, $sformatf("sample phase write %0d", repeats));
      repeats++;
    end
    exclude_low.push_back(first_low);
    exclude_high.push_back(high);
    $display("align: %0d sample phase changes at symbol positions %b, decisions of symbols %0d..%0d excused", repeats,
             positions, first_low, high);

    // Drain and check
    tx_total = high + 400;
    wait_tx_sent(40000);
    wait_received(tx_total, LatencyLimit + 400);
    $display("align: %0d symbols compared, %0d mismatches", received_symbols, received_mismatches);
    source_mode = SourceIdle;
    reg_expect(AddrSymbols, 32'(tx_total), "SYMBOLS after the sample phase changes");
    check_block_records(tx_total / 256, tx_block_phase);

    // Replay the model's alignment case
    if (case_exists(case_name == "" ? "align" : case_name)) begin
      core_reset_pulse(CoreResetMinCycles, 0);
      wait_pclk(6);
      expected_drops = 0;
      play_controlled_case(case_name == "" ? "align" : case_name);
      check_case_counters();
      check_case_memories();
      check_block_records(case_symbols / 256, block_phase);
    end else begin
      report_error("the alignment case is missing");
    end
  endtask

  int core_accesses = 0;

  // Start an access and assert core_rst_n in one of its cycles
  task automatic core_reset_in_access(int cycle, bit write);
    logic [31:0] value;
    bit failed;
    bit done;
    longint reset_pclk_cycle;
    reset_pclk_cycle = 0;
    fork
      apb_access(write, write ? AddrCtrl : AddrSymbols, 32'h3, value, failed, done);
      begin
        @(pclk_drive);
        wait_pclk(cycle);
        #((0.3 + 36.0 * real'($urandom_range(0, 100)) / 100.0) * 1ns);
        avoid_core_edge();
        reset_pclk_cycle = pclk_cycle;
        core_rst_n = 1'b0;
        core_reset_taken();
        #((real'(CoreResetMinCycles + $urandom_range(0, 8)) * core_period_ns) * 1ns);
        avoid_core_edge();
        core_rst_n = 1'b1;
      end
    join
    if (done && !failed && apb_end_pclk_cycle > reset_pclk_cycle + 4) begin
      report_error($sformatf("access ended without PSLVERR %0d pclk cycles after core_rst_n fell", apb_end_pclk_cycle - reset_pclk_cycle));
    end
    if (!done) report_error("access abandoned with presetn high");
    core_accesses = 0;

    // Check that nothing of the access survives
    wait_pclk(4);
    reg_expect(AddrCtrl, 32'h0, $sformatf("CTRL after core_rst_n in cycle %0d of a %s", cycle, write ? "write" : "read"));
    reg_expect(AddrSymbols, 32'h0, "SYMBOLS after core_rst_n");
    core_accesses += 2;
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] snapshot_before [9];
    logic [31:0] snapshot_after [9];
    bit failed;
    bit done;
    int length;
    watchdog_cycles = 60000;
    power_up();

    // Measure a core access
    reg_write(AddrCtrl, 32'h0);
    length = apb_last_cycles;
    reg_read(AddrSymbols, value);
    if (apb_last_cycles > length) length = apb_last_cycles;
    core_accesses = 2;
    $display("core_reset: core accesses take up to %0d access cycles", length);

    // Reset in each cycle of an access, after odd and even counts
    for (int cycle = 0; cycle <= length + 3; cycle++) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (core_accesses % 2 != parity) begin
          reg_read(AddrCtrl, value);
          core_accesses++;
        end
        core_reset_in_access(cycle, (cycle + parity) % 2 == 0);
      end
    end
    $display("core_reset: resets in every cycle of an access done");

    // Access while the core is in reset
    @(core_drive);
    #(2.1ns);
    core_rst_n = 1'b0;
    core_reset_taken();
    wait_pclk(4);
    reg_refused(1, AddrCtrl, 0);
    reg_refused(0, AddrSymbols, 0);
    reg_refused(0, AddrQuality, 0);
    @(core_drive);
    #(3.7ns);
    core_rst_n = 1'b1;
    wait_pclk(4);
    reg_expect(AddrCtrl, 32'h0, "CTRL after a write in reset");

    // Access in each of the first three cycles after reset
    for (int cycle = 0; cycle < 3; cycle++) begin
      core_reset_pulse(CoreResetMinCycles, 0);
      wait_pclk(cycle);
      apb_access(1, AddrCtrl, 32'h2, value, failed, done);
      wait_pclk(2);
      reg_expect(AddrCtrl, failed ? 32'h0 : 32'h2,
                 $sformatf("CTRL after a write in cycle %0d after reset, PSLVERR %0d", cycle + 1, failed));
      ctrl_value = failed ? 2'b00 : 2'b10;
      ctrl_write(2'b00);
    end

    // Access in the fourth cycle after reset
    core_reset_pulse(CoreResetMinCycles, 0);
    wait_pclk(3);
    apb_access(1, AddrCtrl, 32'h2, value, failed, done);
    if (failed || !done) report_error("write in the fourth cycle after core_rst_n rose was refused");
    reg_expect(AddrCtrl, 32'h2, "CTRL after a write in the fourth cycle");
    ctrl_value = 2'b10;
    ctrl_write(2'b00);

    // Reset while bytes flow
    $display("core_reset: reset in mid-traffic");
    receive_reset(ReceiveTruth);
    latency_check = 0;
    sink_mode = SinkRandom;
    sink_percent = 70;
    start_modulator(900, 0);
    wait_tx_symbol(300);
    wait_core(40);
    for (int j = 0; j < 8; j++) reg_read(AddrSnapshot + 12'(4 * j), snapshot_before[j]);
    reg_read(AddrQuality, snapshot_before[8]);
    while (received_bytes < 20 || !(dec_valid && !dec_ready)) @(core_drive);
    core_reset_pulse(CoreResetMinCycles, 0);
    $display("core_reset: reset after %0d symbols delivered", received_symbols);
    wait_pclk(4);
    reg_expect(AddrSymbols, 32'h0, "SYMBOLS after a reset in traffic");
    reg_expect(AddrReleases, 32'h0, "RELEASES after a reset in traffic");
    reg_expect(AddrDrops, 32'h0, "DROPS after a reset in traffic");
    reg_expect(AddrStatus, 32'h0, "STATUS after a reset in traffic");
    reg_expect(AddrCtrl, 32'h0, "CTRL after a reset in traffic");
    for (int j = 0; j < 8; j++) reg_read(AddrSnapshot + 12'(4 * j), snapshot_after[j]);
    reg_read(AddrQuality, snapshot_after[8]);
    for (int j = 0; j < 9; j++) begin
      if (snapshot_after[j] != snapshot_before[j]) report_error($sformatf("record word %0d changed by the core reset", j));
    end
    if (snapshot_before[8][23:0] == 0) report_error("quality word of block 0 was not written");
    wait_core(3000);
    full_function(300, "core_reset");

    // Reset with both output halves full and the output stalled
    // The first pass holds the output from the start, so that the second half
    // waits behind the first; the second pass lets one chunk out first, so that
    // the first half waits.
    for (int waiting = 1; waiting >= 0; waiting--) begin
      $display("core_reset: reset with the output stalled and half %0d waiting", waiting);
      core_reset_pulse(CoreResetMinCycles, 0);
      wait_pclk(4);
      receive_reset(ReceiveTruth);
      latency_check = 0;
      stall_allowed = 1;
      sink_mode = waiting == 1 ? SinkHold : SinkReady;
      start_modulator(1500, 0);
      if (waiting == 0) begin
        while (received_symbols < 256) @(core_drive);
        sink_mode = SinkHold;
      end
      wait_tx_symbol(waiting == 1 ? 1100 : 1350);
      reg_read(AddrStatus, value);
      if (value[16] || int'(value[10:0]) < 512) report_error($sformatf("STATUS %08h with both halves full", value));
      core_reset_pulse(CoreResetMinCycles, 0);
      stall_allowed = 0;
      wait_pclk(4);
      full_function(300, "core_reset stalled");
    end
  endtask

  // Start an access and assert presetn in one of its cycles
  task automatic apb_reset_in_access(int cycle, bit write, logic [1:0] old_value, logic [1:0] new_value, bit exact);
    logic [31:0] value;
    bit failed;
    bit done;
    fork
      apb_access(write, write ? AddrCtrl : AddrSymbols, {30'h0, new_value}, value, failed, done);
      begin
        @(pclk_drive);
        wait_pclk(cycle);
        #((0.3 + 37.0 * real'($urandom_range(0, 100)) / 100.0) * 1ns);
        presetn = 1'b0;
        #(real'(ApbResetMinCycles + (exact ? 0 : $urandom_range(0, 2))) * PclkPeriodNs * 1ns);
        presetn = 1'b1;
      end
    join
    if (done && failed) report_error($sformatf("access ended with PSLVERR before presetn in cycle %0d", cycle));

    // Read CTRL first after the reset
    @(pclk_drive);
    reg_read(AddrCtrl, value);
    if (write && value[1:0] != old_value && value[1:0] != new_value) begin
      report_error($sformatf("CTRL %08h after an abandoned write of %0d over %0d", value, new_value, old_value));
    end
    if ((write && done && value[1:0] != new_value) || (!write && value[1:0] != old_value) || value[31:2] != 0) begin
      report_error($sformatf("CTRL %08h after presetn in cycle %0d", value, cycle));
    end
    ctrl_value = value[1:0];
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    logic [31:0] releases;
    int length;
    int offset;
    int block;
    watchdog_cycles = 70000;
    power_up();
    reg_write(AddrCtrl, 32'h0);
    length = apb_last_cycles;
    $display("apb_reset: core accesses take %0d access cycles", length);

    // Run traffic with random gaps for the whole test
    receive_reset(ReceiveTruth);
    latency_check = 1;
    sink_mode = SinkReady;
    start_modulator(100000, 3);
    wait_tx_symbol(600);
    releases = 0;
    for (int cycle = 0; cycle <= length + 3; cycle++) begin
      for (int write = 0; write < 2; write++) begin

        // Clear the counters now and then to catch a replayed CLEAR
        if (cycle % 4 == 1 && write == 0) begin
          reg_write(AddrClear, $urandom);
          releases = 0;
          do reg_read(AddrReleases, value); while (value == 0);
        end
        reg_read(AddrReleases, value);
        if (value < releases) report_error($sformatf("RELEASES fell from %08h to %08h", releases, value));
        releases = value;

        // Keep writes clear of block ends so the transmitter follows INDEX_PHASE
        if (write == 1) begin
          offset = tx_next_sample / 2 % 256;
          if (offset < 8 || offset > 120) wait_tx_symbol((tx_next_sample / 2 / 256 + 1) * 256 + 8);
        end
        block = tx_next_sample / 2 / 256;
        apb_reset_in_access(cycle, write == 1, ctrl_value, ~ctrl_value & 2'b10, 0);
        for (int b = block + 1; b < 256; b++) tx_block_phase[b] = ctrl_value[1];

        // Check that no access was replayed
        reg_read(AddrReleases, value);
        if (value < releases) report_error($sformatf("RELEASES fell from %08h to %08h across presetn", releases, value));
        releases = value;
        reg_read(AddrDrops, value);
        if (value != 0) report_error($sformatf("DROPS %08h after presetn", value));
        reg_expect(AddrCtrl, {30'h0, ctrl_value}, "CTRL read again after presetn");
      end
    end
    $display("apb_reset: presetn in every cycle of an access done at symbol %0d", tx_next_sample / 2);

    // Drain and check
    tx_total = tx_next_sample / 2 + 300;
    if (tx_total / 256 != (tx_next_sample / 2) / 256) begin
      for (int b = tx_next_sample / 2 / 256 + 1; b < 256; b++) tx_block_phase[b] = ctrl_value[1];
    end
    wait_tx_sent(4000);
    wait_received(tx_total, LatencyLimit + 400);
    $display("apb_reset: %0d symbols compared, %0d mismatches, largest latency %0d", received_symbols, received_mismatches,
             max_latency);
    reg_expect(AddrSymbols, 32'(tx_total), "SYMBOLS after the APB resets");
    reg_expect(AddrId, IdValue, "ID after the APB resets");
  endtask

  task automatic test_resets_min();
    logic [31:0] value;
    bit failed;
    bit done;
    int block;
    watchdog_cycles = 70000;

    // Start from a random state with both resets at their minimum
    $display("resets_min: both resets from a random state");
    prime_resets();
    wait_core($urandom_range(2, 30));
    @(core_drive);
    #(4.1ns);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    apb_idle();
    fork
      begin
        #(real'(CoreResetMinCycles) * core_period_ns * 1ns);
        core_rst_n = 1'b1;
      end
      begin
        #(real'(ApbResetMinCycles) * PclkPeriodNs * 1ns);
        presetn = 1'b1;
      end
    join
    wait_pclk(4);
    apb_checks_on = 1;
    full_function(300, "resets_min power-up");

    // Core reset alone, busy
    $display("resets_min: core_rst_n alone in traffic and in an access");
    latency_check = 0;
    extend_modulator(3000);
    wait_tx_symbol(1000);
    while (!dec_valid) @(core_drive);
    fork
      apb_access(1, AddrCtrl, 32'h3, value, failed, done);
      begin
        wait_pclk($urandom_range(1, 8));
        core_reset_pulse(CoreResetMinCycles, 1);
      end
    join
    wait_pclk(4);
    reg_expect(AddrCtrl, 32'h0, "CTRL after core_rst_n at its minimum");
    full_function(300, "resets_min core");

    // APB reset alone, busy
    $display("resets_min: presetn alone in traffic and in an access");
    latency_check = 1;
    extend_modulator(900);
    wait_tx_symbol(400);
    block = tx_next_sample / 2 / 256;
    apb_reset_in_access($urandom_range(0, 8), 1, ctrl_value, 2'b10, 1);
    for (int b = block + 1; b < 256; b++) tx_block_phase[b] = ctrl_value[1];
    wait_tx_symbol(600);
    block = tx_next_sample / 2 / 256;
    ctrl_write(2'b00);
    for (int b = block + 1; b < 256; b++) tx_block_phase[b] = 1'b0;
    reg_expect(AddrCtrl, 32'h0, "CTRL written after presetn");
    wait_tx_sent(8000);
    wait_received(tx_total, LatencyLimit + 400);
    reg_expect(AddrSymbols, 32'(tx_total), "SYMBOLS after presetn at its minimum");

    // Both resets together, busy
    $display("resets_min: both resets together in traffic and in an access");
    latency_check = 0;
    extend_modulator(3000);
    wait_tx_symbol(2000);
    while (!dec_valid) @(core_drive);
    fork
      apb_access(0, AddrSymbols, 32'h0, value, failed, done);
      begin
        wait_pclk($urandom_range(1, 8));
        @(core_drive);
        #(5.3ns);
        core_rst_n = 1'b0;
        presetn = 1'b0;
        core_reset_taken();
        fork
          begin
            #(real'(CoreResetMinCycles) * core_period_ns * 1ns);
            core_rst_n = 1'b1;
          end
          begin
            #(real'(ApbResetMinCycles) * PclkPeriodNs * 1ns);
            presetn = 1'b1;
          end
        join
      end
    join
    wait_pclk(4);
    reg_expect(AddrCtrl, 32'h0, "CTRL after both resets");
    reg_expect(AddrReleases, 32'h0, "RELEASES after both resets");
    reg_expect(AddrSymbols, 32'h0, "SYMBOLS after both resets");

    // Play the short case bit for bit
    sink_mode = SinkReady;
    play_case("short", 1);
    check_case_counters();

    // Core reset with a byte waiting and half a symbol taken
    // The short case is offered from inside the reset, so that its first sample
    // goes in at the first cycle that the core allows.
    $display("resets_min: core_rst_n with a byte waiting and half a symbol taken");
    receive_reset(ReceiveAny);
    latency_check = 0;
    sink_mode = SinkRandom;
    sink_percent = 50;
    start_modulator(1200, 0);
    do @(core_drive); while (received_bytes < 20 || !dec_valid || dec_ready || tx_next_sample % 2 != 1
                             || last_transfer_cycle + 1 != core_cycle);
    #((0.3 + (core_period_ns - 2.0) * real'($urandom_range(0, 1000)) / 1000.0) * 1ns);
    core_rst_n = 1'b0;
    core_reset_taken();
    $display("resets_min: reset after %0d bytes and %0d samples", received_bytes, tx_next_sample);
    fork
      begin
        #(real'(CoreResetMinCycles) * core_period_ns * 1ns);
        core_rst_n = 1'b1;
      end
    join_none
    sink_mode = SinkReady;
    play_case("short", 1);
    check_case_counters();
  endtask

  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    trace = $test$plusargs("trace");
    $display("cpmd_tb: test %s, core clock %0.2f ns", test_name, core_period_ns);
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "stalls": test_file("stalls", SinkRandom, 0);
      "slow": test_file("slow", SinkReady, 1);
      "gap": test_file("gap", SinkReady, 1);
      "sink16": test_file("workload", SinkOneIn16, 1);
      "noise": test_noise();
      "ringfull": test_ringfull();
      "align": test_align();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "resets_min": test_resets_min();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
