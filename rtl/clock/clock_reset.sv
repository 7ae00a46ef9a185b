// ----------------------------------------------------------------------------
// clock_reset.sv : PLL, reset filter, global and PHY resets
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module clock_reset #(
  parameter int PHY_RESET_CYCLES = 250_025
) (
  input  logic osc_clk,
  input  logic reset_n,
  input  logic soft_reset,

  output logic tx_clk,
  output logic core_clk,
  output logic rst_async_n,
  output logic phy_release,
  output logic tx_rst,
  output logic core_rst_global,
  output logic core_rst
);

  localparam int PHY_COUNT_BITS = $clog2(PHY_RESET_CYCLES + 1);

  if (PHY_RESET_CYCLES < 1) begin : g_check
    $error("PHY_RESET_CYCLES must be at least 1");
  end

  logic locked;
  logic soft_reset_q;

  ecp5_pll u_pll (
    .reference_clk  (osc_clk),
    .clk_125        (tx_clk),
    .clk_100        (core_clk),
    .locked         (locked)
  );

  // ==========================================================================
  // Power-up state
  // ==========================================================================
  // Every osc_clk register powers up in its asserted state, the global
  // reset set and the rest cleared, so this domain needs no reset of its
  // own after configuration. The initial values give simulation the same
  // start, and the rise of global_reset sets every synchronizer at once.
  (* async_reg = "true", keep *) logic [1:0] reset_pin_sync;
  logic [3:0] reset_samples;
  (* async_reg = "true", keep *) logic [1:0] lock_sync;
  (* keep *) logic global_reset;
  logic [PHY_COUNT_BITS-1:0] phy_count;

  initial begin
    reset_pin_sync = '0;
    reset_samples  = '0;
    lock_sync      = '0;
    global_reset   = 1'b1;
    phy_count      = '0;
    phy_release    = 1'b0;
  end

  // ==========================================================================
  // Reset pin filter
  // ==========================================================================
  always_ff @(posedge osc_clk) begin
    reset_pin_sync <= {reset_pin_sync[0], reset_n};
    reset_samples  <= {reset_samples[2:0], reset_pin_sync[1]};
  end

  // ==========================================================================
  // Global reset
  // ==========================================================================
  // A fall of the lock output sets the global reset register without a
  // clock, because the PLL outputs may stop or run short cycles unlocked.
  always_ff @(posedge osc_clk or negedge locked) begin
    if (!locked) begin
      lock_sync    <= '0;
      global_reset <= 1'b1;
    end else begin
      lock_sync <= {lock_sync[0], 1'b1};
      if (!lock_sync[1] || reset_samples == 4'b0000)
        global_reset <= 1'b1;
      else if (reset_samples == 4'b1111)
        global_reset <= 1'b0;
    end
  end

  assign rst_async_n = !global_reset;

  // ==========================================================================
  // PHY reset width
  // ==========================================================================
  always_ff @(posedge osc_clk or posedge global_reset) begin
    if (global_reset) begin
      phy_count   <= '0;
      phy_release <= 1'b0;
    end else if (!phy_release) begin
      phy_count   <= phy_count + 1'b1;
      phy_release <= phy_count == PHY_COUNT_BITS'(PHY_RESET_CYCLES - 1);
    end
  end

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
