.. ============================================================================
.. spec.rst : specification of the user-plane card
.. ============================================================================

##############################################
titmouse-upf User-Plane Card: Specification
##############################################

The card joins four TSN bridge ports (N6) to four gNB ports (N3) in four
lanes on one LFE5U-85F, speed grade 8, CABGA554. Lane n takes 802.1Q-tagged
frames from N6 port n, finds their stream in a table held in external SRAM,
meters them and sends them on N3 port n inside GTP-U with the QoS flow
identifier in the PDU session container (downlink). In the other direction
lane n checks G-PDUs from N3 port n against their session and QoS flow,
meters them and sends the inner frame on N6 port n (uplink). The lanes share
the stream table, 4,096 sessions, 256 peers, 8,192 meters and a quad-SPI
register port with an interrupt line.

Two images are built from the same pins and clocks. The shipping image
carries the function below. The upgrade image adds usage counting per
session and QoS flow (section 10) and is placed in the configuration flash
beside the shipping image, which stays as the fallback. The upgrade image is
placed at flash address 0x000000 and boots first, and the shipping image is
placed at 0x400000 as the golden image.

======================================================================
1 Function
======================================================================

1.1 Downlink
============

The N6 receive MAC of port n checks preamble, SFD, FCS and length, strips
preamble, SFD and FCS, and writes the frame into a receive FIFO that crosses
from the port's receive clock to clk_core. A frame is taken after any
number of preamble bytes before its SFD, none included, and after a gap of
any length, but an SFD straight after a gap of one byte time is missed when
the frame before it was good and its length is not a multiple of four bytes.
The parser takes the stream key
(destination MAC, VLAN ID and PCP, 63 bits) from the first 16 bytes and
issues a lookup to the stream table. VLAN IDs 0 and 4095 are ordinary key
values, and DEI is ignored. The egress class is taken from PCP through the
port's PCP_CLASS register, and the frame is written into that class ring of
the N3 egress buffer as it arrives, behind 60 bytes left for the outer
header.

The lookup returns the stream's session, QoS-flow slot, meter and counter
handle, or a miss. The session, flow and peer are read once when the lookup
returns, and that data travels with the frame, so a later change of the
session never alters a frame already looked up. At the end of the frame the
meter is applied to the frame length with FCS as received, the fill
threshold of the class ring and the class 0 admission test are applied, and
the encapsulator writes the 58-byte outer header ahead of the payload. The
frame's verdict (send or discard) then crosses to clk_tx as a descriptor,
and the N3 transmit MAC sends the frame with a new FCS. Frames that fail a
check are discarded and counted with the reasons of section 5.

1.2 Uplink
==========

The N3 receive MAC of port n accepts frames of up to 1,600 bytes with FCS.
The decapsulator checks the outer headers in the order of section 4.3 as the
words arrive. The local TEID carries the session index in its low 12 bits
and a tag in its high 20 bits, so the session is read directly as soon as
the TEID is in, and the tag must match. The QFI must belong to one of the
session's valid QoS flows, whose class then selects the ring of the N6
egress buffer. The inner length is known from the outer IPv4 total length
before the payload arrives, so the frame is checked against the space of its
ring before its first word is written (section 4.6). The inner frame (14 to
1,518 bytes without FCS) is written word aligned, metered with the session's
uplink meter once its last word is in and its FCS is good, and sent by the
N6 transmit MAC, which pads it to 64 bytes and appends the FCS.

1.3 Host Port and Table Maintenance
===================================

The management processor reaches every register and table through the
quad-SPI port, as given in the Interface document. Sessions, peers, meters,
meter profiles, port registers and counters are accessed directly. Stream
insert, delete, modify, block and read, and the stream counters, are
commands to the maintenance engine, which is the only writer of the SRAM
table region. The interrupt line is asserted while any enabled interrupt
status bit is set.

1.4 Special Cases
=================

The N3 port answers an ARP request for its own IPv4 address and a GTP-U echo
request sent to it (section 4.4). Every other frame that is not a valid
G-PDU for the port is discarded as HEADER.

A receive clock that stops stalls only its own port. The port's receive
domain is held in reset until the clock has run cleanly again (section 3.5),
and the rest of the card runs on.

A frame that arrives while its receive FIFO is full is discarded whole
(OVERFLOW). A frame is never truncated on the wire by the card. A frame that
reaches the fill threshold of its class ring part way is discarded after it
has been written (QUEUE), and the space it used is freed when the
transmitter skips it.

======================================================================
2 Pins, Banks and I/O Standards
======================================================================

2.1 Placement
=============

The N6 PHYs sit on the left edge of the board, so N6 ports 0 and 1 use bank
6 and ports 2 and 3 use bank 7. The N3 PHYs sit on the right edge, with N3
ports 0 and 1 in bank 3 and ports 2 and 3 in bank 2. The SRAM runs along the
top and takes 67 pins of banks 0 and 1. The quad-SPI port, the interrupt
line and the N3 MDIO bus share bank 3, and the N6 MDIO bus, the N6 PHY
resets and the 25 MHz oscillator share bank 6. The card reset input and the
LEDs are placed in bank 4, and bank 8 serves the configuration flash only.

Every RGMII port is kept inside one bank, and its RXC is placed on a PCLKT
pin of that bank, from which the primary clock tree reaches the port's input
cells. The oscillator is placed on LLC_GPLL0T_IN and SCLK on the
clock-capable pin GR_PCLK3_0. The pinout is frozen at the shipping release,
because the upgrade image is loaded into boards already in the field, and
tools/pinplan.py refuses a plan that breaks any of these rules.

2.2 Banks and I/O Standards
===========================

The RGMII banks (2, 3, 6, 7) run at 2.5 V with LVCMOS25, as the PHYs' RGMII
pins do. The SRAM banks (0, 1) and bank 4 run at 3.3 V with LVCMOS33. The
host's quad-SPI lines and the interrupt line are therefore 2.5 V signals.
The I/O cells are fixed per signal as follows.

================================  ==========================================
Signals                           I/O cell
================================  ==========================================
RXD, RX_CTL                       DELAYG, then IDDRX1F on the port's RXC
TXD, TX_CTL, TXC                  ODDRX1F on clk_tx, TXC from constant 1/0
sram_a, sram_bw_n, controls       output register on clk_sram
sram_dq out, output enable        output and tristate registers on clk_sram
sram_dq in                        input register on clk_sram
sram_clk                          ODDRX1F on clk_sram_ph, constant 1/0
qspi_io                           registers on sclk
MDIO, MDC, PHY resets, LEDs       fabric registers on clk_core
================================  ==========================================

RGMII transmit and SRAM outputs use the fast slew rate and every other
output the slow one. card_rst_n, qspi_cs_n and both MDIO lines have their
pull-ups enabled. The generated tables below give every port of upf_top with
its pin, bank, VCCIO and I/O standard.

.. include:: pins.rst

2.3 Floorplan
=============

The pins are the only placement constraints. Every unit is placed by
nextpnr's static placer. Regions for the receive MACs beside their pins,
the table's clk_sram side under the SRAM pins and each lane between its two
ports were honoured by the placer, but none of four seeds routed with them
(run floorplan-01). They are kept in flow/floorplan.tsv for trials and are
not given to the release or CI runs.

The stream table fills a band along the top edge, under the SRAM pins,
because its clk_sram half talks to those I/O registers every cycle. The
lanes spread across the die between their N6 ports on the left and their
N3 ports on the right, and which lane takes which place changes with the
seed. The meters and the sessions lie in the middle among the lanes. The
receive MACs and their FIFOs spread from both edges inwards, and the
transmit MACs lie beside their pins.

The cells of each unit as placed on the committed seed 10 in run pnr-25 are
given below, with the box that holds the middle 90 % of them in tile
columns (X, from the left) and rows (Y, from the top). Logic cells lie in
X 2 to 124 and Y 2 to 93.

=====================  ================  ====================================
Unit                   Cells             Middle 90 %
=====================  ================  ====================================
Stream table           13,979            X43-118, Y2-27, top band
Downlink lanes 0 to 3  10,017 to 10,240  X38-88 Y67-93, X50-92 Y41-83,
                                         X7-52 Y7-48, X61-119 Y13-39
Uplink lanes 0 to 3    6,488 to 6,960    X4-65 Y74-92, X5-80 Y49-72,
                                         X3-45 Y13-51, X27-100 Y3-37
Meters                 4,516             X48-119, Y40-63
Sessions               2,390             X42-78, Y33-62
Receive MACs           16,389            X8-123, Y23-91, from both edges
Transmit MACs          2,602             beside their pins
Other                  9,831             X7-116, Y11-92
=====================  ================  ====================================

A picture of the placement is kept with each run record in runs/. The EBRs
used are 163 of 208, which leaves room for the upgrade image.

======================================================================
3 Clocks and Resets
======================================================================

3.1 Clocks
==========

Two PLLs make the internal clocks from the 25 MHz oscillator. PLL A makes
the transmit clock, and PLL B the SRAM, core and SRAM-phase clocks, so the
two clocks of the SRAM interface keep a fixed phase. The clocks and their
settings are listed below (VCO = 25 MHz x CLKFB_DIV x CLKOP_DIV, CLKI_DIV 1,
feedback from CLKOP, both VCOs inside 400 to 800 MHz).

===========  =========  ==================================  ==========================================
Clock        Frequency  Source and settings                 Logic
===========  =========  ==================================  ==========================================
osc_25       25 MHz     pin W2, LLC_GPLL0T_IN               PLL reference, reset controller
clk_tx       125 MHz    PLL A CLKOP, CLKFB_DIV 5,           eight transmit MACs, egress read sides
                        CLKOP_DIV 5, VCO 625 MHz
clk_sram     150 MHz    PLL B CLKOP, CLKFB_DIV 6,           SRAM controller, scheduler, maintenance,
                        CLKOP_DIV 3, VCO 450 MHz            counter engine
clk_core     90 MHz     PLL B CLKOS, CLKOS_DIV 5            lanes, meters, sessions, register bus
clk_sram_ph  150 MHz    PLL B CLKOS2, CLKOS2_DIV 3,         ODDRX1F of sram_clk only
                        180 degrees (CPHASE 3, FPHASE 4)
rx_clk[n]    125 MHz    PHY RXC of port n, +-100 ppm        receive MAC n and its FIFO write side
sclk         <= 50 MHz  host, pin K25, GR_PCLK3_0           quad-SPI shift register and bit counter
===========  =========  ==================================  ==========================================

Ports 0 to 3 are N6 lanes 0 to 3 and ports 4 to 7 are N3 lanes 0 to 3. The
card uses 14 of the 16 primary clock nets. The phase of clk_sram_ph is
derived in section 12.3. sclk runs only while qspi_cs_n is low.

3.2 Clock Crossings
===================

Every signal that passes between two of these clocks goes through one of
four kinds of cell: an asynchronous FIFO with Gray-coded pointers, a
two-stage synchronizer for a Gray counter or a level, a request/acknowledge
handshake whose data bus is held from request to acknowledge and has no
reset, or a reset
synchronizer that asserts at once and releases through two stages. nextpnr
does not time paths between clocks, so each crossing carries a bound on its
routed delay, which the release flow checks in the routed design against
the list in flow/crossings.tsv. The bound is the destination period, and for
Gray-coded pointers and counters the shorter of the two periods, so that at
most one bit of a pointer is in flight at a sampling edge. The crossings
are listed below by kind.

====================================  ====================  ===========  =======
Crossing (instances)                  From, to              Kind         Bound
====================================  ====================  ===========  =======
Receive FIFO pointers (8)             rx_clk[n], clk_core   Gray, both   8.0 ns
Clock monitor toggle (8)              rx_clk[n], clk_core   level        11.1 ns
Receive domain reset (8)              clk_core, rx_clk[n]   reset        8.0 ns
Receive domain reset, divider (8)     osc_25, rx_clk[n]     reset        8.0 ns
Transmit start count (8)              clk_tx, rx_clk[n]     Gray         8.0 ns
Host write and read FIFO pointers     sclk, clk_core        Gray, both   11.1 ns
Lost write word, late read word       sclk, clk_core        pulse        11.1 ns
sclk logic reset                      osc_25, sclk          reset        20.0 ns
Reset requests                        clk_core, osc_25      handshake    40.0 ns
Table quiesce acknowledge             clk_sram, osc_25      level        40.0 ns
Domain resets                         osc_25, each domain   reset        period
Reset controller status               osc_25, clk_core      level        11.1 ns
Quiesce request, clear on start       osc_25, clk_sram      level        6.7 ns
Lookup requests, counter updates      clk_core, clk_sram    Gray         6.7 ns
Lookup responses                      clk_sram, clk_core    Gray         6.7 ns
Stream commands                       clk_core, clk_sram    handshake    6.7 ns
Stream command results                clk_sram, clk_core    handshake    11.1 ns
Table ready                           clk_sram, clk_core    level        11.1 ns
Table link reset, clk_core half       clk_sram, clk_core    level        11.1 ns
Table link reset, clk_sram half       clk_core, clk_sram    reset        period
Descriptor write pointer, time base   clk_core, clk_tx      Gray         8.0 ns
Class 0 hold                          clk_core, clk_tx      level        8.0 ns
Age limit                             clk_core, clk_tx      handshake    8.0 ns
Descriptor read and freed pointers    clk_tx, clk_core      Gray         8.0 ns
Aged frames                           clk_tx, clk_core      pulse        11.1 ns
Lower-class frame on the wire         clk_tx, clk_core      handshake    11.1 ns
Frames sent                           clk_tx, clk_core      handshake    11.1 ns
Reply slot counts                     clk_core, clk_tx      Gray, both   8.0 ns
Egress and transmit report resets     clk_core, clk_tx      reset        period
Egress reset, clk_core half           clk_tx, clk_core      level        11.1 ns
====================================  ====================  ===========  =======

