Bus plan
========

The strip is about 705 um long and the datapath sits at its centre, so every
bus that crosses it is cut into segments of at most about 240 um, each a full
core cycle (909 ps) from register to register. Buses run east-west on M6 and
north-south on M7; M8 and M9 carry only the power grid. The flow does not
hold a bus to its layers, because the router takes M2 to M7 for every signal
net, so the layers column gives the plan and what closing-5 routed (see
Routed slack). Positions are given as fractions of the core width W from
the west edge.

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
     - planned M6, M7 at the ends. Routed on M4, M6 and M2, little M7
     - three of W/3 (about 235 um)
   * - pixel input
     - 27
     - 0: west port, 1: W/4, 2: centre
     - planned M6. Routed on M4 and M2 to W/4, and on M4 and M6 from
       there to the centre
     - two of W/4 (about 176 um)
   * - line-buffer address and write data
     - 24 data, 2 x 11 address, 6 write enables, 2 read enables
     - 3: centre, 4: one station at the middle of each half (W/4 and 3W/4)
     - planned M6 to the station, M7 and M4 into the macro pins. Routed on
       M6, M4 and M2 to the station, and on every layer from M2 to M7 into
       the pins
     - centre to station about 176 um, station to the farthest pin of its
       macros about 170 um
   * - line-buffer read data
     - 6 rows x 24
     - 5: macro outputs, 6: one station beside each macro pair (after the
       even and odd multiplexer), 7: window at the centre
     - planned M7 out of the macro rows, M6 to the centre. Routed on M2 and
       M4 out of the rows with no M7, and on M4, M6 and M2 to the centre
     - macro to station under 170 um, station to window up to about 340 um
   * - pixel output
     - 67
     - 24: merge, under the middle of the bank row (about 0.65 W), 25: 3W/4,
       26: east port
     - planned M6. Routed on M4, M2 and M6
     - merge to 3W/4 about 70 um, 3W/4 to the port about 176 um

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

The routed wire of a segment is taken by layer from the wires of the final
database. It adds up every net on the segment's paths, from the launching pin
to the end pin, each net once and in full, so a net that also feeds logic
outside the segment counts whole. A segment shape runs half its width past
either end, so its length is its long side less its short one, and vias are
not counted. The plain report has a column per layer and the table one
column that lists each layer in use with its length, which shows whether a
bus was routed on the layers of the plan. A segment net without routed wire
stops the run.

Besides the plan's stations we measure the port pins to the port registers,
the read select from each address station to its three read stations, and
the hop from the rows at the window (stage 7) to the window's shift
registers (stage 8).

The figures are estimates, because the SRAM timing views are typical-only
and serve both corners. They come from closing-5, ``make signoff`` from a clean
clone of commit 0e58c0b, on the final stage's own extraction. The table is
``bus_slack.rst`` as the script wrote it.

