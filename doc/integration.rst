Vertex selector integration notes
=================================

The vertex selector is delivered as one flat hard macro with its pins on the
block edge, its supply pins on TopMetal1 and no routing on TopMetal2. This page
gives what you need to place it in the trigger ASIC: the outline and pin
sides, the power connection, the clocks and resets at the boundary, the timing
budgets, the decision latency, scan, the SRAM pins tied inside, keep-outs and
fill, and the views that the hand-off contains.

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

The floorplan builds 327 rows, so the core is 1236.06 um high, and after the
scan swap it starts at 53.1%. ``make check-floorplan`` reads 52.3%, because
it counts only those cells of the floorplan that are still there after global
placement, whose timing repair removes or rebuilds 2329 of them (19,710 um2,
mostly the buffers of synthesis). Clock trees, repair and hold buffers bring
the placed utilization to 56.6% with the SRAMs.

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

Static IR drop is at most 3% on each rail at the typical corner. You feed
the block from your TopMetal2 straps where they cross the block's TopMetal1
straps. The sign-off analysis assumes TopMetal2 straps 100 um apart for each
net (VDD at y = 50 + 100k um, VSS at y = 100k um from the die corner), which
gives 312 VDD and 324 VSS feed points. ``scripts/feed_points.py`` writes them
from the floorplan settings into the sign-off configuration. At those points
and the workload's power the block drops 1.47 mV (0.12%) at worst. The drops
of your grid and of the block's grid add, so your own drop at the block's
straps may take the remaining 2.88% of the limit. If your straps are further
apart, the block's share rises.

The sustained-frame workload of the testbench, run on the final netlist with
the extracted parasitics at the typical corner, gives 38.8 mW: 12.5 mW in the
SRAMs, 13.9 mW in the registers, 6.6 mW in the logic and 5.8 mW in the clock
trees. Its activity comes from the ``workload`` run at 8.317 ns without cell
delays, so glitches are not counted, and the SRAMs' power is their Liberty's.

Hand-off views
--------------

``make layout`` writes the GDS into ``build/vertex_selector/final/`` and the
other views into ``build/vertex_selector/views/``. MODE is ``func`` or
``shift``.

===================================  ===================================================
File                                 Content
===================================  ===================================================
``vertex_selector.gds``              Layout, merged with the kit's cell and SRAM layouts
``vertex_selector.lef``              Abstract with pins, antenna figures and obstructions
``vertex_selector_MODE_slow.lib``    Timing view of the mode at 1.08 V, 125 C
``vertex_selector_MODE_typ.lib``     Timing view of the mode at 1.20 V, 25 C
``vertex_selector_MODE_fast.lib``    Timing view of the mode at 1.32 V, -40 C
``vertex_selector.v``                Final netlist
``vertex_selector.CORNER.spef``      Parasitics for each corner
``vertex_selector_MODE.sdc``         Constraints of the mode
===================================  ===================================================

Each timing view is written in a session of its own, with only its corner
loaded, from the mode's constraints without the driving cells. No view takes
another corner's clock-to-output, and no arc contains the driving cell, so you
add your own drivers and loads. The ``func`` views hold ``scan_en`` and
``test_mode`` at 0. The ``shift`` views hold ``test_mode`` at 1, run both clocks
at 25 MHz and take ``scan_en`` and the scan ports with the budgets that the
shift constraints give them. Use the ``shift`` views to time the scan
connections and the tester's scan enable, and the ``func`` views for
everything else.

The abstract has its signal pins on these layers:

=====  =========  ====
Edge   Pin layer  Pins
=====  =========  ====
West   Metal3     134
North  Metal4     43
East   Metal3     83
South  Metal4     104
=====  =========  ====

Metal1 to Metal5 are obstructed over the whole block. On TopMetal1 the
abstract holds nothing but the 53 ``VDD`` and ``VSS`` straps, so you can
route over the block in the 35.3 um between them, and TopMetal2 is free.

Every signal pin carries its antenna figures in LEF 5.8 form.
``ANTENNADIFFAREA`` is the diffusion on the pin's net inside the block. On an
input that is the ``sg13g2_antennanp`` diode placed beside the pin, and on an
output the drain of the output buffer. ``ANTENNAGATEAREA``, after
``ANTENNAMODEL OXIDE1``, is the gate area of the cell inputs that the net
reaches, and its ``LAYER`` names the layer on which the block's wiring joins
those gates to the pin. Add your own wire on the pin's net to these figures
when you check the antenna ratios of the chip.

=============================  =====================  ======================
Pins                           Gate area (um2)        Diffusion area (um2)
=============================  =====================  ======================
``core_clk``, ``fabric_clk``   1.4508                 2.0154
Other inputs                   Gates of their loads   2.0154
Inputs without loads           None                   2.0154
Outputs                        None                   0.7086
=============================  =====================  ======================

The clock inputs drive the ``sg13g2_buf_16`` at the root of their trees. The
inputs without loads are ``ahb_haddr[1:0]``, ``ahb_htrans[0]``,
``ahb_hwdata[31:30]``, ``cluster0_data[63:53]`` and ``cluster1_data[63:53]``.
Every output is driven by an ``sg13g2_buf_1``. The five largest gate areas
and the count of each diffusion area are printed in
``build/vertex_selector/reports/views_layout.log``.

