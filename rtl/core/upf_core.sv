// ============================================================================
// upf_core.sv : lanes, stream table, meters and sessions
// ============================================================================

module upf_core
  import upf_pkg::*;
#(
  parameter int SRAM_RD_LAT = 3,
  parameter int CHAIN_MAX   = 16,
  parameter int CLEAR_WORDS = 524288
) (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        rst_card_core,
  input  logic        clk_sram,
  input  logic        rst_sram,
  input  logic        clk_sram_ph,
  input  logic        clk_tx,
  input  logic        rst_tx,

  // Receive lanes, clk_core: N6 ports 0 to 3, N3 ports 4 to 7
  input  logic [7:0]  rx_valid,
  input  lane_word_t  rx_word [8],
  output logic [7:0]  rx_ready,

  // Transmit byte streams, clk_tx: N6 ports 0 to 3, N3 ports 4 to 7
  output logic [7:0]  tx_valid,
  output logic [7:0]  tx_data [8],
  output logic [7:0]  tx_last,
  input  logic [7:0]  tx_ready,
  input  logic [1:0]  tx_starts [8],

  // SRAM pins
  output logic        sram_clk,
  output logic [19:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic [3:0]  sram_bw_n,
  output logic        sram_we_n,
  output logic        sram_ce_n,
  output logic        sram_oe_n,
  output logic        sram_adv_ld,
  output logic        sram_cen_n,
  output logic        sram_zz,

  // Register bus slave, clk_core
  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [23:2] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,

  output logic [7:0]  irq_source,

  // clk_sram reset deferral
  input  logic        sram_clear_on_start,
  input  logic        sram_quiesce_req,
  output logic        sram_quiesce_ack
);

  // ==========================================================================
  // Register bus bridge
  // ==========================================================================
  // The access is registered on its way in and its result on its way out,
  // because the slaves sit across the whole die.
  logic        bus_req;
  logic        bus_we;
  logic [23:2] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;

  // The bus stages reset synchronously, so they take rst_core through a
  // synchronizer of their own, in step with the bus master's
  logic rst_bus;

  sync_2ff #(.RESET_VALUE(1'b1)) bus_reset (
    .clk(clk_core), .rst(rst_card_core), .d(rst_core), .q(rst_bus)
  );

  bus_slice bridge (
    .clk        (clk_core),
    .rst        (rst_bus),
    .up_req     (rb_req),
    .up_we      (rb_we),
    .up_addr    (rb_addr),
    .up_wdata   (rb_wdata),
    .up_ack     (rb_ack),
    .up_rdata   (rb_rdata),
    .down_req   (bus_req),
    .down_we    (bus_we),
    .down_addr  (bus_addr),
    .down_wdata (bus_wdata),
    .down_ack   (bus_ack),
    .down_rdata (bus_rdata)
  );

  // ==========================================================================
  // Register decode
  // ==========================================================================
  localparam int SLAVES = 8;
  localparam int S_GLOBAL  = 0;
  localparam int S_TABLE   = 1;
  localparam int S_SESSION = 2;
  localparam int S_METER   = 3;
  localparam int S_LANE    = 4;

  logic [SLAVES-1:0] slave_req;
  logic [SLAVES-1:0] slave_ack;
  logic [31:0]       slave_rdata [SLAVES];
  logic [2:0]        select;
  logic              select_none;

  // Meter profiles at 0x040000 and meter state at 0x060000 to 0x07FFFF
  function automatic logic meter_range(logic [23:12] address);
    return address[23:12] == 12'h040 || address[23:17] == 7'b0000011;
  endfunction

  always_comb begin
    select      = 3'(S_GLOBAL);
    select_none = 1'b0;
    if (bus_addr[23:8] == 16'h0000)
      select = 3'(S_GLOBAL);
    else if (bus_addr[23:8] == 16'h0001)
      select = 3'(S_TABLE);
    else if (bus_addr[23:12] == 12'h001 && bus_addr[11] == 1'b0)
      select = 3'(S_LANE);
    else if (bus_addr[23:16] == 8'h01 || bus_addr[23:17] == 7'b0000001)
      select = 3'(S_SESSION);
    else if (meter_range(bus_addr[23:12]))
      select = 3'(S_METER);
    else
      select_none = 1'b1;
  end

  // Lanes: N6 block 0x1000 + 0x100 n and N3 block 0x1400 + 0x100 n both go to
  // lane n, which decodes its own two blocks.
  logic [3:0] lane_req;
  logic [3:0] lane_ack;
  logic [31:0] lane_rdata [4];
  logic [1:0] lane_select;
  logic       lane_hit;

  assign lane_hit    = bus_addr[23:12] == 12'h001 && bus_addr[11] == 1'b0;
  assign lane_select = bus_addr[9:8];

  always_comb begin
    slave_req = '0;
    lane_req  = '0;
    if (bus_req && !select_none) begin
      if (lane_hit)
        lane_req[lane_select] = 1'b1;
      else
        slave_req[select] = 1'b1;
    end
  end

  // Unmapped addresses are acknowledged, read 0 and ignore writes.
  logic none_ack;
  always_ff @(posedge clk_core) begin
    if (rst_bus) none_ack <= 1'b0;
    else          none_ack <= bus_req && select_none && !none_ack;
  end

  always_comb begin
    bus_ack   = none_ack;
    bus_rdata = '0;
    if (lane_hit) begin
      bus_ack   = lane_ack[lane_select];
      bus_rdata = lane_rdata[lane_select];
    end else if (!select_none) begin
      bus_ack   = slave_ack[select];
      bus_rdata = slave_rdata[select];
    end
  end

  assign slave_ack[SLAVES-1:S_LANE] = '0;
  for (genvar s = S_LANE; s < SLAVES; s++) begin : g_unused_slave
    assign slave_rdata[s] = '0;
  end

  // ==========================================================================
  // Register slices
  // ==========================================================================
  // The table and each lane get their own registered copy of the bus, so no
  // decode or read mux path crosses the die in one clk_core cycle. Slice 0
  // serves the table and slices 1 to 4 the four lanes. The sessions and the
  // meters stay on the bus itself, because their reads already wait for a
  // pipeline slot and the two cycles of a slice would break the quad-SPI read
  // budget.
  localparam int SLICES = 5;

  logic               near_req   [SLICES];
  logic               near_we    [SLICES];
  logic [23:2]        near_addr  [SLICES];
  logic [31:0]        near_wdata [SLICES];
  logic               near_ack   [SLICES];
  logic [31:0]        near_rdata [SLICES];
  logic [SLICES-1:0]  far_req;
  logic               far_ack    [SLICES];
  logic [31:0]        far_rdata  [SLICES];

  assign far_req = {lane_req, slave_req[S_TABLE]};

  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    bus_slice slice (
      .clk        (clk_core),
      .rst        (rst_bus),
      .up_req     (far_req[i]),
      .up_we      (bus_we),
      .up_addr    (bus_addr),
      .up_wdata   (bus_wdata),
      .up_ack     (far_ack[i]),
      .up_rdata   (far_rdata[i]),
      .down_req   (near_req[i]),
      .down_we    (near_we[i]),
      .down_addr  (near_addr[i]),
      .down_wdata (near_wdata[i]),
      .down_ack   (near_ack[i]),
      .down_rdata (near_rdata[i])
    );
  end

  assign slave_ack[S_TABLE]     = far_ack[0];
  assign slave_rdata[S_TABLE]   = far_rdata[0];
  for (genvar n = 0; n < 4; n++) begin : g_lane_slice
    assign lane_ack[n]   = far_ack[1 + n];
    assign lane_rdata[n] = far_rdata[1 + n];
  end

  // ==========================================================================
  // Core globals: drain bound and age limit
  // ==========================================================================
  logic [15:0] drain_bound_us;
  logic [15:0] age_limit_us;
  logic        global_ack;
  logic [31:0] global_rdata;

  // Both values are configuration and survive a clk_core reset alone.
  always_ff @(posedge clk_core) begin
    if (rst_card_core) begin
      drain_bound_us <= 16'd150;
      age_limit_us   <= 16'd100;
    end else if (slave_req[S_GLOBAL] && !global_ack && bus_we) begin
      case (bus_addr[7:2])
        6'h0C:   drain_bound_us <= bus_wdata[15:0];
        6'h0D:   age_limit_us   <= bus_wdata[15:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_bus) begin
      global_ack   <= 1'b0;
      global_rdata <= '0;
    end else begin
      global_ack <= slave_req[S_GLOBAL] && !global_ack;
      if (slave_req[S_GLOBAL] && !global_ack) begin
        case (bus_addr[7:2])
          6'h0C:   global_rdata <= {16'd0, drain_bound_us};
          6'h0D:   global_rdata <= {16'd0, age_limit_us};
          default: global_rdata <= '0;
        endcase
      end
    end
  end

  assign slave_ack[S_GLOBAL]   = global_ack;
  assign slave_rdata[S_GLOBAL] = global_rdata;

  // ==========================================================================
  // Stream table
  // ==========================================================================
  logic [3:0]  lk_req_valid, lk_req_ready;
  logic [62:0] lk_req_key [4];
  logic [3:0]  lk_rsp_valid, lk_rsp_hit, lk_rsp_blocked;
  logic [11:0] lk_rsp_session [4];
  logic [1:0]  lk_rsp_qf [4];
  logic [12:0] lk_rsp_meter [4];
  logic [14:0] lk_rsp_handle [4];

  logic [3:0]  cnt_valid, cnt_ready, cnt_drop;
  logic [14:0] cnt_handle [4];
  logic [3:0]  cnt_reason [4];

  logic        irq_refused;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        table_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  stream_table #(
    .SRAM_RD_LAT (SRAM_RD_LAT),
    .CHAIN_MAX   (CHAIN_MAX),
    .CLEAR_WORDS (CLEAR_WORDS)
  ) table_unit (
    .clk_core, .rst_core, .rst_card_core, .clk_sram, .rst_sram, .clk_sram_ph,
    .lk_req_valid, .lk_req_ready, .lk_req_key,
    .lk_rsp_valid, .lk_rsp_hit, .lk_rsp_blocked, .lk_rsp_session, .lk_rsp_qf,
    .lk_rsp_meter, .lk_rsp_handle,
    .cnt_valid, .cnt_ready, .cnt_handle, .cnt_drop, .cnt_reason,
    .rb_req   (near_req[0]),
    .rb_we    (near_we[0]),
    .rb_addr  (near_addr[0]),
    .rb_wdata (near_wdata[0]),
    .rb_ack   (near_ack[0]),
    .rb_rdata (near_rdata[0]),
    .drain_bound_us,
    .irq_refused,
    .table_ready,
    .clear_on_start (sram_clear_on_start),
    .quiesce_req    (sram_quiesce_req),
    .quiesce_gnt    (sram_quiesce_ack),
    .sram_clk, .sram_a, .sram_dq, .sram_bw_n, .sram_we_n, .sram_ce_n,
    .sram_oe_n, .sram_adv_ld, .sram_cen_n, .sram_zz
  );

  // ==========================================================================
  // Meters
  // ==========================================================================
  logic [7:0]  mt_req_valid, mt_req_ready, mt_rsp_valid;
  logic [12:0] mt_req_meter [8];
  logic [10:0] mt_req_bytes [8];
  logic [7:0]  lane_mt_valid, lane_mt_ready;
  logic [12:0] lane_mt_meter [8];
  logic [10:0] lane_mt_bytes [8];
  logic        rst_request;

  // Each requester reaches the meters through a register slice, because the
  // grant is decided over all eight requesters at once, and without the
  // slices it ran from one lane across the die to another in one cycle.
  reset_local request_reset (.clk(clk_core), .rst_in(rst_core), .rst_out(rst_request));

  for (genvar i = 0; i < 8; i++) begin : g_meter_request
    reg_slice #(.WIDTH(24)) slice (
      .clk       (clk_core),
      .rst       (rst_request),
      .in_valid  (lane_mt_valid[i]),
      .in_data   ({lane_mt_meter[i], lane_mt_bytes[i]}),
      .in_ready  (lane_mt_ready[i]),
      .out_valid (mt_req_valid[i]),
      .out_data  ({mt_req_meter[i], mt_req_bytes[i]}),
      .out_ready (mt_req_ready[i])
    );
  end
  logic [1:0]  mt_rsp_color [8];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] meter_now;
  logic        meter_tick;
  /* verilator lint_on UNUSEDSIGNAL */

  // The meters take their access from a tap of the bridge, flip-flops of
  // their own loaded in the same cycle as the bridge's, so the access reaches
  // their host shadow without the decode above and without a cycle more on
  // the read path of Specification section 12.4.
  logic        meter_req;
  logic        meter_we;
  logic [23:2] meter_addr;
  logic [31:0] meter_wdata;

  bus_tap meter_tap (
    .clk        (clk_core),
    .rst        (rst_bus),
    .up_req     (rb_req),
    .up_we      (rb_we),
    .up_addr    (rb_addr),
    .up_wdata   (rb_wdata),
    .up_hit     (meter_range(rb_addr[23:12])),
    .slice_req  (bus_req),
    .tap_req    (meter_req),
    .tap_we     (meter_we),
    .tap_addr   (meter_addr),
    .tap_wdata  (meter_wdata),
    .tap_ack    (slave_ack[S_METER])
  );

