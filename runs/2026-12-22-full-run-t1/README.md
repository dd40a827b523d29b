# Full place and route of ed5fcfe, run t1 (2026-12-22)

`make pnr` on a clean clone of ed5fcfe, four seeds side by side, to see
whether the DP16KD output registers of the event banks and counters remove
the core clock miss of seed 4 in run s2d. They do: seed 4's core clock rose
from 113.3 to 133.5 MHz, and its worst core path is now the primitives
store's block RAM output (4.26 ns clock-to-output, 4.80 ns logic in all),
which reads without the output register.

The committed seed 3 now misses group 0's divided clock, and so does seed 1.
Both misses are one path in lane 1 of group 0: the framer's `reasons`
register through a 3.2 ns route to the word-error logic and `frame_good`,
then through a 3.0 ns route back to the clock enable of a `reasons`
register, 0.75 ns of logic and 6.39 ns of routing against 6.67 ns. It is
the family that seed 1 of run s2d missed on. The core clock of seed 3 met
by 0.1 MHz, with 7.21 ns of routing from the exchange receiver's decoder.

The table gives the achieved Fmax in MHz.

| Clock, target | Seed 3 | Seed 1 | Seed 2 | Seed 4 | s2d, seeds 3, 1, 2, 4 |
|---|---|---|---|---|---|
| core, 120 | 120.1 | 128.8 | 133.5 | 133.5 | 139.3, -, 129.8, 113.3 |
| system, 125 | 153.1 | 153.8 | 150.4 | 147.6 | 152.3, -, 151.7, - |
| group 0 SCLK, 150 | 139.9 | 146.9 | 195.2 | 200.7 | |
| groups 1 to 3 SCLK, 150 | 183.3 to 200.5 | 181.8 to 202.6 | 188.6 to 193.9 | 192.1 to 205.4 | |
| RGMII receive, 125 | 201.7, 205.5 | 208.2, 213.9 | 197.8, 214.8 | 203.0, 194.0 | |

Crossing checks (855 nets in 78 classes), hold checks (worst margin 0.078
to 0.084 ns) and the I/O budgets (78 pin directions) pass on all four
seeds. Utilization of seed 3: 57,669 TRELLIS_COMB (68.9 %), 53,397
TRELLIS_FF (63.8 %), 135 DP16KD, 96 MULT18X18D.

At this commit the miss is open and stands in the README's known issues.
