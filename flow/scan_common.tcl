# clock root of a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# flops by clock root
proc scan_domains {} {
  set domains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {clk_core clk_ring}} {
      utl::error FLW 30 "[$inst getName] has no clock root ($root)"
    }
    dict lappend domains $root $inst
  }
  return $domains
}

# a synchronizer's two stages form one unit, so that no chain ends on the first stage
proc synchronizer_units {} {
  set modules [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} continue
    if {[regexp {^(.*)/[^/]+$} [$inst getName] -> prefix]} {
      dict lappend modules $prefix $inst
    }
  }
  set second_stages [dict create]
  set units [dict create]
  dict for {prefix flops} $modules {
    set first [lsearch -all -inline -regexp [lmap flop $flops {$flop getName}] {/meta(\$|_reg|$)}]
    if {![llength $first]} continue
    if {[llength $flops] != 2 || [llength $first] != 1} {
      utl::error FLW 31 "synchronizer $prefix holds [llength $flops] flops"
    }
    lassign $flops stage_a stage_b
    if {[$stage_a getName] ne [lindex $first 0]} {
      lassign [list $stage_b $stage_a] stage_a stage_b
    }
    if {[clock_root [$stage_a findITerm CLK]] ne [clock_root [$stage_b findITerm CLK]]} {
      utl::error FLW 37 "synchronizer $prefix spans two clocks"
    }
    dict set second_stages [$stage_b getName] $stage_a
    dict set units [$stage_a getName] [list $stage_a $stage_b]
  }
  return [list $units $second_stages]
}

# chain counts per domain in proportion to the flop counts, at least one each
proc chain_counts {domains chain_count} {
  set core_flops [llength [dict get $domains clk_core]]
  set ring_flops [llength [dict get $domains clk_ring]]
  set ring_chains [expr {max(1, round($chain_count * double($ring_flops) / ($core_flops + $ring_flops)))}]
  return [list [expr {$chain_count - $ring_chains}] $ring_chains]
}

proc cut_chains {ordered count} {
  set total 0
  foreach members $ordered {
    incr total [llength $members]
  }
  set chains {}
  set chain {}
  set done 0
  set index 1
  foreach members $ordered {
    lappend chain {*}$members
    incr done [llength $members]
    if {$done >= $index * double($total) / $count && $index < $count} {
      lappend chains $chain
      set chain {}
      incr index
    }
  }
  lappend chains $chain
  return $chains
}
