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
| `make pnr` | Place and route on four seeds side by side (the first, seed 3, is the committed one), then per seed the failing-path listing, the routed crossing and hold checks, a placement picture and the bitstream of the committed seed; about 40 minutes |
| `make release` | All of the above and the bitstream, from a clean checkout |

`.ci/run` installs Debian's python3-pytest and python3-numpy, checks that
the flow's tools are on the path and runs `make test`. The Murphi models
need Debian's rumur package. Make `build/` a link to a folder outside the
checkout before long runs.

## Status

Figures name the commit they come from.

| Item | Result | Commit |
|---|---|---|
| Top-level cases | 19 of 19 pass | 3c4fdfc |
| Line coverage of rtl/ | 96.9 % (3,651 of 3,768 lines), target 90 % | 73abbcf |
| Unit tests with planted faults | all pass (common FIFO with and without its output stage, lanes, exchange, readout, Ethernet, control) | 3c4fdfc |
| CI in a clean clone with an empty HOME | `make test` passes in 7 min 3 s | 3c4fdfc |
| Planted faults (mutation table) | 4 of 4 caught | 3c4fdfc |
| Pin plan | frozen; check against the Trellis I/O database passes and fails on eleven broken copies | ef6775b |
| Murphi models | exchange 6.48 M states in 69 s without error; slots 1.24 M states (safety), 66 k (liveness), 1.62 M (long copy) without error; all eight broken copies caught | a8dac3a |
| Rate model, 100 kHz | busy on 0.553 % of accepts, no forced event, no overflow, worst map 5.69 us, DAQ load 63.4 % | d5cd2b4 |
| Synthesis | 54,637 logic cells (65.3 %), 60,163 flip-flops (71.9 %), 134 of 208 block RAMs, 96 of 156 multipliers | a7183b9 |
| Place and route, four seeds | seed 3 meets every clock (core 120.6 MHz against 120, system 156.4 against 125, divided clocks 161.6 to 188.6 against 150, receive clocks 189.3 and 186.8 against 125); seed 1 misses group 2's divided clock (138.9 MHz), seed 2 the core clock (110.7 MHz), seed 4 was stopped while routing; crossing and hold checks pass on seeds 3, 1 and 2; bitstream packs (runs/2026-12-21-full-size-routing, run H) | ad82a81 |
| Place and route, previous four seeds | all four routed; seed 3 met every clock, seeds 1, 2 and 4 missed the core clock (run G) | a7183b9 |
| Out-of-context timing | see the table below | a7183b9 |

Out-of-context runs put each unit alone on the device with its clocks a
third above their targets.

| Unit (one instance) | Clock, target | Fmax, seeds 1 to 4 | Logic cells | Block RAM | Multipliers |
|---|---|---|---|---|---|
| lane_group | SCLK 200 MHz | 162.2 MHz (one seed), missed | 4,005 | 6 | 0 |
| | core 160 MHz | 220.9 MHz | | | |
| flag_exchange | core 160 MHz | 162.8 MHz (one seed) | 4,487 | 6 | 0 |
| unit_slice | core 160 MHz | 173.3, 156.3, 174.6, 164.4 MHz, missed on seed 2 | 880 | 4 | 4 |
| readout_hub | core 160 MHz | 169.8, 186.6, 185.7, 185.6 MHz | 2,761 | 4 | 0 |
| | system 125 MHz | 141.0 to 156.6 MHz | | | |
| eth_system | system 166 MHz | 165.95, 172.4, 174.2, 169.2 MHz, missed on seed 1 by 0.05 MHz | 4,036 | 3 | 0 |
| | receive 166 MHz | 181.8 to 209.6 MHz | | | |
| | core 160 MHz | 238.2 to 273.3 MHz | | | |
| core_ctrl | core 160 MHz | 168.9, 165.4, 165.3, 168.0 MHz | 1,900 | 1 | 0 |

The logic cells are those of a flat synthesis of the unit alone (specification,
section 6.8); nextpnr counts a few more once it packs them.

## Known issues

1. **Every clock met on one seed only.** In the four-seed run at ad82a81
   seed 3 meets every clock, with the crossing and hold checks passing, but
   seed 1 misses group 2's divided clock (138.9 MHz against 150, one
   endpoint in the framer's CRC check), seed 2 the core clock (110.7 MHz
   against 120, the filter's multiplier path and the BX edge), and seed 4
   was stopped after 33 minutes of routing with 54,473 arcs left. The
   release needs a second seed that meets every clock
   (runs/2026-12-21-full-size-routing, run H). Run H includes a trainer
   change of ad82a81 that was taken back in the next commit, see item 11,
   so the design as it stands is run G's apart from the throttle
   registers.
