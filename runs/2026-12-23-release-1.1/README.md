# Release 1.1, one `make release` call at 1d35f61 (2026-12-23)

`make release` ran once on a clean clone of commit 1d35f61, with an empty
build folder and an empty HOME, on a machine of 15 cores. It checked its
tools first (scripts/check_tools.sh), built the netlist and the testbench
binary once and then ran the steps side by side. Beside it ran only an
out-of-context run of eth_system (about 2 minutes) and, during the last
20 minutes, the CI check below. The steps and their wall times follow,
from build/release/status.txt.

| Step | Result | Wall time |
|---|---|---|
| testbench | PASS | 44 s |
| model-figures | PASS | 122 s |
| synth | PASS | 424 s |
| coverage | PASS, 97.3 % of 4,039 RTL lines (3,928), target 90 % | 383 s |
| model | PASS | 945 s |
| sim-netlist | PASS | 1,506 s |
| test | PASS | 2,036 s |
| pnr | PASS | 3,530 s |
| long-runs | FAIL, 14 of 15 runs pass, h2_m20_w3 fails on the runs' overflow count | 5,510 s |
| release | FAIL (long-runs) | 5,554 s in all |

The wall times are those of steps sharing the machine; `make test` alone is
timed by the CI run below.

## Place and route

Seeds 2 (committed) and 4 meet every clock, with the crossing, hold and I/O
budget checks passing on all four seeds, which is the release condition.
The figures are those of run t3 to the figure, since the RTL and flow are
the same (runs/2026-12-22-full-runs-t2-t3).

```
clock                                    seed 2            seed 1            seed 3            seed 4
$glbnet$clk_core                 128.5 /  120.0    130.8 /  120.0    137.2 /  120.0    126.1 /  120.0
$glbnet$clk_sys                  155.3 /  125.0    144.9 /  125.0    140.3 /  125.0    153.0 /  125.0
$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN 205.6 / 125.0   202.3 /  125.0    184.0 /  125.0    214.7 /  125.0
$glbnet$rgmii_rxc[1]$TRELLIS_IO_IN 181.1 / 125.0   181.4 /  125.0    157.8 /  125.0    187.0 /  125.0
g_group[0].u_lane_group.sclk     186.8 /  150.0    101.1 /  150.0    149.2 /  150.0    197.5 /  150.0
g_group[1].u_lane_group.sclk     193.6 /  150.0    175.7 /  150.0    193.0 /  150.0    213.9 /  150.0
g_group[2].u_lane_group.sclk     165.6 /  150.0    132.2 /  150.0    169.4 /  150.0    156.0 /  150.0
g_group[3].u_lane_group.sclk     205.1 /  150.0    211.3 /  150.0    177.9 /  150.0    208.8 /  150.0
seed 2: all clocks met
seed 1: NOT MET
seed 3: NOT MET
seed 4: all clocks met
check_crossings: PASS, 856 crossing nets in 79 classes   (each seed)
check_hold: PASS, worst margin 0.078 ns                  (0.083 ns on seed 2)
io_budget: PASS, 78 pin directions within their budgets  (each seed)
```

Seed 1 misses groups 0 and 2's divided clocks and seed 3 group 0's (by
0.8 MHz), each on a lane cell placed far from its logic (README, known
issue 1). The I/O margins of seed 2 are those of release 1.0 except the
throttle lines (24.0 ns) and MDIO read (20.24 ns): strobes 2.134 ns, frame
lanes 0.196 ns, 240 Mb/s lanes 0.411 ns in and 0.494 ns out, RGMII receive
0.195 ns and transmit 0.600 ns, on the assumed figures of flow/io_budget.txt.

Utilization of seed 2 against release 1.0 (run s2d, b565323) and against
the plan's figure for the tables (design review, finding T1):

| Resource | Release 1.0 | Release 1.1 | Change | Plan for the tables |
|---|---|---|---|---|
| TRELLIS_COMB | 56,122 | 61,204 (73.2 %) | +5,082 | about 3,100 LUT sites |
| TRELLIS_FF | 54,749 | 54,429 (65.1 %) | -320 | about 1,000 |
| TRELLIS_RAMW | 499 | 892 | +393 | |
| DP16KD | 134 | 137 (65.9 %) | +3 | 136 |
| MULT18X18D | 96 | 96 | 0 | |

The change from release 1.0 includes the bank and counter output registers
(f9b53b5, about 1,500 LUT4 more and 1,352 flip-flops fewer in synthesis), the held
neighbor messages (about 170 LUT4) and the lane fixes. The tables alone,
by synthesis of ed5fcfe against eaa55df, add 1,140 LUT4, 384
TRELLIS_DPR16X4 and 1,008 flip-flops, and in run t1 against run t3 the
routed TRELLIS_COMB rose by 3,535 and TRELLIS_RAMW by 393. By unit in the
release synthesis, a unit slice holds 786 to 795 LUT4, 90 CCU2C, 26
TRELLIS_DPR16X4 (16 of them its table), 1,090 flip-flops and 4 DP16KD.

![Placement of seed 2](placement.png)

## Tests and models

