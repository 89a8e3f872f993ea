.. ============================================================================
.. interface.rst : ports, registers and host-visible behaviour
.. ============================================================================

##############################################
titmouse-upf User-Plane Card: Interface
##############################################

The card is seen from outside through eight RGMII ports, an SRAM bus, two
MDIO buses and a quad-SPI register port with an interrupt line. The
management processor installs streams, sessions, peers and meters and
reads every counter through the register port. This document gives what a
testbench or a driver sees at those ports and registers. Frame formats,
drop reasons, table behaviour and timing are given in the Specification,
whose section numbers are cited below.

======================================================================
1 Ports
======================================================================

The top-level module upf_top has the ports below. Port n of a bus uses
bits 4n + 3 to 4n of the RGMII data buses. Pins and I/O standards are given
in Specification section 2.

==================================  ===========  =========  ============================================
Port                                Direction    Width      Function
==================================  ===========  =========  ============================================
osc_25                              in           1          25 MHz oscillator
card_rst_n                          in           1          card reset, low active, pulled up
n6_rxc, n6_rx_ctl                   in           4, 4       N6 RGMII receive clock and control
n6_rxd                              in           16         N6 RGMII receive data
n6_txc, n6_tx_ctl                   out          4, 4       N6 RGMII transmit clock and control
n6_txd                              out          16         N6 RGMII transmit data
n3_rxc, n3_rx_ctl, n3_rxd           in           4, 4, 16   N3 RGMII receive
n3_txc, n3_tx_ctl, n3_txd           out          4, 4, 16   N3 RGMII transmit
n6_mdc, n6_mdio                     out, inout   1, 1       N6 MDIO bus, clause 22
n3_mdc, n3_mdio                     out, inout   1, 1       N3 MDIO bus, clause 22
n6_phy_rst_n, n3_phy_rst_n          out          4, 4       PHY resets, low active
sram_clk                            out          1          forwarded SRAM clock, 150 MHz
sram_a                              out          20         SRAM word address
sram_dq                             inout        36         SRAM data
sram_bw_n                           out          4          SRAM byte writes, low active
sram_we_n, sram_ce_n, sram_oe_n     out          1 each     SRAM write, chip enable, output enable
sram_adv_ld, sram_cen_n, sram_zz    out          1 each     SRAM load, clock enable, sleep
qspi_sclk, qspi_cs_n                in           1, 1       quad-SPI clock and select, select pulled up
qspi_io                             inout        4          quad-SPI data
irq_n                               out          1          interrupt, low active
led                                 out          4          status LEDs, high active
==================================  ===========  =========  ============================================

The SRAM is driven as a pipelined no-bus-latency part (Specification
section 12.3). sram_adv_ld, sram_cen_n and sram_zz are held low, so every
cycle loads a new address, the clock is always enabled and the part never
sleeps.

======================================================================
2 Host Port
======================================================================

2.1 Transactions
================

The register port is a mode-0 quad-SPI slave that uses all four lines from
the command byte on. Every transaction starts with CS_N falling and ends
with CS_N rising. The command byte and the 24-bit byte address are sent
most significant nibble first, and address bits 1:0 are ignored. Data words
are 32 bits, most significant nibble first, and a burst advances the
address by 4 for each word until CS_N rises. The transactions are listed
below.

============  ========  ============================================================
Transaction   Command   Cycles
============  ========  ============================================================
read          0x0B      command (2 cycles), address (6), 16 dummy cycles, then 8
                        cycles per word
write         0x02      command (2 cycles), address (6), then 8 cycles per word
other         any       ignored until CS_N rises
============  ========  ============================================================

A read word that has not been fetched when its first nibble is due reads as
0xFFFFFFFF, and the rising SCLK edge at which the host takes its first nibble
sets IRQ_STATUS bit 19. A host that must tell such a word from a register
reading all ones clears the bit before a burst, reads IRQ_STATUS after it and
repeats the burst if the bit is set. The word loaded after the last word of a
burst is not taken by the host and does not set the bit. The port fetches two words ahead of the one being shifted
out, and since reads have no side effects, words fetched past the end of a
burst are simply dropped. A write word is taken at its eighth rising edge,
and a partial word at CS_N rising is dropped. Written words wait in an
8-entry FIFO until the register bus has taken them, and CS_N rising does not
clear them. A read that follows writes still waiting in the FIFO is fetched
after them and can be late. A word that finds the FIFO full is lost and
sets IRQ_STATUS bit 18. Timing is given in Specification section 12.4.

2.2 Register Bus
================

Inside the card one register bus master in clk_core serves the host port,
one access at a time, in the order the words arrive. Every slave
acknowledges every access in its range, including unused offsets, which
read 0 and ignore writes. Addresses outside the ranges of section 3.1 are
acknowledged, read 0 and ignore writes as well. Register reads have no side
effects anywhere on the card. An access to a unit whose clock domain is in
reset is held until the reset ends.

