// ============================================================================
// rx_port.sv : receive MAC, FIFO, clock monitor and counters
// ============================================================================

// Status outputs that nothing here needs are left open, and the lane reset
// is also read as a level to close a cut frame
/* verilator lint_off PINCONNECTEMPTY */
/* verilator lint_off SYNCASYNCNET */

module rx_port #(
  parameter int RX_DELAY_TAPS  = 39,
  parameter int LOSS_CYCLES    = 180,
  parameter int RECOVER_CYCLES = 9000
) (
  input  wire         rxc,
  input  wire         rx_ctl,
  input  wire  [3:0]  rxd,

  input  logic        rst_card,
  input  logic        rst_rx_request,

  // start count of the lane's transmit port, Gray code in clk_tx
  input  logic [1:0]  peer_starts_gray,

  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        flush_request,

  output logic        rx_valid,
  output upf_pkg::lane_word_t rx_word,
  input  logic        rx_ready,

  output logic        lost,
  output logic        present,
  output logic        loss_event,
  output logic        activity,

  input  logic        reg_write,
  input  logic [2:0]  reg_index,
  output logic [31:0] reg_rdata
);

  localparam int FIFO_LOG2 = 9;

  // --------------------------------------------------------------------------
  // Port reset
  // --------------------------------------------------------------------------
  // The port's clk_core logic and its receive domain take the core reset
  // through one flip-flop of their own, so that no route from the card's
  // synchronizer starts a clk_core path here. Release comes one cycle after
  // rst_core, and rx_valid is low until then.
  logic rst_port;

  reset_local port_reset (.clk(clk_core), .rst_in(rst_core), .rst_out(rst_port));

  // --------------------------------------------------------------------------
  // Receive domain
  // --------------------------------------------------------------------------
  logic                rx_clk, rst_rx;
  logic                fifo_wr;
  logic [35:0]         fifo_wdata;
  logic [FIFO_LOG2:0]  fifo_free;
  logic [1:0]          peer_gray;
  logic [1:0]          peer_starts;
  logic [1:0]          last_starts;

  // A core reset also clears the write side, so both FIFO pointers restart
  // from zero together
  reset_sync rx_reset (.clk(rx_clk), .rst_in(rst_rx_request | lost | rst_port), .rst_out(rst_rx));

  sync_2ff #(.WIDTH(2)) sync_starts (.clk(rx_clk), .rst(rst_rx), .d(peer_starts_gray), .q(peer_gray));

  assign peer_starts = {peer_gray[1], ^peer_gray};

  rgmii_rx #(.RX_DELAY_TAPS(RX_DELAY_TAPS), .FIFO_LOG2(FIFO_LOG2)) mac (
    .rxc      (rxc),
    .rx_ctl   (rx_ctl),
    .rxd      (rxd),
    .rx_clk   (rx_clk),
    .rst_rx   (rst_rx),
    .peer_starts,
    .last_starts,
    .fifo_wr  (fifo_wr),
    .fifo_data(fifo_wdata),
    .fifo_free(fifo_free)
  );

  // The divider sees only the card reset, so the monitor keeps seeing the
  // clock while the receive domain is held.
  logic [3:0] divider;

  always_ff @(posedge rx_clk or posedge rst_card) begin
    if (rst_card) divider <= '0;
    else          divider <= divider + 1'b1;
  end

  // --------------------------------------------------------------------------
  // Crossing
  // --------------------------------------------------------------------------
  logic               lane_cut;
  logic               lane_down;
  logic               fifo_empty;
  logic               fifo_rd;
  logic [37:0]        fifo_head;

  // The port reset reaches the read side and the held words only through
  // their asynchronous resets, which keep them empty, so none of the read
  // and select logic below takes it and no clk_core path starts at its
  // flip-flop. The select takes clock loss and flush from a flip-flop of
  // its own, one cycle after they clear the read side, because the clock
  // monitor is placed toward the pins and the select toward the lane.
  assign lane_down = rst_port | lost | flush_request;

  always_ff @(posedge clk_core or posedge rst_port) begin
    if (rst_port) lane_cut <= 1'b0;
    else          lane_cut <= lost | flush_request;
  end

  async_fifo #(.WIDTH(38), .DEPTH_LOG2(FIFO_LOG2)) fifo (
    .wr_clk  (rx_clk),
    .wr_rst  (rst_rx),
    .wr_en   (fifo_wr),
    .wr_data ({last_starts, fifo_wdata}),
    .wr_full (),
    .wr_free (fifo_free),
    .rd_clk  (clk_core),
    .rd_rst  (lane_down),
    .rd_en   (fifo_rd),
    .rd_data (fifo_head),
    .rd_empty(fifo_empty),
    .rd_level()
  );

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // Two words held in flip-flops between the block RAM and the lane. The RAM
  // output and its read enable would otherwise sit inside the lane's and the
  // counters' logic paths, which missed 90 MHz on the routed card.
  logic [37:0] held [2];
  logic [1:0]  held_count;
  logic        held_pop;
  logic        fifo_rdata_valid;
  logic [37:0] fifo_rdata;

  assign fifo_rd          = held_count != 2'd2;
  assign fifo_rdata_valid = held_count != 2'd0;
  assign fifo_rdata       = held[0];

  always_ff @(posedge clk_core or posedge lane_down) begin
    if (lane_down) held_count <= '0;
    else           held_count <= held_count + 2'(fifo_rd && !fifo_empty) - 2'(held_pop);
  end

  always_ff @(posedge clk_core) begin
    unique case ({fifo_rd && !fifo_empty, held_pop})
      2'b10:   held[held_count[0]] <= fifo_head;
      2'b01:   held[0] <= held[1];
      2'b11:   held[0] <= held_count == 2'd1 ? fifo_head : held[1];
      default: ;
    endcase
  end

  // --------------------------------------------------------------------------
  // Lane stream
  // --------------------------------------------------------------------------
  logic in_frame;
  logic closing;
  logic error_end;
  logic take;

  assign error_end = fifo_rdata[35] && fifo_rdata[34];

  // A frame cut off by a lane reset is closed with an error end, and the
  // lane stays closed until that end is taken, however short the reset.
  always_comb begin
    rx_word = '0;
    if (lane_cut || closing) begin
      rx_valid     = in_frame;
      rx_word.eop  = 1'b1;
      rx_word.err  = 1'b1;
      rx_word.data = 32'd1;
    end else begin
      rx_valid       = fifo_rdata_valid;
      rx_word.sop    = error_end ? !in_frame : fifo_rdata[35];
      rx_word.eop    = fifo_rdata[34];
      rx_word.err    = error_end;
      rx_word.mty    = fifo_rdata[33:32];
      rx_word.starts = fifo_rdata[37:36];
      rx_word.data   = fifo_rdata[31:0];
    end
  end

  assign take    = rx_valid && rx_ready;
  assign held_pop = rx_ready && fifo_rdata_valid && !lane_cut && !closing;

  always_ff @(posedge clk_core or posedge rst_port) begin
    if (rst_port) begin
      in_frame <= 1'b0;
      closing  <= 1'b0;
    end else begin
      if (take) in_frame <= !rx_word.eop;
      if (lane_cut && in_frame && !take) closing <= 1'b1;
      else if (take)                     closing <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Monitor and counters
  // --------------------------------------------------------------------------
  clock_monitor #(.LOSS_CYCLES(LOSS_CYCLES), .RECOVER_CYCLES(RECOVER_CYCLES)) monitor (
    .clk_core  (clk_core),
    .rst_core  (rst_port),
    .rx_toggle (divider[3]),
    .lost      (lost),
    .present   (present),
    .loss_event(loss_event)
  );

  rx_counters counters (
    .clk_core  (clk_core),
    .rst_core  (rst_port),
    .take      (take),
    .eop       (rx_word.eop),
    .err       (rx_word.err),
    .mty       (rx_word.mty),
    .reason    (rx_word.data[3:0]),
    .loss_event(loss_event),
    .lost      (lost),
    .reg_write (reg_write),
    .reg_index (reg_index),
    .reg_rdata (reg_rdata)
  );

  // The LED stretcher sits at the far edge of the die, so the strobe leaves
  // the port from a flip-flop.
  always_ff @(posedge clk_core or posedge rst_port) begin
    if (rst_port) activity <= 1'b0;
    else          activity <= take && rx_word.eop && !rx_word.err;
  end

endmodule
