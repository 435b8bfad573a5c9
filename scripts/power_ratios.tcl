# usage: POWER_DB=database.odb POWER_OUT=folder openroad -no_init -no_splash -exit scripts/power_ratios.tcl
# the folder holds workload.vcd, one_trp.vcd and idle.vcd from scripts/power_ratios.sh

set idle_limit_pct 15.0
set one_trp_limit_pct 50.0
set min_annotated_pct 95.0
set coverage_ok 1
set out $::env(POWER_OUT)
source scripts/power_setup.tcl
estimate_parasitics -placement

# standard cells are the sequential, combinational and clock groups; macros and pads are left out
proc cell_power {run} {
  global out min_annotated_pct coverage_ok
  read_vcd -scope souris_mrtt_tb/dut $out/$run.vcd
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  sta::redirect_string_begin
  report_power -digits 6
  set report [sta::redirect_string_end]
  set file [open $out/$run.power.txt w]
  puts $file $annotation
  puts $file $report
  close $file

  set total 0.0
  foreach line [split $report "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] in {Sequential Combinational Clock}} {
      set total [expr {$total + [lindex $words 4]}]
    }
  }
  set annotated 0
  set unannotated 0
  regexp -line {^vcd\s+(\d+)} $annotation -> annotated
  regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
  puts [format "power_ratios: %s standard-cell power %.4f mW, %d of %d pins annotated from the trace" \
    $run [expr {1000 * $total}] $annotated [expr {$annotated + $unannotated}]]
  puts [format "FIGURE power_%s_mw %.4f" $run [expr {1000 * $total}]]

  # a trace that misses nets, or a netlist that is not the database's, leaves pins unannotated
  if {$annotated < $min_annotated_pct / 100 * ($annotated + $unannotated)} {
    puts [format "power_ratios: fail %s trace annotates fewer than %.0f%% of the pins" $run $min_annotated_pct]
    set coverage_ok 0
  }
  return $total
}

set full [cell_power workload]
set one [cell_power one_trp]
set idle [cell_power idle]
if {$full <= 0} {
  puts "power_ratios: no full-load power"
  puts "POWER RATIOS FAIL"
  exit 1
}
set idle_pct [expr {100 * $idle / $full}]
set one_pct [expr {100 * $one / $full}]
puts [format "FIGURE power_idle_pct %.2f" $idle_pct]
puts [format "FIGURE power_one_trp_pct %.2f" $one_pct]
set idle_ok [expr {$idle_pct <= $idle_limit_pct}]
set one_ok [expr {$one_pct <= $one_trp_limit_pct}]
puts [format "power_ratios: %s idle %.2f%% of full load, limit %.0f%%" [expr {$idle_ok ? "pass" : "fail"}] $idle_pct $idle_limit_pct]
puts [format "power_ratios: %s one TRP %.2f%% of full load, limit %.0f%%" [expr {$one_ok ? "pass" : "fail"}] $one_pct $one_trp_limit_pct]
if {$idle_ok && $one_ok && $coverage_ok} {
  puts "POWER RATIOS PASS"
  exit 0
}
puts "POWER RATIOS FAIL"
exit 1
