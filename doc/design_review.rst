============================
Sorocaba-HGA design review
============================

1. Review
=========

The architecture of Sorocaba-HGA, the eight-slice HDR gamut and luminance
analyzer, was reviewed before design work began, by reviewers who had no part
in the plan and worked from the requirements and the plan alone. They worked
concrete cases through the plan, recomputed its budgets and reported only
faults that they could show with a failing case. The plan, now *Sorocaba-HGA
specification*, was then corrected. A second review of the corrected plan found
two more cases in the HLG path. Any later change to the architecture is
reviewed in the same way and added here.

Sections cited in the tables are those of *Sorocaba-HGA specification* unless
another document is named. Testbench runs are named by their plusarg
(``+test=NAME``). Every testbench run carries an assertion on the 21-cycle
latency.

2. Findings
===========

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - R1
     - The BT.2020 flag can never be set. Y' = 2008, Cb = 2048, Cr = 256
       gives R' = -0.237, which the matrix clamps to 0. The clamped code
       linearizes to (0, 1364, 92) cd/m2, which passes every containment
       test.
     - high
     - The flag is taken from the unclamped matrix result and carried to the
       false-color map, and the P3 and BT.709 flags include it
       (section 3.3).
     - ``+test=bars`` ends with Y'CbCr codes outside the RGB cube, and
       ``+test=saturation`` and ``+test=random`` check the flag on every
       pixel against the testbench's scoreboard.
   * - R2
     - A causal upsampler gives the first cyan pixel after a yellow bar at an
       even edge the yellow bar's Cr. It converts to (238, 111, 983) cd/m2
       and is judged inside P3 and BT.709, where true cyan is outside both.
     - high
     - A fixed two-cycle look-ahead takes the pair's own Cr when the odd pixel
       comes within one idle cycle, and the held Cr otherwise. The latency
       becomes 21 of the 22 cycles allowed (section 3.2).
     - ``+test=bars`` with zero, one and two idle cycles inside pairs,
       and the latency assertion in every run.
   * - R3
     - A table entry takes two or three 32-bit writes, about 58 core cycles
       apart, so about 115 pixels a slice use an entry that lies on neither
       curve.
     - medium
     - A staging register in each slice holds words 0 and 1, and the write of
       word 2 commits the whole entry in one cycle (section
       3.4).
     - ``+test=config`` writes table entries during active video and checks
       every pixel against the old or the new curve.
   * - R4
     - The HLG OOTF is not a per-component function. Gray (0.5, 0.5, 0.5) and
       red (0.5, 0, 0) in scene light share an R' code but differ by
       102 cd/m2 in display light, so MaxCLL, MaxFALL, zones and the
       histogram are wrong for one of them.
     - medium
     - The display gain is formed from the scene luminance by a small
       segmented table and applied to Y and max(R,G,B). The second review
       moved it to the statistics path (S1).
     - ``+test=hlg`` with gray and saturated frames against the
       scoreboard, and ``+test=vectors`` with the reference model's
       ``hlg_gray_red`` case.
   * - R5
     - A core reset while slice 5 is at beat 100 of its record leaves the
       unread words of frame N in the macros, and frame N+1 then reports
       4,147,200 in one bin of a 2,073,600-pixel frame. Power-up and scan
       shift leave random contents.
     - high
     - The 128-cycle clear runs when the core reset ends. Accumulation starts
       at the first start of frame after it, and the first record is flagged
       ``first_after_reset`` (section 4.5).
     - ``+test=resets`` with a core reset during readout and during active
       video, and ``+test=minreset`` from a random start state.
   * - R6
     - A rewrite of 32 table entries takes about 2,400 pixel cycles, so
       pixels are linearized with two curves. A matrix update split by a start
       of frame runs a whole frame on a half-new matrix.
     - medium
     - Settings other than the tables are shadowed and applied at the first
       start of frame after the apply bit. A frame in which a table entry
       changed carries ``config_changed`` (section 5).
     - ``+test=config`` with writes before and after the apply bit across a
       start of frame, and table writes in mid-frame.
   * - R7
     - The core applies write W and raises its acknowledge. The register
       port reset then clears the front end before ``cfg_ack`` rises. The
       master still holds ``cfg_req``, and the idle front end starts W again.
     - medium
     - A front end leaving reset answers a request that it had accepted and
       that is still high with ``cfg_err`` and no access, then waits for
       ``cfg_req`` to fall (*Sorocaba-HGA interface*, section 7.3).
     - ``+test=resets`` asserts ``reg_rst_n`` in every ``reg_clk`` cycle of a
       transfer and checks that no access is applied twice.
   * - R8
     - The insertion budget left out the port driver and the late derate.
       38 ps of driver, 250 in the top, 300 in a slice and 5% late derate on
       550 ps come to 615 ps, over the 595 ps limit.
     - high
     - The split is now 38 ps driver, 210 top, 290 slice, 25 derate and 32
       margin, with a ``BUFx8`` driving the clock ports (section 8).
     - ``make own-checks`` (clock insertion) on the routed slice and top:
       424.6 ps from the block pin to the latest flop or SRAM and 48.0 ps of
       skew at SS.
   * - R9
     - With the cell ceiling at twice the estimate and the size check allowing
       1.5 times that, a 75,000-cell slice passes.
     - medium
     - No change to the locked ceiling, which stays at twice each level's
       estimate because synthesis settings alone move the count by half.
       Nearness to 228,000 cells is held by the project's own count instead,
       and ``NUM_SEGMENTS`` is set from the first synthesis count and checked
       on the placed count (section 10).
     - Cell counts of both levels at synthesis and at placement, and the run
       record of the ``NUM_SEGMENTS`` setting.
   * - R10
     - Sign-off counts each SRAM at about 7.35 mW, not 1.5 mW. The SRAM view
       gives 1.345 pJ on each edge of ``rclk`` and ``wclk`` (5.7 mW at full
       activity) and its leakage, and the 1.5 mW is added on top.
     - medium
     - The flow reads a run-time copy of the SRAM view without its power
       data, so each SRAM counts exactly 1.5 mW. Figures that rest on it are
       marked as estimates (section 12).
     - The slice's whole sign-off run: each SRAM reads 0 W from its run-time
       view in ``power/instances.tsv`` and the eight add 12.0 mW
       (``macro_power_mw``) of the slice's 28.4 mW. The slice's IR drop is
       1.09%.

