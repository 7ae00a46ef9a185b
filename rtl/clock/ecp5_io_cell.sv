// ----------------------------------------------------------------------------
// ecp5_io_cell.sv : bidirectional pin with its I/O-cell registers
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ecp5_io_cell (
  inout  wire  pin,
  input  logic clk,
  input  logic clear,
  output logic in_q,
  input  logic out_d,
  input  logic enable_d
);

`ifdef OUT_OF_CONTEXT

  // Out-of-context timing has no pins, so fabric registers stand in. The
  // pin is driven by an AND of both registers rather than a tristate,
  // which nextpnr cannot place out of context, so each keeps a load.
  logic out_q;
  logic enable_q;

  always_ff @(posedge clk) in_q <= pin;

  always_ff @(negedge clk) begin
    out_q    <= out_d;
    enable_q <= enable_d;
  end

  assign pin = enable_q & out_q;

`elsif SYNTHESIS

  // nextpnr packs the tristate register only when it drives T of the pad
  // directly, so the pad is instantiated here and the register holds the
  // inverted enable. The I/O cell has one LSR net, used by the output side
  // for clear. Unused pins are tied to x, because nextpnr counts a tied 0 on
  // the input register's LSR as a second LSR net and fails to pack.
  logic pin_in;
  logic out_q;
  logic tristate_q;

  BB u_pad (
    .B  (pin),
    .I  (out_q),
    .T  (tristate_q),
    .O  (pin_in)
  );

  (* syn_useioff, ioff_dir = "input" *)
  TRELLIS_FF #(
    .GSR     ("DISABLED"),
    .CEMUX   ("1"),
    .CLKMUX  ("CLK"),
    .LSRMUX  ("LSR"),
    .REGSET  ("RESET"),
    .SRMODE  ("ASYNC")
  ) u_input (
    .CLK  (clk),
    .LSR  (1'bx),
    .CE   (1'bx),
    .DI   (pin_in),
    .M    (1'bx),
    .Q    (in_q)
  );

  (* syn_useioff, ioff_dir = "output" *)
  TRELLIS_FF #(
    .GSR     ("DISABLED"),
    .CEMUX   ("1"),
    .CLKMUX  ("INV"),
    .LSRMUX  ("LSR"),
    .REGSET  ("RESET"),
    .SRMODE  ("ASYNC")
  ) u_output (
    .CLK  (clk),
    .LSR  (clear),
    .CE   (1'bx),
    .DI   (out_d),
    .M    (1'bx),
    .Q    (out_q)
  );

  (* syn_useioff, ioff_dir = "output" *)
  TRELLIS_FF #(
    .GSR     ("DISABLED"),
    .CEMUX   ("1"),
    .CLKMUX  ("INV"),
    .LSRMUX  ("LSR"),
    .REGSET  ("SET"),
    .SRMODE  ("ASYNC")
  ) u_tristate (
    .CLK  (clk),
    .LSR  (clear),
    .CE   (1'bx),
    .DI   (!enable_d),
    .M    (1'bx),
    .Q    (tristate_q)
  );

`else

  // Behavioural model
  logic out_q;
  logic enable_q;

  // The device holds the cell clear while clear is high, from configuration
  // on, but the edge-triggered clear below acts only on a rise, so the
  // start values stand in for a clear that is high at power-up.
  initial begin
    out_q    = 1'b0;
    enable_q = 1'b0;
  end

  always_ff @(posedge clk) in_q <= pin;

  always_ff @(negedge clk or posedge clear) begin
    if (clear) begin
      out_q    <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      out_q    <= out_d;
      enable_q <= enable_d;
    end
  end

  assign pin = enable_q ? out_q : 1'bz;

`endif

endmodule
