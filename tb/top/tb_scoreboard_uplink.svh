// ============================================================================
// tb_scoreboard_uplink.svh : uplink prediction, N6 and reply comparison
// ============================================================================

`ifndef TB_SESSIONS
`define TB_SESSIONS dut.core.sessions
`endif

  // ==========================================================================
  // Registers of the uplink
  // ==========================================================================
  // Drop counters start at 0x40 in both port blocks. The N6 block holds the
  // class 0 limit and thresholds of the uplink egress at the offsets that an
  // N3 block uses for the downlink.
  localparam logic [23:0] PORT_SENT_FRAMES = 24'h000038;
  localparam logic [23:0] PORT_SENT_BYTES  = 24'h00003C;
  localparam logic [23:0] PORT_DROPS       = 24'h000040;

  // ==========================================================================
  // Sessions
  // ==========================================================================
  // Uplink sessions sit above the downlink ones and each has its own meter,
  // so no meter is shared with a downlink stream.
  localparam int UL_SESSION_BASE = 1024;
  localparam int UL_METER_BASE   = 4096;

  typedef struct {
    int          index;
    bit          valid;
    bit          blocked;
    logic [19:0] tag;
    int          meter;
    bit          flow_valid[4];
    logic [5:0]  qfi[4];
    logic [1:0]  cls[4];
  } ul_session_t;

  ul_session_t ul_sessions[$];
  ul_session_t ul_staged[int];
  realtime     ul_changed[int];
  realtime     ul_forbid_after[int];

  function automatic logic [31:0] ul_teid(ul_session_t entry);
    return {entry.tag, 12'(entry.index)};
  endfunction

  function automatic void ul_model_session(ul_session_t entry);
    int flows[4];
    for (int k = 0; k < 4; k++)
      flows[k] = model_flow(entry.flow_valid[k], entry.qfi[k], entry.cls[k], 6'd0);
    tb_model_session(entry.index, int'(entry.valid), int'(entry.blocked), int'(entry.tag),
                     32'h2000_0000 + entry.index, entry.index % PEERS_USED, entry.meter,
                     flows[0], flows[1], flows[2], flows[3]);
  endfunction

  // The model takes a staged entry when the card commits it, and keeps the
  // entry it replaces for frames that read the session just before.
  function automatic void ul_commit(int index);
    if (!ul_staged.exists(index)) return;
    tb_model_session_keep(index);
    ul_model_session(ul_staged[index]);
    ul_changed[index] = $realtime;
    ul_staged.delete(index);
  endfunction

`ifndef TB_NO_TAP
  always @(posedge `TB_SESSIONS.clk_core)
    if (`TB_SESSIONS.rb_req && `TB_SESSIONS.rb_ack && `TB_SESSIONS.rb_we &&
        `TB_SESSIONS.rb_addr[23:17] == 7'b0000001 && `TB_SESSIONS.rb_addr[4:2] == 3'd0)
      ul_commit(int'(`TB_SESSIONS.rb_addr[16:5]));
`endif

  task automatic ul_write_session(ul_session_t entry);
    logic [31:0] words[$];
    logic [23:0] base = SESSION_BASE + SESSION_STRIDE * 24'(entry.index);
    words.push_back(32'h2000_0000 + 32'(entry.index));
    words.push_back(session_word2(8'(entry.index % PEERS_USED), 13'(entry.meter)));
    for (int k = 0; k < 4; k++)
      words.push_back(flow_word(entry.flow_valid[k], entry.qfi[k], entry.cls[k], 6'd0));
    ul_staged[entry.index] = entry;
    host.write_burst(base + 4, words);
    reg_write(base, session_word0(entry.valid, entry.blocked, entry.tag));
`ifdef TB_NO_TAP
    ul_commit(entry.index);
`endif
  endtask

  // Flow k of session s has class s + k, so every class is reached
  function automatic ul_session_t ul_entry(int s);
    ul_session_t entry;
    entry.index   = UL_SESSION_BASE + s;
    entry.valid   = 1;
    entry.blocked = 0;
    entry.tag     = 20'(s * 5 + 3);
    entry.meter   = UL_METER_BASE + s;
    for (int k = 0; k < 4; k++) begin
      entry.flow_valid[k] = 1;
      entry.qfi[k]        = 6'(s * 4 + k + 1);
      entry.cls[k]        = 2'(s + k);
    end
    return entry;
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================
  localparam int REPLY_QUEUE = 4;
  localparam int UL_LOST     = -4;

  // Queues 0 to 3 hold the classes on N6 and queue 4 the replies on N3.
  // Every dimension is a power of two, because the simulator builds a
  // queue method call on an index it must bound-check from a copy that it
  // does not fill.
  tb_frame ul_pending [4][$];
  tb_frame ul_queued  [4][8][$];
  tb_frame ul_frames  [int];
  bit      ul_allow_shed = 0;

  int      ul_sent          [4];
  int      ul_sent_good     [4];
  int      ul_sent_bytes    [4];
  int      ul_forwarded     [4];
  int      ul_replies       [4];
  int      ul_shed          [4];
  int      ul_lost          [4];
  int      ul_shed_class    [4][8];
  int      ul_shed_expected [4][16];
  int      ul_class0        [4];
  int      ul_dropped       [16];
  int      ul_previous      = 0;
  realtime ul_residence_max = 0;
  realtime ul_n6_first      [4];
  realtime ul_n6_last       [4];
  realtime ul_n6_busy       [4];

  // Frames and bytes seen on every transmit wire, for the TX counters
  int      wire_frames [8];
  int      wire_bytes  [8];

  function automatic void ul_reset();
    for (int lane = 0; lane < 4; lane++) begin
      ul_pending[lane].delete();
      for (int c = 0; c < 5; c++) begin
        ul_queued[lane][c].delete();
        ul_shed_class[lane][c] = 0;
      end
      foreach (ul_shed_expected[lane][r]) ul_shed_expected[lane][r] = 0;
      ul_sent[lane]       = 0;
      ul_sent_good[lane]  = 0;
      ul_sent_bytes[lane] = 0;
      ul_forwarded[lane]  = 0;
      ul_replies[lane]    = 0;
      ul_shed[lane]       = 0;
      ul_lost[lane]       = 0;
      ul_class0[lane]     = 0;
      ul_n6_first[lane]   = 0;
      ul_n6_last[lane]    = 0;
      ul_n6_busy[lane]    = 0;
    end
    foreach (ul_dropped[r]) ul_dropped[r] = 0;
    ul_previous = 0;
    for (int p = 0; p < 8; p++) begin
      wire_frames[p] = 0;
      wire_bytes[p]  = 0;
    end
    ul_frames.delete();
    ul_sessions.delete();
    ul_staged.delete();
    ul_changed.delete();
    ul_forbid_after.delete();
    ul_residence_max = 0;
    ul_allow_shed    = 0;
  endfunction

  // ==========================================================================
  // Sending
  // ==========================================================================
  function automatic logic [47:0] n3_mac(int lane);
    return N3_MAC_BASE | 48'(lane);
  endfunction

  function automatic logic [31:0] n3_ipv4(int lane);
    return N3_IPV4_BASE + 32'(lane);
  endfunction

  // G-PDU of an uplink session entry for the flow of a class, or of its first
  // flow when no valid flow has that class
  function automatic tb_frame ul_gpdu(int lane, int s, int cls, int inner_length, int gap = 12);
    return ul_gpdu_of(lane, ul_sessions[s], cls, inner_length, gap);
  endfunction

  function automatic tb_frame ul_gpdu_of(int lane, ul_session_t entry, int cls, int inner_length,
                                         int gap = 12);
    int      slot = 0;
    tb_frame frame;
    for (int k = 3; k >= 0; k--)
      if (entry.flow_valid[k] && entry.cls[k] == 2'(cls)) slot = k;
    frame = make_gpdu(n3_mac(lane), n3_ipv4(lane), ul_teid(entry), entry.qfi[slot], inner_length,
                      sb_serial++, lane);
    frame.session = entry.index;
    frame.gap     = gap;
    return frame;
  endfunction

  function automatic tb_frame ul_arp(int lane, bit unicast = 0);
    return frame_util::make_arp(unicast ? n3_mac(lane) : 48'hFFFF_FFFF_FFFF, n3_ipv4(lane),
                                sb_serial++, lane);
  endfunction

  function automatic tb_frame ul_echo(int lane, bit recovery = 1);
    return frame_util::make_echo(n3_mac(lane), n3_ipv4(lane), sb_serial++, lane, recovery);
  endfunction

  function automatic void ul_send(tb_frame frame);
    int lane = frame.lane;
    ul_frames[frame.serial] = frame;
    ul_pending[lane].push_back(frame);
    ul_sent[lane]++;
    phy_send(4 + lane, frame);
  endfunction

  // ==========================================================================
  // Verdicts
  // ==========================================================================
  // Whether a meter request is the one this frame makes with the session
  // entry from before (previous) or after the last change of its session
  function automatic bit ul_fits(int lane, tb_frame frame, meter_op_t op, int previous);
    int meter, bytes;
    if (frame.t_last == 0 || frame.errored()) return 0;
    model_frame(frame.data);
    return tb_model_uplink_probe(lane, previous, meter, bytes) && meter == op.meter &&
           bytes == op.bytes;
  endfunction

  // A frame whose session changed while it was in the card read either
  // entry. The meter request tells which, where the two entries meter it
  // differently; without one, an entry that does not meter the frame is
  // taken.
  function automatic int ul_version(int lane, tb_frame frame, bit have_op, meter_op_t op);
    int meter, bytes;
    bit new_metered, old_metered, fits_new, fits_old;
    if (frame.session < 0 || !ul_changed.exists(frame.session)) return 0;
    if (frame.t_first > ul_changed[frame.session] + 1000.0 ||
        frame.t_last + VERDICT_NS + 5000.0 < ul_changed[frame.session])
      return 0;
    fits_new    = have_op && ul_fits(lane, frame, op, 0);
    fits_old    = have_op && ul_fits(lane, frame, op, 1);
    model_frame(frame.data);
    new_metered = tb_model_uplink_probe(lane, 0, meter, bytes);
    old_metered = tb_model_uplink_probe(lane, 1, meter, bytes);
    if (fits_old && !fits_new) return 1;
    if (!fits_new && new_metered && !old_metered) return 1;
    return 0;
  endfunction

  function automatic bit ul_egress_reason(int reason);
    return reason == DROP_QUEUE || reason == DROP_LATE || reason == DROP_AGED;
  endfunction

  // Frames up to the one with serial upto are judged even without a meter
  // request, as a frame that has left the card must have had its verdict.
  function automatic void ul_resolve(int lane, bit force_all, int upto = -1);
    bit forced = force_all || upto >= 0;
    while (ul_pending[lane].size() > 0) begin
      tb_frame   frame = ul_pending[lane][0];
      meter_op_t op;
      bit        have_op;
      int        previous, reason, color, cls, meter, bytes, reply;

      if (frame.t_last == 0 && !frame.aborted) break;
      have_op = sb_taps[4 + lane].size() > 0;
      if (have_op) op = sb_taps[4 + lane][0];
      if (!have_op && !forced && ($realtime < frame.t_last + VERDICT_NS || frame.may_lose)) break;
      void'(ul_pending[lane].pop_front());
      if (frame.serial == upto) forced = force_all;

      // A frame that a reset can have lost made no meter request then
      if (frame.may_lose && !(have_op && ul_fits(lane, frame, op, 0))) begin
        frame.reason = UL_LOST;
        ul_lost[lane]++;
        continue;
      end

      if (!frame.errored() && frame.wire_length() >= 64 && frame.wire_length() <= 1600) begin
        ul_sent_good[lane]++;
        ul_sent_bytes[lane] += frame.wire_length();
      end

      previous = ul_version(lane, frame, have_op, op);
      ul_previous += previous;
      model_frame(frame.data);
      reason = tb_model_uplink(lane, frame.serial, int'(frame.rx_error()), int'(frame.bad_fcs),
                               have_op ? op.now : 0, previous, color, cls, meter, bytes, reply);
      frame.reason = reason;
      frame.color  = color;
      frame.cls    = cls;
      if (frame.meant >= 0 && reason != (ul_egress_reason(frame.meant) ? DROP_NONE : frame.meant))
        fail($sformatf("uplink %s meant for reason %0d, model gives %0d", frame.describe(),
                       frame.meant, reason));

`ifndef TB_NO_TAP
      if (color != COLOR_NONE) begin
        if (!have_op)
          fail($sformatf("no meter request seen for uplink %s", frame.describe()));
        else if ((op.meter != meter || op.bytes != bytes) && ul_pending[lane].size() > 0 &&
                 ul_fits(lane, ul_pending[lane][0], op, 0))
          fail($sformatf("no meter request seen for uplink %s, the next request is for the frame after it",
                         frame.describe()));
        else begin
          void'(sb_taps[4 + lane].pop_front());
          if (op.meter != meter || op.bytes != bytes)
            fail($sformatf("meter request (meter %0d, %0d bytes) for uplink %s, model meter %0d, %0d bytes",
                           op.meter, op.bytes, frame.describe(), meter, bytes));
          sb_colors[4 + lane].push_back(color);
        end
      end
`endif

      if (reason == DROP_NONE) ul_queued[lane][cls].push_back(frame);
      else ul_dropped[reason & 15]++;
    end
  endfunction

  // ==========================================================================
  // Frames out
  // ==========================================================================
  // The frame that left, after those of its queue ahead of it, which were
  // dropped in the egress
  function automatic bit ul_take(int lane, tb_frame source, int queue);
    int position = -1;
    foreach (ul_queued[lane][queue][i])
      if (ul_queued[lane][queue][i] == source) begin
        position = i;
        break;
      end
    if (position < 0) begin
      fail($sformatf("uplink %s out of order in queue %0d", source.describe(), queue));
      return 0;
    end
    repeat (position) ul_shed_frame(lane, ul_queued[lane][queue].pop_front());
    void'(ul_queued[lane][queue].pop_front());
    return 1;
  endfunction

  function automatic void ul_shed_frame(int lane, tb_frame frame);
    tb_model_uplink_forget(frame.serial);
    ul_shed[lane]++;
    ul_shed_class[lane][frame.cls]++;
    if (ul_egress_reason(frame.meant)) ul_shed_expected[lane][frame.meant]++;
    else if (!ul_allow_shed || frame.meant == DROP_NONE)
      fail($sformatf("uplink %s (queue %0d, color %0d) was not sent", frame.describe(), frame.cls,
                     frame.color));
  endfunction

  // Checks common to N6 frames and replies; returns the source frame when
  // its bytes are to be compared
  function automatic tb_frame ul_source(int lane, int serial, tb_frame out, string side);
    tb_frame source;
    if (serial < 0 || !ul_frames.exists(serial)) begin
      fail($sformatf("%s port %0d sent a frame that no test sent: %s", side, lane,
                     hex_bytes(out.data, 0, 64)));
      return null;
    end
    source = ul_frames[serial];
    if (source.seen) begin
      fail($sformatf("uplink %s left twice", source.describe()));
      return null;
    end
    source.seen  = 1;
    source.t_out = out.t_first;
    if (source.reason == -1) ul_resolve(lane, 0, serial);

    if (source.lane != lane)
      fail($sformatf("uplink %s sent on %s port %0d", source.describe(), side, lane));
    if (ul_forbid_after.exists(source.session) && out.t_first > ul_forbid_after[source.session])
      fail($sformatf("uplink %s left at %0t, after its session was blocked or deleted at %0t",
                     source.describe(), out.t_first, ul_forbid_after[source.session]));
    if (source.reason != DROP_NONE) begin
      fail($sformatf("uplink %s left, model gives reason %0d", source.describe(), source.reason));
      return null;
    end
    if (ul_egress_reason(source.meant))
      fail($sformatf("uplink %s left, although meant to be dropped with reason %0d",
                     source.describe(), source.meant));
    return source;
  endfunction

  function automatic void ul_compare(tb_frame source, tb_frame out, string side);
    int     length = tb_model_uplink_expected(source.serial);
    bytes_t expected_q;
    int     difference;
    if (length < 0) begin
      fail($sformatf("uplink %s has no model frame", source.describe()));
      return;
    end
    expected_q = model_output(length - 4);
    difference = first_difference(out.data, expected_q);
    if (difference >= 0)
      fail($sformatf("uplink %s %s byte %0d differs (length %0d, model %0d): got %s model %s",
                     source.describe(), side, difference, out.data.size(), length - 4,
                     hex_bytes(out.data, difference < 8 ? 0 : difference - 8, 24),
                     hex_bytes(expected_q, difference < 8 ? 0 : difference - 8, 24)));
  endfunction

  // An N6 frame, or a reply on N3, which holds that wire like a lower class
  function automatic void ul_out_frame(int port, tb_frame out);
    int      lane  = port % 4;
    bit      reply = port >= 4;
    int      serial = reply ? marked_serial(out.data, 0, TB_N3_MARK) :
                              marked_serial(out.data, 6, TB_INNER_MARK);
    tb_frame source = ul_source(lane, serial, out, reply ? "N3" : "N6");
    if (source == null) return;
    if ((source.cls == REPLY_QUEUE) != reply) begin
      fail($sformatf("uplink %s sent on port %0d, model queue %0d", source.describe(), port,
                     source.cls));
      return;
    end
    if (!ul_take(lane, source, source.cls)) return;
    ul_compare(source, out, reply ? "N3" : "N6");
    sb_wire_busy(port, out);
    if (reply) begin
      ul_replies[lane]++;
      return;
    end

    ul_forwarded[lane]++;
    if (source.cls == 0) begin
      realtime residence = sb_residence(lane, source, out);
      ul_class0[lane]++;
      if (residence > ul_residence_max) ul_residence_max = residence;
    end
    if (ul_n6_first[lane] == 0) ul_n6_first[lane] = out.t_first - 64.0;
    ul_n6_last[lane] = out.t_last + 4.0 + 96.0;
    ul_n6_busy[lane] += out.t_last + 4.0 + 96.0 - (out.t_first - 64.0);
    if (sb_verbose)
      note($sformatf("N6 port %0d: %s class %0d color %0d in %0.1f out %0.1f", lane,
                     source.describe(), source.cls, source.color, source.t_last, out.t_first));
  endfunction

  // ==========================================================================
  // End of a test
  // ==========================================================================
  // The meter process judges every frame of a lane when told to settle it
  // (or every lane, at the end of a test), and takes the frames not sent
  // as dropped in the egress.
  int ul_settle_lane = -1;

  function automatic void ul_shed_lane(int lane);
    for (int queue = 0; queue < 5; queue++)
      while (ul_queued[lane][queue].size() > 0) ul_shed_frame(lane, ul_queued[lane][queue].pop_front());
  endfunction

  // Waits until the frame is in and the card has had time to decide on it
  task automatic ul_settle(tb_frame frame, int wait_ns);
    while (frame.t_last == 0) #200;
    #(wait_ns);
    ul_settle_lane = frame.lane;
    ->sb_wake;
    #1;
    ul_settle_lane = -1;
  endtask

  // Every uplink counter of a lane. Drops before the egress match the model,
  // and the egress drops (QUEUE, LATE, AGED) the frames that did not leave,
  // each reason exactly where every such frame was meant for it.
  task automatic ul_check_lane(int lane);
    int          ports[3]   = '{4 + lane, lane, 4 + lane};
    logic [23:0] offsets[3] = '{PORT_SENT_FRAMES, PORT_SENT_FRAMES, PORT_RX_FRAMES};
    int          counts[3]  = '{16, 2, 2};
    logic [31:0] words[4][$];
    int          egress = 0;
    string       n3 = $sformatf("N3 port %0d", lane);

    // TX counters and drops of the N3 block, TX of the N6 block, receive
    for (int i = 0; i < 3; i++) host.read_burst(port_reg(ports[i], offsets[i]), counts[i], words[i]);

    for (int r = 1; r <= 13; r++) begin
      int drops    = int'(words[0][r + 2]);
      int expected = tb_model_port_drop(4 + lane, r);
      if (ul_egress_reason(r)) begin
        egress += drops - expected;
        if (!ul_allow_shed && drops != expected + ul_shed_expected[lane][r])
          fail($sformatf("%s drop counter %0d reads %0d, expected %0d", n3, r, drops,
                         expected + ul_shed_expected[lane][r]));
      end else if (drops != expected) begin
        fail($sformatf("%s drop counter %0d reads %0d, model %0d", n3, r, drops, expected));
      end
    end
    if (egress != ul_shed[lane])
      fail($sformatf("%s egress drops read %0d, %0d frames did not leave", n3, egress, ul_shed[lane]));

    if (int'(words[2][0]) != ul_sent_good[lane] || int'(words[2][1]) != ul_sent_bytes[lane])
      fail($sformatf("%s receive counters %0d frames %0d bytes, sent %0d and %0d", n3, words[2][0],
                     words[2][1], ul_sent_good[lane], ul_sent_bytes[lane]));
    for (int i = 0; i < 2; i++)
      if (int'(words[i][0]) != wire_frames[ports[i]] || int'(words[i][1]) != wire_bytes[ports[i]])
        fail($sformatf("port %0d TX counters %0d frames %0d bytes, %0d and %0d on the wire",
                       ports[i], words[i][0], words[i][1], wire_frames[ports[i]],
                       wire_bytes[ports[i]]));
  endtask

  function automatic void ul_summary();
    int    sent = 0, forwarded = 0, replies = 0, shed = 0, lost = 0;
    string reasons = "";
    for (int lane = 0; lane < 4; lane++) begin
      sent += ul_sent[lane];
      forwarded += ul_forwarded[lane];
      replies += ul_replies[lane];
      shed += ul_shed[lane];
      lost += ul_lost[lane];
    end
    for (int r = 1; r < 16; r++)
      if (ul_dropped[r] > 0) reasons = {reasons, $sformatf(" %0d:%0d", r, ul_dropped[r])};
    note($sformatf("uplink sent %0d, forwarded %0d, replies %0d, egress drops %0d, lost %0d, dropped by reason%s",
                   sent, forwarded, replies, shed, lost, reasons == "" ? " none" : reasons));
    if (ul_residence_max > 0)
      note($sformatf("largest uplink class 0 residence %0.1f ns", ul_residence_max));
    if (ul_previous > 0)
      note($sformatf("%0d uplink frames read their session before its last change", ul_previous));
  endfunction
