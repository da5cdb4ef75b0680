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

Every figure comes from run R15, ``make signoff`` on a clean checkout of
commit ``33b86bf``, or from a script run afterwards on its databases. The
steps of R15 and its figures against the previous release run are recorded
in *Release 1.3: make signoff, run R15*. The parts of R15 and those scripts
are named in the following table.

================== ============================================================ ==========================================
Run                Command                                                      Input
================== ============================================================ ==========================================
R15-slice          ``signoff run signoff/hga_slice.toml --record``              routed slice, standard grade
R15-slice-fast     ``signoff run signoff/hga_slice_fast.toml --record``         routed slice, fast grade
R15-slice-a1       ``signoff run signoff/hga_slice_a1.toml --record``           routed A1 slice, frozen against the
                                                                                routed slice, standard grade
R15-slice-a1-fast  ``signoff run signoff/hga_slice_a1_fast.toml --record``      the same at the fast grade
R15-top            ``signoff run signoff/hga_top.toml --record``                routed base top, standard grade
R15-top-fast       ``signoff run signoff/hga_top_fast.toml --record``           routed base top, fast grade
R15-eco            ``signoff run signoff/hga_top_eco.toml --record``            routed revision B, standard grade
R15-top-a1         ``signoff run signoff/hga_top_a1.toml --record``             the base top's routed layout with A1's
                                                                                slice, standard grade
R15-top-a1-fast    ``signoff run signoff/hga_top_a1_fast.toml --record``        the same at the fast grade
R15-eco-layout     ``make final-top-eco handoff-top-eco equiv-top-eco           routed base top
                   check-eco-sdc``
R15-a1-layout      ``make final-slice-a1 views-slice-a1 synth-slice-a1          routed slice and base top
                   check-a1-abstract handoff-slice-a1 check-handoff-sdc
                   check-handoff-sdc-bad final-top-a1 handoff-top-a1``,
                   ``make equiv-slice-a1``
R15-a1-bench       ``make a1-bench a1-bench-netlist``, and with                 A1's RTL and routed A1 slice, at each
                   ``A1_GRADE=fast`` and ``a1-bench-bad``                       grade's period
R15-own            ``make own-layout-checks GRADES=standard``                   routed netlists and parasitics of the
                                                                                slice and the base top, routed DEFs
R15-own-fast       ``make flat-timing GRADES=fast``                             the same, fast grade
R15-own-eco        ``make own-layout-checks GRADES=standard``                   the same with revision B's netlist,
                                                                                parasitics, constraints and chains
R15-own-a1         ``make own-layout-checks GRADES=standard``, and ``make       the same with A1's slice netlist and
                   flat-timing GRADES=fast``                                    parasitics and A1's top netlist
R15-top-clock      ``make arrival-top check-handoff-sdc-top``, with their bad   routed base top
                   inputs
R15-bad            ``make own-checks-bad spare-reach-bad``,                     the bad inputs of every own check
                   ``make own-checks-a1-bad``
R15-ir             ``make ir-sum``, once for each revision and grade            reports of the slice and top runs of
                                                                                that revision and grade
R15-power          ``make power-breakdown activity-by-unit``, once for each     sign-off folders of R15-slice and
                   grade                                                        R15-top, R15-slice-fast and
                                                                                R15-top-fast
R15-measure        ``scripts/measure_slice.py``, ``scripts/cells_by_kind.py``   routed DEFs of R15 and the placed slice
                                                                                DEF, after R15
================== ============================================================ ==========================================

Slack is sign-off's, on extracted parasitics with propagated clocks and 5%
early and late derates. Setup is judged at SS and hold at FF. The base
revision and revision B share one slice, so its figures are given once for
both. The fast grade has no revision B, and its columns are headed "Fast".

Every whole run of R15 ends with ``SIGNOFF PASS``: R15-slice, R15-slice-a1,
R15-top, R15-top-a1 and R15-eco at the standard grade, and R15-slice-fast,
R15-slice-a1-fast, R15-top-fast and R15-top-a1-fast at the fast grade. The IR
sums and the power tables of both grades passed. The run ended ``signoff: 32
passed, 0 open, 0 failed`` after 297 minutes, so R15 signs off both grades
and every revision, and release 1.3 is declared on it.

