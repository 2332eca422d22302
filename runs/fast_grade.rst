The 1.2 GHz grade
=================

The 1.2 GHz grade (level ``jialing_hdr_fast``) is release 1.0's RTL
(NUM_DIRECTIONS 7), floorplan, SRAM placement, pin order, bus stations and
power grid, laid out with the core clock at 833 ps and ``ctrl_clk`` at
1,666 ps (``make ... GRADE=fast``). This record follows the grade from its
first placement to its closing run. Times are setup slack at the slow
corner (SS) in the ``func`` mode, with the 5% derates and 30 ps setup
uncertainty of the constraints; SRAM paths rest on the typical-only macro
views and are estimates.

Runs
----

=========  ========  ==================================================================
run        commit    what it is
=========  ========  ==================================================================
grade-1    d74363a   the released flow at 833 ps: placement, tree, global route, then
                     detailed route and ECO in a scratch work folder
grade-2    0c786cb   grade-1 with the grade's clock tree (section Clock tree), to
                     global route
closing-   ccee4e9   the closing run: ``make signoff GRADE=fast`` from a clean clone
fast-1               with an empty build folder (section Closing run)
=========  ========  ==================================================================

Grade-1's ECO ran twice on the same routed database: once with the released
ECO, once with its setup guard (85c3e37; section Grade-1 routed).

Grade-1 ran the flow of release 1.0 unchanged. Its synthesis and placement
equal those of ``make place GRADE=fast`` at d74363a (same netlist, same
placed DEF), whose flow differs from release 1.0 only in the folders and the
period's source.

Path classes at placement
-------------------------

``make path_classes GRADE=fast`` sorts every endpoint within 50 ps into a
class named by the units at the two ends of its path
(``scripts/path_classes.py``; the first rule that matches names the class).
At placement the clocks are still ideal and timing repair has not run; the
placed slack shows what the netlist and the placer leave to the later
stages. Grade-1's placement, 833 ps, against release 1.0's placement at
909 ps (the same flow at the 1.1 GHz period):

=================================  =====  =====  =====  ========  =========  =====  =======  ==============
class                              < 0    < 25   < 50   worst ps  TNS ps     cells  deepest  909 ps: worst
=================================  =====  =====  =====  ========  =========  =====  =======  ==============
control to core                    35     115    275    -50.6     -544.0     24     30       +20.4
direction costs within a lane      95     169    260    -31.3     -1,224.7   26     30       +28.1
merge lane                         24     63     111    -24.0     -229.5     19     25       +3.6
window to direction costs          6      11     15     -15.4     -38.0      28     28       +31.2
response banks to bilinear step    1      1      10     -2.0      -2.0       15     17       +26.5
clock-gate enables, port
registers, line-buffer read to
window, line-buffer writes and
stations, costs to hysteresis
choice, choice to interpolator,
interpolator to merge, merge to
response banks, control            0      0      0      > 50                                   > 50
all                                161    359    671    -50.6     -2,038.2                     +3.6
=================================  =====  =====  =====  ========  =========  =====  =======  ==============

"cells" counts the cells after the launching register on the class's worst
path, "deepest" the most on any of its paths within 50 ps. The worst paths:

- control to core: ``u_shadow.cfg_ratio[1]`` to
  ``u_direction.g_lane[0].u_lane.g_candidate_gain[3].u_gain.low_partial[11]``.
  The shadowed ratio fans out to the gain units of both lanes; the placed
  path spends 188 ps in the five buffers of that fan-out (the last, on a
  49-load net, 83 ps) and one gate, before 17 cells of the gain's adder.
- direction costs within a lane: ``u_centre_gain.gained[0]`` to
  ``cost_12[38]`` of lane 1, 26 cells, of which a 16-load net at the end
  (119 ps of slew, 79 ps) that placement's repair left unsized.
- merge lane: ``u_radiance.span_22[10]`` to ``u_radiance.value[19]`` of
  lane 0, 19 cells of the radiance multiply.
