# Release 1.2, first `make release` call at ee9c765 (2026-12-23)

`make release` ran once on a clean clone of commit ee9c765, with an empty
build folder and an empty HOME, on a machine of 15 cores. The clean-clone
CI check of the same commit ran beside it for its first 38 minutes. The
call failed three steps. The figures below were read 82 minutes after the
start, when the full-length runs had not all ended, and this record was
written before they did.

| Step | Result | Wall time |
|---|---|---|
| testbench | PASS | 153 s |
| model-figures | PASS | 350 s |
| synth | PASS | 1,166 s |
| coverage | PASS, 97.7 % of 4,360 RTL lines (measured on 64ffd73 with the testbench change of ee9c765), target 90 % | 1,289 s |
| model | FAIL, the exchange model cut by its 300 s time-out | 1,455 s |
| test | PASS | 1,599 s |
| sim-netlist | PASS | 2,008 s |
| pnr | FAIL, committed seed 2 misses two clocks | not read |
| long-runs | FAIL, 7 of the first 7 runs reported | not ended |

## Murphi models

The exchange model had explored 7.78 million of its 10.16 million states
when the 300 s limit of mk/model_exchange.mk cut it. It took 85 s alone at
3ac0904. In the call it ran beside synthesis, coverage, the full-length
runs, the top-level cases and the CI check. The time-out counts as a
failure. Since the commit that follows this record, scripts/release.sh runs
the models beside synthesis alone, before the other steps start.

## Place and route

Seeds 1 and 4 meet every clock, and the committed seed 2 does not, so the
release condition is not met.

```
clock                                    seed 2            seed 1            seed 3            seed 4
$glbnet$clk_core                 123.1 /  120.0    127.3 /  120.0    116.0 /  120.0    134.6 /  120.0
$glbnet$clk_sys                  124.5 /  125.0    146.0 /  125.0    150.3 /  125.0    149.9 /  125.0
g_group[0].u_lane_group.sclk     133.3 /  150.0    158.6 /  150.0    156.6 /  150.0    159.2 /  150.0
g_group[1].u_lane_group.sclk     207.3 /  150.0    182.2 /  150.0    187.6 /  150.0    191.4 /  150.0
g_group[2].u_lane_group.sclk     172.3 /  150.0    181.3 /  150.0    169.1 /  150.0    176.6 /  150.0
g_group[3].u_lane_group.sclk     184.8 /  150.0    193.5 /  150.0    189.6 /  150.0    207.4 /  150.0
TRELLIS_COMB placed, seed 2      62,830 / 83,640 (75.1 %)
```

Seed 2 misses group 0's divided clock on lane 0's framer, as in the trial
t4 and the release 1.1 call at a0f2cfb (known issue 3), and the system
clock by 0.5 MHz. Seed 3 misses the core clock on a unit slice's filter
start (5 endpoints, -0.29 ns). The run enable path of trial t6 into the
exchange transmitters no longer appears.

```
seed 2: 28 endpoints  -0.83 ns  group 0 sclk | u_framer.in_eof -> u_framer.frame_end
seed 3:  5 endpoints  -0.29 ns  clk_core     | u_slice.u_filter.start -> u_slice.u_filter.start
```

The crossing, hold and I/O budget results of the four seeds were not read
before this record was written.

## Full-length runs

Every run reported so far fails one map against the rate model's range
widened by 0.117 us, so the maps lie up to 0.062 us after it. The latest is
4.508 us after its accept, 1.9 us inside the 6.4 us budget.

```
FAIL nbr_e_lost (3061 s): event 28 map at 4.483 us, rate model 3.237 to 4.329 us
FAIL frame_lane_lost (3103 s): event 18 map at 4.483 us, rate model 3.237 to 4.329 us
FAIL h1_m10_w3 (3230 s): event 24 map at 4.508 us, rate model 3.237 to 4.329 us
FAIL h0p5_m10_w5 (3513 s): event 22 map at 4.475 us, rate model 3.237 to 4.329 us
FAIL h5_m20_w3_s116 (4188 s): event 9 map at 4.450 us, rate model 3.237 to 4.329 us
FAIL h5_m20_w3 (4197 s): event 1 map at 4.467 us, rate model 3.237 to 4.329 us
FAIL h2_m20_w3 (4120 s): event 13 map at 4.492 us, rate model 3.237 to 4.329 us
```

The range of rate_model.exchange_times takes the release 1.2 counts, but
which step of the chain it leaves short was not found before this record.
The judging of busy and the DAQ load was not reached in the log lines read.

## Next call

The model step is moved ahead of the other steps. The map range of the
rate model must be explained and corrected from the counts, and the
committed seed's group 0 framer path must be met before the call is
repeated.
