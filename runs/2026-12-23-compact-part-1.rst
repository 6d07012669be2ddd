Release 1.2C, part 1: the compact variant through placement and global route
============================================================================

Release 1.2C hardens the 1.2 function as a new layout at 65% starting
utilization, in place of 53% for 1.x. This record covers the first part:
synthesis of the 1.2 sources, floorplan, placement, scan stitching, spares,
clock tree and global routing, judged at four placer seeds, with the early
sign-off of the placed variant. Routing, the sign-off run, the die-area goal
and the release are the second part and were not run.

Unless a line says otherwise, every figure below comes from the working build
of the commit that adds this record, with the variant's targets
(``make compact-ci``, ``make compact-route-margin THREADS=4``,
``make compact-pictures``, ``make compact-placed-timing
PLACED_STAGES="spares cts groute"``) at 8 threads, the default placer seed,
and the seed runs at 4 threads, four side by side. The 1.0, 1.1 and 1.2
layouts were first rebuilt in the same build folder and matched their
records (DEF sha256 5a615b59..., 0d968513..., 4d72f9e3...).

Structure
---------

The variant lives in ``compact/``: its settings (``compact/settings.tcl``,
which reads ``flow/settings.tcl`` and states again what differs), one script
per stage, its pin, lane column, corner strip and spare scripts, its make
include ``compact/compact.mk`` and its build folder ``build/compact``. Only
the ``compact-*`` targets run it. It synthesizes the 1.2 copy of the sources
(``build/metal/src``, made by the 1.2 rules from both patches) with the
synthesis script and settings of 1.x.

The inputs of the 1.0, 1.1 and 1.2 builds against commit 6817782, the last
commit of release 1.2::

    $ git diff --stat 6817782 -- flow eco tools constraints rtl tb model tests \
          design.json signoff.mk signoff/vertex_selector.toml \
          signoff/vertex_selector_eco.toml signoff/vertex_selector_metal.toml \
          signoff/vertex_selector.limits.toml signoff/vertex_selector.feeds.toml
    (no output)
    $ git diff --stat 6817782 -- Makefile scripts
     Makefile                    |   4 +-
     scripts/check_floorplan.tcl | 163 +++++++++++++++++++++++++++++++++++++++++---
     scripts/feed_points.py      |   7 +-
     3 files changed, 162 insertions(+), 12 deletions(-)

``flow/settings.tcl``, every flow script, ``eco/spares.tcl`` and the 1.1
and 1.2 make rules (``eco/eco.mk``, ``eco/metal.mk``, ``eco/views.mk``,
``eco/metal_views.mk``) are byte-identical. The Makefile differs by the line
that includes ``compact/compact.mk`` and its comment. ``compact/compact.mk``
adds a prerequisite to ``make metal`` (the check of the 1.2 DEF, R8-3) and
to ``make ci`` (``compact-ci``), and leaves every rule of 1.x as it was. The
floorplan check is a check, not a build input: its new items run only on
request, and on 1.0 (``make check-floorplan``) it runs the items it ran
before and now says which groups it left out. The feed-point writer takes the
name of the make target for its header; the 1.x feed-point file comes out
byte-identical (``make check-feed-points`` passes). The three rebuilt DEFs above
match their records.

Outline
-------

65% is counted as 1.0 counted 53%: the cells of the synthesis with every
flop at the area of its scan cell, plus the six SRAMs, over the core.

==========================================  ========================================
Item                                        Value
==========================================  ========================================
Synthesis of the 1.2 sources                31,326 cells without buffers and ties,
                                            6401 flops, 565,086 um2
Cells with flops at the scan cell's area    657,909 um2 (synthesis), 658,181 um2
                                            after the scan swap of the floorplan
Six SRAMs                                   646,006 um2
Core for 65%                                2,006,465 um2
Core, built                                 1793.28 x 1118.88 um, 3736 sites by
                                            296 rows of 3.78 um
Die, 10.08 um margin on every side          1813.44 x 1142.82 um, 2,072,435.5 um2
Aspect ratio of the core                    1.603:1, long edges north and south
Starting utilization (floorplan check)      65.00% (32,792 cells and SRAMs,
                                            1,304,187 um2)
1.x for comparison                          die 2001.12 x 1260.00 um, 2,521,411 um2
==========================================  ========================================

An earlier version of this record gave the die as 2,072,429 um2, which is
not the product of its sides. The figure above is corrected, and from part 2
on the documents quote the sign-off command's ``die_area_um2``.

