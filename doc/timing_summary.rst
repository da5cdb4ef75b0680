==============================
Sorocaba-HGA timing summary
==============================

1. Design
=========

Sorocaba-HGA is an eight-slice HDR gamut and luminance analyzer on ASAP7 at
1.0625 GHz. Release 1.2 delivers it in three revisions and recovers power in
the slice, where synthesis now puts the registers that load through an enable
behind clock gates. The base revision and revision B, the late change that
moves the readout stream to the south edge on the routed base database, were
laid out again on the new slice. Revision A1 is a metal-only fix of the slice,
which shows the overlay colors only from zone 1 up, made again on the routed
slice of release 1.2, and its top is the base top's layout with A1's slice.
Nothing at the ports of the slice or of the block changes in A1. This summary
holds each target of the statement of work, and the power goals of release
1.2, against the figure measured for each revision.

Every figure comes from run R12, ``make signoff`` on a clean checkout of
commit ``6394827``, or from a script run afterwards on its databases. The
parts of R12 and those scripts are named in the following table.

============== ======================================================= ==========================================
Run            Command                                                 Input
============== ======================================================= ==========================================
R12-slice      ``signoff run signoff/hga_slice.toml --record``         routed slice
R12-slice-a1   ``signoff run signoff/hga_slice_a1.toml --record``      routed A1 slice, frozen against the
                                                                       routed slice
R12-top        ``signoff run signoff/hga_top.toml --record``           routed base top
R12-eco        ``signoff run signoff/hga_top_eco.toml --record``       routed revision B
R12-top-a1     ``signoff run signoff/hga_top_a1.toml --record``        the base top's routed layout with A1's
                                                                       slice
R12-eco-layout ``make final-top-eco handoff-top-eco equiv-top-eco      routed base top
               check-eco-sdc``
R12-a1-layout  ``make final-slice-a1 views-slice-a1 synth-slice-a1     routed slice and base top
               check-a1-abstract handoff-slice-a1 a1-bench
               a1-bench-netlist check-handoff-sdc final-top-a1
               handoff-top-a1 equiv-slice-a1``
R12-own        ``make own-layout-checks``                              routed netlists and parasitics of the
                                                                       slice and the base top, placed DEFs
R12-own-eco    ``make own-layout-checks``                              the same with revision B's netlist,
                                                                       parasitics, constraints and chains
R12-own-a1     ``make own-layout-checks``                              the same with A1's slice netlist and
                                                                       parasitics and A1's top netlist
R12-a1-bad     ``make own-checks-a1-bad``                              the overlay run on the frozen RTL and on
                                                                       the base's routed slice
R12-ir         ``make ir-sum``, once for each revision                 reports of R12-slice or R12-slice-a1,
                                                                       and of R12-top, R12-eco or R12-top-a1
R12-power      ``make power-breakdown activity-by-unit``               sign-off folders of R12-slice and R12-top
R12-pins       ``python3 scripts/pin_map.py``                          final DEF of each revision, after R12
R12-measure    ``scripts/measure_slice.py``,                           routed DEFs of R12, after R12
               ``scripts/measure_top.py``,
               ``scripts/cells_by_kind.py``
============== ======================================================= ==========================================

Slack is sign-off's, on extracted parasitics with propagated clocks and 5%
early and late derates. Setup is judged at SS (0.63 V, 100 C) and hold at FF.
The base revision and revision B share one slice, so its figures are given
once for both.

