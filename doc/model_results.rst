.. ===========================================================================
.. model_results.rst : figures from the bit-exact and rate models
.. ===========================================================================

=================================
ardeer-srp Model Results
=================================

1 Models
========

The bit-exact model (``model/srp_model.py``) computes, for one event, the
readout map, the keep masks, the fragment words, the DAQ packets and the
payloads that the board sends to its four neighbors, exactly as in the
ardeer-srp Data Formats. The case generator (``model/gen_cases.py``) places
every message of a scenario on its lane with the timing model
(``model/board_timing.py``), applies the board's decision rules and the two
deadlines to the arrival times, and writes the testbench cases. The rate
model (``model/rate_model.py``) runs the same lane and DAQ timing event by
event at the design trigger rate. The reduction model
(``model/reduction.py``) draws random tiles and filters their samples with
the bit-exact weighted sum.

The timing figures below are used by the generator and the rate model.
Figures marked assumed are not fixed by any document.

=========================================  ================  ====================
Figure                                     Value             Source
=========================================  ================  ====================
Word on a frame lane (20 bits, 600 Mb/s)   33.33 ns          Line rate
Word on a 240 Mb/s lane                    83.33 ns          Line rate
Frame on its lane, 258 words               8.60 us           Line rate
Flags message, primitives message          0.83 us, 0.75 us  Line rate
Idle words between two messages            1                 Assumed
Accept to flags message ready              1.00 us           Assumed
Accept to frame ready at the front end     1.00 us           Assumed
End of a message to decided at a board     0.10 us           Assumed
Neighbor boards' trigger and flag timing   Same as this      Assumed
                                           board
Trigger reaction to busy                   240 BX            Assumed
DAQ buffer                                 4,096 words       Readout design
Builder write rate                         16 bits per core  Crossbar width
                                           cycle
DAQ port overhead per packet               74 bytes          Headers, FCS, gap
=========================================  ================  ====================

Every testbench case keeps each message at least 0.5 us from the deadline
that decides its use, or sends it so that it is clearly missing. The generator
refuses a scenario that breaks this rule, so a case never depends on
cycle-exact latency inside the board. The one exception is burst_0_3_25, which
keeps 0.1 us, because its neighbor messages follow the exchange counts of the
RTL (ardeer-srp Verification Plan, section 2).

2 Rate and Throttle
===================

Each run below simulates 200,000 accepts. Candidate triggers are Poisson
and are thinned by the trigger rules (at least 3 BX apart, at most 2 in 25,
3 in 100 and 4 in 240 BX) and by busy once it has been asserted for 240 BX.
Each event carries a random tile with towers high at 0.5 % and medium at
10 %, which gives a mean fragment of about 710 bytes. The flag lane carries
the flags message and the six primitives messages of every event with flags
first at each message boundary, and the forced readout of any missing input
is included in the fragment. The table lists the figures of the runs.

=========================================  ===========  ===========  ===========
Figure                                     Default      100 kHz      5 x 5
                                                        accepted     window
=========================================  ===========  ===========  ===========
Command options                            --seed 1     --seed 2     --seed 1
                                                        --rate       --window 5
                                                        102200
Accept rate                                98.5 kHz     100.2 kHz    70.1 kHz
Accepts that find busy asserted            0.553 %      0.808 %      7.35 %
Time with busy asserted                    1.45 %       2.08 %       34.6 %
Time with warning asserted                 4.96 %       6.69 %       54.0 %
Peak outstanding events                    15           15           15
Overflows                                  0            0            0
Events with forced towers                  0            0            0
Worst side message at the board            4.80 us      4.69 us      4.74 us
Worst relayed message at the board         5.51 us      5.40 us      5.45 us
Worst map made                             5.54 us      5.43 us      5.48 us
Worst primitives complete                  58.8 us      58.7 us      58.1 us
Events with primitives past PRIM_TIMEOUT   0            0            0
Mean fragment                              708 bytes    712 bytes    1,611 bytes
DAQ port load                              63.4 %       64.8 %       98.1 %
=========================================  ===========  ===========  ===========

The command is ``python3 model/rate_model.py --events 200000`` with the
options listed and the PRIM_TIMEOUT reset value of 100 us. ``make
model-figures`` runs all of them and a fourth run with ``--prim-timeout
20``, the former reset value. Each event includes the 2.12 us copy of its
frames from the lane FIFO into the bank after the CRC.

