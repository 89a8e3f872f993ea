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
  logic        maint_empty, maint_pop;
  logic [4:0]  maint_count;
  logic [4:0]  maint_groups;
  logic        group_end, groups_ready;

  /* verilator lint_off PINCONNECTEMPTY */
  table_fifo #(.WIDTH(57), .DEPTH_LOG2(4)) maint_queue (
    .clk, .rst,
    .push(maint_write_push), .push_data({maint_write_last, maint_write_addr, maint_write_data}),
    .pop(maint_pop), .head(maint_head), .empty(maint_empty), .full(),
    .count(maint_count)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic [58:0] counter_head;
  logic        counter_empty, counter_pop;
  logic [4:0]  counter_count;

  /* verilator lint_off PINCONNECTEMPTY */
  table_fifo #(.WIDTH(59), .DEPTH_LOG2(4)) counter_queue (
    .clk, .rst,
    .push(counter_write_push),
    .push_data({counter_write_entry, counter_write_addr, counter_write_data}),
    .pop(counter_pop), .head(counter_head), .empty(counter_empty), .full(),
    .count(counter_count)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign counter_write_free = 5'd16 - counter_count;

  // Room is registered, so it lags a push by a cycle and keeps two places
  always_ff @(posedge clk or posedge rst) begin
    if (rst) maint_write_room <= 1'b0;
    else     maint_write_room <= (maint_count < 5'd13);
  end

  // Whole groups only, so that a group never waits on its own tail. The count
  // drops a cycle after a group ends, and group_end covers that cycle.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      group_end    <= 1'b0;
      maint_groups <= '0;
    end else begin
      group_end <= maint_pop && maint_head[56];
      if ((maint_write_push && maint_write_last) && !group_end) begin
        maint_groups <= maint_groups + 1'b1;
      end else if (!(maint_write_push && maint_write_last) && group_end) begin
        maint_groups <= maint_groups - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {IDLE, READ_BURST, WRITE_GROUP} mode_t;

  mode_t       mode;
  logic [2:0]  burst_index, burst_last;
  logic [1:0]  burst_source;
  logic [19:2] burst_addr_a, burst_addr_b;
  logic [3:0]  since_read;
  logic        draining;
  logic [4:0]  drain_run;
  logic        prefer_counter;

  logic        writes_ready, write_allowed, other_reads, queue_high;
  logic        start_lookup, start_write, start_counter_read, start_maint_read;
  logic        take_counter_write, issue_read, issue_write;
  logic [19:0] read_addr;
  logic [2:0]  read_index;
  logic [1:0]  read_source;

  assign groups_ready  = (maint_groups != '0) && !(group_end && maint_groups == 5'd1);
  assign writes_ready  = groups_ready || !counter_empty;
  assign write_allowed = (since_read >= 4'(TURNAROUND));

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

  always_comb begin
    start_lookup       = 1'b0;
    start_write        = 1'b0;
    start_counter_read = 1'b0;
    start_maint_read   = 1'b0;
    if (mode == IDLE) begin
      if (lookup_valid) begin
        start_lookup = 1'b1;
      end else if (writes_ready && (draining || !other_reads || queue_high)) begin
        start_write = write_allowed;
      end else if (counter_read_valid) begin
        start_counter_read = 1'b1;
      end else if (maint_read_valid) begin
        start_maint_read = 1'b1;
      end
    end
  end

  // Writes of a started group, or a single counter write
  assign take_counter_write = start_write && !counter_empty && (prefer_counter || !groups_ready);
  assign maint_pop          = (start_write && !take_counter_write) || (mode == WRITE_GROUP);
  assign counter_pop        = take_counter_write;
  assign issue_write        = start_write || (mode == WRITE_GROUP);

  assign lookup_take       = start_lookup;
  assign counter_read_take = start_counter_read;
  assign maint_read_take   = start_maint_read;

  // First read of a burst comes straight from the request
  always_comb begin
    issue_read  = 1'b0;
    read_addr   = '0;
    read_index  = '0;
    read_source = SOURCE_LOOKUP;
    if (start_lookup) begin
      issue_read = 1'b1;
      read_addr  = {2'b00, lookup_h0, 2'd0};
    end else if (start_counter_read) begin
      issue_read  = 1'b1;
      read_addr   = counter_read_addr;
      read_index  = counter_read_entry;
      read_source = SOURCE_COUNTER;
    end else if (start_maint_read) begin
      issue_read  = 1'b1;
      read_addr   = maint_read_addr_a;
      read_source = SOURCE_MAINT;
    end else if (mode == READ_BURST) begin
      issue_read  = 1'b1;
      read_index  = burst_index;
      read_source = burst_source;
      read_addr   = (burst_index < 3'd3) ? {burst_addr_a, 2'(burst_index)}
                                         : {burst_addr_b, 2'(burst_index - 3'd3)};
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mode           <= IDLE;
      burst_index    <= '0;
      burst_last     <= '0;
      burst_source   <= SOURCE_LOOKUP;
      burst_addr_a   <= '0;
      burst_addr_b   <= '0;
      since_read     <= 4'(TURNAROUND);
      draining       <= 1'b0;
      drain_run      <= '0;
      prefer_counter <= 1'b0;
    end else begin
      // Read bursts
      if (start_lookup) begin
        mode         <= READ_BURST;
        burst_index  <= 3'd1;
        burst_last   <= 3'd5;
        burst_source <= SOURCE_LOOKUP;
        burst_addr_a <= {2'b00, lookup_h0};
        burst_addr_b <= {2'b01, lookup_h1};
      end else if (start_maint_read) begin
        mode         <= READ_BURST;
        burst_index  <= 3'd1;
        burst_last   <= maint_read_two ? 3'd5 : 3'd2;
        burst_source <= SOURCE_MAINT;
        burst_addr_a <= maint_read_addr_a[19:2];
        burst_addr_b <= maint_read_addr_b;
      end else if (mode == READ_BURST) begin
        burst_index <= burst_index + 1'b1;
        if (burst_index == burst_last) mode <= IDLE;
      end

      // Write groups
      if (maint_pop) begin
        mode <= mode_t'(maint_head[56] ? IDLE : WRITE_GROUP);
      end
      if (start_write) prefer_counter <= !take_counter_write;

      // Drain runs end when the queues are empty, or after enough writes
      // when reads are waiting
      if (start_write) begin
        draining  <= 1'b1;
        drain_run <= (drain_run == 5'd31) ? drain_run : drain_run + 1'b1;
      end
      if (mode == IDLE && !start_write && draining &&
          (!writes_ready || (other_reads && drain_run >= 5'(BURST_MAX)))) begin
        draining  <= 1'b0;
        drain_run <= '0;
      end

      if (issue_read)              since_read <= 4'd1;
      else if (since_read != 4'hF) since_read <= since_read + 1'b1;
    end
  end

  assign maint_write_idle = maint_empty && (mode != WRITE_GROUP);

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

  always_ff @(posedge clk) begin
    if (issue_write) begin
      cmd_addr  <= counter_pop ? counter_head[55:36] : maint_head[55:36];
      cmd_wdata <= counter_pop ? counter_head[35:0]  : maint_head[35:0];
      cmd_tag   <= '0;
    end else begin
      cmd_addr  <= read_addr;
      cmd_wdata <= '0;
      cmd_tag   <= {read_source, read_index};
    end
  end

endmodule
