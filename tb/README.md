# Top-Level Testbench

## 1 Design

The testbench drives the pins of `ardeer_srp_top` and checks what the board
sends back against a case of the bit-exact model (`tests/cases/<name>/`, in the
case format of the model). It was written from the data formats document and
the fixed behaviour decisions, without reference to the unit RTL.

Every serial input lane has its own 8b/10b source. The 24 frame lanes run at
600 Mb/s DDR on four forwarded 300 MHz clocks that drift by a few tens of ppm
with a slow wander, and every lane has its own skew. The tower-flag lane and
the four neighbor lanes run at 240 Mb/s from the machine clock at a fixed phase
per lane. A 240 Mb/s lane can be left without a cable, in which case its
line stays low. The four `neighbor_out` lanes are recovered from their
transitions, aligned on commas, decoded and checked for code, disparity and
CRC errors. Idle words inside a message are stalls, so the two release steps
of a north or south message arrive as one message. The CRC follows the type
in the tag: one CRC-16 word, sent as is, for the neighbor and configuration
messages (types 0x8, 0x9 and 0x6), and two CRC-32 words for every other type.
Configuration messages are listed apart from the event messages. Every change
of the four throttle lines is recorded with its time.

Two RGMII PHY models send frames with preamble and FCS, with the receive clock
200 ppm off the oscillator and delayed by 2 ns (PHY delay mode, assumed). They
sample the transmit data on both edges of `rgmii_txc`, check FCS, preamble, gap,
IPv4 header checksum and UDP lengths, and check ARP replies, control replies
and DAQ packets. A frame with TX_ER on any byte is dropped whole, whatever its
FCS, and the log names the first byte that carried it. DAQ packets are reassembled into fragments with the packet
index, last bit, event number and sequence number checked. Every DAQ packet
and every dropped DAQ frame is also listed in `received_fragments.txt` in
wire order (`daq_packet`, `daq_dropped`), and a fragment given up without its
last packet is listed with the words that did arrive (`partial`).

A case is run in three steps by `run_cases.py`: the case files are parsed and
turned into plain numeric files, the simulation runs, and the received items
are compared with the expected ones.

## 2 Running

The targets below are defined in `mk/tb.mk`, `mk/netlist.mk` and `mk/long.mk`.

| Target                  | Action                                                                     |
|-------------------------|----------------------------------------------------------------------------|
| `make sim CASE=<name>`  | Build once with Verilator and run one case                                 |
| `make sim-all`          | Run every case folder, one line each, then `N passed, N failed`            |
| `make sim-selftest`     | `make sim-order-faults`, `make sim-daq-fault` and `make sim-table-fault` side by side with a copy of a case with one expected word changed, which must fail |
| `make sim-order-faults` | Copies of the hub with the map late on the down bus and with the reservation late, each of which the ordering checks must stop |
| `make sim-daq-fault`    | A copy of the DAQ port without its abort, on which `reset_core_in_packet` must fail |
| `make sim-table-fault`  | A copy of the slice table in which unit 5 misses every nonzero write to crystal 3, on which `table_in_flight` must fail on fragment words alone |
| `make sim-icarus`       | Short four-state run, no control output X or Z after reset, and a copy with the MDIO pins driven X that must fail |
| `make coverage`         | Line coverage of `rtl/` over all cases, target 90%                         |
| `make tb-unit`          | Tests of the case parser, the judge and the lane coding                    |
| `make sim-netlist`      | Nominal case on the netlist of `make synth`, beside a copy with one expected word changed that must fail |
| `make long-runs`        | Closed-loop full-length runs (section 5), outside CI                       |

The four-state run plays `tb/icarus_case` without waiting for the frame lanes
to train, which takes about 300 us of simulated time and would take minutes in
Icarus. Its control outputs are checked from 1 us after the core and system
resets of the board are released, for at least 20 us. The MDIO pins are
checked by `tb_xcheck_checks.sv`, a second root module, since the list of
`tb_top` leaves them out. Icarus has no `bind`, so the bound checks
(`tb_*_checks.sv`) are not part of this run.

`TB_JOBS` sets the number of cases run side by side and `TB_SELFTEST_CASE` the
case used by the self-test (`nominal`). Each case leaves its files in
`build/sim/<name>/`, as listed below.

