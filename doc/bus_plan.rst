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

Routed slack
------------

``make bus_slack`` runs ``scripts/bus_slack.tcl`` in the router after the
final stage. It reads the final database, the final constraints (func mode)
and the final parasitics for both corners, and for every segment below finds
the worst setup slack at the slow corner and the worst hold slack at the fast
corner. A segment is given by register name patterns at its two ends, and
only paths from a start register to an end pin are counted, one per end pin.
The end pins are the data inputs of the receiving registers, the SRAM inputs
and the enable of the clock gate that the crossing valid drives, so the
metadata station segments count 130 paths for 129 bits. Scan pins are left out. The
length is the longest Manhattan distance from a launching pin to its end pin
in the segment. A pattern that matches nothing, or a segment without a timed
path, stops the run. The plain report and this table are written as
``bus_slack.rpt`` and ``bus_slack.rst`` next to the flow's reports.

Besides the plan's stations we measure the port pins to the port registers,
the read select from each address station to its three read stations, and
the hop from the rows at the window (stage 7) to the window's shift
registers (stage 8).

The figures are estimates, because the SRAM timing views are typical-only
and serve both corners. They come from route-4 (flow commit 4c15bed), on the
final stage's own extraction. The table is ``bus_slack.rst`` as the script
wrote it.

.. list-table::
   :header-rows: 1

   * - bus
     - segment
     - paths
     - setup slack, slow (ps)
     - hold slack, fast (ps)
     - longest (um)
   * - metadata
     - west pins to port register
     - 130
     - 129.9
     - 35.7
     - 35
   * - metadata
     - west port to W/3
     - 130
     - 415.5
     - 54.7
     - 245
   * - metadata
     - W/3 to 2W/3
     - 130
     - 274.9
     - 118.3
     - 248
   * - metadata
     - 2W/3 to east port
     - 130
     - 417.6
     - 88.3
     - 245
   * - metadata
     - port register to east pins
     - 129
     - 275.1
     - 12.3
     - 32
   * - pixel input
     - west pins to port register
     - 28
     - 166.2
     - 21.1
     - 260
   * - pixel input
     - west port to W/4
     - 29
     - 556.7
     - 13.4
     - 166
   * - pixel input
     - W/4 to centre
     - 29
     - 508.6
     - 13.6
     - 156
   * - line-buffer address
     - centre to west station
     - 50
     - 239.7
     - 12.2
     - 281
   * - line-buffer address
     - centre to east station
     - 50
     - 216.3
     - 16.6
     - 412
   * - line-buffer address
     - west station to macros, slots 0-2
     - 222
     - 289.7
     - 19.6
     - 377
   * - line-buffer address
     - east station to macros, slots 3-5
     - 222
     - 270.6
     - 12.2
     - 406
   * - line-buffer address
     - west read select to slots 0-2
     - 75
     - 235.7
     - 76.4
     - 131
   * - line-buffer address
     - east read select to slots 3-5
     - 75
     - 225.1
     - 43.6
     - 153
   * - line-buffer read data
     - slot 0 macros to station
     - 24
     - 467.1
     - 182.4
     - 84
   * - line-buffer read data
     - slot 1 macros to station
     - 24
     - 462.8
     - 181.8
     - 79
   * - line-buffer read data
     - slot 2 macros to station
     - 24
     - 429.3
     - 205.5
     - 25
   * - line-buffer read data
     - slot 3 macros to station
     - 24
     - 453.8
     - 197.1
     - 83
   * - line-buffer read data
     - slot 4 macros to station
     - 24
     - 421.1
     - 198.2
     - 113
   * - line-buffer read data
     - slot 5 macros to station
     - 24
     - 431.2
     - 204.7
     - 85
   * - line-buffer read data
     - slot 0 station to window
     - 24
     - 713.3
     - 11.7
     - 16
   * - line-buffer read data
     - slot 1 station to window
     - 24
     - 649.8
     - 14.0
     - 95
   * - line-buffer read data
     - slot 2 station to window
     - 24
     - 639.5
     - 11.7
     - 91
   * - line-buffer read data
     - slot 3 station to window
     - 24
     - 679.8
     - 16.8
     - 6
   * - line-buffer read data
     - slot 4 station to window
     - 24
     - 660.3
     - 16.7
     - 47
   * - line-buffer read data
     - slot 5 station to window
     - 24
     - 682.2
     - 19.0
     - 11
   * - line-buffer read data
     - rows at the window to the shift
     - 168
     - 137.5
     - 49.2
     - 313
   * - pixel output
     - centre to 3W/4
     - 68
     - 580.0
     - 16.6
     - 35
   * - pixel output
     - 3W/4 to east port
     - 68
     - 606.6
     - 17.1
     - 42
   * - pixel output
     - port register to east pins
     - 67
     - 288.9
     - 47.2
     - 237

Route-4 meets every segment, but placement did not keep the unfenced
stations where the plan puts them:

* The longest pixel-input wire (260 um) runs from the pins to the port
  registers, inside the port budget. In route-2 those registers sat 89 to
  212 um from the west edge.
* The address stations spread along the band, which gives station-to-pin
  lengths of up to 412 um against the planned 170 um.
* The hop from the stage 7 rows to the window's shift registers (138 ps) is
  the tightest register-to-register segment. In route-2 the rows were placed
  beside their read stations rather than at the window; their places in
  route-4 were not measured.
* The tightest hold is 11.7 ps, from a read station to the window; the SRAM
  write-data pins keep 12.2 ps after the final stage's Vt swap
  (``runs/sram_pin_routes.rst``).
