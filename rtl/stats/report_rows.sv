// ----------------------------------------------------------------------------
// report_rows.sv : drop-log rows of one parser's frame report
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
// A drop-log entry is 32 words in 8 rows of four; word w is in row w/4 and
// bank w%4. This unit sits beside its parser and hands the counter block one
// row at a time, so the 64-byte capture and the outer source never cross the
// device in full. The row asked for in one cycle is on `words` in the next.
// Rows 4 to 7 hold the capture, which the parser reads from its RAM copy
// for the low two bits of the row. The two timestamp words (7 and 8) are
// zero here and filled in by the counter block.
//
// The counted fields and the valid flag are registered here too, so that
// the counter block decides its grant from registers beside it rather than
// from the parser's logic across the device. The copy of the valid flag
// rises a cycle after the parser's and falls with the handshake, which the
// counter block makes with the parser's own flag held high.
module report_rows
  import vtep_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  // The bypass flag has no place in an entry, since bypassed frames are
  // never logged.
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_report_t report,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          report_valid,
  input  logic          report_ready,
  output report_count_t count,
  output logic          count_valid,
  input  logic [2:0]    row,
  input  logic [127:0]  capture_words,
  output logic [127:0]  words
);

  (* keep *) logic rst_q;

  always_ff @(posedge clk) begin
    rst_q       <= rst;
    count_valid <= !rst_q && report_valid && !report_ready;
    count       <= '{reason:       report.reason,
                     bypassed:     report.bypassed,
                     tenant_valid: report.tenant_valid,
                     tenant:       report.tenant,
                     length:       report.length};
  end

  logic [31:0] word0, word1, word6, word9, word10;

  assign word0  = {1'b0, report.inner_found, report.endpoint_valid, report.endpoint,
                   report.tenant_valid, report.tenant, report.reason, 2'b00, report.port};
  assign word1  = {6'd0, report.source_valid, report.vni_valid, report.vni};
  assign word6  = {16'd0, report.length};
  assign word9  = {15'd0, report.outer_tag, 4'd0, report.outer_vid};
  assign word10 = {21'd0, report.late, report.target_valid, report.icmp_type_valid,
                   report.icmp_type};

  always_ff @(posedge clk) begin
    unique case (row)
      3'd0:    words <= {report.source[63:0], word1, word0};
      3'd1:    words <= {32'd0, word6, report.source[127:64]};
      3'd2:    words <= {report.target[31:0], word10, word9, 32'd0};
      3'd3:    words <= {32'd0, report.target[127:32]};
      default: words <= capture_words;
    endcase
  end

endmodule
