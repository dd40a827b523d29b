# Release 1.2 exchange, full-size trial t6 (2026-12-23)

Trial t6 placed and routed the whole design with the release 1.2 flag
exchange for the first time. `make pnr` ran on a clean clone of branch
commit f3d088d (CRC-16 neighbor messages, a framer per lane, the two-step
north and south release, the configuration agreement and the strobe offset
monitor, with the lanes' readiness registered for the out-of-context
clock). The package still held the release 1.1 deadlines, which change no
logic. The call took 74 minutes, synthesis included, with other work on the
machine.

## Result

The committed seed 2 and seed 4 meet every clock, and `make pnr` passes.
Seeds 1 and 3 miss the core clock.

```
clock                                    seed 2            seed 1            seed 3            seed 4
$glbnet$clk_core                 125.4 /  120.0    108.2 /  120.0    112.8 /  120.0    128.8 /  120.0
$glbnet$clk_sys                  140.4 /  125.0    153.7 /  125.0    149.1 /  125.0    142.8 /  125.0
g_group[0].u_lane_group.sclk     195.4 /  150.0    181.7 /  150.0    179.7 /  150.0    183.8 /  150.0
g_group[1].u_lane_group.sclk     203.9 /  150.0    169.5 /  150.0    194.3 /  150.0    191.1 /  150.0
g_group[2].u_lane_group.sclk     190.9 /  150.0    192.5 /  150.0    183.2 /  150.0    177.6 /  150.0
g_group[3].u_lane_group.sclk     189.3 /  150.0    199.6 /  150.0    177.8 /  150.0    174.6 /  150.0
timing_summary: PASS, committed seed 2 meets, other seeds meeting: 4
check_crossings: PASS, 856 crossing nets in 79 classes   (each seed)
check_hold: PASS, worst margin 0.078 ns                  (each seed)
io_budget: PASS, 78 pin directions within their budgets  (each seed)
```

The table compares synthesis and placement with the release 1.1 call at
b437cc8.

| Figure | Release 1.1 (b437cc8) | Trial t6 (f3d088d) |
|---|---|---|
| LUT4 | 44,970 | 46,218 |
| CCU2C | 4,349 | 4,406 |
| TRELLIS_DPR16X4 | 892 | 881 |
| Flip-flops | 54,432 | 55,610 |
| TRELLIS_COMB placed, seed 2 | 61,472 (73.5 %) | 62,816 (75.1 %) |
| Core clock, seeds 2, 1, 3, 4 (MHz) | 136.2, 133.7, 124.8, 129.4 | 125.4, 108.2, 112.8, 128.8 |

Seed 2 routed with up to 581 overused wires for most of an hour, against
about twenty minutes for the other seeds.

## Cause of the two misses

The worst paths of the two failing seeds (scripts/worst_paths.py) are listed
below.

```
seed 1: 24 endpoints  -0.91 ns  clk_core | u_core_ctrl.u_regs.run_enable -> u_flag_exchange.g_tx[*].u_tx.words
seed 3:  1 endpoint   -0.53 ns  clk_core | u_slice.u_writer.malformed -> u_slice.frm_valid
         4 endpoints  -0.51 ns  clk_core | u_core_ctrl.u_regs.run_enable -> u_flag_exchange.g_tx[*].u_tx.words
         6 endpoints  -0.16 ns  clk_core | u_slice.u_writer.malformed -> u_slice.held_entry
```

Run enable, a core register placed 34 rows from the exchange, passes
through the accept gate and six LUTs of the configuration and transmit
logic into the synchronous clear of the transmitters' word registers, 9.24
ns with 7.3 ns of routing on seed 1. Out of context the run enable comes
from a register beside the unit, so the path did not show there. The unit
slice path of seed 3 runs between cells placed 46 rows apart in a slice
whose central 80 % spans rows 48 to 73.

## Fix that followed

The run state reached the word registers because they loaded the
configuration body on the open of a configuration message, which the core
derives from run enable. Since 74857e6 the word registers follow the
configuration body while the transmitter is idle, so the open reaches only
the state register, and the configuration messages sent are counted a cycle
later. No count of the exchange timing testbench moved. Out of context the
exchange then reached 169.5, 167.2, 170.2 and 168.0 MHz against 160 on seeds
1 to 4. The unit slice path of seed 3 is unchanged since release 1.1, where
it met, and was left alone.

## Utilization by unit, seed 2

The placed cells of each unit are given below (scripts/placement_map.py).

| Unit | Cells | Central 80 % |
|---|---|---|
| lane groups 0 to 3 | 9,214, 8,112, 8,100, 8,730 | beside their pins |
| unit slices 0 to 23 | 2,244 to 2,257 each | |
| crossbar sides | 312 each | |
| readout hub | 5,486 | X49..86 Y36..90 |
| flag exchange | 12,403 | X43..77 Y50..89 |
| Ethernet ports 0 and 1, shared | 1,356, 1,307, 4,963 | |
| core control | 2,161 | X57..73 Y43..87 |
| clocks and resets | 105 | |
| other | 3,143 | |

The die map of seed 2 is placement.png.
