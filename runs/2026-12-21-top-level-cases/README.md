# Top-level cases against the full RTL

The self-checking testbench played the 19 cases of tests/cases on the whole
design in Verilator 5.046 (`make sim-all`, eight or ten cases side by side).

## Runs

| Run | Source | Result | Cause and fix |
|---|---|---|---|
| 1 | commit 3ae23c0 and the RTL then in the tree | 0 of 19: every case stopped at start-up | Frame lanes locked one per group at about 300 us, then one more per group every 580 us, and kept dropping; FRAME_LOCKED read 0x007df7df after 3 ms. The shared delay trainer picked the lane it had just finished one cycle before that lane's lock logic was enabled and swept it again while it was locked. Fixed in f800eba: one trainer per lane, parallel training, a scan of one bit time plus margin. |
| 2 | working tree before f800eba, start-up limit raised to 2.1 ms | 15 of 19 | Slow lock as above; four cases failed on fragments of events inside the lock window. |
| 3 | commit 6b69690, in a clean clone through .ci/run | 18 of 19; reset_sys failed | The model left out the 2.12 us copy of a frame into its bank, so event 1 fell behind a PAUSE into the system reset. Fixed in d5cd2b4 (model and regenerated cases). |
| 4 | working tree after d5cd2b4 | 18 of 19; reset_sys failed | A reset from the read side of the DAQ buffer turned the next commit into a rollback even between packets, so event 4, written whole after the reset, was lost. Fixed in 82c2499: only a unit open at the reset is discarded. |
| 5 | commit 82c2499 | 19 of 19 | |

## Run 5

```
PASS burst_0_34_37 (sim 138.0 us, wall 17.8 s, 7.7 us/s)
PASS code_crc_errors (sim 166.0 us, wall 21.6 s, 7.7 us/s)
PASS damaged_event_number (sim 218.0 us, wall 34.2 s, 6.4 us/s)
PASS dead_west_relay (sim 244.0 us, wall 33.6 s, 7.3 us/s)
PASS lane_lost_relock (sim 210.0 us, wall 26.9 s, 7.8 us/s)
PASS missing_corner (sim 167.0 us, wall 24.9 s, 6.7 us/s)
PASS missing_own_flags (sim 207.0 us, wall 27.5 s, 7.5 us/s)
PASS nominal (sim 173.0 us, wall 59.4 s, 2.9 us/s)
PASS pause_daq (sim 214.0 us, wall 26.9 s, 7.9 us/s)
PASS register_access (sim 167.0 us, wall 24.8 s, 6.7 us/s)
PASS reset_core (sim 221.0 us, wall 31.3 s, 7.1 us/s)
PASS reset_ethrx (sim 170.0 us, wall 24.6 s, 6.9 us/s)
PASS reset_group (sim 201.0 us, wall 28.2 s, 7.1 us/s)
PASS reset_sys (sim 180.0 us, wall 25.8 s, 7.0 us/s)
PASS resync_restart (sim 176.0 us, wall 27.3 s, 6.4 us/s)
PASS stall_gap (sim 158.0 us, wall 24.2 s, 6.5 us/s)
PASS throttle_burst (sim 229.0 us, wall 31.2 s, 7.3 us/s)
PASS truncated_frame (sim 142.0 us, wall 19.5 s, 7.3 us/s)
PASS window_5x5 (sim 230.0 us, wall 32.0 s, 7.2 us/s)
19 passed, 0 failed
```

Lanes lock 14 to 15 us (frame lanes) and 20 to 22 us (240 Mb/s lanes)
after reset, and the testbench sees all of them locked at its first poll.

## Line coverage, commit 82c2499

`make coverage` ran the same 19 cases with --coverage-line and counted
3,489 of 3,608 RTL lines under rtl/ (96.7 %, target 90 %). The lowest files
were rtl/readout/zs_threshold.sv (6 of 8) and rtl/link/msg_rx.sv (46 of 59).

## Not run

The full-length runs at the stated rates, the smoke test on the synthesized
netlist and the cases on seeds other than each case's own were not run.
