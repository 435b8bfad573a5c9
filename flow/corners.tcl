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
  read_constraints
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc pad_outside_channels {} {
  set block [ord::get_db_block]
  set_placement_padding -global -left 1 -right 1
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        dpl::set_padding_inst $inst 0 0
      }
    }
  }
}

# legalization with padding outside the channels only, which are filled close to their capacity;
# where cells were left deep over a channel's own banks the placer cannot reach a free row outside
# the fence, so those join the channel's group and legalization runs again
proc legalize_in_regions {} {
  pad_outside_channels
  if {![catch {detailed_placement} message]} {
    return
  }
  utl::warn FLW 42 "legalization failed ($message), cells over the banks join their channels"

  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [$inst getBBox]
        if {[$macro yMin] >= [$box yMax] || [$macro yMax] <= [$box yMin]} continue
        if {[$macro xMax] < [$box xMin] - 1500 || [$macro xMin] > [$box xMax] + 1500} continue
        set x0 [expr {min([$macro xMin], [$box xMin])}]
        set x1 [expr {max([$macro xMax], [$box xMax])}]
        lappend boxes [list $group $x0 [$macro yMin] $x1 [$macro yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach entry $boxes {
      lassign $entry group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        break
      }
    }
  }
  pad_outside_channels
  detailed_placement
}

# as check_constraints, except that the first SI of each chain is left unconstrained in functional
# mode, because scan_in has no functional input delay
proc check_stitched_constraints {} {
  sta::redirect_string_begin
  set clean [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]
  set report [sta::redirect_string_end]
  set scan_inputs 0
  set other {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} continue
    if {[string match */SI $name]} {
      incr scan_inputs
    } else {
      lappend other $name
    }
  }
  if {!$clean && ([llength $other] || $scan_inputs > 20)} {
    puts $report
    utl::error FLW 40 "check_setup found unconstrained paths"
  }
  if {$scan_inputs} {
    puts "constraints: $scan_inputs chain inputs from scan_in are unconstrained in functional mode"
  }

  sta::redirect_string_begin
  check_setup -verbose -no_input_delay
  set report [sta::redirect_string_end]
  set missing {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {[llength [get_ports -quiet $name]] && ![string match scan_in* $name]} {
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
