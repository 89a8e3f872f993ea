// ============================================================================
// hash.cpp : stream key and the two slot hashes
// ============================================================================
#include "hash_consts.h"
#include "upf_model.h"

namespace upf {

namespace {

constexpr uint8_t kSbox[16] = {0xC, 0x5, 0x6, 0xB, 0x9, 0x0, 0xA, 0xD,
                               0x3, 0xE, 0xF, 0x8, 0x4, 0x7, 0x1, 0x2};

uint64_t permute(uint64_t x) {
  uint64_t y = x & (uint64_t{1} << 63);
  for (int i = 0; i < 63; ++i)
    if ((x >> i) & 1) y |= uint64_t{1} << ((16 * i) % 63);
  return y;
}

// Byte tables of one round (S-box then permutation) and of each way's
// parity matrix. Both stages are linear across bytes, so a round is eight
// lookups XORed together.
struct Tables {
  uint64_t round[8][256];
  uint16_t way[kWays][8][256];

  Tables() {
    for (int position = 0; position < 8; ++position) {
      for (int value = 0; value < 256; ++value) {
        uint64_t boxed = uint64_t(kSbox[value & 15]) | uint64_t(kSbox[value >> 4]) << 4;
        round[position][value] = permute(boxed << (8 * position));
        for (int w = 0; w < kWays; ++w) {
          uint64_t x = uint64_t(value) << (8 * position);
          uint16_t h = 0;
          for (int j = 0; j < 16; ++j)
            h |= uint16_t(__builtin_parityll(x & kHashMatrix[w][j]) << j);
          way[w][position][value] = h;
        }
      }
    }
  }
};

const Tables& tables() {
  static const Tables instance;
  return instance;
}

}  // namespace

// ============================================================================
// Key
// ============================================================================

Key make_key(uint64_t mac, uint16_t vid, uint8_t pcp) {
  return ((mac & 0xFFFFFFFFFFFFULL) << 15) | (uint64_t(vid & 0xFFF) << 3) | (pcp & 7);
}

uint64_t key_mac(Key key) { return (key >> 15) & 0xFFFFFFFFFFFFULL; }
uint16_t key_vid(Key key) { return uint16_t((key >> 3) & 0xFFF); }
uint8_t  key_pcp(Key key) { return uint8_t(key & 7); }

Drop extract_key(const uint8_t* frame, size_t length, Key* key) {
  if (length < 16) return Drop::Length;
  if (frame[12] != 0x81 || frame[13] != 0x00) return Drop::Untagged;

  uint64_t mac = 0;
  for (int i = 0; i < 6; ++i) mac = (mac << 8) | frame[i];
  uint16_t tci = uint16_t(frame[14] << 8 | frame[15]);
  *key = make_key(mac, tci & 0xFFF, uint8_t(tci >> 13));
  return Drop::None;
}

// ============================================================================
// Hashes
// ============================================================================

uint64_t hash_mix(Key key) {
  const Tables& t = tables();
  uint64_t x = (uint64_t{1} << 63) | (key & kKeyMask);
  // The round count follows the generated constants
  constexpr int rounds = int(sizeof kHashRoundConstant / sizeof kHashRoundConstant[0]);
  for (int r = 0; r < rounds; ++r) {
    x ^= kHashRoundConstant[r];
    uint64_t y = 0;
    for (int position = 0; position < 8; ++position)
      y ^= t.round[position][(x >> (8 * position)) & 0xFF];
    x = y;
  }
  return x;
}

static uint16_t project(int way, uint64_t x) {
  const Tables& t = tables();
  uint16_t h = 0;
  for (int position = 0; position < 8; ++position)
    h ^= t.way[way][position][(x >> (8 * position)) & 0xFF];
  return h;
}

uint16_t hash_slot(int way, Key key) { return project(way, hash_mix(key)); }

void hash_both(Key key, uint16_t slot[2]) {
  uint64_t x = hash_mix(key);
  slot[0] = project(0, x);
  slot[1] = project(1, x);
}

}  // namespace upf
