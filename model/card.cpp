// ============================================================================
// card.cpp : downlink and uplink frame handling
// ============================================================================
#include <algorithm>

#include "upf_model.h"

namespace upf {

namespace {

constexpr uint64_t kBroadcast = 0xFFFFFFFFFFFFULL;

void put16(std::vector<uint8_t>* out, uint32_t value) {
  out->push_back(uint8_t(value >> 8));
  out->push_back(uint8_t(value));
}

void put32(std::vector<uint8_t>* out, uint32_t value) {
  put16(out, value >> 16);
  put16(out, value & 0xFFFF);
}

void put_mac(std::vector<uint8_t>* out, uint64_t mac) {
  for (int i = 5; i >= 0; --i) out->push_back(uint8_t(mac >> (8 * i)));
}

uint64_t get_mac(const uint8_t* bytes) {
  uint64_t mac = 0;
  for (int i = 0; i < 6; ++i) mac = (mac << 8) | bytes[i];
  return mac;
}

uint16_t get16(const uint8_t* bytes) { return uint16_t(bytes[0] << 8 | bytes[1]); }

uint32_t get32(const uint8_t* bytes) { return uint32_t(get16(bytes)) << 16 | get16(bytes + 2); }

// Outer Ethernet, IPv4 and UDP for a payload of udp_payload bytes
void put_outer(std::vector<uint8_t>* out, uint64_t da, uint64_t sa, uint8_t tos, uint32_t source,
               uint32_t destination, uint16_t ident, uint16_t udp_source, uint16_t udp_destination,
               size_t udp_payload) {
  put_mac(out, da);
  put_mac(out, sa);
  put16(out, 0x0800);

  size_t ip = out->size();
  out->push_back(0x45);
  out->push_back(tos);
  put16(out, uint32_t(20 + 8 + udp_payload));
  put16(out, ident);
  put16(out, 0x4000);
  out->push_back(64);
  out->push_back(17);
  put16(out, 0);
  put32(out, source);
  put32(out, destination);
  uint16_t checksum = ipv4_checksum(out->data() + ip, 20);
  (*out)[ip + 10] = uint8_t(checksum >> 8);
  (*out)[ip + 11] = uint8_t(checksum);

  put16(out, udp_source);
  put16(out, udp_destination);
  put16(out, uint32_t(8 + udp_payload));
  put16(out, 0);
}

// MAC transmit: pad to 60 bytes, then the FCS
void finish_wire(std::vector<uint8_t>* frame) {
  if (frame->size() < 60) frame->resize(60, 0);
  append_fcs(frame);
}

uint32_t words(size_t bytes) { return uint32_t((bytes + 3) / 4); }

}  // namespace

// ============================================================================
// State
// ============================================================================

Card::Card() { reset(); }

void Card::reset() {
  table_.clear();
  meters_.clear();
  sessions_.assign(kSessions, Session{});
  peers_.fill(Peer{});
  ports_.fill(PortConfig{});
  port_counters_.fill(PortCounters{});
  ident_.fill(0);
  sequence_.fill(0);
  counters_.assign(kHandles, StreamCounter{});
}

void Card::count_stream(uint16_t handle, Drop reason) {
  StreamCounter& counter = counters_[handle % kHandles];
  if (reason == Drop::None) {
    if (counter.forwarded < (uint64_t{1} << 36) - 1) ++counter.forwarded;
    return;
  }
  if (counter.dropped != 0xFFFFFFFFu) ++counter.dropped;
  counter.last_reason = reason;
}

void Card::count_drop(int port, Drop reason) { ++port_counters_[port].drops[uint8_t(reason) & 15]; }

void Card::count_tx(int port, size_t wire_bytes) {
  ++port_counters_[port].tx_frames;
  port_counters_[port].tx_bytes += uint32_t(wire_bytes);
}

void Card::count_aged(int port, size_t wire_bytes) {
  --port_counters_[port].tx_frames;
  port_counters_[port].tx_bytes -= uint32_t(wire_bytes);
  count_drop(port, Drop::Aged);
}

// ============================================================================
// Egress admission
// ============================================================================

bool Card::class0_admit(const PortConfig& port, const EgressView& egress, uint64_t* departure_ns) {
  uint64_t ready = egress.last_byte_ns + port.fixed_latency_ns;
  uint64_t departure = std::max(ready, egress.backlog_end_ns);
  if (departure_ns) *departure_ns = departure;
  return departure - egress.last_byte_ns <= port.residence_limit_ns;
}

// Ring threshold, then class 0 admission
static Drop admit(const PortConfig& port, uint8_t cls, Color color, uint32_t ring_words,
                  const EgressView& egress, uint64_t* departure_ns) {
  uint32_t threshold = color == Color::Yellow ? port.yellow_words[cls] : port.green_words[cls];
  if (uint64_t(egress.ring_fill_words) + ring_words > threshold) return Drop::Queue;
  if (cls == 0 && !Card::class0_admit(port, egress, departure_ns)) return Drop::Late;
  return Drop::None;
}

// ============================================================================
// Downlink
// ============================================================================

std::vector<uint8_t> Card::encapsulate(int lane, const uint8_t* frame, size_t length,
                                       const Session& session, uint8_t qf, uint16_t ident,
                                       uint16_t sequence) const {
  const PortConfig& n3 = ports_[n3_port(lane)];
  const Peer& peer = peers_[session.peer];
  const QosFlow& flow = session.flow[qf & 3];

  std::vector<uint8_t> out;
  out.reserve(kHeaderBytes + length + 4);
  put_outer(&out, peer.mac, n3.mac, uint8_t(flow.dscp << 2), n3.ipv4, peer.ipv4, ident,
            kGtpuPort, kGtpuPort, 16 + length);

  // GTP-U with sequence number and PDU session container
  out.push_back(0x36);
  out.push_back(0xFF);
  put16(&out, uint32_t(8 + length));
  put32(&out, session.remote_teid);
  put16(&out, sequence);
  out.push_back(0);
  out.push_back(0x85);
  out.push_back(1);
  out.push_back(0x00);
  out.push_back(flow.qfi & 0x3F);
  out.push_back(0);

  out.insert(out.end(), frame, frame + length);
  finish_wire(&out);
  return out;
}

FrameResult Card::downlink(int lane, const uint8_t* frame, size_t length, uint16_t now_us,
                           const EgressView& egress, bool with_fcs, bool rx_error) {
  FrameResult result;
  int port = n6_port(lane);
  int out_port = n3_port(lane);
  if (!ports_[port].enable) {
    result.received = false;
    return result;
  }

  size_t payload = with_fcs ? (length >= 4 ? length - 4 : 0) : length;
  size_t wire = payload + 4;
  ++port_counters_[port].rx_frames;
  port_counters_[port].rx_bytes += uint32_t(wire);

  auto drop = [&](Drop reason, bool stream) {
    result.reason = reason;
    count_drop(port, reason);
    if (stream) count_stream(result.lookup.handle, reason);
    return result;
  };

  // Receive checks
  if (rx_error || wire > 1600 || (with_fcs && !fcs_ok(frame, length))) return drop(Drop::RxError, false);
  if (wire < 64 || wire > 1522) return drop(Drop::Length, false);
  Key key;
  Drop parsed = extract_key(frame, payload, &key);
  if (parsed != Drop::None) return drop(parsed, false);

  // Stream, session and flow
  result.lookup = table_.lookup(key);
  if (!result.lookup.hit) return drop(Drop::Miss, false);
  if (result.lookup.blocked) return drop(Drop::Blocked, true);
  const Session& session = sessions_[result.lookup.session];
  const QosFlow& flow = session.flow[result.lookup.qf & 3];
  result.session = result.lookup.session;
  if (!session.valid || session.blocked || !flow.valid) return drop(Drop::Session, true);

  // Meter, then egress
  result.color = meters_.operate(result.lookup.meter, uint16_t(wire), now_us);
  if (result.color == Color::Red) return drop(Drop::MeterRed, true);

  result.out_port = out_port;
  result.cls = ports_[port].pcp_to_class[key_pcp(key)] & 3;
  result.ring_words = kHeaderWords + words(payload);
  Drop admitted = admit(ports_[out_port], result.cls, result.color, result.ring_words, egress,
                        &result.departure_ns);
  if (admitted != Drop::None) return drop(admitted, true);

  result.bytes = encapsulate(lane, frame, payload, session, result.lookup.qf, ident_[out_port],
                             sequence_[out_port]);
  ++ident_[out_port];
  ++sequence_[out_port];
  result.forwarded = true;
  count_stream(result.lookup.handle, Drop::None);
  count_tx(out_port, result.bytes.size());
  return result;
}

// ============================================================================
// Uplink
// ============================================================================

// ARP request for the port address, or GTP-U echo request. Returns false when
// the frame is neither, leaving the decision to the G-PDU checks.
bool Card::uplink_reply(int lane, const uint8_t* frame, size_t length, FrameResult* result) {
  int port = n3_port(lane);
  const PortConfig& config = ports_[port];
  uint16_t type = get16(frame + 12);
  uint64_t da = get_mac(frame);
  std::vector<uint8_t> out;

  if (type == 0x0806) {
    const uint8_t* arp = frame + 14;
    bool request = length >= 42 && (da == kBroadcast || da == config.mac) && get16(arp) == 1 &&
                   get16(arp + 2) == 0x0800 && arp[4] == 6 && arp[5] == 4 && get16(arp + 6) == 1 &&
                   get32(arp + 24) == config.ipv4;
    if (!request) {
      result->reason = Drop::Header;
      return true;
    }
    put_mac(&out, get_mac(frame + 6));
    put_mac(&out, config.mac);
    put16(&out, 0x0806);
    put16(&out, 1);
    put16(&out, 0x0800);
    out.push_back(6);
    out.push_back(4);
    put16(&out, 2);
    put_mac(&out, config.mac);
    put32(&out, config.ipv4);
    out.insert(out.end(), arp + 8, arp + 18);   // requester's MAC and IPv4
  } else {
    // Echo request: G-PDU header checks up to the message type
    if (length < 14 + 20 + 8 + 12) return false;
    const uint8_t* ip = frame + 14;
    const uint8_t* udp = ip + 20;
    const uint8_t* gtp = udp + 8;
    if (gtp[1] != 1) return false;
    if (type != 0x0800 || da != config.mac || ip[0] != 0x45 || ipv4_checksum(ip, 20) != 0 ||
        get32(ip + 16) != config.ipv4 || (get16(ip + 6) & 0x3FFF) != 0 || ip[9] != 17 ||
        get16(udp + 2) != kGtpuPort || (gtp[0] & 0xF2) != 0x32) {
      return false;
    }
    put_outer(&out, get_mac(frame + 6), config.mac, 0, config.ipv4, get32(ip + 12), ident_[port],
              kGtpuPort, get16(udp), 14);
    out.push_back(0x32);
    out.push_back(2);
    put16(&out, 6);
    put32(&out, 0);
    out.push_back(gtp[8]);
    out.push_back(gtp[9]);
    out.push_back(0);
    out.push_back(0);
    out.push_back(14);
    out.push_back(0);
    ++ident_[port];
  }

  finish_wire(&out);
  result->reply = true;
  result->forwarded = true;
  result->out_port = port;
  result->cls = kReplyClass;
  result->bytes = std::move(out);
  count_tx(port, result->bytes.size());
  return true;
}

FrameResult Card::uplink(int lane, const uint8_t* frame, size_t length, uint16_t now_us,
                         const EgressView& egress, bool with_fcs, bool rx_error) {
  FrameResult result;
  int port = n3_port(lane);
  int out_port = n6_port(lane);
  const PortConfig& config = ports_[port];
  if (!config.enable) {
    result.received = false;
    return result;
  }

  size_t payload = with_fcs ? (length >= 4 ? length - 4 : 0) : length;
  size_t wire = payload + 4;
  ++port_counters_[port].rx_frames;
  port_counters_[port].rx_bytes += uint32_t(wire);

  auto drop = [&](Drop reason) {
    result.reason = reason;
    result.forwarded = false;
    result.reply = false;
    result.bytes.clear();
    count_drop(port, reason);
    return result;
  };

  // Receive checks
  if (rx_error || wire > 1600 || (with_fcs && !fcs_ok(frame, length))) return drop(Drop::RxError);
  if (wire < 64) return drop(Drop::Length);

  // ARP and echo
  if (uplink_reply(lane, frame, payload, &result)) {
    if (result.reason != Drop::None) return drop(result.reason);
    return result;
  }

  // Outer Ethernet and IPv4
  const uint8_t* ip = frame + 14;
  const uint8_t* udp = ip + 20;
  const uint8_t* gtp = udp + 8;
  if (get16(frame + 12) != 0x0800 || get_mac(frame) != config.mac) return drop(Drop::Header);
  if ((ip[0] >> 4) != 4 || (ip[0] & 15) != 5 || ipv4_checksum(ip, 20) != 0) return drop(Drop::Header);
  if (get32(ip + 16) != config.ipv4 || (get16(ip + 6) & 0x3FFF) != 0 || ip[9] != 17)
    return drop(Drop::Header);
  size_t total = get16(ip + 2);
  if (total < 20 + 8 + 16 || 14 + total > payload) return drop(Drop::Header);

  // UDP, GTP-U and the PDU session container
  if (get16(udp + 2) != kGtpuPort) return drop(Drop::Header);
  if ((gtp[0] >> 5) != 1 || !(gtp[0] & 0x10) || gtp[1] != 0xFF || !(gtp[0] & 0x04))
    return drop(Drop::Header);
  if (gtp[11] != 0x85 || gtp[12] != 1 || (gtp[13] >> 4) != 1 || gtp[15] != 0) return drop(Drop::Header);

  // Session, flow and inner frame
  uint32_t teid = get32(gtp + 4);
  uint16_t index = uint16_t(teid & 0xFFF);
  const Session& session = sessions_[index];
  result.session = index;
  if (!session.valid || session.blocked || session.teid_tag != (teid >> 12)) return drop(Drop::Teid);
  uint8_t qfi = gtp[14] & 0x3F;
  int slot = -1;
  for (int k = 0; k < 4 && slot < 0; ++k)
    if (session.flow[k].valid && session.flow[k].qfi == qfi) slot = k;
  if (slot < 0) return drop(Drop::Qfi);
  size_t inner = total - 20 - 8 - 16;
  if (inner < 14 || inner > 1518) return drop(Drop::Length);

  // Meter, then egress
  result.color = meters_.operate(session.ul_meter, uint16_t(inner + 4), now_us);
  if (result.color == Color::Red) return drop(Drop::MeterRed);
  result.out_port = out_port;
  result.cls = session.flow[slot].cls & 3;
  result.ring_words = words(inner);
  Drop admitted = admit(ports_[out_port], result.cls, result.color, result.ring_words, egress,
                        &result.departure_ns);
  if (admitted != Drop::None) return drop(admitted);

  result.bytes.assign(gtp + 16, gtp + 16 + inner);
  finish_wire(&result.bytes);
  result.forwarded = true;
  count_tx(out_port, result.bytes.size());
  return result;
}

}  // namespace upf
