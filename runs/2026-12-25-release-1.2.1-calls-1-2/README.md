# Release 1.2.1, `make release` calls 1 and 2 at 96ec933 (2026-12-24)

Both calls ran on clean clones of commit 96ec933 with an empty build folder
and an empty HOME, on a machine of 15 cores. Synthesis gave the same netlist
in both (MD5 3b2639a47ffb47010c6fd9f3db3d0ae0): 46,285 LUT4, 4,427 CCU2C,
884 TRELLIS_DPR16X4, 55,796 flip-flops, 137 DP16KD and 96 multipliers. Both
calls failed, and both were stopped once their outcome was known.

| Step | Call 1 | Call 2 |
|---|---|---|
| testbench | PASS, 51 s | PASS, 56 s |
| synth | PASS, 320 s | PASS, 389 s |
| model | PASS, 746 s | PASS, 772 s |
| model-figures | PASS, 725 s | PASS, 572 s |
| coverage | PASS, 97.6 % of 4,382 RTL lines, 1,797 s | PASS, 97.6 %, 1,578 s |
| test | FAIL, planted-fault row 16 timed out after 900 s | FAIL, the same |
| sim-netlist | PASS, 2,644 s | PASS, 2,510 s |
| pnr | 1 of 4 seeds meet (read from the seed logs after the call was stopped) | stopped |
| long-runs | stopped | stopped |

## Planted-fault row 16

Row 16 ties the PLL reset of clock_reset high, and its check builds the
whole testbench in Verilator and runs the nominal case. In call 1 two
sets of top-level cases of the development line, of four jobs each, shared
the machine with the release steps, and in call 2 the four placement seeds
of call 1 did. The check passed its 900 s time-out in
neither. Every other row gave its usual verdict (15 caught, rows 8 and 19
listed misses). A time-out counts as a failure, so the step failed.

## Place and route (call 1)

```
clock                             seed 4    seed 1    seed 2    seed 3    target
$glbnet$clk_core                   134.2     116.6     117.3     128.2     120.0
$glbnet$clk_sys                    142.5     147.6     143.8     149.1     125.0
$glbnet$rgmii_rxc[0]               201.5     199.7     191.5     202.1     125.0
$glbnet$rgmii_rxc[1]               167.5     173.7     158.0     184.1     125.0
g_group[0].u_lane_group.sclk       106.3     145.5     177.2     154.3     150.0
g_group[1].u_lane_group.sclk       196.8     187.5     198.7     183.5     150.0
g_group[2].u_lane_group.sclk       176.2     154.4     131.6     173.7     150.0
g_group[3].u_lane_group.sclk       186.7     198.9     198.4     189.6     150.0
```

Only seed 3 met every clock, so the closure target (the committed seed and
one other) was missed with this netlist, whatever seed is committed. Seed
4, the committed seed of release 1.2, missed group 0's divided clock by
3.0 ns on lane 0's framer. Its cells lay at X 9, 56 and 63 tiles from the
left edge (the lane's pins are at the left edge), and the longest route of
the path was 4.65 ns. Seed 1 missed group 0's clock on a route from X 112
to X 18, and seed 2 group 2's clock, in the same way, as seed 2 of
release 1.2 did on lane 0's framer. Seeds 1 and 2 also missed the core
clock by 3 MHz (a unit slice's filter start, as in seed 3 of release 1.2).

The planted-fault checks now get 1,800 s each. A trial that holds the
logic cells of groups 0 and 1 in the left half of the die and those of
groups 2 and 3 in the right half is recorded in
runs/2026-12-25-release-1.2.1-floorplan-halves.

placement.png is the die map of call 1's seed 4, drawn afterwards by
scripts/placement_png.sh from its routed netlist.
