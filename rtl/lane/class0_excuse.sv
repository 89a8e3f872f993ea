// ============================================================================
// class0_excuse.sv : end of the frame on the wire at t_pin
// ============================================================================

module class0_excuse #(
  parameter int WIRE_LATE_BT = 4,
  parameter int RECEIVE_BT   = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [15:0] now_bt,
  input  logic [15:0] t_pin,
  input  logic [1:0]  pin_starts,

  input  logic        wire_started,
  input  logic [1:0]  wire_starts,
  input  logic [15:0] wire_start,
  input  logic [15:0] wire_end,

  output logic [15:0] excuse_from
);

  // Later of two times on the wrapping byte-time count
  function automatic logic [15:0] later(input logic [15:0] a, input logic [15:0] b);
    return $signed(a - b) > 0 ? a : b;
  endfunction

  localparam int DEPTH = 4;

  logic [15:0] start_bt [DEPTH];
  logic [15:0] end_bt   [DEPTH];
  logic [1:0]  starts   [DEPTH];
  logic [DEPTH-1:0] kept;
  logic [15:0] pin;
  logic [1:0]  pin_count;
  logic [15:0] pin_pair;
  logic [15:0] pin_last;
  logic [15:0] pin_best;
  logic [15:0] candidate [DEPTH];
  logic [15:0] pair [2];
  logic [15:0] best;

  // Frames started on the wire, newest in entry 0
  // Starts and ends are reported never early and at most 3.2 byte times
  // late, so an end less WIRE_LATE_BT is never late. An entry that falls
  // 16,384 byte times behind now_bt is dropped before the wrapping compare
  // could place it in the future.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      kept <= '0;
    end else if (clear) begin
      kept <= '0;
    end else if (wire_started) begin
      kept <= {kept[DEPTH-2:0], 1'b1};
    end else begin
      for (int i = 0; i < DEPTH; i++)
        if ($signed(now_bt - end_bt[i]) > 16'sd16384) kept[i] <= 1'b0;
    end

  always_ff @(posedge clk)
    if (wire_started) begin
      start_bt[0] <= wire_start;
      end_bt[0]   <= wire_end - 16'(WIRE_LATE_BT);
      starts[0]   <= wire_starts;
      for (int i = 1; i < DEPTH; i++) begin
        start_bt[i] <= start_bt[i - 1];
        end_bt[i]   <= end_bt[i - 1];
        starts[i]   <= starts[i - 1];
      end
    end

  // Excuse, four register stages from t_pin
  // The frame on the wire at the last byte is the one whose start count the
  // receive port took with that byte. The count wraps at four, so an entry
  // with the same count that started after t_pin + RECEIVE_BT, when the
  // frame had already reached the lane, is a later frame and excuses
  // nothing. The largest excuse is kept for as long as t_pin stays, so that
  // frames started later do not push the frame on the wire out of the
  // entries.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pin       <= '0;
      pin_count <= '0;
      pin_pair  <= '0;
      pin_last  <= '0;
      pin_best  <= '0;
      best      <= '0;
      for (int i = 0; i < DEPTH; i++) candidate[i] <= '0;
      for (int i = 0; i < 2; i++) pair[i] <= '0;
    end else begin
      pin       <= t_pin;
      pin_count <= pin_starts;
      for (int i = 0; i < DEPTH; i++)
        candidate[i] <= kept[i] && !clear && starts[i] == pin_count &&
                        $signed(start_bt[i] - pin) <= $signed(16'(RECEIVE_BT)) ?
                        later(end_bt[i], pin) : pin;

      pin_pair <= pin;
      pair[0]  <= later(candidate[0], candidate[1]);
      pair[1]  <= later(candidate[2], candidate[3]);

      pin_last <= pin_pair;
      pin_best <= pin_last;
      if (pin_last != pin_best || clear)
        best <= later(pair[0], pair[1]);
      else
        best <= later(best, later(pair[0], pair[1]));
    end

  assign excuse_from = best;

endmodule