3. Second review
================

The cases of the second review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - S1
     - The HLG gain does not fit the latency. Applied before the zone compare,
       the table look-up and the two multiplies add stages to a pixel path
       that already takes 21 of the 22 cycles allowed.
     - high
     - Zones are compared on pre-gain luminance, which is scene light times
       the nominal peak. Display luminance rises monotonically with scene
       luminance, so software converts the seven thresholds to scene light.
       The gain is applied only on the statistics path, which has no latency
       limit (sections 3.5 and 4.1).
     - ``+test=hlg`` checks zones with thresholds in scene light and the
       statistics against the scoreboard, and the latency assertion holds
       21 cycles in every run.
   * - S2
     - The HLG containment range test depends on the gain. An upper range
       test in linear light gives a different answer before and after the
       display gain, and the gain is not on the pixel path.
     - medium
     - Containment tests negative components only, in PQ and HLG mode. The
       gain scales R, G and B alike and cannot change a sign, so the result
       is the same with or without it (section 3.5).
     - ``+test=hlg`` sends scene light (0.8, 0.4, 0.4), which must not be
       flagged outside BT.709 or P3, and ``+test=vectors`` replays it from
       the reference model's ``hlg_gray_red`` case.

4. Review of release 1.1
========================

The spare cells and revision A1 (sections 3.6, 7.4 and 14) were reviewed in
the same way while they were laid out, from the requirements, the change and
those sections alone. The cases are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - A1-1
     - Synthesis may fold the overlay enable and the flag into each color
       bit's select. Gating the three ``OVERLAY`` register outputs then loads
       each x1 spare with about 24 pins.
     - medium
     - The ECO gates neither the enables nor the flag nets. It finds the
       select's own input pins on each flag's buffer tree, in the fan-in of
       the 24 color bits, and moves only those pins (five in the routed
       slice) to the gated flags. The word's flag bits and the statistics
       keep the original nets.
     - The A1 ECO stage's record (``runs/revision_a1_eco.rst``), the
       equivalence of the routed A1 slice with the A1 RTL, and the A1
       sign-off run.
   * - A1-2
     - Spares and their tie nets are dont_touch, and the database refuses to
       disconnect a pin of a dont_touch instance, so the first rewiring stops
       the ECO.
     - medium
     - Seen in the first ECO trial (ODB-0370). The stage lifts dont_touch on
       the one spare and tie net that it rewires, and sets it again after.
     - The A1 ECO stage, which stops on any error.
   * - A1-3
     - The spare flop is on no scan chain and has no reset. A fix that uses
       it cannot be shifted, starts unknown, and may take a clock behind a
       bank gate.
     - medium
     - Revision A1 uses no flop. Section 7.4 states what a fix that uses the
       flop must do. The unused flops have their clock pin tied low and are
       no clock sink, and the scan checks count scan flops alone.
     - Sign-off's clocks and crossings checks (no register with a switching
       clock and no clock), and the floorplan check's chains, on the 1.1
       layouts.
   * - A1-4
     - The reach is stated to a grid point, but a cluster may move 12 µm
       from its point. At the top, the horizontal channel has one cluster
       for about 570 µm, and a cell where it meets the first vertical
       channel is about 146 µm from it.
     - low
     - Measured on the laid-out top, the eight fixed points left the south
       strip's 2,743 cells without a cluster and a cell 206 µm from one. The
       top now has sixteen clusters of nine cells, chosen farthest-point over
       its own cells, and every top cell is within 93 µm of one. Section
       7.4 gives the reach of both levels as laid out.
     - ``make spare-reach`` on each level's placed DEF
       (``runs/spare_cells.rst``).
   * - A1-5
     - With thresholds out of order (``ZONE1`` = 1000, ``ZONE2`` = 500,
       ``Y`` = 600) the zone is 1 and the overlay shows, although ``Y`` is
       below ``ZONE1``.
     - low
     - Kept: the compare with ``ZONE1`` alone exists only before the zone
       register, and no register may be added. Section 3.6 states the rule
       on the zone, and the interface asks for ascending thresholds.
     - The model's test with thresholds out of order, and the A1 run at
       ``Y`` = ``ZONE1`` - 1 and ``Y`` = ``ZONE1``.
   * - A1-6
     - Nothing stated keeps the ECO metal-only: antenna repair, timing repair
       or new fill would add or move cells.
     - low
     - The stage runs no repair, keeps the fill, and compares every
       instance's master, place and orientation with the start before it
       routes. Sign-off's frozen check compares the base layers with the
       routed slice of release 1.1.
     - The frozen check of the A1 sign-off run, and the stage's own
       comparison, seen to stop once on a layout with one cell moved.
   * - A1-7
     - One tie cell holding all 30 inputs of a cluster would break a fanout
       limit that dont_touch keeps from repair.
     - low
     - None needed: each cluster has two tie-low cells, which take the
       inputs in turn, 15 each.
     - Sign-off's electrical check (no fanout limit in the kit or the SDC,
       and no slew or capacitance miss).

