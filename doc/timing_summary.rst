==============================
Sorocaba-HGA timing summary
==============================

1. Design
=========

Sorocaba-HGA is an eight-slice HDR gamut and luminance analyzer on ASAP7 at
1.0625 GHz. It is delivered in two revisions: the base revision, and
revision B, the late change that moves the readout stream to the south edge on
the routed base database. This summary holds each target of the statement of
work against the figure measured for each revision.

Every figure comes from run R, ``make signoff`` on a clean checkout of commit
``b346d18``, or from a script run afterwards on its databases. The parts of R
and those scripts are named in the following table.

============ ======================================================= ==========================================
Run          Command                                                 Input
============ ======================================================= ==========================================
R-slice      ``signoff run signoff/hga_slice.toml --record``         routed slice
R-top        ``signoff run signoff/hga_top.toml --record``           routed base top
R-eco        ``signoff run signoff/hga_top_eco.toml --record``       routed revision B
R-eco-layout ``make final-top-eco handoff-top-eco equiv-top-eco      routed base top
             check-eco-sdc``
R-own        ``make own-layout-checks``                              routed netlists and parasitics of the
                                                                     slice and the base top, placed DEFs
R-own-eco    ``make own-layout-checks``                              the same with revision B's netlist,
                                                                     parasitics, constraints and chains
R-ir         ``make ir-sum``, once for each revision                 reports of R-slice and of R-top or R-eco
R-pins       ``python3 scripts/pin_map.py``                          final DEF of each revision, after R
R-measure    ``scripts/measure_slice.py``,                           routed DEFs of R, after R
             ``scripts/measure_top.py``,
             ``scripts/cells_by_kind.py``
============ ======================================================= ==========================================

Slack is sign-off's, on extracted parasitics with propagated clocks and 5%
early and late derates. Setup is judged at SS (0.63 V, 100 C) and hold at FF.
The slice is the same in both revisions, so its figures are given once.

Both revisions pass sign-off: R-slice, R-top and R-eco each end with
``SIGNOFF PASS``, and every step of R passed. Every target below is met except
the statement of work's cell-count estimates, which are exceeded (section 4).

2. Clocks and modes
===================

The clock and mode targets are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 20 10 10

   * - Target
     - Specification
     - Base
     - Revision B
     - Run
     - Status
   * - Core clock at SS, setup in ``func``, slice / top / flat
     - 941.2 ps, slack at least 0
     - +24.7 / +76.7 / +6.8 ps
     - +24.7 / +27.3 / +6.8 ps
     - R-slice, R-top, R-eco, R-own, R-own-eco
     - met
   * - Register port clock, 100 MHz, asynchronous
     - 10 ns, crossings bounded
     - outputs +5,710.6 ps, crossings pass
     - outputs +5,710.7 ps, crossings pass
     - R-top, R-eco
     - met
   * - Setup and hold uncertainty
     - 28 ps and 8 ps
     - applied at every corner in both modes
     - applied at every corner in both modes
     - R-top, R-eco
     - met
   * - Hold at FF, slice / top / flat
     - slack at least 0
     - +9.1 / +12.3 / +9.2 ps
     - +9.1 / +12.3 / +9.2 ps
     - R-slice, R-top, R-eco, R-own, R-own-eco
     - met
   * - Scan shift at 100 MHz, setup, slice / top / flat
     - 10 ns, slack at least 0
     - +6,784.5 / +647.9 / +645.4 ps
     - +6,784.5 / +647.9 / +645.4 ps
     - R-slice, R-top, R-eco, R-own, R-own-eco
     - met
   * - Full scan, clock gates per slice and per SRAM bank
     - every flop in a chain
     - 36 chains hold all 9,318 flops of each slice and 1,458 of the top,
       4 clock gates a slice, shift passes every chain
     - same chains, shift passes every chain
     - R-own, R-own-eco, R-measure
     - met
   * - Clock insertion, block pin to every flop and SRAM, SS
     - at most 595 ps
     - 430.1 ps
     - 430.0 ps
     - R-own, R-own-eco
     - met
   * - Clock skew over every flop and SRAM, SS
     - at most 100 ps
     - 34.0 ps
     - 34.1 ps
     - R-own, R-own-eco
     - met

In revision B the top's worst setup path is the readout output
``ro_data[17]`` (section 3). The chain lengths are 2,329 and 2,330 flops in
the slices and 438, 439, 439 and 142 in the top, which add up to every flop of
each level. The four clock gates of a slice are its ICG cells, counted on the
routed slice (R-measure).

3. Port budgets
===============

