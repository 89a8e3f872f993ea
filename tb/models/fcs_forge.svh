// ============================================================================
// fcs_forge.svh : frame bytes chosen to give a wanted FCS
// ============================================================================

// Four bytes at the offset are rewritten so that the FCS of the whole frame
// becomes the given value. The CRC register is run back from the wanted end
// state over the bytes behind them, and four bytes of data meet the register
// state ahead of them in one 32-bit step.
function automatic void forge_fcs(ref byte unsigned bytes[$], input int offset,
                                  input logic [31:0] fcs);
  localparam logic [31:0] POLY = 32'hEDB8_8320;
  logic [31:0] ahead = 32'hFFFF_FFFF;
  logic [31:0] behind = ~fcs;

  // Register state in front of the forged bytes
  for (int i = 0; i < offset; i++) begin
    ahead ^= 32'(bytes[i]);
    repeat (8) ahead = ahead[0] ? ((ahead >> 1) ^ POLY) : (ahead >> 1);
  end

  // Back over the tail and the forged bytes themselves
  for (int i = bytes.size() - 1; i >= offset + 4; i--) begin
    repeat (8) behind = behind[31] ? (((behind ^ POLY) << 1) | 32'd1) : (behind << 1);
    behind ^= 32'(bytes[i]);
  end
  repeat (32) behind = behind[31] ? (((behind ^ POLY) << 1) | 32'd1) : (behind << 1);

  behind ^= ahead;
  for (int b = 0; b < 4; b++) bytes[offset + b] = behind[8*b +: 8];
endfunction
