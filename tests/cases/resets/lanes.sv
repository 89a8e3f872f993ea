// ============================================================================
// lanes.sv : two lanes whose domain resets are read as data
// ============================================================================

module resets_lanes (
  input  logic       clk,
  input  logic       rst_pin,
  input  logic [1:0] request,
  input  logic [1:0] start,
  output logic [1:0] seen
);

  logic rst_card;

  reset_sync card (.clk(clk), .rst_in(rst_pin), .rst_out(rst_card));

  for (genvar n = 0; n < 2; n++) begin : g_lane
    logic rst_lane, start_sync, busy, crossed;

    reset_sync domain (.clk(clk), .rst_in(rst_pin | request[n]), .rst_out(rst_lane));
    sync_2ff start_stage (.clk(clk), .rst(rst_card), .d(start[n]), .q(start_sync));

    // Held by the card reset only, each waits on its own lane and the other
    always_ff @(posedge clk or posedge rst_card) begin
      if (rst_card) begin
        busy    <= 1'b0;
        crossed <= 1'b0;
      end else begin
        if (start_sync && !rst_lane)               busy    <= 1'b1;
        if (start_sync && !g_lane[1 - n].rst_lane) crossed <= 1'b1;
      end
    end

    assign seen[n] = busy ^ crossed;
  end

endmodule