All three revisions pass sign-off. R12-slice, R12-slice-a1, R12-top, R12-eco
and R12-top-a1 each end with ``SIGNOFF PASS``, and every step of R12 passed
(``signoff: 20 passed, 0 open, 0 failed``, in 154 minutes). Every target
below is met except the statement of work's cell-count estimates, which are
exceeded (section 4), and both power goals of release 1.2 are met
(section 5). R12 is the second release run of release 1.2. The first, on
commit ``81f0ecf``, was stopped when flat setup missed by 4.5 ps from a scan
input into slice 3, and commit ``6394827`` places the scan pins anew
(*Release 1.2: clock gates in the slice*, section 5). The figures of release
1.1 are compared with these in section 9.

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
     - +40.5 / +56.1 / +23.3 ps
     - +40.5 / +38.1 / +23.3 ps
     - +40.5 / +56.1 / +23.3 ps
     - R12-slice, R12-slice-a1, R12-top, R12-eco, R12-top-a1, R12-own,
       R12-own-eco, R12-own-a1
     - met
   * - Register port clock, 100 MHz, asynchronous
     - 10 ns, crossings bounded
     - outputs +5,673.3 ps, crossings pass
     - outputs +5,673.3 ps, crossings pass
     - outputs +5,673.3 ps, crossings pass
     - R12-top, R12-eco, R12-top-a1
     - met
   * - Setup and hold uncertainty
     - 28 ps and 8 ps
     - applied at every corner in both modes
     - applied at every corner in both modes
     - applied at every corner in both modes
     - R12-top, R12-eco, R12-top-a1
     - met
   * - Hold at FF, slice / top / flat
     - slack at least 0
     - +10.0 / +6.9 / +10.2 ps
     - +10.0 / +7.0 / +10.2 ps
     - +10.0 / +6.9 / +10.2 ps
     - R12-slice, R12-slice-a1, R12-top, R12-eco, R12-top-a1, R12-own,
       R12-own-eco, R12-own-a1
     - met
   * - Scan shift at 100 MHz, setup, slice / top / flat
     - 10 ns, slack at least 0
     - +6,779.8 / +585.2 / +578.6 ps
     - +6,779.8 / +585.3 / +578.8 ps
     - +6,778.7 / +585.2 / +578.6 ps
     - R12-slice, R12-slice-a1, R12-top, R12-eco, R12-top-a1, R12-own,
       R12-own-eco, R12-own-a1
     - met
   * - Full scan, clock gates per slice and per SRAM bank
     - every flop in a chain
     - 36 chains hold all 9,318 flops of each slice and 1,458 of the top,
       157 clock gates a slice, shift passes every chain
     - same chains, shift passes every chain
     - same chains, shift passes every chain
     - R12-own, R12-own-eco, R12-own-a1, R12-measure
     - met
   * - Clock insertion, block pin to every flop and SRAM, SS
     - at most 595 ps
     - 432.0 ps
     - 434.7 ps
     - 432.0 ps
     - R12-own, R12-own-eco, R12-own-a1
     - met
   * - Clock skew over every flop and SRAM, SS
     - at most 100 ps
     - 29.9 ps
     - 30.2 ps
     - 29.9 ps
     - R12-own, R12-own-eco, R12-own-a1
     - met

The top's worst setup path runs from the broadcast's ``bus_addr[5]`` register
into slice 7's ``cfg_addr[5]`` pin, in the base revision and in revision A1.
In revision B it is the readout output ``ro_data[71]`` (section 3). The top's
worst hold path, in every revision, is the scan input ``scan_in[34]`` into the
first flop of a top chain (section 3). The chain lengths are 2,329 and 2,330
flops in the slices and 438, 439, 439 and 142 in the top, which add up to
every flop of each level. The spare flops are in no chain. The 157 clock gates
of a slice are its ICG cells, counted on the routed slice (R12-measure). They
are the root gate and the three SRAM bank gates of the RTL, and the 153 gates
that synthesis infers below them (*Sorocaba-HGA specification*, section 12.3).
The worst flat setup path in ``func`` lies inside each slice's linearizer,
from ``s11_fraction`` to ``s12_slope``.

3. Port budgets
===============

