// ----------------------------------------------------------------------------
// sync_bit.sv : two-register level synchronizer
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module sync_bit #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  (* async_reg = "true", keep *) logic [1:0] stages;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      stages <= {2{RESET_VALUE}};
    else
      stages <= {stages[0], d};
  end

  assign q = stages[1];

endmodule
