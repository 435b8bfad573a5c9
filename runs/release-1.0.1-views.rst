Release 1.0.1: the release 1.0 layout rebuilt, and views a top level reads unchanged
===================================================================================

The views of release 1.0 could not be taken by the modem top level as they
stood. Both SDC files sourced /opt/signoff/sdc.tcl and set
``::clock_tree_built`` first, so that their budgets were computed when read.
The Liberty views came from write_timing_model, which sets the derates aside
and writes one clock-to-output for setup and hold, so flat timing with the
block's derates needed up to 28.5 ps more than the SS view gave. VDD and VSS
were plain input pins in the Liberty, the three SPEF files were one
extraction under three corner names, and shift mode had no view.

Layout (final-4) and release run (release-2)
--------------------------------------------

``make route gds abstract`` on a clean clone of a574fd8, with build/ empty and
8 threads, rebuilt the layout in 1 h 36 min. Its routing stage needed no
repair (``eco: round 1 starts with 0 slew and 0 capacitance violations, setup
met, hold met``). The database is byte-identical to that of release 1.0:

::

   a083611f0555b92015c6700c2ee80e4f5513206c99e1da28e16f27382de1ff92  6_final.odb
   46a72ee3d854f1cf4bba383d484bb81c1145813f14c37a2521a7149f6deec30f  6_final.gds

The stream's sha256 differs from that of the earlier rebuild (3ef11517...)
because KLayout writes the date of writing into the stream's library and
structure records. A second stream written from the same database by the same
command differed from the first in 1,110 bytes, and with the time stamps
cleared both give 6498f2d8f6f2052ff9565dddda6457520632df153fe0776e170b43ca5cc1ea62
(``scripts/integration.py gds-content``). The manifest now states both
digests.

``signoff run --release`` on this layout (release-2, configuration unchanged
since ca431f7) gave ``SIGNOFF PASS souris_mrtt: 29 passed``, with setup
+28.0 ps and hold +5.0 ps, 64.77 mW and profile_cycles_per_16_passes 32,807,
all equal to release-1.

SDC views
---------

flow/view_constraints.tcl reads the project's SDC of a mode on the routed
database at one corner and writes it again with each ``{*}$core`` budget as
a number from the clock port. The first version subtracted the late
reference arrival from the maximum output delays; the project's SDC under
OpenSTA uses the late arrival of its reference register for the maximum and
the early one for the minimum, on outputs as on inputs, and 152 output
endpoints were off by 1,395 ps on the placed database until that was
changed. The views also lacked ``set_propagated_clock``, which the project's
SDC gets from sdc.tcl. With both fixed, every endpoint matches within the
1 fs of the printout.

Two endpoints (u_core_reset/_3_/B and u_ring_reset/_3_/B, where the reset's
``set_max_delay`` ends at a gate that test_mode holds) were listed by
OpenROAD's endpoint list and not by OpenSTA's before a search. The check now
searches first and also asks for every endpoint of the project's table.

Liberty views (views-1, views-2)
--------------------------------

The views are measured with the derates in force over a grid of port slews
(0, 40 and 120 ps) and output loads (1 to 32 fF), and come as late and early
libraries, since a timer reads one clock-to-output table for both setup and
hold: two timing groups between the same pins in one library were both read
with the first group's values (``report_edges`` gave 552.79 for both where
the second held 486.00).

The first one-sided comparison with the SDC's driving cells, on the shift-mode
views (views-1), failed on 859 values: setup and the earliest clock-to-output
were optimistic by up to 5.49 ps at SS and 4.11 ps at FF, while hold and the
latest clock-to-output were pessimistic. The SDC's BUFx2 drives the view's
clock pin as one lumped capacitance of 13.8 fF, where the block's clock net
has its resistance, so in the top level the edge arrives later and slower.
The views now add a port allowance of 7 ps to setup and take it from the
earliest clock-to-output.

The interpolation guard of each table, the bound of linear interpolation from
the second difference of its three points, is 3.2 to 3.7 ps (largest at the
reset and ring inputs, whose delay bends most between 0 and 40 ps of slew).
``make views`` at 8a24195 on a clean checkout (views-2) wrote the views of
runs/release-1.0.1-MANIFEST.txt. Its timing model sessions ran side by side,
15 minutes in shift mode and 28 in functional mode.

Integration check (integration-3, integration-fault-1)
------------------------------------------------------

``make integration`` on views-2 (11 min): ``INTEGRATION PASS``. Every one of
the 20,121 functional and 2,753 shift-mode endpoints had the project's slack
within 0.001 ps at SS, TT and FF. The ten Liberty views were pessimistic by
0.96 to 7.90 ps against flat timing with the derates, and never optimistic;
doc/integration.rst gives the table.

``make integration-fault`` failed the check on each of the eight bad view
sets (lines below).

::

   driver   fail liberty func_FF: clock-to-output, late at re_tready (clk_core, rise) Liberty 375.617 ps,
            flat 355.349 ps, pessimistic beyond 9.698 ps
   pin      fail pins: re_tvalid lies on east, not west
   outline  fail outline: LEF (208.638, 149.04), GDS (208.602, 149.04) and die (208.602, 149.04) differ
   port     fail ports: the Liberty func_TT_late lacks 1 netlist ports: rpt_valid
   sdc      fail sdc shift_SS: port 'rpt_valid_n' not found. (OpenSTA)
   nominal  fail liberty func_SS: setup at re_tdata[0] (clk_core, rise) Liberty -175.647 ps,
            flat -155.722 ps, optimistic by 19.925 ps
   source   fail sdc func_TT: sources a file
            fail sdc func_TT: sources /opt/signoff/sdc.tcl (OpenSTA)
   supply   fail supplies: the Liberty func_FF_early gives VDD as signal pins
   integration-fault: the check failed on each of driver pin outline port sdc nominal source supply

The driver fault is measured at the clock port's slew of 0 alone, to save
time, so its tolerance is 9.7 ps rather than about 14.5 ps; its views are
21 ps too late at re_tready, which fails either tolerance.

Lint (lint-1)
-------------

``make lint`` reads the ICG cell's model from the kit in library mode and
ends with ``lint: pass, no unwaived warnings`` in 2.4 s; 73 warnings are
waived by the 18 lint_off lines of scripts/lint.vlt, each with its reason, 37 of them in
the kit's cell file. ``make lint-fault`` adds an unread signal to a copy of
the skid buffer and fails on ``%Warning-UNUSEDSIGNAL ... 'pin_seen'``.

Not run
-------

No modem top level was timed with the views. The views were not read by any
tool other than OpenROAD and OpenSTA. The grid's guard was not checked against
a denser grid, and the port allowance rests on the shift-mode comparison of
this layout with the SDC's BUFx2; a stronger driver at the clock pins would
show less of that error.
