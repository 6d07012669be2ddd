Release 1.2L, power recovery of the compact variant
===================================================

Release 1.2L is the 1.2C macro with less power: the same function, outline,
pins, grid, SRAM places, lane columns and spare plan, from a third patch of
the RTL (``lowpower/low_power.patch``) and the 1.2C stages with a tree of
their own (``lowpower/``, ``build/lowpower``). The record run on the working
build of 99c897d (figures in 9b31f91) ended in **SIGNOFF PASS** (30 passed)
with 33.331 mW on the ``workload`` run at typical, against 38.686 mW for
1.2C and the goal of at most 36.0 mW. All figures below are from that build
unless a row names another run. Every trial run used 8 threads unless it
says otherwise.

Where the power of 1.2C went
----------------------------

``scripts/power_breakdown.py`` splits the sign-off power analysis by unit,
cell kind and clock tree level (``make lowpower-power``). The load duty of
each ungated bank comes from a probe bound into the 1.2 RTL on the
``workload`` run (``tests/power/``, ``make lowpower-load-duty``, 6016 core
cycles after reset), since synthesis folds the enable multiplexers into other
logic. For 1.2C:

================================  ========  =====================================================
Kind                              mW        Note
================================  ========  =====================================================
Flops                             13.907    1066 flops on the free clock take 5.85 mW
SRAMs                             12.455    queue banks 3.13 mW each
Clock buffers                     5.273     2313 buffers, 1656 ``core_clk`` leaves, median 3 sinks
Logic                             3.872
Buffers and inverters             2.288
Hold delay cells                  0.598     828 cells
Clock gates                       0.292     134 gates
================================  ========  =====================================================

971 leaves drove one to three sinks. The ungated banks of eight flops or more
that load on a condition, with their measured duty, were the counters (each
16-bit half steps on its event, duty 0 to 0.80), the decision records
(``entry_*``, ``merger_decision``, 0.007 to 0.020), the list count (0.55),
the track file's valid flags (0.10) and counts (0.007), the neutral list
count (0.11), the ingest open slots (0.106), the queue pointers and
occupancy (0.55 and 0.65), the veto's frame counts and the frame timer
(0.007 and 0). ``input_word``, ``head_tag`` and ``compared_*`` load in every
cycle and were left alone. The breakdown estimated about 1.3 mW from the
gates on conditional banks, 1.3 mW from the counters' halves, 0.2 to 0.6 mW
from fuller leaves and at most 0.6 mW from hold cells.

The queue banks' read enable was the inverse of the write enable, so it was
high in the 45% of cycles when the bank is off. The SRAM's Liberty gives
0.31 pJ a clock edge for that state, so following ``read`` saves about
0.03 mW. Sign-off's power analysis takes the SRAM's enable pins as
independent signals when it weighs the states of ``A_CLK``, so it credits the
change with 2.3 mW (3.015 to 1.851 mW of clock power a bank). With the
states measured together by the probe, each queue bank takes 3.75 mW in 1.2C
and 3.73 mW in 1.2L. The figures below keep the two apart.

Clock tree
----------

The 1.2C tree clustered leaves at most 60 um across, gave every clock gate a
subtree of its own, and balanced the SRAM clock pins with the registers under
the skew bound of the router's hook. Trials on the 1.2C netlist through
closure and the sign-off power check, without the bound (the hook was not
sourced in these hand runs):

==================  ============  =============  ===========  ==========
Leaf cluster        Buffers       Leaf median    Skew, slow   Power
==================  ============  =============  ===========  ==========
60 um (as 1.2C)     2381          3              0.319 ns     38.586 mW
150 um              1382          7              0.219 ns     38.007 mW
200 um              1293          7              0.293 ns     38.380 mW
==================  ============  =============  ===========  ==========

