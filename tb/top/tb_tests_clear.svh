// ============================================================================
// tb_tests_clear.svh : register accesses inside the lanes' counter clear
// ============================================================================

`ifndef TB_NO_TAP
  // ==========================================================================
  // Clear probes
  // ==========================================================================
  // A lane access is logged in the cycle in which the lane's registers take
  // it, any other access in the cycle in which the register bus master sees
  // its acknowledge. Each entry keeps the lanes' clear state in the cycle the
  // request arrived and in the cycle it was served.
  typedef struct {
    bit          request;
    bit          access;
    bit          write;
    bit          clearing;
    int          sweep;
    logic [23:0] address;
  } clear_port_t;

  typedef struct {
    int          lane;
    logic [23:0] address;
    bit          write;
    int          arrived;
    int          served;
    int          sweep;
    bit          arrived_clearing;
    bit          served_clearing;
  } clear_access_t;

`define CLEAR_PORT(n) \
      n: begin \
        port.request  = `TB_LANE(n).regs.rb_req; \
        port.access   = `TB_LANE(n).regs.access; \
        port.write    = `TB_LANE(n).regs.rb_we; \
        port.clearing = `TB_LANE(n).regs.clearing; \
        port.sweep    = int'(`TB_LANE(n).regs.sweep); \
        port.address  = {`TB_LANE(n).regs.rb_addr, 2'b00}; \
      end

  function automatic clear_port_t clear_port(int lane);
    clear_port_t port = '{default: 0};
    case (lane)
      `CLEAR_PORT(0)
      `CLEAR_PORT(1)
      `CLEAR_PORT(2)
      `CLEAR_PORT(3)
      default: ;
    endcase
    return port;
  endfunction

