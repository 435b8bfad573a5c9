source flow/common.tcl

# one mode at one corner a session: with several corners loaded, every model takes the slow clock-to-output
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_OUT)
set name souris_mrtt_${mode}_$corner
read_db $build_dir/6_final.odb
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_spef $build_dir/6_final.spef

# The model is measured without the SDC's driving cells and output loads, which the top level gives
# itself. The timer counts an input's driving cell into every arc from that input, the clock ports
# included, and a model timed at the SDC's output load adds the top level's load to it a second time.
# VIEW_DRIVING_CELL=1 keeps the driving cells, for the integration check's fault only.
set left_out {set_load}
if {!([info exists ::env(VIEW_DRIVING_CELL)] && $::env(VIEW_DRIVING_CELL))} {
  lappend left_out set_driving_cell
}
foreach command $left_out {
  set skipped($command) 0
  rename $command sdc_$command
  proc $command {args} "incr ::skipped($command)"
}
set sdc_file $views_dir/$name.sdc
read_constraints
foreach command $left_out {
  rename $command {}
  rename sdc_$command $command
  if {!$skipped($command)} {
    utl::error FLW 76 "no $command found in $sdc_file"
  }
  puts "timing model: $skipped($command) $command commands left out"
}

# The timer's model sets the derates aside, so it serves only for the ports, their capacitance and the
# arcs that exist; the delays and checks of the view are measured below with the derates in force.
file mkdir $views_dir/log
write_timing_model -library_name $name $views_dir/log/${name}_nominal.lib
puts "timing model: $views_dir/log/${name}_nominal.lib"

set clock_names {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_names [get_full_name $source]
  }
}
set clock_ports [get_ports $clock_names]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_names} {
    lappend data_inputs $port
  }
}

proc ps {seconds} {
  return [format %.4f [expr {$seconds * 1e12}]]
}

# Setup at an input is the latest data delay less the earliest clock delay plus the setup time, and hold
# the latest clock delay less the earliest data delay plus the hold time, both from ideal edges at the
# ports, the worst over every register that the input reaches. Clock-to-output is the arrival at the
# output from the launching clock edge, latest and earliest.
proc measure_inputs {table clock_slew data_slew} {
  foreach port $::data_inputs {
    set port_name [get_full_name $port]
    foreach rf {rise fall} {
      foreach delay {max min} kind {setup hold} {
        set worst {}
        foreach end [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
          set edge [$end target_clk_edge]
          if {$edge eq "NULL"} continue
          set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          if {$kind eq "setup"} {
            set value [expr {$data - [$end target_clk_delay] + [$end margin]}]
          } else {
            set value [expr {[$end target_clk_delay] - $data + [$end margin]}]
          }
          set key [list [get_name [$end target_clk]] [string map {^ rise v fall} [$edge transition]]]
          if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
            dict set worst $key $value
          }
        }
        dict for {key value} $worst {
          puts $table [join [list $kind $port_name {*}$key $rf $clock_slew $data_slew [ps $value]] "\t"]
        }
      }
    }
  }
}

proc measure_outputs {table clock_slew load} {
  sta::worst_slack_cmd max
  foreach port [all_outputs] {
    set port_name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach rf {rise fall} {
      foreach side {max min} {
        set found {}
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set value [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
          set key [list $clock $edge]
          if {![dict exists $found $key] || [tcl::mathfunc::$side $value [dict get $found $key]] == $value} {
            dict set found $key $value
          }
        }
        $paths finish
        set slew [get_property $port slew_${side}_$rf]
        dict for {key value} $found {
          puts $table [join [list delay_$side $port_name {*}$key $rf $clock_slew $load [ps $value] [format %.4f $slew]] "\t"]
        }
      }
    }
  }
}

# the spread of each clock's arrival over its registers, earliest and latest, for the top level's tree
proc measure_clock_tree {table} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach rf {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          if {$edge ne $rf} continue
          set value [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
          set key [list $clock $rf $side]
          if {![dict exists $found $key] || [tcl::mathfunc::$side $value [dict get $found $key]] == $value} {
            dict set found $key $value
          }
        }
        $paths finish
      }
    }
  }
  dict for {key value} $found {
    lassign $key clock rf side
    set port_name [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    puts $table [join [list tree_$side $port_name $clock $rf [ps $value]] "\t"]
  }
}

# the grid of the view's tables, in ps and fF: slews at the clock and data ports, loads at the outputs
set slews $::env(VIEW_SLEWS)
set loads $::env(VIEW_LOADS)
set table [open $views_dir/log/${name}_arcs.tsv w]
puts $table [join [list grid slews {*}$slews] "\t"]
puts $table [join [list grid loads {*}$loads] "\t"]
set_input_transition 0 $clock_ports
measure_clock_tree $table
foreach clock_slew $slews {
  set_input_transition $clock_slew $clock_ports
  foreach data_slew $slews {
    set_input_transition $data_slew $data_inputs
    measure_inputs $table $clock_slew $data_slew
  }
  foreach load $loads {
    set_load $load [all_outputs]
    measure_outputs $table $clock_slew $load
  }
}
close $table
puts "timing model: $views_dir/log/${name}_arcs.tsv"
