Release 1.2C, part 2
====================

Part 2 takes the compact variant from global routing to a routed, closed
and signed-off layout with its hand-off views. The variant is the 1.2
function at 65% starting utilization in a die of 1813.44 x 1142.82 um
(2,072,435.5 um2, the sign-off command's ``die_area_um2``). Every fix went
into the variant's own files in ``compact/``, and the inputs of the 1.0, 1.1
and 1.2 builds are unchanged (their layouts rebuild to the recorded DEFs in
the same build). The record run was made on the working build of commit
62aaa0e, and the figures below are from that build unless a row names
another run.

.. image:: compact_part_2.png
   :width: 640

Merger read path (R10-1)
------------------------

Part 1 found the path from ``merger_read`` to the queue banks' address pins
at 3.031 ns inside the block at global route, against the specification's
2.907 ns share. The cause was hold repair. The queue's registers (write
pointer, read base and buffered address) reach each address pin through the
same select as the port, and the SRAM clock arrives after theirs, so their
paths need hold delay. The repair put that delay on the stretch after the
select, which the port's path shares, and it also turned buffers there into
delay cells.

``compact/merger_hold.tcl`` now orders every hold repair of the variant. It
finds the nets that carry both the port and a register in the address pins'
fan-in cone. Before the repair it takes off the port's delay cells of an
earlier stage, pads each address pin for the port's own lack at the fast
corner (one small delay cell at the pin, since the port's nets before the
select are shared by all 16 pins), and pads each register path that still
misses on its own branch, before the first gate that joins the port. After
the repair it takes the repair's cells off the shared nets, gives resized
cells their masters back, and pads again for what that leaves. The router's
hold repair does not keep off nets marked ``dont_touch`` (tried first), so
the step does this itself.

The stages of the variant also read the constraints after the wires are
estimated or extracted (R10-2), so the port budgets count from the mean
register clock arrival of the built tree (1.51 ns at slow in sign-off)
rather than from a register chosen without wires.

``make compact-merger-stages`` gives the path at each stage, timed by the
flow's constraints (with the flow's 0.15 ns hold margin at the SRAM clock
pins), parasitics from placement before routing and extracted after:

=====================  ===============  ===========  ==================  ===========
Stage                  Longest delay,   Hold from    Hold from the       Delay cells
                       slow             the port,    write pointer,      of the step
                                        fast         fast
=====================  ===============  ===========  ==================  ===========
Part 1, tree           2.902 ns         --           --                  --
Part 1, global route   3.031 ns         +0.399 ns    -0.056 ns without   --
                                                     the shared cell
Tree                   2.431 ns         +0.050 ns    +0.087 ns           55
Global route           2.745 ns         +0.190 ns    +0.216 ns           76
Route                  2.894 ns         +0.081 ns    +0.230 ns           76
Final                  2.682 ns         +0.014 ns    +0.157 ns           66
=====================  ===============  ===========  ==================  ===========

The project's check (``scripts/merger_path.tcl``) passes on the final
layout::

    PASS merger_budget: longest delay in the block 2.682 ns, share 2.907 ns at the slow corner

That is 0.225 ns inside the share (1.2: 2.832 ns). Sign-off's worst setup
path still starts at ``merger_read``, now at the queue banks' ``A_WEN``
(+0.171 ns), and the address pins have +0.578 ns at worst. The delay
figures of the tree and route stages are estimates before the closure stage
and were not budgeted.

Global routing at four seeds (R10-2, R10-4)
-------------------------------------------

With the constraints read after the estimate, the east end of the queue
channel that overflowed in part 1 stays clear. Seeds 1 and 2 route globally
without overflow, and seeds 3 and 4 overflow by one track each, both at the
same place: the vertical edge of the routing cell at x 972.0 to 979.2 um,
y 345.6 to 352.8 um, on the north-west corner of queue bank 1 (capacity 15,
usage 16). The nets there run from the west end of the queue channel and
the south-edge AHB pins to logic north of bank 1, and include the
``fabric_clk`` port net and its root net, reset buffers and repair buffers.
Two fixes were tried at that seed set and dropped: a density of 15% in the
strip west of bank 1 (seed 4 then overflowed by 3 tracks, two of them at
the same corner) and the strip widened from 30 to 40 um (seed 1 then
overflowed by 1 track at x 792 um, seed 4 by 2). A region that pulls the
AHB registers toward their pins was considered and not run, because their
250 configuration nets to the north would then cross the same corner. The
overflow stays open.

