#!/usr/bin/env bash
# ============================================================================
# ooc.sh : out-of-context synthesis and placement of eth_system
# ============================================================================
# Usage: tests/unit/ethernet/ooc.sh [seed ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/ethernet/ooc}
seeds=("${@:-${SEED:-1 2 3 4}}")
seeds=(${seeds[*]})
mkdir -p "$build"
cd "$root"

# the DDR cells are fabric stand-ins here, because without pads nextpnr
# cannot place them
sources=$(echo rtl/common/srp_pkg.sv rtl/common/reset_sync.sv rtl/common/cdc_sync.sv \
  rtl/common/cdc_fifo.sv rtl/ethernet/*.sv tests/unit/ethernet/eth_ooc_io.sv \
  tests/unit/ethernet/eth_ooc_top.sv)

# same mapping as the full design, without the wide LUT multiplexers
yosys -q -l "$build/yosys.log" -p "
  read_slang $sources --top eth_ooc_top
  synth_ecp5 -top eth_ooc_top -nowidelut -json $build/eth_ooc_top.json
  stat" > /dev/null

# clk_sys, its 90 degree copy and the receive clocks a third above 125 MHz,
# the core clock a third above 120 MHz
cat > "$build/clocks.py" <<'PY'
for net in ["clk_sys", "clk_sys90", "rgmii_rxc[0]", "rgmii_rxc[1]"]:
    ctx.addClock(net, 166.0)
ctx.addClock("clk_core", 160.0)
PY

# Timing failures are reported below rather than stopping the run, so that
# every clock's figure is seen. The script still fails on a missed clock.
for seed in "${seeds[@]}"; do
  nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --seed "$seed" \
    --json "$build/eth_ooc_top.json" --pre-pack "$build/clocks.py" --timing-allow-fail \
    --report "$build/report_seed$seed.json" --log "$build/nextpnr_seed$seed.log" \
    > /dev/null 2>&1 &
done
wait

# Only the figures after routing count. The log also holds the estimate
# made after placement, which is often far below them.
failed=0
for seed in "${seeds[@]}"; do
  log=$build/nextpnr_seed$seed.log
  if ! grep -q "Program finished normally" "$log" 2>/dev/null; then
    grep -E "ERROR" "$log" 2>/dev/null | head
    echo "seed $seed: FAIL nextpnr"
    failed=1
    continue
  fi
  [ "$seed" = "${seeds[0]}" ] && grep -A12 "Device utilisation" "$log" | tail -12
  routed=$(sed -n '/Routing complete/,$p' "$log" | grep "Max frequency for clock" || true)
  [ -n "$routed" ] || { echo "seed $seed: FAIL no routed figures"; failed=1; continue; }
  echo "$routed" | sed "s/^[A-Za-z]*: /seed $seed: /"
  ! echo "$routed" | grep -q "FAIL" || failed=1
done

[ "$failed" -eq 0 ] || { echo "FAIL timing"; exit 1; }
echo "PASS out-of-context timing"