Every own check of R15 passed, and each failed on its bad input. Every target
below is met at both grades, except the statement of work's cell-count
estimates, which are exceeded (section 4). The figures of release 1.2 are
compared with these in section 9.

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
     - +31.7 / +125.3 / +128.8 ps
     - +31.7 / +32.1 / +22.9 ps
     - +31.2 / +125.3 / +128.8 ps
     - +32.2 / +25.8 / +29.3 ps
     - +31.7 / +25.8 / +29.3 ps
     - R15-slice, R15-top, R15-eco, R15-own, with their fast and A1 runs
     - met
   * - Register port clock, 100 MHz, asynchronous
     - 10 ns, crossings bounded
     - outputs +5,711.8 ps, crossings pass
     - outputs +5,711.8 ps, crossings pass
     - outputs +5,711.8 ps, crossings pass
     - outputs +5,711.8 ps, crossings pass
     - outputs +5,711.8 ps, crossings pass
     - R15-top, R15-eco, R15-top-a1, R15-top-fast, R15-top-a1-fast
     - met
   * - Setup and hold uncertainty
     - 28 ps and 8 ps
     - applied at every corner in both modes
     - applied at every corner in both modes
     - applied at every corner in both modes
     - applied at every corner in both modes
     - applied at every corner in both modes
     - R15-top, R15-eco, R15-top-a1, R15-top-fast, R15-top-a1-fast
     - met
   * - Hold at FF, slice / top / flat
     - slack at least 0
     - +4.8 / +13.7 / +4.7 ps
     - +4.8 / +13.7 / +4.7 ps
     - +4.7 / +13.7 / +4.6 ps
     - +4.8 / +13.7 / +4.7 ps
     - +4.7 / +13.7 / +4.6 ps
     - R15-slice, R15-top, R15-eco, R15-own, with their fast and A1 runs
     - met
   * - Scan shift at 100 MHz, setup, slice / top / flat
     - 10 ns, slack at least 0
     - +6,767.7 / +660.8 / +656.6 ps
     - +6,767.7 / +660.8 / +656.6 ps
     - +6,767.2 / +660.8 / +656.6 ps
     - +6,767.7 / +560.8 / +556.6 ps
     - +6,767.2 / +560.8 / +556.6 ps
     - R15-slice, R15-top, R15-eco, R15-own, with their fast and A1 runs
     - met
   * - Full scan, clock gates per slice and per SRAM bank
     - every flop in a chain
     - 36 chains hold all 9,318 flops of each slice and 1,458 of the top,
       167 clock gates a slice, shift passes every chain
     - same chains, shift passes every chain
     - same chains, shift passes every chain
     - the same layout
     - the same layout
     - R15-own, R15-own-eco, R15-own-a1, R15-measure
     - met
   * - Clock insertion, block pin to every flop and SRAM, SS
     - at most 595 ps
     - 391.0 ps
     - 391.9 ps
     - 391.0 ps
     - the same layout
     - the same layout
     - R15-own, R15-own-eco, R15-own-a1
     - met
   * - Clock skew over every flop and SRAM, SS
     - at most 100 ps
     - 24.8 ps
     - 25.2 ps
     - 24.7 ps
     - the same layout
     - the same layout
     - R15-own, R15-own-eco, R15-own-a1
     - met

The flat figures are the project's own timing of both levels together, at each
grade's constraints (R15-own, R15-own-fast, R15-own-eco, R15-own-a1). The
slack of the slice alone is nearly the same at both grades, because its worst
path is a boundary path with a budget that does not scale with the period
(*Sorocaba-HGA specification*, section 15.3). It runs from the slice's
``ro_ready`` pin into the readout's ``ro_data[78]`` register. Inside the
slice, the worst path between registers has +152.9 ps at the standard grade
and +53.4 ps at the fast grade, from the linearizer's ``s11_fraction[2][2]``
to ``s12_slope[2][7]`` (R15-slice, R15-slice-fast). Revision A1's slice has
the same worst path at both grades, and its paths through A1's change keep
+63.8 ps at the fast grade (section 8).

The top's worst setup path at both grades runs from slice 7's ``ro_data[83]``
pin, in the south row, into the readout arbiter's ``ro_data[83]`` register in
the north strip, and keeps +25.8 ps at the fast grade. In revision B the
worst setup path is the readout output ``ro_data[7]`` on the south edge, at
+32.1 ps. The top's worst hold path in every revision runs from the register
port's input ``cfg_wdata[22]`` into the front end's ``wdata_q[22]`` register.

The worst flat setup path in ``func`` at both grades runs from the broadcast's
``slice_clocked[6]`` register through slice 7's ``ro_ready`` pin into its
readout's ``ro_data[61]`` register, in the base revision and in revision A1.
In revision B it is the readout output ``ro_valid`` on the south edge. The
worst flat hold path lies inside a slice's color matrix, from
``s8_scaled[1][1]`` to the scan input of ``s8_scaled[0][17]``, in slice 7 of
the base revision, slice 4 of revision B and slice 2 of revision A1.