On the 1.2L netlist the bound decided the shape: with it (0.08 ns) the
builder balanced the SRAMs with the registers (CTS-0911) and built 1813
buffers (34.213 mW); without it, it clocked the SRAMs early for their read
paths and built 1621 (32.961 mW). Leaves of 200 um gave 1399 buffers, 33.113
mW and 0.187 ns of skew, against 0.226 to 0.256 ns at 150 um, so the
variant takes 200 um for the margin on skew. Moving each gate to the centre
of its sinks cost 0.15 mW in that trial (32.808 mW without the move) and is
kept, because the plan asks for it and the difference is within what one
placement changes. A gate that drives up to eight sinks within 40 um would
drive them without a buffer. Only one gate of 1.2L has eight sinks
(``u_ahb_regs.u_window_t_gate``), and they are spread wider, so it keeps its
buffer. A trial that unbuffered it regardless needed 0.81 ns through the
size-1 gate cell and six buffers added by closure for the clock slew limit.

==========================  ==============  ==============
``core_clk`` tree           1.2C            1.2L
==========================  ==============  ==============
Clock buffers, both clocks  2313            1474
Leaves                      1656            997
Leaves of 1 to 3 sinks      971             110
Leaves of 8 sinks           87              292
Median leaf fanout          3               6
Leaf power                  2.593 mW        2.003 mW
Clock buffer power          5.273 mW        4.877 mW
==========================  ==============  ==============

RTL
---

The patch adds 28 gates of the project's latch-based ``vs_clock_gate``,
forced open by ``scan_en``. Each counter's low half is gated by its event,
its high half by its registered carry, and the carries stay on the free
clock, so that a carry clears in the cycle after the wrap. The queue banks'
SRAM read enable follows ``read``. Enable duty on the ``workload`` run, from
the gate-level activity of the record run:

==============================================  ================  =======  =====
Gate                                            Enable            Flops    Duty
==============================================  ================  =======  =====
``u_counters.g_count[4].u_low_gate`` (pairs)    event             16       0.794
``u_counters.g_count[3].u_low_gate`` (written)  event             16       0.547
``u_counters.g_count[6].u_low_gate`` (frames)   event             16       0.007
other low halves, all high halves               event, carry      16 each  0.000
``u_decision.u_record_gate``                    push, pop, end    168      0.020
``u_decision.u_list_gate``                      end, write, lost  16       0.549
``u_queue.u_write_gate``, ``u_read_gate``       pointer moves     9 each   0.547
``u_queue.u_occupancy_gate``                    either pointer    10       0.653
``u_front_end.u_track.u_open_gate``             take              29       0.106
``u_front_end.u_cluster0/1.u_open_gate``        take              20 each  0.106
``u_front_end.u_neutral_list.u_count_gate``     open, write       10       0.113
``u_front_end.u_track_file.u_valid_gate``       load, write       16       0.100
``u_front_end.u_track_file.u_count_gate``       load              10       0.007
``u_front_end.u_veto.u_reads_gate``             start             12       0.007
``u_front_end.u_frame_control.u_veto_gate``     start             22       0.007
``u_front_end.u_frame_control.u_timer_gate``    running           12       0.000
==============================================  ================  =======  =====

The pairs counter's low half is open 0.79 of the time, above the two-thirds
rule, and is gated because every low half is. Flops on the free clock fell
from 1066 to 479.

Function
--------

- The locked testbench passes on the 1.2L RTL and netlist: the sign-off
  command's design, bench (15 of 15), coverage (lines 99.37%, branches
  99.48%), mutant (86.7% of all, bar 85; 85% of control, bar 70), gate-level,
  equivalence and rtl checks of the record run. ``ID`` reads 0x0000_0102,
  the pair rate is 1000 and the decision latency 175.
- ``make lowpower-side-by-side`` runs the 1.2 and 1.2L RTL from one reset
  under a wrapper that compares all 11 outputs on both edges of both clocks:
  every testbench run of the design file (11 passed) and 10 random seeds of
  400 frames with gaps, back-pressure, AHB reads and writes of all 16
  registers and applies in flight (10 passed), in about 14 s.
