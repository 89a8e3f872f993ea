// ============================================================================
// dl_tx.sv : egress scheduler and transmit byte stream
// ============================================================================

module dl_tx
  import dl_lane_pkg::*;
#(
  parameter int SKIP_BYTES = 2,
  parameter bit REPLIES    = 1'b0
) (
  input  logic          clk,
  input  logic          rst,

  input  logic [7:0]    desc_write_pointer [4],
  output logic [7:0]    desc_read_pointer [4],
  output logic          desc_re,
  output logic [8:0]    desc_raddr,
  input  descriptor_t   desc_rdata,

  output logic          ring_re,
  output logic [11:0]   ring_raddr,
  input  logic [31:0]   ring_rdata,
  output logic [10:0]   read_pointer [4],

  input  logic          reply_pending,
  output logic          reply_done,
  output logic          reply_re,
  output logic [3:0]    reply_raddr,
  input  logic [31:0]   reply_rdata,

  input  logic [15:0]   now_us,
  input  logic [15:0]   age_limit,
  input  logic          class0_hold,
  output logic [3:0]    aged_toggle,
  output logic          wire_report,
  output logic          wire_lower,
  output logic [10:0]   wire_length,
  output logic [1:0]    wire_starts,
  output logic          sent_done,
  output logic [10:0]   sent_length,

  output logic          tx_valid,
  output logic [7:0]    tx_data,
  output logic          tx_last,
  input  logic          tx_ready,
  input  logic [1:0]    tx_starts
);

  // --------------------------------------------------------------------------
  // Queue heads
  // --------------------------------------------------------------------------
  logic [9:0]  head_start [4];
  logic [8:0]  head_words [4];
  logic [10:0] head_length [4];
  logic [15:0] head_stamp [4];
  logic [3:0]  head_valid;
  logic [3:0]  head_send;
  logic [3:0]  head_checked;
  logic [3:0]  aged;
  logic [15:0] deadline;
  logic [3:0]  nonempty;
  logic [3:0]  dropping;
  logic [3:0]  load_want;
  logic [1:0]  load_next;
  logic        load_pending;
  logic [1:0]  load_class;
  logic [1:0]  load_select;

  // The class to load is picked a cycle ahead from registered state, so
  // that the RAM address and enable come from registers. A head discarded
  // in this cycle counts as free, which keeps a run of discards at one load
  // every four cycles. The classes loaded in this cycle and in the one
  // before are left out until their pointer and head flag catch up.
  for (genvar c = 0; c < 4; c++) begin : g_queue
    always_ff @(posedge clk or posedge rst)
      if (rst) nonempty[c] <= 1'b0;
      else     nonempty[c] <= desc_read_pointer[c] != desc_write_pointer[c];

    assign load_want[c] = nonempty[c] && (!head_valid[c] || dropping[c]) &&
                          !(desc_re && load_select == 2'(c)) &&
                          !(load_pending && load_class == 2'(c));
  end

  // Priority pick, class 0 first
  assign load_next[1] = !load_want[0] && !load_want[1];
  assign load_next[0] = !load_want[0] && (load_want[1] || !load_want[2]);

  assign desc_raddr = {load_select, desc_read_pointer[load_select][6:0]};

  // --------------------------------------------------------------------------
  // Selection and discards
  // --------------------------------------------------------------------------
  logic        busy;
  logic [1:0]  tx_class;
  logic [3:0]  sending;
  logic [10:0] release_pending [4];
  logic [10:0] release_deferred [4];
  logic [10:0] skipped [4];
  logic [3:0]  eligible;
  logic        block_lower;
  logic        start;
  logic [1:0]  start_class;
  logic        launch;
  logic [1:0]  launch_class;
  logic [3:0]  discard;
  logic [3:0]  pickable;
  logic        skip_start;
  logic [1:0]  skip_class;
  logic        skip_add;
  logic [1:0]  skip_which;
  logic [8:0]  skip_words;
  logic [3:0]  release_word;
  logic        reply_eligible;
  logic        reply_pickable;
  logic        reply_start;
  logic        tx_reply;
  logic        lower_free;
  logic        lower_open;
  logic        last_taken;
  logic [3:0]  age_kept;
  logic [3:0]  aged_now;

  // Lower classes wait while a class 0 frame is anywhere between its class
  // decision and its queue head, so they never start ahead of it.
  assign block_lower = class0_hold || nonempty[0] || head_valid[0] ||
                       (load_pending && load_class == 2'd0);

  // Eligibility is registered. A head consumed in one cycle is never picked
  // in the next because the pick sets busy. An eligible head always has its
  // send flag, so the only discard it can meet is its age, and the pick is
  // masked by the current age. Without that mask a head aging in that cycle
  // was sent, counted AGED and had its words released twice.
  // A class also discards while it sends, so that a sendable head is ready
  // when the frame on the wire ends. A lower class also waits for
  // lower_free, so it never commits a frame that would then wait for the MAC.
  // A head that is ready as the last byte is taken is not judged for age
  // again until that wait is over, so that it is still sent if it ages
  // meanwhile and the load of the head behind it opens no gap on the wire.
  for (genvar c = 0; c < 4; c++) begin : g_select
    assign aged_now[c] = aged[c] && !age_kept[c];

    always_ff @(posedge clk or posedge rst)
      if (rst) eligible[c] <= 1'b0;
      else     eligible[c] <= head_checked[c] && head_send[c] && !aged_now[c] &&
                              (c == 0 || (!block_lower && lower_free)) &&
                              !(start && start_class == 2'(c));
    assign discard[c]  = head_checked[c] && (!head_send[c] || aged_now[c]);
    assign pickable[c] = eligible[c] && !aged_now[c];
  end

  // A reply goes after class 0 and ahead of class 1. Its slot is freed as
  // its last byte is taken, so the pick is masked by the current slot count
  // and never repeats the reply just sent.
  always_ff @(posedge clk or posedge rst)
    if (rst) reply_eligible <= 1'b0;
    else     reply_eligible <= REPLIES && reply_pending && !block_lower && !reply_start;
  assign reply_pickable = reply_eligible && reply_pending;

  for (genvar c = 0; c < 4; c++) begin : g_skipped
    assign skipped[c] = (skip_add && skip_which == 2'(c)) ? {2'd0, skip_words} : 11'd0;
  end

  always_comb begin
    start_class = 2'd0;
    for (int c = 3; c >= 0; c--)
      if (pickable[c]) start_class = 2'(c);
    skip_class = 2'd0;
    for (int c = 3; c >= 0; c--)
      if (discard[c]) skip_class = 2'(c);
  end

  assign reply_start = !busy && reply_pickable && !pickable[0];
  assign start       = !busy && |pickable && !reply_start;
  assign skip_start = |discard;

  for (genvar c = 0; c < 4; c++) begin : g_dropping
    assign dropping[c] = skip_start && skip_class == 2'(c);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      desc_re      <= 1'b0;
      load_select  <= '0;
      load_pending <= 1'b0;
      load_class   <= '0;
      head_valid   <= '0;
      head_send    <= '0;
      head_checked <= '0;
      aged         <= '0;
      deadline     <= '0;
      aged_toggle  <= '0;
      skip_add     <= 1'b0;
      skip_which   <= '0;
      skip_words   <= '0;
      for (int c = 0; c < 4; c++) begin
        head_start[c]        <= '0;
        head_words[c]        <= '0;
        head_length[c]       <= '0;
        head_stamp[c]        <= '0;
        release_pending[c]   <= '0;
        release_deferred[c]  <= '0;
        desc_read_pointer[c] <= '0;
        read_pointer[c]      <= '0;
      end
    end else begin
      // Head loads
      desc_re      <= |load_want;
      load_select  <= load_next;
      load_pending <= desc_re;
      load_class   <= load_select;
      if (desc_re)
        desc_read_pointer[load_select] <= desc_read_pointer[load_select] + 1'b1;

      // Ages are compared against a registered deadline, which is exact while
      // every head is examined within 32 ms of its stamp.
      deadline <= now_us - age_limit;
      for (int c = 0; c < 4; c++) begin
        aged[c]         <= $signed(deadline - head_stamp[c]) > 0;
        head_checked[c] <= head_valid[c];
      end

      if (load_pending) begin
        head_start[load_class]   <= desc_rdata.start;
        head_words[load_class]   <= desc_rdata.words;
        head_length[load_class]  <= desc_rdata.length;
        head_send[load_class]    <= desc_rdata.send;
        head_stamp[load_class]   <= desc_rdata.stamp;
        head_valid[load_class]   <= 1'b1;
        head_checked[load_class] <= 1'b0;
      end

      // Freed words return one per cycle, so the Gray copy of the read
      // pointer never changes by more than one bit. Release may lag the
      // transmitter and the discards, which only holds space a little longer.
      // Released words are counted, not addressed, so the words of a frame
      // discarded while its class sends are held back until the frame on the
      // wire has ended. Released earlier, they would free that frame's tail.
      // Every discard passes through the held count, which keeps one adder
      // on each path.
      skip_add   <= skip_start;
      skip_which <= skip_class;
      skip_words <= head_words[skip_class];
      for (int c = 0; c < 4; c++) begin
        release_pending[c] <= release_pending[c] - {10'd0, release_pending[c] != '0} +
                              {10'd0, release_word[c]} + (sending[c] ? 11'd0 : release_deferred[c]);
        release_deferred[c] <= (sending[c] ? release_deferred[c] : 11'd0) + skipped[c];
        if (release_pending[c] != '0)
          read_pointer[c] <= read_pointer[c] + 1'b1;
      end

      if (skip_start) begin
        head_valid[skip_class]   <= 1'b0;
        head_checked[skip_class] <= 1'b0;
      end
      for (int c = 0; c < 4; c++)
        if (skip_start && skip_class == 2'(c) && head_send[c])
          aged_toggle[c] <= ~aged_toggle[c];

      if (start) begin
        head_valid[start_class]   <= 1'b0;
        head_checked[start_class] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word fetch and byte stream
  // --------------------------------------------------------------------------
  logic [10:0] bytes_left;
  logic [9:0]  fetch_pointer;
  logic [8:0]  fetch_left;
  logic        inflight;
  logic [31:0] prefetch [4];
  logic [31:0] reply_prefetch [4];
  logic [1:0]  prefetch_write;
  logic [1:0]  prefetch_read;
  logic [2:0]  prefetch_count;
  logic [2:0]  slots_used;
  logic        fetch_more;
  logic        started;
  logic        final_byte;
  logic [1:0]  byte_index;
  logic        accept;
  logic        word_done;
  logic [31:0] current;
  logic [1:0]  lead_bytes;
  logic        launch_reply;
  logic        measure;
  logic [10:0] frame_bytes;
  logic [6:0]  settle_load;
  logic [6:0]  settle;

  localparam int SETTLE_CYCLES = 16 - 6 - 3;

  assign ring_re     = fetch_more && !slots_used[2] && !tx_reply;
  assign ring_raddr  = {tx_class, fetch_pointer};
  assign reply_re    = fetch_more && !slots_used[2] && tx_reply;
  assign reply_raddr = fetch_pointer[3:0];
  assign reply_done  = accept && tx_last && tx_reply;

  assign current   = tx_reply ? reply_prefetch[prefetch_read] : prefetch[prefetch_read];
  assign tx_valid  = started && prefetch_count != '0;
  assign tx_data   = current[8*(3-int'(byte_index)) +: 8];
  assign tx_last   = final_byte;
  assign accept    = tx_valid && tx_ready;
  assign word_done = accept && (byte_index == 2'd3 || tx_last);

  for (genvar c = 0; c < 4; c++) begin : g_release
    always_ff @(posedge clk or posedge rst)
      if (rst) release_word[c] <= 1'b0;
      else     release_word[c] <= word_done && tx_class == 2'(c) && !tx_reply;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy           <= 1'b0;
      tx_class       <= '0;
      sending        <= '0;
      launch         <= 1'b0;
      launch_class   <= '0;
      launch_reply   <= 1'b0;
      measure        <= 1'b0;
      tx_reply       <= 1'b0;
      frame_bytes    <= '0;
      settle_load    <= '0;
      settle         <= '0;
      lower_free     <= 1'b0;
      lower_open     <= 1'b0;
      last_taken     <= 1'b0;
      age_kept       <= '0;
      bytes_left     <= '0;
      fetch_pointer  <= '0;
      fetch_left     <= '0;
      inflight       <= 1'b0;
      prefetch_write <= '0;
      prefetch_read  <= '0;
      prefetch_count <= '0;
      slots_used     <= '0;
      fetch_more     <= 1'b0;
      started        <= 1'b0;
      final_byte     <= 1'b0;
      byte_index     <= '0;
      lead_bytes     <= '0;
      wire_report    <= 1'b0;
    end else begin
      inflight   <= ring_re || reply_re;
      slots_used <= slots_used + {2'd0, ring_re || reply_re} - {2'd0, word_done};
      if (ring_re || reply_re) begin
        fetch_pointer <= fetch_pointer + 1'b1;
        fetch_left    <= fetch_left - 1'b1;
        fetch_more    <= fetch_left != 9'd1;
      end
      if (inflight) prefetch_write <= prefetch_write + 1'b1;
      if (word_done) prefetch_read <= prefetch_read + 1'b1;
      prefetch_count <= prefetch_count + {2'd0, inflight} - {2'd0, word_done};

      // The frame is picked in one cycle and its fields are loaded in the
      // next, from a registered class.
      launch       <= start;
      launch_reply <= reply_start;
      if (start) begin
        busy         <= 1'b1;
        sending      <= 4'b0001 << start_class;
        tx_class     <= start_class;
        tx_reply     <= 1'b0;
        launch_class <= start_class;
      end
      if (reply_start) begin
        busy     <= 1'b1;
        sending  <= '0;
        tx_reply <= 1'b1;
      end
      if (launch) begin
        lead_bytes    <= '0;
        final_byte    <= 1'b0;
        bytes_left    <= head_length[launch_class];
        fetch_pointer <= head_start[launch_class];
        fetch_left    <= head_words[launch_class];
        fetch_more    <= 1'b1;
      end
      if (launch_reply) begin
        lead_bytes    <= '0;
        final_byte    <= 1'b0;
        bytes_left    <= 11'(MIN_LENGTH);
        fetch_pointer <= '0;
        fetch_left    <= 9'(MIN_LENGTH / 4);
        fetch_more    <= 1'b1;
      end

      // Bytes on the wire, taken from the length in the cycle after launch,
      // which is before the first byte is sent
      measure <= launch || launch_reply;
      if (measure) begin
        frame_bytes <= (bytes_left < 11'(MIN_LENGTH) ? 11'(MIN_LENGTH) : bytes_left) + 11'd4;
        settle_load <= (bytes_left < 11'(MIN_LENGTH) ? 7'(11'(MIN_LENGTH) - bytes_left) : 7'd0) +
                       7'(SETTLE_CYCLES);
      end

      // Lower-class start window
      // A lower-class frame is picked no earlier than it can go straight on
      // to the wire, so that a class 0 hold arriving while the MAC pads, sends
      // the FCS and waits out the gap still stops it. The MAC wants the next
      // first byte in its register slice 16 cycles after the last byte and
      // its padding. A pick puts it there 6 cycles later, and the count,
      // lower_free and eligible take three more.
      if (accept && tx_last) settle <= settle_load;
      else if (settle != '0) settle <= settle - 1'b1;
      lower_free <= !busy && settle == '0;
      lower_open <= lower_free;
      last_taken <= accept && tx_last;
      for (int c = 1; c < 4; c++)
        age_kept[c] <= (last_taken ? !aged[c] : age_kept[c]) && head_checked[c] &&
                       !lower_open && !start && !reply_start;

      if (busy && !started && (prefetch_count >= 3'd2 || (fetch_left == '0 && prefetch_count != '0))) begin
        started    <= 1'b1;
        byte_index <= tx_reply ? 2'd0 : 2'(SKIP_BYTES);
      end

      // Wire report of every frame and reply
      // The register slice before the MAC holds two bytes, so the third byte
      // is taken as the MAC sends the first. The bytes left from there time
      // the end of the frame for the class 0 admission. A frame under 60
      // bytes is counted with the padding that the MAC adds.
      wire_report <= 1'b0;
      if (accept && lead_bytes != 2'd3) begin
        lead_bytes <= lead_bytes + 1'b1;
        if (lead_bytes == 2'd2)
          wire_report <= 1'b1;
      end

      if (accept) begin
        bytes_left <= bytes_left - 1'b1;
        final_byte <= bytes_left == 11'd2;
        byte_index <= byte_index + 1'b1;
        if (tx_last) begin
          busy    <= 1'b0;
          sending <= '0;
          started <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Report lengths
  // --------------------------------------------------------------------------
  // A frame counts as sent in the cycle in which its last byte is taken.
  // The lengths are valid with their report and have no reset, because the
  // egress can take a report at the edge where a transmit reset starts, and
  // a length cleared by that reset would cross with it.
  assign sent_done = accept && tx_last;

  always_ff @(posedge clk) begin
    sent_length <= frame_bytes;
    wire_length <= bytes_left > 11'd58 ? bytes_left : 11'd58;
    wire_lower  <= tx_class != 2'd0 || tx_reply;
    wire_starts <= tx_starts;
  end

  // Reply words have prefetch slots of their own, so that no select sits
  // between the ring RAM's unregistered output and its slot.
  always_ff @(posedge clk)
    if (inflight) begin
      prefetch[prefetch_write]       <= ring_rdata;
      reply_prefetch[prefetch_write] <= reply_rdata;
    end

endmodule
