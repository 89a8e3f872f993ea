# Run pnr-02: registered receive FIFO output and transmit register slices

This run repeats pnr-01 with the two fixes it called for: a two-word output
register between each receive FIFO and its lane, and a register slice between
each lane and its transmit MAC. The stream table was taken as it stood during
its own timing work. Seed 1, `--placer static`.

## Figures

Yosys took about 4.5 min. nextpnr took 48 min, 37 min of it in the router
(2,240 s, against 13 min in pnr-01), with every other helper run sharing the
machine.

The routed clocks are compared with pnr-01 below.

| Clock | pnr-01 (MHz) | pnr-02 (MHz) | Target (MHz) | Result |
|---|---|---|---|---|
| clk_core | 82.13 | 91.37 | 90 | PASS |
| clk_sram | 100.04 | 106.48 | 150 | FAIL |
| clk_tx | 122.34 | 150.72 | 125 | PASS |
| rx clocks (worst) | 146.93 | 152.39 | 125 | PASS |
| qspi_sclk | 195.43 | 210.93 | 50 | PASS |

Utilization: 39,118 TRELLIS_COMB, 24,968 TRELLIS_FF, 115 DP16KD, 4
MULT18X18D, 509 LUT RAM slices. Every path between two clocks stayed under
the faster clock's period.

![placement](pnr-02-placement.png)

The picture shows the placed cells by unit: stream table red (top, along the
SRAM banks), meters orange (right), sessions brown, lanes 0 to 3 blue, light
blue, cyan and purple, receive MACs and FIFOs green, transmit MACs light
green, other top-level logic grey.

## Remaining cause

```
clk_sram  table_unit.maint.table_ready -> maint.hash_done -> quiesce_in -> sched.start_write
          -> counter.state ... 9.39 ns (2.39 logic, 7.00 routing)
```

The scheduler's write start depends in one cycle on the maintenance engine's
state, the quiesce input and the counter engine's state. clk_core passes with
only 1.4 % margin, which a full device can take back.

## Next

The stream table's scheduler decision is registered and the counter engine's
state is kept out of it. The run after that takes the table as its own
out-of-context timing leaves it.
