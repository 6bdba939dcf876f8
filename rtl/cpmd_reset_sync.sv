// Reset synchronizer
module cpmd_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Pass the port through in test mode so that shift data in the stages clears nothing
  assign reset_out_n = test_mode ? reset_in_n : stage[1];

endmodule
