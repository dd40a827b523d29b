.. ===========================================================================
.. interface.rst : ports, registers and protocol behaviour
.. ===========================================================================

========================
  ardeer-srp Interface
========================

This document specifies what is seen at the board's ports and registers.
Formats are those of the ardeer-srp Data Formats document, the function is
given in the ardeer-srp Specification and the clock domains and timing budgets
in the ardeer-srp Clocks and Resets document. Port 0 of every Ethernet bus is
the DAQ port and port 1 the control port.

1 Ports
=======

The top-level ports are listed below. The domain is the clock that launches or
captures the port inside the device.

===================  =====  ========  ==========  =========  ===================
Port                 Dir    Standard  Bank        Domain     Function
===================  =====  ========  ==========  =========  ===================
machine_clk          in     LVDS      6           clock      40 MHz machine
                                                             clock, core PLL
                                                             reference
osc_clk              in     LVCMOS25  0           clock      125 MHz oscillator,
                                                             system PLL
                                                             reference
frame_clk[3:0]       in     LVDS      6, 6, 3, 3  clock      300 MHz forwarded
                                                             clock of frame
                                                             group 0 to 3
frame_lane[23:0]     in     LVDS      6, 3        group      600 Mb/s DDR frame
                                                             lanes, lane u
                                                             carries unit u,
                                                             lanes 0 to 11 in
                                                             bank 6
flag_lane            in     LVDS      6           core       240 Mb/s tower-flag
                                                             lane
neighbor_in[3:0]     in     LVDS      7, 2, 3, 6  core       240 Mb/s neighbor
                                                             lanes, 0 north, 1
                                                             east, 2 south, 3
                                                             west
neighbor_out[3:0]    out    LVDS      7, 2, 3, 6  core       240 Mb/s neighbor
                                                             lanes, same order
accept               in     LVCMOS33  4           machine    Trigger accept, one
                                                             BX high
bc0                  in     LVCMOS33  4           machine    Bunch crossing
                                                             zero, one BX high
resync               in     LVCMOS33  4           machine    Resync, one BX high
throttle_warning     out    LVCMOS33  4           core       Warning level,
                                                             active high
throttle_busy        out    LVCMOS33  4           core       Busy level, active
                                                             high
throttle_oos         out    LVCMOS33  4           core       Out-of-sync level,
                                                             active high
throttle_error       out    LVCMOS33  4           core       Error level, active
                                                             high
rgmii_rxc[1:0]       in     LVCMOS25  0, 1        receive    PHY receive clock,
                                                             125 MHz
rgmii_rxd[1:0][3:0]  in     LVCMOS25  0, 1        receive    Receive data, both
                                                             edges
rgmii_rx_ctl[1:0]    in     LVCMOS25  0, 1        receive    RX_DV on the rising
                                                             edge, RX_DV xor
                                                             RX_ER on the
                                                             falling edge
rgmii_txc[1:0]       out    LVCMOS25  0, 1        system 90  Transmit clock, 125
                                                             MHz, a quarter
                                                             period after the
                                                             data
rgmii_txd[1:0][3:0]  out    LVCMOS25  0, 1        system     Transmit data, both
                                                             edges
rgmii_tx_ctl[1:0]    out    LVCMOS25  0, 1        system     TX_EN on the rising
                                                             edge, TX_EN xor
                                                             TX_ER on the
                                                             falling edge
phy_mdc[1:0]         out    LVCMOS25  0, 1        system     MDIO clock, 1.95
                                                             MHz during a cycle
                                                             on that port, low
                                                             otherwise
phy_mdio[1:0]        inout  LVCMOS25  0, 1        system     MDIO data, pulled
                                                             up
phy_reset_n[1:0]     out    LVCMOS25  0, 1        system     PHY reset, active
                                                             low
===================  =====  ========  ==========  =========  ===================

The LVDS inputs use the on-chip 100 ohm termination except the machine clock.
The LVDS outputs are on A/B pairs. The throttle outputs drive 8 mA and the
RGMII outputs 8 mA with fast slew. MDIO has the internal pull-up.

The pins are those of the ardeer-srp Pin and Bank Plan and are listed below.
The two-dimensional RGMII ports are flattened with port 1 above port 0, so
rgmii_rxd[1][0] is bit 4 of the flattened rgmii_rxd.

====================  ======================================================
Port                  Pins in bit order
====================  ======================================================
machine_clk           W2
osc_clk               A2
frame_clk[3:0]        H2, H3, H25, H24
frame_lane[5:0]       K2, K3, L2, K1, N1, N3
frame_lane[11:6]      P4, P6, R4, R6, V4, U6
frame_lane[17:12]     K25, K24, L25, K26, N26, N24
frame_lane[23:18]     P23, P21, R23, R21, V23, U21
flag_lane             W5
neighbor_in[3:0]      B1, B26, R24, R3
neighbor_out[3:0]     D4, D23, T24, T3
accept, bc0, resync   AA22, AA23, AB24
throttle lines        AA24, AB25, AA25, AE25 (warning, busy, oos, error)
rgmii_rxc[1:0]        A12, D13
rgmii_rxd[0][3:0]     A10, A11, C11, B11
rgmii_rxd[1][3:0]     E13, E14, D14, C13
rgmii_rx_ctl[1:0]     E11, C14
rgmii_txc[1:0]        C10, B13
rgmii_txd[0][3:0]     B10, E10, D10, D9
rgmii_txd[1][3:0]     B14, A14, A15, D16
rgmii_tx_ctl[1:0]     C9, E16
phy_mdc[1:0]          E8, B16
phy_mdio[1:0]         D8, C16
phy_reset_n[1:0]      B8, A16
====================  ======================================================

