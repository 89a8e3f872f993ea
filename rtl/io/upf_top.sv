// ============================================================================
// upf_top.sv : card top level, pins, clocks and I/O units
// ============================================================================

// Status outputs that nothing here needs are left open, and the register
// master also reads rst_core as a level to hold accesses while the core is
// in reset
/* verilator lint_off PINCONNECTEMPTY */
/* verilator lint_off SYNCASYNCNET */

module upf_top #(
  parameter int SRAM_RD_LAT    = 3,
  parameter int SRAM_PHASE_DEG = 180,
  parameter int HOLD_LOG2      = 18,
  parameter int LOSS_CYCLES    = 180,
  parameter int RECOVER_CYCLES = 9000,
  parameter int DUMMY_CYCLES   = 16,
  parameter int RX_DELAY_TAPS  = 39,
  parameter int CLEAR_WORDS    = 524288
) (
  input  wire        osc_25,
  input  wire        card_rst_n,

  input  wire [3:0]  n6_rxc,
  input  wire [3:0]  n6_rx_ctl,
  input  wire [15:0] n6_rxd,
  output wire [3:0]  n6_txc,
  output wire [3:0]  n6_tx_ctl,
  output wire [15:0] n6_txd,

  input  wire [3:0]  n3_rxc,
  input  wire [3:0]  n3_rx_ctl,
  input  wire [15:0] n3_rxd,
  output wire [3:0]  n3_txc,
  output wire [3:0]  n3_tx_ctl,
  output wire [15:0] n3_txd,

  output wire        n6_mdc,
  inout  wire        n6_mdio,
  output wire [3:0]  n6_phy_rst_n,
  output wire        n3_mdc,
  inout  wire        n3_mdio,
  output wire [3:0]  n3_phy_rst_n,

  output wire        sram_clk,
  output wire [19:0] sram_a,
  inout  wire [35:0] sram_dq,
  output wire [3:0]  sram_bw_n,
  output wire        sram_we_n,
  output wire        sram_ce_n,
  output wire        sram_oe_n,
  output wire        sram_adv_ld,
  output wire        sram_cen_n,
  output wire        sram_zz,

  input  wire        qspi_sclk,
  input  wire        qspi_cs_n,
  inout  wire [3:0]  qspi_io,
  output wire        irq_n,

  output wire [3:0]  led
);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic clk_tx, clk_core, clk_sram, clk_sram_ph;
  logic lock_tx, lock_core;

  pll_tx pll_a (.osc_25(osc_25), .clk_tx(clk_tx), .lock(lock_tx));

  pll_core #(.SRAM_PHASE_DEG(SRAM_PHASE_DEG)) pll_b (
    .osc_25     (osc_25),
    .clk_sram   (clk_sram),
    .clk_core   (clk_core),
    .clk_sram_ph(clk_sram_ph),
    .lock       (lock_core)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  localparam int DOMAINS = 11;

  logic               rst_card, rst_card_core;
  logic               rst_core, rst_sram, rst_tx;
  logic               reset_request, reset_ack;
  logic [DOMAINS-1:0] reset_bits, reset_pulse, reset_waiting;
  logic               sram_quiesce_req, sram_quiesce_ack, sram_clear_on_start;

  reset_ctrl #(.HOLD_LOG2(HOLD_LOG2), .DOMAINS(DOMAINS)) resets (
    .osc_25             (osc_25),
    .card_rst_n         (card_rst_n),
    .lock_tx            (lock_tx),
    .lock_core          (lock_core),
    .rst_card           (rst_card),
    .request            (reset_request),
    .request_bits       (reset_bits),
    .request_ack        (reset_ack),
    .pulse              (reset_pulse),
    .waiting            (reset_waiting),
    .sram_quiesce_req   (sram_quiesce_req),
    .sram_quiesce_ack   (sram_quiesce_ack),
    .sram_clear_on_start(sram_clear_on_start)
  );

  reset_sync card_core_reset (.clk(clk_core), .rst_in(rst_card),                  .rst_out(rst_card_core));
  reset_sync core_reset      (.clk(clk_core), .rst_in(rst_card | reset_pulse[0]), .rst_out(rst_core));
  reset_sync sram_reset      (.clk(clk_sram), .rst_in(rst_card | reset_pulse[1]), .rst_out(rst_sram));
  reset_sync tx_reset        (.clk(clk_tx),   .rst_in(rst_card | reset_pulse[2]), .rst_out(rst_tx));

  // --------------------------------------------------------------------------
  // Receive ports, N6 then N3
  // --------------------------------------------------------------------------
  wire  [7:0]  rxc    = {n3_rxc, n6_rxc};
  wire  [7:0]  rx_ctl = {n3_rx_ctl, n6_rx_ctl};
  wire  [31:0] rxd    = {n3_rxd, n6_rxd};

  logic [7:0]          rx_valid, rx_ready;
  upf_pkg::lane_word_t rx_word [8];
  logic [7:0]          lost, present, rx_activity;
  logic [7:0]          flush_request;
  logic [7:0]          counter_write;
  logic [2:0]          counter_index;
  logic [31:0]         counter_rdata [8];

  sync_2ff #(.WIDTH(8)) flush_sync (
    .clk(clk_core), .rst(rst_core), .d(reset_pulse[10:3]), .q(flush_request)
  );

  // Frame start counts of the transmit ports, clk_tx
  logic [1:0] tx_starts [8];
  logic [1:0] tx_starts_gray [8];

  for (genvar p = 0; p < 8; p++) begin : g_rx
    logic                port_valid, port_ready, middle_valid, middle_ready;
    upf_pkg::lane_word_t port_word, middle_word;
    logic                rst_slice;

    rx_port #(
      .RX_DELAY_TAPS (RX_DELAY_TAPS),
      .LOSS_CYCLES   (LOSS_CYCLES),
      .RECOVER_CYCLES(RECOVER_CYCLES)
    ) port (
      .rxc           (rxc[p]),
      .rx_ctl        (rx_ctl[p]),
      .rxd           (rxd[4*p +: 4]),
      .rst_card      (rst_card),
      .rst_rx_request(rst_card | reset_pulse[3+p]),
      .peer_starts_gray(tx_starts_gray[(p + 4) % 8]),
      .clk_core      (clk_core),
      .rst_core      (rst_core),
      .flush_request (flush_request[p]),
      .rx_valid      (port_valid),
      .rx_word       (port_word),
      .rx_ready      (port_ready),
      .lost          (lost[p]),
      .present       (present[p]),
      .loss_event    (),
      .activity      (rx_activity[p]),
      .reg_write     (counter_write[p]),
      .reg_index     (counter_index),
      .reg_rdata     (counter_rdata[p])
    );

    // Two register slices carry each lane stream across the die, so that
    // neither the valid path nor the ready path runs from a port at the pins
    // to its lane in the middle in one clk_core cycle.
    reset_local slice_reset (.clk(clk_core), .rst_in(rst_core), .rst_out(rst_slice));

    reg_slice #(.WIDTH($bits(upf_pkg::lane_word_t))) port_slice (
      .clk       (clk_core),
      .rst       (rst_slice),
      .in_valid  (port_valid),
      .in_data   (port_word),
      .in_ready  (port_ready),
      .out_valid (middle_valid),
      .out_data  (middle_word),
      .out_ready (middle_ready)
    );

    reg_slice #(.WIDTH($bits(upf_pkg::lane_word_t))) lane_slice (
      .clk       (clk_core),
      .rst       (rst_slice),
      .in_valid  (middle_valid),
      .in_data   (middle_word),
      .in_ready  (middle_ready),
      .out_valid (rx_valid[p]),
      .out_data  (rx_word[p]),
      .out_ready (rx_ready[p])
    );
  end

  // --------------------------------------------------------------------------
  // Transmit ports, N6 then N3
  // --------------------------------------------------------------------------
  logic [7:0]  tx_valid, tx_last, tx_ready;
  logic [7:0]  tx_data [8];
  wire  [7:0]  txc, tx_ctl;
  wire  [31:0] txd;

  // A register slice sits between each lane and its MAC, because the lanes
  // are placed toward the middle of the die and the MACs at the pins.
  for (genvar p = 0; p < 8; p++) begin : g_tx
    logic       mac_valid, mac_last, mac_ready;
    logic [7:0] mac_data;
    logic [1:0] mac_starts, mac_gray;
    logic [1:0] gray_stage [2];

    reg_slice #(.WIDTH(9)) slice (
      .clk       (clk_tx),
      .rst       (rst_tx),
      .in_valid  (tx_valid[p]),
      .in_data   ({tx_last[p], tx_data[p]}),
      .in_ready  (tx_ready[p]),
      .out_valid (mac_valid),
      .out_data  ({mac_last, mac_data}),
      .out_ready (mac_ready)
    );

    rgmii_tx mac (
      .clk_tx    (clk_tx),
      .rst_tx    (rst_tx),
      .tx_valid  (mac_valid),
      .tx_data   (mac_data),
      .tx_last   (mac_last),
      .tx_ready  (mac_ready),
      .starts    (mac_starts),
      .starts_gray (mac_gray),
      .txc       (txc[p]),
      .tx_ctl    (tx_ctl[p]),
      .txd       (txd[4*p +: 4])
    );

    // The start count reaches the lane's egress and, in Gray code, the
    // receive port of the other network across the die. The Gray code takes
    // three clk_tx stages, which the placer can spread along the way so that
    // the crossing into rx_clk starts near that port. They also delay the
    // count by 24 ns, so that the receive port counts a frame once its first
    // preamble byte is about 12 ns ahead of the last byte on RXD.
    always_ff @(posedge clk_tx or posedge rst_tx) begin
      if (rst_tx) begin
        tx_starts[p]      <= '0;
        gray_stage[0]     <= '0;
        gray_stage[1]     <= '0;
        tx_starts_gray[p] <= '0;
      end else begin
        tx_starts[p]      <= mac_starts;
        gray_stage[0]     <= mac_gray;
        gray_stage[1]     <= gray_stage[0];
        tx_starts_gray[p] <= gray_stage[1];
      end
    end
  end

  assign {n3_txc, n6_txc}       = txc;
  assign {n3_tx_ctl, n6_tx_ctl} = tx_ctl;
  assign {n3_txd, n6_txd}       = txd;

  // --------------------------------------------------------------------------
  // Quad-SPI and register bus
  // --------------------------------------------------------------------------
  logic [3:0]  qspi_in, qspi_out;
  logic        qspi_oe;
  logic        cmd_valid, cmd_take;
  logic [56:0] cmd_data;
  logic        resp_write;
  logic [33:0] resp_data;
  logic [2:0]  resp_free;
  logic        qspi_overflow;
  logic        qspi_late;

  for (genvar i = 0; i < 4; i++) begin : g_qspi_io
    BB pad (.I(qspi_out[i]), .T(!qspi_oe), .O(qspi_in[i]), .B(qspi_io[i]));
  end

  qspi_slave #(.DUMMY_CYCLES(DUMMY_CYCLES)) qspi (
    .qspi_sclk     (qspi_sclk),
    .qspi_cs_n     (qspi_cs_n),
    .io_in         (qspi_in),
    .io_out        (qspi_out),
    .io_oe         (qspi_oe),
    .rst_card      (rst_card),
    .clk_core      (clk_core),
    .rst_card_core (rst_card_core),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_take      (cmd_take),
    .resp_write    (resp_write),
    .resp_data     (resp_data),
    .resp_free     (resp_free),
    .overflow_pulse(qspi_overflow),
    .late_pulse    (qspi_late)
  );

  logic        bus_req, bus_we, bus_ack;
  logic [23:2] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;

  regbus_master master (
    .clk_core     (clk_core),
    .rst_card_core(rst_card_core),
    .rst_core     (rst_core),
    .qspi_cs_n    (qspi_cs_n),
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

  logic        global_req, global_ack, core_req, core_ack;
  logic [31:0] global_rdata, core_rdata;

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

  // --------------------------------------------------------------------------
  // Global registers, interrupt, MDIO, LEDs
  // --------------------------------------------------------------------------
  logic [7:0] core_irq;
  logic [1:0] locks;
  logic [7:0] phy_rst_n;
  logic [1:0] mdc, mdio_out, mdio_oe, mdio_in;

  sync_2ff #(.WIDTH(2)) lock_sync (
    .clk(clk_core), .rst(rst_card_core), .d({lock_core, lock_tx}), .q(locks)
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
    .locks        (locks),
    .present      (present),
    .lost         (lost),
    .core_irq     (core_irq),
    .qspi_overflow(qspi_overflow),
    .qspi_late    (qspi_late),
    .rx_activity  (rx_activity),
    .card_running (!rst_core),
    .irq_n        (irq_n),
    .reset_request(reset_request),
    .reset_bits   (reset_bits),
    .reset_ack    (reset_ack),
    .reset_waiting(reset_waiting),
    .phy_rst_n    (phy_rst_n),
    .led          (led),
    .mdc          (mdc),
    .mdio_out     (mdio_out),
    .mdio_oe      (mdio_oe),
    .mdio_in      (mdio_in)
  );

  assign {n3_phy_rst_n, n6_phy_rst_n} = phy_rst_n;
  assign n6_mdc = mdc[0];
  assign n3_mdc = mdc[1];

  BB n6_mdio_pad (.I(mdio_out[0]), .T(!mdio_oe[0]), .O(mdio_in[0]), .B(n6_mdio));
  BB n3_mdio_pad (.I(mdio_out[1]), .T(!mdio_oe[1]), .O(mdio_in[1]), .B(n3_mdio));

  // --------------------------------------------------------------------------
  // Core
  // --------------------------------------------------------------------------
  upf_core #(.SRAM_RD_LAT(SRAM_RD_LAT), .CLEAR_WORDS(CLEAR_WORDS)) core (
    .clk_core   (clk_core),
    .rst_core   (rst_core),
    .rst_card_core (rst_card_core),
    .clk_sram   (clk_sram),
    .rst_sram   (rst_sram),
    .clk_sram_ph(clk_sram_ph),
    .clk_tx     (clk_tx),
    .rst_tx     (rst_tx),
    .rx_valid   (rx_valid),
    .rx_word    (rx_word),
    .rx_ready   (rx_ready),
    .tx_valid   (tx_valid),
    .tx_data    (tx_data),
    .tx_last    (tx_last),
    .tx_ready   (tx_ready),
    .tx_starts  (tx_starts),
    .sram_clk   (sram_clk),
    .sram_a     (sram_a),
    .sram_dq    (sram_dq),
    .sram_bw_n  (sram_bw_n),
    .sram_we_n  (sram_we_n),
    .sram_ce_n  (sram_ce_n),
    .sram_oe_n  (sram_oe_n),
    .sram_adv_ld(sram_adv_ld),
    .sram_cen_n (sram_cen_n),
    .sram_zz    (sram_zz),
    .rb_req     (core_req),
    .rb_we      (bus_we),
    .rb_addr    (bus_addr),
    .rb_wdata   (bus_wdata),
    .rb_ack     (core_ack),
    .rb_rdata   (core_rdata),
    .irq_source (core_irq),

    .sram_clear_on_start(sram_clear_on_start),
    .sram_quiesce_req   (sram_quiesce_req),
    .sram_quiesce_ack   (sram_quiesce_ack)
  );

endmodule
