// ============================================================================
// dpi_smoke.sv : reference model called from SystemVerilog
// ============================================================================
module dpi_smoke;
  `include "upf_dpi.svh"
  bit [31:0] frame [UPF_DPI_WORDS];
  bit [31:0] out [UPF_DPI_WORDS];
  int reads, writes, moves, out_length, color, cls, handle, reason;
  longint key;
  initial begin
    upf_model_reset();
    upf_set_port(4, 64'h02000000A004, 32'h0A000004, 1, 32'hFFFF, 2000, 1000);
    upf_set_peer(7, 32'h0A000107, 64'h02000000B007);
    upf_set_session(42, 1, 0, 32'h12345, 32'h0BADCAFE, 7, 0);
    upf_set_flow(42, 1, 1, 9, 2, 46);
    upf_set_profile(0, 32000, 32000, 20000, 20000);
    upf_set_meter(3, 20000 << 8, 20000 << 8, 0, 0);
    key = upf_make_key(64'h0200C0FFEE01, 100, 5);
    if (upf_stream_insert(key, 42, 1, 3, 0, 77, reads, writes, moves) != 0) $fatal(1, "insert");
    frame[0] = 32'h0200C0FF; frame[1] = 32'hEE010200; frame[2] = 32'h00000001;
    frame[3] = 32'h8100A064; frame[4] = 32'h88B50000;
    reason = upf_downlink(0, frame, 60, 10, 0, 0, 0, 0, out, UPF_DPI_WORDS, out_length, color, cls, handle);
    $display("reason %0d length %0d handle %0d words %08x %08x %08x %08x hash %04x", reason, out_length, handle,
             out[0], out[1], out[2], out[3], upf_hash(key, 0));
    if (reason != 0 || out_length != 122 || out[3] != 32'h080045b8) $fatal(1, "mismatch");
    $finish;
  end
endmodule
