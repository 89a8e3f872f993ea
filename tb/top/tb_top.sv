// ============================================================================
// tb_top.sv : top-level testbench of the card
// ============================================================================

`timescale 1ns / 1fs

`ifndef TB_METER
`define TB_METER dut.core.meters
`endif

`ifndef TB_TABLE
`define TB_TABLE dut.core.table_unit
`endif

`ifndef TB_HOLD_LOG2
`define TB_HOLD_LOG2 8
`endif

module tb_top;

  import tb_regs_pkg::*;
  import tb_frame_pkg::*;
  import tb_model_pkg::*;

  // ==========================================================================
  // Oscillator and card reset
  // ==========================================================================
  logic osc_25     = 0;
  logic card_rst_n = 0;

  always #20.0 osc_25 = ~osc_25;

  // ==========================================================================
  // Pins
  // ==========================================================================
  wire [3:0]  n6_rxc, n6_rx_ctl, n6_txc, n6_tx_ctl;
  wire [15:0] n6_rxd, n6_txd;
  wire [3:0]  n3_rxc, n3_rx_ctl, n3_txc, n3_tx_ctl;
  wire [15:0] n3_rxd, n3_txd;
  wire        n6_mdc, n3_mdc;
  tri1        n6_mdio, n3_mdio;
  wire [3:0]  n6_phy_rst_n, n3_phy_rst_n;
  wire        sram_clk;
  wire [19:0] sram_a;
  wire [35:0] sram_dq;
  wire [3:0]  sram_bw_n;
  wire        sram_we_n, sram_ce_n, sram_oe_n, sram_adv_ld, sram_cen_n, sram_zz;
  wire        qspi_sclk, qspi_cs_n;
  wire [3:0]  qspi_io;
  wire        irq_n;
  wire [3:0]  led;

  // The reset hold is shortened from 2^18 oscillator cycles to keep card
  // resets cheap in simulation. With TB_CLEAR_WORDS the table clear is also
  // cut to its first words, and the SRAM model reads never-written words as
  // zero (invalid slots), so the table still starts empty.
`ifdef TB_STUB
  upf_top dut (.*);
`elsif TB_CLEAR_WORDS
  upf_top #(.HOLD_LOG2(`TB_HOLD_LOG2), .CLEAR_WORDS(`TB_CLEAR_WORDS)) dut (.*);
`else
  upf_top #(.HOLD_LOG2(`TB_HOLD_LOG2)) dut (.*);
`endif

  // ==========================================================================
  // PHYs
  // ==========================================================================
  // Start phases are spread so that no two receive clocks share edges.
  for (genvar p = 0; p < 4; p++) begin : g_n6
    rgmii_phy #(.PORT(p), .START_NS(1.0 + 0.731 * p)) phy (
      .rxc(n6_rxc[p]), .rxd(n6_rxd[4*p +: 4]), .rx_ctl(n6_rx_ctl[p]),
      .txc(n6_txc[p]), .txd(n6_txd[4*p +: 4]), .tx_ctl(n6_tx_ctl[p]));

    initial forever begin
      tb_frame frame;
      phy.next_received(frame);
      frame.port = p;
      arrivals.push_back(frame);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_n3
    rgmii_phy #(.PORT(4 + p), .START_NS(3.3 + 0.613 * p)) phy (
      .rxc(n3_rxc[p]), .rxd(n3_rxd[4*p +: 4]), .rx_ctl(n3_rx_ctl[p]),
      .txc(n3_txc[p]), .txd(n3_txd[4*p +: 4]), .tx_ctl(n3_tx_ctl[p]));

    initial forever begin
      tb_frame frame;
      phy.next_received(frame);
      frame.port = 4 + p;
      arrivals.push_back(frame);
    end
  end

  // Frames from all transmit sides are checked by one process
  tb_frame arrivals[$];

  initial forever begin
    tb_frame frame;
    wait (arrivals.size() > 0);
    frame = arrivals.pop_front();
    pin_frame_out(frame);
    if (loopback) begin
      loopback_frame(frame.port, frame);
    end else begin
      wire_frames[frame.port]++;
      wire_bytes[frame.port] += frame.data.size() + 4;
      if (frame.port < 4 || marked_serial(frame.data, 0, TB_N3_MARK) >= 0) ul_out_frame(frame.port, frame);
      else sb_n3_frame(frame.port - 4, frame);
    end
  end

  // ==========================================================================
  // SRAM and quad-SPI host
  // ==========================================================================
`ifndef TB_NO_SRAM
`ifdef TB_CLEAR_WORDS
  sram_nobl #(.INIT(1'b1)) sram (.*);
`else
  sram_nobl sram (.*);
