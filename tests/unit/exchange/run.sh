#!/usr/bin/env bash
# ============================================================================
# run.sh : flag exchange unit tests and timing run
# ============================================================================
# Usage: tests/unit/exchange/run.sh [lint|sim|exchange|timing|pair|faults|testmsg|synth|testmsg-ooc|all] [seed ...]
# Builds go to build/unit/exchange (or $EXCHANGE_BUILD). A step that cannot
# run counts as a failure. Placement runs seeds 1 to 4 unless given others,
# and seeds 1 and 2 for the test message units.

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=${EXCHANGE_BUILD:-$repo/build/unit/exchange}
what=${1:-all}
shift $(( $# > 0 ? 1 : 0 ))
seeds=${*:-1 2 3 4}
testmsg_seeds=${*:-1 2}
jobs=${JOBS:-$(nproc)}
mkdir -p "$out"
cd "$repo" || exit 1

package=rtl/common/srp_pkg.sv
link="$(ls rtl/link/*.sv) tb/msg_rx.sv"
exchange=$(ls rtl/exchange/*.sv)
models=sim/models/ecp5_prims.sv

failures=0
pass() { echo "PASS $1"; }
fail() { echo "FAIL $1"; failures=$((failures + 1)); }

# ============================================================================
# Lint and elaboration
# ============================================================================
run_lint() {
  local log=$out/lint.log status
  verilator --lint-only -Wall -Wno-fatal --timing --timescale 1ps/1ps $package $models $link \
    $exchange --top-module flag_exchange > "$log" 2>&1
  status=$?
  # The configuration struct and the event number are shared by every unit,
  # so their other fields go unused here. Vendor cell pins and package
  # constants are expected to go unused too.
  local left
  left=$(grep -E '^%(Warning|Error)' "$log" | grep -v 'Exiting due' | grep -v ecp5_prims |
         grep -v PINCONNECTEMPTY | grep -v 'UNUSEDPARAM: .*srp_pkg' |
         grep -v "UNUSEDSIGNAL: .*'cfg'" | grep -v "UNUSEDSIGNAL: .*'ev_number'\[23:12\]")
  if [ $status -eq 0 ] && [ -z "$left" ]; then
    pass "verilator lint flag_exchange"
  else
    fail "verilator lint flag_exchange"; echo "$left"
  fi

  log=$out/icarus.log
  if iverilog -g2012 -o "$out/flag_exchange.vvp" -s flag_exchange $package $models $link $exchange \
       > "$log" 2>&1; then
    pass "icarus elaboration flag_exchange"
  else
    fail "icarus elaboration flag_exchange"; grep -m 5 error "$log"
  fi
}

# ============================================================================
# Simulation, then the same run with one expected value planted wrong
# ============================================================================
run_exchange() {
  verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -j "$jobs" --top tb_exchange \
    -Mdir "$out/tb_exchange" $package $models $link $exchange tests/unit/exchange/tb_exchange.sv \
    > "$out/build.log" 2>&1
  if [ ! -x "$out/tb_exchange/Vtb_exchange" ]; then
    fail "verilator build tb_exchange"; grep -m 5 -i error "$out/build.log"; return
  fi

  timeout 600 "$out/tb_exchange/Vtb_exchange" > "$out/sim.log" 2>&1
  grep -E '^case|FAIL|checks' "$out/sim.log"
  if grep -q '^tb_exchange: PASS' "$out/sim.log"; then pass "tb_exchange"; else fail "tb_exchange"; fi
}

run_sim() {
  run_exchange
  [ -x "$out/tb_exchange/Vtb_exchange" ] || return
  timeout 600 "$out/tb_exchange/Vtb_exchange" +plant > "$out/plant.log" 2>&1
  if grep -q '^tb_exchange: FAIL' "$out/plant.log" && grep -q 'FAIL  map, all inputs present' "$out/plant.log"; then
    pass "tb_exchange catches a planted wrong map"
  else
    fail "tb_exchange catches a planted wrong map"
  fi

  # The transmitter's staged encoder against the receiver's table, then a
  # copy with one 3b/4b flip wrong.
  local broken=$out/tb_link_tx_broken
  mkdir -p "$broken"
  sed 's/(positive ? (unbalanced || yy == 3.d3)/(positive ? (unbalanced)/' rtl/link/link_tx_x1.sv \
    > "$broken/link_tx_x1.sv"
  for copy in tb_link_tx tb_link_tx_broken; do
    local sources=$link
    [ $copy = tb_link_tx_broken ] && sources="$(echo $link | tr ' ' '\n' | grep -v link_tx_x1) $broken/link_tx_x1.sv"
    verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -j "$jobs" --top tb_link_tx \
      -Mdir "$out/$copy" $package $models $sources tests/unit/exchange/tb_link_tx.sv \
      > "$out/$copy.build.log" 2>&1
    timeout 600 "$out/$copy/Vtb_link_tx" > "$out/$copy.log" 2>&1
  done
  grep -h '^tb_link_tx:' "$out/tb_link_tx.log"
  if grep -q '^tb_link_tx: PASS' "$out/tb_link_tx.log"; then pass "tb_link_tx"; else fail "tb_link_tx"; fi
  if ! cmp -s rtl/link/link_tx_x1.sv "$broken/link_tx_x1.sv" &&
     grep -q '^tb_link_tx: FAIL' "$out/tb_link_tx_broken.log"; then
    pass "tb_link_tx catches a wrong 3b/4b code"
  else
    fail "tb_link_tx catches a wrong 3b/4b code"
  fi
}

# ============================================================================
# Pin-to-pin counts, written out for the timing model
# ============================================================================
# The figures go to exchange_bits.json, are checked against release 1.1's
# side step and compared with model/board_timing.py. A log with the side
# step one bit longer must be refused.
run_timing() {
  verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -j "$jobs" --top tb_exchange_timing \
    -Mdir "$out/tb_exchange_timing" $package $models $link $exchange \
    tests/unit/exchange/tb_exchange_timing.sv > "$out/timing_build.log" 2>&1
  if [ ! -x "$out/tb_exchange_timing/Vtb_exchange_timing" ]; then
    fail "verilator build tb_exchange_timing"; grep -m 5 -i error "$out/timing_build.log"; return
  fi
  timeout 900 "$out/tb_exchange_timing/Vtb_exchange_timing" > "$out/timing.log" 2>&1
  grep -E '^figure|FAIL' "$out/timing.log"
  rm -f "$out/exchange_bits.json"
  if python3 tests/unit/exchange/check_timing.py "$out/timing.log" --write "$out/exchange_bits.json"; then
    pass "tb_exchange_timing figures written, tx_side within release 1.1"
  else
    fail "tb_exchange_timing figures written, tx_side within release 1.1"
  fi
  if python3 tests/unit/exchange/check_timing.py "$out/timing.log" --model; then
    pass "tb_exchange_timing agrees with model/board_timing.py"
  else
    fail "tb_exchange_timing agrees with model/board_timing.py"
  fi
  awk '/^figure tx_side / { $4 = $4 + 1 } { print }' "$out/timing.log" > "$out/timing_changed.log"
  if ! cmp -s "$out/timing.log" "$out/timing_changed.log" &&
     ! python3 tests/unit/exchange/check_timing.py "$out/timing_changed.log" > /dev/null; then
    pass "check_timing.py refuses a side step one bit longer"
  else
    fail "check_timing.py refuses a side step one bit longer"
  fi

  # the counts that the pair runs below are derived from
  local name value expected measured
  for entry in "relay_action 1 $relay_action" "relay_tail 1 $relay_tail" "rx_north 1 $rx_ns" \
               "rx_south 1 $rx_ns" "tx_tag 0 $tx_tag" "rx_tag 1 $rx_tag"; do
    read -r name value expected <<< "$entry"
    measured=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['figures'][sys.argv[2]][int(sys.argv[3])])" \
               "$out/exchange_bits.json" "$name" "$value" 2> /dev/null)
    if [ "$measured" = "$expected" ]; then
      pass "pair arithmetic uses the measured $name ($expected bits)"
    else
      fail "pair arithmetic uses the measured $name ($expected bits, measured ${measured:-none})"
    fi
  done
}

# ============================================================================
# Boards relaying at the deadline
# ============================================================================
# The relaying board's west neighbor is locked but silent, so the corner
# steps of its north and south messages go at RELAY_DEADLINE, to a far board
# on each side. Counts of tb_exchange_timing in bits, compared with its log
# by the timing step: the corner step leaves at most relay_action after the
# deadline, the corner words, CRC and EOF take relay_tail, the cable 12, and
# the far board decides at most rx_ns after the end word. The specification
# adds port_waits for releases of other events at the store port, and a
# relaying board that samples the accept 4 core cycles late. That gives the
# second condition MAP_DEADLINE >= RELAY_DEADLINE + relay_gap and, at the
# reset values, its margin in bits.
map_deadline=728
relay_deadline=605
relay_action=52
port_waits=8
relay_tail=80
rx_ns=32
sampling=4
chain=$(( relay_action + port_waits + relay_tail + 12 + rx_ns ))
relay_gap=$(( (chain + 2 * sampling + 1) / 2 ))
margin=$(( 2 * (map_deadline - relay_deadline) - chain - 2 * sampling ))

# The tag of each message leaves at least tx_tag bits after the sender's
# sampled accept and counts at most rx_tag bits after its first bit reaches
# the far board's pin. The least offset of a block of tags sees the lowest
# sender grid, so a relaying board on the same accept edge shows
#   nominal = (tx_tag + 12 + rx_tag) / 2
# core cycles, or one less where the far board takes the tag at its lower
# count. A strobe late by the tolerance, sampled 4 cycles late, shows
# OFFSET_LIMIT at most and still relays in time.
tx_tag=40
rx_tag=48
nominal=$(( (tx_tag + 12 + rx_tag) / 2 ))
tolerance=$(( margin / 2 ))
limit=$(( nominal + sampling + tolerance ))

# The pair runs one event at a time, so no release of another event meets
# a corner step at the store port, and the highest counts let the relaying
# board be highest cycles late before its rows can be forced.
highest=$(( map_deadline - relay_deadline - (relay_action + relay_tail + 12 + rx_ns + 1) / 2 ))

# ardeer-srp Specification, section 6.3
spec_relay_gap=96
spec_tolerance=27
spec_limit=81

run_pair() {
  if [ $relay_gap -eq $spec_relay_gap ] && [ $tolerance -eq $spec_tolerance ] &&
     [ $limit -eq $spec_limit ]; then
    pass "pair arithmetic gives the specification's RELAY_DEADLINE + $relay_gap, D_tol $tolerance and OFFSET_LIMIT $limit"
  else
    fail "pair arithmetic gives the specification's RELAY_DEADLINE + $spec_relay_gap, D_tol $spec_tolerance and OFFSET_LIMIT $spec_limit (derived $relay_gap, $tolerance, $limit)"
  fi

  # reset values of the package against the specification
  local values
  values=$(grep -E "DEFAULT_(MAP_DEADLINE|RELAY_DEADLINE|OFFSET_LIMIT) " $package |
           sed -E "s/.*DEFAULT_([A-Z_]+) *= *16'd([0-9]+).*/\1=\2/" | sort | tr '\n' ' ')
  if [ "$values" = "MAP_DEADLINE=$map_deadline OFFSET_LIMIT=$limit RELAY_DEADLINE=$relay_deadline " ]; then
    pass "package reset values MAP_DEADLINE $map_deadline, RELAY_DEADLINE $relay_deadline, OFFSET_LIMIT $limit"
  else
    fail "package reset values MAP_DEADLINE $map_deadline, RELAY_DEADLINE $relay_deadline, OFFSET_LIMIT $limit (package: ${values:-none})"
  fi

  local obj=$out/tb_exchange_pair
  verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -j "$jobs" --top tb_exchange_pair \
    -Mdir "$obj" $package $models $link $exchange tests/unit/exchange/tb_exchange_pair.sv \
    > "$out/pair_build.log" 2>&1
  if [ ! -x "$obj/Vtb_exchange_pair" ]; then
    fail "verilator build tb_exchange_pair"; grep -m 5 -i error "$out/pair_build.log"; return
  fi

  # same_720 puts every board on the second condition, far_720 gives the
  # relaying board a RELAY_DEADLINE 40 cycles beyond it, within its own
  # MAP_DEADLINE but not the far boards'. The offset runs put the relaying
  # board late by the tolerance and the 4 sampling cycles, then by every
  # cycle beyond that up to 8 cycles past what the highest counts allow.
  local boundary=$(( 720 - relay_gap ))
  local deadlines="+far_map=$map_deadline +far_relay=$relay_deadline"
  deadlines="$deadlines +relay_map=$map_deadline +relay_relay=$relay_deadline"
  local monitor="+offset_limit=$limit +events=64 +spacing=1200"
  local within=$(( sampling + tolerance ))
  echo "relay gap $relay_gap cycles, second margin $margin bits, D_tol $tolerance cycles," \
       "nominal offset $nominal, OFFSET_LIMIT $limit, the highest counts allow $highest cycles late"

  local name arguments expected late running=0
  local entries=(
    "defaults||PASS"
    "same_720|+far_map=720 +far_relay=$boundary +relay_map=720 +relay_relay=$boundary|PASS"
    "far_720|+far_map=720 +far_relay=$boundary +relay_map=$map_deadline +relay_relay=$(( boundary + 40 ))|FAIL"
    "pair_offset_tolerance|$deadlines +late=$within $monitor|PASS"
  )
  for (( late = within + 1; late <= highest + 8; late++ )); do
    entries+=("pair_late_$late|$deadlines +late=$late $monitor|FAIL")
  done
  for entry in "${entries[@]}"; do
    IFS='|' read -r name arguments expected <<< "$entry"
    timeout 900 "$obj/Vtb_exchange_pair" +far_release=4 $arguments > "$out/$name.log" 2>&1 &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then wait -n; running=$((running - 1)); fi
  done
  wait
  for entry in "${entries[@]}"; do
    IFS='|' read -r name arguments expected <<< "$entry"
    case $name in pair_late_*) continue ;; esac
    echo "$name:"
    grep -h -E '^(maps|configuration|relaying board.s|far (north|south):)' "$out/$name.log"
    if grep -q "^tb_exchange_pair: $expected" "$out/$name.log"; then
      pass "tb_exchange_pair $name gives $expected"
    else
      fail "tb_exchange_pair $name gives $expected"
    fi
  done

  # Every far map forces the dead corner and counts as forced. Within the
  # tolerance no block is late. The relaying board's rows are forced first
  # at some cycle beyond what the highest counts allow, since those counts
  # are upper bounds, and that run is pair_offset_beyond. From two cycles
  # beyond the tolerance up to it, every run raises the warning on both far
  # lanes.
  # Further out, messages that reach a far board after its map are dropped
  # unmeasured, so a block may not complete.
  if grep -qE '^maps 128, own rows forced 0, forced counted 128, late lanes 0, late blocks 0$' \
       "$out/pair_offset_tolerance.log"; then
    pass "pair_offset_tolerance: $within cycles late, no row forced, no late block"
  else
    fail "pair_offset_tolerance: $within cycles late, no row forced, no late block"
  fi
  local first=0 warned=0 summary
  for (( late = within + 1; late <= highest + 8; late++ )); do
    summary=$(grep -E '^maps ' "$out/pair_late_$late.log")
    echo "$late cycles late: ${summary:-no summary}"
    if [ $first -eq 0 ] && [[ $summary =~ own\ rows\ forced\ [1-9] ]]; then first=$late; fi
  done
  if [ $first -gt $highest ]; then
    cp "$out/pair_late_$first.log" "$out/pair_offset_beyond.log"
    pass "pair_offset_beyond: rows forced first at $first cycles late, none up to the $highest that the highest counts allow"
  else
    fail "pair_offset_beyond: rows forced first beyond the $highest cycles that the highest counts allow (first at ${first/#0/none})"
    first=$(( highest + 1 ))
  fi
  for (( late = within + 2; late <= first; late++ )); do
    if grep -qE '^maps 128, own rows forced [0-9]+, forced counted 128, late lanes 2, late blocks [1-9]' \
         "$out/pair_late_$late.log"; then
      warned=$((warned + 1))
    fi
  done
  if [ $warned -eq $(( first - within - 1 )) ]; then
    pass "pair_offset_warning: both far lanes late from $(( within + 2 )) to $first cycles late"
  else
    fail "pair_offset_warning: both far lanes late from $(( within + 2 )) to $first cycles late ($warned of $(( first - within - 1 )) runs)"
  fi
}

# ============================================================================
# Broken copies, each of which one simulation check must stop
# ============================================================================
# name, file, sed expression, message of the check. early_map is the map
# path as it was before the decisions were seen a cycle late. payload lets
# the words after the last kept one, the CRC among them, overwrite it, so a
# stored payload changes before the CRC is judged.
faults=(
  "early_map|rtl/exchange/flag_exchange.sv|s/assign head_passed\[i\]  = passed(order_seen\[i\], map_head);/assign head_passed[i]  = passed(order_pointer[i], map_head);/;s/if (present_write) present_ram\[present_entry\] <= present_value;/if (order_advance[i]) present_ram[order_pointer[i][3:0]] <= order_present[i];/|read as present while written"
  "open|rtl/exchange/exchange_order.sv|s/(moving ? pointer_next != tail : pointer != tail)/(pointer != tail)/|registered open differs"
  "finalize|rtl/exchange/exchange_order.sv|s/at_finalize <= advance ? finalize_entry == pointer_next : finalize_entry == pointer;/at_finalize <= finalize_entry == pointer;/|finalize entry moved"
  "payload|rtl/exchange/exchange_framer.sv|s/if (take_data \&\& count == 4'(k)) words\[k\] <= word;/if (take_data \&\& (count == 4'(k) ? 1'b1 : k == KEEP_WORDS - 1 \&\& count > 4'(k))) words[k] <= word;/|FAIL  map, all inputs present"
  "record|rtl/link/link_trainer.sv|s/not_shorter <= run_length >= best_length;/not_shorter <= run_length > best_length;/|run record changed"
)

run_faults() {
  # The broken copies build and run side by side, each writing its verdict,
  # which is then reported in the order of the list.
  local entry name file expression message copy sources pids=()
  for entry in "${faults[@]}"; do
    IFS='|' read -r name file expression message <<< "$entry"
    copy=$out/fault_$name
    mkdir -p "$copy"
    rm -f "$copy/verdict"
    sed "$expression" "$file" > "$copy/$(basename "$file")"
    if cmp -s "$file" "$copy/$(basename "$file")"; then
      echo "FAIL broken copy $name made" > "$copy/verdict"; continue
    fi
    sources=$(echo $package $models $link $exchange | tr ' ' '\n' | grep -vx "$file")
    (
      verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -j 2 --top tb_exchange \
        -Mdir "$copy/obj" $sources "$copy/$(basename "$file")" tests/unit/exchange/tb_exchange.sv \
        > "$copy/build.log" 2>&1
      timeout 600 "$copy/obj/Vtb_exchange" > "$copy/sim.log" 2>&1
      if grep -q "$message" "$copy/sim.log"; then
        echo "PASS broken copy $name stopped ($message)" > "$copy/verdict"
      else
        echo "FAIL broken copy $name stopped ($message)" > "$copy/verdict"
      fi
    ) &
    pids+=($!)
  done
  [ ${#pids[@]} -eq 0 ] || wait "${pids[@]}"

  local verdict
  for entry in "${faults[@]}"; do
    IFS='|' read -r name file expression message <<< "$entry"
    verdict=$(cat "$out/fault_$name/verdict" 2> /dev/null)
    case $verdict in
      PASS\ *) pass "${verdict#PASS }" ;;
      FAIL\ *) fail "${verdict#FAIL }" ;;
      *)       fail "broken copy $name gave no verdict" ;;
    esac
  done
}

