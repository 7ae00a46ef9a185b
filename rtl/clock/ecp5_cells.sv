// ----------------------------------------------------------------------------
// ecp5_cells.sv : black boxes of the ECP5 primitives in use
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// read_slang does not see the cell library that synth_ecp5 loads, so the
// primitives are declared here with the parameters this design sets.
`ifdef SYNTHESIS

(* blackbox *)
module EHXPLLL #(
  parameter int CLKI_DIV         = 1,
  parameter int CLKFB_DIV        = 1,
  parameter int CLKOP_DIV        = 8,
  parameter int CLKOS_DIV        = 8,
  parameter int CLKOS2_DIV       = 8,
  parameter int CLKOS3_DIV       = 8,
  parameter     CLKOP_ENABLE     = "ENABLED",
  parameter     CLKOS_ENABLE     = "DISABLED",
  parameter     CLKOS2_ENABLE    = "DISABLED",
  parameter     CLKOS3_ENABLE    = "DISABLED",
  parameter int CLKOP_CPHASE     = 0,
  parameter int CLKOS_CPHASE     = 0,
  parameter int CLKOS2_CPHASE    = 0,
  parameter int CLKOS3_CPHASE    = 0,
  parameter int CLKOP_FPHASE     = 0,
  parameter int CLKOS_FPHASE     = 0,
  parameter int CLKOS2_FPHASE    = 0,
  parameter int CLKOS3_FPHASE    = 0,
  parameter     FEEDBK_PATH      = "CLKOP",
  parameter     OUTDIVIDER_MUXA  = "DIVA",
  parameter     OUTDIVIDER_MUXB  = "DIVB",
  parameter     OUTDIVIDER_MUXC  = "DIVC",
  parameter     OUTDIVIDER_MUXD  = "DIVD",
  parameter     STDBY_ENABLE     = "DISABLED",
  parameter     DPHASE_SOURCE    = "DISABLED",
  parameter     PLLRST_ENA       = "DISABLED",
  parameter     INTFB_WAKE       = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);
endmodule

(* blackbox *)
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
endmodule

(* blackbox *)
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
endmodule

(* blackbox *)
module DELAYG #(
  parameter     DEL_MODE  = "USER_DEFINED",
  parameter int DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);
endmodule

`endif
