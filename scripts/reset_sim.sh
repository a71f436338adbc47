#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail

fail() {
  echo "FAIL reset-sim: $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: scripts/reset_sim.sh NETLIST WORK_DIR"
netlist=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)

# Check the tools and inputs
for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_models=(
  "$models"/asap7sc7p5t_AO_RVT_TT_201020.v
  "$models"/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  "$models"/asap7sc7p5t_OA_RVT_TT_201020.v
  "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v
  "$models"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  "$models"/empty.v
)
for file in "$netlist" "${cell_models[@]}" "$root/tests/reset/reset_tb.sv" "$root/tests/reset/fakeram.sv"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$work"
rm -f "$work/netlist.v" "$work/reset_tb.vvp" "$work/compile.log" "$work/reset_sim.log"

# Map LVT and SLVT cells onto the RVT models
# The kit ships Verilog models for RVT only. A cell's function does not depend
# on its threshold, so the copy names every cell by its RVT twin.
echo "reset-sim: netlist $netlist"
sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v"
grep -q '^module galena_ime\b' "$work/netlist.v" || fail "$netlist has no module galena_ime"

# Compile
# Icarus leaves out the conditional path delays of some sequential models
# with a "sorry" message. Every delay is zero here, so those lines are dropped.
echo "reset-sim: compiling with the platform cell models and tests/reset/fakeram.sv"
if ! iverilog -g2012 -s reset_tb -o "$work/reset_tb.vvp" \
    "$root/tests/reset/reset_tb.sv" "$root/tests/reset/fakeram.sv" "$work/netlist.v" "${cell_models[@]}" \
    > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | head -20
  fail "iverilog could not compile the netlist, see $work/compile.log"
fi
grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | head -20 || true

# Simulate
status=0
timeout 600 vvp -n "$work/reset_tb.vvp" > "$work/reset_sim.log" 2>&1 || status=$?
cat "$work/reset_sim.log"
[ "$status" -ne 124 ] || fail "the simulation timed out after 600 s"
[ "$status" -eq 0 ] || fail "vvp stopped with status $status"

# Take the verdict from the last line
verdict=$(tail -n 1 "$work/reset_sim.log")
case "$verdict" in
  "PASS reset-sim: "*) exit 0 ;;
  "FAIL reset-sim: "*) exit 1 ;;
  *) fail "the simulation ended without a verdict" ;;
esac