.. list-table::
   :header-rows: 1

   * - bus
     - segment
     - paths
     - setup slack, slow (ps)
     - hold slack, fast (ps)
     - longest (um)
     - routed wire by layer (um)
   * - metadata
     - west pins to port register
     - 130
     - 154.3
     - 27.1
     - 36
     - M2 903, M3 1226, M4 1125, M5 426, M6 180, M7 5
   * - metadata
     - west port to W/3
     - 130
     - 427.0
     - 70.6
     - 238
     - M2 9159, M3 233, M4 11877, M5 116, M6 7933, M7 70
   * - metadata
     - W/3 to 2W/3
     - 130
     - 335.5
     - 66.2
     - 293
     - M2 2302, M3 1024, M4 10816, M5 3322, M6 17308, M7 1848
   * - metadata
     - 2W/3 to east port
     - 130
     - 439.6
     - 93.1
     - 277
     - M2 4867, M3 2759, M4 14621, M5 1976, M6 9673, M7 443
   * - metadata
     - port register to east pins
     - 129
     - 241.4
     - 16.4
     - 31
     - M2 474, M3 1014, M4 806, M5 173, M6 102, M7 14
   * - pixel input
     - west pins to port register
     - 28
     - 278.3
     - 32.7
     - 13
     - M2 187, M3 99, M4 124, M5 1
   * - pixel input
     - west port to W/4
     - 29
     - 468.9
     - 61.3
     - 197
     - M2 1477, M3 556, M4 3069, M5 94, M6 54
   * - pixel input
     - W/4 to centre
     - 29
     - 436.2
     - 74.7
     - 185
     - M2 370, M3 104, M4 2738, M5 118, M6 1796, M7 8
   * - line-buffer address
     - centre to west station
     - 50
     - 298.5
     - 83.5
     - 194
     - M2 1157, M3 235, M4 3851, M5 172, M6 4599, M7 61
   * - line-buffer address
     - centre to east station
     - 50
     - 319.1
     - 67.7
     - 191
     - M2 1026, M3 227, M4 3738, M5 155, M6 5125, M7 60
   * - line-buffer address
     - west station to macros, slots 0-2
     - 222
     - 282.8
     - 29.9
     - 226
     - M2 2467, M3 894, M4 2963, M5 3204, M6 4446, M7 2001
   * - line-buffer address
     - east station to macros, slots 3-5
     - 222
     - 259.4
     - 6.7
     - 227
     - M2 3046, M3 854, M4 2260, M5 3171, M6 4548, M7 1908
   * - line-buffer address
     - west read select to slots 0-2
     - 75
     - 471.3
     - 42.4
     - 67
     - M2 81, M3 128, M4 73, M5 51, M6 2, M7 46
   * - line-buffer address
     - east read select to slots 3-5
     - 75
     - 349.3
     - 44.4
     - 69
     - M2 76, M3 118, M4 62, M5 104, M7 36
   * - line-buffer read data
     - slot 0 macros to station
     - 24
     - 459.2
     - 204.9
     - 46
     - M2 402, M3 66, M4 162, M5 37
   * - line-buffer read data
     - slot 1 macros to station
     - 24
     - 456.0
     - 205.4
     - 44
     - M2 233, M3 66, M4 323, M5 43
   * - line-buffer read data
     - slot 2 macros to station
     - 24
     - 456.1
     - 207.8
     - 43
     - M2 368, M3 57, M4 179, M5 32
   * - line-buffer read data
     - slot 3 macros to station
     - 24
     - 436.9
     - 202.9
     - 47
     - M2 328, M3 68, M4 187, M5 28, M6 32
   * - line-buffer read data
     - slot 4 macros to station
     - 24
     - 433.5
     - 204.8
     - 44
     - M2 249, M3 64, M4 266, M5 43
   * - line-buffer read data
     - slot 5 macros to station
     - 24
     - 439.9
     - 202.5
     - 47
     - M2 381, M3 67, M4 149, M5 34
   * - line-buffer read data
     - slot 0 station to window
     - 24
     - 536.3
     - 56.6
     - 218
     - M2 1363, M3 186, M4 2040, M5 862, M6 412, M7 218
   * - line-buffer read data
     - slot 1 station to window
     - 24
     - 454.7
     - 57.9
     - 212
     - M2 1274, M3 67, M4 1637, M5 660, M6 911, M7 424
   * - line-buffer read data
     - slot 2 station to window
     - 24
     - 475.3
     - 56.1
     - 166
     - M2 871, M3 108, M4 1771, M5 52, M6 1194, M7 19
   * - line-buffer read data
     - slot 3 station to window
     - 24
     - 570.4
     - 62.4
     - 222
     - M2 1184, M3 169, M4 2001, M5 569, M6 678, M7 529
   * - line-buffer read data
     - slot 4 station to window
     - 24
     - 519.8
     - 62.4
     - 215
     - M2 949, M3 113, M4 1609, M5 795, M6 1295, M7 254
   * - line-buffer read data
     - slot 5 station to window
     - 24
     - 535.1
     - 65.6
     - 168
     - M2 426, M3 72, M4 1725, M5 94, M6 1678, M7 18
   * - line-buffer read data
     - rows at the window to the shift
     - 168
     - 353.8
     - 59.9
     - 184
     - M2 1731, M3 666, M4 4358, M5 441, M6 2554, M7 73
   * - pixel output
     - centre to 3W/4
     - 68
     - 528.2
     - 38.1
     - 83
     - M2 504, M3 417, M4 2155, M5 288, M6 1666, M7 17
   * - pixel output
     - 3W/4 to east port
     - 68
     - 450.0
     - 31.1
     - 197
     - M2 3329, M3 1067, M4 6144, M5 233, M6 1975, M7 17
   * - pixel output
     - port register to east pins
     - 67
     - 353.2
     - 15.3
     - 19
     - M2 314, M3 203, M4 293, M5 25, M6 17

Closing-5 meets every segment:

* The tightest setup slack is 154.3 ps, from the metadata west pins to the
  port registers (the worst path runs from ``meta_in_data[4]`` to its
  stage 1 register). The tightest hold slack is 6.7 ps, from the east
  address station to the macros of slots 3 to 5. The final stage's report
  gives the same 6.7 ps as the worst hold of the block at the fast corner,
  which is under the flow's 10 ps hold margin. The next tightest hold is
  15.3 ps, from the pixel-output port registers to the east pins.
* The pixel-input port registers sit at the west port, as planned: the 28
  cells of the port station lie within 7.6 um of the core's west edge
  (x = 2.2 um). The longest wire from the pins to them is 12.9 um, where
  route-6 had 260 um.
