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
