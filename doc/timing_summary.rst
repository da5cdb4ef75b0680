==============================
Sorocaba-HGA timing summary
==============================

1. Design
=========

Sorocaba-HGA is an eight-slice HDR gamut and luminance analyzer on ASAP7 at
1.0625 GHz. Release 1.1 delivers it in three revisions. The base revision and
revision B, the late change that moves the readout stream to the south edge on
the routed base database, were laid out again with spare cells at both levels.
Revision A1 is a metal-only fix of the slice, which shows the overlay colors
only from zone 1 up, and its top is the base top's layout with A1's slice.
Nothing at the ports of the slice or of the block changes in A1. This summary
holds each target of the statement of work against the figure measured for
each revision.

Every figure comes from run R11, ``make signoff`` on a clean checkout of
commit ``e42579f``, or from a script run afterwards on its databases. The
parts of R11 and those scripts are named in the following table.

============== ======================================================= ==========================================
Run            Command                                                 Input
============== ======================================================= ==========================================
R11-slice      ``signoff run signoff/hga_slice.toml --record``         routed slice
R11-slice-a1   ``signoff run signoff/hga_slice_a1.toml --record``      routed A1 slice, frozen against the
                                                                       routed slice
R11-top        ``signoff run signoff/hga_top.toml --record``           routed base top
R11-eco        ``signoff run signoff/hga_top_eco.toml --record``       routed revision B
R11-top-a1     ``signoff run signoff/hga_top_a1.toml --record``        A1's top, frozen against the routed base
                                                                       top
R11-eco-layout ``make final-top-eco handoff-top-eco equiv-top-eco      routed base top
               check-eco-sdc``
R11-a1-layout  ``make final-slice-a1 views-slice-a1 synth-slice-a1     routed slice and base top
               check-a1-abstract handoff-slice-a1 a1-bench
               a1-bench-netlist final-top-a1 handoff-top-a1
               equiv-slice-a1``
R11-own        ``make own-layout-checks``                              routed netlists and parasitics of the
                                                                       slice and the base top, placed DEFs
R11-own-eco    ``make own-layout-checks``                              the same with revision B's netlist,
                                                                       parasitics, constraints and chains
R11-own-a1     ``make own-layout-checks``                              the same with A1's slice netlist and
                                                                       parasitics and A1's top netlist
R11-a1-bad     ``make own-checks-a1-bad``                              the overlay run on the frozen RTL and on
                                                                       the base's routed slice
R11-ir         ``make ir-sum``, once for each revision                 reports of R11-slice or R11-slice-a1,
                                                                       and of R11-top, R11-eco or R11-top-a1
R11-pins       ``python3 scripts/pin_map.py``                          final DEF of each revision, after R11
R11-measure    ``scripts/measure_slice.py``,                           routed DEFs of R11, after R11
               ``scripts/measure_top.py``,
               ``scripts/cells_by_kind.py``
============== ======================================================= ==========================================

Slack is sign-off's, on extracted parasitics with propagated clocks and 5%
early and late derates. Setup is judged at SS (0.63 V, 100 C) and hold at FF.
The base revision and revision B share one slice, so its figures are given
once for both.

All three revisions pass sign-off. R11-slice, R11-slice-a1, R11-top, R11-eco
and R11-top-a1 each end with ``SIGNOFF PASS``, and every step of R11 passed.
Every target below is met except the statement of work's cell-count
estimates, which are exceeded (section 4). The figures of release 1.0 are
compared with these in section 8.

2. Clocks and modes
===================

