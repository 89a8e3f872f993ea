// ============================================================================
// tb_host.svh : card set-up and table access over quad-SPI
// ============================================================================

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic reg_write(logic [23:0] address, logic [31:0] data);
    host.write(address, data);
  endtask

  task automatic reg_read(logic [23:0] address, output logic [31:0] data);
    host.read(address, data);
  endtask

  task automatic reg_expect(logic [23:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    host.read(address, data);
    checks++;
    if (data !== expected)
      fail($sformatf("%s: register %06h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // ==========================================================================
  // Streams known to the testbench
  // ==========================================================================
  typedef struct {
    logic [47:0] da;
    logic [11:0] vid;
    logic [2:0]  pcp;
    logic [62:0] key;
    int          session;
    int          qf;
    int          meter;
    int          handle;
    bit          blocked;
    bit          installed;
  } stream_t;

  stream_t streams[$];

  // Streams of the last set-up placed by preload and through the host, and
  // the host insertions by the number of entries they moved
  int preloaded      = 0;
  int host_installed = 0;
  int insert_moves[32];

  localparam logic [47:0] SOURCE_MAC = 48'h02_5E_00_00_00_01;
  localparam int          PEERS_USED = 4;

  function automatic stream_t make_stream(int index, int sessions, int meters);
    stream_t stream;
    stream.da        = 48'h02_10_00_00_00_00 | 48'(index >> 3);
    stream.vid       = 12'(100 + (index >> 3) % 4);
    stream.pcp       = 3'(index);
    stream.key       = stream_key(stream.da, stream.vid, stream.pcp);
    stream.session   = index % sessions;
    stream.qf        = index % 4;
    stream.meter     = index % meters;
    stream.handle    = index;
    stream.blocked   = 0;
    stream.installed = 0;
    return stream;
  endfunction

  // A key that is never installed
  function automatic stream_t unknown_stream(int index);
    stream_t stream;
    stream.da        = 48'h02_EE_00_00_00_00 | 48'(index);
    stream.vid       = 12'd777;
    stream.pcp       = 3'(index);
    stream.key       = stream_key(stream.da, stream.vid, stream.pcp);
    stream.installed = 0;
    stream.handle    = -1;
    return stream;
  endfunction

  // ==========================================================================
  // Stream commands
  // ==========================================================================
  // Status word of the last command, with the moves of an insertion in [20:16]
  logic [31:0] command_status;

  task automatic stream_command(logic [3:0] opcode, logic [62:0] key, logic [31:0] fields,
                                int handle, output logic [3:0] result, input int timeout_us = 1000);
    logic [31:0] words[$];
    logic [31:0] status;
    realtime     limit = $realtime + timeout_us * 1000.0;

    words.push_back(key[31:0]);
    words.push_back({1'b0, key[62:32]});
    words.push_back(fields);
    words.push_back(32'(handle));
    words.push_back(32'(opcode));

    // A command given just after a clk_core or clk_sram reset ends at once
    // with NOT_READY and nothing done, so it is given again.
    do begin
      host.write_burst(REG_CMD_KEY_LO, words);
      do begin
        reg_read(REG_CMD_STATUS, status);
        if ($realtime > limit) begin
          fail($sformatf("stream command %0d on key %016h not done after %0d us", opcode, key,
                         timeout_us));
          result = 4'hF;
          return;
        end
      end while (status[CMD_BUSY] || status[3:0] == STATUS_BUSY);
    end while (status[3:0] == STATUS_NOT_READY);
    command_status = status;
    result         = status[3:0];
  endtask

  function automatic logic [31:0] stream_fields(stream_t stream);
    return (32'(stream.session) << FIELD_SESSION) | (32'(stream.qf) << FIELD_QF) |
           (32'(stream.meter) << FIELD_METER) | (32'(stream.blocked) << FIELD_BLOCKED);
  endfunction

  // An insertion cut by a clk_sram reset reads ABORTED where that is allowed,
  // and the stream is then looked for in the table to learn whether it went in.
  task automatic install_stream(int index, bit allow_abort = 0);
    stream_t     stream = streams[index];
    logic [3:0]  result;
    int          expected;
    bit          found;
    logic [31:0] fields;
    int          handle;
    stream_command(OP_INSERT, stream.key, stream_fields(stream), stream.handle, result);
    expected = tb_model_insert(longint'(stream.key), stream.session, stream.qf, stream.meter,
                               int'(stream.blocked), stream.handle);
    if (allow_abort && result == STATUS_ABORTED) begin
      read_stream(index, found, fields, handle);
      note($sformatf("insert of %016h aborted, stream %s", stream.key,
                     found ? "in the table" : "absent"));
      if (!found && expected == 0) void'(tb_model_delete(longint'(stream.key)));
      streams[index].installed = found;
      return;
    end
    if (result != insert_status(expected))
      fail($sformatf("insert of %016h gives status %0d, model %0d", stream.key, result, expected));
    if (result == STATUS_OK) begin
      int moves = int'(command_status[20:16]);
      if (moves != tb_model_last_moves())
        fail($sformatf("insert of %016h moved %0d entries, model %0d", stream.key, moves,
                       tb_model_last_moves()));
      insert_moves[moves]++;
    end
    streams[index].installed = (expected == 0);
  endtask

  task automatic read_stream(int index, output bit found, output logic [31:0] fields,
                             output int handle);
    logic [3:0]  result;
    logic [31:0] words[$];
    stream_command(OP_READ, streams[index].key, 0, 0, result);
    found  = (result == STATUS_OK);
    fields = 0;
    handle = -1;
    if (result != STATUS_OK && result != STATUS_NOT_FOUND)
      fail($sformatf("read of stream %0d gives status %0d", index, result));
    if (!found) return;
    host.read_burst(REG_CMD_RESULT_FIELDS, 2, words);
    fields = words[0];
    handle = int'(words[1]);
  endtask

  task automatic delete_stream(int index, int timeout_us = 1000);
    stream_t    stream = streams[index];
    logic [3:0] result;
    int         expected;
    stream_command(OP_DELETE, stream.key, 0, 0, result, timeout_us);
    expected = tb_model_delete(longint'(stream.key));
    if (result != (expected == 0 ? STATUS_OK : STATUS_NOT_FOUND))
      fail($sformatf("delete of %016h gives result %0d, model %0d", stream.key, result, expected));
    streams[index].installed = 0;
  endtask

  task automatic block_stream(int index, bit blocked, int timeout_us = 1000);
    stream_t    stream = streams[index];
    logic [3:0] result;
    int         expected;
    stream_command(blocked ? OP_BLOCK : OP_UNBLOCK, stream.key, 0, 0, result, timeout_us);
    expected = tb_model_block(longint'(stream.key), int'(blocked));
    if (result != (expected == 0 ? STATUS_OK : STATUS_NOT_FOUND))
      fail($sformatf("block of %016h gives result %0d, model %0d", stream.key, result, expected));
    streams[index].blocked = blocked;
  endtask

  task automatic stream_counters(int handle, output longint forwarded, output int dropped,
                                 output int reason);
    logic [3:0]  result;
    logic [31:0] words[$];
    stream_command(OP_COUNTER_READ, 0, 0, handle, result);
    if (result != STATUS_OK) fail($sformatf("counter read of handle %0d gives status %0d", handle, result));
    host.read_burst(REG_CMD_FORWARDED, 4, words);
    forwarded = {28'd0, words[1][3:0], words[0]};
    dropped   = int'(words[2]);
    reason    = int'(words[3][3:0]);
  endtask

  // ==========================================================================
  // Sessions, peers, ports and meters
  // ==========================================================================
  task automatic set_peer(int index, logic [31:0] ipv4, logic [47:0] mac);
    logic [31:0] words[$];
    logic [23:0] base = PEER_BASE + PEER_STRIDE * 24'(index);
    words.push_back({16'd0, mac[47:32]});
    words.push_back(mac[31:0]);
    host.write_burst(base + 4, words);
    reg_write(base, ipv4);
    tb_model_peer(index, int'(ipv4), longint'(mac));
  endtask

  // Words 0 to 6 of a session entry; word 0 commits and is written last
  function automatic void session_words(int index, bit valid, bit blocked, logic [19:0] teid_tag,
                                        logic [31:0] remote_teid, int peer, int ul_meter,
                                        logic [1:0] cls_base, ref logic [31:0] words[$]);
    words.delete();
    words.push_back(session_word0(valid, blocked, teid_tag));
    words.push_back(remote_teid);
    words.push_back(session_word2(8'(peer), 13'(ul_meter)));
    for (int k = 0; k < 4; k++)
      words.push_back(flow_word(1'b1, 6'(index * 4 + k + 1), cls_base + 2'(k), 6'(10 + k)));
  endfunction

  task automatic set_session(int index, bit valid, bit blocked, logic [19:0] teid_tag,
                             logic [31:0] remote_teid, int peer, int ul_meter,
                             logic [1:0] cls_base);
    logic [31:0] words[$];
    logic [31:0] word0;
    int          flows[4];
    logic [23:0] base = SESSION_BASE + SESSION_STRIDE * 24'(index);
    session_words(index, valid, blocked, teid_tag, remote_teid, peer, ul_meter, cls_base, words);
    for (int k = 0; k < 4; k++)
      flows[k] = model_flow(1'b1, 6'(index * 4 + k + 1), cls_base + 2'(k), 6'(10 + k));
    word0 = words.pop_front();
    host.write_burst(base + 4, words);
    reg_write(base, word0);
    tb_model_session(index, int'(valid), int'(blocked), int'(teid_tag), int'(remote_teid), peer,
                     ul_meter, flows[0], flows[1], flows[2], flows[3]);
  endtask

  // Sessions, peers and profile 0 as the standard set-up writes them
  function automatic void standard_session(int index, ref logic [31:0] words[$]);
    session_words(index, 1, 0, 20'(index * 7 + 1), 32'h1000_0000 + 32'(index), index % PEERS_USED,
                  index, 2'(index), words);
  endfunction

  function automatic logic [31:0] standard_peer_ipv4(int index);
    return 32'h0AC8_0000 + 32'(index);
  endfunction

  function automatic logic [47:0] standard_peer_mac(int index);
    return 48'h02_99_00_00_00_00 | 48'(index);
  endfunction

  task automatic set_profile(int index, int cir, int pir, int cbs, int pbs);
    logic [31:0] words[$];
    logic [23:0] base = PROFILE_BASE + PROFILE_STRIDE * 24'(index);
    words.push_back(32'(pir));
    words.push_back(32'(cbs));
    words.push_back(32'(pbs));
    host.write_burst(base + 4, words);
    reg_write(base, 32'(cir));
`ifdef TB_NO_TAP
    tb_model_profile(index, cir, pir, cbs, pbs);
`endif
  endtask

  // The model side of a meter write is taken from the meter tap, which sees
  // the time stamp the pipeline used.
  task automatic set_meter(int meter, int profile, int tc, int tp);
    logic [31:0] words[$];
    logic [23:0] base = METER_BASE + METER_STRIDE * 24'(meter);
    words.push_back(32'(tc));
    words.push_back(32'(tp));
    host.write_burst(base + 4, words);
    reg_write(base, 32'(profile));
`ifdef TB_NO_TAP
    tb_model_meter_write(meter, tc, tp, profile, 0);
`endif
  endtask

  localparam logic [31:0] N3_IPV4_BASE = 32'h0A03_0001;
  localparam logic [47:0] N3_MAC_BASE  = 48'h02_00_00_00_03_00;

  task automatic set_ports(logic [31:0] pcp_to_class = PCP_CLASS_RESET, int limit_ns = 2000);
    for (int lane = 0; lane < 4; lane++) begin
      logic [47:0] mac  = N3_MAC_BASE | 48'(lane);
      logic [31:0] ipv4 = N3_IPV4_BASE + 32'(lane);
      reg_write(port_reg(lane, N6_PCP_CLASS), pcp_to_class);
      reg_write(port_reg(4 + lane, N3_MAC_HI), {16'd0, mac[47:32]});
      reg_write(port_reg(4 + lane, N3_MAC_LO), mac[31:0]);
      reg_write(port_reg(4 + lane, N3_IPV4), ipv4);
      reg_write(port_reg(4 + lane, N3_C0_LIMIT), 32'(limit_ns));
      tb_model_port(lane, 0, 0, int'(pcp_to_class[15:0]), limit_ns, 1000);
      tb_model_port(4 + lane, longint'(mac), int'(ipv4), int'(pcp_to_class[15:0]), limit_ns, 1000);
    end
  endtask

  task automatic set_thresholds(int lane, int cls, int green, int yellow);
    reg_write(port_reg(4 + lane, N3_GREEN + 8 * cls), 32'(green));
    reg_write(port_reg(4 + lane, N3_YELLOW + 8 * cls), 32'(yellow));
  endtask

  // ==========================================================================
  // Card reset and standard set-up
  // ==========================================================================
  int ready_timeout_us = 30000;

  task automatic wait_card_running();
    realtime limit = $realtime + ready_timeout_us * 1000.0;
    while (led[0] !== 1'b1) begin
      if ($realtime > limit) begin
        fail($sformatf("card not running %0d us after reset", ready_timeout_us));
        return;
      end
      #1000;
    end
  endtask

  task automatic wait_table_ready();
    logic [31:0] state;
    realtime     limit = $realtime + ready_timeout_us * 1000.0;
    do begin
      reg_read(REG_CMD_STATUS, state);
      if ($realtime > limit) begin
        fail("stream table not ready");
        return;
      end
      if (!state[CMD_TABLE_READY]) #10000;
    end while (!state[CMD_TABLE_READY]);
  endtask

  // Card reset, then the first transaction reads the ID
  task automatic card_reset();
    card_rst_n = 0;
    #2000;
    card_rst_n = 1;
    tb_model_reset();
    sb_reset();
    wait_card_running();
    note("card running");
    reg_expect(REG_ID, CARD_ID, "first access after card reset");
    wait_table_ready();
    note("stream table ready");
    sb_read_sequences();
  endtask

  // Streams installed already blocked, which avoids the drain bound of a
  // block command
  int install_blocked[$];

  // ==========================================================================
  // Table preload
  // ==========================================================================
  // With +preload=N the first N streams of a set-up are placed by the model
  // alone and its table image is written into the SRAM model, because each
  // host insertion costs about 2.4 us of simulated time. The model places
  // every stream as the card does, so the card then holds what the same
  // insertions through the host would have left.
  localparam int TABLE_WORDS  = 'h80000;
  localparam int COUNTER_BASE = 'h80000;

  function automatic void preload_stream(int index);
    stream_t stream = streams[index];
    int      result = tb_model_insert(longint'(stream.key), stream.session, stream.qf,
                                      stream.meter, int'(stream.blocked), stream.handle);
    if (result != 0)
      fail($sformatf("model refuses preloaded stream %0d (%016h) with status %0d", index,
                     stream.key, result));
    streams[index].installed = (result == 0);
    preloaded++;
  endfunction

  // Every table word is written, the empty slots too, and both counter words
  // of each preloaded handle are cleared as an INSERT clears them. No SRAM
  // access is in flight, because nothing is sent before the table is set up.
  function automatic void preload_table();
`ifdef TB_NO_SRAM
    fail("the table preload needs the SRAM model");
`else
    for (int address = 0; address < TABLE_WORDS; address++) begin
      sram.memory[address]  = 36'(tb_model_sram_word(address));
      sram.written[address] = 1'b1;
    end
    foreach (streams[i])
      if (streams[i].installed)
        for (int word = 0; word < 2; word++) begin
          sram.memory[COUNTER_BASE + 2 * streams[i].handle + word]  = '0;
          sram.written[COUNTER_BASE + 2 * streams[i].handle + word] = 1'b1;
        end
`endif
  endfunction

  // Slots are compared by valid bit, and a valid slot word by word. A delete
  // clears only the valid bit of a slot, so the words of an empty slot are
  // free.
  function automatic void check_table_image();
`ifndef TB_NO_SRAM
    int differences = 0;
    for (int way = 0; way < 2; way++)
      for (int slot = 0; slot < 65536; slot++) begin
        int          base = (way << 18) | (slot << 2);
        logic [35:0] card_words[3], model_words[3];
        bit          card_valid, model_valid, same;
        for (int k = 0; k < 3; k++) begin
          card_words[k]  = sram.memory[base + k];
          model_words[k] = 36'(tb_model_sram_word(base + k));
        end
        card_valid  = (card_words[1][27] === 1'b1);
        model_valid = model_words[1][27];
        same        = (card_valid == model_valid);
        if (same && model_valid)
          for (int k = 0; k < 3; k++) same &= (card_words[k] === model_words[k]);
        if (!same) begin
          differences++;
          if (differences <= 4)
            fail($sformatf("table way %0d slot %0d holds %09h %09h %09h, model %09h %09h %09h", way,
                           slot, card_words[2], card_words[1], card_words[0], model_words[2],
                           model_words[1], model_words[0]));
        end
      end
    if (differences > 0) fail($sformatf("%0d table slots differ from the model", differences));
    else note($sformatf("table image matches the model, %0d streams", tb_model_table_size()));
`endif
  endfunction

  // Streams spread evenly over a range of indices are read back by OP_READ
  task automatic read_back_streams(int first, int count, int samples);
    int checked = 0;
    for (int n = 0; n < samples; n++) begin
      int          index = first + int'((longint'(n) * count) / samples);
      bit          found;
      logic [31:0] fields;
      int          handle;
      if (!streams[index].installed) continue;
      read_stream(index, found, fields, handle);
      if (!found || fields != stream_fields(streams[index]) || handle != streams[index].handle)
        fail($sformatf("stream %0d reads back found %0d, fields %08h handle %0d, installed %08h and %0d",
                       index, found, fields, handle, stream_fields(streams[index]),
                       streams[index].handle));
      checked++;
    end
    note($sformatf("%0d of streams %0d to %0d read back through the host", checked, first,
                   first + count - 1));
  endtask

  function automatic string moves_summary();
    string text = "";
    int    longest = 0;
    foreach (insert_moves[m])
      if (insert_moves[m] > 0) begin
        text    = {text, $sformatf(" %0d:%0d", m, insert_moves[m])};
        longest = m;
      end
    return $sformatf("host insertions by entries moved%s, longest chain %0d", text, longest);
  endfunction

  // Ports, peers, sessions, one generous profile and the given streams. Only
  // streams whose PCP is set in pcp_mask are installed, which saves the time
  // of streams that a test never sends.
  task automatic configure_card(int session_count = 16, int meter_count = 16);
    set_ports();
    for (int p = 0; p < PEERS_USED; p++) set_peer(p, standard_peer_ipv4(p), standard_peer_mac(p));
    for (int s = 0; s < session_count; s++)
      set_session(s, 1, 0, 20'(s * 7 + 1), 32'h1000_0000 + 32'(s), s % PEERS_USED, s, 2'(s));
    set_profile(0, 32000, 32000, 65535, 65535);
    for (int m = 0; m < meter_count; m++) set_meter(m, 0, 65535 << 8, 65535 << 8);
    note("ports, peers, sessions and meters set");
  endtask

  task automatic setup_card(int stream_count, int session_count = 16, int meter_count = 16,
                            logic [7:0] pcp_mask = 8'hFF);
    int preload;
    card_reset();
    configure_card(session_count, meter_count);

    // Streams, the first ones preloaded when asked for
    if (!$value$plusargs("preload=%d", preload)) preload = 0;
    preloaded      = 0;
    host_installed = 0;
    foreach (insert_moves[m]) insert_moves[m] = 0;
    streams.delete();
    for (int i = 0; i < stream_count; i++) begin
      streams.push_back(make_stream(i, session_count, meter_count));
      foreach (install_blocked[k])
        if (install_blocked[k] == i) streams[i].blocked = 1;
      if (!pcp_mask[streams[i].pcp]) continue;
      if (preloaded < preload) begin
        preload_stream(i);
        continue;
      end
      if (preloaded > 0 && host_installed == 0) preload_table();
      install_stream(i);
      host_installed++;
    end
    if (preloaded > 0 && host_installed == 0) preload_table();
    note($sformatf("%0d streams installed", stream_count / 8 * $countones(pcp_mask)));

    if (preloaded > 0) begin
      note($sformatf("%0d streams preloaded into the SRAM model, %0d installed through the host",
                     preloaded, host_installed));
      note(moves_summary());
      check_table_image();
      read_back_streams(0, stream_count, 48);
      if (host_installed > 0) read_back_streams(stream_count - host_installed, host_installed, 16);
    end
  endtask
