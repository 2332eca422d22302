Jialing-HDR specification
=========================

Jialing-HDR rebuilds a high-dynamic-range image from a row-interleaved Bayer
stream. It takes two 12-bit pixels per core clock from the sensor front end,
reconstructs for each pixel the exposure that its row lacks, merges the two
exposures through a programmable camera-response table and sends two 20-bit
radiance values with 12-bit confidences per clock to the Bayer pipe. It is one
flat block in ASAP7 at 1.1 GHz with 20 SRAM macros on a 5:1 strip, and the
same RTL, floorplan and memories make a 1.2 GHz speed grade (section
Clocks).

The response table follows "Comparametric HDR Imaging for Digital Eye Glass,
Wearable Cameras, and Sousveillance", section II (the comparametric camera
response and its bilinear interpolation). Its quadtree compression and tone
mapping are not used. Ports, registers, errors and reset behaviour are in
"Jialing-HDR interface". This document gives the
function bit by bit, the pipeline, the floorplan and the clocking. The
reference model follows it exactly.

Sizing parameter
----------------

``NUM_DIRECTIONS`` (N) on the top module sets the number of candidate
directions, from 4 to 12. It moves the window width, the direction estimator
and the latency. It is set from the first synthesis and placement so that the
placed cell count before the clock tree comes nearest 50,000: N = 8 placed
54,829 cells and N = 7 placed 50,543, so the top's default is 7. The run
table in ``runs/`` holds the counts.

Image and exposure pattern
--------------------------

A frame has H rows (4 to 16,383) of W pixels (8 to 8,192, a multiple of 4).
Row y and column x count from 0. The colour filter repeats every two rows and
two columns, so two pixels are of one colour when both offsets are even.

Each pixel belongs to the long or the short exposure. Its tag s (1 for short)
is set by the pattern register and ``first_short``:

=========  ===========================================
pattern    s(y, x)
=========  ===========================================
row pair   ((y >> 1) & 1) XOR first_short
zigzag     (((y >> 1) + (x >> 1)) & 1) XOR first_short
=========  ===========================================

Both patterns repeat every four rows and every four columns.

Edge extension
--------------

Every tap that falls outside the frame reads a pixel one whole pattern period
inside it, so both the Bayer phase and the exposure tag at the tap follow the
position formula and the datapath has no edge cases:

* row y < 0 reads row y + 4, and row y > H - 1 reads row y - 4;
* column x < 0 reads column (x mod 4), and column x > W - 1 reads column
  W - 4 + (x mod 4).

Taps reach at most three rows beyond an edge, and H is at least 4, so one
period is always enough for rows. Columns reach up to RX beyond an edge (see
below); the rule folds them into the first or last four columns.

Gain
----

The exposure ratio r (register ``RATIO``) is unsigned with 8 fraction bits,
from 0x100 (1.0) to 0x1000 (16.0). The gained value of a short pixel is
``g(v) = (v * r) >> 8`` (16 bits); a long pixel's gained value is the pixel
itself. With r at most 0x1000 the product fits 24 bits and g(v) 16 bits
exactly. Gained values serve only the cross-exposure comparisons (direction
consistency and motion mask) and the fallback radiance. The raw 12-bit values
travel beside them; the interpolator and the table index use raw values.

Direction estimator
-------------------

The estimator works on lanes 0 and 1, the even and odd pixel of one output
pair. For a lane with centre pixel p = (y, x), write v(q) for the raw value at
position q after edge extension.

Candidates
~~~~~~~~~~

Each candidate i is a tap vector d_i = (dy, dx). Its taps p - d_i and p + d_i
are of the same colour as p and of the other exposure, in both patterns. The
pattern selects the table; the estimator uses entries 0 to N - 1.

