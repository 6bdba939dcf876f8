// Core registers and counters
module cpmd_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        request_toggle,
  input  logic [11:2] capture_address,
  input  logic        capture_write,
  input  logic [1:0]  capture_wdata,
  input  logic [31:0] symbol_count,
  input  logic        normal_release,
  input  logic        deadline_release,
  input  logic        drop_event,
  input  logic        ring_stall,
  input  logic        traceback_busy,
  input  logic [10:0] ring_fill,
  input  logic        ring_full,
  input  logic        mem_done,
  input  logic [31:0] mem_rdata,
  output logic        acknowledge_toggle,
  output logic [31:0] core_rdata,
  output logic        sample_phase,
  output logic        index_phase,
  output logic        mem_request,
  output logic        mem_select,
  output logic [7:0]  mem_address
);

  localparam logic [31:0] ID_VALUE = 32'h43504d44;

  logic apb_up;
  logic apb_down;
  logic request_sync;
  logic request_seen;
  logic request_new;
  logic register_access;
  logic [7:0] register_index;
  logic write_control;
  logic write_clear;
  logic read_register;
  logic read_memory;
  logic memory_wait;
  logic memory_answer;
  logic [31:0] register_value;
  logic [15:0] normal_count;
  logic [15:0] deadline_count;
  logic [15:0] drop_count;
  logic [15:0] stall_count;

  // Synchronize the APB reset and the request. The toggle takes one stage more
  // than the flag, so a toggle caused by an APB reset always meets the flag.
  cpmd_sync #(
    .STAGES(2),
    .RESET_VALUE(1'b1)
  ) u_apb_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(presetn),
    .data_out(apb_up)
  );

  cpmd_sync #(
    .STAGES(3),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(request_toggle),
    .data_out(request_sync)
  );

  assign apb_down = !apb_up;

  // Detect a request
  assign request_new = !apb_down && request_sync != request_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else if (apb_down) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  // Decode the captured access
  assign register_access = capture_address[11:10] == 2'b00;
  assign register_index = capture_address[9:2];
  assign write_control = request_new && capture_write && register_access && register_index == 8'd1;
  assign write_clear = request_new && capture_write && register_access && register_index == 8'd6;
  assign read_register = request_new && !capture_write && register_access;
  assign read_memory = request_new && !capture_write && !register_access;
  assign memory_answer = memory_wait && mem_done;

  always_comb begin
    case (register_index)
      8'd0: register_value = ID_VALUE;
      8'd1: register_value = {30'd0, index_phase, sample_phase};
      8'd2: register_value = {14'd0, ring_full, traceback_busy, 5'd0, ring_fill};
      8'd3: register_value = symbol_count;
      8'd4: register_value = {deadline_count, normal_count};
      8'd5: register_value = {stall_count, drop_count};
      default: register_value = '0;
    endcase
  end

  // Serve the access and acknowledge it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_toggle <= 1'b0;
      memory_wait <= 1'b0;
      mem_request <= 1'b0;
      core_rdata <= '0;
      sample_phase <= 1'b0;
      index_phase <= 1'b0;
    end else begin
      mem_request <= read_memory;
      if (write_control) begin
        sample_phase <= capture_wdata[0];
        index_phase <= capture_wdata[1];
      end
      if (read_register) begin
        core_rdata <= register_value;
      end else if (memory_answer) begin
        core_rdata <= mem_rdata;
      end
      if (apb_down) begin
        memory_wait <= 1'b0;
      end else if (read_memory) begin
        memory_wait <= 1'b1;
      end else if (mem_done) begin
        memory_wait <= 1'b0;
      end
      if (apb_down) begin
        acknowledge_toggle <= 1'b0;
      end else if ((request_new && !read_memory) || memory_answer) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  assign mem_select = capture_address[11];
  assign mem_address = capture_address[9:2];

  // Count events; a clear in the same cycle wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normal_count <= '0;
      deadline_count <= '0;
      drop_count <= '0;
      stall_count <= '0;
    end else if (write_clear) begin
      normal_count <= '0;
      deadline_count <= '0;
      drop_count <= '0;
      stall_count <= '0;
    end else begin
      normal_count <= normal_count + 16'(normal_release);
      deadline_count <= deadline_count + 16'(deadline_release);
      drop_count <= drop_count + 16'(drop_event);
      stall_count <= stall_count + 16'(ring_stall);
    end
  end

endmodule
