#!/usr/bin/env bash
# ============================================================================
# ooc.sh : synthesis and placement of core_ctrl and clock_reset
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build}/unit/control/ooc
seeds=${SEEDS:-1 2 3}
mkdir -p "$build"
cd "$root"

device=(--85k --package CABGA554 --speed 8)
cells_bb=$(yosys-config --datdir)/ecp5/cells_bb.v
cells=(rtl/cells/*.sv)
control=(rtl/common/srp_pkg.sv rtl/common/block_ram_1k.sv rtl/control/core_counters.sv
         rtl/control/threshold_master.sv rtl/control/link_commission.sv rtl/control/core_regs.sv
         rtl/control/core_ctrl.sv)
clocking=(rtl/common/reset_sync.sv rtl/common/cdc_sync.sv rtl/clocking/clock_reset.sv)

# ----------------------------------------------------------------------------
# core_ctrl alone, core clock a third above 120 MHz
# ----------------------------------------------------------------------------
yosys -q -l "$build/core_ctrl.yosys.log" -p "
  read_slang ${cells[*]} ${control[*]} --top core_ctrl
  synth_ecp5 -top core_ctrl -json $build/core_ctrl.json
  tee -o $build/core_ctrl.stat stat" > /dev/null

echo 'ctx.addClock("clk_core", 160.0)' > "$build/clocks.py"

# Timing failures are reported, not stopped on, so every seed is seen.
fail=0
for seed in $seeds; do
  log=$build/core_ctrl.seed$seed.log
  nextpnr-ecp5 --out-of-context "${device[@]}" --seed "$seed" \
    --json "$build/core_ctrl.json" --pre-pack "$build/clocks.py" --timing-allow-fail \
    --log "$log" > /dev/null 2>&1 \
    || { grep ERROR "$log" | head; echo "FAIL nextpnr core_ctrl seed $seed"; exit 1; }
  echo "core_ctrl seed $seed: $(grep 'Max frequency for clock' "$log" | tail -1 | sed 's/.*clock //')"
  grep -q "Max frequency for clock.*PASS" "$log" || fail=1
done
grep -A30 "Device utilisation" "$build/core_ctrl.seed${seeds%% *}.log" \
  | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD" | sed 's/Info: *//'

# ----------------------------------------------------------------------------
# clock_reset on the pins of the board's constraints, which places the PLLs
# at the inputs they serve and checks their settings
# ----------------------------------------------------------------------------
yosys -q -l "$build/clock_reset.yosys.log" -p "
  read_slang $cells_bb ${clocking[*]} tests/unit/control/clock_pnr_top.sv --top clock_pnr_top
  synth_ecp5 -top clock_pnr_top -json $build/clock_pnr_top.json
  tee -o $build/clock_reset.stat stat" > /dev/null

grep -E '"(machine_clk|osc_clk)"' constraints/ardeer_srp.lpf > "$build/clocks.lpf"
nextpnr-ecp5 "${device[@]}" --json "$build/clock_pnr_top.json" --lpf "$build/clocks.lpf" \
  --lpf-allow-unconstrained --log "$build/clock_pnr_top.log" > /dev/null 2>&1 \
  || { grep -E "ERROR" "$build/clock_pnr_top.log" | head; echo "FAIL nextpnr clock_reset"; exit 1; }
grep -E "EHXPLLL" "$build/clock_pnr_top.log" | grep -v "^Info: *EHXPLLL: *[0-9]" | head -4 || true
grep "Max frequency for clock" "$build/clock_pnr_top.log" | tail -4 | sed 's/Info: //'
! grep -q "Max frequency for clock.*FAIL" "$build/clock_pnr_top.log" \
  || { echo "FAIL clock_reset timing"; exit 1; }

[ $fail -eq 0 ] || { echo "FAIL core_ctrl below 160 MHz on a seed"; exit 1; }
echo "PASS out-of-context core_ctrl and placed clock_reset"
