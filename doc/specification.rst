.. ===========================================================================
.. specification.rst : board function and derived budgets
.. ===========================================================================

============================
  ardeer-srp Specification
============================

1 Design
========

The board is the selective-readout stage of a 4 x 6 tile of trigger towers (4
rows in eta, 6 columns in phi) with one 5 x 5 crystal read-out unit per tower,
600 crystals in all. It runs on an LFE5U-85F, speed grade 8, in the CABGA554
package and sustains a trigger accept rate of 100 kHz.

For every accepted event the board receives one frame per unit, each on its
own frame lane, and the tile's tower flags and primitives on the tower-flag
lane. It swaps edge flags with up to eight neighbor boards, classes the
towers, expands the windows of high towers into a readout map and builds one
event fragment. The fragment holds the full frames of marked units, the kept
crystals of unmarked medium units and, always, the coarse tower data. It
leaves as UDP packets on the DAQ Ethernet port. Registers are reached through
the control Ethernet port.

The lane, fragment, packet and control formats, the tile geometry and the
register map are defined in the ardeer-srp Data Formats document and are not
repeated here. This document gives the behaviour of the board and derives its
budgets. The top-level ports and the registers are specified in the ardeer-srp
Interface document and the clock domains and resets in the ardeer-srp Clocks
and Resets document.

The design is divided into the units listed below, each one instance (or a
generate loop) of the top level.

==============  =============  ===============  ==============================
Unit            Instance       Clock            Function
==============  =============  ===============  ==============================
Clocking        clock_reset    all              Core and system PLLs, bx_ref,
                                                domain resets
Core control    core_ctrl      core             Strobe capture, BX and event
                                                counting, slot accounting,
                                                throttle, core registers,
                                                threshold master copy, scan
                                                table
Lane group (4)  lane_group     group, core      Capture, delay training, 1:4
                                                gearing, alignment, decoding,
                                                CRC and lane FIFO of six frame
                                                lanes, their error counts,
                                                training records and scan
Flag exchange   flag_exchange  core             Tower-flag lane, four neighbor
                                                lanes in and out, relay,
                                                decisions, substitution,
                                                classing, expansion,
                                                primitives store,
                                                configuration agreement,
                                                strobe offset monitor, test
                                                messages
Readout         readout_core   core, system     Bank writers, event buffer
                                                banks, filters and their
                                                threshold tables, crossbar,
                                                fragment builder, DAQ buffer
Ethernet        eth_system     system, receive  Two RGMII MACs, ARP, UDP,
                                                PAUSE, control protocol,
                                                system registers, register
                                                bridge
==============  =============  ===============  ==============================

2 Readout Map
=============

2.1 Classing
------------

Each tower of the extended map is classed from its 3-bit flag through
CLASS_TABLE (ardeer-srp Data Formats, section 6). The reset value 0xAA50
classes flags 0 and 1 low, flags 2 and 3 medium and flags 4 to 7 high. Class
code 3 counts as high. Neighbor towers are classed with the board's own table,
so all boards of a run must hold the same CLASS_TABLE, which the
configuration agreement checks (section 2.7).

2.2 Map Inputs
--------------

The map of an event has nine inputs: the tile's own flags and the eight
neighbor parts N, NE, E, SE, S, SW, W and NW. For each event each input is
present, known missing or absent. An input is decided when it is present or
known missing. A part whose bit is set in NEIGHBOR_ABSENT is absent. It is
taken as all low, is never missing, raises nothing and is not counted.

The conditions that decide an input are listed in the following table. A
message counts for an event when its tag carries the low 12 bits of the
event's number and the event is reserved.

=========  ==============  ======================  =============================
Input      Carried by      Present                 Known missing
=========  ==============  ======================  =============================
Own flags  Flags message   Good flags message of   Flag lane unlocked, a bad
           on the          the event               message counted against the
           tower-flag                              event, or a flags message of
           lane                                    a later event arrived
N, NE, NW  North message   Good north message of   North lane unlocked, a bad
                           the event with the      message counted against the
                           part's valid bit set    event, a north message of a
                                                   later event arrived, or the
                                                   part's valid bit cleared
E          East message    Good east message with  As for the north lane, on the
                           its valid bit set       east lane
S, SE, SW  South message   Good south message      As for the north lane, on the
                           with the part's valid   south lane
                           bit set
W          West message    Good west message with  As for the north lane, on the
                           its valid bit set       west lane
=========  ==============  ======================  =============================

Each lane carries one message of each kind per event, in event order, so a
message of a later event decides every older undecided event of the same kind
on that lane. On the tower-flag lane the two kinds are counted apart, because
a flags message of a later event normally arrives between the primitives
messages of an earlier one. Only a flags message decides older flags and only
a primitives message decides older primitives.

A bad message is dropped whole. A bad flags or neighbor message counts against
the oldest undecided event of its kind on its lane. An event has six
primitives messages, so a bad primitives message counts against the due event
of the lane instead. The due event advances by one when six primitives
messages of it, good or bad, have been seen, and when an accept reuses its
entry of the event ring. It moves to the event of a good primitives message
that is taken, when that is another event. A lane that is unlocked starts
again at its oldest undecided event. A bad primitives message makes
the primitives of the due event and of every older undecided event missing,
and decides nothing when the due event is already decided.

On the tower-flag lane the kind of a bad message is taken from its length. A
character error inside a message leaves it open to its EOF, so its kind comes
from its whole length, and a stray control word ends it at once with the
length of the words before it. A bad message of six payload words is a bad
flags message, one of five payload words a bad primitives message, and one of
any other length counts as both. A good message whose tag matches no reserved
event, or whose event is already decided on that lane, is dropped and counted.
A message that arrives for an event whose map is already made is dropped and
counted.

2.3 Neighbor Exchange and Corner Relay
--------------------------------------

A board sends one event message per reserved event on each of its four
outgoing neighbor lanes, in event order (ardeer-srp Data Formats, section 5).
A message is opened as soon as its event is reserved and its lane is free. Its
SOF and tag go out at once, and the lane then stalls on idle words until the
message is released, so that only payload words, the CRC and the EOF are left
to send once the inputs are decided. One idle word follows every EOF.

The east and west messages carry the board's two edge columns. Their body
(two payload words, the CRC and the EOF) is released as soon as the own flags
are decided. The north and south messages carry the board's two edge rows and
relay the 2 x 2 corners of the west and east neighbors in those rows, taken
from the west and east messages. They are released in two steps, listed
below. The lane stalls on idle words between the steps. A message whose two
steps are both due when it is picked sends them in one release.

======  =====================  ===============================================
Step    Words                  Released when
======  =====================  ===============================================
1       Own rows, payload      The own flags are decided
        words 0 to 2
2       Corners, payload       Both relayed corners are decided or their parts
        words 3 and 4, CRC     are absent, and step 1 has been released
        and EOF
======  =====================  ===============================================

Every body and every step is released at the latest RELAY_DEADLINE core
cycles after the accept. A part that is not present when its words are
released is sent as zero flags with its valid bit cleared. A message counts
once in the counter of relays sent at the deadline with an input undecided
if either of its steps went at the deadline with an input undecided.

The four transmitters read the flag store through one port and take one
release at a time. Of the releases that are due, the east and west bodies go
first, then the corner steps of the north and south messages, then their
own-row steps. An own-row step therefore never goes ahead of an east or west
body requested in the same cycle. It is off the critical path, which runs
through the corners (ardeer-srp Design Review, finding E3).

A held message whose event is overwritten in the event ring, or that a
resync leaves behind, is closed. Every part not yet sent goes invalid, and
the rest of the message (its remaining words, the CRC and the EOF) is sent.
A relayed corner from a neighbor that is absent is sent invalid, and the
board that receives it must have the matching part set in its own
NEIGHBOR_ABSENT, so the masks of neighboring boards must agree (section 2.7).

While the core is not running (run enable clear, or waiting for resync), no
event is reserved and the lanes carry idles and configuration messages
(ardeer-srp Data Formats, section 5.3). A free-running interval of 1,024 core
cycles (8.53 us) sets a due flag on each output. An output whose flag is set,
whose transmitter is free (no message on the lane and its idle word sent) and
which has no event message to open sends one configuration message and
clears the flag. The values are sampled when the message opens. While the
core is running the due flags are held clear and no configuration message
starts, but one already started finishes. An event message that becomes
ready while a configuration message is on the lane waits for it, at most 8
words and the idle word (0.75 us). The first accept of a run comes at least
10 us after the resync that starts it (section 4.6), so no event message of a
run waits for a configuration message in normal operation.

A receiver sorts each message by its type and length (ardeer-srp Data
Formats, section 5.4). An event message decides inputs as in section 2.2,
and a bad message counts against the oldest undecided event of its lane, as
there. A good configuration message is accepted at any time, also during a
run, and is stored for the lane (section 2.7). A well-framed message of
release 1.1 (types 0x4 and 0x5) marks the lane as older release (section
2.7) and counts in core counter 44. Neither kind enters the event order of
the lane, decides an input or counts as bad or stale.

2.4 Substitution
----------------

A part that is missing when the map is made forces every own tower whose
window overlaps the part to class high and sets its forced bit. When the own
flags are missing, all 24 towers are forced high. The forced towers of each
part are listed below by tower number (row times 6 plus column).

====  ==============  ==============================
Part  3 x 3 window    5 x 5 window
====  ==============  ==============================
N     18 to 23        12 to 23
NE    23              16, 17, 22, 23
E     5, 11, 17, 23   4, 5, 10, 11, 16, 17, 22, 23
SE    5               4, 5, 10, 11
S     0 to 5          0 to 11
SW    0               0, 1, 6, 7
W     0, 6, 12, 18    0, 1, 6, 7, 12, 13, 18, 19
NW    18              12, 13, 18, 19
====  ==============  ==============================

A forced tower is high for the expansion below, so its own window is marked as
for any high tower. A lost west side in a 3 x 3 window therefore marks columns
0 and 1, eight units. A forced event sets the missing-part or own-flags bits
of its fragment's event status word and is counted. An unlocked lane also
raises the error line (section 4.5).

2.5 Expansion
-------------

The extended map covers rows -2 to 5 and columns -2 to 7 (ardeer-srp Data
Formats, section 2). It holds the own towers after substitution and the towers
of every present part. Absent parts and missing parts contribute no high
tower. A tower is marked when a high tower lies within its window, that is
within one row and one column for WINDOW bit 0 clear (3 x 3) and within two
for bit 0 set (5 x 5). A high tower always marks itself. The map entry of each
own tower holds its forced bit, its marked bit and its class, the class of a
forced tower being high.

