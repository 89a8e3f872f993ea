// ============================================================================
// good.sv : resets used only where the check allows them
// ============================================================================

module resets_good (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_pin,
  input  logic       request_a,
  input  logic       level_in,
  output logic [3:0] seen
);

  logic rst_card_a, rst_a, rst_b, rst_unit;

  // Domain resets
  reset_sync card_a  (.clk(clk_a), .rst_in(rst_pin),                .rst_out(rst_card_a));
  reset_sync domain_a (.clk(clk_a), .rst_in(rst_pin | request_a),   .rst_out(rst_a));
  reset_sync domain_b (.clk(clk_b), .rst_in(rst_pin),               .rst_out(rst_b));
  reset_local unit_a (.clk(clk_a), .rst_in(rst_a), .rst_out(rst_unit));

  // A flip-flop held by rst_a may wait on rst_a and on its unit copy
  logic waiting;

  always_ff @(posedge clk_a or posedge rst_a) begin
    if (rst_a) waiting <= 1'b1;
    else       waiting <= rst_unit;
  end

  // The card reset reaches rst_a too, so rst_a's flip-flops may read it
  logic card_seen;

  always_ff @(posedge clk_a or posedge rst_a) begin
    if (rst_a) card_seen <= 1'b0;
    else       card_seen <= !rst_card_a;
  end

  // rst_a crosses to clk_b and to the card domain through synchronizers
  logic domain_a_in_b, domain_a_in_card;

  sync_2ff to_b    (.clk(clk_b), .rst(rst_b),      .d(rst_a), .q(domain_a_in_b));
  sync_2ff to_card (.clk(clk_a), .rst(rst_card_a), .d(rst_a), .q(domain_a_in_card));

  // A level from one flip-flop or one pin, through at most an inverter
  logic toggle, toggle_in_b, level_in_b;

  always_ff @(posedge clk_a or posedge rst_a) begin
    if (rst_a) toggle <= 1'b0;
    else       toggle <= ~toggle;
  end

  sync_2ff toggle_sync (.clk(clk_b), .rst(rst_b), .d(!toggle),  .q(toggle_in_b));
  sync_2ff level_sync  (.clk(clk_b), .rst(rst_b), .d(level_in), .q(level_in_b));

  assign seen = {waiting ^ card_seen, domain_a_in_b, domain_a_in_card, toggle_in_b ^ level_in_b};

endmodule
