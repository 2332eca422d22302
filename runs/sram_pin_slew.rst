Slew at the SRAM inputs
=======================

The SRAM views give every pin the library's ``default_max_transition`` of
227 ps, which is also the top of the slew range of their timing tables
(0.009 to 0.227 ns). The sign-off's electrical check judges the cells'
pins against Liberty's and the constraints' limits and reported no SRAM
pin on any closing run, and the route stage's slew repair did not treat
227 ps as a limit at these pins either. ``make macro_pin_slew``
(``scripts/macro_pin_slew.tcl``, after ``make handoff``) reads the final
DEF, the sign-off's own SS extraction and the functional constraints, and
lists the slew at every SRAM input pin against its view's limit. It is a
report for this weakness, not a sign-off item.

Measured
--------

========================  ==========  =============================  ==================
run                       SRAM        input pins over 227 ps         worst (ps)
========================  ==========  =============================  ==================
closing-6 (1.1 GHz)       line buffer 67 of 636                      479.8, ``g_slot[3].u_even``, ``addr_in[9]``
closing-6 (1.1 GHz)       bank        0 of 344                       168.5, ``wd_in[20]``
closing-fast-1 (1.2 GHz)  line buffer 125 of 636                     531.3, ``g_slot[2].u_even``, ``wd_in[17]``
closing-fast-1 (1.2 GHz)  bank        0 of 344                       137.4, ``we_in``
========================  ==========  =============================  ==================

The pins over are line-buffer address and write-data inputs, on nets that
the SRAM pin pass routes alone, each with one driver for several macro
pins; the two write nets traced on closing-fast-1 ran 148 and 176 um of
M2 in the channels between the macros (run record "The 1.2 GHz grade"). The views' setup and
hold tables are flat (50 ps at both slew points), so the sign-off's timing
at these pins does not change with their slew; a real macro's constraints
would.

Why the flow leaves them
------------------------

On closing-fast-2's global-route database (the route stage's result, before
detailed routing), with the stage's own estimate, 90 line-buffer input pins
(clock pins aside) read over 227 ps, worst 391.1 ps, and the stage's
``repair_design -slew_margin 15`` had left them: the repair takes the
Liberty limits of pins, and the views set none on their inputs.

Trial sram-slew-1 (not committed)
---------------------------------

The same database was read again with a run-time copy of the line-buffer
view that gives its four input pins and buses (``we_in``, ``ce_in``,
``addr_in``, ``wd_in``) an explicit ``max_transition : 0.227``, and the same
repair ran on the global-route estimate, followed by detailed placement and
an incremental global route. The repair then found 59 slew violations,
resized 85 cells and inserted 161 buffers in 104 nets, after which no
line-buffer input read over 113.5 ps on the estimate. The trial stopped
there: it was not routed, and its effect on the setup slack of the write
and address paths (+115.6 ps on closing-6's tightest station-to-macro
segment) and on the pin pass was not measured.

Next: the flow's own run-time copy of the line-buffer view with that limit
(made at build time, as the routing views are), with the route stage's
repair then judged after detailed routing by ``make macro_pin_slew``. It
changes the route stage of both grades, so both run ``make signoff`` again.