2 Trigger and Throttle
======================

Accept, BC0 and resync are single-BX strobes synchronous to the machine clock.
Each is captured once per BX, on the core clock edge that starts the cycle
selected by BX_PHASE (ardeer-srp Specification, section 4.1), under the
timing budget of the ardeer-srp Clocks and Resets document, section 5.1. A
strobe high at the capture edge counts once for that BX. The strobe pins go
straight to the input registers of their I/O cells and must not be given a
second load.

The throttle lines are levels. Their conditions are given in the ardeer-srp
Specification, section 4.5. A line changes at most three core cycles after the
event that changes it, counted for a strobe from the core edge that captures
it in its I/O cell. During a core reset and until the next resync, busy and
out-of-sync are high and warning is low. Error is low during a core reset and
until run enable is set, and until the next resync only its configuration
term can raise it (ardeer-srp Specification, section 2.7).

3 Serial Lanes
==============

Every lane uses the link layer of the ardeer-srp Data Formats document,
section 1. A frame lane carries 600 Mb/s, two bits per cycle of its group's
forwarded 300 MHz clock, with data edges aligned to the clock edges at the
source. The tower-flag and neighbor lanes carry 240 Mb/s, two bits per core
cycle, and are mesochronous with the core clock. Between messages every lane
carries idles.

A receiver locks and unlocks as the formats document states and relocks
without a reload. A frame lane counts a frame only from a start word received
after its group's last reset. The outgoing neighbor lanes carry one event
message per reserved event, configuration messages while the core is not
running (ardeer-srp Specification, section 2.3) and idles otherwise. They
carry no valid characters while the core is in reset, so that a neighbor sees
the lane unlocked. In the test mode they carry test messages back to back in
place of configuration messages. A neighbor input accepts a configuration
message or a test message at any time, also during a run.

4 Ethernet Ports
================

Both ports run RGMII at 1000 Mb/s, full duplex only. The PHYs must be set to
that mode, by strapping or through MDIO_ACCESS. Received frames need a good
FCS and are taken only when addressed to the port's MAC address, to the
broadcast address for ARP, or on the DAQ port, for PAUSE, to
01-80-C2-00-00-01. Both ports answer ARP requests for their own IPv4 address.
Transmitted frames carry preamble, SFD, padding to 64 bytes, FCS and at least
12 bytes of interframe gap.

The DAQ port sends the DAQ packets (section 7) and honours PAUSE frames (IEEE
802.3 annex 31B). A pause stops the start of new frames for the given number
of quanta of 512 bit times (512 ns). A frame under way is finished, and a new
PAUSE frame replaces the time left. Other frames received on the DAQ port are
dropped.

The control port answers the control protocol on UDP port 50001 (section 5).
Other frames are dropped. phy_reset_n is held low during a system reset and
for 16 ms after it.

5 Control Protocol
==================

A request is taken when it is a UDP datagram to the control port's MAC
address, IPv4 address and port 50001, in an IPv4 header without options or
fragmentation and with a good checksum, whose payload is the magic word
0x5352, a sequence word and up to 64 commands of eight bytes (ardeer-srp Data
Formats, section 10). A request with a wrong magic word, more than 64 commands
or a payload length that is not 4 plus a multiple of 8 is dropped without a
reply and counted.

Commands are executed in order and the reply holds one entry per command: the
operation byte, the status byte, the address and the data. The reply goes to
the sender's MAC address, IPv4 address and UDP port, from the control port's
address as it was when the request arrived, so the reply to a request that
changes CTRL_MAC or CTRL_IP still comes from the old address. A request is
answered before the next is taken. Requests that arrive meanwhile wait in the
port's received-frame FIFO, or are dropped and counted when it is full. A
request cut short inside a command is answered with the entries of the
commands completed.

The status and data of each entry are listed below.

==================  ====================================  ====================
Status              Case                                  Data
==================  ====================================  ====================
0x00 OK             Read or write done                    Register value after
                                                          the command
0x01 Bad address    Address without a register, or write  0
                    to a read-only register
0x02 Core down      Core register while the core is in    0
                    reset, its clock is stopped or the
                    threshold table is being cleared
                    (section 6.4)
0x03 Refused        Write to a CFG register while run     Unchanged register
                    enable is set or any event is         value
                    outstanding, a write of 1 to
                    RUN_CONTROL while any event is
                    outstanding, a scan runs or the
                    test mode is set, or a scan start
                    or test enable refused by the rules
                    of section 6.5
0x04 Timeout        Core register not answered within     0
                    1,024 system cycles (8.19 us)
0x05 Bad operation  Operation byte not 0x01 or 0x02       0
==================  ====================================  ====================

Core registers (address 0x1000 and above) are reached through the register
bridge. A command to a core register takes a round trip of a few core and
system cycles. Inside the core a request is latched, decoded, executed and
answered in four core cycles. A counter read also waits for the counter block
RAM, and a threshold table access takes the latencies of section 6.4. A
request of 64 commands takes at most 64 x 8.19 = 524 us.
A late answer to a command that timed out is discarded and never taken for a
later command.

6 Registers
===========

The register map is that of the ardeer-srp Data Formats document, section 11.
Registers are 32 bits wide. Bits not listed read 0 and ignore writes. The
modes are RO (read only), RW (read and write at any time), WO (write only,
reads 0) and CFG (written only while run enable is clear and no event is
outstanding). A CFG register therefore holds one value for every event.

6.1 System Registers
--------------------

The system registers are reset by a system reset and are listed below.