- window to direction costs: ``u_window.g_row[0].cells[7][12]`` to
  ``line_sum_high_9[11]`` of lane 1, 28 cells of the line sums.
- response banks to bilinear step: bank 0 of lane 0 to
  ``u_radiance.step0_20[19]``: the SRAM's read time and 15 cells.

What each class needs, from these paths: the first four are logic depth of
17 to 28 cells with long nets on them, which the flow's own repair after the
clock tree sizes, buffers and moves to SLVT; none has a register that
placement could not reach, and none ends at a port or a clock gate. The
control-to-core class is the one that the RTL could also shorten (a copy of
each shadowed register beside each lane, no cost in latency, since a
shadowed value changes only at a frame start with the core idle); a
multicycle path there would need a proof, since the locked bench can't take
a new assertion. Both wait for what the repair leaves after the tree. The
clock tree's latency costs every class alike through the derates on its
unshared part (section Clock tree).

After the tree and global route, grade-1 (released flow):

=================================  ===========  ============  ============
class                              grade-1,     grade-1,      grade-2,
                                   tree stage   global route  global route
=================================  ===========  ============  ============
direction costs within a lane      +13.8        +15.9         +23.1
control to core                    +20.4        +17.0         +24.6
merge lane                         +23.3        +17.0         +25.4
response banks to bilinear step    +28.2        +34.1         +32.6
window to direction costs          +37.3        +36.6         +26.1
port registers: input              +115.1       +73.0         > +50
clock-gate enables                 +95.7        +121.6        > +50
=================================  ===========  ============  ============

The tree stage's figures use placement's wire estimate and the global
route's its own routes, each the stage's own estimate.

The repair after the tree closed every class with no RTL change: the
flow's stage report read +13.8 ps after the tree and +16.6 ps after global
route (with its 10 ps setup margin), and no class was within 13 ps of
failing. So no class needs an RTL change or an exception at this grade; the
control-to-core class closes with +17.0 ps in grade-1 and +24.6 ps in
grade-2 on the global routes, and its register copies were not made.

Clock tree
----------

The core clock enters at the middle of the north edge of the 706 x 145 um strip and reaches 10,008
rising-edge registers, 57 clock gates and 20 SRAM clock pins. Almost every register (9,775) sits
behind a gate. The released tree is a balanced binary trunk that runs out along the strip from the
port, so every sink is padded up to the latency of the strip's ends. With 5% derates the timer's
early and late clock latencies at SS lie about 14% apart, not 10%, because the slews differ too. A
path therefore loses about 0.07 of the clock latency that it does not share, at launch and again
at capture.

Every figure below comes from the tree stage alone (``make cts GRADE=fast``), run on grade-1's
placement, with placement parasitics, and ``make clock_ocv GRADE=fast`` (``scripts/clock_ocv.tcl``)
measured each trial; trial 0 is grade-1's tree. Latency is midway between early and late, as the port budgets count it. The OCV loss is the
launch's and the capture's half of that spread, less the CRPR credit, over the 500 worst setup
endpoints of ``clk`` at the slow corner.

========================================  ==================  ==================
``clk``, SS unless named                  released (trial 0)  planned (trial 4)
========================================  ==================  ==================
registers, min / mean / max (ps)          337 / 345 / 399     280 / 284 / 320
SRAM clock pins, min / max (ps)           366 / 473           302 / 349
clock gates, min / max (ps)               169 / 302           127 / 242
stage's latency range, derated (ps)       305 - 504           250 - 371
levels to registers, min / max            8 / 16              9 / 13
levels below gates, mean / max            3.2 / 6             3.2 / 5
register skew, SS / FF (ps)               61.6 / 44.3         40.5 / 27.7
OCV loss, median / max (ps)               34.4 / 45.2         28.1 / 35.3
CRPR credit, median (ps)                  18.1                13.2
port skew, SS / TT / FF (ps, limit 41.7)  54.2 / 41.5 / 33.1  24.8 / 20.2 / 18.4
stage setup WNS / TNS, SS (ps)            +13.8 / 0           +15.1 / 0
stage hold WNS, FF (ps)                   +10.0               +10.0
hold buffers added by the repair          8,864               7,656
clock slew at registers, TT (ps)          25.9                26.0
========================================  ==================  ==================

