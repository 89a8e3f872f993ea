# Run class0-03: class 0 frames that end just after the frame ahead starts, by start count

The tests class0_onwire and uplink_class0_onwire send a 1,522-byte class 0
frame, g idle bytes and a 64-byte class 0 frame of the same stream (uplink:
G-PDUs with 1,518- and 14-byte inner frames) for g from 12 to 75. A is the
long frame's first preamble byte on TXD and B the short frame's last FCS
byte on RXD, both taken at the pins. A short frame refused with B - A of 24
ns or more now fails (ONWIRE_MARGIN_NS was 64 ns), and one carried with B
before A fails too. The new test class0_onwire_burst sends four
back-to-back 64-byte class 0 frames on an idle lane, shifting B against A
(frame 1's first preamble byte) by whole byte times, s = -12 to +7 (short)
or +31 (`+long`), and fails when frame 3 is refused while frame 1 was on
the wire from 24 ns or more before B. The bench is that of 68533a7.

## Cause

t_pin = t - R lay early by R less the true receive path (up to 3.6 byte
times on the downlink), and the report's wire_start was taken from now_bt
as the report reached clk_core, up to 3.2 byte times late. class0_excuse
compared the two, so it missed a frame ahead that had started up to 6.8
byte times before the last byte, and the frame behind was charged that
frame's whole wire time.

## Fix

Both times are now taken against one count at the pins (commits 79a2559
and 16e76db). Each transmit MAC counts the frames it starts, modulo 4. The
count goes in Gray code through three clk_tx flip-flops and a two-stage
synchronizer to the receive port of the lane that sends on that MAC, whose
MAC writes the count seen with the last byte into the last lane word
(field starts). The wire report carries the MAC's count, and class0_excuse
takes the kept report whose count equals the stamp, unless its wire_start
lies more than R after t_pin (a later frame with the same count). With two
clk_tx stages a frame was counted from a lead of 4.5 ns, which the card's
pins could move past zero, so a third stage was added (cal1 and cal2
below).

## Before and after

Before is the RTL of 4191807, after that of 16e76db. Counts are of short
frames, carried and refused.

| Test | RTL | Result | Refused at B - A of 24 ns or more |
|---|---|---|---|
| class0_onwire, short (port 5) | 4191807 | fail, 2 errors | 27.7, 35.7 ns |
| class0_onwire `+long` | 4191807 | fail, 9 errors | port 4: 27.0, 35.0, 35.0; port 5: 27.7; port 6: 28.5, 36.5; port 7: 29.2, 37.2, 37.2 ns |
| class0_onwire_burst, short (port 5) | 4191807 | fail, 2 errors | frame 3 refused at 27.7 and 35.7 ns, carried from 51.7 ns |
| class0_onwire_burst `+long` | 4191807 | fail, 9 errors | 27.0 to 45.2 ns on ports 4 to 7 |
| uplink_class0_onwire, short and `+long` | 4191807 | pass | none (B - A at least 263 ns) |
| class0_onwire, short | 16e76db | pass | none |
| class0_onwire `+long` | 16e76db | pass | none |
| class0_onwire_burst, short | 16e76db | pass | none |
| uplink_class0_onwire `+long` | 16e76db | pass | none |

The threshold as the card testbench sees it, per port of class0_onwire
`+long` (largest B - A refused, smallest carried):

| Port | Two clk_tx stages (cal1) | Three stages (cal2, 16e76db) |
|---|---|---|
| 4 | 3.0 / 11.0 ns | 11.0 / 27.0 ns |
| 5 | 3.7 / 11.7 ns | 11.7 / 19.7 ns |
| 6 | -3.5 / 4.5 ns | 4.5 / 12.5 ns |
| 7 | -2.8 / 5.2 ns | 5.2 / 21.2 ns |

    class0_onwire: port 5 g 24: B - A    11.7 ns, refused
    class0_onwire: port 6 g 24: B - A    12.5 ns, carried, residence 64.0 ns
    class0_onwire_burst: port 5 shift  -7: B - A    11.7 ns, frame 1 on the wire at B, frame 3 refused
    class0_onwire_burst: port 5 shift  -5: B - A    19.7 ns, frame 1 on the wire at B, frame 3 carried, residence 1200.0 ns

Every carried short frame of class0_onwire has a residence of 64.0 ns, and
every frame 3 carried behind frame 1 one of 1,200.0 ns, frame 2's wire time
and its own preamble. The port's LATE count equals the refused frames in
every run.

Unit benches on the same RTL: tb_rx_port sweeps a count change across the
last byte in quarter bytes and finds one turn, a change up to 0.50 to 0.75
byte times after the last byte is put being stamped (a stamp off by one
fails it). tb_rgmii_tx sees one step a frame, 14.0 ns before the PHY side
sees the first preamble byte. The lane unit benches (bench of 758e497)
check every report's count, every frame record's stamp and the exact
excuse at every class 0 admission step, and measure at most 16.94 byte
times from a first preamble byte to its report in class0_excuse, against at
least 30.43 (downlink, with the card's 99 ns receive path) and 28.93
(uplink) from a last FCS byte to the admission step, 24.88 and 23.38 to
the last report that the step sees. lane-unit 130,137 and uplink-unit
143,081 passed.

## Not covered

The card's threshold is reasoned, not measured: the route of the count
into the synchronizer (up to its 8 ns bound) counts a frame later, and the
TXD output cells move the preamble a few ns later than the testbench
models. The uplink sweep never brings B near A.