======================================================================
3 Register Map
======================================================================

3.1 Ranges
==========

Addresses are byte addresses of 32-bit registers. The ranges are listed
below.

===================  ====================================================================
Address              Content
===================  ====================================================================
0x000000-0x0000FF    global registers (section 3.2)
0x000100-0x0001FF    stream command registers (section 3.3)
0x001000-0x0017FF    port blocks, 0x100 each, ports 0 to 3 N6, 4 to 7 N3 (section 3.4)
0x010000-0x010FFF    peers, 256 x 16 bytes (section 3.5)
0x020000-0x03FFFF    sessions, 4,096 x 32 bytes (section 3.5)
0x040000-0x040FFF    meter profiles, 256 x 16 bytes (section 3.5)
0x060000-0x07FFFF    meter state, 8,192 x 16 bytes (section 3.5)
===================  ====================================================================

The upgrade image adds its usage registers, among them the record FIFO and
its acknowledge register, in a range of its own.

3.2 Global Registers
====================

The global registers are listed below. RW1C bits are cleared by writing 1,
and W1S bits are set by writing 1.

======  ===============  ======  ==========  ====================================================
Offset  Name             Access  Reset       Content
======  ===============  ======  ==========  ====================================================
0x000   ID               RO      0x55504643  ASCII UPFC
0x004   VERSION          RO      0x00010000  [31:16] major 1, [15:0] minor 0
0x008   SCRATCH          RW      0           free for the host
0x00C   STATUS           RO                  [0] PLL A locked, [1] PLL B locked, [15:8] receive
                                             clock of port n present
0x010   IRQ_STATUS       RW1C    0           [7:0] core sources (section 6), [15:8] clock loss of
                                             port n, [16] N6 MDIO done, [17] N3 MDIO done, [18]
                                             host write word lost, [19] host read word
                                             late
0x014   IRQ_ENABLE       RW      0           [19:0] every bit kept as written, [31:20] read 0
0x018   IRQ_PENDING      RO                  IRQ_STATUS and IRQ_ENABLE
0x020   RESET_REQUEST    W1S     0           [0] clk_core, [1] clk_sram, [2] clk_tx, [15:8]
                                             receive domain of port n, read as 1 while pending
0x024   PHY_RESET        RW      0           [3:0] hold N6 PHY n in reset, [7:4] N3 PHY n
0x028   LED              RW      0           [3:0] value, [7:4] override of LED n
0x030   DRAIN_BOUND      RW      150         [15:0] drain bound in us (Specification section 6.7)
0x034   AGE_LIMIT        RW      100         [15:0] transmit age limit in us
0x040   MDIO_N6_COMMAND  RW      0           write starts: [27] 1 read, 0 write, [25:21] PHY
                                             address, [20:16] register, [15:0] write data, read
                                             back with [31] busy
0x044   MDIO_N6_DATA     RO      0           [15:0] read data, [31] busy
0x048   MDIO_N3_COMMAND  RW      0           as MDIO_N6_COMMAND
0x04C   MDIO_N3_DATA     RO      0           as MDIO_N6_DATA
0x050   CLOCK_LOST       RO                  [7:0] receive domain of port n held for clock loss
======  ===============  ======  ==========  ====================================================

When no LED override is set, LED 0 shows the card running, LED 1 N6
receive activity, LED 2 N3 receive activity and LED 3 the interrupt, the
activity being stretched to about 47 ms.

3.3 Stream Command Registers
============================

Stream commands are given through the registers below, at 0x000100 plus
the offset. The parameter registers can be written only while no command
is in progress.

======  ==============  ======  ==============================================================
Offset  Name            Access  Content
======  ==============  ======  ==============================================================
0x00    KEY_LOW         RW      key[31:0]
0x04    KEY_HIGH        RW      [30:0] key[62:32]
0x08    FIELDS          RW      [11:0] session, [13:12] qf, [15] blocked, [28:16] meter
0x0C    HANDLE          RW      [14:0] counter handle
0x10    COMMAND         RW      a write of [3:0] starts the command with that opcode
0x14    STATUS          RO      [3:0] status, [7:4] opcode, [8] busy, [9] table ready, [20:16]
                                moves made, key found in [24] way 0 and [25] way 1
0x18    RESULT_FIELDS   RO      [11:0] session, [13:12] qf, [15] blocked, [28:16] meter of the
                                entry found
0x1C    RESULT_HANDLE   RO      [14:0] handle of the entry found
0x20    FORWARDED_LOW   RO      forwarded count [31:0]
0x24    FORWARDED_HIGH  RO      [3:0] forwarded count [35:32]
0x28    DROPPED         RO      dropped count [31:0]
0x2C    DROP_REASON     RO      [3:0] last drop reason
0x30    REFUSED_COUNT   RO      insertions refused since the last clk_core reset
0x34    REFUSED_IRQ     RW1C    [0] an insertion was refused
0x38    CHAIN_MAX       RO      the chain bound of the image
======  ==============  ======  ==============================================================