2.6 Map Timing
--------------

The map of an event is made once, as soon as all nine inputs are decided or
MAP_DEADLINE core cycles after the accept, whichever comes first. Inputs still
undecided when the map sees the deadline are missing. The map sees it a few
core cycles after MAP_DEADLINE, within the map deadline step of section 6.3,
so an input decided in those cycles is still taken. The deadline conditions
of section 6.3 do not count on it. The transmitters see RELAY_DEADLINE in the
same way. Making the map (merge, class, expand and write) takes at most 12
core cycles (0.10 us). Maps are made in event order, so an event whose inputs
are complete waits for the map of the event before it, which is bounded by
that event's own deadline. A map made at the deadline sets bit 10 of the
event status word.

A message is taken into a map only once its part is stored. The map and the
transmitters see a lane's decision in the core cycle after the lane takes it,
which is the cycle in which its part is written, so an input decided by a
message adds one core cycle before the map or a relay can use it. A message
taken in the cycle just before its event's map is made at MAP_DEADLINE counts
as taken and can still be relayed, but that map forces its part as for a
missing input. The 12 core cycles of making the map come after that cycle.
The exchange unit testbench measures 8 core cycles from the end of the last
input message to the map (commit e9c1530).

2.7 Configuration Agreement
---------------------------

Neighboring boards classify and expand each other's towers with their own
settings, so every board of a run must hold the same MAP_DEADLINE and
RELAY_DEADLINE (section 6.3), CLASS_TABLE (section 2.1) and WINDOW, and the
absence masks of neighbors must agree (section 2.3). Every board of a run
must also be on release 1.2. A board of release 1.1 sends messages of the old
types, which are refused and shown as older release. The release 1.1 rule
that let a board of an older release join a run loaded with the same
deadlines (ardeer-srp Design Review, finding H1) is withdrawn (finding E1).

Each neighbor input ``l`` (0 north, 1 east, 2 south, 3 west) keeps the
payload of the last good configuration message it received with a seen bit,
and an older bit that a well-framed release 1.1 message sets. In every core
cycle the stored payload is compared with the board's own current settings.
The fields and the rules under which they agree are listed below.

==============  ==============================================================
Field           Agrees when
==============  ==============================================================
Version         Tag bits 11 to 0 equal the format version 0x001
MAP_DEADLINE    Received value equals the own register
RELAY_DEADLINE  Received value equals the own register
WINDOW          Received bit 0 equals own bit 0
CLASS_TABLE     Received value equals the own register
Absence         Received ``near`` is 0 and the own absent bit of the lane's
                own part (N, E, S or W) is 0. On the north lane also received
                ``west`` equals the own absent bit of NW and received ``east``
                that of NE, and on the south lane received ``west`` equals the
                own absent bit of SW and received ``east`` that of SE
==============  ==============================================================

The live state of a lane follows from these rules in the order of the table
below.

=====  =============  ========================================================
State  Name           Condition
=====  =============  ========================================================
3      Older release  Older bit set
0      None seen      Seen bit clear
2      Differs        At least one field does not agree
1      Agreed         Every field agrees
=====  =============  ========================================================

While run enable is clear, CONFIG_STATUS follows the live state. While run
enable is set (waiting or running), the first live state of 2 or 3 of a lane
is latched with its field bits, and the lane reports the latched state until
run enable is cleared, whatever the live state does meanwhile. A cable that
is reseated during a run therefore cannot hide a difference (finding E4).
The register layout is given in the ardeer-srp Interface document, section
6.2.

The stored payload and the seen and older bits of a lane are cleared by a
core reset, and by a loss of lock of the lane only while the core is not
running (run enable clear, or waiting for resync). A loss of lock during a
run and a resync leave them unchanged. A core reset also clears run enable
and with it every latched state, so CONFIG_STATUS reads 0 after it. A board
reset during a run sees no configuration message from neighbors that are
running and reports none seen on those lanes until the neighbors stop.

While run enable is set, the error line is asserted whenever a present lane
reports state 2 or 3 (section 4.5). A lane is present unless all of its parts
are set in NEIGHBOR_ABSENT, the same rule as for an unlocked lane. States 0
and 1 raise nothing, so a neighbor that is already running when this board
starts does not hold it in error. Each rise of this configuration error
condition counts in core counter 41. Good configuration messages received on
any lane count in core counter 42 and configuration messages sent on any
lane in core counter 43.

2.8 Strobe Offset Monitor
-------------------------

The tag of every event message leaves as soon as the sender reserves the
event, so its arrival shows when the neighbor sampled the same accept. For
each neighbor input the core measures the offset of a tag as the core cycle
in which the lane's framer takes the tag word less the core cycle of the
event's ev_accept on this board. The offset is signed, in core cycles, and
saturated to the 16-bit signed range.

A tag is measured only when its message is a good event message that matches
a reserved event in the lane's order, and at least two idle words came on the
lane just before its SOF, counted since the last EOF or since lock. A message
that follows the previous EOF after a single idle word was queued behind it
at the sender and is not measured, so that only the sender's word grid (0 to
18 bits) delays a measured tag.

Each lane keeps the least and the greatest measured offset since it was
cleared (OFFSET_RANGE). Every 64 measured tags of a lane form a block. When a
block ends, its least offset is compared with OFFSET_LIMIT. The lane's late
bit (OFFSET_STATUS) is set if that least offset is greater than OFFSET_LIMIT
and cleared otherwise, and it holds until the next block of the lane ends.
Each late block counts in core counter 40. The warning line is asserted while
any late bit is set (section 4.5).

Writing 1 to GROUP_RESET bit 5 clears the least and greatest offsets, the
block in progress and the late bits of all four lanes. A clear in the cycle
of an update wins and the update is lost. An update in any later cycle is
applied to the cleared lane, also when its tag was taken before the clear, and
starts the lane's new block. A core reset clears them as well and returns
OFFSET_LIMIT to its reset value. A cleared lane reads least
0x00007FFF and greatest 0xFFFF8000, and OFFSET_STATUS reads 0. A resync and a
loss of lock leave the monitor unchanged. Core counters 40 to 44 are cleared
with the other core counters, by a core reset and by GROUP_RESET bit 4.

Tags fall at every phase of the sender's word grid, so the least offset of a
block normally belongs to a tag that did not wait for the grid, and it shows
the neighbor's strobe timing without the grid term (finding E2). The limit
is derived with the symbols below, all at the highest counts of the exchange
timing testbench.

==========  ==================================================================
Symbol      Meaning
==========  ==================================================================
``T_tx``    Bits from the start of the sender's ev_accept cycle to the first
            bit of its SOF at its pin, on a free lane with no wait for the
            word grid
``T_rx``    Bits from the last bit of the tag at the receiver's pin to the
            start of the core cycle in which the framer takes it
``M_2``     Margin of the second deadline condition of section 6.3, in bits
==========  ==================================================================

The nominal offset is that of a neighbor whose strobe reaches it together
with this board's strobe, over the assumed cable of 0.05 us (12 bits), when
both boards sample the accept in the same core cycle. The SOF and the tag are
40 bits on the lane, so

``O_nom = (T_tx + 40 + 12 + T_rx) / 2`` core cycles.

A least offset of ``O_nom + d + s`` shows a neighbor strobe ``d`` core cycles
late (cable delay beyond 0.05 us included) and a difference ``s`` of the two
boards' accept sampling, at most 4 core cycles either way. The second
condition of section 6.3 already allows for a relaying board that samples 8
bits (4 core cycles) late, so a relay sent at the deadline still reaches the
far board in time while ``d + s`` is at most ``4 + M_2 / 2`` core cycles. The
strobe alignment that the system must hold between neighbors (assumed,
section 7) and the reset value of OFFSET_LIMIT are therefore

``D_tol = floor(M_2 / 2)`` core cycles, and

``OFFSET_LIMIT = O_nom + 4 + D_tol`` core cycles.

The values of ``O_nom``, ``D_tol`` and the OFFSET_LIMIT reset value are
derived in section 6.3.

3 Zero Suppression
==================

When the map of an event is made, each unit whose tower is unmarked and of
class medium runs its filter once on its slot, as soon as its frame is
present. Marked units are read in full, unmarked low units send nothing and
missing units send nothing, so none of them needs the filter. Only the
thresholds of medium units therefore act, but every entry of the threshold
table (section 3.1) is written, read back and held alike.

The filter reads the 63 rows of the slot that hold samples. A slot row is 64
bits, four consecutive payload words, so payload word ``w`` lies in row
``w / 4`` and the samples (words 4 to 253) lie in rows 1 to 63. Four
multipliers take four samples per cycle and form, for each crystal,
``S = sum(w[s] * adc[s])`` over its ten samples (ardeer-srp Data Formats,
section 7). With 16-bit signed weights and 12-bit ADC values the sum is at
most 10 x 32,768 x 4,095 = 1,341,849,600 in magnitude, below 2^31, so the
32-bit signed sum cannot overflow.

Each multiplier is a MULT18X18D that holds the sample and the weight in its
input registers and the product in its output register, all on CLK0, with
the pipeline register unused. The products of a row are ready two core
cycles after the row. The sample enters port A as an unsigned 18-bit value
and the weight enters port B as a signed 18-bit value. nextpnr times the
paths into and out of the multipliers at the block's CLK0, but not the path
from the input registers to the output register inside the block. The
Trellis speed-8 database bounds that path by 5.68 ns, the 3.045 ns from CLK0
to P with the input registers alone plus the 2.635 ns setup of A with the
output register alone, which counts the multiplier array twice. The bound is
inside the 8.33 ns core period and the 6.25 ns out-of-context period.

The sum of lanes 2 and 3 of the last row (words 254 and 255, which hold no
sample) is cleared before it enters the crystal sums.

A crystal is kept when S is greater than or equal to its own 32-bit signed
threshold, or when any of its ten samples has a gain other than 1 (the x12
range). The filter writes a 25-bit keep mask for the slot. It never reads a
frame that failed its CRC, because the lane FIFO makes a frame visible only
after its CRC has passed.

3.1 Threshold Table
-------------------

The thresholds form a table of 600 signed 32-bit entries, one for crystal c
(0 to 24) of unit u (0 to 23). Each unit slice holds the 25 entries of its own
unit in a table of 32 words of 32 bits beside its filter (threshold_table).
The crystal count of the filter runs with the accumulator, so the entry of a
crystal is read while its sum is formed and comes back registered, one cycle
after the index, for the compare. The compare path is therefore as long as
with the class thresholds of release 1.0. A crystal completes at most once in
2.5 rows, so one read port is enough.

