// ============================================================================
// sampled.sv : a domain reset read as data by the card domain
// ============================================================================

module resets_sampled (
  input  logic       clk,
  input  logic       rst_pin,
  input  logic       request,
  input  logic       start,
  input  logic [3:0] address,
  output logic       busy,
  output logic [7:0] count,
  output logic [7:0] stored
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

  // Cleared synchronously by the domain reset
  always_ff @(posedge clk) begin
    if (rst_domain)      count <= '0;
    else if (start_sync) count <= count + 1'b1;
  end

  // A kept memory whose writes stop during the domain reset
  logic [7:0] memory [16];

  always_ff @(posedge clk) begin
    if (start_sync && !rst_domain) memory[address] <= count;
    stored <= memory[address];
  end

endmodule
