.. ===========================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ===========================================================================

============================
  ardeer-srp Design Review
============================

The plan was reviewed before any design work, from the requirements and the
plan alone. The review worked concrete cases through it and reports only
faults that a case shows. The first review gave findings R1 to R7. The plan
as fixed was reviewed again and gave S1 to S6. Deriving the budgets of the
ardeer-srp Specification gave F1 to F8, the first placement of the whole
design gave F9 and F10, and the deadline sweeps of the exchange unit
testbench gave F11. A second round reviewed the changes made while the design
was built and gave V1 and V2 (section 2), and a third round reviewed the
per-crystal thresholds of release 1.1 and gave T1 (section 3). A fourth
round reviewed the held neighbor messages and the new deadlines and gave H1
and H2 (section 4), and a fifth round reviewed the exchange changes of
release 1.2 and gave E1 to E4 (section 5). A sixth round reviewed the link
commissioning plan of release 1.3 and gave C1 to C5, and writing its
specification gave C6 and C7 (section 6). Every fix below is part of the
specification, and a fault without a fix is listed among the known issues of
the README.

Severity is high for wrong data, a hang, an overflow or a lost budget under
legal operation, medium for extra forced readout, extra data or a missing
crossing, and low for a fault that needs two independent failures or costs
only margin.

1 Plan and Design Findings
==========================

The findings of the plan reviews, the budgets, the first placement and the
exchange unit testbench are listed below.

===  ============================  ========  ======================  ===========
ID   Failing case                  Severity  Fix or reason for none  Covered by
===  ============================  ========  ======================  ===========
R1   Accepts at 0 and 34 BX. One   High      Primitives go as six    burst_0_34_37,
     29-word primitives message              messages of 9 words, a  make
     holds the flag lane until               ready flags message     model-figures
     4.25 us, the second event's             goes at the next
     flags end 4.23 us after its             message boundary, and
     accept and its relayed                  the blocking term is
     corners arrive at 5.96 us,              in the latency budget
     after the 5.6 us deadline of            (Specification 6.2)
     that plan. At 100 kHz 4.3 %
     of events were forced, and
     with 5 x 5 windows the
     forced readout overloaded
     the DAQ port
R2   The link between the north    High      Relay deadline of 588   missing_corner,
     neighbor and its west                   cycles (4.9 us), after  make model
     neighbor is dead. The north             which the message goes
     neighbor waits for the                  with the missing part
     corner until its map                    invalid. One message
     deadline, sends at 5.6 us               per event and lane.
     and its message arrives at              Map deadline 720
     6.5 us, so its good rows are            cycles (6.0 us)
     forced on six boards instead
     of two
R3   With 13 outstanding, busy is  Medium    Busy at 13 and warning  throttle_burst
     raised by the 14th accept at            at 11, set by
     BX 0. Legal accepts at 3, 25            register, with the
     and 100 BX then make 17, an             trigger's reaction to
     overflow, unless a slot                 busy assumed at most
     frees within 2.5 us                     240 BX. Both levels
                                             were lowered again by
                                             S6
R4   The forwarded clock stops     High      Both sides of every     reset_group,
     mid-frame with write pointer            dual-clock FIFO are     reset_core,
     700 and read pointer 690.               reset together, and a   reset_sys,
     Resetting the write side                lane counts a frame     reset_ethrx
     alone makes the core read               only from a start word
     1,358 stale entries, old                written after the
     frames with good CRC among              reset
     them. A core reset alone is
     the mirror case
R5   3 x 3 window, west link       Medium    Affected towers are     missing_corner,
     lost. The requirement turns             forced high before      missing_own_flags,
     the affected edge towers                expansion, one deep     dead_west_relay,
     high, whose windows mark                for 3 x 3 and two deep  window_5x5,
     columns 0 and 1 (8 units),              for 5 x 5, and all 24   make
     while the plan marked column            when the own flags are  model-test
     0 only (4 units)                        missing (Specification
                                             2.4)
R6   A register request written    Medium    One received-frame      register_access
     in the PHY receive clock                FIFO per port from the  and all
     domain is used in the system            receive to the system   cases
     domain without a listed                 domain, in the          (receive
     crossing. The clocks differ             crossing list           clocks 200
     by up to 200 ppm, a slip                                        ppm off),
     every 40 us                                                     reset_ethrx
