.. ===========================================================================
.. verification_plan.rst : testbench cases, models, CI and release runs
.. ===========================================================================

================================
  ardeer-srp Verification Plan
================================

The design is checked against a bit-exact Python model through a self-checking
top-level testbench that drives the real pins. The model writes every
testbench case, its stimulus and its expected output. The two protocols whose
ordering rules carry the design, the neighbor exchange and the slot life
cycle, are model-checked in Murphi. Every unit also has its own unit
testbench. CI runs the short checks on each change, and a release adds the
full-length runs.

Every check must be seen to fail once on a bad input, and a check that cannot
run (a missing tool or file, a crash or a timeout) fails.

1 Top-Level Testbench
=====================

The testbench is written in SystemVerilog from the ardeer-srp Data Formats
document, the ardeer-srp Specification and the ardeer-srp Interface document,
without reference to the RTL of the units. It runs in Verilator with timing, a
1 ps time step and the behavioural models of the ECP5 primitives, and drives
the following.

- The 40 MHz machine clock, the 125 MHz oscillator, four forwarded 300 MHz
  clocks with slow drift (option drift_ppm) and each frame lane delayed by its
  own skew within +-1 ns (option skew_ps).
- One 8b/10b serial source per frame lane, for the tower-flag lane and for
  each neighbor lane in, playing the message tokens of the case with idles in
  between. The 240 Mb/s lanes are clocked from the machine clock.
- A 240 Mb/s lane without a cable (option no_cable), whose line stays low.
  Such a lane is left out of the lock wait at start-up.
- The accept, BC0 and resync strobes, one machine clock cycle long, changing
  2 ns after its rising edge, or at a delay set by the case within the
  assumed window of 1 to 5 ns (option strobe_delay_ps).
- Two RGMII PHY models with receive clocks 200 ppm off the oscillator (option
  rx_ppm), which send control requests, ARP requests and PAUSE frames.
- The resets of a case: a core reset by RESET_CONTROL or by stopping the
  machine clock, a group reset by stopping a forwarded clock, a system reset
  by stopping the oscillator and a receive reset by stopping a PHY receive
  clock. A system reset can wait for the DAQ port's next head read, which a
  bound check marks (the DAQ head check below).

It checks every fragment reassembled from the DAQ packets word for word, the
packet headers (index, last bit, event number and a contiguous sequence except
where a case expects a gap), every DAQ frame in wire order against the list
of the model, with the header fields of each packet and each frame that the
DAQ drops for TX_ER or a damaged FCS, the words of every fragment that
arrives without its last packets, every message on the four neighbor lanes out,
every control reply entry, the largest outstanding count where a case asks for
it, the throttle lines where a case asks for them, and that no accept of the
case falls more than 240 BX after busy. A throttle line can be required to
hold a level over an interval, or to follow the strobe of a given BX by the
same delay after its sampling edge as every other strobe of the case, within
three core cycles for busy (ardeer-srp Specification, section 6.4). A missing
or unexpected item, a timeout or a stimulus line that does not parse fails the
case. Words the model cannot predict are written as ``????`` and skipped.

Checks that read signals inside the design by hierarchical name are kept in
their own files and bound to their units, so that the netlist smoke test can
leave them out. The trigger of the full-length runs is the one exception, as
tb_top reads five nets inside the board for it in every run (section 8). The
three checks listed below act only in the cases that ask for them, and such a
case fails unless the check's closing note is in the log. The ordering checks
of section 1.1 act in every case.

==================  ========================================================
Check               Rule
==================  ========================================================
Clock start         After power-up and after every restart of its forwarded
                    clock, each lane group raises STOP of its ECLKSYNCB,
                    releases the reset of its CLKDIVF while STOP is high and
                    then lowers STOP, within 30 us of the clock's return
Map guard           No map is announced earlier than 32 core cycles after
                    the accept of its slot
DAQ head            A system reset timed by the DAQ port reaches the port
                    while it reads the head words of the next packet. The
                    oscillator stops at the first cycle in which the buffer
                    shows the last word of the packet being sent, and the
                    PLL model drops its lock two to five system cycles
                    later, so where the reset lands depends on that model
==================  ========================================================

At start-up the testbench releases the resets, waits until FRAME_LOCKED and
LINK_STATUS show every lane locked, writes the configuration of the case, sets
run enable and sends the resync that starts the run at T0. The commands are
listed below.

=====================  =====================================================
Command                Action
=====================  =====================================================
make sim CASE=name     Builds once and runs one case
make sim-all           Runs every case and ends with a line N passed, N
                       failed
make sim-selftest      Runs side by side the planted faults of the ordering
                       checks (make sim-order-faults), of the DAQ port
                       (make sim-daq-fault) and of the threshold table
                       (make sim-table-fault), and a copy of a case with
                       one expected word changed, and passes only if the
                       testbench reports each of them
make sim-order-faults  Runs a copy of the hub with the map eight cycles late
                       on the down bus, then with the accept 2,048 cycles
                       late at the slot tracker, and passes only if each
                       stops the case with its own ordering error
make sim-daq-fault     Runs reset_core_in_packet on a copy of the DAQ port
                       whose lost-packet test is tied low, and passes only
                       if the case fails on the fragment it forbids
make sim-table-fault   Runs table_in_flight on a copy of threshold_table
                       with a planted write miss (section 2), and passes
                       only if the case fails on a fragment word
make sim-icarus        Short four-state run in Icarus (section 1.2), beside a
                       copy with the MDIO pins driven unknown, which must
                       fail
make coverage          Runs every case with line coverage and reports it for
                       the RTL
make sim-netlist       Runs the nominal case on the netlist of make synth,
                       beside a copy of the case with one expected word
                       changed, which must fail (section 8)
=====================  =====================================================

1.1 Ordering Checks
-------------------

Two checks bound into the readout stop a case with an ``ERROR order`` line,
which fails it. They run in every top-level case in Verilator. Icarus has no
bind, so the four-state run leaves them out, and so does the netlist run,
whose units are flattened. Each check and the fault that it must catch are
listed below.

================  ===========================  ============================
Check             Condition                    Planted fault
================  ===========================  ============================
Map before        Every unit slice has taken   Map valid and slot eight
report            the map of a slot into its   cycles late on the down bus,
                  input register at least one  in a copy of the hub
                  cycle before a report
                  command for that slot. A
                  new reservation of the slot
                  or a resync clears it.
Reservation       At the slot tracker, the     Accept, event number and BX
before map        slot of every arriving map   2,048 cycles late at the
                  is already reserved.         tracker, in the same copy
================  ===========================  ============================

Both faults are run on the case map_guard, whose maps come last. The map
reaches the builder's slot state and the slices on the same down bus that
carries the report command, and the builder waits for map_made, so a map that
comes last is four cycles ahead of the first report command. The reservation
is seen at the earliest three cycles after the accept, and a map is made at
least 32 core cycles after it. Each check prints the smallest margin it saw
at the end of a case. In a run of the 28 cases made before the checks were
committed, the smallest margins were four cycles from map to report
(map_guard and bad_primitives_message) and 34 cycles from reservation to map
(map_guard). Every other case kept at least 409 and 423 cycles.

1.2 Four-State Run
------------------

make sim-icarus plays tb/icarus_case in Icarus without waiting for the frame
lanes to lock. It polls RUN_CONTROL until the core answers before it writes
the configuration, which would otherwise meet the clearing of the threshold
table. From 1 us after the board's core and system resets are
released, for at least 20 us, every control output below must be 0 or 1. The
MDIO pins have pull-ups in the testbench, so a released pin reads 1 and only
an unknown level fails. The outputs are listed below.

=====================  ======  ==========================================
Output                 Bits    Checked by
=====================  ======  ==========================================
throttle_warning       1       tb_top
throttle_busy          1       tb_top
throttle_oos           1       tb_top
throttle_error         1       tb_top
neighbor_out           4       tb_top
rgmii_txc              2       tb_top
rgmii_txd              8       tb_top
rgmii_tx_ctl           2       tb_top
phy_mdc                2       tb_top
phy_reset_n            2       tb_top
phy_mdio               2       tb_xcheck_checks, a second root module
=====================  ======  ==========================================

The board has no LED or other status pin. A copy of the Ethernet system in
which the released MDIO pins are driven unknown instead of floating is run
beside the real one and must fail with an unknown phy_mdio.

2 Cases
=======

The cases are generated by the bit-exact model (section 3). Times are relative
to the resync at T0. The model keeps each input either at least 0.5 us from
the deadline that decides its use or clearly missing, so that no case depends
on cycle-exact latency inside the board. The cases are listed below.

===========================  ==========================  =========================
Case                         Drives                      Checks
===========================  ==========================  =========================
nominal                      Six events on all 24 lanes  Fragments, neighbor
                             with per-lane skew and      messages out, no forced
                             group clock drift, mixed    tower, filter edges
                             classes, a crystal exactly
                             at its threshold and one
                             below it, a gain-switched
                             crystal
burst_0_34_37                Accepts at 0, 34 and 37     No forced tower, no map
                             BX, the second flags        at the deadline, all
                             message held by a           tower words present
                             primitives message
truncated_frame              Two frames cut short, one   Those units missing for
                             without its CRC             those events only,
                                                         LANE_ERRORS and
                                                         LANE_FRAMES
stall_gap                    Idle words inside frames    Idles inside a message
                             of two events and inside    are stalls and are
                             one flags message           skipped (Data Formats,
                                                         section 1): every
                                                         fragment complete, no
                                                         forced tower, no lane
                                                         error
pause_daq                    PAUSE frames on the DAQ     All fragments delivered,
                             port, among them one of     in order, no sequence gap
                             zero quanta
code_crc_errors              A code error and a CRC      Units missing, the east
                             error on frame lanes and a  part missing and its
                             CRC error on the east lane  towers forced, lane
                                                         counters
