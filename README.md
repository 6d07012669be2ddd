# Vertex selector

The vertex selector is the neutral-pion vertex selector of a fixed-target kaon
experiment's level-1 trigger ASIC, hardened as one flat macro in IHP SG13G2 at
120.237 MHz, and as release 1.4 at 140.28 MHz. It takes calorimeter clusters
and spectrometer tracks, removes the clusters that a track explains, pairs
the remaining photons, solves each pair for a vertex on the beam axis, and
queues the passing pairs and one decision word a frame for the level-1
decision merger. It has about 31,000 standard
cells, one solver lane and six single-port SRAMs, with an AHB-Lite port for
windows, constants and counters.

![Release 1.2, with the used spares in magenta and the other spares in cyan](runs/release_1_2.png)

Release 1.1 adds the minimum cluster energy `E_MIN` (register 0x1C) and 56
groups of spare cells, as an engineering change on the routed layout of
release 1.0: the outline, pins, supply straps and the place of every 1.0 cell
stand. The change's RTL, testbench, model and documents are the patch
`eco/e_min.patch`, which make applies to a copy of the 1.0 sources, and the
layout change is the script `eco/run_eco.tcl` on the 1.0 database. Release
1.2 adds the read-only `ID` register (0x3C, reads 0x0000_0102) from 15 of the
spare cells, as a change of the metal layers alone on the routed 1.1 layout.
Its sources are a second patch, `eco/id_register.patch`, applied after the
first, and its layout change is `eco/id_register.edits` with
`eco/metal_base.py` and `eco/run_metal.tcl`.

| Release | Commit | Record run | Release run | Content |
|---|---|---|---|---|
| 1.0 | 7699881 | b004b66, SIGNOFF PASS (`runs/2026-12-23-release-1-0.rst`) | 7699881, SIGNOFF PASS | The block |
| 1.1 | b398605 | 6294f16 (figures in b99c41b), SIGNOFF PASS (`runs/2026-12-23-release-1-1.rst`) | b398605, SIGNOFF PASS for 1.0 and 1.1 | `E_MIN` and spare cells, as a change on the 1.0 layout |
| 1.2 | 2289fe5 | d22ef10 (figures in f35448d), SIGNOFF PASS (`runs/2026-12-23-release-1-2.rst`) | 2289fe5, SIGNOFF PASS for 1.0, 1.1 and 1.2 | `ID` register from the spares, a metal-only change of the 1.1 layout |
| 1.2C | c5b5468 | 62aaa0e (figures in c506faa), SIGNOFF PASS (`runs/2026-12-23-compact-part-2.rst`) | c5b5468, SIGNOFF PASS for 1.0, 1.1, 1.2 and 1.2C | The 1.2 function as a new layout at 65% starting utilization |
| 1.2L | b8c60e1 | 9e4d910 (figures in 528a1e1), SIGNOFF PASS (`runs/2026-12-25-frame-control.rst`) | not made | 1.2C with less power: clock gates on conditional banks and a tree with full leaves; frame control repaired |
| 1.3 | d017ca1 | d017ca1 (figures in 023afde), SIGNOFF PASS (`runs/2026-12-25-frame-control.rst`) | not made | Rings of 32 frames on 1024x64 cluster SRAMs, in an outline of its own; frame control repaired |
| 1.4 | 1383138 | 1383138 (figures in 445ae83), SIGNOFF PASS (`runs/2026-12-25-frame-control.rst`) | not made | The 1.2L function at 7.128 ns, in the footprint and pins of 1.2L; frame control repaired |

Release 1.2C hardens the 1.2 function again as a smaller macro at 65%
starting utilization (die 1813.44 x 1142.82 um, 17.8% less area), a new
layout from synthesis of the 1.2 sources with its own settings, stages and
make include in `compact/` and its build folder `build/compact` (see
"Release 1.2C" below).

![Release 1.2C, routed](runs/compact_part_2_small.png)

Release 1.2L is 1.2C with less power: the same function, outline and pins,
from a third RTL patch (`lowpower/low_power.patch`) that adds clock gates on
conditional banks, and the 1.2C stages with a tree of their own, in
`lowpower/` and `build/lowpower` (see "Release 1.2L" below).

![Release 1.2L with the frame control repair, routed](runs/frame_control_1_2l.png)

Release 1.3 is the deep-ring derivative of 1.2L: each of the three rings holds
32 frames instead of 16, so that streams may run up to 31 frames apart, the
cluster SRAMs are 1024x64 macros, the stream-loss time-out is 6144 cycles and
`ID` reads 0x0000_0103. It comes from a fourth RTL patch
(`deep/deep_rings.patch`) and a layout in an outline of its own at 65%
starting utilization, with the SRAM clocks scheduled ahead of the registers,
in `deep/` and `build/deep` (see "Release 1.3" below).

![Release 1.3 with the frame control repair, routed](runs/frame_control_1_3.png)

Release 1.4 is the fast grade of 1.2L: the same function in cycles at
7.128 ns (3.5 times the experiment clock) instead of 8.317 ns, with the
outline, pins, straps and feed points of 1.2L, so that a chip can take
either. The stream-loss time-out follows the 224-cycle frame (3584 cycles),
and `ID` reads 0x0000_0104. It comes from a fourth RTL patch after those of
1.2L (`fast/fast_grade.patch`), constraints of its own
(`constraints/vertex_selector_fast.*.sdc`) and a layout in `fast/` and
`build/fast` (see "Release 1.4" below). `make signoff` signs off 1.0, 1.1,
1.2, 1.2C, 1.2L and then 1.3 and 1.4 side by side.

