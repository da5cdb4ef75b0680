==============================
Sorocaba-HGA timing summary
==============================

1. Design
=========

Sorocaba-HGA is an eight-slice HDR gamut and luminance analyzer on ASAP7. From
release 1.3 one layout is signed off at two grades of the core clock, both at
SS (0.63 V, 100 C): the standard grade at 1.0625 GHz (941.2 ps) and the fast
grade at 1.188 GHz (841.7 ps). Both grades apply to every die, so no part is
sorted by speed. Synthesis and every repair of the layout take the fast
grade's constraints, and the RTL is that of release 1.2. The base revision and
revision A1, a metal-only fix of the slice which shows the overlay colors only
from zone 1 up, are signed off at both grades. Revision B, the late change
that moves the readout stream to the south edge on the routed base database,
belongs to the standard grade and is signed off at it alone. The grades differ
only in the core clock's period, the bound on the crossings and asynchronous
resets (940 ps and 840 ps), the port-register skew limit and the power goals.
The port budgets stay the same in picoseconds. This summary holds each target
of the statement of work, and the power goals of both grades, against the
figure measured for each revision at each grade.

Every figure comes from run R13, ``make signoff`` on a clean checkout of
commit ``399c02f``, or from a script run afterwards on its databases.
Release 1.3's second release run, R14 on commit ``6cef2bd``, signed off
eight of the nine configurations on a new layout, revision B failing its
port-register skew; its figures, compared with R13's
target by target, are in *Release 1.3: make signoff, run R14*, and this
summary is brought to them when release 1.3 is declared. The
parts of R13 and those scripts are named in the following table.

================== ============================================================ ==========================================
Run                Command                                                      Input
================== ============================================================ ==========================================
R13-slice          ``signoff run signoff/hga_slice.toml --record``              routed slice, standard grade
R13-slice-fast     ``signoff run signoff/hga_slice_fast.toml --record``         routed slice, fast grade
R13-slice-a1       ``signoff run signoff/hga_slice_a1.toml --record``           routed A1 slice, frozen against the
                                                                                routed slice, standard grade
R13-slice-a1-fast  ``signoff run signoff/hga_slice_a1_fast.toml --record``      the same at the fast grade
R13-top            ``signoff run signoff/hga_top.toml --record``                routed base top, standard grade
R13-top-fast       ``signoff run signoff/hga_top_fast.toml --record``           routed base top, fast grade
R13-eco            ``signoff run signoff/hga_top_eco.toml --record``            routed revision B, standard grade
R13-top-a1         ``signoff run signoff/hga_top_a1.toml --record``             the base top's routed layout with A1's
                                                                                slice, standard grade
R13-top-a1-fast    ``signoff run signoff/hga_top_a1_fast.toml --record``        the same at the fast grade
R13-eco-layout     ``make final-top-eco handoff-top-eco equiv-top-eco           routed base top
                   check-eco-sdc``
R13-a1-layout      ``make final-slice-a1 views-slice-a1 synth-slice-a1          routed slice and base top
                   check-a1-abstract handoff-slice-a1 check-handoff-sdc
                   check-handoff-sdc-bad final-top-a1 handoff-top-a1``,
                   ``make equiv-slice-a1``
R13-a1-bench       ``make a1-bench a1-bench-netlist``, and with                 A1's RTL and routed A1 slice, at each
                   ``A1_GRADE=fast`` and ``a1-bench-bad``                       grade's period
R13-own            ``make own-layout-checks GRADES=standard``                   routed netlists and parasitics of the
                                                                                slice and the base top, placed DEFs
R13-own-fast       ``make flat-timing GRADES=fast``                             the same, fast grade
R13-own-eco        ``make own-layout-checks GRADES=standard``                   the same with revision B's netlist,
                                                                                parasitics, constraints and chains
R13-own-a1         ``make own-layout-checks GRADES=standard``, and ``make       the same with A1's slice netlist and
                   flat-timing GRADES=fast``                                    parasitics and A1's top netlist
R13-top-clock      ``make arrival-top check-handoff-sdc-top``, with their bad   routed base top
                   inputs
R13-bad            ``make own-checks-bad spare-reach-bad``,                     the bad inputs of every own check
                   ``make own-checks-a1-bad``
R13-ir             ``make ir-sum``, once for each revision and grade            reports of the slice and top runs of
                                                                                that revision and grade
R13-power          ``make power-breakdown activity-by-unit``, once for each     sign-off folders of R13-slice and
                   grade                                                        R13-top, R13-slice-fast and
                                                                                R13-top-fast
R13-measure        ``scripts/measure_slice.py``, ``scripts/measure_top.py``,    routed DEFs of R13, after R13
                   ``scripts/cells_by_kind.py``, ``scripts/pin_map.py``
================== ============================================================ ==========================================

Slack is sign-off's, on extracted parasitics with propagated clocks and 5%
early and late derates. Setup is judged at SS and hold at FF. The base
revision and revision B share one slice, so its figures are given once for
both. The fast grade has no revision B, and its columns are headed "Fast".