``make check-views`` compares the views with this page, with the sign-off
run of the same layout and constraints and with the RTL, and fails on any
difference. It checks that every signal pin lies on the edge that the pin
table gives and on the layer and in the number above, that Metal1 to Metal5
are closed and that TopMetal1 holds only the supply straps. For each timing
view and each port it derives the slack from the view's clock-to-output or
setup figure, the port's budget, the clock's period, uncertainty and
reference latency and the driving cell and load of the sign-off constraints.
That slack must agree with the port's sign-off slack at the same mode and
corner to within 50 ps. Sign-off gives an input's slack only at the
registers where that input starts the worst path, so the view may show less
slack for an input, never more. Last, the equivalence checker proves the
netlist view equal to the RTL in the ``func`` mode.

Clocks and resets
-----------------

``core_clk`` and ``fabric_clk`` are asynchronous to each other. Each enters
the block on the south edge and has its own tree inside the block. Balance
your tree to the insertion delay below, from the clock pin to the register
clock pins (least, mean and largest arrival, with the extracted parasitics).
The port budgets count from the mean.

==============  ======  ===========================  =========  ===========================
Clock           Corner  Registers (ns)               Skew (ns)  SRAM clock pins (ns)
==============  ======  ===========================  =========  ===========================
``core_clk``    slow    1.468 / 1.574 / 1.718        0.249      1.449 / 1.547 / 1.660
``core_clk``    fast    0.618 / 0.663 / 0.744        0.126      0.613 / 0.654 / 0.721
``fabric_clk``  slow    1.056 / 1.085 / 1.100        0.045      none
``fabric_clk``  fast    0.423 / 0.451 / 0.460        0.037      none
==============  ======  ===========================  =========  ===========================

These figures are from ``make clock-latency``, which loads one corner in each
session. The sign-off command reads a mean of 1.550 ns and a skew of 0.242 ns
for ``core_clk`` at the slow corner, and the registers that meet a port lie
within 0.137 ns of the mean. The latest registers are those of the queue and
the decision unit in the merger channel.

Both resets must be held low for at least 8 ``core_clk`` cycles and 4
``fabric_clk`` cycles with both clocks running, and both are asserted at
power-up. ``fabric_rst_n`` must be released synchronously to ``fabric_clk``.
``core_rst_n`` may be released at any time, and it is synchronized inside the
block, so the core leaves reset on the second or third ``core_clk`` edge.
You can release the two resets in either order. The streams' ``ready``
outputs stay low until the core has received its first configuration set
from the fabric side, which the fabric side sends by itself after either
reset.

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

The merger's read request has the least room inside the block. It reaches
the queue SRAMs' address pins at most 2.83 ns after the merger's 5.41 ns at
the slow corner, within the 2.9 ns that is left, and ``make merger-path``
fails if it takes longer.

Decision latency
----------------

In the worst veto order the decision word of a frame that starts leaves 175
cycles after the frame's last input word (the latest ``last`` of its three
streams) when the block is otherwise idle. *Vertex selector specification*,
Latency and throughput, gives the steps. You can budget 200 cycles for such a
frame as long as at most 8 stale frames wait ahead of it and consecutive
frames close at least 120 cycles apart. A stale frame is a frame of one ring
whose tag the other streams never send, and frame control takes three cycles
to drop each. Outside that condition the worst veto order gives these figures,
counted from the last input word or, for a dropped frame, from the last word
of the streams that sent it:

=========================================  ================================
Case                                       Cycles to the decision word
=========================================  ================================
k stale frames ahead, in one ring or two   175 + 3k (220 for k = 15)
2, 3 or 4 frames closing together          279, 383 or 470 to the last word
First frame dropped by the time-out        3079 (the time-out and 7)
Later frames dropped in stream loss        a frame period and 6 (198)
=========================================  ================================

Frames close together when two streams send them at the frame period and the
third, late stream sends the same frames at once after the others' last frame.
The table gives the worst late stream, a cluster half; with the track stream
late the last word leaves 262, 366 or 453 cycles after the last input word.
In the stream-loss state a frame of a stream that goes on is dropped when its
next frame closes. Stale frames in two rings add up, to at most 30 drops.
Dropped frames are outside the 200 cycles.

Scan
----

In the ``shift`` mode ``test_mode`` is 1 and both clocks run at 25 MHz.
``scan_en`` is 1 while the chains shift and 0 for the capture cycle. Each
chain runs from ``scan_in[n]`` to ``scan_out[n]`` on one clock, so no chain
needs a lockup latch:

==========  ==============  =====
Chains      Clock           Flops
==========  ==============  =====
0, 2, 4, 6  ``core_clk``    835
1, 3, 5     ``core_clk``    836
7           ``fabric_clk``  496
==========  ==============  =====

You get 20 ns of the 40 ns period outside the block on ``scan_in``,
``scan_out`` and ``scan_en``, on both clocks for ``scan_en``. The ``shift``
timing views carry these arcs. ``test_mode`` passes ``core_rst_n`` straight to
the core registers, so hold ``core_rst_n`` high through shift and capture.
The SRAMs are held disabled while ``scan_en`` is 1, and their contents are not
tested by scan.

SRAM pins tied inside the block
-------------------------------

Each SRAM's built-in self-test port is tied off inside the block: the
``A_BIST_*`` inputs are 0 and ``A_BIST_CLK`` is 0, so the macro always takes
its functional inputs. ``A_DLY`` is tied to 1, as the macro's datasheet asks,
and the bit masks ``A_BM`` are all 1, so every write writes the whole word.
None of these pins reaches the block edge.

