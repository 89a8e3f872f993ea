// ============================================================================
// rgmii_tx.sv : RGMII transmit MAC with output DDR cells
// ============================================================================

module rgmii_tx (
  input  logic       clk_tx,
  // The egress also synchronizes rst_tx into clk_core as a level
  /* verilator lint_off SYNCASYNCNET */
  input  logic       rst_tx,
  /* verilator lint_on SYNCASYNCNET */

  input  logic       tx_valid,
  input  logic [7:0] tx_data,
  input  logic       tx_last,
  output logic       tx_ready,
  output logic [1:0] starts,
  output logic [1:0] starts_gray,

  output wire        txc,
  output wire        tx_ctl,
  output wire  [3:0] txd
);

  import eth_crc_pkg::*;

  localparam int MIN_DATA = 60;
  localparam int GAP      = 12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP_WAIT} state_t;

  state_t      state;
  logic [3:0]  step;
  logic [10:0] count;
  logic [31:0] crc;
  logic        abort;
  logic [7:0]  out_byte;
  logic        out_en;

  assign tx_ready = (state == DATA);

  // --------------------------------------------------------------------------
  // Frame sequencer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
      state      <= IDLE;
      step       <= '0;
      count      <= '0;
      crc        <= CRC_INIT;
      abort      <= 1'b0;
      out_byte   <= '0;
      out_en     <= 1'b0;
    end else begin
      unique case (state)

        IDLE: begin
          out_en   <= 1'b0;
          out_byte <= '0;
          step     <= '0;
          count    <= '0;
          crc      <= CRC_INIT;
          abort    <= 1'b0;
          if (tx_valid) state <= PREAMBLE;
        end

        PREAMBLE: begin
          out_en   <= 1'b1;
          out_byte <= (step == 4'd7) ? 8'hD5 : 8'h55;
          step     <= step + 1'b1;
          if (step == 4'd7) state <= DATA;
        end

        DATA: begin
          out_en   <= 1'b1;
          out_byte <= tx_data;
          crc      <= crc_byte(crc, tx_data);
          count    <= count + 1'b1;
          step     <= '0;
          // A stalled stream is ended with a bad FCS so the frame is dropped
          if (!tx_valid) begin
            abort <= 1'b1;
            state <= FCS;
          end else if (tx_last && count + 1'b1 < 11'(MIN_DATA)) begin
            state <= PAD;
          end else if (tx_last) begin
            state <= FCS;
          end
        end

        PAD: begin
          out_byte <= 8'h00;
          crc      <= crc_byte(crc, 8'h00);
          count    <= count + 1'b1;
          if (count + 1'b1 == 11'(MIN_DATA)) state <= FCS;
        end

        FCS: begin
          out_byte <= abort ? crc[7:0] : ~crc[7:0];
          crc      <= {8'h00, crc[31:8]};
          step     <= step + 1'b1;
          if (step == 4'd3) state <= GAP_WAIT;
        end

        default: begin
          out_en   <= 1'b0;
          out_byte <= '0;
          step     <= step + 1'b1;
          if (step == 4'(GAP + 2)) state <= IDLE;
        end

      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Frame start count
  // --------------------------------------------------------------------------
  // The count of frames started, modulo 4, steps with the first preamble
  // byte. The receive port of the lane that sends here stamps each frame's
  // last byte with its Gray code, so the lane can tell which frame was on
  // the wire.
  logic [1:0] next_starts;

  assign next_starts = starts + 1'b1;

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
      starts      <= '0;
      starts_gray <= '0;
    end else if (state == PREAMBLE && step == 4'd0) begin
      starts      <= next_starts;
      starts_gray <= {next_starts[1], ^next_starts};
    end
  end

  // --------------------------------------------------------------------------
  // Output cells
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F data (.D0(out_byte[i]), .D1(out_byte[i+4]), .SCLK(clk_tx), .RST(1'b0), .Q(txd[i]));
  end

  ODDRX1F control (.D0(out_en), .D1(out_en), .SCLK(clk_tx), .RST(1'b0), .Q(tx_ctl));
  ODDRX1F clock   (.D0(1'b1),   .D1(1'b0),   .SCLK(clk_tx), .RST(1'b0), .Q(txc));

endmodule
