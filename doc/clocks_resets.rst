.. ===========================================================================
.. clocks_resets.rst : clock domains, resets and crossings
.. ===========================================================================

================================
  ardeer-srp Clocks and Resets
================================

1 Clock Domains
===============

The board has eight clock domains. The core and the lane groups carry the
event path, the system and Ethernet receive domains carry the two Ethernet
ports. They are listed below.

============  ============  =========  =================  ======================
Domain        Clock         Frequency  Source             Contents
============  ============  =========  =================  ======================
Core          clk_core      120 MHz    Lower-left PLL     core_ctrl,
                                       from machine_clk   flag_exchange with its
                                       (40 MHz,           240 Mb/s lanes,
                                       LLC_GPLL0T_IN)     readout_core, read
                                                          side of the lane
                                                          FIFOs, write side of
                                                          the DAQ buffer, core
                                                          side of the register
                                                          bridge
Group 0 to 3  edge,         300 MHz,   frame_clk[g] on a  Capture, delay
              divided       150 MHz    PCLK pin,          training, gearing,
                                       ECLKSYNCB, then    alignment, decoding
                                       CLKDIVF by 2       and CRC of six frame
                                                          lanes, write side of
                                                          their lane FIFOs,
                                                          their error counts,
                                                          training records and
                                                          scan
System        clk_sys,      125 MHz    Upper-left PLL     MAC transmit, control
              clk_sys90                from osc_clk       protocol, system
                                       (ULC_GPLL1T_IN),   registers, register
                                       clk_sys90 a        bridge, read side of
                                       quarter period     the DAQ buffer and of
                                       later              the received-frame
                                                          FIFOs
Receive 0, 1  rgmii_rxc[p]  125 MHz    PHY receive clock  RGMII capture, MAC
                                       on PCLKT0_0 and    receive, write side of
                                       PCLKT1_0           the received-frame
                                                          FIFO
============  ============  =========  =================  ======================

The core PLL also gives a 40 MHz output, from which bx_ref is made. It toggles
once per BX in that output's domain, which is phase-locked to the machine
clock, so the core finds the BX boundary after any reset (ardeer-srp
Specification, section 4.1). The system clock does not come from the machine
clock, so that register access keeps working when the machine clock is absent.

2 Clock Generation
==================

Each PLL is an EHXPLLL with its VCO between 400 and 800 MHz and its phase
detector at 3.125 MHz or more. The core PLL runs from the machine clock on its
dedicated input in bank 6 and the system PLL from the oscillator on its
dedicated input in bank 0. A PLL that loses lock holds its domain in reset.

The device has four CLKDIVF, two per side, and the frame groups use all of
them. On each side one divider takes only edge clock 0 of its banks and the
other only edge clock 1. Groups 0 and 1 therefore use edge clocks 0 and 1 of
bank 6, and groups 2 and 3 edge clocks 0 and 1 of bank 3. The 240 Mb/s lanes
cannot have a divided clock of their own and run on IDDRX1F and ODDRX1F in the
core domain.

A port on a divided clock gets that clock or its phase at the boundary. The
divided clock of a lane group never leaves the lane_group instance, whose
outputs are all in the core domain. The BX, the core clock divided by three,
reaches core_ctrl as its phase, bx_ref. clk_sys90 clocks only the ODDRX1F that
drives rgmii_txc.

2.1 Edge Clock Start-up
-----------------------

Each lane group takes its forwarded clock through ECLKSYNCB onto an edge
clock, divides it by two in CLKDIVF and captures its lanes in IDDRX2F. The
divided clock leaves CLKDIVF through a DCCA inside the lane_group instance
onto a global network.

The 1:4 gearing of IDDRX2F hands each word to the divided clock on every
other edge clock edge, counted from its reset release, and CLKDIVF starts its
output on the first edge clock edge after its own release. Both counts agree
only if the two cells leave reset on the same edge clock edge. A release while
the edge clock runs can be seen one edge later by either cell, and the
gearing then hands its words over a whole edge clock period out of step with
the divided clock edge that samples them. lane_clock_start therefore runs the
start-up sequence that Lattice gives for these cells (ECP5 and ECP5-5G
High-Speed I/O Interface). It runs in the core domain, because the forwarded
clock may be absent. Its steps are listed below.

