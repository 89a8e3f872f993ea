# Run pnr-08: the RTL of commit 570105d on four seeds

This run places and routes the RTL of commit 570105d on seeds 1 to 4 side
by side, with the synthesis script of commit 090f26b, which keeps every
reset synchronizer apart, and the checks of commit 97ff402. It follows
pnr-07, whose two failing paths both began with a reset routed across the
die. Its netlist has 15 more flip-flops than that of pnr-07, and the
table's clk_sram side takes its reset through a local flip-flop.

## Figures

The routed clocks of every seed are given below, with the committed seed
of pnr-07 for comparison.

| Clock | pnr-07 seed 2 | seed 1 | seed 2 | seed 3 | seed 4 | Target (MHz) |
|---|---|---|---|---|---|---|
| clk_core | 83.66 | 87.17 FAIL | 95.28 | 86.80 FAIL | 84.62 FAIL | 90 |
| clk_sram | 139.61 | 172.24 | 175.56 | 174.49 | 169.92 | 150 |
| clk_tx | 130.65 | 157.16 | 157.95 | 163.45 | 158.70 | 125 |
| rx clocks (worst) | 136.74 | 151.52 | 149.79 | 144.05 | 157.70 | 125 |
| Router1 time (s) | 1,193 | 1,226 | 789 | 4,782 | 3,203 | |

Seed 2, the committed seed, meets every clock with no hold violation
reported, `flow/check_pnr.py` and `flow/check_crossings.py` pass (36
crossings, each under its bound) and ecppack packs a 1,198,995-byte
bitstream. Seeds 1, 3 and 4 route and pass hold but miss clk_core, so the release rule of the committed seed and one other is not met on this RTL. Utilization of seed 2: 40,876 TRELLIS_COMB,
27,251 TRELLIS_FF, 115 DP16KD, 4 MULT18X18D, 546 LUT RAM slices, 188 I/O,
14 primary clocks.

```
seed 2  clk_core  lane[0].commit.rst -> lane[0].ingress.stage_fifo (DI)        10.49 ns  2.30 logic, 8.19 routing
seed 2  clk_sram  table_unit.sram_side_rst -> maint.chain_pos[0] (CE)          5.70 ns  0.94 logic, 4.76 routing
seed 2  clk_tx    lane[3].transmit.start_class -> lane[3].transmit.start       6.33 ns  1.65 logic, 4.68 routing
seed 1  clk_core  reset flip-flop (81,77) -> lane[2] ingress -> class0_hold    11.47 ns  2.21 logic, 9.26 routing
seed 3  clk_core  rst_core -> rx port 3 take -> rx_activity[3] -> LED (CE)    11.52 ns  1.29 logic, 10.23 routing
seed 4  clk_core  rst_core -> rx port 3 take -> rx_activity[3] -> LED (CE)    11.82 ns  1.29 logic, 10.52 routing
```

![placement](pnr-08-placement.png)

## Cause of the misses

clk_sram now has 12 % or more to spare on every seed, against 1.4 % in
pnr-05. The clk_core misses of seeds 1, 3 and 4 all begin with rst_core,
whose one synchronizer drives logic over the whole die. On seeds 3 and 4
the path then runs from receive port 3's read strobe through its
combinational activity signal to the LED drivers at the bottom edge, 10.2
to 10.5 ns of routing. On seed 1 it runs into lane 2's class 0 admission.
The activity signal only lights an LED, so it can leave the port from a
flip-flop, and the lanes can take rst_core through a local flip-flop as
the table's clk_sram side does, once it is shown that no port of a lane
takes a transfer in the extra reset cycle.

## Not checked

The netlist smoke test of this netlist is recorded in the README. Hold is
checked only as nextpnr-ecp5 analyses it (Specification section 3.6).
