# usage: POWER_DB=database.odb POWER_OUT=folder [POWER_SPEF=file.spef] openroad -no_init -no_splash -exit scripts/power_breakdown.tcl
# the folder holds workload.vcd, one_trp.vcd and idle.vcd from scripts/power_ratios.sh

set out $::env(POWER_OUT)
source scripts/power_setup.tcl
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
  set parasitics "spef [file tail $::env(POWER_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]
set groups {tree_free gate tree_gated sram_buffer register_free register_gated hold logic}
set runs {idle one_trp workload}

# the unit of a cell is its first hierarchy level, with the generate index dropped
proc unit_of_name {name} {
  set name [string map {\\ ""} $name]
  set slash [string first / $name]
  if {$slash < 0} {
    return ""
  }
  regsub {^g_[a-z]+\[[0-9]+\]\.} [string range $name 0 [expr {$slash - 1}]] {} unit
  return $unit
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clock networks, traced from the ports through buffers, inverters and gates
set queue {}
foreach port {clk_core clk_ring} {
  lappend queue [list [[$block findBTerm $port] getNet] free $port ""]
}
set clock_to_data 0
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net state clock gate_unit
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match clkbuf_sram_* $name]} {
      dict set group_of $name sram_buffer
      dict set unit_of $name "clock tree"
    } elseif {[string match ICG* $master]} {
      dict set group_of $name gate
      dict set unit_of $name [unit_of_name $name]
      lappend queue [list [output_net $inst] gated $clock [unit_of_name $name]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      dict set group_of $name tree_$state
      dict set unit_of $name [expr {$state eq "free" ? "clock tree" : $gate_unit}]
      lappend queue [list [output_net $inst] $state $clock $gate_unit]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
      dict set group_of $name register_$state
      dict set clock_of $name $clock
    } else {
      incr clock_to_data
    }
  }
}

# the remaining cells, with unnamed ones given the unit of their loads
set unclocked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set name [$inst getName]
  if {![dict exists $group_of $name]} {
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
      incr unclocked
      dict set group_of $name register_free
      dict set clock_of $name none
    } elseif {[string match hold* $name]} {
      dict set group_of $name hold
    } else {
      dict set group_of $name logic
    }
  }
  if {[dict exists $unit_of $name]} continue
  set unit [unit_of_name $name]
  set hop $inst
  if {[dict exists $clock_of $name]} {
    set hop ""
  }
  for {set depth 0} {$unit eq "" && $hop ne "" && $depth < 16} {incr depth} {
    set net [output_net $hop]
    if {$net eq "NULL"} break
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set next [$iterm getInst]
      set unit [unit_of_name [$next getName]]
      if {$unit ne ""} break
    }
    if {$next eq ""} break
    set hop $next
  }
  dict set unit_of $name [expr {$unit eq "" ? "top" : $unit}]
}
puts "power_breakdown: parasitics from the $parasitics"
puts "power_breakdown: $clock_to_data clock pins on non-clock inputs, $unclocked registers off both clock trees"

# register counts
set counts [dict create]
dict for {name clock} $clock_of {
  dict incr counts [list [dict get $unit_of $name] [dict get $group_of $name] $clock]
}
set file [open $out/registers.txt w]
puts $file [format "%-14s %-15s %-9s %7s" unit group clock count]
foreach key [lsort [dict keys $counts]] {
  puts $file [format "%-14s %-15s %-9s %7d" {*}$key [dict get $counts $key]]
}
close $file

# per-cell power of every run, summed by group and by unit
proc add {key value} {
  global sums
  if {[info exists sums($key)]} {
    set sums($key) [expr {$sums($key) + $value}]
  } else {
    set sums($key) $value
  }
}

proc power_of {key} {
  global sums
  return [expr {[info exists sums($key)] ? $sums($key) : 0.0}]
}

set scene [sta::cmd_scene]
foreach run $runs {
  read_vcd -scope souris_mrtt_tb/dut $out/$run.vcd
  set total 0.0
  set matched 0
  foreach cell [get_cells *] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists $group_of $name]} continue
    incr matched
    lassign [sta::instance_power $cell $scene] internal switching leakage power
    set group [dict get $group_of $name]
    set unit [dict get $unit_of $name]
    add group,$run,$group $power
    add unit,$run,$unit $power
    add both,$run,$unit/$group $power
    add kind,$run,$group/internal $internal
    add kind,$run,$group/switching $switching
    add kind,$run,$group/leakage $leakage
    set total [expr {$total + $power}]
  }
  dict set totals $run $total
  puts [format "power_breakdown: %s standard-cell power %.4f mW over %d of %d cells" $run [expr {1000 * $total}] \
    $matched [dict size $group_of]]
}

# tables in mW, with percent of full load
proc write_table {file title table keys} {
  global runs totals
  set full [dict get $totals workload]
  puts $file $title
  puts $file [format "%-28s %9s %9s %9s %7s %7s %7s" "" idle one_trp workload idle% one% full%]
  foreach key $keys {
    set row [format "%-28s" $key]
    foreach run $runs {
      append row [format " %9.4f" [expr {1000 * [power_of $table,$run,$key]}]]
    }
    foreach run $runs {
      append row [format " %7.2f" [expr {100 * [power_of $table,$run,$key] / $full}]]
    }
    puts $file $row
  }
  set row [format "%-28s" total]
  foreach run $runs {
    append row [format " %9.4f" [expr {1000 * [dict get $totals $run]}]]
  }
  foreach run $runs {
    append row [format " %7.2f" [expr {100 * [dict get $totals $run] / $full}]]
  }
  puts $file $row
  puts $file ""
}

proc keys_of {table} {
  global sums
  set keys {}
  foreach key [array names sums $table,workload,*] {
    lappend keys [lindex [split $key ,] 2]
  }
  return [lsort $keys]
}

set units [keys_of unit]
set kinds {}
foreach group $groups {
  lappend kinds $group/internal $group/switching $group/leakage
}

set file [open $out/power_breakdown.txt w]
puts $file "parasitics: $parasitics"
puts $file ""
write_table $file "by group, mW" group $groups
write_table $file "by unit, mW" unit $units
write_table $file "by group and kind, mW" kind $kinds
write_table $file "by unit and group, mW" both [keys_of both]
close $file

foreach group $groups {
  puts [format "power_breakdown: %-15s idle %.4f mW, one TRP %.4f mW, full load %.4f mW" $group \
    [expr {1000 * [power_of group,idle,$group]}] [expr {1000 * [power_of group,one_trp,$group]}] \
    [expr {1000 * [power_of group,workload,$group]}]]
}
