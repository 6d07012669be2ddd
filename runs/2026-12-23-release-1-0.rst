Release 1.0
===========

Release 1.0 closes the routing margin, the clock skew, the feed points of the
IR analysis, the timing of ``scan_en``, the antenna figures of the pins, the
lane latency and the views of both modes (see the other records of
2026-12-23). It was signed off in two runs, each in a fresh clone with an
empty build folder, because the sign-off command writes the record of figures
only in a run of its own and compares the release run with it.

- ``make signoff SIGNOFF_FLAGS=--record`` at commit b004b66 rebuilt
  everything from synthesis to GDS and the views, ran the project's own
  checks and the whole sign-off, and wrote ``runs/signoff.csv``. It ended in
  ``SIGNOFF PASS``.
- ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
  7699881, which adds this record, the README and ``runs/signoff.csv``, ended
  in ``SIGNOFF PASS`` with the release bars. That commit is tagged ``v1.0``.
  Its lines are in the last section.

The flow took about 3 minutes at 8 threads and the sign-off run 24 minutes,
most of it in DRC. The final DEF of the record run and of the working build
is the same (sha256 5a615b59...), so the layout repeats exactly.

Sign-off
--------

Lines of the record run::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  bench        14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    9 of 9 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed
    PASS  macros       15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vertex_selector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================  ====================  ======================================================
