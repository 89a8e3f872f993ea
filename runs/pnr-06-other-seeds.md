# Run pnr-06: the other seeds and a faster router

This run places and routes the design of commit 9e9aac4 (the RTL of
pnr-05) on seeds 1, 3 and 4 with `--placer static` and the default
router, side by side, and seed 2 once more with `--router router2`, to
learn whether the release rule of the committed seed plus one other holds
and whether router2 can shorten the hour that CI spends routing. The
checks are those of commit 97ff402, which also judge hold.

## Figures

The routed clocks of seed 3 are compared with the committed seed below.

| Clock | pnr-05 seed 2 (MHz) | pnr-06 seed 3 (MHz) | Target (MHz) | Result |
|---|---|---|---|---|
| clk_core | 92.59 | 93.31 | 90 | PASS |
| clk_sram | 152.16 | 167.20 | 150 | PASS |
| clk_tx | 142.25 | 150.69 | 125 | PASS |
| rx clocks (worst) | 143.84 | 143.16 | 125 | PASS |
| qspi_sclk | 187.76 | 184.09 | 50 | PASS |
| osc_25 | 185.22 | 200.80 | 25 | PASS |

Seed 3 routed in 1,679 s. nextpnr reported no hold violation,
`flow/check_pnr.py` and `flow/check_crossings.py` passed (36 crossings,
each under its bound) and ecppack packed the config. Utilization is that
of pnr-05: 40,268 TRELLIS_COMB, 26,714 TRELLIS_FF, 115 DP16KD,
4 MULT18X18D, 188 I/O, 14 DCCA.

```
clk_core  core.bus_addr -> lane[1].regs.read_value (CE)         10.72 ns  2.19 logic, 8.52 routing
clk_sram  table_unit.maint.match -> maint.group_word[2]          5.98 ns  1.29 logic, 4.69 routing
clk_tx    g_tx[4].slice.out_data -> g_tx[4].mac.tx_last          6.64 ns  1.48 logic, 5.16 routing
```

![placement](pnr-06-placement.png)

## Seeds 1 and 4

Seeds 1 and 4 placed normally but router1 did not converge. They were
stopped after 67 and 71 minutes of routing with 150,638 and 101,261 arcs
still overused, falling by only a few hundred a minute, as seed 1 of pnr-05
had done. Their placements spread the stream table along the SRAM pins at
the top edge much as seeds 2 and 3 do, so the cause is not yet known.

```
seed 1  Info:  79000 |  22743  56256 |  334  666 |  150638 |  51.07  4033.69
seed 4  Info: 171000 |  42761 128075 |  410  590 |  101261 | 141.48  4261.27
```

## Router2

Seed 2 with `--router router2` routed in 222 s instead of the 2,203 s of
router1, from the same placement, but lost timing: clk_core 65.59 MHz,
clk_sram 129.17 MHz and clk_tx 99.17 MHz, all failing. Adding
`--tmg-ripup` left 80 to 300 arcs failing timing after 260 iterations and
the run was stopped after 22 minutes. Router2 is therefore not used, and
CI keeps router1.

## Not checked

Hold is checked only as nextpnr-ecp5 analyses it (README known issues).
These runs are of the RTL before the stream table changes that follow
them, so the release figures must come from a rerun on the final tree.
