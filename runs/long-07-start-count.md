# Run long-07: the long set with the frame start count

The 26 tests of `tests/cases/top/long.list` ran with `+long`, five side by
side, on the RTL of 16e76db and the bench of 3ef763b, the first RTL whose
class 0 excuse finds the frame on the wire by the transmit MAC's start
count (class0-03). All 26 passed in 123 minutes beside place and route, the
netlist simulation and a CI dry run. class0_behind, uplink_class0_behind,
read_budget and clear_sram_reset, which are not in the list, then ran with
`+long` on the same build, four side by side, and all 4 passed.

## Results

| Test | Figures |
|---|---|
| line_rate | 80,000 lookups all answered, N3 busy 89.79 to 90.37 %, 20 to 32 class 0 frames refused as LATE per lane (21 to 36 in long-06), largest class 0 residence 1,450.7 ns |
| bidirectional | 80,000 lookups at 5.9525 M/s all answered, N3 busy 89.67 % or more, N6 busy 87.49 to 87.50 %, largest class 0 residence 1,462.5 ns downlink and 665.4 ns uplink |
| relocation, sram_reset | largest class 0 residence 1,453.1 and 1,455.5 ns |
| qspi_burst | largest class 0 residence 1,712.0 ns |
| resets | largest class 0 residence 783.6 ns |
| class0_onwire | 64 pairs on each of four lanes, every short frame ending 24 ns or more after the long frame's first preamble byte carried, at most 3 refused between 0 and 24 ns per lane, largest residence 842.8 ns |
| class0_onwire_burst | 32 bursts a lane, frame 3 carried in all 70 bursts with frame 1 on the wire from 24 ns or more before its last byte, largest residence 1,458.8 ns |
| uplink_class0_onwire | 64 of 64 short frames carried on each lane, largest residence 600.1 ns |
| class0_burst | 595 class 0 frames carried and 77 refused as LATE over four lanes, largest residence 1,413.7 ns |
| class0_lag | six seeds of 100 class 0 frames, 9 to 25 refused per seed, each within reach of a clk_sram reset, largest residence at the pins 1,928.0 ns |
| uplink_class0 | 48 of 384 refused as LATE, largest residence 1,408.0 ns |
| shedding | N3 busy 84.70 to 84.72 % against a steady-state ceiling of 84.52 %, no LATE, largest class 0 residence 986.7 ns |
| class0_behind, uplink_class0_behind | 16 of 16 carried, largest 797.0 and 576.0 ns |
| block_drain, meter, unknown_blocked, sizes, smoke, clock_loss, rx_reset_cut, rx_lead_error, rx_release, uplink_sessions, uplink_replies, uplink_max_burst, uplink_drops, read_budget, clear_sram_reset | pass |

Apart from the two onwire tests and the new burst test, every figure that
long-06 also gives is the same or within a few frames, and line_rate
refuses a few class 0 frames fewer, those whose frame ahead had just
started on the wire at their last byte.

## Not checked

class0_lag's largest residence of 1,928.0 ns (72 ns below the limit) was
not traced frame by frame, as in long-06.
