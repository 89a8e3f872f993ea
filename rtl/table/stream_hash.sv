// ============================================================================
// stream_hash.sv : pipelined slot hashes of a stream key
// ============================================================================

module stream_hash #(
  parameter int TAG_W = 8
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              in_valid,
  input  logic [62:0]       in_key,
  input  logic [TAG_W-1:0]  in_tag,

  output logic              out_valid,
  output logic [62:0]       out_key,
  output logic [TAG_W-1:0]  out_tag,
  output logic [15:0]       out_h0,
  output logic [15:0]       out_h1
);

  `include "hash_consts.svh"

  localparam int STAGES = HASH_ROUNDS + 3;

  localparam logic [319:0] ROUND_CONSTANT = {HASH_RC4, HASH_RC3, HASH_RC2, HASH_RC1, HASH_RC0};

  if (HASH_ROUNDS != 5) begin : g_rounds
    $error("stream_hash: the mixing rounds are laid out for five round constants");
  end

  // --------------------------------------------------------------------------
  // Round functions
  // --------------------------------------------------------------------------
  function automatic logic [3:0] sbox(input logic [3:0] nibble);
    case (nibble)
      4'h0: sbox = 4'hC;  4'h1: sbox = 4'h5;  4'h2: sbox = 4'h6;  4'h3: sbox = 4'hB;
      4'h4: sbox = 4'h9;  4'h5: sbox = 4'h0;  4'h6: sbox = 4'hA;  4'h7: sbox = 4'hD;
      4'h8: sbox = 4'h3;  4'h9: sbox = 4'hE;  4'hA: sbox = 4'hF;  4'hB: sbox = 4'h8;
      4'hC: sbox = 4'h4;  4'hD: sbox = 4'h7;  4'hE: sbox = 4'h1;  default: sbox = 4'h2;
    endcase
  endfunction

  function automatic logic [63:0] mix_round(input logic [63:0] x, input logic [63:0] rc);
    logic [63:0] s;
    logic [63:0] p;
    s = x ^ rc;
    for (int i = 0; i < 16; i++) s[4*i +: 4] = sbox(s[4*i +: 4]);
    for (int i = 0; i < 63; i++) p[(16 * i) % 63] = s[i];
    p[63] = s[63];
    return p;
  endfunction

  // --------------------------------------------------------------------------
  // Pipeline
  // --------------------------------------------------------------------------
  logic [STAGES-1:0] valid;
  logic [62:0]       key [STAGES];
  logic [TAG_W-1:0]  tag [STAGES];
  logic [63:0]       round_state [HASH_ROUNDS];
  logic [63:0]       input_state;
  logic [3:0]        partial0 [16];
  logic [3:0]        partial1 [16];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid <= '0;
    else     valid <= {valid[STAGES-2:0], in_valid};
  end

  always_ff @(posedge clk) begin
    key[0] <= in_key;
    tag[0] <= in_tag;
    for (int s = 1; s < STAGES; s++) begin
      key[s] <= key[s-1];
      tag[s] <= tag[s-1];
    end

    // Input register, then one round per stage
    input_state    <= {1'b1, in_key};
    round_state[0] <= mix_round(input_state, ROUND_CONSTANT[63:0]);
    for (int r = 1; r < HASH_ROUNDS; r++) round_state[r] <= mix_round(round_state[r-1], ROUND_CONSTANT[64*r +: 64]);

    // Parity in two steps, four 16-bit groups then their sum
    for (int j = 0; j < 16; j++) begin
      for (int g = 0; g < 4; g++) begin
        partial0[j][g] <= ^(round_state[HASH_ROUNDS-1][16*g +: 16] & HASH_M0[64*j + 16*g +: 16]);
        partial1[j][g] <= ^(round_state[HASH_ROUNDS-1][16*g +: 16] & HASH_M1[64*j + 16*g +: 16]);
      end
      out_h0[j] <= ^partial0[j];
      out_h1[j] <= ^partial1[j];
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_key   = key[STAGES-1];
  assign out_tag   = tag[STAGES-1];

endmodule
