Integration notes
=================

Jialing-HDR is delivered as a hard block with its GDS, a LEF abstract, a
Liberty timing model per corner, the routed netlist, its SPEF and the
constraints of both modes. These notes list what the chip around it must
provide. Port timing, registers and behaviour are in "Jialing-HDR interface".

Placement and pins
------------------

* The block is a strip five times as long as it is tall. The west short edge
  abuts the sensor front end, the east short edge the Bayer pipe, and the
  north long edge faces the statistics engine. The south edge has no pins.
* Pixel and metadata inputs are on the west edge, their outputs on the east
  edge, in the pin order of the LEF abstract. AXI, interrupt, clocks, resets
  and scan are on the north edge.
* Signals use M1 to M7 inside the block; M8 and M9 carry its power grid. The
  chip may route over the block on M8 and M9 only where it joins that grid.

Clocks and resets
-----------------

* ``ctrl_clk`` must be ``clk`` divided by two with rising edges aligned to
  every other rising edge of ``clk``. The block times the two as one
  synchronous system, so the chip's clock controller must keep their skew at
  the block's pins within the chip-level budget it gives to related clocks.
* Both resets are asynchronous in assertion and synchronised inside the
  block. Hold each low for at least eight cycles of its clock. They may be
  asserted and released separately; what each does alone is in the
  interface.

Sensor timing
-------------

* The front end must deliver each line as W/2 beats in consecutive cycles.
  A gap inside a line ends the frame with LINE_SHORT.
* The horizontal blanking must be at least RX/2 cycles (7 at the chosen
  NUM_DIRECTIONS of 7), and the vertical blanking must reach the frame-done
  event of the last frame (3 line periods plus W/2 + RX/2 + 26 cycles from
  the last line start).
* The Bayer pipe receives every pixel exactly 3 line periods plus D cycles
  after it entered, with D = RX/2 + 27, and the metadata exactly four cycles
  after it entered. Both are fixed for a given NUM_DIRECTIONS.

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

Power
-----

For analysis the line-buffer macros draw 2.0 mW and the response banks
0.8 mW each at full rate. Static IR drop is held within 3% of the supply
at each rail, judged at bump sites on a 50 um array until the package
defines them; the chip's own drop adds to this.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final
database, its SPEF and GDS, and the functional constraints of the run in
``FLOW_WORK`` (default ``build/flow``). It then checks them against one
another and against the die.

========================  =========  ================================================
file                      corner     content
========================  =========  ================================================
``jialing_hdr.gds``                  the routed and filled layout with the cells
                                     merged
``jialing_hdr.lef``                  abstract with the die's size, the signal pins
                                     where the pin order placed them, VDD and VSS on
                                     M9, and M1 to M9 obstructed over the whole block
``jialing_hdr.v``                    the routed netlist without filler and tap cells
``jialing_hdr.spef``      all        parasitics of the routed design
``jialing_hdr.sdc``                  functional constraints as the timer holds them
                                     after the tree, with propagated clocks and port
                                     delays counted from a register's clock pin
``jialing_hdr_slow.lib``  slow (SS)  timing model of the block as one cell
``jialing_hdr_typ.lib``   typ (TT)   timing model of the block as one cell
``jialing_hdr_fast.lib``  fast (FF)  timing model of the block as one cell
========================  =========  ================================================

Each timing model is written in a session that loads only its own corner's
libraries. With several corners loaded, the fast model would take the slow
corner's clock-to-output and hide hold misses at the top. The session reads the
SPEF before the constraints and again after them, with the clocks propagated,
so every arc includes the block's own clock tree. The models are written from
a copy of the constraints without ``set_driving_cell``, so that no port
driver is counted into the arcs. The check then requires that the
LEF pins equal the netlist's ports and each model's pins in name and
direction, that they lie on the die's edge, that the LEF size equals the die,
and that each model marks ``clk`` and ``ctrl_clk`` as clocks. It must also
fail on a made-up bad case first.

A run whose extraction stopped has no ``6_final.spef``, and the target then
stops. ``HANDOFF_SPEF`` can name another extraction of the same layout.

What the views leave out:

* The SRAM macros have a typical view only, which the constraints derate by
  10%. Both models rest on it, so their figures are estimates.
* The flow closes the slow and fast corners only. The typical model is
  written from the same routed design with the typical libraries, for a top
  that signs off at TT as well; the sign-off times the block at TT too.
* Only functional mode is modelled. ``scan_en`` is held low and has no arcs,
  and shift mode is timed from its own constraints, not from these views.
* The models drop path exceptions that name a ``-to`` point. ``scan_out``
  therefore carries ordinary clock-to-output arcs, which the top must not
  time in functional mode.
* The resets carry only the setup check from their one-period bound.
* The models carry no power. The figures for analysis are under Power.
* One SPEF serves every corner, because the extraction rules have one corner.
