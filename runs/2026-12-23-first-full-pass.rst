First full pass to GDS
======================

The placed trial netlist was taken through the clock tree, routing, an ECO
round, the GDS merge and the hand-off views on the first-estimate outline
(2030 x 1270 um), with the flow of commit a767db2 and the RTL of commit
a234975, at 8 threads. ``make layout`` takes about 75 seconds.

=============================  =========  =======  ==========  ========================
Stage                          WNS (ns)   TNS      Hold (ns)   Other
=============================  =========  =======  ==========  ========================
Placement (ideal clocks)       +0.973     0        --          utilization 51.3%
Clock tree, repaired           +0.191     0        +0.033      tree skew 114 ps
Global route, repaired         +0.366     0        +0.058      overflow 111 tracks
Detailed route, extracted      -0.350     -2.237   +0.032      0 router violations
ECO, one round                 +0.028     0        +0.079      0 violations, 0 antennas
=============================  =========  =======  ==========  ========================

The sign-off command then ran the layout, timing and deck groups on this
layout, one set of groups at a time. Its first run failed DRC::

    FAIL  drc  3 of 4 items passed, 1453 s
      fail rule/M1.e: 2 of '5.16. M1.e Min. space of Metal1 lines ...' at (1608.61, 130.23)

The two markers were Metal1 wires of the router just above a queue SRAM's top
edge, beside the macro's own Metal1. The route stage now keeps a 0.5 um Metal1
keep-out ring around every SRAM. An earlier run had also failed the clock-pin
slew (410 ps against 150 ps at typical); the ECO now sizes up or adds the clock
buffers behind it. The following run passed placement, grid, antenna, macros,
electrical, slack (setup +0.163 ns, hold +0.097 ns), clocks, LVS and DRC, and
failed one routing item::

    fail rules/Metal_Spacing/Metal1: 2 in .../routing/violations.txt:
      net6824 at 1662.642 957.810 um, net6824 at 1662.642 958.058 um

Both markers lie within one net, on router patches that the router's own check
and the DRC deck accept. Global routing also overflows by about 110 tracks in
the 10 um strip between queue bank 1 and the east edge, where nets of the
queue and merger logic placed north of the bank run down into the merger
channel. Detailed routing resolves it, but the flow's own rule is to start
detailed routing only without overflow, so the route stage stops unless
``ROUTE_OVERFLOW_LIMIT`` is raised. Both are the next work, on the frozen
outline.

Not run here: power and IR at the workload's activity, gate-level simulation,
equivalence of the final netlist, coverage, mutants and the bench.

.. image:: first_full_pass.png
   :width: 640
