// ----------------------------------------------------------------------------
// ecp5_pll.sv : EHXPLLL, 25 MHz in, 125 and 100 MHz out
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ecp5_pll (
  input  logic reference_clk,
  output logic clk_125,
  output logic clk_100,
  output logic locked
);

`ifdef SYNTHESIS

  // VCO 25 MHz x 5 x 4 = 500 MHz, feedback from CLKOP
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "100" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV         (1),
    .CLKFB_DIV        (5),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (4),
    .CLKOP_CPHASE     (3),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (5),
    .CLKOS_CPHASE     (4),
    .CLKOS_FPHASE     (0),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED")
  ) u_pll (
    .CLKI          (reference_clk),
    .CLKFB         (clk_125),
    .PHASESEL1     (1'b0),
    .PHASESEL0     (1'b0),
    .PHASEDIR      (1'b1),
    .PHASESTEP     (1'b1),
    .PHASELOADREG  (1'b1),
    .STDBY         (1'b0),
    .PLLWAKESYNC   (1'b0),
    .RST           (1'b0),
    .ENCLKOP       (1'b0),
    .ENCLKOS       (1'b0),
    .ENCLKOS2      (1'b0),
    .ENCLKOS3      (1'b0),
    .CLKOP         (clk_125),
    .CLKOS         (clk_100),
    .CLKOS2        (),
    .CLKOS3        (),
    .LOCK          (locked),
    .INTLOCK       (),
    .REFCLK        (),
    .CLKINTFB      ()
  );

`else

  // Behavioural model
  initial begin
    clk_125 = 1'b0;
    clk_100 = 1'b0;
    locked  = 1'b0;
    repeat (4) @(posedge reference_clk);
    fork
      forever #4.0 clk_125 = !clk_125;
      forever #5.0 clk_100 = !clk_100;
    join_none
    repeat (4) @(posedge reference_clk);
    locked = 1'b1;
  end

`endif

endmodule
