# Reference window fetch unit

`window_fetch` supplies reference pixels to the interpolator of an H.264 and
MPEG-2 decoder for one 1080p30 stream. It takes 64-bit partition commands,
keeps a sliding window of each reference list's picture in six SRAM banks,
loads the window ahead of use in 32-byte DRAM bursts over a 64-bit AXI4 read
master, and streams each partition's reference rectangle with tags in
command order. It is one flat block in IHP SG13G2 with nine SRAMs, a
115 MHz core clock and a 133 MHz fabric clock, on a die of 2,640 um by
1,760 um.

![Routed layout of the base (run 22)](runs/layout.png)

![Placement of the base with the spare islands marked: grant islands yellow, read-engine islands orange, the others red (run 22)](runs/spares.png)

The block ships in two revisions with the same pins, pin order, outline,
macros, clock tree and base layers. The base is the design without the
change, and it carries 1,655 spare cells in 119 islands, four of them with
spare flip-flops on the fabric clock. The ECO revision adds the
requirements' one functional change as a metal-only edit of the base's
routed database on 72 of those spares (`eco/`, `flow/eco_functional.tcl`):
when the loader lags lookahead demand by two or more columns it takes the
bank ports one cycle in four. It changes only the pacing of the pixel bus,
and both revisions ship from one set of base masks.

The current commit holds four mends over release 1.2, laid out again for
both revisions, the ECO revision again on the spares of its base (run 22,
`runs/22_mends.rst`, `make signoff` on a fresh clone of ee5e76c), and a
fifth to the assertions alone, which leaves run 22's netlists and layouts as
they are (run 23, `runs/23_test_mode.rst`):

- A field partition predicted from the field of the other parity takes the
  chroma offset of H.264, section 8.4.1.4: the command's bit 32,
  `opposite`, moves the chroma vector by +2 or -2 eighths of a row before
  the rectangle is taken (interface, sections 2.1 and 3.2). With the bit at
  0 every rectangle is as before.
- The return SRAMs' write port, the completions that publish its bursts and
  the returning burst's state take the fabric resets at a `fabric_clk`
  edge, so a fabric reset stops a write and its publication together
  (specification, section 5.3). `make reset_domains` checks it.
- The return buffer's round robin is a case over its three turns, which
  every simulator reads as written. The rewrite is proved to leave the
  logic of release 1.2 as it was (`tools/arbiter_equivalence.rst`).
- Every RTL assertion is off in test mode, while `scan_en` or `test_mode`
  is high, so neither scan shift nor a capture pulse is judged
  (specification, section 5.4). Synthesis of this RTL writes run 22's
  netlists byte for byte; they are proved equivalent to run 22's routed
  netlists of both revisions, and the flow rebuilds run 22's layouts from
  them byte for byte (`tools/test_mode_equivalence.rst`).