# ============================================================================
# Test message source and counts
# ============================================================================
testmsg_rtl="rtl/exchange/test_message_source.sv rtl/exchange/test_message_counts.sv"

# Build and run tb_test_message on the given sources. The run takes under a
# second, so the C++ is compiled without optimisation to halve the build.
testmsg_sim() {
  local obj=$1 sources=$2
  rm -rf "$obj" "$obj.log" "$obj.build.log"
  verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -j "$jobs" --top tb_test_message \
    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -CFLAGS -O0 \
    -Mdir "$obj" $package $sources tests/unit/exchange/tb_test_message.sv > "$obj.build.log" 2>&1
  if [ ! -x "$obj/Vtb_test_message" ]; then
    echo "no Vtb_test_message built"; grep -m 5 -i error "$obj.build.log"; return 1
  fi
  timeout 120 "$obj/Vtb_test_message" > "$obj.log" 2>&1
}

# Broken copies of the counts, each with the check that must fail on it:
# name, sed expression, check. count32 counts good messages in 32 bits,
# since_clear keeps the bad count since the last good across a clear.
testmsg_faults=(
  "count32|s/good_count   <= (clear ? '0 : good_count) + 48'(good_test);/good_count   <= 48'((clear ? 32'd0 : good_count[31:0]) + 32'(good_test));/|good, bad and lost across the 32-bit wrap"
  "since_clear|s/assign bad_before  = clear ? '0 : bad_since_good;/assign bad_before  = bad_since_good;/|clear zeroes the bad since the last good"
)

