Verification plan
=================

The block is verified against "Jialing-HDR specification" and "Jialing-HDR
interface" at three levels: a bit-exact reference model in Python, a
self-checking top-level testbench that plays the model's cases and directed
scenarios, and the sign-off command's function checks (bench, coverage,
mutants, gate-level simulation, equivalence).

Reference model
---------------

``model/jialing_hdr_model.py`` follows the specification bit for bit at every
NUM_DIRECTIONS from 4 to 12: the pixel function frame by frame, and the
cycle-level frame behaviour (internal beats, flush, errors, frame done,
shadows, load window) that decides which output beats exist. Its own tests
(``model/test_model.py``, pytest) cover the review findings that live in the
model: R1 table indexing by raw values, R5 edge taps, R6 candidate taps at
N = 4, 8 and 12, R10 latency with long and varying blanking, plus rounding
and the a = 31 corner rule. Each test was seen to fail on a deliberately
broken copy of the model.

Cases
-----

``model/gen_cases.py`` writes the testbench's cases into ``tests/cases/``
with fixed seeds; every file there except ``check_floorplan/`` is generated
by it and must not be edited by hand. ``--check`` regenerates them into a
temporary folder and fails on any difference, which CI runs. The camera
response of the natural cases follows "Comparametric HDR Imaging for Digital
Eye Glass, Wearable Cameras, and Sousveillance", section II, with a
certainty-weighted joint estimate; the response (q^a / (q^a + 1))^c with
a = 8 and c = 1/8 is our choice, since the section gives no closed form.

Each case has three files of hex words:

* ``NAME.in``: a count, then one word a core cycle: bit 26 frame start, 25
  line start, 24 valid, 23:0 data.
* ``NAME.out``: a count, then three words an output beat (syncs, confidence,
  data), in order.
* ``NAME.cfg``: a count, then five words an AXI operation (stream cycle, op,
  address, data, check). Op 0 is a write with its expected response, op 1 a
  read with a mask, op 2 a read that expects an error. Operations mid-stream
  keep 64 cycles from every frame start and frame-done edge.

Testbench
---------

``tb/jialing_hdr_tb.sv`` has twelve runs (``+test=NAME``). Case runs compare
every output beat and sync with the model in order and count. Every run also
drives random metadata and checks its data and its latency of exactly four on
every beat, checks the AXI protocol and that no control output is unknown
after reset, and measures the pixel latency of every pixel against
3 P' + D.

==============  ===========================================================
run             what it shows
==============  ===========================================================
workload        one 8,192 x 8 frame at full rate: throughput (two pixels a
                cycle), latency on every pixel, full-width lines of distinct
                values through both address buses (R8)
zigzag          zigzag pattern, two frames with an update between them
edges           first and last four rows and columns, both patterns (R5)
ratios          ratios 1, 4 and 16 with shorts over the whole range (R1)
directions      edges and textures with hysteresis and consistency active
blanking        long and varying horizontal blanking (R10)
errors          every error case, its interrupt bit and the recovery (S4)
update          a multi-word update with a frame start inside it (R7, S3)
table_window    table loads outside and inside the load window (R4)
core_reset      core reset alone in mid-traffic; first accepting edge and the
                one before; table accesses during and pending at the reset;
                pixels again after an update request (R3, R9, S1, S2)
control_reset   control reset alone in mid-traffic; first accepting edge;
                reset values, reset-pending flag, a request that wins; a
                control reset just after a frame start, at both
                ``ctrl_clk`` phases, with and without a pending request;
                an UPDATE write after two takes one and two cycles apart;
                a fall a quarter cycle after a core edge, with a frame
                start at the first control edge after it (with and
                without a request) or one core edge later, at both
                phases (R9, S2, S3)
interface       registers, strobes, errors, ordering on one address and in
                the bridge, isolated pixel and metadata beats, a core reset
                in a bubble (R2)
==============  ===========================================================

The runs print ``FIGURE pixels_per_cycle``, ``FIGURE
pixel_latency_excess_cycles`` and ``FIGURE metadata_latency_cycles``, which
the specification's limits hold to 2.0, at most 48 and exactly 4.

Known gaps:

* Line-buffer contents across a core reset are not observable at the ports
  and are not checked.
* Latency is not checked in the errors run, where ignored line starts make
  the row mapping ambiguous; values and counts are.
* Core-domain R9 is tested with pixel and metadata beats; the core domain
  has no AXI port of its own.
* The control reset run does not check that the AXI ready outputs stay high
  between the fall of ``ctrl_rst_n`` and the first control edge, nor the
  UPDATE_DONE bit of a take whose pulse meets the control reset (the reset
  clears it).
* The close-takes cases run on a disabled core, since an enabled one starts
  a frame at the first take and drops the second beat; the second take is
  seen only through UPDATE and UPDATE_DONE.
* No case samples a frame-start beat less than 4 cycles before a whole
  frame's frame done. There the reference model still puts frame done 4
  cycles after that beat, where the RTL and the interface leave it where it
  is.

Own checks
----------

These cover what the sign-off command does not measure. Each was seen to
fail once on a bad input.

==========================  ====================================================
check                       what it holds
==========================  ====================================================
``check_floorplan.py``      utilization, keep-outs, pin sides, macro orientation,
                            scan chains and routing layers of the placed design
                            and the flow's settings; its bad input is kept in
                            ``tests/cases/check_floorplan/``
``scan_shift.py``           every chain of the placed or routed netlist shifts a
                            walking and an alternating pattern from ``scan_in``
                            to ``scan_out`` with the traced inversion; eight
                            chains within one flop of each other, every scan
                            flop on a chain; fails on a cut chain and on a
                            falling-edge flop in a chain
``four_state.py``           the synthesized netlist from all-X in four states:
                            no control output unknown once reset has acted (AXI
                            readies from the first control edge, other control
                            outputs from the second, core outputs from the
                            second core edge), and ID reads back; fails on a
                            register that reset cannot reach
``vt_share.py``             SLVT at most 28% of cells (taps, fill and macros not
                            counted); fails on a copy one cell over the bar
==========================  ====================================================

Equivalence in CI
-----------------

CI proves two netlists equal to the RTL with ``scan_en`` held at 0 and the
scan outputs removed: the synthesis netlist (``make equiv``) and the netlist
written from the placed database (``make equiv_placed``), which holds the
scan flops, the reset port buffers and placement's repairs. Only a proof
passes. The fault case (``make test_equiv_placed``) must find a copy of the
placed netlist with one AND gate of the merge unit turned into an OR gate
unequal, and must fail on a missing database and on a checker that never
ends. The proof does not cover the scan path, which the scan shift
simulation checks, nor the layout after placement, which only the sign-off's
equivalence check reaches.
