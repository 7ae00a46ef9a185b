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
  logic [WIDTH-1:0] skid_data;
  logic             main_free;

  always_ff @(posedge clk)
    rst_q <= rst;

  assign in_ready  = !skid_valid && !rst_q;
  assign main_free = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      out_valid  <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free)
      out_data <= skid_valid ? skid_data : in_data;
    if (!main_free && in_valid && !skid_valid)
      skid_data <= in_data;
  end

endmodule
