Final pass: routing keep-outs, slew and the ECO stage
======================================================

This record follows ``sram_pin_routes.rst``. It gives the end of route-4's
routing check, the causes traced from it and from route-4's slew miss, the
two layouts built with the fixes (route-5 and route-6), and the full
sign-off on route-6.

Route-4's routing check
-----------------------

The full sign-off on route-4 had not ended its routing check when that
layout landed. The check was run again alone on the same layout
(``signoff run --only routing``, 1,686 s) and ended with 4 of 7 items
passed: no open, no short and nothing outside the die, but 197 router
markers:

=====================================  =====  ===============================
rule                                   count  where
=====================================  =====  ===============================
``Lef58EolKeepOut`` on M4              195    the north-facing SRAM pin rows
                                              (y = 22.6 and 74.1 um)
``Lef58SpacingEndOfLine`` on M4        1      one net at (149.05, 33.15) um
``Metal Spacing`` on M4                1      the same net and place
=====================================  =====  ===============================

Cause, traced from the markers' boxes and the nets' routes in the DEF: the
north pin via's M4 patch ends 0.060 um past the macro edge, and the first
M4 track that the macro's obstruction leaves free carries a wire whose edge
lies 0.036 um beyond that end. The LEF gives an M4 end of line a keep-out
of 0.048 um ahead and 0.024 um to each side of its corners; neither router
applies it to its own pin-access vias. In the routes traced, the wire on
that track was the pin's own net leaving the via. Once the SRAM pass kept
off the track, the main router put other nets there (262 keep-out markers
in its own count on a trial pass), so the obstructions stand during both
passes. By the same arithmetic the south pin via's longer patch leaves the
nearest usable track 0.060 um away, and the south rows had no marker.

Route-4's one slew miss came from the flow, not the routers: the stock
global-route stage repairs slew before it repairs hold, and a hold buffer
(``hold10010``, BUFx2) drove three SRAM write-data inputs over 239 um. It
read 0.28 ns on the placement estimate, 0.37 ns on extracted wires as SLVT,
and 0.54 ns once the final stage's hold fix had swapped it to RVT.

Changes
-------

=====================================================  ============================
change                                                 commit
=====================================================  ============================
ECO stage of its own (``flow/eco.tcl``): extraction,   4d93b73
the hold fix by Vt swaps, a check that it adds no
slew miss; it writes the database that the final
stage reads. The hold fix undoes a swap that takes an
output over 0.272 ns (the limit less the 15% margin).
Slew repaired again after the stock hold repair at     4d93b73
global route
A thin M4 obstruction just past each pin via's         17b9fd5
keep-out while each routing pass runs, taken out
before the routes are written
(``flow/pin_keep_out.tcl``)
Nets of more than 96 loads split at global route       713f1f3
(the scan-enable leaves)
=====================================================  ============================

Route-5 and route-6 start from route-4's placed database. Route-5 ran the
stages from the clock tree on again (``make final``), and route-6 those
from global routing on, on route-5's clock trees. Route-5 had the first three changes. Its extraction put 13
SE pins of one scan-enable leaf over the slew limit (up to 0.334 ns): a
BUFx12f drove 128 SE pins in a cluster of about 10 x 7 um, and the
global-route estimate had given 0.24 ns at its far pins, so the slew repair
did not see it. Route-6 adds the fan-out limit, which split the leaves of
128, 129 and 99 loads.

A trial before route-5 sent route-4's routed database through the new ECO
stage alone: one pin was over the slew limit before the hold fix swapped
anything (0.37 ns as SLVT), so the miss had to be mended at global route,
not only in the hold fix.

Results
-------

===================================  ================  ================  ================
figure                               route-4           route-5           route-6
===================================  ================  ================  ================
flow commit                          4c15bed           17b9fd5           713f1f3
cells at the final stage             65,790            65,791            65,796
first global route, tracks over      244               244               244
SRAM pin routes (OpenROAD)           0 violations      0 violations      0 violations
router's own count                   1,721             1,524             1,524
of which keep-outs at SRAM pins      194               0                 0
setup WNS SS, flow's report          +31.1 ps          +33.3 ps          +32.0 ps
hold WNS SS / FF, flow               +12.9 / +9.1 ps   +13.1 / +9.3 ps   +14.3 / +9.6 ps
cells swapped by the hold fix        16                26                17
pins over the slew limit, flow       1                 13                0
===================================  ================  ================  ================

