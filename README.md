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
| `make test` | CI: lint, unit tests, Python tests, the 70 top-level cases, self-test with the ordering checks', the latency judge's, the slice table's and the DAQ port's planted faults, Icarus four-state run with its planted X, planted faults, synthesis, packing with the LPF and the strobe register check, pin check |
| `make model` | Murphi models of the neighbor exchange and the slot life cycle, with their broken copies (rumur, outside CI) |
| `make model-figures` | Rate, throttle and data-reduction figures (outside CI) |
| `make burst-search` | Every legal accept burst of 240 BX at the exchange counts of the RTL, worst relay and map into model/burst_search.txt (outside CI, about four minutes) |
| `make coverage` | Line coverage of rtl/ over the top-level cases |
| `make pnr` | Place and route on four seeds side by side (the first, seed 1, is the committed one), then per seed the failing-path listing and the routed crossing, hold and I/O budget checks, then a die map coloured by unit and the bitstream of the committed seed; about 80 minutes beside the other release steps |
| `make sim-netlist` | Nominal case on the netlist of `make synth`, beside a copy with one expected word changed that must fail (outside CI, about 17 minutes) |
| `make long-runs` | Closed-loop full-length runs of the whole board at 100 kHz against the bit-exact model, with skewed frame lanes, drifting group clocks, neighbor boards that send as release 1.2 boards do (one run with their strobes offset), counter, configuration and offset monitor polls over the control port, the character error counters and training records of all 29 lanes read after the final poll and judged against the tap derived from each lane's skew or phase, and five fault runs, every relay and map checked against the rate model's range (outside CI, LONG_JOBS=10 side by side, runs failing for a listed reason in tests/known_failures_long.txt) |
| `make release` | Checks every tool it uses (scripts/check_tools.sh), then all of the above side by side, with a log and time per step in build/release; run from a clean checkout |

`.ci/run` calls scripts/check_tools.sh, which installs Debian's
python3-pytest and python3-numpy where they are missing and checks that the
flow's tools are on the path, and then runs `make test`. `make release` calls
the same script for rumur and librsvg2-bin as well. The Murphi models
need Debian's rumur package. Make `build/` a link to a folder outside the
checkout before long runs.

## Qualifying the lanes of an installed board

The commissioning registers of release 1.3 (interface, section 6.5) let an
installer qualify every lane before data taking. They work only while run
enable is clear and no event is outstanding; a scan start, a setting of
TEST_CONTROL and a setting of run enable that break this rule are refused
with status 0x03.

1. Clear the counters (GROUP_RESET bit 4) after the lanes have locked. Read
   TRAIN_RECORD (0x1140 + lane) for the 29 lanes: found must be 1 and the
   trainings count 1. The width of the chosen run, last minus first plus
   one test point, is the lane's eye in steps of 4 taps (frame lanes) or 8
   taps (240 Mb/s lanes).
2. Set TEST_CONTROL bit 0 on this board and its four neighbors. After an
   hour, write TEST_LATCH and read TEST_COUNTS (0x11A0 + 6n) for the four
   neighbor inputs: bad and lost must be 0 and good about 4.3e9. With
   CODE_ERRORS (0x1160 + lane) and DISPARITY_ERRORS (0x1180 + lane) of
   lanes 25 to 28 also at 0, the bit error rate of each neighbor lane is
   below 3.5e-12 at 95 % confidence (specification, section 10.6). Clear
   TEST_CONTROL afterwards.
3. The frame lanes and the tower-flag lane are driven by other systems.
   Their error counters over a period of idle or running traffic show their
   quality.
4. To see a lane's eye, write SCAN_CONTROL with the lane index in bits 4 to
   0, k in bits 12 to 8 and bit 16 set, poll SCAN_STATUS until it reads done
   (about 1.7 s for a frame lane and 5.6 s for a 240 Mb/s lane at k = 20),
   and read the 64 SCAN_TABLE registers. The eye is the run of entries at
   0, and the trained tap of step 1 should sit near its centre. A status of
   cut with cause 2 means the lane's group was reset or lost its clock;
   scan again. The lane retrains by itself after the scan.

