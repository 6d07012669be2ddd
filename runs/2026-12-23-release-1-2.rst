Release 1.2: the ID register as a metal-only change
===================================================

Release 1.2 adds the read-only ``ID`` register at 0x3C (0x0000_0102) from the
1.1 spare cells, by a change of the metal layers alone on the routed 1.1
layout. The sources are a second patch, ``eco/id_register.patch``, which make
applies after ``eco/e_min.patch`` to a copy of the sources in
``build/metal/src``. It changes the RTL (one case arm of the read
multiplexer), the specification, the interface and register table, the
testbench and its README. The model has no register map, so it and its tests
are unchanged. ``rtl/``, ``tb/``, the flow, ``eco/e_min.patch`` and the 1.0
and 1.1 configurations stay as they are.

The change
----------

``eco/id_register.edits`` lists the 51 pin connections. The ID term is the
decode of word index 15 ANDed with the 1.1 net that already carries the read
enable of ``HRDATA`` (``_02953_``, the inverse of ``hsel & hready &
htrans[1] & !hwrite``). It selects the ID bits in front of the ``HRDATA``
registers of bits 0 to 3 and 8:

=========================  ======================================================
Spares                     Use
=========================  ======================================================
Group 1 (817, 79) um       Decode: ``nand2``, ``a22oi``, ``nor2``, ``a21oi``,
                           ``o21ai``, ``inv_0``, and the ``mux2`` of bit 8
Group 8 (872, 223) um      Bits 0 to 3: ``mux2`` (bit 3), ``a21oi`` and ``inv_0``
                           (bit 0), ``a22oi`` and ``inv_1`` (bit 2), ``nor2``,
                           ``nand2`` and ``o21ai`` (bit 1)
=========================  ======================================================

Each of bits 3:0 has a gate whose constant input is a tie net of group 8, so
a later fix can change the minor release by metal alone. The integration
notes say how.

``eco/metal_base.py`` writes these connections into a copy of the 1.1 DEF,
keeps the wires of every net that only gains pins, and cuts the wires that
led to a moved pin back to the first via up to Metal4, as far as the kept
pins stay joined. ``eco/run_metal.tcl`` reads that DEF, locks every cell, and
runs the incremental global route and the detailed router with the flow's
layers (Metal1 to Metal5), then checks that every cell kept its master and
place. It took 7 s at 8 threads. ``make metal-start`` first checks the 1.1
final DEF against the 1.1 record (sha256 0d968513...).

Holding more masks
------------------

The goal was to change no mask above Metal3. Three ways were tried in
development runs and dropped, with the router's messages in the tools notes:

- Every other net held as fixed special wires, the new connections routed
  alone and spliced into the DEF. 2 to 16 spare pins had no access point,
  depending on the spares used, because 1.1 Metal2 wires run over spare pins
  that the tie cells had reached on Metal1. Spares chosen from nine groups by a
  pin-access probe of each group still left one to five pins shut in once
  the other cuts were made, and releasing the nets on those pins moved the
  failure to their own pins.
- The change routed with Metal3 as the top layer. The router took every net
  with Metal4 or Metal5 wires as misrouted and routed 19,706 nets again.
- The Via3 and higher shapes of every net held as special wires of the same
  net. The router then took those nets as open (more than 30,000
  violations).

The change therefore runs with the flow's layers. The router put short
Metal4 hops into 12 nets, so Via3 and Metal4 change with Metal1 to Metal3.
Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, and
the frozen table lists them under ``layers``.

Record run
----------

``make metal METAL_SIGNOFF_FLAGS=--record`` in the working build at commit
d22ef10 wrote the 1.2 rows of ``runs/signoff.csv`` (committed in f35448d).
Lines of the sign-off command::

    PASS  lock         1 of 1 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
    PASS  frozen       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed, 1346 s
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS vertex_selector_metal: 30 passed; not applicable: rebuilt, levels, faults, record

The final DEF has sha256 4d72f9e3.... Frozen figures and masks, from the
sign-off run and ``make check-metal-frozen``:

