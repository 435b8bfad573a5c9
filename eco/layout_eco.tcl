# Functional ECO, first stage: the plan from eco/cone.py applied to the released routed database.
# New cells are placed with every start cell locked; the nets whose pins changed lose their wires, and
# every other wire stays. Inputs from the environment: ECO_START (released database), ECO_PLAN (plan),
# ECO_OUT (folder of this stage's database, DEF and lists).
source flow/common.tcl
source flow/corners.tcl

set start $::env(ECO_START)
set plan_file $::env(ECO_PLAN)
set out $::env(ECO_OUT)
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

read_db $start
set block [ord::get_db_block]
set db [ord::get_db]

# the database keeps a bus bit's brackets escaped in cell and net names
proc database_name {name} {
  return [string map {\[ \\[ \] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [database_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 90 "ECO plan names an unknown cell $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [database_name $name]]
  if {$net eq "NULL"} {
    utl::error FLW 91 "ECO plan names an unknown net $name"
  }
  return $net
}

# the plan: nets and cells to create, pins to connect and disconnect, cells to remove
set new_cells {}
set removed_cells {}
set touched [dict create]
set handle [open $plan_file]
while {[gets $handle line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    net {
      odb::dbNet_create $block [database_name [lindex $fields 1]]
    }
    cell {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 92 "ECO plan names an unknown master $master_name"
      }
      lappend new_cells [odb::dbInst_create $block $master [database_name $name]]
    }
    connect {
      lassign $fields - name pin net_name
      set net [find_net $net_name]
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 93 "cell $name has no pin $pin"
      }
      $iterm connect $net
      dict set touched [$net getName] 1
    }
    disconnect {
      lassign $fields - name pin
      set iterm [[find_inst $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] 1
      }
      $iterm disconnect
    }
    remove {
      set inst [find_inst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
      lappend removed_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
      odb::dbInst_destroy $inst
    }
    default {
      utl::error FLW 94 "unknown ECO plan line: $line"
    }
  }
}
close $handle
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed, [dict size $touched] nets with changed pins"

# a new cell starts at the mean place of the cells that share its nets
foreach inst $new_cells {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 95 "new cell [$inst getName] shares no net with a placed cell"
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}
global_connect

# legalize the new cells alone: fill goes, every start cell is locked, and fill returns in the gaps
remove_fillers
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
join_regions
detailed_placement -max_displacement {500 170}
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
filler_placement $filler_masters
global_connect
check_supplies
check_placement -verbose

foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "eco: placed %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}

# the nets whose pins changed lose their wires; the router in eco/route_held.py routes only these.
# A net left without pins goes.
set removed_nets {}
set handle [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    puts "eco: net $name has no pins left and is removed"
    lappend removed_nets $name
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $handle $name
}
close $handle
set handle [open $out/cells.txt w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $handle "added\t[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y"
}
foreach entry $removed_cells {
  puts $handle "removed\t[join $entry \t]"
}
foreach name $removed_nets {
  puts $handle "removed_net\t$name"
}
close $handle

write_db $out/5_4_eco_place.odb
write_def $out/5_4_eco_place.def
