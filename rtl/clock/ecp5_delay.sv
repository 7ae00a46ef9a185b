// ----------------------------------------------------------------------------
// ecp5_delay.sv : DELAYG fixed input delay
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ecp5_delay #(
  parameter     MODE  = "USER_DEFINED",
  parameter int VALUE = 0
) (
  input  logic d,
  output logic q
);

`ifdef OUT_OF_CONTEXT

  assign q = d;

`elsif SYNTHESIS

  DELAYG #(
    .DEL_MODE   (MODE),
    .DEL_VALUE  (VALUE)
  ) u_delay (
    .A  (d),
    .Z  (q)
  );

`else

  // The model has no delay; the testbench places data around the clock edge.
  assign q = d;

`endif

endmodule
