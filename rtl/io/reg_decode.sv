// ============================================================================
// reg_decode.sv : register bus decode and port receive counters
// ============================================================================

module reg_decode (
  input  logic        clk_core,
  input  logic        rst_card_core,

  // Master
  input  logic        bus_req,
  input  logic        bus_we,
  input  logic [23:2] bus_addr,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,

  // Global registers
  output logic        global_req,
  input  logic        global_ack,
  input  logic [31:0] global_rdata,

  // Port receive counters
  output logic [7:0]  counter_write,
  output logic [2:0]  counter_index,
  input  logic [31:0] counter_rdata [8],

  // upf_core
  output logic        core_req,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic is_global, is_counter;
  logic counter_ack;
  logic [31:0] counter_value;
  logic [2:0]  port;

  // 0x000000-0x0000FF less 0x030-0x03F, and 0xC0-0xDF of each port block
  assign is_global  = bus_addr[23:8] == '0 && bus_addr[7:4] != 4'h3;
  assign is_counter = bus_addr[23:11] == 13'd2 && bus_addr[7:5] == 3'b110;
  assign port       = bus_addr[10:8];

  assign global_req    = bus_req && is_global;
  assign core_req      = bus_req && !is_global && !is_counter;
  assign counter_index = bus_addr[4:2];

  always_ff @(posedge clk_core or posedge rst_card_core) begin
    if (rst_card_core) begin
      counter_ack   <= 1'b0;
      counter_value <= '0;
      counter_write <= '0;
    end else begin
      counter_ack   <= bus_req && is_counter && !counter_ack;
      counter_value <= counter_rdata[port];
      counter_write <= '0;
      if (bus_req && is_counter && !counter_ack && bus_we) counter_write[port] <= 1'b1;
    end
  end

  always_comb begin
    if (is_global) begin
      bus_ack   = global_ack;
      bus_rdata = global_rdata;
    end else if (is_counter) begin
      bus_ack   = counter_ack;
      bus_rdata = counter_value;
    end else begin
      bus_ack   = core_ack;
      bus_rdata = core_rdata;
    end
  end

endmodule
