# Reference window fetch unit

`window_fetch` supplies reference pixels to the interpolator of an H.264 and
MPEG-2 decoder for one 1080p30 stream. It takes 64-bit partition commands,
keeps a sliding window of each reference list's picture in six SRAM banks,
loads the window ahead of use in 32-byte DRAM bursts over a 64-bit AXI4 read
master, and streams each partition's reference rectangle with tags in
command order. It is one flat block in IHP SG13G2 with nine SRAMs, a
115 MHz core clock and a 133 MHz fabric clock, on a die of 2,640 um by
1,760 um.

![Routed layout of the base, release 1.2 (run 21)](runs/layout.png)

![Placement of the base with the spare islands marked: grant islands yellow, read-engine islands orange, the others red (release 1.2)](runs/spares.png)

The block ships in two revisions with the same pins, pin order, outline,
macros, clock tree and base layers. The base is the design without the
change, and it carries 1,655 spare cells in 119 islands, four of them with
spare flip-flops on the fabric clock. The ECO revision adds the
requirements' one functional change as a metal-only edit of the base's
routed database on 72 of those spares (`eco/`, `flow/eco_functional.tcl`):
when the loader lags lookahead demand by two or more columns it takes the
bank ports one cycle in four. It changes only the pacing of the pixel bus,
and both revisions ship from one set of base masks.