`ifndef SYNTHESIS
  // The tap gives the meters the access that the decode would give them
  always_ff @(posedge clk_core)
    if (!rst_bus && (meter_req != slave_req[S_METER] ||
                      (meter_req && (meter_we != bus_we || meter_addr != bus_addr ||
                                     meter_wdata != bus_wdata))))
      $error("meter tap differs from the bridge's access");
`endif

  meter_bank meters (
    .clk_core, .rst_core, .rst_card_core,
    .mt_req_valid, .mt_req_ready, .mt_req_meter, .mt_req_bytes,
    .mt_rsp_valid, .mt_rsp_color,
    .now  (meter_now),
    .tick (meter_tick),
    .rb_req   (meter_req),
    .rb_we    (meter_we),
    .rb_addr  (meter_addr),
    .rb_wdata (meter_wdata),
    .rb_ack   (slave_ack[S_METER]),
    .rb_rdata (slave_rdata[S_METER])
  );

  // ==========================================================================
  // Sessions and peers
  // ==========================================================================
  logic [3:0]  ss_req_valid;
  logic [11:0] ss_req_session [4];
  logic [1:0]  ss_req_qf [4];
  logic [3:0]  ss_rsp_valid, ss_rsp_session_valid, ss_rsp_blocked, ss_rsp_flow_valid;
  logic [5:0]  ss_rsp_qfi [4];
  logic [1:0]  ss_rsp_cls [4];
  logic [5:0]  ss_rsp_dscp [4];
  logic [31:0] ss_rsp_remote_teid [4];
  logic [31:0] ss_rsp_peer_ipv4 [4];
  logic [47:0] ss_rsp_peer_mac [4];

  logic [3:0]  ul_req_valid;
  logic [11:0] ul_req_session [4];
  logic [3:0]  ul_rsp_valid, ul_rsp_session_valid, ul_rsp_blocked;
  logic [19:0] ul_rsp_teid_tag [4];
  logic [12:0] ul_rsp_meter [4];
  logic [3:0]  ul_rsp_flow_valid [4];
  logic [5:0]  ul_rsp_flow_qfi [4][4];
  logic [1:0]  ul_rsp_flow_cls [4][4];

  session_table sessions (
    .clk_core, .rst_core, .rst_card_core,
    .ss_req_valid, .ss_req_session, .ss_req_qf,
    .ss_rsp_valid, .ss_rsp_session_valid, .ss_rsp_blocked, .ss_rsp_flow_valid,
    .ss_rsp_qfi, .ss_rsp_cls, .ss_rsp_dscp, .ss_rsp_remote_teid,
    .ss_rsp_peer_ipv4, .ss_rsp_peer_mac,
    .ul_req_valid, .ul_req_session,
    .ul_rsp_valid, .ul_rsp_session_valid, .ul_rsp_blocked, .ul_rsp_teid_tag,
    .ul_rsp_meter, .ul_rsp_flow_valid, .ul_rsp_flow_qfi, .ul_rsp_flow_cls,
    .rb_req   (slave_req[S_SESSION]),
    .rb_we    (bus_we),
    .rb_addr  (bus_addr),
    .rb_wdata (bus_wdata),
    .rb_ack   (slave_ack[S_SESSION]),
    .rb_rdata (slave_rdata[S_SESSION])
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  // Lane n pairs N6 port n with N3 port 4 + n. The downlink lane keeps the
  // registers and the time base of both directions, and the N3 egress that
  // sends the uplink's replies.
  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic [5:0]  flow_qfi [4];
    logic [1:0]  flow_cls [4];
    logic [47:0] n3_mac;

    // One element at a time, since Icarus cannot pass a slice of an
    // unpacked array to a port
    for (genvar k = 0; k < 4; k++) begin : g_flow
      assign flow_qfi[k] = ul_rsp_flow_qfi[n][k];
      assign flow_cls[k] = ul_rsp_flow_cls[n][k];
    end
    logic [31:0] n3_ipv4;
    logic [15:0] now_us;
    logic [15:0] now_bt;
    logic [15:0] ul_limit_ns;
    logic [10:0] ul_green_limit [4];
    logic [10:0] ul_yellow_limit [4];
    logic        ul_hold;
    logic        ul_drop_valid;
    logic [3:0]  ul_drop_reason;
    logic [2:0]  ul_aged_count;
    logic        ul_sent_valid;
    logic [10:0] ul_sent_bytes;
    logic        reply_valid;
    logic [31:0] reply_data;
    logic        reply_last;
    logic        reply_ready;
    logic [1:0]  near_valid, near_ready;
    lane_word_t  near_word [2];
    logic        rst_near;

    reset_local near_reset (.clk(clk_core), .rst_in(rst_core), .rst_out(rst_near));

    // Each direction takes its receive stream through one more register
    // slice placed by its own lane, so that the lane's combinational ready
    // stays inside the lane.
    for (genvar d = 0; d < 2; d++) begin : g_near
      reg_slice #(.WIDTH($bits(lane_word_t))) slice (
        .clk       (clk_core),
        .rst       (rst_near),
        .in_valid  (rx_valid[4 * d + n]),
        .in_data   (rx_word[4 * d + n]),
        .in_ready  (rx_ready[4 * d + n]),
        .out_valid (near_valid[d]),
        .out_data  (near_word[d]),
        .out_ready (near_ready[d])
      );
    end

    dl_lane #(.LANE(n)) downlink (
      .clk_core, .rst_core, .clk_tx, .rst_tx,
      .rst_card (rst_card_core),
      .rx_valid (near_valid[0]),
      .rx_word  (near_word[0]),
      .rx_ready (near_ready[0]),
      .lk_req_valid (lk_req_valid[n]),
      .lk_req_ready (lk_req_ready[n]),
      .lk_req_key   (lk_req_key[n]),
      .lk_rsp_valid   (lk_rsp_valid[n]),
      .lk_rsp_hit     (lk_rsp_hit[n]),
      .lk_rsp_blocked (lk_rsp_blocked[n]),
      .lk_rsp_session (lk_rsp_session[n]),
      .lk_rsp_qf      (lk_rsp_qf[n]),
      .lk_rsp_meter   (lk_rsp_meter[n]),
      .lk_rsp_handle  (lk_rsp_handle[n]),
      .ss_req_valid   (ss_req_valid[n]),
      .ss_req_session (ss_req_session[n]),
      .ss_req_qf      (ss_req_qf[n]),
      .ss_rsp_valid         (ss_rsp_valid[n]),
      .ss_rsp_session_valid (ss_rsp_session_valid[n]),
      .ss_rsp_blocked       (ss_rsp_blocked[n]),
      .ss_rsp_flow_valid    (ss_rsp_flow_valid[n]),
      .ss_rsp_qfi           (ss_rsp_qfi[n]),
      .ss_rsp_cls           (ss_rsp_cls[n]),
      .ss_rsp_dscp          (ss_rsp_dscp[n]),
      .ss_rsp_remote_teid   (ss_rsp_remote_teid[n]),
      .ss_rsp_peer_ipv4     (ss_rsp_peer_ipv4[n]),
      .ss_rsp_peer_mac      (ss_rsp_peer_mac[n]),
      .mt_req_valid (lane_mt_valid[n]),
      .mt_req_ready (lane_mt_ready[n]),
      .mt_req_meter (lane_mt_meter[n]),
      .mt_req_bytes (lane_mt_bytes[n]),
      .mt_rsp_valid (mt_rsp_valid[n]),
      .mt_rsp_color (mt_rsp_color[n]),
      .cnt_valid  (cnt_valid[n]),
      .cnt_ready  (cnt_ready[n]),
      .cnt_handle (cnt_handle[n]),
      .cnt_drop   (cnt_drop[n]),
      .cnt_reason (cnt_reason[n]),
      .age_limit_us,
      .rb_req   (near_req[1 + n]),
      .rb_we    (near_we[1 + n]),
      .rb_addr  (near_addr[1 + n]),
      .rb_wdata (near_wdata[1 + n]),
      .rb_ack   (near_ack[1 + n]),
      .rb_rdata (near_rdata[1 + n]),
      .n3_mac, .n3_ipv4, .now_us, .now_bt,
      .ul_limit_ns, .ul_green_limit, .ul_yellow_limit, .ul_hold,
      .ul_drop_valid, .ul_drop_reason, .ul_aged_count, .ul_sent_valid, .ul_sent_bytes,
      .reply_valid, .reply_data, .reply_last, .reply_ready,
      .tx_valid (tx_valid[4 + n]),
      .tx_data  (tx_data[4 + n]),
      .tx_last  (tx_last[4 + n]),
      .tx_ready (tx_ready[4 + n]),
      .tx_starts (tx_starts[4 + n])
    );

    // The uplink's receive figure covers the session hold (223 ns in the
    // unit testbench) and the three register slices between port and lane.
    ul_lane #(.LANE(n), .RECEIVE_NS(288)) uplink (
      .clk_core, .rst_core, .clk_tx, .rst_tx,
      .rx_valid (near_valid[1]),
      .rx_word  (near_word[1]),
      .rx_ready (near_ready[1]),
      .ss_req_valid         (ul_req_valid[n]),
      .ss_req_session       (ul_req_session[n]),
      .ss_rsp_valid         (ul_rsp_valid[n]),
      .ss_rsp_session_valid (ul_rsp_session_valid[n]),
      .ss_rsp_blocked       (ul_rsp_blocked[n]),
      .ss_rsp_teid_tag      (ul_rsp_teid_tag[n]),
      .ss_rsp_meter         (ul_rsp_meter[n]),
      .ss_rsp_flow_valid    (ul_rsp_flow_valid[n]),
      .ss_rsp_flow_qfi      (flow_qfi),
      .ss_rsp_flow_cls      (flow_cls),
      .mt_req_valid (lane_mt_valid[4 + n]),
      .mt_req_ready (lane_mt_ready[4 + n]),
      .mt_req_meter (lane_mt_meter[4 + n]),
      .mt_req_bytes (lane_mt_bytes[4 + n]),
      .mt_rsp_valid (mt_rsp_valid[4 + n]),
      .mt_rsp_color (mt_rsp_color[4 + n]),
      .port_mac     (n3_mac),
      .port_ipv4    (n3_ipv4),
      .limit_ns     (ul_limit_ns),
      .green_limit  (ul_green_limit),
      .yellow_limit (ul_yellow_limit),
      .age_limit_us,
      .now_us, .now_bt,
      .hold         (ul_hold),
      .drop_valid   (ul_drop_valid),
      .drop_reason  (ul_drop_reason),
      .aged_count   (ul_aged_count),
      .sent_valid   (ul_sent_valid),
      .sent_bytes   (ul_sent_bytes),
      .reply_valid, .reply_data, .reply_last, .reply_ready,
      .tx_valid (tx_valid[n]),
      .tx_data  (tx_data[n]),
      .tx_last  (tx_last[n]),
      .tx_ready (tx_ready[n]),
      .tx_starts (tx_starts[n])
    );
  end

  // ==========================================================================
  // Interrupt sources
  // ==========================================================================
  assign irq_source = {7'd0, irq_refused};

endmodule