All four seeds were taken through detailed routing and closure, seeds 3 and
4 with one track of overflow allowed (``make -j 4 compact-route-seeds
THREADS=4 ROUTE_OVERFLOW_LIMIT=1``). The router's violations after each of
its iterations, in the pass without the tie nets and then in the pass that
adds them (see the spares below):

======  ==========  ========================================  ==========================  =====  ======  ==========
Seed    Global      First pass                                Second pass                 Final  Setup,  Merger,
        route                                                                                    hold    slow
======  ==========  ========================================  ==========================  =====  ======  ==========
1       0 tracks    11257, 161, 174, 329                      98, 0, 0, 0, 0              0      +0.029  2.682 ns
                                                                                                 +0.014
2       0 tracks    10954, 794, 261, 172, 137, 141, 131,      151, 119, 2, 4, 1, 0, 0,    0      +0.113  2.642 ns
                    122, 312                                  0, 0, 0                            +0.048
3       1 track     11323, 764, 231, 139, 136, 116, 116,      1, 1, 1, 1, 1, 1, 0, 0, 0,  0      +0.021  2.586 ns
                    107, 276, 142, 111, 1                     0                                  +0.019
4       1 track     11108, 133, 148, 295                      81, 0, 0, 0, 0              0      +0.027  2.681 ns
                                                                                                 +0.021
======  ==========  ========================================  ==========================  =====  ======  ==========

Setup and hold are the flow's figures after the closure stage, in ns. Every
seed ends with 0 routing and 0 antenna violations and passes the merger
check. Seed 1 is the default and is the layout signed off.

Clock tree
----------

``scripts/clock_latency.tcl``, one corner a session, on the final layout,
beside 1.2 (same script, 1.2 final layout):

==============  ======  ===========================  =====  ===========================  =====
Clock           Corner  1.2C registers (ns)          Skew   1.2 registers (ns)           Skew
==============  ======  ===========================  =====  ===========================  =====
``core_clk``    slow    1.349 / 1.536 / 1.865        0.517  1.482 / 1.588 / 1.909        0.427
``core_clk``    fast    0.569 / 0.646 / 0.777        0.208  0.622 / 0.669 / 0.778        0.156
``fabric_clk``  slow    1.389 / 1.416 / 1.444        0.055  1.074 / 1.100 / 1.259        0.185
``fabric_clk``  fast    0.578 / 0.599 / 0.612        0.034  0.433 / 0.456 / 0.505        0.072
==============  ======  ===========================  =====  ===========================  =====

Sign-off reads a ``core_clk`` skew of 0.500 ns (1.0: 0.242 ns, 1.2:
0.416 ns) and a port register skew of 0.312 ns in shift mode and 0.229 ns in
func mode, both within the limits. The fresh tree is thus not near the 1.0
figure. The latest registers (``u_counters``, ``u_decision``, ``u_queue``,
1.865 ns) hang on branches that the tree builder clustered across queue
bank 1: ``clkbuf_4_5_0_core_clk`` in the queue channel drives two
``sg13g2_buf_2`` buffers north of the bank, and ``clkbuf_5_22__f_core_clk``
in the channel drives leaf buffers both in the channel and north of the
bank at (1170, 374) um. The bank blocks Metal1 to Metal4, so these wires go
around its west end, about 560 um where the builder's estimate took 180 um,
and the weak buffer on that branch takes 0.351 ns. Skew has no limit, and
setup and hold pass with it, so it stays; a fix would keep the tree's
clusters from spanning a bank.

Routing, closure and spares (R8-1, R8-2)
----------------------------------------

