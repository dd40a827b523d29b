.. ===========================================================================
.. data_formats.rst : lane, fragment, packet and control formats
.. ===========================================================================

=================================
ardeer-srp Data Formats
=================================

1 Link Layer
============

Every serial lane of the board uses the same link layer. Data words are 16
bits wide and are sent as two 8b/10b characters, the high byte first. Each
10-bit character is sent bit ``a`` first. The transmitter keeps one running
disparity across the whole lane, starting negative after reset.

The control words are listed in the following table.

=========  ==========  ====================  ================================
Word       Value       Characters            Use
=========  ==========  ====================  ================================
Idle       0xBC50      K28.5 D16.2           Between messages, for alignment
SOF        0xF7FB      K23.7 K27.7           First word of a message
EOF        0xFDF7      K29.7 K23.7           Last word of a message
=========  ==========  ====================  ================================

A message is SOF, its payload words, its CRC and EOF. Both CRCs are computed
over the payload bytes in lane order, that is high byte of each word first,
tag or header word 0 included.

- Messages on the frame lanes and the tower-flag lane carry the CRC-32 of
  IEEE 802.3 (polynomial 0x04C11DB7, reflected, initial value 0xFFFFFFFF,
  final XOR 0xFFFFFFFF) in two words. It equals ``zlib.crc32`` of the bytes.
  The first CRC word holds bits 31 to 16 and the second bits 15 to 0.
- Messages on the neighbor lanes carry CRC-16/CCITT-FALSE (polynomial
  0x1021, initial value 0xFFFF, not reflected, no final XOR) in one word,
  sent as computed. It equals ``binascii.crc_hqx(bytes, 0xFFFF)``.

The frame and tower-flag lanes keep CRC-32 because their senders are other
systems. CRC-16 keeps a Hamming distance of 4 over the at most 6 words that a
neighbor message covers.

An idle word inside a message is a stall of the sender and is skipped, so
a message may arrive with gaps. A message is bad when a character has a code
or disparity error, a K character other than those of SOF, EOF and idle
appears inside it, its length differs from its type's length, or its CRC
does not match. A bad message is dropped whole. A SOF inside a message ends
it as bad and starts the next one. A message is decided at its EOF. The
neighbor lanes refuse the message types of release 1.1 without counting them
as bad (section 5.4).
A receiver is locked after 128 consecutive words without a character error,
at least one of them an idle, and unlocked after 4 code errors within 256
characters. A code error is a character valid at neither running disparity.
A disparity error, a character valid only at the other running disparity,
restarts the count towards lock but does not count towards the unlock. A
sender puts at least one idle word between two messages.

The first payload word of every message except a frame is a tag,
``{type[3:0], event[11:0]}``, with the low 12 bits of the event number. The
configuration message carries its format version in place of the event
number (section 5.3). The message types are listed below, with the payload
words counted from the tag (or header word 0) and without the CRC.

=====  ==========================  ===============  =======  ======  ========
Type   Message                     Lane             Payload  CRC     Words on
                                                    words            the lane
=====  ==========================  ===============  =======  ======  ========
0x1    Frame (header word 0)       Frame lane       254      CRC-32  258
0x2    Flags                       Tower-flag lane  6        CRC-32  10
0x3    Primitives                  Tower-flag lane  5        CRC-32  9
0x6    Configuration               Neighbor lane    5        CRC-16  8
0x7    Test                        Neighbor lane    6        CRC-16  9
0x8    Neighbor east or west       Neighbor lane    3        CRC-16  6
0x9    Neighbor north or south     Neighbor lane    6        CRC-16  9
0x4    Release 1.1 east or west    Neighbor lane    3        CRC-32  7
0x5    Release 1.1 north or south  Neighbor lane    5        CRC-32  9
=====  ==========================  ===============  =======  ======  ========

A board of release 1.2 never sends types 0x4 and 0x5 and refuses them when
received (section 5.4). Every other type code is unused.

Every lane carries exactly one event message of each kind for every event,
in event order. The tower-flag lane sends, for each event, one flags message
and six primitives messages. A flags message that is ready waits only for
the message in progress, so it goes before any primitives message that has
not started. Configuration messages belong to no event and are sent only
while the core is not running (ardeer-srp Specification, section 2.3). Test
messages belong to no event either and are sent only in the test mode
(ardeer-srp Specification, section 10.5).

2 Tile Geometry
===============