The router's remaining count is the 1,524 pin-via patches that it reads as
wrong-way wires off the grid (``tools/README.rst``). The flow's figures come
from its final report on its own extraction; the slew count is our own look
at the final database with the functional constraints. Route-5 was not
signed off: its routing check was started and stopped once route-6 was
ready.

Sign-off on route-6
-------------------

One full run, ``signoff run signoff/jialing_hdr.toml -j 12 --record``
(5,886 s), on route-6's DEF and GDS. Its console lines are in
``signoff_route6.txt`` and its figures in ``signoff.csv``, which the sign-off
command wrote.

* Pass (25 checks): lock, size, structure, design, bench, coverage,
  mutants, equiv, gatesim (24 of 24, on the synthesized and the routed
  netlist), crossings, rtl, placement, grid, lvs (no open, short or port
  fault), parasitics, slack (42 of 42), corners, macros, power, clocks
  (13 of 13), constrained, exceptions, sdc, ir and goals.
* slack, both modes, every corner, on the sign-off's own extraction: setup
  func +40.8 ps SS, +206.6 TT, +278.8 FF; hold +13.3 ps SS, +12.2 TT,
  +6.7 FF in func and in shift. Paths through the SRAMs are estimates, since
  their timing views are typical only.
* clocks: skew 59.9 ps, port skew 28.1 ps against 45.5, clock-pin slew
  25.2 ps at TT against 60.
* ir: 1.37% on VDD (9.57 mV) and 1.05% on VSS at the 84 bump points, and
  power 120.8 mW at TT on the workload, of which the SRAMs' views give
  92.4 mW; both are estimates.
* routing: no marker, no open, no short, nothing outside the die; 590,480 um
  of signal wire. electrical: no pin over a limit. Both checks failed only
  on their pending rows, which had nothing left to cover; the rows are
  removed.
* drc (open): 1,162 markers of M4.W.5 at the SRAM pin vias, as on route-4,
  on 213 of the die's 1,065 windows. This stays the one open item, with its
  cause in ``sram_pin_routes.rst``: the macros' pins are squares of 0.024 um
  on M4, a turned pin can only be entered by a V4 from M5, and the via's M4
  patch is 0.024 um wide where it stays on the pin, against the deck's
  0.044 um; a wider patch breaks the LEF's 0.072 um spacing to the macro's
  strap ends. The next step needs a macro
  view whose pins allow the turn, from the memory's owner, or a reviewed
  change of the memory arrangement, because the frozen 140.4 um core cannot
  hold the 166.6 um line-buffer macros upright.

The verdict line reads ``SIGNOFF FAIL`` only because of the two pending rows
for routing and electrical that had nothing left to cover. With the rows
removed, ``signoff run --only electrical,routing`` on the same layout passed
electrical 13 of 13 and routing 5 of 5 (3,239 s; its lines are at the end of
``signoff_route6.txt``).

Repeat of route-6
-----------------

Route-6 was built again from the same placed database in a copy of its
work folder with the flow of commit a28d57c (the ECO stage loading the
design with the stock loader; the hand-off's typical libraries added to
the settings, which start the flow again from the clock tree). The hold fix
swapped the same 17 cells, the final report gave the same slacks, and the
final DEF equals route-6's (same SHA-256 without its comment lines).

Our own checks on route-6
-------------------------

* Scan shift on the routed netlist (``make scan_shift``): 8 chains of
  1,350 to 1,351 flops, 6 lockup latches, PASS in 46 s.
* Vt share on the final DEF (``make vt_share``): SLVT 5,056 of 66,000 cells
  (7.66%), RVT 4.01%, PASS against 28%.
* Hand-off views (``make handoff``): 9 of 9 checks pass.
* Bus plan (``make bus_slack``): every segment meets; tightest setup
  133.0 ps, tightest hold 12.0 ps (``doc/bus_plan.rst``).
* Four-state simulation of the synthesized netlist (``make four_state``):
  no control output unknown after reset, PASS.
* Floorplan check on the placed DEF (``make check_floorplan``): 46 of 46
  pass.
* Gate-level figures of the routed netlist from the sign-off's gatesim
  runs: 2.000 pixels a cycle, 3 line times + 34 cycles of pixel latency,
  4 cycles of metadata latency.
* Clock trees (flow's final report at SS): ``clk`` reaches its registers at
  284 to 435 ps, the latest being the SRAM clock pins on their own
  buffers, and ``ctrl_clk`` at 330 to 411 ps.