R7   CLKDIV_L0 takes only edge     Low       The two groups of each  Trial place
     clock 0 and CLKDIV_L1 only              side use edge clocks 0  and route
     edge clock 1 of the left                and 1 (Clocks and       of the pin
     banks, so two groups of one             Resets 2)               plan, make
     side on the same edge clock                                     pnr
     index cannot both be divided
S1   A frame that never arrives    High      Per-event and per-unit  truncated_frame,
     (lost during a group reset,             missing decisions:      lane_lost_relock,
     a damaged start word, a                 bad-frame marker,       reset_group,
     broken pair with its clock              later frame, unlocked   make model
     running) leaves its unit                lane and FRAME_TIMEOUT
     undecided, and the builder              for frames,
     waits for the oldest event              PRIM_TIMEOUT for
     for ever                                primitives
                                             (Specification 4.4)
S2   A line error turns character  High      The lane FIFO commits   damaged_event_number,
     D5.1 into D2.1, so the frame            a frame only when its   make model
     of event 37 (slot 5) reads              CRC passes and
     event 34 and would overwrite            replaces a bad one by
     the good frame of event 34              a marker. A frame is
     in slot 2                               written only to the
                                             slot reserved for its
                                             event number
                                             (Specification 4.4)
S3   One dead link, accepts 3 BX   Medium    A message goes as soon  dead_west_relay,
     apart. The relayed messages             as every part it        make model
     queue behind the relay                  carries is decided,
     deadline, the second arrives            and an unlocked lane
     6.475 us after its accept,              decides its parts at
     past the receiving board's              once. The relay
     map deadline, and the                   deadline is only the
     relaying board's own rows               backstop
     are forced                              (Specification 2.3)
S4   After a core reset the event  High      A waiting state after   resync_restart,
     numbers never realign with              every core reset and    reset_core,
     the front ends and                      at run start. A resync  make model
     neighbors, and what a resync            clears all slots,
     does is not defined                     restarts the numbering
                                             at 0 and starts the
                                             run (Specification
                                             4.2, 4.6)
S5   After a core reset the        High      The phase counter is    reset_core
     divide-by-three phase                   set from bx_ref, made
     follows the reset release,              from the core PLL's 40
     so the strobes can be                   MHz output, after
     sampled in a core cycle                 every core reset
     other than the one BX_PHASE             (Specification 4.1)
     selects and outside their
     timing budget
S6   Busy at 13 leaves three free  High      Busy at 12 and warning  throttle_burst,
     slots. After busy is raised             at 10, four free slots  make model
     by the accept at BX 0, legal            (Specification 6.4)
     accepts at 3, 25, 100 and
     240 BX within the assumed
     reaction make 17
F1   The burst used for the        Low       No change needed. The   make
     latency test, accepts at 0,             budgets use the 0, 3,   model-figures
     34 and 37 BX, is not the                25 burst and keep 0.41  (worst map
     worst legal one. Accepts at             us to the relay         time). No
     0, 3 and 25 BX with a                   deadline and 0.48 us    testbench
     primitives message in flight            to the map deadline     case for 0,
     end the third flags message             (Specification 6.2,     3, 25
     3.63 us after its accept                6.3)
     against 3.34 us, and give a
     map at 5.52 us against 5.23
     us
F2   PRIM_TIMEOUT resets to 20     High      PRIM_TIMEOUT resets to  throttle_burst,
     us, but the flag lane can               100 us, above the       make
     hold 85.3 us of messages.               bound of 86.3 us set    model-figures
     With legal accepts at 0, 3,             by 16 reserved events
     25, 100 and 240 BX the fifth            (Specification 6.5)
     event's primitives end 21.67
     us after its accept and its
     coarse tower data is lost
F3   On the flag lane a flags      Medium    A later message         burst_0_34_37
     message of a later event                decides only older
     arrives between the                     inputs of its own kind
     primitives messages of an               (Specification 2.2)
     earlier one. Taking any
     later message as deciding
     would mark the primitives of
     the first of two accepts 34
     BX apart missing
