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
of the die. No net draws them there.

The routed netlists show why they found no site near their lane. In every
one of the 10,391 logic tiles holding flip-flops in seed 2 of the release
call, all flip-flops share one clock net and one LSR net, and the two of
each slice share one clock enable. The placer binds a whole tile, eight
flip-flops, to one clock and LSR pair. In the box X1 to X16, Y36 to Y56
around group 0's lane 0 (seed 1 of the release call), each of the 300
logic tiles holds flip-flops, none is free, and the tiles are split among
these classes:

| Clock, LSR net | Tiles | Flip-flops | Fill |
|---|---|---|---|
| group 0 SCLK, none | 49 | 215 | 55 % |
| group 0 SCLK, merged write-side reset (net of lane 0) | 46 | 265 | 72 % |
| group 0 SCLK, rst_lane of lanes 3, 4, 0, 2, 5, 1 | 32, 28, 23, 12, 11, 10 | 231, 186, 166, 80, 80, 78 | 83 to 98 % |
| core, merged read-side reset (net of lane 0) | 22 | 176 | 100 % |
| core, rst_core | 20 | 88 | 55 % |
| group 0 SCLK, act_sof of lanes 3, 0, 1, 5 (CRC start value) | 19 | 107 | 70 % |
| group 0 SCLK, rst_sclk | 9 | 14 | 19 % |
| core, sync resets of unit slices 0, 3, 4, 6, 7, 9 (filter and silent lane) | 17 | 58 | 43 % |
| core, a sync reset of the exchange's lane trainer | 2 | 5 | 31 % |

A flip-flop of lane 0 on rst_lane can only go into a tile already bound to
that net with a free site, or into an empty tile. Near its lane there was
neither, so the legaliser put it in the nearest tile of its class with
room, which was across the die, and the annealing refinement did not bring
it back. Trial t4 made this worse. It replaced the group's one merged
write-side reset class with one class a lane, so every lane's flip-flops
were split over more classes.

## What followed

The change was not kept. The release RTL stays as it was. Known issue 1 now
names the cause as the placer's one clock and LSR net per logic tile. The
lane groups spread their flip-flops over many such classes, with small and
half-filled ones among them, and core flip-flops share the area. A fix must
bring each lane's flip-flops into fewer classes. Trial t5 moves every
flip-flop of a lane group onto the lane or group reset
(runs/2026-12-23-lane-control-sets-t5).
