#!/usr/bin/env bash
# ============================================================================
# run.sh : lane, link and cell model unit tests
# ============================================================================
# Usage: tests/unit/lanes/run.sh [lint|sim|faults|synth|all]
# Builds go to build/unit/lanes (or $LANES_BUILD). A step that cannot run
# counts as a failure.

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=${LANES_BUILD:-$repo/build/unit/lanes}
what=${1:-all}
seed=${SEED:-1}
jobs=$(nproc)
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

# run_fault <name> <command...>: passes when the run fails
run_fault() {
  local name=$1; shift
  local log=$out/$name.log
  timeout 1800 "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && ! grep -q "^PASS" "$log" && grep -q "^FAIL" "$log"; then
    pass "$name caught: $(grep -m 1 '^FAIL' "$log" | cut -c1-90)"
  else
    fail "$name not caught (exit $status)"
  fi
}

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
}

run_sim() {
  [ "$built_prims_icarus" = 1 ] && run_tb "tb_prims icarus" vvp -n "$out/tb_prims.vvp"
  run_tb "tb_prims verilator" "$out/tb_prims/Vtb_prims"
  run_tb "tb_link verilator" "$out/tb_link/Vtb_link" +seed="$seed"
  run_tb "tb_lanes verilator" "$out/tb_lanes/Vtb_lanes" +seed="$seed"
}

run_faults() {
  for fault in pll_period delay_step alignwd oddr_order; do
    run_fault "tb_prims fault $fault" "$out/tb_prims/Vtb_prims" +inject=$fault
  done
  for fault in table crc decode_value lock_rule msg_good lock centre; do
    run_fault "tb_link fault $fault" "$out/tb_link/Vtb_link" +seed="$seed" +inject=$fault
  done
  for fault in expect_good no_flush count no_marker stopped_locked clock_stays extra_entry unlock; do
    run_fault "tb_lanes fault $fault" "$out/tb_lanes/Vtb_lanes" +seed="$seed" +inject=$fault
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
            synth_ecp5 -top lane_group_ooc -nowidelut -json $json
            stat" > "$out/synth.log" 2>&1
  if [ $? -ne 0 ]; then
    fail "yosys synth_ecp5 lane_group"; grep -m 5 -iE "error" "$out/synth.log"; return
  fi
  pass "yosys synth_ecp5 lane_group"
  awk '/Printing statistics/,0' "$out/synth.log" |
    grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|DP16KD|PFUMX|L6MUX21)$' | tail -6

  # Out of context, nextpnr leaves the divided clock off the global network
  # and routes it on fabric, so its sclk figure carries a clock skew of up to
  # 1.8 ns that the full design, where the clock gets a DCCA, does not have.
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$json" --out-of-context \
    --pre-pack tests/unit/lanes/lane_group_ooc.py --threads "$jobs" \
    --report "$out/pnr_report.json" > "$out/pnr.log" 2>&1
  local status=$?
  grep -E 'TRELLIS_COMB:|TRELLIS_FF:|DP16KD:' "$out/pnr.log" | head -3
  grep -E 'Max frequency for clock' "$out/pnr.log" | tail -2
  if [ $status -eq 0 ]; then pass "nextpnr-ecp5 lane_group"; else fail "nextpnr-ecp5 lane_group"; fi
}

# ============================================================================
# Steps
# ============================================================================
case $what in
  lint)   run_lint ;;
  sim)    build_all; run_sim ;;
  faults) build_all; run_faults ;;
  synth)  run_synth ;;
  all)    run_lint; build_all; run_sim; run_faults; run_synth ;;
  *)      echo "usage: $0 [lint|sim|faults|synth|all]"; exit 2 ;;
esac

echo "$failures failures"
[ $failures -eq 0 ]
