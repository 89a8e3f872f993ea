// ============================================================================
// table_sched.sv : SRAM command scheduler and posted write queues
// ============================================================================

module table_sched #(
  parameter int SRAM_RD_LAT = 3,
  parameter int BURST_MAX   = 16
) (
  input  logic        clk,
  input  logic        rst,

  // Lookup bursts, six reads each
  input  logic        lookup_valid,
  input  logic [15:0] lookup_h0,
  input  logic [15:0] lookup_h1,
  output logic        lookup_take,

  // Counter reads, one word each
  input  logic        counter_read_valid,
  input  logic        counter_read_more,
  input  logic [19:0] counter_read_addr,
  input  logic [2:0]  counter_read_entry,
  output logic        counter_read_take,

  // Maintenance reads, one or two slots
  input  logic        maint_read_valid,
  input  logic        maint_read_two,
  input  logic [19:0] maint_read_addr_a,
  input  logic [19:2] maint_read_addr_b,
  output logic        maint_read_take,

  // Maintenance writes, in groups issued without a break
  input  logic        maint_write_push,
  input  logic [19:0] maint_write_addr,
  input  logic [35:0] maint_write_data,
  input  logic        maint_write_last,
  output logic        maint_write_room,
  output logic        maint_write_idle,

  // Counter writes
  input  logic        counter_write_push,
  input  logic [19:0] counter_write_addr,
  input  logic [35:0] counter_write_data,
  input  logic [2:0]  counter_write_entry,
  output logic [4:0]  counter_write_free,
  output logic        counter_write_issued,
  output logic [2:0]  counter_write_issued_entry,

  // Commands to the I/O registers
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [19:0] cmd_addr,
  output logic [35:0] cmd_wdata,
  output logic [4:0]  cmd_tag
);

  localparam logic [1:0] SOURCE_LOOKUP  = 2'd0;
  localparam logic [1:0] SOURCE_COUNTER = 2'd1;
  localparam logic [1:0] SOURCE_MAINT   = 2'd2;

  // A write may follow a read only this many cycles later, so that its data
  // slot on the bus clears the read data and its hold time.
  localparam int TURNAROUND = SRAM_RD_LAT - 1;

  // --------------------------------------------------------------------------
  // Posted write queues
  // --------------------------------------------------------------------------
  logic [56:0] maint_head;
  logic        maint_empty, maint_pop, maint_last;
  logic [4:0]  maint_count;
  logic        grant_lookup, grant_counter_read, grant_maint_read;
  logic        grant_counter_write, grant_maint_write;

  /* verilator lint_off PINCONNECTEMPTY */
  table_fifo #(.WIDTH(57), .DEPTH_LOG2(4)) maint_queue (
    .clk, .rst,
    .push(maint_write_push), .push_data({maint_write_last, maint_write_addr, maint_write_data}),
    .pop(maint_pop), .head(maint_head), .empty(maint_empty), .more(), .full(),
    .count(maint_count)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign maint_last = maint_head[56];

  logic [58:0] counter_head;
  logic        counter_empty, counter_more, counter_pop;
  logic [4:0]  counter_count;

  /* verilator lint_off PINCONNECTEMPTY */
  table_fifo #(.WIDTH(59), .DEPTH_LOG2(4)) counter_queue (
    .clk, .rst,
    .push(counter_write_push),
    .push_data({counter_write_entry, counter_write_addr, counter_write_data}),
    .pop(counter_pop), .head(counter_head), .empty(counter_empty), .more(counter_more), .full(),
    .count(counter_count)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Room is registered from a count that trails the engine's write decision
  // by two cycles, so up to three more words can arrive once it is seen,
  // which the 16 places cover. Free places of the counter queue move with its
  // count.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      maint_write_room   <= 1'b0;
      counter_write_free <= 5'd16;
    end else begin
      maint_write_room <= (maint_count < 5'd13);
      if (counter_write_push && !counter_pop)      counter_write_free <= counter_write_free - 1'b1;
      else if (!counter_write_push && counter_pop) counter_write_free <= counter_write_free + 1'b1;
    end
  end

  // Whole groups only, so that a group never waits on its own tail. A group
  // leaves the count when it is granted, so the flags a cycle later already
  // exclude it.
  logic [4:0] maint_groups;
  logic       groups_one, groups_two, group_in, group_out;

  assign group_in  = maint_write_push && maint_write_last;
  assign group_out = grant_maint_write;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      maint_groups <= '0;
      groups_one   <= 1'b0;
      groups_two   <= 1'b0;
    end else if (group_in && !group_out) begin
      maint_groups <= maint_groups + 1'b1;
      groups_one   <= 1'b1;
      groups_two   <= (maint_groups != '0);
    end else if (!group_in && group_out) begin
      maint_groups <= maint_groups - 1'b1;
      groups_one   <= (maint_groups > 5'd1);
      groups_two   <= (maint_groups > 5'd2);
    end
  end

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------
  // The next burst is chosen in the last cycle of the one before and held in
  // a grant register, so a command leaves from flip-flops only. Flags seen at
  // that point still include the request being taken, which is why a single
  // read or write of the same source needs the queue's second entry.
  logic        in_read_burst, in_write_group, burst_final;
  logic [2:0]  burst_index, burst_last;
  logic [1:0]  burst_source;
  logic [19:2] burst_addr_a, burst_addr_b;
  logic [3:0]  since_read;
  logic        draining;
  logic [4:0]  drain_run;
  logic        drain_full, drain_last;
  logic        prefer_counter;
  logic        other_reads, queue_high;

  logic        issue_read, issue_write, decide, any_grant, reading;
  logic        counter_read_ready, counter_write_ready, maint_groups_ready, writes_ready;
  logic        write_granted, drain_check, draining_now, drain_stop;
  logic        want_write, write_ok, read_ok, pick_counter_write;

  // Issue of the granted burst, cancelled if the lookup queue was reset
  assign lookup_take       = grant_lookup && lookup_valid;
  assign counter_read_take = grant_counter_read;
  assign maint_read_take   = grant_maint_read;
  assign counter_pop       = grant_counter_write;
  assign maint_pop         = grant_maint_write || in_write_group;

  assign issue_read  = lookup_take || grant_counter_read || grant_maint_read || in_read_burst;
  assign issue_write = grant_counter_write || maint_pop;

  // Next decision point
  assign any_grant = grant_lookup || grant_counter_read || grant_maint_read ||
                     grant_counter_write || grant_maint_write;
  assign decide    = (!any_grant && !in_read_burst && !in_write_group) ||
                     (in_read_burst && burst_final) || (maint_pop && maint_last) ||
                     grant_counter_read || grant_counter_write || (grant_lookup && !lookup_valid);

  // Requests left once this cycle's take is counted
  assign counter_read_ready  = grant_counter_read ? counter_read_more : counter_read_valid;
  assign counter_write_ready = grant_counter_write ? counter_more : !counter_empty;
  assign maint_groups_ready  = grant_maint_write ? groups_two : groups_one;
  assign writes_ready        = counter_write_ready || maint_groups_ready;

  // Drain policy inputs are a cycle old, which only shifts a drain decision
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      other_reads <= 1'b0;
      queue_high  <= 1'b0;
    end else begin
      other_reads <= counter_read_valid || maint_read_valid;
      queue_high  <= (maint_count >= 5'd12) || (counter_count >= 5'd12);
    end
  end

  // The drain is kept up in the cycle after each decision, from the grant it
  // made and a check registered with it, so the count is one grant behind.
  assign write_granted = grant_counter_write || grant_maint_write;
  assign draining_now  = write_granted || (draining && !drain_check);
  assign drain_stop    = other_reads && (drain_full || (write_granted && drain_last));
  assign want_write    = writes_ready && ((draining_now && !drain_stop) || !other_reads || queue_high);

  // Turnaround as it will stand in the cycle of the granted command. A
  // cancelled lookup counts as a read, which only delays a write. A read is
  // not granted in a write's cycle, which leaves the deselect cycle that the
  // late sram_clk needs between write data and the read data behind it.
  assign reading  = grant_lookup || grant_counter_read || grant_maint_read || in_read_burst;
  assign write_ok = reading ? (TURNAROUND <= 1) : (32'(since_read) >= TURNAROUND - 1);
  assign read_ok  = !issue_write;

  assign pick_counter_write = counter_write_ready && (prefer_counter || !maint_groups_ready);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      grant_lookup        <= 1'b0;
      grant_counter_read  <= 1'b0;
      grant_maint_read    <= 1'b0;
      grant_counter_write <= 1'b0;
      grant_maint_write   <= 1'b0;
      draining            <= 1'b0;
      drain_check         <= 1'b0;
      drain_run           <= '0;
      drain_full          <= 1'b0;
      drain_last          <= 1'b0;
      prefer_counter      <= 1'b0;
    end else begin
      grant_lookup        <= 1'b0;
      grant_counter_read  <= 1'b0;
      grant_maint_read    <= 1'b0;
      grant_counter_write <= 1'b0;
      grant_maint_write   <= 1'b0;

      if (decide) begin
        if (lookup_valid) begin
          grant_lookup <= read_ok;
        end else if (want_write) begin
          if (write_ok) begin
            grant_counter_write <= pick_counter_write;
            grant_maint_write   <= !pick_counter_write;
            prefer_counter      <= !pick_counter_write;
          end
        end else if (counter_read_ready) begin
          grant_counter_read <= read_ok;
        end else if (maint_read_valid) begin
          grant_maint_read <= read_ok;
        end
      end

      // Drain runs end when the queues are empty, or after enough writes
      // when reads are waiting
      drain_check <= decide && draining_now && (!writes_ready || drain_stop);
      draining    <= draining_now;
      // The limit compares are kept as flags beside the count
      if (write_granted) begin
        drain_run  <= (drain_run == 5'd31) ? drain_run : drain_run + 1'b1;
        drain_full <= (drain_run >= 5'(BURST_MAX - 1));
        drain_last <= (drain_run == 5'(BURST_MAX - 2));
      end else if (draining && drain_check) begin
        drain_run  <= '0;
        drain_full <= 1'b0;
        drain_last <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bursts
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_read_burst  <= 1'b0;
      in_write_group <= 1'b0;
      burst_final    <= 1'b0;
      burst_index    <= '0;
      burst_last     <= '0;
      burst_source   <= SOURCE_LOOKUP;
      burst_addr_a   <= '0;
      burst_addr_b   <= '0;
      since_read     <= 4'(TURNAROUND);
    end else begin
      if (lookup_take) begin
        in_read_burst <= 1'b1;
        burst_final   <= 1'b0;
        burst_index   <= 3'd1;
        burst_last    <= 3'd5;
        burst_source  <= SOURCE_LOOKUP;
        burst_addr_a  <= {2'b00, lookup_h0};
        burst_addr_b  <= {2'b01, lookup_h1};
      end else if (grant_maint_read) begin
        in_read_burst <= 1'b1;
        burst_final   <= 1'b0;
        burst_index   <= 3'd1;
        burst_last    <= maint_read_two ? 3'd5 : 3'd2;
        burst_source  <= SOURCE_MAINT;
        burst_addr_a  <= maint_read_addr_a[19:2];
        burst_addr_b  <= maint_read_addr_b;
      end else if (in_read_burst) begin
        burst_index <= burst_index + 1'b1;
        burst_final <= (burst_index + 1'b1 == burst_last);
        if (burst_final) in_read_burst <= 1'b0;
      end

      in_write_group <= maint_pop && !maint_last;

      if (issue_read)              since_read <= 4'd1;
      else if (since_read != 4'hF) since_read <= since_read + 1'b1;
    end
  end

  assign maint_write_idle = maint_empty && !in_write_group;

  // --------------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cmd_valid                  <= 1'b0;
      cmd_write                  <= 1'b0;
      counter_write_issued       <= 1'b0;
      counter_write_issued_entry <= '0;
    end else begin
      cmd_valid                  <= issue_read || issue_write;
      cmd_write                  <= issue_write;
      counter_write_issued       <= counter_pop;
      counter_write_issued_entry <= counter_head[58:56];
    end
  end

  // Every source has its own select, at most one of them set in a cycle, so
  // the command is an AND-OR of registers rather than a priority chain.
  logic burst_first_way, burst_second_way;

  assign burst_first_way  = in_read_burst && (burst_index < 3'd3);
  assign burst_second_way = in_read_burst && (burst_index >= 3'd3);

  always_ff @(posedge clk) begin
    cmd_addr  <= ({20{grant_counter_write}} & counter_head[55:36]) |
                 ({20{maint_pop}}           & maint_head[55:36]) |
                 ({20{grant_lookup}}        & {2'b00, lookup_h0, 2'd0}) |
                 ({20{grant_counter_read}}  & counter_read_addr) |
                 ({20{grant_maint_read}}    & maint_read_addr_a) |
                 ({20{burst_first_way}}     & {burst_addr_a, 2'(burst_index)}) |
                 ({20{burst_second_way}}    & {burst_addr_b, 2'(burst_index - 3'd3)});
    cmd_wdata <= ({36{grant_counter_write}} & counter_head[35:0]) |
                 ({36{maint_pop}}           & maint_head[35:0]);
    cmd_tag   <= ({5{grant_counter_read}}   & {SOURCE_COUNTER, counter_read_entry}) |
                 ({5{grant_maint_read}}     & {SOURCE_MAINT, 3'd0}) |
                 ({5{in_read_burst}}        & {burst_source, burst_index});
  end

endmodule
