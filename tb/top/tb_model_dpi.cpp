// ============================================================================
// tb_model_dpi.cpp : scoreboard access to the reference model
// ============================================================================

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <vector>

#include "svdpi.h"
#include "upf_model.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

namespace {

// ============================================================================
// Model instance and frames in flight
// ============================================================================

struct Pending {
  int                  lane = 0;
  std::vector<uint8_t> frame;      // DA to end of payload
  upf::Session         session;    // as read when the lookup returned
  uint8_t              qf = 0;
};

upf::Card& card() {
  static upf::Card instance;
  return instance;
}

std::map<int, Pending>& pending() {
  static std::map<int, Pending> frames;
  return frames;
}

std::vector<uint8_t>& frame_in() {
  static std::vector<uint8_t> bytes;
  return bytes;
}

std::vector<uint8_t>& frame_out() {
  static std::vector<uint8_t> bytes;
  return bytes;
}

// Uplink frames to expect on a wire, by serial, and the session entries as
// they stood before their last change
std::map<int, std::vector<uint8_t>>& uplink_out() {
  static std::map<int, std::vector<uint8_t>> frames;
  return frames;
}

std::map<int, upf::Session>& previous_sessions() {
  static std::map<int, upf::Session> sessions;
  return sessions;
}

// The uplink frame in frame_in with its FCS, and the session its TEID names
struct UplinkFrame {
  std::vector<uint8_t> wire;
  uint16_t             session = 0;
  bool                 swapped = false;
  upf::Session         current;
};

// previous selects the session entry from before its last change, which is
// put in place until release
UplinkFrame uplink_frame(int bad_fcs, int previous) {
  UplinkFrame frame;
  frame.wire = frame_in();
  upf::append_fcs(&frame.wire);
  if (bad_fcs) frame.wire.back() ^= 0x01;
  if (frame.wire.size() >= 50) frame.session = uint16_t(frame.wire[48] << 8 | frame.wire[49]) & 0xFFF;
  auto found = previous_sessions().find(frame.session);
  if (previous && found != previous_sessions().end()) {
    frame.current = card().session(frame.session);
    card().set_session(frame.session, found->second);
    frame.swapped = true;
  }
  return frame;
}

void release(const UplinkFrame& frame) {
  if (frame.swapped) card().set_session(frame.session, frame.current);
}

upf::QosFlow unpack_flow(int word) {
  upf::QosFlow flow;
  flow.valid = (word >> 15) & 1;
  flow.dscp  = (word >> 8) & 0x3F;
  flow.cls   = (word >> 6) & 0x3;
  flow.qfi   = word & 0x3F;
  return flow;
}

}  // namespace

