Jialing-HDR interface
=====================

This is what chip integration and the testbench see at the ports and
registers of ``jialing_hdr``. The function behind them is in "Jialing-HDR
specification".

Ports
-----

All times are in the ``func`` mode and count from the mean clock arrival at
the port registers. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output carries 5 fF.

===================  =====  ==========  =========  ======  =========================================
port                 dir    width       clock      edge    budget
===================  =====  ==========  =========  ======  =========================================
pix_in_valid         in     1           clk        west    input 320 ps
pix_in_frame_start   in     1           clk        west    input 320 ps
pix_in_line_start    in     1           clk        west    input 320 ps
pix_in_data          in     24          clk        west    input 320 ps; bits 11:0 even column
meta_in_valid        in     1           clk        west    input 450 ps
meta_in_data         in     128         clk        west    input 450 ps
pix_out_valid        out    1           clk        east    output 320 ps
pix_out_frame_start  out    1           clk        east    output 320 ps
pix_out_line_start   out    1           clk        east    output 320 ps
pix_out_data         out    40          clk        east    output 320 ps; bits 19:0 even column
pix_out_conf         out    24          clk        east    output 320 ps; bits 11:0 even column
meta_out_valid       out    1           clk        east    output 450 ps
meta_out_data        out    128         clk        east    output 450 ps
axi_*                both   see below   ctrl_clk   north   900 ps in and out
irq                  out    1           ctrl_clk   north   output 900 ps
clk                  in     1                      north   core clock, 1.1 GHz (1.2 GHz grade: 1.2 GHz)
ctrl_clk             in     1                      north   control clock, clk / 2, rising edges aligned
rst_n                in     1                      north   core reset, active low, asynchronous
ctrl_rst_n           in     1                      north   control reset, active low, asynchronous
scan_en              in     1                      north   scan shift enable; 0 in func
scan_in              in     8                      north   scan chain inputs (``shift``, 4.0 ns)
scan_out             out    8                      north   scan chain outputs (``shift``, 4.0 ns)
===================  =====  ==========  =========  ======  =========================================

The AXI4-Lite slave has ``axi_awaddr[15:0]``, ``axi_awvalid``,
``axi_awready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``,
``axi_wready``, ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``,
``axi_araddr[15:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_rdata[31:0]``,
``axi_rresp[1:0]``, ``axi_rvalid`` and ``axi_rready``. AxPROT is not
implemented. The south edge has no pins.

In the RTL ``scan_out`` is tied low and ``scan_in`` is unread; the scan chains
are inserted by the flow. ``scan_en`` also drives the test enable of every
clock gate.

Pixel stream
------------

A beat is a cycle with ``pix_in_valid`` high. A frame starts with a beat that
has ``pix_in_frame_start`` high; that beat is also the first beat of row 0,
whatever ``pix_in_line_start`` says. A later line starts with a beat that has
``pix_in_line_start`` high. A line is exactly W/2 beats in consecutive
cycles. Beats outside a frame are ignored, as are all beats while the core is
disabled or in reset.

==================================  ======================================
rule                                minimum
==================================  ======================================
horizontal blanking (last beat of   RX/2 cycles (7 at N = 7): the next
a line to the next line start)      line start may come in the cycle after
                                    the last internal beat
vertical blanking (last line start  3 P + W/2 + RX/2 + 26 cycles, P the
to the next frame start)            last line period: up to frame done
line period                         W/2 + RX/2 cycles, and at most
                                    2^20 - 1 cycles
==================================  ======================================

The output carries H rows of W/2 beats, each row in consecutive cycles. Every
pixel leaves exactly 3 P' + D cycles after it entered, with D = RX/2 + 27 (34
at N = 7), as "Jialing-HDR specification", section Latency, defines. The
throughput is two pixels per cycle within a line.

Metadata
--------