Detailed routing uses Metal1 to Metal5 for signals. The variant's route
stage (``compact/detail_route.tcl``) first routes with the spare inputs
taken off their tie nets and Metal2 and Metal3 kept free over every spare
cell and 1 um beside it, then removes the keep-outs and routes the tie nets
there. Without that, 39 of the 1357 spare inputs were shut in by other
nets' Metal2. The closure stage (``flow/eco.tcl`` with the variant's
``compact/run_eco.tcl``) took one round, from -0.100 ns setup after routing
to +0.029 ns, with no violation of slew, capacitance or fanout left::

    Timing route: setup WNS -0.100 ns, TNS -0.253 ns, hold WNS 0.056 ns, 0 limit violations
    Timing eco: setup WNS 0.029 ns, TNS 0.000 ns, hold WNS 0.014 ns, 0 limit violations
    ECO: 1 rounds, 0 routing violations

The final DEF has sha256 ``de267139...``, which ``make compact`` checks.

``scripts/check_spares.py`` searches from each spare input pin for a Via1
landing on the pin and a way 5 um out on the Metal2 and Metal3 grids that
keeps the design rule spacing from every shape of every other net, the tie
net on the pin counting as removable, and checks that each tie net's wiring
is a tree. On 1.2C::

    PASS spare_access: 1357 tied spare input pins in 59 groups reach 5.0 um on Metal2 and Metal3 clear of other nets, 157 of them only once their own tie is re-routed
    PASS tie_trees: 236 tie nets, each a connected tree

On the routed 1.1 layout (``make compact-probe-spares``) it fails, as it
must: 152 of 1288 inputs are shut in, among them the four pins of groups 1
and 8 whose connection moved neighbours in 1.2 (``o21ai`` B1 of group 1,
``nor2`` B, ``a22oi`` B2 and ``nand2`` A of group 8), and the tie nets of
groups 21, 32 and 51 are rings, at the cut positions that the 1.2 record
gives. It also failed on a copy of the 1.2C layout with a Metal2 wire added
over one spare pin and on one with a loop added to a tie net. On the 1.2
layout 146 pins are shut in and the ties are trees. The check does not try a
Via1 beside the pin with a short Metal1 jumper, which would reach some pins
that it calls shut in, and it does not model the three-cut, minimum-area and
end-of-line rules.

Sign-off
--------

``make compact-signoff COMPACT_SIGNOFF_FLAGS=--record`` on the working build
of 62aaa0e wrote the 1.2C rows of ``runs/signoff.csv``::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  frozen       2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS vertex_selector_compact: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check compared ports and pin order with the 1.2 final DEF, and
the goals include ``die_area_um2`` (2,072,435.5 against at most
2,072,437). The view check then passed (``make compact-check-views``),
after a correction of the check itself: it had failed ``scan_en`` in shift
mode, whose worst sign-off path is the bound through ``scan_en`` between the
two clocks into a track SRAM's ``A_MEN`` (that bound is in the constraints
view, not in the arcs), and ``ahb_hrdata[26]`` and ``[28]`` by 0.067 and
0.061 ns, the early half of the reference register's latency, because the
launching registers share little of its tree path. The check now skips an
input that such a bound covers where sign-off's slack is below the view's,
and lets an output agree anywhere within the reconvergence credit's range.
A view with ``ahb_hrdata[26]`` made 0.1 ns faster still fails it.

1.2 against 1.2C
----------------

======================================  =====================  =====================  ============================
Figure                                  1.2                    1.2C                   Run
======================================  =====================  =====================  ============================
Setup at slow, func                     +0.365 ns              +0.171 ns              sign-off
Hold at slow, typical, fast             +0.137, +0.074,        +0.279, +0.163,        sign-off
                                        +0.042 ns              +0.088 ns
