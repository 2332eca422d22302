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
alone, and the full sign-off ran on the layout of run route-4 (commit
4c15bed); every check but routing had ended when this README was written,
and the misses are listed in `signoff/pending`. Setup and hold are met in
both modes at every corner on extracted wires, LVS finds no open or short,
and the static drop is 1.37% at most. The turned SRAM pins are the open
item: their pin vias pass OpenROAD's routing checker but not the kit's DRC
deck (M4.W.5, 1,162 markers), and the routing check's reports so far hold
231 markers, 197 of them end-of-line keep-outs at the same pin rows
(`runs/sram_pin_routes.rst`).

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
| setup at SS, 0.63 V, 100 C, 5% OCV | 1.1 GHz, slack >= 0 | +40.6 ps func (TT +206.8, FF +279.1), extracted, routed | route-4, 4c15bed |
| hold at SS and FF | slack >= 0 | func +11.7 ps SS, +7.0 ps FF; shift +11.7 ps SS, +7.0 ps FF | route-4, 4c15bed |
| clocks | built trees, port registers near the mean arrival | sign-off clocks check passes (13 of 13) | route-4, 4c15bed |
| control clock | 550 MHz, clk / 2 | timed as a related clock; met | route-4, 4c15bed |
| size | about 50,000 placed cells, 20 SRAMs | 51,128 placed before the clock tree, 65,790 at the final stage; 20 SRAMs | route-4, 4c15bed |
| `NUM_DIRECTIONS` | 4 to 12, nearest 50,000 placed | 7 (N = 8 placed 54,829) | trial_size, fcd1c7b |
| outline | 5:1 from 52% starting utilization | 702.00 x 140.40 um core, 51.8% | place-n7, 4903792 |
| layers | signal M1 to M7, grid M8 and M9 | signals on M2 to M7; grid on M1, M5, M8, M9 | route-4, 4c15bed |
| SLVT share | at most 28% of cells | 7.7% of 65,994 cells, routed (RVT 4.0%) | route-4, 4c15bed |
| static IR drop | within 3% a rail | 1.37% on VDD (9.6 mV of 0.7 V), 1.05% on VSS; sign-off ir passes (estimate: SRAM power from the macros' views) | route-4, 4c15bed |
| power | none set | sign-off power check passes; about 90 mW at TT on the workload, summed from its per-instance table (estimate: SRAM power from the macros' typical Liberty) | route-4, 4c15bed |
| LVS | clean | no open, short or port fault | route-4, 4c15bed |
| routing | clean | the check had not ended at landing; its strip reports hold 231 markers at its coarsest tiles, 197 of them at the SRAM pin rows (open) | route-4, 4c15bed |
| DRC | no class beyond a stock block's | 1,162 markers of M4.W.5 at the SRAM pin vias (open) | route-4, 4c15bed |
| slew | 0.32 ns | 1 pin over at SS, 0.525 ns on a hold buffer of an SRAM net (open) | route-4, 4c15bed |
| bus plan | routed slack per segment | every segment meets; tightest setup 129.9 ps, hold 11.7 ps (`doc/bus_plan.rst`) | route-4, 4c15bed |
| throughput | 2 pixels a cycle | 2.000, RTL and routed netlist | bench and gatesim, 4c15bed |
| pixel latency | at most 3 line times + 48 cycles | 3 line times + 34 cycles on every pixel, RTL and routed netlist | bench and gatesim, 4c15bed |
| metadata latency | exactly 4 cycles | 4 on every beat, RTL and routed netlist | bench and gatesim, 4c15bed |
| direction hysteresis | one cycle across both lanes | one register stage of multiplexers | RTL |
| bench, coverage, mutants, gatesim, equiv, rtl, crossings, grid | pass | all pass | route-4, 4c15bed |
| scan shift, routed netlist | every chain shifts | 8 chains of 1,350 to 1,351 flops pass | route-4, 4c15bed |

## Closed and open

Closed: the specification and interface, the reference model and its cases,
the full RTL at size (frozen), the self-checking testbench, the constraints
of both modes, synthesis with equivalence, the floorplan, power grid, scan
swap and stitching, placement, the clock trees, both routing passes, fill,
the final database and GDS from `make final` alone, the full sign-off on
that layout, the scan shift simulation on the routed netlist, the four-state
netlist simulation, the Vt-share check, the bus plan's routed slack per
segment, and the hand-off views (GDS, LEF abstract, Liberty per corner,
netlist, SPEF, SDC) from `make handoff`.

Open (each in `signoff/pending` with its figure):

- the SRAM pin vias break the deck's minimum width for wrong-way M4
  (M4.W.5); three different attempts at the turned pins are recorded in
  `runs/sram_access.rst` and `runs/sram_pin_routes.rst`, and the next step
  needs either a macro view from the memory's owner or a reviewed change to
  the macro arrangement;
- the routing check's markers at the same pin rows;
- one hold buffer on an SRAM net over the slew limit.

Not yet done: an ECO stage of its own (the hold fix runs inside the final
stage), the timing models at the typical corner, and placement that keeps
the unfenced bus stations where the bus plan puts them.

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
trees, both routing passes, fill, the final database, its extraction and the
GDS in `build/flow/` (placement and these took 20 minutes on 8 cores for
route-4). `make handoff` writes the hand-off views into `build/handoff/` and
`make bus_slack` times the bus plan's segments. `make signoff` does all of this from a clean checkout, runs
the sign-off command (about an hour) and then our own checks on the routed
design: the scan shift simulation, the Vt share, the four-state simulation
and the floorplan check.
