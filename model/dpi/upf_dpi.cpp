// ============================================================================
// upf_dpi.cpp : DPI-C entry points of the reference model
// ============================================================================
#include "upf_dpi.h"

#include <vector>

#include "../upf_model.h"

namespace {

upf::Card& card() {
  static upf::Card instance;
  return instance;
}

std::vector<uint8_t> pushed;
upf::FrameResult last;

// Frames cross as 32-bit words, first byte in bits 31:24 as on the lane word
std::vector<uint8_t> unpack(const svBitVecVal* words, int length) {
  std::vector<uint8_t> bytes(size_t(length > 0 ? length : 0));
  for (size_t i = 0; i < bytes.size(); ++i) bytes[i] = uint8_t(words[i / 4] >> (24 - 8 * (i % 4)));
  return bytes;
}

void pack(const std::vector<uint8_t>& bytes, svBitVecVal* words, int capacity_words) {
  for (int w = 0; w < capacity_words; ++w) words[w] = 0;
  for (size_t i = 0; i < bytes.size() && i / 4 < size_t(capacity_words); ++i)
    words[i / 4] |= svBitVecVal(bytes[i]) << (24 - 8 * (i % 4));
}

upf::EgressView egress(int ring_fill_words, long long last_byte_ns, long long backlog_end_ns) {
  upf::EgressView view;
  view.ring_fill_words = uint32_t(ring_fill_words);
  view.last_byte_ns = uint64_t(last_byte_ns);
  view.backlog_end_ns = uint64_t(backlog_end_ns);
  return view;
}

// Result as the return value: reason, or -1 when the port is disabled
int finish(const upf::FrameResult& result, int* color, int* cls, int* out_port, int* handle) {
  last = result;
  if (color) *color = int(result.color);
  if (cls) *cls = result.cls;
  if (out_port) *out_port = result.out_port;
  if (handle) *handle = result.lookup.handle;
  if (!result.received) return -1;
  return int(result.reason);
}

}  // namespace

