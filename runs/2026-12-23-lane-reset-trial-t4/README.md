# Lane-local resets, trial t4 (2026-12-23)

Trial t4 tested one explanation of known issue 1, that a group-wide reset
net draws lane cells away from their lane. It was refuted, and the change
was not kept.

## Cause looked for

In the release call at a0f2cfb, the cells that decide the missed lane clocks
all belong to lane 0 of a group. Seed 1 misses group 0 on the framer's
in_eof flip-flop at X62/Y86, whose logic is at X4/Y42. Seeds 1 and 3 miss
group 2 on lane 0's decoder output, placed at X64/Y86 and X98/Y2. Seed 3
misses group 0 on lane 0's reset into its bad-frame pulse synchronizer.
The routed netlist showed one reset net named after lane 0's pulse
synchronizer driving 534 flip-flops across the whole group. Synthesis
had merged the 18 equal write-side synchronizers of the group (6 lane FIFOs
and 12 pulse sources, each released from rst_sclk or rst_core) into one,
so lane 0's hierarchy held a net that spans every lane. Trial t4 fed each
lane's FIFO write side and pulse sources from the lane's own copy of the
group reset (rst_lane). The synchronizers then differ per lane and are no
longer merged. flow/crossings.txt gained rst_lane in its lane reset line.

## Result

`make pnr` on a clean clone of a0f2cfb with only that change, four seeds side
by side. The table gives Fmax in MHz against the release call (seeds 2,
1, 3, 4).

| Clock, target | Release call a0f2cfb | Trial t4 |
|---|---|---|
| core, 120 | 128.5, 130.8, 137.2, 126.1 | 129.5, 125.0, 118.9, 118.5 |
| system, 125 | 155.3, 144.9, 140.3, 153.0 | 153.0, 139.6, 141.5, 122.1 |
| group 0 SCLK, 150 | 186.8, 101.1, 149.2, 197.5 | 95.0, 117.6, 145.8, 111.8 |
| group 1 SCLK, 150 | 193.6, 175.7, 193.0, 213.9 | 172.7, 211.1, 203.0, 195.8 |
| group 2 SCLK, 150 | 165.6, 132.2, 169.4, 156.0 | 125.0, 152.7, 133.7, 116.1 |
| group 3 SCLK, 150 | 205.1, 211.3, 177.9, 208.8 | 204.1, 139.2, 206.4, 206.3 |
| seeds meeting every clock | 2 and 4 | none |
| crossing check | 856 nets, pass on 4 | 876 nets, fails on seeds 2 and 1 |

No seed meets. The crossing check fails on seeds 2 and 1 on the core reset
into a lane's pulse source (7.71 and 8.13 ns against 6.67), since every lane
now has its own gate joining rst_core with its reset, and those gates were
placed between the lane and the core. Hold and I/O budget checks pass on
every seed (worst hold margin 0.078 ns).

The worst group 0 path of seed 2 again starts and ends on lane 0's framer,
now at X61/Y86 and X63/Y84, through its logic at X5/Y44:

```
clk-to-q  0.395  [61, 86]  ...u_framer.close_bad_..._TRELLIS_FF_Q_2
routing   4.329  [61, 86] -> [5, 44]   u_framer.marker_write_LUT4_Z_D_LUT4_Z_D_LUT4_Z
routing   4.574  [5, 44]  -> [63, 84]  u_framer.marker_write_LUT4_Z_D_TRELLIS_FF_Q
```

Each net on the far flip-flops at X61/Y86 was listed with the placement of
every other cell on it. Every net was local to lane 0 (other cells at X2 to
X9, Y40 to Y49) or was the lane's reset. Some of lane 0's framer
flip-flops of seed 2 lie at X69/Y90, X61/Y11 and X67/Y15, in other corners
of the die. No net draws them there. They are flip-flops that share one
reset and clock enable and found no legal site near their lane, which sits
in a crowded part of the left block RAM region. In seed 2 of the trial,
the block RAM row at Y46 between X8 and X37 holds five of group 0's lane
FIFOs, one of group 1's and the bank RAMs of unit slices 0, 3 and 6. They were then left where the static
placer's legaliser put them, and its annealing refinement did not bring them back.

## What followed

The change was not kept. The release RTL stays as it was. Known issue 1 now
names the cause as legalisation spill of lane flip-flops out of a crowded
area, not a net that draws them. A fix must lower the cell density at the
lane groups or give the legaliser room there. Boxes on the framers stalled
the legaliser before (runs/2026-12-22-full-runs-t2-t3).
