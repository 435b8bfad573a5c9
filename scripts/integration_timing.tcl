set side $::env(INTEGRATION_SIDE)
set views $::env(INTEGRATION_VIEWS)
set view $::env(INTEGRATION_VIEW)
set table_file $::env(INTEGRATION_TABLE)
if {[llength [info commands set_thread_count]]} {
  set_thread_count 1
}

# The SDC is read as a top level reads it. Names that match nothing, errors and any file that it
# sources are collected, and a sourced file is not read.
set unmatched {}
set sourced {}
proc read_view_sdc {file} {
  rename ::sta::sta_warn ::sta::sta_warn_view
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::unmatched $message
    }
    ::sta::sta_warn_view $id $message
  }
  rename ::source ::source_view
  proc ::source {args} {
    lappend ::sourced [lindex $args end]
  }
  set failed [catch {read_sdc $file} message]
  rename ::source {}
  rename ::source_view ::source
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_view ::sta::sta_warn
  if {$failed} {
    lappend ::unmatched "error: $message"
  }
}

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# worst value of each check at each port, kept under kind, port, clock and transition; the earliest
# for the early clock-to-output
proc keep {kind port clock rf value} {
  set key [list $kind $port $clock $rf]
  set early [expr {$kind eq "clock_to_output_min"}]
  if {![dict exists $::figures $key] || ($early ? $value < [dict get $::figures $key] : $value > [dict get $::figures $key])} {
    dict set ::figures $key $value
  }
}

# Setup and hold at an input count from the input's arrival at the port and from the clock edge at
# the clock port, as the Liberty arcs count them. Setup is the data delay less the clock delay plus
# the setup time, and hold is the clock delay less the data delay plus the hold time. Clock-to-output
# is the arrival at the output from the launching edge at time 0, latest and earliest.
proc measure_ports {} {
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
          foreach end [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
            if {[$end target_clk_edge] eq "NULL"} continue
            set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
            if {$kind eq "setup"} {
              set value [expr {$data - [$end target_clk_delay] + [$end margin]}]
            } else {
              set value [expr {[$end target_clk_delay] - $data + [$end margin]}]
            }
            keep $kind $name [get_name [$end target_clk]] $rf [ps $value]
          }
        }
      } elseif {$direction eq "output"} {
        foreach delay {max min} kind {clock_to_output clock_to_output_min} {
          foreach end [find_timing_paths -${rf}_to $port -path_delay $delay -group_path_count 100 -endpoint_path_count 100] {
            set clock [get_property $end startpoint_clock]
            if {$clock eq "" || $clock eq "NULL"} continue
            keep $kind $name [get_name $clock] $rf [ps [$end data_arrival_time]]
          }
        }
      }
    }
  }
}

# Every endpoint of the search, then those of the project's table that the search did not list: the
# endpoints of path delay exceptions inside the logic appear in one reader's list and not the other's.
proc pin_slacks {pin} {
  set figures {}
  foreach check {max min} {
    set slack [get_property $pin slack_$check]
    lappend figures [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.3f $slack] : "none"}]
  }
  return $figures
}

proc write_slacks {file reference} {
  sta::worst_slack_cmd max
  set table [open $file w]
  set written {}
  foreach pin [sta::endpoints] {
    set figures [pin_slacks $pin]
    if {$figures ne {none none}} {
      set name [get_full_name $pin]
      puts $table [join [concat [list $name] $figures] "\t"]
      dict set written $name 1
    }
  }
  set source [open $reference]
  foreach line [split [string trim [read $source]] "\n"] {
    set name [lindex [split $line "\t"] 0]
    if {[dict exists $written $name]} continue
    # the netlist is flat, so every divider but the last one is part of an instance's name
    set last [string last / $name]
    set pin [get_pins -quiet "[string map {/ \\/} [string range $name 0 [expr {$last - 1}]]][string range $name $last end]"]
    if {![llength $pin]} {
      puts $table [join [list $name none none] "\t"]
      continue
    }
    puts $table [join [concat [list $name] [pin_slacks $pin]] "\t"]
  }
  close $source
  close $table
}

set figures {}
set lines {}
set corner [lindex [split $view _] 1]
set sdc $views/souris_mrtt_$view.sdc
foreach lib $::env(INTEGRATION_LIBS) {
  read_liberty $lib
}

if {$side eq "flat"} {
  # the views' netlist and SPEF, flat, under the view's SDC
  read_verilog $views/souris_mrtt.v
  link_design souris_mrtt
  read_spef $views/souris_mrtt_nominal.spef
  read_view_sdc $sdc
  write_slacks $::env(INTEGRATION_SLACKS) $views/reference/slack_$view.tsv
  if {$::env(INTEGRATION_PORTS)} {
    measure_ports
  }

  # the worst slack of the paths through each port, for the integration notes
  foreach port [get_ports *] {
    lappend lines [concat [list port_slack [get_full_name $port]] [pin_slacks $port]]
  }
} else {
  # the block as the macro of a top level that passes every port through; OpenROAD places it by its abstract
  if {[llength [info commands ::ord::get_db]]} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    read_lef $views/souris_mrtt.lef
  }
  read_liberty -max $views/souris_mrtt_$::env(INTEGRATION_LIBERTY)_late.lib
  read_liberty -min $views/souris_mrtt_$::env(INTEGRATION_LIBERTY)_early.lib
  read_verilog $::env(INTEGRATION_TOP)
  link_design souris_mrtt_top
  read_view_sdc $sdc
  if {$::env(INTEGRATION_PORTS)} {
    measure_ports
  }
}

lappend lines [list sdc $view [expr {[llength $unmatched] + [llength $sourced]}]]
foreach message $unmatched {
  lappend lines [list unmatched $view $message]
}
foreach file $sourced {
  lappend lines [list sourced $view $file]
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
