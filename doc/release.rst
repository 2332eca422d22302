Jialing-HDR release notes
=========================

Releases are named by their commit; a tag is not part of the history that
the repository delivers.

Release 1.2
-----------

Release 1.2 repairs the control reset and the update request in the RTL and
rebuilds both grades on release 1.1's flow. The control domain's reset now
passes one register on ``ctrl_clk`` behind its synchroniser, so it asserts
at a clock edge as it releases; a frame start sampled before the first
``ctrl_clk`` edge after ``ctrl_rst_n`` falls runs whole on what it finds,
and a take ignores the request while the previous take's pulse is high, so
it clears only the request that it copied (commit 9c8bff1, run record
"Control reset and close takes"). Release 1.2 is commit ffbdecc, whose
subject begins "Release 1.2". Its layouts are those of closing-9 (1.1 GHz) and
closing-fast-5 (1.2 GHz): each flow ran in a clone of 9c8bff1, and the
sign-off in the same clone brought to 4d817b5 (1.1 GHz) and d1a9318
(1.2 GHz). The commits after 9c8bff1 change the bench, CI, documents and
run records, and the bench is the same from 4d817b5 on. Neither grade is signed off,
because drc stays open on the M4.W.5 row on both.

What changed
~~~~~~~~~~~~

* RTL (9c8bff1): the control reset's register stage and the take's guard.
  The control domain first accepts at edge n + 3, as the core does, and its
  AXI ready outputs fall at the first control edge after ``ctrl_rst_n``
  falls. Register map, ports, latencies and throughput are unchanged.
* Bench: the control reset run checks a control reset just after a frame
  start at both ``ctrl_clk`` phases, with and without a pending request,
  and an UPDATE write after two takes one and two cycles apart; the
  four-state check expects the AXI outputs known one control edge later.
* CI proves the netlist of the placed database equal to the RTL, beside the
  synthesis netlist, with a fault case (``make equiv_placed``).
* Interface: the edges of the control reset, of a take and of UPDATE_DONE,
  the error interrupts' timing, the STATUS levels, and the rows to which
  LINE_LONG and HBLANK_SHORT apply.

Verdicts and open rows
~~~~~~~~~~~~~~~~~~~~~~