Keep-outs and metal fill
------------------------

Keep your cells and wiring out of Metal1 to Metal5 over the whole block,
which the abstract closes. Reach the pins from outside the outline on their
own layer. You may route on TopMetal1 between the block's supply straps and
anywhere on TopMetal2.

The block holds filler cells but no metal fill, and its metal density was
not checked. Your fill must cover the block's area on every metal layer, and
your density check must include it.

Spare cells
-----------

Release 1.1 adds 56 groups of spare cells, so that a fix after the masks can
be made in the metal layers alone. Each group holds ten cells, chosen from
what the control logic and the lane use most, and three tie cells:

=====================  =====  ==========================================
Cell                   Count  Use
=====================  =====  ==========================================
``sg13g2_inv_1``       2      Inverters
``sg13g2_nand2_1``     1      NAND
``sg13g2_nor2_1``      1      NOR
``sg13g2_a21oi_1``     1      AND-OR-invert
``sg13g2_o21ai_1``     1      OR-AND-invert
``sg13g2_a22oi_1``     1      Two-way select, the netlist's usual mux
``sg13g2_mux2_1``      1      2:1 mux, an enable in front of the flop
``sg13g2_buf_2``       1      Buffer
``sg13g2_dfrbpq_1``    1      Flop with reset, not on any scan chain
``sg13g2_tielo``       3      Tie cells that hold every spare input low
=====================  =====  ==========================================

The 560 spare cells are 1.8% of the block's 31,100 logic cells, and with their
168 tie cells they are not counted in the standard-cell figure. Every
instance is named ``spare_gNN_KIND_N`` (ties ``spare_gNN_tielo_N``), its
inputs are tied low and its outputs are open, so a fix can find and rewire
them by name. The groups stand on a triangular grid of 175 um pitch, and 85%
of the logic cells have a group within 100 um. The groups keep out of the
lane's bit-slice columns, the padded multiplier band, the strips at queue
bank 1 and the fan-out of ``merger_read``. The merger channel between the
queue banks therefore has one group at its west end, 850 um from the farthest
logic cell at the channel's east end. A fix there must use longer wires or
that group.

Changes in 1.1
--------------

Release 1.1 adds the ``E_MIN`` register at 0x1C and the minimum cluster
energy of the neutral list (see *Vertex selector interface*), and the spare
cells above. It was made as a change on the routed 1.0 layout. The outline,
the pins and their order, the supply straps and the feed points are those of
1.0, and no 1.0 cell moved. What you must take again:

=====================================  ==================================================
View                                   Change
=====================================  ==================================================
Netlist and SPEF                       57 new flops, one clock gate, the change's logic,
                                       the spare groups and their ties
Timing views                           New arcs of the same pins, written again for
                                       every mode and corner
Abstract                               Same pins and obstructions, new antenna figures
                                       on the pin listed below
Scan chains                            New lengths and order (below), so generate the
                                       scan patterns again
GDS                                    New cells and wires inside the outline
=====================================  ==================================================

The change added loads behind input pins such as ``ahb_hwdata[13:0]``, and
the router rebuilt the wires of some nets near the pins. Only one pin's
antenna figures changed, so take the 1.1 abstract's figures for it (1.0 in
parentheses):

==================  ==========================================================
Pin                 Change from 1.0
==================  ==========================================================
``fabric_rst_n``    Gate area 0.3939 um2 (0.9386), largest Metal5 area ratio 45.4
                    (18.8), largest side-area ratio 206.2 (85.8)
==================  ==========================================================

The new flops are full-scan. The 28 flops on ``fabric_clk`` go into chain 7,
and the 29 on ``core_clk`` are spread over chains 0 to 6:

==========  ==============  =====
Chains      Clock           Flops
==========  ==============  =====
0, 1, 6     ``core_clk``    839
2, 3, 4, 5  ``core_clk``    840
7           ``fabric_clk``  524
==========  ==============  =====

The 42 new flops behind 1.0 clock gates hang on new buffers one level above
the gates' leaves, and the 14 ``E_MIN`` flops on the new gate and its two
buffers. They come later than the 1.0 flops, so the insertion delay of
``core_clk`` at slow is now 1.482 / 1.588 / 1.909 ns (least, mean, most) and
its skew 0.416 ns by the sign-off run, against 1.468 / 1.574 / 1.718 ns and
0.242 ns in 1.0. The mean at the block's ports is almost unchanged, and the
SRAM clock pins move by less than 5 ps.

Changes in 1.2
--------------

Release 1.2 adds the read-only ``ID`` register at 0x3C, which reads
0x0000_0102 (major release 1, minor release 2, see *Vertex selector
interface*). It was made from the 1.1 spare cells by a change of the metal
layers alone, on the routed 1.1 layout. No cell was added, removed, moved or
resized, and the outline, the pins and their order, the supply straps, the
feed points and the scan chains are those of 1.1.

``ID`` alone does not tell 1.0 from 1.1, because both read 0 at 0x3C. To tell
them apart, write 1 to ``E_MIN`` (0x1C) and read it back without an apply.
Release 1.1 and later return 1, and 1.0 returns 0. Then write the old value
back, so that the next apply does not send it.

The change uses 15 spare cells of the two groups nearest the register bank's
read data:

