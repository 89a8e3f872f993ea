// ============================================================================
// tb_tests_release.svh : receive domains released inside a frame
// ============================================================================

  // ==========================================================================
  // Release taps
  // ==========================================================================
  // Last release of each receive domain, the first RXC / 16 toggle edge
  // after each port was armed, and the last rise of card_rst_n
  realtime release_fell_at   [8];
  realtime release_toggle_at [8];
  realtime release_armed_at  [8];
  realtime card_rose_at = 0;

  always @(posedge card_rst_n) card_rose_at = $realtime;

`ifndef TB_NO_TAP
  for (genvar p = 0; p < 8; p++) begin : g_release_tap
    always @(negedge dut.g_rx[p].port.rst_rx) release_fell_at[p] = $realtime;

    always @(posedge dut.g_rx[p].port.divider[3] or negedge dut.g_rx[p].port.divider[3])
      if (release_toggle_at[p] < release_armed_at[p]) release_toggle_at[p] = $realtime;
  end
`endif

  // ==========================================================================
  // Frames and phases
  // ==========================================================================
  // The monitor counts its 9,000 clk_core cycles from the first toggle edge
  // that its synchronizer passes, and the receive domain's synchronizer adds
  // two RXC edges, so the release follows that edge by this much.
  localparam realtime RELEASE_AFTER_TOGGLE_NS = 100053.0;

  localparam int PHASE_PREAMBLE = 0;
  localparam int PHASE_HEADER   = 1;
  localparam int PHASE_PAYLOAD  = 2;
  localparam int PHASE_RUN      = 3;
  localparam int PHASE_RUN_END  = 4;
  localparam int PHASE_INNER    = 5;
  localparam int PHASE_FCS      = 6;

  localparam int RELEASE_N6       = 3;
  localparam int RELEASE_N3       = 4;
  localparam int RELEASE_AFTER    = 2;
  localparam int RELEASE_STREAMS  = 8;
  localparam int RELEASE_SESSIONS = 4;

  real     release_ppm [8] = '{-61.0, 37.5, -100.0, 88.0, 100.0, -12.5, 5.0, -91.0};
  tb_frame release_sent [8][$];
  int      release_aimed [8];
  realtime card_first_rise;
  realtime card_latency [8];

  function automatic string phase_name(int phase);
    case (phase)
      PHASE_PREAMBLE: return "preamble";
      PHASE_HEADER:   return "header";
      PHASE_PAYLOAD:  return "payload";
      PHASE_RUN:      return "run";
      PHASE_RUN_END:  return "end of the run";
      PHASE_INNER:    return "inner frame";
      default:        return "FCS";
    endcase
  endfunction

  function automatic string port_name(int port);
    return $sformatf("%s port %0d", (port < 4) ? "N6" : "N3", port % 4);
  endfunction

  // An N6 frame of a key that is never installed, or a G-PDU of the invalid
  // session, so that no outer frame leaves. Each carries a run and an inner
  // frame that would leave if taken: a frame of an installed stream, or a
  // G-PDU of a valid session and flow.
  function automatic tb_frame release_frame(int port, int wire_length, int gap);
    int      lane = port % 4;
    tb_frame frame, inner;
    if (port < 4) begin
      frame = sb_frame(lane, unknown_stream(64 + lane), wire_length, gap);
      inner = sb_frame(lane, streams[pick(streams.size())], 64);
    end else begin
      frame = ul_gpdu(lane, ul_invalid, 0, wire_length - 62, gap);
      inner = ul_gpdu(lane, pick(4), pick(4), 14);
    end
    embed_frame(frame, resets_run_at(frame), inner.data);
    return frame;
  endfunction

  // Bytes of each phase from the first DA byte, and the byte aimed at
  function automatic void phase_bytes(tb_frame frame, int phase, output int first,
                                      output int last, output int aim);
    int size   = frame.data.size();
    int run_at = resets_run_at(frame);
    int header = (frame.port < 4) ? 24 : 72;
    case (phase)
      PHASE_PREAMBLE: begin first = -8;                  last = -1;                      aim = -4; end
      PHASE_HEADER:   begin first = 0;                   last = header - 1;              aim = header / 2; end
      PHASE_PAYLOAD:  begin first = header;              last = run_at - 5;              aim = (header + run_at - 4) / 2; end
      PHASE_RUN:      begin first = run_at;              last = run_at + RESETS_RUN - 1; aim = run_at + RESETS_RUN / 2; end
      PHASE_RUN_END:  begin first = run_at;              last = run_at + RESETS_RUN - 1; aim = run_at + RESETS_RUN - 4; end
      PHASE_INNER:    begin first = run_at + RESETS_RUN; last = size - 1;                aim = (run_at + RESETS_RUN + size) / 2; end
      default:        begin first = size;                last = size + 3;                aim = size + 2; end
    endcase
  endfunction

  function automatic int release_byte(tb_frame frame, realtime at_time);
    return int'((at_time - frame.t_first) / 8.0) - RX_INPUT_BYTES;
  endfunction

  // ==========================================================================
  // Trains
  // ==========================================================================
  function automatic void train_start(int port, int wire_length);
    tb_frame frame = release_frame(port, wire_length, 12);
    release_sent[port].delete();
    release_sent[port].push_back(frame);
    phy_send(port, frame);
  endfunction

  // Equal frames follow the first back to back, and the gap ahead of the one
  // aimed at takes up the remainder. Byte slots are counted from the first
  // DA byte on the PHY's own drifting clock.
  task automatic train_aim(int port, int phase, realtime due, int trailing);
    tb_frame first  = release_sent[port][0];
    int      length = first.wire_length();
    int      period = length + 20;
    real     slot   = 8.0 * (1.0 + release_ppm[port] * 1.0e-6);
    int      low, high, aim, slots, aimed;

    while (first.t_first == 0) #4;
    phase_bytes(first, phase, low, high, aim);
    slots = int'((due - 8.0 * (aim + RX_INPUT_BYTES) - first.t_first) / slot);
    aimed = slots / period;
    if (aimed < 1) begin
      fail($sformatf("%s: the release is %0d byte times away, too close to aim at", port_name(port),
                     slots));
      aimed = 1;
    end
    for (int k = 1; k <= aimed + trailing; k++) begin
      tb_frame frame = release_frame(port, length, (k == aimed) ? 12 + slots - aimed * period : 12);
      release_sent[port].push_back(frame);
      phy_send(port, frame);
    end
    release_aimed[port] = aimed;
  endtask

  task automatic wait_release(int port, realtime since);
    realtime limit = since + 200000.0;
    while (release_fell_at[port] <= since && $realtime < limit) #200;
    if (release_fell_at[port] <= since)
      fail($sformatf("%s receive domain not released", port_name(port)));
  endtask

  function automatic void train_landing(int port, int phase, string cause);
    tb_frame frame = release_sent[port][release_aimed[port]];
    int      low, high, aim, at;
    phase_bytes(frame, phase, low, high, aim);
    at = release_byte(frame, release_fell_at[port]);
    note($sformatf("%s left the %s at byte %0d of a %0d-byte frame, aimed at %0d in its %s (bytes %0d to %0d)",
                   port_name(port), cause, at, frame.wire_length(), aim, phase_name(phase), low, high));
    if (at < low || at > high)
      fail($sformatf("%s left the %s at byte %0d, outside the %s", port_name(port), cause, at,
                     phase_name(phase)));
  endfunction

  // Frames whose preamble starts after the release are counted, a frame
  // whose preamble was under way may be, and a frame cut after its SFD never
  // is, nor anything inside it.
  function automatic void train_expect(int port, output int least, output int most,
                                       output longint least_bytes, output longint most_bytes);
    least       = 0;
    most        = 0;
    least_bytes = 0;
    most_bytes  = 0;
    foreach (release_sent[port][i]) begin
      tb_frame frame = release_sent[port][i];
      int      at;
      if (frame.t_first == 0) begin
        fail($sformatf("%s did not send %s", port_name(port), frame.describe()));
        continue;
      end
      at = release_byte(frame, release_fell_at[port]);
      if (at < -10) begin
        least++;
        least_bytes += frame.wire_length();
      end
      if (at < 2) begin
        most++;
        most_bytes += frame.wire_length();
      end
    end
  endfunction

  // The cut table clear leaves the streams of the first set-up past its
  // words, so the SRAM model loses them here as the full clear would lose
  // them. The SRAM controller is held in the card reset meanwhile.
  function automatic void release_clear_table();
