#!/usr/bin/env bash
# usage: scripts/power_ratios.sh NETLIST.v DATABASE.odb
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "power_ratios: $*"
  echo "POWER RATIOS FAIL"
  exit 1
}

[ $# -eq 2 ] || fail "usage: scripts/power_ratios.sh NETLIST.v DATABASE.odb"
netlist=$1
database=$2
[ -f "$netlist" ] || fail "netlist $netlist is missing"
[ -f "$database" ] || fail "database $database is missing"
out=${POWER_OUT:-build/checks/power}
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# netlist simulation with the kit's models, rebuilt only when its sources change
python3 scripts/sim_netlist.py "$netlist" "$out/sim_netlist.v"
sources=(rtl/mrtt_pkg.sv "$out/sim_netlist.v" models/*.sv "$cells"/asap7sc7p5t_*.v "$cells/empty.v"
  tb/souris_mrtt_tb.sv tb/power_window.sv)
digest=$(cat "${sources[@]}" | sha256sum | cut -d' ' -f1)
if [ ! -x "$out/obj/simv" ] || [ "$(cat "$out/obj/digest" 2>/dev/null)" != "$digest" ]; then
  rm -rf "$out/obj"
  # Built at -O0, because the testbench's main process is one function that gcc did not finish
  # optimizing in over an hour.
  verilator --binary --timing --trace --trace-depth 2 -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1 OPT_SLOW=-O0" \
    --top-module souris_mrtt_tb -Mdir "$out/obj" -o simv "${sources[@]}" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; fail "netlist simulation does not build"; }
  echo "$digest" > "$out/obj/digest"
fi

# one window per run: full load, one TRP, idle
declare -A windows=([workload]=2048 [one_trp]=2048 [idle]=1536)
for run in workload one_trp idle; do
  "$out/obj/simv" +test=$run +activity_trace="$out/$run.vcd" +window_cycles=${windows[$run]} > "$out/$run.log" 2>&1 || true
  if grep -q "BENCH FAIL" "$out/$run.log"; then
    grep "BENCH FAIL" "$out/$run.log"
    fail "$run run fails on the netlist before its window ends"
  fi
  line=$(grep "^ACTIVITY WINDOW" "$out/$run.log") || fail "$run run ended without its activity window"
  python3 scripts/vcd_codes.py "$out/$run.vcd" || fail "the $run trace's codes cannot be renamed"
  echo "power_ratios: $line"
  case "$line" in
    *" 0 beats taken") ;;
    *) fail "the $run window is not clear of the RE stream" ;;
  esac
done

POWER_DB=$database POWER_OUT=$out openroad -no_init -no_splash -exit scripts/power_ratios.tcl 2>&1 | tee "$out/power.log" \
  | grep -E "^(FIGURE|power_ratios|POWER RATIOS)"
grep -q "^POWER RATIOS PASS" "$out/power.log"
