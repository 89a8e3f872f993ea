// ============================================================================
// tb_rx_port.sv : receive MAC and FIFO unit test
// ============================================================================

`timescale 1ns / 1ps

module tb_rx_port;

  `include "eth_frames.svh"
  `include "fcs_forge.svh"

  typedef struct {
    frame_t     bytes;
    bit         err;
    logic [3:0] reason;
    logic [1:0] starts;
  } result_t;

  int passed = 0;
  int failed = 0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk_core = 1'b0;
  logic rst_core = 1'b0;
  logic rst_card = 1'b0;

  // Asynchronous resets need an edge, whatever the flops power up with
  initial begin
    #5;
    rst_core = 1'b1;
    rst_card = 1'b1;
  end

  always #(500.0 / 90.0) clk_core = !clk_core;

  // --------------------------------------------------------------------------
  // Two ports, one fast and one slow by 100 ppm
  // --------------------------------------------------------------------------
  localparam real FAST_NS = 8.0 * (1.0 - 100e-6);
  localparam real SLOW_NS = 8.0 * (1.0 + 100e-6);

  logic [1:0]          rxc, rx_ctl, rx_valid, rx_ready, lost, present;
  logic [3:0]          rxd [2];
  upf_pkg::lane_word_t rx_word [2];
  logic [2:0]          reg_index = '0;
  logic [31:0]         reg_rdata [2];
  logic [1:0]          rx_reset = '0;
  logic [1:0]          flush_meta = '0;
  logic [1:0]          flush = '0;
  logic [1:0]          peer_gray = '0;

  // The host's receive reset reaches the read side through two flip-flops
  // on clk_core, as in the card
  always @(posedge clk_core) {flush, flush_meta} <= {flush_meta, rx_reset};

  rgmii_source #(.PERIOD_NS(FAST_NS)) fast (.rxc(rxc[0]), .rx_ctl(rx_ctl[0]), .rxd(rxd[0]));
  rgmii_source #(.PERIOD_NS(SLOW_NS)) slow (.rxc(rxc[1]), .rx_ctl(rx_ctl[1]), .rxd(rxd[1]));

  for (genvar p = 0; p < 2; p++) begin : g_port
    rx_port dut (
      .rxc           (rxc[p]),
      .rx_ctl        (rx_ctl[p]),
      .rxd           (rxd[p]),
      .rst_card      (rst_card),
      .rst_rx_request(rst_card | rx_reset[p]),
      .peer_starts_gray(peer_gray),
      .clk_core      (clk_core),
      .rst_core      (rst_core),
      .flush_request (flush[p]),
      .rx_valid      (rx_valid[p]),
      .rx_word       (rx_word[p]),
      .rx_ready      (rx_ready[p]),
      .lost          (lost[p]),
      .present       (present[p]),
      .loss_event    (),
      .activity      (),
      .reg_write     (1'b0),
      .reg_index     (reg_index),
      .reg_rdata     (reg_rdata[p])
    );
  end

  // --------------------------------------------------------------------------
  // Collection, with the reader stalled at random
  // --------------------------------------------------------------------------
  result_t received [2][$];
  frame_t  partial [2];

  always @(posedge clk_core) begin
    for (int p = 0; p < 2; p++) begin
      if (rx_valid[p] && rx_ready[p]) begin
        if (rx_word[p].sop) partial[p] = {};
        if (rx_word[p].err) begin
          received[p].push_back('{partial[p], 1'b1, rx_word[p].data[3:0], rx_word[p].starts});
        end else begin
          for (int b = 0; b < 4 - int'(rx_word[p].mty) || (!rx_word[p].eop && b < 4); b++) begin
            partial[p].push_back(rx_word[p].data[31 - 8*b -: 8]);
          end
          if (rx_word[p].eop) received[p].push_back('{partial[p], 1'b0, 4'd0, rx_word[p].starts});
        end
      end
    end
    rx_ready <= 2'($urandom);
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  task automatic expect_frame(input int p, input frame_t bytes, input string what);
    result_t got;
    wait (received[p].size() > 0);
    got = received[p].pop_front();
    check(!got.err && got.bytes == bytes,
          $sformatf("%s on port %0d: err %0d, %0d bytes, expected %0d", what, p, got.err,
                    got.bytes.size(), bytes.size()));
  endtask

  task automatic expect_error(input int p, input logic [3:0] reason, input string what);
    result_t got;
    wait (received[p].size() > 0);
    got = received[p].pop_front();
    check(got.err && got.reason == reason,
          $sformatf("%s on port %0d: err %0d reason %0d, expected reason %0d", what, p,
                    got.err, got.reason, reason));
  endtask

  task automatic send(input int p, input frame_t bytes, input int error_at = -1,
                      input int preamble = 7, input int lead_error_at = -1);
    if (p == 0) fast.send(bytes, error_at, preamble, lead_error_at);
    else        slow.send(bytes, error_at, preamble, lead_error_at);
  endtask

  function automatic int bytes_put(input int p);
    return (p == 0) ? fast.bytes_put : slow.bytes_put;
  endfunction

  task automatic idle(input int p, input int count);
    if (p == 0) fast.idle(count);
    else        slow.idle(count);
  endtask

  task automatic wait_bytes(input int p, input int count);
    if (p == 0) wait (fast.bytes_put >= count);
    else        wait (slow.bytes_put >= count);
  endtask

  task automatic read_counter(input int p, input int index, output logic [31:0] value);
    @(negedge clk_core);
    reg_index = 3'(index);
    @(negedge clk_core);
    value = reg_rdata[p];
  endtask

  // --------------------------------------------------------------------------
  // Sequence per port
  // --------------------------------------------------------------------------
  task automatic run_port(input int p);
    frame_t frame, bad;
    int     good_frames = 0;
    longint good_bytes = 0;
    int     lengths[8] = '{60, 61, 62, 63, 64, 100, 1514, 1596};
    logic [31:0] value;

    // Good frames of every tail length
    foreach (lengths[i]) begin
      int length;
      length = lengths[i];
      frame = make_frame(length, i + p);
      send(p, with_fcs(frame));
      expect_frame(p, frame, $sformatf("good frame of %0d bytes", length));
      good_frames++;
      good_bytes += length + 4;
    end

    // FCS error
    bad = with_fcs(make_frame(80, 3));
    bad[20] ^= 8'h01;
    send(p, bad);
    expect_error(p, 4'd1, "FCS error");

    // rx_er inside the frame
    send(p, with_fcs(make_frame(90, 4)), 30);
    expect_error(p, 4'd1, "rx_er");

    // Runt
    send(p, with_fcs(make_frame(36, 5)));
    expect_error(p, 4'd2, "runt of 40 bytes");

    // Giant, cut at 1600 bytes
    send(p, with_fcs(make_frame(1700, 6)));
    expect_error(p, 4'd1, "giant of 1704 bytes");

    // Back-to-back minimum frames against a stalling reader
    for (int n = 0; n < 40; n++) send(p, with_fcs(make_frame(60, 100 + n)));
    for (int n = 0; n < 40; n++) expect_frame(p, make_frame(60, 100 + n), "burst frame");
    good_frames += 40;
    good_bytes  += 40 * 64;

    // Counters
    repeat (20) @(posedge clk_core);
    read_counter(p, 0, value);
    check(value == 32'(good_frames), $sformatf("RX_FRAMES %0d, expected %0d", value, good_frames));
    read_counter(p, 1, value);
    check(value == 32'(good_bytes), $sformatf("RX_BYTES %0d, expected %0d", value, good_bytes));
    read_counter(p, 2, value);
    check(value == 32'd3, $sformatf("RX_ERRORS %0d, expected 3", value));
    read_counter(p, 3, value);
    check(value == 32'd1, $sformatf("RX_RUNTS %0d, expected 1", value));
  endtask

  // --------------------------------------------------------------------------
  // RX_ER in the preamble or on the SFD
  // --------------------------------------------------------------------------
  task automatic lead_errors(input int p);
    int          preambles[3] = '{7, 3, 7};
    int          error_at[3]  = '{3, 1, 7};
    logic [31:0] frames_before, errors_before, value;
    frame_t      frame;

    read_counter(p, 0, frames_before);
    read_counter(p, 2, errors_before);
    foreach (preambles[i]) begin
      send(p, with_fcs(make_frame(70, 20 + i)), -1, preambles[i], error_at[i]);
      expect_error(p, 4'd1, $sformatf("rx_er on lead byte %0d of %0d", error_at[i] + 1,
                                      preambles[i] + 1));
    end
    frame = make_frame(64, 23);
    send(p, with_fcs(frame));
    expect_frame(p, frame, "good frame after the lead errors");

    repeat (20) @(posedge clk_core);
    read_counter(p, 0, value);
    check(value == frames_before + 1,
          $sformatf("RX_FRAMES rose by %0d over the lead errors, 1 good frame sent", value - frames_before));
    read_counter(p, 2, value);
    check(value == errors_before + 3,
          $sformatf("RX_ERRORS rose by %0d over the lead errors, 3 expected", value - errors_before));
  endtask

  // --------------------------------------------------------------------------
  // Receive reset ending inside a frame
  // --------------------------------------------------------------------------
  // The outer frame holds seven 0x55 bytes, an SFD and a whole inner frame up
  // to its own end, and four bytes ahead of them are chosen so that the outer
  // FCS is also the FCS of the inner frame. A MAC that leaves reset on the
  // run and takes it as a preamble delivers the inner frame as good.
  localparam int CUT_HEAD     = 120;
  localparam int CUT_RUN_AT   = CUT_HEAD + 4;
  localparam int CUT_ATTEMPTS = 20;
  localparam int RESET_BYTES  = 80;

  // The MAC's first byte after its reset is the one put two bytes before the
  // release, held in the input cell and the byte register
  localparam int INPUT_BYTES  = 2;

  int release_at [2] = '{-1, -1};

  // Everything received up to a good frame sent behind the case
  task automatic collect_until_good(input int p, input frame_t good, output int errors,
                                    output frame_t others[$]);
    result_t got;
    errors = 0;
    others = {};
    send(p, with_fcs(good));
    forever begin
      wait (received[p].size() > 0);
      got = received[p].pop_front();
      if (got.err) errors++;
      else if (got.bytes == good) break;
      else others.push_back(got.bytes);
    end
  endtask

  function automatic frame_t nested_frame(input int head, input frame_t inner, input int seed);
    frame_t outer = make_frame(head + 4, seed);
    repeat (7) outer.push_back(8'h55);
    outer.push_back(8'hD5);
    foreach (inner[i]) outer.push_back(inner[i]);
    forge_fcs(outer, head, reference_fcs(inner));
    return outer;
  endfunction

  for (genvar p = 0; p < 2; p++) begin : g_release
    always @(negedge g_port[p].dut.rst_rx) release_at[p] = bytes_put(p);
  end

  task automatic reset_inside(input int p);
    frame_t      inner, outer;
    logic [31:0] frames_before, errors_before, value;
    int          on_run = 0, earliest = 1 << 30, latest = -1;

    inner = make_frame(60, 40);
    outer = nested_frame(CUT_HEAD, inner, 41);
    check(reference_fcs(outer) == reference_fcs(inner), "outer FCS forged to the inner frame's");
    outer = with_fcs(outer);

    read_counter(p, 0, frames_before);
    read_counter(p, 2, errors_before);
    for (int k = 0; k < CUT_ATTEMPTS; k++) begin
      int base = bytes_put(p) + 8;
      int cut_errors;
      int position;
      frame_t others[$];

      // Releases swept from ahead of the run to past the inner SFD
      fork
        send(p, outer);
        begin
          wait_bytes(p, base + CUT_RUN_AT - 6 + k - RESET_BYTES);
          rx_reset[p] = 1'b1;
          wait_bytes(p, base + CUT_RUN_AT - 6 + k);
          rx_reset[p] = 1'b0;
        end
      join
      position = release_at[p] - base - INPUT_BYTES;
      if (position >= CUT_RUN_AT && position < CUT_RUN_AT + 8) on_run++;
      if (position < earliest) earliest = position;
      if (position > latest) latest = position;

      collect_until_good(p, make_frame(64, 60 + k), cut_errors, others);
      foreach (others[i]) begin
        check(1'b0, $sformatf("port %0d resuming at byte %0d gave a frame of %0d bytes that was not sent",
                              p, position, others[i].size()));
      end
      check(cut_errors <= 1, $sformatf("port %0d resuming at byte %0d gave %0d errored ends", p,
                                       position, cut_errors));
    end

    $display("port %0d: first byte after the receive reset from %0d to %0d, %0d times on the run at %0d to %0d",
             p, earliest, latest, on_run, CUT_RUN_AT, CUT_RUN_AT + 7);
    check(on_run == 8, $sformatf("port %0d resumed on %0d of the 8 run bytes", p, on_run));
    repeat (20) @(posedge clk_core);
    read_counter(p, 0, value);
    check(value == frames_before + CUT_ATTEMPTS,
          $sformatf("RX_FRAMES rose by %0d over the cut frames, %0d good frames sent",
                    value - frames_before, CUT_ATTEMPTS));
    read_counter(p, 2, value);
    check(value <= errors_before + CUT_ATTEMPTS,
          $sformatf("RX_ERRORS rose by %0d over %0d cut frames", value - errors_before, CUT_ATTEMPTS));
  endtask

  // --------------------------------------------------------------------------
  // Receive reset ending at the rise of RX_DV
  // --------------------------------------------------------------------------
  localparam int EDGE_PHASES = 3;

  task automatic reset_at_carrier(input int p, input bit nested);
    frame_t      frame;
    logic [31:0] frames_before, errors_before, value;
    string       kind;
    int          on_phase = 0;

    kind = nested ? "frame with a run" : "plain frame";
    for (int phase = -EDGE_PHASES; phase <= EDGE_PHASES; phase++) begin
      bit     taken = phase <= 0;
      int     rise, position, errors;
      int     copies = 0;
      string  name;
      frame_t others[$];

      frame = nested ? nested_frame(CUT_HEAD, make_frame(60, 40), 42 + phase) : make_frame(100, 50 + phase);
      read_counter(p, 0, frames_before);
      read_counter(p, 2, errors_before);

      // Release as the byte that the MAC takes first has been put, because
      // the two synchronizer edges match the two input register stages
      rise = bytes_put(p) + RESET_BYTES;
      rx_reset[p] = 1'b1;
      fork
        begin
          idle(p, RESET_BYTES);
          send(p, with_fcs(frame));
        end
        begin
          wait_bytes(p, rise + phase + 1);
          rx_reset[p] = 1'b0;
        end
      join
      position = release_at[p] - INPUT_BYTES - rise;
      if (position == phase) on_phase++;
      name = $sformatf("port %0d, %s, first byte %0d from the carrier", p, kind, position);

      // Frame and errored ends
      collect_until_good(p, make_frame(64, 90 + phase), errors, others);
      foreach (others[i]) begin
        if (others[i] == frame) copies++;
        else check(1'b0, $sformatf("%s: %0d-byte frame that was not sent", name, others[i].size()));
      end
      if (taken) begin
        check(copies == 1 && errors == 0,
              $sformatf("%s: %0d copies and %0d errored ends, expected 1 and 0", name, copies, errors));
      end else begin
        check(copies == 0 && errors <= 1,
              $sformatf("%s: %0d copies and %0d errored ends, expected 0 and at most 1", name, copies, errors));
      end

      // Counters
      repeat (20) @(posedge clk_core);
      read_counter(p, 0, value);
      check(value == frames_before + 1 + 32'(taken),
            $sformatf("%s: RX_FRAMES rose by %0d, expected %0d", name, value - frames_before, 1 + int'(taken)));
      read_counter(p, 2, value);
      check(value == errors_before + 32'(errors),
            $sformatf("%s: RX_ERRORS rose by %0d, %0d errored ends seen", name, value - errors_before, errors));
    end

    check(on_phase == 2 * EDGE_PHASES + 1,
          $sformatf("port %0d, %s: %0d of %0d releases on their phase", p, kind, on_phase, 2 * EDGE_PHASES + 1));
  endtask

  // --------------------------------------------------------------------------
  // Start count stamp
  // --------------------------------------------------------------------------
  // The count is changed at a set time from the last FCS byte put on RXD,
  // swept in quarter bytes, and the stamp of the frame's last word must
  // turn from the new count to the old one exactly once.
  localparam int STAMP_BYTES = 200;

  function automatic logic [1:0] gray(input int count);
    logic [1:0] binary = 2'(count);
    return {binary[1], ^binary};
  endfunction

  task automatic start_stamps(input int p);
    real     period = (p == 0) ? FAST_NS : SLOW_NS;
    int      count  = 0;
    int      last_new = -1000;
    int      first_old = 1000;
    result_t got;

    // Count held over the frame
    for (int k = 0; k < 5; k++) begin
      count++;
      peer_gray = gray(count);
      idle(p, 4);
      send(p, with_fcs(make_frame(60, 70 + k)));
      wait (received[p].size() > 0);
      got = received[p].pop_front();
      check(!got.err && got.starts == 2'(count),
            $sformatf("port %0d: stamp %0d with the count held at %0d", p, got.starts, count % 4));
    end

    // Count changed near the last byte
    for (int quarter = -24; quarter <= 16; quarter++) begin
      int base = bytes_put(p);
      int total = 8 + STAMP_BYTES + 4;
      fork
        send(p, with_fcs(make_frame(STAMP_BYTES, 80)));
        begin
          wait_bytes(p, base + total - 8);
          #((8.0 + quarter / 4.0) * period);
          count++;
          peer_gray = gray(count);
        end
      join
      wait (received[p].size() > 0);
      got = received[p].pop_front();
      check(!got.err, $sformatf("port %0d: frame of the stamp sweep received", p));
      if (got.starts == 2'(count)) last_new = quarter;
      else if (got.starts == 2'(count - 1) && quarter < first_old) first_old = quarter;
      else if (got.starts != 2'(count - 1))
        check(1'b0, $sformatf("port %0d: stamp %0d for counts %0d and %0d", p, got.starts,
                              (count - 1) % 4, count % 4));
    end
    $display("port %0d: the count is stamped when it changes up to %0.2f byte times after the last byte is put, not from %0.2f",
             p, last_new / 4.0, first_old / 4.0);
    check(last_new < first_old && first_old - last_new == 1,
          $sformatf("port %0d: stamps of the sweep change more than once (new up to %0d, old from %0d quarters)",
                    p, last_new, first_old));
  endtask

  initial begin
    repeat (10) @(posedge clk_core);
    rst_card = 1'b0;
    rst_core = 1'b0;
    repeat (20) @(posedge clk_core);
    fast.idle(4);

    // Counter reads share one index, so the ports run one after the other
    run_port(0);
    run_port(1);
    for (int p = 0; p < 2; p++) lead_errors(p);
    for (int p = 0; p < 2; p++) start_stamps(p);
    for (int p = 0; p < 2; p++) reset_inside(p);
    for (int p = 0; p < 2; p++) begin
      reset_at_carrier(p, 1'b0);
      reset_at_carrier(p, 1'b1);
    end

    check(received[0].size() == 0 && received[1].size() == 0, "no stray frames");
    check(lost == 2'b00, "no clock loss reported");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_rx_port failed");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb_rx_port timed out");
  end

endmodule
