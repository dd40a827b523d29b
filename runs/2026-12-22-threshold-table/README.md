# Per-crystal threshold table, synthesis and out of context (2026-12-22)

Commit eaa55df replaces the three class thresholds by one signed 32-bit
threshold per crystal. Each unit slice holds its unit's table in 32 x 32
distributed RAM, the register unit holds the master copy in two DP16KD and
sends writes over a bus with one stage at the register unit, one at each
side of the crossbar and one in the slice. These runs check that the table
maps to TRELLIS_DPR16X4 and that the units that grew still meet the core
clock out of context.

Synthesis of the table alone gives 16 TRELLIS_DPR16X4, 35 LUT4 and 75
flip-flops, and the log of every larger run shows the forced mapping:

    found attribute 'ram_style = distributed' on memory unit_slice.u_thresholds.entries, forced mapping to distributed RAM
    mapping memory unit_slice.u_thresholds.entries via $__TRELLIS_DPR16X4_

`make synth` of the whole design took 5 min 18 s on eaa55df and 5 min 4 s
on ed5fcfe, the commit before it. The table gives the cell counts.

| Cell | ed5fcfe | eaa55df | Change |
|---|---|---|---|
| LUT4 | 43,547 | 44,687 | +1,140 |
| CCU2C | 4,340 | 4,333 | -7 |
| TRELLIS_DPR16X4 | 499 | 883 | +384 |
| Logic cells (LUT4, 2 per CCU2C and DPR16X4) | 53,225 (63.6 %) | 55,119 (65.9 %) | +1,894 |
| TRELLIS_FF | 53,400 | 54,408 | +1,008 |
| DP16KD | 135 | 137 (65.9 % of 208) | +2 |
| MULT18X18D | 96 | 96 | 0 |

One unit slice, in the flat synthesis of tests/unit/readout/ooc.sh, grew
from 745 to 783 LUT4, from 10 to 26 TRELLIS_DPR16X4 and from 1,042 to 1,090
flip-flops, 945 to 1,015 logic cells. Both side copies of the crossbar's
table stage survive synthesis (86 flip-flops named table_out).

The out-of-context runs place each unit alone at 160 MHz on seeds 1 to 4
(`bash tests/unit/readout/ooc.sh 1 2 3 4`, `SEEDS="1 2 3 4" bash
tests/unit/control/ooc.sh`, sources of eaa55df). A unit passes on three of
four seeds.

| Unit | Clock | Fmax, seeds 1 to 4 | Result |
|---|---|---|---|
| unit_slice | core 160 MHz | 185.7, 187.5, 179.6, 175.3 MHz | 4 of 4 |
| readout_hub | core 160 MHz | 175.3, 192.1, 169.9, 194.8 MHz | 4 of 4 |
| | system 125 MHz | 143.1, 155.6, 146.4, 148.6 MHz | 4 of 4 |
| core_ctrl | core 160 MHz | 172.2, 183.1, 183.8, 187.3 MHz | 4 of 4 |

The worst unit_slice paths are the filter's keep compare, which the table
value feeds through its read register as the class threshold did (5.333 to
5.706 ns of 6.25). The worst core_ctrl paths stay in the counter scan; no
table path is among them. nextpnr packs unit_slice into 1,147 TRELLIS_COMB,
26 TRELLIS_RAMW and 1,090 TRELLIS_FF, and core_ctrl into 2,163
TRELLIS_COMB, 1,685 TRELLIS_FF and 4 DP16KD.

Not run: `make pnr` of the whole design. The top-level cases fail on
eaa55df (0 of 29) because they still write the removed THRESHOLD registers
and the bit-exact model still has class thresholds.
