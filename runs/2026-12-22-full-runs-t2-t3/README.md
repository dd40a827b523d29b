# Full place and route of the per-crystal table, runs t2 and t3 (2026-12-22)

Two `make pnr` runs on clean clones decided the seed and the floorplan of
release 1.1. Both use the LPF and clocks of release 1.0.

Run t2 placed the table RTL of ba3fe1d merged with the lane enable-loop fix
of d4a1df8 (no other change). Run t3 placed 8bb20c2, whose RTL adds the held
neighbor messages of 45c6f20 and is the RTL of the release. The table gives
the achieved Fmax in MHz on seeds 3, 1, 2 and 4.

| Clock, target | Run t1 (ed5fcfe) | Run t2 | Run t3 |
|---|---|---|---|
| core, 120 | 120.1, 128.8, 133.5, 133.5 | 133.7, 135.2, 138.4, 130.3 | 137.2, 130.8, 128.5, 126.1 |
| system, 125 | 153.1, 153.8, 150.4, 147.6 | 144.4, 148.4, 144.7, 132.4 | 140.3, 144.9, 155.3, 153.0 |
| group 0 SCLK, 150 | 139.9, 146.9, 195.2, 200.7 | 105.7, 152.9, 181.7, 117.8 | 149.2, 101.1, 186.8, 197.5 |
| group 1 SCLK, 150 | 200.5, 202.6, 192.8, 199.8 | 210.1, 207.6, 193.7, 181.4 | 193.0, 175.7, 193.6, 213.9 |
| group 2 SCLK, 150 | 183.3, 181.8, 193.9, 192.1 | 204.3, 158.8, 171.6, 169.6 | 169.4, 132.2, 165.6, 156.0 |
| group 3 SCLK, 150 | 192.6, 192.6, 188.6, 205.4 | 208.4, 160.1, 208.9, 185.9 | 177.9, 211.3, 205.1, 208.8 |
| RGMII receive, 125 | 194.0 to 213.9 | 151.3 to 221.3 | 157.8 to 214.7 |

In run t3 seeds 2 and 4 meet every clock. Seed 3 misses group 0's divided
clock by 0.8 MHz on a reset path (a lane's rst_sclk through a 2.48 ns and a
3.36 ns route into the source stage of its bad-frame pulse synchronizer),
and seed 1 by 33 % on a framer flip-flop (in_eof at X62/Y86, its logic at
X4/Y42, 9.32 ns of routing). Group 2 misses on seed 1 as well. Removing the
enable loops (d4a1df8) took away the loop of run t1, but a cell of a lane
group placed tens of tiles from its logic still decides the divided clock
on two seeds of four. In run t2 the same happened on seeds 3 and 4, on the
framer's close and marker logic of group 0's lane 0, with routes of 4.60
and 3.23 ns.

The crossing check failed on all four seeds of run t2. Its 32 answer-data
nets of the register bridge carried a synthesized name from another bridge
register, so the line that matches them by the bridge's net names did not
apply. In run t3 the names are those of the list again and the check passes
with 856 nets in 79 classes. The hold checks (worst 0.078 to 0.081 ns) and
the I/O budgets passed on every seed of both runs.

Utilization of run t3, seed 3: 61,204 TRELLIS_COMB (73.2 %, 57,669 in run
t1), 54,429 TRELLIS_FF (65.1 %), 892 TRELLIS_RAMW (499 in run t1, the 384
DPR16X4 of the tables included), 137 DP16KD, 96 MULT18X18D.

A copy of run t3 with each group's framers held in a box around its edge
clock (flow/floorplan.py, about 1,000 TRELLIS_COMB and 1,200 TRELLIS_FF a
group) was stopped after 36 minutes, while its placer was still in strict
legalisation on all four seeds, against 15 to 21 minutes of routing for the
whole unconstrained run. Logic regions stalled the legaliser before
(flow/floorplan.py), so the floorplan was left as it was.

What followed: the committed seed became seed 2, which met every clock in
run t3, by the project's rule that the committed seed is the one that met in
the last full-size run. The release run (runs/2026-12-23-release-1.1) places
the same RTL. The lane group's long routes stay in the README's known
issues.
