Bus plan
========

The strip is about 705 um long and the datapath sits at its centre, so every
bus that crosses it is cut into segments of at most about 240 um, each a full
core cycle (909 ps) from register to register. Buses run east-west on M6 and
north-south on M7; M8 and M9 carry only the power grid. Positions are given
as fractions of the core width W from the west edge.

.. list-table::
   :header-rows: 1
   :widths: 18 8 30 18 26

   * - bus
     - bits
     - stations (pipeline stage: place)
     - layers
     - segments
   * - metadata
     - 129
     - 0: west port, 1: W/3, 2: 2W/3, 3: east port
     - M6, M7 at the ends
     - three of W/3 (about 235 um)
   * - pixel input
     - 27
     - 0: west port, 1: W/4, 2: centre
     - M6
     - two of W/4 (about 176 um)
   * - line-buffer address and write data
     - 24 data, 2 x 11 address, 6 write enables, 2 read enables
     - 3: centre, 4: one station at the middle of each half (W/4 and 3W/4)
     - M6 to the station, M7 and M4 into the macro pins
     - centre to station about 176 um, station to the farthest pin of its
       macros about 170 um
   * - line-buffer read data
     - 6 rows x 24
     - 5: macro outputs, 6: one station beside each macro pair (after the
       even and odd multiplexer), 7: window at the centre
     - M7 out of the macro rows, M6 to the centre
     - macro to station under 170 um, station to window up to about 340 um
   * - pixel output
     - 67
     - 24: merge at the centre, 25: 3W/4, 26: east port
     - M6
     - two of W/4 (about 176 um)

Routed slack per segment is added from the routed database once the block is
routed; until then the segments are judged by their placed slack in the run
records.