Tower ``t`` lies in row ``t / 6`` (eta, row 3 at the north edge) and column
``t % 6`` (phi, column 5 at the east edge). Read-out unit ``u`` covers tower
``u``, and frame lane ``u`` carries its frames. Lanes 0 to 11 enter on the
left side of the device and lanes 12 to 23 on the right.

The board sees an extended map of rows -2 to 5 and columns -2 to 7. It is
divided into eight neighbor parts, numbered as in the following table. The
same bit order is used in NEIGHBOR_ABSENT and in every status word.

====  ======  ==============================  ==============================
Bit   Part    Rows and columns                Source
====  ======  ==============================  ==============================
0     N       rows 4 and 5, columns 0 to 5    North message, own part
1     NE      rows 4 and 5, columns 6 and 7   North message, east corner
2     E       rows 0 to 3, columns 6 and 7    East message
3     SE      rows -2 and -1, columns 6, 7    South message, east corner
4     S       rows -2 and -1, columns 0 to 5  South message, own part
5     SW      rows -2 and -1, columns -2, -1  South message, west corner
6     W       rows 0 to 3, columns -2 and -1  West message
7     NW      rows 4 and 5, columns -2, -1    North message, west corner
====  ======  ==============================  ==============================

The neighbor lanes are numbered 0 north, 1 east, 2 south and 3 west.

3 Frame Lane
============

A frame is 258 words on the lane: SOF, four header words, 250 samples, two
CRC words and EOF. The payload is laid out as follows.

