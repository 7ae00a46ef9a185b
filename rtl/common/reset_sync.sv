// ----------------------------------------------------------------------------
// reset_sync.sv : asynchronous assert, synchronous release
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module reset_sync (
  input  logic clk,
  input  logic rst_async,
  output logic rst
);

  (* async_reg = "true", keep *) logic [2:0] stages;

  always_ff @(posedge clk or posedge rst_async) begin
    if (rst_async)
      stages <= '1;
    else
      stages <= {stages[1:0], 1'b0};
  end

  assign rst = stages[2];

endmodule
