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

  localparam int POSITIONS = CHAIN_MAX + 1;

  typedef enum logic [4:0] {
    S_START, S_CLEAR, S_CLEAR_DRAIN, S_READY,
    S_HASH, S_HASH_WAIT, S_READ, S_READ_WAIT, S_DECIDE,
    S_WRITE, S_WRITE_DRAIN,
    S_CHAIN_HASH, S_CHAIN_HASH_WAIT, S_CHAIN_CHECK, S_CHAIN_JUDGE, S_CHAIN_STEP,
    S_CHAIN_READ, S_CHAIN_READ_WAIT, S_CHAIN_NEXT,
    S_COUNTER, S_COUNTER_WAIT,
    S_MOVE, S_MOVE_ADDRESS, S_MOVE_READ, S_MOVE_READ_WAIT,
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

  logic [15:0]  chain_pos [2][POSITIONS];
  logic [62:0]  tail_key [2];
  logic [4:0]   chain_len [2];
  logic [1:0]   chain_live;
  logic         chain;
  logic [4:0]   move_index;
  logic         next_way;
  logic [15:0]  next_slot;
  logic [POSITIONS-1:0] held_match, held_match_seen, held_mask;
  logic [4:0]   next_index, step_index;
  logic         step_way, chain_full, abandon;

  logic [3:0]   status;
  logic [4:0]   moves_taken;
  logic [35:0]  count_forwarded, count_dropped;
  logic         counter_word;

  logic [35:0]  new_word [3];
  logic [1:0]   match;

  assign new_word[0] = key[35:0];
  assign new_word[1] = {session[7:0], 1'b1, key[62:36]};
  assign new_word[2] = {1'b0, handle, blocked, meter, qf, session[11:8]};

  // The key compare is done as the words arrive, a half per cycle
  logic low_match;

  always_ff @(posedge clk) begin
    if (data_valid) begin
      if (data_index == 3'd0 || data_index == 3'd3) low_match <= (data == key[35:0]);
      if (data_index == 3'd1) match[0] <= low_match && data[27] && (data[26:0] == key[62:36]);
      if (data_index == 3'd4) match[1] <= low_match && data[27] && (data[26:0] == key[62:36]);
    end
  end

  // Positions of the current chain that equal its next slot; a position in
  // the other way or past the chain's end never matches
  assign next_index = chain_len[chain] + 1'b1;
  assign next_way   = chain ^ next_index[0];

  always_comb begin
    for (int j = 0; j < POSITIONS; j++) begin
      held_match[j] = held_mask[j] && (chain_pos[chain][j] == next_slot);
    end
  end

  // --------------------------------------------------------------------------
  // Outputs to the shared units
  // --------------------------------------------------------------------------
  logic safe_point;

  assign safe_point   = state == S_READY || state == S_MOVE || state == S_CLEAR || state == S_START;
  assign counter_hold = quiesce_req && safe_point;

  assign hash_valid  = (state == S_HASH) || (state == S_CHAIN_HASH);
  assign hash_key    = (state == S_HASH) ? key : tail_key[chain];

  always_comb begin
    read_valid  = 1'b0;
    read_two    = 1'b0;
    read_addr_a = {read_base, 2'b00};
    read_addr_b = {2'b01, home[1]};
    if (write_idle) begin
      case (state)
        S_READ: begin
          read_valid = 1'b1;
          read_two   = 1'b1;
        end
        S_CHAIN_READ, S_MOVE_READ: read_valid = 1'b1;
        default: ;
      endcase
    end
  end

  assign write_push = write_room && ((state == S_WRITE) || ((state == S_CLEAR) && !quiesce_req));
  assign write_addr = (state == S_CLEAR) ? clear_addr : {group_base, group_index};
  assign write_data = (state == S_CLEAR) ? 36'd0 : group_word[group_index];
  assign write_last = (state == S_CLEAR) || (group_index == group_last);

  assign counter_valid = (state == S_COUNTER);
  assign counter_read  = (opcode == OP_COUNTER_READ);
  assign counter_index = {handle, counter_word};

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
      next_slot       <= '0;
      chain_full      <= 1'b0;
      abandon         <= 1'b0;
      step_index      <= '0;
      step_way        <= 1'b0;
      held_match_seen <= '0;
      held_mask       <= '0;
      status          <= '0;
      count_forwarded <= '0;
      count_dropped   <= '0;
      counter_word    <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      quiesce_gnt  <= quiesce_req && safe_point && write_idle && counter_idle;

      if (command_valid) begin
        command_pending <= 1'b1;
        command_buffer  <= command_data;
        buffer_epoch    <= epoch;
      end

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
          if (write_push) begin
            clear_addr <= clear_addr + 1'b1;
            if (clear_addr == 20'(CLEAR_WORDS - 1)) state <= S_CLEAR_DRAIN;
          end
        end
        S_CLEAR_DRAIN: begin
          if (write_idle) begin
            table_ready <= 1'b1;
            state       <= S_READY;
          end
        end

        // Command start
        S_READY: begin
          if (command_pending && !quiesce_req) begin
            command_pending <= command_valid;
            command_held    <= command_buffer;
            command_epoch   <= buffer_epoch;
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

        // Outcome of the two home slots
        S_DECIDE: begin
          present   <= match;
          ways_left <= match;
          if (opcode == OP_INSERT) begin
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
              state      <= S_COUNTER;
              counter_then_move <= 1'b1;
            end else if (!slot_word[1][1][27]) begin
              chain      <= 1'b1;
              move_index <= '0;
              state      <= S_COUNTER;
              counter_then_move <= 1'b1;
            end else begin
              state <= S_CHAIN_HASH;
            end
          end else if (match == 2'b00) begin
            status <= STATUS_NOT_FOUND;
            state  <= S_DONE;
          end else if (opcode == OP_READ) begin
            state <= S_DONE;
          end else if (opcode == OP_DELETE || opcode == OP_MODIFY ||
                       opcode == OP_BLOCK  || opcode == OP_UNBLOCK) begin
            state <= S_WRITE_DRAIN;
            write_then_move <= 1'b0;
          end else begin
            status <= STATUS_NOT_FOUND;
            state  <= S_DONE;
          end
        end

        // Group writes of delete, modify and block, one way at a time
        S_WRITE: begin
          if (write_push) begin
            group_index <= group_index + 1'b1;
            if (group_index == group_last) state <= state_t'(write_then_move ? S_MOVE : S_WRITE_DRAIN);
          end
        end
        S_WRITE_DRAIN: begin
          if (opcode != OP_INSERT && ways_left != 2'b00) begin
            logic way;
            way = !ways_left[0];
            ways_left[way] <= 1'b0;
            group_base <= slot_base(way, home[way]);
            for (int k = 0; k < 3; k++) group_word[k] <= slot_word[way][k];
            case (opcode)
              OP_DELETE: begin
                group_word[1][27] <= 1'b0;
                group_last  <= 2'd1;
                group_index <= 2'd1;
              end
              OP_MODIFY: begin
                group_word[1] <= {session[7:0], slot_word[way][1][27:0]};
                group_word[2] <= {1'b0, handle, slot_word[way][2][19], meter, qf, session[11:8]};
                group_last  <= 2'd2;
                group_index <= 2'd1;
              end
              default: begin
                group_word[2][19] <= (opcode == OP_BLOCK);
                group_last  <= 2'd2;
                group_index <= 2'd2;
              end
            endcase
            state <= S_WRITE;
          end else if (write_idle) begin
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
          held_match_seen <= held_match;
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
              if (!slot_word[0][1][27]) begin
                move_index    <= chain_len[chain];
                state         <= S_COUNTER;
                counter_then_move <= 1'b1;
              end else begin
                tail_key[chain] <= {slot_word[0][1][26:0], slot_word[0][0]};
                state           <= S_CHAIN_NEXT;
              end
            end
          end
        end
        S_CHAIN_NEXT: begin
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
          if (!quiesce_req) begin
            if (move_index == '0) begin
              group_base  <= slot_base(chain, chain_pos[chain][0]);
              for (int k = 0; k < 3; k++) group_word[k] <= new_word[k];
              group_last  <= 2'd2;
              group_index <= 2'd0;
              write_then_move <= 1'b0;
              state       <= S_WRITE;
            end else begin
              move_index <= move_index - 1'b1;
              state      <= S_MOVE_ADDRESS;
            end
          end
        end
        S_MOVE_ADDRESS: begin
          read_base   <= slot_base(chain ^ move_index[0], chain_pos[chain][move_index]);
          move_target <= slot_base(chain ^ !move_index[0], chain_pos[chain][move_index + 1'b1]);
          state       <= S_MOVE_READ;
        end
        S_MOVE_READ: begin
          if (read_take) state <= S_MOVE_READ_WAIT;
        end
        S_MOVE_READ_WAIT: begin
          if (data_valid) begin
            group_word[data_index[1:0]] <= data;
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
          if (command_epoch == epoch) begin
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