- ``make lowpower-counter-wrap`` presets each counter's low half a few events
  short of 2^16 in both copies after reset, three ways, and reads all seven
  over AHB after the wrap (passed). A copy whose high halves are clocked by the
  event fails against 1.2 and against the expected values
  (``lowpower-counter-wrap-probe``).
- ``make lowpower-rtl-equiv`` proves the synthesized 1.2L equal to the 1.2L
  RTL and to the 1.2 RTL, with registers free at power-up, ``scan_en`` at 0,
  clock gates read as enables and each SRAM's ``A_REN`` masked by ``A_MEN``
  in both copies (the macro ignores ``A_REN`` while off). It is a proof of the
  synthesized netlist, not of the RTL itself, and a copy with a queue pointer
  gate that never opens is found different. A copy with the counters' high
  halves on the event came back undecided after 496 s, so only the wrap run
  guards the carry.
- Two new mutants survive the locked testbench: ``u_counters.carry[1]`` stuck
  at 0 (15) and a bit of ``entry_overflow`` set on push (32). Written into
  copies of the 1.2L RTL by hand, 15 fails the counter wrap run, and 32 fails
  all 10 random seeds and 2 of 11 testbench runs of the side-by-side
  comparison. Mutant 30, a close relative of 32, was not tried.
- ``make lowpower-checks``: scan shift through all eight chains (7232 bits),
  reset X-propagation on the netlist and the RTL, pass.

Layout
------

The stages are those of 1.2C with the variant's tree, global route and
closure scripts. Fixed along the way:

- The tree stage's repair removed the placement's buffer on ``core_rst_n``,
  which ``buffer_ports`` had passed over, and the sign-off ``electrical``
  check failed (``port_buffers``). ``lowpower/port_buffers.tcl`` buffers a
  port whose net meets logic again after the tree's repair and keeps each
  port's single buffer from later repair; the closure stage stops if one is
  missing.
