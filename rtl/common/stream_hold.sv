// ----------------------------------------------------------------------------
// stream_hold.sv : one-word registered stage at half rate
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
// The stage holds one word, so a word can pass every second cycle. It
// serves streams drained at a quarter word a cycle or less, where the skid
// word and data multiplexer of stream_slice would be spent for nothing.
// in_ready is the inverse of the full flag and the word register loads
// whenever the stage is empty, so both sides see registers only. Reset
// drops the word held and any word taken in the same cycle.
module stream_hold #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,

  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (out_valid)
      out_valid <= !out_ready;
    else
      out_valid <= in_valid;
  end

  always_ff @(posedge clk)
    if (!out_valid)
      out_data <= in_data;

  assign in_ready = !out_valid;

endmodule
