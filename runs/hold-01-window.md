# Run hold-01: room for a lower-class frame inside a downlink class 0 hold

On the downlink a class 0 frame holds the lower classes and the replies from
the moment its lane takes word 3, where the PCP is seen, until it starts on
N3. This run measures how soon after that moment a held frame can need the
wire, to see whether a waiting lower-class frame or reply could be sent in
the hold without delaying it. The rule and its figures went into the
Specification, section 9.3.

The top-level testbench of commit bf70164 was built with a temporary probe
of hierarchical references, which is not committed. For every class 0 frame
sent on N3 it took the clk_core edge of class0_start, the edge at which the
lane took the frame's last word, the descriptor write, the transmitter's
pick and the first preamble byte on TXD (the MAC's output enable as the
output cell takes it). It also took the first clk_tx edge that reads
class0_hold_tx high, and the pick and first preamble byte of every
lower-class frame. The short set without uplink_smoke, line_rate and
shedding ran at short size, and all nine tests passed.

## Class 0 frames at the top level

The intervals of every class 0 frame that was sent are given below in ns.
Frames of resets whose probe records were emptied by an egress reset (19)
are left out.

| Test | Frames | class0_start to preamble, min | median | max | last word to preamble, min | median | max |
|---|---|---|---|---|---|---|---|
| shedding | 400 | 1,014.7 | 1,040.4 | 1,077.3 | 681.3 | 709.3 | 744.0 |
| line_rate | 278 | 1,015.1 | 1,128.2 | 2,078.2 | 681.8 | 797.8 | 1,744.9 |
| qspi_burst | 172 | 1,018.7 | 1,760.2 | 2,591.6 | 603.1 | 696.2 | 1,859.1 |
| resets | 43 | 1,034.2 | 1,107.6 | 1,166.2 | 700.9 | 776.9 | 832.9 |
| class0_burst | 17 | 1,039.1 | 6,613.8 | 13,539.6 | 606.2 | 3,265.8 | 9,387.1 |
| sizes | 6 | 1,106.2 | 1,128.7 | 1,151.1 | 752.4 | 782.9 | 813.3 |
| smoke | 4 | 2,425.8 | 2,791.8 | 3,178.7 | 624.4 | 636.9 | 656.4 |

The 920 frames fall into the ranges below. The long tails from class0_start
are longer frames, whose last bytes arrive well after word 3, and both
tails hold frames that waited behind class 0 frames of a burst or behind a
lower-class frame already on the wire.

| class0_start to preamble (ns) | Frames | Last word to preamble (ns) | Frames |
|---|---|---|---|
| 1,000 to 1,050 | 426 | 600 to 650 | 67 |
| 1,050 to 1,100 | 116 | 650 to 700 | 113 |
| 1,100 to 1,200 | 136 | 700 to 750 | 423 |
| 1,200 to 1,500 | 60 | 750 to 800 | 107 |
| 1,500 to 2,000 | 130 | 800 to 900 | 69 |
| 2,000 to 3,000 | 34 | 900 to 1,200 | 64 |
| over 3,000 | 18 | over 1,200 | 77 |

The fastest frame of shedding splits as 866.7 ns from class0_start to the
descriptor write, 76.0 ns from there to the pick and 72.0 ns from the pick
to the preamble.

    PROBE class0 lane=0 start=174993.333 last=175326.667 commit=175860.000 decide=175940.000 first=175988.000 pre=176012.000

## Transmitter and crossing

After every pick, of class 0 and lower classes alike, the first byte
reached the register slice before the MAC 48.0 ns (6 clk_tx cycles) later,
and the first preamble byte followed 24.0 ns later when the MAC was idle,
96.0 ns when it was still sending the FCS and gap of the frame before. A
lower-class start therefore takes 72 ns (9 byte times) from the pick to its
preamble on an idle wire. The first clk_tx edge that reads class0_hold_tx
high came 27.6 to 35.1 ns after class0_start in 840 holds, so the first
pick that can see the hold is at most 43.1 ns after it.

## Downlink lane unit testbench

The unit testbench ran a temporary scenario on an idle port, 24 class 0
frames of 60 bytes in each case, either at wire pace or handed over one word
a cycle as if they had waited in the receive FIFO, with the lookup answered
one cycle after the request or after the usual 30. Its MAC model takes the
first byte at once, so 24 ns is added for the slice, the MAC and the output
cell. 48 lower-class frames and 12 replies gave 48.0 ns from the pick to
the first byte, as at the top level.