F4   A bad message on the flag     Medium    The kind of a bad       bad_primitives_message
     lane has no trustworthy                 message is taken from
     type. Counted against the               its length, and one of
     oldest undecided own flags,             any other length
     a CRC error in a primitives             counts against both
     message of one event marks              (Specification 2.2)
     the flags of a later event
     missing and forces all 24
     towers
F5   A neighbor that stays locked  Low       None. The map stays     make model
     but sends nothing, for                  within 6.4 us and the   (deadlines
     example while it waits for              extra readout lasts     at any
     resync after its own core               only while a neighbor   time). No
     reset, makes a relaying                 is already out of       testbench
     board wait for the relay                step, which its own     case
     deadline on every event. For            out-of-sync line
     accepts less than 23 BX                 reports (Specification
     apart (3 to 7 BX with the               6.3)
     held messages of section 4)
     the second relayed
     message reaches the far
     board after its map deadline
     and the relaying board's own
     rows are forced there
F6   A message that arrives after  Low       None. It needs a late   make model
     its event was decided                   and a damaged message
     missing at the deadline and             together, and costs
     is also bad counts against              only forced readout,
     the next event, whose good              never wrong data
     message then arrives too
     late to be used
F7   A board on the detector       Medium    A neighbor lane whose   boundary_no_cable
     boundary has no cable on one            parts are all set in
     neighbor lane. With the                 NEIGHBOR_ABSENT is
     error line raised for any               left out of the error
     unlocked lane it would be in            line (Specification
     error for the whole run                 4.5)
F8   A core reset while the DAQ    High      The DAQ port sends the  reset_core_in_packet,
     port sends a packet resets              rest of a packet cut    which a copy
     the DAQ buffer under it. The            by a core reset with    of the DAQ
     rest of the frame goes out              TX_ER set, so the DAQ   port without
     with stale words and a valid            drops it, and starts    the abort
     FCS, and the port then                  again at the next       fails
     drains the first packet                 packet header
     written after the restart               (Interface 7)
F9   Synthesis of the flat design  High      unit_slice is kept as   Run record
     merges the identical input              its own module and the  of the
     registers of the 24 slices              per-side registers of   full-size
     and the two per-side                    the crossbar carry a    routing
     register copies of the                  keep attribute, so
     crossbar. One register then             every copy stays where
     drives slices on both edges             its loads are
     of the die (1,242 loads),
     and the placed core clock
     estimate is 72.8 MHz
F10  The core reset reaches        High      The core and system     Run record
     14,443 flip-flops over                  resets leave through a  of the
     fabric with an estimated                DCCA onto a global      full-size
     13.4 ns, and nextpnr times a            network (Clocks and     routing
     reset input as data, so the             Resets 3)
     reset path alone fails the
     8.33 ns core period
F11  A map made at MAP_DEADLINE,   High      The map, the            Deadline
     or a message sent at                    transmitters and the    sweeps of
     RELAY_DEADLINE, in the cycle            primitives report read  the
     after a message was taken               a lane's decision one   exchange
     read the previous event's               core cycle after it is  unit
     store entry and took that               taken, once its store   testbench
     part as present. The lane's             entry is written
     decision reached the map and            (Specification 2.6,
     the transmitters in that                commit e9c1530)
     cycle, while its store entry
     was written a cycle later.
     The sweeps showed 2 of 40
     maps and 6 of 80 east and
     west messages wrong
===  ============================  ========  ======================  ===========

2 Second Round
==============

The second round worked cases through the changes made while the design was
built, against the requirements, the specification, the clock and reset plan
and the pin plan. The changes were both lane groups of a side in one bank,
lane training shared per group with decoding in logic, frames held until
their CRC passes, the shared exchange receive engine, the early north and
south messages, the waiting state after a core reset and the strobe capture.
The shared bank per side, the shared training, the shared receive engine and
the early north and south messages were found sound. The two faults that a
case shows are listed below.

