# Run pnr-25: the image with the frame start count

This run places and routes the image of commit 16e76db, whose RTL adds the
frame start count of every transmit MAC, its three clk_tx stages and
two-stage synchronizer into each receive port, the stamp in the receive
FIFO (38 bits, one more DP16KD a port) and the matching in class0_excuse.
Synthesis gave 42,812 LUT4, 8,256 CCU2C, 45,502 FF and 163 DP16KD. Seeds 1
to 6 ran side by side with `--placer static`, then seeds 7 to 10 and 11 to
14, all with no allow-fail or allow-unconstrained option, on a machine
shared with the long top-level tests, the netlist simulation and a CI dry
run.

## Figures

Seed 10 meets every clock, reports no hold violation, keeps all 44 listed
crossings under their routed bounds and packs, and it becomes the committed
seed. No other seed of the 14 meets every clock: seeds 2, 3, 5, 7 and 14
route and miss, and the other eight did not finish routing and were
stopped, so the target of one of three other seeds meeting is missed on
this RTL.

| Seed | clk_core | clk_sram | clk_tx | Worst receive clock | Router1 | Result |
|---|---|---|---|---|---|---|
| 1 | | | | | over 2,097 s | not routed, stopped with 170,232 arcs left |
| 2 | 85.16 | 159.52 | 141.56 | 138.64 (n6_rxc[2]) | 2,775 s | clk_core missed |
| 3 | 94.08 | 139.66 | 132.36 | 145.86 (n3_rxc[0]) | 2,451 s | clk_sram missed |
| 4 | | | | | over 2,126 s | not routed, stopped with 213,238 arcs left |
| 5 | 89.79 | 170.33 | 129.30 | 131.30 (n6_rxc[2]) | 4,478 s | clk_core missed |
| 6 | | | | | over 2,178 s | not routed, stopped with 166,641 arcs left |
| 7 | 90.00 | 177.53 | 126.31 | | 1,397 s | clk_core missed (11.11 ns against 11.11) |
| 8 | | | | | over 1,403 s | not routed, stopped with 67,485 arcs left |
| 9 | | | | | over 1,588 s | not routed, stopped with 102,354 arcs left |
| 10 | 92.50 | 163.85 | 127.80 | 138.37 (n6_rxc[2]) | 1,498 s | met, packed |
| 11 | | | | | over 1,760 s | not routed, stopped with 267,876 arcs left |
| 12 | | | | | over 2,380 s | not routed, stopped with 26,715 arcs left |
| 13 | | | | | over 2,402 s | not routed, stopped with 113,822 arcs left |
| 14 | 83.68 | 138.52 | 136.15 | | 2,195 s | clk_core and clk_sram missed |

The required clocks are 90 MHz (clk_core), 150 MHz (clk_sram) and 125 MHz
(clk_tx and the receive clocks). On seeds 2, 5, 7, 10 and 14 the worst clk_core
path is the same one, the register bus decode:

    core.bridge.down_addr -> register decode -> slave and slice acknowledge -> core.bridge.down_req (CE)
    seed 10: 11 logic levels, about 2.5 ns logic and 8.3 ns routing

The bridge's registered address is decoded into a slave select, and the
acknowledge of the selected slave or lane slice returns through a mux to
the bridge's own enable in the same cycle, across the die. Registering the
decode from the bridge's input, whose address holds while its request is
high, takes the decode out of that cycle without changing any access. That
change was written and run in simulation (smoke, qspi_burst, read_budget,
with a check that the registered decode equals that of bus_addr whenever
bus_req is high, seen to fire on a corrupted decode), but it is not part of
the committed RTL, because seed 10 meets without it. Seeds 3 and 14 missed clk_sram in the stream table (its lookup contexts
and its maintenance), the clk_sram weakness of README known issue 2.

The eight new crossings from clk_tx into the receive clocks, bounded at
8 ns, route in 0.79 to 1.89 ns on seed 10, because the last clk_tx stage is
placed by the receive port.

Utilization, seed 10: 70,090 TRELLIS_COMB of 83,640 (83.8 %), 45,367
TRELLIS_FF, 926 TRELLIS_RAMW, 163 DP16KD of 208, 4 MULT18X18D, 188 of 365
I/O, 14 DCCA. The placement of seed 10 is in pnr-25-placement.png.

## Not checked

The stopped seeds were not examined. Which seeds route and meet changes
with small changes of the netlist (README known issue 1).
