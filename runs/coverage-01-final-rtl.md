# Run coverage-01: line coverage of the RTL of 83a4302

This run measures the line coverage of the RTL with `make coverage
TB_JOBS=4` on the testbench of 1e0b157 and the RTL of 83a4302. The bench is
built with `--coverage-line` and the management tests (TB_MORE_TESTS), and
the testbench's own files are left out of the count (flow/coverage/bench_off.vlt).
It runs the long list at short size, the rest of the short set and the
management tests, 37 tests in all, each with the coverage run's limit of
7,200 s.

## Figures

All 37 tests passed, and the run took 77 minutes beside place and route,
the four-state run and CI. The summary lines are given below.

    rtl/common                                  171    170   99.4 %
    rtl/core                                     57     57  100.0 %
    rtl/egress                                  102    102  100.0 %
    rtl/io                                      588    567   96.4 %
    rtl/lane                                    759    754   99.3 %
    rtl/meter                                   269    266   98.9 %
    rtl/session                                 195    195  100.0 %
    rtl/table                                  1092   1068   97.8 %
    rtl/uplink                                  509    502   98.6 %
    total                                      3742   3681   98.4 %
    coverage: PASS, 98.4 % of RTL lines (at least 90 %)

Against the rehearsal of tbbuild-01 on bf70164 (98.6 % of 3,594 lines) the
RTL has 148 more counted lines and the bench nine more tests. The lowest
files are rgmii_rx.sv at 86.0 % (98 of 114 lines), receive_lag.sv at
91.7 % and ul_commit.sv at 95.0 %, and every directory of rtl/ is at
96.4 % or more.

## Not checked

Line coverage only. Toggle, branch and expression coverage were not
measured, and the netlist is not covered by this run.
