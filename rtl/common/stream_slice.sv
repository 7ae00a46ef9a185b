// ----------------------------------------------------------------------------
// stream_slice.sv : registered valid/ready stage with a skid word
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
// A stream crossing the device passes this stage, so that neither its data
// and valid nor its ready travel the whole distance in one cycle: out_valid,
// out_data and in_ready all come from registers. Words leave in the order
// and, while out_ready stays high, with the spacing they arrived in, so a
// STATUS word that followed its LAST word in the next cycle still does.
// In reset the stage holds nothing and accepts nothing.
module stream_slice #(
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

  (* keep *) logic  rst_q;
  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] skid_data;
  logic             main_free;

  always_ff @(posedge clk)
    rst_q <= rst;

  assign main_free = !out_valid || out_ready;

  always_comb begin
    if (rst_q || main_free)
      skid_valid_next = 1'b0;
    else
      skid_valid_next = skid_valid || in_valid;
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      out_valid <= 1'b0;
    else if (main_free)
      out_valid <= skid_valid || in_valid;
    skid_valid <= skid_valid_next;
  end

  // in_ready is a register of its own, equal in every cycle to
  // !skid_valid && !rst_q, so that a sender's handshake logic takes one
  // flip-flop output from the far side of the device and no gate placed
  // there (checked below in simulation).
  always_ff @(posedge clk)
    in_ready <= !skid_valid_next && !rst;

`ifndef SYNTHESIS
  // after the first edge both sides come from the same registered inputs
  logic primed;
  initial primed = 1'b0;

  always_ff @(posedge clk) begin
    primed <= 1'b1;
    if (primed && in_ready != (!skid_valid && !rst_q))
      $error("stream_slice %m: in_ready differs from !skid_valid && !rst_q");
  end
`endif

  always_ff @(posedge clk) begin
    if (main_free)
      out_data <= skid_valid ? skid_data : in_data;
    if (!main_free && in_valid && !skid_valid)
      skid_data <= in_data;
  end

endmodule