=======  =============  ====  ==========  ======================================
Address  Name           Mode  Reset       Fields and effect
=======  =============  ====  ==========  ======================================
0x0000   ID             RO    0x41524453  Board code
0x0001   VERSION        RO    0x00010003  Design version, release 1.3. Bits
                                          31 to 16 the major release, 15 to 8
                                          the fix level, 7 to 0 the minor
                                          release
0x0002   RESET_CONTROL  WO    0           Bit 0 resets the core: every event in
                                          flight is lost and the core then waits
                                          for resync. Bit 1 clears the system
                                          counters
0x0003   CLOCK_STATUS   RO                Bit 0 core PLL locked, 1 system PLL
                                          locked, 5 to 2 group clocks running, 6
                                          machine clock running, 7 and 8 receive
                                          clocks of ports 0 and 1 running.
                                          Synchronized, a change shows within a
                                          few microseconds
0x0004   DAQ_MAC_HI     RW    0x00000200  DAQ port MAC address bits 47 to 32 in
                                          bits 15 to 0
0x0005   DAQ_MAC_LO     RW    0x00005300  DAQ port MAC address bits 31 to 0
0x0006   DAQ_IP         RW    0xC0A83502  DAQ port IPv4 address (192.168.53.2)
0x0007   CTRL_MAC_HI    RW    0x00000200  Control port MAC address bits 47 to 32
0x0008   CTRL_MAC_LO    RW    0x00005301  Control port MAC address bits 31 to 0
0x0009   CTRL_IP        RW    0xC0A83501  Control port IPv4 address
                                          (192.168.53.1)
0x000A   DEST_MAC_HI    RW    0x0000FFFF  DAQ destination MAC address bits 47 to
                                          32
0x000B   DEST_MAC_LO    RW    0xFFFFFFFF  DAQ destination MAC address bits 31 to
                                          0
0x000C   DEST_IP        RW    0xC0A83564  DAQ destination IPv4 address
                                          (192.168.53.100)
0x000D   DEST_PORTS     RW    0x0000C350  Bits 15 to 0 DAQ destination UDP port
                                          (50000)
0x000E   DAQ_ENABLE     RW    0x00000001  Bit 0 sends packets. Clear, packets
                                          are read and discarded
0x000F   MDIO_ACCESS    RW    0           A write starts a clause 22 cycle: bit
                                          31 port, 30 write, 29 to 25 PHY, 20 to
                                          16 register, 15 to 0 data. A read
                                          gives bit 31 busy and 15 to 0 the last
                                          read data. A write while busy is
                                          ignored
0x0010   SYS_COUNTERS   RO    0           16 counters to 0x001F, section 6.3
=======  =============  ====  ==========  ======================================

The address registers and DAQ_ENABLE act on frames started after the write. A
packet being sent when DAQ_ENABLE is cleared is finished, and the packets read
while it is clear are discarded whole, with their sequence numbers. The DAQ
port takes its addresses once per packet, so a packet is never sent with a mix
of old and new values.

6.2 Core Registers
------------------

The core registers are reset by a core reset and are listed below. They are
reached only while the core is out of reset, its clock runs and the threshold
table has been cleared after the reset (section 6.4).

=======  ===============  ====  ==========  ====================================
Address  Name             Mode  Reset       Fields and effect
=======  ===============  ====  ==========  ====================================
0x1000   RUN_CONTROL      RW    0           Bit 0 run enable. Setting it enters
                                            the waiting state, so the next
                                            resync starts the run. A write of 1
                                            is refused while any event is
                                            outstanding, also while run enable
                                            is already set, and while a scan
                                            runs or TEST_CONTROL bit 0 is set
                                            (section 6.5). Clearing it is
                                            always accepted, stops accepts,
                                            asserts busy and lets the events in
                                            flight complete
0x1001   BOARD_ID         CFG   0           Bits 7 to 0, fragment header word 0
0x1002   NEIGHBOR_ABSENT  CFG   0           Bits 7 to 0, one per neighbor part
0x1003   CLASS_TABLE      CFG   0x0000AA50  Bits 15 to 0, two bits per flag
                                            value
0x1004   MAP_DEADLINE     CFG   0x000002D8  Bits 15 to 0, core cycles after the
                                            accept (728). At most 756 for the
                                            6.4 us limit
0x1005   RELAY_DEADLINE   CFG   0x0000025D  Bits 15 to 0, core cycles after the
                                            accept (605). At most MAP_DEADLINE -
                                            96, of this board and of its north
                                            and south neighbors, so every board
                                            of a run holds the same two
                                            deadlines
0x1006   THROTTLE         CFG   0x00000C0A  Bits 4 to 0 warning level (10), 12
                                            to 8 busy level (12). A level above
                                            16 never asserts its line
0x1007   BX_PHASE         CFG   0x00000001  Bits 1 to 0, core cycle of the BX
                                            that samples the strobes. Value 3 is
                                            reserved
0x1008   FRAME_TIMEOUT    CFG   0x000000C8  Bits 15 to 0, microseconds (200)
0x1009   PRIM_TIMEOUT     CFG   0x00000064  Bits 15 to 0, microseconds (100)

0x100A   WINDOW           CFG   0           Bit 0 selects the 5 x 5 window
0x100B   GROUP_RESET      WO    0           Bits 3 to 0 reset lane groups 3 to
                                            0, bit 4 clears the core counters,
                                            LANE_FRAMES, LANE_ERRORS and the
                                            counts of section 6.5, bit 5
                                            clears the strobe offset monitor
                                            (OFFSET_RANGE, OFFSET_STATUS and
                                            the blocks in progress)
