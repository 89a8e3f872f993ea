// ============================================================================
// sram_nobl.sv : 1M x 36 pipelined no-bus-latency SRAM model
// ============================================================================

`timescale 1ns / 1ps

module sram_nobl #(
  parameter int          SRAM_RD_LAT = 3,
  parameter real         PERIOD_NS   = 6.667,
  parameter real         PHASE_NS    = 3.333,
  parameter real         VALID_NS    = 0.5,
  parameter real         HOLD_NS     = 0.3,
  parameter bit          INIT        = 1'b0,
  parameter logic [35:0] INIT_VALUE  = '0,
  parameter bit          STOP        = 1'b1,
  // Data bus drive windows at the SRAM pins, for the turnaround check. The
  // SRAM figures count from the sram_clk edge at the ODDR, the card figures
  // from the clk_sram edge that launches the write data.
  parameter real         SRAM_ON_NS  = 3.36,
  parameter real         SRAM_OFF_NS = 7.04,
  parameter real         CARD_ON_NS  = 2.88,
  parameter real         CARD_OFF_NS = 4.21
) (
  input  logic        sram_clk,
  input  logic [19:0] sram_a,
  inout  wire  [35:0] sram_dq,
  input  logic [3:0]  sram_bw_n,
  input  logic        sram_we_n,
  input  logic        sram_ce_n,
  input  logic        sram_oe_n,
  input  logic        sram_adv_ld,
  input  logic        sram_cen_n,
  input  logic        sram_zz
);

  localparam int HISTORY = SRAM_RD_LAT + 2;

  // Read data is placed so that the controller's input register, clocked
  // PHASE_NS ahead of sram_clk, takes it SRAM_RD_LAT edges after it launched
  // the address. All board and I/O delays are folded into that placement.
  localparam real DRIVE_NS   = PERIOD_NS - PHASE_NS + VALID_NS;
  localparam real RELEASE_NS = PERIOD_NS - PHASE_NS + HOLD_NS;

  // --------------------------------------------------------------------------
  // Array
  // --------------------------------------------------------------------------
  logic [35:0] memory  [1 << 20];
  bit          written [1 << 20];

  int unsigned complaints = 0;

  function automatic void complain(input string text);
    complaints++;
    if (STOP)                  $error("sram_nobl: %s", text);
    else if (complaints <= 20) $display("sram_nobl: %s", text);
  endfunction

  int unsigned reads;
  int unsigned writes;
  int unsigned unwritten_reads;
  int unsigned contentions;
  int unsigned protocol_errors;
  int unsigned write_turnarounds;
  int unsigned read_turnarounds;

  initial begin
    reads             = 0;
    writes            = 0;
    unwritten_reads   = 0;
    contentions       = 0;
    protocol_errors   = 0;
    write_turnarounds = 0;
    read_turnarounds  = 0;
    if (INIT) begin
      for (int i = 0; i < (1 << 20); i++) begin
        memory[i]  = INIT_VALUE;
        written[i] = 1'b1;
      end
    end
    if (SRAM_RD_LAT < 2 || PHASE_NS <= VALID_NS || PHASE_NS >= PERIOD_NS) begin
      complain($sformatf("SRAM_RD_LAT %0d and phase %0.3f ns cannot be modelled", SRAM_RD_LAT, PHASE_NS));
      protocol_errors = protocol_errors + 1;
    end
  end


  // --------------------------------------------------------------------------
  // Turnaround at the pins
  // --------------------------------------------------------------------------
  // The read data placement below folds every pin delay into the capture
  // edge and so hides the half-cycle clock offset. Drive windows are worked
  // out here in pin time instead. A read holds the bus from the edge after its
  // address to the edge after that, and the card drives write data for one
  // cycle from the second clk_sram edge after its address.
  realtime sram_off_at = 0.0;
  realtime card_off_at = 0.0;

  task automatic check_turnaround(input bit read, input bit write);
    realtime now, start;

    now = $realtime;

    if (read) begin
      start = now + PERIOD_NS + SRAM_ON_NS;
      if (start < card_off_at) begin
        read_turnarounds = read_turnarounds + 1;
        contentions      = contentions + 1;
        complain($sformatf("read follows a write without a deselect cycle at %0t (%0.2f ns on both ends)",
                           $time, card_off_at - start));
      end
      sram_off_at = now + 2.0 * PERIOD_NS + SRAM_OFF_NS;
    end

    if (write) begin
      start = now + 2.0 * PERIOD_NS - PHASE_NS + CARD_ON_NS;
      if (start < sram_off_at) begin
        write_turnarounds = write_turnarounds + 1;
        contentions       = contentions + 1;
        complain($sformatf("write follows a read without a deselect cycle at %0t (%0.2f ns on both ends)",
                           $time, sram_off_at - start));
      end
      card_off_at = now + 3.0 * PERIOD_NS - PHASE_NS + CARD_OFF_NS;
    end
  endtask

  final begin
    if (complaints != 0)
      $display("sram_nobl: %0d contentions (%0d write and %0d read turnarounds), %0d protocol errors",
               contentions, write_turnarounds, read_turnarounds, protocol_errors);
  end

  // --------------------------------------------------------------------------
  // Bus driver
  // --------------------------------------------------------------------------
  logic        drive;
  logic [35:0] drive_value;

  initial drive = 1'b0;

  assign sram_dq = drive ? drive_value : 36'bz;

  // --------------------------------------------------------------------------
  // Command pipeline
  // --------------------------------------------------------------------------
  // Entry k holds the command captured k + 1 edges before the current one.
  bit          past_read  [HISTORY];
  bit          past_write [HISTORY];
  logic [19:0] past_addr  [HISTORY];
  logic [3:0]  past_bytes [HISTORY];

  bit          now_read, now_write;

  initial begin
    for (int k = 0; k < HISTORY; k++) begin
      past_read[k]  = 1'b0;
      past_write[k] = 1'b0;
    end
  end

  task automatic place(input logic [35:0] value, input logic enable);
    fork
      begin
        #(DRIVE_NS);
        drive_value = value;
        drive       = enable;
      end
    join_none
  endtask

  task automatic release_bus();
    fork
      begin
        #(RELEASE_NS);
        drive = 1'b0;
      end
    join_none
  endtask

  always @(posedge sram_clk) begin
    logic [35:0] mask;
    logic [35:0] value;
    logic [19:0] address;
    bit          due;

    // Another driver on the bus shows as a value other than our own
    if (drive && sram_dq !== drive_value) begin
      contentions = contentions + 1;
      complain($sformatf("bus contention at %0t", $time));
    end

    // Capture
    now_read  = 1'b0;
    now_write = 1'b0;
    if (sram_zz || sram_cen_n) begin
      if (!sram_ce_n) begin
        protocol_errors = protocol_errors + 1;
        complain($sformatf("command with ZZ or CEN inactive at %0t", $time));
      end
    end else if (!sram_ce_n) begin
      if (sram_adv_ld) begin
        protocol_errors = protocol_errors + 1;
        complain($sformatf("burst advance is not modelled (%0t)", $time));
      end
      now_read  = sram_we_n;
      now_write = !sram_we_n;
    end
    check_turnaround(now_read, now_write);

    // Write data two edges behind its address
    if (past_write[1]) begin
      if (drive) begin
        contentions = contentions + 1;
        complain($sformatf("write data slot at %0t overlaps read data", $time));
      end
      if ($isunknown(sram_dq)) begin
        protocol_errors = protocol_errors + 1;
        complain($sformatf("write data undriven at %0t", $time));
      end
      mask = {{9{!past_bytes[1][3]}}, {9{!past_bytes[1][2]}},
              {9{!past_bytes[1][1]}}, {9{!past_bytes[1][0]}}};
      memory[past_addr[1]]  = (memory[past_addr[1]] & ~mask) | (sram_dq & mask);
      written[past_addr[1]] = written[past_addr[1]] || (past_bytes[1] == 4'b0000);
      writes = writes + 1;
    end

    // Read data onto the bus, or let go of it
    if (SRAM_RD_LAT == 2) begin
      due     = now_read;
      address = sram_a;
    end else begin
      due     = past_read[SRAM_RD_LAT - 3];
      address = past_addr[SRAM_RD_LAT - 3];
    end
    if (due) begin
      value = memory[address];
      if (!written[address]) begin
        value           = 36'bx;
        unwritten_reads = unwritten_reads + 1;
      end
      reads = reads + 1;
      place(value, !sram_oe_n);
    end else if (drive) begin
      release_bus();
    end

    past_read[0]  <= now_read;
    past_write[0] <= now_write;
    past_addr[0]  <= sram_a;
    past_bytes[0] <= sram_bw_n;
    for (int k = 1; k < HISTORY; k++) begin
      past_read[k]  <= past_read[k-1];
      past_write[k] <= past_write[k-1];
      past_addr[k]  <= past_addr[k-1];
      past_bytes[k] <= past_bytes[k-1];
    end
  end

endmodule
