// ============================================================================
// tb_ul_lane.sv : self-checking testbench of the uplink lane
// ============================================================================

`timescale 1ns / 1fs

module tb_ul_lane;
  import upf_pkg::*;

  // ==========================================================================
  // Clocks, time base and reset
  // ==========================================================================
  localparam realtime CORE_HALF = 5.5555555;
  localparam realtime TX_HALF   = 4.0002;
  localparam realtime BYTE_NS   = 8.0;

  logic clk_core = 1'b0;
  logic clk_tx   = 1'b0;
  logic rst_core = 1'b1;
  logic rst_tx   = 1'b1;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(TX_HALF)   clk_tx   = ~clk_tx;

  logic [15:0] now_us = '0;
  logic [15:0] now_bt = '0;
  int          tick_count = 0;
  int          byte_remainder = 0;

  // Time base value at a given time, after n rising edges of clk_core
  function automatic logic [15:0] bt_at(realtime t);
    longint n = longint'($floor((t / CORE_HALF + 1.0) / 2.0));
    return 16'(n * 125 / CORE_MHZ);
  endfunction

  always @(negedge clk_core)
    if (tick_count == 0 && now_us[3:0] == 4'd0)
      check(bt_at($realtime) == now_bt, "time base model");

  always @(posedge clk_core) begin
    if (tick_count == CORE_MHZ - 1) begin
      tick_count <= 0;
      now_us     <= now_us + 1'b1;
    end else begin
      tick_count <= tick_count + 1;
    end
    if (byte_remainder + 125 >= 2 * CORE_MHZ) begin
      byte_remainder <= byte_remainder + 125 - 2 * CORE_MHZ;
      now_bt         <= now_bt + 16'd2;
    end else if (byte_remainder + 125 >= CORE_MHZ) begin
      byte_remainder <= byte_remainder + 125 - CORE_MHZ;
      now_bt         <= now_bt + 16'd1;
    end else begin
      byte_remainder <= byte_remainder + 125;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  localparam logic [47:0] PORT_MAC  = 48'h02_55_50_46_00_06;
  localparam logic [31:0] PORT_IPV4 = 32'hC0_A8_0B_06;

  logic        rx_valid = 1'b0;
  lane_word_t  rx_word  = '0;
  logic        rx_ready;
  logic        ss_req_valid;
  logic [11:0] ss_req_session;
  logic        ss_rsp_valid = 1'b0;
  logic        ss_rsp_session_valid = 1'b0;
  logic        ss_rsp_blocked = 1'b0;
  logic [19:0] ss_rsp_teid_tag = '0;
  logic [12:0] ss_rsp_meter = '0;
  logic [3:0]  ss_rsp_flow_valid = '0;
  logic [5:0]  ss_rsp_flow_qfi [4] = '{default: '0};
  logic [1:0]  ss_rsp_flow_cls [4] = '{default: '0};
  logic        mt_req_valid;
  logic        mt_req_ready = 1'b1;
  logic [12:0] mt_req_meter;
  logic [10:0] mt_req_bytes;
  logic        mt_rsp_valid = 1'b0;
  logic [1:0]  mt_rsp_color = '0;
  logic [47:0] port_mac = PORT_MAC;
  logic [31:0] port_ipv4 = PORT_IPV4;
  logic [15:0] limit_ns = 16'd2000;
  logic [10:0] green_limit [4] = '{default: 11'd1024};
  logic [10:0] yellow_limit [4] = '{default: 11'd768};
  logic [15:0] age_limit_us = 16'd100;
  logic        hold = 1'b0;
  logic        drop_valid;
  logic [3:0]  drop_reason;
  logic [2:0]  aged_count;
  logic        sent_valid;
  logic [10:0] sent_bytes;
  logic        reply_valid;
  logic [31:0] reply_data;
  logic        reply_last;
  logic        reply_ready = 1'b1;
  logic        tx_valid;
  logic [7:0]  tx_data;
  logic        tx_last;
  logic        tx_ready = 1'b1;
  logic [1:0]  tx_starts = '0;

  ul_lane #(.LANE(2)) dut (.*);

  // A word reaches the lane RX_SHARE after its last byte on RXD, the largest
  // figure of the card testbench for the receive MAC and FIFO
  localparam realtime RX_SHARE = 92.0;

  // ==========================================================================
  // Score keeping
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  // The first failure of every kind is shown, kinds told apart by their
  // text without digits
  int failed_kinds [string];

  function automatic void check(bit condition, string what);
    string kind = "";
    if (condition) passed++;
    else begin
      failed++;
      foreach (what[i]) if (!(what[i] inside {["0":"9"]})) kind = {kind, what[i]};
      if (failed < 40 || !failed_kinds.exists(kind)) $display("%t FAIL %s", $realtime, what);
      if (failed_kinds.exists(kind)) failed_kinds[kind]++;
      else failed_kinds[kind] = 1;
    end
  endfunction

  // ==========================================================================
  // Sessions
  // ==========================================================================
  typedef struct {
    bit        valid;
    bit        blocked;
    bit [19:0] tag;
    bit [12:0] meter;
    bit [3:0]  flow_valid;
    bit [5:0]  qfi [4];
    bit [1:0]  cls [4];
  } session_t;

  session_t sessions [int];

  function automatic void install(int s, bit [19:0] tag, int meter, bit [3:0] flow_valid,
                                  int qfi0, int qfi1, int qfi2, int qfi3,
                                  int cls0 = 0, int cls1 = 1, int cls2 = 2, int cls3 = 3,
                                  bit blocked = 0, bit valid = 1);
    session_t entry;
    entry.valid      = valid;
    entry.blocked    = blocked;
    entry.tag        = tag;
    entry.meter      = 13'(meter);
    entry.flow_valid = flow_valid;
    entry.qfi        = '{6'(qfi0), 6'(qfi1), 6'(qfi2), 6'(qfi3)};
    entry.cls        = '{2'(cls0), 2'(cls1), 2'(cls2), 2'(cls3)};
    sessions[s] = entry;
  endfunction

  function automatic bit [31:0] teid_of(int s);
    return {sessions.exists(s) ? sessions[s].tag : 20'hABCDE, 12'(s)};
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================
  localparam int SEND  = 0;
  localparam int REPLY = 15;

  class Frame;
    int           id;
    byte unsigned n3[];
    byte unsigned inner[];
    byte unsigned reply[];
    int           cls;
    int           meter;
    int           allowed;
    int           err_at;
    int           err_reason;
    int           verdict;
    bit           metered;
    realtime      eop_time;
    bit           paced;
    realtime      fcs_time;
    logic [15:0]  fcs_bt;
    logic [1:0]   starts;
    realtime      stamp_time;
    logic [15:0]  t_pin;
    logic [15:0]  departure;
  endclass

  int     next_id = 1;
  Frame   by_id [int];
  Frame   pending [$];
  Frame   to_send [4][$];
  Frame   all_frames [$];
  Frame   reply_owner [$];
  int     meter_color [int];

  function automatic void put16(ref byte unsigned b[], input int at, input int value);
    b[at]     = 8'(value >> 8);
    b[at + 1] = 8'(value);
  endfunction

  function automatic void put32(ref byte unsigned b[], input int at, input bit [31:0] value);
    for (int i = 0; i < 4; i++) b[at + i] = value[31 - 8*i -: 8];
  endfunction

  function automatic void put48(ref byte unsigned b[], input int at, input bit [47:0] value);
    for (int i = 0; i < 6; i++) b[at + i] = value[47 - 8*i -: 8];
  endfunction

  function automatic int get16(ref byte unsigned b[], input int at);
    return (int'(b[at]) << 8) | int'(b[at + 1]);
  endfunction

  function automatic void ipv4_checksum(ref byte unsigned b[]);
    int sum = 0;
    put16(b, 24, 0);
    for (int i = 14; i < 34; i += 2) sum += get16(b, i);
    while (sum > 16'hFFFF) sum = (sum & 16'hFFFF) + (sum >> 16);
    put16(b, 24, ~sum & 16'hFFFF);
  endfunction

  function automatic Frame new_frame();
    Frame f = new;
    f.id         = next_id++;
    f.err_at     = -1;
    f.err_reason = 0;
    f.verdict    = -1;
    f.allowed    = 1 << SEND;
    by_id[f.id]  = f;
    return f;
  endfunction

  // G-PDU with a valid outer header, inner frame of L bytes and pad bytes
  // after it
  function automatic Frame gpdu(int s, int qfi, int L, int pad = 0, bit [47:0] peer_mac = 48'h02_00_5E_10_20_30);
    Frame f = new_frame();
    int   total = 58 + L + pad;
    f.inner = new[L];
    for (int i = 0; i < L; i++) f.inner[i] = 8'((f.id * 29 + i * 11 + 5) & 8'hFF);
    if (L >= 6) put48(f.inner, 0, 48'h00_1B_19_00_00_00 | 48'(f.id));
    if (L >= 10) put32(f.inner, 6, 32'(f.id));
    if (L >= 14) put16(f.inner, 12, 16'h8100);
    f.n3 = new[total < 60 ? 60 : total];
    foreach (f.n3[i]) f.n3[i] = 8'(8'hA5 ^ i);
    put48(f.n3, 0, PORT_MAC);
    put48(f.n3, 6, peer_mac);
    put16(f.n3, 12, 16'h0800);
    f.n3[14] = 8'h45;
    f.n3[15] = 8'hB8;
    put16(f.n3, 16, 44 + L);
    put16(f.n3, 18, f.id & 16'hFFFF);
    put16(f.n3, 20, 16'h4000);
    f.n3[22] = 8'd63;
    f.n3[23] = 8'd17;
    put32(f.n3, 26, 32'h0A_01_02_03 + 32'(s));
    put32(f.n3, 30, PORT_IPV4);
    put16(f.n3, 34, 40000 + s);
    put16(f.n3, 36, 2152);
    put16(f.n3, 38, 24 + L);
    put16(f.n3, 40, 16'h1234);
    f.n3[42] = 8'h34;
    f.n3[43] = 8'hFF;
    put16(f.n3, 44, 8 + L);
    put32(f.n3, 46, teid_of(s));
    put16(f.n3, 50, f.id & 16'hFFFF);
    f.n3[52] = 8'h00;
    f.n3[53] = 8'h85;
    f.n3[54] = 8'h01;
    f.n3[55] = 8'h10;
    f.n3[56] = 8'(qfi);
    f.n3[57] = 8'h00;
    for (int i = 0; i < L; i++) f.n3[58 + i] = f.inner[i];
    ipv4_checksum(f.n3);

    // Expected class and meter from the session
    f.cls   = 3;
    f.meter = sessions.exists(s) ? int'(sessions[s].meter) : 0;
    if (sessions.exists(s))
      for (int k = 3; k >= 0; k--)
        if (sessions[s].flow_valid[k] && sessions[s].qfi[k] == 6'(qfi)) f.cls = sessions[s].cls[k];
    return f;
  endfunction

  function automatic Frame arp_request(bit [47:0] da, bit [31:0] target, int operation = 1);
    Frame f = new_frame();
    bit [47:0] sender = 48'h02_AA_00_00_00_00 | 48'(f.id);
    bit [31:0] sender_ip = 32'h0A_09_00_00 | 32'(f.id);
    f.n3 = new[60];
    foreach (f.n3[i]) f.n3[i] = 8'h00;
    put48(f.n3, 0, da);
    put48(f.n3, 6, sender);
    put16(f.n3, 12, 16'h0806);
    put16(f.n3, 14, 1);
    put16(f.n3, 16, 16'h0800);
    f.n3[18] = 6;
    f.n3[19] = 4;
    put16(f.n3, 20, operation);
    put48(f.n3, 22, sender);
    put32(f.n3, 28, sender_ip);
    put48(f.n3, 32, 48'h0);
    put32(f.n3, 38, target);

    f.reply = new[60];
    foreach (f.reply[i]) f.reply[i] = 8'h00;
    put48(f.reply, 0, sender);
    put48(f.reply, 6, PORT_MAC);
    put16(f.reply, 12, 16'h0806);
    put16(f.reply, 14, 1);
    put16(f.reply, 16, 16'h0800);
    f.reply[18] = 6;
    f.reply[19] = 4;
    put16(f.reply, 20, 2);
    put48(f.reply, 22, PORT_MAC);
    put32(f.reply, 28, PORT_IPV4);
    put48(f.reply, 32, sender);
    put32(f.reply, 38, sender_ip);
    f.allowed = 1 << REPLY;
    return f;
  endfunction

  // Echo request with S set and total length 40 (no extension), sent in a
  // 60-byte frame
  function automatic Frame echo_request(int number, int flags = 8'h32, int total = 40);
    Frame f = new_frame();
    bit [47:0] peer_mac = 48'h02_BB_00_00_00_00 | 48'(f.id);
    bit [31:0] peer_ip = 32'h0A_0B_00_00 | 32'(f.id);
    int        source_port = 30000 + f.id;
    f.n3 = new[60];
    foreach (f.n3[i]) f.n3[i] = 8'h00;
    put48(f.n3, 0, PORT_MAC);
    put48(f.n3, 6, peer_mac);
    put16(f.n3, 12, 16'h0800);
    f.n3[14] = 8'h45;
    put16(f.n3, 16, total);
    put16(f.n3, 18, 16'h7777);
    put16(f.n3, 20, 16'h4000);
    f.n3[22] = 8'd64;
    f.n3[23] = 8'd17;
    put32(f.n3, 26, peer_ip);
    put32(f.n3, 30, PORT_IPV4);
    put16(f.n3, 34, source_port);
    put16(f.n3, 36, 2152);
    put16(f.n3, 38, total - 20);
    f.n3[42] = 8'(flags);
    f.n3[43] = 8'h01;
    put16(f.n3, 44, 4);
    put32(f.n3, 46, 0);
    put16(f.n3, 50, number);
    ipv4_checksum(f.n3);

    f.reply = new[60];
    foreach (f.reply[i]) f.reply[i] = 8'h00;
    put48(f.reply, 0, peer_mac);
    put48(f.reply, 6, PORT_MAC);
    put16(f.reply, 12, 16'h0800);
    f.reply[14] = 8'h45;
    put16(f.reply, 16, 42);
    put16(f.reply, 18, 0);
    put16(f.reply, 20, 16'h4000);
    f.reply[22] = 8'd64;
    f.reply[23] = 8'd17;
    put32(f.reply, 26, PORT_IPV4);
    put32(f.reply, 30, peer_ip);
    ipv4_checksum(f.reply);
    put16(f.reply, 34, 2152);
    put16(f.reply, 36, source_port);
    put16(f.reply, 38, 22);
    f.reply[42] = 8'h32;
    f.reply[43] = 8'h02;
    put16(f.reply, 44, 6);
    put16(f.reply, 50, number);
    f.reply[54] = 8'h0E;
    f.allowed = 1 << REPLY;
    return f;
  endfunction

  function automatic void expect_drop(Frame f, int reason);
    f.allowed = 1 << reason;
  endfunction

  // ==========================================================================
  // Session and meter responders
  // ==========================================================================
  typedef struct {
    longint due;
    int     session;
  } session_job_t;

  typedef struct {
    longint due;
    int     meter;
  } meter_job_t;

  session_job_t session_jobs [$];
  meter_job_t   meter_jobs [$];
  longint       core_cycle = 0;
  int           meter_requests = 0;
  bit           meter_stalls = 1;
  bit           meter_steady = 0;
  int           meter_delay [int];
  bit           session_slowest = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;

    if (ss_req_valid) begin
      check(session_jobs.size() == 0, "one session read outstanding");
      session_jobs.push_back('{due: core_cycle + (session_slowest ? 20 : $urandom_range(11, 20)) - 1,
                               session: int'(ss_req_session)});
    end
    ss_rsp_valid <= 1'b0;
    if (session_jobs.size() != 0 && session_jobs[0].due <= core_cycle) begin
      session_job_t job;
      session_t     entry;
      job = session_jobs.pop_front();
      if (sessions.exists(job.session)) entry = sessions[job.session];
      else begin
        entry = '{default: '0};
        entry.tag = 20'h5A5A5;
      end
      ss_rsp_valid         <= 1'b1;
      ss_rsp_session_valid <= entry.valid;
      ss_rsp_blocked       <= entry.blocked;
      ss_rsp_teid_tag      <= entry.tag;
      ss_rsp_meter         <= entry.meter;
      ss_rsp_flow_valid    <= entry.flow_valid;
      for (int k = 0; k < 4; k++) begin
        ss_rsp_flow_qfi[k] <= entry.qfi[k];
        ss_rsp_flow_cls[k] <= entry.cls[k];
      end
    end

    // Meter grants are withheld at random, as when other requesters win
    mt_req_ready <= !meter_stalls || $urandom_range(3) != 0;
    if (mt_req_valid && mt_req_ready) begin
      meter_requests++;
      if (pending.size() == 0) check(0, "meter request without a frame");
      else begin
        check(int'(mt_req_bytes) == pending[0].inner.size() + 4,
              $sformatf("meter bytes of frame %0d: %0d", pending[0].id, mt_req_bytes));
        check(int'(mt_req_meter) == pending[0].meter,
              $sformatf("meter index of frame %0d: %0d", pending[0].id, mt_req_meter));
        pending[0].metered = 1;
      end
      meter_jobs.push_back('{due: core_cycle + (meter_steady ? 8 : $urandom_range(4, 12)) +
                                  (meter_delay.exists(int'(mt_req_meter)) ? meter_delay[int'(mt_req_meter)] : 0),
                             meter: int'(mt_req_meter)});
    end
    mt_rsp_valid <= 1'b0;
    if (meter_jobs.size() != 0 && meter_jobs[0].due <= core_cycle) begin
      meter_job_t job;
      job = meter_jobs.pop_front();
      mt_rsp_valid <= 1'b1;
      mt_rsp_color <= meter_color.exists(job.meter) ? 2'(meter_color[job.meter]) : GREEN;
    end
  end

  // ==========================================================================
  // Verdicts
  // ==========================================================================
  // Frames leave the commit stage one at a time and in order, as a drop
  // event, a send descriptor or the first word of a reply.
  int     tally [16];
  int     drop_events = 0;
  int     aged_total = 0;
  longint last_drop = -100;
  bit     reply_open = 0;

  function automatic void verdict(int outcome);
    Frame f;
    if (pending.size() == 0) begin
      check(0, $sformatf("verdict %0d without a frame", outcome));
      return;
    end
    f = pending.pop_front();
    f.verdict = outcome;
    check(f.allowed[outcome], $sformatf("frame %0d verdict %0d, allowed mask %05x", f.id, outcome,
                                        f.allowed));
    if (outcome inside {SEND, DROP_METER_RED, DROP_LATE})
      check(f.metered, $sformatf("frame %0d metered", f.id));
    if (outcome inside {DROP_RX_ERROR, DROP_LENGTH, DROP_OVERFLOW, DROP_HEADER, DROP_TEID, DROP_QFI})
      check(!f.metered, $sformatf("frame %0d not metered", f.id));
    if (outcome == SEND) begin
      check(int'(dut.commit.desc_addr[8:7]) == f.cls, $sformatf("class of frame %0d", f.id));
      to_send[f.cls].push_back(f);
    end
    tally[outcome]++;

    // A request refused for want of a slot or a token gets no reply
    if (outcome != REPLY)
      foreach (reply_owner[i])
        if (reply_owner[i] == f) begin
          reply_owner.delete(i);
          break;
        end

    // The admission's estimate of the last FCS byte is never late, so the
    // residence it predicts is never short
    if ((outcome == SEND && f.cls == 0) || outcome == DROP_LATE) begin
      f.t_pin     = dut.commit.t_pin;
      f.departure = dut.commit.departure;
      if (f.paced)
        check($signed(f.t_pin - f.fcs_bt) <= 0,
              $sformatf("frame %0d admitted with t_pin %0d after its last FCS byte at %0d", f.id,
                        f.t_pin, f.fcs_bt));
    end
  endfunction

  always @(posedge clk_core) begin
    if (drop_valid) begin
      check(core_cycle - last_drop >= 4, "drop events at least four cycles apart");
      last_drop <= core_cycle;
      drop_events++;
      verdict(int'(drop_reason));
    end
    if (dut.commit.desc_we && dut.commit.desc_data.send) verdict(SEND);
    if (reply_valid && reply_ready && !reply_open) verdict(REPLY);
    aged_total += int'(aged_count);
  end

  // ==========================================================================
  // Reply sink
  // ==========================================================================
  byte unsigned reply_bytes [$];
  int           replies_seen = 0;

  always @(posedge clk_core) begin
    if (reply_valid && reply_ready) begin
      for (int i = 0; i < 4; i++) reply_bytes.push_back(reply_data[31 - 8*i -: 8]);
      reply_open <= !reply_last;
      if (reply_last) check_reply();
    end
    if (reply_open) check(reply_ready, "reply ready held for the whole reply");
  end

  // The reply belongs to the oldest replied frame without one
  function automatic void check_reply();
    Frame f;
    bit   same;
    replies_seen++;
    if (reply_owner.size() == 0) begin
      check(0, "reply without a request");
      reply_bytes.delete();
      return;
    end
    f = reply_owner.pop_front();
    same = reply_bytes.size() == 60;
    for (int i = 0; same && i < 60; i++)
      if (reply_bytes[i] != f.reply[i]) begin
        same = 0;
        $display("  reply of frame %0d byte %0d: got %02x expected %02x", f.id, i,
                 reply_bytes[i], f.reply[i]);
      end
    check(same, $sformatf("reply bytes of frame %0d", f.id));
    reply_bytes.delete();
  endfunction

  // ==========================================================================
  // N6 transmit MAC model and monitor
  // ==========================================================================
  byte unsigned out_bytes [$];
  int           gap = 0;
  int           sent_lengths [$];
  int           transmitted = 0;
  bit           mac_held = 0;
  realtime      mac_free_at = 0;
  realtime      out_first;
  realtime      out_third;
  logic [15:0]  out_third_bt;
  realtime      residences [$];
  realtime      residence_worst = 0;
  realtime      lower_on = -1.0e9;
  realtime      lower_off = -1.0e9;
  realtime      wire_first_byte [$];
  realtime      wire_on [$];
  realtime      wire_off [$];
  realtime      latency_least = 1.0e9;
  int           lower_late = 0;
  int           wire_shortfall = 0;
  int           sent_class [4] = '{default: 0};

  // As on the card, a two-byte register slice takes the first two bytes at
  // once and the third as the MAC sends the first after its preamble. That
  // byte is on TXD two byte times later. After the last byte the MAC pads to
  // 60 bytes and sends the FCS and gap.
  localparam int  MAC_PREAMBLE = 9;
  localparam int  MAC_GAP      = 15;
  localparam int  WIRE_SLACK   = 6;
  localparam real WIRE_LATE_BT = 3.2;

  // On the card the register slice, the MAC and its output cells put the
  // first preamble byte on TX_CTL and TXD three cycles after the slice takes
  // the first byte, and end the gap 19 cycles after it takes the last byte
  // and the MAC's padding
  localparam int PREAMBLE_CYCLES = 3;
  localparam int GAP_END_CYCLES  = 19;

  always @(posedge clk_tx) begin
    if (dut.egress.egress_rst_tx) begin
      check(!tx_valid, "no transmit byte offered in reset");
      out_bytes.delete();
      for (int c = 0; c < 4; c++) to_send[c].delete();
      gap      <= 0;
      tx_ready <= !mac_held;
    end else if (gap != 0) begin
      gap      <= gap - 1;
      tx_ready <= gap == 1 && !mac_held;
    end else if (!mac_held) begin
      tx_ready <= 1'b1;
    end

    if (tx_valid && tx_ready && !dut.egress.egress_rst_tx) begin
      if (out_bytes.size() == 0) out_first = $realtime;
      if (out_bytes.size() == 2) begin
        out_third    = $realtime;
        out_third_bt = now_bt;
      end
      out_bytes.push_back(tx_data);
      if (tx_last) begin
        gap      <= (out_bytes.size() < 60 ? 60 - out_bytes.size() : 0) + MAC_GAP;
        tx_ready <= 1'b0;
        finish_frame();
      end else if (out_bytes.size() == 2) begin
        gap      <= MAC_PREAMBLE;
        tx_ready <= 1'b0;
      end
    end
  end

  // The MAC stops taking bytes, here only while the port is idle
  task automatic hold_mac();
    mac_held = 1;
    @(negedge clk_tx) tx_ready = 1'b0;
  endtask

  // Frames received before the MAC takes bytes again have no residence
  task automatic release_mac();
    mac_held    = 0;
    mac_free_at = $realtime;
  endtask

  function automatic void finish_frame();
    int   id;
    Frame f;
    bit   same;
    transmitted++;
    id = out_bytes.size() >= 10 ? {out_bytes[6], out_bytes[7], out_bytes[8], out_bytes[9]} : 0;
    if (!by_id.exists(id)) begin
      check(0, $sformatf("unknown frame of %0d bytes on N6", out_bytes.size()));
      out_bytes.delete();
      return;
    end
    f = by_id[id];
    check(f.verdict == SEND, $sformatf("frame %0d sent on N6 with verdict %0d", id, f.verdict));
    check(to_send[f.cls].size() != 0 && to_send[f.cls][0] == f,
          $sformatf("frame %0d leaves class %0d in order", id, f.cls));
    foreach (to_send[f.cls][i])
      if (to_send[f.cls][i] == f) begin
        to_send[f.cls].delete(i);
        break;
      end
    same = out_bytes.size() == f.inner.size();
    for (int i = 0; same && i < out_bytes.size(); i++)
      if (out_bytes[i] != f.inner[i]) begin
        same = 0;
        $display("  frame %0d byte %0d: got %02x expected %02x", f.id, i, out_bytes[i],
                 f.inner[i]);
      end
    check(same, $sformatf("N6 bytes of frame %0d (%0d of %0d bytes)", f.id, out_bytes.size(),
                          f.inner.size()));
    sent_lengths.push_back((f.inner.size() < 60 ? 60 : f.inner.size()) + 4);
    sent_class[f.cls]++;
    if (f.cls == 0 && !mac_held) residences.push_back(out_first - f.eop_time);
    if (f.cls == 0 && !mac_held && out_first - f.eop_time < latency_least)
      latency_least = out_first - f.eop_time;
    if (f.cls == 0) class0_residence(f);

    // Wire time of the frame on TXD, from its preamble to the end of its gap
    wire_first_byte.push_back(out_first);
    wire_on.push_back(out_first + 2 * BYTE_NS);
    wire_off.push_back($realtime + BYTE_NS * ((f.inner.size() < 60 ? 60 - f.inner.size() : 0) + 20));
    if (f.cls != 0) begin
      lower_on  = wire_on[$];
      lower_off = wire_off[$];
    end
    if (wire_on.size() > 8) begin
      void'(wire_first_byte.pop_front());
      void'(wire_on.pop_front());
      void'(wire_off.pop_front());
    end
    out_bytes.delete();
  endfunction

  // Residence from the last FCS byte on RXD to the first destination byte on
  // TXD, less the rest of the frame that the start count of the last word
  // names, the last one started at or before that byte. A frame of 64 inner
  // bytes or more is classified well before its last byte, so no lower-class
  // frame may start behind it.
  function automatic void class0_residence(Frame f);
    realtime departure = out_third + 2 * BYTE_NS;
    realtime named = named_first(f.stamp_time, f.starts);
    realtime excused = 0;
    realtime residence;
    int      shortfall;
    if (!f.paced || f.fcs_time < mac_free_at) return;
    if (lower_on > f.fcs_time && lower_on < departure && f.inner.size() >= 64) begin
      lower_late++;
      check(0, $sformatf("a lower-class frame starts %0.0f ns after the last byte of class 0 frame %0d",
                         lower_on - f.fcs_time, f.id));
    end
    foreach (wire_on[i])
      if (wire_first_byte[i] == named && wire_off[i] > f.fcs_time)
        excused = (wire_off[i] < departure ? wire_off[i] : departure) - f.fcs_time;
    residence = departure - f.fcs_time - excused;
    if (residence > residence_worst) residence_worst = residence;
    check(residence < real'(limit_ns), $sformatf("class 0 frame %0d residence %0.0f ns", f.id,
                                                  residence));

    // The admission predicts a departure no earlier than the true one. Behind
    // a lower-class frame the prediction rests on the transmitter's report of
    // that frame's end, which is up to WIRE_SLACK byte times early.
    shortfall = int'($signed(out_third_bt + 16'd2 - f.departure));
    if (excused > 0 && shortfall > wire_shortfall) wire_shortfall = shortfall;
    check(shortfall <= (excused > 0 ? WIRE_SLACK : 1),
          $sformatf("class 0 frame %0d (%0d bytes) leaves at %0d, predicted %0d, t_pin %0d, last byte %0d, lower %0.0f to %0.0f ns from it",
                    f.id, f.inner.size(), out_third_bt + 16'd2, f.departure, f.t_pin, f.fcs_bt,
                    lower_on - f.fcs_time, lower_off - f.fcs_time));
  endfunction

  // Transmit counting, one event per frame on the wire
  // A transmit reset while a report crosses can lose the report or give it
  // as 0 bytes, so counting can be paused around such resets.
  bit count_sent = 1;

  always @(posedge clk_core)
    if (sent_valid && count_sent) begin
      if (sent_lengths.size() == 0) check(0, "transmit count without a frame");
      else begin
        int expected;
        expected = sent_lengths.pop_front();
        check(int'(sent_bytes) == expected, $sformatf("transmit byte count %0d, expected %0d",
                                                      sent_bytes, expected));
      end
    end

  // ==========================================================================
  // Receive driver
  // ==========================================================================
  realtime wire_free = 0;
  int      core_generation = 0;
  bit      paced = 1;
  int      backlog_max = 0;
  realtime receive_worst = 0;

  // Idle time that refills the reply token bucket
  localparam realtime REFILL_NS = 17_000.0;

  task automatic put_word(lane_word_t word);
    @(negedge clk_core);
    rx_valid = 1'b1;
    rx_word  = word;
    do @(posedge clk_core); while (!rx_ready);
    #0.1;
    rx_valid = 1'b0;
  endtask

  // The last word carries the start count of N6 at its last byte on RXD, or
  // at its offer when the bench offers it sooner than the wire would. Other
  // words carry a count two ahead, so that a count taken from any other word
  // is seen.
  function automatic void stamp(Frame f, ref lane_word_t word, input realtime last_byte);
    realtime at = last_byte < $realtime ? last_byte : $realtime;
    word.starts = starts_at(at) + (word.eop ? 2'd0 : 2'd2);
    if (!word.eop) return;
    f.starts     = word.starts;
    f.stamp_time = at;
  endfunction

  // Lane word k of a frame's N3 bytes
  function automatic lane_word_t n3_word(Frame f, int k);
    lane_word_t word = '0;
    int         length = f.n3.size();
    word.sop = k == 0;
    word.eop = k == (length + 3) / 4 - 1;
    word.mty = word.eop ? 2'((4 - length % 4) % 4) : 2'd0;
    for (int b = 0; b < 4; b++)
      if (4*k + b < length) word.data[31 - 8*b -: 8] = f.n3[4*k + b];
    return word;
  endfunction

  // Words are offered RX_SHARE after the wire has delivered them, or at once
  // when not paced. The backlog counts words delivered but not yet taken,
  // which the receive FIFO of 512 words must hold.
  task automatic send(Frame f);
    int      generation = core_generation;
    int      length = f.n3.size();
    int      words = (length + 3) / 4;
    realtime start = wire_free > $realtime ? wire_free : $realtime;
    if (!paced) start = $realtime;
    wire_free = start + (length + 24) * BYTE_NS;
    all_frames.push_back(f);
    if (f.allowed[REPLY]) reply_owner.push_back(f);

    // Time base at the last FCS byte on RXD
    f.paced    = paced && f.err_at < 0;
    f.fcs_time = start + BYTE_NS * (12 + length);
    f.fcs_bt   = bt_at(f.fcs_time);

    for (int k = 0; k < words; k++) begin
      lane_word_t word = n3_word(f, k);
      realtime    due = start + RX_SHARE + BYTE_NS * (k == words - 1 ? 12 + length : 8 + 4*k + 4);
      if (f.err_at == k) begin
        word.eop  = 1'b1;
        word.err  = 1'b1;
        word.mty  = 2'd0;
        word.data = 32'(f.err_reason);
      end
      if (paced)
        while ($realtime < due) @(negedge clk_core);
      stamp(f, word, due - RX_SHARE);
      put_word(word);
      if (paced && int'(($realtime - due) / (4 * BYTE_NS)) > backlog_max)
        backlog_max = int'(($realtime - due) / (4 * BYTE_NS));
      if (word.eop) break;
    end
    f.eop_time = $realtime;
    if (f.paced && f.eop_time - f.fcs_time > receive_worst)
      receive_worst = f.eop_time - f.fcs_time;

    // A frame cut by a core reset is lost and never gets a verdict
    if (generation == core_generation) pending.push_back(f);
    else reply_owner.delete();
  endtask

  task automatic idle(realtime ns);
    realtime finish_at = (wire_free > $realtime ? wire_free : $realtime) + ns;
    while ($realtime < finish_at) @(negedge clk_core);
  endtask

  task automatic drain(string scenario);
    int waited = 0;
    idle(2_000);
    while ((pending.size() != 0 || to_send[0].size() + to_send[1].size() + to_send[2].size() +
            to_send[3].size() != 0) && waited < 400) begin
      idle(1_000);
      waited++;
    end

    // The transmit report of the last frame crosses after its last byte
    repeat (40) @(negedge clk_core);
    check(pending.size() == 0, $sformatf("%s frames without a verdict: %0d", scenario,
                                         pending.size()));
    for (int c = 0; c < 4; c++)
      check(to_send[c].size() == 0, $sformatf("%s class %0d frames not sent: %0d", scenario, c,
                                              to_send[c].size()));
  endtask

  // Every frame gives exactly one host-visible event
  task automatic check_events(string scenario, int frames);
    int replies = 0;
    foreach (all_frames[i]) if (all_frames[i].verdict == REPLY) replies++;
    check(frames == all_frames.size(), $sformatf("%s frame count", scenario));
    check(drop_events + transmitted + replies + aged_total == frames,
          $sformatf("%s events: %0d drops, %0d sent, %0d replies, %0d aged for %0d frames",
                    scenario, drop_events, transmitted, replies, aged_total, frames));
    check(replies == replies_seen, $sformatf("%s replies seen %0d of %0d", scenario,
                                             replies_seen, replies));
    forget_traffic();
    for (int r = 0; r < 16; r++) tally[r] = 0;
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  task automatic realignment();
    int lengths [$];
    $display("--- inner lengths 14 to 1518, every length mod 4, with trailing bytes");
    for (int L = 14; L <= 70; L++) lengths.push_back(L);
    for (int L = 1505; L <= 1518; L++) lengths.push_back(L);
    for (int i = 0; i < 40; i++) lengths.push_back($urandom_range(14, 1518));
    foreach (lengths[i]) begin
      send(gpdu(10, 9 + (i % 4), lengths[i]));
      if (i % 5 == 0) send(gpdu(11, 21, lengths[i], 1 + i % 7));
    end
    drain("realignment");
    check_events("realignment", lengths.size() + (lengths.size() + 4) / 5);
  endtask

  task automatic header_checks();
    Frame f;
    int   frames = 0;
    $display("--- drop reasons in the order of the uplink checks");
    paced = 0;

    // Step 1: receive errors and giants, and FIFO overflow
    f = gpdu(10, 9, 100); f.err_at = 20; f.err_reason = DROP_RX_ERROR;
    expect_drop(f, DROP_RX_ERROR); send(f); frames++;
    f = gpdu(10, 9, 100); f.err_at = 0; f.err_reason = DROP_RX_ERROR;
    expect_drop(f, DROP_RX_ERROR); send(f); frames++;
    f = gpdu(10, 9, 1518, 21); expect_drop(f, DROP_RX_ERROR); send(f); frames++;
    f = gpdu(10, 9, 60); f.err_at = 0; f.err_reason = DROP_OVERFLOW;
    expect_drop(f, DROP_OVERFLOW); send(f); frames++;
    f = gpdu(10, 9, 60); f.err_at = 7; f.err_reason = DROP_OVERFLOW;
    expect_drop(f, DROP_OVERFLOW); send(f); frames++;

    // Step 2: runts, from the MAC or short without an error
    f = gpdu(10, 9, 30); f.err_at = 0; f.err_reason = DROP_LENGTH;
    expect_drop(f, DROP_LENGTH); send(f); frames++;
    f = gpdu(10, 9, 30); f.n3 = new[56](f.n3); expect_drop(f, DROP_LENGTH); send(f); frames++;

    // Steps 3 to 7, each field in turn
    for (int fault = 0; fault < 22; fault++) begin
      f = gpdu(10, 9, 40);
      case (fault)
        0:  put16(f.n3, 12, 16'h86DD);
        1:  f.n3[5] ^= 8'h01;
        2:  f.n3[0] ^= 8'h80;
        3:  f.n3[14] = 8'h46;
        4:  f.n3[14] = 8'h55;
        5:  f.n3[25] ^= 8'h01;
        6:  f.n3[33] ^= 8'h01;
        7:  f.n3[30] ^= 8'h10;
        8:  put16(f.n3, 20, 16'h2000);
        9:  put16(f.n3, 20, 16'h4001);
        10: f.n3[23] = 8'd6;
        11: put16(f.n3, 16, 43);
        12: put16(f.n3, 16, 44 + 41);
        13: put16(f.n3, 36, 2123);
        14: f.n3[42] = 8'h54;
        15: f.n3[42] = 8'h24;
        16: f.n3[42] = 8'h30;
        17: f.n3[43] = 8'h01;
        18: f.n3[53] = 8'h84;
        19: f.n3[54] = 8'h02;
        20: f.n3[55] = 8'h00;
        21: f.n3[57] = 8'h85;
        default: ;
      endcase
      if (fault != 5) ipv4_checksum(f.n3);
      expect_drop(f, DROP_HEADER);
      send(f);
      frames++;
    end

    // A header fault outranks a TEID, QFI or length fault behind it
    f = gpdu(12, 9, 40); put16(f.n3, 36, 2123); expect_drop(f, DROP_HEADER); send(f); frames++;
    f = gpdu(10, 63, 8); f.n3 = new[66](f.n3); put16(f.n3, 16, 44 + 9); ipv4_checksum(f.n3);
    expect_drop(f, DROP_HEADER); send(f); frames++;

    // DF is ignored
    f = gpdu(10, 9, 40); put16(f.n3, 20, 16'h0000); ipv4_checksum(f.n3); send(f); frames++;

    // Step 8: session invalid, blocked or tag wrong
    f = gpdu(12, 9, 40); expect_drop(f, DROP_TEID); send(f); frames++;
    f = gpdu(13, 9, 40); expect_drop(f, DROP_TEID); send(f); frames++;
    f = gpdu(10, 9, 40); f.n3[46] ^= 8'h40; expect_drop(f, DROP_TEID); send(f); frames++;
    f = gpdu(10, 9, 40); f.n3[48] ^= 8'h10; expect_drop(f, DROP_TEID); send(f); frames++;
    f = gpdu(404, 9, 40); expect_drop(f, DROP_TEID); send(f); frames++;

    // Step 9: no valid flow with the QFI, and the lowest matching slot
    f = gpdu(10, 33, 40); expect_drop(f, DROP_QFI); send(f); frames++;
    f = gpdu(14, 5, 40); expect_drop(f, DROP_QFI); send(f); frames++;
    f = gpdu(14, 6, 40); check(f.cls == 2, "lowest valid slot gives the class"); send(f); frames++;

    // Step 10: inner length outside 14 to 1518, behind TEID and QFI
    f = gpdu(10, 9, 13); f.n3 = new[72](f.n3); expect_drop(f, DROP_LENGTH); send(f); frames++;
    f = gpdu(10, 9, 1519); expect_drop(f, DROP_LENGTH); send(f); frames++;
    f = gpdu(10, 9, 0); f.n3 = new[64](f.n3); put16(f.n3, 16, 44); ipv4_checksum(f.n3);
    expect_drop(f, DROP_LENGTH); send(f); frames++;
    f = gpdu(10, 33, 13); f.n3 = new[72](f.n3); expect_drop(f, DROP_QFI); send(f); frames++;
    f = gpdu(12, 9, 1519); expect_drop(f, DROP_TEID); send(f); frames++;

    // Step 11: red meter
    f = gpdu(15, 9, 200); expect_drop(f, DROP_METER_RED); send(f); frames++;

    // An errored end outranks every check
    f = gpdu(12, 9, 100); f.err_at = 26; f.err_reason = DROP_RX_ERROR;
    expect_drop(f, DROP_RX_ERROR); send(f); frames++;
    f = gpdu(15, 9, 100); f.err_at = 26; f.err_reason = DROP_RX_ERROR;
    expect_drop(f, DROP_RX_ERROR); send(f); frames++;

    drain("header checks");
    check_events("header checks", frames);
    paced = 1;
  endtask

  task automatic replies();
    Frame f;
    int   frames = 0;
    $display("--- ARP and echo replies");
    paced = 0;
    send(arp_request(48'hFFFF_FFFF_FFFF, PORT_IPV4)); frames++;
    send(arp_request(PORT_MAC, PORT_IPV4)); frames++;
    f = arp_request(48'hFFFF_FFFF_FFFF, PORT_IPV4 + 1); expect_drop(f, DROP_HEADER); send(f); frames++;
    f = arp_request(48'h02_00_00_00_00_01, PORT_IPV4); expect_drop(f, DROP_HEADER); send(f); frames++;
    f = arp_request(48'hFFFF_FFFF_FFFF, PORT_IPV4, 2); expect_drop(f, DROP_HEADER); send(f); frames++;
    idle(REFILL_NS);
    send(echo_request(16'h1234)); frames++;
    send(echo_request(16'hFFFE, 8'h36, 44)); frames++;
    f = echo_request(7, 8'h30); expect_drop(f, DROP_HEADER); send(f); frames++;
    f = echo_request(8, 8'h32, 39); expect_drop(f, DROP_HEADER); send(f); frames++;
    f = echo_request(9, 8'h32, 47); expect_drop(f, DROP_HEADER); send(f); frames++;
    f = echo_request(10); f.err_at = 14; f.err_reason = DROP_RX_ERROR;
    expect_drop(f, DROP_RX_ERROR); send(f); frames++;

    // Replies between G-PDUs, back to back, two at a time as the token
    // bucket allows
    for (int i = 0; i < 6; i++) begin
      idle(REFILL_NS);
      send(gpdu(10, 9 + i % 4, 14 + i));
      send(echo_request(100 + i));
      send(arp_request(48'hFFFF_FFFF_FFFF, PORT_IPV4));
      frames += 3;
    end
    drain("replies");

    // No reply slot: the request is a QUEUE drop
    reply_ready = 1'b0;
    f = echo_request(11); expect_drop(f, DROP_QUEUE); send(f); frames++;
    f = arp_request(48'hFFFF_FFFF_FFFF, PORT_IPV4); expect_drop(f, DROP_QUEUE); send(f); frames++;
    send(gpdu(10, 9, 40)); frames++;
    drain("replies without a slot");
    reply_ready = 1'b1;
    reply_owner.delete();
    check_events("replies", frames);
    paced = 1;
  endtask

  // A flood of requests gets two replies at once and one more every 8 us.
  // The others are refused as QUEUE.
  task automatic reply_flood();
    int      frames = 0;
    realtime first_at;
    realtime elapsed;
    int      most;
    $display("--- flood of ARP and echo requests at line rate");
    idle(REFILL_NS);
    first_at = $realtime;
    for (int i = 0; i < 120; i++) begin
      Frame f = i % 2 != 0 ? echo_request(200 + i) : arp_request(48'hFFFF_FFFF_FFFF, PORT_IPV4);
      f.allowed = (1 << REPLY) | (1 << DROP_QUEUE);
      send(f);
      frames++;
    end
    elapsed = wire_free - first_at;
    drain("reply flood");
    most = 2 + int'($ceil(elapsed / 8_000.0));
    $display("    %0d replies and %0d refused in %0.1f us", tally[REPLY], tally[DROP_QUEUE],
             elapsed / 1000.0);
    check(tally[REPLY] <= most, $sformatf("flood replies %0d, at most %0d", tally[REPLY], most));
    check(tally[REPLY] >= most - 2, $sformatf("flood replies %0d, at least %0d", tally[REPLY],
                                               most - 2));
    check(tally[REPLY] + tally[DROP_QUEUE] == frames, "every request replied or refused");
    check_events("reply flood", frames);
  endtask

  task automatic thresholds();
    Frame f;
    int   frames = 0;
    int   shed;
    Frame refused;
    $display("--- meter colors and fill thresholds");
    paced = 0;

    // Yellow frames meet the yellow threshold, green ones the green
    yellow_limit[1] = 11'd0;
    f = gpdu(16, 10, 100); check(f.cls == 1, "class of session 16"); expect_drop(f, DROP_QUEUE);
    send(f); frames++;
    f = gpdu(10, 10, 100); send(f); frames++;
    drain("yellow");
    yellow_limit[1] = 11'd768;
    f = gpdu(16, 10, 100); send(f); frames++;
    drain("yellow default");

    // The green threshold is checked with the whole frame before writing,
    // and a frame refused by it is still metered, so red comes first.
    green_limit[2] = 11'd20;
    f = gpdu(10, 11, 81); expect_drop(f, DROP_QUEUE); send(f); frames++;
    refused = f;
    f = gpdu(15, 11, 81); expect_drop(f, DROP_METER_RED); send(f); frames++;
    f = gpdu(10, 11, 80); send(f); frames++;
    drain("green");
    check(refused.metered, "a frame over the green threshold is metered");
    // A threshold above the ring counts as the whole ring
    green_limit[2] = 11'd1500;
    hold_mac();
    for (int i = 0; i < 3; i++) begin
      f = gpdu(10, 11, 1518);
      if (i == 2) expect_drop(f, DROP_QUEUE);
      send(f);
      frames++;
    end
    idle(2_000);
    release_mac();
    drain("green above the ring");
    green_limit[2] = 11'd1024;

    // The MAC is held, so a class fills its ring and sheds the rest
    shed = tally[DROP_QUEUE];
    hold_mac();
    for (int i = 0; i < 8; i++) begin
      f = gpdu(10, 12, 1000);
      f.allowed = (1 << SEND) | (1 << DROP_QUEUE);
      send(f);
      frames++;
    end
    idle(5_000);
    shed = tally[DROP_QUEUE] - shed;
    check(shed == 4, $sformatf("full ring sheds %0d of 8 frames", shed));
    release_mac();
    drain("full ring");

    // Short frames of a held class fill its descriptor queue before its ring,
    // and the frames it refuses do not hold up another class. The queue takes
    // about 90 us to drain, close to the default age limit, which is raised.
    shed = tally[DROP_QUEUE];
    age_limit_us = 16'd400;
    hold_mac();
    for (int i = 0; i < 140; i++) begin
      f = gpdu(10, 12, 14);
      f.allowed = (1 << SEND) | (1 << DROP_QUEUE);
      send(f);
      frames++;
    end
    for (int i = 0; i < 5; i++) begin send(gpdu(10, 10, 14)); frames++; end
    idle(5_000);
    shed = tally[DROP_QUEUE] - shed;
    $display("    held class with short frames: %0d of 140 refused", shed);
    check(shed >= 5 && shed <= 20, "descriptor queue refuses the frames beyond it");
    check(pending.size() == 0, "every frame judged while a class is held");
    release_mac();
    drain("full descriptor queue");
    age_limit_us = 16'd100;
    check_events("thresholds", frames);
    paced = 1;
  endtask

  task automatic line_rate();
    $display("--- back-to-back minimum and maximum G-PDUs at line rate");
    backlog_max = 0;
    for (int i = 0; i < 600; i++) send(gpdu(10, 9 + (i * 7) % 4, 14));
    drain("minimum frames");
    $display("    minimum frames: receive backlog at most %0d words", backlog_max);
    check(backlog_max < 64, "minimum frames keep pace with the wire");
    check_events("minimum frames", 600);

    backlog_max = 0;
    for (int i = 0; i < 16; i++) send(gpdu(10, 12, 1518));
    drain("maximum frames");
    $display("    maximum frames: receive backlog at most %0d words", backlog_max);
    check(backlog_max < 64, "maximum frames keep pace with the wire");
    check_events("maximum frames", 16);
  endtask

  bit hold_watch = 0;
  int hold_seen = 0;

  always @(posedge clk_core)
    if (hold_watch && dut.class0_hold) hold_seen++;

  task automatic class0_admission();
    Frame f;
    int   frames = 0;
    $display("--- class 0 admission");
    residences.delete();
    for (int i = 0; i < 20; i++) begin send(gpdu(10, 9, 14 + (i % 3) * 30)); frames++; end
    for (int i = 0; i < 4; i++) begin send(gpdu(10, 9, 1518)); frames++; end
    drain("class 0 bursts");
    residences.sort();
    $display("    class 0 last word to first byte: %0.0f to %0.0f ns", residences[0], residences[$]);
    check(residences[$] <= 1000.0, "class 0 leaves within the fixed latency");

    // One frame behind a lower-class frame on the wire is excused its wait
    send(gpdu(10, 12, 1518)); frames++;
    idle(500);
    send(gpdu(10, 9, 60)); frames++;
    drain("class 0 behind a lower class");

    // A short class 0 frame behind a long class 0 frame on the wire waits
    // only for that frame
    for (int i = 0; i < 4; i++) begin
      send(gpdu(10, 9, 1518)); frames++;
      idle(2_600 + i * 2_000);
      send(gpdu(10, 9, 14)); frames++;
      idle(14_000);
    end
    drain("class 0 behind class 0");

    // A class 0 frame refused before it is written holds no lower class
    green_limit[0] = 11'd0;
    hold_watch     = 1;
    for (int i = 0; i < 3; i++) begin
      f = gpdu(10, 9, 300); expect_drop(f, DROP_QUEUE); send(f); frames++;
    end
    drain("class 0 refused before writing");
    hold_watch     = 0;
    green_limit[0] = 11'd1024;
    check(hold_seen == 0, $sformatf("refused class 0 frames held lower classes for %0d cycles",
                                    hold_seen));

    // A limit below the fixed latency refuses every class 0 frame
    limit_ns = 16'd900;
    for (int i = 0; i < 3; i++) begin
      f = gpdu(10, 9, 100); expect_drop(f, DROP_LATE); send(f); frames++;
    end
    send(gpdu(10, 10, 100)); frames++;
    drain("class 0 limit");
    limit_ns = 16'd2000;
    check_events("class 0", frames);
  endtask

  // Minimum G-PDUs with the slowest session reads are taken furthest behind
  // the wire. Frame B of each pair follows a class 0 frame of 209 inner
  // bytes, whose backlog puts B at the limit when its t_pin is late.
  task automatic receive_path();
    Frame f;
    int   frames = 0;
    $display("--- receive path of minimum G-PDUs with the slowest session reads");
    session_slowest = 1;
    receive_worst   = 0;
    residence_worst = 0;
    for (int i = 0; i < 200; i++) begin send(gpdu(10, 9, 14)); frames++; end
    drain("minimum class 0 frames");
    $display("    minimum class 0 frames back to back: residence at most %0.0f ns", residence_worst);
    residence_worst = 0;
    for (int i = 0; i < 8; i++) begin
      send(gpdu(10, 9, 209));
      f = gpdu(10, 9, 14);
      f.allowed = (1 << SEND) | (1 << DROP_LATE);
      send(f);
      frames += 2;
      idle(3_000);
    end
    drain("class 0 behind 209 bytes");
    session_slowest = 0;
    $display("    last FCS byte to last word taken: at most %0.0f ns, RECEIVE_NS %0d",
             receive_worst, dut.RECEIVE_NS);
    $display("    class 0 pairs of 209 and 14 bytes: residence at most %0.0f ns, %0d refused as LATE",
             residence_worst, tally[DROP_LATE]);
    check(receive_worst <= real'(dut.RECEIVE_NS) - 12.0, "receive path within RECEIVE_NS");
    check_events("receive path", frames);
  endtask

  // Class 0 maximum G-PDUs with ten class 1 minimum frames behind each take
  // 2,382 of every 3,219 byte times on N6 (74 %). Class 1 has the port until
  // shortly before the last byte of the next class 0 frame, so none of its
  // frames is lost.
  task automatic class0_hold_start();
    int frames = 0;
    int lower_sent = sent_class[1];
    $display("--- class 0 maximum G-PDUs among class 1 minimum frames at 74 %% N6 load");
    residence_worst = 0;
    for (int period = 0; period < 16; period++) begin
      send(gpdu(10, 9, 1518));
      for (int i = 0; i < 10; i++) send(gpdu(10, 10, 14));
      frames += 11;
      idle(659 * BYTE_NS);
    end
    drain("class 0 among class 1");
    lower_sent = sent_class[1] - lower_sent;
    $display("    class 1 frames sent: %0d of 160, aged %0d, class 0 residence at most %0.0f ns",
             lower_sent, aged_total, residence_worst);
    check(lower_sent == 160 && aged_total == 0, "no class 1 frame lost beside class 0");
    check_events("class 0 among class 1", frames);

    // Class 0 frames while class 3 drains a backlog of minimum frames, so a
    // lower-class frame is ready whenever the hold lets it start
    lower_late = 0;
    frames     = 0;
    paced      = 0;
    hold_mac();
    for (int i = 0; i < 30; i++) begin send(gpdu(10, 12, 14)); frames++; end
    release_mac();
    paced = 1;
    for (int i = 0; i < 20; i++) begin
      send(gpdu(10, 9, 200 + 13 * i));
      frames++;
      idle(1_000);
    end
    drain("class 0 beside a class 3 backlog");
    $display("    class 3 frames starting behind a class 0 last byte: %0d", lower_late);
    check(lower_late == 0, "no class 3 frame starts behind a class 0 last byte");
    check_events("class 0 beside a class 3 backlog", frames);
  endtask

  task automatic aging();
    Frame f;
    int   frames = 0;
    $display("--- age discard at the head of a held port");
    age_limit_us = 16'd4;
    hold_mac();
    for (int i = 0; i < 6; i++) begin
      f = gpdu(10, 9 + i % 4, 200);
      send(f);
      frames++;
    end
    idle(10_000);
    release_mac();
    idle(20_000);
    // The frame picked before the hold leaves when it ends
    check(aged_total == 5 && transmitted == 1,
          $sformatf("held frames aged: %0d of 6, %0d sent", aged_total, transmitted));
    for (int c = 0; c < 4; c++) to_send[c].delete();
    age_limit_us = 16'd100;
    check_events("aging", frames);
  endtask

  task automatic lane_hold();
    $display("--- lane held while counters clear");
    paced = 0;
    hold = 1'b1;
    fork
      send(gpdu(10, 9, 20));
      begin
        repeat (50) begin
          @(negedge clk_core);
          check(!rx_ready, "no word taken while held");
        end
        hold = 1'b0;
      end
    join
    drain("hold");
    check_events("hold", 1);
    paced = 1;
  endtask

  // Frames queued or on the wire at a reset leave no event, so the count
  // starts again behind it
  task automatic forget_traffic();
    for (int c = 0; c < 4; c++) to_send[c].delete();
    sent_lengths.delete();
    all_frames.delete();
    drop_events  = 0;
    transmitted  = 0;
    aged_total   = 0;
    replies_seen = 0;
  endtask

  // A frame near a transmit reset is sent or dropped as QUEUE
  task automatic send_near_reset(int qfi, int length);
    Frame f = gpdu(10, qfi, length);
    f.allowed = (1 << SEND) | (1 << DROP_QUEUE);
    send(f);
  endtask

  task automatic pulse_transmit_reset(int cycles);
    @(negedge clk_tx) rst_tx = 1'b1;
    count_sent = 0;
    repeat (cycles) @(negedge clk_tx);
    rst_tx      = 1'b0;
    mac_free_at = $realtime;
  endtask

  task automatic transmit_reset();
    int frames = 0;
    $display("--- transmit domain reset in mid-traffic");
    for (int i = 0; i < 60; i++) begin
      send_near_reset(9 + i % 4, 14 + (i * 97) % 800);
      frames++;
      if (i == 30) pulse_transmit_reset(20);
    end
    idle(30_000);
    forget_traffic();
    count_sent = 1;
    for (int i = 0; i < 20; i++) begin send(gpdu(10, 9 + i % 4, 100)); frames++; end
    drain("after the transmit reset");
    check_events("after the transmit reset", 20);
  endtask

  // The transmit reset ends at every phase of the verdict sequence in turn.
  // Afterwards every ring is empty once its frames have left, or a class
  // would refuse every frame.
  task automatic reset_sweep();
    int frames = 0;
    $display("--- transmit resets ending at every phase of the verdicts");
    paced = 0;
    for (int phase = 0; phase < 48; phase++) begin
      fork
        for (int i = 0; i < 6; i++) send_near_reset(9 + (phase + i) % 4, 40);
        begin
          repeat (60 + phase) @(negedge clk_core);
          pulse_transmit_reset(4);
        end
      join
      idle(3_000);
      for (int c = 0; c < 4; c++)
        check(dut.ingress.write_pointer[c] == dut.read_pointer[c],
              $sformatf("class %0d ring empty after a reset at phase %0d: written to %0d, read to %0d",
                        c, phase, dut.ingress.write_pointer[c], dut.read_pointer[c]));
      forget_traffic();
    end
    count_sent = 1;
    for (int i = 0; i < 16; i++) begin send(gpdu(10, 9 + i % 4, 100 + i)); frames++; end
    drain("after the reset sweep");
    check_events("after the reset sweep", frames);
    paced = 1;
  endtask

  task automatic core_reset();
    int frames = 0;
    $display("--- core reset in mid-traffic");

    // The reset falls while the time base is in the upper half of its range,
    // where a class 0 backlog left at zero would lie far ahead of it
    while (now_bt[15] || now_bt[14]) @(negedge clk_core);
    while (!now_bt[15]) @(negedge clk_core);
    fork
      for (int i = 0; i < 40; i++) begin
        send(gpdu(10, 9 + i % 4, 14 + (i * 131) % 600));
        if (i % 7 == 3) send(echo_request(i));
      end
      begin
        idle(12_000);
        @(negedge clk_core);
        rst_core = 1'b1;
        core_generation++;
        count_sent = 0;
        repeat (3) begin
          @(negedge clk_core);
          check(!rx_ready, "no word taken in a core reset");
        end
        rst_core = 1'b0;
        mac_free_at = $realtime;
        @(negedge clk_core);
        check(!rx_ready, "no word taken in the cycle a core reset ends");
      end
    join
    idle(30_000);
    forget_traffic();
    count_sent = 1;

    // The first word after the reset is taken in the cycle it is offered
    paced = 0;
    for (int i = 0; i < 20; i++) begin send(gpdu(10, 9 + i % 4, 100 + i)); frames++; end
    send(arp_request(48'hFFFF_FFFF_FFFF, PORT_IPV4)); frames++;
    drain("after the core reset");
    check_events("after the core reset", frames);
    paced = 1;
  endtask

  // Models of the session table and meters lose their work with the core
  always @(posedge rst_core) begin
    pending.delete();
    session_jobs.delete();
    meter_jobs.delete();
    reply_bytes.delete();
    reply_owner.delete();
  end

  // ==========================================================================
  // N6 wire log of the hold sweeps
  // ==========================================================================
  // Times follow the MAC model above: the preamble starts two byte times
  // after the first byte is taken, the destination address two after the
  // third, and the wire is free for the next preamble PAD + 18 byte times
  // after the last byte.
  typedef struct {
    int      id;
    int      cls;
    int      length;
    realtime first;
    realtime preamble;
    realtime departure;
    realtime last;
    realtime wire_end;
  } wire_entry_t;

  localparam realtime TX_CYCLE = 2 * TX_HALF;

  wire_entry_t  wire_log [$];
  bit           wire_logging = 0;
  int           log_bytes = 0;
  logic [31:0]  wire_id = '0;
  realtime      wire_first;
  realtime      wire_third;

  always @(posedge clk_tx) begin
    if (dut.egress.egress_rst_tx) begin
      log_bytes = 0;
    end else if (tx_valid && tx_ready) begin
      if (log_bytes == 0) wire_first = $realtime;
      if (log_bytes == 2) wire_third = $realtime;
      if (log_bytes >= 6 && log_bytes < 10) wire_id = {wire_id[23:0], tx_data};
      log_bytes++;
      if (tx_last) begin
        wire_entry_t entry;
        int          pad;
        pad             = log_bytes < 60 ? 60 - log_bytes : 0;
        entry.id        = int'(wire_id);
        entry.cls       = by_id.exists(entry.id) ? by_id[entry.id].cls : -1;
        entry.length    = log_bytes;
        entry.first     = wire_first;
        entry.preamble  = wire_first + 2 * TX_CYCLE;
        entry.departure = wire_third + 2 * TX_CYCLE;
        entry.last      = $realtime;
        entry.wire_end  = $realtime + (pad + 18) * TX_CYCLE;
        if (wire_logging) wire_log.push_back(entry);
        log_bytes = 0;
      end
    end
  end

  function automatic int wire_find(int id);
    foreach (wire_log[i]) if (wire_log[i].id == id) return i;
    return -1;
  endfunction

  // ==========================================================================
  // Class 0 arrival against the pick of a long lower-class frame
  // ==========================================================================
  // Frame B (class 3, 1,518 inner bytes) is picked behind a padded 14-byte
  // frame A of class 2, itself queued behind a class 1 frame, or with the
  // port idle after its meter answer was held back. The reference is the
  // last byte of A plus one cycle, or the pick of B, both taken from a first
  // pass without C. The class 0 G-PDU C (14 inner bytes, 76 bytes on N3)
  // then ends on RXD from 100 byte times before the reference to 100 after.
  // No lower-class preamble may start on N6 after C's last FCS byte and
  // before C leaves, and C's residence, less only the frame on TXD at its
  // last byte, must stay under 2 us. C may instead be refused only where its
  // start count names no frame still on the wire at its last byte.
  localparam int SWEEP_SPAN   = 100;
  localparam int IDLE_METER   = 107;
  localparam int IDLE_DELAY   = 200;

  realtime lower_pick = 0;
  int      sweep_refusals = 0;
  int      sweep_late = 0;
  realtime sweep_latest = -1.0e9;
  realtime sweep_residence = 0;

  always @(posedge clk_tx)
    if (!dut.egress.egress_rst_tx && dut.egress.transmit.start &&
        dut.egress.transmit.start_class != 2'd0)
      lower_pick = $realtime;

  // Queues the lower-class frames and returns the time from which the
  // reference is counted
  task automatic sweep_setup(bit ahead, output realtime origin, output Frame b);
    Frame f;
    paced = 0;
    if (ahead) begin
      hold_mac();
      send(gpdu(10, 10, 300));
      send(gpdu(10, 11, 14));
      b = gpdu(10, 12, 1518);
      send(b);
      while (pending.size() != 0) @(negedge clk_core);
      repeat (20) @(negedge clk_core);
      @(negedge clk_tx);
      origin = $realtime;
      release_mac();
    end else begin
      @(negedge clk_core);
      origin = $realtime;
      b = gpdu(17, 12, 1518);
      send(b);
    end
    paced = 1;
  endtask

  function automatic realtime sweep_reference(bit ahead, Frame b);
    int k;
    if (!ahead) return lower_pick;
    k = wire_find(b.id) - 1;
    return k >= 0 ? wire_log[k].last + TX_CYCLE : -1.0;
  endfunction

  function automatic string sweep_name(bit ahead);
    string name;
    if (ahead) name = "behind a padded frame";
    else       name = "port idle";
    return name;
  endfunction

  // C may be refused only when its start count names no frame still on the
  // wire at its last FCS byte, so that a frame started after that byte would
  // be charged whole
  function automatic void sweep_refused(bit ahead, int offset, Frame c);
    realtime named = named_first(c.stamp_time, c.starts);
    sweep_refusals++;
    foreach (wire_log[i])
      if (wire_log[i].first == named && c.fcs_time < wire_log[i].wire_end)
        check(0, $sformatf("%s offset %0d: class 0 frame %0d refused as LATE behind the class %0d frame that its start count names, started %0.1f ns before its last byte",
                           sweep_name(ahead), offset, c.id, wire_log[i].cls,
                           c.fcs_time - wire_log[i].first - PREAMBLE_CYCLES * TX_CYCLE));
  endfunction

  task automatic sweep_step(bit ahead, int offset, realtime reference_delay, ref int frames);
    Frame    b;
    Frame    c;
    realtime origin;
    realtime last_byte;
    realtime departure;
    realtime excused = 0;
    realtime residence;
    int      k;

    wire_log.delete();
    wire_logging = 1;
    c = gpdu(10, 9, 14);
    c.allowed = (1 << SEND) | (1 << DROP_LATE);
    fork
      sweep_setup(ahead, origin, b);
      begin
        realtime start;
        wait (origin > 0);
        start = origin + reference_delay + offset * BYTE_NS - (12 + c.n3.size()) * BYTE_NS;
        while ($realtime < start - CORE_HALF * 2) @(negedge clk_core);
        #(start - $realtime);
        wire_free = 0;
        send(c);
      end
    join
    frames += ahead ? 4 : 2;
    drain($sformatf("class 0 arrival %0d byte times from the pick", offset));
    wire_logging = 0;

    last_byte = c.fcs_time;
    if (c.verdict == DROP_LATE) begin
      sweep_refused(ahead, offset, c);
      return;
    end
    k = wire_find(c.id);
    check(c.verdict == SEND && k >= 0,
          $sformatf("class 0 frame %0d at offset %0d sent, verdict %0d", c.id, offset, c.verdict));
    if (k < 0) return;
    departure = wire_log[k].departure;
    foreach (wire_log[i]) begin
      if (wire_log[i].cls != 0 && wire_log[i].preamble < departure &&
          wire_log[i].preamble - last_byte > sweep_latest)
        sweep_latest = wire_log[i].preamble - last_byte;
      if (wire_log[i].cls != 0 && wire_log[i].preamble > last_byte &&
          wire_log[i].preamble < departure) begin
        sweep_late++;
        check(0, $sformatf("%s offset %0d: class %0d frame of %0d bytes starts %0.1f ns after the last byte of class 0 frame %0d",
                           sweep_name(ahead), offset, wire_log[i].cls,
                           wire_log[i].length, wire_log[i].preamble - last_byte, c.id));
      end
      if (wire_log[i].first == named_first(c.stamp_time, c.starts) && last_byte < wire_log[i].wire_end)
        excused = wire_log[i].wire_end - last_byte;
    end
    residence = departure - last_byte - excused;
    if (residence > sweep_residence) sweep_residence = residence;
    check(residence < 2000.0,
          $sformatf("%s offset %0d: class 0 frame %0d residence %0.1f ns, %0.1f ns excused",
                    sweep_name(ahead), offset, c.id, residence, excused));
  endtask

  task automatic class0_arrival_sweep();
    int frames = 0;
    $display("--- class 0 G-PDU arriving around the pick of a long lower-class frame");
    install(17, 20'h00007, IDLE_METER, 4'b1111, 9, 10, 11, 12);
    meter_delay[IDLE_METER] = IDLE_DELAY;
    meter_stalls    = 0;
    meter_steady    = 1;
    session_slowest = 1;

    for (int ahead = 1; ahead >= 0; ahead--) begin
      Frame    b;
      realtime origin;
      realtime reference_delay;
      int      late_before = sweep_late;
      int      refused_before = sweep_refusals;

      // First pass without the class 0 frame
      wire_log.delete();
      wire_logging = 1;
      sweep_setup(ahead, origin, b);
      frames += ahead ? 3 : 1;
      drain("sweep reference");
      wire_logging = 0;
      reference_delay = sweep_reference(ahead, b) - origin;
      check(reference_delay > (SWEEP_SPAN + 100) * BYTE_NS,
            $sformatf("sweep reference %0.1f ns after its origin", reference_delay));

      sweep_latest    = -1.0e9;
      sweep_residence = 0;
      for (int offset = -SWEEP_SPAN; offset <= SWEEP_SPAN; offset++)
        sweep_step(ahead, offset, reference_delay, frames);
      $display("    %s: latest lower-class preamble %0.1f ns from the class 0 last byte, %0d after it, residence at most %0.1f ns, %0d refused as LATE",
               sweep_name(ahead), sweep_latest,
               sweep_late - late_before, sweep_residence, sweep_refusals - refused_before);
    end

    meter_delay.delete();
    meter_stalls    = 1;
    meter_steady    = 0;
    session_slowest = 0;
    check_events("class 0 arrival sweep", frames);
  endtask

  // Class 0 G-PDUs whose last byte arrives while the lane is held, as by
  // the counter clear, with class 3 frames waiting for N6. Each is either
  // refused as LATE or leaves within the limit, its t_pin is never after its
  // last FCS byte, and no class 3 frame starts behind that byte.
  localparam int HELD_LENGTHS [3] = '{14, 100, 400};
  localparam int HELD_CYCLES  [3] = '{20, 60, 150};

  task automatic held_class0();
    int frames = 0;
    int held = 0;
    int refused = tally[DROP_LATE];
    $display("--- class 0 G-PDUs ending while the lane is held");
    lower_late      = 0;
    residence_worst = 0;
    foreach (HELD_LENGTHS[i])
      foreach (HELD_CYCLES[j])
        for (int lead = 0; lead < 3; lead++) begin
          Frame    f = gpdu(10, 9, HELD_LENGTHS[i]);
          realtime ends;
          f.allowed = (1 << SEND) | (1 << DROP_LATE);

          // Class 3 backlog
          paced = 0;
          hold_mac();
          for (int k = 0; k < 4; k++) begin send(gpdu(10, 12, 14)); frames++; end
          release_mac();
          paced = 1;

          // The hold starts 8, 40 or 72 byte times before the last FCS byte
          ends = (wire_free > $realtime ? wire_free : $realtime) + (12 + f.n3.size()) * BYTE_NS;
          fork
            send(f);
            begin
              while ($realtime < ends - (8 + 32 * lead) * BYTE_NS) @(negedge clk_core);
              hold = 1'b1;
              repeat (HELD_CYCLES[j]) @(negedge clk_core);
              hold = 1'b0;
            end
          join
          frames++;
          held++;
          idle(3_000);
        end
    drain("class 0 in a held lane");
    $display("    %0d class 0 frames, %0d refused as LATE, residence at most %0.0f ns, %0d class 3 frames behind a class 0 last byte",
             held, tally[DROP_LATE] - refused,
             residence_worst, lower_late);
    check(lower_late == 0, "no class 3 frame starts behind the last byte of a held class 0 frame");
    check_events("class 0 in a held lane", frames);
  endtask

  // ==========================================================================
  // Line rate of the lower classes
  // ==========================================================================
  // A backlog of frames of every class leaves with the minimum gap, the next
  // first byte taken PAD + 16 cycles after the last byte of the frame before.
  task automatic lower_line_rate();
    int lengths [$] = '{14, 14, 30, 59, 60, 61, 64, 100, 1518, 14, 200, 1000, 59, 15, 300, 14};
    int frames = 0;
    int short_gaps = 0;
    int long_gaps = 0;
    $display("--- back-to-back frames of every class after a backlog");
    paced = 0;
    hold_mac();
    foreach (lengths[i]) begin
      send(gpdu(10, 9 + (i % 5 == 4 ? 0 : 1 + i % 3), lengths[i]));
      frames++;
    end
    while (pending.size() != 0) @(negedge clk_core);
    wire_log.delete();
    wire_logging = 1;
    release_mac();
    drain("backlog");
    wire_logging = 0;
    check(wire_log.size() == frames, $sformatf("backlog frames on N6: %0d of %0d", wire_log.size(),
                                               frames));
    for (int i = 1; i < wire_log.size(); i++) begin
      int pad = wire_log[i - 1].length < 60 ? 60 - wire_log[i - 1].length : 0;
      int cycles = int'((wire_log[i].first - wire_log[i - 1].last) / TX_CYCLE);
      if (cycles < pad + 16) short_gaps++;
      if (cycles > pad + 16) long_gaps++;
      check(cycles == pad + 16,
            $sformatf("class %0d frame of %0d bytes starts %0d cycles after the class %0d frame of %0d bytes, expected %0d",
                      wire_log[i].cls, wire_log[i].length, cycles, wire_log[i - 1].cls,
                      wire_log[i - 1].length, pad + 16));
    end
    $display("    %0d gaps, %0d short and %0d long", wire_log.size() - 1, short_gaps, long_gaps);
    check_events("backlog", frames);
    paced = 1;
  endtask

  // ==========================================================================
  // Lower classes beside a stream of minimum G-PDUs
  // ==========================================================================
  // A backlog of 120 class 3 minimum frames waits on N6 while 100 class 2
  // minimum G-PDUs arrive back to back on N3, one every 96 byte times. Every
  // G-PDU holds the lower classes from its word 10 until its class is known,
  // so N6 starts at least one frame per G-PDU (84 of every 96 byte times).
  // The hold seen by the transmitter must not outlast HOLD_MOST byte times.
  localparam int HOLD_MOST = 44;

  int      hold_run = 0;
  int      hold_longest = 0;
  bit      hold_measure = 0;

  always @(posedge clk_tx)
    if (dut.egress.class0_hold_tx) hold_run++;
    else begin
      if (hold_measure && hold_run > hold_longest) hold_longest = hold_run;
      hold_run = 0;
    end

  // G-PDUs back to back on the wire, whatever the lane holds back, as the
  // receive FIFO delivers them
  task automatic send_train(Frame train [$]);
    realtime start = wire_free > $realtime ? wire_free : $realtime;
    foreach (train[n]) begin
      Frame f = train[n];
      int   length = f.n3.size();
      int   words = (length + 3) / 4;
      all_frames.push_back(f);
      f.paced    = 1;
      f.fcs_time = start + BYTE_NS * (12 + length);
      f.fcs_bt   = bt_at(f.fcs_time);
      for (int k = 0; k < words; k++) begin
        realtime    due = start + RX_SHARE + BYTE_NS * (k == words - 1 ? 12 + length : 8 + 4*k + 4);
        lane_word_t word = n3_word(f, k);
        while ($realtime < due) @(negedge clk_core);
        stamp(f, word, due - RX_SHARE);
        put_word(word);
      end
      f.eop_time = $realtime;
      pending.push_back(f);
      start += (length + 24) * BYTE_NS;
    end
    wire_free = start;
  endtask

  task automatic provisional_cost();
    int      frames = 0;
    Frame    train [$];
    realtime window_start;
    realtime window_end;
    int      starts = 0;
    int      arrivals;
    real     occupancy;
    $display("--- N6 backlog beside minimum G-PDUs at line rate");
    age_limit_us = 16'd400;
    paced = 0;
    hold_mac();
    for (int i = 0; i < 120; i++) begin send(gpdu(10, 12, 14)); frames++; end
    while (pending.size() != 0) @(negedge clk_core);
    paced = 1;
    wire_log.delete();
    wire_logging = 1;
    hold_longest = 0;
    hold_measure = 1;
    wire_free = 0;
    for (int i = 0; i < 100; i++) begin train.push_back(gpdu(10, 11, 14)); frames++; end
    release_mac();
    send_train(train);
    drain("backlog beside minimum G-PDUs");
    hold_measure = 0;
    wire_logging = 0;

    // Frames started on N6 while the G-PDUs arrive
    window_start = train[0].fcs_time;
    window_end   = train[$].fcs_time;
    arrivals     = train.size() - 1;
    foreach (wire_log[i])
      if (wire_log[i].preamble >= window_start && wire_log[i].preamble < window_end) starts++;
    occupancy = starts * 84 * BYTE_NS / (window_end - window_start);
    $display("    N6 started %0d frames while %0d G-PDUs arrived, busy %0.1f %%, hold at most %0d byte times",
             starts, arrivals, 100.0 * occupancy, hold_longest);
    check(starts >= arrivals,
          $sformatf("N6 started %0d frames while %0d G-PDUs arrived", starts, arrivals));
    check(hold_longest <= HOLD_MOST,
          $sformatf("lower classes held %0d byte times for a minimum G-PDU", hold_longest));
    age_limit_us = 16'd100;
    check_events("backlog beside minimum G-PDUs", frames);
  endtask

  // ==========================================================================
  // Egress probes
  // ==========================================================================
  // The head load and transmit report checks read the egress through these
  // names only, so a rebuilt crossing is followed here and nowhere else. The
  // sent reports are taken at the lane's ports.
  logic        probe_tx_reset;
  logic        probe_wire_made;
  logic        probe_wire_made_lower;
  logic [10:0] probe_wire_made_bytes;
  logic        probe_wire_taken;
  logic [10:0] probe_wire_taken_bytes;
  logic        probe_admission;
  logic [15:0] probe_wire_free;
  logic        probe_wire_started;
  logic [15:0] probe_wire_start;
  logic [15:0] probe_wire_end;
  logic [7:0]  probe_class0_pointer;
  logic        probe_class0_eligible;
  logic        probe_class0_discard;
  logic        probe_class3_discard;
  logic        probe_admit_step;
  logic [1:0]  probe_wire_starts;
  logic [15:0] probe_t_pin;
  logic [15:0] probe_excuse;
  logic        probe_excuse_clear;
  logic [15:0] probe_receive_bt;
  logic [15:0] probe_excuse_late;
  logic [1:0]  probe_frame_starts;
  logic [10:0] probe_frame_length;

  assign probe_tx_reset         = dut.egress.egress_rst_tx;
  assign probe_wire_made        = dut.egress.wire_report;
  assign probe_wire_made_lower  = dut.egress.wire_lower;
  assign probe_wire_made_bytes  = dut.egress.wire_length;
  assign probe_wire_taken       = dut.egress.wire_arrived;
  assign probe_wire_taken_bytes = dut.egress.wire_rest_core;
  assign probe_admission        = dut.commit.state.name() inside {"ADMIT", "DEPART"};
  assign probe_wire_free        = dut.commit.wire_free;
  assign probe_wire_started     = dut.commit.wire_started;
  assign probe_wire_start       = dut.commit.wire_start;
  assign probe_wire_end         = dut.commit.wire_end;
  assign probe_class0_pointer   = dut.egress.transmit.desc_write_pointer[0];
  assign probe_class0_eligible  = dut.egress.transmit.eligible[0];
  assign probe_class0_discard   = dut.egress.transmit.skip_start &&
                                  dut.egress.transmit.skip_class == 2'd0;
  assign probe_class3_discard   = dut.egress.transmit.skip_start &&
                                  dut.egress.transmit.skip_class == 2'd3;
  assign probe_admit_step       = dut.commit.state.name() == "ADMIT";
  assign probe_wire_starts      = dut.commit.wire_starts;
  assign probe_t_pin            = dut.commit.t_pin;
  assign probe_excuse           = dut.commit.excuse;
  assign probe_excuse_clear     = dut.commit.class0_excuse.rst || dut.commit.class0_excuse.clear;
  assign probe_receive_bt       = 16'(dut.commit.class0_excuse.RECEIVE_BT);
  assign probe_excuse_late      = 16'(dut.commit.class0_excuse.WIRE_LATE_BT);
  assign probe_frame_starts     = dut.commit.frame.starts;
  assign probe_frame_length     = dut.commit.frame.length;

  // ==========================================================================
  // Wire record and transmit reports
  // ==========================================================================
  // Each frame on N6 is followed from its first byte taken to its end. A
  // byte is on TXD two byte times after the MAC takes it, and the frame ends
  // with its padding, FCS and gap, or, when a reset cuts it, with the last
  // byte taken. The frame's identity is read from its source address.
  typedef struct {
    realtime     at;
    logic [15:0] now;
    logic [15:0] wire_free;
  } admission_t;

  int          span_bytes = 0;
  int          span_padded = 0;
  int          span_id = 0;
  realtime     span_first = 0;
  realtime     span_last = 0;
  int          frames_started = 0;
  int          frames_ended = 0;
  realtime     departed [int];

  // Reports owed to clk_core. A sent report made before a core reset must be
  // dropped. A wire report made before a transmit reset belongs to the frame
  // that the reset cut, so it may arrive or not, but only once.
  bit          reports_on = 0;
  string       report_step = "";
  int          sent_due [$];
  int          sent_void [$];
  int          wire_due [$];
  int          wire_optional [$];
  int          wire_void [$];
  admission_t  admissions [$];
  int          sent_reports = 0;
  int          wire_reports = 0;
  int          wire_checked = 0;
  int          wire_margin = 1 << 20;
  int          taken_frames = 0;
  longint      taken_bytes = 0;
  int          reported_frames = 0;
  longint      reported_bytes = 0;

  function automatic string listed(int values [$]);
    string text = "";
    foreach (values[i]) text = {text, i == 0 ? "" : ", ", $sformatf("%0d", values[i])};
    return values.size() == 0 ? "none" : text;
  endfunction

  function automatic void take_sent_report(int bytes);
    int due [$]       = sent_due.find_first_index(x) with (x == bytes);
    int void_ones [$] = sent_void.find_first_index(x) with (x == bytes);
    sent_reports++;
    reported_frames++;
    reported_bytes += bytes;
    check(bytes != 0, $sformatf("%s: sent report of 0 bytes reached clk_core", report_step));
    if (due.size() != 0)
      sent_due.delete(due[0]);
    else if (void_ones.size() != 0)
      check(0, $sformatf("%s: sent report of %0d bytes, made before the core reset, reached clk_core after it",
                         report_step, bytes));
    else if (bytes != 0)
      check(0, $sformatf("%s: sent report of %0d bytes matches no frame whose last byte the MAC took (owed: %0s)",
                         report_step, bytes, listed(sent_due)));
  endfunction

  function automatic void take_wire_report(int bytes);
    int due [$]       = wire_due.find_first_index(x) with (x == bytes);
    int optional [$]  = wire_optional.find_first_index(x) with (x == bytes);
    int void_ones [$] = wire_void.find_first_index(x) with (x == bytes);
    wire_reports++;
    check(bytes != 0, $sformatf("%s: wire report of 0 bytes reached clk_core", report_step));
    if (due.size() != 0)
      wire_due.delete(due[0]);
    else if (optional.size() != 0)
      wire_optional.delete(optional[0]);
    else if (void_ones.size() != 0)
      check(0, $sformatf("%s: wire report of %0d bytes, made before the core reset, reached clk_core after it",
                         report_step, bytes));
    else if (bytes != 0)
      check(0, $sformatf("%s: wire report of %0d bytes that the transmitter did not make, or made once",
                         report_step, bytes));
  endfunction

  // Every class 0 admission made while a lower-class frame was on the wire
  // must have read a wire_free no earlier than that frame's end. The end is
  // taken to the time base through the admission's own sample of now_bt,
  // which lags the wire by one to two byte times.
  function automatic void close_span(realtime finish);
    if (!reports_on || span_bytes < 10 || !by_id.exists(span_id) || by_id[span_id].cls == 0) return;
    foreach (admissions[i])
      if (admissions[i].at > span_first && admissions[i].at < finish) begin
        logic [15:0] end_bt;
        int          margin;
        end_bt = admissions[i].now + 16'(longint'($floor((finish - admissions[i].at) / BYTE_NS)));
        margin = int'($signed(admissions[i].wire_free - end_bt));
        wire_checked++;
        if (margin < wire_margin) wire_margin = margin;
        check(margin >= 0,
              $sformatf("%s: class 0 admission at %0.1f ns read wire_free %0d, %0d byte times before the end %0d of frame %0d on the wire from %0.1f ns",
                        report_step, admissions[i].at, admissions[i].wire_free, -margin, end_bt,
                        span_id, span_first));
      end
  endfunction

  always @(posedge clk_tx) begin
    if (probe_tx_reset) begin
      if (span_bytes != 0) close_span(span_last + BYTE_NS);
      span_bytes = 0;
    end else if (tx_valid && tx_ready) begin
      if (span_bytes == 0) begin
        span_first = $realtime;
        frames_started++;
      end
      if (span_bytes >= 6 && span_bytes < 10) span_id = (span_id << 8) | int'(tx_data);
      span_bytes++;
      span_last = $realtime;
      if (span_bytes == 10 && by_id.exists(span_id) && by_id[span_id].cls == 0)
        departed[span_id] = span_first;
      if (tx_last) begin
        span_padded = span_bytes < 60 ? 60 : span_bytes;
        frames_ended++;
        if (reports_on) begin
          sent_due.push_back(span_padded + 4);
          taken_frames++;
          taken_bytes += span_padded + 4;
        end
        close_span(span_last + BYTE_NS * (3 + span_padded - span_bytes + 16));
        span_bytes = 0;
      end
    end

    if (reports_on && !probe_tx_reset && probe_wire_made)
      wire_due.push_back(int'(probe_wire_made_bytes));
  end

  always @(posedge clk_core) begin
    if (reports_on && sent_valid) take_sent_report(int'(sent_bytes));
    if (reports_on && probe_wire_taken) take_wire_report(int'(probe_wire_taken_bytes));
    if (reports_on && probe_admission) begin
      while (admissions.size() != 0 && admissions[0].at < $realtime - 40_000.0)
        void'(admissions.pop_front());
      admissions.push_back('{at: $realtime, now: now_bt, wire_free: probe_wire_free});
    end
  end

  // ==========================================================================
  // Wire report times
  // ==========================================================================
  // The report of every frame must give its start and end on TXD no earlier
  // than the true times and at most WIRE_LATE_BT later, and must say lower
  // for every frame but class 0. A frame that the MAC model holds after its
  // first byte is not timed, because the card's MAC never pauses.
  int time_bytes = 0;
  int time_id = 0;

  `include "wire_times.svh"

  always @(posedge clk_tx) begin
    if (probe_wire_made) mark_wire_time(probe_wire_made_lower);
    if (mac_held && time_bytes != 0 && wire_times.size() != 0) wire_times[$].timed = 0;
    if (probe_tx_reset) begin
      time_bytes = 0;
      cut_wire_times();
    end else if (tx_valid && tx_ready) begin
      if (time_bytes == 0) open_wire_time(1);
      if (time_bytes >= 6 && time_bytes < 10) time_id = (time_id << 8) | int'(tx_data);
      time_bytes++;
      if (tx_last) begin
        close_wire_time($realtime + ((time_bytes < 60 ? 60 - time_bytes : 0) + GAP_END_CYCLES) * TX_CYCLE,
                        time_bytes, !by_id.exists(time_id) || by_id[time_id].cls != 0);
        time_bytes = 0;
      end
    end
  end

  always @(posedge clk_core)
    if (dut.rst)
      wire_times.delete();
    else if (probe_wire_started)
      take_wire_time($realtime - 2 * CORE_HALF, now_bt, real'(byte_remainder) / real'(CORE_MHZ));

  // Class 0 admission steps, each the oldest frame without a verdict. Only a
  // paced frame has its last byte on RXD modelled.
  always @(posedge clk_core)
    if (!dut.rst && probe_admit_step) begin
      Frame f;
      if (pending.size() == 0) begin
        check(0, "class 0 admission step without a frame awaiting its verdict");
      end else begin
        f = pending[0];
        check(probe_frame_starts == f.starts && probe_frame_length == 11'(f.inner.size()),
              $sformatf("class 0 frame %0d admitted with start count %0d and %0d bytes, sent with %0d and %0d",
                        f.id, probe_frame_starts, probe_frame_length, f.starts, f.inner.size()));
        judge_admission($sformatf("class 0 frame %0d", f.id), f.stamp_time, f.starts, f.paced);
      end
    end

  // ==========================================================================
  // Class 0 head loads behind discarded heads
  // ==========================================================================
  // A backlog of class 3 minimum frames fills its descriptor queue behind a
  // frame that the MAC holds. Lowering AGE_LIMIT then ages every queued head
  // at once, so they are discarded one after another, and a burst of three
  // class 0 frames is timed so that its first descriptor reaches the
  // transmitter a set number of cycles (the phase) after the first discard.
  localparam int      DISCARD_FRAMES = 136;
  localparam realtime TX_PERIOD      = 2 * TX_HALF;

  // An age limit of 2 us ages the whole backlog at once and leaves class 0
  // frames, which leave within 0.5 us of their lookup, in time. A head may
  // wait one round of the four load turns longer than on an idle port.
  localparam int      DISCARD_AGE_US = 2;
  localparam int      AGE_CROSSING   = 8;
  localparam int      HEAD_TOLERANCE = 4;

  // The MAC takes the last byte of the held 14-byte frame about 184 ns after
  // it is let go. That must be after the first class 0 frame has raised its
  // hold at its class decision, or the next class 3 head would be sent, and
  // before that frame's last FCS byte, or its residence would not be taken.
  localparam realtime HELD_LAST_NS   = 184.0;
  localparam realtime HELD_LEAD_NS   = 60.0;
  localparam realtime CLASS0_LAST_NS = BYTE_NS * (12 + 58 + 60);

  bit         head_watch = 0;
  int         head_wait = -1;
  int         head_latency = -1;
  bit         head_dropped = 0;
  realtime    head_arrival = 0;
  logic [7:0] head_pointer = '0;
  bit         run_watch = 0;
  int         run_discards = 0;
  realtime    run_first = 0;
  realtime    run_last = 0;

  // Cycles from the class 0 descriptor pointer reaching the transmitter to
  // the class 0 head being eligible, or discarded
  always @(posedge clk_tx) begin
    if (head_watch) begin
      if (head_wait < 0 && probe_class0_pointer != head_pointer) begin
        head_wait    = 0;
        head_arrival = $realtime;
      end else if (head_wait >= 0) begin
        head_wait++;
        if (probe_class0_eligible || probe_class0_discard) begin
          head_latency = head_wait;
          head_dropped = !probe_class0_eligible;
          head_watch   = 0;
        end
      end
    end
    head_pointer = probe_class0_pointer;

    if (run_watch && probe_class3_discard) begin
      if (run_discards == 0) run_first = $realtime;
      run_last = $realtime;
      run_discards++;
    end
  end

  task automatic watch_head();
    head_wait    = -1;
    head_latency = -1;
    head_dropped = 0;
    head_watch   = 1;
  endtask

  task automatic discard_run(int phase, int idle_latency, realtime to_pointer, ref realtime worst,
                             ref int slowest, ref int frames);
    Frame    backlog [$];
    Frame    burst [3];
    int      kept = 0;
    int      class0_aged = 0;
    int      aged_before;
    int      class3_before;
    realtime release_time;
    realtime age_time;
    realtime earliest;
    realtime lowered_at = 0;

    // Backlog behind the held frame, younger than the age limit
    hold_mac();
    paced = 0;
    for (int i = 0; i < DISCARD_FRAMES; i++) begin
      Frame f = gpdu(10, 12, 14);
      f.allowed = (1 << SEND) | (1 << DROP_QUEUE);
      send(f);
      backlog.push_back(f);
      frames++;
    end
    paced = 1;
    idle(4_000);
    foreach (backlog[i]) if (backlog[i].verdict == SEND) kept++;
    aged_before     = aged_total;
    class3_before   = sent_class[3];
    residence_worst = 0;

    // Release, age limit and burst, timed from the burst's first byte in
    foreach (burst[k]) begin
      burst[k] = gpdu(10, 9, 60);
      frames++;
    end
    release_time = CLASS0_LAST_NS - HELD_LEAD_NS - HELD_LAST_NS;
    age_time     = to_pointer - TX_PERIOD * (phase + AGE_CROSSING);
    earliest     = release_time < age_time ? release_time : age_time;
    if (earliest > 0) earliest = 0;
    run_discards = 0;
    run_watch    = 1;
    fork
      begin
        #(release_time - earliest);
        @(negedge clk_tx);
        release_mac();
      end
      begin
        #(age_time - earliest);
        @(negedge clk_core);
        age_limit_us = 16'(DISCARD_AGE_US);
        lowered_at   = $realtime;
      end
      begin
        #(-earliest);
        watch_head();
        foreach (burst[k]) send(burst[k]);
      end
    join
    idle(8_000);
    run_watch    = 0;
    head_watch   = 0;
    age_limit_us = 16'd100;
    $display("    phase %0d: %0d class 3 heads discarded in %0.0f ns, the first %0.0f ns after the age limit fell; class 0 pointer %0.0f ns after the first discard, head %0s after %0d cycles",
             phase, run_discards, run_last - run_first, run_first - lowered_at,
             head_arrival - run_first, head_dropped ? "discarded" : "eligible", head_latency);

    // Class 0 residence, as the N6 monitor measures it for every frame
    foreach (burst[k]) begin
      bit sent = departed.exists(burst[k].id);
      if (burst[k].verdict == SEND && !sent) class0_aged++;
      check(burst[k].verdict == SEND && sent,
            $sformatf("phase %0d: class 0 frame %0d of the burst %0s (verdict %0d)", phase, k,
                      burst[k].verdict == SEND ? "admitted and never sent" : "not admitted",
                      burst[k].verdict));
      if (burst[k].verdict == SEND && sent)
        $display("      class 0 frame %0d: first byte %0.1f ns after its last FCS byte", k,
                 departed[burst[k].id] - burst[k].fcs_time);
    end
    if (residence_worst > worst) worst = residence_worst;
    check(residence_worst <= real'(limit_ns),
          $sformatf("phase %0d: class 0 residence up to %0.1f ns behind discarded class 3 heads, limit %0d ns",
                    phase, residence_worst, limit_ns));

    // Head load of the first class 0 frame against the idle port
    if (head_latency > slowest) slowest = head_latency;
    check(head_latency >= 0 && !head_dropped && head_latency <= idle_latency + HEAD_TOLERANCE,
          $sformatf("phase %0d: class 0 head %0s %0d clk_tx cycles after its descriptor pointer, %0d on an idle port",
                    phase, head_dropped ? "discarded" : "eligible", head_latency, idle_latency));

    // Every queued class 3 frame aged, and only the held one left
    check(aged_total - aged_before == kept - 1 + class0_aged && run_discards == kept - 1,
          $sformatf("phase %0d: %0d class 3 frames behind the held one, AGED rose by %0d, %0d discarded in the run",
                    phase, kept - 1, aged_total - aged_before, run_discards));
    check(sent_class[3] - class3_before == 1,
          $sformatf("phase %0d: %0d class 3 frames sent where only the held one may go", phase,
                    sent_class[3] - class3_before));
    for (int c = 0; c < 4; c++) to_send[c].delete();
  endtask

  task automatic class0_behind_discards();
    int      checks = passed + failed;
    int      frames = 0;
    int      idle_latency = 0;
    realtime to_pointer = 0;
    realtime worst = 0;
    int      slowest = 0;
    int      run_cycles;
    int      phases [5];
    $display("--- class 0 head loads behind discarded class 3 heads");

    // Idle-port reference of the class 0 path
    for (int i = 0; i < 4; i++) begin
      Frame    f = gpdu(10, 9, 60);
      realtime start;
      idle(2_000 + 37 * i);
      start = $realtime;
      watch_head();
      send(f);
      frames++;
      idle(3_000);
      to_pointer += (head_arrival - start) / 4;
      if (head_latency > idle_latency) idle_latency = head_latency;
    end
    $display("    idle port: class 0 pointer at the transmitter %0.0f ns after the first byte in, head eligible after up to %0d cycles",
             to_pointer, idle_latency);

    // The descriptor queue takes 128 frames, the held one and 127 to discard
    run_cycles = 4 * 127;
    phases     = '{-4, 0, run_cycles / 4, run_cycles / 2, 3 * run_cycles / 4};
    foreach (phases[i]) discard_run(phases[i], idle_latency, to_pointer, worst, slowest, frames);
    $display("    largest class 0 residence %0.1f ns, slowest class 0 head %0d cycles (idle port %0d)",
             worst, slowest, idle_latency);
    drain("discard runs");
    check_events("discard runs", frames);
    $display("    %0d checks", passed + failed - checks);
  endtask

  // ==========================================================================
  // Transmit reports across resets
  // ==========================================================================
  // A transmit or core reset is asserted 0 to REPORT_OFFSETS clk_tx cycles
  // after the MAC takes the last byte of a frame (sent report) or the first
  // byte of a lower-class frame (wire report), at four points of the cycle.
  // The two clocks drift against each other, so these points meet clk_core
  // at changing phases. After the reset a class 1 frame is sent and a class
  // 0 frame is admitted while it is on the wire.
  localparam int REPORT_OFFSETS    = 32;
  localparam int REPORT_PHASES     = 4;
  localparam int RESET_TX_CYCLES   = 80;
  localparam int RESET_CORE_CYCLES = 58;

  // Both resets last 640 ns, as the reset controller issues them
  task automatic report_reset(bit core);
    if (core) begin
      rst_core = 1'b1;
      core_generation++;
      taken_frames    = 0;
      taken_bytes     = 0;
      reported_frames = 0;
      reported_bytes  = 0;
      sent_void       = {sent_void, sent_due};
      wire_void       = {wire_void, wire_due, wire_optional};
      sent_due.delete();
      wire_due.delete();
      wire_optional.delete();
    end else begin
      rst_tx = 1'b1;
      wire_optional = {wire_optional, wire_due};
      wire_due.delete();
    end

    if (core) repeat (RESET_CORE_CYCLES) @(negedge clk_core);
    else      repeat (RESET_TX_CYCLES) @(negedge clk_tx);
    rst_core    = 1'b0;
    rst_tx      = 1'b0;
    mac_free_at = $realtime;
  endtask

  // Returns 0.1 ns after the clk_tx edge at which the MAC takes the first
  // (last = 0) or last byte of a frame
  function automatic int wire_count(bit last);
    return last ? frames_ended : frames_started;
  endfunction

  task automatic wait_wire(bit last, int from, output bit seen);
    int cycles = 0;
    do begin
      @(posedge clk_tx);
      #0.1;
      cycles++;
    end while (wire_count(last) == from && cycles < 5_000);
    seen = wire_count(last) != from;
  endtask

  // The frames before the reset leave no further event once their verdicts
  // are in
  task automatic report_traffic(string step);
    int started;
    bit seen;
    int waited = 0;
    while (pending.size() != 0 && waited < 2_000) begin
      @(negedge clk_core);
      waited++;
    end
    forget_traffic();
    idle(300);
    started = frames_started;
    send(gpdu(10, 10, 300));
    wait_wire(0, started, seen);
    send(gpdu(10, 9, 64));
    drain(step);
    check_events(step, 2);

    // Reports against the wire, and none lost
    check(reported_frames == taken_frames && reported_bytes == taken_bytes,
          $sformatf("%s: %0d sent reports of %0d bytes, %0d frames of %0d bytes left the MAC", step,
                    reported_frames, reported_bytes, taken_frames, taken_bytes));
    check(sent_due.size() == 0,
          $sformatf("%s: sent reports lost (bytes: %0s)", step, listed(sent_due)));
    check(wire_due.size() == 0,
          $sformatf("%s: wire reports lost (bytes: %0s)", step, listed(wire_due)));
    taken_frames    = 0;
    taken_bytes     = 0;
    reported_frames = 0;
    reported_bytes  = 0;
    sent_due.delete();
    wire_due.delete();
    sent_void.delete();
    wire_void.delete();
    wire_optional.delete();
  endtask

  task automatic sent_step(bit core, int offset, realtime phase);
    string step   = $sformatf("%0s reset %0d cycles and %0.0f ns after a last byte",
                              core ? "core" : "transmit", offset, phase);
    int    ended  = frames_ended;
    Frame  behind = gpdu(10, 10, 40);
    bit    seen;
    report_step = step;
    behind.allowed = (1 << SEND) | (1 << DROP_QUEUE);
    send(gpdu(10, 10, 200));
    fork
      send(behind);
    join_none
    wait_wire(1, ended, seen);
    check(seen, $sformatf("%s: no frame ended", step));
    #(TX_PERIOD * offset + phase - 0.1);
    report_reset(core);
    report_traffic(step);
  endtask

  task automatic wire_step(bit core, int offset, realtime phase);
    string step    = $sformatf("%0s reset %0d cycles and %0.0f ns after a first byte",
                               core ? "core" : "transmit", offset, phase);
    int    started = frames_started;
    bit    seen;
    report_step = step;
    send(gpdu(10, 11, 240));
    wait_wire(0, started, seen);
    check(seen, $sformatf("%s: no frame started", step));
    #(TX_PERIOD * offset + phase - 0.1);
    report_reset(core);
    report_traffic(step);
  endtask

  task automatic transmit_reports();
    int checks = passed + failed;
    int steps = 0;
    $display("--- transmit reports across transmit and core resets");
    idle(2_000);
    forget_traffic();
    count_sent = 0;
    reports_on = 1;

    for (int core = 0; core < 2; core++)
      for (int offset = 0; offset <= REPORT_OFFSETS; offset++)
        for (int phase = 0; phase < REPORT_PHASES; phase++) begin
          sent_step(core, offset, 1.0 + 2.0 * phase);
          steps++;
        end
    for (int core = 0; core < 2; core++)
      for (int offset = 0; offset <= REPORT_OFFSETS; offset++)
        for (int phase = 0; phase < REPORT_PHASES; phase++) begin
          wire_step(core, offset, 1.0 + 2.0 * phase);
          steps++;
        end

    reports_on = 0;
    count_sent = 1;
    forget_traffic();
    $display("    %0d resets, %0d sent and %0d wire reports taken, %0d class 0 admissions behind lower-class frames, least wire_free margin %0d byte times",
             steps, sent_reports, wire_reports, wire_checked, wire_margin);
    $display("    %0d checks", passed + failed - checks);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    install(10, 20'h12345, 100, 4'b1111, 9, 10, 11, 12);
    install(11, 20'h00001, 101, 4'b0101, 20, 7, 21, 7, 3, 1, 1, 2);
    install(12, 20'h00002, 102, 4'b1111, 9, 10, 11, 12, 0, 1, 2, 3, 0, 0);
    install(13, 20'h00003, 103, 4'b1111, 9, 10, 11, 12, 0, 1, 2, 3, 1, 1);
    install(14, 20'hFFFFF, 104, 4'b1110, 5, 7, 6, 6, 0, 1, 2, 3);
    install(15, 20'h00005, 105, 4'b1111, 9, 10, 11, 12);
    install(16, 20'h00006, 106, 4'b1111, 9, 10, 11, 12);
    meter_color[105] = RED;
    meter_color[106] = YELLOW;

    repeat (5) @(negedge clk_core);
    check(!rx_ready, "no word taken in reset");
    rst_core = 1'b0;
    rst_tx   = 1'b0;
    @(negedge clk_core);
    check(!rx_ready, "no word taken in the cycle the reset ends");
    repeat (40) @(negedge clk_core);

    realignment();
    header_checks();
    replies();
    thresholds();
    line_rate();
    class0_admission();
    receive_path();
    class0_hold_start();
    held_class0();
    class0_arrival_sweep();
    lower_line_rate();
    provisional_cost();
    reply_flood();
    aging();
    lane_hold();
    transmit_reset();
    reset_sweep();
    core_reset();
    class0_behind_discards();
    transmit_reports();

    $display("class 0 departure behind a lower-class frame: up to %0d byte times after the prediction",
             wire_shortfall);
    $display("class 0 last word to first byte: at least %0.1f ns", latency_least);
    show_wire_times();
    show_report_margin();
    foreach (failed_kinds[kind]) $display("%6d failed: %s", failed_kinds[kind], kind);
    if (failed != 0)
      $fatal(1, "tb_ul_lane: %0d checks, %0d failed", passed + failed, failed);
    $display("tb_ul_lane: %0d checks passed", passed);
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $fatal(1, "tb_ul_lane: time-out after 50 ms, %0d checks failed", failed);
  end

endmodule
