#!/usr/bin/env bash
# ============================================================================
# run.sh : dual-clock FIFO test and its planted reference fault
# ============================================================================
set -u
repo=$(cd "$(dirname "$0")/../../.." && pwd)
out=$repo/build/unit/common
sources="$repo/rtl/common/reset_sync.sv $repo/rtl/common/cdc_sync.sv $repo/rtl/common/cdc_fifo.sv
         $repo/tests/unit/common/tb_cdc_fifo.sv"
failures=0

for variant in normal planted; do
  define=""
  [ "$variant" = planted ] && define="-DPLANT_BUG"
  rm -rf "$out/$variant"
  mkdir -p "$out/$variant"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -O2 $define --Mdir "$out/$variant" \
       $sources --top-module tb_cdc_fifo -o tb > "$out/$variant/build.log" 2>&1; then
    echo "FAIL cdc_fifo $variant: build"; failures=$((failures + 1)); continue
  fi
  "$out/$variant/tb" > "$out/$variant/run.log" 2>&1
  if [ "$variant" = normal ]; then
    if grep -q "^PASS cdc_fifo" "$out/$variant/run.log"; then echo "PASS cdc_fifo"
    else echo "FAIL cdc_fifo"; failures=$((failures + 1)); fi
  else
    if grep -q "^FAIL cdc_fifo\|^mismatch" "$out/$variant/run.log"; then echo "PASS cdc_fifo planted fault caught"
    else echo "FAIL cdc_fifo planted fault not caught"; failures=$((failures + 1)); fi
  fi
done
exit $failures
