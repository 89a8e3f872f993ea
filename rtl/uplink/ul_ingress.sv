// ============================================================================
// ul_ingress.sv : GTP-U decapsulator, header checks and ring writer
// ============================================================================

module ul_ingress
  import upf_pkg::*;
  import ul_lane_pkg::*;
#(
  // Lead of the class 0 hold on the predicted last byte
  parameter int HOLD_LEAD_BT = 96
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        egress_rst,
  input  logic [1:0]  epoch,

  input  logic        rx_valid,
  input  lane_word_t  rx_word,
  output logic        rx_ready,

  input  logic [47:0] port_mac,
  input  logic [31:0] port_ipv4,
  input  logic [15:0] now_bt,
  input  logic [15:0] arrival_bt,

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

  input  logic [10:0] read_pointer [4],
  input  logic [10:0] green_limit [4],
  input  logic [7:0]  desc_write_pointer [4],
  input  logic [7:0]  desc_read_pointer [4],
  input  logic        released,
  input  logic [1:0]  released_cls,
  output logic        ring_we,
  output logic [11:0] ring_addr,
  output logic [31:0] ring_data,

  input  logic        room,
  output logic        frame_push,
  output ul_frame_t   frame,
  output logic        reply_push,
  output ul_reply_t   reply,
  output logic        class0_start,
  output logic        class0_provisional
);

  // --------------------------------------------------------------------------
  // Word intake
  // --------------------------------------------------------------------------
  logic [8:0]  index;
  logic [31:0] data;
  logic        take;
  logic        data_take;
  logic        session_wait;
  logic        decided;
  logic        deciding;

  assign data     = rx_word.data;
  assign deciding = index == 9'd15 && !decided;

  // The lane is held after the TEID while the session read is out, and for
  // the one cycle of the write decision.
  assign rx_ready = !rst && room && !(session_wait && index >= 9'd13) && !deciding;

  // Words outside a frame are taken and thrown away, so a receive side that
  // restarts mid-frame cannot shift the frame boundaries.
  assign take      = rx_valid && rx_ready && (index != 9'd0 || rx_word.sop);
  assign data_take = take && !rx_word.err;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      index <= '0;
    else if (take)
      index <= rx_word.eop ? 9'd0 : (index == 9'h1FF ? index : index + 1'b1);

  // --------------------------------------------------------------------------
  // Outer header fields
  // --------------------------------------------------------------------------
  logic        da_mine_high;
  logic        da_broadcast_high;
  logic        da_mine;
  logic        da_broadcast;
  logic [47:0] source_mac;
  logic        ether_ipv4;
  logic        ether_arp;
  logic        version_ok;
  logic        hardware_ok;
  logic        protocol_ok;
  logic        operation_ok;
  logic [15:0] total_length;
  logic        fragment_ok;
  logic        udp_protocol;
  logic [19:0] checksum_sum;
  logic [16:0] checksum_fold;
  logic        checksum_ok;
  logic        target_high_ok;
  logic        target_ok;
  logic        arp_target_high_ok;
  logic        arp_target_ok;
  logic        port_ok;
  logic        gpdu_ok;
  logic        echo_ok;
  logic [15:0] teid_high;
  logic [19:0] teid_tag;
  logic        container_ok;
  logic        next_ok;
  logic [47:0] peer;
  logic [31:0] peer_address;
  logic        gpdu_word;

  assign gpdu_word = data[15:13] == 3'd1 && data[12] && data[10] && data[7:0] == GTPU_GPDU;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      da_mine_high       <= 1'b0;
      da_broadcast_high  <= 1'b0;
      da_mine            <= 1'b0;
      da_broadcast       <= 1'b0;
      source_mac         <= '0;
      ether_ipv4         <= 1'b0;
      ether_arp          <= 1'b0;
      version_ok         <= 1'b0;
      hardware_ok        <= 1'b0;
      protocol_ok        <= 1'b0;
      operation_ok       <= 1'b0;
      total_length       <= '0;
      fragment_ok        <= 1'b0;
      udp_protocol       <= 1'b0;
      checksum_sum       <= '0;
      target_high_ok     <= 1'b0;
      target_ok          <= 1'b0;
      arp_target_high_ok <= 1'b0;
      arp_target_ok      <= 1'b0;
      port_ok            <= 1'b0;
      gpdu_ok            <= 1'b0;
      echo_ok            <= 1'b0;
      teid_high          <= '0;
      teid_tag           <= '0;
      container_ok       <= 1'b0;
      next_ok            <= 1'b0;
      peer               <= '0;
      peer_address       <= '0;
    end else if (data_take) begin
      case (index)
        9'd0: begin
          da_mine_high      <= data == port_mac[47:16];
          da_broadcast_high <= data == 32'hFFFF_FFFF;
          ether_ipv4        <= 1'b0;
          ether_arp         <= 1'b0;
          container_ok      <= 1'b0;
          next_ok           <= 1'b0;
        end
        9'd1: begin
          da_mine            <= da_mine_high && data[31:16] == port_mac[15:0];
          da_broadcast       <= da_broadcast_high && data[31:16] == 16'hFFFF;
          source_mac[47:32]  <= data[15:0];
        end
        9'd2: source_mac[31:0] <= data;
        9'd3: begin
          ether_ipv4   <= data[31:16] == 16'h0800;
          ether_arp    <= data[31:16] == 16'h0806;
          version_ok   <= data[15:8] == 8'h45;
          hardware_ok  <= data[15:0] == 16'h0001;
          checksum_sum <= {4'd0, data[15:0]};
        end
        9'd4: begin
          total_length <= data[31:16];
          protocol_ok  <= data == 32'h0800_0604;
          checksum_sum <= checksum_sum + {4'd0, data[31:16]} + {4'd0, data[15:0]};
        end
        9'd5: begin
          // MF and the fragment offset must be clear, DF is ignored
          fragment_ok  <= data[29:16] == 14'd0;
          udp_protocol <= data[7:0] == 8'd17;
          operation_ok <= data[31:16] == 16'h0001;
          checksum_sum <= checksum_sum + {4'd0, data[31:16]} + {4'd0, data[15:0]};
          if (ether_arp) peer[47:32] <= data[15:0];
        end
        9'd6: begin
          checksum_sum <= checksum_sum + {4'd0, data[31:16]} + {4'd0, data[15:0]};
          if (ether_arp) peer[31:0]  <= data;
          else           peer[47:32] <= data[15:0];
        end
        9'd7: begin
          target_high_ok <= data[15:0] == port_ipv4[31:16];
          checksum_sum   <= checksum_sum + {4'd0, data[31:16]} + {4'd0, data[15:0]};
          if (ether_arp) peer_address <= data;
          else           peer[31:16]  <= data[31:16];
        end
        9'd8: begin
          target_ok    <= target_high_ok && data[31:16] == port_ipv4[15:0];
          checksum_sum <= checksum_sum + {4'd0, data[31:16]};
          if (!ether_arp) peer[15:0] <= data[15:0];
        end
        9'd9: begin
          port_ok            <= data[31:16] == GTPU_PORT;
          arp_target_high_ok <= data[15:0] == port_ipv4[31:16];
        end
        9'd10: begin
          arp_target_ok <= arp_target_high_ok && data[31:16] == port_ipv4[15:0];
          gpdu_ok       <= gpdu_word;
          echo_ok       <= data[15:13] == 3'd1 && data[12] && data[9] && data[7:0] == 8'h01;
        end
        9'd11: teid_high <= data[15:0];
        9'd12: begin
          teid_tag <= {teid_high, data[31:28]};
          if (!ether_arp) peer_address <= {data[15:0], 16'h0000};
        end
        9'd13: container_ok <= data[23:16] == GTPU_EXT_PDU && data[15:8] == 8'd1 &&
                               data[7:4] == 4'd1;
        9'd14: next_ok <= data[23:16] == 8'h00;
        default: ;
      endcase
    end
  end

  // Header checksum over bytes 14 to 33, folded behind the sum
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      checksum_fold <= '0;
      checksum_ok   <= 1'b0;
    end else begin
      checksum_fold <= {1'b0, checksum_sum[15:0]} + {13'd0, checksum_sum[19:16]};
      checksum_ok   <= checksum_fold[15:0] + {15'd0, checksum_fold[16]} == 16'hFFFF;
    end
  end

  // Inner frame size from the IPv4 total length
  logic [10:0] inner_length;
  logic [8:0]  inner_words;
  logic        length_ok;
  logic        gpdu_length;
  logic        echo_length;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      inner_length <= '0;
      inner_words  <= '0;
      length_ok    <= 1'b0;
      gpdu_length  <= 1'b0;
      echo_length  <= 1'b0;
    end else begin
      inner_length <= 11'(total_length - 16'(INNER_OFFSET));
      inner_words  <= 9'((total_length - 16'(INNER_OFFSET) + 16'd3) >> 2);
      length_ok    <= total_length >= 16'(INNER_OFFSET + MIN_INNER) &&
                      total_length <= 16'(INNER_OFFSET + MAX_INNER);
      gpdu_length  <= total_length >= 16'(INNER_OFFSET);
      echo_length  <= total_length >= 16'(ECHO_LENGTH);
    end
  end

  logic ipv4_base;
  logic ipv4_ok;
  logic gpdu_candidate;
  logic gpdu_header;
  logic echo_request;
  logic arp_request;

  assign ipv4_base      = ether_ipv4 && da_mine && version_ok && fragment_ok && udp_protocol &&
                          target_ok && port_ok;
  assign ipv4_ok        = ipv4_base && checksum_ok;
  assign gpdu_candidate = ipv4_base && gpdu_length && gpdu_ok;
  assign gpdu_header    = ipv4_ok && gpdu_length && gpdu_ok && container_ok && next_ok;
  assign echo_request   = ipv4_ok && echo_length && echo_ok;
  assign arp_request    = ether_arp && (da_mine || da_broadcast) && hardware_ok && protocol_ok &&
                          operation_ok && arp_target_ok;

  // --------------------------------------------------------------------------
  // Session read and flow match
  // --------------------------------------------------------------------------
  logic        teid_ok;
  logic [12:0] meter;
  logic [3:0]  flow_valid;
  logic [5:0]  flow_qfi [4];
  logic [1:0]  flow_cls [4];
  logic        flow_ok;
  logic [1:0]  cls;
  logic        match_ok;
  logic [1:0]  match_cls;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ss_req_valid   <= 1'b0;
      ss_req_session <= '0;
      session_wait   <= 1'b0;
    end else begin
      ss_req_valid <= 1'b0;
      if (data_take && index == 9'd12 && !rx_word.eop && gpdu_candidate) begin
        ss_req_valid   <= 1'b1;
        ss_req_session <= data[27:16];
        session_wait   <= 1'b1;
      end
      if (ss_rsp_valid)
        session_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      teid_ok    <= 1'b0;
      meter      <= '0;
      flow_valid <= '0;
      for (int k = 0; k < 4; k++) begin
        flow_qfi[k] <= '0;
        flow_cls[k] <= '0;
      end
    end else if (ss_rsp_valid) begin
      teid_ok    <= ss_rsp_session_valid && !ss_rsp_blocked && ss_rsp_teid_tag == teid_tag;
      meter      <= ss_rsp_meter;
      flow_valid <= ss_rsp_flow_valid;
      for (int k = 0; k < 4; k++) begin
        flow_qfi[k] <= ss_rsp_flow_qfi[k];
        flow_cls[k] <= ss_rsp_flow_cls[k];
      end
    end else if (data_take && index == 9'd0) begin
      teid_ok <= 1'b0;
    end
  end

  // Lowest valid slot with the QFI of byte 56
  always_comb begin
    match_ok  = 1'b0;
    match_cls = 2'd0;
    for (int k = 3; k >= 0; k--)
      if (flow_valid[k] && flow_qfi[k] == data[29:24]) begin
        match_ok  = 1'b1;
        match_cls = flow_cls[k];
      end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      flow_ok <= 1'b0;
      cls     <= '0;
    end else if (data_take && index == 9'd0) begin
      flow_ok <= 1'b0;
    end else if (data_take && index == 9'd14) begin
      flow_ok <= match_ok;
      cls     <= match_cls;
    end
  end

  logic [3:0] check_reason;

  always_comb
    if (!gpdu_header)    check_reason = DROP_HEADER;
    else if (!teid_ok)   check_reason = DROP_TEID;
    else if (!flow_ok)   check_reason = DROP_QFI;
    else if (!length_ok) check_reason = DROP_LENGTH;
    else                 check_reason = DROP_NONE;

  // --------------------------------------------------------------------------
  // Ring and descriptor space
  // --------------------------------------------------------------------------
  // The whole frame is checked against the green threshold before its first
  // word is written. The read pointer only advances, so its registered copy
  // errs on the full side.
  // A class also takes no more than 127 frames, its descriptor queue less
  // one. Short frames would fill the queue long before the ring, and a frame
  // refused here is dropped rather than held, so that one stopped class
  // cannot hold up the others behind it. Frames between the decision and
  // their descriptor are counted until the commit releases them.
  logic [10:0] write_pointer [4];
  logic [10:0] green_cap [4];
  logic [4:0]  in_flight [4];
  logic [3:0]  fill_ok;
  logic [3:0]  desc_ok;
  logic        decide_write;

  for (genvar c = 0; c < 4; c++) begin : g_space
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        green_cap[c] <= '0;
        in_flight[c] <= '0;
        fill_ok[c]   <= 1'b0;
        desc_ok[c]   <= 1'b0;
      end else begin
        green_cap[c] <= green_limit[c] > 11'd1024 ? 11'd1024 : green_limit[c];
        in_flight[c] <= in_flight[c] + 5'(deciding && decide_write && cls == 2'(c)) -
                        5'(released && released_cls == 2'(c));
        fill_ok[c]   <= write_pointer[c] + {2'b00, inner_words} - read_pointer[c] <= green_cap[c];
        desc_ok[c]   <= {1'b0, 8'(desc_write_pointer[c] - desc_read_pointer[c])} +
                        {4'd0, in_flight[c]} < 9'd127;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring writer
  // --------------------------------------------------------------------------
  // Ring word k holds inner bytes 4k to 4k+3, the low half of lane word 14+k
  // and the high half of lane word 15+k. A frame whose last ring word needs
  // only lane word 14+k gets that word one cycle after its end.
  logic        writing;
  logic        queue_full;
  logic [1:0]  frame_epoch;
  logic [10:0] start;
  logic [10:0] position;
  logic [8:0]  written;
  logic [8:0]  remaining;
  logic [15:0] carry;
  logic        tail;
  logic        word_fits;
  logic        write_word;
  logic        write_tail;
  logic        reserved;

  assign word_fits    = frame_epoch == epoch && !egress_rst;
  assign write_word   = data_take && writing && remaining != '0 && word_fits;
  assign write_tail   = tail && word_fits;
  assign decide_write = check_reason == DROP_NONE && fill_ok[cls] && desc_ok[cls] && !egress_rst;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      decided      <= 1'b0;
      writing      <= 1'b0;
      queue_full   <= 1'b0;
      frame_epoch  <= '0;
      start        <= '0;
      position     <= '0;
      written      <= '0;
      remaining    <= '0;
      carry        <= '0;
      tail         <= 1'b0;
      reserved     <= 1'b0;
      ring_we      <= 1'b0;
      ring_addr    <= '0;
      ring_data    <= '0;
      for (int c = 0; c < 4; c++) write_pointer[c] <= '0;
    end else begin
      ring_we      <= write_word || write_tail;
      ring_addr    <= {cls, position[9:0]};
      ring_data    <= tail ? {carry, 16'h0000} : {carry, data[31:16]};
      tail         <= 1'b0;

      if (data_take) carry <= data[15:0];

      if (take && index == 9'd0) begin
        decided     <= 1'b0;
        queue_full  <= 1'b0;
        reserved    <= 1'b0;
        frame_epoch <= epoch;
      end

      if (deciding) begin
        decided      <= 1'b1;
        writing      <= decide_write;
        queue_full   <= check_reason == DROP_NONE && !(fill_ok[cls] && desc_ok[cls]);
        frame_epoch  <= epoch;
        start        <= write_pointer[cls];
        position     <= write_pointer[cls];
        written      <= '0;
        remaining    <= inner_words;
        reserved     <= decide_write;
      end

      if (write_word || write_tail) begin
        position           <= position + 1'b1;
        written            <= written + 1'b1;
        remaining          <= remaining - 1'b1;
        write_pointer[cls] <= position + 1'b1;
      end

      if (take && rx_word.eop) begin
        writing <= 1'b0;
        tail    <= data_take && writing && word_fits &&
                   remaining == (write_word ? 9'd2 : 9'd1);
      end

      if (egress_rst) begin
        writing <= 1'b0;
        for (int c = 0; c < 4; c++) write_pointer[c] <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Class 0 hold start
  // --------------------------------------------------------------------------
  // A written class 0 frame holds the lower classes from HOLD_LEAD_BT before
  // its last FCS byte, or from its last word if that comes first, rather
  // than from its class decision, which would idle the port for most of a
  // long frame. The last byte is predicted from the IPv4 total length when
  // word 12 is taken, because the lane then runs close behind the wire,
  // while after the session read it can be several words behind. The lead
  // covers that lag (about 14 byte times), the crossing of the hold to
  // clk_tx and the pick of the transmitter.
  logic [15:0] hold_at;
  logic        hold_due;
  logic        hold_armed;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hold_at      <= '0;
      hold_due     <= 1'b0;
      hold_armed   <= 1'b0;
      class0_start <= 1'b0;
    end else begin
      if (data_take && index == 9'd12)
        hold_at <= arrival_bt + total_length - 16'(34 + HOLD_LEAD_BT);
      hold_due <= $signed(now_bt - hold_at) >= 0;

      class0_start <= 1'b0;
      if (deciding && decide_write && cls == 2'd0) begin
        class0_start <= hold_due;
        hold_armed   <= !hold_due;
      end
      if (hold_armed && (hold_due || (take && rx_word.eop))) begin
        class0_start <= 1'b1;
        hold_armed   <= 1'b0;
      end
    end
  end

  // Provisional hold
  // The class of a G-PDU is known only after word 14 and its session read,
  // so every G-PDU whose hold would start before then holds the lower
  // classes until its write decision. One that would already be due at word
  // 12 is held from word 10, where it is first known to be a G-PDU, because
  // from word 12 the hold of the shortest G-PDUs reaches the transmitter too
  // close to their last byte. The decision hands a written class 0 frame on
  // to class0_start in the same cycle.
  logic gpdu_so_far;
  logic total_short;
  logic gpdu_opening;
  logic class_closing;
  logic class_open;
  logic hold_early;
  logic hold_fresh;
  logic hold_timed;

  assign gpdu_opening  = data_take && index == 9'd10 && !rx_word.eop && gpdu_so_far && gpdu_word;
  assign class_closing = deciding || (take && rx_word.eop);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      gpdu_so_far        <= 1'b0;
      total_short        <= 1'b0;
      class_open         <= 1'b0;
      hold_early         <= 1'b0;
      hold_fresh         <= 1'b0;
      hold_timed         <= 1'b0;
      class0_provisional <= 1'b0;
    end else begin
      // Checks up to word 9, ready for word 10
      if (data_take && index == 9'd9)
        gpdu_so_far <= ether_ipv4 && da_mine && version_ok && fragment_ok && udp_protocol &&
                       target_ok && gpdu_length && data[31:16] == GTPU_PORT;
      total_short <= total_length <= 16'(34 + HOLD_LEAD_BT);

      if (gpdu_opening) begin
        class_open <= 1'b1;
        hold_early <= total_short;
      end else if (class_closing) begin
        class_open <= 1'b0;
      end

      // hold_due follows the hold_at of word 12 from two cycles on
      hold_fresh <= data_take && index == 9'd12;
      if (take && index == 9'd0) hold_timed <= 1'b0;
      else if (hold_fresh)       hold_timed <= 1'b1;

      class0_provisional <= gpdu_opening ? total_short :
                            class_open && !class_closing && (hold_early || (hold_timed && hold_due));
    end
  end

  // --------------------------------------------------------------------------
  // Frame end
  // --------------------------------------------------------------------------
  logic        emit;
  logic [11:0] frame_bytes;
  logic        err;
  logic [3:0]  err_reason;
  logic [15:0] t_last;
  logic [1:0]  starts;
  reply_kind_t reply_kind;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      emit        <= 1'b0;
      frame_bytes <= '0;
      err         <= 1'b0;
      err_reason  <= '0;
      t_last      <= '0;
      starts      <= '0;
    end else begin
      emit <= take && rx_word.eop;
      if (take && rx_word.eop) begin
        frame_bytes <= {1'b0, index, 2'b00} + 12'd4 - {10'd0, rx_word.mty};
        err         <= rx_word.err;
        err_reason  <= data[3:0];
        t_last      <= arrival_bt;
        starts      <= rx_word.starts;
      end
    end
  end

  always_comb
    if (arp_request)       reply_kind = REPLY_ARP;
    else if (echo_request) reply_kind = REPLY_ECHO;
    else                   reply_kind = REPLY_NONE;

  assign frame_push       = emit;
  assign frame.epoch      = frame_epoch;
  assign frame.cls        = cls;
  assign frame.start      = start;
  assign frame.footprint  = decided ? written + {8'd0, tail} : 9'd0;
  assign frame.length     = inner_length;
  assign frame.meter      = meter;
  assign frame.t_last     = t_last;
  assign frame.starts     = starts;
  assign frame.err        = err;
  assign frame.err_reason = err_reason;
  assign frame.runt       = frame_bytes < 12'd60;
  assign frame.giant      = frame_bytes > 12'd1596;
  assign frame.truncated  = ether_ipv4 && {4'd0, frame_bytes} < total_length + 16'd14;
  assign frame.reason     = check_reason != DROP_NONE ? check_reason :
                            queue_full ? 4'(DROP_QUEUE) : 4'(DROP_NONE);
  assign frame.reply      = reply_kind;
  assign frame.reserved   = reserved;

  assign reply_push        = emit && reply_kind != REPLY_NONE;
  assign reply.kind        = reply_kind;
  assign reply.source_mac  = source_mac;
  assign reply.peer        = peer;
  assign reply.address     = peer_address;

endmodule