0x100C   OFFSET_LIMIT     CFG   0x00000051  Bits 15 to 0, signed core cycles
                                            (81). A block of measured tags
                                            whose least offset is greater is
                                            late. The reset value is derived in
                                            ardeer-srp Specification, section
                                            6.3
0x1018   WEIGHT           CFG   0           Ten registers to 0x1021, bits 15 to
                                            0 the signed weight of samples 0 to
                                            9
0x1040   STATUS           RO                Bits 4 to 0 outstanding, 8 warning,
                                            9 busy, 10 out-of-sync, 11 error, 12
                                            waiting for resync
0x1041   EVENT_NUMBER     RO    0           Bits 23 to 0, number of the last
                                            accepted event, 0 after a resync
                                            until the first accept
0x1042   FRAME_LOCKED     RO    0           Bits 23 to 0, frame lanes locked by
                                            their receivers. A silent lane still
                                            reads as locked
0x1043   LINK_STATUS      RO    0           Bit 0 flag lane locked, 4 to 1
                                            neighbor lanes in locked (north,
                                            east, south, west)
0x1044   CONFIG_STATUS    RO    0           Configuration state of each
                                            neighbor lane, one byte a lane:
                                            north bits 7 to 0, east 15 to 8,
                                            south 23 to 16, west 31 to 24.
                                            Fields below
0x1045   OFFSET_STATUS    RO    0           Bits 3 to 0, late bit of the
                                            north, east, south and west lanes
                                            (ardeer-srp Specification, section
                                            2.8)
0x1048   OFFSET_RANGE     RO    0x00007FFF  Eight registers to 0x104F, the
                                0xFFFF8000  least offset of lane l at 0x1048 +
                                            2l (reset 0x00007FFF) and the
                                            greatest at 0x1049 + 2l (reset
                                            0xFFFF8000). Signed core cycles in
                                            bits 15 to 0, sign-extended to bit
                                            31
0x1050   CORE_COUNTERS    RO    0           48 counters to 0x107F, section 6.3
0x1100   LANE_FRAMES      RO    0           24 counters to 0x1117, good frames
                                            per lane
0x1120   LANE_ERRORS      RO    0           24 counters to 0x1137, bad frames
                                            per lane
0x2000   THRESHOLD_TABLE  CFG   0           600 registers to 0x22F8, the signed
                                            threshold of crystal c of unit u at
                                            0x2000 + 32u + c, section 6.4
=======  ===============  ====  ==========  ====================================

A write to a CFG register while run enable is set, or while any event is
outstanding, is refused with status 0x03 and leaves the register unchanged. A
write of 1 to RUN_CONTROL while any event is outstanding, while a scan runs
or while TEST_CONTROL bit 0 is set is refused the same way. Events stay outstanding after run enable is cleared until the builder
releases them, so after a stop the new configuration and run enable are
accepted once STATUS bits 4 to 0 read 0. Clearing run enable, GROUP_RESET and
every read are accepted at any time. A group reset marks the undecided events
of the group's six units missing and has no effect on other events. With
thresholds and weights at their reset value of 0, every crystal of a medium
unit has S = 0 and is kept.

The fields of each CONFIG_STATUS byte are listed below. The rules behind them
and the latching while run enable is set are given in the ardeer-srp
Specification, section 2.7.

=====  =====================================================================
Bits   Field
=====  =====================================================================
1..0   State: 0 none seen, 1 agreed, 2 differs, 3 older release
2      Format version differs
3      MAP_DEADLINE differs
4      RELAY_DEADLINE differs
5      WINDOW differs
6      CLASS_TABLE differs
7      Absence bits differ
=====  =====================================================================

The field bits 7 to 2 are 0 unless the state is 2. While run enable is set, a
byte that has shown state 2 or 3 keeps its latched value until run enable is
cleared.

6.3 Counters
------------

Counters are 32 bits wide and wrap. They are cleared by their domain's reset
and by the clear bits above. The system counters are listed first.

=====  =====================================================================
Index  System counter
=====  =====================================================================
0      Port 0 frames received with a good FCS
1      Port 0 frames dropped at receive (FCS, RX_ER, short frame, FIFO full)
2      Port 1 frames received with a good FCS
3      Port 1 frames dropped at receive
4      Port 0 frames sent
5      Port 1 frames sent
6      PAUSE frames received on port 0
7      ARP replies sent, both ports
8      Control requests answered
9      Control requests dropped or cut short
10     Commands answered with a status other than OK
11     DAQ packets sent
12     DAQ packets discarded
13     Port 0 receive clock stops
14     Port 1 receive clock stops
15     Register bridge timeouts
=====  =====================================================================

The core counters hold the core control counters at indices 0 to 7, the
exchange counters at 8 to 23, the readout counters at 24 to 39 and the
exchange counters of release 1.2 at 40 to 44. Indices 45 to 47 read 0. The
counters at indices 26 to 29 are counted once per unit and event, so four
events with 24 lanes unlocked add 96 to counter 28. The core counters are
listed below.

