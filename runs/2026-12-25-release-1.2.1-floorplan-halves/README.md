# Lane group logic held to its half of the die (2026-12-25)

Release 1.2.1's netlist (96ec933) met every clock on seed 3 alone. Seed 4
missed group 0's divided clock at 106.3 MHz on a path of lane 0's framer
whose cells lay at X 9, 56 and 63 (runs/2026-12-25-release-1.2.1-calls-1-2).
A trial floorplan added two regions, X 0 to 62 and X 64 to 126, and held
every TRELLIS_COMB, TRELLIS_FF and TRELLIS_RAMW cell of groups 0 and 1 in
the left one and of groups 2 and 3 in the right one, beside the existing
block RAM regions. The same netlist was placed on seeds 1 to 4 with
`make pnr`.

All four seeds reached the static placer's strict legalisation of 76,475
cells and were still in it 35 minutes later, with no progress in their
logs, as the release 1.3 image did at 74 % flip-flop use. The run was
stopped. The regions are not in the flow.

The placement of call 1's seed 4 shows how few cells stray. Of group 0's
8,188 logic cells, 108 lie in the right half, and 20 of its 2,260 framer
cells; groups 1 to 3 have 17, 51 and 53 cells in the far half and no framer
cell there. A constraint on the whole group is therefore far more than the
fault needs, and the next attempt should find why single framer cells of
lane 0 are pulled towards the middle of the die (their nets, and what the
packer put beside them) before any region is drawn.

A first look at those cells in call 1's seed 4 found no net that pulls
them. Flip-flops of lane 0's framer such as in_word[5] and a bit of its
close reasons sit at X 56 to 58, while every cell they connect to lies at
X 2 to 19 and their clock is group 0's divided clock from the left edge.
They share a clock, a lane reset and a clock enable that few slices near
the pins offer, so the legaliser seems to have placed them where a slice of
that control set was free. Fewer control sets in the framer, or room for
them near the pins, is the lead for the next attempt; neither has been
tried.

| Seed | Call 1 (no group regions) | Trial (group regions) |
|---|---|---|
| 1 to 4 | placed and routed, seed 3 meets every clock | stalled in strict legalisation, stopped after 35 min |
