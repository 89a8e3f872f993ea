// ============================================================================
// tb_rx_port_netlist.sv : receive port netlist against its RTL
// ============================================================================

`timescale 1ns / 1ps

module tb_rx_port_netlist;

  `include "eth_frames.svh"

  // --------------------------------------------------------------------------
  // Shared inputs
  // --------------------------------------------------------------------------
  logic       clk_core      = 1'b0;
  logic       rst_card      = 1'b0;
  logic       rx_ready      = 1'b0;
  logic       flush_request = 1'b0;
  logic       reg_write     = 1'b0;
  logic [2:0] reg_index     = '0;
  logic       rxc, rx_ctl;
  logic [3:0] rxd;
  wire        rst_core       = rst_card;
  wire        rst_rx_request = rst_card;
  logic [1:0] peer_starts_gray = '0;

  always #(500.0 / 90.0) clk_core = !clk_core;

  // Start count in Gray code, stepping out of step with both clocks
  always #1013.0 peer_starts_gray = {peer_starts_gray[0], !peer_starts_gray[1]};

  rgmii_source phy (.rxc(rxc), .rx_ctl(rx_ctl), .rxd(rxd));

  // --------------------------------------------------------------------------
  // RTL copy 0, netlist copy 1
  // --------------------------------------------------------------------------
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                rx_valid, lost, present, loss_event, activity;
    upf_pkg::lane_word_t rx_word;
    logic [31:0]         reg_rdata;

    if (copy == 0) begin : g_rtl
      rx_port dut (.*);
    end else begin : g_netlist
      rx_port_netlist dut (.*);
    end
  end

  // --------------------------------------------------------------------------
  // Comparison and frame ends
  // --------------------------------------------------------------------------
  bit comparing  = 1'b0;
  int mismatches = 0;
  int good_ends  = 0;
  int error_ends = 0;

  always @(negedge clk_core) begin
    if (comparing && {g_copy[0].rx_valid, g_copy[0].rx_word, g_copy[0].lost, g_copy[0].present,
                      g_copy[0].activity, g_copy[0].reg_rdata} !==
                     {g_copy[1].rx_valid, g_copy[1].rx_word, g_copy[1].lost, g_copy[1].present,
                      g_copy[1].activity, g_copy[1].reg_rdata}) begin
      mismatches++;
      if (mismatches <= 10)
        $display("%t: RTL valid %b word %h counter %h, netlist valid %b word %h counter %h",
                 $realtime, g_copy[0].rx_valid, g_copy[0].rx_word, g_copy[0].reg_rdata,
                 g_copy[1].rx_valid, g_copy[1].rx_word, g_copy[1].reg_rdata);
    end
  end

  // Frame ends leaving the netlist, under a reader that stalls one cycle in four
  always @(posedge clk_core) begin
    if (g_copy[1].rx_valid && rx_ready && g_copy[1].rx_word.eop) begin
      if (g_copy[1].rx_word.err) error_ends++;
      else                       good_ends++;
    end
    rx_ready <= $urandom_range(0, 3) != 0;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    frame_t bad;
    int     lengths[10] = '{60, 61, 62, 63, 64, 65, 66, 67, 100, 1514};
    int     sent = 0;
    string  verdict;

    // The resets are asynchronous and need a rising edge
    #5 rst_card = 1'b1;
    repeat (10) @(posedge clk_core);
    rst_card = 1'b0;
    repeat (4) @(posedge clk_core);
    comparing = 1'b1;
    phy.idle(8);

    // Every tail length, an FCS error, a runt, then back to back
    foreach (lengths[i]) phy.send(with_fcs(make_frame(lengths[i], i)));
    bad = with_fcs(make_frame(80, 20));
    bad[30] ^= 8'h40;
    phy.send(bad);
    phy.send(with_fcs(make_frame(40, 21)));
    for (int n = 0; n < 24; n++) phy.send(with_fcs(make_frame(60 + n % 4, 30 + n)));
    sent = $size(lengths) + 24;

    // Every counter, read from both copies
    repeat (200) @(posedge clk_core);
    for (int index = 0; index < 6; index++) begin
      @(negedge clk_core) reg_index = 3'(index);
      repeat (3) @(posedge clk_core);
    end
    comparing = 1'b0;

    verdict = (mismatches == 0 && good_ends == sent && error_ends == 2) ? "PASS" : "FAIL";
    $display("gatesim-units: rx_port %s, %0d of %0d frames and %0d of 2 error ends, %0d cycles differ",
             verdict, good_ends, sent, error_ends, mismatches);
    if (verdict != "PASS") $fatal(1, "tb_rx_port_netlist failed");
    $finish;
  end

endmodule
