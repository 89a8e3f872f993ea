.. ============================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ============================================================================

##############################################
titmouse-upf User-Plane Card: Design Review
##############################################

The plan of the card was reviewed against its requirements before design
work started, by working concrete cases through it and recomputing its
budgets. Every fault that could be shown with a failing case is listed
below with the fix taken into the design and the test or run that covers
it. Findings DR-1 to DR-11 come from the first review, DR-12 to DR-16 from a
second review of the same plan, and DR-17 to DR-19 from the interface
budgets of the Specification. The uplink departs from the plan in its reply
queue, its echo identification, its hold of the receive lane during the
session read, its ring test before writing and its unit-local resets, so the
changed plan was reviewed again, in a review given only the requirements
and that plan. DR-20 to DR-30 come from that review. DR-31 to DR-33 come from
directed simulations of stream commands across domain resets, run against
the Specification on the RTL, and DR-34 to DR-43 from a review of the class
0 holds and admission of section 9.3 of the Specification, in a review given
only the requirements and that section. DR-44 and DR-45 come from directed
simulations of resets during the table clear and of the quad-SPI read
budget, run against the Specification on the RTL, DR-46 to DR-49 from
simulations of the receive MACs and a netlist check of the resets, and
DR-50 and DR-51 from class 0 pairs and bursts swept across the start of
the frame ahead on the wire, run against the requirements on the RTL. Severity is high
where a requirement fails in normal operation and medium where it fails at a
limit or in a corner.

======================================================================
1 Findings
======================================================================

The findings, their fixes and the tests that cover them are listed below.

======  ==========================================  ========  ====================================  ============================
Label   Failing case                                Severity  Fix                                   Covered by
======  ==========================================  ========  ====================================  ============================
DR-1    A 64-byte frame committed as 122 bytes      high      No rollback. Verdicts cross as        top-level test
        moves a ring's committed pointer from word            descriptors in a queue per class,     unknown_blocked
        248 to 279 at once, three Gray bits, so               discarded frames are skipped, and
        clk_tx can send stale words. Rolling back             freed space returns one word at a
        on a late verdict erases the next frame's             time.
        start.
DR-2    With 2 KB N6 rings, back-to-back G-PDUs     high      16 KB per port, every ring holds two  top-level test
        with 1,518-byte inner frames of one class             maximum frames, and the inner length  uplink_max_burst
        find about 530 bytes free, so every second            is taken from the outer IPv4 total
        frame is shed.                                        length.
DR-3    With the port counters in rx_clk, a host    high      Port counters are kept in clk_core,   top-level test clock_loss
        read of a port whose RXC has stopped never            so no host access crosses into a
        completes and stalls the register bus of              receive clock.
        the whole card.
DR-4    A reset synchronizer on sclk eats the       high      sclk logic is reset by CS_N high and  top-level test resets
        first two edges of the next transaction,              released by its falling edge. Domain
        so the address byte is taken as the                   resets are pulses from a controller
        command. A clk_core reset written over the            that only a card reset clears.
        register bus repeats its own write.
DR-5    A clk_sram reset between two moves leaves   medium    A host clk_sram reset waits for a     top-level test sram_reset
        a key valid in both ways, and a delete                quiesce at a move boundary. A card    and formal/stream_table.m
        that stops at the first match leaves a                reset clears the table. Delete,
        live copy. A reset inside a burst tears a             modify and block write both ways.
        slot.