Egress, lane and table crossings exist once per lane or once per table
link, and "period" stands for the destination period. The egress buffer
data need no routed bound, because a frame's descriptor is written only
after its last word and reaches clk_tx through two synchronizer stages.
card_rst_n, the PLL lock signals and the MDIO input are asynchronous inputs
to two-stage synchronizers.

A reset synchronizer (reset_sync, or the unit flip-flop reset_local) is set
at no edge of the clock it serves, and neither is any logic function of its
output. Two rules follow for resets and synchronizer inputs, and
``make resets-check`` checks both in a flat generic netlist of upf_top.

====  ==========================================================================
Rule  Resets and synchronizer inputs
====  ==========================================================================
R1    A reset synchronizer output reaches a flip-flop only at an asynchronous
      set or reset pin, at the data pin of a synchronizer's first stage, or at
      the data and enable of a flip-flop that is held asynchronously by every
      cause that can set that synchronizer. It reaches no synchronous set or
      reset, no memory port and no other data or enable pin.
R2    The first stage of every synchronizer is driven by one flip-flop or one
      input pin, through at most an inverter.
====  ==========================================================================

Under R1 a flip-flop held by rst_core may read its unit's reset_local copy
of rst_core, because rst_core is the only cause that sets the copy.

A group that breaks R1 but whose torn value no reader can use, such as a
data register whose valid flag the same reset clears, is listed with its
reason in flow/resets_waivers.tsv. The reasons were judged by reading the
RTL and are not proved, and the check fails on a row that matches no
violation.

3.3 Card Reset
==============

A card reset is caused by card_rst_n low or by loss of lock of either PLL.
It is asserted at once in every domain and released through a two-stage
synchronizer in each domain, 2^18 osc_25 cycles (10.49 ms) after card_rst_n
is high and both PLLs are locked. The PHY reset outputs follow it, so every
PHY sees at least 10.49 ms of reset.

After a card reset every register holds its reset value, every port is empty
and every counter is zero. The stream table region of the SRAM (524,288
words) is cleared before the first lookup, which takes 3.5 ms at one write
per clk_sram cycle. Until the clear ends every lookup answers a miss without
reading the SRAM, and stream commands end at once with NOT_READY. Only a
further card reset stops the clear, and it starts again from word 0. A
clk_core reset does not reach it, and a clk_sram reset requested during it
waits for its end (section 3.4). The stream counter region is not cleared,
and an INSERT clears its handle's two counter words before it writes the
entry. Sessions, peers, meters and profiles are not cleared by hardware, so
the host must write every entry it uses after a card reset, and every
session it does not use with valid = 0.

3.4 Domain Resets
=================

Each domain can also be reset alone. The host writes a 1 to the domain's bit
of RESET_REQUEST. The request is held in the reset controller on osc_25,
which only a card reset clears, and is issued 8 osc_25 cycles (320 ns) later
as a reset of 16 osc_25 cycles (640 ns), so the register write that asked
has completed before the reset starts. A clk_sram request first asks the
stream table to quiesce. The table finishes its current move, makes its
posted writes, waits four clk_sram cycles for the last of them to leave the
pads, holds every further table write and acknowledges, and only
then is rst_sram issued, so no entry is torn. The table never acknowledges
before or during its clear after a card reset, because a clk_sram reset
would end the clear with the table reported ready. A clk_sram request made
during the clear therefore waits up to 3.5 ms, together with every domain
reset issued with it, and its bit of RESET_REQUEST reads 1 until the reset
has run. The reset controller stops asking for the clear when it issues the
first clk_sram reset, which the acknowledge places after the clear. The
receive clock monitor also resets a receive domain (section 3.5).

No port accepts a transfer while the logic behind it is in reset. A receive
MAC in reset ignores RX_CTL, a FIFO or handshake whose far side is in reset
holds its ready low, and a register access to a unit in reset is held until
the reset ends. When a reset ends, both sides of every crossing of that
domain restart from the same empty state, apart from the transmit report
crossings, which only a clk_core reset empties (see below). The first
transfer after the reset is accepted in the first cycle after the unit's
own reset ends. A stream command given within three clk_core cycles of the
end of a clk_core or clk_sram reset ends at once with NOT_READY, and the
host repeats it. What each reset alone clears, and what the other domains
see, is listed below.

Inside clk_core, rst_core reaches each large unit through one flip-flop of
that unit, which is placed among its logic: the core side of each receive
port, each downlink and uplink lane, the host side of the stream table and
the register slices between the ports and the lanes. The flip-flop is set at
once with rst_core and cleared at the first clk_core edge after rst_core
falls, so these units leave a clk_core reset in the same cycle, one cycle
after rst_core. The meters and the sessions write memories that a clk_core
reset keeps, and a reset that rises at no clock edge could tear the write in
progress. They take rst_core through a two-stage synchronizer of their own
instead, which the card reset sets at once, so their resets rise at the
second or third clk_core edge after rst_core rises and fall at the second
edge after it falls. Until then the meters finish the operations that they
hold and answer them. While a unit's reset is high, every ready it drives
is low and its receive lane stream offers no word. Session requests carry
no ready, and none is given before the sessions leave their reset, because
a lane asks for a session only after its receive port, held until one cycle
after rst_core, has delivered the first words of a frame. A register access is first
sampled by a unit at the fourth edge after rst_core falls, because the
register bus master takes rst_core through a two-stage synchronizer of its
own, holds the access while that copy is high and issues it from a
flip-flop. The register bus stages between the master and the units are
reset synchronously by a copy from a synchronizer of the same kind, so they
leave the reset in the cycle in which the master takes its first access.

==============  =============================================  =============================================
Reset           Clears                                         Seen by the other domains
==============  =============================================  =============================================
rst_rx[n]       receive MAC n and its FIFO, the frame being    The lane stream of port n ends the open frame
                received. The MAC ignores the rest of that     with an errored end (RX_ERROR) and then stays
                frame and takes the next frame that starts     idle.
                after RX_DV has been low.
rst_core        lanes, meter pipeline, session access, egress  Lookups, meter operations and counter updates
                write sides, transmit report crossings, every  in flight are lost. A stream command in
                counter kept in clk_core, clock monitors,      progress reads ABORTED, and the engine makes
                receive FIFO read sides, stream command        only the table writes that it had begun
                registers                                      (section 6.10). Queued frames are discarded,
                                                               and a frame on an N3 or N6 wire is ended
                                                               with an inverted FCS. Transmit reports still
                                                               in their crossing are lost. Host accesses
                                                               wait for the reset to end.
rst_sram        SRAM controller, scheduler, maintenance        Lookups waiting in clk_core are kept and
                engine, counter engine                         those already sent are sent again after the
                                                               reset, answered to each lane in request
                                                               order, so no frame is dropped for the reset.
                                                               Counter updates in the crossing are lost. A
                                                               command in progress ends ABORTED, unless it
                                                               is in its drain, which goes on to its end
                                                               (section 6.10). SRAM contents are kept, so
                                                               installed streams are found again.
rst_tx          transmit MACs, egress read sides,              Egress rings are emptied on both sides. Frames
                descriptor FIFOs                               being written are dropped as QUEUE, queued
                                                               frames are discarded uncounted, and a frame
                                                               on the wire is truncated, so it reaches the
                                                               peer with a wrong FCS. Transmit reports
                                                               already made reach clk_core.
card reset      everything above, registers, stream table      PHYs are held in reset.
                region of the SRAM
CS_N high       quad-SPI bit counter and command state         Nothing. Written words already taken are kept.
==============  =============================================  =============================================

The table above is written for the downlink. The effect of each reset on the
uplink of lane n is listed below. The uplink lane's rx_ready is low from the
start of a reset until one clk_core cycle after it ends, and while the lane
counters are cleared after it.

==========  ================================================================
Reset       Effect on the uplink of lane n
==========  ================================================================
rst_rx      The open N3 frame ends with an errored end word and is dropped
            as RX_ERROR. If its session read is out, the lane waits for it
            first.
rst_core    The open frame, frame records, reply requests, the session read
            and the meter operation in flight are lost without a drop event.
            The N6 rings are emptied on both sides and a frame on the N6
            wire is truncated. Transmit reports still in their crossing are
            lost. The class 0 backlog restarts from the time base.
rst_sram    None. The uplink uses neither the SRAM nor the stream table.
rst_tx      The N6 rings and descriptor queues are emptied on both sides.
            Frames being written or awaiting their verdict are dropped as
            QUEUE, queued frames are discarded uncounted, and a frame on the
            N6 wire is truncated. Transmit reports already made reach
            clk_core. A reply being written is finished in clk_core,
            discarded by the reply queue and counted as QUEUE.
==========  ================================================================

A clk_core reset restarts every counter kept in clk_core from 0. Each lane
clears its counter RAM in the 32 clk_core cycles after the reset ends. In
that time a counter read answers 0, the value the clear leaves, since
nothing counts until it ends, and a counter write waits for its end; every
other register access goes on at once. Every
domain reset keeps the configuration: the port registers (MAC, IPv4,
PCP_CLASS, thresholds, class 0 limit) and DRAIN_BOUND and AGE_LIMIT, which
only a card reset returns to their reset values, and the sessions, peers,
meter state, profiles and stream table. The register bus master, the
quad-SPI write FIFO and the global registers are reset by a card reset only,
so a write that asked for a clk_core reset is neither lost nor repeated. The
flag that marks a stream command in progress is also cleared by a card reset
only, so that STATUS shows a command cut by a clk_core reset (section 6.10).

Each egress sends two kinds of report from clk_tx to clk_core, each by a
handshake of its own. The wire report of every frame and reply is made as
its first byte goes out and gives the wire times of the frame for class 0
admission (section 9.3). The sent report of every frame whose last byte the MAC has
taken carries max(L, 60) + 4 bytes and is added to the port's TX_FRAMES
and TX_BYTES counters (section 9.6). The clk_tx side of both handshakes,
with the report that waits for each, takes only the clk_core reset of the
lane, through a reset synchronizer of its own that asserts with rst_core
and releases two clk_tx edges after it. A transmit reset does not reach
it, and a clk_core reset resets both ends of the crossing together. The
rules below hold for both egresses of a lane.

====  ==========================================================================
Rule  Transmit reports across resets
====  ==========================================================================
T1    A report reaches clk_core with exactly the value that the transmitter
      reported. A report of 0 bytes, or of a value that the transmitter did
      not report, is never delivered.
T2    A reset of clk_tx alone (rst_tx), at any phase of the crossing, loses no
      sent report of a frame whose last byte the MAC took before the reset,
      and that report is counted exactly once. A frame cut by the reset is
      not counted.
T3    A clk_core reset of the lane drops the reports still in the crossing.
      The transmit counters restart from 0 after their clear, and no frame
      whose last byte the MAC took before the clk_core reset is counted after
      it. rst_core also resets the transmit side of the egress, so no frame
      starts while it is high.
T4    No class 0 admission uses a wire_free earlier than the true end of a
      lower-class frame or reply that is still on the wire, across resets of
      either domain at any phase. The true end is the last FCS byte plus the
      12-byte gap, in the core byte-time base, and a frame cut by rst_tx ends
      when the MAC stops sending it.
T5    Every report is delivered at most once.
====  ==========================================================================

The sent report is taken in the cycle in which the MAC takes the frame's
last byte (section 9.6). A frame whose last byte was taken before a
transmit reset is therefore counted even when the reset cuts its padding or
FCS, and a frame that the reset cuts earlier is not. Only the pending flag
of a report samples the transmitter at that edge. The report's length is
copied from a transmitter register that has no reset, and the data bus of
the handshake has no reset either, so a report taken as a reset starts
keeps its value. A domain reset lasts 640 ns, so reports of one kind stay
further apart than the round trip of their handshake across a reset too,
and no waiting report is overwritten.

rst_tx stops the MAC at once, so a cut frame leaves the wire within one
clk_tx cycle, and a wire_free set for the whole frame is late but never
early. A clk_core reset does not reach the MAC, which ends the frame on the
wire with at most two further bytes of any value, the padding of a
short frame, the FCS and the gap, about 64 byte times in all. That is
shorter than the 640 ns (80 byte times) of a clk_core reset, so wire_free
and the time base restart from 0 together.

3.5 Receive Clock Loss
======================

Each receive domain drives a free-running toggle at RXC / 16, which a
monitor in clk_core synchronizes. The sequence on a lost clock is:

1. No toggle edge for 180 clk_core cycles (2.0 us) marks the clock lost.
   rst_rx[n] is asserted, the frame in progress is ended with an errored
   end and its buffer space returned, CLOCK_LOSS of the port counts the
   event, and the port's bit of IRQ_STATUS is set.
2. Until the monitor releases the port, its RX_STATUS[0] reads 1 and the
   port's receive counters stay readable, because they are kept in
   clk_core.
3. When toggle edges have been seen for 9,000 cycles (100 us) with no gap
   of 2 us, rst_rx[n] is released through the receive domain's
   synchronizer, the FIFO pointers restart from zero on both sides, and
   reception resumes with the next frame that starts after RX_DV has been
   low.

Transmission on the same port goes on throughout, because it runs on clk_tx.

