Release 1.3, the deep-ring derivative
=====================================

Release 1.3 is 1.2L with three rings of 32 frame slots, the cluster halves on
1024x64 SRAMs, in an outline of its own at 65% starting utilization. Its
sources are the 1.2L sources with a fourth patch (``deep/deep_rings.patch``),
its stages and settings are in ``deep/`` and its build folder is
``build/deep``. The record run on the working build of 41ec4bc (figures in
525f5b2) ended in **SIGNOFF PASS** (30 passed) with setup +0.140 ns at slow,
hold +0.092 ns at fast and ``core_clk`` skew 0.260 ns. All figures below are
from that build unless a row names another run. Every trial ran at 8 threads
and the seed runs at 3.

Sources and function
--------------------

The patch gives ``vs_pkg`` 32 slots, a time-out of 6144 cycles and the
derived widths ``SLOT_BITS``, ``CLOSED_BITS = $clog2(SLOTS + 1)`` and
``TIMER_BITS``. Both ingest units count closed slots in 6 bits and compare
them with ``SLOTS - 2``, ``SLOTS - 1`` and ``SLOTS`` (the numbers 14, 15 and
16 of 1.2L, R13-4). The cluster halves use a new 1024x64 wrapper, the track
address takes the slot pointer's top bit in place of the tied 0, and ``ID``
reads 0x0000_0103. The specification, interface document and model notes
state the new depth and time-out; the model holds neither, so the bench cases
are unchanged (the generator writes the same files).

In the testbench only three cases change. The streams-ahead case of
``errors`` sends 33 frames on one stream: the ring takes 32, and the 33rd
frame's words wait with ``ready`` low. Every frame of that case is over-long
on the stream that runs ahead, so every slot of each ring records an error
flag that the decision words must show. The ``outage`` case compares the first
drop with 6144 cycles typed in from the specification, exactly (6151 with the
7 cycles of pipeline), and the ``config`` reads expect 0x0000_0103.

=====================================================  ==============================================
Check                                                  Result
=====================================================  ==============================================
Locked 1.2L bench on the 1.3 RTL                       11 runs, exactly ``errors`` and ``config`` fail
1.3 bench on a copy with the time-out at 6143          ``outage`` fails (6150 cycles, expected 6151)
1.3 bench on a copy with rings of 16 frames            ``errors`` fails (words held back early)
1.2L and 1.3 side by side, bench runs                  6 runs equal in every cycle, 5 part first at
                                                       a ``ready`` that 1.2L holds low
1.2L and 1.3 side by side, random streams              20 seeds equal in every cycle, ID reads aside
Side-by-side probes                                    6 of 6 fail as they must
Coverage, lines / branches                             99.37% / 99.48%
Mutants, all / control                                 26 of 30 (86.7%) / 18 of 20 (90%)
=====================================================  ==============================================

The locked bench lets a wrong time-out pass: on the 6143 copy it prints a
first drop after 6150 cycles and ``BENCH PASS``, because it compares with the
package's constant in a window of 64 cycles (R13-2). The random streams keep
each stream at most 14 frames ahead of the decision words of its own frames
and no stream more than 3000 cycles behind another; the harness checks both
bounds in every cycle (R13-1). The first bound had to be counted per stream,
because drops of other streams' frames also leave as decision words.

With the first patched bench the mutant check drew 25 of 30 (83.3%). The
survivor that the over-long frames now catch is a slot error flag of slot 21
of cluster half 0. Four survivors stay: a counter carry stuck at 0 (65,536
overflowing clusters needed), two bits of ``entry_overflow`` in the decision
FIFO, and ``head_release`` of the track file without reset.

Outline and floorplan
---------------------

Synthesis gives 32,775 cells without buffers and ties, 7,195 flops and
0.718 mm2 with every flop at the scan flop's area. With 0.874 mm2 of SRAMs the
core at 65% is 2.448 mm2, at 1.6:1 4123 sites by 327 rows (1979.04 x
1236.06 um), and the die 1999.20 x 1260.00 um. The floorplan check reads a
starting utilization of 65.07%.

The SRAMs stand as in 1.2C, with the taller cluster SRAMs in the west
corners and 559 um of the west edge between them. Three changes came from
the global routes:

- The queue banks stand 120 um from the east edge (40 in 1.2C). Nearly every
  net between the queue channel and the core leaves the channel at one end of
  bank 1, and with 40 um most took the west end and overflowed at the bank's
  north-west corner. The rows east of the banks are removed, because the
  bit-slice stage reads each row's orientation from its place among all row
  pieces.
