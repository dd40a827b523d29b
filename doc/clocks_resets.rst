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
                                                          their lane FIFOs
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

3 Resets
========

Every domain has its own reset, asserted asynchronously and released
synchronously through two flip-flops in its own clock. Both sides of every
dual-clock FIFO are reset together: a reset of either side holds both sides in
reset, and each side is released in its own clock. While in reset a FIFO shows
full on its write side and empty on its read side, so no port accepts a
transfer while the logic behind it is in reset.

The core and system resets each reach several thousand flip-flops on both
sides of the die. nextpnr times a reset input like a data input, so both
resets leave their last flip-flop through a DCCA onto a global network, whose
delay is the same everywhere and well inside one clock period. The lane group
and receive resets stay local to their logic and use fabric routing.

What a reset of each domain alone does is listed below.

==========  ==================  ====================  ==========================
Reset       Asserted by         Resets                Effect on the other
                                                      domains
==========  ==================  ====================  ==========================
Core        Core PLL unlocked,  All core state, the   Frames in progress are
            machine clock       four lane groups      dropped and the frame
            stopped, or         (receivers and both   lanes retrain and relock
            RESET_CONTROL bit   sides of their lane   after the release. Packets
            0, held for a few   FIFOs), both sides    in the DAQ buffer are lost
            microseconds        of the DAQ buffer,    and a packet being sent is
                                core side of the      ended with a bad FCS. The
                                register bridge       bridge answers core down.
                                                      Neighbor boards see the
                                                      outgoing lanes unlocked.
                                                      After the release the core
                                                      waits for resync
Lane group  Forwarded clock     Capture, training,    The core sees six lanes
            stopped (seen from  alignment and         unlocked, so their
            the core domain)    decoding of the       undecided events become
            or GROUP_RESET bit  group's six lanes     missing. A lane counts a
            g                   and both sides of     frame only from a start
                                their lane FIFOs      word received after the
                                                      release. No other group is
                                                      affected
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

4 Crossings
===========

Every clock crossing is listed below with its synchronizer and the bound on
its routed delay. The bounds are read from the routed design, because the
place-and-route tool does not constrain paths between unrelated clocks. A
Gray-coded pointer bound keeps the bits of one pointer value within one code
step, and a held-data bound keeps the data settled before its synchronized
control level is seen.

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
13   Pins to core  accept, bc0, resync   None. Captured in core    Section 5.1
                                         cycle BX_PHASE under the
                                         budget of section 5.1
14   Core PLL 40   bx_ref                None. Same PLL, fixed     Setup and
     MHz to core                         phase. Captured one core  hold met
                                         cycle after it changes    within 8.33
                                                                   ns
===  ============  ====================  ========================  =============

The 240 Mb/s lanes are mesochronous with the core clock and are not crossings.
Their phase is fixed and is taken up by delay training (section 5.5). Within
the system domain clk_sys90 meets clk_sys only at the rgmii_txc output cell.

5 I/O Timing Budgets
====================

Each external interface has a budget below. Figures marked assumed come from
outside the board and are not yet confirmed.

5.1 Trigger Strobes
-------------------

The strobes are synchronous to the machine clock and are captured without a
synchronizer. Core cycle 0 of a BX begins at the core clock edge aligned with
the rising edge of the machine clock, and BX_PHASE selects the edge, 0, 8.33
or 16.67 ns later, that samples them. The budget is derived below.

==========================  ==================================================
Figure                      Value
==========================  ==================================================
Strobe change at the pins   1 to 5 ns after the machine clock rising edge
                            (assumed)
Core edge error             +-0.7 ns from the machine clock edge at the pins,
                            PLL phase error and jitter (assumed until the
                            routed figure)
BX_PHASE 1 (reset value)    Setup 8.33 - 5 - 0.7 = 2.63 ns, hold 25 + 1 - 8.33
                            - 0.7 = 16.97 ns
BX_PHASE 2                  Setup 16.67 - 5 - 0.7 = 10.97 ns, hold 25 + 1 -
                            16.67 - 0.7 = 8.63 ns
BX_PHASE 0                  Samples the previous BX with a hold margin of 1 -
                            0.7 = 0.3 ns, not used
==========================  ==================================================

The capture flip-flops are fabric flip-flops, because nextpnr packs no plain
input register into the input cells. Their routed input delay less the clock
insertion delay must fit in the setup margin of the phase in use. If it does
not fit in 2.63 ns, runs use BX_PHASE 2.

5.2 RGMII Receive
-----------------

The PHY runs in its delay mode and adds about 2 ns to its receive clock
(assumed), so the data at the pins is valid at least 1.0 ns before and 1.0 ns
after each rgmii_rxc edge (assumed). The data is captured by IDDRX1F on the
receive clock, which enters on a PCLK pin. The input cell's setup and hold and
the skew between the clock and data insertion delays, taken from the routed
design, must fit within these 1.0 ns windows.

5.3 RGMII Transmit
------------------

The data and control outputs come from ODDRX1F on clk_sys and rgmii_txc from
ODDRX1F on clk_sys90, so the clock edges at the pins lie 2.0 ns (a quarter of
8.0 ns) after the data transitions. The PHY adds no delay of its own to the
transmit clock and needs 1.0 ns of setup and 1.0 ns of hold (assumed). With an
output skew of at most 0.4 ns between the pins of one bank (assumed), each
margin is 2.0 - 0.4 - 1.0 = 0.6 ns.

5.4 Frame Lanes
---------------

A frame lane has a unit interval of 1.67 ns and is captured by IDDRX2F on its
group's 300 MHz edge clock, four bits per divided clock cycle. Each lane has
its own DELAYF of 128 taps of 25 ps (3.2 ns), trained on idles to the centre
of the error-free window, which always lies within one unit interval. The skew
between a lane and its forwarded clock is within +-1 ns (assumed). Skew beyond
one unit interval is taken up by the comma alignment and the word assembly.
Skew between lanes does not matter, because every lane aligns on its own
commas and every frame is complete on its own lane. Drift between the groups'
clocks and the core clock is taken up by the lane FIFOs.

5.5 Tower-Flag and Neighbor Lanes
---------------------------------

These lanes have a unit interval of 4.17 ns and are captured by IDDRX1F, two
samples per core cycle. Every board derives its clocks from the same machine
clock, so the phase of each lane is fixed (assumed). The DELAYF range of 3.2
ns covers more than half a unit interval (2.08 ns), so training on idles at
lock always reaches the centre of the eye, and the comma alignment picks which
sample starts a character. The delay is held while the lane is locked and
trained again at relock. The outgoing lanes leave through ODDRX1F on the core
clock.
