// ============================================================================
// table_host.sv : stream table lane ports and command registers
// ============================================================================

module table_host #(
  parameter int CHAIN_MAX = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         card_rst,
  input  logic         link_rst,
  input  logic         table_ready,

  // Lanes
  input  logic [3:0]   lk_req_valid,
  output logic [3:0]   lk_req_ready,
  input  logic [62:0]  lk_req_key [4],
  output logic [3:0]   lk_rsp_valid,
  output logic [3:0]   lk_rsp_hit,
  output logic [3:0]   lk_rsp_blocked,
  output logic [11:0]  lk_rsp_session [4],
  output logic [1:0]   lk_rsp_qf [4],
  output logic [12:0]  lk_rsp_meter [4],
  output logic [14:0]  lk_rsp_handle [4],

  input  logic [3:0]   cnt_valid,
  output logic [3:0]   cnt_ready,
  input  logic [14:0]  cnt_handle [4],
  input  logic [3:0]   cnt_drop,
  input  logic [3:0]   cnt_reason [4],

  // Crossings
  output logic         request_push,
  output logic [64:0]  request_data,
  input  logic         request_full,
  input  logic         response_empty,
  input  logic [45:0]  response_data,
  output logic         response_pop,
  output logic         update_push,
  output logic [19:0]  update_data,
  input  logic         update_full,
  output logic         command_valid,
  output logic [109:0] command_data,
  input  logic         command_ready,
  input  logic         result_valid,
  input  logic [125:0] result_data,

  // Register bus
  input  logic         rb_req,
  input  logic         rb_we,
  // Only the offset inside the range is decoded here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:2]  rb_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  rb_wdata,
  output logic         rb_ack,
  output logic [31:0]  rb_rdata,

  input  logic [15:0]  drain_bound_us,
  output logic         irq_refused
);

  localparam int CORE_CYCLES_PER_US = 90;

  // --------------------------------------------------------------------------
  // Lookup requests
  // --------------------------------------------------------------------------
  logic [3:0]  lookup_held;
  logic [62:0] lookup_key [4];
  logic [1:0]  lookup_turn;
  logic [1:0]  lookup_lane;
  logic        lookup_any;

  always_comb begin
    lookup_any  = 1'b0;
    lookup_lane = lookup_turn;
    for (int i = 3; i >= 0; i--) begin
      if (lookup_held[2'(lookup_turn + 2'(i))]) begin
        lookup_any  = 1'b1;
        lookup_lane = 2'(lookup_turn + 2'(i));
      end
    end
  end

  assign lk_req_ready = link_rst ? 4'b0000 : ~lookup_held;

  // --------------------------------------------------------------------------
  // Lookups in flight
  // --------------------------------------------------------------------------
  // A lane pairs responses with its frames by order alone, and a clk_sram
  // reset empties both crossings and the lookup pipeline. Every request is
  // therefore kept here until its response is popped, and the unanswered ones
  // are sent again from the oldest once the link is out of reset.
  localparam int KEPT_LOG2 = 4;

  logic [64:0]        kept [1 << KEPT_LOG2];
  logic [KEPT_LOG2:0] kept_write, kept_send, kept_read;
  logic               kept_room, take, resend;

  assign kept_room    = (kept_write - kept_read) != (KEPT_LOG2 + 1)'(1 << KEPT_LOG2);
  assign take         = lookup_any && kept_room;
  assign resend       = kept_send != kept_write;
  assign request_push = (resend || take) && !request_full && !link_rst;
  assign request_data = resend ? kept[kept_send[KEPT_LOG2-1:0]] : {lookup_lane, lookup_key[lookup_lane]};

  always_ff @(posedge clk) begin
    if (take) kept[kept_write[KEPT_LOG2-1:0]] <= {lookup_lane, lookup_key[lookup_lane]};
  end

  // The send pointer goes back to the oldest unanswered request in every
  // cycle of the link reset, not only the first, because the reset is
  // asserted asynchronously.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lookup_held <= '0;
      lookup_turn <= '0;
      kept_write  <= '0;
      kept_send   <= '0;
      kept_read   <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (lk_req_valid[n] && lk_req_ready[n]) lookup_held[n] <= 1'b1;
        else if (take && lookup_lane == 2'(n)) lookup_held[n] <= 1'b0;
      end
      if (take) begin
        lookup_turn <= lookup_lane + 1'b1;
        kept_write  <= kept_write + 1'b1;
      end
      if (response_pop) kept_read <= kept_read + 1'b1;
      if (link_rst)          kept_send <= kept_read;
      else if (request_push) kept_send <= kept_send + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (lk_req_valid[n] && lk_req_ready[n]) lookup_key[n] <= lk_req_key[n];
    end
  end

  // --------------------------------------------------------------------------
  // Lookup responses
  // --------------------------------------------------------------------------
  assign response_pop = !response_empty && !link_rst;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) lk_rsp_valid <= '0;
    else     lk_rsp_valid <= response_pop ? (4'b0001 << response_data[45:44]) : 4'b0000;
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (response_pop && response_data[45:44] == 2'(n)) begin
        lk_rsp_hit[n]     <= response_data[43];
        lk_rsp_blocked[n] <= response_data[42];
        lk_rsp_session[n] <= response_data[41:30];
        lk_rsp_qf[n]      <= response_data[29:28];
        lk_rsp_meter[n]   <= response_data[27:15];
        lk_rsp_handle[n]  <= response_data[14:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counter updates
  // --------------------------------------------------------------------------
  logic [3:0]  update_held;
  logic [19:0] update_word [4];
  logic [1:0]  update_turn;
  logic [1:0]  update_lane;
  logic        update_any;

  always_comb begin
    update_any  = 1'b0;
    update_lane = update_turn;
    for (int i = 3; i >= 0; i--) begin
      if (update_held[2'(update_turn + 2'(i))]) begin
        update_any  = 1'b1;
        update_lane = 2'(update_turn + 2'(i));
      end
    end
  end

  assign update_push = update_any && !update_full && !link_rst;
  assign update_data = update_word[update_lane];
  assign cnt_ready   = link_rst ? 4'b0000 : ~update_held;

  always_ff @(posedge clk or posedge link_rst) begin
    if (link_rst) begin
      update_held <= '0;
      update_turn <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (cnt_valid[n] && cnt_ready[n]) update_held[n] <= 1'b1;
        else if (update_push && update_lane == 2'(n)) update_held[n] <= 1'b0;
      end
      if (update_push) update_turn <= update_lane + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (cnt_valid[n] && cnt_ready[n]) update_word[n] <= {cnt_handle[n], cnt_drop[n], cnt_reason[n]};
    end
  end

  // --------------------------------------------------------------------------
  // Command registers
  // --------------------------------------------------------------------------
  localparam logic [3:0] STATUS_IDLE       = 4'd0;
  localparam logic [3:0] STATUS_BUSY       = 4'd1;
  localparam logic [3:0] STATUS_OK         = 4'd2;
  localparam logic [3:0] STATUS_ABORTED    = 4'd6;
  localparam logic [3:0] STATUS_BAD_OPCODE = 4'd7;
  localparam logic [3:0] STATUS_NOT_READY  = 4'd8;
  localparam logic [3:0] STATUS_REFUSED    = 4'd5;

  typedef enum logic [1:0] {C_IDLE, C_ISSUE, C_WAIT, C_DRAIN} phase_t;

  phase_t      phase;
  logic [62:0] key;
  logic [11:0] session;
  logic [1:0]  qf;
  logic        blocked;
  logic [12:0] meter;
  logic [14:0] handle;
  logic [3:0]  opcode;
  logic [3:0]  status;
  logic [4:0]  moves;
  logic [1:0]  present;
  logic [42:0] result_fields;
  logic [35:0] forwarded, dropped;
  logic [31:0] refused_count;
  logic [6:0]  prescale;
  logic [15:0] drain_left;

  logic        write_access, command_write, command_start;
  logic [5:0]  offset;

  assign offset        = rb_addr[7:2];
  assign write_access  = rb_req && rb_we && !rb_ack;
  assign command_write = write_access && offset == 6'h04;
  assign command_start = command_write && phase == C_IDLE && rb_wdata[3:0] != 4'd0 &&
                         rb_wdata[3:0] <= 4'd8 && table_ready;

  assign command_valid = (phase == C_ISSUE);
  assign command_data  = {opcode, key, session, qf, meter, blocked, handle};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      key           <= '0;
      session       <= '0;
      qf            <= '0;
      blocked       <= 1'b0;
      meter         <= '0;
      handle        <= '0;
      opcode        <= '0;
      status        <= STATUS_IDLE;
      moves         <= '0;
      present       <= '0;
      result_fields <= '0;
      forwarded     <= '0;
      dropped       <= '0;
      refused_count <= '0;
      irq_refused   <= 1'b0;
      phase         <= C_IDLE;
      prescale      <= '0;
      drain_left    <= '0;
    end else begin
      // Parameter registers
      if (write_access && phase == C_IDLE) begin
        case (offset)
          6'h00: key[31:0]  <= rb_wdata;
          6'h01: key[62:32] <= rb_wdata[30:0];
          6'h02: begin
            session <= rb_wdata[11:0];
            qf      <= rb_wdata[13:12];
            blocked <= rb_wdata[15];
            meter   <= rb_wdata[28:16];
          end
          6'h03: handle <= rb_wdata[14:0];
          default: ;
        endcase
      end
      if (write_access && offset == 6'h0D && rb_wdata[0]) irq_refused <= 1'b0;

      // Command sequence
      case (phase)
        C_IDLE: begin
          if (command_write) begin
            opcode <= rb_wdata[3:0];
            if (rb_wdata[3:0] == 4'd0 || rb_wdata[3:0] > 4'd8) begin
              status <= STATUS_BAD_OPCODE;
            end else if (!table_ready) begin
              status <= STATUS_NOT_READY;
            end else begin
              status <= STATUS_BUSY;
              phase  <= C_ISSUE;
            end
          end
        end
        C_ISSUE: begin
          if (command_ready) phase <= C_WAIT;
        end
        C_WAIT: begin
          if (result_valid) begin
            moves         <= result_data[121:117];
            present       <= result_data[116:115];
            result_fields <= result_data[114:72];
            forwarded     <= result_data[71:36];
            dropped       <= result_data[35:0];
            if (result_data[125:122] == STATUS_REFUSED) begin
              refused_count <= refused_count + 1'b1;
              irq_refused   <= 1'b1;
            end
            if (result_data[125:122] == STATUS_OK &&
                (opcode == 4'd2 || opcode == 4'd3 || opcode == 4'd4 || opcode == 4'd5)) begin
              drain_left <= drain_bound_us;
              prescale   <= '0;
              phase      <= C_DRAIN;
            end else begin
              status <= result_data[125:122];
              phase  <= C_IDLE;
            end
          end
        end
        C_DRAIN: begin
          if (prescale == 7'(CORE_CYCLES_PER_US - 1)) begin
            prescale <= '0;
            if (drain_left != '0) drain_left <= drain_left - 1'b1;
          end else begin
            prescale <= prescale + 1'b1;
          end
          if (drain_left == '0) begin
            status <= STATUS_OK;
            phase  <= C_IDLE;
          end
        end
        default: phase <= C_IDLE;
      endcase

      // The clk_sram side went through reset, so the command cannot finish.
      // A drain needs only this clock and runs on to its end.
      if (link_rst && (phase == C_ISSUE || phase == C_WAIT)) begin
        status <= STATUS_ABORTED;
        phase  <= C_IDLE;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command cut by a clk_core reset
  // --------------------------------------------------------------------------
  // Only a card reset clears this flag, so a command cut by a clk_core reset
  // leaves it set beside the IDLE status, and STATUS reads ABORTED until the
  // next command is written. It is cleared only from a final status, never
  // from IDLE or BUSY, so it holds in whatever order the asserting reset
  // reaches phase and status.
  logic command_open, command_cut;

  always_ff @(posedge clk or posedge card_rst) begin
    if (card_rst)                                             command_open <= 1'b0;
    else if (phase != C_IDLE || command_start)                command_open <= 1'b1;
    else if (status != STATUS_IDLE && status != STATUS_BUSY)  command_open <= 1'b0;
  end

  assign command_cut = command_open && status == STATUS_IDLE;

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    case (offset)
      6'h00:   read_value = key[31:0];
      6'h01:   read_value = {1'b0, key[62:32]};
      6'h02:   read_value = {3'b0, meter, blocked, 1'b0, qf, session};
      6'h03:   read_value = {17'b0, handle};
      6'h04:   read_value = {28'b0, opcode};
      6'h05:   read_value = {6'b0, present, 3'b0, moves, 6'b0, table_ready, phase != C_IDLE,
                             opcode, command_cut ? STATUS_ABORTED : status};
      6'h06:   read_value = {3'b0, result_fields[27:15], result_fields[42], 1'b0,
                             result_fields[29:28], result_fields[41:30]};
      6'h07:   read_value = {17'b0, result_fields[14:0]};
      6'h08:   read_value = forwarded[31:0];
      6'h09:   read_value = {28'b0, forwarded[35:32]};
      6'h0A:   read_value = dropped[31:0];
      6'h0B:   read_value = {28'b0, dropped[35:32]};
      6'h0C:   read_value = refused_count;
      6'h0D:   read_value = {31'b0, irq_refused};
      6'h0E:   read_value = 32'(CHAIN_MAX);
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rb_ack   <= 1'b0;
      rb_rdata <= '0;
    end else begin
      rb_ack   <= rb_req && !rb_ack;
      rb_rdata <= read_value;
    end
  end

endmodule
