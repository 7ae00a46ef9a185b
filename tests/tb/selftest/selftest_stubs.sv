// ----------------------------------------------------------------------------
// selftest_stubs.sv : loopback stand-ins for testbench self-test
// ----------------------------------------------------------------------------
// These modules replace the design units so that the testbench's pin drivers
// and monitors can be checked against a known loopback.

`timescale 1ns/1ps

module clock_reset #(
  parameter int PHY_RESET_CYCLES = 250_000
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
  initial tx_clk = 0;
  initial core_clk = 0;
  always #4 tx_clk = !tx_clk;
  always #5 core_clk = !core_clk;

  assign rst_async_n = reset_n;
  assign phy_release = reset_n;
  always_ff @(posedge tx_clk or negedge reset_n)
    if (!reset_n) tx_rst <= 1; else tx_rst <= 0;
  always_ff @(posedge core_clk or negedge reset_n)
    if (!reset_n) core_rst_global <= 1; else core_rst_global <= 0;
  assign core_rst = core_rst_global || soft_reset;
endmodule

module rgmii_port
  import vtep_pkg::*;
#(
  parameter bit APPEND_FCS     = 0,
  parameter int PORT_UP_CYCLES = 100_000
) (
  input  logic         rxc,
  input  logic         rx_ctl,
  input  logic [3:0]   rxd,
  output logic         txc,
  output logic         tx_ctl,
  output logic [3:0]   txd,
  output logic         phy_rst_n,
  input  logic         osc_clk,
  input  logic         rst_async_n,
  input  logic         phy_release,
  input  logic         tx_clk,
  input  logic         tx_rst,
  input  logic         core_clk,
  input  logic         core_rst,
  output stream_word_t rx_word,
  output logic         rx_valid,
  input  logic         rx_ready,
  input  stream_word_t tx_word,
  input  logic         tx_valid,
  output logic         tx_ready,
  input  logic         tx_source_rst,
  input  logic         flush,
  input  logic [6:0]   rx_delay,
  output logic         port_up,
  output port_events_t events
);
  // TXC leads the centred data by a quarter period, so TX is edge-aligned
  assign #2 txc    = !rxc;
  assign    tx_ctl = rx_ctl;
  assign    txd    = rxd;
  assign phy_rst_n = rst_async_n;
  assign rx_word   = '0;
  assign rx_valid  = 0;
  assign tx_ready  = 1;
  assign port_up   = 1;
  assign events    = '0;
endmodule

module qspi_slave (
  input  logic        sck,
  input  logic        cs_n,
  inout  wire  [3:0]  io,
  input  logic        clk,
  input  logic        rst,
  output logic        bus_request,
  output logic        bus_write,
  output logic [15:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_done,
  input  logic [31:0] bus_read_data
);
  logic [3:0]  io_in;
  logic [3:0]  io_out;
  logic [3:0]  io_oe;
  logic [31:0] registers [65536];
  logic [7:0]  command;
  logic [15:0] address;
  logic [31:0] shift;
  int          count;
  logic [31:0] read_word;
  logic [3:0]  io_now;

  initial registers[0] = 32'h5654_0001;

  always @(posedge sck or posedge cs_n) begin
    if (cs_n) begin
      count <= 0;
    end else begin
      count <= count + 1;
      if (count < 2) command <= {command[3:0], io_in};
      else if (count < 6) address <= {address[11:0], io_in};
      else if (command == 8'h02) begin
        shift = {shift[27:0], io_in};
        if ((count - 6) % 8 == 7) begin
          registers[address] <= shift;
          address <= address + 1;
        end
      end
    end
  end

  // read data launched on the falling edge after the last dummy clock
  always @(negedge sck or posedge cs_n) begin
    if (cs_n) begin
      io_oe <= 0;
    end else if (command == 8'h0B && count >= 14) begin
      if ((count - 14) % 8 == 0) begin
        read_word = registers[address + 16'((count - 14) / 8)];
        io_now <= read_word[31:28];
        read_word = read_word << 4;
      end else begin
        io_now <= read_word[31:28];
        read_word = read_word << 4;
      end
      io_oe <= 4'hf;
    end
  end

  // register 0xfff0 bit 0 delays read data past the output-delay budget
  logic [3:0] io_late;
  assign #12 io_late = io_now;
  assign io_out = registers[16'hfff0][0] ? io_late : io_now;

  for (genvar i = 0; i < 4; i++) begin : g_io
    assign io[i] = io_oe[i] ? io_out[i] : 1'bz;
  end

  assign io_in = io;

  assign bus_request    = 0;
  assign bus_write      = 0;
  assign bus_address    = 0;
  assign bus_write_data = 0;
endmodule

module vtep_core
  import vtep_pkg::*;
#(
  parameter int SCRUB_ROW_CYCLES = 65_536
) (
  input  logic         clk,
  input  logic         rst_global,
  input  logic         rst,
  input  stream_word_t net_rx_word  [4],
  input  logic [3:0]   net_rx_valid,
  output logic [3:0]   net_rx_ready,
  output stream_word_t net_tx_word  [4],
  output logic [3:0]   net_tx_valid,
  input  logic [3:0]   net_tx_ready,
  input  stream_word_t host_rx_word [4],
  input  logic [3:0]   host_rx_valid,
  output logic [3:0]   host_rx_ready,
  output stream_word_t host_tx_word [4],
  output logic [3:0]   host_tx_valid,
  input  logic [3:0]   host_tx_ready,
  input  logic [7:0]   port_up,
  input  port_events_t port_events  [8],
  output logic [7:0]   port_flush,
  output logic [6:0]   rx_delay     [8],
  input  logic         bus_request,
  input  logic         bus_write,
  input  logic [15:0]  bus_address,
  input  logic [31:0]  bus_write_data,
  output logic         bus_done,
  output logic [31:0]  bus_read_data,
  output logic         soft_reset,
  output logic         irq
);
  assign net_rx_ready  = '1;
  assign host_rx_ready = '1;
  assign net_tx_valid  = '0;
  assign host_tx_valid = '0;
  for (genvar i = 0; i < 4; i++) begin : g_tie
    assign net_tx_word[i]  = '0;
    assign host_tx_word[i] = '0;
  end
  assign port_flush    = '0;
  for (genvar i = 0; i < 8; i++) begin : g_delay
    assign rx_delay[i] = '0;
  end
  assign bus_done      = 0;
  assign bus_read_data = 0;
  assign soft_reset    = 0;
  assign irq           = 0;
endmodule
