// ============================================================================
// eth_frames.svh : frame builders and reference FCS for unit tests
// ============================================================================

typedef byte unsigned frame_t[$];

// Bitwise reference, kept apart from the RTL package on purpose
function automatic logic [31:0] reference_fcs(input frame_t bytes);
  logic [31:0] crc = 32'hFFFF_FFFF;
  foreach (bytes[i]) begin
    crc ^= 32'(bytes[i]);
    repeat (8) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
  end
  return ~crc;
endfunction

function automatic frame_t make_frame(input int length, input int seed);
  frame_t bytes;
  for (int i = 0; i < length; i++) bytes.push_back(8'((i * 7 + seed * 13 + (i >> 3)) & 8'hFF));
  return bytes;
endfunction

function automatic frame_t with_fcs(input frame_t bytes);
  logic [31:0] fcs = reference_fcs(bytes);
  frame_t result = bytes;
  for (int i = 0; i < 4; i++) result.push_back(fcs[8*i +: 8]);
  return result;
endfunction