`ifndef TB_NO_SRAM
    for (int address = CLEARED_WORDS; address < TABLE_WORDS; address++) sram.memory[address] = '0;
`endif
  endfunction

  // Receive counters from RX_FRAMES to CLOCK_LOSS against the train
  task automatic release_counters(int port, logic [31:0] earlier[$], int losses, string cause);
    logic [31:0] later[$];
    int          least, most, frames;
    longint      least_bytes, most_bytes, bytes;
    string       name = port_name(port);

    host.read_burst(port_reg(port, PORT_RX_FRAMES), 6, later);
    train_expect(port, least, most, least_bytes, most_bytes);
    frames = int'(later[0] - earlier[0]);
    bytes  = longint'(later[1] - earlier[1]);
    if (frames < least || frames > most)
      fail($sformatf("%s RX_FRAMES rose by %0d over the %s, %0d to %0d frames started after it",
                     name, frames, cause, least, most));
    else if (bytes != ((frames == least) ? least_bytes : most_bytes))
      fail($sformatf("%s RX_BYTES rose by %0d over the %s, %0d expected", name, bytes, cause,
                     (frames == least) ? least_bytes : most_bytes));
    if (later[2] != earlier[2])
      fail($sformatf("%s RX_ERRORS rose by %0d over the %s", name, later[2] - earlier[2], cause));
    if (later[3] != earlier[3])
      fail($sformatf("%s RX_RUNTS rose by %0d over the %s", name, later[3] - earlier[3], cause));
    if (later[4] != earlier[4])
      fail($sformatf("%s RX_OVERFLOW rose by %0d over the %s", name, later[4] - earlier[4], cause));
    if (int'(later[5] - earlier[5]) != losses)
      fail($sformatf("%s CLOCK_LOSS rose by %0d over the %s, %0d expected", name,
                     later[5] - earlier[5], cause, losses));
  endtask

  // Frames of installed streams and valid sessions on the released ports,
  // which must all leave, and nothing else
  task automatic release_probes(logic [7:0] ports, int count);
    logic [31:0] earlier[8][$], later[$];
    int          probe_bytes[8];

    for (int port = 0; port < 8; port++)
      if (ports[port]) host.read_burst(port_reg(port, PORT_RX_FRAMES), 2, earlier[port]);
    for (int k = 0; k < count; k++)
      for (int port = 0; port < 8; port++) begin
        int      lane = port % 4;
        tb_frame frame;
        if (!ports[port]) continue;
        if (port < 4) begin
          frame = sb_frame(lane, streams[lane + 4 * (k % 2)], 96 + 40 * k, 40);
          sb_send(frame);
        end else begin
          frame = ul_gpdu(lane, k % 4, k % 4, 60 + 40 * k, 40);
          ul_send(frame);
        end
        probe_bytes[port] += frame.wire_length();
      end
    sb_drain(20);

    for (int port = 0; port < 8; port++) begin
      int lane = port % 4;
      int forwarded;
      if (!ports[port]) continue;
      forwarded = (port < 4) ? sb_forwarded[lane] : ul_forwarded[lane];
      host.read_burst(port_reg(port, PORT_RX_FRAMES), 2, later);
      if (int'(later[0] - earlier[port][0]) != count || int'(later[1] - earlier[port][1]) != probe_bytes[port])
        fail($sformatf("%s receive counters rose by %0d frames and %0d bytes, %0d and %0d sent",
                       port_name(port), later[0] - earlier[port][0], later[1] - earlier[port][1],
                       count, probe_bytes[port]));
      if (forwarded != count)
        fail($sformatf("%s: %0d of %0d frames after the release forwarded", port_name(port),
                       forwarded, count));
    end
  endtask

  // ==========================================================================
  // Releases
  // ==========================================================================
  // Both receive clocks stop between frames and run again with a train
  // queued, and the release is aimed at a phase of one frame of each train
  task automatic release_clock_loss(int episode, int n6_wire, int n6_phase, int n3_wire,
                                    int n3_phase);
    int          ports[2]  = '{RELEASE_N6, RELEASE_N3};
    int          wires[2]  = '{n6_wire, n3_wire};
    int          phases[2] = '{n6_phase, n3_phase};
    logic [31:0] earlier[2][$];
    realtime     restart;

    foreach (ports[i]) host.read_burst(port_reg(ports[i], PORT_RX_FRAMES), 6, earlier[i]);
    fork
      phy_stop(RELEASE_N6);
      n3_stop(RELEASE_N3 - 4);
    join
    #5000;
    foreach (ports[i])
      field_expect(port_reg(ports[i], PORT_RX_STATUS), 1, 1,
                   $sformatf("%s RX_STATUS with its clock stopped", port_name(ports[i])));

    foreach (ports[i]) begin
      train_start(ports[i], wires[i]);
      release_armed_at[ports[i]] = $realtime;
    end
    restart = $realtime;
    phy_start(RELEASE_N6);
    n3_start(RELEASE_N3 - 4);
    foreach (ports[i]) begin
      while (release_toggle_at[ports[i]] < restart) #1;
      train_aim(ports[i], phases[i], release_toggle_at[ports[i]] + RELEASE_AFTER_TOGGLE_NS,
                RELEASE_AFTER);
    end

    foreach (ports[i]) wait_release(ports[i], restart);
    wait_sent();
    #1000;
    foreach (ports[i]) begin
      note($sformatf("%s released %0.1f ns after its first toggle edge", port_name(ports[i]),
                     release_fell_at[ports[i]] - release_toggle_at[ports[i]]));
      train_landing(ports[i], phases[i], $sformatf("clock loss %0d", episode));
      release_counters(ports[i], earlier[i], 1, "clock loss");
    end
  endtask

  // Every port receives a train through a card reset. card_rst_n rises on
  // the clk_core phase of the first card reset, which repeats every 200 ns,
  // so each release keeps the latency measured there.
  task automatic release_card_reset(int round);
    int          wire_sets[2][8]  = '{'{260, 330, 410, 190, 300, 480, 250, 350},
                                      '{420, 200, 300, 520, 400, 260, 600, 270}};
    int          phase_sets[2][8] = '{'{PHASE_RUN, PHASE_HEADER, PHASE_INNER, PHASE_PREAMBLE,
                                        PHASE_RUN_END, PHASE_PAYLOAD, PHASE_FCS, PHASE_RUN},
                                      '{PHASE_PAYLOAD, PHASE_RUN_END, PHASE_FCS, PHASE_RUN,
                                        PHASE_INNER, PHASE_RUN, PHASE_PREAMBLE, PHASE_HEADER}};
    logic [31:0] zero[$] = '{0, 0, 0, 0, 0, 0};
    realtime     rise;

    rise = card_first_rise + 200.0 * $ceil(($realtime + 8000.0 - card_first_rise) / 200.0);
    for (int port = 0; port < 8; port++) train_start(port, wire_sets[round][port]);
    for (int port = 0; port < 8; port++)
      train_aim(port, phase_sets[round][port], rise + card_latency[port], RELEASE_AFTER);

    // The PHY models ignore their reset pins, so the trains run on through
    // the card reset.
    #(rise - 2000.0 - $realtime);
    card_rst_n = 0;
    #2000;
    card_rst_n = 1;
    tb_model_reset();
    sb_reset();
    release_clear_table();
    for (int port = 0; port < 8; port++) wait_release(port, rise);
    wait_sent();
    wait_card_running();
    reg_expect(REG_ID, CARD_ID, "first access after the card reset");
    wait_table_ready();
    sb_read_sequences();

    for (int port = 0; port < 8; port++) begin
      train_landing(port, phase_sets[round][port], "card reset");
      release_counters(port, zero, 0, "card reset");
    end

    // Tables again, as far as the probes need them
    configure_card(RELEASE_SESSIONS, RELEASE_SESSIONS);
    streams.delete();
    for (int i = 0; i < RELEASE_STREAMS; i++) begin
      streams.push_back(make_stream(i, RELEASE_SESSIONS, RELEASE_SESSIONS));
      install_stream(i);
    end
    setup_uplink(RELEASE_SESSIONS);
    release_probes(8'hFF, 2);
    sb_summary();
    ul_summary();
  endtask

  // ==========================================================================
  // rx_release
  // ==========================================================================
  task automatic test_rx_release();
    int n6_wires[6]  = '{300, 420, 236, 600, 190, 1000};
    int n6_phases[6] = '{PHASE_RUN, PHASE_PAYLOAD, PHASE_PREAMBLE, PHASE_INNER, PHASE_FCS,
                         PHASE_RUN_END};
    int n3_wires[6]  = '{380, 300, 520, 260, 700, 450};
    int n3_phases[6] = '{PHASE_INNER, PHASE_RUN_END, PHASE_RUN, PHASE_HEADER, PHASE_PREAMBLE,
                         PHASE_PAYLOAD};
    int      episodes = long_run ? 6 : 3;
    int      rounds   = long_run ? 2 : 1;
    realtime earliest = 1.0e9, latest = 0;

`ifdef TB_NO_TAP
    fail("the receive domain taps are not built");
    return;
`endif
    setup_card(RELEASE_STREAMS, RELEASE_SESSIONS, RELEASE_SESSIONS);
    setup_uplink(RELEASE_SESSIONS);
    foreach (release_ppm[port]) phy_ppm(port, release_ppm[port]);
    card_first_rise = card_rose_at;
    foreach (card_latency[port]) begin
      card_latency[port] = release_fell_at[port] - card_rose_at;
      if (card_latency[port] < earliest) earliest = card_latency[port];
      if (card_latency[port] > latest) latest = card_latency[port];
    end
    note($sformatf("receive domains released %0.1f to %0.1f ns after card_rst_n rose", earliest,
                   latest));

    for (int episode = 0; episode < episodes; episode++)
      release_clock_loss(episode, n6_wires[episode], n6_phases[episode], n3_wires[episode],
                         n3_phases[episode]);
    release_probes((8'h01 << RELEASE_N6) | (8'h01 << RELEASE_N3), 2);
    sb_summary();
    ul_summary();

    for (int round = 0; round < rounds; round++) release_card_reset(round);
  endtask
