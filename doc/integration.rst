Vertex selector integration notes
=================================

The vertex selector is delivered as one flat hard macro with its pins on the
block edge, its supply pins on TopMetal1 and no routing on TopMetal2. This page
gives what you need to place it in the trigger ASIC: the outline and pin
sides, the power connection, the clocks and resets at the boundary, the timing
budgets, scan, and the views that the hand-off contains.

Outline and floorplan
---------------------

The core is a 1.6:1 rectangle with its long edges north and south. It was
sized at RTL freeze at 53% utilization from the synthesized area of the
standard cells, with every flop counted at the area of its scan cell
(sg13g2_sdfrbpq_1, 63.5 um2 against 49.0 um2 for the plain flop), plus the six
SRAMs:

=========================================  ====================
Item                                       Value
=========================================  ====================
Standard cells, flops at scan-cell area    0.654 mm2
Six SRAMs                                  0.646 mm2
Core at 53%                                2.452 mm2
Core, snapped to 4127 sites by 328 rows    1980.96 x 1239.84 um
Die, with a 10.08 um margin on every side  2001.12 x 1260.00 um
=========================================  ====================

The plan's first estimate (0.72 mm2 of cells) gave 2030 um by 1270 um, which
the trial layout used.

===========================  ===============  =================  ==============
Macro                        Size (um)        Place              Pin edge faces
===========================  ===============  =================  ==============
Cluster SRAM, half 0         784.48 x 191.34  north-west corner  south
Cluster SRAM, half 1         784.48 x 191.34  south-west corner  north
Track SRAM, arm 0 and arm 1  416.64 x 191.34  north edge         south
Queue bank 0 and bank 1      784.48 x 118.78  south-east         each other
===========================  ===============  =================  ==============

Every SRAM has all its signal pins on one long edge, and each faces the logic
that uses it. Ingest, the veto and the pair generator sit in the west between
the two cluster SRAMs. The track file sits under the track SRAMs. The solver
lane runs west to east across the centre, with its pipeline registers placed
by script in bit-sliced columns, one column a stage and one row a bit. The
queue logic, the decision unit and the merger ports share the channel between
the two queue banks. Their cells, and the logic in front of their inputs, are
held in the channel by a placement group during global placement. The queue
banks stand 24 um in from the east edge, and that strip is kept free of cells,
so that the candidate word and the nets that go around bank 1 have routing
tracks into the channel.

Pins
----

=====  ================================================================================================================================
Edge   Ports
=====  ================================================================================================================================
West   ``cluster0_*`` and ``cluster1_*``, between the two cluster SRAMs
North  ``track_*``
East   ``merger_*``, in the channel between the two queue banks
South  ``ahb_*``, ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
=====  ================================================================================================================================

Signals use Metal1 to Metal5 only, so the chip can route over the block on
TopMetal1 between the block's supply straps and freely on TopMetal2.

Power
-----

The grid has Metal1 rails, Metal5 straps and TopMetal1 straps. The TopMetal1
straps are the block's supply pins ``VDD`` and ``VSS``: 2.2 um wide, run
north to south, 75 um apart. The Metal5 straps run east to west, 2.2 um wide at
a 75.6 um pitch, each midway between two rails so that the rails' via stacks to
TopMetal1 keep their room. Over every SRAM, Metal5 straps 40 um apart cross
the macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and join
the TopMetal1 straps above. Rows are cut around each SRAM, so no rail runs
over a macro.

Static IR drop is at most 3% on each rail at the typical corner. The chip
feeds the block from its TopMetal2 straps where they cross the block's
TopMetal1 straps. The flow assumes TopMetal2 straps 100 um apart for each net
(VDD at y = 50 + 100k um, VSS at y = 100k um from the die corner), which gives
351 VDD and 324 VSS feed points. If the chip's straps are further apart, the
drop rises. Because the drops of the chip's grid and of the block's grid add,
the chip must keep its own drop at the block's pins within its share of the
budget.

Hand-off views
--------------

``make layout`` writes the GDS into ``build/vertex_selector/final/`` and the
other views into ``build/vertex_selector/views/``:

===============================  ===================================================
File                             Content
===============================  ===================================================
``vertex_selector.gds``          Layout, merged with the kit's cell and SRAM layouts
``vertex_selector.lef``          Abstract with pins and obstructions
``vertex_selector_slow.lib``     Timing view at 1.08 V, 125 C
``vertex_selector_typ.lib``      Timing view at 1.20 V, 25 C
``vertex_selector_fast.lib``     Timing view at 1.32 V, -40 C
``vertex_selector.v``            Final netlist
``vertex_selector.CORNER.spef``  Parasitics for each corner
``vertex_selector.sdc``          Constraints of the ``func`` mode
===============================  ===================================================

Each timing view is written in a session of its own, from constraints without
the driving cells, so that no view takes another corner's clock-to-output. The
views describe the ``func`` mode (``scan_en`` and ``test_mode`` at 0).

Clocks and resets
-----------------

``core_clk`` and ``fabric_clk`` are asynchronous to each other. Each enters
the block on the south edge and has its own tree inside the block. Both
resets must be held low for at least 8 ``core_clk`` cycles and 4
``fabric_clk`` cycles with both clocks running. ``fabric_rst_n`` must be
released synchronously to ``fabric_clk``; ``core_rst_n`` may be released at
any time.

Timing budgets
--------------

The port delays below are the share of the period that the neighbours use
outside the block, counted from the mean clock arrival at the block's
registers.

=============  ============  =================
Ports          Clock         Outside the block
=============  ============  =================
``cluster*_``  ``core_clk``  3.74 ns (45%)
``track_*``    ``core_clk``  4.16 ns (50%)
``merger_*``   ``core_clk``  5.41 ns (65%)
``ahb_*``      fabric_clk    10 ns
=============  ============  =================

Scan
----

In ``shift`` mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
25 MHz. Chains 0 to 6 are on ``core_clk`` and chain 7 on ``fabric_clk``, from
``scan_in[n]`` to ``scan_out[n]``.