The port budgets are counted from the mean clock arrival at the port
registers. Their worst slack is listed in the following table, setup at SS
and hold at FF, taken from sign-off's own timing tables of R12-top, R12-eco
and R12-top-a1.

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
     - setup +253.4 ps, hold +21.1 ps
     - setup +252.8 ps, hold +20.8 ps
     - setup +253.4 ps, hold +21.1 ps
     - R12-top, R12-eco, R12-top-a1
     - met
   * - False-color outputs, east edge
     - output 376 ps, 489 ps in revision B
     - setup +243.1 ps, hold +59.7 ps
     - setup +130.2 ps, hold +59.7 ps
     - setup +243.1 ps, hold +59.7 ps
     - R12-top, R12-eco, R12-top-a1
     - met
   * - Readout stream outputs, north edge, south in revision B
     - output 425 ps, 470 ps in revision B
     - setup +241.4 ps, hold +53.8 ps
     - setup +38.1 ps, hold +131.7 ps
     - setup +241.4 ps, hold +53.8 ps
     - R12-top, R12-eco, R12-top-a1
     - met
   * - ``ro_ready``, north edge, south in revision B
     - input 425 ps, 470 ps in revision B
     - setup +141.3 ps, hold +32.5 ps
     - setup +85.0 ps, hold at least +31.7 ps
     - setup +141.3 ps, hold +32.5 ps
     - R12-top, R12-eco, R12-top-a1
     - met
   * - Metadata outputs, north edge
     - output 425 ps
     - setup +140.3 ps, hold +47.4 ps
     - setup +140.4 ps, hold +47.4 ps
     - setup +140.3 ps, hold +47.4 ps
     - R12-top, R12-eco, R12-top-a1
     - met
   * - Register port, north edge
     - 4 ns
     - setup +5,839.3 ps at the inputs and +5,673.3 ps at the
       outputs, hold +12.9 ps
     - setup +5,839.3 ps and +5,673.3 ps, hold +12.9 ps
     - setup +5,839.3 ps and +5,673.3 ps, hold +12.9 ps
     - R12-top, R12-eco, R12-top-a1
     - met
   * - Resets, to the first synchronizer flop
     - at most 0.94 ns
     - ``rst_n`` +841.9 ps, ``reg_rst_n`` +862.4 ps
     - ``rst_n`` +841.9 ps, ``reg_rst_n`` +862.1 ps
     - ``rst_n`` +841.9 ps, ``reg_rst_n`` +862.4 ps
     - R12-top, R12-eco, R12-top-a1
     - met
   * - Port registers against their mean clock arrival, SS
     - within sign-off's port skew limit of 47.06 ps
     - 20.8 ps
     - 21.1 ps
     - 20.8 ps
     - R12-top, R12-eco, R12-top-a1
     - met

The slack of a group is the worst endpoint slack among the paths that start
or end at its ports. At FF no endpoint of R12-eco has its worst hold path
from ``ro_ready``, so that figure is the worst hold slack of the D pins of
the arbiter's output registers, which ``ro_ready`` reaches, and is a lower
bound. Revision B's constraints set its own budgets, and ``make
check-eco-sdc`` found 0 of 79 port budgets missed in them (R12-eco-layout).
The latest port register at SS is ``u_reset_sync.slice_rst_n[4]``, a flop of
the slices' reset distribution that ends a top chain and so drives
``scan_out[32]``, in every revision. It is clocked 20.8 ps after the mean in
the base revision and in revision A1 and 21.1 ps in revision B.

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
     - 135.648 x 135.000 µm, 50.4% placed and 52.2% routed
     - same slice
     - same outline and cells, held by the frozen check
     - R12-own, R12-measure, R12-slice-a1
     - met at freeze
   * - Top outline and channels
     - about 2:1, channels at most 12 µm
     - 625.536 x 311.040 µm (2.01:1), channels of 10.34 to 10.39 µm between
       columns and 8.64 µm between the rows
     - same outline, held by the frozen check
     - the base top's layout
     - R12-own, R12-eco, R12-top-a1
     - met
   * - Routing layers, slice / top
     - M1 to M6 / M1 to M7
     - no net above M6 / M7
     - no net above M7
     - no net above M6 / M7
     - R12-slice, R12-slice-a1, R12-top, R12-eco, R12-top-a1
     - met
   * - SLVT share of cells, slice / top, spares aside (with spares)
     - at most 32%
     - 11.3% / 22.7% (11.1% / 22.5%)
     - 11.3% / 24.5% (11.1% / 24.3%)
     - 11.3% / 22.7% (11.1% / 22.5%)
     - R12-measure
     - met
   * - Static IR drop over both levels, VDD / VSS
     - at most 3% a rail, SRAM at 1.5 mW
     - 1.899% / 1.979% (estimate)
     - 1.905% / 1.989% (estimate)
     - 1.899% / 1.979% (estimate)
     - R12-ir
     - met
   * - Static IR drop of the slice, VDD / VSS
     - its 1.5% share
     - 1.147% / 1.244% (estimate)
     - same slice
     - 1.147% / 1.244% (estimate)
     - R12-slice, R12-slice-a1
     - met
   * - Static IR drop of the top, VDD / VSS
     - its 1.5% share
     - 0.752% / 0.735% (estimate)
     - 0.758% / 0.745% (estimate)
     - 0.752% / 0.735% (estimate)
     - R12-top, R12-eco, R12-top-a1
     - met
   * - Cells of a slice
     - 27,000 estimated
     - 40,675
     - same slice
     - 40,675
     - R12-measure
     - over the estimate
   * - Cells of the top, slices excluded
     - 12,000 estimated
     - 13,938
     - 14,158
     - 13,938
     - R12-measure
     - over the estimate
   * - Cells in all
     - 228,000 estimated
     - 339,338
     - 339,558
     - 339,338
     - R12-measure
     - over the estimate
   * - SRAM macros
     - 64
     - 64
     - 64
     - 64
     - R12-slice, R12-top
     - met
   * - DRC and LVS, slice / top
     - no error beyond a stock block's
     - pass / pass
     - pass / pass
     - pass / pass
     - R12-slice, R12-slice-a1, R12-top, R12-eco, R12-top-a1
     - met

