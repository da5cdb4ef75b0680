========
Run list
========

Every run that reached a figure is listed in the following table, newest
last. Slack is setup at SS with ideal clocks unless the stage says otherwise.
Area is standard-cell area without the macros. A dash marks a figure that the
stage does not produce.

.. list-table::
   :header-rows: 1
   :widths: 12 9 13 9 9 8 8 6 14 12

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synthesis, 16 to 64 segments
     - slice
     - synthesis
     - +1 to +4 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 8,427 to 10,874
     - synthesis_segments.rst
   * - placement at ``430e3be``
     - slice
     - global placement, repair, global route
     - +26.4
     - 0
     - \-
     - 0
     - \-
     - 7,394
     - placement_first.rst
   * - placement at ``430e3be``
     - top
     - global placement, repair, global route
     - -27.5
     - -3,222.8
     - \-
     - 0
     - \-
     - 1,574
     - placement_first.rst
   * - placement at ``54d0584``
     - top
     - global placement, repair, global route
     - +42.1
     - 0
     - \-
     - 0
     - \-
     - 1,535
     - placement_first.rst
   * - routed slice at ``3821d59``
     - slice
     - GDS and whole sign-off (27 checks pass, mutants fail)
     - +24.7
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 7,554
     - slice_backend_first.rst
   * - first top back end
     - top
     - GDS, sign-off layout and timing checks
     - +19.6
     - 0
     - +0.8 (FF)
     - 0
     - 0
     - \-
     - top_backend_signoff.rst
   * - final top back end at ``ff72e43``
     - top
     - GDS, whole sign-off
     - +83.8
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 1,774
     - top_backend_signoff.rst
   * - own checks at ``ff72e43``
     - both, flat
     - routed netlists with parasitics
     - +6.8
     - \-
     - +9.2 (FF)
     - \-
     - \-
     - \-
     - excerpts/own_checks_1.txt

   * - top grid rework at ``f361686``
     - top
     - GDS, sign-off ir, drc, grid, routing, slack, electrical, clocks
     - +76.7
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - \-
     - top_ir_drop.rst
   * - revision B trials on the first-pass base
     - top, rev. B
     - ECO, sign-off slack, frozen, equiv
     - +41.4
     - 0
     - +13.3 (FF)
     - \-
     - 0
     - \-
     - top_eco.rst
   * - revision B on the reworked grid, before ``ee6c39e``
     - top, rev. B
     - ECO, sign-off slack, electrical, frozen
     - +7.8
     - 0
     - +12.3 (FF)
     - \-
     - 0
     - \-
     - top_eco.rst
   * - ``make signoff`` at ``b346d18``
     - slice
     - GDS, whole sign-off, SIGNOFF PASS
     - +24.7
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 7,554
     - release_signoff.rst
   * - ``make signoff`` at ``b346d18``
     - top
     - GDS, whole sign-off, SIGNOFF PASS
     - +76.7
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 1,610
     - release_signoff.rst
   * - ``make signoff`` at ``b346d18``
     - top, rev. B
     - ECO, GDS, whole sign-off, SIGNOFF PASS
     - +27.3
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 1,691
     - release_signoff.rst
   * - own checks in ``make signoff`` at ``b346d18``
     - both, flat, both revisions
     - routed netlists with parasitics
     - +6.8
     - \-
     - +9.2 (FF)
     - \-
     - \-
     - \-
     - excerpts/own_checks_release.txt
   * - ``make signoff`` at ``0a6980f``, repeat
     - slice, top, rev. B
     - GDS, whole sign-off of each, SIGNOFF PASS
     - +24.7, +76.7, +27.3
     - 0
     - +9.1, +12.3, +12.3 (FF)
     - 0
     - 0
     - 7,554, 1,610, 1,691
     - release_signoff.rst
   * - slice with spare cells, before the release (``e42579f``'s layout)
     - slice
     - GDS, whole sign-off, SIGNOFF PASS
     - +23.1
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 7,579
     - spare_cells.rst
   * - top with eight fixed spare clusters at ``53c168c``
     - top
     - GDS, sign-off slack, electrical, clocks, placement, routing, sdc
     - +31.4
     - 0
     - +12.3 (FF)
     - 0
     - \-
     - \-
     - spare_cells.rst
   * - revision A1 trials E1 to E3 on the routed slice of 1.1
     - slice, rev. A1
     - ECO stage, paths through the change
     - -45.8, +1.0, +49.2
     - \-
     - +149.4, \-, +136.6
     - \-
     - 0
     - \-
     - revision_a1_eco.rst
   * - ``make signoff`` at ``e42579f`` (R11)
     - slice
     - GDS, whole sign-off, SIGNOFF PASS
     - +23.1
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 7,579
     - release_1_1_signoff.rst
   * - ``make signoff`` at ``e42579f`` (R11)
     - slice, rev. A1
     - metal-only ECO, GDS, whole sign-off, SIGNOFF PASS
     - +23.1
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 7,579
     - release_1_1_signoff.rst
   * - ``make signoff`` at ``e42579f`` (R11)
     - top
     - GDS, whole sign-off, SIGNOFF PASS
     - +72.7
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 1,711
     - release_1_1_signoff.rst
   * - ``make signoff`` at ``e42579f`` (R11)
     - top, rev. B
     - ECO, GDS, whole sign-off, SIGNOFF PASS
     - +15.1
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 1,780
     - release_1_1_signoff.rst
   * - ``make signoff`` at ``e42579f`` (R11)
     - top, rev. A1
     - GDS, whole sign-off, SIGNOFF PASS
     - +72.7
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 1,711
     - release_1_1_signoff.rst
   * - own checks in ``make signoff`` at ``e42579f`` (R11)
     - both, flat, three revisions
     - routed netlists with parasitics
     - +14.1
     - \-
     - +8.8 (FF)
     - \-
     - \-
     - \-
     - excerpts/own_checks_1_1.txt
   * - P1, power check alone on the first gated slice (``4a61d5f``)
     - slice
     - routed, power only, 23.17 mW
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - power_gating.rst
   * - D1, whole sign-off run on the same slice
     - slice
     - whole sign-off; record differs from 1.1 alone
     - +20.8
     - 0
     - +10.5 (FF)
     - 0
     - 0
     - 7,097
     - power_gating.rst
   * - D1, own checks on the same slice and its top
     - both, flat
     - routed netlists with parasitics
     - +3.2
     - \-
     - +10.8 (FF)
     - \-
     - \-
     - \-
     - power_gating.rst
   * - D1, whole sign-off run of the top on the D1 slice
     - top
     - whole sign-off; levels and record fail, as the slice's run did
     - +48.2
     - 0
     - +13.4 (FF)
     - 0
     - 0
     - 1,606
     - power_gating.rst
   * - top hold margin 8 ps and 15 / 8 ps (flow only)
     - top
     - routed
     - +108.9 / +61.4
     - 0
     - +11.4 / +15.3
     - 0
     - 0
     - \-
     - power_gating.rst
   * - ``make signoff`` at ``81f0ecf``, stopped
     - slice, top
     - slice SIGNOFF PASS; flat setup -4.5 ps
     - +40.5 / -4.5 flat
     - \-
     - +10.0 (FF)
     - 0
     - 0
     - 7,095
     - power_gating.rst
   * - ``make signoff`` at ``6394827`` (R12)
     - slice
     - GDS, whole sign-off, SIGNOFF PASS
     - +40.5
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 7,095
     - release_1_2_signoff.rst
   * - ``make signoff`` at ``6394827`` (R12)
     - top
     - GDS, whole sign-off, SIGNOFF PASS
     - +56.1
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 1,607
     - release_1_2_signoff.rst
   * - ``make signoff`` at ``6394827`` (R12)
     - top, rev. B
     - ECO, GDS, whole sign-off, SIGNOFF PASS
     - +38.1
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 1,661
     - release_1_2_signoff.rst
   * - ``make signoff`` at ``6394827`` (R12)
     - slice and top, rev. A1
     - ECO, GDS, whole sign-off, SIGNOFF PASS
     - +40.5 / +56.1
     - 0
     - +10.0 / +6.9 (FF)
     - 0
     - 0
     - 7,095 / 1,607
     - release_1_2_signoff.rst
   * - own checks in ``make signoff`` at ``6394827`` (R12)
     - both, flat, three revisions
     - routed netlists with parasitics
     - +23.3
     - \-
     - +10.2 (FF)
     - \-
     - \-
     - \-
     - excerpts/own_checks_1_2.txt
   * - R12's databases (``6394827``) timed at 841.7 ps
     - slice, top, flat
     - sign-off slack, clocks, electrical, sdc, constrained; flat path
       endpoints
     - -59.0 / -43.4 / -76.2 flat
     - -13,454 / -279 / -146,814
     - \-
     - \-
     - \-
     - \-
     - fast_grade_paths.rst
   * - first slice laid out at the fast grade (S0, release 1.2's scripts)
     - slice
     - routed; sign-off slack and clocks (fast), slack and power
       (standard), 22.66 mW standard
     - +37.1 fast / +36.6 standard (flow's SS report +24.2)
     - 0
     - +8.5 (FF)
     - \-
     - \-
     - \-
     - slice_ir_drop.rst, fast_grade_paths.rst
   * - slice IR trials S1 to S5
     - slice
     - routed; sign-off slack, and power and IR except S2 and S3
     - +26.1 to +46.5 fast
     - 0
     - +6.6 to +9.6 (FF)
     - \-
     - \-
     - \-
     - slice_ir_drop.rst
   * - S6, slice of release 1.3's scripts
     - slice
     - routed; sign-off slack, power and IR at both grades, IR 0.65 / 0.61%
       fast; placement, macros, grid, routing, DRC (40 of 196 windows) and
       LVS at the fast grade
     - +40.2 fast / +39.7 standard
     - 0
     - +8.6 (FF)
     - \-
     - pass
     - \-
     - slice_ir_drop.rst
   * - T13-base, top on the fast slice with ``cfa6b1e``'s clock stage
     - top
     - routed; sign-off slack and clocks at both grades
     - -23.2 fast / +76.3 standard
     - \-
     - +11.8 (FF)
     - \-
     - \-
     - \-
     - top_clock_planned.rst
   * - T13-a, top with the planned arrival
     - top
     - routed, hand-off views; sign-off slack and clocks at both grades
     - +22.4 fast / +121.9 standard
     - 0
     - +13.5 (FF)
     - \-
     - \-
     - \-
     - top_clock_planned.rst
   * - T13-b, T13-a placed at a density of 0.50
     - top
     - routed; sign-off slack and clocks (fast)
     - +17.8 fast
     - 0
     - +12.6 (FF)
     - \-
     - \-
     - \-
     - top_clock_planned.rst
   * - own checks on T13-base and T13-a
     - both, flat
     - routed netlists with parasitics
     - +14.3 / +19.4 fast, +113.8 / +118.9 standard
     - \-
     - +10.0 (FF)
     - \-
     - \-
     - \-
     - top_clock_planned.rst
   * - R13, ``make signoff`` on a clean clone of ``399c02f``, slices
     - slice
     - sign-off, four whole runs (both grades, base and A1)
     - +39.7 standard / +40.2 fast
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 7,257.5
     - release_1_3_signoff.rst
   * - R13, tops
     - top
     - sign-off, five whole runs (both grades, base, B and A1)
     - +91.8 standard / -7.7 fast
     - -23.6 fast
     - +14.3 (FF)
     - 0
     - 0
     - \-
     - release_1_3_signoff.rst
   * - F1, slice inputs held from 25 ps after the mean
     - both
     - routed; sign-off slack at the fast grade
     - -12.7 top / +38.8 slice, fast
     - -12.7 top
     - +9.3 (FF, slice)
     - \-
     - \-
     - \-
     - top_fast_boundary.rst
   * - F2, F1 and ``BUFx6f`` output port buffers
     - both
     - routed; sign-off slack at the fast grade, flat timing
     - +0.8 top / +32.2 slice / +20.0 flat, fast
     - 0
     - +14.1 top, +4.8 slice, +4.7 flat (FF)
     - \-
     - \-
     - \-
     - top_fast_boundary.rst
   * - F3, clean build of ``74fcbf2`` (F2's scripts)
     - both
     - routed; sign-off slack at the fast grade
     - +14.6 top / +32.2 slice, fast
     - 0
     - +14.5 top, +4.75 slice (FF)
     - \-
     - \-
     - \-
     - top_fast_boundary.rst
   * - F4, F3 and weak repeaters on timed long hops upsized
     - top
     - routed; sign-off slack at the fast grade
     - +23.2 fast
     - 0
     - +14.6 (FF)
     - \-
     - \-
     - \-
     - top_fast_boundary.rst
   * - F5, F4 and the top's repair at its area rate
     - top
     - routed; sign-off slack at the fast grade
     - +34.5 fast
     - 0
     - +12.6 (FF)
     - \-
     - \-
     - \-
     - top_fast_boundary.rst
   * - F6, F5 and SLVT to LVT with 100 ps in hand
     - top
     - routed; sign-off slack and electrical at both grades, revision B
     - +20.3 fast / +119.8 standard / B +27.9
     - 0
     - +12.6 (FF)
     - \-
     - \-
     - \-
     - top_fast_boundary.rst
   * - F7, F5 and SLVT to LVT with 140 ps in hand (committed)
     - top
     - routed; sign-off slack at both grades, A1 fast, revision B
     - +35.0 fast / +134.5 standard / A1 +35.0 fast / B +8.7
     - 0
     - +14.5, B +9.9 (FF)
     - \-
     - \-
     - \-
     - top_fast_boundary.rst
   * - F8, F5 and SLVT to LVT with 210 ps in hand
     - top
     - routed; sign-off slack at the fast grade
     - +34.1 fast
     - 0
     - +14.5 (FF)
     - \-
     - \-
     - \-
     - top_fast_boundary.rst
   * - F9, spare clusters cover the top's signal pins (committed)
     - top
     - routed; sign-off slack at both grades, A1 fast, revision B; spare
       reach on the routed DEF
     - +25.8 fast / +125.3 standard / A1 +25.8 fast / B +23.3
     - 0
     - +13.7 (FF)
     - \-
     - \-
     - \-
     - top_fast_boundary.rst
   * - F10, F9 and SLVT to LVT until the share is under 26%
     - top
     - routed; sign-off slack at the fast grade
     - +6.1 fast
     - 0
     - +13.8 (FF)
     - \-
     - \-
     - \-
     - top_fast_boundary.rst
   * - R14, slices
     - slice
     - sign-off, four whole runs (both grades, base and A1)
     - +31.7 standard / +32.2 fast
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 7,227.9
     - release_1_3_r14.rst
   * - R14, tops
     - top
     - sign-off, five whole runs (both grades, base, B and A1)
     - +134.5 standard / +35.0 fast / B +8.7
     - 0
     - +14.5, B +9.9 (FF)
     - 0
     - 0
     - 1,837.2
     - release_1_3_r14.rst
   * - F9-B, revision B on F9 as the ECO stood before E4
     - top
     - routed ECO; sign-off clocks (port-register skew 14.0 ps at SS)
     - +23.3 B
     - 0
     - +13.7 (FF)
     - \-
     - 0
     - \-
     - eco_clock_tracks.rst
   * - E1 to E3, revision B on F9 with one or two M7 tracks held beside the
       clock tree
     - top
     - routed ECO; the flow's extraction only (E1 moved the trunk)
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - eco_clock_tracks.rst
   * - E4, revision B on F9 with four M7 tracks held beside the clock tree
       (committed)
     - top
     - routed ECO; sign-off clocks (port-register skew 16.6 ps at SS),
       slack and electrical
     - +32.1 B
     - 0
     - +13.7 (FF)
     - \-
     - 0
     - \-
     - eco_clock_tracks.rst
   * - R15, slices
     - slice
     - sign-off, four whole runs (both grades, base and A1)
     - +31.7 standard / +32.2 fast
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 7,227.9
     - release_1_3_r15.rst
   * - R15, tops
     - top
     - sign-off, five whole runs (both grades, base, B and A1)
     - +125.3 standard / +25.8 fast / B +32.1
     - 0
     - +13.7 (FF)
     - 0
     - 0
     - 1,647.8
     - release_1_3_r15.rst
