// ============================================================================
// sram_phy.sv : SRAM I/O registers and forwarded clock
// ============================================================================

module sram_phy #(
  parameter int SRAM_RD_LAT = 3,
  parameter int TAG_W       = 8
) (
  input  logic              clk_sram,
  input  logic              rst_sram,
  input  logic              clk_sram_ph,

  input  logic              cmd_valid,
  input  logic              cmd_write,
  input  logic [19:0]       cmd_addr,
  input  logic [35:0]       cmd_wdata,
  input  logic [TAG_W-1:0]  cmd_tag,

  output logic              rsp_valid,
  output logic [TAG_W-1:0]  rsp_tag,
  output logic [35:0]       rsp_data,

  output logic              sram_clk,
  output logic [19:0]       sram_a,
  inout  wire  [35:0]       sram_dq,
  output logic [3:0]        sram_bw_n,
  output logic              sram_we_n,
  output logic              sram_ce_n,
  output logic              sram_oe_n,
  output logic              sram_adv_ld,
  output logic              sram_cen_n,
  output logic              sram_zz
);

  // --------------------------------------------------------------------------
  // Address and control, output registers
  // --------------------------------------------------------------------------
  // An ECP5 I/O cell has one set/reset for its input, output and tristate
  // registers, so the pad registers have none. Reset reaches the pins one
  // edge later through the command register, which is reset.
  // Each pad register is kept apart, because registers with equal inputs
  // would otherwise be merged and could no longer sit in their own I/O cell.
  logic        command_read, command_write;
  logic [26:0] control_next, control_pin;

  assign command_write = cmd_valid && cmd_write;
  assign command_read  = cmd_valid && !cmd_write;
  assign control_next  = {rst_sram, !(command_write || command_read), !command_write,
                          {4{!command_write}}, cmd_addr[19:0]};

  for (genvar i = 0; i < 27; i++) begin : g_control
    (* syn_useioff, keep *) logic pad;
    (* keep *) always_ff @(posedge clk_sram) pad <= control_next[i];
    assign control_pin[i] = pad;
  end

  assign {sram_oe_n, sram_ce_n, sram_we_n, sram_bw_n, sram_a} = control_pin;
  assign sram_adv_ld = 1'b0;
  assign sram_cen_n  = 1'b0;
  assign sram_zz     = 1'b0;

  // --------------------------------------------------------------------------
  // Write data two edges behind its address, and read data
  // --------------------------------------------------------------------------
  logic [35:0] write_data_1, write_data_2, read_data_pin;
  logic        write_1, write_2;

  always_ff @(posedge clk_sram or posedge rst_sram) begin
    if (rst_sram) begin
      write_1 <= 1'b0;
      write_2 <= 1'b0;
    end else begin
      write_1 <= command_write;
      write_2 <= write_1;
    end
  end

  always_ff @(posedge clk_sram) begin
    write_data_1 <= cmd_wdata;
    write_data_2 <= write_data_1;
    rsp_data     <= read_data_pin;
  end

  for (genvar i = 0; i < 36; i++) begin : g_dq
    (* syn_useioff, keep *) logic data_pad;
    (* syn_useioff, keep *) logic float_pad;
    (* syn_useioff, keep *) logic read_pad;

    (* keep *) always_ff @(posedge clk_sram) data_pad  <= write_data_2[i];
    (* keep *) always_ff @(posedge clk_sram) float_pad <= !write_2;

`ifdef SYNTHESIS
    logic pad_in;

    BB pad (.I(data_pad), .T(float_pad), .O(pad_in), .B(sram_dq[i]));
    (* keep *) always_ff @(posedge clk_sram) read_pad <= pad_in;
`else
    assign sram_dq[i] = float_pad ? 1'bz : data_pad;
    always_ff @(posedge clk_sram) read_pad <= sram_dq[i];
`endif

    assign read_data_pin[i] = read_pad;
  end

  // Tag follows the read to the edge after its data lands in the input register
  logic [SRAM_RD_LAT+1:0] read_valid;
  logic [TAG_W-1:0]       read_tag [SRAM_RD_LAT+2];

  always_ff @(posedge clk_sram or posedge rst_sram) begin
    if (rst_sram) read_valid <= '0;
    else          read_valid <= {read_valid[SRAM_RD_LAT:0], command_read};
  end

  always_ff @(posedge clk_sram) begin
    read_tag[0] <= cmd_tag;
    for (int i = 1; i < SRAM_RD_LAT + 2; i++) read_tag[i] <= read_tag[i-1];
  end

  assign rsp_valid = read_valid[SRAM_RD_LAT+1];
  assign rsp_tag   = read_tag[SRAM_RD_LAT+1];

  // --------------------------------------------------------------------------
  // Forwarded clock
  // --------------------------------------------------------------------------
`ifdef SYNTHESIS
  ODDRX1F clock_out (.SCLK(clk_sram_ph), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clk));
`else
  assign sram_clk = clk_sram_ph;
`endif

endmodule