`undef CLEAR_PORT

  clear_access_t clear_log[$];
  bit            clear_logging     = 0;
  int            clear_cycle       = 0;
  int            clear_release     = 0;
  realtime       clear_release_at  = 0;
  realtime       clear_reset_at    = 0;
  int            clear_ends        [4];
  bit            clear_core_before = 0;
  bit            clear_before      [4];
  bit            clear_requested   [4];
  bit            clear_bus_before  = 0;
  int            clear_arrived     [5];
  bit            clear_arrived_in  [5];

  // Messages count cycles from the first edge that samples rst_core low
  always @(posedge dut.clk_core) begin
    clear_port_t ports [4];
    bit          clearing;

    clear_cycle++;
    if (clear_core_before && !dut.rst_core) begin
      clear_release    = clear_cycle;
      clear_release_at = $realtime;
    end
    clear_core_before = dut.rst_core;

    // Lane registers
    clearing = 1;
    for (int lane = 0; lane < 4; lane++) begin
      ports[lane] = clear_port(lane);
      clearing &= ports[lane].clearing;
      if (clear_before[lane] && !ports[lane].clearing) clear_ends[lane] = clear_cycle;
      clear_before[lane] = ports[lane].clearing;
      if (ports[lane].request && !clear_requested[lane]) begin
        clear_arrived[lane]    = clear_cycle;
        clear_arrived_in[lane] = ports[lane].clearing;
      end
      clear_requested[lane] = ports[lane].request;
      if (clear_logging && ports[lane].access)
        clear_log.push_back('{lane, ports[lane].address, ports[lane].write, clear_arrived[lane],
                              clear_cycle, ports[lane].sweep, clear_arrived_in[lane],
                              ports[lane].clearing});
    end

    // Register bus master
    if (dut.bus_req && !clear_bus_before) begin
      clear_arrived[4]    = clear_cycle;
      clear_arrived_in[4] = clearing;
    end
    clear_bus_before = dut.bus_req;
    if (clear_logging && dut.bus_req && dut.bus_ack)
      clear_log.push_back('{-1, {dut.bus_addr, 2'b00}, dut.bus_we, clear_arrived[4], clear_cycle,
                            ports[0].sweep, clear_arrived_in[4], clearing});
  end

  // ==========================================================================
  // Placement checks
  // ==========================================================================
  // The first access of a lane, or of the master as lane -1, to an address
  // after the reset
  function automatic bit clear_find(int lane, logic [23:0] address, bit write, string what,
                                    output clear_access_t found);
    checks++;
    foreach (clear_log[i])
      if (clear_log[i].lane == lane && clear_log[i].address == address &&
          clear_log[i].write == write && clear_log[i].arrived >= clear_release) begin
        found = clear_log[i];
        return 1;
      end
    fail($sformatf("%s: no %s of %06h after the reset", what, write ? "write" : "read", address));
    return 0;
  endfunction

  function automatic string clear_where(clear_access_t found);
    int lane = found.lane < 0 ? 0 : found.lane;
    return $sformatf("%s of %06h arrived in cycle %0d and was served in cycle %0d at sweep %0d, the clear ending in cycle %0d",
                     found.write ? "write" : "read", found.address, found.arrived - clear_release,
                     found.served - clear_release, found.sweep, clear_ends[lane] - clear_release);
  endfunction

  string clear_places = "";

  function automatic void clear_place(clear_access_t found);
    clear_places = {clear_places, $sformatf(" %06h%s@%0d", found.address, found.write ? "w" : "r",
                                            found.sweep)};
  endfunction

  // Served while the lanes clear. A lane takes it in the cycle it arrives,
  // and any other unit gets it and answers it inside the clear.
  function automatic void clear_answered(int lane, logic [23:0] address, bit write, string what,
                                         int sweep = -1);
    clear_access_t found;
    if (!clear_find(lane, address, write, what, found)) return;
    clear_place(found);
    if (!found.arrived_clearing || !found.served_clearing ||
        (lane >= 0 && found.served != found.arrived) || (sweep >= 0 && found.sweep != sweep))
      fail($sformatf("%s: %s, expected to be answered inside the clear%s", what, clear_where(found),
                     sweep >= 0 ? $sformatf(" at sweep %0d", sweep) : ""));
  endfunction

  // A lane counter write arrives inside the clear and is taken in the first
  // cycle after it
  function automatic void clear_held(int lane, logic [23:0] address, string what);
    clear_access_t found;
    if (!clear_find(lane, address, 1, what, found)) return;
    clear_place(found);
    if (!found.arrived_clearing || found.served_clearing || found.served != clear_ends[lane])
      fail($sformatf("%s: %s, expected to arrive inside the clear and wait for its end", what,
                     clear_where(found)));
  endfunction

  // Reaches the register bus inside the clear, wherever it is then served
  function automatic void clear_arrived_inside(logic [23:0] address, bit write, string what);
    clear_access_t found;
    if (!clear_find(-1, address, write, what, found)) return;
    clear_place(found);
    if (!found.arrived_clearing)
      fail($sformatf("%s: %s, expected to arrive inside the clear", what, clear_where(found)));
  endfunction

  // An access held through the reset is issued by the master at the third
  // edge after rst_core falls, once its own synchronizer has seen the fall,
  // and seen by the bus from the next cycle
  localparam int CLEAR_FIRST_ISSUE = 3;

  function automatic void clear_first(logic [23:0] address, bit write, string what);
    clear_access_t found;
    if (!clear_find(-1, address, write, what, found)) return;
    if (found.arrived != clear_release + CLEAR_FIRST_ISSUE)
      fail($sformatf("%s: %s, expected to be issued in cycle %0d after the reset", what,
                     clear_where(found), CLEAR_FIRST_ISSUE));
  endfunction

  // ==========================================================================
  // Rounds
  // ==========================================================================
  // A held read starts so that its address reaches the card about 80 ns
  // before the reset ends. Its fetch then waits for the end, and its first
  // word still reaches the host in time. Timed accesses start CLEAR_PHASE_NS
  // after a clk_core edge, so that their crossings see the same phase every
  // time.
  localparam realtime CLEAR_READ_LEAD_NS = 230.0;
  localparam realtime CLEAR_PHASE_NS     = 3.0;
  localparam int      CLEAR_LAST_SWEEP   = COUNTER_CLEAR_CYCLES - 1;

  realtime clear_reset_ns    = 660.0;
  int      clear_read_cycles = -1;

  task automatic clear_edge(int cycle);
    do begin
      @(posedge dut.clk_core);
      #(CLEAR_PHASE_NS);
    end while (clear_cycle < cycle);
    if (clear_cycle != cycle)
      fail($sformatf("access to start in cycle %0d started in cycle %0d", cycle - clear_release,
                     clear_cycle - clear_release));
  endtask

  task automatic clear_reset_begin(string name);
    realtime limit = $realtime + 5000.0;
    note({"clk_core reset, ", name});
    clear_log.delete();
    clear_places  = "";
    clear_logging = 1;
    reg_write(REG_RESET, 32'(1) << RESET_CORE);
    while (dut.rst_core !== 1'b1) begin
      if ($realtime > limit) begin
        fail("clk_core reset not seen");
        return;
      end
      #1;
    end
    clear_reset_at = $realtime;
  endtask

  task automatic clear_reset_end();
    wait (clear_release_at > clear_reset_at);
    while (clear_cycle < clear_release + 2 * COUNTER_CLEAR_CYCLES) @(posedge dut.clk_core);
    wait (host.completed == host.issued);
    #500;
    clear_logging  = 0;
    clear_reset_ns = clear_release_at - clear_reset_at;
  endtask

  task automatic clear_held_read(logic [23:0] address, int count, output logic [31:0] words[$]);
    realtime start = clear_reset_at + clear_reset_ns - CLEAR_READ_LEAD_NS;
    if (start > $realtime) #(start - $realtime);
    host.read_burst(address, count, words);
  endtask

  // Cycles from an edge to the lane's take of a read started after it, on
  // an idle bus
  task automatic clear_measure_read(int lane, logic [23:0] address);
    clear_access_t found;
    logic [31:0]   value;
    int            start;
    clear_log.delete();
    clear_logging = 1;

    // The host keeps CS_N high for its own minimum first, which would delay
    // a start right behind another transaction
    wait (host.completed == host.issued);
    #(2 * QSPI_CS_HIGH_NS);
    clear_edge(clear_cycle + 1);
    start = clear_cycle;
    reg_read(address, value);
    clear_logging = 0;
    if (!clear_find(lane, address, 0, "read to time", found)) return;
    clear_read_cycles = found.served - start;
    note($sformatf("a lane takes a read %0d cycles after it starts", clear_read_cycles));
  endtask

  // ==========================================================================
  // Counter values
  // ==========================================================================
  function automatic bit clear_counter(int port, int word);
    if (word < 2) return 1;
    return port < 4 ? (word - 2 >= 1 && word - 2 <= N6_REASONS) : uplink_reason(word - 2);
  endfunction

  function automatic logic [31:0] clear_loaded(int port, int word);
    return 32'h5000_0000 + 32'(port) * 32'h0010_0000 + 32'(word) * 32'h0000_0101 + 32'd7;
  endfunction

  function automatic string clear_block(int port);
    return $sformatf("%s port %0d", port < 4 ? "N6" : "N3", port % 4);
  endfunction

  // Every counter of both blocks of a lane is loaded, so that a read of a
  // RAM word not yet swept would show it
  task automatic clear_preload(int lane);
    for (int block = 0; block < 2; block++) begin
      int          port = 4 * block + lane;
      logic [31:0] words[$];
      for (int w = 0; w < COUNTER_WORDS; w++) words.push_back(clear_loaded(port, w));
      host.write_burst(port_reg(port, PORT_TX_FRAMES), words);
      host.read_burst(port_reg(port, PORT_TX_FRAMES), COUNTER_WORDS, words);
      foreach (words[w]) begin
        logic [31:0] expected = clear_counter(port, w) ? clear_loaded(port, w) : 0;
        checks++;
        if (words[w] !== expected)
          fail($sformatf("%s counter %02h reads %08h after a load of %08h", clear_block(port),
                         PORT_TX_FRAMES + 24'(4 * w), words[w], expected));
      end
    end
  endtask

  // Counters of a lane after the clear: 0, or the value written in it
  task automatic clear_counters_expect(int lane, logic [23:0] written, logic [31:0] value,
                                       string when);
    for (int block = 0; block < 2; block++) begin
      int          port = 4 * block + lane;
      logic [31:0] words[$];
      host.read_burst(port_reg(port, PORT_TX_FRAMES), COUNTER_WORDS, words);
      foreach (words[w]) begin
        logic [23:0] address  = port_reg(port, PORT_TX_FRAMES + 24'(4 * w));
        logic [31:0] expected = (address == written) ? value : 0;
        checks++;
        if (words[w] !== expected)
          fail($sformatf("%s counter %02h reads %08h %s, expected %08h", clear_block(port),
                         PORT_TX_FRAMES + 24'(4 * w), words[w], when, expected));
      end
    end
  endtask

  task automatic clear_words_expect(logic [23:0] address, logic [31:0] words[$],
                                    logic [31:0] expected[$], string what);
    foreach (expected[i]) begin
      checks++;
      if (i >= words.size() || words[i] !== expected[i])
        fail($sformatf("%s: word %0d at %06h reads %08h, expected %08h", what, i,
                       address + 24'(4 * i), i < words.size() ? words[i] : 32'hxxxx_xxxx, expected[i]));
    end
  endtask

  function automatic void clear_summary(string name);
    note($sformatf("%s, served at address, direction and sweep:%s", name, clear_places));
  endfunction

  // ==========================================================================
  // counter_clear
  // ==========================================================================
  // YELLOW[3] and IDSEQ of N3 port 1 written through the reset, then its
  // TX_FRAMES arriving inside the clear
  task automatic clear_held_writes();
    localparam int LANE = 1;
    logic [23:0] yellow = port_reg(4 + LANE, N3_YELLOW + 24);
    logic [23:0] frames = port_reg(4 + LANE, PORT_TX_FRAMES);
    logic [31:0] words[$];

    clear_preload(LANE);
    clear_reset_begin("writes held through it");
    words = '{32'd555, 32'hFFFF_FFFF};
    host.write_burst(yellow, words);
    host.write(frames, 32'h0BAD_F00D);
    clear_reset_end();

    clear_first(yellow, 1, "YELLOW[3] written through the reset");
    clear_answered(LANE, yellow, 1, "YELLOW[3] written through the reset");
    clear_answered(LANE, port_reg(4 + LANE, N3_IDSEQ), 1, "IDSEQ written in the clear");
    clear_held(LANE, frames, "TX_FRAMES written in the clear");
    clear_summary("held writes");

    field_expect(yellow, '1, 555, "N3 port 1 YELLOW[3] written in the clear");
    field_expect(port_reg(4 + LANE, N3_IDSEQ), '1, 0, "N3 port 1 IDSEQ written in the clear");
    clear_counters_expect(LANE, frames, 32'h0BAD_F00D, "after TX_FRAMES was written in the clear");
  endtask

  // N3 drop counters of lane 1 whose RAM words are swept late in the clear
  task automatic clear_counter_reads();
    localparam int LANE = 1;
    logic [23:0] first = port_reg(4 + LANE, N3_DROPS + 4 * DROP_HEADER);
    logic [31:0] words[$];

    clear_preload(LANE);
    clear_reset_begin("N3 drop counters read as it ends");
    clear_held_read(first, 3, words);
    clear_reset_end();

    for (int i = 0; i < 3; i++)
      clear_answered(LANE, first + 24'(4 * i), 0, $sformatf("N3 port 1 DROP[%0d]", DROP_HEADER + i));
    clear_summary("drop counter reads");
    clear_words_expect(first, words, '{0, 0, 0}, "N3 port 1 drop counters read in the clear");
    clear_counters_expect(LANE, 0, 0, "after the clear");
  endtask

  task automatic clear_global_reads();
    logic [31:0] words[$];

    reg_write(REG_SCRATCH, 32'hC1EA_0005);
    clear_reset_begin("global registers read as it ends");
    clear_held_read(REG_ID, 3, words);
    clear_reset_end();

    for (int i = 0; i < 3; i++) clear_answered(-1, REG_ID + 24'(4 * i), 0, "global register");
    clear_summary("global register reads");
    clear_words_expect(REG_ID, words, '{CARD_ID, 32'h0001_0000, 32'hC1EA_0005},
                       "ID, VERSION and SCRATCH read in the clear");
  endtask

  task automatic clear_session_reads();
    localparam int SESSION = 3;
    logic [23:0] base = SESSION_BASE + SESSION_STRIDE * 24'(SESSION);
    logic [31:0] words[$], expected[$];

    clear_reset_begin("a session read as it ends");
    clear_held_read(base, 2, words);
    clear_reset_end();

    for (int i = 0; i < 2; i++) clear_answered(-1, base + 24'(4 * i), 0, "session word");
    clear_summary("session reads");
    standard_session(SESSION, expected);
    while (expected.size() > 2) void'(expected.pop_back());
    clear_words_expect(base, words, expected, "session 3 read in the clear");
  endtask

  task automatic clear_config_reads();
    localparam int LANE = 3;
    logic [23:0] base = port_reg(4 + LANE, N3_MAC_HI);
    logic [47:0] mac  = n3_mac(LANE);
    logic [31:0] words[$];

    clear_reset_begin("lane configuration read as it ends");
    clear_held_read(base, 3, words);
    clear_reset_end();

    for (int i = 0; i < 3; i++) clear_answered(LANE, base + 24'(4 * i), 0, "N3 port 3 configuration");
    clear_summary("configuration reads");
    clear_words_expect(base, words, '{{16'd0, mac[47:32]}, mac[31:0], n3_ipv4(LANE)},
                       "N3 port 3 MAC_HI, MAC_LO and IPV4 read in the clear");
  endtask

  // A meter commit held through the reset, then a read of the RAM word that
  // the sweep clears last, placed in the last cycle of the clear. Both
  // profiles have zero rates, so refreshes keep the buckets as written.
  task automatic clear_last_cycle();
    localparam int LANE   = 1;
    localparam int METER  = 100;
    logic [23:0] meter = METER_BASE + METER_STRIDE * 24'(METER);
    logic [23:0] bytes = port_reg(4 + LANE, PORT_TX_BYTES);
    logic [31:0] value, words[$];

    if (clear_read_cycles < 1 || clear_read_cycles > CLEAR_LAST_SWEEP) begin
      fail($sformatf("a read taken %0d cycles after its start cannot be placed in the clear",
                     clear_read_cycles));
      return;
    end
    set_profile(3, 0, 0, 4000, 8000);
    set_profile(4, 0, 0, 5000, 9000);
    set_meter(METER, 3, 111111, 222222);
    clear_preload(LANE);
    clear_reset_begin("a meter commit and a read in its last cycle");
    fork
      host.write(meter, 32'd4);
      begin
        wait (clear_release_at > clear_reset_at);
        clear_edge(clear_release + CLEAR_LAST_SWEEP + 1 - clear_read_cycles);
        reg_read(bytes, value);
      end
    join
    clear_reset_end();

    clear_first(meter, 1, "meter commit held through the reset");
    clear_answered(-1, meter, 1, "meter commit held through the reset");
    clear_answered(LANE, bytes, 0, "N3 port 1 TX_BYTES read in the last cycle", CLEAR_LAST_SWEEP);
    clear_summary("last cycle");
    checks++;
    if (value !== 0) fail($sformatf("N3 port 1 TX_BYTES reads %08h in the last cycle of the clear", value));
    host.read_burst(meter, 3, words);
    clear_words_expect(meter, words, '{4, 111111, 222222}, "meter 100 committed in the clear");
    clear_counters_expect(LANE, 0, 0, "after the clear");
  endtask

  // Receive counters of N6 port 1 made nonzero, then read as the reset ends
  task automatic clear_receive_reads();
    localparam int PORT = 1;
    logic [23:0] first = port_reg(PORT, PORT_RX_FRAMES);
    logic [31:0] words[$];
    tb_frame     frame;

    sb_read_sequences();
    for (int i = 0; i < 3; i++) sb_send_stream(PORT, streams[PORT + 4 * i], 200 + 100 * i, 40);
    frame = sb_frame(PORT, streams[PORT], 150, 40);
    frame.bad_fcs = 1;
    sb_send(frame);
    sb_drain(40);
    host.read_burst(first, 3, words);
    clear_words_expect(first, words, '{3, 900, 1}, "N6 port 1 receive counters before the reset");

    clear_reset_begin("receive counters read as it ends");
    clear_held_read(first, 3, words);
    clear_reset_end();

    for (int i = 0; i < 3; i++) clear_answered(-1, first + 24'(4 * i), 0, "N6 port 1 receive counter");
    clear_summary("receive counter reads");
    clear_words_expect(first, words, '{0, 0, 0}, "N6 port 1 receive counters read in the clear");
  endtask

  // A receive counter of N6 port 2 cleared through the reset, then its
  // lane's DROP[4] arriving inside the clear, and traffic after it
  task automatic clear_counter_write();
    localparam int          LANE   = 2;
    localparam logic [31:0] LOADED = 32'h7FFF_FFF0;
    logic [23:0] receive = port_reg(LANE, PORT_RX_FRAMES);
    logic [23:0] miss    = port_reg(LANE, N6_DROPS + 4 * DROP_MISS);
    int          lengths[4] = '{100, 200, 300, 400};
    logic [31:0] words[$];

    clear_preload(LANE);
    clear_reset_begin("a counter write arriving in the clear");
    host.write(receive, 32'hFFFF_FFFF);
    host.write(miss, LOADED);
    clear_reset_end();

    clear_first(receive, 1, "N6 port 2 RX_FRAMES written through the reset");
    clear_arrived_inside(receive, 1, "N6 port 2 RX_FRAMES written through the reset");
    clear_held(LANE, miss, "N6 port 2 DROP[4] written in the clear");
    clear_summary("counter writes");
    clear_counters_expect(LANE, miss, LOADED, "after DROP[4] was written in the clear");

    // Traffic after the clear, counted from 0 or from the written value
    sb_read_sequences();
    foreach (lengths[i]) sb_send_stream(LANE, streams[LANE + 4 * i], lengths[i], 40);
    for (int i = 0; i < 3; i++) sb_send_stream(LANE, unknown_stream(30 + i), 64, 40);
    for (int i = 0; i < 2; i++)
      phy_send(4 + LANE, make_tagged(n3_mac(LANE), SOURCE_MAC, 12'd5, 3'd0, 100 + 50 * i,
                                     5000000 + i, 4 + LANE));
    sb_drain(40);
    if (sb_forwarded[LANE] != 4) fail($sformatf("lane 2 forwarded %0d frames of 4", sb_forwarded[LANE]));

    for (int block = 0; block < 2; block++) begin
      int port = 4 * block + LANE;
      host.read_burst(port_reg(port, PORT_TX_FRAMES), COUNTER_WORDS, words);
      foreach (words[w]) begin
        logic [31:0] expected = 0;
        if (port == LANE && w == counter_word(N6_DROPS + 4 * DROP_MISS)) expected = LOADED + 3;
        if (port == 4 + LANE && w == counter_word(PORT_TX_FRAMES)) expected = 4;
        if (port == 4 + LANE && w == counter_word(PORT_TX_BYTES)) expected = 1000 + 4 * 58;
        if (port == 4 + LANE && w == counter_word(N3_DROPS + 4 * DROP_HEADER)) expected = 2;
        checks++;
        if (words[w] !== expected)
          fail($sformatf("%s counter %02h reads %08h after traffic, expected %08h", clear_block(port),
                         PORT_TX_FRAMES + 24'(4 * w), words[w], expected));
      end
    end
    host.read_burst(receive, 3, words);
    clear_words_expect(receive, words, '{7, 1000 + 3 * 64, 0}, "N6 port 2 receive counters after traffic");
    host.read_burst(port_reg(4 + LANE, PORT_RX_FRAMES), 3, words);
    clear_words_expect(port_reg(4 + LANE, PORT_RX_FRAMES), words, '{2, 250, 0},
                       "N3 port 2 receive counters after traffic");
  endtask
`endif

  task automatic test_counter_clear();
`ifdef TB_NO_TAP
    fail("counter_clear needs the lane probes");
`else
    setup_card(16);
    spread_drift(4);
    clear_measure_read(1, port_reg(5, PORT_TX_BYTES));

    clear_held_writes();
    clear_counter_reads();
    clear_global_reads();
    clear_session_reads();
    clear_config_reads();
    clear_last_cycle();
    clear_receive_reads();
    clear_counter_write();
    sb_summary();
`endif
  endtask
