# Release 1.1, `make release` at b437cc8 (2026-12-23)

`make release` ran once on a clean clone of commit b437cc8, with an empty
build folder and an empty HOME, on a machine of 15 cores. Its RTL is that of
the passing call at a0f2cfb (runs/2026-12-23-release-1.1-call-2) with every
lane-group flip-flop on the lane or group reset (bedcc1f and the lint pragma
of d7d6fe4, runs/2026-12-23-lane-control-sets-t5). The call passed every
step. During its first 38 minutes a CI check of the same commit ran beside
it, so the wall times below are longer than those of the call at a0f2cfb.

| Step | Result | Wall time |
|---|---|---|
| testbench | PASS | 76 s |
| model-figures | PASS | 190 s |
| coverage | PASS, 97.3 % of 4,070 RTL lines (3,959), target 90 % | 459 s |
| synth | PASS | 594 s |
| model | PASS | 1,078 s |
| sim-netlist | PASS | 1,690 s |
| test | PASS | 2,109 s |
| pnr | PASS | 4,259 s |
| long-runs | PASS, 15 runs, 0 failed, 0 listed misses | 5,490 s |
| release | PASS | 5,566 s in all (92 min 46 s) |

## Place and route

All four seeds meet every clock. The crossing, hold and I/O budget checks
pass on all four. The figures are those of run t5 to the figure, and the die
map of seed 2 is the file committed with that run (same MD5).

```
clock                                    seed 2            seed 1            seed 3            seed 4
$glbnet$clk_core                 136.2 /  120.0    133.7 /  120.0    124.8 /  120.0    129.4 /  120.0
$glbnet$clk_sys                  143.4 /  125.0    137.5 /  125.0    162.2 /  125.0    147.2 /  125.0
$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN 213.2 / 125.0   198.6 /  125.0    213.9 /  125.0    208.4 /  125.0
$glbnet$rgmii_rxc[1]$TRELLIS_IO_IN 163.1 / 125.0   161.2 /  125.0    159.9 /  125.0    181.1 /  125.0
g_group[0].u_lane_group.sclk     193.9 /  150.0    175.8 /  150.0    183.8 /  150.0    184.7 /  150.0
g_group[1].u_lane_group.sclk     202.6 /  150.0    198.5 /  150.0    212.9 /  150.0    213.9 /  150.0
g_group[2].u_lane_group.sclk     165.5 /  150.0    192.2 /  150.0    189.1 /  150.0    176.1 /  150.0
g_group[3].u_lane_group.sclk     196.5 /  150.0    204.4 /  150.0    210.1 /  150.0    200.7 /  150.0
timing_summary: PASS, committed seed 2 meets, other seeds meeting: 1 3 4
check_crossings: PASS, 856 crossing nets in 79 classes   (each seed)
check_hold: PASS, worst margin 0.078 ns                  (each seed)
io_budget: PASS, 78 pin directions within their budgets  (each seed)
```

Synthesis gives 44,970 LUT4, 4,349 CCU2C, 892 TRELLIS_DPR16X4, 54,432
flip-flops, 137 DP16KD and 96 MULT18X18D, which is 55,452 logic cells
(66.3 %). Seed 2 places 61,472 TRELLIS_COMB (73.5 %) and 54,429
TRELLIS_FF, and the bitstream packs.

## Tests and models

`make test` passed: unit tests 7 of 7, top-level cases 37 of 37, and
planted-fault rows 10 caught with 3 listed misses (rows 8, 10 and 11).
`make model` gave the exchange model 6,481,600 states (119 s). The slot
model gave 1,554,448 states (safety), 78,501 (liveness) and 2,062,873
(long copy), with no error, and every broken copy was caught. The netlist
smoke test passed, and its copy with one expected word changed failed. At
100 kHz the rate model gave busy on 0.553 % of accepts, and no event was
forced.

## Full-length runs

Every run passed, with the figures of the call at a0f2cfb in every column.
The lane-group change alters no behaviour after a reset.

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

## What stays open

The relay margin at the design occupancy stays 0.119 us. In the east-lane
fault run it is 0.006 us, where a relay goes at the deadline by design.
Seed 3's core clock meets by 4.8 MHz.
