Trial synthesis and the choice of NUM_DIRECTIONS
================================================

The specification plans about 50,000 placed cells before the clock tree and
lets ``NUM_DIRECTIONS`` move from 4 to 12 to reach it. We synthesized the
full RTL at every value of interest (commit fcd1c7b, SS libraries, LVT and
SLVT, register policy keep) and placed N = 8 and N = 7.

=====  ========  ============  =====  ==============  ===============
N      cells     area (um2)    SLVT   est. WNS (ps)   placed cells
=====  ========  ============  =====  ==============  ===============
4      33,051    4,995.5       12.3%  +2
5      37,654    5,647.8       14.3%  +3
6      41,590    6,193.7       15.8%  +2
7      46,458    6,886.7       13.7%  +17             50,982
8      50,689    7,444.3       18.4%  +12             54,829
10     59,257    8,638.2       19.9%  +6
12     67,072    9,797.9       21.3%  +11
=====  ========  ============  =====  ==============  ===============

The direction estimator grows by about 3,500 cells a step of N, and the
merge stays near 8,600. Placement added about 4,100 cells at both N = 7 and
N = 8 (taps excluded): scan stitching, the repair buffers and the SRAM-side
buffering, less than the 7,000 the plan assumed, because hold buffers come
only with the clock tree. N = 7 places 50,982 cells, 982 over the plan, and
N = 6 would land near 45,700, so we set N = 7 (finding R11).

At N = 8 the cells split by unit as below (synthesis, commit fcd1c7b):

==============================  ======  ==========
unit                            cells   area (um2)
==============================  ======  ==========
input                           730     108.2
line buffer control             1,071   189.3
window                          6,760   1,024.0
direction and interpolator      28,193  3,984.0
merge                           8,617   1,269.2
output                          339     48.8
control                         2,438   378.0
shadow copies                   1,441   262.0
metadata pipe                   1,041   174.7
==============================  ======  ==========

The direction estimator is 40% over the plan's 20,000 at N = 8, mostly in
the consistency multipliers and the interpolated values carried from stage 9
to stage 16 (about 1,500 flops). At N = 7 it is 24,325 cells.

Equivalence of the netlist with the RTL was proved at every N (20 to 36 s).
