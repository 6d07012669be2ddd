# Vertex selector

The vertex selector is the neutral-pion vertex selector of a fixed-target kaon
experiment's level-1 trigger ASIC, hardened as one flat macro in IHP SG13G2 at
120.237 MHz. It takes calorimeter clusters and spectrometer tracks, removes the
clusters that a track explains, pairs the remaining photons, solves each pair
for a vertex on the beam axis, and queues the passing pairs and one decision
word a frame for the level-1 decision merger. It has about 31,000 standard
cells, one solver lane and six single-port SRAMs, with an AHB-Lite port for
windows, constants and counters.

![Routed layout](runs/release_1_0.png)

Release 1.0 is commit 7699881, tagged `v1.0`. `make signoff
SIGNOFF_FLAGS=--release` in a clean clone of it ended in **SIGNOFF PASS**
(30 passed) with the release bars, after a record run at commit b004b66, and
the project's own checks passed (see `runs/2026-12-23-release-1-0.rst`). The
RTL is frozen at commit 3e55854.

## Targets and results

The run column names the run record in `runs/` and the commit that the figure
was measured at. "Release 1.0" is the record `2026-12-23-release-1-0`: its
record run at b004b66, whose layout the release run at 7699881 (`v1.0`)
rebuilt exactly, with every recorded figure within its bar.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow, 1.08 V, 125 C, 5% OCV | 8.317 ns, slack >= 0 | +0.369 ns | release 1.0, b004b66 |
| Hold, all corners | slack >= 0 | +0.094 ns (fast) | release 1.0, b004b66 |
| Merger read to queue address pins, inside the block | <= 2.9 ns | 2.830 ns at slow by the project check, setup slack +0.369 ns | release 1.0, b004b66 |
| Candidate and decision outputs, setup at slow | slack >= 0 with 5.41 ns outside | +1.302 ns (`merger_candidate[14]`) | release 1.0, b004b66 |
| Scan shift and capture at 25 MHz, `scan_en` timed | slack >= 0 | +2.950 ns setup, +0.094 ns hold | release 1.0, b004b66 |
| Pair rate, one lane, full frames back to back | >= 1000 per 1000 cycles | 1000 | release 1.0, b004b66 |
| Decision latency at 192- and 120-cycle spacing | <= 200 cycles | 175 | release 1.0, b004b66 |
| Pair issue to candidate write | <= 20 cycles | 9 in the lane, measured over 3304 and 5400 candidates | lane-latency, ef7d041 |
| Standard cells, no buffers or ties | about 31,000 | 31,100 | release 1.0, b004b66 |
| Die area at the frozen outline | <= 2,521,412 um2 | 2,521,411 um2 (2001.12 x 1260.00 um) | release 1.0, b004b66 |
| Starting utilization, flops at scan-cell area | 53% | 53.1% at the floorplan, 52.3% by the floorplan check (see below) | release 1.0, b004b66 |
| Global routing overflow at four placer seeds | none | 0, 0, 0, 0 tracks | route-margin, c4f4c4e |
| Bit-sliced lane registers after routing and ECO | within 5 um of site | 904 of 904 | release 1.0, b004b66 |
| Static IR drop per rail, typical, at 312 and 324 feed points | <= 3% | 0.12% | release 1.0, b004b66 |
| Clock skew, `core_clk` at slow | none set (tree built for 0.15 ns) | 0.242 ns | release 1.0, b004b66 |
| Antennas, stricter copy of the kit's deck | no marker | 0 markers | release 1.0, b004b66 |
| Signals on Metal1 to Metal5, supply pins on TopMetal1 | as stated | as stated | release 1.0, b004b66 |
| DRC and LVS, IHP decks | clean | clean (SRAMs as black boxes) | release 1.0, b004b66 |
| Power, sustained-frame workload at typical (the plan's estimate, not a limit) | 30 to 60 mW estimated | 38.8 mW | release 1.0, b004b66 |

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

## Release 1.0

Signed off: commit 7699881, tagged `v1.0`, by the release run above, with
`runs/signoff.csv` recorded at b004b66 from the same layout. In the release
run the sign-off command leaves out the kit's extra DRC rules, as it does for
every release of over 10,000 cells; the record run ran them and passed.

Closed for this release: the IR drop is judged by the sign-off command at the
chip's strap crossings, and the project's own IR script is retired; `scan_en`
is timed in the `shift` mode; the abstract carries antenna figures on every
pin, and the stricter antenna deck found nothing on the final GDS; global
routing has no overflow at four placer seeds; the clock tree is built on wire
estimates taken from the extraction, which took the skew from 0.406 to
0.242 ns and the merger read path from 3.09 to 2.83 ns; the lane latency is
measured in the bench; timing views exist for both modes, and every view is
checked against the integration notes, the sign-off run and the RTL.

Open: nothing is open in the sign-off command, so `signoff/pending` does not
exist. Known limits, written down in the run records and documents:

- Four mutants of the draw survive (lost resets of flops that a legal reset
  always clears, an early reset release, a clock gate on the inverted clock,
  and a decision flag that no port sequence reaches). The mutant bars pass,
  with one mutant to spare over all modules. `tb/README.rst` lists them.
- The merger read path has 0.077 ns left of its 2.9 ns share at slow, and
  the view check's worst input differs from sign-off by 50 ps, its tolerance.
- The clock skew of 0.242 ns stands; the latest registers are those of the
  queue and decision unit in the merger channel.

Not checked: metal density (the block has no fill), the inside of the SRAMs
(black boxes for DRC and LVS), the scan capture cycle in simulation (only
shift is simulated, capture is timed), and detailed routing at the three other
placer seeds.

## Using the repository

You need this machine kind's installed tools: the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Yosys,
Verilator, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off
command `signoff`, which judges the design and is required. `tools/` holds
everything that is specific to the team's tools, with their versions and which
tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: model tests, the feed-point check, the sign-off command's lock, design, bench, coverage and mutant checks, the lane latency, the flow through placement with equivalence and the floorplan check, the scan and reset checks, and the early sign-off of the placed design |
| `make ci-flow` | Synthesis, floorplan, placement, equivalence and the floorplan check |
| `make layout` | Clock tree, global and detailed routing, ECO, GDS, picture, hand-off views, bit-slice check, clock latency and the merger path |
| `make signoff` | Everything from a clean checkout to GDS, the project's own checks, the whole sign-off run, the worst paths by class and the view check |
| `make route-margin` | Global routing from placer seeds 1 to 4, each in `build/seeds/` |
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
| `tests/` | Model tests, generated cases, scan and reset checks, simulation models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | Layout flow, the project's layout checks and reports |
| `signoff/` | Sign-off configuration, locked limits and the generated feed points |
| `runs/` | Run table, run records and the recorded sign-off figures |
| `tools/` | Tool include, synthesis script, hooks and tool notes |