========  ==============  ===========  ===========  ===========
Step      ECLKSYNCB STOP  CLKDIVF RST  IDDRX2F RST  Group reset
========  ==============  ===========  ===========  ===========
Waiting   Low             Low          High         Asserted
Quiet     Low             Low          High         Asserted
Hold      Low             High         High         Asserted
Stopped   High            High         High         Asserted
Released  High            Low          Low          Asserted
Starting  Low             Low          Low          Asserted
Running   Low             Low          Low          Released
========  ==============  ===========  ===========  ===========

Waiting lasts until the clock monitor reports the forwarded clock. Each step
from Quiet to Starting lasts 8 core cycles (66.7 ns, 20 edge clock periods),
and the sequence takes 40 core cycles (333 ns). ECLKSYNCB takes STOP on the
edge clock, so the stop and the restart take effect within a few edge clock
periods, well inside one step. The resets are asserted asynchronously and
released only in the Released step, after the edge clock has been stopped for
a whole step, so no edge clock edge meets a release. After Starting the group
reset is released, and the lanes leave reset two divided clock cycles later.

The sequence runs whenever the clock monitor reports the forwarded clock:
after the core reset, after every stop and return of the forwarded clock, and
after every group reset request (GROUP_RESET bit g). A request that arrives
during the sequence runs it once more when it ends, so no reset changes in
the cycle in which STOP does. The group reset stays asserted until the
sequence has ended, so no lane FIFO accepts a transfer before then.

The clock monitor counts beats of the divided clock, and the edge clock
reaches only the I/O cells and the dividers, not the fabric. CLKDIVF is
therefore held in reset only inside the sequence and runs free while the
group waits for its clock, so the monitor sees the forwarded clock return even
while the group is held in reset. IDDRX2F stays in reset while the group
waits. While the sequence holds the divided clock (Hold to Starting), the
monitor's silence count is cleared, so the held clock is not taken for a lost
one. A clock lost during the sequence is seen 63 core cycles after it ends.

The sequence lengthens the start-up of a group by 40 core cycles. The lock
times measured in the lane unit testbench (seed 1), in core cycles from the
event to the lock of the group's lanes, are listed below. The lock time
depends on where the delay scan stands, so the difference lies between 20 and
64 core cycles.

======================  ================  =============
Event                   Without sequence  With sequence
======================  ================  =============
Core reset              2,242             2,262
Forwarded clock return  2,173             2,237
Group reset request     2,574             2,602
======================  ================  =============

In the top-level case silent_lane the first register poll that sees all 24
frame lanes locked comes at 28.15 us of simulated time with and without the
sequence.

3 Resets
========

Every domain has its own reset, asserted asynchronously and released
synchronously through two flip-flops in its own clock. Both sides of every
dual-clock FIFO are reset together: a reset of either side holds both sides in
reset, and each side is released in its own clock. While in reset a FIFO shows
full on its write side and empty on its read side, so no port accepts a
transfer while the logic behind it is in reset.

The core and system resets each reach several thousand flip-flops on both
sides of the die, and the group reset of a lane group some 2,800 flip-flops
of its six lanes. nextpnr times a reset input like a data input, so each of
these resets leaves its last flip-flop through a DCCA onto a global network,
whose delay is the same everywhere and well inside one clock period. The
group reset reaches the receivers, framers and decode logic of the group's
six frame lanes, the shared delay trainer, the write sides of the lane FIFOs
and the pulse crossings of the group. The receive resets of the 240 Mb/s
lanes stay local to their logic and use fabric routing. The gearing reset of
IDDRX2F comes from the start-up sequence in the core domain (section 2.1),
not from the group reset.

nextpnr puts exactly one clock net and one LSR net on all flip-flops of a logic
tile. Every flip-flop of a lane group's receivers, framers, decode logic and
trainer therefore takes the group reset, even where it is loaded before use,
and no start value or clear in the group goes through the LSR input as a
synchronous set or reset. A register on a net of its own would bind whole
tiles near the lanes to a few flip-flops. A group then has two reset nets on
its logic: the group reset, and one write-side reset of its lane FIFOs and
pulse crossings, into which synthesis merges their 18 equal synchronizers.
Four more reach only the first stages of reset synchronizers. All six lanes
share the group reset, so any logic tile of the group can take flip-flops of
any of its lanes.

What a reset of each domain alone does is listed below.

==========  ==================  ====================  ==========================
Reset       Asserted by         Resets                Effect on the other
                                                      domains