At the standard grade R13-slice, R13-slice-a1 and R13-top end with ``SIGNOFF
PASS``. R13-top-a1 ends with ``SIGNOFF FAIL`` because its ``drc`` and
``mutants`` checks ended ERROR when the machine's disk filled, and R13-eco,
which followed it, stopped without a verdict for the same reason. The standard
grade's IR sums and power tables then left empty results. At the fast grade
R13-slice-fast and R13-slice-a1-fast end with ``SIGNOFF PASS``. R13-top-fast
ends with ``SIGNOFF FAIL`` on its ``slack`` check alone, with setup at SS at
-7.7 ps from the broadcast's ``bus_wdata[16]`` register into slice 7, and 6 of
3,580 endpoints missing by 23.6 ps in all, every one of them across the pins
of slices 4 and 7 (section 2). The project's flat timing of both levels passes
at the fast grade (+20.0 ps), but sign-off's verdict binds. R13-top-a1-fast
stopped without a verdict when the disk was full.

R13 therefore signs off neither grade. Only the base revision at the standard
grade passed both of its whole runs, and its IR sum and power tables still
left empty results. The run ended ``signoff: 23 passed, 0 open, 9 failed``
after 207 minutes. Figures that R13 did not produce read "no figure (run
stopped)" or "step failed" below, and no figure of another run stands in for
them.

Every own check of R13 passed, and each failed on its bad input. Every target
below that the runs measured at the standard grade is met, except the
statement of work's cell-count estimates, which are exceeded (section 4). The
figures of release 1.2 are compared with these in section 9.

2. Clocks and modes
===================

The clock and mode targets are listed in the following table. The columns
Base, Revision B and Revision A1 are the standard grade's.

.. list-table::
   :header-rows: 1
   :widths: 17 13 12 12 12 12 12 10 7

   * - Target
     - Specification
     - Base
     - Revision B
     - Revision A1
     - Fast, base
     - Fast, A1
     - Run
     - Status
   * - Core clock at SS, setup in ``func``, slice / top / flat
     - 941.2 ps, fast grade 841.7 ps, slack at least 0
     - +39.7 / +91.8 / +119.5 ps
     - +39.7 / no figure (run stopped) / +19.7 ps
     - +39.7 / no figure (run failed) / +119.4 ps
     - +40.2 / -7.7 / +20.0 ps
     - +37.9 / no figure (run stopped) / +19.9 ps
     - R13-slice, R13-top, R13-eco, R13-own, with their fast and A1 runs
     - met at the standard grade, missed by the fast grade's top (-7.7 ps)
   * - Register port clock, 100 MHz, asynchronous
     - 10 ns, crossings bounded
     - outputs +5,707.0 ps, crossings pass
     - no figure (run stopped)
     - no figure (run failed)
     - outputs +5,707.0 ps, crossings pass
     - no figure (run stopped)
     - R13-top, R13-eco, R13-top-a1, R13-top-fast, R13-top-a1-fast
     - met where the runs gave figures
   * - Setup and hold uncertainty
     - 28 ps and 8 ps
     - applied at every corner in both modes
     - no figure (run stopped)
     - no figure (run failed)
     - applied at every corner in both modes
     - no figure (run stopped)
     - R13-top, R13-eco, R13-top-a1, R13-top-fast, R13-top-a1-fast
     - met where the runs gave figures
   * - Hold at FF, slice / top / flat
     - slack at least 0
     - +8.6 / +14.3 / +8.9 ps
     - +8.6 / no figure (run stopped) / +8.9 ps
     - +8.4 / no figure (run failed) / +8.9 ps
     - +8.6 / +14.3 / +8.9 ps
     - +8.4 / no figure (run stopped) / +8.9 ps
     - R13-slice, R13-top, R13-eco, R13-own, with their fast and A1 runs
     - met where the runs gave figures
   * - Scan shift at 100 MHz, setup, slice / top / flat
     - 10 ns, slack at least 0
     - +6,780.6 / +667.1 / +655.7 ps
     - +6,780.6 / no figure (run stopped) / +655.7 ps
     - +6,780.6 / no figure (run failed) / +655.7 ps
     - +6,780.6 / +567.1 / +555.7 ps
     - +6,780.6 / no figure (run stopped) / +555.7 ps
     - R13-slice, R13-top, R13-eco, R13-own, with their fast and A1 runs
     - met where the runs gave figures
   * - Full scan, clock gates per slice and per SRAM bank
     - every flop in a chain
     - 36 chains hold all 9,318 flops of each slice and 1,458 of the top,
       167 clock gates a slice, shift passes every chain
     - same chains, shift passes every chain
     - same chains, shift passes every chain
     - the same layout
     - the same layout
     - R13-own, R13-own-eco, R13-own-a1, R13-measure
     - met
   * - Clock insertion, block pin to every flop and SRAM, SS
     - at most 595 ps
     - 402.1 ps
     - 411.8 ps
     - 402.1 ps
     - the same layout
     - the same layout
     - R13-own, R13-own-eco, R13-own-a1
     - met
   * - Clock skew over every flop and SRAM, SS
     - at most 100 ps
     - 31.7 ps
     - 32.2 ps
     - 31.7 ps
     - the same layout
     - the same layout
     - R13-own, R13-own-eco, R13-own-a1
     - met

