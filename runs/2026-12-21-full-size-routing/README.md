# Full-size routing of the whole design

The whole design was synthesized (`make synth`, synth_ecp5 -nowidelut with
read_slang keeping marked modules) and placed and routed with nextpnr-ecp5
0.11.1 on the LFE5U-85F, CABGA554, speed 8, with the frozen LPF,
`--placer static`, router1 and no allow-fail or allow-unconstrained option.
The first routed runs of this record came after the area was cut from 66,201
to about 51,500 logic cells. Each run that decided something is listed, the
failed ones too.

## Runs

| Run | Source | Floorplan, seeds | Outcome |
|---|---|---|---|
| A | b48008e | left and right halves, seeds 1 and 2; router2 seed 3 | routed; core 81.1, 76.0 and 74.3 MHz; 2,035 failing endpoints on seed 1 |
| B | working tree of 20:25, before b48008e | halves plus a region per frame group | stalled in the static placer's strict legalisation for over 20 minutes twice; stopped |
| C | b4416b5 | halves, seeds 1 to 3 | stalled in strict legalisation for 25 minutes; stopped. The heap placer (seed 4) found no legal site for a flip-flop in the left region |
| D | 54eb65a | halves, seeds 1 to 4 (`make pnr`) | stalled in strict legalisation; stopped |
| E | 54eb65a | none, seeds 1 to 4; wider halves, seeds 1 and 2; heap placer seed 3 | no floorplan: seed 1 stalled in legalisation, seeds 2, 3 and 4 routed with the core at 121.1, 120.6 and 119.4 MHz; wider halves stalled; heap found no legal flip-flop site |
| F | 54eb65a | block RAMs of each frame group beside its pins, seeds 1, 3, 4 | seeds 1 and 4 routed with the core at 111.8 and 118.9 MHz; seed 3 was still routing after 25 minutes |
| G | a7183b9 | as F, `make pnr`, seeds 1 to 4 | all four routed in 37 minutes side by side; seed 3 meets every clock, seeds 1, 2 and 4 miss the core clock (115.4, 104.3, 110.1 MHz) and seed 4 group 2 SCLK |
| H | ad82a81 | as G, `make pnr`, seeds 3, 1, 2, 4 | seed 3 meets every clock again; seed 1 misses only group 2 SCLK (138.9 MHz, one endpoint); seed 2 misses the core clock (110.7 MHz); seed 4 was stopped after 33 minutes of routing with 54,473 arcs left |

Runs B to E stalled in the static placer's final legalisation once
flip-flop use reached 71 % (59,467 flip-flops), just over the placer's 70 %
spreading target; at 69.5 % (run A) both seeds went through. Regions on
logic cells made it worse, so the floorplan now constrains only the frame
groups' block RAMs.

## Utilization, run E seed 2

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB | 52,176 | 83,640 | 62.4 % |
| TRELLIS_FF | 59,467 | 83,640 | 71.1 % |
| DP16KD | 146 | 208 | 70.2 % |
| MULT18X18D | 96 | 156 | 61.5 % |
| TRELLIS_RAMW | 499 | 10,455 | 4.8 % |
| TRELLIS_IO | 76 | 365 | 20.8 % |
| DCCA | 11 | 56 | 19.6 % |

## Fmax before and after

The table gives the routed Fmax in MHz of the best seed of each run. The
previous record's placer estimate for the core clock was 72.8 MHz.

| Clock | Target | A seed 1 | E seed 2 | F seed 4 | G seed 3 |
|---|---|---|---|---|---|
| clk_core | 120 | 81.1 | 121.1 | 118.9 | 123.5 |
| clk_sys | 125 | 125.2 | 161.3 | 153.8 | 143.1 |
| group 0 SCLK | 150 | 124.6 | 114.5 | 129.6 | 168.4 |
| group 1 SCLK | 150 | 165.4 | 187.2 | 157.3 | 170.7 |
| group 2 SCLK | 150 | 138.9 | 118.5 | 158.5 | 168.4 |
| group 3 SCLK | 150 | 171.4 | 172.2 | 176.9 | 184.4 |
| rgmii_rxc 0 and 1 | 125 | 193.2, 184.7 | 179.1, 183.3 | 181.1, 168.0 | 131.7, 174.9 |

## Causes and fixes

The first placement (commit 2d0e8b4, previous record) showed Yosys merging
the identical input registers and weight logic of the 24 unit slices into
single copies that drove both edges of the die, one of them with 1,242
loads, and the core reset reaching 14,443 flip-flops on fabric with an
estimated 13.4 ns. unit_slice is now kept as its own module, the crossbar's
per-side registers carry a keep attribute, and the core and system resets
run on global networks (design review F9 and F10).

Run A routed and `scripts/worst_paths.py` listed every failing endpoint:

