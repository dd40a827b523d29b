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

Release 1.1 is commit b437cc8. One `make release` call at that commit, on a
clean clone with an empty build folder and an empty HOME, passed every step
in 93 minutes, with all four seeds meeting every clock
(runs/2026-12-23-release-1.1-call-3). Release 1.1 replaces the three
per-class thresholds of release 1.0 with one signed 32-bit threshold per
crystal (registers 0x2000 + 32u + c, specification section 3), and closes
the whole design again on the pins, bank voltages, clock inputs and clocks
of release 1.0. Release 1.0 is commit e3ad4d9
(runs/2026-12-22-release-1.0).

Two earlier calls placed the RTL without the lane-group reset change of
bedcc1f. The call at a0f2cfb also passed every step, with seeds 2 and 4
meeting (runs/2026-12-23-release-1.1-call-2). The call at 1d35f61 failed one
full-length run, on the runs' own overflow count (runs/2026-12-23-release-1.1).
All three commits report VERSION 0x00010001, with the registers and
formats of 1.1.

Changes since 1.0:

| Change | Where |
|---|---|
| Per-crystal threshold table: 25 entries of distributed RAM in each unit slice, a pipelined write bus with a stage at each side of the die, a master copy in two DP16KD for reads, a clearing sweep of 768 cycles after a core reset while the register port answers core down; THRESHOLD 0x1010 to 0x1012 removed; VERSION 0x00010001 | rtl/readout/threshold_table.sv, rtl/control/threshold_master.sv, core_regs, eth_reg_bridge |
| Neighbor messages held open: start word and tag leave as soon as the event is reserved, the body when its inputs are decided, one idle word after every message; RELAY_DEADLINE 608 and MAP_DEADLINE 750 cycles derived from the worst legal burst | rtl/exchange, specification 6.2 and 6.3 |
| DP16KD output registers on the event banks and counters | rtl/common/block_ram_1k.sv, rtl/cells |
| Lane framer and trainer enable loops removed | rtl/lanes |
| Every lane-group flip-flop on the lane or group reset, since nextpnr binds each logic tile to one LSR net (clocks and resets, section 3) | rtl/lanes, rtl/link/link_decode_table.sv |
| Committed seed 2 | Makefile |
| Tests: 8 new top-level cases (four table cases, three cut-packet cases, the worst legal burst), unit testbenches of the table and of the exchange's cycles and of two boards, 9 new planted-fault rows, the full-length runs under skew, drift, counter polls and five faults | tests/, tb/, model/ |

The table gives what is met and what is open, with the commit each figure
comes from.

