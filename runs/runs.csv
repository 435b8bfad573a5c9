run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
bench-1,4f64f9f,bench,,,,,,,"LAG_COLS 4; profile_cycles 33592 over the 33500 bound (bench-1-throughput.rst)"
bench-2,a25f71b,bench,,,,,,,"pipelined power unit; profile_cycles 32831"
mutants-1,4f64f9f,mutants,,,,,,,"23 of 30 and 15 of 20 caught (mutants-1-survivors.rst)"
mutants-2,b296421,mutants,,,,,,,"26 of 30 and 16 of 20 caught after the new cases"
synth-1,a25f71b,synthesis,,,,,,16011.9,"LAG_COLS 4: 75860 cells (synth-1-cell-count.rst)"
synth-2,f2864a4,synthesis,,,,,,14800,"LAG_COLS 3: 66417 cells"
bench-3,f2864a4,bench,,,,,,,"LAG_COLS 3: profile_cycles 45110 in 22 passes, 32807 scaled; coverage 98.9% lines 97.5% branches; mutants 26/30 16/20"
place-1,89cc300,global placement,0.1246,0.0,,,,15503.8,"no correlator strips; 63116 cells, 51.30% utilization, SLVT 20.6%"
early-1,89cc300,early,,,,,,,"sdc input_delay/func failed on scan_in (no functional budget in the limits)"
early-2,32675c4,early,,,,,,,"scan_in without functional delay: lock, placement, constrained, exceptions, sdc pass"
place-2,32675c4,global placement,0.1527,0.0,,,,15587.1,"correlator strips above the bank pairs; 64144 cells, 51.58% utilization, SLVT 20.3% (place-2-floorplan.rst)"