====================  =====  =====  ===============================================
Figure                1.2    Goal   Content
====================  =====  =====  ===============================================
``cells_added``       0      0
``cells_removed``     0      0
``cells_moved``       0      0
``cells_resized``     0      0
``nets_rerouted``     40     60     15 new, 17 with moved or added pins, 4 shifted
                                    neighbours, 4 distant nets (below)
====================  =====  =====  ===============================================

::

    Frozen: shapes changed by layer: Metal1 210, Via1 122, Metal2 512, Via2 119, Metal3 247, Via3 21, Metal4 43
    Frozen: mask layers changed (7): Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
    Frozen: mask layers left alone (6): Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2

The eight nets that the router changed beyond the connections, and the
causes found for them, are given in the next section.

Margins before and after:

=================================  ===========  ===========  ==============================
Margin                             1.1          1.2          Run
=================================  ===========  ===========  ==============================
Setup at slow                      +0.365 ns    +0.365 ns    sign-off
Hold at fast                       +0.042 ns    +0.042 ns    sign-off (0.042432, 0.042433)
New logic, hold at fast            --           +0.303 ns    flow timing, extracted
New logic, setup at slow           --           +5.284 ns    flow timing, extracted
Merger read inside the block       2.832 ns     2.832 ns     ``metal-checks`` (2.907 ns)
Bit-slice sites within 5 um        904 of 904   904 of 904   ``metal-checks``
Clock skew, ``core_clk`` at slow   0.416 ns     0.416 ns     sign-off
Port skew                          0.310 ns     0.310 ns     sign-off
IR drop at the feed points         0.12%        0.12%        sign-off (1.48 mV)
Power of the workload              38.82 mW     38.83 mW     sign-off, typical
=================================  ===========  ===========  ==============================

Project checks on 1.2, from ``make metal-checks`` and ``make
metal-check-views``::

    PASS scan flops: 6401 flops in the netlist, all on the chains, 56 spare flops excluded
    PASS scan shift: 8 chains, 7232 bits checked
    PASS reset X-propagation: 7 control outputs known from the end of reset
    PASS scan_balance: core chain lengths 839 839 840 840 840 840 839
    PASS bitslice: 904 lane registers within 5.0 um of their sites
    PASS merger_budget: longest delay in the block 2.832 ns, share 2.907 ns at the slow corner
    Clock latency core_clk slow: insertion 1.482 / 1.588 / 1.909 ns, skew 0.427 ns
    Pins: 366 pins compared with build/eco/vertex_selector/views/vertex_selector.lef, 0 differ in use, direction or shapes
    Obstructions: 58 rectangles on 6 layers compared with build/eco/vertex_selector/views/vertex_selector.lef, 0 layers differ
    Antenna: figures of 0 of 366 pins differ from build/eco/vertex_selector/views/vertex_selector.lef
    Netlist: Equivalence exit code 0
    PASS views agree with the integration notes and the sign-off run
    PASS signoff/vertex_selector_metal.frozen.toml follows the layouts

Sources of 1.2, from the sign-off command on the patched copy: bench 15 of
15, lines 99.54% (1081 of 1086), branches 99.73% (371 of 372), mutants 28 of
30 over all modules and 17 of 20 in control logic, the same survivors as in
1.1 (5, 7, 97, 102, 104). Eighteen hand-made faults of the ID term (wrong
value, wrong index, missing read enable, a write to ``E_MIN``, and more) each
failed the ``config`` run; the 1.2 testbench README lists them.

Checks that 1.1 had not run (R6-2)::

    make eco-antenna-strict    PASS markers: 0 in build/eco/vertex_selector/antenna/antenna.lyrdb over 31 rules
    make metal-antenna-strict  PASS markers: 0 in build/metal/vertex_selector/antenna/antenna.lyrdb over 31 rules
    make eco-lane-latency      workload and queue: worst 9 cycles, least 9 cycles (3304 and 5400 candidates)
    make metal-lane-latency    workload and queue: worst 9 cycles, least 9 cycles (3304 and 5400 candidates)