The flat figures are the project's own timing of both levels together, at each
grade's constraints (R13-own, R13-own-fast, R13-own-eco, R13-own-a1). The
slack of the slice alone is nearly the same at both grades, because its worst
path is a boundary path with a budget that does not scale with the period
(*Sorocaba-HGA specification*, section 15.3). It runs from the slice's
``ro_ready`` pin into the readout's ``fifo_count[2]`` register. Inside the
slice, the worst path between registers has +149.0 ps at the standard grade
and +49.5 ps at the fast grade, from the color matrix's ``s6_diff`` to
``s7_product_high`` (R13-slice, R13-slice-fast). In revision A1 at the fast
grade the slice's worst path is the one through A1's change, at +37.9 ps
(section 8).

The top's worst setup path at both grades runs from the broadcast's
``bus_wdata[16]`` register into slice 7's ``cfg_wdata[16]`` pin. At the fast
grade it misses by 7.7 ps, and 6 of the 3,580 endpoints of R13-top-fast miss,
all across the pins of slices 4 and 7 in the south row (*Release 1.3: make
signoff, run R13*, section 2). The top's worst hold path runs between two
metadata registers on their scan connection, from ``meta_maxfall[91]`` to the
scan input of ``meta_maxcll[83]``.

The worst flat setup path in ``func`` at both grades runs from slice 7's
``cfg_rerr`` register into the broadcast's ``access_rdata[30]`` register in
the base revision and in revision A1. In revision B it is the readout output
``ro_slice[0]`` on the south edge. The worst flat hold path lies inside a
slice's linearizer, from ``s13_fraction`` to the scan input of ``s12_slope``.

The chain lengths are 2,329 and 2,330 flops in the slices and 438, 439, 439
and 142 in the top, which add up to every flop of each level. The spare flops
are in no chain. The 167 clock gates of a slice are its ICG cells, counted on
the routed slice (R13-measure). They are the root gate and the three SRAM bank
gates of the RTL, and the 163 gates that synthesis infers below them at the
fast grade's constraints, 10 more than in release 1.2 (*Sorocaba-HGA
specification*, section 12.3). The clock tree is one layout for both grades,
so the insertion and skew are given once. The insertion at TT and FF is
312.0 ps and 259.4 ps in the base revision and in revision A1, and 320.1 ps
and 266.5 ps in revision B.

3. Port budgets
===============

The port budgets are counted from the mean clock arrival at the port
registers, and they are the same in picoseconds at both grades. Their worst
slack is listed in the following table, setup at SS and hold at FF, taken from
sign-off's own timing tables of the top's runs.

.. list-table::
   :header-rows: 1
   :widths: 17 13 12 12 12 12 12 10 7

   * - Target
     - Specification
     - Base
     - Revision B
     - Revision A1
     - Fast, base
     - Fast, A1
     - Run
     - Status
   * - Pixel inputs, west edge
     - input 330 ps
     - setup +256.0 ps, hold +21.7 ps
     - no figure (run stopped)
     - no figure (run failed)
     - setup +156.5 ps, hold +21.7 ps
     - no figure (run stopped)
     - R13-top, R13-eco, R13-top-a1, R13-top-fast, R13-top-a1-fast
     - met where the runs gave figures
   * - False-color outputs, east edge
     - output 376 ps, 489 ps in revision B
     - setup +241.1 ps, hold +53.3 ps
     - no figure (run stopped)
     - no figure (run failed)
     - setup +141.6 ps, hold +53.3 ps
     - no figure (run stopped)
     - the same
     - met where the runs gave figures
   * - Readout stream outputs, north edge, south in revision B
     - output 425 ps, 470 ps in revision B
     - setup +252.4 ps, hold +51.2 ps
     - no figure (run stopped)
     - no figure (run failed)
     - setup +152.9 ps, hold +51.2 ps
     - no figure (run stopped)
     - the same
     - met where the runs gave figures
   * - ``ro_ready``, north edge, south in revision B
     - input 425 ps, 470 ps in revision B
     - setup +163.3 ps, hold +27.2 ps
     - no figure (run stopped)
     - no figure (run failed)
     - setup +63.8 ps, hold +27.2 ps
     - no figure (run stopped)
     - the same
     - met where the runs gave figures
   * - Metadata outputs, north edge
     - output 425 ps
     - setup +181.8 ps, hold +49.9 ps
     - no figure (run stopped)
     - no figure (run failed)
     - setup +82.3 ps, hold +49.9 ps
     - no figure (run stopped)
     - the same
     - met where the runs gave figures
   * - Register port, north edge
     - 4 ns
     - setup +5,822.7 ps at the inputs and +5,707.0 ps at the outputs,
       hold +15.4 ps
     - no figure (run stopped)
     - no figure (run failed)
     - setup +5,822.7 ps and +5,707.0 ps, hold +15.4 ps
     - no figure (run stopped)
     - the same
     - met where the runs gave figures
   * - Resets, to the first synchronizer flop
     - at most 0.94 ns, fast grade 0.84 ns
     - ``rst_n`` +845.8 ps, ``reg_rst_n`` +867.8 ps
     - no figure (run stopped)
     - no figure (run failed)
     - ``rst_n`` +745.8 ps, ``reg_rst_n`` +767.8 ps
     - no figure (run stopped)
     - the same
     - met where the runs gave figures
   * - Port registers against their mean clock arrival, SS
     - within sign-off's port skew limit of 47.06 ps, fast grade 42.09 ps
     - 24.2 ps
     - no figure (run stopped)
     - no figure (run failed)
     - 24.2 ps
     - no figure (run stopped)
     - the same
     - met where the runs gave figures

