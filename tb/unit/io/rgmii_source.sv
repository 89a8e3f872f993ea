// ============================================================================
// rgmii_source.sv : RGMII PHY receive-side model for unit tests
// ============================================================================

`timescale 1ns / 1ps

module rgmii_source #(
  parameter real PERIOD_NS = 8.0
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd
);

  real period = PERIOD_NS;
  bit  running = 1'b1;
  int  bytes_put = 0;

  initial begin
    rxc    = 1'b0;
    rx_ctl = 1'b0;
    rxd    = 4'h0;
    forever begin
      #(period / 2.0);
      if (running) rxc = !rxc;
    end
  end

  // Each nibble is centred on the edge that samples it, as a PHY with its
  // receive delay gives
  task automatic put(input logic [7:0] value, input bit dv, input bit er);
    @(negedge rxc);
    #(period / 4.0);
    rxd    = value[3:0];
    rx_ctl = dv;
    @(posedge rxc);
    #(period / 4.0);
    rxd    = value[7:4];
    rx_ctl = dv ^ er;
    bytes_put++;
  endtask

  task automatic idle(input int count);
    repeat (count) put(8'h00, 1'b0, 1'b0);
  endtask

  // Preamble, SFD and the given bytes; the caller appends any FCS. A lead
  // error counts from the first preamble byte, so the SFD is at preamble.
  task automatic send(input byte unsigned bytes[$], input int error_at = -1,
                      input int preamble = 7, input int lead_error_at = -1);
    for (int i = 0; i < preamble; i++) put(8'h55, 1'b1, i == lead_error_at);
    put(8'hD5, 1'b1, preamble == lead_error_at);
    foreach (bytes[i]) put(bytes[i], 1'b1, i == error_at);
    idle(12);
  endtask

endmodule