lane_lost_relock             Forwarded clock of group 2  The group's units missing
                             stopped for 1 us in         for the affected events
                             mid-frame                   only, later events
                                                         complete
missing_corner               North-west corner never     Only tower 18 forced, in
                             sent valid                  every event
missing_own_flags            Flags message of one event  All 24 towers of that
                             with a CRC error            event forced, full
                                                         readout
dead_west_relay              West lane dead, accepts 3   North and south messages
                             BX apart                    out with the west corner
                                                         invalid, each sent before
                                                         its relay deadline
damaged_event_number         Frame of event 4 reading    Event 2 ships its own
                             event 2 with a bad CRC,     frame, the unit missing
                             while event 2 is            for event 4
                             outstanding
reset_core                   Core reset in mid-traffic,  Core down answers,
                             register reads during and   numbering from 0 after
                             after it, configuration     the resync, no stale data
                             rewritten, a resync, three
                             more events
reset_core_in_packet         Core reset inside the last  The cut packet dropped for
                             of two packets of a 1,324   its TX_ER, no fragment of
                             word fragment, 2.5 us       event 2, the packet
                             from either end,            sequence restarting at 0,
                             configuration rewritten, a  both later fragments
                             resync, two events          whole and as the model
                                                         gives them
reset_core_first_packet      Core reset inside the       The cut packet dropped for
                             first of two packets of     its TX_ER and no other
                             event 2, whose packets      frame of event 2, no
                             were all written while      partial fragment, the
                             event 1 was sent,           sequence restarting at 0
                             configuration rewritten, a  with the next run, every
                             resync, two events          DAQ frame in the order and
                                                         with the header fields
                                                         that the model gives
reset_core_middle_packet     Core reset inside packet 1  Packet 0 of event 2 whole
                             of the four packets of      and as the model gives
                             event 2, held whole in the  it, packet 1 dropped for
                             DAQ buffer, configuration   its TX_ER, packets 2 and 3
                             rewritten, a resync, two    never sent, the sequence
                             events                      restarting at 0, every DAQ
                                                         frame as the model lists
                                                         it
reset_sys_daq_head           Oscillator stopped for      The reset met the head
                             2 us at the first cycle in  read (bound check), packet
                             which the DAQ port goes     0 of event 1 whole and as
                             from the last word of       the model gives it, packet
                             packet 1 of event 1 to the  1 cut and dropped, packets
                             head of packet 2, register  2 and 3 never sent, a
                             reads and two events after  sequence gap of three, the
                             the recovery                next fragments whole,
                                                         register access after the
                                                         reset
reset_sys                    DAQ port paused with        Events 2 and 3 lost
                             events in the DAQ buffer,   whole, sequence gap,
                             then a system reset         register access after the
                                                         reset
reset_group                  Forwarded clock of group 1  Group 1 units missing for
                             stopped in mid-traffic,     the affected events only,
                             register reads just after   register answers
reset_ethrx                  Receive clocks of both      Register access after
                             ports stopped in turn,      each stop, DAQ stream
                             PAUSE frames around the     unaffected
                             first stop
resync_restart               A resync in mid-run with    Event numbers 0, 1, 2, 3
                             events in flight            then 0, 1, 2, no stale
                                                         fragment
throttle_burst               DAQ port paused until       Largest outstanding count
                             busy, then accepts at 0,    16, no overflow, all
                             3, 25, 100 and 240 BX       fragments delivered with
                             after busy                  all tower words present
                                                         (PRIM_TIMEOUT written to
                                                         150)
window_5x5                   5 x 5 windows with the      Expansion and
                             south parts absent, a       substitution two deep,
                             corner invalid              absent parts taken as low
register_access              Reads and writes during     All reply entries, a
                             and between runs, a         table entry written
                             refused CFG write,          between runs in force
                             addresses without a
                             register in both domains
config_in_flight             Run stopped with an event   Every CFG write and the
                             held by a late frame, then  run-enable write refused
                             every CFG register and run  with the register
                             enable written in one       unchanged, GROUP_RESET
                             request and read back. The  taken, the old events
                             same writes after the last  shipped with the old
                             release, then a second run  configuration, the same
                                                         writes taken once no
                                                         event is outstanding and
                                                         used by the second run
silent_lane                  Frame lane 9 locked on      The first event missing
                             idles without frames,       at FRAME_TIMEOUT and the
                             sparse accepts for 200 us,  later ones at once, unit
                             then accepts at about 100   9 unlocked in the header,
                             kHz with busy level 6,      error high while silent
                             then the lane sends frames  and low otherwise, busy
                             again                       never high, largest
                                                         outstanding count 5,
                                                         FRAME_LOCKED all ones,
                                                         unit 9 back after its
                                                         frames resume
strobe_window_1ns            Strobes 1 ns after the      Each strobe taken in the
                             machine clock edge, three   BX the specification
                             runs with BX_PHASE 1, 2     gives, with BX_PHASE 0 in
                             and 0, warning and busy     the next BX. Warning and
                             levels 1                    busy follow every accept,
                                                         and busy every run-start
                                                         resync, by one fixed
                                                         delay from the sampling
                                                         edge, busy within three
                                                         core cycles. BX words
                                                         right
strobe_window_3ns            As strobe_window_1ns,       As strobe_window_1ns
                             strobes 3 ns after the
                             edge
strobe_window_5ns            As strobe_window_1ns,       As strobe_window_1ns
                             strobes 5 ns after the
                             edge
forwarded_clock_restart      Forwarded clock of group 3  Start-up sequence of
                             stopped for 2 us in         every group at power-up
                             mid-traffic                 and of group 3 after the
                                                         restart, group 3 units
                                                         missing for the affected
                                                         events only
bad_primitives_message       A primitives message of     Primitives of event 0
                             event 0 with a CRC error    missing, the flags of
                             ahead of the flags message  event 1 present, no
                             of event 1 (accepts 34 BX   forced tower
                             apart)
boundary_no_cable            No cable on the north       Error line low for the
                             lane, north parts set in    whole run, absent towers
                             NEIGHBOR_ABSENT             low, no forced tower
map_guard                    No cable on the flag lane   All 24 towers forced and
                             and the four neighbor       read in full, primitives
                             lanes                       missing, maps at least 32
                                                         core cycles after their
                                                         accepts, error line high
table_full                   All 600 entries loaded,     Every entry read back,
                             two events with every unit  each bit of the 48 keep
                             unmarked and medium and     masks decided by its own
                             every sum on its entry or   entry, extremes and
                             one below it, both 32-bit   negative entries applied
                             extremes and negative
                             entries
table_in_flight              Table writes with run       Writes refused with the
                             enable set and, after a     entry unchanged in the
                             stop, while an event is     read-back and in the
                             held by a late frame, the   filter, the write taken
                             same after its release,     after the release used by
                             then a second run           the second run
table_reset_core             Core reset in mid-run with  Core down until the
                             entries loaded, a register  clearing ends, the first
                             poll from inside the        OK reply reading 0, every
                             reset, three entries of     sampled entry 0 and the
                             every unit read after it,   second run filtered with
                             a second run                0
table_bad_address            Reads and writes of 0x1010  Bad address with data 0,
                             to 0x1012, gap addresses    the entries that a wrong
                             of four units and of        decode could reach read
                             0x2300 to 0x23FF, during a  back unchanged and used
                             run and after it            by the next run
burst_0_3_25                 The worst legal burst,      Every map within 6.4 us
                             accepts at 0, 3 and 25 BX   of its accept at the pin,
                             after an accept whose       no north or south step
                             primitives fill the flag    released by the relay
                             lane, neighbor messages at  deadline, no forced tower
                             the RTL's exchange counts
config_field_map_deadline    East neighbor's             The lane reads differs
                             configuration message       with the field's bit, run
                             differing in MAP_DEADLINE   enable raises the error
                             from the start-up, a run,   line and counts once, the
                             a stop, an agreeing         stop lowers it and the
                             message, a second run       lane follows the live
                                                         state, agreed before the
                                                         second run
config_field_relay_deadline  As                          As
                             config_field_map_deadline,  config_field_map_deadline
                             west lane, RELAY_DEADLINE
config_field_window          As                          As
                             config_field_map_deadline,  config_field_map_deadline
                             north lane, WINDOW
config_field_class_table     As                          As
                             config_field_map_deadline,  config_field_map_deadline
                             south lane, CLASS_TABLE
config_field_absence         As                          As
                             config_field_map_deadline,  config_field_map_deadline
                             north lane, the absence
                             bit of its west neighbor
config_field_version         As                          As
                             config_field_map_deadline,  config_field_map_deadline
                             east lane, format version
                             0x002
config_none_seen             A locked west lane that     The west lane reads none
                             carries no configuration    seen and the others
                             message                     agreed, no configuration
                                                         error
neighbor_old_release_side    East neighbor of release    East parts missing in
                             1.1 (type 0x4), a stop and  every event, the lane
                             a second run                reads older release,
                                                         every message counted in
                                                         counter 44 and none as
                                                         bad, the error line
                                                         raised in the run and
                                                         again at the next run
                                                         enable (finding E1)
neighbor_old_release_north   As                          As
                             neighbor_old_release_side,  neighbor_old_release_side
                             north lane (type 0x5), the
                             second run 40 us later
config_reseat_in_run         East neighbor differing in  The lane reads differs in
                             WINDOW, its cable reseated  WINDOW after the reseat
                             in mid-run, then an         and after the agreeing
                             agreeing message in the     message, then agreed once
                             run, then run enable        run enable is cleared
                             cleared                     (finding E4)
config_during_run            A configuration message on  Stored and counted as
                             the north lane between the  received, every fragment
                             event messages of two       as in the same case
                             events                      without it
bad_crc16                    A bad CRC-16 on an east     The parts of each damaged
                             message, on an own-row      message missing, four bad
                             word of a north message,    messages counted, the bad
                             on a corner word of a       configuration message not
                             south message and on a      stored
                             configuration message