The slack of a group is the worst endpoint slack among the paths that start or
end at its ports. Both grades time one layout against the same budgets in
picoseconds, so every setup slack of the fast grade is the standard grade's
less the 99.5 ps between the periods, except the register port's on
``reg_clk``, and the hold slacks are the same. Revision B's constraints set
its own budgets, and ``make check-eco-sdc`` found 0 of 79 port budgets missed
in them (R13-eco-layout). The latest port register at SS is
``u_pixel_io.fc_valid[7]``, in the east strip, clocked 24.2 ps after the mean
of 369.9 ps in the base revision at both grades. Its offset is 26.5 ps at FF,
the worst corner, which is also within the fast grade's limit.

4. Physical targets
===================

The physical targets are listed in the following table. Both grades share one
layout, so the fast grade differs only in the figures that depend on the power
(the IR drops).

.. list-table::
   :header-rows: 1
   :widths: 17 13 12 12 12 12 12 10 7

   * - Target
     - Specification
     - Base
     - Revision B
     - Revision A1
     - Fast, base
     - Fast, A1
     - Run
     - Status
   * - Slice outline and utilization
     - near square, 53%
     - 135.648 x 135.000 µm, 51.1% placed and 53.1% routed
     - same slice
     - same outline and cells, held by the frozen check
     - the same layout
     - the same layout
     - R13-own, R13-measure, R13-slice-a1
     - met at freeze
   * - Top outline and channels
     - about 2:1, channels at most 12 µm
     - 625.536 x 311.040 µm (2.01:1), channels of 10.34 to 10.39 µm between
       columns and 8.64 µm between the rows
     - no figure (run stopped)
     - the base top's layout
     - the same layout
     - the same layout
     - R13-own, R13-eco, R13-top-a1
     - met
   * - Routing layers, slice / top
     - M1 to M6 / M1 to M7
     - no net above M6 / M7
     - no figure (run stopped)
     - no figure (run failed)
     - the same layout
     - the same layout
     - R13-slice, R13-slice-a1, R13-top, R13-eco, R13-top-a1
     - met where the runs gave figures
   * - SLVT share of cells, slice / top, spares aside (with spares)
     - at most 32%
     - 13.8% / 30.9% (13.6% / 30.6%)
     - 13.8% / 30.9% (13.6% / 30.7%)
     - 13.8% / 30.9% (13.6% / 30.6%)
     - the same layout
     - the same layout
     - R13-measure
     - met
   * - Static IR drop over both levels, VDD / VSS
     - at most 3% a rail, SRAM at 1.5 mW
     - step failed
     - step failed
     - step failed
     - 1.794% / 1.772% (estimate)
     - step failed
     - R13-ir
     - met at the fast grade's base, not summed elsewhere
   * - Static IR drop of the slice, VDD / VSS
     - its 1.5% share
     - 0.583% / 0.548% (estimate)
     - same slice
     - 0.583% / 0.548% (estimate)
     - 0.652% / 0.612% (estimate)
     - 0.652% / 0.612% (estimate)
     - R13-slice, R13-slice-a1, R13-slice-fast, R13-slice-a1-fast
     - met
   * - Static IR drop of the top, VDD / VSS
     - its 1.5% share
     - 1.023% / 1.039% (estimate)
     - no figure (run stopped)
     - no figure (run failed)
     - 1.142% / 1.160% (estimate)
     - no figure (run stopped)
     - R13-top, R13-eco, R13-top-a1, R13-top-fast, R13-top-a1-fast
     - met where the runs gave figures
   * - Cells of a slice
     - 27,000 estimated
     - 42,515
     - same slice
     - 42,515
     - the same layout
     - the same layout
     - R13-measure
     - over the estimate
   * - Cells of the top, slices excluded
     - 12,000 estimated
     - 13,686
     - 14,125
     - 13,686
     - the same layout
     - the same layout
     - R13-measure
     - over the estimate
   * - Cells in all
     - 228,000 estimated
     - 353,806
     - 354,245
     - 353,806
     - the same layout
     - the same layout
     - R13-measure
     - over the estimate
   * - SRAM macros
     - 64
     - 64
     - 64
     - 64
     - 64
     - 64
     - R13-slice, R13-top
     - met
   * - DRC and LVS, slice / top
     - no error beyond a stock block's
     - pass / pass
     - no figure (run stopped)
     - pass / ERROR (disk full), LVS pass / pass
     - pass / pass
     - no figure (run stopped)
     - every whole run of R13
     - met where the runs gave figures

