# Run admission-01: class 0 residence less only the frame on the wire

The class 0 admission of both lanes was changed to the residence of Specification section 9.3, which takes
out only the wait behind the frame of any class on the wire at the last FCS byte in (DR-41 to DR-43). The
reference model, the lane unit testbenches and the top-level scoreboard were changed with it. "Before" is
the RTL of cdd681e and "after" the RTL of 645b607.

## Cause

Both commits counted the residence from the later of t_pin and wire_free, which only lower-class frames and
replies report. A class 0 frame that ended on RXD while another class 0 frame was on the wire was charged for
the whole of that frame and refused. The new scenario of the lane unit testbench shows it on the RTL before:

```
       2790100223208 FAIL pair 0: short frame 2600 ns after the long one gets verdict 9
       3044522465784 FAIL pair 7: short frame 8690 ns after the long one gets verdict 9
```

The testbenches summed every interval in which a lower-class frame held the wire, which let a wait behind a
later lower-class frame pass unseen, and a residence of exactly C0_LIMIT was admitted.

## Fix

The cell `class0_excuse` keeps the predicted spans of the admitted class 0 frames and gives the time from
which the residence counts: the latest of t_pin, wire_free - 3 and the end of the span on the wire at t_pin
taken M early. M is 48 byte times on the downlink and 56 on the uplink. Section 9.3 derives it from F - R and
the shortest time from the last word taken to the first byte out in the unit testbenches, 520.1 ns on the
downlink and 297.9 ns on the uplink. A residence of C0_LIMIT / 8 byte times or more is refused.

The first version kept the spans in distributed RAM. Out of context its retirement loop (read pointer, RAM
read, compare with t_pin) was the worst downlink path at 114.2 MHz once the register block's path below was
removed, and a later version with the head in a register still reached 115.9 MHz through the push slot into
the clock enables. The final cell registers t_pin, the flag that the head has ended and the span to push.

## Results

Each test set was run on both RTLs with the testbenches of the branch, so that the new checks are seen to
fail before the change.

| Run | Before | After |
|---|---|---|
| `make model-test` (new vectors) | 971 passed, 43 failed | 1026 passed, 0 failed |
| `make lane-unit` | 97556 passed, 9 failed | 97582 passed, 0 failed |
| `make uplink-unit` | 114684 checks, 4 failed | 114708 checks passed |
| top-level class0_burst, uplink_class0 | 2 passed | 2 passed |
| top-level short set | not run | 8 passed |
| top-level class0_behind, uplink_class0_behind, class0_lag | not run | 3 passed |

The failures before are the refused short frames behind a long class 0 frame (8 on the downlink, 4 on the
uplink), one burst verdict that the new prediction expects to be carried, and in the model the pairs, the
queued frames and the limit edge. The top-level tests at short size gave these figures after the change.
class0_burst and uplink_class0 gave the same figures on the RTL before, with the new scoreboard, because no
class 0 frame of theirs ends while another class 0 frame is on the wire.

| Test | Largest class 0 residence | Class 0 frames refused (LATE) |
|---|---|---|
| class0_burst | 1,326.1 ns | 7 |
| uplink_class0 | 1,408.0 ns | 12 of 96 |
| class0_behind | 797.0 ns | 0 of 16 |
| uplink_class0_behind | 576.0 ns | 0 of 16 |
| class0_lag | 1,696.0 ns | 0 of 24 |

The out-of-context runs of `make ooc` at clk_core 120 MHz and clk_tx 167 MHz gave the clocks below.

| Unit | RTL | Seeds | clk_core (MHz) | clk_tx (MHz) | LUT4 / FF / CCU2C / MULT18X18D |
|---|---|---|---|---|---|
| dl_lane | before | 1 to 7 | 98.53, 95.96, 105.35, 103.38, 95.68, 105.36, 111.32 | 163.51, 163.59, 174.16, 180.15, 180.80, 186.36, 187.79 | 3,350 / 2,977 / 672 / 1 |
| dl_lane | cce4003 to 32de3d3 | 1 to 7 | 91.27, 97.85, 90.17, 92.08, 98.17, 95.57, 92.70 | 175.81, 182.78, 167.79, 166.06, 182.42, 181.19, 185.74 | 3,426 / 3,031 / 736 / 1 |
| dl_lane | after | 1 to 7 | 125.96, 129.07, 131.48, 132.47, 114.22, 118.37, 123.96 | 153.96, 178.09, 188.08, 172.41, 180.80, 180.64, 185.84 | 3,516 / 3,206 / 752 / 0 |
| ul_lane | before | 1, 2, 3 | 120.32, 119.16, 124.07 | 177.78, 174.13, 179.79 | 2,328 / 2,436 / 589 / 0 |
| ul_lane | after | 1, 2, 3 | 126.04, 126.53, 124.24 | 177.24, 180.83, 167.22 | 2,508 / 2,665 / 657 / 0 |

On cdd681e and on the first version of the change, the worst clk_core path of every downlink seed was the
register block's counter select, from the sum counters through the MULT18X18D that `5*sum_pick` infers into
`select_address`:

```
Info:      logic  3.07  6.30 Source regs.sum_pick_MULT18X18D_A2.P3
Info:                          Sink regs.read_address_TRELLIS_FF_Q_2.DI
Info: 5.08 ns logic, 5.88 ns routing
```

The netlist of the first version mapped the select behind the multiplier in seven LUT levels instead of five,
and the mean of the seven seeds fell from 102.2 to 94.0 MHz on a path that the change does not touch.
3c68a19 picks the address in the priority loop that picks the counter, which removes the multiplier. After
the change the mean is 125.1 MHz, five of seven seeds meet 120 MHz, and the worst paths of seeds 5 and 6
run from the lookup request ready through the ingress FIFO counts. The clk_tx path of seed 1 (153.96 MHz) is
in the transmitter, which the change does not touch, and seed 1 missed clk_tx before as well.

## Not checked

The card was not placed and routed with the change, and the long top-level tests were not run. The new
top-level tests of class 0 behind class 0 were run only after the change. nextpnr reports only the worst path
of each clock. The predicted span is checked against the true one only through the residence checks of the
testbenches, not by a direct comparison of the two. The excuse from wire_free assumes that no lower-class
frame starts after t_pin, which the holds of section 9.3 give except for a lane lagging at word 3 (README
known issue 9).
