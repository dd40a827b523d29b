# Release 1.2, second `make release` call at 54b8e6f (2026-12-23)

`make release` ran once on a clean clone of commit 54b8e6f, with an empty
build folder and an empty HOME, on a machine of 15 cores. Its RTL is that of
the first call at ee9c765 (runs/2026-12-23-release-1.2-call-1), and
synthesis gave the same netlist (MD5 a52b82d6ac62be6f23d29390de2cf9cf in both
calls). Between the two calls the full-length runs' neighbor boards were
made to send their messages as boards of release 1.2 do, the polls were
given the configuration and offset monitor registers, a run with neighbor
strobe offsets was added, and seed 4, which met every clock in the first
call, became the committed seed.

The call passed every step in 10,935 s (182 min 15 s). Lighter work of up
to about four cores ran beside it (unit testbench builds, two small
out-of-context runs, checks of single long runs), and in its last 35 minutes
a CI check of a later commit (18246fc).

| Step | Result | Wall time |
|---|---|---|
| testbench | PASS | 42 s |
| synth | PASS | 255 s |
| model | PASS, beside synthesis alone | 642 s |
| model-figures | PASS | 401 s |
| coverage | PASS, 97.7 % of 4,360 RTL lines (4,259), target 90 % | 1,236 s |
| test | PASS | 1,641 s |
| sim-netlist | PASS | 1,981 s |
| pnr | PASS | 3,976 s |
| long-runs | PASS, 16 runs, 0 failed, 0 listed misses, 13 of 13 planted faults caught | 10,251 s |
| release | PASS | 10,935 s in all |

## Full-length runs

The first call's maps lay up to 0.062 us after the rate model's range. The
cause was the testbench, not the RTL. Its neighbor boards sent each north or
south message whole after the side messages, with the start word and tag
just ahead of the body, so the corner words came three words (60 bits) later
than from a board of release 1.2, which sends its own rows at its own flags
and the corner step once the corners are decided. The same testbench sent
every tag about 1 us after the accept, so the strobe offset monitor judged
every block late and the warning line was asserted for 94.65 % of
h1_m10_w3 against the rate model's 38.64 %. No rule judged the warning time,
and the polls did not read the monitor.

Each neighbor message is now sent in parts: the start word and tag at the
neighbor's reservation, then the east or west body, or the own rows and then
the corner step, with idle words between. A short check before the call
(150 accepts of four runs) found one more fault of the testbench, which is
also fixed: the configuration messages on the east and west lanes were taken
as the ends of side messages, so every corner step left three events early
and the maps came up to 0.188 us before the range.

| Run (first call, then this call) | Warning time % RTL / model | Outside the map range |
|---|---|---|
| h1_m10_w3 at ee9c765 | 94.65 / 38.64 | 0.062 us after it, 41 events |
| h1_m10_w3 at 54b8e6f | 38.52 / 38.64 | none |

Every run passed. The north least offset is 50 core cycles in every run and
76 in h0p5_m10_w3_strobe, where the north strobe is 26 cycles late, against
OFFSET_LIMIT 81. CONFIG_STATUS reads 0x01010101 and core counters 40 to 44
read 0, 0, 12, 140 and 0 at the end of every run.

