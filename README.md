# Vertex selector

The vertex selector is the neutral-pion vertex selector of a fixed-target kaon
experiment's level-1 trigger ASIC, hardened as one flat macro in IHP SG13G2 at
120.237 MHz. It takes calorimeter clusters and spectrometer tracks, removes the
clusters that a track explains, pairs the remaining photons, solves each pair
for a vertex on the beam axis, and queues the passing pairs and one decision
word a frame for the level-1 decision merger. It has about 31,000 standard
cells, one solver lane and six single-port SRAMs, with an AHB-Lite port for
windows, constants and counters.

![Routed layout](runs/release.png)

The release run, `make signoff` in a clean clone of commit cddcbc2, ended in
**SIGNOFF PASS**, and the project's own checks passed (see
`runs/2026-12-23-release.rst`). The RTL is frozen at commit 3e55854.

## Targets and results

All figures are from the release run at commit cddcbc2 unless the table says
otherwise.

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup at slow, 1.08 V, 125 C, 5% OCV | 8.317 ns, slack >= 0 | +0.203 ns |
| Hold at slow and fast | slack >= 0 | +0.087 ns (fast) |
| Scan shift at 25 MHz, setup and hold | slack >= 0 | +2.988 ns, +0.087 ns |
| Pair rate, one lane, full frames back to back | >= 1000 per 1000 cycles | 1000 |
| Decision latency at 192- and 120-cycle spacing | <= 200 cycles | 175 |
| Pair issue to candidate write | <= 20 cycles | 11 by construction (9 lane stages), not measured at the ports |
| Standard cells, no buffers or ties | about 31,000 | 31,100 |
| Starting utilization, flops at scan-cell area | 53% | 52.3% (core 1980.96 x 1236.06 um) |
| Bit-sliced lane registers after routing and ECO | within 5 um of site | 904 of 904 |
| Static IR drop per rail, typical, strap-crossing feeds | <= 3% | 0.53% VDD, 0.60% VSS |
| Signals on Metal1 to Metal5, supply pins on TopMetal1 | as stated | as stated |
| DRC and LVS, IHP decks | clean | clean (SRAMs as black boxes) |
| Power, sustained-frame workload | 30 to 60 mW estimated | 38.7 mW |

The block is one level, so no flat timing across a hierarchy is needed.

## Status

Closed: every check of the sign-off command at the release run, and the
project's own checks (scan shift through all eight chains, four-state reset
check on RTL and netlist, bit-slice placement, floorplan and scan targets,
IR drop at the assumed feed points). `signoff/pending` is not needed, because
nothing is open.

Known limits, written down in the run records and documents:

- Four mutants of the draw survive (lost resets of flops that a legal reset
  always clears, an early reset release, a clock gate on the inverted clock,
  and a decision flag that no port sequence reaches). The mutant bars pass,
  with one mutant to spare over all modules. `tb/README.rst` lists them.
- The sign-off command reads IR drop with the grid fed over all TopMetal1
  pins (0.07%). The specification's limit is held by the project's own
  script, which feeds the grid where the chip's TopMetal2 straps are assumed
  to cross, 100 um apart for each net (see *Vertex selector integration
  notes*, Power).
- Metal density, the inside of the SRAMs and the stricter antenna deck were
  not checked. Only the scan shift is simulated, not capture.
- The timing views describe the `func` mode.

## Using the repository

You need this machine kind's installed tools: the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Yosys,
Verilator, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off
command `signoff`, which judges the design and is required. `tools/` holds
everything that is specific to the team's tools, with their versions and which
tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: model tests, the sign-off command's lock, design, bench, coverage and mutant checks, the flow through placement with equivalence and the floorplan check, the scan and reset checks, and the early sign-off of the placed design |
| `make ci-flow` | Synthesis, floorplan, placement, equivalence and the floorplan check |
| `make layout` | Clock tree, routing, ECO, GDS, picture, hand-off views, bit-slice and IR checks |
| `make signoff` | Everything from a clean checkout to GDS, the project's own checks and the whole sign-off run |
| `make check-scan`, `make check-xprop`, `make check-bitslice` | Scan shift through every chain, four-state reset check, bit-slice placement |

Build results go to `build/`, which may be a link to a cache folder. A stage
is redone when the content of its inputs changes. The hand-off views (GDS,
LEF, Liberty for each corner, netlist, SPEF, SDC) are listed in the
integration notes.

## Contents

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, integration notes and design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Frame-level reference model and the case writer |
| `tests/` | Model tests, generated cases, scan and reset checks, simulation models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | Layout flow and the project's layout checks |
| `signoff/` | Sign-off configuration and locked limits |
| `runs/` | Run table, run records and the recorded sign-off figures |
| `tools/` | Tool include, synthesis script, hooks and tool notes |
