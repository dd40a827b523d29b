#!/usr/bin/env bash
# ============================================================================
# run.sh : lane, link and cell model unit tests
# ============================================================================
# Usage: tests/unit/lanes/run.sh [lint|sim|lanes|scan|faults|synth|all]
# scan runs the three long scan testbenches alone, for planted faults.
# Builds go to build/unit/lanes (or $LANES_BUILD). A step that cannot run
# counts as a failure. synth places the group alone on the seeds in
# $OOC_SEEDS (1 2 3 4), side by side, and passes when three of four meet and
# no framer or lane FIFO flip-flop takes its own output into its enable.

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=${LANES_BUILD:-$repo/build/unit/lanes}
what=${1:-all}
seed=${SEED:-1}
jobs=${LANES_JOBS:-$(nproc)}
mkdir -p "$out"
cd "$repo" || exit 1

common="rtl/common/srp_pkg.sv rtl/common/reset_sync.sv rtl/common/cdc_sync.sv
        rtl/common/cdc_pulse.sv rtl/common/cdc_fifo.sv"
link="$(ls rtl/link/*.sv) tb/msg_rx.sv"
lanes=$(ls rtl/lanes/*.sv)
models=sim/models/ecp5_prims.sv

failures=0
pass() { echo "PASS $1"; }
fail() { echo "FAIL $1"; failures=$((failures + 1)); }

# ============================================================================
# Lint and elaboration
# ============================================================================
run_lint() {
  for top in lane_group link_rx_x1 link_tx_x1 msg_rx; do
    log=$out/lint_$top.log
    verilator --lint-only -Wall --timing --timescale 1ps/1ps $common $models $link $lanes \
      --top "$top" > "$log" 2>&1
    # unused pins of the vendor cells and unused package constants are expected
    left=$(grep -E '^%(Warning|Error)' "$log" | grep -v PINCONNECTEMPTY |
           grep -v 'UNUSEDPARAM: .*srp_pkg' | grep -v 'Exiting due')
    if [ -z "$left" ]; then pass "verilator lint $top"; else fail "verilator lint $top"; echo "$left"; fi

    log=$out/icarus_$top.log
    if iverilog -g2012 -o "$out/icarus_$top.vvp" -s "$top" $common $models $link $lanes \
         > "$log" 2>&1; then
      pass "icarus elaboration $top"
    else
      fail "icarus elaboration $top"; grep -m 5 error "$log"
    fi
  done
  run_table
}

# The decode table is filled by a function at elaboration. Synthesis must
# fill the block RAM exactly as the simulators do.
run_table() {
  local sim_table=$out/table_sim.txt syn_table=$out/table_synth.txt
  iverilog -g2012 -o "$out/tb_table_dump.vvp" rtl/link/link_decode_table.sv \
    tests/unit/lanes/tb_table_dump.sv > "$out/table_icarus.log" 2>&1 &&
    vvp -n "$out/tb_table_dump.vvp" | head -1 > "$sim_table"
  yosys -p "read_slang rtl/link/link_decode_table.sv --top link_decode_table
            proc; memory_collect; dump t:\$mem_v2" 2>&1 |
    sed -n "s/.*parameter .INIT [0-9]*'//p" > "$syn_table"
  if [ -s "$sim_table" ] && [ "$(wc -c < "$sim_table")" -eq 13313 ] && cmp -s "$sim_table" "$syn_table"; then
    pass "decode table the same in synthesis and simulation"
  else
    fail "decode table the same in synthesis and simulation"
  fi

  # The frame lanes decode in logic. Its synthesized netlist must give every
  # code the same entry as the table.
  yosys -q -p "read_slang rtl/link/link_decode_table.sv --top link_decode_table -G IN_LOGIC=1
               synth -flatten -top link_decode_table; rename link_decode_table link_decode_table_synth
               write_verilog -noattr $out/table_logic_synth.v" > "$out/table_logic_yosys.log" 2>&1 &&
    iverilog -g2012 -o "$out/tb_table_logic.vvp" rtl/link/link_decode_table.sv \
      "$out/table_logic_synth.v" tests/unit/lanes/tb_table_logic.sv > "$out/table_logic_icarus.log" 2>&1
  if vvp -n "$out/tb_table_logic.vvp" 2>&1 | grep -q "^PASS decode logic"; then
    pass "decode logic after synthesis the same as the table"
  else
    fail "decode logic after synthesis the same as the table"
  fi
}

# ============================================================================
# Simulations
# ============================================================================
build_verilator() {
  local top=$1; shift
  verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -j "$jobs" \
    --top "$top" "$@" -Mdir "$out/$top" > "$out/$top.build.log" 2>&1
}

# run_tb <name> <command...>: passes when the run prints PASS and exits 0
run_tb() {
  local name=$1; shift
  local log=$out/$name.log
  timeout 1800 "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^PASS" "$log"; then
    pass "$name"
  else
    fail "$name (exit $status)"; grep -m 5 -E "FAIL|Error|error" "$log"
  fi
}

# run_fault <name> <command...>: passes when the run fails. With $assertion
# set, the log must also hold that message of a cell model.
run_fault() {
  local name=$1; shift
  local log=$out/$name.log
  timeout 1800 "$@" +verilator+error+limit+100 +stop_on_error > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && ! grep -q "^PASS" "$log" && grep -q "^FAIL" "$log" &&
     { [ -z "${assertion:-}" ] || grep -q "$assertion" "$log"; }; then
    pass "$name caught: $(grep -m 1 '^FAIL' "$log" | cut -c1-90)"
    [ -n "${assertion:-}" ] && pass "$name caught by the model: $assertion"
  else
    fail "$name not caught (exit $status)"
  fi
}

release_assertion="RST released while the edge clock runs"

build_all() {
  if iverilog -g2012 -o "$out/tb_prims.vvp" $models tests/unit/lanes/tb_prims.sv \
       > "$out/tb_prims_icarus.build.log" 2>&1; then
    built_prims_icarus=1
  else
    built_prims_icarus=0; fail "icarus build tb_prims"
  fi
  build_verilator tb_prims $models tests/unit/lanes/tb_prims.sv || fail "verilator build tb_prims"
  build_verilator tb_link rtl/common/srp_pkg.sv $models $link tests/unit/lanes/tb_link.sv ||
    fail "verilator build tb_link"
  build_verilator tb_lanes $common $models $link $lanes tests/unit/lanes/tb_lanes.sv ||
    fail "verilator build tb_lanes"
  build_verilator tb_link_scan rtl/common/srp_pkg.sv rtl/link/link_scan.sv tests/unit/lanes/tb_link_scan.sv ||
    fail "verilator build tb_link_scan"
  build_verilator tb_lane_scan $common $models $link $lanes tests/unit/lanes/tb_lane_scan.sv ||
    fail "verilator build tb_lane_scan"
  build_verilator tb_link_window rtl/common/srp_pkg.sv $models $link tests/unit/lanes/tb_link_window.sv ||
    fail "verilator build tb_link_window"
}

run_sim() {
  [ "$built_prims_icarus" = 1 ] && run_tb "tb_prims icarus" vvp -n "$out/tb_prims.vvp"
  run_tb "tb_prims verilator" "$out/tb_prims/Vtb_prims"
  run_tb "tb_link verilator" "$out/tb_link/Vtb_link" +seed="$seed"
  run_tb "tb_lanes verilator" "$out/tb_lanes/Vtb_lanes" +seed="$seed"
  run_tb "tb_link_scan verilator" "$out/tb_link_scan/Vtb_link_scan"
  run_tb "tb_lane_scan verilator" "$out/tb_lane_scan/Vtb_lane_scan" +seed="$seed"
  run_tb "tb_link_window verilator" "$out/tb_link_window/Vtb_link_window" +seed="$seed"
}

run_faults() {
  for fault in pll_period delay_step alignwd oddr_order gear_stopped; do
    run_fault "tb_prims fault $fault" "$out/tb_prims/Vtb_prims" +inject=$fault
  done
  assertion=$release_assertion run_fault "tb_prims fault div_running" "$out/tb_prims/Vtb_prims" \
    +inject=div_running
  for fault in table crc decode_value lock_rule msg_good lock centre; do
    run_fault "tb_link fault $fault" "$out/tb_link/Vtb_link" +seed="$seed" +inject=$fault
  done
  for fault in expect_good no_flush count no_marker stopped_locked clock_stays extra_entry unlock \
               no_restart; do
    run_fault "tb_lanes fault $fault" "$out/tb_lanes/Vtb_lanes" +seed="$seed" +inject=$fault
  done
  for fault in release_running stop_first; do
    assertion=$release_assertion run_fault "tb_lanes fault $fault" "$out/tb_lanes/Vtb_lanes" \
      +seed="$seed" +inject=$fault
  done
  run_broken tb_lanes "${broken[@]}"
  run_broken tb_link_scan "${scan_broken[@]}"
  run_broken tb_lane_scan "${lane_scan_broken[@]}"
  run_broken tb_link_window "${link_window_broken[@]}"
}

# Broken copies, each of which one simulation check must stop: name, file,
# sed expression, message of the check, separated by #
broken=(
  "rotate#rtl/lanes/lane_trainer.sv#s/(search_point < STEP_WIDTH'(POINTS - 1) ||/(search_point < STEP_WIDTH'(POINTS) ||/#rotate out of step"
  "recording#rtl/lanes/lane_trainer.sv#s/<= (state == TEST \&\& counted \&\& !placing);/<= (state == TEST \&\& counted);/#recording out of step"
  "move_now#rtl/lanes/lane_trainer.sv#s/(state == MOVE \&\& move_gap);/(state == MOVE);/#move_now out of step"
  "last_point#rtl/lanes/lane_trainer.sv#s/<= (tap == 7'(LAST_TAP));/<= (tap == 7'(LAST_TAP - 4));/#last_point out of step"
  "storing#rtl/lanes/lane_trainer.sv#s/(search_point == {{(STEP_WIDTH-1){1'b1}}, 1'b0});/(search_point == '1);/#storing out of step"
  "step_aligned#rtl/lanes/lane_trainer.sv#s/step_aligned <= (tap\[STEP_BITS-1:0\] == '0);/step_aligned <= (tap[0] == 1'b0);/#step_aligned out of step"
  "settled#rtl/lanes/lane_trainer.sv#s/!active\[i\] || reached\[i\] || /!active[i] || /#settled out of step"
  "eligible#rtl/lanes/lane_trainer.sv#s/(alive | {LANES{tap == '0}});/{LANES{tap == '0}};/#eligible out of step"
)

# the scan counting the comma, and its count wrapping instead of saturating
scan_broken=(
  "scan_comma#rtl/link/link_scan.sv#s/        errors <= '0;/        errors <= {16'b0, seen_error};/#from the first comma after the settling"
  "scan_wrap#rtl/link/link_scan.sv#s/result_count <= errors\[16\] ? 16'hFFFF : errors\[15:0\];/result_count <= errors[15:0];/#FAIL link k 16: 65536 errors read 0xFFFF"
)

# the group's scan on the wrong lane, the Gray count stuck at its wrap,
# errors counted while unlocked, the later of two equal runs recorded
lane_scan_broken=(
  "scan_lane#rtl/lanes/lane_group.sv#s/scan_select\[i\] <= (scan_lane == 3'(i));/scan_select[i] <= (scan_lane == 3'(i + 1));/#lane 1 lost lock"
  "gray_wrap#rtl/lanes/lane_rx.sv#s/step\[7\] = parity \&\& (gray\[6\] || gray\[7\]) \&\& gray\[5:0\] == '0;/step[7] = parity \&\& gray[6] \&\& gray[5:0] == '0;/#code and .* disparity errors, expected"
  "count_unlocked#rtl/lanes/lane_rx.sv#s/if (char_valid \&\& code_error \&\& locked) begin/if (char_valid \&\& code_error) begin/#long bursts: lane 1 counted"
  "later_run#rtl/lanes/lane_trainer.sv#s/if (run_length >= best_length) begin/if (run_length + 1'b1 >= best_length) begin/#lane 5 record found"
)

# the 240 Mb/s lane placed at (first + last) x 2, its error pulses not held
# back while unlocked
link_window_broken=(
  "link_centre#rtl/link/link_trainer.sv#s/{STEP_BITS{1'b0}}} >> 1);/{STEP_BITS{1'b0}}} >> 2);/#record found 1 points 2 to 12 tap 28"
  "link_pulses#rtl/link/link_rx_x1.sv#s/char_code_error      <= char_code \& link_locked;/char_code_error      <= char_code;/#error pulses while unlocked"
)

# run_broken <testbench> <entry...>
run_broken() {
  local top=$1 entry name file expression message copy sources
  shift
  for entry in "$@"; do
    IFS='#' read -r name file expression message <<< "$entry"
    copy=$out/broken_$name
    mkdir -p "$copy"
    sed "$expression" "$file" > "$copy/$(basename "$file")"
    if cmp -s "$file" "$copy/$(basename "$file")"; then
      fail "broken copy $name made"; continue
    fi
    sources=$(echo $common $models $link $lanes | tr ' ' '\n' | grep -vx "$file")
    verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -j "$jobs" --top "$top" \
      -Mdir "$copy/obj" $sources "$copy/$(basename "$file")" "tests/unit/lanes/$top.sv" \
      > "$copy/build.log" 2>&1
    timeout 1800 "$copy/obj/V$top" +seed="$seed" > "$copy/sim.log" 2>&1
    if grep -q "$message" "$copy/sim.log"; then
      pass "broken copy $name stopped ($message)"
    else
      fail "broken copy $name stopped ($message)"
    fi
  done
}

# ============================================================================
# Synthesis and out-of-context place and route of one lane group
# ============================================================================
run_synth() {
  local json=$out/lane_group_ooc.json
  yosys -p "read_verilog -lib +/ecp5/cells_bb.v
            read_slang $(echo $common $link $lanes) --top lane_group
            read_verilog tests/unit/lanes/lane_group_ooc.v
            hierarchy -top lane_group_ooc
            synth_ecp5 -top lane_group_ooc -nowidelut
            stat
            setattr -set ECP5_IS_GLOBAL 1 w:u_lane_group.sclk w:u_lane_group.rst_sclk
            write_json $json" > "$out/synth.log" 2>&1
  if [ $? -ne 0 ]; then
    fail "yosys synth_ecp5 lane_group"; grep -m 5 -iE "error" "$out/synth.log"; return
  fi
  pass "yosys synth_ecp5 lane_group"
  awk '/Printing statistics/,0' "$out/synth.log" |
    grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|DP16KD|PFUMX|L6MUX21|DCCA)$' | tail -7

  # A framer or FIFO flip-flop enabled by its own output can be placed far
  # from its enable logic in the whole design.
  if python3 scripts/check_enable_loops.py --netlist "$json" --top lane_group_ooc \
       --scope .u_framer. --scope .u_fifo. > "$out/enable_loops.txt" 2>&1; then
    pass "$(tail -1 "$out/enable_loops.txt")"
  else
    fail "enable loops of the framer and lane FIFO"; tail -5 "$out/enable_loops.txt"
  fi

  # Out of context nextpnr only marks the clocks it would promote and leaves
  # their global routing to the whole design, after which its router stops on
  # the part-routed nets of the group's own DCCAs. The attribute that nextpnr
  # gives its own global nets, set on the divided clock and the group reset
  # above, makes it route those nets on global networks as it does in the
  # whole design.

  # one nextpnr per seed, side by side
  local seeds=${OOC_SEEDS:-1 2 3 4} pids=() n
  for n in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$json" --out-of-context \
      --placer static --seed "$n" --threads 1 --pre-pack tests/unit/lanes/lane_group_ooc.py \
      --report "$out/pnr_report_$n.json" --detailed-timing-report --write "$out/pnr_$n.json" \
      --sdf "$out/pnr_$n.sdf" > "$out/pnr_$n.log" 2>&1 &
    pids+=($!)
  done

  local met=0 count=0 index=0
  for n in $seeds; do
    wait "${pids[$index]}"
    local status=$?
    index=$((index + 1)); count=$((count + 1))
    echo "seed $n: $(grep -E 'Max frequency for clock' "$out/pnr_$n.log" | tail -2 |
                     sed 's/.*clock *//' | tr -s ' ' | paste -sd ';')"
    grep -E "routing clock net .*using global" "$out/pnr_$n.log" ||
      echo "seed $n: no clock routed on a global network"
    if [ $status -eq 0 ]; then
      met=$((met + 1))
    else
      python3 scripts/worst_paths.py --report "$out/pnr_report_$n.json" --netlist "$out/pnr_$n.json" \
        --sdf "$out/pnr_$n.sdf" --show 8
    fi

    # lane-group rows of the crossing list against the group alone
    if python3 scripts/check_crossings.py --report "$out/pnr_report_$n.json" \
         --netlist "$out/pnr_$n.json" --allowed flow/crossings.txt > "$out/crossings_$n.txt" 2>&1; then
      pass "crossings of the group alone, seed $n"
    else
      fail "crossings of the group alone, seed $n"; grep -m 5 FAIL "$out/crossings_$n.txt"
    fi
  done
  grep -E 'TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|DCCA:' "$out/pnr_${seeds%% *}.log" | head -4

  local needed=$(( count * 3 / 4 ))
  [ $needed -lt 1 ] && needed=1
  if [ $met -ge $needed ]; then
    pass "nextpnr-ecp5 lane_group, $met of $count seeds meet"
  else
    fail "nextpnr-ecp5 lane_group, $met of $count seeds meet"
  fi
}

