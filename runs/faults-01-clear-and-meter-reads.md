# Run faults-01: a clk_sram reset inside the table clear, and meter read bursts

This run gives the tests for two faults of the RTL of cdd681e and runs
each of them on that RTL and on the repair of commits 82b2614 (table_maint)
and 00b9028 (meter_bank). The top-level testbench is built as in CI, with
the table clear cut to 4,096 words. The top-level tests were also built
with the RTL of main at 428c793, which has neither repair, and gave the
same figures as on cdd681e.

## Table clear cut by a clk_sram reset

A card reset asks for the clear of the table region, and STATUS[9] reads 1
when it ends (Specification 3.3). On cdd681e the maintenance engine granted
the quiesce of a clk_sram reset in S_START and S_CLEAR, and the reset
controller drops the clear request when it issues any clk_sram reset. The
engine then restarted without the request and reported the table ready
with the rest of the region unwritten, so entries from before the card
reset were found again. The repair grants no quiesce before or during the
clear, so the clk_sram reset waits for the clear to end.

The top-level test clear_sram_reset installs eight streams in way 0 slots
896 to 1,023, the last that the cut clear reaches, and forwards their
frames. It marks every other word of the region, pulses card_rst_n and
writes RESET_REQUEST bit 1 2, 10 and 18 us after rst_sram falls, while
STATUS[9] reads 0, and reads the bit back as 1. When STATUS[9] reads 1
every word of the region must be zero. The host then sets up ports and
sessions again, installs no stream and sends 12 frames of the old streams
on each N6 port, which must all be dropped as MISS. The clearcut
configuration of the stream table unit testbench does the same at the
table's own ports, answering the grant as the reset controller does.

On cdd681e:

    early: request at 3.00 us, clear at word 434, clk_sram reset at 3.71 us with the clear at word 520, STATUS[9] 1 at 6.00 us, 3567 words left
    ERROR clear_sram_reset: frame 32 port 0 len 64 key 0118000000a50332 left, model drops it with reason 4
    ERROR clear_sram_reset: early: lane 0 counts 0 MISS of 12 frames and sends 12 on N3
    test clear_sram_reset: FAILED (389 errors)

After the repair:

    early: request at 3.00 us, clear at word 434, clk_sram reset at 27.55 us with the clear at word 4096, STATUS[9] 1 at 29.84 us, 0 words left
    sent 48, forwarded 0, shed 0, miss 48, blocked 0, red 0, meter ops 0
    test clear_sram_reset: PASSED

The results of both tests are given below.

| Test | Placement | cdd681e | Repair |
|---|---|---|---|
| clear_sram_reset | 2 us | 3,567 words left, 48 of 48 on N3 | 0 left, 48 MISS |
| clear_sram_reset | 10 us | 2,367 words left, 48 of 48 on N3 | 0 left, 48 MISS |
| clear_sram_reset | 18 us | 1,167 words left, 48 of 48 on N3 | 0 left, 48 MISS |
| tb_stream_table clearcut | 409 cycles | 3,693 words left | 0 left |
| tb_stream_table clearcut | 2,048 cycles | 2,054 words left | 0 left |
| tb_stream_table clearcut | 3,686 cycles | 416 words left | 0 left |

## Meter state and profile read bursts

Word k of a quad-SPI read burst must be usable 320 + 160 k ns after the
address edge, so a register slave must answer the first read within 14
clk_core cycles and one every 12 after it (Specification 12.4). On
cdd681e meter_bank answered a host read only when it left the ninth
pipeline stage. The repair answers a state read from stage 3 and a profile
read from stage 4.

The top-level test read_budget writes meters 100 to 107 and profiles 10 to
15 after the refresh has passed them, waits 5 us and reads bursts of 4 to
16 words at 50 MHz from meter 100 word 0, meter 101 word 2, profile 10
word 0 and profile 11 word 1. Profiles 14 and 15 are written too, because
a 16-word burst from profile 11 word 1 reaches profile 15. Each word is compared with what was written,
and with the commit tick for word 3 of a meter, and IRQ_STATUS bit 19 is
read after each burst. Bursts of 16 words from session 0 and from the N6
and N3 port blocks of lane 0 are the controls. The unit testbench
tb_meter_reads fetches 16-word bursts as the register bus master does,
with the 5 cycles that the master and the bridge slice add between an
acknowledge and the next request, and word k must be acknowledged within
14 + 12 k cycles of the first request.

On cdd681e:

    ERROR read_budget: meter 100 word 0: 1 of 6 words wrong from word 5, 060654 reads ffffffff, expected 00008ae0
    ERROR read_budget: meter 100 word 0: IRQ_STATUS bit 19 set by the 6-word burst
    test read_budget: FAILED (90 errors)

The results are given below, as late bursts of the 13 lengths for each
start and as the cycles in which the unit testbench had 16 words
acknowledged (budget 194).

| Test | Start | cdd681e | Repair |
|---|---|---|---|
| read_budget | meter 100 word 0 | 11 of 13 late | 0 late |
| read_budget | meter 101 word 2 | 11 of 13 late | 0 late |
| read_budget | profile 10 word 0 | 12 of 13 late | 0 late |
| read_budget | profile 11 word 1 | 11 of 13 late | 0 late |
| read_budget | session and ports | 0 late | 0 late |
| tb_meter_reads | meter state | 251 cycles, 15 late | 155 cycles |
| tb_meter_reads | profiles | 251 cycles, 15 late | 172 cycles |

## Other runs and what was not run

On cdd681e with the repair merged (commits 779660d to 16b9488 of this
branch) the short top-level set passes, 10 of 10, with both new tests in
it, and the nine tests of `make tb-more` pass, as do `make table-unit`
(25,836, 23,569, 251,025 and 667 checks) and `make unit-meter-session`.
With a load average of 14 on the 15 cores, read_budget took 36 s and
clear_sram_reset 65 s of wall time, so both are in the short set.

After the repair was merged with main (fc8e772, here ae0693f), both tests
pass again with the same figures, and so do tb_meter_reads and the
clearcut configuration. The short set then passes 9 of 10, resets failing
as it does on main at e5d6fe1 without either repair. That failure was not
looked into here.

The long list was not run. The clear test places the clk_sram reset only
in the cut clear of 4,096 words, and no clk_core reset or second card
reset is placed inside the clear, so those parts of the Interface 8.2 row
are not tested.
