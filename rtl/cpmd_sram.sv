// Survivor and record memory macro
module cpmd_sram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        select,
  input  logic        write,
  input  logic [3:0]  wmask,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic chip_select_n;
  logic write_n;
  logic [31:0] unused_read;

  // Deselect the macro in test mode
  assign chip_select_n = !(select && !test_mode);
  assign write_n = !write;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk),
    .csb0(chip_select_n),
    .web0(write_n),
    .wmask0(wmask),
    .addr0(addr),
    .din0(wdata),
    .dout0(rdata),
    .clk1(1'b0),
    .csb1(1'b1),
    .addr1(8'd0),
    .dout1(unused_read)
  );

endmodule