## Status

Release 1.2 is commit 54b8e6f, released from one `make release` call on a
clean clone (runs/2026-12-23-release-1.2-call-2), after a first call at
ee9c765 that failed (runs/2026-12-23-release-1.2-call-1). Release 1.1 is
commit b437cc8 (runs/2026-12-23-release-1.1-call-3) and release 1.0 is commit
e3ad4d9 (runs/2026-12-22-release-1.0). The image of release 1.2 reports
VERSION 0x00010002.

Release 1.2.1 is release 1.2 with two defects of the receive logic mended
and the documents corrected, and its image reports VERSION 0x00010102. It is
commit 164e415 on the branch that main merges, released from `make release`
call 4 on a clean clone (runs/2026-12-25-release-1.2.1-call-4), and is the
released image. Calls 1 to 3 failed (runs/2026-12-25-release-1.2.1-calls-1-2,
runs/2026-12-25-release-1.2.1-call-3). Both mends and the group reset are on
main too.

| Release 1.2.1 change | Where |
|---|---|
| A lane unlocks on 4 code errors within 256 characters and no longer on disparity errors, which count only against acquisition, on the 24 frame lanes and the five 240 Mb/s lanes | rtl/link/link_lock.sv, rtl/link/link_receiver.sv, data formats 1 |
| A bad primitives message counts against the due event, whose six messages are due in lane order, so a second bad message of one event no longer makes the next event's primitives missing | rtl/exchange/exchange_order.sv, rtl/exchange/flag_exchange.sv, specification 2.2 and 9.1 |
| Every lane of a lane group takes the group reset from a global network, in place of six per-lane copies, so that the placer can put any lane's flip-flops in any logic tile of its group; seed 1 is the committed seed | rtl/lanes/lane_rx.sv, rtl/lanes/lane_group.sv, clocks and resets 3, Makefile |
| VERSION fields given (major in bits 31 to 16, fix level in 15 to 8, minor in 7 to 0); main keeps 0x00010003 | interface 5 |
| Documents: offset monitor figures T_tx 22 and T_rx 26 bits, core counters 8 to 23 listed, resync while waiting with run enable clear, fragments cut by a system reset, kind of a damaged tower-flag message, Gray pointers of the commit FIFOs | specification 2.2, 2.8, 4.2 and 6.3, interface 6.3 and 7, clocks and resets 4 |
| Tests: cases disparity_errors_idle, code_errors_relock and bad_primitives_twice, each seen to fail on release 1.2, with the character error counts read around the bursts on main; the lock rule, the due event and the counts in the model; a wrong-disparity idle token (BADDISP) in the lane sources | tests/cases, model/, tb/ |