| File                      | Contents                                                  |
|---------------------------|-----------------------------------------------------------|
| `report.txt`              | Verdict, simulated time and speed, every mismatch         |
| `sim.log`                 | Simulation log, errors marked `ERROR`                     |
| `received_fragments.txt`  | Fragments in the format of the expected file, with times  |
| `received_neighbor.txt`   | Messages on `neighbor_out`, event messages as `neighbor`, configuration messages as `config` and test messages as `test` lines |
| `received_reg.txt`        | Reply entries of the case accesses                        |
| `received_throttle.txt`   | Throttle line changes, ps after T0, the levels at start first |

Checks that look inside the design by hierarchical name sit in their own
files, `tb/tb_*_checks.sv`, so that a run on the synthesized netlist can leave
them out. `tb_daq_head_checks.sv` binds to `eth_daq_tx` and times the system
reset of `reset sys ... head` (section 4). `tb_clock_start_checks.sv` binds to every `lane_group` and follows
STOP of its ECLKSYNCB and RST of its CLKDIVF. The sequence counts when STOP
rises, RST falls while STOP is high and STOP falls again, after the forwarded
clock was last seen resuming. One sequence is owed at power-up and after every
forwarded clock restart, within 30 us of the clock's return. The check acts
only in a case with `option clock_start_check 1`, and such a case fails unless
the closing note of all four groups is in the log. `tb_map_guard_checks.sv`
binds to `flag_exchange` and fails a map announced less than 32 core cycles
after the accept of its slot, in a case with `option map_guard_check 1`, which
fails unless the closing note counts at least one map. In a case with
`option latency_check 1`, `tb_latency_checks.sv` notes the time of every map
and of every north or south step that `flag_exchange` releases, with the
steps it carries (own rows, corners or both) and a mark on a release by the
relay deadline. A `map_limit <ns>` line of the expected file then makes the
judge pair the maps with the accepts in order and fail any map made later
than the limit after its strobe at the pin, a count of corner steps other
than two for each accept, any release by the relay deadline, and a log
without the closing note. `tb_order_checks.sv`
binds to the unit slices and the slot tracker in every case and stops the case
with an `ERROR order` line if a report command of a slot comes before the
slot's map at a slice, or a map before its reservation at the tracker. Each of
its checks prints the smallest margin seen at the end of a case.
`tb_table_clear_checks.sv` binds to `threshold_master` and notes the release
of its reset and the end of each clearing sweep. A case with a poll fails
unless both notes fall between the poll's first request and its OK reply and
at least one Core down reply answers a request sent during the sweep. The
report gives the time from the end of the sweep to the OK request, which is
at most one request round trip (about 2 us), so the access in the first
cycle after the sweep is left to the unit testbench of the register unit. The bound
files are left out of the Icarus run, which has no `bind`, and of the netlist
run, whose units are flattened.

## 3 Start-Up and Timing

The testbench sends an ARP request on each port and polls FRAME_LOCKED and LINK_STATUS until every lane is locked, within
1 ms of time zero. The PHY models do not wait for `phy_reset_n`, which the
board holds low for 16 ms after a system reset. The seed of the case seeds the
random draws of the primitive models, so every run of a case is the same. Once
the lanes are locked, each neighbor lane with a `setup_msg` line repeats that
message every 2 us until T0, as a neighbor board that waits for its run would
send its configuration. The testbench then writes the `config` registers in
requests of up to 64 commands. Before it writes RUN_CONTROL it waits, for at
most 40 us, until the board has sent a configuration message on every output
since the last of those writes and every neighbor lane has sent its start-up
message whole since the lock, and it fails the case otherwise. It issues the
resync strobe at T0, which is a rising edge of the machine clock 25 ns after a
multiple of 250 ns. The 240 Mb/s lanes start their first word on the edge at
25 ns, so a word of every such lane starts at T0 plus the lane's phase. Strobes change 2 ns after a rising edge and last one BX,
or `option strobe_delay_ps` after it (1,000 to 5,000 ps, the assumed window at
the pins). A lane given in `option no_cable` is left out of the lock wait and
must read unlocked in LINK_STATUS.

A message starts at the first word boundary of its lane at or after its start
time once the previous message has ended. Lane sources start with negative
disparity and keep one running disparity.

## 4 Interpretation of the Case Format

