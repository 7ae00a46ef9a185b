// ----------------------------------------------------------------------------
// ecp5_delay.sv : DELAYF input delay, stepped by the fabric
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ecp5_delay #(
  parameter int VALUE = 0
) (
  input  logic d,
  input  logic load_n,
  input  logic move,
  input  logic direction,
  output logic q
);

`ifdef OUT_OF_CONTEXT

  assign q = d;

`elsif SYNTHESIS

  DELAYF #(
    .DEL_MODE   ("USER_DEFINED"),
    .DEL_VALUE  (VALUE)
  ) u_delay (
    .A          (d),
    .LOADN      (load_n),
    .MOVE       (move),
    .DIRECTION  (direction),
    .Z          (q),
    .CFLAG      ()
  );

`else

  // The model passes data without delay. taps is the count the cell would
  // hold, readable by the testbench as <port>.g_rx_pin[i].u_delay.taps.
  logic [6:0] taps /* verilator public_flat_rd */;

  assign q = d;

  always_ff @(negedge move or negedge load_n) begin
    if (!load_n)
      taps <= 7'(VALUE);
    else if (direction)
      taps <= taps - 7'(taps != 7'd0);
    else
      taps <= taps + 7'(taps != 7'd127);
  end

`endif

endmodule
