// ============================================================================
// tb_tests.svh : top-level tests selected by +test=
// ============================================================================

  function automatic int arg_int(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value)) return value;
    return fallback;
  endfunction

  bit long_run = $test$plusargs("long");

  function automatic int pick(int count);
    return int'($urandom_range(count - 1));
  endfunction

  // Streams of one class under the default PCP map
  localparam logic [7:0] CLASS_PCPS  = 8'hAA;
  localparam logic [7:0] CLASS3_PCPS = 8'h02;

  function automatic int stream_of_class(int cls, int index);
    int pcp_of_class[4] = '{7, 5, 3, 1};
    return 8 * index + pcp_of_class[cls];
  endfunction

  // Every frame has left or aged out well inside this after the last one is
  // sent: the four rings of a port drain in 131 us and the age limit is 100 us.
  localparam int QUIET_US = 150;

  task automatic finish_traffic(int quiet_us = QUIET_US, int handles = 64);
    sb_drain(quiet_us);
    sb_check_port_counters();
    sb_check_stream_counters(0, handles);
    sb_summary();
  endtask

  // ==========================================================================
  // smoke
  // ==========================================================================
  task automatic test_smoke();
    setup_card(16);
    spread_drift(0);
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 6; i++)
        sb_send_stream(lane, streams[(4 * lane + i) % 16], 64 + 91 * i, 60);
      sb_send_stream(lane, unknown_stream(lane), 64, 60);
    end
    finish_traffic(100, 16);
    for (int lane = 0; lane < 4; lane++)
      if (sb_forwarded[lane] != 6) fail($sformatf("lane %0d forwarded %0d of 6", lane, sb_forwarded[lane]));
  endtask

  // ==========================================================================
  // line_rate
  // ==========================================================================
  // With a preload, every eighth frame of a lane goes to a stream installed
  // through the host, so those insertions see traffic on every lane.
  task automatic test_line_rate();
    int count  = arg_int("streams", long_run ? 32768 : 256);
    int frames = arg_int("frames", long_run ? 20000 : 300);
    int handles;
    setup_card(count, 64, 64);
    spread_drift(1);
    sb_allow_shed = 1;
    for (int i = 0; i < frames; i++)
      for (int lane = 0; lane < 4; lane++) begin
        int index = pick(count);
        if (preloaded > 0 && host_installed > 0 && (i + lane) % 8 == 7)
          index = count - host_installed + pick(host_installed);
        sb_send_stream(lane, streams[index], 64, 12);
      end

    handles = count < 1024 ? count : 512;
    finish_traffic(QUIET_US, handles);
    if (preloaded > 0 && host_installed > 0)
      sb_check_stream_counters(count - host_installed, host_installed < 512 ? host_installed : 512);

    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] value;
      reg_read(port_reg(lane, PORT_RX_OVERFLOW), value);
      if (value != 0) fail($sformatf("N6 port %0d receive overflow count %0d", lane, value));
    end
    if (sb_dropped[DROP_MISS] != 0) fail("model predicts misses for installed streams");
    line_rate_figures();
    for (int lane = 0; lane < 4; lane++) sb_check_n3_gaps(lane);
  endtask

  // Frame rate per N6 port from the start of its first frame to the start of
  // its last, lookup rate over the same span at the table port, and the share
  // of time each N3 wire was busy with forwarded frames
  function automatic void line_rate_figures();
    realtime first[4], last[4];
    int      count[4];
    int      lookups = 0;
    for (int lane = 0; lane < 4; lane++) begin
      first[lane] = 0;
      last[lane]  = 0;
      count[lane] = 0;
    end
    foreach (sb_frames[serial]) begin
      tb_frame frame = sb_frames[serial];
      int      lane  = frame.lane;
      if (frame.t_first == 0) continue;
      if (count[lane] == 0 || frame.t_first < first[lane]) first[lane] = frame.t_first;
      if (frame.t_first > last[lane]) last[lane] = frame.t_first;
      count[lane]++;
    end

    for (int lane = 0; lane < 4; lane++) begin
      real rate  = (count[lane] > 1) ? (count[lane] - 1) * 1000.0 / (last[lane] - first[lane]) : 0.0;
      real share = (sb_n3_last[lane] > sb_n3_first[lane]) ?
                   100.0 * sb_n3_busy[lane] / (sb_n3_last[lane] - sb_n3_first[lane]) : 0.0;
      note($sformatf("N6 port %0d: %0d frames at %0.4f Mframe/s, %0d lookups, %0d answered, %0d forwarded, N3 busy %0.2f %%",
                     lane, count[lane], rate, sb_lookups[lane], sb_lookup_answers[lane],
                     sb_forwarded[lane], share));
      lookups += sb_lookups[lane];
