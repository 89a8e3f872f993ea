// ============================================================================
// tb_tests_class0.svh : class 0 residence measured at the pins
// ============================================================================

  // ==========================================================================
  // Pin monitor
  // ==========================================================================
  // Residence runs from the last FCS byte on RXD to the first DA byte on TXD,
  // less only the wait behind the frame, of any class, that was on the
  // transmit wire at that last byte. These checks keep their own record of
  // the TX_CTL spans and of the frames decoded on each transmit port, so they
  // share nothing with the scoreboard's residence.
  localparam realtime PIN_PREAMBLE_NS = 64.0;
  localparam realtime PIN_GAP_NS      = 96.0;
  localparam realtime PIN_LIMIT_NS    = 2000.0;

  bit      pin_watch = 0;
  realtime pin_rise [8][$];
  realtime pin_fall [8][$];

  // Frames decoded on each transmit port, by the serial of their source
  int      pin_out_serial [8][$];
  realtime pin_out_first  [8][$];

  // Class 0 frames sent by the test and the class of every frame it sent
  tb_frame pin_class0[$];
  int      pin_class[int];

  // Spans in which a frame's lookup could wait out a clk_sram reset
  realtime pin_reset_from[$];
  realtime pin_reset_until[$];

  // Results of the last check
  int      pin_carried;
  int      pin_refused;
  int      pin_excused;
  realtime pin_largest;

  // TX_CTL carries TX_EN on both edges while TX_ER is low, so its level
  // spans a frame from the first preamble byte to the last FCS byte. The
  // output cell model pulses for zero time at the clock edge after each
  // change, so a fall and a rise at the same instant cancel.
  function automatic void pin_edge(int port, bit level);
    if (!pin_watch) return;
    if (level) begin
      if (pin_fall[port].size() > 0 && pin_fall[port][$] == $realtime) void'(pin_fall[port].pop_back());
      else if (pin_rise[port].size() == pin_fall[port].size()) pin_rise[port].push_back($realtime);
    end else if (pin_rise[port].size() > pin_fall[port].size()) begin
      if (pin_rise[port][$] == $realtime) void'(pin_rise[port].pop_back());
      else pin_fall[port].push_back($realtime);
    end
  endfunction

  for (genvar p = 0; p < 4; p++) begin : g_pin_watch
    always @(n6_tx_ctl[p]) pin_edge(p, n6_tx_ctl[p]);
    always @(n3_tx_ctl[p]) pin_edge(4 + p, n3_tx_ctl[p]);
  end

  function automatic void pin_begin();
    for (int port = 0; port < 8; port++) begin
      pin_rise[port].delete();
      pin_fall[port].delete();
      pin_out_serial[port].delete();
      pin_out_first[port].delete();
    end
    pin_class0.delete();
    pin_class.delete();
    pin_reset_from.delete();
    pin_reset_until.delete();
    pin_watch = 1;
  endfunction

  // Called for every frame a PHY decodes, ahead of the scoreboard
  function automatic void pin_frame_out(tb_frame out);
    int serial = -1;
    if (!pin_watch) return;
    if (out.port < 4) serial = marked_serial(out.data, 6, TB_INNER_MARK);
    else if (marked_serial(out.data, 0, TB_N3_MARK) < 0) serial = find_serial(out.data, 58);
    pin_out_serial[out.port].push_back(serial);
    pin_out_first[out.port].push_back(out.t_first);
  endfunction

  function automatic void pin_sent(tb_frame frame, int cls);
    pin_class[frame.serial] = cls;
    if (cls == 0) pin_class0.push_back(frame);
  endfunction

  // Index of the TX_CTL span that holds a time, counting its gap when asked
  function automatic int pin_span(int port, realtime at, bit with_gap);
    for (int i = 0; i < pin_fall[port].size(); i++)
      if (pin_rise[port][i] <= at && at <= pin_fall[port][i] + (with_gap ? PIN_GAP_NS : 0.0)) return i;
    return -1;
  endfunction

  // Class of the frame sent in a span, or -1 when no frame of the test is
  // decoded there (a reply, or a frame the PHY refused)
  function automatic int pin_span_class(int port, int span);
    foreach (pin_out_first[port][i])
      if (pin_span(port, pin_out_first[port][i], 0) == span)
        return pin_class.exists(pin_out_serial[port][i]) ? pin_class[pin_out_serial[port][i]] : -1;
    return -1;
  endfunction

  function automatic bit pin_in_reset(tb_frame frame, realtime lag_ns);
    foreach (pin_reset_from[i])
      if (pin_reset_from[i] <= frame.t_last + PIN_LIMIT_NS && pin_reset_until[i] >= frame.t_first - lag_ns)
        return 1;
    return 0;
  endfunction

  // Every class 0 frame of the test whose source port feeds this transmit
  // port. A frame that did not leave fails unless a clk_sram reset could
  // have held its lookup (lag_ns before its first byte to the limit after
  // its last). With lower set, no frame of another class may start on the
  // wire between a class 0 frame's last byte and its own start.
  function automatic void pin_check(int port, realtime lag_ns, bit lower);
    int source_port = (port < 4) ? port + 4 : port - 4;
    pin_carried = 0;
    pin_refused = 0;
    pin_excused = 0;
    pin_largest = 0;
    if (pin_fall[port].size() != pin_out_first[port].size())
      fail($sformatf("port %0d: %0d TX_CTL spans and %0d decoded frames", port,
                     pin_fall[port].size(), pin_out_first[port].size()));

    foreach (pin_class0[k]) begin
      tb_frame frame = pin_class0[k];
      int      out = -1, span, ahead;
      realtime leave, start, residence;
      if (frame.port != source_port) continue;
      foreach (pin_out_serial[port][i])
        if (pin_out_serial[port][i] == frame.serial) out = i;

      // Refused
      if (out < 0) begin
        pin_refused++;
        if (pin_in_reset(frame, lag_ns)) pin_excused++;
        else fail($sformatf("class 0 %s in at %0.1f ns did not leave on port %0d", frame.describe(),
                            frame.t_last, port));
        continue;
      end

      // Residence
      span = pin_span(port, pin_out_first[port][out], 0);
      if (span < 0) begin
        fail($sformatf("class 0 %s decoded on port %0d outside any TX_CTL span", frame.describe(), port));
        continue;
      end
      leave = pin_rise[port][span] + PIN_PREAMBLE_NS;
      if (pin_out_first[port][out] - leave > 8.0 || leave - pin_out_first[port][out] > 8.0)
        fail($sformatf("class 0 %s: DA decoded at %0.1f ns, TX_CTL rose at %0.1f ns", frame.describe(),
                       pin_out_first[port][out], pin_rise[port][span]));
      start  = frame.t_last;
      ahead = pin_span(port, frame.t_last, 1);
      if (ahead >= 0 && ahead != span) start = pin_fall[port][ahead] + PIN_GAP_NS;
      residence = leave - start;
      pin_carried++;
      if (residence > pin_largest) pin_largest = residence;
      if (residence >= PIN_LIMIT_NS)
        fail($sformatf("class 0 %s in at %0.1f ns, out at %0.1f ns on port %0d: residence %0.1f ns%s",
                       frame.describe(), frame.t_last, leave, port, residence,
                       ahead >= 0 ? $sformatf(" after the frame on the wire until %0.1f ns", start) : ""));

      // Lower classes started while it waited
      if (!lower) continue;
      for (int i = 0; i < span; i++) begin
        int cls;
        if (pin_rise[port][i] <= frame.t_last) continue;
        cls = pin_span_class(port, i);
        if (cls != 0)
          fail($sformatf("port %0d started a frame of class %0d at %0.1f ns, after the last byte of class 0 %s at %0.1f ns, which left at %0.1f ns",
                         port, cls, pin_rise[port][i], frame.describe(), frame.t_last, leave));
      end
    end
    note($sformatf("port %0d class 0 at the pins: %0d carried, %0d refused (%0d in reach of a clk_sram reset), largest residence %0.1f ns",
                   port, pin_carried, pin_refused, pin_excused, pin_largest));
  endfunction

  // Idle bytes ahead of a frame so that its last byte comes a given number
  // of byte times after the end of the frame before
  function automatic int pin_gap(tb_frame frame, int byte_times);
    return byte_times - (frame.data.size() + 4 + 8);
  endfunction

  // ==========================================================================
  // class0_behind
  // ==========================================================================
  // A 1,522-byte class 0 frame on an idle lane, then a 64-byte one of the
  // same stream whose last byte comes 325 to 1,087 byte times (2.6 to 8.7
  // us) after the long one's, while the long one is on N3. Pairs start 3,000
  // byte times (24 us) apart. Every frame must be carried, the short one
  // waiting only behind the long one.
  localparam int PAIR_BYTES = 3000;

  function automatic int pair_delay(int pair, int pairs);
    return 325 + (pairs > 1 ? (pair * 762 + (pairs - 1) / 2) / (pairs - 1) : 0);
  endfunction

  task automatic test_class0_behind();
    int      pairs = arg_int("pairs", 8);
    int      previous = 0;
    stream_t stream;
    logic [31:0] late;
    setup_card(64, 16, 16, CLASS_PCPS);
    stream = streams[stream_of_class(0, 0)];
    sb_allow_shed = 1;
    pin_begin();

    for (int pair = 0; pair < pairs; pair++) begin
      tb_frame first  = sb_frame(0, stream, 1522);
      tb_frame second = sb_frame(0, stream, 64);
      if (pair > 0) first.gap = pin_gap(first, PAIR_BYTES - previous);
      second.gap = pin_gap(second, pair_delay(pair, pairs));
      previous   = pair_delay(pair, pairs);
      pin_sent(first, 0);
      pin_sent(second, 0);
      sb_send(first);
      sb_send(second);
    end

    finish_traffic(40, 64);
    reg_read(port_reg(0, N6_DROPS + 4 * DROP_LATE), late);
    note($sformatf("N6 port 0 LATE count %0d", late));
    pin_check(4, 0.0, 0);
  endtask

  // ==========================================================================
  // uplink_class0_behind
  // ==========================================================================
  // The uplink twin: a G-PDU with a 1,518-byte inner frame, then one with a
  // 60-byte inner frame, both class 0, on N3 port 0, their last bytes as in
  // class0_behind, out on N6 port 0.
  task automatic test_uplink_class0_behind();
    int pairs    = arg_int("pairs", 8);
    int previous = 0;
    logic [31:0] late;
    ul_allow_shed = 1;
    ul_quiet_us   = 40;
    pin_begin();

    for (int pair = 0; pair < pairs; pair++) begin
      tb_frame first  = ul_gpdu(0, 0, 0, 1518);
      tb_frame second = ul_gpdu(0, 0, 0, 60);
      if (pair > 0) first.gap = pin_gap(first, PAIR_BYTES - previous);
      second.gap = pin_gap(second, pair_delay(pair, pairs));
      previous   = pair_delay(pair, pairs);
      pin_sent(first, 0);
      pin_sent(second, 0);
      ul_send(first);
      ul_send(second);
    end
    wait_sent();
    #20000;

    reg_read(port_reg(4, PORT_DROPS + 4 * DROP_LATE), late);
    note($sformatf("N3 port 0 LATE count %0d", late));
    pin_check(0, 0.0, 0);
  endtask

  // ==========================================================================
  // class0_lag
  // ==========================================================================
  // Every N3 ring is first loaded with 196-byte class 2 frames. Then every N6
  // port gets runts of 20 to 23 bytes before the FCS, each of which makes a
  // lookup, with a 64-byte class 0 frame after every seventh, all back to
  // back, while the host requests clk_sram resets one after another. A lane
  // stalled behind the table lags the wire, and no lower-class frame may
  // start on N3 once a class 0 frame's last byte is in. The lag is bounded
  // by the receive FIFO, 2,060 byte times, which also bounds how far back a
  // reset can reach to make a class 0 frame late.
  localparam realtime LAG_LIMIT_NS = 2060 * 8.0;

  function automatic int lag_draw(ref int state, input int count);
    state = state * 1103515245 + 12345;
    return int'((state >>> 16) & 32'h7FFF) % count;
  endfunction

  task automatic test_class0_lag();
    int      seed   = arg_int("seed", 1);
    int      lanes  = arg_int("lanes", long_run ? 4 : 2);
    int      fill   = arg_int("fill", 50);
    int      frames = arg_int("frames", long_run ? 160 : 96);
    int      state  = seed;
    int      burst  = arg_int("burst", 2);
    int      resets = 0;
    tb_frame class0_frames[$], last_frame[4];
    bit      done = 0;
    setup_card(64, 16, 16, CLASS_PCPS);
    spread_drift(seed);
    sb_allow_shed = 1;
    pin_begin();

    // Class 2 load, then runts and class 0 frames
    for (int i = 0; i < fill; i++)
      for (int lane = 0; lane < lanes; lane++) begin
        tb_frame frame = sb_frame(lane, streams[stream_of_class(2, (i + lane) % 8)], 196);
        pin_sent(frame, 2);
        sb_send(frame);
      end
    for (int i = 0; i < frames; i++)
      for (int lane = 0; lane < lanes; lane++) begin
        tb_frame frame;
        if (i % 8 == 7) begin
          frame = sb_frame(lane, streams[stream_of_class(0, (i / 8 + lane) % 8)], 64);
          pin_sent(frame, 0);
        end else begin
          frame = sb_frame(lane, streams[stream_of_class(3, (i + lane) % 8)], 24 + lag_draw(state, 4));
          pin_sent(frame, 3);
        end
        if (i % 8 == 7 && lane == 0) class0_frames.push_back(frame);
        last_frame[lane] = frame;
        sb_send(frame);
      end

    // One clk_sram reset request after the last byte of each class 0 frame
    // of lane 0, its delay stepped by 200 ns through one spacing of class 0
    // frames, so that the resets meet the next class 0 frame at every phase
    fork
      foreach (class0_frames[k]) begin
        while (class0_frames[k].t_last == 0) #100;
        #(200.0 * ((7 * k + 3 * seed) % 16));
        repeat (burst) reg_write(REG_RESET, 32'(1) << RESET_SRAM);
        resets += burst;
      end
      while (!done || domain_reset(1)) begin
        if (!domain_reset(1)) begin
          #10;
          continue;
        end
        pin_reset_from.push_back($realtime);
        while (domain_reset(1)) #10;
        pin_reset_until.push_back($realtime);
      end
      begin
        for (int lane = 0; lane < lanes; lane++)
          while (last_frame[lane].t_last == 0) #1000;
        done = 1;
      end
    join
    note($sformatf("%0d clk_sram reset requests during the runts, %0d resets seen", resets, pin_reset_from.size()));

    sb_drain(QUIET_US);
    sb_summary();
    for (int lane = 0; lane < lanes; lane++) begin
      logic [31:0] late;
      reg_read(port_reg(lane, N6_DROPS + 4 * DROP_LATE), late);
      note($sformatf("N6 port %0d LATE count %0d", lane, late));
      pin_check(4 + lane, LAG_LIMIT_NS, 1);
    end
  endtask
