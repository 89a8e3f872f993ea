// ============================================================================
// rgmii_rx.sv : RGMII receive MAC, capture to FIFO words
// ============================================================================

module rgmii_rx #(
  parameter int RX_DELAY_TAPS = 39,
  parameter int MAX_BYTES     = 1600,
  parameter int FIFO_LOG2     = 9
) (
  input  wire                rxc,
  input  wire                rx_ctl,
  input  wire  [3:0]         rxd,

  output logic               rx_clk,
  input  logic               rst_rx,

  input  logic [1:0]         peer_starts,
  output logic [1:0]         last_starts,

  output logic               fifo_wr,
  output logic [35:0]        fifo_data,
  input  logic [FIFO_LOG2:0] fifo_free
);

  import eth_crc_pkg::*;

  localparam logic [3:0] REASON_RX_ERROR = 4'd1;
  localparam logic [3:0] REASON_LENGTH   = 4'd2;
  localparam logic [3:0] REASON_OVERFLOW = 4'd14;
  localparam int         MIN_BYTES       = 64;

  assign rx_clk = rxc;

  // --------------------------------------------------------------------------
  // Input cells
  // --------------------------------------------------------------------------
  logic [4:0] pin_in, delayed, rise, fall;

  assign pin_in = {rx_ctl, rxd};

  // The tap count is given outright because nextpnr takes DEL_VALUE over
  // DEL_MODE; 39 taps is what it uses for SCLK_CENTERED.
  for (genvar i = 0; i < 5; i++) begin : g_cell
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) delay (
      .A(pin_in[i]), .Z(delayed[i])
    );
    IDDRX1F capture (
      .D(delayed[i]), .SCLK(rxc), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i])
    );
  end

  logic       dv, er, dv_last;
  logic [7:0] rx_byte;

  always_ff @(posedge rx_clk) begin
    rx_byte <= {fall[3:0], rise[3:0]};
    dv      <= rise[4];
    er      <= rise[4] ^ fall[4];
    dv_last <= dv;
  end

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, FLUSH, DISCARD} state_t;

  state_t      state;
  logic [31:0] crc;
  logic [10:0] count;
  logic        bad;
  logic [31:0] hold;
  logic [2:0]  held;
  logic [23:0] partial;
  logic [1:0]  fill;
  logic [31:0] pending;
  logic        pending_valid;
  logic        first;
  logic        overflow_owed;
  logic        cut_error;

  logic        room;
  logic        sfd_now;
  logic [7:0]  oldest;
  logic [31:0] word_now;

  // Three free words keep room for the last two writes of a frame or an
  // error end, with the free count running up to two cycles late
  assign room     = fifo_free >= (FIFO_LOG2 + 1)'(3);
  assign sfd_now  = dv && (rx_byte == 8'hD5);
  assign oldest   = hold[31:24];
  assign word_now = {partial, oldest};

  function automatic logic [35:0] error_word(input logic [3:0] reason);
    return {1'b1, 1'b1, 2'b00, 28'd0, reason};
  endfunction

  always_ff @(posedge rx_clk or posedge rst_rx) begin
    if (rst_rx) begin
      state         <= DISCARD;
      crc           <= CRC_INIT;
      count         <= '0;
      bad           <= 1'b0;
      hold          <= '0;
      held          <= '0;
      partial       <= '0;
      fill          <= '0;
      pending       <= '0;
      pending_valid <= 1'b0;
      first         <= 1'b1;
      overflow_owed <= 1'b0;
      cut_error     <= 1'b0;
      last_starts   <= '0;
      fifo_wr       <= 1'b0;
      fifo_data     <= '0;
    end else begin
      fifo_wr <= 1'b0;

      // A MAC leaves reset ignoring the carrier, apart from one that rises
      // in its first cycle, which the unreset dv_last shows
      unique case ((state == DISCARD && !dv_last) ? IDLE : state)

        // Wait for carrier
        IDLE, PREAMBLE: begin
          if (!dv) begin
            state <= IDLE;
          end else if (sfd_now) begin
            if (room) begin
              state <= DATA;
            end else begin
              state         <= DISCARD;
              overflow_owed <= 1'b1;
            end
          end else if (rx_byte == 8'h55 || er) begin
            state <= PREAMBLE;
          end else begin
            state     <= DISCARD;
            cut_error <= bad;
          end
          crc           <= CRC_INIT;
          count         <= '0;
          bad           <= dv && (bad || er);
          held          <= '0;
          fill          <= '0;
          pending_valid <= 1'b0;
          first         <= 1'b1;

          if (overflow_owed && fifo_free != '0) begin
            fifo_wr       <= 1'b1;
            fifo_data     <= error_word(REASON_OVERFLOW);
            overflow_owed <= 1'b0;
          end
        end

        // Frame bytes, held back four so the FCS never reaches the FIFO, and
        // the start count of the last byte, which goes with the last word
        DATA: begin
          if (dv) begin
            crc         <= crc_byte(crc, rx_byte);
            count       <= count + 1'b1;
            bad         <= bad | er;
            hold        <= {hold[23:0], rx_byte};
            last_starts <= peer_starts;
            if (held != 3'd4) held <= held + 1'b1;

            if (count == 11'(MAX_BYTES)) begin
              fifo_wr   <= 1'b1;
              fifo_data <= error_word(REASON_RX_ERROR);
              state     <= DISCARD;
            end else if (held == 3'd4) begin
              partial <= {partial[15:0], oldest};
              fill    <= fill + 1'b1;
              if (fill == 2'd3) begin
                if (pending_valid && !room) begin
                  fifo_wr   <= 1'b1;
                  fifo_data <= error_word(REASON_OVERFLOW);
                  state     <= DISCARD;
                end else begin
                  if (pending_valid) begin
                    fifo_wr   <= 1'b1;
                    fifo_data <= {first, 1'b0, 2'b00, pending};
                    first     <= 1'b0;
                  end
                  pending       <= word_now;
                  pending_valid <= 1'b1;
                end
              end
            end
          end else begin
            // End of frame
            bad <= 1'b0;
            if (bad || crc != CRC_RESIDUE) begin
              fifo_wr   <= 1'b1;
              fifo_data <= error_word(REASON_RX_ERROR);
              state     <= IDLE;
            end else if (count < 11'(MIN_BYTES)) begin
              fifo_wr   <= 1'b1;
              fifo_data <= error_word(REASON_LENGTH);
              state     <= IDLE;
            end else if (fill == 2'd0) begin
              fifo_wr   <= 1'b1;
              fifo_data <= {first, 1'b1, 2'b00, pending};
              state     <= IDLE;
            end else begin
              fifo_wr   <= 1'b1;
              fifo_data <= {first, 1'b0, 2'b00, pending};
              first     <= 1'b0;
              state     <= FLUSH;
            end
          end
        end

        // Last partial word
        FLUSH: begin
          fifo_wr <= 1'b1;
          unique case (fill)
            2'd1:    fifo_data <= {1'b0, 1'b1, 2'd3, partial[7:0], 24'd0};
            2'd2:    fifo_data <= {1'b0, 1'b1, 2'd2, partial[15:0], 16'd0};
            default: fifo_data <= {1'b0, 1'b1, 2'd1, partial[23:0], 8'd0};
          endcase
          state <= IDLE;
        end

        // Ignore the rest of the carrier
        default: begin
          bad <= 1'b0;
          if (!dv) begin
            state     <= IDLE;
            cut_error <= 1'b0;
            if (cut_error && fifo_free != '0) begin
              fifo_wr   <= 1'b1;
              fifo_data <= error_word(REASON_RX_ERROR);
            end else if (cut_error) begin
              overflow_owed <= 1'b1;
            end
          end
        end

      endcase
    end
  end

endmodule
