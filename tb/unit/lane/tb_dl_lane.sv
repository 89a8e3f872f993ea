// ============================================================================
// tb_dl_lane.sv : self-checking testbench of the downlink lane
// ============================================================================

`timescale 1ns / 1fs

module tb_dl_lane;
  import upf_pkg::*;

  // The summary must be the last line, so the exit status is set directly
  // rather than through $fatal, which prints after it.
  import "DPI-C" function void lane_exit(input int code);

  // ==========================================================================
  // Clocks and reset
  // ==========================================================================
  localparam realtime CORE_HALF = 5.5555555;
  localparam realtime TX_HALF   = 4.0002;
  localparam realtime BYTE_NS   = 8.0;
  localparam int      LANE      = 1;

  logic clk_core = 1'b0;
  logic clk_tx   = 1'b0;
  logic rst_core = 1'b1;
  logic rst_card = 1'b1;
  logic rst_tx   = 1'b1;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(TX_HALF)   clk_tx   = ~clk_tx;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        rx_valid = 1'b0;
  lane_word_t  rx_word  = '0;
  logic        rx_ready;
  logic        lk_req_valid;
  logic        lk_req_ready = 1'b1;
  logic [62:0] lk_req_key;
  logic        lk_rsp_valid = 1'b0;
  logic        lk_rsp_hit = 1'b0;
  logic        lk_rsp_blocked = 1'b0;
  logic [11:0] lk_rsp_session = '0;
  logic [1:0]  lk_rsp_qf = '0;
  logic [12:0] lk_rsp_meter = '0;
  logic [14:0] lk_rsp_handle = '0;
  logic        ss_req_valid;
  logic [11:0] ss_req_session;
  logic [1:0]  ss_req_qf;
  logic        ss_rsp_valid = 1'b0;
  logic        ss_rsp_session_valid = 1'b0;
  logic        ss_rsp_blocked = 1'b0;
  logic        ss_rsp_flow_valid = 1'b0;
  logic [5:0]  ss_rsp_qfi = '0;
  logic [1:0]  ss_rsp_cls = '0;
  logic [5:0]  ss_rsp_dscp = '0;
  logic [31:0] ss_rsp_remote_teid = '0;
  logic [31:0] ss_rsp_peer_ipv4 = '0;
  logic [47:0] ss_rsp_peer_mac = '0;
  logic        mt_req_valid;
  logic        mt_req_ready = 1'b1;
  logic [12:0] mt_req_meter;
  logic [10:0] mt_req_bytes;
  logic        mt_rsp_valid = 1'b0;
  logic [1:0]  mt_rsp_color = '0;
  logic        cnt_valid;
  logic        cnt_ready = 1'b1;
  logic [14:0] cnt_handle;
  logic        cnt_drop;
  logic [3:0]  cnt_reason;
  logic [15:0] age_limit_us = 16'd100;
  logic        rb_req = 1'b0;
  logic        rb_we = 1'b0;
  logic [23:2] rb_addr = '0;
  logic [31:0] rb_wdata = '0;
  logic        rb_ack;
  logic [31:0] rb_rdata;
  logic [47:0] n3_mac;
  logic [31:0] n3_ipv4;
  logic        tx_valid;
  logic [7:0]  tx_data;
  logic        tx_last;
  logic        tx_ready = 1'b1;
  logic [1:0]  tx_starts = '0;
  logic        reply_valid = 1'b0;
  logic [31:0] reply_data = '0;
  logic        reply_last = 1'b0;
  logic        reply_ready;
  logic [15:0] now_us;
  logic [15:0] now_bt;
  logic [15:0] ul_limit_ns;
  logic [10:0] ul_green_limit [4];
  logic [10:0] ul_yellow_limit [4];
  logic        ul_hold;
  logic        ul_drop_valid = 1'b0;
  logic [3:0]  ul_drop_reason = '0;
  logic [2:0]  ul_aged_count = '0;
  logic        ul_sent_valid = 1'b0;
  logic [10:0] ul_sent_bytes = '0;

  // Frames enter at the lane here, so there is no receive share
  dl_lane #(.LANE(LANE), .FIXED_NS(1000), .RECEIVE_NS(0)) dut (.*);

  // ==========================================================================
  // Score keeping
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("%t FAIL %s", $realtime, what);
    end
  endfunction

  // ==========================================================================
  // Streams, sessions and frames
  // ==========================================================================
  class Stream;
    int handle;
    int session;
    int qf;
    int meter;
    bit blocked;
  endclass

  class Frame;
    int            id;
    int            cls;
    int            length;
    bit            error;
    bit            counted;
    Stream         stream;
    byte unsigned  data[];
    byte unsigned  n3[];
    realtime       eop_time;
    realtime       fcs_time;
    logic [1:0]    starts;
    realtime       excused;
    int            verdict;
  endclass

  Stream   streams [bit [62:0]];
  int      meter_color [int];
  Frame    counted_frames [$];
  Frame    expected [4][$];
  Frame    all_frames [$];
  int      reason_tally [16];
  int      forwarded_count = 0;
  int      next_id = 0;
  bit [15:0] pcp_map = 16'h05AF;

  localparam logic [47:0] PORT_MAC  = 48'h02_55_50_46_00_05;
  localparam logic [31:0] PORT_IPV4 = 32'hC0_A8_0A_05;

  function automatic int class_of(int pcp);
    return int'(pcp_map[2*pcp +: 2]);
  endfunction

  function automatic bit [62:0] key_of(bit [47:0] da, int vid, int pcp);
    return {da, 12'(vid), 3'(pcp)};
  endfunction

  function automatic void install(bit [47:0] da, int vid, int pcp, int handle, int session,
                                  int qf, int meter, bit blocked);
    Stream s = new;
    s.handle  = handle;
    s.session = session;
    s.qf      = qf;
    s.meter   = meter;
    s.blocked = blocked;
    streams[key_of(da, vid, pcp)] = s;
  endfunction

  // Session contents, a fixed function of the index
  function automatic bit session_valid(int s);      return s != 99;             endfunction
  function automatic bit session_blocked(int s);    return s == 98;             endfunction
  function automatic bit flow_valid(int s, int qf); return !(s == 97 && qf == 3); endfunction
  function automatic bit [5:0]  qfi_of(int s, int qf); return 6'((s * 5 + qf + 1) % 64); endfunction
  function automatic bit [5:0]  dscp_of(int s);     return 6'((s * 3 + 46) % 64);    endfunction
  function automatic bit [31:0] teid_of(int s);     return 32'hA000_0000 | 32'(s * 257); endfunction
  function automatic bit [31:0] peer_ip_of(int s);  return 32'h0A_00_00_00 | 32'(s);    endfunction
  function automatic bit [47:0] peer_mac_of(int s); return 48'h02_00_5E_00_00_00 | 48'(s); endfunction

  function automatic Frame make_frame(bit [47:0] da, int vid, int pcp, int length,
                                      bit untagged = 0, bit error = 0);
    Frame f = new;
    f.id     = next_id++;
    f.length = length;
    f.error  = error;
    f.data   = new[length];
    for (int i = 0; i < length; i++) f.data[i] = 8'((f.id * 13 + i * 7) & 8'hFF);
    for (int i = 0; i < 6 && i < length; i++) f.data[i] = da[47 - 8*i -: 8];
    for (int i = 6; i < 12 && i < length; i++) f.data[i] = 8'h20 + 8'(i);
    if (!untagged && length >= 16) begin
      f.data[12] = 8'h81;
      f.data[13] = 8'h00;
      f.data[14] = 8'(pcp << 5) | 8'(vid >> 8);
      f.data[15] = 8'(vid);
    end else if (length >= 14) begin
      f.data[12] = 8'h08;
      f.data[13] = 8'h00;
    end
    f.cls = (untagged || length < 16) ? 3 : class_of(pcp);
    if (!untagged && length > 16 && streams.exists(key_of(da, vid, pcp)))
      f.stream = streams[key_of(da, vid, pcp)];
    f.counted = f.stream != null && !error && length >= 60 && length <= 1518;
    f.verdict = -1;
    return f;
  endfunction

  // ==========================================================================
  // Reference encapsulation
  // ==========================================================================
  function automatic void put16(ref byte unsigned b[], input int at, input int value);
    b[at]     = 8'(value >> 8);
    b[at + 1] = 8'(value);
  endfunction

  function automatic void put32(ref byte unsigned b[], input int at, input bit [31:0] value);
    for (int i = 0; i < 4; i++) b[at + i] = value[31 - 8*i -: 8];
  endfunction

  function automatic void encapsulate(Frame f, int counter, ref byte unsigned n3[]);
    int s = f.stream.session;
    int qf = f.stream.qf;
    int L = f.length;
    int sum = 0;
    n3 = new[58 + L];
    for (int i = 0; i < 6; i++) n3[i]     = peer_mac_of(s)[47 - 8*i -: 8];
    for (int i = 0; i < 6; i++) n3[6 + i] = PORT_MAC[47 - 8*i -: 8];
    put16(n3, 12, 16'h0800);
    n3[14] = 8'h45;
    n3[15] = {dscp_of(s), 2'b00};
    put16(n3, 16, 44 + L);
    put16(n3, 18, counter & 16'hFFFF);
    put16(n3, 20, 16'h4000);
    n3[22] = 8'd64;
    n3[23] = 8'd17;
    put16(n3, 24, 0);
    put32(n3, 26, PORT_IPV4);
    put32(n3, 30, peer_ip_of(s));
    for (int i = 14; i < 34; i += 2) sum += (int'(n3[i]) << 8) | int'(n3[i + 1]);
    while (sum > 16'hFFFF) sum = (sum & 16'hFFFF) + (sum >> 16);
    put16(n3, 24, ~sum & 16'hFFFF);
    put16(n3, 34, 2152);
    put16(n3, 36, 2152);
    put16(n3, 38, 24 + L);
    put16(n3, 40, 0);
    n3[42] = 8'h36;
    n3[43] = 8'hFF;
    put16(n3, 44, 8 + L);
    put32(n3, 46, teid_of(s));
    put16(n3, 50, counter & 16'hFFFF);
    n3[52] = 8'h00;
    n3[53] = 8'h85;
    n3[54] = 8'h01;
    n3[55] = 8'h00;
    n3[56] = {2'b00, qfi_of(s, qf)};
    n3[57] = 8'h00;
    for (int i = 0; i < L; i++) n3[58 + i] = f.data[i];
  endfunction

  // ==========================================================================
  // Responders
  // ==========================================================================
  typedef struct {
    longint    due;
    bit [62:0] key;
  } lookup_job_t;

  typedef struct {
    longint due;
    int     session;
    int     qf;
  } session_job_t;

  typedef struct {
    longint due;
    int     meter;
  } meter_job_t;

  lookup_job_t  lookup_jobs [$];
  session_job_t session_jobs [$];
  meter_job_t   meter_jobs [$];
  longint       core_cycle = 0;
  int           lookup_latency = 30;
  bit           lookup_closed = 0;
  bit           lookup_steady = 0;
  int           meter_delay [int];
  int           meter_busy = 0;
  int           meter_requests = 0;
  int           metered_frames = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;

    // Lookup and counter ports stall at random
    lk_req_ready <= !lookup_closed && (lookup_steady || $urandom_range(3) != 0);
    cnt_ready    <= $urandom_range(2) != 0;

    if (lk_req_valid && lk_req_ready)
      lookup_jobs.push_back('{due: core_cycle + lookup_latency, key: lk_req_key});
    lk_rsp_valid <= 1'b0;
    if (lookup_jobs.size() != 0 && lookup_jobs[0].due <= core_cycle) begin
      lookup_job_t job;
      job = lookup_jobs.pop_front();
      lk_rsp_valid   <= 1'b1;
      lk_rsp_hit     <= streams.exists(job.key);
      lk_rsp_blocked <= streams.exists(job.key) ? streams[job.key].blocked : 1'b0;
      lk_rsp_session <= streams.exists(job.key) ? 12'(streams[job.key].session) : 12'hFFF;
      lk_rsp_qf      <= streams.exists(job.key) ? 2'(streams[job.key].qf) : 2'd0;
      lk_rsp_meter   <= streams.exists(job.key) ? 13'(streams[job.key].meter) : 13'd0;
      lk_rsp_handle  <= streams.exists(job.key) ? 15'(streams[job.key].handle) : 15'd0;
    end

    if (ss_req_valid)
      session_jobs.push_back('{due: core_cycle + 3, session: int'(ss_req_session), qf: int'(ss_req_qf)});
    ss_rsp_valid <= 1'b0;
    if (session_jobs.size() != 0 && session_jobs[0].due <= core_cycle) begin
      session_job_t job;
      job = session_jobs.pop_front();
      ss_rsp_valid         <= 1'b1;
      ss_rsp_session_valid <= session_valid(job.session);
      ss_rsp_blocked       <= session_blocked(job.session);
      ss_rsp_flow_valid    <= flow_valid(job.session, job.qf);
      ss_rsp_qfi           <= qfi_of(job.session, job.qf);
      ss_rsp_cls           <= 2'(job.qf);
      ss_rsp_dscp          <= dscp_of(job.session);
      ss_rsp_remote_teid   <= teid_of(job.session);
      ss_rsp_peer_ipv4     <= peer_ip_of(job.session);
      ss_rsp_peer_mac      <= peer_mac_of(job.session);
    end

    // Meter takes a request every other cycle
    meter_busy   <= (mt_req_valid && mt_req_ready) ? 1 : 0;
    mt_req_ready <= !(mt_req_valid && mt_req_ready);
    if (mt_req_valid && mt_req_ready) begin
      meter_requests++;
      meter_jobs.push_back('{due: core_cycle + 4 + (meter_delay.exists(int'(mt_req_meter)) ?
                                                    meter_delay[int'(mt_req_meter)] : 0),
                             meter: int'(mt_req_meter)});
      check(mt_req_bytes == 11'(counted_frames.size() != 0 ? counted_frames[0].length + 4 : 0),
            "meter bytes equal N6 length with FCS");
    end
    mt_rsp_valid <= 1'b0;
    if (meter_jobs.size() != 0 && meter_jobs[0].due <= core_cycle) begin
      meter_job_t job;
      job = meter_jobs.pop_front();
      mt_rsp_valid <= 1'b1;
      mt_rsp_color <= meter_color.exists(job.meter) ? 2'(meter_color[job.meter]) : GREEN;
    end

    if (cnt_valid && cnt_ready) take_verdict();
  end

  // ==========================================================================
  // Verdicts
  // ==========================================================================

  function automatic void take_verdict();
    Frame f;
    if (counted_frames.size() == 0) begin
      check(0, "stream counter update without a counted frame");
      return;
    end
    f = counted_frames.pop_front();
    check(int'(cnt_handle) == f.stream.handle, $sformatf("handle of frame %0d", f.id));
    f.verdict = cnt_drop ? int'(cnt_reason) : 0;
    if (f.verdict inside {0, DROP_METER_RED, DROP_QUEUE, DROP_LATE}) metered_frames++;
    check(cnt_drop == (cnt_reason != 4'd0), "drop flag agrees with reason");
    if (!cnt_drop) begin
      encapsulate(f, forwarded_count, f.n3);
      forwarded_count++;
      expected[f.cls].push_back(f);
    end else begin
      reason_tally[cnt_reason]++;
    end
  endfunction

  // ==========================================================================
  // Transmit MAC model and monitor
  // ==========================================================================
  byte unsigned out_bytes [$];
  realtime      out_first;
  realtime      lower_start [$];
  realtime      lower_end [$];
  realtime      seen_start [$];
  realtime      seen_end [$];
  realtime      latency_least = 1.0e9;
  int           gap = 0;
  int           out_frames = 0;
  bit           card_mac = 0;
  bit           in_frame = 0;
  bit           mac_held = 0;
  realtime      residences [$];
  int           out_order [$];
  bit           aged_allowed = 0;
  int           aged_seen = 0;
  bit           occupancy_on = 0;
  longint       occupancy_cycles = 0;
  longint       occupancy_idle = 0;
  longint       occupancy_unexcused = 0;
  longint       occupancy_held = 0;
  bit           idle_held = 0;
  int           idle_run = 0;
  int           idle_longest = 0;
  int           wire_frames = 0;
  longint       wire_total = 0;


  // The card's MAC sits behind a two-byte register slice. It needs the next
  // frame's first byte 16 cycles after the last byte of a frame (FCS and gap)
  // and takes the rest after its preamble. Most scenarios use a MAC that
  // waits 24 cycles after each frame and sends no preamble.
  localparam int CARD_GAP      = 15;
  localparam int CARD_PREAMBLE = 9;

  // On the card the register slice, the MAC and its output cells put the
  // first preamble byte on TX_CTL and TXD three cycles after the slice takes
  // the first byte, and end the gap 19 cycles after it takes the last byte
  // and the MAC's padding
  localparam int PREAMBLE_CYCLES = 3;
  localparam int GAP_END_CYCLES  = 19;

  always @(posedge clk_tx) begin
    if (dut.egress.egress_rst_tx) begin
      check(!tx_valid, "no transmit byte offered in reset");
      in_frame = 0;
      out_bytes.delete();
      gap      <= 0;
      tx_ready <= 1'b1;
    end else if (gap != 0) begin
      gap      <= gap - 1;
      tx_ready <= gap == 1;
    end

    if (in_frame && !tx_valid && !dut.egress.egress_rst_tx)
      check(0, "byte stream paused inside a frame");

    if (tx_valid && tx_ready && !dut.egress.egress_rst_tx) begin
      if (!in_frame) begin
        out_first = $realtime;
        in_frame  = 1;
      end
      out_bytes.push_back(tx_data);
      if (card_mac && out_bytes.size() == 2) begin
        gap      <= CARD_PREAMBLE;
        tx_ready <= 1'b0;
      end
      if (tx_last) begin
        in_frame = 0;
        gap      <= card_mac ? CARD_GAP : 24;
        tx_ready <= 1'b0;
        finish_frame($realtime + 25 * 2 * TX_HALF);
      end
    end
  end

  // Wire occupancy: a cycle in which the MAC could start a frame and none is
  // offered is idle. The idle cycles between two frames are laid to the
  // transmitter when it discarded, after the first frame ended, a head that
  // had already aged DISCARD_TIME cycles before that frame's last byte. Heads
  // that age later, or two that age at once, can cost a few cycles on any
  // transmitter that loads one head of a class at a time.
  localparam int DISCARD_TIME = 16;

  logic [15:0] deadline_history [DISCARD_TIME];
  logic [15:0] deadline_at_end = '0;
  realtime frame_end_time = 0;
  longint      gap_idle = 0;
  bit          gap_blamed = 0;

  always @(posedge clk_tx) begin
    for (int i = DISCARD_TIME - 1; i > 0; i--) deadline_history[i] = deadline_history[i - 1];
    deadline_history[0] = dut.egress.transmit.deadline;

    if (!dut.egress.egress_rst_tx && dut.egress.transmit.skip_start &&
        dut.egress.transmit.head_send[dut.egress.transmit.skip_class] &&
        $signed(deadline_at_end - dut.egress.transmit.head_stamp[dut.egress.transmit.skip_class]) > 0)
      gap_blamed = 1;

    if (occupancy_on && !dut.egress.egress_rst_tx) begin
      occupancy_cycles++;
      if (tx_ready && !tx_valid) begin
        if (idle_run == 0)
          idle_held = dut.egress.transmit.block_lower && |dut.egress.transmit.nonempty[3:1];
        occupancy_idle++;
        if (idle_held) occupancy_held++;
        gap_idle++;
        idle_run++;
        if (idle_run > idle_longest) idle_longest = idle_run;
      end else begin
        idle_run = 0;
      end
    end

    if (tx_valid && tx_ready && !in_frame) begin
      if (gap_blamed) occupancy_unexcused += gap_idle;
      gap_idle   = 0;
      gap_blamed = 0;
    end
    if (tx_valid && tx_ready && tx_last) begin
      deadline_at_end = deadline_history[DISCARD_TIME - 1];
      frame_end_time = $realtime;
      gap_idle   = 0;
      gap_blamed = 0;
    end
  end

  // The MAC model can hold tx_ready low between frames, which keeps a picked
  // frame unsent. Class 0 residence is not checked while it does, because a
  // MAC that holds off is outside the residence budget.
  task automatic hold_mac();
    do @(negedge clk_tx); while (in_frame || gap != 0 || !tx_ready);
    tx_ready = 1'b0;
    mac_held = 1;
  endtask

  task automatic release_mac();
    tx_ready = 1'b1;
  endtask

  // No port of the lane accepts while its local reset is high
  always @(posedge clk_core)
    if (dut.rst_lane)
      check(!rx_ready && !reply_ready && !rb_ack && ul_hold,
            "lane ports closed while the local reset is high");

  // A head is never sent and discarded in the same cycle
  always @(posedge clk_tx)
    if (dut.egress.transmit.start && dut.egress.transmit.skip_start &&
        dut.egress.transmit.start_class == dut.egress.transmit.skip_class)
      check(0, $sformatf("class %0d head sent and discarded at once", dut.egress.transmit.skip_class));

  // A class 0 frame is excused only the rest of the frame or reply that its
  // start count names, the last one started at or before its last byte
  function automatic realtime excuse(Frame f);
    realtime named = named_first(f.fcs_time, f.starts);
    foreach (seen_start[i])
      if (seen_start[i] == named && seen_end[i] > f.eop_time) return seen_end[i] - f.eop_time;
    return 0;
  endfunction

  function automatic bit on_wire(Frame f);
    if (out_bytes.size() != f.n3.size()) return 0;
    foreach (out_bytes[i]) if (out_bytes[i] != f.n3[i]) return 0;
    return 1;
  endfunction

  function automatic void finish_frame(realtime busy_until);
    int   cls;
    Frame f;
    bit   same;
    out_frames++;
    wire_frames++;
    wire_total += longint'((out_bytes.size() < 60 ? 60 : out_bytes.size()) + 4);
    seen_start.push_back(out_first);
    seen_end.push_back(busy_until);
    if (seen_start.size() > 16) begin
      void'(seen_start.pop_front());
      void'(seen_end.pop_front());
    end
    if (out_bytes.size() == 60) begin
      finish_reply();
      return;
    end
    cls = out_bytes.size() > 72 ? class_of(int'(out_bytes[58 + 14]) >> 5) : 3;
    if (expected[cls].size() == 0) begin
      check(0, $sformatf("unexpected frame of %0d bytes in class %0d", out_bytes.size(), cls));
      out_bytes.delete();
      return;
    end
    // Where heads may age at the transmitter, the frames queued ahead of the
    // one on the wire were discarded
    if (aged_allowed)
      while (expected[cls].size() > 1 && !on_wire(expected[cls][0])) begin
        void'(expected[cls].pop_front());
        aged_seen++;
      end
    f = expected[cls].pop_front();
    out_order.push_back(cls);
    same = out_bytes.size() == f.n3.size();
    for (int i = 0; same && i < out_bytes.size(); i++)
      if (out_bytes[i] != f.n3[i]) begin
        same = 0;
        $display("  frame %0d byte %0d: got %02x expected %02x", f.id, i, out_bytes[i], f.n3[i]);
      end
    check(same, $sformatf("N3 bytes of frame %0d (%0d bytes)", f.id, f.n3.size()));
    if (cls != 0) begin
      lower_start.push_back(out_first);
      lower_end.push_back(busy_until);
      if (lower_start.size() > 8) begin
        void'(lower_start.pop_front());
        void'(lower_end.pop_front());
      end
    end else begin
      realtime residence = out_first - f.eop_time;
      f.excused = excuse(f);
      if (!mac_held && residence < latency_least) latency_least = residence;
      residences.push_back(residence - f.excused);
      if (!mac_held)
        check(residence - f.excused <= 1900.0,
              $sformatf("class 0 residence of frame %0d: %0.0f ns, %0.0f ns excused",
                        f.id, residence, f.excused));
    end
    out_bytes.delete();
  endfunction

  // ==========================================================================
  // Replies
  // ==========================================================================
  class Reply;
    int           id;
    byte unsigned data [60];
  endclass

  Reply expected_replies [$];
  int   next_reply = 0;

  localparam int REPLY_ORDER = -1;

  function automatic Reply make_reply();
    Reply r = new;
    r.id = next_reply++;
    foreach (r.data[i]) r.data[i] = 8'((r.id * 29 + i * 11 + 3) & 8'hFF);
    r.data[0] = 8'hEE;
    r.data[1] = 8'(r.id);
    return r;
  endfunction

  function automatic void finish_reply();
    Reply r;
    bit   same = 1;
    out_order.push_back(REPLY_ORDER);
    if (expected_replies.size() == 0) begin
      check(0, "unexpected 60-byte frame on N3");
      out_bytes.delete();
      return;
    end
    r = expected_replies.pop_front();
    foreach (r.data[i]) if (out_bytes[i] != r.data[i]) same = 0;
    check(same, $sformatf("N3 bytes of reply %0d", r.id));
    out_bytes.delete();
  endfunction

  // A reply is offered only when the queue shows room at its first word, and
  // its other words wait for reply_ready as any transfer does.
  task automatic put_reply(Reply r, output bit accepted, input int cut_after = -1);
    @(negedge clk_core);
    #0.5;
    accepted = reply_ready;
    if (!accepted) return;
    for (int k = 0; k < 15; k++) begin
      bit taken = 0;
      reply_valid = 1'b1;
      reply_data  = {r.data[4*k], r.data[4*k + 1], r.data[4*k + 2], r.data[4*k + 3]};
      reply_last  = k == 14;
      while (!taken) begin
        #0.5;
        taken = reply_ready;
        @(negedge clk_core);
      end
      reply_valid = 1'b0;
      reply_last  = 1'b0;
      if (k == cut_after) begin
        rst_tx = 1'b1;
        repeat (20) @(negedge clk_tx);
        rst_tx = 1'b0;
      end
    end
    if (cut_after < 0) expected_replies.push_back(r);
  endtask

  // ==========================================================================
  // Receive driver
  // ==========================================================================
  realtime wire_free = 0;
  int      core_generation = 0;
  bit      hold_traffic = 0;
  realtime offered_at = 0;

  // Shortest receive path of the card, from the last FCS byte on RXD to the
  // lane's input: 66 ns measured to the lane and 33 ns of register slices
  localparam realtime RX_PATH_NS = 99.0;

  // The last word carries the start count of N3 at its last FCS byte on RXD,
  // taken RX_PATH_NS before the edge at which the word is first offered.
  // Other words carry a count two ahead, so that a count taken from any other
  // word is seen.
  task automatic put_word(lane_word_t word);
    bit taken = 0;
    @(negedge clk_core);
    offered_at     = $realtime + CORE_HALF;
    rx_valid       = 1'b1;
    rx_word        = word;
    rx_word.starts = word.eop ? starts_at(offered_at - RX_PATH_NS) : starts_at(offered_at) + 2'd2;
    while (!taken) begin
      #0.5;
      taken = rx_ready;
      @(negedge clk_core);
    end
    rx_valid = 1'b0;
  endtask

  // Lane word k of a frame's N6 bytes
  function automatic lane_word_t lane_word(Frame f, int k);
    lane_word_t word = '0;
    word.sop = k == 0;
    word.eop = k == (f.length + 3) / 4 - 1;
    word.err = word.eop && f.error;
    word.mty = word.eop ? 2'((4 - f.length % 4) % 4) : 2'd0;
    for (int b = 0; b < 4; b++)
      if (4*k + b < f.length) word.data[31 - 8*b -: 8] = f.data[4*k + b];
    return word;
  endfunction

  task automatic send(Frame f);
    realtime start = wire_free > $realtime ? wire_free : $realtime;
    int      words = (f.length + 3) / 4;
    int      generation = core_generation;
    wire_free = start + (f.length + 24) * BYTE_NS;
    all_frames.push_back(f);
    for (int k = 0; k < words; k++) begin
      lane_word_t word;
      realtime    ready_at;
      word     = lane_word(f, k);
      ready_at = start + BYTE_NS * (word.eop ? 12 + f.length : 8 + 4*k + 4);
      while ($realtime < ready_at || hold_traffic) @(negedge clk_core);
      if (k == 0) generation = core_generation;
      put_word(word);
    end
    f.eop_time = $realtime - CORE_HALF;
    f.fcs_time = offered_at - RX_PATH_NS;
    f.starts   = rx_word.starts;

    // A frame cut by a core reset is lost and never gets a verdict
    if (f.counted && generation == core_generation) counted_frames.push_back(f);
  endtask

  task automatic idle(realtime ns);
    realtime finish_at = (wire_free > $realtime ? wire_free : $realtime) + ns;
    while ($realtime < finish_at) @(negedge clk_core);
  endtask

  task automatic drain();
    idle(200_000);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic rb_access(bit write, int address, bit [31:0] data, output bit [31:0] value);
    @(negedge clk_core);
    rb_req   = 1'b1;
    rb_we    = write;
    rb_addr  = 22'(address >> 2);
    rb_wdata = data;
    do @(negedge clk_core); while (!rb_ack);
    value  = rb_rdata;
    rb_req = 1'b0;
  endtask

  task automatic rb_write(int address, bit [31:0] data);
    bit [31:0] unused;
    rb_access(1, address, data, unused);
  endtask

  function automatic int n6_block(); return 32'h1000 + 32'h100 * LANE;       endfunction
  function automatic int n3_block(); return 32'h1000 + 32'h100 * (4 + LANE); endfunction

  task automatic check_drops(string scenario, int expect_counts [16]);
    bit [31:0] value;
    for (int r = 1; r <= 10; r++) begin
      rb_access(0, n6_block() + 32'h40 + 4*r, 0, value);
      if (expect_counts[r] >= 0)
        check(int'(value) == expect_counts[r],
              $sformatf("%s drop counter %0d reads %0d, expected %0d", scenario, r, value,
                        expect_counts[r]));
    end
  endtask

  task automatic clear_drops();
    for (int r = 1; r <= 10; r++) rb_write(n6_block() + 32'h40 + 4*r, 0);
    for (int r = 0; r < 16; r++) reason_tally[r] = 0;
  endtask

  // Every frame on the wire is counted once in the N3 block with its bytes.
  // A report in flight when a reset ends the transmit side is lost, so that
  // case allows one frame less.
  task automatic check_sent(string scenario, bit reset_seen = 0);
    bit [31:0] frames;
    bit [31:0] bytes;
    idle(1_000);
    rb_access(0, n3_block() + 32'h38, 0, frames);
    rb_access(0, n3_block() + 32'h3C, 0, bytes);
    if (reset_seen)
      check(wire_frames - int'(frames) inside {0, 1},
            $sformatf("%s TX_FRAMES %0d for %0d frames", scenario, frames, wire_frames));
    else
      check(int'(frames) == wire_frames && bytes == 32'(wire_total),
            $sformatf("%s TX_FRAMES %0d TX_BYTES %0d, wire %0d frames %0d bytes",
                      scenario, frames, bytes, wire_frames, wire_total));
    rb_write(n3_block() + 32'h38, 0);
    rb_write(n3_block() + 32'h3C, 0);
    wire_frames = 0;
    wire_total  = 0;
  endtask

  // Closing check of a scenario whose only drops are queue drops
  task automatic close_queue_drops(string scenario);
    int counts [16];
    check_empty(scenario);
    counts = '{default: 0};
    counts[DROP_QUEUE] = reason_tally[DROP_QUEUE];
    check_drops(scenario, counts);
    clear_drops();
  endtask

  task automatic check_empty(string scenario);
    check_sent(scenario, scenario inside {"transmit reset", "core reset"});
    check(expected_replies.size() == 0,
          $sformatf("%s replies missing on N3: %0d", scenario, expected_replies.size()));
    for (int c = 0; c < 4; c++)
      check(expected[c].size() == 0,
            $sformatf("%s class %0d frames missing on N3: %0d", scenario, c, expected[c].size()));
    check(counted_frames.size() == 0,
          $sformatf("%s frames without a verdict: %0d", scenario, counted_frames.size()));

    // Every frame past the session check is metered, cut frames included
    check(meter_requests == metered_frames,
          $sformatf("%s meter requests %0d, metered verdicts %0d", scenario, meter_requests,
                    metered_frames));
    meter_requests = 0;
    metered_frames = 0;
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  localparam bit [47:0] DA_BASE = 48'h00_1B_19_00_10_00;

  task automatic minimum_and_maximum();
    int counts [16];
    Frame f;
    $display("--- minimum and maximum frames, policy drops");
    install(DA_BASE + 1, 100, 4, 11, 21, 1, 1, 0);
    install(DA_BASE + 2, 100, 7, 12, 22, 0, 2, 0);
    install(DA_BASE + 3, 200, 1, 13, 23, 2, 3, 0);
    install(DA_BASE + 4, 100, 4, 14, 24, 0, 4, 1);
    install(DA_BASE + 5, 100, 4, 15, 99, 0, 5, 0);
    install(DA_BASE + 6, 100, 4, 16, 98, 0, 6, 0);
    install(DA_BASE + 7, 100, 4, 17, 97, 3, 7, 0);
    install(DA_BASE + 8, 100, 4, 18, 25, 1, 8, 0);
    install(DA_BASE + 9, 100, 4, 19, 26, 1, 9, 0);
    meter_color[8] = RED;
    meter_color[9] = YELLOW;

    send(make_frame(DA_BASE + 1, 100, 4, 60));
    send(make_frame(DA_BASE + 1, 100, 4, 1518));
    send(make_frame(DA_BASE + 2, 100, 7, 60));
    send(make_frame(DA_BASE + 2, 100, 7, 1518));
    send(make_frame(DA_BASE + 3, 200, 1, 61));
    send(make_frame(DA_BASE + 3, 200, 1, 1000));
    send(make_frame(DA_BASE + 1, 100, 4, 59));
    send(make_frame(DA_BASE + 1, 100, 4, 1519));
    send(make_frame(DA_BASE + 1, 100, 4, 10));
    send(make_frame(DA_BASE + 1, 100, 4, 100, 1));
    send(make_frame(DA_BASE + 1, 100, 4, 100, 0, 1));
    send(make_frame(DA_BASE + 1, 100, 5, 100));
    send(make_frame(DA_BASE + 4, 100, 4, 100));
    send(make_frame(DA_BASE + 5, 100, 4, 100));
    send(make_frame(DA_BASE + 6, 100, 4, 100));
    send(make_frame(DA_BASE + 7, 100, 4, 100));
    send(make_frame(DA_BASE + 8, 100, 4, 100));
    send(make_frame(DA_BASE + 9, 100, 4, 100));
    f = make_frame(DA_BASE + 1, 100, 4, 63);
    send(f);
    drain();

    check_empty("min-max");
    counts = '{default: 0};
    counts[DROP_RX_ERROR]  = 1;
    counts[DROP_LENGTH]    = 3;
    counts[DROP_UNTAGGED]  = 1;
    counts[DROP_MISS]      = 1;
    counts[DROP_BLOCKED]   = 1;
    counts[DROP_SESSION]   = 3;
    counts[DROP_METER_RED] = 1;
    counts[DROP_QUEUE]     = 1;
    check_drops("min-max", counts);
    check(reason_tally[DROP_BLOCKED] == 1 && reason_tally[DROP_SESSION] == 3 &&
          reason_tally[DROP_METER_RED] == 1 && reason_tally[DROP_QUEUE] == 1,
          "min-max stream counter reasons");
    clear_drops();
  endtask

  task automatic yellow_threshold();
    int counts [16];
    int yellow_sent = 0;
    int yellow_queue = 0;
    $display("--- yellow fill threshold");
    all_frames.delete();
    rb_write(n3_block() + 32'h14 + 8*1, 32'd70);
    install(DA_BASE + 10, 100, 4, 30, 30, 1, 300, 0);
    install(DA_BASE + 11, 100, 4, 31, 31, 1, 301, 0);
    meter_color[301] = YELLOW;
    for (int i = 0; i < 40; i++) send(make_frame(DA_BASE + 10 + (i % 2), 100, 4, 60));
    drain();
    check_empty("yellow");
    foreach (all_frames[i]) begin
      if (all_frames[i].stream.meter == 301 && all_frames[i].verdict == 0) yellow_sent++;
      if (all_frames[i].stream.meter == 301 && all_frames[i].verdict == DROP_QUEUE) yellow_queue++;
      if (all_frames[i].stream.meter == 300)
        check(all_frames[i].verdict == 0, "green frames pass the yellow threshold");
    end
    $display("    yellow frames sent %0d, queue drops %0d", yellow_sent, yellow_queue);
    check(yellow_sent > 0 && yellow_queue > 0, "yellow threshold sheds part of the yellow frames");
    counts = '{default: 0};
    counts[DROP_QUEUE] = yellow_queue;
    check_drops("yellow", counts);
    rb_write(n3_block() + 32'h14 + 8*1, 32'd768);
    all_frames.delete();
    clear_drops();
  endtask

  task automatic alternating();
    int counts [16];
    $display("--- back-to-back minimum frames, installed and unknown streams");
    install(DA_BASE + 32, 300, 2, 40, 40, 1, 40, 0);
    for (int i = 0; i < 200; i++)
      if (i % 2 == 0) send(make_frame(DA_BASE + 32, 300, 2, 60));
      else            send(make_frame(DA_BASE + 33 + i, 300, 2, 60));
    drain();
    check_empty("alternating");
    counts = '{default: 0};
    counts[DROP_MISS] = 100;
    check_drops("alternating", counts);
    clear_drops();
  endtask

  task automatic shedding();
    int counts [16];
    int high_drops = 0;
    int low_drops = 0;
    $display("--- priority shedding with minimum frames");
    all_frames.delete();
    install(DA_BASE + 64, 400, 4, 50, 50, 1, 50, 0);
    install(DA_BASE + 65, 400, 0, 51, 51, 2, 51, 0);
    for (int i = 0; i < 400; i++)
      if (i % 2 == 0) send(make_frame(DA_BASE + 64, 400, 4, 60));
      else            send(make_frame(DA_BASE + 65, 400, 0, 60));
    drain();
    check_empty("shedding");
    foreach (all_frames[i])
      if (all_frames[i].verdict == DROP_QUEUE) begin
        if (all_frames[i].cls == 1) high_drops++;
        else low_drops++;
      end
    $display("    queue drops: class 1 %0d, class 3 %0d", high_drops, low_drops);
    check(high_drops == 0, "shedding keeps every class 1 frame");
    check(low_drops > 0, "shedding drops class 3 frames");
    counts = '{default: -1};
    counts[DROP_QUEUE] = reason_tally[DROP_QUEUE];
    counts[DROP_MISS]  = 0;
    check_drops("shedding", counts);
    clear_drops();
    all_frames.delete();
  endtask

  task automatic mixed_overload();
    $display("--- one class overloaded with mixed lengths");
    install(DA_BASE + 224, 900, 4, 95, 95, 1, 95, 0);
    for (int i = 0; i < 200; i++) send(make_frame(DA_BASE + 224, 900, 4, 60 + (i * 37) % 400));
    drain();
    $display("    queue drops %0d", reason_tally[DROP_QUEUE]);
    check(reason_tally[DROP_QUEUE] > 0, "mixed overload sheds frames");
    close_queue_drops("mixed overload");
  endtask

  // Class 0 admission of section 9.3 with this testbench's R of 0
  // The excuse is taken from the frame or reply on N3 that the start count of
  // the last word names. This MAC sends no preamble, and the transmitter puts
  // a frame's start five to seven byte times before its first byte, so a last
  // byte within START_SLACK_NS of a first byte is not judged.
  localparam realtime START_SLACK_NS = 64.0;

  task automatic class0_bursts();
    int counts [16];
    int late = 0;
    int judged = 0;
    realtime backlog_end = 0;
    $display("--- class 0 bursts against a loaded port");
    install(DA_BASE + 96, 500, 7, 60, 60, 0, 60, 0);
    install(DA_BASE + 97, 500, 2, 61, 61, 3, 61, 0);
    for (int burst = 1; burst <= 6; burst++) begin
      Frame burst_frames [$];
      send(make_frame(DA_BASE + 97, 500, 2, 1518));
      send(make_frame(DA_BASE + 97, 500, 2, 1518));
      for (int i = 0; i < burst; i++) begin
        Frame f = make_frame(DA_BASE + 96, 500, 7, 60);
        send(f);
        burst_frames.push_back(f);
      end
      idle(30_000);
      backlog_end = 0;
      foreach (burst_frames[i]) begin
        realtime eop = burst_frames[i].eop_time;
        realtime ready = eop + 1000.0;
        realtime wire_end = 0;
        realtime on_wire_end = 0;
        realtime named = named_first(burst_frames[i].fcs_time, burst_frames[i].starts);
        realtime excused_to;
        realtime departure;
        realtime residence;
        bit      is_late;
        bit      borderline;
        bit      near_start = 0;
        foreach (lower_start[k])
          if (lower_start[k] <= eop && eop < lower_end[k]) wire_end = lower_end[k];
        foreach (seen_start[k]) begin
          if (seen_start[k] == named) on_wire_end = seen_end[k];
          if (seen_start[k] > eop - START_SLACK_NS && seen_start[k] < eop + START_SLACK_NS)
            near_start = 1;
        end
        excused_to = on_wire_end - 3 * BYTE_NS > eop ? on_wire_end - 3 * BYTE_NS : eop;
        departure = backlog_end > ready ? backlog_end : ready;
        if (wire_end > departure) departure = wire_end;
        residence  = departure - excused_to;
        is_late    = residence >= 2000.0;
        borderline = near_start || (residence > 1960.0 && residence < 2040.0);
        if (!is_late) backlog_end = departure + (60 + 82) * BYTE_NS;
        if (!borderline) begin
          judged++;
          check((burst_frames[i].verdict == DROP_LATE) == is_late,
                $sformatf("burst %0d frame %0d admission: verdict %0d, predicted residence %0.0f ns",
                          burst, i, burst_frames[i].verdict, residence));
        end
        if (burst_frames[i].verdict == DROP_LATE) late++;
      end
    end
    send(make_frame(DA_BASE + 96, 500, 7, 1518));
    send(make_frame(DA_BASE + 96, 500, 7, 1518));
    send(make_frame(DA_BASE + 96, 500, 7, 1518));
    drain();
    check_empty("class 0");
    residences.sort();
    $display("    late drops %0d, verdicts judged %0d of 21, class 0 residences measured %0d, net %0.0f to %0.0f ns",
             late, judged, residences.size(), residences[0], residences[$]);
    counts = '{default: 0};
    counts[DROP_LATE] = late;
    check_drops("class 0", counts);
    clear_drops();
  endtask

  // A 64-byte class 0 frame ends on RXD while a 1,522-byte class 0 frame of
  // the same stream is on N3. It waits only behind the frame on the wire, so
  // it must be carried, whatever the offset.
  task automatic class0_behind_class0();
    int      counts [16];
    int      carried = 0;
    realtime longest = 0;
    $display("--- class 0 frame behind a long class 0 frame on the wire");
    install(DA_BASE + 98, 510, 7, 62, 62, 0, 62, 0);
    for (int pair = 0; pair < 8; pair++) begin
      Frame    long_frame = make_frame(DA_BASE + 98, 510, 7, 1518);
      Frame    short_frame = make_frame(DA_BASE + 98, 510, 7, 60);
      realtime offset = 2600.0 + pair * 870.0;
      send(long_frame);
      idle(offset - (60 + 24) * BYTE_NS);
      send(short_frame);
      idle(24_000 - offset);
      check(short_frame.verdict == 0,
            $sformatf("pair %0d: short frame %0.0f ns after the long one gets verdict %0d", pair,
                      offset, short_frame.verdict));
      if (short_frame.verdict == 0) carried++;
      if (short_frame.excused > 0 && residences[$] > longest) longest = residences[$];
    end
    drain();
    check_empty("class 0 pairs");
    $display("    short frames carried %0d of 8, residence less the wait at most %0.0f ns", carried,
             longest);
    counts = '{default: 0};
    counts[DROP_LATE] = 8 - carried;
    check_drops("class 0 pairs", counts);
    clear_drops();
  endtask

  task automatic transmit_reset();
    int queue_before;
    int stale;
    $display("--- transmit domain reset in mid-traffic");
    install(DA_BASE + 160, 700, 4, 80, 80, 1, 80, 0);
    for (int i = 0; i < 120; i++) begin
      send(make_frame(DA_BASE + 160, 700, 4, 60 + (i % 7) * 40));
      if (i == 50) begin
        queue_before = reason_tally[DROP_QUEUE];
        @(negedge clk_tx);
        rst_tx = 1'b1;
        // Frames already queued are lost with the transmit side
        for (int c = 0; c < 4; c++) expected[c].delete();
        repeat (20) @(negedge clk_tx);
        rst_tx = 1'b0;
      end
    end
    drain();
    stale = reason_tally[DROP_QUEUE] - queue_before;
    $display("    frames dropped in flight %0d", stale);
    close_queue_drops("transmit reset");
  endtask

  task automatic core_reset();
    $display("--- core domain reset in mid-traffic");
    install(DA_BASE + 192, 800, 4, 90, 90, 1, 90, 0);
    fork
      for (int i = 0; i < 120; i++) send(make_frame(DA_BASE + 192, 800, 4, 60 + (i % 5) * 100));
      begin
        idle(40_000);
        hold_traffic = 1;
        do @(negedge clk_core); while (rx_valid);
        rst_core = 1'b1;
        core_generation++;
        counted_frames.delete();
        meter_requests = 0;
        metered_frames = 0;
        for (int c = 0; c < 4; c++) expected[c].delete();
        lookup_jobs.delete();
        session_jobs.delete();
        meter_jobs.delete();
        forwarded_count = 0;
        for (int r = 0; r < 16; r++) reason_tally[r] = 0;
        repeat (5) @(negedge clk_core);
        check(!rx_ready && !lk_req_valid && !cnt_valid && !mt_req_valid,
              "core ports closed in core reset");
        check(n3_mac == PORT_MAC && n3_ipv4 == PORT_IPV4, "N3 address kept through a core reset");
        check(ul_limit_ns == UL_LIMIT && ul_green_limit[2] == UL_GREEN && ul_yellow_limit[3] == UL_YELLOW,
              "uplink egress configuration kept through a core reset");
        check(ul_hold && !reply_ready, "uplink held and replies refused in core reset");
        wire_frames = 0;
        wire_total  = 0;
        rst_core = 1'b0;
        configure();
        hold_traffic = 0;
      end
    join
    drain();
    close_queue_drops("core reset");
  endtask

  task automatic configure();
    bit [31:0] value;
    rb_access(0, n6_block(), 0, value);
    check(value == 32'h05AF, "PCP_CLASS reset value");
    rb_access(0, n3_block() + 32'h0C, 0, value);
    check(value == 32'd2000, "C0_LIMIT reset value");
    for (int r = 1; r <= 10; r++) begin
      rb_access(0, n6_block() + 32'h40 + 4*r, 0, value);
      check(value == 0, $sformatf("drop counter %0d clear after reset", r));
    end
    rb_write(n3_block() + 32'h00, 32'(PORT_MAC[47:32]));
    rb_write(n3_block() + 32'h04, PORT_MAC[31:0]);
    rb_write(n3_block() + 32'h08, PORT_IPV4);
    rb_access(0, n3_block() + 32'h04, 0, value);
    check(value == PORT_MAC[31:0] && n3_mac == PORT_MAC && n3_ipv4 == PORT_IPV4,
          "N3 address registers");
    rb_write(n3_block() + 32'h10 + 8*3, 32'd200);
  endtask

  task automatic age_discard();
    int counts [16];
    Frame starved;
    $display("--- age discard of a starved class");
    // Class 1 backlog is held under 17 us, well inside the 30 us age limit
    age_limit_us = 16'd30;
    rb_write(n3_block() + 32'h10 + 8*1, 32'd480);
    install(DA_BASE + 128, 600, 4, 70, 70, 1, 70, 0);
    install(DA_BASE + 129, 600, 0, 71, 71, 2, 71, 0);
    for (int i = 0; i < 3; i++) send(make_frame(DA_BASE + 128, 600, 4, 60));
    starved = make_frame(DA_BASE + 129, 600, 0, 60);
    send(starved);
    for (int i = 0; i < 120; i++) send(make_frame(DA_BASE + 128, 600, 4, 60));
    drain();
    check(starved.verdict == 0, "starved frame was admitted");
    check(expected[3].size() == 1 && expected[3][0] == starved, "starved frame never sent");
    expected[3].delete();
    check_empty("age");
    counts = '{default: -1};
    counts[DROP_AGED]  = 1;
    counts[DROP_QUEUE] = reason_tally[DROP_QUEUE];
    check_drops("age", counts);
    age_limit_us = 16'd100;
    rb_write(n3_block() + 32'h10 + 8*1, 32'd1024);
    clear_drops();
  endtask

  // ==========================================================================
  // Overload past the age limit
  // ==========================================================================
  // Minimum frames at line rate, which the N3 wire carries at 60 % of their
  // rate, so heads reach the age limit all the time. With one class the
  // limit is 10 us. With four classes at equal shares the lower classes
  // starve and age at the default limit, and lower-class frames also wait
  // while a class 0 frame is on its way to the head of its ring, which
  // leaves the wire idle by design. The check is that no idle time is laid
  // to a discard that the transmitter could have made while the frame
  // before was on the wire.
  localparam bit [47:0] OVERLOAD_DA = DA_BASE + 384;

  task automatic overload(string scenario, int classes, int frames);
    int  pcp [4] = '{4, 7, 2, 0};
    int  counts [16];
    int  aged_read;
    real occupancy;
    $display("--- %s", scenario);
    for (int c = 0; c < classes; c++)
      install(OVERLOAD_DA + c, 1400, pcp[c], 140 + c, 140 + c, c, 140 + c, 0);
    card_mac            = 1;
    aged_allowed        = 1;
    aged_seen           = 0;
    occupancy_cycles    = 0;
    occupancy_idle      = 0;
    occupancy_held      = 0;
    occupancy_unexcused = 0;
    idle_longest        = 0;
    fork
      begin
        for (int i = 0; i < frames; i++) begin
          int c = classes == 1 ? 0 : $urandom_range(classes - 1);
          send(make_frame(OVERLOAD_DA + c, 1400, pcp[c], 60));
        end
        occupancy_on = 0;
      end
      begin
        int first = out_frames;
        wait (out_frames >= first + 30);
        occupancy_on = 1;
      end
    join
    drain();
    for (int c = 0; c < 4; c++) begin
      aged_seen += expected[c].size();
      expected[c].delete();
    end
    aged_allowed = 0;
    card_mac     = 0;

    read_drop(DROP_AGED, aged_read);
    occupancy = 100.0 * real'(occupancy_cycles - occupancy_idle) / real'(occupancy_cycles);
    $display("    aged %0d, wire busy %0.2f %% of %0d cycles, idle %0d (%0d behind class 0, %0d laid to the transmitter), longest %0d",
             aged_seen, occupancy, occupancy_cycles, occupancy_idle, occupancy_held,
             occupancy_unexcused, idle_longest);
    check(aged_seen > 100 && aged_read == aged_seen,
          $sformatf("%s: %0d frames missing, AGED reads %0d", scenario, aged_seen, aged_read));
    check(occupancy_unexcused == 0,
          $sformatf("%s: wire idle %0d cycles behind heads that aged on the wire", scenario,
                    occupancy_unexcused));
    idle(2_000);
    check_empty(scenario);
    counts = '{default: 0};
    counts[DROP_AGED]  = aged_read;
    counts[DROP_QUEUE] = reason_tally[DROP_QUEUE];
    counts[DROP_LATE]  = reason_tally[DROP_LATE];
    check_drops(scenario, counts);
    clear_drops();
  endtask

  task automatic aged_overload();
    age_limit_us = 16'd10;
    overload("one class overloaded past the age limit", 1, 600);
    age_limit_us = 16'd100;
    overload("four classes overloaded past the age limit", 4, 3000);
  endtask

  // ==========================================================================
  // Head aging as the port frees
  // ==========================================================================
  localparam int AGED_SWEEP  = 5;
  localparam int TICK_CYCLES = 125;
  localparam int AGED_DELAY  = 2;
  localparam int HELD_BYTES  = 58 + 60;

  task automatic read_drop(int reason, output int count);
    bit [31:0] value;
    rb_access(0, n6_block() + 32'h40 + 4*reason, 0, value);
    count = int'(value);
  endtask

  // A frame is held picked by the MAC while the next frame of its class waits
  // at the head. The MAC is let go so that the held frame ends a set number
  // of cycles before or after the cycle in which the waiting head ages.
  // The step reads the transmitter's time base and head stamp, because the
  // stamp is not visible at the ports.
  task automatic aged_head_step(int cls, bit [47:0] da, int vid, int pcp, int offset,
                                ref int reached [$]);
    Frame        ahead;
    Frame        head;
    logic [15:0] age_tick;
    int          cycle = 0;
    int          aged_cycle = -1;
    int          free_cycle = -1;
    int          distance;
    int          aged_before;
    int          aged_after;
    bit          released = 0;
    bit          sent;
    int          fill;

    read_drop(DROP_AGED, aged_before);
    hold_mac();
    ahead = make_frame(da, vid, pcp, 60);
    head  = make_frame(da, vid, pcp, 60);
    send(ahead);
    send(head);

    // Head loaded behind the picked frame
    do begin
      @(negedge clk_tx);
      cycle++;
    end while (!(dut.egress.transmit.busy && dut.egress.transmit.head_checked[cls] &&
                 dut.egress.transmit.tx_class == 2'(cls)) && cycle < 2500);
    if (cycle == 2500) begin
      check(0, $sformatf("class %0d offset %0d: frames not queued, verdicts %0d and %0d",
                         cls, offset, ahead.verdict, head.verdict));
      release_mac();
      drain();
      mac_held = 0;
      return;
    end
    cycle = 0;
    age_tick = dut.egress.transmit.head_stamp[cls] + dut.egress.transmit.age_limit + 16'd1;
    check(16'(age_tick - dut.egress.transmit.now_us) inside {16'd2, 16'd3},
          $sformatf("class %0d offset %0d: head loaded in time to sweep", cls, offset));

    // The head ages two cycles after the time base reaches age_tick, about
    // 125 cycles after the tick before it. The held frame frees the port
    // one cycle per byte after the MAC lets it go.
    while (dut.egress.transmit.now_us != age_tick - 16'd1) @(negedge clk_tx);
    while (free_cycle < 0 || aged_cycle < 0) begin
      @(negedge clk_tx);
      cycle++;
      if (aged_cycle < 0 && dut.egress.transmit.aged[cls]) aged_cycle = cycle;
      if (free_cycle < 0 && !dut.egress.transmit.busy) begin
        free_cycle = cycle;
        check(released, $sformatf("class %0d offset %0d: port freed while the MAC held it",
                                  cls, offset));
      end
      if (cycle == TICK_CYCLES + AGED_DELAY - HELD_BYTES + offset) begin
        release_mac();
        released = 1;
      end
      if (cycle > 400) begin
        check(0, $sformatf("class %0d offset %0d: head never aged", cls, offset));
        break;
      end
    end
    distance = free_cycle - aged_cycle;
    reached.push_back(distance);

    idle(3_000);
    mac_held = 0;
    read_drop(DROP_AGED, aged_after);
    sent = !(expected[cls].size() != 0 && expected[cls][$] == head);
    check(int'(sent) + aged_after - aged_before == 1,
          $sformatf("class %0d, port free %0d cycles after the head aged: sent %0d, AGED %0d",
                    cls, distance, sent, aged_after - aged_before));
    // A head whose turn comes in the cycle it ages is discarded
    check(sent == (distance < 0),
          $sformatf("class %0d, port free %0d cycles after the head aged: sent %0d",
                    cls, distance, sent));
    if (!sent) void'(expected[cls].pop_back());
    fill = 11'(dut.ingress.write_pointer[cls] - dut.read_pointer_core[cls]);
    check(fill == 0,
          $sformatf("class %0d, port free %0d cycles after the head aged: ring holds %0d words",
                    cls, distance, fill));
  endtask

  // The ring must still hold exactly as many frames as its green threshold
  // allows, which fails if a frame had its words released twice.
  task automatic ring_capacity(int cls, bit [47:0] da, int vid, int pcp);
    Frame      burst [$];
    bit [31:0] threshold;
    int        fits;
    int        kept = 0;
    int        queued = 0;

    rb_access(0, n3_block() + 32'h10 + 8*cls, 0, threshold);
    fits = int'(threshold > 1024 ? 1024 : threshold) / 30;
    hold_mac();
    for (int i = 0; i < fits + 2; i++) begin
      Frame f = make_frame(da, vid, pcp, 60);
      send(f);
      burst.push_back(f);
    end
    idle(2_000);
    foreach (burst[i]) begin
      if (burst[i].verdict == 0) kept++;
      if (burst[i].verdict == DROP_QUEUE) queued++;
    end
    check(kept == fits && queued == 2,
          $sformatf("class %0d ring of %0d words takes %0d frames of 30 words, %0d queue drops",
                    cls, threshold, kept, queued));
    release_mac();
    drain();
    mac_held = 0;
  endtask

  task automatic aged_head_at_free();
    int        counts [16];
    int        aged_total;
    bit [47:0] da [4];
    int        pcp [4] = '{7, 4, 2, 0};
    $display("--- head aging in the cycle the port frees");
    age_limit_us = 16'd2;

    // C0_LIMIT is opened up so that a class 0 burst can fill its ring
    rb_write(n3_block() + 32'h0C, 32'hFFFF);
    for (int c = 0; c < 4; c++) begin
      da[c] = DA_BASE + 256 + c;
      install(da[c], 1000, pcp[c], 100 + c, 100 + c, c, 100 + c, 0);
    end
    idle(2_000);

    for (int c = 0; c < 4; c++) begin
      int reached [$];
      int nearest [3] = '{0, 0, 0};
      int earliest = 1000;
      int latest = -1000;
      for (int offset = -AGED_SWEEP; offset <= AGED_SWEEP; offset++)
        aged_head_step(c, da[c], 1000, pcp[c], offset, reached);
      foreach (reached[i]) begin
        if (reached[i] >= -1 && reached[i] <= 1) nearest[reached[i] + 1]++;
        if (reached[i] < earliest) earliest = reached[i];
        if (reached[i] > latest) latest = reached[i];
      end
      $display("    class %0d: port free from %0d to %0d cycles after the head aged, %0d steps",
               c, earliest, latest, reached.size());
      check(nearest[0] != 0 && nearest[1] != 0 && nearest[2] != 0,
            $sformatf("class %0d sweep reaches the cycle in which the head ages", c));
    end

    read_drop(DROP_AGED, aged_total);
    age_limit_us = 16'd100;
    idle(2_000);
    for (int c = 0; c < 4; c++) ring_capacity(c, da[c], 1000, pcp[c]);
    rb_write(n3_block() + 32'h0C, 32'd2000);

    check_empty("aged head");
    counts = '{default: 0};
    counts[DROP_AGED]  = aged_total;
    counts[DROP_QUEUE] = 4 * 2;
    check_drops("aged head", counts);
    clear_drops();
  endtask

  // ==========================================================================
  // Lane registers of both directions
  // ==========================================================================
  localparam bit [15:0] UL_LIMIT  = 16'd1500;
  localparam bit [10:0] UL_GREEN  = 11'd900;
  localparam bit [10:0] UL_YELLOW = 11'd600;

  // Uplink drops reach the lane at most one every four cycles
  task automatic put_ul_drop(int reason);
    @(negedge clk_core);
    ul_drop_valid  = 1'b1;
    ul_drop_reason = 4'(reason);
    @(negedge clk_core);
    ul_drop_valid  = 1'b0;
    repeat (2) @(negedge clk_core);
  endtask

  // Uplink events are offered in one cycle, and a register write is asked
  // for in the same cycle or, with early set, in the cycle after. An access
  // asked for in an idle cycle is taken at the next clock edge.
  task automatic write_with_events(int address, bit [31:0] data, int reason, int aged, bit sent,
                                   bit early = 0);
    @(negedge clk_core);
    ul_drop_valid  = reason != 0;
    ul_drop_reason = 4'(reason);
    ul_aged_count  = 3'(aged);
    ul_sent_valid  = sent;
    ul_sent_bytes  = 11'd64;
    if (early) begin
      @(negedge clk_core);
      ul_drop_valid = 1'b0;
      ul_aged_count = '0;
      ul_sent_valid = 1'b0;
    end
    rb_req   = 1'b1;
    rb_we    = 1'b1;
    rb_addr  = 22'(address >> 2);
    rb_wdata = data;
    @(negedge clk_core);
    ul_drop_valid = 1'b0;
    ul_aged_count = '0;
    ul_sent_valid = 1'b0;
    while (!rb_ack) @(negedge clk_core);
    rb_req = 1'b0;
  endtask

  task automatic lane_registers();
    bit [31:0] value;
    int        sent_frames = 0;
    int        sent_bytes = 0;
    int        aged_sum = 0;
    int        counts [16];
    $display("--- lane registers of both directions");

    // Uplink egress configuration in the N6 block
    rb_access(0, n6_block() + 32'h0C, 0, value);
    check(value == 2000 && ul_limit_ns == 16'd2000, "N6 C0_LIMIT reset value");
    for (int c = 0; c < 4; c++) begin
      rb_access(0, n6_block() + 32'h10 + 8*c, 0, value);
      check(value == 1024 && ul_green_limit[c] == 11'd1024, $sformatf("N6 GREEN[%0d] reset value", c));
      rb_access(0, n6_block() + 32'h14 + 8*c, 0, value);
      check(value == 768 && ul_yellow_limit[c] == 11'd768, $sformatf("N6 YELLOW[%0d] reset value", c));
    end
    rb_write(n6_block() + 32'h0C, 32'(UL_LIMIT));
    for (int c = 0; c < 4; c++) begin
      rb_write(n6_block() + 32'h10 + 8*c, 32'(UL_GREEN));
      rb_write(n6_block() + 32'h14 + 8*c, 32'(UL_YELLOW));
    end
    rb_access(0, n6_block() + 32'h0C, 0, value);
    check(value == 32'(UL_LIMIT) && ul_limit_ns == UL_LIMIT, "N6 C0_LIMIT written");
    rb_access(0, n6_block() + 32'h18, 0, value);
    check(value == 32'(UL_GREEN) && ul_green_limit[1] == UL_GREEN && ul_yellow_limit[0] == UL_YELLOW,
          "N6 GREEN and YELLOW written");
    rb_access(0, n3_block() + 32'h0C, 0, value);
    check(value == 2000, "N3 C0_LIMIT apart from the N6 one");

    // Reasons that cannot occur in a block read 0 and keep no write
    rb_write(n6_block() + 32'h40 + 4*DROP_HEADER, 32'd5);
    rb_write(n3_block() + 32'h40 + 4*DROP_MISS, 32'd5);
    rb_access(0, n6_block() + 32'h40 + 4*DROP_HEADER, 0, value);
    check(value == 0, "N6 DROP[11] reads 0");
    rb_access(0, n3_block() + 32'h40 + 4*DROP_MISS, 0, value);
    check(value == 0, "N3 DROP[4] reads 0");

    // Uplink drops, aged discards and sends, against downlink drops
    fork
      begin
        for (int r = 1; r <= 15; r++)
          for (int i = 0; i < r; i++) put_ul_drop(r);
      end
      begin
        for (int i = 0; i < 60; i++) begin
          @(negedge clk_core);
          ul_aged_count = 3'(i % 5);
          aged_sum += i % 5;
          @(negedge clk_core);
          ul_aged_count = '0;
        end
      end
      begin
        for (int i = 0; i < 40; i++) begin
          repeat (7) @(negedge clk_core);
          ul_sent_valid = 1'b1;
          ul_sent_bytes = 11'(64 + (i * 97) % 1520);
          sent_frames++;
          sent_bytes += 64 + (i * 97) % 1520;
          @(negedge clk_core);
          ul_sent_valid = 1'b0;
        end
      end
      begin
        for (int i = 0; i < 30; i++) send(make_frame(DA_BASE + 448 + i, 1600, 3, 60));
      end
    join
    drain();

    for (int r = 1; r <= 15; r++) begin
      int wanted = r inside {1, 2, 7, 8, 9, 11, 12, 13} ? r : 0;
      if (r == DROP_AGED) wanted = r + aged_sum;
      rb_access(0, n3_block() + 32'h40 + 4*r, 0, value);
      check(int'(value) == wanted, $sformatf("N3 DROP[%0d] reads %0d, expected %0d", r, value, wanted));
    end
    rb_access(0, n6_block() + 32'h38, 0, value);
    check(int'(value) == sent_frames, $sformatf("N6 TX_FRAMES %0d of %0d", value, sent_frames));
    rb_access(0, n6_block() + 32'h3C, 0, value);
    check(int'(value) == sent_bytes, $sformatf("N6 TX_BYTES %0d of %0d", value, sent_bytes));
    check_empty("lane registers");
    counts = '{default: 0};
    counts[DROP_MISS] = 30;
    check_drops("lane registers", counts);
    clear_drops();

    // A write wins over an increment of the same cycle. The send offered
    // with the frame count write adds its bytes, and the one offered with the
    // byte count write adds its frame.
    write_with_events(n3_block() + 32'h40 + 4*DROP_TEID, 32'd1000, DROP_TEID, 0, 0);
    write_with_events(n3_block() + 32'h40 + 4*DROP_AGED, 32'd2000, 0, 3, 0);
    write_with_events(n6_block() + 32'h38, 32'd3000, 0, 0, 1);
    write_with_events(n6_block() + 32'h3C, 32'd4000, 0, 0, 1);
    rb_access(0, n3_block() + 32'h40 + 4*DROP_TEID, 0, value);
    check(value == 1000, $sformatf("write against an uplink drop reads %0d", value));
    rb_access(0, n3_block() + 32'h40 + 4*DROP_AGED, 0, value);
    check(value == 2000, $sformatf("write against uplink aged discards reads %0d", value));
    rb_access(0, n6_block() + 32'h38, 0, value);
    check(value == 3001, $sformatf("write against an uplink send reads %0d frames", value));
    rb_access(0, n6_block() + 32'h3C, 0, value);
    check(value == 4000, $sformatf("write against an uplink send reads %0d bytes", value));

    // It also wins over increments still waiting for their turn, here
    // behind an uplink drop
    write_with_events(n3_block() + 32'h40 + 4*DROP_AGED, 32'd5000, DROP_HEADER, 2, 1, 1);
    rb_access(0, n3_block() + 32'h40 + 4*DROP_AGED, 0, value);
    check(value == 5000, $sformatf("write against waiting aged discards reads %0d", value));
    rb_access(0, n3_block() + 32'h40 + 4*DROP_HEADER, 0, value);
    check(value == 11 + 1, $sformatf("uplink drop ahead of a write counted: %0d", value));
    rb_access(0, n6_block() + 32'h38, 0, value);
    check(value == 3002, $sformatf("send ahead of a write counted: %0d frames", value));

    // Counters wrap
    rb_write(n6_block() + 32'h38, 32'hFFFF_FFFF);
    rb_write(n6_block() + 32'h3C, 32'hFFFF_FFF0);
    write_with_events(n3_block() + 32'h40 + 4*DROP_QFI, 32'hFFFF_FFFF, 0, 0, 1);
    put_ul_drop(DROP_QFI);
    idle(500);
    rb_access(0, n6_block() + 32'h38, 0, value);
    check(value == 0, $sformatf("N6 TX_FRAMES wraps to %0d", value));
    rb_access(0, n6_block() + 32'h3C, 0, value);
    check(value == 32'h30, $sformatf("N6 TX_BYTES wraps to %0h", value));
    rb_access(0, n3_block() + 32'h40 + 4*DROP_QFI, 0, value);
    check(value == 0, $sformatf("N3 DROP[13] wraps to %0d", value));

    for (int r = 1; r <= 13; r++) rb_write(n3_block() + 32'h40 + 4*r, 0);
    rb_write(n6_block() + 32'h38, 0);
    rb_write(n6_block() + 32'h3C, 0);
  endtask

  // ==========================================================================
  // Replies
  // ==========================================================================
  localparam bit [47:0] REPLY_DA = DA_BASE + 352;

  task automatic reply_order();
    int   order [$];
    int   wanted [$] = '{1, 0, REPLY_ORDER, REPLY_ORDER, 1, 1, 3, 3};
    bit   accepted;
    Frame f;
    $display("--- replies after class 0 and ahead of class 1");
    install(REPLY_DA, 1300, 4, 130, 130, 1, 130, 0);
    install(REPLY_DA + 1, 1300, 0, 131, 131, 2, 131, 0);
    install(REPLY_DA + 2, 1300, 7, 132, 132, 0, 132, 0);
    rb_write(n3_block() + 32'h0C, 32'hFFFF);
    idle(2_000);
    hold_mac();
    out_order.delete();

    // The first class 1 frame is picked at once and waits for the MAC
    for (int i = 0; i < 3; i++) send(make_frame(REPLY_DA, 1300, 4, 60 + 40*i));
    for (int i = 0; i < 2; i++) send(make_frame(REPLY_DA + 1, 1300, 0, 100));
    idle(2_000);
    for (int i = 0; i < 2; i++) begin
      put_reply(make_reply(), accepted);
      check(accepted, $sformatf("reply %0d finds a free slot", i));
    end
    put_reply(make_reply(), accepted);
    check(!accepted, "third reply finds both slots taken");
    f = make_frame(REPLY_DA + 2, 1300, 7, 80);
    send(f);
    idle(2_000);
    check(f.verdict == 0, "class 0 frame admitted behind held replies");
    release_mac();
    drain();
    mac_held = 0;
    order = out_order;
    check(order == wanted, $sformatf("order on N3 %p, expected %p", order, wanted));
    rb_write(n3_block() + 32'h0C, 32'd2000);
    check_empty("reply order");
  endtask

  task automatic replies_under_load();
    int offered = 0;
    int taken = 0;
    $display("--- replies into a loaded class 1");
    fork
      for (int i = 0; i < 150; i++) send(make_frame(REPLY_DA, 1300, 4, 60 + (i * 53) % 300));
      for (int i = 0; i < 60; i++) begin
        bit accepted;
        idle(600 + 97 * (i % 5));
        put_reply(make_reply(), accepted);
        offered++;
        if (accepted) taken++;
      end
    join
    drain();
    $display("    replies offered %0d, queued %0d", offered, taken);
    check(taken > offered / 2, "most replies find a free slot");
    close_queue_drops("replies under load");
  endtask

  // A reply cut by a transmit reset is dropped whole and the next is sent
  task automatic reply_reset();
    bit accepted;
    $display("--- transmit reset in the middle of a reply");
    idle(2_000);
    put_reply(make_reply(), accepted, 4);
    check(accepted, "reply before the reset finds a free slot");
    repeat (10) @(negedge clk_core);
    put_reply(make_reply(), accepted);
    check(accepted, "reply after the reset finds a free slot");
    drain();
    check_empty("transmit reset");
  endtask

  // ==========================================================================
  // Late verdict
  // ==========================================================================
  // C0_LIMIT is lowered to 1,600 ns for the sweep, because the admission
  // latency counts the MAC, which the bench leaves out, and the admitted
  // frames must stay clear of the 1,900 ns residence check above. An admitted
  // frame that leaves more than LATE_MARGIN inside the limit means the
  // admission latency is set too long.
  localparam bit [47:0] LATE_DA       = DA_BASE + 320;
  localparam int        LATE_LIMIT_NS = 1600;
  localparam int        LATE_FIRST    = 70;
  localparam int        LATE_LAST     = 100;
  localparam realtime   LATE_MARGIN   = 200.0;

  typedef struct {
    realtime lateness;
    int      verdict;
    realtime residence;
  } late_step_t;

  realtime lookup_answered = 0;

  always @(posedge clk_core)
    if (lk_rsp_valid) lookup_answered = $realtime;

  // A single class 0 frame on an idle port has its lookup answer held back by
  // the given number of core cycles beyond the usual latency.
  task automatic late_verdict_step(int delay, output late_step_t step);
    Frame f;
    int   measured;
    idle(2_000);
    f = make_frame(LATE_DA, 1200, 7, 60);
    measured = residences.size();
    lookup_latency = 30 + delay;
    send(f);
    lookup_latency = 30;
    idle(3_000);

    step.lateness  = lookup_answered - f.eop_time;
    step.verdict   = f.verdict;
    step.residence = residences.size() > measured ? residences[$] : -1.0;
    check(f.verdict == 0 || f.verdict == DROP_LATE,
          $sformatf("late verdict %0d cycles: verdict %0d", delay, f.verdict));
    check((f.verdict == 0) == (residences.size() > measured),
          $sformatf("late verdict %0d cycles: sent exactly when admitted", delay));
    if (f.verdict == 0)
      check(step.residence <= LATE_LIMIT_NS,
            $sformatf("late verdict %0d cycles: residence %0.1f ns over %0d ns", delay,
                      step.residence, LATE_LIMIT_NS));
  endtask

  task automatic late_verdict();
    int         counts [16];
    late_step_t steps [$];
    int         admitted = 0;
    int         refused = 0;
    realtime    latest_admitted = -1.0e9;
    realtime    earliest_refused = 1.0e9;
    realtime    longest = 0;
    $display("--- class 0 verdict held back past its departure");
    install(LATE_DA, 1200, 7, 120, 120, 0, 120, 0);
    rb_write(n3_block() + 32'h0C, LATE_LIMIT_NS);

    for (int delay = LATE_FIRST; delay <= LATE_LAST; delay++) begin
      late_step_t step;
      late_verdict_step(delay, step);
      steps.push_back(step);
    end

    foreach (steps[i])
      if (steps[i].verdict == 0) begin
        admitted++;
        if (steps[i].lateness > latest_admitted) latest_admitted = steps[i].lateness;
        if (steps[i].residence > longest) longest = steps[i].residence;
      end else if (steps[i].verdict == DROP_LATE) begin
        refused++;
        if (steps[i].lateness < earliest_refused) earliest_refused = steps[i].lateness;
      end
    $display("    admitted %0d, refused %0d, latest admitted answer %0.1f ns, earliest refused %0.1f ns",
             admitted, refused, latest_admitted, earliest_refused);
    $display("    longest admitted residence %0.1f ns", longest);

    // The sweep must cross the point at which the frame turns LATE
    check(admitted >= 3 && refused >= 3,
          $sformatf("late verdict sweep: %0d admitted and %0d refused", admitted, refused));
    check(latest_admitted < earliest_refused + CORE_HALF * 2,
          $sformatf("late verdict: admitted at %0.1f ns, refused at %0.1f ns", latest_admitted,
                    earliest_refused));
    check(longest >= LATE_LIMIT_NS - LATE_MARGIN,
          $sformatf("late verdict: longest admitted residence %0.1f ns, limit %0d ns", longest,
                    LATE_LIMIT_NS));

    rb_write(n3_block() + 32'h0C, 32'd2000);
    check_empty("late verdict");
    counts = '{default: 0};
    counts[DROP_LATE] = refused;
    check_drops("late verdict", counts);
    clear_drops();
  endtask

  // ==========================================================================
  // N3 wire log of the hold sweeps
  // ==========================================================================
  // With the card's MAC model the preamble starts two byte times after the
  // first byte is taken, the destination address two after the third, and
  // the wire is free for the next preamble 18 byte times after the last
  // byte. A 60-byte frame is a reply.
  typedef struct {
    int      cls;
    int      length;
    realtime first;
    realtime preamble;
    realtime departure;
    realtime last;
    realtime wire_end;
  } wire_entry_t;

  localparam realtime TX_CYCLE = 2 * TX_HALF;

  wire_entry_t wire_log [$];
  bit          wire_logging = 0;
  int          log_bytes = 0;
  int          wire_pcp = 0;
  realtime     wire_first;
  realtime     wire_third;

  always @(posedge clk_tx) begin
    if (dut.egress.egress_rst_tx) begin
      log_bytes = 0;
    end else if (tx_valid && tx_ready) begin
      if (log_bytes == 0) wire_first = $realtime;
      if (log_bytes == 2) wire_third = $realtime;
      if (log_bytes == 58 + 14) wire_pcp = int'(tx_data) >> 5;
      log_bytes++;
      if (tx_last) begin
        wire_entry_t entry;
        entry.cls       = log_bytes == 60 ? REPLY_ORDER : log_bytes > 72 ? class_of(wire_pcp) : 3;
        entry.length    = log_bytes;
        entry.first     = wire_first;
        entry.preamble  = wire_first + 2 * TX_CYCLE;
        entry.departure = wire_third + 2 * TX_CYCLE;
        entry.last      = $realtime;
        entry.wire_end  = $realtime + 18 * TX_CYCLE;
        if (wire_logging) wire_log.push_back(entry);
        log_bytes = 0;
      end
    end
  end

  // Waits for every expected frame and verdict, without the long drain
  task automatic settle_traffic();
    int waited = 0;
    idle(2_000);
    while ((counted_frames.size() != 0 || expected[0].size() + expected[1].size() +
            expected[2].size() + expected[3].size() + expected_replies.size() != 0) &&
           waited < 200) begin
      idle(1_000);
      waited++;
    end
    idle(1_000);
  endtask

  // ==========================================================================
  // Class 0 arrival against the pick of a long lower-class frame
  // ==========================================================================
  // Frame B (class 2, 1,518 bytes) is picked behind a class 1 frame of 300
  // bytes, or with the port idle after its meter answer was held back. The
  // reference is the last byte of the frame ahead plus one cycle, or the
  // pick of B, both taken from a first pass without C. A 64-byte class 0
  // frame C then ends from 100 byte times before the reference to 100 after.
  // C follows a 60-byte frame D of an unknown stream, whose lookup request
  // the bench holds back, so that the lane stalls at C's word 3 and takes it
  // SWEEP_LAG byte times after it arrives. That is the largest lag from which
  // a lane taking one word a cycle still reaches C's last word as it
  // arrives, 48 byte times of wire less 12 cycles. No lower-class preamble
  // may start on N3 after C's last FCS byte and before C leaves, and C's
  // residence, less only the frame on TXD at its last byte, must stay under
  // 2 us.
  localparam int        SWEEP_SPAN  = 100;
  localparam int        SWEEP_LAG   = 31;
  localparam bit [47:0] SWEEP_DA    = DA_BASE + 512;
  localparam int        IDLE_METER  = 163;
  localparam int        IDLE_DELAY  = 250;

  realtime lower_pick = 0;
  realtime class0_word3 = 0;
  int      sweep_late = 0;
  realtime sweep_latest = -1.0e9;
  realtime sweep_window = -1.0e9;
  realtime sweep_residence = 0;
  realtime sweep_lag_least = 1.0e9;
  realtime sweep_lag_most = 0;
  realtime sweep_catch_up = 0;
  int      sweep_misses = 0;
  int      sweep_refused = 0;

  always @(posedge clk_tx)
    if (!dut.egress.egress_rst_tx && dut.egress.transmit.start &&
        dut.egress.transmit.start_class != 2'd0)
      lower_pick = $realtime;

  always @(posedge clk_core)
    if (dut.ingress.class0_start) class0_word3 = $realtime;

  // As send, but the words that a stall has held back follow one a cycle,
  // as from the receive FIFO of the card. The last FCS byte is on RXD when
  // the wire delivers it, and the start count is taken there.
  task automatic send_backlogged(Frame f, realtime start);
    int words = (f.length + 3) / 4;
    bit taken;
    wire_free = start + (f.length + 24) * BYTE_NS;
    all_frames.push_back(f);
    f.fcs_time = start + BYTE_NS * (12 + f.length);
    @(negedge clk_core);
    for (int k = 0; k < words; k++) begin
      realtime ready_at = start + BYTE_NS * (k == words - 1 ? 12 + f.length : 8 + 4*k + 4);
      while ($realtime < ready_at) @(negedge clk_core);
      rx_valid = 1'b1;
      rx_word  = lane_word(f, k);
      rx_word.starts = starts_at(ready_at) + (rx_word.eop ? 2'd0 : 2'd2);
      if (rx_word.eop) f.starts = rx_word.starts;
      do begin
        #0.5;
        taken = rx_ready;
        @(negedge clk_core);
      end while (!taken);
      rx_valid = 1'b0;
    end
    f.eop_time = $realtime - CORE_HALF;
    if (f.counted) counted_frames.push_back(f);
  endtask

  task automatic sweep_setup(bit ahead, output realtime origin);
    if (ahead) begin
      hold_mac();
      send(make_frame(SWEEP_DA + 1, 1500, 4, 300));
      send(make_frame(SWEEP_DA + 3, 1500, 2, 1518));
      while (counted_frames.size() != 0) @(negedge clk_core);
      repeat (20) @(negedge clk_core);
      @(negedge clk_tx);
      origin = $realtime;
      release_mac();
    end else begin
      @(negedge clk_core);
      origin = $realtime;
      send(make_frame(SWEEP_DA + 4, 1500, 2, 1518));
    end
  endtask

  function automatic realtime sweep_reference(bit ahead);
    if (!ahead) return lower_pick;
    return wire_log.size() >= 2 ? wire_log[0].last + TX_CYCLE : -1.0;
  endfunction

  function automatic string sweep_name(bit ahead);
    string name;
    if (ahead) name = "behind a frame";
    else       name = "port idle";
    return name;
  endfunction

  task automatic sweep_step(bit ahead, int offset, realtime reference_delay, int lag_bt = SWEEP_LAG,
                            bit may_refuse = 0);
    Frame    c;
    Frame    d;
    realtime origin = 0;
    realtime start;
    realtime last_byte;
    realtime departure;
    realtime excused = 0;
    realtime residence;
    realtime lag;
    int      k = -1;

    wire_log.delete();
    wire_logging = 1;
    c = make_frame(SWEEP_DA, 1500, 7, 60);
    d = make_frame(SWEEP_DA + 8, 1500, 0, 60);
    fork
      sweep_setup(ahead, origin);
      begin
        wait (origin > 0);
        start = origin + reference_delay + offset * BYTE_NS - (12 + c.length) * BYTE_NS;
        while ($realtime < start - (d.length + 24 + 2) * BYTE_NS) @(negedge clk_core);
        lookup_closed = 1;
        lookup_steady = 1;
        wire_free = start - (d.length + 24) * BYTE_NS;
        send(d);
        fork
          send_backlogged(c, start);
          begin
            while ($realtime < start + (24 + lag_bt) * BYTE_NS - 7 * CORE_HALF)
              @(negedge clk_core);
            lookup_closed = 0;
          end
        join
        lookup_steady = 0;
      end
    join
    settle_traffic();
    wire_logging = 0;
    mac_held = 0;
    sweep_misses++;

    last_byte = start + (12 + c.length) * BYTE_NS;
    lag = class0_word3 - (start + 24 * BYTE_NS);
    if (lag < sweep_lag_least) sweep_lag_least = lag;
    if (lag > sweep_lag_most) sweep_lag_most = lag;
    if (c.eop_time - last_byte > sweep_catch_up) sweep_catch_up = c.eop_time - last_byte;
    foreach (wire_log[i])
      if (wire_log[i].cls == 0 && wire_log[i].length == c.length + 58) k = i;
    if (may_refuse && c.verdict == DROP_LATE) begin
      sweep_refused++;
      check(k < 0, $sformatf("class 0 frame %0d at offset %0d refused and sent", c.id, offset));
      return;
    end
    check(c.verdict == 0 && k >= 0,
          $sformatf("class 0 frame %0d at offset %0d sent, verdict %0d", c.id, offset, c.verdict));
    if (k < 0) return;
    departure = wire_log[k].departure;
    foreach (wire_log[i]) begin
      if (wire_log[i].cls != 0 && wire_log[i].preamble < departure) begin
        if (wire_log[i].preamble - last_byte > sweep_latest)
          sweep_latest = wire_log[i].preamble - last_byte;
        if (wire_log[i].preamble > class0_word3 &&
            wire_log[i].preamble - class0_word3 > sweep_window)
          sweep_window = wire_log[i].preamble - class0_word3;
      end
      if (wire_log[i].cls != 0 && wire_log[i].preamble > last_byte &&
          wire_log[i].preamble < departure) begin
        sweep_late++;
        check(0, $sformatf("%s offset %0d: class %0d frame of %0d bytes starts %0.1f ns after the last byte of class 0 frame %0d, word 3 taken %0.1f ns late",
                           sweep_name(ahead), offset, wire_log[i].cls,
                           wire_log[i].length, wire_log[i].preamble - last_byte, c.id, lag));
      end
      if (wire_log[i].first == named_first(c.fcs_time, c.starts) && last_byte < wire_log[i].wire_end)
        excused = wire_log[i].wire_end - last_byte;
    end
    residence = departure - last_byte - excused;
    if (residence > sweep_residence) sweep_residence = residence;
    check(residence < 2000.0,
          $sformatf("%s offset %0d: class 0 frame %0d residence %0.1f ns, %0.1f ns excused",
                    sweep_name(ahead), offset, c.id, residence, excused));
  endtask

  // Streams of the sweeps and their drop count
  task automatic sweep_open();
    install(SWEEP_DA, 1500, 7, 160, 160, 0, 160, 0);
    install(SWEEP_DA + 1, 1500, 4, 161, 161, 1, 161, 0);
    install(SWEEP_DA + 3, 1500, 2, 162, 162, 2, 162, 0);
    install(SWEEP_DA + 4, 1500, 2, 163, 163, 2, IDLE_METER, 0);
    meter_delay[IDLE_METER] = IDLE_DELAY;
    card_mac      = 1;
    sweep_misses  = 0;
    sweep_refused = 0;
  endtask

  task automatic sweep_close(string scenario);
    int counts [16];
    meter_delay.delete();
    card_mac = 0;
    check_empty(scenario);
    counts = '{default: 0};
    counts[DROP_MISS] = sweep_misses;
    counts[DROP_LATE] = sweep_refused;
    check_drops(scenario, counts);
    clear_drops();
  endtask

  // First pass without the class 0 frame
  task automatic sweep_first_pass(bit ahead, output realtime reference_delay);
    realtime origin = 0;
    wire_log.delete();
    wire_logging = 1;
    sweep_setup(ahead, origin);
    settle_traffic();
    wire_logging = 0;
    mac_held = 0;
    reference_delay = sweep_reference(ahead) - origin;
    check(reference_delay > (SWEEP_SPAN + 200) * BYTE_NS,
          $sformatf("sweep reference %0.1f ns after its origin", reference_delay));
  endtask

  task automatic class0_arrival_sweep();
    $display("--- class 0 frame arriving around the pick of a long lower-class frame");
    sweep_open();

    for (int ahead = 1; ahead >= 0; ahead--) begin
      realtime reference_delay;
      int      late_before = sweep_late;

      sweep_first_pass(ahead, reference_delay);

      sweep_latest    = -1.0e9;
      sweep_window    = -1.0e9;
      sweep_residence = 0;
      sweep_lag_least = 1.0e9;
      sweep_lag_most  = 0;
      sweep_catch_up  = 0;
      for (int offset = -SWEEP_SPAN; offset <= SWEEP_SPAN; offset++)
        sweep_step(ahead, offset, reference_delay);
      $display("    %s: word 3 taken %0.1f to %0.1f ns late, last word at most %0.1f ns late",
               sweep_name(ahead), sweep_lag_least, sweep_lag_most,
               sweep_catch_up);
      $display("    latest lower-class preamble %0.1f ns from the class 0 last byte and %0.1f ns after word 3, %0d after the last byte, residence at most %0.1f ns",
               sweep_latest, sweep_window, sweep_late - late_before, sweep_residence);
    end

    sweep_close("class 0 arrival sweep");
  endtask

  // ==========================================================================
  // Class 0 arrival behind a lagging lane
  // ==========================================================================
  // The sweep above again, with C's word 3 taken LAG_STEPS byte times after
  // it arrives, as behind a lookup that waits out a clk_sram reset. C has
  // then ended in the receive backlog before the lane sees its class. It must
  // either leave with no lower-class preamble after its last byte and a
  // residence under 2 us, or be refused as LATE.
  localparam int LAG_STEPS [2] = '{100, 200};
  localparam int LAG_STRIDE    = 4;

  task automatic class0_lag_sweep();
    $display("--- class 0 frame ending in the receive backlog of a stalled lane");
    sweep_open();

    for (int ahead = 1; ahead >= 0; ahead--) begin
      realtime reference_delay;
      sweep_first_pass(ahead, reference_delay);

      foreach (LAG_STEPS[j]) begin
        int late_before    = sweep_late;
        int refused_before = sweep_refused;
        int steps          = 0;
        sweep_latest    = -1.0e9;
        sweep_residence = 0;
        for (int offset = -SWEEP_SPAN; offset <= SWEEP_SPAN; offset += LAG_STRIDE) begin
          sweep_step(ahead, offset, reference_delay, LAG_STEPS[j], 1);
          steps++;
        end
        $display("    %s, lag %0d byte times: %0d sent, %0d refused, latest lower-class preamble %0.1f ns from the class 0 last byte, %0d after it, residence at most %0.1f ns",
                 sweep_name(ahead), LAG_STEPS[j], steps - sweep_refused + refused_before,
                 sweep_refused - refused_before, sweep_latest, sweep_late - late_before,
                 sweep_residence);
      end
    end

    sweep_close("class 0 lag sweep");
  endtask

  // ==========================================================================
  // Line rate of the lower classes
  // ==========================================================================
  // A backlog of frames of every class and two replies leaves with the
  // minimum gap, the next first byte taken 16 cycles after the last byte of
  // the frame before.
  task automatic lower_line_rate();
    int lengths [$] = '{60, 64, 1518, 100, 60, 200, 300, 61, 300, 60, 1000, 70};
    int pcp [4] = '{7, 4, 2, 0};
    int short_gaps = 0;
    int long_gaps = 0;
    bit accepted;
    $display("--- back-to-back frames of every class after a backlog");
    for (int c = 0; c < 4; c++) install(SWEEP_DA + 16 + c, 1510, pcp[c], 170 + c, 170 + c, c, 170 + c, 0);
    rb_write(n3_block() + 32'h0C, 32'hFFFF);
    card_mac = 1;
    hold_mac();
    foreach (lengths[i]) send(make_frame(SWEEP_DA + 16 + i % 4, 1510, pcp[i % 4], lengths[i]));
    for (int i = 0; i < 2; i++) begin
      put_reply(make_reply(), accepted);
      check(accepted, "backlog reply finds a free slot");
    end
    idle(2_000);
    wire_log.delete();
    wire_logging = 1;
    release_mac();
    settle_traffic();
    wire_logging = 0;
    mac_held = 0;
    card_mac = 0;
    check(wire_log.size() == lengths.size() + 2,
          $sformatf("backlog frames on N3: %0d of %0d", wire_log.size(), lengths.size() + 2));
    for (int i = 1; i < wire_log.size(); i++) begin
      int cycles = int'((wire_log[i].first - wire_log[i - 1].last) / TX_CYCLE);
      if (cycles < 16) short_gaps++;
      if (cycles > 16) long_gaps++;
      check(cycles == 16,
            $sformatf("class %0d frame of %0d bytes starts %0d cycles after the class %0d frame of %0d bytes",
                      wire_log[i].cls, wire_log[i].length, cycles, wire_log[i - 1].cls,
                      wire_log[i - 1].length));
    end
    $display("    %0d gaps, %0d short and %0d long", wire_log.size() - 1, short_gaps, long_gaps);
    rb_write(n3_block() + 32'h0C, 32'd2000);
    check_empty("backlog");
  endtask

  // ==========================================================================
  // Egress probes
  // ==========================================================================
  // The head load and transmit report checks read the egress through these
  // names only, so a rebuilt crossing is followed here and nowhere else.
  logic        probe_tx_reset;
  logic        probe_sent_valid;
  logic [10:0] probe_sent_bytes;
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
  logic [1:0]  probe_wire_starts;
  logic [15:0] probe_t_pin;
  logic [15:0] probe_excuse;
  logic        probe_excuse_clear;
  logic [15:0] probe_receive_bt;
  logic [15:0] probe_excuse_late;
  logic [1:0]  probe_frame_starts;
  logic [10:0] probe_frame_length;

  assign probe_tx_reset         = dut.egress.egress_rst_tx;
  assign probe_sent_valid       = dut.sent_valid;
  assign probe_sent_bytes       = dut.sent_bytes;
  assign probe_wire_made        = dut.egress.wire_report;
  assign probe_wire_made_lower  = dut.egress.wire_lower;
  assign probe_wire_made_bytes  = dut.egress.wire_length;
  assign probe_wire_taken       = dut.egress.wire_arrived;
  assign probe_wire_taken_bytes = dut.egress.wire_rest_core;
  assign probe_admission        = dut.commit.state.name() == "ADMIT";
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
  // Each frame on N3 is followed from its first byte taken to its end, which
  // is its last FCS byte and gap, or its last byte taken when a reset cuts
  // it. A frame that starts with the peer MAC in class0_peer is class 0.
  typedef struct {
    realtime     at;
    logic [15:0] now;
    logic [15:0] wire_free;
  } admission_t;

  logic [47:0] class0_peer = '0;
  int          span_bytes = 0;
  int          span_padded = 0;
  logic [47:0] span_head = '0;
  realtime     span_first = 0;
  realtime     span_last = 0;
  int          frames_started = 0;
  int          frames_ended = 0;
  realtime     class0_departures [$];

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

  function automatic string listed(int values [$]);
    string text = "";
    foreach (values[i]) text = {text, i == 0 ? "" : ", ", $sformatf("%0d", values[i])};
    return values.size() == 0 ? "none" : text;
  endfunction

  function automatic void take_sent_report(int bytes);
    int due [$]       = sent_due.find_first_index(x) with (x == bytes);
    int void_ones [$] = sent_void.find_first_index(x) with (x == bytes);
    sent_reports++;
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

  // Every class 0 admission made while a lower-class frame or reply was on
  // the wire must have read a wire_free no earlier than that frame's end.
  // The end is taken to the time base through the admission's own sample of
  // now_bt, which lags the wire by one to two byte times.
  function automatic void close_span(realtime finish);
    if (!reports_on || span_bytes < 6 || span_head == class0_peer) return;
    foreach (admissions[i])
      if (admissions[i].at > span_first && admissions[i].at < finish) begin
        logic [15:0] end_bt;
        int          margin;
        end_bt = admissions[i].now + 16'(longint'($floor((finish - admissions[i].at) / BYTE_NS)));
        margin = int'($signed(admissions[i].wire_free - end_bt));
        wire_checked++;
        if (margin < wire_margin) wire_margin = margin;
        check(margin >= 0,
              $sformatf("%s: class 0 admission at %0.1f ns read wire_free %0d, %0d byte times before the end (%0d) of a lower-class frame of %0d bytes on the wire since %0.1f ns",
                        report_step, admissions[i].at, admissions[i].wire_free, -margin, end_bt,
                        span_bytes, span_first));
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
      if (span_bytes < 6) span_head = {span_head[39:0], tx_data};
      span_bytes++;
      span_last = $realtime;
      if (span_bytes == 6 && span_head == class0_peer) class0_departures.push_back(span_first);
      if (tx_last) begin
        span_padded = span_bytes < 60 ? 60 : span_bytes;
        frames_ended++;
        if (reports_on) sent_due.push_back(span_padded + 4);
        close_span(span_last + BYTE_NS * (1 + span_padded - span_bytes + 16));
        span_bytes = 0;
      end
    end

    if (reports_on && !probe_tx_reset && probe_wire_made)
      wire_due.push_back(int'(probe_wire_made_bytes));
  end

  always @(posedge clk_core) begin
    if (reports_on && probe_sent_valid) take_sent_report(int'(probe_sent_bytes));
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
  // The report of every frame and reply must say lower for every frame but
  // class 0, and with the card's MAC model it must give the start and end on
  // TXD no earlier than the true times and at most WIRE_LATE_BT later.
  localparam real WIRE_LATE_BT = 3.2;

  int time_bytes = 0;
  int time_pcp = 0;

  `include "wire_times.svh"

  always @(posedge clk_tx) begin
    if (probe_wire_made) mark_wire_time(probe_wire_made_lower);
    if (probe_tx_reset) begin
      time_bytes = 0;
      cut_wire_times();
    end else if (tx_valid && tx_ready) begin
      if (time_bytes == 0) open_wire_time(card_mac);
      if (time_bytes == 58 + 14) time_pcp = int'(tx_data) >> 5;
      time_bytes++;
      if (tx_last) begin
        close_wire_time($realtime + ((time_bytes < 60 ? 60 - time_bytes : 0) + GAP_END_CYCLES) * TX_CYCLE,
                        time_bytes, time_bytes <= 72 || class_of(time_pcp) != 0);
        time_bytes = 0;
      end
    end
  end

  always @(posedge clk_core)
    if (dut.rst_lane)
      wire_times.delete();
    else if (probe_wire_started)
      take_wire_time($realtime - 2 * CORE_HALF, now_bt, real'(dut.remainder) / real'(CORE_MHZ));

  // Class 0 admission steps, each the head of the frames awaiting a verdict
  always @(posedge clk_core)
    if (!dut.rst_lane && probe_admission) begin
      Frame f;
      if (counted_frames.size() == 0) begin
        check(0, "class 0 admission step without a frame awaiting its verdict");
      end else begin
        f = counted_frames[0];
        check(probe_frame_starts == f.starts && probe_frame_length == 11'(f.length),
              $sformatf("class 0 frame %0d admitted with start count %0d and %0d bytes, sent with %0d and %0d",
                        f.id, probe_frame_starts, probe_frame_length, f.starts, f.length));
        judge_admission($sformatf("class 0 frame %0d", f.id), f.fcs_time, f.starts, 1);
      end
    end

  // ==========================================================================
  // Class 0 head loads behind discarded heads
  // ==========================================================================
  // A backlog of class 3 minimum frames fills its ring behind a frame that
  // the MAC holds. Lowering AGE_LIMIT then ages every queued head at once, so
  // they are discarded one after another, and a burst of three class 0
  // frames is timed so that its first descriptor reaches the transmitter a
  // set number of cycles (the phase) after the first discard.
  localparam bit [47:0] DISCARD_DA      = DA_BASE + 512;
  localparam int        DISCARD_VID     = 1700;
  localparam int        DISCARD_SESSION = 181;
  localparam int        DISCARD_FRAMES  = 36;
  localparam realtime   TX_PERIOD       = 2 * TX_HALF;

  // An age limit of 2 us ages the whole backlog at once and still leaves the
  // last frame of the burst, sent about 1.2 us after its lookup, in time.
  localparam int        DISCARD_AGE_US  = 2;
  localparam int        AGE_CROSSING    = 8;

  // Residence is taken at the lane's byte stream, ahead of the MAC, so the
  // bound is the 1,900 ns that every class 0 frame of this bench is held to.
  // A head may wait one round of the four load turns longer than on an idle
  // port.
  localparam realtime   DISCARD_BOUND   = 1900.0;
  localparam int        HEAD_TOLERANCE  = 4;

  // The held frame is 118 bytes on N3. It must end after the first class 0
  // frame has raised its hold, or the next class 3 head would be sent, and
  // its gap must be over before that frame's last byte, or the wait behind
  // the run would be excused as a wait behind it.
  localparam realtime   HELD_LAST_NS    = 118 * TX_PERIOD - 4.0;
  localparam realtime   HELD_LEAD_NS    = 240.0;
  localparam realtime   CLASS0_LAST_NS  = BYTE_NS * (12 + 60);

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

  function automatic bit waiting(Frame f, int cls);
    foreach (expected[cls][i]) if (expected[cls][i] == f) return 1;
    return 0;
  endfunction

  function automatic int class3_sent(int from);
    int count = 0;
    for (int i = from; i < out_order.size(); i++) if (out_order[i] == 3) count++;
    return count;
  endfunction

  task automatic discard_run(int phase, int idle_latency, realtime to_pointer, ref realtime worst,
                             ref int slowest);
    Frame    backlog [$];
    Frame    burst [3];
    int      kept = 0;
    int      class0_aged = 0;
    int      aged_before;
    int      aged_after;
    int      out_before;
    int      departure;
    realtime release_time;
    realtime age_time;
    realtime earliest;
    realtime lowered_at = 0;
    realtime released_at = 0;

    // Backlog behind the held frame, younger than the age limit
    hold_mac();
    for (int i = 0; i < DISCARD_FRAMES; i++) begin
      Frame f = make_frame(DISCARD_DA, DISCARD_VID, 0, 60);
      send(f);
      backlog.push_back(f);
    end
    idle(4_000);
    foreach (backlog[i]) if (backlog[i].verdict == 0) kept++;
    read_drop(DROP_AGED, aged_before);
    out_before = out_order.size();
    departure  = class0_departures.size();

    // Release, age limit and burst, timed from the burst's first byte in
    foreach (burst[k]) burst[k] = make_frame(DISCARD_DA + 1, DISCARD_VID, 7, 60);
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
        released_at = $realtime;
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
    idle(6_000);
    run_watch    = 0;
    head_watch   = 0;
    age_limit_us = 16'd100;
    $display("    phase %0d: %0d class 3 heads discarded in %0.0f ns, the first %0.0f ns after the age limit fell; class 0 pointer %0.0f ns after the first discard, head %0s after %0d cycles",
             phase, run_discards, run_last - run_first, run_first - lowered_at,
             head_arrival - run_first, head_dropped ? "discarded" : "eligible", head_latency);

    // Class 0 residence, from the last byte in to the first byte out
    foreach (burst[k]) begin
      realtime residence;
      if (burst[k].verdict == 0 && waiting(burst[k], 0)) class0_aged++;
      check(burst[k].verdict == 0 && !waiting(burst[k], 0),
            $sformatf("phase %0d: class 0 frame %0d of the burst %0s (verdict %0d)", phase, k,
                      burst[k].verdict == 0 ? "admitted and never sent" : "not admitted",
                      burst[k].verdict));
      if (burst[k].verdict != 0 || waiting(burst[k], 0) || departure >= class0_departures.size())
        continue;
      residence = class0_departures[departure++] - burst[k].eop_time - burst[k].excused;
      $display("      class 0 frame %0d: residence %0.1f ns, %0.1f ns of it excused", k, residence,
               burst[k].excused);
      if (burst[k].eop_time < released_at) continue;
      if (residence > worst) worst = residence;
      check(residence <= DISCARD_BOUND,
            $sformatf("phase %0d: class 0 frame %0d residence %0.1f ns (%0.1f ns excused) over %0.0f ns behind discarded class 3 heads",
                      phase, k, residence, burst[k].excused, DISCARD_BOUND));
    end

    // Head load of the first class 0 frame against the idle port
    if (head_latency > slowest) slowest = head_latency;
    check(head_latency >= 0 && !head_dropped && head_latency <= idle_latency + HEAD_TOLERANCE,
          $sformatf("phase %0d: class 0 head %0s %0d clk_tx cycles after its descriptor pointer, %0d on an idle port",
                    phase, head_dropped ? "discarded" : "eligible", head_latency, idle_latency));

    // Every queued class 3 frame aged, and only the held one left
    read_drop(DROP_AGED, aged_after);
    check(aged_after - aged_before == kept - 1 + class0_aged && run_discards == kept - 1,
          $sformatf("phase %0d: %0d class 3 frames behind the held one, AGED rose by %0d, %0d discarded in the run",
                    phase, kept - 1, aged_after - aged_before, run_discards));
    check(class3_sent(out_before) == 1,
          $sformatf("phase %0d: %0d class 3 frames sent where only the held one may go", phase,
                    class3_sent(out_before)));
    expected[0].delete();
    expected[3].delete();
  endtask

  task automatic class0_behind_discards();
    int      counts [16];
    int      checks = passed + failed;
    int      idle_latency = 0;
    realtime to_pointer = 0;
    realtime idle_residence = 0;
    realtime worst = 0;
    int      slowest = 0;
    int      run_cycles;
    int      phases [5];
    $display("--- class 0 head loads behind discarded class 3 heads");
    install(DISCARD_DA, DISCARD_VID, 0, 180, 180, 3, 180, 0);
    install(DISCARD_DA + 1, DISCARD_VID, 7, DISCARD_SESSION, DISCARD_SESSION, 0, DISCARD_SESSION,
            0);
    class0_peer = peer_mac_of(DISCARD_SESSION);
    rb_write(n3_block() + 32'h10 + 8*3, 32'd1024);

    // Idle-port reference of the class 0 path
    for (int i = 0; i < 4; i++) begin
      Frame    f = make_frame(DISCARD_DA + 1, DISCARD_VID, 7, 60);
      realtime start;
      idle(2_000 + 37 * i);
      start = $realtime;
      watch_head();
      send(f);
      idle(3_000);
      to_pointer += (head_arrival - start) / 4;
      if (head_latency > idle_latency) idle_latency = head_latency;
      idle_residence = class0_departures[$] - f.eop_time;
    end
    $display("    idle port: class 0 pointer at the transmitter %0.0f ns after the first byte in, head eligible after up to %0d cycles, residence %0.1f ns",
             to_pointer, idle_latency, idle_residence);

    // A full ring is 34 frames, the held one and 33 to discard
    aged_allowed = 1;
    run_cycles   = 4 * (1024 / 30 - 1);
    phases       = '{-24, 0, run_cycles / 4, run_cycles / 2, 3 * run_cycles / 4};
    foreach (phases[i]) discard_run(phases[i], idle_latency, to_pointer, worst, slowest);
    aged_allowed = 0;
    mac_held     = 0;
    rb_write(n3_block() + 32'h10 + 8*3, 32'd200);
    $display("    largest class 0 residence %0.1f ns, slowest class 0 head %0d cycles (idle port %0d)",
             worst, slowest, idle_latency);

    check_empty("discard runs");
    counts = '{default: 0};
    counts[DROP_AGED]  = -1;
    counts[DROP_QUEUE] = reason_tally[DROP_QUEUE];
    check_drops("discard runs", counts);
    clear_drops();
    $display("    %0d checks", passed + failed - checks);
  endtask

  // ==========================================================================
  // Transmit reports across resets
  // ==========================================================================
  // A transmit or core reset is asserted 0 to REPORT_OFFSETS clk_tx cycles
  // after the MAC takes the last byte of a frame (sent report) or the first
  // byte of a lower-class frame or reply (wire report), at four points of
  // the cycle. The two clocks drift against each other, so these points meet
  // clk_core at changing phases. After the reset a class 1 frame is sent and
  // a class 0 frame is admitted while it is on the wire.
  localparam bit [47:0] REPORT_DA         = DA_BASE + 544;
  localparam int        REPORT_VID        = 1800;
  localparam int        REPORT_SESSION    = 192;
  localparam int        REPORT_OFFSETS    = 32;
  localparam int        REPORT_PHASES     = 4;
  localparam int        RESET_TX_CYCLES   = 80;
  localparam int        RESET_CORE_CYCLES = 58;

  // Both resets last 640 ns, as the reset controller issues them
  task automatic report_reset(bit core);
    if (core) begin
      rst_core = 1'b1;
      core_generation++;
      counted_frames.delete();
      lookup_jobs.delete();
      session_jobs.delete();
      meter_jobs.delete();
      meter_requests  = 0;
      metered_frames  = 0;
      forwarded_count = 0;
      for (int r = 0; r < 16; r++) reason_tally[r] = 0;
      wire_frames = 0;
      wire_total  = 0;
      sent_void   = {sent_void, sent_due};
      wire_void   = {wire_void, wire_due, wire_optional};
      sent_due.delete();
      wire_due.delete();
      wire_optional.delete();
    end else begin
      rst_tx = 1'b1;
      wire_optional = {wire_optional, wire_due};
      wire_due.delete();
    end
    for (int c = 0; c < 4; c++) expected[c].delete();
    expected_replies.delete();

    if (core) repeat (RESET_CORE_CYCLES) @(negedge clk_core);
    else      repeat (RESET_TX_CYCLES) @(negedge clk_tx);
    rst_core = 1'b0;
    rst_tx   = 1'b0;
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

  task automatic report_traffic(string step);
    Frame longer = make_frame(REPORT_DA, REPORT_VID, 4, 200);
    Frame class0 = make_frame(REPORT_DA + 2, REPORT_VID, 7, 64);
    int   started;
    bit   seen;
    idle(300);
    started = frames_started;
    send(longer);
    wait_wire(0, started, seen);
    send(class0);
    idle(4_000);
    check(longer.verdict == 0 && class0.verdict == 0 && expected[0].size() + expected[1].size() == 0,
          $sformatf("%s: frames after the reset, verdicts %0d and %0d, %0d not sent", step,
                    longer.verdict, class0.verdict, expected[0].size() + expected[1].size()));

    // Counters against the wire, and no report lost
    check_sent(step);
    check(sent_due.size() == 0,
          $sformatf("%s: sent reports lost (bytes: %0s)", step, listed(sent_due)));
    check(wire_due.size() == 0,
          $sformatf("%s: wire reports lost (bytes: %0s)", step, listed(wire_due)));
    sent_due.delete();
    wire_due.delete();
    sent_void.delete();
    wire_void.delete();
    wire_optional.delete();
  endtask

  task automatic sent_step(bit core, int offset, realtime phase);
    Frame  ahead  = make_frame(REPORT_DA, REPORT_VID, 4, 160);
    Frame  behind = make_frame(REPORT_DA, REPORT_VID, 4, 100);
    string step   = $sformatf("%0s reset %0d cycles and %0.0f ns after a last byte",
                              core ? "core" : "transmit", offset, phase);
    int    ended  = frames_ended;
    bit    seen;
    report_step = step;
    send(ahead);
    fork
      send(behind);
    join_none
    wait_wire(1, ended, seen);
    check(seen, $sformatf("%s: no frame ended", step));
    #(TX_PERIOD * offset + phase - 0.1);
    report_reset(core);
    report_traffic(step);
  endtask

  task automatic wire_step(bit core, int offset, realtime phase, bit reply);
    string step    = $sformatf("%0s reset %0d cycles and %0.0f ns after the first byte of a %0s",
                               core ? "core" : "transmit", offset, phase, reply ? "reply" : "frame");
    int    started = frames_started;
    bit    accepted;
    bit    seen;
    report_step = step;
    if (reply) begin
      put_reply(make_reply(), accepted);
      check(accepted, $sformatf("%s: reply finds a free slot", step));
    end else begin
      send(make_frame(REPORT_DA + 1, REPORT_VID, 2, 240));
    end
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
    install(REPORT_DA, REPORT_VID, 4, 190, 190, 1, 190, 0);
    install(REPORT_DA + 1, REPORT_VID, 2, 191, 191, 2, 191, 0);
    install(REPORT_DA + 2, REPORT_VID, 7, REPORT_SESSION, REPORT_SESSION, 0, REPORT_SESSION, 0);
    class0_peer = peer_mac_of(REPORT_SESSION);
    idle(2_000);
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
          wire_step(core, offset, 1.0 + 2.0 * phase, phase % 2);
          steps++;
        end

    reports_on = 0;
    $display("    %0d resets, %0d sent and %0d wire reports taken, %0d class 0 admissions behind lower-class frames, least wire_free margin %0d byte times",
             steps, sent_reports, wire_reports, wire_checked, wire_margin);
    close_queue_drops("transmit reports");
    $display("    %0d checks", passed + failed - checks);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    #100;
    check(!rx_ready && !tx_valid && !reply_ready && ul_hold, "ports closed in reset");
    rst_tx = 1'b0;
    #20;
    @(negedge clk_core);
    rst_core = 1'b0;
    rst_card = 1'b0;

    // Register access from the first cycle after reset, held until the
    // counter clear sweep lets it through
    configure();

    lane_registers();
    minimum_and_maximum();
    yellow_threshold();
    alternating();
    shedding();
    mixed_overload();
    class0_bursts();
    class0_behind_class0();
    transmit_reset();
    core_reset();
    age_discard();
    aged_head_at_free();
    aged_overload();
    late_verdict();
    class0_arrival_sweep();
    class0_lag_sweep();
    lower_line_rate();
    reply_order();
    replies_under_load();
    reply_reset();
    class0_behind_discards();
    transmit_reports();

    $display("class 0 last word to first byte: at least %0.1f ns", latency_least);
    show_wire_times();
    show_report_margin();
    $display("%0d passed, %0d failed", passed, failed);
    lane_exit(failed != 0 ? 1 : 0);
  end

  initial begin
    #50ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    lane_exit(1);
  end

endmodule