2. **Flip-flop use at 71.9 %.** The whole design has 60,163 flip-flops. Above
   70 % the static placer's final legalisation stalled on some seeds for
   over 20 minutes (runs B to E of the record), and the heap placer found no
   legal site for some flip-flops; make pnr stops a seed after PNR_TIMEOUT.
   The filter holds 758 flip-flops a unit (18,000 in all), among them its
   multiplier input and product registers, which Yosys keeps in the fabric
   because it packs no register into MULT18X18D. The next step is to
   instantiate the multipliers with their own registers.
3. **Area above the estimate.** By unit, 50,324 logic cells against the
   customer's 45,600 LUTs; the whole design takes 54,637 (65.3 %). The unit
   slice (filter and bank) is 880 cells against 600 estimated, and a frame
   lane 668 against 550 since it decodes in logic.
4. **Out-of-context misses.** The lane group's divided clock reaches
   162.2 MHz against 200 MHz out of context, where nextpnr routes it on
   fabric (in the whole design it has its global network and reaches 131.8
   to 190.0 MHz against 150 over runs G and H). The unit slice reaches 156.3 MHz on seed 2
   against 160 and the Ethernet system clock 165.95 MHz on seed 1 against
   166; the other seeds meet.
5. **Strobe capture margin.** The accept, BC0 and resync flip-flops are in
   the fabric, and their routed input delay (3.4 to 3.7 ns on run A) is over
   the 2.63 ns setup margin of BX_PHASE 1, its reset value, before the clock
   insertion delay, which nextpnr does not report. Runs must set BX_PHASE to
   2 (10.97 ns margin) until the input delay is shown to fit.
6. **Release runs not made.** The full-length Verilator runs at the stated
   rates and the smoke test on the synthesized netlist were not run. The
   Murphi models were not rerun after the exchange receive path was rebuilt
   around one shared engine; the models describe the protocol, not that
   engine.
7. **Later change not built.** Per-crystal thresholds are not built; the
   threshold lookup sits in one module (rtl/readout/zs_threshold.sv) for it.
8. **Assumed figures.** The DELAYF tap of 25 ps, the MOVE pulse spacing and
   the sampling window of the cell models are assumed and unchecked against
   the device; the ECLKSYNCB STOP and CLKDIVF RST start-up sequence is not
   implemented. The hold check assumes 0.30 ns of clock skew between logic
   tiles and none within one tile. The strobe and RGMII I/O budgets rest on
   assumed pin figures, and nextpnr does not analyse I/O timing.
9. **Margins the model shows.** In the worst legal burst with a primitives
   message in flight, side messages arrive 0.16 to 0.24 us before the 4.9 us
   relay deadline. Busy falls on 0.553 % of accepts, above the 0.2 % to
   0.5 % the design review gave without the flag lane and the frame copy.
10. **Weaknesses found and left.**
    - The guard that holds a map at least 32 core cycles after its accept is
      shown by a unit case of the exchange, but no top-level case has every
      input down at an accept.
    - An overlong message on the tower-flag lane counts as bad flags only.
    - The exchange's shared receive engine relies on words at least five
      cycles apart on each lane; a simulation check stops on a lost word.
    - Lane training is shared per group: a lane that needs training waits
      for a scan in progress, a dead lane delays its group by one comma wait
      per scan, and the retrain wait is 3,072 to 4,096 cycles.
    - Some lane counters and the CRC have no reset and are loaded before
      use; only the 20 us Icarus run checks them for unknown values.
    - The unit slice relies on the map of a slot reaching it on the down bus
      before the builder's report command for that slot.
    - The hub's slot RAMs hold unknown contents after a reset and are read
      only while a slot is reserved. The Murphi slot model was not checked
      against the cycle the hub now takes to see a reservation.
    - The UDP checksum shortcut holds only while the IP total length is
      below 0xFFFF, which every sent frame is.
    - After one overflow a later accept can overflow with fewer than 16
      outstanding events, which the held out-of-sync line already reports.
11. **Thin out-of-context margin of the flag exchange.** Its unit test places
    it alone at 160 MHz on one seed. Commit ad82a81 registered a compare in
    the 240 Mb/s trainer, which removed a core-clock miss of run G's seed 2,
    but the changed netlist placed the exchange at 153.6 MHz, and a
    registered counter-pulse stage tried next gave 156.7 MHz with a
    different path (read pointer, LUT RAM, east transmit register). Both
    were taken back, and the exchange is again the netlist that reached
    162.8 MHz. Its worst paths are the part-decision and transmit-select
    logic, which need pipelining.

## Packages

rumur comes from Debian's rumur package. No package named by the
requirements was missing from the registries.
