SRAM pin routes: route-3 and route-4
====================================

Route-2 (``sram_access.rst``) left 1,656 router violations, 815 of them at
turned SRAM pins, and one open net. This record covers the attempts that
followed and the two layouts that came of them: route-3 (flow at commit
3ad8bf3) and route-4 (commit 4c15bed), on which the full sign-off ran.

Cause
-----

Turned, every SRAM signal pin is an M4 square of 0.024 um on the macro's
edge, and many stand 0.024 um in front of the end of one of the macro's own
0.096 um supply straps (or beside one, 0.034 to 0.058 um away). The
technology LEF asks 0.072 um between wide metal and anything else. Any M4
that touches such a pin and reaches past its width breaks that rule, and
the stock ``VIA45`` does: its M4 enclosure is 0.046 um wide, and its
minimum-area patch adds more M4 on one side. The router's checker does not
count shapes that coincide with the pin itself, so a via whose M4 keeps to
the pin's width, and puts its end enclosure and minimum area outside the
macro, passes it (seen first on a one-macro test case with OpenROAD's
checker).

Attempts
--------

=====================================================  ==================================
attempt                                                result
=====================================================  ==================================
A. pin vias added to the routing views, macros on      1,185 violations: the router takes
   the M4 tracks, grid stacks off the pin edges,       the pin via's M4 for a wrong-way
   the router alone                                    wire off the grid and falls back
                                                       to ``VIA45``
B. the router first, then OpenROAD's detailed router   stopped: OpenROAD found no access
   on the SRAM nets around the routed block            point on 37 pins of other nets
                                                       that it had to move
C. OpenROAD first on the SRAM nets alone (all other    89 left, all ``VIA45`` with its
   nets held), pins halfway between M4 tracks          patch towards a strap
D. as C, with the views' M4 windows only 0.072 um      0 violations in 20 iterations
   past each pin, so that ``VIA45`` no longer fits     (route-3)
=====================================================  ==================================

On route-3 the router then routed the other 69,000 nets around the held
SRAM nets. Its own count of 1,983 is 1,524 pin-via patches that it reads as
wrong-way wires off the grid, 458 end-of-line keep-outs at the same pins
and one corner spacing. The sign-off's routing check uses OpenROAD's
checker, and the kit's DRC deck judges the GDS.

The first sign-off on route-3 found four more faults, fixed in route-4:

=====================================================  ==================================
finding on route-3                                     fix in route-4
=====================================================  ==================================
grid: 2.9 million filler supply pins on no net         the design read back from DEF had
                                                       no global connection rules; the
                                                       detailed-route stage sets them
drc M6.W.2: 2,493 M6 pads over 0.64 um wide            grid stacks to M8 keep to four
                                                       rows of cuts
drc M4.W.3: 980 south pin-via patches of 0.096 um,     the patch is 0.108 um
an even multiple of the M4 width
hold at SS up to -3.6 ps (4 endpoints), FF -0.1 ps     final-stage margin 3 ps -> 10 ps
=====================================================  ==================================

It also found what no change here can mend: the deck's rule M4.W.5 wants
wrong-way M4 at least 0.044 um wide, and the pin via's patch is 0.024 um
(1,188 markers on route-3). A patch 0.044 um wide overhangs the pin, and
where the pin faces a strap the overhang breaks the LEF's 0.072 um spacing
to the strap, which is what route-2 failed on. With the kit's abstract the
pins had no access at all (route-1). Those are three different attempts, so
the SRAM pin access stays listed with its best figures and cause.

Also changed since route-2:

* Macros stand three track pitches apart before they move onto the tracks.
  In route-2 their M4 obstructions stood 0.024 to 0.068 um apart (10 router
  violations between macros).
* Scan-in hold is timed in the functional mode, so the flow repairs it.
* The reset port buffers are kept after placement.
* Repair aims 15% under the slew limit.
* After extraction the final stage swaps the cells of hold paths under
  10 ps for RVT twins, and the clock buffer of a failing SRAM for its SLVT
  twin. The SRAM nets are routed after hold repair, so their data inputs
  lost up to 13.8 ps of hold at FF on route-3 before the swap. No wire
  moves.

Results
-------

===============================  ==========  ================  ================
figure                           route-2     route-3           route-4
===============================  ==========  ================  ================
placed cells, before the tree    50,940      51,127            51,128
cells at the final stage         64,986      65,268            65,790
global-route overflow            104 tracks  497 tracks        244 tracks
SRAM pin routes (OpenROAD)       n/a         0 violations      0 violations
router's own count               1,656       1,983             1,721
setup WNS SS, flow's report      n/a         +28.5 ps          +31.1 ps
hold WNS SS / FF, flow           n/a         +3.1 / +1.4 ps    +12.9 / +9.1 ps
===============================  ==========  ================  ================

The flow's figures come from its final report on its own extraction.

Sign-off
--------

Sign-off on route-4 (``signoff run`` in full, one run):

* Pass: lock, size, design, structure, bench, coverage, mutants, equiv,
  gatesim (24 of 24), rtl, placement, crossings, grid, corners, and slack in
  both modes at every corner: setup func +40.6 ps SS, +206.8 TT, +279.1 FF;
  hold func and shift +11.7 ps SS, +11.2 TT, +7.0 FF. LVS finds no open,
  short or port fault, and every loaded net has parasitics.
* drc: 1,162 markers of M4.W.5 ('Min. horizontal width of M4: 44nm') at the
  pin vias, on 213 of the die's 1,065 windows. M6.W.2 and M4.W.3 are gone.
* electrical: one pin over the slew limit, ``hold10010/Y`` at 0.525 ns at SS,
  a hold buffer on an SRAM net.
* routing: the check had not ended at landing. It checks each strip of
  the die at three tile sizes, and its reports at the coarsest tiles hold
  231 markers, 197 of them at the SRAM pin rows (195 end-of-line keep-outs
  on M4, most likely where the pin vias meet the wires that leave them,
  not yet traced). A bare
  OpenROAD ``drt::check_drc`` of the whole final DEF, run by hand, reports
  697, because it also counts false markers at its tiles' edges.
* Also passed: clocks (13 of 13), sdc, constrained and exceptions.
* ir passes: the static drop is 1.37% on VDD (9.6 mV at 0.7 V) and 1.05%
  on VSS at the 84 bump points, an estimate resting on the SRAM power of
  the macros' views.
* Not ended at landing: the routing check's other strips. It was run again
  alone on the same layout later and found 197 markers; the cause and the
  fix are in ``final_pass.rst``.

The rows that route-2 needed for lvs, parasitics, port buffers and
shift-mode hold were removed from ``signoff/pending``. Our own checks on the
routed netlist: the scan shift simulation passes on all eight chains (1,350
to 1,351 flops), and SLVT is 7.7% of 65,994 cells.

Clock trees (flow's final report at SS): ``clk`` reaches its registers at
284 to 431 ps, the latest being the SRAM clock pins on their own buffers,
and ``ctrl_clk`` at 329 to 409 ps.