```
Run                 Seed   Acc    kHz    Busy % R/M Peak Ovf Forced    Map us R/M  DAQ %  Relay Map mg Outside N least
frame_lane_lost      112  1000   95.4   0.40 / 0.30   14   0      0   4.99 / 5.02   71.5  0.935  1.410   0.000      50 PASS
group_reset          114  1000   95.1   0.00 / 0.00   11   0      0   4.98 / 5.03   59.5  0.944  1.419   0.000      50 PASS
h0p5_m10_w3          101  1000  102.3   0.30 / 0.30   14   0      0   5.01 / 5.07   67.5  0.910  1.385   0.000      50 PASS
h0p5_m10_w3_double   109  2000   98.9   0.95 / 1.25   15   0      0   5.31 / 5.33   66.3  0.610  1.085   0.000      50 PASS
h0p5_m10_w3_s106     106  2000   96.4   0.70 / 0.90   14   0      0   5.33 / 5.32   68.2  0.594  1.069   0.000      50 PASS
h0p5_m10_w3_s107     107  1000   98.6   0.30 / 0.40   13   0      0   5.06 / 5.12   61.8  0.869  1.344   0.000      50 PASS
h0p5_m10_w3_strobe   117  1000   97.8   0.40 / 0.40   14   0      0   5.09 / 5.01   62.8  1.081  1.310   0.000      76 PASS
h0p5_m10_w5          104  1000   71.1   6.40 / 5.10   15   0      0   4.96 / 5.01   98.6  0.969  1.444   0.000      50 PASS
h1_m10_w3            102  1000   87.1   5.10 / 5.60   14   0      0   5.01 / 5.08   98.4  0.914  1.394   0.000      50 PASS
h1_m10_w5            105  1000   42.9 16.10 / 14.60   15   0      0   4.97 / 5.02  100.9  0.948  1.427   0.000      50 PASS
h2_m20_w3            103  1000   52.2 19.30 / 19.30   16   0      0   4.92 / 4.97  101.6  1.002  1.477   0.000      50 PASS
h5_m20_w3            108   500   25.8 30.60 / 32.40   15   0      0   4.83 / 5.03  103.0  1.094  1.569   0.000      50 PASS
h5_m20_w3_s116       116   500   26.3 32.00 / 32.60   15   0      0   4.91 / 4.95  102.2  1.019  1.494   0.000      50 PASS
nbr_e_lost           111  1000   97.0   0.90 / 0.50   14   0      7   5.44 / 5.43   62.6  0.481  0.960   0.000      50 PASS
pause_daq            113  1000   96.2   0.40 / 0.30   14   0      0   4.79 / 5.03   61.0  1.135  1.610   0.000      50 PASS
silent_front_end     115  1000   99.7   1.40 / 1.20   14   0      0   4.84 / 5.10   67.6  1.085  1.560   0.000      50 PASS
```

Relay and map margins are in microseconds (RELAY_DEADLINE less the latest
north or south body, 6.4 us less the latest map), outside the fault windows.
Against release 1.1 (b437cc8) the least relay margin at the design occupancy
rose from 0.119 to 0.594 us and in the east-lane fault run from 0.006 to
0.481 us, and the latest map fell from 5.97 to 5.44 us.

## Place and route

The committed seed 4 and seed 1 meet every clock. Seeds 2 and 3 miss, as
they did in the first call with the same netlist and the same figures. The
crossing, hold and I/O budget checks pass on all four seeds.

```
clock                                  seed 4            seed 1            seed 2            seed 3
$glbnet$clk_core                 134.6 /  120.0    127.3 /  120.0    123.1 /  120.0    116.0 /  120.0
$glbnet$clk_sys                  149.9 /  125.0    146.0 /  125.0    124.5 /  125.0    150.3 /  125.0
$glbnet$rgmii_rxc[0]             204.8 /  125.0    210.5 /  125.0    203.0 /  125.0    213.4 /  125.0
$glbnet$rgmii_rxc[1]             197.1 /  125.0    166.1 /  125.0    195.2 /  125.0    193.2 /  125.0
g_group[0].u_lane_group.sclk     159.2 /  150.0    158.6 /  150.0    133.3 /  150.0    156.6 /  150.0
g_group[1].u_lane_group.sclk     191.4 /  150.0    182.2 /  150.0    207.3 /  150.0    187.6 /  150.0
g_group[2].u_lane_group.sclk     176.6 /  150.0    181.3 /  150.0    172.3 /  150.0    169.1 /  150.0
g_group[3].u_lane_group.sclk     207.4 /  150.0    193.5 /  150.0    184.8 /  150.0    189.6 /  150.0
timing_summary: PASS, committed seed 4 meets, other seeds meeting: 1
check_crossings: PASS, 856 crossing nets in 79 classes   (each seed)
check_hold: PASS, worst margin 0.078 ns                  (each seed)
io_budget: PASS, 78 pin directions within their budgets  (each seed)
seed 2: 28 endpoints  -0.83 ns  group 0 sclk | u_framer.in_eof -> u_framer.frame_end
seed 3:  5 endpoints  -0.29 ns  clk_core     | u_slice.u_filter.start -> u_slice.u_filter.start
```

Synthesis gives 46,186 LUT4, 4,422 CCU2C, 881 TRELLIS_DPR16X4, 55,787
flip-flops, 137 DP16KD and 96 MULT18X18D. Seed 4 places 62,830 TRELLIS_COMB
(75.1 %) and 55,784 TRELLIS_FF (66.7 %). The placement of seed 4 by unit is
listed below (tiles, X from the left edge, Y from the top), and its die map
is placement.png.