Releases 1.2L, 1.3 and 1.4 take a further patch after the low-power patch,
`lowpower/frame_control.patch`, which repairs frame control. Frame control
drops a stale frame in one cycle, so that it can compare and drop again in
the next, and in the stream-loss state it releases a head only with the
oldest candidate's tag. The patch also carries the `frames` testbench run
and the documents of 1.2L and later. The three layouts are new runs on the
repaired sources, signed off again (run record
`runs/2026-12-25-frame-control.rst`). Releases 1.0, 1.1, 1.2 and 1.2C keep
both faults of frame control: it drops a stale frame only every third cycle,
so a frame behind k stale frames gets its decision word 175 + 3k cycles after
its last input word, and in the stream-loss state a lagging ring's only
closed frame can be released under another frame's dropped-frame word. The
misses that stand for the repaired releases are listed in `signoff/pending`.

![Release 1.4 with the frame control repair, routed](runs/frame_control_1_4.png)

The repository carries no tags, so the table names each release by its
commit.
The RTL of 1.0 is frozen at commit 3e55854, and 1.1 and 1.2 change it only
through their patches.

## Targets and results

The run column names the run record in `runs/` and the commit of the 1.2
figure. "Release 1.0" is the record `2026-12-23-release-1-0` (record run at
b004b66, release run at 7699881), "release 1.1" the record
`2026-12-23-release-1-1` (record run at 6294f16), and "release 1.2" the
record `2026-12-23-release-1-2` (record run at d22ef10). Figures that a
release did not measure again name the run that did. The 1.2C column is
from the record `2026-12-23-compact-part-2` (record run on the working build
of 62aaa0e), whose table compares it with 1.2 figure by figure. The 1.2L,
1.3 and 1.4 columns are from the record `2026-12-25-frame-control` (record
runs of the repaired layouts on the working builds of 9e4d910, d017ca1 and
1383138), which compares each with its layout before the repair; the
1.4 clock is 7.128 ns and its merger share 2.494 ns. The decision latency of
1.0 to 1.2C outside the specification's condition was measured on 1.2L
without the repair, which gives the outputs of 1.2 in every cycle.