Release 1.2 is commit 72eba5f. It takes the workload power from 58.3 to
47.9 mW on the base and from 59.6 to 49.2 mW on the ECO revision
(specification, section 8): the clock tree is sized by load, the spare
flip-flops sit behind shut clock gates, cells with slack are sized down,
56 register groups that rarely load and the pixel output register are
clocked through gates, and the entries of the loaders' write buffers see
their shared beat bus only in the cycle they load. The function, the pins
and the outline are those of release 1.1, and the workload trace is equal
cycle for cycle. It is judged by one `make signoff` of both revisions from
a fresh clone (run 21, `runs/21_release.rst`). The goal is judged on the
sign-off's figure, whose power engine takes the window banks' enables as
independent and counts each scan flip-flop's D toggle twice; counted by
state from the same activity, the base comes to 48.50 mW and the ECO
revision to 49.89 mW, 0.11 mW under the goal (run 21's record, section 5). It is not signed off: the
mutant check catches 24 of 30 on the base and 25 on the ECO revision
against 26, listed in `signoff/pending`. No output of the design differs
under any of the six survivors in any cycle of the bench's runs (a probe
outside the repository on run 19's mutant netlist), so no test of the
bench can catch them. `signoff run --release` was not run,
since its bars allow nothing open. An earlier candidate, 03c2126 (run 19),
left the ECO revision at 50.7 mW and the advance controllers' gate enables
under their 1.0 ns reserve. Both are met now. The commits after 72eba5f
add records, documents and the power report's count by state
(`scripts/power_analysis.py`); the design, the flow and the checks are
those of 72eba5f.

Release 1.1 is commit c14a890 (run 14, `runs/14_release.rst`) and release
1.0 is commit 6f57fcf (run 10b, `runs/10_release.rst`), whose ECO revision
added 61 new cells and so needed base masks of its own. Either is rebuilt
from a fresh clone with

    git clone <repository> window_fetch-1.1
    cd window_fetch-1.1
    git checkout c14a890        # or 6f57fcf for release 1.0
    make signoff

with `HOME` set, which takes about two hours on eight threads and writes
the views of both revisions as this release does.

## Targets and results

Neither revision is signed off. In run 21 every check passed but the mutant
check, which catches 24 of 30 mutants on the base and 25 on the ECO
revision against the 26 required, and every check of the project's own
passed. `signoff/pending` gives the reasons. The table gives each target
against the measured result of both revisions, with the run that gave it
(`runs/runs.rst`). Run 21 is `make signoff` on a fresh clone of 72eba5f,
and run 14 that of release 1.1.

| Target | Limit | Base | ECO revision | Run |
|---|---|---|---|---|
| Power, workload at 115 MHz | at most 50 mW | 47.87 mW (58.32 in release 1.1) | 49.23 mW (59.63) | 21 (14) |
| Power by kind: macros, flip-flops, clock network, combinational, leakage | reported | 26.28, 8.96, 7.14, 5.49, 0.02 mW (26.35, 15.99, 10.14, 5.84, 0.02) | 27.02, 9.26, 7.23, 5.71, 0.02 mW (27.09, 16.29, 10.18, 6.07, 0.02) | 21 (14) |
| Throughput, workload | at most 400 cycles a macroblock | 368.0 | 357.4 | 21 (bench `workload`) |
| Throughput, B rows alone | reported | 407.4 | 397.7 | 21 |
| Throughput, 4x4 stretch | reported | 430.1 | 430.5 | 21 |
| Throughput, high motion | ECO below the base | 420.3 | 407.8 | 21 (bench `high_motion`) |
| Window-hit latency | at most 12 cycles | 11 | 11 | 21 (bench `latency`) |
| Workload trace | base equal to that of 03526b6, cycle for cycle; ECO equal in order, tag and data | 32,832 equal | 32,832 equal, 32,808 moved | 21 (`make trace_compare`, `make eco_trace`) |
| Setup slack, every mode and corner | at least 0 | 0.123 ns | 0.152 ns | 21 |
| Hold slack, every mode and corner | at least 0 | 0.094 ns | 0.093 ns | 21 |
| Clock insertion and skew, core_clk slow | 2.7 ns, 0.6 ns | 2.389 ns, 0.425 ns | 2.388 ns, 0.423 ns | 21 (`make clock_check`, `make eco_clock_check`) |
| Clock insertion and skew, fabric_clk slow | 2.7 ns, 0.6 ns | 1.571 ns, 0.093 ns | 1.571 ns, 0.093 ns | same |
| Static IR drop per rail | at most 2% | 0.082% | 0.084% | 21 |
| Die area | 2,640 um by 1,760 um | 4,646,400 um2 | 4,646,400 um2 | 21 (goal `die_area_um2`) |
| DRC, LVS, antennas, router markers | none | none | none | 21 |
| Clock-domain crossings | each listed, with its structure | 7 of 7 | 7 of 7 | 21 |
| Reset domains | every asynchronous reset from its own domain | pass | pass | 21 (`make reset_domains`) |
| Crossing resets under synchronizer jitter | RTL passes, a copy without the pointer hold fails | 12 of 12 pass | 16 of 16 pass | CI on 72eba5f (`make crossing_jitter`, `make eco_crossing_jitter`) |
| Clock gate enables | all timed; the advance controllers' keep 1.0 ns | 401 timed, worst 0.771 ns; advance controllers 1.753 ns | -- (the ECO stage reports its taps' enables at 1.533 ns) | 21 (`make warning_timing`) |
| Coverage, lines and branches | at least 90% | 100% and 97.8% | 100% and 97.8% | 21 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 24 of 30, 19 of 20, open | 25 of 30, 19 of 20, open | 21 |
| Spare cells | twice the ECO's gates of each type in each grant region | 1,655 in 119 islands, 15 shut spare clock gates | 72 used, 2 gates opened | 21 (`make check_floorplan` on its clone, ECO report) |
| Placed utilization | 52.7% within 1.5 points | 53.0% (52.5% without spares) | same cells | 21 (`make check_floorplan` on its clone) |
| ECO cells added, removed, moved, resized | 0 | -- | 0 | 21 (frozen check, goal `eco_cells_changed`) |
| ECO base layers, placement, clock tree, pins, TopMetal1 and TopMetal2 | as the base's | -- | unchanged | 21 (frozen check) |
| ECO proof | routed netlist equal to the patched RTL | -- | equal | 21 (`make eco_equivalence`) |
| Cells synthesized and placed | plan 31,000 placed, ceiling 62,000 | 41,696 and 60,051 | the base's cells | 21 |
| Scan shift through all eight chains | every flip-flop passes the pattern | 12,597 | 12,597 | 21 (`make scan_shift`, `make eco_scan_shift`) |
| Control outputs known after reset | none unknown | none unknown | none unknown | 21 (`make reset_x`, `make eco_reset_x`) |
| Hand-off views | written and read back, pin orders equal | written and read back, 497 pins equal | written and read back, 497 pins equal | 21 (`make handoff`) |
| Bench runs, seconds in all | 40 s aimed at (a note) | 22.2 | 35.5 | 21 (`rtl_simulation_s`) |

