# Run pnr-09: a registered activity strobe, and seed 4 as the committed seed

This run places and routes commit 8d8e395, the RTL of pnr-08 with each
receive port's LED activity strobe taken from a flip-flop, on seeds 1 to 4
side by side with the checks of commit 97ff402. On pnr-08 the worst
clk_core path of seeds 3 and 4 ran from receive port 3's read strobe
through that combinational strobe to the LED drivers at the bottom edge.

## Figures

The routed clocks of every seed are given below, with seed 2 of pnr-08.

| Clock | pnr-08 seed 2 | seed 1 | seed 2 | seed 3 | seed 4 | Target (MHz) |
|---|---|---|---|---|---|---|
| clk_core | 95.28 | 87.95 FAIL | 88.81 FAIL | not routed | 97.32 | 90 |
| clk_sram | 175.56 | 157.68 | 160.49 |  | 178.92 | 150 |
| clk_tx | 157.95 | 152.07 | 136.31 |  | 151.91 | 125 |
| rx clocks (worst) | 149.79 | 125.49 | 147.84 |  | 136.24 | 125 |
| Router1 time (s) | 789 | 1,174 | 1,069 | stopped at 1,813 | 607 | |

Seed 4 meets every clock with no hold violation reported,
`flow/check_pnr.py` and `flow/check_crossings.py` pass (36 crossings, each
under its bound) and ecppack packs a 1,197,316-byte bitstream, so seed 4
becomes the committed seed. Seed 3 was stopped after 1,813 s of routing with 23,754 arcs still overused, falling by only a few hundred in the last ten minutes, so it is reported as not routed. Utilization of seed 4: 40,921
TRELLIS_COMB, 27,251 TRELLIS_FF, 115 DP16KD, 4 MULT18X18D, 546 LUT RAM
slices, 188 I/O, 14 primary clocks.

```
seed 4  clk_core  core.bus_addr -> meters.shadow_tc (CE)                    10.27 ns  2.19 logic, 8.08 routing
seed 4  clk_sram  table_unit.quiesce_in -> maint.count_forwarded (CE)        5.59 ns  0.94 logic, 4.65 routing
seed 4  clk_tx    lane[1].sync_now.stable -> lane[1].sync_now (DI)            6.58 ns  1.84 logic, 4.75 routing
seed 1  clk_core  rx port 7 fifo.rd_rst -> rx port 1 monitor.loss_event       11.37 ns  2.09 logic, 9.28 routing
seed 2  clk_core  rst_core -> rx port 1 monitor.loss_event                    11.26 ns  2.20 logic, 9.06 routing
```

![placement](pnr-09-placement.png)

## Cause of the misses

No failing path runs to the LEDs any more. Seeds 1 and 2 now miss
clk_core by 2 to 3 % on paths that again start at rst_core, or at a
receive FIFO's reset derived from it, and end in a receive port's clock
monitor on the other side of the die. The same reset reaches every lane,
port and unit in clk_core from one synchronizer, so the worst path moves
from one of its loads to another with the seed. Local reset flip-flops
for the lanes and receive ports, as the table's clk_sram side has, are the
next fix.

## Not checked

Seed 3 did not finish. The netlist smoke test ran on the netlist of
pnr-08 (commit 570105d), which differs from this one only in the activity
flip-flops, and failed (README known issues). Hold is checked
only as nextpnr-ecp5 analyses it (Specification section 3.6).