offset_monitor               Every neighbor opening its  OFFSET_RANGE of each
                             message at its              lane, the first block
                             reservation, the east       setting the west late bit
                             strobe 250 ns early and     alone, warning asserted
                             the west 600 ns late, 66    until the clear and
                             accepts, a monitor clear    counter 40 at 1, the
                             after the first block       clear emptying ranges and
                                                         late bits
cleared_in_run               East neighbor differing in  The lane reads differs in
                             WINDOW and running on, its  WINDOW in the run, while
                             cable reseated in this      stopped and in the new
                             board's run, then run       run, whose run enable
                             enable cleared and set      raises the error line and
                             again                       counts once (finding E4)
no_latch                     A west configuration        The lane reads differs
                             message differing in        until run enable is
                             MAP_DEADLINE while waiting  cleared, then agreed, the
                             for resync, the cable       stored message cleared by
                             reseated while still        the reseat, the
                             waiting, an agreeing        difference counted once
                             message, a run, a stop
config_in_order              South neighbor stopped, no  Both events made at the
                             event message from it, one  map deadline with the
                             configuration message (tag  south parts missing,
                             0x6001) while events 0 and  later events made sooner,
                             1 are open on its lane      the message counted as
                                                         received and not as bad
config_in_run                Run enable cleared and set  At least one resync meets
                             again sixteen times, each   a configuration message
                             resync 558 ns later in the  on an output, none starts
                             1,024-cycle configuration   while running, the
                             interval, then two accepts  accepts after the last
                                                         resync read out
disparity_errors_idle        Four idles one word apart   Both lanes read locked in
                             with D16.2 in the form for  LINK_STATUS and
                             the other running           FRAME_LOCKED, error line
                             disparity, on the east      low, the next event with
                             input and on frame lane 9   its east part and unit 9,
                             while both are idle, an     no forced tower,
                             accept 2.5 us later, the    DISPARITY_ERRORS of each
                             code and disparity counts   lane 4 higher and
                             of both lanes read before   CODE_ERRORS unchanged
                             and after
code_errors_relock           Three code errors within    Both lanes locked after
                             16 characters, each with a  the three and the next
                             disparity error in the      event complete, both
                             next idle, on the west      counts of each lane 3
                             input and on frame lane     higher, then the west
                             14, an accept 2.5 us        input unlocked in
                             later, then four code       LINK_STATUS and on the
                             errors within 256           error line with
                             characters on the west      CODE_ERRORS 4 higher, the
                             input, the code and         unlocking error included,
                             disparity counts read       and locked again 40 us
                             before and after each       later with both counts
                             burst and after the relock  unchanged
bad_primitives_twice         CRC errors in primitives    Primitives of event 0
                             messages 1 and 3 of event   missing, those of event 1
                             0, event 1 accepted 3 BX    present with all 24 tower
                             later with six good         words
                             messages
===========================  ==========================  =========================

Every case that filters loads its threshold table through the control port:
the 25 entries of each unit that it filters, random between 150 and 700, both
32-bit extremes in two units that it filters and in two that it does not, and
three entries equal to a crystal's sum and three one above it. Only
table_full loads all 600, to keep the simulated time of the other cases
short. Entries not written hold 0 from the core reset. A table write takes
0.44 us over the control port (commit eaa55df, 621 writes in 272.5 us), so
all 600 entries take 264 us of simulated time.

A poll line of a case reads one register from inside a core reset and again
after every core down reply. The case passes only if the poll gets core down
at least once, core down to a request sent during the sweep and then OK with
the expected data. The top-level case reaches the end of the sweep only
within one request round trip (about 2 us). The access in the first cycle
with clearing low is made in the control and thresholds unit testbenches.

The planted fault of the table is a copy of threshold_table in which unit 5
misses every write of nonzero data to crystal 3. make sim-table-fault runs
table_in_flight on it, whose entry for that crystal is one above the
crystal's sum, and passes only if the case fails on fragment words and the
lengths of the DAQ frames that carry them alone. A read-back cannot show the
fault, because reads are answered from the master copy.

The burst_0_3_25 case keeps its inputs only 0.1 us from the deadlines, not
0.5 us, because its neighbor messages follow the exchange counts of the RTL
(ardeer-srp Specification, section 6.2). Its testbench lanes start each
message on their own word grid, up to one word after the model. The latency
judge counts two corner steps for each accept, alone or in one release with
the own rows, and fails any north or south step released by the relay
deadline. It is seen to fail on two copies of the case (make
sim-latency-fault, part of the self-test), one with the map limit cut to
5.0 us and one with RELAY_DEADLINE cut to 544 cycles, whose own
configuration messages are then not compared.

The model ends the silent state of a lane when the start word arrives on the
lane, and the design ends it when the bank writer takes that word from the
lane FIFO. The silent_lane case keeps its accepts and readouts out of the
time between the two, so it does not tell them apart.

3 Bit-Exact Model
=================

The Python model computes, for one event, the readout map, the keep masks, the
fragment words, the DAQ packets and the payloads of the four neighbor messages
out, exactly as in the ardeer-srp Data Formats document. A timing model places
every message on its lane, applies the decisions and deadlines of the
specification and follows the builder, the DAQ buffer and the DAQ port. The
same code gives the event-level rate figures and the data-reduction figures.
The configuration of a case holds the 600-entry threshold table, and the
model gives the reply to every read or write of the table's register block.
The commands are listed below.

====================  ======================================================
Command               Action
====================  ======================================================
make cases            Writes every case into tests/cases
make model-test       pytest of the model: expansion, substitution, relay
                      layout, fragment and packet layout, CRC, one broken
                      input
make model-figures    Rate model at 100 kHz (busy fraction, worst map time,
                      forced events, DAQ load, overflows, primitives decided
                      late) and data-reduction figures
====================  ======================================================

4 Protocol Models
=================

The neighbor exchange, its configuration messages and the slot life cycle are
model-checked in Murphi with rumur, at the smallest size at which requests
collide. A message that a state does not expect is an error. make model
compiles the generated C with -O2 -mcx16 and runs the models outside CI. Each
must finish within five minutes, and each counterexample found becomes a case
of a testbench. The three models are listed below.

=============  ======================  ======================  =====================
Model          Size                    Checks                  Left out
=============  ======================  ======================  =====================
Exchange       Three boards in a row   A part used in a map    Primitives, resync
               and the north neighbor  is the sender's true    and slot reuse, tag
               of the middle one, two  data or marked          wrap beyond one stale
               events, up to two       missing, one message    tag, the middle
               faults (CRC error,      per event and lane in   board's south lane,
               loss, unlock, stale     order, every step       the receivers of the
               message, close of the   released only when      east and west
               held messages),         due and the corners     boards, timing beyond
               relock, both deadlines  never ahead of the own  order and release
               at any time, the two    rows, a side body       rounds, the RTL
               release steps of the    behind at most one      pipeline
               north message and the   other release, all
               east and west bodies    maps made and all
               in one release round    messages sent
Configuration  Two boards, a lane      No event message        Event messages from
               each way, two events    behind a configuration  B to A, release 1.1
               per resync, up to two   message, none decided   neighbors and the
               faults (bad or lost     by one, a difference    older state, the
               message, unlock), run   shown in a run kept     sending interval,
               enable, resync with     until run enable is     settings beyond one
               its quiet time,         cleared, a difference   value of two, the
               settings writes,        kept over an unlock in  error line and the
               configuration messages  a run shown again       counters
               at any time while not
               running
Slots          Cycle by cycle, 4       A slot reserved once,   Run enable,
               slots, 2 units, event   a frame written only    primitives, map
               numbers modulo 8, busy  to its own event's      inputs, frame words,
               at 2 with 2 accepts     slot, no fragment with  the register path and
               after busy, two         another event's frame,  the BX counter,
               resyncs and one core    fragments in order, no  accepts less than two
               reset, the hub seeing   overflow when the       cycles apart, frames
               a reservation a cycle   trigger honours busy,   that reach the writer
               after the accept, maps  each reserved event     before the hub sees
               from 2 cycles after     released                their reservation
               the accept to the
               deadline at 3
=============  ======================  ======================  =====================

The exchange model takes a release round as instantaneous. Steps asked in one
cycle are taken back to back, east and west bodies first, because no lane can
ask again within a round. It has one north or south transmitter, so the rank
of a corner step against the own rows of the other lane is not checked.

The slot model also has switches that must each make the check fail: an
overflow sent against busy, no quiet time after resync, units that reset a
slot on an overflow accept, no frame timeout, a copy that completes for
another event, and a map made before the hub records the reservation. The
exchange models have the broken copies below, each of which must fail with
its own message. A copy that sed leaves unchanged fails the run.

======================  =======================================  ==========================
Copy                    Change                                   Caught by
======================  =======================================  ==========================
aliasing                Stale tags alias a pending event         Second message for one
                                                                 event, or data of another
                                                                 event in a map
relay_on_present        Corners wait to be present, not decided  Deadlock
bad_ignored             A bad message decides nothing            Deadlock
own_rows_first          Lowest lane first, own rows ahead of     Side body behind a second
                        the east and west bodies                 release
corners_first           Corner step asked before the own rows    Corner words ahead of the
                        are taken                                own rows
close_keeps_request     A close leaves the lane's request        Release of a step that is
                                                                 not due
config_in_run           Configuration messages start in a run    Event message behind a
                                                                 configuration message
config_ahead_of_events  Configuration message ahead of an        Event message behind a
                        event message to open                    configuration message
cleared_in_run          Unlock clears the stored configuration   Difference kept over an
                        also in a run                            unlock not shown
no_latch                No latch while run enable is set         Difference shown in a run
                                                                 dropped
config_in_order         Configuration message taken into the     Configuration message
                        event order by its tag                   decided an event