The slice tables are distributed RAM, two 16-deep halves of eight
TRELLIS_DPR16X4 each in every slice, 384 in all, with a 32-bit 2:1 read
multiplexer. The storage was chosen from the options below.

=======================  =======================================  ==========
Storage                  Cost or limit                            Outcome
=======================  =======================================  ==========
Distributed RAM in each  16 TRELLIS_DPR16X4 and a 32-bit read     Used
slice                    multiplexer per slice, about 3,400 LUT
                         sites (4.1 %) in all (section 6.8)
Block RAM in each slice  24 more DP16KD, 800 bits used in each,   Not used
                         block RAM use from 137 to 161 of 208
                         (77.4 %)
One central table        24 filters running at once read up to    Not used
                         24 / 2.5 = 9.6 entries a core cycle,
                         and a block RAM has two ports
=======================  =======================================  ==========

3.2 Table Writes and Reads
--------------------------

An accepted write of an entry leaves the register unit (threshold_master) on
one broadcast bus to all 24 slices. A bus word (table_write_t) holds a valid
bit, the unit number, the crystal index and the 32 data bits, 43 bits in all.
The bus has a register stage in the register unit, one at each side of the
die in the crossbar and one in each slice, so that no bus net crosses the die
in one cycle. Each slice compares the unit number of the slice stage with its
own and writes its table on a match. The stages are listed below, counted from
the cycle E in which the register unit executes the write.

=======  =============================  ==================================
Cycle    Register                       Action
=======  =============================  ==================================
E + 1    Bus stage 0, register unit     Bus word driven, master copy
                                        written with the same word
E + 2    Side stage, crossbar (one per  Bus word copied towards the slices
         side)                          of that side
E + 3    Slice stage, unit slice        Unit number compared, table entry
                                        written at the end of the cycle
E + 4    Slice table                    New value read by the filter
=======  =============================  ==================================

The register unit answers a table write only after its entry has reached the
slices, so a read, a run enable or any other request that follows the answer
sees the new value. The latencies at the register port are given in the
ardeer-srp Interface document, section 6.4.

Reads are answered from a master copy of the 600 entries in the register unit,
at index 32u + c of two DP16KD of 1,024 x 18 side by side (36 bits, 32 used),
read through the output register of the block RAM, so a word comes back two
core cycles after its index. Reading the slices instead
would take their read port from the filter and need a 32-bit return path
across the die. The master copy is written
only by bus stage 0 and the slice tables only by the bus, so the two can
differ only by a fault between them. A read-back therefore cannot show such a
fault, and the top-level cases check the slice tables through the keep masks
of the filters.

3.3 Clearing After a Core Reset
-------------------------------

A core reset returns every entry, in the slices and in the master copy, to 0.
Neither TRELLIS_DPR16X4 nor DP16KD has a reset, so once the core reset is
released the register unit writes 0 through the bus to all 768 indices 32u +
c, for u from 0 to 23 and c from 0 to 31 with the unused indices included,
one index a core cycle. The sweep takes 768 core cycles, 6.4 us. The
register unit holds its clearing output high from the reset until the last
write of the sweep has reached the slices, and the register bridge answers
core down while it is high, as during the reset itself (ardeer-srp Clocks and
Resets, section 3). No register access can therefore meet the sweep, and the
first access after it sees every entry at 0. No filter runs during the sweep,
because a core reset clears run enable and only the register port sets it
again. A group, system or receive reset leaves the table unchanged.

4 Events and Slots
==================

4.1 Bunch Crossing Timing
-------------------------

A bunch crossing (BX) is 25 ns, three core cycles. After every core reset the
divide-by-three phase counter is set from bx_ref, a signal made from the 40
MHz output of the core PLL, so the phase is fixed to the machine clock and
never depends on when the reset was released. Cycle 0 of a BX begins at the
core clock edge aligned with the rising edge of the machine clock.

The accept, BC0 and resync strobes are captured by the input registers of
their I/O cells on the core clock edge that starts cycle BX_PHASE of each BX,
and the strobe logic samples them one core cycle later (ardeer-srp Clocks and
Resets, section 5.1). BC0 sets the BX counter to 0 in the BX in which it is
sampled, so an accept in that BX carries BX 0. Otherwise the counter counts 0
to 3563 and wraps. The BX of an event is the counter value in the BX of its
accept.

Counted from the machine clock edge that launches a strobe, ev_accept of a
reserved accept is high in the core cycle that starts 3 cycles later with
BX_PHASE 1, 4 with BX_PHASE 2 and 5 with BX_PHASE 0, whatever core cycle the
last core reset was released in.

4.2 Core States
---------------

The core control is in one of the three states below.

=========  ===========================  ============  ==========================
State      Entered                      Accepts       Busy and out-of-sync
=========  ===========================  ============  ==========================
Waiting    After every core reset, and  Ignored       Both asserted, STATUS bit
           when run enable goes from 0                12 set
           to 1
Running    On a resync while waiting    Counted and   By the rules of section
           or running, with run enable  reserved      4.5
           set
Stopped    When run enable is cleared,  Ignored       Busy asserted, out-of-sync
           or on a resync while                       by the rules of section
           waiting with run enable                    4.5
           clear
=========  ===========================  ============  ==========================

In the stopped state the events in flight complete and leave as usual. A
resync is acted on only while waiting or running. A resync while stopped is
ignored, so the events in flight are not cut.

The configuration holds one value for every event. While the core is stopped
with events still outstanding, every write to a CFG register and the write
that sets run enable are refused (ardeer-srp Interface, section 6.2), so the
next run can be configured and started only after the last event of the
previous run has been released. A core reset empties the slots and ends the
refusal as well. Clearing run enable is always accepted.

4.3 Slot Life Cycle
-------------------

The core counts accepts into a 24-bit event number that starts at 0 after each
resync. The slot of an event is bits 3 to 0 of its number in each bank, in the
flag store and in the primitives store. An event goes through the steps below.

1. Accept. The slot is reserved (slot_busy set, slot_event holds the number)
   and the accept is announced to the units with ev_accept, ev_number and
   ev_bx.
2. Map. The flag exchange makes the map (section 2.6) and announces it with
   map_valid and map_slot.
3. Units. Each unit's frame is decided present or missing (section 4.4). A
   present frame is written to the slot. A unit that needs the filter runs it
   after the map is made.
4. Primitives. The six primitives messages are decided present or missing and
   prim_done is set for the slot.
5. Build. The builder takes the oldest reserved slot once its map is made, its
   primitives are decided and all 24 units are decided (section 5).
6. Release. After the last word of the event's last packet is committed to the
   DAQ buffer, the builder releases the slot (ev_release, release_slot).

Outstanding is the number of reserved slots. An accept that finds its slot
still reserved, with 16 outstanding, is an overflow. The event is not
reserved, the event number still advances, out-of-sync is raised and held
until the next resync, and the overflow is counted. The messages and frames of
an overflowed event matches no reservation and is dropped as stale.

A unit is decided for the builder when its frame is missing, or when it is
present and its filter, if it needs one, has written the keep mask. When the
release of a slot and an accept for the same slot fall in one core cycle, the
release is applied first and the accept reserves the slot.

4.4 Missing Decisions
---------------------

Frames and primitives are decided per event, and frames also per unit. The
bank writer of each unit tracks, in event order, the oldest reserved event of
its unit that is still undecided. The rules are listed below. Missing is
final. A frame is written to a bank slot only when its event number matches
the slot's reservation, so a damaged event number can never overwrite another
event's data.

==========  ======================================  ==========================
Input       Event                                   Decision
==========  ======================================  ==========================
Frame       Good frame whose event[15:0] equals     Present, written to the
            the number of the oldest undecided      bank
            event
Frame       Good frame of a later reserved event    Every older undecided
                                                    event of the unit missing,
                                                    this one present
Frame       Good frame matching no reserved         Dropped and counted
            undecided event (stale, duplicate or
            already decided)
Frame       Bad-frame marker in the lane FIFO       Oldest undecided event
                                                    missing
Frame       Lane unlocked                           Every undecided reserved
                                                    event missing, and every
                                                    event accepted while
                                                    unlocked missing at once
Frame       Lane silent, from a FRAME_TIMEOUT       Every undecided reserved
            decision on a locked lane with no       event missing at once,
            frame being written until the bank      counted as a frame
            writer takes the start word of the      timeout, while no entry
            lane's next frame                       waits at the writer
Frame       FRAME_TIMEOUT microseconds after the    Missing if still undecided
            accept
Primitives  All six messages of the event arrived   Present
            good
Primitives  One of them bad, flag lane unlocked, a  Missing
            primitives message of a later event,
            or PRIM_TIMEOUT microseconds after the
            accept
==========  ======================================  ==========================