=====  ==========  ==========
i      row pair    zigzag
=====  ==========  ==========
0      (2, 0)      (2, 0)
1      (2, 2)      (0, 2)
2      (2, -2)     (2, 4)
3      (2, 4)      (2, -4)
4      (2, -4)     (2, 8)
5      (2, 6)      (2, -8)
6      (2, -6)     (2, 12)
7      (2, 8)      (2, -12)
8      (2, -8)     (2, 16)
9      (2, 10)     (2, -16)
10     (2, -10)    (2, 20)
11     (2, 12)     (2, -20)
=====  ==========  ==========

Row pair has no horizontal candidate, since a row holds only one exposure.
Zigzag has no 45 degree candidate, since (2, 2) keeps the exposure. The
horizontal reach RX is 2 plus the largest ``|dx|`` among the N candidates of
either table:

===  ===  ===  ===  ===  ===  ===  ===  ===  ===
N    4    5    6    7    8    9    10   11   12
RX   6    10   10   14   14   18   18   22   22
===  ===  ===  ===  ===  ===  ===  ===  ===  ===

Cost
~~~~

The gradient cost of candidate i sums absolute differences of tap pairs two
candidate steps apart, on five parallel lines through p and its neighbours:

    C_i = sum over k in K of | v(p + k - d_i) - v(p + k + d_i) |

with K = {(0, 0), (0, -2), (0, 2), (-1, 0), (1, 0)}. Each pair is of one
colour and one exposure (2 d_i keeps both in either pattern), and the five
lines cover both exposures, so C_i measures the gradient on both. C_i has
15 bits.

Consistency
~~~~~~~~~~~

The interpolated value of candidate i is the rounded mean of its taps,
``I_i = (v(p - d_i) + v(p + d_i) + 1) >> 1``. The check compares it with the
centre on the gained scale. With c = v(p) and s = s(p):

* centre long (s = 0): the long value is c, G_i = g(I_i), G_c = c;
* centre short (s = 1): the long value is I_i, G_i = I_i, G_c = g(c).

Candidate i is inconsistent when its long value is below ``SAT_LEVEL`` and
``|G_i - G_c| > CONS_THRESHOLD``. A saturated long value says nothing about
the scene, so the check is skipped there. The penalised cost is
``C'_i = C_i + (inconsistent ? CONS_PENALTY : 0)`` (15 bits).

Choice and hysteresis
~~~~~~~~~~~~~~~~~~~~~

For each lane, m is the lowest index with the smallest C'_i, and the keep bit
of candidate i is ``C'_i <= C'_m + HYST`` (compared on 16 bits).

The hysteresis prefers the left neighbour's choice while it stays within the
threshold. Lane 0's left neighbour is lane 1 of the previous output pair of
the same row; lane 1's is lane 0 of its own pair:

* choice_0 = prev_1 if the pair is not the first of its row and keep_0[prev_1]
  is set, else m_0;
* choice_1 = choice_0 if keep_1[choice_0] is set, else m_1.

prev_1 is choice_1 of the previous output pair. Both lanes resolve in one
cycle. Costs, argmins and keep vectors are computed in earlier stages, so the
loop holds only multiplexers.

Interpolator
------------

The missing exposure of each lane is the interpolated value of the chosen
candidate, ``M = I_choice``, on raw values (its two taps share one
exposure). The pair handed to the merge is

* centre long: L = c, S = M;
* centre short: L = M, S = c.

Merge
-----

Masks
~~~~~

The merge first decides whether the table may be used:

* saturation: ``L >= SAT_LEVEL``;
* motion: ``|L - g(S)| > NOISE_LONG[L >> 8] + NOISE_SHORT[S >> 8]``, with the
  16-bit noise entries on the gained scale (17-bit sum).

Radiance has 4 fraction bits on the long scale (20 bits). The fallback
radiance of the long value is ``L << 4`` and of the short value
``(S * r) >> 4``. Where a mask is set the surviving exposure's own radiance
goes out with a confidence from a register:

=====================  ==================================  =================
case                   radiance                            confidence
=====================  ==================================  =================
saturated              (S * r) >> 4                        CONF.saturated
motion, not saturated  centre's own exposure: L << 4 if    CONF.motion
                       centre long, else (S * r) >> 4
