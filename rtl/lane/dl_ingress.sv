// ============================================================================
// dl_ingress.sv : N6 parser, key extraction and class ring writer
// ============================================================================

module dl_ingress
  import upf_pkg::*;
  import dl_lane_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               egress_rst,
  input  logic [1:0]         epoch,

  input  logic               rx_valid,
  input  lane_word_t         rx_word,
  output logic               rx_ready,

  input  logic [15:0]        pcp_class,
  input  logic [15:0]        arrival_bt,

  output logic               lk_req_valid,
  input  logic               lk_req_ready,
  output logic [62:0]        lk_req_key,
  input  logic               lookup_room,

  input  logic               write_hold,
  output logic               ring_we,
  output logic [11:0]        ring_addr,
  output logic [31:0]        ring_data,
  input  logic [10:0]        read_pointer [4],
  input  logic [10:0]        green_limit [4],

  output logic               frame_push,
  output frame_t             frame,
  input  logic               frame_room,

  output logic               class0_start
);

  // --------------------------------------------------------------------------
  // Parser
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        eop;
    logic        err;
    logic [1:0]  mty;
    logic [1:0]  starts;
    logic [31:0] data;
    logic [15:0] time_bt;
  } stage_t;

  typedef struct packed {
    logic [1:0] cls;
    logic       untagged;
    logic       looked_up;
  } tag_t;

  logic [8:0]  index;
  logic [47:0] da;
  logic        accept;
  logic        take;
  logic        stage_empty;
  logic [4:0]  stage_count;
  logic        stage_room;
  logic        tag_room;
  logic [4:0]  tag_count;
  stage_t      stage_head;
  logic        stage_pop;
  logic        tag_push;
  tag_t        tag_in;
  tag_t        tag_head;
  logic        tag_empty;
  logic        tag_pop;
  logic        vlan_tagged;
  logic [2:0]  pcp;
  logic        lookup_stall;

  assign vlan_tagged  = rx_word.data[31:16] == 16'h8100;
  assign pcp          = rx_word.data[15:13];
  assign lookup_stall = index == 9'd3 && (lk_req_valid || !lookup_room);
  assign rx_ready     = !rst && stage_room && tag_room && !lookup_stall;
  assign accept       = rx_valid && rx_ready;

  // Words outside a frame are taken and thrown away, so a receive side that
  // restarts mid-frame cannot shift the frame boundaries.
  assign take         = accept && (index != 9'd0 || rx_word.sop);

  // Queue room, registered with margin for the words in flight
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage_room <= 1'b0;
      tag_room   <= 1'b0;
    end else begin
      stage_room <= stage_count < 5'd13;
      tag_room   <= tag_count < 5'd14;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      index <= '0;
      da    <= '0;
    end else if (take) begin
      if (rx_word.eop)
        index <= '0;
      else if (index != 9'h1FF)
        index <= index + 1'b1;
      if (index == 9'd0) da[47:16] <= rx_word.data;
      if (index == 9'd1) da[15:0]  <= rx_word.data[31:16];
    end
  end

  // Class tag, one per frame
  always_comb begin
    tag_push         = 1'b0;
    tag_in           = '0;
    tag_in.cls       = 2'd3;
    tag_in.untagged  = 1'b1;
    if (take && index == 9'd3) begin
      tag_push         = 1'b1;
      tag_in.cls       = vlan_tagged ? pcp_class[2*pcp +: 2] : 2'd3;
      tag_in.untagged  = !vlan_tagged;
      tag_in.looked_up = vlan_tagged && !rx_word.eop;
    end else if (take && rx_word.eop && index < 9'd3) begin
      tag_push = 1'b1;
    end
  end

  assign class0_start = tag_push && tag_in.looked_up && tag_in.cls == 2'd0;

  // Lookup request
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lk_req_valid <= 1'b0;
      lk_req_key   <= '0;
    end else begin
      if (lk_req_valid && lk_req_ready)
        lk_req_valid <= 1'b0;
      if (tag_push && tag_in.looked_up) begin
        lk_req_valid <= 1'b1;
        lk_req_key   <= {da, rx_word.data[11:0], pcp};
      end
    end
  end

  dl_fifo #(.WIDTH($bits(stage_t)), .DEPTH(16)) stage_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (take),
    .push_data ({rx_word.eop, rx_word.err, rx_word.mty, rx_word.starts, rx_word.data, arrival_bt}),
    .pop       (stage_pop),
    .head      (stage_head),
    .empty     (stage_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .full      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .count     (stage_count)
  );

  dl_fifo #(.WIDTH($bits(tag_t)), .DEPTH(16)) tag_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (tag_push),
    .push_data (tag_in),
    .pop       (tag_pop),
    .head      (tag_head),
    .empty     (tag_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .full      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .count     (tag_count)
  );

  // --------------------------------------------------------------------------
  // Ring writer
  // --------------------------------------------------------------------------
  // A frame is opened one cycle before its first word is taken. Space checks
  // use flags registered a cycle earlier, so each carries one word of margin
  // for the write that may be in flight.
  logic [10:0] write_pointer [4];
  logic [10:0] open_limit [4];
  logic [10:0] word_limit [4];
  logic [3:0]  room;
  logic [3:0]  word_ok;
  logic        space;
  logic        fresh;
  logic        in_frame;
  logic        open;
  logic [1:0]  cls;
  logic        writing;
  logic        untagged;
  logic        looked_up;
  logic        cut;
  logic [1:0]  frame_epoch;
  logic [9:0]  start;
  logic [10:0] position;
  logic [8:0]  footprint;
  logic [8:0]  words;
  logic [1:0]  empty_bytes;
  logic        err;
  logic [3:0]  err_reason;
  logic [15:0] t_last;
  logic [1:0]  starts;
  logic        emit;
  logic        word_fits;
  logic        open_write;

  // Fill limits, less the margins, are registered apart from the checks
  // because thresholds change only on register writes.
  for (genvar c = 0; c < 4; c++) begin : g_room
    logic [10:0] limit;
    logic        open_ok;

    assign limit = green_limit[c] > 11'd1024 ? 11'd1024 : green_limit[c];

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        open_limit[c] <= '0;
        word_limit[c] <= '0;
        open_ok       <= 1'b0;
        word_ok[c]    <= 1'b0;
        room[c]       <= 1'b0;
      end else begin
        open_ok       <= limit >= 11'd17;
        word_ok[c]    <= limit >= 11'd2;
        open_limit[c] <= limit - 11'd17;
        word_limit[c] <= limit - 11'd2;
        room[c]       <= open_ok && write_pointer[c] - read_pointer[c] <= open_limit[c];
      end
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) space <= 1'b0;
    else     space <= word_ok[cls] && position - read_pointer[cls] <= word_limit[cls];

  assign open       = !in_frame && !stage_empty && !tag_empty && frame_room;
  assign open_write = tag_head.looked_up && room[tag_head.cls] && !egress_rst;
  assign tag_pop    = open;
  assign stage_pop = in_frame && !stage_empty && !write_hold;
  assign word_fits = (fresh || space) && frame_epoch == epoch && !egress_rst;

  always_comb begin
    ring_we   = stage_pop && writing && word_fits && words < 9'(MAX_WORDS);
    ring_addr = {cls, position[9:0]};
    ring_data = stage_head.data;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_frame    <= 1'b0;
      cls         <= '0;
      writing     <= 1'b0;
      untagged    <= 1'b0;
      looked_up   <= 1'b0;
      cut         <= 1'b0;
      frame_epoch <= '0;
      start       <= '0;
      position    <= '0;
      footprint   <= '0;
      words       <= '0;
      empty_bytes <= '0;
      err         <= 1'b0;
      err_reason  <= '0;
      t_last      <= '0;
      starts      <= '0;
      fresh       <= 1'b0;
      emit        <= 1'b0;
      for (int c = 0; c < 4; c++) write_pointer[c] <= '0;
    end else begin
      emit <= 1'b0;

      if (open) begin
        in_frame    <= 1'b1;
        cls         <= tag_head.cls;
        untagged    <= tag_head.untagged;
        looked_up   <= tag_head.looked_up;
        frame_epoch <= epoch;
        start       <= write_pointer[tag_head.cls][9:0];
        position    <= write_pointer[tag_head.cls] + 11'(HEADER_WORDS);
        words       <= '0;
        fresh       <= 1'b1;
        writing     <= open_write;
        cut         <= tag_head.looked_up && !open_write;
        footprint   <= open_write ? 9'(HEADER_WORDS) : 9'd0;
        if (open_write)
          write_pointer[tag_head.cls] <= write_pointer[tag_head.cls] + 11'(HEADER_WORDS);
      end

      if (stage_pop) begin
        fresh <= 1'b0;
        if (words != 9'h1FF) words <= words + 1'b1;
        if (ring_we) begin
          position           <= position + 1'b1;
          footprint          <= footprint + 1'b1;
          write_pointer[cls] <= position + 1'b1;
        end else if (writing && words < 9'(MAX_WORDS)) begin
          writing <= 1'b0;
          cut     <= 1'b1;
        end
        if (stage_head.eop) begin
          in_frame    <= 1'b0;
          emit        <= 1'b1;
          empty_bytes <= stage_head.mty;
          err         <= stage_head.err;
          err_reason  <= stage_head.data[3:0];
          t_last      <= stage_head.time_bt;
          starts      <= stage_head.starts;
        end
      end

      if (egress_rst) begin
        writing <= 1'b0;
        for (int c = 0; c < 4; c++) write_pointer[c] <= '0;
      end
    end
  end

  // Frame record, one cycle after the last word
  assign frame_push       = emit;
  assign frame.epoch      = frame_epoch;
  assign frame.cls        = cls;
  assign frame.start      = start;
  assign frame.finish     = position;
  assign frame.footprint  = footprint;
  assign frame.length     = {words, 2'b00} - {9'd0, empty_bytes};
  assign frame.t_last     = t_last;
  assign frame.starts     = starts;
  assign frame.err        = err;
  assign frame.err_reason = err_reason;
  assign frame.oversize   = words > 9'(MAX_WORDS);
  assign frame.untagged   = untagged;
  assign frame.looked_up  = looked_up;
  assign frame.cut        = cut;

endmodule
