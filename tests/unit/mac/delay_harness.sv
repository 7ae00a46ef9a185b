// ----------------------------------------------------------------------------
// delay_harness.sv : two ports on their pins for DELAYF placement
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module delay_harness
  import vtep_pkg::*;
(
  input  logic        osc_clk,
  input  logic        reset_n,
  output logic        irq_n,
  input  logic [3:0]  qspi_io,

  input  logic [3:0]  net_rxc,
  input  logic [3:0]  net_rx_ctl,
  input  logic [15:0] net_rxd,
  output logic [3:0]  net_txc,
  output logic [3:0]  net_tx_ctl,
  output logic [15:0] net_txd,
  output logic [3:0]  net_phy_rst_n,

  input  logic [3:0]  host_rxc,
  input  logic [3:0]  host_rx_ctl,
  input  logic [15:0] host_rxd,
  output logic [3:0]  host_txc,
  output logic [3:0]  host_tx_ctl,
  output logic [15:0] host_txd,
  output logic [3:0]  host_phy_rst_n
);

  logic tx_clk, core_clk, rst_async_n, phy_release, tx_rst, core_rst_global, core_rst;

  clock_reset u_clock_reset (
    .osc_clk          (osc_clk),
    .reset_n          (reset_n),
    .soft_reset       (1'b0),
    .tx_clk           (tx_clk),
    .core_clk         (core_clk),
    .rst_async_n      (rst_async_n),
    .phy_release      (phy_release),
    .tx_rst           (tx_rst),
    .core_rst_global  (core_rst_global),
    .core_rst         (core_rst)
  );

  // ==========================================================================
  // Control from the QSPI pins
  // ==========================================================================
  logic [6:0] rx_delay [2];
  logic [1:0] flush;

  always_ff @(posedge core_clk) begin
    rx_delay[0] <= {rx_delay[0][5:0], qspi_io[0]};
    rx_delay[1] <= {rx_delay[1][5:0], qspi_io[1]};
    flush       <= qspi_io[3:2];
  end

  // ==========================================================================
  // Network port 0 and host port 0
  // ==========================================================================
  logic         rxc [2];
  logic         rx_ctl [2];
  logic [3:0]   rxd [2];
  logic         txc [2];
  logic         tx_ctl [2];
  logic [3:0]   txd [2];
  logic [1:0]   phy_rst_n;
  stream_word_t rx_word [2];
  logic [1:0]   rx_valid;
  logic [1:0]   port_up;
  port_events_t events [2];
  logic [1:0]   seen;

  assign {rxc[1], rxc[0]}       = {host_rxc[0], net_rxc[0]};
  assign {rx_ctl[1], rx_ctl[0]} = {host_rx_ctl[0], net_rx_ctl[0]};
  assign rxd[0] = net_rxd[3:0];
  assign rxd[1] = host_rxd[3:0];

  for (genvar p = 0; p < 2; p++) begin : g_port
    rgmii_port #(
      .APPEND_FCS     (p == 1)
    ) u_port (
      .rxc            (rxc[p]),
      .rx_ctl         (rx_ctl[p]),
      .rxd            (rxd[p]),
      .txc            (txc[p]),
      .tx_ctl         (tx_ctl[p]),
      .txd            (txd[p]),
      .phy_rst_n      (phy_rst_n[p]),
      .osc_clk        (osc_clk),
      .rst_async_n    (rst_async_n),
      .phy_release    (phy_release),
      .tx_clk         (tx_clk),
      .tx_rst         (tx_rst),
      .core_clk       (core_clk),
      .core_rst       (core_rst_global),
      .rx_word        (rx_word[p]),
      .rx_valid       (rx_valid[p]),
      .rx_ready       (1'b1),
      .tx_word        ('0),
      .tx_valid       (1'b0),
      .tx_ready       (),
      .tx_source_rst  (core_rst),
      .flush          (flush[p]),
      .rx_delay       (rx_delay[p]),
      .port_up        (port_up[p]),
      .events         (events[p])
    );

    always_ff @(posedge core_clk)
      seen[p] <= rx_valid[p] && (^rx_word[p] ^ port_up[p] ^ ^events[p]);
  end

  always_ff @(posedge core_clk) irq_n <= ^seen;

  // ==========================================================================
  // Pins
  // ==========================================================================
  assign net_txc         = {3'b000, txc[0]};
  assign net_tx_ctl      = {3'b000, tx_ctl[0]};
  assign net_txd         = {12'h000, txd[0]};
  assign net_phy_rst_n   = {3'b000, phy_rst_n[0]};
  assign host_txc        = {3'b000, txc[1]};
  assign host_tx_ctl     = {3'b000, tx_ctl[1]};
  assign host_txd        = {12'h000, txd[1]};
  assign host_phy_rst_n  = {3'b000, phy_rst_n[1]};

endmodule