No new wire needed a diode. The router's antenna check found none, and the
stricter deck passes on the 1.2 GDS.

The layout picture with the used spares in magenta, their registers in
green and the other spares in cyan is ``release_1_2.png``, and the corner of
the change is ``release_1_2_change.png``.

Nets changed beyond the connections
-----------------------------------

Of the 40 nets that the change routed, 32 carry the connections. The other
eight were compared between the DEF that the router read
(``edits/base.def``) and the 1.2 DEF, and each changed wire was measured to
the nearest new wire of the change, on the same layer for the neighbours
and on any layer for the others. None of the eight lost a wire to the cuts
of ``eco/metal_base.py``, and the nearest cut on the same layer is 0.22 um
from a moved wire. The router's logs of both changes name no net. They give
the violations of each iteration (24 in the first of 1.2, none at the end)
and a count of loops of wire, which the router does not count as
violations.

===========================  ==========================  ============  ========  ================================
Net                          Change                      Layers        Nearest   Cause
                                                                       new wire
===========================  ==========================  ============  ========  ================================
``net24``                    Jog of one track, from x =  Metal2        50 nm     Via of ``id_read_page`` on the
                             827.76 to 828.24 um, for y                          B1 pin of the ``o21ai`` spare of
                             = 80.01 to 82.95 um                                 group 1 at (827.51, 80.85) um
``clknet_6_3_0_core_clk``    Jog of one track, from x =  Metal2        0         Access of ``id_select`` to the B
                             882.96 to 882.48 um, for y                          pin of the ``nor2`` spare of
                             = 231.63 to 233.73 um                               group 8 at (883.15, 232.47) um
``clknet_7_17__f_core_clk``  Wire at x = 891.12 um       Metal2 to     0         Wire of ``eco_net_261`` at y =
                             lifted to Metal4 for y =    Metal4                  228.27 um to the B2 pin of the
                             226.17 to 230.37 um                                 ``a22oi`` spare of group 8
``net5229``                  Wire at x = 881.04 um and   Metal2 to     0         Wire of ``eco_net_244`` on that
                             two jogs replaced by a      Metal4                  track to the A pin of the
                             Metal4 hop for y = 228.69                           ``nand2`` spare of group 8
                             to 234.57 um
``spare_g21_low_2``          Access of the mux2, flop,   Metal1 to     444 um    Ring through the A0 pin of the
                             buffer and tie cell pins    Metal3                  ``mux2`` spare in 1.1
``spare_g32_low_2``          Access of the mux2 pins     Metal1 to     459 um    Ring as in group 21
                                                         Metal3
``spare_g51_low_2``          Access of the mux2, flop    Metal1 to     793 um    Ring as in group 21
                             and tie cell pins           Metal3
``net8471``                  Branch between the A1 pins  Metal1 to     178 um    Not found
                             of ``_36336_`` and          Metal3
                             ``_36210_``
===========================  ==========================  ============  ========  ================================

The four neighbours ran on Metal2 over or beside spare pins that the change
connected in groups 1 and 8. Each new access covered their track or came
within 50 nm of it, where Metal2 needs 0.21 um, so the router moved the span
beside the pin by one track or over it on Metal4 and kept the rest of the
net. These are the 1.1 Metal2 wires over spare pins that also defeated the
first way under *Holding more masks*.

