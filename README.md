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

**Status: not signed off.** The block is routed and streamed by `make final`
alone, and the full sign-off ran on the layout of run route-6 (flow commit
713f1f3, figures below from that run; the flow of commit a28d57c rebuilt
the same final DEF from the placed database). Every check passes except drc, whose
one rule in breach, M4.W.5 at the turned SRAM pins, is listed in
`signoff/pending`; the run's verdict line reads FAIL only because the
pending rows for routing and slew had nothing left to cover. With them
removed, a run of those two checks alone on the same layout passes both
(electrical 13 of 13, routing 5 of 5). Console lines of both runs:
`runs/signoff_route6.txt`; figures, written by the sign-off command:
`runs/signoff.csv`. Setup and hold are met in both modes at every corner on
extracted wires, the routing check finds no marker, LVS no open or short,
no pin is over a slew limit, and the static drop is 1.37% at most. The SRAM
pin vias break the kit's DRC deck (M4.W.5, 1,162 markers), and mending that
needs a macro view from the memory's owner or a reviewed change of the
memory arrangement (`runs/final_pass.rst`, `runs/sram_pin_routes.rst`).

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
| setup at SS, 0.63 V, 100 C, 5% OCV | 1.1 GHz, slack >= 0 | +40.8 ps func (TT +206.6, FF +278.8), extracted, routed | route-6, 713f1f3 |
| hold at SS and FF | slack >= 0 | func +13.3 ps SS, +6.7 ps FF; shift +13.3 ps SS, +6.7 ps FF | route-6, 713f1f3 |
| clocks | built trees, port registers near the mean arrival | sign-off clocks check passes (13 of 13); skew 59.9 ps, port skew 28.1 ps | route-6, 713f1f3 |
| control clock | 550 MHz, clk / 2 | timed as a related clock; met | route-6, 713f1f3 |
| size | about 50,000 placed cells, 20 SRAMs | 51,128 placed before the clock tree, 65,796 at the final stage; 20 SRAMs | route-6, 713f1f3 |
| `NUM_DIRECTIONS` | 4 to 12, nearest 50,000 placed | 7 (N = 8 placed 54,829) | trial_size, fcd1c7b |
| outline | 5:1 from 52% starting utilization | 702.00 x 140.40 um core, 51.8% | place-n7, 4903792 |
| layers | signal M1 to M7, grid M8 and M9 | signals on M2 to M7; grid on M1, M5, M8, M9 | route-6, 713f1f3 |
| SLVT share | at most 28% of cells | 7.7% of 66,000 cells, routed (RVT 4.0%) | route-6, 713f1f3 |
| static IR drop | within 3% a rail | 1.37% on VDD (9.57 mV of 0.7 V), 1.05% on VSS; sign-off ir passes (estimate: SRAM power from the macros' views) | route-6, 713f1f3 |
| power | none set | sign-off power check passes; 120.8 mW at TT on the workload, 92.4 mW of it from the SRAMs' views (estimate) | route-6, 713f1f3 |
| LVS | clean | no open, short or port fault | route-6, 713f1f3 |
| routing | clean | no marker, open or short; 590,480 um of signal wire | route-6, 713f1f3 |
| DRC | no class beyond a stock block's | 1,162 markers of M4.W.5 at the SRAM pin vias (open) | route-6, 713f1f3 |
| slew | 0.32 ns | no pin over | route-6, 713f1f3 |
| bus plan | routed slack per segment | every segment meets; tightest setup 133.0 ps, hold 12.0 ps (`doc/bus_plan.rst`) | route-6, 713f1f3 |
| throughput | 2 pixels a cycle | 2.000, RTL and routed netlist | bench and gatesim, route-6, 713f1f3 |
| pixel latency | at most 3 line times + 48 cycles | 3 line times + 34 cycles on every pixel, RTL and routed netlist | bench and gatesim, route-6, 713f1f3 |
| metadata latency | exactly 4 cycles | 4 on every beat, RTL and routed netlist | bench and gatesim, route-6, 713f1f3 |
| direction hysteresis | one cycle across both lanes | one register stage of multiplexers | RTL |
| bench, coverage, mutants, gatesim, equiv, rtl, crossings, grid | pass | all pass | route-6, 713f1f3 |
| scan shift, routed netlist | every chain shifts | 8 chains of 1,350 to 1,351 flops pass | route-6, 713f1f3 |

## Closed and open

Closed: the specification and interface, the reference model and its cases,
the full RTL at size (frozen), the self-checking testbench, the constraints
of both modes, synthesis with equivalence, the floorplan, power grid, scan
swap and stitching, placement, the clock trees, both routing passes with
keep-outs past the SRAM pin vias, fill, the ECO stage, the final database
and GDS from `make final` alone, the full sign-off on that layout, the scan
shift simulation on the routed netlist, the four-state netlist simulation,
the Vt-share check, the bus plan's routed slack per segment, and the
hand-off views (GDS, LEF abstract, Liberty at the slow, typical and fast
corners, netlist, SPEF, SDC) from `make handoff`, checked 11 of 11 on
route-6.

Open (in `signoff/pending` with its figure):

- the SRAM pin vias break the deck's minimum width for wrong-way M4
  (M4.W.5, 1,162 markers); three different attempts at the turned pins are
  recorded in `runs/sram_access.rst` and `runs/sram_pin_routes.rst`, and the
  next step needs either a macro view from the memory's owner or a reviewed
  change to the memory arrangement.

Not yet done: placement that keeps the unfenced bus stations where the bus
plan puts them.

Placement repeats across work folders now: the CI rehearsal of commit
f9474b5, in a fresh clone, placed a DEF equal to the one that route-4 to
route-6 share (the same SHA-256 once comments and paths are left out). The
difference that `runs/first_route.rst` records came from an earlier flow.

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

The layout beyond placement runs outside CI. `make final` builds the clock
trees, both routing passes, the ECO stage (`flow/eco.tcl`: extraction and a
hold fix by Vt swaps on the routed database), the final database, its
extraction and the GDS in `build/flow/` (about 17 minutes on 8 cores from
the clock tree on for route-5, 12 of them in the SRAM routing pass). A
stage runs again only when the content of a file that it reads changes:
the flow reads its scripts through copies in `build/flow/src/` that are
replaced only then. `make handoff` writes the hand-off views into
`build/handoff/` and `make bus_slack` times the bus plan's segments.
`make signoff` does all of this from a clean checkout, runs the sign-off
command (about 100 minutes on 12 cores for route-6) and then our own
checks on the routed design: the scan shift simulation, the Vt share, the
four-state simulation and the floorplan check.
