// ============================================================================
// tb_stream_table.sv : stream table unit testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_stream_table;

  parameter int  SRAM_RD_LAT = 3;
  parameter int  CHAIN_MAX   = 16;
  parameter int  CLEAR_WORDS = 524288;
  parameter int  COMMANDS    = 300;
  parameter int  SEED        = 1;
  parameter int  MODEL_RD_LAT = SRAM_RD_LAT;
  parameter int  FILL_STREAMS = 0;
  parameter bit  CLEAR_CUTS   = 1'b0;

  `include "hash_consts.svh"

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  localparam real CORE_HALF_NS = 5.5556;
  localparam real SRAM_HALF_NS = 3.3333;

  logic clk_core = 1'b0;
  logic clk_sram = 1'b0;
  logic clk_sram_ph;
  logic rst_core = 1'b1;
  logic rst_sram = 1'b1;
  logic rst_card = 1'b1;

  always #(CORE_HALF_NS) clk_core = !clk_core;
  always #(SRAM_HALF_NS) clk_sram = !clk_sram;

  // 180 degrees
  assign clk_sram_ph = !clk_sram;

  // --------------------------------------------------------------------------
  // Device and SRAM
  // --------------------------------------------------------------------------
  logic [3:0]  lk_req_valid = '0;
  logic [3:0]  lk_req_ready;
  logic [62:0] lk_req_key [4] = '{default: '0};
  logic [3:0]  lk_rsp_valid, lk_rsp_hit, lk_rsp_blocked;
  logic [11:0] lk_rsp_session [4];
  logic [1:0]  lk_rsp_qf [4];
  logic [12:0] lk_rsp_meter [4];
  logic [14:0] lk_rsp_handle [4];
  logic [3:0]  cnt_valid = '0;
  logic [3:0]  cnt_ready;
  logic [14:0] cnt_handle [4] = '{default: '0};
  logic [3:0]  cnt_drop = '0;
  logic [3:0]  cnt_reason [4] = '{default: '0};
  logic        rb_req = 1'b0, rb_we = 1'b0, rb_ack;
  logic [23:2] rb_addr = '0;
  logic [31:0] rb_wdata = '0, rb_rdata;
  logic [15:0] drain_bound_us = 16'd3;
  logic        irq_refused, table_ready;
  logic        quiesce_req = 1'b0, quiesce_gnt;
  logic        clear_on_start = 1'b1;

  logic        sram_clk, sram_we_n, sram_ce_n, sram_oe_n, sram_adv_ld, sram_cen_n, sram_zz;
  logic [19:0] sram_a;
  logic [3:0]  sram_bw_n;
  wire  [35:0] sram_dq;

  stream_table #(
    .SRAM_RD_LAT(SRAM_RD_LAT), .CHAIN_MAX(CHAIN_MAX), .CLEAR_WORDS(CLEAR_WORDS)
  ) dut (
    .clk_core, .rst_core, .rst_card_core(rst_card), .clk_sram, .rst_sram, .clk_sram_ph,
    .lk_req_valid, .lk_req_ready, .lk_req_key,
    .lk_rsp_valid, .lk_rsp_hit, .lk_rsp_blocked, .lk_rsp_session, .lk_rsp_qf, .lk_rsp_meter,
    .lk_rsp_handle,
    .cnt_valid, .cnt_ready, .cnt_handle, .cnt_drop, .cnt_reason,
    .rb_req, .rb_we, .rb_addr, .rb_wdata, .rb_ack, .rb_rdata,
    .drain_bound_us, .irq_refused, .table_ready,
    .clear_on_start, .quiesce_req, .quiesce_gnt,
    .sram_clk, .sram_a, .sram_dq, .sram_bw_n, .sram_we_n, .sram_ce_n, .sram_oe_n,
    .sram_adv_ld, .sram_cen_n, .sram_zz
  );

  sram_nobl #(.SRAM_RD_LAT(MODEL_RD_LAT), .INIT(1'b0), .STOP(1'b0)) sram (
    .sram_clk, .sram_a, .sram_dq, .sram_bw_n, .sram_we_n, .sram_ce_n, .sram_oe_n,
    .sram_adv_ld, .sram_cen_n, .sram_zz
  );

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reference hash
  // --------------------------------------------------------------------------
  localparam logic [3:0] SBOX [16] = '{4'hC, 4'h5, 4'h6, 4'hB, 4'h9, 4'h0, 4'hA, 4'hD,
                                       4'h3, 4'hE, 4'hF, 4'h8, 4'h4, 4'h7, 4'h1, 4'h2};

  function automatic logic [15:0] slot_of(input logic [62:0] key, input bit way);
    logic [63:0] x, y;
    logic [63:0] constants [5];
    logic [15:0] slot;
    constants = '{HASH_RC0, HASH_RC1, HASH_RC2, HASH_RC3, HASH_RC4};
    x = {1'b1, key};
    for (int r = 0; r < HASH_ROUNDS; r++) begin
      x = x ^ constants[r];
      for (int i = 0; i < 16; i++) x[4*i +: 4] = SBOX[x[4*i +: 4]];
      y = '0;
      for (int i = 0; i < 64; i++) y[(i == 63) ? 63 : (16 * i) % 63] = x[i];
      x = y;
    end
    for (int j = 0; j < 16; j++) slot[j] = way ? ^(x & HASH_M1[64*j +: 64]) : ^(x & HASH_M0[64*j +: 64]);
    return slot;
  endfunction

  function automatic logic [62:0] random_key();
    return {$urandom, $urandom}[62:0];
  endfunction

  function automatic logic [62:0] key_on_slot(input bit way, input logic [15:0] slot);
    logic [62:0] key;
    do key = random_key(); while (slot_of(key, way) != slot);
    return key;
  endfunction

  // --------------------------------------------------------------------------
  // Reference model of the placement
  // --------------------------------------------------------------------------
  import "DPI-C" function void    table_model_start(input int chain_max, input int seed);
  import "DPI-C" function int     table_model_insert(input longint key, input int session, input int qf,
                                                     input int meter, input int blocked, input int handle,
                                                     output int moves);
  import "DPI-C" function int     table_model_insert_cut(input longint key, input int moves);
  import "DPI-C" function int     table_model_remove(input longint key);
  import "DPI-C" function longint table_model_word(input int address);
  import "DPI-C" function int     table_model_size();
  import "DPI-C" function int     table_model_copies();
  import "DPI-C" function longint table_model_key_on(input int way, input int slot, input int want_other);
  import "DPI-C" function void    table_model_twins(output longint first, output longint second);

  // The model follows every insert and delete while this is set
  bit model_on = 1'b0;
  int model_refused = 0;

  // --------------------------------------------------------------------------
  // Table model
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        present;
    logic        blocked;
    logic [11:0] session;
    logic [1:0]  qf;
    logic [12:0] meter;
    logic [14:0] handle;
  } entry_t;

  entry_t        installed [logic [62:0]];
  entry_t        changing  [logic [62:0]];
  logic [62:0]   known_keys [$];
  logic [62:0]   watched    [$];

  function automatic entry_t state_of(input logic [62:0] key);
    if (installed.exists(key)) return installed[key];
    return '0;
  endfunction

  function automatic entry_t next_of(input logic [62:0] key);
    if (changing.exists(key)) return changing[key];
    return state_of(key);
  endfunction

  function automatic bit same(input entry_t a, input entry_t b);
    if (!a.present && !b.present) return 1'b1;
    return a == b;
  endfunction

  // --------------------------------------------------------------------------
  // Lanes: lookups
  // --------------------------------------------------------------------------
  typedef struct {
    logic [62:0] key;
    entry_t      old_state;
    entry_t      new_state;
    time         issued;
    bit          reset_seen;
  } pending_t;

  pending_t    pending [4][$];
  int          lookup_gap  = 59;
  bit          lookups_on  = 1'b0;
  int          watch_share = 0;
  int unsigned lookups_done = 0;
  int unsigned reset_kept   = 0;
  int unsigned stall_cycles = 0;
  bit          measuring    = 1'b0;
  time         worst_latency = 0;
  int          gap_left [4] = '{0, 0, 0, 0};

  function automatic logic [62:0] pick_key();
    int roll;
    roll = $urandom_range(99);
    if (roll < watch_share && watched.size() > 0) return watched[$urandom_range(watched.size() - 1)];
    if (roll < 80 && known_keys.size() > 0) return known_keys[$urandom_range(known_keys.size() - 1)];
    return random_key();
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_lane
    always @(posedge clk_core) begin
      if (lk_req_valid[n] && lk_req_ready[n]) begin
        pending_t p;
        p.key        = lk_req_key[n];
        p.old_state  = state_of(lk_req_key[n]);
        p.new_state  = next_of(lk_req_key[n]);
        p.issued     = $time;
        p.reset_seen = 1'b0;
        pending[n].push_back(p);
        lk_req_valid[n] <= 1'b0;
        gap_left[n]     <= lookup_gap;
      end else if (lk_req_valid[n]) begin
        if (measuring) stall_cycles++;
      end else if (gap_left[n] > 0) begin
        gap_left[n] <= gap_left[n] - 1;
      end else if (lookups_on) begin
        lk_req_valid[n] <= 1'b1;
        lk_req_key[n]   <= pick_key();
      end

      // A lane is reset with clk_core only. Across a clk_sram reset it keeps
      // its request and waits for the answer to every lookup it has made.
      if (rst_core) begin
        pending[n].delete();
        lk_req_valid[n] <= 1'b0;
      end else if (dut.link_rst_core) begin
        foreach (pending[n][i]) pending[n][i].reset_seen = 1'b1;
      end

      if (lk_rsp_valid[n]) begin
        pending_t p;
        entry_t   seen, now_state, now_next;
        if (pending[n].size() == 0) begin
          check(1'b0, $sformatf("lane %0d response without request", n));
        end else begin
          p = pending[n].pop_front();
          seen.present = lk_rsp_hit[n];
          seen.blocked = lk_rsp_blocked[n];
          seen.session = lk_rsp_session[n];
          seen.qf      = lk_rsp_qf[n];
          seen.meter   = lk_rsp_meter[n];
          seen.handle  = lk_rsp_handle[n];
          now_state    = state_of(p.key);
          now_next     = next_of(p.key);
          if (p.reset_seen) reset_kept++;
          check(same(seen, p.old_state) || same(seen, p.new_state) || same(seen, now_state) ||
                same(seen, now_next),
                $sformatf("lane %0d key %h: got hit %0d h %0d, expected hit %0d h %0d",
                          n, p.key, seen.present, seen.handle, p.old_state.present, p.old_state.handle));
          if (measuring && $time - p.issued > worst_latency) worst_latency = $time - p.issued;
          lookups_done++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lanes: counter updates
  // --------------------------------------------------------------------------
  localparam int COUNTER_HANDLES = 8;

  longint unsigned forwarded [COUNTER_HANDLES];
  longint unsigned dropped   [COUNTER_HANDLES];
  logic [3:0]      reason_of [COUNTER_HANDLES];
  int              update_mode = 0;
  int              update_hot  = 3;

  initial begin
    for (int h = 0; h < COUNTER_HANDLES; h++) begin
      forwarded[h] = 0;
      dropped[h]   = 0;
      reason_of[h] = 4'(5 + h % 5);
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_count
    always @(posedge clk_core) begin
      if (cnt_valid[n] && cnt_ready[n]) begin
        if (cnt_drop[n]) dropped[cnt_handle[n]]++;
        else             forwarded[cnt_handle[n]]++;
        cnt_valid[n] <= 1'b0;
      end
      if (!(cnt_valid[n] && !cnt_ready[n]) && update_mode != 0 &&
          (update_mode == 2 || $urandom_range(29) == 0)) begin
        logic [14:0] h;
        h = (update_mode == 2) ? 15'(update_hot) : 15'($urandom_range(COUNTER_HANDLES - 1));
        cnt_valid[n]  <= 1'b1;
        cnt_handle[n] <= h;
        cnt_drop[n]   <= $urandom_range(1);
        cnt_reason[n] <= reason_of[h];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register access and commands
  // --------------------------------------------------------------------------
  localparam logic [7:0] KEY_LOW       = 8'h00;
  localparam logic [7:0] KEY_HIGH      = 8'h04;
  localparam logic [7:0] FIELDS        = 8'h08;
  localparam logic [7:0] HANDLE        = 8'h0C;
  localparam logic [7:0] COMMAND       = 8'h10;
  localparam logic [7:0] STATUS        = 8'h14;
  localparam logic [7:0] RESULT_FIELDS = 8'h18;
  localparam logic [7:0] RESULT_HANDLE = 8'h1C;
  localparam logic [7:0] FORWARD_LOW   = 8'h20;
  localparam logic [7:0] FORWARD_HIGH  = 8'h24;
  localparam logic [7:0] DROPPED       = 8'h28;
  localparam logic [7:0] DROP_REASON   = 8'h2C;
  localparam logic [7:0] REFUSED_COUNT = 8'h30;
  localparam logic [7:0] IRQ_STATUS    = 8'h34;

  localparam int OP_INSERT = 1, OP_DELETE = 2, OP_MODIFY = 3, OP_BLOCK = 4, OP_UNBLOCK = 5,
                 OP_READ = 6, OP_COUNTER_READ = 7, OP_COUNTER_CLEAR = 8;
  localparam int ST_BUSY = 1, ST_OK = 2, ST_EXISTS = 3, ST_NOT_FOUND = 4, ST_REFUSED = 5,
                 ST_ABORTED = 6;

  task automatic rb_access(input bit write, input logic [7:0] offset, input logic [31:0] data,
                           output logic [31:0] value);
    @(posedge clk_core);
    rb_req   <= 1'b1;
    rb_we    <= write;
    rb_addr  <= 22'((32'h100 + 32'(offset)) >> 2);
    rb_wdata <= data;
    do @(posedge clk_core); while (!rb_ack);
    value  = rb_rdata;
    rb_req <= 1'b0;
  endtask

  task automatic rb_write(input logic [7:0] offset, input logic [31:0] data);
    logic [31:0] unused;
    rb_access(1'b1, offset, data, unused);
  endtask

  task automatic rb_read(input logic [7:0] offset, output logic [31:0] value);
    rb_access(1'b0, offset, '0, value);
  endtask

  int          last_moves;
  logic [31:0] last_status;

  task automatic write_fields(input logic [62:0] key, input entry_t fields);
    rb_write(KEY_LOW, key[31:0]);
    rb_write(KEY_HIGH, {1'b0, key[62:32]});
    rb_write(FIELDS, {3'b0, fields.meter, fields.blocked, 1'b0, fields.qf, fields.session});
    rb_write(HANDLE, {17'b0, fields.handle});
  endtask

  task automatic command(input int opcode, input logic [62:0] key, input entry_t fields,
                         output int status, output time took);
    logic [31:0] value;
    time         start;
    write_fields(key, fields);
    start = $time;
    rb_write(COMMAND, 32'(opcode));
    do rb_read(STATUS, value); while (value[8]);
    took        = $time - start;
    status      = int'(value[3:0]);
    last_moves  = int'(value[20:16]);
    last_status = value;
  endtask

  function automatic entry_t random_fields(input int handle);
    entry_t e;
    e.present = 1'b1;
    e.blocked = 1'b0;
    e.session = 12'($urandom);
    e.qf      = 2'($urandom);
    e.meter   = 13'($urandom);
    e.handle  = 15'(handle);
    return e;
  endfunction

  function automatic entry_t entry_from(input logic [31:0] fields, input logic [31:0] handle);
    entry_t e;
    e.present = 1'b1;
    e.blocked = fields[15];
    e.session = fields[11:0];
    e.qf      = fields[13:12];
    e.meter   = fields[28:16];
    e.handle  = handle[14:0];
    return e;
  endfunction

  // Entry that a command leaves in place of the one it finds
  function automatic entry_t applied(input int opcode, input entry_t found, input entry_t fields);
    entry_t e;
    e = found;
    case (opcode)
      OP_INSERT:  e = fields;
      OP_DELETE:  e = '0;
      OP_MODIFY:  begin
        e.session = fields.session;
        e.qf      = fields.qf;
        e.meter   = fields.meter;
        e.handle  = fields.handle;
      end
      OP_BLOCK:   e.blocked = 1'b1;
      OP_UNBLOCK: e.blocked = 1'b0;
      default: ;
    endcase
    return e;
  endfunction

  function automatic int model_status(input int code);
    case (code)
      0:       return ST_OK;
      1:       return ST_EXISTS;
      2:       return ST_REFUSED;
      default: return ST_NOT_FOUND;
    endcase
  endfunction

  int next_handle = 64;

  task automatic insert(input logic [62:0] key, input int expect_status, input int expect_moves);
    entry_t e;
    int     status, model_says, model_moves;
    time    took;
    e = random_fields(next_handle);
    if (model_on) begin
      model_says = model_status(table_model_insert(key, int'(e.session), int'(e.qf), int'(e.meter),
                                                   int'(e.blocked), int'(e.handle), model_moves));
      if (model_says == ST_REFUSED) model_refused++;
    end
    if (!installed.exists(key)) changing[key] = e;
    command(OP_INSERT, key, e, status, took);
    changing.delete(key);
    if (expect_status >= 0)
      check(status == expect_status, $sformatf("insert %h status %0d, expected %0d", key, status, expect_status));
    if (expect_moves >= 0 && status == ST_OK)
      check(last_moves == expect_moves, $sformatf("insert %h moves %0d, expected %0d", key, last_moves, expect_moves));
    if (model_on) begin
      check(status == model_says, $sformatf("insert %h status %0d, model %0d", key, status, model_says));
      if (status == ST_OK)
        check(last_moves == model_moves, $sformatf("insert %h moves %0d, model %0d", key, last_moves, model_moves));
    end
    if (status == ST_OK) begin
      check(!installed.exists(key), $sformatf("insert %h accepted twice", key));
      installed[key] = e;
      known_keys.push_back(key);
      next_handle++;
    end else if (status == ST_EXISTS) begin
      check(installed.exists(key), $sformatf("insert %h reported present", key));
    end else if (status == ST_REFUSED) begin
      check(expect_status == ST_REFUSED || (model_on && model_says == ST_REFUSED),
            $sformatf("insert %h refused", key));
    end
  endtask

  task automatic change(input int opcode, input logic [62:0] key);
    entry_t e, changed;
    int     status;
    time    took;
    bit     was;
    was   = installed.exists(key);
    e     = random_fields(0);
    if (model_on && opcode == OP_DELETE) void'(table_model_remove(key));
    if (opcode == OP_MODIFY) e.handle = state_of(key).handle;
    changed = state_of(key);
    if (was) begin
      changed       = applied(opcode, changed, e);
      changing[key] = changed;
    end
    command(opcode, key, e, status, took);
    changing.delete(key);
    check(status == (was ? ST_OK : ST_NOT_FOUND),
          $sformatf("op %0d key %h status %0d", opcode, key, status));
    if (was && status == ST_OK) begin
      check(took >= time'(drain_bound_us) * 1000,
            $sformatf("op %0d done after %0t, before the drain bound", opcode, took));
      if (opcode == OP_DELETE) installed.delete(key);
      else                     installed[key] = changed;
    end
  endtask

  task automatic read_back(input logic [62:0] key);
    entry_t      e, seen;
    int          status;
    time         took;
    logic [31:0] fields, handle;
    e = '0;
    command(OP_READ, key, e, status, took);
    rb_read(RESULT_FIELDS, fields);
    rb_read(RESULT_HANDLE, handle);
    if (installed.exists(key)) begin
      seen = entry_from(fields, handle);
      check(status == ST_OK && seen == installed[key], $sformatf("read %h mismatch", key));
    end else begin
      check(status == ST_NOT_FOUND, $sformatf("read %h status %0d", key, status));
    end
  endtask

  task automatic counter_read(input int handle, output longint unsigned forward_count,
                              output longint unsigned drop_count, output logic [3:0] reason);
    entry_t      e;
    int          status;
    time         took;
    logic [31:0] low, high, drop, why;
    e        = '0;
    e.handle = 15'(handle);
    command(OP_COUNTER_READ, '0, e, status, took);
    check(status == ST_OK, "counter read status");
    rb_read(FORWARD_LOW, low);
    rb_read(FORWARD_HIGH, high);
    rb_read(DROPPED, drop);
    rb_read(DROP_REASON, why);
    forward_count = {high[3:0], low};
    drop_count    = drop;
    reason        = why[3:0];
  endtask

  task automatic counter_clear(input int handle);
    entry_t e;
    int     status;
    time    took;
    e        = '0;
    e.handle = 15'(handle);
    command(OP_COUNTER_CLEAR, '0, e, status, took);
    check(status == ST_OK, "counter clear status");
  endtask

  // --------------------------------------------------------------------------
  // Relocation scenarios
  // --------------------------------------------------------------------------
  // Chain A of K runs X at (0,h0 K), W at (1,h1 X), then a free (0,h0 W);
  // chain B runs Y at (1,h1 K) and Z at (0,h0 Y), so A wins with two moves.
  task automatic two_move_insert();
    logic [62:0] k, x, w, v, y, z;
    k = random_key();
    x = key_on_slot(1'b0, slot_of(k, 1'b0));
    w = key_on_slot(1'b1, slot_of(x, 1'b1));
    v = key_on_slot(1'b0, slot_of(w, 1'b0));
    y = key_on_slot(1'b1, slot_of(k, 1'b1));
    z = key_on_slot(1'b0, slot_of(y, 1'b0));
    insert(v, ST_OK, 0);
    insert(w, ST_OK, 0);
    change(OP_DELETE, v);
    insert(x, ST_OK, 0);
    insert(z, ST_OK, 0);
    insert(y, ST_OK, 0);
    watched = '{k, x, w, y, z};
    watch_share = 60;
    repeat (200) @(posedge clk_core);
    if (CHAIN_MAX >= 2) begin
      insert(k, ST_OK, 2);
    end else begin
      insert(k, ST_REFUSED, -1);
      check(irq_refused, "refused insertion raises the interrupt");
      rb_write(IRQ_STATUS, 32'd1);
      @(posedge clk_core);
      check(!irq_refused, "interrupt clears");
    end
    repeat (200) @(posedge clk_core);
    watch_share = 0;
    read_back(k);
    read_back(x);
    read_back(w);
  endtask

  task automatic one_move_insert();
    logic [62:0] k, x, y, z;
    k = random_key();
    x = key_on_slot(1'b0, slot_of(k, 1'b0));
    y = key_on_slot(1'b1, slot_of(k, 1'b1));
    z = key_on_slot(1'b0, slot_of(y, 1'b0));
    insert(x, ST_OK, 0);
    insert(z, ST_OK, 0);
    insert(y, ST_OK, 0);
    watched = '{k, x, y, z};
    watch_share = 60;
    insert(k, (CHAIN_MAX >= 1) ? ST_OK : ST_REFUSED, 1);
    repeat (100) @(posedge clk_core);
    watch_share = 0;
    read_back(x);
  endtask

  // --------------------------------------------------------------------------
  // Domain resets
  // --------------------------------------------------------------------------
  task automatic core_reset();
    logic [31:0] value;
    entry_t      e;
    int          status;
    time         took;
    repeat (37) @(posedge clk_core);
    rst_core <= 1'b1;
    repeat (5) @(posedge clk_core);
    rst_core <= 1'b0;

    // First cycle after the reset
    rb_read(STATUS, value);
    check(!value[8], "no command busy after a clk_core reset");
    do rb_read(STATUS, value); while (!value[9]);
    insert(random_key(), ST_OK, -1);
  endtask

  // The reset waits for the engine to reach a safe point
  task automatic quiesce_table();
    clear_on_start <= 1'b0;
    quiesce_req    <= 1'b1;
    wait (quiesce_gnt);
  endtask

  task automatic pulse_sram_reset();
    @(posedge clk_sram);
    rst_sram <= 1'b1;
    repeat (6) @(posedge clk_sram);
    rst_sram <= 1'b0;
    quiesce_req <= 1'b0;
  endtask

  task automatic quiesced_sram_reset(output int status);
    logic [31:0] value;
    quiesce_table();
    pulse_sram_reset();

    do rb_read(STATUS, value); while (value[8] || !value[9]);
    status = int'(value[3:0]);
  endtask

  task automatic sram_reset(input int delay);
    logic [62:0] key;
    entry_t      e, seen;
    logic [31:0] fields, handle;
    int          status;
    time         took;
    key = random_key();
    e   = random_fields(next_handle);
    changing[key] = e;
    write_fields(key, e);
    rb_write(COMMAND, 32'(OP_INSERT));
    repeat (delay) @(posedge clk_core);
    quiesced_sram_reset(status);
    check(status == ST_OK || status == 6, $sformatf("insert across a clk_sram reset ends with %0d", status));
    $display("clk_sram reset %0d cycles into an insertion: status %0d", delay, status);

    command(OP_READ, key, '0, status, took);
    if (status == ST_OK) begin
      rb_read(RESULT_FIELDS, fields);
      rb_read(RESULT_HANDLE, handle);
      seen = entry_from(fields, handle);
      check(seen == e, "entry written across the reset is whole");
      installed[key] = e;
      known_keys.push_back(key);
      next_handle++;
    end
    changing.delete(key);
  endtask

  // --------------------------------------------------------------------------
  // Copy left by a clk_sram reset, and the full table
  // --------------------------------------------------------------------------
  function automatic logic [19:0] slot_address(input bit way, input logic [15:0] slot);
    return {1'b0, way, slot, 2'd0};
  endfunction

  task automatic compare_table(input string when);
    int          differ;
    logic [35:0] expected;
    differ = 0;
    for (int address = 0; address < 'h80000; address++) begin
      if (address[1:0] == 2'd3) continue;
      expected = 36'(table_model_word(address));
      if (sram.memory[address] !== expected) begin
        differ++;
        if (differ <= 4) $display("%s: word %05h holds %09h, model %09h", when, address,
                                  sram.memory[address], expected);
      end
    end
    check(differ == 0, $sformatf("%s: %0d table words differ from the model", when, differ));
  endtask

  // The engine is quiesced once the first move has asked for its read, which
  // is the first table read after the counter words are cleared, so it stops
  // before the second move and the reset leaves the moved entry in both of
  // its slots.
  task automatic cut_insert(input logic [62:0] key);
    entry_t e;
    int     status;
    e = random_fields(next_handle);
    changing[key] = e;
    write_fields(key, e);
    fork
      rb_write(COMMAND, 32'(OP_INSERT));
      begin
        do @(posedge clk_sram); while (!dut.host_valid);
        do @(posedge clk_sram); while (!dut.maint_read_valid);
        quiesce_req <= 1'b1;
      end
    join
    quiesced_sram_reset(status);
    check(status == 6, $sformatf("insertion cut after its first move ends with %0d", status));
    void'(table_model_insert_cut(key, 1));
    changing.delete(key);
  endtask

  // Chain A of the cut key runs front at (0,c), copied at (1,b), then the
  // free (0,a), and chain B is longer, so the first move takes copied to
  // (0,a). Twin has the slots (0,a) and (1,b) of copied, so both of its
  // chains meet the copy at once.
  task automatic copy_and_reclaim();
    longint      first, second;
    logic [62:0] copied, twin, holder, front, cut;
    logic [15:0] home0, home1;

    table_model_twins(first, second);
    copied = 63'(first);
    twin   = 63'(second);
    home0  = slot_of(copied, 1'b0);
    home1  = slot_of(copied, 1'b1);

    holder = 63'(table_model_key_on(0, int'(home0), 0));
    insert(holder, ST_OK, 0);
    insert(copied, ST_OK, 0);
    change(OP_DELETE, holder);
    do front = 63'(table_model_key_on(1, int'(home1), 0)); while (slot_of(front, 1'b0) == home0);
    insert(front, ST_OK, 0);
    cut = 63'(table_model_key_on(0, int'(slot_of(front, 1'b0)), 2));

    watched = '{copied, twin, front, cut};
    watch_share = 60;
    cut_insert(cut);
    compare_table("after the cut insertion");
    check(table_model_copies() == 1, "the cut insertion leaves one entry in both ways");
    check(sram.memory[slot_address(1'b0, home0)] == copied[35:0] &&
          sram.memory[slot_address(1'b1, home1)] == copied[35:0] &&
          sram.memory[slot_address(1'b0, slot_of(front, 1'b0))] == front[35:0],
          "the first of two moves is made");
    $display("copy of %h left at (0,%h) and (1,%h) by a reset after the first of two moves",
             copied, home0, home1);
    read_back(copied);

    insert(twin, ST_OK, 1);
    $display("key %h on the same two slots inserted with %0d move", twin, last_moves);
    compare_table("after the twin insertion");
    check(table_model_copies() == 0, "the copy is reclaimed");
    insert(cut, -1, -1);
    read_back(copied);
    read_back(twin);
    repeat (200) @(posedge clk_core);
    watch_share = 0;
  endtask

  task automatic fill_sequence();
    model_on = 1'b1;
    table_model_start(CHAIN_MAX, SEED);
    while (installed.num() < FILL_STREAMS / 2) insert(random_key(), -1, -1);
    copy_and_reclaim();
    while (installed.num() < FILL_STREAMS) insert(random_key(), -1, -1);
    compare_table("full table");
    check(table_model_size() == installed.num(), "model holds the installed streams");
    for (int i = 0; i < 20; i++) read_back(known_keys[$urandom_range(known_keys.size() - 1)]);
    $display("filled to %0d streams, %0d insertions refused by the model and the table",
             installed.num(), model_refused);
  endtask

  // --------------------------------------------------------------------------
  // Commands cut by a domain reset
  // --------------------------------------------------------------------------
  // 16 osc_25 cycles of the reset controller, in clk_core cycles
  localparam int RESET_CYCLES = 58;

  localparam int AT_ISSUE = 0, AT_READ = 1, AT_WRITE = 2, AT_DRAIN = 3;

  function automatic string point_name(input int point);
    case (point)
      AT_ISSUE: return "issue";
      AT_READ:  return "home read";
      AT_WRITE: return "first write";
      default:  return "drain";
    endcase
  endfunction

  function automatic string op_name(input int opcode);
    case (opcode)
      OP_INSERT: return "INSERT";
      OP_DELETE: return "DELETE";
      OP_MODIFY: return "MODIFY";
      OP_BLOCK:  return "BLOCK";
      default:   return $sformatf("opcode %0d", opcode);
    endcase
  endfunction

  // Last SRAM write, to show that the writes of a cut command end inside the reset
  time last_sram_write = 0;
  int unsigned sram_writes_seen = 0;

  always @(posedge clk_sram) begin
    if (sram.writes != sram_writes_seen) begin
      sram_writes_seen = sram.writes;
      last_sram_write  = $time;
    end
  end

  // A key whose way 0 slot is free, so that its insertion moves nothing
  function automatic logic [62:0] free_key();
    logic [62:0] key;
    do key = random_key();
    while (installed.exists(key) || sram.memory[slot_address(1'b0, slot_of(key, 1'b0)) + 20'd1][27]);
    return key;
  endfunction

  // The bus is released as soon as the write is taken, so that a reset in
  // the next cycle does not find it still asserted.
  task automatic start_command(input int opcode, input logic [62:0] key, input entry_t fields);
    write_fields(key, fields);
    @(posedge clk_core);
    rb_req   <= 1'b1;
    rb_we    <= 1'b1;
    rb_addr  <= 22'((32'h100 + 32'(COMMAND)) >> 2);
    rb_wdata <= 32'(opcode);
    wait (dut.host.phase != 2'd0);
    rb_req <= 1'b0;
  endtask

  task automatic wait_point(input int point);
    case (point)
      AT_ISSUE: ;
      AT_READ: begin
        wait (dut.command_valid_sram);
        wait (dut.maint_read_valid);
      end
      AT_WRITE: begin
        wait (dut.command_valid_sram);
        wait (dut.maint_write_push);
      end
      default: wait (dut.host.phase == 2'd3);
    endcase
  endtask

  task automatic read_entry(input logic [62:0] key, output int status, output entry_t seen);
    logic [31:0] fields, handle;
    time         took;
    command(OP_READ, key, '0, status, took);
    seen = '0;
    if (status == ST_OK) begin
      rb_read(RESULT_FIELDS, fields);
      rb_read(RESULT_HANDLE, handle);
      seen = entry_from(fields, handle);
    end
  endtask

  task automatic wait_table_ready();
    logic [31:0] value;
    do rb_read(STATUS, value); while (!value[9]);
  endtask

  // A fresh key, installed unless the command is an INSERT, and the entry
  // that the command leaves
  task automatic prepare_cut(input int opcode, output logic [62:0] key, output entry_t fields,
                             output entry_t prior, output entry_t later);
    key = free_key();
    if (opcode != OP_INSERT) insert(key, ST_OK, 0);
    prior  = state_of(key);
    fields = random_fields(next_handle);
    later  = applied(opcode, prior, fields);
    changing[key] = later;
  endtask

  // The command is given once more, as a host does after ABORTED, and its
  // outcome follows from what READ found
  task automatic repeat_cut(input int opcode, input logic [62:0] key, input entry_t fields,
                            input entry_t later, input string what);
    int  status;
    time took;
    if (opcode != OP_INSERT || !installed.exists(key)) changing[key] = later;
    command(opcode, key, fields, status, took);
    changing.delete(key);
    case (opcode)
      OP_INSERT: check(status == (installed.exists(key) ? ST_EXISTS : ST_OK),
                       $sformatf("%s: repeated INSERT ends with %0d", what, status));
      OP_DELETE: check(status == (installed.exists(key) ? ST_OK : ST_NOT_FOUND),
                       $sformatf("%s: repeated DELETE ends with %0d", what, status));
      default:   check(status == ST_OK, $sformatf("%s: repeated %s ends with %0d", what,
                                                  op_name(opcode), status));
    endcase
    if (opcode != OP_INSERT && installed.exists(key))
      check(took >= time'(drain_bound_us) * 1000,
            $sformatf("%s: repeated command done after %0t, before the drain bound", what, took));
    if (status == ST_OK) begin
      if (later.present) installed[key] = later;
      else               installed.delete(key);
      if (opcode == OP_INSERT) begin
        known_keys.push_back(key);
        next_handle++;
      end
    end
    read_back(key);
  endtask

  // READ must find the entry expected, which the bench then takes as
  // installed, and the command is given again
  task automatic settle_cut(input int opcode, input logic [62:0] key, input entry_t fields,
                            input entry_t expected, input entry_t later, input string what);
    entry_t seen;
    int     status;
    wait_table_ready();
    read_entry(key, status, seen);
    check(same(seen, expected), $sformatf("%s: READ finds hit %0d handle %0d, expected hit %0d handle %0d",
                                          what, seen.present, seen.handle, expected.present,
                                          expected.handle));
    if (seen.present)
      check(status == ST_OK && last_status[25:24] != 2'b00,
            $sformatf("%s: READ STATUS %08h does not show the ways that hold the key", what, last_status));
    else
      check(status == ST_NOT_FOUND, $sformatf("%s: READ of an absent key ends with %0d", what, status));

    if (seen.present && !installed.exists(key)) begin
      known_keys.push_back(key);
      next_handle++;
    end
    if (seen.present) installed[key] = seen;
    else              installed.delete(key);
    changing.delete(key);
    repeat_cut(opcode, key, fields, later, what);
  endtask

  // A clk_core reset at one point of a command. The command reads ABORTED,
  // and READ finds the key as it was before the command if the engine had
  // not begun writing, and as the command leaves it otherwise.
  task automatic core_reset_cut(input int opcode, input int point, input int cycles);
    logic [62:0] key;
    entry_t      fields, prior, later;
    logic [31:0] value;
    time         cut_at, released;
    string       what;

    what = $sformatf("%s cut at its %s by a %0d-cycle clk_core reset", op_name(opcode),
                     point_name(point), cycles);
    prepare_cut(opcode, key, fields, prior, later);
    if (opcode != OP_INSERT && !prior.present) return;

    start_command(opcode, key, fields);
    wait_point(point);
    cut_at = $time;
    rst_core <= 1'b1;
    repeat (cycles) @(posedge clk_core);
    rst_core <= 1'b0;
    wait (!dut.link_rst_sram);
    released = $time;

    // First access after the reset, then every read until the table is ready
    rb_read(STATUS, value);
    check(!value[8] && value[7:0] == 8'(ST_ABORTED),
          $sformatf("%s: STATUS %08h in the first access after it", what, value));
    do begin
      rb_read(STATUS, value);
      check(value[3:0] == 4'(ST_ABORTED), $sformatf("%s: STATUS %08h before the next command", what, value));
    end while (!value[9]);

    if (point == AT_WRITE && cycles >= RESET_CYCLES) begin
      repeat (100) @(posedge clk_sram);
      check(last_sram_write < released,
            $sformatf("%s: SRAM written at %0t, after the reset ended at %0t", what, last_sram_write,
                      released));
      $display("%s: last SRAM write %0t into the reset, which ends after %0t", what,
               last_sram_write - cut_at, released - cut_at);
    end
    settle_cut(opcode, key, fields, (point == AT_ISSUE || point == AT_READ) ? prior : later, later, what);
  endtask

  // Four clk_core resets while an insertion is held between its steps bring
  // the two-bit epoch of the engine back to the value that the insertion
  // carries. A READ given then must get its own result. The quiesce request
  // holds the engine at its move, standing in for a long chain.
  task automatic epoch_wrap();
    logic [62:0] key;
    entry_t      fields, prior, later;
    logic [31:0] value;
    string       what;

    what = "insertion held over four clk_core resets";
    prepare_cut(OP_INSERT, key, fields, prior, later);
    start_command(OP_INSERT, key, fields);
    wait_point(AT_READ);
    quiesce_req <= 1'b1;
    wait (quiesce_gnt);
    for (int i = 0; i < 4; i++) begin
      repeat (10) @(posedge clk_core);
      rst_core <= 1'b1;
      repeat (5) @(posedge clk_core);
      rst_core <= 1'b0;
      wait (!dut.link_rst_sram);
    end
    wait_table_ready();
    rb_read(STATUS, value);
    check(value[3:0] == 4'(ST_ABORTED), $sformatf("%s: STATUS %08h", what, value));

    write_fields(key, '0);
    rb_write(COMMAND, 32'(OP_READ));
    repeat (20) @(posedge clk_sram);
    quiesce_req <= 1'b0;
    do rb_read(STATUS, value); while (value[8]);
    check(value[7:0] == {4'(OP_READ), 4'(ST_NOT_FOUND)},
          $sformatf("%s: READ given after them ends with STATUS %08h", what, value));
    settle_cut(OP_INSERT, key, fields, prior, later, what);
  endtask

  // A clk_sram reset in the drain of a command. The drain runs in clk_core
  // alone, so it goes on to its end and the command ends OK.
  task automatic sram_reset_in_drain(input int opcode);
    logic [62:0] key;
    entry_t      fields, prior, later;
    logic [31:0] value;
    time         drain_from, reset_at, took;
    string       what;

    what = $sformatf("%s with a clk_sram reset in its drain", op_name(opcode));
    prepare_cut(opcode, key, fields, prior, later);
    if (!prior.present) return;

    start_command(opcode, key, fields);
    wait_point(AT_DRAIN);
    drain_from = $time;
    quiesce_table();
    reset_at = $time;
    pulse_sram_reset();

    rb_read(STATUS, value);
    check(value[8] && value[3:0] == 4'(ST_BUSY), $sformatf("%s: STATUS %08h after the reset", what, value));
    do rb_read(STATUS, value); while (value[8]);
    took = $time - drain_from;
    check(value[3:0] == 4'(ST_OK), $sformatf("%s: ends with STATUS %08h", what, value));
    check(took >= time'(drain_bound_us) * 1000,
          $sformatf("%s: done %0t into the drain, before the drain bound", what, took));
    check(reset_at - drain_from < time'(drain_bound_us) * 1000,
          $sformatf("%s: reset only %0t into the drain", what, reset_at - drain_from));
    settle_cut(opcode, key, fields, later, later, what);
  endtask

  // A clk_sram reset of a command that waits behind the quiesce in the
  // engine. It ends ABORTED and has changed nothing.
  task automatic sram_reset_in_wait(input int opcode);
    logic [62:0] key;
    entry_t      fields, prior, later;
    logic [31:0] value;
    string       what;

    what = $sformatf("%s waiting at a clk_sram reset", op_name(opcode));
    prepare_cut(opcode, key, fields, prior, later);
    if (!prior.present) return;

    quiesce_table();
    start_command(opcode, key, fields);
    wait (dut.command_valid_sram);
    repeat (20) @(posedge clk_sram);
    pulse_sram_reset();

    rb_read(STATUS, value);
    check(!value[8] && value[3:0] == 4'(ST_ABORTED), $sformatf("%s: STATUS %08h after the reset", what, value));
    settle_cut(opcode, key, fields, prior, later, what);
  endtask

  task automatic reset_cuts();
    int opcodes [3] = '{OP_INSERT, OP_DELETE, OP_MODIFY};
    foreach (opcodes[i]) begin
      for (int point = AT_ISSUE; point <= AT_DRAIN; point++) begin
        if (opcodes[i] == OP_INSERT && point == AT_DRAIN) continue;
        core_reset_cut(opcodes[i], point, RESET_CYCLES);
      end
    end

    // Short resets, which the engine outlasts
    core_reset_cut(OP_INSERT, AT_WRITE, 5);
    core_reset_cut(OP_DELETE, AT_WRITE, 5);
    core_reset_cut(OP_MODIFY, AT_READ, 5);
    epoch_wrap();

    sram_reset_in_drain(OP_DELETE);
    sram_reset_in_drain(OP_MODIFY);
    sram_reset_in_drain(OP_BLOCK);
    sram_reset_in_wait(OP_DELETE);
  endtask

  // --------------------------------------------------------------------------
  // Maintenance under traffic, and domain resets
  // --------------------------------------------------------------------------
  int unsigned full_rate_stalls  = 0;
  time         full_rate_latency = 0;

  task automatic maintenance_sequence();
    logic [31:0]     value;
    longint unsigned forward_count, drop_count;
    logic [3:0]      reason;

    // Counter words are written before any update
    for (int h = 0; h < COUNTER_HANDLES; h++) counter_clear(h);

    one_move_insert();
    two_move_insert();

    // Random maintenance under full-rate lookups and counter updates
    update_mode = 1;
    for (int i = 0; i < COMMANDS; i++) begin
      int roll;
      roll = $urandom_range(99);
      if (roll < 55 || known_keys.size() == 0) begin
        insert(random_key(), ST_OK, -1);
      end else if (roll < 60) begin
        insert(known_keys[$urandom_range(known_keys.size() - 1)], -1, -1);
      end else begin
        logic [62:0] key;
        key = known_keys[$urandom_range(known_keys.size() - 1)];
        case ($urandom_range(4))
          0: change(OP_DELETE, key);
          1: change(OP_MODIFY, key);
          2: change(OP_BLOCK, key);
          3: change(OP_UNBLOCK, key);
          default: read_back(key);
        endcase
      end
    end

    // Back-to-back updates of one handle from every lane
    update_mode = 2;
    repeat (400) @(posedge clk_core);
    update_mode = 1;

    // Minimum frames on every lane, then lookups as fast as the port takes them
    measuring = 1'b1;
    repeat (6000) @(posedge clk_core);
    measuring = 1'b0;
    full_rate_stalls = stall_cycles;
    full_rate_latency = worst_latency;
    lookup_gap = 0;
    repeat (2000) @(posedge clk_core);
    lookup_gap = 59;
    update_mode = 0;
    repeat (400) @(posedge clk_core);

    for (int h = 0; h < COUNTER_HANDLES; h++) begin
      counter_read(h, forward_count, drop_count, reason);
      check(forward_count == forwarded[h] && drop_count == dropped[h],
            $sformatf("handle %0d counts %0d/%0d, expected %0d/%0d", h, forward_count, drop_count,
                      forwarded[h], dropped[h]));
      if (dropped[h] != 0) check(reason == reason_of[h], $sformatf("handle %0d reason %0d", h, reason));
    end

    // New streams start from zero
    counter_read(64, forward_count, drop_count, reason);
    check(forward_count == 0 && drop_count == 0, "inserted stream counters cleared");

    rb_read(STATUS, value);
    check(value[9], "table ready in status");
    rb_write(COMMAND, 32'd12);
    rb_read(STATUS, value);
    check(value[3:0] == 4'd7, "bad opcode reported");

    // Resets of one domain in mid-traffic
    core_reset();
    lookup_gap = 20;
    for (int i = 0; i < 10; i++) sram_reset(6 * i);
    lookup_gap = 59;
    check(reset_kept > 0, "lookups in flight at a clk_sram reset are answered");
    reset_cuts();
    for (int i = 0; i < 20; i++) read_back(known_keys[$urandom_range(known_keys.size() - 1)]);
  endtask

  // --------------------------------------------------------------------------
  // clk_sram reset inside the start-up clear
  // --------------------------------------------------------------------------
  // The table is restarted as a card reset restarts it, with the clear
  // requested, and a clk_sram reset is then asked for inside the clear. The
  // testbench answers the grant as the reset controller does, dropping the
  // clear request once the grant is seen. Every word of the region must be
  // written by the time the table reports ready.
  localparam logic [35:0] CLEAR_MARK = 36'h0_0000_0A5A;

  task automatic clear_cut(int delay);
    int  left = 0;
    int  first_left = -1;
    time released, granted, ready;

    @(posedge clk_sram);
    rst_sram       <= 1'b1;
    clear_on_start <= 1'b1;
    for (int address = 0; address < CLEAR_WORDS; address++) begin
      sram.memory[address]  = CLEAR_MARK;
      sram.written[address] = 1'b1;
    end
    repeat (8) @(posedge clk_sram);
    rst_sram <= 1'b0;
    released = $time;

    repeat (delay) @(posedge clk_sram);
    check(!table_ready, $sformatf("table not ready %0d cycles into the clear", delay));
    quiesce_req <= 1'b1;
    wait (quiesce_gnt);
    granted        = $time;
    clear_on_start <= 1'b0;
    pulse_sram_reset();

    wait (table_ready);
    ready = $time;
    for (int address = 0; address < CLEAR_WORDS; address++)
      if (sram.memory[address] !== '0) begin
        if (first_left < 0) first_left = address;
        left++;
      end
    check(left == 0, $sformatf("%0d of %0d words not cleared when the table is ready, from word %0d",
                               left, CLEAR_WORDS, first_left));
    $display("clk_sram reset asked %0d cycles into the clear: granted at %0.2f us, ready at %0.2f us, %0d words left",
             delay, (granted - released) / 1000.0, (ready - released) / 1000.0, left);
  endtask

  task automatic clear_cut_sequence();
    int delays[3] = '{CLEAR_WORDS / 10, CLEAR_WORDS / 2, CLEAR_WORDS * 9 / 10};
    foreach (delays[i]) clear_cut(delays[i]);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    time ready_at;

    void'($urandom(SEED));
    #100;
    rst_sram = 1'b0;
    #50;
    rst_core = 1'b0;
    rst_card = 1'b0;

    // Lookups answer as misses while the table is cleared
    lookups_on = 1'b1;
    wait (table_ready);
    ready_at = $time;
    check(ready_at >= time'(CLEAR_WORDS) * 6666 / 1000, "clear takes one write per word");
    $display("table ready at %0t after clearing %0d words", ready_at, CLEAR_WORDS);

    if (CLEAR_CUTS)            clear_cut_sequence();
    else if (FILL_STREAMS > 0) fill_sequence();
    else                       maintenance_sequence();
    lookups_on = 1'b0;
    repeat (400) @(posedge clk_core);

    for (int n = 0; n < 4; n++) check(pending[n].size() == 0, $sformatf("lane %0d lookups unanswered", n));
    check(full_rate_stalls == 0, $sformatf("%0d lane cycles stalled at minimum frames", full_rate_stalls));
    check(sram.contentions == 0, "no bus contention");
    check(sram.protocol_errors == 0, "no SRAM protocol error");
    check(sram.unwritten_reads == 0, "no read of an unwritten word");

    $display("lookups %0d, worst latency at minimum frames %0t, installed %0d",
             lookups_done, full_rate_latency, installed.num());
    $display("lookups in flight at clk_sram resets %0d", reset_kept);
    $display("SRAM reads %0d, writes %0d", sram.reads, sram.writes);
    $display("%0d passed, %0d failed", passed, failed);
    $fflush;
    if (failed != 0) $c("std::exit(1);");
    $c("std::exit(0);");
  end

  initial begin
    #(200ms);
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fflush;
    $c("std::exit(1);");
  end

endmodule