The tie nets of groups 21, 32 and 51 lie 444 to 793 um from the nearest new
wire. In the 1.1 layout each of them closed a ring through the A0 pin of
its group's ``mux2`` spare. Two Via1 cuts on or beside that pin are joined
to it on Metal1 and to each other on Metal2. In group 21 the cuts sit at
(530.64, 546.50) and (531.12, 546.44) um and meet on a Metal2 wire at y =
546.21 um. Groups 32 and 51 have the same pattern at (938.64, 705.21) and
(1139.28, 995.74) um, and no other ``mux2`` cell has two cuts on A0. A check
of every net in the 1.1 and 1.2 DEFs, which follows wires, vias and Metal1
pins (a script run once for this record and not kept in the project), finds rings on these three nets in 1.1 and on none in 1.2. The
router's summary agrees in number, with four loops after the last route of
the 1.1 change and one after the 1.2 route. The router routed the three
nets again as trees, with new Via1 positions on the ``mux2`` pins and, in
groups 21 and 51, on the flop, buffer or tie cell pins as well. Why the 1.2
route took the rings up, when the two later routes of the 1.1 change left
the count at four, is not shown.

``net8471`` is not a neighbour of the change. Its changed branch, between
the A1 pins of the ``a22oi`` cells ``_36336_`` at (767.5, 412.0) um and
``_36210_`` at (807.4, 415.8) um, lies 178 um from the nearest new wire. No
other net within 100 um changed, and the check finds no ring on it. Its
cause was not found, and the frozen figures above therefore count four
shifted neighbours and four distant nets.

For a later spare design, other nets' Metal2 wires should be kept off the
spare input pins, and the tie nets should be checked for rings before
release, so that a metal change moves neither neighbours nor distant
groups. The compact variant 1.2C takes both into its spare design: its ties
are row-local, and the pin-access probe of every spare input and a ring
check of the tie nets on its routed layout are items of its second part
(see the 1.2C part 1 run record).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 2289fe5,
which adds this record and the README, with an empty build folder, took 39
minutes (17:46 to 18:25) beside a CI run. It rebuilt 1.0 from synthesis to
GDS and the 1.1 and 1.2 changes on it, each to the recorded DEF (sha256
5a615b59..., 0d968513... and 4d72f9e3...), and signed off all three with the
release bars::

    SIGNOFF PASS vertex_selector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS build/vertex_selector/final/vertex_selector.def is the 1.0 layout (sha256 5a615b59...)
    PASS  record       17 of 17 items passed
    SIGNOFF PASS vertex_selector_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS build/eco/vertex_selector/final/vertex_selector.def is the 1.1 layout (sha256 0d968513...)
    PASS  equiv        6 of 6 items passed, 81 s
    PASS  frozen       11 of 11 items passed, 161 s
    PASS  lvs          12 of 12 items passed, 527 s
    PASS  drc          3 of 3 items passed, 535 s
    PASS  rtl          7 of 7 items passed, 547 s
    PASS  record       17 of 17 items passed
    SIGNOFF PASS vertex_selector_metal: 31 passed; not applicable: rebuilt, levels, faults
    PASS views agree with the integration notes and the sign-off run
    PASS scan shift: 8 chains, 7232 bits checked
    PASS bitslice: 904 lane registers within 5.0 um of their sites
    PASS merger_budget: longest delay in the block 2.832 ns, share 2.907 ns at the slow corner
    PASS signoff/vertex_selector_metal.frozen.toml follows the layouts

The release run leaves out the kit's extra DRC rules, which the record run
ran. CI (``.ci/run`` on a clean clone of 2289fe5) passed in 10 minutes,
including the model tests and source checks of the 1.2 sources.

Open and not checked
--------------------

- Via3 and Metal4 change, so the fix costs 7 masks instead of 5 (above).
- The router's log names no net, so the link between the rings and the
  three distant tie nets rests on the DEF and on the loop counts (below).
- Why ``net8471`` was routed again was not found, nor where the one loop
  lies that the router counts in both layouts.
- ``clknet_6_3_0_core_clk`` and ``clknet_7_17__f_core_clk`` were shifted by
  the router. Skew, insertion delay and hold are unchanged to 1 ps, so this
  was judged harmless.
- Bits 7:4 and 15:9 of ``ID`` have no gate, so changing them needs more
  spares.
- The model has no register map, so no model test covers ``ID``; the
  testbench does.
- As in 1.1: density, SRAM insides and scan capture are not checked, and the
  placer seeds were not tried again.