The clock and mode targets are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 13 16 16 16 11 8

   * - Target
     - Specification
     - Base
     - Revision B
     - Revision A1
     - Run
     - Status
   * - Core clock at SS, setup in ``func``, slice / top / flat
     - 941.2 ps, slack at least 0
     - +23.1 / +72.7 / +14.1 ps
     - +23.1 / +15.1 / +14.1 ps
     - +23.1 / +72.7 / +14.1 ps
     - R11-slice, R11-slice-a1, R11-top, R11-eco, R11-top-a1, R11-own,
       R11-own-eco, R11-own-a1
     - met
   * - Register port clock, 100 MHz, asynchronous
     - 10 ns, crossings bounded
     - outputs +5,711.4 ps, crossings pass
     - outputs +5,712.1 ps, crossings pass
     - outputs +5,711.4 ps, crossings pass
     - R11-top, R11-eco, R11-top-a1
     - met
   * - Setup and hold uncertainty
     - 28 ps and 8 ps
     - applied at every corner in both modes
     - applied at every corner in both modes
     - applied at every corner in both modes
     - R11-top, R11-eco, R11-top-a1
     - met
   * - Hold at FF, slice / top / flat
     - slack at least 0
     - +9.2 / +13.0 / +8.8 ps
     - +9.2 / +13.0 / +8.8 ps
     - +9.2 / +13.0 / +8.8 ps
     - R11-slice, R11-slice-a1, R11-top, R11-eco, R11-top-a1, R11-own,
       R11-own-eco, R11-own-a1
     - met
   * - Scan shift at 100 MHz, setup, slice / top / flat
     - 10 ns, slack at least 0
     - +6,770.5 / +647.9 / +644.2 ps
     - +6,770.5 / +647.9 / +644.2 ps
     - +6,770.1 / +647.9 / +644.2 ps
     - R11-slice, R11-slice-a1, R11-top, R11-eco, R11-top-a1, R11-own,
       R11-own-eco, R11-own-a1
     - met
   * - Full scan, clock gates per slice and per SRAM bank
     - every flop in a chain
     - 36 chains hold all 9,318 flops of each slice and 1,458 of the top,
       4 clock gates a slice, shift passes every chain
     - same chains, shift passes every chain
     - same chains, shift passes every chain
     - R11-own, R11-own-eco, R11-own-a1, R11-measure
     - met
   * - Clock insertion, block pin to every flop and SRAM, SS
     - at most 595 ps
     - 469.0 ps
     - 469.0 ps
     - 469.0 ps
     - R11-own, R11-own-eco, R11-own-a1
     - met
   * - Clock skew over every flop and SRAM, SS
     - at most 100 ps
     - 32.9 ps
     - 32.9 ps
     - 32.9 ps
     - R11-own, R11-own-eco, R11-own-a1
     - met

The top's worst setup path ends at the readout arbiter's ``ro_data[42]``,
coming from slice 7, in the base revision and in revision A1. In revision B
it is the readout output ``ro_data[57]`` (section 3). The chain lengths are
2,329 and 2,330 flops in the slices and 438, 439, 439 and 142 in the top,
which add up to every flop of each level. The spare flops are in no chain.
The four clock gates of a slice are its ICG cells, counted on the routed
slice (R11-measure).

3. Port budgets
===============

The port budgets are counted from the mean clock arrival at the port
registers. Their worst slack is listed in the following table, setup at SS
and hold at FF, taken from sign-off's own timing tables of R11-top, R11-eco
and R11-top-a1.

