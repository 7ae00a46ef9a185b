// ----------------------------------------------------------------------------
// pack_top.sv : QSPI slave alone on its frozen pins
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module pack_top (
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,

  input  logic        core_clk,
  input  logic        rst,
  output logic        bus_request,
  output logic        bus_write,
  output logic [15:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_done,
  input  logic [31:0] bus_read_data
);

  qspi_slave u_qspi (
    .sck             (qspi_sck),
    .cs_n            (qspi_cs_n),
    .io              (qspi_io),
    .clk             (core_clk),
    .rst             (rst),
    .bus_request     (bus_request),
    .bus_write       (bus_write),
    .bus_address     (bus_address),
    .bus_write_data  (bus_write_data),
    .bus_done        (bus_done),
    .bus_read_data   (bus_read_data)
  );

endmodule
