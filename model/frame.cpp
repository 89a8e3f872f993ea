// ============================================================================
// frame.cpp : FCS, checksum and counter word images
// ============================================================================
#include "upf_model.h"

namespace upf {

const char* drop_name(Drop reason) {
  static const char* const names[kDropReasons] = {
      "NONE",    "RX_ERROR",  "LENGTH", "UNTAGGED", "MISS",   "BLOCKED", "SESSION",  "METER_RED",
      "QUEUE",   "LATE",      "AGED",   "HEADER",   "TEID",   "QFI",     "OVERFLOW", "RESERVED"};
  return names[uint8_t(reason) & 15];
}

// ============================================================================
// CRC-32 of IEEE 802.3
// ============================================================================

uint32_t crc32_ieee(const uint8_t* data, size_t length) {
  static const auto table = [] {
    std::array<uint32_t, 256> entries{};
    for (uint32_t n = 0; n < 256; ++n) {
      uint32_t c = n;
      for (int k = 0; k < 8; ++k) c = (c & 1) ? 0xEDB88320u ^ (c >> 1) : c >> 1;
      entries[n] = c;
    }
    return entries;
  }();

  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; ++i) crc = table[(crc ^ data[i]) & 0xFF] ^ (crc >> 8);
  return crc ^ 0xFFFFFFFFu;
}

void append_fcs(std::vector<uint8_t>* frame) {
  uint32_t fcs = crc32_ieee(frame->data(), frame->size());
  for (int i = 0; i < 4; ++i) frame->push_back(uint8_t(fcs >> (8 * i)));
}

bool fcs_ok(const uint8_t* frame, size_t length) {
  if (length < 4) return false;
  uint32_t fcs = crc32_ieee(frame, length - 4);
  for (int i = 0; i < 4; ++i)
    if (frame[length - 4 + i] != uint8_t(fcs >> (8 * i))) return false;
  return true;
}

// ============================================================================
// IPv4 header checksum
// ============================================================================

uint16_t ipv4_checksum(const uint8_t* header, size_t length) {
  uint32_t sum = 0;
  for (size_t i = 0; i + 1 < length; i += 2) sum += uint32_t(header[i] << 8 | header[i + 1]);
  if (length & 1) sum += uint32_t(header[length - 1] << 8);
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(~sum);
}

// ============================================================================
// Stream counter words
// ============================================================================

uint64_t counter_word(const StreamCounter& counter, int word) {
  if (word == 0) return counter.forwarded & ((uint64_t{1} << 36) - 1);
  return uint64_t(uint8_t(counter.last_reason) & 15) << 32 | counter.dropped;
}

}  // namespace upf