.. list-table::
   :header-rows: 1
   :widths: 20 13 16 16 16 11 8

   * - Target
     - Specification
     - Base
     - Revision B
     - Revision A1
     - Run
     - Status
   * - Pixel inputs, west edge
     - input 330 ps
     - setup +266.6 ps, hold +13.7 ps
     - setup +268.4 ps, hold +13.6 ps
     - setup +266.6 ps, hold +13.7 ps
     - R11-top, R11-eco, R11-top-a1
     - met
   * - False-color outputs, east edge
     - output 376 ps, 489 ps in revision B
     - setup +230.8 ps, hold +63.2 ps
     - setup +116.0 ps, hold +63.3 ps
     - setup +230.8 ps, hold +63.2 ps
     - R11-top, R11-eco, R11-top-a1
     - met
   * - Readout stream outputs, north edge, south in revision B
     - output 425 ps, 470 ps in revision B
     - setup +256.6 ps, hold +46.2 ps
     - setup +15.1 ps, hold +143.3 ps
     - setup +256.6 ps, hold +46.2 ps
     - R11-top, R11-eco, R11-top-a1
     - met
   * - ``ro_ready``, north edge, south in revision B
     - input 425 ps, 470 ps in revision B
     - setup +139.0 ps, hold +29.0 ps
     - setup +41.8 ps, hold at least +44.6 ps
     - setup +139.0 ps, hold +29.0 ps
     - R11-top, R11-eco, R11-top-a1
     - met
   * - Metadata outputs, north edge
     - output 425 ps
     - setup +116.0 ps, hold +44.8 ps
     - setup +114.2 ps, hold +44.7 ps
     - setup +116.0 ps, hold +44.8 ps
     - R11-top, R11-eco, R11-top-a1
     - met
   * - Register port, north edge
     - 4 ns
     - setup +5,837.0 ps at the inputs and +5,711.4 ps at the outputs,
       hold +14.6 ps
     - setup +5,837.0 ps and +5,712.1 ps, hold +14.6 ps
     - setup +5,837.0 ps and +5,711.4 ps, hold +14.6 ps
     - R11-top, R11-eco, R11-top-a1
     - met
   * - Resets, to the first synchronizer flop
     - at most 0.94 ns
     - ``rst_n`` +844.2 ps, ``reg_rst_n`` +861.1 ps
     - ``rst_n`` +844.2 ps, ``reg_rst_n`` +861.1 ps
     - ``rst_n`` +844.2 ps, ``reg_rst_n`` +861.1 ps
     - R11-top, R11-eco, R11-top-a1
     - met
   * - Port registers against their mean clock arrival, SS
     - within sign-off's port skew limit of 47.06 ps
     - 40.9 ps
     - 41.0 ps
     - 40.9 ps
     - R11-top, R11-eco, R11-top-a1
     - met

The slack of a group is the worst endpoint slack among the paths that start
or end at its ports. At FF no endpoint of R11-eco has its worst hold path
from ``ro_ready``, so that figure is the worst hold slack of the D pins of
the arbiter's output registers, which ``ro_ready`` reaches, and is a lower
bound. Revision B's constraints set its own budgets, and ``make
check-eco-sdc`` found 0 of 79 port budgets missed in them (R11-eco-layout).
The latest port register at SS is ``fc_valid[7]`` in the base revision and
revision B. In revision A1 it is ``fc_valid[7]`` as well, 40.9 ps after the mean (R11-top-a1).

4. Physical targets
===================

The physical targets are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 13 16 16 16 11 8

   * - Target
     - Specification
     - Base
     - Revision B
     - Revision A1
     - Run
     - Status
   * - Slice outline and utilization
     - near square, 53%
     - 135.648 x 135.000 µm, 53.8% placed and 54.9% routed
     - same slice
     - same outline and cells, held by the frozen check
     - R11-own, R11-measure, R11-slice-a1
     - met at freeze
   * - Top outline and channels
     - about 2:1, channels at most 12 µm
     - 625.536 x 311.040 µm (2.01:1), channels of 10.34 to 10.39 µm between
       columns and 8.64 µm between the rows
     - same outline, held by the frozen check
     - the base top's layout, held by the frozen check
     - R11-own, R11-eco, R11-top-a1
     - met
   * - Routing layers, slice / top
     - M1 to M6 / M1 to M7
     - no net above M6 / M7
     - no net above M7
     - no net above M6 / M7
     - R11-slice, R11-slice-a1, R11-top, R11-eco, R11-top-a1
     - met
   * - SLVT share of cells, slice / top
     - at most 32%
     - 6.8% / 22.5%
     - 6.8% / 22.1%
     - 6.8% / 22.5%
     - R11-measure
     - met
   * - Static IR drop over both levels, VDD / VSS
     - at most 3% a rail, SRAM at 1.5 mW
     - 1.801% / 1.892% (estimate)
     - 1.801% / 1.893% (estimate)
     - 1.801% / 1.892% (estimate)
     - R11-ir
     - met
   * - Static IR drop of the slice, VDD / VSS
     - its 1.5% share
     - 0.891% / 1.025% (estimate)
     - same slice
     - 0.891% / 1.025% (estimate)
     - R11-slice, R11-slice-a1
     - met
   * - Static IR drop of the top, VDD / VSS
     - its 1.5% share
     - 0.910% / 0.867% (estimate)
     - 0.910% / 0.868% (estimate)
     - 0.910% / 0.867% (estimate)
     - R11-top, R11-eco, R11-top-a1
     - met
   * - Cells of a slice
     - 27,000 estimated
     - 47,265
     - same slice
     - 47,265
     - R11-measure
     - over the estimate
   * - Cells of the top, slices excluded
     - 12,000 estimated
     - 14,193
     - 14,600
     - 14,193
     - R11-measure
     - over the estimate
   * - Cells in all
     - 228,000 estimated
     - 392,313
     - 392,720
     - 392,313
     - R11-measure
     - over the estimate
   * - SRAM macros
     - 64
     - 64
     - 64
     - 64
     - R11-slice, R11-top
     - met
   * - DRC and LVS, slice / top
     - no error beyond a stock block's
     - pass / pass
     - pass / pass
     - pass / pass
     - R11-slice, R11-slice-a1, R11-top, R11-eco, R11-top-a1
     - met

