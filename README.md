# ardeer-srp

Production image of a calorimeter selective-readout board: an LFE5U-85F,
speed grade 8, CABGA554, written in SystemVerilog and built with the open
flow (Yosys with read_slang, nextpnr-ecp5, ecppack, Verilator, Icarus,
rumur). The board serves 600 crystals in 24 read-out units at a 100 kHz
accept rate, exchanges edge flags with eight neighbor boards, makes each
event's readout map within 6.4 us of the accept and ships fragments as UDP
packets on a Gigabit Ethernet port.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | Function, life cycle of an event, budgets with their arithmetic |
| doc/data_formats.rst | Lane messages, fragment, packets, control protocol, register map |
| doc/interface.rst | Ports, registers and the outcome where requests meet |
| doc/clocks_resets.rst | Clock domains, resets and every crossing |
| doc/pin_plan.rst | Frozen pin and bank plan |
| doc/design_review.rst | Review findings, fixes and the test of each |
| doc/verification_plan.rst | Testbench cases, models and release runs |
| doc/model_results.rst | Rate, throttle and data-reduction figures of the model |
| runs/ | Records of the runs that decided something |

## Layout

| Folder | Contents |
|---|---|
| rtl/ | The design: top, clocking, lanes and link layer, exchange, readout, Ethernet, control, common CDC cells |
| sim/models/ | Behavioral models of the ECP5 cells that Yosys has only as black boxes |
| tb/ | Self-checking top-level testbench driving the real pins |
| model/ | Bit-exact Python model, case generator, rate and reduction models, Murphi models |
| tests/ | Generated cases, unit testbenches, Python tests, planted-fault table, known misses |
| constraints/, flow/, scripts/ | LPF, synthesis and placement scripts, checks |

## Commands

| Command | What it does |
|---|---|
| `make test` | CI: lint, unit tests, Python tests, the 19 top-level cases, self-test, Icarus four-state run, planted faults, synthesis, packing with the LPF, pin check |
| `make model` | Murphi models of the neighbor exchange and the slot life cycle, with their broken copies (rumur, outside CI) |
| `make model-figures` | Rate, throttle and data-reduction figures (outside CI) |
| `make coverage` | Line coverage of rtl/ over the top-level cases |
| `make pnr` | Place and route on four seeds side by side, then the routed crossing and hold checks |
| `make release` | All of the above and the bitstream, from a clean checkout |

`.ci/run` installs Debian's python3-pytest and python3-numpy, checks that
the flow's tools are on the path and runs `make test`. The Murphi models
need Debian's rumur package. Make `build/` a link to a folder outside the
checkout before long runs.

## Status

Figures name the commit they come from.

| Item | Result | Commit |
|---|---|---|
| Top-level cases | 19 of 19 pass (runs/2026-12-21-top-level-cases) | 82c2499 |
| Line coverage of rtl/ | 96.7 % (3,489 of 3,608 lines), target 90 % | 82c2499 |
| Unit tests with planted faults | all pass (common FIFO, lanes, exchange, readout, Ethernet, control) | a8dac3a |
| CI in a clean clone with an empty HOME | `make test` passes in 10 min 14 s; planted faults 4 of 4 caught | 3191787 |
| Pin plan | frozen; check against the Trellis I/O database passes and fails on eleven broken copies | ef6775b |
| Murphi models | exchange 6.48 M states in 69 s without error; slots 1.24 M states (safety), 66 k (liveness), 1.62 M (long copy) without error; all eight broken copies caught | a8dac3a |
| Rate model, 100 kHz | busy on 0.553 % of accepts, no forced event, no overflow, worst map 5.69 us, DAQ load 63.4 % | d5cd2b4 |
| Synthesis | 66,201 logic cells (79 %), 52,895 flip-flops, 129 of 208 block RAMs, 96 of 156 multipliers | 2d0e8b4 |
| Place and route | placed; not routed (runs/2026-12-21-first-full-place-and-route) | 2d0e8b4 |
| Out-of-context timing | see the table below | a8dac3a |

Out-of-context runs put each unit alone on the device with its clocks a
third above their targets.

