// ----------------------------------------------------------------------------
// ebr_shapes.sv : ebr_ram shapes for the netlist comparison
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module ebr_shapes (
  input  logic         clock_a,
  input  logic         clock_b,
  input  logic [5:0]   write_enable,
  input  logic [65:0]  write_address,
  input  logic [383:0] write_data,
  input  logic [5:0]   read_enable,
  input  logic [65:0]  read_address,
  input  logic [5:0]   output_enable,
  output logic [383:0] read_data
);

  // Shape s takes bits [11*s +: 11] of the addresses and [64*s +: 64] of
  // the data. Shapes 1, 3 and 5 read on clock_b.

  // ==========================================================================
  // 64 x 1536, one clock
  // ==========================================================================
  ebr_ram #(.WIDTH(64), .DEPTH(1536), .TWO_CLOCKS(1'b0)) u_shape0 (
    .write_clk     (clock_a),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0 +: 11]),
    .write_data    (write_data[0 +: 64]),
    .read_clk      (clock_a),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0 +: 11]),
    .output_enable (output_enable[0]),
    .read_data     (read_data[0 +: 64])
  );

  // ==========================================================================
  // 36 x 512, two clocks
  // ==========================================================================
  ebr_ram #(.WIDTH(36), .DEPTH(512), .TWO_CLOCKS(1'b1)) u_shape1 (
    .write_clk     (clock_a),
    .write_enable  (write_enable[1]),
    .write_address (write_address[11 +: 9]),
    .write_data    (write_data[64 +: 36]),
    .read_clk      (clock_b),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[11 +: 9]),
    .output_enable (output_enable[1]),
    .read_data     (read_data[64 +: 36])
  );
  assign read_data[100 +: 28] = '0;

  // ==========================================================================
  // 18 x 1024, one and two clocks
  // ==========================================================================
  ebr_ram #(.WIDTH(18), .DEPTH(1024), .TWO_CLOCKS(1'b0)) u_shape2 (
    .write_clk     (clock_a),
    .write_enable  (write_enable[2]),
    .write_address (write_address[22 +: 10]),
    .write_data    (write_data[128 +: 18]),
    .read_clk      (clock_a),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[22 +: 10]),
    .output_enable (output_enable[2]),
    .read_data     (read_data[128 +: 18])
  );
  assign read_data[146 +: 46] = '0;

  ebr_ram #(.WIDTH(18), .DEPTH(1024), .TWO_CLOCKS(1'b1)) u_shape3 (
    .write_clk     (clock_a),
    .write_enable  (write_enable[3]),
    .write_address (write_address[33 +: 10]),
    .write_data    (write_data[192 +: 18]),
    .read_clk      (clock_b),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[33 +: 10]),
    .output_enable (output_enable[3]),
    .read_data     (read_data[192 +: 18])
  );
  assign read_data[210 +: 46] = '0;

  // ==========================================================================
  // 9 x 2048, one and two clocks
  // ==========================================================================
  ebr_ram #(.WIDTH(9), .DEPTH(2048), .TWO_CLOCKS(1'b0)) u_shape4 (
    .write_clk     (clock_a),
    .write_enable  (write_enable[4]),
    .write_address (write_address[44 +: 11]),
    .write_data    (write_data[256 +: 9]),
    .read_clk      (clock_a),
    .read_enable   (read_enable[4]),
    .read_address  (read_address[44 +: 11]),
    .output_enable (output_enable[4]),
    .read_data     (read_data[256 +: 9])
  );
  assign read_data[265 +: 55] = '0;

  ebr_ram #(.WIDTH(9), .DEPTH(2048), .TWO_CLOCKS(1'b1)) u_shape5 (
    .write_clk     (clock_a),
    .write_enable  (write_enable[5]),
    .write_address (write_address[55 +: 11]),
    .write_data    (write_data[320 +: 9]),
    .read_clk      (clock_b),
    .read_enable   (read_enable[5]),
    .read_address  (read_address[55 +: 11]),
    .output_enable (output_enable[5]),
    .read_data     (read_data[320 +: 9])
  );
  assign read_data[329 +: 55] = '0;

endmodule
