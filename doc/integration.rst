=================================
Sorocaba-HGA integration notes
=================================

1. Design
=========

Sorocaba-HGA is delivered as one hard block, ``hga_top``, of 625.536 x
311.040 µm on ASAP7. It contains eight ``hga_slice`` instances in two rows of
four and the top's own logic, routes on M1 to M7 and has its supply pins on M7.
The block sits between the video input block and the display compositor of
the SoC, and the three exchange data without synchronizers, so the SoC clock
tree must balance the block against its neighbors (section 3).

Release 1.2 delivers three revisions. The base revision has the readout
stream on the north edge. Revision B is the late change, made on the routed
base database. The readout stream moves to the south edge with a 470 ps
budget and the false-color output budget rises to 489 ps. Revision A1 changes
the slice's false-color map so that the overlay colors are shown only for
pixels in zone 1 or above (*Sorocaba-HGA specification*, section 3.6). It is
a metal-only fix of the slice, and its top is the base top's layout with A1's
slice in its eight places. Nothing else at the ports changes in revision B,
and nothing at all in revision A1 (section 9). Both levels carry spare cells
(section 10). Release 1.2 lowers the slice's power with clock gates that
synthesis infers on its enabled registers, and both levels were laid out
again, so the pin positions, the clock arrivals and the slice's views differ
from release 1.1's. What the SoC must change is listed in section 13.

From release 1.3 the block is signed off at two grades on one layout, both at
SS. The standard grade runs ``clk`` at 1.0625 GHz (941.2 ps) and the fast
grade at 1.188 GHz (841.7 ps). Every die meets both grades, and no part is
sorted by speed. Revision A1 is taken at both grades, and revision B belongs
to the standard grade alone. The port budgets are the same in ps at both
grades, and the SoC takes the hand-off SDC files of its own grade (section
11).

