#!/usr/bin/env bash
# usage: scripts/scan_shift.sh NETLIST.v
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "scan_shift: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

[ $# -eq 1 ] || fail "usage: scripts/scan_shift.sh NETLIST.v"
netlist=$1
[ -f "$netlist" ] || fail "netlist $netlist is missing"
out=${SCAN_OUT:-build/checks/scan}
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
chains=20

# chains as the netlist connects them
if ! python3 scripts/scan_chains.py "$netlist" $chains > "$out/chains.args" 2> "$out/chains.log"; then
  cat "$out/chains.log"
  fail "the chains do not trace from scan_in to scan_out"
fi
grep FIGURE "$out/chains.log"

# shift with scan_en and test_mode at 1, both clocks at 10 ns
python3 scripts/sim_netlist.py "$netlist" "$out/sim_netlist.v"
iverilog -g2012 -o "$out/shift.vvp" -s scan_shift_tb "$out/sim_netlist.v" models/*.sv "$cells"/asap7sc7p5t_*.v \
  "$cells/empty.v" tb/scan_shift_tb.sv > "$out/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$out/compile.log" | head -20; fail "the shift bench does not build"; }
vvp -n "$out/shift.vvp" $(cat "$out/chains.args") > "$out/run.log" 2>&1 || true
grep -E "^chain .* [1-9][0-9]* wrong|SCAN SHIFT FAIL" "$out/run.log" || true
shifted=$(grep -c "^chain .* 0 wrong" "$out/run.log" || true)
echo "FIGURE scan_chains_shifted $shifted"
grep -q "^SCAN SHIFT PASS" "$out/run.log" || fail "see $out/run.log"
echo "SCAN SHIFT PASS"
