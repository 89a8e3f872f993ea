# Run class0-02: class 0 frames that end just after the frame ahead starts

A 1,522-byte class 0 frame is followed, after a gap of g idle bytes, by a
64-byte class 0 frame of the same stream, with 20 us of idle after each
pair, for g from 12 to 75. The uplink twin sends a G-PDU with a 1,518-byte
inner frame and then one with a 14-byte inner frame. A is the long frame's
first preamble byte on TXD and B the short frame's last FCS byte on RXD,
both taken from the pins. A short frame with B after A waits only behind the
frame on the wire and must be carried, apart from those within
ONWIRE_MARGIN_NS (64 ns) of A, which are reported but not failed. The tests
are class0_onwire and uplink_class0_onwire (bench of db9be7a). The short run
takes lane 1 and 26 (downlink) or 24 (uplink) values of g, and `+long` takes
every g on all four lanes.

## Cause

The excuse looked for the predicted span of the frame ahead, which starts
at its predicted departure less 8 byte times. The prediction lies up to
F - R - d after the true departure (44 byte times on the downlink, 52 on
the uplink), so a short frame ending in that window found no span, was
charged the whole wire time of the long frame and was refused as LATE.

## Fix

The transmitter reports every frame and reply as it starts it, of any
class, and the egress gives the lane the frame's first preamble byte
(wire_start) and the end of its gap (wire_end), each 1.2 to 2.6 byte times
late. The lane keeps the last four reports and excuses the wait up to
wire_end - 3 of the last frame with wire_start at or before t_pin
(Specification 9.3, commit 046e7a8). The predicted spans are gone.

## Before and after

The RTL before is that of 83a4302, after it that of 046e7a8. Counts are of
short frames, carried and refused, by where B falls.

| Test | RTL | Result | Before A | Within 64 ns after A | Later |
|---|---|---|---|---|---|
| class0_onwire, short, port 5 | 83a4302 | fail, 5 errors | 0 and 4 | 0 and 6 | 11 and 5 |
| class0_onwire, short, port 5 | 046e7a8 | pass | 0 and 4 | 3 and 3 | 16 and 0 |
| uplink_class0_onwire, short, port 1 | 83a4302 | fail, 7 errors | none | none | 17 and 7 |
| uplink_class0_onwire, short, port 1 | 046e7a8 | pass | none | none | 24 and 0 |
| class0_onwire `+long`, ports 4 to 7 | 83a4302 | fail, 58 errors (17, 15, 14, 12) | | | |
| class0_onwire `+long`, ports 4 to 7 | 046e7a8 | pass | 0 and 8 to 12 | 5 or 6 and 3 or 4 | 43 to 48 and 0 |
| uplink_class0_onwire `+long`, ports 0 to 3 | 83a4302 | fail, 52 errors (13 a port) | | | |
| uplink_class0_onwire `+long`, ports 0 to 3 | 046e7a8 | pass | none | none | 64 and 0 each |

On 83a4302 the downlink refused every short frame from B - A = -68 ns to
about 180 to 200 ns, and the uplink every one to about 360 ns:

    class0_onwire: port 5 g 42: B - A   171.7 ns, refused
    class0_onwire: port 5 g 45: B - A   203.7 ns, carried, residence 64.0 ns
    uplink_class0_onwire: port 1 g 24: B - A   355.4 ns, refused
    uplink_class0_onwire: port 1 g 27: B - A   382.7 ns, carried, residence 64.0 ns

On 046e7a8 the last refused short frame after A ends 21.2 ns after it
(`+long`, port 7), and every carried short frame has a residence of 64.0 ns,
its own preamble behind the long frame's gap:

    class0_onwire: port 7 g 26: B - A    21.2 ns, refused
    class0_onwire: port 5 g 23: B - A    27.7 ns, carried, residence 64.0 ns
    uplink_class0_onwire: port 1 g 12: B - A   263.3 ns, carried, residence 64.0 ns

In every run the port's LATE count equals the refused short frames and
every long frame leaves. The largest class 0 residence at the pins is
842.8 ns on the downlink and 600.1 ns on the uplink (`+long`, 046e7a8).

## Not covered

A short frame that ends within a few byte times after A can still be
refused, because t_pin is estimated early by R less the true receive path
and wire_start is late by up to 2.6 byte times. Section 9.3 bounds that
window at 6.2 byte times (50 ns) on the downlink, and 21.2 ns was the
largest seen. On the uplink no g from 12 to 75 puts B before A, because the
long G-PDU's inner frame starts on N6 about 505 ns after its last byte, so
that direction has no frame that must be refused. The short set of 16 other
tests passed on 046e7a8 with the bench before these tests (11 min 35 s).