===  ============================  ========  ======================  ===========
ID   Failing case                  Severity  Fix or reason for none  Covered by
===  ============================  ========  ======================  ===========
V1   A CFG register written        High      While any event is      config_in_flight,
     between runs while events of            outstanding, every CFG  case
     the stopped run are still in            write and the write     in_flight
     flight changes MAP_DEADLINE,            that sets run enable    of the
     WINDOW or a threshold under             are refused (status     control
     events already accepted, so             0x03) and change        unit
     their maps and fragments mix            nothing. Clearing run   testbench
     two configurations                      enable and GROUP_RESET
                                             stay accepted
                                             (Interface 6.2)
V2   A front end stops sending     High      After one               silent_lane,
     while its frame lane stays              FRAME_TIMEOUT decision  the readout
     locked. Every later event               on a locked lane with   unit
     holds its slot for                      no frame being          testbench,
     FRAME_TIMEOUT (200 us), so              written, the lane is    case error
     at 100 kHz outstanding                  silent until the bank   of the
     reaches 16 and busy                     writer takes the start  control
     throttles the trigger while             word of its next        unit
     the error line stays low                frame, and its events   testbench
                                             are decided missing at
                                             once. A silent lane
                                             counts as unlocked in
                                             the fragment header
                                             and for the error
                                             line, while
                                             FRAME_LOCKED shows the
                                             receiver's lock
                                             (Specification 4.4,
                                             4.5)
===  ============================  ========  ======================  ===========

3 Third Round
=============

The third round worked cases through the per-crystal thresholds of release
1.1, against the requirements, the plan of the change, the specification, the
data formats, the interface and the clock and reset plan, and the filter,
slice and register RTL. The cases were a run loaded with a table, writes
refused with events in flight, the first access after each reset, a write
followed at once by a read or by run enable, extreme thresholds, unknown
addresses, and the block RAM, logic, sweep and register latency budgets. Reads
against writes, the crystal index timing, the extreme thresholds, the sweep
against events and the bridge timeout, the address decode and the block RAM
count were found sound. The fault that a case shows is listed below, with
T2 and T3, which the work on the change found.

===  ============================  ========  ======================  ===========
ID   Failing case                  Severity  Fix or reason for none  Covered by
===  ============================  ========  ======================  ===========
T1   The 32-deep slice table is    Low       The logic budget        Synthesis
     two 16-deep TRELLIS_DPR16X4             counts the read         of the
     halves, so each slice needs             multiplexer and the     whole
     a 32-bit 2:1 read                       bus stages              design at
     multiplexer. The wide                   (Specification 6.8)     eaa55df,
     function multiplexer cannot                                     routed use
     take it, because the two                                        of the
     LUTs of a RAM slice hold                                        release
     different data bits, and                                        1.1
     synthesis runs with                                             closure
     -nowidelut. The tables take                                     run
     about 3,100 LUT sites
     (3.7 %), not about 2,300
     (3 %), and the write bus
     adds about 1,000 flip-flops
T2   The plan's block RAM count    Low       The specification       Synthesis
     for the change (134 to 136              states 137 of 208       of the
     of 208) predates the output             (65.9 %)                whole
     registers of release 1.0's                                      design at
     event counters, which take                                      eaa55df
     two DP16KD of 1,024 x 18.                                       (137
     The design holds 135 before                                     DP16KD)
     the change and 137 after it
T3   A request that the bridge     Low       The register unit       tb_core_ctrl
     forwards just before a short            answers core down to    (table and
     core reset reaches the                  any request while       BOARD_ID
     register unit in the first              clearing is high and    writes in
     cycles of the clearing,                 changes nothing, and    the
     before the system side sees             the bridge discards     clearing),
     the reset. Taken as usual,              the answer              the bridge
     a table write would go on                                       testbench
     the bus that the sweep
     drives
===  ============================  ========  ======================  ===========

4 Fourth Round
==============

The fourth round worked cases through the held neighbor messages of commit
45c6f20 and the deadlines derived again at 46448e5 (RELAY_DEADLINE 608,
MAP_DEADLINE 750), against the requirements, the plan, the specification
(sections 2.3, 6.2 and 6.3), the data formats, the interface, the exchange
RTL and the burst search. The following cases were found sound:

- A receiver of release 1.0 skips idle words inside a message, as the link
  layer of that release already allowed, so it takes a held message.
