// ============================================================================
// tb_qspi_fetch.sv : quad-SPI session read fetch time
// ============================================================================

`timescale 1ns / 1ps

module tb_qspi_fetch;

  `include "qspi_harness.svh"

  // --------------------------------------------------------------------------
  // Core bridge and session table
  // --------------------------------------------------------------------------
  logic        session_req, session_ack;
  logic        session_we;
  logic [23:2] session_addr;
  logic [31:0] session_wdata, session_rdata;

  bus_slice bridge (
    .clk        (clk_core),
    .rst        (rst_card_core),
    .up_req     (core_req),
    .up_we      (bus_we),
    .up_addr    (bus_addr),
    .up_wdata   (bus_wdata),
    .up_ack     (core_ack),
    .up_rdata   (core_rdata),
    .down_req   (session_req),
    .down_we    (session_we),
    .down_addr  (session_addr),
    .down_wdata (session_wdata),
    .down_ack   (session_ack),
    .down_rdata (session_rdata)
  );

  logic [11:0] idle_session [4];
  logic [1:0]  idle_qf [4];

  for (genvar n = 0; n < 4; n++) begin : g_idle
    assign idle_session[n] = '0;
    assign idle_qf[n]      = '0;
  end

  session_table sessions (
    .clk_core            (clk_core),
    .rst_core            (rst_card_core),
    .rst_card_core       (rst_card_core),
    .ss_req_valid        (4'd0),
    .ss_req_session      (idle_session),
    .ss_req_qf           (idle_qf),
    .ss_rsp_valid        (),
    .ss_rsp_session_valid(),
    .ss_rsp_blocked      (),
    .ss_rsp_flow_valid   (),
    .ss_rsp_qfi          (),
    .ss_rsp_cls          (),
    .ss_rsp_dscp         (),
    .ss_rsp_remote_teid  (),
    .ss_rsp_peer_ipv4    (),
    .ss_rsp_peer_mac     (),
    .ul_req_valid        (4'd0),
    .ul_req_session      (idle_session),
    .ul_rsp_valid        (),
    .ul_rsp_session_valid(),
    .ul_rsp_blocked      (),
    .ul_rsp_teid_tag     (),
    .ul_rsp_meter        (),
    .ul_rsp_flow_valid   (),
    .ul_rsp_flow_qfi     (),
    .ul_rsp_flow_cls     (),
    .rb_req              (session_req),
    .rb_we               (session_we),
    .rb_addr             (session_addr),
    .rb_wdata            (session_wdata),
    .rb_ack              (session_ack),
    .rb_rdata            (session_rdata)
  );

  // --------------------------------------------------------------------------
  // Fetch timing probes
  // --------------------------------------------------------------------------
  // A word of the burst counts from the rise of its bus request to the first
  // rising SCLK edge at which the read FIFO shows it to the port, whether or
  // not a word ahead of it still holds the head.
  localparam int WORDS = 7;

  int          requested, written;
  realtime     request_at [WORDS];
  realtime     visible_at [WORDS];
  logic [2:0]  pointer_after [WORDS];
  logic        bus_req_seen = 1'b0;
  realtime     access_start;
  realtime     access_worst = 0;
  realtime     access_best  = 1.0e9;
  int          read_accesses = 0;

  always @(posedge clk_core) begin
    if (bus_req && !bus_req_seen && !bus_we) begin
      access_start = $realtime;
      if (requested < WORDS) request_at[requested] = $realtime;
      requested++;
    end
    bus_req_seen <= bus_req;

    if (bus_req && bus_ack && !bus_we) begin
      realtime took;
      took = $realtime - access_start;
      if (took > access_worst) access_worst = took;
      if (took < access_best)  access_best  = took;
      read_accesses++;
    end

    if (resp_write && resp_data[33:32] == dut.epoch && written < WORDS) begin
      pointer_after[written] = dut.responses.wr_ptr + 3'd1;
      written++;
    end
  end

  always @(posedge sclk) begin
    for (int k = 0; k < written; k++)
      if (visible_at[k] == 0 && 3'(dut.responses.wr_ptr_seen - pointer_after[k]) < 3'd4)
        visible_at[k] = $realtime;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  localparam logic [23:0] SESSION_BASE = 24'h020000 + 24'd32 * 24'd37;

  initial begin
    logic [31:0] words[$], expected[$];
    realtime     fetch_worst [WORDS];
    realtime     fetch_best  [WORDS];
    realtime     slack_worst [WORDS];
    realtime     start_worst [WORDS];
    int          runs = 0;
    bit          flag;

    #400;

    // Session 37: words 1 to 6 are staged, then word 0 commits them
    write_burst(SESSION_BASE + 24'd4, '{32'h89AB_CDEF, 32'h0042_0123, 32'h0125_0203,
                                        32'h0136_0104, 32'h0000_0005, 32'h012A_0306});
    write_burst(SESSION_BASE, '{32'h8001_2345});
    expected = '{32'h8001_2345, 32'h89AB_CDEF, 32'h0042_0123, 32'h0125_0203,
                 32'h0136_0104, 32'h0000_0005, 32'h012A_0306};

    foreach (fetch_worst[k]) begin
      fetch_worst[k] = 0;
      fetch_best[k]  = 1.0e9;
      slack_worst[k] = 1.0e9;
      start_worst[k] = 0;
    end

    // Start offsets step 0.937 ns over 240 runs, which covers every clk_core
    // phase and every slot of the 9-cycle session schedule twice. Odd runs
    // commit word 0 again just before the read, with the 40 ns minimum of
    // CS_N high between, so the read command waits behind a session write.
    for (int run = 0; run < 240; run++) begin
      #(0.937 * (run % 120));
      if (run % 2 == 1) write_burst(SESSION_BASE, '{expected[0]});
      requested = 0;
      written   = 0;
      foreach (visible_at[k]) begin
        visible_at[k] = 0;
        request_at[k] = 0;
      end
      read_burst(SESSION_BASE, WORDS, words);
      check(words == expected, $sformatf("run %0d: session burst reads %p", run, words));
      runs++;
      for (int k = 0; k < WORDS; k++) begin
        realtime fetch, start, slack;
        check(visible_at[k] != 0, $sformatf("run %0d: word %0d never reached the port", run, k));
        if (visible_at[k] == 0) continue;
        fetch = visible_at[k] - request_at[k];
        start = request_at[k] - request_time;
        slack = 320.0 + 160.0 * k - (visible_at[k] - request_time);
        if (fetch > fetch_worst[k]) fetch_worst[k] = fetch;
        if (fetch < fetch_best[k])  fetch_best[k]  = fetch;
        if (start > start_worst[k]) start_worst[k] = start;
        if (slack < slack_worst[k]) slack_worst[k] = slack;
      end
      #(200.0 - 0.937 * (run % 120));
    end

    $display("register bus read, bus_req to bus_ack: %0.1f to %0.1f ns over %0d reads",
             access_best, access_worst, read_accesses);
    $display("word  request after address, worst  fetch best  fetch worst  load edge  worst slack");
    for (int k = 0; k < WORDS; k++)
      $display("%4d  %30.1f ns  %7.1f ns  %8.1f ns  %6.0f ns  %8.1f ns", k, start_worst[k],
               fetch_best[k], fetch_worst[k], 320.0 + 160.0 * k, slack_worst[k]);
    for (int k = 0; k < WORDS; k++)
      check(slack_worst[k] >= 0, $sformatf("word %0d of a session burst arrives late", k));

    late_flag(flag);
    check(!flag, "late flag set over prompt session bursts");

    $display("%0d runs", runs);
    finish_checks();
  end

endmodule