The model gives busy for 0.553 % of accepts with seed 1. This is above the
0.2 % to 0.5 % range that the design review reported for 8.6 us frames and
a 6.3 us DAQ time, which left out the flag lane, the forced readout and the
frame copy. When the candidate rate is raised so that 100 kHz is actually
accepted, the figure rises to 0.808 %. No event overflows, and the peak of
15 outstanding events stays one below the 16 slots.

No event is forced in normal running, and every map is made by 5.54 us, before
the 6.07 us map deadline of 728 cycles. The latest side message reaches the
board 4.80 us after its accept, inside the relay deadline of 605 cycles (5.04
us). The model takes the exchange's receive, decision and transmit cycles as
measured in the RTL (ardeer-srp Specification, section 6.2), with the start
word and tag of each neighbor message sent ahead of its body and one idle word
after every message. The worst legal burst, found by ``make burst-search``
over every legal pattern of 240 BX, has its relay decided at 5.50 us and its
map made at 5.54 us with one flag lane offset for all boards, and its map made
at 5.59 us at the bound over every mix of offsets (ardeer-srp Specification,
section 6.2).

The figures of this section were made by the four rate model commands of
``make model-figures`` at commit 2ddf60c. Release 1.1 gave the same figures
except the three exchange times, which were 0.22 to 0.55 us later (side
message 5.02 us, relay 6.05 us and map 6.08 us in the default run), because
its messages carried CRC-32 and were longer, its receivers took 39 to 48 bits
to decide a message and its north and south messages went whole once both
corners were decided. Those figures were made by the release calls of commits
1d35f61, a0f2cfb and b437cc8.

The primitives are the weak point of the flag lane. Flags go first, so the
six primitives messages of an event wait behind every later flags message
and behind the primitives of earlier events. With the former PRIM_TIMEOUT of
20 us, 17,663 of the 200,000 events (8.8 %) completed their primitives too
late and would have shipped with their tower words zeroed. The flag lane can
hold back at most 16 outstanding events of 5.92 us each, so primitives
arrive within 96 us of their accept, and the reset value of 100 us leaves no
event late. Every other figure is the same in both runs.

With 5 x 5 windows at the same occupancy the mean fragment is 1.6 kB, above
the 1.15 kB that the DAQ port sustains at 100 kHz. The port then runs at
98 %, busy is asserted a third of the time and the accepted rate falls to
70 kHz, still without an overflow.

3 Data Reduction
================

Random tiles are drawn with each tower of the extended map high or medium
with the probabilities listed, and the map is made with the bit-exact
expansion. A marked unit keeps all 25 crystals. An unmarked medium unit has
one to four hit crystals, each with an exponentially distributed pulse
amplitude of mean 12 ADC counts, and its other crystals hold noise only.
Every sample is the pedestal of 200 counts, plus the amplitude times the
pulse shape (0, 0, 0, 0, 0.43, 1.00, 0.87, 0.60, 0.36, 0.20), plus Gaussian
noise of 2.0 counts rms, rounded to an integer. The weights are
(-21, -21, -22, 0, 10, 36, 18, 0, 0, 0), which cancel the pedestal and give
56 sum counts per count of amplitude, and the noise of the sum is 111
counts. Thresholds are given in multiples of that noise.

The first table gives the fraction of the 600 crystals kept, marked units
included.

=======  ======  ======  ======  ======  ========  ========  ========  ========
Window   High    Medium  Marked  Medium  1 sigma   2 sigma   3 sigma   5 sigma
                         units   units
                                 ZS
=======  ======  ======  ======  ======  ========  ========  ========  ========
3 x 3    0.5 %   10 %    1.08    2.30    6.72 %    5.42 %    5.12 %    4.94 %
3 x 3    1 %     10 %    2.05    2.23    10.68 %   9.42 %    9.13 %    8.95 %
3 x 3    2 %     20 %    4.02    4.09    20.69 %   18.37 %   17.84 %   17.51 %
3 x 3    5 %     20 %    8.86    3.20    40.00 %   38.19 %   37.78 %   37.53 %
3 x 3    10 %    30 %    14.74   3.08    64.39 %   62.65 %   62.25 %   62.01 %
5 x 5    0.5 %   10 %    2.84    2.12    13.88 %   12.68 %   12.40 %   12.23 %
5 x 5    1 %     10 %    5.25    1.90    23.72 %   22.64 %   22.39 %   22.24 %
5 x 5    2 %     20 %    9.52    2.94    42.48 %   40.82 %   40.44 %   40.20 %
5 x 5    5 %     20 %    17.30   1.41    73.44 %   72.63 %   72.45 %   72.34 %
5 x 5    10 %    30 %    22.31   0.55    93.50 %   93.19 %   93.12 %   93.07 %
=======  ======  ======  ======  ======  ========  ========  ========  ========

