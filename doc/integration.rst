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

Release 1.1 delivers three revisions. The base revision has the readout
stream on the north edge. Revision B is the late change, made on the routed
base database. The readout stream moves to the south edge with a 470 ps
budget and the false-color output budget rises to 489 ps. Revision A1 changes
the slice's false-color map so that the overlay colors are shown only for
pixels in zone 1 or above (*Sorocaba-HGA specification*, section 3.6). It is
a metal-only fix of the slice, and its top is the base top's layout with A1's
slice in its eight places. Nothing else at the ports changes in revision B,
and nothing at all in revision A1 (section 9). Both levels now carry spare
cells (section 10).

Every functional port is registered next to its edge. The behavior at the
ports and registers is specified in *Sorocaba-HGA interface*, and the
structure behind it in *Sorocaba-HGA specification*. Every figure below comes
from run R11, ``make signoff`` on a clean checkout of commit ``e42579f``, or
from a script run afterwards on its databases. The parts of R11 and those
scripts are named in the following table.

============== ======================================================= ==========================================
Run            Command                                                 Input
============== ======================================================= ==========================================
R11-slice      ``signoff run signoff/hga_slice.toml --record``         routed slice
R11-slice-a1   ``signoff run signoff/hga_slice_a1.toml --record``      routed A1 slice
R11-top        ``signoff run signoff/hga_top.toml --record``           routed base top
R11-eco        ``signoff run signoff/hga_top_eco.toml --record``       routed revision B
R11-top-a1     ``signoff run signoff/hga_top_a1.toml --record``        A1's top
R11-eco-layout ``make final-top-eco handoff-top-eco equiv-top-eco      routed base top
               check-eco-sdc``
R11-a1-layout  ``make final-slice-a1 views-slice-a1 check-a1-abstract  routed slice and base top
               handoff-slice-a1 final-top-a1 handoff-top-a1``
R11-own        ``make own-layout-checks``                              routed netlists and parasitics of the
                                                                       slice and the base top
R11-own-eco    ``make own-layout-checks``                              the same with revision B's netlist,
                                                                       parasitics, constraints and chains
R11-own-a1     ``make own-layout-checks``                              the same with A1's slice and top
R11-ir         ``make ir-sum``, once for each revision                 reports of the slice and top runs
R11-pins       ``python3 scripts/pin_map.py``                          final DEF of each revision, after R11
============== ======================================================= ==========================================

All three revisions pass sign-off. R11-slice, R11-slice-a1, R11-top, R11-eco
and R11-top-a1 each end with ``SIGNOFF PASS``, and the project's own checks
and the IR sums pass for every revision (R11-own, R11-own-eco, R11-own-a1,
R11-ir). Every step of R11 passed. Release 1.0 (run R, commit ``b346d18``) had
the same pins and budgets, but its clock arrival at the port registers was
earlier (section 3).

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
revision's final DEF (R11-pins). Its output for revision A1's final DEF is
identical, and so is its output for release 1.0's base revision. Coordinates
are pin centers in µm from the lower left corner of the die, along the edge
that the pin sits on. West and east pins are on M4, north and south pins on
M5, and every signal pin is 0.024 x 0.084 µm.

