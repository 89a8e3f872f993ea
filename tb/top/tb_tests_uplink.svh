// ============================================================================
// tb_tests_uplink.svh : uplink tests selected by +test=
// ============================================================================

  // ==========================================================================
  // Set-up
  // ==========================================================================
  // Sessions 0 to count - 1 carry traffic. Behind them come one whose meter
  // is always red, one always yellow, one invalid and one blocked.
  localparam int RED_PROFILE    = 10;
  localparam int YELLOW_PROFILE = 11;

  // A spare meter follows their meters.
  int ul_red, ul_yellow, ul_invalid, ul_blocked, ul_spare_meter;

  task automatic setup_uplink(int count);
    int profiles[2] = '{RED_PROFILE, YELLOW_PROFILE};
    int rates[2]    = '{0, 32000};
    ul_red         = count;
    ul_yellow      = count + 1;
    ul_invalid     = count + 2;
    ul_blocked     = count + 3;
    ul_spare_meter = UL_METER_BASE + count + 4;
    foreach (profiles[i]) set_profile(profiles[i], 0, rates[i], 0, rates[i] > 0 ? 65535 : 0);
    for (int s = 0; s <= count + 4; s++) begin
      ul_session_t entry = ul_entry(s);
      int          profile = (s == ul_red) ? RED_PROFILE : (s == ul_yellow) ? YELLOW_PROFILE : 0;
      entry.valid   = (s != ul_invalid);
      entry.blocked = (s == ul_blocked);
      set_meter(entry.meter, profile, 65535 << 8, 65535 << 8);
      if (s == count + 4) break;
      ul_sessions.push_back(entry);
      ul_write_session(entry);
    end
    note($sformatf("%0d uplink sessions set", count + 4));
  endtask

  // The N6 block holds the uplink egress limit and thresholds at the offsets
  // of their downlink counterparts in an N3 block.
  task automatic set_uplink_thresholds(int lane, int cls, int green, int yellow);
    reg_write(port_reg(lane, N3_GREEN + 8 * cls), 32'(green));
    reg_write(port_reg(lane, N3_YELLOW + 8 * cls), 32'(yellow));
  endtask

  task automatic set_uplink_limit(int lane, int limit_ns);
    reg_write(port_reg(lane, N3_C0_LIMIT), 32'(limit_ns));
  endtask

  function automatic void ul_expect(tb_frame frame, int reason);
    frame.meant = reason;
    ul_send(frame);
  endfunction

  // A frame with count bytes at an offset replaced, and its IPv4 header
  // checksum made right again unless told otherwise
  function automatic tb_frame spoiled(tb_frame frame, int offset, logic [31:0] value, int count,
                                      bit fix = 1);
    bytes_t data = frame.data;
    frame_util::set(data, offset, value, count);
    if (fix) frame_util::ipv4_fix(data);
    frame.data = data;
    return frame;
  endfunction

  function automatic tb_frame truncated(tb_frame frame, int length);
    while (frame.data.size() > length) void'(frame.data.pop_back());
    return frame;
  endfunction

  function automatic tb_frame bad_fcs(tb_frame frame);
    frame.bad_fcs = 1;
    return frame;
  endfunction

  function automatic void ul_lane_counts(int lane, int forwarded, int replies);
    if (ul_forwarded[lane] != forwarded || ul_replies[lane] != replies)
      fail($sformatf("lane %0d sent %0d frames and %0d replies, %0d and %0d expected", lane,
                     ul_forwarded[lane], ul_replies[lane], forwarded, replies));
  endfunction

  // ==========================================================================
  // Common frame of the uplink tests
  // ==========================================================================
  // Set-up, the test's traffic, and the checks of every counter against the
  // model in one place, because the simulator copies a task into each of its
  // callers.
  int ul_quiet_us;
  int ul_handle_first[2];
  int ul_handle_count[2];

  task automatic run_uplink(string name);
    int streams  = 16;
    int sessions = 8;
    int downlink = 16;
    case (name)
      "uplink_sessions": sessions = 16;
      "bidirectional": begin
        streams  = arg_int("streams", long_run ? 32768 : 256);
        sessions = 64;
        downlink = 64;
      end
      default: ;
    endcase
    setup_card(streams, downlink, downlink);
    setup_uplink(sessions);
    spread_drift(name.len());
    ul_quiet_us     = QUIET_US;
    ul_handle_first = '{0, 0};
    ul_handle_count = '{0, 0};

    case (name)
      "uplink_smoke":     test_uplink_smoke();
      "uplink_drops":     test_uplink_drops();
      "uplink_max_burst": test_uplink_max_burst();
      "uplink_class0":    test_uplink_class0();
      "uplink_replies":   test_uplink_replies();
      "uplink_sessions":  test_uplink_sessions();
      "bidirectional":    test_bidirectional();
      "uplink_class0_behind": test_uplink_class0_behind();
      "uplink_class0_onwire": fork test_uplink_class0_onwire(); join
      default:            fail({"no uplink test named ", name});
    endcase

    sb_drain(ul_quiet_us);
    sb_check_port_counters();
    for (int i = 0; i < 2; i++)
      if (ul_handle_count[i] > 0) sb_check_stream_counters(ul_handle_first[i], ul_handle_count[i]);
    for (int lane = 0; lane < 4; lane++) ul_check_lane(lane);
    sb_summary();
    ul_summary();

    case (name)
      "uplink_smoke":     for (int lane = 0; lane < 4; lane++) ul_lane_counts(lane, 6, 2);
      "uplink_drops":     uplink_drops_receive();
      "uplink_max_burst": begin
        for (int lane = 0; lane < 4; lane++) ul_lane_counts(lane, ul_sent[lane], 0);
        line_rate_uplink();
      end
      "uplink_class0":    uplink_class0_late();
      "uplink_replies":   uplink_replies_flood();
      "uplink_sessions":  uplink_sessions_drops();
      "bidirectional":    bidirectional_figures();
      default: ;
    endcase
  endtask

  // ==========================================================================
  // uplink_smoke
  // ==========================================================================
  // G-PDUs of many sizes, an ARP and an echo request on every lane, and one
  // frame of each uplink drop reason but AGED. Lane 2 cuts class 3 at 10
  // words and lane 3 refuses a class 0 frame on an idle wire; behind a
  // lower-class frame on the wire it would be admitted, because that wait is
  // excused.
  task automatic test_uplink_smoke();
    set_uplink_thresholds(2, 3, 10, 10);
    set_uplink_limit(3, 496);
    ul_quiet_us = 100;

    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 6; i++)
        ul_send(ul_gpdu(lane, (2 * lane + i) % 8, lane == 3 ? 1 + i % 3 : i % 3, 14 + 97 * i, 20));
      ul_send(ul_arp(lane, lane[0]));
      ul_send(ul_echo(lane, lane[1]));
    end

    ul_expect(bad_fcs(ul_gpdu(0, 0, 1, 80)), DROP_RX_ERROR);
    ul_expect(truncated(ul_gpdu(1, 1, 1, 80), 59), DROP_LENGTH);
    ul_expect(spoiled(ul_gpdu(2, 2, 1, 80), 5, 8'h55, 1, 0), DROP_HEADER);
    ul_expect(ul_gpdu(3, ul_invalid, 1, 80), DROP_TEID);
    ul_expect(spoiled(ul_gpdu(0, 3, 1, 80), 56, 6'd63, 1, 0), DROP_QFI);
    ul_expect(ul_gpdu(1, 4, 1, 13), DROP_LENGTH);
    ul_expect(ul_gpdu(2, ul_red, 1, 80), DROP_METER);
    ul_expect(ul_gpdu(2, 5, 3, 60), DROP_QUEUE);
    ul_expect(ul_gpdu(3, 6, 0, 60, 1500), DROP_LATE);
  endtask

  // ==========================================================================
  // uplink_drops
  // ==========================================================================
  // Each check of the uplink in turn, one frame failing exactly that step,
  // with every counter of its lane compared after each frame. A step is a
  // frame, a register write, or one of the cases that need several frames.
  localparam int STEP_WRITE    = 0;
  localparam int STEP_FRAME    = 1;
  localparam int STEP_AGED     = 2;
  localparam int STEP_REPLIES  = 3;

  int          step_kinds[$];
  tb_frame     step_frames[$];
  int          step_reasons[$];
  logic [23:0] step_addresses[$];
  logic [31:0] step_values[$];

  function automatic void add_step(int kind, tb_frame frame = null, int reason = -1,
                                   logic [23:0] address = 0, logic [31:0] value = 0);
    step_kinds.push_back(kind);
    step_frames.push_back(frame);
    step_reasons.push_back(reason);
    step_addresses.push_back(address);
    step_values.push_back(value);
  endfunction

  function automatic void add_frame(tb_frame frame, int reason);
    add_step(STEP_FRAME, frame, reason);
  endfunction

  function automatic void add_write(logic [23:0] address, int value);
    add_step(STEP_WRITE, null, -1, address, 32'(value));
  endfunction

  task automatic test_uplink_drops();
    tb_frame frame;
    ul_quiet_us = 50;
    step_kinds.delete();
    step_frames.delete();
    step_reasons.delete();
    step_addresses.delete();
    step_values.delete();

    // Receive MAC: FCS, rx_er, giant and runts
    add_frame(bad_fcs(ul_gpdu(0, 0, 1, 100)), DROP_RX_ERROR);
    frame = ul_gpdu(0, 0, 1, 100);
    frame.rx_er_at = 40;
    add_frame(frame, DROP_RX_ERROR);
    add_frame(ul_gpdu(0, 0, 1, 1539), DROP_RX_ERROR);
    add_frame(truncated(ul_gpdu(0, 0, 1, 100), 59), DROP_LENGTH);
    add_frame(truncated(ul_gpdu(0, 0, 1, 100), 20), DROP_LENGTH);

    // Outer headers, one field at a time; -1 inverts the checksum
    begin
      int offsets[20] = '{12, 5, 14, 14, 24, 30, 20, 20, 23, 16, 16, 36, 42, 42, 43, 42, 53, 54, 55, 57};
      int values[20]  = '{'h86DD, 'h55, 'h65, 'h46, -1, 'h0A03_0009, 'h2000, 'h0001, 6, 43, 45 + 100,
                          2123, 'h54, 'h24, 'hFE, 'h30, 'h86, 2, 'h00, 'h85};
      int sizes[20]   = '{2, 1, 1, 1, 2, 4, 2, 2, 1, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1, 1};
      foreach (offsets[i]) begin
        frame = ul_gpdu(1, 1, 1, 100);
        if (values[i] < 0)
          frame = spoiled(frame, offsets[i], ~frame_util::get(frame.data, offsets[i], 2), sizes[i], 0);
        else
          frame = spoiled(frame, offsets[i], values[i], sizes[i], offsets[i] >= 14 && offsets[i] < 34);
        add_frame(frame, DROP_HEADER);
      end
    end

    // Session, flow, inner length and meter
    add_frame(spoiled(ul_gpdu(2, 2, 1, 100), 46, 32'h000F_F000, 2, 0), DROP_TEID);
    add_frame(ul_gpdu(2, ul_invalid, 1, 100), DROP_TEID);
    add_frame(ul_gpdu(2, ul_blocked, 1, 100), DROP_TEID);
    add_frame(spoiled(ul_gpdu(2, 2, 1, 100), 56, 6'd0, 1, 0), DROP_QFI);
    add_frame(ul_gpdu(2, 2, 1, 13), DROP_LENGTH);
    add_frame(ul_gpdu(2, 2, 1, 1519), DROP_LENGTH);
    add_frame(ul_gpdu(2, ul_red, 1, 100), DROP_METER);

    // Thresholds of class 2 on lane 3: 15 words are cut at 10, 10 words fit
    add_write(port_reg(3, N3_GREEN + 8 * 2), 10);
    add_frame(ul_gpdu(3, 3, 2, 60), DROP_QUEUE);
    add_frame(ul_gpdu(3, 3, 2, 40), DROP_NONE);
    add_write(port_reg(3, N3_GREEN + 8 * 2), 1024);
    add_write(port_reg(3, N3_YELLOW + 8 * 2), 10);
    add_frame(ul_gpdu(3, 3, 2, 60), DROP_NONE);
    add_frame(ul_gpdu(3, ul_yellow, 2, 60), DROP_QUEUE);
    add_frame(ul_gpdu(3, ul_yellow, 2, 40), DROP_NONE);
    add_write(port_reg(3, N3_YELLOW + 8 * 2), 768);

    // Class 0 admission with the fixed latency above the limit
    add_write(port_reg(0, N3_C0_LIMIT), 496);
    add_frame(ul_gpdu(0, 4, 0, 100), DROP_LATE);
    add_write(port_reg(0, N3_C0_LIMIT), 2000);
    add_frame(ul_gpdu(0, 4, 0, 100), DROP_NONE);

    add_step(STEP_AGED);
    add_step(STEP_REPLIES);

    foreach (step_kinds[i]) begin
      tb_frame last;
      int      wait_ns = 8000;
      case (step_kinds[i])
        STEP_WRITE: begin
          reg_write(step_addresses[i], step_values[i]);
          continue;
        end
        STEP_FRAME: begin
          last = step_frames[i];
          ul_expect(last, step_reasons[i]);
        end
        STEP_AGED:     aged_send(last, wait_ns);
        STEP_REPLIES:  replies_full_send(last, wait_ns);
        default: ;
      endcase
      ul_settle(last, wait_ns);
      if (step_kinds[i] == STEP_AGED) aged_check();
      ul_check_lane(last.lane);
    end
  endtask

  // Receive MAC counters after the steps: lane 0 had three errored frames
  // and two runts
  task automatic uplink_drops_receive();
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] words[$];
      int          errors = (lane == 0) ? 3 : 0;
      int          runts  = (lane == 0) ? 2 : 0;
      host.read_burst(port_reg(4 + lane, PORT_RX_ERRORS), 2, words);
      if (int'(words[0]) != errors || int'(words[1]) != runts)
        fail($sformatf("N3 port %0d RX_ERRORS %0d, RX_RUNTS %0d, sent %0d and %0d", lane,
                       words[0], words[1], errors, runts));
    end
  endtask

  // At an age limit of 0 a short class 1 frame waits behind a long class 3
  // frame on N6 and is aged; the long frame may age too.
  tb_frame     aged_long;
  logic [31:0] aged_before;

  task automatic aged_send(output tb_frame last, output int wait_ns);
    reg_write(REG_AGE_LIMIT, 0);
    reg_read(port_reg(5, PORT_DROPS + 4 * DROP_AGED), aged_before);
    ul_allow_shed = 1;
    aged_long = ul_gpdu(1, 5, 3, 1518);
    ul_send(aged_long);
    last = ul_gpdu(1, 5, 1, 14);
    ul_expect(last, DROP_AGED);
    wait_ns = 30000;
  endtask

  task automatic aged_check();
    logic [31:0] value;
    reg_write(REG_AGE_LIMIT, 100);
    reg_read(port_reg(5, PORT_DROPS + 4 * DROP_AGED), value);
    if (value - aged_before != 1 + 32'(!aged_long.seen))
      fail($sformatf("AGED rose by %0d, %0d frames did not leave", value - aged_before,
                     1 + int'(!aged_long.seen)));
    if (!aged_long.seen) ul_shed_expected[1][DROP_AGED]++;
    ul_allow_shed = 0;
  endtask

  // Three back-to-back class 0 frames of 1,522 bytes hold N3 of lane 2 for
  // 38 us, so the first two echo requests fill the reply queue and the next
  // two find it full.
  task automatic replies_full_send(output tb_frame last, output int wait_ns);
    tb_frame first = sb_frame(2, streams[7], 1522, 12);
    sb_send(first);
    for (int i = 0; i < 2; i++) sb_send_stream(2, streams[7], 1522, 12);
    while (first.t_last == 0) #200;
    #3000;
    for (int i = 0; i < 4; i++) begin
      last = ul_echo(2, i[0]);
      last.gap = 500;
      ul_expect(last, i < 2 ? DROP_NONE : DROP_QUEUE);
    end
    wait_ns = 40000;
  endtask

  // ==========================================================================
  // uplink_max_burst
  // ==========================================================================
  // Back-to-back G-PDUs with 1,518-byte inner frames of one class on every
  // lane; none may be lost to ring space.
  task automatic test_uplink_max_burst();
    int frames = arg_int("frames", long_run ? 500 : 40);
    for (int i = 0; i < frames; i++)
      for (int lane = 0; lane < 4; lane++) ul_send(ul_gpdu(lane, 2 * lane + i % 2, 1, 1518, 12));
  endtask

  // ==========================================================================
  // uplink_class0
  // ==========================================================================
  // Bursts of one to six class 0 frames behind lower-class load, then the
  // same bursts on an idle port, where every frame must be carried.
  task automatic test_uplink_class0();
    int lanes  = long_run ? 4 : 2;
    int rounds = long_run ? 2 : 1;
    ul_allow_shed = 1;
    for (int round = 0; round < rounds; round++)
      for (int size = 0; size < 2; size++)
        for (int burst = 1; burst <= 6; burst++)
          for (int lane = 0; lane < lanes; lane++) begin
            for (int i = 0; i < 6; i++) ul_send(ul_gpdu(lane, i % 8, 2 + i % 2, 14 + 300 * i, 12));
            for (int i = 0; i < burst; i++) ul_send(ul_gpdu(lane, i % 8, 0, size ? 1518 : 14, 12));
            for (int i = 0; i < 4; i++) ul_send(ul_gpdu(lane, i % 8, 3, 1518, 12));
          end
    wait_sent();
    #50000;

    for (int size = 0; size < 2; size++) begin
      for (int lane = 0; lane < lanes; lane++)
        for (int i = 0; i < 6; i++) ul_expect(ul_gpdu(lane, i % 8, 0, size ? 1518 : 14, 12), DROP_NONE);
      wait_sent();
      #20000;
    end
  endtask

  task automatic uplink_class0_late();
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] late;
      reg_read(port_reg(4 + lane, PORT_DROPS + 4 * DROP_LATE), late);
      note($sformatf("lane %0d class 0 sent %0d, refused %0d, LATE count %0d", lane,
                     ul_class0[lane], ul_shed_class[lane][0], late));
      if (int'(late) != ul_shed_class[lane][0])
        fail($sformatf("lane %0d: %0d class 0 frames missing, LATE count %0d", lane,
                       ul_shed_class[lane][0], late));
    end
    if (ul_class0[0] == 0) fail("no class 0 frame sent");
  endtask

  // ==========================================================================
  // uplink_replies
  // ==========================================================================
  // ARP and echo requests among G-PDUs at line rate. A reply takes a token
  // from a bucket of two that gains one every 8 us, so requests at least 9
  // us apart on an idle N3 port are all answered. With downlink traffic a
  // reply also waits for the frame on the wire and for class 0, so a request
  // can find both reply slots taken and is dropped as QUEUE. A flood of
  // back-to-back requests over D us is answered 1 + floor(D / 8) to
  // 2 + ceil(D / 8) times. Replies take no identification from the port's
  // counter.
  localparam int FLOOD_REQUESTS = 16;

  int      ul_requests[4];
  tb_frame ul_flood[4][$];

  task automatic test_uplink_replies();
    int frames = arg_int("frames", long_run ? 1200 : 240);
    ul_requests = '{0, 0, 0, 0};

    // Eleven G-PDUs of at least 768 ns between two requests
    for (int part = 0; part < 2; part++) begin
      for (int i = 0; i < frames; i++)
        for (int lane = 0; lane < 4; lane++) begin
          case (i % 24)
            0:       ul_send(ul_arp(lane, i[5]));
            12:      ul_send(ul_echo(lane, i[5]));
            default: ul_send(ul_gpdu(lane, pick(8), pick(4), 14 + pick(200), 12));
          endcase
          if (i % 12 == 0) ul_requests[lane]++;
          if (i % 48 == 5) ul_expect(spoiled(ul_arp(lane), 38, 32'h0A03_0099, 4, 0), DROP_HEADER);
          if (i % 48 == 29) ul_expect(spoiled(ul_echo(lane), 42, 8'h30, 1, 0), DROP_HEADER);
          if (part == 1 && i % 2 == 0) sb_send_stream(lane, streams[pick(16)], 64 + pick(200), 300);
        end
      wait_sent();
      #20000;
      if (part == 0) begin
        uplink_replies_count();
        for (int lane = 0; lane < 4; lane++)
          reg_expect(port_reg(4 + lane, N3_IDSEQ), 32'd0, "IDSEQ after echo replies");
        ul_allow_shed = 1;
      end
    end

    for (int i = 0; i < FLOOD_REQUESTS; i++)
      for (int lane = 0; lane < 4; lane++) begin
        tb_frame request = i[0] ? ul_echo(lane) : ul_arp(lane);
        ul_flood[lane].push_back(request);
        ul_send(request);
        ul_requests[lane]++;
      end
  endtask

  function automatic void uplink_replies_count();
    for (int lane = 0; lane < 4; lane++)
      if (ul_replies[lane] + ul_shed_class[lane][REPLY_QUEUE] != ul_requests[lane])
        fail($sformatf("lane %0d sent %0d replies to %0d requests, %0d dropped", lane,
                       ul_replies[lane], ul_requests[lane], ul_shed_class[lane][REPLY_QUEUE]));
  endfunction

  function automatic void uplink_replies_flood();
    uplink_replies_count();
    for (int lane = 0; lane < 4; lane++) begin
      real span = (ul_flood[lane][FLOOD_REQUESTS - 1].t_last - ul_flood[lane][0].t_last) / 8000.0;
      int  low  = 1 + int'($floor(span));
      int  high = 2 + int'($ceil(span));
      int  answered = 0;
      foreach (ul_flood[lane][i]) answered += ul_flood[lane][i].seen;
      note($sformatf("lane %0d answered %0d of %0d requests in %0.1f us", lane, answered,
                     FLOOD_REQUESTS, span * 8.0));
      if (answered < low || answered > high)
        fail($sformatf("lane %0d answered %0d of a flood of %0d requests over %0.1f us, %0d to %0d expected",
                       lane, answered, FLOOD_REQUESTS, span * 8.0, low, high));
      ul_flood[lane].delete();
    end
  endfunction

  // ==========================================================================
  // uplink_sessions
  // ==========================================================================
  // Uplink traffic on every lane over 16 sessions while session 3 is blocked,
  // session 5 deleted and session 7 given a new tag, meter and flows. A
  // quarter of the frames go to these three, and those of session 7 keep
  // coming with the old tag too. A frame takes about 2 us on N3, so the
  // changes fall at about a quarter, two fifths and a half of the traffic.
  // Classes are mixed, so class 0 frames that queue behind a long frame on
  // N6 may be refused as LATE.
  task automatic test_uplink_sessions();
    int          frames = arg_int("frames", long_run ? 2000 : 300);
    real         delays[3] = '{500.0, 300.0, 200.0};
    logic [31:0] drain_us;
    ul_session_t stale = ul_sessions[7];
    ul_session_t changes[3];
    bit          changed = 0;

    reg_read(REG_DRAIN_BOUND, drain_us);
    changes[0] = ul_sessions[3];
    changes[0].blocked = 1;
    changes[1] = ul_sessions[5];
    changes[1].valid = 0;
    changes[2] = ul_sessions[7];
    changes[2].tag   = 20'hABCDE;
    changes[2].meter = ul_spare_meter;
    changes[2].flow_valid[0] = 0;
    for (int k = 0; k < 4; k++) changes[2].cls[k] = 2'(3 - k);
    ul_allow_shed = 1;

    // The PHY queues are kept short, so that frames are built with the
    // session entries of their time
    fork
      for (int i = 0; i < frames; i++)
        for (int lane = 0; lane < 4; lane++) begin
          int s = (i % 4 == lane) ? 3 + 2 * pick(3) : pick(16);
          while (lane == 0 && phy_backlog(4) > 4) #500;
          if (changed && s == 7 && i % 2) ul_send(ul_gpdu_of(lane, stale, pick(4), 14 + 37 * (i % 9)));
          else ul_send(ul_gpdu(lane, s, pick(4), 14 + 37 * (i % 9)));
        end
      foreach (changes[i]) begin
        #(frames * delays[i]);
        ul_change_session(changes[i], i < 2 ? int'(drain_us) : 0);
        changed = (i == 2);
      end
    join
  endtask

  function automatic void uplink_sessions_drops();
    if (ul_dropped[DROP_TEID] == 0 || ul_dropped[DROP_QFI] == 0)
      fail("no frame dropped for its session or flow");
    for (int lane = 0; lane < 4; lane++)
      if (ul_shed[lane] != ul_shed_class[lane][0])
        fail($sformatf("lane %0d dropped %0d frames of lower classes in the egress", lane,
                       ul_shed[lane] - ul_shed_class[lane][0]));
  endfunction

  // A change is done when the host's write has completed. Frames of a
  // blocked or deleted session that read the session before may still
  // leave, but not after the drain bound.
  task automatic ul_change_session(ul_session_t entry, int drain_us);
    ul_write_session(entry);
    ul_sessions[entry.index - UL_SESSION_BASE] = entry;
    if (drain_us > 0) ul_forbid_after[entry.index] = $realtime + drain_us * 1000.0;
    note($sformatf("session %0d changed", entry.index));
  endtask

  // ==========================================================================
  // bidirectional
  // ==========================================================================
  // Minimum frames on all eight ports at once: 64-byte frames on every N6
  // port and G-PDUs with 14-byte inner frames on every N3 port. N3 sheds
  // the excess of the encapsulation by class, and N6 must carry every
  // uplink frame.
  task automatic test_bidirectional();
    int count  = streams.size();
    int frames = arg_int("frames", long_run ? 20000 : 300);
    sb_allow_shed = 1;
    for (int i = 0; i < frames; i++)
      for (int lane = 0; lane < 4; lane++) begin
        int index = pick(count);
        if (preloaded > 0 && host_installed > 0 && (i + lane) % 8 == 7)
          index = count - host_installed + pick(host_installed);
        sb_send_stream(lane, streams[index], 64, 12);
        ul_send(ul_gpdu(lane, pick(64), pick(4), 14, 12));
      end
    ul_handle_count[0] = count < 1024 ? count : 512;
    if (preloaded > 0 && host_installed > 0) begin
      ul_handle_first[1] = count - host_installed;
      ul_handle_count[1] = host_installed < 512 ? host_installed : 512;
    end
  endtask

  task automatic bidirectional_figures();
    for (int port = 0; port < 8; port++) begin
      logic [31:0] value;
      reg_read(port_reg(port, PORT_RX_OVERFLOW), value);
      if (value != 0) fail($sformatf("port %0d receive overflow count %0d", port, value));
    end
    if (sb_dropped[DROP_MISS] != 0) fail("model predicts misses for installed streams");
    line_rate_figures();
    line_rate_uplink();
    for (int lane = 0; lane < 4; lane++) ul_lane_counts(lane, ul_sent[lane], 0);
  endtask

  // Frame rate per N3 port from the start of its first uplink frame to the
  // start of its last, and the share of time each N6 wire was busy
  function automatic void line_rate_uplink();
    realtime first[4], last[4];
    int      count[4];
    for (int lane = 0; lane < 4; lane++) begin
      first[lane] = 0;
      last[lane]  = 0;
      count[lane] = 0;
    end
    foreach (ul_frames[serial]) begin
      tb_frame frame = ul_frames[serial];
      int      lane  = frame.lane;
      if (frame.t_first == 0) continue;
      if (count[lane] == 0 || frame.t_first < first[lane]) first[lane] = frame.t_first;
      if (frame.t_first > last[lane]) last[lane] = frame.t_first;
      count[lane]++;
    end
    for (int lane = 0; lane < 4; lane++) begin
      real rate  = (count[lane] > 1) ? (count[lane] - 1) * 1000.0 / (last[lane] - first[lane]) : 0.0;
      real share = (ul_n6_last[lane] > ul_n6_first[lane]) ?
                   100.0 * ul_n6_busy[lane] / (ul_n6_last[lane] - ul_n6_first[lane]) : 0.0;
      note($sformatf("N3 port %0d: %0d frames at %0.4f Mframe/s, %0d sent on N6, N6 busy %0.2f %%",
                     lane, count[lane], rate, ul_forwarded[lane], share));
    end
  endfunction
