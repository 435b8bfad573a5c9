source flow/common.tcl
source flow/corners.tcl
source flow/scan_common.tcl

read_db $build_dir/3_5_stitch.odb
read_corner_libraries
read_stitched_constraints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set block [ord::get_db_block]

# clock gates beside their registers: the feeder gates sit in their channels while most of their
# registers were placed outside, which left those branches up to 70 ps late
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} continue
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lassign [$inst getLocation] gate_x gate_y
  if {abs($x - $gate_x) + abs($y - $gate_y) < 10 * [$block getDbUnitsPerMicron]} continue
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  $inst setLocation $x $y
  puts [format "cts: %s moved %.1f um to the centre of its %d registers" [$inst getName] \
    [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double([$block getDbUnitsPerMicron])}] $count]
}
legalize_in_regions

# the tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers, so their clock pins leave the net until the register tree is built
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "clk_core"} {
    utl::error FLW 50 "[$inst getName] is not clocked by clk_core"
  }
  lappend sram_clocks $iterm
  $iterm disconnect
}

# clock-pin slew is held to 60 ps at every corner, the typical limit, which leaves margin at the slow one
set_max_transition 60 -clock_path [all_clocks]
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
  -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# each SRAM gets a clock buffer of its own beside its pin, fed from the level above the leaves of the
# free-running register tree, so that it is clocked with the registers rather than ahead of them
proc ungated_leaf_drivers {} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set trace $net
    set ungated 0
    for {set depth 0} {$depth < 32} {incr depth} {
      if {[llength [$trace getBTerms]]} {
        set ungated [expr {[[lindex [$trace getBTerms] 0] getName] eq "clk_core"}]
        break
      }
      set driver ""
      foreach iterm [$trace getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set trace [[[$driver getInst] findITerm A] getNet]
    }
    if {!$ungated} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  return [dict values $drivers]
}

set leaf_drivers [ungated_leaf_drivers]
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach iterm $sram_clocks {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach driver $leaf_drivers {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set macro [$iterm getInst]
  set macro_box [$macro getBBox]
  set side [expr {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax]) ? -1 : 1}]
  set x [expr {$side < 0 ? [$macro_box xMin] - 2000 : [$macro_box xMax] + 1500}]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x [expr {max($pin_y - 135, [$macro_box yMin])}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clk from %s beside its pin, fed from %s" [$macro getName] [$buffer getName] \
    [[[$best findITerm A] getNet] getName]]
  incr index
}
global_connect
source flow/scan_restitch.tcl

# The tree is saved here and repaired in a session of its own: repair_design in the session that
# restitched the chains stopped with signal 11 in dbNetwork::net, and from the saved database it ran.
save_stage 4_0_tree
