# Run long-04: the long set on the RTL of 27d0c95

This run builds the top-level testbench of commit 27d0c95 and runs every
test of `tests/cases/top/long.list` with `+long`, six side by side, together
with class0_lag, class0_behind, uplink_class0_behind, read_budget and
clear_sram_reset. The tests of the pin-level class 0 monitor were refined
after this build (4e02b83), and the short set of that bench passed 15 of 15
on the same RTL.

## Results

All 27 tests passed. Their figures are given below.

| Test | Figures |
|---|---|
| line_rate | 80,000 lookups at 5.9520 M/s all answered, N3 busy 89.67 to 90.32 %, largest class 0 residence 1,450.7 ns |
| shedding | N3 busy 84.70 to 84.72 % under overload against a steady-state ceiling of 84.52 %, largest class 0 residence 986.7 ns |
| class0_burst | largest class 0 residence 1,413.7 ns, 587 class 0 frames carried and 85 refused as LATE over four lanes |
| qspi_burst | largest class 0 residence 1,712.0 ns |
| relocation | 40,960 sent, 22,109 forwarded, 18,851 shed, largest class 0 residence 1,453.1 ns |
| sram_reset | 2,600 sent, 1,484 forwarded, 823 shed, 101 missed, 99 blocked, largest class 0 residence 1,455.5 ns |
| block_drain | 15,021 sent, 8,955 forwarded, 6,066 shed, block done 326.6 us after the starved frame arrived |
| meter | 5,334 sent, 4,148 forwarded, 1,186 red |
| unknown_blocked | 6,000 sent, 2,000 forwarded, 2,000 missed, 2,000 blocked |
| resets | 340 sent, 324 forwarded, 7 frames cut on N3 wires by the resets, largest class 0 residence 783.6 ns |
| clock_loss | 390 of 391 G-PDUs forwarded, the cut one lost |
| class0_lag | every carried class 0 frame under 2 us at the pins, largest 1,910.6 ns, 5 of 80 refused, each within reach of a clk_sram reset |
| class0_behind, uplink_class0_behind | 16 of 16 carried behind a long class 0 frame, largest 797.0 and 576.0 ns |
| read_budget | every burst of meter state, profiles, sessions and port blocks on time |
| clear_sram_reset | clk_sram resets early, midway and late in the clear, 0 words left, 48 of 48 old frames dropped as MISS |
| rx_reset_cut, rx_lead_error | no frame out that was not sent, RX_ER before the SFD counted as RX_ERROR |
| uplink_sessions | 8,000 sent, 6,294 forwarded, 1,605 TEID and 68 QFI drops |
| uplink_replies | every lane answered 4 of 16 requests in 10.1 us, as the token bucket allows |
| uplink_class0 | largest uplink class 0 residence 1,408.0 ns, 48 of 384 refused as LATE |
| uplink_max_burst | 2,000 maximum G-PDUs forwarded, N6 busy 96.38 to 96.39 % |
| uplink_drops | 45 sent, 5 forwarded, 2 replies, drops by reasons 1, 2, 7, 11, 12 and 13 |
| sizes, smoke | pass |
| bidirectional | 80,000 minimum frames each way with 32,768 streams, 80,000 lookups at 5.9525 M/s all answered, 42,675 downlink and 80,000 uplink frames forwarded and compared with the model, N3 busy 89.60 to 90.00 %, N6 busy 87.49 to 87.50 %, largest class 0 residence 1,462.5 ns downlink and 665.4 ns uplink |

The class 0 residences are measured as the requirement states them, less
only the wait behind the frame on the wire at the last byte in, so they are
not comparable with those of long-03, which subtracted every lower-class
frame on the wire. Against long-03 on the same traffic, N3 in line_rate is
busy 89.67 to 90.32 % where it was 92.18 to 92.41 %, and shedding is
unchanged at 84.70 to 84.72 %. The gap check of both tests passed, so every
gap lies in a hold in which no waiting head fits. To find where the fall in
line_rate comes from, line_rate `+long` was run again on the trees before
the receive-lag hold (6dd8413) and before the new class 0 admission
(ccd3b76), as listed below.

| Tree | N3 busy | Largest class 0 residence |
|---|---|---|
| 27d0c95 (this run) | 89.67 to 90.32 % | 1,450.7 ns |
| 6dd8413, no receive-lag hold | 89.67 to 90.32 % | 1,450.7 ns |
| ccd3b76, old admission and residence measure | 89.63 to 90.27 % | 1,957.1 ns (old measure) |

Neither change of this tree moves N3 by more than 0.05 %. The fall came
between 07f0a8b and ccd3b76. That range holds, among others, the change
that picks a lower-class frame only when the MAC can start it (DR-39,
DR-40), but it was not split further, so the cause is not established.

## Not checked

Each test ran on one seed. The netlist simulation, the start-up run and the
line coverage were not repeated on this RTL.
