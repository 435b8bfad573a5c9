source flow/common.tcl

load_stage $build_dir/2_1_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The macros' signal pins on M4 are reached only from the M5 tracks at their pin edge, and a VSS
# strap over the first RE bank's pin edge left its pins without access. The M5 strap offset is the
# one that keeps every macro's pin edge furthest from a strap pair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5_pitch 5.4
set m5_pair [expr {0.12 + 0.072 + 0.12}]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pin_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set west [expr {abs([$pin xMin] - [$box xMin]) < abs([$pin xMax] - [$box xMax])}]
    lappend pin_edges [expr {([expr {$west ? [$box xMin] : [$box xMax]}]) / double($dbu) - $core_x0}]
    break
  }
}
set m5_offset 0.0
set m5_margin -1.0
for {set step 0} {$step < 450} {incr step} {
  set offset [expr {$step * 0.012}]
  set margin $m5_pitch
  foreach edge $pin_edges {
    set phase [expr {fmod($edge - $offset + 100 * $m5_pitch, $m5_pitch)}]
    set distance [expr {$phase <= $m5_pair ? 0.0 : min($phase - $m5_pair, $m5_pitch - $phase)}]
    set margin [expr {min($margin, $distance)}]
  }
  if {$margin > $m5_margin} {
    set m5_offset $offset
    set m5_margin $margin
  }
}
if {$m5_margin < 0.3} {
  utl::error FLW 21 "no M5 strap offset keeps the macro pin edges 0.3 um clear"
}
puts [format "pdn: M5 straps at offset %.3f um, %.3f um clear of %d macro pin edges" $m5_offset $m5_margin [llength $pin_edges]]

# standard cell rails up to the M9 supply pins; pdngen keeps M7 straps and via stacks out of the M7 bands
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.44 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 16.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 16.2 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins on M4 joined by the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} \
  -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# the platform gives M8 and M9 no resistance, which stops the grid checks
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_pdn