The settings ask for 297 rows, because the floorplan snaps the core's lower
edge up to the row grid and builds one row fewer, as in 1.0. The die is
17.8% smaller than that of 1.x. The die-area goal is not in the locked
limits of the variant yet (R9-3); it is to be the built die plus 1 um2.

Floorplan
---------

The floorplan keeps the 1.x arrangement, tighter. The cluster SRAMs stand in
the west corners, the track SRAMs of arms 0 and 1 on the north edge 40 um
apart, the two queue banks in the south-east corner with the queue channel
between them and the merger pins on the east edge beside it.

==============================  ==========  =========================  ======================
SRAM                            Orient      Lower left to upper right  Pin edge faces
==============================  ==========  =========================  ======================
Cluster half 0                  R0          10.08 937.44 to 794.56     south
                                            1128.78
Cluster half 1                  MX          10.08 11.34 to 794.56      north
                                            202.68
Track arm 0                     R0          834.72 937.44 to 1251.36   south
                                            1128.78
Track arm 1                     R0          1291.68 937.44 to 1708.32  south
                                            1128.78
Queue bank 0                    MX          978.72 11.34 to 1763.20    north (the channel)
                                            130.12
Queue bank 1                    R0          978.72 230.58 to 1763.20   south (the channel)
                                            349.36
==============================  ==========  =========================  ======================

The keep-outs were derived again from the variant's own placement (default
seed, global route stage), against the 1.0 layout at the same stage:

======================================  ====================  ====================  ==========
Keep-out                                1.2C                  1.0                   Setting
======================================  ====================  ====================  ==========
30 um strips, cluster and track pins    31 to 136 hold        29 to 134 hold        30 um,
                                        buffers, 12 to 17%    buffers, 11 to 16%    kept
                                        cell density          cell density
10 um strips, queue bank pins           133 and 181 hold      185 and 232 hold      10 um,
                                        buffers, 50 to 56%    buffers, 52 to 62%    kept
Queue channel (100 um)                  75% cell density      77% cell density      kept
Route channel east of bank 1            64 nets cross the     44 nets               24 to
                                        bank's middle height                        40 um
Strip west of bank 1, 25% cap           190 nets within       160 nets              24 to
                                        95 um of the bank                           30 um
Halo round each SRAM                    same SRAMs            --                    6 um, kept
======================================  ====================  ====================  ==========

The SRAMs and the cells beside them are the same as in 1.x, so the keep-outs
that serve the SRAM pins keep their sizes. What changed is the traffic round
queue bank 1: every net from the lane, the counters and the registers north
of the 785 um bank into the channel passes one of its ends, and the smaller
core packs more of those cells near them.

The grid is that of 1.x for the new outline: Metal1 rails, Metal5 straps
75.6 um apart, TopMetal1 straps 2.2 um wide, 75 um apart for each net from
an offset of 20 um (48 straps), rail via stacks of two columns. The feed
points of the chip's TopMetal2 straps, assumed 100 um apart, are written
from the variant's settings into ``signoff/vertex_selector_compact.feeds.toml``
(264 VDD and 264 VSS points; ``make check-compact-feed-points`` passes).

Pins
----

``compact/pins.tcl`` reads the signal pins of the 1.2 final DEF, after
``make metal-final`` has checked that DEF against the 1.2 record's sha256,
sorts them onto their edges, and spreads each edge's pins evenly over the
1.x region of that edge in the 1.2 order, on the routing tracks, with the
1.2 layer and shape. West 134 pins (y 234.99 to 905.31 um), north 43
(x 1718.64 to 1799.28), east 83 (y 145.95 to 214.83, in the channel between
the banks), south 104 (x 812.40 to 960.72). The floorplan check compares
each edge's order with the 1.2 DEF (``pin_order_*``: all four edges in
order), and the sign-off command's frozen check against the 1.2 final DEF
as start passed on the placed variant (run with ``-D
layout=build/compact/spares/vertex_selector --only frozen``)::

    PASS  frozen       2 of 2 items passed, 35 s
      ports: 0 changes
      pin_order: 0 changes

So the sign-off command compares the order across the two outlines, and no
pending row was needed.

Lane columns
------------

The lane band runs from y 370.36 to 886.44 um, 136 rows, and x 849.72 to
1788.36 um. Stage 4, the product stage, has 148 register bits here (the plan
counted 164) and takes two columns; every other stage takes one, so nine
stages take ten columns at a pitch of 93.86 um, the extra column counted in
the pitch. Each column is moved to the nearest site at least 2.4 um clear of
a TopMetal1 strap:

