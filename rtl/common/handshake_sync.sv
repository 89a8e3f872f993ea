// ============================================================================
// handshake_sync.sv : held-bus request and acknowledge crossing
// ============================================================================

module handshake_sync #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             acknowledge;
  logic             request_sync;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] held;

  // --------------------------------------------------------------------------
  // Source side
  // --------------------------------------------------------------------------
  sync_2ff ack_sync (.clk(src_clk), .rst(src_rst), .d(acknowledge), .q(acknowledge_sync));

  assign src_ready = !request && !acknowledge_sync;

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst)                     request <= 1'b0;
    else if (src_valid && src_ready) request <= 1'b1;
    else if (acknowledge_sync)       request <= 1'b0;
  end

  // The held bus has no reset. A source reset can clear the request after
  // the destination's synchronizer has caught it, and the destination then
  // takes the bus, which must still hold the value that was sent.
  always_ff @(posedge src_clk)
    if (src_valid && src_ready) held <= src_data;

  // --------------------------------------------------------------------------
  // Destination side
  // --------------------------------------------------------------------------
  // The bus is held from request to acknowledge, so it is sampled without
  // synchronizers once the request has passed two flops.
  sync_2ff req_sync (.clk(dst_clk), .rst(dst_rst), .d(request), .q(request_sync));

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      acknowledge <= 1'b0;
      dst_valid   <= 1'b0;
      dst_data    <= '0;
    end else begin
      dst_valid <= request_sync && !acknowledge;
      if (request_sync && !acknowledge) dst_data <= held;
      acknowledge <= request_sync;
    end
  end

endmodule
