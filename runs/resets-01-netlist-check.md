# Run resets-01: resets and synchronizer inputs in the netlist

This run adds `make resets-check`, which checks rules R1 and R2 of Specification section 3.2, and applies it
to the RTL of ec9a089 and of 27d0c95. The netlist is the output of Yosys `read_slang`, `proc`, `flatten` and
`opt_clean`, written as JSON (`flow/resets.tcl`). `flow/check_resets.py` reads it.

## Method

Every output of a reset_sync or reset_local instance is a reset source. So is every flip-flop bit that its
own asynchronous control sets to a value that asserts an asynchronous pin elsewhere, which adds rst_card and
the clk_sram side reset of the stream table. The check follows each source forward through combinational
cells bit by bit and stops at sequential cells and memory ports. A data, enable or synchronous reset pin
reached in this way is a violation unless one of two exceptions applies. The first is that the flip-flop is
the first stage of a synchronizer. The second is that the flip-flop is held asynchronously by every cause
that can set the source. Holding is found by three-valued propagation: the cause alone takes its asserting
value, every other net is unknown, and the propagation goes through asynchronous set and reset pins, so
rst_card reaches every flip-flop that rst_core holds. A first stage is an ASYNC_REG flip-flop bit whose data
does not come from another ASYNC_REG flip-flop of the same instance. R2 allows one inverter between such a
bit and a flip-flop, an input pin or a black-box output.

The check fails on a netlist it cannot read, on a cell type it does not know, on a black-box pin whose
direction is unknown, and on a netlist that has no synchronizer first stage or no reset source. Violations
are printed per register and source, each with the count of bits and a path through the named nets. The
check took 17.6 s with the Yosys run, of which Yosys took about 6 s.

## Cases

`make resets-cases` runs the check on four small designs under `tests/cases/resets/`, on a truncated
netlist and on a missing file. Every case gave the expected exit code and line.

| Case | Exit | Line matched |
|---|---|---|
| good | 0 | `0 R1 and 0 R2 violations` |
| sampled | 1 | `R1 busy pin D samples rst_domain` |
| sampled | 1 | `R1 count pin D samples rst_domain` (a synchronous reset) |
| sampled | 1 | `R1 memory memory pin EN samples rst_domain` |
| gated | 1 | `R2 either_sync.meta bit 0 pin D is driven by $or of active, pending` |
| unsynchronized | 1 | `no synchronizer first stage` |
| truncated | 1 | `cannot read` |
| missing | 1 | `cannot read` |

The good design also covers both exceptions. One flip-flop held by rst_a reads rst_a's reset_local copy, and
another reads a card reset that shares its pin with rst_a. rst_a also enters two sync_2ff first stages.

## Result on ec9a089

The check found 4,869 flip-flop cells, 1,346 first-stage bits and 72 reset sources. It failed:

    R1 master.state pin D samples rst_core (2 bits)
    R1 core.table_unit.host.kept_send pin D samples core.table_unit.link_rst_core (5 bits)
    R1 memory core.meters.state_mem pin EN samples core.meters.rst_meters (72 bits)
    R2 registers.waiting_stage.meta bit 0 pin D is driven by $or of resets.active[0], resets.pending[0]
    check_resets: 523 R1 and 11 R2 violations

Each group was then judged by reading the RTL. The groups judged to be faults are listed below.

| Groups | Source | Registers | Fault |
|---|---|---|---|
| 8 | rst_core | regbus_master state, bus_req, cmd_take, bus_addr, bus_wdata, bus_we, epoch, burst_over | The master is reset by the card reset only. A split sample leaves it waiting for an acknowledge that never comes, or drops a write. |
| 1 | rst_core | bridge up_ack | The bridge is reset synchronously and its acknowledge goes to the master, so an acknowledge due at the rising edge of rst_core can split the master in the same way. |
| 19 | link_rst_core | table host lookup_held, kept_send, kept_read, lk_rsp_*, lookup_key, and the lanes' lk_req_valid and outstanding | A clk_sram reset can lose or double a lookup request or response, and a lane then pairs its frames with the wrong lookups. |
| 2 | link_rst_core | table host phase and status | The command can be left waiting for a result from a crossing that was reset, or STATUS can read BUSY for ever. |
| 8 | link_rst_core | lane commit cnt_valid and state | A counter update can be taken by the table and kept by the lane, so it is counted twice. |
| 2 | link_rst_sram | lookup epoch and link_rst_seen | The epoch step that marks lookups in flight as stale can be lost. The link reset outlasts the lookup pipeline, so no case is known in which this shows. |
| 11 | rst_meters, rst_sessions | meter state, profile and history memories, session, peer, shadow and delay memories | The write enable can miss setup. These memories are kept across a clk_core reset, so a torn write outlives it. |
| 88 | egress resets | downlink commit, uplink commit and reply logic | A transmit reset alone can split a frame being released, so that it is counted both sent and dropped, or its counter update carries a torn reason. |
| 11 bits | R2 | reset status synchronizer | The OR of pending and active can pulse 0 as a request moves from pending to active, and a host poll can then read the bit as 0 before the reset. |