The released tree fails the port skew at SS already at this stage. Two port registers at the west
end (``u_front.u_input.port_frame_start``, ``port_valid``) are 54 ps late, behind a ``BUFx2`` that
drives 15 fF with a slew of 104 ps. The tree had used ``BUFx2`` and ``BUFx3`` as weak delay cells.

Plan
~~~~

The floor of the latency is the way from the port to the strip's ends, about 350 um. Each hop of
the trunk there took 40 to 55 ps, and every nearer sink was padded up to it, so fewer levels alone
buy little. Faster cells on every level lower the floor, and with it the unshared latency of each
path. We build the tree of SLVT buffers from ``BUFx4`` up and drive each gate's subtree from an
``ICGx5`` (92 fF) in place of ``ICGx1`` (46 fF). Both settings are in the grade's own
configuration, so the 1.1 GHz grade is built as before.

Trials
~~~~~~

#. ``-max_slew 45 -root_buf BUFx24``, to cut levels. The levels fell to 7 or 8, but each level
   got slower. Mean latency rose to 356 ps, the OCV loss to 43.1 / 44.7 ps, WNS to +11.6 ps and
   hold buffers to 9,641. Port skew passed (27.8 ps). Dropped.
#. ``-clone_clock_gates``, to put copies of each gate at the leaves. The router made no copy, and
   the run matched trial 0 to the last digit. Dropped.
#. ``ICGx5`` gates alone. Latency 336 ps, OCV loss 31.2 / 42.7 ps, WNS +17.2 ps, 8,394 hold
   buffers, but port skew 53.0 ps (an east-end register behind a ``BUFx2``). The router still
   built three levels below each gate.
#. ``ICGx5`` and the SLVT buffer list, the figures above. Kept.
#. The SLVT buffer list alone. Latency 298 ps, OCV loss 28.0 / 38.0 ps, WNS +20.1 ps and 7,426
   hold buffers, but port skew 38.5 ps at FF, 3 ps from the limit.

Trial 4 has the lowest insertion, the smallest worst OCV loss and 17 ps left on the port skew. Trial
5 has 5 ps more setup slack after repair, a figure that moves by that much from run to run. Trial 6
was the patch as delivered, and it repeated trial 4 exactly.

Open points of the tree
~~~~~~~~~~~~~~~~~~~~~~~

- Nothing beyond the tree stage was run: global route, detailed route and sign-off still have to
  show the port skew and the slack. The clock was estimated on placement.
- The router still puts about three levels below each gate. An own trunk with ``-clk_nets``
  might do better, but it leaves gated branches unbalanced, so it was not tried.
- The SRAM clock pins still come 18 to 65 ps after the registers' mean, because each SRAM hangs
  on a wire up to 98 um long from its leaf.
- SLVT clock buffers add leakage, which was not measured. The 1.1 GHz grade was not run with
  these settings.

Grade-1 routed
--------------

Grade-1 went on through the SRAM pin pass, detailed routing and the ECO
with the released flow. Its global route kept 8 gcell edges over the
adjusted capacity, all with free tracks (release 1.0: 1), and the router
started from them. The ECO times the routed layout on OpenROAD's
extraction, which gave the sign-off's slack exactly on closing-5
(``runs/hold_estimate.rst``). Figures in ps, slow corner for setup and
fast for hold:

==============================================  ===========  ============
figure                                          released     with the
                                                ECO          setup guard
