Jialing-HDR release notes
=========================

Releases are named by their commit; a tag is not part of the history that
the repository delivers.

Release 1.1 (not made)
----------------------

Release 1.1 is to add a 1.2 GHz speed grade of the same block (level
``jialing_hdr_fast``, built with ``make signoff GRADE=fast``): release
1.0's RTL, floorplan, outline, SRAM placement, pin order, bus stations and
power grid, with ``clk`` at 833 ps and ``ctrl_clk`` at 1,666 ps. It is not
made: its first closing run, closing-fast-1 (``make signoff GRADE=fast``
from a clean clone of commit ccee4e9), ended SIGNOFF FAIL, with electrical
failing on 2 pins over the slew limit and routing on one marker, beside the
open M4.W.5 row (run record "The 1.2 GHz grade", section Closing run:
closing-fast-1). Its timing passed in both modes at every corner (setup
+35.0 ps at SS, hold +10.0 ps at FF). The release waits for a closing run
of that grade whose only open row is M4.W.5. The 1.1 GHz grade's ``make
signoff`` on the same flow, closing-6 (commit ccee4e9), ended SIGNOFF OPEN
with drc open on M4.W.5 alone, setup +36.8 ps and hold +10.0 ps at FF (run
record "Closing run", section Closing-6); the fix of the 1.2 GHz grade's
slew fault changes a stage that both grades share, so the 1.1 GHz grade
runs again with it.

Release 1.0
-----------

Jialing-HDR 1.0 is the row-interleaved HDR reconstructor as a hard block in
ASAP7: 706.32 x 144.72 um, NUM_DIRECTIONS = 7, ``clk`` at 1.1 GHz and
``ctrl_clk`` at half that. Release 1.0 is commit b695b46, whose
subject begins "Release 1.0". Its layout is closing-5's: the commits after
the flow commit 0e58c0b change documents, run records and the tools' notes,
none of which the build or the sign-off reads. It is not signed off, because
drc stays open on the M4.W.5 row.

