// ============================================================================
// tb_tests_control.svh : domain resets, clock loss and their watchers
// ============================================================================

  // ==========================================================================
  // Register fields
  // ==========================================================================
  task automatic field_expect(logic [23:0] address, logic [31:0] mask, logic [31:0] expected,
                              string what);
    logic [31:0] value;
    reg_read(address, value);
    checks++;
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %06h reads %08h, expected %08h in %08h", what, address, value,
                     expected & mask, mask));
  endtask

  // ==========================================================================
  // PHY controls
  // ==========================================================================
  function automatic void n6_accept_cut(bit truncated, bit cut);
    g_n6[0].phy.accept_truncated = truncated;
    g_n6[1].phy.accept_truncated = truncated;
    g_n6[2].phy.accept_truncated = truncated;
    g_n6[3].phy.accept_truncated = truncated;
    g_n6[0].phy.accept_cut = cut;
    g_n6[1].phy.accept_cut = cut;
    g_n6[2].phy.accept_cut = cut;
    g_n6[3].phy.accept_cut = cut;
  endfunction

  function automatic int n6_cut_frames();
    return g_n6[0].phy.cut_frames + g_n6[1].phy.cut_frames + g_n6[2].phy.cut_frames +
           g_n6[3].phy.cut_frames;
  endfunction

  task automatic n3_stop(int lane);
    case (lane)
      0: g_n3[0].phy.stop_clock();
      1: g_n3[1].phy.stop_clock();
      2: g_n3[2].phy.stop_clock();
      default: g_n3[3].phy.stop_clock();
    endcase
  endtask

  function automatic void n3_start(int lane);
    case (lane)
      0: g_n3[0].phy.start_clock();
      1: g_n3[1].phy.start_clock();
      2: g_n3[2].phy.start_clock();
      default: g_n3[3].phy.start_clock();
    endcase
  endfunction

  // ==========================================================================
  // Transfers during resets
  // ==========================================================================
  // No port may take a transfer while the logic behind it is in reset. Units
  // in clk_core release their own reset one cycle after rst_core, so that
  // cycle is watched too. Ports that see a reset of another domain through a
  // synchronizer get GRACE_CYCLES of their own clock to see it. The cycles
  // from the end of each reset to the first cycle in which each port is ready
  // again are kept for the report of the resets test.