The key is {da[47:0], vid[11:0], pcp[2:0]} as in Specification section
6.2.

3.4 Port Blocks
===============

Port p has the block at 0x001000 + 0x100 p. The registers of an N6 block
(p = 0 to 3) are listed below.

=========  ===========  ======  ==========  ================================================
Offset     Name         Access  Reset       Content
=========  ===========  ======  ==========  ================================================
0x00       PCP_CLASS    RW      0x000005AF  [2c+1:2c] downlink egress class of PCP c
0x0C       C0_LIMIT     RW      2000        [15:0] class 0 residence limit of the uplink
                                            egress in ns, as in an N3 block
0x10 + 8c  GREEN[c]     RW      1024        green fill threshold of uplink class c, as in an
                                            N3 block
0x14 + 8c  YELLOW[c]    RW      768         yellow fill threshold of uplink class c, as in
                                            an N3 block
0x38       TX_FRAMES    RW      0           frames sent
0x3C       TX_BYTES     RW      0           bytes sent, destination address to FCS
0x40 + 4r  DROP[r]      RW      0           frames dropped for reason r = 1 to 10 (downlink
                                            of the lane)
0xC0       RX_FRAMES    W0      0           frames of 64 to 1,600 bytes with a good FCS and
                                            no rx_er, also those dropped later (an N6 frame
                                            over 1,522 bytes is counted and dropped as
                                            LENGTH)
0xC4       RX_BYTES     W0      0           bytes of the frames in RX_FRAMES, destination
                                            address to FCS
0xC8       RX_ERRORS    W0      0           frames of any length with a bad FCS or with
                                            rx_er from the first preamble byte on, a frame
                                            cut by RX_DV falling included, and giant frames
0xCC       RX_RUNTS     W0      0           frames under 64 bytes with a good FCS and no
                                            rx_er
0xD0       RX_OVERFLOW  W0      0           spells of a full receive FIFO
0xD4       CLOCK_LOSS   W0      0           receive clock losses
0xD8       RX_STATUS    RO                  [0] 1 from the loss of the receive clock until
                                            the clock monitor releases the port, also while
                                            STATUS[8 + n] shows the clock present again
=========  ===========  ======  ==========  ================================================

The registers of an N3 block (p = 4 to 7) are listed below. The receive
counters at 0xC0 to 0xD8 are as in an N6 block.

=========  ===========  ======  ==========  ================================================
Offset     Name         Access  Reset       Content
=========  ===========  ======  ==========  ================================================
0x00       MAC_HI       RW      0           [15:0] port mac[47:32]
0x04       MAC_LO       RW      0           port mac[31:0]
0x08       IPV4         RW      0           port IPv4 address
0x0C       C0_LIMIT     RW      2000        [15:0] class 0 residence limit in ns, used in
                                            units of 8 ns, truncated
0x10 + 8c  GREEN[c]     RW      1024        [10:0] green fill threshold of class c in words,
                                            above 1,024 taken as 1,024
0x14 + 8c  YELLOW[c]    RW      768         [10:0] yellow fill threshold of class c in words
0x30       IDSEQ        RO      0           [31:16] sequence number, [15:0] identification
                                            for the next frame (one counter, so both halves
                                            are equal)
0x38       TX_FRAMES    RW      0           frames sent
0x3C       TX_BYTES     RW      0           bytes sent, destination address to FCS
0x40 + 4r  DROP[r]      RW      0           frames dropped for reason r = 1 to 13 (uplink of
                                            the lane)
=========  ===========  ======  ==========  ================================================

N3 TX_FRAMES and TX_BYTES count the downlink frames and the ARP and echo
replies sent on the port, and N6 TX_FRAMES and TX_BYTES the uplink frames,
each with max(L, 60) + 4 bytes. A frame is counted once the MAC has taken
its last byte, also when a transmit reset then cuts its padding or FCS
(Specification section 3.4). A preamble with no SFD is ignored and not
counted, unless rx_er was asserted in it and RX_DV stays high after it,
which counts one RX_ERRORS. Drop reasons that cannot occur in a block read
0 and ignore writes. These are reasons 11 to 13 in an N6 block and 3 to 6
in an N3 block. After a clk_core reset the counters are cleared within
32 clk_core cycles, during which the lane takes no frame, a read of a
drop or transmit counter (0x38 to 0x74) answers 0 and a write to one waits
for the clear to end. The receive counters (0xC0 to 0xD4) are already
cleared by the reset and answer reads and writes at once, as does every
other register. Counters are 32 bits.
The drop and transmit counters wrap, and the receive counters (0xC0 to
0xD4) saturate. A write to a counter marked RW loads the written value, so
writing 0 clears it, and a write made in the same cycle as an increment
wins. Any write to a counter marked W0 clears it. A clk_core reset clears
every counter and keeps the configuration registers, which only a card
reset returns to their reset values.

