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

  localparam int POINTER_BITS = $clog2(DEPTH);

  // Later of two times on the wrapping byte-time count
  function automatic logic [15:0] later(input logic [15:0] a, input logic [15:0] b);
    return $signed(a - b) > 0 ? a : b;
  endfunction

  logic [15:0]             span_start [DEPTH];
  logic [15:0]             span_end   [DEPTH];
  logic [POINTER_BITS:0]   write_pointer;
  logic [POINTER_BITS:0]   read_pointer;
  logic [POINTER_BITS-1:0] head;
  logic                    empty;
  logic                    full;
  logic                    retire;
  logic                    covered;
  logic [15:0]             span_excuse;
  logic [15:0]             wire_excuse;

  assign head  = read_pointer[POINTER_BITS-1:0];
  assign empty = write_pointer == read_pointer;
  assign full  = write_pointer == {~read_pointer[POINTER_BITS], read_pointer[POINTER_BITS-1:0]};

  // Spans of admitted class 0 frames
  // A span runs from the first preamble byte to the end of the gap, with the
  // end taken SPAN_EARLY_BT early because the true departure can precede the
  // predicted one by that much. Spans end in admission order and t_pin never
  // moves back, so a span that has ended by the current t_pin is retired for
  // good. A span that falls 16,384 byte times behind now_bt is retired as
  // well, before the wrapping compare can place it in the future.
  assign retire = !empty && ($signed(span_end[head] - t_pin) <= 0 ||
                             $signed(now_bt - span_end[head]) > 16'sd16384);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (retire || (admit && full))
        read_pointer <= read_pointer + 1'b1;
      if (admit)
        write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (admit) begin
      span_start[write_pointer[POINTER_BITS-1:0]] <= departure - 16'd8;
      span_end[write_pointer[POINTER_BITS-1:0]]   <= departure + wire_time - 16'(8 + SPAN_EARLY_BT);
    end

  // Excuse, two register stages
  // The head settles one retirement per cycle after t_pin moves. A frame
  // reaches admission only after its meter answer, many cycles later.
  assign covered = !empty && $signed(span_start[head] - t_pin) <= 0 &&
                   $signed(span_end[head] - t_pin) > 0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      span_excuse <= '0;
      wire_excuse <= '0;
      excuse_from <= '0;
    end else begin
      span_excuse <= covered ? span_end[head] : t_pin;
      wire_excuse <= later(wire_free - 16'(WIRE_LATE_BT), t_pin);
      excuse_from <= later(span_excuse, wire_excuse);
    end
  end

endmodule