======  =======  ========================
Stage   Bits     Column x (um)
======  =======  ========================
1       125      858.72 to 876.00
2       134      943.68 to 960.96
3       103      1046.40 to 1063.68
4       148      1131.36 to 1148.16 and
                 1158.72 to 1175.52
5       82       1319.04 to 1335.84
6       82       1421.28 to 1438.08
7       82       1506.72 to 1524.00
8       82       1608.96 to 1626.24
9       66       1694.40 to 1711.20
======  =======  ========================

The floorplan check's new item ``lane_columns`` tests every lane register
against every strap::

    PASS lane_columns: 904 lane registers in 10 columns, 48 TopMetal1 straps,
      0 registers closer than 2.4 um to a strap
    PASS bitslice: 904 lane registers, 0 beyond 5.0 um or not fixed

Scan and spares
---------------

The scan swap takes 6401 flops; the eight chains are stitched by location
after the first global placement: chains 0 to 6 on ``core_clk`` with 839 or
840 flops, chain 7 on ``fabric_clk`` with 524. The floorplan check's scan
items pass (8 chains, no breaks, synchronizer stages in order, no scan flop
outside the chains, 59 spare flops outside them, core chains balanced).

The spares go in after stitching by the variant's own stage
(``compact/spares.tcl``; ``eco/spares.tcl`` of 1.1 is untouched): 59 groups
of the 1.1 mix of 10 cells, 590 spare cells, 1.78% of 33,198 logic cells,
not counted in the 65%, and 236 tie cells. Each group stands at a point of a
160 um grid moved out of the keep-outs: the SRAM halos and pin strips, the
route channel east of bank 1, every strip with a density cap, the lane
register columns, the padded multiplier and the band of the product stage
(x 1046.4 to 1175.5 um over the whole lane height, both columns of stage 4),
and the merger read path's cells. 85.0% of the logic cells have a group
within 100 um, and every spare cell lies within 10.6 um of its group's
point. Every tie cell stands in the row of the inputs that it drives (at
most 8), so the tie nets stay inside their group.

Judging at global route
-----------------------

The flow stops before detailed routing on any overflow. Each run below is
one set of scripts, placed and routed globally from seeds 1 to 4 (seed 1 is
the flow's default). Overflow is in tracks after the repair on the global
routes, and WNS is the flow's setup slack there, at slow, in ns.

===  ===========================================================  ==============  ============
Run  Scripts                                                      Overflow        WNS
===  ===========================================================  ==============  ============
A    1.x keep-outs, spare groups with half of the Metal2 and      0, 38, 4, 1     +0.39 to
     Metal3 capacity taken away over them                                         +0.61
B    A, route channel 40 um, strip west of bank 1 30 um, spares   2, 0, 1, 11     +0.34 to
     out of both product columns                                                  +0.63
C    B without the capacity taken away over the spare groups      1, 0, 1, 3      +0.34 to
                                                                                  +0.65
D    C, density strip round the north-west corner of bank 1,      0, 0, 0, 0      +0.37 to
     spares out of every density strip                                            +0.56
===  ===========================================================  ==============  ============

Run A overflowed in two places. At seeds 2 and 3 it was the strip between
queue bank 1 and the east edge (x 1800 to 1813.44 um, y 230 to 346 um),
vertical, by 1 to 2 tracks over 16 routing cells::

    violation type: Vertical congestion
      srcs: net:clknet_3_2__f_core_clk ... net:net6568 net:net6570 ...
            net:u_counters.count\[115\] net:u_queue.g_bank\[1\].u_bank.buffer_data\[21\]
      comment: capacity:32 usage:34 congestion:2
      bbox = (1800.0000, 288.0000) - (1813.4400, 295.2000)

The global routes of the default seed have 64 nets crossing that strip at
half the bank's height (the lane's candidate word from its buffers at
x 1550 to 1750 um into the channel, counter and register nets, four clock
branches), against 44 in the 1.0 layout. The strip gives about 2.4 vertical
tracks per um after the layer adjustments, so 34 um gave about 82 tracks,
78% used, where 1.0 used about 52% of the same width. At 40 um the strip with
the core margin gives about 120 tracks, about 53% for 64 nets. West of the bank, 190
nets cross the 95 um beside it against 160 in 1.0 (19% more), and seed 2
overflowed at the bank's north-west corner, so the strip grew by as much.

