# Run pnr-22: the image with synchronized meter and session resets

This run places and routes the whole image of commit 83a4302 on seeds 1 to 4
side by side with `make seeds`, `--placer static` and no allow-fail or
allow-unconstrained option. Against pnr-21 (27d0c95) the meters and the
sessions take rst_core through synchronizers of their own, synthesis keeps
every synchronizer flip-flop as a cell of its own, and the table lookup's
response word no longer takes the link reset into its load enable. The run
shared the machine with the long top-level set, the netlist simulation, the
start-up run and unit testbenches (load 8 to 18 on 15 cores).

## Figures

Seeds 3 and 4 meet every clock, report no hold violation, keep all 36 listed
crossings under their routed bounds, and pack. Seeds 1 and 2 did not finish
routing and were stopped: seed 1 after 4,516 s of router1 (93 minutes in
all) with 55,215 overused wires, its last thousand iterations taking 588 s,
and seed 2 after 3,823 s (81 minutes) with 189,959. Seed 4 becomes the committed seed,
which CI places, routes and packs, because it routed fastest of the seeds
that meet.

| Seed | clk_core | clk_sram | clk_tx | Worst receive clock | Router1 | Result |
|---|---|---|---|---|---|---|
| 1 | | | | | over 4,516 s | not routed, stopped with 55,215 overused wires |
| 2 | | | | | over 3,823 s | not routed, stopped with 189,959 overused wires |
| 3 | 96.85 | 177.62 | 145.86 | 141.86 (n6_rxc[1]) | 2,719 s | met, packed |
| 4 | 93.88 | 167.73 | 148.96 | 155.50 (n3_rxc[3]) | 1,109 s | met, packed |

The required clocks are 90 MHz (clk_core), 150 MHz (clk_sram) and 125 MHz
(clk_tx and the receive clocks). The critical paths of the two seeds that
meet are given below.

    seed 4 clk_core | core.bridge.down_addr -> core.sessions.shadow_session[4] CE | 2.20 ns logic, 8.46 ns routing
    seed 4 clk_sram | core.table_unit.return_index -> core.table_unit.lookup.high_equal CE | 1.12 ns logic, 4.85 ns routing
    seed 4 clk_tx   | core.g_lane[1].downlink.egress.transmit.prefetch_read -> g_tx[5].slice.out_data | 1.48 ns logic, 5.24 ns routing
    seed 3 clk_core | core.g_lane[2].uplink.ingress.cls -> uplink.class0_done chain | 2.22 ns logic, 8.09 ns routing
    seed 3 clk_sram | core.table_unit.return_index -> core.table_unit.maint.clear_addr CE | 1.30 ns logic, 4.33 ns routing
    seed 3 clk_tx   | core.g_lane[1].uplink.egress.transmit.lower_free -> transmit.skip_start | 1.48 ns logic, 5.38 ns routing

Against pnr-21, seed 4's clk_sram rose from 134.63 to 167.73 MHz, since the
link reset no longer reaches the response word, and seed 3's clk_core rose
from 88.53 to 96.85 MHz on another placement, in which the egress reset's
route is no longer the worst path. The clk_core margin of seed 4 is 4.3 %, and its worst path
is the register bus's address fanout into the session shadow across the die.
Seeds 1 and 2 met in pnr-21 and did not route here, so at 81 % of its logic
cells the image is close to what the router completes, and which seeds route
changes with small changes of the netlist (README known issue 1).

| Seed | pnr-21 (27d0c95) | pnr-22 (83a4302) |
|---|---|---|
| 1 | met, 99.94 / 163.93 / 138.99 | not routed |
| 2 | met, 100.33 / 167.08 / 141.70 | not routed |
| 3 | clk_core 88.53 | met, 96.85 / 177.62 / 145.86 |
| 4 | clk_sram 134.63 | met, 93.88 / 167.73 / 148.96 |

Utilization, seed 4: 68,289 TRELLIS_COMB of 83,640 (81 %), 43,991
TRELLIS_FF, 918 TRELLIS_RAMW, 155 DP16KD of 208, 4 MULT18X18D, 188 of 365
I/O, 14 DCCA. Synthesis gave 42,869 LUT4, 7,563 CCU2C and 44,126 FF, so
the reset copies and the kept synchronizers added 32 LUT4 and 4 FF to
pnr-21. The placement of seed 4 is in pnr-22-placement.png.

## Units out of context

The two units whose RTL changed were placed and routed alone with
`make ooc OOC_UNITS="meter_bank session_table"` at 120 MHz, a third above
clk_core. Both meet.

    meter_bank     clk_core      133.01 MHz (target 120 MHz)
    session_table  clk_core      138.45 MHz (target 120 MHz)

The meter bank gave 126.52 MHz on 00b9028 (ooc-05).

## Not checked

Only the committed seed is placed again by CI. Hold is checked as nextpnr
reports it (Specification section 3.6). No placement regions were given to
the placer.