===== ======================= ====== ==== ===== ====================
Edge  Bus                     Dir    Pins Layer Span, µm
===== ======================= ====== ==== ===== ====================
north ``cfg_ack``             output 1    M5    x 161.532
north ``cfg_addr[15:0]``      input  16   M5    x 158.364 to 161.436
north ``cfg_err``             output 1    M5    x 161.052
north ``cfg_rdata[31:0]``     output 32   M5    x 156.828 to 160.956
north ``cfg_req``             input  1    M5    x 156.732
north ``cfg_wdata[31:0]``     input  32   M5    x 153.660 to 156.636
north ``cfg_we``              input  1    M5    x 153.564
north ``clk``                 input  1    M5    x 312.780
north ``meta_maxcll[127:0]``  output 128  M5    x 93.660 to 558.684
north ``meta_maxfall[127:0]`` output 128  M5    x 94.428 to 558.780
north ``meta_valid[7:0]``     output 8    M5    x 102.108 to 527.580
north ``reg_clk``             input  1    M5    x 150.300
north ``reg_rst_n``           input  1    M5    x 150.204
north ``ro_data[127:0]``      output 128  M5    x 285.756 to 311.388
north ``ro_last``             output 1    M5    x 278.268
north ``ro_ready``            input  1    M5    x 273.948
north ``ro_slice[2:0]``       output 3    M5    x 274.044 to 274.236
north ``ro_valid``            output 1    M5    x 273.852
north ``rst_n``               input  1    M5    x 150.108
east  ``fc_data[255:0]``      output 256  M4    y 16.284 to 294.780
east  ``fc_valid[7:0]``       output 8    M4    y 152.124 to 282.492
south ``scan_en``             input  1    M5    x 312.732
south ``scan_in[35:0]``       input  36   M5    x 272.796 to 352.764
south ``scan_out[35:0]``      output 36   M5    x 308.988 to 316.188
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
0     284.124 to 294.780 284.028          282.588 to 294.780 282.492         93.660 to 116.604                    102.108
1     288.924 to 291.996 283.932          286.428 to 290.364 282.396         225.468 to 240.636                   236.508
2     285.852 to 288.828 283.836          283.068 to 286.332 282.300         385.596 to 395.004                   390.972
3     284.220 to 294.684 283.740          282.684 to 294.300 282.204         519.420 to 532.668                   527.100
4     16.284 to 24.060   27.036           16.284 to 19.260   153.180         150.492 to 153.468                   150.396
5     18.684 to 21.276   27.132           19.356 to 22.332   282.108         173.244 to 307.548                   238.236
6     21.372 to 24.252   27.228           22.428 to 25.404   153.948         449.244 to 453.564                   402.300
7     24.348 to 26.940   27.324           25.500 to 28.476   152.124         501.180 to 558.780                   527.580
===== ================== ================ ================== =============== ==================================== =================

2.3 Revision B
--------------

The same script was run on revision B's final DEF (R11-pins). Its output
differs from the base revision's only in the readout stream's rows, which are
listed in the following table. Every other pin, the slice fields and the
supply straps keep the positions of section 2.2.

===== ======================= ====== ==== ===== ====================
Edge  Bus                     Dir    Pins Layer Span, µm
===== ======================= ====== ==== ===== ====================
south ``ro_data[127:0]``      output 128  M5    x 303.276 to 322.860
south ``ro_last``             output 1    M5    x 303.180
south ``ro_ready``            input  1    M5    x 302.700
south ``ro_slice[2:0]``       output 3    M5    x 302.796 to 303.084
south ``ro_valid``            output 1    M5    x 302.892
===== ======================= ====== ==== ===== ====================

The 134 readout pins stand in the strap-free band in two groups, 65 pins from
x = 302.700 to 308.844 µm and 69 pins from 316.332 to 322.860 µm, on either
side of the scan outputs.

3. Clocks
=========

The block has two clock pins on the north edge, listed in the following
table. Timing assumes a ``BUFx8`` driving each clock pin, a ``BUFx2`` driving
every other input and 5 fF on every output.

=========== ============ ============ ==================================================
Pin         SDC clock    Frequency    Use
=========== ============ ============ ==================================================
``clk``     ``core_clk`` 1.0625 GHz   slices, broadcast, arbiter, metadata, I/O registers
``reg_clk`` ``reg_clk``  100 MHz      register port front end, asynchronous to ``clk``
=========== ============ ============ ==================================================

The port budgets count from the mean clock arrival at the port registers
(*Sorocaba-HGA interface*, section 1). The SoC tree must therefore take that
mean as the block's insertion delay when it balances the block against the
input block and the compositor. The mean is measured by sign-off over the 898
port registers on ``clk``. The insertion to every flop and SRAM is measured by
the project's own script over 75,988 clock pins: the 1,316 flops of the top on
``clk``, and in each slice 9,318 flops and both clock pins of its eight SRAMs.
The spare flops are not clock sinks, because their clock pins are tied low.
Both figures are listed in the following table, with the specification's
limits of 595 ps insertion and 100 ps skew.

====== ============== ============== ================ =============== ========
Corner Port registers Port registers Port registers   All clock pins, Skew, ps
       mean, base     mean, B        mean, A1         every revision,
       (R11-top), ps  (R11-eco), ps  (R11-top-a1), ps ps
