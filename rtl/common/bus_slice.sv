// ============================================================================
// bus_slice.sv : registered stage of the register bus
// ============================================================================

module bus_slice (
  input  logic        clk,
  input  logic        rst,

  input  logic        up_req,
  input  logic        up_we,
  input  logic [23:2] up_addr,
  input  logic [31:0] up_wdata,
  output logic        up_ack,
  output logic [31:0] up_rdata,

  output logic        down_req,
  output logic        down_we,
  output logic [23:2] down_addr,
  output logic [31:0] down_wdata,
  input  logic        down_ack,
  input  logic [31:0] down_rdata
);

  // The upstream request stays high for a cycle after its acknowledge, so a
  // taken access is marked busy until the request falls. Otherwise the unit
  // would see a second access.
  logic busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      down_req <= 1'b0;
      busy     <= 1'b0;
      up_ack   <= 1'b0;
    end else begin
      up_ack <= 1'b0;

      if (up_req && !busy) begin
        down_req <= 1'b1;
        busy     <= 1'b1;
      end else if (down_req && down_ack) begin
        down_req <= 1'b0;
        up_ack   <= 1'b1;
      end else if (!up_req && !down_req) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (up_req && !busy) begin
      down_we    <= up_we;
      down_addr  <= up_addr;
      down_wdata <= up_wdata;
    end
    if (down_req && down_ack)
      up_rdata <= down_rdata;
  end

endmodule
