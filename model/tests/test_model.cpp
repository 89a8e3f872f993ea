// ============================================================================
// test_model.cpp : reference model checks against oracle vectors
// ============================================================================
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "upf_model.h"

using namespace upf;

namespace {

int passed = 0;
int failed = 0;

void check(bool condition, const std::string& name, const std::string& detail = "") {
  if (condition) {
    ++passed;
    return;
  }
  ++failed;
  std::printf("FAIL %s%s%s\n", name.c_str(), detail.empty() ? "" : ": ", detail.c_str());
}

std::string hex(uint64_t value) {
  char text[32];
  std::snprintf(text, sizeof text, "%llx", static_cast<unsigned long long>(value));
  return text;
}

std::vector<uint8_t> parse_bytes(const std::string& text) {
  std::vector<uint8_t> bytes;
  if (text == "-") return bytes;
  for (size_t i = 0; i + 1 < text.size(); i += 2)
    bytes.push_back(static_cast<uint8_t>(std::stoul(text.substr(i, 2), nullptr, 16)));
  return bytes;
}

// Lines of a vector file without comments and blank lines. A missing or empty
// file is a failure, never a skip.
std::vector<std::string> read_vectors(const std::string& path) {
  std::vector<std::string> lines;
  std::ifstream file(path);
  std::string line;
  while (std::getline(file, line))
    if (!line.empty() && line[0] != '#') lines.push_back(line);
  check(!lines.empty(), "vectors " + path, "missing or empty");
  return lines;
}

// ============================================================================
// Hashes
// ============================================================================

void test_hash(const std::string& directory) {
  for (const auto& line : read_vectors(directory + "/hash.txt")) {
    std::istringstream fields(line);
    std::string key_text, mix_text;
    unsigned slot0 = 0, slot1 = 0;
    if (!(fields >> key_text >> mix_text >> slot0 >> slot1)) {
      check(false, "hash parse", line);
      continue;
    }
    Key key = std::stoull(key_text, nullptr, 16);
    uint64_t mix = std::stoull(mix_text, nullptr, 16);
    std::string name = "hash " + key_text;
    check(hash_mix(key) == mix, name + " mix", hex(hash_mix(key)) + " != " + mix_text);
    check(hash_slot(0, key) == slot0, name + " way 0", std::to_string(hash_slot(0, key)));
    check(hash_slot(1, key) == slot1, name + " way 1", std::to_string(hash_slot(1, key)));
    uint16_t both[2];
    hash_both(key, both);
    check(both[0] == slot0 && both[1] == slot1, name + " both");
  }
}

// ============================================================================
// Meters
// ============================================================================

Color parse_color(const std::string& text) {
  if (text == "G") return Color::Green;
  if (text == "Y") return Color::Yellow;
  if (text == "R") return Color::Red;
  return Color::None;
}

void test_meter(const std::string& directory) {
  MeterBank bank;
  std::string sequence = "none";
  MeterState alone;
  MeterProfile alone_profile;
  int operations = 0;

  for (const auto& line : read_vectors(directory + "/meter.txt")) {
    std::istringstream fields(line);
    std::string kind;
    fields >> kind;

    if (kind == "sequence") {
      fields >> sequence;
    } else if (kind == "profile") {
      unsigned index = 0;
      MeterProfile profile;
      fields >> index >> profile.cir >> profile.pir >> profile.cbs >> profile.pbs;
      bank.write_profile(static_cast<uint8_t>(index), profile);
      alone_profile = profile;
    } else if (kind == "write") {
      unsigned meter = 0, profile = 0, now = 0;
      uint32_t tc = 0, tp = 0;
      fields >> meter >> tc >> tp >> profile >> now;
      bank.write_state(static_cast<uint16_t>(meter), tc, tp, static_cast<uint8_t>(profile),
                       static_cast<uint16_t>(now));
      alone = MeterState{tc, tp, static_cast<uint16_t>(now), static_cast<uint8_t>(profile)};
      const MeterState& state = bank.state(static_cast<uint16_t>(meter));
      check(state.tc == tc && state.tp == tp && state.last == now && state.profile == profile,
            "meter " + sequence + " host write");
    } else if (kind == "op") {
      unsigned meter = 0, now = 0, bytes = 0, last = 0;
      uint32_t tc = 0, tp = 0;
      std::string color_text;
      if (!(fields >> meter >> now >> bytes >> color_text >> tc >> tp >> last)) {
        check(false, "meter parse", line);
        continue;
      }
      std::string name = "meter " + sequence + " op " + std::to_string(++operations);
      Color color = bank.operate(static_cast<uint16_t>(meter), static_cast<uint16_t>(bytes),
                                 static_cast<uint16_t>(now));
      const MeterState& state = bank.state(static_cast<uint16_t>(meter));
      check(color == parse_color(color_text), name + " color",
            std::to_string(int(color)) + " expected " + color_text);
      check(state.tc == tc && state.tp == tp && state.last == last, name + " state",
            std::to_string(state.tc) + " " + std::to_string(state.tp) + " " +
                std::to_string(state.last));

      Color single = meter_update(&alone, alone_profile, static_cast<uint16_t>(bytes),
                                  static_cast<uint16_t>(now));
      check(single == color && alone.tc == tc && alone.tp == tp, name + " meter_update");
    } else {
      check(false, "meter parse", line);
    }
  }
}

// ============================================================================
// Stream table
// ============================================================================

void test_table(const std::string& directory) {
  StreamTable table(kDefaultChainMax);
  const char* insert_names[] = {"OK", "EXISTS", "REFUSED"};
  const char* table_names[] = {"OK", "NOTFOUND"};

  for (const auto& line : read_vectors(directory + "/table.txt")) {
    std::istringstream fields(line);
    std::string kind, key_text;
    fields >> kind;

    if (kind == "chain") {
      int bound = 0;
      fields >> bound;
      table.set_chain_max(bound);
      continue;
    }
    if (kind == "clear") {
      table.clear();
      check(table.size() == 0, "table clear");
      continue;
    }
    fields >> key_text;
    Key key = std::stoull(key_text, nullptr, 16);
    std::string name = "table " + kind + " " + key_text;

    if (kind == "insert" || kind == "modify") {
      unsigned session = 0, qf = 0, meter = 0, blocked = 0, handle = 0;
      std::string status;
      if (!(fields >> session >> qf >> meter >> blocked >> handle >> status)) {
        check(false, "table parse", line);
        continue;
      }
      StreamEntry entry;
      entry.session = static_cast<uint16_t>(session);
      entry.qf = static_cast<uint8_t>(qf);
      entry.meter = static_cast<uint16_t>(meter);
      entry.blocked = blocked != 0;
      entry.handle = static_cast<uint16_t>(handle);
      if (kind == "insert") {
        int before = table.size();
        InsertStatus result = table.insert(key, entry);
        check(status == insert_names[int(result)], name, insert_names[int(result)]);
        if (result != InsertStatus::Ok)
          check(table.size() == before, name + " leaves the table unchanged");
      } else {
        TableStatus result = table.modify(key, entry);
        check(status == table_names[int(result)], name, table_names[int(result)]);
      }
    } else if (kind == "delete" || kind == "block") {
      unsigned blocked = 0;
      if (kind == "block") fields >> blocked;
      std::string status;
      fields >> status;
      TableStatus result = kind == "delete" ? table.remove(key) : table.block(key, blocked != 0);
      check(status == table_names[int(result)], name, table_names[int(result)]);
    } else if (kind == "cut") {
      int moves = 0, copies = 0;
      std::string status;
      if (!(fields >> moves >> status >> copies)) {
        check(false, "table parse", line);
        continue;
      }
      InsertStatus result = table.insert_cut(key, moves);
      check(status == insert_names[int(result)], name, insert_names[int(result)]);
      check(table.copies() == copies, name + " copies", std::to_string(table.copies()));
    } else if (kind == "lookup") {
      std::string outcome;
      fields >> outcome;
      LookupResult result = table.lookup(key);
      if (outcome == "miss") {
        check(!result.hit, name + " misses");
        continue;
      }
      int way = 0;
      unsigned slot = 0, blocked = 0, session = 0;
      fields >> way >> slot >> blocked >> session;
      check(result.hit, name + " hits");
      check(result.way == way && result.slot == slot, name + " place",
            std::to_string(result.way) + " " + std::to_string(result.slot));
      check(result.blocked == (blocked != 0) && result.session == session, name + " fields");
      Slot copy = slot_from_words(slot_words(table.slot(way, static_cast<uint16_t>(slot))));
      check(copy.valid && copy.key == key && copy.entry.session == session,
            name + " slot words round trip");
    } else {
      check(false, "table parse", line);
    }
  }
}

// ============================================================================
// Frames
// ============================================================================

constexpr int kLane = 0;
constexpr int kN6 = n6_port(kLane);
constexpr int kN3 = n3_port(kLane);
constexpr uint64_t kBaseMac = 0x021000000000ULL;

struct StreamSetup {
  uint64_t mac;
  uint8_t  pcp;
  uint16_t session;
  uint8_t  qf;
  uint16_t meter;
  bool     blocked;
  uint16_t handle;
};

// Same configuration as the oracle
void configure(Card* card) {
  card->reset();

  PortConfig n6;
  n6.mac = 0x020000000600ULL;
  n6.green_words = {1024, 1024, 1024, 1024};
  n6.yellow_words = {768, 768, 768, 768};
  n6.residence_limit_ns = 2000;
  n6.fixed_latency_ns = 1000;
  card->set_port(kN6, n6);

  PortConfig n3 = n6;
  n3.mac = 0x020000000300ULL;
  n3.ipv4 = 0x0A030001;
  card->set_port(kN3, n3);

  card->set_peer(5, Peer{0x0A090005, 0x02AABBCCDD05ULL});

  Session active;
  active.valid = true;
  active.teid_tag = 0x12345;
  active.remote_teid = 0xCAFEF00D;
  active.peer = 5;
  active.ul_meter = 20;
  active.flow = {{{true, 9, 2, 46}, {true, 5, 0, 10}, {false, 0, 0, 0}, {true, 9, 1, 8}}};
  card->set_session(100, active);

  Session blocked;
  blocked.valid = true;
  blocked.blocked = true;
  blocked.teid_tag = 0x00101;
  blocked.remote_teid = 0x101;
  blocked.peer = 5;
  blocked.ul_meter = 20;
  blocked.flow[0] = {true, 9, 2, 0};
  card->set_session(101, blocked);

  Session red = blocked;
  red.blocked = false;
  red.teid_tag = 0x00103;
  red.remote_teid = 0x103;
  red.ul_meter = 21;
  card->set_session(103, red);

  Session yellow = red;
  yellow.teid_tag = 0x00104;
  yellow.remote_teid = 0x104;
  yellow.ul_meter = 22;
  card->set_session(104, yellow);

  card->meters().write_profile(1, MeterProfile{32000, 64000, 65535, 65535});
  card->meters().write_profile(2, MeterProfile{0, 0, 0, 0});
  card->meters().write_profile(3, MeterProfile{0, 64000, 0, 65535});
  const std::map<uint16_t, uint8_t> meters = {{1, 1}, {2, 1}, {3, 1}, {4, 1}, {5, 1}, {6, 2},
                                              {7, 1}, {8, 1}, {20, 1}, {21, 2}, {22, 3}};
  for (const auto& [meter, profile] : meters) card->meters().write_state(meter, 0, 0, profile, 0);

  const StreamSetup streams[] = {
      {kBaseMac + 1, 3, 100, 0, 1, false, 1}, {kBaseMac + 2, 3, 100, 0, 2, true, 2},
      {kBaseMac + 3, 3, 102, 0, 3, false, 3}, {kBaseMac + 4, 3, 100, 2, 4, false, 4},
      {kBaseMac + 5, 3, 101, 0, 5, false, 5}, {kBaseMac + 6, 3, 100, 0, 6, false, 6},
      {kBaseMac + 7, 3, 100, 1, 7, false, 7}, {kBaseMac + 8, 7, 100, 1, 8, false, 8},
  };
  for (const auto& stream : streams) {
    StreamEntry entry;
    entry.session = stream.session;
    entry.qf = stream.qf;
    entry.meter = stream.meter;
    entry.blocked = stream.blocked;
    entry.handle = stream.handle;
    InsertStatus status = card->table().insert(make_key(stream.mac, 100, stream.pcp), entry);
    check(status == InsertStatus::Ok, "frames setup insert " + hex(stream.mac));
  }
}

const std::map<std::string, Drop> kReasons = {
    {"NONE", Drop::None},       {"RX_ERROR", Drop::RxError}, {"LENGTH", Drop::Length},
    {"UNTAGGED", Drop::Untagged}, {"MISS", Drop::Miss},      {"BLOCKED", Drop::Blocked},
    {"SESSION", Drop::Session}, {"METER_RED", Drop::MeterRed}, {"QUEUE", Drop::Queue},
    {"LATE", Drop::Late},       {"AGED", Drop::Aged},        {"HEADER", Drop::Header},
    {"TEID", Drop::Teid},       {"QFI", Drop::Qfi},          {"OVERFLOW", Drop::Overflow},
};

void test_frames(const std::string& directory) {
  Card card;
  configure(&card);
  std::map<uint16_t, uint64_t> forwarded;
  std::map<uint16_t, uint32_t> dropped;

  for (const auto& line : read_vectors(directory + "/frames.txt")) {
    std::istringstream fields(line);
    std::string direction, name, reason_text, frame_text, expected_text;
    unsigned now = 0, fill = 0, ident = 0, sequence = 0, rx_error = 0, cls = 0;
    uint64_t backlog = 0;
    if (!(fields >> direction >> name >> now >> fill >> backlog >> ident >> sequence >> rx_error >>
          reason_text >> cls >> frame_text >> expected_text) ||
        !kReasons.count(reason_text)) {
      check(false, "frames parse", line.substr(0, 80));
      continue;
    }
    name = direction + " " + name;
    Drop reason = kReasons.at(reason_text);
    std::vector<uint8_t> frame = parse_bytes(frame_text);
    std::vector<uint8_t> expected = parse_bytes(expected_text);

    card.set_ident(kN3, static_cast<uint16_t>(ident));
    card.set_sequence(kN3, static_cast<uint16_t>(sequence));
    bool downlink = direction == "downlink";
    bool reply = name.find("arp") != std::string::npos || name.find("echo") != std::string::npos;
    EgressView egress;
    egress.ring_fill_words = reply ? 0 : fill;
    egress.reply_slots_free = reply ? kReplySlots - int(fill) : kReplySlots;
    egress.backlog_end_ns = backlog;

    int in_port = downlink ? kN6 : kN3;
    PortCounters before = card.port_counters(in_port);
    FrameResult result =
        downlink ? card.downlink(kLane, frame.data(), frame.size(), static_cast<uint16_t>(now),
                                 egress, true, rx_error != 0)
                 : card.uplink(kLane, frame.data(), frame.size(), static_cast<uint16_t>(now),
                               egress, true, rx_error != 0);

    check(result.reason == reason, name + " reason",
          drop_name(result.reason) + std::string(" expected ") + reason_text);
    check(result.forwarded == (reason == Drop::None), name + " forwarded");
    PortCounters after = card.port_counters(in_port);
    if (reason != Drop::None) {
      check(after.drops[int(reason)] == before.drops[int(reason)] + 1, name + " port drop count");
      if (downlink && reason >= Drop::Blocked && reason <= Drop::Late) {
        const StreamCounter& counter = card.stream_counter(result.lookup.handle);
        check(counter.last_reason == reason, name + " stream last reason");
        check(counter.dropped == ++dropped[result.lookup.handle], name + " stream dropped count");
      }
      continue;
    }

    check(result.cls == cls, name + " class", std::to_string(result.cls));
    check(result.reply == reply, name + " reply flag");
    check(result.out_port == (downlink || reply ? kN3 : kN6), name + " port",
          std::to_string(result.out_port));
    if (!expected.empty()) {
      size_t first = 0;
      while (first < expected.size() && first < result.bytes.size() &&
             result.bytes[first] == expected[first])
        ++first;
      check(result.bytes == expected, name + " bytes",
            "length " + std::to_string(result.bytes.size()) + " expected " +
                std::to_string(expected.size()) + ", first difference at byte " +
                std::to_string(first));
    }
    if (downlink) {
      check(card.stream_counter(result.lookup.handle).forwarded == ++forwarded[result.lookup.handle],
            name + " stream forwarded count");
      check(card.ident(kN3) == uint16_t(ident + 1) && card.sequence(kN3) == uint16_t(sequence + 1),
            name + " ident and sequence advance");
    } else if (reply) {
      check(card.ident(kN3) == ident && card.sequence(kN3) == sequence,
            name + " reply leaves the port counter alone");
    }
  }

  // AGED at transmit, counted on the transmitting port
  check(Card::aged(101, 100), "aged over the limit");
  check(!Card::aged(100, 100), "aged at the limit is sent");
  uint32_t aged_before = card.port_counters(kN3).drops[int(Drop::Aged)];
  card.count_aged(kN3);
  check(card.port_counters(kN3).drops[int(Drop::Aged)] == aged_before + 1, "aged port count");

  // An uplink frame aged on N6 leaves the N6 transmit counts and is counted
  // in the N3 block
  PortCounters n6_before = card.port_counters(kN6);
  aged_before = card.port_counters(kN3).drops[int(Drop::Aged)];
  card.count_uplink_aged(kLane, 84);
  check(card.port_counters(kN6).tx_frames == n6_before.tx_frames - 1 &&
            card.port_counters(kN6).tx_bytes == n6_before.tx_bytes - 84 &&
            card.port_counters(kN3).drops[int(Drop::Aged)] == aged_before + 1,
        "uplink aged counts");
}

// ============================================================================
// Class 0 admission
// ============================================================================

// Frames offered in order to one port, each admitted one queued behind the
// ones before it and sent at its predicted departure, against the oracle's
// verdicts and departures. The lower-class frame of a line is reported
// among them in start order.
void test_admission(const std::string& directory) {
  PortConfig port;
  bool uplink = false;
  uint64_t backlog = 0;
  std::vector<WireSpan> sent;
  std::string name;
  int cases = 0;

  for (const auto& line : read_vectors(directory + "/admission.txt")) {
    std::istringstream fields(line);
    std::string kind;
    fields >> kind;
    if (kind == "case") {
      std::string direction;
      uint32_t limit = 0;
      if (!(fields >> name >> direction >> limit)) check(false, "admission parse", line);
      uplink = direction == "uplink";
      port = PortConfig();
      port.residence_limit_ns = limit;
      backlog = 0;
      sent.clear();
      ++cases;
      continue;
    }

    size_t length = 0;
    uint64_t last_byte = 0, verdict = 0, wire_start = 0, wire_free = 0, expected_departure = 0;
    std::string reason;
    if (kind != "frame" || !(fields >> length >> last_byte >> verdict >> wire_start >> wire_free >>
                             reason >> expected_departure)) {
      check(false, "admission parse", line);
      continue;
    }
    EgressView egress;
    egress.last_byte_ns = last_byte;
    egress.verdict_ns = verdict;
    egress.wire_free_ns = wire_free;
    egress.backlog_end_ns = backlog;
    egress.wire_frames = sent;
    if (wire_free != 0) {
      auto later = std::find_if(egress.wire_frames.begin(), egress.wire_frames.end(),
                                [&](const WireSpan& frame) { return frame.start_ns > wire_start; });
      egress.wire_frames.insert(later, WireSpan{wire_start, wire_free});
    }
    uint64_t departure = 0, backlog_end = 0;
    uint64_t wire = Card::wire_ns(uplink, length);
    bool admitted = Card::class0_admit(port, egress, wire, &departure, &backlog_end);
    check(admitted == (reason == "NONE"), name + " verdict at " + std::to_string(last_byte),
          admitted ? "admitted" : "LATE");
    check(departure == expected_departure, name + " departure at " + std::to_string(last_byte),
          std::to_string(departure));
    if (admitted) {
      check(backlog_end == departure + wire, name + " backlog end");
      backlog = backlog_end;
      sent.push_back(Card::class0_wire(departure, wire));
    }
  }
  check(cases > 0, "admission cases");
}

}  // namespace

int main(int argc, char** argv) {
  std::string directory = argc > 1 ? argv[1] : "tests/cases/model";

  test_hash(directory);
  test_meter(directory);
  test_table(directory);
  test_frames(directory);
  test_admission(directory);

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 && passed > 0 ? 0 : 1;
}
