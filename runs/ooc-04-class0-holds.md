# Run ooc-04: lower-class pick window and provisional uplink hold

The uplink lane (`ul_lane`) and the N6 egress (`egress_n6`) were placed and routed out of context with
`make ooc OOC_UNITS="ul_lane egress_n6"` at clk_core 120 MHz and clk_tx 167 MHz, before and after the
changes to the class 0 holds of Specification section 9.3. Seeds 2 and 3 of the uplink lane were routed by
nextpnr-ecp5 with the options of `make ooc` from the same synthesized netlist as seed 1.

## Figures

The routed clocks are given below. The egress after the change is the RTL of 37a35c8, which later commits
leave unchanged.

| Unit | RTL | Seeds | clk_core (MHz) | clk_tx (MHz) | LUT4 / FF |
|---|---|---|---|---|---|
| egress_n6 | 4cf0ff8 | 1 | 193.76 | 189.36 | 862 / 1,199 |
| egress_n6 | 37a35c8 | 1 | 196.31 | 189.43 | 880 / 1,202 |
| ul_lane | 4cf0ff8 | 1, 2, 3 | 129.57, 130.55, 124.94 | 176.30, 171.23, 187.79 | 2,298 / 2,297 |
| ul_lane | 43282ca | 1, 2, 3 | 121.36, 124.58, 120.31 | 174.22, 177.94, 182.88 | 2,338 / 2,305 |
| ul_lane | 884462f | 1, 2, 3 | 125.63, 123.05, 130.48 | 172.68, 186.57, 175.75 | 2,335 / 2,307 |

Seed 1 of the final uplink lane reports:

```
Info: Max frequency for clock   'clk_tx': 172.68 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk_core': 125.63 MHz (PASS at 120.00 MHz)
```

## Cause and fix

The transmitter's start window (37a35c8) adds a count of the padding, FCS and gap after each last byte and
a kept-age flag per lower class, 18 LUT4 in the egress. Its clk_tx paths did not move beyond the spread of
seeds in either unit.

The first version of the provisional hold (43282ca) decided at word 10 from the IPv4 and UDP flags and a
16-bit compare of the total length, beside the lane's take and write decision logic. Every seed lost 5 to 8
MHz on clk_core, and seed 3 passed by 0.31 MHz. The worst path of each seed was the write decision into the
ring writer's start, as before the change, with the new gates in it. 884462f registers those checks as word
9 is taken, and the three seeds then span the same range as before the change.

## Not checked

The downlink lane was not routed out of context, and the whole card was not placed and routed with the
change. The top-level testbench, whose N3 gap check would catch a lower-class pick that comes late, was not
run. nextpnr reports only the worst path of each clock.
