Hold estimate of the global-route stage
=======================================

Release 1.0 (closing-5) ended at +7.5 ps of hold at the fast corner on
``u_front.u_line_buffer.g_slot[5].u_even.u_macro/wd_in[16]``, under the
flow's 10 ps margin. The global-route stage had left that input at 23.3 ps
on its estimate, and the routed layout read -20.4 ps before the ECO.

Method
------

``make hold_estimate`` (``scripts/hold_estimate.tcl``, 4 threads) times every hold
endpoint at the fast corner with the stage's constraints. It reads
``5_1_grt.odb`` with ``estimate_parasitics -global_routing``, then
``5_route.odb`` with ``5_route_rcx.spef`` per corner, as the ECO does. The
error is the estimate's slack minus the routed slack, so a positive error
is optimistic. On closing-5's ``6_final.odb`` the sign-off's ``FF.spef``
and ``5_route_rcx.spef`` agreed exactly at all 16,558 ends within 40 ps.

Errors on closing-5 (ps), over the 17,050 ends within 40 ps in either run.
The last row takes every line-buffer input within 100 ps.

==========================  =====  ======  =====  =====  ============
kind                        ends   median  p90    most   routed worst
==========================  =====  ======  =====  =====  ============
line-buffer write data      83     -2.62   26.24  43.63  -20.38
line-buffer address         19     -10.35  30.40  32.01  25.37
bank write data             231    2.21    5.41   10.44  11.45
bank address, ce, we        72     -0.34   2.97   5.95   11.62
flop D                      6039   0.12    2.52   27.87  11.47
flop SI                     10409  0.36    3.01   19.07  0.61
line-buffer, within 100 ps  424    -7.22   13.39  43.63  -20.38
==========================  =====  ======  =====  =====  ============

Cause
-----

On the worst end both clocks arrive about 23 ps later on the estimate and
cancel, while the data path is 43.5 ps slower. Of that, 39.7 ps lies on net
``_0711_``, with 57 um of M2 on its global route (77.5 ps of wire delay
against 37.8 ps routed, M4 to M6 only). Its neighbour ``_0708_``
(``wd_in[13]``) had 45.6 um of M2 and 77.3 ps against 42.8 ps. The SRAM
nets are routed alone by ``flow/sram_pin_route.tcl`` and find M4 to M7
free, while the stage routes them among all nets and puts some on M2,
which has 2 to 4 times the resistance of M4 to M7. The flop errors come
from the clock tree's estimate on the gated trees of ``u_window`` row 2
and ``u_input``, and the ECO's swaps mend those.

Fix
---

We add margin, because the stage's routes of the SRAM nets are not the
routes that they get. ``flow/grt_hold.tcl`` (``PRE_GLOBAL_ROUTE_TCL``)
gives the 12 line-buffer clock pins 44 ps more hold uncertainty, the
largest measured error rounded up. A pin's value replaces the clock's
8 ps, so the script reads that back and sets 52 ps. ``flow/route.tcl``
removes it first, and ``5_1_grt.sdc`` is unchanged. Banks get nothing.

Trial
-----

The trial ran in a work folder that held a copy of closing-5's build, with the fix.
CTS ran again and matched closing-5's checksum, and then ``make final`` ran.

=============================================  =============  ==============
figure                                         closing-5      trial
=============================================  =============  ==============
hold buffers of the stage, cells after it      4630, 64700    5168, 65242
stage hold fast, setup slow (ps)               10.0, 22.3     10.0, 22.3
routed hold before ECO (ps), ends under 10 ps  -20.38, 23     0.92, 16
ECO swaps, hold, setup (ps)                    41, 7.5, 37.3  27, 10.0, 36.7
final report hold fast, setup slow (ps)        6.7, 27.8      10.2, 27.6
``6_final`` with OpenROAD extraction (ps)      7.45           10.03
line-buffer hold, setup slow, routed (ps)      7.45, 260.7    62.0, 127.4
=============================================  =============  ==============

The ends under 10 ps before the ECO were flop inputs only (15 scan links,
one D). The error on ``_0708_`` stayed (46.2 ps), but those inputs had
122 ps on the estimate and kept 76 ps routed.

Not run
-------

The sign-off was not run, and neither was the 833 ps grade, whose
line-buffer setup should keep about 127 - 76 = 51 ps. A smaller margin
would cost less of it, because the worst line-buffer input kept 62 ps
against the 10 ps needed. We did not try one.
