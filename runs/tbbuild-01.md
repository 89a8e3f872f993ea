# Run tbbuild-01: top-level testbench built per test, and a coverage rehearsal

This run measures the build of the top-level testbench of commit bf70164,
splits its C++ so that it builds at -O1 in minutes, checks that every test
gives the same log as before, and then measures line coverage with the
whole top-level list. The RTL is that of bf70164 throughout. The machine
has 15 cores and was shared with other runs, so the 1-minute load average
is given with each time.

## Cause

Every .cpp file of the plain bench compiled in about a minute except one.
Verilator inlines each task into its caller, so the initial block that
selects the test held every test and every task they call, as one C++20
coroutine:

    12163140 Vtb_top___024root__0.cpp
    11487848 bytes, 135118 lines  Vtb_top___024root___eval_initial__TOP__Vtiming__13__1

With the management tests (`+define+TB_MORE_TESTS`) the same function grew
to 24,646,020 bytes and 283,207 lines. Compile time grows much faster than
size in such a function. At -O1 this file alone took about 40 minutes, and
the build with the management tests was stopped unfinished after 2 h 10
min.

## Fix

`run_test` now calls each test inside `fork ... join`. Verilator emits every
fork branch as a function of its own, so the C++ has 1,978 functions (2,630
with the management tests). The largest is the stream_commands test at 6.6
MB, which compiles in about 64 s at -O1, and in the plain bench run_uplink
at 1.7 MB (50 to 59 s). The branch starts at once in the caller's time
step, the join resumes the caller directly, and Verilator draws every
random number from one generator in call order, so each test runs exactly
as before. `top.mk` also adds `--output-groups 0`. Verilator otherwise
concatenates the files into as many groups as there are jobs, and one
group of 173 s then set the build time. The 68 to 92 files now compile one
by one on TB_JOBS jobs.

The `/*verilator no_inline_task*/` metacomment was tried first. Verilator
5.046 refuses it for a task that reads a module variable (IMPURE), which
every test does, and rejects `no_inline -task` in a control file as
unsupported. `--output-split-cfuncs` does not split a coroutine.

TB_JOBS stays at 3. With six jobs the plain bench built in 101 s instead
of 157 s (load 15), but in CI the build runs beside place and route, which
takes 32 to 41 minutes, so the faster build would only take cores from it
and from the unit benches.

## Build times

Each time below is the wall time of `make tb-build` from an empty build
folder, Verilation included.

| Bench | Commit | C++ | Jobs | Wall time | Load |
|---|---|---|---|---|---|
| plain | bf70164 | -O1 | 3 | 41 min 32 s | 1.1 at start, 14.5 mean, 25.5 peak |
| management tests | bf70164 | -O1 | 3 | not finished, stopped at 2 h 10 min | 20.3 mean |
| management tests | bf70164 | -O0 | 3 | 6 min 38 s | 14.9 mean |
| plain | this branch | -O1 | 3 | 3 min 27 s | 22.2 mean |
| plain | this branch | -O1 | 3 | 2 min 48 s | 7.6 at start, 10.7 at end |
| plain | this branch | -O1 | 6 | 1 min 41 s | 14.7 |
| management tests | this branch | -O1 | 3 | 4 min 31 s | 15.5 mean |
| coverage | this branch | -O1 | 3 | 4 min 30 s | 14.1 mean |

The coverage build on five jobs took 10 min 33 s at a load of about 22,
of which 137 s was Verilation.

## Results against bf70164

Each log of the branch's build is equal, line for line, to the log of the
same test on the build of bf70164.

| Set | bf70164 | This branch | Register comparisons |
|---|---|---|---|
| short (`make tb-short`) | 8 passed, 458 s | 8 passed, 466 s and 392 s | resets 560, qspi_burst 65, the others 1 |
| management (`make tb-more`) | 8 passed at -O0 | 8 passed at -O1, 852 s | register_map 1,235, uplink_registers 281, clock_monitors 52, errored_frames 33, port_counters 29, interrupts 14, mdio 11, stream_commands 7 |

At -O0 the management list took 6,591 s three side by side, and
errored_frames and port_counters were stopped by the 3,200 s limit at a
load of about 20. Both passed when run again with a longer limit (1,783 s,
two side by side), and their logs are those compared above.

## Coverage rehearsal

