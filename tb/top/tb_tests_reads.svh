// ============================================================================
// tb_tests_reads.svh : quad-SPI read bursts against the read budget
// ============================================================================

  // ==========================================================================
  // read_budget
  // ==========================================================================
  localparam int BUDGET_FIRST_METER   = 100;
  localparam int BUDGET_METERS        = 8;
  localparam int BUDGET_FIRST_PROFILE = 10;
  localparam int BUDGET_PROFILES      = 6;

  logic [31:0] budget_words[logic [23:0]];

  // Bursts of every length from 4 to 16 words. A late word reads 0xFFFFFFFF
  // and sets IRQ_STATUS bit 19, which is read after each burst and cleared
  // if set.
  task automatic budget_bursts(string what, logic [23:0] start, int shortest, int longest);
    int late_bursts = 0;
    for (int count = shortest; count <= longest; count++) begin
      logic [31:0] words[$];
      logic [31:0] irq;
      int          wrong = 0, first_wrong = -1;
      host.read_burst(start, count, words);
      foreach (words[i]) begin
        logic [23:0] address = start + 24'(4 * i);
        checks++;
        if (!budget_words.exists(address)) begin
          fail($sformatf("%s: no expected value for %06h", what, address));
        end else if (words[i] !== budget_words[address]) begin
          if (wrong == 0) first_wrong = i;
          wrong++;
        end
      end
      if (wrong > 0)
        fail($sformatf("%s: %0d of %0d words wrong from word %0d, %06h reads %08h, expected %08h",
                       what, wrong, count, first_wrong, start + 24'(4 * first_wrong),
                       words[first_wrong], budget_words[start + 24'(4 * first_wrong)]));
      reg_read(REG_IRQ_STATUS, irq);
      if (irq[IRQ_READ_LATE]) begin
        late_bursts++;
        fail($sformatf("%s: IRQ_STATUS bit 19 set by the %0d-word burst", what, count));
        reg_write(REG_IRQ_STATUS, 32'(1) << IRQ_READ_LATE);
      end
    end
    note($sformatf("%s: bursts of %0d to %0d words from %06h, %0d late", what, shortest, longest,
                   start, late_bursts));
  endtask

  function automatic void budget_expect(logic [23:0] base, logic [31:0] words[$]);
    foreach (words[i]) budget_words[base + 24'(4 * i)] = words[i];
  endfunction

  task automatic test_read_budget();
    logic [31:0] words[$];
    logic [31:0] irq;
    setup_card(0);

    // The refresh visits meter m at tick m + 1 after the clk_core reset, and
    // again 8,192 ticks later. The meters are written once it has passed
    // them, so that every word read keeps the value of its commit.
`ifndef TB_NO_TAP
    while (`TB_METER.now < 16'(BUDGET_FIRST_METER + BUDGET_METERS + 4)) #1000;
`endif

    // Meter state and profiles
    for (int p = 0; p < BUDGET_PROFILES; p++) begin
      int index = BUDGET_FIRST_PROFILE + p;
      int cir   = 1000 * index + 17;
      int pir   = 2000 * index + 33;
      int cbs   = 300 * index + 5;
      int pbs   = 600 * index + 9;
      set_profile(index, cir, pir, cbs, pbs);
      words = '{32'(cir), 32'(pir), 32'(cbs), 32'(pbs)};
      budget_expect(PROFILE_BASE + PROFILE_STRIDE * 24'(index), words);
    end
    for (int m = 0; m < BUDGET_METERS; m++)
      set_meter(BUDGET_FIRST_METER + m, BUDGET_FIRST_PROFILE + m % BUDGET_PROFILES,
                (1111 * (m + 1)) << 4, (2222 * (m + 1)) << 4);
    for (int m = 0; m < BUDGET_METERS; m++) begin
      int meter = BUDGET_FIRST_METER + m;
      int tc, tp, last, profile;
      tb_model_meter_state(meter, tc, tp, last, profile);
      words = '{32'(profile), 32'(tc), 32'(tp), 32'(last)};
      budget_expect(METER_BASE + METER_STRIDE * 24'(meter), words);
    end

    // Sessions and port blocks as the standard set-up leaves them
    for (int s = 0; s < 2; s++) begin
      standard_session(s, words);
      words.push_back(32'd0);
      budget_expect(SESSION_BASE + SESSION_STRIDE * 24'(s), words);
    end
    words = '{PCP_CLASS_RESET, 0, 0, C0_LIMIT_RESET,
              GREEN_RESET, YELLOW_RESET, GREEN_RESET, YELLOW_RESET,
              GREEN_RESET, YELLOW_RESET, GREEN_RESET, YELLOW_RESET,
              0, 0, 0, 0};
    budget_expect(port_reg(0, 0), words);
    words = '{32'(N3_MAC_BASE[47:32]), N3_MAC_BASE[31:0], N3_IPV4_BASE, C0_LIMIT_RESET,
              GREEN_RESET, YELLOW_RESET, GREEN_RESET, YELLOW_RESET,
              GREEN_RESET, YELLOW_RESET, GREEN_RESET, YELLOW_RESET,
              0, 0, 0, 0};
    budget_expect(port_reg(4, 0), words);

    reg_read(REG_IRQ_STATUS, irq);
    if (irq[IRQ_READ_LATE]) fail("IRQ_STATUS bit 19 set before the first burst");
    #5000;

    budget_bursts("meter 100 word 0", METER_BASE + METER_STRIDE * 24'(100), 4, 16);
    budget_bursts("meter 101 word 2", METER_BASE + METER_STRIDE * 24'(101) + 8, 4, 16);
    budget_bursts("profile 10 word 0", PROFILE_BASE + PROFILE_STRIDE * 24'(10), 4, 16);
    budget_bursts("profile 11 word 1", PROFILE_BASE + PROFILE_STRIDE * 24'(11) + 4, 4, 16);
    budget_bursts("session 0 word 0", SESSION_BASE, 16, 16);
    budget_bursts("N6 port 0 block", port_reg(0, 0), 16, 16);
    budget_bursts("N3 port 0 block", port_reg(4, 0), 16, 16);
  endtask
