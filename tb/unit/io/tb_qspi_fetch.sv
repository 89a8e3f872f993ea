// ============================================================================
// tb_qspi_fetch.sv : quad-SPI session read fetch time
// ============================================================================

`timescale 1ns / 1ps

module tb_qspi_fetch;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk_core = 1'b0;
  logic rst_card = 1'b0;
  logic rst_card_core;

  initial begin
    #2 cs_n = 1'b1;
    #3 rst_card = 1'b1;
  end

  always #(500.0 / 90.0) clk_core = !clk_core;

  reset_sync card_core (.clk(clk_core), .rst_in(rst_card), .rst_out(rst_card_core));

  // --------------------------------------------------------------------------
  // Host pins
  // --------------------------------------------------------------------------
  logic       sclk = 1'b0;
  logic       cs_n = 1'b0;
  logic [3:0] host_out = '0;
  logic       host_oe = 1'b0;
  wire  [3:0] qspi_io;
  logic [3:0] slave_in, slave_out;
  logic       slave_oe;

  assign qspi_io  = host_oe ? host_out : 4'bzzzz;
  assign qspi_io  = slave_oe ? slave_out : 4'bzzzz;
  assign slave_in = qspi_io;

  // --------------------------------------------------------------------------
  // Port, master and decode
  // --------------------------------------------------------------------------
  logic        cmd_valid, cmd_take, resp_write, overflow;
  logic [56:0] cmd_data;
  logic [33:0] resp_data;
  logic [2:0]  resp_free;
  logic        bus_req, bus_we, bus_ack;
  logic [23:2] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic        global_req, core_req, core_ack;
  logic        global_ack = 1'b0;
  logic [31:0] core_rdata;
  logic [7:0]  counter_write;
  logic [2:0]  counter_index;
  logic [31:0] counter_rdata [8];

  qspi_slave dut (
    .qspi_sclk     (sclk),
    .qspi_cs_n     (cs_n),
    .io_in         (slave_in),
    .io_out        (slave_out),
    .io_oe         (slave_oe),
    .rst_card      (rst_card),
    .clk_core      (clk_core),
    .rst_card_core (rst_card_core),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_take      (cmd_take),
    .resp_write    (resp_write),
    .resp_data     (resp_data),
    .resp_free     (resp_free),
    .overflow_pulse(overflow)
  );

  regbus_master master (
    .clk_core     (clk_core),
    .rst_card_core(rst_card_core),
    .rst_core     (1'b0),
    .qspi_cs_n    (cs_n),
    .cmd_valid    (cmd_valid),
    .cmd_data     (cmd_data),
    .cmd_take     (cmd_take),
    .resp_write   (resp_write),
    .resp_data    (resp_data),
    .resp_free    (resp_free),
    .bus_req      (bus_req),
    .bus_we       (bus_we),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_ack      (bus_ack),
    .bus_rdata    (bus_rdata)
  );

  reg_decode decode (
    .clk_core     (clk_core),
    .rst_card_core(rst_card_core),
    .bus_req      (bus_req),
    .bus_we       (bus_we),
    .bus_addr     (bus_addr),
    .bus_ack      (bus_ack),
    .bus_rdata    (bus_rdata),
    .global_req   (global_req),
    .global_ack   (global_ack),
    .global_rdata (32'd0),
    .counter_write(counter_write),
    .counter_index(counter_index),
    .counter_rdata(counter_rdata),
    .core_req     (core_req),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata)
  );

  always @(posedge clk_core) global_ack <= global_req && !global_ack;

  for (genvar p = 0; p < 8; p++) begin : g_counter
    assign counter_rdata[p] = '0;
  end

  // --------------------------------------------------------------------------
  // Core bridge and session table
  // --------------------------------------------------------------------------
  // Same registers as the register bus bridge at the entry of upf_core: one
  // cycle in, one cycle out.
  logic        session_req, session_ack;
  logic        session_we;
  logic [23:2] session_addr;
  logic [31:0] session_wdata, session_rdata;

  always_ff @(posedge clk_core) begin
    if (rst_card_core) begin
      session_req <= 1'b0;
      core_ack    <= 1'b0;
    end else begin
      core_ack <= 1'b0;
      if (!session_req && core_req && !core_ack)
        session_req <= 1'b1;
      else if (session_req && session_ack) begin
        session_req <= 1'b0;
        core_ack    <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!session_req) begin
      session_we    <= bus_we;
      session_addr  <= bus_addr;
      session_wdata <= bus_wdata;
    end
    if (session_req && session_ack)
      core_rdata <= session_rdata;
  end

  logic [11:0] idle_session [4];
  logic [1:0]  idle_qf [4];

  for (genvar n = 0; n < 4; n++) begin : g_idle
    assign idle_session[n] = '0;
    assign idle_qf[n]      = '0;
  end

  session_table sessions (
    .clk_core            (clk_core),
    .rst_core            (rst_card_core),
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
  // Host at 50 MHz
  // --------------------------------------------------------------------------
  realtime request_time;

  task automatic nibble_out(input logic [3:0] value);
    host_oe  = 1'b1;
    host_out = value;
    #10 sclk = 1'b1;
    #10 sclk = 1'b0;
  endtask

  task automatic header(input logic [7:0] command, input logic [23:0] address);
    cs_n = 1'b0;
    #10;
    nibble_out(command[7:4]);
    nibble_out(command[3:0]);
    for (int i = 5; i >= 0; i--) begin
      if (i == 0) request_time = $realtime + 10.0;
      nibble_out(address[4*i +: 4]);
    end
  endtask

  task automatic write_burst(input logic [23:0] address, input logic [31:0] words[$]);
    header(8'h02, address);
    foreach (words[w]) for (int i = 7; i >= 0; i--) nibble_out(words[w][4*i +: 4]);
    host_oe = 1'b0;
    cs_n    = 1'b1;
    #40;
  endtask

  task automatic read_burst(input logic [23:0] address, input int count, output logic [31:0] words[$]);
    header(8'h0B, address);
    host_oe = 1'b0;
    repeat (16) begin
      #10 sclk = 1'b1;
      #10 sclk = 1'b0;
    end
    words = {};
    repeat (count) begin
      logic [31:0] word;
      for (int i = 7; i >= 0; i--) begin
        #10 sclk = 1'b1;
        word[4*i +: 4] = qspi_io;
        #10 sclk = 1'b0;
      end
      words.push_back(word);
    end
    host_oe = 1'b0;
    cs_n    = 1'b1;
    #40;
  endtask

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

    #100 rst_card = 1'b0;
    #300;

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

    $display("%0d runs, %0d passed, %0d failed", runs, passed, failed);
    if (failed != 0) $fatal(1, "tb_qspi_fetch failed");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "tb_qspi_fetch timed out");
  end

endmodule
