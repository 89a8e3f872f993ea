# Run ooc-05: table clear under a clk_sram reset, meter read rate

The stream table and the meter bank were placed and routed out of context with `make ooc` at clk_core 120 MHz
and clk_sram 200 MHz, on the RTL of cdd681e and on that of 00b9028, which holds the two changes below. The
stream table was routed on seeds 1 to 3 and the meter bank on seed 1, each from its own synthesis. The unit
testbenches, the short top-level set and the protocol models were run on 00b9028 with the tests of be838e1.

## Cause and fix

A clk_sram reset written during the table clear after a card reset was granted at once, because
table_maint granted the quiesce in S_START and S_CLEAR. The reset controller drops the clear request with
the first clk_sram reset that it issues, so the engine came back without the clear and reported the table
ready with old words in place. The grant is now given only in S_READY and S_MOVE, and the clear writes no
longer stop for the request, so the reset waits for the clear's end. A grant therefore proves that the
clear finished, and the reset controller was left unchanged. A clk_core reset does not reach the engine, and
a second card reset restarts the clear from word 0, as before.

The same change moves the command start and the move step onto go, a flip-flop loaded from the registered
quiesce request. On seeds 1 and 3 the old table's worst clk_sram path ran from a flip-flop enabled by the
request into the chain logic, as in pnr-20 seed 4. No path from the request is among the worst after the
change.

The meters answered a host read only at the last of nine stages, 11 clk_core cycles after the request, which
with 5 cycles of bus master and bridge made 16 cycles a word against 12. A state read is now answered at
stage 3 from its EBR word, with the result about to be written and the two results written since its read
forwarded over it. A profile read is answered at stage 4 from the profile EBR.

## Figures

The routed clocks are given below, in MHz.

| Unit | RTL | Seed | clk_core | clk_sram | LUT4 / FF |
|---|---|---|---|---|---|
| stream_table | cdd681e | 1, 2, 3 | 147.45, 149.95, 144.53 | 196.19, 189.83, 178.28 | 5,759 / 7,025 |
| stream_table | 00b9028 | 1, 2, 3 | 144.76, 159.31, 150.83 | 193.57, 189.72, 197.51 | 5,724 / 7,026 |
| meter_bank | cdd681e | 1 | 127.06 | | 2,069 / 2,469 |
| meter_bank | 00b9028 | 1 | 126.52 | | 2,077 / 2,300 |

The worst clk_sram paths of the stream table are listed below.

```
cdd681e seed 1: quiesce_in.stable_..._TRELLIS_FF_CE_1_Q_TRELLIS_FF_Q -> maint.next_way_...  5.10 ns
cdd681e seed 3: quiesce_in.stable_..._TRELLIS_FF_CE_1 -> maint.next_way_...                5.61 ns
00b9028 seed 1: sched.draining_now -> sched.maint_last ... CE                             5.17 ns
00b9028 seed 2: maint.state -> maint.group_word[2] DI                                      5.27 ns
00b9028 seed 3: counter.match_held -> counter.requests.memory_read ...                     5.06 ns
```

The tests are listed below. The failing figures on cdd681e are those of the commits that added the tests.

| Test | cdd681e | 00b9028 |
|---|---|---|
| tb_meter_bank, request to acknowledge at the testbench | 12 cycles, 13 with a refresh, 5,936 failed | 7 and 8 at most, 780,319 and 5,448,356 passed |
| tb_meter_reads, 16-word burst | 222 cycles, 14 words late | 126 (state) and 142 (profile) cycles, 0 late |
| read_budget | 45 of 52 meter bursts late | 0 late, 569 comparisons, passed |
| clear_sram_reset | ready 2.3 us after the reset, old frames on N3 | 0 words left, 48 of 48 frames MISS, passed |
| table-unit clearcut | 3,693, 2,054 and 416 words not cleared | 0 words left, 667 passed |
| stream_table_clearcut model | | planted grant in the clear caught, torn entry hit, 220 states |

The other runs on 00b9028 were `make table-unit` (25,836, 23,569, 251,025 and 667 passed),
`make unit-meter-session` (with sessions 242,319 and the four-state run 4,181 passed), `make tb-short`
(10 of 10), `make model` (two threads, every run as expected, stream_table 2,665,721 states in 41 s),
`make lint` (no warning) and the planted fault M003 (still caught by unit-meter).

The branch was then merged with main at 428c793 (fc8e772) and with the later tests of e36f10d. On both
trees `make table-unit` passed 26,099, 23,435, 251,169 and 667 checks, `make unit-meter-session` gave the
figures above (16-word bursts acknowledged in 155 cycles with the bus master's 5-cycle gap), and
`make tb-short` passed 9 of 10. On fc8e772 the stream table reached clk_core 146.48 and clk_sram
188.82 MHz out of context on seed 1, with the new clk_core link reset of main in it. The test resets failed with 7 errors, among them the lines below, and it fails the same way
on main at e5d6fe1 without this branch, where the receive MACs leave reset waiting for RX_DV low.

```
ERROR resets:        frame 136 port 0 len 68 key 0108000000000320   at the end of the clk_core reset was not forwarded
ERROR resets: uplink frame 137 port 4 len 82 key 0000000000000000   lost in the clk_core reset
resets: preambles at the end of the clk_core reset start -16.4 to -8.1 ns after their receive domains leave reset
```

## Not checked

The stream table misses clk_sram alone on every seed, before and after the change, by 2.5 to 10.3 MHz on the
new RTL, with the worst path in a different block on each seed. The whole card was not placed and routed
with the change, so the pnr-20 seed 4 path is not measured again. The long top-level tests, the netlist
simulation and the four-state run of the whole card were not run. The session and port block read rates
were checked only by the 16-word control bursts of read_budget, which had no late word.