The timeouts count whole microsecond ticks (us_tick, one per 120 core cycles),
so a timeout of N fires between N - 1 and N microseconds after the accept. The
builder waits for the primitives decision (prim_done) and writes the tower
word of an event with missing primitives as ``{tower[4:0], 11'b0}``, with bit
1 of the event status word set.

A front end that stops sending while its lane stays locked is decided missing
by its first frame timeout, and the lane is then silent. Its later events are
decided missing at once, as for an unlocked lane, so one silent front end
costs one FRAME_TIMEOUT and not one per event. The silent state ends when the
bank writer takes the first entry of the lane's next frame from the lane FIFO
(the frame's start word), whatever event that frame carries. A frame that
arrives for an event already decided missing is dropped and counted as for
any decided event. A resync and a core reset also end the silent state. A
timeout decided while a frame is being written does not make the lane silent,
because that frame decides the older events when it ends. The unit slice
shows the state on lane_silent, a registered core-clock output that is high
from the cycle after the timeout decision to the cycle after the start word
is taken. A silent lane counts as unlocked for the fragment header, where
its unit shows as unlocked, and for the error line (section 4.5), while
FRAME_LOCKED shows the receiver's own lock.

4.5 Throttle
------------

The four throttle lines are levels, driven from the core domain as follows.

============  ==============================================================
Line          Asserted while
============  ==============================================================
Warning       Outstanding is at least the warning level (THROTTLE bits 4 to
              0, reset value 10), or any late bit of the strobe offset
              monitor is set (section 2.8)
Busy          Outstanding is at least the busy level (THROTTLE bits 12 to 8,
              reset value 12), or the core is waiting or stopped
Out-of-sync   An overflow has occurred since the last resync, or the core is
              waiting
Error         While running, any frame lane is unlocked or silent (section
              4.4), the flag lane is unlocked or a neighbor lane is
              unlocked. While run enable is set (waiting or running), any
              present neighbor lane reports a configuration state of
              differs or older release (section 2.7). A neighbor lane
              whose parts are all set in NEIGHBOR_ABSENT is left out of
              both terms, so a board on the detector boundary is not in
              error for its missing cable
============  ==============================================================

4.6 Resync
----------

A resync clears all slots with a one-cycle resync_clear pulse, restarts the
event number at 0 and enters the running state. The units drop all per-event
state. A message or frame in progress is discarded at its next boundary. A
fragment being built is abandoned and its partly written packet is rolled
back, while packets already committed still leave. The DAQ then sees that
fragment without its last packet. An accept sampled in the same BX as a resync
is ignored.

A resync leaves the stored configurations, the latched configuration states
and the strobe offset monitor unchanged (sections 2.7 and 2.8). It stops the
configuration messages, and one already on a lane finishes.

The resync relies on three assumed external behaviours (section 7). The
trigger sends no accept for at least 10 us after a resync. The front ends and
neighbor boards flush their queues, finish only the message already on the
lane, restart their event numbers at 0 and ignore an accept in the resync BX.
The longest message on any lane is a frame of 8.60 us, so each old message has
ended before the first new accept and none can be taken for an event of the
new numbering.

5 Fragment Building
===================

Events leave in event-number order, oldest reserved slot first. The builder
computes the fragment length first, then writes the fragment as packets into
the DAQ buffer (ardeer-srp Data Formats, sections 8 and 9). Each packet is
committed whole, and the slot is released after the last packet. The unit
sections are chosen as follows.

==============================  ============================================
Unit                            Section
==============================  ============================================
Missing                         None, the unit's bit set in the
                                missing-units words
Marked, frame present           Full, 255 words
Unmarked medium, frame present  Suppressed, 3 + 10 k words for k kept
                                crystals (k may be 0)
Unmarked low, frame present     None
==============================  ============================================

The frame-lane and link unlock masks of header words 7 to 9 are sampled when
the builder starts the event. The packet sequence number counts committed
packets. A rolled-back packet does not use a number, so a resync leaves no
gap, while a system reset or a cleared DAQ_ENABLE does (ardeer-srp Interface,
section 7). After a core reset the sequence restarts at 0.

The crossbar moves one 16-bit word per core cycle. Each bank turns its 64-bit
rows into 16-bit words in a serializer beside itself, so only 16 bits cross
the die, through two register stages on each side and a 2:1 stage at the
centre. The bank's single read port serves the serializer first when its
buffer runs empty and the filter otherwise. Both read slots that no longer
change, so either order gives the same fragment. While the DAQ buffer is full
or in reset the builder stalls. On the system side, with DAQ_ENABLE clear,
packets are read and discarded so slots keep flowing.

6 Budgets
=========

6.1 Lane Loads
--------------

A lane word is two 8b/10b characters, 20 line bits, so a word takes 33.3 ns on
a 600 Mb/s frame lane and 83.3 ns on a 240 Mb/s lane. The words per event,
their time on the lane and the load of each lane at 100 kHz are derived below.

========================  ===============  =========================  ======
Lane                      Words            Time per event             Load
========================  ===============  =========================  ======
Frame lane                258              8.60 us                    86.0 %
Tower-flag lane           10 + 6 x 9 = 64  0.83 + 6 x 0.75 = 5.33 us  53.3 %
Neighbor east or west     6                0.50 us                    5.0 %
Neighbor north or south   9                0.75 us                    7.5 %
========================  ===============  =========================  ======

While the core is not running, each neighbor output also sends one
configuration message of 8 words (0.67 us) every 1,024 core cycles
(8.53 us), 7.8 % of the lane. No configuration message starts during a run,
so the loads above are those of a run.

The payload rate of a frame lane is 480 Mb/s. A frame carries 258 x 16 = 4,128
bits, 412.8 Mb/s at 100 kHz, which is 86.0 % of 480 Mb/s. The 4,000 payload
bits of the requirements are the 250 samples (250 x 16), which alone fill 83.3
%, and the header, CRC and delimiters bring the load to the stated 86 %. The
idle time left, 1.40 us per 10 us on average, is where frames queue when
accepts bunch.

6.2 Map Latency
---------------

The latency from the accept to the map is the sum of the steps below. The
exchange steps are the pin-to-pin counts of the RTL, lowest and highest over
twenty input phases, as measured by the exchange unit testbench
(tb_exchange_timing) and held in the timing model (model/board_timing.py,
EXCHANGE_BITS). A count runs from the end of a message's EOF at a pin to the
edge at which the map and the transmitters see its decision, or from that
edge to the first bit of a body or step at a pin. Counts are given in 240 Mb/s
bit periods of 4.17 ns, half a core cycle. The figures were measured at
commit fc2f46c.

=========================================  ========  ====================
Step                                       Bits      Time
=========================================  ========  ====================
Accept to flags message ready (assumed)    240       1.000 us
Idle word and flags message, 10 words      220       0.917 us
Flags decided (receive)                    31 to 32  0.129 to 0.133 us
Decision to east or west body at the pin   26 to 46  0.108 to 0.192 us
East or west body, CRC and EOF, 4 words    80        0.333 us
Cable (assumed)                            12        0.050 us
Side decided at the relaying board         31 to 32  0.129 to 0.133 us
Decision to the corner step at the pin     26 to 46  0.108 to 0.192 us
Corner words, CRC and EOF, 4 words         80        0.333 us
Cable and north or south decided           43 to 44  0.179 to 0.183 us
Last decision to the map                   8         0.033 us
=========================================  ========  ====================

The SOF and tag of every neighbor message are already on the line when its
body is released (section 2.3), so they do not appear in the chain. The own
rows of a north or south message leave 30 to 50 bits after the own flags
decision and take 60 bits, while the corners are decided 170 bits after it
at the highest counts when the boards' flags end together, so the own rows
are not on the chain either. One event alone on an idle lane has its map 3.50
us after the accept at the highest counts. The tower-flag lane sends one idle
word before every message, starts messages on word boundaries and gives a
waiting flags message the next message boundary.
A primitives message decided just before the flags are ready delays them by
up to 199 bits (0.83 us), which gives 4.33 us.

Every release reads the stores through one port, one release a core cycle,
in the order east and west bodies, corner steps, own rows, and a map takes
the port for one cycle (ardeer-srp Design Review, finding E3). The measured
counts hold an event's own releases in that order, so the own rows come two
releases after the east and west bodies and never delay the side step (26
to 46 bits). A request can also meet releases of another event, when the
two events' decisions come within a few core cycles. It then waits at most
two cycles (4 bits) for a release already picked and a map, and a corner step
or own-row step waits two cycles more for releases of the other event that go
first. At one flag lane offset for all boards no legal pattern brings two
events that close. With mixed offsets they can meet, so the bound below takes
4 bits on every side step and 8 bits on every corner and own-row step.

When accepts bunch, flags messages of earlier events queue ahead as well.
The worst legal burst was found by model/burst_search.py, which walks all
1,925,733 accept patterns of up to four accepts in 240 BX that the assumed
trigger rules allow (make burst-search, result in model/burst_search.txt).
Each of the nine boards that feed a map, this board, its four side
neighbors and the four boards whose corners are relayed, has its own flag
lane offset, 0 to 199 bits, with a primitives message always ready. Only the
last accept of a pattern is judged, since every prefix of a pattern is a
pattern too. A flags message is delayed only by the run of flags messages
that follow each other ahead of it and by the primitives message before that
run. If five flags messages followed each other in one run, the fifth would
be ready at most 200 + 4 x 220 = 1,080 bits (180 BX) after the first, which
the 4-in-240 rule forbids. Every flags message that delays an accept's own
therefore belongs to an accept less than 240 BX before it, and what came
before the run only sets the offset, which is searched in full. A side or
relay message waits for the one before only when the inputs of two events
come closer than a message, which the search follows too.

The worst pattern has accepts at 0, 3 and 25 BX, with a primitives message
decided 1 bit before the first flags message is ready. Its figures, after
the third accept, are listed below with the highest counts and one offset
for all boards.

==============================  ========
Point                           Time
==============================  ========
Third flags message ends        3.954 us
Own flags decided               4.087 us
Side body at the neighbor pin   4.279 us
Own rows at the relay pin       4.654 us
Side decided at the relay       4.796 us
Corner step at the relay pin    4.987 us
Relay decided at this board     5.504 us
Map made                        5.537 us
==============================  ========

The own rows of the third event wait on the lane for the second event's
message, which holds it from its tag to its EOF, and still leave 34 bits
before the corners are decided. The bound over every mix of offsets, with
every store port wait taken, has the corners decided at 4.812 us and the map
made at 5.587 us. The latest map is then 0.81 us inside the 6.4 us budget,
and no event of any legal pattern is forced in normal running at the defaults
of section 6.3. The top-level case burst_0_3_25 plays this pattern with an
accept 202 BX earlier whose primitives fill the flag lane, and neighbor
boards that send at the highest counts above. At commit 2ddf60c its maps
came 3.43, 4.29, 5.22 and 5.50 us after their accepts, inside the 5.537 us of
the model at one offset, and no step went at a deadline.

6.3 Relay and Map Deadlines
---------------------------

Both deadlines count core cycles (8.33 ns) from the sampled accept, which is
at most four core cycles (8 bits) after the strobe reaches the board. The
counts of a deadline are listed below. Each was measured with every lane due
at once, except the corner step alone, whose own rows had gone before the
deadline.

==========================================================  ==========
Step                                                        Bits
==========================================================  ==========
Relay deadline to a corner step, own rows already sent      30 to 52
Relay deadline to both north or south steps in one release  34 to 56
Relay deadline to an east or west body                      30 to 50
Map deadline to the map                                     10 to 16
==========================================================  ==========

The map head sees the map deadline a few cycles after it has passed, and
this delay is part of the map deadline step. An input decided in those cycles
is used. The head starts the map of a decided entry and of an entry past its
deadline by the same path, so such a map comes no later than one made at the
deadline. This follows from the RTL and is not measured on its own.

A step at the relay deadline can also meet releases of other events at the
store port (section 6.2). The corner step alone then waits up to 8 bits more,
for a release already picked, a map, and the east and west bodies of another
event, and a release of both steps up to 4 bits.

The defaults follow from three conditions, each in bits after the strobe,
at the counts measured at commit fc2f46c and the worst burst of section 6.2.
The relayed corners of the worst burst are decided at 1,155 bits (4.812 us,
the bound over every mix of offsets), so RELAY_DEADLINE must exceed 577.5
cycles. A corner step released at the relay deadline of a board that sampled
the accept 8 bits late reaches the far board's decision 52 + 8 + 80 + 12 + 32
= 184 bits after that board's deadline, the 8 bits in the sum being the store
port waits, so 192 bits after the strobe. It must come before the far board's
map deadline, so MAP_DEADLINE is at least RELAY_DEADLINE + 96 cycles. A map
made at the deadline must be final within 6.4 us (1,536 bits), so
MAP_DEADLINE is at most (1,536 - 8 - 16) / 2 = 756 cycles. The three margins
share 165 bits, and the defaults split them evenly. Each margin is above the
30 bits that release 1.2 must keep.

The reset values and their margins are listed below.

============================  ============================  ==============
Figure                        Value                         Margin
============================  ============================  ==============
RELAY_DEADLINE reset value    605 cycles (5.042 us)         55 bits
                                                            (0.229 us) over
                                                            the worst
                                                            corners
MAP_DEADLINE reset value      728 cycles (6.067 us)         54 bits
                                                            (0.225 us) over
                                                            a relay at the
                                                            deadline
Map final at the latest       6.067 + 0.033 + 0.067         56 bits
                              = 6.167 us                    (0.233 us) to
                                                            6.4 us
Latest relayed corner step    5.037 us at the relaying
                              board's pin in the worst
                              burst
Latest map with every input   5.587 us in the worst burst   0.479 us before
                                                            the map deadline
Highest MAP_DEADLINE          756 cycles
Highest RELAY_DEADLINE        MAP_DEADLINE - 96 cycles,
                              on this board and on its
                              north and south neighbors
============================  ============================  ==============

The second condition joins two boards, the one that relays and the one that
receives the relayed message. RELAY_DEADLINE of a board must therefore be at
most the MAP_DEADLINE of its north and south neighbors less 96 cycles, and
every board of a run holds the same MAP_DEADLINE and RELAY_DEADLINE, which the
configuration agreement checks (section 2.7). Both deadlines count from each
board's own strobe, so a strobe that reaches the relaying board later than
the far board takes its difference from the 54 bits of the second margin.
The system must therefore hold the strobe of a north or south neighbor at
most 27 core cycles (0.225 us) later than the board's own, an assumed figure
(section 7) that the strobe offset monitor checks in a run (ardeer-srp
Design Review, findings H2 and E2).

The figures of the strobe offset monitor (section 2.8) are derived below from
the tag counts of the exchange timing testbench at commit 26c6d23, which
counts from the core edge that samples ev_accept, one core cycle (2 bits)
after the start of the ev_accept cycle of section 4.1. A tag reaches the
sender's pin 40 to 58 bits after that edge, the range being the sender's
word grid, that is 42 to 60 bits after the start of the ev_accept cycle. Its
SOF therefore starts 22 bits after the start of that cycle when it does not
wait for the grid. The offset counts a tag as taken 45 to 46 bits after its
first bit reaches the receiver's pin, which is 25 to 26 bits after its last,
at the lane phases of that testbench.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
``T_tx``                            22 bits
``T_rx``                            26 bits (25 to 26)
``O_nom``                           (22 + 40 + 12 + 26) / 2 = 50 core cycles
``M_2``                             54 bits
``D_tol``, strobe alignment         floor(54 / 2) = 27 core cycles (0.225 us)
OFFSET_LIMIT reset value            50 + 4 + 27 = 81 core cycles
==================================  ==========================================

An offset is a whole number of core cycles, so a neighbor within the
tolerance shows a least offset of at most 81 cycles, provided the least tag
of its block did not wait for the sender's word grid. The grid phase of an
accept is uniform over the 10 core cycles of a word. A block of 64 tags from
a neighbor exactly at the tolerance is therefore judged late when every one
of its tags waited at least one grid cycle, with probability 0.9^64 = 1.2e-3.
One core cycle inside the tolerance this falls to 0.8^64 = 6.3e-7, and two
cycles inside to 1.2e-10. A lane ends at most about 1,560 blocks a second at
100 kHz, so a neighbor exactly at the tolerance raises the warning up to
about twice a second, and one a core cycle inside up to about once in 17
minutes.

Release 1.1 sent the north and south body whole once the own flags and both
corners were decided, each message carried CRC-32, and a shared receive
engine took 39 to 48 bits to decide a message. One event alone had its map
4.04 us after the accept. Its worst corners were decided at 1,203 bits, a
relay at the deadline reached the far board 264 bits after it, and the three
margins shared 37 bits (13, 12 and 12 bits at 608 and 750 cycles). The latest
map of the worst burst came 0.32 us inside the budget, and the top-level case
burst_0_3_25 had its maps 4.03, 4.90, 5.74 and 6.11 us after their accepts
(commit 45c6f20). Release 1.0 sent every neighbor message whole once its inputs
were decided, with no idle word between messages. The SOF and tag then
followed the decision, which put 40 bits more on each side and relay step
and on the relay deadline step, and the worst burst had its corners decided
5.18 us after the accept, past the 4.9 us deadline of 588 cycles. 43,146
legal patterns sent a relay at the deadline and 79,950 made a map at the map
deadline (commit cd89667).

The long runs compare their relay and map times with the timing model
(rate_model.exchange_times). It gives each event's range from the lowest
counts on an idle flag lane to the highest counts with a primitives message
always ready, over every flag lane offset, for the own rows and for the
corner step of the north and south messages and for the map. A measured time
agrees when it lies within the range widened by 0.117 us on each side. The
testbench starts every input message on its lane's word grid, up to one word
(0.083 us) after the time it was given, and only the last input of an event
decides its map. Every count is rounded to a whole bit at a pin and the map
is seen at a core edge, up to one core cycle for each of the four steps of
the longest chain (0.033 us).

A relaying board whose neighbor lane is unlocked knows the corner missing at
once and does not wait for the deadline. A neighbor that stays locked but
sends no message, for example one waiting for resync after its own core reset,
makes the relaying board send the corner step at the relay deadline on every
event. For two accepts 3 BX apart the second message then waits on the lane
for the first, and reaches the far board 128 bits after that board's map
deadline at the defaults, so the relaying board's own rows, which travel in
the same message, are forced there. The map is still final in time
(ardeer-srp Design Review, finding F5).

6.4 Slots and Throttle Headroom
-------------------------------

Busy at 12 outstanding keeps four slots free. Under the assumed trigger rules
(accepts at least 3 BX apart, at most 2 in 25, 3 in 100 and 4 in 240 BX) and
the assumed reaction to busy of at most 240 BX, the densest sequence after the
accept that raises busy at BX 0 is 3, 25, 100 and 240 BX. It takes outstanding
from 12 to 16 without a release, exactly the 16 slots, and a fifth accept
within 240 BX would break the 4-in-240 rule. Busy reaches its pin three core
cycles and at most 10.6 ns after the accept is captured, within the 3 BX that
the slot count allows (ardeer-srp Clocks and Resets, section 5.7). The
warning level of 10 gives two accepts of warning before busy.

6.5 Frame and Primitives Timeouts
---------------------------------

Every event with a pending frame or pending primitives holds a slot, so in
normal running, without overflows, at most 16 events queue on any lane. The
frame lanes then hold at most 16 x 8.60 = 137.6 us of frames, and
FRAME_TIMEOUT (reset value 200 us) leaves 62.4 us for the front end's latency
from the accept to the start of a frame on an idle lane (assumed at most 62
us).

The tower-flag lane holds at most 16 x 5.33 = 85.3 us of messages, so the
primitives of an event are decided at most 1.00 + 85.3 = 86.3 us after its
accept. With accepts at 0, 3, 25, 100 and 240 BX, legal under the assumed
rules, the lane is busy from 1.00 us on and the fifth event's primitives end
1.00 + 5 x 5.33 - 6.00 = 21.67 us after its accept. Random accepts at 100 kHz
load the lane to 53 % and can reach such backlogs in normal running, so the
reset value of PRIM_TIMEOUT is 100 us, above the 86.3 us bound (ardeer-srp
Design Review, finding F2).

6.6 DAQ Port
------------

Each packet costs 74 bytes on the wire beyond its fragment bytes: 8 of
preamble and SFD, 14 of Ethernet header, 20 of IPv4 header, 8 of UDP header, 8
of packet header, 4 of FCS and 12 of interframe gap. The port figures at 1
Gb/s are derived below.

==========================  ==================================================
Figure                      Value
==========================  ==================================================
700-byte fragment           774 bytes on the wire, 6.19 us, 61.9 % at 100 kHz
Largest sustained fragment  1,250 - 74 = 1,176 bytes at 100 kHz in one packet
Fixed part of a fragment    11 + 24 + 6 + 1 = 42 words (header, towers, map,
                            trailer), 84 bytes
Largest fragment            42 + 24 x 255 = 6,162 words, 12,324 bytes, 9
                            packets, 103.9 us
Largest packet              4 + 732 = 736 words
DAQ buffer                  4,096 entries, five largest packets
==========================  ==================================================

The requirements' figure of about 60 % for a 700-byte fragment agrees with
61.9 %. Fragments above 1,176 bytes on average fill the slots and throttle the
trigger. The smallest fragment, 84 bytes, makes a 138-byte Ethernet frame, so
no padding is ever needed on the DAQ port.

6.7 Crossbar and Filter
-----------------------

The crossbar moves 16 bits per 120 MHz cycle, 1.92 Gb/s, 1.92 times the DAQ
port's line rate. A 700-byte fragment (350 words) takes 2.92 us to gather. The
filter takes one cycle per row, 63 cycles (0.53 us) when it has the bank's
read port to itself. A full-frame gather from the same bank takes one row
every four cycles, so the filter gets at least three cycles in four and
finishes within 84 cycles (0.70 us). A bank holds 16 slots of 256 words of 16
bits, 65,536 bits, in four DP16KD blocks of 1,024 x 16, one per word of the
64-bit row.

The filter takes two core cycles from a row to its products, in the input and
output registers of the multipliers, so a run takes the 63 cycles derived
above and the keep mask is written at the same point of the run as with
fabric registers.

6.8 Resources
-------------

The use of the device as built is listed below, with the requirements' LUT
estimates beside the built logic cells. The logic cells come from a flat
synthesis of each unit alone (commit 6e86d65, the lane receiver at a7183b9),
a logic cell being one LUT4, two for a carry cell or a LUT RAM cell. The plan
had 144 block RAMs (69.2 %).

=============================  =====  ===========  ===========  ========  ============
Unit                           Count  Block RAMs   Multipliers  LUTs,     Logic cells,
                                                                estimate  built
=============================  =====  ===========  ===========  ========  ============
Lane receiver                  24     24           0            13,200    16,020
Zero-suppression filter        24     0            96           10,800    21,120
and event buffer bank                 96                        3,600
Flag exchange and expansion    1      6            0            4,000     4,487
Crossbar, builder, DAQ buffer  1      4            0            7,000     2,761
Ethernet MAC with UDP          2      3            0            4,000     4,036
Registers, timing, throttle    1      1            0            3,000     1,900
Total                                 134          96           45,600    50,324
Device                                208          156          83,640    83,640
Use                                   64.4 %       61.5 %       54.5 %    60.2 %
=============================  =====  ===========  ===========  ========  ============

The frame lanes decode 8b/10b in logic. The flag exchange uses five block RAMs
more than planned, for the decode tables of its receive lanes, and the
crossbar, the MACs and the registers use fewer.

The whole design at commit b565323 was synthesized at once and packed by
nextpnr in run s2d of the closure record (runs/2026-12-22-closure). Its use
of the device is listed below. A synthesized logic cell is counted as above,
and a packed one is one TRELLIS_COMB. The packed figures are the same on all
four seeds of the run.

===================  ================  ================  =========
Resource             Synthesized       Packed            Device
===================  ================  ================  =========
Logic cells          51,686 (61.8 %)   56,122 (67.1 %)   83,640
Flip-flops           54,752 (65.5 %)   54,749 (65.5 %)   83,640
Block RAMs           134 (64.4 %)      134 (64.4 %)      208
Multipliers          96 (61.5 %)       96 (61.5 %)       156
LUT RAM cells        499               499 (4.8 %)       10,455
I/O buffers                            76 (20.8 %)       365
I/O logic cells                        58 (15.9 %)       365
===================  ================  ================  =========

The multipliers of the filters keep their sample, weight and product in their
own registers, so each unit slice holds 1,097 flip-flops, 223 fewer than with
those registers in the fabric (synth_ecp5 of unit_slice alone). Over the 24
slices this is 5,352 flip-flops fewer. The whole design at commit a7183b9,
before this change, had 60,163 flip-flops (71.9 %). At commit b565323 every
slice of the whole design holds 1,097 flip-flops, and the 24 slices take
21,127 logic cells, against the 21,120 of the table above.

Two of the four PLLs are used (lower left for the core, upper left for the
system), all four CLKDIVF and four ECLKSYNCB.

The per-crystal thresholds of release 1.1 (section 3.1) add the resources
derived below. A TRELLIS_DPR16X4 occupies six LUT sites, four that hold its
data and two beside them that serve its write port. The read multiplexer of
the two table halves cannot use the wide function multiplexer, because the two
LUTs of a RAM slice hold different data bits and synthesis runs with
-nowidelut, so it takes 32 LUT4 a slice, and the write enables of the two
halves take about two more (ardeer-srp Design Review, finding T1).

=====================  ==================================  ================
Resource               Derivation                          Change
=====================  ==================================  ================
LUT sites, slice RAM   384 TRELLIS_DPR16X4 x 6             +2,304
LUT sites, read        24 slices x (32 + 2)                +816
multiplexer and write
enables
LUT sites, tables      2,304 + 816                         +3,120 (3.7 %)
Flip-flops, bus        (1 + 2 + 24) stages x 43 bits       +1,161
stages
Flip-flops, class      3 x 32 in the register unit and     -288
thresholds removed     2 x 3 x 32 at the sides
Block RAMs             2 for the master copy               +2
=====================  ==================================  ================

The whole design was synthesized before and after the change (commits
ed5fcfe and eaa55df, run record runs/2026-12-22-threshold-table). The results
are listed below, logic cells counted as above. The design of commit ed5fcfe
already holds one block RAM more than the first table, because the core
counters take two DP16KD since they read through the output register.

=====================  ================  ================  =========
Cell                   ed5fcfe           eaa55df           Change
=====================  ================  ================  =========
LUT4                   43,547            44,687            +1,140
CCU2C                  4,340             4,333             -7
TRELLIS_DPR16X4        499               883               +384
Logic cells            53,225 (63.6 %)   55,119 (65.9 %)   +1,894
Flip-flops             53,400            54,408            +1,008
Block RAMs             135 (64.9 %)      137 (65.9 %)      +2
Multipliers            96                96                0
=====================  ================  ================  =========

In the synthesis of unit_slice alone each slice gains 48 flip-flops (1,042
to 1,090), five more than its bus stage, so the design gains 1,008 rather
than the 873 derived, in line with the 1,000 of finding T1. Each slice also
gains 38 LUT4 (745 to 783), 912 in all against the 816 derived, and the other
228 lie outside the slices. Counted in LUT
sites, the tables and their logic take about 2,304 + 1,140 = 3,444 (4.1 %)
against the 3,100 of finding T1. This figure is derived from the synthesis
and was not measured in a placed design. Block RAM use becomes 137 of 208.

6.9 Clocks
----------

The clock frequencies and the out-of-context targets used to time each unit
alone, a third above the clock, are listed below. The domains, their sources
and their crossings are specified in the ardeer-srp Clocks and Resets
document.

============================  ==========  ========  ======================
Clock                         Frequency   Period    Out-of-context target
============================  ==========  ========  ======================
Core                          120 MHz     8.33 ns   160 MHz
Lane group edge clock         300 MHz     3.33 ns
Lane group divided clock      150 MHz     6.67 ns   200 MHz
System and Ethernet receive   125 MHz     8.00 ns   166 MHz
============================  ==========  ========  ======================

Out of context the divided clock of each lane group keeps the global network
that its DCCA gives it in the whole design, because the lane unit test sets
on that net, after synthesis, the attribute that nextpnr gives its own global
nets. Without it nextpnr routes the net in the fabric. The DCCA, the edge
clock start-up sequence and the clock monitor are specified in the ardeer-srp
Clocks and Resets document, section 2.1.

6.10 Pins
---------

True differential pairs exist only in banks 2, 3, 6 and 7, and LVDS outputs
use A/B pairs. The 38 LVDS pairs are 24 frame lanes, 4 forwarded clocks, the
tower-flag lane, 4 neighbor lanes in, 4 out and the machine clock. Bank 6
holds 18 of its 24 pairs (frame groups 0 and 1, the machine clock, the
tower-flag lane and the west lanes), bank 3 16 of 24 (frame groups 2 and 3 and
the south lanes), bank 7 2 of 16 (north) and bank 2 2 of 16 (east), as fixed
in the ardeer-srp Pin and Bank Plan, section 1. The pin of every port is
listed in the ardeer-srp Interface document, section 1.

7 Assumed External Figures
==========================

The budgets above rest on the external figures below. Each is assumed, not
measured, and is marked so wherever it is used. A section number prefixed CR
refers to the ardeer-srp Clocks and Resets document.

========================  ========================================  ============
Figure                    Assumed value                             Section
========================  ========================================  ============
Accept to flags message   At most 1.00 us from the accept to the    6.2
                          start of the flags message at the board
Trigger rules             Accepts at least 3 BX apart, at most 2    6.2, 6.4
                          in 25, 3 in 100 and 4 in 240 BX
Trigger reaction to busy  No accept later than 240 BX (6.0 us)      6.4
                          after busy
Neighbor cable delay      At most 0.05 us                           2.8, 6.2
Strobe alignment between  The strobes reach a neighbor at most      2.8, 6.3
neighbors                 ``D_tol`` = 27 core cycles (0.225 us)
                          after they reach this board, its cable
                          delay beyond 0.05 us included
Frame lane skew           Within +-1 ns between a frame lane and    CR 5.4
                          its forwarded clock
240 Mb/s lane phase       Fixed, every board clocked from the same  CR 5.5
                          machine clock
Quiet time after resync   No accept for at least 10 us              2.3, 4.6
Resync at the sources     Front ends and neighbor boards flush      4.6
                          their queues, finish the message on the
                          lane, restart at event 0 and ignore an
                          accept in the resync BX
Front-end frame latency   At most 62 us from the accept to the      6.5
                          start of a frame on an idle lane
PHY RGMII delay mode      The PHY adds the receive clock delay,     CR 5.2, 5.3
                          the board makes the transmit clock delay
Strobe and RGMII timing   The pin timing stated in the budgets      CR 5.1 to
                                                                    5.3
========================  ========================================  ============

8 Requirement Figures Checked
=============================

Where two figures of the requirements could contradict each other, the
arithmetic was redone. None does, and the external figure is kept wherever the
plan and the requirements differ.

======================================  ==============================  =======
Requirement                             Arithmetic                      Result
======================================  ==============================  =======
4,000 payload bits per frame            250 samples x 16 bits = 4,000   Agrees
                                        bits
86 % of the 480 Mb/s payload rate       258 x 16 x 100 kHz / 480 Mb/s   Agrees
                                        = 86.0 %
Buffer bank of 16 events of 250 words   Each of 16 slots of 256 words   Agrees
                                        holds 4 header and 250 sample
                                        words
DAQ port about 60 % for 700 bytes       (700 + 74) x 8 bits x 100 kHz   Agrees
                                        / 1 Gb/s = 61.9 %
70 % of block RAM                       144 / 208 = 69.2 % as planned   Agrees
45,600 LUTs                             Sum of the resource table       Agrees
38 LVDS pairs                           24 + 4 + 1 + 4 + 4 + 1 = 38     Agrees
600 crystals                            24 units x 25 crystals          Agrees
======================================  ==============================  =======

9 Decisions Checked by the Protocol Models
==========================================

The neighbor exchange, the configuration messages of release 1.2 and the slot
life cycle are model-checked (ardeer-srp Verification Plan, section 4). The
rules below were fixed while writing the models and are part of this
specification. The per-crystal threshold table of release 1.1 changes no
ordering or replay rule, so it leaves the models unchanged. Its entries are
written only while no event is outstanding, as every CFG register is, and the
register port is closed while the table is cleared.

9.1 Event Order and Slots
-------------------------

The rules below come from the models of releases 1.0 and 1.1 and still hold.

- A bad flags or neighbor message counts against the oldest undecided event
  of its lane, and a good message of a later event decides every older
  undecided event of the same kind as missing. A bad primitives message
  counts against the due event of section 2.2, the event whose six messages
  are due in lane order, whether it is decided or not. The exchange model
  has no primitives and does not check this rule.
- Inputs still undecided when the map is made become missing, and a message
  for them that arrives later is dropped.
- The masks of absent neighbors agree between boards. A relayed corner from an
  absent board is sent invalid.
- Missing is final, also when it is decided while the frame is being copied
  into the bank.
- The front ends ignore an accept in the resync BX, as the core does. The slot
  model takes this as given and has no switch that breaks it.
- No accept arrives while frames of the old numbering are still on a lane,
  which the quiet time after resync provides.
- Busy reaches the trigger at most three core cycles after the accept that
  raises it, which the 3 BX minimum spacing of accepts covers.
- The receive path of release 1.1 is one shared engine for the five
  240 Mb/s lanes, and in release 1.2 each neighbor input has a framer of its
  own. Either must keep every rule above. A message that ends in any
  other way than a good EOF (a CRC or code error, a new SOF or a stray control
  word inside it, a lane lost in the middle, or more words than the lane's
  longest message) ends as one bad message and counts against the oldest
  undecided event of its lane. A message whose SOF is damaged is dropped word
  by word. One whose EOF is damaged ends as bad at the next SOF, at a stray
  control word or at the length limit, and stays open if nothing follows it.
  Every fault is therefore a silent loss or a bad message in lane order, as
  the exchange model has them. A message cut by a lane unlock is dropped,
  since every open event of the lane is then missing.
- The engine closes a message on the tower-flag lane at six payload words, so
  a longer one counts against the own flags only and not against both kinds
  as section 2.2 states for other lengths. The exchange model has no
  primitives and does not check this.
- A lane's payload buffer holds its message until about 40 core cycles after
  the message ends, and the matching of a message ends within 16 steps of two
  cycles each plus one cycle for each accept or map that interrupts it, and
  one more for a bad primitives message. The models have no cycle timing. A
  simulation check stops on a payload that changes before its message is
  stored.
- A message taken in the cycle before its event's map is made at the deadline
  counts as taken and may be relayed, but that map forces its part (section
  2.6). The exchange model needs no change for it, because a relayed part is
  the sender's true data either way and a forced part is never checked
  against data.
- The readout hub sees a reservation three to five core cycles after the
  accept. A map made earlier is lost, so every map waits at least 32 core
  cycles after its accept. A frame that reaches its bank writer earlier is
  dropped and its unit later times out. The hub watches one accept at a time,
  which the 3 BX minimum spacing of accepts (9 core cycles) covers against its
  watch of at most 8 cycles. The slot model fails when a map may come before
  the hub records the reservation.

9.2 Two-Step Release and Closes
-------------------------------

The release 1.2 model sends the north message of the relaying board in two
steps through the release shared with its east and west bodies, and closes
held messages at any time. With these rules every map uses only the sender's
true data or marks the part missing, each lane keeps one message per event in
event order, and every map and message completes.

- The corner step is asked only once the own rows have been released. When
  the corners are already decided, or the relay deadline has passed, as the
  own rows are picked, one release carries both. A corner step asked ahead of
  the own rows would put corner words in the own-row positions. The model
  reaches this with the west lane unlocked and the east message taken before
  the own flags are decided.
- Steps asked in the same core cycle are taken back to back, east and west
  bodies first, east ahead of west. A side body therefore waits behind at
  most the other side's body, as the side step of section 6.2 assumes. Taken
  lowest lane first, the north own rows, asked by the same own flags
  decision, go ahead of both bodies and the west body waits behind two
  releases (ardeer-srp Design Review, finding E3). This relies on no lane
  asking again within a round, which holds because a lane's message still
  has at least three words to send against two core cycles a pick.
- A request that will carry both steps ranks with the corner steps, since
  the far board waits for its corners. The model has one north or south
  transmitter and does not check the rank of a corner step against the own
  rows of the other lane.
- A close sends the rest of the message. Own rows already released keep
  their contents and every part not yet released is sent invalid. The far
  board takes a closed message like any other, in event order.
- A close withdraws the lane's request, also one registered in the cycle of
  the close. A request left standing is granted to the lane's next message
  before it is due, which sends its own rows invalid. The model reaches this
  with a close in the cycle after the own flags decision.

9.3 Configuration Messages
--------------------------

The configuration model joins two boards by one lane each way, with run
control, resync, event messages and configuration messages. It shows the
rules below to keep every event message ahead of configuration messages and
every event decision free of them, and a difference, once shown in a run, to
stay shown.

- A bad message of any type, also one whose type reads 0x6, counts against
  the oldest undecided event of its lane, because its type cannot be trusted.
  A good configuration message decides no event. Taken into the event order,
  its tag (CONFIG_FORMAT, 0x001) would decide event 0 missing and take event
  1 on a board that runs beside a stopped neighbor.
- A configuration message starts only while its board does not run and has
  no event message to open, and the first accept after a resync follows the
  quiet time. Without either rule an event message waits behind a
  configuration message. With both, a bad configuration message can only
  decide an event whose message has already been sent or never will be.
- An unlock drops the configuration message being received, as it drops an
  event message.
- The stored configuration is kept over an unlock while the board runs.
  Cleared on every unlock, a difference received before the run is lost
  once run enable is cleared and set again while the neighbor keeps
  running, because a running neighbor sends no configuration message. The
  latch alone does not cover this.
- The latched state holds until run enable is cleared, also when a later
  configuration message agrees or an unlock while waiting clears the stored
  message. A difference corrected on the neighbor after run enable is set
  therefore stays shown for the whole run.
- No configuration seen is not an error. Boards that run with different
  settings show it only if a configuration message reached one of them
  after the last settings write of either board and before the resync that
  starts the run. The model shows both lanes at none seen after settings
  written, run enable set on both boards and a resync with no configuration
  message in between. A message already on the lane at a settings write
  carries the old value. The run control must therefore leave at least one
  sending interval and one message (1,024 core cycles and 8 words, 9.2 us)
  between the last settings write or lane lock on either board and the
  resync.

10 Link Commissioning
=====================

Release 1.3 gives an installer what is needed to qualify every lane before
data taking: a record of each lane's delay training, character error counters,
a long scan of one lane's delay and test messages on the neighbor lanes. None
of it changes the data path or a lane format used in a run. The figures of the
trainers below are those of the RTL at commit 54b8e6f.

10.1 Trained Lanes
------------------

Every lane with a DELAYF is trained, 29 in all, and each has an index used by
the registers of this section. The trainers step the delay in test points and
place the lane at the centre of the longest run of good points. The lanes and
the figures of their trainers are listed below.

=======  =================  ============  ===========  ==========  ==========
Index    Lane               Clock         Test points  Point p at  Scan limit
=======  =================  ============  ===========  ==========  ==========
0 to 23  Frame lane u,      Group u / 6,  24, p = 0    Tap 4p      Tap 95
         unit u             divided 150   to 23
                            MHz
24       Tower-flag lane    Core          16, p = 0    Tap 8p      Tap 127
                                          to 15
25 to    Neighbor input     Core          16, p = 0    Tap 8p      Tap 127
28       north, east,                     to 15
         south, west
=======  =================  ============  ===========  ==========  ==========

A frame lane's point is good when 16 characters decode without error, and a
240 Mb/s lane's when 8 do. The point after a bad one waits for a comma first.
The six lanes of a group share one trainer (lane_trainer), and each 240 Mb/s
lane has its own (link_trainer). The scan limit is the last tap of the
trainer's scan, 96 and 128 taps.

10.2 Training Record
--------------------

A training is one pass of a lane's trainer over its test points, ended when
the trainer picks a tap or finds no good point. Of the runs of good points the
trainer takes the longest, the earliest of equal ones, and places the lane at

``tap = (first + last) x step / 2``,

where first and last are the first and last point of that run and the step is
4 taps for a frame lane and 8 for a 240 Mb/s lane. The record of each lane
holds the found bit, the first and last point of the chosen run, the chosen
tap and the number of trainings since it was cleared, which saturates at 255.
A training that finds no good point writes the found bit as 0 and the points
and tap as 0, and the trainer starts again. The record is written when the
training ends, before the dwell check. A lane that then fails the dwell check
or goes without lock for the retrain wait is trained again and counts again.

The record gives the run that set the tap, not the first and last good point
of the whole pass. On a 240 Mb/s lane the delay line covers only 3.2 ns of the
4.17 ns unit interval, so the good points can lie at both ends of the line
with the edge between them (ardeer-srp Design Review, finding C6).

The record of a frame lane is written in its group's divided clock and copied
into the core domain (ardeer-srp Clocks and Resets, section 4), where the
training count is kept. The register layout and the effect of each reset are
given in the ardeer-srp Interface document, section 6.5.

10.3 Character Error Counters
-----------------------------

Every trained lane counts its code errors and its disparity errors. A code
error is a character that is valid at neither running disparity, and a
disparity error one that is valid only at the other running disparity, so one
character is never both. The counts are kept while the lane is locked, so the
trainer's own passes and the long scan do not fill them, and the errors that
unlock a lane are counted.

Each lane counts in its own clock domain. A frame lane keeps an 8-bit Gray
count of each kind in its group's divided clock, and the core takes it through
a synchronizer. Each time the counter scan reaches the lane's counter, it adds
the difference from the value that it took at its last visit. The 240 Mb/s
lanes count in the core domain and pulse the counter scan as the other core
counters do. All 58 counts are 32-bit counters of the core counter block
(ardeer-srp Interface, section 6.3). A group reset restarts the Gray counts and
their copies in the core together, so no count is taken twice, and the
errors of the last few characters before the reset that have not yet crossed
are not counted.

10.4 Long Scan
--------------

A write to SCAN_CONTROL starts a scan of one lane, chosen by its index, with a
dwell of 2^k characters per tap, k from 0 to 20. The lane leaves lock at once.
Its unit or parts are then missing as for any unlocked lane, and FRAME_LOCKED
or LINK_STATUS shows it unlocked within 0.1 us of the answer to the write. The
lane's trainer leaves the lane alone while it is scanned, and the other lanes
of a group keep their lock and their taps.

The scan sets the delay to tap 0 and takes every tap up to the lane's scan
limit in turn. At each tap the steps below are taken.

1. Settle for 16 cycles of the lane's clock after the tap is set.
2. Wait for a comma, for at most the trainer's comma wait (2,048 divided
   clock cycles, 13.65 us, on a frame lane and 1,024 core cycles, 8.53 us,
   on a 240 Mb/s lane).
3. Count the code and disparity errors in the 2^k characters that follow the
   comma, starting with the character after it, and store their sum in the
   tap's entry, saturated at 0xFFFF.

A tap at which no comma comes within the wait stores 0xFFFF. After a bad tap
the aligner and the running disparity can be wrong until the next comma, and
the comma itself can read as a disparity error, so nothing before the
character after the comma is counted (finding C3). When the entry of the last
tap is stored the scan is done, and the lane is trained again as after an
unlock.

The board keeps one scan table of 128 entries of 16 bits in the core domain,
which holds the last scan of any lane (ardeer-srp Data Formats, section 12).
An entry reads 0xFFFF until its tap has been measured, and a start sets every
entry to 0xFFFF at once, so a tap that was not measured never reads as clean.
The entries above a frame lane's scan limit keep 0xFFFF. SCAN_STATUS shows the
scan as idle, running with the tap being measured, done, or cut with its
cause. One scan runs at a time on the board, so the five 240 Mb/s lanes share
one scan engine in the core domain, and each lane group has its own in its
divided clock.

The time of a scan is the scan limit plus one times the time of a tap, which
is the settling, the comma wait and the dwell. On an idle lane a comma comes
within a word, so the tap time is set by the dwell. The durations at the
built tap counts are listed below.

=================  ===========  ========  =========  ============  ==========
Lane               Characters   Taps      Settling   Tap at        Scan at
                   a second               and move   k = 20        k = 20
=================  ===========  ========  =========  ============  ==========
Frame lane         60 million   96        0.12 us    17.476 ms     1.678 s
240 Mb/s lane      24 million   128       0.15 us    43.691 ms     5.592 s
=================  ===========  ========  =========  ============  ==========

At k = 4 a frame lane takes about 96 x (0.267 + 0.12 + 0.03) = 40 us and a
240 Mb/s lane 128 x (0.667 + 0.15 + 0.08) = 115 us, which the top-level cases
use. A frame lane that carries frames has a comma at least once a frame, 8.60
us, inside its comma wait. The retraining after the scan takes about as long
as a relock, 2,262 to 2,602 core cycles for a frame lane (ardeer-srp Clocks
and Resets, section 2.1).

10.5 Neighbor Test Messages
---------------------------

While TEST_CONTROL bit 0 is set, the four neighbor outputs send test messages
(type 0x7) back to back, each followed by its one idle word, 10 words or
0.833 us a message, 1.2 million messages a second on each lane. A message is
the tag with a 12-bit sequence number, five payload words from a PRBS-31
generator and the CRC-16 of the other neighbor messages (ardeer-srp Data
Formats, section 5.5). Each output has its own sequence number and generator,
both set by a core reset only, so they run on across test periods and a stop
and restart of the test mode leaves no gap. No configuration message starts
while the test mode is set. A message already on a lane when the bit is set
or cleared is finished, with its idle word, before the next kind starts.

Each neighbor input sorts a test message by its type, length and CRC-16
(ardeer-srp Data Formats, section 5.4) and keeps three 48-bit counts, listed
below. The input has an expected sequence number with a valid bit, and a count
of bad messages since the last good test message.

=====  ======================================================================
Count  Rule
=====  ======================================================================
Good   Every good test message
Bad    Every bad message on the input while the expected sequence number is
       valid, whatever its type reads
Lost   At a good test message with sequence S while the expected number E is
       valid, the gap (S - E) mod 4096 less the bad messages since the last
       good test message, if that is above 0
=====  ======================================================================

A good test message sets the expected number to S + 1 modulo 4096, marks it
valid and clears the bad count since the last good one. A core reset, a loss
of lock of the input and a good message of any other type mark the expected
number invalid, so the next good test message starts the sequence again
without counting a loss. The number stays invalid in every cycle in which
the input is unlocked, so a good test message that ends in such a cycle is
counted good but counts no loss and leaves the number invalid, and a bad one
is not counted. A counter clear (GROUP_RESET bit 4) zeroes the three counts
and the bad count since the last good message and keeps the expected number.
A message that ends in the cycle of a clear is counted after the clear, as if
it had ended a cycle later, so no message is missing from both the counts
before the clear and those after it. Unlike the monitor clear of section 2.8,
this clear therefore loses no update. A latch in the cycle of a clear takes
the counts before it. The payload pattern is not checked at the receiver,
because the character checks and CRC-16 already see every single flipped line
bit.

One flipped line bit gives one or two character errors. A flipped data bit of
D23.5 gives a code error and then a disparity error, and a flipped bit of an
idle's D16.2 gives a valid D11.2 whose wrong disparity then damages the next
SOF. The message hit is counted bad, or is lost whole and counted as lost at
the next good message, so each flipped bit adds one to bad plus lost when
flipped bits are at least one good message apart (finding C4).

A good test message never enters the event order of its lane, decides no
input and is not counted as bad or stale, as a configuration message. A bad
one counts against the oldest undecided event of its lane and in the bad
message counter as any bad message (section 2.3). The 48-bit counts are read
through a latch. A write to TEST_LATCH copies all twelve at once, so the counts
of one latch belong to one core cycle, and a 32-bit count of good messages,
which would wrap after 59.65 minutes, is not used (finding C5). The error
counters of section 10.3 count on the neighbor inputs as on every lane. The
tower-flag lane and the frame lanes are driven by other systems and have the
counters and the scan only.

10.6 Error Rate Bound
---------------------

Every flipped line bit of a lane shows as a character error, at once or at the
next character whose disparity it contradicts, and a flipped bit inside a test
message also makes it bad or lost. A lane is taken as error-free over a time
when its code and disparity error counts, its bad and its lost test message
counts stay at 0. With independent bit errors at a rate p, the chance of no
error in N bits is exp(-pN). The highest rate that still gives no error with a
chance of 5 % is therefore p = ln(20) / N. One hour at 240 Mb/s is N = 240e6 x
3,600 = 8.64e11 line bits, so one hour without an error bounds the bit error
rate of the lane below

``p = 2.996 / 8.64e11 = 3.47e-12`` at 95 % confidence.

The bound holds for the line bits of idles as well as of messages, since a
flipped idle bit is a character error too. It does not hold for bursts of
errors, which a run of this length cannot tell apart from single errors.

10.7 Rules Against Running and Resets
-------------------------------------

A scan and the test mode take lanes away from data taking, so they are allowed
only while no run can use them (finding C1). The requests that the register
unit refuses with status 0x03, changing nothing, are listed below.

==========================  ==================================================
Request                     Refused while
==========================  ==================================================
Scan start (SCAN_CONTROL    Run enable is set, any event is outstanding, a
bit 16 set)                 scan is running on any lane, the lane index is
                            above 28, k is above 20, or, for a frame lane,
                            its group is in reset or its forwarded clock is
                            not running
Setting TEST_CONTROL bit 0  Run enable is set or any event is outstanding
Setting RUN_CONTROL bit 0   Any event is outstanding (section 4.2), a scan is
                            running or TEST_CONTROL bit 0 is set
==========================  ==================================================

Clearing TEST_CONTROL bit 0, clearing run enable and an abort (a write to
SCAN_CONTROL with bit 16 clear) are always accepted. An abort with no scan
running changes nothing. Any other register write leaves a scan running.

A scan ends early, or is cut, by the events listed below. A cut hands the lane
back to its trainer at once (finding C2).

========================================  ====================================
Event                                     Scan
========================================  ====================================
Abort write                               Cut, cause 1. Measured taps kept,
                                          the tap in progress and later taps
                                          0xFFFF
Group reset of the lane's group, from     Cut, cause 2, as for an abort. The
GROUP_RESET, a stop of its forwarded      lane is trained when its group
clock or the start-up sequence            leaves reset
Core reset                                Lost with the rest of the core:
                                          SCAN_STATUS idle, every entry
                                          0xFFFF, TEST_CONTROL 0
Reset of another group, system reset,     No effect
receive reset, resync, counter clear
========================================  ====================================

A system reset leaves the core running, so a scan or the test mode goes on,
and its state is read once the register bridge answers again. The outcomes
where these requests meet other requests or each other are listed in the
ardeer-srp Interface document, section 8, rows 32 to 44.

The protocol models of section 9 are unchanged. A test message stays out of
the event order as a configuration message does, and scans and test messages
run only while no event is outstanding and run enable cannot be set.

10.8 Resources
--------------

The character error counters take 58 more words of the counter block RAM,
151 of its 1,024, so block RAM use stays at 137 of 208. The scan table is 128
x 16 bits of distributed RAM (32 TRELLIS_DPR16X4) with a measured bit per
entry. The largest additions in flip-flops are the twelve 48-bit test message
counts and their latch (1,152), the 48 Gray counts of the frame lanes with
their two synchronizer stages and the last values taken (1,536 in all, 8
bits each), and the 24 copied training records (432). These figures are
derived from this specification and not from a synthesis of the image.

The test message units alone, placed out of context at 160 MHz (commit
71483c9, seeds 1 and 2), take the cells listed below, with the flip-flops of
their input registers included.

=============================  ==============  ==============  ================
Unit                           TRELLIS_COMB    TRELLIS_FF      Fmax, seeds 1, 2
=============================  ==============  ==============  ================
Test message source, one       99              93              447.0, 464.9 MHz
Test message counts, one       412             343             194.1, 199.6 MHz
=============================  ==============  ==============  ================

The units of release 1.3 as built, each synthesized or placed alone, are
listed below with the figures of release 1.2. The core_ctrl and lane_group
rows and the whole image are those of integration commit 9676004, before the
counter block was trimmed and before the lane groups' second copy of the
training records was removed (108 flip-flops a group). The flag_exchange row
is that of commit f493454, with one scan engine for the five 240 Mb/s lanes.

=====================  =====================  =====================  ==============
Unit                   Release 1.2            Release 1.3            Fmax, release
                                                                     1.3
=====================  =====================  =====================  ==============
core_ctrl, placed      2,463 COMB, 1,754 FF   6,477 COMB, 4,282 FF   163.4, 161.3
                                                                     MHz, 2 seeds
flag_exchange, placed  7,338 COMB, 5,392 FF   10,147 COMB, 7,506 FF  166.6, 171.5,
                                                                     166.8, 171.4
                                                                     MHz
lane_group, placed     4,509 COMB, 3,771 FF   5,124 COMB, 4,502 FF   197.1, 217.8,
                                                                     211.8, 202.3
                                                                     MHz
link_scan, placed      None                   230 COMB, 115 FF       298.1, 295.5
                                                                     MHz
Whole image,           46,186 LUT4, 4,422     53,157 LUT4, 5,520     Not placed
synthesis              CCU2C, 55,787 FF       CCU2C, 63,602 FF
=====================  =====================  =====================  ==============

The trim of the counter block takes 713 flip-flops and 111 logic cells off
core_ctrl. The image takes 87 % of the logic cells and 76 % of the
flip-flops, more than the placers legalize, so the release 1.3 image needs
a smaller area before it can be closed.

