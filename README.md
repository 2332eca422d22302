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

![Routed layout, N = 7: line-buffer macros along the south edge, response banks along the north edge, cell density over the logic band](runs/layout_routed.png)

**Status: not signed off.** The block is routed and streamed, and the full
sign-off has run on it (run route-2); the misses are listed in
`signoff/pending`. Setup and functional hold are met at every corner on
extracted wires. The detailed route still has 1,656 router violations, 815
of them at SRAM pins that face the end of a macro supply strap, and one open
net.

RTL freeze: the RTL is frozen at commit afb3ec9 (NUM_DIRECTIONS 7 from commit
404e873). From here an RTL change needs a reason from a report, a review or a
failing test, written in its commit message. The outline derived from that
netlist at 52% starting utilization and exactly 5:1 is 702.00 x 140.40 um of
core and 706.32 x 144.72 um of die (102,218.6 um2); the specification's
floorplan section gives the derivation.

## Targets and results

Figures name their run (`runs/table.rst`) and the commit of its inputs. SRAM
timing rests on the typical-only macro views, so every slack is an estimate.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | 1.1 GHz, slack >= 0 | +48.7 ps func (TT +220, FF +279), extracted, routed | route-2, 5447526 |
| hold at SS and FF | slack >= 0 | func +2.5 ps SS, +2.3 ps FF; shift -34.8 ps SS (5 endpoints, open) | route-2, 5447526 |
| clocks | built trees, port registers near the mean arrival | sign-off clocks check passes (13 of 13) | route-2, 5447526 |
| control clock | 550 MHz, clk / 2 | timed as a related clock; met | route-2, 5447526 |
| size | about 50,000 placed cells, 20 SRAMs | 50,940 placed before the clock tree, 64,986 after repair and routing; 20 SRAMs | route-2, 5447526 |
| `NUM_DIRECTIONS` | 4 to 12, nearest 50,000 placed | 7 (N = 8 placed 54,829) | trial_size, fcd1c7b |
| outline | 5:1 from 52% starting utilization | 702.00 x 140.40 um core, 51.8% | place-n7, 4903792 |
| layers | signal M1 to M7, grid M8 and M9 | signals on M2 to M7; grid on M1, M5, M8, M9 | route-2, 5447526 |
| SLVT share | at most 28% of cells | 11.5% placed, 14.3% synthesized | place-n7, 4903792 |
| static IR drop | within 3% a rail | 0.94% on VDD (sign-off, estimate: SRAM power from the specification's figures); VSS not yet in | route-2, 5447526 |
| power | none set | 121 mW at TT on the workload (sign-off, estimate) | route-2, 5447526 |
| routing and LVS | clean | 1,656 router violations, 1 open net (open) | route-2, 5447526 |
| throughput | 2 pixels a cycle | 2.000, RTL and routed netlist | bench and gatesim, 5447526 |
| pixel latency | at most 3 line times + 48 cycles | 3 line times + 34 cycles on every pixel, RTL and routed netlist | bench and gatesim, 5447526 |
| metadata latency | exactly 4 cycles | 4 on every beat, RTL and routed netlist | bench and gatesim, 5447526 |
| direction hysteresis | one cycle across both lanes | one register stage of multiplexers | RTL |
| bench, coverage, mutants, gatesim, equiv, rtl, crossings | pass | all pass; mutants 30 of 30 and 20 of 20 caught | route-2, 5447526 |

## Closed and open

Closed: the specification and interface, the reference model and its cases,
the full RTL at size (frozen), the self-checking testbench, the constraints
of both modes, synthesis with equivalence, the floorplan, power grid, scan
swap and stitching, placement, the clock trees, a routed and streamed layout
with the full sign-off run on it, the scan shift simulation, the four-state
netlist simulation and the Vt-share check.

Open:

- the 1,656 router violations at the turned SRAM pins and their neighbours,
  and the one open net; the committed flow stops after global routing, so
  route-2's detailed route and GDS were run by hand (`runs/sram_access.rst`);
- hold in the shift mode, the 0.32 ns slew limit on 50 pins, and a buffer on
  `rst_n` (`signoff/pending`);
- the routing and drc checks and the VSS drop of route-2, which had not
  finished when this README was written (power and macros pass, VDD drops
  0.94%);
- the bus plan's routed slack per segment;
- the timing model and the LEF abstract for hand-off.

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