The port budgets are counted from the mean clock arrival at the port
registers. Their worst slack is listed in the following table, setup at SS
and hold at FF, taken from sign-off's own timing tables of R-top and R-eco.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 20 10 10

   * - Target
     - Specification
     - Base
     - Revision B
     - Run
     - Status
   * - Pixel inputs, west edge
     - input 330 ps
     - setup +280.7 ps, hold +21.6 ps
     - setup +280.0 ps, hold +21.6 ps
     - R-top, R-eco
     - met
   * - False-color outputs, east edge
     - output 376 ps, 489 ps in revision B
     - setup +216.9 ps, hold +60.0 ps
     - setup +104.6 ps, hold +60.0 ps
     - R-top, R-eco
     - met
   * - Readout stream outputs, north edge, south in revision B
     - output 425 ps, 470 ps in revision B
     - setup +247.4 ps, hold +41.4 ps
     - setup +27.3 ps, hold +138.2 ps
     - R-top, R-eco
     - met
   * - ``ro_ready``, north edge, south in revision B
     - input 425 ps, 470 ps in revision B
     - setup +122.5 ps, hold +36.3 ps
     - setup +72.6 ps, hold at least +41.1 ps
     - R-top, R-eco
     - met
   * - Metadata outputs, north edge
     - output 425 ps
     - setup +132.2 ps, hold +41.0 ps
     - setup +132.9 ps, hold +41.0 ps
     - R-top, R-eco
     - met
   * - Register port, north edge
     - 4 ns
     - setup +5,838.3 ps at the inputs and +5,710.6 ps at the outputs,
       hold +15.0 ps
     - setup +5,838.3 ps and +5,710.7 ps, hold +15.0 ps
     - R-top, R-eco
     - met
   * - Resets, to the first synchronizer flop
     - at most 0.94 ns
     - ``rst_n`` +852.4 ps, ``reg_rst_n`` +861.2 ps
     - ``rst_n`` +852.4 ps, ``reg_rst_n`` +861.2 ps
     - R-top, R-eco
     - met
   * - Port registers against their mean clock arrival, SS
     - within sign-off's port skew limit of 47.06 ps
     - 31.9 ps
     - 31.9 ps
     - R-top, R-eco
     - met

The slack of a group is the worst endpoint slack among the paths that start
or end at its ports. At FF no endpoint of R-eco has its worst hold path from
``ro_ready``, so that figure is the worst hold slack of the arbiter's data
pins, a lower bound. Revision B's constraints set its own budgets, and ``make
check-eco-sdc`` found 0 of 79 port budgets missed in them (R-eco-layout).

4. Physical targets
===================

The physical targets are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 20 10 10

   * - Target
     - Specification
     - Base
     - Revision B
     - Run
     - Status
   * - Slice outline and utilization
     - near square, 53%
     - 135.648 x 135.000 µm, 53.8% placed and 55.0% routed
     - same slice
     - R-own, R-slice
     - met at freeze
   * - Top outline and channels
     - about 2:1, channels at most 12 µm
     - 625.536 x 311.040 µm (2.01:1), channels of 10.34 to 10.39 µm between
       columns and 8.64 µm between the rows
     - same outline, held by the frozen check
     - R-own, R-eco
     - met
   * - Routing layers, slice / top
     - M1 to M6 / M1 to M7
     - no net above M6 / M7
     - no net above M7
     - R-slice, R-top, R-eco
     - met
   * - SLVT share of cells, slice / top
     - at most 32%
     - 7.0% / 20.0%
     - 7.0% / 20.3%
     - R-measure
     - met
   * - Static IR drop over both levels, VDD / VSS
     - at most 3% a rail, SRAM at 1.5 mW
     - 1.864% / 1.982% (estimate)
     - 1.870% / 1.988% (estimate)
     - R-ir
     - met
   * - Static IR drop of the slice, VDD / VSS
     - its 1.5% share
     - 1.052% / 1.093% (estimate)
     - same slice
     - R-slice
     - met
   * - Static IR drop of the top, VDD / VSS
     - its 1.5% share
     - 0.812% / 0.888% (estimate)
     - 0.818% / 0.895% (estimate)
     - R-top, R-eco
     - met
   * - Cells of a slice
     - 27,000 estimated
     - 47,282
     - same slice
     - R-slice
     - over the estimate
   * - Cells of the top, slices excluded
     - 12,000 estimated
     - 13,047
     - 13,492
     - R-top, R-eco
     - over the estimate
   * - Cells in all
     - 228,000 estimated
     - 391,303
     - 391,748
     - R-slice, R-top, R-eco
     - over the estimate
   * - SRAM macros
     - 64
     - 64
     - 64
     - R-slice, R-top
     - met
   * - DRC and LVS, slice / top
     - no error beyond a stock block's
     - pass / pass
     - pass / pass
     - R-slice, R-top, R-eco
     - met

