// ----------------------------------------------------------------------------
// ecp5_models.v : stand-in models of PLL, DDR, delay, EBR and FF
// ----------------------------------------------------------------------------
// The cell library installed with yosys declares the PLL, DDR, delay and EBR
// primitives as black boxes only. The models below stand in for them in
// netlist simulation and follow the behavioural models of rtl/clock, so the
// netlist and the RTL see the same pin timing. Their registers start unknown.
`timescale 1ns/1ps

// ============================================================================
// TRELLIS_FF
// ============================================================================
// Same function as the installed model, written without generate blocks.
// Icarus elaborates a generate block once per instance against every scope
// the block has produced, which takes over 20 minutes for this netlist.
// With POWER_UP_X the flip-flop starts unknown instead of at its set or
// reset value, so that only the reset can define it.
module TRELLIS_FF (
  input      CLK,
  input      LSR,
  input      CE,
  input      DI,
  input      M,
  output reg Q
);
  parameter         GSR     = "ENABLED";
  parameter [127:0] CEMUX   = "1";
  parameter         CLKMUX  = "CLK";
  parameter         LSRMUX  = "LSR";
  parameter         SRMODE  = "LSR_OVER_CE";
  parameter         REGSET  = "RESET";
  parameter [127:0] LSRMODE = "LSR";

  wire muxce  = CEMUX == "1"   ? 1'b1 :
                CEMUX == "0"   ? 1'b0 :
                CEMUX == "INV" ? ~CE  : CE;
  wire muxlsr = LSRMUX == "INV" ? ~LSR : LSR;
  wire muxclk = CLKMUX == "INV" ? ~CLK : CLK;
  wire srval  = LSRMODE == "PRLD" ? M : REGSET == "SET";

  // A constant low set or reset term never triggers the block
  wire async_lsr = SRMODE == "ASYNC" ? muxlsr : 1'b0;

`ifdef POWER_UP_X
  initial Q = 1'bx;
`else
  initial Q = srval;
`endif

  always @(posedge muxclk or posedge async_lsr)
    if (muxlsr)
      Q <= srval;
    else if (muxce)
      Q <= DI;
endmodule

// ============================================================================
// EHXPLLL
// ============================================================================
// Output periods follow the dividers, with CLKOP as the feedback path. The
// outputs run from the first reference edge and LOCK rises after 16
// reference cycles, so logic held in reset sees clocks as on the device.
module EHXPLLL (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output reg LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);
  parameter CLKI_DIV         = 1;
  parameter CLKFB_DIV        = 1;
  parameter CLKOP_DIV        = 8;
  parameter CLKOS_DIV        = 8;
  parameter CLKOS2_DIV       = 8;
  parameter CLKOS3_DIV       = 8;
  parameter CLKOP_ENABLE     = "ENABLED";
  parameter CLKOS_ENABLE     = "DISABLED";
  parameter CLKOS2_ENABLE    = "DISABLED";
  parameter CLKOS3_ENABLE    = "DISABLED";
  parameter CLKOP_CPHASE     = 0;
  parameter CLKOS_CPHASE     = 0;
  parameter CLKOS2_CPHASE    = 0;
  parameter CLKOS3_CPHASE    = 0;
  parameter CLKOP_FPHASE     = 0;
  parameter CLKOS_FPHASE     = 0;
  parameter CLKOS2_FPHASE    = 0;
  parameter CLKOS3_FPHASE    = 0;
  parameter FEEDBK_PATH      = "CLKOP";
  parameter CLKOP_TRIM_POL   = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL   = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA  = "DIVA";
  parameter OUTDIVIDER_MUXB  = "DIVB";
  parameter OUTDIVIDER_MUXC  = "DIVC";
  parameter OUTDIVIDER_MUXD  = "DIVD";
  parameter PLL_LOCK_MODE    = 0;
  parameter PLL_LOCK_DELAY   = 200;
  parameter STDBY_ENABLE     = "DISABLED";
  parameter REFIN_RESET      = "DISABLED";
  parameter SYNC_ENABLE      = "DISABLED";
  parameter INT_LOCK_STICKY  = "ENABLED";
  parameter DPHASE_SOURCE    = "DISABLED";
  parameter PLLRST_ENA       = "DISABLED";
  parameter INTFB_WAKE       = "DISABLED";

  localparam LOCK_CYCLES = 16;

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  // Reference period
  realtime reference_period;
  realtime last_edge;
  realtime vco_period;
  integer  reference_edges;

  initial begin
    CLKOP  = 1'b0;
    CLKOS  = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK   = 1'b0;
    reference_edges = 0;
    @(posedge CLKI) last_edge = $realtime;
    @(posedge CLKI) reference_period = $realtime - last_edge;

    if (FEEDBK_PATH != "CLKOP") begin
      $display("EHXPLLL %m: feedback path %0s is not modelled", FEEDBK_PATH);
      $finish(1);
    end
    vco_period = reference_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
    $display("EHXPLLL %m: CLKOP %0.3f MHz, CLKOS %0.3f MHz",
             1000.0 / (vco_period * CLKOP_DIV), 1000.0 / (vco_period * CLKOS_DIV));

    fork
      forever #(vco_period * CLKOP_DIV / 2.0) CLKOP = !CLKOP;
      if (CLKOS_ENABLE == "ENABLED")
        forever #(vco_period * CLKOS_DIV / 2.0) CLKOS = !CLKOS;
      if (CLKOS2_ENABLE == "ENABLED")
        forever #(vco_period * CLKOS2_DIV / 2.0) CLKOS2 = !CLKOS2;
      if (CLKOS3_ENABLE == "ENABLED")
        forever #(vco_period * CLKOS3_DIV / 2.0) CLKOS3 = !CLKOS3;
    join_none

    repeat (LOCK_CYCLES) @(posedge CLKI);
    LOCK = 1'b1;
  end