====== ============== ============== ================ =============== ========
SS     435.7          435.6          435.7            436.2 to 469.0  32.9
TT     337.1          337.1          337.1            331.3 to 361.8  30.5
FF     279.7          279.7          279.7            269.7 to 299.1  29.4
====== ============== ============== ================ =============== ========

The SS figures are judged and the others are given for information. The
insertion is the latest arrival of the rising edge with the 5% late derate,
and the skew is the spread of those arrivals. Revisions B and A1 leave the
clock tree as it was, and the project's script measures the same arrivals in
all three (R11-own, R11-own-eco, R11-own-a1), except revision B's earliest pin
at SS, at 436.1 ps. At SS the latest port register (``fc_valid[7]``'s) is
clocked 40.9 ps after the mean in the base revision (R11-top), 41.0 ps in
revision B (R11-eco) and 40.9 ps in revision A1 (R11-top-a1). The 86 port
registers on ``reg_clk`` are reached at a mean of 68.4 ps at SS (R11-top) and
need no balancing, because every path between ``reg_clk`` and ``clk`` crosses
a synchronizer.

In release 1.0 the mean arrival at the port registers was 411.8 ps at SS,
323.2 ps at TT and 272.0 ps at FF, and the insertion to every clock pin was
at most 430.1 ps at SS (run R). An SoC tree balanced for release 1.0 must be
balanced again for release 1.1.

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
Pin           Base (R11-top) Revision B (R11-eco) Revision A1 (R11-top-a1)
============= ============== ==================== ========================
``rst_n``     +844.2 ps      +844.2 ps            +844.2 ps
``reg_rst_n`` +861.1 ps      +861.1 ps            +861.1 ps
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
endpoint slack, in sign-off's own timing tables of R11-top, R11-eco and
R11-top-a1, among the paths that start or end at the group's ports. Setup is
taken at SS and hold at FF, both on extracted parasitics with propagated
clocks and 5% derates.

================= ========= ========= ========= ======== ========== ========
Group             Setup, ps Setup, ps Setup, ps Hold, ps Hold, ps   Hold, ps
                  base      B         A1        base     B          A1
================= ========= ========= ========= ======== ========== ========
``pix_*``         +266.6    +268.4    +266.6    +13.7    +13.6      +13.7
``fc_*``          +230.8    +116.0    +230.8    +63.2    +63.3      +63.2
``ro_valid``,     +256.6    +15.1     +256.6    +46.2    +143.3     +46.2
``ro_data``,
``ro_last``,
``ro_slice``
``ro_ready``      +139.0    +41.8     +139.0    +29.0    +44.6 [#]_ +29.0
``meta_*``        +116.0    +114.2    +116.0    +44.8    +44.7      +44.8
``cfg_*`` inputs  +5,837.0  +5,837.0  +5,837.0  +14.6    +14.6      +14.6
``cfg_*`` outputs +5,711.4  +5,712.1  +5,711.4  +68.3    +68.1      +68.3
================= ========= ========= ========= ======== ========== ========

.. [#] Sign-off's tables of R11-eco hold no FF endpoint whose worst hold path
   starts at ``ro_ready``, so the figure is the worst hold slack of the D
   pins of the arbiter's output registers, which ``ro_ready`` reaches, and
   bounds it from below.

The register port is timed on ``reg_clk`` at 10 ns. In ``shift`` mode every
port takes 2.5 ns of the 10 ns period. The scan ports then have the slack
listed in the following table.

================= ============== ==================== ========================
Scan ports        Base (R11-top) Revision B (R11-eco) Revision A1 (R11-top-a1)
================= ============== ==================== ========================
inputs, setup SS  +6,866.9 ps    +6,868.2 ps          +6,866.9 ps
outputs, setup SS +6,901.4 ps    +6,899.1 ps          +6,901.4 ps
inputs, hold FF   +27.7 ps       +29.3 ps             +27.7 ps
outputs, hold FF  +75.5 ps       +76.0 ps             +75.6 ps
================= ============== ==================== ========================

Revision B's budgets were applied by its own constraints, which set the
false-color outputs to 489 ps and the readout stream to 470 ps. Sign-off's
``sdc`` check did not hold them to revision B's configuration, because the
included limits' ``fc_*`` and ``ro_*`` entries match first. ``make
check-eco-sdc`` holds the constraints to those budgets instead, and found 0 of
79 port budgets missed (R11-eco-layout).

6. Supplies and IR drop
=======================

The supply pins are vertical M7 straps over the whole height of the die, as
the following table shows (R11-pins). They stand in VSS and VDD pairs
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

==== ============= ========= ========= ============ ========= ======== ========
Rail Slice         Top, base Top, B    Top, A1      Sum, base Sum, B   Sum, A1
     (R11-slice,   (R11-top) (R11-eco) (R11-top-a1) (R11-ir)  (R11-ir) (R11-ir)
     R11-slice-a1)
==== ============= ========= ========= ============ ========= ======== ========
VDD  0.891%        0.910%    0.910%    0.910%       1.801%    1.801%   1.801%
VSS  1.025%        0.867%    0.868%    0.867%       1.892%    1.893%   1.892%
==== ============= ========= ========= ============ ========= ======== ========

The slice's worst points are a flop of the histogram engine (VDD) and a clock
tree buffer (VSS), in the base slice and in A1's. The top's worst points are a
clock leaf buffer in the southwest corner (VDD) and the clock root buffer in
the north strip (VSS), in the base revision and revision B. Revision A1 has the same worst points as the base revision (R11-top-a1).

The block takes 228.2 mW at the typical corner with the activity of the
testbench's workload run in the base revision (R11-top), of which 224.8 mW
are the eight slices at 28.09 mW each (R11-slice). Revision B takes 228.2 mW
as well (R11-eco), and revision A1 228.2 mW (R11-top-a1).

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
clock gates of each slice (one at its root, one for each SRAM bank) are ICG
cells whose test enable is ``scan_en``. Scan shift writes the SRAMs at random,
so every scan test must be followed by a core reset. A shift simulation of
the routed netlists passes 256 bits through each of the 36 chains with no
error, in every revision (R11-own, R11-own-eco, R11-own-a1). Revisions B and
A1 keep the chains of the base revision. The spare flops are in no chain. No
test patterns have been generated, and capture at speed is not a target.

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
pins, x in µm    273.852 to 311.388    302.700 to 322.860
output budget    425 ps                470 ps
``ro_ready``     input 425 ps          input 470 ps
================ ===================== =====================

In revision B each readout net crosses both slice rows on M7 in two hops,
with repeaters in the north strip and in the horizontal channel between the
rows and a buffer beside its port in the south strip. The receiver at the
south edge is given the 470 ps budget at the block's pins.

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
slice's (R11-a1-layout), the pin map of A1's top is identical to the base's
(R11-pins), and sign-off finds no change in the top's netlist, placement,
clock tree, ports, pins or outline against the routed base top (R11-top-a1).
The clock tree, the scan chains and the supply straps are the base
revision's as well.

The change is made in the slice's metal alone. Six spare cells of one cluster
gate the select's flag inputs with the zone, 17 nets are routed again, and
every cell and the fill keep their places. A1's top is the base top's layout
with A1's slice in its eight places. Its netlist is identical to the base
top's, and its GDS holds A1's slice. An integrator therefore takes A1's slice
views and A1's top GDS and netlist, with the base top's LEF, SPEF and SDC
(section 11).

10. Spare cells
===============

Both levels carry spare cells for a later metal-only fix. Each slice holds 25
clusters of 18 cells on a 5 x 5 grid over its core, and the top 16 clusters
of 9 placed where its own logic lies, in the edge strips and the channels.
No cluster stands in the south rows kept for revision B. The cells and their
counts are listed in the following table (``scripts/cells_by_kind.py`` on the
routed DEFs of R11).

======= ===== ===== ===== ===== ===== ==== ==== ==== ====== ===== ===== =====
Level   INV   NAND2 NOR2  AOI21 OAI21 AO22 XOR2 BUF  DFFHQN TIEHI TIELO All
======= ===== ===== ===== ===== ===== ==== ==== ==== ====== ===== ===== =====
slice   75    75    75    25    25    25   25   25   25     25    50    450
top     24    24    24    8     8     8    8    8    8      8     16    144
======= ===== ===== ===== ===== ===== ==== ==== ==== ====== ===== ===== =====

The block holds 3,744 spare cells. They are named ``spare_<cluster>_<cell>``,
use LVT, and are dont_touch together with their tie nets. Every input is tied
low, the flops' clock pins included, and every output is left open, so an
integrator sees them in the netlists and the GDS as cells with open outputs.
They take no scan chain and are no sink of the clock tree. In revision A1 six
spares of the slice's cluster 16 are in use and drive the select.

11. Hand-off views
==================

``make handoff`` writes the views of each level into ``build/handoff``, one
folder a level and revision, each with a ``SHA256SUMS`` file. The views are
listed in the following table.

================= ========================= ========================= ========================= ====================
View              ``hga_slice``,            ``hga_top``               ``hga_top_eco``           ``hga_top_a1``
                  ``hga_slice_a1``
================= ========================= ========================= ========================= ====================
GDS               ``hga_slice.gds``         ``hga_top.gds``           ``hga_top.gds``           ``hga_top.gds``
LEF               ``hga_slice.lef``         ``hga_top.lef``           ``hga_top.lef``
Liberty           ``hga_slice_ss.lib``,
                  ``hga_slice_tt.lib``,
                  ``hga_slice_ff.lib``
netlist           ``hga_slice.v``           ``hga_top.v``             ``hga_top.v``             ``hga_top.v``
SPEF              ``hga_slice_ss.spef``,    ``hga_top_ss.spef``,      ``hga_top_ss.spef``,
                  ``_tt``, ``_ff``          ``_tt``, ``_ff``          ``_tt``, ``_ff``
SDC               ``hga_slice.func.sdc``,   ``hga_top.func.sdc``,     ``hga_top.func.sdc``,
                  ``hga_slice.shift.sdc``   ``hga_top.shift.sdc``     ``hga_top.shift.sdc``
================= ========================= ========================= ========================= ====================

The kit has one set of extraction rules, so the three SPEF files of a level
are one extraction under three names and are identical. Sign-off times the
slow and the fast corner on the same wires. Every SDC file is in ps.

The slice's SDC files are the constraints that the router writes after the
clock tree, one file a mode, and they stand alone: each holds the clock, the
mode's setting of ``scan_en``, the derates and the port budgets against one
reference register. Revision A1's two files are written by its metal-only
change, which leaves ``scan_en`` free. They lack the ``set_case_analysis`` of
``scan_en`` (0 in ``func``, 1 in ``shift``) that the base slice's files hold,
so that line must be added when A1's slice is timed on its own.

The top's files are written after layout, and each port budget on ``clk`` is
set against one reference pin, the register that the layout's own timing
clocked nearest the mean arrival (``u_cfg_broadcast.scratch[27]``). Sign-off
clocks that register 2.8 ps before the mean at SS (R11-top). Revision B's
files differ from the base's only in the budgets of the ``fc_*`` and ``ro_*``
ports and, in ``hga_top.shift.sdc``, in the reference register on ``clk``.
Revision A1's top has no LEF, SPEF or SDC of its own, and R11-top-a1 and
R11-own-a1 time it with the base top's constraints and parasitics. The top is
delivered without a Liberty view of its own. In R11 the folders
were written by the layout step of each level and revision (``handoff-slice``,
``handoff-slice-a1``, ``handoff-top``, ``handoff-top-eco``,
``handoff-top-a1``), the targets that ``make handoff`` runs together.

12. Estimates
=============

The SRAM macro has a typical view only. Its timing is derated by 10% at every
corner, and sign-off reads a copy of the view without power data so that each
SRAM counts 1.5 mW. The following figures rest on that view and are
estimates:

* the timing of every path into and out of the SRAMs, which reaches the top
  through the slice's timing views,
* the power of section 6,
* the IR drops of section 6, which follow from that power.

The slices are timed in R11-top, R11-eco and R11-top-a1 by their views, not
flat. Flat timing across both levels gives +14.1 ps of setup slack at SS and
+8.8 ps of hold slack at FF in every revision (R11-own, R11-own-eco,
R11-own-a1).
