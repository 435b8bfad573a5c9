source flow/common.tcl
source flow/corners.tcl
source flow/scan_common.tcl

load_stage $build_dir/3_4_spares.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 20
set stripe_height 3.24

set domains [scan_domains]
lassign [synchronizer_units] units second_stages
puts "scan: [dict size $units] synchronizers kept in order"

lassign [chain_counts $domains $chain_count] core_chains ring_chains
set core_flops [llength [dict get $domains clk_core]]
set ring_flops [llength [dict get $domains clk_ring]]

# serpentine order over horizontal stripes, then cut into chains of equal length
proc order_units {flops} {
  global units second_stages stripe_height dbu
  set keyed {}
  foreach inst $flops {
    if {[dict exists $second_stages [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set stripe [expr {int($y / ($stripe_height * $dbu))}]
    set key [expr {$stripe % 2 ? -$x : $x}]
    if {[dict exists $units [$inst getName]]} {
      set members [dict get $units [$inst getName]]
    } else {
      set members [list $inst]
    }
    lappend keyed [list $stripe $key $members]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $entry 2}]
}

set chains {}
foreach chain [cut_chains [order_units [dict get $domains clk_core]] $core_chains] {
  lappend chains [list clk_core $chain]
}
foreach chain [cut_chains [order_units [dict get $domains clk_ring]] $ring_chains] {
  lappend chains [list clk_ring $chain]
}
if {[llength $chains] != $chain_count} {
  utl::error FLW 32 "[llength $chains] chains for $chain_count scan ports"
}

proc output_net {flop} {
  global block
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# stitching: scan_in into the first SI, each QN into the next SI, the last QN into the scan_out gate
set report [open $build_dir/3_5_scan_chains.txt w]
puts $report [format "%-6s %-9s %6s %7s  %s" chain domain flops parity "first / last flop"]
set chain_index 0
foreach entry $chains {
  lassign $entry domain flops
  set scan_in [$block findNet "scan_in\[$chain_index\]"]
  set scan_out [$block findNet "scan_out\[$chain_index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 33 "scan port pair $chain_index is missing"
  }
  set gate ""
  foreach iterm [$scan_in getITerms] {
    set inst [$iterm getInst]
    set out [$inst findITerm Y]
    if {$out ne "NULL" && [$out getNet] eq $scan_out} {
      set gate $iterm
    }
  }
  if {$gate eq ""} {
    utl::error FLW 34 "no gate between scan_in\[$chain_index\] and scan_out\[$chain_index\]"
  }

  set previous $scan_in
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $flop]
  }
  $gate disconnect
  $gate connect $previous

  set last [lindex $flops end]
  if {[regexp {/meta(\$|_reg|$)} [$last getName]]} {
    utl::error FLW 35 "chain $chain_index ends on synchronizer stage [$last getName]"
  }
  puts $report [format "%-6d %-9s %6d %7s  %s / %s" $chain_index $domain [llength $flops] \
    [expr {[llength $flops] % 2 ? "odd" : "even"}] [[lindex $flops 0] getName] [$last getName]]
  incr chain_index
}
close $report

# every flop is on exactly one chain and no SI is left on its own output
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    utl::error FLW 36 "[$inst getName] is left off the chains"
  }
}
puts "scan: $core_chains chains on clk_core ($core_flops flops), $ring_chains on clk_ring ($ring_flops flops)"

read_scan_constraints

# port buffers, electrical repair and legal placement
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
estimate_parasitics -placement

# scan_en and test_mode are constant in both modes, so repair skips them unless released for it
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
buffer_ports
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
set_case_analysis 0 $test_controls

legalize_in_regions
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_stitched_constraints
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

save_stage 3_5_stitch
