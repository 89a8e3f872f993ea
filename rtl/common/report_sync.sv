// ============================================================================
// report_sync.sv : report and its value across a handshake
// ============================================================================

module report_sync #(
  parameter int WIDTH = 11
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_report,
  input  logic [WIDTH-1:0] src_value,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_value
);

  logic             pending;
  logic [WIDTH-1:0] value;
  logic             ready;

  // --------------------------------------------------------------------------
  // Report held for the handshake
  // --------------------------------------------------------------------------
  // src_report and src_value may come from logic under a reset that src_rst
  // does not follow, and that reset can clear the report at the edge that
  // takes it. Only the pending flag samples the report. The value follows
  // src_value, which must hold through that reset, until the flag is set, so
  // it is never loaded while the flag settles.
  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst)         pending <= 1'b0;
    else if (src_report) pending <= 1'b1;
    else if (ready)      pending <= 1'b0;

  always_ff @(posedge src_clk)
    if (!pending || ready) value <= src_value;

  // --------------------------------------------------------------------------
  // Crossing
  // --------------------------------------------------------------------------
  handshake_sync #(.WIDTH(WIDTH)) crossing (
    .src_clk,
    .src_rst,
    .src_valid (pending),
    .src_data  (value),
    .src_ready (ready),
    .dst_clk,
    .dst_rst,
    .dst_valid,
    .dst_data  (dst_value)
  );

endmodule