=======================  ===========================================================
Spare cell               Function
=======================  ===========================================================
``spare_g01_nand2_0``    ``haddr[3]`` and ``haddr[2]`` both 1, inverted
``spare_g01_a22oi_0``    ``haddr[5]`` and ``haddr[4]`` both 1, inverted
``spare_g01_nor2_0``     ``haddr[5:2]`` all 1
``spare_g01_a21oi_0``    A read on the first 64 bytes, from the 1.1 read enable
``spare_g01_o21ai_0``    Word index 15 in a read, inverted
``spare_g01_inv_0``      Word index 15 in a read (``id_select``)
``spare_g01_mux2_0``     ``HRDATA[8]`` to 1 when selected
``spare_g08_mux2_0``     ``HRDATA[3]`` to its tie input when selected
``spare_g08_a21oi_0``    ``HRDATA[0]`` with its tie input when selected, inverted
``spare_g08_inv_0``      ``HRDATA[0]``
``spare_g08_a22oi_0``    ``HRDATA[2]`` with its tie input when selected, inverted
``spare_g08_inv_1``      ``HRDATA[2]``
``spare_g08_nor2_0``     ``id_select`` inverted, next to the register bank
``spare_g08_nand2_0``    ``HRDATA[1]`` data of 1.1, inverted
``spare_g08_o21ai_0``    ``HRDATA[1]`` to 1 when selected, by its tie input
=======================  ===========================================================

Each of the minor release's bits 3:0 passes through a gate whose constant
input is the net of a tie cell of group 8. A later fix can change those bits
by metal alone. To set bit 0, 2 or 3 to 1, move that input from the tie net
to ``id_select``. To set bit 1 to 0, move the ``o21ai`` input ``A2`` from the
tie net to ``id_select``. Bit 8 is 1 because its mux selects ``id_select``
itself, so moving that mux input to a tie net clears it. Bits 7:4 and 15:9
have no gate, and changing them needs more spares.

The spare cells left are:

=====================  =====
Cell                   Count
=====================  =====
``sg13g2_inv_1``       109
``sg13g2_nand2_1``     54
``sg13g2_nor2_1``      54
``sg13g2_a21oi_1``     54
``sg13g2_o21ai_1``     54
``sg13g2_a22oi_1``     54
``sg13g2_mux2_1``      54
``sg13g2_buf_2``       56
``sg13g2_dfrbpq_1``    56
``sg13g2_tielo``       168, all still tying spare inputs
=====================  =====

The change rewires the spares and cuts the 1.1 wires that led to the moved
pins, and the router routes the new connections with the 1.1 wires of every
other net kept. 40 nets changed their wires: the 15 new ones, the 17 whose
pins the change moves or adds to, 4 neighbours that the router shifted by a
track or lifted to Metal4 beside the newly connected spare pins (two of them
``core_clk`` branches near the register bank), the tie nets of three distant
spare groups, whose 1.1 wires closed a ring through a spare pin and were
routed again as trees, and one distant net, ``net8471``, for which the run
record finds no cause. These mask layers changed and must be cut again:

==============================  ===================================================
Mask layers                     Change
==============================  ===================================================
Metal1, Via1, Metal2, Via2,     New and cut wires of the change and of the shifted
Metal3                          neighbours
Via3, Metal4                    Short Metal4 hops on 12 of those nets, put in by
                                the router
Via4, Metal5, TopVia1,          Unchanged, as are all base layers
TopMetal1, TopVia2, TopMetal2
==============================  ===================================================

What you must take again:

=====================================  ==================================================
View                                   Change
=====================================  ==================================================
Netlist and SPEF                       New connections of the 15 spares and of the
                                       ``HRDATA`` bits 0 to 3 and 8
Timing views                           Written again for every mode and corner, with
                                       the same arcs
Abstract                               Unchanged: the same pins, obstructions and
                                       antenna figures as 1.1
Scan chains                            Unchanged in length and order, but the new logic
                                       changes the capture responses, so generate the
                                       scan patterns again
GDS                                    New wires inside the outline
=====================================  ==================================================

The new logic lies between the AHB inputs and the ``HRDATA`` registers on
``fabric_clk``. Its worst hold slack at the fast corner is +0.303 ns and its
worst setup slack at the slow corner +5.284 ns, both from the flow's timing of
the extracted layout. The block's margins are those of 1.1 within 0.001 ns,
and the insertion delay and skew of both clocks are unchanged.

Release 1.2C, the compact variant
---------------------------------

Release 1.2C is the 1.2 function hardened again as a smaller macro for a
smaller slot: a new layout from synthesis at 65% starting utilization in
place of 53%, signed off on its own (run record *Release 1.2C, part 2*).
Everything that this page says of 1.2 holds for 1.2C unless this section
says otherwise.

Identification
~~~~~~~~~~~~~~

``ID`` (0x3C) reads 0x0000_0102 in 1.2C as in 1.2, because the function and
the register map are those of 1.2. Software cannot tell the two macros
apart through the block. The chip tells the variants apart by its own
identification, that is by the chip's own ID or version register, which
names the macro that the chip carries. The ``E_MIN`` probe still tells 1.0
from the later releases.

Outline and pins
~~~~~~~~~~~~~~~~

==========================================  ===============================
Item                                        1.2C
==========================================  ===============================
Die                                         1813.44 x 1142.82 um,
                                            2,072,435.5 um2
Core, 3736 sites by 296 rows                1793.28 x 1118.88 um
Starting utilization, flops at scan area    65.00%
Utilization with the tree and repair        69.9%
Against 1.x                                 17.8% less die area
==========================================  ===============================