neither                table interpolation                 table
=====================  ==================================  =================

Response table
~~~~~~~~~~~~~~

The table holds 32 x 32 entries T[a][b] over the raw long index a and short
index b. Each 32-bit entry holds radiance in bits 31:12 and confidence in
bits 11:0. It is indexed by raw values only:

* a = L >> 7, fL = L & 127, with fL forced to 0 when a = 31;
* b = S >> 7, fS = S & 127, with fS forced to 0 when b = 31;
* a1 = min(a + 1, 31), b1 = min(b + 1, 31).

Radiance and confidence are each interpolated bilinearly with rounding:

    R = ( (128 - fL) (128 - fS) T[a][b]  + fL (128 - fS) T[a1][b]
        + (128 - fL) fS T[a][b1] + fL fS T[a1][b1] + 8192 ) >> 14

The weights sum to 16,384, so R fits the 20-bit field and the confidence its
12 bits. Any evaluation order that gives the same value is allowed, for
example ``A = 128 T[a][b] + fL (T[a1][b] - T[a][b])`` and likewise B along
b1, then ``(128 A + fS (B - A) + 8192) >> 14``.

Each lane has its own copy of the table in four banks of 256 x 32
(``fakeram7_256x32``). Entry (a, b) lies in bank (a & 1, b & 1) at word
``(a >> 1) * 16 + (b >> 1)``, so the four corners of every cell fall in four
different banks and each lane reads all four in one cycle. Where a = 31 the
corner a + 1 would be index 32; its weight is 0, and the bank reads word
(15, b >> 1) in its place (b likewise). That word differs from T[a1][b] but
its weight is 0, so the result is the same.

Output
------

Output row y carries W/2 beats in consecutive cycles. A beat holds the pixels
of columns 2j (bits 19:0 of ``pix_out_data``, bits 11:0 of ``pix_out_conf``)
and 2j + 1 (bits 39:20 and 23:12). ``pix_out_line_start`` marks the first beat
of each row and ``pix_out_frame_start`` the first beat of row 0.

Frame and line timing
---------------------

Input
~~~~~

A line is exactly W/2 beats in consecutive cycles, the first with
``pix_in_line_start`` (and, for row 0, ``pix_in_frame_start``). The sensor
cannot stall and the front end gathers a line's beats, so a gap inside a line
is an error (LINE_SHORT in the interface). The line period is the time from
one line start to the next.

Internal beats
~~~~~~~~~~~~~~

After the last beat of every line the input unit issues RX/2 internal beats
in the following cycles. They shift the window and drive the stage enables
like real beats, with edge-extended columns, so the last pixels of a line
leave at the same latency as the rest. The horizontal blanking must therefore
be at least RX/2 cycles (HBLANK_SHORT otherwise).

Flush
~~~~~

Output row y is produced while input row y + 3 arrives, so the last three
output rows come after the last input row. The input unit issues three flush
lines, each W/2 + RX/2 internal beats in consecutive cycles, starting at
t(H - 1) + k P for k = 1, 2, 3, where t(H - 1) is the last line start and P
the last input line period (from the line start of row H - 2 to that of row
H - 1). The flush reads the buffered rows and writes none. The next
``pix_in_frame_start`` must be sampled at or after frame done (FRAME_EARLY
otherwise), so the minimum vertical blanking, from the last line start, is
3 P + W/2 + RX/2 + 26 cycles.

Latency
~~~~~~~

Every output pixel leaves exactly ``3 P' + D`` cycles after it entered, where
3 P' is the time from the line start of its own row to that of row y + 3 (for
a flushed row, of the flush line that produces it) and

    D = RX/2 + 27

cycles, 34 at N = 7. The bench measures D on every pixel. Latency counts from
the clock edge that samples a beat at the west port to the edge that samples
the output beat at the east port.

Frame done
~~~~~~~~~~

