# Run pnr-05: every clock met with the cycle-ahead table scheduler

This run routes the design of commit 38bf2f2 with the stream table of commit
975cdc0 restored: the scheduler that picks its next burst a cycle ahead, the
queues with heads and flags in flip-flops, and the counter and maintenance
engines reaching the scheduler only from flip-flops. Its RTL, constraints
and synthesis script are identical to the commit that records this run.
Seeds 1 and 2 were started side by side with `--placer static`.

## Figures

The routed clocks of seed 2 are compared with pnr-04 below.

| Clock | pnr-04 seed 1 (MHz) | pnr-05 seed 2 (MHz) | Target (MHz) | Result |
|---|---|---|---|---|
| clk_core | 87.44 | 92.59 | 90 | PASS |
| clk_sram | 125.53 | 152.16 | 150 | PASS |
| clk_tx | 150.60 | 142.25 | 125 | PASS |
| rx clocks (worst) | 151.08 | 143.84 | 125 | PASS |
| qspi_sclk | 197.08 | 187.76 | 50 | PASS |
| osc_25 | 203.50 | 185.22 | 25 | PASS |

nextpnr finished without error, `flow/check_pnr.py` and `flow/check_crossings.py`
passed (36 crossings, each under its bound), and ecppack packed the config
into a 1,190,515-byte compressed bitstream in 3 s. Utilization: 40,268
TRELLIS_COMB, 26,714 TRELLIS_FF, 115 DP16KD, 4 MULT18X18D, 529 LUT RAM
slices. The router took 2,203 s with the machine shared.

![placement](pnr-05-placement.png)

## Margins

```
clk_sram  rst_sram -> maint.next_way -> maint.next_index -> maint.chain_pos[1]   6.57 ns
```

clk_sram passes by 1.4 % and clk_core by 2.9 %. Yosys gave a byte-identical
netlist for identical sources in two runs, and nextpnr gave identical
placement estimates for two netlists of this table, so seed 2 is taken as
the committed seed.

## Not checked

Seed 1 was still in routing, with about 167,000 arcs left after 40 minutes,
when this record was written; seeds 3 and 4 were not run. Hold timing is not
reported by nextpnr-ecp5. The sram_reset test error (README known issues)
was seen with both table versions.