The outline was set at RTL freeze from the placed netlist without spare cells,
at 53%, and is locked. The placed cells of the slice fill 51.1% of it, which
the measurement script holds to the 55% ceiling alone (R13-own, *Sorocaba-HGA
specification*, section 7.4). The routed slice reads 53.1%, because routing
adds hold and repair buffers, and 53.4% with the spares. The cell counts are
placed cells without the spare cells, taps, end caps and fill
(``scripts/cells_by_kind.py``). The slice gained 1,840 cells against release
1.2, most of them from synthesis at the fast grade's constraints (37,696 cells
against 36,069), and the top has 252 fewer, with 334 fewer hold buffers (1,180
against 1,514). The spare cells are 450 in each slice and 165 in the top, in
33 clusters, 3,765 in all, and sign-off counts them among its placed cells
(42,965 and 13,851). The counts are above the statement of work's estimates at
every segment count, and the corrected plan is in *Sorocaba-HGA
specification*, section 10. The IR drops are in percent of the 0.7 V supply,
as sign-off states them, and the slice's fell to about half of release 1.2's
with the strap pairs at its row ends (*Release 1.3: static IR drop of the
slice*). The SLVT share counts SLVT standard cells over placed standard cells,
with fill, taps, ties and macros left out, by one rule at both levels, and is
given without the spare cells and with them (*Sorocaba-HGA specification*,
section 12.4). The top's share rose to 30.9%, 1.1 points under the limit, with
its repair at the fast grade's period. Revision A1's slice has the base
slice's cells, and its top is the base top.

5. Power
========

The power goals of both grades are listed in the following table. Sign-off
measures power on the testbench's workload run, in mode ``func`` at the TT
corner, over the whole run at each grade's period (``workload_ns``), with each
SRAM at 1.5 mW. The workload lasts 21,905.128 ns at the standard grade and
20,057.861 ns at the fast grade. The fast grade's goals are the standard
grade's, with the logic's share scaled by the clock ratio 1.188 / 1.0625.

.. list-table::
   :header-rows: 1
   :widths: 17 13 12 12 12 12 12 10 7

   * - Goal
     - Limit
     - Base
     - Revision B
     - Revision A1
     - Fast, base
     - Fast, A1
     - Run
     - Status
   * - Power of a slice on the workload run
     - at most 23.9 mW, fast grade 25.3 mW
     - 22.87 mW
     - same slice
     - 22.86 mW
     - 24.12 mW
     - 24.12 mW
     - R13-slice, R13-slice-a1, R13-slice-fast, R13-slice-a1-fast
     - met
   * - Power of the block on the workload run
     - at most 194.0 mW, fast grade 205.5 mW
     - 186.1 mW
     - no figure (run stopped)
     - no figure (run failed)
     - 196.5 mW
     - no figure (run stopped)
     - R13-top, R13-eco, R13-top-a1, R13-top-fast, R13-top-a1-fast
     - met where the runs gave figures

The block's figure counts each slice at the figure of its own grade's run, and
the top's own logic takes 3.17 mW of it at the standard grade and 3.53 mW at
the fast grade. In release 1.2 the slice drew 23.16 mW and the block 188.4 mW
on the same run, mode and corner (run R12). The workload has a valid pixel in
25.8% of the cycles at the fast grade, and a 12G-SDI stream fills 50.0% of the
cycles of an active line at 1.188 GHz (55.9% at 1.0625 GHz). Scaled to that
share by the method of *Power of release 1.1 by group and unit*, section 5, a
slice would draw about 24.73 mW and the block about 201.4 mW at the fast grade
(R13-power). The standard grade's power tables left an empty result while the
disk was full, so no estimate is given for it. Release 1.2's was 23.80 mW a
slice and 193.5 mW for the block. These estimates are not measured by any run.

6. Function at speed
====================

The testbench's figures at speed are listed in the following table. The fast
grade's bench runs at 841.7 ps.

.. list-table::
   :header-rows: 1
   :widths: 17 13 12 12 12 12 12 10 7

   * - Target
     - Specification
     - Base
     - Revision B
     - Revision A1
     - Fast, base
     - Fast, A1
     - Run
     - Status
   * - Pixel latency, ``pix_*`` to ``fc_*``
     - constant, at most 22 cycles
     - 21 cycles in every run
     - no figure (run stopped)
     - no figure (run failed)
     - 21 cycles in every run
     - no figure (run stopped)
     - R13-top, R13-eco, R13-top-a1, R13-top-fast, R13-top-a1-fast
     - met where the runs gave figures
   * - Flat-field throughput a slice
     - 1.06 Gpixel/s, fast grade 1.18 Gpixel/s
     - 1.0625 Gpixel/s
     - no figure (run stopped)
     - no figure (run failed)
     - 1.1881 Gpixel/s
     - no figure (run stopped)
     - the same
     - met where the runs gave figures

7. Late change
==============

The targets of the late change apply to revision B alone, at the standard
grade, and are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 28 30 12

   * - Target
     - Specification
     - Revision B
     - Run
   * - False-color output delay
     - 489 ps
     - set in revision B's constraints, 0 of 79 port budgets missed in them,
       setup slack no figure (run stopped)
     - R13-eco-layout, R13-eco
   * - Readout stream on the south edge
     - 470 ps output delay
     - 134 pins on the south edge from x = 306.3 to 319.1 µm, setup slack
       no figure (run stopped)
     - R13-measure, R13-eco
   * - Top-level cells added, resized or moved
     - at most 1,500, no new flops
     - 614 changed (441 added, 159 resized, 14 moved), 2 removed, no flop
       added
     - R13-eco-layout, R13-eco
   * - Clock tree and slice databases
     - frozen
     - no figure (run stopped)
     - R13-eco
   * - Equivalence with the frozen RTL
     - proved
     - the equivalence check passed on the final netlist, with ``scan_en``
       at 0 and the slices compared at their pins, and R13-eco stopped before it judged them
     - R13-eco-layout, R13-eco
   * - Sign-off at the same limits
     - pass
     - no verdict, the run stopped on the full disk
     - R13-eco

