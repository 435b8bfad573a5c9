# Scan chains in clock-leaf order, sourced after the tree is built. Stitched by placement, 8,817 of
# 9,625 hops joined flops on different leaf nets, and hold repair put 5,660 buffers on them; a hop
# inside one leaf needed none. Each domain's flops are ordered leaf by leaf and cut again into
# chains of equal length, so that only the hops between leaves can need hold buffers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 20
set leaf_stripe 20.0
set flop_stripe 3.24

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# the scan flop whose output reaches this net through buffers, if any
proc source_flop {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return $inst
    }
    if {![is_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc serpentine_key {x y stripe} {
  global dbu
  set row [expr {int($y / ($stripe * $dbu))}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

set domains [scan_domains]
lassign [synchronizer_units] units second_stages
lassign [chain_counts $domains $chain_count] core_chains ring_chains

# chain ends: the scan_in input buffer's net, and the scan_out gate's input from the last flop
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_net [$block findNet "scan_in\[$chain\]"]
  set head $port_net
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [llength [$port_net getITerms]] == 1} {
      set head [[$inst findITerm Y] getNet]
    }
  }
  lappend heads $head

  set net [$block findNet "scan_out\[$chain\]"]
  set gate ""
  for {set depth 0} {$depth < 16 && $gate eq ""} {incr depth} {
    set inst [[net_driver $net] getInst]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set gate $inst
    }
  }
  set tail ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [source_flop [$iterm getNet]] ne ""} {
      set tail $iterm
    }
  }
  if {$tail eq ""} {
    utl::error FLW 70 "scan_out\[$chain\] is not driven from a chain"
  }
  lappend tails $tail
}

# leaves in serpentine order by centroid, and each leaf's flops in serpentine order
proc leaf_order {flops} {
  global units second_stages leaf_stripe flop_stripe
  set leaves [dict create]
  foreach inst $flops {
    if {[dict exists $second_stages [$inst getName]]} continue
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set keyed {}
  dict for {net members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set entries {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      set unit [expr {[dict exists $units [$inst getName]] ? [dict get $units [$inst getName]] : [list $inst]}]
      lappend entries [list {*}[serpentine_key $x $y $flop_stripe] $unit]
    }
    set entries [lsort -integer -index 1 [lsort -integer -index 0 $entries]]
    lappend keyed [list {*}[serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf_stripe] \
      [lmap entry $entries {lindex $entry 2}]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend ordered {*}[lindex $entry 2]
  }
  return [list [dict size $leaves] $ordered]
}

lassign [leaf_order [dict get $domains clk_core]] core_leaves core_order
lassign [leaf_order [dict get $domains clk_ring]] ring_leaves ring_order
set chains {}
foreach chain [cut_chains $core_order $core_chains] {
  lappend chains [list clk_core $chain]
}
foreach chain [cut_chains $ring_order $ring_chains] {
  lappend chains [list clk_ring $chain]
}

# restitch: each SI from the previous flop's output, the last output into the scan_out gate
set report [open $build_dir/4_1_scan_chains.txt w]
puts $report [format "%-6s %-9s %6s %6s  %s" chain domain flops leaves "first / last flop"]
set crossings 0
foreach entry $chains head $heads tail $tails {
  lassign $entry domain flops
  set previous $head
  set previous_leaf ""
  set leaf_count 0
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf ne $previous_leaf} {
      incr leaf_count
      set previous_leaf $leaf
    }
  }
  $tail disconnect
  $tail connect $previous
  incr crossings [expr {$leaf_count - 1}]
  set last [lindex $flops end]
  if {[regexp {/meta(\$|_reg|$)} [$last getName]]} {
    utl::error FLW 71 "a chain ends on synchronizer stage [$last getName]"
  }
  puts $report [format "%-6d %-9s %6d %6d  %s / %s" [lsearch $chains $entry] $domain [llength $flops] $leaf_count \
    [[lindex $flops 0] getName] [$last getName]]
}
close $report

# buffers left without loads by the old order go, and their nets with them; spare buffers stay
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst] || [$inst isDoNotTouch]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    if {$input ne "NULL" && ![llength [$input getITerms]] && ![llength [$input getBTerms]]} {
      odb::dbNet_destroy $input
    }
    incr removed
    set changed 1
  }
}

foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    utl::error FLW 72 "[$inst getName] is left off the chains"
  }
}
puts "scan: restitched in leaf order over $core_leaves clk_core and $ring_leaves clk_ring leaves, $crossings hops between leaves, $removed buffers removed"