A beat sampled on ``meta_in_*`` at edge t appears on ``meta_out_*`` for
sampling at edge t + 4, exactly. The pipe has no other behaviour: it does not
look at the pixel stream, and outside a core reset ``meta_out_data`` holds its
last value while ``meta_out_valid`` is low.

Errors
------

An error sets its bit in ``IRQ_STATUS`` and ends the current frame at once:
from the cycle of the error the input unit issues no more beats for it,
internal ones included, so its output stops after the beats already in
flight. Frame done (and ``FRAME_DONE``) follows 27 cycles after the last beat
that was issued, and never less than 4 cycles after the offending beat. A
frame-start beat sampled less than 4 cycles before frame done is FRAME_EARLY
and leaves frame done where it is. The core then waits for the next frame
start.

A frame-start beat is taken only when the core is idle: out of reset and
sampled at or after the frame-done edge of the last frame. Only then are the
shadows copied, so settings never change under beats in flight. A frame-start
beat that finds a frame still running ends that frame in error (FRAME_SHORT
or FRAME_EARLY, never LINE_SHORT) and is itself dropped; the core takes the
next frame start after frame done. A frame-start beat while an ended frame is
still draining is dropped with FRAME_EARLY and does not move frame done.

==============  =====================================================================
error           condition
==============  =====================================================================
LINE_SHORT      a cycle without a beat, or a line-start beat without frame start,
                before the current line has its W/2 beats
LINE_LONG       a beat without line start after the current line has its W/2 beats,
                in rows 0 to H - 2
HBLANK_SHORT    a line-start beat while the internal beats of the previous line
                are still being issued, in rows 0 to H - 2
FRAME_SHORT     a frame-start beat before the current frame has H rows
FRAME_EARLY     a frame-start beat after the H rows but before frame done (during
                the flush or while the last beats are in flight)
==============  =====================================================================

Beats that come after the H rows of a frame, other than a frame start, are
ignored.

Registers
---------

Byte addresses on 16 bits; bits 1:0 are ignored. "sh" marks shadowed
registers: the core uses their shadow copies, taken at a frame start after an
update request. Writes to a shadowed register while ``UPDATE.request`` is set
complete with SLVERR and no effect, so a multi-word change takes effect whole.

======  ==============  ======  ===========  =========================================================
offset  name            access  reset        fields
======  ==============  ======  ===========  =========================================================
0x000   ID              RO      0x4A4801NN   NN = NUM_DIRECTIONS
0x004   CTRL            RW sh   0x0          [0] enable, [1] pattern (0 row pair, 1 zigzag),
                                             [2] first_short
0x008   UPDATE          RW1S    0x0          [0] request; reads 1 until the core has taken the shadows
0x00C   STATUS          RO      see below    [0] table_open, [1] core_in_reset, [2] frame_active,
                                             [3] enabled (shadow), [4] reset_pending
0x010   IRQ_STATUS      RW1C    0x0          [0] FRAME_DONE, [1] LINE_SHORT, [2] LINE_LONG,
                                             [3] HBLANK_SHORT, [4] FRAME_EARLY, [5] FRAME_SHORT,
                                             [6] UPDATE_DONE, [7] CORE_RESET
0x014   IRQ_ENABLE      RW      0x0          same bits as IRQ_STATUS
0x018   WIDTH           RW sh   0x2000       [13:0] W in pixels: a multiple of 4, 8 to 8192
0x01C   HEIGHT          RW sh   0x1800       [13:0] H in rows: 4 to 16383
0x020   RATIO           RW sh   0x100        [12:0] r, 8 fraction bits: 0x100 to 0x1000
0x024   SAT_LEVEL       RW sh   0xF00        [11:0]
0x028   HYST            RW sh   0x0          [11:0]
0x02C   CONS_THRESHOLD  RW sh   0xFFFF       [15:0]
0x030   CONS_PENALTY    RW sh   0x0          [11:0]
0x034   CONF            RW sh   0x0          [11:0] saturated, [27:16] motion
0x040   NOISE_LONG[k]   RW sh   0xFFFF       [15:0], k = 0 to 15 at 0x040 + 4k
0x080   NOISE_SHORT[k]  RW sh   0xFFFF       [15:0], k = 0 to 15 at 0x080 + 4k
0x1000  TABLE[a][b]     RW      none         entry (a, b) at 0x1000 + 4 (32 a + b): [31:12]
                                             radiance, [11:0] confidence
