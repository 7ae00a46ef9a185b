// ----------------------------------------------------------------------------
// clock_reset.sv : PLL, global reset and domain reset synchronizers
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module clock_reset (
  input  logic osc_clk,
  input  logic reset_n,
  input  logic soft_reset,

  output logic tx_clk,
  output logic core_clk,
  output logic rst_async_n,
  output logic tx_rst,
  output logic core_rst_global,
  output logic core_rst
);

  logic locked;
  logic soft_reset_q;

  ecp5_pll u_pll (
    .reference_clk  (osc_clk),
    .clk_125        (tx_clk),
    .clk_100        (core_clk),
    .locked         (locked)
  );

  assign rst_async_n = reset_n && locked;

  // ==========================================================================
  // Domain resets
  // ==========================================================================
  reset_sync u_tx_reset (
    .clk        (tx_clk),
    .rst_async  (!rst_async_n),
    .rst        (tx_rst)
  );

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_async  (!rst_async_n),
    .rst        (core_rst_global)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst_global)
      soft_reset_q <= 1'b0;
    else
      soft_reset_q <= soft_reset;
  end

  // The combined reset is a register of its own, set with the global
  // reset, so that no unit sees a gate between its reset copy and a
  // flip-flop that the placer may put far from both.
  always_ff @(posedge core_clk or posedge core_rst_global) begin
    if (core_rst_global)
      core_rst <= 1'b1;
    else
      core_rst <= soft_reset_q;
  end

endmodule
