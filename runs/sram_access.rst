SRAM pin access and the second route
====================================

The first route (``first_route.rst``) left every SRAM signal pin open. This
run found the causes, gave the router a way onto the pins and repeated the
clock tree, routing and the full sign-off (flow at commit 5447526).

Cause
-----

Pin access was run on the placed design, one cause removed at a time:

=======================================================  ====================
state of the view and the floorplan                      pins with no access
=======================================================  ====================
kit's abstract, macros turned                            1,524
M4 obstruction removed                                   1,166
and every macro's pins on the M4 and M5 tracks           380
and the macro's own strap ends 0.072 um from the pins    0 (test only)
banks upright with the kit's abstract                    0 of the bank pins
=======================================================  ====================

Turned by 90 degrees, which the 140.4 um core forces on the 166.6 um line
buffers, the pins lie on an edge that runs along M4, so only a via from M5
reaches them, and the via's M4 enclosure lands in the kit's M4 obstruction.
Macros placed exactly were also up to 28 nm off the M5 tracks. Last, 380 pins
(19 on every macro) sit 0.024 um in front of the end of one of the macro's
own 0.096 um supply straps, and the technology asks 0.072 um to metal that
wide.

Fix
---

* ``scripts/sram_view.py`` writes a view of each SRAM at build time with a
  window in the M4 obstruction at every signal pin (0.120 um deep, 0.144 um
  past the pin each side). Pins, supply pins, size and the M1 to M3
  obstructions are the kit's. The flow and the sign-off configuration use
  the view; timing views stay the kit's.
* The floorplan moves each macro by at most one track pitch so that its pins
  sit on the M4 and M5 tracks; the line-buffer macros now stand 0.048 um
  apart instead of abutting. The floorplan check holds the pins to the
  tracks.
* The bypass that took the SRAM pins off their nets is gone.

Results
-------

=============================  ===============  ===============
figure                         first route      this route
=============================  ===============  ===============
cells after global route       65,055           64,986
hold buffers (tree + route)    8,511 + 4,575    8,631 + 4,049
global-route overflow          74 tracks        104 tracks
router violations              0 (pins off)     1,656
open nets (lvs)                1,100            1
nets without parasitics        all timing lost  1
setup WNS func SS / TT / FF    not extracted    +48.7 / +220 / +279 ps
hold WNS func SS / TT / FF     not extracted    +2.5 / +6.6 / +2.3 ps
hold WNS shift SS / TT / FF    not extracted    -34.8 / -35.6 / -32.8 ps
=============================  ===============  ===============

Of the 1,656 router violations 815 lie at SRAM pins: every pin within
0.072 um of a strap end along the edge (370 of 380 facing a strap end, 184 of
224 at 0.024 um, 89 of 216 at 0.048 um). The rest are M4 and M5 spacing next
to them, 28 opens and 3 shorts.

The committed flow stops after global routing on these pins. To get a
layout for the sign-off, detailed routing was run by hand from the same
database with the router's stop on unrouted nets turned into a message, and
the GDS was streamed by the stock target; the final report stage stopped at
extraction on the one open net after it had written the final DEF.

Sign-off on this layout
-----------------------

Passed: lock, size, structure, design, bench, coverage, gatesim (24 of 24
runs on the synthesized and the final netlist), equiv, crossings, rtl,
mutants, grid, corners, placement, exceptions, constrained, clocks and sdc.
Failed, each with its cause:

* lvs ``opens``: ``u_direction.g_lane[0].u_lane._02493_`` does not reach
  ``rebuffer1640/A``, left by the detailed route that did not converge.
* parasitics (SS, TT, FF): the same net.
* slack ``hold/shift``: -34.8 ps at SS on 5 endpoints from ``scan_in[0]`` to
  ``u_meta_pipe.stage1_data[100]/SI``. The flow repairs hold in the func
  constraints only, where the scan ports are cut.
* electrical ``slew``: 50 pins over 0.32 ns, worst 0.351 ns
  (``u_front.u_line_buffer.slot_pixels[141]/SE``). The flow sets no maximum
  transition and repairs to Liberty's.
* electrical ``port_buffers``: ``rst_n`` meets logic with no buffer.

The first sign-off run stopped before its drc, routing, macros, power and
ir checks ended. A second run of those but drc on the same layout gave:
macros pass (11 of 11), power passes (121 mW at TT on the workload) and the
VDD grid drops 0.94% at worst; the VSS drop and the routing check had not
ended at landing, and drc was not run. Power and drop rest on the
specification's SRAM power figures and are estimates.

Next
----

* Stand the response banks upright along the north edge with pin channels;
  the kit's abstract then reaches every bank pin.
* For the line buffers, which must stay turned, the pins that face strap
  ends need a decision: the view may not move supply pins, and neither the
  outline nor the memory organisation may change without a review.
* Repair hold in the shift mode, set the 0.32 ns maximum transition in the
  flow, and buffer ``rst_n``.
