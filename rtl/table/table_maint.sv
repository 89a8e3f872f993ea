// ============================================================================
// table_maint.sv : stream table maintenance engine
// ============================================================================

module table_maint #(
  parameter int CHAIN_MAX   = 16,
  parameter int CLEAR_WORDS = 524288
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   epoch,

  // Start-up clear and reset deferral
  input  logic         clear_on_start,
  output logic         table_ready,
  input  logic         quiesce_req,
  output logic         quiesce_gnt,

  // Commands from clk_core
  input  logic         command_valid,
  input  logic [109:0] command_data,
  output logic         result_valid,
  output logic [125:0] result_data,

  // Hash port
  output logic         hash_valid,
  output logic [62:0]  hash_key,
  input  logic         hash_take,
  input  logic         hash_done,
  input  logic [15:0]  hash_h0,
  input  logic [15:0]  hash_h1,

  // Scheduler
  output logic         read_valid,
  output logic         read_two,
  output logic [19:0]  read_addr_a,
  output logic [19:2]  read_addr_b,
  input  logic         read_take,

  output logic         write_push,
  output logic [19:0]  write_addr,
  output logic [35:0]  write_data,
  output logic         write_last,
  input  logic         write_room,
  input  logic         write_idle,

  // Read data
  input  logic         data_valid,
  input  logic [2:0]   data_index,
  input  logic [35:0]  data,

  // Counter engine
  output logic         counter_hold,
  input  logic         counter_idle,
  output logic         counter_valid,
  output logic         counter_read,
  output logic [15:0]  counter_index,
  input  logic         counter_take,
  input  logic         counter_done,
  input  logic [35:0]  counter_data
);

  // --------------------------------------------------------------------------
  // Opcodes and status
  // --------------------------------------------------------------------------
  localparam logic [3:0] OP_INSERT        = 4'd1;
  localparam logic [3:0] OP_DELETE        = 4'd2;
  localparam logic [3:0] OP_MODIFY        = 4'd3;
  localparam logic [3:0] OP_BLOCK         = 4'd4;
  localparam logic [3:0] OP_UNBLOCK       = 4'd5;
  localparam logic [3:0] OP_READ          = 4'd6;
  localparam logic [3:0] OP_COUNTER_READ  = 4'd7;
  localparam logic [3:0] OP_COUNTER_CLEAR = 4'd8;

  localparam logic [3:0] STATUS_OK        = 4'd2;
  localparam logic [3:0] STATUS_EXISTS    = 4'd3;
  localparam logic [3:0] STATUS_NOT_FOUND = 4'd4;
  localparam logic [3:0] STATUS_REFUSED   = 4'd5;

  localparam int POSITIONS       = CHAIN_MAX + 1;
  localparam int POSITION_GROUPS = (POSITIONS + 7) / 8;

  typedef enum logic [4:0] {
    S_START, S_CLEAR, S_CLEAR_DRAIN, S_READY,
    S_HASH, S_HASH_WAIT, S_READ, S_READ_WAIT, S_DECIDE,
    S_WRITE, S_WRITE_DRAIN,
    S_CHAIN_HASH, S_CHAIN_HASH_WAIT, S_CHAIN_CHECK, S_CHAIN_MATCH, S_CHAIN_JUDGE, S_CHAIN_STEP,
    S_CHAIN_READ, S_CHAIN_READ_WAIT, S_CHAIN_SLOT, S_CHAIN_NEXT,
    S_COUNTER, S_COUNTER_WAIT,
    S_MOVE, S_MOVE_ADDRESS, S_MOVE_BASE, S_MOVE_READ, S_MOVE_READ_WAIT,
    S_DONE
  } state_t;

  // One-hot, because every step of the engine decodes the state
  (* fsm_encoding = "one-hot" *) state_t state;
  logic   write_then_move, counter_then_move;

  // --------------------------------------------------------------------------
  // Command fields
  // --------------------------------------------------------------------------
  logic         command_pending;
  logic [109:0] command_held, command_buffer;
  logic [1:0]   buffer_epoch;
  logic [3:0]   opcode;
  logic [62:0]  key;
  logic [11:0]  session;
  logic [1:0]   qf;
  logic [12:0]  meter;
  logic         blocked;
  logic [14:0]  handle;
  logic [1:0]   command_epoch;
  logic         buffer_cut, command_cut;

  assign {opcode, key, session, qf, meter, blocked, handle} = command_held;

  function automatic logic [19:2] slot_base(input logic way, input logic [15:0] slot);
    return {1'b0, way, slot};
  endfunction

  // --------------------------------------------------------------------------
  // Working state
  // --------------------------------------------------------------------------
  logic [35:0]  slot_word [2][3];
  logic [1:0]   present;
  logic [15:0]  home [2];
  logic [19:0]  clear_addr;
  logic [2:0]   start_wait;

  logic [35:0]  group_word [3];
  logic [19:2]  group_base, read_base, move_target;
  logic [1:0]   group_last, group_index;
  logic [1:0]   ways_left;

  logic [15:0]  chain_pos [2][8 * POSITION_GROUPS];
  logic [15:0]  position_group [POSITION_GROUPS];
  logic [62:0]  tail_key [2];
  logic [4:0]   chain_len [2];
  logic [1:0]   chain_live;
  logic         chain;
  logic [4:0]   move_index;
  logic         move_first, tail_load;
  logic         op_insert, op_delete, op_modify, op_block, op_read, op_change;
  logic         next_way;
  logic [15:0]  next_slot;
  logic [POSITIONS-1:0] held_match_seen, held_mask, slot_low_equal, slot_high_equal;
  logic [4:0]   next_index, step_index;
  logic         step_way, chain_full, abandon, slot_free;

  logic [3:0]   status;
  logic [4:0]   moves_taken;
  logic [35:0]  count_forwarded, count_dropped;
  logic         counter_word;

  logic [35:0]  new_word [3];
  logic [1:0]   match;

  assign new_word[0] = key[35:0];
  assign new_word[1] = {session[7:0], 1'b1, key[62:36]};
  assign new_word[2] = {1'b0, handle, blocked, meter, qf, session[11:8]};

  // The key is compared in chunks as the words arrive, and a way's match is
  // formed in the cycle after its second word, before the burst ends.
  function automatic logic [4:0] chunks_equal(input logic [35:0] a, input logic [35:0] b);
    for (int j = 0; j < 4; j++) chunks_equal[j] = (a[8*j +: 8] == b[8*j +: 8]);
    chunks_equal[4] = (a[35:32] == b[35:32]);
  endfunction

  logic [4:0] low_equal, high_equal;
  logic       match_check, match_way;

  always_ff @(posedge clk) begin
    if (data_valid) begin
      if (data_index == 3'd0 || data_index == 3'd3) low_equal <= chunks_equal(data, key[35:0]);
      if (data_index == 3'd1 || data_index == 3'd4) begin
        high_equal <= chunks_equal({8'd0, data[27:0]}, {9'd1, key[62:36]});
      end
    end
    match_way <= (data_index == 3'd4);
    if (match_check) match[match_way] <= (&low_equal) && (&high_equal);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) match_check <= 1'b0;
    else     match_check <= data_valid && (data_index == 3'd1 || data_index == 3'd4);
  end

  // A chain slot that holds the key of the slot before it on the chain is
  // the second copy of an entry that a clk_sram reset left in both ways. It
  // is taken as free: the move writes the same entry over it, and the first
  // copy is then overwritten by the entry behind it.
  // The chain's tail is copied ahead of the read, to keep the chain select
  // out of the compare.
  logic [62:0] read_tail;
  logic [4:0]  tail_low_equal, tail_high_equal;
  logic        copy_seen;

  always_ff @(posedge clk) begin
    if (state == S_CHAIN_STEP) read_tail <= tail_key[chain];
    if (data_valid && data_index == 3'd0) tail_low_equal <= chunks_equal(data, read_tail[35:0]);
    if (data_valid && data_index == 3'd1) begin
      tail_high_equal <= chunks_equal({8'd0, data[27:0]}, {9'd1, read_tail[62:36]});
    end
  end

  assign copy_seen = (&tail_low_equal) && (&tail_high_equal);

  // A position of the current chain that equals its next slot is a revisit.
  // The mask keeps out positions in the other way or past the chain's end,
  // and the compare is split over two steps.
  assign next_index = chain_len[chain] + 1'b1;
  assign next_way   = chain ^ next_index[0];

  // --------------------------------------------------------------------------
  // Outputs to the shared units
  // --------------------------------------------------------------------------
  // Reads and writes leave through registers, so the scheduler sees only
  // flip-flops. A write still in its output register counts as posted.
  logic safe_point, write_go, writes_done, quiesce, go;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) quiesce <= 1'b0;
    else     quiesce <= quiesce_req;
  end

  // Starts and moves act on go, a cycle after the request is sampled, to
  // keep the request's route off the wide command enables. One taken as the
  // request rises breaks the quiet run, so no grant counts out under it.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) go <= 1'b0;
    else     go <= !quiesce && !go && ((state == S_READY && command_pending) || state == S_MOVE);
  end

  // No grant before or during the start-up clear, which runs on under a
  // held request. A clk_sram reset there would end the clear with the table
  // reported ready.
  assign safe_point  = state == S_READY || state == S_MOVE;
  assign write_go    = write_room && ((state == S_WRITE) || (state == S_CLEAR));
  assign writes_done = write_idle && !write_push;

  // The last write is still in the scheduler's command register and the pad
  // pipeline for four cycles after the queues report empty, and a reset
  // would cut it off before the data reaches the pins, so the grant waits.
  localparam int WRITE_TAIL = 4;

  // The quiet condition is registered beside the engine and counted from
  // there, so the grant flip-flop, which the reset controller reads in
  // another clock, sees only flip-flops wherever it is placed. The grant
  // then comes one cycle later than the count alone would give. From its
  // second quiet cycle under a held request the engine stays quiet, because
  // go stays low while the request is high.
  logic       quiet, quiet_seen;
  logic [2:0] quiet_cycles;

  assign quiet = quiesce && safe_point && writes_done && counter_idle;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      quiet_seen   <= 1'b0;
      quiet_cycles <= '0;
    end else begin
      quiet_seen <= quiet;
      if (!quiet_seen)                         quiet_cycles <= '0;
      else if (quiet_cycles != 3'(WRITE_TAIL)) quiet_cycles <= quiet_cycles + 1'b1;
    end
  end

  assign hash_valid  = (state == S_HASH) || (state == S_CHAIN_HASH);
  assign hash_key    = (state == S_HASH) ? key : tail_key[chain];

  assign read_addr_a = {read_base, 2'b00};
  assign read_addr_b = {2'b01, home[1]};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      counter_hold <= 1'b0;
      read_valid   <= 1'b0;
      read_two     <= 1'b0;
      write_push   <= 1'b0;
      write_last   <= 1'b0;
    end else begin
      counter_hold <= quiesce && safe_point;
      read_valid   <= writes_done && !read_take &&
                      (state == S_READ || state == S_CHAIN_READ || state == S_MOVE_READ);
      read_two     <= (state == S_READ);
      write_push   <= write_go;
      write_last   <= (state == S_CLEAR) || (group_index == group_last);
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= (state == S_CLEAR) ? clear_addr : {group_base, group_index};
    write_data <= (state == S_CLEAR) ? 36'd0 : group_word[group_index];
  end

  assign counter_valid = (state == S_COUNTER);
  assign counter_read  = (opcode == OP_COUNTER_READ);
  assign counter_index = {handle, counter_word};

  // --------------------------------------------------------------------------
  // Group words
  // --------------------------------------------------------------------------
  // Each source has its own select, decoded from flags that are registered
  // when the command starts.
  logic        load_drain, load_new, drain_way;
  logic [2:0]  load_data;
  logic [35:0] drain_word [3];

  assign drain_way  = !ways_left[0];
  assign load_drain = (state == S_WRITE_DRAIN) && !op_insert && (ways_left != 2'b00);
  assign load_new   = (state == S_MOVE) && go && move_first;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      load_data[k]  = (state == S_MOVE_READ_WAIT) && data_valid && (data_index[1:0] == 2'(k));
      drain_word[k] = slot_word[drain_way][k];
    end
    if (op_delete) drain_word[1][27] = 1'b0;
    if (op_modify) begin
      drain_word[1][35:28] = session[7:0];
      drain_word[2]        = {1'b0, handle, slot_word[drain_way][2][19], meter, qf, session[11:8]};
    end else if (!op_delete) begin
      drain_word[2][19] = op_block;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (load_drain || load_new || load_data[k]) begin
        group_word[k] <= ({36{load_drain}} & drain_word[k]) | ({36{load_new}} & new_word[k]) |
                         ({36{load_data[k]}} & data);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result fields
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                 moves_taken <= '0;
    else if (state == S_READY)               moves_taken <= '0;
    else if (state == S_COUNTER && counter_then_move && !counter_word)
                                             moves_taken <= move_index;
  end

  logic        result_way;
  logic [42:0] result_fields;

  assign result_way    = !present[0];
  assign result_fields = {slot_word[result_way][2][19], slot_word[result_way][2][3:0],
                          slot_word[result_way][1][35:28], slot_word[result_way][2][5:4],
                          slot_word[result_way][2][18:6], slot_word[result_way][2][34:20]};

  // --------------------------------------------------------------------------
  // Inputs from the shared units, registered
  // --------------------------------------------------------------------------
  logic        hashed;
  logic [15:0] hashed_h0, hashed_h1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) hashed <= 1'b0;
    else     hashed <= hash_done;
  end

  always_ff @(posedge clk) begin
    hashed_h0 <= hash_h0;
    hashed_h1 <= hash_h1;
  end

  // --------------------------------------------------------------------------
  // Engine
  // --------------------------------------------------------------------------
  // Every register of this block is reset. One left out would take the reset
  // as a clock enable, which starts a clk_sram path at the reset flip-flop.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= S_START;
      write_then_move   <= 1'b0;
      counter_then_move <= 1'b0;
      command_pending <= 1'b0;
      command_held    <= '0;
      command_buffer  <= '0;
      command_epoch   <= '0;
      buffer_epoch    <= '0;
      buffer_cut      <= 1'b0;
      command_cut     <= 1'b0;
      table_ready     <= 1'b0;
      quiesce_gnt     <= 1'b0;
      result_valid    <= 1'b0;
      result_data     <= '0;
      clear_addr      <= '0;
      start_wait      <= '0;
      present         <= '0;
      home[0]         <= '0;
      home[1]         <= '0;
      group_base      <= '0;
      read_base       <= '0;
      move_target     <= '0;
      group_last      <= '0;
      group_index     <= '0;
      ways_left       <= '0;
      chain_len[0]    <= '0;
      chain_len[1]    <= '0;
      chain_live      <= '0;
      chain           <= 1'b0;
      move_index      <= '0;
      move_first      <= 1'b1;
      tail_load       <= 1'b0;
      op_insert       <= 1'b0;
      op_delete       <= 1'b0;
      op_modify       <= 1'b0;
      op_block        <= 1'b0;
      op_read         <= 1'b0;
      op_change       <= 1'b0;
      next_slot       <= '0;
      chain_full      <= 1'b0;
      abandon         <= 1'b0;
      slot_free       <= 1'b0;
      step_index      <= '0;
      step_way        <= 1'b0;
      held_match_seen <= '0;
      held_mask       <= '0;
      status          <= '0;
      count_forwarded <= '0;
      count_dropped   <= '0;
      counter_word    <= 1'b0;
      slot_low_equal  <= '0;
      slot_high_equal <= '0;
      for (int w = 0; w < 2; w++) begin
        tail_key[w] <= '0;
        for (int k = 0; k < 3; k++) slot_word[w][k] <= '0;
        for (int j = 0; j < 8 * POSITION_GROUPS; j++) chain_pos[w][j] <= '0;
      end
      for (int g = 0; g < POSITION_GROUPS; g++) position_group[g] <= '0;
    end else begin
      result_valid <= 1'b0;
      tail_load    <= 1'b0;
      quiesce_gnt  <= quiet_seen && (quiet_cycles == 3'(WRITE_TAIL));

      // A command is cut once the epoch has moved since it arrived. The flags
      // hold that past a wrap of the two-bit epoch, which four clk_core
      // resets during one long insertion would bring about.
      if (command_valid) begin
        command_pending <= 1'b1;
        command_buffer  <= command_data;
        buffer_epoch    <= epoch;
        buffer_cut      <= 1'b0;
      end else if (buffer_epoch != epoch) begin
        buffer_cut      <= 1'b1;
      end
      if (command_epoch != epoch) command_cut <= 1'b1;

      case (state)
        // Start-up clear
        S_START: begin
          start_wait <= start_wait + 1'b1;
          if (start_wait == 3'd7) begin
            if (clear_on_start) begin
              state <= S_CLEAR;
            end else begin
              table_ready <= 1'b1;
              state       <= S_READY;
            end
          end
        end
        S_CLEAR: begin
          if (write_go) begin
            clear_addr <= clear_addr + 1'b1;
            if (clear_addr == 20'(CLEAR_WORDS - 1)) state <= S_CLEAR_DRAIN;
          end
        end
        S_CLEAR_DRAIN: begin
          if (writes_done) begin
            table_ready <= 1'b1;
            state       <= S_READY;
          end
        end

        // Command start. A command cut by a clk_core reset before it started
        // is dropped here.
        S_READY: begin
          if (go && buffer_cut) begin
            command_pending <= command_valid;
          end else if (go) begin
            command_pending <= command_valid;
            command_cut     <= 1'b0;
            command_held    <= command_buffer;
            command_epoch   <= buffer_epoch;
            op_insert       <= (command_buffer[109:106] == OP_INSERT);
            op_delete       <= (command_buffer[109:106] == OP_DELETE);
            op_modify       <= (command_buffer[109:106] == OP_MODIFY);
            op_block        <= (command_buffer[109:106] == OP_BLOCK);
            op_read         <= (command_buffer[109:106] == OP_READ);
            op_change       <= (command_buffer[109:106] == OP_DELETE) || (command_buffer[109:106] == OP_MODIFY) ||
                               (command_buffer[109:106] == OP_BLOCK)  || (command_buffer[109:106] == OP_UNBLOCK);
            present         <= '0;
            count_forwarded <= '0;
            count_dropped   <= '0;
            counter_word    <= 1'b0;
            status          <= STATUS_OK;
            chain_len[0]    <= '0;
            chain_len[1]    <= '0;
            if (command_buffer[109:106] == OP_COUNTER_READ || command_buffer[109:106] == OP_COUNTER_CLEAR) begin
              counter_then_move <= 1'b0;
              state         <= S_COUNTER;
            end else begin
              state <= S_HASH;
            end
          end
        end
        S_HASH: begin
          if (hash_take) state <= S_HASH_WAIT;
        end
        S_HASH_WAIT: begin
          if (hashed) begin
            home[0]   <= hashed_h0;
            home[1]   <= hashed_h1;
            read_base <= slot_base(1'b0, hashed_h0);
            state     <= S_READ;
          end
        end
        S_READ: begin
          if (read_take) state <= S_READ_WAIT;
        end
        S_READ_WAIT: begin
          if (data_valid) begin
            if (data_index >= 3'd3) slot_word[1][2'(data_index - 3'd3)] <= data;
            else                    slot_word[0][data_index[1:0]] <= data;
            if (data_index == 3'd5) state <= S_DECIDE;
          end
        end

        // Outcome of the two home slots. A command cut by a clk_core reset
        // ends here, before its first write.
        S_DECIDE: begin
          present   <= match;
          ways_left <= match;
          if (command_cut) begin
            state <= S_DONE;
          end else if (op_insert) begin
            chain_pos[0][0] <= home[0];
            chain_pos[1][0] <= home[1];
            tail_key[0]     <= {slot_word[0][1][26:0], slot_word[0][0]};
            tail_key[1]     <= {slot_word[1][1][26:0], slot_word[1][0]};
            chain_live      <= 2'b11;
            chain           <= 1'b0;
            if (match != 2'b00) begin
              status <= STATUS_EXISTS;
              state  <= S_DONE;
            end else if (!slot_word[0][1][27]) begin
              chain      <= 1'b0;
              move_index <= '0;
              move_first <= 1'b1;
              state      <= S_COUNTER;
              counter_then_move <= 1'b1;
            end else if (!slot_word[1][1][27]) begin
              chain      <= 1'b1;
              move_index <= '0;
              move_first <= 1'b1;
              state      <= S_COUNTER;
              counter_then_move <= 1'b1;
            end else begin
              state <= S_CHAIN_HASH;
            end
          end else if (match == 2'b00) begin
            status <= STATUS_NOT_FOUND;
            state  <= S_DONE;
          end else if (op_read) begin
            state <= S_DONE;
          end else if (op_change) begin
            state <= S_WRITE_DRAIN;
            write_then_move <= 1'b0;
          end else begin
            status <= STATUS_NOT_FOUND;
            state  <= S_DONE;
          end
        end

        // Group writes of delete, modify and block, one way at a time
        S_WRITE: begin
          if (write_go) begin
            group_index <= group_index + 1'b1;
            if (group_index == group_last) state <= state_t'(write_then_move ? S_MOVE : S_WRITE_DRAIN);
          end
        end
        S_WRITE_DRAIN: begin
          if (load_drain) begin
            ways_left[drain_way] <= 1'b0;
            group_base  <= slot_base(drain_way, home[drain_way]);
            group_last  <= op_delete ? 2'd1 : 2'd2;
            group_index <= (op_delete || op_modify) ? 2'd1 : 2'd2;
            state       <= S_WRITE;
          end else if (writes_done) begin
            state <= S_DONE;
          end
        end

        // Displacement chains, stepped alternately
        S_CHAIN_HASH: begin
          step_index <= next_index;
          step_way   <= next_way;
          chain_full <= (32'(chain_len[chain]) >= CHAIN_MAX);
          if (hash_take) state <= S_CHAIN_HASH_WAIT;
        end
        S_CHAIN_HASH_WAIT: begin
          for (int j = 0; j < POSITIONS; j++) begin
            held_mask[j] <= (5'(j) < step_index) && ((chain ^ j[0]) == step_way);
          end
          if (hashed) begin
            next_slot <= step_way ? hashed_h1 : hashed_h0;
            state     <= S_CHAIN_CHECK;
          end
        end
        S_CHAIN_CHECK: begin
          for (int j = 0; j < POSITIONS; j++) begin
            slot_low_equal[j]  <= (chain_pos[chain][j][7:0] == next_slot[7:0]);
            slot_high_equal[j] <= (chain_pos[chain][j][15:8] == next_slot[15:8]);
          end
          state <= S_CHAIN_MATCH;
        end
        S_CHAIN_MATCH: begin
          held_match_seen <= held_mask & slot_low_equal & slot_high_equal;
          state           <= S_CHAIN_JUDGE;
        end
        S_CHAIN_JUDGE: begin
          abandon <= chain_full || (held_match_seen != '0);
          state   <= S_CHAIN_STEP;
        end
        S_CHAIN_STEP: begin
          if (abandon) begin
            chain_live[chain] <= 1'b0;
            state             <= S_CHAIN_NEXT;
          end else begin
            chain_pos[chain][step_index] <= next_slot;
            chain_len[chain]             <= step_index;
            read_base                    <= slot_base(step_way, next_slot);
            state                        <= S_CHAIN_READ;
          end
        end
        S_CHAIN_READ: begin
          if (read_take) state <= S_CHAIN_READ_WAIT;
        end
        S_CHAIN_READ_WAIT: begin
          if (data_valid) begin
            slot_word[0][data_index[1:0]] <= data;
            if (data_index == 3'd2) begin
              slot_free <= !slot_word[0][1][27] || copy_seen;
              state     <= S_CHAIN_SLOT;
            end
          end
        end
        S_CHAIN_SLOT: begin
          if (slot_free) begin
            move_index        <= chain_len[chain];
            move_first        <= 1'b0;
            state             <= S_COUNTER;
            counter_then_move <= 1'b1;
          end else begin
            tail_load <= 1'b1;
            state     <= S_CHAIN_NEXT;
          end
        end
        // The occupied slot's key becomes the chain's tail here, a cycle
        // after its last word, to keep the word decode off the key's enable
        S_CHAIN_NEXT: begin
          if (tail_load) tail_key[chain] <= {slot_word[0][1][26:0], slot_word[0][0]};
          if (chain_live == 2'b00) begin
            status <= STATUS_REFUSED;
            state  <= S_DONE;
          end else begin
            if (chain_live[!chain]) chain <= !chain;
            state <= S_CHAIN_HASH;
          end
        end

        // Counter words of the handle
        S_COUNTER: begin
          if (counter_take) state <= S_COUNTER_WAIT;
        end
        S_COUNTER_WAIT: begin
          if (counter_done) begin
            if (counter_word) count_dropped <= counter_data;
            else              count_forwarded <= counter_data;
            counter_word <= !counter_word;
            state        <= state_t'(!counter_word ? S_COUNTER : counter_then_move ? S_MOVE : S_DONE);
          end
        end

        // Moves from the far end, then the new entry into the first slot
        S_MOVE: begin
          if (go) begin
            if (command_cut) begin
              state <= S_DONE;
            end else if (move_first) begin
              group_base  <= slot_base(chain, chain_pos[chain][0]);
              group_last  <= 2'd2;
              group_index <= 2'd0;
              write_then_move <= 1'b0;
              state       <= S_WRITE;
            end else begin
              move_index <= move_index - 1'b1;
              move_first <= (move_index == 5'd1);
              state      <= S_MOVE_ADDRESS;
            end
          end
        end
        // A move writes to the slot read by the move before it, or for the
        // first move to the free slot that ended the chain, so the target is
        // the old read base. The position is picked in two steps.
        S_MOVE_ADDRESS: begin
          for (int g = 0; g < POSITION_GROUPS; g++) begin
            position_group[g] <= chain_pos[chain][8 * g + 32'(move_index[2:0])];
          end
          move_target <= read_base;
          state       <= S_MOVE_BASE;
        end
        S_MOVE_BASE: begin
          read_base <= slot_base(chain ^ move_index[0], position_group[move_index[4:3]]);
          state     <= S_MOVE_READ;
        end
        S_MOVE_READ: begin
          if (read_take) state <= S_MOVE_READ_WAIT;
        end
        S_MOVE_READ_WAIT: begin
          if (data_valid) begin
            if (data_index == 3'd2) begin
              group_base  <= move_target;
              group_last  <= 2'd2;
              group_index <= 2'd0;
              write_then_move <= 1'b1;
              state       <= S_WRITE;
            end
          end
        end

        S_DONE: begin
          if (!command_cut && command_epoch == epoch) begin
            result_valid <= 1'b1;
          end
          result_data <= {status, moves_taken, present, result_fields, count_forwarded, count_dropped};
          state <= S_READY;
        end

        default: state <= S_READY;
      endcase
    end
  end

endmodule
