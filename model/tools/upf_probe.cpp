// ============================================================================
// upf_probe.cpp : hash and encapsulation of one key or frame
// ============================================================================
#include <cctype>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

#include "upf_model.h"

namespace {

int usage() {
  std::fprintf(stderr,
               "usage: upf_probe hash KEY\n"
               "       upf_probe hash MAC VID PCP\n"
               "       upf_probe encap FRAME [name=value ...]\n"
               "  KEY is 63-bit hex, MAC is aa:bb:cc:dd:ee:ff, FRAME is hex bytes without FCS.\n"
               "  encap names: teid qfi dscp peer_mac peer_ip port_mac port_ip ident seq lane\n");
  return 2;
}

bool parse_hex(const std::string& text, uint64_t* value) {
  if (text.empty()) return false;
  char* end = nullptr;
  *value = std::strtoull(text.c_str(), &end, 16);
  return end && *end == '\0';
}

bool parse_mac(const std::string& text, uint64_t* mac) {
  std::string digits;
  for (char c : text)
    if (c != ':' && c != '-') digits += c;
  return digits.size() == 12 && parse_hex(digits, mac);
}

bool parse_ipv4(const std::string& text, uint32_t* address) {
  unsigned a, b, c, d;
  char tail;
  if (std::sscanf(text.c_str(), "%u.%u.%u.%u%c", &a, &b, &c, &d, &tail) != 4) return false;
  if (a > 255 || b > 255 || c > 255 || d > 255) return false;
  *address = a << 24 | b << 16 | c << 8 | d;
  return true;
}

bool parse_bytes(const std::string& text, std::vector<uint8_t>* bytes) {
  std::string digits;
  for (char c : text)
    if (std::isxdigit(static_cast<unsigned char>(c))) digits += c;
    else if (c != ':' && c != ' ' && c != '-') return false;
  if (digits.size() % 2) return false;
  for (size_t i = 0; i < digits.size(); i += 2)
    bytes->push_back(uint8_t(std::strtoul(digits.substr(i, 2).c_str(), nullptr, 16)));
  return true;
}

void print_bytes(const std::vector<uint8_t>& bytes) {
  for (size_t i = 0; i < bytes.size(); ++i)
    std::printf("%02x%s", bytes[i], (i % 16 == 15 || i + 1 == bytes.size()) ? "\n" : " ");
}

// ============================================================================
// Commands
// ============================================================================

int hash(int argc, char** argv) {
  uint64_t key = 0;
  if (argc == 1) {
    if (!parse_hex(argv[0], &key) || key > upf::kKeyMask) return usage();
  } else if (argc == 3) {
    uint64_t mac;
    if (!parse_mac(argv[0], &mac)) return usage();
    key = upf::make_key(mac, uint16_t(std::atoi(argv[1])), uint8_t(std::atoi(argv[2])));
  } else {
    return usage();
  }

  uint16_t slot[2];
  upf::hash_both(key, slot);
  std::printf("key    %016llx  mac %012llx vid %u pcp %u\n", static_cast<unsigned long long>(key),
              static_cast<unsigned long long>(upf::key_mac(key)), upf::key_vid(key), upf::key_pcp(key));
  std::printf("mixed  %016llx\n", static_cast<unsigned long long>(upf::hash_mix(key)));
  for (int way = 0; way < upf::kWays; ++way)
    std::printf("way %d  slot %04x  words %05x..%05x\n", way, slot[way],
                upf::slot_address(way, slot[way], 0), upf::slot_address(way, slot[way], 2));
  return 0;
}

int encap(int argc, char** argv) {
  if (argc < 1) return usage();
  std::vector<uint8_t> frame;
  if (!parse_bytes(argv[0], &frame)) return usage();

  upf::Card card;
  upf::Session session;
  session.valid = true;
  session.remote_teid = 1;
  session.flow[0].valid = true;
  upf::Peer peer{0x0A000002, 0x020000000002ULL};
  upf::PortConfig port;
  port.mac = 0x020000000001ULL;
  port.ipv4 = 0x0A000001;
  uint16_t ident = 0, sequence = 0;
  int lane = 0;

  for (int i = 1; i < argc; ++i) {
    std::string item = argv[i];
    size_t equals = item.find('=');
    if (equals == std::string::npos) return usage();
    std::string name = item.substr(0, equals), value = item.substr(equals + 1);
    uint64_t number = std::strtoull(value.c_str(), nullptr, 0);
    bool ok = true;
    if (name == "teid") session.remote_teid = uint32_t(number);
    else if (name == "qfi") session.flow[0].qfi = uint8_t(number & 0x3F);
    else if (name == "dscp") session.flow[0].dscp = uint8_t(number & 0x3F);
    else if (name == "peer_mac") ok = parse_mac(value, &peer.mac);
    else if (name == "peer_ip") ok = parse_ipv4(value, &peer.ipv4);
    else if (name == "port_mac") ok = parse_mac(value, &port.mac);
    else if (name == "port_ip") ok = parse_ipv4(value, &port.ipv4);
    else if (name == "ident") ident = uint16_t(number);
    else if (name == "seq") sequence = uint16_t(number);
    else if (name == "lane") lane = int(number & 3);
    else ok = false;
    if (!ok) return usage();
  }

  card.set_port(upf::n3_port(lane), port);
  card.set_peer(0, peer);
  std::vector<uint8_t> out =
      card.encapsulate(lane, frame.data(), frame.size(), session, 0, ident, sequence);
  std::printf("N3 frame, %zu bytes with FCS\n", out.size());
  print_bytes(out);

  upf::Key key;
  if (upf::extract_key(frame.data(), frame.size(), &key) == upf::Drop::None) {
    uint16_t slot[2];
    upf::hash_both(key, slot);
    std::printf("key %016llx slots %04x %04x\n", static_cast<unsigned long long>(key), slot[0], slot[1]);
  }
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 2) return usage();
  std::string command = argv[1];
  if (command == "hash") return hash(argc - 2, argv + 2);
  if (command == "encap") return encap(argc - 2, argv + 2);
  return usage();
}