==============================================  ===========  ============
ECO: cells swapped (refused by the guard)       155          154 (1)
ECO: setup WNS, hold WNS                        -6.2, +9.0   +19.5, +7.8
flow's final report: setup WNS (failing ends)   -12.8 (7)    +15.7 (0)
flow's final report: hold WNS                   +9.4         +9.4
==============================================  ===========  ============

The released ECO's hold fix swapped the launching flop
``u_merge.g_lane[1].u_lane.fraction_long_20[3]`` and an inverter after it
for their RVT twins to mend a hold path; another path from that flop, into
``u_radiance.column0_21[21]``, then missed setup by 6.2 ps (95.7 ps of
clock-to-output on the RVT flop, and 50 ps of launch-capture skew on the
released tree). The hold fix now undoes each swap that takes the design's
worst setup slack below the flow's 10 ps setup margin (or below the slack
before the ECO, where that is lower): with it, one swap was refused, setup
ended at +19.5 ps and hold at +7.8 ps. The guard changes nothing where no
swap touches a setup path near the margin, as on closing-5 (+37.3 ps).

Grade-1's hold, +7.8 ps at the ECO, has the same cause as release 1.0's
(``runs/hold_estimate.rst``): the global route's estimate of the
line-buffer nets is optimistic for hold by up to 44 ps, and the ECO's swaps
can't make up the rest. The route stage now adds that margin (03d2d78).

Closing run: path classes routed
--------------------------------

Closing-fast-1 carries the grade's tree, the route stage's hold margin at
the line buffers (``runs/hold_estimate.rst``) and the ECO's setup guard.
Its global route read +24.3 ps of setup and kept 2 gcell edges over the
adjusted capacity, all with free tracks. Its ECO started from +34.8 ps of
setup and ended at +31.6 ps and +10.0 ps of hold with 35 swaps, none
refused by the guard. The classes on its final layout, timed with
OpenROAD's extraction of the routed layout (the ECO's parasitics), against
grade-1's placement:

=================================  ==================  =========================
class                              grade-1 placed:     closing-fast-1 routed:
                                   < 0, worst ps       < 50, worst ps
=================================  ==================  =========================
control to core                    35, -50.6           22, +35.1
direction costs within a lane      95, -31.3           95, +38.6
merge lane                         24, -24.0           14, +31.6
window to direction costs          6, -15.4            3, +39.4
response banks to bilinear step    1, -2.0             2, +41.7
every other class                  none within 50      none within 50
all                                161, -50.6          136 within 50, +31.6
=================================  ==================  =========================

``make hold_estimate GRADE=fast`` on closing-fast-1 compares the global
route's hold estimate with the routed layout before the ECO, on the ECO's
extraction: the line-buffer write inputs read 31.7 to 52.4 ps more hold on
the estimate (10 inputs within 40 ps), more than the 44 ps margin on the
worst, but the stage had left them 54 ps or more on the estimate, and the
least routed was +29.0 ps. Before the ECO, 11 flop D inputs and 5 scan
links lay under 10 ps (worst +7.2 ps); bank inputs kept +13.3 ps or more.
The ECO's swaps took them to +10.0 ps.

