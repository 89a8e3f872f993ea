# Run pnr-01: first place and route of the whole card

The first routed image of the card (upf_top with the stream table, meters,
sessions and four downlink lanes, uplink held idle) was synthesized with
`synth_ecp5 -nowidelut` and placed with `--placer static`, seed 1. It missed
three clocks and was kept as the baseline for the fixes that follow.

## Figures

Yosys took 4 min 23 s. nextpnr took 24 min (placement 11 min, routing 13 min).

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 38,600 | 83,640 |
| TRELLIS_FF | 23,901 | 83,640 |
| DP16KD | 115 | 208 |
| MULT18X18D | 4 | 156 |
| EHXPLLL | 2 | 4 |
| TRELLIS_IO | 188 | 365 |
| IOLOGIC / SIOLOGIC | 88 / 64 | 224 / 141 |
| DCCA (primary clocks) | 14 | 56 |

The routed clocks are given below.

| Clock | Fmax (MHz) | Target (MHz) | Result |
|---|---|---|---|
| clk_core | 82.13 | 90 | FAIL |
| clk_sram | 100.04 | 150 | FAIL |
| clk_tx | 122.34 | 125 | FAIL |
| n6_rxc[0..3] | 146.93 to 173.52 | 125 | PASS |
| n3_rxc[0..3] | 166.64 to 180.31 | 125 | PASS |
| qspi_sclk | 195.43 | 50 | PASS |
| osc_25 | 265.96 | 25 | PASS |

Every path between two clocks was shorter than the faster clock's period
(longest 5.53 ns, osc_25 to n3_rxc[3], against 8.00 ns).

## Causes

```
clk_core  clk-to-q 4.26  g_rx[3].port.fifo.memory.0.0.DOB15 -> port counters adder ... 12.18 ns
clk_sram  table_unit.maint.write_addr -> sched.maint_queue -> maint.next_slot -> chain_pos CE, 10.00 ns (7.98 routing)
clk_tx    g_downlink[0].lane.transmit.prefetch (LUT RAM) -> byte mux -> MAC FCS, 8.17 ns (6.34 routing)
```

clk_core: the receive FIFO's block RAM output, unregistered (4.26 ns
clock-to-out), fed the lane and the port counters' adder directly.
clk_sram: the maintenance engine's chain search decides the next slot, the
write address and the chain position in one cycle. clk_tx: the byte stream
crossed from a lane near the centre of the die to its MAC at the pins and
into the FCS update in one cycle.

## Fixes for the next run

The receive FIFO now has a two-word output register in flip-flops, and its
read enable no longer depends on the lane's ready. A register slice with a
skid entry sits between every lane and its transmit MAC. The maintenance
engine's chain step is being split by the stream table's own timing work.

## Not checked

No placement picture was kept for this run: the flow wrote only nextpnr's SVG
(36 MB). It now writes the routed netlist and draws `placement.png` from it.
Hold timing is not reported by nextpnr-ecp5 and was not checked. The clock
clk_sram_ph drives only the ODDR of sram_clk and has no timed path.
