// ============================================================================
// ul_lane.sv : uplink lane from N3 receive to N6 transmit
// ============================================================================

module ul_lane
  import upf_pkg::*;
  import dl_lane_pkg::*;
  import ul_lane_pkg::*;
#(
  parameter int LANE       = 0,
  parameter int FIXED_NS   = 1000,

  // Last FCS byte on RXD to the last word taken, with the lane held for the
  // slowest session read behind a minimum G-PDU
  parameter int RECEIVE_NS = 256
) (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        clk_tx,
  input  logic        rst_tx,

  // N3 receive lane, clk_core
  input  logic        rx_valid,
  input  lane_word_t  rx_word,
  output logic        rx_ready,

  // session read, uplink port n of the session table
  output logic        ss_req_valid,
  output logic [11:0] ss_req_session,
  input  logic        ss_rsp_valid,
  input  logic        ss_rsp_session_valid,
  input  logic        ss_rsp_blocked,
  input  logic [19:0] ss_rsp_teid_tag,
  input  logic [12:0] ss_rsp_meter,
  input  logic [3:0]  ss_rsp_flow_valid,
  input  logic [5:0]  ss_rsp_flow_qfi [4],
  input  logic [1:0]  ss_rsp_flow_cls [4],

  // meter, requester 4 + n
  output logic        mt_req_valid,
  input  logic        mt_req_ready,
  output logic [12:0] mt_req_meter,
  output logic [10:0] mt_req_bytes,
  input  logic        mt_rsp_valid,
  input  logic [1:0]  mt_rsp_color,

  // configuration and time base from the lane, clk_core
  input  logic [47:0] port_mac,
  input  logic [31:0] port_ipv4,
  input  logic [15:0] limit_ns,
  input  logic [10:0] green_limit [4],
  input  logic [10:0] yellow_limit [4],
  input  logic [15:0] age_limit_us,
  input  logic [15:0] now_us,
  input  logic [15:0] now_bt,
  input  logic        hold,

  // counter events to the lane registers, clk_core
  output logic        drop_valid,
  output logic [3:0]  drop_reason,
  output logic [2:0]  aged_count,
  output logic        sent_valid,
  output logic [10:0] sent_bytes,

  // replies to the lane's N3 egress, clk_core
  output logic        reply_valid,
  output logic [31:0] reply_data,
  output logic        reply_last,
  input  logic        reply_ready,

  // N6 transmit byte stream, clk_tx
  output logic        tx_valid,
  output logic [7:0]  tx_data,
  output logic        tx_last,
  input  logic        tx_ready,
  input  logic [1:0]  tx_starts
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  logic rst;

  reset_local reset (.clk (clk_core), .rst_in (rst_core), .rst_out (rst));

  // The egress epoch steps one cycle after the egress reset falls, so the
  // reset is stretched by that cycle wherever epochs are compared. Without
  // it a descriptor of the old epoch could enter the cleared queue and
  // free words that the new ring never held.
  logic egress_rst;
  logic egress_settle;
  logic egress_clear;

  always_ff @(posedge clk_core or posedge rst)
    if (rst) egress_settle <= 1'b1;
    else     egress_settle <= egress_rst;

  assign egress_clear = egress_rst || egress_settle;

  // --------------------------------------------------------------------------
  // Decapsulator and ring writer
  // --------------------------------------------------------------------------
  logic [1:0]  epoch;
  logic        ingress_ready;
  logic [10:0] read_pointer [4];
  logic        ring_we;
  logic [11:0] ring_addr;
  logic [31:0] ring_data;
  logic        room;
  logic        frame_push;
  ul_frame_t   frame_in;
  logic        request_push;
  ul_reply_t   request;
  logic        class0_start;
  logic        class0_provisional;
  logic [7:0]  desc_write_pointer [4];
  logic [7:0]  desc_read_pointer [4];
  logic        released;
  logic [1:0]  released_cls;

  // Receive lag
  // The session read holds the lane by a bounded time that the receive
  // allowance covers, so only the counter clear and a full frame or reply
  // request queue count as falling behind the wire.
  logic        behind;
  logic [15:0] arrival_bt;

  receive_lag lag (
    .clk        (clk_core),
    .rst        (rst),
    .rx_valid   (rx_valid),
    .refused    (rx_valid && (hold || !room)),
    .now_bt     (now_bt),
    .behind     (behind),
    .arrival_bt (arrival_bt)
  );

  ul_ingress ingress (
    .clk                  (clk_core),
    .rst                  (rst),
    .egress_rst           (egress_clear),
    .epoch                (epoch),
    .rx_valid             (rx_valid && !hold),
    .rx_word              (rx_word),
    .rx_ready             (ingress_ready),
    .port_mac             (port_mac),
    .port_ipv4            (port_ipv4),
    .now_bt               (now_bt),
    .arrival_bt           (arrival_bt),
    .ss_req_valid         (ss_req_valid),
    .ss_req_session       (ss_req_session),
    .ss_rsp_valid         (ss_rsp_valid),
    .ss_rsp_session_valid (ss_rsp_session_valid),
    .ss_rsp_blocked       (ss_rsp_blocked),
    .ss_rsp_teid_tag      (ss_rsp_teid_tag),
    .ss_rsp_meter         (ss_rsp_meter),
    .ss_rsp_flow_valid    (ss_rsp_flow_valid),
    .ss_rsp_flow_qfi      (ss_rsp_flow_qfi),
    .ss_rsp_flow_cls      (ss_rsp_flow_cls),
    .read_pointer         (read_pointer),
    .green_limit          (green_limit),
    .desc_write_pointer   (desc_write_pointer),
    .desc_read_pointer    (desc_read_pointer),
    .released             (released),
    .released_cls         (released_cls),
    .ring_we              (ring_we),
    .ring_addr            (ring_addr),
    .ring_data            (ring_data),
    .room                 (room),
    .frame_push           (frame_push),
    .frame                (frame_in),
    .reply_push           (request_push),
    .reply                (request),
    .class0_start         (class0_start),
    .class0_provisional   (class0_provisional)
  );

  // No frame is taken while the lane counters clear after reset
  assign rx_ready = ingress_ready && !hold;

  // --------------------------------------------------------------------------
  // Frame records and reply requests
  // --------------------------------------------------------------------------
  ul_frame_t  frame_head;
  logic       frame_empty;
  logic       frame_pop;
  logic [4:0] frame_count;
  logic [3:0] request_count;
  logic       reply_start;
  logic       reply_discard;
  logic       reply_idle;
  logic       reply_done;
  logic       reply_sent;

  /* verilator lint_off PINCONNECTEMPTY */
  dl_fifo #(.WIDTH($bits(ul_frame_t)), .DEPTH(16)) frame_fifo (
    .clk (clk_core), .rst (rst),
    .push (frame_push), .push_data (frame_in), .pop (frame_pop),
    .head (frame_head), .empty (frame_empty), .full (), .count (frame_count)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Room is registered and kept four entries clear, for the records of
  // frames whose last word is taken before it falls
  always_ff @(posedge clk_core or posedge rst)
    if (rst) room <= 1'b0;
    else     room <= frame_count < 5'd12 && request_count < 4'd4;

  ul_reply replies (
    .clk          (clk_core),
    .rst          (rst),
    .egress_rst   (egress_clear),
    .push         (request_push),
    .push_data    (request),
    .count        (request_count),
    .start        (reply_start),
    .discard      (reply_discard),
    .idle         (reply_idle),
    .done         (reply_done),
    .sent         (reply_sent),
    .port_mac     (port_mac),
    .port_ipv4    (port_ipv4),
    .refill_phase (now_us[3]),
    .reply_valid  (reply_valid),
    .reply_data   (reply_data),
    .reply_last   (reply_last),
    .reply_ready  (reply_ready)
  );

  // --------------------------------------------------------------------------
  // Verdict, meter and descriptors
  // --------------------------------------------------------------------------
  logic        desc_we;
  logic [8:0]  desc_addr;
  descriptor_t desc_data;
  logic [15:0] wire_free;
  logic        wire_started;
  logic [15:0] wire_start;
  logic [15:0] wire_end;
  logic [1:0]  wire_starts;
  logic        class0_done;

  ul_commit #(.FIXED_BT(FIXED_NS / 8), .RECEIVE_BT(RECEIVE_NS / 8)) commit (
    .clk                (clk_core),
    .rst                (rst),
    .egress_rst         (egress_clear),
    .epoch              (epoch),
    .frame_valid        (!frame_empty),
    .frame_head         (frame_head),
    .frame_pop          (frame_pop),
    .mt_req_valid       (mt_req_valid),
    .mt_req_ready       (mt_req_ready),
    .mt_req_meter       (mt_req_meter),
    .mt_req_bytes       (mt_req_bytes),
    .mt_rsp_valid       (mt_rsp_valid),
    .mt_rsp_color       (mt_rsp_color),
    .reply_start        (reply_start),
    .reply_discard      (reply_discard),
    .reply_idle         (reply_idle),
    .reply_done         (reply_done),
    .reply_sent         (reply_sent),
    .yellow_limit       (yellow_limit),
    .limit_ns           (limit_ns),
    .now_us             (now_us),
    .now_bt             (now_bt),
    .wire_free          (wire_free),
    .wire_started       (wire_started),
    .wire_start         (wire_start),
    .wire_end           (wire_end),
    .wire_starts        (wire_starts),
    .read_pointer       (read_pointer),
    .desc_we            (desc_we),
    .desc_addr          (desc_addr),
    .desc_data          (desc_data),
    .desc_write_pointer (desc_write_pointer),
    .desc_read_pointer  (desc_read_pointer),
    .drop_valid         (drop_valid),
    .drop_reason        (drop_reason),
    .released           (released),
    .released_cls       (released_cls)
  );

  assign class0_done = released && released_cls == 2'd0;

  // Class 0 hold
  // Lower classes wait from shortly before the last byte of a written class 0
  // frame until four cycles after its descriptor, so that clk_tx sees the
  // descriptor before the hold falls, and while a short G-PDU awaits its
  // class. class0_start covers the cycle in which a provisional hold turns
  // into a counted one. The lane holds them too while it is behind the wire.
  logic [4:0] class0_pending;
  logic [3:0] class0_recent;
  logic       class0_hold;

  always_ff @(posedge clk_core or posedge rst) begin
    if (rst) begin
      class0_pending <= '0;
      class0_recent  <= '0;
      class0_hold    <= 1'b0;
    end else begin
      class0_pending <= class0_pending + 5'(class0_start) - 5'(class0_done);
      class0_recent  <= {class0_recent[2:0], class0_done};
      class0_hold    <= class0_pending != '0 || class0_recent != '0 || class0_start ||
                        class0_provisional || behind;
    end
  end

  // --------------------------------------------------------------------------
  // N6 egress
  // --------------------------------------------------------------------------
  // Ports named as in the lane connect by name. The reply ports of the lane
  // belong to the N3 egress, so the N6 port gets none.
  /* verilator lint_off PINCONNECTEMPTY */
  egress_port #(.SKIP_BYTES(0), .REPLIES(1'b0)) egress (
    .*,
    .rst_core        (rst),
    .egress_rst_core (egress_rst),
    .reply_valid     (1'b0),
    .reply_data      (32'd0),
    .reply_last      (1'b0),
    .reply_ready     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