run_testmsg() {
  testmsg_sim "$out/tb_test_message" "$testmsg_rtl"
  local status=$?
  grep -E '^(FAIL|tb_test_message)' "$out/tb_test_message.log" 2> /dev/null
  if [ $status -eq 0 ] && grep -q '^tb_test_message: PASS' "$out/tb_test_message.log"; then
    pass "tb_test_message"
  else
    fail "tb_test_message"
  fi

  local entry name expression message file=rtl/exchange/test_message_counts.sv copy
  for entry in "${testmsg_faults[@]}"; do
    IFS='|' read -r name expression message <<< "$entry"
    copy=$out/testmsg_fault_$name
    mkdir -p "$copy"
    sed "$expression" $file > "$copy/test_message_counts.sv"
    if cmp -s $file "$copy/test_message_counts.sv"; then
      fail "broken copy $name of test_message_counts made"; continue
    fi
    testmsg_sim "$copy/obj" "rtl/exchange/test_message_source.sv $copy/test_message_counts.sv"
    status=$?
    if [ $status -ne 0 ] && grep -q '^tb_test_message: FAIL' "$copy/obj.log" &&
       grep -qF "FAIL  $message  (" "$copy/obj.log"; then
      pass "tb_test_message stops broken copy $name ($message)"
    else
      fail "tb_test_message stops broken copy $name ($message)"
    fi
  done
}

