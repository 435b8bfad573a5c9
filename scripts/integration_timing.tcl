set side $::env(INTEGRATION_SIDE)
set views $::env(INTEGRATION_VIEWS)
set table_file $::env(INTEGRATION_TABLE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count 1

# The timing models are written without the SDC's driving cells, so each session reads the SDC
# without them and every port sees an ideal edge. Names that match nothing are collected.
set unmatched {}
proc read_view_sdc {file} {
  rename ::sta::sta_warn ::sta::sta_warn_view
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::unmatched $message
    }
    ::sta::sta_warn_view $id $message
  }
  rename set_driving_cell view_set_driving_cell
  proc set_driving_cell {args} {}
  set failed [catch {read_sdc $file} message]
  rename set_driving_cell {}
  rename view_set_driving_cell set_driving_cell
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_view ::sta::sta_warn
  if {$failed} {
    lappend ::unmatched "error: $message"
  }
}

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# worst value of each check at each port, kept under kind, port, clock and transition
proc keep {kind port clock rf value} {
  set key [list $kind $port $clock $rf]
  if {![dict exists $::figures $key] || $value > [dict get $::figures $key]} {
    dict set ::figures $key $value
  }
}

# Setup and hold at an input count from an ideal edge at the port and from the clock edge at the
# clock port, as write_timing_model counts them. Setup is the data delay less the clock delay plus the
# setup time, and hold is the clock delay less the data delay plus the hold time. Clock-to-output is
# the arrival at the output from the launching edge at time 0.
proc measure_ports {suffix} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    foreach rf {rise fall} {
      if {$direction eq "input"} {
        foreach delay {max min} kind {setup hold} {
          foreach end [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 10000 -endpoint_path_count 1] {
            if {[$end target_clk_edge] eq "NULL"} continue
            set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
            if {$kind eq "setup"} {
              set value [expr {$data - [$end target_clk_delay] + [$end margin]}]
            } else {
              set value [expr {[$end target_clk_delay] - $data + [$end margin]}]
            }
            keep $kind$suffix $name [get_name [$end target_clk]] $rf [ps $value]
          }
        }
      } elseif {$direction eq "output"} {
        foreach end [find_timing_paths -${rf}_to $port -path_delay max -group_path_count 100 -endpoint_path_count 100] {
          set clock [get_property $end startpoint_clock]
          if {$clock eq "" || $clock eq "NULL"} continue
          keep clock_to_output$suffix $name [get_name $clock] $rf [ps [$end data_arrival_time]]
        }
      }
    }
  }
}

set figures {}
set lines {}

if {$side eq "flat"} {
  # the routed database at one corner, with the SPEF and functional SDC views
  set corner $::env(INTEGRATION_CORNER)
  read_db $::env(INTEGRATION_DB)
  foreach lib $::env(INTEGRATION_LIBS) {
    read_liberty $lib
  }
  read_spef $views/souris_mrtt_$corner.spef
  read_view_sdc $views/souris_mrtt_func.sdc

  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lappend lines [list die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

  # write_timing_model sets the derates aside, so the Liberty is compared with flat timing without
  # them. The figures with them give the margin that a top level must add.
  measure_ports _ocv
  unset_timing_derate
  measure_ports ""
} elseif {$side eq "top"} {
  # the block as the macro of a top level that passes every port through
  set corner $::env(INTEGRATION_CORNER)
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $views/souris_mrtt.lef
  foreach lib $::env(INTEGRATION_LIBS) {
    read_liberty $lib
  }
  read_liberty $views/souris_mrtt_$corner.lib
  read_verilog $::env(INTEGRATION_TOP)
  link_design souris_mrtt_top
  read_view_sdc $views/souris_mrtt_func.sdc
  unset_timing_derate
  set_propagated_clock [all_clocks]
  measure_ports ""
} else {
  # the shift-mode SDC on the routed database, for its names only
  read_db $::env(INTEGRATION_DB)
  foreach lib $::env(INTEGRATION_LIBS) {
    read_liberty $lib
  }
  read_view_sdc $views/souris_mrtt_shift.sdc
}

set sdc_name [expr {$side eq "sdc" ? "shift" : "func"}]
lappend lines [list sdc $sdc_name [llength $unmatched]]
foreach message $unmatched {
  lappend lines [list unmatched $sdc_name $message]
}
dict for {key value} $figures {
  lappend lines [concat $key $value]
}
set file [open $table_file w]
foreach line $lines {
  puts $file [join $line "\t"]
}
close $file
puts "integration: [dict size $figures] figures and [llength $unmatched] unmatched names in $table_file"
