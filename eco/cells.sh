#!/usr/bin/env bash
# flops and cells of the two modules that the ECO changes, released against patched, each synthesized alone
set -euo pipefail
cd "$(dirname "$0")/.."

released=rtl
patched=build/eco/rtl
out=build/eco/cells
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
test -f "$patched/mrtt_result.sv" || { echo "ECO CELLS FAIL: $patched is missing, run make eco-copy first"; exit 1; }
mkdir -p "$out"

# the combinational libraries are compressed, and ABC reads plain files only
for group in SIMPLE AO OA INVBUF; do
  zcat "$lib"/asap7sc7p5t_${group}_RVT_TT_nldm_*.lib.gz > "$out/$group.lib"
done
sequential=$(ls "$lib"/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib)

# The gate count keeps the RTL's structure (no ABC) and turns every enable and synchronous reset into gates,
# as the kit's flops have neither, so it moves only where the logic does. The ASAP7 count is mapped by ABC,
# which restructures each run and moves by tens of cells without any change in the logic.
printf '%-14s %-9s %6s %6s %6s\n' module rtl flops gates asap7
for module in mrtt_result mrtt_ring_cdc; do
  for version in released patched; do
    folder=$released
    [ "$version" = patched ] && folder=$patched
    stat=$out/$version-$module
    read="read_liberty -lib $sequential; read_slang --top $module rtl/mrtt_pkg.sv rtl/mrtt_clock_gate.sv rtl/mrtt_sync.sv $folder/$module.sv"
    yosys -q -l "$stat.generic.log" -p "$read
      synth -flatten -noabc -top $module
      dfflegalize -cell \$_DFF_P_ x
      opt_clean
      tee -q -o $stat.generic stat"
    yosys -q -l "$stat.asap7.log" -p "$read
      synth -flatten -top $module
      dfflibmap -liberty $sequential -dont_use SDF* -dont_use ICG*
      abc -liberty $out/SIMPLE.lib -liberty $out/AO.lib -liberty $out/OA.lib -liberty $out/INVBUF.lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
      opt_clean
      tee -q -o $stat.asap7 stat"
    flops=$(grep -E '^ +[0-9]+ +\$_DFF_P_$' "$stat.generic" | awk '{print $1}')
    gates=$(grep -E '^ +[0-9]+ +cells$' "$stat.generic" | awk '{print $1}')
    cells=$(grep -E '^ +[0-9]+ +cells$' "$stat.asap7" | awk '{print $1}')
    printf '%-14s %-9s %6s %6s %6s\n' "$module" "$version" "$flops" "$((gates - flops))" "$cells"
  done
done