The second table gives the mean fragment size in bytes for the same tiles,
without packet headers.

=======  ======  ======  ========  ========  ========  ========
Window   High    Medium  1 sigma   2 sigma   3 sigma   5 sigma
=======  ======  ======  ========  ========  ========  ========
3 x 3    0.5 %   10 %    915       759       723       702
3 x 3    1 %     10 %    1,400     1,248     1,213     1,192
3 x 3    2 %     20 %    2,631     2,353     2,289     2,251
3 x 3    5 %     20 %    4,992     4,775     4,725     4,695
3 x 3    10 %    30 %    7,977     7,768     7,720     7,691
5 x 5    0.5 %   10 %    1,790     1,646     1,613     1,593
5 x 5    1 %     10 %    2,994     2,865     2,835     2,817
5 x 5    2 %     20 %    5,295     5,096     5,049     5,021
5 x 5    5 %     20 %    9,078     8,982     8,960     8,946
5 x 5    10 %    30 %    11,531    11,493    11,485    11,479
=======  ======  ======  ========  ========  ========  ========

The command is ``python3 model/reduction.py --events 4000 --seed 1``. Above
2 sigma the noise adds little, and the fragment size is set by the marked
units. The DAQ port sustains about 1.15 kB at 100 kHz, which the 3 x 3
window meets only at the lowest occupancy.

With the per-crystal threshold table each crystal can be cut at its own
noise. For the figures below every crystal of the board is given its own
noise rms, drawn once from a log-normal distribution with a median of
2.0 ADC counts and a log standard deviation of 0.3. The 600 values run from
0.90 to 4.77 counts. The same tiles as above are drawn with that noise,
and each is filtered twice: with one threshold of k times the nominal noise
of a sum (k x 111 counts, as the per-class threshold), and with a table
whose entry for each crystal is k times that crystal's own noise of a sum,
rounded (151 to 795 counts at 3 sigma). The table below gives the fraction
of the 600 crystals kept and the mean fragment size at 3 sigma.

=======  ======  ======  ==========  ==========  ==========  ==========
Window   High    Medium  Kept, one   Kept,       Bytes, one  Bytes,
                         threshold   table       threshold   table
=======  ======  ======  ==========  ==========  ==========  ==========
3 x 3    0.5 %   10 %    5.17 %      5.10 %      729         721
3 x 3    1 %     10 %    9.17 %      9.11 %      1,218       1,211
3 x 3    2 %     20 %    17.92 %     17.80 %     2,299       2,285
3 x 3    5 %     20 %    37.85 %     37.75 %     4,733       4,722
3 x 3    10 %    30 %    62.31 %     62.23 %     7,728       7,717
5 x 5    0.5 %   10 %    12.45 %     12.38 %     1,619       1,611
5 x 5    1 %     10 %    22.43 %     22.37 %     2,839       2,833
5 x 5    2 %     20 %    40.50 %     40.41 %     5,057       5,046
5 x 5    5 %     20 %    72.48 %     72.44 %     8,963       8,958
5 x 5    10 %    30 %    93.13 %     93.11 %     11,486      11,484
=======  ======  ======  ==========  ==========  ==========  ==========

The gain is in the noise. The next table gives the fraction of crystals
without a pulse that are kept, over the ten rows, beside the Gaussian tail
that a crystal cut at its own noise should show.

=========  ===============  ===============  =============
Threshold  One threshold    Table            Gaussian tail
=========  ===============  ===============  =============
2 sigma    3.37 to 3.58 %   2.30 to 2.49 %   2.28 %
3 sigma    0.64 to 0.72 %   0.13 to 0.17 %   0.13 %
5 sigma    0.02 %           0.00 %           0.00 %
=========  ===============  ===============  =============

One threshold keeps about four times the noise of the table at 3 sigma,
because a crystal noisier than the median crosses it far more often than a
quieter one falls short, while the table keeps every crystal's noise at
the same rate. Unmarked medium units make up little of a fragment, so the
fragment shrinks by only 6 to 8 bytes at the design occupancies of 0.5 %
and 1 % high towers. The command is ``python3 model/reduction.py --events
4000 --seed 1 --spread 0.3`` (``make model-figures``), run at commit
fdde10b. The figures of the first two tables do not change with it. Both
reduction commands were run again at commit 2ddf60c and gave every figure of
this section unchanged.