endmodule

// ============================================================================
// IDDRX1F
// ============================================================================
// The rising sample and the falling sample after it leave together on the
// next rising edge.
module IDDRX1F (
  input      D,
  input      SCLK,
  input      RST,
  output reg Q0,
  output reg Q1
);
  parameter GSR = "ENABLED";

  reg rise;
  reg fall;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise <= 1'b0;
      Q0   <= 1'b0;
      Q1   <= 1'b0;
    end else begin
      rise <= D;
      Q0   <= rise;
      Q1   <= fall;
    end

  always @(negedge SCLK or posedge RST)
    if (RST)
      fall <= 1'b0;
    else
      fall <= D;
endmodule

// ============================================================================
// ODDRX1F
// ============================================================================
// D0 is sent while SCLK is high and D1 while it is low, both taken on the
// rising edge.
module ODDRX1F (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);
  parameter GSR = "ENABLED";

  reg rise;
  reg fall;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise <= 1'b0;
      fall <= 1'b0;
    end else begin
      rise <= D0;
      fall <= D1;
    end

  assign Q = SCLK ? rise : fall;
endmodule

// ============================================================================
// DELAYG
// ============================================================================
// No delay, as in the RTL model. The testbench centres RXC in the data eye.
module DELAYG (
  input  A,
  output Z
);
  parameter DEL_MODE  = "USER_DEFINED";
  parameter DEL_VALUE = 0;

  assign Z = A;
endmodule

