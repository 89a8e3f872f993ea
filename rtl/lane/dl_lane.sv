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
  parameter int RECEIVE_NS = 112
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

  // N3 port address for the uplink
  output logic [47:0] n3_mac,
  output logic [31:0] n3_ipv4,

  // transmit byte stream, clk_tx
  output logic        tx_valid,
  output logic [7:0]  tx_data,
  output logic        tx_last,
  input  logic        tx_ready
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // The egress buffer is shared by both clocks, so a reset of either domain
  // clears the pointers on both sides. Frames in flight at that moment are
  // marked stale by the epoch and dropped as queue drops.
  logic       egress_rst_core;
  logic       egress_rst_tx;
  logic       egress_rst_core_last;
  logic [1:0] epoch;

  reset_sync reset_core (
    .clk (clk_core), .rst_in (rst_core || rst_tx), .rst_out (egress_rst_core)
  );

  reset_sync reset_tx (
    .clk (clk_tx), .rst_in (rst_tx || rst_core), .rst_out (egress_rst_tx)
  );

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      egress_rst_core_last <= 1'b1;
      epoch                <= '0;
    end else begin
      egress_rst_core_last <= egress_rst_core;
      if (egress_rst_core_last && !egress_rst_core) epoch <= epoch + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Time base
  // --------------------------------------------------------------------------
  // Admission counts in byte times (8 ns), which advance by 125/CORE_MHZ per
  // core cycle through a remainder accumulator.
  logic [7:0]  prescale;
  logic [15:0] now_us;
  logic [15:0] now_us_gray;
  logic [7:0]  remainder;
  logic [15:0] now_bt;
  logic [8:0]  remainder_sum;

  assign remainder_sum = {1'b0, remainder} + 9'd125;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      prescale    <= '0;
      now_us      <= '0;
      now_us_gray <= '0;
      remainder   <= '0;
      now_bt      <= '0;
    end else begin
      if (prescale == 8'(CORE_MHZ - 1)) begin
        prescale <= '0;
        now_us   <= now_us + 1'b1;
      end else begin
        prescale <= prescale + 1'b1;
      end
      now_us_gray <= to_gray(now_us);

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
  logic [15:0] identification;
  logic [15:0] sequence_number;

  dl_regs #(.LANE(LANE)) regs (
    .clk             (clk_core),
    .rst             (rst_core),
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
    .clearing        (clearing),
    .drop_valid      (drop_valid),
    .drop_reason     (drop_reason),
    .aged_count      (aged_count),
    .identification  (identification),
    .sequence_number (sequence_number)
  );

  assign limit_bt = limit_ns[15:3];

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
    .rst          (rst_core),
    .egress_rst   (egress_rst_core),
    .epoch        (epoch),
    .rx_valid     (rx_valid && !clearing),
    .rx_word      (rx_word),
    .rx_ready     (ingress_ready),
    .pcp_class    (pcp_class),
    .now_bt       (now_bt),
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

  // No frame is taken while the drop counters are cleared after reset
  assign rx_ready = ingress_ready && !clearing;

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
    .clk (clk_core), .rst (rst_core),
    .push (frame_push), .push_data (frame_in), .pop (frame_pop),
    .head (frame_head), .empty (frame_empty), .full (), .count (frame_count)
  );

  dl_fifo #(.WIDTH($bits(lookup_t)), .DEPTH(16)) lookup_fifo (
    .clk (clk_core), .rst (rst_core),
    .push (lk_rsp_valid),
    .push_data ({lk_rsp_hit, lk_rsp_blocked, lk_rsp_meter, lk_rsp_handle, now_us}),
    .pop (result_pop),
    .head (lookup_head), .empty (lookup_empty), .full (), .count ()
  );

  dl_fifo #(.WIDTH($bits(session_t)), .DEPTH(16)) session_fifo (
    .clk (clk_core), .rst (rst_core),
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
    .clk (clk_core), .rst (rst_core),
    .push (lk_rsp_valid), .push_data ({lk_rsp_qf, lk_rsp_session}), .pop (session_issue),
    .head (session_request), .empty (session_request_empty), .full (), .count ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign session_issue = !session_request_empty && since_request >= 4'(SESSION_SPACING - 1);

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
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

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core)
      outstanding <= '0;
    else
      outstanding <= outstanding + {4'd0, lk_req_valid && lk_req_ready} - {4'd0, result_pop};
  end


  // Room flags are registered, with one entry of margin for the request or
  // record made in the cycle after
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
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

  dl_commit #(.FIXED_BT(FIXED_NS / 8), .RECEIVE_BT(RECEIVE_NS / 8)) commit (
    .clk                (clk_core),
    .rst                (rst_core),
    .egress_rst         (egress_rst_core),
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
  // sees the new descriptor pointer before the hold is gone.
  logic [4:0] class0_count;
  logic [3:0] class0_done_delay;
  logic       class0_hold;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      class0_count      <= '0;
      class0_done_delay <= '0;
      class0_hold       <= 1'b0;
    end else begin
      class0_done_delay <= {class0_done_delay[2:0], class0_done};
      class0_count      <= class0_count + {4'd0, class0_start} - {4'd0, class0_done_delay[3]};
      class0_hold       <= class0_count != '0;
    end
  end

  // --------------------------------------------------------------------------
  // Egress buffer and descriptor RAM
  // --------------------------------------------------------------------------
  logic        ring_re;
  logic [11:0] ring_raddr;
  logic [31:0] ring_rdata;
  logic        desc_re;
  logic [8:0]  desc_raddr;
  descriptor_t desc_rdata;

  dl_ram #(.WIDTH(32), .DEPTH(4096)) ring_ram (
    .clk_write     (clk_core),
    .write_enable  (ingress_we || commit_we),
    .write_address (commit_we ? commit_addr : ingress_addr),
    .write_data    (commit_we ? commit_data : ingress_data),
    .clk_read      (clk_tx),
    .read_enable   (ring_re),
    .read_address  (ring_raddr),
    .read_data     (ring_rdata)
  );

  dl_ram #(.WIDTH($bits(descriptor_t)), .DEPTH(512)) desc_ram (
    .clk_write     (clk_core),
    .write_enable  (desc_we),
    .write_address (desc_waddr),
    .write_data    (desc_wdata),
    .clk_read      (clk_tx),
    .read_enable   (desc_re),
    .read_address  (desc_raddr),
    .read_data     (desc_rdata)
  );

  // --------------------------------------------------------------------------
  // Clock crossings
  // --------------------------------------------------------------------------
  logic [7:0]  desc_write_gray [4];
  logic [7:0]  desc_write_gray_tx [4];
  logic [7:0]  desc_write_pointer_tx [4];
  logic [7:0]  desc_read_pointer [4];
  logic [7:0]  desc_read_gray [4];
  logic [7:0]  desc_read_gray_core [4];
  logic [10:0] read_pointer [4];
  logic [10:0] read_gray [4];
  logic [10:0] read_gray_core [4];
  logic [15:0] now_us_gray_tx;
  logic [15:0] now_us_tx;
  logic        class0_hold_tx;
  logic [15:0] age_limit_tx;
  logic [3:0]  aged_toggle;
  logic [3:0]  aged_toggle_core;
  logic [3:0]  aged_toggle_last;
  logic        lower_report;
  logic [10:0] lower_length;

  for (genvar c = 0; c < 4; c++) begin : g_cross
    always_ff @(posedge clk_core or posedge rst_core) begin
      if (rst_core) begin
        desc_write_gray[c]        <= '0;
        desc_read_pointer_core[c] <= '0;
        read_pointer_core[c]      <= '0;
      end else if (egress_rst_core) begin
        desc_write_gray[c]        <= '0;
        desc_read_pointer_core[c] <= '0;
        read_pointer_core[c]      <= '0;
      end else begin
        desc_write_gray[c]        <= 8'(to_gray({8'd0, desc_write_pointer[c]}));
        desc_read_pointer_core[c] <= 8'(from_gray({8'd0, desc_read_gray_core[c]}));
        read_pointer_core[c]      <= 11'(from_gray({5'd0, read_gray_core[c]}));
      end
    end

    always_ff @(posedge clk_tx or posedge egress_rst_tx) begin
      if (egress_rst_tx) begin
        desc_read_gray[c]        <= '0;
        read_gray[c]             <= '0;
        desc_write_pointer_tx[c] <= '0;
      end else begin
        desc_read_gray[c]        <= 8'(to_gray({8'd0, desc_read_pointer[c]}));
        read_gray[c]             <= 11'(to_gray({5'd0, read_pointer[c]}));
        desc_write_pointer_tx[c] <= 8'(from_gray({8'd0, desc_write_gray_tx[c]}));
      end
    end

    sync_2ff #(.WIDTH(8)) sync_desc_write (
      .clk (clk_tx), .rst (egress_rst_tx), .d (desc_write_gray[c]), .q (desc_write_gray_tx[c])
    );

    sync_2ff #(.WIDTH(8)) sync_desc_read (
      .clk (clk_core), .rst (rst_core), .d (desc_read_gray[c]), .q (desc_read_gray_core[c])
    );

    sync_2ff #(.WIDTH(11)) sync_read (
      .clk (clk_core), .rst (rst_core), .d (read_gray[c]), .q (read_gray_core[c])
    );
  end

  sync_2ff #(.WIDTH(16)) sync_now (
    .clk (clk_tx), .rst (egress_rst_tx), .d (now_us_gray), .q (now_us_gray_tx)
  );

  always_ff @(posedge clk_tx or posedge egress_rst_tx)
    if (egress_rst_tx) now_us_tx <= '0;
    else               now_us_tx <= from_gray(now_us_gray_tx);

  sync_2ff #(.WIDTH(1)) sync_hold (
    .clk (clk_tx), .rst (egress_rst_tx), .d (class0_hold), .q (class0_hold_tx)
  );

  // Age limit, sent again after every egress reset
  logic [15:0] age_sent;
  logic        age_resend;
  logic        age_ready;
  logic        age_send;
  logic        age_arrived;
  logic [15:0] age_data;

  assign age_send = age_resend || age_limit_us != age_sent;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      age_sent   <= '0;
      age_resend <= 1'b1;
    end else if (egress_rst_core) begin
      age_resend <= 1'b1;
    end else if (age_send && age_ready) begin
      age_sent   <= age_limit_us;
      age_resend <= 1'b0;
    end
  end

  handshake_sync #(.WIDTH(16)) sync_age (
    .src_clk   (clk_core),
    .src_rst   (rst_core),
    .src_valid (age_send),
    .src_data  (age_limit_us),
    .src_ready (age_ready),
    .dst_clk   (clk_tx),
    .dst_rst   (egress_rst_tx),
    .dst_valid (age_arrived),
    .dst_data  (age_data)
  );

  always_ff @(posedge clk_tx or posedge egress_rst_tx)
    if (egress_rst_tx)    age_limit_tx <= 16'd100;
    else if (age_arrived) age_limit_tx <= age_data;

  sync_2ff #(.WIDTH(4)) sync_aged (
    .clk (clk_core), .rst (rst_core), .d (aged_toggle), .q (aged_toggle_core)
  );

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      aged_toggle_last <= '0;
      aged_count       <= '0;
    end else if (egress_rst_core) begin
      aged_toggle_last <= '0;
      aged_count       <= '0;
    end else begin
      aged_toggle_last <= aged_toggle_core;
      aged_count       <= 3'(aged_toggle_core[0] ^ aged_toggle_last[0]) +
                          3'(aged_toggle_core[1] ^ aged_toggle_last[1]) +
                          3'(aged_toggle_core[2] ^ aged_toggle_last[2]) +
                          3'(aged_toggle_core[3] ^ aged_toggle_last[3]);
    end
  end

  // Wire occupancy of lower classes
  // The transmitter reports the bytes left of each lower-class frame as the
  // MAC starts it. wire_free is when that frame and its gap will have
  // ended, in core byte times. WIRE_TAIL is the FCS and gap less the
  // crossing delay, which is about 6 byte times at card clocks.
  localparam int WIRE_TAIL = 4 + 12 - 6;

  logic        wire_pending;
  logic [10:0] wire_rest;
  logic        wire_ready;
  logic        wire_arrived;
  logic [10:0] wire_rest_core;

  always_ff @(posedge clk_tx or posedge egress_rst_tx) begin
    if (egress_rst_tx) begin
      wire_pending <= 1'b0;
      wire_rest    <= '0;
    end else if (lower_report) begin
      wire_pending <= 1'b1;
      wire_rest    <= lower_length;
    end else if (wire_ready) begin
      wire_pending <= 1'b0;
    end
  end

  handshake_sync #(.WIDTH(11)) sync_wire (
    .src_clk   (clk_tx),
    .src_rst   (egress_rst_tx),
    .src_valid (wire_pending),
    .src_data  (wire_rest),
    .src_ready (wire_ready),
    .dst_clk   (clk_core),
    .dst_rst   (rst_core),
    .dst_valid (wire_arrived),
    .dst_data  (wire_rest_core)
  );

  // An old end is kept well behind the clock, not pulled up to it, so that
  // it never counts as a wait for a frame still in commit, and never looks
  // ahead after the 16-bit count wraps.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      wire_free <= '0;
    else if (wire_arrived)
      wire_free <= now_bt + {5'd0, wire_rest_core} + 16'(WIRE_TAIL);
    else if ($signed(now_bt - wire_free) > 16'sd16384)
      wire_free <= now_bt - 16'd16384;

  // --------------------------------------------------------------------------
  // Transmitter
  // --------------------------------------------------------------------------
  dl_tx transmit (
    .clk                (clk_tx),
    .rst                (egress_rst_tx),
    .desc_write_pointer (desc_write_pointer_tx),
    .desc_read_pointer  (desc_read_pointer),
    .desc_re            (desc_re),
    .desc_raddr         (desc_raddr),
    .desc_rdata         (desc_rdata),
    .ring_re            (ring_re),
    .ring_raddr         (ring_raddr),
    .ring_rdata         (ring_rdata),
    .read_pointer       (read_pointer),
    .now_us             (now_us_tx),
    .age_limit          (age_limit_tx),
    .class0_hold        (class0_hold_tx),
    .aged_toggle        (aged_toggle),
    .lower_report       (lower_report),
    .lower_length       (lower_length),
    .tx_valid           (tx_valid),
    .tx_data            (tx_data),
    .tx_last            (tx_last),
    .tx_ready           (tx_ready)
  );

endmodule