The worst control-to-core path is the same one as at placement
(``u_shadow.cfg_ratio[1]`` to ``low_partial[11]`` of lane 0's gain 3),
now at +35.1 ps with 24 cells. No class needed an RTL change or a timing
exception, so both grades still build from release 1.0's RTL.

Closing run: closing-fast-1
---------------------------

``make signoff GRADE=fast`` from a clean clone of commit ccee4e9 with an
empty build folder, started at 01:46 UTC on 2026-12-22: 58 minutes to the
final database (the 1.1 GHz grade's flow ran beside it on the same
machine), then the sign-off command on 12 threads from 02:46 to 04:35. The
sign-off's console lines are in ``signoff_closing_fast1.txt`` and its
figures in ``signoff.csv`` (rows ``jialing_hdr_fast``). Its verdict:

::

    SIGNOFF FAIL jialing_hdr_fast (not signed off): 25 passed; failed: routing, electrical; open: drc;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing passed in both modes at every corner: setup +35.0 ps at SS in the
``func`` mode (TT +184.7, FF +233.0), hold +27.0 ps at SS, +15.9 at TT and
+10.0 at FF. Clocks passed 13 of 13, with port skew 15.2 ps at SS against
41.65 ps and the register tree's skew 46.3 ps. IR drop 2.00% on VDD and
1.89% on VSS, power 133.2 mW at TT on the workload at 1.2 GHz, 100.7 mW of
it from the SRAMs' views (all three estimates). 65,948 cells at sign-off.
Three checks did not pass:

- electrical, 2 pins over the 320 ps slew limit at SS (1 at TT and FF), in
  both modes: ``hold10956/A`` at 471.7 ps and ``hold10949/A`` at 351.3 ps.
  Each is the far load of a line-buffer write-data net that also drives
  three SRAM pins (``net17841``: ``wd_in[10]`` of slots 0 to 2, odd side;
  ``net17804``: ``wd_in[2]`` of slots 3 and 4, even side), driven by a hold
  buffer of the flow's hold repair (``hold18474``, ``BUFx4``, 176 um away;
  ``hold18437``, ``BUFx2``, 148 um away); which stage added them was not
  traced. The SRAM pin pass routes every net of an SRAM pin, and
  these two took 176.4 and 148.2 um of M2, whose resistance is 2 to 4
  times that of M4 to M7, where the global route had put their long runs
  on M4 to M7 (its guides give M2 only at the two cells' pins). The ECO
  counted the same 2 pins before and after its swaps, and its swaps can't
  mend them: no twin of the driver brings ``hold10956/A`` under 408 ps,
  because the wire dominates. Long M2 runs on SRAM nets are not new: the
  pin pass left 45 SRAM data nets with more than 100 um of M2 here, 26 on
  closing-6 and 29 on closing-5, whose drivers met the limit.
- routing, 1 marker: a V6 cut-spacing fault (``Lef58CutSpacingTable``) on
  ``net3304``, a metadata-pipe net, at (435.472, 106.736) um, left by the
  main router: its own report lists it as a cut-spacing fault on V6,
  beside the 708 narrow pin-via patches that it always counts, and the
  flow does not stop on it.
- drc, open on the pending row: M4.W.5, 198 markers in the deck's sample of
  213 of the 1,065 windows, all at the line-buffer pins, as on the 1.1 GHz
  grade.

Next: the SRAM pin pass must keep the long runs of its nets off M2, and the
V6 marker needs a clean detailed route of its net. A first trial of the
first (``set_routing_layers -signal M3-M7`` in the pin pass) stopped the
router: with M2 barred, a cell pin in the line buffers' channel had no way
in (DRT-0255). A second trial kept M2 and M3 but cut their capacity in
the pin pass's global route (layer adjustments 0.9 and 0.6, the rest
0.25), and ran the pin pass, detailed routing and the ECO again on
closing-fast-1's global route (3 threads for routing, in a scratch work
folder). SRAM data nets with more than 100 um of M2 fell from 45 to 12,
the router ended with only its 708 narrow pin-via patches (no V6 fault),
and the ECO ended at setup +34.5 ps and hold +10.1 ps; but the two nets,
now on M4 (176.7 and 148.0 um), still left their far loads over the limit
on the ECO's extraction: ``hold10949/A`` at 388.7 ps and ``hold10956/A``
at 328.2 ps. So M2 is not the whole cause: each net is one driver for three
SRAM pins and a load up to 176 um away, and the route stage's slew repair,
which works on the global route's estimate, left both as they were (the
estimate's slew on these pins was not read). The fix still to make repairs these nets against
their routed length (a tighter slew target on the line-buffer write nets
during the route stage's repair, or a repeater at the far load), and it
changes a stage that both grades share, so both grades run again.

Fixes after closing-fast-1
--------------------------

Commit 550922d makes both changes in the route stage.

- Far loads of the line-buffer nets (1.2 GHz grade only). When
  ``LINE_BUFFER_SPLIT_UM`` is set, the route stage (``flow/route.tcl``),
  after global routing and before its repairs, finds every net that reaches
  a line-buffer SRAM pin and gives each cell load farther than that from
  the net's driver a ``BUFx6f`` of its own beside the driver; the global
  route of the changed nets is then mended incrementally. The SRAM pin
  pass then no longer routes the far load's wire with the SRAM pins' wires.
  ``flow/fast/config.mk`` sets 60 um: on closing-fast-1's global routes
  the split takes 8 nets, with far loads 98 to 176 um from their drivers,
  and the next load lies 48 um away. The 1.1 GHz grade keeps its layout
  without the split: closing-6 met the limit on every pin (worst 288.2 ps)
  with four such loads 66 to 173 um away. On closing-fast-1's global-route
  database, the stage's repair left no slew miss on the 8 nets.
- Router faults (both grades). ``flow/detail_route.tcl`` reads the main
  router's own report after detailed routing. The 708 narrow pin-via
  patches of the line-buffer pins (``RightWayOnGridOnly`` on M4, on nets
  that the SRAM pin pass routed and the main router kept) are known; a
  report line that it can't read stops the stage. The nets of every other
  fault lose their wires and are routed again, in up to two rounds, each
  checked by the router's full check; a fault left after two rounds stops
  the stage. On closing-fast-1's routed database it found the V6
  cut-spacing fault on ``net3304`` and cleared it in the first round
  (8 s); the report then listed the 708 patches alone. The 1.1 GHz grade's
  flow with this commit (base7, a clean clone of 550922d: ``make synth
  place final``) ended with a final DEF, a placed DEF and a global-route
  database byte for byte equal to closing-6's: no fault to reroute there,
  and the split is off.

Closing-fast-2: cut off
-----------------------

``make signoff GRADE=fast`` from a clean clone of commit 550922d with an
empty build folder, started at 06:31 UTC on 2026-12-22. Its flow split 8
line-buffer nets (the same far loads as on closing-fast-1's global route),
read +23.1 ps of setup and +10.1 ps of hold at FF at global route, and its
router's report held the 708 pin-via patches alone, so no net was rerouted.
The ECO counted no pin over the slew limit before or after its 29 swaps
and ended at setup +30.5 ps and hold +10.0 ps; the flow's final report read
+20.9 ps of setup and +8.8 ps of hold at FF on the place-and-route tool's
extraction (closing-fast-1: +22.2 and +8.4 ps, signed off at +35.0 and +10.0 ps).
The sign-off command had passed 14 checks (bench, coverage, mutants,
gatesim, equiv, rtl, lvs, placement, crossings and grid among them) and
left drc open on M4.W.5 by 08:12 UTC, when its console was last read;
the machine then stopped, and its timing, electrical and routing checks
had not reported. No verdict, so the run decides nothing beyond the flow's
figures above. Closing-fast-3 ran the same flow again from a clean clone.

Closing-fast-3: both misses closed, two stale rows
--------------------------------------------------

``make signoff GRADE=fast`` from a clean clone of commit 3f41687 (the flow
of 550922d) with an empty build folder, on a new machine, started at 09:44
UTC on 2026-12-22: 18 minutes to the final database, the sign-off command
on 12 threads from 10:03 to 10:51, then our own checks. The flow's figures
equal closing-fast-2's line for line (8 nets split, global route +23.1 ps,
29 ECO swaps, final report +20.9 and +8.8 ps). The verdict:

::

    SIGNOFF FAIL jialing_hdr_fast (not signed off): 25 passed; failed: routing, electrical; open: drc;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Both failures are the pending rows themselves, with nothing failing under
them:

::

    fail pending/slew/*: nothing fails under the pending row jialing_hdr_fast:electrical:slew/*: remove the row
    fail pending/rules/Lef58CutSpacingTable/V6: nothing fails under the pending row
      jialing_hdr_fast:routing:rules/Lef58CutSpacingTable/V6: remove the row

So the split of the far line-buffer loads took every pin under the slew
limit (worst 249.8 ps at SS, ``load_slew23103/Y``, against 320 ps; closing-fast-1
471.7 ps), and the routing check found no marker. Commit 599377f drops the
two rows. The rest: setup +35.0 ps at SS, hold +9.8 ps at FF (under the
flow's 10 ps margin, where the ECO had read +10.0 ps on its own
extraction), power 133.2 mW at TT (estimate), M4.W.5 192 markers in the
sample, 644,270 um of signal wire. Our own checks passed: scan shift on the
routed netlist (8 chains of 1,350 to 1,351 flops), Vt share 13,925 SLVT of
65,955 cells (21.1%), four-state, floorplan 63 of 63 and the hand-off
views 21 of 21.

The slew at the SRAM inputs, which the sign-off does not count, was then
fixed in the flow of both grades (commit 064f60d, run record "Slew at the
SRAM inputs"), so the grade's closing run is closing-fast-4.

Closing run: closing-fast-4
---------------------------

``make signoff GRADE=fast`` from a clean clone of commit 96b2972 (the flow
of 064f60d; the commits after it change run records only) with an empty
build folder, started at 16:19 UTC on 2026-12-22 and ended at 17:23: 17
minutes to the final database (the 1.1 GHz grade's flow ran beside it),
the sign-off command on 12 threads for 45 minutes, then our own checks.
The final DEF is byte for byte trial sram-slew-2's (run record "Slew at
the SRAM inputs"), so the flow's figures are that trial's: placement's
repair fixed 24 slew violations at the SRAM inputs with 62 buffers, the
split found no far line-buffer load, global route +19.5 ps of setup and
+10.0 ps of hold at FF with 6 gcell edges over the adjusted capacity (all
with free tracks), no router fault beyond the 708 known pin-via patches,
191 ECO swaps (none refused by the setup guard) to +31.1 ps of setup and
+10.0 ps of hold, 64,503 placed cells. The sign-off's console lines are in
``signoff_closing_fast4.txt`` and its figures in ``signoff.csv`` (rows
``jialing_hdr_fast``). Its verdict:

::

    SIGNOFF OPEN jialing_hdr_fast (not signed off): 27 passed; open: drc;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

drc is open on the M4.W.5 row of ``signoff/pending`` alone (218 markers in
the deck's sample of 213 of 1,065 windows, all at line-buffer pins); every
other check passed or had nothing to judge. This is the verdict that the
grade's closing run asks for.

=====================================  ==========================  ==========================
figure                                 closing-fast-4              closing-fast-1
=====================================  ==========================  ==========================
verdict                                OPEN: drc (M4.W.5)          FAIL: routing, electrical;
                                                                   open: drc
setup, func, SS / TT / FF              +31.7 / +170.7 / +213.8 ps  +35.0 / +184.7 / +233.0 ps
hold, SS / TT / FF, both modes         +24.5 / +14.3 / +9.99 ps    +27.0 / +15.9 / +10.0 ps
slew, worst at SS (limit 320 ps)       249 ps, no pin over         471.7 ps, 2 pins over
routing check                          5 of 5, no marker           1 V6 marker
clock port skew at SS (limit 41.65)    17.7 ps                     15.2 ps
``clk`` insertion at SS (port mean)    261.1 ps                    275.2 ps
IR drop VDD / VSS (estimate)           1.99% / 1.87%               2.00% / 1.89%
power at TT, 1.2 GHz (estimate)        131.8 mW                    133.2 mW
signal wire                            638,054 um                  643,599 um
cell area                              9,238.5 um2                 9,411.7 um2
M4.W.5 markers in the sample           218                         198
SLVT share, routed (our check)         12,216 of 64,707, 18.9%     13,930 of 65,948, 21.1%
SRAM inputs over 227 ps (SS)           0 of 980; worst 102.2 ps    125 of 636 line-buffer
                                       (line buffer), 87.5 (bank)  pins; worst 531.3 ps
=====================================  ==========================  ==========================

The worst setup path at SS runs from the window
(``u_front.u_window.g_row[0].cells[7][12]``) to a direction cost of lane 1
(``line_sum_high_9[11]``), 26 cells. The worst hold at FF, +9.99 ps, is a
scan link between two configuration registers
(``u_control.u_registers.g_noise[0].u_long_high.value[5]`` to
``g_noise[1]``'s ``value[4]/SI``); the ECO stage had read +10.0 ps on its
own extraction, so the sign-off ends 0.01 ps under the flow's 10 ps
margin, and the flow's final report read +9.8 ps. Hold passes at every
corner in both modes. Against closing-fast-1, setup is 3.3 ps lower: the
buffers that now drive the SRAM inputs changed the hold of the write and
address paths, and the ECO swapped 191 cells where closing-fast-1's swapped
35, with fewer SLVT cells in all (18.9% against 21.1%).

Our own checks on closing-fast-4: scan shift on the routed netlist PASS
(8 chains), Vt share PASS (12,216 SLVT of 64,707 cells, at most 18,117
allowed), four-state PASS, floorplan check 63 of 63, hand-off views 21 of
21 (after the made-up case failed as expected), bus slack every segment
meets (tightest setup +82.0 ps on the metadata west pins to the port
register, line-buffer stations to macros +226.2 ps, tightest hold +19.8 ps
on the pixel output port register to the east pins). ``make
macro_pin_slew GRADE=fast`` on the sign-off's SS extraction: no SRAM input
over its view's 227 ps.

Path classes: placement with the 1.0 flow against the closing run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make path_classes GRADE=fast PATH_CLASSES_STAGE=6_final`` with the
sign-off's SS extraction (``PATH_CLASSES_PARASITICS`` set to its SPEF) on
closing-fast-4's final database, against step 1's placement of grade-1
(release 1.0's flow) and closing-fast-1's routed classes. The classes'
own timer reads the worst endpoint at +31.1 ps, the sign-off +31.7 ps.

=================================  ==================  =========================  =========================
class                              grade-1 placed:     closing-fast-1 routed:     closing-fast-4 routed:
                                   < 0, worst ps       < 50, worst ps             < 50, worst ps, cells
=================================  ==================  =========================  =========================
control to core                    35, -50.6           22, +35.1                  24, +43.8, 26
direction costs within a lane      95, -31.3           95, +38.6                  7, +35.0, 29
merge lane                         24, -24.0           14, +31.6                  34, +32.1, 25
window to direction costs          6, -15.4            3, +39.4                   4, +31.1, 26
response banks to bilinear step    1, -2.0             2, +41.7                   9, +35.3, 18
every other class                  none within 50      none within 50             none within 50
all                                161, -50.6          136 within 50, +31.6       78 within 50, +31.1
=================================  ==================  =========================  =========================

Every class of step 1 is closed on the routed layout, by the grade's tree,
sizing, Vt and the route stage's margins, without an RTL change, register
copies or a timing exception; the deepest paths (29 cells within a lane's
direction costs, 26 from the window and from control to core) keep more
than 30 ps.

Port timing, from ``make port_timing GRADE=fast`` on closing-fast-4 (setup
at SS, hold at FF, ps): ``pix_in`` +214.4 / +28.7, ``meta_in`` +84.3 /
+38.7, ``pix_out`` +341.1 / +41.2, ``meta_out`` +217.4 / +43.5, AXI inputs
+194.9 / +10.1, AXI outputs +523.8 / +56.6, ``scan_in`` hold in ``func``
+12.6. Without the input driver, as the timing models are written, the FF
session reads +0.76 ps of hold from ``axi_araddr[9]`` and +3.8 ps from
``scan_in[3]`` (closing-fast-1: +1.6 and +10.9 ps).
