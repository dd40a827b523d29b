# Release 1.3 placement trials

## Run 1: integration at 9676004, static placer, seeds 4, 1, 2 and 3

`make pnr` on the first integration of release 1.3 (link commissioning)
synthesized the image to 53,157 LUT4, 5,520 CCU2C, 913 TRELLIS_DPR16X4 and
63,602 flip-flops. Packed, it takes 87 % of the logic cells and 76 % of the
flip-flops:

```
Info:           TRELLIS_FF:   63599/  83640    76%
Info:         TRELLIS_COMB:   72941/  83640    87%
Info: Strict legalising 86781 cells...
```

All four seeds reached the static placer's strict legalisation within five
minutes and were still in it 50 minutes later, when the run was stopped.
Release 1.2 placed 62,830 logic cells (75.1 %) and 55,784 flip-flops with
the same flow, and its notes record a stall of this step on some seeds at
71 % flip-flop use.

## Run 2: the same netlist, analytic placer, seeds 1 and 2

nextpnr's heap placer was tried on the same netlist to see whether the stall
belongs to the static placer. Seed 2 stopped with

```
ERROR: Unable to find legal placement for cell 'u_readout_core.g_unit[12].u_slice.u_filter.high4_TRELLIS_FF_Q_9' of type 'TRELLIS_FF' after 227671856 attempts
```

and seed 1 made no progress in its main placement for 30 minutes and was
stopped. Both placers therefore fail for the same cause: the device has no
legal slice left for some flip-flops at this use, since the two flip-flops
of a slice share their clock, set or reset and enable.

## Growth and cuts

Release 1.3 adds about 9,800 logic cells and 8,200 flip-flops. Placed alone,
core_ctrl grew from 2,463 to 6,477 logic cells, flag_exchange from 7,338 to
10,741 (five scan engines, four test message sources and counts) and each
lane group from 4,509 to 5,124.

| Cut | Logic cells | Flip-flops | Result |
|---|---|---|---|
| Counter block: one subtractor for the frame lane differences, last values in distributed RAM | -111 | -713 | tb_commission passes, kept (95a50eb) |
| Frame lane decode back in block RAM (12 DP16KD) | about -2,400 | about -460 | lane group alone misses 200 MHz on all four seeds (194.0, 191.6, 188.8, 189.1 MHz): the block RAM output takes 4.26 ns before the first register; not kept |

The lane group of the integration, alone at 200 MHz, meets on three of four
seeds (197.1, 217.8, 211.8, 202.3 MHz); seed 1 misses on the sub-block class
decode of lane 4 (six LUT levels, 1.48 ns logic and 3.60 ns routing).

## Run 3: both cuts, static seeds 4 and 1, analytic seeds 2 and 3

With both cuts the image packs to 70,210 logic cells (83 %) and 62,392
flip-flops (74 %). Both static seeds reached strict legalisation in about 15
minutes and were still in it 23 minutes later, and the analytic seeds made no
progress in their main placement for 25 minutes. All four were stopped.

The record of the first full-size routing (runs/2026-12-21-full-size-routing)
found the same stall once flip-flop use passed 71 %, just over the static
placer's 70 % spreading target, and none at 69.5 %. Release 1.2 placed at
66.7 %. The stall therefore follows the flip-flop count, and release 1.3
needs at most about 58,500 flip-flops (70 %), about 3,900 fewer than in this
run, before it can be placed.

## Packing at fd27122

With the counter block trimmed, the shared 240 Mb/s scan and the single
record copy, and the frame lanes decoded in logic, the image packs to

```
Info:           TRELLIS_FF:   62160/  83640    74%
Info:         TRELLIS_COMB:   71862/  83640    85%
```

so about 3,700 flip-flops must still go to reach the 70 % at which the
placers went through before. It was not placed.

## Where the flip-flops went

The flip-flops outside the unit slices (which keep their own module and
hold 26,160 in both releases) were counted by instance path in the
synthesis netlists of release 1.2 (54b8e6f, 29,627) and of fd27122
(36,003). Yosys names some flip-flops after a net they drive, so the split
is approximate.

| Part | Release 1.2 | fd27122 | Added |
|---|---|---|---|
| Frame lanes (lane_rx, six a group): error counts and their synchronizers | 13,721 | 14,558 | +837 |
| Training records and counts in the core (named after the tower-flag lane's record_valid) | 0 | about 750 | +750 |
| Test message counts and their latch, four inputs | 0 | 781 | +781 |
| Scan engines, four lane groups and one for the 240 Mb/s lanes | 0 | 605 | +605 |
| Neighbor transmitters with their test message sources | 974 | 1,423 | +449 |
| Decode tables of the frame lanes (the sub-block stage) | 505 | 692 | +187 |
| Scan table, measured bits | 0 | 236 | +236 |

The next cuts therefore lie in the records and counts (distributed RAM in
place of flip-flops), the test message latch, and the frame lanes' count
synchronizers, which together hold about 2,400, and in logic older than
release 1.3.

## Not done

Sharing one scan engine among the five 240 Mb/s lanes (f493454) saves 352
flip-flops and 577 logic cells in flag_exchange placed alone, which then
meets 160 MHz on four of four seeds (166.6, 171.5, 166.8, 171.4 MHz).
Keeping the frame lanes' training records once in the core (e3c2453) saves
432 flip-flops. Together with the counter block these cuts give about 1,500
of the 3,900 flip-flops needed, and the image has not been placed with
them, so the rest must come from a larger change, such as
keeping the training records and counts in distributed RAM or fewer
pipeline registers in the unit slices (1,090 flip-flops each, 26,160 in
all). No timing, crossing, hold or I/O figure of release 1.3 exists yet.
