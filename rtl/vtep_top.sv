// ----------------------------------------------------------------------------
// vtep_top.sv : device top level, pins to core
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module vtep_top
  import vtep_pkg::*;
#(
  parameter int PORT_UP_CYCLES = 100_000,     // 1 ms of good clock and link
  parameter int PHY_RESET_CYCLES = 250_025,   // 10 ms of osc_clk at +100 ppm
  parameter int SCRUB_ROW_CYCLES = 65_536     // cycles between scrubbed rows
)
(
  input  logic        osc_clk,
  input  logic        reset_n,
  output logic        irq_n,

  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,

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

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic tx_clk;
  logic core_clk;
  logic rst_async_n;
  logic phy_release;
  logic tx_rst;
  logic core_rst_global;
  logic core_rst;
  logic soft_reset;

  clock_reset #(
    .PHY_RESET_CYCLES (PHY_RESET_CYCLES)
  ) u_clock_reset (
    .osc_clk          (osc_clk),
    .reset_n          (reset_n),
    .soft_reset       (soft_reset),
    .tx_clk           (tx_clk),
    .core_clk         (core_clk),
    .rst_async_n      (rst_async_n),
    .phy_release      (phy_release),
    .tx_rst           (tx_rst),
    .core_rst_global  (core_rst_global),
    .core_rst         (core_rst)
  );

  // ==========================================================================
  // RGMII ports, network 0-3 then host 4-7
  // ==========================================================================
  logic [7:0]   rxc;
  logic [7:0]   rx_ctl;
  logic [31:0]  rxd;
  logic [7:0]   txc;
  logic [7:0]   tx_ctl;
  logic [31:0]  txd;
  logic [7:0]   phy_rst_n;

  stream_word_t rx_word  [8];
  logic [7:0]   rx_valid;
  logic [7:0]   rx_ready;
  stream_word_t tx_word  [8];
  logic [7:0]   tx_valid;
  logic [7:0]   tx_ready;
  logic [7:0]   port_up;
  logic [7:0]   port_flush;
  logic [6:0]   rx_delay [8];
  port_events_t port_events [8];

  assign rxc    = {host_rxc, net_rxc};
  assign rx_ctl = {host_rx_ctl, net_rx_ctl};
  assign rxd    = {host_rxd, net_rxd};
  assign {host_txc, net_txc}             = txc;
  assign {host_tx_ctl, net_tx_ctl}       = tx_ctl;
  assign {host_txd, net_txd}             = txd;
  assign {host_phy_rst_n, net_phy_rst_n} = phy_rst_n;

  for (genvar p = 0; p < 8; p++) begin : g_port
    rgmii_port #(
      .APPEND_FCS     (p >= 4),
      .PORT_UP_CYCLES (PORT_UP_CYCLES)
    ) u_port (
      .rxc          (rxc[p]),
      .rx_ctl       (rx_ctl[p]),
      .rxd          (rxd[4*p +: 4]),
      .txc          (txc[p]),
      .tx_ctl       (tx_ctl[p]),
      .txd          (txd[4*p +: 4]),
      .phy_rst_n    (phy_rst_n[p]),
      .osc_clk      (osc_clk),
      .rst_async_n  (rst_async_n),
      .phy_release  (phy_release),
      .tx_clk       (tx_clk),
      .tx_rst       (tx_rst),
      .core_clk     (core_clk),
      .core_rst     (core_rst_global),
      .rx_word      (rx_word[p]),
      .rx_valid     (rx_valid[p]),
      .rx_ready     (rx_ready[p]),
      .tx_word      (tx_word[p]),
      .tx_valid     (tx_valid[p]),
      .tx_ready     (tx_ready[p]),
      .tx_source_rst(core_rst),
      .flush        (port_flush[p]),
      .rx_delay     (rx_delay[p]),
      .port_up      (port_up[p]),
      .events       (port_events[p])
    );
  end

  // ==========================================================================
  // QSPI register bus
  // ==========================================================================
  logic        bus_request;
  logic        bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data;
  logic        bus_done;
  logic [31:0] bus_read_data;
  logic        irq;

  qspi_slave u_qspi (
    .sck             (qspi_sck),
    .cs_n            (qspi_cs_n),
    .io              (qspi_io),
    .clk             (core_clk),
    .rst             (core_rst_global),
    .bus_request     (bus_request),
    .bus_write       (bus_write),
    .bus_address     (bus_address),
    .bus_write_data  (bus_write_data),
    .bus_done        (bus_done),
    .bus_read_data   (bus_read_data)
  );

  assign irq_n = !irq;

  // ==========================================================================
  // Core
  // ==========================================================================
  vtep_core #(
    .SCRUB_ROW_CYCLES (SCRUB_ROW_CYCLES)
  ) u_core (
    .clk             (core_clk),
    .rst_global      (core_rst_global),
    .rst             (core_rst),
    .net_rx_word     (rx_word[0:3]),
    .net_rx_valid    (rx_valid[3:0]),
    .net_rx_ready    (rx_ready[3:0]),
    .net_tx_word     (tx_word[0:3]),
    .net_tx_valid    (tx_valid[3:0]),
    .net_tx_ready    (tx_ready[3:0]),
    .host_rx_word    (rx_word[4:7]),
    .host_rx_valid   (rx_valid[7:4]),
    .host_rx_ready   (rx_ready[7:4]),
    .host_tx_word    (tx_word[4:7]),
    .host_tx_valid   (tx_valid[7:4]),
    .host_tx_ready   (tx_ready[7:4]),
    .port_up         (port_up),
    .port_events     (port_events),
    .port_flush      (port_flush),
    .rx_delay        (rx_delay),
    .bus_request     (bus_request),
    .bus_write       (bus_write),
    .bus_address     (bus_address),
    .bus_write_data  (bus_write_data),
    .bus_done        (bus_done),
    .bus_read_data   (bus_read_data),
    .soft_reset      (soft_reset),
    .irq             (irq)
  );

endmodule