==========  ==================  ====================  ==========================
Core        Core PLL unlocked,  All core state, the   Frames in progress are
            machine clock       four lane groups      dropped and the frame
            stopped, or         (receivers and both   lanes retrain and relock
            RESET_CONTROL bit   sides of their lane   after the release. Packets
            0, held for a few   FIFOs), both sides    in the DAQ buffer are
            microseconds        of the DAQ buffer,    lost, and the rest of a
                                core side of the      packet being sent goes out
                                register bridge, and  with TX_ER set, so the DAQ
                                by a sweep after the  drops it. The bridge
                                release the           answers core down until
                                threshold table       the threshold table is
                                                      cleared. Neighbor boards
                                                      see the outgoing lanes
                                                      unlocked. After the
                                                      release the core waits
                                                      for resync
Lane group  Forwarded clock     Capture, training,    The core sees six lanes
            stopped (seen from  alignment and         unlocked, so their
            the core domain),   decoding of the       undecided events become
            GROUP_RESET bit g,  group's six lanes     missing. A lane counts a
            and until the       and both sides of     frame only from a start
            start-up sequence   their lane FIFOs      word received after the
            of section 2.1 has                        release. No other group is
            ended                                     affected
System      System PLL          Both MACs, control    The core keeps running.
            unlocked            protocol, system      Packets in the DAQ buffer
            (oscillator         registers, register   are lost, and the packet
            stopped)            bridge, both sides    being written is discarded
                                of the DAQ buffer     whole because the next
                                and of both           commit becomes a rollback,
                                received-frame        so the DAQ sees a sequence
                                FIFOs. phy_reset_n    gap and no partial packet.
                                goes low              A core register command in
                                                      flight completes in the
                                                      core and its answer is
                                                      dropped
Receive     PHY receive clock   That port's receiver  The frame in progress is
            stopped (seen from  and both sides of     dropped. The other port,
            the system domain)  its received-frame    the system and the core
                                FIFO                  are not affected
==========  ==================  ====================  ==========================

After a core reset the phase counter of the BX is set from bx_ref, never from
the timing of the release. The ports around each reset are specified in the
ardeer-srp Interface document, section 9.

The threshold table is held in distributed RAM and in two DP16KD, none of
which has a reset. After the core reset is released, the register unit
therefore writes 0 to all 768 indices of the table, one a core cycle, through
the bus that carries the table writes (ardeer-srp Specification, section
3.3). Its clearing output is a register that is set by the core reset and
falls once the last write of the sweep has reached the slices. The register
bridge takes clearing into the system domain through cdc_sync (crossing 16)
and answers core down while it is high, exactly as during the core reset.
The number of core cycles from the release to the fall of clearing is given
in the ardeer-srp Interface document, section 6.4. A group, system or receive
reset leaves the table and its master copy unchanged.

The configuration agreement and the strobe offset monitor of release 1.2 are
core-domain logic in flag_exchange, and their registers (OFFSET_LIMIT,
CONFIG_STATUS, OFFSET_STATUS, OFFSET_RANGE and core counters 40 to 44) are
core registers with no crossing of their own. What each reset and a resync
do to them is listed below.

==============  ======================  ======================  ===============
Reset or event  Configuration           Strobe offset monitor   OFFSET_LIMIT,
                agreement                                       counters 40 to
                                                                44
==============  ======================  ======================  ===============
Core            Stored messages, seen   Least and greatest      OFFSET_LIMIT
                and older bits and      empty (0x00007FFF,      to its reset
                latched states          0xFFFF8000), block in   value, counters
                cleared, CONFIG_STATUS  progress and late bits  to 0
                reads 0                 cleared
Lane group      Unchanged, the          Unchanged               Unchanged
                neighbor lanes are in
                the core domain
System          Unchanged, unreachable  Unchanged               Unchanged
                until the register
                bridge leaves reset
Receive         Unchanged               Unchanged               Unchanged
Resync          Unchanged, a latched    Unchanged               Unchanged
                state stays while run
                enable is set
==============  ======================  ======================  ===============

GROUP_RESET bit 5 clears the monitor as a core reset does, and bit 4 clears
counters 40 to 44 with the other core counters. A neighbor lane that loses
lock clears its stored configuration only while the core is not running (run
enable clear, or waiting for resync), and never its latched state
(ardeer-srp Specification, sections 2.7 and 2.8).

