# Lane-group flip-flops on the lane or group reset, run t5 (2026-12-23)

Run t5 placed the change of bedcc1f, every flip-flop of a lane group on the
lane or group reset, and all four seeds met every clock.

## Cause

nextpnr binds all eight flip-flops of a logic tile to one clock net and one
LSR net (runs/2026-12-23-lane-reset-trial-t4). In the release RTL a lane
group spread its 3,294 flip-flops over 22 LSR nets. Among them were 600
flip-flops without a reset (the framers' CRC compare pairs and nibble
registers, the decode logic, the trainer's map, target and search
registers) and, in each lane, the 32 CRC registers, whose start value at SOF
used the LSR input as a synchronous set. Around lane 0 of group 0, the
unreset class alone held 49 tiles at 55 % fill. The lane's own rst_lane
class had no free site there, and its flip-flops were put across the die.

## Change

The CRC registers and compare pairs take the lane reset, with the start
value loaded through the data input. The decode logic (link_decode_table,
which gains a reset port) and every trainer register take the group reset,
with the trainer's loads and clears through the data inputs. Function is
unchanged after the reset is released, since each of these registers was
already loaded before use. Synthesis: 44,970 LUT4 (+236), 4,349 CCU2C
(+12), 54,432 flip-flops (unchanged). A group now has 12 LSR nets, 8 of them
on its logic (the group reset, six lane copies and the merged write-side
reset) and 4 on reset synchronizer stages. The lane unit tests (`run.sh
sim`) pass.

## Result

`make pnr` on a clean clone of the change, four seeds side by side. The
table gives Fmax in MHz against the release call (seeds 2, 1, 3, 4).

| Clock, target | Release call a0f2cfb | Run t5 |
|---|---|---|
| core, 120 | 128.5, 130.8, 137.2, 126.1 | 136.2, 133.7, 124.8, 129.4 |
| system, 125 | 155.3, 144.9, 140.3, 153.0 | 143.4, 137.5, 162.2, 147.2 |
| group 0 SCLK, 150 | 186.8, 101.1, 149.2, 197.5 | 193.9, 175.8, 183.8, 184.7 |
| group 1 SCLK, 150 | 193.6, 175.7, 193.0, 213.9 | 202.6, 198.5, 212.9, 213.9 |
| group 2 SCLK, 150 | 165.6, 132.2, 169.4, 156.0 | 165.5, 192.2, 189.1, 176.1 |
| group 3 SCLK, 150 | 205.1, 211.3, 177.9, 208.8 | 196.5, 204.4, 210.1, 200.7 |
| RGMII receive, 125 | 157.8 to 214.7 | 159.9 to 213.9 |
| seeds meeting every clock | 2 and 4 | 2, 1, 3 and 4 |

```
timing_summary: PASS, committed seed 2 meets, other seeds meeting: 1 3 4
check_crossings: PASS, 856 crossing nets in 79 classes   (each seed)
check_hold: PASS, worst margin 0.078 ns                  (each seed)
io_budget: PASS, 78 pin directions within their budgets  (each seed)
```

The I/O margins of seed 2 are those of the release call except the
throttle lines (23.4 ns) and the MDIO read (20.68 ns). Utilization of seed
2 is 61,472 TRELLIS_COMB (73.5 %, +268), 54,429 TRELLIS_FF, 892
TRELLIS_RAMW, 137 DP16KD and 96 MULT18X18D.

Group 0's SCLK flip-flops lie at most 26, 39, 24 and 37 tiles from the
left edge in run t5 (seeds 2, 1, 3, 4), against 35, 74, 39 and 26 in the
release call. Out of context the lane group meets 200 MHz on three of four
seeds (203.2, 199.2, 212.5, 201.1 MHz), as before the change (206.0, 220.7,
197.7, 200.6).

![Placement of seed 2, run t5](placement.png)

## What followed

Before the change landed, only `make pnr`, the lane unit tests and the lane
group out of context were run on it. Its first CI check failed the unit lint
of link_rx_x1 and flag_exchange, whose block RAM copy of the decode table
leaves the new reset unread. d7d6fe4 wraps that port in the lint pragma,
without changing the netlist. The release call at b437cc8 then ran every
step on the change and reproduced this run to the figure
(runs/2026-12-23-release-1.1-call-3).