The utilization was set at RTL freeze from the placed netlist without spare
cells, which the measurement script holds to a window of 51% to 55% (53.8%,
R11-own). The routed slice reads 54.9%, because routing adds hold and repair
buffers, and 55.1% with the spares. The cell counts are placed cells without
the spare cells, taps, end caps and fill (``scripts/cells_by_kind.py``). The
spare cells are 450 in each slice and 144 in the top, 3,744 in all, and
sign-off counts them among its placed cells (47,715 and 14,337). The top
holds 1,146 more placed cells than in release 1.0, because layout added hold
and repair buffers after the new placement around the spare clusters
(*Sorocaba-HGA specification*, section 10.4). The counts are above the
statement of work's estimates at every segment count, and the corrected plan
is in *Sorocaba-HGA specification*, section 10. The IR drops are in percent
of the 0.7 V supply, as sign-off states them. The top's SLVT share counts its
120 spare cells other than ties, which are LVT, among its cells.

5. Function at speed
====================

The testbench's figures at speed are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 13 16 16 16 11 8

   * - Target
     - Specification
     - Base
     - Revision B
     - Revision A1
     - Run
     - Status
   * - Pixel latency, ``pix_*`` to ``fc_*``
     - constant, at most 22 cycles
     - 21 cycles in every run
     - 21 cycles in every run
     - 21 cycles in every run
     - R11-top, R11-eco, R11-top-a1
     - met
   * - Flat-field throughput a slice
     - 1.06 Gpixel/s
     - 1.0625 Gpixel/s
     - 1.0625 Gpixel/s
     - 1.0625 Gpixel/s
     - R11-top, R11-eco, R11-top-a1
     - met

6. Late change
==============

The targets of the late change apply to revision B alone and are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 28 30 12

   * - Target
     - Specification
     - Revision B
     - Run
   * - False-color output delay
     - 489 ps
     - set in revision B's constraints, setup slack +116.0 ps
     - R11-eco-layout, R11-eco
   * - Readout stream on the south edge
     - 470 ps output delay
     - 134 pins on the south edge, setup slack +15.1 ps
     - R11-pins, R11-eco
   * - Top-level cells added, resized or moved
     - at most 1,500, no new flops
     - 577 changed (410 added, 157 resized, 10 moved), 3 removed, no flop
       added
     - R11-eco-layout, R11-eco
   * - Clock tree and slice databases
     - frozen
     - ports, logic, clock tree and outline unchanged against the base's
       routed layout, and the slices are the same views as in the base
     - R11-eco
   * - Equivalence with the frozen RTL
     - proved
     - the equivalence check passed on the final netlist, with ``scan_en``
       at 0 and the slices compared at their pins, and sign-off's ``equiv``
       and ``rtl`` checks pass
     - R11-eco-layout, R11-eco
   * - Sign-off at the same limits
     - pass
     - ``SIGNOFF PASS``, 30 checks passed
     - R11-eco

