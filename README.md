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

![Routed layout of closing-9, the 1.1 GHz grade, N = 7: line-buffer macros in three rows along the south edge, response banks upright along the north edge east of the centre](runs/layout_routed.png)

![Routed layout of closing-fast-5, the 1.2 GHz grade, on the same floorplan](runs/layout_routed_fast.png)

## Status

Neither grade is signed off: both end SIGNOFF OPEN, with drc open on the
M4.W.5 row of `signoff/pending` alone. Release 1.2 (below) carries both,
rebuilt after the control reset repair of commit 9c8bff1
(`runs/control_reset.rst`).

- **1.1 GHz grade (`jialing_hdr`): SIGNOFF OPEN on closing-9, drc open on
  M4.W.5 alone.** Closing-9 is the flow of commit 9c8bff1 and `make
  signoff` on commit 4d817b5 in the same clone: 27 checks pass. Setup
  +44.6 ps at SS, hold +10.0 ps at FF, at the flow's 10 ps hold margin.
  Its hand-off views pass 21 of 21 checks, every bus segment meets, and no
  SRAM input is over its view's 227 ps.
- **1.2 GHz grade (`jialing_hdr_fast`): SIGNOFF OPEN on closing-fast-5,
  drc open on M4.W.5 alone.** Closing-fast-5 is the flow of the same commit
  and `make signoff GRADE=fast` on commit d1a9318: 27 checks pass. Setup
  +42.8 ps at SS, hold +9.29 ps at FF (0.71 ps under the flow's 10 ps
  margin, on a path from the `scan_in[1]` port; the check asks for 0).

M4.W.5 is a limit of the kit's SRAM abstract under the forced turn of the
line buffers: the deck found 218 markers (1.1 GHz, closing-9) and 198
(1.2 GHz, closing-fast-5) in its sample of 213 of the die's 1,065 windows,
all at line-buffer pins, from 708 line-buffer pins on the die whose only
legal entry is narrower than the rule (`runs/sram_pin_access.rst`); no
bank pin has a marker, and no other judged rule. Console lines:
`runs/signoff_closing9.txt`, `runs/signoff_closing_fast5.txt` (earlier
runs: `runs/signoff_closing8.txt`, `runs/signoff_closing_fast4.txt`,
`runs/signoff_closing6.txt`, `runs/signoff_closing_fast1.txt`,
`runs/signoff_closing5.txt`); figures written by the sign-off command:
`runs/signoff.csv`.

Closing-5 follows four closing runs, each ended by one cause that the next
commit removed: routing markers at four response-bank pins (closing-1,
fixed in 9be3878), the slew of one scan-enable leaf that the flow's timer
did not see (closing-2, 20f1f84), global-route overflow from the rail
stacks' M4 patch (closing-3, stopped after global route; 59356ff), and a hold
miss of 3.9 ps at FF on two SRAM inputs that the ECO's Vt swaps could not
reach (closing-4, stopped in sign-off; 0e58c0b). The 1.2 GHz grade's
closing-fast-1 failed on two slew pins at far line-buffer loads and one
router fault (fixed in 550922d), closing-fast-3 confirmed that fix
(closing-fast-2 was cut off),
and the slew at the SRAM inputs, which the sign-off does not count, was
fixed for both grades in 064f60d (`runs/sram_pin_slew.rst`). Closing-8 and
closing-fast-4 carried release 1.1.

Releases are named by commit. Release 1.0 is commit b695b46, with
closing-5's layout and views. Release 1.1 adds the 1.2 GHz grade and
carries closing-8's and closing-fast-4's layouts; it is commit fe1e6c2.
Release 1.2 repairs the control reset and the update request and carries
closing-9's and closing-fast-5's layouts; it is commit ffbdecc, whose
subject begins "Release 1.2" (`doc/release.rst`). The commits after it add bench
cases at the far edge of the control reset window and state in the
interface that a take during the control reset leaves the reset-pending
flag set; the RTL, constraints and layout are the release's. A release run
(`signoff run --release`) cannot pass on either grade, because it accepts
no open row and M4.W.5 stays open (`runs/closing_run.rst`).

RTL freeze: the RTL was frozen at commit afb3ec9 (NUM_DIRECTIONS 7 from commit
404e873) and changed once since, at 9c8bff1, for the control reset and the
update request, with the failing cases in its commit message. An RTL change
needs a reason from a report, a review or a failing test, written in its
commit message. The outline derived from that
netlist at 52% starting utilization and exactly 5:1 is 702.00 x 140.40 um of
core and 706.32 x 144.72 um of die (102,218.6 um2); the specification's
floorplan section gives the derivation.

## Targets and results: 1.1 GHz grade

