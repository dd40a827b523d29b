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
| `make test` | CI: lint, unit tests, Python tests, the 37 top-level cases, self-test with the ordering checks', the latency judge's, the slice table's and the DAQ port's planted faults, Icarus four-state run with its planted X, planted faults, synthesis, packing with the LPF and the strobe register check, pin check |
| `make model` | Murphi models of the neighbor exchange and the slot life cycle, with their broken copies (rumur, outside CI) |
| `make model-figures` | Rate, throttle and data-reduction figures (outside CI) |
| `make burst-search` | Every legal accept burst of 240 BX at the exchange counts of the RTL, worst relay and map into model/burst_search.txt (outside CI, about four minutes) |
| `make coverage` | Line coverage of rtl/ over the top-level cases |
| `make pnr` | Place and route on four seeds side by side (the first, seed 2, is the committed one), then per seed the failing-path listing and the routed crossing, hold and I/O budget checks, then a die map coloured by unit and the bitstream of the committed seed; about 30 minutes |
| `make sim-netlist` | Nominal case on the netlist of `make synth`, beside a copy with one expected word changed that must fail (outside CI, about 17 minutes) |
| `make long-runs` | Closed-loop full-length runs of the whole board at 100 kHz against the bit-exact model, with skewed frame lanes, drifting group clocks, counter polls over the control port and five fault runs, every relay and map checked against the rate model's range (outside CI, LONG_JOBS=10 side by side, runs failing for a listed reason in tests/known_failures_long.txt) |
| `make release` | Checks every tool it uses (scripts/check_tools.sh), then all of the above side by side, with a log and time per step in build/release; run from a clean checkout |

`.ci/run` calls scripts/check_tools.sh, which installs Debian's
python3-pytest and python3-numpy where they are missing and checks that the
flow's tools are on the path, and then runs `make test`. `make release` calls
the same script for rumur and librsvg2-bin as well. The Murphi models
need Debian's rumur package. Make `build/` a link to a folder outside the
checkout before long runs.

## Status

Release 1.0 is the design, testbench and flow of commit e3ad4d9. Its runs
and their commits are listed in runs/2026-12-22-release-1.0. Figures name
the commit they come from.

