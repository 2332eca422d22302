Closing run
===========

Closing-8
---------

Closing-8 is ``make signoff`` from a clean clone of commit 96b2972 (the
flow of 064f60d; the commits after it change run records only) with an
empty build folder: the 1.1 GHz grade on the flow that release 1.1 ships
for both grades, with the route stage's far-load split (set for the
1.2 GHz grade only), the rerouting of router faults beyond the 708 known
pin-via patches, and the SRAM timing views with the data inputs' slew
limit (run record "Slew at the SRAM inputs"). Since these change stages
that both grades share, the 1.1 GHz grade was signed off again. Its flow
ran from 16:20 to 16:37 UTC on 2026-12-22 beside the 1.2 GHz grade's
closing run (closing-fast-4), and its sign-off from 17:23 to 18:16 on 12
threads, once that run had ended. The final DEF is byte for byte trial
sram-slew-2's (1.1 GHz). Verdict:

::

    SIGNOFF OPEN jialing_hdr (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

drc is open on the M4.W.5 row alone (206 markers in the sample, as on
closing-5 and closing-6); every other check passed or had nothing to
judge. Console lines: ``signoff_closing8.txt``; figures: ``signoff.csv``
(rows ``jialing_hdr``).

=====================================  ==========================  ==========================
figure                                 closing-8                   closing-6
=====================================  ==========================  ==========================
setup, func, SS / TT / FF              +47.4 / +231.1 / +285.4 ps  +36.8 / +223.3 / +286.7 ps
hold, SS / TT / FF, both modes         +19.6 / +12.8 / +10.0 ps    +24.0 / +14.2 / +10.0 ps
slew, worst at SS (limit 320 ps)       230.5 ps, no pin over       288 ps, no pin over
routing check                          5 of 5, no marker           5 of 5, no marker
clock port skew at SS (limit 45.45)    36.1 ps                     38.7 ps
register tree skew at SS               53.6 ps                     56.7 ps
IR drop VDD / VSS (estimate)           1.83% / 1.72%               1.83% / 1.72%
power at TT, 1.1 GHz (estimate)        120.4 mW                    120.6 mW
signal wire                            637,172 um                  635,939 um
cells at sign-off                      67,095                      65,446
cell area                              9,396.6 um2                 9,303.9 um2
SLVT share, routed (our check)         9,059, 13.5%                7.59%
SRAM inputs over 227 ps (SS)           0 of 980; worst 124.8 ps    67 of 636 line-buffer
                                       (a line buffer's clock)     pins; worst 479.8 ps
=====================================  ==========================  ==========================

The worst setup path at SS lies in lane 1's merge (``fraction_long_20[1]``
to ``u_radiance.column1_21[26]``); the worst hold, +9.999 ps at FF in
both modes, is a scan link inside the same lane
(``fraction_short_21[0]`` to ``u_radiance.column0_22[2]/SI``), at the
flow's 10 ps margin. The SLVT share rose from 7.59% to 13.5% (of a 28%
cap), with the 40 buffers that placement's repair now puts on the SRAM
inputs and 123 ECO swaps (closing-6: 27); which stage chose the added
SLVT cells was not traced.

Our own checks on closing-8: scan shift on the routed netlist PASS (8
chains of 1,350 to 1,351 flops, 6 lockup latches), Vt share PASS (9,059
SLVT of 67,095 cells, at most 18,786), four-state PASS, floorplan check
63 of 63, hand-off views 21 of 21, bus slack every segment meets
(tightest setup +155.8 ps on the metadata west pins to the port register,
line-buffer stations to macros +194.8 ps, tightest hold +16.9 ps on the
metadata port register to the east pins). ``make macro_pin_slew`` on the
sign-off's SS extraction: no SRAM input over its view's 227 ps. ``make
port_timing`` (setup at SS, hold at FF, ps): ``pix_in`` +288.1 / +35.7,
``meta_in`` +151.1 / +40.2, ``pix_out`` +396.1 / +43.0, ``meta_out``
+290.9 / +42.5, AXI inputs +316.9 / +11.1, AXI outputs +682.7 / +50.2,
``scan_in`` hold in ``func`` +19.5; without the input driver, +4.7 ps of
hold from ``axi_bready`` and +9.1 ps from ``scan_in[1]``.