======  =====================================================  ===========
Word    Contents                                               Bits
======  =====================================================  ===========
0       ``{4'h1, 7'b0, unit[4:0]}``                            16
1       Event number, bits 15 to 0                             16
2       ``{4'b0, bx[11:0]}``                                   16
3       Front-end status, copied into the fragment             16
4..253  Sample ``s`` of crystal ``c`` at word ``4 + 10c + s``  16 each
======  =====================================================  ===========

A sample is ``{2'b00, gain[1:0], adc[11:0]}``. Gain 1 is the x12 range.
Any other gain value means that the sample has switched gain.

The receiver writes a frame into its lane FIFO as it arrives but makes it
visible to the core only after the CRC has passed. A bad frame is rolled
back and replaced by a single marker entry. Each FIFO entry is 18 bits, with
the kind in bits 17 and 16 as listed below.

=====  ========  ========================================================
Kind   Name      Data
=====  ========  ========================================================
00     Body      Payload word 1 to 252
01     First     Payload word 0
10     Last      Payload word 253
11     Bad       Reason: bit 0 CRC, 1 length, 2 code, 3 format, 4 overflow
=====  ========  ========================================================

4 Tower-Flag Lane
=================

The tower-flag lane runs at 240 Mb/s.

The flags message has a tag of type 0x2 and five flag words. The 24 flags
form an 80-bit vector ``v`` with the flag of tower ``t`` in ``v[3t+2:3t]``.
Flag word ``k`` (k = 0 to 4) holds ``v[16k+15:16k]``. Bits 79 to 72 are
zero. On the lane the message is 10 words long.

Primitives message ``m`` (m = 0 to 5) has a tag of type 0x3 and four tower
words for towers ``4m`` to ``4m+3`` in order. A tower word is
``{tower[4:0], flag[2:0], et[7:0]}``. On the lane the message is 9 words
long.

5 Neighbor Lanes
================

The neighbor lanes run at 240 Mb/s in both directions. Each outgoing lane
carries the event messages of its side (sections 5.1 and 5.2) and, while the
core is not running, configuration messages (section 5.3) or, in the test
mode, test messages (section 5.5).

5.1 East and West Messages
--------------------------

An east or west message has a tag of type 0x8 and two payload words that
form a 32-bit vector ``p``, payload word ``k`` after the tag holding
``p[16k+15:16k]``. The sender's two edge columns nearest the receiver go in
``p[23:0]``. Tower ``(row, j)``, where ``j`` is 0 for the more western of the
two columns, is at bit ``3(2 row + j)``. Bit 24 is the valid bit of the
sender's own flags and bits 31 to 25 are zero. On the lane the message is 6
words long.

5.2 North and South Messages
----------------------------

A north or south message has a tag of type 0x9 and five payload words that
form an 80-bit vector ``p``, payload word ``k`` (k = 0 to 4) after the tag
holding ``p[16k+15:16k]``. It carries the sender's two edge rows nearest the
receiver and the two corners that the sender relays from its west and east
neighbors. Row index ``i`` is 0 for the more southern row of a pair, and
column index ``j`` is 0 for the more western column of a corner. The layout
of ``p`` is listed below.

==========  =====================================================  =========
Bits        Contents                                               Towers
==========  =====================================================  =========
35..0       Own edge rows, tower ``(i, col)`` at ``3(6i + col)``   12
36          Own part valid
47..37      Zero
59..48      West corner, tower ``(i, j)`` at ``48 + 3(2i + j)``    4
71..60      East corner, tower ``(i, j)`` at ``60 + 3(2i + j)``    4
72          West corner valid
73          East corner valid
79..74      Zero
==========  =====================================================  =========

Payload words 0 to 2 hold the own part and words 3 and 4 the corners, so the
sender can send the own rows before the corners are decided (ardeer-srp
Specification, section 2.3). The west corner is the part of the sender's
west neighbor that lies in the two rows being sent, taken from that
neighbor's east message to the sender. The east corner is taken likewise
from the east neighbor's west message. On the lane the message is 9 words
long.

5.3 Configuration Message
-------------------------

A configuration message holds the settings that neighboring boards must
share. Its tag is ``{4'h6, version[11:0]}`` with the format version 0x001,
so the tag reads 0x6001. Its words are listed below. The values are those of
the sender's registers when the message opens. On the lane the message is 8
words long.

======  ======================================================================
Word    Contents
======  ======================================================================
0       Tag, 0x6001
1       MAP_DEADLINE, bits 15 to 0
2       RELAY_DEADLINE, bits 15 to 0
3       CLASS_TABLE, bits 15 to 0
4       Bit 0 WINDOW bit 0, bit 4 ``near``, bit 5 ``west``, bit 6 ``east``,
        other bits zero
======  ======================================================================

The three absence bits are taken from the sender's NEIGHBOR_ABSENT as listed
below. ``near`` tells whether the sender takes the receiver as absent. On the
north and south outputs ``west`` and ``east`` carry the sender's absent bits
of its west and east neighbors, because the receiver takes those neighbors'
flags as its corners through the sender.

======  ==================  ==================  ==================
Output  ``near``            ``west``            ``east``
======  ==================  ==================  ==================
North   Absent bit of N     Absent bit of W     Absent bit of E
East    Absent bit of E     0                   0
South   Absent bit of S     Absent bit of W     Absent bit of E
West    Absent bit of W     0                   0
======  ==================  ==================  ==================

5.4 Receive Decode
------------------

Each neighbor input has a framer of its own that counts the words between SOF
and EOF, tag and CRC included. A message is sorted at its EOF by its type and
that count as listed below. A message with a code or disparity error or a
stray K character (section 1) is bad whatever its type.

======  ===========  ========  =================================================
Type    Words        Check     Taken as
        between SOF
        and EOF
======  ===========  ========  =================================================
0x8     4            CRC-16    East or west event message
0x9     7            CRC-16    North or south event message
0x6     6            CRC-16    Configuration message
0x7     7            CRC-16    Test message
0x4     5            None      Release 1.1 message, not counted as bad
0x5     7            None      Release 1.1 message, not counted as bad
======  ===========  ========  =================================================

Any other message is bad, including one of types 0x8, 0x9, 0x6 or 0x7 with a
wrong length or a CRC-16 that does not match. The CRC-32 of a release 1.1 message
is not checked. What the board does with each kind is given in the ardeer-srp
Specification, sections 2.2, 2.3, 2.7 and 10.5.

5.5 Test Message
----------------

A test message checks a neighbor lane with a pseudo-random pattern. Its tag
is ``{4'h7, sequence[11:0]}``, where the sequence number of an output is 0 for
its first test message after a core reset and one more, modulo 4,096, for
each test message after it. Five payload words follow the tag, then the
CRC-16 of section 1 over the tag and the payload, so the message is 9 words
on the lane and 7 between SOF and EOF. The sender puts one idle word after
each message and no more.

The payload is the output of a PRBS-31 generator with the polynomial x^31 +
x^28 + 1 (ITU-T O.150), whose bits satisfy ``b[n] = b[n-31] xor b[n-28]``.
Each output has its own generator. A core reset sets its 31 register bits to
1, and the first bit sent is the first bit computed from them, b[31] when the
seed is taken as b[0] to b[30]. The generator advances 80 bits for every test
message and runs on from one message to the next and across periods without
the test mode. Payload word w (w = 0 to 4) of the m-th test message after a
core reset holds the bits from ``b[31 + 80m + 16w]`` in bit 15 to
``b[31 + 80m + 16w + 15]`` in bit 0, so the earliest bit is sent first. The
first three messages of an output after a core reset are listed below.

==========  ==========================================  ========
Tag         Payload words 0 to 4                        CRC-16
==========  ==========================================  ========
0x7000      0x0000 0x000E 0x0000 0x00FC 0x0000          0xA4F2
0x7001      0x0E38 0x0000 0xFFF0 0x000E 0x00E0          0xB1CF
0x7002      0x00FC 0x0FC0 0x0E38 0xE380 0xFFFF          0x1957
==========  ==========================================  ========

The receiver checks the type, the length and the CRC-16 and does not check the
payload pattern. How it counts good, bad and lost test messages is given in
the ardeer-srp Specification, section 10.5.

6 Readout Map
=============

Each tower has a map entry ``{forced, marked, class[1:0]}``. The class comes
from CLASS_TABLE, which holds two bits for each of the eight flag values
(flag ``f`` at bits ``2f+1`` to ``2f``). Class 0 is low, 1 medium and 2 high.
Class 3 is treated as high.

A tower is marked when a high tower of the extended map lies within its
window (3 x 3 or 5 x 5, set by WINDOW). A part that is missing when the map
is made forces every own tower whose window overlaps the part to class high,
and the forced bit of those towers is set. When the tile's own flags are
missing, all 24 towers are forced high. A part set in NEIGHBOR_ABSENT is
taken as all low and is never missing.

The map of an event is made once, as soon as every input is present or known
missing, and at the latest MAP_DEADLINE core cycles after the accept. An
input is known missing when its lane is unlocked, its message for the event
was bad, a message of a later event arrived on the same lane, or the part's
valid bit is cleared.

A board sends the body of its east and west messages as soon as its own
flags are present or known missing. Its north and south messages go in two
steps, the own rows (payload words 0 to 2) as soon as the own flags are
present or known missing, and the corners, the CRC and the EOF once both
relayed corners are present, known missing or absent. Every step goes at the
latest at RELAY_DEADLINE. A part that is not present when its step goes is
sent with its valid bit cleared.

7 Zero Suppression
==================

A unit is read in full when its tower is marked. An unmarked unit of class
low sends nothing. An unmarked unit of class medium sends its kept crystals.

A crystal is kept when the weighted sum of its ten samples is greater than
or equal to its own threshold, or when any of its samples has switched gain.
The sum is ``S = sum(w[s] * adc[s])`` over s = 0 to 9, with 16-bit signed
weights, unsigned 12-bit ADC values and a 32-bit signed result. Each crystal
has its own signed 32-bit threshold in the threshold table (section 11). The
filter never works on a frame that failed its CRC.

8 Event Fragment
================

A fragment is a sequence of 16-bit words, sent high byte first. Its header
is laid out as follows.

======  ============================================================
Word    Contents
======  ============================================================
0       ``{4'hE, 4'h1, board_id[7:0]}``
1       ``{8'b0, event[23:16]}``
2       Event number, bits 15 to 0
3       ``{4'b0, bx[11:0]}``
4       Event status, listed below
5       Missing units, bits 15 to 0
6       ``{8'b0, missing units 23 to 16}``
7       Frame lanes unlocked at readout, bits 15 to 0
8       ``{8'b0, frame lanes unlocked 23 to 16}``
9       ``{11'b0, flag lane unlocked, neighbor lanes unlocked [3:0]}``
10      Fragment length in words, header and trailer included
======  ============================================================

The event status word holds, from bit 0: own flags missing, primitives
missing, the eight missing neighbor parts (bits 9 to 2), map made at the
deadline (bit 10) and 5 x 5 window (bit 11). Bits 15 to 12 are zero.

Words 11 to 34 are the tower words of towers 0 to 23 as received. A tower
whose primitives are missing has the word ``{tower[4:0], 11'b0}``. Words 35
to 40 hold the map, entry ``t`` in bits ``4(t % 4) + 3`` to ``4(t % 4)`` of
word ``35 + t / 4``.

The unit sections follow in unit order. A missing unit has none.

===========  ==================================================  =========
Section      Words                                               Length
===========  ==================================================  =========
Full         ``{2'b01, 9'b0, unit[4:0]}``, frame words 0 to 253  255
Suppressed   ``{2'b10, 9'b0, unit[4:0]}``, mask bits 15 to 0,    3 + 10 k
             ``{7'b0, mask bits 24 to 16}``, the ten samples of
             each kept crystal in crystal order
===========  ==================================================  =========

The last word is the trailer ``{4'hF, event[11:0]}``.

9 DAQ Packets
=============

Fragments leave the DAQ port as IPv4 UDP datagrams from port 50000 to the
port in DEST_PORTS, with a zero UDP checksum. A fragment is cut into packets
of at most 1,464 fragment bytes, each behind a packet header of four words.

======  ============================================================
Word    Contents
======  ============================================================
0       ``{last, 3'b0, index[3:0], event[23:16]}``
1       Event number, bits 15 to 0
2       Packet sequence number, one more for every packet sent
3       Fragment bytes in this packet
======  ============================================================

10 Control Protocol
===================

The control port answers ARP requests for its address and UDP datagrams to
port 50001. A request holds the magic word 0x5352, a sequence word and up to
64 commands of eight bytes: an operation byte (0x01 read, 0x02 write), a
zero byte, a 16-bit register address and 32 bits of data. The reply goes to
the sender's address and port with the same magic and sequence words and one
entry per command, in which the second byte is the status and the data is
the register's value after the command.

======  ================  ===================================================
Code    Status            Meaning
======  ================  ===================================================
0x00    OK                Done
0x01    Bad address       No register at that address
0x02    Core down         The core is in reset, its clock is stopped or its
                          threshold table is being cleared
0x03    Refused           Configuration write while the run is enabled or
                          an event is outstanding, or a scan start, test
                          enable or run enable that the rules of link
                          commissioning refuse
0x04    Timeout           The core did not answer within 1,024 system cycles
0x05    Bad operation     Operation byte not 0x01 or 0x02
======  ================  ===================================================

Commands of one request are executed in order, and a request is answered
before the next one is taken.

11 Register Map
===============

Registers are 32 bits wide at 16-bit word addresses. Addresses from 0x1000
are in the core domain and are reached through the register bridge.

=======  ================  ====  =========================================
Address  Name              Mode  Contents
=======  ================  ====  =========================================
0x0000   ID                RO    0x41524453
0x0001   VERSION           RO    0x00010003
0x0002   RESET_CONTROL     WO    Pulses: bit 0 core reset, bit 1 clear
                                 system counters
0x0003   CLOCK_STATUS      RO    Bit 0 core PLL lock, 1 system PLL lock,
                                 5..2 group clocks running, 6 machine clock
                                 running, 8..7 receive clocks running
0x0004   DAQ_MAC_HI        RW    DAQ port MAC address bits 47..32
0x0005   DAQ_MAC_LO        RW    DAQ port MAC address bits 31..0
0x0006   DAQ_IP            RW    DAQ port IPv4 address
0x0007   CTRL_MAC_HI       RW    Control port MAC address bits 47..32
0x0008   CTRL_MAC_LO       RW    Control port MAC address bits 31..0
0x0009   CTRL_IP           RW    Control port IPv4 address
0x000A   DEST_MAC_HI       RW    DAQ destination MAC bits 47..32
0x000B   DEST_MAC_LO       RW    DAQ destination MAC bits 31..0
0x000C   DEST_IP           RW    DAQ destination IPv4 address
0x000D   DEST_PORTS        RW    Bits 15..0 DAQ destination UDP port
0x000E   DAQ_ENABLE        RW    Bit 0 send fragments
0x000F   MDIO_ACCESS       RW    Write starts a cycle: bit 31 port, 30
                                 write, 29..25 PHY, 20..16 register, 15..0
                                 data. Read: bit 31 busy, 15..0 read data
0x0010+  SYS_COUNTERS      RO    16 system-domain counters
0x1000   RUN_CONTROL       RW    Bit 0 run enable
0x1001   BOARD_ID          CFG   Bits 7..0
0x1002   NEIGHBOR_ABSENT   CFG   Bits 7..0, one per part
0x1003   CLASS_TABLE       CFG   Bits 15..0, default 0xAA50
0x1004   MAP_DEADLINE      CFG   Core cycles, default 728 (6.07 us)
0x1005   RELAY_DEADLINE    CFG   Core cycles, default 605 (5.04 us)
0x1006   THROTTLE          CFG   Bits 4..0 warning level (10), 12..8 busy
                                 level (12)
0x1007   BX_PHASE          CFG   Bits 1..0, core cycle of the BX that
                                 samples the strobes, default 1
0x1008   FRAME_TIMEOUT     CFG   Microseconds, default 200
0x1009   PRIM_TIMEOUT      CFG   Microseconds, default 100
0x100A   WINDOW            CFG   Bit 0 selects 5 x 5
0x100B   GROUP_RESET       WO    Pulses: bits 3..0 reset lane groups 0 to
                                 3, bit 4 clears core counters, bit 5
                                 clears the strobe offset monitor
0x100C   OFFSET_LIMIT      CFG   Bits 15..0, signed core cycles, default
                                 81
0x100D   SCAN_CONTROL      WO    Bits 4..0 lane, 12..8 k, 16 start, clear
                                 aborts a scan
0x100E   TEST_CONTROL      RW    Bit 0 sends test messages
0x100F   TEST_LATCH        WO    Any write latches the test message counts
0x1018+  WEIGHT            CFG   Ten signed 16-bit weights, sample 0 to 9
0x1040   STATUS            RO    Bits 4..0 outstanding events, 8 warning,
                                 9 busy, 10 out of sync, 11 error, 12
                                 waiting for resync
0x1041   EVENT_NUMBER      RO    Last accepted event number
0x1042   FRAME_LOCKED      RO    Bits 23..0, frame lanes locked
0x1043   LINK_STATUS       RO    Bit 0 flag lane locked, 4..1 neighbor
                                 lanes in locked
0x1044   CONFIG_STATUS     RO    One byte per neighbor lane, configuration
                                 state and differing fields
0x1045   OFFSET_STATUS     RO    Bits 3..0, late bit per neighbor lane
0x1046   SCAN_STATUS       RO    State, cut cause, tap, lane and k of the
                                 last scan
0x1048+  OFFSET_RANGE      RO    Least and greatest strobe offset per
                                 neighbor lane, signed
0x1050+  CORE_COUNTERS     RO    48 core-domain counters: 0 to 7 core
                                 control, 8 to 23 exchange, 24 to 39
                                 readout, 40 to 44 exchange
0x1100+  LANE_FRAMES       RO    Good frames per lane
0x1120+  LANE_ERRORS       RO    Bad frames per lane
0x1140+  TRAIN_RECORD      RO    Training record per trained lane
0x1160+  CODE_ERRORS       RO    Code errors per trained lane
0x1180+  DISPARITY_ERRORS  RO    Disparity errors per trained lane
0x11A0+  TEST_COUNTS       RO    Latched good, bad and lost test messages
                                 per neighbor input, 48 bits each
0x1200+  SCAN_TABLE        RO    Two taps of the scan table per register
0x2000+  THRESHOLD_TABLE   CFG   Signed threshold of crystal c of unit u at
                                 0x2000 + 32u + c
=======  ================  ====  =========================================

The threshold table takes 32 addresses per unit from 0x2000 to 0x22FF, of
which the first 25 are registers. The other seven addresses of each unit and
the addresses 0x2300 to 0x23FF have no register, nor have 0x1010 to 0x1012,
which held the per-class thresholds of release 1.0.

A CFG register can be written only while RUN_CONTROL bit 0 is clear and no
event is outstanding. Any other write to it is refused and leaves the
register unchanged, so every event of a run sees the same configuration.

The registers of link commissioning are specified in the ardeer-srp Interface
document, section 6.5. Within their blocks the addresses 0x115D to 0x115F,
0x117D to 0x117F, 0x119D to 0x119F and 0x11B8 to 0x11FF have no register.

12 Scan Table
=============

The scan table holds the error count of every tap of the last long scan
(ardeer-srp Specification, section 10.4), two taps to a register. Register
0x1200 + j, for j from 0 to 63, holds the entry of tap 2j in bits 15 to 0 and
that of tap 2j + 1 in bits 31 to 16.

======  ==================================================================
Value   Meaning of an entry
======  ==================================================================
0       No code or disparity error in the 2^k characters of the tap
1 to    That many errors
0xFFFE
0xFFFF  65,535 errors or more, no comma within the comma wait, or the tap
        not measured
======  ==================================================================

A frame lane fills the entries of taps 0 to 95 (registers 0x1200 to 0x122F),
and its registers 0x1230 to 0x123F read 0xFFFFFFFF. A 240 Mb/s lane fills all
128 entries, so one control request of 64 reads takes a whole table. The lane,
the dwell and whether the scan ended or was cut are read from SCAN_STATUS.
