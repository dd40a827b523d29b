#!/usr/bin/env bash
# ============================================================================
# run.sh : core control and clocking unit tests
# ============================================================================
# Usage: tests/unit/control/run.sh [all|commission]
# commission runs the lint and the clean link commissioning testbench only,
# the cheapest check of a planted fault in the commissioning logic.
set -euo pipefail

what=${1:-all}
case $what in
  all|commission) ;;
  *) echo "FAIL unknown step $what"; exit 1 ;;
esac

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build}/unit/control
mkdir -p "$build"
cd "$root"

rtl=(
  sim/models/ecp5_bram.sv
  rtl/common/srp_pkg.sv
  rtl/common/block_ram_1k.sv
  rtl/common/reset_sync.sv
  rtl/common/cdc_sync.sv
  rtl/clocking/clock_reset.sv
  rtl/control/core_counters.sv
  rtl/control/threshold_master.sv
  rtl/control/link_commission.sv
  rtl/control/core_regs.sv
  rtl/control/core_ctrl.sv
)

for file in "${rtl[@]}" sim/models/ecp5_prims.sv; do
  [ -f "$file" ] || { echo "FAIL missing source $file"; exit 1; }
done

# ----------------------------------------------------------------------------
# Lint and four-state compile
# ----------------------------------------------------------------------------
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module core_ctrl "${rtl[@]}" \
  > "$build/lint_core_ctrl.log" 2>&1 \
  || { cat "$build/lint_core_ctrl.log"; echo "FAIL lint core_ctrl"; exit 1; }
verilator --lint-only -Wall -Wno-UNUSEDPARAM --timing --top-module clock_reset \
  sim/models/ecp5_prims.sv "${rtl[@]}" > "$build/lint_clock_reset.log" 2>&1 \
  || { cat "$build/lint_clock_reset.log"; echo "FAIL lint clock_reset"; exit 1; }
iverilog -g2012 -o "$build/icarus.vvp" -s core_ctrl -s clock_reset \
  sim/models/ecp5_prims.sv "${rtl[@]}" > "$build/icarus.log" 2>&1 \
  || { cat "$build/icarus.log"; echo "FAIL icarus compile"; exit 1; }
echo "lint: Verilator -Wall and Icarus clean"

# ----------------------------------------------------------------------------
# Testbenches, each clean and with planted faults that must fail
# ----------------------------------------------------------------------------
build_bench() {
  local top=$1
  verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style \
    -CFLAGS -O2 --top-module "$top" -Mdir "$build/$top" \
    sim/models/ecp5_prims.sv "${rtl[@]}" "tests/unit/control/$top.sv" \
    > "$build/$top.build.log" 2>&1 \
    || { grep -E "%Error|error:" "$build/$top.build.log" | head -20; echo "FAIL build $top"; exit 1; }
}

run_clean() {
  local top=$1
  timeout 1200 "$build/$top/V$top" > "$build/$top.log" 2>&1 || true
  grep -E "^(PASS|FAIL)" "$build/$top.log" | head -20
  grep -q "^PASS $top" "$build/$top.log" || { echo "FAIL $top"; exit 1; }
}

run_planted() {
  local top=$1 plant=$2 message=$3
  timeout 1200 "$build/$top/V$top" +plant="$plant" > "$build/$top.$plant.log" 2>&1 || true
  if grep -q "^FAIL $top:" "$build/$top.$plant.log" && grep -q "$message" "$build/$top.$plant.log"; then
    echo "$top: planted fault $plant caught"
  else
    echo "FAIL $top: planted fault $plant not caught"
    exit 1
  fi
}

if [ "$what" = all ]; then
build_bench tb_core_ctrl
run_clean tb_core_ctrl
run_planted tb_core_ctrl busy13 "FAIL no overflow for the largest legal burst after busy"
run_planted tb_core_ctrl bxref "FAIL phase 1 latency"
run_planted tb_core_ctrl inflight "FAIL configuration write 0x1001 refused while slots reserved"
run_planted tb_core_ctrl silent "FAIL silent frame lane raises the error line"
run_planted tb_core_ctrl late "FAIL late offset block raises the warning line"

# register unit that answers a table write a cycle before the slices hold it
mkdir -p "$build/early_ack"
sed -e 's/TABLE_SIDE:  state <= TABLE_SLICE;/TABLE_SIDE:  state <= ANSWER;/' rtl/control/core_regs.sv \
  > "$build/early_ack/core_regs.sv"
! cmp -s rtl/control/core_regs.sv "$build/early_ack/core_regs.sv" \
  || { echo "FAIL the early_ack fault changed nothing"; exit 1; }
verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style \
  -CFLAGS -O2 --top-module tb_core_ctrl -Mdir "$build/early_ack/obj" sim/models/ecp5_prims.sv \
  $(printf '%s\n' "${rtl[@]}" | sed "s|^rtl/control/core_regs.sv$|$build/early_ack/core_regs.sv|") \
  tests/unit/control/tb_core_ctrl.sv > "$build/early_ack/build.log" 2>&1 \
  || { grep -E "%Error|error:" "$build/early_ack/build.log" | head -20; echo "FAIL build early_ack"; exit 1; }
