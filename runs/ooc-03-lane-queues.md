# Run ooc-03: the lanes out of context before and after the queue change

The uplink lane and the downlink lane were placed and routed alone with
`make ooc` (clk_core 120 MHz, clk_tx 167 MHz) on commit bf70164 and on
commit e171478, which registers the uplink's reply request before its queue
and drops the full gate from every lane queue's write. The uplink lane ran
on seeds 1 to 4 and the downlink lane on seeds 1 and 2.

## Figures

The routed clocks of each unit are given below, before and after the
change.

| Unit | Seed | clk_core before | clk_core after | clk_tx before | clk_tx after |
|---|---|---|---|---|---|
| ul_lane | 1 | 134.07 | 121.02 | 184.77 | 177.46 |
| ul_lane | 2 | 127.10 | 122.53 | 181.79 | 182.08 |
| ul_lane | 3 | 118.72 FAIL | 130.07 | 180.05 | 184.64 |
| ul_lane | 4 | 124.67 | 137.61 | 178.22 | 167.79 |
| dl_lane | 1 | 94.30 FAIL | 103.00 FAIL | 181.65 | 174.67 |
| dl_lane | 2 | 93.67 FAIL | 87.05 FAIL | 187.34 | 166.28 FAIL |

Synthesis gives 2,302 LUT4 and 2,295 flip-flops for the uplink lane before
and 2,300 and 2,424 after (the held request), and 3,320 and 2,978 for the
downlink lane before and 3,326 and 2,972 after (six full flags fewer).

```
ul_lane  clk_core  ingress header checks -> write decision (start, reserved)   seeds 1 to 3
                   7.46 to 8.42 ns before, 7.68 to 8.26 ns after
ul_lane  clk_core  seed 4 before: N6 egress pointer crossing -> commit admission 8.02 ns
ul_lane  clk_core  seed 4 after: N6 egress wire report handshake                7.27 ns
dl_lane  clk_core  regs ul_aged_count -> MULT18X18D (sum_pick) -> select_address -> read_address
                   10.60 and 10.68 ns before, 9.71 and 11.49 ns after, 4.90 ns logic
dl_lane  clk_tx    seed 2 after: transmitter aged_toggle -> start_class        6.01 ns
```

## Cause and fix

Out of context neither lane holds the far end of its queues. The uplink's
replies leave through ports rather than the N3 egress of the downlink lane,
so nothing draws the reply request queue away from the ingress, and the
round trip that failed seed 4 of pnr-17 cannot form. The uplink's clk_core
moves within the spread of its seeds (mean 126.1 MHz before, 127.8 MHz
after), and its worst path on seeds 1 to 3 is the ingress's write decision
in both netlists. Every uplink seed meets both clocks after the change.

The downlink lane misses clk_core on every seed before and after, on the
counter select of its register block. Out of context Yosys maps the
multiplication in `SUM_ADDRESS[5*sum_pick +: 5]` to a MULT18X18D, which
takes 3.07 ns of the path, while the card's synthesis maps it to LUTs (the
card holds only the meters' four multipliers). The downlink's clk_tx
figure moves by up to 21 MHz between netlists with no change to clk_tx
logic, and falls below its target on seed 2 after the change, in the
transmitter.

## Not checked

Only the worst path of each clock is reported, so the queue writes do not
show here. The card-level effect is in pnr-18.
