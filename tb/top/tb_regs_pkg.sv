// ============================================================================
// tb_regs_pkg.sv : register map and quad-SPI framing seen by the testbench
// ============================================================================

package tb_regs_pkg;

  // --------------------------------------------------------------------------
  // Quad-SPI framing
  // --------------------------------------------------------------------------
  localparam logic [7:0] QSPI_CMD_READ   = 8'h0B;
  localparam logic [7:0] QSPI_CMD_WRITE  = 8'h02;
  localparam int         QSPI_DUMMY      = 16;
  localparam real        QSPI_SCLK_MHZ   = 50.0;
  localparam real        QSPI_CS_HOLD_NS = 10.0;
  localparam real        QSPI_CS_HIGH_NS = 40.0;

  // --------------------------------------------------------------------------
  // Global registers
  // --------------------------------------------------------------------------
  localparam logic [23:0] REG_ID          = 24'h000000;
  localparam logic [23:0] REG_VERSION     = 24'h000004;
  localparam logic [23:0] REG_SCRATCH     = 24'h000008;
  localparam logic [23:0] REG_STATUS      = 24'h00000C;
  localparam logic [23:0] REG_IRQ_STATUS  = 24'h000010;
  localparam logic [23:0] REG_IRQ_ENABLE  = 24'h000014;
  localparam logic [23:0] REG_IRQ_PENDING = 24'h000018;
  localparam logic [23:0] REG_RESET       = 24'h000020;
  localparam logic [23:0] REG_PHY_RESET   = 24'h000024;
  localparam logic [23:0] REG_DRAIN_BOUND = 24'h000030;
  localparam logic [23:0] REG_AGE_LIMIT   = 24'h000034;
  localparam logic [23:0] REG_CLOCK_LOST  = 24'h000050;

  localparam logic [31:0] CARD_ID = 32'h5550_4643;

  localparam int STATUS_PLL_A = 0;
  localparam int STATUS_PLL_B = 1;

  // Bits of REG_RESET, one reset pulse per bit written as one
  localparam int RESET_CORE = 0;
  localparam int RESET_SRAM = 1;
  localparam int RESET_TX   = 2;
  localparam int RESET_RX0  = 8;

  localparam int IRQ_REFUSED    = 0;
  localparam int IRQ_CLOCK_LOSS = 8;
  localparam int IRQ_MDIO_N6    = 16;
  localparam int IRQ_MDIO_N3    = 17;
  localparam int IRQ_WORD_LOST  = 18;
  localparam int IRQ_READ_LATE  = 19;

  // --------------------------------------------------------------------------
  // Stream commands
  // --------------------------------------------------------------------------
  localparam logic [23:0] REG_CMD_KEY_LO        = 24'h000100;
  localparam logic [23:0] REG_CMD_KEY_HI        = 24'h000104;
  localparam logic [23:0] REG_CMD_FIELDS        = 24'h000108;
  localparam logic [23:0] REG_CMD_HANDLE        = 24'h00010C;
  localparam logic [23:0] REG_CMD_OPCODE        = 24'h000110;
  localparam logic [23:0] REG_CMD_STATUS        = 24'h000114;
  localparam logic [23:0] REG_CMD_RESULT_FIELDS = 24'h000118;
  localparam logic [23:0] REG_CMD_RESULT_HANDLE = 24'h00011C;
  localparam logic [23:0] REG_CMD_FORWARDED     = 24'h000120;
  localparam logic [23:0] REG_CMD_REFUSED       = 24'h000130;

  // Fields word: {meter[28:16], blocked[15], qf[13:12], session[11:0]}
  localparam int FIELD_SESSION = 0;
  localparam int FIELD_QF      = 12;
  localparam int FIELD_BLOCKED = 15;
  localparam int FIELD_METER   = 16;

  localparam logic [3:0] OP_INSERT        = 4'd1;
  localparam logic [3:0] OP_DELETE        = 4'd2;
  localparam logic [3:0] OP_MODIFY        = 4'd3;
  localparam logic [3:0] OP_BLOCK         = 4'd4;
  localparam logic [3:0] OP_UNBLOCK       = 4'd5;
  localparam logic [3:0] OP_READ          = 4'd6;
  localparam logic [3:0] OP_COUNTER_READ  = 4'd7;
  localparam logic [3:0] OP_COUNTER_CLEAR = 4'd8;

  // Status word: code in [3:0], busy in bit 8, table ready in bit 9
  localparam int CMD_BUSY        = 8;
  localparam int CMD_TABLE_READY = 9;

  localparam logic [3:0] STATUS_IDLE      = 4'd0;
  localparam logic [3:0] STATUS_BUSY      = 4'd1;
  localparam logic [3:0] STATUS_OK        = 4'd2;
  localparam logic [3:0] STATUS_EXISTS    = 4'd3;
  localparam logic [3:0] STATUS_NOT_FOUND = 4'd4;
  localparam logic [3:0] STATUS_REFUSED   = 4'd5;
  localparam logic [3:0] STATUS_ABORTED   = 4'd6;
  localparam logic [3:0] STATUS_NOT_READY = 4'd8;

  // Model insert status (0 ok, 1 exists, 2 refused) as the card reports it
  function automatic logic [3:0] insert_status(int model);
    case (model)
      0:       return STATUS_OK;
      1:       return STATUS_EXISTS;
      default: return STATUS_REFUSED;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Ports, 0x100 each (0..3 N6, 4..7 N3)
  // --------------------------------------------------------------------------
  localparam logic [23:0] PORT_BASE   = 24'h001000;
  localparam logic [23:0] PORT_STRIDE = 24'h000100;

  // N6 block
  localparam logic [23:0] N6_PCP_CLASS = 24'h000000;
  localparam logic [23:0] N6_C0_LIMIT  = 24'h00000C;
  localparam logic [23:0] N6_GREEN     = 24'h000010;
  localparam logic [23:0] N6_YELLOW    = 24'h000014;
  localparam logic [23:0] N6_DROPS     = 24'h000040;

  // N3 block
  localparam logic [23:0] N3_MAC_HI    = 24'h000000;
  localparam logic [23:0] N3_MAC_LO    = 24'h000004;
  localparam logic [23:0] N3_IPV4      = 24'h000008;
  localparam logic [23:0] N3_C0_LIMIT  = 24'h00000C;
  localparam logic [23:0] N3_GREEN     = 24'h000010;
  localparam logic [23:0] N3_YELLOW    = 24'h000014;
  localparam logic [23:0] N3_IDSEQ     = 24'h000030;
  localparam logic [23:0] N3_DROPS     = 24'h000040;

  // Transmit counters of every port
  localparam logic [23:0] PORT_TX_FRAMES = 24'h000038;
  localparam logic [23:0] PORT_TX_BYTES  = 24'h00003C;

  // Receive counters of every port
  localparam logic [23:0] PORT_RX_FRAMES   = 24'h0000C0;
  localparam logic [23:0] PORT_RX_BYTES    = 24'h0000C4;
  localparam logic [23:0] PORT_RX_ERRORS   = 24'h0000C8;
  localparam logic [23:0] PORT_RX_RUNTS    = 24'h0000CC;
  localparam logic [23:0] PORT_RX_OVERFLOW = 24'h0000D0;
  localparam logic [23:0] PORT_CLOCK_LOSS  = 24'h0000D4;
  localparam logic [23:0] PORT_RX_STATUS   = 24'h0000D8;

  localparam logic [31:0] PCP_CLASS_RESET = 32'h0000_05AF;
  localparam int          C0_LIMIT_RESET  = 2000;
  localparam int          GREEN_RESET     = 1024;
  localparam int          YELLOW_RESET    = 768;

  // Drop reasons counted by port blocks; the N6 block counts reasons 1 to 10
  // of the downlink and the N3 block reasons 1 to 13 of the uplink
  localparam int N6_REASONS = 10;
  localparam int N3_REASONS = 13;

  function automatic bit uplink_reason(int reason);
    return reason inside {[1:2], [7:13]};
  endfunction

  function automatic logic [23:0] port_reg(int port, logic [23:0] offset);
    return PORT_BASE + PORT_STRIDE * 24'(port) + offset;
  endfunction

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------
  // Word 0 of every entry commits the words staged before it, so it is
  // always written last.
  localparam logic [23:0] PEER_BASE      = 24'h010000;
  localparam logic [23:0] PEER_STRIDE    = 24'h000010;
  localparam logic [23:0] SESSION_BASE   = 24'h020000;
  localparam logic [23:0] SESSION_STRIDE = 24'h000020;
  localparam logic [23:0] PROFILE_BASE   = 24'h040000;
  localparam logic [23:0] PROFILE_STRIDE = 24'h000010;
  localparam logic [23:0] METER_BASE     = 24'h060000;
  localparam logic [23:0] METER_STRIDE   = 24'h000010;

  function automatic logic [31:0] session_word0(bit valid, bit blocked, logic [19:0] teid_tag);
    return {valid, blocked, 10'd0, teid_tag};
  endfunction

  function automatic logic [31:0] session_word2(logic [7:0] peer, logic [12:0] ul_meter);
    return {8'd0, peer, 3'd0, ul_meter};
  endfunction

  function automatic logic [31:0] flow_word(bit valid, logic [5:0] qfi, logic [1:0] cls,
                                            logic [5:0] dscp);
    return {7'd0, valid, 2'd0, qfi, 6'd0, cls, 2'd0, dscp};
  endfunction

  // Flow word as the model takes it: {valid[15], dscp[13:8], cls[7:6], qfi[5:0]}
  function automatic int model_flow(bit valid, logic [5:0] qfi, logic [1:0] cls,
                                    logic [5:0] dscp);
    return int'({16'd0, valid, 1'b0, dscp, cls, qfi});
  endfunction

endpackage