======  ==============  ======  ===========  =========================================================

Unused bits read 0 and ignore writes. A write whose result (after the byte
strobes) lies outside a field's range (WIDTH, HEIGHT, RATIO) completes with
SLVERR and no effect. The range is checked on the field's value after the
strobes, so bits outside the field play no part. Writes to ID and STATUS, and any access to an address
that is not in the map, complete with SLVERR and no effect; such reads return
0. A write to an address outside the map completes like a register write.
Byte strobes apply to every register; a byte whose strobe is low keeps its
value.

STATUS shows levels of the core and of control, and a read sees each as it
stands before its accepting edge. After both resets it reads 0x11.

* ``frame_active`` rises, and ``table_open`` falls, at the third core edge
  after the frame-start beat is sampled. Both change back at the frame-done
  edge.
* ``enabled`` changes at the second core edge after the beat that takes the
  shadows.
* ``core_in_reset`` is 1 from the first ``clk`` edge after ``rst_n`` falls to
  edge n + 2 after it rises (see Resets).
* ``reset_pending`` is set by a control reset, held while the control
  domain is in reset, and cleared by the first take after that.

Update and shadows
~~~~~~~~~~~~~~~~~~

Software writes the shadowed registers, then sets ``UPDATE.request``. At the
next frame-start beat that finds the core idle, the core copies all of them at
once, and the frame that this beat starts runs on the new copies if their
enable bit is set. The
request bit then clears and ``UPDATE_DONE`` is set. A frame-start beat sampled
at edge f takes a request performed up to edge f + 1; ``UPDATE_DONE`` follows
at the first control edge at least three core edges after f. A frame-start
beat that comes before ``UPDATE.request`` reads 0 again takes nothing, so a
request set after a take waits for a later frame start. Writing 1 to the
request bit while it is set has no effect; writing 0 never clears it.

A control reset sets ``STATUS.reset_pending``. At the next frame start without
a request the core takes the reset values (so it is disabled). A request set
before that frame start wins, since it carries the complete new
configuration. Either take clears the flag, except a take that reaches the
control domain while it is still in reset. The flag then stays set, and the
next frame start takes the reset values again.

A core reset clears the shadow copies to the reset values, so the core is
disabled afterwards while the registers keep what software wrote.
``CORE_RESET`` is set while the core is in reset. To resume, software sets
the request bit, and the core takes the registers at the next frame start.

Interrupt
~~~~~~~~~

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. It is a
register on ``ctrl_clk``. A core event sets its bit, and ``irq`` rises with
it, at the first control edge that is at least two core edges after the
event (for FRAME_DONE, after the frame-done edge; for an error, at least five
core edges after the edge that samples the offending beat or finds it
missing). A STATUS read accepted at
the frame-done edge still shows the frame active. A status bit that is set in the same cycle as
software clears it stays set.

Response table access
~~~~~~~~~~~~~~~~~~~~~

The table is not double-buffered. The load window is open (``STATUS
.table_open``) while the core is out of reset and no frame is active: from
the frame-done event of the last frame started to the next accepted frame
start (it closes three core cycles after that frame start is sampled), and at
any time while the core is disabled. A frame is active from the third core
edge after its frame start is sampled to its frame-done event.

* A write inside the load window goes to both lanes' copies and completes
  with OKAY. A write outside it, or with ``axi_wstrb`` other than 0xF,
  completes with SLVERR and no effect.
* A read is served from lane 0's copy in a cycle in which the lookup stage is
  idle, so it can wait up to one line. It completes with OKAY and the entry.