The chain lengths are 2,329 and 2,330 flops in the slices and 438, 439, 439
and 142 in the top, which add up to every flop of each level. The spare flops
are in no chain. The 167 clock gates of a slice are its ICG cells, counted on
the routed slice (R15-measure). They are the root gate and the three SRAM bank
gates of the RTL, and the 163 gates that synthesis infers below them at the
fast grade's constraints, 10 more than in release 1.2 (*Sorocaba-HGA
specification*, section 12.3). The clock tree is one layout for both grades,
so the insertion and skew are given once. The insertion at TT and FF is
297.7 ps and 249.5 ps in the base revision and in revision A1, and 298.5 ps
and 250.2 ps in revision B.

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
     - setup +270.2 ps, hold +33.8 ps
     - setup +269.7 ps, hold +34.6 ps
     - setup +270.2 ps, hold +33.8 ps
     - setup +170.7 ps, hold +33.8 ps
     - setup +170.7 ps, hold +33.8 ps
     - R15-top, R15-eco, R15-top-a1, R15-top-fast, R15-top-a1-fast
     - met
   * - False-color outputs, east edge
     - output 376 ps, 489 ps in revision B
     - setup +243.1 ps, hold +59.2 ps
     - setup +130.8 ps, hold +57.8 ps
     - setup +243.1 ps, hold +59.2 ps
     - setup +143.6 ps, hold +59.2 ps
     - setup +143.6 ps, hold +59.2 ps
     - the same
     - met
   * - Readout stream outputs, north edge, south in revision B
     - output 425 ps, 470 ps in revision B
     - setup +252.0 ps, hold +48.5 ps
     - setup +32.1 ps, hold +145.1 ps
     - setup +252.0 ps, hold +48.5 ps
     - setup +152.5 ps, hold +48.5 ps
     - setup +152.5 ps, hold +48.5 ps
     - the same
     - met
   * - ``ro_ready``, north edge, south in revision B
     - input 425 ps, 470 ps in revision B
     - setup +230.1 ps, hold +23.7 ps
     - setup +94.0 ps, hold at least +37.8 ps
     - setup +230.1 ps, hold +23.7 ps
     - setup +130.6 ps, hold +23.7 ps
     - setup +130.6 ps, hold +23.7 ps
     - the same
     - met
   * - Metadata outputs, north edge
     - output 425 ps
     - setup +212.1 ps, hold +47.7 ps
     - setup +213.5 ps, hold +48.3 ps
     - setup +212.1 ps, hold +47.7 ps
     - setup +112.6 ps, hold +47.7 ps
     - setup +112.6 ps, hold +47.7 ps
     - the same
     - met
   * - Register port, north edge
     - 4 ns
     - setup +5,835.1 ps at the inputs and +5,711.8 ps at the outputs,
       hold +13.7 ps
     - setup +5,835.1 ps and +5,711.8 ps, hold +13.7 ps
     - setup +5,835.1 ps and +5,711.8 ps, hold +13.7 ps
     - setup +5,835.1 ps and +5,711.8 ps, hold +13.7 ps
     - setup +5,835.1 ps and +5,711.8 ps, hold +13.7 ps
     - the same
     - met
   * - Resets, to the first synchronizer flop
     - at most 0.94 ns, fast grade 0.84 ns
     - ``rst_n`` +848.4 ps, ``reg_rst_n`` +868.4 ps
     - ``rst_n`` +848.4 ps, ``reg_rst_n`` +868.4 ps
     - ``rst_n`` +848.4 ps, ``reg_rst_n`` +868.4 ps
     - ``rst_n`` +748.4 ps, ``reg_rst_n`` +768.4 ps
     - ``rst_n`` +748.4 ps, ``reg_rst_n`` +768.4 ps
     - the same
     - met
   * - Port registers against their mean clock arrival, SS
     - within sign-off's port skew limit of 47.06 ps, fast grade 42.09 ps
     - 12.4 ps
     - 16.6 ps
     - 12.4 ps
     - 12.4 ps
     - 12.4 ps
     - the same
     - met

