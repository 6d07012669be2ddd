Release 1.1
===========

Release 1.1 adds the minimum cluster energy ``E_MIN`` of the neutral list and
56 groups of spare cells, as a change on the routed 1.0 layout. The RTL,
testbench, model and document changes are the patch ``eco/e_min.patch``,
which make applies to a copy of the 1.0 sources in ``build/eco/src``. The
layout change is ``eco/run_eco.tcl`` on the 1.0 database, which ``make
eco-start`` first checks against the 1.0 record's final DEF (sha256
5a615b59...). The 1.0 sources, flow and sign-off configuration are unchanged,
and ``make signoff`` signs off 1.0 first and then 1.1 with
``signoff/vertex_selector_eco.toml``.

The change
----------

``E_MIN`` is a configuration register at 0x1C, sent and applied with the
windows. ``e_min`` is the most significant member of the configuration set,
so the bits of every 1.0 field keep their places and their flop names. The
veto compares each cluster's energy with ``E_MIN`` beside the track search
and registers the result, so that the neutral list's write path gains one
AND term and no comparator.

The netlist difference (``eco/netlist_diff.py``) simulates the 1.0 netlist
and the new synthesis on the same 32768 random words at every register,
macro and port, and finds 59 sinks of 1.0 that change and 174 new ones. It
re-drove one 1.0 net (the veto's ``append``, three loads) with the new logic,
and copied the cones that still differed from the new synthesis: the read
multiplexer of ``HRDATA[13:0]``, which now also selects ``E_MIN``, and the
registers of the configuration path. In the signed-off layout the new flops
behind a 1.0 clock gate hang on new buffers, each for up to 8 flops, one
level above that gate's leaves on the gate's own tree, so that the 1.0 leaves
keep their loads. Copies of the gates, which earlier runs used, are described
below. The new flops are stitched into the chain of their clock, after the
nearest flop, the core-clock flops into the shortest chains.

Runs that decided something
---------------------------

The first layouts were development runs in a cache folder, each with the
netlist difference, the layout script and the sign-off command's logic or
timing checks.

- The energy comparison first sat between the veto and the list. After
  routing, the comparator in front of the 32 entry clock gates missed setup by
  0.67 ns (``append_data[1]`` to the gate of entry 15, a ripple of
  ``a221oi`` cells). The comparison moved into the veto as the register
  ``result_kept``; the path from ``bound_data`` to it met timing after one
  repair round.
- The sign-off equivalence check then found 13 of the ``HRDATA`` registers
  different from the new synthesis, although the random words agreed. A read
  of ``E_MIN`` in the cycle after its write happens on about one word in
  2^17, so a copied net that differs only then looked equal to a 1.0 net with
  the same three ones in 32768. Nets whose words hold fewer than 64 ones (or
  zeros) are now never matched but copied, and every sink that a new register
  reaches counts as changed. The check then passed.
- Global routing of one run overflowed by one track at (950, 245) um, among
  the copied read multiplexer in the register bank. Each new logic cell now
  keeps a free site on each side.
- The first record run failed ``clocks``: 16 clock pins at 161 ps against
  150 ps, on the leaf nets of the 1.0 gates that the new flops had joined.
  The new flops now have copies of their gates, and the layout script moves
  the change's own sinks behind a new buffer where a clock pin is still slow.
- The second record run passed but had spent the merger margin: setup
  +0.176 ns against +0.369 ns in 1.0, on ``merger_read`` to the queue bank 1
  ``A_WEN``. Hold repair on the global-route estimates had put 79 delay
  cells and buffers into 1.0 paths (``hold528`` on that path among them),
  where the estimates differed from the extracted 1.0 wires. Repair now
  waits for the extracted layout and aims at a slack of 0, so that 1.0 paths
  that meet timing get nothing. Setup came back to +0.364 ns. Its clock skew
  was 0.630 ns against 0.242 ns, from the new flops 0.4 to 0.5 ns behind
  their gate copies and buffers; climbing two tree levels for each copy took
  it to 0.288 ns.
- The view check of that layout failed: the equivalence checker gave no
  answer in 3600 s (exit 2) on the netlist view, and listed the gate copies
  as registers without a partner, also with ``cloned_gates: allow``, a
  named reset and both syntheses' stages as hints. The new flops behind a
  1.0 gate now hang on a buffer one level above that gate's leaves, on the
  gate's own tree. The checker then proved the netlist view equal to the
  patched RTL in about two minutes, with the job of 1.0. The skew of this
  layout is 0.416 ns, which stands (see below).
- While the checks of 1.1 were written, a sub-make of the scan checks was
  given the patched RTL on its command line. The 1.0 stages' stamps hash
  ``RTL_FILES``, so make ran the 1.0 flow again over the patched RTL in the
  1.0 folder and overwrote the 1.0 layout. The 1.1 checks now call their
  scripts directly. ``make layout`` rebuilt 1.0 and gave the same DEF (sha256
  5a615b59...), and the change, run again on it, gave the same 1.1 DEF
  (sha256 56d8740f... for the layout of the second record run).

Record run
----------

``make eco ECO_SIGNOFF_FLAGS=--record`` in the working build at commit
6294f16, after the 1.0 layout had been rebuilt, wrote the 1.1 rows of
``runs/signoff.csv`` (committed in b99c41b). The flow of the change took
about 5 minutes at 8 threads: 3 for the netlist difference and under 2 for
the layout. Lines of the sign-off command::

    PASS  lock         1 of 1 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  clocks       16 of 16 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed, 1290 s
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS vertex_selector_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Frozen figures, each bounded by a goal of the configuration:

=================  =====  =====  ============================================
Figure             1.1    Goal   Content
=================  =====  =====  ============================================
``cells_added``    1267   1300   463 of the change, 728 spare and tie cells,
                                 76 of repair
``cells_removed``  242    250    Listed in the frozen table with their reason
``cells_resized``  0      0
``cells_moved``    0      0
``nets_rerouted``  1786   2000
=================  =====  =====  ============================================

Margins before and after:

=================================  ===========  ==========  ================================
Margin                             1.0          1.1         Run
=================================  ===========  ==========  ================================
Setup at slow                      +0.369 ns    +0.365 ns   sign-off, both on the merger path
Merger read inside the block       2.830 ns     2.832 ns    ``make merger-path`` (2.907 ns)
Hold at fast                       +0.094 ns    +0.042 ns   sign-off
Bit-slice sites within 5 um        904 of 904   904 of 904  ``check-bitslice``
Clock skew, ``core_clk`` at slow   0.242 ns     0.416 ns    sign-off
Port skew                          0.137 ns     0.310 ns    sign-off, within the limits
IR drop at the feed points         0.12%        0.12%       sign-off
Power of the workload              38.78 mW     38.82 mW    sign-off, typical
=================================  ===========  ==========  ================================

Project checks on 1.1, from ``make eco-checks`` and ``make eco-check-views``::

    PASS scan flops: 6401 flops in the netlist, all on the chains, 56 spare flops excluded
    PASS scan shift: 8 chains, 7232 bits checked
    PASS reset X-propagation: 7 control outputs known from the end of reset
    PASS scan_balance: core chain lengths 839 839 840 840 840 840 839
    PASS bitslice: 904 lane registers within 5.0 um of their sites
    PASS merger_budget: longest delay in the block 2.832 ns, share 2.907 ns at the slow corner
    Pins: 366 pins compared with build/vertex_selector/views/vertex_selector.lef, 0 differ in use, direction or shapes
    Obstructions: 58 rectangles on 6 layers compared with build/vertex_selector/views/vertex_selector.lef, 0 layers differ
    Antenna: figures of 1 of 366 pins differ from build/vertex_selector/views/vertex_selector.lef: fabric_rst_n
    Netlist: Equivalence exit code 0
    PASS views agree with the integration notes and the sign-off run
    PASS signoff/vertex_selector_eco.frozen.toml follows the edit report

Spares (``eco/spares.tcl``)::

    Spares: 56 groups of 10 spare cells and 3 tie cells
    Spares: 560 spare cells, 1.80% of 31100 logic cells, and 168 tie cells
    Spares: 85.3% of 32731 logic cells have a group within 100 um
    Spares: merger channel group g00 at 1133.2 175.8, 849.8 um from the farthest logic cell of the channel

The structure and equivalence checks took the unloaded spare flops without
a note. An ``[[allow]]`` entry naming ``spare_*`` made the structure check
fail with "1 [[allow]] names that match no finding", for every kind tried
(``constant_output``, ``unread_input``, ``undriven``), so the configuration
lists none.

The layout picture with the change's cells in magenta and the spare groups
in cyan is ``release_1_1_change.png``; ``release_1_1.png`` is the whole
routed layout.

Open and not checked
--------------------

- The skew and the hold margin at fast were spent by the new flops' clock
  branches (see above); no limit binds them, and the ``clocks`` check passes.
  Copies of the gates kept the skew at 0.240 ns but could not be proved.
- The netlist difference copies the whole read multiplexer of ``HRDATA[13:0]``
  (about 150 cells) rather than adding a term to it, because no net of the
  new synthesis supplies the ``E_MIN`` read alone.
- Random words are a filter only; the sign-off command's ``equiv`` and
  ``rtl`` checks and the view check's proof are what show the result right.
- Not run on 1.1: the stricter antenna deck, the lane latency checker and
  other placer seeds.
- Mutants: 5 and 7 over all modules, 97, 102 and 104 in control logic
  survive; the 1.1 testbench's ``tb/README.rst`` says what was tried.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit b398605,
which adds this record and the README, with an empty build folder, took
20 minutes (10:18 to 10:38). It rebuilt 1.0 from synthesis to GDS (final DEF
sha256 5a615b59..., as recorded), signed it off with the release bars, and
then made the change again on it, with the same edits and the same 1.1 DEF as
the record run (sha256 0d968513...). In a release run the sign-off command
leaves out the kit's extra DRC rules; the record run ran them and passed.
Lines of the run::

    SIGNOFF PASS vertex_selector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS views agree with the integration notes and the sign-off run
    PASS build/vertex_selector/final/vertex_selector.def is the 1.0 layout (sha256 5a615b5934a3...)
    PASS  frozen       6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS vertex_selector_eco: 31 passed; not applicable: rebuilt, levels, faults
    Netlist: Equivalence exit code 0, log in build/eco/vertex_selector/reports/check_views_equiv.log
    PASS views agree with the integration notes and the sign-off run
    PASS scan shift: 8 chains, 7232 bits checked
    PASS reset X-propagation: 7 control outputs known from the end of reset
    PASS scan_balance: core chain lengths 839 839 840 840 840 840 839
    PASS bitslice: 904 lane registers within 5.0 um of their sites
    PASS merger_budget: longest delay in the block 2.832 ns, share 2.907 ns at the slow corner
    PASS signoff/vertex_selector_eco.frozen.toml follows the edit report

CI (``.ci/run`` on a clean clone of b398605) passed in about 7 minutes.