# ============================================================================
# Synthesis and out-of-context place and route at 160 MHz
# ============================================================================
run_synth() {
  local json=$out/flag_exchange_ooc.json
  yosys -p "read_verilog -lib +/ecp5/cells_bb.v
            read_slang $(echo $package $link $exchange) --top flag_exchange
            read_verilog tests/unit/exchange/flag_exchange_ooc.v
            hierarchy -top flag_exchange_ooc
            synth_ecp5 -top flag_exchange_ooc -nowidelut -json $json
            stat" > "$out/synth.log" 2>&1
  if [ $? -ne 0 ]; then
    fail "yosys synth_ecp5 flag_exchange"; grep -m 5 -iE "error" "$out/synth.log"; return
  fi
  pass "yosys synth_ecp5 flag_exchange"
  awk '/Printing statistics/,0' "$out/synth.log" |
    grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|PFUMX|L6MUX21)$' | tail -7

  # every seed side by side, one thread each
  local seed
  for seed in $seeds; do
    rm -f "$out/pnr_seed$seed.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$json" --out-of-context \
      --placer static --seed "$seed" --threads 1 --timing-allow-fail \
      --pre-pack tests/unit/exchange/flag_exchange_ooc.py \
      --report "$out/pnr_seed$seed.json" --log "$out/pnr_seed$seed.log" > /dev/null 2>&1 &
  done
  wait

  # The unit passes when three of every four seeds meet the clock.
  python3 - "$out" $seeds <<'EOF'
