// ============================================================================
// rgmii_phy.sv : gigabit RGMII PHY model with drifting receive clock
// ============================================================================

`timescale 1ns / 1fs

module rgmii_phy
  import tb_frame_pkg::*;
#(
  parameter int    PORT         = 0,
  parameter real   START_NS     = 1.0,
  parameter real   DATA_LEAD_NS = 2.0,
  parameter real   TX_DELAY_NS  = 2.0,
  parameter bit    INBAND       = 1
) (
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl,
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl
);

  // --------------------------------------------------------------------------
  // Controls
  // --------------------------------------------------------------------------
  string   NAME         = (PORT < 4) ? $sformatf("n6_%0d", PORT) : $sformatf("n3_%0d", PORT - 4);
  real     ppm          = 0.0;
  real     data_lead_ns = DATA_LEAD_NS;
  bit      clock_on     = 1;
  bit      stop_pending = 0;
  bit      verbose      = 0;

  tb_frame send_queue[$];
  tb_frame received[$];

  int      sent_frames     = 0;
  int      received_frames = 0;
  int      errors          = 0;
  tb_frame current;

  // While set, a frame ended with the complement of its FCS is taken as cut
  // by a reset of the card's transmit side and dropped without an error.
  bit      accept_cut      = 0;
  bit      accept_truncated = 0;
  int      cut_frames      = 0;

  function automatic void set_ppm(real value);
    if (value > 100.0 || value < -100.0)
      $fatal(1, "%s: drift %f ppm outside +-100", NAME, value);
    ppm = value;
  endfunction

  function automatic void send(tb_frame frame);
    send_queue.push_back(frame);
  endfunction

  // Stops after the current byte; a frame in progress is cut off and marked aborted
  task automatic stop_clock();
    stop_pending = 1;
    wait (!clock_on);
  endtask

  function automatic void start_clock();
    stop_pending = 0;
    clock_on     = 1;
  endfunction

  task automatic next_received(output tb_frame frame);
    wait (received.size() > 0);
    frame = received.pop_front();
  endtask

  function automatic int backlog();
    return send_queue.size() + (current != null);
  endfunction

  function automatic void report(string text);
    errors++;
    $display("[%0t] ERROR %s: %s", $realtime, NAME, text);
  endfunction

  // --------------------------------------------------------------------------
  // Receive side of the PHY (drives the card)
  // --------------------------------------------------------------------------
  localparam logic [3:0] IDLE_NIBBLE = INBAND ? 4'b1101 : 4'b0000;

  bytes_t wire_bytes;
  int     wire_index = 0;
  int     idle_bytes = 12;

  function automatic void load_next();
    current = send_queue.pop_front();
    wire_bytes.delete();
    repeat (current.preamble) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (current.data[i]) wire_bytes.push_back(current.data[i]);
    begin
      logic [31:0] fcs = crc32(current.data);
      if (current.bad_fcs) fcs = fcs ^ 32'h0000_0100;
      for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8*i +: 8]);
    end
    wire_index = 0;
  endfunction

  initial begin
    real half;
    logic [7:0] value;
    logic       valid, fault;
    int         first_data;

    rxc    = 0;
    rxd    = IDLE_NIBBLE;
    rx_ctl = 0;
    #(START_NS);

    forever begin
      if (stop_pending) begin
        if (current != null) begin
          current.aborted = 1;
          current = null;
          idle_bytes = 0;
        end
        clock_on = 0;
        rxc      = 0;
        rx_ctl   = 0;
        rxd      = IDLE_NIBBLE;
        wait (clock_on);
      end

      half = 4.0 * (1.0 + ppm * 1.0e-6);

      if (current == null && send_queue.size() > 0 && idle_bytes >= send_queue[0].gap)
        load_next();

      if (current != null) begin
        first_data = current.preamble + 1;
        value = wire_bytes[wire_index];
        valid = 1;
        fault = ((current.rx_er_at >= 0) && (wire_index - first_data == current.rx_er_at)) ||
                wire_index == current.lead_er_at;
        if (wire_index == first_data) current.t_first = $realtime + data_lead_ns;
      end else begin
        value = {IDLE_NIBBLE, IDLE_NIBBLE};
        valid = 0;
        fault = 0;
      end

      // Rising edge, low nibble and RX_DV
      rxd    = value[3:0];
      rx_ctl = valid;
      if (data_lead_ns > 0.0) #(data_lead_ns);
      rxc = 1;
      #(half - data_lead_ns);

      // Falling edge, high nibble and RX_DV xor RX_ER
      rxd    = value[7:4];
      rx_ctl = valid ^ fault;
      if (data_lead_ns > 0.0) #(data_lead_ns);
      rxc = 0;

      if (current != null) begin
        wire_index++;
        if (wire_index == wire_bytes.size()) begin
          current.t_last = $realtime;
          sent_frames++;
          if (verbose) $display("[%0t] %s sent %s", $realtime, NAME, current.describe());
          current    = null;
          idle_bytes = 0;
        end
      end else if (idle_bytes < 1000000) begin
        idle_bytes++;
      end
      #(half - data_lead_ns);
    end
  end

  // --------------------------------------------------------------------------
  // Transmit side of the PHY (samples the card)
  // --------------------------------------------------------------------------
  // The PHY adds its own transmit delay, so each nibble is taken TX_DELAY_NS
  // after the TXC edge that the card launched it with.
  logic [3:0] low_nibble;
  logic       enable_rise;
  realtime    rise_time;
  realtime    last_rise = 0;
  bit         in_frame  = 0;
  bit         frame_fault;
  bit         seen_frame = 0;
  int         gap_bytes  = 0;
  bytes_t     tx_bytes;
  realtime    tx_first;
  realtime    tx_final;

  always @(posedge txc) begin
    realtime edge_time;
    edge_time = $realtime;
    if (in_frame && last_rise > 0 && (edge_time - last_rise < 7.9 || edge_time - last_rise > 8.1))
      report($sformatf("TXC period %0.3f ns inside a frame", edge_time - last_rise));
    last_rise = edge_time;
    #(TX_DELAY_NS);
    low_nibble  = txd;
    enable_rise = tx_ctl;
    rise_time   = edge_time;
  end

  always @(negedge txc) begin
    logic [7:0] value;
    logic       enable, fault;
    #(TX_DELAY_NS);
    value  = {txd, low_nibble};
    enable = enable_rise;
    fault  = enable_rise ^ tx_ctl;
    take_byte(value, enable, fault, rise_time);
  end

  task automatic take_byte(logic [7:0] value, logic enable, logic fault, realtime edge_time);
    if ($isunknown({enable, fault}) || (enable === 1'b1 && $isunknown(value))) begin
      if (in_frame || enable !== 1'b0) report("unknown level on TXD or TX_CTL");
      return;
    end

    if (enable) begin
      if (!in_frame) begin
        in_frame    = 1;
        frame_fault = 0;
        tx_bytes.delete();
        if (seen_frame && gap_bytes < 12)
          report($sformatf("gap of %0d bytes ahead of a frame", gap_bytes));
      end
      if (fault) frame_fault = 1;
      if (tx_bytes.size() == 8) tx_first = edge_time;
      tx_final = edge_time + 4.0;
      tx_bytes.push_back(value);
    end else begin
      if (fault) report("TX_ER outside a frame");
      if (in_frame) begin
        in_frame   = 0;
        seen_frame = 1;
        gap_bytes  = 0;
        close_frame();
      end
      gap_bytes++;
    end
  endtask

  task automatic close_frame();
    tb_frame frame;
    int      length = tx_bytes.size() - 8;
    logic [31:0] fcs;

    frame = new();

    // A reset of the card's transmit clock stops a frame where it stands,
    // so any frame that does not end in a right FCS is dropped then.
    if (accept_truncated) begin
      bytes_t      body;
      logic [31:0] tail;
      bit          whole;
      whole = tx_bytes.size() >= 12 && tx_bytes[7] == 8'hD5;
      if (whole) begin
        for (int i = 8; i < tx_bytes.size() - 4; i++) body.push_back(tx_bytes[i]);
        for (int i = 0; i < 4; i++) tail[8*i +: 8] = tx_bytes[tx_bytes.size() - 4 + i];
        whole = tail == crc32(body);
      end
      if (!whole) begin
        cut_frames++;
        $display("[%0t] %s dropped a truncated frame of %0d bytes", $realtime, NAME, tx_bytes.size());
        return;
      end
    end

    for (int i = 0; i < 7; i++)
      if (i >= tx_bytes.size() || tx_bytes[i] != 8'h55) begin
        report($sformatf("preamble byte %0d is %02x", i, i < tx_bytes.size() ? tx_bytes[i] : 0));
        return;
      end
    if (tx_bytes.size() < 8 || tx_bytes[7] != 8'hD5) begin
      report("missing SFD");
      return;
    end
    if (frame_fault) report("TX_ER inside a frame");

    for (int i = 8; i < tx_bytes.size() - 4; i++) frame.data.push_back(tx_bytes[i]);
    for (int i = 0; i < 4; i++) fcs[8*i +: 8] = tx_bytes[tx_bytes.size() - 4 + i];
    if (accept_cut && length >= 4 && fcs == ~crc32(frame.data)) begin
      cut_frames++;
      $display("[%0t] %s dropped a cut frame of %0d bytes", $realtime, NAME, length);
      return;
    end

    if (length < 64) report($sformatf("runt frame of %0d bytes", length));
    frame.fcs_ok  = (fcs == crc32(frame.data)) && !frame_fault;
    frame.t_first = tx_first;
    frame.t_last  = tx_final;
    if (!frame.fcs_ok) report($sformatf("bad FCS on a frame of %0d bytes", length));
    received_frames++;
    if (verbose) $display("[%0t] %s received %0d bytes", $realtime, NAME, length);
    received.push_back(frame);
  endtask

endmodule