Each mend has its run in the bench (`field_opposite`, `arbiter_turns`,
`scan_assertions`, `scan_capture`) or its check, `make scan_capture` runs
the capture on both revisions with `REF_SLOTS` 8 and 16, and `make
mend_cases` fails each run on a
copy of the RTL with its fault put back. Every result of RTL simulation was
taken again with the round robin as written: the golden trace, made again
from 03526b6 with the same rewrite (`make golden_trace`), has the same
32,832 transfers, the base equals it cycle for cycle, and the ECO
revision's pacing, the throughput, latency, coverage and mutant figures are
those of the table. The builds that made release 1.2's results had read the
loop form as written; the 2-bit remainder that reads 3 as -1 is in the
model that the sign-off command's simulator builds with `window_fetch` as
its top (run 22's record, section 3). Both revisions end SIGNOFF OPEN with
only the mutant check open, 25 of 30 caught on each against 26, listed in
`signoff/pending` (run 22, and run 23's RTL checks of the current RTL);
every check of the project's own passes. Counted by
state, the ECO revision's workload power is 49.87 mW, 0.13 mW under the
goal (run 22's record, section 6). `signoff run --release` was not run,
since its bars allow nothing open.

Release 1.2 is commit 72eba5f (run 21, `runs/21_release.rst`). It took the
workload power from 58.3 to 47.9 mW on the base and from 59.6 to 49.2 mW on
the ECO revision (specification, section 8), with the same function, pins
and outline as release 1.1; it is not signed off, for the mutant check
(24 and 25 of 30).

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

Neither revision is signed off. In run 22 every check passed but the mutant
check, which catches 25 of 30 mutants on each revision against the 26
required, and every check of the project's own passed; run 23's design,
bench, coverage and mutant checks of the current RTL gave the same results.
`signoff/pending`
gives the reasons. The table gives each target against the measured result
of both revisions, with the run that gave it (`runs/runs.rst`). Run 22 is
`make signoff` on a fresh clone of ee5e76c, whose layouts the current
commit rebuilds byte for byte; run 23 is the sign-off command's design,
bench, coverage and mutant checks on the current RTL (6227716); run 21 is
`make signoff` of release 1.2 and run 14 that of release 1.1.

| Target | Limit | Base | ECO revision | Run |
|---|---|---|---|---|
| Power, workload at 115 MHz | at most 50 mW | 47.83 mW (47.87 in release 1.2, 58.32 in release 1.1) | 49.20 mW (49.23, 59.63) | 22 (21, 14) |
| Power by kind: macros, flip-flops, clock network, combinational, leakage | reported | 26.27, 9.01, 6.85, 5.71, 0.02 mW | 27.01, 9.31, 6.94, 5.94, 0.02 mW | 22 |
| Throughput, workload | at most 400 cycles a macroblock | 368.0 | 357.4 | 22 (bench `workload`) |
| Throughput, B rows alone | reported | 407.4 | 397.7 | 22 |
| Throughput, 4x4 stretch | reported | 430.1 | 430.5 | 22 |
| Throughput, high motion | ECO below the base | 420.3 | 407.8 | 22 (bench `high_motion`) |
| Window-hit latency | at most 12 cycles | 11 | 11 | 22 (bench `latency`) |
| Workload trace | base equal to that of 03526b6 with its round robin as a case, cycle for cycle; ECO equal in order, tag and data | 32,832 equal | 32,832 equal, 32,808 moved | 22 (`make trace_compare`, `make eco_trace`) |
| Chroma rows of field partitions predicted from the other field | the rows of H.264's bilinear filter (section 8.4.1.4) | `field_opposite` passes | passes | 22 |
| Runs of the mends against their faults | each fails with its fault put back | 4 of 4 refused | -- | 23 (`make mend_cases`) |
| RTL assertions in scan shift and capture, resets released | none fires | none with 8 and 16 slots; 9 or 10 fire before the change | the same | 23 (`make scan_capture`) |
| Setup slack, every mode and corner | at least 0 | 0.012 ns | 0.022 ns | 22 |
| Hold slack, every mode and corner | at least 0 | 0.099 ns | 0.099 ns | 22 |
| Clock insertion and skew, core_clk slow | 2.7 ns, 0.6 ns | 2.455 ns, 0.509 ns | 2.456 ns, 0.510 ns | 22 (`make clock_check`, `make eco_clock_check`) |
| Clock insertion and skew, fabric_clk slow | 2.7 ns, 0.6 ns | 1.557 ns, 0.121 ns | 1.557 ns, 0.121 ns | same |
| Static IR drop per rail | at most 2% | 0.078% | 0.080% | 22 |
| Die area | 2,640 um by 1,760 um | 4,646,400 um2 | 4,646,400 um2 | 22 (goal `die_area_um2`) |
| DRC, LVS, antennas, router markers | none | none | none | 22 |
| Clock-domain crossings | each listed, with its structure | 7 of 7 | 7 of 7 | 22 |
| Reset domains | every asynchronous reset from its own domain; a memory written in one domain and read in the other written from registers that change at clock edges only | pass | pass | 22 (`make reset_domains`) |
| Crossing resets under synchronizer jitter | RTL passes, a copy without the pointer hold fails | 12 of 12 pass, the bad copy fails 2 | 16 of 16 pass, the bad copy fails 3 | CI on 915d038 (`make crossing_jitter`, `make eco_crossing_jitter`) |
| Clock gate enables | all timed; the advance controllers' keep 1.0 ns | 401 timed, worst 0.672 ns; advance controllers 1.589 ns | -- (the ECO stage times its taps' enables) | 22 (`make warning_timing`) |
| Coverage, lines and branches | at least 90% | 100% and 98.9% | 100% and 99.2% | 23 (22 the same) |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 25 of 30, 19 of 20, open | 25 of 30, 19 of 20, open | 23 (22 the same) |
| Spare cells | twice the ECO's gates of each type in each grant region | 1,655 in 119 islands, 15 shut spare clock gates | 72 used, 2 gates opened | 22 (`make check_floorplan` on the same DEF, ECO report) |
| Placed utilization | 52.7% within 1.5 points | 53.0% (52.4% without spares) | same cells | 22 (`make check_floorplan` on the same DEF) |
| ECO cells added, removed, moved, resized | 0 | -- | 0 | 22 (frozen check, goal `eco_cells_changed`) |
| ECO base layers, placement, clock tree, pins, TopMetal1 and TopMetal2 | as the base's | -- | unchanged | 22 (frozen check) |
| ECO proof | routed netlist equal to the patched RTL | -- | equal | 22 (`make eco_equivalence`) |
| Cells synthesized and placed | plan 31,000 placed, ceiling 62,000 | 41,204 and 60,090 | the base's cells | 22 |
| Scan shift through all eight chains | every flip-flop passes the pattern | 12,623 | 12,623 | 22 (`make scan_shift`, `make eco_scan_shift`) |
| Control outputs known after reset | none unknown | none unknown | none unknown | 22 (`make reset_x`, `make eco_reset_x`) |
| Hand-off views | written and read back, pin orders equal | written and read back, 497 pins equal | written and read back, 497 pins equal | 22 (`make handoff`) |
| Bench runs, seconds in all | 40 s aimed at (a note) | 23.0 (61.9 with the machine shared) | 25.6 (65.3) | 23 (22; `rtl_simulation_s`) |

The requirements estimate about 31,000 cells as placed. With `REF_SLOTS` at
8, the smallest value allowed, the block has 41,204 cells as synthesized
and 60,090 as placed with its spares and clock gates (run 22); `runs/01_first_synthesis.rst` gives the count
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
that passed the testbench, with its round robin written as a case), the reset-domain check of the RTL and its bad
input, the testbench's clock and reset rules against their bad inputs
(`reset_rules_cases`), the runs of the mends against copies of the RTL with
each fault put back (`mend_cases`), the scan capture run on both revisions
with 8 and 16 slots (`scan_capture`), the reset runs with synchronizer jitter on the RTL and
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
their time goes. `make golden_trace` writes the golden trace again from
03526b6 in the repository's history. Other targets are `trace`, `picture`, `spare_picture`,
`timing`, `feed_points`, `pin_order` and `model` (the Murphi models, outside
CI; they need the Debian package `rumur`). Build results go to `build/`.

The design is flat, so there is no flat-timing script across levels.