DR-6    A report's clear lands between a frame's    high      Clears and read-and-reset are         top-level test meter,
        read and write of the same count, which is            counter engine operations through     pipeline Murphi model,
        then reported twice. A host meter write               its pending-write table. Host meter   usage_report_sum (upgrade,
        between the pipeline's read and write is              and profile writes enter the          not built yet)
        lost, and a profile written word by word              pipeline as one operation from a
        is seen half new.                                     shadow.
DR-7    Back-to-back 64-byte class 0 frames arrive  medium    Every class 0 frame is measured, and  top-level test class0_burst
        every 672 ns and leave N3 every 1,136 ns,             admission drops one that would miss
        so the fourth leaves 2,362 ns after its               its limit as LATE. Three frames of a
        last byte.                                            downlink burst are carried, and any
                                                              uplink burst.
DR-8    After the host deletes stream S and         high      Session data is read once at lookup   top-level test block_drain
        session 7 and installs a new session 7, a             and travels with the frame. Delete,
        long frame of S still arriving goes into              modify and block are done after the
        the new tunnel. A block is reported done              drain bound.
        while frames of S still wait in a ring.
DR-9    Through the PCLK tree an input register     high      DELAYG on every RXD and RX_CTL        Specification sections 12.1
        needs about 2.7 ns of hold at the pins,               input, and receive and transmit       and 12.2, netlist check of
        and the PHY gives 1.0 ns, so every frame              budgets with their assumed figures    every RGMII input
        fails FCS.                                            marked.
DR-10   A word lasts 160 ns at 50 MHz but takes up  medium    Two-word prefetch, a write FIFO, a    top-level test qspi_burst,
        to 235 ns to fetch, so the second word of             fixed table slot for the register     Specification section 12.4
        a burst is stale and burst writes overrun.            port, and 16 dummy cycles with a
                                                              read budget.
DR-11   12 EBR give 12 bits per flow, too few for   medium    Two SRAM words per counted frame,     synthesis reports of both
        the upgrade's state, and reading a                    the threshold read only at a report,  images in runs/ (upgrade
        threshold with every frame needs 107.1                idle state in 8 EBR, and every table  image not built yet)
        Mword/s against 105.                                  counted at a legal shape.
DR-12   Class 1 minimum frames keep N3 backlogged.  high      Descriptors carry the lookup time,    top-level test block_drain
        A class 3 frame of a stream blocked                   and the transmitter discards frames
        meanwhile leaves long after done, possibly            older than the age limit in every
        with a reused TEID.                                   class (AGED).
DR-13   Two minimum class 0 frames on an idle N3    medium    Departure predicted as the latest of  top-level test class0_burst,
        port: the second would leave 1,434 ns                 the ready time, the end of the class  model unit test of admission
        after its last byte, but adding the queued            0 backlog and the end of a lower-
        time to the fixed latency gives 2,106 ns              class frame on the wire, whose wait
        and drops it.                                         is excused.
DR-14   CS_N raised 10 ns after the last SCLK edge  high      CS_N resets only the bit counter and  top-level test qspi_burst
        resets the write holding register before              command state. Written words wait in  (CS_N rises 10 ns after the
        clk_core has taken the word, and the write            a FIFO that only a card reset         last edge in every test)
        is lost silently.                                     clears.
DR-15   With linear hashes, 4,096 MACs at stride    high      A nonlinear mixing stage before both  insertion study in runs/,
        16 with one VLAN and eight priorities can             hashes. Three rounds still refused    model unit tests of the
        reach only 24,576 slots, so 8,192 or more             up to 3,724 keys of a structured set  hashes
        insertions are refused at any chain                   in the study, so the stage has five.
        length.
DR-16   If reading pops the usage-record FIFO, the  medium    Reads have no side effects. The host  top-level test record_ack
        register port's prefetch removes words the            releases records through an           (upgrade, not built yet)
        host never receives, and later records are            acknowledge register.
        misaligned.
DR-17   With sram_clk half a cycle late, a write    medium    One deselect cycle between a read     Specification section 12.3,
        right after a read, or a read right after             and a write in either order.          unit targets table-unit and
        a write, drives sram_dq from both ends for                                                  table-unit-selfcheck, top-level
        up to 4 ns.                                                                                 tests line_rate and relocation
                                                                                                    (the SRAM model flags both)
DR-18   A controller that expects read data one     high      SRAM_RD_LAT of 3 at the 180-degree    Specification section 12.3,
        edge later than a real pipelined no-bus-              phase, derived from the part's        unit target table-unit-
        latency part drives it captures the wrong             timing, and a testbench SRAM model    selfcheck (a one-cycle
        cycle.                                                that drives data as the part does.    mismatch must fail)