The points that were checked and held were the token pixel of an apply that
changes ``ZONE1`` and ``OVERLAY`` together, ``ZONE1`` = 0 and its largest
value, the flags and statistics, the flop's clock pin, the 19 µm grid
distance, the utilization of the spares (0.2 points) and the room for a
cluster in a window that is 40% full. Finding A1-7 assumed one tie cell a
cluster. The slice has two, and a top cluster of nine has one for its 15
inputs.

5. Review of release 1.2
========================

The power recovery of release 1.2 (sections 12.2 to 12.4) was reviewed in the
same way, from the requirements, the measurement conditions and the design as
released in 1.1. The cases are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - P1
     - With the power corner, mode and window left to each configuration, a
       configuration that names the SS corner cuts a flop's clock-pin energy
       from 0.51 to 0.40 fJ, about 3 mW a slice with no design change, and a
       window over the readout alone does more.
     - high
     - The specification's limits fix the workload run, mode ``func`` and
       the TT corner, and no configuration sets a window, so power is taken
       over the whole run.
     - Sign-off's lock check on every run, and ``workload_ns`` given beside
       each power figure in ``runs/power_1_1.rst`` and the release record.
   * - P2
     - With the SRAMs fixed at 12 mW, the slice's logic must fall by 26%.
       Threshold swaps save almost nothing and the registers that hold all
       run are about 1,900 flops, so the rest must come from idle cycles,
       which fill three quarters of the workload against about half of a
       12G-SDI stream.
     - medium
     - Idle gating counts, because the product saves it too, and an estimate
       at the 12G-SDI valid share (55.9%) stands beside each measured
       figure. The goal is unchanged. Section 12.3 shows that the gates
       taken act on registers that hold, not only on idle cycles.
     - The activity table by unit and the estimate at 55.9% in
       ``runs/power_1_1.rst`` and the release record (``make
       power-breakdown activity-by-unit``).
   * - P3
     - SIGNOFF OPEN exits 0, and ``make signoff`` counted a step as passed
       by its exit status, so with the pending list open to any row a
       release run could end with no failure and timing open.
     - high
     - A whole sign-off run passes only on its SIGNOFF PASS line. OPEN is
       counted apart with its open rows and fails the summary.
     - The step seen to fail once on a run left OPEN by a pending row
       (``runs/power_gating.rst``).
   * - P4
     - Revision A1's stage names the false-color S18 registers as plain D
       flops and walks only buffers and inverters back from the select, so
       an enabled register or a mux enable would stop it.
     - high
     - The gating is inferred by synthesis on enabled registers, and the
       S18 registers and the gamut flags have no enable, so they stay plain
       flops. A1 was run on the first gated slice before the relayout, and
       its queries found the same flags.
     - The A1 stage, its frozen check and its equivalence on the gated base
       slice, in the release run.
   * - P5
     - An RTL enable stuck at 1 changes the false-color or readout data
       only while valid is low, which the locked testbench does not compare,
       so its mutants would survive.
     - medium
     - No RTL enable is added: every gate of release 1.2 is inferred by
       synthesis from enables that the RTL already has, so the RTL, its
       mutant draw and the proofs of the survivors are those of release 1.1.
     - The mutant runs of both levels in the release run, with the same
       survivors as release 1.1.

