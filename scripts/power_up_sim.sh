#!/usr/bin/env bash
# Power-up simulation from random flop values
set -uo pipefail

fail() {
  echo "FAIL power-up-sim: $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: scripts/power_up_sim.sh RTL_DIR WORK_DIR"
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "$1" 2>/dev/null && pwd) || fail "no RTL folder $1"
mkdir -p "$2" || fail "cannot make $2"
work=$(cd "$2" && pwd)

# Settings
# POWER_UP_LANES lists the lane counts to build. A count other than the RTL's
# own default is built from a copy of galena_ime.sv with that default.
states=${POWER_UP_STATES:-24}
lanes_list=${POWER_UP_LANES:-4 5}
modes=${POWER_UP_TEST_MODES:-0 1}
jobs=${POWER_UP_JOBS:-3}
run_seconds=120

# Check the tools and inputs
for tool in verilator python3 timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$root/design.json" "$root/tests/power_up/cells.sv"; do
  [ -s "$file" ] || fail "missing $file"
done

# Read the file lists from design.json
mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(f.split("/", 1)[1] for f in json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
mapfile -t bench_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$root/design.json")
mapfile -t macros < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' "$root/design.json")
[ ${#rtl_files[@]} -gt 0 ] || fail "design.json lists no RTL files"
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$root/design.json")
for file in "${rtl_files[@]}"; do
  [ -s "$rtl/$(basename "$file")" ] || fail "missing $rtl/$(basename "$file")"
done
default_lanes=$(sed -n 's/^ *parameter int LANES = \([0-9][0-9]*\).*/\1/p' "$rtl/galena_ime.sv")
[ -n "$default_lanes" ] || fail "no LANES default in $rtl/galena_ime.sv"

# Take the SRAM models from the kit
# The kit's fakeram ORs each write into the old word, so the copy writes the
# new word instead, as the sign-off's bench does.
models=$work/models.sv
: > "$models"
for macro in "${macros[@]}"; do
  model=$FLOW_HOME/platforms/asap7/verilog/$macro.v
  [ -s "$model" ] || fail "no model $model for macro $macro"
  grep -q '(wd_in) | (mem\[addr_in\])' "$model" || fail "$model no longer has the OR write that this script corrects"
  sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' "$model" >> "$models"
done
echo "power-up-sim: RTL $rtl, SRAM models ${macros[*]} from the kit"

# Build one bench per lane count
# Every variable without an initial value gets a random start at run time.
build() {
  local lanes=$1
  local source=$rtl
  local dir=$work/lanes$lanes
  mkdir -p "$dir"
  if [ "$lanes" != "$default_lanes" ]; then
    source=$dir/rtl
    rm -rf "$source"
    cp -r "$rtl" "$source"
    sed -i "s/^\( *parameter int LANES = \)$default_lanes\b/\1$lanes/" "$source/galena_ime.sv"
    grep -q "^ *parameter int LANES = $lanes\b" "$source/galena_ime.sv" || { echo "cannot set LANES to $lanes"; return 1; }
  fi
  local files=()
  for file in "${rtl_files[@]}"; do
    files+=("$source/$(basename "$file")")
  done
  for file in "${bench_files[@]}"; do
    files+=("$root/$file")
  done
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --build-jobs "$2" \
    --Mdir "$dir/obj" --top-module "$bench_top" -o bench \
    "$models" "$root/tests/power_up/cells.sv" "${files[@]}" > "$dir/build.log" 2>&1
}

# Build the lane counts side by side
# Elaboration is single-threaded, so the builds share the three jobs.
count=$(echo $lanes_list | wc -w)
per_build=$(( jobs / count ))
[ "$per_build" -ge 1 ] || per_build=1
declare -A build_pid
for lanes in $lanes_list; do
  if [ "$lanes" = "$default_lanes" ]; then
    echo "power-up-sim: building the bench at $lanes lanes"
  else
    echo "power-up-sim: building the bench at $lanes lanes from a copy of galena_ime.sv with LANES set to $lanes"
  fi
  rm -rf "$work/lanes$lanes/obj"
  build "$lanes" "$per_build" &
  build_pid[$lanes]=$!
done
for lanes in $lanes_list; do
  if ! wait "${build_pid[$lanes]}" || [ ! -x "$work/lanes$lanes/obj/bench" ]; then
    tail -20 "$work/lanes$lanes/build.log"
    fail "the bench did not build at $lanes lanes, see $work/lanes$lanes/build.log"
  fi
done

# Run one power-up state
# Seed N picks the reset lengths in the bench and the random start.
run_state() {
  local lanes=$1 mode=$2 seed=$3
  local log=$work/lanes$lanes/test_mode$mode.seed$seed.log
  (cd "$root" && timeout "$run_seconds" "$work/lanes$lanes/obj/bench" \
    +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +test=power_up +seed="$seed" +test_mode="$mode" +period_ns=0.941) > "$log" 2>&1
  echo "status $?" >> "$log"
}

# Judge a run from its log
verdict() {
  local log=$1
  local status
  status=$(sed -n 's/^status //p' "$log" | tail -n 1)
  if [ "$status" = 124 ]; then
    echo "time-out"
  elif grep -q '^BENCH FAIL' "$log"; then
    # Name the phase by its last note before the first error
    local phase
    phase=$(sed -n '/ERROR/q;/both resets asserted at power-up/s/.*/fail-power-up/p;/request pending/s/.*/fail-stopped-clock/p;/request withdrawn after clk edge/s/.*/fail-withdrawn/p;/no record allowed meanwhile/s/.*/fail-configured/p' "$log" | tail -n 1)
    echo "${phase:-fail-power-up}"
  elif [ "$status" = 0 ] && [ "$(grep -v '^- \|^status ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "pass"
  else
    echo "unparsed"
  fi
}

failures=0
for lanes in $lanes_list; do
  for mode in $modes; do
    echo "power-up-sim: $lanes lanes, test_mode $mode, $states power-up states"
    for ((seed = 1; seed <= states; seed++)); do
      run_state "$lanes" "$mode" "$seed" &
      if (( seed % jobs == 0 || seed == states )); then
        wait
      fi
    done

    # Report each state
    # The random start shows in rec_tdata before the first edge.
    declare -A starts=()
    power_up_failed=0
    stopped_clock_failed=0
    later_failed=0
    other=0
    for ((seed = 1; seed <= states; seed++)); do
      log=$work/lanes$lanes/test_mode$mode.seed$seed.log
      result=$(verdict "$log")
      lengths=$(sed -n 's/.*rst_n released after clk edge \([0-9]*\), ring_rst_n after ring_clk edge \([0-9]*\).*/rst_n low \1 clk, ring_rst_n \2 ring_clk edges/p' "$log" | head -n 1)
      start=$(sed -n 's/.*power-up outputs: rec_tdata \([0-9a-f]*\),.*/\1/p' "$log")
      [ -n "$start" ] && starts[$start]=1
      case "$result" in
        pass) echo "  state $seed ($lengths): pass" ;;
        fail-power-up) power_up_failed=$((power_up_failed + 1)) ;;
        fail-stopped-clock) stopped_clock_failed=$((stopped_clock_failed + 1)) ;;
        fail-withdrawn | fail-configured) later_failed=$((later_failed + 1)) ;;
        *) other=$((other + 1)) ;;
      esac
      if [ "$result" != pass ]; then
        echo "  state $seed ($lengths): $result, $(grep -m 1 'ERROR' "$log" | sed 's/^\[[^]]*\] ERROR //' || true)"
      fi
    done
    distinct=${#starts[@]}
    unset starts
    echo "power-up-sim: $lanes lanes, test_mode $mode: $((states - power_up_failed - stopped_clock_failed - later_failed - other)) of $states states passed, $power_up_failed failed after power-up, $stopped_clock_failed after the stopped-clock reset, $later_failed in the withdrawn-request trials or the configured case, $other timed out or unparsed, $distinct distinct rec_tdata values before the first edge"
    if [ "$distinct" -lt $((states / 2)) ]; then
      echo "power-up-sim: $lanes lanes, test_mode $mode: flops did not start at random values"
      other=$((other + 1))
    fi
    failures=$((failures + power_up_failed + stopped_clock_failed + later_failed + other))
  done
done

if [ "$failures" -gt 0 ]; then
  fail "$failures runs failed, logs in $work"
fi
echo "PASS power-up-sim: every run passed"
