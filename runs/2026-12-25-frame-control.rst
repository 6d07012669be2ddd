Frame control repair, releases 1.2L, 1.3 and 1.4
================================================

Frame control of every release built from the 1.0 RTL had two faults. After
each drop it waited two cycles for the released head to reach the ingest
units' head registers and its own comparison register, so stale frames were
dropped every third cycle and a frame behind 15 of them got its decision word
220 cycles after its last input word. In the stream-loss state it released a
closed head that was no candidate and older than every candidate together
with the oldest candidate, so a lagging ring's only frame left under another
frame's word. Releases 1.2L, 1.3 and 1.4 are repaired by a patch after the
low-power patch (``lowpower/frame_control.patch``), laid out again and signed
off again. Releases 1.0, 1.1, 1.2 and 1.2C keep both faults. Every stage ran
at 8 threads.

Repair
------

Each ingest unit loads its head registers with the head that a release in
the same cycle leaves (``head_slot`` plus the release), counts the closed
slots behind it without that frame, and gives frame control the tag of the
slot behind the head and whether the one after it is closed. Frame control
compares the heads as the drops of the cycle leave them: a ring released now
shows its next frame. It can therefore drop again in the next cycle, and the
state machine stays idle after a drop. Counts and error flags come from the
head registers, so a frame starts only from a comparison made in a cycle
without a release, one cycle after the last drop. A head is released only
when its tag equals the oldest candidate's tag.

A second form was tried, with the head registers unchanged and the tags of
the two slots behind the head registered in the ingest units. It synthesized
to 2,300 um2 more than the first (starting utilization 65.7% against 65.5%
in 1.2L), so the first form stands.

Tests
-----

The 1.2L, 1.3 and 1.4 benches gain a twelfth run, ``frames``
(``tb/vs_frame_tests.svh`` in the patch). Its parts and their results on the
RTL without and with the repair, in both simulators:

=====================================  ==========================================================  ===============================
Part                                   Without the repair                                          With the repair
=====================================  ==========================================================  ===============================
Drop rate, 15 stale frames, each ring  drops in cycles 110 to 152, three apart                     15 consecutive cycles, 110 to 124
Latency behind 15 stale frames         220 cycles after the last input word                        191 (at most 200)
Stream loss, half 1 leading            ``... 4800 4800 4880 4900 ...``, frame 17 under tag 16      every word as specified
Stream loss, half 0 leading            ``... 4800 4880 4900 4900 ...``                             every word as specified
Stream loss, each ring alone           time-out drops over 7 cycles                                3 consecutive cycles
=====================================  ==========================================================  ===============================

``make frames-before-repair`` (in CI) runs the 1.2L bench's ``frames`` run on
the 1.2L RTL without the repair and passes only if it fails with each of the
nine expected error lines::

    PASS run frames (0.8 s): failed as it must, 24 errors such as: drop rate, cluster half 0:
      dropped-frame words of tags 206 to 220 left in cycles 110 to 152, expected 15 consecutive cycles
    PASS frames before the repair: every part fails as it must

The scoreboard gained a model of the stream-loss state, which the ``frames``
run switches on. The 1.2L comparisons with 1.2 (side-by-side runs, counter
wrap, RTL equivalence) now take the 1.2L sources without the repair, since
the clock gates alone must leave every output as it was. The 1.3 and 1.4
side-by-side runs against 1.2L take ``frames`` where the ring depth or the
time-out parts it.

Decision latency
----------------

``make frames-latency`` runs a harness (``tests/frames/latency_frames.sv``)
in the worst veto order and counts core cycles from a frame's last input word
to its decision word (for a dropped frame, from the last word of the streams
that sent it):

