// ============================================================================
// upf_model.h : bit-exact reference model of the card
// ============================================================================
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace upf {

// ============================================================================
// Sizes and codes
// ============================================================================

constexpr int kLanes        = 4;
constexpr int kPorts        = 8;
constexpr int kSessions     = 4096;
constexpr int kPeers        = 256;
constexpr int kMeters       = 8192;
constexpr int kProfiles     = 256;
constexpr int kHandles      = 32768;
constexpr int kWays         = 2;
constexpr int kSlots        = 65536;
constexpr int kClasses      = 4;
constexpr int kHeaderBytes  = 58;
constexpr int kHeaderWords  = 15;
constexpr int kRingWords    = 1024;
constexpr int kDefaultChainMax = 16;

constexpr uint16_t kGtpuPort = 2152;
constexpr uint8_t  kReplyQueue = 4;     // class field of an ARP or echo reply
constexpr int      kReplySlots = 2;     // reply frames an N3 egress holds
constexpr uint32_t kCounterBase = 0x80000;

// Class 0 admission in ns: latency from the verdict to the first TXD byte
// (K), the wait after a lower-class frame ends, and the most by which a wire
// report is late
constexpr uint64_t kVerdictLatencyNs  = 512;
constexpr uint64_t kWireFreeNs        = 64;
constexpr uint64_t kWireLateNs        = 32;

// Ports 0..3 are the N6 side of lanes 0..3, ports 4..7 the N3 side
constexpr int n6_port(int lane) { return lane; }
constexpr int n3_port(int lane) { return lane + kLanes; }

enum class Drop : uint8_t {
  None      = 0,
  RxError   = 1,
  Length    = 2,
  Untagged  = 3,
  Miss      = 4,
  Blocked   = 5,
  Session   = 6,
  MeterRed  = 7,
  Queue     = 8,
  Late      = 9,
  Aged      = 10,
  Header    = 11,
  Teid      = 12,
  Qfi       = 13,
  Overflow  = 14,
};
constexpr int kDropReasons = 16;
const char* drop_name(Drop reason);

enum class Color : uint8_t { Green = 0, Yellow = 1, Red = 2, None = 3 };

// ============================================================================
// Stream key and hashes
// ============================================================================

// key[62:15] = destination MAC (first byte on the wire in key[62:55]),
// key[14:3] = VLAN ID, key[2:0] = PCP.
using Key = uint64_t;
constexpr uint64_t kKeyMask = (uint64_t{1} << 63) - 1;

Key make_key(uint64_t mac, uint16_t vid, uint8_t pcp);
uint64_t key_mac(Key key);
uint16_t key_vid(Key key);
uint8_t  key_pcp(Key key);

// Drop::Untagged when bytes 12..13 are not 0x8100, Drop::Length under 16 bytes
Drop extract_key(const uint8_t* frame, size_t length, Key* key);

uint64_t hash_mix(Key key);                  // S-box rounds on {1, key}
uint16_t hash_slot(int way, Key key);        // slot index in way 0 or 1
void     hash_both(Key key, uint16_t slot[2]);

// ============================================================================
// Stream table
// ============================================================================

struct StreamEntry {
  uint16_t session = 0;   // 12 bits
  uint8_t  qf      = 0;   // 2 bits
  uint16_t meter   = 0;   // 13 bits
  bool     blocked = false;
  uint16_t handle  = 0;   // 15 bits
};

struct Slot {
  bool        valid = false;
  Key         key   = 0;
  StreamEntry entry;
};

// Slot as three 36-bit SRAM words, word k = slot[36k+35:36k]
std::array<uint64_t, 3> slot_words(const Slot& slot);
Slot slot_from_words(const std::array<uint64_t, 3>& words);

// SRAM word address
constexpr uint32_t slot_address(int way, uint16_t slot, int word) {
  return (uint32_t(way) << 18) | (uint32_t(slot) << 2) | uint32_t(word);
}

// SRAM traffic of one operation, in words
struct OpCost {
  uint32_t reads  = 0;
  uint32_t writes = 0;
  uint32_t moves  = 0;   // entries relocated (insert)
  uint32_t steps  = 0;   // chain slots read after the presence check (insert)
};

enum class InsertStatus : uint8_t { Ok = 0, Exists = 1, Refused = 2 };
enum class TableStatus  : uint8_t { Ok = 0, NotFound = 1 };

struct LookupResult {
  bool     hit     = false;
  bool     blocked = false;
  uint16_t session = 0;
  uint8_t  qf      = 0;
  uint16_t meter   = 0;
  uint16_t handle  = 0;
  int      way     = -1;
  uint16_t slot    = 0;
};

class StreamTable {
 public:
  explicit StreamTable(int chain_max = kDefaultChainMax);

  void clear();
  void set_chain_max(int chain_max) { chain_max_ = chain_max; }
  int  chain_max() const { return chain_max_; }

  LookupResult lookup(Key key, OpCost* cost = nullptr) const;
  InsertStatus insert(Key key, const StreamEntry& entry, OpCost* cost = nullptr);
  // The same insertion stopped by a clk_sram reset after `moves` moves (at
  // most the chain's own), before the new key is written. The last entry
  // moved is then left in both of its slots.
  InsertStatus insert_cut(Key key, int moves, OpCost* cost = nullptr);
  TableStatus  remove(Key key, OpCost* cost = nullptr);
  // Rewrites session, qf, meter, blocked and handle of every copy
  TableStatus  modify(Key key, const StreamEntry& entry, OpCost* cost = nullptr);
  TableStatus  block(Key key, bool blocked, OpCost* cost = nullptr);

  const Slot& slot(int way, uint16_t index) const { return slots_[way][index]; }
  uint64_t    sram_word(uint32_t address) const;   // table region only
  int         size() const { return size_; }
  int         copies() const;                       // entries held in both ways

 private:
  // Chain taken by an insertion: the occupied slots from the new key's home
  // slot in way start_way, then the free slot in way end_way
  struct Relocation {
    int start_way = 0;
    int end_way = 0;
    uint16_t end = 0;
    std::vector<uint16_t> path;
  };

  InsertStatus find_chain(Key key, Relocation* chain, OpCost* cost) const;
  void move_entries(const Relocation& chain, size_t moves, OpCost* cost);

  std::vector<Slot> slots_[kWays];
  int chain_max_;
  int size_ = 0;
};

// ============================================================================
// Stream counters
// ============================================================================

struct StreamCounter {
  uint64_t forwarded   = 0;   // 36 bits, saturating
  uint32_t dropped     = 0;   // 32 bits, saturating
  Drop     last_reason = Drop::None;
};

// SRAM words: forwarded at 0x80000 + 2h, {reason, dropped} at + 1
uint64_t counter_word(const StreamCounter& counter, int word);

// ============================================================================
// Meters
// ============================================================================

struct MeterProfile {
  uint32_t cir = 0;   // 20 bits, bytes per us with 8 fraction bits
  uint32_t pir = 0;   // 20 bits
  uint16_t cbs = 0;   // bytes
  uint16_t pbs = 0;   // bytes
};

struct MeterState {
  uint32_t tc      = 0;   // 24 bits, bytes with 8 fraction bits
  uint32_t tp      = 0;   // 24 bits
  uint16_t last    = 0;   // us
  uint8_t  profile = 0;
};

// A zero byte count is a refresh and gives Color::None.
Color meter_update(MeterState* state, const MeterProfile& profile,
                   uint16_t bytes, uint16_t now);

class MeterBank {
 public:
  MeterBank();
  void  clear();
  Color operate(uint16_t meter, uint16_t bytes, uint16_t now);
  void  refresh(uint16_t meter, uint16_t now) { operate(meter, 0, now); }
  // Host write of one meter, taking last = now
  void  write_state(uint16_t meter, uint32_t tc, uint32_t tp, uint8_t profile,
                    uint16_t now);
  void  write_profile(uint8_t index, const MeterProfile& profile);

  const MeterState&   state(uint16_t meter) const { return state_[meter]; }
  const MeterProfile& profile(uint8_t index) const { return profile_[index]; }

 private:
  std::vector<MeterState>   state_;
  std::vector<MeterProfile> profile_;
};

// ============================================================================
// Sessions, peers and ports
// ============================================================================

struct QosFlow {
  bool    valid = false;
  uint8_t qfi   = 0;   // 6 bits
  uint8_t cls   = 0;   // 2 bits
  uint8_t dscp  = 0;   // 6 bits
};

struct Session {
  bool     valid       = false;
  bool     blocked     = false;
  uint32_t teid_tag    = 0;   // 20 bits; local TEID = {teid_tag, index}
  uint32_t remote_teid = 0;
  uint8_t  peer        = 0;
  uint16_t ul_meter    = 0;   // 13 bits
  std::array<QosFlow, 4> flow{};
};

constexpr uint32_t local_teid(uint32_t teid_tag, uint16_t session) {
  return ((teid_tag & 0xFFFFF) << 12) | (session & 0xFFF);
}

struct Peer {
  uint32_t ipv4 = 0;
  uint64_t mac  = 0;   // 48 bits, first byte on the wire in [47:40]
};

struct PortConfig {
  bool     enable = true;
  uint64_t mac    = 0;
  uint32_t ipv4   = 0;                                     // N3 ports
  std::array<uint8_t, 8> pcp_to_class{{3, 3, 2, 2, 1, 1, 0, 0}};
  std::array<uint32_t, kClasses> green_words{{kRingWords, kRingWords, kRingWords, kRingWords}};
  std::array<uint32_t, kClasses> yellow_words{{768, 768, 768, 768}};
  uint32_t residence_limit_ns = 2000;
  uint32_t fixed_latency_ns   = 1000;   // class 0 admission, set from the RTL
};

struct PortCounters {
  uint32_t rx_frames = 0;
  uint32_t rx_bytes  = 0;
  uint32_t tx_frames = 0;
  uint32_t tx_bytes  = 0;
  std::array<uint32_t, kDropReasons> drops{};
};

// ============================================================================
// Frame bytes
// ============================================================================

uint32_t crc32_ieee(const uint8_t* data, size_t length);   // FCS value
void     append_fcs(std::vector<uint8_t>* frame);           // low byte first
bool     fcs_ok(const uint8_t* frame, size_t length);       // length includes FCS
uint16_t ipv4_checksum(const uint8_t* header, size_t length);

// ============================================================================
// Frame-level model
// ============================================================================

// Frame or reply on the wire as the transmitter reports it, from its first
// preamble byte to the end of its gap
struct WireSpan {
  uint64_t start_ns = 0;
  uint64_t end_ns   = 0;
};

// Egress state seen by one frame, from the RTL view
struct EgressView {
  uint32_t ring_fill_words  = 0;   // words already in the frame's class ring
  uint64_t last_byte_ns     = 0;   // last FCS byte on RXD (t_pin)
  uint64_t verdict_ns       = 0;   // verdict at admission (t_a)
  uint64_t backlog_end_ns   = 0;   // departure of the class 0 bytes queued ahead
  uint64_t wire_free_ns     = 0;   // end of a lower-class frame on the wire, 0 for none
  int      reply_slots_free = kReplySlots;
  std::vector<WireSpan> wire_frames;   // reported frames of any class, in start order
};

// Steps of the uplink checks up to the inner length, without side effects
struct UplinkCheck {
  Drop     reason  = Drop::None;
  bool     reply   = false;       // ARP or echo request to answer
  uint16_t session = 0;
  int      slot    = -1;          // flow slot of the QFI
  size_t   inner   = 0;           // inner frame length without FCS
};

struct FrameResult {
  bool     received  = true;      // false when the port is disabled
  bool     forwarded = false;
  bool     reply     = false;     // ARP or echo reply sent back on the N3 port
  Drop     reason    = Drop::None;
  Color    color     = Color::None;
  int      out_port  = -1;
  uint8_t  cls       = 0;
  uint32_t ring_words = 0;        // ring space the frame takes
  uint64_t departure_ns = 0;      // predicted class 0 departure (class 0 only)
  uint64_t backlog_end_ns = 0;    // class 0 backlog after an admitted frame
  LookupResult lookup;            // downlink only
  uint16_t session = 0;
  // Frame on the wire after the SFD: padded to 60 bytes, then the FCS.
  std::vector<uint8_t> bytes;
};

class Card {
 public:
  Card();
  void reset();

  // Configuration
  void set_session(uint16_t index, const Session& session) { sessions_[index] = session; }
  void set_peer(uint8_t index, const Peer& peer) { peers_[index] = peer; }
  void set_port(int port, const PortConfig& config) { ports_[port] = config; }
  const Session&    session(uint16_t index) const { return sessions_[index]; }
  const Peer&       peer(uint8_t index) const { return peers_[index]; }
  const PortConfig& port(int port) const { return ports_[port]; }

  StreamTable&       table() { return table_; }
  MeterBank&         meters() { return meters_; }
  const StreamTable& table() const { return table_; }
  const MeterBank&   meters() const { return meters_; }

  // Downlink: N6 frame of lane n (no preamble). with_fcs says whether the
  // last four bytes are the FCS, which is then checked; rx_error marks a frame
  // that the receive MAC ended with err.
  FrameResult downlink(int lane, const uint8_t* frame, size_t length,
                       uint16_t now_us, const EgressView& egress,
                       bool with_fcs = false, bool rx_error = false);

  // Uplink: N3 frame of lane n. ARP and echo requests give a reply on the N3
  // port with forwarded set and reply set.
  FrameResult uplink(int lane, const uint8_t* frame, size_t length,
                     uint16_t now_us, const EgressView& egress,
                     bool with_fcs = false, bool rx_error = false);
  UplinkCheck check_uplink(int lane, const uint8_t* frame, size_t length,
                           bool with_fcs = false, bool rx_error = false) const;
  std::vector<uint8_t> reply(int lane, const uint8_t* frame) const;

  // Encapsulated N3 frame for a given N6 frame and session data, without
  // touching any state. ident and sequence are the values to use.
  std::vector<uint8_t> encapsulate(int lane, const uint8_t* frame, size_t length,
                                   const Session& session, uint8_t qf,
                                   uint16_t ident, uint16_t sequence) const;

  // Class 0 admission as the egress unit evaluates it. Returns true when the
  // frame leaves within the limit, with its predicted departure and the
  // backlog end after it.
  static bool class0_admit(const PortConfig& port, const EgressView& egress,
                           uint64_t wire_ns, uint64_t* departure_ns,
                           uint64_t* backlog_end_ns);

  // Time from which the residence is counted: t_pin, or the end of the frame
  // on the wire at t_pin, by a bound that is never late
  static uint64_t class0_excuse(const EgressView& egress);

  // Wire time of a class 0 frame that leaves at its predicted departure
  static WireSpan class0_wire(uint64_t departure_ns, uint64_t wire_ns) {
    return {departure_ns - kWireFreeNs, departure_ns + wire_ns - kWireFreeNs};
  }

  // Wire time of a frame of L bytes without FCS, with preamble and gap: on
  // N3 after encapsulation (downlink), or on N6 after padding (uplink)
  static uint64_t wire_ns(bool uplink, size_t length);

  // Transmit age check
  static bool aged(uint32_t age_us, uint32_t limit_us) { return age_us > limit_us; }

  // AGED at transmit. The second form also takes the frame back out of the
  // transmit counts, which the model books when the frame is committed.
  void count_aged(int port) { count_drop(port, Drop::Aged); }
  void count_aged(int port, size_t wire_bytes);
  // An uplink frame aged on N6 is counted in the N3 block of its lane
  void count_uplink_aged(int lane, size_t wire_bytes);

  uint16_t ident(int port) const { return ident_[port]; }
  uint16_t sequence(int port) const { return sequence_[port]; }
  void     set_ident(int port, uint16_t value) { ident_[port] = value; }
  void     set_sequence(int port, uint16_t value) { sequence_[port] = value; }

  const StreamCounter& stream_counter(uint16_t handle) const { return counters_[handle]; }
  void                 clear_stream_counter(uint16_t handle) { counters_[handle] = StreamCounter{}; }
  const PortCounters&  port_counters(int port) const { return port_counters_[port]; }
  void                 clear_port_counters(int port) { port_counters_[port] = PortCounters{}; }

 private:
  void count_stream(uint16_t handle, Drop reason);
  void count_drop(int port, Drop reason);
  void count_tx(int port, size_t wire_bytes);
  void count_rx(int port, size_t wire_bytes);

  StreamTable table_;
  MeterBank meters_;
  std::vector<Session> sessions_;
  std::array<Peer, kPeers> peers_{};
  std::array<PortConfig, kPorts> ports_{};
  std::array<PortCounters, kPorts> port_counters_{};
  std::array<uint16_t, kPorts> ident_{};
  std::array<uint16_t, kPorts> sequence_{};
  std::vector<StreamCounter> counters_;
};

}  // namespace upf