```
unit                  cells centre X centre Y  central 80 %       bounding box
group 0                8254      9.9     47.3  X3..18 Y27..71     X0..124 Y2..93
group 1                8633     24.2     84.5  X5..42 Y77..92     X0..85 Y42..93
group 2                8086    113.9     49.6  X101..123 Y33..75  X65..126 Y7..89
group 3                9150    103.3     83.0  X77..121 Y69..92   X54..126 Y26..93
slice 0                2251     11.5     12.4  X6..18 Y3..23      X2..71 Y2..86
slice 1                2248     38.0     11.4  X24..57 Y3..19     X19..75 Y2..71
slice 2                2245     27.4     15.9  X15..42 Y4..26     X7..93 Y2..71
slice 3                2249     44.9     20.0  X40..50 Y11..29    X33..89 Y4..77
slice 4                2246     22.8     45.4  X13..35 Y33..59    X8..57 Y19..84
slice 5                2257     16.5     14.0  X5..26 Y4..25      X2..73 Y2..81
slice 6                2248     29.6     26.7  X21..39 Y19..31    X13..80 Y7..81
slice 7                2253     19.8     62.3  X16..24 Y51..75    X10..54 Y32..80
slice 8                2248     34.7     43.5  X25..43 Y29..65    X19..60 Y25..81
slice 9                2249     29.4     61.7  X25..33 Y52..72    X22..63 Y31..89
slice 10               2244     39.3     64.0  X35..44 Y53..74    X11..63 Y30..85
slice 11               2252     46.3     68.3  X43..50 Y56..80    X39..64 Y30..83
slice 12               2249     93.6     20.5  X86..100 Y11..30   X42..122 Y2..73
slice 13               2249     97.2     12.4  X87..108 Y4..21    X49..112 Y2..72
slice 14               2247     80.1     21.0  X73..87 Y13..27    X35..115 Y8..71
slice 15               2249     81.9     37.5  X77..87 Y28..45    X65..95 Y24..73
slice 16               2244     86.8     59.3  X79..94 Y49..68    X68..105 Y29..75
slice 17               2253    103.2     30.1  X96..111 Y20..38   X58..120 Y5..85
slice 18               2256     90.6     44.4  X86..95 Y32..56    X68..120 Y9..78
slice 19               2252     97.5     64.8  X91..103 Y54..75   X69..108 Y29..80
slice 20               2255    114.6     13.7  X107..121 Y4..21   X60..124 Y2..71
slice 21               2251     80.0     65.1  X75..85 Y54..76    X68..88 Y29..80
slice 22               2252    112.1     18.8  X104..121 Y6..27   X55..124 Y3..73
slice 23               2245    107.1     62.7  X102..112 Y53..73  X72..119 Y27..78
crossbar side 0         312     36.4     76.5  X31..42 Y73..81    X20..46 Y64..85
crossbar side 1         312     88.3     77.0  X85..91 Y74..80    X81..102 Y63..83
hub                    5726     63.0     63.3  X48..78 Y30..83    X12..118 Y8..89
flag exchange         12441     58.4     54.1  X43..75 Y32..85    X2..124 Y2..93
Ethernet port 0        1335     55.3      7.8  X51..63 Y2..16     X46..72 Y2..23
Ethernet port 1        1316     88.6      4.5  X69..104 Y2..7     X56..124 Y2..22
Ethernet shared        4892     66.9     14.2  X56..79 Y5..25     X47..93 Y2..33
core control           1701     68.2     49.5  X62..74 Y30..79    X47..83 Y23..93
clocks and resets       105     57.3     11.5  X49..69 Y2..16     X1..70 Y0..94
other                  3632     66.7     47.5  X16..114 Y6..89    X0..126 Y0..95
```

## Tests and models

`make test` passed: unit tests 7 of 7, top-level cases 54 of 54, and the
planted-fault table 16 caught with rows 8 and 19 listed. The exchange model
gave 10,156,831 states (90 s), the decided-input model 307,962 and the
configuration model 1,413,932, with no error, and every one of its 11 broken
copies was caught. The slot model gave 1,554,448 states (safety), 78,501
(liveness) and 2,062,873 (long copy), and its four broken copies were
caught. The netlist smoke test passed, and its copy with one expected word
changed failed.

## What stays open

Seeds 2 and 3 miss (known issue 3 of the README): lane 0's framer of group 0
is placed far from its lane on seed 2, and a unit slice's filter start on
seed 3. The hold margin is 0.078 ns on every seed, each time a core-clock
flip-flop into the write address of a unit slice's distributed RAM with an
arrival of 0.650 ns, the shortest that the routed netlists show. The
16 runs ended about 6,300 s into the long-runs step, and the selftest took
most of the rest, judging every run again to find a passing one and then
each of its planted copies, at about 100 s a check spent in the rate
model's store port waits. A later commit (69b3c0b) finds the waits by
bisection, and the check of h0p5_m10_w3 from this call then takes 8 s and
prints the same record.
