// ============================================================================
// clock_monitor.sv : receive clock loss and recovery detector
// ============================================================================

module clock_monitor #(
  parameter int LOSS_CYCLES    = 180,
  parameter int RECOVER_CYCLES = 9000
) (
  input  logic clk_core,
  input  logic rst_core,
  input  logic rx_toggle,
  output logic lost,
  output logic present,
  output logic loss_event
);

  logic toggle_sync, toggle_seen, edge_seen;

  sync_2ff sync (.clk(clk_core), .rst(rst_core), .d(rx_toggle), .q(toggle_sync));

  assign edge_seen = toggle_sync != toggle_seen;

  logic [$clog2(LOSS_CYCLES + 1)-1:0]    quiet;
  logic [$clog2(RECOVER_CYCLES + 1)-1:0] steady;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      toggle_seen <= 1'b0;
      quiet       <= '0;
      steady      <= '0;
      lost        <= 1'b0;
      loss_event  <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      loss_event  <= 1'b0;

      // Gap since the last edge
      if (edge_seen)                              quiet <= '0;
      else if (quiet != $bits(quiet)'(LOSS_CYCLES)) quiet <= quiet + 1'b1;

      // Loss and recovery
      if (!lost) begin
        steady <= '0;
        if (quiet == $bits(quiet)'(LOSS_CYCLES)) begin
          lost       <= 1'b1;
          loss_event <= 1'b1;
        end
      end else if (quiet == $bits(quiet)'(LOSS_CYCLES)) begin
        steady <= '0;
      end else if (steady == $bits(steady)'(RECOVER_CYCLES)) begin
        lost <= 1'b0;
      end else begin
        steady <= steady + 1'b1;
      end
    end
  end

  assign present = (quiet != $bits(quiet)'(LOSS_CYCLES));

endmodule