The link commissioning functions of release 1.3 (ardeer-srp Specification,
section 10) keep their registers in the core domain. A frame lane counts its
character errors, records its training and runs its scan in its group's
divided clock, and each value is copied into the core through crossings 17 to
20 below. The core side of crossings 17 to 19 is reset with the group reset
(rst_group, which the core domain forms), and the group side with its copy in
the divided clock, so both sides restart together. A group's scan is cut in
the core domain as soon as rst_group rises or the group's clock stops,
without waiting for the group. What each reset does to a scan and to the
commissioning registers is listed below.

==============  ========================  ======================  ============
Reset           Scan                      Records and counts      Test mode
==============  ========================  ======================  ============
Core            Lost, SCAN_STATUS idle,   Records, error          Cleared,
                every table entry 0xFFFF  counters and test       outputs carry
                                          message counts 0, the   no characters
                                          lanes trained again     during the
                                                                  reset
Lane group g    Scan of a lane of group   Records kept until the  Unchanged
                g cut, cause 2, measured  lanes end their next
                taps kept                 training, error
                                          counters kept, nothing
                                          counted in reset
System          Runs on, read again once  Unchanged               Unchanged,
                the bridge answers                                test messages
                                                                  go on
Receive         Unchanged                 Unchanged               Unchanged
==============  ========================  ======================  ============

4 Crossings
===========

Every clock crossing is listed below with its synchronizer and the bound on
its routed delay. The bounds are read from the routed design, because the
place-and-route tool does not constrain paths between unrelated clocks. A
Gray-coded pointer bound keeps the bits of one pointer value within one code
step, and a held-data bound keeps the data settled before its synchronized
control level is seen.

The lane FIFOs, the DAQ buffer and the received-frame FIFOs move their visible
write pointer by a whole frame or packet at a commit, so several Gray bits
change at once and a read-domain sample can mix the old and the new value for
one cycle. This is safe because the reader uses only the empty flag and pops
at most one entry a cycle, and every entry below the new pointer is already
committed. The read pointer is at most the old write pointer, so the one
entry popped on a mixed sample is a committed one, and the next sample holds
the new value.

===  ============  ====================  ========================  =============
No.  From, to      Signals               Synchronizer              Bound
===  ============  ====================  ========================  =============
1    Group to      Lane FIFO entries     cdc_fifo 1,024 x 18 with  Pointer bits
     core (24)                           commit, Gray pointers     below 6.67 ns
                                         through cdc_sync
2    Group to      lane_locked (24),     cdc_sync, levels. Clock   Below 8.33 ns
     core          clock_running (4)     running comes from a
                                         watchdog in the core
                                         domain on a toggle of
                                         the divided clock
3    Group to      frame_good_pulse,     cdc_pulse. Two messages   Below 8.33 ns
     core          frame_bad_pulse (24   are at least 2 words (67
                   each)                 ns, 8 core cycles) apart
4    Group         Delay settings        None. DELAYF is
                                         controlled and its tap
                                         held in the group's
                                         divided clock
5    Core to       group_reset_request,  Asynchronous assertion,   Below 6.67 ns
     group         core reset of the     release through
                   lane FIFOs            reset_sync in the
                                         divided clock
6    Core to       DAQ packet buffer     cdc_fifo 4,096 x 18 with  Pointer bits
     system                              commit, Gray pointers     below 8.00 ns
7    Receive to    Received frames       cdc_fifo with commit on   Pointer bits
     system (2)                          a good FCS, Gray          below 8.00 ns
                                         pointers
8    System to     Bridge request:       Held still while          Held data
     core          address, write, data  request_level is up,      below 16.7 ns
                                         request_level through
                                         cdc_sync
9    Core to       Bridge answer:        Held still while          Held data
     system        status, data          answer_level is up,       below 16.0 ns
                                         answer_level through
                                         cdc_sync
10   System to     core_reset_request    Stretched pulse into the  Below 8.33 ns
     core          (RESET_CONTROL bit    core reset, asynchronous
                   0)                    assertion
11   System to     Receive reset when    Asynchronous assertion,   Below 8.00 ns
     receive       the PHY clock stops   release through
                                         reset_sync in the
                                         receive clock
12   Core, clocks  rst_core and clock    cdc_sync, levels, and     Below 8.00 ns
     to system     running of the core,  clock-running watchdogs
                   pll_locked,           in the system domain
                   group_running,
                   machine_running,
                   receive clocks
                   running
