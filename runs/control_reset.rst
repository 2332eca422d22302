Control reset and close takes
=============================

Three faults of the frozen RTL, one weak CI step, and the runs that rebuilt
both grades after the repair (commit 9c8bff1).

Faults
------

* The control domain's synchronous reset was the output of its two-flop
  synchroniser, which ``ctrl_rst_n`` clears at once. It reached the register
  lanes, ``update_request``, ``reset_pending``, the AXI slave, the table
  bridge and the clock-gate enables of all of them with no register stage,
  so its assertion was asynchronous to ``ctrl_clk``. A fall inside the setup
  window of a control edge could load a lane with the last AXI data, leave
  the request set, or pass a runt pulse through a gate.
* For the same reason, a frame start sampled at core edge f, with the port
  falling before a control edge at f + 1, was dropped: the registers and
  flags had their reset values one edge before the take read them at f + 2.
  No output beat of the frame left, STATUS.enabled read 0 afterwards, and a
  pending request was lost.
* Two frame-start beats one or two core cycles apart, on a disabled core
  with a request set, both took the request, since it still read 1 at the
  second take. The merged pulse was seen by two control edges, and the
  second clear removed a W1S of UPDATE performed after both takes. No later
  frame start took the registers, so UPDATE_DONE never came.
* CI proved the synthesis netlist equal to the RTL, but not the netlist of
  the placed database, which the scan swap, the reset port buffers and
  placement's repairs rewrite.

Repair
------

* 9c8bff1: one register on ``ctrl_clk`` behind the synchroniser drives the
  control domain's reset, as the core reset's distribution register does.
  The control domain now first accepts at edge n + 3, and its AXI ready
  outputs fall at the first control edge after the port falls. A take is
  ignored while the previous take's pulse is high, so each pulse is seen by
  exactly one control edge and clears only what its take copied. The RTL
  grows by one flop and a few gates (synthesis: 46,455 cells against
  46,217 at closing-8).
* d080a69, 8c0c05b, 7068a5a: the bench's control reset run moves its first
  accepting edge and ready checks to the new timing and gains the cases
  below; the four-state check expects the AXI outputs known one control
  edge later.
* 836834b, 10a77e7: CI writes the netlist from the placed database and
  proves it equal to the RTL, with a fault case.

Tests before and after
----------------------

The new cases were run on a copy with the two RTL files of 9c8bff1's
parent. The bench failed on the control reset run alone:

::

    FAIL frame_kept_at_control_reset: no request, f + 1 the first control edge after the fall: 0 output beats, expected 512
    FAIL status_after_control_reset_frame: ... data 00000011, expected ... 00000019
    FAIL request_kept_at_control_reset: request pending, f + 1 the first control edge after the fall: 0 output beats, expected 512
    FAIL update_kept_after_close_takes: beats at f and f + 1, f + 1 a control edge: read 0008: data 00000000, expected 00000001
    FAIL later_take_after_close_takes: beats at f and f + 1, f + 1 a control edge: read 0010: data 00000000, expected 00000040
    FAIL update_kept_after_close_takes: beats at f and f + 2, f + 2 a control edge: ...
    FAIL later_take_after_close_takes: beats at f and f + 2, f + 2 a control edge: ...

Each old file put back alone failed only the checks of its own fault. The
other phase of each case passed on the old RTL too, as the faults predict.
On 9c8bff1 the bench passed 16 of 16 items, coverage 97.5% of lines and
97.2% of branches, and the mutants check caught 30 of 30 (20 of 20 in
control). The four-state check failed with the old first edges (unknown
readies at control edge 0) and passes with the new ones. The placed
equivalence proof passes in 12 s; its fault case (an AND gate of the merge
unit turned into an OR gate) ends NOT-EQUIVALENT.

After the release, the control reset run gained the window's far edge
(b70bd37, 47527dd): with the port falling a quarter cycle after core edge
g, a frame start at the first control edge after the fall runs whole, with
and without a request, and one a core edge later takes the reset values,
at both phases. A copy with the old unregistered reset fails
frame_kept_at_window_end and request_kept_at_window_end at both phases,
and a copy with one more reset register fails frame_dropped_after_window_end.
The first version expected the late take to clear ``reset_pending``; its
pulse meets the control domain still in reset, so the flag stays set until
the next frame start, which takes the reset values again. The interface
now states that, and the check follows it.

