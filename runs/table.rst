Run table
=========

Timing is setup at the slow corner (SS, 0.63 V, 100 C) in the ``func`` mode,
with 5% derates and 30 ps uncertainty, unless a column says otherwise. Hold,
overflow and DRC counts come once the clock tree and routing exist. Figures
at synthesis are the synthesis tool's own layout estimate. SRAM timing rests
on the typical-only macro views, so every slack here is an estimate.

The layout pictures are written by ``scripts/layout_image.tcl`` from the
run's DEF (``layout_placed.png`` at 1,200 px; ``layout_routed.png`` at
1,200 px, then reduced to 1,000 px and 128 colours with ImageMagick's
``convert``).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - N
     - cells
     - cell area (um2)
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - record
   * - synth-n8
     - fcd1c7b
     - synthesis
     - 8
     - 50,689
     - 7,444.3
     - +12
     - 0
     - n/a
     - n/a
     - n/a
     - ``trial_size.rst``
   * - synth-sweep
     - fcd1c7b
     - synthesis
     - 4 to 12
     - 33,051 to 67,072
     - 4,995.5 to 9,797.9
     - +2 to +17
     - 0
     - n/a
     - n/a
     - n/a
     - ``trial_size.rst``
   * - place-n8
     - fcd1c7b
     - detailed placement
     - 8
     - 54,829 placed
     - n/a
     - -11.6
     - -11.6
     - n/a
     - n/a
     - n/a
     - ``trial_placement.rst``
   * - place-n7
     - 4903792
     - detailed placement
     - 7
     - 50,982 placed
     - 7,972.3
     - +19.5
     - 0
     - n/a
     - n/a
     - n/a
     - ``trial_placement.rst``
   * - route-1
     - 18d4cde
     - detailed route, GDS, full sign-off
     - 7
     - 65,055 placed (60,468 after the tree)
     - n/a
     - +22.9 at global route; not extracted
     - 0 at global route
     - +25.5 SS, +10.1 FF at global route
     - 74 tracks on 71 edges
     - 0 router; 1,100 open SRAM nets
     - ``first_route.rst``
   * - route-2
     - 5447526
     - detailed route (by hand), GDS, full sign-off
     - 7
     - 64,986 after global route
     - n/a
     - +48.7 (signed off, extracted)
     - 0
     - +2.3 func FF; -34.8 shift SS
     - 104 tracks
     - 1,656 router; 1 open net
     - ``sram_access.rst``
   * - sram-a
     - uncommitted (d032289 in part)
     - detailed route, stopped
     - 7
     - not recorded
     - n/a
     - +8.9 placed
     - 0
     - n/a
     - n/a
     - 1,185 router (pin vias refused)
     - ``sram_pin_routes.rst`` (A)
   * - sram-b
     - uncommitted (d032289 in part)
     - SRAM nets rerouted by OpenROAD after the router, stopped
     - 7
     - not recorded
     - n/a
     - +14.4 placed
     - 0
     - n/a
     - n/a
     - DRT-1231 on 37 pins of other nets
     - ``sram_pin_routes.rst`` (B)
   * - sram-c
     - uncommitted (d032289 in part)
     - SRAM nets routed first by OpenROAD, stopped
     - 7
     - not recorded
     - n/a
     - +14.4 placed
     - 0
     - n/a
     - n/a
     - 89 left at VIA45 patches
     - ``sram_pin_routes.rst`` (C)
   * - route-3
     - 3ad8bf3
     - two-pass detailed route, GDS, sign-off (stopped after timing)
     - 7
     - 65,268 at the final stage
     - n/a
     - +28.5 flow; sign-off setup met
     - 0
     - sign-off -3.6 SS (4 endpoints), -0.1 FF
     - 497 tracks
     - SRAM pass 0; deck M4.W.5 1,188, M4.W.3 980, M6.W.2 2,493
     - ``sram_pin_routes.rst``
   * - route-4
     - 4c15bed
     - two-pass detailed route, GDS, full sign-off
     - 7
     - 65,790 at the final stage
     - n/a
     - +40.6 (sign-off, extracted)
     - 0
     - +11.7 SS, +7.0 FF, both modes (sign-off)
     - 244 tracks
     - deck M4.W.5 1,162; routing check 197 (run alone on the same layout)
     - ``sram_pin_routes.rst``, ``final_pass.rst``
   * - route-5-trial
     - uncommitted (4d93b73 in part)
     - route-4's routed database through the new ECO stage (not signed off)
     - 7
     - 65,790 at the final stage
     - n/a
     - +31.1 flow
     - 0
     - +12.9 SS, +9.1 FF (flow)
     - 244 tracks
     - 1 pin over the slew limit (0.37 ns as SLVT): the miss is there before the hold fix
     - ``final_pass.rst``
   * - route-5
     - 17b9fd5
     - pin keep-outs, slew repair after hold, ECO stage, GDS (not signed off)
     - 7
     - 65,791 at the final stage
     - n/a
     - +33.3 flow
     - 0
     - +13.1 SS, +9.3 FF (flow)
     - 244 tracks
     - SRAM pass 0; router 1,524 (pin-via patches only); 13 SE pins over the slew limit
     - ``final_pass.rst``
   * - route-6
     - 713f1f3
     - as route-5 with nets over 96 loads split; GDS, full sign-off
     - 7
     - 65,796 at the final stage
     - n/a
     - +40.8 (sign-off, extracted)
     - 0
     - +13.3 SS, +6.7 FF, both modes (sign-off)
     - 244 tracks
     - deck M4.W.5 1,162; routing check clean; no slew miss
     - ``final_pass.rst``
   * - route-6-repeat
     - a28d57c
     - route-6 built again from the placed database in a copy of its work folder
     - 7
     - 65,796 at the final stage
     - n/a
     - +32.0 flow
     - 0
     - +14.3 SS, +9.6 FF (flow)
     - 244 tracks
     - final DEF equal to route-6's
     - ``final_pass.rst``
   * - trials b1 to b16
     - 124bffd to d947aec, with settings on the command line
     - global route, each in its own work folder
     - 7
     - 50,685 to 51,629 placed
     - n/a
     - +21.1 to +36.9 (flow, global route)
     - 0
     - +10.0 to +10.1 FF (flow)
     - 50 to 443 tracks
     - n/a
     - ``overflow_closure.rst``
   * - closing-place
     - df01af8
     - global route in ``build/flow`` (the closing run's placement, equal DEF)
     - 7
     - 67,622 after global route
     - n/a
     - +33.5 (flow, global route)
     - 0
     - +10.0 FF (flow)
     - 81 tracks
     - n/a
     - ``overflow_closure.rst``
   * - closing-1
     - e2a0540
     - ``make signoff`` from a clean clone: routed, final database, full
       sign-off, own checks, hand-off
     - 7
     - 67,826 (sign-off placement, no fill or tap)
     - 9,519.3
     - +45.0 (sign-off, extracted)
     - 0
     - +24.3 SS, +10.0 FF, both modes (sign-off)
     - 81 tracks
     - deck M4.W.5 206 (sample), 708 pins on the die; routing check 13
       markers at four bank pins; no slew miss
     - ``closing_run.rst``
   * - closing-2
     - 9be3878
     - ``make signoff`` from a clean clone: routed, final database, full
       sign-off
     - 7
     - 65,253 after global route (flow)
     - n/a
     - +31.0 (flow, final report)
     - 0
     - +10.0 FF (flow)
     - 87 tracks
     - deck M4.W.5 182 (sample); routing check clean (run alone); 11 SE
       pins over the slew limit at SS (electrical fails)
     - ``closing_run.rst``
   * - slew-grt
     - 20f1f84
     - global route from closing-2's clock-tree database, slew repaired
       with scan_en free
     - 7
     - 65,272 after global route (flow)
     - n/a
     - +25.9 (flow, global route)
     - 0
     - +10.0 FF (flow)
     - 87 tracks
     - no pin over the slew limit with scan_en free (global-route estimate)
     - ``closing_run.rst``
   * - closing-3
     - 9382e46
     - ``make signoff`` from a clean clone, stopped in the SRAM pin pass
       once the grid fix was found
     - 7
     - 65,272 after global route (flow)
     - n/a
     - +25.9 (flow, global route)
     - 0
     - +10.0 FF (flow)
     - 87 tracks (69 after repairs)
     - not reached
     - ``overflow_closure.rst``
   * - g1
     - 9382e46, core M5 straps at 10.8 um pitch
     - global route
     - 7
     - 63,701 after global route (flow)
     - n/a
     - +40.7 (flow, global route)
     - 0
     - +10.0 FF (flow)
     - 66 tracks (50 after repairs)
     - not reached
     - ``overflow_closure.rst``
   * - g2
     - 9382e46, rail stacks with their own V4 via on an M4 track
     - global route
     - 7
     - 66,462 after global route (flow)
     - n/a
     - +19.3 (flow, global route)
     - 0
     - +10.1 FF (flow)
     - 10 tracks (8 after repairs)
     - not reached
     - ``overflow_closure.rst``
   * - g3
     - 9382e46, as g2 and bank stacks of two cut rows (committed as 59356ff)
     - global route
     - 7
     - 64,700 after global route (flow)
     - n/a
     - +22.3 (flow, global route)
     - 0
     - +10.0 FF (flow)
     - 1 track (0 after repairs)
     - not reached
     - ``overflow_closure.rst``
   * - closing-4
     - 59356ff
     - ``make signoff`` from a clean clone: routed, final database; sign-off
       stopped after lvs once the hold miss was known
     - 7
     - 64,700 after global route (flow)
     - n/a
     - +27.8 (flow, final report)
     - 0
     - -3.9 FF (flow, two SRAM inputs)
     - 1 track (0 after repairs)
     - router's own count 708 (narrow SRAM pin vias); sign-off lvs 7 of 7
     - ``closing_run.rst``
   * - closing-5
     - 0e58c0b
     - ``make signoff`` from a clean clone: routed, final database, full
       sign-off (SIGNOFF OPEN, drc M4.W.5 only), own checks, hand-off, bus
       slack
     - 7
     - 64,904 at sign-off
     - 9,252.6
     - +37.3 (sign-off, SS)
     - 0
     - +7.5 FF (sign-off)
     - 1 track (0 after repairs)
     - deck M4.W.5 206 (sample), 708 pins on the die; routing check clean;
       no slew miss
     - ``closing_run.rst``
   * - release-5
     - 0e58c0b
     - ``signoff run --release`` on closing-5's layout
     - 7
     - 64,904 at sign-off
     - 9,252.6
     - +37.3 (sign-off, SS)
     - 0
     - +7.5 FF (sign-off)
     - as closing-5
     - drc fails on the open M4.W.5 row (206 in the sample); 28 checks pass
     - ``closing_run.rst``
   * - hold-1
     - a6b2ae0 with the route stage's hold margin (committed as 03d2d78)
     - ``make final`` on a copy of closing-5's build: tree again (same
       database), global route, routing, ECO; 1.1 GHz
     - 7
     - 65,242 after global route (flow)
     - n/a
     - +36.7 (ECO, OpenROAD extraction)
     - 0
     - +10.0 FF (ECO, OpenROAD extraction)
     - 1 track (0 after repairs)
     - router's own count 708 (narrow SRAM pin vias)
     - ``hold_estimate.rst``
   * - grade-1
     - d74363a (released flow), 1.2 GHz grade
     - placement, tree, global route; routing and ECO in a scratch work
       folder, ECO once more with the setup guard of 85c3e37
     - 7
     - 66,383 after global route (flow)
     - n/a
     - placed -50.6 (TNS -2,038.2); +16.6 (flow, global route); ECO -6.2,
       with the guard +19.5 (OpenROAD extraction)
     - 0 after the tree
     - +7.8 FF (ECO with the guard)
     - 13 tracks (8 edges over the adjusted capacity after repairs)
     - not judged
     - ``fast_grade.rst``
   * - grade-2
     - 0c786cb, 1.2 GHz grade
     - placement, the grade's clock tree, global route
     - 7
     - 65,212 after global route (flow)
     - n/a
     - +15.1 (flow, tree); +24.3 (flow, global route)
     - 0
     - +10.1 FF (flow, global route)
     - 8 tracks (2 edges over the adjusted capacity after repairs)
     - not reached
     - ``fast_grade.rst``
   * - closing-fast-1
     - ccee4e9, 1.2 GHz grade
     - ``make signoff GRADE=fast`` from a clean clone: routed, final
       database, full sign-off (SIGNOFF FAIL: routing, electrical; drc
       open on M4.W.5), own checks, hand-off, bus slack
     - 7
     - 65,948 at sign-off
     - 9,411.7
     - +35.0 (sign-off, SS)
     - 0
     - +10.0 FF (sign-off)
     - 8 tracks (2 edges over the adjusted capacity after repairs)
     - deck M4.W.5 198 (sample); routing check 1 V6 cut-spacing marker;
       2 pins over the slew limit
     - ``fast_grade.rst``
   * - slew-1
     - ccee4e9 with M2 and M3 derated (0.9, 0.6) in the SRAM pin pass's
       global route, not committed
     - pin pass, detailed route and ECO again on closing-fast-1's global
       route, 1.2 GHz grade
     - 7
     - as closing-fast-1
     - n/a
     - +34.5 (ECO, OpenROAD extraction)
     - 0
     - +10.1 FF (ECO, OpenROAD extraction)
     - as closing-fast-1
     - router's own count 708 (narrow SRAM pin vias); 2 pins over the slew
       limit (388.7, 328.2 ps)
     - ``fast_grade.rst``
   * - closing-6
     - ccee4e9, 1.1 GHz grade
     - ``make signoff`` from a clean clone: routed, final database, full
       sign-off (SIGNOFF OPEN, drc M4.W.5 only), own checks
     - 7
     - 65,446 at sign-off
     - 9,303.9
     - +36.8 (sign-off, SS)
     - 0
     - +10.0 FF (sign-off)
     - 1 track (0 after repairs)
     - deck M4.W.5 206 (sample); routing check clean; no slew miss
     - ``closing_run.rst``
   * - closing-fast-2
     - 550922d, 1.2 GHz grade
     - ``make signoff GRADE=fast`` from a clean clone: routed, final
       database; cut off in the sign-off when the machine stopped (14
       checks passed, drc open on M4.W.5, the rest not reported)
     - 7
     - 65,751 placed (flow)
     - n/a
     - +23.1 (flow, global route); +20.9 (flow, final)
     - 0
     - +8.8 FF (flow, final); +10.0 (ECO)
     - 8 tracks (2 edges over the adjusted capacity after repairs, all
       with free tracks)
     - router's own count 708 (narrow SRAM pin vias); no slew pin at the
       ECO
     - ``fast_grade.rst``
   * - base7
     - 550922d, 1.1 GHz grade
     - ``make synth place final`` from a clean clone; its sign-off, queued
       after closing-fast-2, never started
     - 7
     - as closing-6
     - n/a
     - as closing-6 (final DEF equal to closing-6's byte for byte)
     - 0
     - as closing-6
     - as closing-6
     - as closing-6
     - ``fast_grade.rst``
   * - closing-fast-3
     - 3f41687 (flow of 550922d), 1.2 GHz grade
     - ``make signoff GRADE=fast`` from a clean clone: routed, final
       database, full sign-off (SIGNOFF FAIL on the two pending rows that
       nothing failed under; drc open on M4.W.5), own checks, hand-off,
       bus slack
     - 7
     - 65,955 at sign-off
     - 9,412.8
     - +35.0 (sign-off, SS)
     - 0
     - +9.8 FF (sign-off)
     - as closing-fast-2
     - deck M4.W.5 192 (sample); routing check no marker; no slew pin over
       (worst 249.8 ps)
     - ``fast_grade.rst``
   * - closing-7
     - 3f41687 (flow of 550922d), 1.1 GHz grade
     - ``make synth place final`` from a clean clone (final DEF equal to
       closing-6's), then ``make signoff``, stopped in the sign-off after
       10 checks had passed, when the SRAM input fix (064f60d) replaced
       this flow
     - 7
     - as closing-6
     - n/a
     - as closing-6
     - 0
     - as closing-6
     - as closing-6
     - not reached
     - ``closing_run.rst``
   * - sram-slew-2 (1.2 GHz)
     - 3f41687 with the SRAM views' input limit (then committed as
       064f60d)
     - ``make synth place final GRADE=fast`` in a trial clone
     - 7
     - 64,503 placed (flow)
     - n/a
     - +19.5 (flow, global route); +26.0 (flow, final)
     - 0
     - +9.8 FF (flow, final); +10.0 (ECO)
     - 12 tracks (6 edges over the adjusted capacity after repairs, all
       with free tracks)
     - router's own count 708; SRAM inputs worst 102.2 ps, none over
       227 ps (OpenROAD extraction)
     - ``sram_pin_slew.rst``
   * - sram-slew-2 (1.1 GHz)
     - as above
     - ``make synth place final`` in a trial clone
     - 7
     - 66,891 placed (flow)
     - n/a
     - +36.1 (flow, global route); +44.0 (flow, final)
     - 0
     - +9.8 FF (flow, final); +10.0 (ECO)
     - 16 tracks (12 edges over the adjusted capacity after repairs, all
       with free tracks)
     - router's own count 708; SRAM inputs worst 124.8 ps, none over
       227 ps (OpenROAD extraction)
     - ``sram_pin_slew.rst``
   * - closing-fast-4
     - 96b2972 (flow of 064f60d), 1.2 GHz grade
     - ``make signoff GRADE=fast`` from a clean clone: routed, final
       database (equal to trial sram-slew-2's), full sign-off (SIGNOFF
       OPEN, drc open on M4.W.5 alone), own checks, hand-off, bus slack
     - 7
     - 64,707 at sign-off
     - 9,238.5
     - +31.7 (sign-off, SS)
     - 0
     - +9.99 FF (sign-off)
     - as sram-slew-2 (1.2 GHz)
     - deck M4.W.5 218 (sample); routing check no marker; no slew pin
       over (worst 249 ps); SRAM inputs worst 102.2 ps
     - ``fast_grade.rst``
   * - closing-8
     - 96b2972 (flow of 064f60d), 1.1 GHz grade
     - ``make signoff`` from a clean clone: routed, final database (equal
       to trial sram-slew-2's), full sign-off (SIGNOFF OPEN, drc open on
       M4.W.5 alone), own checks, hand-off, bus slack
     - 7
     - 67,095 at sign-off
     - 9,396.6
     - +47.4 (sign-off, SS)
     - 0
     - +10.0 FF (sign-off)
     - as sram-slew-2 (1.1 GHz)
     - deck M4.W.5 206 (sample); routing check no marker; no slew pin
       over (worst 230.5 ps); SRAM inputs worst 124.8 ps
     - ``closing_run.rst``
   * - closing-fast-5
     - flow of 9c8bff1, sign-off on d1a9318, 1.2 GHz grade
     - ``make synth place final GRADE=fast`` in an empty clone, then ``make
       signoff GRADE=fast``: routed, final database, full sign-off (SIGNOFF
       OPEN, drc open on M4.W.5 alone), own checks, hand-off, bus slack
     - 7
     - 66,222 at sign-off
     - 9,350.7
     - +42.8 (sign-off, SS)
     - 0
     - +9.29 FF (sign-off)
     - 11 tracks (6 edges over the adjusted capacity after repairs, all
       with free tracks)
     - deck M4.W.5 198 (sample); routing check no marker; no slew pin
       over (worst 228.4 ps)
     - ``control_reset.rst``
   * - closing-9
     - flow of 9c8bff1, sign-off on 4d817b5, 1.1 GHz grade
     - ``make synth place final`` in an empty clone, then ``make
       signoff``: routed, final database, full sign-off (SIGNOFF OPEN, drc
       open on M4.W.5 alone), own checks, hand-off, bus slack
     - 7
     - 67,006 at sign-off
     - 9,452.2
     - +44.6 (sign-off, SS)
     - 0
     - +10.0 FF (sign-off)
     - 8 tracks (5 edges over the adjusted capacity after repairs, all
       with free tracks)
     - deck M4.W.5 218 (sample); routing check no marker; no slew pin
       over (worst 239.1 ps); SRAM inputs worst 125.8 ps
     - ``control_reset.rst``
