# typical corner at 0.7 V, the database under check and its functional constraints
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib] 0]
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(POWER_DB)
read_sdc constraints/souris_mrtt_func.sdc
source $platform_dir/setRC.tcl
