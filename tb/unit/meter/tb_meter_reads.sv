// ============================================================================
// tb_meter_reads.sv : host read bursts of the meter bank
// ============================================================================

module tb_meter_reads;

  import "DPI-C" function void exit(int status);

  // Read budget at a register slave, in clk_core cycles (Specification 12.4)
  localparam int FIRST_CYCLES = 14;
  localparam int NEXT_CYCLES  = 12;

  // The bus master and the bridge slice add 5 cycles between a slave's
  // acknowledge and its next request
  localparam int ACK_TO_REQUEST = 5;

  localparam int FIRST_METER   = 100;
  localparam int METERS        = 8;
  localparam int FIRST_PROFILE = 10;
  localparam int PROFILES      = 6;

  localparam int PROFILE_BASE = 32'h040000;
  localparam int METER_BASE   = 32'h060000;

  // --------------------------------------------------------------------------
  // Clock, reset and device
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        rst_card_core = 1'b0;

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

  initial
    for (int i = 0; i < 8; i++) begin
      mt_req_meter[i] = '0;
      mt_req_bytes[i] = '0;
    end

  meter_bank #(.CYCLES_PER_TICK(90)) dut (
    .clk_core (clk),
    .rst_core (rst),
    .*
  );

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  task automatic check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Register bus master
  // --------------------------------------------------------------------------
  logic [31:0] expected [int];
  bit          last_word [int];
  logic [15:0] last_low [int];
  logic [15:0] last_high [int];

  task automatic write(int address, logic [31:0] data);
    @(negedge clk);
    rb_req   = 1'b1;
    rb_we    = 1'b1;
    rb_addr  = address[23:2];
    rb_wdata = data;
    do @(posedge clk); while (!rb_ack);
    @(negedge clk);
    rb_req = 1'b0;
  endtask

  // Words are fetched one after another as the master prefetches a burst.
  // Cycles are counted from the edge that raises the first request, and the
  // acknowledge of word k must come within FIRST_CYCLES + k NEXT_CYCLES. It
  // is sampled at the falling edge, after the rising edge that set it has
  // been counted.
  task automatic burst(string what, int start, int count);
    int edges = 0;
    int late  = 0;
    @(negedge clk);
    for (int k = 0; k < count; k++) begin
      int address = start + 4 * k;
      rb_req  = 1'b1;
      rb_we   = 1'b0;
      rb_addr = address[23:2];
      do begin
        @(negedge clk);
        edges++;
      end while (!rb_ack);
      rb_req = 1'b0;

      if (edges > FIRST_CYCLES + k * NEXT_CYCLES) late++;
      check(edges <= FIRST_CYCLES + k * NEXT_CYCLES,
            $sformatf("%s word %0d acknowledged %0d cycles after the first request, budget %0d", what, k,
                      edges, FIRST_CYCLES + k * NEXT_CYCLES));
      if (last_word.exists(address)) begin
        check(rb_rdata[31:16] == 0 && rb_rdata[15:0] >= last_low[address] &&
              rb_rdata[15:0] <= last_high[address],
              $sformatf("%s word %0d (%06x) reads %08x, commit tick %0d to %0d", what, k, address,
                        rb_rdata, last_low[address], last_high[address]));
      end else begin
        check(rb_rdata == expected[address],
              $sformatf("%s word %0d (%06x) reads %08x, written %08x", what, k, address, rb_rdata,
                        expected[address]));
      end

      repeat (ACK_TO_REQUEST) @(negedge clk);
      edges += ACK_TO_REQUEST;
    end
    $display("%s: %0d words acknowledged in %0d cycles, %0d late", what, count,
             edges - ACK_TO_REQUEST, late);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  task automatic write_tables();
    // The refresh visits meter m at tick m + 1, so the meters are written
    // after it has passed them and keep their words for 8,192 ticks
    wait (now >= 16'(FIRST_METER + METERS + 4));

    for (int p = FIRST_PROFILE; p < FIRST_PROFILE + PROFILES; p++) begin
      logic [31:0] words[4] = '{32'(1000 * p + 17), 32'(2000 * p + 33), 32'(300 * p + 5),
                                32'(600 * p + 9)};
      for (int k = 1; k < 4; k++) write(PROFILE_BASE + 16 * p + 4 * k, words[k]);
      write(PROFILE_BASE + 16 * p, words[0]);
      foreach (words[k]) expected[PROFILE_BASE + 16 * p + 4 * k] = words[k];
    end

    for (int m = FIRST_METER; m < FIRST_METER + METERS; m++) begin
      int          base = METER_BASE + 16 * m;
      logic [15:0] start_tick;
      expected[base]     = 32'(FIRST_PROFILE + m % PROFILES);
      expected[base + 4] = 32'((1111 * m) << 4);
      expected[base + 8] = 32'((2222 * m) << 4);
      write(base + 4, expected[base + 4]);
      write(base + 8, expected[base + 8]);
      start_tick = now;
      write(base, expected[base]);
      last_word[base + 12] = 1;
      last_low[base + 12]  = start_tick;
      last_high[base + 12] = now;
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_card_core = 1'b0;
    rst = 1'b0;
    write_tables();

    // Quiet, then bursts from the starts of the host's bursts
    repeat (500) @(posedge clk);
    burst("meter 100 word 0", METER_BASE + 16 * 100, 16);
    burst("meter 101 word 2", METER_BASE + 16 * 101 + 8, 16);
    burst("profile 10 word 0", PROFILE_BASE + 16 * 10, 16);
    burst("profile 11 word 1", PROFILE_BASE + 16 * 11 + 4, 16);

    // Several bursts in a row, as a host repeats a burst
    for (int n = 0; n < 4; n++) burst("meter 104 word 0", METER_BASE + 16 * 104, 16);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) exit(1);
    $finish;
  end

  initial begin
    #(64'd20_000_000);
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    exit(1);
  end

endmodule