The utilization was set at RTL freeze from the placed netlist, which the
measurement script holds to a window of 51% to 55% (R-own). The routed slice
reads 55.0%, because routing adds hold and repair buffers. The cell counts are
sign-off's placed cells, without taps, end caps and fill. They are above the
statement of work's estimates at every segment count, and the corrected plan
is in *Sorocaba-HGA specification*, section 10. The IR drops are in percent
of the 0.7 V supply, as sign-off states them.

5. Function at speed
====================

The testbench's figures at speed are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 20 10 10

   * - Target
     - Specification
     - Base
     - Revision B
     - Run
     - Status
   * - Pixel latency, ``pix_*`` to ``fc_*``
     - constant, at most 22 cycles
     - 21 cycles in every run
     - 21 cycles in every run
     - R-top, R-eco
     - met
   * - Flat-field throughput a slice
     - 1.06 Gpixel/s
     - 1.0625 Gpixel/s
     - 1.0625 Gpixel/s
     - R-top, R-eco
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
     - set in revision B's constraints, setup slack +104.6 ps
     - R-eco-layout, R-eco
   * - Readout stream on the south edge
     - 470 ps output delay
     - 134 pins on the south edge, setup slack +27.3 ps
     - R-pins, R-eco
   * - Top-level cells added, resized or moved
     - at most 1,500, no new flops
     - 514 changed (451 added, 56 resized, 7 moved), 6 removed, no flop
       added
     - R-eco-layout, R-eco
   * - Clock tree and slice databases
     - frozen
     - ports, logic, clock tree and outline unchanged against the base's
       routed layout, and the slices are the same views as in the base
     - R-eco
   * - Equivalence with the frozen RTL
     - proved
     - the equivalence check passed on the final netlist, with ``scan_en``
       at 0 and the slices compared at their pins, and sign-off's ``equiv``
       and ``rtl`` checks pass
     - R-eco-layout, R-eco
   * - Sign-off at the same limits
     - pass
     - ``SIGNOFF PASS``, 30 checks passed
     - R-eco

The cells that the late change touched, from the change's own cell report, are
listed by kind in the following table.

=============== ====== ================================================================
Kind            Count  Cells
=============== ====== ================================================================
added           451    134 port buffers, 134 channel repeaters, 132 north repeaters,
                       51 repair cells (32 buffers, 19 inverters)
resized         56     50 threshold swaps, one of them on a register, and 6 size changes
moved           7      5 resized cells legalized, 2 cells moved
removed         6      3 repair buffers, 2 hold buffers and the base's ``ro_ready`` port
                       buffer
=============== ====== ================================================================

The report ends with ``cells added 451 resized 56 moved 7 removed 6``, and
R-eco recorded the same four figures, with 711 nets rerouted. No flop was
added. The one register touched is the arbiter's ``skid_valid``,
swapped from LVT to RVT in its own size.

7. Limitations and estimates
============================

Sign-off binds the first port entry that matches a port, and the included
limits' ``fc_*`` (376 ps) and ``ro_*`` (425 ps) entries come before revision
B's own 489 ps and 470 ps entries. Its ``sdc`` check therefore never holds
revision B's constraints to revision B's budgets. ``make check-eco-sdc``
stands in and found 0 of 79 port budgets missed in revision B's constraints
(R-eco-layout). It remains open as a limitation of the tool.

The SRAM has a typical view only, derated by 10% at every corner, and counts
1.5 mW in sign-off's power. Timing into and out of the SRAMs, the power and
the IR drops rest on that view and are estimates. The top times the slices by
their views. Flat timing across both levels is given by R-own and R-own-eco
for setup at SS and hold at FF only.

Some checks of R rest on samples or on what the kit provides, as follows.

* The DRC deck ran on 40 of the slice's 196 windows and on 404 of each top's
  2,016 windows. No marker was found beyond the classes that stock blocks
  break too.
* ASAP7 has no LVS deck, so LVS traced the metal and vias of the GDS to the
  cells' pins and extracted no device. The kit has no antenna rules.
* The slice's equivalence with the RTL proved 8,292 of its 9,322 register next
  states, and the other 1,030 compare points rest on 64 random runs of 20,000
  cycles with no difference (R-slice). The top's proofs are complete in both revisions.
* One set of extraction rules serves the slow and the fast corner.