4 Testbench Cases
=================

``python3 model/gen_cases.py`` writes the cases below. Each scenario has a
fixed seed, and the generator gives the same files on every run. The figures
below are those of its summary at commit 2ddf60c, whose output matched the
committed cases file for file. Words count the fragments delivered, without
packet headers, and end_ns is the end of the simulation that the case sets.

===========================  ======  =========  ======  ===========  ========
Case                         Events  Fragments  Words   Peak         end_ns
                                                        outstanding  (us)
===========================  ======  =========  ======  ===========  ========
nominal                      6       6          5,084   4            128
burst_0_34_37                4       4          2,991   4            92
truncated_frame              4       4          2,644   3            99
stall_gap                    4       4          4,238   4            113
pause_daq                    5       5          5,461   4            169
code_crc_errors              5       5          4,215   4            120
lane_lost_relock             6       6          6,423   2            164
missing_corner               4       4          4,795   3            121
missing_own_flags            4       4          6,763   3            160
dead_west_relay              4       4          8,826   4            197
damaged_event_number         6       6          5,507   5            171
reset_core                   7       6          3,537   3            192
reset_sys                    6       4          2,230   3            133
reset_group                  6       6          6,544   3            156
reset_ethrx                  5       5          4,659   4            125
resync_restart               7       6          2,908   2            129
throttle_burst               16      16         6,792   16           182
window_5x5                   4       4          8,490   3            183
register_access              5       5          3,478   2            122
config_in_flight             5       5          7,153   3            186
silent_lane                  16      16         2,067   5            358
strobe_window_1ns            6       6          997     1            174
strobe_window_3ns            6       6          1,098   1            177
strobe_window_5ns            6       6          783     1            175
forwarded_clock_restart      7       7          7,343   3            199
bad_primitives_message       4       4          4,527   4            118
boundary_no_cable            4       4          4,711   3            121
map_guard                    3       3          18,486  3            351
reset_core_in_packet         5       4          4,425   3            226
table_full                   3       3          8,703   3            312
table_in_flight              5       5          2,109   3            121
table_reset_core             6       5          2,962   2            228
table_bad_address            4       4          3,377   2            206
reset_core_first_packet      5       4          3,204   3            191
reset_core_middle_packet     5       4          3,637   3            210
reset_sys_daq_head           4       3          1,876   2            161
burst_0_3_25                 4       4          2,670   4            92
config_field_map_deadline    5       5          5,509   2            176
config_field_relay_deadline  5       5          5,270   2            174
config_field_window          5       5          5,448   2            173
config_field_class_table     5       5          5,687   2            177
config_field_absence         5       5          5,413   2            175
config_field_version         5       5          5,321   2            174
config_none_seen             3       3          2,067   2            82
neighbor_old_release_side    3       3          9,405   2            198
neighbor_old_release_north   3       3          11,709  2            245
config_reseat_in_run         4       4          4,061   2            160
config_during_run            4       4          3,843   3            112
bad_crc16                    7       7          11,700  6            245
offset_monitor               66      66         2,772   2            691
cleared_in_run               4       4          4,558   2            174
no_latch                     4       4          3,790   2            203
config_in_order              4       4          8,868   4            191
config_in_run                3       3          2,829   2            385
===========================  ======  =========  ======  ===========  ========

The throttle_burst case needs 16 events to fill every slot, and it relies
on one full-readout fragment (6,198 words with packet headers) not fitting
in the DAQ buffer while the port is paused.

5 Full-Length Runs
==================

The full-length runs of the ardeer-srp Verification Plan, section 7, play the
RTL in Verilator in closed loop, and the rate model replays the same candidate
accepts and the same events with its own timing. The runs below were made by
the release call of commit 54b8e6f (release 1.2), with a per-crystal table of
three times each crystal's own noise loaded through the control port, each
group's frame lanes skewed to the two ends of the cable range, drifting group
clocks, neighbor boards that send their messages in the parts of release 1.2,
counter and monitor polls every 500 us, one run with the neighbor strobes
offset and five fault runs. The table gives each run, with the RTL's figure
first and the rate model's second where both exist. The relay margin is
RELAY_DEADLINE less the latest release of a north or south body, and the map
margin 6.4 us less the latest map, both outside the fault windows.

