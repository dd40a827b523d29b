#!/usr/bin/env bash
# ============================================================================
# ooc.sh : out-of-context timing of unit_slice and readout_hub
# ============================================================================
# Usage: tests/unit/readout/ooc.sh [seed ...]
#        OOC_TOPS="unit_slice" tests/unit/readout/ooc.sh [seed ...]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${READOUT_OOC:-$root/build/ooc/readout}
seeds=("${@:-1 2 3 4}")
seeds=(${seeds[*]})
tops=(${OOC_TOPS:-unit_slice readout_hub})
mkdir -p "$out"
cd "$root"

bb=$(yosys-config --datdir)/ecp5/cells_bb.v
device="--85k --package CABGA554 --speed 8"

cells=$(echo rtl/cells/*.sv)
slice_rtl=$(echo rtl/common/{srp_pkg,block_ram_1k}.sv rtl/readout/{readout_pkg,bank_ram,bank_writer}.sv \
  rtl/readout/{threshold_table,zs_filter,bank_serializer,unit_slice}.sv)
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

# the multiplier path check must fail on a combinational multiplier
python3 "$here/sdf_paths.py" --self-test > "$out/sdf_paths_self_test.txt" \
  || { tail -3 "$out/sdf_paths_self_test.txt"; exit 1; }

# synthesis
for top in "${tops[@]}"; do
  case $top in
    unit_slice)  rtl=$slice_rtl; options="-G UNIT=5" ;;
    readout_hub) rtl=$hub_rtl;   options="" ;;
    *) echo "unknown unit $top"; exit 1 ;;
  esac
  yosys -q -l "$out/$top.log" -p "read_slang $bb $cells $rtl --top $top $options;
    hierarchy -top $top; synth_ecp5 -top $top -nowidelut -json $out/$top.json;
    tee -q -o $out/$top.stat stat"
done

# place and route, the seeds of one unit side by side; the SDF file of each
# seed holds the delays that nextpnr timed
for top in "${tops[@]}"; do
  for seed in "${seeds[@]}"; do
    nextpnr-ecp5 $device --out-of-context --timing-allow-fail \
      --json "$out/$top.json" --sdc "$out/$top.sdc" --seed "$seed" \
      --report "$out/${top}_seed$seed.json" --sdf "$out/${top}_seed$seed.sdf" \
      --log "$out/${top}_seed$seed.log" > /dev/null 2>&1 &
  done
  wait
done

# summary
set +e
python3 - "$out" "${tops[*]}" "${seeds[@]}" <<'EOF'
import json, os, sys
out, tops, seeds = sys.argv[1], sys.argv[2].split(), sys.argv[3:]
failed = False
for top in tops:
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
summary=$?

# multipliers timed at their own clock pins, worst paths into and out of them
paths=0
case " ${tops[*]} " in *" unit_slice "*) ;; *) seeds=() ;; esac
for seed in "${seeds[@]}"; do
  echo "unit_slice seed $seed:"
  python3 "$here/sdf_paths.py" "$out/unit_slice_seed$seed.sdf" 6.25 \
    > "$out/unit_slice_seed${seed}_paths.txt" || paths=1
  grep -E "^(worst|FAIL)" "$out/unit_slice_seed${seed}_paths.txt" | sed 's/^/  /'
done
[ "$summary" -eq 0 ] && [ "$paths" -eq 0 ]
