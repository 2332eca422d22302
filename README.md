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
tall. The same RTL, floorplan and memories make a 1.2 GHz speed grade
(`make ... GRADE=fast`, level `jialing_hdr_fast`).

![Routed layout of closing-6, the 1.1 GHz grade, N = 7: line-buffer macros in three rows along the south edge, response banks upright along the north edge east of the centre](runs/layout_routed.png)

![Routed layout of closing-fast-1, the 1.2 GHz grade, on the same floorplan](runs/layout_routed_fast.png)

## Status

Neither grade is signed off.

- **1.1 GHz grade (`jialing_hdr`): SIGNOFF OPEN on closing-6, drc open on
  M4.W.5 alone.** Closing-6 is `make signoff` from a clean clone of commit
  ccee4e9, whose flow both grades share (`runs/closing_run.rst`): 27 checks
  pass, and drc is open on the M4.W.5 row of `signoff/pending`. Setup
  +36.8 ps at SS, hold +10.0 ps at FF (release 1.0's closing-5: +37.3 and
  +7.5 ps), now at the flow's 10 ps hold target. Its hand-off views pass
  21 of 21 checks and every bus segment meets.
- **1.2 GHz grade (`jialing_hdr_fast`): SIGNOFF FAIL on closing-fast-1.**
  Closing-fast-1 is `make signoff GRADE=fast` from a clean clone of commit
  ccee4e9 (`runs/fast_grade.rst`): 25 checks pass; timing passes in both
  modes at every corner (setup +35.0 ps at SS, hold +10.0 ps at FF), and
  clocks, IR drop, power and LVS pass. Electrical fails on 2 pins over the
  slew limit (471.7 and 351.3 ps against 320) at the far loads of two
  line-buffer write nets that the SRAM pin pass routed over 148 and 176 um
  of M2, routing fails on one V6 cut-spacing marker, and drc is open on
  the same M4.W.5 row as the 1.1 GHz grade. Both failures are the flow's
  and are open; after the run they were listed in `signoff/pending` with
  their figures and causes, so the next run shows them as open rows.

M4.W.5 is a limit of the kit's SRAM abstract under the forced turn of the
line buffers: the deck found 206 markers (1.1 GHz, closing-5 and closing-6) and 198
(1.2 GHz) in its sample of 213 of the die's 1,065 windows, all at
line-buffer pins, from 708 line-buffer pins on the die whose only legal
entry is narrower than the rule (`runs/sram_pin_access.rst`); no bank pin
has a marker, and no other judged rule. Console lines:
`runs/signoff_closing6.txt`, `runs/signoff_closing_fast1.txt`, `runs/signoff_closing5.txt`; figures
written by the sign-off command: `runs/signoff.csv`.

Closing-5 follows four closing runs, each ended by one cause that the next
commit removed: routing markers at four response-bank pins (closing-1,
fixed in 9be3878), the slew of one scan-enable leaf that the flow's timer
did not see (closing-2, 20f1f84), global-route overflow from the rail
stacks' M4 patch (closing-3, stopped after global route; 59356ff), and a hold
miss of 3.9 ps at FF on two SRAM inputs that the ECO's Vt swaps could not
reach (closing-4, stopped in sign-off; 0e58c0b).

