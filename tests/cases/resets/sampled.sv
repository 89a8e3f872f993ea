// ============================================================================
// sampled.sv : a domain reset read as data by the card domain
// ============================================================================

module resets_sampled (
  input  logic clk,
  input  logic rst_pin,
  input  logic request,
  input  logic start,
  output logic busy
);

  logic rst_card, rst_domain;

  reset_sync card   (.clk(clk), .rst_in(rst_pin),           .rst_out(rst_card));
  reset_sync domain (.clk(clk), .rst_in(rst_pin | request), .rst_out(rst_domain));

  logic start_sync;

  sync_2ff start_stage (.clk(clk), .rst(rst_card), .d(start), .q(start_sync));

  // Held by the card reset only, and waits while the domain is in reset
  always_ff @(posedge clk or posedge rst_card) begin
    if (rst_card)                       busy <= 1'b0;
    else if (start_sync && !rst_domain) busy <= 1'b1;
  end

endmodule
