# Run pnr-20: the image with the egress, uplink hold and table fixes

This run places and routes the whole image of commit ec9a089 on seeds 1 to 4
side by side, with `make seeds` on a clean clone and no allow-fail or
allow-unconstrained option. Against pnr-17 (a5cd33f) the RTL loads class
heads by priority, carries the transmit reports through a crossing that
survives a reset of either side, registers the uplink reply request, picks a
lower-class frame only when the MAC can start it, holds N6 provisionally for
short G-PDUs, and keeps stream command status across clk_core and clk_sram
resets. The run shared the machine with two testbench builds, a CI run and
three other place-and-route jobs.

## Figures

Seeds 3 (the committed seed) and 4 meet every clock, report no hold
violation, keep all 36 listed crossings under their routed bounds, and pack.
Seeds 1 and 2 did not route. They were stopped after 2,247 s and 2,571 s of
router1, with 230,720 and 107,887 overused wires and no fall over the last
several thousand iterations, so that the CI run of the same tree could have
the machine.

| Seed | clk_core | clk_sram | clk_tx | Worst receive clock | Router1 | Result |
|---|---|---|---|---|---|---|
| 1 | | | | | stopped at 2,247 s | not routed |
| 2 | | | | | stopped at 2,571 s | not routed |
| 3 | 103.07 | 153.14 | 132.52 | 154.56 (n6_rxc[2]) | 1,520 s | met, packed |
| 4 | 98.74 | 150.29 | 140.25 | 152.58 (n6_rxc[2]) | 2,471 s | met, packed |

The required clocks are 90 MHz (clk_core), 150 MHz (clk_sram) and 125 MHz
(clk_tx and the receive clocks). The critical paths of seed 3 are given
below.

    clk_core | core.sessions.slot_TRELLIS_FF_Q_1.Q -> core.sessions.session_lower.0.7.ADB5 | 2.01 ns logic, 7.69 ns routing
    clk_sram | core.table_unit.quiesce_in.stable_TRELLIS_FF_DI.Q -> core.table_unit.maint.count_dropped_TRELLIS_FF_Q_30.CE | 1.12 ns logic, 5.41 ns routing
    clk_tx   | core.g_lane[0].downlink.egress.transmit.word_done (release count) | 2.02 ns logic, 5.52 ns routing

On seed 4 clk_sram passes by 0.28 MHz, on the same path from the
synchronized quiesce request to the enable of the maintenance engine's
dropped-command counter, which the fix of the command status added. That
enable should take a registered copy of the request. On seed 4 clk_core is
set by lane 1's counter slot into its counter RAM's read word, and clk_tx by
the descriptor RAM's output into the frame length.

Utilization, seed 3: 65,161 TRELLIS_COMB of 83,640 (77 %), 42,139
TRELLIS_FF, 918 TRELLIS_RAMW, 155 DP16KD of 208, 4 MULT18X18D, 188 of 365
I/O, 14 DCCA. The placement of seed 3 is in pnr-20-placement.png.

## Not checked

Seeds 1 and 2 give no figure. The floorplan regions tried beside this run
were not applied here. The CI run of the same tree packs seed 3 again.
