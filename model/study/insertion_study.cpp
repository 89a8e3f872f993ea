// ============================================================================
// insertion_study.cpp : chain lengths of full-table insertion
// ============================================================================
#include <algorithm>
#include <atomic>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <memory>
#include <mutex>
#include <string>
#include <thread>
#include <tuple>
#include <vector>

#include "../upf_model.h"

using upf::Key;

namespace {

constexpr int kStreams = 32768;
constexpr int kMeasureBound = 500;
constexpr int kReferenceBound = 16;

// ============================================================================
// Random numbers
// ============================================================================

uint64_t scramble(uint64_t z) {
  z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ULL;
  z = (z ^ (z >> 27)) * 0x94D049BB133111EBULL;
  return z ^ (z >> 31);
}

// Splitmix64. The seed is scrambled first because the streams of plain
// consecutive seeds are the same sequence shifted by one draw.
struct Random {
  uint64_t state;
  explicit Random(uint64_t seed) : state(scramble(seed ^ 0x5851F42D4C957F2DULL)) {}
  uint64_t next() {
    state += 0x9E3779B97F4A7C15ULL;
    return scramble(state);
  }
  uint64_t below(uint64_t limit) { return next() % limit; }
};

constexpr uint64_t kMacMask = 0xFFFFFFFFFFFFULL;

// Unicast OUI, with the local bit as drawn
uint64_t random_oui(Random& random) { return (random.next() & 0xFEFFFF) << 24; }

// ============================================================================
// Key sets
// ============================================================================

struct KeySet {
  std::string family;
  std::string label;
  std::function<std::vector<Key>()> make;
  int churn_rounds = 0;     // delete and reinsert rounds after the fill
  uint64_t churn_seed = 0;
};

// All 2^n combinations of the given key bits over a base key
std::vector<Key> bit_subset(Key base, const std::vector<int>& bits) {
  for (int bit : bits) base &= ~(uint64_t{1} << bit);
  std::vector<Key> keys;
  keys.reserve(size_t{1} << bits.size());
  for (uint64_t i = 0; i < (uint64_t{1} << bits.size()); ++i) {
    Key key = base;
    for (size_t b = 0; b < bits.size(); ++b)
      if ((i >> b) & 1) key |= uint64_t{1} << bits[b];
    keys.push_back(key);
  }
  return keys;
}

std::vector<int> window(int low, int count) {
  std::vector<int> bits;
  for (int i = 0; i < count; ++i) bits.push_back(low + i);
  return bits;
}

std::string hex(uint64_t value) {
  char text[32];
  std::snprintf(text, sizeof text, "%llx", static_cast<unsigned long long>(value));
  return text;
}

std::string bit_list(const std::vector<int>& bits) {
  std::string text;
  for (int bit : bits) text += (text.empty() ? "" : ",") + std::to_string(bit);
  return text;
}

// Grid of MAC addresses x VLAN IDs x priorities, MAC fastest
std::vector<Key> grid(uint64_t mac_base, uint64_t mac_stride, int macs,
                      const std::vector<uint16_t>& vids, const std::vector<uint8_t>& pcps) {
  std::vector<Key> keys;
  keys.reserve(size_t(macs) * vids.size() * pcps.size());
  for (uint8_t pcp : pcps)
    for (uint16_t vid : vids)
      for (int m = 0; m < macs; ++m)
        keys.push_back(upf::make_key((mac_base + mac_stride * uint64_t(m)) & kMacMask, vid, pcp));
  return keys;
}

std::vector<uint8_t> first_pcps(int count) {
  std::vector<uint8_t> pcps;
  for (int p = 0; p < count; ++p) pcps.push_back(uint8_t(p));
  return pcps;
}

std::vector<uint16_t> vid_run(uint16_t base, uint16_t stride, int count) {
  std::vector<uint16_t> vids;
  for (int v = 0; v < count; ++v) vids.push_back(uint16_t((base + stride * v) & 0xFFF));
  return vids;
}

void add_structured(std::vector<KeySet>* sets, int offsets) {
  // Consecutive MAC addresses in one OUI
  for (int o = 0; o < offsets; ++o) {
    Random random(1000 + o);
    uint64_t oui = random_oui(random);
    uint64_t start = o == 0 ? 0 : (o == 1 ? 0xFFFFFF - kStreams + 1 : random.below(0xFFFFFF - kStreams));
    uint16_t vid = uint16_t(random.below(4094) + 1);
    uint8_t pcp = uint8_t(random.below(8));
    sets->push_back({"oui-consecutive", "oui " + hex(oui >> 24) + " from " + hex(start),
                     [=] { return grid(oui | start, 1, kStreams, {vid}, {pcp}); }});
    sets->push_back({"oui-consecutive-x8pcp", "oui " + hex(oui >> 24) + " from " + hex(start),
                     [=] { return grid(oui | (start & ~uint64_t(0xFFF)), 1, 4096, {vid}, first_pcps(8)); }});
  }

  // MAC strides, aligned, one VLAN and eight priorities, and one priority
  for (int shift = 0; shift <= 12; ++shift) {
    uint64_t stride = uint64_t{1} << shift;
    for (int o = 0; o < offsets; ++o) {
      Random random(2000 + 100 * shift + o);
      uint64_t span = stride * kStreams;
      uint64_t base = (random.next() & kMacMask) & ~(span - 1);
      uint16_t vid = uint16_t(random.below(4094) + 1);
      sets->push_back({"mac-stride-x8pcp", "stride " + std::to_string(stride) + " base " + hex(base),
                       [=] { return grid(base, stride, 4096, {vid}, first_pcps(8)); }});
      sets->push_back({"mac-stride", "stride " + std::to_string(stride) + " base " + hex(base),
                       [=] { return grid(base, stride, kStreams, {vid}, {3}); }});
    }
  }

  // Every VLAN and priority of one MAC address
  for (int o = 0; o < offsets; ++o) {
    Random random(3000 + o);
    uint64_t mac = random.next() & kMacMask;
    sets->push_back({"vid-x-pcp", "mac " + hex(mac),
                     [=] { return grid(mac, 1, 1, vid_run(0, 1, 4096), first_pcps(8)); }});
  }

  // Few VLANs times priorities, consecutive or spread VIDs
  for (int vlans : {1, 2, 4, 16}) {
    for (int pcps : {1, 2, 4, 8}) {
      for (int o = 0; o < offsets; ++o) {
        Random random(4000 + 100 * vlans + 10 * pcps + o);
        uint64_t oui = random_oui(random);
        int macs = kStreams / (vlans * pcps);
        uint64_t start = o == 0 ? 0 : random.below(0xFFFFFF - macs);
        bool spread = o & 1;
        uint16_t vid_base = uint16_t(random.below(4000) + 1);
        uint16_t vid_stride = spread ? uint16_t(4096 / vlans) : 1;
        std::string label = std::to_string(vlans) + " vid " + (spread ? "spread" : "consecutive") +
                            " x " + std::to_string(pcps) + " pcp x " + std::to_string(macs) + " mac";
        sets->push_back({"few-vlans", label, [=] {
                           return grid(oui | start, 1, macs, vid_run(vid_base, vid_stride, vlans),
                                       first_pcps(pcps));
                         }});
      }
    }
  }

  // MAC stride and VLAN stride together
  for (int mac_shift : {0, 4, 8, 12}) {
    for (int vid_shift : {0, 4, 8}) {
      for (int o = 0; o < offsets / 2; ++o) {
        Random random(5000 + 100 * mac_shift + 10 * vid_shift + o);
        uint64_t mac_stride = uint64_t{1} << mac_shift;
        uint64_t base = (random.next() & kMacMask) & ~(mac_stride * 256 - 1);
        uint16_t vid_stride = uint16_t(1 << vid_shift);
        uint16_t vid_base = uint16_t(o == 0 ? 0 : random.below(4096));
        sets->push_back({"mac-and-vid-stride",
                         "mac stride " + std::to_string(mac_stride) + " vid stride " +
                             std::to_string(vid_stride),
                         [=] {
                           return grid(base, mac_stride, 256, vid_run(vid_base, vid_stride, 16),
                                       first_pcps(8));
                         }});
      }
    }
  }

  // Every window of 15 adjacent key bits, other bits fixed: high MAC bits
  // only, OUI only, MAC strides, VID and PCP, and every mixture of them
  for (int low = 0; low + 15 <= 63; ++low) {
    for (int o = 0; o < offsets / 2; ++o) {
      Random random(6000 + 10 * low + o);
      Key base = o == 0 ? 0 : random.next() & upf::kKeyMask;
      std::vector<int> bits = window(low, 15);
      sets->push_back({"bit-window", "key bits " + std::to_string(low + 14) + ":" +
                                         std::to_string(low) + " base " + hex(base),
                       [=] { return bit_subset(base, bits); }});
    }
  }

  // Fifteen of the sixteen bits that feed one group of four S-boxes
  for (int group = 0; group < 4; ++group) {
    for (int drop = 0; drop < 16; ++drop) {
      if (group == 3 && drop != 15) continue;
      std::vector<int> bits;
      for (int b = 16 * group; b < 16 * group + 16; ++b)
        if (b - 16 * group != drop && b < 63) bits.push_back(b);
      Random random(7000 + 16 * group + drop);
      Key base = random.next() & upf::kKeyMask;
      sets->push_back({"sbox-group", "key bits " + bit_list(bits),
                       [=] { return bit_subset(base, bits); }});
    }
  }
}

void add_random(std::vector<KeySet>* sets, int seeds, int churn_rounds) {
  for (int seed = 0; seed < seeds; ++seed) {
    sets->push_back({"random", "seed " + std::to_string(seed), [=] {
                       Random random(seed);
                       std::vector<Key> keys(kStreams);
                       for (Key& key : keys) key = random.next() & upf::kKeyMask;
                       return keys;
                     }});
  }

  for (int seed = 0; seed < seeds / 2; ++seed) {
    sets->push_back({"random-mac-one-oui", "seed " + std::to_string(seed), [=] {
                       Random random(100000 + seed);
                       uint64_t oui = random_oui(random);
                       uint16_t vid = uint16_t(random.below(4094) + 1);
                       std::vector<Key> keys;
                       std::vector<uint8_t> used(1 << 24, 0);
                       while (int(keys.size()) < kStreams) {
                         uint64_t nic = random.below(1 << 24);
                         if (used[nic]) continue;
                         used[nic] = 1;
                         keys.push_back(upf::make_key(oui | nic, vid, 0));
                       }
                       return keys;
                     }});
  }

  // Random choice of 15 varying key bits
  for (int seed = 0; seed < seeds / 2; ++seed) {
    Random random(200000 + seed);
    std::vector<int> bits;
    while (bits.size() < 15) {
      int bit = int(random.below(63));
      if (std::find(bits.begin(), bits.end(), bit) == bits.end()) bits.push_back(bit);
    }
    std::sort(bits.begin(), bits.end());
    Key base = random.next() & upf::kKeyMask;
    sets->push_back({"random-bit-subset", "key bits " + bit_list(bits),
                     [=] { return bit_subset(base, bits); }});
  }

  // Random 15-dimensional linear subspaces, which defeat any linear hash
  for (int seed = 0; seed < seeds / 2; ++seed) {
    sets->push_back({"random-subspace", "seed " + std::to_string(seed), [=] {
                       Random random(300000 + seed);
                       Key base = random.next() & upf::kKeyMask;
                       std::vector<Key> basis;
                       // Gaussian elimination keeps the basis independent
                       std::vector<Key> reduced;
                       while (basis.size() < 15) {
                         Key vector = random.next() & upf::kKeyMask;
                         Key residue = vector;
                         for (Key row : reduced)
                           if ((residue ^ row) < residue) residue ^= row;
                         if (!residue) continue;
                         reduced.push_back(residue);
                         std::sort(reduced.rbegin(), reduced.rend());
                         basis.push_back(vector);
                       }
                       std::vector<Key> keys;
                       for (uint64_t i = 0; i < kStreams; ++i) {
                         Key key = base;
                         for (int b = 0; b < 15; ++b)
                           if ((i >> b) & 1) key ^= basis[b];
                         keys.push_back(key);
                       }
                       return keys;
                     }});
  }

  // Full table under churn: delete a quarter and refill, round after round
  for (int seed = 0; seed < seeds / 10; ++seed) {
    KeySet set{"random-churn", "seed " + std::to_string(seed), [=] {
                 Random random(400000 + seed);
                 std::vector<Key> keys(size_t(kStreams) + size_t(churn_rounds) * kStreams / 4);
                 for (Key& key : keys) key = random.next() & upf::kKeyMask;
                 return keys;
               }};
    set.churn_rounds = churn_rounds;
    set.churn_seed = 500000 + seed;
    sets->push_back(set);
  }
}

// ============================================================================
// Insertion run
// ============================================================================

struct Outcome {
  int inserted = 0;
  int refused = 0;
  int exists = 0;
  int longest = 0;
  uint64_t reads = 0;
  uint64_t writes = 0;
  uint32_t most_reads = 0;
  uint64_t insertions = 0;
  std::vector<uint64_t> histogram;
};

int trace_moves = 0;   // print every insertion with at least this many moves

Outcome run(const KeySet& set, const std::vector<Key>& keys, int bound) {
  Outcome outcome;
  outcome.histogram.assign(kMeasureBound + 2, 0);
  auto table = std::make_unique<upf::StreamTable>(bound);

  auto insert = [&](Key key, uint16_t handle) {
    upf::StreamEntry entry;
    entry.handle = handle;
    upf::OpCost cost;
    upf::InsertStatus status = table->insert(key, entry, &cost);
    ++outcome.insertions;
    outcome.reads += cost.reads;
    outcome.writes += cost.writes;
    outcome.most_reads = std::max(outcome.most_reads, cost.reads);
    if (status == upf::InsertStatus::Ok) {
      ++outcome.inserted;
      ++outcome.histogram[cost.moves];
      outcome.longest = std::max(outcome.longest, int(cost.moves));
      if (trace_moves && int(cost.moves) >= trace_moves)
        std::printf("trace: %s / %s: insertion %llu key %016llx moves %u reads %u\n",
                    set.family.c_str(), set.label.c_str(),
                    static_cast<unsigned long long>(outcome.insertions - 1),
                    static_cast<unsigned long long>(key), cost.moves, cost.reads);
    } else if (status == upf::InsertStatus::Refused) {
      ++outcome.refused;
    } else {
      ++outcome.exists;
    }
    return status;
  };

  int fill = std::min<int>(kStreams, int(keys.size()));
  std::vector<Key> present;
  for (int i = 0; i < fill; ++i)
    if (insert(keys[i], uint16_t(i & 0x7FFF)) == upf::InsertStatus::Ok) present.push_back(keys[i]);

  // Churn keeps the table at 32,768 streams between rounds
  Random random(set.churn_seed);
  size_t next = size_t(fill);
  for (int round = 0; round < set.churn_rounds; ++round) {
    for (int d = 0; d < kStreams / 4 && !present.empty(); ++d) {
      size_t pick = random.below(present.size());
      table->remove(present[pick]);
      present[pick] = present.back();
      present.pop_back();
    }
    while (int(present.size()) < kStreams && next < keys.size()) {
      Key key = keys[next++];
      if (insert(key, 0) == upf::InsertStatus::Ok) present.push_back(key);
    }
  }
  return outcome;
}

struct Record {
  const KeySet* set;
  Outcome measured;
  Outcome reference;     // at bound 16
  Outcome checked;       // at the bound under check
  bool reference_run = false;
  bool checked_run = false;
};

// ============================================================================
// Adversarial search over varying key bits
// ============================================================================

struct Worst {
  std::vector<int> bits;
  uint64_t total_moves = 0;
  int longest = 0;
  int refused = 0;
};

Worst search_worst(uint64_t seed, int iterations) {
  Random random(seed);
  auto score = [&](const std::vector<int>& bits, Worst* worst) {
    KeySet set{"search", "", nullptr};
    Outcome outcome = run(set, bit_subset(0, bits), kMeasureBound);
    uint64_t total = 0;
    for (size_t k = 0; k < outcome.histogram.size(); ++k) total += k * outcome.histogram[k];
    worst->bits = bits;
    worst->total_moves = total;
    worst->longest = outcome.longest;
    worst->refused = outcome.refused;
    return double(outcome.refused) * 1e9 + double(outcome.longest) * 1e5 + double(total);
  };

  std::vector<int> bits;
  while (bits.size() < 15) {
    int bit = int(random.below(63));
    if (std::find(bits.begin(), bits.end(), bit) == bits.end()) bits.push_back(bit);
  }
  Worst best;
  double best_score = score(bits, &best);
  for (int i = 0; i < iterations; ++i) {
    std::vector<int> trial = bits;
    int bit = int(random.below(63));
    if (std::find(trial.begin(), trial.end(), bit) != trial.end()) continue;
    trial[random.below(trial.size())] = bit;
    Worst candidate;
    double value = score(trial, &candidate);
    if (value >= best_score) {
      best_score = value;
      best = candidate;
      bits = trial;
    }
  }
  return best;
}

// ============================================================================
// Report
// ============================================================================

struct Family {
  std::string name;
  int sets = 0;
  int pass_reference = 0;
  int pass_checked = 0;
  int longest = 0;
  std::string longest_label;
  uint64_t insertions = 0;
  uint64_t reads = 0;
  uint32_t most_reads = 0;
  std::vector<uint64_t> histogram = std::vector<uint64_t>(kMeasureBound + 2, 0);
};

void print_table(const std::vector<Family>& families, int check_bound) {
  std::printf("\n%-22s %5s %9s %9s %7s %9s %9s  %s\n", "family", "sets", "ok@16",
              check_bound ? ("ok@" + std::to_string(check_bound)).c_str() : "-", "longest",
              "reads/ins", "max reads", "chain length distribution (share of insertions, 0 1 2 ...)");
  for (const Family& family : families) {
    std::string shares;
    uint64_t total = 0;
    for (uint64_t count : family.histogram) total += count;
    for (int k = 0; k <= family.longest; ++k) {
      char text[32];
      double share = total ? double(family.histogram[k]) / double(total) : 0.0;
      if (family.histogram[k] == 0)
        std::snprintf(text, sizeof text, " 0");
      else if (share >= 1e-3)
        std::snprintf(text, sizeof text, " %.3f", share);
      else
        std::snprintf(text, sizeof text, " %.0e", share);
      shares += text;
    }
    char checked[16] = "-";
    if (check_bound) std::snprintf(checked, sizeof checked, "%d", family.pass_checked);
    std::printf("%-22s %5d %9d %9s %7d %9.2f %9u %s\n", family.name.c_str(), family.sets,
                family.pass_reference, checked, family.longest,
                double(family.reads) / double(family.insertions), family.most_reads,
                shares.c_str());
  }
}

}  // namespace