3.5 Tables
==========

Each entry of a table occupies 16 or 32 bytes. Word 0 of an entry commits
(section 4), and unused bits read 0. The entries are laid out as follows.

==========  ===============  =========  ======================================================
Entry       Base             Offset     Content
==========  ===============  =========  ======================================================
peer p      0x010000 + 16p   0x0        [31:0] ipv4, commits
peer p                       0x4        [15:0] mac[47:32]
peer p                       0x8        mac[31:0]
session s   0x020000 + 32s   0x00       [31] valid, [30] blocked, [19:0] teid_tag, commits
session s                    0x04       remote_teid
session s                    0x08       [23:16] peer, [12:0] ul_meter
session s                    0x0C + 4k  flow k = 0 to 3: [24] valid, [21:16] qfi, [9:8] class,
                                        [5:0] dscp
profile p   0x040000 + 16p   0x0        [19:0] cir, commits
profile p                    0x4        [19:0] pir
profile p                    0x8        [15:0] cbs
profile p                    0xC        [15:0] pbs
meter m     0x060000 + 16m   0x0        [7:0] profile, commits
meter m                      0x4        [23:0] tc
meter m                      0x8        [23:0] tp
meter m                      0xC        [15:0] last, read only
==========  ===============  =========  ======================================================

======================================================================
4 Table Access
======================================================================

Sessions, peers, meter state and meter profiles are read and written
directly. Each table has one shadow. A write of any word other than word 0
is staged in the shadow, whatever entry it addresses, and a write of word 0
commits word 0 and the staged words into the entry that word 0 addresses,
as one operation. Words not staged since the last commit keep their stored
values, and the commit clears the shadow. A read returns the stored entry,
never the shadow.

A meter state commit sets tc, tp and profile as staged and sets last to the
current tick. A profile commit replaces cir, pir, cbs and pbs together. Both
are operations of the meter pipeline (Specification section 7.2). A
session or peer commit is one write of the table's block RAM, made in the
register port's own time slot.

======================================================================
5 Stream Commands
======================================================================

5.1 Opcodes
===========

The host writes KEY_LOW, KEY_HIGH, FIELDS and HANDLE as the command needs
and then writes the opcode to COMMAND. The opcodes are listed below.

====  =============  ===================  ====================================================
Code  Opcode         Uses                 Action
====  =============  ===================  ====================================================
1     INSERT         key, fields, handle  clears both counter words of the handle, then
                                          installs the stream (Specification section 6.5)
2     DELETE         key                  clears the stream in every way that holds it
3     MODIFY         key, fields, handle  replaces session, qf, meter and handle in every way
                                          that holds the key, keeping blocked
4     BLOCK          key                  sets blocked in every way that holds the key
5     UNBLOCK        key                  clears blocked in every way that holds the key
6     READ           key                  returns the way 0 copy, or else the way 1 copy, in
                                          RESULT_FIELDS and RESULT_HANDLE, and the ways
                                          holding the key in STATUS[25:24]
7     COUNTER_READ   handle               returns both counter words of the handle
8     COUNTER_CLEAR  handle               sets both counter words of the handle to 0
====  =============  ===================  ====================================================

5.2 Status and Completion
=========================

STATUS[8] is 1 while a command is in progress, and STATUS[3:0] gives its
outcome with the codes below.

====  ===========  ======================================================================
Code  Status       Meaning
====  ===========  ======================================================================
0     IDLE         no command since the last card or clk_core reset
1     BUSY         command in progress
2     OK           command done
3     EXISTS       INSERT of a key already present, nothing written
4     NOT_FOUND    key not present, nothing written
5     REFUSED      INSERT with no chain within CHAIN_MAX, nothing written, the counter
                   words of the handle included, REFUSED_IRQ set and REFUSED_COUNT
                   incremented
6     ABORTED      a clk_sram reset came before the command's result reached clk_core, or
                   a clk_core reset came before the command ended
7     BAD_OPCODE   opcode 0 or above 8, nothing done
8     NOT_READY    table still being cleared after a card reset, or within three clk_core
                   cycles of a crossing reset, nothing done
====  ===========  ======================================================================

An INSERT, READ, COUNTER_READ or COUNTER_CLEAR is done when its last SRAM
access has been made. A DELETE, MODIFY, BLOCK or UNBLOCK that found its key
is done DRAIN_BOUND microseconds after its last table write, so no frame
looked up before the change is sent after done (Specification section
6.7). One command runs at a time. While STATUS[8] is 1, writes of the
parameter registers and of COMMAND are ignored, so the host must poll
STATUS, or wait for the interrupt of a refused insertion, before the next
command. A session index or counter handle may be used again only after the
DELETE of the last stream that used it is done.