Releases are named by commit. Release 1.0 is commit b695b46, with
closing-5's layout and views (`doc/release.rst`); its release run
(`signoff run --release` on closing-5's layout) fails, because a release
run accepts no open row and M4.W.5 stays open (`runs/closing_run.rst`).
Release 1.1, which adds the 1.2 GHz grade, is not made: it waits for a
closing run of that grade whose only open row is M4.W.5.

RTL freeze: the RTL is frozen at commit afb3ec9 (NUM_DIRECTIONS 7 from commit
404e873). From here an RTL change needs a reason from a report, a review or a
failing test, written in its commit message. The outline derived from that
netlist at 52% starting utilization and exactly 5:1 is 702.00 x 140.40 um of
core and 706.32 x 144.72 um of die (102,218.6 um2); the specification's
floorplan section gives the derivation.

## Targets and results: 1.1 GHz grade

Figures come from closing-6 (`make signoff` from a clean clone of commit
ccee4e9, the flow of both grades) unless the last column says otherwise; `runs/table.rst` lists every run. SRAM paths, power and drop rest
on the typical-only macro views, so those figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | 1.1 GHz, slack >= 0 | +36.8 ps func (TT +223.3, FF +286.7), extracted | closing-6 |
| hold at SS, TT and FF | slack >= 0 | +24.0 ps SS, +14.2 TT, +10.0 FF, both modes | closing-6 |
| clocks | built trees, port registers near the mean arrival | clocks check passes (13 of 13); skew 56.7 ps, port skew 38.7 ps against 45.5 | closing-6 |
| control clock | 550 MHz, clk / 2 | timed as a related clock; met | closing-6 |
| size | about 50,000 placed cells, 20 SRAMs | 46,034 logic cells after synthesis, 65,446 at sign-off (no fill or tap); 20 SRAMs | closing-6 |
| `NUM_DIRECTIONS` | 4 to 12, nearest 50,000 placed | 7 (N = 8 placed 54,829) | trial_size, fcd1c7b |
| outline | 5:1 from 52% starting utilization | 702.00 x 140.40 um core, 51.8% | closing-6 |
| layers | signal M1 to M7, grid M8 and M9 | signals on M2 to M7; grid on M1, M2, M5, M8, M9 | closing-6 |
| SLVT share | at most 28% of cells | 7.59% of 65,446 cells, routed | closing-6 |
| static IR drop | within 3% a rail | 1.83% on VDD (12.8 mV), 1.72% on VSS, estimate | closing-6 |
| power | none set | 120.6 mW at TT on the workload, 92.3 mW of it from the SRAMs' views, estimate | closing-6 |
| LVS | clean | no open, short or port fault | closing-6 |
| routing | clean | no marker, open or short; 635,939 um of signal wire | closing-6 |
| DRC | no class beyond a stock block's | M4.W.5 only: 206 markers in the sample, 708 line-buffer pins on the die (open) | closing-6 |
| slew | 0.32 ns | no pin over (worst 0.288 ns) | closing-6 |
| global-route overflow | none | 1 track after the router's rip-up, none after the stage's repairs, so detailed routing starts from none | closing-6 |
| bus plan | routed slack per segment | every segment meets (30 segments, `doc/bus_plan.rst`); tightest setup +115.6 ps (line-buffer address, west station to macros), tightest hold +15.6 ps (pixel output, port register to east pins) | closing-6 |
| throughput | 2 pixels a cycle | 2.000, RTL and routed netlist | closing-6 (bench, gatesim) |
| pixel latency | at most 3 line times + 48 cycles | 3 line times + 34 cycles on every pixel, RTL and routed netlist | closing-6 (bench, gatesim) |
| metadata latency | exactly 4 cycles | 4 on every beat, RTL and routed netlist | closing-6 (bench, gatesim) |
| direction hysteresis | one cycle across both lanes | one register stage of multiplexers | RTL |
| bench, coverage, mutants, gatesim, equiv, rtl, crossings, grid | pass | all pass (lines 97.5%, branches 97.2%, mutants 100%) | closing-6 |
| scan shift, routed netlist | every chain shifts | 8 chains of 1,350 to 1,351 flops pass | closing-6 |
| hand-off views | checked against the layout | 21 of 21 checks pass | closing-6 |

## Targets and results: 1.2 GHz grade

Figures come from closing-fast-1 (`make signoff GRADE=fast` from a clean
clone of commit ccee4e9) unless the last column says otherwise; limits are
those of the specification for this grade (`signoff/jialing_hdr_fast.limits.toml`).
SRAM paths, power and drop rest on the typical-only macro views, so those
figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, or OPEN with M4.W.5 alone | FAIL: routing (1 marker) and electrical (2 slew pins) fail, drc open on M4.W.5; 25 checks pass | closing-fast-1 |
| setup at SS, 0.63 V, 100 C, 5% OCV | 1.2 GHz (833 ps), slack >= 0 | +35.0 ps func (TT +184.7, FF +233.0), extracted | closing-fast-1 |
| hold at SS, TT and FF | slack >= 0 | +27.0 ps SS, +15.9 TT, +10.0 FF, both modes | closing-fast-1 |
| clocks | built trees, port registers near the mean arrival | clocks check passes (13 of 13); skew 46.3 ps, port skew 15.2 ps against 41.65; insertion 275.2 ps at SS (mean of the port registers) | closing-fast-1 |
| control clock | 600 MHz, clk / 2 | timed as a related clock; met | closing-fast-1 |
| size | about 50,000 placed cells, 20 SRAMs | 46,516 logic cells after synthesis, 65,948 at sign-off (no fill or tap); 20 SRAMs | closing-fast-1 |
| RTL | release 1.0's, NUM_DIRECTIONS 7 | unchanged: no path class needed an RTL change (`runs/fast_grade.rst`) | closing-fast-1 |
| outline | 706.32 x 144.72 um die | 102,218.6 um2, the 1.1 GHz grade's outline | closing-fast-1 |
| SLVT share | at most 28% of cells | 21.1% of 65,948 cells (13,930 SLVT), routed; the clock tree is SLVT by design | closing-fast-1 |
| static IR drop | within 3% a rail | 2.00% on VDD (14.0 mV), 1.89% on VSS (13.2 mV), estimate | closing-fast-1 |
| power | none set | 133.2 mW at TT on the workload at 1.2 GHz, 100.7 mW of it from the SRAMs' views, estimate | closing-fast-1 |
| LVS | clean | no open, short or port fault | closing-fast-1 |
| routing | clean | 1 marker (V6 cut spacing on one net, fail); no open or short; 643,599 um of signal wire | closing-fast-1 |
| DRC | no class beyond a stock block's | M4.W.5 only: 198 markers in the sample (open) | closing-fast-1 |
| slew | 0.32 ns | 2 pins over at SS (worst 0.472 ns), 1 at TT and FF (fail) | closing-fast-1 |
| global-route overflow | none | 8 tracks after the router's rip-up; 2 gcell edges over the adjusted capacity after the stage's repairs, all with free tracks | closing-fast-1 |
| throughput, latencies | 2 pixels a cycle; 3 line times + 48; metadata 4 | 2.000; 3 line times + 34; 4, RTL and routed netlist | closing-fast-1 (bench, gatesim) |
| bench, coverage, mutants, gatesim, equiv, rtl, crossings, grid | pass | all pass | closing-fast-1 |
| scan shift, routed netlist | every chain shifts | 8 chains of 1,350 to 1,351 flops pass | closing-fast-1 |
| hand-off views | checked against the layout | 21 of 21 checks pass (`make handoff GRADE=fast`) | closing-fast-1 |
| bus plan | routed slack per segment | every segment meets; tightest setup +119.4 ps (metadata, west pins to port register), line-buffer stations to macros +124.7 ps, tightest hold +16.2 ps | closing-fast-1 |
| four-state netlist simulation, floorplan check | pass | pass; floorplan 63 of 63 | closing-fast-1 |

## Closed and open

Closed: the specification and interface, the reference model and its cases,
the full RTL at size (frozen), the self-checking testbench, the constraints
of both modes, synthesis with equivalence, the floorplan with upright
response banks, the power grid with rail stacks that leave M4 its tracks,
scan swap and stitching, fenced bus stations, placement, the clock trees,
the SRAM pin pass with bar vias on the pins that have room, global routing
without overflow into detailed routing, detailed routing, fill, the ECO
stage on the sign-off's extraction, the final database and GDS from `make
final` alone, the full sign-off in `make signoff`, the scan shift simulation
on the routed netlist, the four-state netlist simulation, the Vt-share
check, the bus plan's routed slack per segment, and the hand-off views (GDS,
LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC) from `make
handoff`, with the integration notes in `doc/integration.rst`. For the
1.2 GHz grade: its locked limits and configuration, the grade's build
beside the 1.1 GHz one (`GRADE=fast`), the path classes at placement and
on the routed layout (no RTL change needed), the grade's clock tree (SLVT
buffers from `BUFx4` up, `ICGx5` gates: port skew 15.2 ps at sign-off
against 41.65), the route stage's hold margin at the line buffers (both
grades; hold closes at the flow's 10 ps margin in closing-fast-1), the
ECO's setup guard (both grades), timing at every corner in both modes, and
its hand-off views and own checks (`runs/fast_grade.rst`,
`runs/hold_estimate.rst`).

Open:

- M4.W.5 at the line-buffer SRAM pins, both grades (`signoff/pending`): the
  140.4 um core turns the 166.6 um macros on their side, and on 708 pins no
  M4 shape beyond the pin itself meets both the deck and the technology LEF.
  This is a limit of the kit's SRAM abstract under that turn, tried three
  ways (`runs/sram_access.rst`, `runs/sram_pin_routes.rst`,
  `runs/sram_pin_access.rst`). It needs a macro view from the memory's owner
  or a reviewed change of the memory arrangement.
- A release run that passes: `signoff run --release` accepts no open row,
  so it cannot pass while the M4.W.5 row stands.
- 1.2 GHz grade, electrical: 2 pins over the slew limit at the far loads of
  two line-buffer write nets that the SRAM pin pass routed over 148 and
  176 um of M2. Moving them onto M4 (a trial with M2 and M3 derated in
  the pin pass) left them at 388.7 and 328.2 ps: each net is one driver for
  three SRAM pins and a load up to 176 um away, which the route stage's
  slew repair, working on the global route's estimate, left as it was. The fix, a repair
  against the routed length, is not made; it reruns both grades
  (`runs/fast_grade.rst`).
- 1.2 GHz grade, routing: one V6 cut-spacing marker on one metadata net,
  left by the main router.
- Release 1.1 waits for a closing run of the 1.2 GHz grade that passes or
  is open on M4.W.5 alone.
- Slew at the line-buffer SRAM inputs, both grades, outside the sign-off's
  electrical check, which does not count these pins. On the sign-off's SS
  extraction (`make macro_pin_slew`), 67 of the 636 line-buffer input pins
  of closing-6 and 125 of closing-fast-1 are over the macro view's
  `default_max_transition` of 227 ps, which is also the top of its tables'
  slew range: worst 479.8 ps (`addr_in[9]`, slot 3, even side) and
  531.3 ps (`wd_in[17]`, slot 2, even side). The response banks' pins stay
  under it (worst 168.5 and 137.4 ps). The view's setup and hold tables are
  flat, so the sign-off's timing does not move with this slew; a real
  macro's would. The route stage's slew repair does not take the view's
  default as a limit on these pins (closing-fast-1's global route read
  324.1 ps at `addr_in[8]` of slot 0, odd side, and left it), and the SRAM
  pin pass routes the address and write nets alone. A trial with the limit
  written into a run-time copy of the view took every line-buffer input
  under 113.5 ps on the global route's estimate (161 buffers), not yet
  routed (`runs/sram_pin_slew.rst`). Not fixed: a fix changes the route
  stage of both grades.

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
sign-off run on the placed design and the floorplan check of the 1.1 GHz
grade, the lock and design items of the 1.2 GHz grade's configuration
(`make check_config GRADE=fast`), and ends with a pass and fail count. Single steps are `make bench`, `make synth`,
`make equiv`, `make place` and `make early`. `make cases` regenerates the
cases after a change to the model.

Every target builds the 1.1 GHz grade unless `GRADE=fast` selects the
1.2 GHz grade: `make signoff GRADE=fast`, `make handoff GRADE=fast` and so
on. The grades share the RTL, the constraints (each grade's period file in
`constraints/` sets the period that they read), the floorplan and the
flow; each has its sign-off configuration (`signoff/jialing_hdr.toml`,
`signoff/jialing_hdr_fast.toml`), design file (`design.json`,
`design_fast.json`) and build folders (`build/synth`, `build/flow` with the
stock flow's variant `base`; `build/synth_fast`, `build/flow_fast` with
variant `fast`), and the 1.2 GHz grade's own flow settings stand in
`flow/fast/config.mk` (`flow/grade.mk` lists it all).

The layout beyond placement runs outside CI. `make final` builds the clock
trees, both routing passes, the ECO stage (`flow/eco.tcl`: extraction and a
hold fix by Vt swaps on the routed database), the final database, its
extraction and the GDS in `build/flow/` (47 minutes from synthesis for
closing-5, 40 of them in the SRAM pin pass on 8 threads). A
stage runs again only when the content of a file that it reads changes:
the flow reads its scripts through copies in `build/flow/src/` that are
replaced only then. `make handoff` writes the hand-off views into
`build/handoff/` and `make bus_slack` times the bus plan's segments.
`make signoff` does all of this from a clean checkout, runs the sign-off
command (99 minutes on 12 threads for closing-5), then our own checks on
the routed design (the scan shift simulation, the Vt share, the four-state
simulation and the floorplan check), the hand-off views and the bus slack,
and exits with the sign-off's status. It took 2 hours 29 minutes for
closing-5.

Reports for closing work, each on one grade's build: `make grt` stops
after global routing, to judge a change there; `make path_classes` sorts a
stage's setup endpoints into classes by the units at their ends; `make
clock_ocv` measures a stage's clock tree and the margin that the derates
take on it; `make hold_estimate` compares the global route's hold estimate
with the routed layout; `make port_timing` (after `make handoff`) times
each interface on the final layout; `make macro_pin_slew` (after `make
handoff`) lists the slew at every SRAM input pin against the macro view's
limit.