The frame-done event comes at the edge that samples the last output beat of a
frame at the east port. Times of internal beats count as for real beats: the
edge at which such a beat would have been sampled at the west port. A frame
that an error ends has its frame-done event 27 cycles after the last beat
that was issued for it, real or internal, and never less than 4 cycles
after the offending beat; a frame-start beat sampled less than 4 cycles
before frame done is FRAME_EARLY and leaves frame done where it is.
Settings are taken only at a frame start that is sampled at or after frame
done, so they never change under beats in flight. The response table's load
window opens at frame done (see the interface).

Pipeline
--------

Stage n is the register that holds a beat after the n-th clock edge from the
one that samples it at the west port (stage 0, the port register). Each unit
owns a fixed range, so the units can be built and timed apart.

=====  ============================  =========================================
stage  unit                          work
=====  ============================  =========================================
0      input                         west port registers
1      input                         station between the west edge and centre
2      input                         beat at the centre; shadows taken here
3      input                         frame and line tracking, tags, addresses
4      line buffer                   address and write-data station by the
                                     macros
5      line buffer                   macros sample the read address
6      line buffer                   read data beside the macro pair, after
                                     the even and odd multiplexer
7      line buffer                   read data at the window
8      window                        row multiplexer, column extension, shift
9-17   direction and interpolator    costs, consistency, argmin, keep,
                                     hysteresis at 16, interpolator at 17
18-24  merge                         masks, bank address at 18, banks sample
                                     at 19, bilinear, select at 24
25     output                        station between the centre and east edge
26     output                        east port registers
=====  ============================  =========================================

The east port register is stage 26, so the Bayer pipe samples a beat 27
edges after stage 0 of the beat that triggered it. The
trigger of output pair j of row y is beat j + RX/2 of input row y + 3 (or the
internal beat that stands in for it), which arrives RX/2 cycles after beat j
of that row; hence D = RX/2 + 27.

Line buffer
-----------

Six rows of 8,192 pixels hold the rows above the live one. Row y of the frame
is kept in slot y mod 6, so the live row r is written into the slot of row
r - 6, the oldest. Each slot has two ``fakeram7_2048x39`` macros: the even
macro holds pairs 0, 2, 4, ... at word j/2 and the odd macro pairs 1, 3, 5,
... at word (j - 1)/2, 24 of 39 bits used (bits 38:24 written as 0).

The macros are single-ported. At beat j (even) every slot's even macro reads
word j/2, and at beat j + 1 every odd macro reads word j/2. The live pair j is
written into the oldest slot's even macro at beat j + 1, one cycle after that
slot was read at the same address, and pair j + 1 into its odd macro at beat
j + 2. In any cycle one parity reads word a + 1 while the other writes word
a, so the even and odd macros have address buses of their own; the odd bus is
the even bus one beat later. Every macro does one read and one write in two
cycles at full rate. Internal beats read nothing and write nothing except the
last odd pair of the line, whose write falls on the first internal beat.
Flush lines read and never write. A macro's enable is raised only on an
access.

Window
------

The window holds seven rows (offsets -3 to +3 from the centre row) by
2 RX + 2 columns, RX + 1 pairs. Its row multiplexer gives offset o the row
R(c + o) after row extension, taken from its slot or, when that row is the
live one, from the input. Columns outside the frame are filled as the edge
rule says: at the start of a line the columns left of column 0 are loaded from
the first four columns, and the internal beats shift in the last four columns
again.

Metadata pipe
-------------

``meta_in_valid`` and ``meta_in_data`` pass through exactly four flop stages:
the west port register, stations near W/3 and 2W/3, and the east port
register. A beat sampled at edge t is sampled by the Bayer pipe at edge t + 4.
The data flops are gated by valid; the valid flops run on the free clock.

Unit boundaries
---------------

The top module ``jialing_hdr`` wires the units together. Hand-off signals are
registers of the stage named; a consumer's first register is the next stage.

