#!/usr/bin/env bash
# ============================================================================
# run.sh : flag exchange unit tests and timing run
# ============================================================================
# Usage: tests/unit/exchange/run.sh [lint|sim|synth|all]
# Builds go to build/unit/exchange (or $EXCHANGE_BUILD). A step that cannot
# run counts as a failure.

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=${EXCHANGE_BUILD:-$repo/build/unit/exchange}
what=${1:-all}
jobs=$(nproc)
mkdir -p "$out"
cd "$repo" || exit 1

package=rtl/common/srp_pkg.sv
link="$(ls rtl/link/*.sv) tb/msg_rx.sv"
exchange=$(ls rtl/exchange/*.sv)
models=sim/models/ecp5_prims.sv

failures=0
pass() { echo "PASS $1"; }
fail() { echo "FAIL $1"; failures=$((failures + 1)); }

# ============================================================================
# Lint and elaboration
# ============================================================================
run_lint() {
  local log=$out/lint.log status
  verilator --lint-only -Wall -Wno-fatal --timing --timescale 1ps/1ps $package $models $link \
    $exchange --top-module flag_exchange > "$log" 2>&1
  status=$?
  # The configuration struct and the event number are shared by every unit,
  # so their other fields go unused here. Vendor cell pins and package
  # constants are expected to go unused too.
  local left
  left=$(grep -E '^%(Warning|Error)' "$log" | grep -v 'Exiting due' | grep -v ecp5_prims |
         grep -v PINCONNECTEMPTY | grep -v 'UNUSEDPARAM: .*srp_pkg' |
         grep -v "UNUSEDSIGNAL: .*'cfg'" | grep -v "UNUSEDSIGNAL: .*'ev_number'\[23:12\]")
  if [ $status -eq 0 ] && [ -z "$left" ]; then
    pass "verilator lint flag_exchange"
  else
    fail "verilator lint flag_exchange"; echo "$left"
  fi

  log=$out/icarus.log
  if iverilog -g2012 -o "$out/flag_exchange.vvp" -s flag_exchange $package $models $link $exchange \
       > "$log" 2>&1; then
    pass "icarus elaboration flag_exchange"
  else
    fail "icarus elaboration flag_exchange"; grep -m 5 error "$log"
  fi
}

# ============================================================================
# Simulation, then the same run with one expected value planted wrong
# ============================================================================
run_sim() {
  verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -j "$jobs" --top tb_exchange \
    -Mdir "$out/tb_exchange" $package $models $link $exchange tests/unit/exchange/tb_exchange.sv \
    > "$out/build.log" 2>&1
  if [ ! -x "$out/tb_exchange/Vtb_exchange" ]; then
    fail "verilator build tb_exchange"; grep -m 5 -i error "$out/build.log"; return
  fi

  timeout 600 "$out/tb_exchange/Vtb_exchange" > "$out/sim.log" 2>&1
  grep -E '^case|FAIL|checks' "$out/sim.log"
  if grep -q '^tb_exchange: PASS' "$out/sim.log"; then pass "tb_exchange"; else fail "tb_exchange"; fi

  timeout 600 "$out/tb_exchange/Vtb_exchange" +plant > "$out/plant.log" 2>&1
  if grep -q '^tb_exchange: FAIL' "$out/plant.log" && grep -q 'FAIL  map, all inputs present' "$out/plant.log"; then
    pass "tb_exchange catches a planted wrong map"
  else
    fail "tb_exchange catches a planted wrong map"
  fi
}

# ============================================================================
# Synthesis and out-of-context place and route at 160 MHz
# ============================================================================
run_synth() {
  local json=$out/flag_exchange_ooc.json
  yosys -p "read_verilog -lib +/ecp5/cells_bb.v
            read_slang $(echo $package $link $exchange) --top flag_exchange
            read_verilog tests/unit/exchange/flag_exchange_ooc.v
            hierarchy -top flag_exchange_ooc
            synth_ecp5 -top flag_exchange_ooc -json $json
            stat" > "$out/synth.log" 2>&1
  if [ $? -ne 0 ]; then
    fail "yosys synth_ecp5 flag_exchange"; grep -m 5 -iE "error" "$out/synth.log"; return
  fi
  pass "yosys synth_ecp5 flag_exchange"
  awk '/Printing statistics/,0' "$out/synth.log" |
    grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|PFUMX|L6MUX21)$' | tail -7

  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$json" --out-of-context \
    --pre-pack tests/unit/exchange/flag_exchange_ooc.py --threads "$jobs" \
    --report "$out/pnr_report.json" > "$out/pnr.log" 2>&1
  local status=$?
  grep -E 'TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:' "$out/pnr.log" | head -4
  grep -E 'Max frequency for clock' "$out/pnr.log" | tail -1
  if [ $status -eq 0 ]; then pass "nextpnr-ecp5 flag_exchange 160 MHz"; else fail "nextpnr-ecp5 flag_exchange 160 MHz"; fi
}

# ============================================================================
# Steps
# ============================================================================
case $what in
  lint)  run_lint ;;
  sim)   run_sim ;;
  synth) run_synth ;;
  all)   run_lint; run_sim; run_synth ;;
  *)     echo "usage: $0 [lint|sim|synth|all]"; exit 2 ;;
esac

echo "$failures failures"
[ $failures -eq 0 ]