The outline was set at RTL freeze from the placed netlist without spare
cells, at 53%, and is locked. The clock gates took the enable multiplexers
out of the slice, so its placed cells now fill 50.4% of that outline, which
the measurement script holds to the 55% ceiling alone (R12-own,
*Sorocaba-HGA specification*, section 7.4). The routed slice reads 52.2%,
because routing adds hold and repair buffers, and 52.4% with the spares. The
cell counts are placed cells without the spare cells, taps, end caps and fill
(``scripts/cells_by_kind.py``), and the counts by kind are compared with
release 1.1's in *Sorocaba-HGA specification*, section 10.5. The spare cells
are 450 in each slice and 135 in the top, 3,735 in all, and sign-off counts
them among its placed cells (41,125 and 14,073). The counts are above the
statement of work's estimates at every segment count, and the corrected plan
is in *Sorocaba-HGA specification*, section 10. The IR drops are in
percent of the 0.7 V supply, as sign-off states them. The SLVT share counts
SLVT standard cells over placed standard cells, with fill, taps, ties and
macros left out, by one rule at both levels, and is given without the spare
cells and with them (*Sorocaba-HGA specification*, section 12.4). Revision
A1's slice has the base slice's cells, and its top is the base top.

5. Power
========

The power goals of release 1.2 are listed in the following table. Sign-off
measures power on the testbench's workload run, in mode ``func`` at the TT
corner, over the whole run of 21,905.128 ns (``workload_ns``) at both levels,
with each SRAM at 1.5 mW.

.. list-table::
   :header-rows: 1
   :widths: 20 13 16 16 16 11 8

   * - Goal
     - Limit
     - Base
     - Revision B
     - Revision A1
     - Run
     - Status
   * - Power of a slice on the workload run
     - at most 23.9 mW
     - 23.16 mW
     - same slice
     - 23.16 mW
     - R12-slice, R12-slice-a1
     - met
   * - Power of the block on the workload run
     - at most 194.0 mW
     - 188.4 mW
     - 188.4 mW
     - 188.3 mW
     - R12-top, R12-eco, R12-top-a1
     - met

Both goals are met on the workload. The block's figure counts each slice at
the 23.16 mW of its own run, and the top's own logic takes 3.09 mW of it
(R12-power). In release 1.1 the slice drew 28.09 mW and the block 228.2 mW
on the same run, mode and corner (run R11). The workload has a valid pixel in
26.4% of the cycles, and a 12G-SDI stream in about 55.9% of the cycles of an
active line. Scaled to that share by the method of *Power of release 1.1 by
group and unit*, section 5, the slice would draw about 23.80 mW and the block
about 193.5 mW, against 28.5 mW and 231.6 mW in release 1.1 (R12-power). This
estimate is not measured by any run.

6. Function at speed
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
     - R12-top, R12-eco, R12-top-a1
     - met
   * - Flat-field throughput a slice
     - 1.06 Gpixel/s
     - 1.0625 Gpixel/s
     - 1.0625 Gpixel/s
     - 1.0625 Gpixel/s
     - R12-top, R12-eco, R12-top-a1
     - met

