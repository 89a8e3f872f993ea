// ============================================================================
// ul_commit.sv : uplink verdict, metering, admission and descriptors
// ============================================================================

module ul_commit
  import upf_pkg::*;
  import dl_lane_pkg::*;
  import ul_lane_pkg::*;
#(
  parameter int FIXED_BT   = 125,
  parameter int RECEIVE_BT = 32,

  // Idle-port latency from the admission step to the first DA byte on TXD,
  // as on the downlink, whose egress is the same
  parameter int ADMIT_BT   = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        egress_rst,
  input  logic [1:0]  epoch,

  input  logic        frame_valid,
  input  ul_frame_t   frame_head,
  output logic        frame_pop,

  output logic        mt_req_valid,
  input  logic        mt_req_ready,
  output logic [12:0] mt_req_meter,
  output logic [10:0] mt_req_bytes,
  input  logic        mt_rsp_valid,
  input  logic [1:0]  mt_rsp_color,

  output logic        reply_start,
  output logic        reply_discard,
  input  logic        reply_idle,
  input  logic        reply_done,
  input  logic        reply_sent,

  input  logic [10:0] yellow_limit [4],
  input  logic [15:0] limit_ns,
  input  logic [15:0] now_us,
  input  logic [15:0] now_bt,
  input  logic [15:0] wire_free,
  input  logic        wire_started,
  input  logic [15:0] wire_start,
  input  logic [15:0] wire_end,
  input  logic [1:0]  wire_starts,
  input  logic [10:0] read_pointer [4],

  output logic        desc_we,
  output logic [8:0]  desc_addr,
  output descriptor_t desc_data,
  output logic [7:0]  desc_write_pointer [4],
  input  logic [7:0]  desc_read_pointer [4],

  output logic        drop_valid,
  output logic [3:0]  drop_reason,
  output logic        released,
  output logic [1:0]  released_cls
);

  typedef enum logic [3:0] {
    IDLE, DECIDE, REPLY, REPLY_WAIT, METER_REQUEST, METER_WAIT, QUEUE_CHECK,
    ADMIT, DEPART, RESIDENCE, LIMIT, RELEASE, COUNT
  } state_t;

  // Later of two times on the wrapping byte-time count
  function automatic logic [15:0] later(input logic [15:0] a, input logic [15:0] b);
    return $signed(a - b) > 0 ? a : b;
  endfunction

  state_t      state;
  ul_frame_t   frame;
  logic [3:0]  reason;
  logic [3:0]  final_reason;
  logic [1:0]  color;
  logic        stale;
  logic        send;
  logic        release_done;
  logic        to_reply;
  logic [10:0] finish;
  logic        yellow_over;
  logic [3:0]  desc_space;
  logic [15:0] wire_time;
  logic [15:0] t_pin;
  logic [15:0] backlog_end;
  logic [15:0] backlog_floor;
  logic [15:0] departure;
  logic [15:0] excuse_from;
  logic [15:0] excuse;
  logic [15:0] residence;
  logic [15:0] limit_bt;

  // --------------------------------------------------------------------------
  // Verdict sequence
  // --------------------------------------------------------------------------
  assign frame_pop    = state == IDLE && frame_valid;
  assign stale        = frame.epoch != epoch || egress_rst;
  assign final_reason = reason == DROP_NONE && frame.reply == REPLY_NONE && stale ?
                        4'(DROP_QUEUE) : reason;
  assign send         = final_reason == DROP_NONE && frame.reply == REPLY_NONE;
  assign release_done = frame.footprint == '0 || stale || desc_space[frame.cls];
  assign t_pin        = frame.t_last - 16'(RECEIVE_BT);
  assign limit_bt     = limit_ns >> 3;

  // Replies leave the check sequence after the outer header, ARP frames
  // before the length check of the IPv4 header
  assign to_reply = !frame.err && !frame.giant && !frame.runt &&
                    (frame.reply == REPLY_ARP ||
                     (frame.reply == REPLY_ECHO && !frame.truncated));

  assign reply_discard = state == DECIDE && frame.reply != REPLY_NONE && !to_reply;
  assign reply_start   = state == REPLY && reply_idle;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state     <= IDLE;
      frame     <= '0;
      reason    <= DROP_NONE;
      color     <= GREEN;
      finish    <= '0;
      wire_time <= '0;
    end else begin
      case (state)
        IDLE: begin
          reason <= DROP_NONE;
          if (frame_pop) begin
            frame <= frame_head;
            state <= DECIDE;
          end
        end

        DECIDE: begin
          finish    <= frame.start + {2'b00, frame.footprint};
          wire_time <= frame.length < 11'd60 ? 16'd84 : {5'd0, frame.length} + 16'd24;
          state     <= RELEASE;
          if (frame.err && frame.err_reason == 4'(DROP_LENGTH))
            reason <= DROP_LENGTH;
          else if (frame.err && frame.err_reason == 4'(DROP_OVERFLOW))
            reason <= DROP_OVERFLOW;
          else if (frame.err || frame.giant)
            reason <= DROP_RX_ERROR;
          else if (frame.runt)
            reason <= DROP_LENGTH;
          else if (to_reply)
            state <= REPLY;
          else if (frame.truncated)
            reason <= DROP_HEADER;
          else if (frame.reason != DROP_NONE && frame.reason != DROP_QUEUE)
            reason <= frame.reason;
          else
            state <= METER_REQUEST;
        end

        REPLY:
          if (reply_idle) state <= REPLY_WAIT;

        REPLY_WAIT:
          if (reply_done) begin
            reason <= reply_sent ? DROP_NONE : DROP_QUEUE;
            state  <= RELEASE;
          end

        METER_REQUEST:
          if (mt_req_ready) state <= METER_WAIT;

        METER_WAIT:
          if (mt_rsp_valid) begin
            color <= mt_rsp_color;
            state <= QUEUE_CHECK;
          end

        QUEUE_CHECK: begin
          state <= RELEASE;
          if (color == RED)
            reason <= DROP_METER_RED;
          else if (frame.reason == DROP_QUEUE || (color == YELLOW && yellow_over) || stale)
            reason <= DROP_QUEUE;
          else if (frame.cls == 2'd0)
            state <= ADMIT;
        end

        // Class 0 departure and residence, in byte times
        ADMIT:     state <= DEPART;
        DEPART:    state <= RESIDENCE;
        RESIDENCE: state <= LIMIT;
        LIMIT: begin
          state <= RELEASE;
          if (residence >= limit_bt)
            reason <= DROP_LATE;
        end

        RELEASE:
          if (release_done) state <= COUNT;

        COUNT:
          state <= IDLE;

        default:
          state <= IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Class 0 admission
  // --------------------------------------------------------------------------
  // A late verdict cannot leave before ADMIT_BT from now. The floor is
  // registered, so it allows two byte times for its own cycle. The backlog
  // starts from the time base after a reset, which need not restart with it.
  logic backlog_known;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      backlog_known <= 1'b0;
      backlog_end   <= '0;
      backlog_floor <= '0;
      departure     <= '0;
      excuse_from   <= '0;
      residence     <= '0;
    end else begin
      backlog_floor <= later(backlog_end, now_bt + 16'(ADMIT_BT + 2));
      backlog_known <= 1'b1;
      if ($signed(now_bt - backlog_end) > 0 || !backlog_known)
        backlog_end <= now_bt;

      if (state == ADMIT) begin
        departure   <= later(backlog_floor, t_pin + 16'(FIXED_BT));
        excuse_from <= excuse;
      end
      if (state == DEPART)
        departure <= later(departure, wire_free + 16'd8);
      if (state == RESIDENCE)
        residence <= departure - excuse_from;
      if (state == LIMIT && residence < limit_bt)
        backlog_end <= departure + wire_time;
    end
  end

  // Wait behind the frame on the wire at t_pin
  class0_excuse #(.RECEIVE_BT(RECEIVE_BT)) class0_excuse (
    .clk,
    .rst,
    .clear       (egress_rst),
    .now_bt,
    .t_pin,
    .pin_starts  (frame.starts),
    .wire_started,
    .wire_starts,
    .wire_start,
    .wire_end,
    .excuse_from (excuse)
  );

  // --------------------------------------------------------------------------
  // Ring and descriptor space
  // --------------------------------------------------------------------------
  // Descriptor queues keep one entry spare for the registered flag
  always_ff @(posedge clk or posedge rst)
    if (rst)
      desc_space <= '0;
    else
      for (int c = 0; c < 4; c++)
        desc_space[c] <= 8'(desc_write_pointer[c] - desc_read_pointer[c]) <= 8'd126;

  always_ff @(posedge clk or posedge rst)
    if (rst) yellow_over <= 1'b0;
    else     yellow_over <= finish - read_pointer[frame.cls] > yellow_limit[frame.cls];

  // --------------------------------------------------------------------------
  // Descriptor
  // --------------------------------------------------------------------------
  assign desc_we         = state == RELEASE && frame.footprint != '0 && !stale &&
                           desc_space[frame.cls];
  assign desc_addr       = {frame.cls, desc_write_pointer[frame.cls][6:0]};
  assign desc_data.start  = frame.start[9:0];
  assign desc_data.words  = frame.footprint;
  assign desc_data.length = frame.length;
  assign desc_data.send   = send;
  assign desc_data.stamp  = now_us;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int c = 0; c < 4; c++) desc_write_pointer[c] <= '0;
    end else if (egress_rst) begin
      for (int c = 0; c < 4; c++) desc_write_pointer[c] <= '0;
    end else if (desc_we) begin
      desc_write_pointer[frame.cls] <= desc_write_pointer[frame.cls] + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Meter and drop events
  // --------------------------------------------------------------------------
  assign mt_req_valid = state == METER_REQUEST;
  assign mt_req_meter = frame.meter;
  assign mt_req_bytes = frame.length + 11'd4;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      drop_valid  <= 1'b0;
      drop_reason <= '0;
      released     <= 1'b0;
      released_cls <= '0;
    end else begin
      drop_valid  <= state == RELEASE && release_done && final_reason != DROP_NONE;
      drop_reason <= final_reason;
      released     <= state == RELEASE && release_done && frame.reserved;
      released_cls <= frame.cls;
    end
  end

endmodule
