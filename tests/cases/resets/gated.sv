// ============================================================================
// gated.sv : two flip-flops ORed ahead of a synchronizer
// ============================================================================

module resets_gated (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_pin,
  input  logic set,
  input  logic move,
  output logic either_in_b
);

  logic rst_a, rst_b;
  logic pending, active;

  reset_sync domain_a (.clk(clk_a), .rst_in(rst_pin), .rst_out(rst_a));
  reset_sync domain_b (.clk(clk_b), .rst_in(rst_pin), .rst_out(rst_b));

  always_ff @(posedge clk_a or posedge rst_a) begin
    if (rst_a) begin
      pending <= 1'b0;
      active  <= 1'b0;
    end else if (move) begin
      pending <= 1'b0;
      active  <= pending;
    end else if (set) begin
      pending <= 1'b1;
    end
  end

  sync_2ff either_sync (.clk(clk_b), .rst(rst_b), .d(pending | active), .q(either_in_b));

endmodule