`make coverage TB_JOBS=5` ran the 28 tests of the short set, the long list
at short size and the management tests. All 28 passed in 75 minutes. The
first attempt kept the 900 s limit of a short test, which stopped
bidirectional, block_drain and line_rate, and a limit of 3,600 s still
stopped sram_reset (75 minutes with the counters on). The coverage run now
has its own limit of 7,200 s and starts the long list first.

    rtl/table                                  1069   1051   98.3 %
    rtl/uplink                                  479    472   98.5 %
    total                                      3594   3545   98.6 %
    coverage: PASS, 98.6 % of RTL lines (at least 90 %)

The line coverage of each unit is given below against the requirement of
90 %.

| Unit | Lines | Hit | Coverage |
|---|---|---|---|
| rtl/common | 156 | 156 | 100.0 % |
| rtl/core | 57 | 57 | 100.0 % |
| rtl/egress | 117 | 117 | 100.0 % |
| rtl/io | 572 | 556 | 97.2 % |
| rtl/lane | 691 | 686 | 99.3 % |
| rtl/meter | 260 | 257 | 98.8 % |
| rtl/session | 193 | 193 | 100.0 % |
| rtl/table | 1,069 | 1,051 | 98.3 % |
| rtl/uplink | 479 | 472 | 98.5 % |
| total | 3,594 | 3,545 | 98.6 % |

Of the 49 lines missed, 17 cannot be reached, 19 are error paths that no
top-level test drives, and 13 can be reached by a test that was not
written. The table below gives each group.

| Unit | Lines | Kind | What they do |
|---|---|---|---|
| rtl/io | qspi_slave 156, 157, 161 | error path | late read words on the quad-SPI port, covered by the io unit bench |
| rtl/io | rgmii_rx 120-122, 138-140, 162-164, rx_counters 81 | error path | receive FIFO overflow and its count (README known issue 14) |
| rtl/io | rgmii_rx 126, 127 | error path | a preamble byte that is neither 0x55 nor the SFD |
| rtl/io | rx_port 190 | not exercised | a lane cut in a cycle in which the lane does not take the closing word |
| rtl/lane | dl_commit 180, 181 | error path | drop reason of a receive FIFO overflow |
| rtl/lane | dl_commit 268 | unreachable | default of a state machine whose 16 states are all named |
| rtl/lane | dl_lane 149, 150 | unreachable | remainder_sum is at least 125, so never under CORE_MHZ (90) |
| rtl/meter | meter_bank 170-172 | unreachable | an access outside the meter ranges, which the meter tap of upf_core never passes on |
| rtl/table | table_counter 377, 378 | not exercised | an operation left for a later turn |
| rtl/table | table_counter 461, 462, 477-481 | not exercised | a counter clear of a word whose read is still in flight |
| rtl/table | table_host 292 | not exercised | a command written while the table is not ready |
| rtl/table | table_host 341, 342 | not exercised | a clk_sram reset while a command is under way (ABORTED) |
| rtl/table | table_counter 517, table_host 336, table_maint 715 | unreachable | defaults of state machines whose states are all named or all decoded |
| rtl/table | table_maint 546-548 | unreachable | an opcode without a branch of its own at the decision, where only insert, read, delete, modify, block and unblock arrive |
| rtl/uplink | ul_commit 134, 135 | error path | drop reason of a receive FIFO overflow |
| rtl/uplink | ul_commit 138, 139 | unreachable | a runt without an error mark, since the receive MAC marks every frame under 64 bytes |
| rtl/uplink | ul_commit 194, 195, ul_reply 138 | unreachable | defaults of state machines |

The lines not exercised would be reached by the tests below.

- For rx_port 190, clock_loss with the clock stop swept across a few cycles
  while the uplink lane decides the frame before, so that the cut meets a
  stalled ingress.
- For table_counter 377 to 481, a stream counter read and a COUNTER_CLEAR
  of a handle, each swept cycle by cycle across the first frame of a burst
  of that handle, so that they meet its counter read in flight. The
  counter_clear_under_traffic step of stream_commands clears under traffic
  but did not meet that read.
- For table_host 292, a stream command written during the table clear that
  follows a clk_sram reset.
- For table_host 341 and 342, a clk_sram reset requested while a DELETE
  waits out its drain bound. In sram_reset the insert under way finished
  before the reset was taken, and no insert was aborted.

## Not checked

The RTL is still changing, so this coverage figure is a rehearsal,
and the release figure will be measured again with `make coverage`. The
whole CI (`.ci/run`) was not run with the new build, so its total time is
not measured. Only its testbench build and short set were run, as `make
tb-build` and `make tb-short`. The long set at full size and the netlist
build of `make gatesim`, which now also compiles its files one by one,
were not run.