The slack of a group is the worst endpoint slack among the paths that start or
end at its ports. Both grades time one layout against the same budgets in
picoseconds, so every setup slack of the fast grade is the standard grade's
less the 99.5 ps between the periods, except the register port's on
``reg_clk``, and the hold slacks are the same. Revision B's constraints set
its own budgets, and ``make check-eco-sdc`` found 0 of 79 port budgets missed
in them (R15-eco-layout). The latest port register at SS is
``u_reset_sync.slice_rst_n[6]``, in the south strip, clocked 12.4 ps after the
mean of 363.8 ps in the base revision at both grades. At FF the widest offset
is that of ``u_pixel_io.fc_valid[6]`` in the east strip, 19.8 ps after the
mean of 228.5 ps, which is also within the fast grade's limit. In revision B
``u_reset_sync.slice_rst_n[6]`` is again the latest at SS, 16.6 ps after a
mean of 367.6 ps, on the base top's frozen clock tree. No path from revision B's ``ro_ready`` is the worst
hold path into any of the 134 arbiter registers that it reaches, so its hold
is given as the worst hold slack of those registers.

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
     - 135.648 x 135.000 µm, 51.1% placed and 53.0% routed
     - same slice
     - same outline and cells, held by the frozen check
     - the same layout
     - the same layout
     - R15-own, R15-measure, R15-slice-a1
     - met at freeze
   * - Top outline and channels
     - about 2:1, channels at most 12 µm
     - 625.536 x 311.040 µm (2.01:1), channels of 10.34 to 10.39 µm between
       columns and 8.64 µm between the rows
     - the base top's outline and channels, held by the frozen check
     - the base top's layout
     - the same layout
     - the same layout
     - R15-own, R15-own-eco, R15-eco, R15-top-a1
     - met
   * - Routing layers, slice / top
     - M1 to M6 / M1 to M7
     - no net above M6 / M7
     - no net above M6 / M7
     - no net above M6 / M7
     - the same layout
     - the same layout
     - R15-slice, R15-slice-a1, R15-top, R15-eco, R15-top-a1
     - met
   * - SLVT share of cells, slice / top, spares aside (with spares)
     - at most 32%
     - 13.7% / 30.4% (13.6% / 30.2%)
     - 13.7% / 29.6% (13.6% / 29.3%)
     - 13.7% / 30.4% (13.6% / 30.2%)
     - the same layout
     - the same layout
     - R15-own, R15-own-eco, R15-own-a1
     - met
   * - Static IR drop over both levels, VDD / VSS
     - at most 3% a rail, SRAM at 1.5 mW
     - 1.862% / 1.781% (estimate)
     - 1.902% / 1.834% (estimate)
     - 1.862% / 1.781% (estimate)
     - 2.080% / 1.989% (estimate)
     - 2.080% / 1.989% (estimate)
     - R15-ir
     - met
   * - Static IR drop of the slice, VDD / VSS
     - its 1.5% share
     - 0.541% / 0.536% (estimate)
     - same slice
     - 0.541% / 0.536% (estimate)
     - 0.605% / 0.599% (estimate)
     - 0.604% / 0.599% (estimate)
     - R15-slice, R15-slice-a1, R15-slice-fast, R15-slice-a1-fast
     - met
   * - Static IR drop of the top, VDD / VSS
     - its 1.5% share
     - 1.321% / 1.245% (estimate)
     - 1.361% / 1.298% (estimate)
     - 1.321% / 1.245% (estimate)
     - 1.476% / 1.390% (estimate)
     - 1.476% / 1.390% (estimate)
     - R15-top, R15-eco, R15-top-a1, R15-top-fast, R15-top-a1-fast
     - met
   * - Cells of a slice
     - 27,000 estimated
     - 42,338
     - same slice
     - 42,338
     - the same layout
     - the same layout
     - R15-own, R15-own-a1
     - over the estimate
   * - Cells of the top, slices excluded
     - 12,000 estimated
     - 13,579
     - 13,979
     - 13,579
     - the same layout
     - the same layout
     - R15-own, R15-own-eco, R15-own-a1
     - over the estimate
   * - Cells in all
     - 228,000 estimated
     - 352,283
     - 352,683
     - 352,283
     - the same layout
     - the same layout
     - R15-own, R15-own-eco, R15-own-a1
     - over the estimate
   * - SRAM macros
     - 64
     - 64
     - 64
     - 64
     - 64
     - 64
     - R15-slice, R15-top
     - met
   * - DRC and LVS, slice / top
     - no error beyond a stock block's
     - pass / pass
     - pass / pass
     - pass / pass
     - pass / pass
     - pass / pass
     - every whole run of R15
     - met

