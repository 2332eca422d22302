Design review
=============

The plan was reviewed twice against the requirements by reviewers who had no
part in it, and its later change of the floorplan once more. Each finding below came with a failing case; the plan was fixed
for each, and the last column names the test or run that shows the fix holds.
Test names are bench runs (``+test=NAME``), model tests (``model/test_model.py``)
or flow runs in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Ratio 16 and raw short 1,000: a table indexed by the gained short
       reads index 125 of a 32-point axis.
     - high
     - Raw values travel beside the gained ones; the table is indexed by raw
       long and raw short, the missing exposure is interpolated on raw values.
     - bench ``ratios``; model ``test_ratio_indexing``
   * - R2
     - A register group behind a gate that only a write opens never sees the
       synchronous reset; a single metadata beat freezes stage 1's valid.
     - high
     - Valid, sync, state and handshake flops on the free clock; gates on data
       only; every enable ORed with its domain's reset.
     - bench ``interface`` (isolated pixel and metadata beats, a core reset
       in a bubble) and the unknown-output check of every run; own four-state
       netlist check
   * - R3
     - Table reload during core reset: AW and W accepted, B held, deadlock.
     - high
     - Control sees the core reset; table accesses during it, or pending when
       it asserts, complete at once with SLVERR.
     - bench ``core_reset``
   * - R4
     - A table load in vertical blanking overlaps the three flushed rows.
     - high
     - Load window from frame done to the next frame start; writes outside it
       complete with SLVERR and no effect.
     - bench ``table_window``
   * - R5
     - Mirroring row -1 onto row 1 gives a tap of the centre's own exposure.
     - medium
     - Edge extension by whole pattern periods in rows and columns.
     - bench ``edges``; model ``test_edge_taps``
   * - R6
     - Even sets of 4, 8 or 12 directions hold 0 and 45 degrees, which have
       no other-exposure tap in row pair and zigzag.
     - high
     - A candidate table per pattern, every candidate with a same-colour tap
       pair of the other exposure.
     - model ``test_candidate_taps`` and ``test_edge_reconstruction`` at
       N = 4, 8, 12; bench ``directions``
   * - R7
     - A frame start in the middle of a multi-word update runs a frame with a
       half-new noise table.
     - medium
     - Update-request bit; shadows load at the first frame start after it.
     - bench ``update``
   * - R8
     - One shared line-buffer address puts every odd pair one word off.
     - high
     - Separate even and odd address buses, the odd one a beat later.
     - bench ``workload`` (full-width lines of distinct values)
   * - R9
     - The two-flop synchroniser releases reset two edges after the port
       rises, so a beat at the next edge is dropped.
     - medium
     - The interface states the first accepting edge of each domain (n + 3
       for both).
     - bench ``core_reset``, ``control_reset``
   * - R10
     - Without an end-of-line flush the last three pairs of a row leave one
       horizontal blanking late.
     - high
     - RX/2 internal beats after every line; minimum horizontal blanking.
     - bench ``blanking``; model ``test_latency``
   * - R11
     - Placement adds about 7,000 cells, so N = 8 lands near 57,000 placed.
     - medium
     - N set from the first synthesis and placement to come nearest 50,000.
     - ``runs/`` trial synthesis and placement table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A core reset alone clears the shadows while the request bit is 0, so
       the core stays disabled and the registers read enabled.
     - high
     - Core reset clears the shadows to their reset values and sets
       CORE_RESET; software resumes by setting the request bit.
     - bench ``core_reset`` (pixels flow again after the request)
   * - S2
     - A toggle that reports "shadows taken" turns into a false event when one
       domain is reset.
     - high
     - No toggle crosses: every core-to-control event is a pulse of exactly
       two core cycles or a level, with no stored copy to compare.
     - bench ``core_reset`` and ``control_reset`` (each reset alone after
       updates were taken)
   * - S3
     - The request bit set by control reset lets the core take a half-written
       configuration.
     - high
     - The request bit resets to 0; a separate reset-pending flag disables the
       core at the next frame start; writes to shadowed registers while a
       request is pending get SLVERR.
     - bench ``control_reset``, ``update``, ``interface``
   * - S4
     - Idle cycles inside a line move the window and break the fixed latency.
     - medium
     - A line is W/2 beats in consecutive cycles; a gap is LINE_SHORT and ends
       the frame.
     - bench ``errors``

Response banks upright
----------------------

The floorplan section changed when the response banks were stood upright in
facing pairs east of the centre. The review had the requirements and the
changed section only, and worked the bank pins against the tracks, the area
under and between the banks, the pin channels, the read and address paths,
the register file's reach, the metadata stage under the bank row and the
banks' supply.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The section still placed every macro's pins halfway between two M4
       tracks. An upright bank's pins (0.024 um, all on one track phase) are
       then 0.024 um off the track, and a wire on the track passes 0.048 um
       from the view's obstruction where 0.072 um is needed, so none of the
       600 bank pins has a straight entry.
     - high
     - The halfway rule is limited to the line buffers; each bank moves
       north onto the M4 tracks, so every pin's centre lies on one.
     - floorplan check "SRAM signal pins on their tracks" (CI, every
       placement); closing-1 (``runs/closing_run.rst``): 595 of 600 bank
       pins entered along M4, no M4.W.5 marker at a bank. Its routing check
       failed at four bank pins, each entered by a VIA45 from inside the
       bank's edge, not through the track phase; fixed in 9be3878, whose
       closing run is pending
   * - B2
     - Pairs back to back with no gap leave 0 um between two M4
       obstructions, which the router takes as wide metal needing 0.072 um.
     - low
     - Pairs stand three track pitches (0.144 um) apart, like the line
       buffers; the row is 136.43 um.
     - floorplan check "bank pairs back to back"; closing-1: no marker of
       the router's checker at the three joints, and no judged drc marker
       within 1 um of them in the deck's sample (only the lowest window row
       of each joint was sampled)
   * - B3
     - Not a fault but unstated: the number and width of the banks' M5
       straps decide their local drop (6 mV with one strap a net at a 5.4 um
       M8 pitch, 15 mV at 10.8 um, of a 21 mV budget).
     - low
     - Two 0.12 um straps a net on each bank, at least 1.3 um from the pin
       edge (the specification's power grid).
     - sign-off ir of closing-1: worst drop 1.49% on VDD at lane 0's bank 2
       and 1.37% on VSS at lane 1's bank 0, within 3% (estimates, from the
       SRAMs' typical views)
