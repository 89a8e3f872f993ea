# Run pnr-23: the image with class 0 excuses from wire reports

This run placed and routed the image of commit 046e7a8 on seeds 1 to 4 side
by side, with `--placer static` and no allow-fail or allow-unconstrained
option. Against pnr-22 (83a4302) the transmitter reports every frame it
starts, and each lane keeps the last four reports for the class 0 excuse in
place of the predicted spans. Synthesis gave 42,815 LUT4 and 8,060 CCU2C
(42,869 and 7,563 in pnr-22). The run shared the machine with the long
top-level set and the unit testbenches. No seed met every clock, so this
netlist was not signed off.

| Seed | clk_core | clk_sram | clk_tx | Worst receive clock | Router1 | Result |
|---|---|---|---|---|---|---|
| 1 | 83.24 | 163.29 | 135.70 | 133.00 (n3_rxc[2]) | 1,667 s | clk_core missed |
| 2 | 88.43 | 161.24 | 136.05 | 141.22 (n6_rxc[2]) | 2,081 s | clk_core missed |
| 3 | 90.33 | 129.43 | 128.11 | 132.84 (n3_rxc[2]) | 2,328 s | clk_sram missed |
| 4 | | | | | over 3,100 s | not routed, stopped with 27,457 overused wires |

The clk_core paths of seeds 1 and 2, and the worst clk_core path of seed 3,
run from the register bus slice's address through a lane's block compare
into its configuration read mux and the read-back register, 11 logic
levels:

    seed 1 clk_core | core.g_slice[4].slice.down_addr -> g_lane[3].downlink.regs n6_hit -> config_value -> read-back register | 2.38 ns logic, 9.64 ns routing, 12.01 ns
    seed 2 clk_core | core.g_slice[1].slice.down_addr -> g_lane[0].downlink.regs -> config_value[7] | 2.38 ns logic, 8.93 ns routing, 11.31 ns
    seed 3 clk_sram | core.table_unit quiesce synchronizer -> table_unit.maint write_go, placed across 50 columns | 0.94 ns logic, 6.79 ns routing, 7.73 ns

Seeds 5 and 6 were started on this netlist and stopped during routing when
the netlist changed.

## Fix

The lane registers select each block's configuration value by the offset
alone and take the block from the hit registered with the access, so the
16-bit block compare leaves the read mux (34b5169). The read-back value and
its latency are unchanged. The wire reports were then found to be up to 1.2
byte times early by the lane unit testbenches, and their constants were
corrected (4cf79bb). The next layout run is pnr-24 on that RTL. The seed 3
clk_sram path is one of placement and was not changed.
