# Release 1.2.1, one group reset per lane group, and `make release` call 3 (2026-12-25)

Release 1.2.1 calls 1 and 2 (96ec933) met every clock on seed 3 alone
(runs/2026-12-25-release-1.2.1-calls-1-2). On seed 4 of call 1 lane 0's
framer flip-flops lay from X 34 to X 67, while all their logic lay at X 2 to
19. A count of the routed netlist by tile found, in the first 21 columns,
the flip-flops of group 0's divided clock in eight LSR classes: the group
reset (115 tiles), the write-side reset of the lane FIFOs and pulse
crossings (80 tiles) and the six per-lane reset copies (36 to 49 tiles
each, lane 0 the fewest). nextpnr gives all flip-flops of a logic tile one
LSR net, and 430 of the 1,608 tiles there that held flip-flops had all eight
sites taken, so lane 0's class found no tile near its logic.

## Change (6ce64be)

The per-lane reset flip-flop of lane_rx is removed. The receiver and framer
of each lane take the group reset, which leaves its synchronizer through a
DCCA onto a global network, as the core and system resets do. A group's
logic then has two LSR classes instead of eight. The netlist has 10 DCCAs,
and nextpnr promotes 15 nets to global networks, the four group resets
among them (11 before).

Synthesis (netlist MD5 ae23f3d012d03637a85ddc8328d6dc2e): 46,366 LUT4,
4,422 CCU2C, 884 TRELLIS_DPR16X4, 55,772 flip-flops, 137 DP16KD, 96
multipliers. The lane unit tests (lint, simulation) pass and give the same
lock times (2,262, 2,237 and 2,602 core cycles). 44 of the 57 top-level
cases were run before the call and passed; the run was then stopped to free
the machine.

The lane group out of context first failed on all four seeds: nextpnr's
router stopped on an assertion (router1.cc:445) at the part-routed net of the
new DCCA, as it had on the divided clock's DCCA before. f973620 gives the
group reset the same global attribute in tests/unit/lanes/run.sh, after
which the group alone meets 200 MHz on 4 of 4 seeds:

```
seed 1: 'u_lane_group.sclk': 205.47 MHz (PASS at 200.00 MHz);'clk_core': 231.11 MHz (PASS at 160.00 MHz)
seed 2: 'u_lane_group.sclk': 214.00 MHz (PASS at 200.00 MHz);'clk_core': 246.18 MHz (PASS at 160.00 MHz)
seed 3: 'u_lane_group.sclk': 212.09 MHz (PASS at 200.00 MHz);'clk_core': 235.68 MHz (PASS at 160.00 MHz)
seed 4: 'u_lane_group.sclk': 211.95 MHz (PASS at 200.00 MHz);'clk_core': 228.83 MHz (PASS at 160.00 MHz)
PASS nextpnr-ecp5 lane_group, 4 of 4 seeds meet
```

## Call 3 at 6ce64be

The call ran on a clean clone with an empty build folder and HOME. Beside
it ran four placement seeds of the trial below (at the lowest priority),
44 top-level cases of the change (four jobs, its first ten minutes), the
lane group out of context and one synthesis. The load average reached 47 on
15 cores, and the steps took two to four times as long as in calls 1 and 2.

| Step | Call 3 |
|---|---|
| testbench | PASS, 59 s |
| synth | PASS, 352 s |
| model | PASS, 729 s |
| model-figures | PASS, 2,700 s |
| coverage | PASS, 97.6 % of 4,379 RTL lines, 3,436 s |
| test | FAIL: planted-fault rows 6 and 12 (exchange unit testbench, about 280 s on an idle machine) and 16 (whole testbench, 565 s idle) timed out at 1,800 s; every other row gave its usual verdict |
| pnr | seeds 1, 2 and 3 meet every clock (read from the seed logs); seed 4 stopped while routing |
| long-runs, sim-netlist | stopped |

```
Fmax in MHz (achieved / constraint) per seed
clock                                                   seed 1            seed 2            seed 3
$glbnet$clk_core                                140.1 /  120.0    134.1 /  120.0    122.1 /  120.0
$glbnet$clk_sys                                 143.4 /  125.0    149.8 /  125.0    138.5 /  125.0
$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN              188.7 /  125.0    209.6 /  125.0    202.8 /  125.0
$glbnet$rgmii_rxc[1]$TRELLIS_IO_IN              182.0 /  125.0    188.4 /  125.0    172.3 /  125.0
g_group[0].u_lane_group.sclk                    191.8 /  150.0    204.4 /  150.0    194.4 /  150.0
g_group[1].u_lane_group.sclk                    198.8 /  150.0    198.4 /  150.0    203.7 /  150.0
g_group[2].u_lane_group.sclk                    199.8 /  150.0    208.2 /  150.0    195.3 /  150.0
g_group[3].u_lane_group.sclk                    191.4 /  150.0    212.4 /  150.0    199.5 /  150.0
seed 1: check_crossings: PASS, 856 crossing nets in 79 classes | check_hold: PASS, worst margin 0.078 ns | io_budget: PASS, 78 pin directions within their budgets
seed 2: check_crossings: PASS, 856 crossing nets in 79 classes | check_hold: PASS, worst margin 0.078 ns | io_budget: PASS, 78 pin directions within their budgets
seed 3: check_crossings: PASS, 856 crossing nets in 79 classes | check_hold: PASS, worst margin 0.078 ns | io_budget: PASS, 78 pin directions within their budgets
TRELLIS_COMB 63028 / 83640 (75.4 %), TRELLIS_FF 55769
```

Group 0's divided clock flip-flops lie at most 23, 40 and 19 tiles from
the left edge on seeds 1 to 3 (99 % of them within 22, 22 and 16), against
38, 57, 71 and 67 on seeds 1 to 4 of call 1. Lane 0's framer flip-flops lie
within 19, 21 and 16 tiles; on call 1's seed 4, 61 of its 203 lay beyond
X 30.

## Trial: synchronous resets kept out of the LSR input

Seeds 1 and 2 of call 1 had also missed the core clock by 3 MHz on a
unit slice's flip-flop placed 94 tiles from its unit. That flip-flop was in
one of 321 small LSR classes that synthesis makes from synchronous resets
(7,215 flip-flops, 6,936 of them in the zero-suppression filters and bank
serializers). A trial synthesis of 6ce64be ran synth_ecp5 up to its
map_ffs label, then `dffunmap -srst-only`, then synth_ecp5 from map_ffs on,
so that those resets went into the logic ahead of each flip-flop. The same
four seeds were placed beside call 3.

| | Call 3 netlist (6ce64be) | Trial netlist |
|---|---|---|
| LUT4 | 46,366 | 53,208 |
| TRELLIS_COMB placed | 63,028 (75.4 %) | 69,864 (83.5 %) |
| core clock, seeds 1 to 4 (MHz) | 140.1, 134.1, 122.1, stopped | 134.9, 139.1, 120.0 (misses by 0.01), 122.0 |
| lowest group clock (MHz) | 191.4 | 166.2 |
| seeds meeting every clock | 1, 2, 3 (4 not finished) | 1, 2, 4 |

Both netlists close. The trial costs 6,842 LUT4 and ten points of logic
use, which the later change to per-crystal thresholds needs, and does not
widen the core clock margin, so it is not taken into the flow.

## What followed

164e415 commits seed 1, which had the widest core clock margin, and release
call 4 runs at that commit on an otherwise idle machine
(runs/2026-12-25-release-1.2.1-call-4).
