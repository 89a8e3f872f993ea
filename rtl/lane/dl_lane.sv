// ============================================================================
// dl_lane.sv : downlink lane from N6 receive to N3 transmit
// ============================================================================

module dl_lane
  import upf_pkg::*;
  import dl_lane_pkg::*;
#(
  parameter int LANE       = 0,

  // Idle-port latency from the last FCS nibble on RXD to the first DA nibble
  // on TXD, and the part of it before the lane takes the last word, both as
  // measured on the card with margin
  parameter int FIXED_NS   = 1000,
  parameter int RECEIVE_NS = 128
) (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        rst_card,
  input  logic        clk_tx,
  input  logic        rst_tx,

  // receive lane, clk_core
  input  logic        rx_valid,
  input  lane_word_t  rx_word,
  output logic        rx_ready,

  // stream lookup
  output logic        lk_req_valid,
  input  logic        lk_req_ready,
  output logic [62:0] lk_req_key,
  input  logic        lk_rsp_valid,
  input  logic        lk_rsp_hit,
  input  logic        lk_rsp_blocked,
  input  logic [11:0] lk_rsp_session,
  input  logic [1:0]  lk_rsp_qf,
  input  logic [12:0] lk_rsp_meter,
  input  logic [14:0] lk_rsp_handle,

  // session read
  output logic        ss_req_valid,
  output logic [11:0] ss_req_session,
  output logic [1:0]  ss_req_qf,
  input  logic        ss_rsp_valid,
  input  logic        ss_rsp_session_valid,
  input  logic        ss_rsp_blocked,
  input  logic        ss_rsp_flow_valid,
  input  logic [5:0]  ss_rsp_qfi,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ss_rsp_cls,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]  ss_rsp_dscp,
  input  logic [31:0] ss_rsp_remote_teid,
  input  logic [31:0] ss_rsp_peer_ipv4,
  input  logic [47:0] ss_rsp_peer_mac,

  // meter
  output logic        mt_req_valid,
  input  logic        mt_req_ready,
  output logic [12:0] mt_req_meter,
  output logic [10:0] mt_req_bytes,
  input  logic        mt_rsp_valid,
  input  logic [1:0]  mt_rsp_color,

  // stream counter update
  output logic        cnt_valid,
  input  logic        cnt_ready,
  output logic [14:0] cnt_handle,
  output logic        cnt_drop,
  output logic [3:0]  cnt_reason,

  // global age limit, clk_core
  input  logic [15:0] age_limit_us,

  // register bus, clk_core
  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [23:2] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,

  // paired uplink lane: configuration, time base and counter events
  output logic [47:0] n3_mac,
  output logic [31:0] n3_ipv4,
  output logic [15:0] now_us,
  output logic [15:0] now_bt,
  output logic [15:0] ul_limit_ns,
  output logic [10:0] ul_green_limit [4],
  output logic [10:0] ul_yellow_limit [4],
  output logic        ul_hold,
  input  logic        ul_drop_valid,
  input  logic [3:0]  ul_drop_reason,
  input  logic [2:0]  ul_aged_count,
  input  logic        ul_sent_valid,
  input  logic [10:0] ul_sent_bytes,

  // uplink replies to the N3 egress, clk_core
  input  logic        reply_valid,
  input  logic [31:0] reply_data,
  input  logic        reply_last,
  output logic        reply_ready,

  // transmit byte stream, clk_tx
  output logic        tx_valid,
  output logic [7:0]  tx_data,
  output logic        tx_last,
  input  logic        tx_ready,
  input  logic [1:0]  tx_starts
);

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------
  logic rst_lane;

  reset_local reset_lane (.clk (clk_core), .rst_in (rst_core), .rst_out (rst_lane));

  // --------------------------------------------------------------------------
  // Time base
  // --------------------------------------------------------------------------
  // Admission counts in byte times (8 ns), which advance by 125/CORE_MHZ per
  // core cycle through a remainder accumulator.
  logic [7:0]  prescale;
  logic [7:0]  remainder;
  logic [8:0]  remainder_sum;

  assign remainder_sum = {1'b0, remainder} + 9'd125;

  always_ff @(posedge clk_core or posedge rst_lane) begin
    if (rst_lane) begin
      prescale  <= '0;
      now_us    <= '0;
      remainder <= '0;
      now_bt    <= '0;
    end else begin
      if (prescale == 8'(CORE_MHZ - 1)) begin
        prescale <= '0;
        now_us   <= now_us + 1'b1;
      end else begin
        prescale <= prescale + 1'b1;
      end

      if (remainder_sum >= 9'(2 * CORE_MHZ)) begin
        remainder <= 8'(remainder_sum - 9'(2 * CORE_MHZ));
        now_bt    <= now_bt + 16'd2;
      end else if (remainder_sum >= 9'(CORE_MHZ)) begin
        remainder <= 8'(remainder_sum - 9'(CORE_MHZ));
        now_bt    <= now_bt + 16'd1;
      end else begin
        remainder <= remainder_sum[7:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic [15:0] pcp_class;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] limit_ns;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0] limit_bt;
  logic [10:0] green_limit [4];
  logic [10:0] yellow_limit [4];
  logic        clearing;
  logic        ingress_ready;
  logic        drop_valid;
  logic [3:0]  drop_reason;
  logic [2:0]  aged_count;
  logic        sent_valid;
  logic [10:0] sent_bytes;
  logic        egress_rst_core;
  logic [1:0]  epoch;
  logic [15:0] identification;
  logic [15:0] sequence_number;

  dl_regs #(.LANE(LANE)) regs (
    .clk             (clk_core),
    .rst             (rst_lane),
    .rst_card        (rst_card),
    .rb_req          (rb_req),
    .rb_we           (rb_we),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ack          (rb_ack),
    .rb_rdata        (rb_rdata),
    .pcp_class       (pcp_class),
    .port_mac        (n3_mac),
    .port_ipv4       (n3_ipv4),
    .limit_ns        (limit_ns),
    .green_limit     (green_limit),
    .yellow_limit    (yellow_limit),
    .ul_limit_ns     (ul_limit_ns),
    .ul_green_limit  (ul_green_limit),
    .ul_yellow_limit (ul_yellow_limit),
    .clearing        (clearing),
    .drop_valid      (drop_valid),
    .drop_reason     (drop_reason),
    .aged_count      (aged_count),
    .sent_valid      (sent_valid),
    .sent_bytes      (sent_bytes),
    .ul_drop_valid   (ul_drop_valid),
    .ul_drop_reason  (ul_drop_reason),
    .ul_aged_count   (ul_aged_count),
    .ul_sent_valid   (ul_sent_valid),
    .ul_sent_bytes   (ul_sent_bytes),
    .identification  (identification),
    .sequence_number (sequence_number)
  );

  assign limit_bt = limit_ns[15:3];

  // The egress epoch steps one cycle after the egress reset falls, so the
  // reset is stretched by that cycle wherever epochs are compared. Without
  // it a word or descriptor of the old epoch could enter the cleared ring in
  // that cycle and wedge its class.
  logic egress_settle;
  logic egress_clear;

  always_ff @(posedge clk_core or posedge rst_lane)
    if (rst_lane) egress_settle <= 1'b1;
    else          egress_settle <= egress_rst_core;

  assign egress_clear = egress_rst_core || egress_settle;

  // --------------------------------------------------------------------------
  // Receive lag
  // --------------------------------------------------------------------------
  // A class 0 frame can end while the lane is behind the wire, so the lower
  // classes are held until the lane has caught up.
  logic        behind;
  logic [15:0] arrival_bt;

  receive_lag lag (
    .clk        (clk_core),
    .rst        (rst_lane),
    .rx_valid   (rx_valid),
    .refused    (rx_valid && !rx_ready),
    .now_bt     (now_bt),
    .behind     (behind),
    .arrival_bt (arrival_bt)
  );

  // --------------------------------------------------------------------------
  // Parser and ring writer
  // --------------------------------------------------------------------------
  logic        lookup_room;
  logic        write_hold;
  logic        ingress_we;
  logic [11:0] ingress_addr;
  logic [31:0] ingress_data;
  logic [10:0] read_pointer_core [4];
  logic        frame_push;
  frame_t      frame_in;
  logic [4:0]  frame_count;
  logic        frame_room;
  logic        class0_start;

  dl_ingress ingress (
    .clk          (clk_core),
    .rst          (rst_lane),
    .egress_rst   (egress_clear),
    .epoch        (epoch),
    .rx_valid     (rx_valid && !clearing),
    .rx_word      (rx_word),
    .rx_ready     (ingress_ready),
    .pcp_class    (pcp_class),
    .arrival_bt   (arrival_bt),
    .lk_req_valid (lk_req_valid),
    .lk_req_ready (lk_req_ready),
    .lk_req_key   (lk_req_key),
    .lookup_room  (lookup_room),
    .write_hold   (write_hold),
    .ring_we      (ingress_we),
    .ring_addr    (ingress_addr),
    .ring_data    (ingress_data),
    .read_pointer (read_pointer_core),
    .green_limit  (green_limit),
    .frame_push   (frame_push),
    .frame        (frame_in),
    .frame_room   (frame_room),
    .class0_start (class0_start)
  );

  // No frame is taken while the counters are cleared after reset
  assign rx_ready = ingress_ready && !clearing;
  assign ul_hold  = clearing;

  // --------------------------------------------------------------------------
  // Frame, lookup and session queues
  // --------------------------------------------------------------------------
  frame_t     frame_head;
  logic       frame_empty;
  logic       frame_pop;
  lookup_t    lookup_head;
  logic       lookup_empty;
  session_t   session_head;
  logic       session_empty;
  logic       result_pop;
  logic [4:0] outstanding;

  /* verilator lint_off PINCONNECTEMPTY */
  dl_fifo #(.WIDTH($bits(frame_t)), .DEPTH(16)) frame_fifo (
    .clk (clk_core), .rst (rst_lane),
    .push (frame_push), .push_data (frame_in), .pop (frame_pop),
    .head (frame_head), .empty (frame_empty), .full (), .count (frame_count)
  );

  dl_fifo #(.WIDTH($bits(lookup_t)), .DEPTH(16)) lookup_fifo (
    .clk (clk_core), .rst (rst_lane),
    .push (lk_rsp_valid),
    .push_data ({lk_rsp_hit, lk_rsp_blocked, lk_rsp_meter, lk_rsp_handle, now_us}),
    .pop (result_pop),
    .head (lookup_head), .empty (lookup_empty), .full (), .count ()
  );

  dl_fifo #(.WIDTH($bits(session_t)), .DEPTH(16)) session_fifo (
    .clk (clk_core), .rst (rst_lane),
    .push (ss_rsp_valid),
    .push_data ({ss_rsp_session_valid, ss_rsp_blocked, ss_rsp_flow_valid, ss_rsp_qfi,
                 ss_rsp_dscp, ss_rsp_remote_teid, ss_rsp_peer_ipv4, ss_rsp_peer_mac}),
    .pop (result_pop),
    .head (session_head), .empty (session_empty), .full (), .count ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Session read once per lookup result
  // The session table serves each lane once per slot cycle of SESSION_SPACING
  // clocks and keeps one request per lane, so lookups that return back to
  // back are queued here and issued that far apart.
  localparam int SESSION_SPACING = 9;

  logic [13:0] session_request;
  logic        session_request_empty;
  logic        session_issue;
  logic [3:0]  since_request;

  /* verilator lint_off PINCONNECTEMPTY */
  dl_fifo #(.WIDTH(14), .DEPTH(16)) session_request_fifo (
    .clk (clk_core), .rst (rst_lane),
    .push (lk_rsp_valid), .push_data ({lk_rsp_qf, lk_rsp_session}), .pop (session_issue),
    .head (session_request), .empty (session_request_empty), .full (), .count ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign session_issue = !session_request_empty && since_request >= 4'(SESSION_SPACING - 1);

  always_ff @(posedge clk_core or posedge rst_lane) begin
    if (rst_lane) begin
      ss_req_valid   <= 1'b0;
      ss_req_session <= '0;
      ss_req_qf      <= '0;
      since_request  <= 4'(SESSION_SPACING - 1);
    end else begin
      ss_req_valid <= session_issue;
      if (session_issue) begin
        ss_req_session <= session_request[11:0];
        ss_req_qf      <= session_request[13:12];
        since_request  <= '0;
      end else if (since_request != 4'(SESSION_SPACING - 1)) begin
        since_request <= since_request + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core or posedge rst_lane) begin
    if (rst_lane)
      outstanding <= '0;
    else
      outstanding <= outstanding + {4'd0, lk_req_valid && lk_req_ready} - {4'd0, result_pop};
  end


  // Room flags are registered, with one entry of margin for the request or
  // record made in the cycle after
  always_ff @(posedge clk_core or posedge rst_lane) begin
    if (rst_lane) begin
      frame_room  <= 1'b0;
      lookup_room <= 1'b0;
    end else begin
      frame_room  <= frame_count < 5'd14;
      lookup_room <= outstanding < 5'd14;
    end
  end

  // --------------------------------------------------------------------------
  // Verdict and header
  // --------------------------------------------------------------------------
  logic        commit_we;
  logic [11:0] commit_addr;
  logic [31:0] commit_data;
  logic        desc_we;
  logic [8:0]  desc_waddr;
  descriptor_t desc_wdata;
  logic [7:0]  desc_write_pointer [4];
  logic [7:0]  desc_read_pointer_core [4];
  logic        class0_done;
  logic [15:0] wire_free;
  logic        wire_started;
  logic [15:0] wire_start;
  logic [15:0] wire_end;
  logic [1:0]  wire_starts;

  dl_commit #(.FIXED_BT(FIXED_NS / 8), .RECEIVE_BT(RECEIVE_NS / 8)) commit (
    .clk                (clk_core),
    .rst                (rst_lane),
    .egress_rst         (egress_clear),
    .epoch              (epoch),
    .frame_valid        (!frame_empty),
    .frame_head         (frame_head),
    .frame_pop          (frame_pop),
    .lookup_valid       (!lookup_empty),
    .lookup_head        (lookup_head),
    .session_valid      (!session_empty),
    .session_head       (session_head),
    .result_pop         (result_pop),
    .mt_req_valid       (mt_req_valid),
    .mt_req_ready       (mt_req_ready),
    .mt_req_meter       (mt_req_meter),
    .mt_req_bytes       (mt_req_bytes),
    .mt_rsp_valid       (mt_rsp_valid),
    .mt_rsp_color       (mt_rsp_color),
    .cnt_valid          (cnt_valid),
    .cnt_ready          (cnt_ready),
    .cnt_handle         (cnt_handle),
    .cnt_drop           (cnt_drop),
    .cnt_reason         (cnt_reason),
    .port_mac           (n3_mac),
    .port_ipv4          (n3_ipv4),
    .yellow_limit       (yellow_limit),
    .limit_bt           (limit_bt),
    .now_bt             (now_bt),
    .wire_free          (wire_free),
    .wire_started       (wire_started),
    .wire_start         (wire_start),
    .wire_end           (wire_end),
    .wire_starts        (wire_starts),
    .read_pointer       (read_pointer_core),
    .write_hold         (write_hold),
    .ring_we            (commit_we),
    .ring_addr          (commit_addr),
    .ring_data          (commit_data),
    .desc_we            (desc_we),
    .desc_addr          (desc_waddr),
    .desc_data          (desc_wdata),
    .desc_write_pointer (desc_write_pointer),
    .desc_read_pointer  (desc_read_pointer_core),
    .drop_valid         (drop_valid),
    .drop_reason        (drop_reason),
    .identification     (identification),
    .sequence_number    (sequence_number),
    .class0_done        (class0_done)
  );

  // Class 0 hold
  // The hold falls four cycles after the descriptor write so that clk_tx
  // sees the new descriptor pointer before the hold is gone, and it is also
  // raised while the lane is behind the wire.
  logic [4:0] class0_count;
  logic [3:0] class0_done_delay;
  logic       class0_hold;

  always_ff @(posedge clk_core or posedge rst_lane) begin
    if (rst_lane) begin
      class0_count      <= '0;
      class0_done_delay <= '0;
      class0_hold       <= 1'b0;
    end else begin
      class0_done_delay <= {class0_done_delay[2:0], class0_done};
      class0_count      <= class0_count + {4'd0, class0_start} - {4'd0, class0_done_delay[3]};
      class0_hold       <= class0_count != '0 || behind;
    end
  end

  // --------------------------------------------------------------------------
  // Egress
  // --------------------------------------------------------------------------
  egress_port #(.SKIP_BYTES(2), .REPLIES(1'b1)) egress (
    .clk_core,
    .rst_core           (rst_lane),
    .clk_tx,
    .rst_tx,
    .egress_rst_core,
    .epoch,
    .ring_we            (ingress_we || commit_we),
    .ring_addr          (commit_we ? commit_addr : ingress_addr),
    .ring_data          (commit_we ? commit_data : ingress_data),
    .desc_we,
    .desc_addr          (desc_waddr),
    .desc_data          (desc_wdata),
    .desc_write_pointer,
    .desc_read_pointer  (desc_read_pointer_core),
    .read_pointer       (read_pointer_core),
    .class0_hold,
    .now_us,
    .now_bt,
    .age_limit_us,
    .aged_count,
    .wire_free,
    .wire_started,
    .wire_start,
    .wire_end,
    .wire_starts,
    .sent_valid,
    .sent_bytes,
    .reply_valid,
    .reply_data,
    .reply_last,
    .reply_ready,
    .tx_valid,
    .tx_data,
    .tx_last,
    .tx_ready,
    .tx_starts
  );

endmodule