Merger read inside the block            2.832 ns               2.682 ns               ``merger_path.tcl``, 2.907
Scan shift, setup at slow               +2.907 ns              +3.904 ns              sign-off, shift mode
Skew ``core_clk`` at slow               0.416 ns               0.500 ns               sign-off
Port register skew, func, slow          0.110 ns               0.229 ns               sign-off, ``core_clk``
Insertion ``core_clk`` at slow          1.482 / 1.588 / 1.909  1.349 / 1.536 / 1.865  ``clock_latency.tcl``
IR drop, VDD and VSS                    0.123%, 0.122%         0.138%, 0.272%         sign-off, feed points
Power of the workload, typical          38.83 mW               38.69 mW               sign-off
Wire length                             2,363,838 um           2,364,266 um           ``wire_stats.py``
Metal1, 2, 3, 4, 5                      55.9, 577.7, 929.1,    65.1, 560.3, 936.7,    ``wire_stats.py``, mm
                                        469.7, 331.4           425.4, 376.8
Via1, 2, 3, 4                           151780, 136582,        151721, 135954,        ``wire_stats.py``
                                        27263, 8014            28394, 8727
Logic cells (flops in), buffers         32937, 4300            32889, 4093            ``cell_counts.py``
Hold cells, clock buffers               1115, 2333             1197, 2313             ``cell_counts.py``
Spares and their ties                   560 (15 used), 168     590, 236               ``cell_counts.py``
Starting utilization                    53.1%                  65.00%                 floorplan check
Final utilization with the SRAMs        57%                    69.9%                  closure stage, sign-off
Die area                                2,521,411 um2          2,072,435.5 um2        sign-off
DRC, antenna (sign-off, stricter deck)  0, 0, 0 markers        0, 0, 0 markers        sign-off, ``antenna-strict``
Bit-slice registers within 5 um         904 of 904             904 of 904             ``check_bitslice.tcl``
======================================  =====================  =====================  ============================

The 1.2 hold and IR figures come from a sign-off run of the 1.2
configuration with only the slack, IR and clock checks, made for this
comparison (``build/signoff/metal_compare``); the other 1.2 figures are
those of its record. 1.2C holds more wire on Metal1 and Metal5 and less on
Metal2 and Metal4 than 1.2 in about the same total. Its hold cells rose by
82, most of them the branch pads of the merger hold step.

Worst paths by class
--------------------

From ``scripts/path_classes.py`` on the record run, func mode, setup at slow
and hold at fast:

=========  ==================================================================  =====================================================================
Class      Worst setup                                                         Worst hold
=========  ==================================================================  =====================================================================
Ports      +0.171 ns, ``merger_read`` to queue bank 0 ``A_WEN``                +0.088 ns, ``ahb_haddr[7]`` to ``u_ahb_regs.data_index[5]``
SRAM pins  +0.171 ns, the same path                                            +0.147 ns, bank 1 ``buffer_address[1]`` to its ``A_ADDR[1]``
Lane       +0.496 ns, ``stage3_k_pt[3]`` to ``stage4_momentum_limit[37]``      +0.108 ns, ``stage9_valid`` to ``stage9_vertex[0]`` (SCD)
Crossings  +6.055 ns, ``u_counters.snapshot[67]`` to ``u_ahb_regs.hrdata[3]``  none, hold across the clocks is not timed
Other      +0.780 ns, pair generator ``a_q[7]`` to lane ``stage1_sy[23]``      +0.092 ns, pair generator ``pair_tag[4]`` to lane ``stage1_tag[7]``
=========  ==================================================================  =====================================================================

The queue corner
----------------

The close picture shows the west end of the queue channel, with the strip
west of bank 1 and its north-west corner, where seeds 3 and 4 overflowed at
global route. The vertical wires that pass the bank's end run in the strip.

.. image:: compact_part_2_corner.png
   :width: 480

Project checks
--------------