======================  =======================================  ==========================

One further run, run_start, checks that boards running with different
settings show it on at least one side, and must fail. It is the limit of the
agreement check stated in the ardeer-srp Specification, section 9.3. The
decisions fixed while writing the models are listed in section 9 of that
document. The per-crystal threshold table of release 1.1 leaves the models
unchanged, for the reason given there.

The figures of the exchange models are those of make model-exchange at commit
3ac0904 (rumur with four threads, the generated C compiled with -O2 -mcx16).
The target took 345 s, most of it compiling the fifteen copies. The state
counts of a copy that fails depend on how the four threads meet the error.

=================================  ==========  ========  =================
Run                                States      Time      Result
=================================  ==========  ========  =================
Exchange, as written               10,156,831  85 s      No error
Exchange, decisions only           307,962     2 s       No error
Configuration, as written          1,413,932   4 s       No error
Exchange, aliasing tags            248         0 s       Caught
Exchange, relay on present         101,395     0 s       Caught (deadlock)
Exchange, bad message ignored      33,065      0 s       Caught (deadlock)
Exchange, own rows first           56          1 s       Caught
Exchange, corners first            178         0 s       Caught
Exchange, close keeps request      55          0 s       Caught
Configuration, started in a run    1,428       0 s       Caught
Configuration, ahead of events     4,072       0 s       Caught
Configuration, cleared in a run    6,408       0 s       Caught
Configuration, no latch            560         0 s       Caught
Configuration, in the event order  7,292       0 s       Caught
Configuration, run start           321         0 s       Fails as stated
=================================  ==========  ========  =================

The slot model figures are those of the make model run at commit e9c1530,
whose whole target took 644 s.

=================================  ==========  ========  =================
Run                                States      Time      Result
=================================  ==========  ========  =================
Slots, safety                      1,554,448   104 s     No error
Slots, liveness                    78,501      21 s      No error
Slots, long copy                   2,062,873   138 s     No error
Slots, busy one late               45,036      2 s       Caught
Slots, no quiet time               1,256       0 s       Caught
Slots, reset on overflow accept    137,649     11 s      Caught
Slots, no frame timeout            323,913     22 s      Caught (deadlock)
Slots, no copy recheck             74,995      2 s       Caught
Slots, map before the hub          16          0 s       Caught
=================================  ==========  ========  =================

The counterexamples of the broken copies below are each driven by a
testbench case, listed with what the case drives and checks. A row says so
where the case is not yet written.

======================  ===================================================
Counterexample          Case
======================  ===================================================
own_rows_first          Exchange timing testbench (tb_exchange_timing). Its
                        first event of each phase has all four messages
                        open and no corner decided at the own flags
                        decision, and check_timing.py fails the run if an
                        east or west body leaves the decision later than
                        the 26 to 46 bits of release 1.1 (finding E3). The
                        two-step case of the exchange unit testbench
                        (tb_exchange) checks that the own rows never leave
                        ahead of the east and west bodies, in ten events
                        with every step due at the relay deadline and in
                        one with the own flags first. Which of the two side
                        bodies goes first is not checked
corners_first           Two-step case of the exchange unit testbench. Both
                        corners are decided before the own flags, which
                        come 3.2 us after the accept, and the north and
                        south messages must send their own rows and corners
                        in one release with no stall. With the own flags
                        first, the lane must stall between the steps and
                        send the corners after the west message. The
                        variant with the west lane unlocked is not yet
                        written
close_keeps_request     Two-step case of the exchange unit testbench. A
                        resync closes north and south messages held after
                        their own rows went, and the corner words must go
                        invalid with the CRC and EOF while the side
                        messages go whole. A close in the cycle after the
                        own flags are decided, a close by an overwrite in
                        the event ring and a next event open behind the
                        closed message are not yet written
config_in_run           Top-level case config_in_run. Sixteen stops and
                        resyncs, each 558 ns later in the 1,024-cycle
                        configuration interval, so that at least one resync
                        meets a configuration message on an output, which
                        the case checks. No configuration message may start
                        while running, and the accepts after the last
                        resync must be read out
config_ahead_of_events  Not yet written. The exchange unit testbench checks
                        only the opposite order, in which an event that
                        comes while a configuration message is on the lane
                        waits for its end on every output
cleared_in_run          Top-level case cleared_in_run. The east neighbor
                        differs in WINDOW and keeps running, its cable is
                        reseated during this board's run, then run enable
                        is cleared and set again. CONFIG_STATUS must show
                        the lane as differs in WINDOW throughout, and the
                        new run enable must raise the error line and count
                        once (finding E4)
no_latch                Top-level case no_latch. A west message differing
                        in MAP_DEADLINE arrives while the board waits for
                        resync, the cable is then reseated, which clears
                        the stored message, and an agreeing message
                        follows. The lane must read differs until run
                        enable is cleared, and agreed after
config_in_order         Top-level case config_in_order. The south neighbor
                        is stopped and sends, while events 0 and 1 are open
                        on its lane, one configuration message whose tag
                        0x6001 carries event number 1. Both events must be
                        made at the map deadline with the south parts
                        missing, the bad message count must not rise and
                        counter 42 must count the message
======================  ===================================================

5 Unit Testbenches
==================

Each unit has its own self-checking testbench, run in Verilator with timing.
They are listed below.

==============  ============================================================
Unit            Checks
==============  ============================================================
Link and lanes  8b/10b, alignment, CRC, random skew, a code error, a CRC
                error, a truncated frame, a clock stop in mid-frame and
                relock through the start-up sequence, the order of the
                sequence at the clock cells and the gearing phase after each
                sequence, the ECP5 primitive models in Verilator and Icarus,
                among them the CLKDIVF release check and an IDDRX2F released
                with the edge clock running
Exchange        Missing corner, missing own flags, dead west link with
                accepts 3 BX apart, a lost side in both windows, accepts at
                0, 34 and 37 BX with primitives in flight, stale tags, a
                message for an event already made, the time each relay
                leaves, the map deadline swept across the cycle of the last
                input and the relay deadline across the cycle of the own
                flags (40 events each in four rounds, the deadline scan
                moved a cycle per round), and five broken copies that the
                simulation checks must stop (a map that reads a store entry
                before it is written, a wrong registered open flag, a wrong
                registered finalize match, a payload that changes under a
                message being matched, a stale run compare in the 240 Mb/s
                trainer). For release 1.2, the own configuration messages
                and their interval, each field of the agreement, bad
                configuration messages, release 1.1 messages while stopped
                and during a run, the latch while run enable is set, an
                unlock while stopped and while running, a bad CRC-16 on each
                message kind, a configuration message between event
                messages, the two-step north and south release and the
                strobe offset monitor
Readout         Damaged event number, a later frame marking an older one
                missing, timeout, unlock, a silent locked lane (one timeout,
                later events missing at once, the unit back with its next
                frame), filter threshold edges and gain switch, a packet
                split above 1,464 bytes, resync in mid-fragment. Planted
                faults are a corrupted sample, the multiplier model without
                its output register, the filter asking for the unmodelled
                pipeline register, and a bank writer that never marks a lane
                silent
Control         Accepts at 0, 3, 25, 100 and 240 BX after busy, core reset
                released in each of the three BX positions, the accept
                latency for each BX_PHASE, numbering after reset and resync,
                accept in the resync BX, refused CFG write, CFG and
                run-enable writes while events are in flight, the error line
                with a silent lane, the slot model's counterexamples, the
                threshold table latencies at the register port, its sweep,
                unknown addresses, refusal and the access after the clearing
Ethernet        PHY model 200 ppm off, ARP, control reads and writes with
                each status, PAUSE, DAQ framing and checksums, a receive
                clock stop in mid-frame, the bridge holding requests back
                while the threshold table is cleared
Thresholds      threshold_master, a side stage per side and the 24
                threshold_table instances against a reference of all 768
                indices: the clearing sweep over tables filled before the
                reset, random and back-to-back writes with both 32-bit
                extremes, gap and unit 24 to 31 indices that must change no
                entry, the bus word at E + 1, each entry readable by its
                slice from exactly E + 4 and by the master copy from E + 2,
                the slice read port one register after the crystal index,
                the master read latency of exactly 2, a core reset inside a
                write burst and inside a sweep, and a write and reads in the
                first cycle with clearing low
Common          Dual-clock FIFO with commit, rollback and joint reset
==============  ============================================================

The checks of the start-up sequence are each seen to fail on a planted fault.
In the lane testbench STOP is never raised (release_running), STOP falls
before the resets are released (stop_first), or the sequence is kept from
acting across a clock stop (no_restart). In the cell model testbench the
divider is released with the clock running (div_running), or the free
gearing is released through the sequence instead of with the clock running
(gear_stopped). Five broken copies of the lane trainer move one of its
registered step conditions (rotate, recording, storing, move_now,
last_point), and a simulation check of the trainer stops each of them.

The thresholds testbench runs five seeds in Verilator with random initial
state and one four-state run in Icarus. Eight copies changed by sed must each
make it fail in Icarus: a slice that takes another unit's writes (unit 7
those of unit 8), a unit compare on four bits, unit 5 missing every nonzero
write to crystal 3, a slice read port without its register, a sweep one index
short, clearing falling a cycle early, a master copy written a cycle after
stage 0 and a master copy that misses the writes of unit 9. A sed that leaves
its copy unchanged fails the run. In the random traffic, master reads within
four cycles of a write to the same index are not compared, because a DP16KD
read and write of one address at one edge collide. The exact cycle from which
the master copy holds a write is measured on 48 directed writes instead.

A second exchange testbench sends all 65,536 data words and the SOF, EOF and
idle words through the 240 Mb/s transmitter into the receiver, and fails on a
copy of the transmitter with one 3b/4b code wrong.