- The 1.2C spare rules, run on the 1.2L placement, moved 6 of the 59 group
  points off the new multiplier cells and dropped 2 (fewer logic cells to
  serve). The spare stage now takes the 59 points of 1.2C from its spare
  stage, and ``make lowpower-spare-plan`` compares them (it failed on the
  first build's 57).

Global routing at the four placer seeds (``make -j 4 lowpower-route-margin
THREADS=3``): 0 tracks of overflow at each, setup +0.353 to +0.518 ns, hold
+0.055 to +0.070 ns. Before the tree lost its wide spacing rule, seed 4
overflowed by one track at x 972.0 to 979.2 um, y 345.6 to 352.8 um, the
north-west corner of queue bank 1, as 1.2C did at seeds 3 and 4. Among the
twelve nets there were two upper clock nets (``clknet_0__00404_`` and
``clknet_3_2__f_core_clk``) with the builder's rule of wide spacing, two
tracks each. The tree is now built with ``-apply_ndr none``. Built the same
way from their own placements, 1.2C's seeds 3 and 4 also route without
overflow, which names the cause of R11-3.

Detailed routing ended with 0 violations (261 after the pass without the tie
nets), closure in one round with 0 routing and antenna violations. A trial of
power recovery in the closure stage (``repair_timing -recover_power 100``
with setup margins of 0.2 and 0.05 ns) changed no cell, so 1.2L keeps the
sizing of closure. The final DEF has sha256 b20499cf..., which ``make
lowpower`` checks.

The worst drop of both rails lies in the north-east corner strip east of the
second track SRAM (x 1714.6 to 1803.4 um), in 1.2C as in 1.2L. Its rows hold
the input buffers and port diodes of the pins there. One ``VSS`` TopMetal1
strap (x 1755.08 um) reaches those rails against two ``VDD`` straps (1717.58
and 1792.58 um), and the core's topmost rail there is ``VSS``, so the
``VSS`` current of the strip goes through one stack. 1.2 has no rows there.
This is the cause of R11-2. The grid is that of 1.2C and stays.

Record run
----------

``signoff run signoff/vertex_selector_lowpower.toml --record``::

    PASS  frozen       2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1263 s
    PASS  goals        4 of 4 items passed
    figures: ... power_mw=33.331 ... setup_slack_ns=0.26636 hold_slack_ns=0.082414
    SIGNOFF PASS vertex_selector_lowpower: 30 passed; not applicable: rebuilt, levels, faults, record

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a clean clone of
72b33df with an empty build folder, 4874 s::

    SIGNOFF PASS vertex_selector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vertex_selector_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS vertex_selector_metal: 31 passed; not applicable: rebuilt, levels, faults
    PASS build/compact/final/vertex_selector.def is the 1.2C layout (sha256 de26713907341c86cddc34708df1cf73f7ec7c15796c26a0f4cd2d7db578f2b8)
    SIGNOFF PASS vertex_selector_compact: 31 passed; not applicable: rebuilt, levels, faults
    PASS build/lowpower/final/vertex_selector.def is the 1.2L layout (sha256 b20499cffbbafed3d8f149f8128e20fb3fbaf84c87bb8f5bd493d02c91603643)
    SIGNOFF PASS vertex_selector_lowpower: 31 passed; not applicable: rebuilt, levels, faults
    PASS the 59 spare group points of 1.2L are those of 1.2C
    PASS markers: 0 in build/lowpower/antenna/antenna.lyrdb over 31 rules

The 1.0, 1.1 and 1.2 layouts were rebuilt to their records too, every view
check passed, and the spare check flagged the 1.1 layout as its probe must.
CI (``.ci/run`` in a clean clone of 047f9b7, with ``make lowpower-ci``)
passed in 869 s.

1.2C against 1.2L
-----------------

===================================================  ====================  ====================
Figure                                               1.2C                  1.2L
===================================================  ====================  ====================
Power, sign-off, ``workload`` at typical             38.686 mW             33.331 mW
Power with the queue SRAMs' measured states          40.16 mW              37.10 mW
Flops                                                13.907 mW             11.517 mW
SRAMs, sign-off                                      12.455 mW             10.124 mW
Clock buffers                                        5.273 mW              4.877 mW
Logic                                                3.872 mW              3.775 mW
Buffers and inverters                                2.288 mW              2.319 mW
Hold delay cells                                     0.598 mW (828)        0.349 mW (274)
Clock gates                                          0.292 mW (134)        0.370 mW (162)
``core_clk`` skew at slow, sign-off / script         0.500 / 0.517 ns      0.199 / 0.202 ns
``core_clk`` skew at fast, script                    0.208 ns              0.078 ns
``core_clk`` insertion at slow, script               1.349 to 1.865 ns     1.769 to 1.971 ns
SRAM clock pins at slow, script                      1.337 to 1.705 ns     0.640 to 1.735 ns
Port skew, sign-off                                  0.312 ns              0.105 ns
Setup at slow / typical / fast, sign-off             +0.171 / +1.125 /     +0.266 / +1.153 /
                                                     +1.663 ns             +1.653 ns
Hold at slow / typical / fast, sign-off              +0.279 / +0.163 /     +0.253 / +0.152 /
                                                     +0.088 ns             +0.082 ns
Scan shift setup, sign-off                           +3.904 ns             +3.076 ns
Merger read path in the block, slow                  2.682 ns              1.325 ns
IR drop ``VDD`` / ``VSS``                            0.14% / 0.27%         0.14% / 0.25%
Logic cells / flops                                  31,326 / 6,401        31,098 / 6,401
Placed cells / cell area                             42,647 / 755,692 um2  41,104 / 739,303 um2
Utilization, final                                   69.9%                 69.0%
Wire length                                          2.364 m               2.273 m
DRC, router, antenna, stricter deck                  0, 0, 0, 0 markers    0, 0, 0, 0 markers
Bit-slice registers within 5 um                      904 of 904            904 of 904
Spare groups, ties, reachable inputs                 59, 236, 1357         59, 236, 1357
===================================================  ====================  ====================

The measured-state row replaces sign-off's ``A_CLK`` power of the two queue
banks by that of the states that the probe counted. On that basis 1.2L takes
3.06 mW (7.6%) less than 1.2C, more than the 2.69 mW that the goal asks of
the sign-off figure. The merger read path is shorter because the queue SRAMs
are clocked about 1.0 ns earlier (0.64 ns against 1.62 and 1.71 ns at slow), so the port's hold needs no delay at the
address pins. The price is at the SRAM control pins: the worst setup of the
block is now ``merger_read`` to the queue banks' ``A_MEN`` (+0.266 ns).

Worst paths by class (``scripts/path_classes.py`` on the record run)::

    Worst setup slack from merger_read: 0.479 ns at u_queue.g_bank[0].u_bank.u_sram.u_macro/A_ADDR[4]
    Worst hold slack from merger_read: 0.373 ns at u_queue.g_bank[1].u_bank.u_sram.u_macro/A_ADDR[4]
    merger_candidate (64)  setup 1.350  hold 0.181
    merger_decision (16)   setup 1.831  hold 0.191
    0.266  setup  merger_read  u_queue.g_bank[1].u_bank.u_sram.u_macro/A_MEN

.. image:: low_power.png
   :width: 640

Project checks
--------------

``make lowpower-checks`` and ``make lowpower-check-views`` on the final
layout::

    PASS scan shift: 8 chains, 7232 bits checked
    PASS reset X-propagation: 7 control outputs known from the end of reset
    PASS utilization: starting utilization 65.03% ... target 65.0% within 0.5
    PASS lane_columns: 904 lane registers in 10 columns, 48 TopMetal1 straps, 0 registers closer than 2.4 um to a strap
    PASS pin_order_west: 134 pins here, 134 in the order of build/metal/vertex_selector/final/vertex_selector.def
    PASS bitslice: 904 lane registers within 5.0 um of their sites
    Merger path slow: longest delay in the block 1.325 ns at u_queue.g_bank[0].u_bank.u_sram.u_macro/A_ADDR[4]
    Clock latency core_clk slow: insertion 1.769 / 1.863 / 1.971 ns, skew 0.202 ns
    Clock latency core_clk fast: insertion 0.737 / 0.779 / 0.815 ns, skew 0.078 ns
    PASS spare_access: 1357 tied spare input pins in 59 groups reach 5.0 um on Metal2 and Metal3 clear of other nets
    PASS tie_trees: 236 tie nets, each a connected tree
    PASS the pins of 1.2L are those of 1.2C
    PASS the 59 spare group points of 1.2L are those of 1.2C
    PASS markers: 0 in build/lowpower/antenna/antenna.lyrdb over 31 rules
    Pins: 366 pins compared with build/compact/views/vertex_selector.lef, 0 differ in use, direction or shapes
    PASS views agree with the integration notes and the sign-off run

The view check proves the netlist view equal to the 1.2L RTL. The antenna
figures of 312 pins differ from 1.2C, since the wires behind them are new.

Open and unchecked
------------------

- The goal is met on sign-off's figure, of which 2.3 mW is the SRAM model's
  weighing of the read enable and not a saving. Without it the macro takes
  35.6 mW on the same model, or 37.1 mW with the queue banks' measured states
  (1.2C: 40.2 mW so measured).
- Two mutants survive the locked testbench (above); the project's own runs
  kill them. The mutant score is 86.7% against a bar of 85%.
- Sizing down for power changed nothing. Metal density, the SRAMs' insides and
  the scan capture cycle are not checked, as in 1.x. In the rtl check 235 of
  20,766 compare points rest on random cycles.
- The seeds were taken to global routing only.