13   Pins to core  accept, bc0, resync   None. Captured by the     Section 5.1
                                         input register of each
                                         strobe's I/O cell on the
                                         core edge that starts
                                         cycle BX_PHASE
14   Core PLL 40   bx_ref                None. Same PLL, fixed     Setup and
     MHz to core                         phase. Captured one core  hold met
                                         cycle after it changes    within 8.33
                                                                   ns
15   Core to       ECLKSYNCB STOP,       None. ECLKSYNCB takes     Below 8.33 ns
     group edge    CLKDIVF RST, IDDRX2F  STOP on the edge clock.   (a step is
     clock cells   RST (6 per group)     The resets are asserted   66.7 ns)
                                         asynchronously and
                                         released only while the
                                         edge clock is stopped
                                         (section 2.1)
16   Core to       clearing of the       cdc_sync, level. Set by   Below 8.00 ns
     system        threshold table       the core reset, so it
                                         is high throughout the
                                         reset and the sweep
17   Group to      Character error       8-bit Gray counts         Count bits
     core (48)     counts, code and      through cdc_sync, taken   below 6.67 ns
                   disparity of each     by the counter scan as
                   frame lane            differences
18   Group to      Training record of    Held from the end of one  Held data
     core (24)     each frame lane       training to the end of    below 16.7 ns
                   (tap, points, found)  the next, a toggle
                                         through cdc_sync
19   Group to      Scan result: tap,     Held until the next       Held data
     core (4)      16-bit count, no      result, at least 18       below 16.7 ns
                   comma                 divided clock cycles
                                         later, a toggle through
                                         cdc_sync
20   Core to       Scan request: lane    Held still while          Held data
     group (4)     of the group, k       request_level is up,      below 13.3 ns
                                         request_level through
                                         cdc_sync in the divided
                                         clock. Its fall aborts
===  ============  ====================  ========================  =============

A Gray count of crossing 17 changes at most once a character, 2.5 divided
clock cycles (16.7 ns), so bits within one divided clock period of each other
keep the value that the scan takes within one code step. The results and
records of crossings 18 and 19 are written in the divided clock cycle before
their toggle, and the core copies them two core edges after it sees the
toggle, as the bridge does with its request (crossing 8). The request of
crossing 20 is written in the core cycle before its level rises and held while
the level is up, and the group takes it two divided clock edges after it sees
the level. The core stores a scan result only once the request level has
been up for 15 core cycles. A result that was crossing when a scan was
aborted can arrive up to about 10 core cycles after the level falls, and so
inside a new scan of the same group started at once, while the first result
of any scan comes after the 16 settling cycles of its first tap. The 240 Mb/s lanes count, record and scan in the core
domain and need no crossing.

The 240 Mb/s lanes are mesochronous with the core clock and are not crossings.
Their phase is fixed and is taken up by delay training (section 5.5). Within
the system domain clk_sys90 meets clk_sys only at the rgmii_txc output cell.

Row 15 is bounded by one core cycle, far shorter than the 66.7 ns of each
step of the start-up sequence. The IDDRX2F reset is captured in the input
cells, which are named after their pads, so its line in the crossing list
matches the net. nextpnr reports STOP and the CLKDIVF reset with an
asynchronous capture. With the group placed alone out of context on seeds 1
to 4 (commit 71aae3f), the routed delays were 1.96 to 2.08 ns to the IDDRX2F
resets, 0.84 to 1.12 ns to the CLKDIVF reset and 1.10 to 1.20 ns to STOP.

5 I/O Timing Budgets
====================

Every pin of the LPF has a budget in flow/io_budget.txt, and make pnr checks
each one on every seed with scripts/io_budget.py. The script follows each
input from its pad to the register that captures it and each output from the
register that launches it to its pad, through the routed delays of the SDF,
and traces the clock of that register back to its clock pin. A pin with no
path in the SDF, a table or SDF line that cannot be read, or a missed budget
fails the check.

nextpnr writes no delay for the pad buffers, DELAYF, the edge clock cells or
the PLLs, and gives the primary clock networks zero delay. The script then
takes the figure of the budget table below, never a zero. The pad buffer, I/O
register and output DDR figures come from the Trellis speed 8 timing
database, which nextpnr leaves out of its SDF. Where nextpnr writes a setup
for an I/O cell input (one placeholder figure, 0.100 ns, for every cell), the
larger of it and the table figure is used. Every figure in the table below
is assumed.