DR-19   A read nibble launched on the falling SCLK  medium    Read nibbles are launched on the      Specification section 12.4
        edge reaches the host 7.26 ns later, while            rising edge at which the host takes   only, since no simulation
        a 45 % duty host samples after 9.0 ns and             the previous one, which gives         carries the clock tree
        needs 2.0 ns of setup.                                10.4 ns of setup and 4.7 ns of hold.
DR-20   A class 0 maximum G-PDU is classified       high      The hold of an uplink class 0 frame   unit target uplink-unit, top-
        about 1,486 byte times before its last                starts at its predicted last byte     level test uplink_class0
        byte, and lower classes were held from                less 96 byte times, from the IPv4
        then on, so with class 0 maximum and class            total length. Lower frames that
        1 minimum G-PDUs at 74 % load on N6, 9 of             start earlier are on the wire when
        every 10 class 1 frames aged.                         the class 0 frame becomes ready.
DR-21   The class of a minimum G-PDU is known up    high      None at first, the wait being taken   top-level test uplink_class0,
        to 21 byte times after its last byte, so a            as one behind a frame already on the  unit target uplink-unit (class
        lower-class frame can start in between and            wire. That breaks the requirement     0 arrival sweep)
        delay it by up to 12.5 us.                            (DR-39), whose fix covers this case.
DR-22   The admission's receive figure R of 112 ns  high      The uplink takes R = 256 ns, above    unit target uplink-unit (a check
        ignores the hold of the lane during the               the 223 ns measured for a minimum     that fails with R = 112 ns),
        session read, so a minimum class 0 G-PDU              G-PDU held for the slowest session    top-level test uplink_class0
        behind another could be admitted at 250               read.
        byte times predicted and leave after 2,096
        ns.
DR-23   A reset of one side of a receive FIFO       medium    None needed. A core reset also        top-level tests resets and
        alone would leave the other side's                    resets the write side, and a lost     clock_loss
        pointer, so frames are replayed or stale              clock resets the read side (sections
        words read.                                           3.4 and 3.5).
DR-24   A core reset while N6 sends would let a     medium    None needed. The MAC ends a cut       top-level test resets
        truncated frame leave with a good FCS.                frame with an inverted FCS (section
                                                              3.4).
DR-25   ARP or echo requests at line rate fill the  medium    Replies take a token from a bucket    unit target uplink-unit,
        N3 wire with replies ahead of class 1, so             of two, refilled every 8 us, and a    top-level test
        the lane's downlink classes 1 to 3 get                request without one is counted as     uplink_replies
        nothing.                                              QUEUE (section 4.4).
DR-26   A reply started between a downlink class 0  medium    Replies wait under the class 0 hold   unit target lane-unit
        verdict and its ring head adds 84 byte                and are reported to admission as a
        times that admission does not predict.                lower-class frame (section 9.5).
DR-27   The N6 egress needs 8 EBR per lane against  medium    Every table is counted at a legal     synthesis report of the whole
        the 6 of the requirements' estimate, and              shape (section 11.2), and synthesis   image
        the sessions need 30 EBR with no row.                 reports the real figure.
DR-28   A frame refused for ring space before       low       The first failing check of section    unit target uplink-unit
        writing and then found with a bad FCS                 4.3 gives the reason, so RX_ERROR
        could be counted as QUEUE.                            precedes.
DR-29   wire_free must include the FCS and the      low       It does (WIRE_TAIL), so departure is  top-level test uplink_class0
        12-byte gap, or every prediction behind a             wire_free + 8.
        lower frame is 12 byte times early.
DR-30   A class 0 frame refused before writing      low       Only a written class 0 frame starts   unit target uplink-unit
        never reaches a ring head and could hold              a hold.
        lower classes for ever.
DR-31   A clk_core reset during an INSERT leaves    medium    A flag that only a card reset clears  unit target table-unit
        STATUS at IDLE, although the insert runs              marks a command in progress, and      (INSERT, DELETE and MODIFY
        on in clk_sram and a later READ finds the             STATUS reads ABORTED after a          cut at issue, home read,
        key, so the host cannot tell whether its              clk_core reset that cut one, until    first write and drain)
        command ran.                                          the next command is written. The
                                                              engine stops the cut command before
                                                              any write it had not begun (section
                                                              6.10).
