#!/usr/bin/env bash
# ============================================================================
# run.sh : Ethernet unit testbenches, normal runs and planted faults
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/ethernet}
mkdir -p "$build"
cd "$root"

common=(
  rtl/common/srp_pkg.sv
  rtl/common/reset_sync.sv
  rtl/common/cdc_sync.sv
  rtl/common/cdc_fifo.sv
  rtl/ethernet/*.sv
  sim/models/ecp5_prims.sv
  sim/models/ecp5_delayg.sv
)

for file in "${common[@]}"; do
  [ -f "$file" ] || { echo "FAIL missing source $file"; exit 1; }
done

# build one testbench, run it with random initial values and then with
# +plant, which must fail
check_bench() {
  local top=$1 planted=$2
  shift 2
  verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style \
    -CFLAGS -O2 --top-module "$top" -Mdir "$build/$top" \
    "${common[@]}" "$@" > "$build/$top.build.log" 2>&1 \
    || { grep -E "%Error|error:" "$build/$top.build.log" | head -20; echo "FAIL build $top"; exit 1; }

  timeout 1200 "$build/$top/V$top" +verilator+rand+reset+2 > "$build/$top.log" 2>&1 || true
  grep -E "^(PASS|FAIL|answered)|FAIL " "$build/$top.log" | head -20
  grep -q "^PASS $top" "$build/$top.log" || { echo "FAIL $top"; exit 1; }

  timeout 1200 "$build/$top/V$top" +plant > "$build/$top.plant.log" 2>&1 || true
  if grep -q "^FAIL $top: 1 errors" "$build/$top.plant.log" && grep -q "$planted" "$build/$top.plant.log"; then
    echo "$top: planted fault caught"
  else
    echo "FAIL $top: planted fault not caught"
    exit 1
  fi
}

check_bench tb_eth_reg_bridge "FAIL request [0-9]* to " \
  tests/unit/ethernet/tb_eth_reg_bridge.sv

# the bridge stress run again with other random seeds
for seed in 2 3 4 5 6 7 8 9; do
  timeout 600 "$build/tb_eth_reg_bridge/Vtb_eth_reg_bridge" +verilator+seed+$seed +verilator+rand+reset+2 \
    > "$build/tb_eth_reg_bridge.seed$seed.log" 2>&1 || true
  grep -q "^PASS tb_eth_reg_bridge" "$build/tb_eth_reg_bridge.seed$seed.log" \
    || { grep FAIL "$build/tb_eth_reg_bridge.seed$seed.log" | head; echo "FAIL tb_eth_reg_bridge seed $seed"; exit 1; }
done
echo "tb_eth_reg_bridge: seeds 2 to 9 pass"

# a bridge that ignores the clearing sweep must pass requests into it
mkdir -p "$build/clearing_fault"
sed -e 's/core_reset_seen || clearing_seen ||/core_reset_seen ||/' rtl/ethernet/eth_reg_bridge.sv \
  > "$build/clearing_fault/eth_reg_bridge.sv"
! cmp -s rtl/ethernet/eth_reg_bridge.sv "$build/clearing_fault/eth_reg_bridge.sv" \
  || { echo "FAIL the clearing fault changed nothing"; exit 1; }
verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style \
  -CFLAGS -O2 --top-module tb_eth_reg_bridge -Mdir "$build/clearing_fault/obj" \
  $(printf '%s\n' "${common[@]}" | grep -v eth_reg_bridge) "$build/clearing_fault/eth_reg_bridge.sv" \
  tests/unit/ethernet/tb_eth_reg_bridge.sv > "$build/clearing_fault/build.log" 2>&1 \
  || { grep -E "%Error|error:" "$build/clearing_fault/build.log" | head -20; echo "FAIL build clearing fault"; exit 1; }
timeout 1200 "$build/clearing_fault/obj/Vtb_eth_reg_bridge" +verilator+rand+reset+2 \
  > "$build/clearing_fault/run.log" 2>&1 || true
if grep -q "FAIL request issued while the table is cleared" "$build/clearing_fault/run.log"; then
  echo "tb_eth_reg_bridge: planted fault clearing caught"
else
  echo "FAIL tb_eth_reg_bridge: planted fault clearing not caught"
  exit 1
fi

check_bench tb_eth_system "FAIL ID: data" \
  tests/unit/ethernet/eth_phy_model.sv \
  tests/unit/ethernet/mdio_phy_model.sv \
  tests/unit/ethernet/tb_eth_system.sv

echo "PASS ethernet unit tests"