::

    SIGNOFF OPEN jialing_hdr (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN jialing_hdr_fast (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==============================  ==============================
figure                          closing-9 (1.1 GHz)             closing-fast-5 (1.2 GHz)
==============================  ==============================  ==============================
verdict                         OPEN: drc on M4.W.5             OPEN: drc on M4.W.5
setup, func, SS                 +44.6 ps                        +42.8 ps
hold, worst corner (FF)         +10.0 ps                        +9.29 ps
slew, SS (limit 320 ps)         passed, worst 239.1 ps          passed, worst 228.4 ps
routing check                   5 of 5, no marker               5 of 5, no marker
DRC, M4.W.5 markers (sample)    218 (open)                      198 (open)
LVS                             no open, short or port fault    no open, short or port fault
clock port skew, SS             21.7 ps (limit 45.45)           17.4 ps (limit 41.65)
static drop VDD / VSS           1.83% / 1.72% (estimate)        2.00% / 1.89% (estimate)
power at full rate, TT          120.5 mW (estimate)             132.3 mW (estimate)
SLVT share                      7.2%                            16.7%
hand-off check                  21 of 21                        21 of 21
==============================  ==============================  ==============================

The one open row of each grade is still M4.W.5 at the line-buffer SRAM
pins (see Release 1.0 below). The chip balances its trees to closing-9's and
closing-fast-5's insertion delays ("Integration notes").

What was not run
~~~~~~~~~~~~~~~~

* ``make signoff`` was not run on the release commit itself; the files
  that the build and the sign-off read are those of 4d817b5 and
  d1a9318.
* No release run (``signoff run --release``): it allows no open row, so it
  would fail on M4.W.5.
* The 1.2 GHz grade's path classes were not sorted again on
  closing-fast-5.
* Without the input driver, as the timing models are written, ``scan_in[1]``
  reads -1.6 ps (1.1 GHz) and -5.6 ps (1.2 GHz) of hold at FF; the chip's
  scan inputs must not arrive earlier than the constraints' driver would
  make them ("Integration notes").
* The limits of release 1.1's list below hold here too: DRC on a sample of
  windows, no LVS deck, typical-only SRAM views, equivalence with the RTL
  not a full proof, timing models of the functional mode only.

Release 1.1
-----------

Release 1.1 adds a 1.2 GHz speed grade of the same block (level
``jialing_hdr_fast``): release 1.0's RTL (frozen at afb3ec9,
NUM_DIRECTIONS = 7), floorplan, outline, SRAM placement, pin order, bus
stations and power grid, with ``clk`` at 833 ps and ``ctrl_clk`` at
1,666 ps. The 1.1 GHz grade stays the default build and is rebuilt and
signed off again on the flow that both grades now share. Release 1.1 is
commit fe1e6c2, whose subject begins "Release 1.1". Its layouts are those of
closing-8 (1.1 GHz) and closing-fast-4 (1.2 GHz), both ``make signoff``
runs from clean clones of commit 96b2972, whose build files are those of
the flow commit 064f60d; the commits after it change documents and run
records only. Neither grade is signed off, because drc stays open on the
M4.W.5 row on both.

What changed
~~~~~~~~~~~~

* The 1.2 GHz grade's locked limits and configuration
  (``signoff/jialing_hdr_fast.toml``), its design file and period file,
  and its build beside the 1.1 GHz grade's: ``GRADE=fast`` selects it
  (commits 0b0d95f, 7c55729, d74363a). One set of constraints serves both
  grades, with the period taken from each grade's period file.
* The 1.2 GHz grade's clock tree: SLVT buffers from ``BUFx4`` up and
  ``ICGx5`` gates (0c786cb).
* Both grades: 44 ps more hold margin at the line buffers' clock pins in
  the route stage's repair, where the global-route estimate reads the
  SRAM write inputs' hold too high (03d2d78); a setup guard on every Vt
  swap of the ECO's hold fix (85c3e37).
* The route stage splits far loads off the line-buffer nets (set for the
  1.2 GHz grade only), and the detailed routing stage reroutes any router
  fault beyond the 708 known pin-via patches (550922d, both grades).
* The SRAM timing views that the layout's stages read carry the views' own
  227 ps slew limit on every data input, so the repairs buffer the SRAM
  address and write nets (064f60d, both grades; synthesis and the
  sign-off read the kit's views).
* ``signoff/pending`` holds the M4.W.5 row of each grade and nothing else.
* New reports: ``make path_classes``, ``clock_ocv``, ``hold_estimate``,
  ``grt``, ``port_timing`` and ``macro_pin_slew``.

How each grade is built
~~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout of the release commit:

* 1.1 GHz: ``make signoff`` (layout in ``build/flow``, sign-off in
  ``build/signoff/jialing_hdr``, views in ``build/handoff``), or ``make
  handoff`` after ``make final``.
* 1.2 GHz: ``make signoff GRADE=fast`` (``build/flow_fast``,
  ``build/signoff/jialing_hdr_fast``, ``build/handoff_fast``), or ``make
  handoff GRADE=fast``.

Both use the sign-off command line of release 1.0 with each grade's
configuration (``signoff run signoff/jialing_hdr_fast.toml --record -j 12
--out build/signoff/jialing_hdr_fast`` for the 1.2 GHz grade).

Verdicts and open rows
~~~~~~~~~~~~~~~~~~~~~~

::

    SIGNOFF OPEN jialing_hdr (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN jialing_hdr_fast (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==============================  ==============================
figure                          closing-8 (1.1 GHz)             closing-fast-4 (1.2 GHz)
==============================  ==============================  ==============================
verdict                         OPEN: drc on M4.W.5             OPEN: drc on M4.W.5
setup, func, SS                 +47.4 ps                        +31.7 ps
hold, worst corner (FF)         +10.0 ps                        +9.99 ps
slew, SS (limit 320 ps)         passed, worst 230.5 ps          passed, worst 249 ps
routing check                   5 of 5, no marker               5 of 5, no marker
DRC, M4.W.5 markers (sample)    206 (open)                      218 (open)
LVS                             no open, short or port fault    no open, short or port fault
clock port skew, SS             36.1 ps (limit 45.45)           17.7 ps (limit 41.65)
static drop VDD / VSS           1.83% / 1.72% (estimate)        1.99% / 1.87% (estimate)
power at full rate, TT          120.4 mW (estimate)             131.8 mW (estimate)
SLVT share                      13.5%                           18.9%
hand-off check                  21 of 21                        21 of 21
==============================  ==============================  ==============================

The one open row of each grade is M4.W.5 at the line-buffer SRAM pins,
with the cause and the two ways to mend it that release 1.0 gives below
(and "Integration notes", section Sign-off state and open items). Records:
run records "Closing run" (closing-8) and "The 1.2 GHz grade" (closing-fast-4,
with the path classes of the grade against the closing run).

What was not run
~~~~~~~~~~~~~~~~

* ``make signoff`` was not run on the release commit itself; the files
  that the build and the sign-off read are those of 96b2972, from which
  both closing runs were built.
* No release run (``signoff run --release``) was made on release 1.1's
  layouts: it allows no open row, so it would fail on M4.W.5 as release
  1.0's did.
* The sign-off's DRC runs on a sample of 213 of the die's 1,065 windows
  and does not judge the rules that the kit's stock blocks break too.
* There is no LVS deck for ASAP7; the sign-off traced metal and vias to
  the cells' pins. The kit has no antenna rules.
* The SRAMs have typical timing and power views only: every SRAM path,
  the power and the drop are estimates.
* Equivalence with the RTL is not a full proof (866 of 33,649 compare
  points rest on 20,000 random cycles), with ``scan_en`` held at 0.
* The timing models cover the functional mode only, and no timing inside
  a chip was run.
* The 1.2 GHz grade's tree with fewer levels below the clock gates, and
  an own trunk along the strip, were not tried.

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