DR-32   A clk_sram reset is granted while a DELETE  medium    The drain is counted in clk_core and  unit target table-unit
        waits out its drain, because the engine is            goes on through a clk_sram reset, so  (clk_sram reset in the drain
        idle by then. The DELETE ends ABORTED 3 us            the command ends OK at the drain      of DELETE, MODIFY and BLOCK)
        before its drain bound, and the repeated              bound. The grant needs no change,
        DELETE ends NOT_FOUND at once, so a host              because a command not yet in its
        can reuse the session or handle while                 drain has written nothing for its
        frames of the stream are still queued.                key (section 6.10).
DR-33   Four clk_core resets during one long        medium    A command is marked as cut by a flag  unit target table-unit
        insertion bring the engine's two-bit epoch            that no later epoch clears, and its   (insertion held over four
        back to the insertion's value, and a READ             result is dropped.                    clk_core resets)
        given then takes the insertion's result
        (OK with no way marked).
DR-34   A lower-class frame or reply that starts    low       Section 9.3 gives the rule and its    top-level tests line_rate
        inside a downlink class 0 hold would use              figures. A downlink frame holds N3    and shedding (N3 gap check:
        N3 time that the hold leaves idle, if it              for 142 byte times or more and never  no waiting head fits in a
        left N3 before the held frame could need              fits. A reply fits only within 27.8   hold), run hold-01
        the wire.                                             byte times of the hold start, and
                                                              the transmitter leaves that window
                                                              unused.
DR-35   A wire_free or backlog_end left behind for  medium    None needed. backlog_end is moved up  not tested
        262 us reads as a future time in the                  to the current time in every
        signed 16-bit compare, and every class 0              clk_core cycle, and wire_free is
        frame after it is refused as LATE.                    kept within 16,384 byte times of it.
                                                              Section 9.3 states the width and
                                                              both rules.
DR-36   The downlink hold closes N3 to lower        medium    None. The length of a downlink frame  top-level tests line_rate
        classes for about 2L + 167 byte times per             is known only at its end, and no      and shedding at long size
        class 0 frame of L bytes. Alternating                 lower-class frame fits in a hold      (N3 busy under overload)
        1,518-byte class 0 and class 3 frames                 (DR-34). The lost N3 time is listed
        leave N3 idle 48 % of the time.                       as a known issue of the README.
DR-37   A verdict more than 32,767 byte times (262  low       None. A verdict is that late only     not tested
        us) late wraps in the compare and is                  by a lookup that waits out clk_sram
        admitted with a short residence.                      resets, and only a host that keeps
                                                              clk_sram in reset for 262 us by
                                                              repeated requests reaches it.
                                                              Section 9.3 states the limit.
DR-38   Section 9.3 left out figures that a         low       Section 9.3 now gives the width and   document only
        verifier needs: the time base and its                 step of the time base, the aging of
        compare, the aging of wire_free and                   both ends, the class at word 3, the
        backlog_end, the class at word 3, the                 end of the hold at the frame's
        release of a hold for a discarded frame,              release, sent or discarded, and the
        the G-PDU sizes behind the uplink hold and            sizes and bounds behind the uplink
        the bound on a prompt verdict.                        hold and a prompt verdict.
DR-39   A padded 14-byte lower-class frame is on    high      A G-PDU whose hold would start        unit target uplink-unit (a
        N6 and a 1,522-byte one waits when the                before its class is known holds the   76-byte class 0 G-PDU swept 100
        shortest class 0 G-PDU ends on RXD at T.              lower classes provisionally, from     byte times either side of the
        The transmitter picks the long frame at               word 10 or its hold start until its   pick, behind a padded frame and
        T + 20, before the class is known, and it             write decision. A lower-class frame   on an idle port, a backlog at
        starts at T + 82, so the class 0 frame                is picked only when the MAC can       line rate, and minimum G-PDUs
        leaves after T + 1,632 byte times, 12.4               start it at once (sections 9.1 and    beside a backlog)
        us of residence against 2 us. G-PDUs up               9.3).
        to about 100 bytes longer are exposed.
