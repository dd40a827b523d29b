#!/usr/bin/env bash
# ============================================================================
# ooc.sh : out-of-context timing of unit_slice and readout_hub
# ============================================================================
# Usage: tests/unit/readout/ooc.sh [seed ...]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${READOUT_OOC:-$root/build/ooc/readout}
seeds=("${@:-1 2 3 4}")
seeds=(${seeds[*]})
mkdir -p "$out"
cd "$root"

bb=$(yosys-config --datdir)/ecp5/cells_bb.v
device="--85k --package CABGA554 --speed 8"

slice_rtl=$(echo rtl/common/srp_pkg.sv rtl/readout/{readout_pkg,bank_ram,bank_writer}.sv \
  rtl/readout/{zs_threshold,zs_filter,bank_serializer,unit_slice}.sv)
hub_rtl=$(echo rtl/common/{srp_pkg,reset_sync,cdc_sync,cdc_fifo}.sv rtl/readout/readout_pkg.sv \
  rtl/readout/{slot_tracker,readout_crossbar,fragment_builder,readout_hub}.sv)

# core clock a third above 120 MHz, system clock at its own 125 MHz
cat > "$out/unit_slice.sdc" <<'EOF'
create_clock -period 6.25 [get_ports clk]
EOF
cat > "$out/readout_hub.sdc" <<'EOF'
create_clock -period 6.25 [get_ports clk_core]
create_clock -period 8.0 [get_ports clk_sys]
EOF

# synthesis
yosys -q -l "$out/unit_slice.log" -p "read_slang $bb $slice_rtl --top unit_slice -G UNIT=5;
  hierarchy -top unit_slice; synth_ecp5 -top unit_slice -nowidelut -json $out/unit_slice.json;
  tee -q -o $out/unit_slice.stat stat"
yosys -q -l "$out/readout_hub.log" -p "read_slang $bb $hub_rtl --top readout_hub;
  hierarchy -top readout_hub; synth_ecp5 -top readout_hub -nowidelut -json $out/readout_hub.json;
  tee -q -o $out/readout_hub.stat stat"

# place and route, every seed side by side
for top in unit_slice readout_hub; do
  for seed in "${seeds[@]}"; do
    nextpnr-ecp5 $device --out-of-context --json "$out/$top.json" --sdc "$out/$top.sdc" \
      --seed "$seed" --report "$out/${top}_seed$seed.json" \
      --log "$out/${top}_seed$seed.log" > /dev/null 2>&1 &
  done
done
wait

# summary
python3 - "$out" "${seeds[@]}" <<'EOF'
import json, os, sys
out, seeds = sys.argv[1], sys.argv[2:]
failed = False
for top in ("unit_slice", "readout_hub"):
    for seed in seeds:
        path = os.path.join(out, "%s_seed%s.json" % (top, seed))
        if not os.path.exists(path):
            print("%-12s seed %s: no report" % (top, seed))
            failed = True
            continue
        report = json.load(open(path))
        used = report["utilization"]
        clocks = "  ".join("%s %.1f/%d MHz" % (name, f["achieved"], f["constraint"])
                           for name, f in sorted(report["fmax"].items()))
        failed |= any(f["achieved"] < f["constraint"] for f in report["fmax"].values())
        print("%-12s seed %s: %s  comb %d  ff %d  dp16kd %d  mult %d" % (
            top, seed, clocks, used["TRELLIS_COMB"]["used"], used["TRELLIS_FF"]["used"],
            used["DP16KD"]["used"], used["MULT18X18D"]["used"]))
sys.exit(1 if failed else 0)
EOF