| Item | Result | Commit |
|---|---|---|
| Release call | `make release` at b437cc8 from a clean clone, empty build folder and HOME: testbench, synthesis, coverage, Murphi models, rate and reduction figures, netlist smoke test, `make test`, `make pnr` and `make long-runs` pass (runs/2026-12-23-release-1.1-call-3); the call at a0f2cfb, without the lane reset change, passed too with two of four seeds meeting | b437cc8 |
| Top-level cases | 37 of 37 pass, no listed miss | b437cc8 |
| Line coverage of rtl/ | 97.3 % (3,959 of 4,070 lines), target 90 % | b437cc8 |
| Unit tests with planted faults | 7 of 7 units pass, with the thresholds testbench and its eight planted faults, the exchange cycle and two-board testbenches | b437cc8 |
| CI in a clean clone with an empty HOME | `.ci/run` passes in 15 min 20 s on an otherwise idle machine, with the unit tests beside the simulations (21 min 16 s at 0afc98d with them in sequence) | ec8f752 |
| Planted faults (mutation table) | 13 rows: 10 caught, 3 listed in tests/known_failures_mutation.txt (row 8 equivalent, rows 10 and 11 caught only by make lint and read_slang) | b437cc8 |
| Self-tests and four-state run | ordering checks, slice-table fault (fails through keep masks), latency judge, DAQ port abort and the judge's planted difference caught; Icarus four-state run and its planted X on phy_mdio | b437cc8 |
| Pin plan | frozen, unchanged since release 1.0; check passes | b437cc8 |
| Murphi models | exchange 6.48 M states (119 s), decisions 124 k, slots 1.55 M (safety), 79 k (liveness), 2.06 M (long copy), no error, every broken copy caught; unchanged by the table, because it changes no ordering or replay rule | b437cc8 |
| Worst legal burst | `make burst-search` over 1,925,733 legal patterns of 240 BX: relayed corners 5.012 us, map 6.079 us, no relay or map at a deadline; case burst_0_3_25 passes with maps at 4.03 to 6.11 us | 46448e5 |
| Rate model, 100 kHz | busy on 0.553 % of accepts, no overflow, no forced event, worst side message 5.02 us, worst map 6.08 us, DAQ load 63.4 % | b437cc8 |
| Full-length runs | 15 of 15 pass: 16,000 accepts with a per-crystal table, skew at both ends of the cable range, drifting clocks, counter polls and five fault runs; every fragment and neighbor message as the bit-exact model, every relay and map inside the rate model's range, no overflow, worst map 5.83 us, least relay margin 0.119 us outside the fault runs; two runs of 2,000 accepts at the design occupancy (ardeer-srp Model Results, section 5) | b437cc8 |
| Netlist smoke test | nominal case passes on the netlist, the copy with one word changed fails | b437cc8 |
| Synthesis | 55,452 logic cells (66.3 %): 44,970 LUT4, 4,349 CCU2C, 892 TRELLIS_DPR16X4; 54,432 flip-flops, 137 of 208 block RAMs, 96 of 156 multipliers | b437cc8 |
| Place and route, four seeds | seeds 2 (committed), 1, 3 and 4 meet every clock: core 124.8 to 136.2 MHz against 120, system 137.5 to 162.2 against 125, divided clocks 165.5 to 213.9 against 150, receive clocks 159.9 to 213.9 against 125; crossing (856 nets in 79 classes), hold (worst 0.078 ns) and I/O budget checks pass on all four; bitstream packs | b437cc8 |
| I/O budgets | all 78 pin directions within budget on all four seeds; worst margins of seed 2: strobes 2.134 ns, frame lanes 0.196 ns, 240 Mb/s lanes 0.411 ns in and 0.494 ns out, RGMII receive 0.195 ns and transmit 0.600 ns, throttle 23.4 ns, MDIO 20.68 ns, on the assumed figures of flow/io_budget.txt | b437cc8 |
| Out-of-context timing | see the table below | per row |

Out-of-context runs put each unit alone on the device with its clocks a
third above their targets. A unit passes when it meets on three of four
seeds.

| Unit (one instance) | Clock, target | Fmax, seeds 1 to 4 | Logic cells | Block RAM | Multipliers | Commit |
|---|---|---|---|---|---|---|
| lane_group | SCLK 200 MHz | 203.2, 199.2, 212.5, 201.1 MHz | 4,275 | 6 | 0 | bedcc1f |
| | core 160 MHz | 237.1, 244.0, 232.3, 224.3 MHz | | | | |
| flag_exchange | core 160 MHz | 171.9, 172.4, 170.1, 171.5 MHz | about 4,890 | 6 | 0 | d7d6fe4 |
| unit_slice | core 160 MHz | 185.7, 187.5, 179.6, 175.3 MHz | 1,015 | 4 | 4 | eaa55df |
| readout_hub | core 160 MHz | 175.3, 192.1, 169.9, 194.8 MHz | 2,814 | 4 | 0 | eaa55df |
| | system 125 MHz | 143.1, 155.6, 146.4, 148.6 MHz | | | | |
| eth_system | system 166 MHz | 175.0, 175.0, 172.1, 169.9 MHz | 4,221 | 3 | 0 | 1d35f61 |
| | receive 166 MHz | 196.8 to 223.7 MHz | | | | |
| | core 160 MHz | 260.6 to 274.1 MHz | | | | |
| core_ctrl | core 160 MHz | 172.2, 183.1, 183.8, 187.3 MHz | 1,957 | 4 | 0 | eaa55df |

The logic cells are those of a flat synthesis of the unit alone (specification,
section 6.8), counted as LUT4 plus two per CCU2C and two per DPR16X4. The
unit_slice and core_ctrl rows count the table and the master copy (eaa55df),
flag_exchange's cells are its count of e9c1530 with the 173 LUT4 of the
held messages added, lane_group is counted at bedcc1f, and the other rows
are from commit d64a560.

## Known issues

1. **Lane group divided clock out of context.** Alone, the lane group of
   bedcc1f meets 200 MHz on three of four seeds (203.2, 199.2, 212.5,
   201.1 MHz), seed 2 by 0.020 ns, as at d4a1df8 after the enable loops of
   the framer and the trainer were removed (206.0, 220.7, 197.7, 200.6 MHz,
   runs/2026-12-22-lane-enable-loops). The link
   layer's decode logic and aligner are what remain near the limit.
