// ============================================================================
// tb_resets.sv : reset controller, global registers and MDIO unit test
// ============================================================================

`timescale 1ns / 1ps

module tb_resets;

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

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_resets failed");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "tb_resets timed out");
  end

endmodule