timeout 1200 "$build/early_ack/obj/Vtb_core_ctrl" > "$build/early_ack/run.log" 2>&1 || true
if grep -q "^FAIL tb_core_ctrl:" "$build/early_ack/run.log" \
   && grep -q "FAIL write: write answered after 5 cycles" "$build/early_ack/run.log"; then
  echo "tb_core_ctrl: planted fault early_ack caught"
else
  echo "FAIL tb_core_ctrl: planted fault early_ack not caught"
  exit 1
fi

# four-state run in Icarus
iverilog -g2012 -o "$build/tb_core_ctrl.vvp" -s tb_core_ctrl sim/models/ecp5_prims.sv \
  "${rtl[@]}" tests/unit/control/tb_core_ctrl.sv > "$build/tb_core_ctrl.icarus.log" 2>&1 \
  || { cat "$build/tb_core_ctrl.icarus.log"; echo "FAIL icarus build tb_core_ctrl"; exit 1; }
timeout 600 vvp -n "$build/tb_core_ctrl.vvp" > "$build/tb_core_ctrl.vvp.log" 2>&1 || true
grep -q "^PASS tb_core_ctrl" "$build/tb_core_ctrl.vvp.log" \
  || { grep FAIL "$build/tb_core_ctrl.vvp.log" | head; echo "FAIL tb_core_ctrl in Icarus"; exit 1; }
echo "tb_core_ctrl: four-state run in Icarus passes"
timeout 600 vvp -n "$build/tb_core_ctrl.vvp" +plant=xout > "$build/tb_core_ctrl.xout.log" 2>&1 || true
grep -q "FAIL no unknown output after reset" "$build/tb_core_ctrl.xout.log" \
  || { echo "FAIL tb_core_ctrl: planted unknown output not caught"; exit 1; }
echo "tb_core_ctrl: planted fault xout caught in Icarus"

build_bench tb_clock_reset
run_clean tb_clock_reset
run_planted tb_clock_reset hold "FAIL core reset held"
fi

# ----------------------------------------------------------------------------
# Link commissioning registers
# ----------------------------------------------------------------------------
commission_rtl=("${rtl[@]}")
[[ " ${rtl[*]} " == *" rtl/control/link_commission.sv "* ]] ||
  commission_rtl+=(rtl/control/link_commission.sv)
[ -f rtl/control/link_commission.sv ] || { echo "FAIL missing source rtl/control/link_commission.sv"; exit 1; }

build_commission() {
  local obj=$1; shift
  verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style \
    -CFLAGS -O2 --top-module tb_commission -Mdir "$obj" \
    sim/models/ecp5_prims.sv "$@" tests/unit/control/tb_commission.sv \
    > "$obj.build.log" 2>&1 \
    || { grep -E "%Error|error:" "$obj.build.log" | head -20; echo "FAIL build tb_commission"; exit 1; }
}

started=$SECONDS
build_commission "$build/tb_commission" "${commission_rtl[@]}"
timeout 600 "$build/tb_commission/Vtb_commission" > "$build/tb_commission.log" 2>&1 || true
grep -E "^(PASS|FAIL|abort against|counter block)" "$build/tb_commission.log" | head -30
grep -q "^PASS tb_commission" "$build/tb_commission.log" || { echo "FAIL tb_commission"; exit 1; }
echo "tb_commission: $((SECONDS - started)) s"
[ "$what" = all ] || exit 0

# Broken copy whose frame lane pending difference is one bit short of the 7
# bits of Interface 6.3. name|file|sed expression|message
commission_faults=(
  "pending6|rtl/control/core_counters.sv|s/: count_now - taken_last;/: 8'(6'(count_now - taken_last));/|FAIL counter 93 "
)
for entry in "${commission_faults[@]}"; do
  IFS='|' read -r name file expression message <<< "$entry"
  copy=$build/commission_$name
  mkdir -p "$copy"
  sed "$expression" "$file" > "$copy/$(basename "$file")"
  ! cmp -s "$file" "$copy/$(basename "$file")" || { echo "FAIL the $name fault changed nothing"; exit 1; }
  build_commission "$copy/obj" $(printf '%s\n' "${commission_rtl[@]}" | sed "s|^$file$|$copy/$(basename "$file")|")
  timeout 600 "$copy/obj/Vtb_commission" > "$copy/run.log" 2>&1 || true
  if grep -q "^FAIL tb_commission" "$copy/run.log" && grep -q "$message" "$copy/run.log"; then
    echo "tb_commission: planted fault $name caught ($(grep -m 1 "$message" "$copy/run.log" | cut -c1-80))"
  else
    echo "FAIL tb_commission: planted fault $name not caught"
    exit 1
  fi
done
