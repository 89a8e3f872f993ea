# Run long-01: minimum frames at line rate on four lanes with 32,768 streams

## 1 Set-up

The run is the top-level test `line_rate` under `+long +preload=32256`, in
Verilator 5.046, with the RTL of commit 9e9aac4 and the testbench of the
commit that adds this record (whose later sram_reset change does not touch
line_rate). The binary was built at 22:15 UTC
(`make tb-build TB_JOBS=2`). The card holds 32,768 streams, and each N6 port
receives 20,000 frames of 64 bytes with a 12-byte gap, each to a stream drawn
at random, with the receive clocks drifting by up to 100 ppm. One frame in
eight goes to a stream installed through the host.

Installing a stream through the quad-SPI host costs about 2.37 us of
simulated time (77.5 ms for 32,768), which at the 5.5 us per second that
this bench simulates is about four hours before the first frame. The first
32,256 streams are therefore placed by the reference model, which places a
stream exactly as the card does, and its table image (all 524,288 words of
the table region, empty slots included) is written into the SRAM model
after the table clear. Both counter words of each preloaded handle are set
to zero, as an INSERT leaves them. The stream table keeps nothing else about
installed streams. Its command registers hold only the last command, which
the later host commands overwrite, REFUSED_COUNT counts only refused
insertions, of which there were none, and the counter, maintenance, lookup
and scheduler units hold only work in flight.

The last 512 streams are then inserted through the host into the nearly
full table. The moves that each insertion reports in STATUS are compared
with the model, the whole table image is compared with the model slot by
slot, and 64 streams spread over both sets are read back with OP_READ.
These checks, and the count of lookup answers, were shown to fail on a
build with a corrupted preload word, a wrong move count and a lost lookup
answer.

## 2 Cause and Fix

The first attempt failed after 6.63 ms of simulated time with the error
below. The testbench gave up waiting for the PHYs 5 ms after it began to
wait, but 20,000 frames take 13.4 ms to send, so the drain was forced while
traffic still flowed and every later error followed from that.

```
[6631160.0 ns] ERROR line_rate: port 0 still has 12559 frames to send
```

The wait now fails only when no PHY has sent a frame for 5 ms. The two
attempts are compared in the table below.

| Attempt | Simulated time | Wall time | Frames on N6 | Errors | Result |
|---|---|---|---|---|---|
| first (binary of 21:27) | 10.40 ms | 25 min | 52,212 | 67 | FAILED |
| second (binary of 22:15) | 18.84 ms | 57 min | 80,000 | 0 | PASSED |

## 3 Results

The figures of the second attempt are given per N6 port below. Shed frames
are those that the model forwards and N3 does not carry, and they equal the
sum of the port's QUEUE, LATE and AGED counters.

| N6 port | Frames | Rate (Mframe/s) | Lookups answered | Forwarded | QUEUE | LATE | AGED | N3 busy |
|---|---|---|---|---|---|---|---|---|
| 0 | 20,000 | 1.4879 | 20,000 | 10,996 | 1,643 | 103 | 7,258 | 92.49 % |
| 1 | 20,000 | 1.4882 | 20,000 | 11,026 | 1,736 | 85 | 7,153 | 92.77 % |
| 2 | 20,000 | 1.4880 | 20,000 | 11,010 | 1,731 | 83 | 7,176 | 92.70 % |
| 3 | 20,000 | 1.4880 | 20,000 | 10,988 | 1,630 | 108 | 7,274 | 92.49 % |

The table unit took 80,000 lookups at 5.9520 M/s over 13,440.7 us, the sum
of the four port rates, and answered every one. No frame was dropped as
MISS, BLOCKED or METER_RED, and every receive overflow counter reads zero,
so no frame was lost for want of a lookup. Every forwarded
frame matched the model byte for byte. The drop and receive counters of
every N6 port match the model. The stream counters of the first 512
handles and of 512 host-installed handles agree with the model within the
shed frames of each handle. A frame dropped as AGED stays counted as
forwarded at its stream, so the split between the two words is bounded
rather than exact. The largest class 0 residence was 1,974.5 ns. The lines
below are from the log.

```
[1425360.0 ns] line_rate: 32256 streams preloaded into the SRAM model, 512 installed through the host
[1425360.0 ns] line_rate: host insertions by entries moved 0:498 1:11 2:2 3:1, longest chain 3
[1425360.0 ns] line_rate: table image matches the model, 32768 streams
[17038281.0 ns] line_rate: sent 80000, forwarded 44020, shed 35980, miss 0, blocked 0, red 0, meter ops 80000
[18843241.0 ns] line_rate: 80000 lookups at 5.9520 M/s over 13440.7 us
test line_rate: PASSED
```

## 4 Open Points

Each N3 wire was busy with forwarded frames for 92.5 % to 92.8 % of the
time from its first forwarded frame to its last, while more than 7,000
frames a port aged out in its queues. The idle time, about 1 ms a port,
comes to about 140 ns for each AGED frame, which would fit a fixed cost of
discarding an aged head at the transmitter. Neither that nor whether a wire
stood idle with a sendable frame queued was measured. The class 0 residence
stayed 25.5 ns under the 2 us limit.

The host insertions at full occupancy moved at most three entries. The long
`relocation` run (32,512 streams preloaded, then 256 insertions that each
move an entry, filling the table to 32,768 under line-rate traffic) passed
with no miss. Stream counters were compared for 1,024 of the 32,768
handles. The RTL is that of commit 9e9aac4, so later changes to the stream table
were not run, and the SRAM model of that tree does not flag a read that
follows a write without a deselect cycle. The uplink is not built, so N3
received nothing.

## 5 Other Long Tests

The other tests of `tests/cases/top/long.list` were run with the same binary
and the plusargs of `make tb-long`, plus a heartbeat line, three tests at a
time from 22:16 to 23:45 UTC. Their results are listed below.

| Test | Simulated time | Wall time | Result |
|---|---|---|---|
| block_drain | 10.77 ms | 30 min | PASSED |
| meter | 8.84 ms | 25 min | FAILED, 1 error |
| relocation | 7.41 ms | 24 min | PASSED |
| sram_reset | 6.68 ms | 19 min | FAILED, 2,244 errors |
| shedding | 5.83 ms | 16 min | PASSED |
| class0_burst | 5.79 ms | 15 min | FAILED, 1 error |
| qspi_burst | 5.09 ms | 14 min | PASSED |
| unknown_blocked | 4.39 ms | 10 min | PASSED |
| resets | 3.00 ms | 8 min | PASSED |
| clock_loss | 0.46 ms | 1 min | PASSED |
| sizes | 0.42 ms | 1 min | PASSED |
| smoke | 0.33 ms | 1 min | PASSED |

The sram_reset errors are those of the known clk_sram reset fault (frames
leave with another stream's meter after the reset). In `meter`, the frame
that follows the twelfth host rewrite of meter 40 on lane 0 (at 297.2 us)
is yellow in the card and green in the model. In `class0_burst`, one class
0 frame of N6 port 3 left after a residence of 2,005.3 ns with nothing
excused, over the 2 us limit. Both show within the first 0.7 ms
(`+test=meter +long +timeout_us=400`, `+test=class0_burst +long
+timeout_us=700`), and both tests pass at their short sizes. Neither was
analysed further. The short set passed on the same binary, 7 of 7.