- The idle words of a held message reach the shared receive engine one word
  in ten core cycles, as between messages, so the rule of words at least
  five cycles apart on a lane still holds.
- A core reset while a message is held keeps the outgoing lanes low for a
  few microseconds. The far lane unlocks, which ends the open message and
  decides the lane's events at once, and words that follow the relock
  outside a message are ignored. A link loss ends the message the same way.
- A resync closes a held message with every part invalid. Its old tag meets
  no reserved event within the quiet time of 10 us (assumed).
- On the tower-flag lane a run of five flags messages would need five
  accepts within 180 BX, so the search over patterns of up to four accepts
  covers the queue, including a primitives message before the run.
- The ring entry of a held message is overwritten only when 16 events wait
  on one lane, which busy at 12 and the relay deadline exclude in legal
  operation. The close then sends every part invalid.
- A relayed corner whose side message is held waits only for the side
  neighbor's own flags, and a corner not decided by the relay deadline goes
  invalid as before.
- The three deadline conditions were derived again from the counts of
  section 6.2 of the specification and give 601.5 cycles, a difference of
  136 cycles and 756 cycles, with margins of 13, 12 and 12 bits.
- Finding F5 still holds. At the highest counts the second of two relays
  sent at the deadline reaches the far board after its map deadline when
  the accepts are 3 to 7 BX apart.

The two faults that a case shows are listed below.

===  ============================  ========  ======================  ===========
ID   Failing case                  Severity  Fix or reason for none  Covered by
===  ============================  ========  ======================  ===========
H1   The west neighbor of a        Medium    RELAY_DEADLINE of a     tb_exchange_pair
     relaying board at the reset             board is at most the    (run.sh pair):
     values is locked but silent,            MAP_DEADLINE of its     with both boards
     so its north message goes at            north and south         at 720 and 584
     RELAY_DEADLINE 608. The far             neighbors less 136      the rows are
     board holds MAP_DEADLINE 720            cycles, so every board  kept in 20 of 20
     and RELAY_DEADLINE 584,                 of a run holds the      events, with the
     inside its own register                 same two deadlines, a   far board alone
     limits. The relayed message             board of release 1.0    at 720 they are
     is decided there up to                  included                forced in 20 of
     1,216 + 8 + 264 = 1,488 bits            (Specification 6.3,     20 (commit
     after the strobe, past its              Interface 6.2)          ae4c208)
     deadline of 1,440 bits, and
     the relaying board's own
     rows are forced. A board of
     release 1.0 at its reset
     values is such a far board,
     and at the counts of the
     specification the relay of
     the worst burst, decided at
     6.046 us, misses its 6.0 us
     deadline even without a
     silent neighbor
H2   Both deadlines count from     Low       None now. A bound on    Arithmetic of
     each board's own strobe, and            the strobe skew         Specification
     a relay sent at the deadline            between neighboring     6.3.
     has 12 bits (0.050 us) over             boards must join the    tb_exchange_pair
     the far board's map deadline            assumed figures and be  +far_release=4
     at the highest counts. No               taken from that         +late=22, 2 of
     assumed figure bounds the               margin. Listed in the   20 events
     difference in strobe arrival            README known issues     forced (not in
     between neighboring boards.                                     CI)
     A strobe that reaches the
     relaying board 0.054 us
     after the far board leaves
     no margin, and the relaying
     board's own rows are forced
     as in H1. The testbench,
     below the highest counts,
     forces them at 0.15 us
===  ============================  ========  ======================  ===========

The fixes of H1 and H2 above are those of release 1.1. Release 1.2 derived the
deadlines again, so the second condition now reads MAP_DEADLINE at least
RELAY_DEADLINE + 96 cycles, with reset values of 728 and 605 cycles, and the
rule that let a board of an older release join a run is withdrawn (finding
E1). The strobe of a north or south neighbor must now reach the board at most
27 core cycles after its own, an assumed figure that the strobe offset monitor
checks in a run (Specification 2.8 and 6.3, finding E2).

5 Fifth Round
=============

