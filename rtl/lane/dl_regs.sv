// ============================================================================
// dl_regs.sv : port registers and counters of both lane directions
// ============================================================================

module dl_regs
  import upf_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_card,

  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [23:2] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,

  // downlink configuration (N6 PCP map, N3 port and egress)
  output logic [15:0] pcp_class,
  output logic [47:0] port_mac,
  output logic [31:0] port_ipv4,
  output logic [15:0] limit_ns,
  output logic [10:0] green_limit [4],
  output logic [10:0] yellow_limit [4],

  // uplink egress configuration (N6 block)
  output logic [15:0] ul_limit_ns,
  output logic [10:0] ul_green_limit [4],
  output logic [10:0] ul_yellow_limit [4],

  output logic        clearing,

  // downlink events: N6 block drops, N3 block sends
  input  logic        drop_valid,
  input  logic [3:0]  drop_reason,
  input  logic [2:0]  aged_count,
  input  logic        sent_valid,
  input  logic [10:0] sent_bytes,

  // uplink events: N3 block drops, N6 block sends
  input  logic        ul_drop_valid,
  input  logic [3:0]  ul_drop_reason,
  input  logic [2:0]  ul_aged_count,
  input  logic        ul_sent_valid,
  input  logic [10:0] ul_sent_bytes,

  input  logic [15:0] identification,
  input  logic [15:0] sequence_number
);

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  localparam logic [15:0] N6_BLOCK = 16'h0010 + 16'(LANE);
  localparam logic [15:0] N3_BLOCK = 16'h0014 + 16'(LANE);

  // Counter slots: {block, slot} with block 0 for N6 and 1 for N3. DROP[r]
  // takes slot r, and TX_FRAMES and TX_BYTES take slots 0 and 15, which no
  // drop reason uses.
  localparam logic [3:0] SLOT_FRAMES = 4'd0;
  localparam logic [3:0] SLOT_BYTES  = 4'd15;
  localparam logic [5:0] OFFSET_TX_FRAMES = 6'h0E;
  localparam logic [5:0] OFFSET_TX_BYTES  = 6'h0F;

  // Reasons that occur in each block: the downlink's in the N6 block, the
  // uplink's in the N3 block
  localparam logic [15:0] N6_REASONS = 16'b0000_0111_1111_1110;
  localparam logic [15:0] N3_REASONS = 16'b0011_1111_1000_0110;

  logic        n6_hit;
  logic        n3_hit;
  logic [5:0]  offset;
  logic        counter_hit;
  logic [3:0]  counter_slot;
  logic        access;
  logic [31:0] n6_config;
  logic [31:0] n3_config;

  assign n6_hit = rb_addr[23:8] == N6_BLOCK && !rb_addr[7];
  assign n3_hit = rb_addr[23:8] == N3_BLOCK && !rb_addr[7];
  assign offset = rb_addr[7:2];

  always_comb begin
    counter_slot = offset[3:0];
    counter_hit  = 1'b0;
    if (offset == OFFSET_TX_FRAMES) begin
      counter_slot = SLOT_FRAMES;
      counter_hit  = n6_hit || n3_hit;
    end else if (offset == OFFSET_TX_BYTES) begin
      counter_slot = SLOT_BYTES;
      counter_hit  = n6_hit || n3_hit;
    end else if (offset[5:4] == 2'b01) begin
      counter_hit = (n6_hit && N6_REASONS[offset[3:0]]) || (n3_hit && N3_REASONS[offset[3:0]]);
    end
  end

  // Host access, decoded in one cycle and given the counter RAM in the next,
  // which keeps the decode and the configuration read out of the RAM's read
  // path
  logic        host;
  logic        host_we;
  logic        host_counter;
  logic        host_n6;
  logic        host_n3;
  logic [5:0]  host_offset;
  logic [4:0]  host_address;
  logic [31:0] host_wdata;
  logic [31:0] host_n6_config;
  logic [31:0] host_n3_config;
  logic        host_write;
  logic        read_host;
  logic        host_swept;

  // The counter sweep after a reset holds only counter writes. Every other
  // access goes on at once: a counter read in the sweep answers 0, the value
  // that the sweep leaves, since nothing counts until it ends.
  assign access     = rb_req && !rb_ack && !host && !read_host &&
                      !(clearing && counter_hit && rb_we);
  assign host_write = host && host_we && host_counter;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      host         <= 1'b0;
      host_we      <= 1'b0;
      host_counter <= 1'b0;
      host_n6      <= 1'b0;
      host_n3      <= 1'b0;
      host_offset  <= '0;
      host_address <= '0;
      host_wdata   <= '0;
      host_n6_config <= '0;
      host_n3_config <= '0;
      host_swept   <= 1'b0;
    end else begin
      host <= access;
      if (access) begin
        host_swept   <= clearing;
        host_we      <= rb_we;
        host_counter <= counter_hit;
        host_n6      <= n6_hit;
        host_n3      <= n3_hit;
        host_offset  <= offset;
        host_address <= {n3_hit, counter_slot};
        host_wdata   <= rb_wdata;
        host_n6_config <= n6_config;
        host_n3_config <= n3_config;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counter events
  // --------------------------------------------------------------------------
  // Drops come at most one every four cycles from each direction and wait in
  // one register each. Aged discards and sends are summed until their turn.
  localparam int SUMS = 6;

  localparam logic [5*SUMS-1:0] SUM_ADDRESS = {  // sum k in bits 5k+4:5k
    {1'b0, SLOT_BYTES},     // 5: N6 TX_BYTES
    {1'b0, SLOT_FRAMES},    // 4: uplink sends, N6 TX_FRAMES
    {1'b1, SLOT_BYTES},     // 3: N3 TX_BYTES
    {1'b1, SLOT_FRAMES},    // 2: downlink and reply sends, N3 TX_FRAMES
    {1'b1, 4'(DROP_AGED)},  // 1: uplink aged, N3 DROP[10]
    {1'b0, 4'(DROP_AGED)}   // 0: downlink aged, N6 DROP[10]
  };

  logic            dl_pending;
  logic [3:0]      dl_slot;
  logic            ul_pending;
  logic [3:0]      ul_slot;
  logic            dl_take;
  logic            ul_take;
  logic            dl_lost;
  logic            ul_lost;
  logic [15:0]     sum [SUMS];
  logic [15:0]     sum_add [SUMS];
  logic [SUMS-1:0] sum_waiting;
  logic [SUMS-1:0] sum_clear;
  logic            sum_turn;
  int              sum_pick;
  logic [4:0]      sum_address;

  assign sum_add[0] = 16'(aged_count);
  assign sum_add[1] = 16'(ul_aged_count);
  assign sum_add[2] = 16'(sent_valid);
  assign sum_add[3] = sent_valid ? 16'(sent_bytes) : 16'd0;
  assign sum_add[4] = 16'(ul_sent_valid);
  assign sum_add[5] = ul_sent_valid ? 16'(ul_sent_bytes) : 16'd0;

  // The RAM turn goes to the host, then a waiting drop, then the sums in
  // order. A sum is flagged as waiting one cycle after it first counts.
  // The address is picked beside the index, because an indexed part-select
  // of SUM_ADDRESS maps to a multiplier in front of the RAM address.
  always_comb begin
    sum_pick    = 0;
    sum_address = SUM_ADDRESS[4:0];
    for (int k = SUMS - 1; k >= 0; k--)
      if (sum_waiting[k]) begin
        sum_pick    = k;
        sum_address = SUM_ADDRESS[5*k +: 5];
      end
  end

  assign dl_take  = !clearing && !host && dl_pending;
  assign ul_take  = !clearing && !host && !dl_pending && ul_pending;
  assign sum_turn = !clearing && !host && !dl_pending && !ul_pending && |sum_waiting;

  // A host write to a counter wins over the increments still waiting for it
  // and over those that arrive in its cycle
  assign dl_lost = host_write && host_address == {1'b0, dl_slot};
  assign ul_lost = host_write && host_address == {1'b1, ul_slot};

  for (genvar k = 0; k < SUMS; k++) begin : g_sum_clear
    assign sum_clear[k] = clearing || (host_write && host_address == SUM_ADDRESS[5*k +: 5]);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      dl_pending  <= 1'b0;
      dl_slot     <= '0;
      ul_pending  <= 1'b0;
      ul_slot     <= '0;
      sum_waiting <= '0;
      for (int k = 0; k < SUMS; k++) sum[k] <= '0;
    end else begin
      if (dl_take || dl_lost || clearing) dl_pending <= 1'b0;
      if (drop_valid && N6_REASONS[drop_reason] && !clearing &&
          !(host_write && host_address == {1'b0, drop_reason})) begin
        dl_pending <= 1'b1;
        dl_slot    <= drop_reason;
      end

      if (ul_take || ul_lost || clearing) ul_pending <= 1'b0;
      if (ul_drop_valid && N3_REASONS[ul_drop_reason] && !clearing &&
          !(host_write && host_address == {1'b1, ul_drop_reason})) begin
        ul_pending <= 1'b1;
        ul_slot    <= ul_drop_reason;
      end

      for (int k = 0; k < SUMS; k++) begin
        if (sum_clear[k])                   sum[k] <= '0;
        else if (sum_turn && sum_pick == k) sum[k] <= sum_add[k];
        else                                sum[k] <= sum[k] + sum_add[k];
        sum_waiting[k] <= sum[k] != '0 && !sum_clear[k] && !(sum_turn && sum_pick == k);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counter RAM
  // --------------------------------------------------------------------------
  // One distributed RAM with a single adder. An access is chosen in one
  // cycle, read in the next and written in the one after. A read of the
  // address being written takes the new word, so updates of one counter may
  // follow back to back.
  logic [31:0] counters [32];
  logic [5:0]  sweep;
  logic [4:0]  select_address;
  logic [4:0]  read_address;
  logic [31:0] read_word;
  logic        read_valid;
  logic        read_load;
  logic [15:0] read_step;
  logic        update;
  logic        update_load;
  logic [4:0]  update_address;
  logic [31:0] update_value;
  logic [15:0] update_step;
  logic [31:0] update_word;
  logic [4:0]  write_address;
  logic [31:0] write_word;
  logic        write_enable;

  assign clearing = !sweep[5];

  always_comb begin
    select_address = host_address;
    if (dl_take)       select_address = {1'b0, dl_slot};
    else if (ul_take)  select_address = {1'b1, ul_slot};
    else if (sum_turn) select_address = sum_address;
  end

  assign update_word = update_load ? update_value : update_value + 32'(update_step);
  assign read_word   = (update && update_address == read_address) ? update_word
                                                                  : counters[read_address];

  always_comb begin
    write_address = update_address;
    write_word    = update_word;
    write_enable  = update;
    if (clearing) begin
      write_address = sweep[4:0];
      write_word    = '0;
      write_enable  = 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (write_enable) counters[write_address] <= write_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sweep          <= '0;
      read_valid     <= 1'b0;
      read_load      <= 1'b0;
      read_host      <= 1'b0;
      read_address   <= '0;
      read_step      <= '0;
      update         <= 1'b0;
      update_load    <= 1'b0;
      update_address <= '0;
      update_value   <= '0;
      update_step    <= '0;
    end else begin
      if (clearing) sweep <= sweep + 1'b1;

      read_valid   <= dl_take || ul_take || sum_turn || host_write;
      read_load    <= host_write;
      read_host    <= host;
      read_address <= select_address;
      read_step    <= (dl_take || ul_take) ? 16'd1 : sum[sum_pick];

      update         <= read_valid;
      update_load    <= read_load;
      update_address <= read_address;
      update_value   <= read_load ? host_wdata : read_word;
      update_step    <= read_step;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  // Only a card reset returns the port configuration to its defaults. A core
  // reset alone keeps it, and a write issued during the core reset lands when
  // the reset ends.
  always_ff @(posedge clk or posedge rst_card) begin
    if (rst_card) begin
      pcp_class   <= 16'h05AF;
      port_mac    <= '0;
      port_ipv4   <= '0;
      limit_ns    <= 16'd2000;
      ul_limit_ns <= 16'd2000;
      for (int c = 0; c < 4; c++) begin
        green_limit[c]     <= 11'd1024;
        yellow_limit[c]    <= 11'd768;
        ul_green_limit[c]  <= 11'd1024;
        ul_yellow_limit[c] <= 11'd768;
      end
    end else if (host && host_we) begin
      if (host_n6) begin
        if (host_offset == 6'h00) pcp_class   <= host_wdata[15:0];
        if (host_offset == 6'h03) ul_limit_ns <= host_wdata[15:0];
        for (int c = 0; c < 4; c++) begin
          if (host_offset == 6'(4 + 2*c)) ul_green_limit[c]  <= host_wdata[10:0];
          if (host_offset == 6'(5 + 2*c)) ul_yellow_limit[c] <= host_wdata[10:0];
        end
      end
      if (host_n3) begin
        case (host_offset)
          6'h00:   port_mac[47:32] <= host_wdata[15:0];
          6'h01:   port_mac[31:0]  <= host_wdata;
          6'h02:   port_ipv4       <= host_wdata;
          6'h03:   limit_ns        <= host_wdata[15:0];
          default: ;
        endcase
        for (int c = 0; c < 4; c++) begin
          if (host_offset == 6'(4 + 2*c)) green_limit[c]  <= host_wdata[10:0];
          if (host_offset == 6'(5 + 2*c)) yellow_limit[c] <= host_wdata[10:0];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read back
  // --------------------------------------------------------------------------
  // Each block's value is selected by the offset alone and the block by the
  // registered hit, so that the block address compare stays out of the mux.
  always_comb begin
    n6_config = '0;
    if (offset == 6'h00) n6_config = {16'd0, pcp_class};
    if (offset == 6'h03) n6_config = {16'd0, ul_limit_ns};
    for (int c = 0; c < 4; c++) begin
      if (offset == 6'(4 + 2*c)) n6_config = {21'd0, ul_green_limit[c]};
      if (offset == 6'(5 + 2*c)) n6_config = {21'd0, ul_yellow_limit[c]};
    end
  end

  always_comb begin
    n3_config = '0;
    case (offset)
      6'h00:   n3_config = {16'd0, port_mac[47:32]};
      6'h01:   n3_config = port_mac[31:0];
      6'h02:   n3_config = port_ipv4;
      6'h03:   n3_config = {16'd0, limit_ns};
      6'h0C:   n3_config = {sequence_number, identification};
      default: ;
    endcase
    for (int c = 0; c < 4; c++) begin
      if (offset == 6'(4 + 2*c)) n3_config = {21'd0, green_limit[c]};
      if (offset == 6'(5 + 2*c)) n3_config = {21'd0, yellow_limit[c]};
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rb_ack   <= 1'b0;
      rb_rdata <= '0;
    end else begin
      rb_ack <= read_host;
      if (read_host)
        rb_rdata <= host_counter ? (host_swept ? '0 : read_word) :
                    host_n6      ? host_n6_config :
                    host_n3      ? host_n3_config : '0;
    end
  end

endmodule