// ============================================================================
// DELAYF
// ============================================================================
// No delay, as in the RTL model. The tap count follows LOADN and the falling
// edge of MOVE, and CFLAG is high at either end of the range.
module DELAYF (
  input      A,
  input      LOADN,
  input      MOVE,
  input      DIRECTION,
  output     Z,
  output     CFLAG
);
  parameter DEL_MODE  = "USER_DEFINED";
  parameter DEL_VALUE = 0;

  reg [6:0] taps;

  assign Z     = A;
  assign CFLAG = taps == 7'd0 || taps == 7'd127;

  always @(negedge MOVE or negedge LOADN) begin
    if (!LOADN)
      taps <= DEL_VALUE;
    else if (DIRECTION)
      taps <= taps - (taps != 7'd0);
    else
      taps <= taps + (taps != 7'd127);
  end
endmodule

// ============================================================================
// DP16KD
// ============================================================================
// Widths 1 to 18 on each port, or 36 as a pseudo dual port that writes
// through port A and reads through port B. Contents and outputs start
// unknown, so nothing may rely on the EBR state after configuration, and a
// non-zero INITVAL stops the run.
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
  input  ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
  input  ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A        = 18;
  parameter DATA_WIDTH_B        = 18;
  parameter REGMODE_A           = "NOREG";
  parameter REGMODE_B           = "NOREG";
  parameter RESETMODE           = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A          = "0b000";
  parameter CSDECODE_B          = "0b000";
  parameter WRITEMODE_A         = "NORMAL";
  parameter WRITEMODE_B         = "NORMAL";
  parameter GSR                 = "ENABLED";
  parameter INIT_DATA           = "STATIC";
  parameter WID                 = 0;
  parameter CLKAMUX             = "CLKA";
  parameter CLKBMUX             = "CLKB";
  parameter CEAMUX              = "CEA";
  parameter CEBMUX              = "CEB";
  parameter OCEAMUX             = "OCEA";
  parameter OCEBMUX             = "OCEB";
  parameter WEAMUX              = "WEA";
  parameter WEBMUX              = "WEB";
  parameter RSTAMUX             = "RSTA";
  parameter RSTBMUX             = "RSTB";
  parameter INITVAL_00 = 320'h0;
  parameter INITVAL_01 = 320'h0;
  parameter INITVAL_02 = 320'h0;
  parameter INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0;
  parameter INITVAL_05 = 320'h0;
  parameter INITVAL_06 = 320'h0;
  parameter INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0;
  parameter INITVAL_09 = 320'h0;
  parameter INITVAL_0A = 320'h0;
  parameter INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0;
  parameter INITVAL_0D = 320'h0;
  parameter INITVAL_0E = 320'h0;
  parameter INITVAL_0F = 320'h0;
  parameter INITVAL_10 = 320'h0;
  parameter INITVAL_11 = 320'h0;
  parameter INITVAL_12 = 320'h0;
  parameter INITVAL_13 = 320'h0;
  parameter INITVAL_14 = 320'h0;
  parameter INITVAL_15 = 320'h0;
  parameter INITVAL_16 = 320'h0;
  parameter INITVAL_17 = 320'h0;
  parameter INITVAL_18 = 320'h0;
  parameter INITVAL_19 = 320'h0;
  parameter INITVAL_1A = 320'h0;
  parameter INITVAL_1B = 320'h0;
  parameter INITVAL_1C = 320'h0;
  parameter INITVAL_1D = 320'h0;
  parameter INITVAL_1E = 320'h0;
  parameter INITVAL_1F = 320'h0;
  parameter INITVAL_20 = 320'h0;
  parameter INITVAL_21 = 320'h0;
  parameter INITVAL_22 = 320'h0;
  parameter INITVAL_23 = 320'h0;
  parameter INITVAL_24 = 320'h0;
  parameter INITVAL_25 = 320'h0;
  parameter INITVAL_26 = 320'h0;
  parameter INITVAL_27 = 320'h0;
  parameter INITVAL_28 = 320'h0;
  parameter INITVAL_29 = 320'h0;
  parameter INITVAL_2A = 320'h0;
  parameter INITVAL_2B = 320'h0;
  parameter INITVAL_2C = 320'h0;
  parameter INITVAL_2D = 320'h0;
  parameter INITVAL_2E = 320'h0;
  parameter INITVAL_2F = 320'h0;
  parameter INITVAL_30 = 320'h0;
  parameter INITVAL_31 = 320'h0;
  parameter INITVAL_32 = 320'h0;
  parameter INITVAL_33 = 320'h0;
  parameter INITVAL_34 = 320'h0;
  parameter INITVAL_35 = 320'h0;
  parameter INITVAL_36 = 320'h0;
  parameter INITVAL_37 = 320'h0;
  parameter INITVAL_38 = 320'h0;
  parameter INITVAL_39 = 320'h0;
  parameter INITVAL_3A = 320'h0;
  parameter INITVAL_3B = 320'h0;
  parameter INITVAL_3C = 320'h0;
  parameter INITVAL_3D = 320'h0;
  parameter INITVAL_3E = 320'h0;
  parameter INITVAL_3F = 320'h0;

  localparam [20479:0] INITVAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C,
    INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34,
    INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C,
    INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24,
    INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C,
    INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14,
    INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C,
    INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04,
    INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                     ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                     ADB3, ADB2, ADB1, ADB0};
  wire        select_a = {CSA2, CSA1, CSA0} == csdecode(CSDECODE_A);
  wire        select_b = {CSB2, CSB1, CSB0} == csdecode(CSDECODE_B);

  reg  [17:0] out_a;
  reg  [17:0] out_b;
  reg  [17:0] memory [0:1023];

  // output registers, enabled by OCE, when REGMODE is OUTREG
  reg  [17:0] held_a;
  reg  [17:0] held_b;

  always @(posedge CLKA)
    if (RSTA && RESETMODE == "SYNC")
      held_a <= '0;
    else if (OCEA)
      held_a <= out_a;

  always @(posedge CLKB)
    if (RSTB && RESETMODE == "SYNC")
      held_b <= '0;
    else if (OCEB)
      held_b <= out_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = REGMODE_A == "OUTREG" ? held_a : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = REGMODE_B == "OUTREG" ? held_b : out_b;

  function automatic [2:0] csdecode(input [39:0] text);
    csdecode = {text[16], text[8], text[0]};
  endfunction

  function automatic legal_width(input integer width);
    legal_width = width == 1 || width == 2 || width == 4 || width == 9
               || width == 18 || width == 36;
  endfunction

  // Setup
  initial begin
    if (INITVAL != 20480'h0) begin
      $display("ERROR: DP16KD %m: initial contents are not modelled");
      $finish;
    end
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG")
        || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")
        || (RESETMODE != "ASYNC" && RESETMODE != "SYNC")
        || (DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36)
        || !legal_width(DATA_WIDTH_A) || !legal_width(DATA_WIDTH_B)) begin
      $display("ERROR: DP16KD %m: configuration %0d/%0d %0s %0s %0s is not modelled",
               DATA_WIDTH_A, DATA_WIDTH_B, REGMODE_A, REGMODE_B, RESETMODE);
      $finish;
    end
  end

  // Narrow ports leave the parity bits out
  task automatic write_port(input integer width, input [13:0] address, input [17:0] data);
    integer i;
    integer d;
    case (width)
      18: begin
        if (address[0]) memory[address[13:4]][8:0]  = data[8:0];
        if (address[1]) memory[address[13:4]][17:9] = data[17:9];
      end
      9: begin
        if (address[3]) memory[address[13:4]][17:9] = data[8:0];
        else            memory[address[13:4]][8:0]  = data[8:0];
      end
      default:
        for (i = 0; i < width; i = i + 1) begin
          d = (address >> $clog2(width)) * width + i;
          memory[d / 16][d % 16 + d % 16 / 8] = data[i];
        end
    endcase
  endtask

  function automatic [17:0] read_port(input integer width, input [13:0] address);
    integer i;
    integer d;
    read_port = '0;
    case (width)
      18: read_port = memory[address[13:4]];
      9:  read_port[8:0] = address[3] ? memory[address[13:4]][17:9] : memory[address[13:4]][8:0];
      default:
        for (i = 0; i < width; i = i + 1) begin
          d = (address >> $clog2(width)) * width + i;
          read_port[i] = memory[d / 16][d % 16 + d % 16 / 8];
        end
    endcase
  endfunction

  // ==========================================================================
  // Pseudo dual port, 512 x 36
  // ==========================================================================
  if (DATA_WIDTH_A == 36) begin : g_wide
    always @(posedge CLKA)
      if (CEA && WEA && select_a) begin
        if (ada[0]) memory[{ada[13:5], 1'b0}][8:0]  <= dia[8:0];
        if (ada[1]) memory[{ada[13:5], 1'b0}][17:9] <= dia[17:9];
        if (ada[2]) memory[{ada[13:5], 1'b1}][8:0]  <= dib[8:0];
        if (ada[3]) memory[{ada[13:5], 1'b1}][17:9] <= dib[17:9];
      end

    always @(posedge CLKB or posedge RSTB)
      if (RSTB) begin
        out_a <= '0;
        out_b <= '0;
      end else if (CEB && select_b) begin
        out_a <= memory[{adb[13:5], 1'b0}];
        out_b <= memory[{adb[13:5], 1'b1}];
      end

  // ==========================================================================
  // True dual port
  // ==========================================================================
  end else begin : g_narrow
    always @(posedge CLKA or posedge RSTA)
      if (RSTA)
        out_a <= '0;
      else if (CEA && select_a) begin
        if (!WEA)
          out_a <= read_port(DATA_WIDTH_A, ada);
        else if (WRITEMODE_A == "READBEFOREWRITE")
          out_a <= read_port(DATA_WIDTH_A, ada);
        if (WEA)
          write_port(DATA_WIDTH_A, ada, dia);
        if (WEA && WRITEMODE_A == "WRITETHROUGH")
          out_a <= read_port(DATA_WIDTH_A, ada);
      end

    always @(posedge CLKB or posedge RSTB)
      if (RSTB)
        out_b <= '0;
      else if (CEB && select_b) begin
        if (!WEB)
          out_b <= read_port(DATA_WIDTH_B, adb);
        else if (WRITEMODE_B == "READBEFOREWRITE")
          out_b <= read_port(DATA_WIDTH_B, adb);
        if (WEB)
          write_port(DATA_WIDTH_B, adb, dib);
        if (WEB && WRITEMODE_B == "WRITETHROUGH")
          out_b <= read_port(DATA_WIDTH_B, adb);
      end
  end
endmodule
