// ============================================================================
// pulse_sync.sv : single-cycle pulse across clocks by toggle
// ============================================================================

module pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic toggle;
  logic toggle_sync;
  logic toggle_seen;

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst)        toggle <= 1'b0;
    else if (src_pulse) toggle <= ~toggle;
  end

  sync_2ff sync (.clk(dst_clk), .rst(dst_rst), .d(toggle), .q(toggle_sync));

  // Destination state is resampled from the source when its reset ends, so a
  // reset on one side alone never makes a false pulse.
  logic resample;

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      resample    <= 1'b1;
      toggle_seen <= 1'b0;
    end else begin
      resample    <= 1'b0;
      toggle_seen <= toggle_sync;
    end
  end

  assign dst_pulse = !resample && (toggle_sync != toggle_seen);

endmodule