The requirements estimate about 31,000 cells as placed. With `REF_SLOTS` at
8, the smallest value allowed, the block has 41,696 cells as synthesized
and 60,051 as placed with its spares and clock gates (run 21); `runs/01_first_synthesis.rst` gives the count
by unit and the reasons. The outline was derived from the measured area at
RTL freeze (3fdb560).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, AXI slave model and reference model |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | floorplan, grid, pin, scan, clock-tree and routing scripts |
| `tools/` | the tool layer: synthesis script, make include, tool notes |
| `scripts/` | checks and reports of the project's own |
| `model/` | Murphi models of the window protocol |
| `signoff/` | sign-off configuration, feed points, open items and the specification's locked limits |
| `doc/` | specification, interface, review, models and integration notes |
| `runs/` | run table, run records, layout picture, recorded sign-off figures |
| `tests/cases/` | bad inputs of the checks and the golden trace |

## Use

The sign-off command `signoff` is required, besides OpenROAD-flow-scripts,
the IHP SG13G2 kit and the tools listed in `tools/README.rst`. The test
command is

    make ci

It runs, with a count of passed and failed steps, the sign-off command's
lock, design, bench, coverage and mutant checks, the comparison of the
workload's pixel trace, cycle for cycle, with that of 03526b6 (the first RTL
that passed the testbench), the reset-domain check of the RTL and its bad
input, the testbench's clock and reset rules against their bad inputs
(`reset_rules_cases`), the reset runs with synchronizer jitter on the RTL and
on a copy without the pointer hold (`crossing_jitter`), the proofs behind the
surviving mutants (`mutant_proofs`) and behind the answers to the synthesis
warnings (`warning_proofs`), the ECO revision's bench with its bad
copies, the same bench by the sign-off command, the pixel traces of both
revisions and the ECO revision's reset runs with synchronizer jitter
(`eco_bench`, `eco_trace`, `eco_crossing_jitter`), synthesis and the
layout flow through global placement, the floorplan and constraint checks and
their bad inputs, equivalence of the placed netlist with the RTL, and the
sign-off command's early checks. `.ci/run` installs what it needs and calls
it.

`make signoff` rebuilds both revisions from a clean tree to GDS, the ECO
revision as a metal-only change on the base's routed database and its spare
cells (`eco_rev`), and runs the whole
sign-off of each (`signoff/window_fetch.toml` and
`signoff/window_fetch_eco.toml`), the clock check (`clock_check`), the scan
shift through all eight chains (`scan_shift`), the four-state check of the
control outputs through reset (`reset_x`) and their bad inputs
(`own_cases`) on both, the ECO's proof against the patched RTL
(`eco_equivalence`), its bench and traces (`eco_bench`, `eco_trace`), the
trace comparison, the reset-domain check (`reset_domains`), the timing of
the clock-gate enables and reset pulses (`warning_timing`) and the hand-off
views (`handoff`). It needs `HOME` set: with `HOME` unset the LVS check's
extraction stops at start-up (run 08). The flow runs `synth`, `floorplan`, `place`, `cts`, `route`,
`eco` (setup and hold repair on the routed database with extracted wires)
and `finish`, each from a saved database. `make handoff` writes the GDS,
DEF, netlists, abstract LEF, timing models, parasitics, constraints, pin,
scan and spare lists and sign-off configuration of each revision for the chip into
`build/handoff/base/` and `build/handoff/eco/`, reads each one back and
requires the two revisions' pins to be equal; the integration notes list
them. `make eco_cases` gives the ECO stage and its proof their bad inputs, and
`make eco_layers` counts the routed shapes that differ between the
revisions by layer. `make power_estimate` estimates the workload power of
the tree stage with the pin activity of the last sign-off run, and `make
worst_paths` lists the worst setup paths of a routed layout with where
their time goes. Other targets are `trace`, `picture`, `spare_picture`,
`timing`, `feed_points`, `pin_order` and `model` (the Murphi models, outside
CI; they need the Debian package `rumur`). Build results go to `build/`.

The design is flat, so there is no flat-timing script across levels.