`ifndef TB_NO_TAP
`ifndef TB_LANE
`define TB_LANE(n) dut.core.g_lane[n].downlink
`endif

  localparam int GRACE_CYCLES = 4;

  // The lanes clear their counters after a clk_core reset and take no frame
  // meanwhile
  localparam int COUNTER_CLEAR_CYCLES = 32;

  int control_core_ready [8];
  int control_lookup_ready [4];
  int control_first_access = -1;
  bit control_armed [2];
  int control_rx_words [8];

  logic core_held = 0;
  int   core_since = 0;
  int   rx_since [8];
  int   sram_since = 0;
  int   table_since = 0;

  always @(posedge dut.clk_core) begin
    logic core_reset;
    core_reset = dut.rst_core || core_held;

    // Lane ports of the receive FIFOs
    for (int p = 0; p < 8; p++) begin
      if (core_reset && dut.rx_valid[p] && dut.rx_ready[p])
        fail($sformatf("port %0d lane word taken in a clk_core reset", p));
      if (control_armed[0] && !core_reset && dut.rx_ready[p] && control_core_ready[p] < 0)
        control_core_ready[p] = core_since;
    end

    // Receive domain resets end the open frame and then stay idle
    for (int p = 0; p < 8; p++) begin
      if (!domain_reset(3 + p)) rx_since[p] = 0;
      else if (rx_since[p] < 1000000) rx_since[p]++;
      if (rx_since[p] > GRACE_CYCLES && dut.rx_valid[p] && dut.rx_ready[p]) begin
        control_rx_words[p]++;
        if (control_rx_words[p] > 1 || !dut.rx_word[p].eop || !dut.rx_word[p].err)
          fail($sformatf("port %0d lane word %0d (sop %b eop %b err %b) taken in a receive domain reset",
                         p, control_rx_words[p], dut.rx_word[p].sop, dut.rx_word[p].eop,
                         dut.rx_word[p].err));
      end
      if (rx_since[p] == 0) control_rx_words[p] = 0;
    end

    // Register ports of the clk_core units
    if (core_reset && `TB_METER.rb_req && `TB_METER.rb_ack)
      fail("meter register access completed in a clk_core reset");
    if (core_reset && `TB_TABLE.rb_req && `TB_TABLE.rb_ack)
      fail("table register access completed in a clk_core reset");
    if (`TB_LANE(0).rb_ack || `TB_LANE(1).rb_ack || `TB_LANE(2).rb_ack || `TB_LANE(3).rb_ack) begin
      if (core_reset) fail("lane register access completed in a clk_core reset");
      else if (control_armed[0] && control_first_access < 0) control_first_access = core_since;
    end

    // Lookup and counter ports of the table, whose far side is clk_sram
    if (!dut.rst_sram) sram_since = 0;
    else if (sram_since < 1000000) sram_since++;
    for (int lane = 0; lane < 4; lane++) begin
      if ((core_reset || sram_since > GRACE_CYCLES) && `TB_TABLE.lk_req_valid[lane] &&
          `TB_TABLE.lk_req_ready[lane])
        fail($sformatf("lane %0d lookup taken in a reset of the table", lane));
      if ((core_reset || sram_since > GRACE_CYCLES) && `TB_TABLE.cnt_valid[lane] &&
          `TB_TABLE.cnt_ready[lane])
        fail($sformatf("lane %0d counter update taken in a reset of the table", lane));
      if (control_armed[1] && !core_reset && !dut.rst_sram && `TB_TABLE.lk_req_ready[lane] &&
          control_lookup_ready[lane] < 0)
        control_lookup_ready[lane] = table_since;
    end
    if (core_reset || dut.rst_sram) table_since = 0;
    else if (table_since < 1000000) table_since++;

    if (core_reset) core_since = 0;
    else if (core_since < 1000000) core_since++;
    core_held = dut.rst_core;
    if (dut.rst_core) control_armed[0] = 1;
    if (dut.rst_sram) control_armed[1] = 1;
  end

  // Transmit MACs and the transmit pins
  int tx_since = 0;

  always @(posedge dut.clk_tx) begin
    if (!dut.rst_tx) tx_since = 0;
    else if (tx_since < 1000000) tx_since++;
    for (int p = 0; p < 8; p++)
      if (dut.rst_tx && dut.tx_valid[p] && dut.tx_ready[p])
        fail($sformatf("port %0d transmit byte taken in a clk_tx reset", p));
    if (tx_since > GRACE_CYCLES && (n6_tx_ctl != 4'b0000 || n3_tx_ctl != 4'b0000))
      fail($sformatf("TX_CTL %b %b in a clk_tx reset", n6_tx_ctl, n3_tx_ctl));
  end

  // Starts the count of cycles to the first ready port after a reset
  function automatic void control_ready_clear();
    foreach (control_core_ready[p]) control_core_ready[p] = -1;
    foreach (control_lookup_ready[lane]) control_lookup_ready[lane] = -1;
    control_first_access = -1;
    control_armed = '{0, 0};
  endfunction
`else
  function automatic void control_ready_clear();
  endfunction
`endif

  // ==========================================================================
  // One domain reset in mid-traffic
  // ==========================================================================
  logic [31:0] resets_probe;
  bit          resets_stopped  = 0;
  int          resets_sessions = 4;

  // Every port sends one frame every 320 byte times, back to back with its
  // gap, so traffic runs through each reset and past its end. Each payload
  // holds a run of 0x55 bytes ending in 0xD5 and then a whole inner frame,
  // whose FCS is also the outer FCS and whose serial number is never sent.
  // A MAC that leaves reset on the run delivers that inner frame, and the
  // scoreboard fails on it.
  localparam int RESETS_PERIOD = 320;
  localparam int RESETS_RUN    = 92;

  // Outer frames of a port take four lengths in turn, so that a meter
  // request is never taken for the frame ahead of its own. The N6 frame
  // starts with 24 bytes of header and carries a 64-byte inner frame, and
  // the N3 frame starts with 72 bytes of G-PDU and inner header and carries
  // a G-PDU of 76 bytes.
  localparam int RESETS_N6_WIRE  = 28 + RESETS_RUN + 64;
  localparam int RESETS_N3_INNER = 14 + 4 + RESETS_RUN + 72;

  // The ports start 40 byte times apart, N6 and N3 in turn, so the end of
  // a clk_core reset meets each port at another phase of its frame. The run
  // of one direction's four ports is longer than their spacing of 80 by more
  // than the three bytes that the lengths move it, so at least one port of
  // each direction leaves that reset on its run.
  localparam int RESETS_SPACING = RESETS_PERIOD / 8;

  // The byte on RXD when rst_rx falls reaches the MAC's state two clocks
  // later, through the input cell and the byte register
  localparam int RX_INPUT_BYTES = 2;

  // A frame whose preamble starts before the MAC leaves reset is lost,
  // because the MAC waits for RX_DV low first. The port reset flip-flop,
  // the receive synchronizer and the input registers put the first DA byte
  // of such a frame up to 120 ns after the end of the reset.
  localparam realtime RESETS_RELEASE_NS = 120.0;

  tb_frame resets_sent[8][$];

  // From the RESET_REQUEST write to the end of the reset, as measured at
  // the clk_core reset
  realtime resets_latency = 1500.0;

  function automatic int resets_run_at(tb_frame frame);
    return frame.data.size() - ((frame.port < 4) ? 60 : 72) - RESETS_RUN;
  endfunction

  // Run and inner frame at the end of the outer frame's bytes, and four
  // bytes ahead of the run forged so that the outer FCS checks the inner one
  function automatic void embed_frame(tb_frame outer, int run_at, bytes_t inner);
    bytes_t data = outer.data;
    int     run  = data.size() - inner.size() - run_at;
    for (int i = 0; i < run - 1; i++) data[run_at + i] = 8'h55;
    data[run_at + run - 1] = 8'hD5;
    foreach (inner[i]) data[run_at + run + i] = inner[i];
    forge_fcs(data, run_at - 4, crc32(inner));
    if (crc32(data) != crc32(inner)) fail($sformatf("FCS of frame %0d not forged", outer.serial));
    outer.data = data;
  endfunction

  // The inner frames are built like sent frames but never sent, so their
  // serial numbers are unknown to the scoreboard
  function automatic tb_frame resets_frame(int port);
    int      lane  = port % 4;
    int      extra = resets_sent[port].size() % 4;
    tb_frame frame, inner;
    if (port < 4) begin
      frame = sb_frame(lane, streams[pick(16)], RESETS_N6_WIRE + extra);
      inner = sb_frame(lane, streams[pick(16)], 64);
    end else begin
      frame = ul_gpdu(lane, pick(resets_sessions), pick(4), RESETS_N3_INNER + extra);
      inner = ul_gpdu(lane, pick(resets_sessions), pick(4), 14);
    end
    embed_frame(frame, resets_run_at(frame), inner.data);
    frame.gap = RESETS_PERIOD - frame.wire_length() - 8;
    return frame;
  endfunction

  function automatic void resets_send(int port);
    tb_frame frame = resets_frame(port);
    if (port < 4) sb_send(frame);
    else ul_send(frame);
    resets_sent[port].push_back(frame);
  endfunction

  // First frames at their phases, then a frame queued whenever a port holds
  // at most one
  task automatic resets_traffic();
    int order[8] = '{0, 4, 1, 5, 2, 6, 3, 7};
    foreach (resets_sent[port]) resets_sent[port].delete();
    foreach (order[k]) begin
      resets_send(order[k]);
      #(RESETS_SPACING * 8.0);
    end
    while (!resets_stopped) begin
      for (int port = 0; port < 8; port++)
        if (phy_backlog(port) <= 1) resets_send(port);
      #100;
    end
  endtask

  // Frames of a port that were on the wire near a reset may be lost. Uplink
  // frames so marked leave the scoreboard at once, so they must have made no
  // meter request and must make none.
  function automatic void control_lose(int port, realtime from, realtime upto);
    if (port < 4) begin
      foreach (sb_pending[port][i]) begin
        tb_frame frame = sb_pending[port][i];
        if (frame.t_first != 0 && frame.t_first <= upto && (frame.t_last == 0 || frame.t_last >= from))
          frame.reason = LOST_IN_RESET;
      end
    end else begin
      tb_frame kept[$];
      foreach (ul_pending[port - 4][i]) begin
        tb_frame frame = ul_pending[port - 4][i];
        if (frame.t_first != 0 && frame.t_first <= upto && (frame.t_last == 0 || frame.t_last >= from)) begin
          frame.reason = LOST_IN_RESET;
        end else begin
          kept.push_back(frame);
        end
      end
      ul_pending[port - 4] = kept;
    end
  endfunction

  // Frames that the model forwards must all leave, except those that the
  // reset may take: any frame in the card at a clk_core or clk_tx reset or
  // whose preamble began before the receive MACs left a clk_core reset, a
  // downlink class 0 frame whose lookup waited out a clk_sram reset (LATE),
  // and a frame on the wire of a port at its receive reset.
  function automatic bit resets_may_lose(tb_frame frame, int port, int domain);
    case (domain)
      0:       return frame.t_first <= reset_done_at + RESETS_RELEASE_NS;
      1:       return port < 4 && frame.cls == 0;
      2:       return frame.t_first <= reset_done_at;
      default: return port == domain - 3 && frame.t_first <= reset_done_at + RESETS_RELEASE_NS &&
                      frame.t_last >= reset_seen_at - 2000.0;
    endcase
  endfunction

  function automatic void resets_check_losses(int domain, string name, int first_serial);
    foreach (sb_frames[serial])
      if (serial >= first_serial && sb_frames[serial].reason == DROP_NONE && !sb_frames[serial].seen &&
          !resets_may_lose(sb_frames[serial], sb_frames[serial].lane, domain))
        fail($sformatf("%s lost in the %s reset", sb_frames[serial].describe(), name));
    foreach (ul_frames[serial])
      if (serial >= first_serial && ul_frames[serial].reason == DROP_NONE && !ul_frames[serial].seen &&
          !resets_may_lose(ul_frames[serial], 4 + ul_frames[serial].lane, domain))
        fail($sformatf("uplink %s lost in the %s reset", ul_frames[serial].describe(), name));
  endfunction

  // Port counters of all eight blocks, from TX_FRAMES to DROP[13]
  localparam int COUNTER_WORDS = 16;

  task automatic control_read_counters(output logic [31:0] values[8][$]);
    for (int p = 0; p < 8; p++) host.read_burst(port_reg(p, PORT_TX_FRAMES), COUNTER_WORDS, values[p]);
  endtask

  function automatic int counter_word(logic [23:0] offset);
    return int'((offset - PORT_TX_FRAMES) >> 2);
  endfunction

  // A lane register written as the reset begins. The write is held to the end
  // of a clk_core reset, and taken at once in any other, where it is read
  // back while the reset still runs.
  task automatic resets_probe_access(int domain, string name);
    resets_probe = 32'(850 + domain);
    host.write(port_reg(0, N6_GREEN + 8), resets_probe);
    if (domain != 0)
      reg_expect(port_reg(0, N6_GREEN + 8), resets_probe, {"lane register read in a ", name, " reset"});
  endtask

  task automatic resets_window(int domain, string name);
    realtime limit = $realtime + 50000.0;
    while (!domain_reset(domain)) begin
      if ($realtime > limit) begin
        fail({"reset of ", name, " not seen"});
        return;
      end
      #1;
    end
    reset_seen_at = $realtime;
    fork
      resets_probe_access(domain, name);
    join_none
    while (domain_reset(domain)) #0.1;
    reset_done_at = $realtime;
  endtask

  realtime release_at[8];

  task automatic resets_release_times();
    bit open[8];
    for (int i = 0; i < 200; i++) begin
      for (int p = 0; p < 8; p++)
        if (!open[p] && !domain_reset(3 + p)) begin
          open[p] = 1;
          release_at[p] = $realtime;
        end
      #0.5;
    end
  endtask

  // A receive reset is written so that it ends in the middle of the run of
  // the port's next frame, from the time that the clk_core reset took
  task automatic resets_aim(int port);
    tb_frame last = resets_sent[port][$];
    realtime target;
    while (last.t_first == 0) #20;
    target = last.t_first + 8.0 * (RESETS_PERIOD + resets_run_at(last) + RESETS_RUN / 2 + RX_INPUT_BYTES);
    while (target - resets_latency < $realtime) target += 8.0 * RESETS_PERIOD;
    #(target - resets_latency - $realtime);
  endtask

  // Byte of its frame at which each port's MAC left the reset, from the
  // start of the frame, or -1 when the MAC left in a gap
  function automatic void resets_resumed_at(int port, output int at, output int run_at);
    at     = -1;
    run_at = 0;
    foreach (resets_sent[port][i]) begin
      tb_frame frame = resets_sent[port][i];
      if (frame.t_first != 0 && frame.t_first - 64.0 <= release_at[port] &&
          (frame.t_last == 0 || frame.t_last >= release_at[port])) begin
        at     = int'((release_at[port] - frame.t_first) / 8.0) - RX_INPUT_BYTES;
        run_at = resets_run_at(frame);
      end
    end
  endfunction

  function automatic void resets_phases(int domain, string name);
    string text = "";
    int    on_run[2];
    for (int port = 0; port < 8; port++) begin
      int at, run_at;
      if (domain != 0 && domain != 3 + port) continue;
      resets_resumed_at(port, at, run_at);
      text = {text, $sformatf(" %0d", at)};
      if (at >= run_at && at < run_at + RESETS_RUN) on_run[port / 4]++;
    end
    note($sformatf("frame byte of the MACs leaving the %s reset:%s, %0d N6 and %0d N3 on the run",
                   name, text, on_run[0], on_run[1]));
    if (domain == 0 && (on_run[0] == 0 || on_run[1] == 0))
      fail($sformatf("no N6 or no N3 port left the %s reset on the run", name));
    if (domain >= 3 && on_run[0] + on_run[1] == 0)
      fail($sformatf("the port did not leave the %s reset on the run", name));
  endfunction

  task automatic resets_one(string name, int bit_index, int domain);
    logic [31:0] frames_before[4], counters_before[8][$];
    int          wire_before[8], cut_before[2], late_before[4];
    int          first_serial = sb_serial;
    realtime     read_at      = $realtime;
    bit          core         = (domain == 0);
    bit          transmit     = (domain == 2);
    int          rx_port      = domain - 3;

    for (int lane = 0; lane < 4; lane++) reg_read(port_reg(lane, PORT_RX_FRAMES), frames_before[lane]);
    control_read_counters(counters_before);
    wire_before   = wire_frames;
    cut_before[0] = n6_cut_frames();
    cut_before[1] = n3_cut_frames();
    for (int lane = 0; lane < 4; lane++) late_before[lane] = sb_shed_class[lane][0];

    resets_stopped = 0;
    fork
      resets_traffic();
      begin
        realtime written_at;
        #20000;
        note({"reset of ", name, " alone"});
        if (core || transmit) begin
          n3_accept_cut(1);
          n3_accept_truncated(transmit);
          n6_accept_cut(transmit, 1);
          sb_loss_begin();
        end
        if (rx_port >= 0) resets_aim(rx_port);
        control_ready_clear();
        written_at = $realtime;
        reg_write(REG_RESET, 32'(1) << bit_index);
        resets_window(domain, name);
        if (core) resets_latency = reset_done_at - written_at;
        fork
          resets_release_times();
        join_none

        // Frames cut at either end of the reset
        if (transmit) sb_reset_loss(0);
        #(RESETS_RELEASE_NS);
        if (core) begin
          sb_reset_loss(1);
          for (int port = 0; port < 8; port++) control_lose(port, 0, reset_done_at + RESETS_RELEASE_NS);
        end
        if (rx_port >= 0) control_lose(rx_port, reset_seen_at - 2000.0, reset_done_at + RESETS_RELEASE_NS);

        // The first access follows the end of the reset at once. The lanes
        // clear their counters then, and only a counter write waits for it
        // (Specification section 3.4).
        reg_expect(REG_ID, CARD_ID, {"first read after a ", name, " reset"});
        reg_expect(port_reg(0, N6_GREEN + 8), resets_probe, {"lane register written in a ", name, " reset"});
        host.write(REG_SCRATCH, 32'h1234_0000 + 32'(domain));
        reg_expect(REG_SCRATCH, 32'h1234_0000 + 32'(domain), {"scratch after a ", name, " reset"});
        wait fork;
        #10000;
        resets_stopped = 1;
        n3_accept_cut(0);
        n3_accept_truncated(0);
        n6_accept_cut(0, 0);
      end
    join
    sb_drain(40);
    sb_reset_loss(1);
    sb_read_sequences();

    // First frames after the reset on the ports that it released
    if (core || rx_port >= 0) begin
      realtime earliest = 1.0e9, latest = -1.0e9;
      for (int port = 0; port < 8; port++) begin
        if (!core && port != rx_port) continue;
        foreach (resets_sent[port][i]) begin
          realtime lead = resets_sent[port][i].t_first - 64.0 - release_at[port];
          if (lead < 0) continue;
          if (lead < earliest) earliest = lead;
          if (lead > latest) latest = lead;
          break;
        end
      end
      note($sformatf("first preambles after the %s reset start %0.1f to %0.1f ns after their receive domains leave reset",
                     name, earliest, latest));
      resets_phases(domain, name);
    end
    resets_check_losses(domain, name, first_serial);

    resets_check_counters(domain, name, frames_before, read_at);
    resets_check_port_counters(domain, name, counters_before, wire_before, cut_before, late_before);
    resets_check_config(name, domain <= 1);
    resets_ready_report(domain, name);
  endtask

  // Transmit and drop counters of both blocks. A clk_core reset restarts
  // them, and then they count the frames that started on the wire after it.
  // Any other reset leaves them counting, and only its own losses may add
  // drops: a frame cut by a receive reset (RX_ERROR), frames being written at
  // a clk_tx reset (QUEUE) and downlink class 0 frames held by a clk_sram
  // reset (LATE).
  function automatic int frames_out_after(int port, realtime after);
    int count = 0;
    if (port >= 4) begin
      foreach (sb_frames[serial])
        if (sb_frames[serial].lane == port - 4 && sb_frames[serial].seen && sb_frames[serial].t_out > after)
          count++;
    end else begin
      foreach (ul_frames[serial])
        if (ul_frames[serial].lane == port && ul_frames[serial].seen && ul_frames[serial].t_out > after)
          count++;
    end
    return count;
  endfunction

  task automatic resets_check_port_counters(int domain, string name, logic [31:0] earlier[8][$],
                                            int wire_before[8], int cut_before[2],
                                            int late_before[4]);
    logic [31:0] later[8][$];
    int          cut[2];

    cut[0] = n6_cut_frames() - cut_before[0];
    cut[1] = n3_cut_frames() - cut_before[1];
    control_read_counters(later);
    for (int port = 0; port < 8; port++) begin
      string block = (port < 4) ? "N6" : "N3";
      int    lane  = port % 4;
      int    sent  = int'(later[port][0]);
      int    low, high;

      if (domain == 0) begin
        low  = frames_out_after(port, reset_done_at);
        high = frames_out_after(port, reset_seen_at - 2000.0);
      end else begin
        sent -= int'(earlier[port][0]);
        low  = wire_frames[port] - wire_before[port];
        high = low + cut[port / 4];
      end
      if (sent < low || sent > high)
        fail($sformatf("%s port %0d TX_FRAMES rose by %0d over the %s reset, %0d to %0d frames sent",
                       block, lane, sent, name, low, high));

      for (int r = 1; r <= N3_REASONS; r++) begin
        int word  = counter_word(N3_DROPS + 24'(4 * r));
        int count = int'(later[port][word]) - (domain == 0 ? 0 : int'(earlier[port][word]));
        int least = 0;
        int most  = 0;
        if (r == DROP_RX_ERROR && domain == 3 + port) most = 1;
        if (r == DROP_QUEUE && domain == 2) most = 2;
        if (r == DROP_LATE && domain == 1 && port < 4) begin
          least = sb_shed_class[lane][0] - late_before[lane];
          most  = least;
        end
        if (count < least || count > most)
          fail($sformatf("%s port %0d DROP[%0d] rose by %0d over the %s reset, %0d to %0d expected",
                         block, lane, r, count, name, least, most));
      end
    end
  endtask

  task automatic resets_ready_report(int domain, string name);
`ifndef TB_NO_TAP
    string text = "";
    if (domain == 0)
      foreach (control_core_ready[p]) text = {text, $sformatf(" %0d", control_core_ready[p])};
    if (domain == 1)
      foreach (control_lookup_ready[lane]) text = {text, $sformatf(" %0d", control_lookup_ready[lane])};
    if (text != "")
      note($sformatf("cycles from the end of the %s reset to the first ready cycle of each port:%s",
                     name, text));
    if (domain == 0) begin
      note($sformatf("held register write taken %0d cycles after the clk_core reset",
                     control_first_access));
      foreach (control_core_ready[p])
        if (control_core_ready[p] < 0 || control_core_ready[p] > COUNTER_CLEAR_CYCLES)
          fail($sformatf("port %0d lane port not ready within %0d cycles of the clk_core reset",
                         p, COUNTER_CLEAR_CYCLES));
    end
`endif
  endtask

  // ==========================================================================
  // rx_reset_cut
  // ==========================================================================
  // A 512-byte frame of a key that is not installed carries, from byte 404,
  // seven 0x55 bytes, an SFD and a 100-byte frame of an installed stream, and
  // four payload bytes are chosen so that the outer FCS is also the inner
  // frame's. The receive reset of N6 port 0 is written while it arrives. The
  // inner frame carries a serial number that was never sent, so the
  // scoreboard fails on it if it leaves.
  localparam int CUT_LENGTH = 512;
  localparam int CUT_RUN_AT = 404;

  function automatic tb_frame rx_cut_frame(int attempt);
    tb_frame outer  = sb_frame(0, unknown_stream(attempt), CUT_LENGTH, 12);
    stream_t stream = streams[attempt % 16];
    tb_frame inner  = make_tagged(stream.da, SOURCE_MAC, stream.vid, stream.pcp,
                                  CUT_LENGTH - CUT_RUN_AT - 8, 32'h00C0_0000 + attempt, 0);
    embed_frame(outer, CUT_RUN_AT, inner.data);
    return outer;
  endfunction

  // Writes from bytes 138, 141 and 144 end the reset near byte 330 in this
  // testbench, in plain payload. The later ones end it from byte 400 to 414,
  // three times on the run.
  task automatic test_rx_reset_cut();
    int writes[8] = '{138, 141, 144, 214, 217, 220, 223, 226};
    int on_run    = 0;
    setup_card(16);
    spread_drift(0);

    foreach (writes[k]) begin
      int          ports[4]   = '{0, 0, 0, 4};
      logic [23:0] offsets[4] = '{PORT_RX_FRAMES, PORT_RX_ERRORS, N6_DROPS + 4 * DROP_RX_ERROR,
                                  PORT_TX_FRAMES};
      logic [31:0] earlier[4], later[4];
      tb_frame     outer = rx_cut_frame(k);
      int          resumed_at;

      foreach (ports[i]) reg_read(port_reg(ports[i], offsets[i]), earlier[i]);
      sb_send(outer);
      while (outer.t_first == 0) #1;
      #(outer.t_first + 8.0 * writes[k] - $realtime);
      reg_write(REG_RESET, 32'(1) << RESET_RX0);
      wait_domain_reset(3);
      resumed_at = int'((reset_done_at - outer.t_first) / 8.0) - RX_INPUT_BYTES;
      if (resumed_at >= CUT_RUN_AT && resumed_at < CUT_RUN_AT + 8) on_run++;
      note($sformatf("RESET_REQUEST written from frame byte %0d, MAC out of reset at byte %0d",
                     writes[k], resumed_at));
      control_lose(0, reset_seen_at - 2000.0, reset_done_at);

      // Reception goes on with the next frame
      sb_send_stream(0, streams[k], 128, 12);
      sb_drain(15);

      foreach (ports[i]) reg_read(port_reg(ports[i], offsets[i]), later[i]);
      if (later[0] - earlier[0] != 1)
        fail($sformatf("N6 port 0 RX_FRAMES rose by %0d, 1 good frame sent", later[0] - earlier[0]));
      if (later[1] - earlier[1] > 1)
        fail($sformatf("N6 port 0 RX_ERRORS rose by %0d over one cut frame", later[1] - earlier[1]));
      if (later[2] - earlier[2] > 1)
        fail($sformatf("N6 port 0 DROP[1] rose by %0d over one cut frame", later[2] - earlier[2]));
      if (later[3] - earlier[3] != 1)
        fail($sformatf("N3 port 0 TX_FRAMES rose by %0d, 1 frame forwarded", later[3] - earlier[3]));
    end

    if (on_run < 3)
      fail($sformatf("the MAC left reset on the run at bytes %0d to %0d only %0d times", CUT_RUN_AT,
                     CUT_RUN_AT + 7, on_run));
    if (sb_forwarded[0] != $size(writes))
      fail($sformatf("%0d of %0d frames after the cuts forwarded", sb_forwarded[0], $size(writes)));
    sb_summary();
  endtask

  // ==========================================================================
  // rx_lead_error
  // ==========================================================================
  // An otherwise good frame on every port, with RX_ER asserted with RX_DV on
  // the fourth of seven preamble bytes, on the second of three, and on the
  // SFD. Each must count one RX_ERRORS and one DROP[1] and leave nothing.
  task automatic test_rx_lead_error();
    int preambles[3] = '{7, 3, 7};
    int error_at[3]  = '{3, 1, 7};

    setup_card(16);
    setup_uplink(4);
    spread_drift(1);

    foreach (preambles[k]) begin
      logic [31:0] earlier[8][$], later[8][$];
      for (int port = 0; port < 8; port++) host.read_burst(port_reg(port, PORT_RX_FRAMES), 3, earlier[port]);
      for (int port = 0; port < 8; port++) begin
        logic [31:0] drops;
        reg_read(port_reg(port, PORT_DROPS + 4 * DROP_RX_ERROR), drops);
        earlier[port].push_back(drops);
      end

      for (int lane = 0; lane < 4; lane++) begin
        tb_frame frame = sb_frame(lane, streams[lane + 4 * k], 128, 12);
        frame.preamble   = preambles[k];
        frame.lead_er_at = error_at[k];
        sb_send(frame);
        frame = ul_gpdu(lane, lane, 1, 64, 12);
        frame.preamble   = preambles[k];
        frame.lead_er_at = error_at[k];
        ul_send(frame);
      end
      wait_sent();
      #5000;

      for (int port = 0; port < 8; port++) host.read_burst(port_reg(port, PORT_RX_FRAMES), 3, later[port]);
      for (int port = 0; port < 8; port++) begin
        logic [31:0] drops;
        string       where = $sformatf("%s port %0d, RX_ER on lead byte %0d of %0d", port < 4 ? "N6" : "N3",
                                       port % 4, error_at[k] + 1, preambles[k] + 1);
        reg_read(port_reg(port, PORT_DROPS + 4 * DROP_RX_ERROR), drops);
        if (later[port][0] != earlier[port][0])
          fail($sformatf("%s: RX_FRAMES rose by %0d", where, later[port][0] - earlier[port][0]));
        if (later[port][2] - earlier[port][2] != 1)
          fail($sformatf("%s: RX_ERRORS rose by %0d", where, later[port][2] - earlier[port][2]));
        if (drops - earlier[port][3] != 1)
          fail($sformatf("%s: DROP[1] rose by %0d", where, drops - earlier[port][3]));
      end
    end

    // A good frame on every port behind them
    for (int lane = 0; lane < 4; lane++) begin
      sb_send_stream(lane, streams[lane], 128, 12);
      ul_send(ul_gpdu(lane, lane, 1, 64, 12));
    end
    sb_drain(40);
    sb_check_port_counters();
    for (int lane = 0; lane < 4; lane++) begin
      ul_check_lane(lane);
      if (sb_forwarded[lane] != 1 || ul_forwarded[lane] != 1)
        fail($sformatf("lane %0d forwarded %0d downlink and %0d uplink frames, 1 good frame each sent",
                       lane, sb_forwarded[lane], ul_forwarded[lane]));
    end
    sb_summary();
    ul_summary();
  endtask