The release comes from a closing run whose verdict is SIGNOFF OPEN with
the M4.W.5 row of ``signoff/pending`` as its only open item.
``signoff run --release`` cannot pass while that row is open, because a
release run allows nothing open. The row is a limit of the kit's SRAM
abstract under the forced turn of the line-buffer macros, and three ways
past it were tried (run records "SRAM pin access and the second route",
"SRAM pin routes: route-3 and route-4" and "SRAM pin access at the turned
pins: M4.W.5").

Closing-5, the closing run of commit 0e58c0b, reached that verdict: SIGNOFF
OPEN, with drc open on the M4.W.5 row alone and every other check passed or
with nothing to judge (see Sign-off). It is the run that a release would
come from, and release 1.0 does. The release run on its layout ended with:

::

    SIGNOFF FAIL jialing_hdr (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults

drc failed on the M4.W.5 row alone, as a release run allows no open row,
and every other check passed or had nothing to judge (run record "Closing
run", section Release run on closing-5). Figures below are closing-5's, with
closing-2's beside them for comparison. Paths through the SRAMs, the power
and the drop rest on the SRAMs' typical-only views and are estimates.

Release data
~~~~~~~~~~~~

=====================  ================================  ================================
field                  closing-5                         closing-2, for comparison
=====================  ================================  ================================
release                1.0 (commit b695b46)              1.0, not made
RTL commit             afb3ec9 (frozen)                  afb3ec9 (frozen)
flow commit            0e58c0b                           9be3878
run                    ``make signoff`` from a clean     ``make signoff`` from a clean
                       clone, empty build folder         clone, empty build folder
sign-off command       signoff 1.6d, full run (below)    signoff 1.6d, full run (below)
sign-off verdict       OPEN (drc open on M4.W.5, the     FAIL (electrical failed, drc
                       pending row)                      open)
hand-off check         21 of 21                          21 of 21
=====================  ================================  ================================

Both runs used the same sign-off command line:

::

    signoff run signoff/jialing_hdr.toml --record -j 12 --out build/signoff/jialing_hdr

What is delivered
~~~~~~~~~~~~~~~~~

The views that ``make handoff`` writes, as "Integration notes", section
Hand-off views, lists them:

* the GDS as the sign-off's drc and lvs read it;
* the LEF abstract;
* timing models at SS, TT and FF, each written with its own corner alone;
* the routed netlist and the sign-off's SPEF for each corner;
* the constraints of the ``func`` and ``shift`` modes, as the run used them
  and as the timer resolved them.

With them go the integration notes and the interface, both at the release
commit.

How it is built
~~~~~~~~~~~~~~~

From a clean checkout of the release commit:

1. ``make signoff``, which synthesizes, places, routes and finishes the
   layout in ``build/flow``, runs the sign-off command on it into
   ``build/signoff/jialing_hdr`` and then our own checks.
2. ``make handoff`` (also the last step of ``make signoff``), which writes
   the views into ``build/handoff`` and checks them.

A run kept in another folder is handed over with
``make handoff FLOW_WORK=RUN HANDOFF_SIGNOFF=SIGNOFF HANDOFF_DIR=OUT``.
Closing-5 was built by the first step alone, from commit 0e58c0b.

Sign-off
~~~~~~~~

Closing-5's verdict line:

::

    SIGNOFF OPEN jialing_hdr (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

drc is open on M4.W.5 alone, which is the pending row. Every other check
passed or had nothing to judge. The electrical check that failed on
closing-2 passed 13 of 13: commit 20f1f84 repairs the slew of the
``scan_en`` tree with the case analysis lifted, and no pin of closing-5
exceeds the 320 ps limit (worst 250.3 ps at SS). The routing check passed
5 of 5 again. The worst hold slack, +7.5 ps at FF on a line-buffer SRAM
input, passes but lies below the flow's 10 ps target and rests on the
SRAM's typical-only view ("Integration notes", section Sign-off state and
open items).

===========================  ==================================  ==================================
figure                       closing-5                           closing-2, for comparison
===========================  ==================================  ==================================
verdict                      OPEN: drc open on M4.W.5, the       FAIL: electrical failed on the
                             pending row; every other check      slew of one scan_en net, drc open
                             passed or had nothing to judge      on M4.W.5
setup slack, func, SS        +37.3 ps                            +37.2 ps
hold slack, worst corner     +7.5 ps (FF, an SRAM input,         +10.0 ps (FF)
                             estimate)
slew, SS                     passed, worst 250.3 ps              11 pins over 320 ps, worst 386.4
                                                                 ps
routing check                5 of 5, no marker                   5 of 5, no marker
DRC, M4.W.5 markers          206 in the sample (open), from 708  182 in the sample (open), from 708
                             affected pins on the die            affected pins on the die
LVS                          no open, short or port fault        no open, short or port fault
static drop, VDD / VSS       1.827% / 1.719% (estimate)          1.483% / 1.419% (estimate)
power at full rate, TT       120.4 mW (estimate)                 120.5 mW (estimate)
hand-off check               21 of 21                            21 of 21
===========================  ==================================  ==================================

Open rows of ``signoff/pending`` on closing-5: one, the line-buffer SRAM pin
DRC (M4.W.5). It covers the 708 line-buffer pins that the macros' own supply
straps crowd (59 of the 77 routed pins of each of the 12 macros), whose
only legal entry is narrower than the rule, and closing-5's sample found
206 markers at them. Its cause and the two ways to mend it are in
"Integration notes", section Sign-off state and open items.

What was not run
~~~~~~~~~~~~~~~~

Each item holds for closing-5.

* ``make signoff`` was not run again on the release commit itself. The
  files that the build and the sign-off read are those of 0e58c0b, from
  which closing-5 was built.
* The sign-off's DRC runs on a sample of the die's windows (213 of 1,065),
  not on all of them, and it does not judge the rules that the kit's stock
  blocks break too (85,510 markers in 14 rules).
* There is no LVS deck for ASAP7. The sign-off traced the GDS's metal and
  vias to the cells' pins and extracted no device.
* The kit has no antenna rules, so no antenna check was run.
* The SRAMs have typical timing and power views only. Every SRAM path, the
  power and the drop are estimates.
* Equivalence with the RTL is not a full proof: 866 of 33,649 compare
  points rest on 20,000 random cycles. Both equivalence checks held
  ``scan_en`` at 0 and left the scan outputs out.
* The timing models cover the functional mode only. The shift mode is timed
  from its constraints, at the block level only.
* No timing of the block inside a chip was run, so the models and the
  handed SPEF have not yet been compared with flat timing at a top.
* Power was taken from a simulation without cell delays, so glitch power is
  left out.
