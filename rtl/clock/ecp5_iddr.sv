// ----------------------------------------------------------------------------
// ecp5_iddr.sv : IDDRX1F input register, rise and fall
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ecp5_iddr (
  input  logic clk,
  input  logic d,
  output logic q_rise,
  output logic q_fall
);

`ifdef OUT_OF_CONTEXT

  // Out-of-context timing has no pins, so fabric registers stand in
  always_ff @(posedge clk) begin
    q_rise <= d;
    q_fall <= !d;
  end

`elsif SYNTHESIS

  IDDRX1F u_iddr (
    .D     (d),
    .SCLK  (clk),
    .RST   (1'b0),
    .Q0    (q_rise),
    .Q1    (q_fall)
  );

`else

  // Behavioural model: the rising sample and the falling sample after it
  // leave together on the next rising edge.
  logic rise;
  logic fall;

  always_ff @(posedge clk) rise <= d;
  always_ff @(negedge clk) fall <= d;

  always_ff @(posedge clk) begin
    q_rise <= rise;
    q_fall <= fall;
  end

`endif

endmodule