| Target | Specification | 1.0 | 1.1 | 1.2 | 1.2C | 1.2L | 1.3 | 1.4 | Run, commit of 1.2 |
|---|---|---|---|---|---|---|---|---|---|
| Core clock, setup at slow, 1.08 V, 125 C, 5% OCV | 8.317 ns, slack >= 0 | +0.369 ns | +0.365 ns | +0.365 ns | +0.171 ns | +0.293 ns | +0.485 ns | +0.116 ns at 7.128 ns (target >= +0.10 ns) | release 1.2, d22ef10 |
| Hold, all corners | slack >= 0 | +0.094 ns (fast) | +0.042 ns (fast) | +0.042 ns (fast) | +0.088 ns (fast) | +0.100 ns (fast) | +0.093 ns (fast) | +0.097 ns (fast), target >= +0.04 ns | release 1.2, d22ef10 |
| Merger read to queue address pins, inside the block | <= 2.9 ns | 2.830 ns | 2.832 ns by the project check | 2.832 ns by the project check | 2.682 ns by the project check | 1.317 ns by the project check | 2.376 ns by the project check | 1.791 ns by the project check, hold cells in (share 2.494 ns) | release 1.2, d22ef10 |
| Scan shift at 25 MHz, `scan_en` timed | slack >= 0 | +2.950 ns setup | +2.908 ns setup | +2.907 ns setup | +3.904 ns setup | +3.638 ns setup | +2.721 ns setup | +2.159 ns setup | release 1.2, d22ef10 |
| Pair rate, one lane, full frames back to back | >= 1000 per 1000 cycles | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | release 1.2, d22ef10 |
| Decision latency after a frame's last input word, worst veto order (`make frames-latency`, which sends the track stream late in frames closing together) | <= 200 cycles; met for a frame that starts with at most 24 stale frames ahead (8 in 1.0 to 1.2C) while frames close at least 120 cycles apart (listed miss outside) | 175; 175 + 3k behind k stale frames (220 for 15) | 175; 175 + 3k behind k stale frames | 175; 175 + 3k behind k stale frames | 175; 175 + 3k behind k stale frames | 175; 176 + k behind k stale frames (191 for 15); up to 279, 383, 470 for the last of 2, 3, 4 frames closing together with a cluster half late (262, 366, 453 with the track stream late); 3079 for the first frame the time-out drops | 175; 176 + k (207 behind 31); up to 279, 383, 470 for 2, 3, 4 frames closing together (262, 366, 453 with the track stream late); 6151 for the first time-out drop | 175; 176 + k (191 for 15); up to 279, 383, 470 for 2, 3, 4 frames closing together (262, 366, 453 with the track stream late); 3591 for the first time-out drop | release 1.2, d22ef10; frame control record |
| Pair issue to candidate write | <= 20 cycles | 9 in the lane | not measured again (lane unchanged) | 9 in the lane (1.1 and 1.2 sources) | 9 in the lane (1.2 sources) | not measured again (lane unchanged; without the frame control repair, outputs equal to 1.2 in every cycle) | not measured again (outputs equal to 1.2L in every cycle within the 1.2L envelope) | not measured again (outputs equal to 1.2L in every cycle, nine lane stages) | release 1.2, metal-lane-latency and eco-lane-latency |
| Standard cells, no buffers or ties | about 31,000 | 31,100 | 31,248, spares apart | 31,248, spares apart, none added | 31,326, spares apart | 31,984, spares apart | 34,460, spares apart | 31,808, spares apart | release 1.2, d22ef10 |
| Spare cells | 1 to 2% of the cells | none | 560 (1.8%) in 56 groups, 168 ties | 545 left of 560, 168 ties | 590 (1.8%) in 59 groups, 236 ties | 590 (1.74%) in 59 groups at the points of 1.2C, 236 ties | 670 (1.84%) in 67 groups, 268 ties | 590 (1.72%) in 59 groups at the points of 1.2C, 236 ties | release 1.2, d22ef10 |
| Die area at the frozen outline | <= 2,521,412 um2 | 2,521,411 um2 | 2,521,411 um2, outline and pins unchanged | 2,521,411 um2, outline and pins unchanged | 2,072,435.5 um2 (goal <= 2,072,437) | 2,072,435.5 um2, the outline and pins of 1.2C | 2,518,992 um2 (goal <= 2,518,993), an outline of its own | 2,072,435.5 um2, the outline and pins of 1.2L | release 1.2, d22ef10 |
| 1.0 cells moved, resized, removed | frozen | -- | 0, 0, 242 listed | 0, 0, 0 from 1.1 (cells frozen) | -- (a new layout) | -- (a new layout) | -- (a new layout) | -- (a new layout) | release 1.2, d22ef10 |
| Starting utilization, flops at scan-cell area | 53% | 53.1% at the floorplan (see below) | unchanged, the change starts from the routed layout | unchanged | 65.00% at the floorplan (the variant's target) | 65.54% at the floorplan (listed miss) | 65.85% at the floorplan (listed miss) | 66.24% at the floorplan (listed miss) | release 1.0, b004b66 |
| Signals on Metal1 to Metal5, supply pins on TopMetal1 | as stated | as stated | as stated | as stated, Via4 and up unchanged | as stated | as stated | as stated | as stated | release 1.2, d22ef10 |
| Global routing overflow | none | 0 at four seeds | 0 after the change | 0 tracks after the change | 0 at seeds 1 and 2, 1 track at seeds 3 and 4 (open) | 0 at the default seed (seeds 1 to 4 not run again) | 0 at the default seed (seeds 1 to 4 not run again) | 1 track at the default seed (listed miss) | release 1.2, d22ef10 |
| Bit-sliced lane registers after routing and ECO | within 5 um of site | 904 of 904 | 904 of 904 | 904 of 904 | 904 of 904 | 904 of 904 | 904 of 904 | 942 of 942 | release 1.2, d22ef10 |
| Static IR drop per rail, typical, at the feed points | <= 3% | 0.12% | 0.12% | 0.12% | 0.27% (VSS), 0.14% (VDD) | 0.29% (worst rail) | 0.15% (worst rail) | 0.23% (VSS), 0.13% (VDD) | release 1.2, d22ef10 |
| Clock skew, `core_clk` at slow | none set (tree built for 0.15 ns) | 0.242 ns | 0.416 ns | 0.416 ns | 0.500 ns | 0.224 ns (0.230 ns by the project's script), target <= 0.30 ns | 0.219 ns (0.221 ns by the project's script), target <= 0.30 ns | 0.411 ns (0.425 ns by the project's script), target <= 0.30 ns (listed miss) | release 1.2, d22ef10 |
| Antennas, sign-off check | no violation | none | none | none | none | none | none | none | release 1.2, d22ef10 |
| Antennas, stricter copy of the kit's deck | no marker | 0 markers | not run on 1.1 then, 0 markers now | 0 markers (0 on 1.1) | 0 markers | 0 markers | 0 markers | 0 markers | release 1.2, metal- and eco-antenna-strict |
| DRC and LVS, IHP decks | clean | clean | clean (SRAMs as black boxes) | clean (SRAMs as black boxes) | clean (SRAMs as black boxes) | clean (SRAMs as black boxes) | clean (SRAMs as black boxes) | clean (SRAMs as black boxes) | release 1.2, d22ef10 |
| Power, sustained-frame workload at typical (the plan's estimate, not a limit) | 30 to 60 mW estimated | 38.8 mW | 38.8 mW | 38.8 mW | 38.7 mW | 32.7 mW (goal <= 36.0) | 36.2 mW (no goal) | 39.4 mW at 7.128 ns (no goal) | release 1.2, d22ef10 |

The starting utilization is 53.1% as the floorplan builds it, after the scan
swap: the outline was set at 53% for the settings' 328 rows, and the floorplan
builds 327. The floorplan check reads 52.3%, because it counts only the
floorplan's cells that are still there after global placement, whose timing
repair removes or rebuilds 2329 of them (19,710 um2, mostly synthesis
buffers).

The pair-issue figure counts from the cycle in which the pair generator
presents a pair to the lane to the write of its candidate into the queue. The
testbench measures it with a checker bound into the lane, which the sign-off
command's bench leaves out because that bench must reach nothing inside the
design. `make lane-latency` runs it in CI.

The block is one level, so no flat timing across a hierarchy is needed.

## Release 1.4

Release 1.4 is signed off with `signoff/vertex_selector_fast.toml`, which
includes the grade's locked limits (those of 1.2L with `core_clk` at
7.128 ns, the port budgets at the same shares of it and the die of 1.2L) and
the feed points of 1.2L, and keeps ports and pin order against the 1.2L final
DEF. The record run of the layout with the frame control repair (working
build at 1383138, figures in 445ae83) ended in **SIGNOFF PASS** with
setup +0.116 ns at slow, hold +0.097 ns at fast, `core_clk` skew
0.411 ns and 39.378 mW on the workload at 7.128 ns (32.737 mW for
1.2L at 8.317 ns). Its run record is `runs/2026-12-25-frame-control.rst`, and
that of the grade's design is `runs/2026-12-25-fast-grade.rst`. The final DEF
has sha256 4f1435e7..., which `make fast` checks. The release run has not been
made.

What 1.4 changes and how it is shown:

- Trial. The 1.2L sources were synthesized and placed at the grade's
  constraints with the SRAM clock offsets as latencies, and the failing and
  short endpoints counted by unit and class (`make fast-trial`). Three
  causes were fixed until every register path had at least +0.43 ns placed:
  synthesis for speed (`tools/fast_synth.tcl`), stage 4 of the lane
  registering its two products in halves that stage 5 adds (nine stages
  kept), and placement repair to a 0.3 ns margin with the SRAM offsets
  applied.
- Function. The time-out of 3584 cycles, `ID` 0x0000_0104 and the stage-4
  halves, from the patch. The patched testbench changes only the `outage`
  case (the first drop exactly 3591 cycles after the orphan frame closes),
  the `ID` reads and the clock period. In CI, the 1.2L bench before the frame
  control repair on the 1.4 RTL fails exactly its `config` run (`make
  fast-locked-bench-diff`), copies
  with the time-out at 3583 and 3585 cycles and with `ID` 0x0000_0102 fail
  the patched bench (`make fast-mutant-copies`), and 1.2L and 1.4 run side by
  side at 7.128 ns on 10 bench runs and 60 random seeds, every output compared
  in every cycle with `ID` reads aside (`make fast-side-by-side` and its
  probes). The bench's `outage` run parts by design, and matches a 1.2L copy
  with the 1.4 time-out in every cycle.
- SRAM clocks. Each SRAM's clock comes from a buffer of its own, planned
  0.90 ns ahead of the registers for the cluster SRAMs, 0.65 ns for the track
  SRAMs and 0.45 ns for the queue banks, chosen from the read paths against
  the input setup and, for the queue banks, from `merger_read`'s setup against
  the address and data hold. The closure stage measures them again on the
  extracted layout and moves any SRAM beyond 0.10 ns once more, choosing only
  taps that drive fewer than eight pins. No SRAM path has a multicycle or false
  path. The merger path takes 1.791 ns of its 2.494 ns in the block,
  hold cells included.
- Footprint. The outline, pins, straps and feed points of 1.2L, at
  66.24% starting utilization (65.54% in 1.2L). The grade routes
  globally without weights for critical nets and caps the cell density at
  queue bank 1's north-west corner at 15%, which leaves one track of overflow
  there; detailed routing ends with no violation.
- Spares. Every detailed routing of the closure keeps Metal2 and Metal3 over
  the spare cells free, as the route stage does, so that all 1357 spare
  inputs stay reachable; without it the closure's repairs shut in four of
  them on the first record layout.
- Survivors. The tests in `tests/survivors` (`make survivors-ci`, in CI)
  catch four of the seven mutants that survive the 1.4 bench and list three
  as misses (see the run record).

Open:

- The release run of all seven releases has not been made.
- Listed in `signoff/pending`: the decision latency outside the
  specification's condition (3591 cycles for the first frame that the
  time-out drops), the starting utilization (66.24% against 65% within
  one point), one track of global routing overflow, and the cluster half 0
  SRAM clocked 0.785 ns ahead against its plan of 0.90 ns within 0.10, and
  the register skew at slow (0.425 ns against 0.30).
- The view check's proof that the views netlist equals the RTL ends undecided
  at its 3600 s budget (133 compare points open); sign-off's equivalence and
  RTL checks pass on the same netlist (listed in `signoff/pending`).
- In Verilator, a frame that starts right after drops gets its decision word
  one cycle later than in the project's simulator; the words agree and every
  run passes, and the cause was not found.
- Three survivors of the 1.4 mutant draw are listed misses: `entry_overflow`
  bit 6 stuck at 0 in the end-token branch, and `bound_valid` and
  `write_enable0` without reset. The reasons are reasoned from the RTL, not
  proved, and the reset tests that catch the others use a reset in test mode
  with the core clock stopped, which the specification's reset rule does not
  cover.
- The SRAM offsets are planned and held at the slow corner only.
- As in 1.x: metal density, the SRAMs' insides and the scan capture cycle
  are not checked.

## Release 1.3

Release 1.3 is signed off with `signoff/vertex_selector_deep.toml`, which
includes the derivative's locked limits (those of 1.2L without its outline)
and its own feed points, keeps ports and pin order against the 1.2L final
DEF, and carries the die-area goal of the built outline (at most
2,518,993 um2). The record run of the layout with the frame control repair
(working build at d017ca1, figures in 023afde) ended in **SIGNOFF PASS**
(30 passed) with setup +0.485 ns at slow, hold +0.093 ns at fast, `core_clk`
skew 0.219 ns and 36.204 mW. Its run record is
`runs/2026-12-25-frame-control.rst`, and that of the derivative's design is
`runs/2026-12-24-deep-rings.rst`. The final DEF has sha256 4fd8fbe0..., which
`make deep` checks. The release run has not been made.

What 1.3 changes and how it is shown:

- Function. Rings of 32 slots whose closed-slot counts and ring-full limits
  follow the slot count, the 6144-cycle time-out and `ID` 0x0000_0103, from
  the patch. The patched testbench changes only the streams-ahead case, the
  `outage` case (6144 typed in, judged to the cycle) and the `ID` reads. In
  CI, the 1.2L bench before the frame control repair on the 1.3 RTL fails
  exactly its `errors` and `config` runs (`make deep-locked-bench-diff`), copies with a 6143-cycle
  time-out and with 16-frame rings fail the patched bench (`make
  deep-mutant-copies`), and 1.2L and 1.3 run side by side on random streams
  held within 14 frames and 3000 cycles, every output compared in every
  cycle (`make deep-side-by-side` and its probes).
- SRAM read path. The read-data registers stay at the macro pins, and each
  SRAM's clock comes from a buffer of its own, scheduled ahead of the
  registers by plan: 0.70 ns for the cluster SRAMs, 0.40 ns for the track
  SRAMs and 0.30 ns for the queue banks, held within 0.10 ns at slow. No SRAM
  path has a multicycle or false path. The cluster read paths keep +0.68 ns
  at slow.
- Outline. Die 1999.20 x 1260.00 um (2,518,992 um2), at the specification's
  limit, at 65.85% starting utilization with the frame control repair. The queue banks stand 120 um from the east edge, and the
  straps' offset keeps every row piece under as many `VSS` as `VDD` straps,
  which brings the `VSS` drop to 0.14%, that of `VDD`.

Open:

- Listed in `signoff/pending`: the decision latency outside the
  specification's condition (207 cycles behind the 31 stale frames that a ring
  holds, 6151 for the first frame that the time-out drops) and the starting
  utilization (65.85% against 65% within 0.5), which the repair's 32-slot
  multiplexers raise in an outline at the die limit.