Every functional port is registered next to its edge. The behavior at the
ports and registers is specified in *Sorocaba-HGA interface*, and the
structure behind it in *Sorocaba-HGA specification*. Every figure below comes
from run R12, ``make signoff`` on a clean checkout of commit ``6394827``, or
from a script run afterwards on its databases, unless it names run T13-a or
T13-b. Those two are development layouts of release 1.3's top at the fast
grade (*Release 1.3: planned arrival of the top's register tree*), and no
release run of 1.3 has been made yet. The parts of R12 and its scripts are
named in the following table.

================ ======================================================= ==========================================
Run              Command                                                 Input
================ ======================================================= ==========================================
R12-slice        ``signoff run signoff/hga_slice.toml --record``         routed slice
R12-slice-a1     ``signoff run signoff/hga_slice_a1.toml --record``      routed A1 slice
R12-top          ``signoff run signoff/hga_top.toml --record``           routed base top
R12-eco          ``signoff run signoff/hga_top_eco.toml --record``       routed revision B
R12-top-a1       ``signoff run signoff/hga_top_a1.toml --record``        the base top's layout with A1's slice
R12-slice-layout ``make final-slice views-slice-corners handoff-slice``  slice netlist
R12-eco-layout   ``make final-top-eco handoff-top-eco equiv-top-eco      routed base top
                 check-eco-sdc``
R12-a1-layout    ``make final-slice-a1 views-slice-a1 check-a1-abstract  routed slice and base top
                 handoff-slice-a1 check-handoff-sdc final-top-a1
                 handoff-top-a1``
R12-own          ``make own-layout-checks``                              routed netlists and parasitics of the
                                                                         slice and the base top
R12-own-eco      ``make own-layout-checks``                              the same with revision B's netlist,
                                                                         parasitics, constraints and chains
R12-own-a1       ``make own-layout-checks``                              the same with A1's slice and top
R12-ir           ``make ir-sum``, once for each revision                 reports of the slice and top runs
R12-power        ``make power-breakdown activity-by-unit``               sign-off folders of R12-slice and R12-top
R12-pins         ``python3 scripts/pin_map.py``                          final DEF of each revision, after R12
================ ======================================================= ==========================================

All three revisions pass sign-off. R12-slice, R12-slice-a1, R12-top, R12-eco
and R12-top-a1 each end with ``SIGNOFF PASS``, and the project's own checks
and the IR sums pass for every revision (R12-own, R12-own-eco, R12-own-a1,
R12-ir). Every step of R12 passed. Release 1.1 (run R11, commit ``e42579f``)
had the same ports and budgets, but the pin positions within each edge, the
clock arrivals and the slice's views differ (section 13).

2. Pin map
==========

2.1 Edges
---------

The port groups and their edges in the three revisions are listed in the
following table. A slice's field of a vector is given in *Sorocaba-HGA
interface*, section 2.

================ =============================================== ========== ========== ===========
Group            Ports                                           Base       Revision B Revision A1
================ =============================================== ========== ========== ===========
pixel input      ``pix_valid[7:0]``, ``pix_data[223:0]``         west       west       west
false color      ``fc_valid[7:0]``, ``fc_data[255:0]``           east       east       east
readout stream   ``ro_valid``, ``ro_ready``, ``ro_data[127:0]``, north      south      north
                 ``ro_last``, ``ro_slice[2:0]``
metadata         ``meta_valid[7:0]``, ``meta_maxcll[127:0]``,    north      north      north
                 ``meta_maxfall[127:0]``
register port    ``cfg_*``                                       north      north      north
clocks, resets   ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``  north      north      north
scan             ``scan_en``, ``scan_in[35:0]``,                 south      south      south
                 ``scan_out[35:0]``
supplies         ``VDD``, ``VSS``                                M7 straps  M7 straps  M7 straps
================ =============================================== ========== ========== ===========

2.2 Base revision and revision A1
---------------------------------

The following tables were generated by ``scripts/pin_map.py`` from the base
revision's final DEF (R12-pins). Revision A1's top is that layout itself.
Coordinates are pin centers in µm from the lower left corner of the die,
along the edge that the pin sits on. West and east pins are on M4, north and
south pins on M5, and every signal pin is 0.024 x 0.084 µm. The layout places
the pins of a group beside the registers that they reach, so positions within
an edge move when the top is laid out again. Against release 1.1 the pins of
most groups have moved within their edges, and the scan pins have been spread
along the south edge (section 2.4). Edges, layers and pin sizes are
unchanged.

===== ======================= ====== ==== ===== ====================
Edge  Bus                     Dir    Pins Layer Span, µm
===== ======================= ====== ==== ===== ====================
north ``cfg_ack``             output 1    M5    x 161.532
north ``cfg_addr[15:0]``      input  16   M5    x 159.996 to 161.436
north ``cfg_err``             output 1    M5    x 159.900
north ``cfg_rdata[31:0]``     output 32   M5    x 156.828 to 159.804
north ``cfg_req``             input  1    M5    x 156.732
north ``cfg_wdata[31:0]``     input  32   M5    x 153.660 to 156.636
north ``cfg_we``              input  1    M5    x 153.564
north ``clk``                 input  1    M5    x 312.780
north ``meta_maxcll[127:0]``  output 128  M5    x 118.044 to 509.148
north ``meta_maxfall[127:0]`` output 128  M5    x 121.692 to 505.020
north ``meta_valid[7:0]``     output 8    M5    x 126.684 to 502.812
north ``reg_clk``             input  1    M5    x 150.300
north ``reg_rst_n``           input  1    M5    x 150.204
north ``ro_data[127:0]``      output 128  M5    x 282.012 to 310.812
north ``ro_last``             output 1    M5    x 279.036
north ``ro_ready``            input  1    M5    x 276.348
north ``ro_slice[2:0]``       output 3    M5    x 276.444 to 276.636
north ``ro_valid``            output 1    M5    x 276.252
north ``rst_n``               input  1    M5    x 150.108
east  ``fc_data[255:0]``      output 256  M4    y 16.284 to 294.780
east  ``fc_valid[7:0]``       output 8    M4    y 140.796 to 282.492
south ``scan_en``             input  1    M5    x 290.364
south ``scan_in[35:0]``       input  36   M5    x 89.916 to 535.644
south ``scan_out[35:0]``      output 36   M5    x 160.764 to 465.180
west  ``pix_data[223:0]``     input  224  M4    y 16.284 to 294.780
west  ``pix_valid[7:0]``      input  8    M4    y 27.036 to 284.028
===== ======================= ====== ==== ===== ====================

Each slice's fields of the slice-indexed buses lie as the next table shows.
Slices 0 to 3 form the northern row and slices 4 to 7 the southern one. The
valid bits of the southern row's false-color outputs are not beside their data
fields.

===== ================== ================ ================== =============== ==================================== =================
Slice ``pix_data``, y    ``pix_valid``, y ``fc_data``, y     ``fc_valid``, y ``meta_maxcll``, ``meta_maxfall``, x ``meta_valid``, x
===== ================== ================ ================== =============== ==================================== =================
0     284.124 to 294.780 284.028          282.588 to 294.780 282.492         118.044 to 126.876                   126.684
1     289.020 to 291.996 283.932          286.524 to 290.076 282.396         207.420 to 216.348                   211.644
2     285.852 to 288.924 283.836          283.068 to 286.428 282.300         408.156 to 418.716                   415.836
3     284.220 to 294.684 283.740          282.684 to 294.012 282.204         499.740 to 509.148                   502.812
4     16.284 to 23.196   27.036           16.284 to 20.796   282.108         150.492 to 153.468                   150.396
5     18.588 to 21.180   27.132           19.068 to 22.332   269.916         171.996 to 176.316                   206.844
6     21.276 to 24.252   27.228           22.428 to 25.404   151.836         450.492 to 453.564                   419.196
7     24.348 to 26.940   27.324           25.500 to 28.476   140.796         476.796 to 481.980                   483.324
===== ================== ================ ================== =============== ==================================== =================

2.3 Revision B
--------------

The same script was run on revision B's final DEF (R12-pins). Its output
differs from the base revision's only in the readout stream's rows, which are
listed in the following table. Every other pin, the slice fields and the
supply straps keep the positions of section 2.2.

===== ======================= ====== ==== ===== ====================
Edge  Bus                     Dir    Pins Layer Span, µm
===== ======================= ====== ==== ===== ====================
south ``ro_data[127:0]``      output 128  M5    x 306.924 to 319.116
south ``ro_last``             output 1    M5    x 306.828
south ``ro_ready``            input  1    M5    x 306.348
south ``ro_slice[2:0]``       output 3    M5    x 306.540 to 306.732
south ``ro_valid``            output 1    M5    x 306.444
===== ======================= ====== ==== ===== ====================

The 134 readout pins stand in one group in the strap-free band, from x =
306.348 to 319.116 µm, east of the top's own scan pins.

2.4 Scan pins
-------------

Each slice's four ``scan_in`` and four ``scan_out`` pins stand on the south
edge under its own column, so the chains of a northern slice cross the die
once, and the top's own chains and ``scan_en`` stand just west of the band
kept for revision B's readout pins (*Sorocaba-HGA specification*, section
7.2). The positions are read from the same DEFs and are listed in the
following table. Every revision has the same scan pins.

