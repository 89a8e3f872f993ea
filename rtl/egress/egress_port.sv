// ============================================================================
// egress_port.sv : class rings, reply queue and transmitter of one port
// ============================================================================

module egress_port
  import dl_lane_pkg::*;
#(
  parameter int SKIP_BYTES = 2,
  parameter bit REPLIES    = 1'b0
) (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        clk_tx,
  input  logic        rst_tx,
  output logic        egress_rst_core,
  output logic [1:0]  epoch,

  // ring and descriptor writes, clk_core
  input  logic        ring_we,
  input  logic [11:0] ring_addr,
  input  logic [31:0] ring_data,
  input  logic        desc_we,
  input  logic [8:0]  desc_addr,
  input  descriptor_t desc_data,
  input  logic [7:0]  desc_write_pointer [4],
  output logic [7:0]  desc_read_pointer [4],
  output logic [10:0] read_pointer [4],

  // scheduling inputs and reports, clk_core
  input  logic        class0_hold,
  input  logic [15:0] now_us,
  input  logic [15:0] now_bt,
  input  logic [15:0] age_limit_us,
  output logic [2:0]  aged_count,
  output logic [15:0] wire_free,
  output logic        wire_started,
  output logic [15:0] wire_start,
  output logic [15:0] wire_end,
  output logic [1:0]  wire_starts,
  output logic        sent_valid,
  output logic [10:0] sent_bytes,

  // reply frames, clk_core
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
  // Resets
  // --------------------------------------------------------------------------
  // The buffer is shared by both clocks, so a reset of either domain clears
  // the pointers on both sides. Frames in flight at that moment are marked
  // stale by the epoch and dropped as queue drops. The clk_core side takes
  // this reset only as data, so rst_tx reaches it through a synchronizer and
  // changes it at a clk_core edge, while rst_core, which clears every sampler
  // as well, sets it at once.
  logic egress_rst_tx;
  logic egress_rst_core_last;

  sync_2ff #(.RESET_VALUE(1'b1)) reset_core (
    .clk (clk_core), .rst (rst_core), .d (rst_tx), .q (egress_rst_core)
  );

  reset_sync reset_tx (
    .clk (clk_tx), .rst_in (rst_tx || rst_core), .rst_out (egress_rst_tx)
  );

  // The clk_tx side of the transmit reports takes only the core reset, so a
  // report made before a transmit reset is still delivered, and both ends of
  // its crossing are reset together.
  logic report_rst_tx;

  reset_sync reset_report (
    .clk (clk_tx), .rst_in (rst_core), .rst_out (report_rst_tx)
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
  // Ring and descriptor RAM
  // --------------------------------------------------------------------------
  logic        ring_re;
  logic [11:0] ring_raddr;
  logic [31:0] ring_rdata;
  logic        desc_re;
  logic [8:0]  desc_raddr;
  descriptor_t desc_rdata;

  dl_ram #(.WIDTH(32), .DEPTH(4096)) ring_ram (
    .clk_write     (clk_core),
    .write_enable  (ring_we),
    .write_address (ring_addr),
    .write_data    (ring_data),
    .clk_read      (clk_tx),
    .read_enable   (ring_re),
    .read_address  (ring_raddr),
    .read_data     (ring_rdata)
  );

  dl_ram #(.WIDTH($bits(descriptor_t)), .DEPTH(512)) desc_ram (
    .clk_write     (clk_core),
    .write_enable  (desc_we),
    .write_address (desc_addr),
    .write_data    (desc_data),
    .clk_read      (clk_tx),
    .read_enable   (desc_re),
    .read_address  (desc_raddr),
    .read_data     (desc_rdata)
  );

  // --------------------------------------------------------------------------
  // Pointer and time crossings
  // --------------------------------------------------------------------------
  logic [7:0]  desc_write_gray [4];
  logic [7:0]  desc_write_gray_tx [4];
  logic [7:0]  desc_write_pointer_tx [4];
  logic [7:0]  desc_read_pointer_tx [4];
  logic [7:0]  desc_read_gray [4];
  logic [7:0]  desc_read_gray_core [4];
  logic [10:0] read_pointer_tx [4];
  logic [10:0] read_gray [4];
  logic [10:0] read_gray_core [4];
  logic [15:0] now_us_gray;
  logic [15:0] now_us_gray_tx;
  logic [15:0] now_us_tx;
  logic        class0_hold_tx;

  for (genvar c = 0; c < 4; c++) begin : g_cross
    always_ff @(posedge clk_core or posedge rst_core) begin
      if (rst_core) begin
        desc_write_gray[c]   <= '0;
        desc_read_pointer[c] <= '0;
        read_pointer[c]      <= '0;
      end else if (egress_rst_core) begin
        desc_write_gray[c]   <= '0;
        desc_read_pointer[c] <= '0;
        read_pointer[c]      <= '0;
      end else begin
        desc_write_gray[c]   <= 8'(to_gray({8'd0, desc_write_pointer[c]}));
        desc_read_pointer[c] <= 8'(from_gray({8'd0, desc_read_gray_core[c]}));
        read_pointer[c]      <= 11'(from_gray({5'd0, read_gray_core[c]}));
      end
    end

    always_ff @(posedge clk_tx or posedge egress_rst_tx) begin
      if (egress_rst_tx) begin
        desc_read_gray[c]        <= '0;
        read_gray[c]             <= '0;
        desc_write_pointer_tx[c] <= '0;
      end else begin
        desc_read_gray[c]        <= 8'(to_gray({8'd0, desc_read_pointer_tx[c]}));
        read_gray[c]             <= 11'(to_gray({5'd0, read_pointer_tx[c]}));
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

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) now_us_gray <= '0;
    else          now_us_gray <= to_gray(now_us);

  sync_2ff #(.WIDTH(16)) sync_now (
    .clk (clk_tx), .rst (egress_rst_tx), .d (now_us_gray), .q (now_us_gray_tx)
  );

  always_ff @(posedge clk_tx or posedge egress_rst_tx)
    if (egress_rst_tx) now_us_tx <= '0;
    else               now_us_tx <= from_gray(now_us_gray_tx);

  sync_2ff #(.WIDTH(1)) sync_hold (
    .clk (clk_tx), .rst (egress_rst_tx), .d (class0_hold), .q (class0_hold_tx)
  );

  // --------------------------------------------------------------------------
  // Age limit, sent again after every egress reset
  // --------------------------------------------------------------------------
  logic [15:0] age_limit_tx;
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

  // --------------------------------------------------------------------------
  // Aged discards
  // --------------------------------------------------------------------------
  logic [3:0] aged_toggle;
  logic [3:0] aged_toggle_core;
  logic [3:0] aged_toggle_late;
  logic [3:0] aged_toggle_last;

  sync_2ff #(.WIDTH(4)) sync_aged (
    .clk (clk_core), .rst (rst_core), .d (aged_toggle), .q (aged_toggle_core)
  );

  // The toggles are compared one stage after the synchronizer, so the
  // clearing of a toggle by rst_tx is never counted before egress_rst_core,
  // which crosses the same two stages, has stopped the count.
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      aged_toggle_late <= '0;
      aged_toggle_last <= '0;
      aged_count       <= '0;
    end else if (egress_rst_core) begin
      aged_toggle_late <= aged_toggle_core;
      aged_toggle_last <= '0;
      aged_count       <= '0;
    end else begin
      aged_toggle_late <= aged_toggle_core;
      aged_toggle_last <= aged_toggle_late;
      aged_count       <= 3'(aged_toggle_late[0] ^ aged_toggle_last[0]) +
                          3'(aged_toggle_late[1] ^ aged_toggle_last[1]) +
                          3'(aged_toggle_late[2] ^ aged_toggle_last[2]) +
                          3'(aged_toggle_late[3] ^ aged_toggle_last[3]);
    end
  end

  // --------------------------------------------------------------------------
  // Wire occupancy
  // --------------------------------------------------------------------------
  // The transmitter reports the bytes left of each frame and reply as the
  // MAC starts it. The report counts the bytes from the third on and is made
  // as the first goes out. The now_bt that takes it lies 3.8 to 6.2 byte
  // times after that byte, from the crossing and the step of the time base.
  // WIRE_TAIL adds the first two bytes, the FCS and the gap, and WIRE_LEAD
  // the preamble, each less 3 byte times, so that wire_start and wire_end
  // are never early and at most 3.2 byte times late. The report also carries
  // the MAC's start count with this frame. wire_free is the end of the last
  // lower-class frame or reply.
  localparam int WIRE_TAIL = 2 + 4 + 12 - 3;
  localparam int WIRE_LEAD = 8 + 3;

  logic        wire_report;
  logic        wire_lower;
  logic [10:0] wire_length;
  logic [1:0]  wire_starts_tx;
  logic        wire_arrived;
  logic        wire_lower_core;
  logic [10:0] wire_rest_core;
  logic [1:0]  wire_starts_core;
  logic [15:0] wire_end_now;

  report_sync #(.WIDTH(14)) sync_wire (
    .src_clk    (clk_tx),
    .src_rst    (report_rst_tx),
    .src_report (wire_report),
    .src_value  ({wire_lower, wire_starts_tx, wire_length}),
    .dst_clk    (clk_core),
    .dst_rst    (rst_core),
    .dst_valid  (wire_arrived),
    .dst_value  ({wire_lower_core, wire_starts_core, wire_rest_core})
  );

  assign wire_end_now = now_bt + {5'd0, wire_rest_core} + 16'(WIRE_TAIL);

  // An old end is kept well behind the clock, not pulled up to it, so that
  // it never counts as a wait for a frame still in commit, and never looks
  // ahead after the 16-bit count wraps.
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      wire_free <= '0;
    else if (wire_arrived && wire_lower_core)
      wire_free <= wire_end_now;
    else if ($signed(now_bt - wire_free) > 16'sd16384)
      wire_free <= now_bt - 16'd16384;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) wire_started <= 1'b0;
    else          wire_started <= wire_arrived;

  always_ff @(posedge clk_core) begin
    wire_start  <= now_bt - 16'(WIRE_LEAD);
    wire_end    <= wire_end_now;
    wire_starts <= wire_starts_core;
  end

  // --------------------------------------------------------------------------
  // Transmit counting
  // --------------------------------------------------------------------------
  // Each report crossing holds one report. Frames end at least 84 clk_tx
  // cycles apart, also across a domain reset of 640 ns, and the handshake
  // takes the next report at most 14 cycles after the last.
  logic        sent_done;
  logic [10:0] sent_length;

  report_sync #(.WIDTH(11)) sync_sent (
    .src_clk    (clk_tx),
    .src_rst    (report_rst_tx),
    .src_report (sent_done),
    .src_value  (sent_length),
    .dst_clk    (clk_core),
    .dst_rst    (rst_core),
    .dst_valid  (sent_valid),
    .dst_value  (sent_bytes)
  );

  // --------------------------------------------------------------------------
  // Reply queue
  // --------------------------------------------------------------------------
  logic        reply_pending;
  logic        reply_done;
  logic        reply_re;
  logic [3:0]  reply_raddr;
  logic [31:0] reply_rdata;

  if (REPLIES) begin : g_replies
    logic [1:0] slot_write;
    logic [1:0] slot_write_next;
    logic [1:0] slot_write_gray;
    logic [1:0] slot_write_gray_tx;
    logic [1:0] slot_write_tx;
    logic [1:0] slot_read;
    logic [1:0] slot_read_next;
    logic [1:0] slot_read_gray;
    logic [1:0] slot_read_gray_core;
    logic [1:0] slot_read_core;
    logic [3:0] write_word;
    logic       reply_take;
    logic       reply_open;
    logic       discarding;
    logic       discard_next;

    // Slot writes, clk_core
    // A reply cut by an egress reset has its remaining words taken and
    // dropped, so the next reply starts at its own first word.
    assign reply_take      = reply_valid && reply_ready;
    assign reply_open      = reply_take ? !reply_last : write_word != '0;
    assign discard_next    = discarding ? !(reply_take && reply_last) : reply_open;
    assign slot_write_next = slot_write + 2'(reply_take && reply_last && !discarding);

    always_ff @(posedge clk_core or posedge rst_core) begin
      if (rst_core) begin
        slot_write      <= '0;
        slot_write_gray <= '0;
        slot_read_core  <= '0;
        write_word      <= '0;
        discarding      <= 1'b0;
        reply_ready     <= 1'b0;
      end else if (egress_rst_core) begin
        slot_write      <= '0;
        slot_write_gray <= '0;
        slot_read_core  <= '0;
        write_word      <= '0;
        discarding      <= discard_next;
        reply_ready     <= 1'b0;
      end else begin
        slot_write      <= slot_write_next;
        slot_write_gray <= slot_write_next ^ {1'b0, slot_write_next[1]};
        slot_read_core  <= slot_read_gray_core ^ {1'b0, slot_read_gray_core[1]};
        discarding      <= discarding && discard_next;
        if (reply_take) write_word <= reply_last ? 4'd0 : write_word + 1'b1;
        reply_ready     <= (discarding && discard_next) ||
                           2'(slot_write_next - slot_read_core) != 2'd2;
      end
    end

    dl_ram #(.WIDTH(32), .DEPTH(32)) reply_ram (
      .clk_write     (clk_core),
      .write_enable  (reply_take && !discarding),
      .write_address ({slot_write[0], write_word}),
      .write_data    (reply_data),
      .clk_read      (clk_tx),
      .read_enable   (reply_re),
      .read_address  ({slot_read[0], reply_raddr}),
      .read_data     (reply_rdata)
    );

    // Slot counts cross as two-bit Gray codes
    sync_2ff #(.WIDTH(2)) sync_reply_write (
      .clk (clk_tx), .rst (egress_rst_tx), .d (slot_write_gray), .q (slot_write_gray_tx)
    );

    sync_2ff #(.WIDTH(2)) sync_reply_read (
      .clk (clk_core), .rst (rst_core), .d (slot_read_gray), .q (slot_read_gray_core)
    );

    // Slot reads, clk_tx
    assign slot_write_tx  = slot_write_gray_tx ^ {1'b0, slot_write_gray_tx[1]};
    assign slot_read_next = slot_read + 1'b1;
    assign reply_pending  = slot_write_tx != slot_read;

    always_ff @(posedge clk_tx or posedge egress_rst_tx) begin
      if (egress_rst_tx) begin
        slot_read      <= '0;
        slot_read_gray <= '0;
      end else if (reply_done) begin
        slot_read      <= slot_read_next;
        slot_read_gray <= slot_read_next ^ {1'b0, slot_read_next[1]};
      end
    end
  end else begin : g_no_replies
    logic unused_replies;

    assign reply_ready    = 1'b0;
    assign reply_pending  = 1'b0;
    assign reply_rdata    = '0;
    assign unused_replies = ^{reply_valid, reply_data, reply_last, reply_done, reply_re, reply_raddr};
  end

  // --------------------------------------------------------------------------
  // Transmitter
  // --------------------------------------------------------------------------
  dl_tx #(.SKIP_BYTES(SKIP_BYTES), .REPLIES(REPLIES)) transmit (
    .clk                (clk_tx),
    .rst                (egress_rst_tx),
    .desc_write_pointer (desc_write_pointer_tx),
    .desc_read_pointer  (desc_read_pointer_tx),
    .desc_re            (desc_re),
    .desc_raddr         (desc_raddr),
    .desc_rdata         (desc_rdata),
    .ring_re            (ring_re),
    .ring_raddr         (ring_raddr),
    .ring_rdata         (ring_rdata),
    .read_pointer       (read_pointer_tx),
    .reply_pending      (reply_pending),
    .reply_done         (reply_done),
    .reply_re           (reply_re),
    .reply_raddr        (reply_raddr),
    .reply_rdata        (reply_rdata),
    .now_us             (now_us_tx),
    .age_limit          (age_limit_tx),
    .class0_hold        (class0_hold_tx),
    .aged_toggle        (aged_toggle),
    .wire_report        (wire_report),
    .wire_lower         (wire_lower),
    .wire_length        (wire_length),
    .wire_starts        (wire_starts_tx),
    .sent_done          (sent_done),
    .sent_length        (sent_length),
    .tx_valid           (tx_valid),
    .tx_data            (tx_data),
    .tx_last            (tx_last),
    .tx_ready           (tx_ready),
    .tx_starts          (tx_starts)
  );

endmodule
