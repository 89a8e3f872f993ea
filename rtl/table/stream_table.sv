// ============================================================================
// stream_table.sv : stream table in external SRAM
// ============================================================================

module stream_table #(
  parameter int SRAM_RD_LAT = 3,
  parameter int CHAIN_MAX   = 16,
  parameter int CLEAR_WORDS = 524288
) (
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         rst_card_core,
  input  logic         clk_sram,
  input  logic         rst_sram,
  input  logic         clk_sram_ph,

  // Lookups, clk_core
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

  // Stream counter updates, clk_core
  input  logic [3:0]   cnt_valid,
  output logic [3:0]   cnt_ready,
  input  logic [14:0]  cnt_handle [4],
  input  logic [3:0]   cnt_drop,
  input  logic [3:0]   cnt_reason [4],

  // Register bus slave, clk_core
  input  logic         rb_req,
  input  logic         rb_we,
  input  logic [23:2]  rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_ack,
  output logic [31:0]  rb_rdata,

  input  logic [15:0]  drain_bound_us,
  output logic         irq_refused,
  output logic         table_ready,

  // Reset controller
  input  logic         clear_on_start,
  input  logic         quiesce_req,
  output logic         quiesce_gnt,

  // SRAM pins
  output logic         sram_clk,
  output logic [19:0]  sram_a,
  inout  wire  [35:0]  sram_dq,
  output logic [3:0]   sram_bw_n,
  output logic         sram_we_n,
  output logic         sram_ce_n,
  output logic         sram_oe_n,
  output logic         sram_adv_ld,
  output logic         sram_cen_n,
  output logic         sram_zz
);

  // --------------------------------------------------------------------------
  // Crossing resets
  // --------------------------------------------------------------------------
  // Both halves of every crossing are reset when either domain is, the
  // clk_core half first, so that neither side ever sees the other's pointers
  // jump. The clk_core half is also sampled as a plain signal by logic that
  // rst_sram does not clear, so a clk_sram reset reaches it through a
  // synchronizer and a flip-flop and changes it only at a clk_core edge.
  /* verilator lint_off SYNCASYNCNET */
  logic link_rst_core, link_rst_sram;
  /* verilator lint_on SYNCASYNCNET */
  logic sram_reset_core;

  sync_2ff #(.RESET_VALUE(1'b1)) sram_reset_seen (
    .clk(clk_core), .rst(rst_core), .d(rst_sram), .q(sram_reset_core)
  );

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) link_rst_core <= 1'b1;
    else          link_rst_core <= sram_reset_core;
  end

  reset_sync link_sram (.clk(clk_sram), .rst_in(link_rst_core), .rst_out(link_rst_sram));

  // --------------------------------------------------------------------------
  // SRAM side reset
  // --------------------------------------------------------------------------
  // rst_sram also reaches the clk_core side of the table, so its source is
  // placed between the two halves. The clk_sram logic takes it through one
  // more flip-flop, which is placed among that logic, so that no reset route
  // across the die starts a clk_sram path. Assertion stays asynchronous.
  logic sram_side_rst;

  always_ff @(posedge clk_sram or posedge rst_sram) begin
    if (rst_sram) sram_side_rst <= 1'b1;
    else          sram_side_rst <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------
  logic         request_push, request_full, request_valid, request_pop;
  logic [64:0]  request_data_core, request_data_sram;
  logic         response_push, response_pop;
  logic [45:0]  response_data_sram, response_data_core;
  logic [4:0]   response_free;
  logic         update_push, update_full, update_valid, update_pop;
  logic [19:0]  update_data_core, update_data_sram;
  logic         command_valid_core, command_ready, command_valid_sram;
  logic [109:0] command_data_core, command_data_sram;
  logic         result_valid_sram, result_valid_core;
  logic [125:0] result_data_sram, result_data_core;
  logic         ready_sram, quiesce_sram, clear_sram;

  logic         request_empty, response_empty, update_empty;

  assign request_valid = !request_empty;
  assign update_valid  = !update_empty;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(65), .DEPTH_LOG2(4), .REGISTERED(1'b1)) request_cross (
    .wr_clk(clk_core), .wr_rst(link_rst_core), .wr_en(request_push), .wr_data(request_data_core),
    .wr_full(request_full), .wr_free(),
    .rd_clk(clk_sram), .rd_rst(link_rst_sram), .rd_en(request_pop), .rd_data(request_data_sram),
    .rd_empty(request_empty), .rd_level()
  );

  async_fifo #(.WIDTH(46), .DEPTH_LOG2(4), .REGISTERED(1'b1)) response_cross (
    .wr_clk(clk_sram), .wr_rst(link_rst_sram), .wr_en(response_push), .wr_data(response_data_sram),
    .wr_full(), .wr_free(response_free),
    .rd_clk(clk_core), .rd_rst(link_rst_core), .rd_en(response_pop), .rd_data(response_data_core),
    .rd_empty(response_empty), .rd_level()
  );

  async_fifo #(.WIDTH(20), .DEPTH_LOG2(4), .REGISTERED(1'b1)) update_cross (
    .wr_clk(clk_core), .wr_rst(link_rst_core), .wr_en(update_push), .wr_data(update_data_core),
    .wr_full(update_full), .wr_free(),
    .rd_clk(clk_sram), .rd_rst(link_rst_sram), .rd_en(update_pop), .rd_data(update_data_sram),
    .rd_empty(update_empty), .rd_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  handshake_sync #(.WIDTH(110)) command_cross (
    .src_clk(clk_core), .src_rst(link_rst_core), .src_valid(command_valid_core),
    .src_data(command_data_core), .src_ready(command_ready),
    .dst_clk(clk_sram), .dst_rst(link_rst_sram), .dst_valid(command_valid_sram),
    .dst_data(command_data_sram)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  handshake_sync #(.WIDTH(126)) result_cross (
    .src_clk(clk_sram), .src_rst(link_rst_sram), .src_valid(result_valid_sram),
    .src_data(result_data_sram), .src_ready(),
    .dst_clk(clk_core), .dst_rst(link_rst_core), .dst_valid(result_valid_core),
    .dst_data(result_data_core)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  sync_2ff ready_to_core (.clk(clk_core), .rst(link_rst_core), .d(ready_sram), .q(table_ready));
  sync_2ff quiesce_in    (.clk(clk_sram), .rst(sram_side_rst), .d(quiesce_req), .q(quiesce_sram));
  sync_2ff clear_in      (.clk(clk_sram), .rst(sram_side_rst), .d(clear_on_start), .q(clear_sram));

  // --------------------------------------------------------------------------
  // clk_core side
  // --------------------------------------------------------------------------
  // The host side takes rst_core through a flip-flop of its own, placed
  // among its logic. Its readies already wait for link_rst_core, which
  // releases later.
  logic rst_host;

  reset_local host_reset (.clk(clk_core), .rst_in(rst_core), .rst_out(rst_host));

  table_host #(.CHAIN_MAX(CHAIN_MAX)) host (
    .clk(clk_core), .rst(rst_host), .card_rst(rst_card_core), .link_rst(link_rst_core),
    .table_ready,
    .lk_req_valid, .lk_req_ready, .lk_req_key,
    .lk_rsp_valid, .lk_rsp_hit, .lk_rsp_blocked, .lk_rsp_session, .lk_rsp_qf, .lk_rsp_meter,
    .lk_rsp_handle,
    .cnt_valid, .cnt_ready, .cnt_handle, .cnt_drop, .cnt_reason,
    .request_push, .request_data(request_data_core), .request_full,
    .response_empty, .response_data(response_data_core), .response_pop,
    .update_push, .update_data(update_data_core), .update_full,
    .command_valid(command_valid_core), .command_data(command_data_core), .command_ready,
    .result_valid(result_valid_core), .result_data(result_data_core),
    .rb_req, .rb_we, .rb_addr, .rb_wdata, .rb_ack, .rb_rdata,
    .drain_bound_us, .irq_refused
  );

  // --------------------------------------------------------------------------
  // clk_sram side
  // --------------------------------------------------------------------------
  logic        lookup_valid, lookup_take;
  logic [15:0] lookup_h0, lookup_h1;
  logic [1:0]  epoch;

  logic        hash_valid, hash_take, hash_done;
  logic [62:0] hash_key;
  logic [15:0] hash_h0, hash_h1;

  logic        counter_read_valid, counter_read_more, counter_read_take;
  logic [19:0] counter_read_addr;
  logic [2:0]  counter_read_entry;
  logic        counter_write_push, counter_write_issued;
  logic [19:0] counter_write_addr;
  logic [35:0] counter_write_data;
  logic [2:0]  counter_write_entry, counter_write_issued_entry;
  logic [4:0]  counter_write_free;

  logic        maint_read_valid, maint_read_two, maint_read_take;
  logic [19:0] maint_read_addr_a;
  logic [19:2] maint_read_addr_b;
  logic        maint_write_push, maint_write_last, maint_write_room, maint_write_idle;
  logic [19:0] maint_write_addr;
  logic [35:0] maint_write_data;

  logic        counter_hold, counter_idle;
  logic        host_valid, host_read, host_take, host_done;
  logic [15:0] host_index;
  logic [35:0] host_data;

  logic        cmd_valid, cmd_write;
  logic [19:0] cmd_addr;
  logic [35:0] cmd_wdata;
  logic [4:0]  cmd_tag;
  logic        rsp_valid;
  logic [4:0]  rsp_tag;
  logic [35:0] rsp_data;

  // Read data is decoded by source and registered once more before it fans
  // out, because the input registers sit at the pins, far from the units.
  logic [2:0]  return_valid;
  logic        lookup_last;
  logic [2:0]  return_index;
  logic [35:0] return_data;

  always_ff @(posedge clk_sram or posedge sram_side_rst) begin
    if (sram_side_rst) begin
      return_valid <= '0;
      lookup_last  <= 1'b0;
    end else begin
      return_valid <= {3{rsp_valid}} & (3'b001 << rsp_tag[4:3]);
      lookup_last  <= rsp_valid && (rsp_tag == {2'd0, 3'd5});
    end
  end

  always_ff @(posedge clk_sram) begin
    return_index <= rsp_tag[2:0];
    return_data  <= rsp_data;
  end

  table_lookup lookup (
    .clk(clk_sram), .rst(sram_side_rst), .link_rst(link_rst_sram), .table_ready(ready_sram),
    .epoch,
    .request_valid, .request_data(request_data_sram), .request_pop,
    .response_push, .response_data(response_data_sram), .response_free,
    .maint_hash_valid(hash_valid), .maint_hash_key(hash_key), .maint_hash_take(hash_take),
    .maint_hash_done(hash_done), .maint_hash_h0(hash_h0), .maint_hash_h1(hash_h1),
    .lookup_valid, .lookup_h0, .lookup_h1, .lookup_take,
    .read_valid(return_valid[0]), .read_index(return_index), .read_last(lookup_last),
    .read_data(return_data)
  );

  table_counter counter (
    .clk(clk_sram), .rst(sram_side_rst), .hold(counter_hold), .idle(counter_idle),
    .update_valid, .update_data(update_data_sram),
    .update_pop,
    .host_valid, .host_read, .host_index, .host_take, .host_done, .host_data,
    .read_request_valid(counter_read_valid), .read_request_more(counter_read_more),
    .read_request_addr(counter_read_addr),
    .read_request_entry(counter_read_entry), .read_request_take(counter_read_take),
    .write_push(counter_write_push), .write_addr(counter_write_addr),
    .write_data(counter_write_data), .write_entry(counter_write_entry),
    .write_free(counter_write_free), .write_issued(counter_write_issued),
    .write_issued_entry(counter_write_issued_entry),
    .read_valid(return_valid[1]), .read_entry(return_index), .read_data(return_data)
  );

  table_maint #(.CHAIN_MAX(CHAIN_MAX), .CLEAR_WORDS(CLEAR_WORDS)) maint (
    .clk(clk_sram), .rst(sram_side_rst), .epoch,
    .clear_on_start(clear_sram), .table_ready(ready_sram),
    .quiesce_req(quiesce_sram), .quiesce_gnt,
    .command_valid(command_valid_sram), .command_data(command_data_sram),
    .result_valid(result_valid_sram), .result_data(result_data_sram),
    .hash_valid, .hash_key, .hash_take, .hash_done, .hash_h0, .hash_h1,
    .read_valid(maint_read_valid), .read_two(maint_read_two),
    .read_addr_a(maint_read_addr_a), .read_addr_b(maint_read_addr_b), .read_take(maint_read_take),
    .write_push(maint_write_push), .write_addr(maint_write_addr), .write_data(maint_write_data),
    .write_last(maint_write_last), .write_room(maint_write_room), .write_idle(maint_write_idle),
    .data_valid(return_valid[2]), .data_index(return_index), .data(return_data),
    .counter_hold, .counter_idle,
    .counter_valid(host_valid), .counter_read(host_read), .counter_index(host_index),
    .counter_take(host_take), .counter_done(host_done), .counter_data(host_data)
  );

  table_sched #(.SRAM_RD_LAT(SRAM_RD_LAT)) sched (
    .clk(clk_sram), .rst(sram_side_rst),
    .lookup_valid, .lookup_h0, .lookup_h1, .lookup_take,
    .counter_read_valid, .counter_read_more, .counter_read_addr, .counter_read_entry,
    .counter_read_take,
    .maint_read_valid, .maint_read_two, .maint_read_addr_a,
    .maint_read_addr_b, .maint_read_take,
    .maint_write_push, .maint_write_addr, .maint_write_data, .maint_write_last,
    .maint_write_room, .maint_write_idle,
    .counter_write_push, .counter_write_addr, .counter_write_data, .counter_write_entry,
    .counter_write_free, .counter_write_issued, .counter_write_issued_entry,
    .cmd_valid, .cmd_write, .cmd_addr, .cmd_wdata, .cmd_tag
  );

  sram_phy #(.SRAM_RD_LAT(SRAM_RD_LAT), .TAG_W(5)) phy (
    .clk_sram, .rst_sram (sram_side_rst), .clk_sram_ph,
    .cmd_valid, .cmd_write, .cmd_addr, .cmd_wdata, .cmd_tag,
    .rsp_valid, .rsp_tag, .rsp_data,
    .sram_clk, .sram_a, .sram_dq, .sram_bw_n, .sram_we_n, .sram_ce_n, .sram_oe_n,
    .sram_adv_ld, .sram_cen_n, .sram_zz
  );

endmodule
