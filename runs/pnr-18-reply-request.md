# Run pnr-18: the registered reply request on seeds 1, 3 and 4

This run places and routes commit e171478, in which the uplink's reply
request waits one cycle in a register before its queue and no lane queue
gates its write with the queue's full flag. Against pnr-17 nothing else
changed. Synthesis gives 41,042 LUT4, 6,889 CCU2C, 918 TRELLIS_DPR16X4,
155 DP16KD and 42,203 flip-flops (98 LUT4 fewer and 627 flip-flops more,
the held requests of the four lanes).

## Figures

The routed clocks of each seed are given below, with pnr-17 for
comparison.

| Clock | Target (MHz) | seed 4, pnr-17 | seed 4 | seed 3, pnr-17 | seed 3 | seed 1 |
|---|---|---|---|---|---|---|
| clk_core | 90 | 80.96 FAIL | 94.44 | 99.89 | 96.72 | 97.95 |
| clk_sram | 150 | 158.68 | 180.18 | 160.23 | 163.05 | 167.36 |
| clk_tx | 125 | 151.29 | 141.08 | 142.37 | 141.62 | 137.16 |
| receive clocks, worst | 125 | 137.91 | 136.82 (n6_rxc[2]) | 153.23 | 145.96 (n6_rxc[2]) | 157.06 (n6_rxc[0]) |
| qspi_sclk | 50 | 150.31 | 143.78 | 159.97 | 140.86 | 154.54 |
| Router1 | | 2,376 s | 4,347 s | 1,040 s | 4,856 s | 5,981 s |
| Result | | fails clk_core | pass | pass | pass | pass |

Seeds 1, 3 and 4 meet every clock with no hold violation reported and all
36 listed crossings under their bounds, and their configurations were
written. None was packed. Utilization is the same on every seed: 64,712
TRELLIS_COMB of 83,640 (77 %), 42,068 TRELLIS_FF, 918 TRELLIS_RAMW, 155
DP16KD, 4 MULT18X18D, 188 I/O, 14 DCCA. The three seeds ran side by side
with a load average of 22 to 25 on the 15 cores, and routing took two to
five times as long as on pnr-17.

```
seed 4  clk_core  register bus slice down_addr (77,57) -> downlink 1 regs decode (71,80) -> (36,83)
                  -> downlink 1 regs config_value (33,81), 10.59 ns: 2.19 logic, 8.39 routing
seed 3  clk_core  regbus master bus_addr (65,66) -> meter tap decode (105,77) -> bridge ack (65,67)
                  -> bus_addr (79,83), 10.34 ns: 1.48 logic, 8.86 routing
seed 1  clk_core  bridge down_addr (67,60) -> sessions and register decode -> bridge down_req (71,68)
                  10.21 ns: 2.19 logic, 8.01 routing
```

![placement](pnr-18-placement.png)

The picture shows seed 4.

## Cause and fix

On pnr-17 seed 4 the frame decision of uplink 3 (44,31) drove the write
enable of the reply request queue, a LUT placed beside the queue's LUT RAM
at (95,25), and the queue's count came back from there to its empty flag
at (32,35) in the same cycle. The end cell of that path carries a frame
queue's name, but its output drives the request queue's read enable. The
queue is placed beside the N3 egress, which takes the reply words, and in
every lane of every pnr-17 seed it lay 14 to 65 columns from the lane's
commit. Seed 1's worst path had the same shape in the downlink's stage
queue, from the receive word to the write LUT beside the queue's RAM and
back to its flags.

The request is now held in a register whose output is the queue's write
enable, and no queue gates its write with full, so the write enable is a
flip-flop or the push itself and no LUT sits beside the RAM. In seed 4 the
held requests sit beside their queues, 25 to 46 columns from the commits,
and no worst path touches a lane queue. The worst clk_core paths of the
three seeds run through the register bus, from its address into a lane's
register decode, the sessions' decode and the meters' tap. Against pnr-17
clk_core gains 13.5 MHz on seed 4 and loses 3.2 MHz on seed 3 and 3.1 MHz
on seed 1. Those two losses are on register bus paths, which the change
does not touch, and every seed places differently once the netlist
changes (pnr-17).

Copies of both lanes' unit testbenches, with a trace of every word taken,
request, drop, descriptor, reply word and transmitted byte and its cycle
added, were run on commit bf70164 and on commit e171478. The two traces are the
same line for line (298,969 events on the uplink, 631,680 on the
downlink), so the change moves no cycle of either lane.

## Not checked

Only the worst path of each clock is reported. Seed 2 was not run. Pin
timing is budgeted only (Specification section 12).