3.6 Timing Sign-off
===================

The card is signed off on the routed result of nextpnr-ecp5 at speed grade
8, on the committed seed and on at least one of three others. Every clock
of the table in 3.1 must meet its FREQUENCY, and the routed log must hold
no hold violation. Every clock is placed on a primary global network and
none is derived through fabric logic, because nextpnr treats global
networks as free of skew and mistimes clocks that it relates to each
other. A routed log that relates two clocks fails the check.

The checks cover the paths listed below.

==============================  ==========================================
Paths                           Check
==============================  ==========================================
Register to register, setup     nextpnr, every clock
Register to register, hold      nextpnr, inside each clock, one corner
Clock crossings                 routed delay under the bound of 3.2
Pins                            interface budgets of section 12 only
Global network skew             none
==============================  ==========================================

======================================================================
4 Frame Formats
======================================================================

4.1 Lane Word
=============

Inside clk_core each port's frames travel as 32-bit words with start, end,
error and empty-byte marks (upf_pkg::lane_word_t). The first byte on the
wire is placed in data[31:24], and at the end mty gives the empty bytes (0
to 3) at the low end of data. The last word also carries in starts the
start count of the lane's transmit port at the frame's last FCS byte
(section 9.3). The receive MAC strips preamble, SFD and FCS, so a 64-byte
frame on the wire is 60 bytes (15 words) here. A frame that
fails in the receive MAC is ended by one word with eop and err set, mty 0
and the reason in data[3:0] (1 RX_ERROR, 2 LENGTH, 14 OVERFLOW), which also
carries sop when no word of the frame has been passed yet. In the receive
FIFO that word is written with sop and eop both set, which no valid frame
can use, because the shortest accepted frame is 15 words.

4.2 Downlink Encapsulation
==========================

A downlink N3 frame is the 58-byte outer header, the N6 frame without its
FCS (L bytes, 60 to 1,518) and a new FCS, so it is 62 + L bytes long (122 to
1,580). The outer header is given byte by byte below, with offsets from the
first destination address byte. Multi-byte fields are sent most significant
byte first.

======  =====  ==============================  =============================================
Offset  Bytes  Field                           Value
======  =====  ==============================  =============================================
0       6      Ethernet destination            peer mac
6       6      Ethernet source                 N3 port mac
12      2      EtherType                       0x0800
14      1      IPv4 version and IHL            0x45
15      1      TOS                             dscp << 2 of the QoS flow
16      2      total length                    44 + L
18      2      identification                  N3 port counter, see below
20      2      flags and fragment offset       0x4000 (DF)
22      1      TTL                             64
23      1      protocol                        17
24      2      header checksum                 ones' complement over bytes 14 to 33
26      4      source address                  N3 port ipv4
30      4      destination address             peer ipv4
34      2      UDP source port                 2152
36      2      UDP destination port            2152
38      2      UDP length                      24 + L
40      2      UDP checksum                    0
42      1      GTP-U flags                     0x36 (version 1, PT 1, E 1, S 1)
43      1      message type                    0xFF (G-PDU)
44      2      GTP-U length                    8 + L
46      4      TEID                            session remote_teid
50      2      sequence number                 N3 port counter, see below
52      1      N-PDU number                    0
53      1      next extension header type      0x85 (PDU session container)
54      1      extension length                1 (four bytes)
55      1      PDU type and spare              0x00 (PDU type 0, downlink)
56      1      PPP, RQI, QFI                   QFI of the flow in bits 5:0, bits 7:6 zero
57      1      next extension header type      0x00
58      L      inner frame                     N6 frame from destination MAC, without FCS
58 + L  4      FCS                             over bytes 0 to 57 + L
======  =====  ==============================  =============================================

The identification and the sequence number come from one 16-bit counter per
N3 port, which starts at 0 after a clk_core or card reset. A G-PDU carries
its current value in both fields, and it then advances, once for every G-PDU
committed as send, in the order in which the frames arrived on N6 (a frame
later discarded as AGED included). A frame dropped for any reason up to and
including LATE takes no value, so a class 0 frame that overtakes a lower
class on the wire can carry the larger number. Echo replies do not use the
counter (section 4.4). IDSEQ shows the value for the next frame in both
halves.

In the N3 egress ring a frame starts 2 bytes into its first word, so 15
words are kept for the header and the payload starts on a word boundary. The
transmitter skips the first 2 bytes.

4.3 Uplink Checks
=================

An uplink frame is checked in the order below. The first check that fails
gives the drop reason, and later checks are not made. ARP frames and GTP-U
echo requests leave this sequence at step 3 (section 4.4).

=====  ==========================================================  ==========
Step   Condition for the frame to go on                            Reason
=====  ==========================================================  ==========
1      FCS good, no rx_er from the first preamble byte on, no      RX_ERROR
       alignment error, at most 1,600 bytes with FCS
2      at least 64 bytes with FCS                                  LENGTH
3      EtherType 0x0800 and destination MAC equal to the port's    HEADER
       mac
4      IPv4 version 4, IHL 5, ones' complement sum over the        HEADER
       header 0xFFFF (IETF RFC 1071, section 1), destination the
       port's ipv4, MF clear and fragment offset 0 (DF ignored),
       protocol 17, total length at least 44 and 14 + total
       length within the frame without FCS
5      UDP destination port 2152 (source port, UDP length and      HEADER
       checksum not checked)
6      GTP-U version 1, PT 1, message type 0xFF, E set (S and PN   HEADER
       ignored, GTP-U length not checked)
7      next extension type 0x85, container length 1, PDU type 1    HEADER
       (uplink), next extension after the container 0, so the
       inner frame starts at byte 58
8      session TEID[11:0] valid and not blocked, and its teid_tag  TEID
       equal to TEID[31:12]
9      a valid flow of the session with the frame's QFI (the       QFI
       lowest such slot gives the class)
10     inner length (IPv4 total length - 44) of 14 to 1,518        LENGTH
11     uplink meter of the session not RED                         METER_RED
12     class ring below its threshold for the color                QUEUE
13     class 0 admission (section 9.3)                             LATE
14     frame not older than the age limit when its turn comes      AGED
=====  ==========================================================  ==========

A receive FIFO overflow ends the frame as OVERFLOW before these checks. The
metered length of an uplink frame is the inner frame length plus 4. The N6
transmit MAC pads the inner frame with zeros to 60 bytes and appends its
FCS.

4.4 ARP and GTP-U Echo Replies
==============================

An N3 port answers an ARP request whose destination MAC is broadcast or the
port's mac, with hardware type 1, protocol type 0x0800, lengths 6 and 4,
operation 1 and target protocol address equal to the port's ipv4. Any other
ARP frame is discarded as HEADER. It answers a GTP-U echo request that
passes steps 3 and 4 of section 4.3 (with an IPv4 total length of at least
40, since an echo request has no extension), has UDP destination port 2152
and carries version 1, PT 1, S 1 and message type 1. A type 1 message
without S goes on to the G-PDU checks and fails there as HEADER.

Replies wait in a reply queue of two 60-byte frames in the lane's N3 egress,
which the transmitter serves after class 0 and ahead of the class 1 ring. A
reply also takes a token from a bucket of two, which gains one token every
8 us (at each change of bit 3 of the microsecond count), so that a flood
of requests takes at most 84 byte times in 8 us of the N3 wire from the
lower downlink classes. The bucket is full after a card or clk_core reset.
A request that finds both reply slots taken, or no
token, is dropped and counted as QUEUE in the N3 port block. An echo reply
carries identification 0, because a datagram sent with DF set and no
fragments has no use for it (IETF RFC 6864, section 4.1), so the port's
counter of section 4.2 numbers G-PDUs only. The reply bytes are given below.

=======  ==========================================================================
Reply    Bytes after the SFD
=======  ==========================================================================
ARP      destination = request's Ethernet source, source = port mac, 0x0806,
         0x0001 0x0800 0x06 0x04 0x0002, sender = port mac and ipv4, target =
         request's sender MAC and IPv4 (42 bytes), 18 zero bytes, FCS
Echo     destination = request's Ethernet source, source = port mac, 0x0800,
         IPv4 0x45 0x00, total length 42, identification 0, 0x4000,
         TTL 64, protocol 17, checksum, source = port ipv4,
         destination = request's IPv4 source, UDP 2152 to the request's
         source port, length 22, checksum 0, GTP-U 0x32 0x02 0x0006, TEID 0,
         request's sequence number, N-PDU 0, next extension 0, Recovery 0x0E
         0x00 (56 bytes), 4 zero bytes, FCS
=======  ==========================================================================

4.5 N3 MTU
==========

The longest N6 frame without FCS is 1,518 bytes. Adding the IPv4 (20), UDP
(8), GTP-U (12) and PDU session container (4) headers gives an IPv4 total
length of 1,518 + 44 = 1,562 bytes, so the N3 network must carry an IP MTU
of at least 1,562 bytes, and nothing is fragmented. The longest N3 frame is
1,562 + 14 + 4 = 1,580 bytes with FCS, within the 1,600 bytes that the N3
receive MAC accepts.

4.6 Uplink Decapsulation
========================

The decapsulator takes the lane words of an N3 frame at up to one word per
clk_core cycle and makes the checks of section 4.3 as the words arrive. The
work done at each word is listed below.

=============  ==============================================================
Lane word      Work
=============  ==============================================================
0 to 2         destination and source MAC
3 to 8         EtherType, IPv4 header and checksum, inner length from word 4
9 to 11        UDP destination port, GTP-U flags and type, TEID[31:16]
12             session read for TEID[11:0], issued when steps 3 to 6 have
               passed so far and the frame goes on
13 and 14      PDU session container and QFI, taken after the session read
after 14       one cycle for the write decision, then the inner frame
last           frame record to the verdict stage
=============  ==============================================================

Each lane has one session read outstanding. The lane takes no further word
of the frame after word 12 (rx_ready low) until the session returns, 11 to
20 clk_core cycles later, and then spends one cycle on the write decision
after word 14. The receive FIFO of 512 words absorbs the hold. A minimum
G-PDU (72 bytes without FCS, 18 words) arrives in 96 byte times, 69 clk_core
cycles, and is taken in at most 40 cycles.

The frame is written only if steps 3 to 10 pass, its ring fill with the
whole inner frame (ceil(L / 4) words beyond the write pointer, counted from
the read pointer) is within the green threshold, and its class holds fewer
than 127 frames between the write decision and the transmitter. A frame
that fails the ring or descriptor test is not written, is still metered,
and is discarded as QUEUE unless the meter finds it RED. The descriptor
test keeps a class whose transmitter has stopped from holding up the lane,
because 127 minimum frames take only 508 of the 1,024 words of a ring.

The inner frame starts at byte 58, so ring word k holds inner bytes 4k to
4k + 3, the low half of lane word 14 + k and the high half of lane word
15 + k. Exactly ceil(L / 4) words are written, and bytes after the inner
frame are not.

After the last word the verdict stage gives the frame the first failing
reason of section 4.3. Frames that have passed steps 1 to 10 are metered
with the inner length plus 4. The yellow threshold is applied after the
meter, class 0 frames are admitted as in section 9.3, and the descriptor
{start, ceil(L / 4) words, L, send, now_us} is written. Frames leave the
verdict stage in arrival order, at most one every 4 clk_core cycles, and
every discarded frame gives one drop event for the N3 block of the lane.
ARP and echo requests are answered there in the same order (section 4.4).

======================================================================
5 Drop Reasons and Counters
======================================================================

Every discarded frame has one 4-bit drop reason. A downlink frame takes the
first failing reason in the order of the codes 1 to 9. Each port has one 32-bit
counter per reason that can occur on it, and a frame of an installed stream
dropped for reasons 5 to 9 is also counted in the stream's dropped-frame
word, which keeps the last reason (section 6.8). The reasons and the
counters that record them are listed below.

====  ==========  =========================================================  ================
Code  Name        Cause                                                      Counted in
====  ==========  =========================================================  ================
0     NONE        frame forwarded                                            stream, port
1     RX_ERROR    FCS error, rx_er, alignment error, giant over 1,600 bytes  port
2     LENGTH      frame under 64 bytes with FCS, N6 frame over 1,522, or     port
                  uplink inner frame outside 14 to 1,518
3     UNTAGGED    N6 frame without TPID 0x8100 at bytes 12 and 13 (0x88A8    port
                  counts as untagged)
4     MISS        stream not installed                                       port
5     BLOCKED     stream blocked                                             stream, port
6     SESSION     downlink session or flow invalid, or session blocked       stream, port
7     METER_RED   meter color red                                            stream, port
8     QUEUE       class ring threshold reached                               stream, port
9     LATE        refused by class 0 admission                               stream, port
10    AGED        older than the age limit at transmit                       port
11    HEADER      uplink outer header check failed                           port
12    TEID        uplink session invalid or blocked, or TEID tag wrong       port
13    QFI         uplink QFI not among the session's flows                   port
14    OVERFLOW    receive FIFO full                                          port
====  ==========  =========================================================  ================

Downlink drops are counted in the N6 port block of the lane and uplink drops
in the N3 port block, at the offsets of the Interface document. Uplink
frames have no stream, so they are counted per port only. A frame that is
later discarded as AGED has already been counted as forwarded in its stream.
OVERFLOW is counted by the receive counter RX_OVERFLOW of the port, which
counts spells of a full FIFO rather than frames, because frames that find
the FIFO full at their start are not seen at all. Each port also counts good
frames and bytes received and frames and bytes sent.

======================================================================
6 Stream Table
======================================================================

