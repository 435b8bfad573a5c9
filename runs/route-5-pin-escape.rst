Macro pin escape and leaf-order scan chains
===========================================

The first full pass (route-4) left 495 router markers after eight passes,
349 on the results bank's pin edge and about 18 on each RE bank's. Sorted by
rule, layer and place, every one of them lay within 0.05 um of a macro pin
edge:

=======================  ======  =====
Rule                     Layer   Count
=======================  ======  =====
Lef58EolKeepOut          M5      129
Rect Only                M4      56
Short                    M4      49
Metal Spacing            M4      21
Short                    M5      20
Lef58SpacingEndOfLine    M5      18
Lef58EolKeepOut          M4      17
Cut Short                V4      17
=======================  ======  =====

A typical group, at results_read_data[25], pin rd_out[25] at y = 130.008 to
130.032 um::

   Rect Only | net:results_read_data\[25\] | (190.7630, 130.0080) - (190.7870, 130.0560) on Layer M4
   Short     | net:results_read_data\[25\] inst:u_results_ram/u_macro | (190.7720, 130.0320) - (190.7870, 130.0560) on Layer M4
   Cut Short | net:results_read_data\[25\] | (190.7520, 130.0320) - (190.7760, 130.0320) on Layer V4

The wire reached the pin from the M4 track at y = 130.044, 24 nm above the
pin's centre. M4 is right-way, on-grid and rectangle-only in the kit, and the
macro rows stood at y = 1.080 and 126.360 um, which put every pin centre
halfway between two M4 tracks (pitch 0.048, offset 0.012). Each pin was
therefore reached by a jog, and at the results bank's 0.144 um pitch the jogs
and their V4 and M5 stubs collided. Pin access confirmed it: the routed
database of route-4 warned DRT-0418 (no pins on the routing grid) on the RE
bank pins, and pin access found via access points only.

The floorplan now places each macro at the nearest y that puts its pins on M4
tracks (a multiple of 0.048 um): the RE banks 24 nm above the south core edge
and the profile and results banks 24 nm below the north edge. The
specification's Macro pin escape section derives the escape depth from the
pin pitch and the V4 and M5 rules (0.144 um at the results bank), inside both
the 1.08 um halo and the strap clearance.

The scan chains were restitched after the tree in the same run. Stitched by
placement, 8,817 of the 9,625 scan hops joined flops on different leaf nets,
and those hops carried 5,660 of the 6,545 hold buffers of final-1, while the
808 hops inside one leaf carried one. Ordered leaf by leaf, 852 hops cross
leaves.

Run route-5 (commit ba21b20, netlist of synth-3, eight threads):

==============================  =====================  =====================
Figure                          route-4 / cts-3        route-5 / cts-4
==============================  =====================  =====================
Hold buffers after the tree     6,926                  2,604
Hops between clock leaves       8,817                  852
Macro access points             491 via                491 planar
Detailed routing passes         8 (capped)             7, to the end
Markers after routing           495                    0
Detailed routing time           over 50 min            17 min
==============================  =====================  =====================

Passes of route-5: 16,639, 1,490, 730, 7, 1, 1, 0 markers.

Not judged here: the run used the netlist before the clock-gating change of
43e59fc, so its power and timing figures are not those of the release; the
same flow ran again from synthesis on the changed RTL.
