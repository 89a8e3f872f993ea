# Run long-06: the long set with class 0 excuses from wire reports

The 25 tests of `tests/cases/top/long.list` ran with `+long`, six side by
side, on the RTL of 046e7a8 and the bench of db9be7a (commit 20009ca), the
first RTL whose excuse comes from the transmitter's wire reports. All 25
passed in 82 minutes beside place and route. The RTL then changed twice:
the lane register read mux (34b5169) and the wire report constants
(4cf79bb). On the RTL of 4cf79bb and the bench of 6821d76, the class 0
tests, shedding, read_budget and clear_sram_reset ran again with `+long`,
four side by side, and all 10 passed in 21 minutes. The other 15 tests of
the list were not repeated on 4cf79bb.

## Results

| Test | RTL | Figures |
|---|---|---|
| line_rate | 046e7a8 | 80,000 lookups at 5.9520 M/s all answered, N3 busy 89.78 to 90.37 %, 21 to 36 class 0 frames refused as LATE per lane (58 to 68 in long-05), largest class 0 residence 1,450.7 ns |
| bidirectional | 046e7a8 | 80,000 lookups at 5.9525 M/s all answered, N3 busy 89.81 % or more, N6 busy 87.49 to 87.50 %, largest class 0 residence 1,462.5 ns downlink and 665.4 ns uplink |
| relocation, sram_reset | 046e7a8 | largest class 0 residence 1,453.1 and 1,455.5 ns |
| qspi_burst | 046e7a8 | largest class 0 residence 1,712.0 ns |
| resets | 046e7a8 | largest class 0 residence 783.6 ns |
| block_drain, meter, unknown_blocked, sizes, smoke, clock_loss, rx_reset_cut, rx_lead_error, rx_release, uplink_sessions, uplink_replies, uplink_max_burst, uplink_drops | 046e7a8 | pass |
| class0_onwire | 4cf79bb | 64 pairs on each of four lanes, every short frame ending more than 37.2 ns after the long frame's first preamble byte carried, largest residence 842.8 ns |
| uplink_class0_onwire | 4cf79bb | 64 of 64 short frames carried on each lane, largest residence 600.1 ns |
| class0_behind, uplink_class0_behind | 4cf79bb | 16 of 16 carried, largest 797.0 and 576.0 ns |
| class0_burst | 4cf79bb | 595 class 0 frames carried and 77 refused as LATE over four lanes (587 and 85 in long-05), largest residence 1,413.7 ns |
| class0_lag | 4cf79bb | six seeds of 100 class 0 frames, 9 to 25 refused per seed, each within reach of a clk_sram reset, largest residence at the pins 1,928.0 ns (1,803.2 ns in long-05) |
| uplink_class0 | 4cf79bb | 48 of 384 refused as LATE, largest residence 1,408.0 ns |
| shedding | 4cf79bb | N3 busy 84.70 to 84.72 % against a steady-state ceiling of 84.52 %, no LATE, largest class 0 residence 986.7 ns |
| read_budget, clear_sram_reset | 4cf79bb | pass |

The class 0 tests that ran on both RTLs gave the same figures, apart from
class0_onwire, whose last refused short frame after the long frame's start
moved from 21.2 to 37.2 ns, because wire_start is now never early and up
to 3.2 byte times late (class0-02). The refusals in line_rate fell because
a class 0 frame behind the frame on the wire is now excused up to that
frame's reported end.

## Not checked

The rise of class0_lag's largest residence to 1,928.0 ns (72 ns below the
limit) comes from frames that the earlier excuse refused. Its cause was not
traced frame by frame.