The points below are not fixed by the case format and were decided here.

* Reply entries are compared only for the `reg` lines of the case. The board
  answers one request before it takes the next, and a round trip takes about
  2 us, so case accesses that share a time or fall due while a request is out
  go together in the next request, in order, up to 64 commands. The replies
  to `config`, RUN_CONTROL and RESET_CONTROL must have status OK.
* A request waits for its reply 20 us plus 1 us per command, since a core
  register command takes about 0.4 us at the board.
* `poll <time> <address>` reads the address at that time and again at once
  after every Core down reply. The expected `poll <address> <data>` needs at
  least one Core down reply and then an OK reply with the data. Poll replies
  are logged as `poll` lines beside the reply entries.
* `throttle_max_outstanding` makes the testbench read STATUS every 2 us while
  accepts are played, keeping clear of the case accesses.
* `reset core <start> <length>` writes RESET_CONTROL bit 0 at the start. The
  length has no effect, because the register is a pulse. `reset core <start>
  clk [<length>]` stops the machine clock, for 2 us if no length is given. The
  240 Mb/s lanes stop with the machine clock.
* A stopped clock freezes its lanes, and a message in progress resumes when
  the clock runs again. Messages due meanwhile wait for the lane.
* A request that meets a reset window and gets no reply within 20 us is sent
  again with the same sequence word, up to three times.
* From the start of every reset until 50 us after its end, line errors on
  `neighbor_out` and bad frames from the board are noted but not counted.
  A frame with TX_ER is one of them, so a DAQ packet cut by a core reset is
  dropped with a note there and is an error anywhere else.
* The packet sequence may skip after a system reset or a cleared DAQ_ENABLE,
  must go on or restart at 0 after a core reset, and is contiguous otherwise.
  A fragment without its last packet is dropped with a note after a reset or
  a resync, until a whole fragment has arrived. The DAQ datagrams must carry
  identification 0, don't-fragment and TTL 64.
* A case whose expected file has `daq_packet`, `daq_dropped` or `partial`
  lines must see exactly those DAQ frames in that order, with the event,
  index, last bit, sequence number and length of every packet, and exactly
  those partial fragments with their words. `daq_dropped txer` needs a frame
  with TX_ER, `daq_dropped any` accepts any dropped frame. This is stricter
  than the rules above, which stay for expected files without these lines.
* `reset sys <start> <length> head` stops the oscillator at the first cycle
  after the start in which the DAQ buffer shows the port the last word of
  the packet it sends. The check `tb_daq_head_checks.sv` marks that cycle and
  fails the case unless the system reset then reaches the port in its head
  read. Its closing note names the head word, and the judge fails a case with
  such a reset that lacks the note.
* `BADCODE` sends a character with five ones in the 6b block and none in the
  4b block (or the complement), then D0.0. Decoders that follow the disparity
  by sub-block, by character or not at all agree on the disparity after it,
  and no comma forms with the characters around it.
* A message token written `<token>@<bit>` (for example `SOF@3` or `a4f2@17`)
  is sent with one line bit inverted after the encoder, bit 0 being the
  first bit of the word on the line, so the running disparity of the
  source is not changed by it.
* `test_out <lane> <first> <low> <high>` requires the output to send from
  low to high test messages, the i-th equal to test message first + i of
  the model (`model/gen_test_messages.py`), each 9 words on the lane and
  each but the first one idle word after the one ahead of it. An output
  that sends a test message without such a line fails the case.
* `reg_sum <low> <high> <entry> ...` requires the data of the reply entries
  (counted from 0 over the `reg` lines) to add up to a value from low to
  high. It answers no case access.
* `BADDISP` sends an idle word whose D16.2 takes its form for the other
  running disparity (token bit 19). That is a disparity error and no code
  error. The form is unbalanced, so the lane goes on from the disparity it
  leaves and the next character is clean.
* A frame from the DAQ port that starts more than 2 us after a PAUSE frame and
  before its quanta run out is an error. A system reset ends the PAUSE.
* `reg` data may be written `????????` to skip the compare. A `reg_within
  <address> <status> <low> <high>` line answers a case access like a `reg`
  line and requires the data, read as a signed 32-bit number, to lie from
  low to high. A `reg_near <address> <status> <entry> <low> <high>` line
  requires the data less that of reply entry `<entry>` (counted from 0 over
  the `reg` lines), both signed, to lie from low to high.
