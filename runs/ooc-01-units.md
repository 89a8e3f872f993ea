# Run ooc-01: the large units out of context

This run times the four largest units of commit 570105d alone, with
`make ooc` (seed 1), each clock a third above the card's. The full device
takes that margin back in routing across the die, so a unit that meets
these targets alone has room on the card.

## Figures

The routed figures and the targets are given below.

| Unit | Clock | Fmax (MHz) | Target (MHz) | Result | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|---|---|
| stream_table | clk_core | 158.43 | 120 | PASS | 5,527 | 6,942 | 0 |
| stream_table | clk_sram | 187.79 | 200 | FAIL | | | |
| meter_bank | clk_core | 148.04 | 120 | PASS | 2,078 | 2,468 | 34 |
| dl_lane (encapsulator and egress) | clk_core | 134.90 | 120 | PASS | 2,483 | 2,484 | 10 |
| dl_lane | clk_tx | 183.28 | 167 | PASS | | | |
| session_table | clk_core | 136.04 | 120 | PASS | 787 | 1,655 | 33 |

The stream table's SRAM half reaches 25 % above 150 MHz, not the third.
Its worst path runs inside the counter engine, from a held match flag
through five LUTs to a clock enable.

```
clk_sram  counter.match_held -> ... -> counter entry (CE)   5.32 ns  1.29 logic, 4.03 routing
```

## History of the stream table's clk_sram figure

The figure has moved with each change to the table and with placement
alone, as the earlier records and the change notes show.

| Netlist | clk_sram out of context (MHz) |
|---|---|
| cycle-ahead scheduler (pnr-05) | 194.36 to 195.54 |
| with the deselect cycle, six seeds | 175.07 to 188.32, mean 182.5 |
| old scheduler rewritten with the same logic, six seeds | 167.79 to 189.43, mean 181.7 |
| with the lookup resend store (commit 0756e8f) | 177.7 and 186.3 |
| commit 570105d, this run | 187.79 |

A rewrite of the scheduler with unchanged logic moved the figure as much
as the deselect change did, so seed and synthesis noise of about 20 MHz
covers the differences. No netlist of the table has reached 200 MHz.

## Not checked

Only seed 1 was run. The card-level figures of the same commit are in the
place-and-route record that follows.
