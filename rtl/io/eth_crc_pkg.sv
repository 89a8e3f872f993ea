// ============================================================================
// eth_crc_pkg.sv : Ethernet CRC-32, one byte per step
// ============================================================================

// Each MAC uses only its own half of the constants
/* verilator lint_off UNUSEDPARAM */

package eth_crc_pkg;

  localparam logic [31:0] CRC_INIT    = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  // Reflected form, so the register is shifted right and the FCS leaves
  // inverted, low byte first.
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) begin
      next = (next[0] ^ data[i]) ? ((next >> 1) ^ 32'hEDB8_8320) : (next >> 1);
    end
    return next;
  endfunction

endpackage