6. Review of release 1.3
========================

The fast grade of release 1.3 (sections 7.4, 8 and 15) was reviewed in the
same way, from its two new limits files and the design as released in 1.2,
looking for faults between the grades, the revisions and the budgets. The
cases are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - F1
     - Sign-off's levels check takes the newest whole slice run on the same
       GDS, and both grades share one GDS. A fast slice run of about
       24.5 mW would give the standard block about 199 mW against its
       194.0 mW goal, and an OPEN fast slice run would leave the standard
       tops OPEN, depending on the order of the runs.
     - high
     - Every top configuration names its own slice run's report in its
       slice macro (``report``): ``hga_top`` and ``hga_top_eco`` the
       standard slice's, ``hga_top_a1`` A1's, ``hga_top_fast`` the fast
       slice's and ``hga_top_a1_fast`` A1's fast run.
     - Each top's levels check in release run R13, read back for the slice
       run that it used: ``hga_top`` read ``hga_slice``'s report and
       ``hga_top_fast`` read ``hga_slice_fast``'s (*Release 1.3: make
       signoff, run R13*, section 6).
   * - F2
     - The locked scoreboard computes the linearizer as section 3.4 states,
       truncating at each shift by 12. An expanded polynomial or a truncated
       multiplier changes the low bits of the linear light, flips gamut flags
       and zones near their boundaries and moves MaxCLL.
     - high
     - The RTL is unchanged in release 1.3. Every failing class of release
       1.2's layout at 841.7 ps closed by synthesis and repair at the fast
       grade (section 15.4), so no arithmetic was restructured and the
       model stands as it was.
     - The locked testbench at both periods in the release run, and
       ``git diff`` of ``rtl/`` against release 1.2 empty.
   * - F3
     - Revision A1's gates cost 68.5 ps in release 1.1, and its paths
       through the change had +195.4 ps in R12, about +94.9 ps at 841.7 ps,
       with no cell that may move or be resized, yet A1 would be timed at
       the standard grade only.
     - medium
     - ``hga_slice_a1_fast`` and ``hga_top_a1_fast`` sign A1 off at the
       fast grade's limits.
     - Their whole runs in the release run.
   * - F4
     - The trunk to the slice pins is placed and kept, but the tree builder
       built the top's own register tree against the branches anew for each
       placement, so the mean arrival that the SoC balances to moved from
       456.5 to 387.8 ps at SS between two placements of release 1.2.
     - medium
     - Each strip of the top is clocked from a tap at a point of the
       floorplan, its tree is built below the tap, and delay buffers bring
       each strip's mean to the slices' registers' mean at SS (section
       8.2). The specification holds the top's mean within 15 ps of the
       slices' registers at SS, TT and FF.
     - ``make arrival-top`` (and its bad input) and ``make
       clock-insertion`` on two layouts placed at densities of 0.55 and
       0.50, with sign-off's ``clocks`` check on each: within 12 ps of the
       slices' registers at every corner, and 12.6 ps apart at SS (section
       8.3). Release 1.2's clock stage fails ``make arrival-top`` on the
       same netlist (-19.3 ps at SS).
   * - F5
     - A quarter of 841.7 ps gives a reach of 57 µm against 65 µm, and R12's
       top has logic 59.2 µm from a cluster.
     - medium
     - The reach is derived again from the fast grade's period (57 µm), and
       the top's clusters are chosen to cover every logic cell within 52 µm,
       which took 31 clusters of five on a development layout and 33
       (1.2% of the top's cells) in release run R13.
     - ``make spare-reach`` at 57 µm and ``make spare-reach-bad``. R13 and
       R14 read it on the placed DEF (farthest top logic cell 51.1 and
       51.7 µm); read on R14's routed top it fails, with 53 port buffers of
       the west strip up to 60.2 µm from a cluster (F7).
   * - F6
     - The top's hand-off SDC files set the port budgets against one
       register, which R12 clocked 16.4 ps after the mean at SS, and named
       the SS library in their driver lines, so they could not be read at TT
       or FF.
     - low
     - The files of both grades and modes are written in a session of one
       corner, and each clock's delays are corrected by its reference
       register's offset from the mean.
     - ``make check-handoff-sdc-top`` at SS, TT and FF (within 0.2 ps of the
       mean) and ``make check-handoff-sdc-top-bad``.
   * - F7
     - The project's SLVT share, utilization and spare reach were read on
       the placed DEF, which holds neither the tree, the port buffers nor
       the later repairs' cells; the routed top of the scripts before R14's
       last top measures held 33.3% SLVT cells where its placed DEF held
       25.4%, and R14's routed top holds port buffers beyond the spare
       reach.
     - high
     - The measurements and the spare reach read the routed DEF of each
       level and revision; the top's routing stage makes SLVT cells with
       140 ps in hand LVT; the top's spare clusters cover its signal pins.
     - ``make measure-slice measure-top`` on the routed DEFs in R14 (top
       18.5% SLVT), and ``make spare-reach`` on them from commit
       ``5e15bcc``: on R14's routed top it fails (53 cells beyond 57 µm),
       and on the development layout F9 it passes (51.2 µm, 30.4% SLVT),
       as it does in release run R15 on the same layout.
   * - F8
     - Revision B's readout stream runs down the M7 band that also carries
       the frozen clock trunk and heads, which have no non-default rule. In
       R14 the ECO's router put stream wires on the next tracks beside them
       for 145 µm; the coupling made the top's registers 15 to 55 ps later
       than on the base and revision B failed sign-off's port-register skew
       (54.5 ps of 47.1 ps), with the tree's cells and wires unchanged.
     - high
     - While the ECO routes, the four M7 tracks either side of those clock
       wires are held by obstructions wherever the base leaves them free,
       and taken out before the database is written (section 13).
     - Sign-off's ``clocks`` check of ``hga_top_eco``: on the development
       layout F9 with the measure, port-register skew 16.6 ps at SS and the
       trunk's capacitance back to the base's (*Release 1.3: revision B's
       wires beside the frozen clock tree*), and release run R15 on the
       same layout, SIGNOFF PASS (16.6 ps).