The outline was set at RTL freeze from the placed netlist without spare cells,
at 53%, and is locked. The placed cells of the slice fill 51.1% of it
(R15-measure, on the placed DEF). The routed slice reads 53.0%, because
routing adds hold and repair buffers, and 53.2% with the spares, and the
measurement script holds the routed figure to the 55% ceiling alone (R15-own,
*Sorocaba-HGA specification*, section 7.4). The cell counts are those of the
measurement scripts on the routed DEFs, placed cells without the spare cells,
tie cells, taps, end caps and fill. The slice gained 1,663 cells against
release 1.2, most of them from synthesis at the fast grade's constraints
(37,696 cells against 36,069), and the top has 359 fewer, with 368 fewer hold
buffers (1,146 against 1,514, R15-measure). The spare cells are 450 in each
slice and 155 in the top, in 31 clusters, 3,755 in all. Sign-off counts them,
with the 30 tie cells of the slice and the 24 of the top, among its placed
cells (42,818 and 13,758). The counts are above the statement of work's
estimates at every segment count, and the corrected plan is in *Sorocaba-HGA
specification*, section 10. The IR drops are in percent of the 0.7 V supply,
as sign-off states them, and the slice's fell to about half of release 1.2's
with the strap pairs at its row ends (*Release 1.3: static IR drop of the
slice*). The SLVT share counts SLVT standard cells over placed standard cells,
with fill, taps, ties and macros left out, by one rule at both levels, and is
given without the spare cells and with them (*Sorocaba-HGA specification*,
section 12.4). The top's share is 30.4%, 1.6 points under the limit. Its
repair runs at the fast grade's period, and after routing the step that makes
SLVT cells LVT where the slack allows changed 694 of 977 candidates. The top's
VDD drop at the fast grade, 1.476%, is 0.024 points under its 1.5% share.
Revision A1's slice has the base slice's cells, and its top is the base top.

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
     - 22.62 mW
     - same slice
     - 22.62 mW
     - 23.85 mW
     - 23.85 mW
     - R15-slice, R15-slice-a1, R15-slice-fast, R15-slice-a1-fast
     - met
   * - Power of the block on the workload run
     - at most 194.0 mW, fast grade 205.5 mW
     - 184.2 mW
     - 184.2 mW
     - 184.1 mW
     - 194.4 mW
     - 194.3 mW
     - R15-top, R15-eco, R15-top-a1, R15-top-fast, R15-top-a1-fast
     - met

The block's figure counts each slice at the figure of its own grade's run, and
the top's own logic takes 3.21 mW of it at the standard grade and 3.57 mW at
the fast grade. In release 1.2 the slice drew 23.16 mW and the block 188.4 mW
on the same run, mode and corner (run R12). The workload has a valid pixel in
25.8% of the cycles at the fast grade, and a 12G-SDI stream fills 50.0% of the
cycles of an active line at 1.188 GHz (55.9% at 1.0625 GHz). Scaled to that
share by the method of *Power of release 1.1 by group and unit*, section 5, a
slice would draw about 24.44 mW and the block about 199.1 mW at the fast grade
(R15-power). At the standard grade the workload's valid share is 26.4%, and
the same method gives about 23.26 mW a slice and 189.3 mW for the block.
Release 1.2's was 23.80 mW a slice and 193.5 mW for the block. These estimates
are not measured by any run.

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
     - 21 cycles in every run
     - 21 cycles in every run
     - 21 cycles in every run
     - 21 cycles in every run
     - R15-top, R15-eco, R15-top-a1, R15-top-fast, R15-top-a1-fast
     - met
   * - Flat-field throughput a slice
     - 1.06 Gpixel/s, fast grade 1.18 Gpixel/s
     - 1.0625 Gpixel/s
     - 1.0625 Gpixel/s
     - 1.0625 Gpixel/s
     - 1.1881 Gpixel/s
     - 1.1881 Gpixel/s
     - the same
     - met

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
       setup slack +130.8 ps
     - R15-eco-layout, R15-eco
   * - Readout stream on the south edge
     - 470 ps output delay
     - 134 pins on the south edge from x = 306.3 to 319.1 µm, setup slack
       +32.1 ps
     - R15-eco-layout, R15-eco
   * - Top-level cells added, resized or moved
     - at most 1,500, no new flops
     - 401 changed (401 added, none resized or moved), 1 removed, no flop
       added
     - R15-eco-layout, R15-eco
   * - Clock tree and slice databases
     - frozen
     - sign-off's ``frozen`` check found 0 changes in the ports, logic,
       clock tree and outline against the routed base top, and R15-eco read
       the base slice's GDS, views and run report
     - R15-eco
   * - Equivalence with the frozen RTL
     - proved
     - the equivalence check passed on the final netlist, with ``scan_en``
       at 0 and the slices compared at their pins, and sign-off's ``equiv``
       and ``rtl`` checks pass
     - R15-eco-layout, R15-eco
   * - Sign-off at the same limits
     - pass
     - ``SIGNOFF PASS``, 30 checks passed, with 401 changed cells against
       the limit of 1,500
     - R15-eco

The cells that the late change touched, from the change's own cell report, are
listed by kind in the following table.

=============== ====== ================================================================
Kind            Count  Cells
=============== ====== ================================================================
added           401    134 port buffers, 134 channel repeaters, 133 north repeaters
resized         0      none
moved           0      none
removed         1      the base's ``ro_ready`` port buffer
=============== ====== ================================================================

