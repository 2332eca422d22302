Integration notes
=================

Jialing-HDR is delivered as a hard block of 706.32 x 144.72 um in ASAP7, with
its own clock trees, power grid up to M9 and eight scan chains. These notes
give what the chip around it must provide and what it may rely on. Port
behaviour and registers are in "Jialing-HDR interface"; the function is in
"Jialing-HDR specification".

Every figure names the run that made it. Figures come from closing-5, which
is ``make signoff`` from a clean checkout of commit 0e58c0b (RTL frozen at
afb3ec9) with an empty build folder: the whole layout, the full sign-off in
both modes at SS, TT and FF, our own checks and the hand-off views.
Closing-2 (commit 9be3878) figures stay only where a comparison helps,
marked as closing-2's. Release 1.2's closing runs, closing-9 (1.1 GHz) and
closing-fast-5 (1.2 GHz), are given in the sections "The 1.1 GHz grade in
release 1.2" and "The 1.2 GHz grade"; where they differ from closing-5's,
their figures hold for the delivered views. Figures that rest on the SRAMs'
typical-only timing and power views are estimates.

Closing-5 is not signed off. Its sign-off verdict is SIGNOFF OPEN: drc is
open on rule M4.W.5 at the line-buffer SRAM pins, the one row of
``signoff/pending``, and every other check passed or had nothing to judge.
The slew failure of closing-2 on the ``scan_en`` tree is gone. The worst
hold path passes, with less margin than the flow aims at. All three are
described under Sign-off state and open items.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final
database of the run in ``FLOW_WORK`` (default ``build/flow``) and from the
sign-off run on that layout in ``HANDOFF_SIGNOFF`` (default
``build/signoff/jialing_hdr``), then checks them. Nothing is written into
either run's folder.

==================================  =========  ================================================
file                                corner     content
==================================  =========  ================================================
``jialing_hdr.gds``                            the run's ``6_final.gds``, unchanged: the file
                                               that the sign-off's drc and lvs read
``jialing_hdr.lef``                            abstract: die size, signal pins, VDD and VSS on
                                               M9, obstructions (see below)
``jialing_hdr.v``                              routed netlist without filler and tap cells
``jialing_hdr_slow.spef``           SS         the sign-off's extraction of the layout
``jialing_hdr_typ.spef``            TT         the same, as the sign-off wrote it for TT
``jialing_hdr_fast.spef``           FF         the same, as the sign-off wrote it for FF
``jialing_hdr_slow.lib``            SS         timing model of the block as one cell
``jialing_hdr_typ.lib``             TT         timing model of the block as one cell
``jialing_hdr_fast.lib``            FF         timing model of the block as one cell
``jialing_hdr_func.sdc``                       functional constraints, as the run used them
``jialing_hdr_shift.sdc``                      shift constraints, as the run used them
``jialing_hdr_func_resolved.sdc``              functional constraints written back by the
                                               timer, with the port budgets' reference pins
                                               named
``jialing_hdr_shift_resolved.sdc``             the same for the shift mode
==================================  =========  ================================================

Both mode files source the sign-off's clock-arrival helper, which places
every port budget at the mean clock arrival of the port registers. The
``_resolved`` files need no helper: the timer has replaced each budget's
reference by a register clock pin at that mean, found at the slow corner on
the sign-off's parasitics. On closing-5 the functional file names
``u_shadow.cfg_noise_short[142]$_SDFF_PP1_/CLK`` for ``clk`` and
``u_control.u_registers.g_noise[15].u_long_high.value[1]$_SDFF_PP1_/CLK``
for ``ctrl_clk``, and the shift file names the same two pins.

Parasitics
~~~~~~~~~~

We hand over the sign-off's own per-corner SPEF rather than extracting again
in the hand-off run, for two reasons:

* ASAP7 has one set of extraction rules, so an extraction per corner with the
  flow's rules gives the same parasitics three times. The sign-off's SS, TT
  and FF files of closing-5 are byte for byte the same (95.72 pF of
  wire capacitance at each corner).
* The sign-off's extraction is the one on which the block's timing was
  judged, and it includes the via resistances that the sign-off sets. The
  flow's own ``6_final.spef`` differs from it. A parent timed on the handed
  files therefore sees the block as the sign-off did.

The timing models are written on the same files, each on its own corner's.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that loads only its own corner's
libraries. With several corners loaded, the fast model takes the slow
corner's clock-to-output and hides hold misses at the top. The make rule
fails if a model's log shows a library of another corner. The session reads
the SPEF before the constraints and again after them, with the clocks
propagated, so every arc includes the block's own clock tree. The models are
written from a copy of the functional constraints without
``set_driving_cell``, so that no port driver is counted into the arcs.

