Trial placement
===============

The first placements took the synthesized netlist through the floorplan,
the scan swap, global placement, chain stitching and detailed placement on
the designed outline, to judge the floorplan and the size.

First layout and what it decided
--------------------------------

An early run with the response banks standing upright at the centre of the
band, and with RVT buffers allowed in repair, reached -94.5 ps. The upright
banks split the band where the direction estimator and the merge meet, and
the worst paths bent around them; the RVT buffers were slow. We laid the
banks flat along the north edge in two groups of four, pins facing the merge,
and barred RVT from repair. The register file takes the 60 um gap between
the bank groups; at 40 um the wires leaving it eastward crowded (65 edges
over capacity in a quick global route, against 23 at 60 um).

N = 8, then N = 7
-----------------

==========================  ==============  ==============
figure                      place-n8        place-n7
==========================  ==============  ==============
placed cells (taps apart)   54,829          50,982
taps and end caps           5,662           5,613
utilization                 52.4%           52.35%
setup WNS at SS             -11.6 ps        +19.5 ps
setup TNS at SS             -11.6 ps        0
failing endpoints           1               0
IR drop estimate VDD / VSS  1.98% / 2.47%   2.08% / 2.18%
==========================  ==============  ==============

At N = 8 the one failing path ran in the merge, from
``g_lane[1].u_lane.u_conf.column0_21`` to ``span_22[18]``: a 17-stage
ripple carry of full adders in the bilinear blend of the confidence, nearly
all cell delay. At N = 7 the same path has +19.5 ps and the worst path of
the direction estimator (``short_11`` to ``cost_12``) +29.5 ps, where about
200 ps go to buffering a 55-load tag net. Both are RTL matters if later
stages eat the margin.

The layout picture (``layout_placed.png``) is of place-n7. The IR figures are
the flow's own estimate with default activity and 50 um bumps, not the
sign-off analysis.

Not run here: the clock tree, hold repair and routing.