The cells that the late change touched, from the change's own cell report, are
listed by kind in the following table.

=============== ====== ================================================================
Kind            Count  Cells
=============== ====== ================================================================
added           441    134 port buffers, 133 channel repeaters, 130 north repeaters,
                       44 repair cells (33 buffers, 11 inverters)
resized         159    146 threshold swaps, 2 size changes and 11 with both, two
                       registers among them
moved           14     13 cells at the arbiter in the north strip and one in the central
                       channel
removed         2      the base's ``ro_ready`` port buffer and one hold buffer on it
=============== ====== ================================================================

The report ends with ``cells added 441 resized 159 moved 14 removed 2``.
R13-eco, whose ``record`` and ``frozen`` checks would read them back, stopped
without a verdict. No flop was added. The two registers touched are the
arbiter's ``ro_valid``, changed from ``SDFHx2`` to ``SDFHx4``, and
``skid_valid``, changed from SLVT ``SDFHx1`` to RVT ``SDFHx3``. The change's
repair may rework only the readout stream's cells (815 of them in R13).

8. Revision A1
==============

The targets of revision A1 apply to it alone, at both grades, and are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 28 30 12

   * - Target
     - Specification
     - Revision A1
     - Run
   * - Overlay colors only from zone 1 up
     - *Sorocaba-HGA specification*, section 3.6
     - the overlay run passes on the A1 RTL and on the routed A1 slice at
       941.2 ps and at 841.7 ps with every case reached, and fails on the
       base's routed slice with false-color mismatches alone at both periods
     - R13-a1-bench, R13-bad
   * - Metal-only change on the spare cells
     - no cell added, removed, moved or resized
     - eight spares of clusters 11, 12 and 16 rewired, 24 nets routed again,
       every cell and the fill at their places, base layers, pins, pin order,
       outline and clock tree unchanged against the routed slice
     - R13-a1-layout, R13-slice-a1, R13-slice-a1-fast
   * - Timing through the change
     - slack at least 0
     - setup +22.0 ps at SS at 841.7 ps and hold +139.1 ps at FF, from the
       router's extraction, and +37.9 ps at 841.7 ps and +137.4 ps at
       941.2 ps in sign-off's timing
     - R13-a1-layout, R13-slice-a1, R13-slice-a1-fast
   * - Ports of the slice and the block
     - unchanged
     - A1's slice abstract is identical to the base's, and A1's top is the
       base top's routed layout itself, which A1's sign-off configurations
       name, with A1's slice in its eight places
     - R13-a1-layout, R13-top-a1, R13-top-a1-fast
   * - Equivalence with the A1 RTL
     - proved
     - the equivalence check passed on the routed A1 slice, with ``scan_en``
       at 0, and sign-off's ``equiv`` and ``rtl`` checks pass in every A1 run
       that ended
     - R13-a1-layout, R13-slice-a1, R13-top-a1, with their fast runs
   * - Sign-off at the same limits
     - pass
     - ``SIGNOFF PASS``, 29 checks passed, for the slice at both grades.
       ``SIGNOFF FAIL`` for the top at the standard grade, whose drc and
       mutants checks ended ERROR on the full disk, and no verdict for the top
       at the fast grade, which stopped on the full disk
     - R13-slice-a1, R13-top-a1, R13-slice-a1-fast, R13-top-a1-fast

The change takes the nearest free spare of each kind to a point between the
zone registers and the select. On the slice of release 1.3 its stage chose
eight spares, six of cluster 12 and one each of clusters 11 and 16, and
changed the pins of 24 nets, where release 1.2 took six spares of cluster 22
and 17 nets. The spares stand 13.9 to 22.5 µm from that point, against 9.2 to
10.0 µm in release 1.2, and the worst path through the change runs from
``u_luminance.out_zone[2]`` through the inverter ``spare_12_01``, which drives
13.8 fF with a 183 ps slew. The change takes 164.3 ps from that path's slack
at 841.7 ps (+186.3 ps before it), against 68.2 ps at 941.2 ps in release 1.2.
The change and the paths through it are described, for release 1.1, in
*Revision A1: overlay held off in zone 0* in ``runs/``.

9. Release 1.2
==============