```
2035 setup endpoints miss their clock period
endpoints  worst ns  clock | launching hierarchy -> capturing hierarchy
       57     -4.00  $glbnet$clk_core | ...g_lane[*].u_lane.u_fifo -> ...g_lane[*].u_lane.frm_ready
      254     -3.70  $glbnet$clk_core | ...g_lane[*].u_lane.u_fifo -> ...u_lane.u_fifo.rd_ptr_gray
      364     -3.12  $glbnet$clk_core | ...g_lane[*].u_lane.u_fifo -> ...u_lane.u_fifo.rd_ptr_next
       96     -1.85  $glbnet$clk_core | ...g_lane[*].u_lane.u_fifo -> ...g_unit[*].u_slice.g_lane[*].u_ram.wr_en
        1     -1.36  ...g_group[0].u_lane_group.sclk | ...g_table[*].u_table.table_rom -> ...u_decoder.next_minus
```

Nearly all ran from an unregistered block RAM output (4.26 ns clock to
output): the lane FIFO entry went through the bank writer's decision into
frm_ready and back into the FIFO's read pointer. The slice now buffers two
entries behind a registered ready (b4416b5). The DAQ buffer gained the same
output stage inside cdc_fifo after the system clock missed on seeds 2 and 3
(d7eefd7).

In runs E and F the core clock meets 120 MHz on two seeds and misses by
under 1 MHz on a third. What is left is the 8b/10b decode table, a block
RAM shared by two frame lanes, whose output still needs 4.26 ns plus a route
to the register beside it:

```
E seed 2: 63 setup endpoints miss their clock period
        9     -2.07  ...g_group[0].u_lane_group.sclk | ...g_table[*].u_table.table_rom -> ...u_table.near_b
       21     -1.77  ...g_group[2].u_lane_group.sclk | ...g_table[*].u_table.table_rom -> ...u_table.near_b
F seed 4: 9 setup endpoints miss their clock period
        3     -1.05  ...g_group[0].u_lane_group.sclk | ...g_table[*].u_table.table_rom -> ...u_table.near_a
        1     -0.07  $glbnet$clk_core | u_flag_exchange.g_order[*].u_order.advance -> ...u_bad_pulse.u_sync.q
F seed 1: 49 setup endpoints miss their clock period
       47     -0.61  $glbnet$clk_core | ...u_slice.u_filter.adc2 -> ...u_slice.u_filter.product3
```

The frame lanes now decode in logic with the same three-cycle latency (about
2,500 more logic cells and 12 fewer block RAMs, 45b3114), and a unit check
shows the synthesized logic giving every code the table's entry. The
multiplier path of the filter (flip-flop, MULT18X18D without its own
registers, flip-flop) is the next core-clock path on some seeds.

## Crossings and hold

`scripts/check_crossings.py` against flow/crossings.txt passes on run E seed
2 and on every seed of run G, with 846 crossing nets in 74 classes. On run A
one reset crossing missed its bound (core reset into a group's pulse
synchronizer, 7.63 ns against 6.67 ns). `scripts/check_hold.py` passes on
runs A and E with a worst margin of 0.017 ns. Before the check took no skew
between a launch and a capture in the same logic tile, run A failed hold on
24 LUT RAM write addresses by 0.037 ns, each launched from a flip-flop in the
RAM's own tile.

## Run G, the recorded result

Run G is `make pnr` at commit a7183b9, with the frame lanes decoding in logic
and the block RAM floorplan. All four seeds passed legalisation and routed.
Seed 3 meets every clock, so it is the committed seed (SEEDS now starts with
3). From build/pnr/timing_summary.txt:

```
clock                                      seed 3           seed 1           seed 2           seed 4
$glbnet$clk_core                      123.5 /  120.0   115.4 /  120.0   104.3 /  120.0   110.1 /  120.0
$glbnet$clk_sys                       143.1 /  125.0   152.3 /  125.0   157.3 /  125.0   152.9 /  125.0
$glbnet$g_group[0].u_lane_group.sclk  168.4 /  150.0   151.7 /  150.0   160.1 /  150.0   151.6 /  150.0
$glbnet$g_group[1].u_lane_group.sclk  170.7 /  150.0   167.1 /  150.0   179.3 /  150.0   160.7 /  150.0
$glbnet$g_group[2].u_lane_group.sclk  168.4 /  150.0   171.0 /  150.0   154.9 /  150.0   131.8 /  150.0
$glbnet$g_group[3].u_lane_group.sclk  184.4 /  150.0   179.9 /  150.0   190.0 /  150.0   183.8 /  150.0
$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN    131.7 /  125.0   191.1 /  125.0   181.7 /  125.0   194.7 /  125.0
$glbnet$rgmii_rxc[1]$TRELLIS_IO_IN    174.9 /  125.0   185.3 /  125.0   194.3 /  125.0   180.1 /  125.0
u_clock_reset.clk_40                  759.3 /   40.0   827.8 /   40.0   382.8 /   40.0  1097.7 /   40.0
```

| Resource, seed 3 | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB | 54,637 | 83,640 | 65.3 % |
| TRELLIS_FF | 60,163 | 83,640 | 71.9 % |
| DP16KD | 134 | 208 | 64.4 % |
| MULT18X18D | 96 | 156 | 61.5 % |
| TRELLIS_IO | 76 | 365 | 20.8 % |
| IOLOGIC | 33 | 224 | 14.7 % |
| EHXPLLL, CLKDIVF, ECLKSYNCB, DCCA | 2, 4, 4, 11 | 4, 4, 10, 56 | |