* The centre to the east address station is 190.8 um and the centre to the
  west station 194.4 um, against about 176 um in the plan (412 um and
  281 um in route-6). The beat station and the east station are placed
  175.5 um apart, and the longest path adds the spread of the registers in
  the two fences and the rise from one fence to the other.
* From the address stations to the farthest macro pin is 226.3 um (west)
  and 227.4 um (east), against about 170 um in the plan. The east one is
  the segment with the tightest hold above.
* The metadata segments either side of stage 3 are longer than the planned
  235 um (292.7 um and 277.0 um), because stage 3 stands under the bank row
  (fenced at y = 88.6 to 99.4 um) and stages 2 and 4 along the north edge
  (y = 131.8 to 142.6 um). The west port to W/3 is 238.3 um.
* The pixel-input segments are 197.0 um and 184.9 um, and the pixel output
  runs 83.3 um from the merge to 3W/4 and 196.5 um on to the east port,
  each 9 to 21 um over the plan. The read data runs 43.1 to 47.2 um from
  the macros to their stations and 166.4 to 221.8 um on to the window,
  well inside the plan's 170 um and 340 um.

Every station passes the floorplan check of closing-5. All 16 bus
stations have every register in their windows, at a mean of 1.7 to 7.5 um
and at most 12.9 um (the pixel-output port station, 68 registers) from the
station's place in the plan, and none of the four metadata stages has a
cell outside its fence.

The router was not held to the plan's layers. The east-west runs share M6
with M4 and M2, and M4 carries the most. Over the 18 segments from one
station to the next (all but the pin, read-select and macro-output hops),
M4 holds 36% of the wire and M6 31%, and M4 is the largest layer in 13 of
them. M6 carries 1 to 50% of each of these segments. The pixel input from
the west port to W/4 has almost none (54 um of 5,250 um), and the read
data from the slot 0 and slot 3 stations to the window has 8% and 13%.
The north-south hops run mostly on M3 and M5, and M7 carries at most 12.5%
of any segment over 1 mm of wire. The read data leaves the macro rows on
M2 and M4 without any M7. Because whole nets are counted, the M2 figures
include the cells' own pin connections. Every segment meets on these
layers with at least 154.3 ps of setup slack.

Station fences
--------------

The floorplan fences every station of the pixel, line-buffer and output
buses at its place in the plan, as it does the metadata stages. A station is
found by the names of its registers and clock gate, and its fence is sized
for them at 40% density in a box three times as wide as it is high.

.. list-table::
   :header-rows: 1

   * - station
     - registers
     - place
   * - line-buffer read, slots 0, 1, 3, 4
     - ``g_slot[s].pair_pixels``, ``g_slot[s].u_pair_gate``
     - pin channel, where the even and odd macros of the slot meet (slots 0
       and 3 along its floor, 1 and 4 along its roof)
   * - line-buffer read, slots 2, 5
     - as above
     - band, where the even and odd macros of the slot meet
   * - line-buffer address, west and east
     - ``u_west_station``, ``u_east_station``
     - band, W/4 and 3W/4
   * - line-buffer window (stage 7)
     - ``slot_pixels``, ``live_pixels``, ``u_window_side_gate``
     - band, centre
   * - line-buffer beat (stage 3)
     - ``u_input.beat_*``, ``u_input.line_slot``
     - band, centre
   * - pixel input 0
     - ``u_input.port_*``, ``u_port_gate``
     - west edge, level with the pixel input pins
   * - pixel input 1
     - ``u_input.station_*``, ``take_candidate``, ``u_station_gate``
     - band, W/4
   * - pixel input 2
     - ``u_input.centre_*``, ``u_centre_gate``
     - band, centre
   * - pixel output 24
     - ``u_merge`` lane ``radiance`` and ``conf``, ``valid[24]`` and the
       syncs of stage 24
     - band, under the middle of the bank row
   * - pixel output 25
     - ``u_output.*_25``, ``u_gate_station``
     - band, 3W/4
   * - pixel output 26
     - ``u_output.pix_out_*``, ``u_gate_port``
     - east edge, level with the pixel output pins

"Band" is the bottom of the logic band, one macro halo above the top
line-buffer row, clear of the banks and the register file along the north
edge. Where a fence would meet an earlier fence or a macro it moves up a row
at a time, and the floorplan stops if a station would rise more than 27 um.
The fences are made in the order of the table, so the read stations keep the
bottom of the band beside their macros and the four centre stations stack
above the window.

The floorplan check finds each station's registers by the same names and
derives the same box from their area. It fails a station whose registers
are not all within the box's columns (with 0.5 um to spare) and within the
pin channel, the band up to 27 um above its bottom, or, for a port station,
the band.
