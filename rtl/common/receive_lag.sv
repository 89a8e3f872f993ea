// ============================================================================
// receive_lag.sv : receive lane lag and arrival time stamp
// ============================================================================

module receive_lag (
  input  logic        clk,
  input  logic        rst,
  input  logic        rx_valid,
  input  logic        refused,
  input  logic [15:0] now_bt,
  output logic        behind,
  output logic [15:0] arrival_bt
);

  // A lane that refuses a waiting word is behind the wire until its input
  // runs empty. Every word taken meanwhile is stamped with the last time the
  // input was empty, because no such word can have reached the lane before
  // then. The stamp is kept within 16,384 byte times of now_bt so that it
  // never wraps into the future.
  logic [15:0] empty_bt;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      behind   <= 1'b0;
      empty_bt <= '0;
    end else begin
      if (!rx_valid)    behind <= 1'b0;
      else if (refused) behind <= 1'b1;

      if (!rx_valid)
        empty_bt <= now_bt;
      else if ($signed(now_bt - empty_bt) > 16'sd16384)
        empty_bt <= now_bt - 16'd16384;
    end
  end

  assign arrival_bt = behind ? empty_bt : now_bt;

endmodule
