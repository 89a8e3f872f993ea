# Run rxreset-01: receive MAC tests before and after the reset and RX_ER repair

This run checks four tests of the receive MAC against two versions of
rtl/io/rgmii_rx.sv. Before is the file of cdd681e, after is the repair of
82c816a, and the rest of the RTL is the same in both. The before builds
substitute the old file on the make command line, as shown at the end. The
machine has 15 cores and was shared with other runs (load average 10 to
22), so wall times are only comparable between runs made side by side.

## Cause

The MAC of cdd681e leaves reset in IDLE, and IDLE starts a frame on a 0x55
or 0xD5 byte while RX_DV is high. A MAC released inside a frame therefore
takes a run of 0x55 bytes ending in 0xD5 in the payload as a preamble and
SFD, and delivers the rest of the frame as a frame of its own, which is
good when its last four bytes are its FCS. It also clears its error flag in
IDLE and PREAMBLE, so RX_ER on a preamble byte or on the SFD is lost.

The resets test did not see the first fault. Its traffic paused at the start
of each reset and the reset port was kept silent, so no MAC ever left a
receive, clk_core or card reset with a frame on its RXD.

## Tests

Every payload that is meant to catch the first fault holds a run of 0x55
and a 0xD5 ahead of a whole inner frame that ends with the outer frame.
Four payload bytes ahead of the run are chosen so that the outer FCS is
also the inner frame's (`tb/models/fcs_forge.svh`), and the inner frame
carries a serial number that was never sent, so the scoreboard fails on
it if it leaves.

| Test | Input | Checks |
|---|---|---|
| tb_rx_port (unit) | per port, RX_ER on preamble byte 4 of 7, 2 of 3 and on the SFD; 20 receive resets ending one byte apart from 7 bytes ahead of a 7-byte run to 5 bytes past its SFD | one errored end and RX_ERRORS +3 for the lead errors; at most one errored end and no frame that was not sent per cut |
| rx_reset_cut | N6 port 0, a 512-byte frame of a key not installed with the run at byte 404 and a 100-byte tagged frame of an installed stream behind it; RESET_REQUEST bit 8 written from bytes 138, 141, 144 and 214 to 226 | no frame out that was not sent, RX_ERRORS and DROP[1] at most +1, RX_FRAMES and N3 TX_FRAMES +1 for the good frame behind |
| rx_lead_error | all eight ports, RX_ER with RX_DV on preamble byte 4 of 7, 2 of 3 and on the SFD | per frame RX_ERRORS +1, DROP[1] +1, RX_FRAMES unchanged, nothing forwarded, then every counter against the model |
| resets | traffic on every port through and past each of the five resets, a 92-byte run in every payload, ports 40 byte times apart | no frame out that was not sent, every frame starting 120 ns after the release forwarded, counters as before |

In this testbench a RESET_REQUEST write ends the receive reset about 186
byte times after the write starts. Writes from bytes 138, 141 and 144 end
it at bytes 324, 324 and 329, in plain payload, so rx_reset_cut also
writes from bytes 214 to 226. Those end it at bytes 400, 404, 404, 410 and
414, three times on the run.

In resets the clk_core reset released the MACs at frame bytes 120, 41, -1,
-1 (ports N6 0 to 3, -1 in a gap) and 82, 1, 244, 164 (N3 0 to 3), with N6
port 1 and N3 ports 0 and 3 on their runs. The receive resets of N6 port 1
and N3 port 2 are written to end in the middle of the run of the port's
next frame, and ended at bytes 71 and 121.

## Results

Each result is the test's own summary line.

| Test | Before (cdd681e) | After (82c816a) |
|---|---|---|
| tb_rx_port | 162 passed, 28 failed | 174 passed, 0 failed |
| rx_reset_cut | FAILED (23 errors) | PASSED |
| rx_lead_error | FAILED (152 errors) | PASSED |
| resets | FAILED (39 errors) | PASSED |

Before, the tests reported these errors among others:

    FAIL: port 0 resuming at byte 124 gave a frame of 60 bytes that was not sent
    ERROR rx_reset_cut: N3 port 0 sent a frame that no test sent: 0299000000000200...
    ERROR rx_lead_error: uplink frame 1 port 4 len 126 ... rx_er left, model gives reason 1
    ERROR resets: N6 port 3 sent a frame that no test sent: 0266000000030275...
    ERROR resets: N3 port 1 sent a frame that no test sent: 0299000000010200...
    ERROR resets: N6 port 2 sent a frame that no test sent: 0266000000020275...