The cells that the late change touched, from the change's own cell report, are
listed by kind in the following table.

=============== ====== ================================================================
Kind            Count  Cells
=============== ====== ================================================================
added           410    134 port buffers, 134 channel repeaters, 131 north repeaters,
                       11 repair cells (7 buffers, 4 inverters)
resized         157    142 threshold swaps and 15 size changes, 11 of them with a swap
                       and one of those on a register
moved           10     the legalized places of 10 resized cells
removed         3      a repair buffer, a hold buffer and the base's ``ro_ready`` port
                       buffer
=============== ====== ================================================================

The report ends with ``cells added 410 resized 157 moved 10 removed 3``, and
R11-eco recorded the same four figures, with 860 nets rerouted
(711 in release 1.0, run R). No flop was added. The one register touched is
the arbiter's ``skid_valid``, changed from ``SDFHx2`` in SLVT to ``SDFHx4`` in
RVT.

7. Revision A1
==============

The targets of revision A1 apply to it alone and are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 28 30 12

   * - Target
     - Specification
     - Revision A1
     - Run
   * - Overlay colors only from zone 1 up
     - *Sorocaba-HGA specification*, section 3.6
     - the overlay run passes on the A1 RTL and on the routed A1 slice with
       every case reached, and fails on the base's routed slice with
       false-color mismatches alone
     - R11-a1-layout, R11-a1-bad
   * - Metal-only change on the spare cells
     - no cell added, removed, moved or resized
     - six spares of cluster 16 rewired, 17 nets routed again, every cell
       and the fill at their places, base layers, pins, outline and clock
       tree unchanged against the routed slice
     - R11-a1-layout, R11-slice-a1
   * - Timing through the change
     - slack at least 0
     - setup +49.2 ps at SS and hold +136.6 ps at FF, from the router's
       extraction
     - R11-a1-layout
   * - Ports of the slice and the block
     - unchanged
     - A1's slice abstract is identical to the base's, the pin map of A1's
       top is identical to the base's, and sign-off's frozen check finds
       no change in the top's netlist, placement, base layers, clock tree,
       ports, pins, pin order or outline against the routed base top
     - R11-a1-layout, R11-pins, R11-top-a1
   * - Equivalence with the A1 RTL
     - proved
     - the equivalence check passed on the routed A1 slice, with
       ``scan_en`` at 0, and sign-off's ``equiv`` and ``rtl`` checks pass
       at both levels
     - R11-a1-layout, R11-slice-a1, R11-top-a1
   * - Sign-off at the same limits
     - pass
     - ``SIGNOFF PASS``, 29 checks passed for the slice and 30 for
       the top
     - R11-slice-a1, R11-top-a1

The spares that the change used and the paths through it are given in
*Revision A1: overlay held off in zone 0* in ``runs/``.

8. Release 1.0
==============

