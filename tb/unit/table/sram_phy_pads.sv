// ============================================================================
// sram_phy_pads.sv : SRAM pins with a pattern source, for pad packing
// ============================================================================

module sram_phy_pads (
  input  logic        osc_25,
  output logic        sram_clk,
  output logic [19:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic [3:0]  sram_bw_n,
  output logic        sram_we_n,
  output logic        sram_ce_n,
  output logic        sram_oe_n,
  output logic        sram_adv_ld,
  output logic        sram_cen_n,
  output logic        sram_zz,
  output logic [3:0]  led
);

  logic [63:0] pattern = 64'h1;
  logic        rst     = 1'b1;
  logic        rsp_valid;
  logic [4:0]  rsp_tag;
  logic [35:0] rsp_data;

  always_ff @(posedge osc_25) begin
    pattern <= {pattern[62:0], pattern[63] ^ pattern[62] ^ pattern[60] ^ pattern[59]};
    rst     <= 1'b0;
  end

  sram_phy #(.SRAM_RD_LAT(3), .TAG_W(5)) phy (
    .clk_sram(osc_25), .rst_sram(rst), .clk_sram_ph(osc_25),
    .cmd_valid(pattern[0]), .cmd_write(pattern[1]), .cmd_addr(pattern[21:2]),
    .cmd_wdata(pattern[63:28]), .cmd_tag(pattern[26:22]),
    .rsp_valid, .rsp_tag, .rsp_data,
    .sram_clk, .sram_a, .sram_dq, .sram_bw_n, .sram_we_n, .sram_ce_n, .sram_oe_n,
    .sram_adv_ld, .sram_cen_n, .sram_zz
  );

  always_ff @(posedge osc_25) led <= {^rsp_data[35:18], ^rsp_data[17:0], ^rsp_tag, rsp_valid};

endmodule
