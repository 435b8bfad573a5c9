eco-stage-1: the flow's ECO stage with held wires
==================================================

The flow's ECO stage (flow/eco.tcl) repairs the routed database on extracted
parasitics. Until release 1.1 its repair branch removed every signal wire and
routed the whole design again from the guides, and it was never taken, since
the released layout needed no repair. From release 2.0 the branch routes only
the nets whose pins the repair changed, with every other wire held, by the ECO
tools of release 1.1 (eco/route_rounds.sh). A full reroute remains only as the
fallback when markers stay after three rounds.

The branch was run once, on the routed database of the first spare-cell trial
(release 1.0.1's netlist with spare cells, flow of d557598 up to routing, 6
threads). Extraction found a hold miss on three scan_in paths and one more:

::

    timing slow: setup wns 54.2 tns 0.0, hold wns -4.6 tns -4.6 ps
    timing fast: setup wns 259.5 tns 0.0, hold wns -3.3 tns -3.3 ps
    eco: round 1 starts with 0 slew and 0 capacitance violations, setup met, hold failing
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    eco: round 1 changed 10 nets

The ten nets were routed in a scratch session with 68,198 held nets turned
into special wiring (1,210,873 shapes), written into the repaired database and
checked by the router's rule check around them:

==========  =================================  ===============================
Round       Markers on the changed nets        Kind
==========  =================================  ===============================
1           8                                  corner spacing (M2, M3) and
                                               end-of-line spacing (M3)
2           1                                  end-of-line spacing (M3)
3           0
==========  =================================  ===============================

The stage took 41 min, most of it in the three scratch sessions. Timing after
the repair was not measured in this trial, since the finishing stage and
signoff judge the result. The fallback was not taken and has not been run
since release 1.0.
