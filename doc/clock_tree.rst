Clock tree
==========

souris_mrtt has one tree for each clock port. Both are built after the scan
chains are stitched and the placement is legal, by the flow's clock tree
stage, and both are timed with propagated clocks from then on.

Sinks
-----

=========  =========  ===========  ======  ===================================
Clock      Registers  Clock gates  SRAMs   Gated units
=========  =========  ===========  ======  ===================================
clk_core   9,210      61           10      PEs, feeders, NCOs and every unit
clk_ring   498        2            none    configuration registers, SLOT_COUNT copy
=========  =========  ===========  ======  ===================================

Every register of a gated unit belongs to the root clock of its gate. The
gates are ICGx1_ASAP7_75t_R cells, and each is a sink of the tree above it
and the root of a subtree of its own.

The gate counts are those of the RTL. Of the 61 gates on clk_core, 55 gate
the unit datapaths and the bank write bus, and six gate register groups on
their own load (the configuration copy and held status of the CDC, the
entries of both skid buffers, the report output register and the performance
figures). On clk_ring the ring node's configuration registers and the CDC's
held copy of SLOT_COUNT are the two gated groups. The groups and their enables are listed in the souris_mrtt
specification, section Clock gating.

Buffers and wires
-----------------

The root buffer is BUFx24_ASAP7_75t_L and every other clock buffer is
BUFx12_ASAP7_75t_L. Sinks are clustered at most 12 to a leaf buffer within a
diameter of 25 um, and the levels of the gated subtrees are balanced against
the free-running branches. Clock nets are routed on M4 to M7 with no
non-default rule. The tree is built and repaired with the M5 resistance and
capacitance for clock wires (about 19 ohm/um), because the platform's default
of 51 ohm/um overstates the insertion delay by about half.

Clock gates
-----------

Before the tree is built every gate that lies more than 10 um from the centre
of its registers is moved there. The feeder gates were placed in their
channels while most of their registers are outside them, and without the move
the feeder branches arrived up to 70 ps after the rest of the tree.

SRAM clocks
-----------

The tree builder gives macros a tree of their own, which clocks them well
ahead of the registers, so the clock pins of the ten SRAMs are disconnected
before the tree is built. Afterwards each SRAM gets its own BUFx12_ASAP7_75t_L
beside its clock pin, fed from the net one level above the leaves of the
free-running clk_core tree nearest to the pin. The SRAMs are therefore
clocked with the registers, and their 50 ps hold requirement is met by hold
buffers on their inputs.

Targets
-------

=========================================  ===================================
Item                                       Limit
=========================================  ===================================
clock-pin slew at TT                       60 ps
port registers, distance from the mean     5% of the period at every corner
arrival                                    (47.1 ps for clk_core)
setup and hold after repair                no violation at SS and FF
=========================================  ===================================

The flow holds the clock paths to a maximum transition of 60 ps at every
corner, which covers the typical limit with margin. Port registers sit on
free-running branches.

Timing after the tree
---------------------

Once the tree is built, ``::clock_tree_built`` is set and the functional SDC
is read again, so that the port budgets count from the register nearest the
mean arrival. Setup and hold are then repaired with the SS and FF libraries
loaded together (the SRAMs' typical views in both), with margins of 10 ps for
setup and 15 ps for hold, and the placement is legalized again. The same
repair is repeated on the global-route parasitics before detailed routing.

Hold on the scan inputs needed most of the hold buffers. Each chain joins QN
to the next SI with no logic between, so a skew of a few tens of
picoseconds between neighbouring registers breaks the SI hold check, which
is the same in both modes. Stitched by placement, most hops joined registers
on different leaves, so the chains are stitched again once the tree is built,
leaf by leaf: only the hops between leaves can then need a hold buffer. In
run final-3 that left 873 of 9,623 hops between leaves and 1,729 hold
buffers, against 6,545 in final-1.
