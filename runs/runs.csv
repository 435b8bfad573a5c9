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
stitch-1,933419d,scan stitch,0.1030,0.0,,,,,"place-1 database; 20 chains, 19 x 478-479 flops on clk_core and 472 on clk_ring; scan-shift passes on all 9565 flops"
cts-1,933419d,clock tree,0.0406,0.0,0.0146,,,,"SS setup +40.6 ps, hold +27.7 (SS) and +14.6 (FF); 4950 hold buffers; port registers within 19.8 ps of the mean (cts-1-grt-1-route-1.rst)"
grt-1,933419d,global route,0.0281,0.0,0.0101,0,,,"0 overflow; after repair SS setup +28.1, hold +24.8 (SS) and +10.1 (FF); 70735 cells, 54% utilization"
route-1,933419d,detailed route,,,,0,,,"stopped: DRT-0255 on six nets at RE bank 3's pins"
place-3,898a63a,global placement,0.1647,0.0,,,,15582.2,"bank row on the M5 track phase, channels 8.128 um; 64092 cells, 51.56% utilization, SLVT 20.3%; clean CI checkout, 8 of 8 CI steps pass"
place-4,62bf615,global placement,0.0032,0.0,,,,15512.8,"scan flops kept in the feeder and strip regions; 63251 cells, 51.33% utilization, SLVT 20.6%; worst path the ingest bank write bus (place-4-scan-groups.rst); clean CI checkout, 8 of 8 CI steps pass"
synth-3,ce0a664,synthesis,,,,,,,"mid-span register on the bank write bus; 66724 cells"
mutants-3,921431e,mutants,,,,,,,"28 of 30 and 17 of 20 caught on the new draw (mutants-3-survivors.rst)"
place-5,09646cc,global placement,0.1436,0.0,,,,,"write-bus lane and mid-span register region; after stitch +87.7 ps (place-5-cts-2-grt-2.rst)"
cts-2,09646cc,clock tree,0.0260,0.0,0.0149,,,,"SS setup +26.0 ps, hold +20.0 (SS) and +14.9 (FF); 6450 hold buffers; clock-pin slew 46.8 ps"
grt-2,09646cc,global route,0.0073,0.0,0.0100,0,,,"0 overflow; after repair SS setup +7.3, hold +12.4 (SS) and +10.0 (FF); port registers within 11.8 ps"
route-2,09646cc,detailed route,,,,0,,,"stopped: DRT-0255 at the pins of the profile and results banks, 24 and 38 nm off the M5 track phase"
cts-3,ba9ce9a,clock tree,0.0273,0.0,0.0144,,,,"profile and results banks on the M5 phase; SS setup +27.3 ps, hold +19.3 (SS) and +14.4 (FF); 6926 hold buffers; clock-pin slew 45.7 ps"
grt-3,ba9ce9a,global route,0.0243,0.0,0.0083,0,,,"0 overflow; after repair SS setup +24.3, hold +21.6 (SS) and +8.3 (FF) (runs/grt-3-congestion.png)"
route-3,ba9ce9a,detailed route,,,,0,445,,"every pin reached; stopped by hand after 15 passes, markers on the results bank's pin edge (route-3-final-1.rst)"
route-4,dd5ab6f,detailed route,,,,0,495,,"stops after pass 8; 349 markers on the results bank's pin edge, about 18 on each RE bank's"
final-1,dd5ab6f,finish,0.0454,0.0,-0.0047,0,495,10077.2,"flow figures on extracted parasitics: SS setup +45.4 ps, hold +3.4 (SS) and -4.7 (FF); 72717 cells; GDS, abstract and SS/TT/FF timing models written"
signoff-1,dd5ab6f,sign-off,0.0454,0.0,-0.0015,0,495,10077.2,"whole run: SIGNOFF FAIL, 22 passed; routing, lvs, slack, electrical, exceptions fail, sdc open; IR 1.45%, DRC 0 in 63 of 315 windows (signoff-1.rst)"
timing-2,e67edea,sign-off timing,0.0454,0.0,-0.0015,,,,"shift SDC corrected: shift setup met; hold -1.5 ps at FF on scan_in[9]; 187 slew misses at SS"
own-1,41ea7e5,own checks,,,,,,,"final-1: scan-shift, fourstate, slvt-share 18.08%, outline, m7-bands pass; power-ratios idle 18.40% fails, one TRP 47.27%"
place-6,ba21b20,global placement,,,,,,,"synth-3 netlist; macros on the M4 track phase (24 nm from the core edges)"
cts-4,ba21b20,clock tree,-0.0208,-0.0208,0.0149,,,,"scan chains restitched in leaf order: 852 hops between leaves (8,817 before), 2,604 hold buffers (6,926 in cts-3); the one setup miss is scan_in[19] into a clk_ring flop, timed against clk_core until ba21b20 gave chain 19 the clk_ring budget; the run started before that SDC change"
grt-4,ba21b20,global route,-0.0419,-0.0419,0.0055,0,,,"0 overflow; the only setup miss is the same scan_in[19] path"
route-5,ba21b20,detailed route,,,,0,0,,"0 markers after 7 passes in 17 min (route-5-pin-escape.rst)"
eco-1,ba21b20,routed ECO,0.0518,0.0,0.0072,,,,"route-5 layout: extraction read hold -6.5 ps (SS) and -5.1 ps (FF) on 13 endpoints; 14 hold buffers, every signal wire rerouted in 17 min; hold +7.2 / +8.4 ps after; saved after extraction (closure-1.rst)"
final-2,ba21b20,finish,0.0518,0.0,0.0072,0,0,9762.5,"after eco-1: 68,323 cells; GDS and abstract"
check-1,9a8c3a1,sign-off layout checks,0.0518,0.0,,,,,"signoff --only on final-2: lvs gds/wires 12 M2 shapes missing from the GDS, DRC M2.S.6, M3.S.6, V1.M2.EN.2 and V1.S.3 markers, 30,863 routing-rule markers; route-5 saved without extraction streamed clean, saved after extraction showed the same classes (closure-1.rst)"
synth-4,957f5fb,synthesis,,,,,,,"gated RTL of 43e59fc: 65,169 cells; clean checkout, make signoff"
place-7,957f5fb,global placement,,,,,,,"frozen outline 208.602 x 149.040 um, 51.56% utilization at the floorplan"
cts-5,957f5fb,clock tree,0.0234,0.0,0.0129,,,,"873 hops between clock leaves; 2,764 hold buffers; clock-pin slew 36.0 ps"
grt-5,957f5fb,global route,0.0082,0.0,0.0101,0,,,"0 overflow (grt-5-congestion.png)"
route-6,957f5fb,detailed route,,,,0,0,,"0 markers after 5 passes (16,402, 1,614, 822, 9, 0) in 17.9 min"
eco-2,1233c22,routed ECO,0.0280,0.0,0.0016,,,,"extraction: no slew, capacitance, setup or hold miss (hold +1.6 ps SS, +5.0 ps FF); routed database kept unchanged"
final-3,1233c22,finish,0.0280,0.0,0.0016,0,0,9653.8,"67,267 cells, 1,729 hold buffers (126.6 um2); GDS, abstract, views and pictures"
signoff-2,1233c22,sign-off,0.0280,0.0,0.0050,0,0,9653.8,"whole run from make signoff on the clean checkout: SIGNOFF FAIL only on pending rows under which nothing failed (routing, lvs, slack, electrical); 24 passed; IR 1.44% at 64.8 mW"
integration-1,1233c22,integration,,,,,,,"INTEGRATION PASS: views against flat timing, setup and hold equal, clock-to-output within 1.35 ps"
own-2,1233c22,own checks,,,,,,,"scan-shift (20 chains, 9,643 flops), fourstate, slvt-share 17.90%, outline, m7-bands, power-ratios idle 13.67% and one TRP 43.83% pass"
release-1,ca431f7,release,0.0280,0.0,0.0050,0,0,9653.8,"signoff run --release on final-3: SIGNOFF PASS, 29 passed"
signoff-3,89f9961,sign-off,0.0280,0.0,0.0050,0,0,9653.8,"make signoff on the same checkout after the stale pending rows were removed: every stage up to date, SIGNOFF PASS with 28 passed; figures recorded in runs/signoff.csv"
integration-2,89f9961,integration,,,,,,,"INTEGRATION PASS on final-3, inside signoff-3's make signoff"
own-3,89f9961,own checks,,,,,,,"all six pass; power-ratios idle 13.67%, one TRP 43.83% of 22.14 mW"
final-4,a574fd8,finish,0.0280,0.0,0.0050,0,0,9653.8,"make route gds abstract on a clean clone, build/ empty: database byte-identical to final-3 (a083611f...), stream equal with its time stamps cleared (release-1.0.1-views.rst)"
release-2,a574fd8,release,0.0280,0.0,0.0050,0,0,9653.8,"signoff run --release on final-4: SIGNOFF PASS, 29 passed, every figure of release-1"
views-1,6365905,views,,,,,,,"first Liberty views measured with the derates; shift mode against flat timing with driving cells: setup and early clock-to-output optimistic by up to 5.49 ps (SS), 859 values; led to the 7 ps port allowance"
views-2,8a24195,views,,,,,,,"make views on a clean checkout: SDC views of both modes at SS, TT, FF, ten Liberty views with guards of 3.2 to 3.7 ps (release-1.0.1-MANIFEST.txt)"
integration-3,8a24195,integration,,,,,,,"INTEGRATION PASS: all endpoints' slack within 0.001 ps of the project's SDC in both modes at SS, TT, FF; Liberty pessimistic by 0.96 to 7.90 ps, never optimistic"
integration-fault-1,8a24195,integration,,,,,,,"make integration-fault: the check failed on each of the eight bad view sets"
lint-1,8a24195,lint,,,,,,,"make lint: pass with 73 waived warnings (18 lint_off lines); make lint-fault fails on the planted unused signal"
eco-rtl-1,aed7722,bench,,,,,,,"make eco-bench-released: the three REPORT queue runs fail on the release RTL as required, losing TRP ID 5, IDs 5 and 10, and IDs 0 and 1 (eco-rtl-1-report-loss.rst)"
eco-rtl-2,8c8c9e5,bench,,,,,,,"patched copy: make eco-bench passes the three runs; make eco-function passes lock, design and the ten release runs"
eco-rtl-3,85d573b,mutants,,,,,,,"patched copy with the three runs as extra bench: coverage 98.9% lines, 98.1% branches; mutants 28 of 30 and 17 of 20, same survivors as mutants-3"
eco-logic-1,c432436,logic,,,,,,,"signoff --only equiv,rtl,frozen,goals,structure,crossings on the first ECO layout: all pass but goals, nets_rerouted 9 against the first bound of 8 (the removed D net counts); bound set to the plan's 9 nets (eco-layout-1.rst)"
eco-signoff-1,cd381c5,signoff,0.0280,0.0,0.0050,0,3,9653.9,"ECO configuration on the first ECO layout (c432436 stages): 28 passed, routing failed on 3 M2/M3 corner-spacing markers between rerouted and held nets; led to routing in rounds"
views-eco-0,cd381c5,views,,,,,,,"make eco-views on the first ECO layout, clean clone: 41 min 39 s"
integration-eco-0,cd381c5,integration,,,,,,,"INTEGRATION PASS on views-eco-0"
eco-layout-1,b94e6bd,eco,0.0280,0.0,0.0050,0,0,9653.9,"make eco-layout on a clean clone: 3 cells added, 1 removed, 8 nets routed with every other wire held (two rounds: 4 router markers, then 0), database sha256 5eba9d50... (eco-layout-1.rst)"
eco-signoff-2,b94e6bd,signoff,0.0280,0.0,0.0050,0,0,9653.9,"signoff run --record on eco/souris_mrtt_eco.toml: SIGNOFF PASS, 29 passed; frozen 0 changes, cells_added 3, nets_rerouted 9, cells_moved 0"
views-eco-1,b94e6bd,views,,,,,,,"make eco-views on a clean clone: 45 min 44 s; release-1.1-MANIFEST.txt"
integration-eco-1,b94e6bd,integration,,,,,,,"INTEGRATION PASS on views-eco-1: every endpoint within 0.001 ps; Liberty pessimistic by 0.96 to 7.90 ps, never optimistic"
own-eco-1,b94e6bd,own checks,,,,,,,"make eco-checks on the ECO database: all pass; power-ratios idle 13.67%, one TRP 43.83% of 22.14 mW; slvt 17.90%; 9,643 flops shift; fourstate on the patched RTL; make eco-held-fault fails as required"
release-3,4b627e2,release,0.0280,0.0,0.0050,0,0,9653.9,"signoff run --release on eco/souris_mrtt_eco.toml, clean clone: SIGNOFF PASS, 30 passed (record included)"
eco-gate-1,7371f3d,bench,,,,,,,"make eco-bench-final: the three REPORT queue runs pass on the ECO's routed netlist (kit cell models, optimized build 34 min, runs about 7 min each)"
eco-gate-released-1,7371f3d,bench,,,,,,,"make eco-bench-final-released: the three runs fail on release 1.0.1's routed netlist, losing TRP IDs 5; 5 and 10; 0 and 1, as on the RTL"
bench-20-1,ef0d50d,mutants,,,,,,,"report_order and ring_recovery added, twelve runs; signoff lock,design,bench,coverage,mutants: coverage 98.96% lines, 98.13% branches; mutants 28 of 30 and 17 of 20, survivors as mutants-3; rtl_simulation_s 35.9 under load (bench-20-released.rst)"
bench-20-released-1,ef0d50d,bench,,,,,,,"make bench-released on release 1.1's RTL: report_order loses TRP IDs 0 1 5 10 and 11 50 behind acknowledged CLEARs, ring_recovery keeps slot 100 waiting, writes an unrecorded miss and fails on ring_out_valid rising on byte 1, ring_framing fails on bytes 2 to 7; the three REPORT queue runs pass (bench-20-released.rst)"
eco-stage-1,d557598,eco,0.0542,0.0,-0.0046,0,0,,"flow ECO stage on the first spare trial's routed database: hold -4.6 ps repaired by 5 buffers, 10 nets routed with every other wire held, markers 8, 1, 0 in three rounds, 41 min (eco-stage-1.rst)"
spares-1,d557598,global route,0.0206,0.0,0.0172,0,,16258,"spare cells on release 1.0.1's netlist, flops on the free clock of their neighbourhood: 85 groups, 1,105 cells; routed with 0 violations; power-ratios on the CTS database failed, idle 15.29% (one TRP 44.88%), the 170 spare flops drawing 0.42 mW with their share of the tree (spares-1-2.rst)"
spares-2,d557598,global route,0.0061,0.0,0.0124,0,,16283,"spare flops on the clock net of most of their nine nearest flops, a gated one first: 82 groups gated on clk_core, 3 on clk_ring; overflow 0, SLVT 17.51%; power-ratios first stopped in read_vcd (stoll) on a vector code beginning with '#', fixed by scripts/vcd_codes.py; then on the global-route database with placement parasitics: idle 13.94%, one TRP 44.32% of 22.18 mW, pass (spares-1-2.rst)"
place-20-1,2ea0f6e,place,0.1592,0.0,,,,,"make signoff FLOW_THREADS=8 on a clean clone of release 2.0's RTL: synthesis 5 min, floorplan 17 s, power grid 1.3 min, scan 22 s, placement 14 min with CI beside it; setup +159.2 ps at SS after placement (release-2.0-layout.rst)"
spares-20-1,2ea0f6e,spares,,,,,,,"85 groups (71 spread, 14 at control units, feeders and NCOs), 1,105 cells; flops on 82 gated clk_core nets and 3 clk_ring nets; stitched into 19 clk_core chains (9,336 flops) and 1 clk_ring chain (479), 170 spare flops on chains"
cts-20-1,2ea0f6e,cts,0.0459,0.0,0.0196,,,,"setup +45.9 / hold +19.6 ps at SS, +243.2 / +14.8 ps at FF; 2,791 hold buffers; utilization 54%"
grt-20-1,2ea0f6e,global route,0.0259,0.0,0.0123,0,,,"before repair setup -16.3 ps at SS (TNS -93.2 ps), FF hold -1.6 ps; after repair +25.9 / +12.3 ps at SS, +236.2 / +10.2 ps at FF; overflow 0"
route-20-1,2ea0f6e,route,,,,,0,,"detailed route 30 min 46 s, 0 violations, 375,992 um, 679,027 vias"
eco-20-1,2ea0f6e,eco,0.0646,0.0,-0.0004,,0,,"extracted setup +64.6 / hold -0.4 ps at SS, FF hold -3.2 ps; 1 resize, 1 slew buffer, 12 hold buffers, 27 changed nets; the held-wire rounds left 20, 6 and 4 markers (spacing to held wires), so the stage fell back to a full reroute: 30 min 30 s, 0 violations, 376,050 um (release-2.0-layout.rst)"
final-20-1,2ea0f6e,final,0.0651,0.0,0.0066,0,0,,"flow's final report: setup +65.1 / hold +6.6 ps at SS, +244.1 / +8.2 ps at FF"
signoff-20-1,2ea0f6e,signoff,0.0651,0.0,0.0082,0,0,9865.2,"signoff run --record: SIGNOFF FAIL, 27 passed, equiv failed on 4 of 9,773 registers left undecided (the spare flops spare_20_flop_1/2 and spare_34_flop_1/2); every other figure within its limit (release-2.0-layout.rst)"
own-20-1,2ea0f6e,own checks,,,,,,,"scripts/signoff.sh: all pass; scan-shift 9,815 flops on 20 chains; fourstate 1,804 cycles; slvt 17.44%; outline 51.76% at the floorplan, 52.26% with the spares; m7-bands 0 shapes; pin-map-check 270 ports, 294 shapes, 0 differences; spare-check 1,105 cells (1.63% of cells, 1.56% of area), reach 17.5 um; power-ratios idle 13.95%, one TRP 44.27% of 22.14 mW"
views-20-1,2ea0f6e,views,,,,,,,"make views on the 2.0 layout; manifest runs/release-2.0-MANIFEST.txt (written with runs/signoff.csv modified, hence 2ea0f6e-dirty)"
integration-20-1,2ea0f6e,integration,,,,,,,"INTEGRATION PASS on views-20-1: Liberty never optimistic beyond 0.002 ps, SDC views within 1.0 ps"
spare-check-fault-1,2ea0f6e,own checks,,,,,,,"make spare-check-fault on the 2.0 database, with the spare check as committed in 0bab05d (its functional-sink rule): removed, untied, moved and observed each fail as required"
pin-map-fault-1,2ea0f6e,own checks,,,,,,,"make pin-map-fault on the 2.0 abstract: re_tvalid moved (shape and order) and rpt_valid missing each fail as required"
ci-20-1,2ea0f6e,ci,,,,,,,"CI on a clean clone with the layout run beside it: 11 steps pass in 24 min 44 s"
equiv-21-1,0bab05d,equiv,,,,,,,"signoff run --only equiv (signoff 1.6d) on the stitched database of a clean-clone run of 0bab05d: the same 4 spare flops on the skid buffers' entry clocks undecided; with those 4 flops moved by hand to clk_core, u_cdc/status_clk or u_ingest/datapath_clk every register is proved (release-2.0-layout.rst)"
equiv-21-2,0bab05d,equiv,,,,,,,"the spare stage with spare flops kept off clock gates that stay shut in reset (4 gates: both skid entries, u_cdc/status_clk, u_result/report_clk), on the same placed database: equiv 6 of 6 items pass, 79 groups on gated clk_core, 2 on free clk_core, 3 gated and 1 free on clk_ring"
spare-check-fault-2,fbbd56d,own checks,,,,,,,"make spare-check-fault on the stitched database of equiv-21-2 with the new rule that no spare flop sits behind a clock gate shut in reset: removed, untied, moved, observed and shut each fail as required; make spare-check passes there (27 of 27 gates above spare flops open in reset) and fails on the stitched database of 0bab05d (8 spare flops behind the skid entry and status gates)"
place-22-1,fbbd56d,place,,,,,,,"make signoff FLOW_THREADS=8 on a clean clone, spare flops off gates shut in reset: synthesis and placement as place-20-1; spares 85 groups, 1,105 cells, 79 gated and 2 free clk_core, 3 gated and 1 free clk_ring; 19 clk_core chains (9,334 flops) and 1 clk_ring (481)"
cts-22-1,fbbd56d,cts,0.0457,0.0,0.0196,,,,"setup +45.7 / hold +19.6 ps at SS, +243.1 / +14.9 ps at FF; 2,814 hold buffers; utilization 54%; chains restitched by leaf: 492 flops on chains 0, 3, 7, 11, 15, 491 on the other clk_core chains, 481 on clk_ring"
grt-22-1,fbbd56d,global route,0.0334,0.0,0.0190,0,,,"before repair setup -19.3 ps at SS (TNS -131.9 ps), FF hold +0.7 ps; after repair +33.4 / +19.0 ps at SS, +236.3 / +10.1 ps at FF; overflow 0; 495,374 um of guides"
route-22-1,fbbd56d,route,,,,,0,,"detailed route 13 min 49 s, 0 violations, 0 antenna violations"
eco-22-1,fbbd56d,eco,0.0594,0.0,0.0084,,,,"extracted setup +59.4 / hold +0.4 ps at SS, FF hold -1.9 ps; 1 slew buffer and 10 hold buffers, 21 changed nets, routed with every other wire held: round 1 left 2 corner-spacing markers, round 2 none; after repair +59.4 / +8.7 ps at SS, +244.5 / +8.4 ps at FF. The database had been saved after extraction in the same session, which rewrote its wires (release-2.0-layout.rst)"
signoff-22-1,fbbd56d,signoff,0.0594,0.0,0.0084,0,,9866.7,"signoff run --record on eco-22-1's layout: SIGNOFF FAIL, 25 passed; equiv passes on every register; routing fails (24,652 Min_Area M2 and other markers), drc (17,919 V1.M2.EN.2 and others) and lvs (11 M2 shapes of the database missing from the GDS, 1 short on a changed net), all from the wires that extraction rewrote; power 64.82 mW"
eco-23-1,9a72198,eco,0.0594,0.0,0.0087,,,,"ECO stage with extraction on a copy in its own session, from route-22-1's database: the same 21 nets routed with every other wire held, round 1 2 markers, round 2 none; setup +59.4 / hold +8.7 ps at SS, +244.5 / +8.4 ps at FF after repair"
signoff-23-1,9a72198,signoff,0.0594,0.0,0.0084,0,,9866.7,"SIGNOFF FAIL, 25 passed: routing, drc and lvs fail on 2 places only, a short of the changed net g_col[1].u_nco/net7632 to the held g_col[1].u_nco/_0087_ on M2 and one M3 corner spacing of the changed u_array/g_row[2].g_col[0].u_pe/net2808; the ECO's rule check had found both but dropped them, since it read the marker's net names as a Tcl list, which strips the escapes of g_col\[1\]; equiv, slack and the rest pass"
own-23-1,9a72198,own checks,,,,,,,"own checks on eco-23-1's layout: scan-shift 9,815 flops (170 spare flops) on 20 chains, fourstate, slvt 17.43%, outline 51.76% and 52.26% with spares, m7-bands 0 shapes, pin-map-check 270 ports 0 differences, spare-check 1,105 cells (1.63% of 67,920 logic cells, 1.56% of area) all pass; integration PASS"
eco-24-1,7f801ea,eco,0.0594,0.0,0.0087,,,,"ECO stage with the marker names read whole: round 1 finds 3 markers on the changed nets (the short and corner spacing of signoff-23-1, one M2 corner spacing of spare_58_flop_2_qn); rounds 2 and 3 leave a short of net7632 to u_ingest/net2012 and then again, since the new wire meets held wires at the new cell's pin; the stage fell back to routing every signal net again, and the run was stopped for eco-25-1"
eco-held-test-1,7f801ea,eco,,,,,,,"route_rounds.sh alone on eco-24-1's placed ECO database at 4 threads, with held nets named by an earlier marker routed again: round 1 as eco-24-1 (3 markers), round 2 routes the 21 changed nets and the 3 held nets named (u_ring/_0280_, u_array/g_row[2].g_col[1].u_pe/_1760_, g_col[1].u_nco/_0087_) and leaves no marker"
place-21-1,0bab05d,place,0.1592,0.0,,,,,"make signoff on a clean clone of 0bab05d, stopped after the scan stitch for the equiv trials: placement setup +159.2 ps at SS and chains of 9,336 and 479 flops, as in place-20-1"
ci-22-1,cfa3795,ci,,,,,,,".ci/run on a clean clone with an empty HOME, the layout run beside it: 11 steps pass in 14 min 46 s (function 223 s, bench-released 37 s, place 811 s, early 65 s)"
eco-25-1,7fe53b6,eco,0.0594,0.0,0.0087,,,,"ECO stage from route-22-1's database: 1 slew buffer and 10 hold buffers, 21 changed nets; round 1 found 3 markers, round 2 routed the 21 nets and the 3 held nets they named with the other 68,871 signal nets held, and left none; +59.4 / +8.7 ps at SS, +244.5 / +8.4 ps at FF (release-2.0-layout.rst)"
signoff-25-1,7fe53b6,signoff,0.0594,0.0,0.0084,0,0,9866.7,"signoff run --record: SIGNOFF PASS, 28 passed; setup func +59.4 / +182.9 / +245.7 ps, hold +11.4 / +13.8 / +8.4 ps at SS / TT / FF; shift setup +633.0 / +740.6 / +797.3 ps; 64.82 mW, IR VDD 1.43% VSS 1.66%; 65,766 synthesized and 69,025 placed cells; utilisation 53.82%; 376,241 um"
own-25-1,7fe53b6,own checks,,,,,,,"scripts/signoff.sh own checks on the release layout: scan-shift 9,815 flops (170 spares) on 20 chains, fourstate 1,804 cycles, slvt 17.43%, outline 51.76% and 52.26% with spares, m7-bands 0 shapes, pin-map-check 270 ports 0 differences, spare-check 1,105 cells 1.63% / 1.56%, reach 17.5 um, 27 gates above spare flops all opening in reset; power-ratios idle 14.00%, one TRP 44.31% of 22.16 mW, pass"
views-25-1,7fe53b6,views,,,,,,,"make views in make signoff; runs/release-2.0-MANIFEST.txt (commit shown dirty: runs/signoff.csv rewritten by the record), database sha256 6b62ed72..."
integration-25-1,7fe53b6,integration,,,,,,,"INTEGRATION PASS on views-25-1: Liberty never optimistic beyond 0.002 ps, SDC views within 1.0 ps"
pin-map-fault-2,7fe53b6,own checks,,,,,,,"make pin-map-fault on the release abstract: re_tvalid moved (shape and west-edge order) and rpt_valid missing each fail as required"
spare-check-fault-3,7fe53b6,own checks,,,,,,,"make spare-check-fault on the release database: removed, untied, moved, observed and shut each fail as required"
release-4,0ecb727,release,0.0594,0.0,0.0084,0,0,9866.7,"signoff run --release on a clean clone of 0ecb727 with the layout of run 25-1: SIGNOFF PASS, 29 passed, the record check within 2% of runs/signoff.csv on 20 figures"
signoff-26-1,d874b6e,place to final,0.0594,0.0,0.0084,0,,,"make signoff FLOW_THREADS=8 from an empty build/ on a clean clone of d874b6e: placement setup +159.2 ps, spares and chains as 22-1, 5_1_grt.odb and 5_2_route.odb byte-identical to run 22-1's, the ECO stage's two rounds as 25-1 (3 markers, then none with 24 nets), 5_3_eco.odb and 6_final.odb byte-identical to run 25-1's (sha256 6b62ed72..., the manifest's database); signoff run SIGNOFF PASS, 28 passed, runs/signoff.csv rewritten unchanged; INTEGRATION PASS; own checks all pass (power-ratios idle 14.00%, one TRP 44.31%); make signoff exit status 0"
bench-27-1,1474f70,bench,,,,,,,"the twelve bench runs on rtl/ with stream_close at the end of sparse_rows and the four slot_count cases at the end of ta_queue: all pass; make bench-stream-close passes at LAG_COLS 3 and 5"
bench-27-released-1,1474f70,bench,,,,,,,"make bench-released-2.0 on release 2.0's RTL: sparse_rows fails in its stream-close part (a beat taken at the pin in cycle n+1), ta_queue in its slot_count part (Rx-Tx 19,744 Tc/16 off, 16 x N_TA 1234), reset_core and reset_ring on their SLOT_COUNT checks, stream_close at LAG_COLS 3 and 5 and the four slot_count runs each on its own message; the other eight runs pass"
ci-27-1,1474f70,ci,,,,,,,".ci/run on a clean clone with an empty HOME, the layout run beside it: 14 steps pass in 13 min 7 s (function 256 s, bench-released 73 s, bench-released-2.0 159 s, bench-stream-close 150 s, place 727 s, early 50 s, check-floorplan and its fault 3 s each)"
flow-27-1,82f8ac6,place to eco,0.0168,0.0,0.0141,0,0,,"make signoff FLOW_THREADS=8 from an empty build/: M7 bands of 363 tracks (1,089 of 3,260), floorplan 51.84%; grt setup +16.8 ps, hold +14.1 ps at SS, no overflow; detailed route 16 min, 0 violations; ECO stage: extracted setup +49.6 ps, hold -16.0 ps at FF, 23 hold buffers, 46 nets, held-wire route 7, 2 and 1 markers, then every signal net routed again (runs/release-2.1-layout.rst)"
signoff-27-1,9090094,signoff,0.0431,0.0,-0.0014,0,,,"signoff run on the layout of flow-27-1: every check up to slack passes, slack fails on one hold miss of 1.4 ps at FF (g_row[3].u_feeder/data_odd_word[63] QN to u_power/lag[3] SI); stopped there, later checks not run"
signoff-27-2,f0a8eb9,signoff,0.0431,0.0,0.0083,0,0,9932.1,"make signoff after make eco-last (extracted hold -1.4 ps at FF, 3 hold buffers, 9 nets in two held-wire rounds): signoff run --record SIGNOFF PASS, 28 passed; setup func +43.1 / +167.9 / +234.2 ps, hold +21.8 / +15.7 / +8.3 ps at SS / TT / FF; shift setup +658.5 / +757.9 / +810.4 ps; port skew clk_core 41.0 ps at SS; clock slew 37.0 ps at TT; 64.93 mW, IR VDD 1.43% VSS 1.45%; 65,711 synthesized and 69,510 placed cells; utilisation 54.03%; 376,776 um"
own-27-2,f0a8eb9,own checks,,,,,,,"scripts/signoff.sh own checks on the release 2.1 layout: scan-shift 9,878 flops (170 spares) on 20 chains, fourstate 1,804 cycles, slvt 17.34%, outline 51.84% and 52.34% with spares, m7-bands 1,089 of 3,260 tracks and 0 shapes, pin-map-check 270 ports 0 differences, spare-check 1,105 cells 1.62% / 1.55%, reach 17.2 um, 28 gates above spare flops all opening in reset, all passed; power-ratios stopped after 85 min in which gcc did not finish compiling the netlist bench at -Os, so make signoff exited 1 (own-27-3)"
integration-27-2,f0a8eb9,integration,,,,,,,"INTEGRATION PASS on the views of signoff-27-2: Liberty never optimistic beyond 0.002 ps, SDC views within 1.0 ps; runs/release-2.1-MANIFEST.txt"
faults-27-2,f0a8eb9,own checks,,,,,,,"on the release 2.1 layout: make m7-bands-fault (a wire across a band, the stock abstract, and the last band narrowed by 3 pitches to 1,086 of 3,260 tracks), make pin-map-fault (re_tvalid moved, rpt_valid missing) and make spare-check-fault (removed, untied, moved, observed, shut) each fail as required"
release-5,095ef2c,release,0.0431,0.0,0.0083,0,0,9932.1,"signoff run --release on a clean clone of 095ef2c with the layout of run 27-2: SIGNOFF PASS, 29 passed, the record check within 2% of runs/signoff.csv on 20 figures, 19 min 56 s; the manifest step of make views on the same clone then wrote runs/release-2.1-MANIFEST.txt (commit 095ef2c, clean; database sha256 1abc8406...)"
own-27-3,121bcb6,own checks,,,,,,,"make power-ratios on the release 2.1 layout with the netlist bench built at -O0 (build 11 min, runs 19 min, 34 min in all): idle 14.30%, one TRP 44.54% of 22.28 mW standard-cell power, POWER RATIOS PASS"
ci-28-1,c206884,ci,,,,,,,".ci/run on a clean clone with an empty HOME, a layout run beside it: 14 steps pass in 14 min 30 s (function 272 s, bench-released 75 s, bench-released-2.0 157 s, bench-stream-close 160 s, place 806 s, early 54 s, check-floorplan and its fault 3 s each)"
flow-28-1,095ef2c,place to final,,,,,,,"make route gds abstract FLOW_THREADS=8 from an empty build/ on a clean clone of 095ef2c, 108 min: 5_2_route, 5_3_eco, 5_4_eco, 6_final.odb (sha256 1abc8406...) and 6_final.lef byte-identical to run 27's; 6_final.gds content sha256 with time stamps cleared c34810c6..., as the manifest; signoff, views and own checks not repeated"
bench-29-1,0403f2b,bench,,,,,,,"the slot_count occasion 3 behind a core reset of 3 clk_core cycles that begins 6.8 ns or less ahead of byte 7 of a SLOT_COUNT write of 40, after 10240 and a core reset of 60 cycles, on rtl/ (+test=slot_count +after=core_reset_short): BENCH PASS, tev_ready up 26.85 ns (5.37 clk_ring cycles) after rst_core_n rose, bound 29.71 ns; on release 2.1's RTL (rtl/ of 4e8f42b): BENCH FAIL, Rx-Tx 21,824 Tc/16 where 2,080 was expected (19,744, 16 x N_TA 1234), tev_ready up 20.25 ns after the pin rose"
bench-29-released-1,0403f2b,bench,,,,,,,"make bench-released-2.1 (2 min 11 s): ta_queue fails in its last slot_count part (14 occasions and the first four slot_count occasions pass first) and +test=slot_count +after=core_reset_short fails, each with Rx-Tx 19,744 Tc/16 off (16 x N_TA 1234); the other eleven runs pass. make bench-released-2.0 with its reverse patch written again, and make bench-released (release 1.1), pass as before"
bench-29-fault-1,0403f2b,bench,,,,,,,"make bench-reset-end-fault: with the ring's SLOT_COUNT send held two clk_ring cycles after core_flag_seen falls, the short-reset run fails on its bound check, the core reset ending 37.21 ns after rst_core_n rose (bound 29.71 ns)"
function-29-1,0403f2b,function,,,,,,,"signoff run --only lock,design,bench,coverage,mutants on rtl/ with the new bench: 5 passed; bench 16 of 16 items, mutants 5 survivors, numbered 18, 29, 97, 98 and 99 in this draw: the results-bank write bit, the negative Rx-Tx clamp constant, core_rst_pin in core_hold, first_path fetch and result fp_ready, the five kinds of runs/mutants-3-survivors.rst"
flow-29-1,e9ea7c6,place,,,,,,,"make route gds abstract images picture FLOW_THREADS=8 from an empty build/ on a clean clone of e9ea7c6: synthesis to placement in 14 min; the spare stage stopped with FLW-0090: its check added the farthest sample point from a group centre (15.6 um) to the largest spread of a group's cells (3.8 um) and the 1.2 um slack, 20.6 um"
spares-fault-29-1,45b3fb5,spares,,,,,,,"flow/spares.tcl of 45b3fb5 with its first cover group dropped (a copy that sets centres to lrange 1 end before legalization), run on flow-29-1's 3_place.odb at 4 threads: the per-kind check fails with FLW-0090, reach 20.3 um (tielo); the stage as committed reads 17.4 um (nand2) on the same placement"
crossings-29-1,45b3fb5,signoff,,,,,,,"signoff run --record inside make signoff on flow-29-2's layout, before the crossing's gated_by named the new clear: crossings fails 6 of 7 (logic between stage 1 and 2 of u_cdc.u_slot_request_sync takes u_cdc.core_flag and u_cdc.u_core_answer_sync.q); signoff run --only crossings with both named under gated_by passes 7 of 7"
flow-29-2,45b3fb5,spares to final,0.0720,0.0,0.0035,0,0,,"make route gds abstract images picture FLOW_THREADS=8 in the build folder of flow-29-1 after the spare stage's per-kind check (31 min): spares every sample point within 16.2 um of a spare of each kind, reach 17.4 um (nand2); chains 19 x 493 or 494 on clk_core, 508 on clk_ring; tree 2,590 hold buffers, setup +47.7 ps at SS; grt no overflow, setup +17.8 ps, hold +25.1 ps at SS; detailed route 14 min, 0 violations; ECO stage extracted setup +72.0 / hold +8.4 ps at SS, +253.6 / +3.5 ps at FF, nothing repaired in either pass; 68,556 placed cells (runs/release-2.2-layout.rst)"
signoff-29-1,8d3c0a2,signoff,0.0720,0.0,0.0038,0,0,9857.2,"signoff run --record inside make signoff on flow-29-2's layout: SIGNOFF FAIL, 27 passed, crossings failed on the SLOT_COUNT request synchronizer's new clear (crossings-29-1); every other check passed; make signoff exit status 1"
signoff-29-2,29b15b2,signoff,0.0720,0.0,0.0038,0,0,9857.2,"signoff run --record alone on the same layout with the clear named under gated_by (21 min 31 s): SIGNOFF PASS, 28 passed; setup func +72.0 / +191.5 / +251.0 ps, hold +13.4 / +12.6 / +3.8 ps at SS / TT / FF; shift setup +685.5 / +765.2 / +808.8 ps; port skew clk_core 33.9 ps at SS; clock slew 41.8 ps at TT; 64.91 mW, IR VDD 1.51% VSS 1.54%; 65,523 synthesized and 68,556 placed cells; utilisation 53.78%; 375,367 um, 673,169 vias; DRC 0 in 63 windows, 42,141 stock markers; runs/signoff.csv rewritten"
own-29-1,8d3c0a2,own checks,,,,,,,"scripts/signoff.sh own checks on the release 2.2 layout: scan-shift 9,878 flops (170 spares) on 20 chains, fourstate 1,804 cycles, slvt 18.07%, outline 51.78% and 52.28% with spares, m7-bands 1,089 of 3,260 tracks and 0 shapes, pin-map-check 270 ports 0 differences, spare-check 1,105 cells 1.64% of 67,451 / 1.56%, reach 17.2 um, 28 gates above spare flops all opening in reset, power-ratios idle 14.34%, one TRP 44.57% of 22.25 mW; all passed"
integration-29-1,8d3c0a2,integration,,,,,,,"INTEGRATION PASS on the views of flow-29-2's layout written by make views inside make signoff: Liberty never optimistic beyond 0.002 ps, SDC views within 1.0 ps"
faults-29-1,29b15b2,own checks,,,,,,,"on the release 2.2 layout: make pin-map-fault (re_tvalid moved, rpt_valid missing), make spare-check-fault DB=build/flow/6_final.odb (removed, untied, moved, observed, shut) and make m7-bands-fault DB=build/flow/6_final.odb LEF=build/flow/6_final.lef (a wire across a band, the stock abstract, the last band narrowed to 1,086 of 3,260 tracks) each fail as required"
release-6,5640189,release,0.0720,0.0,0.0038,0,0,9857.2,"signoff run --release on a clean clone of 5640189 with the layout of run 29-2: SIGNOFF PASS, 29 passed, the record check 20 of 20 within 2% of runs/signoff.csv, 23 min 53 s; the manifest step of make views on the same clone then wrote runs/release-2.2-MANIFEST.txt (commit 5640189, clean; database sha256 2e1d31bb...)"
ci-30-1,e84aad1,ci,,,,,,,".ci/run on a clean clone with an empty HOME: 15 steps pass in 17 min 15 s (function 319 s, bench-released 114 s, bench-released-2.0 217 s, bench-released-2.1 143 s, bench-stream-close 225 s, place 871 s, early 78 s, check-floorplan and its fault 6 s each)"
