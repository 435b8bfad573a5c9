source flow/common.tcl

load_stage $build_dir/2_2_pdn.odb

# no scan insertion serves ASAP7, so each DFFHQN becomes the SDFH of its drive and threshold by odb;
# the scan input loops back to the flop's own output until the chains are stitched
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 20 "no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 21 "no scan flop for $name"
  }
  set inst_name [$inst getName]
  set group [$inst getGroup]
  set nets [dict create]
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  # the new flop stays in the placement region of the one it replaces
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    utl::error FLW 22 "[$inst getName] is left without scan"
  }
}

global_connect
check_supplies
check_constraints

save_stage 2_3_scan
