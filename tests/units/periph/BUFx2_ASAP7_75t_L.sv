// behavioural model of the kit's LVT buffer for simulation
module BUFx2_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
