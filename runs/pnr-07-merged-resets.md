# Run pnr-07: merged reset synchronizers miss both fast clocks

This run places and routes commit abcf681 (the SRAM deselect cycle, the
quad-SPI late-word fix and the register slices in front of the table and
the lanes) on seeds 1 to 4 side by side, with the checks of commit
97ff402. It failed on the committed seed, and the cause was found in the
report.

## Figures

The routed clocks of seed 2 are compared with pnr-05 below.

| Clock | pnr-05 seed 2 (MHz) | pnr-07 seed 2 (MHz) | Target (MHz) | Result |
|---|---|---|---|---|
| clk_core | 92.59 | 83.66 | 90 | FAIL |
| clk_sram | 152.16 | 139.61 | 150 | FAIL |
| clk_tx | 142.25 | 130.65 | 125 | PASS |
| rx clocks (worst) | 143.84 | 136.74 | 125 | PASS |

Seed 2 routed in 1,193 s with no hold violation reported. Seeds 1, 3 and 4
still had 159,120, 80,768 and 135,549 arcs overused after 42 minutes of
routing and were stopped once the cause below was known. Utilization:
40,388 TRELLIS_COMB, 27,156 TRELLIS_FF, 115 DP16KD, 4 MULT18X18D, 188 I/O.

![placement](pnr-07-placement.png)

## Cause and fix

Both failing paths begin with a reset that crosses the die.

```
clk_core  lane[0].commit.egress_rst -> net lane[0].egress_rst_core (107,21) -> (50,80)   5.14 ns routing
          ... 6 LUTs in lane 1 ... lane[1].commit.cnt_reason (CE)                        11.95 ns
clk_sram  core.rst_sram -> net rst_sram (58,56) -> (75,5)                                 3.52 ns routing
          ... 4 LUTs ... table_unit.maint.chain_pos[1] (CE)                               7.16 ns
```

Each lane synchronizes its own egress reset from rst_core and rst_tx, and
Yosys merged the four identical synchronizers into one, whose output then
fed all four lanes from lane 0's corner. Commit 090f26b marks every
reset_sync stage keep after reading, so each lane keeps its own. rst_sram
reaches both halves of the table, so its synchronizer sits between them;
commit e5a7c23 gives the clk_sram side its own flip-flop, set
asynchronously and placed among that logic.

## Not checked

Seeds 1, 3 and 4 did not finish. Out of context, the deselect change
moved stream_table's clk_sram figure from 192.7 to 182.5 MHz on average
over six seeds, and a rewrite of the old scheduler with the same logic
moved it as much, so that change is not taken as a cause here.