- The queue channel is exclusive to its group during global placement.
- Metal2 keeps 45% of its capacity in global routing (35% in 1.x).

The TopMetal1 straps keep width and pitch and take an offset of 65.5 um.
``deep/strap_balance.tcl`` stops the floorplan where a row piece lies under
fewer ``VSS`` than ``VDD`` straps (the cause of R11-2). It stopped the first
build with the 1.x offset of 20 um (4 ``VDD`` against 3 ``VSS`` over the row
pieces between the south-west cluster SRAM and the banks). The offset keeps
every row piece balanced and the routing cells within 27 um of the bank's
north-west corner free of the straps' via stacks.

=================================================  ==============================
Global route trial, placer seeds 1 / 2 / 3 / 4      Overflow (tracks)
=================================================  ==============================
1.2C rules on the 1.3 outline                      4 (seed 1 only)
West strip 45 um                                   8 (seed 1 only)
Exclusive channel                                  5 / 5 / 5 / 0
and strap offset 5 um                              7 / 1 / 2 / 0
and Metal2 at 0.55                                 6 / 0 / 1 / 0
and banks 120 um from the east edge                0 / 1 / 0 / 0
Offset 65.5 um, Metal2 at 0.65                     0 / 4 / 0 / 0
Offset 65.5 um, Metal2 at 0.55 (built)             0 / 1 / 0 / 0
Built, cap 15% west of bank 1 (dropped)            0 / 1 / 0 / 0
=================================================  ==============================

Seed 2 keeps one track of overflow in one routing cell, at the north-west
corner of bank 1 or, with a lower cap, at the channel's east end. The built
layout is seed 1 (the default). No seed overflowed between the cluster SRAMs,
where the plan feared the veto's fan-in from both cluster macros and the track
file. On the built layout the cluster ingest registers sit in front of their
SRAMs between them (x 48 to 556 um, y 355 to 896 um for the middle 80%), and
the veto's registers spread east of them (x 437 to 1690 um, y 541 to 726 um)
towards the track file.

Clock tree and the SRAM schedule
--------------------------------

The 1024x64 gives its read data 7.27 to 7.58 ns after the clock at slow, so
the read-data register stays at the macro pins and the SRAM clocks are
scheduled early. The tree stage takes the six SRAM clock pins off the clock,
builds the register tree of 1.2L with the skew bound of 1.x, and hangs each
SRAM on an ``sg13g2_buf_8`` from the tree net whose arrival gives its planned
offset: 0.70 ns for the cluster SRAMs, 0.40 for the track SRAMs and 0.30 for
the queue banks. The closure stage chooses the taps again on the extracted
routed layout, because the tree stage's estimates and the extraction differ
by up to 0.3 ns, and moves the leaf buffers of the latest registers to
earlier taps. Note that the pin properties of arrival take the fast corner's
early and the slow corner's late arrival when both corners are loaded; the
first two builds read their schedule that way and missed it.

==================================================  ==================  ============
Tree                                                Skew at slow        Note
==================================================  ==================  ============
No bound, SRAMs off the tree (1.2L rules)           0.346 ns (script)   first build
Bound 0.15 ns                                       0.324 ns (script)
and stronger buffers on the late branch             0.332 ns (script)   dropped
and the late leaves on earlier taps                 0.258 / 0.260 ns    built
==================================================  ==================  ============

After the tree, on the placement's wire estimates at slow with the 5%
derates, the stage read the registers' mean at 1.647 ns and the SRAMs 0.642
and 0.656 ns (cluster), 0.416 and 0.412 ns (track) and 0.390 and 0.338 ns
(queue) ahead of it, with setup at +0.471 ns and hold repaired to +0.031 ns
before routing.

SRAM clocks and paths at slow (``make deep-sram-offsets``, ``deep/sram_paths.tcl``
on the final layout, the project's own timing with the functional
constraints):

=========================  =======  =====  =====  =========  =========
SRAM                       Planned  Ahead  Read   In, setup  In, hold
=========================  =======  =====  =====  =========  =========
Cluster half 0             0.70     0.671  0.679  3.920      0.502
Cluster half 1             0.70     0.705  0.671  3.089      0.531
Track arm 0                0.40     0.407  0.883  2.715      0.548
Track arm 1                0.40     0.418  1.361  3.782      0.548
Queue bank 0               0.30     0.369  1.556  0.063      0.697
Queue bank 1               0.30     0.214  1.421  0.242      0.624
=========================  =======  =====  =====  =========  =========