=====================================  ==================  ==================  ==================  ==================
Case                                   1.2L                1.3                 1.4                 Without the repair
=====================================  ==================  ==================  ==================  ==================
0, 4, 8, 15 stale frames ahead         175, 180, 184, 191  175, 180, 184, 191  175, 180, 184, 191  175, 187, 199, 220
31 stale frames ahead                  --                  207                 --                  268 (1.3)
2, 3, 4 closing, track stream late     262, 366, 453       262, 366, 453       262, 366, 453       the same
2, 3, 4 closing, cluster half 0 late   279, 366, 470       279, 366, 470       279, 366, 470       the same
2, 3, 4 closing, cluster half 1 late   279, 383, 470       279, 383, 470       279, 383, 470       the same
First frame dropped by the time-out    3079                6151                3591                the same
=====================================  ==================  ==================  ==================  ==================

Frames close together when two streams send them at the frame period and the
third, late stream sends the same frames at once after the others' last frame.
The harness sends the track stream late. The rows with a cluster half late
come from a copy of the harness that takes the late stream as an argument (a
copy outside the project, run on 2026-12-25 on the sources of these three
releases, of 1.2L without the repair and of 1.0), with the late stream
starting 16 to 186 cycles after the others' last frame starts: every start
gave the same figures. The decision words leave in the same cycles whichever
stream is late; a late track stream's last word is taken 17 cycles later than
a late cluster half's (2 frames), so its figures read lower.

The 200 cycles of the requirement are met for a frame that starts with up to
24 stale frames ahead and frames closing at least 120 cycles apart, and
missed outside that, which ``signoff/pending`` lists.

Layouts
-------

The three layouts are new runs of their flows on the repaired sources.
``scripts/lef_antenna.py`` failed the first 1.2L views: the abstract gives a
pin's diffusion for each layer that reaches it, and the script added them, so
a port net routed on Metal4 and Metal5 with two diodes read 6.05 um2 for its
4.03. It now takes the largest figure, and fails on a doctored abstract.

1.3's first closure routed a net over one spare input of group g52
(``deep-check-spares``), so its closure now routes with the spare keep-outs
of 1.4.

1.4's global routes overflowed by one track in two to five gcells beside the
north-west corner of queue bank 1, at the default placer seed and at seeds 1
to 4 (4, 2, 4 and 4 tracks), with the lane's bottom rows, the register bank's
nets to the lane, the AHB port nets, a supply strap's via column and spare
group g13 in the same gcells::

    violation type: Horizontal congestion
        comment: capacity:12 usage:13 congestion:1
        bbox = (1000.8000, 396.0000) - (1008.0000, 403.2000) on Layer -

=====================================================  ====================
Attempt                                                Overflow (tracks)
=====================================================  ====================
As built before                                        4
Corner strips' density cap 15% in place of 25%         5
More rounds, or higher effort                          no change
Router without weights for critical nets               2
Both the cap and the router setting                    1
=====================================================  ====================

The grade takes both and leaves one track to detailed routing, which ended
with 0 violations. Its closure also moved ``merger_read``'s diode behind a
repair buffer of its own, which left the port without a diode in the
abstract, so the closure now keeps the nets of input ports with a diode from
repair. Sign-off then failed on fanout::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_6_core_clk/X 9 (at most 8)

The tree stage had hung two SRAM clock buffers on that leaf net. The closure
now moves a leaf buffer off any tap net above the limit to a tap with room
that arrives as early (``fast/clock_taps.tcl``). Moving one of the SRAM
buffers instead, or choosing every tap only among nets with room, gave the
same skew; a shorter reach for the closure's taps (300 um in place of 900)
left the SRAMs up to 0.45 ns off their plan and setup 0.006 ns short at a
cluster read path, and was dropped.

The register skew at slow is 0.425 ns against the grade's target of 0.30 ns.
At the start of the closure it was within 0.29 ns. The closure's first tap
choice moved the track SRAMs' buffers to taps 855 and 883 um away, whose
wires load nets high in the tree, and the configuration registers below them
(``u_config_core``) end 0.43 ns after the earliest registers. Sign-off times
every path with these clocks; the skew target is listed as a miss.

Results
-------

Record runs on the working builds (1.2L at 9e4d910, 1.3 at d017ca1, 1.4 at
1383138), each with ``--record``. Synthesized cells are sign-off's count
with buffers and ties:

==================================  ============  =================  ============  =================  ============  ============
Figure                              1.2L before   1.2L               1.3 before    1.3                1.4 before    1.4
==================================  ============  =================  ============  =================  ============  ============
Verdict                             SIGNOFF PASS  SIGNOFF PASS (30)  SIGNOFF PASS  SIGNOFF PASS (30)  SIGNOFF PASS  SIGNOFF PASS
Setup at slow (ns)                  +0.266        +0.293             +0.140        +0.485             +0.142        +0.116
Hold at fast (ns)                   +0.082        +0.100             +0.092        +0.093             +0.096        +0.097
Power on the workload (mW)          33.331        32.737             35.622        36.204             39.177        39.378
Synthesized cells                   32,673        33,654             34,285        36,249             33,071        34,234
Starting utilization                65.03%        65.54%             65.07%        65.85%             65.60%        66.24%
``core_clk`` skew at slow (script)  0.202 ns      0.230 ns           0.258 ns      0.221 ns           0.233 ns      0.411
Merger path in the block, slow      1.325 ns      1.317 ns           2.237 ns      2.376 ns           1.892 ns      1.791
Global route overflow               0             0                  0             0                  0             1 (listed)
Final DEF (sha256)                  b20499cf...   a336ae03...        2a4be329...   4fd8fbe0...        d527250f...   e4d9ab64...
==================================  ============  =================  ============  =================  ============  ============

.. figure:: frame_control_1_4.png

   Release 1.4 with the frame control repair, routed (``make fast-layout``,
   final DEF e4d9ab64...). ``frame_control_1_2l.png`` and
   ``frame_control_1_3.png`` show 1.2L and 1.3.

Project checks (``make lowpower-checks``, ``deep-checks``, ``fast-checks``):
scan shift, reset X-propagation, bit-slice placement, merger path, clock
latency, spare access and tie trees, pin and spare-point comparison and the
stricter antenna deck (0 markers) pass on all three. The floorplan check fails
on the starting utilization in each, as the repair's head registers and
multiplexers add cells to outlines that the chip (1.2L and 1.4) or the die
limit (1.3) holds::

    FAIL utilization: starting utilization 65.54% (33660 cells and SRAMs of the floorplan, ...), target 65.0% within 0.5
    FAIL utilization: starting utilization 65.85% (36255 cells and SRAMs of the floorplan, ...), target 65.0% within 0.5

1.4 fails the same check at 66.24% (within one point of 65%), and two more of
its own targets, the SRAM clock plan and the register skew::

    FAIL SRAM clock offsets: 1 SRAM clocks beyond 0.10 ns of their plan: u_front_end.u_cluster0.u_sram.u_macro 0.785 ns against 0.90
    Clock latency core_clk slow: insertion 1.429 / 1.562 / 1.854 ns, skew 0.425 ns, SRAM clock pins 0.590 / 0.900 / 1.138 ns (6)

The view check of 1.4 (``make fast-check-views``) passes on pins,
obstructions and timing views, but its proof that the views netlist equals the
RTL ends undecided at the 3600 s budget with 133 compare points open, where
sign-off's ``equiv`` and ``rtl`` checks pass on the same netlist. The view
checks of 1.2L and 1.3 pass. Sign-off times every path with these clocks and passes; its worst setup path
is the cluster half 0 read path (+0.116 ns). The four misses stand in
``signoff/pending`` with the decision latency. The 1.2L power breakdown beside
1.2C (``make lowpower-power``) was not run, since this build holds no 1.2C
sign-off run; ``make deep-power`` ran after the load-duty probe gained the
repair's banks.

Not run
-------

The release run of the seven releases from a clean clone was not made. The
record runs of 1.2L and 1.3 used the sources before the ``frames`` run and
the document changes were added (only the testbench and documents differ);
CI runs the bench, coverage and mutant checks of the final sources. Placer
seeds other than the default were run only for 1.4's global routing. The
power breakdown beside 1.2L and the view checks were run as listed in the
README. In Verilator, 1.4 gives the decision word of a frame that starts right
after drops one cycle later than the project's simulator (frame 50 in cycle
141 against 140); the words agree and every run passes, and the cause was not
found.
