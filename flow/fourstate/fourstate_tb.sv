// ============================================================================
// fourstate_tb.sv : unknown control outputs after card reset
// ============================================================================

`timescale 1ns / 1ps

`ifndef FOURSTATE_HOLD_LOG2
`define FOURSTATE_HOLD_LOG2 8
`endif

`ifndef FOURSTATE_CLEAR_WORDS
`define FOURSTATE_CLEAR_WORDS 524288
`endif

`ifndef FOURSTATE_LIMIT_US
`define FOURSTATE_LIMIT_US 6000
`endif

module fourstate_tb;

  // ==========================================================================
  // Board
  // ==========================================================================
  logic osc_25     = 1'b0;
  logic card_rst_n = 1'b0;

  always #20.0 osc_25 = !osc_25;

  // Receive clocks run with the lines idle, each on its own phase
  logic [3:0] n6_rxc = '0;
  logic [3:0] n3_rxc = '0;

  for (genvar p = 0; p < 4; p++) begin : g_rxc
    initial begin
      #(1.0 + 0.731 * p);
      forever #4.0 n6_rxc[p] = !n6_rxc[p];
    end
    initial begin
      #(3.3 + 0.613 * p);
      forever #4.0 n3_rxc[p] = !n3_rxc[p];
    end
  end

  wire [3:0]  n6_rx_ctl = '0;
  wire [15:0] n6_rxd    = '0;
  wire [3:0]  n3_rx_ctl = '0;
  wire [15:0] n3_rxd    = '0;

  wire [3:0]  n6_txc, n6_tx_ctl, n3_txc, n3_tx_ctl;
  wire [15:0] n6_txd, n3_txd;
  wire        n6_mdc, n3_mdc;
  wire [3:0]  n6_phy_rst_n, n3_phy_rst_n;
  wire        sram_clk;
  wire [19:0] sram_a;
  wire [35:0] sram_dq;
  wire [3:0]  sram_bw_n;
  wire        sram_we_n, sram_ce_n, sram_oe_n, sram_adv_ld, sram_cen_n, sram_zz;
  wire        irq_n;
  wire [3:0]  led;

  // Board pull-ups on MDIO and on the idle quad-SPI lines
  tri1        n6_mdio, n3_mdio;
  tri1 [3:0]  qspi_io;
  wire        qspi_sclk = 1'b0;
  wire        qspi_cs_n = 1'b1;

  upf_top #(.HOLD_LOG2(`FOURSTATE_HOLD_LOG2), .CLEAR_WORDS(`FOURSTATE_CLEAR_WORDS)) dut (.*);

  sram_nobl sram (.*);

  // ==========================================================================
  // Checked outputs
  // ==========================================================================
  // Control pins must be 0 or 1. The SRAM data bus floats between accesses
  // and the model reads never-written words as X, so write data there is
  // left to the SRAM model, which counts an unknown write as a protocol error.
  localparam int CONTROLS = 42;

  wire [CONTROLS-1:0] control = {n6_tx_ctl, n6_txc, n3_tx_ctl, n3_txc,
                                 n6_phy_rst_n, n3_phy_rst_n, n6_mdc, n3_mdc, irq_n, led,
                                 sram_clk, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_ld,
                                 sram_cen_n, sram_zz, sram_bw_n};
  wire [51:0] address_and_data = {sram_a, n6_txd, n3_txd};

  // Listed from the top bit of control down
  string control_names [CONTROLS] = '{
    "n6_tx_ctl[3]", "n6_tx_ctl[2]", "n6_tx_ctl[1]", "n6_tx_ctl[0]",
    "n6_txc[3]", "n6_txc[2]", "n6_txc[1]", "n6_txc[0]",
    "n3_tx_ctl[3]", "n3_tx_ctl[2]", "n3_tx_ctl[1]", "n3_tx_ctl[0]",
    "n3_txc[3]", "n3_txc[2]", "n3_txc[1]", "n3_txc[0]",
    "n6_phy_rst_n[3]", "n6_phy_rst_n[2]", "n6_phy_rst_n[1]", "n6_phy_rst_n[0]",
    "n3_phy_rst_n[3]", "n3_phy_rst_n[2]", "n3_phy_rst_n[1]", "n3_phy_rst_n[0]",
    "n6_mdc", "n3_mdc", "irq_n", "led[3]", "led[2]", "led[1]", "led[0]",
    "sram_clk", "sram_ce_n", "sram_we_n", "sram_oe_n", "sram_adv_ld",
    "sram_cen_n", "sram_zz", "sram_bw_n[3]", "sram_bw_n[2]", "sram_bw_n[1]", "sram_bw_n[0]"};

  bit          checking = 1'b0;
  int unsigned checks   = 0;
  int unsigned unknown_control [CONTROLS];
  int unsigned unknown_address = 0;
  int unsigned unknown_txd     = 0;
  int unsigned unknown_dq      = 0;
  int unsigned unknown_mdio    = 0;
  int unsigned unknown_qspi    = 0;
  realtime     first_seen [CONTROLS];

  initial foreach (unknown_control[i]) unknown_control[i] = 0;

  // Checked when checking starts and at every change after it, so a pin that
  // stays unknown is caught as well as one that goes unknown later
  task automatic check_pins();
    checks++;
    for (int i = 0; i < CONTROLS; i++)
      if (control[CONTROLS-1-i] !== 1'b0 && control[CONTROLS-1-i] !== 1'b1) begin
        if (unknown_control[i] == 0) first_seen[i] = $realtime;
        unknown_control[i]++;
      end
    if ($isunknown(sram_a)) unknown_address++;
    if ($isunknown({n6_txd, n3_txd})) unknown_txd++;
    for (int i = 0; i < 36; i++)
      if (sram_dq[i] === 1'bx) begin
        unknown_dq++;
        break;
      end
    if ($isunknown({n6_mdio, n3_mdio})) unknown_mdio++;
    if ($isunknown(qspi_io)) unknown_qspi++;
  endtask

  always @(control, address_and_data, sram_dq, n6_mdio, n3_mdio, qspi_io)
    if (checking) check_pins();

  // ==========================================================================
  // Sequence
  // ==========================================================================
  realtime reset_end;
  bit      table_ready_seen;
  int      failures;

  initial begin
    failures = 0;
    $display("fourstate: HOLD_LOG2 = %0d (the shipped image holds card reset for 2^18 oscillator cycles)",
             `FOURSTATE_HOLD_LOG2);
    if (`FOURSTATE_CLEAR_WORDS != 524288)
      $display("fourstate: CLEAR_WORDS overridden to %0d (the shipped image clears 524288 words)",
               `FOURSTATE_CLEAR_WORDS);
    else
      $display("fourstate: CLEAR_WORDS as shipped, 524288 words");

    $display("fourstate: sram_dq may float, qspi_io and MDIO float onto board pull-ups, every other output must be 0 or 1");

    #1000.0 card_rst_n = 1'b1;

    // Reset ends when every clock domain has left it
    fork
      wait (dut.rst_card === 1'b0 && dut.rst_core === 1'b0 && dut.rst_sram === 1'b0 && dut.rst_tx === 1'b0);
      #(40.0 * (2.0 ** `FOURSTATE_HOLD_LOG2) + 200_000.0);
    join_any
    disable fork;
    if (dut.rst_card !== 1'b0 || dut.rst_core !== 1'b0 || dut.rst_sram !== 1'b0 || dut.rst_tx !== 1'b0) begin
      $display("fourstate: FAIL, domain resets still asserted at %0.1f us (card %b core %b sram %b tx %b)",
               $realtime / 1000.0, dut.rst_card, dut.rst_core, dut.rst_sram, dut.rst_tx);
      $finish;
    end
    reset_end = $realtime;
    $display("fourstate: domain resets released at %0.1f us", reset_end / 1000.0);

    // Four edges of the slowest card clock for the reset synchronizers
    #(200.0);
    checking = 1'b1;
    check_pins();

    // Run through the table clear and a while after it
    fork
      wait (dut.core.table_unit.table_ready === 1'b1);
      #(`FOURSTATE_LIMIT_US * 1000.0);
    join_any
    disable fork;
    table_ready_seen = dut.core.table_unit.table_ready === 1'b1;
    if (table_ready_seen)
      $display("fourstate: table clear done at %0.1f us", $realtime / 1000.0);
    #(20_000.0);
    checking = 1'b0;

    // Report
    $display("fourstate: %0d pin changes checked from %0.1f us to %0.1f us",
             checks, (reset_end + 200.0) / 1000.0, $realtime / 1000.0);
    for (int i = 0; i < CONTROLS; i++)
      if (unknown_control[i] != 0) begin
        $display("fourstate: %-16s unknown in %0d checks, first at %0.1f ns",
                 control_names[i], unknown_control[i], first_seen[i]);
        failures++;
      end
    $display("fourstate: sram_a unknown in %0d checks", unknown_address);
    $display("fourstate: n6_txd, n3_txd unknown in %0d checks", unknown_txd);
    $display("fourstate: n6_mdio, n3_mdio unknown in %0d checks", unknown_mdio);
    $display("fourstate: qspi_io unknown in %0d checks", unknown_qspi);
    $display("fourstate: sram_dq X in %0d checks (the model reads never-written words as X)", unknown_dq);
    if (unknown_address != 0 || unknown_txd != 0 || unknown_mdio != 0 || unknown_qspi != 0)
      failures++;
    if (!table_ready_seen) begin
      $display("fourstate: table clear not done within %0d us", `FOURSTATE_LIMIT_US);
      failures++;
    end
    if (sram.protocol_errors != 0 || sram.contentions != 0) begin
      $display("fourstate: SRAM model saw %0d protocol errors and %0d contentions",
               sram.protocol_errors, sram.contentions);
      failures++;
    end

    if (failures == 0) $display("fourstate: PASS");
    else               $display("fourstate: FAIL (%0d findings)", failures);
    $finish;
  end

endmodule