The crossing check passes on all four seeds (846 crossing nets in 74
classes), and the hold check passes on all four with worst margins of 0.078,
0.078, 0.083 and 0.078 ns (seeds 3, 1, 2, 4). ecppack packs the committed
seed's configuration into a 1.6 MB bitstream. The worst paths of the three
seeds that miss:

```
seed 1: 22 setup endpoints miss their clock period
        8     -0.33  $glbnet$clk_core | throttle_oos -> u_core_ctrl.outstanding
       14     -0.10  $glbnet$clk_core | throttle_oos -> u_readout_core.u_hub.u_tracker.shown_event
seed 2: 12 setup endpoints miss their clock period
       10     -1.25  $glbnet$clk_core | u_flag_exchange.u_rx.g_lane[*].u_link.u_trainer.run_length -> ...u_trainer.best_length
        2     -0.02  $glbnet$clk_core | u_readout_core.g_unit[*].u_slice.u_filter.adc2 -> ...u_filter.product3
seed 4: 34 setup endpoints miss their clock period
        1     -0.92  ...g_group[2].u_lane_group.sclk | ...u_lane.u_framer.crc_before -> ...u_lane.u_receiver.u_word.word_error
       28     -0.75  $glbnet$clk_core | ...u_slice.u_filter.adc2 -> ...u_slice.u_filter.product3
```

The throttle output register at the pin also feeds the core's slot logic,
the 240 Mb/s trainer compares its run lengths in one cycle, and the filter's
multiplier path runs flip-flop, MULT18X18D without its own registers,
flip-flop. Each is a next fix; none was made in this record.

## Run H, after two of those fixes

Commit ad82a81 keeps the throttle registers from merging with the slot logic
and compares the 240 Mb/s trainer's run lengths a cycle ahead. `make pnr`
with SEEDS 3 1 2 4 gave the figures below; seed 4 was stopped by hand after
33 minutes of routing (router1 at 47 s a batch, 54,473 arcs left), so the
summary covers three seeds and the run's own summary step failed on the
missing report, as it should.

```
clock                                      seed 3           seed 1           seed 2
$glbnet$clk_core                      120.6 /  120.0   133.3 /  120.0   110.7 /  120.0
$glbnet$clk_sys                       156.4 /  125.0   156.4 /  125.0   156.1 /  125.0
$glbnet$g_group[0].u_lane_group.sclk  163.5 /  150.0   166.9 /  150.0   164.4 /  150.0
$glbnet$g_group[1].u_lane_group.sclk  188.6 /  150.0   187.0 /  150.0   185.8 /  150.0
$glbnet$g_group[2].u_lane_group.sclk  161.6 /  150.0   138.9 /  150.0   153.1 /  150.0
$glbnet$g_group[3].u_lane_group.sclk  182.0 /  150.0   167.5 /  150.0   176.1 /  150.0
$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN    189.3 /  125.0   175.8 /  125.0   171.8 /  125.0
$glbnet$rgmii_rxc[1]$TRELLIS_IO_IN    186.8 /  125.0   195.4 /  125.0   167.3 /  125.0
u_clock_reset.clk_40                  783.7 /   40.0   883.4 /   40.0   937.2 /   40.0

seed 1: 1 setup endpoints miss their clock period
        1     -0.53  ...g_group[2].u_lane_group.sclk | ...u_lane.u_framer.crc_before -> ...u_lane.u_framer.close_bad
seed 2: 33 setup endpoints miss their clock period
       28     -0.70  $glbnet$clk_core | ...u_slice.u_filter.adc2 -> ...u_slice.u_filter.product3
        5     -0.26  $glbnet$clk_core | u_core_ctrl.bx_edge -> u_core_ctrl.bx_now
```

Seed 3 uses 54,635 logic cells and 60,173 flip-flops. The crossing check
passes on seeds 3, 1 and 2 (846 crossing nets in 74 classes) and the hold
check with worst margins of 0.078, 0.017 and 0.078 ns; ecppack packs seed 3
into a 1.6 MB bitstream. The throttle and trainer paths are gone. The
framer's CRC check and the filter's multiplier path are the next fixes.

The trainer change was taken back in 3c4fdfc. With it the flag exchange,
placed alone by its unit test at 160 MHz, reached only 153.6 MHz on a path
of its own part-decision logic, and a registered counter-pulse stage tried
next gave 156.7 MHz on another path. The design at 3c4fdfc is therefore run
G's apart from the throttle registers, and was not placed again.

placement.png shows seed 3 of run H, drawn from nextpnr's --placed-svg by
scripts/placement_png.sh.

## Not checked

nextpnr does no hold or I/O analysis, so hold rests on the project's check
with its assumed 0.30 ns skew between tiles, and the strobe and RGMII budgets
remain assumed. The routed runs of this record were not simulated.
