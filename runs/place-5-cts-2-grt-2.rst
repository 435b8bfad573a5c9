Second back-end run: write-bus lane, strap offset, clock tree and global route
==============================================================================

The RTL gained the mid-span register on the ingest's bank write bus (commit
ce0a664). Synthesis gave 66,724 cells. The placement and back-end stages then
met four problems, each fixed in the flow before the run recorded here.

Legalizer crash. With the placement regions of the feeder channels and the
correlator strips, any placement padding crashed detailed placement
(signal 11 in ``PlacementDRC::checkPadding`` under ``placeGroups``), and
without padding it stopped with DPL-0036 on repair and clock buffers: those
join no group, and the legalizer keeps ungrouped cells out of the regions, so
a buffer over a bank or deep inside a strip found no legal row within reach.
Legalization now runs without padding, after every ungrouped cell inside a
region joins that region's group.

Write-bus lane. Joining the buffers that repair drops on the long write-bus
nets into the channels overfilled channel 2 (DPL-0017). The strips now start
eight rows above the bank row, and the lane between holds the bus, its
mid-span register and its buffers; the legalizer may move a cell 170 rows, a
bank's height, to reach it. Left to the placer, the 80 register flops spread
over half the die and their leaf clock net reached 82.6 ps of slew at SS, so
they and their clock gate sit in a region 30 um wide at mid-span of the lane.

Pin access. A first detailed route of the earlier floorplan converged slowly
(3,625 violations after the first pass, 1,544 after nine). They lay on two pin
edges only: RE bank 0 (x = 17.81 um, 589 markers) and the results bank
(x = 190.48 um, about 820), where an M5 VDD/VSS strap pair covered the pin
edge, the only access to the M4 pins. The M5 strap offset is now chosen from
the macros' pin edges: 4.692 um, which keeps every pin edge 0.392 um clear.

Scan inputs. Once stitched, each scan_in drives a chain, and signoff's early
check failed ``input_delay/func`` on the 20 inputs without a functional input
delay. A second functional SDC gives them the RE stream's budget.

=====================================  ===========  ==========  ==========
Point                                  SS setup     SS hold     FF hold
=====================================  ===========  ==========  ==========
placement, ideal clocks                +143.6       n/a         n/a
after stitch, ideal clocks             +87.7        n/a         n/a
after the tree and repair              +26.0        +20.0       +14.9
global route, before repair            -12.1        +8.1        -3.2
global route, after repair             +7.3         +12.4       +10.0
=====================================  ===========  ==========  ==========

Slack in ps, both corners loaded, placement or global-route parasitics, 5%
OCV; TNS is 0 after each repair. The stitch made 19 chains of 482 or 483 flops
on clk_core and one of 472 on clk_ring. The tree's hold repair added 6,450
buffers, most on the scan inputs. After global routing the mean clk_core
arrival at SS is 385.6 ps (335.7 to 436.7), the port registers lie within
11.8 ps of it (limit 47.1), and the worst clock-pin slew over both corners is
49.7 ps. Global routing ended with no overflow (usage 30.2%, M3 50.2%, M2
42.4%) at 54% utilization.

Lines from 5_1_grt.log::

   clock clk_core slow: 9173 sinks, mean 385.6 ps, min 335.7, max 436.7; 204 port registers within 11.8 ps of the mean (limit 47.1)
   clock pins: worst slew 49.7 ps over both corners, 0 above 60 ps
   timing slow: setup wns 7.3 tns 0.0, hold wns 12.4 tns 0.0 ps
   timing fast: setup wns 253.3 tns 0.0, hold wns 10.0 tns 0.0 ps

Detailed routing on this database (route-2) stopped with DRT-0255 on the pins
of the profile and results banks, whose pin edges lay 24 and 38 nm off the M5
track phase that the RE banks keep (a track 8 nm west of an R0 macro's pin
edge). The floorplan now places both on that phase as well.

::

   [ERROR DRT-0255] Maze Route cannot find path of net profile_read_data\[26\] in worker of routeBox ( 99750 119700 ) ( 103740 123690 ).
   [ERROR DRT-0255] Maze Route cannot find path of net results_read_data\[31\] in worker of routeBox ( 187530 127680 ) ( 191520 131670 ).