`endif
`endif

  qspi_host host (.sclk(qspi_sclk), .cs_n(qspi_cs_n), .io(qspi_io));

  // ==========================================================================
  // Results
  // ==========================================================================
  int    errors      = 0;
  int    passed      = 0;
  int    failed      = 0;
  string test_name   = "";
  int    error_limit = 20;
  int    checks      = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= error_limit) $display("[%0t] ERROR %s: %s", $realtime, test_name, text);
    $fflush();
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s: %s", $realtime, test_name, text);
    $fflush();
  endfunction

  function automatic int model_errors();
    return g_n6[0].phy.errors + g_n6[1].phy.errors + g_n6[2].phy.errors + g_n6[3].phy.errors +
           g_n3[0].phy.errors + g_n3[1].phy.errors + g_n3[2].phy.errors + g_n3[3].phy.errors +
           host.errors;
  endfunction

  // ==========================================================================
  // PHY access by port number
  // ==========================================================================
  function automatic void phy_send(int port, tb_frame frame);
    case (port)
      0: g_n6[0].phy.send(frame);
      1: g_n6[1].phy.send(frame);
      2: g_n6[2].phy.send(frame);
      3: g_n6[3].phy.send(frame);
      4: g_n3[0].phy.send(frame);
      5: g_n3[1].phy.send(frame);
      6: g_n3[2].phy.send(frame);
      7: g_n3[3].phy.send(frame);
      default: $fatal(1, "no port %0d", port);
    endcase
  endfunction

  // One function reads every PHY, because the simulator copies each call of
  // a function into its caller.
  function automatic void phy_backlogs(output int counts[8]);
    counts[0] = g_n6[0].phy.backlog();
    counts[1] = g_n6[1].phy.backlog();
    counts[2] = g_n6[2].phy.backlog();
    counts[3] = g_n6[3].phy.backlog();
    counts[4] = g_n3[0].phy.backlog();
    counts[5] = g_n3[1].phy.backlog();
    counts[6] = g_n3[2].phy.backlog();
    counts[7] = g_n3[3].phy.backlog();
  endfunction

  function automatic int phy_backlog(int port);
    int counts[8];
    phy_backlogs(counts);
    return counts[port & 7];
  endfunction

  // RXC lags RXD by this much at the pins (the PHY's receive delay); zero
  // gives data and clock edges at the same instant.
  initial begin
    real lead;
    if ($value$plusargs("rx_lead_ns=%f", lead)) begin
      g_n6[0].phy.data_lead_ns = lead;
      g_n6[1].phy.data_lead_ns = lead;
      g_n6[2].phy.data_lead_ns = lead;
      g_n6[3].phy.data_lead_ns = lead;
      g_n3[0].phy.data_lead_ns = lead;
      g_n3[1].phy.data_lead_ns = lead;
      g_n3[2].phy.data_lead_ns = lead;
      g_n3[3].phy.data_lead_ns = lead;
    end
  end

  function automatic void phy_ppm(int port, real ppm);
    case (port)
      0: g_n6[0].phy.set_ppm(ppm);
      1: g_n6[1].phy.set_ppm(ppm);
      2: g_n6[2].phy.set_ppm(ppm);
      3: g_n6[3].phy.set_ppm(ppm);
      4: g_n3[0].phy.set_ppm(ppm);
      5: g_n3[1].phy.set_ppm(ppm);
      6: g_n3[2].phy.set_ppm(ppm);
      7: g_n3[3].phy.set_ppm(ppm);
      default: ;
    endcase
  endfunction

  task automatic phy_stop(int port);
    case (port)
      0: g_n6[0].phy.stop_clock();
      1: g_n6[1].phy.stop_clock();
      2: g_n6[2].phy.stop_clock();
      3: g_n6[3].phy.stop_clock();
      default: $fatal(1, "clock stop only on N6 ports");
    endcase
  endtask

  function automatic void phy_start(int port);
    case (port)
      0: g_n6[0].phy.start_clock();
      1: g_n6[1].phy.start_clock();
      2: g_n6[2].phy.start_clock();
      3: g_n6[3].phy.start_clock();
      default: ;
    endcase
  endfunction

  function automatic void n3_accept_truncated(bit value);
    g_n3[0].phy.accept_truncated = value;
    g_n3[1].phy.accept_truncated = value;
    g_n3[2].phy.accept_truncated = value;
    g_n3[3].phy.accept_truncated = value;
  endfunction

  function automatic void n3_accept_cut(bit value);
    g_n3[0].phy.accept_cut = value;
    g_n3[1].phy.accept_cut = value;
    g_n3[2].phy.accept_cut = value;
    g_n3[3].phy.accept_cut = value;
  endfunction

  function automatic int n3_cut_frames();
    return g_n3[0].phy.cut_frames + g_n3[1].phy.cut_frames + g_n3[2].phy.cut_frames +
           g_n3[3].phy.cut_frames;
  endfunction

  // The limit runs from the last frame a PHY sent, so that a long queue at
  // line rate can drain however long it is
  task automatic wait_sent(int timeout_us = 5000);
    int      counts[8];
    int      left;
    realtime limit = $realtime + timeout_us * 1000.0;
    phy_backlogs(counts);
    left = counts.sum();
    while (left > 0) begin
      #1000;
      phy_backlogs(counts);
      if (counts.sum() < left) begin
        left  = counts.sum();
        limit = $realtime + timeout_us * 1000.0;
      end else if ($realtime > limit) begin
        foreach (counts[p])
          if (counts[p] > 0) fail($sformatf("port %0d still has %0d frames to send", p, counts[p]));
        return;
      end
    end
  endtask

  // Drift of every port, different per port and within +-100 ppm
  function automatic void spread_drift(int seed);
    real values[8] = '{-100.0, 100.0, -37.5, 61.0, 88.0, -91.0, 12.5, -5.0};
    g_n6[0].phy.set_ppm(values[seed % 8]);
    g_n6[1].phy.set_ppm(values[(seed + 1) % 8]);
    g_n6[2].phy.set_ppm(values[(seed + 2) % 8]);
    g_n6[3].phy.set_ppm(values[(seed + 3) % 8]);
    g_n3[0].phy.set_ppm(values[(seed + 4) % 8]);
    g_n3[1].phy.set_ppm(values[(seed + 5) % 8]);
    g_n3[2].phy.set_ppm(values[(seed + 6) % 8]);
    g_n3[3].phy.set_ppm(values[(seed + 7) % 8]);
  endfunction

  `include "tb_host.svh"
  `include "tb_scoreboard.svh"
  `include "tb_scoreboard_uplink.svh"
  `include "tb_tests.svh"
  `include "tb_tests_uplink.svh"
  `include "tb_tests_class0.svh"
  `include "tb_tests_release.svh"

  // The register, counter, MDIO and monitor tests add half again to the
  // bench's C++, so they are built only where they run.
`ifdef TB_MORE_TESTS
  `include "tb_tests_more.svh"
`endif

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    int period_us;
    if ($value$plusargs("heartbeat_us=%d", period_us))
      forever begin
        #(period_us * 1000.0);
        $display("[%0t] %s: running", $realtime, test_name);
        $fflush();
      end
  end

  realtime watchdog_ns = 0;

  initial begin
    int limit_us;
    if (!$value$plusargs("timeout_us=%d", limit_us)) limit_us = 200000;
    watchdog_ns = limit_us * 1000.0;
    #(watchdog_ns);
    $display("[%0t] ERROR %s: watchdog expired after %0d us", $realtime, test_name, limit_us);
    $display("test %s: FAILED (time-out)", test_name);
    failed++;
    finish_run();
  end

  // Leaves through the DPI exit, so that the summary is the last line printed
  function automatic void finish_run();
    $display("%0d passed, %0d failed", passed, failed);
    tb_exit((failed != 0 || passed == 0) ? 1 : 0);
  endfunction

  import "DPI-C" function void tb_exit(input int code);

  // ==========================================================================
  // Test selection
  // ==========================================================================
  initial begin
    string list;
    string names[$];
    int    start;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", list)) list = "smoke";
    void'($value$plusargs("error_limit=%d", error_limit));
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end

    foreach (names[i]) begin
      int base_models;
      test_name   = names[i];
      errors      = 0;
      checks      = 0;
      base_models = model_errors();
      $display("[%0t] test %s: start", $realtime, test_name);
      $fflush();
      run_test(test_name);
      errors += model_errors() - base_models;
      if (checks > 0) $display("test %s: %0d register comparisons", test_name, checks);
      if (errors == 0) begin
        passed++;
        $display("test %s: PASSED", test_name);
      end else begin
        failed++;
        $display("test %s: FAILED (%0d errors)", test_name, errors);
      end
    end
    finish_run();
  end

endmodule