DR-40   The downlink hold starts at word 3, and a   medium    Lower-class picks wait for the wire   unit targets lane-unit (a
        lower-class frame picked just before it               as in DR-39, which shortens the       64-byte class 0 frame swept
        reaches clk_tx starts up to 23.4 byte                 window to 14.4 byte times and allows  100 byte times either side
        times later behind another frame. The last            a lag of 33.6. A lane that refuses a  of the pick with word 3
        FCS byte of a 64-byte class 0 frame comes             waiting word is behind the wire       taken 31, 100 and 200 byte
        48 byte times after word 3 on RXD, so a               until its input is empty, and         times late, and a backlog at
        lane more than 24.6 byte times behind the             meanwhile holds the lower classes     line rate) and uplink-unit
        wire at word 3 lets a lower-class frame               and stamps the words it takes with    (class 0 G-PDUs of 14 to 400
        start after it. A lane stalled at word 3              the last time its input was empty,    inner bytes ending while the
        behind the stream table can lag by about              so a frame that ended in the backlog  lane is held 20 to 150
        2,060 byte times, and its t_pin is then               is held and its t_pin is never late   cycles), top-level test
        late by as much.                                      (section 9.3). The uplink lane does   class0_lag
                                                              the same for the counter clear and
                                                              its full queues.
DR-41   A 60-byte class 0 frame whose last byte     high      The admission counts the residence    model vectors pair-*,
        comes 200 byte times after that of a                  from the end of the frame of any      queued-* (make model-test),
        1,518-byte class 0 frame waits only behind            class on the wire at t_pin (section   unit targets lane-unit
        that frame, which is on the wire, yet its             9.3), in a cell shared by both        (class 0 frame behind a long
        residence is counted as 1,525 byte times              lanes.                                class 0 frame) and
        and it is refused as LATE. Every class 0                                                    uplink-unit (class 0
        frame ending between about 117 and 1,475                                                    admission), top-level
        byte times after the long one is lost.                                                      class0_behind and
                                                                                                    uplink_class0_behind
DR-42   The residence that section 9.3 defines and  high      Section 9.3 and every residence       unit targets lane-unit and
        the testbenches measure subtracts every               check of the unit and top-level       uplink-unit, top-level
        interval in which a lower-class frame held            testbenches subtract only the rest    class0_burst and
        the wire, while the requirement excuses               of the frame, of any class, on the    uplink_class0
        only the frame on the wire at the last                wire at the last byte in, up to the
        byte in, so a wait behind a later lower-              end of its gap.
        class frame passes unseen.
DR-43   A residence of exactly C0_LIMIT (2,000 ns)  medium    A residence of C0_LIMIT / 8 or more   model vectors verdict-2000,
        is admitted, which is not under 2 us, and             is refused, and the excuse counts     limit-1000, lower-on-wire
        the excuse counted from wire_free, up to              from wire_end - 4, which is never
        2.6 byte times late, can lengthen a true              after the true end.
        residence by that much.
DR-44   A clk_sram reset written 2 us after a card  high      The table grants a clk_sram reset     top-level test
        reset, inside the table clear, is granted             only in S_READY and S_MOVE, and the   clear_sram_reset, unit
        at once. The engine restarts without the              clear runs on under the request, so   target table-unit
        clear and reports the table ready, and                the reset waits for the clear's end   (clearcut) and
        frames of streams installed before the                (Specification 3.3 and 3.4). A grant  formal/stream_table.m
        card reset leave on N3 with their old                 therefore proves the clear ended      (clear_cut)
        sessions.                                             before the clear request is dropped.
DR-45   A 16-word burst of meter state read at 50   medium    State reads are answered from stage   top-level test
        MHz takes 16 clk_core cycles a word                   3 with the newest results forwarded,  read_budget, unit targets
        against the 12 of Specification 12.4,                 and profile reads from stage 4        unit-meter and
        because the meters answer at the last of              (Specification 7.2), so a meter       unit-meter-reads
        nine stages, and words from the fifth on              burst takes 10 or 11 cycles a word.
        read 0xFFFFFFFF.                                      A state read no longer sees the
                                                              operations of the five cycles before
                                                              it.
