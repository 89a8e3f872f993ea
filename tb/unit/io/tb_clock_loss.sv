// ============================================================================
// tb_clock_loss.sv : receive clock loss and recovery unit test
// ============================================================================

`timescale 1ns / 1ps

module tb_clock_loss;

  `include "eth_frames.svh"

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  logic clk_core = 1'b0;
  logic rst_core = 1'b0;
  logic rst_card = 1'b0;

  always #(500.0 / 90.0) clk_core = !clk_core;

  initial begin
    #5;
    rst_core = 1'b1;
    rst_card = 1'b1;
  end

  logic                rxc, rx_ctl, rx_valid, lost, present, loss_event;
  logic [3:0]          rxd;
  upf_pkg::lane_word_t rx_word;
  logic [2:0]          reg_index = '0;
  logic [31:0]         reg_rdata;

  rgmii_source phy (.rxc(rxc), .rx_ctl(rx_ctl), .rxd(rxd));

  rx_port dut (
    .rxc           (rxc),
    .rx_ctl        (rx_ctl),
    .rxd           (rxd),
    .rst_card      (rst_card),
    .rst_rx_request(rst_card),
    .peer_starts_gray(2'b00),
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .flush_request (1'b0),
    .rx_valid      (rx_valid),
    .rx_word       (rx_word),
    .rx_ready      (1'b1),
    .lost          (lost),
    .present       (present),
    .loss_event    (loss_event),
    .activity      (),
    .reg_write     (1'b0),
    .reg_index     (reg_index),
    .reg_rdata     (reg_rdata)
  );

  // --------------------------------------------------------------------------
  // Collection
  // --------------------------------------------------------------------------
  frame_t good[$];
  int     errored = 0;
  int     orphan_words = 0;
  frame_t partial;
  bit     open_frame = 1'b0;

  always @(posedge clk_core) begin
    if (rx_valid) begin
      if (rx_word.sop) begin
        partial    = {};
        open_frame = 1'b1;
      end else if (!open_frame) begin
        orphan_words++;
      end
      if (rx_word.err) begin
        errored++;
        open_frame = 1'b0;
      end else begin
        for (int b = 0; b < (rx_word.eop ? 4 - int'(rx_word.mty) : 4); b++)
          partial.push_back(rx_word.data[31 - 8*b -: 8]);
        if (rx_word.eop) begin
          good.push_back(partial);
          open_frame = 1'b0;
        end
      end
    end
  end

  task automatic read_counter(input int index, output logic [31:0] value);
    @(negedge clk_core);
    reg_index = 3'(index);
    @(negedge clk_core);
    value = reg_rdata;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    realtime stopped, seen, restarted;
    int      before_reset;
    logic [31:0] value;
    frame_t frame;

    #100;
    rst_card = 1'b0;
    rst_core = 1'b0;
    phy.idle(20);

    // Reception before the loss
    phy.send(with_fcs(make_frame(100, 1)));
    phy.idle(4);
    repeat (10) @(posedge clk_core);
    check(good.size() == 1 && good[0] == make_frame(100, 1), "frame before the loss");

    // Stop RXC in the middle of a frame, RX_DV high
    frame = with_fcs(make_frame(200, 2));
    repeat (7) phy.put(8'h55, 1'b1, 1'b0);
    for (int i = 0; i < 80; i++) phy.put(i == 0 ? 8'hD5 : frame[i - 1], 1'b1, 1'b0);
    phy.running = 1'b0;
    stopped = $realtime;
    wait (lost);
    seen = $realtime;
    check(seen - stopped > 1900.0 && seen - stopped < 2200.0,
          $sformatf("loss seen %0.0f ns after the last edge", seen - stopped));

    repeat (10) @(posedge clk_core);
    check(errored == 1, $sformatf("cut frame closed with an error end (%0d errored)", errored));
    check(!open_frame, "no frame left open on the lane");
    read_counter(5, value);
    check(value == 32'd1, $sformatf("CLOCK_LOSS count %0d", value));
    read_counter(6, value);
    check(value[0] == 1'b1, "RX_STATUS shows the clock lost");
    check(!present, "clock not present while stopped");

    // Restart with the PHY still inside the cut frame, then idle
    #5us;
    phy.running = 1'b1;
    restarted = $realtime;
    for (int i = 80; i < frame.size(); i++) phy.put(frame[i], 1'b1, 1'b0);
    phy.idle(12);

    // Frames sent while the domain is still held are not delivered
    phy.send(with_fcs(make_frame(64, 3)));
    wait (!lost);
    check($realtime - restarted > 99_900.0 && $realtime - restarted < 101_000.0,
          $sformatf("recovery %0.0f ns after restart", $realtime - restarted));
    check(good.size() == 1, $sformatf("nothing delivered while held (%0d good)", good.size()));

    // Reception resumes at the next SFD
    phy.idle(4);
    phy.send(with_fcs(make_frame(300, 4)));
    phy.send(with_fcs(make_frame(60, 5)));
    phy.idle(8);
    repeat (20) @(posedge clk_core);
    check(good.size() == 3, $sformatf("%0d good frames after recovery, expected 3", good.size()));
    if (good.size() == 3) begin
      check(good[1] == make_frame(300, 4), "first frame after recovery");
      check(good[2] == make_frame(60, 5), "second frame after recovery");
    end
    check(orphan_words == 0, $sformatf("%0d words outside a frame", orphan_words));
    read_counter(6, value);
    check(value[0] == 1'b0, "RX_STATUS clear after recovery");

    // Core reset alone in the middle of a frame, then reception resumes
    fork
      phy.send(with_fcs(make_frame(400, 6)));
      begin
        #1us;
        @(negedge clk_core) rst_core = 1'b1;
        before_reset = good.size();
        #200;
        @(negedge clk_core) rst_core = 1'b0;
      end
    join
    phy.send(with_fcs(make_frame(80, 7)));
    phy.idle(8);
    repeat (20) @(posedge clk_core);
    check(good.size() == before_reset + 1 && good[good.size() - 1] == make_frame(80, 7),
          $sformatf("only the next frame after a core reset (%0d new)", good.size() - before_reset));
    check(orphan_words == 0, $sformatf("%0d words outside a frame after the core reset", orphan_words));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_clock_loss failed");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "tb_clock_loss timed out");
  end

endmodule
