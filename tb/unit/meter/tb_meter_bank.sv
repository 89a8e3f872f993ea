// ============================================================================
// tb_meter_bank.sv : meter bank against a sequential two-rate model
// ============================================================================

module tb_meter_bank #(
  parameter int          CYCLES_PER_TICK = 16,
  parameter logic [15:0] NOW_RESET       = 16'hFF00
);

  localparam int LATENCY = 10;

  import "DPI-C" function void exit(int status);

  // --------------------------------------------------------------------------
  // Clock, reset and device
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        rst_card_core = 1'b0;
  logic        unit_reset;

  logic [7:0]  mt_req_valid = '0;
  logic [7:0]  mt_req_ready;
  logic [12:0] mt_req_meter [8];
  logic [10:0] mt_req_bytes [8];
  logic [7:0]  mt_rsp_valid;
  logic [1:0]  mt_rsp_color [8];
  logic [15:0] now;
  logic        tick;
  logic        rb_req = 1'b0, rb_we = 1'b0;
  logic [23:2] rb_addr = '0;
  logic [31:0] rb_wdata = '0;
  logic        rb_ack;
  logic [31:0] rb_rdata;

  always #5 clk = ~clk;

  // The card reset rises just after time 0, as from power-up, and sets the
  // unit's reset synchronizer at once
  initial #1 rst_card_core = 1'b1;

  meter_bank #(
    .CYCLES_PER_TICK (CYCLES_PER_TICK),
    .NOW_RESET       (NOW_RESET)
  ) dut (
    .clk_core (clk),
    .rst_core (rst),
    .*
  );

  assign unit_reset = dut.rst_meters;

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  longint unsigned seed = 64'h9E3779B97F4A7C15;

  function automatic int unsigned random_word();
    seed ^= seed << 13;
    seed ^= seed >> 7;
    seed ^= seed << 17;
    return seed[47:16];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_word() % limit;
  endfunction

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------
  longint model_tc   [8192];
  longint model_tp   [8192];
  int     model_last [8192];
  int     model_prof [8192];
  longint model_cir  [256];
  longint model_pir  [256];
  longint model_cbs  [256];
  longint model_pbs  [256];

  function automatic int model_operation(int m, int bytes, int stamp);
    longint dt, tc1, tp1, b;
    int p, color;
    p   = model_prof[m];
    dt  = longint'((stamp - model_last[m]) & 32'hFFFF);
    tc1 = model_tc[m] + model_cir[p] * dt;
    tp1 = model_tp[m] + model_pir[p] * dt;
    if (tc1 > (model_cbs[p] << 8)) tc1 = model_cbs[p] << 8;
    if (tp1 > (model_pbs[p] << 8)) tp1 = model_pbs[p] << 8;
    b = longint'(bytes) << 8;
    if (tp1 < b) begin
      color = 2;
    end else if (tc1 < b) begin
      color = 1;
      tp1  -= b;
    end else begin
      color = 0;
      tc1  -= b;
      tp1  -= b;
    end
    model_tc[m]   = tc1;
    model_tp[m]   = tp1;
    model_last[m] = stamp;
    return bytes == 0 ? 0 : color;
  endfunction

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  task automatic check(bit ok, string what);
    if (ok)
      passed++;
    else begin
      failed++;
      if (failed <= 20)
        $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Host shadow mirror
  // --------------------------------------------------------------------------
  int  shadow_tc, shadow_tp, shadow_pir, shadow_cbs, shadow_pbs;
  bit  staged_tc, staged_tp, staged_pir, staged_cbs, staged_pbs;
  int  host_word0;
  int  host_expect;
  bit  host_expect_set;

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------
  longint cycle = 0;
  longint ticks = 0;
  int     previous_now;
  longint last_visit [8192];
  int     worst_gap  = 0;
  int     colors [3];
  int     close_pairs;
  longint issue_cycle [8192];

  int     expect_color [8][$];
  longint expect_cycle [8][$];
  bit     granted      [8];
  int     resets;

  // The model takes each operation as it leaves the pipeline, in grant order
  // and with its grant time stamp. A reset abandons the operations in flight.
  task automatic complete(int kind, int m, int bytes, int requester, int stamp);
    int color;
    case (kind)
      0: begin
        color = model_operation(m, bytes, stamp);
        colors[color]++;
        expect_color[requester].push_back(color);
      end
      1: void'(model_operation(m, 0, stamp));
      2: begin
        void'(model_operation(m, 0, stamp));
        if (staged_tc) model_tc[m] = longint'(shadow_tc);
        if (staged_tp) model_tp[m] = longint'(shadow_tp);
        model_prof[m] = host_word0 & 8'hFF;
        staged_tc = 0;
        staged_tp = 0;
      end
      4: begin
        model_cir[m] = longint'(host_word0 & 20'hFFFFF);
        if (staged_pir) model_pir[m] = longint'(shadow_pir);
        if (staged_cbs) model_cbs[m] = longint'(shadow_cbs);
        if (staged_pbs) model_pbs[m] = longint'(shadow_pbs);
        staged_pir = 0;
        staged_cbs = 0;
        staged_pbs = 0;
      end
      default: ;
    endcase
  endtask

  // A state read is answered from stage 3, with every operation that has
  // reached the last stage by then, and a profile read from stage 4.
  task automatic answer(int kind, int m);
    if (kind == 3)
      case (int'(dut.host_word))
        0: host_expect = model_prof[m];
        1: host_expect = int'(model_tc[m]);
        2: host_expect = int'(model_tp[m]);
        default: host_expect = model_last[m];
      endcase
    else
      case (int'(dut.host_word))
        0: host_expect = int'(model_cir[m]);
        1: host_expect = int'(model_pir[m]);
        2: host_expect = int'(model_cbs[m]);
        default: host_expect = int'(model_pbs[m]);
      endcase
    host_expect_set = 1;
  endtask

  bit was_reset = 1;

  always @(posedge clk) begin
    cycle     <= cycle + 1;
    was_reset <= unit_reset;
    if (unit_reset) begin
      previous_now = int'(NOW_RESET);
      for (int i = 0; i < 8; i++) begin
        expect_color[i].delete();
        expect_cycle[i].delete();
        granted[i] = 0;
        check(!mt_req_ready[i], $sformatf("requester %0d ready in reset", i));
      end
      if (was_reset)
        check(mt_rsp_valid == 8'd0 && !rb_ack, "response in reset");
      for (int m = 0; m < 8192; m++)
        last_visit[m] = -1;
    end else begin
      ticks        = ticks + longint'((int'(now) - previous_now) & 32'hFFFF);
      previous_now = int'(now);

      // arbitration
      for (int i = 0; i < 8; i++) begin
        granted[i] = mt_req_valid[i] && mt_req_ready[i];
        if (granted[i])
          for (int j = 0; j < i; j++)
            check(!mt_req_valid[j], $sformatf("requester %0d granted over %0d", i, j));
      end
      check($countones(mt_req_valid & mt_req_ready) <= 1, "two grants in one cycle");

      // grants
      if (dut.issue.valid) begin
        int m;
        m = int'(dut.issue.meter);
        if (dut.issue.kind == 3'd0) begin
          int r;
          r = int'(dut.issue.requester);
          check(granted[r], "issue without a grant at the port");
          check(int'(mt_req_meter[r]) == m && int'(mt_req_bytes[r]) == int'(dut.issue.bytes),
                "issued request differs from the port");
          expect_cycle[r].push_back(cycle);
        end
        if (dut.issue.kind <= 3'd2) begin
          if (cycle - issue_cycle[m] <= 9)
            close_pairs++;
          issue_cycle[m] = cycle;
          if (last_visit[m] >= 0 && int'(ticks - last_visit[m]) > worst_gap)
            worst_gap = int'(ticks - last_visit[m]);
          last_visit[m] = ticks;
        end
      end else
        check((mt_req_valid & mt_req_ready) == 8'd0, "grant at the port without an issue");

      // completions
      if (dut.stage[9].valid)
        complete(int'(dut.stage[9].kind), int'(dut.stage[9].meter), int'(dut.stage[9].bytes),
                 int'(dut.stage[9].requester), int'(dut.stage[9].now));
      if (dut.stage[3].valid && dut.stage[3].kind == 3'd3)
        answer(3, int'(dut.stage[3].meter));
      if (dut.stage[4].valid && dut.stage[4].kind == 3'd5)
        answer(5, int'(dut.stage[4].meter));

      // responses
      for (int i = 0; i < 8; i++)
        if (mt_rsp_valid[i]) begin
          if (expect_color[i].size() == 0 || expect_cycle[i].size() == 0)
            check(0, $sformatf("requester %0d: response without a request", i));
          else begin
            int c;
            longint t;
            c = expect_color[i].pop_front();
            t = expect_cycle[i].pop_front();
            check(int'(mt_rsp_color[i]) == c,
                  $sformatf("requester %0d: color %0d, model %0d", i, mt_rsp_color[i], c));
            check(cycle - t == LATENCY, $sformatf("requester %0d: latency %0d", i, cycle - t));
          end
        end
    end
  end

  // --------------------------------------------------------------------------
  // Requesters
  // --------------------------------------------------------------------------
  int load      = 30;
  int hot_share = 70;
  int hot_base  = 100;
  int hot_count = 4;

  function automatic int pick_meter();
    if (random_below(100) < hot_share)
      return hot_base + int'(random_below(hot_count));
    return int'(random_below(8192));
  endfunction

  function automatic int pick_bytes();
    case (random_below(8))
      0:       return int'(random_below(2048));
      1:       return 1522;
      2:       return 64;
      default: return 64 + int'(random_below(1459));
    endcase
  endfunction

  always @(negedge clk) begin
    if (!unit_reset)
      for (int i = 0; i < 8; i++)
        if (!mt_req_valid[i] || granted[i]) begin
          mt_req_valid[i] <= random_below(100) < load;
          mt_req_meter[i] <= 13'(pick_meter());
          mt_req_bytes[i] <= 11'(pick_bytes());
        end
  end

  // --------------------------------------------------------------------------
  // Register bus host
  // --------------------------------------------------------------------------
  // Cycles from the request to the acknowledge, as the tap presents them.
  // A refresh granted first adds one.
  localparam int STATE_READ_CYCLES   = 7;
  localparam int PROFILE_READ_CYCLES = 8;

  int slowest_state_read   = 0;
  int slowest_profile_read = 0;

  task automatic bus(bit write, int address, int data, output int result);
    int cycles;
    @(negedge clk);
    rb_req   = 1'b1;
    rb_we    = write;
    rb_addr  = address[23:2];
    rb_wdata = data;
    cycles   = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!rb_ack);
    result = int'(rb_rdata);
    @(negedge clk);
    rb_req = 1'b0;
    if (!write && address >= 32'h060000 && address < 32'h080000) begin
      check(cycles <= STATE_READ_CYCLES, $sformatf("state read %06x took %0d cycles", address, cycles));
      if (cycles > slowest_state_read) slowest_state_read = cycles;
    end
    if (!write && address >= 32'h040000 && address < 32'h041000) begin
      check(cycles <= PROFILE_READ_CYCLES, $sformatf("profile read %06x took %0d cycles", address, cycles));
      if (cycles > slowest_profile_read) slowest_profile_read = cycles;
    end
  endtask

  task automatic stage_word(int address, int data);
    int ignored;
    bus(1, address, data, ignored);
    if (address >= 32'h060000) begin
      case (address & 12)
        4: begin shadow_tc = data & 24'hFFFFFF; staged_tc = 1; end
        8: begin shadow_tp = data & 24'hFFFFFF; staged_tp = 1; end
        default: ;
      endcase
    end else begin
      case (address & 12)
        4: begin shadow_pir = data & 20'hFFFFF; staged_pir = 1; end
        8: begin shadow_cbs = data & 16'hFFFF;  staged_cbs = 1; end
        default: begin shadow_pbs = data & 16'hFFFF; staged_pbs = 1; end
      endcase
    end
  endtask

  task automatic commit(int address, int data);
    int ignored;
    host_word0 = data;
    bus(1, address, data, ignored);
  endtask

  task automatic read_check(int address);
    int value;
    host_expect_set = 0;
    bus(0, address, 0, value);
    check(host_expect_set && value == host_expect,
          $sformatf("read %06x: %08x, model %08x", address, value, host_expect));
  endtask

  task automatic write_profile(int p, bit all_words);
    int words;
    words = all_words ? 7 : int'(random_below(8));
    // rates from a few bytes per second up to 8 Gb/s, buckets down to zero
    if (words[0]) stage_word(32'h040000 + 16*p + 4, int'(random_below(2) ? random_below(1 << 20) : random_below(40000)));
    if (words[1]) stage_word(32'h040000 + 16*p + 8, int'(random_below(3) == 0 ? random_below(4096) : random_below(65536)));
    if (words[2]) stage_word(32'h040000 + 16*p + 12, int'(random_below(3) == 0 ? random_below(4096) : random_below(65536)));
    commit(32'h040000 + 16*p, int'(random_below(2) ? random_below(1 << 20) : random_below(40000)));
  endtask

  task automatic write_state(int m);
    if (random_below(3) != 0) stage_word(32'h060000 + 16*m + 4, int'(random_word()));
    if (random_below(3) != 0) stage_word(32'h060000 + 16*m + 8, int'(random_word()));
    if (random_below(4) == 0) stage_word(32'h060000 + 16*m + 12, int'(random_word()));
    commit(32'h060000 + 16*m, int'(random_below(16)) | (int'(random_below(2)) << 8));
  endtask

  task automatic host_random();
    int m;
    m = random_below(2) ? hot_base + int'(random_below(hot_count)) : int'(random_below(8192));
    case (random_below(6))
      0: write_state(m);
      1: write_profile(int'(random_below(16)), 0);
      2, 3: read_check(32'h060000 + 16*m + 4*int'(random_below(4)));
      4: read_check(32'h040000 + 16*int'(random_below(16)) + 4*int'(random_below(4)));
      default: begin
        int value;
        bus(0, 32'h041000 + 4*int'(random_below(1024)), 0, value);
        check(value == 0, "read outside the tables");
      end
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    longint unsigned user_seed;
    if ($value$plusargs("seed=%d", user_seed))
      seed = seed ^ (user_seed * 64'd2654435761);
    for (int i = 0; i < 8192; i++) begin
      last_visit[i] = -1;
      model_last[i] = 0;
    end
    previous_now = int'(NOW_RESET);

    repeat (4) @(posedge clk);
    rst_card_core = 1'b0;
    rst = 1'b0;
    @(negedge clk iff !unit_reset);

    // profiles and hot meters
    for (int p = 0; p < 16; p++)
      write_profile(p, 1);
    for (int m = hot_base; m < hot_base + hot_count; m++)
      write_state(m);

    // mixed traffic across the wrap of now
    for (int n = 0; n < 300; n++)
      host_random();

    // every requester on one meter
    load = 100; hot_share = 100;
    hot_base = 200; hot_count = 1;
    for (int n = 0; n < 200; n++)
      host_random();

    // idle, refresh only
    load = 0;
    repeat (5000) @(posedge clk);

    // bursts with long gaps
    for (int n = 0; n < 30; n++) begin
      load = 100; hot_share = 80;
      repeat (int'(random_below(40))) @(posedge clk);
      load = 0;
      repeat (int'(random_below(3000))) @(posedge clk);
      host_random();
    end

    // core resets in mid-traffic, with an access in the first cycle after each
    load = 60; hot_share = 90;
    for (int n = 0; n < 20; n++) begin
      repeat (int'(random_below(200))) @(posedge clk);
      @(negedge clk);
      rst = 1'b1;
      repeat (1 + int'(random_below(12))) @(negedge clk);
      rst = 1'b0;
      @(negedge clk iff !unit_reset);
      staged_tc = 0; staged_tp = 0; staged_pir = 0; staged_cbs = 0; staged_pbs = 0;
      resets++;
      host_random();
    end

    // long mixed run past a full refresh sweep
    load = 20; hot_share = 50; hot_base = 100; hot_count = 4;
    while (ticks < 12000)
      host_random();

    load = 0;
    repeat (40) @(posedge clk);
    for (int i = 0; i < 8; i++)
      check(expect_color[i].size() == 0, $sformatf("requester %0d: responses missing", i));
    for (int i = 0; i < 8192; i++)
      if (last_visit[i] < 0 || ticks - last_visit[i] >= 32768)
        check(0, $sformatf("meter %0d not refreshed", i));
    check(worst_gap < 32768, $sformatf("refresh gap %0d ticks", worst_gap));
    $display("green %0d, yellow %0d, red %0d, writes within 9 cycles of the last on one meter %0d",
             colors[0], colors[1], colors[2], close_pairs);
    $display("worst refresh gap %0d ticks, %0d ticks, %0d cycles, %0d resets", worst_gap, ticks, cycle, resets);
    $display("slowest state read %0d cycles, slowest profile read %0d cycles", slowest_state_read,
             slowest_profile_read);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      exit(1);
    $finish;
  end

  initial begin
    #(64'd200_000_000);
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    exit(1);
  end

endmodule
