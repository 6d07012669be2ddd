Design review
=============

The plan of the vertex selector was reviewed against the requirements before
design work started, by reviewers who had only those two documents and the
kit's data. A second review of the plan added cases R2-1 to R2-4, and cases
DR-14 to DR-16 were found while the specification was written. Cases R5-1 to
R5-5 come from a review of the plan of release 1.1, which adds the minimum
cluster energy ``E_MIN`` and spare cells as an engineering change on the
routed 1.0 layout. Cases R6-1 to R6-3 come from reading release 1.1, and R7-1
to R7-3 from a review of the plan of release 1.2, which adds the read-only
``ID`` register from the 1.1 spare cells by a change of the metal layers
alone. Cases R8-1 to R8-3 come from reading release 1.2, and R9-1 to R9-4
from a review of the plan of release 1.2C, the compact variant, which hardens
the 1.2 function as a new layout at 65% starting utilization. Cases R10-1 to
R10-4 come from reading the first part of 1.2C. Cases R11-1 to R11-3 come
from reading the second part of 1.2C, and R12-1 to R12-4 from a review of the
plan of release 1.2L, which takes power out of 1.2C with the same function,
outline and pins. Cases R13-1 to R13-5 come from a review of the plan of
release 1.3, the deep-ring derivative with rings of 32 frames. Cases R14-1 to
R14-4 come from reading release 1.3, and R15-1 to R15-5 from a review of the
plan of release 1.4, the fast grade of 1.2L at 7.128 ns. Each row gives
the failing case, its severity, the fix now in the specification, and the
testbench run (``+test=NAME``) or flow run that covers it. The results of
those runs are in the README and in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A core reset while the track stream is mid-frame makes the rest of that frame the first track frame, so every later frame is vetoed against the wrong tracks without a flag.
     - serious
     - ``track_tag`` sideband. Each stream discards words up to its first ``last`` after a core reset. Frame start compares tags and drops older frames with a dropped-frame word.
     - ``core_reset``
   * - DR-2
     - The first frame after a core reset closed before the configuration reached the core, so it used reset-value windows.
     - serious
     - Stream ``ready`` stays low after a core reset until one complete set has been applied.
     - ``core_reset``
   * - DR-3
     - Writing Q_min and then Q_max let a frame start between them with an empty or too wide window.
     - serious
     - Staged registers and an apply bit. The whole set crosses in one transfer and is applied at the next frame start.
     - ``config``
   * - DR-4
     - A fabric reset during a transfer cleared the held data while the core was capturing it.
     - serious
     - The holding register has no reset and loads only while no request is outstanding. A fabric reset sends the reset set as one transfer.
     - ``fabric_reset``, ``resets``
   * - DR-5
     - A synchronizer on HRESETn kept the slave in reset for two cycles after the master left it, so a write in the first cycle was lost.
     - serious
     - ``fabric_rst_n`` resets the fabric domain directly. Its release is synchronous to ``fabric_clk`` and timed as recovery and removal.
     - ``fabric_reset``
   * - DR-6
     - ``merger_read`` held high on an empty queue took the bank that the next write needed, or popped a candidate still in the write buffer.
     - serious
     - A read is granted only when the oldest candidate is in its SRAM, judged from registered state. Otherwise valid is low and nothing is popped.
     - ``queue``
   * - DR-7
     - Two lanes need two writes and one read a cycle on two single-port banks.
     - serious
     - A read of a bank whose write buffer is full is refused. Candidates are dropped only when the queue is full. With one lane no read is refused while a candidate waits.
     - ``queue`` (one lane)
   * - DR-8
     - With one neutral list a frame cost 143 to 175 cycles, and frames closing 100 cycles apart missed the 200-cycle latency.
     - serious
     - Two neutral lists and a generator that changes frames without an idle cycle. The latency is specified for frames that close 120 cycles apart or more.
     - ``workload``
   * - DR-9
     - V = floor(sqrt(Q)) kept the pion mass in it, in a unit of about 86 mm.
     - serious
     - Z2 = floor(Q K_m / 2^16) with K_m = 48280, and V in units of 100 mm. The window tests stay on Q.
     - ``smoke``, ``cases``, model tests
   * - DR-10
     - The 7.2 ns stage budget left out the scan flop's clock-to-output and setup and the skew of gated branches.
     - serious
     - About 6.6 ns of logic a stage. Large products are split over two stages within the 20-cycle limit.
     - placed timing at the slow corner (``runs/``)
   * - DR-11
     - The outline was sized from the area before the scan swap, so placement would start at 56%, not 53%.
     - serious
     - Every flop is counted at the scan cell's area when the outline is set.
     - ``make check-floorplan`` in CI
   * - DR-12
     - The latency table used the best veto order.
     - minor
     - The table shows the worst order (16 matched clusters first), 179 cycles.
     - ``workload``
   * - DR-13
     - SRAM setup and hold figures were understated for A_MEN, A_WEN, A_DIN and A_BM.
     - minor
     - Figures by pin group, and room for hold buffers along each SRAM pin edge.
     - hold at slow and fast after repair, first full pass
   * - DR-14
     - A frame start could load new Q windows while the previous frame's pairs were still in the lane, so the end of a frame used the next set.
     - serious
     - Each neutral list keeps its frame's lane configuration, and a list is free only after its frame end token has left the lane.
     - ``config``
   * - DR-15
     - A fabric reset shorter than the handshake let the fabric side reload the holding register while the core was still capturing the previous request.
     - serious
     - Each reset lasts at least 8 core and 4 fabric cycles, so the other side has seen the request or acknowledge fall.
     - ``fabric_reset``, ``resets``
   * - DR-16
     - A frame dropped while an earlier frame was still in the lane would send its decision word first, out of frame order.
     - minor
     - Decision words come from a queue of frame records kept in start and drop order.
     - ``cases`` (mismatch case)
   * - R2-1
     - A core reset alone blocked all streams for good, because no configuration transfer ever came.
     - serious
     - The core sends a synchronized ``core_waiting`` level. While it is set, the fabric side resends the holding register without reloading it.
     - ``core_reset``
   * - R2-2
     - After an outage of 200 frames, tags 256 frames apart were taken as equal and unrelated frames were combined.
     - serious
     - A closed head frame that waits 3072 cycles for another stream starts the stream-loss state, which drops closed head frames until every stream has one again.
     - ``outage``
   * - R2-3
     - A second apply during a transfer was lost or sent a mixed set while the status reported success.
     - serious
     - ``busy`` lasts until the set is applied. An apply written while busy is ignored and sets ``apply_error``. An accepted apply clears ``applied``.
     - ``config``
   * - R2-4
     - 32 clusters on each stream gave 64 veto reads, 211 cycles of latency, and a result that depended on the counting rule.
     - serious
     - The limit of 32 applies per frame in veto order, half 0 first. The veto stops after 32, releases both slots and sets ``input_error``.
     - ``errors``
   * - R5-1
     - The ``config`` run treats 0x1C as unmapped and leaves all ones in it, so every later set would carry an E_min of 16383.
     - serious
     - The ``config`` run checks the reset value and field mask of ``E_MIN`` at 0x1C, and every set that the testbench writes includes ``E_MIN``.
     - ``config`` (1.1 testbench)
   * - R5-2
     - Editing the RTL and the 1.0 sign-off configuration in place would make a new layout, not a change of the handed-off one, and leave 1.0 without a configuration.
     - serious
     - The change is a patch that make applies to a copy of the sources, and a script on the routed 1.0 database. 1.1 has a sign-off configuration of its own with a frozen table, and 1.0 keeps its own.
     - 1.1 record and release runs, with the 1.0 run beside them
   * - R5-3
     - About 56 new flops and the spare flops meet full scan, the scan checks and the chip's scan patterns.
     - serious
     - The new flops are scan flops stitched into the chains by the change (fabric clock into chain 7, core clock spread over chains 0 to 6). Spare flops stay off the chains and the scan checks list them as excluded.
     - ``check-scan``, floorplan check scan items and ``check-xprop`` on the 1.1 netlist
   * - R5-4
     - The flow's repair and legalization would move or remove 1.0 cells, and an ``e_min`` at the least significant end of the configuration set would rename about 300 1.0 flops, so frozen placement fails.
     - serious
     - Every 1.0 instance is locked and untouchable through legalization and repair, so repair only adds cells. ``e_min`` is the most significant member of the set, and the cells that the change removes are listed with their reason.
     - frozen check of the 1.1 sign-off run
   * - R5-5
     - Spare cells every 100 um would put spares in the merger channel beside its 0.077 ns margin and in the padded multiplier bands that cleared the lane's overflow.
     - minor
     - Spare groups keep out of the bit-slice columns, the multiplier bands, both strips at queue bank 1 and the fan-out of ``merger_read``. One group stands at the west end of the merger channel.
     - ``make merger-path`` and global routing of the 1.1 layout
   * - R6-1
     - The 1.1 run record said that the new flops behind a 1.0 clock gate hang on copies of that gate, while the signed-off layout hangs them on branch buffers of the gate's own tree.
     - minor
     - The record now describes the branch buffers, and the gate copies only as the earlier runs that used them.
     - 1.1 run record
   * - R6-2
     - The stricter antenna deck and the lane latency checker had not been run on 1.1.
     - minor
     - Both run on the 1.1 and 1.2 layouts and sources (``eco-antenna-strict``, ``metal-antenna-strict``, ``eco-lane-latency``, ``metal-lane-latency``).
     - 1.2 run record
   * - R6-3
     - A change after the masks could spend the margins of 1.1 unseen: setup, hold at the fast corner, the merger path, the bit-slice sites, skew and IR drop.
     - serious
     - The 1.2 run record gives each margin before and after the change.
     - 1.2 record run and ``metal-checks``
   * - R7-1
     - An ID term without the read enable loads 0x102 into ``HRDATA`` on every cycle that has 0x3C on the address and no read, so the equivalence checks and the gate-level bench fail.
     - serious
     - The term is the decode of word index 15 ANDed with the read enable of ``HRDATA`` (``ahb_hsel``, ``ahb_hready``, ``ahb_htrans[1]``, not ``ahb_hwrite``), taken from the 1.1 net that already carries it, and it selects the ID bits ahead of the flops.
     - ``config`` (1.2 testbench: ``hsel`` low, IDLE, BUSY, ``hready`` low and a write at 0x3C, each followed by ``HRDATA`` 0), equiv and rtl of the 1.2 sign-off run
   * - R7-2
     - The 1.1 testbench checks 0x3C as unmapped, so its ``config`` run, and with it bench, gatesim and mutants, fail on 1.2.
     - serious
     - The unmapped checks move to 0x40 to 0xFC, and the ``config`` run checks ``ID`` after a fabric reset, after a write of all ones, at 0x3D to 0x3F and beside the decode neighbours 0x38, 0x34, 0x2C, 0x1C, 0x7C and 0xBC.
     - ``config`` (1.2 testbench), coverage and mutants of the 1.2 sources
   * - R7-3
     - ``ID`` reads 0 on 1.0 and on 1.1, so it cannot tell whether the energy cut exists.
     - serious
     - The interface document and the integration notes give the probe: write 1 to ``E_MIN``, read it back without an apply (1.1 returns 1, 1.0 returns 0), and write the old value back.
     - ``config`` (1.2 testbench runs the probe)
   * - R8-1
     - The 1.2 change rerouted the tie nets of spare groups 21, 32 and 51 and shifted two ``core_clk`` branches, with no cause in the run record; every changed wire of a metal fix costs review and risk.
     - moderate
     - The 1.2 run record gives the cause of each of the eight nets: four Metal2 neighbours over or beside the newly connected spare pins of groups 1 and 8, and three tie nets whose 1.1 wires closed a ring through the ``mux2`` A0 pin and were routed again as trees; ``net8471`` is left without a cause. The released 1.2 layout stays as it is. The variant's ties are row-local, and a ring check of its tie nets belongs to part 2.
     - 1.2 run record (section on the nets changed beyond the connections); ``compact-check-spares`` on the routed 1.2C layout (236 tie nets, each a tree) and ``compact-probe-spares`` (the rings of groups 21, 32 and 51 in 1.1 are flagged), 1.2C part 2 run record
   * - R8-2
     - The 1.2 fix cost seven masks because 1.1 Metal2 wires run over spare inputs that the ties reached on Metal1, so the router needed Via3 and Metal4.
     - serious
     - The variant's spares are tied within their own rows. A keep-out that took half the Metal2 and Metal3 capacity over each group at global routing was tried and dropped, because it acts on global routing only and caused overflow at three of four placer seeds. The variant's route stage keeps Metal2 and Metal3 over every spare cell free of other nets and routes the tie nets after them.
     - ``compact-check-spares`` (1357 of 1357 spare inputs reach 5 um on Metal2 and Metal3 clear of other nets; 39 were shut in before the route stage's keep-outs), ``compact-probe-spares`` (groups 1 and 8 of 1.1 are flagged), 1.2C part 2 run record
   * - R8-3
     - ``make metal`` checked the 1.0 and 1.1 final DEFs against their records but not the 1.2 final DEF.
     - moderate
     - ``make metal-final`` builds the 1.1 and 1.2 layouts and checks the 1.2 final DEF against the 1.2 record's sha256; ``make metal`` and every variant target run it, and the variant's pins are read from that DEF only after it.
     - ``metal-final`` in ``compact-ci`` (PASS, sha256 4d72f9e3...), 1.2C part 1 run record
   * - R9-1
     - The product stage's registers no longer fit one column clear of the TopMetal1 straps, and the strap check tested only a stage's first column.
     - serious
     - The variant's column script counts every column, the extra ones too, in the column pitch and moves each to the nearest place 2.4 um clear of a strap; the floorplan check's ``lane_columns`` item tests every lane register against every strap. Stage 4 has 148 bits here and takes two columns.
     - ``compact-check-floorplan`` (``lane_columns``, 10 columns, 0 registers too close), ``compact-probe-checks`` (a stage 4 register under a strap fails), global route at four seeds without overflow (1.2C part 1); ``check_bitslice.tcl`` after routing and closure, 904 of 904 within 5 um (1.2C part 2)
   * - R9-2
     - Nothing kept the pin order: a fresh synthesis and shorter edge regions would give another order unseen.
     - serious
     - ``compact/pins.tcl`` reads each edge's order from the checked 1.2 final DEF and places the pins in that order; the variant's configuration has a ``[frozen]`` table with the 1.2 final DEF as start that keeps ports and pin order, and the floorplan check compares the order too.
     - ``compact-check-floorplan`` (``pin_order_*``), ``compact-probe-checks`` (swapped pins and a missing reference fail), frozen check on the placed variant (ports and pin order, 0 changes); the frozen check of the 1.2C record and release runs (ports and pin order, PASS)
   * - R9-3
     - The die bound would be locked before the outline exists, from an estimate with less margin than the repository's own measures differ by.
     - serious
     - The variant's locked limits have no die-area goal yet. The floorplan check reports the starting utilization (65.00%, core 2,006,465 um2, die 2,072,435.5 um2); the goal is to be the built die plus 1 um2.
     - ``compact-check-floorplan`` (``utilization``), ``compact-probe-checks`` (a 60% target fails); the die-area goal in the 1.2C record and release runs (2,072,435.5 um2 against at most 2,072,437, PASS)
   * - R9-4
     - The variant's settings and spares would reach into the released builds, whose stages source ``flow/settings.tcl`` and whose only spare code is ``eco/spares.tcl``, and spares placed before the scan swap would stop the stitcher.
     - serious
     - The variant has its own settings, stages, spare stage, make include and build folder, run only by its own targets; spares go in after scan stitching, outside the 65%; every input of 1.0, 1.1 and 1.2 stays byte-identical.
     - 1.2C part 1 run record (difference against 6817782, three DEFs rebuilt to their sha256 in the same build); the release run of 1.0, 1.1, 1.2 and 1.2C (1.2C part 2 run record)
   * - R10-1
     - The merger read path took 3.031 ns inside the block at global route against the 2.907 ns share, because hold repair put the queue registers' delay on the stretch after the address select that the port shares, and made buffers there into delay cells.
     - serious
     - ``compact/merger_hold.tcl`` orders every hold repair of the variant: the port's own hold delay goes at each address pin, sized to that pin's lack, each register path's delay on its own branch before the select, and the repair's cells and resizings on the shared nets are taken back. No timing exception was added.
     - ``compact-merger-stages`` (2.431, 2.745, 2.894 and 2.682 ns at tree, global route, route and final), ``merger_path.tcl`` on the final layout (PASS, 2.682 ns), 1.2C part 2 run record
   * - R10-2
     - The global route and route stages read the constraints before the wires were estimated, so their repair counted the port budgets from a register chosen without wires (1.111 ns in place of 1.734 ns at slow).
     - serious
     - The variant's tree, global route, route and closure stages estimate or extract the wires before they read the constraints. The 1.x stages stay as released, and the 1.0 run record names the weakness. With the right order the east end of the queue channel no longer overflows; seeds 3 and 4 overflow by one track at the north-west corner of bank 1, which two tries did not cure (open).
     - ``compact-route-margin`` (0, 0, 1 and 1 tracks), ``compact-route-seeds`` (every seed routes in detail with 0 violations), 1.0 and 1.2C part 2 run records
   * - R10-3
     - The documents gave the die as 2,072,429 um2, which is not the product of its sides.
     - minor
     - The README, the integration notes, this review and the part 1 record give 2,072,435.5 um2, the sign-off command's ``die_area_um2``.
     - 1.2C record run (``die_area_um2`` = 2,072,435.5)
   * - R10-4
     - The lower layers carry about a third more than in 1.0, and the seeds were judged at global route only.
     - moderate
     - All four seeds were taken through detailed routing and closure, with the router's violations after each iteration recorded. Each ends with 0 routing and 0 antenna violations and within the merger share.
     - ``compact-route-seeds``, 1.2C part 2 run record
   * - R11-1
     - The rebuilt tree of 1.2C has 0.500 ns of ``core_clk`` skew at slow (0.517 ns by the project's script), and its leaves are a third full: clusters of at most 60 um, a subtree for each clock gate, 1807 leaf buffers at a median of three sinks, and clusters that span queue bank 1 with wires round its west end.
     - moderate
     - The 1.2L tree stage moves each clock gate to the centre of its sinks, clusters leaves up to 200 um across and eight sinks, builds without the skew bound, with which the builder balanced the SRAM clock pins and took more buffers, and lets a gate drive up to eight close sinks without a buffer (no gate of 1.2L qualifies). Skew at most 0.30 ns is a target of 1.2L.
     - ``scripts/clock_latency.tcl`` on 1.2L (0.202 ns slow, 0.078 ns fast), the sign-off ``clocks`` check of the 1.2L record run, ``lowpower-power`` (leaf buffers by fanout), 1.2L run record
   * - R11-2
     - The ``VSS`` drop of 1.2C doubled to 0.27% against 0.14% on ``VDD`` without a known cause.
     - minor
     - Read from the drop maps of both releases: the worst points of both rails lie in the north-east corner strip east of the second track SRAM (x 1714.6 to 1803.4 um), whose rows hold the input buffers and port diodes of the ports there. One ``VSS`` strap (x 1755.08 um) reaches those rails against two ``VDD`` straps (1717.58 and 1792.58 um), and in 1.2C's 296 rows the topmost rail at the core edge is ``VSS``. The grid is that of 1.2C and stays.
     - ``ir`` check of the 1.2C and 1.2L record runs, 1.2L run record
   * - R11-3
     - Global routing of 1.2C overflows by one track at placer seeds 3 and 4 at the north-west corner of queue bank 1; two fixes were dropped and an AHB region was not run.
     - minor
     - Third attempt, at the nets in the overflowing gcell: two of them were upper clock nets with the tree builder's wide spacing rule, which take two tracks each. The 1.2L tree has no such rule (``-apply_ndr none``). Built so, 1.2C's own seeds 3 and 4 route globally without overflow as well.
     - ``lowpower-route-margin`` (0 tracks at all four seeds), the 1.2C seeds 3 and 4 rebuilt from the tree without the rule (0 tracks, 1.2L run record)
   * - R12-1
     - The plan counted 545 ungated lane registers and 9.2 mW, but all nine lane stages are gated and the workload keeps them open, so the first power target had no basis.
     - serious
     - The target is 36.0 mW on the workload at typical, a goal of the variant's own configuration. The inventory comes from the 1.2C power analysis with the load duty of every ungated bank measured on the workload run (``scripts/power_breakdown.py``, ``tests/power/``), and the clock tree's shape is the main measure.
     - ``lowpower-load-duty`` and ``lowpower-power`` on the 1.2C and 1.2L record runs, the ``goals`` check of the 1.2L record run (``power_mw``), 1.2L run record
   * - R12-2
     - Gating a counter by its event would leave the registered carry of a wrap set until the next event, and AHB reads of all seven counters would freeze. No testbench run reaches 2^16 events.
     - serious
     - Each counter's low half is gated by its event, its high half by its carry, and the carry flops stay on the free clock. No flop that holds state without a load is gated by the event that set it.
     - ``lowpower-counter-wrap`` (each counter preset short of 2^16 in both copies, read after the wrap) and ``lowpower-counter-wrap-probe`` (a copy with the high halves on the event fails), in CI
   * - R12-3
     - The skew figures were given without their source, and 1.2C was listed as meeting a skew it misses by about 0.2 ns.
     - moderate
     - Skew at most 0.30 ns is stated as a new target of 1.2L with both sources: sign-off's ``clocks`` check and ``scripts/clock_latency.tcl`` (1.0: 0.242 and 0.249 ns, 1.2C: 0.500 and 0.517 ns).
     - README targets table, 1.2L run record
   * - R12-4
     - The saving of the SRAM read enable counted six macros, but only the queue banks hold their read enable high when idle.
     - minor
     - The change is made in the queue banks alone and counted alone. Its real saving is about 0.03 mW. Because sign-off's power analysis takes the SRAM enable pins as independent, it credits the change with 2.3 mW, which the run record and the README give apart.
     - ``lowpower-power`` (SRAM clock power under independent pins and under the measured joint states), 1.2L run record
   * - R13-1
     - The random streams of the 1.2L side-by-side harness deliver short frames about twice as fast as the block consumes them, so the 1.2L ring would fill at 16 closed frames, its ``ready`` would fall while the 1.3 ring still takes words, and every later output would differ. A bound on the skew between streams bounds neither the ring's fill nor the time-out.
     - serious
     - The stimulus keeps each stream at most 14 frames ahead of the decision words that have left for its own frames and no stream more than 3000 cycles behind another, the harness checks both bounds every cycle, and ``ready`` stays among the compared outputs. Bench runs that leave the 1.2L envelope (``smoke``, ``cases``, ``queue``, ``errors``, ``outage``) must part first at a ``ready`` that 1.2L holds low.
     - ``deep-side-by-side`` (6 bench runs in full, 20 random seeds) and ``deep-side-by-side-probe`` (an inverted decision word, ID reads compared, both bounds raised), in CI
   * - R13-2
     - The ``outage`` run compares the first drop with ``LOSS_TIMEOUT`` from the RTL package, so a wrong time-out passes the locked and the patched bench alike, and a check that expects ``outage`` to fail on 1.3 would always fail. The same weakness holds for 1.x.
     - serious
     - The patched ``outage`` case compares the first drop with 6144 cycles typed in from the specification, and exactly (6144 cycles and 7 of pipeline), so a time-out one cycle short fails. The difference check expects exactly ``errors`` and ``config`` to fail on 1.3. The weakness of the locked bench is listed in the README for 1.x.
     - ``deep-locked-bench-diff`` (the locked bench on 1.3), ``deep-mutant-copies`` (a copy with the time-out at 6143 fails the patched bench), the bench check of the 1.3 record run
   * - R13-3
     - The cell area left out the doubled slot registers, so the core and die were about 3% too small in the plan.
     - serious
     - The estimate is 0.72 mm2 of cells, a core of about 2.45 mm2 and a die of about 2.52 mm2. The chip takes the die from the 1.3 floorplan check, and the die-area goal of the derivative's configuration is the built die.
     - Floorplan check of ``deep-checks`` (65.07%, die 1999.20 x 1260.00 um), the ``goals`` check of the 1.3 record run (``die_area_um2``)
   * - R13-4
     - ``ready`` compares the 5-bit closed-slot count with the numbers 14, 15 and 16 in both ingest units, so rings built from the plan's list alone would still stop at 16 frames, and a 5-bit 32 is 0.
     - serious
     - The closed-slot counters have ``$clog2(SLOTS + 1)`` bits (6 in 1.3), and the ring-full limits are ``SLOTS - 2``, ``SLOTS - 1`` and ``SLOTS`` in that width.
     - The patched streams-ahead case of ``errors`` (31 frames ahead, a 32nd taken, a 33rd refused with ``ready`` low), ``deep-mutant-copies`` (a copy with rings of 16 frames fails it), ``deep-locked-bench-diff``
   * - R13-5
     - The SRAM input setup figures were misquoted: ``A_MEN`` and ``A_WEN`` need up to 0.97 ns of setup at slow, and ``A_DIN`` has a negative setup and a hold of 0.41 to 1.05 ns.
     - minor
     - The figures are corrected. The conclusion stands, because every cluster SRAM input comes from a register with no port in the path, and the cluster SRAMs are clocked 0.70 ns early by plan.
     - Setup and hold of the 1.3 record run in both modes, the SRAM paths in the 1.3 run record
   * - R14-1
     - The queue banks are clocked 0.30 ns ahead of the registers in 1.3, which makes ``merger_read`` to bank 0's ``A_MEN`` the worst setup path, and the settings say what the offset costs but not what it buys.
     - minor
     - The offset trades ``merger_read``'s setup at ``A_MEN`` and ``A_WEN`` against hold at ``A_ADDR`` and ``A_DIN``. Release 1.4 chooses its queue offset from both sides, at slow and at fast, and states the trade where it is set (``fast/settings.tcl``) and in the integration notes. 1.3 stays as released.
     - Trial placement of 1.4 (SRAM paths at slow and fast), ``fast-checks`` (merger path and SRAM paths), 1.4 run record
   * - R14-2
     - The bit-slice stage takes each row's orientation from its place among all row pieces, so 1.3 removes the row pieces east of the queue banks rather than give the stage the orientation of each row.
     - moderate
     - The 1.4 placement stage reads the orientation of each row from the rows at its height (``fast/row_orients.tcl``) and stops on a height with no row or with rows that disagree. No row is removed in 1.4. 1.3 stays as released, with the reason in its record.
     - ``fast-place`` (296 rows read from the rows), the bit-slice check of ``fast-checks``
   * - R14-3
     - Four mutants survive the patched 1.3 bench (a counter carry stuck at 0, two bits of ``entry_overflow`` in the decision FIFO, ``head_release`` of the track file without reset), and no test is shown to kill them.
     - serious
     - A test for each, in ``tests/survivors`` and in CI: the counter wrap run, drops behind long frames, and core resets with frames in flight (in test mode with the core clock stopped) catch three on 1.3 and on 1.4, and a stale-state reset sweep catches ``stage8_end_valid`` without reset, which survives the 1.4 bench. ``entry_overflow`` bit 6 stuck at 0 in the end-token branch is not caught: that entry is the head when its end token arrives and is read in the next cycle. It stays a listed miss, as do ``bound_valid`` and ``write_enable0`` of 1.4 without reset, which no reset that the specification allows can show. The reasons are reasoned, not proved.
     - ``survivors-ci`` (each test passes on the real RTL and fails on its mutant copy, and each listed miss is checked still to pass)
   * - R14-4
     - One track of global routing overflow at one placer seed of 1.3, at the north-west corner of queue bank 1.
     - minor
     - None in 1.3; listed with its best figure. The 1.4 layout in the 1.2L outline has no overflow at four seeds.
     - ``fast-route-margin`` (0 tracks at seeds 1 to 4)
   * - R15-1
     - The plan put the merger path at about +0.85 ns with the queue banks on time, without the hold cells that the early bank clock of 1.2L spares; with them the path takes 2.682 ns in the block against the grade's 2.494 ns.
     - serious
     - The queue offset is chosen from setup at ``A_MEN`` and ``A_WEN`` against hold at ``A_ADDR`` at slow and fast (0.45 ns), with hold cells only where repair needs them, and the merger path is reported with its hold cells against 2.494 ns by the project's check.
     - Trial placement (SRAM paths), merger path check of ``fast-checks``, sign-off timing of 1.4
   * - R15-2
     - A tenth lane stage would free each neutral list a cycle later, so 1.2L and 1.4 would drift apart from frame to frame and a cycle-exact comparison would fail on correct RTL.
     - serious
     - The lane keeps nine stages. Stage 4 registers K_pt x Q and Q x K_m as two halves each, and stage 5 adds them before the momentum test and the first root bits, so every output keeps its cycle.
     - ``fast-side-by-side`` (10 bench runs and 60 random seeds equal in every cycle, ID reads aside) and its probes, in CI
   * - R15-3
     - The locked ``outage`` window of 64 cycles passes any time-out from 3577 to 3641, so no probe could show an exact check.
     - serious
     - The patched ``outage`` case expects the first drop exactly 3591 cycles after the orphan frame closes (3584 typed in from the specification and 7 of pipeline).
     - ``fast-mutant-copies`` (copies at 3583 and 3585 cycles and with ``ID`` 0x0000_0102 fail the patched bench), ``fast-locked-bench-diff``
   * - R15-4
     - The trial's exit at placed timing within 5% of the period would leave a lane stage about 0.7 ns short of +0.10 ns after layout.
     - serious
     - The trial ends when register-to-register paths have about +0.4 ns placed, with the SRAM clock offsets applied as clock latencies.
     - Trial placement of 1.4 (+0.43 ns on the worst register path), 1.4 run record
   * - R15-5
     - The tree rules of 1.2L with the SRAM schedule gave 0.346 ns of skew in 1.3's first build, and a bound of 0.15 ns alone 0.324 ns.
     - moderate
     - The tree of 1.3 is the rule: SRAM clocks on their own buffers, a bound of 0.15 ns on the register tree, and the latest leaves on earlier taps in closure.
     - ``core_clk`` skew of 1.4 by the sign-off command and by ``scripts/clock_latency.tcl``