DR-46   A receive MAC released by any reset while   high      The MAC leaves reset ignoring the     unit target unit-io
        a frame is on RXD takes a 0x55 run ending             carrier until RX_DV falls, unless     (tb_rx_port), top-level
        in 0xD5 inside the payload as a preamble              the carrier rose in its first cycle   tests rx_reset_cut,
        and SFD, and forwards the rest as a frame             (Specification 3.4 and 3.5).          resets and rx_release
        that nobody sent when its last four bytes
        form a good FCS.
DR-47   RX_ER with RX_DV on a preamble byte or on   medium    The error flag gathers RX_ER from     unit target unit-io
        the SFD is not sampled, so the frame is               the first preamble byte on, and a     (tb_rx_port), top-level test
        counted good and forwarded, against IEEE              preamble cut after an errored byte    rx_lead_error
        802.3 clause 35.                                      counts one RX_ERRORS (Specification
                                                              4.3).
DR-48   Reset synchronizer outputs, which rise at   high      The master, the bus stages, the       netlist check resets-check
        no clock edge, are sampled as data by                 meters and the sessions take          (rule R1), runs resets-01
        flip-flops that the same reset does not               rst_core through synchronizers of     and resets-02, unit targets
        clear: the register bus master and bus                their own. The clk_core halves of     table-unit, lane-unit,
        stages by rst_core, the table link's                  the table link and egress resets are  uplink-unit and unit-io
        lookup and command handshakes by rst_sram,            set at once only by rst_core and      (tb_resets)
        the egress pointers and lane commits by               reach the far reset through a
        rst_tx, the meter and session memory                  synchronizer (Specification 3.2 and
        writes by the units' own resets. A split              3.4). Groups that are left harmless
        capture stops the register port, doubles              are waived with their reasons.
        or loses a lookup response, counts a frame
        both sent and dropped, or tears a memory
        word that outlives a clk_core reset.
DR-49   The RESET_REQUEST read-back is the OR of    medium    The reset controller registers the    netlist check resets-check
        pending and active ahead of a clk_core                read-back as it will be after each    (rule R2), run resets-01
        synchronizer, so it can read 0 as a bit               edge, with no added latency.
        moves from one to the other, and the host
        goes on before its reset.
DR-50   A class 0 frame whose last byte comes just  high      The transmitter reports the start     top-level tests
        after the frame ahead has started on the              and end of every frame and reply it   class0_onwire and
        wire is refused as LATE, 14 to 200 ns                 sends, and the excuse ends at the     uplink_class0_onwire, model
        after it on the downlink and up to 375 ns             end of the reported frame that was    vectors pair-* (make
        on the uplink. The excuse looked for the              on the wire at the last byte, found   model-test), unit targets
        predicted span of the frame ahead, which              as DR-51 gives (Specification 9.3).   lane-unit and uplink-unit
        starts up to 44 and 52 byte times after                                                     (wire report times)
        the true start.
DR-51   A class 0 frame whose last byte ends 24 to  high      Each transmit MAC counts the frames   top-level tests
        54 ns after the frame ahead has started on            it starts, the receive port stamps    class0_onwire,
        the wire is refused as LATE, also frame 3             every frame with that count at its    uplink_class0_onwire and
        of a burst of four 64-byte frames with                last byte, and the excuse takes the   class0_onwire_burst (24 ns
        frame 1 on the wire. t_pin was estimated              reported frame with the stamp's       margin), io unit bench
        early by up to 3.6 byte times and the                 count (Specification 9.3).            tb_rx_port (stamp sweep),
        report's wire_start late by up to 3.2.                                                      unit targets lane-unit and
                                                                                                    uplink-unit
======  ==========================================  ========  ====================================  ============================

======================================================================
2 Status
======================================================================

The tests named above are top-level testbench tests of tb/ and the runs are
recorded in runs/. The status of each is reported in the known-issues list
of the README, and this table claims no result.