=====  =====================================================================
Index  Core counter
=====  =====================================================================
0      Accepts counted
1      Overflows
2      Resyncs acted on
3      BC0 strobes
4      Accepts ignored (waiting, stopped or in the resync BX)
5      Microseconds with busy asserted
6      Rises of the warning line
7      Rises of the error line
8      Flags messages taken
9      Primitives messages taken
10     Neighbor messages taken
11     Bad messages, any lane
12     Stale messages dropped
13     Late messages dropped
14     Maps made
15     Maps made at the map deadline
16     Forced events
17     Events with the own flags missing
18     Events with a neighbor part missing
19     Events with the primitives missing
20     Neighbor messages sent
21     Messages sent at the relay deadline with an input undecided
22     Losses of lock of the flag lane or a neighbor lane
23     Messages not sent because the event ring wrapped
24     Frames written and decided present
25     Good frames dropped (stale, duplicate or already decided)
26     Events missing by a bad-frame marker
27     Events missing by a frame of a later event
28     Events missing by an unlocked lane
29     Events missing by FRAME_TIMEOUT
30     Filter runs completed
31     Malformed entry sequences abandoned
32     Fragments built and slots released
33     Packets committed to the DAQ buffer
34     Fragments with at least one missing unit
35     Fragments with missing primitives
36     Fragments cut into more than one packet
37     Microseconds with the builder stalled by the DAQ buffer
38     Fragments abandoned by a resync
39     Unreserved slots skipped by the builder
40     Blocks of measured tags whose least offset exceeds OFFSET_LIMIT, any
       lane
41     Rises of the configuration error condition
42     Good configuration messages received, any lane
43     Configuration messages sent, any lane
44     Well-framed release 1.1 messages received, any lane
=====  =====================================================================

The counter block also holds LANE_FRAMES at indices 45 to 68, LANE_ERRORS at
69 to 92 and, from release 1.3, the character error counters of the 29
trained lanes (ardeer-srp Specification, section 10.3). The code errors of
lane l are at index 93 + l and the disparity errors at 122 + l, read at
CODE_ERRORS and DISPARITY_ERRORS (section 6.5). A frame lane's counts are kept
in its group's divided clock and taken into the block as differences of Gray
counts. Those of the 240 Mb/s lanes are counted in the core domain.

All 151 counters share one block RAM. Each counter gathers its increments in
a pending count, and a scan that never stops adds one pending count into the
RAM every core cycle, so it visits each counter once in 151 core cycles. A
pending count must hold what its counter can gain in that time. In release 1.2
the block held 93 counters and its widest pending count, 7 bits, held 127
(commit 54b8e6f), which the 151 counters pass. The widths are therefore
derived again below.

==============  ===================  ==========================  =====  =======
Indices         Counters             Fastest rate                Most   Bits,
                                                                 in a   1.2 to
                                                                 visit  1.3
==============  ===================  ==========================  =====  =======
0 to 7          Core control         One per BX, 3 core cycles   51     5 to 6
8 to 39         Exchange, readout    One per core cycle          151    7 to 8
40 to 44        Exchange monitor     Counter 41 once per run     19     4 to 5
                                     enable setting, two writes
                                     at least 4 cycles each.
                                     Counters 42 to 44 three
                                     messages of at least 70
                                     cycles on each of 4 lanes
45 to 68        Good frames          One per 8.60 us frame       1      1
69 to 92        Bad frames           One per 16 core cycles      10     3 to 4
93 to 116,      Frame lane code and  One character per 2 core    77     7
122 to 145      disparity errors     cycles, over 152 cycles
117 to 121,     240 Mb/s lane code   One character per 5 core    31     5
146 to 150      and disparity        cycles
                errors
==============  ===================  ==========================  =====  =======

A frame lane's count is taken through a synchronizer whose delay varies by one
core cycle, so one visit can see the characters of 152 core cycles, at most
77 errors of one kind. Its Gray count is 8 bits, so it wraps only after 256
errors, over three times that. The counter index of a register read becomes 8
bits, and a read waits for the scan to pass its counter, at most 151 + 5 = 156
core cycles (1.30 us) after the request. The fifth cycle is a register stage
that splits the multiplexer of the 151 pending counts.

6.4 Threshold Table
-------------------

The threshold table holds one signed 32-bit threshold for each crystal
(ardeer-srp Specification, section 3). Entry c of unit u is the CFG register
at 0x2000 + 32u + c, for u from 0 to 23 and c from 0 to 24. An entry is
written and refused like every other CFG register, and a refused write leaves
it unchanged in the slices and in the master copy. The seven addresses after
the 25 entries of each unit, the addresses 0x2300 to 0x23FF and the per-class
thresholds of release 1.0 at 0x1010 to 0x1012 have no register. A read or
write there answers bad address (0x01) with data 0 and changes nothing, during
a run as well.

A write is answered only after the new value has reached the table of its
unit slice, and a read is answered from the master copy. A refused write is
answered with the entry as the master copy holds it. The latencies are listed
below in core cycles, counted from the cycle in which the register bridge
presents the request on creg_req. They are checked in the control unit
testbench and the slice timing also in the thresholds unit testbench (commit
eaa55df).

==========================  ===========  ======================================
Figure                      Core cycles  From, to
==========================  ===========  ======================================
Other core register         4            Request to reg_ack, for every
                                         register except the counters
THRESHOLD_READ              4            Request of a table read to reg_ack
                                         with the data
Bus stage 0                 3            Request of an accepted table write to
                                         its bus word at stage 0
THRESHOLD_WRITE             6            Request of a table write to reg_ack,
                                         which is the first cycle in which the
                                         filter reads the new value
Clearing                    771          Release of rst_core to the first cycle
                                         with clearing low, 768 for the sweep
                                         and 3 for the bus stages
==========================  ===========  ======================================

A core reset clears the table, and until clearing falls the register bridge
answers core down (ardeer-srp Clocks and Resets, section 3). The bridge sees
the fall through cdc_sync and its core-down register, two to four system
cycles later, and then holds the first request for its quiet time of 64
system cycles (0.51 us), as after the core reset itself. These system-side
figures are read from the RTL and were not measured. The register unit
answers core down as well to any request that it executes while clearing is
high.

