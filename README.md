# Reference window fetch unit

`window_fetch` supplies reference pixels to the interpolator of an H.264 and
MPEG-2 decoder for one 1080p30 stream. It takes 64-bit partition commands,
keeps a sliding window of each reference list's picture in six SRAM banks,
loads the window ahead of use in 32-byte DRAM bursts over a 64-bit AXI4 read
master, and streams each partition's reference rectangle with tags in
command order. It is one flat block in IHP SG13G2 with nine SRAMs, a
115 MHz core clock and a 133 MHz fabric clock, on a die of 2,640 um by
1,760 um.

![Routed layout of d0ff260](runs/layout.png)

## Targets and results

The design is **not signed off**: the whole sign-off run passes every check
but the mutant check, whose 24 of 30 caught mutants fall short of the 26
required. The six survivors change no behaviour that the specification
defines, as `signoff/pending` gives for each. The table gives each target
against its measured result, with the commit and run that gave it. Run 06 is
the whole sign-off run on 921239a, whose layout, RTL and bench are those of
d0ff260, recorded in `runs/06_second_review.rst` (SIGNOFF OPEN: 29 checks
passed, mutants open).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput, workload | at most 400 cycles a macroblock | 369.0 | d0ff260, run 06 (bench `workload`) |
| Throughput, B rows alone | reported | 407.7 | d0ff260, run 06 (bench `workload`) |
| Throughput, 4x4 stretch | reported | 429.8 | d0ff260, run 06 (bench `workload`) |
| Window-hit latency | at most 12 cycles | 11 | d0ff260, run 06 (bench `latency`) |
| Workload trace | equal, cycle for cycle, to that of 03526b6 | equal, 32,832 transfers | a9da6bb, `make trace_compare` |
| Setup slack, every mode and corner | at least 0 | 0.136 ns | d0ff260, run 06 |
| Hold slack, every mode and corner | at least 0 | 0.102 ns | d0ff260, run 06 |
| Clock insertion, core_clk slow | at most 2.7 ns | 2.317 ns | d0ff260, `make clock_check` |
| Clock skew, core_clk slow | at most 0.6 ns | 0.507 ns | d0ff260, `make clock_check` |
| Clock insertion and skew, fabric_clk slow | 2.7 ns, 0.6 ns | 1.671 ns, 0.163 ns | d0ff260, `make clock_check` |
| Static IR drop per rail | at most 2% | 0.144% | d0ff260, run 06 |
| Utilization of the core (cells and macros) | 52% | 52% at global placement, 54.4% routed | d0ff260, run 06 |
| DRC, LVS, antennas, router markers | none | none | d0ff260, run 06 |
| Clock-domain crossings | each listed, with its structure | 7 of 7 | 921239a, run 06 |
| Reset domains | every asynchronous reset from its own domain | pass | d0ff260, `make reset_domains` |
| Crossing resets under synchronizer jitter | every reset run passes, and a copy without the pointer hold fails | 12 of 12 pass; the copy fails 2 of 12 | f6e91cb, `make crossing_jitter` |
| Coverage, lines and branches | at least 90% | 100% and 98.1% | d0ff260, run 06 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 24 of 30, 18 of 20 | d0ff260, run 06 |
| Cells as placed | plan 31,000, ceiling 62,000 | 59,042 routed | d0ff260, run 06 |
| Scan shift through all eight chains | every flip-flop passes the pattern | 12,480 flip-flops in 8 chains | d0ff260, `make scan_shift` |
| Control outputs known after reset | none unknown | none unknown | d0ff260, `make reset_x` |
| Hand-off views | written and read back | 11 views | d0ff260, `make handoff` |

The block is about 1.6 times the planned 31,000 cells, and `REF_SLOTS` is set
to 8, the smallest value allowed. `runs/01_first_synthesis.rst` gives the
count by unit and the reasons. The outline was therefore derived from the
measured area at RTL freeze (3fdb560) rather than from the plan.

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
on a copy without the pointer hold (`crossing_jitter`), synthesis and the
layout flow through global placement, the floorplan and constraint checks and
their bad inputs, equivalence of the placed netlist with the RTL, and the
sign-off command's early checks. `.ci/run` installs what it needs and calls
it.

`make signoff` rebuilds everything from a clean tree to GDS and runs the
whole sign-off, the clock check (`clock_check`), the scan shift through all
eight chains (`scan_shift`), the four-state check of the control outputs
through reset (`reset_x`), their bad inputs (`own_cases`), the trace
comparison, the reset-domain check (`reset_domains`) and the hand-off views
(`handoff`). The flow runs `synth`, `floorplan`, `place`, `cts`, `route`,
`eco` (setup and hold repair on the routed database with extracted wires)
and `finish`, each from a saved database. `make handoff` writes the GDS,
DEF, netlists, abstract LEF, timing models, parasitics, constraints, pin and
scan lists and sign-off configuration of each revision for the chip into
`build/handoff/base/` and `build/handoff/eco/`, reads each one back and
requires the two revisions' pins to be equal; the integration notes list
them. Other targets are `trace`, `picture`,
`timing`, `feed_points`, `pin_order` and `model` (the Murphi models, outside
CI; they need the Debian package `rumur`). Build results go to `build/`.

The design is flat, so there is no flat-timing script across levels.