A clk_sram reset during the drain does not end the command, which is done
with OK at the drain bound. After ABORTED the host reads the key with READ
and gives the command again. READ finds the key as it was before the command
or as the command leaves it, never between, and a repeated DELETE that ends
NOT_FOUND needs no further wait (Specification section 6.10). After a
clk_core reset that cut a command, STATUS reads ABORTED from the first
access until the next command is written, with the opcode field reading 0.

======================================================================
6 Interrupts
======================================================================

irq_n is low while any bit is set in both IRQ_STATUS and IRQ_ENABLE.
Every source is sampled into IRQ_STATUS in every clk_core cycle, so a bit
whose source is still active is set again at once after it is cleared. The
sources are listed below.

=====  ======================================  ====================================================
Bit    Source                                  Set while
=====  ======================================  ====================================================
0      insertion refused                       REFUSED_IRQ of the stream commands, cleared there
1      usage records pending (upgrade image)   record FIFO not empty
7:2    unused                                  read 0
15:8   receive clock of port n lost            active while the port's receive domain is held
                                               for clock loss (CLOCK_LOST)
16     N6 MDIO transfer done                   pulse at the end of the transfer
17     N3 MDIO transfer done                   pulse at the end of the transfer
18     host write word lost                    pulse when the host write FIFO was full
19     host read word late                     pulse when the host took a read word sent as
                                               0xFFFFFFFF because its fetch was late
=====  ======================================  ====================================================

======================================================================
7 Counters
======================================================================

The card keeps per-port counters in the port blocks (section 3.4) and two
words per stream counter handle in the SRAM, read through COUNTER_READ.
The stream counter words saturate at all ones. The forwarded word of a
handle counts frames sent to N3 (36 bits), and the dropped word counts
frames dropped for reasons 5 to 9 (32 bits) and keeps the last of those
reasons. A frame of an
installed stream is counted in its handle exactly once, at its verdict, so
a frame counted as forwarded can still be dropped later as AGED, which only
the port's DROP[10] counts.

======================================================================
8 Requests That Meet
======================================================================

Wherever two requests can meet on one address or resource, the outcome is
given below, or it is stated that the order is free and what either order
gives. Each row names the section of the Specification that rules the case
and the test that makes it. Top-level tests are named as given to +test=
and unit testbenches by their module. A case that no test makes is marked
as not tested.

8.1 Register Port and Bus
=========================

Host accesses meet each other and the domain resets as listed below.

==============================  ==================================================  ========  ==================
Requests                        Outcome                                             Spec.     Test
==============================  ==================================================  ========  ==================
Write, then read of an address  Written words and read commands wait in one FIFO    12.4      qspi_burst,
                                and are served in the order they arrived, so the              tb_qspi
                                read returns the value written.
Read-ahead past a burst         The words fetched ahead of a read (section 2.1)     10, 14    tb_qspi,
                                can lie past its last word, in any unit. Reads                qspi_burst
                                have no side effects, so these words are dropped
                                and nothing changes. A fetch still in progress
                                when the next command arrives ends first, and its
                                word is dropped.
Late read word of a burst       The word reads 0xFFFFFFFF, sets IRQ_STATUS bit 19,  12.4      tb_qspi,
                                and its fetch is dropped when it arrives. Every               interrupts
                                later word of the burst reads its own value, or
                                0xFFFFFFFF if it is late too.
Write word at a full FIFO       The word is lost and IRQ_STATUS bit 18 is set.      14        interrupts
                                Words already in the FIFO are kept and written.
CS_N rising inside a word       A partial write word is dropped, and the words      3.4, 14   tb_qspi
                                taken before it are kept and written. Words
                                fetched ahead for a read are dropped.
Access in a clk_core reset      Every access, to the global registers as well,      3.4       resets
                                waits while rst_core is high and is then made. A
                                clk_core unit first samples it at the fourth
                                clk_core edge after rst_core falls. A read word
                                that is not ready in time reads 0xFFFFFFFF and
                                sets IRQ_STATUS bit 19.
Access in another reset         Every register is kept in clk_core and answers at   3.4, 3.5  resets, clock_loss
                                once, the counters of a port whose receive domain
                                is in reset or whose clock is lost included.
                                Frames are not taken from that port until its
                                reset ends.
Access cut by rst_core          An access still in progress behind the core         3.4       not tested
                                register slice (every register but the global
                                registers and the receive counters) when rst_core
                                rises is made again when the reset ends. A write
                                can then take effect twice, and a word 0 commit
                                made again commits as a word 0 with nothing
                                staged, because the reset has emptied the shadow.