* While the core is in reset every table access completes at once with SLVERR
  and no effect (read data 0). An access still pending when the core reset
  asserts completes with SLVERR as well; a write that reached the banks in
  that cycle may have taken effect.

Write the table after frame done and before the next frame start, or while
the core is disabled. A load started at the last input beat of a frame
receives SLVERR until frame done.

AXI behaviour
~~~~~~~~~~~~~

The slave takes one write and one read at a time. ``axi_awready`` is high
while the slave holds no write address and no write response is waiting,
``axi_wready`` likewise for write data, and both only while the control
domain is out of reset; AW and W may come in either order or together. A
register write is performed at the first control edge after both are held,
and ``axi_bvalid`` rises at that edge. ``axi_arready`` is high while no read is
in progress and the control domain is out of reset. A register read takes its
data at the edge that accepts it, and ``axi_rvalid`` rises at that edge, as
for a table read found with the core in reset. A table access found with the
core in reset (a read when it is accepted, a write when it is performed)
completes with SLVERR and read data 0.

* A register read returns the value before any write that is performed in the
  same cycle as the read is accepted.
* Table accesses go through one bridge in the order they were accepted; a
  write counts as accepted when both its address and its data are held, and a
  write and a read accepted in the same cycle are served write first.
* Read and write channels are otherwise independent.

Clocks
------

``ctrl_clk`` is ``clk`` divided by two in the chip's clock controller; its
rising edges coincide with every other rising edge of ``clk``. The two clocks
are related and their paths are timed as ordinary synchronous paths. A signal
from the core to the control domain is a pulse held exactly two core cycles,
or a level, so exactly one control edge sees each pulse. No toggle crosses,
so a reset of either domain cannot make a false event.

Resets
------

Each reset port is synchronised in its own domain by two flops that it clears
asynchronously. Both must be held low for at least eight cycles of their
clock. Let edge n be the first rising edge of the domain's clock after the
port rises.

==========  =====================================  =======================================
domain      first edge that accepts a transfer      reason
==========  =====================================  =======================================
control     n + 3 (the fourth edge)                 synchroniser and one register stage
core        n + 3 (the fourth edge)                 synchroniser and one distribution stage
==========  =====================================  =======================================

A beat or AXI request at the edge before is not accepted. The AXI ready
outputs are low from the first ``ctrl_clk`` edge after ``ctrl_rst_n`` falls
until the control domain accepts again. The core logic is in reset from the
second rising edge of ``clk`` after ``rst_n`` falls, so ``pix_out_valid``
and ``meta_out_valid`` are low after that edge.

When both resets rise together the core leaves reset first, so
``CORE_RESET`` reads 0 after power-up.

Core reset alone
~~~~~~~~~~~~~~~~

The pixel pipeline, the metadata pipe, the frame state and the shadow copies
clear. ``pix_out_valid`` and ``meta_out_valid`` fall, input beats are
dropped, and after the reset the core waits for the next frame start, which
it ignores until software requests an update (the shadows are disabled). The
metadata pipe accepts a beat at the first accepting edge. The line buffers
and the response table keep their contents. The control domain sees the core
in reset (``STATUS.core_in_reset``, ``CORE_RESET``) and answers table
accesses with SLVERR during it.

Control reset alone
~~~~~~~~~~~~~~~~~~~

The registers return to their reset values, ``UPDATE.request`` to 0,
``STATUS.reset_pending`` to 1 and ``irq`` falls. AXI accepts nothing while
the control domain is in reset. The core finishes the current frame with its
shadow copies and takes the reset values (disabled) at the next frame start,
unless software has set the request bit by then. A frame start sampled no
later than the first ``ctrl_clk`` edge after ``ctrl_rst_n`` falls runs on the
copies or the request that it finds, and a later one takes the reset values.
A fall just before a ``ctrl_clk`` edge may count only at the next one.
