// ============================================================================
// meter.cpp : two-rate byte meters
// ============================================================================
#include <algorithm>

#include "upf_model.h"

namespace upf {

Color meter_update(MeterState* state, const MeterProfile& profile, uint16_t bytes,
                   uint16_t now) {
  uint64_t dt = uint16_t(now - state->last);
  uint64_t fc = uint64_t(profile.cir & 0xFFFFF) * dt;
  uint64_t fp = uint64_t(profile.pir & 0xFFFFF) * dt;
  uint64_t tc1 = std::min<uint64_t>((state->tc & 0xFFFFFF) + fc, uint64_t(profile.cbs) << 8);
  uint64_t tp1 = std::min<uint64_t>((state->tp & 0xFFFFFF) + fp, uint64_t(profile.pbs) << 8);
  uint64_t b = uint64_t(bytes & 0x7FF) << 8;

  Color color;
  if (b == 0) {
    color = Color::None;
  } else if (tp1 < b) {
    color = Color::Red;
  } else if (tc1 < b) {
    color = Color::Yellow;
    tp1 -= b;
  } else {
    color = Color::Green;
    tc1 -= b;
    tp1 -= b;
  }

  state->tc = uint32_t(tc1);
  state->tp = uint32_t(tp1);
  state->last = now;
  return color;
}

MeterBank::MeterBank() { clear(); }

void MeterBank::clear() {
  state_.assign(kMeters, MeterState{});
  profile_.assign(kProfiles, MeterProfile{});
}

Color MeterBank::operate(uint16_t meter, uint16_t bytes, uint16_t now) {
  MeterState& state = state_[meter % kMeters];
  return meter_update(&state, profile_[state.profile], bytes, now);
}

void MeterBank::write_state(uint16_t meter, uint32_t tc, uint32_t tp, uint8_t profile,
                            uint16_t now) {
  MeterState& state = state_[meter % kMeters];
  state.tc = tc & 0xFFFFFF;
  state.tp = tp & 0xFFFFFF;
  state.profile = profile;
  state.last = now;
}

void MeterBank::write_profile(uint8_t index, const MeterProfile& profile) {
  MeterProfile& target = profile_[index];
  target.cir = profile.cir & 0xFFFFF;
  target.pir = profile.pir & 0xFFFFF;
  target.cbs = profile.cbs;
  target.pbs = profile.pbs;
}

}  // namespace upf