import json, os, sys
out, seeds = sys.argv[1], sys.argv[2:]
met = 0
for seed in seeds:
    try:
        report = json.load(open(os.path.join(out, "pnr_seed%s.json" % seed)))
        clock = report["fmax"]["clk_core"]
        used = report["utilization"]
        cells = (used["TRELLIS_COMB"]["used"], used["TRELLIS_FF"]["used"],
                 used["TRELLIS_RAMW"]["used"], used["DP16KD"]["used"])
    except (OSError, KeyError, ValueError) as error:
        print("seed %s: no usable report (%r)" % (seed, error))
        continue
    good = clock["achieved"] >= clock["constraint"]
    met += good
    print("seed %s: clk_core %.1f MHz against %.0f, %s (comb %d, ff %d, ramw %d, dp16kd %d)"
          % ((seed, clock["achieved"], clock["constraint"], "met" if good else "missed") + cells))
print("met on %d of %d seeds" % (met, len(seeds)))
sys.exit(0 if 4 * met >= 3 * len(seeds) else 1)
EOF
  if [ $? -eq 0 ]; then pass "nextpnr-ecp5 flag_exchange 160 MHz"; else fail "nextpnr-ecp5 flag_exchange 160 MHz"; fi
}

# ============================================================================
# Test message units alone at 160 MHz
# ============================================================================
# Not part of all. Each unit is synthesized in its wrapper, placed with every
# seed side by side and passes on the rule of the exchange above.
run_testmsg_ooc() {
  local unit seed json
  for unit in source counts; do
    json=$out/test_message_${unit}_ooc.json
    yosys -p "read_slang rtl/exchange/test_message_$unit.sv --top test_message_$unit
              read_verilog tests/unit/exchange/test_message_ooc.v
              hierarchy -top test_message_${unit}_ooc
              synth_ecp5 -top test_message_${unit}_ooc -nowidelut -json $json
              stat" > "$out/test_message_${unit}_synth.log" 2>&1
    if [ $? -ne 0 ]; then
      fail "yosys synth_ecp5 test_message_$unit"; grep -m 5 -iE "error" "$out/test_message_${unit}_synth.log"
      continue
    fi
    pass "yosys synth_ecp5 test_message_$unit"
    awk '/Printing statistics/,0' "$out/test_message_${unit}_synth.log" |
      grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|PFUMX|L6MUX21)$' | tail -3

    for seed in $testmsg_seeds; do
      rm -f "$out/test_message_${unit}_seed$seed.json"
      nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$json" --out-of-context \
        --placer static --seed "$seed" --threads 1 --timing-allow-fail \
        --pre-pack tests/unit/exchange/flag_exchange_ooc.py \
        --report "$out/test_message_${unit}_seed$seed.json" \
        --log "$out/test_message_${unit}_seed$seed.log" > /dev/null 2>&1 &
    done
    wait

    python3 - "$out/test_message_$unit" $testmsg_seeds <<'EOF'