Accesses after RESET_REQUEST    The reset starts 8 to 10 osc_25 cycles after the    3.4       not tested
                                reset controller takes the request, some 0.3 to
                                0.4 us after the request write completes, or for
                                clk_sram once the table has acknowledged. Accesses
                                that reach the register bus in that time are made
                                before the reset, and a clk_core reset then clears
                                the counters, staged words and stream command
                                registers that they set. Later ones wait for the
                                end of a clk_core reset. Which accesses fall
                                before the reset is free, so the host reads
                                RESET_REQUEST until the bits it wrote read 0
                                before its next access.
==============================  ==================================================  ========  ==================

8.2 Resets
==========

Resets meet requests and each other as listed below.

==============================  ==================================================  ========  ==================
Requests                        Outcome                                             Spec.     Test
==============================  ==================================================  ========  ==================
RESET_REQUEST in a reset        The write completes once the reset controller       3.4       not tested
                                holds the request, after any earlier request has
                                been handed over. Bits written while a reset runs
                                are gathered and issued together as one further
                                reset, with its own 320 ns delay and 640 ns pulse,
                                after the running one ends. Each bit reads 1 from
                                the time it is held. A write made in a clk_core
                                reset waits for its end.
Host reset and clock loss       A receive domain is held while either the host's    3.4, 3.5  not tested
                                reset or the clock monitor holds it, and it is
                                released when both have ended.
Command and rst_core            STATUS reads ABORTED from the first access after    3.4,      tb_stream_table
                                the reset until the next command is written. The    6.10
                                engine makes only the table writes that it had
                                begun when the reset started, and the cut
                                command's result is dropped, never taken for a
                                later command. The parameter and result registers
                                and REFUSED_COUNT read 0 after the reset.
Command and rst_sram            The reset is granted only between two bursts of     3.4,      sram_reset,
                                the command, after its posted writes have left the  6.10      tb_stream_table
                                pads, so no entry is torn. The command ends
                                ABORTED, and READ tells whether its key is
                                present. A command given while the reset waits for
                                its grant is not started and ends ABORTED.
rst_sram during a drain         A DELETE, MODIFY, BLOCK or UNBLOCK in its drain     6.10,     tb_stream_table
                                goes on counting the drain in clk_core through a    13.1
                                clk_sram reset and ends OK at the drain bound.
Command just after a reset      A command given while rst_sram is high, within      3.3, 3.4  not tested
                                three clk_core cycles of the end of a clk_core or
                                clk_sram reset, or while the table is cleared
                                after a card reset, ends at once with NOT_READY
                                and does nothing. The host gives it again.
clk_sram reset in the clear     A clk_sram reset requested while the table is       3.3, 3.4  clear_sram_reset,
                                cleared after a card reset waits for the end of               tb_stream_table
                                the clear, up to 3.5 ms, with every reset issued              (clk_sram reset
                                with it. RESET_REQUEST reads its bits as 1 until              alone)
                                then, and table ready (STATUS[9]) reads 1 only
                                after the whole clear. A clk_core reset leaves the
                                clear running, and a card reset starts it again.
Lookup and a table reset        While the table is cleared after a card reset       3.3, 3.4  tb_stream_table,
                                every lookup answers MISS without reading the                 sram_reset
                                SRAM. Lookups waiting or in flight at a clk_sram
                                reset are kept, sent again after it and answered
                                to each lane in request order. Counter updates in
                                the crossing are lost.
Staged words and rst_core       A clk_core reset empties the session, peer, meter   3.4, 8.4  not tested
                                state and profile shadows. Words staged before it
                                are dropped, and a word 0 written after it commits
                                as a word 0 with nothing staged.
Counter access in the clear     In the 32 clk_core cycles in which the lanes clear  3.4       counter_clear
                                their counters after a clk_core reset, a counter
                                read answers 0 and a counter write waits for the
                                clear to end. Every other register access is made
                                at once.
Frames and a reset              As in Specification section 3.4. No port takes a    3.4       resets,
                                transfer while the logic behind it is in reset,               clock_loss,
                                and the first transfer after the reset is taken in            rx_reset_cut,
                                its first cycle. A receive MAC ignores the rest of            tb_resets,
                                a frame cut by its reset and takes the next frame             tb_rx_port
                                whose RX_DV rises at or after the release.
Release inside a frame          A receive domain released by its clock monitor or   3.3,      rx_release
                                by a card reset while a frame is on RXD ignores     3.4, 3.5
                                the rest of that frame, a run of 0x55 ending in
                                0xD5 in its payload included, and no receive
                                counter counts anything of it. The next frame
                                whose RX_DV rises at or after the release is
                                received and counted.
==============================  ==================================================  ========  ==================

8.3 Configuration under Traffic
===============================

The configuration registers have no shadow. A running unit reads each of
them where it is used, and a write takes effect there a few clk_core cycles
after its bus access, AGE_LIMIT after its crossing to clk_tx. The
outcomes of a change under traffic are listed below.

