# Release 1.1, `make release` at a0f2cfb (2026-12-23)

`make release` ran once on a clean clone of commit a0f2cfb, with an empty
build folder and an empty HOME, on a machine of 15 cores. The RTL, LPF and
flow are those of the first call at 1d35f61 (runs/2026-12-23-release-1.1).
Since then only model/long_runs.py (the full-length runs' overflow count,
58e2ab4), documents and run records have changed.
The call passed every step. Its status file follows, with wall times of
steps that shared the machine. Beside it ran only the synthesis and place
and route of trial t4 (runs/2026-12-23-lane-reset-trial-t4), from the 48th
minute on.

| Step | Result | Wall time |
|---|---|---|
| testbench | PASS | 38 s |
| model-figures | PASS | 110 s |
| synth | PASS | 318 s |
| coverage | PASS, 97.3 % of 4,039 RTL lines, target 90 % | 298 s |
| model | PASS | 797 s |
| sim-netlist | PASS | 1,141 s |
| test | PASS | 1,572 s |
| pnr | PASS | 2,806 s |
| long-runs | PASS, 15 runs, 0 failed, 0 listed misses | 4,648 s |
| release | PASS | 4,686 s in all (78 min 6 s) |

## Place and route

The netlist and the four seeds reproduced the first call to the figure.
Seeds 2 (committed) and 4 meet every clock, and the crossing, hold and I/O
budget checks pass on all four seeds. The die map of seed 2 is the same
file as the first call's (same MD5), so it is not committed again.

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
timing_summary: PASS, committed seed 2 meets, other seeds meeting: 4
check_crossings: PASS, 856 crossing nets in 79 classes   (each seed)
check_hold: PASS, worst margin 0.078 ns                  (0.083 ns on seed 2)
io_budget: PASS, 78 pin directions within their budgets  (each seed)
```

Utilization of seed 2 is 61,204 TRELLIS_COMB (73.2 %), 54,429 TRELLIS_FF
(65.1 %), 892 TRELLIS_RAMW, 137 DP16KD and 96 MULT18X18D, as in the first
call, and the bitstream packs.

## Tests and models

`make test` passed with the counts of the first call: unit tests 7 of 7,
top-level cases 37 of 37, planted-fault rows 10 caught and 3 listed misses
(rows 8, 10 and 11). `make model` gave the exchange model 6,481,600 states
(86 s), the slot model 1,554,448 (safety, 236 s), 78,501 (liveness) and
2,062,873 (long copy, 164 s) with no error, and caught every broken copy.
`make sim-netlist` passed the nominal case on the netlist (381.0 us
simulated), and its copy with one expected word changed failed. At 100 kHz
the rate model gave busy on 0.553 % of accepts, no forced event and a worst
map of 6.08 us.

## Full-length runs

Every run passed, with a per-crystal table of three times each crystal's
noise (summary.txt: "15 runs, 0 failed, 0 listed misses").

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
h2_m20_w3           103   1,000    52.2      19.30 / 19.30       16    0    0       5.31 / 5.51   2270   101.6  0.527            1.085          PASS
h5_m20_w3           108   500      25.8      30.60 / 32.40       15    0    0       5.22 / 5.57   4714   103.0  0.619            1.177          PASS
h5_m20_w3_s116      116   500      26.3      32.00 / 32.60       15    0    0       5.30 / 5.49   4594   102.2  0.544            1.102          PASS
nbr_e_lost          111   1,000    97.0      0.80 / 0.50         14    0    7       5.83 / 5.97   710    62.6   0.006            0.569          PASS
pause_daq           113   1,000    96.2      0.40 / 0.30         14    0    0       5.18 / 5.58   697    61.0   0.660            1.219          PASS
silent_front_end    115   1,000    99.8      1.10 / 1.20         14    0    0       5.23 / 5.64   749    67.7   0.610            1.169          PASS
==================  ====  =======  ========  ==================  ====  ===  ======  ============  =====  =====  ===============  =============  =======
```

The figures equal the first call's in every column. Run h2_m20_w3, which
failed there on the overflow count, now passes with peak 16 and no
overflow. The long runs took 77 minutes against 92 in the first call, which
had an out-of-context run and a CI check beside it.

## What stays open

Seeds 1 and 3 still miss lane-group clocks (README, known issue 1). The
relay margin at the design occupancy stays 0.119 us, and 0.006 us in the
east-lane fault run, where a relay goes at the deadline by design.