6.1 SRAM Map
============

The SRAM is a 1M x 36 pipelined no-bus-latency synchronous SRAM addressed in
36-bit words. It holds the stream table and the counters that change with
every frame, laid out as follows.

=================  ====================================================
Words              Content
=================  ====================================================
0x00000-0x7FFFF    stream table, word k of slot s in way w at
                   {1'b0, w, s[15:0], k[1:0]}, word 3 of a slot unused
0x80000-0x8FFFF    stream counters, handle h at 0x80000 + 2h and + 2h + 1
0x90000-0x97FFF    usage counts (upgrade image), flow f at 0x90000 + 2f
                   and + 2f + 1
0x98000-0x9BFFF    usage thresholds (upgrade image), flow f at 0x98000 + f
0x9C000-0xFFFFF    unused
=================  ====================================================

6.2 Slot
========

A slot holds 108 bits in its words 0 to 2, with word k carrying bits 36k +
35 to 36k. The fields are listed below.

==========  =======  =============================================
Bits        Field    Meaning
==========  =======  =============================================
62:0        key      {da[47:0], vid[11:0], pcp[2:0]}, da[47:40]
                     being the first byte on the wire
63          valid    slot holds an entry
75:64       session  session index
77:76       qf       QoS-flow slot of the session
90:78       meter    downlink meter
91          blocked  frames of the stream are dropped (BLOCKED)
106:92      handle   stream counter handle
107         spare    written 0
==========  =======  =============================================

6.3 Hashes
==========

Each way has its own slot index, computed from the key in two stages: a
nonlinear mixing stage common to both ways, and a 16 x 64 parity matrix per
way. With x a 64-bit value:

1. x = {1'b1, key[62:0]}.
2. Five rounds r = 0 to 4, each of which sets x = x ^ RC[r], replaces
   every nibble x[4i+3:4i] by S[nibble] with
   S = {C, 5, 6, B, 9, 0, A, D, 3, E, F, 8, 4, 7, 1, 2} (the PRESENT S-box),
   and moves bit i of x to bit (16 i mod 63) for i < 63, leaving bit 63 in
   place.
3. Bit j of the slot index of way w is the parity of x & M[w][j], for
   j = 0 to 15.

Three rounds are not enough. A key set that varies only inside one group of
four S-boxes (for example the 15 bits of VLAN ID and PCP under one MAC
address) reaches the last S-layer with one varying bit per nibble, so the
hash stays affine on it and the insertion study refused up to 3,724 of
32,768 such keys. Five rounds raise the degree enough that no structured set
of the study is refused. The constants RC[0..4] and M[w][j] are generated by
tools/gen_hash_consts.py into rtl/table/hash_consts.svh and
model/hash_consts.h, and the RTL may pipeline the rounds. The following
vectors, computed from the formula with the committed constants, check an
implementation.

==============  ====  ===  ================  ================  ======  ======
da              vid   pcp  key               mixed x           h0      h1
==============  ====  ===  ================  ================  ======  ======
000000000000    0     0    0000000000000000  4A81A99D9D3965DD  0xC65A  0xDF55
020000000001    100   5    0100000000008325  8F8AEAAE51299C3D  0x29B1  0xC0B1
001B21000010    10    0    000D908000080050  708B3EE15423093D  0x1930  0x7D00
FFFFFFFFFFFF    4095  7    7FFFFFFFFFFFFFFF  E2FA4EF0B2A8C6EB  0x76ED  0xC1AA
==============  ====  ===  ================  ================  ======  ======

6.4 Lookup
==========

A lookup reads six words in one uninterrupted burst, words 0, 1 and 2 of
slot h0 in way 0 and then of slot h1 in way 1. It hits in a way when the
slot is valid and its key equals the frame's key. When both ways hit, way 0
is used, since both copies are equal during a move. The result is {hit,
blocked, session, qf, meter, handle}, and the responses of a lane return in
request order. A hit on a blocked stream drops the frame as BLOCKED.

6.5 Insertion
=============

An insert whose key is present in either way fails with EXISTS. Otherwise
the maintenance engine follows two displacement chains, chain A from slot h0
of way 0 and chain B from slot h1 of way 1. A chain step reads one slot. If
the slot is free the chain ends there, and if it holds entry e the next step
of that chain reads e's slot in the other way. A slot that holds the same
key as the slot read by the chain's previous step also ends the chain. Such
a slot is the second copy of an entry that a clk_sram reset left in both
ways (section 6.10), and it is taken as free. Steps alternate A, B, A, B,
and the first chain to end is taken, which is the shorter one, or chain A on
equal length. A chain that needs more than CHAIN_MAX moves, or
that comes back to a slot it already holds (seen from the slot address, so
that slot is not read again), is abandoned. When both chains are abandoned
the insert is REFUSED, nothing has been written, and the status and the
interrupt report it. CHAIN_MAX is 16. The insertion study, run with the
model on 4,485 random and structured sets of 32,768 keys, found no chain
longer than 9 moves and refused no key with the five-round hash.

The moves of the chosen chain run from its far end. The last entry is
written into the free slot as one three-word burst, then the entry before it
over the last entry's old slot, and so on, and finally the new key into the
first slot. Every move writes an entry into its slot in the other way before
its old slot is overwritten, and no lookup burst is split by a write, so an
installed entry is found at every instant. A chain that ends at a second
copy writes that entry over its own copy, which leaves the slot as it was,
and the next move overwrites the first copy. The two copies therefore stay
equal until one of them is reclaimed. Insert done is reported when the last
write has been made.

6.6 Delete, Modify and Block
============================

Delete, modify, block and unblock read both ways and write every way in
which the key is present. Delete writes word 1 with valid cleared, modify
writes words 1 and 2 as one burst with the new session, qf, meter and handle
(blocked is kept), and block and unblock write word 2. A lookup burst is
never split by these writes, so it sees the old or the new entry. Their done
is reported only after the drain bound (section 6.7), counted in clk_core
from the arrival of the engine's result, which follows the last table write.
A session index or counter handle may be reused only after the delete of the
last stream that used it is done.

6.7 Drain Bound and Age Limit
=============================

Every descriptor carries the time of its frame's lookup in microseconds, and
the transmitter discards a frame, in any class, whose age exceeds the age
limit when its turn comes (AGED). A frame looked up before a change is
therefore either started within the age limit plus 1 us of stamp resolution,
or discarded, and it is on the wire for at most 12.8 us (1,600 byte times).
The drain bound must cover both, so the host must keep DRAIN_BOUND at least
14 us above AGE_LIMIT. With the defaults (100 us and 150 us) no frame of a
blocked or deleted stream starts after done is reported.

6.8 Stream Counters
===================

Each handle has two words. The word at 0x80000 + 2h counts forwarded frames
(36 bits), and the word at 0x80000 + 2h + 1 holds the last drop reason in
bits 35:32 and the count of dropped frames in bits 31:0. Both saturate at
all ones. Each frame updates one word by read-modify-write in the counter
engine, whose pending-write table of 8 words merges increments to a word
whose write is still in flight. An update to a word not in the table waits
while the table is full. Host reads and clears of a counter are operations
of the same engine, so none is lost or counted twice.

6.9 Scheduler
=============

clk_sram serves lookup bursts first, then counter read-modify-writes, then
maintenance and host access, so relocation gets only the bandwidth that
lookups leave. Writes are posted and drained in bursts to keep bus
turnarounds few. A deselect cycle is placed before every write burst and
after it (section 12.3), so a lookup that arrives during a burst waits for
the burst and one more cycle.

6.10 Behaviour after Reset
==========================

After a card reset the table region is cleared (section 3.3), so the table
is empty and the host reinstalls every stream. A clk_sram reset alone keeps
the SRAM contents, and lookups find every installed stream again as soon as
it ends. A host clk_sram reset waits for the end of the current move and for
its last write to leave the pads, so an insertion cut by it can leave one
entry in both of its slots. The two copies are equal, and delete, modify and
block write both, so neither can go stale, and the next delete of the stream
removes both. An insertion chain that reaches either copy reads the other
one at its next step and ends there (section 6.5), and its moves overwrite
the first copy. A copy therefore never makes a chain come back to a slot it
holds, and it costs a chain at most the one step to the other copy, so
insertions are refused only by CHAIN_MAX or by a revisit among other
entries.

A stream command cut by a clk_sram or clk_core reset ends ABORTED. The host
then learns with READ whether the key holds the old or the new entry and
gives the command again. Modify, block and unblock write absolute values, so
a repeated command leaves both copies equal.

A clk_sram reset ends ABORTED a command whose result has not reached
clk_core, and such a command has written nothing for its key. The engine
takes the reset only before a command starts or between the moves of an
insertion. A command that has ended in the engine is in its drain in
clk_core at most 51 ns later (one clk_sram and four clk_core cycles of the
result crossing), while rst_sram follows the end of the command by at least
120 ns (six clk_sram cycles to the grant and two osc_25 cycles in the reset
controller). The drain of a delete, modify, block or unblock is counted in
clk_core and needs nothing from clk_sram, so a clk_sram reset during it does
not end the command, which is done with OK at the drain bound.

A clk_core reset clears the stream command registers but not the flag that
marks a command in progress, which only a card reset clears. STATUS therefore
reads ABORTED from the first access after the reset until the next command
is written. A command still in the command crossing is lost in the reset.
The engine drops the result of every command that was in progress in it at
the reset, however many clk_core resets follow, and it stops such a command
before its first table write, or before the next move of an insertion,
which can leave a copy as above. A delete, modify, block or unblock that has
begun writing makes the rest of its writes in both ways. They end inside the
reset, which lasts 96 clk_sram cycles, so every lookup after the reset sees
them, and every frame looked up before them is discarded with the queues. READ therefore finds the key as it was before the command or as the
command leaves it, and a DELETE repeated after ABORTED that ends NOT_FOUND
needs no drain.

======================================================================
7 Meters
======================================================================

7.1 Arithmetic
==============

The card holds 8,192 two-rate three-color meters, color-blind and counting
bytes, with 256 profiles. The time base ticks every microsecond (90 clk_core
cycles) into now[15:0], which wraps. The fields are given below, rates and
token counts carrying 8 fractional bits.

=========  ======  =========================================================
Field      Bits    Meaning
=========  ======  =========================================================
cir, pir   20      profile rates in bytes per us x 256 (1 Gb/s = 32000)
cbs, pbs   16      profile burst sizes in bytes
tc, tp     24      meter token counts in bytes x 256
last       16      tick of the meter's last operation
profile    8       profile of the meter
=========  ======  =========================================================

An operation on meter m with B bytes (11 bits) computes the following, where
B = 0 is a refresh and now is the tick of the cycle in which the operation
is granted into the pipeline. The products are 36 bits wide and the sums are
formed wide enough not to overflow before they are clamped.

::

   dt  = (now - last) mod 2^16
   tc1 = min(tc + cir * dt, cbs << 8)
   tp1 = min(tp + pir * dt, pbs << 8)
   b   = B << 8
   B == 0     : no color   tc = tc1       tp = tp1
   tp1 <  b   : RED        tc = tc1       tp = tp1
   tc1 <  b   : YELLOW     tc = tc1       tp = tp1 - b
   otherwise  : GREEN      tc = tc1 - b   tp = tp1 - b
   last = now

The colors are coded GREEN 0, YELLOW 1 and RED 2. A downlink frame is
metered with its stream's meter and the N6 frame length with FCS as received
(64 to 1,522). An uplink frame is metered with its session's ul_meter and
the inner frame length plus 4. Red frames are dropped (METER_RED), yellow
frames meet the yellow threshold of their ring, and green frames the green
one. A frame is metered once it has passed the checks before METER_RED,
whatever happens to it later, so a frame dropped as QUEUE or LATE keeps the
tokens it took, and a frame cut by its class threshold is metered with its
full received length.

The sequence below, on a meter with cir 32000, pir 64000, cbs 2000 and pbs
4000 that starts with tc = tp = last = 0, checks an implementation.

====  ====  ======  ======  =======  ====
now   B     color   tc      tp       last
====  ====  ======  ======  =======  ====
10    1522  YELLOW  320000  250368   10
10    1522  RED     320000  250368   10
30    1522  GREEN   122368  634368   30
40    0     none    442368  1024000  40
40    64    GREEN   425984  1007616  40
====  ====  ======  ======  =======  ====

7.2 Pipeline
============

The meter pipeline takes one operation per clk_core cycle and forwards the
state of operations still in flight, so back-to-back operations on one meter
give exactly the sequential result. In each cycle the refresh is granted
first, then a host operation, then the frame requests, lower index first
(downlink lanes are requesters 0 to 3 and uplink lanes 4 to 7), and each
result equals the sequential result in grant order. The refresh visits one
meter per tick in turn, so every meter is refreshed every 8,192 ticks, well
within the 2^15 ticks that keep dt from wrapping between two operations.

A host write of a meter's state sets tc, tp and profile, and sets last to
the tick of the cycle in which the commit is granted. A host write of a
profile replaces its four fields at once. Both enter the pipeline as one
operation from the shadow of section 8.4, so no frame sees a half-written
meter or profile. Writes are acknowledged when they leave the last stage.

Host reads are answered before the last stage, so that a burst keeps the
register read rate of section 12.4. A state read is answered from stage 3
with the EBR word, over which the result about to be written and the two
results written since its EBR read are forwarded. It returns the state left
by every operation granted six or more cycles before it, and the five
operations granted after those are ordered after the read. A profile read
is answered from the profile EBR at stage 4, since profiles change only by
host commits, which hold the issue until they are written. The cycles from
request to acknowledge are listed below.

=============  ======================  ==============================
Read           Request to acknowledge  With the refresh granted first
=============  ======================  ==============================
Meter state    5 clk_core cycles       6 clk_core cycles
Profile        6 clk_core cycles       7 clk_core cycles
=============  ======================  ==============================

Meter state and profiles are kept by a clk_core reset, but
the time base restarts at 0, so the first operation on a meter after the
reset may fill its token counts up to cbs and pbs.

======================================================================
8 Sessions, Flows, Peers and Ports
======================================================================

8.1 Sessions and Flows
======================

The card holds 4,096 sessions. Session s holds valid, blocked, a 20-bit
teid_tag, the remote TEID used on N3, a peer index, an uplink meter and up
to four QoS flows, each with valid, QFI, egress class and DSCP. The local
TEID of session s is {teid_tag, s[11:0]}. Flow k of session s has the flow
index 4s + k, which numbers the 16,384 flows that the upgrade image counts.
A downlink frame uses the flow named by its stream's qf field, and it is
dropped as SESSION when the session is invalid or blocked or the flow is
invalid.

8.2 Peers
=========

The card holds 256 peers, each with the gNB's IPv4 address and the MAC
address of the next hop towards it.

8.3 Ports
=========

Each N3 port has a MAC address and an IPv4 address. The N6 ports need
neither, because the card passes N6 frames through without addressing them.
An N6 port maps PCP to a downlink egress class through its PCP_CLASS
register, whose reset value sends PCP 6 and 7 to class 0, 4 and 5 to class
1, 2 and 3 to class 2, and 0 and 1 to class 3. An uplink frame takes the
class of its QoS flow. Each port has green and yellow fill thresholds per
class and a class 0 residence limit (section 9).

8.4 Host Writes
===============

Sessions, peers, meter state and profiles are each written through one
shadow per table. Writes of words other than word 0 are staged, and the
write of word 0 commits word 0 and the staged words into the addressed entry
as one operation, while words not staged keep their values. The session and
peer tables are read in nine fixed time slots, one for each downlink lane,
one for each uplink lane and one for the host, which also makes the commit
write, so a lane read returns either the old or the new entry and never a
mix.

======================================================================
9 Egress
======================================================================

9.1 Classes and Rings
=====================

Each port has one dual-clock buffer of 16 KB (4,096 words of 32 bits), N3
and N6 alike, split into four class rings of 1,024 words. Class 0 is the
highest, and the classes are served in strict priority. Frames are written
into their ring in clk_core as they arrive and are never rolled back. Each
frame's verdict crosses to clk_tx as a descriptor {start word, words, length
in bytes, send, lookup time in us} in the descriptor queue of its class (128
entries per class). The transmitter sends the frames whose descriptor says
send and skips the others, and the freed space returns to clk_core through a
Gray-coded read pointer that steps one word at a time. A whole frame is in
the buffer before its descriptor is released, so a frame once started never
runs short. A class discards its refused and aged heads while one of its
frames is on the wire and releases their words after that frame, so a
skipped frame never delays the frame behind it.

A class whose frame is on the wire keeps examining its next head, and a
head that has aged or is marked skip is discarded at once, so a sendable
head is ready when the wire frees. The words of a head discarded while its
class sends are returned only after the frame on the wire has ended,
because freed words are counted from the read pointer and would otherwise
free that frame's tail.

Heads are loaded from the descriptor queues one per cycle with class 0
first. A class 0 head with no earlier class 0 descriptor queued is eligible
to start 6 clk_tx cycles after its descriptor pointer reaches clk_tx,
however many heads of the lower classes are being discarded.

A class 0 frame or a reply is picked as soon as the frame on the wire has
given its last byte to the MAC, and it then waits in the register slice in
front of the MAC while the MAC pads that frame, sends its FCS and waits out
the gap. A frame of a lower class is picked no earlier than PAD + 10 clk_tx
cycles after that last byte, with PAD the bytes of padding that the MAC
adds to the frame (60 less its length, or none). Its first byte then
reaches the register slice PAD + 16 cycles after the last byte, which is
when the MAC needs it to keep the gap at 12 bytes, so frames of one class
still leave back to back. A class 0 hold that reaches the transmitter
while the MAC finishes the frame before still stops the lower-class frame
(section 9.3). The head of a lower class is judged for age (section 9.4)
when the last byte is taken and not again until its pick, so a head that
ages in between is sent and no head has to be loaded in its place.

9.2 Fill Thresholds
===================

Each class ring has a green and a yellow threshold in words (0 to 1,024,
larger values acting as 1,024). A frame takes 15 + ceil(L / 4) words of an
N3 ring and ceil(L / 4) words of an N6 ring. It is discarded as QUEUE when
the ring fill, counted from the read pointer to the end of the frame, is
above the threshold of the frame's color (equal is kept). A frame that
passes the green threshold is found while it is written and is not written
further. An uplink frame is checked against the green threshold with its
whole inner frame before its first word is written, because its length is
known from the outer header (section 4.6). The defaults are derived in section 11.5.

9.3 Class 0 Admission
=====================

The residence of a class 0 frame runs from its last FCS byte on RXD (t_pin)
to its first destination address byte on TXD, less the wait behind the
frame of any class that was on the wire at t_pin, up to the end of that
frame and its gap. Every class 0 frame that leaves must have a residence
under 2 us. A wait behind any other frame counts, whether it is a class 0
frame queued ahead or a lower-class frame.

A class 0 frame is admitted only if its predicted residence is below the
port's limit (C0_LIMIT, 2,000 ns by default). Time is counted in byte times
of 8 ns. With t the time stamp of the frame's last word, the time of its
last FCS byte on RXD is estimated as t_pin = t - R, and the prediction is:

::

   ready      = max(t_pin + F, t_a + K)
   departure  = max(ready, backlog_end, wire_free + 8)
   excuse     = max(t_pin, wire_end - 4 of the frame on the wire at the last byte)
   residence  = departure - excuse
   residence >= C0_LIMIT / 8 (truncated)  : discard as LATE
   otherwise  : backlog_end = departure + L + 82

The transmitter reports every frame and reply that it starts, of any
class. The report gives wire_start, the time of the frame's first preamble
byte, and wire_end, the end of its gap, each 0.8 to 3.2 byte times after
the true time. Each transmit MAC also counts the frames that it starts,
modulo 4, and the report carries that count with its own frame included.
The receive port of the lane that sends on the MAC (N6 port n for N3 port
n, N3 port n for N6 port n) stamps every frame with the count that it sees
at the frame's last FCS byte (lane word field starts, section 4.1). The
frame on the wire at the last byte is the reported frame whose count equals
the stamp. A frame is counted only once its first preamble byte has left,
and wire_end - 4 is never after its true end, so the excuse is never larger
than the true wait behind the frame on the wire, and a residence below the
limit is below it on the wire too.

The count reaches the receive port in Gray code through three clk_tx
flip-flops, which delay it by 24 ns, and a two-stage synchronizer, and the
receive MAC keeps the count of the cycle in which it takes each byte. In
the card testbench a frame is counted when its first preamble byte on TXD
leads the last FCS byte on RXD by 12.5 ns and more, and not when it leads
by 11.7 ns or less. On the card the route into the synchronizer, which is
bounded at 8 ns (section 3.2), counts a frame later, and the output cells of
TXD move its preamble up to a few ns later than the testbench models. A
frame that starts 24 ns or more before the last byte is therefore counted,
and one that starts after it is not. These card figures are reasoned from
the bound and the cells, not measured. The count wraps at four, and four
frames take at least 336 byte times on N3 or N6, so a report with the
stamp's count whose wire_start lies more than R after t_pin belongs to a
later frame than the one counted, which had started before the lane took
the last word, and it is not taken.

wire_free is the wire_end of the last lower-class frame or reply. The
holds below keep a lower-class frame from starting after the last byte of
a class 0 frame, except behind a downlink lane that lags at word 3, so the
departure is not moved by a lower-class frame that starts after the
admission step.

F = 125 byte times (1,000 ns) is the fixed latency from RXD to TXD and R
the receive path, 16 byte times (128 ns) on the downlink and 36 byte times
(288 ns) on the uplink, each a figure with margin over the measured path
(section 11.4). R must not be below the real receive path, because a late
t_pin would shorten every residence. L is the frame length on the lane (the
N6 frame without FCS), and 82 byte times add the 58-byte header, the FCS,
preamble and gap on N3. For an uplink frame the N6 wire time of its inner
frame, max(L + 4, 64) + 20 byte times, takes the place of L + 82.
backlog_end is moved up to the current time whenever it falls behind, so it
is the time at which the class 0 frames already admitted will have left at
the port rate. A wire report already made reaches clk_core through a
transmit reset (section 3.4, rule T4). A lower-class frame delays the departure of the class 0
frame and, through backlog_end, of every class 0 frame behind it. Its wait
is taken out of the residence only for a frame whose t_pin falls inside it.
On N6 a frame under 60 bytes is counted with its padding.

A predicted departure is never earlier than the true one, because F, K and
wire_free + 8 are bounds that are never early and backlog_end carries them
to the frames behind. It is later by at most F - R - d, with d the shortest
time from the lane taking the last word to the first destination address
byte, because t_pin + F is t + F - R and the frame cannot leave before
t + d. The unit testbench of each lane measured d as 65 byte times (520 ns)
on the downlink and 37 (298 ns) on the uplink, with its table and sessions
answering at once, so a departure is late by at most 44 and 52 byte times.

The excuse ends at the frame on the wire, so a frame behind it is charged
the wire time of the class 0 frames queued after that frame, the preamble
of the first of them, the lateness of its prediction and the 4 byte times
of the excuse. With a departure predicted exactly, one queued class 0
frame of up to 155 bytes on the downlink (W = 237 byte times) still admits
the frame behind it, and one of 156 bytes does not. On the uplink the limit
is an inner frame of 213 bytes. A lateness of F - R - d lowers these
limits by up to 44 and 52 bytes. These cases are among the reference
model's vectors.

On the downlink a frame of a lower class does not start on N3 while a class
0 frame is between its classification and the head of its ring. The class
of an uplink frame is known after lane word 14, up to 1,486 byte times
before the last byte of a maximum G-PDU, and holding the N6 port from then
would idle it for most of the frame. A written uplink class 0 frame
therefore holds the lower classes from the earlier of the two times below
until it is at the head of its ring, with t12 the time at which the lane
takes word 12:

::

   hold start = min(t12 + total length - 34 - 96, last word taken)

t12 + total length - 34 predicts the last FCS byte. The lead of 96 byte
times covers the lag of the lane behind the wire at word 12 (about 14 byte
times), the crossing of the hold to clk_tx and the pick of a lower-class
frame (X and S in the table below). A class 0 frame that is refused before
it is written starts no hold.

The class of a G-PDU is known only at its write decision, after word 14
and the session read, up to about 40 byte times after word 10 (two words at
the pace of the wire, a session read of 20 clk_core cycles and two cycles
more). For the shortest G-PDU (76 bytes on N3) that is about 21 byte times
after its last byte. A frame is taken as a G-PDU from word 10, where the
checks of section 4.3 have passed so far and the GTP-U message type is
G-PDU. A G-PDU whose hold would start before its write decision therefore
holds the lower classes provisionally until the decision, from the time
given below.

==========================  ================================================
IPv4 total length           Provisional hold from
==========================  ================================================
up to 130 bytes             word 10
over 130 bytes              its hold start, if its class is not yet known
==========================  ================================================

A frame written in class 0 holds on from its write decision as above, and
any other frame releases the lower classes there. A frame that ends before
its decision releases them as it ends. A total length of at most 130 bytes
(34 + 96) puts the hold start at word 12 or earlier, and such a G-PDU is
held from word 10 because word 12 of the shortest G-PDU comes only 24 byte
times before its last FCS byte. Word 10 holds bytes 40 to 43, 32 byte times
before that last byte. A lower-class frame picked just before the hold
reaches the transmitter starts at most 13.4 byte times after the lane takes
word 10, one clk_core and three clk_tx cycles for the crossing and S for
the pick. No lower-class frame therefore starts after the last byte of a
class 0 G-PDU while the lane takes word 10 within 18.6 byte times of its
last byte on RXD. The receive path takes up to 16 of these (section 11.4),
and the lane brings no backlog into a frame, because it takes a minimum
G-PDU in at most 40 of its 69 cycles (section 4.6).

Every G-PDU with a total length up to about 162 bytes (inner frames up to
about 118 bytes) gets a provisional hold, whatever its class. The
transmitter sees it for at most 44 byte times, so it can keep a
lower-class frame from starting for that long once per such G-PDU. Under
an overload of minimum G-PDUs, one every 96 byte times on N3, a lower-class
frame can start on N6 only between two holds, so a backlog of minimum
frames leaves at one frame per G-PDU, 84 of every 96 byte times (87.5 %),
instead of back to back. A backlog of maximum frames loses at most one
hold per frame, 44 of 1,542 byte times.

On the downlink the hold starts when the lane takes word 3 (h below). A
lower-class frame picked just before the hold reaches the transmitter
starts at most X + S = 14.4 byte times after h, and the last FCS byte of a
64-byte frame comes 48 byte times after word 3 on RXD. No lower-class frame
therefore starts after the last byte of a class 0 frame while the lane
takes word 3 within 33.6 byte times of its last byte on RXD. The receive
path takes up to 16 of these (section 11.4).

A lane can fall further behind the wire. The downlink lane stalls at word 3
while its previous lookup request waits for the stream table, which takes
none during a clk_sram reset or while 16 requests are unanswered, and both
lanes stall while a queue of theirs is full and while the counters clear
after a reset. The receive FIFO then takes the backlog, up to 512 words
(about 2,060 byte times), and a class 0 frame can end in it before the lane
has seen its class. A lane is therefore behind the wire from the first
cycle in which it refuses a waiting word until the next cycle in which its
input is empty. While it is behind, the lower classes are held as by a
class 0 frame between its classification and the head of its ring, and
each word taken is stamped with now_bt of the last cycle in which the input
was empty instead of the current now_bt.

The lane was not behind before the word it first refuses, so that word
reached it on time, and every frame that ends behind that word is held no
later than if the lane had taken it. The bound above therefore holds for
every class 0 frame. Every word taken while the lane is behind reached its
input after the stamp, because the input was empty then, so t - R is never
later than the frame's last FCS byte. The stamp is kept within 16,384 byte
times of now_bt. A class 0 frame stamped this way is charged the whole
stall, and it is refused as LATE unless the stall was short. The port idles
while the lane is behind, which happens only after a reset, during a
clk_sram reset and while the stream table or a queue of the lane is full.

On the uplink the session read holds the lane for a time that R covers, so
only the counter clear and a full frame or reply request queue put the
uplink lane behind. Its hold start is computed from the stamp of word 12 and
is therefore never later than without the stall.

A frame or reply started on N3 inside a downlink hold would have to leave
N3, with its preamble and gap, before the held frame can need the wire. It
must also leave the held frame's predicted departure where it is, because
backlog_end carries any move to the class 0 frames behind it and can make
one of them LATE. Both conditions are taken from h, the clk_core edge at
which the lane takes word 3 of the oldest held frame, with the figures
below in byte times.

====  ==============================================================  =================
Name  Interval or length                                              Byte times
====  ==============================================================  =================
D     h to the held frame's first preamble byte on TXD, at least      125.9 (1,007 ns)
X     h to the first pick that can see the hold, at most              5.4 (43.1 ns)
S     pick to first preamble byte on TXD (lower class or MAC idle)    9
W     N3 wire time of a reply (preamble, frame, FCS and gap)          84
W     N3 wire time of a downlink frame                                142 or more
====  ==============================================================  =================

D is the shortest path through the lookup, the session read, the meter, the
admission steps, the header write, the descriptor crossing, the head load
and the MAC. It takes 61 clk_core, 29 clk_sram and 17 clk_tx cycles with
every queue and pipeline empty, and the shortest that the testbench
measured is 1,014.7 ns. A lookup answered before the table is ready does
not read the SRAM, but it is a miss and its frame never needs the wire. A
frame of W byte times whose first preamble byte goes out at q leaves by
q + W, and the wire_free that it reports is at most q + W + 3.2. The held
frame's ready time t_pin + F is at least h + 123, because the lane takes
its last word 11 cycles or more after word 3. The frame may therefore start
only if

::

   q + W  <= h + D        : gone before the held frame needs the wire
   q + W  <= h + 111.8    : wire_free + 8 <= t_pin + F

In the worst phase of the crossing q is at least h + X + S = h + 14.4, so
the first condition admits W up to 111.5 byte times and the second up to
97.4 byte times. A downlink frame never fits. A reply fits when its
preamble starts within 27.8 byte times of h. With the MAC idle that is a
pick within 18.8 byte times of h, which is within 13 clk_tx cycles after the
transmitter sees class0_hold rise. A reply picked at the last byte of
another frame waits up to 9 byte times more for that frame's FCS and gap.
The transmitter does not use this window, and a reply waits out the hold
like a lower-class frame (section 9.5). Replies are paced at one per 8 us
by their token bucket, and the window would tie the transmitter to the
shortest path through the stream table, the sessions and the meters, which
a later change there could shorten without a failing test. The N3 time
that a downlink hold leaves idle is therefore the cost of never delaying a
class 0 frame, and it is shed as lower-class excess.

t_a is the time at which the frame's verdict reaches admission, after its
lookup, session read and meter. K = 64 byte times (512 ns) is the latency
from admission to the first destination address byte on TXD with the port
idle: 47 to 50 byte times in the lane, 12 in the MAC's register slice,
preamble and output cells, and 2 of margin. With a prompt verdict t_a + K is
below t_pin + F and changes nothing. A frame whose verdict comes late, such
as one whose lookup waited out a clk_sram reset, has its departure
predicted from the time it can really leave and is discarded as LATE when
that exceeds the limit. Like F, K must not be below the true latency.

Each lane keeps its own time base now_bt, a 16-bit count of byte times in
clk_core that advances by 125/90 per cycle through a remainder, so it steps
by 1 or 2. A word is stamped with now_bt at the clk_core edge at which the
lane takes it, or with the earlier stamp given above while the lane is
behind the wire. Times are compared by their signed 16-bit difference, which
is right while they lie within 32,767 byte times (262 us) of each other.
backlog_end is moved up to now_bt in every clk_core cycle in which it has
fallen behind, and wire_free is kept no more than 16,384 byte times behind
now_bt, so neither can wrap into the future. A verdict can be late without
any reset, even on an idle port, so a C0_LIMIT close to F can refuse a lone
frame, and a class 0 frame whose verdict comes more than 262 us late would
be admitted with a wrong residence. Only a host that keeps clk_sram in reset
that long by repeated requests can cause it. C0_LIMIT is given in ns (0 to
65,535) and used in byte times, truncated.

Each lane keeps the last four wire reports of its port (class0_excuse).
The excuse is registered four clk_core cycles after t_pin from the reports
kept by then, and its largest value is kept while t_pin stays, so frames
that start later cannot push the frame on the wire out of the four. The
report of the counted frame must therefore be kept four cycles (5.6 byte
times) before the admission step samples the excuse. The lane unit
testbenches measured at most 16.9 byte times from a first preamble byte on
TXD to the report in class0_excuse, and at least 30.4 byte times on the
downlink and 28.9 on the uplink from a class 0 frame's last FCS byte to its
admission step, with the downlink's receive path at 12.4 byte times and the
table, sessions and meters answering at once. The step therefore sees every
report made by the last byte with at least 6.4 byte times to spare, and
both testbenches fail when it does not. A frame that enters the commit
after four more frames have started, such as one stamped while its lane
was behind the wire, finds no report with its count or an older one that
ended before its last byte, which can only shorten its excuse. A report
that falls more than 16,384 byte times behind now_bt is dropped, before the
wrapping compare could place it in the future. A transmit reset empties the
reports and returns the start counts to 0, because the frame that it cuts
ends before its wire_end. A stamp taken before the reset that matches a
report made after it names a frame that started more than R after t_pin,
which is not taken.

A verdict is prompt, so that t_a + K changes nothing, when t_a is at most
t_pin + F - K, which is t + 45 byte times on the downlink and t + 25 on the
uplink. On the downlink the class is taken from the PCP through PCP_CLASS
when the lane takes word 3, ahead of the lookup, and an untagged frame is
class 3. A hold ends four clk_core cycles after its frame is released by
the commit, whether the frame is sent or discarded (a miss, a blocked
stream, a red meter, LATE or a receive error), so a discarded frame never
holds the lower classes. The shortest G-PDU carries a 14-byte inner frame
and has 76 bytes with its FCS, and the longest has 1,580. wire_start and
wire_end lie 0.8 to 3.2 byte times after the true times, because the
now_bt that takes a report lies 3.8 to 6.2 byte times after the frame's
first destination address byte, from the crossing and the step of the time
base. WIRE_LEAD adds 3 byte times to the preamble and WIRE_TAIL takes 3
byte times off the rest. The lane unit testbenches measure both against
the first preamble byte and the end of the gap on TXD.

9.4 Age Discard
===============

The transmitter compares the age of the frame at the head of each ring with
AGE_LIMIT (100 us by default) and discards a frame whose age in whole
microseconds exceeds it (AGED), in every class, so a starved class cannot
hold a frame past the drain bound.

9.5 Reply Queue
===============

The N3 egress of each lane holds a reply queue of two 60-byte frames of 15
words, written by the uplink in clk_core and read by the transmitter, whose
slot counts cross as two-bit Gray codes. The transmitter serves the queue
after class 0 and ahead of the class 1 ring. A reply is never aged, waits
like a lower-class frame while a class 0 frame is between its
classification and the head of its ring, and is reported to class 0
admission as a lower-class frame when it starts. A reply that an egress
reset cuts while it is written is dropped whole. The N6 egress has no reply
queue.

9.6 Transmit Counting
=====================

Each egress reports every frame whose last byte the MAC has taken, with
max(L, 60) + 4 bytes, where L is the frame length without FCS, so the count
runs from the destination address to the FCS after padding. The MAC takes a
byte when the register slice in front of it does, and the report is taken
in that cycle. It crosses to clk_core by a handshake, which takes the next
report at most 14 clk_tx cycles after the last, while frames end at least
84 byte times apart. The N3 block counts the downlink frames and the
replies, and the N6 block the uplink frames. A frame that a reset cuts
before its last byte is taken is not counted, and section 3.4 gives the
rules for reports across resets.

======================================================================
10 Usage Reporting (Upgrade Image)
======================================================================

The upgrade image counts every frame per session and QoS flow (16,384
flows). Each flow has a packet count and a byte count in SRAM, armed at its
volume threshold and counted down, and the threshold itself in a third word
that is read only when a report is made (section 6.1). A counted frame
updates only the first two words, by two reads and two writes. A flow whose
byte count reaches zero, or that stays idle past its timer, is marked
pending. Idle counts and pending flags are held on chip. A report engine
turns pending flows into records in an on-chip record FIFO and raises the
interrupt, and its read-and-reset of a flow's counts is an operation of the
counter engine, so no frame is counted twice or lost. A full FIFO delays
reports and loses none. A flow with no threshold has its byte count armed at
its maximum, so it reports before the count wraps.

Register reads have no side effects, so the host removes records from the
FIFO by writing the number of records it has read to an acknowledge
register. Words fetched ahead by the register port are therefore never lost.

======================================================================
11 Budgets
======================================================================

11.1 SRAM Bandwidth
===================

The SRAM moves one 36-bit word per clk_sram cycle, 150 Mword/s, of which 70
% (105 Mword/s) is taken as usable after turnarounds and scheduling. The
demand is worked at minimum frames on every port at once. A 64-byte frame
with 8 bytes of preamble and SFD and 12 bytes of gap takes 84 byte times
(672 ns), so each port carries 1.488 Mframe/s. Downlink frames make the
lookups and the stream counter updates, and in the upgrade image every frame
in both directions makes a usage update. The demand is listed below.

=============================  ===========  ===================  ==========
Demand                         Mframe/s     Words per frame      Mword/s
=============================  ===========  ===================  ==========
Lookups, 4 N6 ports            5.952        6 reads              35.71
Stream counters                5.952        1 read, 1 write      11.90
Shipping image                                                   47.62
Usage counts, 8 ports          11.905       2 reads, 2 writes    47.62
Upgrade image                                                    95.24
=============================  ===========  ===================  ==========

The shipping image uses 45.4 % of the usable 105 Mword/s and the upgrade
image 90.7 %, which leaves 9.8 Mword/s for relocation, host access and
reports in the worst case. The deselect cycles of section 12.3 come out of
the 45 Mslot/s set aside. In the worst case every counter write is drained
alone and costs two of them, 11.90 Mslot/s in the shipping image, and the
upgrade image's usage writes add at most 16.86 Mslot/s in all. The usage demand takes 1.488 Mframe/s on the N3
ports too, which bounds the uplink from above, since the shortest G-PDU (a
14-byte inner frame) takes 96 byte times, or 1.302 Mframe/s.

An insertion with CHAIN_MAX = 16 reads at most 6 + 6 x 16 = 102 words (the
presence check, which is also the first step of both chains, then 3 words
per further step) and writes at most 3 x 16 + 3 = 51 words, 153 words in
all. On the 9.8 Mword/s left in the worst case that is 16 us, so at least
60,000 insertions per second can be made with every port at full load. The
insertion study measured 6.04 reads per insertion on average and 57 at
worst.

11.2 Block RAM
==============

The device has 208 EBR of 18 Kbit, each usable as 16K x 1, 8K x 2, 4K x 4,
2K x 9, 1K x 18 or 512 x 36. Each table below is counted at the shape that
needs the fewest blocks. The per-unit figures of the requirements (130 EBR
shipping, 142 with the upgrade) are estimates, and the count below replaces
them until synthesis of the whole image reports the real figure.

===========================================  =================  =====
Unit                                         Shape              EBR
===========================================  =================  =====
Receive FIFOs, 8 x 512 x 38                  512 x 36, 512 x 2  16
Port and drop counters                       512 x 36           2
Stream table FIFOs and pending-write table   512 x 36           6
Meter state, 8,192 x 72 bits                 512 x 36, 16 x 2   32
Meter profiles, 256 x 72 bits                512 x 36, 1 x 2    2
Sessions, 4,096 x 135 bits                   2K x 9, 2 x 15     30
Peers, 256 x 80 bits                         512 x 36, 1 x 3    3
N3 egress buffers, 4 x 4,096 x 32            512 x 36, 8 each   32
N3 descriptor RAMs, 4 x 512 entries          512 x 36, 2 each   8
N6 egress buffers, 4 x 4,096 x 32            512 x 36, 8 each   32
N6 descriptor RAMs, 4 x 512 entries          512 x 36, 2 each   8
Register bus                                 512 x 36           4
Shipping image                                                  175
Idle counts and pending flags, 16,384 x 8    2K x 9, 8 x 1      8
Usage record FIFO                            512 x 36           2
Upgrade image                                                   185
===========================================  =================  =====

The shipping image needs 84.1 % of the EBR and the upgrade image 88.9 %. The
session entry is 1 + 1 + 20 + 32 + 8 + 13 + 4 x 15 = 135 bits, which fits 15
blocks of 9 bits, twice in depth. Out-of-context synthesis of the units
built so far (Yosys synth_ecp5) gives 34 EBR for the meters, 33 for sessions
and peers, and 10 for one downlink lane, whose descriptor RAM the plan had
not counted. The N6 descriptor RAMs are counted on the assumption that the
uplink egress is built the same way. The latest place and route of the card
without its uplink (runs/pnr-02-registered-crossings.md) used 115 EBR, and
the whole shipping image of 16e76db uses 163 (pnr-25).

11.3 Logic
==========

The requirements estimate the logic per unit as follows. These are
estimates, and the synthesis reports of both images replace them.

==============================================  =====  ========  ======
Unit                                            Count  LUT each  LUT
==============================================  =====  ========  ======
RGMII MAC with FIFOs and counters               8      2,000     16,000
N6 parser and key extractor                     4      800       3,200
Stream table                                    1      6,000     6,000
Meters                                          1      3,000     3,000
QoS-flow mapper and GTP-U encapsulator          4      2,500     10,000
GTP-U decapsulator and TEID/QFI check           4      1,500     6,000
Register bus and table maintenance              1      2,000     2,000
Shipping image                                                   46,200
Usage counting and reporting                    1      6,500     6,500
Upgrade image                                                    52,700
==============================================  =====  ========  ======

Of the 83,640 LUT4 of the device, the shipping image takes 55.2 % and the
upgrade image 63.0 %. The meters use 4 and the upgrade 2 of the 156
MULT18X18D. Out-of-context synthesis gives 2,791 LUT4 for one downlink lane
(parser, encapsulator and N3 egress, estimated at 3,300), 2,034 for the
meters (estimated at 3,000) and 785 for sessions and peers. The latest place
and route of the card without its uplink used 39,118 TRELLIS_COMB cells
(LUT4 and carry halves).

11.4 Class 0 Residence and Bursts
=================================

The fixed latency of a class 0 frame, from its last FCS byte on RXD to its
first destination address byte on TXD with nothing queued ahead, is planned
as follows.

===============================================  ======
Step                                             ns
===============================================  ======
Receive MAC and FIFO crossing                    100
Pipeline across the die                          100
Lookup completion after the end of the frame     300
Meter and commit                                 150
Header write                                     170
Crossing, scheduling and preamble                150
Total                                            970
===============================================  ======

In the card testbench a port with nothing queued measured 752 to 845 ns from
the last FCS byte on RXD to the first destination address byte on TXD while
only its own lane was loaded, and 821 to 947 ns with all four lanes at line
rate, because the lanes share the table and the meters. Of this, 66 to 92 ns
passed before the lane took the last word. The three register slices placed
later between each receive port and its lane add 33 ns, which was not
measured again, so the downlink's R is 128 ns. The uplink holds its lane
during the session read, and its unit testbench measured up to 223 ns from
the last FCS byte to the last word taken without the slices, so its R is
288 ns. The admission constants of section 9.3 are set above the largest
figures, with F at 1,000 ns. F
must not be below the true fixed latency, so that every predicted departure
is later than the true one and the measured residence never exceeds the
predicted one.

On the downlink a frame of L bytes (without FCS) arrives every L + 24 byte
times on N6 and leaves every L + 82 byte times on N3, so each frame of a
back-to-back burst on an idle port waits 58 byte times (464 ns) longer than
the one before, whatever its size. The residence of frame k excludes only
the rest of the frame on the wire at its last byte, which for long frames
is frame k - 1 until the lag has grown to nearly a frame's wire time, so
the outcome depends on when frame 0 starts on N3. The 752 to 947 ns
measured above from the last FCS byte to the first destination address byte
put that start 86 to 110 byte times after frame 0's last FCS byte on RXD.
In a burst of 64-byte frames, which arrive every 84 byte times and leave
every 142, frame 1 has started at the last byte of frame 3 when frame 0
starts within 110 byte times (252 - 142) of its own last byte. Frame 3 then
waits only behind frame 1 on the wire and frame 2 queued, and it is
carried. A burst of 64-byte frames therefore has frame 3 refused as LATE
when frame 0 starts on N3 more than 110 byte times after its last FCS byte
on RXD, and frame 4 otherwise. In a burst of 1,522-byte frames frame 25 has
started at the last byte of frame 26 when that start is within 92 byte
times (26 x 1,542 - 25 x 1,600), so frame 26 is refused when the start is
more than 92 byte times after the last byte, and frame 27 otherwise. Every
burst carries at least its first three frames, of any one size from 64 to
1,522 bytes. A longer burst goes on with frames admitted and refused in
turn, and (L + 24) / (L + 82) of its frames are carried, which is the rate
of N3. The cases below are computed with the
admission arithmetic of section 9.3.

=================================  =========  =========  ======================
Burst on an idle port              Arrives    Leaves     Carried
                                   every      every
=================================  =========  =========  ======================
Downlink, 64-byte frames           672 ns     1,136 ns   3 or 4, then about 3 in 5
Downlink, 1,522-byte frames        12,336 ns  12,800 ns  26 or 27, then 26 in 27
Uplink, 14-byte inner frames       768 ns     672 ns     every frame
Uplink, 60-byte inner frames       1,136 ns   672 ns     every frame
Uplink, 1,518-byte inner frames    12,800 ns  12,336 ns  every frame
=================================  =========  =========  ======================

On the uplink the outer headers make every frame longer on N3 than on N6, so
the N6 port drains a class 0 burst faster than it arrives, and every frame
of a burst of any length leaves with the fixed latency.

11.5 Queue Thresholds
=====================

The longest N3 frame takes 395 words of its ring (15 words of header and 380
of payload), so two of them take 790 words, and back-to-back maximum frames
of one class on an uncongested port need a green threshold of at least 790
words. The default green threshold is the whole ring (1,024 words), and the
default yellow threshold is 768 words, which keeps at least 256 words for
green frames. The class 0 ring holds at most the frame on the wire, the
class 0 frames queued behind it, whose wire time admission keeps below 250
- 8 - 4 = 238 byte times (one frame of up to 155 bytes), and the new frame,
or 395 + 54 + 395 = 844 words. The default green threshold therefore never
cuts an admitted class 0 frame. A yellow class 0 frame near the end of a
long burst of maximum frames can reach the yellow threshold and is then
discarded as QUEUE. A full ring
of 1,024 words drains in 33 us at 1 Gb/s, well within the age limit when its
class is served.

======================================================================
12 Interface Timing
======================================================================

nextpnr does not time paths through the pins, so each external interface is
budgeted here. Every figure taken from a data sheet or assumed for the board
or a part is marked (A), with its source in section 15. Cell delays marked
(T) are those of the Project Trellis timing database for speed grade 8 that
nextpnr uses. They carry no process spread, so they are widened by 0.3 ns
either way where a minimum matters (A).

12.1 RGMII Receive
==================

The PHYs add the receive delay, so at the card's pins RXD and RX_CTL are
centred on both edges of RXC, changing nominally 2.0 ns before and after
each edge. RXC enters a PCLKT pin and reaches the IDDRX1F cells through the
primary clock tree, and each RXD and RX_CTL input passes a DELAYG of 39
taps, the count that nextpnr programs for DEL_MODE SCLK_CENTERED, the
setting for which the data sheet states its centred-input figures. The
count is given as DEL_VALUE with DEL_MODE USER_DEFINED because nextpnr takes
a numeric DEL_VALUE over the mode (about 0.98 ns at 25 ps per tap in the
simulation library).
The budget at the pins is given below.

==============================================  =======  =======
Item                                            Setup    Hold
==============================================  =======  =======
PHY data valid around RXC at its pins (A)       1.00 ns  1.00 ns
Board skew, RXC against RXD (A)                 0.05 ns  0.05 ns
Card input requirement, centred, PCLK (A)       0.52 ns  0.52 ns
Margin                                          0.43 ns  0.43 ns
==============================================  =======  =======

Without the delay cell the input hold at the pins is about 2.7 ns (A), which
the PHY's 1.0 ns cannot meet. The netlist check of the release flow confirms
that every RXD and RX_CTL input passes through its DELAYG.

12.2 RGMII Transmit
===================

The PHYs add the transmit delay, so the card sends TXD, TX_CTL and TXC
edge-aligned. All six signals of a port leave through ODDRX1F cells on
clk_tx in one bank, TXC from the constant pattern 1/0. The skew budget is
given below.

==============================================  ===========
Item                                            Skew
==============================================  ===========
PHY allows data against TXC at its pins (A)     +-0.50 ns
ODDRX1F and LVCMOS25 output spread (T)          0.03 ns
Clock and package skew within a bank (A)        +-0.27 ns
Board skew, TXC against TXD (A)                 +-0.05 ns
Total                                           +-0.35 ns
Margin                                          0.15 ns
==============================================  ===========

12.3 SRAM
=========

Address, controls and write data leave from output registers on clk_sram,
read data is taken by input registers on clk_sram, and sram_clk is forwarded
by an ODDRX1F on clk_sram_ph, which lags clk_sram by phi. The SRAM registers
the address at the sram_clk edge E0, drives read data tCO after the next
edge E1 and holds it until tDOH after E2, and it takes write data at E2, so
read and write data use the same bus cycle (A). The figures used are listed
below. The (T, A) delays are those of the I/O register and the LVCMOS33
buffer, widened by 0.3 ns either way.

============================================  ===============
Item                                          Value
============================================  ===============
Output register to pin, LVCMOS33 (T, A)       2.54 to 3.51 ns
ODDRX1F to pin, LVCMOS33 (T, A)               2.26 to 3.24 ns
Tristate register to pin (T, A)               2.58 to 3.61 ns
Pin to input register (T, A)                  0.62 to 1.27 ns
Input register setup, hold (T)                0.32, 0.26 ns
clk_sram to clk_sram_ph skew (A)              +-0.20 ns
I/O cell clock skew, banks 0 and 1 (A)        +-0.20 ns
Board trace, each way, matched (A)            0.30 to 0.60 ns
SRAM tAS = tDS, tAH = tDH (A)                 1.40, 0.40 ns
SRAM tCO max, tDOH min (A)                    3.00, 1.30 ns
SRAM tCLZ min, tCHZ max (A)                   1.00, 3.00 ns
============================================  ===============

sram_clk leaves from a cell on clk_sram_ph and every other SRAM pin from a
cell on clk_sram, so the two skews add up to +-0.40 ns between sram_clk and
any other pin. The clock, address and data traces are matched, so the board
delay cancels where the card's own outputs meet at the SRAM, and it counts
both ways on the read path. Read data reaches the input register at most
3.24 + 0.60 + 6.67 + 3.00 + 0.60 + 1.27 = 15.38 ns plus phi after the edge
that launched the address, and leaves it at least 2.26 + 0.30 + 13.33 +
1.30 + 0.30 + 0.62 = 18.11 ns plus phi after that edge. Write data leaves
two edges after its address and is taken at E2, so it is checked as the
address is, except that the drivers of the first word of a burst turn on
at the same edge as its data, through the tristate register. The limits on
phi are derived below (all figures in ns, one clk_sram cycle 6.67 ns).

============================  ==========================================  ============
Check                         Condition                                   Limit on phi
============================  ==========================================  ============
Address setup                 phi + 2.26 - 0.40 - 3.51 >= 1.40            >= 3.05
Write data setup, first word  phi + 2.26 - 0.40 - 3.61 >= 1.40            >= 3.15
Address and write data hold   6.67 + 2.54 - (phi + 3.24 + 0.40) >= 0.40   <= 5.17
Read data setup, third edge   phi + 15.38 + 0.40 + 0.32 <= 20.00          <= 3.90
Read data hold, third edge    phi + 18.11 - 0.40 >= 20.00 + 0.26          >= 2.55
============================  ==========================================  ============

phi must therefore lie between 3.15 and 3.90 ns. The phase is set to 180
degrees (phi = 3.333 ns) and the read capture latency SRAM_RD_LAT to 3
cycles, which gives the margins below.

============================  =======
Check                         Margin
============================  =======
Address setup                 0.28 ns
Write data setup, first word  0.18 ns
Address and write data hold   1.83 ns
Read data setup               0.57 ns
Read data hold                0.79 ns
============================  =======

With the SRAM clock half a cycle late, a write directly after a read would
meet the SRAM still driving the bus. The SRAM releases it at most
phi + 3.24 + 0.60 + 0.40 + 3.00 - 6.67 = 3.91 ns after the card edge at
which the write's drivers would turn on, and those reach the SRAM at least
2.58 + 0.30 = 2.88 ns after their edge. A read directly after a write would
find the SRAM driving from phi + 2.26 + 0.30 - 0.40 + 1.00 - 6.67 = -0.17 ns,
before the card edge that turns the card's drivers off, and those release
the bus at the SRAM at most 3.61 + 0.60 = 4.21 ns after it. The controller
therefore places one deselect cycle between a read and a following write
and between a write and a following read. The deselect cycle moves the
driving side 6.67 ns later, which gives the margins below, in time after
the card edge. Posting writes and draining them in bursts keeps this to two
cycles per burst.

=====================  ===============  ===============  =======
Turnaround             Bus released by  Bus driven from  Margin
=====================  ===============  ===============  =======
Read, deselect, write  3.91 ns, SRAM    9.55 ns, card    5.64 ns
Write, deselect, read  4.21 ns, card    6.49 ns, SRAM    2.28 ns
=====================  ===============  ===============  =======

12.4 Quad-SPI
=============

The host drives command, address and write data after the falling SCLK edge
and samples read data on the rising edge (mode 0). A transaction is a
command byte (2 cycles), a 24-bit address (6 cycles), for reads 16 dummy
cycles, and then 8 cycles per 32-bit word.

The first word of a read must be at the head of the card's read FIFO at the
last dummy rising edge, 16 cycles (320 ns at 50 MHz) after the rising edge
that takes the last address nibble. The worst fetch of a word is a session
read, budgeted below. Its cycle counts come from the RTL.

=============================================  ============  ========
Step                                           Cycles        ns
=============================================  ============  ========
Command crossing into clk_core                 3 clk_core    33.3
Bus master take and issue                      2 clk_core    22.2
Session access, waiting for slot 8 of 9        14 clk_core   155.6
Response write                                 1 clk_core    11.1
Crossing back into SCLK                        3 SCLK        60.0
Total                                                        282.2
Available, 16 dummy cycles at 50 MHz                         320.0
Margin                                                       37.8
=============================================  ============  ========

Fetches are serial on the one register bus, so word k of a burst must be
usable 320 + 160 k ns after the address edge. A register slave must
therefore sustain one read every 12 clk_core cycles and answer the first
within 14. The bus master and the bridge slice add 5 cycles between a
slave's acknowledge and its next request. A session burst locks to its slot
period of 9 cycles (100 ns per word), and the loop from one host slot to the
next read fills that period with no cycle to spare, so nothing can be added
to the session read path. A meter state burst takes 10 cycles a word and a
profile burst 11, one more when the refresh is granted first (section 7.2).
A word that is still late reads 0xFFFFFFFF, its fetch is dropped on
arrival, every later word reads its own value, and IRQ_STATUS bit 19 is set
(Interface, section 6).

The card launches each read nibble on the rising SCLK edge at which the host
samples the previous one, so a whole SCLK period covers the card's
clock-to-out. The clock-to-out runs from the SCLK pin through its input
buffer and the primary clock tree from GR_PCLK3_0, which nextpnr does not
report, to the output register and the LVCMOS25 output. It is made up as
below, in ns, the (T) cells widened by 0.3 ns either way.

=============================================  =======  =======
Item                                           Max      Min
=============================================  =======  =======
SCLK input buffer, LVCMOS25 (T)                0.876    0.826
Primary clock tree from GR_PCLK3_0 (A)         3.000    1.800
Output register (T)                            1.018    1.018
LVCMOS25 output (T)                            1.766    1.736
Process spread of the (T) cells (A)            0.300    -0.300
Clock-to-out, SCLK pin to qspi_io pin          6.960    5.080
=============================================  =======  =======

The read budget at 50 MHz is given below, in ns.

==================================================  =======  =======
Item                                                Setup    Hold
==================================================  =======  =======
SCLK period at the host                             20.00
Board, SCLK to card and data back (A)               -0.60    0.60
Card clock-to-out, max and min                      -6.96    5.08
Host input setup, hold (A)                          -2.00    -1.00
Margin                                              10.44    4.68
==================================================  =======  =======

The hold margin relies on the minimum clock-to-out, so it holds for any
SCLK duty cycle.

Write data from the host is valid from 6.0 ns before to 9.0 ns after each
rising SCLK edge at the card's pins, for a host clock-to-out of 0 to 3 ns,
a duty cycle of 45 to 55 % and equal board delays of SCLK and data (A).
The card's input registers see the data through an input buffer and SCLK
through the clock path above, which gives the budget below, in ns.

==================================================  =======  =======
Item                                                Setup    Hold
==================================================  =======  =======
Host data valid before and after the edge (A)       6.000    9.000
Input register setup, hold (T)                      -0.317   -0.258
Data input buffer, max and min, widened (T, A)      -1.176   0.526
SCLK input buffer and clock tree, min and max       2.326    -4.176
Margin                                              6.833    5.092
==================================================  =======  =======

12.5 MDIO
=========

MDC is clk_core divided by 36 (2.5 MHz, 400 ns), the fastest clock that IEEE
802.3 clause 22 allows. MDC and MDIO leave fabric registers that change at
the same clk_core edge, so MDIO changes as MDC falls and stays for the
18 cycles (200.0 ns) before and after each rising edge. Their routes to the
pins are not timed, and one clk_core period (11.1 ns) is allowed for their
skew and for the routes and board of the read loop (A). Read data is sampled
at the edge that raises MDC, through a two-stage synchronizer, so it must
have been on the pin up to three clk_core cycles (33.3 ns) before. The
budgets are given below, in ns.

==================================================  ======  ======  ======
Item                                                Setup   Hold    Read
==================================================  ======  ======  ======
MDC high or low time, or period for the read        200.0   200.0   400.0
Routes and board, skew or loop (A)                  -11.1   -11.1   -11.1
PHY setup or hold, or drive after MDC rises (A)     -10.0   -10.0   -300.0
Synchronizer, three clk_core cycles                                 -33.3
Margin                                              178.9   178.9   55.6
==================================================  ======  ======  ======

======================================================================
13 Protocol Models
======================================================================

Two protocols of the card are model-checked in Murphi with rumur (make
model, outside CI), each at the smallest size at which requests collide.
formal/run_models.sh runs the models of the design and, for each model,
copies with one planted fault that pass only when the checker stops on that
fault. The runs below were made with rumur 2025.02.02 on three threads, 3
min 3 s in all, every run well under the 300 s limit.

==============================  ====================  ==============================  ===========  ========
Run                             Planted fault         Result                          States       Time
==============================  ====================  ==============================  ===========  ========
stream_table                    none                  no error                        2,665,721    41 s
rmw_meters                      none                  no error                        2,636,400    71-85 s
rmw_counters                    none                  no error                        23,856       1 s
stream_table_nonatomic          lookup burst split    torn entry hit                  79           0 s
stream_table_nodrain            done without drain    blocked stream left after done  2,164        0 s
stream_table_nocopy             copy not taken as     chain abandoned at a copy       67,776       1 s
                                free
stream_table_clearcut           clk_sram reset        torn entry hit                  220          0 s
                                granted in the clear
rmw_noforward                   no write-back         meter update lost or doubled    25,479       0 s
                                forward
rmw_noshadow                    no host shadow        meter update lost or doubled    9,640        0 s
rmw_nomerge                     no pending merge      report differs from sequential  292          0 s
==============================  ====================  ==============================  ===========  ========

Each counterexample, and each cover trace worth keeping, is kept as a test
case in tests/cases/murphi/ (torn_burst, block_drain, modify_retry,
two_moves, copy_reclaim, meter_forward_back, meter_host_write,
counter_merge, report_order and clear_cut). The stream_table rows were run
again on two threads after the clear rule (rule 5 below) was added.

13.1 Stream Table
=================

formal/stream_table.m models the table protocol with messages between the
host, the maintenance engine, the scheduler with its posted-write queue and
the SRAM: lookup bursts, insertion with both displacement chains and its
moves, delete, modify, block and unblock on both ways, done after the drain,
one host clk_sram reset and one card reset per trace. It uses two ways of
two slots, four keys (three cannot make a two-move chain with the
alternating search), CHAIN_MAX 2, a posted-write queue of two bursts, and
one lane with one frame in flight. A message that a state does not expect is
an error. It checks that an installed stream is found by every lookup, that
no torn or absent entry hits, that no deleted or blocked stream, and no
stale field, leaves after done, that every installed stream keeps a copy in
at least one way, that the two copies of an entry left in both ways are
equal, and that the engine can always return to idle.

Writing and running the model settled these rules:

1. Lookup bursts are atomic against write bursts (section 6.4). Split, a
   lookup between words 1 and 2 of an insertion burst hits with a stale
   word 2.
2. Done of delete, modify and block waits for the drain (section 6.7).
3. Modify, block and unblock write absolute field values from the command,
   never a change relative to what they read, so a command repeated after
   ABORTED leaves both copies equal.
4. A host clk_sram reset is taken only with the engine idle or between two
   bursts of a command, with the posted writes made, never while the engine
   waits for its last write or for the drain. The command ends ABORTED and
   the host repeats it. Lookups waiting in clk_core are kept and served
   after the reset. In the card the drain is counted in clk_core, which a
   clk_sram reset does not reach, so the reset can come during a drain, and
   the command still ends OK at the drain bound (section 6.10).
5. A card reset may tear a slot, so lookups and commands are refused until
   the table region is cleared (section 3.3). A host clk_sram reset may be
   requested during the clear but is taken only after it. Taken during it,
   the reset ends the clear and a lookup hits the torn slot (case
   clear_cut).
6. An insertion chain that reads the key of the slot before it has met the
   second copy of an entry left by a clk_sram reset, and ends there with the
   entry moved over its own copy. Without this rule the chain comes back to
   the first copy and is abandoned, and an insert on both slots of the
   copied entry is refused (case copy_reclaim).

The model leaves out the hash functions, chain search reads interleaved with
lookups, more lanes, the timing of the drain bound and the age limit (it
only requires that every frame looked up before the last write has left
before done), the counters, sessions and meters. It holds a clk_sram reset
until the drain has ended, which gives the host the same outcome as the
card, and it has no clk_core reset, whose effect on commands is covered by
the stream table unit testbench.

13.2 Read-Modify-Write Pipelines
================================

formal/rmw_pipeline.m models, cycle by cycle, the meter pipeline (address,
compute and write stages, a read-before-write EBR, forwarding from the write
stage and from a write-back register), its refresh and host shadow writes,
and the counter engine with its pending-write table, merging of increments,
host clear and report read-and-reset, with only the stalls and bypasses of
sections 6.8 and 7.2. Values are kept modulo 4 (frame +1, refresh +2, host
write sets), with two meters and two counter words, and every result is
checked against a ghost copy that applies the same operations one at a time
in grant order. The two pipelines share no state and are checked in separate
runs. It checks that no update is lost or doubled, that an idle meter and an
idle counter word equal the sequential result, and that both pipelines
drain.

Writing the model settled that both forwarding paths are needed (without the
write-back path two operations of one meter two cycles apart lose an
update), that host meter state is collected in a shadow and committed as one
operation, that every operation on a counter word with a pending entry
merges into it and only the first reads the SRAM, that an entry is released
only when its last posted write has landed, and that a report waiting for
read data is answered with the data and the increments before it, one report
per word at a time. The model leaves out the meter arithmetic itself
(checked bit for bit by the reference model's unit tests), arbitration among
several requesters in one cycle, a full pending-write table, counter
saturation, resets during the pipelines, and host reads of meter state and
profiles, which write nothing and are checked against the sequential model
by tb_meter_bank.

======================================================================
14 Rules from the Further Review
======================================================================

A second review of the plan gave five cases, settled by these rules.

1. Every descriptor carries its lookup time, and a frame older than the
   age limit is discarded at transmit in any class (AGED). The drain bound
   exceeds the age limit plus the longest frame time (section 6.7).
2. Class 0 admission predicts the departure as the latest of the ready
   time, the end of the class 0 backlog and the end of a lower-class frame
   on the wire (section 9.3), rather than adding the queued time to the
   fixed latency.
3. CS_N high resets only the quad-SPI bit counter and command state. Written
   words are kept until clk_core has taken them, and only a card reset
   clears them (section 3.4).
4. The hashes pass the key through a nonlinear mixing stage of five rounds
   before the per-way matrices (section 6.3), and the insertion study
   covers MAC strides of 1 to 4,096, few VLANs, every priority and mixed
   patterns.
5. Register reads have no side effects anywhere on the card, and usage
   records are released by an acknowledge register (section 10).

======================================================================
15 References
======================================================================

The figures marked (A) and (T) come from these documents.

=================================================================  ==========================================
Document                                                           Section
=================================================================  ==========================================
ECP5 and ECP5-5G Family Data Sheet                                 External Switching Characteristics
ECP5 and ECP5-5G High-Speed I/O Interface (technical note)         receive centred interfaces, DELAYG modes
Lattice ECP5 simulation library                                    DELAYG model, tap values per mode
Project Trellis timing database, speed grade 8                     IOLOGIC and PIO cells
Reduced Gigabit Media Independent Interface, version 2.0           timing parameters (as reproduced in the
                                                                   KSZ9031RNX data sheet, section 7.1)
A Comparison of ZBT SRAMs and Late Write SRAMs (IDT AN-204)        Comparison
36 Mbit pipelined no-bus-latency SRAM data sheets, 200 MHz grade   Switching Characteristics
IEEE 802.3                                                         clause 22.3.4, MDIO timing
3GPP TS 29.281 (GTP-U)                                             5.1 header, 7.2 echo messages
3GPP TS 38.415 (PDU session user plane protocol)                   5.5.2 PDU session container
IETF RFC 1071 (Computing the Internet Checksum)                    1 checking a checksum
IETF RFC 6864 (IPv4 ID field)                                      4.1 atomic datagrams
=================================================================  ==========================================

The figures of the FPGA data sheet, the SRAM and the host could not be
checked against their documents while this specification was written and are
assumed at values typical of those documents. They must be checked against
the parts fitted to the board before a release.