The report ends with ``cells added 401 resized 0 moved 0 removed 1``.
Sign-off's ``goals`` check holds the 401 changed cells to the limit of 1,500,
and its ``frozen`` check found no change in the ports, logic, clock tree or
outline. No flop was added, and no register was touched. The change's repair
round changed no cell (``cells changed in the round: 0``), and it may rework
only the readout stream's cells (815 of them in R15).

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
     - R15-a1-bench, R15-bad
   * - Metal-only change on the spare cells
     - no cell added, removed, moved or resized
     - eight spares of clusters 11, 12 and 16 rewired, 24 nets routed again,
       base layers, ports, pins, pin order, outline and clock tree unchanged
       against the routed slice
     - R15-a1-layout, R15-slice-a1, R15-slice-a1-fast
   * - Timing through the change
     - slack at least 0
     - setup +44.4 ps at SS at 841.7 ps and hold +143.0 ps at FF, from the
       router's extraction, and +63.8 ps at 841.7 ps and +163.3 ps at
       941.2 ps in sign-off's timing
     - R15-a1-layout, R15-slice-a1, R15-slice-a1-fast
   * - Ports of the slice and the block
     - unchanged
     - A1's slice abstract is identical to the base's, and A1's top is the
       base top's routed layout itself, which A1's sign-off configurations
       name, with A1's slice in its eight places
     - R15-a1-layout, R15-top-a1, R15-top-a1-fast
   * - Equivalence with the A1 RTL
     - proved
     - the equivalence check passed on the routed A1 slice, with ``scan_en``
       at 0, and sign-off's ``equiv`` and ``rtl`` checks pass in every A1 run
     - R15-a1-layout, R15-slice-a1, R15-top-a1, with their fast runs
   * - Sign-off at the same limits
     - pass
     - ``SIGNOFF PASS``, 29 checks passed, for the slice and the top at
       both grades
     - R15-slice-a1, R15-top-a1, R15-slice-a1-fast, R15-top-a1-fast

The change takes the nearest free spare of each kind to a point between the
zone registers and the select. On the slice of release 1.3 its stage chose
eight spares, six of cluster 12 and one each of clusters 11 and 16, and
changed the pins of 24 nets, where release 1.2 took six spares of cluster 22
and 17 nets. The spares stand 15.2 to 22.5 µm from that point, against 9.2 to
10.0 µm in release 1.2, and the worst path through the change runs from
``u_containment.out_p3`` through the inverter ``spare_12_00``, which drives
9.0 fF with a 139.8 ps slew, and the gate ``spare_11_10``. The change takes
142.0 ps from that path's slack at 841.7 ps (+186.4 ps before it), against
68.2 ps at 941.2 ps in release 1.2. The change and the paths through it are
described, for release 1.1, in *Revision A1: overlay held off in zone 0* in
``runs/``.

9. Release 1.2
==============

