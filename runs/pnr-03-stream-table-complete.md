# Run pnr-03: card with the complete stream table

This run takes the stream table as its unit tests first passed in full, with
the maintenance engine, the counter engine and its own registered dual-clock
FIFOs, plus every change of pnr-02. Seeds 1 and 2 were started side by side
with `--placer static`. Seed 1 was stopped in routing after 30 minutes, when
the design it routed had already been superseded. Seed 2 is recorded.

## Figures

The routed clocks of seed 2 are compared with pnr-02 below.

| Clock | pnr-02 (MHz) | pnr-03 seed 2 (MHz) | Target (MHz) | Result |
|---|---|---|---|---|
| clk_core | 91.37 | 91.62 | 90 | PASS |
| clk_sram | 106.48 | 130.50 | 150 | FAIL |
| clk_tx | 150.72 | 132.38 | 125 | PASS |
| rx clocks (worst) | 152.39 | 157.51 | 125 | PASS |
| qspi_sclk | 210.93 | 193.99 | 50 | PASS |
| osc_25 | 209.82 | 194.10 | 25 | PASS |

Utilization: 39,540 TRELLIS_COMB, 25,127 TRELLIS_FF, 115 DP16KD, 4
MULT18X18D, 529 LUT RAM slices. The router took 632 s. All 36 listed clock
crossings were found and met their bounds (flow/crossings.tsv).

![placement](pnr-03-placement.png)

## Causes

```
clk_core  master.bus_addr -> meters.host_busy -> lane[1].ingress room limit
          -> lane[0].regs.read_value -> master.bus_rdata            10.91 ns
clk_sram  sched.maint_write_last -> counter request queue head -> sched.start_write
          -> sched.maint_pop -> lookup queue -> sched.cmd_addr       7.66 ns
```

clk_core passed by 1.8 % only, on a register-bus read that crosses the die
from the master through every slave's decode and back. clk_sram is still set
by the scheduler deciding and issuing a command in one cycle from the heads
of four queues.

## Fixes that followed

The core now registers every register-bus access on its way in and its read
data on its way out. The scheduler picks its next burst a cycle ahead into a
one-hot grant register, every queue keeps its head and flags in flip-flops,
and the counter and maintenance engines present their requests from
flip-flops; out of context this took clk_sram from 135 to about 165 MHz.
