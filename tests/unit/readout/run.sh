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
  rtl/common/srp_pkg.sv
  rtl/readout/readout_pkg.sv
  rtl/common/reset_sync.sv
  rtl/common/cdc_sync.sv
  rtl/common/cdc_fifo.sv
  rtl/readout/bank_ram.sv
  rtl/readout/bank_writer.sv
  rtl/readout/zs_threshold.sv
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
if [ "$simulator" = icarus ]; then
  iverilog -g2012 -s tb_readout -o "$out/tb_readout.vvp" \
    "${rtl[@]}" tests/unit/readout/tb_readout.sv > "$out/build.log" 2>&1 \
    || { grep -v "sorry: constant selects" "$out/build.log" | tail -30; exit 1; }
  simulate=(vvp -n "$out/tb_readout.vvp")
else
  verilator --binary --timing -j 0 -O2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_readout --Mdir "$out/obj" -o tb_readout \
    "${rtl[@]}" tests/unit/readout/tb_readout.sv > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; exit 1; }
  simulate=("$out/obj/tb_readout")
fi

python3 "$here/readout_cases.py" generate "$out/cases"

# The filter case with one sample lowered by a count must fail its check,
# because its crystal 0 then sums to one below the threshold.
if [ "${1:-}" = "--self-test" ]; then
  dir="$out/self_test"
  rm -rf "$dir"
  cp -r "$out/cases/filter" "$dir"
  python3 "$here/readout_cases.py" corrupt "$dir"
  timeout 1800 "${simulate[@]}" +stimulus="$dir/stimulus.txt" \
    +results="$dir/results.txt" > "$dir/sim.log" 2>&1 || true
  if python3 "$here/readout_cases.py" check "$dir"; then
    echo "self-test FAILED: a corrupted stimulus passed the check"
    exit 1
  fi
  echo "self-test passed: the corrupted stimulus was caught"
  exit 0
fi

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=($(ls "$out/cases"))
fi

passed=0
failed=0
for name in "${cases[@]}"; do
  dir="$out/cases/$name"
  rm -f "$dir/results.txt"
  if timeout 1800 "${simulate[@]}" +stimulus="$dir/stimulus.txt" \
       +results="$dir/results.txt" > "$dir/sim.log" 2>&1 \
     && python3 "$here/readout_cases.py" check "$dir"; then
    passed=$((passed + 1))
  else
    [ -f "$dir/results.txt" ] || echo "FAIL $name: simulation failed, see $dir/sim.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
