# Run long-05: the long set on the RTL of 83a4302

This run builds the top-level testbench of commit 83a4302 and runs the 22
tests of `tests/cases/top/long.list` of that commit with `+long`, six side by
side, then class0_behind, uplink_class0_behind, read_budget and
clear_sram_reset with `+long`, four side by side. rx_release, which was
written afterwards on the same RTL, passed with `+long` in 2 min 56 s
(1,224 us simulated, 28 releases inside frames) and joined the list. Against
long-04 the meters and sessions take rst_core through synchronizers of their
own and the table lookup's response word no longer takes the link reset.

## Results

All 27 tests passed. The long list took 87 minutes on six jobs beside place
and route. Their figures are given below.

| Test | Figures |
|---|---|
| line_rate | 80,000 lookups at 5.9520 M/s all answered, N3 busy 89.67 to 90.32 %, 58 to 68 class 0 frames refused as LATE per lane, largest class 0 residence 1,450.7 ns |
| shedding | N3 busy 84.70 to 84.72 % under overload against a steady-state ceiling of 84.52 %, no LATE |
| class0_burst | largest class 0 residence 1,413.7 ns, 587 class 0 frames carried and 85 refused as LATE over four lanes |
| qspi_burst | largest class 0 residence 1,712.0 ns |
| relocation | 40,960 sent, 22,109 forwarded, 18,851 shed, largest class 0 residence 1,453.1 ns |
| sram_reset | 2,600 sent, 1,484 forwarded, 823 shed, 101 missed, 99 blocked, largest class 0 residence 1,455.5 ns |
| block_drain | 15,021 sent, 8,955 forwarded, 6,066 shed, block done 326.6 us after the starved frame arrived |
| meter | 5,334 sent, 4,151 forwarded, 1,183 red |
| unknown_blocked | 6,000 sent, 2,000 forwarded, 2,000 missed, 2,000 blocked |
| resets | 340 sent, 324 forwarded, largest class 0 residence 783.6 ns |
| clock_loss | 390 of 391 G-PDUs forwarded, the cut one lost |
| class0_lag | six seeds of 100 class 0 frames, 9 to 27 refused per seed, each within reach of a clk_sram reset, every carried frame under 2 us at the pins, largest 1,803.2 ns |
| class0_behind, uplink_class0_behind | 16 of 16 carried behind a long class 0 frame, largest 797.0 and 576.0 ns |
| read_budget | every burst on time |
| clear_sram_reset | clk_sram resets early, midway and late in the clear, 0 words left, 48 of 48 old frames dropped as MISS each time |
| rx_reset_cut, rx_lead_error | no frame out that was not sent, RX_ER before the SFD counted as RX_ERROR |
| uplink_sessions, uplink_replies, uplink_drops | pass, every lane answered 4 of 16 reply requests in 10.1 us |
| uplink_class0 | largest uplink class 0 residence 1,408.0 ns, 48 of 384 refused as LATE |
| uplink_max_burst | 2,000 maximum G-PDUs forwarded, N6 busy 96.37 to 96.39 % |
| sizes, smoke | pass |
| bidirectional | 80,000 minimum frames each way with 32,768 streams, 80,000 lookups at 5.9525 M/s all answered, 42,675 downlink and 80,000 uplink frames forwarded and compared with the model, N3 busy 89.60 to 90.00 %, N6 busy 87.49 to 87.50 %, largest class 0 residence 1,462.5 ns downlink and 665.4 ns uplink |

Every figure equals long-04 apart from the meter test, in which three more
frames were green, and class0_lag, whose report at the pins was refined
after long-04 (4e02b83) and now covers six seeds. The meters leave a reset
one cycle later than before, which moves the steps of their time base by a
cycle, and the model, which takes the meters' time of each operation,
agreed on every color. The gap check of
line_rate and shedding passed again: every gap beyond the inter-frame gap
while a frame waits lies in a class 0 hold in which no waiting head fits,
the closest head missing by 44.0 byte times in line_rate and 105.3 in
shedding.

## Not checked

Each test ran on one seed, apart from class0_lag, which runs six. The
register and management tests and the line coverage ran in their own builds
and are recorded in the README.