6.5 Link Commissioning Registers
--------------------------------

The registers of release 1.3 give the training record and the character error
counts of every trained lane, run the long scan and the neighbor test
messages, and read their results (ardeer-srp Specification, section 10). A
trained lane is addressed by its index l: 0 to 23 for frame lanes 0 to 23, 24
for the tower-flag lane and 25 to 28 for the neighbor inputs north, east,
south and west. Every register is reached through the register bridge and
answers in four core cycles, except CODE_ERRORS and DISPARITY_ERRORS, which
are read from the counter block (section 6.3). The registers are listed below.
The domain is the clock in which the value is formed. Lane means the divided
clock of group g for frame lanes 6g to 6g + 5 and the core clock for the
240 Mb/s lanes. A value formed in a group is copied into the core domain
(ardeer-srp Clocks and Resets, section 4), where its register is read and
where the training count is kept.

=======  ================  ====  ==========  ==========  ========================
Address  Name              Mode  Reset       Domain      Fields and effect
=======  ================  ====  ==========  ==========  ========================
0x100D   SCAN_CONTROL      WO    0           Core        Bits 4 to 0 lane index,
                                                         12 to 8 k (dwell 2^k
                                                         characters a tap), bit
                                                         16 start. A write with
                                                         bit 16 set starts a
                                                         scan or is refused. A
                                                         write with bit 16 clear
                                                         aborts a running scan
                                                         and is always accepted
0x100E   TEST_CONTROL      RW    0           Core        Bit 0 test mode, the
                                                         neighbor outputs send
                                                         test messages. Setting
                                                         it is refused while run
                                                         enable is set or any
                                                         event is outstanding.
                                                         Clearing it is always
                                                         accepted
0x100F   TEST_LATCH        WO    0           Core        Any write copies the
                                                         twelve test message
                                                         counts into TEST_COUNTS
                                                         in one core cycle
0x1046   SCAN_STATUS       RO    0           Core        State of the last scan,
                                                         fields below
0x1140   TRAIN_RECORD      RO    0           Lane        29 registers to 0x115C,
                                                         the training record of
                                                         lane l at 0x1140 + l,
                                                         fields below
0x1160   CODE_ERRORS       RO    0           Lane        29 counters to 0x117C,
                                                         the code errors of lane
                                                         l at 0x1160 + l while it
                                                         is locked
0x1180   DISPARITY_ERRORS  RO    0           Lane        29 counters to 0x119C,
                                                         the disparity errors of
                                                         lane l at 0x1180 + l
                                                         while it is locked
0x11A0   TEST_COUNTS       RO    0           Core        24 registers to 0x11B7,
                                                         the latched counts of
                                                         neighbor input n (0 to
                                                         3) at 0x11A0 + 6n: good
                                                         bits 31 to 0, good bits
                                                         47 to 32, bad bits 31 to
                                                         0, bad bits 47 to 32,
                                                         lost bits 31 to 0, lost
                                                         bits 47 to 32, each high
                                                         part in bits 15 to 0
0x1200   SCAN_TABLE        RO    0xFFFFFFFF  Core        64 registers to 0x123F,
                                                         taps 2j and 2j + 1 at
                                                         0x1200 + j (ardeer-srp
                                                         Data Formats, section
                                                         12)
=======  ================  ====  ==========  ==========  ========================

Reads of WO registers return 0, and a write to an RO register answers bad
address, as for every other register. The addresses 0x115D to 0x115F, 0x117D
to 0x117F, 0x119D to 0x119F and 0x11B8 to 0x11FF have no register and answer
bad address with data 0. The fields of SCAN_STATUS are listed below.

========  ====================================================================
Bits      Field
========  ====================================================================
1..0      State: 0 idle, 1 running, 2 done, 3 cut
3..2      Cut cause: 0 none, 1 abort write, 2 group reset or clock stop
14..8     Tap: while running the tap being measured, when done the scan
          limit, when cut the tap in progress at the cut, which is not
          measured
20..16    Lane index of the scan
28..24    k of the scan
========  ====================================================================

SCAN_STATUS reads running, tap 0, from the answer to an accepted start, and
the lane reads unlocked in FRAME_LOCKED or LINK_STATUS within 0.1 us of that
answer. A start that is refused leaves SCAN_STATUS and the table unchanged. The
fields of TRAIN_RECORD are listed below.

========  ====================================================================
Bits      Field
========  ====================================================================
6..0      Chosen tap, (first + last) x 2 on a frame lane, (first + last) x 4
          on a 240 Mb/s lane
7         Found, a run of good points was found. When 0, bits 20 to 0 are 0
12..8     First test point of the chosen run
20..16    Last test point of the chosen run
31..24    Trainings since cleared, saturating at 255
========  ====================================================================

A start is refused with status 0x03 while run enable is set, any event is
outstanding, a scan is running on any lane, the lane index is above 28, k is
above 20, or, for a frame lane, its group is in reset or its forwarded clock
is not running (CLOCK_STATUS bits 5 to 2). The register unit takes these
conditions in the core cycle that executes the write. What each reset, the
counter clear and a loss of lock do to these registers is listed below.

================  ================  ================  ============  ===========
Register          Core reset        Group reset of    Counter       Loss of
                                    group g           clear         lock of the
                                                      (GROUP_RESET  lane
                                                      bit 4)
================  ================  ================  ============  ===========
SCAN_STATUS       0, idle           Cut, cause 2, if  Unchanged     Unchanged
                                    the scanned lane
                                    is in group g,
                                    else unchanged
SCAN_TABLE        Every entry       Unchanged, the    Unchanged     Unchanged
                  0xFFFF            measured taps of
                                    a cut scan kept