- Global routing has no overflow at the default placer seed; the other seeds
  were not run again with the repair.
- The SRAM offsets are planned at the slow corner.
- Four mutants survive the patched bench, so the mutant check passes with no
  margin (26 of 30). Tests in `tests/survivors` (`make survivors`, in CI) now
  catch three of them on the 1.3 sources: the counter carry stuck at 0 by
  the counter wrap run, `entry_overflow` bit 6 inverted by drops behind long
  frames, and `head_release` without reset by core resets with frames in
  flight (in test mode with the core clock stopped). `entry_overflow` bit 6
  stuck at 0 in the end-token branch is not caught and stays a listed miss:
  by reasoning, not proof, that entry is the head when its end token arrives
  and is read in the next cycle.
- As in 1.x: metal density, the SRAMs' insides and the scan capture cycle
  are not checked.

## Release 1.2L

Release 1.2L is signed off with `signoff/vertex_selector_lowpower.toml`,
which includes the variant's locked limits (those of 1.2C) and the feed
points of 1.2C, keeps ports and pin order against the 1.2C final DEF, and
adds the goal of at most 36.0 mW on the workload at typical. The record run
of the layout with the frame control repair (working build at 9e4d910,
figures in 528a1e1) ended in **SIGNOFF PASS** (30 passed) with 32.737 mW
against 38.686 mW for 1.2C, setup +0.293 ns, hold +0.100 ns at fast and
`core_clk` skew 0.224 ns. Its run record is
`runs/2026-12-25-frame-control.rst`, and that of the variant's design is
`runs/2026-12-24-low-power.rst`. The final DEF has sha256 a336ae03..., which
`make lowpower` checks. The release run has not been made.