In resets the frames that were not sent left after the clk_core reset (on
N6 ports 0 and 3 and N3 port 1) and after each receive reset (N3 port 1
after that of N6 port 1, N6 port 2 after that of N3 port 2).

After, on the tests of 7d68a95, the whole short set passed, 10 of 10 in
5 min 3 s on three jobs, and `make unit-io` passed with 174, 16, 20, 36,
1,928 and 47 checks. The same held with main merged (cf58cae, RTL with the
register master and table link synchronizers): 10 of 10 in 4 min 22 s, the
same six unit figures, the same reset phases in resets and rx_reset_cut,
and errored_frames, port_counters and clock_monitors of the
`TB_MORE_TESTS` build passed.

Run times are listed below. The two resets runs were made side by side, and
so were the two rx runs.

| Test | Simulated | Wall | User |
|---|---|---|---|
| resets of cdd681e | 1.73 ms | 3 min 17 s | 2 min 43 s |
| resets with traffic through the resets | 1.76 ms | 3 min 25 s | 3 min 24 s |
| rx_reset_cut | 0.35 ms | 33 s | 32 s |
| rx_lead_error | 0.34 ms | 32 s | 32 s |

## Release at the rise of RX_DV

A further case of tb_rx_port ends the receive reset of each port with the
MAC's first byte from three byte times before to three after the first
preamble byte of a good frame. Every phase is run with a plain 100-byte
frame and with a frame that holds the run, the SFD and the forged inner
frame. The case passes when a frame whose carrier rose at or after the
MAC's first byte arrives whole, once and with RX_FRAMES +1, and when a
frame whose carrier rose earlier gives no frame and at most one errored
end. The measured first byte must equal the phase aimed at, and a scratch
copy that released one byte late failed that check on all four sweeps
(0 of 7 releases on their phase).

The MAC of 0a5c273 leaves reset in DISCARD and waits for RX_DV to fall,
so it drops a frame whose carrier rises in its first cycle without an
errored end. The MAC of main (0d74a42) keeps an unreset copy of RX_DV from
the cycle before and treats DISCARD as IDLE while that copy is low. The before
build substituted the file of 0a5c273 on the make command line. The
results are the bench's summary line.

| Test | Before (0a5c273) | After (0d74a42) |
|---|---|---|
| tb_rx_port | 254 passed, 8 failed | 262 passed, 0 failed |

All eight failures were at phase 0, on both ports and both frames:

    FAIL: port 0, plain frame, first byte 0 from the carrier: 0 copies and 0 errored ends, expected 1 and 0
    FAIL: port 0, plain frame, first byte 0 from the carrier: RX_FRAMES rose by 1, expected 2

On main, `make unit-io` passed with 262, 16, 20, 36, 1,928 and 47 checks.
With the MAC of cdd681e the bench gave 226 passed and 52 failed, 24 of
them in this case at phases 1 to 3, where that MAC takes the rest of the
preamble and delivers the frame.

## Not checked

The release after a clock loss and after a card reset goes through the
same receive reset, but no test ends either of them with a frame on RXD.
The clk_core and receive resets are the only release paths run with
frames on the wire. The before and after runs use one seed each. The
release at the rise of RX_DV is run only in the unit bench, with the
reset request driven straight into the port. The top-level testbench was
not rebuilt or run for this case, which changes no RTL.

## Commands

    git show cdd681e:rtl/io/rgmii_rx.sv > $B/rgmii_rx_main.sv    # 0a5c273 for the release at the rise of RX_DV
    make unit-io BUILD=$B IO_RX="rtl/io/eth_crc_pkg.sv $B/rgmii_rx_main.sv rtl/io/clock_monitor.sv rtl/io/rx_counters.sv rtl/io/rx_port.sv"
    make tb-build BUILD=$B TB_DUT="<rtl/files.f with rgmii_rx.sv replaced> tb/models/ecp5_sim.sv tb/models/sram_nobl.sv"
    bash tb/top/run_tests.sh $B/tb/obj/tb_top $B/run 1 900 "" resets