============ ========== ========================= =========================
Column       Chains     ``scan_in``, x in µm      ``scan_out``, x in µm
============ ========== ========================= =========================
slices 0, 4  0 to 3,    89.916 to 90.588          160.764 to 161.436
             16 to 19
slices 1, 5  4 to 7,    242.940 to 243.612        259.932 to 260.700
             20 to 23
top          32 to 35   289.500 to 289.788        290.460 to 290.748
slices 2, 6  8 to 11,   381.948 to 382.620        334.812 to 335.484
             24 to 27
slices 3, 7  12 to 15,  534.972 to 535.644        464.508 to 465.180
             28 to 31
============ ========== ========================= =========================

``scan_en`` stands at x = 290.364 µm.

3. Clocks
=========

The block has two clock pins on the north edge, listed in the following
table. Timing assumes a ``BUFx8`` driving each clock pin, a ``BUFx2`` driving
every other input and 5 fF on every output.

=========== ============ ============== ==================================================
Pin         SDC clock    Frequency      Use
=========== ============ ============== ==================================================
``clk``     ``core_clk`` 1.0625 GHz,    slices, broadcast, arbiter, metadata, I/O registers
                         1.188 GHz fast
``reg_clk`` ``reg_clk``  100 MHz        register port front end, asynchronous to ``clk``
=========== ============ ============== ==================================================

The port budgets count from the mean clock arrival at the top's registers
(*Sorocaba-HGA interface*, section 1). The SoC tree must therefore take that
mean as the block's insertion delay when it balances the block against the
input block and the compositor. Sign-off measures the mean over the 1,316
registers of the top on ``clk``, midway between the early and the late
arrival, and holds the 898 port registers on ``clk`` to within 5% of the
period of it (42.1 ps at the fast grade, 47.1 ps at the standard grade). The
insertion to every flop and SRAM is measured by the project's own script over
75,988 clock pins: the 1,316 flops of the top on ``clk``, and in each slice
9,318 flops and both clock pins of its eight SRAMs. The slice's clock gates
are not counted as sinks, and the spare flops are not clock sinks, because
their clock pins are tied low.

From release 1.3 the top's registers are clocked at a planned arrival, the
mean arrival at the slices' own registers, by a tree whose taps and delays
are set against the slice pins (*Sorocaba-HGA specification*, section 8.2).
The specification holds that mean within 15 ps of the slices' registers at
SS, TT and FF, and the two layouts measured kept it within 12 ps. The figures
of T13-a are listed in the following table, with the specification's limits
of 595 ps insertion and 100 ps skew.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 20 22 10

   * - Corner
     - Top's registers' mean, ps
     - Slices' registers' mean, ps
     - Port registers off the mean, ps
     - All clock pins (own script), ps
     - Skew, ps
   * - SS
     - 373.4
     - 381.9
     - -13.4 to +13.2
     - 360.4 to 401.8
     - 41.4
   * - TT
     - 287.1
     - 297.4
     - -9.5 to +18.0
     - 275.2 to 309.9
     - 34.7
   * - FF
     - 238.0
     - 249.8
     - -13.8 to +20.1
     - 226.2 to 259.2
     - 32.9

The means are sign-off's, read on its own extraction of T13-a. The flow's
extraction, which the hand-off SPEF carries, reads the long clock wires
faster and gives 356.4, 271.0 and 221.7 ps, and the project's insertion
script reads those parasitics. The SS figures are judged and the others are
given for information. The 142 registers on ``reg_clk`` are reached at a mean
of 67.7 ps at SS and need no balancing, because every path between
``reg_clk`` and ``clk`` crosses a synchronizer.

The mean does not follow the placement as it did. On a second layout of the
same netlist, placed at another density (T13-b), sign-off read it 12.6 ps
earlier at SS, 11.6 ps at TT and 11.4 ps at FF, where one placement of
release 1.2 and run R12 were 68.7 ps apart. Most of what is left is the
trunk's routing, which put the slice clock pins 22.8 ps apart at SS on the two
layouts. The insertion and the mean arrival must still be taken from the
release that the SoC integrates.

Release 1.3's release run R13 (commit ``399c02f``) gave the figures in the
following table. Sign-off's mean is over the top's 1,316 registers on
``clk``, on its own extraction. The project's scripts read the flow's
extraction: the top's registers stand 1.6, 3.2 and 4.4 ps before the
slices' registers at SS, TT and FF (``make arrival-top``), and the slice
clock pins are reached at 172.1, 133.6 and 111.9 ps. R13's slice ports
changed after it.

====== ================== ===================== ===================== ========
Corner Sign-off's mean,   Port registers off    All clock pins (own   Skew,
       ps                 the mean, ps (limit)  script), ps           ps
====== ================== ===================== ===================== ========
SS     369.9              24.2 (42.1 fast,      370.4 to 402.1        31.7
                          47.1 standard)
TT     282.7              26.4                  282.6 to 312.0        29.4
FF     232.7              26.5                  228.9 to 259.4        30.5
====== ================== ===================== ===================== ========

Release run R14 (commit ``6cef2bd``) gave the figures in the following
table, on a new layout of both levels. Sign-off's mean and port-register
skew are those of ``hga_top_fast``, whose tree is the same at both grades.
The project's scripts read the flow's extraction: the top's registers stand
3.9, 4.9 and 6.9 ps before the slices' registers at SS, TT and FF, within
the tolerance of 15 ps, and the slice clock pins are reached at 173.4, 135.2
and 113.6 ps (``make arrival-top``). The top's registers spread from 32.8 ps
before their mean to 8.4 ps after it at SS, which sets the skew of every
clock pin at 56.2 ps; a clean build of the scripts before R14's last top
measures had the same spread (-35.4 to +8.2 ps), and no cause was isolated.