// ============================================================================
// Main
// ============================================================================

int main(int argc, char** argv) {
  int threads = 4;
  int seeds = 200;
  int offsets = 8;
  int check_bound = 0;
  int search_rounds = 8;
  int search_iterations = 150;
  int churn_rounds = 10;
  std::string only;
  const char* worst_file = nullptr;
  const char* detail_file = nullptr;

  for (int i = 1; i < argc; ++i) {
    std::string option = argv[i];
    auto value = [&]() {
      if (i + 1 >= argc) {
        std::fprintf(stderr, "insertion_study: %s needs a value\n", option.c_str());
        std::exit(2);
      }
      return std::atoi(argv[++i]);
    };
    if (option == "--threads") threads = value();
    else if (option == "--seeds") seeds = value();
    else if (option == "--offsets") offsets = value();
    else if (option == "--check") check_bound = value();
    else if (option == "--search") search_rounds = value();
    else if (option == "--search-iterations") search_iterations = value();
    else if (option == "--worst-file" && i + 1 < argc) worst_file = argv[++i];
    else if (option == "--detail-file" && i + 1 < argc) detail_file = argv[++i];
    else if (option == "--only" && i + 1 < argc) only = argv[++i];
    else if (option == "--trace") trace_moves = value();
    else if (option == "--churn-rounds") churn_rounds = value();
    else {
      std::fprintf(stderr, "insertion_study: unknown option %s\n", option.c_str());
      return 2;
    }
  }
  if (threads < 1 || seeds < 1 || offsets < 2 || check_bound < 0 || check_bound > kMeasureBound ||
      churn_rounds < 0) {
    std::fprintf(stderr, "insertion_study: bad option value\n");
    return 2;
  }

  std::vector<KeySet> sets;
  add_random(&sets, seeds, churn_rounds);
  add_structured(&sets, offsets);

  // One set by "family/label", for tracing
  if (!only.empty()) {
    std::vector<KeySet> chosen;
    for (const KeySet& set : sets)
      if (set.family + "/" + set.label == only) chosen.push_back(set);
    if (chosen.empty()) {
      std::fprintf(stderr, "insertion_study: no set %s\n", only.c_str());
      return 2;
    }
    sets = chosen;
    search_rounds = 0;
  }

  // Adversarial search first, then its worst sets join the study
  std::vector<Worst> worst(static_cast<size_t>(search_rounds));
  {
    std::atomic<int> next{0};
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; ++t)
      pool.emplace_back([&] {
        for (int r; (r = next++) < search_rounds;)
          worst[size_t(r)] = search_worst(900000 + uint64_t(r), search_iterations);
      });
    for (auto& thread : pool) thread.join();
  }
  std::sort(worst.begin(), worst.end(), [](const Worst& a, const Worst& b) {
    return std::tie(a.refused, a.longest, a.total_moves) > std::tie(b.refused, b.longest, b.total_moves);
  });
  for (const Worst& found : worst) {
    for (int o = 0; o < offsets / 2; ++o) {
      Random random(800000 + uint64_t(o));
      Key base = o == 0 ? 0 : random.next() & upf::kKeyMask;
      std::vector<int> bits = found.bits;
      sets.push_back({"searched-worst", "key bits " + bit_list(bits) + " base " + hex(base),
                      [=] { return bit_subset(base, bits); }});
    }
  }
  if (worst_file) {
    FILE* file = std::fopen(worst_file, "w");
    if (!file) {
      std::fprintf(stderr, "insertion_study: cannot write %s\n", worst_file);
      return 2;
    }
    std::string name = worst_file;
    name = name.substr(name.find_last_of('/') + 1);
    std::string rule(76, '=');
    std::fprintf(file, "# %s\n# %s : key bit sets with the longest chains found\n# %s\n", rule.c_str(),
                 name.c_str(), rule.c_str());
    std::fprintf(file, "# Key i = 0..32767 holds bit b of i at the b-th listed key bit, others zero.\n"
                 "# Columns: key bits, longest chain, total moves\n");
    for (const Worst& found : worst)
      std::fprintf(file, "%s %d %llu\n", bit_list(found.bits).c_str(), found.longest,
                   static_cast<unsigned long long>(found.total_moves));
    std::fclose(file);
  }

  // Every set at the measuring bound, again at 16 and at the checked bound
  // only where the outcome can differ
  std::vector<Record> records(sets.size());
  {
    std::atomic<size_t> next{0};
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; ++t)
      pool.emplace_back([&] {
        for (size_t i; (i = next++) < sets.size();) {
          Record& record = records[i];
          record.set = &sets[i];
          std::vector<Key> keys = sets[i].make();
          record.measured = run(sets[i], keys, kMeasureBound);
          if (record.measured.longest > kReferenceBound || record.measured.refused) {
            record.reference = run(sets[i], keys, kReferenceBound);
            record.reference_run = true;
          }
          if (check_bound && (record.measured.longest > check_bound || record.measured.refused)) {
            record.checked = run(sets[i], keys, check_bound);
            record.checked_run = true;
          }
        }
      });
    for (auto& thread : pool) thread.join();
  }

  // Per family
  std::vector<Family> families;
  std::map<std::string, size_t> index;
  int overall_longest = 0;
  int duplicates = 0;
  for (const Record& record : records) {
    const std::string& name = record.set->family;
    if (!index.count(name)) {
      index[name] = families.size();
      families.emplace_back();
      families.back().name = name;
    }
    Family& family = families[index[name]];
    const Outcome& measured = record.measured;
    ++family.sets;
    duplicates += measured.exists;
    bool pass_reference = record.reference_run ? record.reference.refused == 0 : measured.refused == 0;
    bool pass_checked = record.checked_run ? record.checked.refused == 0 : measured.refused == 0;
    family.pass_reference += pass_reference;
    family.pass_checked += pass_checked;
    if (measured.longest > family.longest || family.longest_label.empty()) {
      family.longest = std::max(family.longest, measured.longest);
      family.longest_label = record.set->label;
    }
    family.insertions += measured.insertions;
    family.reads += measured.reads;
    family.most_reads = std::max(family.most_reads, measured.most_reads);
    for (size_t k = 0; k < measured.histogram.size(); ++k) family.histogram[k] += measured.histogram[k];
    overall_longest = std::max(overall_longest, measured.longest);
    if (measured.refused)
      std::printf("REFUSED at bound %d: %s / %s: %d of %llu\n", kMeasureBound, name.c_str(),
                  record.set->label.c_str(), measured.refused,
                  static_cast<unsigned long long>(measured.insertions));
    if (check_bound && !pass_checked)
      std::printf("FAIL at bound %d: %s / %s: %d refused\n", check_bound, name.c_str(),
                  record.set->label.c_str(), record.checked.refused);
  }

  if (detail_file) {
    FILE* file = std::fopen(detail_file, "w");
    if (!file) {
      std::fprintf(stderr, "insertion_study: cannot write %s\n", detail_file);
      return 2;
    }
    std::fprintf(file, "# family | set | refused at %d | longest | refused at 16 | mean reads\n", kMeasureBound);
    for (const Record& record : records)
      std::fprintf(file, "%s | %s | %d | %d | %d | %.3f\n", record.set->family.c_str(),
                   record.set->label.c_str(), record.measured.refused, record.measured.longest,
                   record.reference_run ? record.reference.refused : record.measured.refused,
                   double(record.measured.reads) / double(record.measured.insertions));
    std::fclose(file);
  }

  std::printf("sets %zu, insertions at bound %d\n", records.size(), kMeasureBound);
  print_table(families, check_bound);

  std::printf("\nlongest chain per family and the set that gave it\n");
  for (const Family& family : families)
    std::printf("  %-22s %3d  %s\n", family.name.c_str(), family.longest, family.longest_label.c_str());

  std::printf("\nsearched worst bit sets (refused, longest, total moves)\n");
  for (const Worst& found : worst)
    std::printf("  %-60s %d %d %llu\n", bit_list(found.bits).c_str(), found.refused, found.longest,
                static_cast<unsigned long long>(found.total_moves));

  bool refused_anywhere = false;
  bool check_failed = false;
  for (const Record& record : records) {
    refused_anywhere |= record.measured.refused > 0;
    if (check_bound) check_failed |= record.checked_run ? record.checked.refused > 0 : record.measured.refused > 0;
  }
  std::printf("\nlongest chain over every set: %d moves%s\n", overall_longest,
              refused_anywhere ? " (some insertions refused even at the measuring bound)" : "");
  if (duplicates) {
    std::printf("ERROR: %d duplicate keys in the generated sets\n", duplicates);
    return 1;
  }
  if (check_bound) {
    std::printf("check at bound %d: %s\n", check_bound, check_failed ? "FAIL" : "PASS");
    return check_failed ? 1 : 0;
  }
  return refused_anywhere ? 1 : 0;
}
