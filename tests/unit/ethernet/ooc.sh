#!/usr/bin/env bash
# ============================================================================
# ooc.sh : out-of-context synthesis and placement of eth_system
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/ethernet/ooc}
seed=${SEED:-1}
mkdir -p "$build"
cd "$root"

# the DDR cells are fabric stand-ins here, because without pads nextpnr
# cannot place them
sources=$(echo rtl/common/srp_pkg.sv rtl/common/reset_sync.sv rtl/common/cdc_sync.sv \
  rtl/common/cdc_fifo.sv rtl/ethernet/*.sv tests/unit/ethernet/eth_ooc_io.sv \
  tests/unit/ethernet/eth_ooc_top.sv)

yosys -q -l "$build/yosys.log" -p "
  read_slang $sources --top eth_ooc_top
  synth_ecp5 -top eth_ooc_top -json $build/eth_ooc_top.json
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
nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --seed "$seed" \
  --json "$build/eth_ooc_top.json" --pre-pack "$build/clocks.py" --timing-allow-fail \
  --report "$build/report.json" --log "$build/nextpnr.log" > /dev/null 2>&1 \
  || { grep -E "ERROR" "$build/nextpnr.log" | head; echo "FAIL nextpnr"; exit 1; }

grep -A12 "Device utilisation" "$build/nextpnr.log" | tail -12
grep "Max frequency for clock" "$build/nextpnr.log" | tail -5
! grep -q "Max frequency for clock.*FAIL" "$build/nextpnr.log" || { echo "FAIL timing"; exit 1; }
echo "PASS out-of-context timing"