`ifndef TB_NO_TAP
      if (sb_lookups[lane] != sb_sent_good[lane])
        fail($sformatf("N6 port %0d issued %0d lookups for %0d frames", lane, sb_lookups[lane],
                       sb_sent_good[lane]));
      if (sb_lookup_answers[lane] != sb_lookups[lane])
        fail($sformatf("N6 port %0d has %0d lookups answered of %0d", lane,
                       sb_lookup_answers[lane], sb_lookups[lane]));
`endif
    end
    if (sb_lookup_last > sb_lookup_first)
      note($sformatf("%0d lookups at %0.4f M/s over %0.1f us", lookups,
                     (lookups - 1) * 1000.0 / (sb_lookup_last - sb_lookup_first),
                     (sb_lookup_last - sb_lookup_first) / 1000.0));
  endfunction

  // ==========================================================================
  // unknown_blocked
  // ==========================================================================
  // One class on lane 0, back to back: installed, unknown and blocked streams
  // in turn.
  task automatic test_unknown_blocked();
    int frames = arg_int("frames", long_run ? 6000 : 300);
    for (int i = 0; i < 8; i++) install_blocked.push_back(stream_of_class(3, i));
    setup_card(128, 16, 16, CLASS3_PCPS);
    install_blocked.delete();
    spread_drift(2);
    for (int i = 0; i < frames; i++)
      case (i % 3)
        0: sb_send_stream(0, streams[stream_of_class(3, 8 + (i / 3) % 8)], 64, 12);
        1: sb_send_stream(0, unknown_stream(8 * (i % 40) + 1), 64, 12);
        2: sb_send_stream(0, streams[stream_of_class(3, (i / 3) % 8)], 64, 12);
      endcase
    finish_traffic(QUIET_US, 128);
    if (sb_forwarded[0] != (frames + 2) / 3)
      fail($sformatf("forwarded %0d of %0d installed frames", sb_forwarded[0], (frames + 2) / 3));
  endtask

  // ==========================================================================
  // sizes
  // ==========================================================================
  task automatic test_sizes();
    int lengths[7] = '{64, 65, 66, 67, 1522, 63, 1523};
    setup_card(16);
    spread_drift(3);
    for (int lane = 0; lane < 4; lane++) begin
      tb_frame frame;
      foreach (lengths[i]) sb_send_stream(lane, streams[lane + 4 * (i % 4)], lengths[i], 40);

      frame = sb_frame(lane, streams[lane], 64, 40);
      frame.bad_fcs = 1;
      sb_send(frame);
      frame = sb_frame(lane, streams[lane], 1522, 40);
      frame.bad_fcs = 1;
      sb_send(frame);
      frame = sb_frame(lane, streams[lane], 100, 40);
      frame.rx_er_at = 50;
      sb_send(frame);
      frame = sb_frame(lane, streams[lane], 68, 40);
      for (int i = 0; i < 4; i++) frame.data.delete(12);
      sb_send(frame);
      sb_send_stream(lane, streams[lane + 4], 64, 12);
      sb_send_stream(lane, streams[lane + 8], 1522, 12);
    end
    finish_traffic(QUIET_US, 16);

    // Receive MAC counters: two bad FCS and one RX_ER frame, one runt
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] value;
      reg_read(port_reg(lane, PORT_RX_ERRORS), value);
      if (value != 3) fail($sformatf("N6 port %0d receive errors %0d, 3 sent", lane, value));
      reg_read(port_reg(lane, PORT_RX_RUNTS), value);
      if (value != 1) fail($sformatf("N6 port %0d runts %0d, 1 sent", lane, value));
    end
  endtask

  // ==========================================================================
  // meter
  // ==========================================================================
  // Two streams on one tight meter, from two lanes, with host rewrites of
  // that meter while its frames arrive back to back.
  task automatic test_meter();
    int      frames = arg_int("frames", long_run ? 4000 : 250);
    stream_t first, second;
    setup_card(16);
    spread_drift(4);
    set_profile(1, 6400, 12800, 3000, 6000);
    set_meter(40, 1, 0, 0);
    first         = make_stream(200, 16, 16);
    first.meter   = 40;
    second        = make_stream(201, 16, 16);
    second.meter  = 40;
    streams.push_back(first);
    streams.push_back(second);
    install_stream(16);
    install_stream(17);
    #20000;

    // A gap of 72 bytes leaves room for the 58 bytes of encapsulation, so
    // N3 is never overloaded and no frame may be shed whatever its color.
    for (int i = 0; i < frames; i++) begin
      sb_send_stream(0, first, 64 + (i % 7) * 40, 72);
      if (i % 3 == 0) sb_send_stream(1, second, 64, 72);
    end

    fork
      for (int k = 0; k < 12; k++) begin
        #(15000 + 1700 * k);
        set_meter(40, 1, int'($urandom_range(3000 << 8)), int'($urandom_range(6000 << 8)));
        if (k == 6) set_profile(1, 9600, 16000, 2000, 5000);
      end
    join
    finish_traffic(QUIET_US, 18);
    if (sb_dropped[DROP_METER] == 0) fail("no red frame, the meter was not exercised");
  endtask

  // ==========================================================================
  // relocation
  // ==========================================================================
  int stream_by_key[logic [62:0]];

  // Inserts keys whose both slots are taken while the occupants of those
  // slots are sent at line rate on every lane.
  task automatic test_relocation();
    int      base   = arg_int("streams", long_run ? 16384 : 2048);
    int      insert = arg_int("inserts", long_run ? 200 : 40);
    int      moved[$];
    setup_card(base, 64, 64);
    spread_drift(5);
    sb_allow_shed = 1;
    foreach (streams[i]) stream_by_key[streams[i].key] = i;

    for (int k = 0; k < insert; k++) begin
      stream_t     stream;
      longint      key = tb_model_find_moving_key(k + 1);
      if (key < 0) begin
        fail("no key found whose insertion moves an entry");
        return;
      end
      for (int way = 0; way < 2; way++) begin
        longint occupant = tb_model_occupant(key, way);
        if (occupant >= 0 && stream_by_key.exists(63'(occupant)))
          moved.push_back(stream_by_key[63'(occupant)]);
      end
      stream           = make_stream(base + k, 64, 64);
      stream.da        = key[62:15];
      stream.vid       = key[14:3];
      stream.pcp       = key[2:0];
      stream.key       = 63'(key);
      streams.push_back(stream);
    end
    if (moved.size() == 0) fail("no insertion would move an entry");

    fork
      for (int i = 0; i < 40 * insert; i++)
        for (int lane = 0; lane < 4; lane++)
          sb_send_stream(lane, streams[moved[pick(moved.size())]], 64, 12);
      begin
        #5000;
        for (int k = 0; k < insert; k++) install_stream(base + k);
      end
    join
    finish_traffic(QUIET_US, 0);
    if (sb_dropped[DROP_MISS] != 0) fail("model predicts misses during relocation");
  endtask

  // ==========================================================================
  // shedding
  // ==========================================================================
  task automatic test_shedding();
    int frames = arg_int("frames", long_run ? 8000 : 1600);
    setup_card(64, 16, 16, CLASS_PCPS);
    spread_drift(6);
    sb_allow_shed = 1;
    for (int i = 0; i < frames; i++)
      for (int lane = 0; lane < (long_run ? 4 : 1); lane++)
        sb_send_stream(lane, streams[stream_of_class(i % 4, (i / 4) % 8)], 64, 12);
    finish_traffic(QUIET_US, 64);
    for (int lane = 0; lane < (long_run ? 4 : 1); lane++) begin
      note($sformatf("lane %0d shed by class: %0d %0d %0d %0d", lane, sb_shed_class[lane][0],
                     sb_shed_class[lane][1], sb_shed_class[lane][2], sb_shed_class[lane][3]));
      if (sb_shed_class[lane][0] != 0 || sb_shed_class[lane][1] != 0)
        fail($sformatf("lane %0d shed frames of class 0 or 1, which fit the port", lane));
      if (sb_shed_class[lane][3] == 0)
        fail($sformatf("lane %0d shed nothing of class 3, although N3 is overloaded", lane));
    end

    // Wire occupancy under overload
    // Four N6 frames last 336 byte times and a frame takes 142 on N3. The
    // hold of each class 0 frame outlasts the 52 byte times left after it and
    // one lower-class frame, so the wire is busy at most 284 of every 336 in
    // steady state, and only that hold may idle it.
    for (int lane = 0; lane < (long_run ? 4 : 1); lane++) begin
      real share   = (sb_n3_last[lane] > sb_n3_first[lane]) ?
                     100.0 * sb_n3_busy[lane] / (sb_n3_last[lane] - sb_n3_first[lane]) : 0.0;
      real ceiling = 100.0 * 2 * (64 - 4 + 82) / (4 * (64 + 20));
      note($sformatf("lane %0d N3 busy %0.2f %% under overload, steady-state ceiling %0.2f %%", lane,
                     share, ceiling));
      sb_check_n3_gaps(lane);
    end
  endtask

  // ==========================================================================
  // class0_burst
  // ==========================================================================
  // Bursts of one to six class 0 frames behind lower-class load; residence
  // of every forwarded class 0 frame and a LATE count for every refused one.
  task automatic test_class0_burst();
    int lanes  = long_run ? 4 : 1;
    int rounds = long_run ? 4 : 1;
    setup_card(64, 16, 16, CLASS_PCPS);
    spread_drift(7);
    sb_allow_shed = 1;
    for (int round = 0; round < rounds; round++)
      for (int size = 0; size < 2; size++)
        for (int burst = 1; burst <= (size == 0 || long_run ? 6 : 3); burst++)
          for (int lane = 0; lane < lanes; lane++) begin
            for (int i = 0; i < 6; i++)
              sb_send_stream(lane, streams[stream_of_class(2 + i % 2, i % 8)], 64 + 291 * i, 12);
            for (int i = 0; i < burst; i++)
              sb_send_stream(lane, streams[stream_of_class(0, i % 8)], size ? 1522 : 64, 12);
            for (int i = 0; i < 4; i++)
              sb_send_stream(lane, streams[stream_of_class(3, i % 8)], 1522, 12);
          end
    finish_traffic(QUIET_US, 64);
    for (int lane = 0; lane < lanes; lane++) begin
      logic [31:0] late;
      reg_read(port_reg(lane, N6_DROPS + 4 * DROP_LATE), late);
      note($sformatf("lane %0d class 0 forwarded %0d, refused %0d, LATE count %0d", lane,
                     sb_class0[lane], sb_shed_class0[lane], late));
      if (int'(late) != sb_shed_class0[lane])
        fail($sformatf("lane %0d: %0d class 0 frames missing, LATE count %0d", lane,
                       sb_shed_class0[lane], late));
    end
    if (sb_class0[0] == 0) fail("no class 0 frame forwarded");
  endtask

  // ==========================================================================
  // block_drain
  // ==========================================================================
  // A class 3 frame of a stream is starved behind a class 1 backlog while its
  // stream is blocked; it must never leave. Then a stream is deleted and its
  // session index reused while its frames are queued.
  task automatic test_block_drain();
    int      backlog_frames = arg_int("frames", long_run ? 15000 : 3000);
    stream_t starved, deleted;
    tb_frame last_deleted;
    realtime done_at;
    setup_card(64, 16, 16, CLASS_PCPS);
    spread_drift(0);
    sb_allow_shed = 1;
    starved = streams[stream_of_class(3, 0)];
    deleted = streams[stream_of_class(2, 1)];

    for (int i = 0; i < backlog_frames; i++) begin
      sb_send_stream(0, streams[stream_of_class(1, i % 4)], 64, 12);
      if (i == 100) sb_send_stream(0, starved, 64, 12);
      if (i >= 100 && i < 120) begin
        last_deleted = sb_frame(0, deleted, 1522, 12);
        sb_send(last_deleted);
      end
    end

    #100000;
    block_stream(stream_of_class(3, 0), 1, 2000);
    done_at = $realtime;
    sb_forbid_after[starved.key] = done_at;
    note($sformatf("block done %0.1f us after the starved frame arrived", (done_at - 100000.0) / 1000.0));

    // The table may drop the entry at any time between the command and its
    // done, which the model cannot follow, so the delete waits until every
    // frame of the stream is in the card.
    while (last_deleted.t_last == 0) #1000;
    #2000;
    delete_stream(stream_of_class(2, 1), 2000);
    sb_forbid_after[deleted.key] = $realtime;
    set_session(deleted.session, 1, 0, 20'hABCDE, 32'hDEAD_0000 + 32'(deleted.session),
                0, 0, 2'd0);

    finish_traffic(QUIET_US, 64);
  endtask

  // ==========================================================================
  // sram_reset
  // ==========================================================================
  task automatic test_sram_reset();
    int base   = arg_int("streams", long_run ? 8192 : 2048);
    int insert = arg_int("inserts", 20);
    int moved[$];
    setup_card(base, 64, 64);
    spread_drift(1);
    sb_allow_shed = 1;
    foreach (streams[i]) stream_by_key[streams[i].key] = i;
    for (int k = 0; k < insert; k++) begin
      stream_t stream;
      longint  key = tb_model_find_moving_key(100 + k);
      if (key < 0) begin
        fail("no key found whose insertion moves an entry");
        return;
      end
      for (int way = 0; way < 2; way++) begin
        longint occupant = tb_model_occupant(key, way);
        if (occupant >= 0 && stream_by_key.exists(63'(occupant)))
          moved.push_back(stream_by_key[63'(occupant)]);
      end
      stream     = make_stream(base + k, 64, 64);
      stream.da  = key[62:15];
      stream.vid = key[14:3];
      stream.pcp = key[2:0];
      stream.key = 63'(key);
      streams.push_back(stream);
    end

    fork
      for (int i = 0; i < 30 * insert; i++)
        for (int lane = 0; lane < 4; lane++)
          sb_send_stream(lane, streams[moved[pick(moved.size())]], 64, 12);
      begin
        for (int k = 0; k < insert; k++) begin
          if (k == insert / 2) begin
            fork install_stream(base + k, 1); join_none
            #300;
            sb_loss_begin();
            reg_write(REG_RESET, 32'(1) << RESET_SRAM);
            wait_domain_reset(1);
            sb_reset_loss(0);
            wait fork;
          end else begin
            install_stream(base + k);
          end
        end
      end
    join

    // The table blocks a stream from its write on, while the model changes
    // it only at done, so every frame already sent must have arrived first.
    for (int lane = 0; lane < 4; lane++)
      while (phy_backlog(lane) > 0) #1000;
    #2000;

    foreach (moved[i]) begin
      if (i % 2) begin
        if (streams[moved[i]].installed) delete_stream(moved[i]);
      end else if (!streams[moved[i]].blocked) begin
        block_stream(moved[i], 1);
      end
      sb_forbid_after[streams[moved[i]].key] = $realtime;
    end
    for (int i = 0; i < 200; i++)
      sb_send_stream(i % 4, streams[moved[pick(moved.size())]], 64, 12);
    sb_drain(QUIET_US);
    sb_summary();
  endtask

  // ==========================================================================
  // qspi_burst
  // ==========================================================================
  // Traffic on every lane lasts as long as the bursts do. The PHY queues are
  // kept short so that the traffic ends soon after the last burst.
  task automatic test_qspi_burst();
    int count   = long_run ? 256 : 16;
    int minimum = arg_int("frames", long_run ? 20000 : 200);
    bit done    = 0;
    setup_card(16);
    spread_drift(2);
    sb_allow_shed = 1;

    fork
      for (int i = 0; i < minimum || !done; i++) begin
        while (phy_backlog(0) > 8) #500;
        for (int lane = 0; lane < 4; lane++)
          sb_send_stream(lane, streams[pick(16)], 64 + 64 * (i % 3), 12);
      end
      begin
        qspi_burst_tables(count);
        done = 1;
      end
    join
    note($sformatf("bursts under %0d frames a lane", sb_sent[0]));
    finish_traffic(QUIET_US, 16);
  endtask

  task automatic qspi_burst_tables(int count);
    logic [31:0] words[$];
    logic [31:0] readback[$];

    for (int s = 0; s < count; s++) begin
      int index = 1000 + s;
      words.delete();
      words.push_back(32'hC000_0000 + 32'(s));
      words.push_back(session_word2(8'(s % PEERS_USED), 13'(s)));
      for (int k = 0; k < 4; k++) words.push_back(flow_word(1'b1, 6'(k + s), 2'(k), 6'(s)));
      host.write_burst(SESSION_BASE + SESSION_STRIDE * 24'(index) + 4, words);
      host.write(SESSION_BASE + SESSION_STRIDE * 24'(index), session_word0(1, 0, 20'(s)));
      host.read_burst(SESSION_BASE + SESSION_STRIDE * 24'(index), 7, readback);
      words.push_front(session_word0(1, 0, 20'(s)));
      foreach (words[i])
        if (readback[i] !== words[i])
          fail($sformatf("session %0d word %0d reads %08h, written %08h", index, i, readback[i], words[i]));
    end

    for (int m = 0; m < count; m++) begin
      int meter = 4000 + m;
      int tc, tp, last, profile;
      words.delete();
      words.push_back(32'(m * 1000));
      words.push_back(32'(m * 2000));
      host.write_burst(METER_BASE + METER_STRIDE * 24'(meter) + 4, words);
      host.write(METER_BASE + METER_STRIDE * 24'(meter), 32'd0);
      host.read_burst(METER_BASE + METER_STRIDE * 24'(meter), 4, readback);
      tb_model_meter_state(meter, tc, tp, last, profile);
      if (readback[0] !== 32'(profile) || readback[1] !== 32'(tc) || readback[2] !== 32'(tp) ||
          readback[3] !== 32'(last))
        fail($sformatf("meter %0d reads %08h %08h %08h %08h, model %08h %08h %08h %08h", meter,
                       readback[0], readback[1], readback[2], readback[3], profile, tc, tp, last));
    end

    for (int k = 0; k < count; k++) begin
      logic [31:0] first[$], second[$];
      host.read_burst(port_reg(k % 4, PORT_RX_FRAMES), 5, first);
      host.read_burst(port_reg(k % 4, PORT_RX_FRAMES), 5, second);
      if (second[0] < first[0])
        fail($sformatf("port %0d frame count went back from %0d to %0d", k % 4, first[0], second[0]));
    end

    for (int k = 0; k < 64; k++) begin
      host.write(REG_SCRATCH, 32'h5A5A_0000 + 32'(k));
      reg_expect(REG_SCRATCH, 32'h5A5A_0000 + 32'(k), "scratch after a one-word write");
    end
  endtask

  `include "tb_tests_control.svh"
  `include "tb_tests_table_clear.svh"
  `include "tb_tests_reads.svh"

  // ==========================================================================
  // resets
  // ==========================================================================
  // Each domain is reset alone while every port carries traffic through the
  // reset and past its end. A register write issued in the reset and a read
  // follow its end at once. Configuration must survive every domain reset,
  // so it is set away from its reset values first.
  localparam logic [31:0] RESETS_PCP_CLASS = 32'h0000_16BF;
  localparam int          RESETS_C0_LIMIT  = 1992;
  localparam int          RESETS_UL_LIMIT  = 1984;
  localparam int          RESETS_DRAIN_US  = 149;
  localparam int          RESETS_AGE_US    = 99;
  localparam int          SENTINEL_PROFILE = 2;
  localparam int          SENTINEL_METER   = 100;

  function automatic int resets_green(int cls);
    return 1000 - cls;
  endfunction

  function automatic int resets_yellow(int cls);
    return 700 - cls;
  endfunction

  function automatic int resets_ul_green(int cls);
    return 900 - cls;
  endfunction

  function automatic int resets_ul_yellow(int cls);
    return 600 - cls;
  endfunction

  task automatic test_resets();
    string names[5]   = '{"clk_core", "clk_sram", "clk_tx", "N6 port 1 receive", "N3 port 2 receive"};
    int    bits[5]    = '{RESET_CORE, RESET_SRAM, RESET_TX, RESET_RX0 + 1, RESET_RX0 + 6};
    int    domains[5] = '{0, 1, 2, 3 + 1, 3 + 6};

    setup_card(16);
    spread_drift(3);
    set_ports(RESETS_PCP_CLASS, RESETS_C0_LIMIT);
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(port_reg(lane, N6_C0_LIMIT), RESETS_UL_LIMIT);
      for (int c = 0; c < 4; c++) begin
        set_thresholds(lane, c, resets_green(c), resets_yellow(c));
        reg_write(port_reg(lane, N6_GREEN + 8 * c), 32'(resets_ul_green(c)));
        reg_write(port_reg(lane, N6_YELLOW + 8 * c), 32'(resets_ul_yellow(c)));
      end
    end
    reg_write(REG_DRAIN_BOUND, RESETS_DRAIN_US);
    reg_write(REG_AGE_LIMIT, RESETS_AGE_US);
    resets_probe = 32'(resets_ul_green(1));

    // Zero rates, so that refreshes leave its buckets as written
    set_profile(SENTINEL_PROFILE, 0, 0, 4000, 8000);
    set_meter(SENTINEL_METER, SENTINEL_PROFILE, 123456, 234567);
    setup_uplink(resets_sessions);
    resets_check_config("no", 1);
    sb_allow_shed = 1;
    ul_allow_shed = 1;

    foreach (domains[i]) resets_one(names[i], bits[i], domains[i]);
    note($sformatf("%0d frames cut on N3 wires by the resets", n3_cut_frames()));

    // Traffic after all resets must match the model exactly
    sb_allow_shed = 0;
    ul_allow_shed = 0;
    resets_final_traffic();
    sb_summary();
  endtask

  // Good frames of a lane, counted by when they were on the wire
  function automatic int frames_on_lane(int lane, realtime first_after, realtime last_after,
                                        bit skip_reset);
    int count = 0;
    foreach (sb_frames[serial]) begin
      tb_frame frame = sb_frames[serial];
      if (frame.lane != lane || frame.aborted || frame.t_last == 0 || frame.errored() ||
          frame.wire_length() < 64 || frame.wire_length() > 1522)
        continue;
      if (skip_reset && frame.t_last >= reset_seen_at - 2000.0 && frame.t_first <= reset_done_at + 200.0)
        continue;
      if (frame.t_first > first_after && frame.t_last > last_after) count++;
    end
    return count;
  endfunction

  // Receive counters are kept in clk_core, so a clk_core reset restarts them
  // and every other reset leaves them counting. A frame in the card during a
  // reset may or may not be counted, so the counts are bounded.
  task automatic resets_check_counters(int domain, string name, logic [31:0] frames_before[4],
                                       realtime read_at);
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] value;
      int          low, high;
      reg_read(port_reg(lane, PORT_RX_FRAMES), value);
      if (domain == 0) begin
        low  = frames_on_lane(lane, reset_done_at + 200.0, 0, 0);
        high = frames_on_lane(lane, 0, reset_seen_at - 2000.0, 0);
        if (int'(value) < low || int'(value) > high)
          fail($sformatf("N6 port %0d counts %0d frames after the clk_core reset, %0d to %0d expected",
                         lane, value, low, high));
      end else begin
        low = int'(frames_before[lane]) + frames_on_lane(lane, read_at + 1000.0, 0, 1);
        if (int'(value) < low)
          fail($sformatf("N6 port %0d counts %0d frames after the %s reset, at least %0d expected",
                         lane, value, name, low));
      end
    end
  endtask

  task automatic expect_words(logic [23:0] address, logic [31:0] expected[$], string what);
    logic [31:0] words[$];
    host.read_burst(address, expected.size(), words);
    foreach (expected[i])
      if (words[i] !== expected[i])
        fail($sformatf("%s: word %0d at %06h reads %08h, expected %08h", what, i,
                       address + 24'(4 * i), words[i], expected[i]));
  endtask

  // Tables are held in clk_core and clk_sram units only, so they are read
  // back after those resets alone
  task automatic resets_check_config(string name, bit tables);
    string       after = {" after ", name, " reset"};
    logic [31:0] words[$];

    for (int lane = 0; lane < 4; lane++) begin
      logic [47:0] mac = N3_MAC_BASE | 48'(lane);
      reg_expect(port_reg(lane, N6_PCP_CLASS), RESETS_PCP_CLASS, {"N6 PCP_CLASS", after});
      reg_expect(port_reg(lane, N6_C0_LIMIT), 32'(RESETS_UL_LIMIT), {"N6 C0_LIMIT", after});
      for (int c = 0; c < 4; c++) begin
        logic [31:0] green = (lane == 0 && c == 1) ? resets_probe : 32'(resets_ul_green(c));
        reg_expect(port_reg(lane, N6_GREEN + 8 * c), green, {"N6 GREEN", after});
        reg_expect(port_reg(lane, N6_YELLOW + 8 * c), 32'(resets_ul_yellow(c)), {"N6 YELLOW", after});
      end
      reg_expect(port_reg(4 + lane, N3_MAC_HI), {16'd0, mac[47:32]}, {"N3 MAC_HI", after});
      reg_expect(port_reg(4 + lane, N3_MAC_LO), mac[31:0], {"N3 MAC_LO", after});
      reg_expect(port_reg(4 + lane, N3_IPV4), N3_IPV4_BASE + 32'(lane), {"N3 IPV4", after});
      reg_expect(port_reg(4 + lane, N3_C0_LIMIT), 32'(RESETS_C0_LIMIT), {"N3 C0_LIMIT", after});
      for (int c = 0; c < 4; c++) begin
        reg_expect(port_reg(4 + lane, N3_GREEN + 8 * c), 32'(resets_green(c)), {"N3 GREEN", after});
        reg_expect(port_reg(4 + lane, N3_YELLOW + 8 * c), 32'(resets_yellow(c)), {"N3 YELLOW", after});
      end
    end
    reg_expect(REG_DRAIN_BOUND, 32'(RESETS_DRAIN_US), {"DRAIN_BOUND", after});
    reg_expect(REG_AGE_LIMIT, 32'(RESETS_AGE_US), {"AGE_LIMIT", after});
    if (!tables) return;

    for (int p = 0; p < PEERS_USED; p++) begin
      logic [47:0] mac = standard_peer_mac(p);
      words = '{standard_peer_ipv4(p), {16'd0, mac[47:32]}, mac[31:0]};
      expect_words(PEER_BASE + PEER_STRIDE * 24'(p), words, {"peer", after});
    end
    for (int s = 0; s < 16; s++) begin
      standard_session(s, words);
      expect_words(SESSION_BASE + SESSION_STRIDE * 24'(s), words, {"session", after});
    end
    words = '{32'd32000, 32'd32000, 32'd65535, 32'd65535};
    expect_words(PROFILE_BASE, words, {"meter profile 0", after});
    words = '{32'd0, 32'd0, 32'd4000, 32'd8000};
    expect_words(PROFILE_BASE + PROFILE_STRIDE * 24'(SENTINEL_PROFILE), words, {"meter profile 2", after});
    words = '{32'(SENTINEL_PROFILE), 32'd123456, 32'd234567};
    expect_words(METER_BASE + METER_STRIDE * 24'(SENTINEL_METER), words, {"meter state", after});

    for (int i = 0; i < 16; i++) begin
      bit          found;
      logic [31:0] fields;
      int          handle;
      read_stream(i, found, fields, handle);
      if (!found || fields != stream_fields(streams[i]) || handle != streams[i].handle)
        fail($sformatf("stream %0d%s: found %0d, fields %08h handle %0d, installed %08h and %0d", i,
                       after, found, fields, handle, stream_fields(streams[i]), streams[i].handle));
    end
  endtask

  // Light traffic on every lane, with every counter compared with the model
  // as a difference over it
  task automatic resets_final_traffic();
    logic [31:0] drops_before[4][$], drops_after[4][$];
    logic [31:0] frames_before[4], bytes_before[4], value;
    int          model_before[4][11];
    longint      forwarded_before[16], model_forwarded_before[16];
    int          dropped_before[16], model_dropped_before[16];

    for (int lane = 0; lane < 4; lane++) begin
      host.read_burst(port_reg(lane, N6_DROPS + 4), 10, drops_before[lane]);
      reg_read(port_reg(lane, PORT_RX_FRAMES), frames_before[lane]);
      reg_read(port_reg(lane, PORT_RX_BYTES), bytes_before[lane]);
      for (int r = 1; r <= 10; r++) model_before[lane][r] = tb_model_port_drop(lane, r);
    end
    for (int i = 0; i < 16; i++) begin
      int reason;
      stream_counters(streams[i].handle, forwarded_before[i], dropped_before[i], reason);
      tb_model_stream_counter(streams[i].handle, model_forwarded_before[i], model_dropped_before[i],
                              reason);
    end

    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < 8; i++) sb_send_stream(lane, streams[(lane + 4 * i) % 16], 128, 80);
    sb_drain(100);

    for (int lane = 0; lane < 4; lane++) begin
      host.read_burst(port_reg(lane, N6_DROPS + 4), 10, drops_after[lane]);
      for (int r = 1; r <= 10; r++)
        if (int'(drops_after[lane][r - 1] - drops_before[lane][r - 1]) !=
            tb_model_port_drop(lane, r) - model_before[lane][r])
          fail($sformatf("N6 port %0d drop counter %0d rose by %0d, model by %0d", lane, r,
                         drops_after[lane][r - 1] - drops_before[lane][r - 1],
                         tb_model_port_drop(lane, r) - model_before[lane][r]));
      reg_read(port_reg(lane, PORT_RX_FRAMES), value);
      if (value - frames_before[lane] != 8)
        fail($sformatf("N6 port %0d receive frames rose by %0d, 8 sent", lane, value - frames_before[lane]));
      reg_read(port_reg(lane, PORT_RX_BYTES), value);
      if (value - bytes_before[lane] != 8 * 128)
        fail($sformatf("N6 port %0d receive bytes rose by %0d, %0d sent", lane, value - bytes_before[lane],
                       8 * 128));
    end
    for (int i = 0; i < 16; i++) begin
      longint forwarded, model_forwarded;
      int     dropped, model_dropped, reason;
      stream_counters(streams[i].handle, forwarded, dropped, reason);
      tb_model_stream_counter(streams[i].handle, model_forwarded, model_dropped, reason);
      if (forwarded - forwarded_before[i] != model_forwarded - model_forwarded_before[i] ||
          dropped - dropped_before[i] != model_dropped - model_dropped_before[i])
        fail($sformatf("stream %0d counters rose by %0d forwarded and %0d dropped, model by %0d and %0d",
                       i, forwarded - forwarded_before[i], dropped - dropped_before[i],
                       model_forwarded - model_forwarded_before[i],
                       model_dropped - model_dropped_before[i]));
    end
  endtask

  realtime reset_seen_at = 0;
  realtime reset_done_at = 0;

  task automatic wait_domain_reset(int domain);
    realtime limit = $realtime + 50000.0;
    logic    state;
    do begin
      state = domain_reset(domain);
      if ($realtime > limit) begin
        fail($sformatf("domain %0d reset not seen", domain));
        return;
      end
      if (!state) #1;
    end while (!state);
    reset_seen_at = $realtime;
    while (domain_reset(domain)) #0.1;
    reset_done_at = $realtime;
  endtask

  // Domains 0 to 2 are clk_core, clk_sram and clk_tx, and 3 + p is the
  // receive domain of port p
  function automatic logic domain_reset(int domain);
`ifdef TB_NO_TAP
    return 1'b0;
`else
    case (domain)
      0: return `TB_METER.rst_core;
      1: return dut.rst_sram;
      2: return dut.rst_tx;
      3: return dut.g_rx[0].port.rst_rx;
      4: return dut.g_rx[1].port.rst_rx;
      5: return dut.g_rx[2].port.rst_rx;
      6: return dut.g_rx[3].port.rst_rx;
      7: return dut.g_rx[4].port.rst_rx;
      8: return dut.g_rx[5].port.rst_rx;
      9: return dut.g_rx[6].port.rst_rx;
      10: return dut.g_rx[7].port.rst_rx;
      default: return 1'b0;
    endcase
`endif
  endfunction

  // ==========================================================================
  // clock_loss
  // ==========================================================================
  // The receive clocks of N6 port 2 and N3 port 1 stop together, each in the
  // middle of a frame. Lane 1 keeps its downlink and lane 2 its uplink, and
  // lanes 0 and 3 run on in both directions. Both ports recover without a
  // card reset.
  task automatic test_clock_loss();
    logic [31:0] n6_before, n3_before, n3_errors, n3_dropped;
    tb_frame     cut;

    setup_card(16);
    setup_uplink(4);
    spread_drift(4);

    for (int i = 0; i < 20; i++)
      for (int lane = 0; lane < 4; lane++) begin
        sb_send_stream(lane, streams[lane + 4 * (i % 4)], 128, 100);
        ul_send(ul_gpdu(lane, i % 4, i % 4, 100, 100));
      end
    wait_sent();
    #5000;
    reg_read(port_reg(2, PORT_RX_FRAMES), n6_before);
    reg_read(port_reg(5, PORT_RX_FRAMES), n3_before);
    reg_read(port_reg(5, PORT_RX_ERRORS), n3_errors);
    reg_read(port_reg(5, N3_DROPS + 24'(4 * DROP_RX_ERROR)), n3_dropped);

    // Long frames under way on both ports when their clocks stop. The cut
    // G-PDU ends with an errored end word and is dropped, unless its meter
    // request was already made.
    sb_send_stream(2, streams[2], 1522, 12);
    cut = ul_gpdu(1, 0, 1, 1400, 12);
    cut.may_lose = 1;
    ul_send(cut);
    wait (g_n6[2].phy.current != null && g_n3[1].phy.current != null);
    #3000;
    fork
      for (int i = 0; i < 100; i++)
        for (int lane = 0; lane < 4; lane++) begin
          if (lane != 2) sb_send_stream(lane, streams[lane + 4 * (i % 4)], 64, 100);
          if (lane != 1) ul_send(ul_gpdu(lane, i % 4, (i + 1) % 4, 46, 100));
        end
      begin
        phy_stop(2);
        n3_stop(1);
        #5000;
        field_expect(port_reg(2, PORT_RX_STATUS), 1, 1, "N6 port 2 RX_STATUS with its clock stopped");
        field_expect(port_reg(5, PORT_RX_STATUS), 1, 1, "N3 port 1 RX_STATUS with its clock stopped");
        field_expect(port_reg(2, PORT_RX_FRAMES), '1, n6_before, "N6 port 2 RX_FRAMES while stopped");
        field_expect(port_reg(5, PORT_RX_FRAMES), '1, n3_before, "N3 port 1 RX_FRAMES while stopped");
        field_expect(REG_CLOCK_LOST, 32'h0000_00FF, 32'h0000_0024, "CLOCK_LOST with two clocks stopped");
        #5000;
        phy_start(2);
        n3_start(1);
      end
    join

    #130000;
    for (int port = 2; port <= 5; port += 3) begin
      field_expect(port_reg(port, PORT_RX_STATUS), 1, 0,
                   $sformatf("port %0d RX_STATUS 130 us after its clock returned", port));
      field_expect(port_reg(port, PORT_CLOCK_LOSS), '1, 1, $sformatf("port %0d CLOCK_LOSS", port));
    end
    field_expect(REG_CLOCK_LOST, 32'h0000_00FF, 0, "CLOCK_LOST after both clocks returned");
    for (int i = 0; i < 10; i++) begin
      sb_send_stream(2, streams[2 + 4 * (i % 4)], 64 + 10 * i, 100);
      ul_send(ul_gpdu(1, i % 4, i % 4, 14 + 10 * i, 100));
    end
    sb_drain(100);
    field_expect(port_reg(5, PORT_RX_FRAMES), '1, n3_before + 10, "N3 port 1 RX_FRAMES after its clock returned");

    // The cut G-PDU ends with an errored end word (Specification section 3.4)
    field_expect(port_reg(5, PORT_RX_ERRORS), '1, n3_errors + 1, "N3 port 1 RX_ERRORS after the cut G-PDU");
    field_expect(port_reg(5, N3_DROPS + 24'(4 * DROP_RX_ERROR)), '1, n3_dropped + 1,
                 "N3 port 1 DROP[RX_ERROR] after the cut G-PDU");
    for (int lane = 0; lane < 4; lane++) begin
      int downlink = (lane == 2) ? 30 : 120;
      int uplink   = (lane == 1) ? 30 : 120;
      if (sb_forwarded[lane] != downlink || ul_forwarded[lane] != uplink)
        fail($sformatf("lane %0d forwarded %0d downlink and %0d uplink frames, %0d and %0d sent",
                       lane, sb_forwarded[lane], ul_forwarded[lane], downlink, uplink));
    end
    sb_summary();
    ul_summary();
  endtask

  // ==========================================================================
  // Self-checks of the models, on the loopback stand-in
  // ==========================================================================
  bit loopback = 0;
  int loopback_seen = 0;

  function automatic void loopback_frame(int port, tb_frame out);
    int serial = find_serial(out.data, 0);
    if (!out.fcs_ok) return;
    if (serial < 0 || !sb_frames.exists(serial)) begin
      fail($sformatf("port %0d received an unknown frame", port));
      return;
    end
    if (first_difference(out.data, sb_frames[serial].data) >= 0)
      fail($sformatf("frame %0d changed in loopback", serial));
    loopback_seen++;
  endfunction

  task automatic test_phy_loopback();
    int bad = 0;
    loopback = 1;
    spread_drift(5);
    for (int port = 0; port < 8; port++)
      for (int i = 0; i < 12; i++) begin
        stream_t stream = make_stream(i, 4, 4);
        tb_frame frame  = make_tagged(stream.da, SOURCE_MAC, stream.vid, stream.pcp,
                                      64 + 131 * i, sb_serial++, port);
        if (i == 5) begin
          frame.bad_fcs = 1;
          bad++;
        end
        sb_frames[frame.serial] = frame;
        phy_send(port, frame);
      end
    wait_sent();
    #2000;
    phy_stop(1);
    #10000;
    phy_start(1);
    #2000;
    if (loopback_seen != 8 * 12 - bad)
      fail($sformatf("%0d frames came back, %0d expected", loopback_seen, 8 * 12 - bad));

    // The receivers must have flagged exactly the bad frames
    if (model_errors() != bad) fail($sformatf("PHY receivers flagged %0d errors, %0d bad frames sent", model_errors(), bad));
    errors -= bad;
  endtask

  task automatic test_qspi_loopback();
    logic [31:0] words[$];
    logic [31:0] readback[$];
    for (int i = 0; i < 16; i++) words.push_back($urandom);
    host.write_burst(24'h020040, words);
    host.read_burst(24'h020040, 16, readback);
    foreach (words[i])
      if (readback[i] !== words[i]) fail($sformatf("word %0d reads %08h, written %08h", i, readback[i], words[i]));
    host.write(REG_SCRATCH, 32'hCAFE_F00D);
    reg_expect(REG_SCRATCH, 32'hCAFE_F00D, "scratch");
    reg_expect(REG_SCRATCH + 4, 32'hCAFE_F00D, "an address never written");
    errors -= 1;
  endtask

  task automatic test_model_print();
    logic [31:0] pcp_to_class = PCP_CLASS_RESET;
    tb_model_reset();
    sb_reset();
    for (int lane = 0; lane < 4; lane++) begin
      tb_model_port(lane, 0, 0, int'(pcp_to_class[15:0]), 2000, 1000);
      tb_model_port(4 + lane, longint'(N3_MAC_BASE | 48'(lane)), int'(N3_IPV4_BASE + 32'(lane)),
                    int'(pcp_to_class[15:0]), 2000, 1000);
    end
    tb_model_peer(0, 32'h0AC8_0000, 48'h02_99_00_00_00_00);
    tb_model_session(0, 1, 0, 1, 32'h1000_0000, 0, 0, model_flow(1, 6'd9, 2'd1, 6'd46), 0, 0, 0);
    tb_model_profile(0, 32000, 32000, 65535, 65535);
    tb_model_meter_write(0, 65535 << 8, 65535 << 8, 0, 0);
    for (int i = 0; i < 4; i++) begin
      stream_t stream = make_stream(8 * i, 1, 1);
      stream.qf = 0;
      if (i < 3) void'(tb_model_insert(longint'(stream.key), 0, 0, 0, int'(i == 2), i));
      begin
        tb_frame frame = sb_frame(0, stream, 64 + 16 * i, 12);
        int      color, cls, meter, handle, session, reason, length;
        model_frame(frame.data);
        reason = tb_model_downlink(0, frame.serial, 0, 0, 10 * i, color, cls, meter, handle,
                                   session);
        note($sformatf("frame %0d key %016h: reason %0d color %0d class %0d", i, stream.key,
                       reason, color, cls));
        if (reason == 0) begin
          bytes_t bytes;
          length = tb_model_encapsulate(frame.serial, i, i);
          bytes  = model_output(length);
          if (crc32(bytes, 0, length - 4) != {bytes[length - 1], bytes[length - 2],
                                              bytes[length - 3], bytes[length - 4]})
            fail($sformatf("frame %0d: model FCS does not check", i));
          note($sformatf("  N3 %0d bytes: %s", length, hex_bytes(bytes, 0, length)));
        end
        if ((i < 2) != (reason == 0)) fail($sformatf("frame %0d verdict %0d", i, reason));
      end
    end
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  // Every test is called inside a fork of its own, which Verilator emits as
  // a C++ function of its own. Called directly, all the tests were inlined
  // into one coroutine that took the C++ compiler most of an hour at -O1.
  task automatic run_test(string name);
    case (name)
      "smoke":           fork test_smoke(); join
      "line_rate":       fork test_line_rate(); join
      "unknown_blocked": fork test_unknown_blocked(); join
      "sizes":           fork test_sizes(); join
      "meter":           fork test_meter(); join
      "relocation":      fork test_relocation(); join
      "shedding":        fork test_shedding(); join
      "class0_burst":    fork test_class0_burst(); join
      "block_drain":     fork test_block_drain(); join
      "sram_reset":      fork test_sram_reset(); join
      "qspi_burst":      fork test_qspi_burst(); join
      "class0_behind":   fork test_class0_behind(); join
      "class0_onwire":   fork test_class0_onwire(); join
      "class0_onwire_burst": fork test_class0_onwire_burst(); join
      "class0_lag":      fork test_class0_lag(); join
      "resets":          fork test_resets(); join
      "clock_loss":      fork test_clock_loss(); join
      "clear_sram_reset": fork test_clear_sram_reset(); join
      "read_budget":     fork test_read_budget(); join
      "rx_reset_cut":    fork test_rx_reset_cut(); join
      "rx_lead_error":   fork test_rx_lead_error(); join
      "rx_release":      fork test_rx_release(); join
      "phy_loopback":    fork test_phy_loopback(); join
      "qspi_loopback":   fork test_qspi_loopback(); join
      "model_print":     fork test_model_print(); join
      "uplink_smoke", "uplink_drops", "uplink_max_burst", "uplink_class0", "uplink_replies",
      "uplink_sessions", "bidirectional", "uplink_class0_behind":
                         fork run_uplink(name); join
      "uplink_class0_onwire": fork run_uplink(name); join
`ifdef TB_MORE_TESTS
      "register_map":     fork test_register_map(); join
      "uplink_registers": fork test_uplink_registers(); join
      "stream_commands":  fork test_stream_commands(); join
      "errored_frames":   fork test_errored_frames(); join
      "port_counters":    fork test_port_counters(); join
      "mdio":             fork test_mdio(); join
      "interrupts":       fork test_interrupts(); join
      "clock_monitors":   fork test_clock_monitors(); join
      "counter_clear":    fork test_counter_clear(); join
`endif
      default:           fail({"no test named ", name});
    endcase
  endtask