Release 1.2 was signed off in run R12, ``make signoff`` on a clean checkout of
commit ``6394827``, at the standard grade alone. Its figures are compared with
R13's in the following table, where a figure that depends only on the layout
is given once for both grades. The steps of R13 and the causes of each change
are recorded in *Release 1.3: make signoff, run R13*.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - Base, R12
     - Base, R13
     - Fast, base, R13
     - Revision B, R12
     - Revision B, R13
   * - Slice setup between registers (ps)
     - +40.5
     - +149.0
     - +49.5
     - the base's
     - the base's
   * - Slice hold (ps)
     - +10.0
     - +8.6
     - +8.6
     - the base's
     - the base's
   * - Top setup, func (ps)
     - +56.1
     - +91.8
     - -7.7
     - +38.1
     - run stopped
   * - Top setup, shift (ps)
     - +585.2
     - +667.1
     - +567.1
     - +585.3
     - run stopped
   * - Top hold (ps)
     - +6.9
     - +14.3
     - +14.3
     - +7.0
     - run stopped
   * - Flat setup, func / shift (ps)
     - +23.3 / +578.6
     - +119.5 / +655.7
     - +20.0 / +555.7
     - +23.3 / +578.8
     - +19.7 / +655.7
   * - Flat hold (ps)
     - +10.2
     - +8.9
     - +8.9
     - +10.2
     - +8.9
   * - Pixel inputs, setup / hold (ps)
     - +253.4 / +21.1
     - +256.0 / +21.7
     - +156.5 / +21.7
     - +252.8 / +20.8
     - run stopped
   * - False-color outputs, setup / hold (ps)
     - +243.1 / +59.7
     - +241.1 / +53.3
     - +141.6 / +53.3
     - +130.2 / +59.7
     - run stopped
   * - Readout outputs, setup / hold (ps)
     - +241.4 / +53.8
     - +252.4 / +51.2
     - +152.9 / +51.2
     - +38.1 / +131.7
     - run stopped
   * - ``ro_ready``, setup / hold (ps)
     - +141.3 / +32.5
     - +163.3 / +27.2
     - +63.8 / +27.2
     - +85.0 / at least +31.7
     - run stopped
   * - Metadata outputs, setup / hold (ps)
     - +140.3 / +47.4
     - +181.8 / +49.9
     - +82.3 / +49.9
     - +140.4 / +47.4
     - run stopped
   * - Register port, output setup / input hold (ps)
     - +5,673.3 / +12.9
     - +5,707.0 / +15.4
     - +5,707.0 / +15.4
     - +5,673.3 / +12.9
     - run stopped
   * - ``rst_n`` / ``reg_rst_n`` (ps)
     - +841.9 / +862.4
     - +845.8 / +867.8
     - +745.8 / +767.8
     - +841.9 / +862.1
     - run stopped
   * - Scan inputs, hold (ps)
     - +6.9
     - +21.6
     - +21.6
     - +7.0
     - run stopped
   * - Clock insertion, every clock pin, SS (ps)
     - 432.0
     - 402.1
     - the same layout
     - 434.7
     - 411.8
   * - Clock skew, every clock pin, SS (ps)
     - 29.9
     - 31.7
     - the same layout
     - 30.2
     - 32.2
   * - Port registers' mean arrival, SS (ps)
     - 412.2
     - 369.9
     - 369.9
     - 416.6
     - run stopped
   * - Top port-register skew, SS (ps)
     - 20.8
     - 24.2
     - 24.2
     - 21.1
     - run stopped
   * - Slice port-register skew, SS (ps)
     - 6.0
     - 14.2
     - 14.2
     - the base's
     - the base's
   * - Slice IR drop, VDD / VSS (%)
     - 1.147 / 1.244
     - 0.583 / 0.548
     - 0.652 / 0.612
     - the base's
     - the base's
   * - Top IR drop, VDD / VSS (%)
     - 0.752 / 0.735
     - 1.023 / 1.039
     - 1.142 / 1.160
     - 0.758 / 0.745
     - run stopped
   * - IR sum, VDD / VSS (%)
     - 1.899 / 1.979
     - step failed
     - 1.794 / 1.772
     - 1.905 / 1.989
     - step failed
   * - SLVT share, slice / top, routed
     - 11.3% / 22.7%
     - 13.8% / 30.9%
     - the same layout
     - 11.3% / 24.5%
     - 13.8% / 30.9%
   * - Slice utilization, placed / routed
     - 50.4% / 52.2%
     - 51.1% / 53.1%
     - the same layout
     - the base's
     - the base's
   * - Slice cells, routed, spares aside
     - 40,675
     - 42,515
     - the same layout
     - the base's
     - the base's
   * - Slice clock gates / tree buffers
     - 157 / 349
     - 167 / 398
     - the same layout
     - the base's
     - the base's
   * - Top's own cells, routed, spares aside
     - 13,938
     - 13,686
     - the same layout
     - 14,158
     - 14,125
   * - Top's hold buffers
     - 1,514
     - 1,180
     - the same layout
     - 1,408
     - 1,179
   * - Top's spare cells (clusters)
     - 135 (27)
     - 165 (33)
     - the same layout
     - 135 (27)
     - 165 (33)
   * - Power, slice (mW)
     - 23.161
     - 22.867
     - 24.124
     - the base's
     - the base's
   * - Power, block (mW)
     - 188.382
     - 186.103
     - 196.522
     - 188.393
     - run stopped
   * - Power at a 12G-SDI share, slice / block (mW)
     - 23.80 / 193.5
     - step failed
     - 24.73 / 201.4
     - \-
     - \-
   * - Mutants caught, slice / top (all)
     - 27 / 29 of 30
     - 27 / 29 of 30
     - 27 / 29 of 30
     - 29 of 30
     - run stopped
   * - Coverage, lines / branches, slice and top (%)
     - 99.7 / 98.5, 99.8 / 98.8
     - 99.7 / 98.5, 99.8 / 98.8
     - 99.7 / 98.5, 99.8 / 98.8
     - 99.8 / 98.8 (top)
     - run stopped

