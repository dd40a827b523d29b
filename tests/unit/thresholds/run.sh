#!/usr/bin/env bash
# ============================================================================
# run.sh : threshold table and write bus tests with planted faults
# ============================================================================
set -u
repo=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$repo/build}/unit/thresholds
cd "$repo"

master=rtl/control/threshold_master.sv
table=rtl/readout/threshold_table.sv
bench=tests/unit/thresholds/tb_thresholds.sv
front=(sim/models/ecp5_bram.sv rtl/common/srp_pkg.sv rtl/common/block_ram_1k.sv)

for file in "${front[@]}" "$master" "$table" "$bench"; do
  [ -f "$file" ] || { echo "FAIL missing source $file"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
failures=0

# ----------------------------------------------------------------------------
# Verilator, five seeds with random initial state
# ----------------------------------------------------------------------------
# The C++ build takes most of the time, so it runs unoptimized beside the
# Icarus runs.
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module tb_thresholds -Mdir "$out/verilator" "${front[@]}" "$master" "$table" "$bench" \
  > "$out/verilator.build.log" 2>&1 &
verilator_build=$!

verilator_runs() {
  local failures=0
  for seed in 1 2 3 4 5; do
    timeout 120 "$out/verilator/Vtb_thresholds" +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 \
      > "$out/verilator.$seed.log" 2>&1
    if grep -q "^PASS tb_thresholds" "$out/verilator.$seed.log"; then
      echo "PASS tb_thresholds Verilator seed $seed"
    else
      echo "FAIL tb_thresholds Verilator seed $seed"
      grep -m 10 "^FAIL" "$out/verilator.$seed.log"
      failures=$((failures + 1))
    fi
  done
  grep -m 1 "^sweep" "$out/verilator.1.log"
  grep "^figures" "$out/verilator.1.log"
  return $failures
}

# ----------------------------------------------------------------------------
# Icarus, four-state
# ----------------------------------------------------------------------------
icarus() {
  local name=$1 master_file=$2 table_file=$3
  iverilog -g2012 -o "$out/$name.vvp" -s tb_thresholds "${front[@]}" "$master_file" "$table_file" "$bench" \
    > "$out/$name.build.log" 2>&1 || { cat "$out/$name.build.log"; return 2; }
  timeout 120 vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
  return 0
}

if icarus icarus "$master" "$table" && grep -q "^PASS tb_thresholds" "$out/icarus.log"; then
  echo "PASS tb_thresholds Icarus"
else
  echo "FAIL tb_thresholds Icarus"
  grep -m 10 "^FAIL" "$out/icarus.log"
  failures=$((failures + 1))
fi

# ----------------------------------------------------------------------------
# Planted faults, each a sed on a copy that must change the copy and fail
# ----------------------------------------------------------------------------
# name | file | sed expression | message the testbench must print
faults=(
  "unit_off_by_one|$table|s/stage.unit == 5'(UNIT);/stage.unit == 5'(UNIT == 7 ? 8 : UNIT);/|unit 7 value"
  "unit_four_bits|$table|s/stage.unit == 5'(UNIT);/stage.unit[3:0] == 4'(UNIT);/|unit 1?[0-9] value"
  "unit5_crystal3|$table|s/stage.unit == 5'(UNIT);/stage.unit == 5'(UNIT) \&\& !(UNIT == 5 \&\& stage.crystal == 5'd3 \&\& stage.data != '0);/|unit 5 value"
  "read_unregistered|$table|s/if (rst) value <= '0;/if (rst) value_held <= '0;/;s/else     value <= entries\[crystal\];/else     value_held <= entries[crystal];/;s/^  logic \[31:0\] entries \[32\];\$/&\n  logic [31:0] value_held;\n  assign value = entries[crystal];/|value"
  "sweep_short|$master|s/SWEEP_LAST = UNITS \* 32 - 1;/SWEEP_LAST = UNITS * 32 - 2;/|sweep wrote 767 indices"
  "clearing_early|$master|s/drain    <= {drain\[0\], sweeping};/drain    <= {1'b0, sweeping};/|clearing falls"
  "master_late|$master|s/^  block_ram_1k #(.WIDTH(32)) u_copy (\$/  table_write_t bus_late;\n  always_ff @(posedge clk) bus_late <= bus;\n\n&/;s/(bus\.valid),/(bus_late.valid),/;s/({bus\.unit, bus\.crystal})/({bus_late.unit, bus_late.crystal})/;s/(bus\.data)/(bus_late.data)/|readable from E\\+3, expected E\\+2"
  "master_unit9|$master|s/\.wr_en   (bus.valid),/.wr_en   (bus.valid \&\& bus.unit != 5'd9),/|master index 3[0-9][0-9] read"
)

run_fault() {
  local name file expression message master_file table_file
  IFS='|' read -r name file expression message <<< "$1"
  mkdir -p "$out/$name"
  sed -e "$expression" "$file" > "$out/$name/$(basename "$file")"
  if cmp -s "$file" "$out/$name/$(basename "$file")"; then
    echo "FAIL planted fault $name: the sed changed nothing"
    return 1
  fi
  master_file=$master
  table_file=$table
  [ "$file" = "$master" ] && master_file="$out/$name/$(basename "$file")"
  [ "$file" = "$table" ] && table_file="$out/$name/$(basename "$file")"
  if ! icarus "$name" "$master_file" "$table_file"; then
    echo "FAIL planted fault $name: build"
    return 1
  fi
  if grep -q "^PASS tb_thresholds" "$out/$name.log" || ! grep -qE "^FAIL tb_thresholds.*$message" "$out/$name.log"; then
    echo "FAIL planted fault $name not caught"
    grep -m 3 "^FAIL" "$out/$name.log"
    return 1
  fi
  echo "PASS planted fault $name caught: $(grep -m 1 -E "^FAIL tb_thresholds.*$message" "$out/$name.log")"
}

for fault in "${faults[@]}"; do
  run_fault "$fault" || failures=$((failures + 1))
done

if wait $verilator_build; then
  verilator_runs || failures=$((failures + $?))
else
  grep -m 20 "%Error" "$out/verilator.build.log"
  echo "FAIL tb_thresholds Verilator build"
  failures=$((failures + 1))
fi

echo "tb_thresholds: $failures failed"
exit $((failures > 0))