====== ================== ===================== ===================== ========
Corner Sign-off's mean,   Port registers off    All clock pins (own   Skew,
       ps                 the mean, ps (limit)  script), ps           ps
====== ================== ===================== ===================== ========
SS     363.4              34.9 (42.1 fast,      343.2 to 399.4        56.2
                          47.1 standard)
TT     276.3              23.8                  262.4 to 303.1        40.7
FF     226.4              17.9                  215.6 to 250.6        35.0
====== ================== ===================== ===================== ========

Release run R15 (commit ``33b86bf``) gave the figures in the following
table, on the top's layout whose spare clusters cover its signal pins
(*Sorocaba-HGA specification*, section 7.4); the slice is R14's. Sign-off's
mean and port-register skew are those of ``hga_top``, whose tree is the
same at both grades. The project's scripts read the flow's extraction: the
top's registers stand 3.2 and 1.7 ps after the slices' registers at SS and
TT and 0.6 ps before them at FF, within the tolerance of 15 ps, and the
slice clock pins are reached at 168.2, 130.8 and 109.7 ps
(``make arrival-top``). The top's registers spread from 8.6 ps before their
mean to 7.3 ps after it at SS. These are the figures of the release.

====== ================== ===================== ===================== ========
Corner Sign-off's mean,   Port registers off    All clock pins (own   Skew,
       ps                 the mean, ps (limit)  script), ps           ps
====== ================== ===================== ===================== ========
SS     363.8              12.4 (42.1 fast,      366.2 to 391.0        24.8
                          47.1 standard)
TT     277.5              16.3                  278.4 to 297.7        19.3
FF     228.5              19.8                  226.2 to 249.5        23.3
====== ================== ===================== ===================== ========

Revision B keeps the base's tree; its ECO holds the M7 tracks beside the
trunk and heads free, so that its readout wires do not slow the tree
(*Sorocaba-HGA specification*, section 13). Its own figures are in the
release run's record (*Release 1.3: make signoff, run R15*).

4. Resets and power-up
======================

Both resets are active low and asynchronous at their pins. Each is sampled by
a two-flop synchronizer on its own clock and distributed as a synchronous
reset, so its clock must run for as long as the reset is low. The rules are
those of *Sorocaba-HGA specification*, section 2.2, and are summarized in the
following table.

============= =========== ==================================================================
Pin           Clock       Rule
============= =========== ==================================================================
``rst_n``     ``clk``     low for 8 ``clk`` cycles at least
``reg_rst_n`` ``reg_clk`` low for 4 ``reg_clk`` cycles at least
both          both        at power-up, ``rst_n`` rises no earlier than 8 ``clk`` cycles after
                          ``reg_rst_n`` has been low for 4 ``reg_clk`` cycles
============= =========== ==================================================================

A power-up that meets these rules runs in the following order.

1. Supplies and both clocks are brought up with both resets low and
   ``scan_en`` low.
2. ``reg_rst_n`` is held low for at least 4 ``reg_clk`` cycles, then
   released.
3. ``rst_n`` is held low for at least 8 further ``clk`` cycles, then
   released.
4. Each slice clears its SRAMs in the 128 cycles after the core reset, and
   accumulates from the first start of frame after the clear.

Either reset may later be asserted alone or with the other, and the outcome
at the register port is given in *Sorocaba-HGA interface*, section 7.3. The
pins are timed with a maximum delay of 0.94 ns to the first synchronizer flop
and no hold check. The slack of each is listed in the following table (SS).

============= ============== ==================== ========================
Pin           Base (R12-top) Revision B (R12-eco) Revision A1 (R12-top-a1)
============= ============== ==================== ========================
``rst_n``     +841.9 ps      +841.9 ps            +841.9 ps
``reg_rst_n`` +862.4 ps      +862.1 ps            +862.4 ps
============= ============== ==================== ========================

5. Port budgets
===============

The budgets of the port groups in ``func`` mode are listed in the following
table. Revision A1 keeps the base revision's budgets. The minimum input and
output delays are 0 ps.

================= ==================== ==========
Group             Base and revision A1 Revision B
================= ==================== ==========
``pix_*``         in 330 ps            in 330 ps
``fc_*``          out 376 ps           out 489 ps
``ro_valid``,     out 425 ps           out 470 ps
``ro_data``,
``ro_last``,
``ro_slice``
``ro_ready``      in 425 ps            in 470 ps
``meta_*``        out 425 ps           out 425 ps
``cfg_*`` inputs  in 4 ns              in 4 ns
``cfg_*`` outputs out 4 ns             out 4 ns
================= ==================== ==========

The worst slack of each group is listed in the next table. It is the worst
endpoint slack, in sign-off's own timing tables of R12-top, R12-eco and
R12-top-a1, among the paths that start or end at the group's ports. Setup is
taken at SS and hold at FF, both on extracted parasitics with propagated
clocks and 5% derates.

================= ========= ========= ========= ======== ========== ========
Group             Setup, ps Setup, ps Setup, ps Hold, ps Hold, ps   Hold, ps
                  base      B         A1        base     B          A1
