Release run from a clean checkout
=================================

``make signoff SIGNOFF_FLAGS=--record`` was run twice in a fresh clone of the
repository, with an empty build folder: at commit 6ea3a21 and at commit
cddcbc2. It rebuilds synthesis, floorplan, placement, equivalence, the
floorplan check, clock tree, routing, the ECO round, GDS, the timing views,
the bit-slice, IR-drop, scan-shift and reset X checks, and then runs every
check of the sign-off command. The flow part took about 8 minutes at 8
threads, and the sign-off run about 25, most of it in DRC. Both runs produced
the same final DEF (sha256 d52240bf...), so the layout repeats exactly.

The first run passed every check but one::

    FAIL  rtl  7 of 8 items passed, 501 s
      fail sync/fabric_rst_n: the design's JSON says "sync": true, but fabric_rst_n
      resets registers only asynchronously

``fabric_rst_n`` is released synchronously to ``fabric_clk`` by the bus, but
the registers use it as an asynchronous reset, and its release is timed as
recovery and removal. ``design.json`` now says ``"sync": false``. Nothing in
the design or the layout changed. The second run is the release run, and ended in ``SIGNOFF PASS``::

    SIGNOFF PASS vertex_selector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are recorded in ``runs/signoff.csv``.

Lines from the second run::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed

=================================  ====================  ======================================================
Figure                             Value                 Limit
=================================  ====================  ======================================================
Setup slack, func, slow            +0.203 ns             >= 0
Hold slack, worst (func, fast)     +0.087 ns             >= 0
Setup slack, shift, slow           +2.988 ns             >= 0
Clock skew                         0.406 ns              --
Port register skew                 0.309 ns              2% of period or 300 ps of mean (3% or 500 with macros)
Clock slew at typical              66.6 ps               <= 150 ps
Power, workload run                38.7 mW               --
IR drop, sign-off command          0.07%                 <= 3%
IR drop, project script            0.53% VDD, 0.60% VSS  <= 3%
Die                                2001.12 x 1260.00 um  --
Core                               1980.96 x 1236.06 um  --
Utilization after repair and tree  57.0%                 --
Line and branch coverage           99.5%, 99.5%          >= 90%
Mutants, all and control           86.7%, 85%            >= 85%, >= 70%
Pair rate, decision latency        1000, 175             >= 1000, <= 200
=================================  ====================  ======================================================

The sign-off command feeds the grid over every TopMetal1 pin, which reads
little. The project's IR script feeds it only where the chip's TopMetal2
straps are assumed to cross the block's TopMetal1 straps, 100 um apart for
each net, which is the figure that the specification's limit is held to.
Both rest on activity from a simulation without cell delays, so glitch power
is left out, and the SRAMs' power is their Liberty's.

Not checked here: metal density (the DRC run leaves it out), the inside of
the SRAM macros (black boxes for DRC and LVS), the stricter antenna deck of
the closing notes, and the scan capture cycle (only shift is simulated). In
the rtl check 235 of 20,595 compare points, bits of the lane's stage-1
products, rest on 20,000 random cycles rather than a proof; the equivalence
checker proves the placed netlist equal to the RTL in full.

.. image:: release.png
   :width: 640