TEST_CONTROL      0                 Unchanged         Unchanged     Unchanged
TEST_COUNTS       0, live counts    Unchanged         Live counts   Unchanged,
                  and latch                           0, latch      the next
                                                      unchanged     good test
                                                                    message
                                                                    restarts
                                                                    the
                                                                    sequence
TRAIN_RECORD      0                 Unchanged until   Trainings 0,  Unchanged
                                    the group's       other fields  until the
                                    lanes end their   unchanged     lane's next
                                    next training                   training
                                                                    ends
CODE_ERRORS,      0                 Unchanged,        0             Not
DISPARITY_ERRORS                    nothing counted                 counted
                                    while the group                 until the
                                    is in reset                     lane locks
                                                                    again
================  ================  ================  ============  ===========

A system reset and a receive reset change none of these registers, which are
reached again once the register bridge answers. A resync changes none of
them. After a core reset every frame lane and 240 Mb/s lane is trained again,
so each TRAIN_RECORD reads a training count of 1 once its lane has finished
its first training.

7 DAQ Output
============

Each DAQ packet is one Ethernet frame holding an IPv4 header (no options,
identification 0, don't-fragment set, TTL 64, header checksum computed), a UDP
header from port 50000 to DEST_PORTS with a zero checksum, and the packet of
the ardeer-srp Data Formats document, section 9. The frame goes from DAQ_MAC
and DAQ_IP to DEST_MAC and DEST_IP. The UDP length is 8 + 8 + the fragment
bytes of the packet.

Fragments leave in event order and the packets of a fragment in index order.
The sequence number counts packets committed by the fragment builder. The DAQ
sees it contiguous except in the cases listed below.

==================  ========================================================
Case                Seen at the DAQ port
==================  ========================================================
DAQ_ENABLE clear    The discarded packets leave a gap in the sequence
System reset        Packets in the DAQ buffer and the packet being written
                    are lost, a gap in the sequence, never a partial packet
Core reset          Packets in the DAQ buffer are lost, the rest of a packet
                    being sent goes out with TX_ER set so the DAQ drops it,
                    the sequence restarts at 0 and the event numbers restart
                    at 0 after the next resync
Resync              No gap. A fragment being built loses its remaining
                    packets, so the DAQ sees it without a last packet, and
                    the event numbers restart at 0
PAUSE               No gap, packets wait
==================  ========================================================

A reset that cuts a fragment leaves the packets of it that were sent before
the cut whole at the DAQ. After a core reset the DAQ sees the fragment without
its last packets, or sees nothing of it when the first packet is cut. The cut
frame is dropped by the receiver, with TX_ER after a core reset and by its
FCS after a system reset. A system reset also loses the packets in the DAQ
buffer and the packet whose head the DAQ port has read, while the builder,
which runs on, commits the later packets and numbers them past every lost
one. The DAQ can therefore also see a fragment without its first packets,
which the packet index and the gap in the sequence show.

8 Requests That Meet
====================

Where two requests can meet on one address or resource the outcome is fixed as
listed below, or the order is free and either outcome is correct.

====  ==============================  ========================================
No.   Requests                        Outcome
====  ==============================  ========================================
1     CFG register write while        Refused (status 0x03) during a run and
      events are in flight            after a stop until the last event is
                                      released, so events in flight keep their
                                      configuration
2     RUN_CONTROL written while       Clearing stops accepts, and the events
      events are in flight            complete and leave. A write of 1 is
                                      refused (status 0x03) until the last
                                      event is released
3     GROUP_RESET while frames of     The frames are dropped with the lane
      the group are being written     FIFOs and their events become missing
                                      for the group's units
4     Filter and crossbar on one      The serializer is served first when its
      bank read port                  buffer runs empty, the filter otherwise.
                                      Either order is correct because both
                                      read a slot that no longer changes
5     Accept in the same BX as a      The accept is ignored and counted as
      resync                          ignored
6     Accept in the same BX as BC0    The event carries BX 0
7     Accept with 16 outstanding      Overflow: not reserved, the number
                                      advances, out-of-sync held until the
                                      next resync, counted
8     Release and accept of one slot  The release is applied first and the
      in one cycle                    accept reserves the slot
9     Message for an event whose map  Dropped and counted
      is made or whose primitives
      are decided
10    Frame for an event already      Dropped and counted
      decided
11    Last map input and              Order free: the input is used or is
      MAP_DEADLINE in one cycle       late. Test cases keep inputs 0.5 us away
                                      from the deadlines
12    Frame and FRAME_TIMEOUT in one  Order free: present or missing
      cycle
13    Two control requests in flight  Answered in order of arrival
14    Two commands to one register    Executed in order, the reply of each
      in one request                  shows the value after it
15    Register read of a counter      Order free: the value before or after
      while it increments             the increment
16    Core register command and a     Order free: done or answered core down.
      core reset                      The register holds its reset value after
                                      the reset either way
17    Resync while a fragment is      The fragment is abandoned and its open
      being built                     packet rolled back. Committed packets
                                      still leave
18    Table write and a read of the   The read returns the new value, because
      same entry back to back         the write is answered only after the
                                      entry has reached its slice and the
                                      read is taken after that answer
19    Table write followed at once    Both accepted while no event is
      by a write of 1 to RUN_CONTROL  outstanding. Every event of the run is
                                      filtered with the new entry, which has
                                      reached its slice before the write is
                                      answered
20    Table write while run enable    Refused (status 0x03) with the entry as
      is set or any event is          data. The entry is unchanged in the
      outstanding                     slices and the master copy, and the
                                      events in flight are filtered with it
21    Table read or write, or any     Core down (status 0x02), data 0,
      other core register command,    nothing changed
      while the table is cleared
      after a core reset
22    First command after the         Answered normally once the bridge sees
      clearing ends                   the end of the clearing. A table read
                                      returns 0 and a table write is taken
23    Read or write of an address of  Bad address (status 0x01), data 0,
      the table block that is not an  nothing changed, also during a run or
      entry, or of 0x1010 to 0x1012   with events outstanding
24    Core reset while the DAQ port   The packets of the fragment sent before
      sends a packet of a fragment    arrive whole, the rest of the packet
                                      goes out with TX_ER, the later packets
                                      are lost with the DAQ buffer and the
                                      next packet is sequence number 0 of the
                                      next run
25    System reset while the DAQ      The frame still on the wire is cut
      port reads the next packet's    short. The packet whose head was read
      head                            is lost with the DAQ buffer, and the
                                      first packet after the reset is whole,
                                      numbered past the lost packets
26    Configuration message and       The message already on the lane
      event message on one output     finishes first. A configuration
                                      message starts only when no event
                                      message waits to open
27    Configuration message received  Stored and compared. It never enters
      during a run, between event     the event order and no event is
      messages                        affected
28    OFFSET_RANGE or OFFSET_STATUS   Order free: the value before or after
      read in the cycle of an         the update
      update
29    Monitor clear (GROUP_RESET bit  The clear wins and the update is lost
      5) in the cycle of an update
30    CFG write while a               The message keeps the values sampled
      configuration message is on     when it opened, and the next one
      the lane                        carries the new values. The receive
                                      compare uses the own settings of the
                                      current cycle
31    Neighbor lane unlock during a   The stored configuration message is
      run with a difference latched   kept, and the latched state stays
                                      until run enable is cleared
32    Scan start and a write of 1 to  Never in one core cycle, because the
      RUN_CONTROL, in one request or  register unit executes one command at a
      in two                          time. The first executed is taken and
                                      the second refused (status 0x03)
33    Write of 1 to TEST_CONTROL and  As row 32
      a write of 1 to RUN_CONTROL
34    Scan start while a scan runs,   Refused (status 0x03), the running scan
      on the same lane or another     goes on unchanged
35    Scan start on a frame lane      Refused (status 0x03), SCAN_STATUS and
      whose group is in reset or      the table unchanged
      whose forwarded clock has
      stopped
36    Scan start and GROUP_RESET of   Executed in order. A reset first holds
      the lane's group in one         the group in reset and the start is
      request                         refused. A start first is taken and the
                                      reset then cuts the scan (cause 2)
37    Abort write and the end of the  Order free. If the last tap's entry is
      scan                            stored before the abort executes, the
                                      scan reads done and the abort changes
                                      nothing. Otherwise, also in the same
                                      cycle, the scan is cut (cause 1) and
                                      the last tap reads 0xFFFF. Either way
                                      the lane is trained again
38    SCAN_TABLE or SCAN_STATUS read  Order free: the entry and the tap
      in the cycle that an entry is   before or after the store, each 16-bit
      stored                          entry whole
39    CODE_ERRORS or                  Order free as in row 15. A frame lane's
      DISPARITY_ERRORS read while     count holds the errors taken at the
      the lane counts errors          counter's last visit, up to 157 core
                                      cycles before the answer, and later
                                      errors show in a later read
40    TRAIN_RECORD read while a       Order free: the old or the new record,
      training ends                   never fields of both
41    TEST_LATCH write in the cycle   The latch takes the counts before the
      of a test message count update  update, which shows at the next latch
42    TEST_COUNTS read after a        The values of the last latch write,
      counter clear (GROUP_RESET bit  which the clear does not change. A
      4)                              latch write after the clear takes the
                                      counts since the clear
43    Test mode set while an event,   The message on the lane finishes with
      configuration or test message   its idle word, and the next kind starts
      is on an output, or cleared     after it. No event message waits,
      while a test message is on it   because none is outstanding while the
                                      test mode can be set
44    Counter clear (GROUP_RESET bit  The message is counted after the clear,
      4) in the cycle of a test       as if it had ended a cycle later. A
      message count update            TEST_LATCH write in that cycle takes
                                      the counts before the clear
====  ==============================  ========================================

9 Ports Around Resets
=====================

No port accepts a transfer while the logic behind it is in reset. The effect
of each domain's reset on the others is given in the ardeer-srp Clocks and
Resets document, section 3. What a port does during a reset and in the first
cycle after it is listed below.

================  ============================  ==============================
Reset             During the reset              First access after it ends
================  ============================  ==============================
Core              Register bridge answers core  Core registers answer normally
                  down, also while the          once the end of the clearing
                  threshold table is cleared    of the threshold table is seen
                  after the release. Strobes    in the system domain, core
                  ignored. Busy and             down before that (order free).
                  out-of-sync high. Neighbor    Accepts are ignored until a
                  lanes out carry no            resync. The frame lanes relock
                  characters                    before their frames count. The
                                                neighbor lanes out carry idles
                                                and configuration messages
Lane group        The group's six lanes         The first frame counted is the
                  unlocked, their frames        first one whose start word
                  dropped                       arrives after the release
System            Both Ethernet ports silent,   A request answered once the
                  PHYs held in reset, requests  PHY link is up after
                  lost                          phy_reset_n rises. The first
                                                DAQ packet is a whole packet
Ethernet receive  That port's received frames   The first frame whose preamble
                  lost, the frame in progress   starts after the release is
                  dropped                       received
================  ============================  ==============================
