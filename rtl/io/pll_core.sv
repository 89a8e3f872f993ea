// ============================================================================
// pll_core.sv : PLL B, core and SRAM clocks
// ============================================================================

// Status outputs that nothing here needs are left open
/* verilator lint_off PINCONNECTEMPTY */

module pll_core #(
  parameter int SRAM_PHASE_DEG = 180
) (
  input  wire  osc_25,
  output logic clk_sram,
  output logic clk_core,
  output logic clk_sram_ph,
  output logic lock
);

  // VCO 450 MHz = 25 MHz x 6 x 3; clk_core is VCO / 5
  localparam int FEEDBACK_DIV = 6;
  localparam int SRAM_DIV     = 3;
  localparam int CORE_DIV     = 5;

  // Phases count from DIV - 1 in eighths of a VCO period
  localparam int PHASE_EIGHTHS = SRAM_PHASE_DEG * SRAM_DIV * 8 / 360;
  localparam int PHASE_CPHASE  = SRAM_DIV - 1 + PHASE_EIGHTHS / 8;
  localparam int PHASE_FPHASE  = PHASE_EIGHTHS % 8;

  logic feedback;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "150" *)
  (* FREQUENCY_PIN_CLKOS = "90" *)
  (* FREQUENCY_PIN_CLKOS2 = "150" *)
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
    .CLKOP_DIV       (SRAM_DIV),
    .CLKOP_CPHASE    (SRAM_DIV - 1),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (CORE_DIV),
    .CLKOS_CPHASE    (CORE_DIV - 1),
    .CLKOS_FPHASE    (0),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (SRAM_DIV),
    .CLKOS2_CPHASE   (PHASE_CPHASE),
    .CLKOS2_FPHASE   (PHASE_FPHASE)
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
    .CLKOS       (clk_core),
    .CLKOS2      (clk_sram_ph),
    .CLKOS3      (),
    .LOCK        (lock),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    ()
  );

  assign clk_sram = feedback;

endmodule