A third exchange testbench (tb_exchange_pair) joins a relaying board through
50 ns cables to a far board north of it and one south of it. The relaying
board's west neighbor is locked but silent, so the corner step of each of its
north and south messages goes at RELAY_DEADLINE, and it samples each accept
four core cycles after the far boards. A run passes when both far boards keep
the relaying board's own rows in every map and force only the dead corner. It
must pass with every board at the reset values and with every board at
MAP_DEADLINE 720 and a RELAY_DEADLINE on the second condition of the
ardeer-srp Specification, section 6.3, and must fail when the relaying board
alone holds a RELAY_DEADLINE beyond that condition (ardeer-srp Design Review,
finding H1). The offset runs set OFFSET_LIMIT on the far boards and make the
relaying board late by the strobe tolerance, which must pass with no late
block, and beyond it, which must force rows and set the late bit of the
relaying board's lane on both far boards (finding E2).
tests/unit/exchange/run.sh pair derives the deadlines, the tolerance and the
limit of these runs from exchange counts that its timing step compares with
the log of tb_exchange_timing.

The control testbench checks configuration and run-enable writes while events
are in flight in case in_flight: every CFG register, the setting and clearing
of run enable and GROUP_RESET, the refusal with one slot left and the
acceptance after the last release. Monitors over the whole run check that the
configuration changes and run enable rises only with no slot reserved, and
that the outstanding count equals the number of reserved slots in every
cycle. The testbench models the strobes' input registers ahead of core_ctrl,
so the accept latency check, counted from the machine clock edge that
launches the strobe to the core clock edge that sees ev_accept high, expects
4, 5 and 6 core cycles for BX_PHASE 1, 2 and 0. The planted faults inflight
(refusal removed), silent (silent lanes left out of the error line) and
early_ack (a table write answered one cycle before the slices hold it) must
each make it fail. tests/unit/control/strobe_iologic.sh checks the packing
log of the whole design for the three strobe registers in the input
registers of their bottom-bank I/O cells, and fails on a copy of the log
without the accept line. The Ethernet testbench fails on a copy of the
register bridge that passes requests while the threshold table is cleared.

6 Continuous Integration
========================

Every change runs the steps below, aiming at twenty minutes in all.

======================  ====================================================
Step                    Pass condition
======================  ====================================================
Lint                    Verilator -Wall on the whole top level, each warning
                        fixed or waived with a reason
Model tests             make model-test passes, make cases reproduces the
                        committed cases
Unit testbenches        Every unit testbench passes
Top-level cases         make sim-all reports no failure and make
                        sim-selftest sees each of its planted faults
Synthesis and packing   Yosys with read_slang and synth_ecp5 on the top
                        level, nextpnr packs it with the pin plan, each port
                        has its pin and I/O standard, and the three strobe
                        registers are in their input cells
Mutation check          Every planted fault is caught by its row's check,
                        or listed with its reason in
                        tests/known_failures_mutation.txt
======================  ====================================================

The mutation check plants at least three faults in copies of the design, one
of them in the constraints or flow settings, and fails unless the checks above
catch each one. A script draws the lines and picks each fault from a fixed
list of operators. The table of faults is committed before any run and only
grows. A row leaves it only if it no longer builds or its logic is deleted, a
fault follows its line when the line is renamed, moved or rewritten, and a
fault shown to be equivalent stays listed while another is drawn. Each row
names the cheapest unit run that covers its file, the rows run three side by
side, and a row whose check times out counts as a miss. A draw can be held
to the lines that contain a given text, which places a row on one compare,
or to the lines under given section titles of a file.

After a merge, scripts/mutation.py locate finds the line of every row and
applies its fault in memory, and carry moves a row to the rewritten or moved
text of its line with the same operator and check. With --baseline, run
first runs each check on an unplanted copy, and a row whose check fails
there is an error rather than caught. The exchange rows build their
testbench at -O0 instead of -Os, which cuts its compile from 440 s to about
100 s of one core with the same log. At commit a2fb051 the 18 rows took 11
min 4 s under make mutation on three cores, the nominal case of row 16
(326 s) being the longest. tb_exchange failed unplanted at that commit, so
run --baseline counted the six exchange rows (6, 12 and 20 to 23) as errors
there. On commit ae6732d merged with commit f5786c2, where tb_exchange passed
unplanted, run --baseline found all six caught.

Turning a loop bound from < to <= makes the loop reach one index past an
array. In a generate loop or an unrolled one with a constant bound that
index is outside the array, so the two-state simulations read 0 and drop the
write, and a unit run passes. make lint (SELRANGE) and read_slang (index-oob)
reject such a copy where the index is a constant, so CI still fails on it,
but not in the row's own check. Rows of this kind are listed as misses.

The I/O budget check (scripts/io_budget.py) follows each pin through the
routed SDF, from its pad to its capture or from its launch to its pad, and
compares the result with the pin's budget (ardeer-srp Clocks and Resets,
section 5). make pnr runs it on every seed. It and the placement map
(scripts/placement_map.py) are tested on hand-made routed designs in
tests/routed under make pytest. The I/O budget tests cover a fabric and an
I/O-register capture that pass, a fixed input delay that is counted, a setup
and a hold miss, an input and an output with no path in the SDF, an unparsed
delay value, an unparsed and a truncated SDF, an unparsed budget line, a
figure without a status, a missing figure, a port without a budget, a cell
without any delay, an LPF pin not in the netlist, an unparsed LPF line, a
capture clocked from the wrong pin and the committed budget table. The
placement map tests cover a pass with its centroid, a unit without cells and
an unreadable netlist.

7 Full-Length Runs
==================

The full-length runs play the whole board in closed loop at the design trigger
rate. The testbench's trigger takes candidate accepts from the run, drawn as a
Poisson stream at 100 kHz from the run's seed. It sends a candidate when the
trigger rules allow it against the accepts already sent (at least 3 BX apart,
at most 2 in 25, 3 in 100 and 4 in 240 BX) and withholds it once busy has been
asserted for 240 BX, the reaction assumed in the ardeer-srp Specification,
section 7. It also sends BC0 every 3,564 BX from BX 100 and logs each accept
with its BX and time.

The front ends, the tower-flag source and the four neighbor boards send the
messages of the k-th accept, with event number k, as soon as that accept is
known. Their timing is listed below.

====================  ==========================================================
Lane                  Message ready
====================  ==========================================================
Frame lanes           258-word frame 1.00 us after the accept. The testbench
                      writes the front end's BX into the frame and forms its CRC
                      again when it starts the frame
Tower-flag lane       Flags message and six primitives messages 1.00 us after
                      the accept, flags first at every message boundary
Neighbor lanes        Three configuration messages that agree with the run's
                      settings, at 100, 150 and 200 us, after every lane has
                      locked and before run enable
Neighbor, start word  0.167 us after the accept: the SOF 20 bits after the
and tag               edge that samples the neighbor's ev_accept (T_tx, less
                      the 2 bits from the start of the ev_accept cycle to that
                      edge), taken at its latest, 4 core cycles after the
                      strobe, and the cable
East and west body    0.288 us after the end of the event's flags message on
                      the tower-flag lane
North and south own   0.304 us after the end of the flags message
rows
North and south       0.288 us after the later of the flags message and the
corner step           east and west messages of the event
====================  ==========================================================

Each message starts at the first word boundary of its lane at or after its
ready time, with one idle word after the previous message. A neighbor event
message is sent in parts as a board of release 1.2 sends it (ardeer-srp
Specification, section 2.3): the start word and the tag when the neighbor
reserves the event, then the body of an east or west message, or the own
rows and then the corner step of a north or south message. The lane stalls on
idle words between the parts, and a part that is ready when the one before
ends follows it at once. The neighbor boards take this board's own receive
and transmit cycles at their lowest (model/board_timing.py, EXCHANGE_BITS)
and the cable of 50 ns: the receive is 31 bits of 4.17 ns, and the transmit
from the decision to the body or step 26 bits for a side message and a
corner step and 30 bits for the own rows. The corner step of a north or
south message takes the east and west messages at this board as those at
the relaying board. A run may set each neighbor's strobe some core cycles
after this board's (section 7.4); every part of that neighbor's messages
then moves by as much.

7.1 Lane Conditions
-------------------

Every run takes its lane conditions from its seed. In each frame group three
lanes are skewed by -1 ns and three by +1 ns against the forwarded clock, the
limits of the ardeer-srp Specification, section 7, so lanes of one group lie
2 ns apart. Skews between the ends are left out because every distinct skew
adds a time step per bit to the simulation. A run of 60 accepts simulated 4.6
us a second with six distinct skews in each group, 7.3 with the two ends and
10.5 without skew. One group clock runs 40 ppm fast and one 40 ppm slow, and
the other two at offsets drawn between. The testbench adds its slow
wander of 8 ppm (period 61 us) to every group clock. The two PHY receive
clocks run 200 ppm off the oscillator as in every case.

7.2 Counter Polls
-----------------

Every 500 us while the trigger sends accepts, and once more after the last
expected item has arrived, the testbench reads STATUS, CONFIG_STATUS,
OFFSET_STATUS, the eight OFFSET_RANGE registers, core counters 0 to 44 and
the system counters that a rule below judges (ardeer-srp Interface, section
6.3) in one control request of 64 reads, the most that a request holds.
EVENT_NUMBER, core counter 37 and system counters 0, 2, 4, 5, 7, 8 and 10,
which no rule judges, are left out. The reply takes about 42 us, against the
20 us allowed to a case request, so a poll waits up to 200 us. A poll holds
the control port from its first command to its reply, as do the run's own
requests. The rules below are checked after the run.

==================  ==========================================================
Poll                Rule
==================  ==========================================================
Every poll          Answered, every entry with status OK, no counter lower
                    than in the poll before, accepts counted between those
                    sent 1 us before the request and those sent by its reply,
                    no overflow, at most 16 outstanding
