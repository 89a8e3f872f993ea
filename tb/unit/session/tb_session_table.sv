// ============================================================================
// tb_session_table.sv : session table commits under lane reads
// ============================================================================

module tb_session_table;

  localparam int DOWNLINK_LATENCY = 13;
  localparam int UPLINK_LATENCY   = 11;
  localparam int SPACING          = 9;
  localparam int HOT              = 3;

  import "DPI-C" function void exit(int status);

  // --------------------------------------------------------------------------
  // Clock, reset and device
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        rst_card_core = 1'b0;
  logic        unit_reset;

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

  logic        rb_req = 1'b0, rb_we = 1'b0;
  logic [23:2] rb_addr = '0;
  logic [31:0] rb_wdata = '0;
  logic        rb_ack;
  logic [31:0] rb_rdata;

  always #5 clk = ~clk;

  // The card reset rises just after time 0, as from power-up, and sets the
  // unit's reset synchronizer at once
  initial #1 rst_card_core = 1'b1;

  session_table dut (
    .clk_core (clk),
    .rst_core (rst),
    .*
  );

  assign unit_reset = dut.rst_sessions;

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  longint unsigned seed = 64'hD1B54A32D192ED03;

  function automatic int unsigned random_word();
    seed ^= seed << 13;
    seed ^= seed >> 7;
    seed ^= seed << 17;
    return seed[47:16];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_word() % limit;
  endfunction

  // --------------------------------------------------------------------------
  // Model, as the words the host sees
  // --------------------------------------------------------------------------
  localparam logic [31:0] MASK [8] = '{32'hC00F_FFFF, 32'hFFFF_FFFF, 32'h00FF_1FFF, 32'h013F_033F,
                                       32'h013F_033F, 32'h013F_033F, 32'h013F_033F, 32'h0000_0000};
  localparam logic [31:0] PEER_MASK [4] = '{32'hFFFF_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'h0000_0000};

  typedef logic [31:0] session_words_t [8];
  typedef logic [31:0] peer_words_t [4];

  session_words_t session_model [4096];
  peer_words_t    peer_model    [256];

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  task automatic check(bit ok, string what);
    if (ok)
      passed++;
    else begin
      failed++;
      if (failed <= 20)
        $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Versions and outstanding lane reads
  // --------------------------------------------------------------------------
  // Any version of the session and of its peer that was current at some cycle
  // between the request and the response is a legal answer. A mix of two
  // versions is not.
  longint         cycle = 0;
  longint         session_time [4096][$];
  session_words_t session_version [4096][$];
  longint         peer_time [256][$];
  peer_words_t    peer_version [256][$];

  longint         request_cycle   [8][$];
  int             request_session [8][$];
  int             request_qf      [8][$];
  int             last_request    [8];
  int             commits_in_window, old_answers, new_answers;

  function automatic bit same_session(session_words_t a, session_words_t b, bit uplink, int qf);
    bit equal;
    if (uplink) begin
      equal = a[0] == b[0] && a[2][12:0] == b[2][12:0];
      for (int k = 0; k < 4; k++)
        equal &= (a[3+k] & 32'h013F_0300) == (b[3+k] & 32'h013F_0300);
    end else
      equal = (a[0] & 32'hC000_0000) == (b[0] & 32'hC000_0000) && a[1] == b[1]
              && a[3+qf] == b[3+qf];
    return equal;
  endfunction

  // first index of the versions current in [from, to]
  function automatic int first_version(longint times [$], longint from);
    int first;
    first = 0;
    foreach (times[v])
      if (times[v] <= from)
        first = v;
    return first;
  endfunction

  // --------------------------------------------------------------------------
  // Lane requesters and response checks
  // --------------------------------------------------------------------------
  int load = 30;
  int hot_share = 80;

  function automatic int pick_session();
    if (random_below(100) < hot_share)
      return 4090 + int'(random_below(HOT));
    return int'(random_below(4096));
  endfunction

  task automatic check_answer(int port, session_words_t got, logic [31:0] ipv4, logic [47:0] mac);
    longint from;
    int session, qf, first, index;
    bit match;
    from    = request_cycle[port].pop_front();
    session = request_session[port].pop_front();
    qf      = request_qf[port].pop_front();
    check(cycle - from == (port < 4 ? DOWNLINK_LATENCY : UPLINK_LATENCY),
          $sformatf("port %0d: response after %0d cycles", port, cycle - from));

    first = first_version(session_time[session], from);
    match = 0;
    index = first;
    for (int v = first; v < session_version[session].size() && session_time[session][v] <= cycle; v++)
      if (same_session(got, session_version[session][v], port >= 4, qf)) begin
        if (port >= 4)
          match = 1;
        else begin
          int peer, first_peer;
          peer = int'(session_version[session][v][2][23:16]);
          first_peer = first_version(peer_time[peer], from);
          for (int u = first_peer; u < peer_version[peer].size() && peer_time[peer][u] <= cycle; u++)
            if (peer_version[peer][u][0] == ipv4 && peer_version[peer][u][1][15:0] == mac[47:32]
                && peer_version[peer][u][2] == mac[31:0])
              match = 1;
        end
        if (match && index == first)
          index = v;
      end
    check(match, $sformatf("port %0d: session %0d answer is no version of the entry", port, session));
    if (first + 1 < session_version[session].size() && session_time[session][first + 1] <= cycle) begin
      commits_in_window++;
      if (index == first) old_answers++; else new_answers++;
    end
  endtask

  bit was_reset = 1;
  int resets;

  always @(posedge clk) begin
    cycle     <= cycle + 1;
    was_reset <= unit_reset;
    if (unit_reset) begin
      for (int i = 0; i < 8; i++) begin
        request_cycle[i].delete();
        request_session[i].delete();
        request_qf[i].delete();
      end
      if (was_reset)
        check(ss_rsp_valid == 4'd0 && ul_rsp_valid == 4'd0 && !rb_ack, "response in reset");
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (ss_req_valid[i]) begin
          request_cycle[i].push_back(cycle);
          request_session[i].push_back(int'(ss_req_session[i]));
          request_qf[i].push_back(int'(ss_req_qf[i]));
        end
        if (ul_req_valid[i]) begin
          request_cycle[4+i].push_back(cycle);
          request_session[4+i].push_back(int'(ul_req_session[i]));
          request_qf[4+i].push_back(0);
        end
      end

      for (int i = 0; i < 4; i++) begin
        if (ss_rsp_valid[i]) begin
          session_words_t got;
          got    = '{default: 0};
          got[0] = {ss_rsp_session_valid[i], ss_rsp_blocked[i], 30'b0};
          got[1] = ss_rsp_remote_teid[i];
          for (int k = 0; k < 4; k++)
            got[3+k] = {7'b0, ss_rsp_flow_valid[i], 2'b0, ss_rsp_qfi[i], 6'b0, ss_rsp_cls[i], 2'b0, ss_rsp_dscp[i]};
          if (request_cycle[i].size() == 0)
            check(0, $sformatf("downlink %0d: response without a request", i));
          else
            check_answer(i, got, ss_rsp_peer_ipv4[i], ss_rsp_peer_mac[i]);
        end

        if (ul_rsp_valid[i]) begin
          session_words_t got;
          got    = '{default: 0};
          got[0] = {ul_rsp_session_valid[i], ul_rsp_blocked[i], 10'b0, ul_rsp_teid_tag[i]};
          got[2] = {19'b0, ul_rsp_meter[i]};
          for (int k = 0; k < 4; k++)
            got[3+k] = {7'b0, ul_rsp_flow_valid[i][k], 2'b0, ul_rsp_flow_qfi[i][k], 6'b0, ul_rsp_flow_cls[i][k], 8'b0};
          if (request_cycle[4+i].size() == 0)
            check(0, $sformatf("uplink %0d: response without a request", i));
          else
            check_answer(4 + i, got, '0, '0);
        end
      end
    end
  end

  // Requests stop at once with rst and start again only when the table has
  // left its reset, two cycles after rst, as a lane asks only after a
  // frame's first words.
  always @(negedge clk) begin
    if (rst || unit_reset) begin
      ss_req_valid <= '0;
      ul_req_valid <= '0;
    end else
      for (int i = 0; i < 8; i++) begin
        bit fire;
        last_request[i]++;
        fire = last_request[i] >= SPACING && random_below(100) < load;
        if (i < 4) begin
          ss_req_valid[i]   <= fire;
          ss_req_session[i] <= 12'(pick_session());
          ss_req_qf[i]      <= 2'(random_below(4));
        end else begin
          ul_req_valid[i-4]   <= fire;
          ul_req_session[i-4] <= 12'(pick_session());
        end
        if (fire)
          last_request[i] = 0;
      end
  end

  // --------------------------------------------------------------------------
  // Register bus host
  // --------------------------------------------------------------------------
  session_words_t shadow;
  bit             staged [8];
  peer_words_t    peer_shadow;
  bit             peer_staged [4];

  task automatic bus(bit write, int address, int data, output int result);
    @(negedge clk);
    rb_req   = 1'b1;
    rb_we    = write;
    rb_addr  = address[23:2];
    rb_wdata = data;
    do @(posedge clk); while (!rb_ack);
    result = int'(rb_rdata);
    @(negedge clk);
    rb_req = 1'b0;
  endtask

  task automatic commit_session(int session, bit all_words);
    int ignored, other, word0;
    for (int w = 1; w < 8; w++)
      if (all_words || random_below(2) == 0) begin
        int value;
        value = int'(random_word());
        // staging writes may name any entry
        other = random_below(4) == 0 ? int'(random_below(4096)) : session;
        bus(1, 32'h020000 + 32*other + 4*w, value, ignored);
        if (w < 7) begin
          shadow[w] = value;
          staged[w] = 1;
        end
      end
    word0 = int'(random_word());
    bus(1, 32'h020000 + 32*session, word0, ignored);
    session_model[session][0] = word0 & MASK[0];
    for (int w = 1; w < 7; w++)
      if (staged[w]) begin
        session_model[session][w] = shadow[w] & MASK[w];
        staged[w] = 0;
      end
    session_time[session].push_back(cycle);
    session_version[session].push_back(session_model[session]);
  endtask

  task automatic commit_peer(int peer, bit all_words);
    int ignored, word0;
    for (int w = 1; w < 4; w++)
      if (all_words || random_below(2) == 0) begin
        int value;
        value = int'(random_word());
        bus(1, 32'h010000 + 16*peer + 4*w, value, ignored);
        if (w < 3) begin
          peer_shadow[w] = value;
          peer_staged[w] = 1;
        end
      end
    word0 = int'(random_word());
    bus(1, 32'h010000 + 16*peer, word0, ignored);
    peer_model[peer][0] = word0;
    for (int w = 1; w < 3; w++)
      if (peer_staged[w]) begin
        peer_model[peer][w] = peer_shadow[w] & PEER_MASK[w];
        peer_staged[w] = 0;
      end
    peer_time[peer].push_back(cycle);
    peer_version[peer].push_back(peer_model[peer]);
  endtask

  task automatic read_session(int session);
    int w, value;
    w = int'(random_below(8));
    bus(0, 32'h020000 + 32*session + 4*w, 0, value);
    check(value == int'(session_model[session][w]),
          $sformatf("session %0d word %0d: %08x, model %08x", session, w, value, session_model[session][w]));
  endtask

  task automatic read_peer(int peer);
    int w, value;
    w = int'(random_below(4));
    bus(0, 32'h010000 + 16*peer + 4*w, 0, value);
    check(value == int'(peer_model[peer][w]),
          $sformatf("peer %0d word %0d: %08x, model %08x", peer, w, value, peer_model[peer][w]));
  endtask

  task automatic host_random();
    int value, ignored;
    case (random_below(8))
      0, 1, 2: commit_session(pick_session(), random_below(2) == 0);
      3:       commit_peer(int'(random_below(4)), random_below(2) == 0);
      4:       read_session(pick_session());
      5:       read_peer(int'(random_below(256)));
      6: begin
        bus(0, 32'h011000 + 4*int'(random_below(4096)), 0, value);
        check(value == 0, "read outside the peer table");
      end
      default: begin
        bus(1, 32'h011000 + 4*int'(random_below(4096)), int'(random_word()), ignored);
        check(1, "write outside the peer table");
      end
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    longint unsigned user_seed;
    if ($value$plusargs("seed=%d", user_seed))
      seed = seed ^ (user_seed * 64'd2654435761);
    for (int s = 0; s < 4096; s++) begin
      session_model[s] = '{default: 0};
      session_time[s].push_back(0);
      session_version[s].push_back(session_model[s]);
    end
    for (int p = 0; p < 256; p++) begin
      peer_model[p] = '{default: 0};
      peer_time[p].push_back(0);
      peer_version[p].push_back(peer_model[p]);
    end
    for (int i = 0; i < 8; i++)
      last_request[i] = SPACING;

    repeat (4) @(posedge clk);
    rst_card_core = 1'b0;
    rst = 1'b0;

    // hot sessions point at the first four peers
    for (int p = 0; p < 4; p++)
      commit_peer(p, 1);
    for (int s = 4090; s < 4090 + HOT; s++)
      commit_session(s, 1);

    for (int n = 0; n < 4000; n++)
      host_random();

    load = 100;
    for (int n = 0; n < 4000; n++)
      host_random();

    // core resets in mid-traffic, with an access in the first cycle after each
    for (int n = 0; n < 20; n++) begin
      repeat (int'(random_below(100))) @(posedge clk);
      @(negedge clk);
      rst = 1'b1;
      repeat (1 + int'(random_below(12))) @(negedge clk);
      rst = 1'b0;
      for (int w = 0; w < 8; w++) staged[w] = 0;
      for (int w = 0; w < 4; w++) peer_staged[w] = 0;
      resets++;
      for (int k = 0; k < 5; k++)
        host_random();
    end

    load = 0;
    repeat (40) @(posedge clk);
    for (int i = 0; i < 8; i++)
      check(request_cycle[i].size() == 0, $sformatf("port %0d: response missing", i));
    $display("reads with a commit in their window %0d: old %0d, new %0d, %0d resets",
             commits_in_window, old_answers, new_answers, resets);
    check(old_answers > 100 && new_answers > 100, "too few reads met a commit");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      exit(1);
    $finish;
  end

  initial begin
    #(64'd100_000_000);
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    exit(1);
  end

endmodule