Figure                             Value                 Limit
=================================  ====================  ======================================================
Setup slack, func, slow            +0.369 ns             >= 0
Hold slack, worst (func, fast)     +0.094 ns             >= 0
Setup slack, shift, slow           +2.950 ns             >= 0
Clock skew, ``core_clk``, slow     0.242 ns              --
Mean clock latency, slow           1.550 ns              --
Port register skew                 0.137 ns              2% of period or 300 ps of mean (3% or 500 with macros)
Clock slew at typical              62.4 ps               <= 150 ps
Power, workload run, typical       38.8 mW               -- (plan's estimate 30 to 60 mW)
IR drop at the feed points         0.12% (1.47 mV)       <= 3%
Die                                2001.12 x 1260.00 um  die_area_um2 <= 2,521,412
Core                               1980.96 x 1236.06 um  --
Utilization after repair and tree  56.6%                 --
Wire length                        2.287 m               --
Line and branch coverage           99.5%, 99.5%          >= 90%
Mutants, all and control           86.7%, 85%            >= 85%, >= 70%
Pair rate, decision latency        1000, 175             >= 1000, <= 200
Cells without buffers and ties     31,100                --
=================================  ====================  ======================================================

A whole sign-off run on the working build, with the same layout, had passed
every check but ``record``, which compared it with the figures of commit
cddcbc2 and failed on four: the ``scan_en`` bounds add an exception and widen
the excepted endpoints (2998 to 22447), the longest maximum delay is now the
40 ns bound of ``scan_en`` (48.3 ns with its input delay), and ``scan_en``
adds timed endpoints (28497 to 35322). All four follow from timing
``scan_en``. A first try to record and release in one run stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the record run came first.

Worst paths by class
--------------------

``make path-classes`` after the sign-off run (func mode, setup at slow, hold
at fast; one row per endpoint)::

    Merger read to the queue SRAM address pins
      Worst setup slack from merger_read: 0.369 ns at u_queue.g_bank[1].u_bank.u_sram.u_macro/A_ADDR[7]
      Worst hold slack from merger_read: 0.240 ns at u_queue.g_bank[1].u_bank.u_sram.u_macro/A_ADDR[6]
      Delay in the block to ...A_ADDR[7]: 2.729 ns of a 2.907 ns share (slack 0.369 ns)

    Merger outputs, worst bit of each port
      merger_candidate (64)       setup 1.302  merger_candidate[14]    hold 0.204  merger_candidate[60]
      merger_candidate_valid (1)  setup 1.885                          hold 0.231
      merger_decision (16)        setup 1.514  merger_decision[2]      hold 0.281  merger_decision[3]
      merger_decision_valid (1)   setup 1.854                          hold 0.238

=========  ====================================================================  ===================================================================================
Class      Worst setup at slow                                                   Worst hold at fast
=========  ====================================================================  ===================================================================================
Ports      +0.369 ns, ``merger_read`` to queue bank 1 ``A_ADDR[7]``              +0.094 ns, ``ahb_haddr[7]`` to ``u_ahb_regs.data_index[5]``
SRAM pins  +0.369 ns, the same path                                              +0.164 ns, ``u_veto.read_enable0`` to cluster SRAM 0 ``A_WEN``
Lane       +0.506 ns, ``stage2_d[1]`` to ``stage3_q[14]``                        +0.113 ns, ``stage4_end_valid`` to ``stage4_in_window`` (SCD)
Crossings  +6.425 ns, ``u_counters.snapshot[181]`` to ``u_ahb_regs.hrdata[21]``  none, hold across the clocks is not timed
Other      +0.752 ns, pair generator ``a_q[26]`` to lane ``stage1_sx[25]``       +0.102 ns, queue bank 1 ``buffer_data[31]`` to ``u_decision.entry_count[20]`` (SCD)
=========  ====================================================================  ===================================================================================

The ten worst of each class are in the report, which ``make signoff`` writes
into ``build/vertex_selector/reports/path_classes.txt``. Ten worst setup
paths of the ports, all from ``merger_read`` to the queue SRAMs' address
pins, between +0.369 and +0.506 ns. The sign-off command's endpoint table
gives one startpoint for each endpoint, so on 9 of the 16 address pins the
hold slack of ``merger_read`` is hidden behind the queue's own address
registers.

Project checks
--------------

=====================  =========================================================================
Check                  Result
=====================  =========================================================================
``check-floorplan``    all passed, utilization 52.3% after the scan swap
``check-bitslice``     904 lane registers within 5.0 um of their sites
``check-scan``         8 chains, 7200 bits through
``check-xprop``        7 control outputs known from the end of reset, RTL and netlist
``merger-path``        2.830 ns of 2.907 ns inside the block at slow
``clock-latency``      ``core_clk`` slow 1.468 / 1.574 / 1.718 ns, fast 0.618 / 0.663 / 0.744 ns
``lane-latency``       9 cycles, workload and queue runs (CI)
``check-feed-points``  the committed feed points follow the settings (CI)
``check-views``        pins, obstructions, 6 timing views and the netlist view agree
``antenna-strict``     0 markers over 31 rules on the final GDS
=====================  =========================================================================

Lines of ``make check-views``::

    Pins: West  Metal3  134 pins, notes 134
    Pins: North Metal4   43 pins, notes 43
    Pins: East  Metal3   83 pins, notes 83
    Pins: South Metal4  104 pins, notes 104
    Obstructions: Metal1 to Metal5, 1 rectangle each, 0.0 um2 open
    Obstructions: TopMetal1 53 rectangles, 0 of them off the supply straps
    Timing func slow: outputs worst difference -0.042 ns at scan_out[3]
    Timing func slow: inputs worst difference -0.044 ns at fabric_rst_n
    Timing func typ: inputs worst difference -0.050 ns at track_last
    Timing func fast: outputs worst difference -0.022 ns at merger_candidate[51]
    Netlist: Equivalence exit code 0
    PASS views agree with the integration notes and the sign-off run

The view check compares each view's clock-to-output and setup figures, with
the port's budget, against the sign-off slack of the same mode and corner,
within 50 ps. The worst input at typical lies exactly at that tolerance. The
check was seen to fail on a pin moved to another layer, on one Liberty arc
raised by 0.1 ns, on a slow view copied in as the fast one, on a sign-off run
of another layout, on a netlist with two gate inputs swapped and on the
release abstract of commit cddcbc2, which blocked TopMetal1 and left Metal1 to
Metal5 partly open.

.. image:: release_1_0.png
   :width: 640

Not checked here: metal density (the block has no fill), the inside of the
SRAM macros (black boxes for DRC and LVS), the scan capture cycle in
simulation, and detailed routing at the placer seeds other than 1. In the rtl
check some of the lane's stage-1 product bits rest on 20,000 random cycles
rather than a proof, and the equivalence checker proves the placed netlist
and the netlist view equal to the RTL in full.

Known weakness, left unchanged: the global route and route stages
(``flow/run_global_route.tcl``, ``flow/run_route.tcl``) read the constraints
before the wires are estimated, so the register clock pin that the port
budgets count from is chosen on a layout without wire parasitics. On the
compact variant this put the reference at 1.111 ns in place of 1.734 ns at
the slow corner, and the repair on the global routes then timed the port
paths against budgets that sign-off does not use (measured on 1.2C, not on
1.0). Sign-off reads the constraints with the extracted parasitics and is
not affected, and the 1.0 figures above are sign-off's. The released 1.0,
1.1 and 1.2 layouts are frozen, so their stages stay as they are; the
compact variant reads its constraints after the estimate (run record
*Release 1.2C, part 2*).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 7699881
(tag ``v1.0``) with an empty build folder. The flow and the project's checks
took about 3 minutes and the sign-off run 9. The final DEF is the same as the
record run's (sha256 5a615b59...), and ``record`` found every recorded figure
within its bar. The worst paths by class and the view check passed as in the
record run. Lines of the run::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        14 of 14 items passed
    PASS  crossings    9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       15 of 15 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF PASS vertex_selector: 30 passed; not applicable: frozen, rebuilt, levels, faults

Notes of the release run: in DRC the kit's extra rules were not run, because
the sign-off command leaves them out of a release of over 10,000 cells (the
record run ran them, in 1389 s, and passed), and density was not checked. The
SRAMs are black boxes for DRC and LVS. Four of the 30 mutants over all
modules survive (86.7% caught against 85%) and three of the 20 in control
logic (85% against 70%): resets that a legal reset does not need, the reset
synchronizer's first stage stuck at 1, a clock gate on the inverted clock and
one decision-FIFO overflow bit. ``tb/README.rst`` lists them.
