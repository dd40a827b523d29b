# Full-length runs under skew, drift, counter polls and faults

`make long-runs` was extended so that every run skews the frame lanes,
drifts the group clocks, polls the counters over the control port, compares
every relay and map with the rate model's range, and five runs inject a
fault (ardeer-srp Verification Plan, section 7). The runs below were made
while the changes were built, in this worktree, on a machine shared with
other work at a load average of 15 to 68. The whole target has not been run
on the integrated design.

## Runs

| Run | Source | Result | Cause and fix |
|---|---|---|---|
| 1 | ca7d5d1 before the poll time-out fix, six runs of 60 accepts | every poll unanswered, fragments and marks as the model | A poll of 58 reads takes about 42 us, against the 20 us case time-out. A poll now waits up to 200 us. |
| 2 | ca7d5d1, `make long-runs LONG_EVENTS=30 LONG_JOBS=3` | 12 of 14 pass in 15 min 43 s | nbr_e_lost showed the east link unlocked at readout on events accepted before the cut, as a fragment is read out up to a frame timeout after its accept. group_reset counted 6 abandoned entry sequences, one per unit whose frame the reset cut. Both are now allowed in the fault's window. |
| 3 | 0e9d4b4, first call of the full target, `LONG_JOBS=10` | stopped by hand after 9 minutes | The runs reached 2 us a second. With six distinct skews in each group, a run of 60 accepts simulated 4.6 us a second, 7.3 with three lanes at each end of the range and 10.5 without skew, so the lanes now take the ends only and the 5 % run is split over two seeds (415e801). |
| 4 | 415e801, second call of the full target, `LONG_JOBS=10` | stopped after 59 min 40 s with 3 of 15 runs judged | The runs ran at 3 to 4.5 us a second at a load of 20 to 60. The call was stopped because its RTL was older than the integrated design. Its three judged runs are below. |
| 5 | integration branch with the held neighbor messages and 0e9d4b4's relay judge, `LONG_EVENTS=20`, two runs | every relay outside the rate model's range, at 0.26 us | The monitor logged the first word after the start word as the body, which is now the tag that leaves ahead of the body. The body is now the first word after the tag, and the testbench's neighbor boards start their start word and tag two words before the body is due. |
| 6 | as 5 with the fix, `make long-runs LONG_EVENTS=20 LONG_RUNS="h1_m10_w3 nbr_e_lost" LONG_JOBS=2` | pass, with the eleven planted faults caught | |
| 7 | as 6, `make long-runs LONG_EVENTS=30 LONG_JOBS=3` | `15 runs, 0 failed, 0 listed misses` in 10 min 4 s, the eleven planted faults caught | Relay margins 0.52 to 1.34 us (frame_lane_lost has every event in its window) and map margins 1.08 to 1.89 us, every relay and map inside the rate model's range |

## Run 4 figures

The three runs judged in run 4 had 1,000 accepts on the RTL of 415e801,
before the held neighbor messages, with RELAY_DEADLINE 588 and MAP_DEADLINE
720. Each cell gives the RTL figure first and the rate model's second.

| Run | Accepts with busy (%) | Forced events | Worst map (us) | Least map margin (us) | Least relay margin (us) | DAQ load (%) | Simulated (ms) | Wall (s) | Verdict |
|---|---|---|---|---|---|---|---|---|---|
| h1_m10_w3 | 5.20 / 5.50 | 0 / 0 | 5.93 / 5.23 | 0.469 | -0.011 | 98.1 / 96.9 | 12.0 | 3,262 | pass |
| frame_lane_lost | 0.40 / 0.30 | 0 / 0 | 5.85 / 5.17 | 0.552 | 0.073 | 71.2 / 71.1 | 10.9 | 3,133 | pass, 8 fragments marked in a window of 49 events |
| nbr_e_lost | 0.80 / 0.50 | 9 / 0 | 6.11 / 5.58 | 0.285 | -0.248 | 64.1 / 60.6 | 10.9 | 3,095 | fail |

Every relay and map of the three runs lay inside the rate model's range.
nbr_e_lost failed on events 30 and 432, outside the cut. Each was the third
accept of a legal burst (0, 20 and 25 BX, and 0, 11 and 25 BX). Its own
side messages left 4.24 to 4.36 us after the accept, so the neighbor
boards' relays, at this board's exchange cycles, came after MAP_DEADLINE.
Both maps were made at the deadline with the north and south parts
missing, and both relays went out at RELAY_DEADLINE with the corners
invalid. The summary ended with these lines.

    fragment of event 30 carries marks outside any fault window
    fragment of event 432 carries marks outside any fault window
    nbr_n message of event 30 is 501e 3009 4920 0002 1000, model 501e 3009 4920 2512 7201

The earlier runs had not shown this because their neighbor boards sent
0.10 us after their inputs ended, 0.17 to 0.29 us sooner than this board's
own cycles allow. The held neighbor messages of the integrated design are
meant to remove the wait. Run 7 is its only check here.

## Failed or not checked

- The whole target was not run on the integrated design, and its time of
  about 75 minutes on ten cores was not shown. On this machine one run of
  1,000 accepts took about 52 minutes with ten side by side.
- Intermediate skews are left out, and the burst of run 4 was not traced
  further.
- At fa5a683, make lint, make pytest (338 passed) and make unit (7 of 7)
  pass, and the cases burst_0_3_25 and dead_west_relay pass with the new
  monitor. make sim-all was not run.