| Item | Result | Commit or run |
|---|---|---|
| Top-level cases, release 1.2.1 | 57 of 57 pass; the three new cases fail on release 1.2 (lanes read unlocked, the error line rises, the second event's tower words read `{tower[4:0], 11'b0}`) | 35aba6e, b553a28 |
| Top-level cases, main | 70 of 70 pass; the four disparity errors add exactly 4 to DISPARITY_ERRORS and 0 to CODE_ERRORS, the unlocking burst adds 4 to CODE_ERRORS | 75603e6 |
| flag_exchange out of context, 160 MHz, release 1.2.1 | 164.3, 176.4, 163.2 and 166.9 MHz; the first form of the due entry gave 130.4 to 133.0 MHz (runs/2026-12-24-release-1.2.1-exchange-timing) | 35aba6e |
| Release call, release 1.2.1 | `make release` passed every step in 11,050 s from a clean clone with an empty build folder and HOME; its full-length simulations were stopped for 10 minutes while the planted-fault checks ran | 164e415, call 4 |
| Full-size place and route, release 1.2.1 | all four seeds meet every clock: committed seed 1 clk_core 140.1 MHz against 120, clk_sys 143.4 against 125, group clocks 191.4 to 199.8 against 150; the lowest figures of any seed are 122.1 MHz on the core clock (seed 3) and 184.0 MHz on a group clock (seed 4); crossing, hold (0.078 ns) and I/O budget checks pass on all four; 63,028 TRELLIS_COMB placed (75.4 %); 46,366 LUT4 and 55,772 flip-flops in synthesis | 164e415, call 4 |
| Cases, planted faults, coverage and netlist run, release 1.2.1 | 57 of 57 cases pass; planted faults 16 caught, rows 8 and 19 listed misses; 97.6 % of 4,379 RTL lines; the nominal case passes on the netlist | 164e415, call 4 |
| Full-length runs, release 1.2.1 | 16 of 16 pass, every relay and map inside the rate model's range, busy and the DAQ load within their bounds, its selftest catches 14 of 14 planted faults (24 checks); least relay margin 0.594 us and latest map 5.33 us (h0p5_m10_w3_s106), 0.481 and 5.44 us in the east-lane fault run; north least offset 50 core cycles, 76 with the north strobe 26 cycles late, against OFFSET_LIMIT 81; CONFIG_STATUS 0x01010101 in every run; the figures of release 1.2 call 2 | 164e415, call 4 |
| lane_group of release 1.2.1 out of context, SCLK 200 MHz | 205.5, 214.0, 212.1 and 212.0 MHz on seeds 1 to 4 | f973620 |

Release 1.3 (link commissioning) is built and passes its simulation tests
on main, and the image reports VERSION 0x00010003. It is not released: the
image no longer places on the device (known issue 2), so no release 1.3 call
has been made and release 1.2.1 is the released image.

At fd27122 `.ci/run` passed in a clean clone with an empty HOME in 20 min
34 s, with the 67 top-level cases and 35 planted-fault rows, beside a
synthesis of the same commit, which packs to 71,862 TRELLIS_COMB (85 %) and
62,160 TRELLIS_FF (74 %). At 9b38520, on an otherwise idle machine, it
passed in 22 min 3 s, and at b51c091 in 22 min 26 s, over the 20-minute
aim: the exchange unit script, with its broken copies and four
out-of-context placements of the larger flag_exchange, ends after 18 to 19
minutes and is the longest step (known issue 14).

| Release 1.3 change | Where |
|---|---|
| Training record of every trained lane (24 frame lanes, the tower-flag lane, four neighbor inputs) with the trainings since cleared | rtl/lanes/lane_trainer.sv, rtl/link/link_trainer.sv, rtl/control/link_commission.sv, specification 10.2 |
| Code and disparity error counters of the 29 lanes, frame lanes as 8-bit Gray counts in their group's clock taken as differences, counter block of 151 counters with pending widths derived again | rtl/lanes/lane_rx.sv, rtl/control/core_counters.sv, interface 6.3 |
| Long scan of one lane over every tap with settling, comma wait and 2^k characters a tap, one scan table of 128 entries, status idle, running, done or cut | rtl/link/link_scan.sv, rtl/lanes/lane_group.sv, rtl/link/link_rx_x1.sv, rtl/control/link_commission.sv |
| Scan start and test mode only with the run disabled and no event outstanding, run enable refused during either, abort write, cut by group or core reset and clock stop (C1, C2) | rtl/control/core_regs.sv, specification 10.7 |
| Neighbor test messages (type 0x7, sequence number, PRBS-31, CRC-16) and 48-bit good, bad and lost counts read through a latch (C4, C5) | rtl/exchange, data formats 5.5 |
| Tests: 13 top-level cases with a per-lane delay cell window, four unit testbenches, the long-run read of every error counter and record, planted-fault rows 24 to 43 | tb/, model/, tests/ |

Release 1.2 shortens the neighbor exchange chain, measures each neighbor's
strobe offset and checks that neighbors share their settings. Pins, bank
voltages, clock inputs, clocks, the frame lanes and the tower-flag lane are
those of release 1.1. Every board of a run must be on release 1.2, since
messages of the release 1.1 types are refused and reported as an older
release.

| Change | Where |
|---|---|
| Neighbor messages carry CRC-16 (0x1021, initial value 0xFFFF) in one word under types 0x8 and 0x9; the release 1.1 types 0x4 and 0x5 are refused and shown as an older release | rtl/link/crc16_word.sv, rtl/exchange, data formats section 5 |
| One framer per neighbor input in place of the shared receive engine: a message is decided 31 to 32 bits after its EOF (39 to 48 in release 1.1) | rtl/exchange/exchange_framer.sv |
| North and south messages in two steps: own rows released after the east and west bodies, corners when both are decided or at RELAY_DEADLINE (design review, E3) | rtl/exchange/flag_exchange.sv, exchange_tx.sv |
| Configuration message (type 0x6) sent while the run is disabled or waiting for resync, compared per lane, difference latched for the run, error line and counter at run enable (E1, E4) | rtl/exchange, rtl/control, specification 2.7 and 9.3 |
| Strobe offset monitor: least and greatest offset per lane, blocks of 64 tags judged against OFFSET_LIMIT, warning and counter (E2) | rtl/exchange, specification 2.8 |
| RELAY_DEADLINE 605, MAP_DEADLINE 728 and OFFSET_LIMIT 81 cycles derived again; the mixed-release rule of finding H1 withdrawn | rtl/common/srp_pkg.sv, specification 6.3 |
| Registers CONFIG_STATUS, OFFSET_STATUS, OFFSET_RANGE, OFFSET_LIMIT and counters 40 to 44 | rtl/control, interface |
| Tests: 17 top-level cases, the exchange unit testbench moved to the new formats with the offset tolerance runs of two boards, the configuration Murphi model and eight new broken copies, four planted-fault rows on the exchange, busy and the DAQ load judged in the full-length runs | tests/, tb/, model/ |

The table gives what is met and what is open, with the commit or run each
figure comes from.

| Item | Result | Commit or run |
|---|---|---|
| Deadline margins, target 30 bits each | 55, 54 and 56 bits at the worst legal burst (accepts at 0, 3 and 25 BX): corners decided at 4.812 us over every mix of offsets, latest corner step 5.037 us, latest map 5.587 us; 13, 12 and 12 bits in release 1.1 | counts of fc2f46c, model/burst_search.txt |
| Strobe alignment between neighbors | 27 core cycles (0.225 us), assumed, derived in specification 6.3 and checked by the offset monitor | fc2f46c |
| Worst-burst case | burst_0_3_25 passes, maps 3.43, 4.29, 5.22 and 5.50 us after their accepts, no step at the relay deadline | 2ddf60c |
| Top-level cases | 54 of 54 pass in `make test`, no listed miss | see CI below |
| Exchange unit testbenches | tb_exchange 300 checks pass, the exchange cycle counts agree with the timing model (19 figures), tx_side 26 to 46 bits as in release 1.1 (E3), two-board runs at the tolerance and beyond pass (E2), five broken copies stopped | f5786c2 |
| flag_exchange out of context, 160 MHz on 3 of 4 seeds | 170.9, 169.3, 176.5 and 171.4 MHz | 84eb249 |
| Planted faults | 18 rows in the table (4 new on the exchange): 16 caught, rows 8 (equivalent) and 19 (weakness of the tests) listed in tests/known_failures_mutation.txt; five drawn rows left the table because they do not build; `make mutation` 11 min 4 s on three cores | a2fb051 |
| Murphi models | exchange 10,156,831 states (85 s), configuration model 1,413,932 states (4 s), no error, every one of 11 broken copies caught | 3ac0904 |
| Full-size place and route | committed seed 4 (clk_core 134.6 MHz against 120, clk_sys 149.9 against 125, group clocks 159.2 to 207.4 against 150) and seed 1 meet every clock; seed 2 misses group 0's clock (133.3 MHz) and seed 3 the core clock (116.0 MHz); crossing, hold (0.078 ns) and I/O budget checks pass on all four; 62,830 TRELLIS_COMB placed (75.1 %) | 54b8e6f, release call 2 |
| Synthesis | 46,186 LUT4, 4,422 CCU2C, 881 TRELLIS_DPR16X4, 55,787 flip-flops, 137 DP16KD, 96 multipliers | 54b8e6f, release call 2 |
| Full-length runs | 16 of 16 pass, every relay and map inside the rate model's range, busy and the DAQ load within their bounds; least relay margin 0.594 us and latest map 5.33 us at the design occupancy (0.119 and 5.87 us in release 1.1), 0.481 and 5.44 us in the east-lane fault run (0.006 and 5.97); north least offset 50 core cycles, 76 with the north strobe 26 cycles late, against OFFSET_LIMIT 81; CONFIG_STATUS agreed on every lane | 54b8e6f, release call 2 |
| Coverage | 97.7 % of 4,360 RTL lines | 54b8e6f, release call 2 |
| Release call | `make release` passed every step in 10,935 s from a clean clone with an empty build folder and HOME (runs/2026-12-23-release-1.2-call-2) | 54b8e6f |
| CI in a clean clone with an empty HOME, aim 20 minutes | `.ci/run` passed in 16 min 18 s on an idle machine, and in 17 min 26 s with the test message testbench added, beside the last steps of the release call | b30f9a9, 18246fc |
| Release 1.1 items | coverage 97.3 %, netlist smoke test, Icarus four-state run, I/O budgets and four-seed closure as recorded in runs/2026-12-23-release-1.1-call-3 | b437cc8 |

Out-of-context runs put each unit alone on the device with its clocks a
third above their targets. A unit passes when it meets on three of four
seeds.

| Unit (one instance) | Clock, target | Fmax, seeds 1 to 4 | Logic cells | Block RAM | Multipliers | Commit |
|---|---|---|---|---|---|---|
| lane_group | SCLK 200 MHz | 203.2, 199.2, 212.5, 201.1 MHz | 4,275 | 6 | 0 | bedcc1f |
| | core 160 MHz | 237.1, 244.0, 232.3, 224.3 MHz | | | | |
| flag_exchange | core 160 MHz | 170.9, 169.3, 176.5, 171.4 MHz | 7,368 TRELLIS_COMB placed | 6 | 0 | 84eb249 |
| unit_slice | core 160 MHz | 185.7, 187.5, 179.6, 175.3 MHz | 1,015 | 4 | 4 | eaa55df |
| readout_hub | core 160 MHz | 175.3, 192.1, 169.9, 194.8 MHz | 2,814 | 4 | 0 | eaa55df |
| | system 125 MHz | 143.1, 155.6, 146.4, 148.6 MHz | | | | |
| eth_system | system 166 MHz | 175.0, 175.0, 172.1, 169.9 MHz | 4,221 | 3 | 0 | 1d35f61 |
| | receive 166 MHz | 196.8 to 223.7 MHz | | | | |
| | core 160 MHz | 260.6 to 274.1 MHz | | | | |
| core_ctrl | core 160 MHz | 172.2, 183.1, 183.8, 187.3 MHz | 1,957 | 4 | 0 | eaa55df |

The logic cells are those of a flat synthesis of the unit alone (specification,
section 6.8), counted as LUT4 plus two per CCU2C and two per DPR16X4, except
flag_exchange, whose figure is the placed TRELLIS_COMB count of its
out-of-context run at f3d088d. The core_ctrl row was not run again for the
release 1.2 registers, the unit_slice and core_ctrl rows count the table and
the master copy (eaa55df), lane_group is counted at bedcc1f, and the other
rows are from commit d64a560.

## Known issues

1. **Core clock margin at full size.** Release 1.2.1 meets every clock on
   all four seeds (call 4), but the core clock by 2.1 and 4.0 MHz on seeds
   3 and 4, against 20.1 and 14.1 MHz on seeds 1 and 2. Single flip-flops
   of the unit slices' filters, which synthesis puts on small synchronous
   reset nets of their own, can still be placed far from their unit, as on
   seeds 1 and 2 of release 1.2.1 call 1 (116.6 and 117.3 MHz). A netlist
   with those resets in the logic met on three seeds of four but took 6,842
   more LUT4 (runs/2026-12-25-release-1.2.1-call-3) and is not in the flow.
2. **Release 1.3 does not place.** With the release 1.3 logic the image
   takes 53,157 LUT4, 5,520 CCU2C and 63,602 flip-flops in synthesis
   (commit 9676004), 72,941 TRELLIS_COMB (87 %) and 63,599 TRELLIS_FF (76 %)
   at placement, against 62,830 and 55,784 in release 1.2. The static placer
   did not finish its strict legalisation on any of four seeds, and the
   analytic placer found no legal site for a flip-flop. With the counter
   block trimmed (713 flip-flops) and the frame lanes decoded in block RAM
   (not kept, below) the image still held 62,392 flip-flops (74 %) and
   stalled the same way (runs/2026-12-24-release-1.3-placement). The stall
   follows flip-flop use above about 70 %, as in the first full-size
   routing, so about 3,900 flip-flops had to go. Since then one scan engine
   serves the five 240 Mb/s lanes (352 flip-flops and 577 logic cells fewer
   in flag_exchange alone) and the frame lanes' training records are kept
   once in the core (432 flip-flops), which leaves about 3,100 to find; the
   image has not been placed again. Decoding the frame lanes
   in block RAM again misses the lane group's 200 MHz out-of-context target
   on all four seeds (188.8 to 194.0 MHz). No release 1.3 call has been made,
   and release 1.3 has no closure figures, coverage or full-length runs yet.
3. **Lane group divided clock out of context.** Alone, the lane group with
   the release 1.3 scan, records and error counts (r13 integration at
   9676004, the sub-block classes formed a stage earlier) meets 200 MHz on
   three of four seeds (197.1, 217.8, 211.8, 202.3 MHz), as the lane group
   of bedcc1f did (203.2, 199.2, 212.5, 201.1 MHz). Seed 1 misses on the
   decode of lane 4's sub-block classes, six LUT levels from the aligner's
   code, which remains the limit (runs/2026-12-24-release-1.3-placement).
   The lane group of main has not been run out of context since it took
   the global group reset of release 1.2.1 (a7b93c6); the lane group of
   release 1.2.1 meets on four of four seeds (205.5 to 214.0 MHz, f973620).
4. **Area above the estimate.** Release 1.2.1 takes 46,366 LUT4 and 55,772
   flip-flops in synthesis and 63,028 TRELLIS_COMB (75.4 %) placed (call
   4), against the customer's 45,600 LUTs. The exchange grew by its four
   framers, the configuration compare and the offset monitor in release
   1.2.
5. **I/O budgets rest on assumed figures.** nextpnr gives the primary clock
   networks zero delay and leaves out the pad, DELAYF, ECLKSYNCB and PLL
   delays, so flow/io_budget.txt supplies them, each marked assumed. The
   RGMII receive delay of 50 taps was chosen to centre the window on the
   assumed network delay of 1.0 to 1.5 ns and tap of 20 to 30 ps; the
   device's SCLK_CENTERED setting (39 taps) left -0.017 ns of hold on the
   same figures (run s2c). The frame lanes meet by 0.196 ns and the 240 Mb/s
   lanes by 0.411 ns on assumed eye widths (release 1.1).
6. **Full-length runs.** The neighbor boards are the testbench's, at this
   board's lowest exchange counts, and a north or south corner step follows
   the east and west messages at this board, not at the relaying board, so
   the strobe run keeps its east and west neighbors early to stay within
   the rate model's range. The fault windows are wide (250 us before a
   fault, 200 us after), and busy and the DAQ load are not judged in the
   fault runs, for which the rate model has no figures.
7. **Assumed cell behaviour.** The DELAYF tap of 25 ps, the MOVE pulse
   spacing and the sampling window of the cell models are assumed and
   unchecked against the device. The edge clock start-up sequence is checked
   in simulation against the project's models of ECLKSYNCB, CLKDIVF and
   IDDRX2F, whose behaviour on a reset released with the edge clock running
   is assumed. The hold check assumes 0.30 ns of clock skew between logic
   tiles and none within one tile. nextpnr gives the global networks no
   delay, so the release of the core, system and group resets through their
   DCCAs is timed without it; with the budget's assumed 1.0 to 1.5 ns the
   group reset's release path is at most 3.60 ns against 6.67 ns (release
   1.2.1 call 4, seed 1). nextpnr does not time the path from the
   input to the output registers inside MULT18X18D; the Trellis speed 8
   figures bound it by 5.68 ns against the 8.33 ns core period.
8. **Configuration agreement has a start-up condition.** No configuration
   seen is not an error (specification 2.7). Boards with different settings
   show it only if a configuration message reached one of them after the
   last settings write or lane lock and before the resync, so run control
   must leave 1,024 core cycles and one message (9.2 us) before the resync
   (specification 9.3). The exchange Murphi model's run_start copy fails on
   this, as the design stands. The case config_in_run checks at the pins
   that no configuration message starts in a run but not that counter 43
   rises at most once.
9. **Strobe offset limits.** The second margin of 54 bits gives a strobe
   alignment of 27 core cycles between a relaying board and its north or
   south neighbor (assumed, specification 6.3). In the two-board testbench
   (f5786c2) a relaying board 31 cycles late (the tolerance and the 4
   sampling cycles) forces no rows and raises no warning, and 36 cycles, one
   beyond what the highest counts allow, forces none either, because the
   bound holds store-port waits that two boards never make and an input
   decided in the cycles before the map sees its deadline is still used;
   rows are first forced at 39 cycles, so pair_offset_beyond runs at that
   point. The warning is raised from 33 cycles. A neighbor more than about
   43 cycles late has its relays dropped as late, which are not measured,
   so its blocks of 64 tags may not end and no warning is raised; the
   dropped messages count as late. A relaying board whose strobe comes
   early uses the first margin, which OFFSET_RANGE shows but the late bit
   does not judge. In one pair event a map came 735 cycles after the far
   accept with its corner step 50 bits after the relay deadline; whether the
   far board's map deadline acts late was not settled.
10. **Exchange model counterexamples without a test.** config_ahead_of_events
    has none; close_keeps_request is tested only for a close by a resync;
    corners_first is not tested with the west lane unlocked; and which of
    the east and west bodies leaves first is not checked alone
    (verification plan, section 4).
11. **Cut packets at the top level only.** The cases reset_core_in_packet,
    reset_core_first_packet and reset_core_middle_packet cut the last, the
    first and a middle packet of a fragment with a core reset, and
    reset_sys_daq_head stops the oscillator so that the system reset meets
    the DAQ port's head read of a fragment's third packet. The system reset
    lands where the PLL model's lock check puts it, so a change of that model
    can move it out of the head read, which fails the case. No unit
    testbench cuts a packet.
12. **Planted-fault misses.** Row 8 is equivalent (proved by
    scripts/equiv_copy.sh) and row 19 survives, because no case makes an
    overflow, after which the fragment builder skips an unreserved oldest
    slot. Rows 25, 30 and 39 flip the reset value of a register whose
    consumers are held in the same reset and ignore it in the first cycle
    after; they are equivalent by that argument, which no tool has proved.
    Row 41 survives: the reset value 1 of a 240 Mb/s lane's code error
    pulse would count one code error after a core reset, and no check reads
    those counters across a core reset. rtl/control/core_ctrl.sv and
    rtl/exchange/exchange_framer.sv have no row of release 1.3, because
    their new lines only connect ports and registers and no operator of the
    list applies to them.
13. **Weaknesses found and left.**
    - The exchange unit testbench does not check the sorting of type 0x7
      messages or test messages between event and configuration messages;
      only the top-level test message cases do. Those send 500 messages a
      lane, not the 2,000 first planned, and none of their planted bits
      gives two character errors.
    - A scan result is stored only once its request has been up for 15 core
      cycles, to drop a result of an aborted scan still crossing from a lane
      group. This rests on the crossing's delay, not on a tag in the result.
    - An overlong message on the tower-flag lane counts as bad flags only.
    - Lane training is shared per group: a lane that needs training waits
      for a scan in progress, a dead lane delays its group by one comma wait
      per scan, and the retrain wait is 3,072 to 4,096 cycles.
    - Some registers outside the lane groups (the trainers of the 240 Mb/s
      lanes, the filters, the exchange) have no reset and are loaded before
      use. Only the 20 us Icarus run checks them for unknown values.
    - The hub's slot RAMs hold unknown contents after a reset and are read
      only while a slot is reserved.
    - The UDP checksum shortcut holds only while the IP total length is
      below 0xFFFF, which every sent frame is.
    - After one overflow a later accept can overflow with fewer than 16
      outstanding events, which the held out-of-sync line already reports.
    - A resync ends the silent state of a lane, so a front end that is still
      silent costs one more FRAME_TIMEOUT after the resync.
    - A write of 1 to RUN_CONTROL while the run is already enabled, in the
      cycle of a reservation, can answer OK instead of refused; it changes
      nothing either way.
    - The lane FIFOs, the DAQ buffer and the Ethernet receive FIFOs read
      first-word fall-through without the DP16KD output register.
    - The ordering check of reservations cannot tell that a reservation
      belongs to the same event as the map, because the hub interface
      carries no event number. The netlist run is two-state, and Icarus runs
      none of the bound checks.
    - The strobe window cases take the core clock edges exactly on the
      machine clock edges, so the 0.7 ns edge error of the budget is not
      simulated.
    - Verilator 5.046 can apply an input assigned just after a rising edge at
      that same edge; the exchange unit testbench drives the accept and the
      monitor clear at falling edges for this reason.
    - No top-level case unlocks a frame lane with four code errors, because
      the lane relocks before a register read can see it; only a neighbor
      input shows the unlock, and the tower-flag lane gets no disparity
      errors at the top level. The lanes unit testbenches unlock a 240 Mb/s
      lane with flipped bits and a frame lane with a burst of code errors.
    - The timing model leaves out the due primitives event's restart at an
      unlock, its push by an accept that reuses its ring entry, and a bad
      tower-flag message of another length counting against both kinds. No
      case exercises them, and no planted-fault row lies on the changed lines.
    - The board model allows a counter-block read 450 ns like any register,
      while interface 6.3 lets it wait up to 1.30 us for the counter scan.
14. **CI over its aim.** `.ci/run` took 22 min 3 s at 9b38520 and 22 min
    26 s at b51c091 against the aim of 20 minutes, and 25 min 41 s at
    71018be, with the release 1.2.1 mends, beside a four-seed placement run
    for its first 15 minutes. On an idle machine it took 22 min 48 s at
    92e4703 and 21 min 33 s at 2b5223e, where every step passed, and it
    took 21 min 24 s at a2f043f beside the last full-length runs of release
    1.2.1 call 4. The exchange unit script
    is the longest step (18 to 19 minutes), since its broken copies and its
    out-of-context placement of flag_exchange on four seeds grew with the
    test message and scan logic. Building its broken copies side by side
    (b51c091) cut that step from 11.5 to 4 minutes alone, but not in CI,
    where every core is already busy, so the work itself must shrink.
15. **A release call loads the machine past its cores.** `make release`
    runs the coverage cases, the test step with three planted-fault checks
    side by side, ten full-length simulations, the netlist run and four
    placement seeds at once, which kept the load average near 50 on 15
    cores. The planted-fault checks that build the whole testbench or run
    the exchange unit script then come near or past their 1,800 s
    time-outs: they did in release 1.2.1 call 3 with other work beside it,
    and call 4 stopped its full-length simulations for 10 minutes while
    they ran. The steps are not yet ordered to avoid this.

## Packages

rumur comes from Debian's rumur package. No package named by the
requirements was missing from the registries.
