// ============================================================================
// lut_clock.v : clock delayed through LUTs, for place-and-route cases
// ============================================================================
// The late clock trails clk by more than 3 ns of LUT and route delay, so the
// path from early to late misses hold by more than 2 ns.
module lut_clock (
  input  wire       clk,
  input  wire       din,
  output wire [1:0] dout
);
  wire [8:0] tap;

  assign tap[0] = clk;

  for (genvar i = 0; i < 8; i++) begin : g_buffer
    (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (.A(tap[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(tap[i+1]));
  end

  reg [2:0] early;
  reg [1:0] late;

  always @(posedge clk) early <= {early[1:0], din};

  always @(posedge tap[8]) late <= {late[0], early[2]};

  assign dout = late;
endmodule
