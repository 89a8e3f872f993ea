# Run pnr-24: the image with wire reports and the lane read mux split

This run places and routes the image of commit 4cf79bb on seeds 1 to 6 side
by side, with `--placer static` and no allow-fail or allow-unconstrained
option. Against pnr-23 (046e7a8) the lane registers take the block compare
out of their read mux (34b5169), and the wire reports take 3 byte times off
instead of 5 (4cf79bb). Synthesis gave 42,600 LUT4, 8,063 CCU2C and 45,054
FF. The run shared the machine with the top-level tests, the lane unit
testbenches, the netlist simulation and the four-state run.

## Figures

Seeds 1 and 6 meet every clock, report no hold violation, keep all 36
listed crossings under their routed bounds, and pack. Seed 1 becomes the
committed seed, because its smallest margin (5.1 % on clk_core) is the
larger of the two. Seeds 2 and 3 routed and missed, and seeds 4 and 5 did
not finish routing and were stopped.

| Seed | clk_core | clk_sram | clk_tx | Worst receive clock | Router1 | Result |
|---|---|---|---|---|---|---|
| 1 | 94.60 | 161.16 | 137.93 | 140.08 (n3_rxc[1]) | 1,822 s | met, packed |
| 2 | 86.21 | 141.06 | 130.72 | 122.29 (n3_rxc[0]) | 3,200 s | clk_core, clk_sram and n3_rxc[0] missed |
| 3 | 95.69 | 144.32 | 109.97 | | 2,938 s | clk_sram and clk_tx missed |
| 4 | | | | | over 3,219 s | not routed, stopped with 58,078 overused wires |
| 5 | | | | | over 3,274 s | not routed, stopped with 193,972 overused wires |
| 6 | 96.17 | 152.95 | 140.27 | 147.34 (n3_rxc[2]) | 1,727 s | met, packed |

The required clocks are 90 MHz (clk_core), 150 MHz (clk_sram) and 125 MHz
(clk_tx and the receive clocks). The critical paths of seed 1 are:

    clk_core | core.g_lane[1].uplink.ingress data_take -> uplink.frame_fifo count_next | 2.38 ns logic, 8.20 ns routing
    clk_sram | core.table_unit.maint.present -> table_unit.maint.next_way            | 1.12 ns logic, 5.09 ns routing
    clk_tx   | core.g_lane[0].uplink.egress.sync_now.stable -> now_us conversion      | 2.19 ns logic, 5.05 ns routing

The lane register read mux, the worst clk_core path of seeds 1 to 3 in
pnr-23, is no longer the worst path of seed 1.

| Seed | pnr-22 (83a4302) | pnr-23 (046e7a8) | pnr-24 (4cf79bb) |
|---|---|---|---|
| 1 | not routed | clk_core 83.24 | met, 94.60 / 161.16 / 137.93 |
| 2 | not routed | clk_core 88.43 | clk_core 86.21, clk_sram 141.06 |
| 3 | met, 96.85 / 177.62 / 145.86 | clk_sram 129.43 | clk_sram 144.32, clk_tx 109.97 |
| 4 | met, 93.88 / 167.73 / 148.96 | not routed | not routed |

Utilization, seed 1: 69,258 TRELLIS_COMB of 83,640 (82.8 %), 44,919
TRELLIS_FF, 918 TRELLIS_RAMW, 155 DP16KD of 208, 4 MULT18X18D, 188 of 365
I/O, 14 DCCA. The placement of seed 1 is in pnr-24-placement.png.

## Not checked

Seeds 2 and 3 missed on paths that were not examined further. Which seeds
route and meet still changes with small changes of the netlist (README
known issue 1).
