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

  // ==========================================================================
  // Behavioural model
  // ==========================================================================
  // The testbench lowers locked through VPI and sets unlocked_mode to choose
  // what the outputs do until it raises locked again, as a PLL that has lost
  // lock may stop its outputs, send runt or stretched cycles, or run off
  // frequency.
  localparam int UNLOCKED_RUN     = 0;
  localparam int UNLOCKED_STOP    = 1;
  localparam int UNLOCKED_SHORT   = 2;
  localparam int UNLOCKED_STRETCH = 3;
  localparam int UNLOCKED_OFFSET  = 4;

  int   unlocked_mode /* verilator public_flat_rw */;
  logic running;
  int   edges_125     /* verilator public_flat_rd */;
  int   edges_100     /* verilator public_flat_rd */;

  // Each burst of six edges in every sixteen is disturbed, so a short
  // unlocked time still sees it. The offset runs both outputs 25 % fast.
  function automatic real unlocked_half(real nominal, int edges);
    case (unlocked_mode)
      UNLOCKED_SHORT:   return edges % 16 < 6 ? 0.6 : nominal;
      UNLOCKED_STRETCH: return edges % 16 < 6 ? 3.0 * nominal : nominal;
      UNLOCKED_OFFSET:  return 0.8 * nominal;
      default:          return nominal;
    endcase
  endfunction

  initial begin
    unlocked_mode = UNLOCKED_RUN;
    running       = 1'b0;
    locked        = 1'b0;
    repeat (4) @(posedge reference_clk);
    running = 1'b1;
    repeat (4) @(posedge reference_clk);
    locked = 1'b1;
  end

  // tx_clk
  initial begin
    clk_125   = 1'b0;
    edges_125 = 0;
    wait (running);
    forever begin
      if (!locked && unlocked_mode == UNLOCKED_STOP)
        wait (locked || unlocked_mode != UNLOCKED_STOP);
      if (locked) begin
        edges_125 = 0;
        #4.0;
      end else begin
        #(unlocked_half(4.0, edges_125));
        edges_125++;
      end
      clk_125 = !clk_125;
    end
  end

  // core_clk
  initial begin
    clk_100   = 1'b0;
    edges_100 = 0;
    wait (running);
    forever begin
      if (!locked && unlocked_mode == UNLOCKED_STOP)
        wait (locked || unlocked_mode != UNLOCKED_STOP);
      if (locked) begin
        edges_100 = 0;
        #5.0;
      end else begin
        #(unlocked_half(5.0, edges_100));
        edges_100++;
      end
      clk_100 = !clk_100;
    end
  end

`endif

endmodule
