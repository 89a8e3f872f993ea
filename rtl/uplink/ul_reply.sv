// ============================================================================
// ul_reply.sv : ARP and GTP-U echo reply builder
// ============================================================================

module ul_reply
  import ul_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        egress_rst,

  input  logic        push,
  input  ul_reply_t   push_data,
  output logic [3:0]  count,

  input  logic        start,
  input  logic        discard,
  output logic        idle,
  output logic        done,
  output logic        sent,

  input  logic [47:0] port_mac,
  input  logic [31:0] port_ipv4,
  input  logic        refill_phase,

  output logic        reply_valid,
  output logic [31:0] reply_data,
  output logic        reply_last,
  input  logic        reply_ready
);

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------
  // The request is registered before the queue, whose LUT RAM is placed
  // beside the reply words at the lane's N3 egress, far from the frame
  // decision. The held request counts as queued, so the lane's room flag
  // keeps the margin it had.
  ul_reply_t  head;
  ul_reply_t  request;
  ul_reply_t  held;
  logic       held_valid;
  logic [3:0] queued;

  always_ff @(posedge clk or posedge rst)
    if (rst) held_valid <= 1'b0;
    else     held_valid <= push;

  // Loaded in every cycle, so the push drives one flip-flop and no enable
  always_ff @(posedge clk)
    held <= push_data;

  /* verilator lint_off PINCONNECTEMPTY */
  dl_fifo #(.WIDTH($bits(ul_reply_t)), .DEPTH(8)) request_fifo (
    .clk (clk), .rst (rst),
    .push (held_valid), .push_data (held), .pop (start || discard),
    .head (head), .empty (), .full (), .count (queued)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign count = queued + 4'(held_valid);

  // --------------------------------------------------------------------------
  // Reply tokens
  // --------------------------------------------------------------------------
  // Two tokens, and one more every 8 us. Replies are served ahead of the
  // class 1 ring of N3, so without the limit a flood of requests would
  // take the port from the lane's lower downlink classes.
  typedef enum logic [2:0] {IDLE, SUM, FOLD, CHECKSUM, DUE, SEND} state_t;

  state_t      state;
  logic [1:0]  tokens;
  logic        tick_last;
  logic        refill;
  logic        grant;

  assign refill = refill_phase != tick_last;
  assign grant  = state == DUE && reply_ready && tokens != 2'd0 && !egress_rst;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tokens    <= 2'd2;
      tick_last <= 1'b0;
    end else begin
      tick_last <= refill_phase;
      if (grant && !refill)
        tokens <= tokens - 1'b1;
      else if (refill && !grant && tokens != 2'd2)
        tokens <= tokens + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic [3:0]  word;
  logic        cut;
  logic [17:0] sum;
  logic [16:0] folded;
  logic [15:0] checksum;

  assign idle        = state == IDLE;
  assign reply_valid = state == SEND;
  assign reply_last  = state == SEND && word == 4'(REPLY_WORDS - 1);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state   <= IDLE;
      request <= '0;
      word    <= '0;
      cut     <= 1'b0;
      done    <= 1'b0;
      sent    <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE:
          if (start) begin
            request <= head;
            state   <= SUM;
          end
        SUM:      state <= FOLD;
        FOLD:     state <= CHECKSUM;
        CHECKSUM: state <= DUE;

        // The reply goes out only if a slot and a token are free as it
        // falls due
        DUE: begin
          word <= '0;
          cut  <= 1'b0;
          if (grant) begin
            state <= SEND;
          end else begin
            state <= IDLE;
            done  <= 1'b1;
            sent  <= 1'b0;
          end
        end

        // A reply cut by an egress reset is still written to its last word,
        // which the queue takes and drops after the reset, and is counted
        // as not sent.
        SEND: begin
          if (egress_rst) cut <= 1'b1;
          if (reply_ready) begin
            word <= word + 1'b1;
            if (reply_last) begin
              state <= IDLE;
              done  <= 1'b1;
              sent  <= !cut && !egress_rst;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Echo reply IPv4 checksum, constant words 0x4500, 0x002A, 0x0000,
  // 0x4000 and 0x4011 summed ahead
  always_ff @(posedge clk) begin
    sum      <= 18'h0C53B + {2'b00, port_ipv4[31:16]} + {2'b00, port_ipv4[15:0]} +
                {2'b00, request.peer[47:32]} + {2'b00, request.peer[31:16]};
    folded   <= {1'b0, sum[15:0]} + {15'd0, sum[17:16]};
    checksum <= ~(folded[15:0] + {15'd0, folded[16]});
  end

  // --------------------------------------------------------------------------
  // Reply words
  // --------------------------------------------------------------------------
  logic [31:0] arp_word;
  logic [31:0] echo_word;

  // Both replies start with the Ethernet header back to the requester
  always_comb begin
    case (word)
      4'd3:    arp_word = 32'h0806_0001;
      4'd4:    arp_word = 32'h0800_0604;
      4'd5:    arp_word = {16'h0002, port_mac[47:32]};
      4'd6:    arp_word = port_mac[31:0];
      4'd7:    arp_word = port_ipv4;
      4'd8:    arp_word = request.peer[47:16];
      4'd9:    arp_word = {request.peer[15:0], request.address[31:16]};
      4'd10:   arp_word = {request.address[15:0], 16'h0000};
      default: arp_word = '0;
    endcase

    // Identification 0, TEID 0, the request's sequence number and a
    // Recovery element with restart counter 0
    case (word)
      4'd3:    echo_word = 32'h0800_4500;
      4'd4:    echo_word = 32'h002A_0000;
      4'd5:    echo_word = 32'h4000_4011;
      4'd6:    echo_word = {checksum, port_ipv4[31:16]};
      4'd7:    echo_word = {port_ipv4[15:0], request.peer[47:32]};
      4'd8:    echo_word = {request.peer[31:16], 16'd2152};
      4'd9:    echo_word = {request.peer[15:0], 16'd22};
      4'd10:   echo_word = 32'h0000_3202;
      4'd11:   echo_word = 32'h0006_0000;
      4'd12:   echo_word = {16'h0000, request.address[31:16]};
      4'd13:   echo_word = 32'h0000_0E00;
      default: echo_word = '0;
    endcase

    case (word)
      4'd0:    reply_data = request.source_mac[47:16];
      4'd1:    reply_data = {request.source_mac[15:0], port_mac[47:32]};
      4'd2:    reply_data = port_mac[31:0];
      default: reply_data = request.kind == REPLY_ARP ? arp_word : echo_word;
    endcase
  end

endmodule
