// ============================================================================
// class0_excuse.sv : end of the frame on the wire at t_pin
// ============================================================================

module class0_excuse #(
  parameter int SPAN_EARLY_BT = 48,
  parameter int WIRE_LATE_BT  = 3,
  parameter int DEPTH         = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [15:0] now_bt,
  input  logic [15:0] t_pin,
  input  logic [15:0] wire_free,

  input  logic        admit,
  input  logic [15:0] departure,
  input  logic [15:0] wire_time,

  output logic [15:0] excuse_from
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Later of two times on the wrapping byte-time count
  function automatic logic [15:0] later(input logic [15:0] a, input logic [15:0] b);
    return $signed(a - b) > 0 ? a : b;
  endfunction

  logic [15:0]           pin;
  logic                  push;
  logic [15:0]           push_start;
  logic [15:0]           push_end;
  logic [15:0]           span_start [DEPTH];
  logic [15:0]           span_end   [DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic                  expired;
  logic                  shift;
  logic [COUNT_BITS-1:0] slot;
  logic                  covered;
  logic [15:0]           span_excuse;
  logic [15:0]           wire_excuse;

  // A span has ended once its end is not after t_pin, or once it falls
  // 16,384 byte times behind now_bt, before the wrapping compare could
  // place it in the future
  function automatic logic ended(input logic [15:0] span_end_bt);
    return $signed(span_end_bt - pin) <= 0 || $signed(now_bt - span_end_bt) > 16'sd16384;
  endfunction

  // Span of an admitted frame, pushed one cycle later
  // A span runs from the first preamble byte to the end of the gap, with the
  // end taken SPAN_EARLY_BT early because the true departure can precede the
  // predicted one by that much.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pin  <= '0;
      push <= 1'b0;
    end else begin
      pin  <= t_pin;
      push <= admit && !clear;
    end

  always_ff @(posedge clk)
    if (admit) begin
      push_start <= departure - 16'd8;
      push_end   <= departure + wire_time - 16'(8 + SPAN_EARLY_BT);
    end

  // Spans, oldest in entry 0
  // Spans end in admission order and t_pin never moves back, so a span that
  // has ended is retired for good. The flag of entry 0 is registered, and a
  // shift takes the flag of entry 1 along, so one span retires per cycle.
  assign shift = expired || (push && count == COUNT_BITS'(DEPTH));
  assign slot  = shift ? count - 1'b1 : count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count   <= '0;
      expired <= 1'b0;
    end else if (clear) begin
      count   <= '0;
      expired <= 1'b0;
    end else begin
      if (shift && !push)
        count <= count - 1'b1;
      else if (push && !shift)
        count <= count + 1'b1;
      if (shift)
        expired <= count >= COUNT_BITS'(2) && ended(span_end[1]);
      else
        expired <= count != '0 && ended(span_end[0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && slot == COUNT_BITS'(i)) begin
        span_start[i] <= push_start;
        span_end[i]   <= push_end;
      end else if (shift && i < DEPTH - 1) begin
        span_start[i] <= span_start[i + 1];
        span_end[i]   <= span_end[i + 1];
      end
    end
  end

  // Excuse, three register stages from t_pin
  // Entry 0 settles one retirement per cycle after t_pin moves. A frame
  // reaches admission only after its meter answer, many cycles later.
  assign covered = count != '0 && $signed(span_start[0] - pin) <= 0 &&
                   $signed(span_end[0] - pin) > 0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      span_excuse <= '0;
      wire_excuse <= '0;
      excuse_from <= '0;
    end else begin
      span_excuse <= covered ? span_end[0] : pin;
      wire_excuse <= later(wire_free - 16'(WIRE_LATE_BT), pin);
      excuse_from <= later(span_excuse, wire_excuse);
    end
  end

endmodule