``make compact-checks`` on the final layout::

    PASS scan shift: 8 chains, 7232 bits checked
    PASS reset X-propagation: 7 control outputs known from the end of reset
    PASS utilization: starting utilization 65.00% (32792 cells and SRAMs of the floorplan, 1304187 um2, ...)
    PASS signal_layers: signals on Metal1 to Metal5, pin layers Metal3 Metal4, nets wired above: 0
    PASS lane_columns: 904 lane registers in 10 columns, 48 TopMetal1 straps, 0 registers closer than 2.4 um to a strap
    PASS pin_order_west: 134 pins here, 134 in the order of build/metal/vertex_selector/final/vertex_selector.def
    PASS probe signal_layers: FAIL signal_layers: signals on Metal1 to Metal5, pin layers Metal3 Metal4, nets wired above: 1
    PASS bitslice: 904 lane registers within 5.0 um of their sites
    PASS merger_budget: longest delay in the block 2.682 ns, share 2.907 ns at the slow corner
    Final utilization, closure stage: Design area 1401698 um^2 70% utilization.
    PASS spare_access: 1357 tied spare input pins in 59 groups reach 5.0 um on Metal2 and Metal3 clear of other nets, ...
    PASS tie_trees: 236 tie nets, each a connected tree
    PASS the check flags groups 1 and 8 and the tie rings of groups 21, 32 and 51 in the 1.1 layout
    PASS markers: 0 in build/compact/antenna/antenna.lyrdb over 31 rules

The floorplan check now runs on the routed layout too. Its item for the
signal layers had never read a routed wire (the 1.x runs check placed
layouts) and stopped there with an invalid method, which was fixed; a probe
that adds a TopMetal2 wire to a copy of the routed variant makes it fail.
The stricter antenna deck found no marker on the 1.2C GDS.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit c5b5468,
with an empty build folder, took 74 minutes (01:10 to 02:24) beside a CI run
and a check run. It built 1.0 from synthesis to GDS, the 1.1 and 1.2 changes
on it and the 1.2C layout from its own synthesis, each to the recorded DEF,
and signed off all four with the release bars::

    SIGNOFF PASS vertex_selector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS build/vertex_selector/final/vertex_selector.def is the 1.0 layout (sha256 5a615b59...)
    SIGNOFF PASS vertex_selector_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS build/eco/vertex_selector/final/vertex_selector.def is the 1.1 layout (sha256 0d968513...)
    SIGNOFF PASS vertex_selector_metal: 31 passed; not applicable: rebuilt, levels, faults
    PASS build/metal/vertex_selector/final/vertex_selector.def is the 1.2 layout (sha256 4d72f9e3...)
    PASS build/compact/final/vertex_selector.def is the 1.2C layout (sha256 de267139...)
    PASS  frozen       2 of 2 items passed, 171 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vertex_selector_compact: 31 passed; not applicable: rebuilt, levels, faults
    PASS views agree with the integration notes and the sign-off run
    PASS scan shift: 8 chains, 7232 bits checked
    PASS bitslice: 904 lane registers within 5.0 um of their sites
    PASS merger_budget: longest delay in the block 2.682 ns, share 2.907 ns at the slow corner
    PASS spare_access: 1357 tied spare input pins in 59 groups reach 5.0 um on Metal2 and Metal3 clear of other nets, ...
    PASS tie_trees: 236 tie nets, each a connected tree
    PASS the check flags groups 1 and 8 and the tie rings of groups 21, 32 and 51 in the 1.1 layout
    PASS markers: 0 in build/compact/antenna/antenna.lyrdb over 31 rules

The view checks of 1.0, 1.1 and 1.2 passed with the corrected view check
too. As in 1.x, the release run leaves out the kit's extra DRC rules, which
the record run ran.

CI
--

``make ci`` keeps its part 1 scope for the variant (through global routing
with its checks). ``.ci/run`` on a clean clone of c5b5468 passed in 1025 s, beside the
release run, and on a clean clone of 8665a4a, which adds the documents, in
761 s.

Not checked, and open
---------------------

- Global routing overflows by one track at placer seeds 3 and 4, at the
  north-west corner of queue bank 1 (above). Both seeds route in detail
  with no violation.
- ``core_clk`` skew is 0.500 ns, against 0.242 ns in 1.0, for the cause
  above.
- Metal density, the SRAMs' insides (black boxes in DRC and LVS) and the scan
  capture cycle in simulation are not checked, as in 1.x.
- In the rtl check 234 of 20,766 compare points rest on 20,000 random cycles
  rather than a proof, as in 1.x; the equivalence checker proves the placed
  netlist and the netlist view in full.
