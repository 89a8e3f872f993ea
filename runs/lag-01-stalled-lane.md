# Run lag-01: class 0 frames behind a lane that has fallen behind the wire

A downlink lane that stalls at word 3, because its previous lookup waits out
a clk_sram reset, leaves the following words in the receive FIFO. A class 0
frame could then end on RXD before the lane had seen its class, so a
lower-class frame could start on N3 after its last byte. The lane also
stamped the frame's last word when it took it, so t_pin = t - R came after
the true last byte and the admission predicted too short a residence. The
uplink lane had the same fault for the counter clear after a reset and for
a full frame or reply request queue.

## Fix

The new block receive_lag marks a lane behind the wire from the first cycle
in which it refuses a waiting word until a cycle in which its input is
empty. While the lane is behind, its class 0 hold is raised and every word
it takes is stamped with now_bt of the last cycle in which the input was
empty. The uplink counts only the counter clear and its full queues as
refusals, because R already covers its session read. Specification section
9.3 gives the rule and why the bounds hold.

## Figures

The unit testbenches were built from the tree of cdd681e with the new
cases added (before) and from the branch (after). The short set ran on the
tree of cdd681e and on the branch before it took in the pin-level tests.
class0_lag ran on the tree that brings those tests (with the admission's
excuse of the frame on the wire) and on the branch after it took them in,
so the two differ by this fix alone.

| Run | Before | After |
|---|---|---|
| `make lane-unit`, class0_lag_sweep | 176 failed, 88 lower-class frames after a class 0 last byte, residence up to 13,752 ns | 99,949 passed, 0 failed, 54 of 204 refused as LATE, residence up to 1,976 ns |
| `make uplink-unit`, held_class0 | 19 failed (18 t_pin after the last FCS byte, one residence of 2,086 ns) | 115,968 passed, 0 failed, 7 of 27 refused as LATE, residence up to 1,720 ns |
| Top-level short set and line_rate, shedding, uplink_class0, uplink_replies, sram_reset, clock_loss at short size | 14 passed | 14 passed, every largest residence, LATE count and N3 busy figure the same as before |
| class0_lag at short size (two lanes), seeds 1 to 8 | 6 passed, seeds 2 and 7 failed (residence 2,256 ns behind a class 2 frame started after the class 0 last byte) | 8 passed, none refused, largest residence 1,774 ns |
| class0_lag `+long` (four lanes), seeds 1 to 3 | 3 passed, 15 of 240 refused, each in reach of a clk_sram reset | 3 passed, 18 of 240 refused, each in reach of a clk_sram reset, largest residence 1,929 ns |

The lane sweep takes C's word 3 100 and 200 byte times late. Before the
fix the lower-class frame was picked after C's last byte and C waited for
its 1,576 bytes:

```
FAIL behind a frame offset -44: class 2 frame of 1576 bytes starts 488.0 ns after the last byte of class 0 frame 6592, word 3 taken 796.1 ns late
FAIL behind a frame offset -44: class 0 frame 6592 residence 12888.6 ns, 488.0 ns excused
```

class0_lag at short size, seed 2, before the fix:

```
ERROR class0_lag: port 4 started a frame of class 2 at 280276.0 ns, after the last byte of class 0 frame 194 port 0 len 64 key 010800000002832f at 280275.0 ns, which left at 282532.0 ns
```

The lane sweep after the fix:

```
behind a frame, lag 200 byte times: 33 sent, 18 refused, latest lower-class preamble -280.0 ns from the class 0 last byte, 0 after it, residence at most 1976.1 ns
port idle, lag 200 byte times: 15 sent, 36 refused, latest lower-class preamble -287.5 ns from the class 0 last byte, 0 after it, residence at most 88.0 ns
```

The downlink lane was placed and routed out of context (`make ooc
OOC_UNITS=dl_lane`, seed 1, then seeds 2 to 5 from the same netlist with
the same options). Both fail, as before, on the counter-sum select of the
lane registers (known issue 2), which is the worst clk_core path of every
seed before and after. The receive_lag cells are on none of them.

| Seed | clk_core before (MHz) | clk_core after (MHz) | clk_tx before (MHz) | clk_tx after (MHz) |
|---|---|---|---|---|
| 1 | 98.53 | 93.79 | 163.51 | 165.84 |
| 2 | 95.96 | 92.01 | 163.59 | 180.86 |
| 3 | 105.35 | 89.79 | 174.16 | 189.07 |
| 4 | 103.38 | 98.01 | 180.15 | 170.04 |
| 5 | 95.68 | 97.85 | 180.80 | 176.03 |

The lane grew from 3,350 to 3,389 LUT4 and from 2,977 to 2,994 flip-flops.
The mean clk_core of the five seeds fell from 99.8 to 94.3 MHz. The same
five seeds on the tree with the pin-level tests and the admission's excuse,
without and with the fix, went the other way, which points to placement and
not the new logic:

| Seed | clk_core without (MHz) | clk_core with (MHz) |
|---|---|---|
| 1 | 91.27 | 97.05 |
| 2 | 97.85 | 97.86 |
| 3 | 90.17 | 100.91 |
| 4 | 92.08 | 95.23 |
| 5 | 98.17 | 90.66 |

Their means are 93.9 and 96.3 MHz, and the worst path of every seed is again
the counter select (3,426 and 3,464 LUT4). The uplink lane, seed 1 only, met
both clocks before and after (clk_core 120.32 and 129.27 MHz, clk_tx 177.78
and 176.12 MHz), growing from 2,328 to 2,369 LUT4.

line_rate at short size reports the same N3 figures before and after, so
the new hold cost N3 no time there:

```
line_rate: N3 port 0: 211 frames, 48 gaps beyond the IFG, 48 in a class 0 hold, 0 with no frame ready, 0 unexplained
line_rate: N6 port 2: 300 frames at 1.4880 Mframe/s, 300 lookups, 300 answered, 219 forwarded, N3 busy 95.18 %
```

After the pin-level tests were taken in, `make lane-unit` passed 100,021
checks and `make uplink-unit` 116,051, with none failed.

## Not checked

Only seed 1 of the uplink lane was placed and routed out of context, and the
whole card was not placed and routed. The clk_core loss of the downlink lane
out of context was traced only to the worst path of each seed. The cost of
the fix, class 0 frames charged the whole stall and refused although some
could have left within 2 us, was not measured beyond the counts above, where
the four-lane class0_lag refused three more of 240. The four-lane class0_lag
passes on both trees, so only its two-lane form shows the fault. The long
set was not run.