The SRAMs keep their places relative to the edges: the cluster SRAMs in the
west corners, the track SRAMs on the north edge, the queue banks in the
south-east corner, now 40 um in from the east edge. Every interface keeps its
edge, pin layer and the order of its pins along the edge from the 1.2
layout, but the pins sit closer together over shorter stretches of each
edge:

=====  ==========  ===========================
Edge   Pins        Stretch of the edge (um)
=====  ==========  ===========================
West   134         y 234.99 to 905.31
North  43          x 1718.64 to 1799.28
East   83          y 145.95 to 214.83
South  104         x 812.40 to 960.72
=====  ==========  ===========================

*Vertex selector 1.2C pin coordinates* lists every pin with its layer and
the centre of its shape, in its order along the edge.

Power
~~~~~

The grid is that of 1.x on the new outline: 24 ``VDD`` and 24 ``VSS``
TopMetal1 straps, 2.2 um wide and 75 um apart (``VDD`` at x = 67.58 + 75k
um, ``VSS`` 37.5 um from them). With your TopMetal2 straps again 100 um
apart for each net, the block has 264 ``VDD`` and 264 ``VSS`` feed points,
which ``make compact-feed-points`` writes into the variant's sign-off
configuration. At those points and the workload's power the block drops
1.66 mV (0.14%) on ``VDD`` and 3.27 mV (0.27%) on ``VSS``. The
sustained-frame workload gives 38.7 mW at the typical corner: 12.5 mW in the
SRAMs, 13.9 mW in the registers, 6.8 mW in the logic and 5.6 mW in the clock
trees.

Clocks and timing
~~~~~~~~~~~~~~~~~

Balance your tree to these insertion delays of 1.2C, from ``make
compact-checks`` (``scripts/clock_latency.tcl``, one corner a session):

==============  ======  ===========================  =========  ===========================
Clock           Corner  Registers (ns)               Skew (ns)  SRAM clock pins (ns)
==============  ======  ===========================  =========  ===========================
``core_clk``    slow    1.349 / 1.536 / 1.865        0.517      1.337 / 1.496 / 1.705
``core_clk``    fast    0.569 / 0.646 / 0.777        0.208      0.564 / 0.624 / 0.714
``fabric_clk``  slow    1.389 / 1.416 / 1.444        0.055      none
``fabric_clk``  fast    0.578 / 0.599 / 0.612        0.034      none
==============  ======  ===========================  =========  ===========================

Sign-off reads a mean of 1.512 ns for ``core_clk`` at the slow corner, from
which the port budgets count. The budgets are those of 1.2. The merger's
read request reaches the queue SRAMs' address pins at most 2.68 ns after
the merger's 5.41 ns at the slow corner, within the 2.9 ns left.

Spares
~~~~~~

1.2C has 59 spare groups of the 1.1 mix (590 spare cells, 1.78% of the
logic cells) and 236 tie cells, placed anew for the new layout, so the
spare names and places of 1.1 and 1.2 do not carry over. *Vertex selector
1.2C spare groups* gives each group's place. Every spare input can be
reached on Metal1 to Metal3 without moving another net's wire, and every
tie net is a tree, so a metal fix of 1.2C changes Metal1 to Metal3 and
their vias only, where the fix's own wires fit.

Taking 1.2C in place of 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip must take again:

- the outline and the pin positions (the pin order is unchanged), so the
  neighbours' pins move to the new places and the block's slot shrinks;
- its TopMetal2 feed straps over the new TopMetal1 straps;
- the views of 1.2C (``make compact-layout`` writes them into
  ``build/compact/final/`` and ``build/compact/views/``, with the same file
  names as 1.2), because the netlist, parasitics, insertion delays and
  timing arcs are new;
- any fix that names a spare cell, which must be planned on the 1.2C spare
  groups.

Software, the register map, the budgets and the scan chains' ports and
clocks stay as in 1.2. The chains hold 840 or 839 flops on ``core_clk``
(chains 0 to 6) and 524 on ``fabric_clk`` (chain 7).

Release 1.2L, the low-power variant
-----------------------------------

Release 1.2L is 1.2C with less power, signed off on its own (run record
*Release 1.2L, power recovery of the compact variant*). Its function,
register map, outline, pins, grid, feed points, SRAM places and spare plan
are those of 1.2C, so everything that this page says of 1.2C holds for 1.2L
unless this section says otherwise. ``ID`` reads 0x0000_0102, as in 1.2 and
1.2C. The chip tells the three macros apart by its own identification.

Power
~~~~~

On the sustained-frame workload at the typical corner sign-off gave these
figures (mW) for the layouts before the frame control repair. With the
repair 1.2L takes 32.74 mW in all.

==========================  ======  ======
Kind                        1.2C    1.2L
==========================  ======  ======
Registers                   13.91   11.52
SRAMs                       12.46   10.12
Clock buffers               5.27    4.88
Logic                       3.87    3.78
Buffers and inverters       2.29    2.32
Hold delay cells            0.60    0.35
Clock gates                 0.29    0.37
Total                       38.69   33.33
==========================  ======  ======