`make test`: unit tests 7 of 7, Python tests 338, top-level cases 37 of 37
with no listed miss, the ordering checks', the slice table's, the latency
judge's and the DAQ port's planted faults caught, the Icarus four-state run
and its planted X, planted-fault rows 10 caught and 3 listed misses (rows 8,
10 and 11), synthesis, packing and the pin check.

`make model`: the exchange model 6,481,600 states (113 s) and its decisions
copy 124,447, the slot model 1,554,448 (safety, 276 s), 78,501 (liveness)
and 2,062,873 (long copy, 206 s), no error, and every broken copy caught.
The Murphi models did not change for the table.

`make sim-netlist`: the nominal case passes on the netlist (381.0 us
simulated) and the copy with one expected word changed fails.

`make model-figures`: at 100 kHz the rate model gives busy on 0.553 % of
accepts, no overflow, no forced event, worst side message 5.02 us, worst
map 6.08 us and DAQ load 63.4 % (ardeer-srp Model Results, section 2).

## Full-length runs

The 15 runs of `make long-runs` (summary.txt: "15 runs, 1 failed, 0 listed
misses"), with a per-crystal table of three times each crystal's noise:

```
==================  ====  =======  ========  ==================  ====  ===  ======  ============  =====  =====  ===============  =============  =======
Run                 Seed  Accepts  Rate kHz  Busy % RTL / model  Peak  Ovf  Forced  Worst map us  Bytes  DAQ %  Relay margin us  Map margin us  Verdict
==================  ====  =======  ========  ==================  ====  ===  ======  ============  =====  =====  ===============  =============  =======
frame_lane_lost     112   1,000    95.4      0.40 / 0.30         14    0    0       5.38 / 5.56   835    71.5   0.460            1.019          PASS
group_reset         114   1,000    95.1      0.00 / 0.00         11    0    0       5.37 / 5.57   686    59.5   0.464            1.027          PASS
h0p5_m10_w3         101   1,000    102.3     0.30 / 0.30         14    0    0       5.41 / 5.62   726    67.5   0.431            0.994          PASS
h0p5_m10_w3_double  109   2,000    98.9      0.95 / 1.25         15    0    0       5.71 / 5.87   740    66.3   0.131            0.694          PASS
h0p5_m10_w3_s106    106   2,000    96.4      0.70 / 0.90         14    0    0       5.72 / 5.87   785    68.2   0.119            0.677          PASS
h0p5_m10_w3_s107    107   1,000    98.6      0.30 / 0.40         13    0    0       5.45 / 5.67   687    61.8   0.394            0.952          PASS
h0p5_m10_w5         104   1,000    71.1      6.40 / 5.10         15    0    0       5.35 / 5.55   1596   98.6   0.494            1.052          PASS
h1_m10_w3           102   1,000    87.1      5.00 / 5.60         14    0    0       5.40 / 5.63   1289   98.4   0.439            1.002          PASS
h1_m10_w5           105   1,000    42.9      16.30 / 14.60       15    0    0       5.36 / 5.56   2754   100.9  0.477            1.035          PASS
h2_m20_w3           103   1,000    52.2      19.30 / 19.30       16    1    0       5.31 / 5.51   2270   101.6  0.527            1.085          FAIL
h5_m20_w3           108   500      25.8      30.60 / 32.40       15    0    0       5.22 / 5.57   4714   103.0  0.619            1.177          PASS
h5_m20_w3_s116      116   500      26.3      32.00 / 32.60       15    0    0       5.30 / 5.49   4594   102.2  0.544            1.102          PASS
nbr_e_lost          111   1,000    97.0      0.80 / 0.50         14    0    7       5.83 / 5.97   710    62.6   0.006            0.569          PASS
pause_daq           113   1,000    96.2      0.40 / 0.30         14    0    0       5.18 / 5.58   697    61.0   0.660            1.219          PASS
silent_front_end    115   1,000    99.8      1.10 / 1.20         14    0    0       5.23 / 5.64   749    67.7   0.610            1.169          PASS
==================  ====  =======  ========  ==================  ====  ===  ======  ============  =====  =====  ===============  =============  =======
```

Run h2_m20_w3 failed on one counted overflow. The count took a logged core
accept with 16 reserved slots for an overflow, but the core logs an accept
after reserving its slot and never logs one that overflows, so 16 is a full
board. The out-of-sync line never rose, its 1,000 fragments matched the
model and its peak of 16 is the design's slot count. Commit 58e2ab4 counts
only the out-of-sync line and accepts above 16 slots. Its `long_runs.py
check` on a copy of the run's output gives "verdict PASS", and its
self-test on the same copy still catches the planted overflow among its 11
faults. The release call was not repeated at 58e2ab4, so the release
condition of one passing call at one commit stays open (README, known issue
6).

## CI

`.ci/run` on a clean clone of 5cb9fb7 (the release commit with records
only) with an empty HOME passed in 19 min 49 s, while the last two
full-length runs of the release call ran beside it: 7 of 7 units, 338
Python tests, 37 of 37 cases, planted-fault rows 10 caught and 3 listed.