Window to direction (stage 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``window_valid`` is high for one cycle for each output pair, after the beat
that triggers it has shifted into the window. ``window_pixels`` holds the
window then: entry (row, col) in bits ``(row * WC + col) * 12 +: 12``, with
WC = 2 RX + 2, row 0 the offset -3 and row 6 the offset +3, column 0 the
column RX left of lane 0's centre, so lane 0 is column RX and lane 1 column
RX + 1. Edge extension is already applied. ``window_short`` gives the centre
tags of lanes 0 and 1, ``window_line_start`` marks output pair 0 of every row
(row 0 included) and ``window_frame_start`` pair 0 of row 0. Syncs mean nothing while the valid
beside them is low, here and at the later hand-offs.

Interpolator to merge (stage 17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``interp_valid``, ``interp_line_start`` and ``interp_frame_start`` follow the
window's. ``interp_long_value`` and ``interp_short_value`` hold L and S of
lane 0 in bits 11:0 and of lane 1 in bits 23:12; ``interp_short`` the centre
tags.

Merge to output (stage 24)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``merge_radiance`` (lane 0 in bits 19:0) and ``merge_conf`` (bits 11:0) with
``merge_valid`` and the two syncs.

Frame events and status
~~~~~~~~~~~~~~~~~~~~~~~

The front end gives one-cycle ``frame_events``: bit 0 frame done, 1
LINE_SHORT, 2 LINE_LONG, 3 HBLANK_SHORT, 4 FRAME_EARLY, 5 FRAME_SHORT. The
core side of control stretches each to a pulse of exactly two core cycles
(``core_events``) for the control domain. ``frame_active`` and
``table_open`` are levels. ``take_shadows`` is high in the cycle in which a
frame-start beat that finds the core idle is in stage 1; the shadows load at
the edge that moves it to stage 2.

Shadows
~~~~~~~

On ``take_shadows`` the core side of control loads every register value if
``update_request`` is set and pulses ``taken_request``; otherwise, if
``reset_pending`` is set, it loads the reset values and pulses
``taken_reset``. Both pulses last two core cycles. A take is ignored while the
previous take's pulse is high, because the control domain has not yet cleared
what that take found, and a longer pulse would reach a second control edge
and clear a request written after the take. A core reset loads the reset
values.

Table bridge
~~~~~~~~~~~~

A four-phase handshake on levels. Control raises ``table_req`` with
``table_write``, ``table_addr`` (32 a + b) and ``table_wdata`` and holds them.
The merge performs the access once, then raises ``table_ack`` with
``table_error`` and ``table_rdata``, and holds them until ``table_req`` falls;
then ``table_ack`` falls. A write with the load window closed acks with
``table_error``; a read waits for a cycle in which lane 0's bank-address stage
holds no pixel. Control handles strobes and the core reset itself.

Floorplan
---------

Outline
~~~~~~~

The core is W x H with W = 5 H, sized so that the synthesized cells with scan
flops plus the macros fill 52% of it. ``scripts/floorplan.py`` derives it from
the netlist and rounds it to whole rows (0.27 um) and sites (0.054 um). The
trial derivation at N = 7:

====================================  ================
standard cells, scan flops included   7,610.4 um2
macros, 12 + 8                        43,452.7 um2
core area (sum / 0.52)                98,198.2 um2
height, sqrt(area / 5)                140.14 um, 520 rows: 140.40 um
width, 5 x height                     13,000 sites: 702.00 um
starting utilization                  51.8%
die                                   706.32 x 144.72 um
====================================  ================

These figures come from the netlist of the frozen RTL, so they are the
block's outline: 702.00 x 140.40 um of core and 706.32 x 144.72 um of die
(102,218.6 um2). It never grows.

Macros
~~~~~~

* The twelve line-buffer macros lie along the south edge, turned so that
  their 166.6 um side runs east-west, in three rows of four end to end
  (about 667 um, centred). Neighbours stand three track pitches (0.144 um)
  apart before each moves onto the tracks, so that their M4 obstructions,
  which the router takes as wide metal, keep the 0.072 um between them. The
  south row faces north and the middle row south, across one pin channel of
  10.8 um; the top row faces north into the logic band. Slots 0 to 2 fill
  the west half and 3 to 5 the east half, one slot a row, so each half's
  address station sits above its own macros. Within a slot the even macro is
  west of the odd one, with both read-data ends at the middle of the pair,
  where the even and odd multiplexer sits.
* The eight response banks stand upright along the north edge, east of the
  centre, as one row of four pairs (lane 0's banks 0 and 1, 2 and 3, then
  lane 1's). The two banks of a pair face each other across a channel of
  17.28 um, and neighbouring pairs stand back to back three track pitches
  (0.144 um) apart like the line buffers, so the row is 136.43 um long.
  Each bank moves north onto the M4 tracks, so that every pin's centre lies
  on one. Standing upright, their pins run along M4 and the router
  enters every one straight, with no pin via, which the turned line buffers
  still need. Each channel holds the hold buffers of its two banks' inputs
  and the first gates of their read data, and its rows are long enough for
  taps beside the halos. The read data leave a bank at the south end of its
  pin edge, next to the merge logic below the row.
* Every macro has a 1.08 um halo.

North band
~~~~~~~~~~

The upright banks take the top 42 um of the band over about 136 um, from
41 um east of the centre. The band west of them belongs to the window and
the direction unit, whose lanes then have the centre to themselves. The
merge lanes, which read the banks every cycle, sit under and between the
banks, and the pixel output's station at 3W/4 lies below the bank row.
The register file stays under the AXI pins at the centre of the north
edge, 12 um west of the first bank, and reaches the banks only for table
writes, which have most of a cycle to spare.

SRAM pin access
~~~~~~~~~~~~~~~

Turned, a line-buffer macro's M4 pins lie on an edge that runs along M4, so
only a via from M5 reaches them, and many pins stand 0.024 um in front of
the end of a 0.096 um supply strap of the macro, or beside one, where the
technology asks 0.072 um to wide metal. The upright banks have none of this:
their view keeps the kit's obstruction over the whole macro, so the router
enters their pins along M4 from outside and cannot drop a via on a pin from
an M5 track inside the bank's edge, whose M4 would overhang the pin towards
a strap end. For the line buffers:

* The router reads a view of each line-buffer macro, written at build time
  by ``scripts/sram_view.py``, with a window in the kit's M4 obstruction at
  each signal pin. Pins, supplies, size and the lower obstructions are the
  kit's.
* The view adds two pin vias (north-facing and south-facing pins) whose M4
  patch keeps to the pin's width and inner edge and carries the via's end
  enclosure and the minimum area outside the macro.
* Where no strap lies within reach along the edge (21 of the 92 pins of a
  line buffer, 18 of its 77 routed ones), the view opens the window further
  and adds a bar via, whose M4 runs 0.084 um along the edge.
  ``scripts/sram_pin_bars.py`` puts it in place of the pin via once the SRAM
  pins are routed.
* Each line-buffer macro sits with its pins on the M5 tracks and halfway
  between two M4 tracks, so no M4 track runs along the pin edge inside the
  macro.
* The power grid leaves out its macro via stacks within 1 um of a pin edge.

The main router does not use the pin vias, so after it has routed the block
the nets of the SRAM pins are routed again by OpenROAD's detailed router
around all other wires (``runs/`` has the record). The pin via's patch is
narrower than the deck's 0.044 um for wrong-way M4, and on the pins that a
strap crowds no longer shape meets both the deck and the technology's
spacing to the straps, so those pins (59 of the 77 routed pins of each line
buffer) break the deck's M4.W.5. This is listed as open
(``runs/sram_pin_access.rst``).

Logic band
~~~~~~~~~~

The band above the macros runs the full length: input at the west end,
output at the east end, line-buffer control, window, direction and
interpolator at the centre, and merge under the response banks east of it.
The register file is fenced at the centre of the north edge, below the AXI
pins. The metadata pipe's four stages are fenced along the north side near
x = 0, W/3, 2W/3 and W, the third right under the bank row.

Pins
~~~~

Pixel and metadata inputs are on the west edge and their outputs on the east
edge, on M4; AXI, interrupt, clocks, resets and scan are on the north edge, on
M5. The south edge has no pins. ``flow/pin_order.tcl`` holds the order as a
table, and the flow stops if a port is missing from it.

Power grid
~~~~~~~~~~

M1 rails, M8 and M9 straps over the whole block (1.6 um wide, 5.4 um pitch),
with narrow M5 straps carrying the rails up, since a straight via stack would
short the other net's M8 straps. The line-buffer macros join M8 directly
from their M4 supply pins, except within 1 um of their pin edges, where the
stacks would block the signal vias. The upright banks' M4 supply pins run
along M8, so four M5 straps 0.12 um wide across each bank, two a net, at
least 1.3 um from its pin edge, carry them up. Signals use M2 to M7.

The via stacks cost signal tracks where they cross a routing layer. A rail's
stack to M5 keeps its M4 patch one track tall and on a track, so M4 loses one
track of a gcell under each M5 strap, and the bank stacks to M8
keep to two rows of cuts, because M6 is the only horizontal layer over the
bank row.

Clocking
--------

Clocks
~~~~~~

``clk`` (909 ps) runs the pixel pipeline, the line buffers, the response
banks, the metadata pipe and the core side of control. ``ctrl_clk`` (1,818 ps)
runs the AXI slave, the registers and the interrupt. It is ``clk`` divided by
two outside the block with coincident rising edges, so the two are timed as
one synchronous system: a path between them has one core period. The
1.2 GHz speed grade runs ``clk`` at 833 ps and ``ctrl_clk`` at 1,666 ps with
the same function, latencies in cycles and port budgets in ps; its limits
are the specification's for that grade. The
register values reach the shadow copies this way, and the core's events reach
the control domain as pulses of two core cycles.

The control clock's tree is built to the core tree's insertion delay, so the
register-to-shadow paths need few hold buffers. The SRAM clock pins hang on
the register tree.

Resets
~~~~~~

Each reset port is synchronised in its own domain by a two-flop synchroniser
with asynchronous clear (``jialing_hdr_reset_sync``), the only flops of the
block with an asynchronous reset, because ASAP7 has no scan flop with one.
Each synchroniser then drives one register on its own clock. The core's is a
distribution register, so the reset has a whole cycle to spread along the
strip. The control domain's register makes the assertion synchronous as well.
That reset also enters the clock-gate enables of the register lanes, and a
fall of the port close to a ``ctrl_clk`` edge must not reach some flops at
that edge and others one edge later. The AXI ready outputs therefore fall at
the first control edge after the port falls. All other flops that need a
reset use it synchronously.

Clock gating
~~~~~~~~~~~~

Integrated clock gates (``jialing_hdr_clock_gate`` around
``ICGx1_ASAP7_75t_L``) sit on the data flops of every pipeline stage, enabled
by the valid of the beat entering the stage; on the metadata stages' data; on
the window shift; on each register write group; and on the shadow copies.
Every enable is ORed with its domain's synchronised reset, so a synchronous
reset always reaches the flops behind a gate. Valid, sync, frame-state and
handshake flops stay on the free-running clock. The gates' test enable is
``scan_en``.

Scan
~~~~

Full scan with eight chains balanced within one flop, stitched by placement
after the flops are swapped for scan flops. A chain that crosses from one
clock to the other passes a lockup latch. The synchronisers are not scanned.
``scan_in``, ``scan_out`` and ``scan_en`` stand in the RTL, with ``scan_out``
tied low there, and the sign-off configuration lists them as inserted. The
``shift`` mode runs both clocks at 10 ns.