# ============================================================================
# Steps
# ============================================================================
case $what in
  lint)   run_lint ;;
  sim)    build_all; run_sim ;;
  lanes)  build_verilator tb_lanes $common $models $link $lanes tests/unit/lanes/tb_lanes.sv ||
            fail "verilator build tb_lanes"
          run_tb "tb_lanes verilator" "$out/tb_lanes/Vtb_lanes" +seed="$seed" +stop_on_error ;;
  scan)   build_verilator tb_link_scan rtl/common/srp_pkg.sv rtl/link/link_scan.sv tests/unit/lanes/tb_link_scan.sv ||
            fail "verilator build tb_link_scan"
          build_verilator tb_lane_scan $common $models $link $lanes tests/unit/lanes/tb_lane_scan.sv ||
            fail "verilator build tb_lane_scan"
          build_verilator tb_link_window rtl/common/srp_pkg.sv $models $link tests/unit/lanes/tb_link_window.sv ||
            fail "verilator build tb_link_window"
          run_tb "tb_link_scan verilator" "$out/tb_link_scan/Vtb_link_scan"
          run_tb "tb_lane_scan verilator" "$out/tb_lane_scan/Vtb_lane_scan" +seed="$seed"
          run_tb "tb_link_window verilator" "$out/tb_link_window/Vtb_link_window" +seed="$seed" ;;
  faults) build_all; run_faults ;;
  synth)  run_synth ;;
  all)    run_lint; build_all; run_sim; run_faults; run_synth ;;
  *)      echo "usage: $0 [lint|sim|lanes|scan|faults|synth|all]"; exit 2 ;;
esac

echo "$failures failures"
[ $failures -eq 0 ]