================= ========= ========= ========= ======== ========== ========
``pix_*``         +253.4    +252.8    +253.4    +21.1    +20.8      +21.1
``fc_*``          +243.1    +130.2    +243.1    +59.7    +59.7      +59.7
``ro_valid``,     +241.4    +38.1     +241.4    +53.8    +131.7     +53.8
``ro_data``,
``ro_last``,
``ro_slice``
``ro_ready``      +141.3    +85.0     +141.3    +32.5    +31.7 [#]_ +32.5
``meta_*``        +140.3    +140.4    +140.3    +47.4    +47.4      +47.4
``cfg_*`` inputs  +5,839.3  +5,839.3  +5,839.3  +12.9    +12.9      +12.9
``cfg_*`` outputs +5,673.3  +5,673.3  +5,673.3  +65.0    +65.0      +65.0
================= ========= ========= ========= ======== ========== ========

.. [#] Sign-off's tables of R12-eco hold no FF endpoint whose worst hold path
   starts at ``ro_ready``, so the figure is the worst hold slack of the D
   pins of the arbiter's output registers, which ``ro_ready`` reaches, and
   bounds it from below.

The register port is timed on ``reg_clk`` at 10 ns. In ``shift`` mode every
port takes 2.5 ns of the 10 ns period. The scan ports then have the slack
listed in the following table.

================= ============== ==================== ========================
Scan ports        Base (R12-top) Revision B (R12-eco) Revision A1 (R12-top-a1)
================= ============== ==================== ========================
inputs, setup SS  +6,896.9 ps    +6,896.4 ps          +6,896.9 ps
outputs, setup SS +6,919.1 ps    +6,887.2 ps          +6,919.1 ps
inputs, hold FF   +6.9 ps        +7.0 ps              +6.9 ps
outputs, hold FF  +79.2 ps       +79.1 ps             +79.2 ps
================= ============== ==================== ========================

Revision B's budgets were applied by its own constraints, which set the
false-color outputs to 489 ps and the readout stream to 470 ps. Sign-off's
``sdc`` check did not hold them to revision B's configuration, because the
included limits' ``fc_*`` and ``ro_*`` entries match first. ``make
check-eco-sdc`` holds the constraints to those budgets instead, and found 0 of
79 port budgets missed (R12-eco-layout).

6. Supplies, IR drop and power
==============================

The supply pins are vertical M7 straps over the whole height of the die, as
the following table shows (R12-pins). They stand in VSS and VDD pairs
registered to each slice column, 10.80 µm apart within a column. A pair also
stands in each channel outside the band, 8.22 µm from its neighbors. The gap
near the middle of the die is the band kept free of straps for the readout
stream of revision B. Every revision has the same straps.

======= ===== ====== ========= ========= =======================
Supply  Layer Straps Width, µm Pitch, µm Strap-free band, x in µm
======= ===== ====== ========= ========= =======================
``VDD`` M7    56     0.544     10.80     294.1 to 332.1
``VSS`` M7    56     0.544     10.80     293.5 to 331.5
======= ===== ====== ========= ========= =======================

The band is given between strap centers. The specification's limit of 3%
static IR drop a rail is shared out as 1.5% inside a slice and 1.5% in the
top, with ideal supplies at the M7 pins. The SoC grid's own drop up to those
pins is outside this limit. The measured drops are listed in the following
table, in percent of the 0.7 V supply as sign-off states them.

==== =========== ============== ========= ========= ============ ========= ======== ========
Rail Slice       Slice, A1      Top, base Top, B    Top, A1      Sum, base Sum, B   Sum, A1
     (R12-slice) (R12-slice-a1) (R12-top) (R12-eco) (R12-top-a1) (R12-ir)  (R12-ir) (R12-ir)
==== =========== ============== ========= ========= ============ ========= ======== ========
VDD  1.147%      1.147%         0.752%    0.758%    0.752%       1.899%    1.905%   1.899%
VSS  1.244%      1.244%         0.735%    0.745%    0.735%       1.979%    1.989%   1.979%
==== =========== ============== ========= ========= ============ ========= ======== ========

The slice's worst points are a clock leaf buffer (VDD) and a hold buffer
(VSS) side by side near (54.7, 28.8) µm, in the base slice and in A1's. The
top's worst point on both rails is the clock root buffer in the north strip,
at (313.4, 307.5) µm, in the base revision. In revision B the VDD worst point
is a cell beside it, and in revision A1, whose slices draw 0.003 mW less, a
cell in the southwest corner at (20.0, 15.9) µm.

Power is measured by sign-off on the testbench's workload run, in mode
``func`` at the TT corner, over the whole run of 21,905.128 ns
(``workload_ns``) at both levels, with each SRAM at 1.5 mW. The figures are
listed in the following table, with the goals of release 1.2, each an upper
bound.

================================= ========= ========== ========== ===========
Figure                            Goal      Base       Revision B Revision A1
================================= ========= ========== ========== ===========
slice (R12-slice, R12-slice-a1)   23.9 mW   23.16 mW   23.16 mW   23.16 mW
block (R12-top, R12-eco,          194.0 mW  188.4 mW   188.4 mW   188.3 mW
R12-top-a1)
top's own logic in the block      \-        3.09 mW    3.10 mW    3.08 mW
================================= ========= ========== ========== ===========

The slice's Liberty views carry no power data (section 11). The top's sign-off
counts each slice at the power of its own sign-off run, and an SoC power
budget must take the slice's figure from here as well. The workload has a
valid pixel in 26.4% of the cycles, and a 12G-SDI stream in about 55.9% of the
cycles of an active line. Scaled to that share by the method of *Power of
release 1.1 by group and unit*, section 5, the base slice would draw about
23.80 mW and the block about 193.5 mW (R12-power). That estimate is not
measured by any run, and it scales the switching of the workload's flat
frames, so a real picture may raise the part that follows the pixels.

7. Scan
=======

Every flop is a scan flop, and every chain holds flops of one clock domain.
Shift runs with ``scan_en`` high and both clocks at 100 MHz. The chains are
listed in the following table.

================== =========== ================== ====================
Chains             Clock       ``scan_in`` bits   Flops a chain
================== =========== ================== ====================
slice ``i``, 4     ``clk``     ``[4*i+3:4*i]``    2,329 or 2,330
top, 3             ``clk``     ``[34:32]``        438, 439, 439
top, 1             ``reg_clk`` ``[35]``           142
================== =========== ================== ====================

The longest chain has 2,330 flops, so a load takes 23.3 µs at 100 MHz. The
clock gates of each slice are ICG cells whose test enable is ``scan_en``. They
are one at its root and one for each SRAM bank, as the RTL has them, and the
153 gates that synthesis infers below them on the registers that load through
an enable, so scan shift clocks every flop. Scan shift writes the SRAMs at
random, so every scan test must be followed by a core reset. A shift
simulation of the routed netlists passes 256 bits through each of the 36
chains with no error, in every revision (R12-own, R12-own-eco, R12-own-a1).
Revisions B and A1 keep the chains of the base revision, and the pins of each
chain are given in section 2.4. The spare flops are in no chain. No test
patterns have been generated, and capture at speed is not a target.

8. Readout stream
=================

The readout stream is a valid/ready stream on ``clk``, specified in
*Sorocaba-HGA interface*, section 6. A beat moves in every cycle in which
``ro_valid`` and ``ro_ready`` are both high. ``ro_valid``, ``ro_data``,
``ro_last`` and ``ro_slice`` come from flops and hold their values until the
beat moves, and ``ro_ready`` goes only into a flop, so the receiver may change
it in any cycle. A record is 513 beats from one slice, the header first and
``ro_last`` on the last beat, and records are never interleaved. With
``ro_ready`` held high, the eight records of one frame are sent within the
shortest vertical blanking of *Sorocaba-HGA specification*, section 4.6. A
receiver that holds ``ro_ready`` low loses no beat, but a slice that waits to
send its record skips the frames that start meanwhile.

Revision B differs from the base revision in the edge and the budget alone,
as the following table shows, and revision A1 keeps the base revision's. The
protocol, the registers behind the pins and the logic are the same.

================ ===================== =====================
Figure           Base and revision A1  Revision B
================ ===================== =====================
edge             north                 south
pins, x in µm    276.252 to 310.812    306.348 to 319.116
output budget    425 ps                470 ps
``ro_ready``     input 425 ps          input 470 ps
================ ===================== =====================

In revision B each readout net crosses both slice rows on M7 in two hops, from
the north strip to a repeater in the horizontal channel between the rows and
on to a buffer beside its port in the south strip. In R12, 16 of the 134 nets
also take a new repeater in the north strip (R12-eco-layout). The receiver at
the south edge is given the 470 ps budget at the block's pins.

9. Revision A1
==============

Revision A1 changes only the color field of the false-color word. A pixel in
zone 0 takes its palette color whatever its gamut flags, and the overlay
colors follow the select of *Sorocaba-HGA specification*, section 3.6. The
gamut and range flags of the word, the statistics, the readout stream, the
metadata and the register map are those of the base revision. Software must
write the zone thresholds in ascending order (*Sorocaba-HGA interface*,
section 4.2).

Nothing changes at the ports of the slice or of the block. The pin names,
edges, positions and budgets, the pixel latency of 21 cycles and the register
map are the base revision's. A1's slice abstract is identical to the base
slice's (R12-a1-layout), and A1's top is the base top's routed layout itself,
which A1's sign-off configuration names by its DEF (R12-top-a1). The clock
tree, the scan chains and the supply straps are therefore the base
revision's as well.

The change is made in the slice's metal alone. Six spare cells of one
cluster (cluster 22 in release 1.2) gate the select's flag inputs with the
zone, 17 nets are routed again, and every cell and the fill keep their
places. A1's top is the base top's layout
with A1's slice in its eight places. Its netlist is identical to the base
top's, and its GDS holds A1's slice. An integrator therefore takes A1's slice
views and A1's top GDS and netlist, with the base top's LEF, SPEF and SDC
(section 11).

10. Spare cells
===============

Both levels carry spare cells for a later metal-only fix. Each slice holds 25
clusters of 18 cells on a 5 x 5 grid over its core. The top holds clusters of
five, in four mixes taken in turn, placed where its own logic lies until every
logic cell of the top is within 57 µm of one, the reach of a fix at the fast
grade's period (*Sorocaba-HGA specification*, section 7.4). The top of T13-a
has 31 of them, where release 1.2's had 27, and its farthest logic cell stands
50.7 µm from a cluster. No cluster stands in the south rows kept for
revision B.

The cells and their counts are listed in the following table
(``scripts/cells_by_kind.py`` on the routed DEFs of R12's slice and T13-a's
top).

======= ===== ===== ===== ===== ===== ==== ==== ==== ====== ===== ===== =====
Level   INV   NAND2 NOR2  AOI21 OAI21 AO22 XOR2 BUF  DFFHQN TIEHI TIELO All
======= ===== ===== ===== ===== ===== ==== ==== ==== ====== ===== ===== =====
slice   75    75    75    25    25    25   25   25   25     25    50    450
top     24    24    24    8     8     7    8    7    7      7     31    155
======= ===== ===== ===== ===== ===== ==== ==== ==== ====== ===== ===== =====

With T13-a's top the block holds 3,755 spare cells. They are named
``spare_<cluster>_<cell>``, use LVT, and are dont_touch together with their
tie nets. Every input is tied
low, the flops' clock pins included, and every output is left open, so an
integrator sees them in the netlists and the GDS as cells with open outputs.
They take no scan chain and are no sink of the clock tree. In revision A1 six
spares of the slice's cluster 22 are in use and drive the select.

11. Hand-off views
==================

``make handoff`` writes the views of each level into ``build/handoff``, one
folder a level and revision, each with a ``SHA256SUMS`` file. The views are
listed in the following table.

================= ============================= ============================= ========================= ====================
View              ``hga_slice``,                ``hga_top``                   ``hga_top_eco``           ``hga_top_a1``
                  ``hga_slice_a1``
================= ============================= ============================= ========================= ====================
GDS               ``hga_slice.gds``             ``hga_top.gds``               ``hga_top.gds``           ``hga_top.gds``
LEF               ``hga_slice.lef``             ``hga_top.lef``               ``hga_top.lef``
Liberty           ``hga_slice_ss.lib``,
                  ``hga_slice_tt.lib``,
                  ``hga_slice_ff.lib``
netlist           ``hga_slice.v``               ``hga_top.v``                 ``hga_top.v``             ``hga_top.v``
SPEF              ``hga_slice_ss.spef``,        ``hga_top_ss.spef``,          ``hga_top_ss.spef``,
                  ``_tt``, ``_ff``              ``_tt``, ``_ff``              ``_tt``, ``_ff``
SDC               ``hga_slice.func.sdc``,       ``hga_top.func.sdc``,         ``hga_top.func.sdc``,
                  ``hga_slice.shift.sdc``,      ``hga_top.shift.sdc``,        ``hga_top.shift.sdc``
                  ``hga_slice_fast.func.sdc``,  ``hga_top_fast.func.sdc``,
                  ``hga_slice_fast.shift.sdc``  ``hga_top_fast.shift.sdc``
================= ============================= ============================= ========================= ====================

The kit has one set of extraction rules, so the three SPEF files of a level
are one extraction under three names and are identical. Sign-off times the
slow and the fast corner on the same wires. Every SDC file is in ps.

The slice has one SDC file for each grade and mode, named as the source
constraints are: ``hga_slice.func.sdc`` and ``hga_slice.shift.sdc`` for the
standard grade, ``hga_slice_fast.func.sdc`` and ``hga_slice_fast.shift.sdc``
for the fast grade. The functional files set the core clock at 941.2 and
841.7 ps, and the port budgets at 600 and 500 ps. The files stand alone: each
holds the clock, the mode's setting of ``scan_en``, the derates and the port
budgets against one reference register. They are written from the final
database in a session of their own for each file, with the final stage's
three corners loaded, and revision A1's files are written the same way from
its database. ``make check-handoff-sdc`` reads each of the eight files alone in
the timer and checks its case analysis, its derates and its period.

On the routed slice of run R12 the session writes a standard functional file
equal to the one that R12's final stage wrote, beyond its two header lines.
Every file of a slice now takes the same reference register
(``u_stats.u_wave_engine.newest_word[16]`` on R12's slice), where in release
1.2 the shift file and A1's files took ``u_config.shadow_palette[120]``, which
R12-slice clocks 1.9 ps apart at SS. Apart from that register, the standard
shift file is the same as R12's.

The top's SDC files are written for both grades and both modes, each from
its source constraints in a session of one corner on the final netlist and
parasitics, so that they read alone in the timer at SS, TT and FF and name
no library. Scan shift runs at 100 MHz at either grade, so the two shift files
are the same. Each port budget on a clock is set against one reference
register, and the delays take out that register's offset from the mean
arrival over all the top's registers on the clock. An input delay is the
budget less the correction and an output delay the budget plus it. The
register is the one whose offset changes least from corner to corner, and
the header of each file names it with its offset at each corner.

In T13-a the effective reference of each file stands as the following table
shows, on the hand-off parasitics. On sign-off's own extraction the
effective reference of ``core_clk`` stands +1.1 ps from the mean at SS and TT
and +0.8 ps at FF.

============ ==================================== ============ ============ ============ ============
Clock        Reference register                   Correction   SS, ps       TT, ps       FF, ps
============ ==================================== ============ ============ ============ ============
``core_clk`` ``u_reset_sync.slice_rst_n[2]``      +5.1 ps      -0.10        +0.16        +0.03
``reg_clk``  ``u_reg_frontend.cfg_rdata[14]``     -0.2 ps      -0.06        -0.06        -0.03
============ ==================================== ============ ============ ============ ============

``make check-handoff-sdc-top`` reads each of the four files alone at every
corner and fails on any message of the timer, on a missing case analysis,
period or derate, and on an effective reference more than 1 ps from the
mean. ``make check-handoff-sdc-top-bad`` gives it the fast functional file
with every ``core_clk`` port delay moved as a reference 3 ps after the mean
would move it, and passes only when the check fails on that reference.
Release 1.2's files named the reference that the router picked before its
parasitics were read (16.4 ps after the mean at SS by sign-off), and their
``set_driving_cell`` lines named the SS library, so they could not be read
alone at TT or FF.

Revision B's files are of the standard grade alone. Revision A1's top has no
LEF, SPEF or SDC of its own and is timed with the base top's constraints and
parasitics. The top is delivered without a Liberty
view of its own.

The slice's Liberty views carry timing and pin capacitance but no power
data, so the SoC takes a slice's power from its sign-off figure (section 6).
In R12 the folders were written by the layout step of each level and
revision (``handoff-slice``, ``handoff-slice-a1``, ``handoff-top``,
``handoff-top-eco``, ``handoff-top-a1``), the targets that ``make handoff``
runs together.

12. Estimates
=============

The SRAM macro has a typical view only. Its timing is derated by 10% at every
corner, and sign-off reads a copy of the view without power data so that each
SRAM counts 1.5 mW. The following figures rest on that view and are
estimates:

* the timing of every path into and out of the SRAMs, which reaches the top
  through the slice's timing views,
* the power of section 6,
* the IR drops of section 6, which follow from that power,
* the 12G-SDI estimate of section 6, which scales that power.

The slices are timed in R12-top, R12-eco and R12-top-a1 by their views, not
flat. Flat timing across both levels gives +23.3 ps of setup slack at SS and
+10.2 ps of hold slack at FF in every revision (R12-own, R12-own-eco,
R12-own-a1).

13. Changes from earlier releases
=================================

13.1 Release 1.3
----------------

What an SoC that took release 1.2 must change for release 1.3 is listed in
the following table. The ports, budgets in ps, edges, protocols and register
map are unchanged. No release run of 1.3 has been made, so the figures of
release 1.3 are those of the development layout T13-a.

======================================= ===================== ===================== ================
Figure                                  Release 1.2 (R12)     Release 1.3           Run
======================================= ===================== ===================== ================
grades at SS                            1.0625 GHz            1.0625 GHz            \-
                                        (941.2 ps)            (941.2 ps) and
                                                              1.188 GHz
                                                              (841.7 ps)
hand-off SDC files                      one set               one set a grade       \-
                                                              (section 11)
clock of the top's registers            built by the tree     planned arrival at    T13-a
                                        builder against the   the slices'
                                        slice branches        registers' mean
mean arrival that the SoC balances      412.2 / 316.8 /       373.4 / 287.1 /       R12-top, T13-a
to, SS / TT / FF                        261.6 ps (898 port    238.0 ps (1,316
                                        registers)            registers of the
                                                              top)
spare cells of the top                  135 (27 clusters)     155 (31 clusters)     T13-a
reference register of the top's         16.4 ps after         within 0.2 ps of      T13-a
hand-off SDC against the mean, SS       the mean              the mean at SS, TT,
                                                              FF
======================================= ===================== ===================== ================

The SoC clock tree must be balanced again to the mean arrival of section 3,
taken from the release that the SoC integrates. A fast-grade SoC reads the
``hga_slice_fast`` and ``hga_top_fast`` SDC files, and a standard-grade SoC
the others. The layout, the netlists and the parasitics are the same at both
grades.

13.2 Release 1.2
----------------

What an SoC that took release 1.1 must change for release 1.2 is listed in
the following table, from run R11 (commit ``e42579f``) and run R12. The
ports, budgets, edges, protocols and register map are unchanged.

======================================= ===================== ===================== ================
Figure                                  Release 1.1 (R11)     Release 1.2 (R12)     Run
======================================= ===================== ===================== ================
slice Liberty, ``clk`` capacitance,     11.68 / 11.86 /       12.40 / 12.58 /       R12-slice-layout
SS / TT / FF                            12.13 fF              12.85 fF
slice Liberty, clock path inside the    186.4 to 210.5 ps     197.8 to 221.5 ps     R12-slice-layout
slice at SS (``max_clock_tree_path``,
rising, over the table's input slews)
slice Liberty, power data               none                  none                  R12-slice-layout
slice power, workload run at TT         28.09 mW              23.16 mW              R12-slice
block power, workload run at TT         228.2 mW              188.4 mW              R12-top
12G-SDI estimate, slice / block         28.5 / 231.6 mW       23.80 / 193.5 mW      R12-power
insertion to every clock pin, SS / TT / 469.0 / 361.8 /       432.0 / 330.2 /       R12-own
FF                                      299.1 ps              273.8 ps
skew over every clock pin, SS           32.9 ps               29.9 ps               R12-own
port registers' mean arrival, SS / TT / 435.7 / 337.1 /       412.2 / 316.8 /       R12-top
FF                                      279.7 ps              261.6 ps
latest port register after the mean, SS 40.9 ps               20.8 ps               R12-top
                                        (``fc_valid[7]``)     (``slice_rst_n[4]``)
``reg_clk`` port registers' mean, SS    68.4 ps               57.2 ps               R12-top
reference register of the top's         2.8 ps before         16.4 ps after         R12-top
hand-off SDC against the mean, SS
======================================= ===================== ===================== ================

Figures of revision B and revision A1 are given in sections 4 to 6. The SoC
clock tree must be balanced again to the new mean arrival at the port
registers, which is 23.5 ps earlier at SS than in release 1.1, and the SoC
timing takes the slice's new Liberty views, the pin positions of section 2
and the slice's power from section 6.

The ``clk`` pin of the slice drives the first buffer of its tree, as in
release 1.1. The capacitance rose by 0.72 fF at every corner with the net from
the pin to that buffer, which R12's extraction gives 10.14 fF against 9.42 fF
in R11, the buffer having been placed anew. The clock path inside the slice is
11.0 to 11.4 ps longer at SS over the input slews of the view, and at SS the
latest clock pins of each slice are now registers of the linearizer's table
behind an inferred clock gate (R12-own). The block's insertion fell
nonetheless, because the top's tree was built again for the new placement. The
finish's own insertion report of the top puts the slice clock pins at a mean
of 207.6 ps at SS, against 240.0 ps in release 1.1, and the top's own
registers at 387.8 ps, against 418.0 ps. No cause was isolated for the faster
top tree, and the figure moves with the top's placement. The first start of
R12, on commit ``81f0ecf`` with the scan pins of release 1.1, had the top's
own registers at a mean of 456.5 ps (*Release 1.2: clock gates in the slice*,
section 5). The insertion and the mean arrival must therefore be taken from
the release that the SoC integrates.

Revision A1's hand-off SDC files now stand alone in the timer (section 11).
