// APB slave
module cpmd_apb_slave (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        core_rst_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request_toggle,
  output logic [11:2] capture_address,
  output logic        capture_write,
  output logic [1:0]  capture_wdata,
  input  logic        acknowledge_toggle,
  input  logic [31:0] core_rdata
);

  localparam logic [7:0] CTRL_INDEX = 8'd1;
  localparam logic [7:0] CLEAR_INDEX = 8'd6;

  logic core_up;
  logic core_down;
  logic acknowledge_sync;
  logic setup;
  logic register_space;
  logic memory_space;
  logic known_register;
  logic writable;
  logic decode_error;
  logic waiting;
  logic answered;
  logic [31:0] unused_bus;

  // Synchronize the core reset and the acknowledge. The reset flag starts as
  // core up, so an access sent to a core still in reset ends at the flag.
  cpmd_sync #(
    .STAGES(2),
    .RESET_VALUE(1'b1)
  ) u_core_reset_sync (
    .clk(pclk),
    .rst_n(prst_n),
    .data_in(core_rst_n),
    .data_out(core_up)
  );

  cpmd_sync #(
    .STAGES(3),
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk(pclk),
    .rst_n(prst_n),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_sync)
  );

  assign core_down = !core_up;

  // Decode in the setup phase
  assign setup = apb_psel && !apb_penable;
  assign register_space = apb_paddr[11:10] == 2'b00;
  assign memory_space = apb_paddr[11:10] == 2'b01 || apb_paddr[11:10] == 2'b10;
  assign known_register = register_space && apb_paddr[9:2] <= CLEAR_INDEX;
  assign writable = register_space && (apb_paddr[9:2] == CTRL_INDEX || apb_paddr[9:2] == CLEAR_INDEX);
  assign decode_error = apb_pwrite ? !writable : !(known_register || memory_space);
  assign answered = waiting && acknowledge_sync == request_toggle;
  assign unused_bus = {apb_pwdata[31:2], apb_paddr[1:0]};

  // Request the core, answer errors at once
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      request_toggle <= 1'b0;
      waiting <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      capture_address <= '0;
      capture_write <= 1'b0;
      capture_wdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (core_down) begin
        request_toggle <= 1'b0;
      end
      if (setup && (decode_error || core_down)) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (setup) begin
        capture_address <= apb_paddr[11:2];
        capture_write <= apb_pwrite;
        capture_wdata <= apb_pwdata[1:0];
        request_toggle <= !request_toggle;
        waiting <= 1'b1;
      end else if (waiting && core_down) begin
        waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (answered) begin
        waiting <= 1'b0;
        apb_pready <= 1'b1;
      end
    end
  end

  // Return the read data
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      apb_prdata <= '0;
    end else if (answered && !core_down) begin
      apb_prdata <= core_rdata;
    end
  end

endmodule
