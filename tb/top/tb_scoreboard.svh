// ============================================================================
// tb_scoreboard.svh : downlink prediction, N3 comparison and counters
// ============================================================================

  // ==========================================================================
  // State
  // ==========================================================================
  typedef struct {
    int meter;
    int bytes;
    int now;
  } meter_op_t;

  // A frame with no meter request this long after its last byte is judged
  // without one; the meter sees every frame well inside this.
  localparam realtime VERDICT_NS = 20000.0;

  localparam int LOST_IN_RESET = -3;

  tb_frame     sb_pending [4][$];
  tb_frame     sb_queued  [4][4][$];
  tb_frame     sb_frames  [int];
  meter_op_t   sb_taps    [8][$];
  int          sb_colors  [8][$];
  bit          sb_verbose = $test$plusargs("sb_verbose");

  int          sb_serial      = 0;
  bit          sb_allow_shed  = 0;
  int          sb_sent        [4];
  int          sb_sent_good   [4];
  int          sb_sent_bytes  [4];
  int          sb_forwarded   [4];
  int          sb_shed        [4];
  int          sb_shed_class  [4][4];
  int          sb_shed_class0 [4];
  int          sb_class0      [4];
  int          sb_dropped     [16];
  int          sb_handle_shed [int];
  int          sb_meter_ops   = 0;
  int          sb_aged        = 0;
  realtime     sb_loss_until  = 0;
  realtime     sb_residence_max = 0;
  realtime     sb_residence_limit = 2000.0;
  logic [15:0] sb_ident    [4];
  logic [15:0] sb_sequence [4];
  logic [15:0] sb_idents   [4][int];

  // Streams whose frames must not leave after a given time
  realtime     sb_forbid_after[logic [62:0]];

  // Lookups at the table port and N3 wire time of forwarded frames
  int          sb_lookups        [4];
  int          sb_lookup_answers [4];
  realtime     sb_lookup_first   = 0;
  realtime     sb_lookup_last    = 0;
  realtime     sb_n3_first       [4];
  realtime     sb_n3_last        [4];
  realtime     sb_n3_busy        [4];

  // Downlink receive path R, fixed latency F and age limit
  localparam realtime RECEIVE_PATH_NS  = 128.0;
  localparam realtime FIXED_LATENCY_NS = 1000.0;
  localparam realtime AGE_LIMIT_NS     = 100000.0;

  // N3 wire of every forwarded frame, from its preamble to the end of the
  // gap after it, the time in which each frame waited to be sent, and the
  // hold of the lower classes by each class 0 frame
  realtime     sb_n3_starts      [4][$];
  realtime     sb_n3_ends        [4][$];
  realtime     sb_wait_from      [4][$];
  realtime     sb_wait_until     [4][$];
  realtime     sb_hold_from      [4][$];
  realtime     sb_hold_until     [4][$];

  // Class and N3 wire time of each waiting frame, the clk_core edge that
  // starts each hold, and the lanes' class0_start edges and reply waits
  int          sb_wait_class     [4][$];
  realtime     sb_wait_wire      [4][$];
  realtime     sb_hold_edge      [4][$];
  realtime     sb_class0_edges   [4][$];
  realtime     sb_reply_from     [4][$];
  realtime     sb_reply_until    [4][$];

  function automatic void sb_reset();
    for (int lane = 0; lane < 4; lane++) begin
      sb_pending[lane].delete();
      for (int c = 0; c < 4; c++) sb_queued[lane][c].delete();
      sb_sent[lane]        = 0;
      sb_sent_good[lane]   = 0;
      sb_sent_bytes[lane]  = 0;
      sb_forwarded[lane]   = 0;
      sb_shed[lane]        = 0;
      sb_shed_class0[lane] = 0;
      for (int c = 0; c < 4; c++) sb_shed_class[lane][c] = 0;
      sb_class0[lane]      = 0;
      sb_ident[lane]       = 0;
      sb_sequence[lane]    = 0;
      sb_idents[lane].delete();
      sb_lookups[lane]        = 0;
      sb_lookup_answers[lane] = 0;
      sb_n3_first[lane]       = 0;
      sb_n3_last[lane]        = 0;
      sb_n3_busy[lane]        = 0;
      sb_n3_starts[lane].delete();
      sb_n3_ends[lane].delete();
      sb_wait_from[lane].delete();
      sb_wait_until[lane].delete();
      sb_hold_from[lane].delete();
      sb_hold_until[lane].delete();
      sb_wait_class[lane].delete();
      sb_wait_wire[lane].delete();
      sb_hold_edge[lane].delete();
      sb_class0_edges[lane].delete();
      sb_reply_from[lane].delete();
      sb_reply_until[lane].delete();
    end
    sb_lookup_first = 0;
    sb_lookup_last  = 0;
    for (int r = 0; r < 8; r++) begin
      sb_taps[r].delete();
      sb_colors[r].delete();
    end
    for (int port = 0; port < 8; port++) begin
      sb_wire_start[port].delete();
      sb_wire_end[port].delete();
    end
    foreach (sb_dropped[r]) sb_dropped[r] = 0;
    sb_frames.delete();
    sb_handle_shed.delete();
    sb_forbid_after.delete();
    sb_meter_ops     = 0;
    sb_aged          = 0;
    sb_residence_max = 0;
    sb_allow_shed    = 0;
    ul_reset();
  endfunction

  task automatic sb_read_sequences();
    logic [31:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(port_reg(4 + lane, N3_IDSEQ), value);
      sb_ident[lane]    = value[15:0];
      sb_sequence[lane] = value[31:16];
    end
  endtask

  // ==========================================================================
  // Sending
  // ==========================================================================
  function automatic tb_frame sb_frame(int lane, stream_t stream, int wire_length, int gap = 12);
    tb_frame frame = make_tagged(stream.da, SOURCE_MAC, stream.vid, stream.pcp, wire_length,
                                 sb_serial, lane);
    sb_serial++;
    frame.gap    = gap;
    frame.lane   = lane;
    frame.handle = stream.handle;
    return frame;
  endfunction

  function automatic void sb_send(tb_frame frame);
    int lane = frame.lane;
    sb_frames[frame.serial] = frame;
    sb_pending[lane].push_back(frame);
    sb_sent[lane]++;
    phy_send(lane, frame);
  endfunction

  function automatic void sb_send_stream(int lane, stream_t stream, int wire_length, int gap = 12);
    sb_send(sb_frame(lane, stream, wire_length, gap));
  endfunction

  // ==========================================================================
  // Verdicts
  // ==========================================================================
  function automatic void sb_resolve(int lane, bit force_all);
    while (sb_pending[lane].size() > 0) begin
      tb_frame        frame = sb_pending[lane][0];
      bit             have_op;
      int             now, color, cls, meter, handle, session, reason;

      if (frame.t_last == 0 && !frame.aborted) break;
      have_op = sb_taps[lane].size() > 0;

      // A frame set aside in a reset takes the request that fits it, whose
      // response is then not compared. Without one it is dropped as soon as
      // a request for a later frame comes.
      if (frame.reason == LOST_IN_RESET) begin
        if (have_op && sb_op_fits(frame, sb_taps[lane][0])) begin
          void'(sb_taps[lane].pop_front());
          sb_colors[lane].push_back(-1);
        end else if (!have_op && !force_all && $realtime < frame.t_last + VERDICT_NS) begin
          break;
        end
        void'(sb_pending[lane].pop_front());
        continue;
      end

      // Requests of frames lost in a reset can still arrive for a while. One
      // that fits neither this frame nor the next is theirs and is skipped,
      // and so is its response.
      while (have_op && $realtime <= sb_loss_until && !frame.aborted &&
             !sb_op_fits(frame, sb_taps[lane][0]) && !sb_next_matches(lane, sb_taps[lane][0])) begin
        void'(sb_taps[lane].pop_front());
        sb_colors[lane].push_back(-1);
        have_op = sb_taps[lane].size() > 0;
      end
      if (!have_op && !force_all && $realtime < frame.t_last + VERDICT_NS) break;
      void'(sb_pending[lane].pop_front());

      if (frame.aborted) begin
        frame.reason = DROP_RX_ERROR;
        continue;
      end

      if (!frame.errored() && frame.wire_length() >= 64 && frame.wire_length() <= 1600) begin
        sb_sent_good[lane]++;
        sb_sent_bytes[lane] += frame.wire_length();
      end

      now = have_op ? sb_taps[lane][0].now : 0;
      model_frame(frame.data);
      reason = tb_model_downlink(lane, frame.serial, int'(frame.rx_error()),
                                 int'(frame.bad_fcs), now, color, cls, meter, handle, session);
      frame.reason = reason;
      frame.color  = color;
      frame.cls    = cls;
      if (handle >= 0) frame.handle = handle;

      // Every frame that passes SESSION is metered, a frame later cut by its
      // class threshold too. A request that belongs to the next frame is left
      // for it, so one missing request is reported once and not carried on.
      // Around a reset a lookup can end as a miss that the model does not
      // see, and such a frame is set aside as lost instead.
      // The netlist has no meter tap, so there the model meters each frame at
      // time stamp 0, which no meter of the smoke test turns red.
`ifndef TB_NO_TAP
      if (color != COLOR_NONE) begin
        if (!have_op) begin
          if ($realtime <= sb_loss_until) frame.reason = LOST_IN_RESET;
          else fail($sformatf("no meter request seen for %s", frame.describe()));
        end else if (sb_taps[lane][0].bytes != frame.wire_length() &&
                     sb_next_matches(lane, sb_taps[lane][0])) begin
          if ($realtime <= sb_loss_until) frame.reason = LOST_IN_RESET;
          else fail($sformatf("no meter request seen for %s, the next request is for the frame after it",
                              frame.describe()));
        end else begin
          meter_op_t op = sb_taps[lane].pop_front();
          if (op.meter != meter || op.bytes != frame.wire_length())
            fail($sformatf("meter request (meter %0d, %0d bytes) for %s, model meter %0d",
                           op.meter, op.bytes, frame.describe(), meter));
          sb_colors[lane].push_back(color);
        end
      end
`endif

      if (frame.reason == LOST_IN_RESET) continue;
      if (reason == DROP_NONE) sb_queued[lane][cls].push_back(frame);
      else sb_dropped[reason & 15]++;
    end
  endfunction

  // A request fits a complete frame of the same length whose stream uses
  // its meter
  function automatic bit sb_op_fits(tb_frame frame, meter_op_t op);
    int index;
    if (frame.t_last == 0 || frame.aborted || frame.wire_length() != op.bytes) return 0;
    index = sb_stream_index(frame.key);
    return index >= 0 && streams[index].meter == op.meter;
  endfunction

  // The frame after the head of the lane; the head is already taken off
  // when a verdict is made, and is still there before
  function automatic bit sb_next_matches(int lane, meter_op_t op);
    if (sb_pending[lane].size() == 0) return 0;
    return sb_op_fits(sb_pending[lane][0], op) ||
           (sb_pending[lane].size() > 1 && sb_op_fits(sb_pending[lane][1], op));
  endfunction

  function automatic int sb_stream_index(logic [62:0] key);
    foreach (streams[i]) if (streams[i].key == key) return i;
    return -1;
  endfunction

  // Requests are judged frame by frame, downlink lanes as requesters 0 to 3
  // and uplink lanes as 4 to 7. One process serves every tap in arrival
  // order, so meters shared between lanes see the grant order.
  typedef struct {
    int requester;
    int meter;
    int bytes;
    int now;
  } tap_t;

  tap_t sb_tap_queue[$];
  int   sb_rsp_queue[$];   // requester * 4 + color
  event sb_wake;
  bit   sb_force = 0;
  int   sb_lanes = 4;

  // Variables of this static process are declared without initializers,
  // which would run only once.
  initial forever begin
    tap_t tap;
    int   response, requester, expected;
    bit   settle;
    @(sb_wake);
    while (sb_tap_queue.size() > 0 || sb_rsp_queue.size() > 0) begin
      if (sb_tap_queue.size() > 0) begin
        tap = sb_tap_queue.pop_front();
        sb_meter_ops++;
        begin
          meter_op_t op;
          op.meter = tap.meter;
          op.bytes = tap.bytes;
          op.now   = tap.now;
          sb_taps[tap.requester].push_back(op);
          if (tap.requester < 4) sb_resolve(tap.requester, 0);
          else ul_resolve(tap.requester - 4, 0);
        end
      end else begin
        response  = sb_rsp_queue.pop_front();
        requester = response / 4;
        if (sb_colors[requester].size() == 0) begin
          if ($realtime > sb_loss_until)
            fail($sformatf("meter response %0d on requester %0d with no model verdict",
                           response % 4, requester));
        end else begin
          expected = sb_colors[requester].pop_front();
          if (expected >= 0 && response % 4 != expected)
            fail($sformatf("meter color %0d on requester %0d, model %0d", response % 4,
                           requester, expected));
        end
      end
    end
    for (int lane = 0; lane < sb_lanes; lane++) sb_resolve(lane, sb_force);
    for (int lane = 0; lane < 4; lane++) begin
      settle = sb_force || lane == ul_settle_lane;
      ul_resolve(lane, settle);
      if (settle) ul_shed_lane(lane);
    end
  end

  initial forever begin
    #1000;
    ->sb_wake;
  end

  // ==========================================================================
  // Meter tap
  // ==========================================================================
  // Every granted request and every host commit of a meter entry is replayed
  // on the model with the time stamp the pipeline held in that cycle.
`ifndef TB_NO_TAP
  // A host commit is replayed in the cycle the pipeline grants it, with that
  // cycle's time stamp. Its acknowledge comes one cycle after the first frame
  // granted behind it, which must already see the new state. Shadow words
  // only stage values and are replayed at their acknowledge.
  localparam int TAP_STATE_WRITE   = 2;
  localparam int TAP_PROFILE_WRITE = 4;

  logic [31:0] tap_stage [4];
  bit          tap_staged[4];

  always @(posedge `TB_METER.clk_core) begin
    if (!`TB_METER.rst_core) begin
      for (int r = 0; r < 8; r++) begin
        if (`TB_METER.mt_req_valid[r] && `TB_METER.mt_req_ready[r]) begin
          tap_t tap;
          tap.requester = r;
          tap.meter     = int'(`TB_METER.mt_req_meter[r]);
          tap.bytes     = int'(`TB_METER.mt_req_bytes[r]);
          tap.now       = int'(`TB_METER.now);
          sb_tap_queue.push_back(tap);
          ->sb_wake;
        end
        if (`TB_METER.mt_rsp_valid[r]) begin
          sb_rsp_queue.push_back(4 * r + int'(`TB_METER.mt_rsp_color[r]));
          ->sb_wake;
        end
      end
      if (`TB_METER.grant_host && int'(`TB_METER.host_kind) == TAP_STATE_WRITE)
        tap_host_write(METER_BASE + METER_STRIDE * 24'(`TB_METER.host_index),
                       32'(`TB_METER.host_word0), int'(`TB_METER.now));
      if (`TB_METER.grant_host && int'(`TB_METER.host_kind) == TAP_PROFILE_WRITE)
        tap_host_write(PROFILE_BASE + PROFILE_STRIDE * 24'(`TB_METER.host_index[7:0]),
                       32'(`TB_METER.host_word0), int'(`TB_METER.now));
      if (`TB_METER.rb_req && `TB_METER.rb_ack && `TB_METER.rb_we && `TB_METER.rb_addr[3:2] != 2'd0)
        tap_host_write({`TB_METER.rb_addr, 2'b00}, `TB_METER.rb_wdata, 0);
    end
  end

  logic [31:0] tap_profile [4];
  bit          tap_profile_staged[4];

  function automatic void tap_host_write(logic [23:0] address, logic [31:0] data, int now);
    int word = int'(address[3:2]);
    if (address >= PROFILE_BASE && address < PROFILE_BASE + 24'h001000) begin
      if (word != 0) begin
        tap_profile[word]        = data;
        tap_profile_staged[word] = 1;
      end else begin
        tb_model_profile(int'((address - PROFILE_BASE) >> 4), int'(data[19:0]),
                         int'(tap_profile[1][19:0]), int'(tap_profile[2][15:0]),
                         int'(tap_profile[3][15:0]));
        foreach (tap_profile_staged[i]) tap_profile_staged[i] = 0;
      end
    end
    if (address >= METER_BASE && address < METER_BASE + 24'h020000) begin
      if (word == 1 || word == 2) begin
        tap_stage[word]  = data;
        tap_staged[word] = 1;
      end else if (word == 0) begin
        int meter = int'((address - METER_BASE) >> 4);
        int tc, tp, last, profile;
        tb_model_meter_state(meter, tc, tp, last, profile);
        if (tap_staged[1]) tc = int'(tap_stage[1][23:0]);
        if (tap_staged[2]) tp = int'(tap_stage[2][23:0]);
        tb_model_meter_write(meter, tc, tp, int'(data[7:0]), now);
        tap_staged[1] = 0;
        tap_staged[2] = 0;
      end
    end
  endfunction
`endif

  // ==========================================================================
  // Lookup tap
  // ==========================================================================
`ifndef TB_NO_TAP
  always @(posedge `TB_TABLE.clk_core) begin
    if (!`TB_TABLE.rst_core) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (`TB_TABLE.lk_req_valid[lane] && `TB_TABLE.lk_req_ready[lane]) begin
          sb_lookups[lane]++;
          if (sb_lookup_first == 0) sb_lookup_first = $realtime;
          sb_lookup_last = $realtime;
        end
        if (`TB_TABLE.lk_rsp_valid[lane]) sb_lookup_answers[lane]++;
      end
    end
  end
`endif

  // A reset of one domain loses the frames then in the card, which no rule
  // predicts. Frames that had started on the wire are set aside, and any of
  // them that still leaves is only checked for being a frame that was sent;
  // frames still waiting in the PHYs are judged as usual.

  // From the reset request to shortly after the reset ends
  function automatic void sb_loss_begin();
    sb_loss_until = 1.0e15;
  endfunction

  // Frames that had started stay in order, so that a late request of one of
  // them is taken by it. Only a clk_core reset loses the meter operations in
  // flight, and their responses with them.
  function automatic void sb_reset_loss(bit meter_reset);
    sb_loss_until = $realtime + 5000.0;
    for (int lane = 0; lane < 4; lane++) begin
      foreach (sb_pending[lane][i])
        if (sb_pending[lane][i].t_first != 0) sb_pending[lane][i].reason = LOST_IN_RESET;
      for (int c = 0; c < 4; c++) begin
        foreach (sb_queued[lane][c][i]) sb_queued[lane][c][i].reason = LOST_IN_RESET;
        sb_queued[lane][c].delete();
      end
      sb_idents[lane].delete();
    end
    if (!meter_reset) return;
    for (int r = 0; r < 8; r++) begin
      sb_taps[r].delete();
      sb_colors[r].delete();
    end
    sb_tap_queue.delete();
    sb_rsp_queue.delete();
  endfunction

  // ==========================================================================
  // N3 frames
  // ==========================================================================
  localparam int INNER_OFFSET = 58;

  function automatic void sb_n3_frame(int lane, tb_frame out);
    int             serial;
    tb_frame        source;
    int             position;
    int             length;
    logic [15:0]    ident, seq_number;
    bytes_t         expected_q;
    int             difference;

`ifdef TB_NO_TAP
    // Without a meter tap no frame waits for its request, so every frame
    // whose last byte is in is judged before the one on N3 is matched.
    sb_resolve(lane, 1);
`endif
    serial = find_serial(out.data, INNER_OFFSET);
    if (serial < 0 || !sb_frames.exists(serial)) begin
      fail($sformatf("N3 port %0d sent a frame that no test sent: %s", lane,
                     hex_bytes(out.data, 0, 80)));
      return;
    end
    source = sb_frames[serial];
    if (source.seen) begin
      fail($sformatf("%s left twice", source.describe()));
      return;
    end
    source.seen  = 1;
    source.t_out = out.t_first;

    if (sb_forbid_after.exists(source.key) && out.t_first > sb_forbid_after[source.key])
      fail($sformatf("%s left at %0t, after its stream was blocked or deleted at %0t",
                     source.describe(), out.t_first, sb_forbid_after[source.key]));
    if (source.lane != lane)
      fail($sformatf("%s sent on N3 port %0d", source.describe(), lane));
    if (source.reason == LOST_IN_RESET) return;
    if (source.reason < 0) begin
      fail($sformatf("%s left before any verdict", source.describe()));
      return;
    end
    if (source.reason != DROP_NONE) begin
      fail($sformatf("%s left, model drops it with reason %0d", source.describe(), source.reason));
      return;
    end

    // Frames of the same class ahead of it were shed
    position = -1;
    foreach (sb_queued[lane][source.cls][i])
      if (sb_queued[lane][source.cls][i] == source) begin
        position = i;
        break;
      end
    if (position < 0) begin
      fail($sformatf("%s out of order in class %0d", source.describe(), source.cls));
      return;
    end
    repeat (position) sb_shed_frame(lane, sb_queued[lane][source.cls].pop_front(), out.t_first - 64.0);
    void'(sb_queued[lane][source.cls].pop_front());

    // Bytes, with the identification and sequence the frame carries; their
    // order is checked at the end. The model gives the frame with its FCS,
    // which the PHY has checked already.
    ident      = (out.data.size() > 51) ? {out.data[18], out.data[19]} : 16'd0;
    seq_number = (out.data.size() > 51) ? {out.data[50], out.data[51]} : 16'd0;
    length     = tb_model_encapsulate(serial, int'(ident), int'(seq_number));
    expected_q = model_output(length - 4);
    if (seq_number - ident != sb_sequence[lane] - sb_ident[lane])
      fail($sformatf("%s carries identification %04h and sequence %04h, which started at %04h and %04h",
                     source.describe(), ident, seq_number, sb_ident[lane], sb_sequence[lane]));
    sb_idents[lane][serial] = ident;
    difference = first_difference(out.data, expected_q);
    if (difference >= 0)
      fail($sformatf("%s N3 byte %0d differs (length %0d, model %0d): got %s model %s",
                     source.describe(), difference, out.data.size(), length,
                     hex_bytes(out.data, difference < 8 ? 0 : difference - 8, 24),
                     hex_bytes(expected_q, difference < 8 ? 0 : difference - 8, 24)));
    sb_forwarded[lane]++;

    if (source.cls == 0) begin
      realtime residence = sb_residence(4 + lane, source, out);
      sb_class0[lane]++;
      if (residence > sb_residence_max) sb_residence_max = residence;
    end
    sb_wire_busy(4 + lane, out);
    if (sb_n3_first[lane] == 0) sb_n3_first[lane] = out.t_first - 64.0;
    sb_n3_last[lane] = out.t_last + 4.0 + 96.0;
    sb_n3_busy[lane] += out.t_last + 4.0 + 96.0 - (out.t_first - 64.0);
    sb_n3_starts[lane].push_back(out.t_first - 64.0);
    sb_n3_ends[lane].push_back(out.t_last + 4.0 + 96.0);
    sb_wait(lane, source, out.t_first - 64.0);
    if (source.cls == 0) sb_hold(lane, source, out.t_first - 64.0);
    if (sb_verbose)
      note($sformatf("N3 port %0d: %s class %0d color %0d in %0.1f out %0.1f ident %04h", lane,
                     source.describe(), source.cls, source.color, source.t_last, out.t_first, ident));
  endfunction

  function automatic void sb_shed_frame(int lane, tb_frame frame, realtime passed = 0);
    sb_shed[lane]++;
    if (frame.cls == 0) sb_shed_class0[lane]++;
    if (frame.cls == 0 && frame.t_last > 0) sb_hold(lane, frame, frame.t_last + FIXED_LATENCY_NS - 64.0);
    if (frame.cls > 0 && frame.t_last > 0) begin
      realtime aged = frame.t_last + AGE_LIMIT_NS;
      sb_wait(lane, frame, (passed > 0 && passed < aged) ? passed : aged);
    end
    if (frame.cls >= 0) sb_shed_class[lane][frame.cls]++;
    if (sb_handle_shed.exists(frame.handle)) sb_handle_shed[frame.handle]++;
    else sb_handle_shed[frame.handle] = 1;
    if (!sb_allow_shed)
      fail($sformatf("%s (class %0d, color %0d) was not forwarded", frame.describe(), frame.cls,
                     frame.color));
  endfunction

  // Residence runs from the last FCS nibble on RXD to the first DA nibble on
  // TXD of the transmit port, less the rest of the frame of any class, or
  // the reply, that held that wire at the last FCS nibble, up to the end of
  // its gap. A wait behind any later frame counts.
  realtime sb_wire_start[8][$];
  realtime sb_wire_end  [8][$];

  function automatic void sb_wire_busy(int port, tb_frame out);
    sb_wire_start[port].push_back(out.t_first - 64.0);
    sb_wire_end[port].push_back(out.t_last + 4.0 + 96.0);
    if (sb_wire_start[port].size() > 32) begin
      void'(sb_wire_start[port].pop_front());
      void'(sb_wire_end[port].pop_front());
    end
  endfunction

  function automatic realtime sb_residence(int port, tb_frame source, tb_frame out);
    realtime excused = 0;
    realtime residence;
    foreach (sb_wire_start[port][i])
      if (sb_wire_start[port][i] <= source.t_last && source.t_last < sb_wire_end[port][i])
        excused = ((sb_wire_end[port][i] < out.t_first) ? sb_wire_end[port][i] : out.t_first) -
                  source.t_last;
    residence = out.t_first - source.t_last - excused;
    if (residence >= sb_residence_limit)
      fail($sformatf("class 0 %s residence %0.1f ns on port %0d (excused %0.1f ns)",
                     source.describe(), residence, port, excused));
    return residence;
  endfunction

  // ==========================================================================
  // N3 gaps
  // ==========================================================================
  // Hold rule figures in byte times
  localparam realtime BYTE_NS    = 8.0;
  localparam realtime HOLD_D     = 125.9;
  localparam realtime HOLD_X     = 5.4;
  localparam realtime HOLD_S     = 9.0;
  localparam realtime HOLD_READY = 111.8;
  localparam realtime REPLY_W    = 84.0;

  // The hold starts when the class is known, 16 bytes into the frame and R
  // later. A refused class 0 frame releases it at its descriptor, which is
  // never later than the time it would have started on an idle port.
  function automatic void sb_hold(int lane, tb_frame frame, realtime ending);
    realtime found = -1.0;
    sb_hold_from[lane].push_back(frame.t_first + 16 * 8.0 + RECEIVE_PATH_NS);
    sb_hold_until[lane].push_back(ending);

    // The frame's own class0_start is the first one from its first byte to
    // R after its last, since the next frame's word 3 comes later still.
    for (int k = sb_class0_edges[lane].size() - 1; k >= 0 && sb_class0_edges[lane][k] >= frame.t_first; k--)
      if (sb_class0_edges[lane][k] <= frame.t_last + RECEIVE_PATH_NS) found = sb_class0_edges[lane][k];
    sb_hold_edge[lane].push_back(found);
  endfunction

  // A frame waits from the time it would have started on an idle port. A
  // shed frame of a lower class waits until a later frame of its class
  // starts, or until it ages. This also counts a frame cut at its ring
  // threshold, which is sound only while that ring holds older frames, as it
  // does under steady overload.
  function automatic void sb_wait(int lane, tb_frame frame, realtime ending);
    realtime ready = frame.t_last + FIXED_LATENCY_NS - 64.0;
    if (ending <= ready) return;
    sb_wait_from[lane].push_back(ready);
    sb_wait_until[lane].push_back(ending);
    sb_wait_class[lane].push_back(frame.cls);
    sb_wait_wire[lane].push_back((frame.wire_length() + INNER_OFFSET + 20) * BYTE_NS);
  endfunction

  // Hold edges and reply waits
  // Both reply slots make one wait from the first rise of reply_pending,
  // which can only make a reply ready earlier than it was.
`ifndef TB_NO_TAP
`ifndef TB_LANE
`define TB_LANE(n) dut.core.g_lane[n].downlink
`endif
  for (genvar n = 0; n < 4; n++) begin : g_hold_probe
    bit reply_waiting = 0;

    always @(posedge dut.clk_core)
      if (`TB_LANE(n).class0_start) sb_class0_edges[n].push_back($realtime);

    always @(posedge dut.clk_tx) begin
      if (`TB_LANE(n).egress.reply_pending && !reply_waiting) begin
        sb_reply_from[n].push_back($realtime);
        sb_reply_until[n].push_back(1.0e15);
      end
      if (!`TB_LANE(n).egress.reply_pending && reply_waiting && sb_reply_until[n].size() > 0)
        sb_reply_until[n][sb_reply_until[n].size() - 1] = $realtime;
      reply_waiting = `TB_LANE(n).egress.reply_pending;
    end
  end
`endif

  // Amount by which a frame of the given wire time, its preamble starting
  // at q, misses the rule of the hold from hold_start. It fits at 0 or less.
  function automatic realtime sb_hold_miss(realtime hold_start, realtime q, realtime wire_time);
    realtime over_wire  = q + wire_time - (hold_start + HOLD_D * BYTE_NS);
    realtime over_ready = q + wire_time - (hold_start + HOLD_READY * BYTE_NS);
    return (over_wire > over_ready) ? over_wire : over_ready;
  endfunction

  // Every stretch of idle wire beyond the IFG in which a frame waited must
  // lie within the hold of one class 0 frame, and no lower-class head or
  // reply then waiting may fit that hold.
  function automatic void sb_check_n3_gaps(int lane);
    int      count = sb_n3_starts[lane].size();
    int      gaps = 0, held = 0, idle = 0, unexplained = 0;
    int      examined = 0, in_hold = 0, fitted = 0;
    realtime closest = 1.0e15;

    if (count < 2) begin
      fail($sformatf("N3 port %0d sent %0d frames, too few to check its gaps", lane, count));
      return;
    end

    for (int i = 1; i < count; i++) begin
      realtime start   = sb_n3_ends[lane][i - 1];
      realtime upto    = sb_n3_starts[lane][i];
      realtime from    = upto;
      bit      covered = 0;
      if (upto - start < 4.0) continue;
      gaps++;
      for (int w = 0; w < sb_wait_from[lane].size(); w++)
        if (sb_wait_from[lane][w] < from && sb_wait_until[lane][w] > start)
          from = (sb_wait_from[lane][w] > start) ? sb_wait_from[lane][w] : start;
      if (upto - from < 4.0) begin
        idle++;
        continue;
      end
      for (int h = 0; h < sb_hold_from[lane].size(); h++)
        if (sb_hold_from[lane][h] <= from && sb_hold_until[lane][h] >= upto) begin
          covered = 1;
          break;
        end
      if (covered) begin
        held++;
      end else begin
        unexplained++;
        fail($sformatf("N3 port %0d idle for %0.1f ns beyond the IFG from %0.1f ns while a frame waited, with no class 0 frame held",
                       lane, upto - start, start));
      end

      // Hold of the oldest class 0 frame held over the gap
      examined++;
      begin
        int      oldest, head[4];
        realtime hold_start, earliest, q, miss, best;

        oldest = -1;
        for (int k = 0; k < sb_hold_edge[lane].size(); k++)
          if (sb_hold_edge[lane][k] >= 0 && sb_hold_edge[lane][k] <= from && sb_hold_until[lane][k] >= upto &&
              (oldest < 0 || sb_hold_edge[lane][k] < sb_hold_edge[lane][oldest]))
            oldest = k;
        if (oldest < 0) begin
          fail($sformatf("N3 port %0d idle from %0.1f to %0.1f ns while a frame waited, in no hold from a class0_start edge",
                         lane, start, upto));
          continue;
        end
        in_hold++;
        hold_start = sb_hold_edge[lane][oldest];
        earliest   = hold_start + (HOLD_X + HOLD_S) * BYTE_NS;
        if (start > earliest) earliest = start;

        // Lower-class heads
        head = '{-1, -1, -1, -1};
        best = 1.0e15;
        for (int w = 0; w < sb_wait_from[lane].size(); w++) begin
          int c = sb_wait_class[lane][w];
          if (c > 0 && c < 4 && sb_wait_from[lane][w] < upto && sb_wait_until[lane][w] > start &&
              (head[c] < 0 || sb_wait_from[lane][w] < sb_wait_from[lane][head[c]]))
            head[c] = w;
        end
        for (int c = 1; c < 4; c++) begin
          if (head[c] < 0) continue;
          q    = (sb_wait_from[lane][head[c]] > earliest) ? sb_wait_from[lane][head[c]] : earliest;
          miss = sb_hold_miss(hold_start, q, sb_wait_wire[lane][head[c]]);
          if (miss < best) best = miss;
        end

        // Replies
        for (int r = 0; r < sb_reply_from[lane].size(); r++) begin
          if (sb_reply_from[lane][r] >= upto || sb_reply_until[lane][r] <= start) continue;
          q    = sb_reply_from[lane][r] + HOLD_S * BYTE_NS;
          if (earliest > q) q = earliest;
          miss = sb_hold_miss(hold_start, q, REPLY_W * BYTE_NS);
          if (miss < best) best = miss;
        end

        if (best <= 0) begin
          fitted++;
          fail($sformatf("N3 port %0d idle from %0.1f to %0.1f ns in the hold from %0.1f ns, in which a waiting head fits by %0.1f byte times",
                         lane, start, upto, hold_start, -best / BYTE_NS));
        end
        if (best < closest) closest = best;
      end
    end
    note($sformatf("N3 port %0d: %0d frames, %0d gaps beyond the IFG, %0d in a class 0 hold, %0d with no frame ready, %0d unexplained",
                   lane, count, gaps, held, idle, unexplained));
    note($sformatf("N3 port %0d hold rule: %0d gaps examined, %0d in a hold from class0_start, %0d in which a waiting head fits, %s",
                   lane, examined, in_hold, fitted,
                   (closest < 1.0e14) ? $sformatf("closest head missed by %0.1f byte times", closest / BYTE_NS) :
                                        "no lower-class head waited"));
  endfunction

  // ==========================================================================
  // End of a test
  // ==========================================================================
  task automatic sb_drain(int quiet_us = 300);
    wait_sent();
    #(quiet_us * 1000.0);
    sb_force = 1;
    ->sb_wake;
    #1;
    sb_force = 0;
    for (int lane = 0; lane < sb_lanes; lane++) begin
      for (int c = 0; c < 4; c++)
        while (sb_queued[lane][c].size() > 0) sb_shed_frame(lane, sb_queued[lane][c].pop_front());
    end
    sb_check_idents();
    for (int r = 0; r < 8; r++) begin
      if (sb_taps[r].size() > 0)
        fail($sformatf("%0d meter requests on requester %0d matched no frame", sb_taps[r].size(), r));
      begin
        int unanswered = 0;
        foreach (sb_colors[r][i]) if (sb_colors[r][i] >= 0) unanswered++;
        if (unanswered > 0)
          fail($sformatf("%0d meter verdicts on requester %0d had no response", unanswered, r));
      end
    end
  endtask

  // Identification and sequence are taken per frame in the order frames
  // reach the port's queues, as the model counts them, so they follow the
  // serial numbers of one lane whatever order the classes leave in.
  function automatic void sb_check_idents();
    for (int lane = 0; lane < sb_lanes; lane++) begin
      logic [15:0] expected = sb_ident[lane];
      logic [15:0] previous;
      bit          first = 1;
      foreach (sb_idents[lane][serial]) begin
        logic [15:0] ident = sb_idents[lane][serial];
        if (!sb_allow_shed && ident != expected)
          fail($sformatf("frame %0d on N3 port %0d carries identification %04h, expected %04h",
                         serial, lane, ident, expected));
        else if (sb_allow_shed && !first && (ident - previous == 0 || ident - previous > 16'h7FFF))
          fail($sformatf("frame %0d on N3 port %0d carries identification %04h after %04h",
                         serial, lane, ident, previous));
        expected = ident + 1;
        previous = ident;
        first    = 0;
      end
      sb_sequence[lane] = expected + (sb_sequence[lane] - sb_ident[lane]);
      sb_ident[lane]    = expected;
      sb_idents[lane].delete();
    end
  endfunction

  // Port drop counters and receive counters of the N6 side against the
  // model, with the frames shed in egress taken from the N3 observation.
  task automatic sb_check_port_counters();
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] drops[$];
      logic [31:0] value;
      int          egress = 0;
      int          expected_egress = sb_shed[lane];

      host.read_burst(port_reg(lane, N6_DROPS + 4), 10, drops);
      for (int r = 1; r <= 10; r++) begin
        int expected = tb_model_port_drop(lane, r);
        if (r == DROP_QUEUE || r == DROP_LATE || r == DROP_AGED) begin
          egress += int'(drops[r - 1]);
          expected_egress += expected;
        end else if (int'(drops[r - 1]) != expected) begin
          fail($sformatf("N6 port %0d drop counter %0d reads %0d, model %0d", lane, r,
                         drops[r - 1], expected));
        end
      end
      if (egress != expected_egress)
        fail($sformatf("N6 port %0d egress drops read %0d, %0d frames missing on N3", lane,
                       egress, expected_egress));
      if (egress != 0)
        note($sformatf("N6 port %0d egress drops: QUEUE %0d, LATE %0d, AGED %0d", lane,
                       drops[DROP_QUEUE - 1], drops[DROP_LATE - 1], drops[DROP_AGED - 1]));
      sb_aged += int'(drops[DROP_AGED - 1]);

      reg_read(port_reg(lane, PORT_RX_FRAMES), value);
      if (int'(value) != sb_sent_good[lane])
        fail($sformatf("N6 port %0d receive frames %0d, sent %0d", lane, value, sb_sent_good[lane]));
      reg_read(port_reg(lane, PORT_RX_BYTES), value);
      if (int'(value) != sb_sent_bytes[lane])
        fail($sformatf("N6 port %0d receive bytes %0d, sent %0d", lane, value, sb_sent_bytes[lane]));
    end
  endtask

  task automatic sb_check_stream_counters(int first, int count);
    for (int i = first; i < first + count && i < streams.size(); i++) begin
      longint forwarded, model_forwarded;
      int     dropped, reason, model_dropped, model_reason, shed;
      if (!streams[i].installed) continue;
      stream_counters(streams[i].handle, forwarded, dropped, reason);
      tb_model_stream_counter(streams[i].handle, model_forwarded, model_dropped, model_reason);
      shed = sb_handle_shed.exists(streams[i].handle) ? sb_handle_shed[streams[i].handle] : 0;
      // AGED frames count at the port only, so a stream keeps them as
      // forwarded; with any of them the split can only be bounded.
      if (sb_aged == 0 && (forwarded != model_forwarded - shed || dropped != model_dropped + shed))
        fail($sformatf("stream %0d counters forwarded %0d dropped %0d, model %0d and %0d less %0d shed",
                       i, forwarded, dropped, model_forwarded, model_dropped, shed));
      if (sb_aged != 0 && (forwarded + dropped != model_forwarded + model_dropped ||
                           forwarded < model_forwarded - shed || dropped > model_dropped + shed))
        fail($sformatf("stream %0d counters forwarded %0d dropped %0d, model %0d and %0d, %0d shed",
                       i, forwarded, dropped, model_forwarded, model_dropped, shed));
      if (shed == 0 && dropped != 0 && reason != model_reason)
        fail($sformatf("stream %0d last drop reason %0d, model %0d", i, reason, model_reason));
    end
  endtask

  function automatic void sb_summary();
    int sent = 0, forwarded = 0, shed = 0;
    for (int lane = 0; lane < 4; lane++) begin
      sent += sb_sent[lane];
      forwarded += sb_forwarded[lane];
      shed += sb_shed[lane];
    end
    note($sformatf("sent %0d, forwarded %0d, shed %0d, miss %0d, blocked %0d, red %0d, meter ops %0d",
                   sent, forwarded, shed, sb_dropped[DROP_MISS], sb_dropped[DROP_BLOCKED],
                   sb_dropped[DROP_METER], sb_meter_ops));
    if (sb_residence_max > 0)
      note($sformatf("largest class 0 residence %0.1f ns", sb_residence_max));
  endfunction