Final poll          Each counter of the table below at its expected value,
                    and the configuration and offset registers as in the
                    second table
==================  ==========================================================

The expected final values come from the accept log, the pins and the
received fragments, after every fragment has matched the model. The
counters of the table are core counters unless marked system.

==========================  ==================================================
Counter (index)             Expected at the end
==========================  ==================================================
Accepts counted (0)         Accepts sent
Overflows (1), ignored (4)  0
Resyncs (2)                 1
BC0 strobes (3)             BC0 strobes sent
Busy microseconds (5)       Value of the first poll plus the busy time on the
                            pin since, within one per busy edge and two
Warning, error rises (6,    Value of the first poll plus the rises on the pin
7)                          since
Flags, primitives stored    Accepts, six times the accepts
(8, 9)
Neighbor messages stored    Four per accept, fewer only in the window of a
(10)                        neighbor lane fault
Maps (14), at the deadline  Accepts, and the fragments with the deadline bit
(15)
Forced events (16), part    Fragments with own flags or a part missing, and
missing (18)                with a part missing
Own flags, primitives       0
missing (17, 19)
Messages sent (20)          Between one and four per accept
Bad, stale, late, relay     0, except bad, stale, late, relay at the deadline
at the deadline, lock       and lock lost in a neighbor lane fault, where the
lost, abandoned (11 to 13,  lock lost count is 1 to 4
21 to 23)
Frames decided present      24 per accept less the missing units of the
(24)                        fragments
Missing by reason (25 to    0, except in the frame lane, group reset and
29)                         silent front end runs, where 26 to 29 together
                            equal the missing units
Filter runs (30)            Unmarked medium units with a frame, over all
                            fragments
Fragments (32), packets     Accepts, the packets of the fragments, those with
(33), with missing units    a missing unit and those of more than one packet
(34), split (36)
Malformed, abandoned,       0
skipped, primitives
missing (31, 35, 38, 39)
System: dropped at receive  0
(1, 3), requests dropped
(9), discarded (12), clock
stops (13, 14), bridge
timeouts (15)
System: PAUSE received (6)  PAUSE frames sent
System: DAQ packets (11)    Packets of the fragments
==========================  ==================================================

The neighbor boards of every run agree with its configuration and lie within
the strobe alignment, so the final poll must show the following.

==========================  ==================================================
Register                    Expected at the end
==========================  ==================================================
CONFIG_STATUS               0x01010101, every lane agreed
OFFSET_STATUS               0
OFFSET_RANGE, least         At most OFFSET_LIMIT, and within the bounds of
                            the lane's tag timing: the whole core cycles from
                            the sampling edge to the end of the tag word plus
                            the board's constant of the top-level cases (8 to
                            15 cycles), one cycle wider each side
OFFSET_RANGE, greatest      From the least to the same bound with 19 bits of
                            word grid wait
Late blocks (40),           0
configuration errors (41),
release 1.1 messages (44)
Configuration messages      12, three on each lane
received (42)
Configuration messages      4 to four per 1,024 core cycles up to T0, and
sent (43)                   eight more
==========================  ==================================================

Straight after the final poll the testbench reads the 58 character error
counters (CODE_ERRORS and DISPARITY_ERRORS) in one request and the 29
TRAIN_RECORD registers in a second, because the 87 reads do not fit in one
request. Both must be answered with every entry OK, and the run ends at the
second reply.

The expected tap of each lane is derived from its fixed timing in the
testbench. A frame lane's bits follow its forwarded clock edges by its skew
(section 7.1), and the bits of a 240 Mb/s lane follow the machine clock edges
by the lane's phase, which the runs set to 700, 1,900, 3,100, 400 and 2,600
ps for lanes 24 to 28. The PLL model places the core clock edges on the
machine clock edges. A test point is good when no data edge, delayed by 25 ps
a tap, lies within 150 ps of a sampling edge, the setup and hold of the
input register model. The trainer's rule of section 10.2 of the ardeer-srp
Specification then gives the record. Points within 5 ps of that bound could go
either way, and every outcome of them is allowed, although none of the run
offsets has one. The resulting taps are listed below.

================================  ===============  ==========  ===========
Lane                              Offset           Good run    Tap
================================  ===============  ==========  ===========
Frame lane, skew +1 ns            1,000 ps         9 to 21     60
Frame lane, skew -1 ns            -1,000 ps        12 to 23    70
Tower-flag lane (24)              700 ps           0 to 15     60
North (25)                        1,900 ps         0 to 10     40
East (26)                         3,100 ps         7 to 15     88
South (27)                        400 ps           0 to 15     60
West (28)                         2,600 ps         0 to 7      28
================================  ===============  ==========  ===========

Each lane is judged by the rules below. The fault runs change them only for
the lanes that their faults make retrain.

==========================  ==================================================
Lane                        Expected after the run
==========================  ==================================================
Every lane                  Code errors and disparity errors 0, found 1, one
                            training, tap equal to (first + last) x step / 2
                            and within one test point (4 taps on a frame
                            lane, 8 on a 240 Mb/s lane) of the derived tap
Cut lane (frame_lane_lost,  Code and disparity errors together 4 to 8 (the
nbr_e_lost)                 four that unlock the lane and four for the
                            pipeline), 2 to 255 trainings, found 1, and every
                            point from first to last a good point. The tap is
                            not compared, because the pass that ends the
                            fault may have started while the lane was held low
Lanes of the reset group    Two trainings, the rest as every lane
(group_reset)
==========================  ==================================================

7.3 Fault Runs
--------------

Five runs at the design occupancy inject one fault each. A fault has a window
of events that may carry its marks. Inside it a fragment is rebuilt by the
model with the marks that it carries in its header (missing units, parts,
own flags and primitives, the deadline bit and the unlocked lanes), and each
mark must be one that the fault can cause. Outside it every fragment must be
complete. A run fails when no fragment carries a mark of its fault. The
window of a cut or a reset reaches 250 us before it, over the frame timeout,
and 200 us after it, over the relock bound of 30 us and 16 queued frames
(138 us). An event is read out up to a frame timeout after its accept, so a
lane shown unlocked at readout, and nothing else, is allowed from 250 us
before a neighbor lane cut. A reset or a cut can stop a frame while the bank
writer copies it, so in those runs up to one abandoned entry sequence (core
counter 31) per unit of the fault is allowed. The faults of 1,000 accepts are listed below, and a shorter run
scales their times and event numbers with its accept count.

==================  ====  ==============================  ===================
Run                 Seed  Fault                           Marks in the window
==================  ====  ==============================  ===================
nbr_e_lost          111   East lane in held low for 60    East part missing,
                          us from 3,000 us                the deadline bit,
                                                          east link unlocked.
                                                          Required on every
                                                          event accepted from
                                                          5 us after the cut
                                                          to 10 us before its
                                                          end. Window from 10
                                                          us before to 50 us
                                                          after
frame_lane_lost     112   Frame lane 9 held low for 40    Unit 9 missing or
                          us from 3,000 us                unlocked
pause_daq           113   PAUSE frames of 1,000, 0, 400,  None
                          400 and 100 quanta at 2,000,
                          2,300, 5,000, 5,150 and 8,000
                          us
group_reset         114   GROUP_RESET of group 2 at       Units 12 to 17
                          3,000 us                        missing or unlocked
silent_front_end    115   Front end of unit 17 sends no   Unit 17 missing or
                          frame for events 300 to 339     unlocked. Required on
                                                          events 300 to 339,
                                                          allowed up to event
                                                          355
==================  ====  ==============================  ===================

The error line may be asserted only from the earlier of the first accept of
a window and the fault to the later of twice the frame timeout after its
last accept and the end of the window. A relayed north or south message of
an event in the window is checked against the model with the west and east
corners valid exactly where the fragment has those parts present.

7.4 Judging a Run
-----------------

After the run the bit-exact model rebuilds, from the accept log, every
fragment and every message on the four neighbor lanes out, and each must match
word for word and in order. In a standard run every event has all inputs
present, so a forced tower, a map made at its deadline or an invalid relayed
corner fails the run. The rate model then replays the same candidates and the
same events. The figures below are recorded for each run beside the rate
model's.

=================================  ===========================================
Figure                             Source in the run
=================================  ===========================================
Accept rate, withheld candidates   Trigger log
Accepts with busy asserted         Busy pin at each accept strobe
Time with busy or warning          Edges of the pins from the first candidate
asserted                           to the last accept
Peak outstanding events            Reserved slots inside the core (probe)
Overflows                          Accepts with 16 slots reserved (probe), and
                                   every rise of out-of-sync after the resync
Worst map after the accept         map_valid inside the board (probe) against
                                   the accept strobe at the pin
Least map margin                   6.4 us less the worst map
Latest north or south message out  Start of the message on neighbor_out
Least relay margin                 RELAY_DEADLINE less the latest start of
                                   a north or south body on the pin, over the
                                   events outside a fault window
DAQ port load                      Bytes on the DAQ transmit pins, with 12
                                   bytes of gap a frame
=================================  ===========================================