28 new clock gates stop the clock of banks that load on a condition, among
them the event counters, and the tree has fuller leaves. Note that 2.3 mW of
the SRAM figure is the analysis's treatment of the queue banks' read enable,
which 1.2L holds low while a bank is off: the analysis weighs the SRAM's
enable pins as independent signals. Counted with the states that the
workload gives together, the queue banks take about 3.7 mW each in both
releases, and the block 40.2 mW in 1.2C and 37.1 mW in 1.2L. Budget the
supply for the larger figure. The static drop at the feed points is 1.92 mV
(0.16%) on ``VDD`` and 3.43 mV (0.29%) on ``VSS``.

Clocks and timing
~~~~~~~~~~~~~~~~~

Balance your tree to these insertion delays of 1.2L, from ``make
lowpower-checks`` (``scripts/clock_latency.tcl``, one corner a session):

==============  ======  ===========================  =========  ===========================
Clock           Corner  Registers (ns)               Skew (ns)  SRAM clock pins (ns)
==============  ======  ===========================  =========  ===========================
``core_clk``    slow    1.714 / 1.844 / 1.944        0.230      0.600 / 1.053 / 1.587
``core_clk``    fast    0.714 / 0.767 / 0.835        0.121      0.248 / 0.438 / 0.648
``fabric_clk``  slow    1.298 / 1.323 / 1.341        0.043      none
``fabric_clk``  fast    0.533 / 0.550 / 0.556        0.023      none
==============  ======  ===========================  =========  ===========================

Sign-off reads a mean of 1.813 ns for ``core_clk`` at the slow corner
(1.2C: 1.512 ns), from which the port budgets count, and 0.224 ns of skew.
The budgets are those of 1.2. The queue SRAMs are clocked about 1 ns before
the registers, which shortens the merger's read path in the block to 1.32 ns
of the 2.9 ns left.

Decision latency
~~~~~~~~~~~~~~~~

Frame control of 1.2L drops a stale frame in one cycle, not three. A frame
behind k stale frames therefore gets its decision word 176 + k cycles after
its last input word in the worst veto order, against 175 with none, and you
can budget 200 cycles with up to 24 stale frames ahead of it. Stale frames in
two rings still add up, to at most 30 drops. The other cases under *Decision
latency* above hold for 1.2L unchanged.

Taking 1.2L in place of 1.2C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract of 1.2L has the pins, pin shapes, obstructions and outline of
1.2C (``make lowpower-check-views`` compares them), so the slot, the
neighbours' pins and the TopMetal2 feed straps stay. The chip must take
again:

- the views of 1.2L (``make lowpower-layout`` writes them into
  ``build/lowpower/final/`` and ``build/lowpower/views/``, with the same
  file names), because the netlist, parasitics, timing arcs and insertion
  delays are new;
- the antenna figures of the abstract, which differ on 297 of the 366 pins;
- the tree's balance to the later ``core_clk`` and earlier ``fabric_clk``
  insertion delays above;
- the scan patterns, because the chains hold the same flops in a new order
  (843 or 844 a core chain, 524 on ``fabric_clk``);
- any metal fix, which must be planned on the routed 1.2L layout. The spare
  groups stand at the points of 1.2C with the same mix and names, but the
  wires around them are new.

Release 1.3, the deep-ring derivative
-------------------------------------

Release 1.3 is 1.2L with rings twice as deep, for a chip whose three streams
reach the block over paths that differ by up to 31 frames. It is a new layout
in an outline of its own, signed off on its own (run record *Release 1.3,
the deep-ring derivative*). Everything that this page says of 1.2L holds for
1.3 unless this section says otherwise.

Function and identification
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the three rings holds 32 frame slots, so a stream can run up to 31
frames ahead of the others. Its ``ready`` is low when all 32 slots of its
ring hold closed frames that have not been consumed. The stream-loss
time-out is 6144 cycles (32 frame periods), so that a skew of 31 frames at
the nominal frame period of 5952 cycles does not reach it. ``ID`` (0x3C)
reads 0x0000_0103, so software can tell the ring depth from it. The register
map, the lane latency, the pair rate and the counters are those of 1.2L.

The decision latency is that of 1.2L except in two cases. One ring can hold 31
stale frames, and the frame behind them then gets its word 207 cycles after
its last input word. Stale frames in two rings add up, to at most 62 drops. A
frame dropped by the stream-loss time-out gets its word 6151 cycles after the
last word of the streams that sent it.

Outline and pins
~~~~~~~~~~~~~~~~

==========================================  ===============================
Item                                        1.3
==========================================  ===============================
Die                                         1999.20 x 1260.00 um,
                                            2,518,992 um2
Core, 4123 sites by 327 rows                1979.04 x 1236.06 um
Starting utilization, flops at scan area    65.85%
Utilization with the tree and repair        70%
Cluster SRAMs                               1024x64, 784.48 x 336.46 um
==========================================  ===============================

The cluster SRAMs stand in the north-west and south-west corners, the track
SRAMs on the north edge and the queue banks in the south-east corner, 120 um
in from the east edge (40 um in 1.2C and 1.2L). Every interface keeps its
edge, pin layer and the order of its pins from the 1.2L layout, spread over
the new edges:

=====  ==========  ===========================
Edge   Pins        Stretch of the edge (um)
=====  ==========  ===========================
West   134         y 376.11 to 878.85
North  43          x 1720.56 to 1982.64
East   83          y 145.95 to 214.83
South  104         x 815.76 to 1062.96
=====  ==========  ===========================

*Vertex selector 1.3 pin coordinates* lists every pin with its layer and the
centre of its shape.

Power
~~~~~