==============================  ==================================================  ========  ==================
Requests                        Outcome                                             Spec.     Test
==============================  ==================================================  ========  ==================
PCP_CLASS and frames            A frame takes its class from the value in force     8.3       not tested
                                when its tag is parsed.
GREEN, YELLOW and frames        Each check uses the threshold in force when it is   9.2       not tested
                                made. A downlink frame is checked against its
                                green threshold as it is written, so a change in
                                the middle of the frame can apply to part of it,
                                and the frame is still kept or discarded whole
                                (QUEUE). An uplink frame is checked against green
                                once before it is written. Yellow is checked once,
                                after the meter.
C0_LIMIT and frames             Each class 0 frame is compared once, at admission,  9.3       not tested
                                with the value in force. Frames already admitted
                                are not judged again.
MAC_HI, MAC_LO, IPV4            Uplink frames are checked against these registers,  4.2,      not tested
                                and outer headers and replies are built from them,  4.4, 8.3
                                as the words pass. A frame or reply handled while
                                one of them changes can carry, or be checked
                                against, the old value, the new value or part of
                                each, and an echo reply can carry a header
                                checksum formed from the other IPV4 value. They
                                are therefore changed only while the port carries
                                no traffic.
AGE_LIMIT, DRAIN_BOUND          A new AGE_LIMIT reaches the transmitters of every   6.7       not tested
                                port through a handshake within 0.2 us, and heads
                                examined before it arrives use the old limit. A
                                drain takes DRAIN_BOUND when it starts and keeps
                                it, so frames looked up before AGE_LIMIT is raised
                                can outlast a drain already running. DRAIN_BOUND
                                is therefore raised first, and AGE_LIMIT is raised
                                only while no command drains.
==============================  ==================================================  ========  ==================

8.4 Port Counters
=================

Host accesses meet counter increments as listed below.

==============================  ==================================================  ========  ==================
Requests                        Outcome                                             Spec.     Test
==============================  ==================================================  ========  ==================
RW counter write, increment     The write wins. Increments of that counter that     5         port_counters,
                                reach it in the cycle of the write, or that wait              uplink_registers
                                for their turn at the counter RAM, are lost, and
                                later ones count from the written value.
W0 counter write, increment     The counter is cleared. An increment that reaches   5         not tested
                                it in the cycle of the clear is lost with the rest
                                of the count, and later ones count from 0.
Counter read, increment         The read returns the count with every increment     5         port_counters,
                                added before its turn. An increment still waiting             qspi_burst
                                is added after it and shows in the next read, so
                                none is lost or counted twice.
==============================  ==================================================  ========  ==================

8.5 Interrupts and MDIO
=======================

Interrupt clears and MDIO commands meet their sources as listed below.

==============================  ==================================================  ========  ==================
Requests                        Outcome                                             Spec.     Test
==============================  ==================================================  ========  ==================
IRQ_STATUS clear and a source   A source active in the cycle of the clear keeps     1.3       tb_resets,
                                its bit set. A bit whose source is still active is            interrupts (held
                                set again at once after it is cleared.                        source)
REFUSED_IRQ clear, refusal      A refusal in the cycle of the clear leaves          6.5       stream_commands
                                REFUSED_IRQ set and is counted in REFUSED_COUNT.              (held source)
                                IRQ_STATUS bit 0 cannot be cleared while
                                REFUSED_IRQ is set.
MDIO command while busy         A write of MDIO_N6_COMMAND or MDIO_N3_COMMAND       12.5      mdio
                                while its bus is busy is ignored, and the register
                                keeps the command in progress. The two buses run
                                independently.
MDIO data during a transfer     MDIO_N6_DATA and MDIO_N3_DATA read [31] as 1 while  12.5      mdio, tb_resets
                                the transfer runs, and [15:0] is valid only once
                                [31] reads 0.
==============================  ==================================================  ========  ==================

8.6 Stream Table and Stream Counters
====================================

Lookups, frame counts and stream commands meet as listed below.

==============================  ==================================================  ========  ==================
Requests                        Outcome                                             Spec.     Test
==============================  ==================================================  ========  ==================
Lookups of several lanes        Lookups are taken one per cycle, in turn from the   6.4       line_rate,
                                lane after the one served last, and each lane's               tb_stream_table
                                responses return in its request order.
Lookup and a relocation         The lookup hits and returns the entry's data. A     6.4, 6.5  relocation,
                                move writes the entry into its new slot as one                tb_stream_table
                                burst before its old slot is overwritten, and a
                                six-word lookup burst is never split by a write.
                                If both ways hit, way 0 is used and the copies are
                                equal.