==================  ====  =======  ========  ==================  ====  ===  ======  ============  =====  =====  ===============  =============  =======
Run                 Seed  Accepts  Rate kHz  Busy % RTL / model  Peak  Ovf  Forced  Worst map us  Bytes  DAQ %  Relay margin us  Map margin us  Verdict
==================  ====  =======  ========  ==================  ====  ===  ======  ============  =====  =====  ===============  =============  =======
frame_lane_lost     112   1,000    95.4      0.40 / 0.30         14    0    0       4.99 / 5.02   835    71.5   0.935            1.410          PASS
group_reset         114   1,000    95.1      0.00 / 0.00         11    0    0       4.98 / 5.03   686    59.5   0.944            1.419          PASS
h0p5_m10_w3         101   1,000    102.3     0.30 / 0.30         14    0    0       5.01 / 5.07   726    67.5   0.910            1.385          PASS
h0p5_m10_w3_double  109   2,000    98.9      0.95 / 1.25         15    0    0       5.31 / 5.33   740    66.3   0.610            1.085          PASS
h0p5_m10_w3_s106    106   2,000    96.4      0.70 / 0.90         14    0    0       5.33 / 5.32   785    68.2   0.594            1.069          PASS
h0p5_m10_w3_s107    107   1,000    98.6      0.30 / 0.40         13    0    0       5.06 / 5.12   687    61.8   0.869            1.344          PASS
h0p5_m10_w3_strobe  117   1,000    97.8      0.40 / 0.40         14    0    0       5.09 / 5.01   707    62.8   1.081            1.310          PASS
h0p5_m10_w5         104   1,000    71.1      6.40 / 5.10         15    0    0       4.96 / 5.01   1596   98.6   0.969            1.444          PASS
h1_m10_w3           102   1,000    87.1      5.10 / 5.60         14    0    0       5.01 / 5.08   1289   98.4   0.914            1.394          PASS
h1_m10_w5           105   1,000    42.9      16.10 / 14.60       15    0    0       4.97 / 5.02   2754   100.9  0.948            1.427          PASS
h2_m20_w3           103   1,000    52.2      19.30 / 19.30       16    0    0       4.92 / 4.97   2270   101.6  1.002            1.477          PASS
h5_m20_w3           108   500      25.8      30.60 / 32.40       15    0    0       4.83 / 5.03   4714   103.0  1.094            1.569          PASS
h5_m20_w3_s116      116   500      26.3      32.00 / 32.60       15    0    0       4.91 / 4.95   4594   102.2  1.019            1.494          PASS
nbr_e_lost          111   1,000    97.0      0.90 / 0.50         14    0    7       5.44 / 5.43   710    62.6   0.481            0.960          PASS
pause_daq           113   1,000    96.2      0.40 / 0.30         14    0    0       4.79 / 5.03   697    61.0   1.135            1.610          PASS
silent_front_end    115   1,000    99.7      1.40 / 1.20         14    0    0       4.84 / 5.10   749    67.6   1.085            1.560          PASS
==================  ====  =======  ========  ==================  ====  ===  ======  ============  =====  =====  ===============  =============  =======

Every fragment and every neighbor message of the 16 runs matched the
bit-exact model, and every relay and map outside a fault window fell inside
the rate model's range widened by its tolerance. No map was made at its
deadline, and no event was forced outside the fault run of the east
neighbor lane, whose 7 events with forced towers fall in its window. The
latest map came 5.44 us after its accept (nbr_e_lost), 0.96 us inside the
6.4 us budget, and the least relay margin outside a fault was 0.594 us
(seed 106). In release 1.1 (commit b437cc8) these were 5.83 us and 0.119 us.
Every run ended with every neighbor lane's configuration agreed, no late
block of the strobe offset monitor and a north least offset of 50 core
cycles, or 76 in h0p5_m10_w3_strobe, whose north neighbor's strobe is 26
cycles late, against OFFSET_LIMIT 81.

Run h2_m20_w3 reached 16 reserved slots, the design's slot count, with no
overflow and the out-of-sync line low. The release call of commit 1d35f61
gave the same figures for every run but failed this one, because the runs'
own overflow count of that commit took a board with 16 reserved slots for an
overflow (fixed in 58e2ab4). At the occupancies where the DAQ port limits the
rate, the RTL's share of accepts with busy differs from the rate model's by
up to 1.8 points, because the two accept sequences part at the first busy
edge that differs.