"Ahead" is the SRAM clock pin's arrival before the registers' mean of
1.582 ns, "Read" the worst setup slack from its read data, the input columns
the worst over its address, enable and data pins (ns). At the fast corner the
read paths keep at least 5.35 ns and the input hold at least 0.12 ns. The
queue banks' inputs are the merger read path, which sign-off times at
+0.140 ns to bank 0's ``A_MEN`` with the port budgets counted from its own
mean arrival; this script reads 0.063 ns there with the plain constraints.

Layout
------

The route stage ended with 0 violations. The closure stage moved three SRAM
clock buffers and three leaf buffers to other taps, routed those nets again,
and needed one round of repair. The final DEF has sha256
2a4be329eb525979a470103b9cbcd8c9600e0b6f0bd8b5c72f7c66ad05641083, which
``make deep`` checks.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of 525f5b2 with an
empty build folder ran for 7650 s and rebuilt all six layouts to their
records::

    SIGNOFF PASS vertex_selector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vertex_selector_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vertex_selector_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vertex_selector_compact: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vertex_selector_lowpower: 31 passed; not applicable: rebuilt, levels, faults
    PASS build/deep/final/vertex_selector.def is the 1.3 layout (sha256 2a4be329...)
    SIGNOFF PASS vertex_selector_deep: 31 passed; not applicable: rebuilt, levels, faults
    PASS every SRAM clock pin within 0.10 ns of its planned offset at the slow corner
    PASS markers: 0 in build/deep/antenna/antenna.lyrdb over 31 rules

Every project check passed; the two FAIL lines of the log are the spare
check's probe on the routed 1.1 layout, which must fail. ``.ci/run`` on a
clean clone of 525f5b2 passed in 1403 s while the release run shared the
machine.

Record run
----------

``signoff run signoff/vertex_selector_deep.toml --record``::

    PASS  frozen       2 of 2 items passed, 221 s
    PASS  mutants      2 of 2 items passed, 229 s
    PASS  clocks       16 of 16 items passed, 323 s
    PASS  ir           2 of 2 items passed, 537 s
    PASS  lvs          12 of 12 items passed, 647 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS vertex_selector_deep: 30 passed; not applicable: rebuilt, levels, faults, record

The ``[frozen]`` pin order is judged against the 1.2L final DEF, which the
check reads with the 512x64 abstract beside the cells. The die-area goal is
the built die plus 1 um2.

1.2L against 1.3
----------------

===================================================  ====================  ====================
Figure                                               1.2L                  1.3
===================================================  ====================  ====================
Logic cells / flops                                  31,098 / 6,401        32,775 / 7,195
Placed cells / cell area                             41,104 / 739,303 um2  43,897 / 811,338 um2
SRAM area                                            646,006 um2           873,693 um2
Starting utilization / final                         65.03% / 69.0%        65.07% / 69%
Die                                                  2,072,435.5 um2       2,518,992 um2
Setup at slow / typical / fast, sign-off             +0.266 / +1.153 /     +0.140 / +1.113 /
                                                     +1.653 ns             +1.650 ns
Hold at slow / typical / fast, sign-off              +0.253 / +0.152 /     +0.253 / +0.160 /
                                                     +0.082 ns             +0.092 ns
Scan shift setup, sign-off                           +3.076 ns             +2.514 ns
Cluster SRAM read paths at slow, clock ahead         (not reported)        +0.679 / +0.671 ns,
                                                                           0.671 / 0.705 ns
``core_clk`` skew at slow, sign-off / script         0.199 / 0.202 ns      0.260 / 0.258 ns
``core_clk`` skew at fast, script                    0.078 ns              0.152 ns
``core_clk`` insertion at slow, script               1.769 to 1.971 ns     1.496 to 1.755 ns
Port skew, sign-off                                  0.105 ns              0.174 ns
Merger read path in the block, slow                  1.325 ns              2.237 ns
IR drop ``VDD`` / ``VSS``                            0.14% / 0.25%         0.14% / 0.14%
Wire length                                          2.273 m               2.518 m
Clock buffers / hold delay cells                     1474 / 274            1542 / 426
DRC, router, antenna, stricter deck                  0, 0, 0, 0 markers    0, 0, 0, 0 markers
Bit-slice registers within 5 um                      904 of 904            904 of 904
Spare groups, ties, reachable inputs                 59, 236, 1357         67, 268, 1541
Power, sign-off, ``workload`` at typical             33.331 mW             35.622 mW
Power with the queue SRAMs' measured states          37.10 mW              39.38 mW
===================================================  ====================  ====================

Power by kind and unit (``make deep-power``, mW):

