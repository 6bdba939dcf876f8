// Survivor ring, release and traceback
module cpmd_survivor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        decision_valid,
  input  logic [31:0] decision_word,
  input  logic        decision_k5,
  input  logic        best_valid,
  input  logic [3:0]  best_state,
  input  logic [31:0] symbol_count,
  input  logic [1:0]  half_free,
  output logic        ring_full,
  output logic        chunk_start,
  output logic        chunk_half,
  output logic [8:0]  chunk_size,
  output logic        normal_release,
  output logic        deadline_release,
  output logic        symbol_write,
  output logic        symbol_half,
  output logic [1:0]  symbol_value,
  output logic        chunk_done,
  output logic        chunk_done_half,
  output logic        traceback_busy,
  output logic [10:0] ring_fill
);

  localparam int MACROS = 6;
  localparam int QUEUE_ENTRIES = 48;
  localparam logic [10:0] FULL_FILL = 11'd1528;
  localparam logic [11:0] DEADLINE_AGE = 12'd2058;

  // Chunk size, queue entries removed and backlog left by a release
  typedef struct packed {
    logic [8:0]  size;
    logic [3:0]  groups;
    logic [10:0] rest;
  } plan_t;

  // The floor(n/32) bound of the deadline rule never binds for n >= 32, so the
  // chunk is 32 ceil((n+8)/128) symbols there.
  function automatic plan_t release_plan(input logic [10:0] backlog);
    plan_t plan;
    logic [2:0] deadline_groups;
    deadline_groups = 3'(({1'b0, backlog[8:0]} + 10'd135) >> 7);
    if (backlog[10:9] != 2'b00) begin
      plan.size = 9'd256;
      plan.groups = 4'd8;
      plan.rest = backlog - 11'd256;
    end else if (backlog[8:5] == 4'b0000) begin
      plan.size = {4'b0000, backlog[4:0]};
      plan.groups = 4'd1;
      plan.rest = 11'd0;
    end else begin
      plan.size = {1'b0, deadline_groups, 5'b00000};
      plan.groups = {1'b0, deadline_groups};
      plan.rest = {backlog[10:5] - {3'b000, deadline_groups}, backlog[4:0]};
    end
    return plan;
  endfunction

  // Rotate a one-hot macro select
  function automatic logic [MACROS-1:0] rotate_up(input logic [MACROS-1:0] select);
    return {select[MACROS-2:0], select[MACROS-1]};
  endfunction

  function automatic logic [MACROS-1:0] rotate_down(input logic [MACROS-1:0] select);
    return {select[0], select[MACROS-1:1]};
  endfunction

  function automatic logic is_odd(input logic [MACROS-1:0] select);
    return (select & 6'b101010) != '0;
  endfunction

  logic [MACROS-1:0] write_select;
  logic [7:0] write_address;
  logic [2:0] write_block;
  logic write_pending;
  logic write_odd;
  logic write_blocked;
  logic write_now;
  logic [7:0] block_phase;

  logic [MACROS-1:0] last_select;
  logic [7:0] last_address;
  logic [10:0] last_word;
  logic [3:0] last_best;
  logic last_odd;

  logic [10:0] backlog;
  logic counted;
  plan_t plan_held;
  plan_t plan_counted;
  plan_t plan;
  logic [10:0] release_pointer;
  logic [10:0] keep_pointer;
  logic [10:0] fill_base;
  logic normal_due;
  logic backlog_empty;
  logic expired;
  logic next_half;
  logic release_idle;
  logic release_now;
  logic [10:0] backlog_left;
  logic push;
  logic push_first;

  logic [11:0] cycle;
  logic [11:0] count_stamp [QUEUE_ENTRIES];
  logic [5:0] queue_head;
  logic [5:0] queue_tail;
  logic [6:0] head_sum;
  logic [11:0] head_stamp;
  logic reload_read;
  logic reload_write;
  logic [11:0] age;

  logic busy;
  logic traceback_half;
  logic read_active;
  logic [MACROS-1:0] read_select;
  logic [7:0] read_address;
  logic [10:0] read_word;
  logic [10:0] read_offset;
  logic [8:0] read_size;
  logic [MACROS-1:0] read_enable;
  logic read_k5;
  logic read_output;
  logic read_last;

  logic fetch_valid;
  logic [MACROS-1:0] fetch_select;
  logic fetch_k5;
  logic fetch_output;
  logic fetch_last;

  logic pick_valid;
  logic [MACROS-1:0] pick_select;
  logic pick_k5;
  logic pick_output;
  logic pick_last;
  logic [3:0] state;
  logic [1:0] pick_symbol [MACROS];
  logic [1:0] decided;

  logic [MACROS-1:0] ring_select;
  logic [MACROS-1:0] ring_write;
  logic [7:0] ring_address [MACROS];
  logic [31:0] ring_rdata [MACROS];
  logic [20:0] unused_count;

  // Write the decision word, one cycle later when the traceback reads its macro.
  // The trellis holds the word until its next step, so only the request waits.
  assign write_odd = is_odd(write_select);
  assign read_enable = read_active ? read_select : '0;
  assign write_blocked = decision_valid && (write_select & read_enable) != '0;
  assign write_now = (decision_valid || write_pending) && !write_blocked;

  // Keep the index phase by block modulo 8, because a traceback over a full
  // ring spans seven blocks and a region can hold words of two of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= 6'b000001;
      write_address <= '0;
      write_block <= '0;
      write_pending <= 1'b0;
      block_phase <= '0;
    end else begin
      write_pending <= write_blocked;
      if (decision_valid) begin
        block_phase[write_block] <= write_odd ^ decision_k5;
      end
      if (write_now) begin
        if (write_odd && write_address != 8'd255) begin
          write_select <= rotate_down(write_select);
        end else begin
          write_select <= rotate_up(write_select);
        end
        if (write_odd) begin
          write_address <= write_address + 8'd1;
        end
        if (write_odd && write_address[6:0] == 7'd127) begin
          write_block <= write_block + 3'd1;
        end
      end
    end
  end

  // Count words and keep the position and best state of the newest one
  assign last_odd = is_odd(last_select);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_select <= 6'b100000;
      last_address <= 8'd255;
      last_word <= 11'd2047;
      last_best <= '0;
    end else if (best_valid) begin
      if (last_odd && last_address != 8'd255) begin
        last_select <= rotate_down(last_select);
      end else begin
        last_select <= rotate_up(last_select);
      end
      if (last_odd) begin
        last_address <= last_address + 8'd1;
      end
      last_word <= last_word + 11'd1;
      last_best <= best_state;
    end
  end

  // Plan the release of the backlog and of the backlog after one more count.
  // A plan is one cycle old, which only matters in the cycle after a release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted <= 1'b0;
      plan_held <= '0;
      plan_counted <= '0;
    end else begin
      counted <= best_valid;
      plan_held <= release_plan(backlog);
      plan_counted <= release_plan(backlog + 11'd1);
    end
  end

  // Decide a chunk
  assign plan = counted ? plan_counted : plan_held;
  assign normal_due = backlog[10:9] != 2'b00;
  assign backlog_empty = backlog == '0;
  assign expired = age >= DEADLINE_AGE;
  assign next_half = !traceback_half;
  assign release_idle = !busy && half_free[next_half];
  assign release_now = release_idle && (normal_due || (!backlog_empty && expired));
  assign backlog_left = release_now ? plan.rest : backlog;
  assign push = best_valid && backlog_left[4:0] == 5'd0;
  assign push_first = best_valid && backlog_left == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog <= '0;
      release_pointer <= '0;
      keep_pointer <= '0;
      traceback_half <= 1'b1;
      chunk_start <= 1'b0;
      chunk_size <= '0;
      normal_release <= 1'b0;
      deadline_release <= 1'b0;
    end else begin
      backlog <= backlog_left + {10'd0, best_valid};
      chunk_start <= release_now;
      normal_release <= release_now && normal_due;
      deadline_release <= release_now && !normal_due;
      if (release_now) begin
        release_pointer <= release_pointer + {2'b00, plan.size};
        keep_pointer <= release_pointer;
        traceback_half <= next_half;
        chunk_size <= plan.size;
      end
    end
  end

  assign chunk_half = traceback_half;

  // Queue the count cycle of every 32nd word from the release pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      cycle <= cycle + 12'd1;
      if (push) begin
        queue_tail <= queue_tail == 6'(QUEUE_ENTRIES - 1) ? 6'd0 : queue_tail + 6'd1;
      end
      if (release_now) begin
        queue_head <= head_sum >= 7'(QUEUE_ENTRIES) ? 6'(head_sum - 7'(QUEUE_ENTRIES)) : head_sum[5:0];
      end
    end
  end

  assign head_sum = {1'b0, queue_head} + {3'b000, plan.groups};

  always_ff @(posedge clk) begin
    if (push) begin
      count_stamp[queue_tail] <= cycle;
    end
  end

  // Track the age of the word at the release pointer. After a release the new
  // head is read and its age set while the traceback runs; a word counted into
  // an empty queue starts at age 0.
  assign reload_read = chunk_start && !backlog_empty;

  always_ff @(posedge clk) begin
    if (reload_read) begin
      head_stamp <= count_stamp[queue_head];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_write <= 1'b0;
      age <= '0;
    end else begin
      reload_write <= reload_read;
      if (push_first) begin
        age <= '0;
      end else if (reload_write) begin
        age <= cycle - head_stamp;
      end else begin
        age <= age + 12'd1;
      end
    end
  end

  // Step the read pointer from the newest word down to the release pointer
  assign read_k5 = read_word[0] ^ block_phase[read_word[10:8]];
  assign read_output = read_offset < {2'b00, read_size};
  assign read_last = read_offset == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_select <= '0;
      read_address <= '0;
      read_word <= '0;
      read_offset <= '0;
      read_size <= '0;
    end else if (release_now) begin
      read_active <= 1'b1;
      read_select <= last_select;
      read_address <= last_address;
      read_word <= last_word;
      read_offset <= backlog - 11'd1;
      read_size <= plan.size;
    end else if (read_active) begin
      read_active <= !read_last;
      if (is_odd(read_select) || read_address == 8'd0) begin
        read_select <= rotate_down(read_select);
      end else begin
        read_select <= rotate_up(read_select);
      end
      if (!is_odd(read_select)) begin
        read_address <= read_address - 8'd1;
      end
      read_word <= read_word - 11'd1;
      read_offset <= read_offset - 11'd1;
    end
  end

  // Macro ports
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_ring
    logic read_clk;
    logic [31:0] read_data;

    assign ring_write[macro] = write_now && write_select[macro];
    assign ring_select[macro] = ring_write[macro] || read_enable[macro];
    assign ring_address[macro] = ring_write[macro] ? write_address : read_address;

    // Register the read data beside the macro, only when it was read
    cpmd_clock_gate u_read_gate (
      .clk(clk),
      .enable(fetch_select[macro]),
      .test_mode(test_mode),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data <= ring_rdata[macro];
    end

    // Select the decision of the current state at the macro
    assign pick_symbol[macro] = pick_select[macro] ? read_data[{state, 1'b0} +: 2] : 2'b00;
  end

  // Ring macros, even positions of a pair in the even macro
  cpmd_sram u_ring_ram_0 (
    .clk(clk),
    .test_mode(test_mode),
    .select(ring_select[0]),
    .write(ring_write[0]),
    .wmask(4'hf),
    .addr(ring_address[0]),
    .wdata(decision_word),
    .rdata(ring_rdata[0])
  );

  cpmd_sram u_ring_ram_1 (
    .clk(clk),
    .test_mode(test_mode),
    .select(ring_select[1]),
    .write(ring_write[1]),
    .wmask(4'hf),
    .addr(ring_address[1]),
    .wdata(decision_word),
    .rdata(ring_rdata[1])
  );

  cpmd_sram u_ring_ram_2 (
    .clk(clk),
    .test_mode(test_mode),
    .select(ring_select[2]),
    .write(ring_write[2]),
    .wmask(4'hf),
    .addr(ring_address[2]),
    .wdata(decision_word),
    .rdata(ring_rdata[2])
  );

  cpmd_sram u_ring_ram_3 (
    .clk(clk),
    .test_mode(test_mode),
    .select(ring_select[3]),
    .write(ring_write[3]),
    .wmask(4'hf),
    .addr(ring_address[3]),
    .wdata(decision_word),
    .rdata(ring_rdata[3])
  );

  cpmd_sram u_ring_ram_4 (
    .clk(clk),
    .test_mode(test_mode),
    .select(ring_select[4]),
    .write(ring_write[4]),
    .wmask(4'hf),
    .addr(ring_address[4]),
    .wdata(decision_word),
    .rdata(ring_rdata[4])
  );

  cpmd_sram u_ring_ram_5 (
    .clk(clk),
    .test_mode(test_mode),
    .select(ring_select[5]),
    .write(ring_write[5]),
    .wmask(4'hf),
    .addr(ring_address[5]),
    .wdata(decision_word),
    .rdata(ring_rdata[5])
  );

  // Carry the word attributes with the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_select <= '0;
      fetch_k5 <= 1'b0;
      fetch_output <= 1'b0;
      fetch_last <= 1'b0;
      pick_valid <= 1'b0;
      pick_select <= '0;
      pick_k5 <= 1'b0;
      pick_output <= 1'b0;
      pick_last <= 1'b0;
    end else begin
      fetch_valid <= read_active;
      fetch_select <= read_enable;
      fetch_k5 <= read_k5;
      fetch_output <= read_active && read_output;
      fetch_last <= read_active && read_last;
      pick_valid <= fetch_valid;
      pick_select <= fetch_select;
      pick_k5 <= fetch_k5;
      pick_output <= fetch_output;
      pick_last <= fetch_last;
    end
  end

  // Select the macro and step the state back, m - k u
  always_comb begin
    decided = 2'b00;
    for (int macro = 0; macro < MACROS; macro++) begin
      decided = decided | pick_symbol[macro];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      busy <= 1'b0;
      symbol_write <= 1'b0;
      symbol_value <= '0;
      chunk_done <= 1'b0;
    end else begin
      if (release_now) begin
        state <= last_best;
      end else if (pick_valid) begin
        state <= state - {decided, pick_k5 ? decided : 2'b00};
      end
      if (release_now) begin
        busy <= 1'b1;
      end else if (pick_valid && pick_last) begin
        busy <= 1'b0;
      end
      symbol_write <= pick_valid && pick_output;
      symbol_value <= decided;
      chunk_done <= pick_valid && pick_last;
    end
  end

  assign symbol_half = traceback_half;
  assign chunk_done_half = traceback_half;
  assign traceback_busy = busy;

  // Stop the input near a full ring, S - K
  assign fill_base = busy ? keep_pointer : release_pointer;
  assign ring_fill = symbol_count[10:0] - fill_base;
  assign ring_full = ring_fill >= FULL_FILL;
  assign unused_count = symbol_count[31:11];

endmodule
