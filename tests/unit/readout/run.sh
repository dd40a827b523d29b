#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the readout_core unit cases
# ============================================================================
# Usage: tests/unit/readout/run.sh [--icarus] [case ...]
#        tests/unit/readout/run.sh --self-test
set -euo pipefail

simulator=verilator
if [ "${1:-}" = "--icarus" ]; then
  simulator=icarus
  shift
fi

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${READOUT_BUILD:-$root/build/unit/readout}
mkdir -p "$out"

rtl=(
  sim/models/ecp5_mult.sv
  sim/models/ecp5_bram.sv
  rtl/common/srp_pkg.sv
  rtl/readout/readout_pkg.sv
  rtl/common/reset_sync.sv
  rtl/common/cdc_sync.sv
  rtl/common/cdc_fifo.sv
  rtl/common/block_ram_1k.sv
  rtl/readout/bank_ram.sv
  rtl/readout/bank_writer.sv
  rtl/readout/threshold_table.sv
  rtl/readout/zs_filter.sv
  rtl/readout/bank_serializer.sv
  rtl/readout/unit_slice.sv
  rtl/readout/slot_tracker.sv
  rtl/readout/readout_crossbar.sv
  rtl/readout/fragment_builder.sv
  rtl/readout/readout_hub.sv
  rtl/readout/readout_core.sv
)

cd "$root"

# build <folder> [source ...] : simulator of the given sources into <folder>,
# its command left in simulate
build() {
  local folder=$1
  shift
  mkdir -p "$folder"
  if [ "$simulator" = icarus ]; then
    iverilog -g2012 -s tb_readout -o "$folder/tb_readout.vvp" \
      "$@" tests/unit/readout/tb_readout.sv > "$folder/build.log" 2>&1 \
      || { grep -v "sorry: constant selects" "$folder/build.log" | tail -30; return 1; }
    simulate=(vvp -n "$folder/tb_readout.vvp")
  else
    verilator --binary --timing -j 0 -O2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_readout --Mdir "$folder/obj" -o tb_readout \
      "$@" tests/unit/readout/tb_readout.sv > "$folder/build.log" 2>&1 \
      || { tail -30 "$folder/build.log"; return 1; }
    simulate=("$folder/obj/tb_readout")
  fi
}

# broken <source> <folder> <sed expression> : copy of a source with one
# planted fault, which must change the file
broken() {
  local copy=$2/$(basename "$1")
  mkdir -p "$2"
  sed -e "$3" "$1" > "$copy"
  if cmp -s "$1" "$copy"; then
    echo "self-test FAILED: the fault '$3' changed nothing in $1" >&2
    exit 1
  fi
  echo "$copy"
}

# run_case <case folder> : simulate one case into its folder and check it
run_case() {
  rm -f "$1/results.txt"
  timeout 1800 "${simulate[@]}" +stimulus="$1/stimulus.txt" \
    +results="$1/results.txt" > "$1/sim.log" 2>&1 \
    && python3 "$here/readout_cases.py" check "$1"
}

build "$out" "${rtl[@]}"
python3 "$here/readout_cases.py" generate "$out/cases"

# Every planted fault must fail its check:
#   stimulus   one sample of the filter case lowered by a count, so crystal 0
#              of unit 0 sums to one below the threshold
#   product    multiplier model without its output register, so every
#              product is summed a cycle early
#   pipeline   filter asking for the multiplier pipeline register, which
#              the model refuses with $fatal
#   silence    bank writer that never marks a lane silent, so the later
#              events of the silent case wait for their timeout
#   outreg     block RAM model without its output register, so every bank
#              row reaches the filter and the serializer a cycle early
if [ "${1:-}" = "--self-test" ]; then
  failures=0
  expect_fail() {
    if run_case "$2" > "$2/check.log" 2>&1; then
      echo "self-test FAILED: planted fault '$1' passed its check"
      failures=$((failures + 1))
    else
      echo "self-test: planted fault '$1' caught"
      grep -m3 -E "FAIL|not modelled|expected|error" "$2/sim.log" "$2/check.log" | sed 's/^/    /'
    fi
  }

  dir=$out/self_test
  rm -rf "$dir"
  mkdir -p "$dir"

  cp -r "$out/cases/filter" "$dir/stimulus"
  python3 "$here/readout_cases.py" corrupt "$dir/stimulus"
  expect_fail stimulus "$dir/stimulus"

  model=$(broken sim/models/ecp5_mult.sv "$dir/product/src" 's/} = p_held;/} = product;/')
  build "$dir/product" "$model" "${rtl[@]:1}"
  cp -r "$out/cases/filter" "$dir/product/case"
  expect_fail product "$dir/product/case"

  filter=$(broken rtl/readout/zs_filter.sv "$dir/pipeline/src" 's/\.REG_PIPELINE_CLK ("NONE")/.REG_PIPELINE_CLK ("CLK0")/')
  build "$dir/pipeline" $(printf '%s\n' "${rtl[@]}" | sed "s|^rtl/readout/zs_filter.sv$|$filter|")
  cp -r "$out/cases/filter" "$dir/pipeline/case"
  expect_fail pipeline "$dir/pipeline/case"

  writer=$(broken rtl/readout/bank_writer.sv "$dir/silence/src" "s/else if (silent_start) *silent <= 1'b1;/else if (silent_start) silent <= 1'b0;/")
  build "$dir/silence" $(printf '%s\n' "${rtl[@]}" | sed "s|^rtl/readout/bank_writer.sv$|$writer|")
  cp -r "$out/cases/silent" "$dir/silence/case"
  expect_fail silence "$dir/silence/case"

  bram=$(broken sim/models/ecp5_bram.sv "$dir/outreg/src" 's/(REGMODE_B == "OUTREG") ? held_b : read_b;/read_b;/')
  build "$dir/outreg" $(printf '%s\n' "${rtl[@]}" | sed "s|^sim/models/ecp5_bram.sv$|$bram|")
  cp -r "$out/cases/filter" "$dir/outreg/case"
  expect_fail outreg "$dir/outreg/case"

  [ "$failures" -eq 0 ] || exit 1
  echo "self-test passed: all five planted faults were caught"
  exit 0
fi

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=($(ls "$out/cases"))
fi

# A failing case stops the run, because a broken core makes every later
# case wait for its timeout.
passed=0
failed=0
for name in "${cases[@]}"; do
  dir="$out/cases/$name"
  if run_case "$dir"; then
    passed=$((passed + 1))
  else
    [ -f "$dir/results.txt" ] || echo "FAIL $name: simulation failed, see $dir/sim.log"
    failed=$((failed + 1))
    break
  fi
done

echo "$passed passed, $failed failed, $(( ${#cases[@]} - passed - failed )) not run"
[ "$failed" -eq 0 ]