=====================  ==============  ======================================
Cell                   Delay (ns)      Source
=====================  ==============  ======================================
LVDS input buffer      0.437           Trellis database
LVCMOS25 input buffer  0.826 to 0.876  Trellis database
LVCMOS33 input buffer  0.921 to 0.970  Trellis database
LVDS output buffer     0.957 to 0.959  Trellis database
LVCMOS25 output        1.736 to 1.766  Trellis database
LVCMOS33 output        1.819 to 2.193  Trellis database
ODDRX1F clock to out   0.739 to 0.743  Trellis database
IDDRX2F setup, hold    0.284, 0.098    Trellis database
IDDRX1F setup, hold    0.305, 0.197    Trellis database
Input register         0.317, 0.258    Trellis database
Primary clock network  1.000 to 1.500  Not in the SDF or the database
DELAYF at tap 0        0 to 0.100      Not in the SDF or the database
DELAYF or DELAYG tap   0.020 to 0.030  Not in the SDF or the database
ECLKSYNCB, edge tree   0 to 0.100,     Not in the SDF or the database
                       0 to 0.200
Core PLL               -0.700 to       Phase error and jitter against the
                       +0.700          machine clock
System PLL             -0.100 to       Phase error and jitter
                       +0.100
=====================  ==============  ======================================

When two paths are compared, a delay that lies on both (the same routed arc,
PLL, network kind or pad type) is taken as equal on both and cancels. Each
PLL places its output edge ahead of its input edge by the routed delay of
its feedback, which nextpnr routes from CLKOP to CLKFB in the fabric
(0.66 to 0.70 ns for the core PLL), so the primary network delay is not
compensated.

The figures quoted below come from run s2d of the closure record
(runs/2026-12-22-closure), commit b565323, seed 3, and seed 2 where it
differs. All 78 pin directions meet their budgets on the four seeds of that
run. Seed 2 differs from seed 3 only in the MDIO and throttle figures, by
less than 0.2 ns, and sections 5.6 and 5.7 give both. The worst margins of
seed 3 are summarized below.

================  =====  =====================  ===========  ================
Interface         Pins   Capture or launch      Worst        Result
                                                margin (ns)
================  =====  =====================  ===========  ================
Trigger strobes   3      I/O cell register      2.134        Met
RGMII receive     10     IDDRX1F and DELAYG     0.195        Met
RGMII transmit    10     ODDRX1F                0.600        Met
Frame lanes       24     IDDRX2F and DELAYF     0.196        Met
240 Mb/s in       5      IDDRX1F and DELAYF     0.411        Met
240 Mb/s out      4      ODDRX1F                0.494        Met
MDIO write        2      Fabric flip-flop       236.627      Met
MDIO read         2      Fabric flip-flop       20.460       Met
Throttle lines    4      Fabric flip-flop       22.634       Met
Clocks, resets    10     Clock cells, fabric    -            Path found
================  =====  =====================  ===========  ================

5.1 Trigger Strobes
-------------------

The strobes are synchronous to the machine clock and are captured without a
synchronizer. Core cycle 0 of a BX begins at the core clock edge aligned with
the rising edge of the machine clock, and BX_PHASE selects the edge, 0, 8.33
or 16.67 ns later, that captures them. A strobe changes 1 to 5 ns after the
machine clock rising edge at the pins (assumed), so at BX_PHASE 1 it is valid
8.33 - 5 = 3.33 ns before the capture edge and 25 + 1 - 8.33 = 17.67 ns
after it. The setup margin is 3.33 ns less the data delay from the pin less
the setup, plus the clock delay from the machine clock pin, less 0.30 ns of
network skew (assumed). The hold margin is formed the same way from 17.67 ns.

Each strobe is captured by the input register of its own I/O cell (IOLOGIC
in the IREG mode, syn_useioff) on the core clock, so the delay from the pin to
the register is fixed by the cell and does not depend on placement. The
register has no reset. A second register in the fabric takes its output one
core cycle later, carries the core reset and feeds the strobe logic, which
samples it in core cycle BX_PHASE + 1. The capture edge is therefore still the
one BX_PHASE selects. The path from the input register (0.364 ns from clock
to output in the Trellis database, 0.500 ns in the SDF) to the fabric
register is a core-clock path that nextpnr times.