The fifth round worked cases through the exchange changes of release 1.2,
against the requirements, the plan, the specification, the data formats,
the interface, the clock and reset plan and the exchange RTL. The changes
were the CRC-16 neighbor messages, the two-step release of the north and
south messages, the shared release order, the strobe offset monitor and the
configuration agreement. The deadline arithmetic with the shorter chain, the
message lengths and lane loads, the Hamming distance of CRC-16 over a
neighbor message, the worst burst with the two-step release and mixed flag
lane offsets, a relay at the deadline before the own rows went, finding F5,
which still holds, the idle-run rule of the offset monitor, closes and resets
during a two-step message and boards on the detector boundary were found
sound.

The four faults that a case shows are listed below.

===  ============================  ========  ======================  ===========
ID   Failing case                  Severity  Fix or reason for none  Covered by
===  ============================  ========  ======================  ===========
E1   Board A of release 1.2        High      The CRC-16 messages     neighbor_old_release_side
     beside board B of release               take new types (0x8,    and
     1.1. B's 7-word west message            0x9), so release 1.1    neighbor_old_release_north.
     fails A's length and CRC-16             messages are refused    The release 1.1 cases
     checks and A's 6-word                   by type. A well-framed  of tb_exchange,
     message fails B's, so both              message of the old      stopped and running
     parts are missing on every              types shows older
     event. Each board forces 4              release, which raises
     towers and reads 8 units in             the error line at run
     full, about 4.8 kB a                    enable as a difference
     fragment, and busy holds                does. Every board of a
     both near 24 kHz. The lanes             run must be on release
     stay locked and no                      1.2, and the
     configuration seen is no                mixed-release rule of
     error. With the plan's type             H1 is withdrawn
     codes a release 1.1 north or            (Specification 2.3,
     south message has the length            2.7, Data Formats 5.4)
     of the new one, and its low
     CRC-32 word passes CRC-16
     about once in 65,536
     messages, so a wrong layout
     enters the map about 1.5
     times a second
E2   The relaying board's strobe   Low       Each lane is judged on  Offset runs of
     is 30 bits late and it                  the least offset of     tb_exchange_pair
     samples 8 bits after it,                each block of 64        (run.sh pair, logs
     against a second margin of              measured tags, which    pair_offset_tolerance
     39 bits, so its relay at the            takes out the grid      and
     deadline reaches the far                term, against           pair_offset_beyond).
     board 9 bits in time. Each              OFFSET_LIMIT, the       offset_monitor
     tag also carries the                    nominal offset plus
     sender's word grid (0 to 18             the sampling allowance
     bits), so nine of ten tags              and the second margin
     land outside a window of the            (Specification 2.8,
     margin alone and raise                  6.3)
     warning. Tags of neighbors
     within tolerance spread over
     112 bits against a window 78
     bits wide
E3   Releases go through one       Low       The east and west       tb_exchange_timing
     store port every 2 core                 bodies go ahead of the  with check_timing.py,
     cycles, lowest lane first.              own-row steps in the    tx_side within the 26
     With the own rows of north              shared release order.   to 46 bits of release
     and south requesting at the             The own rows are off    1.1. Two-step case of
     own flags decision the order            the critical path       tb_exchange
     is N, E, S, W, so the west              until the corners are
     body leaves 8 bits and the              decided (Specification
     east 4 bits later than in               2.3)
     release 1.1. The worst
     corners are then decided 12
     bits earlier, not 20, and
     the three conditions share
     109 bits
E4   Boards that differ in WINDOW  Low       A lane clears its       config_reseat_in_run,
     both show differs at run                stored message on an    cleared_in_run. Unlock
     start. A cable reseated                 unlock only while the   case of tb_exchange
     during the run unlocks and              run is disabled or
     relocks both lanes, the                 waiting for resync,
     stored configurations are               and a difference stays
     cleared, and running boards             latched until run
     send none, so both show none            enable is cleared
     seen and the error line                 (Specification 2.7)
     drops while the maps keep
     differing at the shared edge
===  ============================  ========  ======================  ===========

6 Sixth Round
=============