Some arcs across the three models of closing-5, at the first point of each
table (zero slew, and on the output the pin's own 0.74 fF):

==========================================  ======  ======  ======
arc                                         SS      TT      FF
==========================================  ======  ======  ======
``clk`` to ``pix_out_valid``, rise (late)   473.4   345.9   272.5
``clk`` to ``pix_out_valid``, rise (early)  456.5   334.1   263.7
``pix_in_data[0]`` setup to ``clk``, rise   -124.9  -99.4   -84.6
``pix_in_data[0]`` hold to ``clk``, rise    199.1   153.3   127.3
==========================================  ======  ======  ======

Closing-2's models gave 439.6, 320.7 and 252.5 ps for the late
clock-to-output arc, on a ``clk`` tree 32.9 ps shorter at SS (see Clocks and
resets).

Times are in ps. Early times stand in the timing groups that carry an
``sdf_cond``.

What the models leave out:

* Only the functional mode is modelled. ``scan_en`` is held low and has no
  arcs, and the shift mode is timed from its own constraints.
* The models drop path exceptions that name a ``-to`` point. ``scan_out``
  therefore carries ordinary clock-to-output arcs, which the top must not
  time in the functional mode.
* ``scan_in`` carries only its hold check, and each reset only the setup
  check from its one-period bound.
* The unread inputs ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` and the
  constant outputs ``axi_bresp[0]`` and ``axi_rresp[0]`` have no arcs.
* The models carry no power. The figures for analysis are under Power.
* The SRAM macros have a typical view only, which the constraints derate by
  10%. Every model rests on it, so its figures are estimates.

Checks
~~~~~~

``scripts/check_handoff.py`` holds the views to one another, to the run's
DEF and to the files that the sign-off run read:

* the LEF size equals the die, and every signal pin lies on the die edge, on
  the edge and layer that the pin order gives its group, and equals the
  DEF's pin in place, layer and size;
* VDD and VSS are pins on M9 and equal the DEF's;
* obstructions cover the whole die on M1 to M8, and on M9 the whole die
  except the supply pins, none of which they cover;
* the netlist's ports and each model's pins equal the LEF pins, each model
  marks ``clk`` and ``ctrl_clk`` as clocks and carries every port's arcs to
  the clock of its budget, and every clock-to-output arc falls from SS to TT
  to FF;
* the GDS, the DEF and both mode files have the checksums that the sign-off
  run recorded for its inputs.

Before it runs on the views, the check must fail exactly as expected on a
made-up case (``tests/cases/check_handoff``): a pin missing, one inside the
die, one moved along its edge, the LEF smaller than the die, M2 to M8
unblocked and M9 blocked over the supply pins, a supply pin off its place,
a model without clocks and arcs, corners out of order and files that differ
from the sign-off's. ``make test_check_handoff`` runs that case alone.

On closing-5 the check passed 21 of 21, after the made-up case had failed
as expected, as it did on closing-2.

Placement and pins
------------------

The block is a strip five times as long as it is tall. Its west short edge
faces the sensor front end, the east short edge the Bayer pipe and the north
long edge the statistics engine and the control bus. The south edge has no
pins.

The pins are grouped by data flow:

* Pixel and metadata inputs sit on the west edge and their outputs on the
  east edge, at the same heights, so that the stream crosses the block in a
  straight line. The metadata pins come first from the north, because the
  metadata pipe runs along the north side of the logic band, and they start
  3 um below the core's top edge. A gap of ten pitches separates the
  metadata group from the pixel group.
* AXI write, clocks and resets, and AXI read sit at the centre of the north
  edge, above the register file, with gaps of ten pitches between the three
  groups.
* Scan chain i is stitched through the i-th eighth of the strip from west to
  east, so its input sits a fifth of the eighth in from its west end and its
  output a fifth in from its east end.

Pins are 0.024 x 0.084 um, on M4 on the west and east edges and on M5 on the
north edge, at a pitch of 0.192 um. Bus bits run from bit 0 in the direction
of the count. In the table, "order" counts pins along the edge (from north
to south on the west and east edges, from west to east on the north edge),
and "first" and "last" give the centre of the first and last pin along that
edge (y on the west and east edges, x on the north edge).

.. pin table begins

.. Generated by scripts/pin_table.py from flow/pin_order.tcl and the final DEF of closing-5
   (6_final.def). Run 'make pin_table' to write it again.

=====  =======  ========================  =====  ==========  =========  ===========================
edge   order    port                      layer  first (um)  last (um)  group
=====  =======  ========================  =====  ==========  =========  ===========================
west   1        ``meta_in_valid``         M4     139.548     139.548    metadata in
west   2-129    ``meta_in_data[0:127]``   M4     139.356     114.972    metadata in
west   130      ``pix_in_valid``          M4     112.860     112.860    pixels in
west   131      ``pix_in_frame_start``    M4     112.668     112.668    pixels in
west   132      ``pix_in_line_start``     M4     112.476     112.476    pixels in
west   133-156  ``pix_in_data[0:23]``     M4     112.284     107.868    pixels in
east   1        ``meta_out_valid``        M4     139.548     139.548    metadata out
east   2-129    ``meta_out_data[0:127]``  M4     139.356     114.972    metadata out
east   130      ``pix_out_valid``         M4     112.860     112.860    pixels out
east   131      ``pix_out_frame_start``   M4     112.668     112.668    pixels out
east   132      ``pix_out_line_start``    M4     112.476     112.476    pixels out
east   133-172  ``pix_out_data[0:39]``    M4     112.284     104.796    pixels out
east   173-196  ``pix_out_conf[0:23]``    M4     104.604     100.188    pixels out
north  1        ``scan_in[0]``            M5     17.676      17.676     scan chains
north  2        ``scan_out[0]``           M5     70.620      70.620     scan chains
north  3        ``scan_in[1]``            M5     105.948     105.948    scan chains
north  4        ``scan_out[1]``           M5     158.940     158.940    scan chains
north  5        ``scan_in[2]``            M5     194.220     194.220    scan chains
north  6        ``scan_out[2]``           M5     247.212     247.212    scan chains
north  7        ``scan_in[3]``            M5     282.540     282.540    scan chains
north  8        ``scan_out[3]``           M5     335.484     335.484    scan chains
north  9        ``axi_awvalid``           M5     339.708     339.708    AXI write
north  10       ``axi_awready``           M5     339.900     339.900    AXI write
north  11-26    ``axi_awaddr[0:15]``      M5     340.092     342.972    AXI write
north  27       ``axi_wvalid``            M5     343.164     343.164    AXI write
north  28       ``axi_wready``            M5     343.356     343.356    AXI write
north  29-32    ``axi_wstrb[0:3]``        M5     343.548     344.124    AXI write
north  33-64    ``axi_wdata[0:31]``       M5     344.316     350.268    AXI write
north  65       ``axi_bvalid``            M5     350.460     350.460    AXI write
north  66       ``axi_bready``            M5     350.652     350.652    AXI write
north  67-68    ``axi_bresp[0:1]``        M5     350.844     351.036    AXI write
north  69       ``rst_n``                 M5     353.148     353.148    clocks, resets, scan enable
north  70       ``clk``                   M5     353.340     353.340    clocks, resets, scan enable
north  71       ``ctrl_clk``              M5     353.532     353.532    clocks, resets, scan enable
north  72       ``ctrl_rst_n``            M5     353.724     353.724    clocks, resets, scan enable
north  73       ``scan_en``               M5     353.916     353.916    clocks, resets, scan enable
north  74       ``axi_arvalid``           M5     356.028     356.028    AXI read, interrupt
north  75       ``axi_arready``           M5     356.220     356.220    AXI read, interrupt
north  76-91    ``axi_araddr[0:15]``      M5     356.412     359.292    AXI read, interrupt
north  92       ``axi_rvalid``            M5     359.484     359.484    AXI read, interrupt
north  93       ``axi_rready``            M5     359.676     359.676    AXI read, interrupt
north  94-95    ``axi_rresp[0:1]``        M5     359.868     360.060    AXI read, interrupt
north  96-127   ``axi_rdata[0:31]``       M5     360.252     366.204    AXI read, interrupt
north  128      ``irq``                   M5     366.396     366.396    AXI read, interrupt
north  129      ``scan_in[4]``            M5     370.812     370.812    scan chains
north  130      ``scan_out[4]``           M5     423.804     423.804    scan chains
north  131      ``scan_in[5]``            M5     459.132     459.132    scan chains
north  132      ``scan_out[5]``           M5     512.076     512.076    scan chains
north  133      ``scan_in[6]``            M5     547.404     547.404    scan chains
north  134      ``scan_out[6]``           M5     600.396     600.396    scan chains
north  135      ``scan_in[7]``            M5     635.676     635.676    scan chains
north  136      ``scan_out[7]``           M5     688.668     688.668    scan chains
=====  =======  ========================  =====  ==========  =========  ===========================

.. pin table ends

Layers and power pins
~~~~~~~~~~~~~~~~~~~~~

Signals use M2 to M7 inside the block. The grid has rails on M1 and M2 and
straps on M5, M8 and M9, and VDD and VSS are pins on M9. Closing-5's
abstract has 130 straps of each net, 1.6 um wide and 140.418 um long (y from
2.151 to 142.569 um), at a pitch of 5.4 um for each net. The chip connects
on M9. The sign-off's drop analysis fed these straps from bumps landing on
them (see Power and IR drop). The abstract blocks M1 to M8 over the whole
die and M9 everywhere except on the supply pins, so the chip's router stays
off the block's metal and its grid and reaches the block only at its pins.

Clocks and resets
-----------------

``ctrl_clk`` must be ``clk`` divided by two in the chip's clock controller,
with every rising edge of ``ctrl_clk`` aligned with a rising edge of ``clk``
at the block's pins. The constraints define both clocks on their ports with
their rising edges at time zero (``clk`` 909 ps, ``ctrl_clk`` 1,818 ps) and
no source latency, and time the paths between them as ordinary synchronous
paths. The falling edge of ``ctrl_clk`` is not used. The constraints carry
30 ps of setup and 8 ps of hold uncertainty on both clocks. We have not
measured how much skew between the two pins the paths between the domains
tolerate beyond that, so the chip must deliver the two edges aligned.

The block's own trees are built and balanced. The chip balances its tree to
the mean insertion delay of the port registers:

=============================  ========  ========  ========  ==========================
figure                         SS        TT        FF        run
=============================  ========  ========  ========  ==========================
``clk`` insertion delay        350.5 ps  259.9 ps  208.6 ps  closing-5, sign-off clocks
``ctrl_clk`` insertion delay   367.5 ps  267.2 ps  209.1 ps  closing-5, sign-off clocks
``clk`` port skew              39.4 ps   26.6 ps   18.9 ps   closing-5, sign-off clocks
``ctrl_clk`` port skew         11.3 ps   7.9 ps    6.8 ps    closing-5, sign-off clocks
=============================  ========  ========  ========  ==========================

Port skew is the largest distance of a port register's clock arrival from
that mean. The sign-off bounds it at 45.5 ps for ``clk`` and 90.9 ps for
``ctrl_clk``, and no port register of closing-5 exceeds that, though
``clk`` at SS keeps only 6.0 ps of that bound. The whole tree's skew at SS
was 58.0 ps on closing-5. The trees were built anew for closing-5's
placement, so the insertion delays differ from closing-2's (317.5 ps and
329.0 ps at SS), and the chip must balance to closing-5's.

Each reset port is asynchronous, active low, and synchronised in its own
domain by two flops that it clears. Both must be held low for at least eight
cycles of their clock. They may be asserted and released separately. Let
edge n be the first rising edge of the domain's clock after the port rises:

==============  ================================  =========================================
reset           first edge that accepts           what the reset does alone
==============  ================================  =========================================
``rst_n``       n + 3, the fourth edge            clears the pixel pipeline, the metadata
                (synchroniser and one             pipe, the frame state and the shadow
                distribution stage)               copies; ``pix_out_valid`` and
                                                  ``meta_out_valid`` fall from the second
                                                  ``clk`` edge after the port falls; the
                                                  line buffers and the response table keep
                                                  their contents; software must set
                                                  ``UPDATE.request`` to resume
``ctrl_rst_n``  n + 3, the fourth edge            returns the registers to their reset
                (synchroniser and one             values, clears ``UPDATE.request``, sets
                register stage)                   ``STATUS.reset_pending`` and drops
                                                  ``irq``; the AXI ready outputs are low
                                                  from the first ``ctrl_clk`` edge after
                                                  the port falls; the core finishes its
                                                  frame and takes the reset values at the
                                                  next frame start
==============  ================================  =========================================

A beat or AXI request at the edge before the first accepting edge is not
taken. When both resets rise together the core leaves reset first, so
``CORE_RESET`` reads 0 after power-up. The one-period bound of each reset to its
synchroniser left 868.1 ps of recovery slack at SS on ``rst_n`` and
857.1 ps on ``ctrl_rst_n`` on closing-5. The sign-off reports the smaller,
and our own timing (see Port timing) gives both.

Port timing
-----------

Every budget counts from the mean clock arrival of the port registers of its
clock (the insertion delay above), in the functional mode. Inputs are driven
by ``BUFx2_ASAP7_75t_R`` and outputs carry 5 fF in the constraints; the
timing models leave the driver out. The slack below is closing-5's, setup at
SS and hold at FF, the corner where each is worst. The sign-off reports only
the worst path of each kind, so we timed each interface in an OpenROAD
session of our own on closing-5's layout: the final DEF (the file that the
sign-off read), the sign-off's SPEF of the corner, the functional
constraints and that corner's libraries alone. OpenROAD cannot read the
router's final database, so the session read the DEF. Its filler and tap
cells carry no timing arcs. Where the sign-off reports the same path, the
session gives its figure to 0.01 ps (+37.34 ps worst setup, +284.11 ps to
``meta_out_data[98]`` at SS, +40.45 ps of hold to ``pix_out_line_start``
at FF).

=========================  ========  ==========  ==========  ==========  ==========
interface                  clock     budget      setup       hold        run
=========================  ========  ==========  ==========  ==========  ==========
``pix_in_*`` (west)        clk       320 ps in   +278.5 ps   +32.1 ps    closing-5
``meta_in_*`` (west)       clk       450 ps in   +155.4 ps   +26.2 ps    closing-5
``pix_out_*`` (east)       clk       320 ps out  +395.1 ps   +40.4 ps    closing-5
``meta_out_*`` (east)      clk       450 ps out  +284.1 ps   +40.8 ps    closing-5
AXI inputs (north)         ctrl_clk  900 ps in   +319.5 ps   +11.3 ps    closing-5
AXI outputs and ``irq``    ctrl_clk  900 ps out  +672.7 ps   +54.0 ps    closing-5
(north)
``scan_in``, ``scan_out``  clk       4,000 ps    +5,753 ps   +10.5 ps    closing-5,
(north)                              (shift)                             see below
=========================  ========  ==========  ==========  ==========  ==========

The port registers' skew from the mean (the port skew above) is inside these
slacks. Every minimum input and output delay is 0 ps, so the chip's data may
change from the mean clock arrival on. The tightest functional input hold,
+11.3 ps on ``axi_wdata[23]`` at FF, leaves the chip's AXI fabric little
room below that. On closing-2 it was +12.1 ps on ``axi_wdata[31]``.

The scan row mixes two sources. Its setup is the sign-off's output setup in
the shift mode at SS (``scan_out[6]``), and its hold is our session's, from
``scan_in[2]`` to its first flop at FF under the functional constraints,
which keep that check. The sign-off's output hold in the shift mode was
+47.8 ps at FF (``scan_out[7]``). The setup from ``scan_in`` in the
shift mode was not measured on closing-5. With ``scan_en`` held high, the
only arc of the kit's clock gate (``ICGx1_ASAP7_75t_L``) that stays enabled
carries the falling clock alone, so in our shift session at SS the rising
clock did not pass the gates and no scan port was timed, as on closing-2.
A chip that times the shift mode with the same timer and views must expect
the same.

The input hold figures count the constraints' driver. Without it, as the
timing models are written, our FF session on closing-5 reports -1.34 ps of
hold from ``scan_in[1]`` to its first flop, +0.1 ps from ``scan_in[5]`` and
+4.8 ps from ``axi_araddr[8]``, so the chip's scan driver must add at least
1.4 ps of delay at ``scan_in[1]`` and should add some at every scan input.
On closing-2 the same session reported -0.07 ps from ``scan_in[1]``.

Fixed latencies
---------------

Both pipes have fixed latencies, which the chip may rely on cycle for
cycle:

* A pixel leaves exactly 3 line periods plus D cycles after it entered, with
  D = RX/2 + 27, which is 34 cycles at NUM_DIRECTIONS = 7. Closing-5's
  sign-off ran the bench on the RTL and every bench test on the routed
  netlist, all passing, and recorded 3 line periods plus 34 cycles on every
  pixel (34 at least and at most).
* A metadata beat sampled at edge t appears on ``meta_out_*`` for sampling
  at edge t + 4, exactly. Closing-5's sign-off recorded 4 cycles on every
  beat.

The throughput is two pixels a cycle within a line (2.000 in closing-5's
sign-off figures).

Sensor timing
-------------

* The front end must deliver each line as W/2 beats in consecutive cycles.
  A gap inside a line ends the frame with LINE_SHORT.
* The horizontal blanking must be at least RX/2 cycles (7 at the chosen
  NUM_DIRECTIONS of 7), and the vertical blanking must reach the frame-done
  event of the last frame (3 line periods plus W/2 + RX/2 + 26 cycles from
  the last line start).

Power and IR drop
-----------------

The figures are the sign-off's on closing-5, at TT, on the sustained workload
(one 8,192 x 8 frame at full rate, two pixels a cycle, ``clk`` at 909 ps and
``ctrl_clk`` at 1,818 ps). The SRAMs' power comes from their views and the
analysis figures of 2.0 mW for each line-buffer macro and 0.8 mW for each
response bank, so both power and drop are estimates.

=================================  ==============================  ===========================
figure                             value                           run
=================================  ==============================  ===========================
power at full rate                 120.4 mW (estimate)             closing-5, sign-off power
of which SRAMs                     92.3 mW (estimate)              closing-5, sign-off power
of which leakage                   2.7 mW                          closing-5, sign-off power
static drop, VDD                   1.827% (12.8 mV) (estimate)     closing-5, sign-off ir
static drop, VSS                   1.719% (12.0 mV) (estimate)     closing-5, sign-off ir
share of a 3% budget per rail      61% VDD, 57% VSS                closing-5
power; drop VDD, VSS               120.5 mW; 1.483%, 1.419%        closing-2, for comparison
=================================  ==============================  ===========================

The worst drop of VDD lies at lane 0's bank 2, as on closing-2, and that of
VSS at lane 1's bank 0 (at 466.7 um, 121.2 um), where closing-2's lay at an
SRAM clock buffer on the north edge. Both rails drop more than on closing-2
(by 0.34 and 0.30 points). The grid changed between the two runs: since
59356ff each rail stack builds its own V4 via on an M4 track, with a single
V3 cut, and the response banks' stacks from M5 to M8 have two rows of cuts
in place of four.

The drop was analysed with ideal supplies at 84 points of each rail: each
rail's bumps lie on a 50 um array in three rows, the VSS array 25 um east of
the VDD one, and a 10 um bump feeds the two M9 straps of its net nearest to
it (the sign-off configuration's power sources). The chip's own drop, from
the bumps through the package to these points, comes on top and must fit in
the rest of the budget, which on closing-5 leaves 1.17% on VDD and 1.28% on
VSS of a 3% per-rail budget. Activity came from a simulation without cell
delays, so glitch power is left out.

Scan
----

The block has eight scan chains, stitched by location after the first
placement. Each is shifted with ``scan_en`` high in the shift mode, where
both clocks run at 100 MHz from aligned edges. A lockup latch
(``scan_lockup_*``) stands where a chain passes from one clock's flops to
the other's. The shift simulation of closing-5's routed netlist passed on
every chain (2,718 bits shifted through each).

=====  ==============  ===============  ===============  =======  ================  ============
chain  input           output           flops            lockups  clocks            scan_out
=====  ==============  ===============  ===============  =======  ================  ============
0      ``scan_in[0]``  ``scan_out[0]``  1,351            0        clk               inverted
1      ``scan_in[1]``  ``scan_out[1]``  1,351            0        clk               inverted
2      ``scan_in[2]``  ``scan_out[2]``  1,351            0        clk               inverted
3      ``scan_in[3]``  ``scan_out[3]``  1,351            2        clk and ctrl_clk  inverted
4      ``scan_in[4]``  ``scan_out[4]``  1,351            2        clk and ctrl_clk  inverted
5      ``scan_in[5]``  ``scan_out[5]``  1,350            2        clk and ctrl_clk  not inverted
6      ``scan_in[6]``  ``scan_out[6]``  1,350            0        clk               not inverted
7      ``scan_in[7]``  ``scan_out[7]``  1,350            0        clk               not inverted
=====  ==============  ===============  ===============  =======  ================  ============

Flop counts, lockups and the polarity of ``scan_out`` against ``scan_in``
are closing-5's, read from its routed netlist by the shift check, and equal
closing-2's. The clocks come from the scan stitching. The floorplan check
on closing-5's placed DEF passed 63 of 63, and found every one of the
10,805 scan flops on a chain, the chains balanced within one flop, and
``scan_en`` reaching every scan flop through a buffer tree (241 nets,
largest fanout 96, as on closing-2). That check does not judge slew. The
routing stage repairs the tree's slew after placement, and the sign-off
found no pin of closing-5's routed tree over its slew limit (see Sign-off
state and open items).

The four flops of the two reset synchronisers are on no chain.
``scan_en`` also drives the test enable of every clock gate, so the gates
are open while it is high. In the functional mode ``scan_en`` must be held
low.

Software
--------

A typical start-up:

1. Release both resets.
2. Load the response table (1,024 words at 0x1000) while the core is
   disabled.
3. Write the settings, the noise tables and CTRL.enable, then set
   UPDATE.request.
4. Start the sensor. The first frame start takes the settings.

Between frames, a new table may be loaded after FRAME_DONE and before the next
frame start, and new settings take effect at the first frame start after
UPDATE.request is set. After a core reset alone, set UPDATE.request again to
resume.

The 1.1 GHz grade in release 1.2
--------------------------------

Release 1.2 rebuilds both grades after the control reset repair of commit
9c8bff1 (one register stage on the control domain's reset, and a take that
clears only the request that it copied), on the flow that release 1.1
shares between them. Its 1.1 GHz closing run is closing-9 (``make signoff``
in a clone of commit 4d817b5). The figures above this section are release
1.0's (closing-5); where closing-9's differ, they are these. The pin order,
ports, outline, supply pins, scan chain lengths, latencies and software are
unchanged; the control domain's first accepting edge and the edge at which
the AXI ready outputs fall are those of Clocks and resets.

===============================  ===================  ===================  ================================
figure                           closing-9            closing-5            source
===============================  ===================  ===================  ================================
``clk`` insertion, SS/TT/FF      334.0/247.5/199.2    350.5/259.9/208.6    sign-off clocks (port-register
                                                                           mean), ps
``ctrl_clk`` insertion           343.0/249.1/194.7    367.5/267.2/209.1    as above, ps
``clk`` port skew, SS/TT/FF      21.7/12.9/8.8        39.4/26.6/18.9       sign-off clocks, ps (limit 45.45)
``ctrl_clk`` port skew           7.9/4.5/3.5          11.3/7.9/6.8         sign-off clocks, ps
setup, worst, SS                 +44.6 ps             +37.3 ps             sign-off slack
hold, worst, FF                  +10.0 ps             +7.5 ps              sign-off slack
power at TT (estimate)           120.5 mW             120.4 mW             sign-off power
static drop VDD / VSS            1.83% / 1.72%        1.83% / 1.72%        sign-off ir (estimate)
===============================  ===================  ===================  ================================

Port timing on closing-9 (``make port_timing``; setup at SS, hold at FF):
``pix_in_*`` +305.3 / +25.7 ps, ``meta_in_*`` +161.8 / +23.6 ps,
``pix_out_*`` +425.5 / +41.8 ps, ``meta_out_*`` +287.1 / +45.7 ps, AXI
inputs +294.1 / +15.3 ps, AXI outputs and ``irq`` +567.8 / +53.0 ps, and
``scan_in`` hold in the functional mode +11.9 ps. The ready outputs now
come from the control reset's register, which sets the AXI outputs' worst
setup. The reset bounds of one period left 883.2 ps on ``rst_n`` and
758.5 ps on ``ctrl_rst_n`` at SS. Without the input driver, as the timing
models are written, the FF session reports +7.8 ps of hold from
``axi_araddr[9]`` and -1.6 ps from ``scan_in[1]``, so the chip's scan
inputs must not arrive earlier than its constraints' driver would make
them. The chip balances its tree to closing-9's insertion delays when it
takes release 1.2's views of this grade.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade (level ``jialing_hdr_fast``) is the same block with
``clk`` at 833 ps and ``ctrl_clk`` at 1,666 ps: the same RTL, ports, pin
order, outline, floorplan, SRAM placement, supply pins and port budgets in
ps. ``make handoff GRADE=fast`` writes its views into
``build/handoff_fast/`` (same names and kinds as above), and our view check
passed 21 of 21 on closing-fast-5's. Its clock tree is built of SLVT
buffers, and its clock gates are ``ICGx5_ASAP7_75t_L``. Its closing run in
release 1.2 is closing-fast-5 (the flow of commit 9c8bff1 and ``make
signoff GRADE=fast`` on commit d1a9318), which is not signed off: like the 1.1 GHz grade it is open on
M4.W.5 alone (see Sign-off state and open items). Paths through the
SRAMs, power and drop rest on the SRAMs' typical-only views and are
estimates.

=============================  ========  ========  ========  ================================
figure                         SS        TT        FF        run
=============================  ========  ========  ========  ================================
``clk`` insertion delay        283.7 ps  218.9 ps  185.0 ps  closing-fast-5, sign-off clocks
``ctrl_clk`` insertion delay   285.6 ps  211.2 ps  168.6 ps  closing-fast-5, sign-off clocks
``clk`` port skew              17.4 ps   8.0 ps    7.6 ps    closing-fast-5, sign-off clocks
``ctrl_clk`` port skew         3.4 ps    2.3 ps    2.7 ps    closing-fast-5, sign-off clocks
=============================  ========  ========  ========  ================================

The insertion delays are the mean clock arrival at the port registers, as
the sign-off's clocks check gives it. The sign-off bounds the port skew at
41.65 ps for ``clk`` and 83.3 ps for ``ctrl_clk`` at this grade. The chip
balances its tree to these insertion delays, which are not the 1.1 GHz
grade's, nor closing-fast-4's of release 1.1.

Port timing, from ``make port_timing GRADE=fast`` on closing-fast-5 (the
sessions of Port timing above; setup at SS, hold at FF). Its worst setup
path, +42.78 ps from a response bank's read data to lane 0's radiance step,
equals the sign-off's:

=========================  ========  ==========  ==========  ==========
interface                  clock     budget      setup       hold
=========================  ========  ==========  ==========  ==========
``pix_in_*`` (west)        clk       320 ps in   +249.0 ps   +27.9 ps
``meta_in_*`` (west)       clk       450 ps in   +106.4 ps   +28.1 ps
``pix_out_*`` (east)       clk       320 ps out  +351.2 ps   +43.3 ps
``meta_out_*`` (east)      clk       450 ps out  +208.8 ps   +39.7 ps
AXI inputs (north)         ctrl_clk  900 ps in   +237.2 ps   +10.3 ps
AXI outputs and ``irq``    ctrl_clk  900 ps out  +497.1 ps   +52.2 ps
(north)
``scan_in`` (north)        clk       shift       not timed   +9.3 ps
=========================  ========  ==========  ==========  ==========

The tightest functional input hold, +10.3 ps on ``axi_wdata[18]`` at FF,
leaves the chip's AXI fabric as little room as at the 1.1 GHz grade. The
``scan_in[1]`` hold of +9.3 ps is the grade's worst hold in the sign-off
too. The reset bounds of one period left 795.8 ps on ``rst_n`` and
773.0 ps on ``ctrl_rst_n`` at SS. Without the input driver, as the timing
models are written, the FF session reports +3.7 ps of hold from
``axi_wdata[18]`` and -5.6 ps from ``scan_in[1]``, so the chip's AXI write
data and scan inputs must not arrive earlier than its constraints' driver
would make them.

Power and drop at full rate (one 8,192 x 8 frame, two pixels a cycle at
1.2 GHz, the SRAMs' analysis figures of 2.19 and 0.88 mW), from the
sign-off on closing-fast-5: 132.3 mW at TT (estimate), 100.7 mW of it from
the SRAMs' views and 2.8 mW of leakage; static drop 2.002% on VDD
(14.0 mV, at lane 0's bank 2) and 1.886% on VSS (13.2 mV, at lane 1's bank
0), both estimates, which leaves 0.99% on VDD and 1.11% on VSS of the 3%
budget for the chip's own drop. No SRAM input is over its view's 227 ps
slew on the sign-off's SS extraction (worst 101.3 ps, ``make
macro_pin_slew GRADE=fast``). Fixed latencies in cycles, throughput, scan
chains and software are those of the 1.1 GHz grade (closing-fast-5's
bench on the RTL and the routed netlist recorded 3 line periods plus 34
cycles, 4 cycles of metadata latency and 2.000 pixels a cycle; its 8
chains shifted on the routed netlist).

Sign-off state and open items
-----------------------------

Closing-5 is not signed off. Its sign-off ended with:

::

    SIGNOFF OPEN jialing_hdr (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other checks passed, electrical, routing, slack, clocks, lvs, power and
ir among them, and six had nothing to judge (antenna among them, because the
kit has no antenna rules). drc is open on the one row of
``signoff/pending``, so the verdict is OPEN and not FAIL. The hand-off check
on closing-5's views passed 21 of 21.

Release 1.2's closing runs are not signed off either. Closing-9 (the
1.1 GHz grade) and closing-fast-5 (the 1.2 GHz grade) ended with:

::

    SIGNOFF OPEN jialing_hdr (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN jialing_hdr_fast (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing, electrical and routing passed on both, in both modes at every
corner; drc is open on the same M4.W.5 row (218 and 198 markers in their
samples). The hold at FF of closing-fast-5, +9.29 ps from the ``scan_in[1]``
port, passes the check and lies 0.71 ps under the flow's 10 ps target. The
items below are closing-5's.

* **Scan enable slew, fixed.** Closing-2's electrical check failed at SS in
  both modes on 11 pins of one net of the ``scan_en`` buffer tree, up to
  386.4 ps against the 320 ps limit. The functional constraints hold
  ``scan_en`` at 0, and the flow's timer then saw no slew on that tree.
  Commit 20f1f84 lifts the case analysis while the routing stage repairs
  slew and while the ECO stage counts it. On closing-5 the electrical check
  passed 13 of 13: no pin exceeds the limit in either mode at any corner,
  and the worst slew is 250.3 ps at SS, 226.1 ps at TT and 214.2 ps at FF,
  all at ``hold17105/A``, a buffer on a line-buffer address net.
* **Hold at FF, passed below the flow's target.** The worst hold slack is
  +7.5 ps at FF in both modes, from
  ``u_front.u_line_buffer.u_east_station.write_data[16]$_DFF_P_`` to
  ``wd_in[16]`` of the line buffer ``g_slot[5].u_even``. The flow's hold fix
  aims at 10 ps and stopped at +7.5 ps with one path under that target and
  no cell left that it could swap. The check asks for 0 ps, so it passes,
  but the capture side rests on the SRAM's typical-only view (50 ps of
  library hold time), so the figure is an estimate and the margin is thin.
  The flow's final report of the stopped closing-4 read -3.9 ps on the same
  path, before commit 0e58c0b let the hold fix also slow the launching
  flop's clock cells.
* **Response-bank pins, fixed.** Closing-1's routing check failed with 13
  markers of the router's checker on M4 at four pins of lane 1's banks 0
  and 2, where the router had dropped a ``VIA45`` on the pin from an M5
  track just inside the bank's edge. Commit 9be3878 gives the upright banks
  a routing view that keeps the kit's M4 obstruction, so no via can be
  placed inside the bank's edge. On closing-5 the full sign-off's routing check passed 5 of 5 (no
  marker of the router's checker, no short, none of the 69,623 signal nets
  open, 633,426 um of signal wire), as on closing-2. The drc sample holds no
  marker at a bank.
* **Line-buffer SRAM pins, DRC rule M4.W.5, open.** On the line-buffer pins
  that the macros' own supply straps crowd (59 of the 77 routed pins of each
  of the 12 turned macros, 708 on the die), the pin via's M4 patch is
  0.024 um wide, and the deck asks for at least 0.044 um of M4 across a
  horizontal run. A longer patch would break the 0.072 um spacing to the
  straps, so the layout cannot mend it alone. Closing-5's sample holds 206
  such markers (closing-2's held 182), every one at a line-buffer macro and
  none at a response bank. The other 18 routed pins of each line buffer lie
  clear of the straps and have a wider entry. Mending the rest needs either
  a macro view from the memory's owner that allows the wider access, or a
  reviewed change of how the memories are turned. The markers lie inside
  the block, at the SRAM pin edges, and do not touch the block's boundary
  or pins.
* The sign-off's DRC ran on a sample of 213 of the die's 1,065 windows, so
  the 206 markers are a sample count. It did not judge a further 85,510
  markers in 14 rules that the kit's stock blocks break too.
* The SRAMs' timing and power views are typical only, so every SRAM path and
  the power and drop figures are estimates.
