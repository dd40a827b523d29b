# Out-of-context timing of each unit

Each unit was synthesized alone and placed and routed with nextpnr-ecp5
--out-of-context on the LFE5U-85F, CABGA554, speed 8, with its clocks a
third above their targets (core 160 MHz, lane SCLK 200 MHz, system and
receive clocks 166 MHz), from commit a8dac3a. The scripts are
tests/unit/lanes/run.sh synth, tests/unit/exchange/run.sh synth,
tests/unit/readout/ooc.sh, tests/unit/ethernet/ooc.sh and
tests/unit/control/ooc.sh. They use --timing-allow-fail only so that every
seed reports, and fail on a missed clock.

| Unit | Clock, target | Fmax | Logic cells | FF | Block RAM | Multipliers |
|---|---|---|---|---|---|---|
| lane_group | SCLK 200 MHz | 173.6 MHz, missed | 5,856 | | 6 | 0 |
| | core 160 MHz | 216.5 MHz | | | | |
| flag_exchange | core 160 MHz | 173.5 MHz | 9,024 | | 1 | 0 |
| unit_slice | core 160 MHz | 168.1 / 164.9 / 165.6 / 169.9 MHz, seeds 1 to 4 | 1,032 | 1,161 | 4 | 4 |
| readout_hub | core 160 MHz | 164.7 / 156.3 / 165.2 / 154.4 MHz, seeds 1 to 4 | 4,058 | 2,884 | 4 | 0 |
| | system 125 MHz | 229.2 to 240.2 MHz | | | | |
| eth_system | system 166 MHz | 149.3 MHz, missed | | | 3 | 0 |
| | receive 166 MHz | 196.5 / 209.4 MHz | | | | |
| | core 160 MHz | 267.9 MHz | | | | |
| core_ctrl | core 160 MHz | 168.9 / 165.4 / 165.3 MHz, seeds 1 to 3 | | | 1 | 0 |

The lane group's SCLK is routed on fabric in this mode, with up to 1.8 ns
of clock skew, so its figure is low; with the clock on its global network
(pins placed, no LPF) the same group reached 181 to 195 MHz. Earlier runs of
the same scripts, before the FIFO flags were registered (commit e64779e),
gave 109.6 MHz on SCLK and 115.3 MHz on the core clock of one lane group,
with the critical path through the FIFO's Gray decode and full compare into
the pointer adder; after that commit they gave 153.2 and 216.8 MHz.

The readout hub's misses on seeds 2 and 4 and the Ethernet block's system
clock are routing-dominated paths in the fragment builder and the transmit
MAC; they were not traced to source lines.