The data delay is at most 0.970 + 0.05 = 1.020 ns, the LVCMOS33 input buffer
of the table above and the fixed wire from the input cell to its IOLOGIC. The
setup margin at BX_PHASE 1 is therefore 3.333 - 1.020 - 0.317 - 0.30 =
1.696 ns plus the clock delay from the machine clock pin to the input
register. That clock delay holds the core PLL's phase error and the primary
network, which are not in the SDF and are taken from the table. The margin
stays positive unless the core clock reaches the input register more than
1.696 ns before the machine clock edge reaches its pin. The hold requirement
of 0.258 ns is far inside the hold margin formed from 17.67 ns. BX_PHASE 1
therefore stays the reset value.

In run s2d the strobes are captured by the input registers of their I/O
cells at the bank 4 pins (accept and bc0 at X107/Y95, resync at X110/Y95),
on every seed. The data delay is 0.971 to 1.020 ns, and the core clock edge
reaches the input register 0.438 to 2.377 ns after the machine clock edge
reaches its pin. The setup margin at BX_PHASE 1 is 1.696 + 0.438 = 2.134 ns
and the hold margin 17.667 + 0.971 - 2.377 - 0.258 - 0.30 = 15.703 ns on all
three strobes. At BX_PHASE 2 the capture edge lies 8.333 ns later, which
leaves 10.468 ns of setup and 7.369 ns of hold. The fabric registers that
take the strobes one cycle later lie 1.4 to 3.3 ns of routing from the input
registers (seed 3). The script names the capture it finds, fabric flip-flop
or I/O cell register, and checks either.

5.2 RGMII Receive
-----------------

The PHY runs in its delay mode, so the data at the pins is valid at least
1.0 ns before and 1.0 ns after each rgmii_rxc edge (assumed). The data is
captured by IDDRX1F on the receive clock, which enters on a PCLK pin and
reaches the I/O cells over a primary clock network. Each data and control
input passes a DELAYG of 50 fixed taps on its way to the IDDRX1F, which
makes up for the network delay of the clock.

The pad buffers of data and clock are of one kind and cancel. Behind its pad
buffer the data takes 0.05 ns to its I/O cell, 0.10 ns from the INDD output
back to the DI input, 0 to 0.10 ns in the delay cell at tap 0 and 1.00 to
1.50 ns in 50 taps of 20 to 30 ps, 1.15 to 1.75 ns in all. The clock takes
0.25 ns to its DCCA and 1.00 to 1.50 ns over the network, 1.25 to 1.75 ns in
all. The data therefore reaches the IDDRX1F between 0.60 ns before and
0.50 ns after the clock. The setup margin is 1.0 - 0.50 - 0.305 = 0.195 ns
and the hold margin 1.0 - 0.60 - 0.197 = 0.203 ns on all ten pins of both
ports, on every seed of run s2d. Both margins rest on the assumed network
delay and tap, which no figure of the routed design confirms. The
SCLK_CENTERED mode of the delay cell (39 taps) would give 0.525 ns of setup
and -0.017 ns of hold on the same figures.

5.3 RGMII Transmit
------------------

The data and control outputs come from ODDRX1F on clk_sys and rgmii_txc from
ODDRX1F on clk_sys90, so the clock edges at the pins lie 2.0 ns (a quarter of
8.0 ns) after the data transitions. The PHY adds no delay of its own to the
transmit clock and needs 1.0 ns of setup and 1.0 ns of hold (assumed). Every
pin of a port runs through the same kinds of cell and a 0.100 ns arc from
its I/O cell to its pad, so the routed skew between data and clock is zero.
With an output skew of 0.4 ns between the pins of one bank and the board
(assumed), each margin is 2.0 - 0.4 - 1.0 = 0.6 ns.

5.4 Frame Lanes
---------------

A frame lane has a unit interval of 1.667 ns and is captured by IDDRX2F on
its group's 300 MHz edge clock, four bits per divided clock cycle. The
forwarded clock reaches the I/O cells through ECLKSYNCB and the edge clock
tree of its bank (0.25 ns of SDF routing to ECLKSYNCB and 0.10 ns to the
tree, the cells themselves assumed). Each lane has its own DELAYF of 128 taps
of 25 ps (3.2 ns, assumed), trained on idles to the centre of the error-free
window. The skew between a lane and its forwarded clock is within +-1 ns at
the pins (assumed), and inside the device the data reaches its I/O cell 0.10
to 0.50 ns before the clock, so the delay to be trained lies anywhere in one
unit interval.
The DELAYF range exceeds the unit interval, so training always reaches the
centre to within half a tap.