The rate model gives, for the run's accept sequence, the earliest and latest
start of the north and south bodies on the pins and of the map
(rate_model.exchange_times, over every phase of the tower-flag lane and the
lowest and highest RTL cycles, with every neighbor's strobe at the earliest
and at the latest of the run's neighbor strobes). Every relay and map of an event outside a
fault window must lie in that range widened by EXCHANGE_TOLERANCE_NS (one 240
Mb/s word and four core cycles, 0.117 us) on both sides, counted from the
start of the accept's BX. A message's start word and tag may leave ahead of
its body, so the body is the first word after the tag, and its start on the
pin is taken one word (83.3 ns) before the monitor has decoded that word.

A run fails on any mismatch, a missing fragment or message, an error of the
testbench, a trigger rule broken in the accept log, a candidate withheld
without busy, an accept more than 240 BX after busy, an overflow, the error
line asserted outside a fault window, a map later than 6.4 us after its
accept, a relay or map outside the rate model's range, busy or the DAQ load
outside the rate model's bounds below, a poll, counter, configuration or
offset rule broken, or a simulation that does not end with every expected
item received. The relay margin is reported and fails a run only through the
rate model's range.

Busy and the DAQ load of a run without a fault are judged against the rate
model's figures for the same candidates and events, at 99.9 % confidence
two-sided. Busy is taken as two counts, the accepts sent with busy asserted
and the candidates due in the time with busy asserted (one per 10 us at 100
kHz). The count of the RTL and that of the model are treated as Poisson
counts with rates in proportion to their exposures, the accepts or the span.
Given their sum, the RTL's count is then binomial with p equal to its share
of the exposure, and the run fails when the exact two-sided probability of
that count is below 0.001. With 55 busy accepts of 1,000 in the model, the
RTL may show 25 to 96.

The DAQ load is the wire bytes over the span up to the last accept. Both
sides ship the same events, which are compared word for word, so the loads
can differ only through the span, that is through the candidates refused
before the last accept. With those refused counts taken as Poisson, the
loads may differ by 3.29 sqrt(r_rtl + r_model) / (N + r_model) of the
model's load, where N is the number of accepts and r_rtl and r_model are the
refused counts. The rate model has no pause, cut, reset or silent unit, so the
fault runs report these figures without judging them. The summary gives each
count with its allowed range and each load with its tolerance.

Applied to the published figures of the runs at commit c33e2e0, the rule
passes all nine, the least probability being 0.18 (busy time of
h0p5_m10_w3_double). The DAQ load tolerance there ranges from 0.22 points
of load (h0p5_m10_w3, which refused no candidate) to 7.48 points
(h2_m20_w3). These figures were computed from the published table, with the
refused candidates taken from the accept rate, and the runs were not made
again. The runs are listed below.

====================  ======  ======================  ==========  ============
Run                   Seed    Towers high, medium     Window      Accepts
====================  ======  ======================  ==========  ============
h1_m10_w5             105     1 %, 10 %               5 x 5       1,000
h0p5_m10_w3_double    109     0.5 %, 10 %             3 x 3       2,000
h0p5_m10_w3_s106      106     0.5 %, 10 %             3 x 3       2,000
h5_m20_w3             108     5 %, 20 %               3 x 3       500
h5_m20_w3_s116        116     5 %, 20 %               3 x 3       500
h2_m20_w3             103     2 %, 20 %               3 x 3       1,000
h0p5_m10_w5           104     0.5 %, 10 %             5 x 5       1,000
h1_m10_w3             102     1 %, 10 %               3 x 3       1,000
nbr_e_lost            111     0.5 %, 10 %             3 x 3       1,000
frame_lane_lost       112     0.5 %, 10 %             3 x 3       1,000
pause_daq             113     0.5 %, 10 %             3 x 3       1,000
group_reset           114     0.5 %, 10 %             3 x 3       1,000
silent_front_end      115     0.5 %, 10 %             3 x 3       1,000
h0p5_m10_w3           101     0.5 %, 10 %             3 x 3       1,000
h0p5_m10_w3_s107      107     0.5 %, 10 %             3 x 3       1,000
h0p5_m10_w3_strobe    117     0.5 %, 10 %             3 x 3       1,000
====================  ======  ======================  ==========  ============

In h0p5_m10_w3_strobe the neighbor strobes come 26 (north), 13 (south), -13
(east) and -26 (west) core cycles after this board's. The north neighbor is
one cycle inside the strobe alignment of 27 cycles (ardeer-srp
Specification, section 6.3), and its least offset must still be at most
OFFSET_LIMIT. The east and west neighbors come early, so that each relayed
corner step of the testbench, which follows the east and west messages at
this board, stays within the rate model's range taken with every neighbor at
-26 and at +26 cycles. In every other run all four strobes are at 0.

The occupancies are those of the reduction model (ardeer-srp Model Results,
section 3). At 5 % and 20 % the DAQ port throttles the rate to about 25 kHz,
and 1,000 accepts simulate 40 ms, so they are split over two seeds to keep
the whole target within the time of the longest other run. At 0.5 % and 10 % with 3 x 3 windows the mean fragment is about
720 bytes, close to the 700-byte fragment of the ardeer-srp Specification,
section 6.6. Every run writes all 600 entries of the threshold table, each
three times its crystal's own noise of a sum (151 to 795 counts, median 334),
with the noise spread log-normally as in the reduction figures (ardeer-srp
Model Results, section 3). The runs are outside CI. The commands are listed
below.

====================================  ========================================
Command                               Action
====================================  ========================================
make long-runs                        Builds the testbench, runs every run,
                                      LONG_JOBS (default 10) side by side,
                                      longest first, plants 13 faults in a
                                      copy of the first passing run, changes
                                      the busy and DAQ load figures of its
                                      record and writes
                                      build/long/summary.txt. Fails on any
                                      failed run, missing record or uncaught
                                      planted fault
make long-runs LONG_EVENTS=30         Short version for development
make long-runs LONG_RUNS="a b"        Only the named runs
====================================  ========================================

The planted faults are a changed fragment word, a changed neighbor word, a
lost fragment, two accepts 2 BX apart in the log, a map 7 us late, a rise of
out-of-sync, an accepts counter one too high in the final poll, an
unanswered poll, a missing unit marked in a fragment outside any fault
window, a north message's body 2 us late, a map 1 us early, a north least
offset one above OFFSET_LIMIT in the final poll and an east lane whose
configuration differs in the final poll, each in a copy of a passing run, and a summary asked for a run without a record. Each must fail the
check. The stored record of the same run is then judged with its busy
accepts and busy time set to the top of their allowed ranges and one count
beyond either end, and with its DAQ load 0.99 and 1.01 times its tolerance
away from the model's. The edges must pass and the others fail. A fault
run's record takes the model's figures as its own first.

A run of 1,000 accepts at 100 kHz simulates about 10 ms. Verilator reached 9
to 10.5 us a second on a lightly loaded machine (16 to 19 minutes a run) and
1.4 to 6.2 us a second while the machine was shared. Runs that throttle
simulate longer, 24 ms for h1_m10_w5 and 40 ms for h5_m20_w3, and the
longest run sets the time of the whole target. The figures of the runs are
given in the ardeer-srp Model Results, section 5.

8 Netlist Smoke Test
====================

make sim-netlist takes the netlist that make synth wrote and fails if that
file is missing. Yosys makes every internal name private, merges the aliases
and writes the netlist as Verilog, keeping the names of the two board resets
that tb_top reads. Verilator then builds the top-level testbench around it
with the cell models below, read where the tools installed them.

=====================================  ==========================================
Cells                                  Model
=====================================  ==========================================
LUT4, TRELLIS_FF, CCU2C,               Yosys ECP5 library, cells_sim.v
TRELLIS_DPR16X4
$_TBUF_ (MDIO pin drivers)             Yosys generic library, simcells.v
EHXPLLL, DCCA, ECLKSYNCB, CLKDIVF,     sim/models, as in the RTL runs
DELAYF, DELAYG, IDDRX1F, IDDRX2F,
ODDRX1F, MULT18X18D
DP16KD                                 sim/models, ecp5_bram.sv (the library
                                       has a black box only)
=====================================  ==========================================

The library files are read as Verilog libraries, so a model in sim/models
takes the place of a black box of the library. A cell that the library
models and sim/models defines as well stops the run, as does a cell with no
model at all. The ordering checks and every other bound check are left out,
as the units they bind to are flattened. tb_top reads rst_core and rst_sys of
the board by hierarchical name. Both are nets of the top level and keep their
names in the netlist. Verilator has two states, so the unknown-value check of
tb_top cannot fire here. The nominal case runs beside a copy with one
expected word changed, which must fail.

The DP16KD model covers only the modes that synth_ecp5 maps to (widths 9 and
18 read-before-write, 36 as a pseudo dual port, no output register, chip
selects 0b000) and stops the simulation on any other parameter value and on
a chip select or reset input that rises. It has no unit testbench of its own
and has been exercised only through this case.

make sim-netlist has passed the nominal case once, with the DP16KD model now
in sim/models, on a netlist synthesized from an earlier state of the tree.
That state was commit e9c1530 with RTL changes not yet committed, and the
run used the testbench of that time. The case simulated 173.2 us in 56 s
(3.1 us a second, about as fast as the RTL), and the copy with one expected
word changed failed on that word. The whole target took 17 min 54 s with
three Verilator threads, nearly all of it to build the simulation. On the
same netlist without a DP16KD model the target stopped with no simulation
model for DP16KD. The netlist of commit 297de22 or later has not been
simulated. The testbench of that commit also reads five nets inside the board
by hierarchical name for the full-length runs (clk_core, ev_accept,
slot_busy, map_valid and map_slot). The netlist hides these names, and a
Verilator lint of that testbench around a top level that keeps only the two
reset nets stops on all five, so make sim-netlist cannot build until they are
kept as well.

9 Release Runs
==============

A release needs the runs below from a clean checkout, through one make target
outside CI. Their figures and a short record of each run that decided
something, failed runs too, are kept with the project.

========================  ==================================================
Run                       Pass condition
========================  ==================================================
Full-length simulation    Verilator runs of at least 2,000 accepts at 100
                          kHz under the trigger rules, with the 8.6 us
                          frames and the DAQ port at 1 Gb/s, show no
                          overflow, no forced event without a fault, and
                          busy and DAQ load within the rate model's figures
Place and route           nextpnr-ecp5 on four seeds side by side, all four
                          reported. Every clock meets setup and hold on the
                          committed seed and on at least one other, with no
                          allow-fail or allow-unconstrained option
Crossings                 Every crossing of the ardeer-srp Clocks and Resets
                          document, section 4, within its routed bound
Coverage                  make coverage reports at least 90 % of the RTL's
                          lines
Netlist smoke test        make sim-netlist passes the nominal case on the
                          netlist of make synth
Four-state run            make sim-icarus passes
Protocol models           make model passes both models
Bitstream                 ecppack packs the committed seed's result
========================  ==================================================

The full-length simulation is make long-runs (section 7). Two of its runs,
h0p5_m10_w3_double and h0p5_m10_w3_s106, reach 2,000 accepts at the design
occupancy, and the others stop at 1,000.
The target does not compare busy and DAQ load with the rate model's figures,
so that part of the pass condition is judged by reading the summary
(ardeer-srp Model Results, section 5).

10 Release 1.3 Checks
=====================

The checks below cover link commissioning (ardeer-srp Specification, section
10). Each is seen to fail once on a planted fault, and a check that cannot
run fails. The results named here are those of the gate and unit runs on the
integration of release 1.3, listed in runs/ with their commit.

10.1 Delay Cell Window
----------------------

In simulation the delay cell model passes every tap cleanly, apart from the
setup and hold of the input register models, so a scan would read clean at
nearly every tap. The DELAYF model therefore takes a sampling window per lane,
one or two ranges of good taps given by their first and last tap. A case sets
it with ``option delay_window <lane> <first> <last> [<first> <last>]``, the
testbench writes the windows to the run folder, and each cell finds its own
line by the end of its instance name. At a tap outside the window the model
replaces every bit that it passes by a bit drawn from the case's seed, and
inside the window it passes the bit as before. A cell without a window draws
no random number, so every other case runs as before, and a case fails unless
each of its windows is taken by a cell. The input register models keep their
150 ps setup and hold, so a case places the lane's skew or phase to keep those
taps at least 50 ps outside its window.

The bit-exact model (model/link_scan.py) predicts from the window every scan
entry (0 inside, at least 1 outside for k of 4 or more, 0xFFFF above a frame
lane's scan limit) and the training record: the points whose taps lie in the
window, the longest run of them, the earliest of equal runs, and the tap of
section 10.2 of the specification. Its 21 tests run in CI with the other model
tests.

10.2 Cases
----------

The top-level cases are listed below. The scans run at k = 4, about 40 us for
a frame lane and 115 us for a 240 Mb/s lane. Each scan case also checks that
no event is accepted and no fragment is sent while the scan runs. Every case
of the table passes in the gate.

=======================  ============================  =======================
Case                     Drives                        Checks
=======================  ============================  =======================
scan_frame_lane          Window of taps 30 to 70 on    Every entry to the tap,
                         frame lane 14, a run, a       status running then
                         stop, a scan of lane 14,      done with tap 95, lane
                         SCAN_STATUS polled, a second  14 unlocked during the
                         run                           scan, its record before
                                                       and after (points 8 to
                                                       17, tap 50, one more
                                                       training), its frames
                                                       back in the second run
scan_flag_lane           As scan_frame_lane on the     As scan_frame_lane,
                         tower-flag lane, window of    128 entries, the flags
                         taps 16 to 100                present again
scan_neighbor_west       As scan_frame_lane on the     As scan_frame_lane, the
                         west input, window of taps    west lane none seen
                         40 to 127                     after the scan
scan_refused             Scan starts with run enable   Each refused (status
                         set, after a stop while an    0x03) with SCAN_STATUS
                         event is held, with lane      and the table
                         index 29 and with k = 21,     unchanged, the start
                         then after the release        after the release taken
run_refused_in_scan      A write of 1 to RUN_CONTROL   Refused during the scan
                         during a scan and during the  and the test mode, the
                         test mode, a scan start and   first of each pair
                         a run enable in one request   taken and the second
                         in both orders                refused
scan_cut_group_reset     GROUP_RESET of group 2 in     Cut, cause 2, the tap
                         mid-scan of lane 14           of the cut, the entries
                                                       before it as the model
                                                       gives them and 0xFFFF
                                                       from it, lane 14 locked
                                                       again, a new start
                                                       taken
scan_cut_core_reset      Core reset during a scan of   SCAN_STATUS idle, the
                         the tower-flag lane with the  64 table registers
                         test mode set, a poll from    0xFFFFFFFF, TEST_CONTROL
                         inside the reset              0, every record at one
                                                       training once relocked
scan_clock_stopped       Forwarded clock of group 1    The first start
                         stopped, a scan start of      refused, the second
                         lane 8, the clock back, a     scan cut with cause 2,
                         second scan of lane 8 and     its measured taps read
                         the clock stopped at about    while the clock is
                         tap 30                        stopped (finding C7),
                                                       lane 8 locked after the
                                                       clock returns
scan_abort               Abort writes while idle, in   Nothing changed while
                         mid-scan and after done       idle or done, cut with
                                                       cause 1 in mid-scan
test_messages_clean      Test mode on this board and   Every test message out
                         on the four testbench         against the model, one
                         neighbors, 500 messages a     idle word between, good
                         lane, a latch write, a        counts from the latch,
                         counter clear, 40 more        bad and lost 0, the
                         messages and a second latch   latch kept by the
                         write                         clear, no configuration
                                                       message in test mode
test_messages_errors     Single line bits flipped by   Per input, bad plus
                         the neighbor models in 500    lost equal to the
                         test messages a lane (4 to 7  planted bits, code plus
                         a lane, in a data character,  disparity errors
                         the D16.2 of an idle, a SOF   between one and two per
                         and a CRC word)               planted bit (finding
                                                       C4)
commission_resets        A group reset, a system       Registers of Interface
                         reset, a receive reset and a  6.5 after each reset
                         core reset after a finished   against the values
                         scan and a latch              before it or their
                                                       reset values
training_record          Windows on one frame lane of  Each TRAIN_RECORD
                         each group and on the north   against the model, the
                         input, and a split window     flag lane at points 11
                         (taps 0 to 30 and 88 to 127)  and 15, tap 104
                         on the tower-flag lane        (finding C6)
=======================  ============================  =======================

The test message cases send 500 messages a lane, not the 2,000 first planned,
because 2,000 take about 150 s of simulation each. Every flipped bit of
test_messages_errors gives exactly one character error, so the case of two
errors for one bit (a flipped data bit of D23.5) is not exercised. The test
message cases place each register access after the reply to the request
ahead of it, taken as 2 us plus 0.45 us a command and 2 us a counter read,
figures measured on this design. commission_resets reads the error counters
of three lanes and eight of the 64 table registers after each reset, and test
mode is never set during a run, so it reads TEST_CONTROL as 0 there. Row 44 of
Interface section 8 (a counter clear in the cycle of a count update) cannot be
hit from the top level and is covered by tb_test_message alone.

10.3 Unit Testbenches
---------------------

The unit testbenches of link commissioning are listed below, each with its
planted broken copies.

==================  ==========================================================
Testbench           Checks
==================  ==========================================================
tb_commission       core_ctrl with its commissioning unit. Every register of
(control)           Interface 6.5 read in the first cycle after its own core
                    reset and after rst_group of each group falls, every
                    refusal of Specification 10.7 and the orders of
                    Interface 8 rows 32 to 37, the abort swept from 6 cycles
                    before to 8 after the last store, records and trainings
                    with saturation and the counter clear, the TEST_COUNTS
                    map, and all 151 counters driven at the fastest rate of
                    each group of Interface 6.3 for 30,000 cycles, every
                    total exact. Broken copy: a frame lane pending
                    difference of 6 bits
tb_test_message     The test message source against the model and the counts
(exchange)          of one input, preloaded to 2^32 - 3 good messages and
                    counted across the 32-bit wrap through the latch (finding
                    C5), with gaps, bad messages, a wrapped sequence, an
                    unlock and a clear in the cycle of an update
tb_link_scan        link_scan alone on 128 and 96 taps with a window and
(lanes)             random comma spacing: every result to the tap, counting
                    from the character after the comma, 0xFFFF without a
                    comma, saturation, k of 0, 1, 4, 7, 16, 17 and 20, and
                    twelve aborts. Broken copies: the comma counted, a count
                    that wraps
tb_lane_scan        A lane group scanned through a delay cell window, the
(lanes)             other five lanes locked with their taps and frames, the
                    records before and after, a group reset and a clock stop
                    in mid-scan, and the Gray error counts taken by a model
                    of the counter scan over bursts at the full character
                    rate. Broken copies: the wrong lane scanned, a Gray count
                    that misses its wrap, errors counted while unlocked, the
                    later of two equal runs recorded
tb_link_window      Two 240 Mb/s lanes (link_rx_x1) scanned with a single and
(lanes)             a split window, records at points 8p before and after, no
                    error pulse while unlocked. Broken copies: the record tap
                    of a frame lane, error pulses while unlocked
==================  ==========================================================

The sorting of type 0x7 messages and test messages between event and
configuration messages are not checked in the exchange unit testbench; the
top-level test message cases are their only check.

10.4 Planted Faults and Long Runs
---------------------------------

New rows of the mutation table are to be drawn by scripts/mutation.py draw on
the files that release 1.3 changes (rtl/lanes/lane_trainer.sv,
rtl/lanes/lane_group.sv, rtl/lanes/lane_rx.sv, rtl/link/link_trainer.sv,
rtl/link/link_rx_x1.sv, rtl/control/core_counters.sv,
rtl/control/core_regs.sv, rtl/control/core_ctrl.sv,
rtl/exchange/exchange_framer.sv, rtl/exchange/exchange_tx.sv and
rtl/exchange/flag_exchange.sv) and on its new files, at least one row a file,
each with the cheapest unit run of that file as its check. The rows are
committed once the RTL has landed and before any run of them.

The counter poll of the full-length runs already holds 64 reads, so the 58
character error counters and the 29 records are read after the final poll,
in two further requests, and judged as set out in section 7.2.