Figures come from closing-9 (the flow of commit 9c8bff1, then `make
signoff` on commit 4d817b5 in the same clone) unless the last column says
otherwise;
`runs/table.rst` lists every run. SRAM paths, power and drop rest on the
typical-only macro views, so those figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, or OPEN with M4.W.5 alone | OPEN: drc open on M4.W.5; 27 checks pass | closing-9 |
| setup at SS, 0.63 V, 100 C, 5% OCV | 1.1 GHz, slack >= 0 | +44.6 ps func (TT +218.6, FF +286.1), extracted | closing-9 |
| hold at SS, TT and FF | slack >= 0 | +22.6 ps SS, +16.6 TT, +10.0 FF, both modes | closing-9 |
| clocks | built trees, port registers near the mean arrival | clocks check passes (13 of 13); skew 64.5 ps, port skew 21.7 ps against 45.45; insertion 334.0 ps at SS (mean of the port registers) | closing-9 |
| control clock | 550 MHz, clk / 2 | timed as a related clock; met | closing-9 |
| size | about 50,000 placed cells, 20 SRAMs | 46,237 logic cells after synthesis, 67,006 at sign-off (no fill or tap); 20 SRAMs | closing-9 |
| `NUM_DIRECTIONS` | 4 to 12, nearest 50,000 placed | 7 (N = 8 placed 54,829) | trial_size, fcd1c7b |
| outline | 5:1 from 52% starting utilization | 702.00 x 140.40 um core; 53.9% at sign-off | closing-9 |
| layers | signal M1 to M7, grid M8 and M9 | signals on M2 to M7; grid on M1, M2, M5, M8, M9 | closing-9 |
| SLVT share | at most 28% of cells | 7.2% (4,846 of 67,006 cells), routed | closing-9 |
| static IR drop | within 3% a rail | 1.83% on VDD (12.8 mV), 1.72% on VSS, estimate | closing-9 |
| power | none set | 120.5 mW at TT on the workload, 92.3 mW of it from the SRAMs' views, estimate | closing-9 |
| LVS | clean | no open, short or port fault | closing-9 |
| routing | clean | no marker, open or short; 634,890 um of signal wire | closing-9 |
| DRC | no class beyond a stock block's | M4.W.5 only: 218 markers in the sample, 708 line-buffer pins on the die (open) | closing-9 |
| slew | 0.32 ns | no pin over (worst 0.239 ns) | closing-9 |
| slew at the SRAM inputs | the macro views' 227 ps (not a sign-off item) | none over on 980 pins; worst 125.8 ps (`make macro_pin_slew`) | closing-9 |
| global-route overflow | none | 8 tracks after the router's rip-up; 5 gcell edges over the adjusted capacity after the stage's repairs, all with free tracks; the router ends with no marker | closing-9 (flow) |
| bus plan | routed slack per segment | every segment meets (30 segments, `doc/bus_plan.rst`); tightest setup +158.7 ps (metadata, west pins to port register), line-buffer stations to macros +213.9 ps, tightest hold +14.8 ps (pixel output, port register to east pins) | closing-9 |
| throughput | 2 pixels a cycle | 2.000, RTL and routed netlist | closing-9 (bench, gatesim) |
| pixel latency | at most 3 line times + 48 cycles | 3 line times + 34 cycles on every pixel, RTL and routed netlist | closing-9 (bench, gatesim) |
| metadata latency | exactly 4 cycles | 4 on every beat, RTL and routed netlist | closing-9 (bench, gatesim) |
| direction hysteresis | one cycle across both lanes | one register stage of multiplexers | RTL |
| bench, coverage, mutants, gatesim, equiv, rtl, crossings, grid | pass | all pass (lines 97.5%, branches 97.2%, mutants 100%) | closing-9 |
| scan shift, routed netlist | every chain shifts | 8 chains of 1,350 to 1,351 flops pass | closing-9 |
| four-state netlist simulation, floorplan check | pass | pass; floorplan 63 of 63 | closing-9 |
| hand-off views | checked against the layout | 21 of 21 checks pass | closing-9 |

## Targets and results: 1.2 GHz grade

