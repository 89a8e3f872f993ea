# Run pnr-04: card at commit 38bf2f2

This run routes the tree as it stands for the record of this release of the
work: the downlink lanes with the class 0 wire-time handshake, cut frames
metered and configuration kept over a clk_core reset, the register-bus
bridge in the core, and the stream table of pnr-03 (the scheduler rework of
commit f9ddf96 backed out). Seeds 1 and 2 were started side by side from a
clean export of the commit with `--placer static`; seed 1 is recorded.

## Figures

The routed clocks of seed 1 are compared with pnr-03 below.

| Clock | pnr-03 seed 2 (MHz) | pnr-04 seed 1 (MHz) | Target (MHz) | Result |
|---|---|---|---|---|
| clk_core | 91.62 | 87.44 | 90 | FAIL |
| clk_sram | 130.50 | 125.53 | 150 | FAIL |
| clk_tx | 132.38 | 150.60 | 125 | PASS |
| rx clocks (worst) | 157.51 | 151.08 | 125 | PASS |
| qspi_sclk | 193.99 | 197.08 | 50 | PASS |
| osc_25 | 194.10 | 203.50 | 25 | PASS |

Utilization: 40,359 TRELLIS_COMB, 25,632 TRELLIS_FF, 115 DP16KD, 4
MULT18X18D, 529 LUT RAM slices, 188 I/O, 14 primary clocks. The router took
654 s. All 36 listed clock crossings were found within their bounds.

![placement](pnr-04-placement.png)

## Causes

```
clk_core  lane[0].commit.rst -> g_rx[3].port.fifo.rd_rst -> lane[3].ingress.pcp
          -> lane[3].regs.read_value -> lane[3].ingress.tag_fifo -> lane[3].class0_hold   11.44 ns
clk_sram  sched.maint_write_last -> sched.start_write -> sched.counter_pop
          -> lookup queue head -> sched.cmd_addr                                          7.97 ns
```

clk_core now fails on a path that starts at a reset flip-flop of one lane and
runs through another lane's ingress into the new class 0 hold logic: the
lanes' synchronous resets are used as data in wide logic, and the wire-time
handshake added depth to the class 0 decision. clk_sram is set by the same
one-cycle scheduler decision as in pnr-03.

## Next

Register the class 0 hold decision and keep the reset nets out of data
logic in the lanes. For clk_sram, the scheduler that decides a cycle ahead
(commit 975cdc0, 194 to 196 MHz out of context) should be restored: it was
backed out for an error in the sram_reset test that the same test later
showed with this table too (see the README's known issues).

## Not checked

Seed 2 was not finished when this record was written. Hold timing is not
reported by nextpnr-ecp5.