Where the power was taken out (figures of the variant's own record, before
the frame control repair):

- 28 clock gates of the project's `vs_clock_gate` on banks that load on a
  condition, found and measured by `scripts/power_breakdown.py` and the
  load-duty probe in `tests/power/`. Each counter's low half is gated by its
  event and its high half by its carry, and the carries stay ungated.
  Registers fall from 13.91 to 11.52 mW.
- A tree with full leaves (997 leaves at a median of 6 sinks, against 1656 at
  3), gates at the centre of their sinks, no skew bound and no wide spacing
  rule. Clock buffers fall from 5.27 to 4.88 mW, hold cells from 828 to 274,
  and skew from 0.500 to 0.199 ns.
- The queue banks' SRAM read enable follows the read. It saves about
  0.03 mW, but sign-off's power analysis, which weighs the SRAM's enable
  pins as independent signals, credits it with 2.3 mW. Without that credit
  1.2L takes 35.6 mW on sign-off's model. With the queue banks' states
  counted together, 1.2C takes 40.2 mW and 1.2L 37.1 mW.

Without the frame control repair, the 1.2 and 1.2L RTL give the same outputs
in every cycle on every testbench run and on random streams (`make
lowpower-side-by-side`), the counters read the same after a wrap (`make
lowpower-counter-wrap`), and the synthesized 1.2L is proven equal to the 1.2
RTL (`make lowpower-rtl-equiv`), all in CI. The global route overflow of 1.2C
at two placer seeds came from two clock nets with the wide spacing rule at the
corner of queue bank 1; 1.2L routes without overflow at the default seed. The larger drop on `VSS` lies in the
north-east corner strip, which one `VSS` strap and two `VDD` straps reach.

Open:

- Listed in `signoff/pending`: the decision latency outside the
  specification's condition and the starting utilization (65.54% against 65%
  within 0.5), which the repair raises by half a point in the outline of 1.2C.
- The power goal is met partly by the SRAM model's credit above (2.3 mW in
  the record before the repair).
- Two mutants that the locked testbench leaves alive (a counter carry stuck
  at 0, one bit of `entry_overflow`) are killed only by the project's own
  side-by-side runs; the mutant score is 86.7% against a bar of 85%.
- Sizing down for power was tried in the closure stage and changed no cell.
- As in 1.x: metal density, the SRAMs' insides and the scan capture cycle
  are not checked.

## Release 1.2C

Release 1.2C is signed off with `signoff/vertex_selector_compact.toml`,
which includes the variant's locked limits (with the die-area goal of the
built outline) and its feed points, and compares ports and pin order with
the 1.2 final DEF. Part 1 (floorplan through global routing, run record
`runs/2026-12-23-compact-part-1.rst`) is closed as of dd6c7d0, part 2
(routing, closure, sign-off, views and release, run record
`runs/2026-12-23-compact-part-2.rst`) as of c5b5468.

The record run (working build at 62aaa0e, figures committed in c506faa)
ended in **SIGNOFF PASS** (30 passed). The release run, `make signoff
SIGNOFF_FLAGS=--release` in a clean clone of c5b5468 with an empty build
folder, ended in **SIGNOFF PASS** for 1.0 (30 passed), 1.1, 1.2 and 1.2C (31
passed each, record 17 of 17 within bars), rebuilt all four layouts to their
records and passed every project check; its lines are in the run record. The final DEF has
sha256 de267139..., which `make compact` checks.

Closed in part 2:

- The merger read path takes 2.682 ns inside the block against the 2.907 ns
  share (3.031 ns at global route in part 1). Each hold repair of the
  variant puts the port's own hold delay at the address pins and the queue
  registers' on their own branches, off the stretch that the port shares
  (`compact/merger_hold.tcl`).
- The variant's stages read the constraints after the wires are estimated
  or extracted; the 1.x stages stay as released, and the 1.0 run record
  names the weakness.
