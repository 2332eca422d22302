Floorplan and placement trials: upright banks, station fences, overflow
=======================================================================

Route-4 to route-6 entered detailed routing with 244 tracks of global-route
overflow. ``runs/overflow_route6.rst`` located it: 201 tracks below and
around the register file's fence, where the shadow copies packed, and the
rest in the dense middle of the band, all on the horizontal layers. The
trials below changed the floorplan and placement one step at a time and
were judged at global route, in work folders of their own from the same
netlist. Each ran placement, the tree and global routing on 4 threads (b1
and b2 on 8). Overflow is in tracks after the global router's own rip-up,
by layer M2/M3/M4/M5/M6/M7; setup and hold are the flow's figures after
global routing and its repairs. Congestion maps and net classes come from
``scripts/congestion_report.tcl``.

.. list-table::
   :header-rows: 1

   * - run
     - change against the run before it
     - placement WNS (ps)
     - setup, slow (ps)
     - hold, fast (ps)
     - overflow
   * - route-6
     - banks flat, no station fences, density 0.60
     - +1.5
     - +33.6
     - +10.0
     - 18/2/159/1/63/1 = 244
   * - b1
     - banks upright in facing pairs east of the centre
     - +4.8
     - +35.9
     - +10.0
     - 11/1/56/0/56/0 = 124
   * - b2
     - and the bus stations fenced
     - +10.7
     - +29.5
     - +10.0
     - 34/1/290/0/118/0 = 443
   * - b3
     - b2 at density 0.50
     - +5.7
     - +29.8
     - +10.1
     - 22/0/176/0/85/0 = 283
   * - b4
     - b2 with the merge's output station under the banks
     - +4.7
     - +36.9
     - +10.0
     - 24/0/190/0/100/0 = 314
   * - b5
     - b4 at density 0.50
     - -35.1
     - +21.1
     - +10.0
     - 5/0/42/0/23/0 = 70
   * - b7
     - b5 with the shadow copies fenced in a strip under the register file
     - +2.9
     - +21.6
     - +10.0
     - 29/0/229/0/139/0 = 397
   * - b8
     - b5 with the bank row 20 um further east
     - +2.6
     - +29.2
     - +10.0
     - 14/0/61/0/32/0 = 107
   * - b6
     - b8 at density 0.45
     - -7.1
     - +30.9
     - +10.0
     - 5/0/15/0/30/0 = 50
   * - b9
     - b5 at density 0.45
     - -10.7
     - +22.1
     - +10.0
     - 3/0/16/0/45/0 = 64
   * - b10
     - b5 at density 0.40
     - -24.4
     - +24.9
     - +10.0
     - 7/0/40/0/68/0 = 115
   * - b11
     - b9 with the cell bars before the floorplan repair, the ECO and
       SRAM pin changes, two rows of M5-M8 cuts
     - -27.0
     - +21.1
     - +10.1
     - 6/0/21/0/27/0 = 54
   * - b12
     - b11 at density 0.50
     - -15.5
     - +23.8
     - +10.0
     - 6/0/40/0/31/0 = 77
   * - b13
     - b11 at 0.60, placer aiming at 0.9 of routing capacity
     - +13.3
     - +25.8
     - +10.1
     - 23/0/183/0/119/0 = 325
   * - b14
     - b11 at 0.50, placer aiming at 0.9 of routing capacity
     - -40.1
     - +24.3
     - +10.0
     - 10/0/63/0/68/0 = 141
   * - b15
     - b11 with the placer swelling cells twice as steeply
     - -26.3
     - +26.9
     - +10.1
     - 7/0/41/0/43/0 = 91
   * - b16
     - b15 at density 0.55
     - +9.6
     - +36.0
     - +10.1
     - 22/0/89/0/80/0 = 191

What the runs showed
--------------------

* Standing the banks upright halved the overflow (b1), and the patch under
  the register file went with the flat banks that had hemmed it in.
* Fencing the stations raised it again (b2), most of it in the middle of the
  band, where the window, beat, pixel-input and merge stations stood one
  above the other. The merge's station belongs under the banks once the
  merge is there (b4), which cut the hot spot at the first bank's corner.
* The upright banks block M1 to M4 over 42 um of the band's 67 um along
  136 um, so the traffic between the centre and the east half on M4 passes
  under the bank row or on M6 above it. That corner stays the second hot
  spot in every run.
* Lowering the placement density did most: 0.60 gave 314 and more, 0.50
  gave 70 to 77, 0.45 gave 50 to 64. At 0.40 the placer spread the logic so
  far that it was worse again (115). Setup after global routing stayed
  between +21 and +31 ps from 0.45 on.
* Fencing the shadow copies in a strip (b7) made the overflow five times
  larger: the strip cut the band's north half in two for the wires that
  cross it. Moving the bank row further east (b8) made no clear difference.
  Asking the placer for more room where it expects congestion (b13 to b16)
  made it worse or changed nothing; its own estimate read the top 1% of
  gcells at 1.14 to 1.23 of capacity before and after.
* Two rows of cuts in place of four in the stacks from M5 to M8 did not move
  the global router's M6 capacity (32.3% less than the raw tracks in both),
  so that change was not kept.
