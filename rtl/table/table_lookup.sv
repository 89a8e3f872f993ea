// ============================================================================
// table_lookup.sv : lookup hashing, burst issue and slot compare
// ============================================================================

module table_lookup (
  input  logic        clk,
  input  logic        rst,
  input  logic        link_rst,
  input  logic        table_ready,
  output logic [1:0]  epoch,

  // Requests from the clk_core crossing
  input  logic        request_valid,
  input  logic [64:0] request_data,
  output logic        request_pop,

  // Responses to the clk_core crossing
  output logic        response_push,
  output logic [45:0] response_data,
  input  logic [4:0]  response_free,

  // Hash port of the maintenance engine
  input  logic        maint_hash_valid,
  input  logic [62:0] maint_hash_key,
  output logic        maint_hash_take,
  output logic        maint_hash_done,
  output logic [15:0] maint_hash_h0,
  output logic [15:0] maint_hash_h1,

  // Scheduler
  output logic        lookup_valid,
  output logic [15:0] lookup_h0,
  output logic [15:0] lookup_h1,
  input  logic        lookup_take,

  // Read data
  input  logic        read_valid,
  input  logic [2:0]  read_index,
  input  logic        read_last,
  input  logic [35:0] read_data
);

  // --------------------------------------------------------------------------
  // Epoch
  // --------------------------------------------------------------------------
  // Work in flight when the clk_core side resets is marked with the old epoch
  // and dropped, because the hash pipeline and the SRAM reads run on.
  // The epoch outlives the link reset, which is asserted at once, so it
  // counts the reset's synchronized copy.
  logic link_rst_held, link_rst_seen;

  sync_2ff link_stage (.clk, .rst, .d(link_rst), .q(link_rst_held));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      epoch         <= '0;
      link_rst_seen <= 1'b0;
    end else begin
      link_rst_seen <= link_rst_held;
      if (link_rst_held && !link_rst_seen) epoch <= epoch + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Hash input
  // --------------------------------------------------------------------------
  localparam int IN_FLIGHT_MAX = 8;

  logic [3:0]  in_flight;
  logic        response_done;
  logic        hash_out_valid;
  logic [62:0] hash_out_key;
  logic [4:0]  hash_out_tag;
  logic [15:0] hash_out_h0, hash_out_h1;

  // Room is judged a cycle late, so it leaves one place for a request taken
  // in the cycle before. The free count of the response crossing reaches the
  // compare through a register and lags the in-flight count by up to two
  // cycles, so two more places are held back.
  logic       room;
  logic [4:0] response_limit;

  always_ff @(posedge clk or posedge link_rst) begin
    if (link_rst) begin
      room           <= 1'b0;
      response_limit <= '0;
    end else begin
      response_limit <= (response_free > 5'd3) ? response_free - 5'd3 : 5'd0;
      room           <= (in_flight < 4'(IN_FLIGHT_MAX - 1)) && ({1'b0, in_flight} < response_limit);
    end
  end

  // The crossing and room are both held clear while link_rst is asserted, so
  // the pop needs no reset term of its own
  assign request_pop = request_valid && room;
  assign maint_hash_take = maint_hash_valid && !request_pop;

  stream_hash #(.TAG_W(5)) hash (
    .clk, .rst,
    .in_valid(request_pop || maint_hash_take),
    .in_key(request_pop ? request_data[62:0] : maint_hash_key),
    .in_tag({request_pop, request_data[64:63], epoch}),
    .out_valid(hash_out_valid), .out_key(hash_out_key), .out_tag(hash_out_tag),
    .out_h0(hash_out_h0), .out_h1(hash_out_h1)
  );

  assign maint_hash_done = hash_out_valid && !hash_out_tag[4];
  assign maint_hash_h0   = hash_out_h0;
  assign maint_hash_h1   = hash_out_h1;

  // A response leaves the count when it enters the crossing
  always_ff @(posedge clk or posedge link_rst) begin
    if (link_rst) in_flight <= '0;
    else          in_flight <= in_flight + 4'(request_pop) - 4'(response_push);
  end

  // --------------------------------------------------------------------------
  // Lookup queue and in-flight contexts
  // --------------------------------------------------------------------------
  logic        hashed_lookup, bypass, queued_valid;
  logic [98:0] queued, queue_head;
  logic        queue_empty;
  logic [66:0] context_head;
  logic        context_empty;

  assign hashed_lookup = hash_out_valid && hash_out_tag[4] && (hash_out_tag[1:0] == epoch) && !link_rst;
  assign bypass        = hashed_lookup && !table_ready;

  // A register in front of the queue keeps the epoch compare off its flags
  always_ff @(posedge clk or posedge link_rst) begin
    if (link_rst) queued_valid <= 1'b0;
    else          queued_valid <= hashed_lookup && table_ready;
  end

  always_ff @(posedge clk) begin
    queued <= {hash_out_tag[3:0], hash_out_key, hash_out_h0, hash_out_h1};
  end

  /* verilator lint_off PINCONNECTEMPTY */
  table_fifo #(.WIDTH(99), .DEPTH_LOG2(3)) queue (
    .clk, .rst(link_rst),
    .push(queued_valid),
    .push_data(queued),
    .pop(lookup_take), .head(queue_head), .empty(queue_empty), .more(), .full(), .count()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign lookup_valid = !queue_empty;
  assign lookup_h0    = queue_head[31:16];
  assign lookup_h1    = queue_head[15:0];

  /* verilator lint_off PINCONNECTEMPTY */
  table_fifo #(.WIDTH(67), .DEPTH_LOG2(3)) contexts (
    .clk, .rst,
    .push(lookup_take), .push_data(queue_head[98:32]),
    .pop(read_last), .head(context_head), .empty(context_empty),
    .more(), .full(), .count()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Slot compare
  // --------------------------------------------------------------------------
  logic [62:0] key;
  logic [4:0]  low_equal, high_equal;
  logic        hit_check, hit_way;
  logic [1:0]  way_hit;
  logic [7:0]  session_low [2];
  logic [35:0] fields [2];
  logic        result_valid;
  logic [3:0]  result_context;

  assign key = context_head[62:0];

  // Each word is compared in chunks as it arrives, and a way's hit is formed
  // in the cycle after its second word, still before the burst's last word.
  function automatic logic [4:0] chunks_equal(input logic [35:0] a, input logic [35:0] b);
    for (int j = 0; j < 4; j++) chunks_equal[j] = (a[8*j +: 8] == b[8*j +: 8]);
    chunks_equal[4] = (a[35:32] == b[35:32]);
  endfunction

  always_ff @(posedge clk) begin
    if (read_valid) begin
      case (read_index)
        3'd0, 3'd3: low_equal <= chunks_equal(read_data, key[35:0]);
        3'd1: begin
          high_equal     <= chunks_equal({8'd0, read_data[27:0]}, {9'd1, key[62:36]});
          session_low[0] <= read_data[35:28];
        end
        3'd4: begin
          high_equal     <= chunks_equal({8'd0, read_data[27:0]}, {9'd1, key[62:36]});
          session_low[1] <= read_data[35:28];
        end
        3'd2:    fields[0] <= read_data;
        default: fields[1] <= read_data;
      endcase
    end
    hit_way   <= (read_index == 3'd4);
    if (hit_check) way_hit[hit_way] <= (&low_equal) && (&high_equal);
    result_context <= context_head[66:63];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hit_check    <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      hit_check    <= read_valid && (read_index == 3'd1 || read_index == 3'd4);
      result_valid <= read_last && !context_empty;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  logic        result_current;
  logic        use_way;
  logic [34:0] hit_fields;

  // The link reset holds response_push clear, so it stays out of the word's
  // load enable, where its route across the die was the slowest path of the
  // clk_sram side.
  assign result_current = result_valid && (result_context[1:0] == epoch);
  assign use_way        = !way_hit[0];
  assign hit_fields     = fields[use_way][34:0];
  assign response_done  = result_current || bypass;

  // The response is registered before it is written into the crossing
  always_ff @(posedge clk or posedge link_rst) begin
    if (link_rst) response_push <= 1'b0;
    else          response_push <= response_done;
  end

  always_ff @(posedge clk) begin
    if (result_current) begin
      response_data <= {result_context[3:2], |way_hit, hit_fields[19],
                        hit_fields[3:0], session_low[use_way],
                        hit_fields[5:4], hit_fields[18:6], hit_fields[34:20]};
      if (way_hit == 2'b00) response_data[43:0] <= '0;
    end else begin
      response_data <= {hash_out_tag[3:2], 44'd0};
    end
  end

endmodule
