source flow/common.tcl
source flow/corners.tcl

load_corner_stage $build_dir/5_2_route.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set block [ord::get_db_block]
set eco_rounds 1

# Extraction runs on a copy in a session of its own (flow/extract.tcl). extract_parasitics rewrites the
# wires of the database it runs on, and a database saved after it streams with M2 segments missing,
# which the held-wire route would also take as the held wiring (run eco-22-1).
proc extract_corners {name} {
  global build_dir platform_dir
  write_db $build_dir/$name.extract.odb
  exec env EXTRACT_DB=$build_dir/$name.extract.odb EXTRACT_SPEF=$build_dir/$name.spef \
    EXTRACT_RULES=$platform_dir/rcx_patterns.rules \
    openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit -log $build_dir/$name.extract.log \
    flow/extract.tcl > /dev/null
  file delete $build_dir/$name.extract.odb
  read_spef -corner slow $build_dir/$name.spef
  read_spef -corner fast $build_dir/$name.spef
}

proc violation_counts {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [expr {[sta::worst_slack -corner slow -max] < 0}] [expr {[sta::worst_slack -corner fast -min] < 0}]]
}

proc placement_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [llength [$net getITerms]]
  }
  return [list $cells $nets]
}

# nets whose pins were added, removed, resized or moved since the snapshot
proc touched_nets {snapshot} {
  lassign $snapshot cells nets
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells [$inst getName]] && [dict get $cells [$inst getName]] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    if {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] != [llength [$net getITerms]]} {
      dict set touched [$net getName] $net
    }
  }
  return [dict values $touched]
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# an ECO route can stop with DRT-1231 on a pin without access; the route then runs again with that
# net's wires removed
proc route_eco {} {
  global build_dir
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    if {![catch {detailed_route -output_drc $build_dir/5_3_eco_drc.rpt -output_maze $build_dir/5_3_eco_maze.log \
        -drc_report_iter_step 4 -verbose 1} message]} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
      error $message
    }
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin
    set inst [[ord::get_db_block] findInst [string map {\\ ""} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst $inst_name]
    }
    set net [[$inst findITerm $pin] getNet]
    puts "eco: DRT-1231 on $pin_name, rerouting [$net getName]"
    destroy_wires [list $net]
  }
  utl::error FLW 80 "the ECO route stopped on pin access five times"
}

for {set round 1} {$round <= $eco_rounds + 1} {incr round} {
  extract_corners 5_3_eco_$round
  report_timing_figures
  lassign [violation_counts] slews capacitances setup hold
  puts "eco: round $round starts with $slews slew and $capacitances capacitance violations, setup [expr {$setup ? "failing" : "met"}], hold [expr {$hold ? "failing" : "met"}]"
  if {(!$slews && !$capacitances && !$setup && !$hold) || $round > $eco_rounds} break

  set snapshot [placement_snapshot]
  global_route -start_incremental

  # slew and capacitance with a margin against the next extraction, then hold and setup
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing -hold -hold_margin 8 -setup_margin 0
  repair_timing -setup -setup_margin 5 -repair_tns 100

  # only new and resized cells move
  set locked {}
  lassign $snapshot cells
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells [$inst getName]] && [dict get $cells [$inst getName]] eq $now} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize_in_regions
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Only the nets whose pins changed lose their wires. They are routed with every other wire held,
  # in rounds with the router's rule check, by the ECO tools in eco/ (route_rounds.sh).
  global_route -end_incremental -congestion_report_file $build_dir/5_3_eco_congestion.rpt
  set nets [touched_nets $snapshot]
  puts "eco: round $round changed [llength $nets] nets"
  destroy_wires $nets
  set eco_out $build_dir/5_3_eco_route
  file delete -force $eco_out
  file mkdir $eco_out
  set handle [open $eco_out/changed_nets.txt w]
  foreach net $nets {
    puts $handle [$net getName]
  }
  close $handle
  report_design_area
  write_db $eco_out/5_4_eco_place.odb
  write_def $eco_out/5_4_eco_place.def
  if {![catch {exec env ECO_OUT=$eco_out FLOW_THREADS=$::env(FLOW_THREADS) eco/route_rounds.sh >@ stdout 2>@ stderr}]} {
    file copy -force $eco_out/5_5_eco_route.odb $build_dir/5_3_eco.odb
    set routed 1
    break
  }

  # Where markers stay on the changed nets after three rounds, the router routes the whole design
  # again from the guides, since kept wires clash with the new ones (over a million markers).
  puts "eco: the changed nets kept markers against held wires after three rounds, every signal net is routed again"
  destroy_wires [lsearch -all -inline -not [lmap net [$block getNets] {expr {[$net isSpecial] ? "" : $net}}] {}]
  route_eco
  if {![design_is_routed]} {
    utl::error FLW 81 "the design has unrouted nets after the ECO"
  }
  save_stage 5_3_eco
  set routed 1
  break
}

# with nothing to repair the routed database goes on unchanged
if {![info exists routed]} {
  file copy -force $build_dir/5_2_route.odb $build_dir/5_3_eco.odb
  file mtime $build_dir/5_3_eco.odb [clock seconds]
}