Release 1.2 was signed off in run R12, ``make signoff`` on a clean checkout of
commit ``6394827``, at the standard grade alone. Its figures are compared with
R15's in the following table, where a figure that depends only on the layout
is given once for both grades. The steps of R15 are recorded in *Release 1.3:
make signoff, run R15*.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - Base, R12
     - Base, R15
     - Fast, base, R15
     - Revision B, R12
     - Revision B, R15
   * - Slice setup between registers (ps)
     - +40.5
     - +152.9
     - +53.4
     - the base's
     - the base's
   * - Slice hold (ps)
     - +10.0
     - +4.8
     - +4.8
     - the base's
     - the base's
   * - Top setup, func (ps)
     - +56.1
     - +125.3
     - +25.8
     - +38.1
     - +32.1
   * - Top setup, shift (ps)
     - +585.2
     - +660.8
     - +560.8
     - +585.3
     - +660.8
   * - Top hold (ps)
     - +6.9
     - +13.7
     - +13.7
     - +7.0
     - +13.7
   * - Flat setup, func / shift (ps)
     - +23.3 / +578.6
     - +128.8 / +656.6
     - +29.3 / +556.6
     - +23.3 / +578.8
     - +22.9 / +656.6
   * - Flat hold (ps)
     - +10.2
     - +4.7
     - +4.7
     - +10.2
     - +4.7
   * - Pixel inputs, setup / hold (ps)
     - +253.4 / +21.1
     - +270.2 / +33.8
     - +170.7 / +33.8
     - +252.8 / +20.8
     - +269.7 / +34.6
   * - False-color outputs, setup / hold (ps)
     - +243.1 / +59.7
     - +243.1 / +59.2
     - +143.6 / +59.2
     - +130.2 / +59.7
     - +130.8 / +57.8
   * - Readout outputs, setup / hold (ps)
     - +241.4 / +53.8
     - +252.0 / +48.5
     - +152.5 / +48.5
     - +38.1 / +131.7
     - +32.1 / +145.1
   * - ``ro_ready``, setup / hold (ps)
     - +141.3 / +32.5
     - +230.1 / +23.7
     - +130.6 / +23.7
     - +85.0 / at least +31.7
     - +94.0 / at least +37.8
   * - Metadata outputs, setup / hold (ps)
     - +140.3 / +47.4
     - +212.1 / +47.7
     - +112.6 / +47.7
     - +140.4 / +47.4
     - +213.5 / +48.3
   * - Register port, output setup / input hold (ps)
     - +5,673.3 / +12.9
     - +5,711.8 / +13.7
     - +5,711.8 / +13.7
     - +5,673.3 / +12.9
     - +5,711.8 / +13.7
   * - ``rst_n`` / ``reg_rst_n`` (ps)
     - +841.9 / +862.4
     - +848.4 / +868.4
     - +748.4 / +768.4
     - +841.9 / +862.1
     - +848.4 / +868.4
   * - Scan inputs, hold (ps)
     - +6.9
     - +25.2
     - +25.2
     - +7.0
     - +27.0
   * - Clock insertion, every clock pin, SS (ps)
     - 432.0
     - 391.0
     - the same layout
     - 434.7
     - 391.9
   * - Clock skew, every clock pin, SS (ps)
     - 29.9
     - 24.8
     - the same layout
     - 30.2
     - 25.2
   * - Port registers' mean arrival, SS (ps)
     - 412.2
     - 363.8
     - 363.8
     - 416.6
     - 367.6
   * - Top port-register skew, SS (ps)
     - 20.8
     - 12.4
     - 12.4
     - 21.1
     - 16.6
   * - Slice port-register skew, SS (ps)
     - 6.0
     - 9.6
     - 9.6
     - the base's
     - the base's
   * - Slice IR drop, VDD / VSS (%)
     - 1.147 / 1.244
     - 0.541 / 0.536
     - 0.605 / 0.599
     - the base's
     - the base's
   * - Top IR drop, VDD / VSS (%)
     - 0.752 / 0.735
     - 1.321 / 1.245
     - 1.476 / 1.390
     - 0.758 / 0.745
     - 1.361 / 1.298
   * - IR sum, VDD / VSS (%)
     - 1.899 / 1.979
     - 1.862 / 1.781
     - 2.080 / 1.989
     - 1.905 / 1.989
     - 1.902 / 1.834
   * - SLVT share, slice / top, routed
     - 11.3% / 22.7%
     - 13.7% / 30.4%
     - the same layout
     - 11.3% / 24.5%
     - 13.7% / 29.6%
   * - Slice utilization, placed / routed
     - 50.4% / 52.2%
     - 51.1% / 53.0%
     - the same layout
     - the base's
     - the base's
   * - Slice cells, routed, spares aside
     - 40,675
     - 42,338
     - the same layout
     - the base's
     - the base's
   * - Slice clock gates / tree buffers
     - 157 / 349
     - 167 / 367
     - the same layout
     - the base's
     - the base's
   * - Top's own cells, routed, spares aside
     - 13,938
     - 13,579
     - the same layout
     - 14,158
     - 13,979
   * - Top's hold buffers
     - 1,514
     - 1,146
     - the same layout
     - 1,408
     - 1,146
   * - Top's spare cells (clusters)
     - 135 (27)
     - 155 (31)
     - the same layout
     - 135 (27)
     - 155 (31)
   * - Power, slice (mW)
     - 23.161
     - 22.620
     - 23.848
     - the base's
     - the base's
   * - Power, block (mW)
     - 188.382
     - 184.169
     - 194.360
     - 188.393
     - 184.178
   * - Power at a 12G-SDI share, slice / block (mW)
     - 23.80 / 193.5
     - 23.26 / 189.3
     - 24.44 / 199.1
     - \-
     - \-
   * - Mutants caught, slice / top (all)
     - 27 / 29 of 30
     - 27 / 29 of 30
     - 27 / 29 of 30
     - 29 of 30
     - 29 of 30
   * - Coverage, lines / branches, slice and top (%)
     - 99.7 / 98.5, 99.8 / 98.8
     - 99.7 / 98.5, 99.8 / 98.8
     - 99.7 / 98.5, 99.8 / 98.8
     - 99.8 / 98.8 (top)
     - 99.8 / 98.8 (top)

The changes over noise and their causes are these.

* Synthesis and every repair of the layout take the fast grade's period. At
  the standard grade this raised the slice's worst path between registers from
  +40.5 to +152.9 ps, flat setup from +23.3 to +128.8 ps and the top's setup
  from +56.1 to +125.3 ps. It also raised the slice's SLVT share to 13.7% and
  added 1,663 cells and 10 inferred clock gates to it. The top's share is
  30.4% (section 4). The slice's own worst path is now a boundary input whose
  budget is the same at both grades (section 2).