At seed 4 the overflow was vertical in the lane at (1188, 799) um, with 11
tracks of capacity against 17 or 18 nearby. The cell lies in spare group
g43's box, east of the second column of stage 4, where the group's half
capacity on Metal2 took the tracks. With the keep-out at 0, the first global
route of the same placement had no overflow (the trial stopped before the
repair, so only that route was seen). The product band of the spare stage had covered
only the first column of stage 4; in run B it covers both.

Run B moved the banks 16 um west. The east strip no longer overflowed at
any seed. Three places were left: beside spare group g06 (816.96 to 835.20,
211.68 to 223.02 um) at seed 1 (x 828 to 835, y 208 to 216 um), in and
beside group g12 (996.96 to 1015.20, 370.44 to 381.78 um) above the west end
of bank 1 at seeds 3 and 4 (x 993 to 1008, y 352 to 389 um, horizontal),
and in the strip at the bank's north-west corner at seeds 1 and 4 (x 965 to
979, y 338 to 352 um, vertical). Two of the three lay in or beside a spare
group's keep-out (the group numbers differ by one between seeds, the places
not). That keep-out was meant
to keep other nets' Metal2 wires off the spare inputs (R8-2), but it acts on
global routing only, so the detailed router may still cross the pins, and
its cost showed at every seed. Run C drops it; the pin access of the spare
inputs is for part 2 to show on the routed layout.

Run C left 1 to 3 tracks at the north-west corner of bank 1 only:
vertical beside the bank's keep-out (x 950 to 979 um, y 338 to 352 um) and
horizontal above the bank's west end (x 993 to 1008 um, y 360 to 381 um),
where the nets that pass the west end turn east along its north edge.
``compact/corner_strip.tcl`` therefore caps the cell density at 25% in a
strip 30 um deep along the bank's north edge, from the west edge of its
keep-out to 30 um east of its west end (972.72 to 1008.72 um, 355.36 to
385.36 um), which stays clear of the lane's stage 2 column. A first try that
started the strip at the west strip's west edge put two fixed stage 2
registers under the cap, and placement stopped on the check; the spare stage
likewise stopped once on a group under the new cap, so spares now keep out
of every strip with a density cap.

Run D, the committed scripts, gives no overflow at any seed::

    PASS seed 1: overflow of 0 tracks, setup WNS 0.392 ns, TNS 0.000 ns, hold WNS 0.048 ns
    PASS seed 2: overflow of 0 tracks, setup WNS 0.374 ns, TNS 0.000 ns, hold WNS 0.060 ns
    PASS seed 3: overflow of 0 tracks, setup WNS 0.558 ns, TNS 0.000 ns, hold WNS 0.047 ns
    PASS seed 4: overflow of 0 tracks, setup WNS 0.439 ns, TNS 0.000 ns, hold WNS 0.062 ns

Congestion
----------

The router's use of each layer's capacity after the repair (its final
congestion report), and its tightest area, for the four seeds of run D and
for the 1.0 layout at the same stage:

======  ======  ======  ======  ======  ======  =========================================
Seed    Metal1  Metal2  Metal3  Metal4  Metal5  Tightest area, share of what detailed
                                                routing can fill
======  ======  ======  ======  ======  ======  =========================================
1       4.9%    44.1%   49.5%   23.5%   16.3%   (1728.0, 201.6) to (1756.8, 230.4), 85%
2       4.1%    43.8%   49.1%   23.0%   16.0%   (720.0, 532.8) to (748.8, 561.6), 82%
3       4.5%    45.7%   48.7%   23.9%   16.2%   (1742.4, 201.6) to (1771.2, 230.4), 85%
4       4.5%    44.7%   48.1%   24.0%   15.9%   (633.6, 576.0) to (662.4, 604.8), 85%
1.0     1.8%    34.6%   36.5%   18.3%   11.9%   (1195.2, 864.0) to (1224.0, 892.8), 89%
======  ======  ======  ======  ======  ======  =========================================

The lower layers carry about a third more than in 1.0, as the smaller core
asks. The tightest areas lie in the queue channel below bank 1 (seeds 1 and
3) and in the front end west of the lane (seeds 2 and 4).

