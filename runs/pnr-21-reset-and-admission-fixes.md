# Run pnr-21: the image with the reset, table clear, meter read and class 0 fixes

This run places and routes the whole image of commit 27d0c95 on seeds 1 to 4
side by side with `make pnr SEED=n`, `--placer static` and no allow-fail or
allow-unconstrained option. Against pnr-20 (ec9a089) the receive MAC leaves
reset waiting for RX_DV low and counts RX_ER before the SFD, the register bus
master and bus stages, the table link and the egress reset take their far
resets through synchronizers, the RESET_REQUEST read-back is registered, the
table clear survives a clk_sram reset, the meters answer host reads from
stage 3, and both class 0 admissions keep the spans of admitted class 0
frames and a lane behind its receive FIFO holds the lower classes. The run
shared the machine with the long top-level set (six jobs).

## Figures

Seeds 1 and 2 meet every clock, report no hold violation, keep all 36 listed
crossings under their routed bounds, and pack. Seed 3 misses clk_core and
seed 4 misses clk_sram. Seed 2 becomes the committed seed, which CI places,
routes and packs.

| Seed | clk_core | clk_sram | clk_tx | Worst receive clock | Router1 | Result |
|---|---|---|---|---|---|---|
| 1 | 99.94 | 163.93 | 138.99 | 151.79 (n3_rxc[2]) | 1,209 s | met, packed |
| 2 | 100.33 | 167.08 | 141.70 | 148.70 (n6_rxc[0]) | 803 s | met, packed |
| 3 | 88.53 | 164.96 | 145.79 | 153.21 | 675 s | clk_core missed |
| 4 | 100.62 | 134.63 | 139.47 | 147.06 | 740 s | clk_sram missed |

The required clocks are 90 MHz (clk_core), 150 MHz (clk_sram) and 125 MHz
(clk_tx and the receive clocks). The critical paths are given below.

    seed 2 clk_core | core.g_lane[1].uplink.ingress.cls -> uplink.ingress.start, through a carry chain | 2.21 ns logic, 7.75 ns routing
    seed 2 clk_sram | core.table_unit.command_cross.dst_rst -> core.table_unit.lookup.response_data LSR | 1.22 ns logic, 4.76 ns routing
    seed 2 clk_tx   | core.g_lane[1].uplink.egress.transmit.lower_free -> transmit.lower_report | 1.65 ns logic, 5.40 ns routing
    seed 3 clk_core | core.g_lane[1].downlink.egress.reset_core.stable -> downlink.commit.cnt_reason CE | 1.65 ns logic, 9.64 ns routing
    seed 4 clk_sram | core.table_unit.command_cross.dst_rst -> core.table_unit.lookup.response_data LSR | 1.22 ns logic, 6.21 ns routing

Seed 3 misses on the clk_core half of the egress reset, which is now a
synchronizer in the egress and reaches the lane commit's enables across the
lane. A registered copy beside the commit would take that route out of the
cycle. Seed 4 misses on the clk_sram half of the table link reset, which the
lookup uses in the synchronous clear of its response word. The same path is
the worst clk_sram path of seed 2, with 1.45 ns less routing. Neither was
changed, because two seeds meet.

Utilization, seed 2: 68,253 TRELLIS_COMB of 83,640 (81 %), 43,987
TRELLIS_FF, 918 TRELLIS_RAMW, 155 DP16KD of 208, 4 MULT18X18D, 188 of 365
I/O, 14 DCCA. Synthesis gave 42,837 LUT4, 7,561 CCU2C and 44,122 FF
(`make usage`). The placement of seed 2 is in pnr-21-placement.png.

## Intermediate tree

Before the class 0 and meter changes were merged, the tree of 9091653 (the
receive MAC and the first reset mends on top of ec9a089) was placed and
routed on seeds 3 and 4. Both met every clock with all crossings bounded:
seed 3 clk_core 99.13, clk_sram 162.13 and clk_tx 139.51 MHz, seed 4 92.06,
172.59 and 146.24 MHz. Synthesis of that tree gave 41,458 LUT4 and 42,298 FF, so the
class 0 excuse cells, the receive lag, the table clear and the meter read
path added 1,379 LUT4 and 1,824 FF.

## Not checked

Only the committed seed is placed again by CI. Hold is checked as nextpnr
reports it (Specification section 3.6). No placement regions were given to
the placer.