* The slice's IR drops fell to about half, with strap pairs at its row ends
  (*Release 1.3: static IR drop of the slice*). The top's rose to 1.321% /
  1.245% at the standard grade, worst at a delay buffer and a head buffer of
  its register tree at the die's center, where R12's worst was the clock root
  buffer at the north edge. No run isolated the tree's share.
* Clock insertion fell by 41.0 ps and the port registers' mean arrival by
  48.4 ps. The finish's own report puts the slice pins at a mean of 168.2 ps
  at SS against 207.6 ps, and the top's registers follow the slices'
  registers, 3.2 ps after them at SS, because their tree is built to a planned
  arrival (*Release 1.3: planned arrival of the top's register tree*). No
  cause was isolated for the faster trunk. The latest port register is now
  ``u_reset_sync.slice_rst_n[6]``, 12.4 ps after the mean against 20.8 ps.
* The slice's power fell by 0.54 mW at the standard grade and the block's by
  4.2 mW, with no single cause isolated.
* The slice's hold fell to +4.8 ps, from ``s8_scaled[1][1]`` to the scan
  input of ``s8_scaled[0][17]`` in the color matrix, and flat hold to +4.7 ps
  on the same path in slice 7. This is the thinnest margin of the layout. The
  top's hold rose to +13.7 ps.
* The top has 359 fewer cells, with 368 fewer hold buffers, and 31 spare
  clusters of five for the fast grade's reach of 57 µm (*Sorocaba-HGA
  specification*, section 7.4). On the routed top every logic cell, the port
  buffers of the strips included, lies within 51.2 µm of one (R15-own).
* The port slacks moved with the new placement of the top and its register
  tree. At the standard grade the metadata outputs gained 71.8 ps of setup,
  ``ro_ready`` 88.8 ps, the pixel inputs 16.8 ps, the readout outputs 10.6 ps
  and the register port's outputs 38.5 ps, and the false-color outputs kept
  their +243.1 ps. No single cause was isolated.
* The late change touched 401 cells against 703 and removed 1 against 107,
  with 133 north repeaters where R12's change placed 16 (section 7). Its
  repair round changed no cell. No cause was isolated for the count of
  repeaters.

Revision A1's figures are the base's in every row but those that its own runs
measure. A1's slice gave setup +31.2 ps, hold +4.7 ps and 22.62 mW at the
standard grade, against the base slice's +31.7 ps, +4.8 ps and 22.62 mW, and
the base slice's IR drops. At the fast grade A1's slice gave setup +31.7 ps,
hold +4.7 ps and 23.85 mW, against the base slice's +32.2 ps, +4.8 ps and
23.85 mW. A1's top gave setup +125.3 ps, hold +13.7 ps and 184.13 mW at the
standard grade, and setup +25.8 ps, hold +13.7 ps and 194.32 mW at the fast
grade.

10. Limitations and estimates
=============================

Sign-off binds the first port entry that matches a port, and the included
limits' ``fc_*`` (376 ps) and ``ro_*`` (425 ps) entries come before revision
B's own 489 ps and 470 ps entries. Its ``sdc`` check therefore never holds
revision B's constraints to revision B's budgets. ``make check-eco-sdc``
stands in and found 0 of 79 port budgets missed in revision B's constraints
(R15-eco-layout). It remains open as a limitation of the tool.

The SRAM has a typical view only, derated by 10% at every corner. The flow and
sign-off read a run-time copy of its Liberty without power data, so that each
SRAM counts exactly the specification's 1.5 mW in sign-off's power. Timing
into and out of the SRAMs, the power and the IR drops rest on that view and
that copy and are estimates, and so do the 12G-SDI estimates of section 5,
which also assume that the switching which follows the pixels scales with the
valid share. The top times the slices by their views. Flat timing across both
levels is given by R15-own, R15-own-fast, R15-own-eco and R15-own-a1 for setup
at SS and hold at FF only.

Some checks of R15 rest on samples or on what the kit provides, as follows.

* The DRC deck ran on 40 of each slice's 196 windows and on 404 of each top's
  2,016 windows. No marker was found beyond the classes that stock blocks
  break too.
* ASAP7 has no LVS deck, so LVS traced the metal and vias of the GDS to the
  cells' pins and extracted no device. The kit has no antenna rules.
* The slice's equivalence with the RTL proved 8,292 of its 9,322 register next
  states at both grades, and the other 1,030 compare points rest on 64 random
  runs of 20,000 cycles with no difference (R15-slice, R15-slice-fast). A1's
  slice proved 8,292 of them at both grades, with the same 1,030 compare
  points on random runs (R15-slice-a1, R15-slice-a1-fast). The top's proofs
  are complete in every revision.
* One set of extraction rules serves the slow and the fast corner.
* Both grades are judged at SS and FF on one layout, and no grade is judged at
  a voltage or temperature of its own.
