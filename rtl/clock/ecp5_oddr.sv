// ----------------------------------------------------------------------------
// ecp5_oddr.sv : ODDRX1F output register, rise then fall
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ecp5_oddr (
  input  logic clk,
  input  logic d_rise,
  input  logic d_fall,
  output logic q
);

`ifdef OUT_OF_CONTEXT

  // Out-of-context timing has no pins, so a fabric register stands in
  always_ff @(posedge clk) q <= d_rise ^ d_fall;

`elsif SYNTHESIS

  ODDRX1F u_oddr (
    .SCLK  (clk),
    .RST   (1'b0),
    .D0    (d_rise),
    .D1    (d_fall),
    .Q     (q)
  );

`else

  // Behavioural model
  logic rise;
  logic fall;

  always_ff @(posedge clk) begin
    rise <= d_rise;
    fall <= d_fall;
  end

  assign q = clk ? rise : fall;

`endif

endmodule
