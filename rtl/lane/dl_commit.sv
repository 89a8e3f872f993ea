// ============================================================================
// dl_commit.sv : frame verdict, admission and GTP-U header write
// ============================================================================

module dl_commit
  import upf_pkg::*;
  import dl_lane_pkg::*;
#(
  parameter int FIXED_BT   = 125,
  parameter int RECEIVE_BT = 25,

  // Idle-port latency from ADMIT to the first DA byte on TXD. The lane takes
  // 47 to 50 byte times to its first byte, and the register slice, preamble
  // and output cells of the MAC take 12 more.
  parameter int ADMIT_BT   = 64
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               egress_rst,
  input  logic [1:0]         epoch,

  input  logic               frame_valid,
  input  frame_t             frame_head,
  output logic               frame_pop,
  input  logic               lookup_valid,
  input  lookup_t            lookup_head,
  input  logic               session_valid,
  input  session_t           session_head,
  output logic               result_pop,

  output logic               mt_req_valid,
  input  logic               mt_req_ready,
  output logic [12:0]        mt_req_meter,
  output logic [10:0]        mt_req_bytes,
  input  logic               mt_rsp_valid,
  input  logic [1:0]         mt_rsp_color,

  output logic               cnt_valid,
  input  logic               cnt_ready,
  output logic [14:0]        cnt_handle,
  output logic               cnt_drop,
  output logic [3:0]         cnt_reason,

  input  logic [47:0]        port_mac,
  input  logic [31:0]        port_ipv4,
  input  logic [10:0]        yellow_limit [4],
  input  logic [12:0]        limit_bt,
  input  logic [15:0]        now_bt,
  input  logic [15:0]        wire_free,
  input  logic               wire_started,
  input  logic [15:0]        wire_start,
  input  logic [15:0]        wire_end,
  input  logic [1:0]         wire_starts,
  input  logic [10:0]        read_pointer [4],

  output logic               write_hold,
  output logic               ring_we,
  output logic [11:0]        ring_addr,
  output logic [31:0]        ring_data,

  output logic               desc_we,
  output logic [8:0]         desc_addr,
  output descriptor_t        desc_data,
  output logic [7:0]         desc_write_pointer [4],
  input  logic [7:0]         desc_read_pointer [4],

  output logic               drop_valid,
  output logic [3:0]         drop_reason,
  output logic [15:0]        identification,
  output logic [15:0]        sequence_number,
  output logic               class0_done
);

  typedef enum logic [3:0] {
    IDLE, RESULT, DECIDE, METER_REQUEST, METER_WAIT, QUEUE_CHECK, ADMIT, WIRE_WAIT, MEASURE,
    ADMIT_CHECK, SUM, FOLD, CHECKSUM, HEADER, RELEASE, COUNT
  } state_t;

  state_t       state;
  frame_t       frame;
  logic         length_bad;
  lookup_t      lookup;
  session_t     session;
  logic [3:0]   reason;
  logic [1:0]   color;
  logic [3:0]   word;
  logic [15:0]  backlog_end;
  logic [15:0]  soonest;
  logic [15:0]  backlog_floor;
  logic [15:0]  departure;
  logic [15:0]  total_length;
  logic [15:0]  udp_length;
  logic [15:0]  gtp_length;
  logic [31:0]  source_ipv4;
  logic [17:0]  sum_high;
  logic [17:0]  sum_low;
  logic [18:0]  sum_total;
  logic [16:0]  folded;
  logic [15:0]  checksum;
  logic [31:0]  header [15];
  logic         stale;
  logic         send;
  logic         desc_room;
  logic [3:0]   desc_space;
  logic         yellow_over;
  logic [15:0]  t_pin;
  logic [15:0]  ready_time;
  logic [15:0]  wire_floor;
  logic [15:0]  excuse_from;
  logic [15:0]  excuse;
  logic [15:0]  residence;
  logic [3:0]   final_reason;
  logic         release_done;

  // --------------------------------------------------------------------------
  // Verdict sequence
  // --------------------------------------------------------------------------
  assign frame_pop  = state == IDLE && frame_valid;
  assign result_pop = state == RESULT && frame.looked_up && lookup_valid && session_valid;

  assign stale        = frame.epoch != epoch || egress_rst;
  assign final_reason = (reason == DROP_NONE && stale) ? DROP_QUEUE : reason;
  assign send         = final_reason == DROP_NONE;
  assign desc_room    = desc_space[frame.cls];
  assign release_done = frame.footprint == '0 || stale || desc_room;
  assign t_pin        = frame.t_last - 16'(RECEIVE_BT);
  assign ready_time   = t_pin + 16'(FIXED_BT);

  // A frame whose verdict comes late cannot leave before ADMIT_BT from now.
  // The floor is registered, so it takes the time base of the cycle before
  // ADMIT and allows for a step of two byte times since then.
  assign soonest = now_bt + 16'(ADMIT_BT + 2);

  always_ff @(posedge clk or posedge rst)
    if (rst)                                       backlog_floor <= '0;
    else if ($signed(backlog_end - soonest) > 0)   backlog_floor <= backlog_end;
    else                                           backlog_floor <= soonest;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= IDLE;
      frame       <= '0;
      length_bad  <= 1'b0;
      lookup      <= '0;
      session     <= '0;
      reason      <= DROP_NONE;
      color       <= GREEN;
      word        <= '0;
      backlog_end <= '0;
      departure   <= '0;
      residence   <= '0;
      wire_floor  <= '0;
      excuse_from <= '0;
    end else begin
      if ($signed(backlog_end - now_bt) < 0)
        backlog_end <= now_bt;

      case (state)
        IDLE: begin
          reason <= DROP_NONE;
          if (frame_pop) begin
            frame      <= frame_head;
            length_bad <= frame_head.length < 11'(MIN_LENGTH) ||
                          frame_head.length > 11'(MAX_LENGTH);
            state      <= RESULT;
          end
        end

        // Lookup and session results of the frame
        RESULT: begin
          lookup  <= '0;
          session <= session_head;
          if (result_pop)
            lookup <= lookup_head;
          if (result_pop || !frame.looked_up)
            state <= DECIDE;
        end

        DECIDE: begin
          state <= RELEASE;
          // The receive MAC gives runts and FIFO overflows their own reason
          // in the errored end word.
          if (frame.err && frame.err_reason == 4'(DROP_LENGTH))
            reason <= DROP_LENGTH;
          else if (frame.err && frame.err_reason == 4'(DROP_OVERFLOW))
            reason <= DROP_OVERFLOW;
          else if (frame.err)
            reason <= DROP_RX_ERROR;
          else if (length_bad || frame.oversize)
            reason <= DROP_LENGTH;
          else if (frame.untagged)
            reason <= DROP_UNTAGGED;
          else if (!lookup.hit)
            reason <= DROP_MISS;
          else if (lookup.blocked)
            reason <= DROP_BLOCKED;
          else if (!session.session_valid || !session.flow_valid || session.blocked)
            reason <= DROP_SESSION;
          else
            state <= METER_REQUEST;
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
          else if (frame.cut || (color == YELLOW && yellow_over))
            reason <= DROP_QUEUE;
          else if (frame.cls == 2'd0)
            state <= ADMIT;
          else
            state <= SUM;
        end

        // Class 0 departure prediction
        ADMIT: begin
          departure   <= $signed(backlog_floor - ready_time) > 0 ? backlog_floor : ready_time;
          wire_floor  <= wire_free + 16'd8;
          excuse_from <= excuse;
          state       <= WIRE_WAIT;
        end

        WIRE_WAIT: begin
          if ($signed(wire_floor - departure) > 0) departure <= wire_floor;
          state <= MEASURE;
        end

        MEASURE: begin
          residence <= departure - excuse_from;
          state     <= ADMIT_CHECK;
        end

        ADMIT_CHECK:
          if (residence >= {3'b000, limit_bt}) begin
            reason <= DROP_LATE;
            state  <= RELEASE;
          end else begin
            backlog_end <= departure + {5'd0, frame.length} + 16'(WIRE_EXTRA);
            state       <= SUM;
          end

        SUM:      state <= FOLD;
        FOLD:     state <= CHECKSUM;
        CHECKSUM: begin
          word  <= '0;
          state <= HEADER;
        end

        HEADER: begin
          word <= word + 1'b1;
          if (word == 4'd14) state <= RELEASE;
        end

        RELEASE:
          if (release_done) state <= COUNT;

        COUNT:
          if (!cnt_valid || cnt_ready) state <= IDLE;

        default: state <= IDLE;
      endcase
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

  // Descriptor space, registered with one entry of margin
  for (genvar c = 0; c < 4; c++) begin : g_desc_space
    always_ff @(posedge clk or posedge rst)
      if (rst) desc_space[c] <= 1'b0;
      else     desc_space[c] <= desc_write_pointer[c] - desc_read_pointer[c] < 8'd127;
  end

  // Fill behind the frame, registered while the meter answers
  always_ff @(posedge clk)
    yellow_over <= frame.finish - read_pointer[frame.cls] > yellow_limit[frame.cls];

  // --------------------------------------------------------------------------
  // Header fields and IPv4 checksum
  // --------------------------------------------------------------------------
  assign sum_total = {1'b0, sum_high} + {1'b0, sum_low};

  always_ff @(posedge clk) begin
    if (state == SUM) begin
      total_length <= 16'd44 + {5'd0, frame.length};
      udp_length   <= 16'd24 + {5'd0, frame.length};
      gtp_length   <= 16'd8  + {5'd0, frame.length};
      source_ipv4  <= port_ipv4;
      sum_high     <= {2'b00, 8'h45, session.dscp, 2'b00} + {2'b00, identification} +
                      {2'b00, port_ipv4[31:16]} + {2'b00, port_ipv4[15:0]};
      sum_low      <= {2'b00, session.peer_ipv4[31:16]} + {2'b00, session.peer_ipv4[15:0]} +
                      18'h08011 + 18'd44 + {7'd0, frame.length};
    end
    if (state == FOLD) begin
      folded <= {1'b0, sum_total[15:0]} + {14'd0, sum_total[18:16]};
    end
    if (state == CHECKSUM)
      checksum <= ~(folded[15:0] + {15'd0, folded[16]});
  end

  assign header[0]  = {16'h0000, session.peer_mac[47:32]};
  assign header[1]  = session.peer_mac[31:0];
  assign header[2]  = port_mac[47:16];
  assign header[3]  = {port_mac[15:0], 16'h0800};
  assign header[4]  = {8'h45, session.dscp, 2'b00, total_length};
  assign header[5]  = {identification, 16'h4000};
  assign header[6]  = {IPV4_TTL, 8'd17, checksum};
  assign header[7]  = source_ipv4;
  assign header[8]  = session.peer_ipv4;
  assign header[9]  = {GTPU_PORT, GTPU_PORT};
  assign header[10] = {udp_length, 16'h0000};
  assign header[11] = {GTPU_FLAGS, GTPU_GPDU, gtp_length};
  assign header[12] = session.remote_teid;
  assign header[13] = {sequence_number, 8'h00, GTPU_EXT_PDU};
  assign header[14] = {8'h01, 8'h00, 2'b00, session.qfi, 8'h00};

  // --------------------------------------------------------------------------
  // Ring and descriptor writes
  // --------------------------------------------------------------------------
  logic [9:0] header_offset;

  assign header_offset = frame.start + {6'd0, word};
  assign write_hold    = state == HEADER;
  assign ring_we       = state == HEADER && !stale;
  assign ring_addr     = {frame.cls, header_offset};
  assign ring_data     = header[word];

  assign desc_we         = state == RELEASE && frame.footprint != '0 && !stale && desc_room;
  assign desc_addr       = {frame.cls, desc_write_pointer[frame.cls][6:0]};
  assign desc_data.start  = frame.start;
  assign desc_data.words  = frame.footprint;
  assign desc_data.length = frame.length + 11'(HEADER_BYTES);
  assign desc_data.send   = send;
  assign desc_data.stamp  = lookup.stamp;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int c = 0; c < 4; c++) desc_write_pointer[c] <= '0;
      identification  <= '0;
      sequence_number <= '0;
    end else begin
      if (desc_we)
        desc_write_pointer[frame.cls] <= desc_write_pointer[frame.cls] + 1'b1;
      if (state == RELEASE && release_done && send) begin
        identification  <= identification + 1'b1;
        sequence_number <= sequence_number + 1'b1;
      end
      if (egress_rst)
        for (int c = 0; c < 4; c++) desc_write_pointer[c] <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Meter, counters and drop events
  // --------------------------------------------------------------------------
  assign mt_req_valid = state == METER_REQUEST;
  assign mt_req_meter = lookup.meter;
  assign mt_req_bytes = frame.length + 11'd4;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cnt_valid   <= 1'b0;
      cnt_handle  <= '0;
      cnt_drop    <= 1'b0;
      cnt_reason  <= '0;
      drop_valid  <= 1'b0;
      drop_reason <= '0;
      class0_done <= 1'b0;
    end else begin
      drop_valid  <= 1'b0;
      class0_done <= 1'b0;
      if (cnt_valid && cnt_ready)
        cnt_valid <= 1'b0;
      if (state == RELEASE && release_done) begin
        drop_valid  <= !send;
        drop_reason <= final_reason;
        class0_done <= frame.cls == 2'd0 && frame.looked_up;
        if (lookup.hit && final_reason != DROP_RX_ERROR && final_reason != DROP_LENGTH &&
            final_reason != DROP_OVERFLOW &&
            final_reason != DROP_UNTAGGED) begin
          cnt_valid  <= 1'b1;
          cnt_handle <= lookup.handle;
          cnt_drop   <= !send;
          cnt_reason <= final_reason;
        end
      end
    end
  end

endmodule
