# slow and fast corners from the platform's lists, which carry the macros' typical views in both
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

# a database after the tree: clocks propagated and port budgets against the built tree
proc load_corner_stage {odb} {
  global platform_dir
  read_db $odb
  read_corner_libraries
  set ::clock_tree_built 1
  read_stitched_constraints
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Legalization runs without padding: with the placement regions, any padding (global, or per cell
# outside the regions) crashes the legalizer in its padding check (signal 11 in
# PlacementDRC::checkPadding under placeGroups), so the spacing stays that of global placement,
# which pads each cell by one site on either side.
# Clock and repair buffers join no group, and the legalizer keeps every other cell out of the regions,
# so a buffer placed deep inside a correlator strip or a feeder channel finds no legal row within
# reach (DPL-0036). Before legalizing, every ungrouped movable cell inside a region joins that
# region's group. Buffers that repair drops over the banks move north into the write-bus lane above
# the bank row, up to a bank's height (155 rows) away, past the legalizer's default reach of 100 rows.
proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach entry $boxes {
      lassign $entry group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "legalize: $joined cells inside the regions join their groups"
}

proc legalize_in_regions {} {
  join_regions
  set_placement_padding -global -left 0 -right 0
  detailed_placement -max_displacement {500 170}
}

# after stitching, each scan_in drives its chain and takes its functional budget from a second SDC
set scan_sdc_file constraints/souris_mrtt_func_scan.sdc

proc read_scan_constraints {} {
  global sdc_file scan_sdc_file
  set main_file $sdc_file
  set sdc_file $scan_sdc_file
  read_constraints
  set sdc_file $main_file
}

proc read_stitched_constraints {} {
  read_constraints
  read_scan_constraints
}

# as check_constraints, with no port exempt from an input delay
proc check_stitched_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    utl::error FLW 40 "check_setup found unconstrained paths"
  }
  sta::redirect_string_begin
  check_setup -verbose -no_input_delay
  set report [sta::redirect_string_end]
  set missing {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {[llength [get_ports -quiet $name]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    utl::error FLW 41 "inputs without an input delay: $missing"
  }
}

proc report_timing_figures {} {
  foreach corner {slow fast} {
    puts [format "timing %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# mean arrival, spread and port registers' distance from the mean for each clock and corner,
# and the worst clock-pin slew over both corners
proc report_clock_tree_figures {} {
  set inputs [get_ports {re_tdata[*] re_tvalid re_tlast re_tuser[*] tev_data[*] tev_valid rpt_ready ring_in_*}]
  set outputs [get_ports {re_tready tev_ready rpt_data[*] rpt_valid ring_out_*}]
  set port_cells {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    lappend port_cells [get_full_name [get_cells -of_objects $pin]]
  }
  set port_cells [lsort -unique $port_cells]

  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $all {
    set period [get_property [get_clocks $clock] period]
    foreach corner {slow fast} {
      set times {}
      set port_times {}
      dict for {pin corners} $pins {
        if {![dict exists $corners $corner]} continue
        set time [expr {1e12 * [dict get $corners $corner]}]
        lappend times $time
        if {[get_full_name [$pin instance]] in $port_cells} {
          lappend port_times $time
        }
      }
      if {![llength $times]} continue
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set port_off 0.0
      foreach time $port_times {
        set port_off [expr {max($port_off, abs($time - $mean))}]
      }
      puts [format "clock %s %s: %d sinks, mean %.1f ps, min %.1f, max %.1f; %d port registers within %.1f ps of the mean (limit %.1f)" \
        $clock $corner [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [llength $port_times] $port_off [expr {0.05 * $period}]]
    }
  }

  set worst 0.0
  set over 0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 60.0} {
      incr over
    }
  }
  puts [format "clock pins: worst slew %.1f ps over both corners, %d above 60 ps" $worst $over]
}
