// ============================================================================
// tb_qspi.sv : quad-SPI port and register bus unit test
// ============================================================================

`timescale 1ns / 1ps

module tb_qspi;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk_core = 1'b0;
  logic rst_card = 1'b0;
  logic rst_card_core;

  // Asynchronous resets need an edge, whatever the flops power up with
  initial begin
    #2 cs_n = 1'b1;
    #3 rst_card = 1'b1;
  end

  always #(500.0 / 90.0) clk_core = !clk_core;

  reset_sync card_core (.clk(clk_core), .rst_in(rst_card), .rst_out(rst_card_core));

  // --------------------------------------------------------------------------
  // Host pins
  // --------------------------------------------------------------------------
  logic       sclk = 1'b0;
  logic       cs_n = 1'b0;
  logic [3:0] host_out = '0;
  logic       host_oe = 1'b0;
  wire  [3:0] qspi_io;
  logic [3:0] slave_in, slave_out;
  logic       slave_oe;

  assign qspi_io  = host_oe ? host_out : 4'bzzzz;
  assign qspi_io  = slave_oe ? slave_out : 4'bzzzz;
  assign slave_in = qspi_io;

  // --------------------------------------------------------------------------
  // Port and register bus
  // --------------------------------------------------------------------------
  logic        cmd_valid, cmd_take, resp_write, overflow;
  logic [56:0] cmd_data;
  logic [33:0] resp_data;
  logic [2:0]  resp_free;
  logic        bus_req, bus_we, bus_ack;
  logic [23:2] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic        global_req, global_ack, core_req, core_ack;
  logic [31:0] global_rdata, core_rdata;
  logic [7:0]  counter_write;
  logic [2:0]  counter_index;
  logic [31:0] counter_rdata [8];

  qspi_slave dut (
    .qspi_sclk     (sclk),
    .qspi_cs_n     (cs_n),
    .io_in         (slave_in),
    .io_out        (slave_out),
    .io_oe         (slave_oe),
    .rst_card      (rst_card),
    .clk_core      (clk_core),
    .rst_card_core (rst_card_core),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_take      (cmd_take),
    .resp_write    (resp_write),
    .resp_data     (resp_data),
    .resp_free     (resp_free),
    .overflow_pulse(overflow)
  );

  regbus_master master (
    .clk_core     (clk_core),
    .rst_card_core(rst_card_core),
    .rst_core     (1'b0),
    .qspi_cs_n    (cs_n),
    .cmd_valid    (cmd_valid),
    .cmd_data     (cmd_data),
    .cmd_take     (cmd_take),
    .resp_write   (resp_write),
    .resp_data    (resp_data),
    .resp_free    (resp_free),
    .bus_req      (bus_req),
    .bus_we       (bus_we),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_ack      (bus_ack),
    .bus_rdata    (bus_rdata)
  );

  reg_decode decode (
    .clk_core     (clk_core),
    .rst_card_core(rst_card_core),
    .bus_req      (bus_req),
    .bus_we       (bus_we),
    .bus_addr     (bus_addr),
    .bus_ack      (bus_ack),
    .bus_rdata    (bus_rdata),
    .global_req   (global_req),
    .global_ack   (global_ack),
    .global_rdata (global_rdata),
    .counter_write(counter_write),
    .counter_index(counter_index),
    .counter_rdata(counter_rdata),
    .core_req     (core_req),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata)
  );

  global_regs registers (
    .clk_core     (clk_core),
    .rst_card_core(rst_card_core),
    .req          (global_req),
    .we           (bus_we),
    .addr         (bus_addr[7:2]),
    .wdata        (bus_wdata),
    .ack          (global_ack),
    .rdata        (global_rdata),
    .locks        (2'b11),
    .present      (8'hFF),
    .lost         (8'h00),
    .core_irq     (8'h00),
    .qspi_overflow(overflow),
    .rx_activity  (8'h00),
    .card_running (1'b1),
    .irq_n        (),
    .reset_request(),
    .reset_bits   (),
    .reset_ack    (1'b0),
    .reset_waiting(11'd0),
    .phy_rst_n    (),
    .led          (),
    .mdc          (),
    .mdio_out     (),
    .mdio_oe      (),
    .mdio_in      (2'b11)
  );

  for (genvar p = 0; p < 8; p++) begin : g_counter
    assign counter_rdata[p] = {8'(p), 21'd0, counter_index};
  end

  // --------------------------------------------------------------------------
  // Core slave: memory with a slow, varying acknowledge
  // --------------------------------------------------------------------------
  // Acknowledge 2 to 16 cycles after the request, up to the 178 ns that a
  // read slave is allowed at 16 dummy cycles. A read of an address in
  // slow_reads, or of any address while every_read_cycles is set, takes that
  // many cycles instead.
  logic [31:0] memory [logic [21:0]];
  int          slow_reads [logic [21:0]];
  int          every_read_cycles = 0;
  int          wait_cycles = 0;
  int          core_writes = 0;
  logic [31:0] expected_burst[$];

  always @(posedge clk_core) begin
    core_ack <= 1'b0;
    if (core_req && !core_ack) begin
      if (wait_cycles == 0) begin
        if (!bus_we && slow_reads.exists(bus_addr)) wait_cycles = slow_reads[bus_addr];
        else if (!bus_we && every_read_cycles != 0) wait_cycles = every_read_cycles;
        else                                        wait_cycles = 1 + $urandom_range(0, 14);
      end
      wait_cycles--;
      if (wait_cycles == 0) begin
        core_ack <= 1'b1;
        if (bus_we) begin
          memory[bus_addr] = bus_wdata;
          core_writes++;
        end else begin
          core_rdata <= memory.exists(bus_addr) ? memory[bus_addr] : ~{10'd0, bus_addr};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Host at 50 MHz
  // --------------------------------------------------------------------------
  task automatic nibble_out(input logic [3:0] value);
    host_oe  = 1'b1;
    host_out = value;
    #10 sclk = 1'b1;
    #10 sclk = 1'b0;
  endtask

  task automatic header(input logic [7:0] command, input logic [23:0] address);
    cs_n = 1'b0;
    #10;
    nibble_out(command[7:4]);
    nibble_out(command[3:0]);
    for (int i = 5; i >= 0; i--) nibble_out(address[4*i +: 4]);
  endtask

  // CS_N rises 10 ns after the last rising SCLK edge and stays high for the
  // 40 ns minimum
  task automatic finish_transaction();
    host_oe = 1'b0;
    cs_n    = 1'b1;
    #40;
  endtask

  task automatic write_burst(input logic [23:0] address, input logic [31:0] words[$]);
    header(8'h02, address);
    foreach (words[w]) for (int i = 7; i >= 0; i--) nibble_out(words[w][4*i +: 4]);
    host_oe = 1'b0;
    // nibble_out ends on the falling edge, 10 ns after the last rising edge
    finish_transaction();
  endtask

  task automatic read_burst(input logic [23:0] address, input int count, output logic [31:0] words[$]);
    header(8'h0B, address);
    host_oe = 1'b0;
    repeat (16) begin
      #10 sclk = 1'b1;
      #10 sclk = 1'b0;
    end
    words = {};
    repeat (count) begin
      logic [31:0] word;
      for (int i = 7; i >= 0; i--) begin
        #10 sclk = 1'b1;
        word[4*i +: 4] = qspi_io;
        #10 sclk = 1'b0;
      end
      words.push_back(word);
    end
    finish_transaction();
  endtask

  task automatic read_word(input logic [23:0] address, output logic [31:0] word);
    logic [31:0] words[$];
    read_burst(address, 1, words);
    word = words[0];
  endtask

  // --------------------------------------------------------------------------
  // Slow reads inside a burst
  // --------------------------------------------------------------------------
  // A word that is not at the head of the read FIFO at its load edge must
  // read 0xFFFFFFFF, and every other word must read its own value.
  function automatic logic [31:0] unwritten(input logic [23:0] address);
    return ~{10'd0, address[23:2]};
  endfunction

  function automatic int misplaced(input logic [23:0] base, input logic [31:0] words[$]);
    int count = 0;
    foreach (words[i]) if (words[i] != unwritten(base + 24'(4 * i)) && words[i] != 32'hFFFF_FFFF) count++;
    return count;
  endfunction

  function automatic string show(input logic [23:0] base, input logic [31:0] words[$]);
    string text = "";
    foreach (words[i])
      text = {text, $sformatf(" %0d:%s", i,
                              words[i] == unwritten(base + 24'(4 * i)) ? "own" :
                              words[i] == 32'hFFFF_FFFF                ? "late" :
                              $sformatf("%h", words[i]))};
    return text;
  endfunction

  task automatic slow_burst_checks();
    logic [31:0] words[$];
    logic [23:0] base;
    int          late;

    // Word 2 of a 7-word burst answers 444 ns after its request, just past
    // its load edge, and the other words in 4 cycles
    base = 24'h050000;
    for (int i = 0; i < 7; i++) slow_reads[base[23:2] + 22'(i)] = 4;
    slow_reads[base[23:2] + 22'd2] = 40;
    read_burst(base, 7, words);
    slow_reads.delete();
    $display("one slow word:%s", show(base, words));
    check(words[0] == unwritten(base) && words[1] == unwritten(base + 24'd4),
          "one slow word: words 0 and 1 read their own values");
    check(words[2] == 32'hFFFF_FFFF, $sformatf("one slow word: word 2 reads %h, not late", words[2]));
    check(misplaced(base, words) == 0,
          $sformatf("one slow word: %0d words carry another word's value", misplaced(base, words)));
    check(words[4] == unwritten(base + 24'd16) && words[5] == unwritten(base + 24'd20) &&
          words[6] == unwritten(base + 24'd24), "one slow word: words 4 to 6 read their own values");

    // The next burst must not see anything of the slow one
    read_burst(24'h030000, 4, words);
    check(words[0:3] == expected_burst[0:3], "burst after a slow burst reads back correctly");

    // Every read takes 17 cycles (189 ns), so the port falls behind the host
    // for good
    base = 24'h058000;
    every_read_cycles = 17;
    read_burst(base, 16, words);
    every_read_cycles = 0;
    $display("every word slow:%s", show(base, words));
    late = 0;
    foreach (words[i]) if (words[i] == 32'hFFFF_FFFF) late++;
    check(late != 0, "every word slow: some words are late");
    check(misplaced(base, words) == 0,
          $sformatf("every word slow: %0d words carry another word's value", misplaced(base, words)));

    read_burst(24'h030000, 4, words);
    check(words[0:3] == expected_burst[0:3], "burst after an every-word-slow burst reads back correctly");

    // A burst long enough for the count of missed words to reach its limit
    base = 24'h060000;
    every_read_cycles = 17;
    read_burst(base, 1200, words);
    every_read_cycles = 0;
    check(misplaced(base, words) == 0,
          $sformatf("1,200-word slow burst: %0d words carry another word's value", misplaced(base, words)));
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] value;
    logic [31:0] words[$], expected[$];

    #100 rst_card = 1'b0;
    #200;

    // Single reads and writes of global registers
    read_word(24'h000000, value);
    check(value == 32'h5550_4643, $sformatf("ID reads %h", value));
    read_word(24'h000004, value);
    check(value == 32'h0001_0000, $sformatf("VERSION reads %h", value));
    write_burst(24'h000008, '{32'hA5C3_0F96});
    read_word(24'h000008, value);
    check(value == 32'hA5C3_0F96, $sformatf("SCRATCH reads %h after write", value));

    // Port receive counter range
    read_word(24'h0015C8, value);
    check(value == {8'd5, 21'd0, 3'd2}, $sformatf("port 5 RX_ERRORS path reads %h", value));

    // A write to the core closed 10 ns after its last edge, then read at once
    write_burst(24'h020040, '{32'h1234_5678});
    read_word(24'h020040, value);
    check(value == 32'h1234_5678, $sformatf("single core write reads back %h", value));

    // Bursts of 16 words each way
    expected = {};
    for (int i = 0; i < 16; i++) expected.push_back($urandom);
    expected_burst = expected;
    write_burst(24'h030000, expected);
    read_burst(24'h030000, 16, words);
    check(words == expected, "16-word burst reads back the 16-word burst write");

    // Long read burst over memory never written
    read_burst(24'h060100, 32, words);
    begin
      int wrong = 0;
      foreach (words[i]) if (words[i] != ~{10'd0, 22'(24'h060100 >> 2) + 22'(i)}) wrong++;
      check(wrong == 0, $sformatf("32-word read burst, %0d words wrong", wrong));
    end

    // Short read, then a read elsewhere: prefetched words must not leak
    read_burst(24'h030000, 2, words);
    read_word(24'h000008, value);
    check(value == 32'hA5C3_0F96, $sformatf("read after a cut burst gives %h", value));

    // Back-to-back single writes, each closed early
    for (int i = 0; i < 8; i++) write_burst(24'h040000 + 24'(4 * i), '{32'(i * 3 + 1)});
    for (int i = 0; i < 8; i++) begin
      read_word(24'h040000 + 24'(4 * i), value);
      check(value == 32'(i * 3 + 1), $sformatf("early-closed write %0d reads %h", i, value));
    end

    // Slow reads inside a burst
    slow_burst_checks();

    check(!overflow, "no write word lost");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_qspi failed");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "tb_qspi timed out");
  end

endmodule