The TopMetal1 straps keep the width and pitch of 1.x and move their offset:
``VSS`` at x = 75.58 + 75k um and ``VDD`` 37.5 um east of each, 26 of each
net. Every row piece lies under at least as many ``VSS`` as ``VDD`` straps.
With your TopMetal2 straps 100 um apart for each net, the block has 300
``VDD`` and 312 ``VSS`` feed points, which ``make deep-feed-points`` writes
into the derivative's sign-off configuration. At those points and the
workload's power the block drops 1.74 mV (0.15%) on ``VDD`` and 1.49 mV
(0.12%) on ``VSS``. The sustained-frame workload gives 36.2 mW at the typical
corner on sign-off's model, against 32.7 mW for 1.2L.

Clocks and timing
~~~~~~~~~~~~~~~~~

The 1024x64 gives its read data 7.27 to 7.58 ns after the clock at the slow
corner, which an 8.317 ns cycle cannot hold with the read-data register at
the macro pins. Each SRAM's clock pin is therefore driven by a buffer of its
own from the register tree, at a planned offset ahead of the registers' mean
arrival. No SRAM path has a multicycle or false path.

==================  =========  ===========================  ===========================
SRAMs               Planned    Slow, ahead of 1.620 ns      Fast, ahead of 0.669 ns
==================  =========  ===========================  ===========================
Cluster halves 0/1  0.70 ns    0.720 / 0.715 ns             0.302 / 0.298 ns
Track arms 0/1      0.40 ns    0.354 / 0.388 ns             0.145 / 0.167 ns
Queue banks 0/1     0.30 ns    0.290 / 0.240 ns             0.092 / 0.087 ns
==================  =========  ===========================  ===========================

The offsets are planned at the slow corner and held there within 0.10 ns
(``make deep-sram-offsets``). At the fast corner every arrival is shorter,
so the offsets shrink with them. Balance your tree to these insertion delays
of 1.3, from ``make deep-checks`` (``scripts/clock_latency.tcl``, one corner
a session):

==============  ======  ===========================  =========  ===========================
Clock           Corner  Registers (ns)               Skew (ns)  SRAM clock pins (ns)
==============  ======  ===========================  =========  ===========================
``core_clk``    slow    1.525 / 1.620 / 1.746        0.221      0.900 / 1.169 / 1.380
``core_clk``    fast    0.625 / 0.669 / 0.743        0.118      0.367 / 0.487 / 0.582
``fabric_clk``  slow    1.182 / 1.201 / 1.223        0.041      none
``fabric_clk``  fast    0.490 / 0.510 / 0.518        0.028      none
==============  ======  ===========================  =========  ===========================

The budgets are those of 1.2. The merger's read request reaches the queue
SRAMs' address pins at most 2.38 ns after the merger's 5.41 ns at the slow
corner, within the 2.9 ns left.

Spares
~~~~~~

1.3 has 67 spare groups of the 1.1 mix (670 spare cells, 1.84% of the logic
cells) and 268 tie cells, placed by the rules of 1.2C for the new layout.
*Vertex selector 1.3 spare groups* gives each group's place.

Taking 1.3 in place of 1.2L
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip must take again:

- the outline, which grows from 1813.44 x 1142.82 um to 1999.20 x 1260.00
  um, and the pin positions (the pin order is unchanged);
- its TopMetal2 feed straps over the moved TopMetal1 straps (the feed points
  of ``signoff/vertex_selector_deep.feeds.toml``);
- the views of 1.3 (``make deep-layout`` writes them into
  ``build/deep/final/`` and ``build/deep/views/``, with the same file names
  as 1.2L), because the netlist, parasitics, timing arcs and insertion
  delays are new, and the tree's balance to the insertion delays above;
- the SRAM clock schedule above, which the chip's own timing of the block
  must take from the views and not balance away;
- the ring depth: a stream may now run 31 frames ahead, and the stream-loss
  time-out is 6144 cycles, so a chip that watches for stream loss itself
  must wait as long;
- the ``ID`` value 0x0000_0103, which software reads to tell 1.3 from 1.2L;
- the scan patterns, because the chains hold 956 or 957 flops a core chain
  and 524 on ``fabric_clk``;
- any metal fix, which must be planned on the 1.3 spare groups.

Release 1.4, the fast grade
---------------------------

Release 1.4 is 1.2L at 7.128 ns, for a chip whose cores run at 3.5 times the
40.079 MHz experiment clock. It keeps the outline, pins, TopMetal1 straps and
feed points of 1.2L, so that the chip can take either, and it is a new layout
in that footprint, signed off on its own (run record *Release 1.4, the fast
grade*). Everything that this page says of 1.2L holds for 1.4 unless this
section says otherwise.

Function and identification
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The function is that of 1.2L in cycles: the register map, the 16-slot rings,
the pair rate, 9 cycles in the lane and the decision latency. A frame is 224
cycles. The stream-loss time-out is 3584 cycles (16 frame periods), so that a
skew of 15 frames at the nominal period (3360 cycles) does not reach it. In
time it is 25.5 us, as the 3072 cycles of 1.2L are. A frame that the time-out
drops gets its word 3591 cycles after the last word of the streams that sent
it, and a later frame dropped in the stream-loss state 230 cycles after its
last word at the 224-cycle frame. ``ID`` (0x3C) reads 0x0000_0104.

Timing
~~~~~~