7. Late change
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
     - set in revision B's constraints, setup slack +130.2 ps
     - R12-eco-layout, R12-eco
   * - Readout stream on the south edge
     - 470 ps output delay
     - 134 pins on the south edge, setup slack +38.1 ps
     - R12-pins, R12-eco
   * - Top-level cells added, resized or moved
     - at most 1,500, no new flops
     - 703 changed (327 added, 248 resized, 128 moved), 107 removed, no
       flop added
     - R12-eco-layout, R12-eco
   * - Clock tree and slice databases
     - frozen
     - ports, logic, clock tree and outline unchanged against the base's
       routed layout, and the slices are the same views as in the base
     - R12-eco
   * - Equivalence with the frozen RTL
     - proved
     - the equivalence check passed on the final netlist, with ``scan_en``
       at 0 and the slices compared at their pins, and sign-off's ``equiv``
       and ``rtl`` checks pass
     - R12-eco-layout, R12-eco
   * - Sign-off at the same limits
     - pass
     - ``SIGNOFF PASS``, 30 checks passed
     - R12-eco

The cells that the late change touched, from the change's own cell report, are
listed by kind in the following table.

=============== ====== ================================================================
Kind            Count  Cells
=============== ====== ================================================================
added           327    134 port buffers, 134 channel repeaters, 16 north repeaters,
                       43 repair cells (7 buffers, 36 inverters)
resized         248    149 threshold swaps and 99 size changes, 94 of them with a swap,
                       one register among them
moved           128    98 resized cells at their legalized places and 30 others
removed         107    106 hold buffers of the base layout and the base's ``ro_ready``
                       port buffer
=============== ====== ================================================================

