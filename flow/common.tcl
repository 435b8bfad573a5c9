set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_BUILD)
set sdc_file constraints/souris_mrtt_func.sdc
set macro_names {fakeram_256x64 fakeram7_256x32 fakeram7_128x64}
set vt_tags {L R SL}
set_thread_count $::env(FLOW_THREADS)

# signal routing stays on M1 to M7, M8 and M9 carry only the power mesh
set signal_layers {M2 M7}
set clock_layers {M4 M7}

proc read_physical_libraries {} {
  global platform_dir macro_names vt_tags
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macro_names {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# slow corner only: setup is what placement can act on
proc read_timing_libraries {} {
  global platform_dir macro_names
  set lib_dir $platform_dir/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  foreach macro $macro_names {
    read_liberty $lib_dir/$macro.lib
  }
}

# a query in the SDC that finds nothing stops the flow
proc read_constraints {} {
  global sdc_file
  rename ::sta::sta_warn ::sta::sta_warn_flow
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      ::sta::sta_warn_flow $id $message
      error "constraint matches nothing: $message"
    }
    ::sta::sta_warn_flow $id $message
  }
  set failed [catch {read_sdc $sdc_file} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_flow ::sta::sta_warn
  if {$failed} {
    utl::error FLW 1 "reading $sdc_file: $message"
  }
}

# unconstrained endpoints, unclocked registers, ports without delays and loops stop the flow
proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    utl::error FLW 2 "check_setup found unconstrained paths"
  }

  # scan_in has a budget in shift mode only, so it alone may lack an input delay here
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
    utl::error FLW 3 "inputs without an input delay: $missing"
  }
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set missing 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      if {[$iterm getNet] eq "NULL"} {
        incr missing
        if {$missing <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$missing > 0} {
    utl::error FLW 3 "$missing supply pins are unconnected"
  }
}

proc load_stage {odb} {
  global platform_dir
  read_db $odb
  read_timing_libraries
  read_constraints
  source $platform_dir/setRC.tcl
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}