* `poll <time> <address> ...` with several addresses sends them in one
  request, sent again while its first command answers Core down. The
  expected `poll` lines follow in the same order, and their data may be
  `????????`.
* `config_message <lane> <from> <to> <words>` requires every configuration
  message whose start word the output sends from `from` to `to` (ns after
  T0) to carry the five words, tag first. `setup` as `from` stands for the
  reply to the last configuration write of the start-up. An interval of the
  start-up, or one of at least 20 us, must hold one message at least.
  Messages outside every interval are checked for their CRC, length and type
  only. `config_quiet <from> <to>` forbids a configuration message to start
  on any output in the interval. `config_meets_resync <t> ...` requires one
  of the resyncs at these times (ns after T0) to come at most 100 ns before
  the start word of a configuration message on an output is seen, or less
  than 500 ns after it, so that the message is on the lane as the run
  starts.
* `throttle <line> <value> <from> <to>` (times in ns after T0) requires the
  line to hold the value over the whole interval, which must end before the
  run does.
* `sample_edge <line> <value> <bx> <edge> [<bound>]` names the core edge (ns
  after T0) that samples a strobe of that BX. The line must change to the
  value within two BX after the edge, and within the bound (ns) where one is
  given (25 ns, three core cycles, for busy), and the delay
  from the edge must be the same, within 4 ps, on every `sample_edge` line
  of the same line and value. A strobe taken in another core cycle or BX
  under one BX_PHASE setting therefore shows as a different delay. The
  edges are counted from the machine clock edge at the pin, on which the PLL
  model places the core clock edges without insertion delay.

* `option delay_window <lane> <first> <last> [<first> <last>]` gives the
  DELAYF of the lane one or two ranges of good taps. The testbench writes
  `delay_windows.txt` into the run folder with the end of the cell's
  instance name and the lane's unit interval, and the cell reads it at time
  zero. Outside the ranges the cell replaces every bit, at each input edge
  and once a unit interval while the input holds, by a random bit of the
  case's seed. A cell without a window draws no random number, so the other
  cases run as before. A case fails unless every window is taken by its
  cell (`NOTE delay window` in the log). The input registers keep their own
  setup and hold, so a case must place the lane's skew or phase such that
  their bad taps lie outside the window.
* `reg_mask <address> <status> <mask> <value>` answers a case access and
  requires the data under the mask to equal the value. `reg_scan <address>
  <status> <low> <high> [<entry>]` requires the two taps of a scan table
  register to read the given entries, `nz` standing for any nonzero count.
  With the reply entry of a SCAN_STATUS read, every tap at or above that
  reply's tap field must read ffff instead.

## 5 Closed-Loop Runs

When the run folder holds `candidates.txt`, the trigger of `tb_trigger.sv`
drives the accept and BC0 strobes, and the lane sources take their messages
from `events_<lane>.txt` (lanes 0 to 23 frames, 24 the tower-flag lane, 25 to
28 north, east, south and west). Each message is a line `<event> <reference>
<offset_ps> <words>` followed by its tokens, and it is ready at the offset
after its reference. The references are 0 for the event's accept, 1 for the
end of its flags message and 2 for the end of the later of its flags, east
and west messages. The trigger logs accepts, withheld candidates, the
throttle lines, the core's accepts with the reserved slots, every map and
every DAQ frame in `trigger_log.txt`.

With a poll period in `settings.txt`, the registers of `poll.txt` are read in
one request every period and once more after the last expected item, and
each poll is logged in `received_poll.txt`. When the folder also holds
`lane_reads.txt`, its requests are sent one after the other straight after
that final poll. Each is given as its read count (at most 64) followed by its
addresses, and each is logged in `received_lanes.txt` as a line `read <n>
<sent_ps> <reply_ps> <count>` with one `reg` line per reply entry. The run
ends at the reply to the last of them.

The trigger reads `clk_core`, `ev_accept`, `slot_busy`, `map_valid` and
`map_slot` inside the board by hierarchical name, from `tb_top` itself and in
every run. The netlist keeps only the two reset nets by name, so these five
stop the netlist build. The runs are prepared and judged by
`model/long_runs.py` (`make long-runs`).
