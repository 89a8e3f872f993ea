# Run resets-02: meter and session resets, and the waiver list

This run follows resets-01. It applies `make resets-check` to the RTL of 83a4302, in which the meters and the
sessions take rst_core through a synchronizer of their own, and adds the waiver list
`flow/resets_waivers.tsv` for the groups that were judged harmless.

## Cause and fix

The meter bank and the session table took rst_core through reset_local. Its output rises at no clk_core
edge, and both units used it as a synchronous reset and as a gate on the write enables of the meter state,
profile, session and peer memories. A reset rising close to an edge could tear the write in progress, and
these memories outlive a clk_core reset. resets-01 counted 11 such memory groups and 113 further groups of
the same two units.

Both units now take rst_core through a sync_2ff that the card reset sets at once, so their resets rise and
fall at clock edges only, two edges after rst_core (Specification section 3.4). No pipeline stage was added,
and the meters need no further forwarding, because every flip-flop of the two units now sees the same reset
at the same edge. A request from a lane that is split as the lanes' reset rises is taken at most two cycles
before the units' own reset clears the pipeline, nine stages ahead of the memory write. Synthesis keeps every
synchronizer flip-flop as a cell of its own, so the copies of the bus stages, the meters and the sessions stay
three pairs of flip-flops (checked by name in the synthesized netlist of 83a4302).

The response word of the table lookup also lost the link reset from its load enable, because response_push is
held clear by the same reset. That group left the check, and its route was the slowest clk_sram path of seed 4
in pnr-21.

## Waivers

Each row of the list names the rule, the register or memory as the check prints it, the pin, the source and the
reason, judged by reading the RTL. A `*` stands for one part of a name and takes the same text at every place
in the row, so a row for the four lanes cannot pair one lane's register with another lane's reset. The check
fails on an unwaived group, on a row that matches nothing, on a group that two rows match, on an R2 row and on
a malformed list. The list has 22 rows for 43 groups. The kinds are given below.

| Rows | Groups | Reason in short |
|---|---|---|
| 4 | 16 | lane register slice data, whose valid flags the same reset clears at once |
| 3 | 12 | lane ingress FIFO write ports, whose pointers the same reset clears |
| 6 | 6 | table host response registers, whose valid flag rst_core holds |
| 1 | 1 | response crossing read data, behind its empty flag |
| 4 | 4 | lookup key, counter update word and the two crossings into clk_sram, behind flags and pointers of the same resets |
| 2 | 2 | DRAIN_BOUND and AGE_LIMIT, reset only by the card reset, which holds every reader |
| 1 | 1 | sram_oe_n pad register, where either level is legal |
| 1 | 1 | LED register, read by no logic |

## Cases

`make resets-cases` ran 19 cases in 2.3 s, all with the expected exit code and line. The eight of resets-01
are kept, and eleven use small waiver lists of their own.

    PASS  sampled with waive_all.tsv: exit 0, '0 R1 and 0 R2 violations, 3 waived'
    PASS  sampled with waive_some.tsv: exit 1, '1 R1 and 0 R2 violations, 2 waived'
    PASS  sampled with waive_stale.tsv: exit 1, 'stale waiver on line 5'
    PASS  sampled with waive_twice.tsv: exit 1, 'matched by the waivers on lines 2, 5'
    PASS  sampled with waive_malformed.tsv: exit 1, 'cannot read waivers tests/cases/resets/waive_malformed.tsv line 3'
    PASS  gated with waive_r2_rule.tsv: exit 1, 'R2 violations cannot be waived'
    PASS  lanes with waive_lanes_crossed.tsv: exit 1, 'stale waiver on line 3'

With the `*` of a row briefly made to match each place independently, the crossed-lanes case failed, so the
cases catch a wildcard that pairs lanes.

## Results

    check_resets: 140 R1 and 0 R2 violations, 44 waived                          (RTL of 6f0e82a)
    check_resets: stale waiver on line 15 (core.table_unit.lookup.response_data ...)  (83a4302, first list)
    check_resets: upf_top, 5001 flip-flop cells, 1360 synchronizer first-stage bits, 62 reset sources
    check_resets: 0 R1 and 0 R2 violations, 43 waived                             (83a4302)

| RTL | Unwaived R1 groups | Waived | R2 bits | Reset sources |
|---|---|---|---|---|
| 6f0e82a, no list | 184 | 0 | 0 | 64 |
| 6f0e82a, with the list | 140 | 44 | 0 | 64 |
| 83a4302 | 0 | 43 | 0 | 62 |

On 6f0e82a the 140 groups are the 77 of the meters, the 36 of the sessions, the 16 of the meter request slices
and the 11 memories. The stale row of the response word was caught by the check on 83a4302 and removed. The
check took 13.5 to 17.6 s with the Yosys run. CI now runs it as an ordinary step.

The unit testbench tb_resets now checks that the meter and session resets equal rst_core two clk_core edges
earlier outside a card reset. With reset_local put back into the meter bank on a copy of the tree, it failed,
first at 1,016.7 ns (`meter and session resets 10, rst_core two edges before 1`).

## Not checked

The reasons in the list come from reading the RTL and were neither proved nor simulated. The check still finds
only synchronizers built from ASYNC_REG flip-flops, and it does not follow a reset through ordinary
flip-flops.
