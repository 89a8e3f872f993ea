// ============================================================================
// meter_bank.sv : two-rate three-color meters with refresh and host access
// ============================================================================

module meter_bank #(
  parameter int          CYCLES_PER_TICK = 90,
  parameter logic [15:0] NOW_RESET       = 16'h0000
) (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        rst_card_core,

  input  logic [7:0]  mt_req_valid,
  output logic [7:0]  mt_req_ready,
  input  logic [12:0] mt_req_meter [8],
  input  logic [10:0] mt_req_bytes [8],
  output logic [7:0]  mt_rsp_valid,
  output logic [1:0]  mt_rsp_color [8],

  output logic [15:0] now,
  output logic        tick,

  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [23:2] rb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] rb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rb_ack,
  output logic [31:0] rb_rdata
);

  // --------------------------------------------------------------------------
  // Bank reset
  // --------------------------------------------------------------------------
  // The bank takes rst_core through a synchronizer, so that its reset rises
  // and falls at clock edges only. The state and profile memories outlive a
  // clk_core reset, and a reset at no edge could tear the write in progress.
  // Release comes two cycles after rst_core, and every request ready is low
  // until then.
  logic rst_meters;

  sync_2ff #(.RESET_VALUE(1'b1)) bank_reset (
    .clk(clk_core), .rst(rst_card_core), .d(rst_core), .q(rst_meters)
  );

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------
  localparam int METERS   = 8192;
  localparam int PROFILES = 256;
  localparam int DEPTH    = 9;

  typedef enum logic [2:0] {
    OP_METER         = 3'd0,
    OP_REFRESH       = 3'd1,
    OP_STATE_WRITE   = 3'd2,
    OP_STATE_READ    = 3'd3,
    OP_PROFILE_WRITE = 3'd4,
    OP_PROFILE_READ  = 3'd5
  } op_kind_t;

  typedef struct packed {
    logic        valid;
    op_kind_t    kind;
    logic [12:0] meter;
    logic [10:0] bytes;
    logic [2:0]  requester;
    logic [15:0] now;
  } op_t;

  typedef struct packed {
    logic [7:0]  profile;
    logic [15:0] last;
    logic [23:0] tp;
    logic [23:0] tc;
  } state_t;

  typedef struct packed {
    logic [15:0] pbs;
    logic [15:0] cbs;
    logic [19:0] pir;
    logic [19:0] cir;
  } profile_t;

  function automatic logic writes_state(logic valid, op_kind_t kind);
    return valid && (kind == OP_METER || kind == OP_REFRESH || kind == OP_STATE_WRITE);
  endfunction

  // --------------------------------------------------------------------------
  // Time base
  // --------------------------------------------------------------------------
  logic [$clog2(CYCLES_PER_TICK)-1:0] tick_count;
  logic                               refresh_pending;
  logic [12:0]                        refresh_meter;
  logic                               grant_refresh;

  always_ff @(posedge clk_core) begin
    if (rst_meters) begin
      tick_count      <= '0;
      now             <= NOW_RESET;
      tick            <= 1'b0;
      refresh_pending <= 1'b0;
      refresh_meter   <= '0;
    end else begin
      tick <= 1'b0;
      if (grant_refresh) begin
        refresh_pending <= 1'b0;
        refresh_meter   <= refresh_meter + 13'd1;
      end
      if (tick_count == $bits(tick_count)'(CYCLES_PER_TICK - 1)) begin
        tick_count      <= '0;
        now             <= now + 16'd1;
        tick            <= 1'b1;
        refresh_pending <= 1'b1;
      end else begin
        tick_count <= tick_count + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register bus and shadow
  // --------------------------------------------------------------------------
  logic        host_pending;
  logic        host_busy;
  op_kind_t    host_kind;
  logic [12:0] host_index;
  logic [1:0]  host_word;
  logic [19:0] host_word0;
  logic        grant_host;
  logic        host_done;
  logic [31:0] host_result;

  logic [23:0] shadow_tc, shadow_tp;
  logic [19:0] shadow_pir;
  logic [15:0] shadow_cbs, shadow_pbs;
  logic        staged_tc, staged_tp, staged_pir, staged_cbs, staged_pbs;

  logic        rb_start, rb_profile, rb_state;

  assign rb_start   = rb_req && !host_busy && !rb_ack;
  assign rb_profile = rb_addr[23:12] == 12'h040;
  assign rb_state   = rb_addr[23:17] == 7'b0000011;

  always_ff @(posedge clk_core) begin
    if (rst_meters) begin
      host_pending <= 1'b0;
      host_busy    <= 1'b0;
      host_kind    <= OP_STATE_READ;
      host_index   <= '0;
      host_word    <= '0;
      host_word0   <= '0;
      rb_ack       <= 1'b0;
      rb_rdata     <= '0;
      shadow_tc    <= '0;
      shadow_tp    <= '0;
      shadow_pir   <= '0;
      shadow_cbs   <= '0;
      shadow_pbs   <= '0;
      staged_tc    <= 1'b0;
      staged_tp    <= 1'b0;
      staged_pir   <= 1'b0;
      staged_cbs   <= 1'b0;
      staged_pbs   <= 1'b0;
    end else begin
      rb_ack <= 1'b0;
      if (grant_host)
        host_pending <= 1'b0;

      if (rb_start) begin
        host_word  <= rb_addr[3:2];
        host_word0 <= rb_wdata[19:0];
        host_index <= rb_state ? rb_addr[16:4] : {5'b0, rb_addr[11:4]};

        if (!(rb_state || rb_profile)) begin
          rb_ack   <= 1'b1;
          rb_rdata <= '0;
        end else if (rb_we && rb_addr[3:2] != 2'd0) begin
          rb_ack   <= 1'b1;
          rb_rdata <= '0;
          if (rb_state) begin
            case (rb_addr[3:2])
              2'd1:    begin shadow_tc <= rb_wdata[23:0]; staged_tc <= 1'b1; end
              2'd2:    begin shadow_tp <= rb_wdata[23:0]; staged_tp <= 1'b1; end
              default: ;
            endcase
          end else begin
            case (rb_addr[3:2])
              2'd1:    begin shadow_pir <= rb_wdata[19:0]; staged_pir <= 1'b1; end
              2'd2:    begin shadow_cbs <= rb_wdata[15:0]; staged_cbs <= 1'b1; end
              default: begin shadow_pbs <= rb_wdata[15:0]; staged_pbs <= 1'b1; end
            endcase
          end
        end else begin
          host_pending <= 1'b1;
          host_busy    <= 1'b1;
          case ({rb_state, rb_we})
            2'b11:   host_kind <= OP_STATE_WRITE;
            2'b10:   host_kind <= OP_STATE_READ;
            2'b01:   host_kind <= OP_PROFILE_WRITE;
            default: host_kind <= OP_PROFILE_READ;
          endcase
        end
      end

      if (host_done) begin
        host_busy <= 1'b0;
        rb_ack    <= 1'b1;
        rb_rdata  <= host_result;
        if (host_kind == OP_STATE_WRITE) begin
          staged_tc <= 1'b0;
          staged_tp <= 1'b0;
        end
        if (host_kind == OP_PROFILE_WRITE) begin
          staged_pir <= 1'b0;
          staged_cbs <= 1'b0;
          staged_pbs <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------
  // A host write holds the issue until its state and profile have reached the
  // EBR, because the profile index and the profile words are not forwarded.
  // A reset abandons every operation in flight, which is then neither written
  // nor answered.
  logic [3:0] hold;
  logic       issue_open, request_open;
  logic [2:0] request_index;
  logic       request_any;
  op_t        issue;

  assign issue_open    = hold == 4'd0;
  assign grant_refresh = issue_open && refresh_pending;
  assign grant_host    = issue_open && !refresh_pending && host_pending;
  assign request_open  = issue_open && !refresh_pending && !host_pending && !rst_meters;

  always_comb begin
    request_any   = 1'b0;
    request_index = 3'd0;
    for (int i = 7; i >= 0; i--)
      if (mt_req_valid[i]) begin
        request_any   = 1'b1;
        request_index = 3'(i);
      end
  end

  always_comb
    for (int i = 0; i < 8; i++)
      mt_req_ready[i] = request_open && (mt_req_valid & ((8'd1 << i) - 8'd1)) == 8'd0;

  always_comb begin
    issue           = '0;
    issue.now       = now;
    issue.requester = request_index;
    if (grant_refresh) begin
      issue.valid = 1'b1;
      issue.kind  = OP_REFRESH;
      issue.meter = refresh_meter;
    end else if (grant_host) begin
      issue.valid = 1'b1;
      issue.kind  = host_kind;
      issue.meter = host_index;
    end else if (request_open && request_any) begin
      issue.valid = 1'b1;
      issue.kind  = OP_METER;
      issue.meter = mt_req_meter[request_index];
      issue.bytes = mt_req_bytes[request_index];
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_meters)
      hold <= '0;
    else if (grant_host && (host_kind == OP_STATE_WRITE || host_kind == OP_PROFILE_WRITE))
      hold <= 4'(DEPTH - 1);
    else if (hold != 4'd0)
      hold <= hold - 4'd1;
  end

  // --------------------------------------------------------------------------
  // Pipeline registers
  // --------------------------------------------------------------------------
  op_t [DEPTH:1] stage;

  always_ff @(posedge clk_core) begin
    if (rst_meters) begin
      for (int k = 1; k <= DEPTH; k++)
        stage[k] <= '0;
    end else begin
      stage[1] <= issue;
      for (int k = 2; k <= DEPTH; k++)
        stage[k] <= stage[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // State and profile memories
  // --------------------------------------------------------------------------
  // A read in the cycle of a write to the same entry is replaced by forwarding,
  // so the EBR collision value is never used.
  (* no_rw_check *) state_t   state_mem   [METERS];
  (* no_rw_check *) profile_t profile_mem [PROFILES];
  state_t   state_read;
  profile_t profile_read;
  state_t   result_state;
  profile_t result_profile;
  logic [1:0] result_color;

  always_ff @(posedge clk_core) begin
    if (writes_state(stage[DEPTH].valid, stage[DEPTH].kind) && !rst_meters)
      state_mem[stage[DEPTH].meter] <= result_state;
    state_read <= state_mem[stage[1].meter];
  end

  // EBR state by stage
  state_t [7:3] ebr_state;
  logic [7:0] profile_address;

  always_ff @(posedge clk_core) begin
    ebr_state[3] <= state_read;
    for (int k = 4; k <= 7; k++)
      ebr_state[k] <= ebr_state[k-1];
  end

  assign profile_address = (stage[3].kind == OP_PROFILE_WRITE || stage[3].kind == OP_PROFILE_READ)
                         ? stage[3].meter[7:0] : ebr_state[3].profile;

  always_ff @(posedge clk_core) begin
    if (stage[DEPTH].valid && stage[DEPTH].kind == OP_PROFILE_WRITE && !rst_meters)
      profile_mem[stage[DEPTH].meter[7:0]] <= result_profile;
    profile_read <= profile_mem[profile_address];
  end

  // --------------------------------------------------------------------------
  // History of written states
  // --------------------------------------------------------------------------
  localparam int HISTORY = 8;

  logic        history_write [1:HISTORY];
  logic [12:0] history_meter [1:HISTORY];
  state_t [HISTORY:1] history_state;

  always_ff @(posedge clk_core) begin
    if (rst_meters) begin
      for (int k = 1; k <= HISTORY; k++)
        history_write[k] <= 1'b0;
    end else begin
      history_write[1] <= writes_state(stage[DEPTH].valid, stage[DEPTH].kind);
      for (int k = 2; k <= HISTORY; k++)
        history_write[k] <= history_write[k-1];
    end
    history_meter[1] <= stage[DEPTH].meter;
    history_state[1] <= result_state;
    for (int k = 2; k <= HISTORY; k++) begin
      history_meter[k] <= history_meter[k-1];
      history_state[k] <= history_state[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3-4: forwarded last and elapsed ticks
  // --------------------------------------------------------------------------
  // Match d is the operation granted d cycles earlier. Writes up to d = 8 land
  // after this operation's EBR read, and d = 9 is kept as margin.
  logic [9:1]  last_match, last_match_q;
  logic [15:0] last_forward;
  logic [15:0] elapsed;

  always_comb begin
    for (int d = 1; d <= 6; d++)
      last_match[d] = writes_state(stage[3+d].valid, stage[3+d].kind) && stage[3+d].meter == stage[3].meter;
    for (int d = 7; d <= 9; d++)
      last_match[d] = history_write[d-6] && history_meter[d-6] == stage[3].meter;
  end

  always_comb begin
    last_forward = ebr_state[4].last;
    for (int d = 9; d >= 6; d--)
      if (last_match_q[d])
        last_forward = history_state[d-5].last;
    for (int d = 5; d >= 1; d--)
      if (last_match_q[d])
        last_forward = stage[4+d].now;
  end

  always_ff @(posedge clk_core) begin
    last_match_q <= last_match;
    elapsed      <= stage[4].now - last_forward;
  end

  // --------------------------------------------------------------------------
  // Stage 5-6: refill products
  // --------------------------------------------------------------------------
  profile_t [8:5] profile;
  logic [25:0] cir_high_product, cir_low_product, pir_high_product, pir_low_product;

  always_ff @(posedge clk_core) begin
    profile[5] <= profile_read;
    for (int k = 6; k <= 8; k++)
      profile[k] <= profile[k-1];

    cir_high_product <= profile[5].cir[19:10] * elapsed;
    cir_low_product  <= profile[5].cir[9:0]   * elapsed;
    pir_high_product <= profile[5].pir[19:10] * elapsed;
    pir_low_product  <= profile[5].pir[9:0]   * elapsed;
  end

  // --------------------------------------------------------------------------
  // Stage 6-7: refill sums, saturated at 2^24
  // --------------------------------------------------------------------------
  logic [35:0] fill_committed, fill_peak;
  logic [24:0] refill_committed, refill_peak;

  assign fill_committed = {cir_high_product, 10'b0} + 36'(cir_low_product);
  assign fill_peak      = {pir_high_product, 10'b0} + 36'(pir_low_product);

  always_ff @(posedge clk_core) begin
    refill_committed <= fill_committed[35:24] != '0 ? 25'h1000000 : {1'b0, fill_committed[23:0]};
    refill_peak      <= fill_peak[35:24]      != '0 ? 25'h1000000 : {1'b0, fill_peak[23:0]};
  end

  // --------------------------------------------------------------------------
  // Stage 6-8: data forwarding
  // --------------------------------------------------------------------------
  logic [9:1] data_match, data_match_q;
  state_t     older_state;
  logic       forward_previous;
  state_t     forward_state;

  always_comb begin
    for (int d = 1; d <= 3; d++)
      data_match[d] = writes_state(stage[6+d].valid, stage[6+d].kind) && stage[6+d].meter == stage[6].meter;
    for (int d = 4; d <= 9; d++)
      data_match[d] = history_write[d-3] && history_meter[d-3] == stage[6].meter;
  end

  always_comb begin
    older_state = ebr_state[7];
    for (int d = 9; d >= 3; d--)
      if (data_match_q[d])
        older_state = history_state[d-2];
    if (data_match_q[2])
      older_state = result_state;
  end

  always_ff @(posedge clk_core) begin
    data_match_q     <= data_match;
    forward_previous <= data_match_q[1];
    forward_state    <= older_state;
  end

  // --------------------------------------------------------------------------
  // Stage 7-8: bounds that do not depend on the token counts
  // --------------------------------------------------------------------------
  // Each bucket's update is split so that the stage 8 loop through the
  // forwarding mux holds one compare or add per count.
  logic [23:0] cap_committed, cap_peak;
  logic [18:0] bytes_scaled;

  logic [23:0] over_committed, over_peak;        // count >= this: refill reaches the cap
  logic [18:0] short_committed, short_peak;      // count < this: refilled count is below b
  logic [23:0] add_committed, add_peak;          // refill
  logic [23:0] net_committed, net_peak;          // refill - b, modulo 2^24
  logic [23:0] cap_net_committed, cap_net_peak;  // cap - b
  logic        cap_short_committed, cap_short_peak;

  assign cap_committed = {profile[7].cbs, 8'h00};
  assign cap_peak      = {profile[7].pbs, 8'h00};
  assign bytes_scaled  = {stage[7].bytes, 8'h00};

  always_ff @(posedge clk_core) begin
    over_committed      <= refill_committed >= 25'(cap_committed) ? '0 : cap_committed - refill_committed[23:0];
    over_peak           <= refill_peak      >= 25'(cap_peak)      ? '0 : cap_peak      - refill_peak[23:0];
    short_committed     <= refill_committed >= 25'(bytes_scaled)  ? '0 : bytes_scaled  - refill_committed[18:0];
    short_peak          <= refill_peak      >= 25'(bytes_scaled)  ? '0 : bytes_scaled  - refill_peak[18:0];
    add_committed       <= refill_committed[23:0];
    add_peak            <= refill_peak[23:0];
    net_committed       <= refill_committed[23:0] - 24'(bytes_scaled);
    net_peak            <= refill_peak[23:0]      - 24'(bytes_scaled);
    cap_net_committed   <= cap_committed - 24'(bytes_scaled);
    cap_net_peak        <= cap_peak      - 24'(bytes_scaled);
    cap_short_committed <= cap_committed < 24'(bytes_scaled);
    cap_short_peak      <= cap_peak      < 24'(bytes_scaled);
  end

  // --------------------------------------------------------------------------
  // Stage 8: token update
  // --------------------------------------------------------------------------
  state_t      current;
  logic        capped_committed, capped_peak;
  logic [23:0] tc_refilled, tp_refilled, tc_charged, tp_charged;
  logic        tc_short, tp_short;
  logic        red, yellow;
  state_t      next_state;
  profile_t    next_profile;
  logic [1:0]  next_color;

  always_comb begin
    current = forward_previous ? result_state : forward_state;

    capped_committed = current.tc >= over_committed;
    capped_peak      = current.tp >= over_peak;

    tc_refilled = capped_committed ? {profile[8].cbs, 8'h00} : current.tc + add_committed;
    tp_refilled = capped_peak      ? {profile[8].pbs, 8'h00} : current.tp + add_peak;
    tc_charged  = capped_committed ? cap_net_committed : current.tc + net_committed;
    tp_charged  = capped_peak      ? cap_net_peak      : current.tp + net_peak;
    tc_short    = capped_committed ? cap_short_committed : current.tc < 24'(short_committed);
    tp_short    = capped_peak      ? cap_short_peak      : current.tp < 24'(short_peak);

    red    = tp_short;
    yellow = !tp_short && tc_short;

    next_state         = current;
    next_state.last    = stage[8].now;
    next_state.tc      = (red || yellow) ? tc_refilled : tc_charged;
    next_state.tp      = red ? tp_refilled : tp_charged;
    next_color         = red ? 2'd2 : yellow ? 2'd1 : 2'd0;

    if (stage[8].kind == OP_STATE_WRITE) begin
      next_state.tc      = staged_tc ? shadow_tc : tc_refilled;
      next_state.tp      = staged_tp ? shadow_tp : tp_refilled;
      next_state.profile = host_word0[7:0];
    end

    next_profile     = profile[8];
    next_profile.cir = host_word0[19:0];
    if (staged_pir) next_profile.pir = shadow_pir;
    if (staged_cbs) next_profile.cbs = shadow_cbs;
    if (staged_pbs) next_profile.pbs = shadow_pbs;
  end

  always_ff @(posedge clk_core) begin
    result_state   <= next_state;
    result_profile <= next_profile;
    result_color   <= next_color;
  end

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (rst_meters)
      mt_rsp_valid <= '0;
    else
      for (int i = 0; i < 8; i++)
        mt_rsp_valid[i] <= stage[DEPTH].valid && stage[DEPTH].kind == OP_METER
                        && stage[DEPTH].requester == 3'(i);
    for (int i = 0; i < 8; i++)
      mt_rsp_color[i] <= result_color;
  end

  // --------------------------------------------------------------------------
  // Host answers
  // --------------------------------------------------------------------------
  // A state read is answered from stage 3, so it sees only the operations
  // granted six or more cycles before it, and the five after those fall
  // after the read. Profiles change only by host commits, which are written
  // before their acknowledge, so a profile read needs no forwarding.
  logic   state_answer, profile_answer, write_done;
  logic   recent_result, recent_first, recent_second;
  state_t host_state;

  // Results newer than the EBR word
  always_ff @(posedge clk_core) begin
    recent_result <= writes_state(stage[8].valid, stage[8].kind) && stage[8].meter == stage[2].meter;
    recent_first  <= writes_state(stage[9].valid, stage[9].kind) && stage[9].meter == stage[2].meter;
    recent_second <= history_write[1] && history_meter[1] == stage[2].meter;
  end

  always_comb begin
    host_state = ebr_state[3];
    if (recent_second) host_state = history_state[2];
    if (recent_first)  host_state = history_state[1];
    if (recent_result) host_state = result_state;
  end

  assign state_answer   = stage[3].valid && stage[3].kind == OP_STATE_READ;
  assign profile_answer = stage[4].valid && stage[4].kind == OP_PROFILE_READ;
  assign write_done     = stage[DEPTH].valid && (stage[DEPTH].kind == OP_STATE_WRITE ||
                                                 stage[DEPTH].kind == OP_PROFILE_WRITE);
  assign host_done      = state_answer || profile_answer || write_done;

  always_comb begin
    host_result = '0;
    if (state_answer)
      case (host_word)
        2'd0: host_result[7:0]  = host_state.profile;
        2'd1: host_result[23:0] = host_state.tc;
        2'd2: host_result[23:0] = host_state.tp;
        2'd3: host_result[15:0] = host_state.last;
      endcase
    else if (profile_answer)
      case (host_word)
        2'd0: host_result[19:0] = profile_read.cir;
        2'd1: host_result[19:0] = profile_read.pir;
        2'd2: host_result[15:0] = profile_read.cbs;
        2'd3: host_result[15:0] = profile_read.pbs;
      endcase
  end

endmodule
