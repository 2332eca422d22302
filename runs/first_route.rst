First clock tree, route and full sign-off
=========================================

The placed N = 7 design (commit 18d4cde flow) went through the clock trees,
hold repair, global and detailed routing, fill and the GDS merge, and the
full sign-off ran on the result. It is the first full pass, run to learn
every class of fault; it was not expected to pass.

Stages
------

======================  =========  =============  =============  ============
stage                   cells      setup WNS       hold WNS        notes
                                   SS / FF (ps)    SS / FF (ps)
======================  =========  =============  =============  ============
placement (re-run)      50,926     +3.2 / n/a     n/a            re-placed in
                                                                 its own work
                                                                 folder
clock tree, before      52,020     -31.0 / +247   -96.4 / -83.7  trees only
repair
clock tree, repaired    60,468     +22.7 / +275   +18.7 / +10.0  8,460 hold
                                                                 buffers
global route, repaired  65,055     +22.9 / +281   +25.5 / +10.1  74 tracks
                                                                 over on 71
                                                                 edges
detailed route          65,055     not extracted  not extracted  0 router
                                                                 violations
======================  =========  =============  =============  ============

The core tree has 912 buffers for 10,011 sinks, 396 to 416 ps of insertion
and 20 ps of skew among the registers; the control tree was lengthened at its
root to the core tree's mean arrival (5.9 ps apart at SS). With the SRAM and
clock-gate pins counted the core clock spreads from 359 to 505 ps at SS,
because the SRAMs hang on buffers fed from the nearest register leaf by
distance, up to 105 um away. Most of the 13,000 hold buffers serve the SRAM
inputs' 50 ps of hold.

The re-placement in a separate work folder gave +3.2 ps against +19.5 ps for
the same inputs in the main folder, so placement does not repeat exactly
across folders.

What failed and why
-------------------

The 166.6 um line-buffer macros must be turned by 90 degrees to fit the
140.4 um core. The kit's abstract puts every signal pin as a 24 nm square on
M4 at the macro's edge, under an M4 obstruction that covers the whole macro.
Turned, the pins lie on a horizontal edge while M4 runs horizontally, and the
router finds no access point. The response banks, laid flat for timing, have
the same fault. To finish a complete layout the run took the 1,704 SRAM
signal pins off their nets for detailed routing and put them back before
fill. The sign-off then reported:

* lvs: 1,100 of 70,015 nets open, each at an SRAM pin, for example
  ``g_slot[3].u_odd.u_macro/ce_in on M4 at 682.704 22.478 um does not reach
  rebuffer1212/A``;
* power, ir, parasitics, slack, clocks, electrical, sdc, constrained,
  exceptions and one item of corners: ``STA-1670 ... SS.spef line 4426996,
  syntax error``, an empty connection list that extraction writes for one of
  the open SRAM nets, so no timing, power or drop figure exists for this
  layout;
* structure: two constant outputs (``axi_bresp[0]``, ``axi_rresp[0]``) and four
  unread inputs (``axi_awaddr[1:0]``, ``axi_araddr[1:0]``), which the interface
  defines; they are now allowed with their reasons.

Passed on this layout: lock, design, size, bench, coverage, equiv, gatesim
(24 of 24 runs on the synthesized and the final netlist), mutants,
crossings, rtl and placement. The gate-level workload on the final netlist
printed two pixels a cycle, a pixel latency excess of 34 cycles and a
metadata latency of 4.

Next: make the SRAM pins reachable, drop the bypass, and repeat from the
clock tree.