import json, sys
stem, seeds = sys.argv[1], sys.argv[2:]
met = 0
for seed in seeds:
    try:
        report = json.load(open("%s_seed%s.json" % (stem, seed)))
        clock = report["fmax"]["clk_core"]
        used = report["utilization"]
        cells = (used["TRELLIS_COMB"]["used"], used["TRELLIS_FF"]["used"])
    except (OSError, KeyError, ValueError) as error:
        print("seed %s: no usable report (%r)" % (seed, error))
        continue
    good = clock["achieved"] >= clock["constraint"]
    met += good
    print("seed %s: clk_core %.1f MHz against %.0f, %s (comb %d, ff %d)"
          % ((seed, clock["achieved"], clock["constraint"], "met" if good else "missed") + cells))
print("met on %d of %d seeds" % (met, len(seeds)))
sys.exit(0 if 4 * met >= 3 * len(seeds) else 1)
EOF
    if [ $? -eq 0 ]; then
      pass "nextpnr-ecp5 test_message_$unit 160 MHz"
    else
      fail "nextpnr-ecp5 test_message_$unit 160 MHz"
    fi
  done
}

# ============================================================================
# Steps
# ============================================================================
case $what in
  lint)     run_lint ;;
  sim)      run_sim ;;
  exchange) run_exchange ;;
  timing)   run_timing ;;
  pair)     run_pair ;;
  faults)   run_faults ;;
  testmsg)  run_testmsg ;;
  synth)    run_synth ;;
  testmsg-ooc) run_testmsg_ooc ;;
  all)      run_lint; run_sim; run_timing; run_pair; run_faults; run_testmsg; run_synth ;;
  *)        echo "usage: $0 [lint|sim|exchange|timing|pair|faults|testmsg|synth|testmsg-ooc|all] [seed ...]"; exit 2 ;;
esac

echo "$failures failures"
[ $failures -eq 0 ]
