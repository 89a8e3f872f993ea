// ============================================================================
// dl_regs.sv : downlink lane registers and drop counters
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

  output logic [15:0] pcp_class,
  output logic [47:0] port_mac,
  output logic [31:0] port_ipv4,
  output logic [15:0] limit_ns,
  output logic [10:0] green_limit [4],
  output logic [10:0] yellow_limit [4],

  output logic        clearing,
  input  logic        drop_valid,
  input  logic [3:0]  drop_reason,
  input  logic [2:0]  aged_count,
  input  logic [15:0] identification,
  input  logic [15:0] sequence_number
);

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  localparam logic [15:0] N6_BLOCK = 16'h0010 + 16'(LANE);
  localparam logic [15:0] N3_BLOCK = 16'h0014 + 16'(LANE);

  logic       n6_hit;
  logic       n3_hit;
  logic [5:0] offset;
  logic       counter_hit;
  logic       access;

  assign n6_hit      = rb_addr[23:8] == N6_BLOCK && !rb_addr[7];
  assign n3_hit      = rb_addr[23:8] == N3_BLOCK && !rb_addr[7];
  assign offset      = rb_addr[7:2];
  assign counter_hit = n6_hit && offset[5:4] == 2'b01 &&
                       offset[3:0] >= 4'(DROP_RX_ERROR) && offset[3:0] <= 4'(DROP_AGED);

  // --------------------------------------------------------------------------
  // Drop counters
  // --------------------------------------------------------------------------
  // The counters sit in one distributed RAM with a single adder, read in one
  // cycle and written in the next. A read is served, in this order, for a
  // commit drop, for the AGED events gathered from the transmitter, or for a
  // host access. Commit drops are at least four cycles apart and AGED reads
  // are never back to back, so no read sees a write still pending to its
  // address.
  logic [31:0] counters [16];
  logic [4:0]  sweep;
  logic [5:0]  aged_pending;
  logic        aged_turn;
  logic        host_turn;
  logic [3:0]  read_address;
  logic [31:0] read_word;
  logic        update;
  logic [3:0]  update_address;
  logic [31:0] update_value;
  logic [5:0]  update_step;
  logic [3:0]  write_address;
  logic [31:0] write_word;
  logic        write_enable;

  assign clearing  = !sweep[4];
  assign aged_turn = !clearing && !drop_valid && aged_pending != '0 && !update;
  assign host_turn = !clearing && !drop_valid && !aged_turn && !update;
  assign access    = rb_req && !rb_ack && host_turn;

  assign read_address = drop_valid ? drop_reason : (aged_turn ? 4'(DROP_AGED) : offset[3:0]);
  assign read_word    = counters[read_address];

  always_comb begin
    write_address = offset[3:0];
    write_word    = rb_wdata;
    write_enable  = access && rb_we && counter_hit;
    if (clearing) begin
      write_address = sweep[3:0];
      write_word    = '0;
      write_enable  = 1'b1;
    end else if (update) begin
      write_address = update_address;
      write_word    = update_value + {26'd0, update_step};
      write_enable  = 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (write_enable) counters[write_address] <= write_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sweep          <= '0;
      aged_pending   <= '0;
      update         <= 1'b0;
      update_address <= '0;
      update_value   <= '0;
      update_step    <= '0;
    end else begin
      if (clearing) sweep <= sweep + 1'b1;
      aged_pending   <= (aged_turn ? 6'd0 : aged_pending) + {3'd0, aged_count};
      update         <= !clearing && (drop_valid || aged_turn);
      update_address <= read_address;
      update_value   <= read_word;
      update_step    <= drop_valid ? 6'd1 : aged_pending;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  // Only a card reset returns the port configuration to its defaults. A core
  // reset alone keeps it, and no write can land while the core is in reset
  // because the counter sweep holds the bus off.
  always_ff @(posedge clk or posedge rst_card) begin
    if (rst_card) begin
      pcp_class <= 16'h05AF;
      port_mac  <= '0;
      port_ipv4 <= '0;
      limit_ns  <= 16'd2000;
      for (int c = 0; c < 4; c++) begin
        green_limit[c]  <= 11'd1024;
        yellow_limit[c] <= 11'd768;
      end
    end else if (access && rb_we) begin
      if (n6_hit && offset == 6'h00) pcp_class <= rb_wdata[15:0];
      if (n3_hit) begin
        case (offset)
          6'h00:   port_mac[47:32] <= rb_wdata[15:0];
          6'h01:   port_mac[31:0]  <= rb_wdata;
          6'h02:   port_ipv4       <= rb_wdata;
          6'h03:   limit_ns        <= rb_wdata[15:0];
          default: ;
        endcase
        for (int c = 0; c < 4; c++) begin
          if (offset == 6'(4 + 2*c)) green_limit[c]  <= rb_wdata[10:0];
          if (offset == 6'(5 + 2*c)) yellow_limit[c] <= rb_wdata[10:0];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read back
  // --------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (n6_hit && offset == 6'h00) read_value = {16'd0, pcp_class};
    if (counter_hit) read_value = read_word;
    if (n3_hit) begin
      case (offset)
        6'h00:   read_value = {16'd0, port_mac[47:32]};
        6'h01:   read_value = port_mac[31:0];
        6'h02:   read_value = port_ipv4;
        6'h03:   read_value = {16'd0, limit_ns};
        6'h0C:   read_value = {sequence_number, identification};
        default: ;
      endcase
      for (int c = 0; c < 4; c++) begin
        if (offset == 6'(4 + 2*c)) read_value = {21'd0, green_limit[c]};
        if (offset == 6'(5 + 2*c)) read_value = {21'd0, yellow_limit[c]};
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rb_ack   <= 1'b0;
      rb_rdata <= '0;
    end else begin
      rb_ack <= access;
      if (access) rb_rdata <= read_value;
    end
  end

endmodule
