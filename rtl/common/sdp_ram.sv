// ----------------------------------------------------------------------------
// sdp_ram.sv : simple dual-port block RAM, registered read
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module sdp_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter int ADDR  = $clog2(DEPTH)
) (
  input  logic             clk,

  input  logic             write_enable,
  input  logic [ADDR-1:0]  write_address,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_enable,
  input  logic [ADDR-1:0]  read_address,
  output logic [WIDTH-1:0] read_data
);

  // Every user keeps a read and a write of one row apart (checked below in
  // simulation), so no collision logic is built around the block RAM.
  (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk) begin
    if (write_enable)
      memory[write_address] <= write_data;
  end

  always_ff @(posedge clk) begin
    if (read_enable)
      read_data <= memory[read_address];
  end

`ifndef SYNTHESIS
  // A block RAM read of the row being written returns undefined data, so
  // every user must keep the two apart.
  always_ff @(posedge clk) begin
    if (write_enable && read_enable && write_address == read_address) begin
      $error("sdp_ram %m: read and write of row %0d in one cycle", read_address);
      read_data <= 'x;
    end
  end
`endif

endmodule
