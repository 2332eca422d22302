# Jialing-HDR

Jialing-HDR is the row-interleaved HDR reconstructor of a phone camera ISP,
one per high-resolution sensor port. It takes two 12-bit Bayer pixels per
clock whose rows alternate between a long and a short exposure (in row pairs
or a zigzag), rebuilds each pixel's missing exposure along the best of
`NUM_DIRECTIONS` directions, merges the two exposures through a programmable
camera-response table and sends two 20-bit radiance values with 12-bit
confidences per clock to the Bayer pipe. It is one flat block in ASAP7 at
1.1 GHz, with six 8,192-pixel line buffers in twelve SRAMs and two copies of
the response table in eight more, on a strip five times as long as it is
tall.

![Placed layout, N = 7: line-buffer macros along the south edge, response banks along the north edge, cell density over the logic band](runs/layout_placed.png)

**Status: not signed off.** The design is placed; the clock tree, routing,
GDS and the full sign-off run are still open.

## Targets and results

Figures come from commit 4903792 (RTL, constraints and flow) and the runs
named; `runs/table.rst` lists every run. SRAM timing rests on the
typical-only macro views, so every slack is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.1 GHz, WNS >= 0 | +19.5 ps setup, TNS 0, after detailed placement (ideal clocks) | place-n7 |
| hold at SS and FF | >= 0 | not yet run (no clock tree) | open |
| control clock | 550 MHz, clk / 2 | timed as a related clock; met at placement | place-n7 |
| size | about 50,000 placed cells, 20 SRAMs | 50,982 placed cells before the clock tree, 20 SRAMs | place-n7 |
| `NUM_DIRECTIONS` | 4 to 12, nearest 50,000 placed | 7 (N = 8 placed 54,829) | trial_size |
| outline | 5:1 from 52% starting utilization | 702.00 x 140.40 um core, 51.8% | place-n7 |
| layers | signal M1 to M7, grid M8 and M9 | routing capped at M7 in the flow; unrouted | place-n7 |
| SLVT share | at most 28% of cells | 14.3% at synthesis | synth-n7 |
| static IR drop | within 3% a rail | 2.08% VDD, 2.18% VSS, flow estimate only | place-n7 |
| throughput | 2 pixels a cycle | 2.000 (RTL) | bench, a04eeeb |
| pixel latency | at most 3 line times + 48 cycles | 3 line times + 34 cycles on every pixel (RTL) | bench, a04eeeb |
| metadata latency | exactly 4 cycles | 4 on every beat (RTL) | bench, a04eeeb |
| direction hysteresis | one cycle across both lanes | one register stage, multiplexers only | RTL |
| bench, coverage, mutants | pass | 16/16 bench items, coverage 3/3, mutants 2/2 (2 survivors) | bench, a04eeeb |
| equivalence, netlist and RTL | proved | proved in 19 s | synth-n7 |

## Closed and open

Closed: the specification and interface, the reference model and its cases,
the full RTL at size, the self-checking testbench with twelve runs, the
constraints of both modes, synthesis with equivalence, the floorplan, power
grid, scan swap and stitching, and placement within the timing bar.

Open: the clock trees, hold repair, routing, GDS and the full sign-off run
in both modes; the scan shift simulation and the four-state netlist
simulation; gate-level latency figures; RTL freeze and the frozen outline;
the bus plan's routed slack per segment; two mutant survivors that want
better tests. `signoff/pending` will list each sign-off miss with its figure
once the full run exists.

## Layout

- `rtl/`: SystemVerilog, one module per file; `jialing_hdr.sv` is the top.
- `tb/`: the top-level testbench and the simulation models of the macros and
  the clock gate.
- `model/`: the bit-exact reference model, its tests and the case generator;
  `tests/cases/` holds the generated cases.
- `constraints/`: the SDC of the `func` and `shift` modes.
- `flow/`: floorplan, pins, power grid, scan and placement scripts for
  OpenROAD-flow-scripts; `scripts/`: outline derivation, reports and checks.
- `tools/`: everything specific to the synthesis, place-and-route, simulation
  and equivalence tools, with their versions in `tools/README.rst`.
- `signoff/`: the sign-off configuration and the specification's locked
  limits.
- `doc/`: the specification (`spec.rst`), the interface, the design review,
  the bus plan, the verification plan and the integration notes.
- `runs/`: the run table, the run records and the layout picture.

## Building and testing

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`), the `signoff` command, Verilator, Yosys, OpenROAD, KLayout and
the four tools listed in `tools/README.rst`.

The test command, which CI runs through `.ci/run`:

    make ci

It checks the tools and the generated cases, runs the model tests, the bench
with coverage and mutants (`signoff run --only lock,design,bench,coverage,mutants`),
synthesis, equivalence of the netlist with the RTL, placement, the early
sign-off run on the placed design and the floorplan check, and ends with a
pass and fail count. Single steps are `make bench`, `make synth`,
`make equiv`, `make place` and `make early`. `make cases` regenerates the
cases after a change to the model.