Figures come from closing-fast-5 (the flow of commit 9c8bff1, then `make
signoff GRADE=fast` on commit d1a9318 in the same clone) unless the last
column says otherwise; limits are
those of the specification for this grade (`signoff/jialing_hdr_fast.limits.toml`).
SRAM paths, power and drop rest on the typical-only macro views, so those
figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, or OPEN with M4.W.5 alone | OPEN: drc open on M4.W.5; 27 checks pass | closing-fast-5 |
| setup at SS, 0.63 V, 100 C, 5% OCV | 1.2 GHz (833 ps), slack >= 0 | +42.8 ps func (TT +183.8, FF +223.9), extracted | closing-fast-5 |
| hold at SS, TT and FF | slack >= 0 | +23.0 ps SS, +15.1 TT, +9.29 FF, both modes | closing-fast-5 |
| clocks | built trees, port registers near the mean arrival | clocks check passes (13 of 13); skew 37.1 ps, port skew 17.4 ps against 41.65; insertion 283.7 ps at SS (mean of the port registers) | closing-fast-5 |
| control clock | 600 MHz, clk / 2 | timed as a related clock; met | closing-fast-5 |
| size | about 50,000 placed cells, 20 SRAMs | 47,055 logic cells after synthesis, 66,222 at sign-off (no fill or tap); 20 SRAMs | closing-fast-5 |
| RTL | the 1.1 GHz grade's, NUM_DIRECTIONS 7 | the same RTL, no change for this grade; the path classes were last sorted on closing-fast-4, where every class kept +31 ps or more (`runs/fast_grade.rst`) | closing-fast-5 |
| outline | 706.32 x 144.72 um die | 102,218.6 um2, the 1.1 GHz grade's outline; 53.8% at sign-off | closing-fast-5 |
| SLVT share | at most 28% of cells | 16.7% (11,075 of 66,222 cells), routed; the clock tree is SLVT by design | closing-fast-5 |
| static IR drop | within 3% a rail | 2.00% on VDD (14.0 mV), 1.89% on VSS (13.2 mV), estimate | closing-fast-5 |
| power | none set | 132.3 mW at TT on the workload at 1.2 GHz, 100.7 mW of it from the SRAMs' views, estimate | closing-fast-5 |
| LVS | clean | no open, short or port fault | closing-fast-5 |
| routing | clean | no marker, open or short; 641,284 um of signal wire | closing-fast-5 |
| DRC | no class beyond a stock block's | M4.W.5 only: 198 markers in the sample (open) | closing-fast-5 |
| slew | 0.32 ns | no pin over (worst 0.228 ns) | closing-fast-5 |
| slew at the SRAM inputs | the macro views' 227 ps (not a sign-off item) | none over on 980 pins; worst 101.3 ps (`make macro_pin_slew GRADE=fast`) | closing-fast-5 |
| global-route overflow | none | 11 tracks after the router's rip-up; 6 gcell edges over the adjusted capacity after the stage's repairs, all with free tracks; the router ends with no marker | closing-fast-5 (flow) |
| throughput, latencies | 2 pixels a cycle; 3 line times + 48; metadata 4 | 2.000; 3 line times + 34; 4, RTL and routed netlist | closing-fast-5 (bench, gatesim) |
| bench, coverage, mutants, gatesim, equiv, rtl, crossings, grid | pass | all pass (lines 97.5%, branches 97.2%, mutants 100%) | closing-fast-5 |
| scan shift, routed netlist | every chain shifts | 8 chains of 1,350 to 1,351 flops pass | closing-fast-5 |
| hand-off views | checked against the layout | 21 of 21 checks pass (`make handoff GRADE=fast`) | closing-fast-5 |
| bus plan | routed slack per segment | every segment meets; tightest setup +101.3 ps (metadata, west pins to port register), line-buffer stations to macros +155.2 ps, tightest hold +12.3 ps (metadata, port register to east pins) | closing-fast-5 |
| four-state netlist simulation, floorplan check | pass | pass; floorplan 63 of 63 | closing-fast-5 |

## Closed and open

Closed: the specification and interface, the reference model and its cases,
the full RTL at size (frozen, with the control reset repair of 9c8bff1),
the self-checking testbench, the constraints of both modes, synthesis with
equivalence, the equivalence of the placed netlist in CI, the floorplan
with upright response banks, the power grid with rail stacks that leave M4 its tracks,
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
buffers from `BUFx4` up, `ICGx5` gates: port skew 17.4 ps at sign-off
against 41.65 on closing-fast-5), the route stage's hold margin at the
line buffers (both grades), the ECO's setup guard (both grades), the split of far loads off
the line-buffer nets (1.2 GHz) and the rerouting of any router fault beyond
the 708 known pin-via patches (both grades), the slew limit of the SRAM
views written out for the layout's repairs (both grades: no SRAM input over
227 ps), and the closing runs of both grades on that flow, each SIGNOFF OPEN
on M4.W.5 alone (`runs/fast_grade.rst`, `runs/closing_run.rst`,
`runs/hold_estimate.rst`, `runs/sram_pin_slew.rst`). The control reset now
asserts at a `ctrl_clk` edge, a frame start sampled up to the first control
edge after the fall runs whole, and a take clears only the request that it
copied; both grades were laid out and signed off again on that RTL
(closing-9, closing-fast-5; `runs/control_reset.rst`).

Open:

- M4.W.5 at the line-buffer SRAM pins, both grades (`signoff/pending`): the
  140.4 um core turns the 166.6 um macros on their side, and on 708 pins no
  M4 shape beyond the pin itself meets both the deck and the technology LEF.
  This is a limit of the kit's SRAM abstract under that turn, tried three
  ways (`runs/sram_access.rst`, `runs/sram_pin_routes.rst`,
  `runs/sram_pin_access.rst`). It needs a macro view from the memory's owner
  or a reviewed change of the memory arrangement.
- A release run that passes: `signoff run --release` accepts no open row,
  so it cannot pass while the M4.W.5 row stands. It was not run on release
  1.1's or release 1.2's layouts.
- Hold at FF of the 1.2 GHz grade: +9.29 ps at sign-off on closing-fast-5,
  0.71 ps under the flow's 10 ps margin, from the `scan_in[1]` port to a
  scan input. The flow's final report read +10.1 ps as the worst hold at
  FF, on its own extraction. The check passes (it asks for 0 ps).
- Without the input driver, as the timing models are written, `scan_in[1]`
  reads -1.6 ps of hold at FF on closing-9 and -5.6 ps on closing-fast-5
  (`make port_timing`, `doc/integration.rst`); a chip that times the models
  must drive the scan inputs no faster than the constraints' driver, with
  which the flow repairs hold.
- Hold estimate: the route stage adds 44 ps of hold margin at the
  line-buffer clock pins against a global-route estimate that reads the
  SRAM write inputs' hold too high, by up to 43.6 ps where first measured
  and by 31.7 to 52.4 ps on closing-fast-1 (`runs/hold_estimate.rst`,
  `runs/fast_grade.rst`). The estimate itself is not corrected; the ECO
  stage closes the rest on the routed extraction.
- The 1.1 GHz grade's SLVT share was 7.6% on closing-6, 13.5% on closing-8
  and 7.2% on closing-9, on flows that differ little; which stage chooses
  the SLVT cells, and why the share moves this much between runs, was not
  traced. Both grades stay within the 28% cap.
- The 1.2 GHz grade's clock tree keeps about 3 levels below the clock
  gates; a tree with fewer levels there and an own trunk along the strip
  were not tried (`runs/fast_grade.rst`).
- Global routing leaves a few gcell edges over the adjusted capacity after
  its repairs (5 on closing-9, 6 on closing-fast-5), all with free tracks;
  detailed routing ends with no marker on both.
- CI's equivalence of the placed netlist holds `scan_en` at 0, so the scan
  path is checked only by the scan shift simulation; the layout after
  placement is proved equal only in the sign-off.
- The reference model differs from the RTL and the interface for a
  frame-start beat sampled less than 4 cycles before a whole frame's frame
  done: it moves frame done to 4 cycles after that beat. No case drives
  this (`doc/verification.rst`, known gaps).
- `make signoff` was not run on the release commit itself; the sign-off
  runs of release 1.2 ran on 4d817b5 and d1a9318, whose build and sign-off
  inputs are the release's.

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
synthesis, equivalence of the netlist with the RTL, placement, equivalence
of the placed netlist with the RTL and its fault case, the early sign-off run
on the placed design and the floorplan check of the 1.1 GHz
grade, the lock and design items of the 1.2 GHz grade's configuration
(`make check_config GRADE=fast`), and ends with a pass and fail count. Single steps are `make bench`, `make synth`,
`make equiv`, `make place`, `make equiv_placed` and `make early`. `make cases` regenerates the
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
extraction and the GDS in `build/flow/` (14 minutes from synthesis for
closing-9 and for closing-fast-5, each beside the other on a 15-core
machine; 47 minutes for closing-5 on an older machine). A
stage runs again only when the content of a file that it reads changes:
the flow reads its scripts through copies in `build/flow/src/` that are
replaced only then. `make handoff` writes the hand-off views into
`build/handoff/` and `make bus_slack` times the bus plan's segments.
`make signoff` does all of this from a clean checkout, runs the sign-off
command (45 minutes on 12 threads for closing-9, 51 for closing-fast-5), then our own checks on
the routed design (the scan shift simulation, the Vt share, the four-state
simulation and the floorplan check), the hand-off views and the bus slack,
and exits with the sign-off's status. It took 64 minutes for
closing-fast-4 from a clean checkout; on closing-9's and closing-fast-5's
built layouts it took 47 and 53 minutes.

Reports for closing work, each on one grade's build: `make grt` stops
after global routing, to judge a change there; `make path_classes` sorts a
stage's setup endpoints into classes by the units at their ends; `make
clock_ocv` measures a stage's clock tree and the margin that the derates
take on it; `make hold_estimate` compares the global route's hold estimate
with the routed layout; `make port_timing` (after `make handoff`) times
each interface on the final layout; `make macro_pin_slew` (after `make
handoff`) lists the slew at every SRAM input pin against the macro view's
limit.