* Run to run, with one setting changed, the overflow varied by a factor of
  two, so single runs of 50 against 64 say little.

What the trials left
--------------------

The flow places at 0.45. No trial above reached zero overflow. What was left
lay in single gcells of the dense middle of the band and inside the
register file's fence, one track over on each, and the global router ended
its rip-up there after six rounds whatever limit it was given (30 or 100).
A run at 0.45 with the stock 25% reserve cut to 15% on M4 to M7 still left
25 tracks, so that change was not made.

The cause: the rail stacks' M4 patch
------------------------------------

The capacity and usage that global routing stores per gcell show the cause
(``scripts/congestion_report.tcl``, ``grid.txt``). In an empty part of the
band M4 reads 3 of 12 tracks used, which is the reserve. Every column of
gcells under or beside an M5 strap read 9 of 12, every 2.7 um across the
whole band, so horizontal M4 wires had three free tracks a gcell wherever
they crossed a strap. All 37 M4 gcells over capacity in closing-3's global
route lie in such columns (45% of the columns are), and the ones of the
register file's fence form one column at its east edge, under the strap at
x = 381.51 um. Usage there reads 13 of 12 where the columns on either side
read 7 to 10.

The grid's DEF gives the reason. The 35,774 stacks from the M2 rails to the
M5 straps used ``VIA45_SRAM_PIN_S_1_2_58_58`` for their V4 level, a via
that the grid generator built from the SRAM routing views' pin via, whose
M4 patch is 0.104 by 0.170 um. The views define that via for the turned
line-buffer pins (``sram_pin_routes.rst``), and the generator took it for
every rail stack from then on. Told not to use it and to put the
intermediate patches on tracks (``-dont_use_vias``, ``-ongrid {M3 M4}``), it
builds a stack with a single V3 cut and an M4 patch of 0.104 by 0.024 um on
an M4 track, and the strap columns read 4 of 12.

The M6 overflow that remained sat at the banks' M5 straps, in the top gcell
row under the VSS strap at y = 141.21 um, where the M5-to-M8 stacks put
0.396 um tall M6 pads. Over the bank row M6 is the only horizontal layer,
so the bank stacks now keep to two rows of cuts. The core grid's M5-to-M8
stacks keep four: with two, the stand-in drop below rose from 2.40% to
2.95% on VDD.

Runs
~~~~

The trials ran placement, the clock tree and global routing on 4 threads
from the same netlist, each in a work folder of its own. Overflow is the
global router's own figure after its rip-up, by layer M2/M3/M4/M5/M6/M7,
and the stored routes after the stage's repairs, which detailed routing
starts from (``congestion_report.tcl``). Closing-3 is ``make signoff`` from
a clean clone of 9382e46, stopped in the SRAM pin pass once the fix below
was found; its global route gave the same figures as slew-grt in
``table.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - grid against closing-3
     - cells after global route
     - setup, slow (ps)
     - hold, fast (ps)
     - overflow, first route
     - overflow after repairs
   * - closing-3
     - as 9382e46
     - 65,272
     - +25.9
     - +10.0
     - 8/0/37/0/42/0 = 87
     - 69
   * - g1
     - core M5 straps at 10.8 um pitch, so half the stacks
     - 63,701
     - +40.7
     - +10.0
     - 9/0/38/0/19/0 = 66
     - 50
   * - g2
     - rail stacks with their own V4 via, on an M4 track
     - 66,462
     - +19.3
     - +10.1
     - 0/0/0/0/10/0 = 10
     - 8
   * - g3
     - g2 and bank stacks of two cut rows
     - 64,700
     - +22.3
     - +10.0
     - 0/0/0/0/1/0 = 1
     - 0
   * - closing-4
     - as g3, commit 59356ff, from a clean clone
     - 64,700
     - +22.3
     - +10.0
     - 0/0/0/0/1/0 = 1
     - 0

Halving the stacks (g1) left M4 at 36 tracks after repairs, all again in
strap columns: each strap still cut M4 to three tracks where a wire crossed
it. g1 also doubled the stand-in drop, so it was not kept.

Closing-4 reproduced g3 to the cell. Its M4 map after global routing:

.. image:: congestion_closing4_M4.png

Static drop
~~~~~~~~~~~

Each grid was built again on closing-3's placement and its drop computed at
the slow corner with the sign-off's bump points and a flat input activity of
0.2 (``make -f scripts/congestion.mk grid_drop_trial``). These figures only
compare grids; the drop of record is the sign-off's, in the closing run's
record, and rests on the macros' typical-only views, so it is an estimate.

==============================================  ======  ======
grid                                            VDD     VSS
==============================================  ======  ======
9382e46                                         2.27%   2.85%
core M5 straps at 10.8 um pitch (g1)            4.03%   6.77%
own V4 via, off the M4 tracks                   2.27%   2.86%
own V4 via, on an M4 track (g2)                 2.40%   2.98%
g2 and bank stacks of two cut rows (g3)         2.40%   2.99%
g3 and every M5-to-M8 stack of two cut rows     2.95%   3.73%
==============================================  ======  ======

The on-track stack costs 0.13 points, from its single V3 cut.
