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

========================  ===========  ======================  ===========================================
run                       SRAM         input pins over 227 ps  worst (ps)
========================  ===========  ======================  ===========================================
closing-6 (1.1 GHz)       line buffer  67 of 636               479.8, ``g_slot[3].u_even``, ``addr_in[9]``
closing-6 (1.1 GHz)       bank         0 of 344                168.5, ``wd_in[20]``
closing-fast-1 (1.2 GHz)  line buffer  125 of 636              531.3, ``g_slot[2].u_even``, ``wd_in[17]``
closing-fast-1 (1.2 GHz)  bank         0 of 344                137.4, ``we_in``
closing-8 (1.1 GHz)       line buffer  0 of 636                124.8, ``g_slot[2].u_odd``, ``clk``
closing-8 (1.1 GHz)       bank         0 of 344                119.2, ``clk``
closing-fast-4 (1.2 GHz)  line buffer  0 of 636                102.2, ``g_slot[3].u_even``, ``wd_in[10]``
closing-fast-4 (1.2 GHz)  bank         0 of 344                87.5, ``addr_in[1]``
========================  ===========  ======================  ===========================================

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

The fix (commit 064f60d)
------------------------

``scripts/sram_lib.py`` writes, at build time, a copy of each SRAM timing
view in which every input pin and bus that is not a clock (``we_in``,
``ce_in``, ``addr_in``, ``wd_in``) carries ``max_transition`` equal to the
view's own ``default_max_transition``; nothing else changes. The layout's
stages read the copies from ``build/views/`` (``flow/config.mk``), so
placement's repair already buffers these nets; synthesis and the sign-off
read the kit's views. The script stops on a view without a default limit
and on an input that already names one; both were tried on made-up
views (the kit's view with the default deleted, and the script's own
output read again) and it stopped on each.

Trial sram-slew-2 (the fix, whole flow)
---------------------------------------

Each grade's whole flow, synthesis to the final database, in a clone of
3f41687 with the change (``make synth place final``, 4 threads for
placement, 8 for routing), on the same machine as closing-fast-3. The SRAM
pin slew is timed with ``scripts/macro_pin_slew.tcl`` on OpenROAD's
extraction of the routed layout (the ECO's parasitics) and the flow's
final constraints, as no sign-off ran on the trial:

=====================================  ===================  ===================
figure                                 1.2 GHz              1.1 GHz
=====================================  ===================  ===================
placement repair: slew violations,     24, 62 in 62 nets    19, 40 in 39 nets
buffers
far line-buffer loads split            0 (the split's       off
                                       guard found none)
global route: setup, hold at FF        +19.5, +10.0 ps      +36.1, +10.1 ps
router faults beyond the 708 patches   none                 none
ECO: swaps, setup, hold                191, +31.1, +10.0    123, +47.3, +10.0
flow's final report: setup, hold FF    +26.0, +9.8 ps       +44.0, +9.8 ps
placed cells                           64,503               66,891
line-buffer inputs over 227 ps         0 of 636, worst      0 of 636, worst
                                       102.2 ps (wd_in)     124.8 ps (clk)
bank inputs over 227 ps                0 of 344, worst      0 of 344, worst
                                       87.5 ps              119.2 ps (clk)
=====================================  ===================  ===================

Without the fix, the same flows had ended with final reports of +20.9 ps
of setup and +8.8 ps of hold at FF (closing-fast-3, 65,751 placed cells)
and +27.6 and +10.2 ps (the 1.1 GHz grade's flow, equal to closing-6's,
65,242 placed cells), after 29 and 27 ECO swaps. With the fix the ECO
swaps more (191 and 123): the buffers change the hold of the write and
address paths. The ECO's own count of pins over a limit, which now takes
the SRAM inputs in, was 0 before and after its swaps on both grades. Both grades then ran their closing runs on the fix (closing-fast-4
and closing-8, run records "The 1.2 GHz grade" and "Closing run").

On the closing runs, timed as above on the sign-off's own SS extraction
(``make macro_pin_slew``), the figures equal the trial's: no SRAM input of
either grade is over 227 ps (closing-8 and closing-fast-4 in the table
under Measured). Closing-6 and closing-fast-1 had 67 and 125.