The congestion map ``compact_part_1_congestion.png`` (``make
compact-pictures``) is drawn by ``compact/congestion_map.py`` from the
picture tool's own global route of the default seed's clock tree layout,
with the flow's layer adjustments, since the flow's router writes no map.
SRAMs are grey and the 59 spare groups are framed white. That router is not
the flow's, so its figures show where the routes crowd, not the overflow:
of its 27,152 routing cells outside the SRAMs, 21.7% are at or above 80% of
their capacity and 1.6% (428) at 100%, most of them along the strip east of
bank 1 and in the queue channel, and on the rail via stacks of the TopMetal1
straps in the lane (the red vertical lines).

.. image:: compact_part_1_congestion.png

Placed timing
-------------

``compact/placed_timing.tcl`` (``make compact-placed-timing``) times setup
at the slow corner with the flow's constraints (the specification's
uncertainty, 5% early cell derating), scan flops and clock gates in,
parasitics estimated from placement. It sorts the worst path to every
endpoint into one class (ports, SRAM pins, lane, crossings, other, the
first that fits) and passes if WNS is at least -5% of the period
(-0.416 ns). The spares stage is timed with ideal clocks, the clock tree and
global route stages with the built tree and the SRAM hold margin of the
flow. Worst slack by class, in ns:

===========  =======  =========  ======  =========  ======  ===========
Stage        Ports    SRAM pins  Lane    Crossings  Other   WNS, share
===========  =======  =========  ======  =========  ======  ===========
spares       +1.056   +0.722     +0.760  +5.919     +0.964  +0.722, 8.7%
cts          +0.039   +0.650     +0.689  +5.999     +1.072  +0.039, 0.5%
groute       +0.031   +0.650     +0.360  +5.999     +1.072  +0.031, 0.4%
===========  =======  =========  ======  =========  ======  ===========

All three pass (``PASS placed_timing``). The flow's own figure after the
repair on the global routes, with parasitics from the global routes, is
+0.392 ns setup and +0.048 ns hold. The worst port path at every stage with
the tree is ``merger_read`` to an address pin of queue bank 1. The worst
paths of the other classes: the track SRAM's ``A_DOUT[27]`` into
``u_front_end.u_track.read_data0[27]`` (SRAM pins), ``stage3_k_pt[2]`` into
``stage4_momentum_limit[44]`` at the tree stage and ``stage2_d[1]`` into
``stage3_q[28]`` at global route (lane), ``u_counters.snapshot`` into
``u_ahb_regs.hrdata`` (crossings, bounded by the constraints' cross-clock
limit), and ``u_front_end.u_cluster0.head_closed`` into the frame control
(other). Setup is at or above 0 at every stage, as expected from 1.2's
+0.365 ns, so no path needed a fix under the -5% rule.

Merger read path estimate
-------------------------

The specification leaves 2.907 ns inside the block from ``merger_read`` to
the queue SRAMs' address pins. The same script times the path to all 16
address pins at slow:

===========  ====================  ============  ====================
Stage        Longest in the block  Setup slack   1.0 at the same stage
===========  ====================  ============  ====================
spares       2.090 ns              +1.056 ns     --
cts          2.902 ns              +0.039 ns     2.664 ns
groute       3.031 ns              +0.031 ns     2.749 ns
===========  ====================  ============  ====================

1.0 ended at 2.830 ns after routing and 1.2 at 2.832 ns. At placement the
variant's path is 2.090 ns. After the tree it carries hold delay cells: on
the longest path (to bank 1 ``A_ADDR[5]``, read at the global route stage)
a ``dlygate4sd3`` of 0.682 ns at slow sits on the stretch that the port
shares with the queue's own registers; it holds the path from
``u_queue.write_pointer[6]`` into the SRAM, which has +0.208 ns of hold
slack at fast with it and would have -0.056 ns without it. A
``dlygate4sd2`` of 0.421 ns sits on the port's own branch, and the port's
path keeps +0.399 ns of hold slack at fast, so that cell, put in at the tree
stage, is not needed at this stage. Its front is also weaker than in 1.0: a ``buf_1`` input
buffer and a ``nor2b_1`` driving 8 loads (0.446 ns) where 1.0 has a
``buf_8`` and a ``nor2_2``, because the constraints time the path only
against the SRAM's clock, which still gives setup slack, so repair has no
reason to size it up. The 1.0 path also carries two delay cells.

The estimate thus misses the share by 0.124 ns at global route, and the
project's merger budget check on the routed variant (part 2) will fail
unless the cause is fixed there. Three fixes were tried on the default seed
and dropped; none is in the committed scripts:

=============================================  ===============  ===============  ===========================
Try, for repair only                           Tree stage       Global route     Why dropped
=============================================  ===============  ===============  ===========================
Setup uncertainty at the queue SRAMs' clock    2.902 to 2.877   not reached      measured before repair it
pins raised by the gap between the share and   ns                                came to 0.03 to 0.045 ns;
the setup check                                                                  1 track of overflow in the
                                                                                 channel at global route
Every net from the port to the address pins    hold -0.195 ns   not reached      the port's own path needs
kept free of buffers, so that hold delay goes                                    hold delay: without delay
on the registers' own branches                                                   cells it misses hold by
                                                                                 0.14 ns at fast (min input
                                                                                 delay 0); the port net
                                                                                 could then take no diode
A max-delay bound per address pin, from the    2.902 to 2.884   3.031 to 3.016   0.02 ns gained
port latency, the period and the pin's setup   ns               ns
time
=============================================  ===============  ===============  ===========================

So the path needs hold delay on its short branches only, where it does not
lengthen the long ones, with its front sized up; that is for part 2, with
routed parasitics.

The trials also showed that the global route stage, whose order the variant
keeps from 1.x, reads the constraints before the wires are estimated, so
the registers' mean clock arrival from which the port budgets count comes
out at 1.111 ns instead of 1.734 ns at slow on the variant (not measured on
1.x), and the repair on the global
routes sees the port paths with that earlier launch. Reading them after the
estimate took the merger estimate at global route from 3.031 to 2.937 ns,
but gave seed 3 two tracks of horizontal overflow at the east end of the
queue channel (x 1750 to 1757 um, y 209 to 223 um), where the merger ports
are, so it was left out of part 1. The 1.x route stage reads them in the
same order. The sign-off timing reads the constraints with the extracted
parasitics and is not affected.

Early sign-off
--------------

``make compact-early`` runs the sign-off command's early check on the
placed variant with its spares, with its own ``--out``
(``build/signoff/compact_early``)::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   placement    an early run judges only taps, and this kit needs none
    PASS  constrained  19 of 19 items passed, 33 s
    PASS  exceptions   3 of 3 items passed, 33 s
    PASS  sdc          21 of 21 items passed, 33 s
    SIGNOFF PARTIAL vertex_selector_compact (not signed off): 4 passed; not
      applicable: placement; not run: design, bench, ...

Equivalence of the placed netlist to the 1.2 RTL (``make compact-equiv``,
scan enable held at 0, six SRAMs compared at their pins) ended equivalent
in 28 s.

Pictures
--------

``compact_part_1_floorplan.png``: the floorplan with the SRAMs, the pins and
the grid.

.. image:: compact_part_1_floorplan.png

``compact_part_1_placement.png``: the placement with its spares, after the
spare stage, without rails and straps. The lane's register columns show as
vertical bands across the centre, the queue channel between the banks is
full, and the route channel east of bank 1 and the strips west of it and
round its corner are empty.

.. image:: compact_part_1_placement.png

Run times
---------

Stage times at 8 threads: synthesis 6 s, floorplan 1 s, placement 11 s,
spares 1 s, clock tree 10 s, global route 6 s, equivalence 28 s; the four
seeds side by side took about 40 s. The 1.0, 1.1 and 1.2 layouts, which the
variant's pin order needs, took about 9 minutes from an empty build folder.

Open and not checked
--------------------

- Part 2: detailed routing, the sign-off run, the die-area goal, the release,
  the bit-slice sites after routing, skew, hold at fast, IR drop and power.
- The merger read path is estimated at 3.031 ns against the 2.907 ns share
  at global route (above); three tries to fix it were dropped.
- The global route and route stages read the constraints before the wires
  are estimated, in 1.x and in the variant, so the port budgets count from
  an arrival 0.62 ns early during their repair (above); left as it is in
  part 1.
- R8-2: the pin access of every spare input on Metal1 to Metal3 and the
  rings of the tie nets are not checked; both need the routed layout. The
  capacity keep-out over the groups was dropped (run C).
- ``compact/spares.tcl`` repeats most of ``eco/spares.tcl``, and the start of
  ``compact/bitslice.tcl`` repeats ``flow/bitslice.tcl``, because the 1.x
  files must stay byte-identical.
- The product stage holds 148 register bits here, not the 164 of the plan.
- The seeds were judged at global route at 4 threads and were not carried
  through detailed routing.