The changes over noise and their causes are these.

* Synthesis and every repair of the layout take the fast grade's period. At
  the standard grade this raised the slice's worst path between registers from
  +40.5 to +149.0 ps, flat setup from +23.3 to +119.5 ps and the top's setup
  from +56.1 to +91.8 ps. It also raised the SLVT share to 13.8% in the slice
  and 30.9% in the top, and added 1,840 cells and 10 inferred clock gates to
  the slice. The slice's own worst path is now a boundary input whose budget
  is the same at both grades (section 2).
* The slice's IR drops fell to about half, with strap pairs at its row ends
  (*Release 1.3: static IR drop of the slice*). The top's rose to 1.023% /
  1.039% at the standard grade, worst at a delay buffer and a tap of its
  register tree at the die's center, where R12's worst was the clock root
  buffer at the north edge. No run isolated the tree's share.
* Clock insertion fell by 29.9 ps and the port registers' mean arrival by
  42.3 ps. The finish's own report puts the slice pins at a mean of 172.1 ps
  at SS against 207.6 ps, and the top's registers follow the slices'
  registers, because their tree is built to a planned arrival (*Release 1.3:
  planned arrival of the top's register tree*). No cause was isolated for the
  faster trunk. The latest port register is now ``u_pixel_io.fc_valid[7]``,
  24.2 ps after the mean against 20.8 ps.
* The slice's power fell by 0.29 mW at the standard grade and the block's by
  2.3 mW, with no single cause isolated.
* The slice's hold fell to +8.6 ps, on ``pix_data[13]`` into its input
  register, and flat hold to +8.9 ps, inside a slice's linearizer. The top's
  hold rose to +14.3 ps.
* The top has 252 fewer cells, with 334 fewer hold buffers, and 33 spare
  clusters of five for the fast grade's reach of 57 µm (*Sorocaba-HGA
  specification*, section 7.4), with every top logic cell within 51.1 µm of
  one.
* The port slacks moved with the new placement of the top and its register
  tree. At the standard grade the metadata outputs gained 41.5 ps of setup,
  ``ro_ready`` 22.0 ps, the readout outputs 11.0 ps and the register port's
  outputs 33.7 ps, and the false-color outputs lost 2.0 ps. No single cause
  was isolated.
* The late change touched 614 cells against 703 and removed 2 against 107,
  with 130 north repeaters where R12's change placed 16 (section 7). No cause
  was isolated for that count.

Revision A1's figures are the base's in every row but those that its own runs
measure. A1's slice gave setup +39.7 ps, hold +8.4 ps and 22.86 mW at the
standard grade, against the base slice's +39.7 ps, +8.6 ps and 22.87 mW, and
the base slice's IR drops. At the fast grade A1's slice gave setup +37.9 ps,
on the path through its change, hold +8.4 ps and 24.12 mW, against the base
slice's +40.2 ps, +8.6 ps and 24.12 mW. A1's top at the standard grade gave
setup +91.9 ps, hold +14.3 ps and 186.07 mW in a run that failed on the full
disk (section 1), so those figures are not signed off.

10. Limitations and estimates
=============================

Sign-off binds the first port entry that matches a port, and the included
limits' ``fc_*`` (376 ps) and ``ro_*`` (425 ps) entries come before revision
B's own 489 ps and 470 ps entries. Its ``sdc`` check therefore never holds
revision B's constraints to revision B's budgets. ``make check-eco-sdc``
stands in and found 0 of 79 port budgets missed in revision B's constraints
(R13-eco-layout). It remains open as a limitation of the tool.

The SRAM has a typical view only, derated by 10% at every corner. The flow and
sign-off read a run-time copy of its Liberty without power data, so that each
SRAM counts exactly the specification's 1.5 mW in sign-off's power. Timing
into and out of the SRAMs, the power and the IR drops rest on that view and
that copy and are estimates, and so do the 12G-SDI estimates of section 5,
which also assume that the switching which follows the pixels scales with the
valid share. The top times the slices by their views. Flat timing across both
levels is given by R13-own, R13-own-fast, R13-own-eco and R13-own-a1 for setup
at SS and hold at FF only.

Some checks of R13 rest on samples or on what the kit provides, as follows.

* The DRC deck ran on 40 of each slice's 196 windows and on 404 of each top's
  2,016 windows. No marker was found beyond the classes that stock blocks
  break too.
* ASAP7 has no LVS deck, so LVS traced the metal and vias of the GDS to the
  cells' pins and extracted no device. The kit has no antenna rules.
* The slice's equivalence with the RTL proved 8,292 of its 9,322 register next
  states at both grades, and the other 1,030 compare points rest on 64 random
  runs of 20,000 cycles with no difference (R13-slice, R13-slice-fast). A1's
  slice proved 8,292 of them at both grades, with the same 1,030 compare
  points on random runs (R13-slice-a1, R13-slice-a1-fast). The top's proofs
  are complete in every revision.
* One set of extraction rules serves the slow and the fast corner.
* Both grades are judged at SS and FF on one layout, and no grade is judged at
  a voltage or temperature of its own.
