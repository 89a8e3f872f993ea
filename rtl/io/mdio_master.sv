// ============================================================================
// mdio_master.sv : clause 22 MDIO master
// ============================================================================

module mdio_master #(
  parameter int HALF_PERIOD = 18
) (
  input  logic        clk_core,
  input  logic        rst,

  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy,
  input  logic [4:0]  reg_address,
  input  logic [15:0] wdata,
  output logic        busy,
  output logic        done,
  output logic [15:0] rdata,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int BITS        = 64;
  localparam int DRIVEN_READ = 46;

  logic [$clog2(2 * HALF_PERIOD)-1:0] tick;
  logic [6:0]                     bit_index;
  logic [63:0]                    frame;
  logic                           reading;
  logic                           mdio_sync;

  sync_2ff input_sync (.clk(clk_core), .rst(rst), .d(mdio_in), .q(mdio_sync));

  always_ff @(posedge clk_core or posedge rst) begin
    if (rst) begin
      tick      <= '0;
      bit_index <= '0;
      frame     <= '0;
      reading   <= 1'b0;
      busy      <= 1'b0;
      done      <= 1'b0;
      rdata     <= '0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
    end else begin
      done <= 1'b0;

      if (!busy) begin
        mdc     <= 1'b0;
        mdio_oe <= 1'b0;
        if (start) begin
          busy      <= 1'b1;
          reading   <= read;
          tick      <= '0;
          bit_index <= '0;
          frame     <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, reg_address,
                        read ? 2'b11 : 2'b10, read ? 16'hFFFF : wdata};
        end
      end else begin
        tick <= tick + 1'b1;

        // Falling edge: next bit out
        if (tick == '0) begin
          mdc      <= 1'b0;
          mdio_out <= frame[63];
          mdio_oe  <= !reading || bit_index < 7'(DRIVEN_READ);
          frame    <= {frame[62:0], 1'b1};
        end

        // Rising edge: sample
        if (tick == $bits(tick)'(HALF_PERIOD)) begin
          mdc <= 1'b1;
          if (bit_index >= 7'(BITS - 16)) rdata <= {rdata[14:0], mdio_sync};
        end

        if (tick == $bits(tick)'(2 * HALF_PERIOD - 1)) begin
          tick      <= '0;
          bit_index <= bit_index + 1'b1;
          if (bit_index == 7'(BITS - 1)) begin
            busy    <= 1'b0;
            done    <= 1'b1;
            mdc     <= 1'b0;
            mdio_oe <= 1'b0;
          end
        end
      end
    end
  end

endmodule
