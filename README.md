# Reference window fetch unit

`window_fetch` supplies reference pixels to the interpolator of an H.264 and
MPEG-2 decoder for one 1080p30 stream. It takes 64-bit partition commands,
keeps a sliding window of each reference list's picture in six SRAM banks,
loads the window ahead of use in 32-byte DRAM bursts over a 64-bit AXI4 read
master, and streams each partition's reference rectangle with tags in
command order. It is one flat block in IHP SG13G2 with nine SRAMs, a
115 MHz core clock and a 133 MHz fabric clock.

![Layout after global placement](runs/layout.png)

## Targets and results

The figures below come from the run named in each row. A figure marked
*estimate* rests on the kit's SRAM timing views alone.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Throughput, workload | at most 400 cycles a macroblock | 368.0 | 03526b6, bench `workload` |
| Throughput, B rows alone | reported | 407.4 | 03526b6, bench `workload` |
| Throughput, 4x4 stretch | reported | 430.1 | 03526b6, bench `workload` |
| Window-hit latency | at most 12 cycles | 11 | 03526b6, bench `latency` |
| Trace against the golden trace | equal, cycle for cycle | equal | 03526b6, `make trace_compare` |
| Synthesized cells | plan 31,000 as placed, ceiling 62,000 | 40,239 synthesized | 03526b6, `make synth` |

The design is not signed off. The open items stand in `signoff/pending`
and `tb/pending`, and `runs/` holds the table of runs and a record of each
run that decided something.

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
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, review, models and integration notes |
| `runs/` | run table, run records, layout picture |
| `tests/cases/` | bad inputs of the checks and the golden trace |

## Use

The sign-off command `signoff` is required, besides the flow scripts, the
process kit and the tools listed in `tools/README.rst`. The test command is

    make ci

which runs, with a count of passed and failed steps, the sign-off command's
lock, design, bench, coverage and mutant checks, the comparison of the
workload's pixel trace with the golden trace, synthesis and the layout flow
through global placement, the floorplan and constraint checks, equivalence of
the placed netlist with the RTL, and the sign-off command's early checks.
`.ci/run` installs what it needs and calls it.

Other targets are `synth`, `floorplan`, `place`, `cts`, `route`, `finish`,
`trace`, `golden_trace`, `picture`, `timing` and `model` (the Murphi models,
outside CI; they need the Debian package `rumur`). Build results go to
`build/`.

The design is flat, so no flat-timing script across levels is needed.