The report ends with ``cells added 327 resized 248 moved 128 removed 107``,
and R12-eco recorded the same four figures, with 890 nets rerouted
(860 in release 1.1, run R11). No flop was added. The one register touched is
the arbiter's ``skid_valid``, changed from SLVT to RVT at ``SDFHx4``. The
change's repair may rework only the readout stream's cells (951 of them in
R12). It took out the hold buffers above and moved 24 cells off the supply
rails that sag most (the change's log).

8. Revision A1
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
     - R12-a1-layout, R12-a1-bad
   * - Metal-only change on the spare cells
     - no cell added, removed, moved or resized
     - six spares of cluster 22 rewired, 17 nets routed again, every cell
       and the fill at their places, base layers, pins, pin order, outline
       and clock tree unchanged against the routed slice
     - R12-a1-layout, R12-slice-a1
   * - Timing through the change
     - slack at least 0
     - setup +195.4 ps at SS and hold +119.1 ps at FF, from the router's
       extraction
     - R12-a1-layout
   * - Ports of the slice and the block
     - unchanged
     - A1's slice abstract is identical to the base's, and A1's top is the
       base top's routed layout itself, which A1's sign-off configuration
       names, with A1's slice in its eight places
     - R12-a1-layout, R12-top-a1
   * - Equivalence with the A1 RTL
     - proved
     - the equivalence check passed on the routed A1 slice, with
       ``scan_en`` at 0, and sign-off's ``equiv`` and ``rtl`` checks pass
       at both levels
     - R12-a1-layout, R12-slice-a1, R12-top-a1
   * - Sign-off at the same limits
     - pass
     - ``SIGNOFF PASS``, 29 checks passed for the slice and 29 for
       the top
     - R12-slice-a1, R12-top-a1

The change takes the nearest free spare of each kind to a point between the
zone registers and the select, so on the slice of release 1.2 its six spares
come from cluster 22, where release 1.1 used cluster 16. The change and the
paths through it are described, for release 1.1, in *Revision A1: overlay
held off in zone 0* in ``runs/``.

9. Release 1.1
==============

Release 1.1 was signed off in run R11, ``make signoff`` on a clean checkout of
commit ``e42579f``. Its figures that differ from R12's by more than noise are
listed in the following table. The steps of R12 are recorded in *Release 1.2:
make signoff, run R12*.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Base, R11
     - Base, R12
     - Revision B, R11
     - Revision B, R12
   * - Slice setup slack at SS
     - +23.1 ps
     - +40.5 ps
     - same slice
     - same slice
   * - Top setup slack at SS
     - +72.7 ps
     - +56.1 ps
     - +15.1 ps
     - +38.1 ps
   * - Top hold slack at FF
     - +13.0 ps
     - +6.9 ps
     - +13.0 ps
     - +7.0 ps
   * - Flat setup slack at SS, ``func`` / ``shift``
     - +14.1 / +644.2 ps
     - +23.3 / +578.6 ps
     - +14.1 / +644.2 ps
     - +23.3 / +578.8 ps
   * - Top setup slack at SS, ``shift``
     - +647.9 ps
     - +585.2 ps
     - +647.9 ps
     - +585.3 ps
   * - Clock insertion at SS
     - 469.0 ps
     - 432.0 ps
     - 469.0 ps
     - 434.7 ps
   * - Mean clock arrival at the port registers, SS
     - 435.7 ps
     - 412.2 ps
     - 435.6 ps
     - 416.6 ps
   * - Latest port register after the mean, SS
     - 40.9 ps
     - 20.8 ps
     - 41.0 ps
     - 21.1 ps
   * - Pixel inputs, setup / hold
     - +266.6 / +13.7 ps
     - +253.4 / +21.1 ps
     - +268.4 / +13.6 ps
     - +252.8 / +20.8 ps
   * - False-color outputs, setup
     - +230.8 ps
     - +243.1 ps
     - +116.0 ps
     - +130.2 ps
   * - Readout outputs, setup / hold
     - +256.6 / +46.2 ps
     - +241.4 / +53.8 ps
     - +15.1 / +143.3 ps
     - +38.1 / +131.7 ps
   * - ``ro_ready``, setup / hold
     - +139.0 / +29.0 ps
     - +141.3 / +32.5 ps
     - +41.8 / at least +44.6 ps
     - +85.0 / at least +31.7 ps
   * - Metadata outputs, setup
     - +116.0 ps
     - +140.3 ps
     - +114.2 ps
     - +140.4 ps
   * - Register port outputs, setup
     - +5,711.4 ps
     - +5,673.3 ps
     - +5,712.1 ps
     - +5,673.3 ps
   * - Scan inputs, hold at FF
     - +27.7 ps
     - +6.9 ps
     - +29.3 ps
     - +7.0 ps
   * - SLVT share, slice / top, spares aside
     - 6.8% / 22.7%
     - 11.3% / 22.7%
     - 6.8% / 22.3%
     - 11.3% / 24.5%
   * - Static IR drop of the slice, VDD / VSS
     - 0.891% / 1.025%
     - 1.147% / 1.244%
     - same slice
     - same slice
   * - Static IR drop of the top, VDD / VSS
     - 0.910% / 0.867%
     - 0.752% / 0.735%
     - 0.910% / 0.868%
     - 0.758% / 0.745%
   * - Static IR drop over both levels, VDD / VSS
     - 1.801% / 1.892%
     - 1.899% / 1.979%
     - 1.801% / 1.893%
     - 1.905% / 1.989%
   * - Slice power at TT, workload run
     - 28.09 mW
     - 23.16 mW
     - same slice
     - same slice
   * - Block power at TT, workload run
     - 228.2 mW
     - 188.4 mW
     - 228.2 mW
     - 188.4 mW
   * - Slice utilization, placed / routed
     - 53.8% / 54.9%
     - 50.4% / 52.2%
     - same slice
     - same slice
   * - Cells of a slice
     - 47,265
     - 40,675
     - same slice
     - same slice
   * - Cells of the top, slices excluded
     - 14,193
     - 13,938
     - 14,600
     - 14,158
   * - Spare cells of the top
     - 144
     - 135
     - 144
     - 135
   * - Top-level cells that the late change added, resized or moved; removed
     - \-
     - \-
     - 577; 3
     - 703; 107

The changes over noise and their causes are these.

* The slice's power fell by 4.93 mW, its placed cells by 6,590 and its placed
  utilization to 50.4%, because synthesis now gates the enabled registers
  and takes out their enable multiplexers (*Release 1.2: clock gates in the
  slice*). The block falls with its eight slices, and the top's own logic
  draws 3.09 mW against 3.46 mW.
* The slice's setup slack rose to +40.5 ps and its SLVT share to 11.3%,
  because its route stage now repairs setup with 20 ps in hand (the same
  record). Flat setup, on a path inside the linearizer, rose with it.
* Clock insertion fell by 37.0 ps and the port registers' mean arrival by
  23.5 ps. The top's tree was built again for the new placement, and the
  finish's own insertion report of the top puts the slice clock pins at a
  mean of 207.6 ps at SS, against 240.0 ps in R11, while the clock path
  inside each slice is about 10 ps longer (*Sorocaba-HGA integration notes*,
  section 13). No cause was isolated for the faster top tree.
* The port slacks moved with the new placement of the top and its earlier
  and closer port-register clocks. The latest port register is now 20.8 ps
  after the mean, against 40.9 ps. No single cause was isolated.
* The top's hold slack fell to +6.9 ps, on the path from ``scan_in[34]``
  into ``u_reset_sync.slice_rst_n[6]``, the first flop of a top chain, which
  was also R11's worst scan-input hold path (+27.7 ps). The top's own scan
  pins now stand beside the band, nearer that flop, and the flow's hold
  repair did not reach this port path (*Release 1.2: make signoff, run R12*,
  section 2). At FF the flop is also clocked 9.8 ps after the port
  registers' mean, against 7.6 ps before it in R11.
* Revision B's readout outputs rose from +15.1 to +38.1 ps and its
  ``ro_ready`` setup from +41.8 to +85.0 ps. The scan pins no longer stand in
  the band over the central channel, so the 134 readout pins take one group
  there. The record of that floorplan gives the late change's own timing of
  these outputs at +56.7 ps (*Release 1.2: clock gates in the slice*,
  section 5), and its final report in R12 gives the same figure.
* The late change touched 703 cells against 577, and removed 107 against 3,
  most of them hold buffers of the base layout that its repair took out
  (section 7). No cause was isolated for the larger count, nor for revision
  B's SLVT share of 24.5%.
* The slice's IR drops rose to 1.147% and 1.244% although its power fell,
  worst at a clock leaf buffer and a hold buffer near (54.7, 28.8) µm, and
  the top's fell, worst at its clock root buffer on both rails. No cause was
  isolated. The sums stay under 2% of the 3% limit.
* Setup in ``shift`` fell from +647.9 to +585.2 ps at the top and from
  +644.2 to +578.6 ps flat, on the register port's path from
  ``hold_wdata[17]`` to ``access_wdata[17]``. No cause was isolated.
* The top's spares are 27 clusters of five, chosen until every logic cell of
  the top is within 65 µm of one, where release 1.1 had 16 clusters of nine
  (*Sorocaba-HGA specification*, section 7.4).

Revision A1's figures are the base's in every row but those that its own runs
measure. A1's slice gave the base slice's slack (+40.5 ps), hold (+10.0 ps),
IR drops and power to the figures shown (23.16 mW), and A1's top gave the base
top's setup (+56.1 ps), hold (+6.9 ps), port slacks and clock arrivals, with
188.3 mW. The other figures of this summary differ from release 1.1's by less
than 5 ps, or by less than 0.5% of the figure.

10. Limitations and estimates
=============================

Sign-off binds the first port entry that matches a port, and the included
limits' ``fc_*`` (376 ps) and ``ro_*`` (425 ps) entries come before revision
B's own 489 ps and 470 ps entries. Its ``sdc`` check therefore never holds
revision B's constraints to revision B's budgets. ``make check-eco-sdc``
stands in and found 0 of 79 port budgets missed in revision B's constraints
(R12-eco-layout). It remains open as a limitation of the tool.

The SRAM has a typical view only, derated by 10% at every corner, and counts
1.5 mW in sign-off's power. Timing into and out of the SRAMs, the power and
the IR drops rest on that view and are estimates, and so does the 12G-SDI
estimate of section 5, which also assumes that the switching which follows
the pixels scales with the valid share. The top times the slices by their
views. Flat timing across both levels is given by R12-own, R12-own-eco and
R12-own-a1 for setup at SS and hold at FF only.

Some checks of R12 rest on samples or on what the kit provides, as follows.

* The DRC deck ran on 40 of each slice's 196 windows and on 404 of each
  top's 2,016 windows. No marker was found beyond the classes that
  stock blocks break too.
* ASAP7 has no LVS deck, so LVS traced the metal and vias of the GDS to the
  cells' pins and extracted no device. The kit has no antenna rules.
* The slice's equivalence with the RTL proved 8,287 of its 9,322 register
  next states (8,288 in A1), and the other 1,035 (1,034) compare points rest
  on 64 random runs of 20,000 cycles with no difference (R12-slice,
  R12-slice-a1). The top's proofs are complete in every revision.
* One set of extraction rules serves the slow and the fast corner.