======================  ======  ======
Kind                    1.2L    1.3
======================  ======  ======
Flops                   11.517  12.345
SRAMs                   10.124  11.516
Clock buffers           4.877   4.711
Logic                   3.775   3.780
Buffers and inverters   2.319   2.584
Clock gates             0.370   0.453
Hold delay cells        0.349   0.235
======================  ======  ======

The rings take the difference: the two cluster ingest units rise from 3.64
and 3.67 to 4.67 mW each (their SRAMs from 2.36 to 3.06 mW) and the track
ingest from 2.59 to 2.91 mW. The measured-state row replaces sign-off's
``A_CLK`` power of the two queue banks by that of the enable states that the
load-duty probe counted on the ``workload`` run of the 1.2 sources (reads
only), as in the 1.2L record. Sign-off's model takes the enable pins as
independent, which credits each queue bank with about 1.9 mW.

Worst paths by class (``scripts/path_classes.py`` on the record run)::

    Worst setup slack from merger_read: 0.596 ns at u_queue.g_bank[0].u_bank.u_sram.u_macro/A_ADDR[0]
    Worst hold slack from merger_read: 0.323 ns at u_queue.g_bank[0].u_bank.u_sram.u_macro/A_ADDR[6]
    merger_candidate (64)  setup 0.908  hold 0.190
    merger_decision (16)   setup 1.760  hold 0.233
    0.140  setup  merger_read  u_queue.g_bank[0].u_bank.u_sram.u_macro/A_MEN
    0.648  setup  g_lane[0].u_lane.stage2_d[1]$_DFF_P_/Q  g_lane[0].u_lane.stage3_q[12]$_DFF_P_/D
    0.092  hold   scan_in[7]  u_ahb_regs.data_index[4]$_DFF_PN0_/SCD
    0.130  hold   u_queue.g_bank[1].u_bank.buffer_address[5]$_DFF_P_/Q  u_queue.g_bank[1].u_bank.u_sram.u_macro/A_ADDR[5]

.. image:: deep_rings.png
   :width: 640

Project checks
--------------

``make deep-checks`` and ``make deep-check-views`` on the final layout::

    PASS scan shift: 8 chains, 8136 bits checked
    PASS reset X-propagation: 7 control outputs known from the end of reset
    PASS utilization: starting utilization 65.07% ... target 65.0% within 0.5
    PASS lane_columns: 904 lane registers in 9 columns, 52 TopMetal1 straps, 0 registers closer than 2.4 um to a strap
    PASS pin_order_west: 134 pins here, 134 in the order of build/lowpower/final/vertex_selector.def
    Floorplan: die 1999.20 x 1260.00 um, 2518992.0 um2
    PASS bitslice: 904 lane registers within 5.0 um of their sites
    PASS merger_budget: longest delay in the block 2.237 ns, share 2.907 ns at the slow corner
    Clock latency core_clk slow: insertion 1.496 / 1.582 / 1.755 ns, skew 0.258 ns, SRAM clock pins 0.877 / 1.118 / 1.368 ns (6)
    Clock latency core_clk fast: insertion 0.614 / 0.659 / 0.766 ns, skew 0.152 ns, SRAM clock pins 0.367 / 0.479 / 0.621 ns (6)
    PASS every SRAM clock pin within 0.10 ns of its planned offset at the slow corner
    PASS spare_access: 1541 tied spare input pins in 67 groups reach 5.0 um on Metal2 and Metal3 clear of other nets
    PASS tie_trees: 268 tie nets, each a connected tree
    PASS markers: 0 in build/deep/antenna/antenna.lyrdb over 31 rules
    PASS views agree with the integration notes and the sign-off run

The view check proves the netlist view equal to the 1.3 RTL; no earlier
abstract is compared, since the outline is new. The SRAM offset check fails on
a plan with the cluster SRAMs 1 ns further ahead (its probe), and the script
copy stops on a script that reads the settings twice or not at all.

Open and unchecked
------------------

- Global routing overflows by one track at placer seed 2 of four (the
  trials are in the table above).
- The SRAM offsets are planned and held at the slow corner; at the fast
  corner they are 0.04 to 0.29 ns. The queue banks' plan costs the merger path
  0.3 ns of setup, and bank 0's ``A_MEN`` is the worst setup path.
- Four mutants survive the patched bench, so the check passes with no
  margin (26 of 30, at least 26 needed).
- The side-by-side bench comparison covers 6 of 11 runs in full; the other
  five leave the 1.2L envelope and are checked on 1.3 by the bench alone.
- Metal density, the SRAMs' insides and the scan capture cycle are not
  checked, as in 1.x. In the rtl check 235 of 23,152 compare points rest on
  random cycles. The seeds were taken to global routing only.
