# Enable loops of the lane framer and trainer

The lane group was synthesized and placed alone by
`tests/unit/lanes/run.sh synth` (synth_ecp5 -nowidelut with read_slang,
nextpnr-ecp5 --out-of-context --placer static, divided clock on a global
network at 200 MHz, core clock at 160 MHz, seeds 1 to 4 side by side) on
commit ed5fcfe and on commit d4a1df8. The whole design was not placed
again, so the full-design figures below are those of the `make pnr` run of
ed5fcfe, read from its reports and routed netlists.

## Cause

In the full design of ed5fcfe group 0's divided clock missed on seed 3
(139.9 MHz) and seed 1 (146.9 MHz), both on one path of lane 1's framer.

```
clk-to-q  0.40  0.40 Source ...u_framer.reasons_TRELLIS_FF_Q_2_..._TRELLIS_FF_Q.Q
routing   3.21  3.60 Net ... (42,83) -> (13,47)
logic     0.18  3.78 ...
logic     0.18  4.15 ..._TRELLIS_FF_Q_CE_LUT4_Z.F
routing   3.00  7.15 Net ..._TRELLIS_FF_Q_CE (13,47) -> (42,83)
0.75 ns logic, 6.39 ns routing
```

The path starts and ends on the same flip-flop. In the routed netlist it
takes act_close on its M input and its clock enable from the LUT at
(13,47), and all six of its loads are at X13, Y44 to Y47, while the
flip-flop itself was placed at (42,83) on seed 3 and (11,87) on seed 1. It
is the framer's marker_pending. Its clear condition contained its own
output, so synthesis made the enable act_close | (marker_pending & quiet)
with D = act_close. No LUT was packed with the flip-flop, and where the
lane's region is full the placer put it tens of tiles away, which puts two
long nets into one path. The seed 1 miss of release 1.0 (group 2, lane
FIFO commit into the framer's close reasons) is the same flip-flop under
another generated name. A search of the lane group's netlist for
flip-flops whose own output is in their enable cone also found the
framer's held_count and the trainer's tap.

Alone, the group missed on seeds 2 and 3, in the shared trainer: the tap
through first_point, waiting and the state logic, six LUT levels, and the
lanes' reached and on_target flags through moved and step_move into the
tap's enable.

## Fix

The framer clears marker_pending on every quiet cycle, whether it is set
or not, counts its held words in a thermometer code, writes the FIFO
strobes on every cycle and loads fifo_entry on every cycle, which the FIFO
reads only with a write. Every framer and FIFO output keeps its cycle,
since act_valid is never set beside act_sof and a marker waits for a cycle
without act_valid. After the change no framer flip-flop has its own output
in its enable cone.

The trainer registers three of its step conditions a cycle ahead:
step_aligned (the low tap bits are zero), eligible (a lane may still be
waited for in SEEK) and settled (a lane is placed or on its tap, taken in
the gap cycle). Each is compared with its live term in simulation, and a
broken copy of each in run.sh must be stopped by that comparison.

`run.sh synth` now runs scripts/check_enable_loops.py on the group's
netlist, which fails when a framer or lane FIFO flip-flop has its own
output in its enable cone. On the netlist of ed5fcfe it fails with 18 of
2,059 flip-flops (marker_pending and the two held_count bits of each lane),
and on d4a1df8 it passes with 2,057 (commit 4bcc5bf).

## Results

The table gives the routed Fmax of the divided clock in MHz.

| Seed | ed5fcfe | d4a1df8 |
|---|---|---|
| 1 | 204.0 | 206.0 |
| 2 | 189.3 | 220.7 |
| 3 | 199.6 | 197.7 |
| 4 | 202.7 | 200.6 |
| Seeds meeting 200 MHz | 2 of 4 | 3 of 4 |

The core clock reached 226.7 to 233.2 MHz on d4a1df8. The group takes 3,617
LUT4, 283 CCU2C and 3,771 flip-flops there, against 3,693, 283 and 3,758
before. The crossing checks of the group alone pass on all four seeds.

```
seed 3: 1 setup endpoints miss their clock period
        1     -0.06  u_lane_group.sclk | g_table[*].u_table.g_logic.held_a -> g_table[*].u_table.g_logic.classes_a
```

At 212 MHz the remaining endpoints of d4a1df8 are all in the decode logic
(held to classes) and the aligner (held to code) of the link layer. None is
in the framer, the lane FIFO or the trainer.

On d4a1df8 `make lint unit pytest` passes, with the lanes unit's eight
broken copies stopped, and `make sim-gate` passes the 29 top-level cases
with no listed miss.

## Not checked

The whole design was not placed and routed on d4a1df8, so the effect on the
full-design seeds is not measured. Flip-flops whose enable holds their own
output remain in the link layer's lock logic and aligner and in the
trainer's run search. They are not on a critical path in any run above.
