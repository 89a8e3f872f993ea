// ============================================================================
// fabric_clock_chain.v : long shift register for place-and-route hold cases
// ============================================================================
// Routed with --no-promote-globals, the clock runs on fabric routing and its
// skew between neighbouring registers exceeds their clock-to-Q and route.
module fabric_clock_chain (
  input  wire       clk,
  input  wire       din,
  output wire [1:0] dout
);
  localparam int LENGTH = 2048;

  reg [LENGTH-1:0] stage;

  always @(posedge clk) stage <= {stage[LENGTH-2:0], din};

  assign dout = {stage[LENGTH-1], stage[LENGTH/2]};
endmodule
