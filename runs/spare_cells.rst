==========================
Spare cells of release 1.1
==========================

1. Insertion
============

Release 1.1 adds spare cells to both levels in the place stage, after
timing-driven global placement and the first timing repair
(``flow/common/spares.tcl``, called from each level's ``place.tcl``). The
cells are created by the database, their inputs are tied low, their outputs
are left open, and cells and tie nets are marked dont_touch. The legalizer
then makes room for them. The count, mix and placement are derived in
*Sorocaba-HGA specification*, section 7.4. Every figure below comes from the
release build of make signoff (run R11, ``runs/release_1_1_signoff.rst``),
unless another run is named.

The slice's 25 clusters of 18 cells stand on a 5 x 5 grid over the core. Each
point moves to the nearest 6.5 x 6.5 µm window, searched 12 µm in x and y,
whose rows are at most 40% full. The largest move was 16.8 µm (cluster 6,
from the grid point (41.0, 40.7) to (50.8, 27.0) µm). The legalizer moved cells by 1.6 µm at most to make room, and the
placed wire length grew by 0.05%. The slice's placed DEF was byte-identical
when the blockage rule of the top's change below was added to the shared
script.

2. The top's clusters
=====================

The first layout of the top took eight clusters of 18 at fixed points: two in
each side strip at a quarter and three quarters of the slices' height, three
along the north strip and one in the middle of the horizontal channel. A
design review case (*Sorocaba-HGA design review*, A1-4) led to measuring where
the top's own cells are, on that layout's placed DEF (``53c168c``) with a
one-off script that sorted the cells by region. The top's 11,307 logic cells
at placement lie as listed in the following table, with their distance to
the nearest of the eight clusters.

================= ======= ============= ============== =========
Region            Cells   Over 60 µm    Median, µm     Max, µm
================= ======= ============= ============== =========
north strip       5,652   1,528         42             132
south strip       2,743   2,743         160            206
horizontal        1,857   741           42             143
channel
east strip        668     625           136            140
west strip        387     365           133            142
================= ======= ============= ============== =========

The south strip carries the repeaters of the southern row's streams and had
no cluster. The side strips hold most of their cells near the corners, far
from the points at a quarter of their height. The top now takes sixteen
clusters of nine, chosen farthest-point over its own cells (specification,
section 7.4). That layout was the one that the release build repeats
(``3776478``). The two placements are compared in the following table
(``make spare-reach`` on the placed top).

======================================= =============== ================
Figure                                  Eight fixed     Sixteen,
                                        points          farthest-point
======================================= =============== ================
spare cells                             144             144
farthest logic cell from a cluster      206.0 µm        92.6 µm
farthest placement row point            209.0 µm        94.0 µm
======================================= =============== ================

No cluster falls under the soft blockage of the south rows kept for revision
B: bins under any placement blockage are left out of the search.

3. Counts by kind
=================

``make cells-by-kind`` counts the spares as a kind of their own, apart from
the placed count, which therefore compares with release 1.0's. The spare
cells of each level are listed in the following table.

============ ======= ======= ======== ======= ======= ====== ====== ===== ======= ======= ======= =====
Level        INV     NAND2   NOR2     AOI21   OAI21   AO22   XOR2   BUF   DFFHQN  TIEHI   TIELO   All
============ ======= ======= ======== ======= ======= ====== ====== ===== ======= ======= ======= =====
slice        75      75      75       25      25      25     25     25    25      25      50      450
top          24      24      24       8       8       8      8      8     8       8       16      144
============ ======= ======= ======== ======= ======= ====== ====== ===== ======= ======= ======= =====

The slice then has 47,265 placed cells and 450 spares (0.95%), and the top
14,193 placed cells and 144 spares (1.01%). With eight slices the block holds
3,744 spare cells.

4. Utilization
==============

The outline was set from the utilization without spares, which is still the
figure that the floorplan check holds to 51 to 55%. ``scripts/measure_slice.py``
gives both, as listed in the following table.

===================== =============== ===============
Slice DEF             Without spares  With spares
===================== =============== ===============
placed                53.8%           54.0%
routed (final)        54.9%           55.1%
===================== =============== ===============

Release 1.0's figures were 53.8% placed and 55.0% routed.

5. What was not checked
=======================

No fix other than revision A1 was tried with the spares, so the mix rests on
the derivation and on A1's use of six cells of one cluster. The spare flops
are not simulated in any run, since nothing reads them.
