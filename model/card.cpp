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

void Card::count_rx(int port, size_t wire_bytes) {
  ++port_counters_[port].rx_frames;
  port_counters_[port].rx_bytes += uint32_t(wire_bytes);
}

void Card::count_aged(int port, size_t wire_bytes) {
  --port_counters_[port].tx_frames;
  port_counters_[port].tx_bytes -= uint32_t(wire_bytes);
  count_drop(port, Drop::Aged);
}

void Card::count_uplink_aged(int lane, size_t wire_bytes) {
  --port_counters_[n6_port(lane)].tx_frames;
  port_counters_[n6_port(lane)].tx_bytes -= uint32_t(wire_bytes);
  count_drop(n3_port(lane), Drop::Aged);
}

// ============================================================================
// Egress admission
// ============================================================================

uint64_t Card::wire_ns(bool uplink, size_t length) {
  if (uplink) return 8 * (std::max<uint64_t>(length + 4, 64) + 20);
  return 8 * (uint64_t(length) + 82);
}

// Frames start one after another, so the last one reported to start at or
// before t_pin is the frame on the wire then, unless it has already ended.
uint64_t Card::class0_excuse(const EgressView& egress) {
  const WireSpan* on_wire = nullptr;
  for (const WireSpan& frame : egress.wire_frames)
    if (frame.start_ns <= egress.last_byte_ns) on_wire = &frame;

  uint64_t from = egress.last_byte_ns;
  if (on_wire && on_wire->end_ns > kWireLateNs)
    from = std::max(from, on_wire->end_ns - kWireLateNs);
  return from;
}

// Departure is the latest of the ready time, the end of the class 0 backlog
// and the end of a lower-class frame on the wire.
bool Card::class0_admit(const PortConfig& port, const EgressView& egress, uint64_t wire_ns,
                        uint64_t* departure_ns, uint64_t* backlog_end_ns) {
  uint64_t ready = std::max(egress.last_byte_ns + port.fixed_latency_ns,
                            egress.verdict_ns + kVerdictLatencyNs);
  uint64_t departure = std::max({ready, egress.backlog_end_ns, egress.wire_free_ns + kWireFreeNs});
  uint64_t residence = departure - class0_excuse(egress);
  if (departure_ns) *departure_ns = departure;
  if (residence >= port.residence_limit_ns / 8 * 8) return false;
  if (backlog_end_ns) *backlog_end_ns = departure + wire_ns;
  return true;
}

