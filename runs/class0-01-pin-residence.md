# Run class0-01: class 0 residence measured at the pins

Three top-level tests measure class 0 residence from the pins, apart from
the scoreboard. Each one records the TX_CTL spans of every transmit port and
the frames that the PHY models decode there. The residence of a class 0
frame runs from its last FCS byte on RXD to its first DA byte on TXD (TX_CTL
rise plus 64 ns). When a frame of any class was on that TXD at the last byte,
from its first preamble byte to the end of its 12-byte gap, the residence
starts at the end of that gap instead. Every carried class 0 frame must stay
under 2,000 ns. A class 0 frame that does not leave fails the test, and
class0_lag also fails when a frame of another class starts on N3 between a
class 0 frame's last byte and its own start. The three tests are listed
below.

| Test | Traffic | A class 0 frame may be refused |
|---|---|---|
| class0_behind | lane 0 only, eight pairs 24 us apart of a 1,522-byte and a 64-byte class 0 frame, the short one ending 2.6 to 8.7 us after the long one | never |
| uplink_class0_behind | the same on N3 port 0, G-PDUs with 1,518-byte and 60-byte inner frames, out on N6 port 0 | never |
| class0_lag | four lanes, 50 class 2 frames of 196 bytes each, then 160 frames of runts of 20 to 23 bytes before the FCS with a 64-byte class 0 frame after every seventh, while clk_sram resets are requested back to back, then 40 more frames of the same kind from 20.5 us after the last of them | only when a clk_sram reset falls between 2,060 byte times before its first byte and 2 us after its last |

class0_lag runs seed 2 in the CI list and seeds 2 to 7 with `+long`. The
seed sets the drift of the ports, the runt lengths and the pauses of 0 to
200 ns between reset requests.

## Before and after

The RTL before the repair is that of cdd681e. The repaired RTL adds the
admission change (cce4003 to 645b607, with the scoreboard change 2d793c3)
and the receive-lag change (9a6bdd2, de30c1a). The figures below were the
same before and after the registered excuse cell of 6146edd and 645b607.
Each test gave the results below.

| Test | RTL | Result | Figures |
|---|---|---|---|
| class0_behind | cdd681e | fail | 8 of 8 short frames refused, N6 DROP[9] reads 8 |
| class0_behind | repaired | pass | 16 of 16 carried, largest residence 797 ns |
| uplink_class0_behind | cdd681e | fail | 8 of 8 short frames refused, N3 DROP[9] reads 8 |
| uplink_class0_behind | repaired | pass | 16 of 16 carried, largest residence 576 ns |
| class0_lag, seed 2 | cdd681e | fail | a class 2 frame started on N3 port 2 27 ns after a class 0 frame's last byte, residence 2,256 ns |
| class0_lag, seed 2 | repaired | pass | 33 of 100 class 0 frames refused, all within reach of a reset, every tail frame carried, largest residence 1,439 ns |

The testbench numbers the transmit ports 0 to 3 for N6 and 4 to 7 for N3.
The failing lines of class0_lag on cdd681e read:

    ERROR class0_lag: class 0 frame 294 port 2 len 64 ... in at 270608.9 ns, out at 272892.0 ns on port 6: residence 2256.0 ns after the frame on the wire until 270636.0 ns
    ERROR class0_lag: port 6 started a frame of class 2 at 270636.0 ns, after the last byte of class 0 frame 294 ...

With the admission change alone, the pin checks of class0_behind and
uplink_class0_behind passed, and both tests still failed on the
scoreboard's own residence (10,997 ns on the downlink, 10,308 ns on the
uplink), which then excused only lower-class frames. The scoreboard change
2d793c3 removed those failures.

## Seeds of class0_lag

Each seed of the `+long` run is given below, 100 class 0 frames per seed
(25 per lane, 5 of them in the tail). A run of all six seeds took 310 to
335 s on the repaired RTL and 329 s on cdd681e.

| Seed | cdd681e refused | cdd681e largest residence (ns) | cdd681e lower-class starts | repaired refused | repaired largest residence (ns) |
|---|---|---|---|---|---|
| 2 | 26 | 2,256.0 | 1 | 33 | 1,439.1 |
| 3 | 25 | 2,256.0 | 1 | 27 | 1,456.3 |
| 4 | 9 | 1,803.2 | 0 | 27 | 1,419.3 |
| 5 | 24 | 2,256.0 | 1 | 27 | 1,444.3 |
| 6 | 21 | 2,256.0 | 2 | 32 | 1,560.4 |
| 7 | 18 | 1,520.4 | 0 | 27 | 1,463.0 |

On cdd681e seeds 4 and 7 pass. Every refusal in both columns lies within
reach of a reset, and no tail frame was refused. Earlier versions with two
lanes and 96 frames failed on cdd681e on one seed of three at most, with
the resets requested back to back or once or twice after each class 0
frame. Two lanes of runts probably ask for fewer lookups than the table
answers between resets, so the lanes lag the wire too little.

The CI list of `tests/cases/top/short.list`, eight tests and the three
above, passed 11 of 11 on the repaired RTL. class0_burst, uplink_class0 and
shedding passed with `+long` on the same RTL. The RTL of 27d0c95, which
holds both repairs, passed the three tests above, and the CI list of that
tree with these tests added (696074c) passed 15 of 15.

## Checks seen to fail

Each check of the pin monitor was seen to fail once, as listed below.

| Check | Bad input | Seen |
|---|---|---|
| refused class 0 frame | cdd681e, class0_behind | 8 frames "did not leave" |
| residence under 2,000 ns | cdd681e, class0_lag seed 2 | residence 2,256.0 ns |
| lower class started after a class 0 last byte | cdd681e, class0_lag seed 2 | class 2 frame 27 ns after the last byte |
| TX_CTL spans against decoded frames | a first monitor without the zero-time pulse filter | 24 spans and 8 decoded frames |
| DA byte at TX_CTL rise plus 64 ns | a copy with 80 ns in place of 64 ns | 16 frames, DA decoded 64 ns after the TX_CTL rise |

## Not checked

The refusal check of class0_lag judges only the tail frames, because the
resets go on through the whole runt phase and every class 0 frame there is
within reach of one. Whether a frame refused there could have been carried
is not decided. The lag that the resets build depends on the phase of the
N3 wire against the class 0 frames, so on cdd681e some seeds pass. The
uplink lane behind the wire (a G-PDU held in the lane) is not driven by
these tests.