| Arrival | Lookup answer | class0_start to preamble (ns) | Last word to preamble (ns) |
|---|---|---|---|
| wire pace | 1 cycle | 916.1 to 944.8 | 538.4 to 567.1 |
| one word a cycle | 1 cycle | 704.8 to 733.0 | 582.6 to 610.8 |
| wire pace | 30 cycles | 927.1 to 973.7 | 549.3 to 595.9 |
| one word a cycle | 30 cycles | 925.3 to 970.9 | 803.1 to 848.7 |

These responders are faster than the card. The unit testbench answers the
session read in 4 cycles and the meter in about 5, where the session table
takes 13 and the meter bank 11, and no stream table can answer in one
cycle. The 704.8 ns of the unit testbench is therefore not a bound for the
card.

## Lower bound from the RTL

The shortest path from class0_start to the held frame's first preamble
byte is counted below with every queue and pipeline empty, the SRAM
scheduler idle and no time lost at the three crossings beyond their
synchronizer stages.

| Step | Clock | Cycles | ns |
|---|---|---|---|
| Lookup request, table host, write into the request crossing | clk_core | 2 | 22.2 |
| Request crossing, hash (8 stages), lookup queue, grant, six-read burst through the SRAM pads, return registers, compare, write into the response crossing | clk_sram | 29 | 193.3 |
| Response crossing to lk_rsp_valid | clk_core | 4 | 44.4 |
| Lookup and session queues, session request, session read (13), RESULT | clk_core | 17 | 188.9 |
| DECIDE, meter request slice, meter stages (9), response, QUEUE_CHECK | clk_core | 13 | 144.4 |
| ADMIT to CHECKSUM | clk_core | 8 | 88.9 |
| Header words | clk_core | 15 | 166.7 |
| Descriptor write and the Gray copy of its pointer | clk_core | 2 | 22.2 |
| Pointer synchronizer, head load in the class 0 turn, checks, pick | clk_tx | 8 | 64.0 |
| Launch, fetch, register slice, MAC preamble, output cell | clk_tx | 9 | 72.0 |
| Total | | | 1,007.1 |

The bound D of 1,007.1 ns (125.9 byte times) lies 7.6 ns under the shortest
measured interval. Its first part, class0_start to the descriptor write, is
860.0 ns against 866.7 ns measured, and the rest 147.1 ns against 148.0 ns.
The remaining 48 bytes of a minimum frame bound it far less: taken one word
a cycle they need 122 ns, and with the shortest last-word-to-preamble time
of 603.1 ns that gives only about 725 ns.

## Outcome

A frame whose first preamble byte goes out at q leaves by q + W. The pick
comes at least 9 byte times before q, and in the worst phase the first pick
that can see the hold comes 5.4 byte times after class0_start, so q is at
least h + 14.4. A frame therefore leaves before the held frame needs the
wire only if W is at most 125.9 - 14.4 = 111.5 byte times. A downlink frame
is at least 122 bytes long on N3 with its FCS and takes 142 byte times with
its preamble and gap, so it never fits. A reply takes 84 and fits.

Leaving the wire in time is not enough. The report of a lower-class frame
reaches clk_core at most 15.6 byte times after q and counts the bytes from
the third, so its wire_free is at most q + W + 2.6. Plus 8, it must stay
under the held frame's ready time t_pin + F, at least h + 123, or the held
frame's predicted departure moves and backlog_end carries the move to the
class 0 frames behind it. That gives q + W <= h + 112.4 and so W of at most
98 byte times. A reply must start its preamble within 28.4 byte times of
class0_start, which with the MAC idle is a pick within 14 clk_tx cycles
after the transmitter sees the hold. A pick right after the last byte of
another frame waits up to 9 byte times more, up to 144 ns in all as
measured, for that frame's FCS and gap.

| Frame | Wire time (byte times) | Fits the wire (111.5) | Fits admission (98) |
|---|---|---|---|
| Reply | 84 | yes | yes, picked in the first 14 clk_tx cycles of the hold |
| Downlink frame, 64-byte N6 frame | 142 | no | no |

The N3 idle time of line_rate and shedding comes from downlink frames
waiting out holds, and no such frame can start in a hold under this rule,
so the rule cannot recover any of it. Only a reply that arrives at the start
of a hold could be sent earlier. The transmitter does not do so.

## Not checked

Replies were not sent at the top level, since no uplink test ran. Their
pick-to-byte time comes from the unit testbench. The bound on wire_free
rests on the 6.2 to 7.6 byte times of the report crossing given in the
Specification, section 9.3, and on the time base stepping by one or two
byte times a cycle. No run started a reply inside a hold, because the RTL
does not. The N3 gap check of the testbench was left as it is. It accepts
any gap inside a class 0 hold, which matches an RTL that starts nothing in
a hold. The probe and the unit scenario were temporary and are not
committed.