Lookup and a change command     A lookup burst made before the table write of a     6.6, 6.7  block_drain,
                                DELETE, MODIFY, BLOCK or UNBLOCK sees the old                 tb_stream_table
                                entry and one made after it sees the new one. A
                                key held in both ways is written in way 0 first,
                                so between the two writes a lookup sees the new
                                entry, except after DELETE, where it finds the old
                                copy in way 1. Frames of the old entry may still
                                be sent until done is reported, never after.
Lookup and INSERT of its key    Frames of the key looked up before the insert's     6.5       tb_stream_table
                                last write miss (MISS), and those looked up after
                                it hit.
Counter command, increments     COUNTER_READ, COUNTER_CLEAR and the clear made by   6.8       stream_commands
                                INSERT are operations of the counter engine, which
                                applies operations to a word in the order they
                                reach it, so no increment is lost or counted
                                twice. Whether a frame whose verdict falls close
                                to the command is counted before or after it is
                                free. Increments made between a COUNTER_READ and a
                                following COUNTER_CLEAR are cleared uncounted.
Increments of one handle        Updates of one counter word from several lanes are  6.8       tb_stream_table
                                each applied once. An update of a word whose write
                                is still in flight is merged into it.
INSERT chain and a copy         A chain that meets an entry left in both ways by a  6.5,      tb_stream_table
                                clk_sram reset ends at the second copy it reads.    6.10
                                The entry is moved over that copy and the first
                                copy is overwritten by the next move, and lookups
                                of the entry hit throughout. The insert is refused
                                only by CHAIN_MAX or a revisit, never because of a
                                copy.
Command while one runs          A write of COMMAND or of a parameter register       1.3       stream_commands
                                while STATUS[8] is 1 is ignored, and the command
                                in progress goes on.
==============================  ==================================================  ========  ==================

8.7 Meters
==========

Frame, refresh and host operations on the meters meet as listed below.

==============================  ==================================================  ========  ==================
Requests                        Outcome                                             Spec.     Test
==============================  ==================================================  ========  ==================
Commit and frames               A meter state or profile commit is one pipeline     7.2       meter,
                                operation. Frame operations granted before it see             tb_meter_bank
                                the old state and those granted after it see the
                                new one, with forwarding, so no operation sees a
                                half-written meter. Which frames fall before the
                                commit is free. A state commit first brings an
                                unstaged tc or tp up to the commit tick at the
                                rates of the meter's old profile, as a refresh
                                would. Grants stop for eight clk_core cycles after
                                a commit, until it has been written.
Requests on one meter           In one cycle the refresh goes first, then a host    7.2       tb_meter_bank,
                                operation, then the lanes, lower requester index              meter
                                first (downlink lanes 0 to 3, then uplink lanes 4
                                to 7). Each result equals the sequential result in
                                that order.
Refresh and a frame             Both are pipeline operations in grant order. A      7.2       tb_meter_bank
                                refresh changes no color, because it only moves
                                tokens forward to the current tick.
Host read and frames            Each read is one pipeline operation. A state read   7.2       tb_meter_bank,
                                returns the word as left by every operation                   tb_meter_reads,
                                granted six or more cycles before it, and the                 read_budget
                                operations of the five cycles after those fall
                                after it. A profile read returns the last commit.
                                Words of one meter read one after another can fall
                                on either side of a frame.
==============================  ==================================================  ========  ==================

8.8 Sessions and Peers
======================

Host access to the sessions and peers meets the lanes as listed below.

==============================  ==================================================  ========  ==================
Requests                        Outcome                                             Spec.     Test
==============================  ==================================================  ========  ==================
Commit and frames in flight     A downlink frame uses the session, flow and peer    1.1, 8.4  tb_session_table,
                                data read when its lookup returned, and an uplink             block_drain,
                                frame the session read at its TEID check. Data                uplink_sessions
                                read before a commit stays with the frame up to
                                transmission. The session and peer reads of a
                                downlink frame fall between two host slots, so a
                                frame sees every commit made before its session
                                read and none made after it, and a lane read never
                                returns a mix of one entry. When a session and its
                                peer are changed by two commits, a frame between
                                them sees the first change only.
Staged words of two entries     The shadow is shared. The words staged before a     8.4       register_map
                                word 0 commit go to the entry that word 0
                                addresses, whichever entry they were written for.
Host read and a commit          Both are host accesses and are made one at a time,  8.4       tb_session_table,
                                so a read returns each word as it stood before or             register_map
                                after a whole commit.
==============================  ==================================================  ========  ==================

8.9 Egress
==========

The transmitter's own requests meet as listed below.

==============================  ==================================================  ========  ==================
Requests                        Outcome                                             Spec.     Test
==============================  ==================================================  ========  ==================
Aged head at its turn           A head that reaches AGE_LIMIT in the cycle its      9.1, 9.4  tb_dl_lane
                                turn comes is discarded as AGED and not sent. It
                                is counted once and its ring words are released
                                once.
==============================  ==================================================  ========  ==================