The remaining 384 groups were judged harmless. They fall into the kinds listed below.

| Groups | Kind | Reason |
|---|---|---|
| 22 | register bus slices, meter tap and global register acknowledges with a synchronous rst_core reset | Only the bridge reads them, and it is in reset at the next edge. Otherwise a unit held by its own copy of rst_core reads them. |
| 196 | egress pointers, ring and descriptor RAM pins, lane ingress state | The far side of each crossing is in reset, and the reset branch repeats every cycle while the reset is held. |
| 113 | meter and session unit flip-flops with a synchronous reset | Nothing outside the clk_core reset reads them while it is held. |
| 34 | data registers with no reset | Their valid flag is held by the same reset. |
| 15 | FIFO memory write ports | The FIFO pointers are cleared by the same reset. |
| 2 | DRAIN_BOUND and AGE_LIMIT registers | Only the card reset is involved, and it holds every reader. |
| 1 | LED register | It drives an LED only. |
| 1 | sram_oe_n pad register | The I/O register has no reset, and either value at the first edge is a legal level. |

## Two mends on a copy

To see the violations go away, two mends were applied to an uncommitted copy of the RTL, and the check was
run again on it. In the first, the reset controller registers the OR of pending and active on osc_25. In
the second, the register bus master takes rst_core through a sync_2ff of its own, reset by rst_card_core.
The results are compared below.

| RTL | R1 groups | R2 bits |
|---|---|---|
| ec9a089 | 523 | 11 |
| ec9a089 with both mends | 515 | 0 |

The eight master groups and all eleven R2 bits were gone, and the master's new synchronizer raised no
violation.

## Result on 27d0c95

The branch was then merged with main at 27d0c95. By then main contained the reset mends of the register bus
master, the stream table link, the reset status read-back, the egress resets and the register bus stages.
The check ran in 14.8 s and found 4,999 flip-flop cells, 1,358 first-stage bits and 64 reset sources. It
still failed:

    R1 memory core.meters.state_mem pin EN samples core.meters.rst_meters (72 bits)
    R1 memory core.sessions.session_lower pin EN samples core.sessions.rst_sessions (135 bits)
    check_resets: 184 R1 and 0 R2 violations

The groups are compared below by kind.

| Groups | ec9a089 | 27d0c95 |
|---|---|---|
| Faults: bus master, bridge acknowledge, table link, lookup epoch, lane handshakes, egress resets | 128 | 0 |
| Faults: meter and session memory write enables | 11 | 11 |
| R2 bits of the reset status | 11 | 0 |
| Harmless: bus stages, egress pointers, DRAIN_BOUND and AGE_LIMIT, LED, pad | 222 | 4 |
| Harmless: meter and session unit flip-flops | 113 | 113 |
| Harmless: data registers with no reset | 34 | 40 |
| Harmless: FIFO memory write ports | 15 | 16 |
| All R1 groups | 523 | 184 |

Six data registers of the table host (lk_rsp_handle, lk_rsp_meter, lk_rsp_qf, lk_rsp_session, lk_rsp_hit
and lk_rsp_blocked) and the lookup_key write enable are still reported. The table link reset is now a
flip-flop that rst_core sets at once and a clk_sram reset sets on a clk_core edge, and it is a source of its
own. Their valid flags and lookup_held are held by rst_core, which is the only asynchronous cause of the
link reset, so they are now harmless and are counted as such above.

## Not checked

The judgements above come from reading the RTL and were not proved or simulated. The check finds only
synchronizers built from ASYNC_REG flip-flops. It does not follow a reset through ordinary flip-flops with
an asynchronous reset into logic held by another reset, and it does not check clock pins beyond reporting
them.