- Every spare input can be reached on Metal1 to Metal3 without moving
  another net's wire, and every tie net is a tree (`make
  compact-check-spares`); the same check flags groups 1 and 8 and the tie
  rings of groups 21, 32 and 51 on the routed 1.1 layout (`make
  compact-probe-spares`).
- All four placer seeds route in detail with 0 violations and within the
  merger share (`make compact-route-seeds`).
- The project's checks on 1.2C: scan shift through all eight chains, reset
  X-propagation, the floorplan check on the routed layout (starting
  utilization 65.00%, lane columns, pin order), bit-slice sites (904 of 904),
  merger path, clock latency, the stricter antenna deck, and the view check,
  which proves the netlist view equal to the 1.2 RTL.

Open:

- Global routing overflows by one track at placer seeds 3 and 4, at the
  north-west corner of queue bank 1; two fixes were tried and dropped (run
  record). Both seeds route in detail with no violation.
- `core_clk` skew is 0.500 ns (1.0: 0.242 ns), because the tree builder
  clusters registers across queue bank 1, whose wires must go round it. No
  limit binds skew, and setup and hold pass.
- As in 1.x: metal density, the SRAMs' insides and the scan capture cycle
  are not checked.

## Release 1.2

Release 1.2 was signed off with `signoff/vertex_selector_metal.toml`, which
includes the same locked limits and feed points as 1.0 and 1.1 and a
`[frozen]` table, generated by `eco/metal_frozen.py`, whose start is the 1.1
final layout. It keeps ports, base layers, pins, pin order and outline, and
lists under `layers` the mask layers that the change leaves alone: Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. The record run (working
build at d22ef10, figures committed in f35448d) ended in **SIGNOFF PASS** (30
passed): no cell added, removed, moved or resized, 40 nets with changed
wires, equiv and rtl against the 1.2 RTL. The project's checks passed on the
1.2 netlist and layout: scan shift through the unchanged chains, the scan
items of the floorplan check, reset X-propagation, bit-slice sites, merger
path, the frozen table against both layouts, and the view check, which proves
the netlist view equal to the 1.2 RTL and finds the abstract's pins,
obstructions and antenna figures unchanged from 1.1. The stricter antenna
deck found 0 markers on the 1.1 and 1.2 GDS, and the lane latency checker 9
cycles on the 1.1 and 1.2 sources. The release run, `make signoff
SIGNOFF_FLAGS=--release` in a clean clone of 2289fe5, ended in **SIGNOFF
PASS** for 1.0 (30 passed), 1.1 (31 passed) and 1.2 (31 passed, record 17 of
17 within bars), rebuilt all three layouts exactly (DEF sha256 5a615b59...,
0d968513... and 4d72f9e3...), and every project check passed; its lines are
in `runs/2026-12-23-release-1-2.rst`.

The change costs seven masks: Metal1 to Metal4 and Via1 to Via3. Holding
Via3 and Metal4 as well was tried three ways and failed in the router (the
run record and `tools/` say how), so the router's short Metal4 hops on 12
nets stand. Every margin of 1.1 is unchanged to 1 ps: setup +0.365 ns, hold
at fast +0.042 ns, merger path 2.832 of 2.907 ns, bit-slice sites 904 of 904,
skew 0.416 ns, IR drop 0.12%. The new paths have +0.303 ns of hold at fast.

Open, and written down in the run record and the documents:

- Seven masks change, not five (above).
- The router shifted five neighbouring nets, two of them `core_clk`
  branches, and routed the tie nets of three distant spare groups again
  without a cause that the run shows.
- Bits 7:4 and 15:9 of `ID` have no gate for a later metal fix.
- The model has no register map, so only the testbench covers `ID`.
- Over all modules 2 mutants survive and in control logic 3 (bars pass), as
  in 1.1.

## Release 1.1

Release 1.1 was signed off with `signoff/vertex_selector_eco.toml`, which
includes the same locked limits as 1.0 and a `[frozen]` table with the 1.0
layout as its start. Its record run (working build at 6294f16, figures
committed in b99c41b) ended in **SIGNOFF PASS** (30 passed) and the
project's own checks passed on the changed netlist and layout: the scan shift
through all eight chains, the scan items of the floorplan check, the reset
X-propagation check, the bit-slice sites, the merger path and the view check,
which proves the netlist view equal to the patched RTL and finds the
abstract's pins and obstructions unchanged from 1.0. The release run, `make
signoff SIGNOFF_FLAGS=--release` in a clean clone of b398605, ended in
**SIGNOFF PASS** for 1.0 (30 passed) and for 1.1 (31 passed, record within
its bars) and rebuilt both layouts exactly; its lines are in
`runs/2026-12-23-release-1-1.rst`. The 1.0 configuration still passes
on the 1.0 layout, which the flow rebuilds exactly (DEF sha256 5a615b59...).

The change adds 463 cells (57 flops, one clock gate, 6 clock buffers and the
change's logic), removes 242 cells of the 1.0 HRDATA read multiplexer and
neutral list write logic, which the frozen table lists with their reason, and
adds the spare groups. No 1.0 cell moved or changed size.

The 1.1 testbench's `tb/README.rst`, as the patch leaves it, lists the
surviving mutants and what was tried for each. The smoke run gave 70
candidates in Verilator and 73 in the team's simulator because several
random draws were arguments of one call, whose order of evaluation
SystemVerilog leaves open and the two simulators take in opposite orders. The
cause was in the testbench, not in the RTL, so 1.0 has no design fault from
it. The 1.1 testbench makes every draw a statement of its own, and both
simulators now give the same figures.

Open, and written down in the run record and the documents:

- The clock skew rose from 0.242 to 0.416 ns, and hold at fast from +0.094 to
  +0.042 ns. The 42 new flops behind 1.0 clock gates hang on buffers one level
  above the gates' leaves and arrive up to 0.32 ns after the latest 1.0 flop.
  Copies of the gates gave 0.240 ns, but the equivalence checker could not
  relate the copies to the RTL. The `clocks` check passes.
- Over all modules 2 mutants survive and in control logic 3 (bars pass).
- The structure check takes the spare cells without an allowance, and it
  fails an `[[allow]]` entry for them ("names that match no finding"), so the
  configuration lists none.
- 85% of the logic cells, not all, have a spare group within 100 um, and the
  east end of the merger channel is 850 um from the group at its west end.
- The stricter antenna deck and the lane latency checker were not run on
  1.1 then; release 1.2 ran both on 1.1 (0 markers, 9 cycles). The placer
  seeds were not tried again.

## Release 1.0

Signed off: commit 7699881 by the release run of the record
`runs/2026-12-23-release-1-0.rst`, with `runs/signoff.csv` recorded at
b004b66 from the same layout. In a release run the sign-off command leaves out
the kit's extra DRC rules, as it does for every release of over 10,000 cells;
the record runs of both releases ran them and passed.

Closed for this release: the IR drop is judged by the sign-off command at the
chip's strap crossings; `scan_en` is timed in the `shift` mode; the abstract
carries antenna figures on every pin, and the stricter antenna deck found
nothing on the final GDS; global routing has no overflow at four placer
seeds; the clock tree is built on wire estimates taken from the extraction;
the lane latency is measured in the bench; timing views exist for both modes,
and every view is checked against the integration notes, the sign-off run and
the RTL.

Not checked in either release: metal density (the block has no fill), the
inside of the SRAMs (black boxes for DRC and LVS), and the scan capture cycle
in simulation (only shift is simulated, capture is timed). Nothing is open in
the sign-off command. `signoff/pending` lists the project's own misses: the
decision latency outside the specification's condition (every release), and
for the releases with the frame control repair the starting utilization,
and for 1.4 one track of global routing overflow, one SRAM clock offset, the
register skew and the view check's undecided netlist proof.

Found later and open for every 1.x release (1.0 to 1.2L): the locked
testbench takes the stream-loss time-out from the RTL package and accepts a
first drop up to 64 cycles after it, so a wrong time-out passes it. A 1.3
copy with the time-out at 6143 cycles passed it. The 1.3 bench compares with
the specification's 6144 cycles.

## Using the repository

You need this machine kind's installed tools: the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Yosys,
Verilator, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off
command `signoff`, which judges the design and is required. `tools/` holds
everything that is specific to the team's tools, with their versions and which
tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: model tests, the feed-point check, the sign-off command's lock, design, bench, coverage and mutant checks, the lane latency, the flow through placement with equivalence and the floorplan check, the scan and reset checks, the early sign-off of the placed design, the model tests and source checks of the patched 1.1 and 1.2 sources, and the compact variant through global routing (`make compact-ci`), the 1.2L sources' checks, the side-by-side and counter wrap runs against 1.2 (without the frame control repair) with their probes, the RTL equivalence and the `frames` run failing on the RTL without the repair (`make lowpower-ci`), the 1.3 sources' checks, its feed points, the locked-bench difference check, the mutant copies and the side-by-side run against 1.2L with its probes (`make deep-ci`), the 1.4 sources' checks, its feed points and the script-copy probe (`make fast-source-ci`), the 1.4 locked-bench difference check, mutant copies and side-by-side run against 1.2L at 7.128 ns with its probes (`make fast-ci`), and the tests of the mutants that survive the 1.3 and 1.4 benches (`make survivors-ci`) |
| `make ci-flow` | Synthesis, floorplan, placement, equivalence and the floorplan check |
| `make layout` | Clock tree, global and detailed routing, ECO, GDS, picture, hand-off views, bit-slice check, clock latency and the merger path |
| `make signoff` | Everything from a clean checkout to GDS, the project's own checks, the whole sign-off run, the worst paths by class and the view check, for 1.0, then for 1.1 (`make eco`), 1.2 (`make metal`), 1.2C (`make compact`), 1.2L (`make lowpower`), and then 1.3 (`make deep`) and 1.4 (`make fast`) side by side |
| `make eco` | The 1.1 change: patched sources, synthesis, netlist difference, layout change, GDS, picture, sign-off, view check and the project's checks on 1.1 |
| `make metal` | The 1.2 change: sources with both patches, synthesis, the check of the 1.1 start, connections and wire cuts, routing, GDS, picture, sign-off, view check, the project's checks on 1.2 and the frozen table's check |
| `make eco-antenna-strict`, `make metal-antenna-strict`, `make eco-lane-latency`, `make metal-lane-latency` | The stricter antenna deck and the lane latency checker on 1.1 and 1.2 |
| `make eco-sources`, `make eco-signoff-checks` | The patched copy of the sources, and its lock, design, bench, coverage and mutant checks (in CI) |
| `make route-margin` | Global routing from placer seeds 1 to 4, each in `build/seeds/` |
| `make compact-ci` | The compact variant 1.2C through global routing, as CI runs it: the checked 1.2 layout, synthesis of the 1.2 sources, floorplan, placement, spares, clock tree, global route, equivalence, feed points, floorplan check and probes, placed timing and the early sign-off |
| `make compact-groute`, `make compact-spares`, `make compact-equiv`, `make compact-check-floorplan`, `make compact-probe-checks`, `make compact-placed-timing`, `make compact-early` | The variant's stages and checks one by one, in `build/compact` |
| `make compact-route-margin` | The variant's global routing from placer seeds 1 to 4, each in `build/compact/seeds/` |
| `make compact-pictures` | The variant's floorplan and placement pictures and its congestion map |
| `make compact-feed-points`, `make check-compact-feed-points` | The variant's feed points, written from its settings, and their check |
| `make compact` | The compact variant 1.2C: the layout and its check against the record, GDS, picture, views, sign-off, view check and the project's checks on 1.2C |
| `make compact-route-seeds` | The variant's detailed routing and closure from placer seeds 1 to 4, with the router's violations after each iteration |
| `make compact-checks`, `make compact-check-spares`, `make compact-probe-spares`, `make compact-merger-stages` | The project's checks on the routed variant, the spare access and tie check and its probe on 1.1, and the merger path at every stage |
| `make compact-pin-table`, `make compact-spare-table`, `make compact-corner-picture` | The generated pin and spare documents of 1.2C and the close picture of the queue corner |
| `make lowpower` | The low-power variant 1.2L: the layout and its check against the record, GDS, picture, views, sign-off, view check, the power breakdown beside 1.2C and the project's checks on 1.2L |
| `make lowpower-ci`, `make lowpower-side-by-side`, `make lowpower-counter-wrap`, `make lowpower-rtl-equiv` | What CI runs of 1.2L, and each of its runs against 1.2, on the 1.2L sources without the frame control repair. The `-probe` targets of the side-by-side and counter wrap runs must fail on a broken copy and run in CI; `make lowpower-rtl-equiv-probe` was run by hand |
| `make frames-before-repair`, `make frames-latency` | The 1.2L bench's `frames` run on the RTL without the frame control repair, which must fail in every part (in CI), and the decision latency of 1.2L, 1.3 and 1.4 outside the specification's condition from the latency harness, whose frames closing together have the track stream late |
| `make lowpower-eco`, `make lowpower-route-margin`, `make lowpower-checks`, `make lowpower-power` | The variant's stages to closure, its global routing from placer seeds 1 to 4, the project's checks, and the power by unit, kind, tree level and gate of 1.2C and 1.2L |
| `make deep` | The deep-ring derivative 1.3: the layout and its check against the record, GDS, picture, views, sign-off, view check, the power breakdown beside 1.2L and the project's checks on 1.3 |
| `make deep-ci`, `make deep-locked-bench-diff`, `make deep-mutant-copies`, `make deep-side-by-side`, `make deep-side-by-side-probe` | What CI runs of 1.3, and each of its checks against 1.2L |
| `make deep-eco`, `make deep-route-margin`, `make deep-checks`, `make deep-sram-offsets`, `make deep-power`, `make deep-feed-points`, `make deep-pin-table`, `make deep-spare-table` | The derivative's stages to closure, its global routing from placer seeds 1 to 4, the project's checks, the SRAM clock offsets against the plan, the power beside 1.2L, and its generated feed points, pin and spare documents |
| `make fast` | The fast grade 1.4: the layout and its check against the record, GDS, picture, views, sign-off, view check, the power breakdown beside 1.2L and the project's checks on 1.4 |
| `make fast-ci`, `make fast-source-ci`, `make fast-locked-bench-diff`, `make fast-mutant-copies`, `make fast-side-by-side`, `make fast-side-by-side-probe` | What CI runs of 1.4, and each of its checks against 1.2L |
| `make fast-trial`, `make fast-eco`, `make fast-route-margin`, `make fast-checks`, `make fast-sram-offsets`, `make fast-power`, `make fast-spare-table` | The grade's placed timing by unit, class and lane stage with the SRAM offsets as latencies, its stages to closure, its global routing from placer seeds 1 to 4, the project's checks, the SRAM clock offsets against the plan, the power beside 1.2L, and its generated spare document |
| `make survivors-ci`, `make survivors`, `make survivors-fast` | The tests of the mutants that survive the 1.3 and 1.4 benches, on the real RTL and on copies with each mutant, with the listed misses checked to stay misses |
| `make metal-final` | The 1.1 and 1.2 layouts, and the check of the 1.2 final DEF against its record |
| `make antenna-strict` | The kit's antenna deck in a stricter copy, on the final GDS |
| `make feed-points` | The feed points of the IR analysis, written from the floorplan settings |
| `make check-scan`, `make check-xprop`, `make check-bitslice`, `make check-views` | Scan shift through every chain, four-state reset check, bit-slice placement, hand-off views |

Build results go to `build/`, which may be a link to a cache folder. A stage
is redone when the content of its inputs changes. The hand-off views (GDS,
LEF, Liberty for each mode and corner, netlist, SPEF, SDC) are listed in the
integration notes.

## Contents

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, integration notes and design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench and the lane latency checker |
| `model/` | Frame-level reference model and the case writer |
| `tests/` | Model tests, generated cases, scan and reset checks, simulation models, the 1.2 and 1.2L side-by-side runs, the load-duty probes, the 1.3 and 1.4 checks against 1.2L, the tests of the mutant survivors, and the frame control check and latency harness |
| `constraints/` | SDC for the `func` and `shift` modes, of 1.x and of the fast grade |
| `flow/`, `scripts/` | Layout flow, the project's layout checks and reports |
| `eco/` | The 1.1 change (the patch, the netlist difference, the layout script, the spare groups) and the 1.2 change (the patch, the connections, the wire cuts, the routing script, the frozen-table generator), with their make rules |
| `compact/` | The compact variant 1.2C: settings, stage scripts, pins in the 1.2 order, lane columns, the density strip round queue bank 1, spares, the merger hold step, the spare keep-outs of the route stage, placed timing, pictures and the congestion map, and its make rules |
| `lowpower/` | The low-power variant 1.2L: the RTL patch, the frame control repair (RTL, testbench and document patch), settings, the tree, global route, spare and closure stages, the port buffers, and its make rules |
| `deep/` | The deep-ring derivative 1.3: the RTL, testbench and document patch, settings, stage scripts, the SRAM clock schedule, the strap balance check, the copies of 1.x scripts with its settings, and its make rules |
| `fast/` | The fast grade 1.4: the RTL, testbench and document patch, settings, stage scripts, the SRAM latencies of the placement, the rows' orientation, the SRAM clock pass of the closure, the trial timing, the copies of 1.x scripts with its settings, and its make rules |
| `signoff/` | Sign-off configurations of 1.0, 1.1, 1.2, 1.2C, 1.2L, 1.3 and 1.4, locked limits, the generated feed points and frozen tables |
| `runs/` | Run table, run records and the recorded sign-off figures |
| `tools/` | Tool include, synthesis script, hooks and tool notes |
