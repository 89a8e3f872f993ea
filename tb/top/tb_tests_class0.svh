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

  // Class 0 frames that the test judges itself when refused
  bit      pin_may_refuse[int];

  // Results of the last check, with the residence of each carried frame
  int      pin_carried;
  int      pin_refused;
  int      pin_excused;
  realtime pin_largest;
  realtime pin_residence[int];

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
    pin_may_refuse.delete();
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

  // TX_CTL span of a frame decoded on a port, or -1
  function automatic int pin_out_span(int port, int serial);
    foreach (pin_out_serial[port][i])
      if (pin_out_serial[port][i] == serial) return pin_span(port, pin_out_first[port][i], 0);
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
    pin_residence.delete();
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
        else if (!pin_may_refuse.exists(frame.serial))
          fail($sformatf("class 0 %s in at %0.1f ns did not leave on port %0d", frame.describe(),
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
      start = frame.t_last;
      ahead = pin_span(port, frame.t_last, 1);
      if (ahead >= 0 && ahead != span) start = pin_fall[port][ahead] + PIN_GAP_NS;
      residence = leave - start;
      pin_residence[frame.serial] = residence;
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
  // class0_onwire and uplink_class0_onwire
  // ==========================================================================
  // A 1,522-byte class 0 frame, g idle bytes, a 64-byte frame of the same
  // stream and 20 us of idle, for g from 12 to 75, on lane 1 alone or with
  // +lanes=4 on every lane, each with a stream and meter of its own. The
  // uplink sends G-PDUs of one class 0 flow with inner frames of 1,518 and
  // 14 bytes, the flow of session n on lane n. The short frame's last byte
  // on RXD (B) moves across the long frame's first preamble byte on TXD
  // (A). A short frame ending after A waits only behind the frame on the
  // wire, so it must be carried. One ending before A waits behind the whole
  // long frame, far over the limit, so it must be refused.
  localparam int ONWIRE_IDLE = 2500;

  // An RXD byte and a TXD byte of unrelated 125 MHz clocks can be ordered
  // only to within about a byte time each way. A short frame refused within
  // three byte times after A is therefore reported and not failed.
  localparam realtime ONWIRE_MARGIN_NS = 24.0;

  // Gaps run in the short set as well as every third one. On the downlink B
  // passes A near g = 20. On the uplink B lies about 260 ns after A at
  // g = 12, so the smallest gaps come nearest.
  localparam int ONWIRE_NEAR_FIRST = 18;
  localparam int ONWIRE_NEAR_LAST  = 23;
  localparam int UPLINK_NEAR_FIRST = 12;
  localparam int UPLINK_NEAR_LAST  = 14;

  tb_frame onwire_long  [4][$];
  tb_frame onwire_short [4][$];
  int      onwire_gaps  [$];

  function automatic bit onwire_every_lane();
    return arg_int("lanes", long_run ? 4 : 1) >= 4;
  endfunction

  function automatic bit onwire_lane(int lane);
    return onwire_every_lane() || lane == 1;
  endfunction

  // Every gap with +long, otherwise every third and those near the crossing
  function automatic void onwire_send(bit uplink);
    int near_first = uplink ? UPLINK_NEAR_FIRST : ONWIRE_NEAR_FIRST;
    int near_last  = uplink ? UPLINK_NEAR_LAST : ONWIRE_NEAR_LAST;
    onwire_gaps.delete();
    for (int gap = 12; gap <= 75; gap++)
      if (long_run || (gap - 12) % 3 == 0 || (gap >= near_first && gap <= near_last))
        onwire_gaps.push_back(gap);

    for (int lane = 0; lane < 4; lane++) begin
      onwire_long[lane].delete();
      onwire_short[lane].delete();
      if (!onwire_lane(lane)) continue;
      foreach (onwire_gaps[i]) begin
        stream_t stream = streams[stream_of_class(0, onwire_every_lane() ? lane : 0)];
        tb_frame first  = uplink ? ul_gpdu(lane, lane, 0, 1518) : sb_frame(lane, stream, 1522);
        tb_frame second = uplink ? ul_gpdu(lane, lane, 0, 14, onwire_gaps[i]) :
                                   sb_frame(lane, stream, 64, onwire_gaps[i]);
        if (i > 0) first.gap = ONWIRE_IDLE;
        pin_sent(first, 0);
        pin_sent(second, 0);
        pin_may_refuse[second.serial] = 1;
        onwire_long[lane].push_back(first);
        onwire_short[lane].push_back(second);
        if (uplink) begin
          ul_send(first);
          ul_send(second);
        end else begin
          sb_send(first);
          sb_send(second);
        end
      end
    end
    note($sformatf("%0d pairs a lane, gaps %0d to %0d", onwire_gaps.size(), onwire_gaps[0],
                   onwire_gaps[$]));
  endfunction

  // One line per pair, then the rule after A and the LATE count
  function automatic void onwire_report(int lane, int port, logic [31:0] late);
    int pairs   = 0;
    int refused = 0;
    int counts[3][2];
    for (int side = 0; side < 3; side++) counts[side] = '{0, 0};

    foreach (onwire_long[lane][i]) begin
      tb_frame first   = onwire_long[lane][i];
      tb_frame second  = onwire_short[lane][i];
      int      span    = pin_out_span(port, first.serial);
      bit      carried = pin_residence.exists(second.serial);
      int      side;
      realtime after;
      if (!carried) refused++;
      if (span < 0) begin
        note($sformatf("port %0d g %2d: long frame refused, short frame %s", port, onwire_gaps[i],
                       carried ? "carried" : "refused"));
        continue;
      end

      pairs++;
      after = second.t_last - pin_rise[port][span];
      side  = (after < 0.0) ? 0 : (after < ONWIRE_MARGIN_NS) ? 1 : 2;
      counts[side][carried]++;
      note($sformatf("port %0d g %2d: B - A %7.1f ns, %s", port, onwire_gaps[i], after,
                     carried ? $sformatf("carried, residence %0.1f ns", pin_residence[second.serial]) :
                               "refused"));
      if (side == 2 && !carried)
        fail($sformatf("port %0d g %0d: short frame %0d ended %0.1f ns after the long frame's first preamble byte on TXD and was refused",
                       port, onwire_gaps[i], second.serial, after));
      if (side == 0 && carried)
        fail($sformatf("port %0d g %0d: short frame %0d ended %0.1f ns before the long frame's first preamble byte on TXD and was carried",
                       port, onwire_gaps[i], second.serial, -after));
    end

    note($sformatf("port %0d: %0d pairs, short frames carried and refused %0d and %0d before A, %0d and %0d within %0.0f ns after, %0d and %0d later, LATE count %0d",
                   port, pairs, counts[0][1], counts[0][0], counts[1][1], counts[1][0],
                   ONWIRE_MARGIN_NS, counts[2][1], counts[2][0], late));
    if (pairs == 0) fail($sformatf("port %0d: no long frame left", port));
    if (late != 32'(refused))
      fail($sformatf("port %0d: LATE count %0d for %0d refused short frames", port, late, refused));
  endfunction

  task automatic onwire_check(bit uplink);
    for (int lane = 0; lane < 4; lane++) begin
      int          port = uplink ? lane : 4 + lane;
      logic [31:0] late;
      if (!onwire_lane(lane)) continue;
      reg_read(port_reg(uplink ? 4 + lane : lane,
                        (uplink ? PORT_DROPS : N6_DROPS) + 4 * DROP_LATE), late);
      pin_check(port, 0.0, 0);
      onwire_report(lane, port, late);
    end
  endtask

  task automatic test_class0_onwire();
    int count = onwire_every_lane() ? 32 : 8;
    setup_card(count, 16, count, 8'h80);
    sb_allow_shed = 1;
    pin_begin();
    onwire_send(0);
    finish_traffic(40, count);
    onwire_check(0);
  endtask

  task automatic test_uplink_class0_onwire();
    ul_allow_shed = 1;
    ul_quiet_us   = 40;
    pin_begin();
    onwire_send(1);
    wait_sent();
    #20000;
    onwire_check(1);
  endtask

  // ==========================================================================
  // class0_onwire_burst
  // ==========================================================================
  // Bursts of four class 0 frames of one stream, 20 us apart so that each
  // starts on an idle port, on lane 1 alone or with +lanes=4 on every lane.
  // Frame 3's last byte on RXD (B) comes near the first preamble byte of
  // frame 1 on TXD (A), and frame 2 waits between them. With B three byte
  // times or more after A and frame 1 still on the wire, frame 3 waits
  // beyond frame 1 only for frame 2 and its own preamble (150 byte times,
  // 1,200 ns), so it must be carried. With frame 0 on the wire at B it
  // waits for frames 1 and 2 (2,336 ns), so a carried one fails the
  // residence check.
  localparam int BURST_FRAMES = 4;

  // Each burst moves B against A by a shift s of whole byte times. For s
  // below 0, frame 3 and then frame 2 carry up to six preamble bytes fewer
  // than seven (the receive MAC takes a preamble of one byte), and for s
  // above 0 frame 3 has s idle bytes more ahead of it. At s = 0 the burst is
  // four 64-byte frames back to back with 12-byte gaps.
  localparam int BURST_FIRST_SHIFT = -12;

  tb_frame burst_frames [4][$];
  int      burst_shifts [$];

  function automatic void burst_send();
    int rounds = arg_int("rounds", long_run ? 32 : 20);
    burst_shifts.delete();
    for (int round = 0; round < rounds; round++) burst_shifts.push_back(BURST_FIRST_SHIFT + round);

    for (int lane = 0; lane < 4; lane++) begin
      burst_frames[lane].delete();
      if (!onwire_lane(lane)) continue;
      foreach (burst_shifts[round])
        for (int i = 0; i < BURST_FRAMES; i++) begin
          int      shift  = burst_shifts[round];
          stream_t stream = streams[stream_of_class(0, onwire_every_lane() ? lane : 0)];
          tb_frame frame  = sb_frame(lane, stream, 64, (i == 3 && shift > 0) ? 12 + shift : 12);
          if (i == 0 && round > 0) frame.gap = ONWIRE_IDLE;
          if (i == 3 && shift < 0) frame.preamble = 7 - ((shift > -6) ? -shift : 6);
          if (i == 2 && shift < -6) frame.preamble = 7 - (-6 - shift);
          pin_sent(frame, 0);
          if (i == 3) pin_may_refuse[frame.serial] = 1;
          burst_frames[lane].push_back(frame);
          sb_send(frame);
        end
    end
    note($sformatf("%0d bursts a lane, shifts %0d to %0d byte times", burst_shifts.size(),
                   burst_shifts[0], burst_shifts[$]));
  endfunction

  // One line per burst, then the rule for frame 3 and the LATE count
  function automatic void burst_report(int lane, int port, logic [31:0] late);
    int counts[2][2];
    counts[0] = '{0, 0};
    counts[1] = '{0, 0};

    foreach (burst_shifts[round]) begin
      int      base    = BURST_FRAMES * round;
      tb_frame last    = burst_frames[lane][base + 3];
      int      span    = pin_out_span(port, burst_frames[lane][base + 1].serial);
      int      current = pin_span(port, last.t_last, 1);
      bit      carried = pin_residence.exists(last.serial);
      string   ahead   = (current < 0) ? "no frame" : "another frame";
      bit      due;
      realtime lead;
      if (span < 0) begin
        note($sformatf("port %0d shift %3d: frame 1 refused, frame 3 %s", port, burst_shifts[round],
                       carried ? "carried" : "refused"));
        continue;
      end

      for (int k = 0; k < BURST_FRAMES; k++)
        if (current >= 0 && pin_out_span(port, burst_frames[lane][base + k].serial) == current)
          ahead = $sformatf("frame %0d", k);
      lead = last.t_last - pin_rise[port][span];
      due  = (current == span) && lead >= ONWIRE_MARGIN_NS;
      counts[due][carried]++;
      note($sformatf("port %0d shift %3d: B - A %7.1f ns, %s on the wire at B, frame 3 %s", port,
                     burst_shifts[round], lead, ahead,
                     carried ? $sformatf("carried, residence %0.1f ns", pin_residence[last.serial]) :
                               "refused"));
      if (due && !carried)
        fail($sformatf("port %0d shift %0d: frame 3 (%0d) ended %0.1f ns after frame 1 started on TXD, with frame 1 on the wire, and was refused",
                       port, burst_shifts[round], last.serial, lead));
    end

    note($sformatf("port %0d: frame 3 carried and refused %0d and %0d with frame 1 on the wire from %0.0f ns or more before B, %0d and %0d otherwise, LATE count %0d",
                   port, counts[1][1], counts[1][0], ONWIRE_MARGIN_NS, counts[0][1], counts[0][0],
                   late));
    if (counts[1][0] + counts[1][1] == 0)
      fail($sformatf("port %0d: no burst had frame 1 on the wire from %0.0f ns or more before frame 3 ended",
                     port, ONWIRE_MARGIN_NS));
    if (late != 32'(pin_refused))
      fail($sformatf("port %0d: LATE count %0d for %0d refused class 0 frames", port, late, pin_refused));
  endfunction

  task automatic test_class0_onwire_burst();
    int count = onwire_every_lane() ? 32 : 8;
    setup_card(count, 16, count, 8'h80);
    sb_allow_shed = 1;
    pin_begin();
    burst_send();
    finish_traffic(40, count);

    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] late;
      if (!onwire_lane(lane)) continue;
      reg_read(port_reg(lane, N6_DROPS + 4 * DROP_LATE), late);
      pin_check(4 + lane, 0.0, 0);
      burst_report(lane, 4 + lane, late);
    end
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
  // by the receive FIFO, 2,060 byte times, so a class 0 frame may be refused
  // as LATE only within that reach of a reset. A tail of the same traffic
  // follows once every lane is past that reach, and all of its class 0
  // frames must be carried.
  localparam realtime LAG_LIMIT_NS = 2060 * 8.0;

  function automatic int lag_draw(ref int state, input int count);
    state = state * 1103515245 + 12345;
    return int'((state >>> 16) & 32'h7FFF) % count;
  endfunction

  task automatic test_class0_lag();
    int first = arg_int("seed", 2);
    int seeds = arg_int("seeds", long_run ? 6 : 1);
    for (int seed = first; seed < first + seeds; seed++) lag_round(seed);
  endtask

  // Runts with a class 0 frame after every seventh, on every lane
  function automatic void lag_runts(int lanes, int frames, ref int state, ref tb_frame first_runt,
                                    ref tb_frame last_frame[4]);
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
        if (i == 0 && lane == 0) first_runt = frame;
        last_frame[lane] = frame;
        sb_send(frame);
      end
  endfunction

  task automatic lag_round(int seed);
    int      lanes  = arg_int("lanes", 4);
    int      fill   = arg_int("fill", 50);
    int      frames = arg_int("frames", 160);
    int      state  = seed;
    int      resets = 0;
    realtime last_write = 0;
    tb_frame first_runt, last_frame[4];
    bit      done = 0;
    note($sformatf("seed %0d", seed));

    // The table clear after a card reset is cut short in simulation, so the
    // streams of a round before are wiped from the SRAM model.
`ifndef TB_NO_SRAM
    for (int address = 0; address < TABLE_WORDS; address++) sram.memory[address] = '0;
`endif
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
    lag_runts(lanes, frames, state, first_runt, last_frame);

    // clk_sram resets requested back to back from the first runt on, each
    // write 0 to 200 ns after the one before, and the resets as the domain
    // sees them
    while (first_runt.t_first == 0) #100;
    fork
      while (!done) begin
        reg_write(REG_RESET, 32'(1) << RESET_SRAM);
        last_write = $realtime;
        resets++;
        #(100.0 * lag_draw(state, 3));
      end
      while (!done || $realtime < last_write + 3000.0) begin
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
    note($sformatf("%0d clk_sram reset requests during the runts, %0d resets seen", resets,
                   pin_reset_from.size()));

    // The same traffic once the lane is well past the last reset, where
    // every class 0 frame must be carried
    #(LAG_LIMIT_NS + 4000.0);
    lag_runts(lanes, 40, state, first_runt, last_frame);

    sb_drain(QUIET_US);
    sb_summary();
    for (int lane = 0; lane < lanes; lane++) begin
      logic [31:0] late;
      reg_read(port_reg(lane, N6_DROPS + 4 * DROP_LATE), late);
      note($sformatf("N6 port %0d LATE count %0d", lane, late));
      pin_check(4 + lane, LAG_LIMIT_NS, 1);
    end
  endtask