Release 1.0 was signed off in run R, ``make signoff`` on a clean checkout of
commit ``b346d18``, with the base revision and revision B. Its figures that
differ from R11's by more than noise are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Base, R
     - Base, R11
     - Revision B, R
     - Revision B, R11
   * - Flat setup slack at SS
     - +6.8 ps
     - +14.1 ps
     - +6.8 ps
     - +14.1 ps
   * - Top setup slack at SS
     - +76.7 ps
     - +72.7 ps
     - +27.3 ps
     - +15.1 ps
   * - Clock insertion at SS
     - 430.1 ps
     - 469.0 ps
     - 430.0 ps
     - 469.0 ps
   * - Mean clock arrival at the port registers, SS
     - 411.8 ps
     - 435.7 ps
     - 411.7 ps
     - 435.6 ps
   * - Latest port register after the mean, SS
     - 31.9 ps
     - 40.9 ps
     - 31.9 ps
     - 41.0 ps
   * - Pixel inputs, setup / hold
     - +280.7 / +21.6 ps
     - +266.6 / +13.7 ps
     - +280.0 / +21.6 ps
     - +268.4 / +13.6 ps
   * - False-color outputs, setup
     - +216.9 ps
     - +230.8 ps
     - +104.6 ps
     - +116.0 ps
   * - Readout outputs, setup / hold
     - +247.4 / +41.4 ps
     - +256.6 / +46.2 ps
     - +27.3 / +138.2 ps
     - +15.1 / +143.3 ps
   * - ``ro_ready``, setup / hold
     - +122.5 / +36.3 ps
     - +139.0 / +29.0 ps
     - +72.6 / at least +41.1 ps
     - +41.8 / at least +44.6 ps
   * - Metadata outputs, setup
     - +132.2 ps
     - +116.0 ps
     - +132.9 ps
     - +114.2 ps
   * - ``rst_n`` to its synchronizer
     - +852.4 ps
     - +844.2 ps
     - +852.4 ps
     - +844.2 ps
   * - Scan inputs, hold at FF
     - +16.3 ps
     - +27.7 ps
     - +16.3 ps
     - +29.3 ps
   * - SLVT share of the top
     - 20.0%
     - 22.5%
     - 20.3%
     - 22.1%
   * - Static IR drop of the slice, VDD / VSS
     - 1.052% / 1.093%
     - 0.891% / 1.025%
     - same slice
     - same slice
   * - Static IR drop of the top, VDD / VSS
     - 0.812% / 0.888%
     - 0.910% / 0.867%
     - 0.818% / 0.895%
     - 0.910% / 0.868%
   * - Static IR drop over both levels, VDD / VSS
     - 1.864% / 1.982%
     - 1.801% / 1.892%
     - 1.870% / 1.988%
     - 1.801% / 1.893%
   * - Block power at TT, workload run
     - 230.6 mW
     - 228.2 mW
     - 230.6 mW
     - 228.2 mW
   * - Cells of a slice
     - 47,282
     - 47,265
     - same slice
     - same slice
   * - Cells of the top, slices excluded
     - 13,047
     - 14,193
     - 13,492
     - 14,600
   * - Top-level cells that the late change added, resized or moved
     - \-
     - \-
     - 514
     - 577

The top's cells grew for the reason given in section 4, and the slice's
figures are nearly unchanged. The other figures of this summary differ from
release 1.0's by less than 5 ps, or by less than 0.5% of the figure.

9. Limitations and estimates
============================

Sign-off binds the first port entry that matches a port, and the included
limits' ``fc_*`` (376 ps) and ``ro_*`` (425 ps) entries come before revision
B's own 489 ps and 470 ps entries. Its ``sdc`` check therefore never holds
revision B's constraints to revision B's budgets. ``make check-eco-sdc``
stands in and found 0 of 79 port budgets missed in revision B's constraints
(R11-eco-layout). It remains open as a limitation of the tool.

The SRAM has a typical view only, derated by 10% at every corner, and counts
1.5 mW in sign-off's power. Timing into and out of the SRAMs, the power and
the IR drops rest on that view and are estimates. The top times the slices by
their views. Flat timing across both levels is given by R11-own, R11-own-eco
and R11-own-a1 for setup at SS and hold at FF only.

Some checks of R11 rest on samples or on what the kit provides, as follows.

* The DRC deck ran on 40 of each slice's 196 windows and on 404 of each top's
  2,016 windows. No marker was found beyond the classes that stock blocks
  break too.
* ASAP7 has no LVS deck, so LVS traced the metal and vias of the GDS to the
  cells' pins and extracted no device. The kit has no antenna rules.
* The slice's equivalence with the RTL proved 8,292 of its 9,322 register
  next states (8,290 in A1), and the other 1,030 (1,032) compare points rest
  on 64 random runs of 20,000 cycles with no difference (R11-slice,
  R11-slice-a1). The top's proofs are complete in every revision.
* One set of extraction rules serves the slow and the fast corner.