// A frame over the green threshold is cut while it is written, whatever its
// color; a yellow frame also meets the yellow threshold.
static Drop admit(const PortConfig& port, uint8_t cls, Color color, uint32_t ring_words,
                  uint64_t wire_ns, const EgressView& egress, FrameResult* result) {
  uint64_t fill = uint64_t(egress.ring_fill_words) + ring_words;
  uint32_t green = std::min<uint32_t>(port.green_words[cls], kRingWords);
  uint32_t yellow = std::min<uint32_t>(port.yellow_words[cls], kRingWords);
  if (fill > green || (color == Color::Yellow && fill > yellow)) return Drop::Queue;
  if (cls == 0 && !Card::class0_admit(port, egress, wire_ns, &result->departure_ns,
                                      &result->backlog_end_ns))
    return Drop::Late;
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

  auto drop = [&](Drop reason, bool stream) {
    result.reason = reason;
    count_drop(port, reason);
    if (stream) count_stream(result.lookup.handle, reason);
    return result;
  };

  // Receive checks
  if (rx_error || wire > 1600 || (with_fcs && !fcs_ok(frame, length))) return drop(Drop::RxError, false);
  if (wire < 64) return drop(Drop::Length, false);
  count_rx(port, wire);
  if (wire > 1522) return drop(Drop::Length, false);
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
  Drop admitted = admit(ports_[out_port], result.cls, result.color, result.ring_words,
                        wire_ns(false, payload), egress, &result);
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

// Steps 1 to 10 of the uplink checks. ARP frames and echo requests leave the
// sequence at step 3.
UplinkCheck Card::check_uplink(int lane, const uint8_t* frame, size_t length, bool with_fcs,
                               bool rx_error) const {
  UplinkCheck check;
  const PortConfig& config = ports_[n3_port(lane)];
  size_t payload = with_fcs ? (length >= 4 ? length - 4 : 0) : length;
  size_t wire = payload + 4;
  auto fail = [&](Drop reason) {
    check.reason = reason;
    return check;
  };

  // Receive MAC
  if (rx_error || wire > 1600 || (with_fcs && !fcs_ok(frame, length))) return fail(Drop::RxError);
  if (wire < 64) return fail(Drop::Length);

  const uint8_t* ip = frame + 14;
  const uint8_t* udp = ip + 20;
  const uint8_t* gtp = udp + 8;
  uint16_t type = get16(frame + 12);
  uint64_t da = get_mac(frame);
  size_t total = get16(ip + 2);
  bool outer = type == 0x0800 && da == config.mac && ip[0] == 0x45 && ipv4_checksum(ip, 20) == 0 &&
               get32(ip + 16) == config.ipv4 && (get16(ip + 6) & 0x3FFF) == 0 && ip[9] == 17 &&
               14 + total <= payload;

  // ARP request for the port address; any other ARP frame is HEADER
  if (type == 0x0806) {
    const uint8_t* arp = frame + 14;
    check.reply = (da == kBroadcast || da == config.mac) && get16(arp) == 1 &&
                  get16(arp + 2) == 0x0800 && arp[4] == 6 && arp[5] == 4 && get16(arp + 6) == 1 &&
                  get32(arp + 24) == config.ipv4;
    return check.reply ? check : fail(Drop::Header);
  }

  // Echo request, which has no extension
  if (outer && total >= 40 && get16(udp + 2) == kGtpuPort && (gtp[0] & 0xF2) == 0x32 && gtp[1] == 1) {
    check.reply = true;
    return check;
  }

  // G-PDU outer headers
  if (!outer || total < 44) return fail(Drop::Header);
  if (get16(udp + 2) != kGtpuPort) return fail(Drop::Header);
  if ((gtp[0] >> 5) != 1 || !(gtp[0] & 0x10) || gtp[1] != 0xFF || !(gtp[0] & 0x04))
    return fail(Drop::Header);
  if (gtp[11] != 0x85 || gtp[12] != 1 || (gtp[13] >> 4) != 1 || gtp[15] != 0)
    return fail(Drop::Header);

  // Session, flow and inner length
  uint32_t teid = get32(gtp + 4);
  check.session = uint16_t(teid & 0xFFF);
  const Session& session = sessions_[check.session];
  if (!session.valid || session.blocked || session.teid_tag != (teid >> 12)) return fail(Drop::Teid);
  uint8_t qfi = gtp[14] & 0x3F;
  for (int k = 0; k < 4 && check.slot < 0; ++k)
    if (session.flow[k].valid && session.flow[k].qfi == qfi) check.slot = k;
  if (check.slot < 0) return fail(Drop::Qfi);
  check.inner = total - 44;
  if (check.inner < 14 || check.inner > 1518) return fail(Drop::Length);
  return check;
}

// ARP or echo reply to a request, padded and with its FCS. The echo reply's
// identification is 0, so the port's counter numbers G-PDUs only.
std::vector<uint8_t> Card::reply(int lane, const uint8_t* frame) const {
  const PortConfig& config = ports_[n3_port(lane)];
  std::vector<uint8_t> out;

  if (get16(frame + 12) == 0x0806) {
    const uint8_t* arp = frame + 14;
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
    out.insert(out.end(), arp + 8, arp + 18);
  } else {
    const uint8_t* ip = frame + 14;
    const uint8_t* udp = ip + 20;
    const uint8_t* gtp = udp + 8;
    put_outer(&out, get_mac(frame + 6), config.mac, 0, config.ipv4, get32(ip + 12), 0, kGtpuPort,
              get16(udp), 14);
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
  }
  finish_wire(&out);
  return out;
}

FrameResult Card::uplink(int lane, const uint8_t* frame, size_t length, uint16_t now_us,
                         const EgressView& egress, bool with_fcs, bool rx_error) {
  FrameResult result;
  int port = n3_port(lane);
  int out_port = n6_port(lane);
  if (!ports_[port].enable) {
    result.received = false;
    return result;
  }

  UplinkCheck check = check_uplink(lane, frame, length, with_fcs, rx_error);
  size_t payload = with_fcs ? (length >= 4 ? length - 4 : 0) : length;
  result.session = check.session;
  auto drop = [&](Drop reason) {
    result.reason = reason;
    count_drop(port, reason);
    return result;
  };
  if (check.reason != Drop::RxError && payload + 4 >= 64) count_rx(port, payload + 4);
  if (check.reason != Drop::None) return drop(check.reason);

  // Replies wait in the N3 reply queue
  if (check.reply) {
    if (egress.reply_slots_free <= 0) return drop(Drop::Queue);
    result.reply = true;
    result.forwarded = true;
    result.out_port = port;
    result.cls = kReplyQueue;
    result.bytes = reply(lane, frame);
    count_tx(port, result.bytes.size());
    return result;
  }

  // Meter with the inner length and FCS, then egress
  const Session& session = sessions_[check.session];
  result.color = meters_.operate(session.ul_meter, uint16_t(check.inner + 4), now_us);
  if (result.color == Color::Red) return drop(Drop::MeterRed);
  result.out_port = out_port;
  result.cls = session.flow[check.slot].cls & 3;
  result.ring_words = words(check.inner);
  Drop admitted = admit(ports_[out_port], result.cls, result.color, result.ring_words,
                        wire_ns(true, check.inner), egress, &result);
  if (admitted != Drop::None) return drop(admitted);

  result.bytes.assign(frame + 58, frame + 58 + check.inner);
  finish_wire(&result.bytes);
  result.forwarded = true;
  count_tx(out_port, result.bytes.size());
  return result;
}

}  // namespace upf