==============================  ==================  ===================
Item                            1.2L                1.4
==============================  ==================  ===================
``core_clk`` in ``func``        8.317 ns            7.128 ns
Cluster streams                 3.74 ns             3.208 ns (45%)
Track stream                    4.16 ns             3.564 ns (50%)
Merger interface                5.41 ns             4.634 ns (65%)
Scan ports of chains 0 to 6     4.16 ns             3.564 ns
Bound of the crossings          8.317 ns            7.128 ns
==============================  ==================  ===================

The budgets count from the mean clock arrival at the registers, as in 1.x.
AHB-Lite on ``fabric_clk`` (20 ns) and scan shift (40 ns) do not change. The
constraints are ``constraints/vertex_selector_fast.func.sdc`` and
``.shift.sdc``, and the views carry them. The merger's read request reaches
the queue SRAMs' address pins at most 1.79 ns after the merger's 4.634 ns at
the slow corner, hold cells included, within the 2.494 ns left.

Each SRAM's clock pin is driven by a buffer of its own from the register
tree, at a planned offset ahead of the registers' mean arrival, because the
512x64 and 512x32 give their read data 6.42 to 6.56 ns after the clock at
slow. No SRAM path has a multicycle or false path.

==================  =======  ===========================  ===========================
SRAMs               Planned  Slow, ahead of 1.562 ns      Fast, ahead of 0.659 ns
==================  =======  ===========================  ===========================
Cluster halves 0/1  0.90 ns  0.785 / 0.972 ns             0.313 / 0.392 ns
Track arms 0/1      0.65 ns  0.704 / 0.664 ns             0.288 / 0.283 ns
Queue banks 0/1     0.45 ns  0.424 / 0.425 ns             0.168 / 0.168 ns
==================  =======  ===========================  ===========================

The cluster and track offsets give their read paths the margin that their
address, enable and data inputs can spare: on the trial placement the read
paths had about +0.2 ns at the offsets of 1.3 and the enables more than
+1.5 ns. The queue banks' offset trades ``merger_read``'s setup at ``A_MEN``
and ``A_WEN`` against hold at ``A_ADDR`` and ``A_DIN``. At 0.30 ns the
trial had +0.62 ns of setup and +0.05 ns of hold into ``A_DIN``; 0.45 ns
keeps both sides above +0.2 ns on the placement. On the final layout
sign-off gives the cluster half 0 read path +0.116 ns of setup at slow, the
block's worst, and the project's check +0.144 ns of hold at fast into the
queue address pins. The offsets are planned at the slow corner and held there
within 0.10 ns (``make fast-sram-offsets``), except that cluster half 0 ends
0.785 ns ahead; no tap nearer its plan was found. At the fast corner every
arrival is shorter, so the offsets shrink with them.

Balance your tree to these insertion delays of 1.4, from ``make fast-checks``
(``scripts/clock_latency.tcl``, one corner a session):

==============  ======  ===========================  =========  ===========================
Clock           Corner  Registers (ns)               Skew (ns)  SRAM clock pins (ns)
==============  ======  ===========================  =========  ===========================
``core_clk``    slow    1.429 / 1.562 / 1.854        0.425      0.590 / 0.900 / 1.138
``core_clk``    fast    0.601 / 0.659 / 0.757        0.156      0.267 / 0.390 / 0.491
``fabric_clk``  slow    1.180 / 1.221 / 1.318        0.138      none
``fabric_clk``  fast    0.476 / 0.505 / 0.560        0.084      none
==============  ======  ===========================  =========  ===========================

The register skew of ``core_clk`` at slow is 0.425 ns, above the grade's
target of 0.30 ns. The configuration core's registers arrive latest, below
taps that also feed the track SRAMs' clock buffers; sign-off times every path
with these arrivals.

Power and spares
~~~~~~~~~~~~~~~~

The grid and the feed points are those of 1.2L (``signoff/vertex_selector_compact.feeds.toml``).
At those points and the workload's power the block drops 1.58 mV (0.13%) on
``VDD`` and 2.76 mV (0.23%) on ``VSS``. The sustained-frame workload at
7.128 ns gives 39.4 mW at the typical corner on sign-off's model, against
32.7 mW for 1.2L at 8.317 ns.

1.4 has the 59 spare groups of 1.2L at the points of the 1.2C spare
plan (590 spare cells, 1.72% of the logic cells, and 236 tie cells).
*Vertex selector 1.4 spare groups* gives each group's place. Every spare
input can be reached on Metal1 to Metal3.

Taking 1.4 in place of 1.2L
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline, the pin positions and layers, the TopMetal1 straps and the feed
points do not change, and the abstract keeps the pins and obstructions of
1.2L (the view check compares them). The chip must take again:

- the core clock at 7.128 ns and the port budgets above, in its own
  constraints of the block;
- the views of 1.4 (``make fast-layout`` writes them into
  ``build/fast/final/`` and ``build/fast/views/``, with the same file names
  as 1.2L), because the netlist, parasitics, timing arcs and insertion
  delays are new, and the tree's balance to the insertion delays above;
- the SRAM clock schedule above, which the chip's own timing of the block
  must take from the views and not balance away;
- the stream-loss time-out of 3584 cycles, where the chip watches for
  stream loss itself;
- the ``ID`` value 0x0000_0104, which software reads to tell 1.4 from 1.2L;
- the scan patterns, because the chains hold 848 or 849 flops a core chain
  and 524 on ``fabric_clk``;
- any metal fix, which must be planned on the 1.4 spare groups.
