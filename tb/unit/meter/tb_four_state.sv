// ============================================================================
// tb_four_state.sv : unknown control outputs after reset
// ============================================================================

module tb_four_state;

  logic clk = 1'b0;
  logic rst = 1'b1;

  // The card reset rises just after time 0, as it does from power-up, and
  // sets the units' reset synchronizers at once.
  logic rst_card = 1'b0;

  initial #1 rst_card = 1'b1;

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Meter bank
  // --------------------------------------------------------------------------
  logic [7:0]  mt_req_valid = '0;
  logic [7:0]  mt_req_ready;
  logic [12:0] mt_req_meter [8];
  logic [10:0] mt_req_bytes [8];
  logic [7:0]  mt_rsp_valid;
  logic [1:0]  mt_rsp_color [8];
  logic [15:0] now;
  logic        tick;
  logic        meter_req = 1'b0, meter_we = 1'b0;
  logic [23:2] meter_addr = '0;
  logic [31:0] meter_wdata = '0;
  logic        meter_ack;
  logic [31:0] meter_rdata;

  meter_bank #(.CYCLES_PER_TICK (16)) meters (
    .clk_core     (clk),
    .rst_core     (rst),
    .rst_card_core(rst_card),
    .mt_req_valid (mt_req_valid),
    .mt_req_ready (mt_req_ready),
    .mt_req_meter (mt_req_meter),
    .mt_req_bytes (mt_req_bytes),
    .mt_rsp_valid (mt_rsp_valid),
    .mt_rsp_color (mt_rsp_color),
    .now          (now),
    .tick         (tick),
    .rb_req       (meter_req),
    .rb_we        (meter_we),
    .rb_addr      (meter_addr),
    .rb_wdata     (meter_wdata),
    .rb_ack       (meter_ack),
    .rb_rdata     (meter_rdata)
  );

  // --------------------------------------------------------------------------
  // Session table
  // --------------------------------------------------------------------------
  logic [3:0]  ss_req_valid = '0;
  logic [11:0] ss_req_session [4];
  logic [1:0]  ss_req_qf [4];
  logic [3:0]  ss_rsp_valid, ss_rsp_session_valid, ss_rsp_blocked, ss_rsp_flow_valid;
  logic [5:0]  ss_rsp_qfi [4];
  logic [1:0]  ss_rsp_cls [4];
  logic [5:0]  ss_rsp_dscp [4];
  logic [31:0] ss_rsp_remote_teid [4];
  logic [31:0] ss_rsp_peer_ipv4 [4];
  logic [47:0] ss_rsp_peer_mac [4];
  logic [3:0]  ul_req_valid = '0;
  logic [11:0] ul_req_session [4];
  logic [3:0]  ul_rsp_valid, ul_rsp_session_valid, ul_rsp_blocked;
  logic [19:0] ul_rsp_teid_tag [4];
  logic [12:0] ul_rsp_meter [4];
  logic [3:0]  ul_rsp_flow_valid [4];
  logic [5:0]  ul_rsp_flow_qfi [4][4];
  logic [1:0]  ul_rsp_flow_cls [4][4];
  logic        session_req = 1'b0, session_we = 1'b0;
  logic [23:2] session_addr = '0;
  logic [31:0] session_wdata = '0;
  logic        session_ack;
  logic [31:0] session_rdata;

  session_table sessions (
    .clk_core             (clk),
    .rst_core             (rst),
    .rst_card_core        (rst_card),
    .ss_req_valid         (ss_req_valid),
    .ss_req_session       (ss_req_session),
    .ss_req_qf            (ss_req_qf),
    .ss_rsp_valid         (ss_rsp_valid),
    .ss_rsp_session_valid (ss_rsp_session_valid),
    .ss_rsp_blocked       (ss_rsp_blocked),
    .ss_rsp_flow_valid    (ss_rsp_flow_valid),
    .ss_rsp_qfi           (ss_rsp_qfi),
    .ss_rsp_cls           (ss_rsp_cls),
    .ss_rsp_dscp          (ss_rsp_dscp),
    .ss_rsp_remote_teid   (ss_rsp_remote_teid),
    .ss_rsp_peer_ipv4     (ss_rsp_peer_ipv4),
    .ss_rsp_peer_mac      (ss_rsp_peer_mac),
    .ul_req_valid         (ul_req_valid),
    .ul_req_session       (ul_req_session),
    .ul_rsp_valid         (ul_rsp_valid),
    .ul_rsp_session_valid (ul_rsp_session_valid),
    .ul_rsp_blocked       (ul_rsp_blocked),
    .ul_rsp_teid_tag      (ul_rsp_teid_tag),
    .ul_rsp_meter         (ul_rsp_meter),
    .ul_rsp_flow_valid    (ul_rsp_flow_valid),
    .ul_rsp_flow_qfi      (ul_rsp_flow_qfi),
    .ul_rsp_flow_cls      (ul_rsp_flow_cls),
    .rb_req               (session_req),
    .rb_we                (session_we),
    .rb_addr              (session_addr),
    .rb_wdata             (session_wdata),
    .rb_ack               (session_ack),
    .rb_rdata             (session_rdata)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;
  int cycle  = 0;
  int reset_cycles;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst)
      reset_cycles <= reset_cycles + 1;
    else
      reset_cycles <= 0;
    if (!rst || reset_cycles >= 1) begin
      // reduction XOR is unknown when any bit is
      if ((^{mt_req_ready, mt_rsp_valid, now, tick, meter_ack,
             ss_rsp_valid, ul_rsp_valid, session_ack}) === 1'bx) begin
        failed++;
        if (failed <= 10)
          $display("FAIL cycle %0d: unknown control output %b %b %b %b %b %b %b %b", cycle, mt_req_ready, mt_rsp_valid, now, tick, meter_ack, ss_rsp_valid, ul_rsp_valid, session_ack);
      end else
        passed++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  int since [8];

  always @(negedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!mt_req_valid[i] || mt_req_ready[i]) begin
        mt_req_valid[i] <= !rst && $urandom_range(99) < 40;
        mt_req_meter[i] <= 13'($urandom_range(8191));
        mt_req_bytes[i] <= 11'($urandom_range(2047));
      end
      since[i] = since[i] + 1;
      if (i < 4) begin
        ss_req_valid[i]   <= 1'b0;
        ss_req_session[i] <= 12'($urandom_range(4095));
        ss_req_qf[i]      <= 2'($urandom_range(3));
      end else begin
        ul_req_valid[i-4]   <= 1'b0;
        ul_req_session[i-4] <= 12'($urandom_range(4095));
      end
      if (!rst && !sessions.rst_sessions && since[i] >= 9 && $urandom_range(99) < 50) begin
        since[i] = 0;
        if (i < 4)
          ss_req_valid[i] <= 1'b1;
        else
          ul_req_valid[i-4] <= 1'b1;
      end
    end
  end

  task automatic meter_access(bit write, int address, int data);
    @(negedge clk);
    meter_req   = 1'b1;
    meter_we    = write;
    meter_addr  = address[23:2];
    meter_wdata = data;
    do @(posedge clk); while (!meter_ack);
    @(negedge clk);
    meter_req = 1'b0;
  endtask

  task automatic session_access(bit write, int address, int data);
    @(negedge clk);
    session_req   = 1'b1;
    session_we    = write;
    session_addr  = address[23:2];
    session_wdata = data;
    do @(posedge clk); while (!session_ack);
    @(negedge clk);
    session_req = 1'b0;
  endtask

  initial begin
    for (int i = 0; i < 8; i++)
      since[i] = 9;
    repeat (12) @(posedge clk);
    rst_card = 1'b0;
    rst = 1'b0;

    for (int n = 0; n < 40; n++) begin
      meter_access(1, 32'h040004 + 16*n, $urandom);
      meter_access(1, 32'h040000 + 16*n, $urandom);
      meter_access(1, 32'h060004 + 16*n, $urandom);
      meter_access(1, 32'h060000 + 16*n, n);
      meter_access(0, 32'h060000 + 16*n + 4*(n % 4), 0);
      session_access(1, 32'h020004 + 32*n, $urandom);
      session_access(1, 32'h020000 + 32*n, $urandom);
      session_access(0, 32'h020000 + 32*n + 4*(n % 8), 0);
      session_access(1, 32'h010000 + 16*n, $urandom);
      session_access(0, 32'h010008 + 16*n, 0);
    end

    // reset in mid-traffic
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    meter_access(0, 32'h060000, 0);
    session_access(0, 32'h020000, 0);
    repeat (200) @(posedge clk);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

  initial begin
    #400000;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
