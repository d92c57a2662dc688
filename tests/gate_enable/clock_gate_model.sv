// Clock gate for the column proof
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Pass the clock through and leave the gating to the proof, which reads open_now. The
  // solver then loads every flop with its D input in each step.
  logic open_now;

  assign open_now = enable || test_enable;
  assign gated_clk = clk;

endmodule
