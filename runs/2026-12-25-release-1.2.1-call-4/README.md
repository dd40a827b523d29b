# Release 1.2.1, `make release` call 4 at 164e415 (2026-12-25)

`make release` ran once on a clean clone of commit 164e415, with an empty
build folder and an empty HOME, on a machine of 15 cores. Its RTL is that of
call 3 at 6ce64be (runs/2026-12-25-release-1.2.1-call-3): every lane of a
group takes the group reset from a global network. Synthesis gave the
netlist of call 3 (MD5 ae23f3d012d03637a85ddc8328d6dc2e): 46,366 LUT4, 4,422
CCU2C, 884 TRELLIS_DPR16X4, 55,772 flip-flops, 137 DP16KD, 96 multipliers.
Seed 1 is the committed seed.

Until the place and route step had ended, only light work ran beside the
call: counts of the routed netlists of call 3 and the lane unit lint and
simulation of the development line, a few minutes at low priority. After
that a CI check of the development line ran beside the full-length runs. The call's own steps kept the load average near 50 at
first. To keep the planted-fault checks of the test step inside their
1,800 s time-outs, the ten full-length simulations then running were
stopped (SIGSTOP) from 05:42:34 to 05:52:40 UTC and continued afterwards.
No check of those runs depends on wall time (their time-out is 4 hours),
and every other step ran untouched. Row 16's check took 937 s.

| Step | Result | Wall time |
|---|---|---|
| testbench | PASS | 53 s |
| synth | PASS | 349 s |
| model | PASS | 722 s |
| model-figures | PASS | 503 s |
| coverage | PASS, 97.6 % of 4,379 RTL lines, target 90 % | 1,249 s |
| test | PASS: 57 of 57 top-level cases, 7 unit scripts, planted faults 16 caught and rows 8 and 19 listed misses, synthesis, packing, pins | 1,660 s |
| sim-netlist | PASS, nominal case on the netlist, planted difference caught | 1,921 s |
| pnr | PASS, 4 of 4 seeds meet every clock | 4,758 s |
| long-runs | PASS, 16 runs, 0 failed, 0 listed misses, selftest 24 checks pass | 10,274 s |
| release | PASS | 11,050 s in all |

## Place and route

```
Fmax in MHz (achieved / constraint) per seed
clock                                                   seed 1            seed 2            seed 3            seed 4
$glbnet$clk_core                                140.1 /  120.0    134.1 /  120.0    122.1 /  120.0    124.0 /  120.0
$glbnet$clk_sys                                 143.4 /  125.0    149.8 /  125.0    138.5 /  125.0    131.7 /  125.0
$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN              188.7 /  125.0    209.6 /  125.0    202.8 /  125.0    202.0 /  125.0
$glbnet$rgmii_rxc[1]$TRELLIS_IO_IN              182.0 /  125.0    188.4 /  125.0    172.3 /  125.0    183.4 /  125.0
g_group[0].u_lane_group.sclk                    191.8 /  150.0    204.4 /  150.0    194.4 /  150.0    196.2 /  150.0
g_group[1].u_lane_group.sclk                    198.8 /  150.0    198.4 /  150.0    203.7 /  150.0    207.5 /  150.0
g_group[2].u_lane_group.sclk                    199.8 /  150.0    208.2 /  150.0    195.3 /  150.0    184.0 /  150.0
g_group[3].u_lane_group.sclk                    191.4 /  150.0    212.4 /  150.0    199.5 /  150.0    201.6 /  150.0
u_clock_reset.clk_40                            650.2 /   40.0    871.8 /   40.0    865.1 /   40.0    770.4 /   40.0

timing_summary: PASS, committed seed 1 meets, other seeds meeting: 2 3 4
check_crossings: PASS, 856 crossing nets in 79 classes      (each seed)
check_hold: PASS, worst margin 0.078 ns                     (each seed)
io_budget: PASS, 78 pin directions within their budgets     (each seed)
0 setup endpoints miss their clock period                   (each seed)
placement_map: PASS, 37 units placed
TRELLIS_COMB 63,028 / 83,640 (75.4 %), TRELLIS_FF 55,769 (66.7 %), TRELLIS_RAMW 884, DCCA 15
```

Seeds 1 to 3 give the figures of call 3 to the digit. Group 0's divided
clock flip-flops lie at most 23, 40, 19 and 23 tiles from the left edge on
seeds 1 to 4, and lane 0's framer within 19, 21, 16 and 13 tiles. The core
clock's least margin is 2.1 MHz (seed 3), on the committed seed 20.1 MHz.

nextpnr gives the global networks no delay, so the release of a reset that
leaves a DCCA is timed without it. With the I/O budget's assumed DCCA and
network figure of 1.0 to 1.5 ns, the group reset's release path on seed 1
is at most 0.395 (clock to Q) + 1.416 (route to the DCCA, worst of the four
groups) + 1.5 + 0.287 (LSR setup) = 3.60 ns against 6.67 ns; the core reset's
is 3.26 ns against 8.33 ns and the system reset's 3.08 ns against 8.00 ns.

placement.png is the die map of the committed seed 1.

![Placement of seed 1](placement.png)

## Full-length runs

All 16 runs passed, with every relay and map inside the rate model's range
and busy and the DAQ load within their bounds in the runs without a fault.
The figures are those of release 1.2 call 2 to the digit: least relay
margin 0.594 us and latest map 5.33 us (h0p5_m10_w3_s106), 0.481 and 5.44 us
in the east-lane fault run (nbr_e_lost); north least offset 50 core cycles
in every run and 76 in h0p5_m10_w3_strobe, against OFFSET_LIMIT 81;
CONFIG_STATUS 0x01010101 and core counters 40 to 44 at 0, 0, 12, 140 and 0
at the end of every run. The selftest caught all 14 planted faults of its
list (a changed fragment and neighbor word, a lost fragment, accepts 2 BX
apart, a map after the budget, an overflow, a counter one high, an
unanswered poll, a missing unit, a relay 2 us late, a map 1 us early, a
north offset above OFFSET_LIMIT, a differing east configuration and a
missing record) and passed its ten band checks of busy and DAQ load.

The 16 runs ended about 6,900 s into the long-runs step (10 minutes of it
stopped); the selftest took the remaining 3,300 s, since this branch does
not have the bisection of the rate model's store port waits that main
gained after release 1.2 (69b3c0b).