| Item | Result | Commit |
|---|---|---|
| Top-level cases | 32 of 32 pass, no listed miss; every case also checks the DAQ frames in wire order against the model's list, with the header fields of each packet | 2daf99d |
| Line coverage of rtl/ | 97.1 % (3,887 of 4,004 lines) over the 28 cases of that commit, target 90 % | d64a560 |
| Unit tests with planted faults | all pass (common FIFO, lanes with the start-up sequence faults, exchange with five broken copies and four placements, readout with four planted faults, Ethernet, control with the in-flight refusal and silent lane faults) | e3ad4d9 |
| CI in a clean clone with an empty HOME | `make test` passes in 14 min 53 s | e3ad4d9 |
| Planted faults (mutation table) | 13 rows run three side by side in 8 min 35 s here (JOBS=3, against 3 min 37 s for the first four rows one at a time): 10 caught, 3 listed in tests/known_failures_mutation.txt (row 8 equivalent, rows 10 and 11 caught by make lint and read_slang but not by their own checks) | 5efe91a |
| Ordering checks and four-state run | the two ordering assertions never fire in the top-level cases and each fires on its planted fault, as does the DAQ port without its abort in reset_core_in_packet; the Icarus run checks 26 control output bits for at least 20 us after reset and catches a planted X on phy_mdio | e3ad4d9 |
| Pin plan | frozen; check against the Trellis I/O database passes and fails on eleven broken copies | ef6775b |
| Murphi models | `make model` from a clean clone: exchange 6.48 M states in 59 s without error (decisions only, 124 k); slots 1.55 M states (safety, 109 s), 79 k (liveness), 2.06 M (long copy, 94 s) without error; all nine broken copies caught; 8 min 31 s in all (the slot model has the hub's reservation cycle since e9c1530) | d64a560 |
| Rate model, 100 kHz | busy on 0.553 % of accepts, no forced event, no overflow, worst map 5.69 us, DAQ load 63.4 % (the model lacks the exchange's decision and encoder cycles of e9c1530) | d5cd2b4 |
| Full-length runs, closed loop at 100 kHz | 9 of 9 runs pass in one call of `make long-runs` (62 minutes, nine side by side), 10,000 accepts, every fragment and neighbor message as the bit-exact model, no overflow, no forced event, no map at its deadline, worst map 5.67 us against 6.4; at 0.5 % high and 10 % medium towers busy on 0.2 % to 0.95 % of accepts against 0.3 % to 1.1 % in the rate model on the same candidates, DAQ load 61.2 % to 69.5 % at 680 to 794 bytes (runs/2026-12-22-long-runs); the runs have changed since, see item 5 | c33e2e0 |
| Netlist smoke test | `make sim-netlist` from a clean clone on the netlist of b565323: the nominal case passes (173.2 us simulated in 47 s) and the copy with one expected word changed fails; 16 min 5 s in all | d64a560 |
| Synthesis | 51,686 logic cells (61.8 %), 54,752 flip-flops (65.5 %), 134 of 208 block RAMs, 96 of 156 multipliers | b565323 |
| Place and route, four seeds | seeds 3 (committed) and 2 meet every clock: core 139.3 and 129.8 MHz against 120, system 152.3 and 151.7 against 125, divided clocks 168.2 to 207.2 against 150, receive clocks 181.0 to 209.2 against 125; seed 1 misses group 2's divided clock (148.2 MHz, one endpoint) and seed 4 the core clock (113.3 MHz); crossing checks (855 nets in 78 classes) and hold checks (worst 0.078 ns) pass on all four; no seed needed the time-out; bitstream packs (runs/2026-12-22-closure, run s2d) | b565323 |
| I/O budgets | all 78 pin directions within budget on all four seeds; worst margins: strobes 2.134 ns (setup, BX_PHASE 1), RGMII receive 0.195 ns, RGMII transmit 0.600 ns, frame lanes 0.196 ns, 240 Mb/s lanes 0.411 ns in and 0.494 ns out, MDIO 20.46 ns, throttle lines 22.6 ns, on the assumed figures of flow/io_budget.txt | b565323 |
| Out-of-context timing | see the table below | per row |

Out-of-context runs put each unit alone on the device with its clocks a
third above their targets. A unit passes when it meets on three of four
seeds.

| Unit (one instance) | Clock, target | Fmax, seeds 1 to 4 | Logic cells | Block RAM | Multipliers | Commit |
|---|---|---|---|---|---|---|
| lane_group | SCLK 200 MHz | 206.0, 220.7, 197.7, 200.6 MHz | 4,229 | 6 | 0 | d4a1df8 |
| | core 160 MHz | 226.7, 233.2, 228.9, 228.5 MHz | | | | |
| flag_exchange | core 160 MHz | 171.9, 172.6, 175.5, 171.1 MHz | 4,720 | 6 | 0 | e9c1530 |
| unit_slice | core 160 MHz | 172.6, 180.8, 179.9, 168.3 MHz | 883 | 4 | 4 | 849f7c9 |
| readout_hub | core 160 MHz | 169.8, 186.6, 185.7, 185.6 MHz | 2,814 | 4 | 0 | 2125828 |
| | system 125 MHz | 148.9, 141.0, 156.6, 147.2 MHz | | | | |
| eth_system | system 166 MHz | 173.6, 173.5, 174.2, 179.0 MHz | 4,221 | 3 | 0 | dbfa57d |
| | receive 166 MHz | 201.1 to 218.8 MHz | | | | |
| | core 160 MHz | 264.1 to 268.1 MHz | | | | |
| core_ctrl | core 160 MHz | 168.1, 173.5, 167.9, 166.8 MHz | 1,900 | 1 | 0 | 2125828 |

The logic cells are those of a flat synthesis of the unit alone (specification,
section 6.8), counted as LUT4 plus two per CCU2C and two per DPR16X4, at
commit d64a560; nextpnr counts a few more once it packs them.

## Known issues

1. **Two of four seeds miss.** In run s2d (runs/2026-12-22-closure) the
   committed seed 3 and seed 2 meet every clock with the hold, crossing and
   I/O budget checks passing, which is the release condition. Seed 1 misses
   group 2's divided clock by one endpoint (lane FIFO commit into the
   framer's close reasons, -0.08 ns, 148.2 MHz) and seed 4 the core clock
   on nine endpoints (a bank's block RAM output into its fabric read
   register, -0.50 ns, 113.3 MHz, see item 10). The committed seed has
   16 % of margin on the core clock.
2. **Lane group divided clock.** In the `make pnr` run of ed5fcfe group 0
   missed on seeds 3 and 1 (139.9 and 146.9 MHz), both on the framer's
   marker_pending, whose clock enable held its own output. That flip-flop
   and the other enable loops of the framer and the trainer were removed in
   d4a1df8 (runs/2026-12-22-lane-enable-loops), but the whole design has not
   been placed again since, so the full-design figures of that commit are
   not known. Alone, with its divided clock on a global network, the lane
   group of d4a1df8 meets 200 MHz on three of four seeds (206.0, 220.7,
   197.7, 200.6 MHz), seed 4 by 0.015 ns. What remains near the limit is the
   link layer's decode logic and aligner.
3. **Area above the estimate.** By unit, 51,763 logic cells against the
   customer's 45,600 LUTs; the whole design takes 51,686 (61.8 %). A unit
   slice is 883 cells against 600 estimated, and a lane group 4,229 against
   3,300, since the lanes decode in logic and start their edge clocks
   themselves.
4. **I/O budgets rest on assumed figures.** nextpnr gives the primary clock
   networks zero delay and leaves out the pad, DELAYF, ECLKSYNCB and PLL
   delays, so flow/io_budget.txt supplies them, each marked assumed. The
   RGMII receive delay of 50 taps was chosen to centre the window on the
   assumed network delay of 1.0 to 1.5 ns and tap of 20 to 30 ps; the
   device's SCLK_CENTERED setting (39 taps) left -0.017 ns of hold on the
   same figures (run s2c). The throttle outputs and the strobes meet with
   wide margins, the frame lanes by 0.196 ns and the 240 Mb/s lanes by
   0.411 ns, both on assumed eye widths.
5. **Full-length runs.** The figures above come from the runs of c33e2e0.
   Since then every run skews three lanes of each frame group by -1 ns and
   three by +1 ns, runs the group clocks at -40, +40 ppm and two offsets
   between, polls the counters over the control port and checks them at
   the end, loads a per-crystal table, and takes neighbor boards at this
   board's own exchange cycles. Every relay and map is checked against the
   rate model's range, and five fault runs were added. The whole target has
   not been run on the integrated design. Every run of 30 accepts passes
   (runs/2026-12-22-long-runs-faults). Runs of 1,000 accepts took 3,100 to
   3,260 s each with ten side by side at a machine load of 20 to 60, so the
   target, about 225 ms of simulated time at 3 to 7 us a second, is not
   shown within 75 minutes on ten cores. Skews between the ends of the range
   are left out to save simulation time, and busy and DAQ load are compared
   with the rate model's figures only by reading the summary.
6. **Later change not built.** Per-crystal thresholds are not built; the
   threshold lookup sits in one module (rtl/readout/zs_threshold.sv) for it.
7. **Assumed cell behaviour.** The DELAYF tap of 25 ps, the MOVE pulse
   spacing and the sampling window of the cell models are assumed and
   unchecked against the device. The edge clock start-up sequence is checked
   in simulation against the project's models of ECLKSYNCB, CLKDIVF and
   IDDRX2F, whose behaviour on a reset released with the edge clock running
   is assumed. The hold check assumes 0.30 ns of clock skew between logic
   tiles and none within one tile. nextpnr does not time the path from the
   input to the output registers inside MULT18X18D; the Trellis speed 8
   figures bound it by 5.68 ns against the 8.33 ns core period.
8. **Thin deadline margins.** The worst legal burst (accepts at 0, 3 and
   25 BX behind a primitives message) has its relayed corners decided
   5.012 us after its accept and its map at 6.079 us, from the exchange
   counts of the RTL (model/burst_search.txt). The defaults RELAY_DEADLINE
   608 and MAP_DEADLINE 750 leave 0.054 us over that relay, 0.050 us for a
   relay sent at the deadline and 0.050 us to the 6.4 us budget. A change
   that adds a cycle or two to the exchange's receive or transmit path
   must be run through `make burst-search` again. The rate model's event
   simulation takes the same counts and at 100 kHz (200,000 accepts, seed 1)
   gives a worst map of 6.08 us with no forced event, while
   doc/model_results.rst still holds its figures from before the change.
   The long runs of release 1.0 predate the change.
9. **Cut packets at the top level only.** The cases reset_core_in_packet,
   reset_core_first_packet and reset_core_middle_packet cut the last, the
   first and a middle packet of a fragment with a core reset, and
   reset_sys_daq_head stops the oscillator so that the system reset meets the
   DAQ port's head read of a fragment's third packet. Each case lists every
   DAQ frame the model expects, in order. The system reset is timed by a
   bound check on the DAQ port and lands where the PLL model's lock check
   puts it, two to five system cycles after the oscillator stops (head word
   1 at the commit of the case), so a change of that model can move it out
   of the head read, which fails the case. No unit testbench cuts a packet,
   and no case cuts a packet with a machine clock stop or a system reset
   inside a frame.
10. **Weaknesses found and left.**
    - An overlong message on the tower-flag lane counts as bad flags only.
    - The exchange's shared receive engine relies on words at least five
      cycles apart on each lane; a simulation check stops on a lost word.
    - Lane training is shared per group: a lane that needs training waits
      for a scan in progress, a dead lane delays its group by one comma wait
      per scan, and the retrain wait is 3,072 to 4,096 cycles.
    - Some lane counters and the CRC compare have no reset and are loaded
      before use; only the 20 us Icarus run checks them for unknown values.
    - The hub's slot RAMs hold unknown contents after a reset and are read
      only while a slot is reserved.
    - The UDP checksum shortcut holds only while the IP total length is
      below 0xFFFF, which every sent frame is.
    - After one overflow a later accept can overflow with fewer than 16
      outstanding events, which the held out-of-sync line already reports.
    - A resync ends the silent state of a lane, so a front end that is still
      silent costs one more FRAME_TIMEOUT after the resync, and a frame that
      becomes visible within about two cycles of a timeout can still have
      its event decided missing.
    - A write of 1 to RUN_CONTROL while the run is already enabled, in the
      cycle of a reservation, can answer OK instead of refused; it changes
      nothing either way.
    - The event buffer banks and the event counters read through the DP16KD
      output register since f9b53b5 (declared for synthesis in rtl/cells).
      The other block RAMs do not: the lane FIFOs, the DAQ buffer and the
      Ethernet receive FIFOs read first-word fall-through, which needs the
      next read address a cycle ahead, the primitives store has a read
      latency of one cycle that the builder relies on, and the exchange
      decode tables are ROMs behind a fabric register. Out of context the
      bank RAM path is no longer the worst path of unit_slice (176.2, 174.4,
      181.2, 171.8 MHz) and core_ctrl reaches 182.3, 176.9, 164.4, 179.8 MHz.
      The full design has not been placed and routed since, so the miss of
      seed 4 in item 1 is not shown to be gone. The kept-word multiplexers
      add about 1,500 LUT4 (53,225 logic cells, 63.6 %, in synthesis).
    - The ordering check of reservations cannot tell that a reservation
      belongs to the same event as the map, because the hub interface
      carries no event number. The netlist run is two-state, and Icarus runs
      none of the bound checks.
    - The strobe window cases take the core clock edges exactly on the
      machine clock edges, as the PLL model places them, so the 0.7 ns edge
      error of the budget is not simulated.
    - Three planted-fault rows survive their own unit runs and are listed
      misses: one equivalent, and two loop bounds turned from < to <= in
      generate loops, whose extra iteration touches only elements that do
      not exist. make lint and read_slang reject those two copies. The
      planted faults now take about 8.6 minutes of CPU-limited wall time
      here against 3.6 before, and no clean-clone CI run has been made
      since they were added.
11. **Strobe skew between boards not bounded.** RELAY_DEADLINE and
    MAP_DEADLINE count from each board's own strobe, and a relay sent at
    the deadline reaches the far board 12 bits (0.050 us) before its map
    deadline at the highest counts (ardeer-srp Specification, section 6.3).
    No assumed figure bounds how much later the accept strobe can reach a
    relaying board than its north or south neighbor, and a difference above
    0.050 us forces the relaying board's own rows there whenever a relay
    goes at the deadline (ardeer-srp Design Review, finding H2).
    tb_exchange_pair run with +far_release=4 +late=22, a strobe 0.15 us
    later, forces them in 2 of 20 events (commit ae4c208); the run is not
    part of CI. Every board of a run must also hold the same two deadlines
    (finding H1).

## Packages

rumur comes from Debian's rumur package. No package named by the
requirements was missing from the registries.