The routed picture in the README (``layout_routed.png``) is now
closing-8's.

Closing-7 (stopped)
-------------------

Closing-7 was ``make signoff`` from a clean clone of commit 3f41687 (the
flow of 550922d). Its final DEF equalled closing-6's (the far-load split
is off for this grade, and no router fault beyond the 708 patches
occurred), with 27 ECO swaps and a final report of +27.6 ps of setup and
+10.2 ps of hold. Its sign-off was stopped after 10 checks had passed,
when the SRAM input fix (commit 064f60d) replaced this flow; closing-8
is its replacement.

Closing-6
---------

Closing-6 is ``make signoff`` from a clean clone of commit ccee4e9 with an
empty build folder: the 1.1 GHz grade on the flow that both grades now
share (the route stage's hold margin at the line buffers, the ECO's setup
guard, the grade's build folders and period file). Its flow ran from 01:46
to 02:42 UTC on 2026-12-22 beside the 1.2 GHz grade's closing run, and its
sign-off from 04:35 to 06:10 on 12 threads, once that run's sign-off had
ended. Verdict:

::

    SIGNOFF OPEN jialing_hdr (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

drc is open on the M4.W.5 row alone (206 markers in the sample, as on
closing-5). Setup +36.8 ps at SS in the ``func`` mode (TT +223.3, FF
+286.7); hold +24.0 ps at SS, +14.2 at TT and +10.0 at FF in both modes,
where closing-5 had +7.5 ps at FF: the route stage's hold margin
(``hold_estimate.rst``) brings the flow's 10 ps target to the sign-off.
Electrical passes 13 of 13 (worst slew 288.2 ps at SS), clocks 13 of 13
(port skew 38.7 ps against 45.5), routing 5 of 5 (635,939 um of signal
wire), IR 1.83% on VDD and 1.72% on VSS, power 120.6 mW at TT (estimates),
65,446 cells, 7.59% SLVT. Own checks: scan shift 8 chains PASS, Vt share
PASS, four-state PASS, floorplan check 63 of 63, hand-off views 21 of 21,
bus slack every segment meets (30 segments; tightest setup +115.6 ps on the
line-buffer address from the west station to the macros, tightest hold
+15.6 ps on the pixel output's port register to the east pins). The run's
``make signoff`` ended with exit status 0 at 06:12 UTC. Console lines:
``signoff_closing6.txt``; figures in ``signoff.csv`` (rows ``jialing_hdr``). The README's
layout picture (``layout_routed.png``) is closing-6's final layout.

Closing-5
---------

The closing run of the committed flow is closing-5, ``make signoff`` from a
clean clone of commit 0e58c0b: SIGNOFF OPEN with drc open on M4.W.5 alone,
the row in ``signoff/pending``. Closing-1 to closing-4 each ended on one
cause, recorded below with the commit that removed it.

Closing-1 is ``make signoff`` from a clean clone of commit e2a0540 with an
empty build folder: synthesis, placement, the clock trees, both routing
passes, the ECO stage and the final database, then the sign-off command in
full (both modes at SS, TT and FF), our own checks on the routed design, the
hand-off views and the bus slack. It started at 10:36 and ended at 13:27
(UTC, 2026-12-21): 47 minutes to the final database, 40 of them in the SRAM
pin pass, and 117 minutes of sign-off on 12 threads. Its verdict line:

::

    SIGNOFF FAIL jialing_hdr (not signed off): 26 passed; failed: routing; open: drc;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off's console lines are in ``signoff_closing1.txt``, with the
build folder's path shortened to ``build``. The figures that it recorded in
``signoff.csv`` have since been replaced by closing-2's. Its global route gave the same overflow
and slack as the closing-place row of ``table.rst`` (81 tracks, +33.5 ps),
which ran the same flow in another work folder.

Routing check: 13 markers at four bank pins
-------------------------------------------

The routing check failed on 13 markers of the router's checker, all on M4
and all at response-bank pins:

::

    Metal Spacing/M4: VDD and net9388 at 470.811 132.432 um
    Metal Spacing/M4: VDD and net9388 at 504.947 132.432 um
    Metal Spacing/M4: VDD and u_merge._0308_ at 504.947 111.612 um
    Metal Spacing/M4: VSS and u_merge.g_lane[1].g_bank[2].u_bank._02_ at 504.947 135.852 um
    (and 9 end-of-line, keep-out and corner markers at the same three points)

The points are ``wd_in[27]`` of lane 1's banks 0 and 2, ``rd_out[21]`` and
``addr_in[0]`` of lane 1's bank 2. Each of these pins stands 0.024 um in
front of, or beside, the end of one of the bank's own M4 supply straps,
which is the macro's own drawing. The final database enters each of them
with a stock ``VIA45`` dropped on the pin from an M5 track that lies 4 or
20 nm inside the bank's edge (the mirrored banks put their pin edge on the east
side, off the M5 track phase). The via's M4 reaches 0.023 um either side
of the cut, so it overhangs the pin towards the strap by 3 to 19 nm, and
that overhang is the router's own shape within 0.072 um of wide metal. Of
the 600 bank pins, 595 were entered along M4 from outside the macro and
five by a ``VIA45`` on the pin, and the fifth of those has no marker. The
SRAM pin pass's own result (``5_2_sram.def``) still entered ``wd_in[27]``
along M4 and its checker found nothing at the banks, so the vias came from
a later pass that routed these nets again: the main router or the ECO
stage, which read the same view. We did not trace which.

The cause is the routing view, not the banks' place: the access windows in
the M4 obstruction were made for the turned line-buffer pins, which can only
be entered from M5, and the view script gave them to the banks too after the
banks were stood upright. The kit's obstruction, which covers the whole
bank, lets the router enter an upright pin only along M4, as
``sram_access.rst`` found. Commit 9be3878 builds the banks' view with the
kit's obstruction (``scripts/sram_view.py --upright``); the line-buffer view
is unchanged, byte for byte.

DRC
---

drc is open on one rule, M4.W.5, with 206 markers on the deck's sample of
213 of the die's 1,065 windows. ``scripts/sram_pin_count.py`` places every
marker at a line-buffer pin via (103 pins, two markers each), and none at a
bank: the sample held 133 of the 600 routed bank pins.

=====================  ============  ==============  ==================  ===================
macro                  markers       pins marked     routed pins in      routed pins on die,
                                                     sample              by pin via
=====================  ============  ==============  ==================  ===================
line buffer            206           103             136                 924: 708 narrow pin
                                                                         via, 210 bar, 6 VIA45
response bank          0             0               133                 600: 595 along M4,
                                                                         5 VIA45
die                    206           103             269                 1,524
=====================  ============  ==============  ==================  ===================

The 708 pins with the narrow pin via are the class (b) and (c) pins of
``sram_pin_access.rst`` (59 of the 77 routed pins of each line buffer), so
a full deck run would give 1,416 markers. This is the row that
``signoff/pending`` keeps open. The 33 sampled line-buffer pins without a
marker carry the bar via. Six of the 216 bar pins came out of the main
route with the stock ``VIA45`` instead, which the router's checker passes.

The flow's figures
------------------

Global routing ended its rip-up with 81 tracks of overflow on 78 gcell
edges (``5_1_grt.log``), and the stored global routes after the stage's
repairs read 69 tracks on 68 gcell layers: 38 on M4, 29 on M6 and 2 on M2,
39 of them in the dense centre of the band and 15 inside the register
file's fence (``scripts/congestion_report.tcl`` on ``5_1_grt.odb``).

.. image:: congestion_closing_M4.png

The SRAM pin pass kept 264 M4 spacing markers through its 20 iterations,
all at the turned class (a) pins, where pin access chose the stock
``VIA45`` with a minimum-area patch. ``scripts/sram_pin_bars.py`` then put
the bar via on 216 pins and dropped 215 of those patches. The main router
ended with its own count of 721: 708 ``RightWayOnGridOnly`` (the narrow pin
vias, which it reads as wrong-way wire, ``tools/README.rst``) and the 13
markers above. The ECO stage's hold fix swapped 17 cells and ended at
+10.0 ps of hold and +39.7 ps of setup on OpenROAD's extraction. The final
report gave +36.9 ps setup at SS and +9.9 ps hold at FF.

Before and after
----------------

Route-6 is the layout before these changes (flow 713f1f3). Slack is
the sign-off's, on its own extraction. Paths through the SRAMs, the power
and the drop rest on the SRAMs' typical-only views and are estimates.

==========================================  ============================  ============================
figure                                      route-6                       closing-1
==========================================  ============================  ============================
verdict                                     FAIL (two pending rows left   FAIL (routing), drc open
                                            with nothing to cover)
drc, M4.W.5 markers in the sample           1,162 (306 line buffer,       206 (206 line buffer,
                                            856 bank)                     0 bank)
drc, pins with the narrow via on the die    1,524                         708
drc, other rules judged                     none                          none
router's checker (sign-off routing)         0                             13, at four bank pins
router's own count                          1,524                         721
global-route overflow, tracks               244                           81
setup, func, SS / TT / FF (ps)              +40.8 / +206.6 / +278.8       +45.0 / +213.8 / +297.1
setup, shift, SS (ps)                       not recorded                  +4,622.6
hold, func, SS / TT / FF (ps)               +13.3 / +12.2 / +6.7          +24.3 / +15.7 / +10.0
hold, shift, SS / TT / FF (ps)              +13.3 / +12.2 / +6.7          +24.3 / +15.7 / +10.0
clock skew / port skew, SS (ps)             59.9 / 28.1                   57.3 / 36.1 (limit 45.5)
slew, worst pin (ns, limit 0.32)            no pin over                   0.313, no pin over
cells (sign-off placement, no fill or tap)  66,000 (Vt count)             67,826
SLVT share (RVT)                            7.66% (4.01%)                 12.35% (0.02%)
signal wire (um)                            590,480                       642,506
power at TT (mW)                            120.8                         121.0
static drop VDD / VSS                       1.37% / 1.05%                 1.49% / 1.37%
==========================================  ============================  ============================

What each change shows here:

* Upright banks: no M4.W.5 marker at a bank, against 856 in route-6's
  sample, and the global-route overflow fell from 244 to 81 tracks with the
  lower placement density (``overflow_closure.rst``). The four bank pins
  with a via from inside the edge are the new fault, fixed in 9be3878.
* Bar vias: 210 class (a) line-buffer pins carry the bar and have no marker.
  The pending row now counts only the 708 pins that the straps crowd.
* Hold target: the sign-off reads +10.0 ps at FF where the ECO stage read
  +10.0 ps on OpenROAD's extraction (``hold_correlation.rst``); route-6
  read +6.7 ps against the flow's +9.6 ps.
* RVT cells: 16 remain (0.02%), from 2,785 after placement in route-6
  (``rvt_cells.rst``).
* Bus stations: every station lies in its window in the floorplan check,
  and the bus slack is in ``doc/bus_plan.rst``.

Closing-2
---------

Closing-2 is ``make signoff`` from a clean clone of commit 9be3878 with an
empty build folder, started at 13:24. The banks' view now keeps the kit's
obstruction, and the floorplan and placement read it, so the placement is
not closing-1's: 65,253 cells after global routing against 67,622, with 87
tracks of overflow after the router's rip-up and +25.9 ps of setup at SS
(flow's figures). The SRAM pin pass again ended with 263 markers at the
class (a) pins, and the bar script put 216 bars and dropped 215 patches.
The main router's own count was 708, every one a ``RightWayOnGridOnly`` pin
via, with no marker at a bank. The ECO stage swapped 29 cells for hold
(+10.0 ps hold, +37.0 ps setup on OpenROAD's extraction), and the final
report gave +31.0 ps setup at SS and +10.0 ps hold at FF. The final database
was written at 14:15.

The routing check, run alone on closing-2's layout while its full sign-off
went on (``signoff run --only routing``, 2,599 s), passed 5 of 5: no marker
of the router's checker, no open, no short, 642,813 um of signal wire. The
full sign-off's drc found M4.W.5 alone, 182 markers in its sample of 213
windows, all at line-buffer pin vias (91 pins of the 120 routed line-buffer
pins in the sample) and none at a bank (186 bank pins in the sample). All
600 bank pins are now entered along M4, with no ``VIA45`` on any of them.
The line buffers have the same 708 narrow pin vias and 210 bars as in
closing-1.

Closing-2's full sign-off ended at 16:08 with this verdict (console lines in
``signoff_closing2.txt``, recorded figures in ``signoff.csv``):

::

    SIGNOFF FAIL jialing_hdr (not signed off): 26 passed; failed: electrical; open: drc;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Its routing check passed 5 of 5 in the full run as well. The routed layout
picture in the README (``layout_routed.png``) was closing-2's then; it is now closing-6's. Our own checks on
closing-2 all passed: scan shift (8 chains, 48 s), Vt share (SLVT 7,419 of
65,456 cells, 11.3%), four-state simulation, the floorplan check (63 of 63)
and the hand-off check (21 of 21); the bus slack ran.

The electrical check failed in both modes at SS on 11 pins over the
0.32 ns slew limit:

::

    u_direction.g_stage_gate[10].u_gate.u_icg/SE    0.320000    0.386391   -0.066391 (VIOLATED)
    u_direction.g_stage_gate[11].u_gate.u_icg/SE    0.320000    0.385833   -0.065833 (VIOLATED)
    u_direction.g_lane[0].u_lane.centre_14[10]$_DFF_P_/SE    0.320000    0.372112   -0.052112 (VIOLATED)
    ...
    rebuffer845/Y                           0.320000    0.371523   -0.051523 (VIOLATED)

All 11 are on one leaf of the scan enable's tree, an ``INVx1`` (SLVT)
driving ten SE pins in the direction unit. The functional constraints hold
``scan_en`` at 0, and the flow's timer then starts the scan enable's tree
from an ideal edge: on the sign-off's own SS parasitics it read 0.09 ns at
these pins, and 0.39 ns once the case analysis was lifted. The slew repair
and the ECO stage's slew count therefore never saw the tree, while the
sign-off's timer propagates its slews in both modes. Closing-1 had the same
blind spot and passed by chance (its worst slew was 0.313 ns, on another
net).

Commit 20f1f84 lifts the case analysis while the slew repair at global
route runs and while the ECO stage counts slew. Judged at global route on
closing-2's clock-tree database, the repair found 18 slew violations where
it had found 2, added 30 buffers and resized 15 cells; the two gate pins
read 0.175 ns on the global-route estimate, against 0.391 ns before, with
no pin over the limit and setup and hold at global route unchanged
(+25.9 ps at SS, +10.0 ps at FF). No routed layout with this change has
been signed off yet.


Closing-3 and closing-4
-----------------------

Closing-3 is ``make signoff`` from a clean clone of commit 9382e46 (the slew
fix and its records), started at 16:38. Its global route gave the figures of
slew-grt (87 tracks of overflow, +25.9 ps at SS), and it was stopped in the
SRAM pin pass once the cause of the overflow was found
(``overflow_closure.rst``): the rail stacks' M4 patch. Commit 59356ff
builds the rail stacks with their own V4 via on an M4 track and gives the
bank stacks two rows of cuts.

Closing-4 is ``make signoff`` from a clean clone of 59356ff, started at
17:02. Global routing left 1 track of overflow after its rip-up and none
after the stage's repairs, with +22.3 ps of setup at SS and +10.0 ps of hold
at FF (64,700 cells). The SRAM pin pass ended with 260 markers at the class
(a) pins, the bar script put 216 bars and dropped 210 patches, and the main
router's own count was 708, the narrow pin vias as before. The final
database was written at 17:46. The ECO stage then swapped 28 cells and
stopped with hold at -3.0 ps at FF on its extraction, and the final report
read -3.9 ps on two SRAM inputs:

::

    Startpoint: u_front.u_line_buffer.u_east_station.write_data[16]$_DFF_P_
    Endpoint: u_front.u_line_buffer.g_slot[5].u_even.u_macro
      ...write_data[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)        51.93   244.96
      u_front.u_line_buffer._1203_/Y (INVx8_ASAP7_75t_R)      18.05   263.01
      ...g_slot[5].u_even.u_macro/wd_in[16]                   33.76   296.77
      sram_clock_buffer_10/Y (BUFx3_ASAP7_75t_SL)                     243.68
                                                    -3.91   slack (VIOLATED)

Every cell that the hold fix could swap was at its limit: the flop and the
inverter were RVT, and the SRAM's clock buffer SLVT. Global routing had
read +23.3 ps on the same path, because its estimate of the net from the
inverter to the four macros held 59 um of M2 and 77.5 ps of wire delay,
where the SRAM pin pass routed it on M4 to M6 with 33.8 ps. Over all 960
timed SRAM inputs, the final hold slack was within 11.3 ps of the global
route's figure or better for 99% of them, and the two failing ones lost 26
and 22 ps.

The sign-off had passed lock, size, structure, design, bench, coverage,
mutants, crossings, equiv, gatesim, placement, rtl and lvs (7 of 7 on the
new grid) when it was stopped at 18:06, since slack would fail at FF.
Commit 0e58c0b extends the hold fix: the second clock buffer before a
failing SRAM may take its SLVT twin, and where no data cell of a path is
left to swap, the nearest of the three clock cells before the launching
flop that is not RVT takes its RVT twin. On closing-4's routed database and
extraction it swapped 41 cells, hold at FF rose to +7.5 ps with one path
still under the 10 ps target, setup at SS stayed at +37.3 ps and no pin went
over the slew limit. Closing-5 is the closing run of that commit.

Closing-5
---------

Closing-5 is ``make signoff`` from a clean clone of commit 0e58c0b with an
empty build folder, started at 18:06. Up to the ECO stage it repeated
closing-4 cell for cell: 64,700 cells and +22.3 ps of setup after global
routing, 1 track of overflow after the router's rip-up and none after the
stage's repairs, 260 markers left by the SRAM pin pass, 216 bars and 210
dropped patches, and the main router's own count of 708 narrow pin vias. The
ECO stage swapped 41 cells and ended at +7.5 ps of hold at FF and +37.3 ps of
setup at SS on OpenROAD's extraction, with one path under the 10 ps target.
The final database was written at 18:53 and the sign-off ran from 18:54 to
20:33 on 12 threads. Its verdict (console lines in ``signoff_closing5.txt``,
recorded figures in ``signoff.csv``):

::

    SIGNOFF OPEN jialing_hdr (not signed off): 27 passed; open: drc;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The routing check passed 5 of 5 (no marker, open or short), electrical 13 of
13 with no pin over a limit (worst slew 0.250 ns at SS), and slack 42 of 42.
drc is open on M4.W.5 alone, with 206 markers in the deck's sample of 213
windows, all at line-buffer pin vias (103 of the 137 routed line-buffer pins
in the sample), none at a bank (133 bank pins in the sample, all 600 entered
along M4). The line buffers carry 708 narrow pin vias, 212 bars and 4 stock
``VIA45``. The 85,510 markers of the 14 rules that stock blocks break too
are not judged (115,085 in 15 rules on closing-2), and the new rail stacks
added no rule to the judged ones. Our own checks passed: scan shift (8
chains of 1,350 to 1,351 flops, 6 lockup latches, 40 s), Vt share (4,960
SLVT of 64,904 cells, 7.64%), four-state simulation, the floorplan check (63
of 63) and the hand-off check (21 of 21); the bus slack ran, and every
segment meets (``doc/bus_plan.rst``). ``make signoff`` ended at 20:35.

The static drop rose from 1.48% to 1.83% on VDD and from 1.42% to 1.72% on
VSS against closing-2, at the same bank macros. The grid trial had put the
single V3 cut of the on-track stack at +0.13 points on its stand-in
analysis; the sign-off's figures rose by 0.34 and 0.30 points and stay
under the 3% limit. Both are estimates on the SRAMs' typical-only views.

Before and after
~~~~~~~~~~~~~~~~

Closing-2 (9be3878) is the last complete sign-off before the slew, grid and
hold changes. Slack and drop are the sign-off's, on its own extraction.

==========================================  ============================  ============================
figure                                      closing-2                     closing-5
==========================================  ============================  ============================
verdict                                     FAIL (electrical), drc open   OPEN, drc open only
drc, M4.W.5 markers in the sample           182 (182 line buffer,         206 (206 line buffer,
                                            0 bank)                       0 bank)
drc, pins with the narrow via on the die    708                           708
drc, other rules judged                     none                          none
router's checker (sign-off routing)         0                             0
router's own count                          708                           708
global-route overflow, first / repaired     87 tracks / not measured      1 / 0 tracks
setup, func, SS / TT / FF (ps)              +37.2 / +213.0 / +293.7       +37.3 / +224.7 / +285.8
hold, func, SS / TT / FF (ps)               +22.3 / +15.9 / +10.0         +24.3 / +14.4 / +7.5
hold, shift, SS / TT / FF (ps)              +22.3 / +15.9 / +10.0         +24.3 / +14.4 / +7.5
clock skew / port skew, SS (ps)             56.2 / 34.2                   58.0 / 39.4 (limit 45.5)
slew, worst pin (ns, limit 0.32)            0.386, 11 pins over           0.250, no pin over
cells (sign-off placement, no fill or tap)  65,456                        64,904
SLVT share                                  11.3%                         7.64%
signal wire (um)                            642,813                       633,426
power at TT (mW)                            120.5                         120.4
static drop VDD / VSS                       1.48% / 1.42%                 1.83% / 1.72%
==========================================  ============================  ============================

M4 now carries the most signal wire (184,652 um,
against 139,109 um on closing-2), and M2 and M6 less, since the strap
columns no longer cut it.

Release run on closing-5
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/jialing_hdr.toml --release -j 12 --out
build/signoff/release`` ran on closing-5's layout in its checkout, from
20:38 to 22:24 UTC (106 minutes). It ended with:

::

    SIGNOFF FAIL jialing_hdr (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults

28 checks passed and 5 had nothing to judge. The one failure is drc, on
M4.W.5 with the same 206 markers in the deck's sample: a release run counts
the pending row as a failure, so it cannot pass while that row stands. Its
record check compared 19 figures with closing-5's ``signoff.csv`` and passed
19 of 19. Of the figures that both runs wrote, only the RTL simulation's run
time differs (5.04 s against 4.97 s).

Our own checks on closing-1
---------------------------

* Scan shift on the routed netlist: 8 chains of 1,350 to 1,351 flops, 6
  lockup latches, PASS (39 s).
* Vt share on the final DEF: SLVT 8,378 of 67,826 cells (12.35%), PASS
  against 28%.
* Four-state simulation of the synthesized netlist: PASS, no control output
  unknown after reset.
* Floorplan check on the placed DEF: 63 of 63 pass, every bus station in
  its window.
* Hand-off views: 21 of 21 checks pass.
* Bus slack: every segment meets (``doc/bus_plan.rst``).

Not run or not judged
---------------------

* The deck ran on 213 of 1,065 windows only.
* The sign-off's LVS traces metal and vias to the cells' pins. ASAP7 has no
  LVS deck, and no device was extracted.
* ``rtl`` left 866 of 33,649 compare points to 20,000 random cycles.
* Closing-1 and closing-2 entered detailed routing with overflow; closing-5
  entered it with none (``overflow_closure.rst``).
