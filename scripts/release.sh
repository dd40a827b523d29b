#!/usr/bin/env bash
# ============================================================================
# release.sh : every full-size result from one checkout
# ============================================================================
# Usage: BUILD=build PYTHON=python3 scripts/release.sh
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
python=${PYTHON:-python3}
out=$build/release
mkdir -p "$out"
: > "$out/status.txt"

# tools first, so that a missing one stops the release before any step
PYTHON=$python bash scripts/check_tools.sh release || exit 1

step() {
  local name=$1 start rc
  shift
  start=$(date +%s)
  "$@" > "$out/$name.log" 2>&1
  rc=$?
  echo "$name $([ $rc -eq 0 ] && echo PASS || echo FAIL) rc=$rc $(( $(date +%s) - start )) s" >> "$out/status.txt"
  return $rc
}

mk() {
  make --no-print-directory BUILD="$build" PYTHON="$python" "$@"
}

# ============================================================================
# Shared builds
# ============================================================================
# The netlist and the testbench binary are used by several steps, so each is
# built once before the steps that share it start.
started=$(date +%s)
step synth mk synth &
synth_pid=$!
step testbench mk testbench
testbench=$?

# The Murphi models run beside synthesis alone. Beside every other step the
# exchange model ran past its five-minute limit in the first release 1.2 call.
step model mk model

# ============================================================================
# Steps side by side
# ============================================================================
pids=()
if [ $testbench -eq 0 ]; then
  step long-runs mk long-runs & pids+=($!)
  step coverage mk coverage & pids+=($!)
fi
step model-figures mk model-figures & pids+=($!)

if wait $synth_pid && [ $testbench -eq 0 ]; then
  step test mk test & pids+=($!)
  step pnr mk pnr & pids+=($!)
  step sim-netlist mk sim-netlist & pids+=($!)
fi

for pid in "${pids[@]}"; do
  wait "$pid"
done

# ============================================================================
# Result
# ============================================================================
expected=(synth testbench long-runs coverage model model-figures test pnr sim-netlist)
failed=0
for name in "${expected[@]}"; do
  line=$(grep "^$name " "$out/status.txt" || true)
  if [ -z "$line" ]; then
    echo "$name NOT RUN" >> "$out/status.txt"; failed=1
  elif ! grep -q "^$name PASS" <<< "$line"; then
    failed=1
  fi
done
echo "release $([ $failed -eq 0 ] && echo PASS || echo FAIL) $(( $(date +%s) - started )) s in all" >> "$out/status.txt"
cat "$out/status.txt"
exit $failed
