#!/usr/bin/env bash
# ============================================================================
# equiv_copy.sh : prove a changed copy of a module equivalent
# ============================================================================
# Usage: scripts/equiv_copy.sh <module> <original.sv> <copy.sv> [package.sv ...]
# Passes only when Yosys proves every compare point of the two the same.
set -euo pipefail

module=$1
original=$2
copy=$3
shift 3

# the asynchronous resets become synchronous ones, which the SAT steps need
yosys -p "
read_slang $* $original --top $module
rename $module gold
read_slang $* $copy --top $module
rename $module gate
proc; async2sync; opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
"