2. **Area above the estimate.** Release 1.1 takes 55,452 logic cells
   (66.3 %) in synthesis and 61,472 TRELLIS_COMB (73.5 %) placed, against
   the customer's 45,600 LUTs. The lane-group resets of bedcc1f account for
   236 LUT4 and 12 CCU2C of that. A unit slice is 1,015 cells against 600
   estimated, and a lane group 4,275 against 3,300, since the lanes decode
   in logic and start their edge clocks themselves. The per-crystal tables add
   1,140 LUT4, 384 TRELLIS_DPR16X4 and 1,008 flip-flops in synthesis, and
   3,535 TRELLIS_COMB placed (run t1 against run t3, the held messages'
   173 LUT4 included), against the plan's 3,100 LUT sites (design review,
   finding T1).
3. **I/O budgets rest on assumed figures.** nextpnr gives the primary clock
   networks zero delay and leaves out the pad, DELAYF, ECLKSYNCB and PLL
   delays, so flow/io_budget.txt supplies them, each marked assumed. The
   RGMII receive delay of 50 taps was chosen to centre the window on the
   assumed network delay of 1.0 to 1.5 ns and tap of 20 to 30 ps; the
   device's SCLK_CENTERED setting (39 taps) left -0.017 ns of hold on the
   same figures (run s2c). The throttle outputs and the strobes meet with
   wide margins, the frame lanes by 0.196 ns and the 240 Mb/s lanes by
   0.411 ns, both on assumed eye widths.
4. **Full-length runs.** The relay margins at the design occupancy are
   0.119 and 0.131 us in the two runs of 2,000 accepts, and 0.006 us in the
   east-lane fault run, where a relay goes at the deadline while the lane is
   down. Busy and the DAQ load are printed beside the rate model's but not
   judged, and the fault windows are wide (250 us before a fault, 200 us
   after). The runs took 91 minutes in the release call of b437cc8 (77 in
   that of a0f2cfb), with the other release steps beside them.
5. **Assumed cell behaviour.** The DELAYF tap of 25 ps, the MOVE pulse
   spacing and the sampling window of the cell models are assumed and
   unchecked against the device. The edge clock start-up sequence is checked
   in simulation against the project's models of ECLKSYNCB, CLKDIVF and
   IDDRX2F, whose behaviour on a reset released with the edge clock running
   is assumed. The hold check assumes 0.30 ns of clock skew between logic
   tiles and none within one tile. nextpnr does not time the path from the
   input to the output registers inside MULT18X18D; the Trellis speed 8
   figures bound it by 5.68 ns against the 8.33 ns core period.
6. **Thin deadline margins.** The worst legal burst (accepts at 0, 3 and
   25 BX behind a primitives message) has its relayed corners decided
   5.012 us after its accept and its map at 6.079 us, from the exchange
   counts of the RTL (model/burst_search.txt). The defaults RELAY_DEADLINE
   608 and MAP_DEADLINE 750 leave 0.054 us over that relay, 0.050 us for a
   relay sent at the deadline and 0.050 us to the 6.4 us budget. A change
   that adds a cycle or two to the exchange's receive or transmit path
   must be run through `make burst-search` again. The rate model's event
   simulation takes the same counts and at 100 kHz (200,000 accepts, seed 1)
   gives a worst map of 6.08 us with no forced event.
7. **Cut packets at the top level only.** The cases reset_core_in_packet,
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
8. **Weaknesses found and left.**
    - An overlong message on the tower-flag lane counts as bad flags only.
    - The exchange's shared receive engine relies on words at least five
      cycles apart on each lane; a simulation check stops on a lost word.
    - Lane training is shared per group: a lane that needs training waits
      for a scan in progress, a dead lane delays its group by one comma wait
      per scan, and the retrain wait is 3,072 to 4,096 cycles.
    - Some registers outside the lane groups (the trainers of the 240 Mb/s
      lanes, the filters, the exchange) have no reset and are loaded before
      use. Only the 20 us Icarus run checks them for unknown values. The
      lane groups' registers all take a reset since bedcc1f.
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
      bank RAM path is no longer the worst path of unit_slice, and in the
      whole design seed 4's core clock rose from 113.3 to 133.5 MHz (run t1,
      runs/2026-12-22-full-run-t1). The kept-word multiplexers add about
      1,500 LUT4.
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
      not exist. make lint and read_slang reject those two copies.
9. **Strobe skew between boards not bounded.** RELAY_DEADLINE and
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