With a data eye of 1.0 ns at the pins (60 % of the unit interval, assumed),
the IDDRX2F setup and hold of 0.284 and 0.098 ns, half a tap and a phase
change of 0.10 ns after training (assumed), the sample lies
(1.0 - 0.284 - 0.098) / 2 - 0.0125 - 0.10 = 0.196 ns inside the eye on every
lane. Skew beyond one unit interval is taken up by the comma alignment and
the word assembly. Skew between lanes does not matter, because every lane
aligns on its own commas and every frame is complete on its own lane. Drift
between the groups' clocks and the core clock is taken up by the lane FIFOs.

5.5 Tower-Flag and Neighbor Lanes
---------------------------------

These lanes have a unit interval of 4.167 ns and are captured by IDDRX1F on
the core clock, two samples per core cycle. Every board derives its clocks
from the same machine clock, so the phase of each lane is fixed (assumed) but
unknown. The DELAYF range of 3.2 ns covers all but 0.97 ns of a unit
interval, so training at lock places the sample at most 0.48 ns from the
centre of the eye, and the comma alignment picks which sample starts a
character. With a data eye of 2.917 ns (70 %, assumed), the IDDRX1F setup and
hold of 0.305 and 0.197 ns, half a tap and a phase change after training of
0.30 ns (assumed, PLL jitter of both boards), the sample lies 0.411 ns inside
the eye. The delay is held while the lane is locked and trained again at
relock.

The outgoing lanes leave through ODDRX1F on the core clock. The far receiver
trains on them, so only a change of the output phase after training counts.
The output path from the I/O cell to the pin varies by 0.006 ns over the
routed and table figures, against 0.50 ns that the far receiver takes
(assumed).

5.6 MDIO
--------

MDC runs at clk_sys / 64 (1.95 MHz, a period of 512 ns). The master changes
MDIO one clk_sys cycle after MDC falls, 248 ns before the next rising edge,
and the next change comes 264 ns after that edge. Both MDC and MDIO leave
from fabric flip-flops. The PHY needs 10 ns of setup and 10 ns of hold
(IEEE 802.3, clause 22). The routed skew between MDIO and MDC lies within
-0.70 and +0.97 ns (seed 2, -0.47 and +1.15 ns), so the write margins are at
least 236.627 ns (seed 2, 236.452 ns).

On a read the PHY drives MDIO 0 to 300 ns after MDC rises (clause 22). The
pin is sampled through a two-stage synchronizer, in effect 16 ns before the
next MDC rising edge, 496 ns after the previous one. With the MDC output and
the MDIO input path together at 4.691 to 6.254 ns (seed 2, 4.857 to
6.084 ns), the read margins are at least 189.746 ns of setup and 20.460 ns of
hold (seed 2, 189.916 and 20.626 ns).

5.7 Throttle Lines
------------------

The throttle lines are levels from registers of core_ctrl on the core clock,
placed near the centre of the die (X 66 to 72, Y 38 to 48) and 4.3 to 5.7 ns
of routing from their pins in bank 4 (seed 2, 3.8 to 5.8 ns). Under the
assumed trigger rules and the assumed reaction to busy of at most 240 BX
(Specification, section 6.4), the densest legal burst after the accept that
raises busy at BX 0 ends at 240 BX, and the next legal accept comes at
243 BX. Busy therefore must reach its pin
within 3 BX (75 ns) of the machine clock edge that starts the BX of that
accept. The accept is captured at most 16.667 ns after that edge (BX_PHASE 2),
the throttle register changes three core cycles (25.0 ns) later, and the
register-to-pin delay from the machine clock edge is at most 10.699 ns
(seed 2, 10.727 ns). The margin is at least 75 - 16.667 - 25.0 - 10.699 =
22.634 ns on every line (seed 2, 22.606 ns). The same budget is applied to
warning, out-of-sync and error. Busy reaches its pin 25.0 ns plus up to
10.427 ns after the capture edge (seed 2, 9.588 ns), which is more than one
BX but within the 3 BX that the slot count needs (Specification, section
6.4).

5.8 Clock Inputs and PHY Resets
-------------------------------

The check finds the clock cell that each clock pin drives (the two PLLs,
ECLKSYNCB for the forwarded clocks and a DCCA for each receive clock) and
reports its delay. phy_reset_n is a level held for many cycles and has no
budget, but it must have a routed path.
