// ============================================================================
// tb_resets.sv : reset controller, unit resets, registers and MDIO test
// ============================================================================

`timescale 1ns / 1ps

module tb_resets;

  `include "eth_frames.svh"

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
  // Clocks and reset controller
  // --------------------------------------------------------------------------
  localparam int HOLD_LOG2 = 4;

  logic osc = 1'b0;
  logic clk_core = 1'b0;
  logic card_rst_n = 1'b1;
  logic lock_tx = 1'b1;
  logic lock_core = 1'b1;

  always #20.0 osc = !osc;
  always #(500.0 / 90.0) clk_core = !clk_core;

  logic        rst_card, rst_card_core;
  logic        quiesce_req, clear_on_start;
  logic        quiesce_ack = 1'b0;
  logic        reset_request, reset_ack;
  logic [10:0] reset_bits, pulse, waiting;

  reset_ctrl #(.HOLD_LOG2(HOLD_LOG2)) resets (
    .osc_25             (osc),
    .card_rst_n         (card_rst_n),
    .lock_tx            (lock_tx),
    .lock_core          (lock_core),
    .rst_card           (rst_card),
    .request            (reset_request),
    .request_bits       (reset_bits),
    .request_ack        (reset_ack),
    .pulse              (pulse),
    .waiting            (waiting),
    .sram_quiesce_req   (quiesce_req),
    .sram_quiesce_ack   (quiesce_ack),
    .sram_clear_on_start(clear_on_start)
  );

  reset_sync card_core (.clk(clk_core), .rst_in(rst_card), .rst_out(rst_card_core));

  // --------------------------------------------------------------------------
  // Global registers
  // --------------------------------------------------------------------------
  logic        req = 1'b0, we = 1'b0, ack;
  logic [7:2]  addr = '0;
  logic [31:0] wdata = '0, rdata;
  logic [7:0]  core_irq = '0, lost = '0;
  logic        irq_n;
  logic [7:0]  phy_rst_n;
  logic [1:0]  mdc, mdio_out, mdio_oe, mdio_in;
  logic        phy_drive = 1'b0, phy_bit = 1'b1;

  assign mdio_in[0] = mdio_oe[0] ? mdio_out[0] : (phy_drive ? phy_bit : 1'b1);
  assign mdio_in[1] = mdio_oe[1] ? mdio_out[1] : 1'b1;

  global_regs registers (
    .clk_core     (clk_core),
    .rst_card_core(rst_card_core),
    .req          (req),
    .we           (we),
    .addr         (addr),
    .wdata        (wdata),
    .ack          (ack),
    .rdata        (rdata),
    .locks        (2'b11),
    .present      (8'hFF),
    .lost         (lost),
    .core_irq     (core_irq),
    .qspi_overflow(1'b0),
    .rx_activity  (8'h00),
    .card_running (1'b1),
    .irq_n        (irq_n),
    .reset_request(reset_request),
    .reset_bits   (reset_bits),
    .reset_ack    (reset_ack),
    .reset_waiting(waiting),
    .phy_rst_n    (phy_rst_n),
    .led          (),
    .mdc          (mdc),
    .mdio_out     (mdio_out),
    .mdio_oe      (mdio_oe),
    .mdio_in      (mdio_in)
  );

  // --------------------------------------------------------------------------
  // Bus access, as the register master makes it
  // --------------------------------------------------------------------------
  realtime last_ack;

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] value,
                        output logic [31:0] result);
    @(negedge clk_core);
    req   = 1'b1;
    we    = write;
    addr  = address[7:2];
    wdata = value;
    do @(posedge clk_core); while (!ack);
    last_ack = $realtime;
    result = rdata;
    @(negedge clk_core);
    req = 1'b0;
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    access(1'b1, address, value, unused);
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [31:0] value);
    access(1'b0, address, '0, value);
  endtask

  // --------------------------------------------------------------------------
  // MDIO capture on the left bus
  // --------------------------------------------------------------------------
  logic [63:0] mdio_frame;
  int          mdio_bits = 0;

  // The PHY changes its data just after each rising MDC edge, from the
  // second turnaround bit on
  always @(posedge mdc[0]) begin
    mdio_frame = {mdio_frame[62:0], mdio_in[0]};
    if (mdio_bits == 47) phy_drive <= 1'b1;
    if (mdio_bits >= 47 && mdio_bits < 63) phy_bit <= 1'(16'hBEEF >> (62 - mdio_bits));
    if (mdio_bits == 63) phy_drive <= 1'b0;
    mdio_bits++;
  end

  // --------------------------------------------------------------------------
  // Units behind the core reset
  // --------------------------------------------------------------------------
  // Receive port 0, the meters and the sessions, each with its own reset
  // flip-flop taken from rst_core as in the card. Outputs that no check
  // reads are left off the instances.
  /* verilator lint_off PINMISSING */
  logic rst_core;

  reset_sync core_reset (.clk(clk_core), .rst_in(rst_card | pulse[0]), .rst_out(rst_core));

  logic                rxc, rx_ctl, rx_valid, rx_lost;
  logic [3:0]          rxd;
  upf_pkg::lane_word_t rx_word;
  logic [31:0]         rx_frames;

  rgmii_source phy (.rxc(rxc), .rx_ctl(rx_ctl), .rxd(rxd));

  rx_port port (
    .rxc           (rxc),
    .rx_ctl        (rx_ctl),
    .rxd           (rxd),
    .rst_card      (rst_card),
    .rst_rx_request(rst_card | pulse[3]),
    .peer_starts_gray(2'b00),
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .flush_request (1'b0),
    .rx_valid      (rx_valid),
    .rx_word       (rx_word),
    .rx_ready      (1'b1),
    .lost          (rx_lost),
    .reg_write     (1'b0),
    .reg_index     (3'd0),
    .reg_rdata     (rx_frames)
  );

  // Meter requester 0 asks in every cycle
  logic [7:0]  mt_req_valid = 8'h01;
  logic [7:0]  mt_req_ready, mt_rsp_valid;
  logic [12:0] mt_req_meter [8] = '{default: 13'd5};
  logic [10:0] mt_req_bytes [8] = '{default: 11'd64};
  logic        meter_ack;

  meter_bank meters (
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .rst_card_core(rst_card_core),
    .mt_req_valid(mt_req_valid),
    .mt_req_ready(mt_req_ready),
    .mt_req_meter(mt_req_meter),
    .mt_req_bytes(mt_req_bytes),
    .mt_rsp_valid(mt_rsp_valid),
    .rb_req      (1'b0),
    .rb_we       (1'b0),
    .rb_addr     ('0),
    .rb_wdata    ('0),
    .rb_ack      (meter_ack)
  );

  // Session requester 0 asks in the first cycle after each table reset, then
  // every 16 cycles
  logic [3:0]  ss_req_valid = '0;
  logic [3:0]  ss_rsp_valid, ul_rsp_valid;
  logic [11:0] ss_req_session [4] = '{default: 12'd7};
  logic [1:0]  ss_req_qf [4] = '{default: 2'd0};
  logic [11:0] ul_req_session [4] = '{default: 12'd0};
  logic        session_ack;
  int          session_gap = 0;

  session_table sessions (
    .clk_core            (clk_core),
    .rst_core            (rst_core),
    .rst_card_core       (rst_card_core),
    .ss_req_valid        (ss_req_valid),
    .ss_req_session      (ss_req_session),
    .ss_req_qf           (ss_req_qf),
    .ss_rsp_valid        (ss_rsp_valid),
    .ul_req_valid        (4'b0000),
    .ul_req_session      (ul_req_session),
    .ul_rsp_valid        (ul_rsp_valid),
    .rb_req              (1'b0),
    .rb_we               (1'b0),
    .rb_addr             ('0),
    .rb_wdata            ('0),
    .rb_ack              (session_ack)
  );
  /* verilator lint_on PINMISSING */

  always @(negedge clk_core) begin
    ss_req_valid[0] <= 1'b0;
    if (sessions.rst_sessions) begin
      session_gap <= 0;
    end else begin
      session_gap <= session_gap == 15 ? 0 : session_gap + 1;
      if (session_gap == 0) ss_req_valid[0] <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Unit reset checks
  // --------------------------------------------------------------------------
  localparam int METER_LATENCY   = 10;
  localparam int SESSION_LATENCY = 13;

  logic [2:0] unit_resets;
  logic [2:0] unit_was_reset = 3'b111;
  logic       core_was_reset = 1'b1;
  logic       core_two_back = 1'b1;
  logic       card_seen = 1'b0;
  longint     core_cycle = 0;
  longint     meter_grants [$];
  longint     session_asks [$];
  int         unit_faults = 0;
  int         first_meter_grants = 0;
  int         first_session_asks = 0;
  int         first_rx_reads = 0;
  int         meter_answers = 0;
  int         session_answers = 0;

  assign unit_resets = {sessions.rst_sessions, meters.rst_meters, port.rst_port};

  task automatic unit_fault(input string what);
    unit_faults++;
    if (unit_faults <= 10) $display("FAIL %0t: %s", $realtime, what);
  endtask

  always @(posedge clk_core) begin
    core_cycle     <= core_cycle + 1;
    core_was_reset <= rst_core;
    core_two_back  <= core_was_reset;
    card_seen      <= card_seen || rst_card_core;
    unit_was_reset <= unit_resets;

    // The port's reset is high with rst_core and in the cycle after it. The
    // meters and sessions take rst_core two edges late through a
    // synchronizer, or at once with the card reset, which also sets them
    // before the first clock edge in the card.
    if ((rst_core || core_was_reset) && !port.rst_port)
      unit_fault("port reset released with rst_core");
    if (!rst_core && !core_was_reset && port.rst_port)
      unit_fault("port reset held two cycles after rst_core");
    if (card_seen && !rst_card_core && unit_resets[2:1] != {2{core_two_back}})
      unit_fault($sformatf("meter and session resets %b, rst_core two edges before %b",
                           unit_resets[2:1], core_two_back));

    // No port takes anything while its unit is in reset. The meters and
    // sessions clear their response flip-flops synchronously, so a response
    // may still show in the first cycle of a reset.
    if (port.rst_port && rx_valid)
      unit_fault("receive word offered in reset");
    if (meters.rst_meters && mt_req_ready != '0)
      unit_fault("meter request ready in reset");
    if (unit_was_reset[1] && meters.rst_meters && (mt_rsp_valid != '0 || meter_ack))
      unit_fault("meter response in reset");
    if (unit_was_reset[2] && sessions.rst_sessions && (ss_rsp_valid != '0 || ul_rsp_valid != '0 || session_ack))
      unit_fault("session response in reset");

    // Access in the first cycle after each reset
    if (card_seen && unit_was_reset[0] && !port.rst_port && rx_frames == 32'd0)
      first_rx_reads++;
    if (card_seen && unit_was_reset[1] && !meters.rst_meters) begin
      if (mt_req_valid[0] && mt_req_ready[0]) first_meter_grants++;
      else unit_fault("meter request not taken in the first cycle after reset");
    end
    if (card_seen && unit_was_reset[2] && !sessions.rst_sessions) begin
      if (ss_req_valid[0]) first_session_asks++;
      else unit_fault("no session request in the first cycle after reset");
    end

    // Every request taken out of reset is answered on time
    if (meters.rst_meters) meter_grants.delete();
    else begin
      if (mt_req_valid[0] && mt_req_ready[0]) meter_grants.push_back(core_cycle);
      if (mt_rsp_valid[0]) begin
        if (meter_grants.size() == 0) unit_fault("meter response without a request");
        else if (core_cycle - meter_grants.pop_front() != 64'(METER_LATENCY))
          unit_fault("meter response late");
        else meter_answers++;
      end
    end
    if (sessions.rst_sessions) session_asks.delete();
    else begin
      if (ss_req_valid[0]) session_asks.push_back(core_cycle);
      if (ss_rsp_valid[0]) begin
        if (session_asks.size() == 0) unit_fault("session response without a request");
        else if (core_cycle - session_asks.pop_front() != 64'(SESSION_LATENCY))
          unit_fault("session response late");
        else session_answers++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] value;
    realtime     released, pulse_start, pulse_end;
    int          hold_cycles;

    // Card reset from the pin, held for 2^HOLD_LOG2 oscillator cycles
    #50 card_rst_n = 1'b0;
    #200;
    check(rst_card, "card reset asserted by the pin");
    card_rst_n = 1'b1;
    released = $realtime;
    wait (!rst_card);
    hold_cycles = int'(($realtime - released) / 40.0);
    check(hold_cycles >= (1 << HOLD_LOG2) && hold_cycles <= (1 << HOLD_LOG2) + 4,
          $sformatf("card reset held %0d oscillator cycles after the pin", hold_cycles));

    // Loss of lock
    #400 lock_core = 1'b0;
    #200;
    check(rst_card, "card reset asserted on loss of lock");
    lock_core = 1'b1;
    wait (!rst_card);
    wait (!rst_card_core);
    #200;

    // Registers after card reset
    read_reg(8'h00, value);
    check(value == 32'h5550_4643, $sformatf("ID %h", value));
    check(phy_rst_n == 8'hFF, "PHY resets released after card reset");
    write_reg(8'h24, 32'h0000_0021);
    @(posedge clk_core);
    check(phy_rst_n == 8'hDE, $sformatf("PHY_RESET holds N6 PHY 0 and N3 PHY 1 (%h)", phy_rst_n));
    write_reg(8'h24, 32'h0);

    // Domain reset request: core and receive port 0
    fork
      write_reg(8'h20, 32'h0000_0101);
      begin
        wait (pulse != '0);
        pulse_start = $realtime;
        check(pulse == 11'b000_0000_1001, $sformatf("pulse bits %b", pulse));
        wait (pulse == '0);
        pulse_end = $realtime;
      end
    join
    check(last_ack < pulse_start, "request write acknowledged before its reset starts");
    check(pulse_end - pulse_start > 15.5 * 40.0 && pulse_end - pulse_start < 16.5 * 40.0,
          $sformatf("reset pulse %0.0f ns", pulse_end - pulse_start));
    repeat (4) @(posedge clk_core);
    read_reg(8'h20, value);
    check(value == 32'h0, $sformatf("RESET_REQUEST reads %h once issued", value));

    // A second request while the first is pending shows as waiting
    write_reg(8'h20, 32'h0000_0004);
    read_reg(8'h20, value);
    check(value == 32'h0000_0004, $sformatf("RESET_REQUEST reads %h while pending", value));
    wait (pulse == 11'b000_0000_0100);
    wait (pulse == '0);

    // clk_sram reset waits for the table's grant
    check(clear_on_start, "table clear requested after a card reset");
    write_reg(8'h20, 32'h0000_0002);
    wait (quiesce_req);
    #2us;
    check(pulse == '0, "no clk_sram reset before the grant");
    quiesce_ack = 1'b1;
    wait (pulse == 11'b000_0000_0010);
    check(!clear_on_start, "table kept over a clk_sram reset alone");
    wait (pulse == '0);
    #100;
    check(!quiesce_req, "quiesce request dropped after the reset");
    quiesce_ack = 1'b0;

    // Interrupts: sticky status, enable, write 1 to clear
    core_irq[3] = 1'b1;
    repeat (3) @(posedge clk_core);
    core_irq[3] = 1'b0;
    read_reg(8'h10, value);
    check(value == 32'h0000_0008, $sformatf("IRQ_STATUS %h after a source pulse", value));
    check(irq_n, "irq_n high while disabled");
    write_reg(8'h14, 32'h0000_0008);
    repeat (2) @(posedge clk_core);
    check(!irq_n, "irq_n low once enabled");
    write_reg(8'h10, 32'h0000_0008);
    repeat (2) @(posedge clk_core);
    check(irq_n, "irq_n high after write 1 to clear");
    lost[2] = 1'b1;
    write_reg(8'h14, 32'h0000_0400);
    write_reg(8'h10, 32'h0000_0400);
    read_reg(8'h10, value);
    check(value[10], "a held source sets its bit again after a clear");
    lost[2] = 1'b0;
    write_reg(8'h10, 32'hFFFF_FFFF);

    // MDIO write: PHY 5, register 9, data 0x1234
    mdio_bits = 0;
    write_reg(8'h40, (32'd5 << 21) | (32'd9 << 16) | 32'h1234);
    do read_reg(8'h44, value); while (value[31]);
    check(mdio_bits == 64, $sformatf("%0d MDC cycles in a write frame", mdio_bits));
    check(mdio_frame == {32'hFFFF_FFFF, 2'b01, 2'b01, 5'd5, 5'd9, 2'b10, 16'h1234},
          $sformatf("MDIO write frame %h", mdio_frame));

    // MDIO read: PHY 1, register 2
    mdio_bits = 0;
    write_reg(8'h40, (32'd1 << 27) | (32'd1 << 21) | (32'd2 << 16));
    do read_reg(8'h44, value); while (value[31]);
    check(mdio_frame[63:18] == {32'hFFFF_FFFF, 2'b01, 2'b10, 5'd1, 5'd2},
          $sformatf("MDIO read frame header %h", mdio_frame[63:18]));
    check(value[15:0] == 16'hBEEF, $sformatf("MDIO read data %h", value[15:0]));
    read_reg(8'h10, value);
    check(value[16], "MDIO done raised in IRQ_STATUS");

    // Core resets alone in mid-traffic, one frame received before each
    for (int n = 0; n < 6; n++) begin
      int resets_before, meter_before, session_before;
      resets_before  = first_meter_grants;
      meter_before   = meter_answers;
      session_before = session_answers;
      phy.send(with_fcs(make_frame(60 + n, n)));
      repeat (20) @(posedge clk_core);
      check(rx_frames != 32'd0, $sformatf("RX_FRAMES %0d before core reset %0d", rx_frames, n));
      repeat (n * 3) @(posedge clk_core);
      write_reg(8'h20, 32'h0000_0001);
      wait (rst_core);
      wait (!rst_core);
      repeat (40) @(posedge clk_core);
      check(first_meter_grants == resets_before + 1,
            $sformatf("meter request taken at once after core reset %0d", n));
      check(meter_answers > meter_before && session_answers > session_before,
            $sformatf("meters and sessions answer after core reset %0d", n));
    end
    phy.send(with_fcs(make_frame(64, 9)));
    repeat (20) @(posedge clk_core);
    check(rx_frames == 32'd1, $sformatf("RX_FRAMES %0d after the last core reset", rx_frames));
    check(first_rx_reads == first_meter_grants && first_session_asks == first_meter_grants,
          $sformatf("first cycles after reset: %0d receive reads, %0d meter grants, %0d session requests",
                    first_rx_reads, first_meter_grants, first_session_asks));
    check(!rx_lost, "receive clock present throughout");
    check(unit_faults == 0, $sformatf("%0d unit reset faults", unit_faults));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_resets failed");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "tb_resets timed out");
  end

endmodule
