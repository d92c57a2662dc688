// Lane delay line
module lane_delay (
  input  logic din,
  output logic dout
);

  logic [3:0] tap;

  // Keep the chain whole, because the flow sizes each stage from the measured capture clock
  (* keep *) HB1xp67_ASAP7_75t_R u_stage0 (.A(din),    .Y(tap[0]));
  (* keep *) HB1xp67_ASAP7_75t_R u_stage1 (.A(tap[0]), .Y(tap[1]));
  (* keep *) HB1xp67_ASAP7_75t_R u_stage2 (.A(tap[1]), .Y(tap[2]));
  (* keep *) HB1xp67_ASAP7_75t_R u_stage3 (.A(tap[2]), .Y(tap[3]));

  assign dout = tap[3];

endmodule