Closing-9 (1.1 GHz)
-------------------

Closing-9 is the flow (``make synth place final``, 01:50 to 02:04 UTC on
2026-12-23, beside closing-fast-5's flow) in an empty clone of 9c8bff1, and
then ``make signoff`` (02:17 to 03:04) in the same clone brought to
4d817b5, which streamed the GDS again from the same final database and
rebuilt nothing else; the commits in between change the bench and
documents only. Verdict:

::

    SIGNOFF OPEN jialing_hdr (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

drc is open on the M4.W.5 row alone (218 markers in the sample); every
other check passed or had nothing to judge. Console lines:
``signoff_closing9.txt``; figures: ``signoff.csv`` (rows ``jialing_hdr``).

=====================================  ==========================  ==========================
figure                                 closing-9                   closing-8
=====================================  ==========================  ==========================
setup, func, SS / TT / FF              +44.6 / +218.6 / +286.1 ps  +47.4 / +231.1 / +285.4 ps
hold, SS / TT / FF, both modes         +22.6 / +16.6 / +10.0 ps    +19.6 / +12.8 / +10.0 ps
slew, worst at SS (limit 320 ps)       239.1 ps, no pin over       230.5 ps, no pin over
routing check                          5 of 5, no marker           5 of 5, no marker
DRC, M4.W.5 markers in the sample      218                         206
clock port skew at SS (limit 45.45)    21.7 ps                     36.1 ps
register tree skew at SS               64.5 ps                     53.6 ps
``clk`` insertion, SS / TT / FF        334.0 / 247.5 / 199.2 ps    358.0 / 264.6 / 212.1 ps
``ctrl_clk`` insertion, SS / TT / FF   343.0 / 249.1 / 194.7 ps    374.1 / 270.9 / 211.4 ps
IR drop VDD / VSS (estimate)           1.83% / 1.72%               1.83% / 1.72%
power at TT, 1.1 GHz (estimate)        120.5 mW                    120.4 mW
signal wire                            634,890 um                  637,172 um
cells at sign-off                      67,006                      67,095
cell area                              9,452.2 um2                 9,396.6 um2
SLVT share, routed (our check)         4,846, 7.2%                 9,059, 13.5%
SRAM inputs over 227 ps (SS)           0 of 980; worst 125.8 ps    0 of 980; worst 124.8 ps
=====================================  ==========================  ==========================

The worst setup path at SS is again in lane 1's merge
(``fraction_long_20[1]`` to ``u_radiance.column0_21[18]``). The worst hold,
+10.01 ps at FF in both modes, is a scan link between two noise-table
register lanes, at the flow's 10 ps margin. The SLVT share fell back to
7.2%, near closing-6's 7.6%, so the rise to 13.5% on closing-8 was not a
property of the SRAM input fix; which stage chose those cells was still not
traced. The register tree differs from closing-8's, and the chip must
balance to closing-9's insertion delays.

Our own checks on closing-9: scan shift on the routed netlist PASS (8
chains of 1,350 to 1,351 flops, 4 lockup latches), Vt share PASS, four-state
PASS (from control edge 1 for the readies, 2 for the other control
outputs), floorplan check 63 of 63, hand-off views 21 of 21, bus slack
every segment meets (tightest setup +158.7 ps on the metadata west pins to
the port register, line-buffer stations to macros +213.9 ps, tightest hold
+14.8 ps on the pixel output port register to the east pins). ``make
port_timing`` (setup at SS, hold at FF, ps): ``pix_in`` +305.3 / +25.7,
``meta_in`` +161.8 / +23.6, ``pix_out`` +425.5 / +41.8, ``meta_out``
+287.1 / +45.7, AXI inputs +294.1 / +15.3, AXI outputs +567.8 / +53.0,
``scan_in`` hold in ``func`` +11.9; reset bounds +883.2 (``rst_n``) and
+758.5 (``ctrl_rst_n``). Without the input driver, the FF session reports
+7.8 ps of hold from ``axi_araddr[9]`` and -1.6 ps from ``scan_in[1]``.

Closing-fast-5 (1.2 GHz)
------------------------

Closing-fast-5 is the flow (``make synth place final GRADE=fast``, 01:50 to
02:04 UTC, beside closing-9's) in an empty clone of 9c8bff1, and then
``make signoff GRADE=fast`` (03:11 to 04:04) in the same clone brought to
d1a9318, after closing-9's sign-off had ended. Verdict:

::

    SIGNOFF OPEN jialing_hdr_fast (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

drc is open on the M4.W.5 row alone (198 markers in the sample). Console
lines: ``signoff_closing_fast5.txt``; figures: ``signoff.csv`` (rows
``jialing_hdr_fast``).

=====================================  ==========================  ==========================
figure                                 closing-fast-5              closing-fast-4
=====================================  ==========================  ==========================
setup, func, SS / TT / FF              +42.8 / +183.8 / +223.9 ps  +31.7 / +170.7 / +213.8 ps
hold, SS / TT / FF, both modes         +23.0 / +15.1 / +9.29 ps    +24.5 / +14.3 / +9.99 ps
slew, worst at SS (limit 320 ps)       228.4 ps, no pin over       249 ps, no pin over
routing check                          5 of 5, no marker           5 of 5, no marker
DRC, M4.W.5 markers in the sample      198                         218
clock port skew at SS (limit 41.65)    17.4 ps                     17.7 ps
register tree skew at SS               37.1 ps                     47.1 ps
``clk`` insertion, SS / TT / FF        283.7 / 218.9 / 185.0 ps    261.1 / 200.1 / 167.4 ps
``ctrl_clk`` insertion, SS / TT / FF   285.6 / 211.2 / 168.6 ps    273.8 / 201.5 / 160.2 ps
IR drop VDD / VSS (estimate)           2.00% / 1.89%               1.99% / 1.87%
power at TT, 1.2 GHz (estimate)        132.3 mW                    131.8 mW
signal wire                            641,284 um                  638,054 um
cells at sign-off                      66,222                      64,707
cell area                              9,350.7 um2                 9,238.5 um2
SLVT share, routed (our check)         11,075, 16.7%               12,216, 18.9%
=====================================  ==========================  ==========================

The worst setup path at SS runs from a response bank's read data into lane
0's radiance step. The worst hold, +9.29 ps at FF in both modes, is from
the ``scan_in[1]`` port to a scan input in lane 0's direction unit, 0.71 ps
under the flow's 10 ps margin; the flow's final report read +10.1 ps as the
worst hold at FF on its own extraction. The check asks for 0. Synthesis gave 47,333 cells for this grade
(46,721 at closing-fast-4), more than the one flop and few gates of the
repair account for, so most of the difference is the synthesis run's own
variation at the tighter period.

Our own checks on closing-fast-5: scan shift on the routed netlist PASS (8
chains of 1,350 to 1,351 flops, 6 lockup latches), Vt share PASS, four-state
PASS, floorplan check 63 of 63, hand-off views 21 of 21 (``make handoff
GRADE=fast``), bus slack every segment meets (tightest setup +101.3 ps on
the metadata west pins to the port register, line-buffer stations to
macros +155.2 ps, tightest hold +12.3 ps on the metadata port register to
the east pins). ``make macro_pin_slew GRADE=fast``: no SRAM input over
227 ps (worst 101.3 ps). ``make port_timing GRADE=fast`` (setup at SS, hold
at FF, ps): ``pix_in`` +249.0 / +27.9, ``meta_in`` +106.4 / +28.1,
``pix_out`` +351.2 / +43.3, ``meta_out`` +208.8 / +39.7, AXI inputs
+237.2 / +10.3, AXI outputs +497.1 / +52.2, ``scan_in`` hold in ``func``
+9.3; reset bounds +795.8 (``rst_n``) and +773.0 (``ctrl_rst_n``). Without
the input driver, the FF session reports +3.7 ps of hold from
``axi_wdata[18]`` and -5.6 ps from ``scan_in[1]``.

Global routing left 8 tracks of overflow after the router's rip-up on
closing-9 and 11 on closing-fast-5, then 5 and 6 gcell edges over the
adjusted capacity after the stage's repairs, all with free tracks; detailed
routing ended with no marker on both.
