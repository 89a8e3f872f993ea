# Run ooc-03: priority head loads in the egress transmitter

The N6 egress (`egress_n6`) and the uplink lane (`ul_lane`) were placed and routed out of context with
`make ooc` at clk_core 120 MHz and clk_tx 167 MHz, on commit bf70164 and on commit 8c854ca, which loads the
queue heads of the transmitter by priority. Each seed was routed from the same synthesized netlist of its
commit.

## Figures

The routed clocks on seed 1 are given below.

| Unit | Commit | clk_core (MHz) | clk_tx (MHz) | LUT4 / FF |
|---|---|---|---|---|
| egress_n6 | bf70164 | 184.16 | 189.83 | 863 / 1,197 |
| egress_n6 | 8c854ca | 194.82 | 186.95 | 864 / 1,198 |
| ul_lane | bf70164 | 134.07 | 184.77 | 2,302 / 2,295 |
| ul_lane | 8c854ca | 122.28 | 174.16 | 2,300 / 2,296 |

The clk_tx of the uplink lane was routed on six seeds of each commit, as the following table shows.

| Seed | 1 | 2 | 3 | 4 | 5 | 6 |
|---|---|---|---|---|---|---|
| bf70164 clk_tx (MHz) | 184.77 | 181.79 | 180.05 | 178.22 | 179.50 | 178.00 |
| 8c854ca clk_tx (MHz) | 174.16 | 174.06 | 178.41 | 179.47 | 180.86 | 176.87 |
| bf70164 clk_core (MHz) | 134.07 | 127.10 | 118.72 FAIL | 124.67 | 126.34 | 122.47 |
| 8c854ca clk_core (MHz) | 122.28 | 118.18 FAIL | 122.23 | 118.25 FAIL | 126.82 | 133.71 |

## Cause and fix

The transmitter loaded its heads in turn, one class per cycle, and each load blocked the next cycle. A class
whose heads were all discarded reloaded every fourth cycle, in step with the turn, so the class 0 turn after
every class 3 load was blocked. The fix picks the class to load one cycle ahead from registered state, class
0 first, so that the address and enable of the descriptor RAM still come from registers. In a bench of the
transmitter alone, with 127 discarded class 3 heads queued, a class 0 head became eligible 460 to 479 clk_tx
cycles after its pointer arrived, and it now becomes eligible after 6.

A first version compared the class 0 pointers directly, which saved one cycle. That compare put the pick on
the worst clk_tx path of the uplink lane on seed 1 (5.65 ns). It routed at 176.87, 177.71 and 169.84 MHz on
seeds 1 to 3, about the same as the version kept, which takes class 0 from the registered queue state like the
other classes and whose pick is on none of the worst paths. A one-hot copy of the pick and a registered
nonzero flag for the release counts were also routed on seeds 1 to 3 and gained nothing, so neither was kept.

With the fix, clk_tx of the uplink lane spans 174.06 to 180.86 MHz against 178.00 to 184.77 MHz before, and
both ranges overlap. Its worst paths lie in logic that was already there, such as the descriptor and ring
RAM outputs into their registers, the release counters and the Gray decode of the microsecond count in the
egress port. The clk_core misses come from placement, since the transmitter has no logic on clk_core, and
they occur on both commits.

## Not checked

The downlink lane and the whole card were not placed and routed with the fix. nextpnr reports only the worst
path of each clock. The clk_tx figures of 137.53 to 147.95 MHz for the uplink lane in ooc-02 come from older
RTL, and the parent commit already meets 167 MHz on every seed tried here.
