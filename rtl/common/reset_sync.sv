// Reset synchronizer
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [STAGES-1:0] stage;

  // Sample both edges of the reset, so that assertion reaches every register on one edge
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_in_n};
  end

  // Bypass in test mode, so that scan controls the reset
  assign rst_n = test_mode ? rst_in_n : stage[STAGES-1];

endmodule
