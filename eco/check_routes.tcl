# Functional ECO, second stage (check): the router's rule check on the routed ECO database, in a box
# around the changed nets. The scratch session saw the held nets as special wiring, against which the
# router does not check every rule (corner spacing, eco-signoff-1), so the markers that name a changed
# net go to ECO_OUT/markers.tsv for the next routing round. Environment: ECO_OUT.
set out $::env(ECO_OUT)
read_db $out/5_5_eco_route.odb
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# the changed nets and any held nets that this round routed again
set changed {}
set handle [open $out/rerouted_nets.txt]
while {[gets $handle name] >= 0} {
  if {$name ne ""} {
    lappend changed $name
  }
}
close $handle

# the changed nets' pins and wires, with 2 um around them
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $changed {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin [expr {2 * $scale}]
set area [list [expr {int($x0 - $margin)}] [expr {int($y0 - $margin)}] [expr {int($x1 + $margin)}] [expr {int($y1 + $margin)}]]
puts "check_routes: box [lmap value $area {expr {$value / double($scale)}}] um"

if {[$block getGCellGrid] eq "NULL"} {
  utl::error FLW 99 "the ECO database has no gcell grid for the rule check"
}
drt::check_drc -box $area -output_file $out/check_routes.rpt -marker_name eco

# a marker: its type, its nets and its box on a layer
set markers {}
set handle [open $out/check_routes.rpt]
while {[gets $handle line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set nets {}
  } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    # split on blanks, not as a Tcl list, which would strip the escapes of names such as g_col\[1\]
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.*)$} $source -> name]} {
        lappend nets $name
      }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> bx0 by0 bx1 by1 layer]} {
    set own [lmap name $nets {expr {[lsearch -exact $changed $name] >= 0 ? $name : [continue]}}]
    if {[llength $own]} {
      lappend markers [list $layer $bx0 $by0 $bx1 $by1 $type [join $nets ,]]
    }
  }
}
close $handle
set handle [open $out/markers.tsv w]
foreach marker $markers {
  puts $handle [join $marker \t]
  puts "check_routes: [lindex $marker 5] on [lindex $marker 0] at [lrange $marker 1 4] um: [lindex $marker 6]"
}
close $handle
puts "check_routes: [llength $markers] markers on the changed nets"