extern "C" {

// std::exit skips the end of the generated main, which is where coverage is
// normally written, so a coverage build writes it here first.
void tb_exit(int code) {
#if VM_COVERAGE
  VerilatedContext* context = Verilated::threadContextp();
  context->coveragep()->write(context->coverageFilename());
#endif
  std::fflush(stdout);
  std::exit(code);
}

// ============================================================================
// Configuration
// ============================================================================

void tb_model_reset() {
  card().reset();
  pending().clear();
  uplink_out().clear();
  previous_sessions().clear();
}

void tb_model_port(int port, long long mac, int ipv4, int pcp_to_class, int limit_ns,
                   int fixed_ns) {
  upf::PortConfig config = card().port(port);
  config.mac  = uint64_t(mac) & 0xFFFFFFFFFFFFULL;
  config.ipv4 = uint32_t(ipv4);
  for (int p = 0; p < 8; p++) config.pcp_to_class[p] = (pcp_to_class >> (2 * p)) & 3;
  config.residence_limit_ns = uint32_t(limit_ns);
  config.fixed_latency_ns   = uint32_t(fixed_ns);
  card().set_port(port, config);
}

void tb_model_peer(int index, int ipv4, long long mac) {
  upf::Peer peer;
  peer.ipv4 = uint32_t(ipv4);
  peer.mac  = uint64_t(mac) & 0xFFFFFFFFFFFFULL;
  card().set_peer(uint8_t(index), peer);
}

void tb_model_session(int index, int valid, int blocked, int teid_tag, int remote_teid,
                      int peer, int ul_meter, int flow0, int flow1, int flow2, int flow3) {
  upf::Session session;
  session.valid       = valid;
  session.blocked     = blocked;
  session.teid_tag    = uint32_t(teid_tag) & 0xFFFFF;
  session.remote_teid = uint32_t(remote_teid);
  session.peer        = uint8_t(peer);
  session.ul_meter    = uint16_t(ul_meter) & 0x1FFF;
  session.flow[0]     = unpack_flow(flow0);
  session.flow[1]     = unpack_flow(flow1);
  session.flow[2]     = unpack_flow(flow2);
  session.flow[3]     = unpack_flow(flow3);
  card().set_session(uint16_t(index), session);
}

// Keeps the entry of a session before the host changes it, for frames that
// read it just before the commit
void tb_model_session_keep(int index) { previous_sessions()[index] = card().session(uint16_t(index)); }

void tb_model_profile(int index, int cir, int pir, int cbs, int pbs) {
  upf::MeterProfile profile;
  profile.cir = uint32_t(cir) & 0xFFFFF;
  profile.pir = uint32_t(pir) & 0xFFFFF;
  profile.cbs = uint16_t(cbs);
  profile.pbs = uint16_t(pbs);
  card().meters().write_profile(uint8_t(index), profile);
}

void tb_model_meter_write(int meter, int tc, int tp, int profile, int now) {
  card().meters().write_state(uint16_t(meter), uint32_t(tc) & 0xFFFFFF,
                              uint32_t(tp) & 0xFFFFFF, uint8_t(profile), uint16_t(now));
}

// ============================================================================
// Stream table
// ============================================================================

static upf::StreamEntry make_entry(int session, int qf, int meter, int blocked, int handle) {
  upf::StreamEntry entry;
  entry.session = uint16_t(session) & 0xFFF;
  entry.qf      = uint8_t(qf) & 3;
  entry.meter   = uint16_t(meter) & 0x1FFF;
  entry.blocked = blocked;
  entry.handle  = uint16_t(handle) & 0x7FFF;
  return entry;
}

static upf::OpCost last_insert;

int tb_model_insert(long long key, int session, int qf, int meter, int blocked, int handle) {
  last_insert = upf::OpCost{};
  return int(card().table().insert(uint64_t(key) & upf::kKeyMask,
                                   make_entry(session, qf, meter, blocked, handle), &last_insert));
}

int tb_model_last_moves() { return int(last_insert.moves); }

// Table region word as the card would hold it after the same commands
long long tb_model_sram_word(int address) {
  return (long long)card().table().sram_word(uint32_t(address));
}

int tb_model_table_size() { return card().table().size(); }

int tb_model_delete(long long key) {
  return int(card().table().remove(uint64_t(key) & upf::kKeyMask));
}

int tb_model_block(long long key, int blocked) {
  return int(card().table().block(uint64_t(key) & upf::kKeyMask, blocked));
}

// A key not in the table whose slots are both taken, so that inserting it
// has to move at least one entry.
long long tb_model_find_moving_key(int seed) {
  uint64_t state = 0x9E3779B97F4A7C15ULL * uint64_t(seed + 1);
  for (long tries = 0; tries < 400000000L; tries++) {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    upf::Key key = state & upf::kKeyMask;
    uint16_t slot[2];
    upf::hash_both(key, slot);
    if (card().table().slot(0, slot[0]).valid && card().table().slot(1, slot[1]).valid &&
        !card().table().lookup(key).hit)
      return (long long)key;
  }
  return -1;
}

int tb_model_slot(long long key, int way) {
  return int(upf::hash_slot(way, uint64_t(key) & upf::kKeyMask));
}

long long tb_model_occupant(long long key, int way) {
  const upf::Slot& slot = card().table().slot(way, upf::hash_slot(way, uint64_t(key) & upf::kKeyMask));
  return slot.valid ? (long long)slot.key : -1;
}

// ============================================================================
// Frames
// ============================================================================

void tb_model_frame_clear() { frame_in().clear(); }

void tb_model_frame_byte(unsigned char value) { frame_in().push_back(value); }

unsigned char tb_model_out_byte(int index) {
  return index < int(frame_out().size()) ? frame_out()[index] : 0;
}

// Downlink prediction of one N6 frame (no FCS in data) at meter time now.
// Egress drops are left to the scoreboard, which sees the real queues.
int tb_model_downlink(int lane, int serial, int rx_error, int bad_fcs, int now, int* color,
                      int* cls, int* meter, int* handle, int* session) {
  std::vector<uint8_t> frame = frame_in();
  std::vector<uint8_t> wire  = frame;
  upf::append_fcs(&wire);
  if (bad_fcs) wire.back() ^= 0x01;

  upf::EgressView egress;
  upf::FrameResult result = card().downlink(lane, wire.data(), wire.size(), uint16_t(now),
                                            egress, true, rx_error);
  *color   = int(result.color);
  *cls     = result.cls;
  *meter   = result.lookup.meter;
  *handle  = result.lookup.hit ? result.lookup.handle : -1;
  *session = result.lookup.session;

  if (result.forwarded || result.reason == upf::Drop::Queue || result.reason == upf::Drop::Late) {
    Pending entry;
    entry.lane    = lane;
    entry.frame   = frame;
    entry.session = card().session(result.lookup.session);
    entry.qf      = result.lookup.qf;
    pending()[serial] = entry;
  }
  return int(result.reason);
}

// N3 bytes of a predicted frame with the identification and sequence that
// the port used, read back by tb_model_out_byte. Returns the length, or -1
// for an unknown serial.
int tb_model_encapsulate(int serial, int ident, int sequence) {
  auto found = pending().find(serial);
  if (found == pending().end()) return -1;
  const Pending& entry = found->second;
  std::vector<uint8_t> bytes =
      card().encapsulate(entry.lane, entry.frame.data(), entry.frame.size(), entry.session,
                         entry.qf, uint16_t(ident), uint16_t(sequence));
  frame_out() = bytes;
  return int(bytes.size());
}

// Whether an uplink frame passes every check before its meter, with the meter
// and byte count it would use, and no state changed
int tb_model_uplink_probe(int lane, int previous, int* meter, int* bytes) {
  UplinkFrame frame = uplink_frame(0, previous);
  upf::UplinkCheck check = card().check_uplink(lane, frame.wire.data(), frame.wire.size(), true);
  *meter = card().session(check.session).ul_meter;
  *bytes = int(check.inner + 4);
  release(frame);
  return check.reason == upf::Drop::None && !check.reply;
}

// Uplink verdict of the frame in frame_in at meter time now. Egress drops are
// left to the scoreboard. A frame or reply to be sent is kept for
// tb_model_uplink_expected.
int tb_model_uplink(int lane, int serial, int rx_error, int bad_fcs, int now, int previous,
                    int* color, int* cls, int* meter, int* bytes, int* reply) {
  UplinkFrame frame = uplink_frame(bad_fcs, previous);
  upf::EgressView egress;
  upf::FrameResult result = card().uplink(lane, frame.wire.data(), frame.wire.size(),
                                          uint16_t(now), egress, true, rx_error);
  upf::UplinkCheck check = card().check_uplink(lane, frame.wire.data(), frame.wire.size(), true,
                                               rx_error);
  *color = int(result.color);
  *cls   = result.cls;
  *meter = card().session(check.session).ul_meter;
  *bytes = int(check.inner + 4);
  *reply = result.reply;
  release(frame);
  if (result.forwarded) uplink_out()[serial] = result.bytes;
  return int(result.reason);
}

// Bytes of a predicted uplink frame, read back by tb_model_out_byte and then
// forgotten. Returns the length with FCS, or -1 for an unknown serial.
int tb_model_uplink_expected(int serial) {
  auto found = uplink_out().find(serial);
  if (found == uplink_out().end()) return -1;
  frame_out() = found->second;
  uplink_out().erase(found);
  return int(frame_out().size());
}

void tb_model_uplink_forget(int serial) { uplink_out().erase(serial); }

int tb_model_meter_op(int meter, int bytes, int now) {
  return int(card().meters().operate(uint16_t(meter), uint16_t(bytes), uint16_t(now)));
}

void tb_model_meter_state(int meter, int* tc, int* tp, int* last, int* profile) {
  const upf::MeterState& state = card().meters().state(uint16_t(meter));
  *tc      = int(state.tc);
  *tp      = int(state.tp);
  *last    = state.last;
  *profile = state.profile;
}

// ============================================================================
// Counters
// ============================================================================

void tb_model_stream_counter(int handle, long long* forwarded, int* dropped, int* reason) {
  const upf::StreamCounter& counter = card().stream_counter(uint16_t(handle));
  *forwarded = (long long)counter.forwarded;
  *dropped   = int(counter.dropped);
  *reason    = int(counter.last_reason);
}

int tb_model_port_drop(int port, int reason) {
  return int(card().port_counters(port).drops[reason & 15]);
}

}  // extern "C"
