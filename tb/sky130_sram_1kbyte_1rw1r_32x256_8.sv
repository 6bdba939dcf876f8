// Behavioural model of the 256x32 SRAM macro

module sky130_sram_1kbyte_1rw1r_32x256_8 #(
  parameter int NUM_WMASKS = 4,
  parameter int DATA_WIDTH = 32,
  parameter int ADDR_WIDTH = 8,
  parameter int RAM_DEPTH = 1 << ADDR_WIDTH,
  parameter int DELAY = 3,
  parameter int VERBOSE = 0,
  parameter int T_HOLD = 1
) (
  input  logic                  clk0,
  input  logic                  csb0,
  input  logic                  web0,
  input  logic [NUM_WMASKS-1:0] wmask0,
  input  logic [ADDR_WIDTH-1:0] addr0,
  input  logic [DATA_WIDTH-1:0] din0,
  output logic [DATA_WIDTH-1:0] dout0,
  input  logic                  clk1,
  input  logic                  csb1,
  input  logic [ADDR_WIDTH-1:0] addr1,
  output logic [DATA_WIDTH-1:0] dout1
);

  logic [DATA_WIDTH-1:0] memory [RAM_DEPTH];

  logic                  csb0_reg;
  logic                  web0_reg;
  logic [NUM_WMASKS-1:0] wmask0_reg;
  logic [ADDR_WIDTH-1:0] addr0_reg;
  logic [DATA_WIDTH-1:0] din0_reg;
  logic                  csb1_reg;
  logic [ADDR_WIDTH-1:0] addr1_reg;
  logic [DATA_WIDTH-1:0] read_word0;
  logic [DATA_WIDTH-1:0] read_word1;

  // Register port 0
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  // Register port 1
  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // Invalidate the outputs after each rising edge
  // The macro holds its read data only until the next rising edge, so a design
  // that samples it later reads unknown data here as it would in silicon.
  always @(posedge clk0) begin
    #(T_HOLD * 1ns);
    dout0 = 'x;
  end

  always @(posedge clk1) begin
    #(T_HOLD * 1ns);
    dout1 = 'x;
  end

  // Write on the falling edge
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int lane = 0; lane < NUM_WMASKS; lane++) begin
        if (wmask0_reg[lane]) begin
          memory[addr0_reg][lane*8 +: 8] = din0_reg[lane*8 +: 8];
        end
      end
    end
  end

  // Read after the falling edge
  // The word is taken after the delay, so a read of port 1 that meets a write
  // of the same word on port 0 returns the new data.
  always @(negedge clk0) begin
    if (!csb0_reg && web0_reg) begin
      #(DELAY * 1ns);
      read_word0 = memory[addr0_reg];
      dout0 = read_word0;
    end
  end

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      #(DELAY * 1ns);
      read_word1 = memory[addr1_reg];
      dout1 = read_word1;
    end
  end

endmodule
