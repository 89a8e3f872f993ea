// ============================================================================
// pll_tx.sv : PLL A, 125 MHz transmit clock
// ============================================================================

// Status outputs that nothing here needs are left open
/* verilator lint_off PINCONNECTEMPTY */

module pll_tx (
  input  wire  osc_25,
  output logic clk_tx,
  output logic lock
);

  // VCO 625 MHz = 25 MHz x 5 x 5
  localparam int FEEDBACK_DIV = 5;
  localparam int OUTPUT_DIV   = 5;

  logic feedback;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (FEEDBACK_DIV),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (OUTPUT_DIV),
    .CLKOP_CPHASE    (OUTPUT_DIV - 1),
    .CLKOP_FPHASE    (0)
  ) pll (
    .CLKI        (osc_25),
    .CLKFB       (feedback),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b0),
    .PHASESTEP   (1'b0),
    .PHASELOADREG(1'b0),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (1'b0),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOP       (feedback),
    .CLKOS       (),
    .CLKOS2      (),
    .CLKOS3      (),
    .LOCK        (lock),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    ()
  );

  assign clk_tx = feedback;

endmodule
