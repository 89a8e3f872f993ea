// ============================================================================
// tb_rgmii_tx.sv : transmit MAC unit test
// ============================================================================

`timescale 1ns / 1ps

module tb_rgmii_tx;

  `include "eth_frames.svh"

  int passed = 0;
  int failed = 0;

  logic       clk_tx = 1'b0;
  logic       rst_tx = 1'b1;
  logic       tx_valid = 1'b0;
  logic [7:0] tx_data = '0;
  logic       tx_last = 1'b0;
  logic       tx_ready;
  logic [1:0] starts, starts_gray;
  wire        txc, tx_ctl;
  wire  [3:0] txd;

  always #4.0 clk_tx = !clk_tx;

  rgmii_tx dut (
    .clk_tx  (clk_tx),
    .rst_tx  (rst_tx),
    .tx_valid(tx_valid),
    .tx_data (tx_data),
    .tx_last (tx_last),
    .tx_ready(tx_ready),
    .starts  (starts),
    .starts_gray(starts_gray),
    .txc     (txc),
    .tx_ctl  (tx_ctl),
    .txd     (txd)
  );

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // --------------------------------------------------------------------------
  // PHY side: sample 2 ns after each TXC edge, as the PHY's transmit delay does
  // --------------------------------------------------------------------------
  frame_t wire_frames[$];
  int     gaps[$];
  frame_t current;
  logic [3:0] low;
  bit     low_en, in_frame;
  int     idle = 1000;
  int     control_errors = 0;

  always @(posedge txc) begin
    #2.0;
    low    = txd;
    low_en = tx_ctl;
  end

  always @(negedge txc) begin
    #2.0;
    if (low_en) begin
      if (!in_frame) begin
        gaps.push_back(idle);
        leads.push_back($realtime - count_at);
        current = {};
      end
      in_frame = 1'b1;
      current.push_back({txd, low});
      if (tx_ctl != 1'b1) control_errors++;
    end else begin
      if (in_frame) wire_frames.push_back(current);
      if (in_frame) idle = 0;
      in_frame = 1'b0;
      idle++;
    end
  end

  // --------------------------------------------------------------------------
  // Start count against the first preamble byte
  // --------------------------------------------------------------------------
  realtime count_at = 0;
  realtime leads[$];
  int      count_steps = 0;

  always @(starts) begin
    if (!rst_tx) begin
      count_steps++;
      count_at = $realtime;
    end
  end


  always @(posedge clk_tx)
    if (starts_gray != {starts[1], ^starts})
      check(1'b0, $sformatf("start count %0d with Gray code %b", starts, starts_gray));

  // --------------------------------------------------------------------------
  // Byte stream
  // --------------------------------------------------------------------------
  task automatic send(input frame_t bytes, input int stall_at = -1);
    int index = 0;
    @(negedge clk_tx);
    tx_valid = 1'b1;
    tx_data  = bytes[0];
    tx_last  = bytes.size() == 1;
    while (index < bytes.size()) begin
      @(posedge clk_tx);
      if (tx_ready && tx_valid) index++;
      @(negedge clk_tx);
      if (index == stall_at) begin
        tx_valid = 1'b0;
        break;
      end
      if (index < bytes.size()) begin
        tx_data = bytes[index];
        tx_last = index == bytes.size() - 1;
      end else begin
        tx_valid = 1'b0;
        tx_last  = 1'b0;
      end
    end
    tx_valid = 1'b0;
  endtask

  function automatic frame_t expected_wire(input frame_t bytes);
    frame_t padded = bytes;
    frame_t result;
    while (padded.size() < 60) padded.push_back(8'h00);
    repeat (7) result.push_back(8'h55);
    result.push_back(8'hD5);
    foreach (padded[i]) result.push_back(padded[i]);
    padded = with_fcs(padded);
    for (int i = padded.size() - 4; i < padded.size(); i++) result.push_back(padded[i]);
    return result;
  endfunction

  int lengths[9] = '{1, 20, 59, 60, 61, 64, 100, 1514, 1518};

  initial begin
    repeat (5) @(posedge clk_tx);
    rst_tx = 1'b0;
    repeat (5) @(posedge clk_tx);

    // Frames back to back, so every gap is the minimum
    foreach (lengths[i]) send(make_frame(lengths[i], i));
    repeat (40) @(posedge clk_tx);

    check(wire_frames.size() == $size(lengths),
          $sformatf("%0d frames on the wire, expected %0d", wire_frames.size(), $size(lengths)));
    foreach (lengths[i]) begin
      frame_t got;
      if (wire_frames.size() == 0) break;
      got = wire_frames.pop_front();
      check(got == expected_wire(make_frame(lengths[i], i)),
            $sformatf("frame of %0d bytes: %0d bytes on the wire, expected %0d", lengths[i],
                      got.size(), expected_wire(make_frame(lengths[i], i)).size()));
      if (i > 0 && i < gaps.size()) check(gaps[i] == 12, $sformatf("gap before frame %0d is %0d bytes", i, gaps[i]));
    end

    // Stream stalls inside a frame: the FCS must be wrong
    send(make_frame(100, 50), 70);
    repeat (120) @(posedge clk_tx);
    if (wire_frames.size() == 1) begin
      frame_t got = wire_frames.pop_front();
      frame_t body;
      frame_t good;
      for (int i = 8; i < got.size(); i++) body.push_back(got[i]);
      for (int i = 0; i < body.size() - 4; i++) good.push_back(body[i]);
      good = with_fcs(good);
      check(good != body, "stalled frame ends with a bad FCS");
    end else begin
      check(1'b0, "stalled frame not seen");
    end

    // One step of the count a frame, a fixed time ahead of its preamble
    check(count_steps == $size(lengths) + 1 && starts == 2'($size(lengths) + 1),
          $sformatf("start count stepped %0d times to %0d for %0d frames", count_steps, starts,
                    $size(lengths) + 1));
    foreach (leads[i])
      check(leads[i] == leads[0], $sformatf("frame %0d: count stepped %0.1f ns before the first preamble byte was seen, frame 0 %0.1f ns",
                                            i, leads[i], leads[0]));
    $display("start count steps %0.1f ns before the PHY side sees the first preamble byte", leads[0]);

    check(control_errors == 0, $sformatf("%0d bytes with TX_CTL low in the second half", control_errors));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_rgmii_tx failed");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "tb_rgmii_tx timed out");
  end

endmodule