extern "C" {

// ============================================================================
// Configuration
// ============================================================================

void upf_model_reset() {
  card().reset();
  pushed.clear();
  last = upf::FrameResult{};
}

// pcp_to_class holds eight 2-bit classes, PCP 0 in bits 1:0
void upf_set_port(int port, long long mac, int ipv4, int enable, int pcp_to_class,
                  int residence_limit_ns, int fixed_latency_ns) {
  upf::PortConfig config = card().port(port & 7);
  config.mac = uint64_t(mac) & 0xFFFFFFFFFFFFULL;
  config.ipv4 = uint32_t(ipv4);
  config.enable = enable != 0;
  for (int p = 0; p < 8; ++p) config.pcp_to_class[p] = uint8_t((pcp_to_class >> (2 * p)) & 3);
  config.residence_limit_ns = uint32_t(residence_limit_ns);
  config.fixed_latency_ns = uint32_t(fixed_latency_ns);
  card().set_port(port & 7, config);
}

void upf_set_port_threshold(int port, int cls, int green_words, int yellow_words) {
  upf::PortConfig config = card().port(port & 7);
  config.green_words[cls & 3] = uint32_t(green_words);
  config.yellow_words[cls & 3] = uint32_t(yellow_words);
  card().set_port(port & 7, config);
}

void upf_set_session(int index, int valid, int blocked, int teid_tag, int remote_teid, int peer,
                     int ul_meter) {
  upf::Session session = card().session(uint16_t(index & 0xFFF));
  session.valid = valid != 0;
  session.blocked = blocked != 0;
  session.teid_tag = uint32_t(teid_tag) & 0xFFFFF;
  session.remote_teid = uint32_t(remote_teid);
  session.peer = uint8_t(peer);
  session.ul_meter = uint16_t(ul_meter & 0x1FFF);
  card().set_session(uint16_t(index & 0xFFF), session);
}

void upf_set_flow(int index, int slot, int valid, int qfi, int cls, int dscp) {
  upf::Session session = card().session(uint16_t(index & 0xFFF));
  upf::QosFlow& flow = session.flow[slot & 3];
  flow.valid = valid != 0;
  flow.qfi = uint8_t(qfi & 0x3F);
  flow.cls = uint8_t(cls & 3);
  flow.dscp = uint8_t(dscp & 0x3F);
  card().set_session(uint16_t(index & 0xFFF), session);
}

void upf_set_peer(int index, int ipv4, long long mac) {
  upf::Peer peer;
  peer.ipv4 = uint32_t(ipv4);
  peer.mac = uint64_t(mac) & 0xFFFFFFFFFFFFULL;
  card().set_peer(uint8_t(index), peer);
}

void upf_set_profile(int index, int cir, int pir, int cbs, int pbs) {
  upf::MeterProfile profile;
  profile.cir = uint32_t(cir);
  profile.pir = uint32_t(pir);
  profile.cbs = uint16_t(cbs);
  profile.pbs = uint16_t(pbs);
  card().meters().write_profile(uint8_t(index), profile);
}

void upf_set_meter(int meter, int tc, int tp, int profile, int now_us) {
  card().meters().write_state(uint16_t(meter & 0x1FFF), uint32_t(tc), uint32_t(tp),
                              uint8_t(profile), uint16_t(now_us));
}

void upf_set_counters(int port, int ident, int sequence) {
  card().set_ident(port & 7, uint16_t(ident));
  card().set_sequence(port & 7, uint16_t(sequence));
}

// ============================================================================
// Stream table
// ============================================================================

int upf_set_chain_max(int chain_max) {
  card().table().set_chain_max(chain_max);
  return card().table().chain_max();
}

// Returns 0 inserted, 1 exists, 2 refused
int upf_stream_insert(long long key, int session, int qf, int meter, int blocked, int handle,
                      int* reads, int* writes, int* moves) {
  upf::StreamEntry entry;
  entry.session = uint16_t(session & 0xFFF);
  entry.qf = uint8_t(qf & 3);
  entry.meter = uint16_t(meter & 0x1FFF);
  entry.blocked = blocked != 0;
  entry.handle = uint16_t(handle & 0x7FFF);
  upf::OpCost cost;
  int status = int(card().table().insert(uint64_t(key), entry, &cost));
  if (reads) *reads = int(cost.reads);
  if (writes) *writes = int(cost.writes);
  if (moves) *moves = int(cost.moves);
  return status;
}

// Returns 0 done, 1 not found
int upf_stream_delete(long long key) { return int(card().table().remove(uint64_t(key))); }

int upf_stream_modify(long long key, int session, int qf, int meter, int blocked, int handle) {
  upf::StreamEntry entry;
  entry.session = uint16_t(session & 0xFFF);
  entry.qf = uint8_t(qf & 3);
  entry.meter = uint16_t(meter & 0x1FFF);
  entry.blocked = blocked != 0;
  entry.handle = uint16_t(handle & 0x7FFF);
  return int(card().table().modify(uint64_t(key), entry));
}

int upf_stream_block(long long key, int blocked) {
  return int(card().table().block(uint64_t(key), blocked != 0));
}

// Returns 1 on a hit; fields as in the lookup response
int upf_stream_lookup(long long key, int* blocked, int* session, int* qf, int* meter, int* handle) {
  upf::LookupResult result = card().table().lookup(uint64_t(key));
  if (blocked) *blocked = result.blocked;
  if (session) *session = result.session;
  if (qf) *qf = result.qf;
  if (meter) *meter = result.meter;
  if (handle) *handle = result.handle;
  return result.hit;
}

long long upf_sram_word(int address) { return static_cast<long long>(card().table().sram_word(uint32_t(address))); }

long long upf_make_key(long long mac, int vid, int pcp) {
  return static_cast<long long>(upf::make_key(uint64_t(mac), uint16_t(vid), uint8_t(pcp)));
}

int upf_hash(long long key, int way) { return upf::hash_slot(way & 1, uint64_t(key)); }

long long upf_hash_mix(long long key) { return static_cast<long long>(upf::hash_mix(uint64_t(key))); }

// ============================================================================
// Meters and counters
// ============================================================================

int upf_meter_op(int meter, int bytes, int now_us) {
  return int(card().meters().operate(uint16_t(meter & 0x1FFF), uint16_t(bytes), uint16_t(now_us)));
}

void upf_meter_state(int meter, int* tc, int* tp, int* last_us, int* profile) {
  const upf::MeterState& state = card().meters().state(uint16_t(meter & 0x1FFF));
  if (tc) *tc = int(state.tc);
  if (tp) *tp = int(state.tp);
  if (last_us) *last_us = state.last;
  if (profile) *profile = state.profile;
}

long long upf_stream_counter(int handle, int word) {
  return static_cast<long long>(upf::counter_word(card().stream_counter(uint16_t(handle & 0x7FFF)), word & 1));
}

int upf_port_drops(int port, int reason) {
  return int(card().port_counters(port & 7).drops[size_t(reason & 15)]);
}

void upf_count_aged(int port, int wire_bytes) { card().count_aged(port & 7, size_t(wire_bytes)); }

// ============================================================================
// Frames as word arrays
// ============================================================================

// flags: bit 0 the frame ends with its FCS, bit 1 the receive MAC flagged an
// error. out_words receives the frame on the wire (padded, with FCS).
int upf_downlink(int lane, const svBitVecVal* words, int length, int now_us, int ring_fill_words,
                 long long last_byte_ns, long long backlog_end_ns, int flags, svBitVecVal* out_words,
                 int out_capacity_words, int* out_length, int* color, int* cls, int* handle) {
  std::vector<uint8_t> frame = unpack(words, length);
  upf::FrameResult result =
      card().downlink(lane & 3, frame.data(), frame.size(), uint16_t(now_us),
                      egress(ring_fill_words, last_byte_ns, backlog_end_ns), flags & 1, flags & 2);
  if (out_words) pack(result.bytes, out_words, out_capacity_words);
  if (out_length) *out_length = int(result.bytes.size());
  return finish(result, color, cls, nullptr, handle);
}

int upf_uplink(int lane, const svBitVecVal* words, int length, int now_us, int ring_fill_words,
               long long last_byte_ns, long long backlog_end_ns, int flags, svBitVecVal* out_words,
               int out_capacity_words, int* out_length, int* color, int* cls, int* out_port) {
  std::vector<uint8_t> frame = unpack(words, length);
  upf::FrameResult result =
      card().uplink(lane & 3, frame.data(), frame.size(), uint16_t(now_us),
                    egress(ring_fill_words, last_byte_ns, backlog_end_ns), flags & 1, flags & 2);
  if (out_words) pack(result.bytes, out_words, out_capacity_words);
  if (out_length) *out_length = int(result.bytes.size());
  return finish(result, color, cls, out_port, nullptr);
}

// ============================================================================
// Frames byte by byte, for simulators without array arguments
// ============================================================================

void upf_frame_clear() { pushed.clear(); }

void upf_frame_push(int byte) { pushed.push_back(uint8_t(byte)); }

int upf_downlink_pushed(int lane, int now_us, int ring_fill_words, long long last_byte_ns,
                        long long backlog_end_ns, int flags) {
  upf::FrameResult result =
      card().downlink(lane & 3, pushed.data(), pushed.size(), uint16_t(now_us),
                      egress(ring_fill_words, last_byte_ns, backlog_end_ns), flags & 1, flags & 2);
  return finish(result, nullptr, nullptr, nullptr, nullptr);
}

int upf_uplink_pushed(int lane, int now_us, int ring_fill_words, long long last_byte_ns,
                      long long backlog_end_ns, int flags) {
  upf::FrameResult result =
      card().uplink(lane & 3, pushed.data(), pushed.size(), uint16_t(now_us),
                    egress(ring_fill_words, last_byte_ns, backlog_end_ns), flags & 1, flags & 2);
  return finish(result, nullptr, nullptr, nullptr, nullptr);
}

// Fields of the last frame result
int upf_result_length() { return int(last.bytes.size()); }

int upf_result_byte(int index) {
  return index >= 0 && size_t(index) < last.bytes.size() ? last.bytes[size_t(index)] : -1;
}

int upf_result_forwarded() { return last.forwarded; }
int upf_result_reply() { return last.reply; }
int upf_result_color() { return int(last.color); }
int upf_result_class() { return last.cls; }
int upf_result_out_port() { return last.out_port; }
int upf_result_ring_words() { return int(last.ring_words); }
long long upf_result_departure_ns() { return static_cast<long long>(last.departure_ns); }

}  // extern "C"
