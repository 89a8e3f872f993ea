// ============================================================================
// tb_tests_table_clear.svh : clk_sram reset inside the table clear
// ============================================================================

  // ==========================================================================
  // clear_sram_reset
  // ==========================================================================
`ifdef TB_CLEAR_WORDS
  localparam int CLEARED_WORDS = `TB_CLEAR_WORDS;
`else
  localparam int CLEARED_WORDS = 4096;
`endif

  localparam int          CLEAR_STREAMS    = 8;
  localparam int          CLEAR_SESSIONS   = 4;
  localparam int          CLEAR_FRAMES     = 12;
  localparam int          CLEAR_FIRST_SLOT = CLEARED_WORDS / 4 - 128;
  localparam logic [35:0] CLEAR_MARK       = 36'h0_0000_0A5A;

  // The old streams sit in the last way 0 slots that the clear reaches, so
  // the clear has not passed them wherever the clk_sram reset falls in it.
  // Keys are found through the model hash, and no two share a slot.
  logic [62:0] clear_keys[$];

  function automatic void clear_pick_keys();
    bit taken[int];
    clear_keys.delete();
    for (int i = 0; clear_keys.size() < CLEAR_STREAMS; i++) begin
      logic [47:0] da   = 48'h02_30_00_00_00_00 | 48'(i);
      logic [62:0] key  = stream_key(da, 12'(100 + i % 4), 3'(i));
      int          slot = tb_model_slot(longint'(key), 0);
      if (slot < CLEAR_FIRST_SLOT || slot >= CLEARED_WORDS / 4 || taken.exists(slot)) continue;
      taken[slot] = 1;
      clear_keys.push_back(key);
    end
  endfunction

  function automatic stream_t clear_stream(int index);
    stream_t     stream = make_stream(index, CLEAR_SESSIONS, CLEAR_SESSIONS);
    logic [62:0] key    = clear_keys[index];
    stream.da  = key[62:15];
    stream.vid = key[14:3];
    stream.pcp = key[2:0];
    stream.key = key;
    return stream;
  endfunction

  function automatic int clear_slot_address(int index);
    return tb_model_slot(longint'(clear_keys[index]), 0) << 2;
  endfunction

  // Every word of the cut clear outside a valid slot takes a marker with the
  // valid bit low, so the words the clear has not yet written can be told
  // from those it has.
  function automatic void clear_mark_words();
`ifndef TB_NO_SRAM
    for (int base = 0; base < CLEARED_WORDS; base += 4)
      if (!sram.memory[base + 1][27])
        for (int k = 0; k < 4; k++) begin
          sram.memory[base + k]  = CLEAR_MARK;
          sram.written[base + k] = 1'b1;
        end
`endif
  endfunction

  function automatic int clear_first_left();
`ifndef TB_NO_SRAM
    for (int address = 0; address < CLEARED_WORDS; address++)
      if (sram.memory[address] !== '0) return address;
`endif
    return CLEARED_WORDS;
  endfunction

  function automatic int clear_words_left();
    int count = 0;
`ifndef TB_NO_SRAM
    for (int address = 0; address < CLEARED_WORDS; address++)
      if (sram.memory[address] !== '0) count++;
`endif
    return count;
  endfunction

  task automatic clear_install_and_send();
    streams.delete();
    for (int i = 0; i < CLEAR_STREAMS; i++) begin
      streams.push_back(clear_stream(i));
      install_stream(i);
    end

`ifndef TB_NO_SRAM
    for (int i = 0; i < CLEAR_STREAMS; i++)
      if (sram.memory[clear_slot_address(i) + 1][27] !== 1'b1)
        fail($sformatf("stream %0d is not in way 0 slot %0d", i, clear_slot_address(i) >> 2));
`endif

    for (int i = 0; i < 2 * CLEAR_STREAMS; i++)
      sb_send_stream(i % 4, streams[i % CLEAR_STREAMS], 64 + 37 * (i % 5), 40);
    sb_drain(10);
    if (sb_forwarded.sum() != 2 * CLEAR_STREAMS)
      fail($sformatf("%0d of %0d frames forwarded before the card reset", sb_forwarded.sum(),
                     2 * CLEAR_STREAMS));
  endtask

  task automatic clear_round(string placement, int delay_ns);
    logic [31:0] status;
    realtime     released_at, requested_at, reset_at, ready_at;
    int          lowest_stream = CLEARED_WORDS;
    int          reach_requested, reach_reset, left;

    note($sformatf("%s placement, clk_sram reset requested %0d ns after the card reset", placement,
                   delay_ns));
    clear_install_and_send();
    for (int i = 0; i < CLEAR_STREAMS; i++)
      if (clear_slot_address(i) < lowest_stream) lowest_stream = clear_slot_address(i);

    // Card reset, then the clk_sram reset inside the clear
    clear_mark_words();
    card_rst_n = 0;
    #2000;
    card_rst_n = 1;
    tb_model_reset();
    sb_reset();
    while (domain_reset(1)) #1;
    released_at = $realtime;

    #(delay_ns);
    reg_read(REG_CMD_STATUS, status);
    if (status[CMD_TABLE_READY])
      fail($sformatf("%s: STATUS[9] reads 1 before the clk_sram reset, so the clear is not running",
                     placement));
    reg_write(REG_RESET, 32'(1) << RESET_SRAM);
    requested_at    = $realtime;
    reach_requested = clear_first_left();
    field_expect(REG_RESET, 32'(1) << RESET_SRAM, 32'(1) << RESET_SRAM,
                 {placement, ": RESET_REQUEST bit 1 after the write"});
    if (reach_requested >= lowest_stream)
      fail($sformatf("%s: the clear reached word %0d before the request, past the first old stream at %0d",
                     placement, reach_requested, lowest_stream));

    while (!domain_reset(1) && $realtime < requested_at + 1.0e6) #1;
    if (!domain_reset(1)) begin
      fail($sformatf("%s: no clk_sram reset within 1 ms of the request", placement));
      return;
    end
    reset_at    = $realtime;
    reach_reset = clear_first_left();
    while (domain_reset(1)) #1;

    // Table ready, and every word of the clear written by then
    do begin
      #1000;
      reg_read(REG_CMD_STATUS, status);
      if ($realtime > reset_at + ready_timeout_us * 1000.0) begin
        fail($sformatf("%s: stream table not ready", placement));
        return;
      end
    end while (!status[CMD_TABLE_READY]);
    ready_at = $realtime;
    left     = clear_words_left();
    note($sformatf("%s: request at %0.2f us, clear at word %0d, clk_sram reset at %0.2f us with the clear at word %0d, STATUS[9] 1 at %0.2f us, %0d words left",
                   placement, (requested_at - released_at) / 1000.0, reach_requested,
                   (reset_at - released_at) / 1000.0, reach_reset, (ready_at - released_at) / 1000.0,
                   left));
    if (left != 0)
      fail($sformatf("%s: %0d of %0d words of the table clear not written when STATUS[9] reads 1, from word %0d",
                     placement, left, CLEARED_WORDS, clear_first_left()));

    // Frames of the old streams, none installed
    configure_card(CLEAR_SESSIONS, CLEAR_SESSIONS);
    sb_read_sequences();
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < CLEAR_FRAMES; i++)
        sb_send_stream(lane, streams[(4 * lane + i) % CLEAR_STREAMS], 64 + 29 * (i % 4), 40);
    sb_drain(10);
    sb_check_port_counters();
    sb_summary();

    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] misses, sent;
      reg_read(port_reg(lane, N6_DROPS + 4 * DROP_MISS), misses);
      reg_read(port_reg(4 + lane, PORT_TX_FRAMES), sent);
      if (misses != CLEAR_FRAMES || sent != 0)
        fail($sformatf("%s: lane %0d counts %0d MISS of %0d frames and sends %0d on N3", placement,
                       lane, misses, CLEAR_FRAMES, sent));
    end
  endtask

  task automatic test_clear_sram_reset();
    string placements[3] = '{"early", "middle", "late"};
    int    delays[3]     = '{2000, 10000, 18000};
`ifdef TB_NO_TAP
    fail("the test watches rst_sram and needs the testbench taps");
    return;
`endif
`ifndef TB_CLEAR_WORDS
    fail("the test places its streams inside the cut table clear of TB_CLEAR_WORDS");
    return;
`endif
`ifdef TB_NO_SRAM
    fail("the test reads the table words from the SRAM model");
    return;
`endif
    clear_pick_keys();
    setup_card(0, CLEAR_SESSIONS, CLEAR_SESSIONS);
    spread_drift(6);
    foreach (placements[i]) clear_round(placements[i], delays[i]);
  endtask
