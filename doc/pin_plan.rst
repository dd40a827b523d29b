.. ===========================================================================
.. pin_plan.rst : frozen pin and bank plan
.. ===========================================================================

=================================
ardeer-srp Pin and Bank Plan
=================================

1 Banks
=======

The board uses the LFE5U-85F in the CABGA554 package. True LVDS pairs exist
only in banks 2, 3, 6 and 7 on the left and right sides, and LVDS outputs
need the A/B pairs of those banks. All four sides are used as listed in the
following table.

====  ============  =====  ====================================================  =====
Bank  Side          VCCIO  Contents                                              Pairs
====  ============  =====  ====================================================  =====
6     lower left    2.5 V  Frame groups 0 and 1 (lanes 0 to 11), machine clock,   18
                           tower-flag lane, west in and out
7     upper left    2.5 V  North in and out                                       2
3     lower right   2.5 V  Frame groups 2 and 3 (lanes 12 to 23), south in and    16
                           out
2     upper right   2.5 V  East in and out                                        2
0     top left      2.5 V  RGMII DAQ port, MDIO, 125 MHz oscillator
1     top right     2.5 V  RGMII control port, MDIO
4     bottom right  3.3 V  Accept, BC0 and resync in, four throttle lines out
====  ============  =====  ====================================================  =====

The 38 pairs are the 24 frame lanes, 4 forwarded clocks, the tower-flag lane,
4 neighbor lanes in, 4 out and the machine clock. The left half of the tile
(units 0 to 11) enters on the left side and the right half on the right.

2 Clock Inputs
==============

Every clock input sits on a pin that reaches its clock resource without
fabric routing, as listed below.

==============  ====  ==============  =========  =======================================
Clock           Pin   Function        Frequency  Resource
==============  ====  ==============  =========  =======================================
machine_clk     W2    LLC_GPLL0T_IN   40 MHz     Lower-left PLL, core clock
osc_clk         A2    ULC_GPLL1T_IN   125 MHz    Upper-left PLL, system clock
frame_clk[0]    H2    PCLKT6_0        300 MHz    Bank 6 edge clock, left CLKDIVF
frame_clk[1]    H3    PCLKT6_1        300 MHz    Bank 6 edge clock, left CLKDIVF
frame_clk[2]    H25   PCLKT3_0        300 MHz    Bank 3 edge clock, right CLKDIVF
frame_clk[3]    H24   PCLKT3_1        300 MHz    Bank 3 edge clock, right CLKDIVF
rgmii_rxc[0]    A12   PCLKT0_0        125 MHz    Primary clock, DAQ port receive
rgmii_rxc[1]    D13   PCLKT1_0        125 MHz    Primary clock, control port receive
==============  ====  ==============  =========  =======================================

The device has four CLKDIVF, two on each side, and each takes only one edge
clock index. Both frame groups of a side therefore share the lower bank of
that side, so that one group is promoted to edge clock 0 and the other to
edge clock 1 of the same bank. A trial place and route with one group in
each bank of a side, as first planned, promoted both groups to edge clock 0
and failed to route the second one to its divider (design review R7). The
edge clock bridge of the left side can move a group to index 1, but the
bridge of the right side reaches only index 0, so the bridge does not solve
the right side.

3 Pins
======

The pin table below is generated from the LPF. Every LVDS port names its
true pin, and the complement is the pair partner shown.

.. include:: pin_table.inc

4 Check and Freeze
==================

scripts/check_pins.py compares the LPF with the Trellis I/O database and with
the ports of the synthesized top level. It checks that every port bit has a
site and an I/O standard, that every site is bonded in the package and used
once (pair partners included), that each standard matches its bank's VCCIO,
that LVDS sits on the true pin of a pair in banks 2, 3, 6 or 7 and LVDS
outputs on A/B pairs, that every clock input is on its required pin function
with the frequency above, and that each frame lane shares its group clock's
bank. It runs in CI and fails on the eleven broken copies of the plan in its
test.

The plan was frozen when it first landed. From then on no pin, bank voltage
or clock input moves.

5 Floorplan
===========

The pre-place script flow/floorplan.py places the block RAMs of each frame
group (its six lane FIFOs) in the block RAM rows beside the group's pins:
columns 0 to 40 for groups 0 and 1 and 86 to 126 for groups 2 and 3, rows 40
to 95, where the lanes enter at rows 47 to 77. The rest of the design is
placed freely. Regions on logic cells, such as one half of the die for each
half of the tile, stalled the static placer's final legalisation once
flip-flop use passed 70 %, and without any region the frame groups spread
so far that their divided clocks missed (runs/2026-12-21-full-size-routing).
The global clock and reset buffers, PLLs and edge clock cells sit on fixed
sites chosen by nextpnr from the pins.