The sixth round worked cases through the link commissioning plan of release
1.3, against the requirements, the whole plan, the specification, the data
formats, the interface, the clock and reset plan and the lane and link RTL.
The scan times, the error rate bound, CRC-16 for test messages, the 16-bit
saturation of the scan counts, the block RAM budget, the clock crossing of
the frame lanes' error counts, test messages beside a running neighbor and
the training record were found sound. The five faults that a case shows are
listed below, with C6 and C7, which writing the specification found. Every
test named below is a top-level case or a unit testbench of the ardeer-srp
Verification Plan, section 10, and passes on the integration of release 1.3.

===  ============================  ========  ======================  ===========
ID   Failing case                  Severity  Fix or reason for none  Covered by
===  ============================  ========  ======================  ===========
C1   A scan of the tower-flag      High      A scan start and the    scan_refused
     lane with k = 20 takes 5.6              test mode follow the    and
     s. Run enable written at                CFG rule (run enable    run_refused_in_scan
     0.2 s is accepted, since no             clear and no event
     event is outstanding. For               outstanding), run
     5.4 s the own flags are                 enable is refused
     missing, all 24 towers are              while a scan runs or
     forced, each fragment is                the test mode is set,
     about 12 kB and busy                    and an abort write
     throttles the trigger. A                ends a scan
     scan started with the stop,             (Specification 10.7)
     while the last run's events
     are outstanding, decides
     about seven events' units
     missing although their
     frames arrive
C2   Group 2's front end restarts  Medium    SCAN_STATUS shows       scan_cut_group_reset,
     at tap 45 of a scan of lane             idle, running with its  scan_cut_core_reset,
     14. The group reset clears              tap, done or cut. Any   scan_clock_stopped
     the scan and the trainer                group or core reset or
     retrains, and taps 46 to 95             clock stop cuts the
     keep zeros or old counts, so            scan, a start is
     the window reads open with              refused while the
     nothing to show the cut.                group is in reset or
     With group 1 unpowered and              its clock is down, and
     held in reset, a scan of                every entry reads
     lane 8 is still accepted and            0xFFFF until measured
     reads clean at every tap                (Specification 10.4,
                                             10.7)
C3   After the bad taps of a scan  Low       After each step the     scan_frame_lane,
     the aligner and the running             lane settles, waits     scan_flag_lane,
     disparity are wrong, so the             for a comma and counts  scan_neighbor_west,
     first good tap counts the               from the character      each checked to
     characters before the next              after it                the tap
     comma, and the first K28.5              (Specification 10.4)
     gives a disparity error half
     the time. The window comes
     out a tap narrow at random
C4   A flipped bit of D23.5 gives  Low       A sequence number in    test_messages_errors
     a code error and then a                 the tag and a count of
     disparity error. A flipped              lost messages. Planted
     bit of an idle's D16.2 gives            bits are checked
     a valid D11.2 whose wrong               against bad plus lost
     disparity damages the next              messages, with one or
     SOF, so that test message is            two character errors
     counted neither good nor bad            per planted bit
                                             (Specification 10.5)
C5   Back-to-back test messages    Low       48-bit counts read      Unit testbench
     of 9 words and their idle               through a latch that    tb_test_message
     word come 1.2 million a                 takes all twelve at
     second, so a 32-bit count               once (Specification
     wraps after 59.65 minutes               10.5)
     and reads about 25 million
     after one hour
C6   A 240 Mb/s lane whose good    Low       The record holds the    training_record
     taps are 0 to 30 and 88 to              first and last point
     127 has good points 0 to 3              of the run that set
     and 11 to 15. A record of               the tap, here 11 and
     the first and last good                 15 with tap 104
     point of the whole pass                 (Specification 10.2)
     reads 0 and 15, whose centre
     (tap 60) lies in the bad
     taps, while the trainer
     chose tap 104
C7   A scan table per lane group,  Low       One scan table in the   scan_clock_stopped
     written in the group's                  core domain, which
     divided clock, cannot be                takes each tap's
     read once the group's                   result through a
     forwarded clock stops, so a             crossing, and one scan
     scan cut by the clock stop              on the board at a time
     shows neither its measured              (Specification 10.4,
     taps nor its cut in the                 Clocks and Resets 4)
     table
===  ============================  ========  ======================  ===========