| Unit (one instance) | Clock, target | Fmax | Logic cells | Block RAM | Multipliers |
|---|---|---|---|---|---|
| lane_group | SCLK 200 MHz | 173.6 MHz, missed | 5,856 | 6 | 0 |
| | core 160 MHz | 216.5 MHz | | | |
| flag_exchange | core 160 MHz | 173.5 MHz | 9,024 | 1 | 0 |
| unit_slice | core 160 MHz | 168.1, 164.9, 165.6, 169.9 MHz on seeds 1 to 4 | 1,032 | 4 | 4 |
| readout_hub | core 160 MHz | 164.7, 156.3, 165.2, 154.4 MHz on seeds 1 to 4, missed on 2 and 4 | 4,058 | 4 | 0 |
| | system 125 MHz | 229.2 to 240.2 MHz | | | |
| eth_system | system 166 MHz | 149.3 MHz, missed | about 4,250 | 3 | 0 |
| | receive 166 MHz | 196.5 and 209.4 MHz | | | |
| | core 160 MHz | 267.9 MHz | | | |
| core_ctrl | core 160 MHz | 168.9, 165.4, 165.3 MHz on seeds 1 to 3 | about 2,600 | 1 | 0 |

## Known issues

1. **No routed full design.** The whole design places at 79 % of the logic
   cells, and neither router converged in the runs of this release (runs/
   2026-12-21-first-full-place-and-route). The placer estimates the core
   clock at 67 to 73 MHz against 120 MHz and group 0's SCLK at 123 to 138
   MHz against 150 MHz. No clock is therefore shown met, hold and the
   routed crossing delays are unchecked, no seed was compared, and no
   bitstream was packed. The core-clock paths are not known, because only a
   routed report lists them.
2. **Area above the estimate.** About 66,000 logic cells against the
   customer's 45,600 LUTs: the lane receivers take about 976 cells a lane
   since each lane has its own delay trainer, the exchange about 9,000 (its
   nine link receivers and transmitters about 2,350 of them) and each unit
   slice 1,032 after a 31 % cut. The unit slice cut stopped short of its
   900-cell aim; the rest is in per-slot flags.
3. **Out-of-context misses.** The lane group's SCLK reaches 173.6 MHz
   against 200 MHz out of context, where nextpnr routes the divided clock on
   fabric with up to 1.8 ns of skew; with the clock on its global network it
   reached 181 to 195 MHz. The Ethernet block's system clock reaches
   149.3 MHz against 166 MHz, and the readout hub 154.4 and 156.3 MHz on
   seeds 4 and 2 against 160 MHz.
4. **Release runs not made.** The full-length Verilator runs at the stated
   rates, the smoke test on the synthesized netlist and the four-seed place
   and route with its crossing and hold checks (scripts check_crossings.py
   and check_hold.py, tested on small designs only) were not run. The
   crossing allow-list flow/crossings.txt is not written yet.
5. **Later change not built.** Per-crystal thresholds are not built; the
   threshold lookup sits in one module (rtl/readout/zs_threshold.sv) for it.
6. **Assumed figures.** The DELAYF tap of 25 ps, the MOVE pulse spacing and
   the sampling window of the cell models are assumed and unchecked against
   the device; the ECLKSYNCB STOP and CLKDIVF RST start-up sequence is not
   implemented. The strobe and RGMII I/O budgets rest on assumed pin
   figures, and nextpnr does not analyse I/O timing.
7. **Margins the model shows.** In the worst legal burst with a primitives
   message in flight, side messages arrive 0.16 to 0.24 us before the 4.9 us
   relay deadline. Busy falls on 0.553 % of accepts, above the 0.2 % to
   0.5 % the design review gave without the flag lane and the frame copy.
8. **Weaknesses found and left.** The guard that holds a map at least 32
   core cycles after its accept is shown by a unit case of the exchange
   (with the guard at 0 the map came 10 cycles after the accept), but no
   top-level case has every input down at an accept. An overlong message on
   the tower-flag lane counts as bad flags only, because the message receiver
   stops counting at its longest length. The frame checker relies on words
   at least five cycles apart with no spare cycle. After one overflow a
   later accept can overflow with fewer than 16 outstanding events, which
   the held out-of-sync line already reports.

## Packages

rumur comes from Debian's rumur package. No package named by the
requirements was missing from the registries.
