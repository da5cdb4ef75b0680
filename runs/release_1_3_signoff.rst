======================================
Release 1.3: make signoff, run R13
======================================

1. Run
======

``make signoff THREADS=8`` ran on a clean clone of commit ``399c02f`` with an
empty ``build/``, on the 15-core machine. It started at 15:50. It ended after
207 minutes, and ``make`` exited with an error, since steps had failed.
Release 1.3 signs off one layout at two grades, the standard grade at 941.2 ps
and the fast grade at 841.7 ps, both at SS. The run first laid out the slice,
revision A1's slice, the base top, revision B and A1's top, each once and at
the layout's fixed count of 8 threads. It then ran three lanes side by side,
as follows.

* The own checks, at 2 threads a step. These are the flat timing, clock
  insertion, scan shift, unknown-state and measurement checks of each
  revision, the top's clock arrival and hand-off constraints, the flat timing
  of the fast grade, A1's equivalence and overlay runs at both periods, and
  the bad inputs.
* The standard grade's whole sign-off runs, at 7 threads while the fast lane
  runs and 12 once it has ended, in the order ``hga_slice``, ``hga_slice_a1``,
  ``hga_top``, ``hga_top_a1`` and ``hga_top_eco``. The IR sums of the three
  revisions and the power tables follow them.
* The fast grade's whole sign-off runs, at 6 threads while the standard lane
  runs and 12 once it has ended, in the order ``hga_slice_fast``,
  ``hga_top_fast``, ``hga_slice_a1_fast`` and ``hga_top_a1_fast``. The IR sums
  of the base and A1 and the power tables follow them.

Each top follows its own slice's run in its lane. A sign-off step passes only
on its SIGNOFF PASS line, and a SIGNOFF OPEN line is counted apart with its
open rows. Every whole run that ended recorded its figures into
``runs/signoff.csv`` of the clone.

The steps are listed in the following table, from their result files in
``build/signoff_logs/``. The times are wall-clock seconds, and the threads are
those that each whole run was given.

===================== ======= ======= ======= =====================================================================================================================================================================
Step                  Verdict Time, s Threads Result
===================== ======= ======= ======= =====================================================================================================================================================================
slice layout          PASS    201             GDS, views at SS, TT and FF, hand-off
a1 layout             PASS    149             A1 ECO, GDS, views, synthesis, abstract, hand-off, hand-off SDCs read alone and their bad input
top layout            PASS    117             GDS, hand-off
eco layout            PASS    50              revision B, its equivalence and SDC check
a1 top layout         PASS    19              A1's top GDS and hand-off
own base              PASS    917             own checks, base, standard grade, 8 of 8
top clock             PASS    20              top registers' arrival at SS, TT and FF, the top's hand-off SDCs read alone, their bad inputs
own fast              PASS    67              flat timing, base, fast grade
own eco               PASS    353             own checks, revision B, 8 of 8
a1 equiv              PASS    294             routed A1 slice proved equal to the A1 RTL
own a1                PASS    384             own checks, A1, standard grade, 8 of 8
own a1 fast           PASS    57              flat timing, A1, fast grade
a1 bench              PASS    9               overlay run on the A1 RTL and the routed A1 slice at 941.2 ps
a1 bench fast         PASS    19              the same at 841.7 ps, with its bad inputs, 2 of 2
own bad               PASS    72              each own check failed on its bad input, 9 of 9, and the spare reach on its own
own a1 bad            PASS    619             each A1 check failed on its bad input, 3 of 3
slice signoff         PASS    2,903   7       whole sign-off run of hga_slice, SIGNOFF PASS, 28 checks passed
slice a1 signoff      PASS    2,768   7       whole sign-off run of hga_slice_a1, SIGNOFF PASS, 29 checks passed
top signoff           PASS    3,198   7       whole sign-off run of hga_top, SIGNOFF PASS, 29 checks passed
top a1 signoff        FAIL    2,734   7       whole sign-off run of hga_top_a1, SIGNOFF FAIL (not signed off), 27 checks passed, failed: mutants, drc
eco signoff           FAIL    \-              whole sign-off run of hga_top_eco, no verdict line: its checks ended ERROR when the layout export found the disk full, then it stopped, and its result was left empty
ir sum base           FAIL    \-              empty result and empty log, written while the disk was full
ir sum eco            FAIL    \-              empty result and empty log, written while the disk was full
ir sum a1             FAIL    \-              empty result and empty log, written while the disk was full
power tables          FAIL    \-              empty result and empty log, written while the disk was full
slice fast signoff    PASS    3,437   6       whole sign-off run of hga_slice_fast, SIGNOFF PASS, 28 checks passed
top fast signoff      FAIL    3,569   6       whole sign-off run of hga_top_fast, SIGNOFF FAIL (not signed off), 28 checks passed, failed: slack
slice a1 fast signoff PASS    3,670   6       whole sign-off run of hga_slice_a1_fast, SIGNOFF PASS, 29 checks passed
top a1 fast signoff   FAIL    1,171   6       whole sign-off run of hga_top_a1_fast, no verdict line, stopped with no space left on the disk
ir sum fast           PASS    0               IR sum, base, fast grade
ir sum a1 fast        FAIL    1               IR sum, A1, fast grade
power tables fast     PASS    72              power and activity tables, fast grade, their bad inputs
===================== ======= ======= ======= =====================================================================================================================================================================

The run ended ``signoff: 23 passed, 0 open, 9 failed``. The verdict lines of
the whole runs are in ``excerpts/*_1_3.txt``, and the own checks' lines in
``excerpts/own_checks_1_3.txt``:

.. code-block:: text

   SIGNOFF PASS hga_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hga_slice_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hga_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hga_slice_a1_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hga_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL hga_top_fast (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL hga_top_a1 (not signed off): 27 passed; failed: mutants, drc; not applicable: frozen, antenna, rebuilt, faults, record

The summary of the A1 layout step also shows the line ``FAIL
build/handoff_sdc/no_case.func.sdc``, and that of the top's clock step two
``FAIL`` lines, for an arrival held to 1 ps and for a hand-off SDC whose
reference was moved 3 ps late. These are the bad inputs of ``make
check-handoff-sdc-bad``, ``make arrival-top-bad`` and ``make
check-handoff-sdc-top-bad``, which must fail, and both steps passed.

``hga_top_fast`` failed its ``slack`` check by 7.7 ps (section 2), so R13 does
not sign off the fast grade. At about 19:12 the machine's disk ran out of
space while ``hga_top_a1`` ran its ``drc`` and ``mutants`` checks. Both ended
ERROR, the first with ``deck.drc stopped early: no output`` and the second
with ``signoff itself failed (OSError(28, 'No space left on device'))``, so
``hga_top_a1`` ends SIGNOFF FAIL although every other check passed. The run of
``hga_top_eco`` that followed found no space to export its layout, ended every
check after ``lock`` as ERROR and stopped in a traceback without a verdict
line (``excerpts/hga_top_eco_1_3.txt``), and the IR sums and the power tables
of the standard grade left empty results. R13 therefore does not sign off the
standard grade either. These runs must be made again on a disk with room.

2. Against release 1.2
======================

Every figure of both grades is compared in the following table with release
1.2's run R12 (*Release 1.2: make signoff, run R12*). Slack is sign-off's,
setup at SS and hold at FF, unless the row names the project's own flat
timing. R12 was signed off at the standard grade alone, so the fast grade's
column has no counterpart in it. A figure that depends only on the layout is
given once for both grades, and "run stopped" or "step failed" marks a figure
that R13 did not produce because the disk was full.

============================================= ======================== ======================== ======================== ====================== ==============
Figure                                        1.2, base                1.3, base                1.3, fast, base          1.2, rev. B            1.3, rev. B
============================================= ======================== ======================== ======================== ====================== ==============
slice setup, func / shift (ps)                +40.5 / +6,779.8         +39.7 / +6,780.6         +40.2 / +6,780.6         the base's             the base's
slice setup between registers (ps)            +40.5                    +149.0                   +49.5                    the base's             the base's
slice hold (ps)                               +10.0                    +8.6                     +8.6                     the base's             the base's
top setup, func (ps)                          +56.1                    +91.8                    -7.7                     +38.1                  run stopped
top setup, shift (ps)                         +585.2                   +667.1                   +567.1                   +585.3                 run stopped
top hold (ps)                                 +6.9                     +14.3                    +14.3                    +7.0                   run stopped
flat setup, func / shift (ps)                 +23.3 / +578.6           +119.5 / +655.7          +20.0 / +555.7           +23.3 / +578.8         +19.7 / +655.7
flat hold (ps)                                +10.2                    +8.9                     +8.9                     +10.2                  +8.9
pixel inputs, setup / hold (ps)               +253.4 / +21.1           +256.0 / +21.7           +156.5 / +21.7           +252.8 / +20.8         run stopped
false-color outputs, setup / hold (ps)        +243.1 / +59.7           +241.1 / +53.3           +141.6 / +53.3           +130.2 / +59.7         run stopped
readout outputs, setup / hold (ps)            +241.4 / +53.8           +252.4 / +51.2           +152.9 / +51.2           +38.1 / +131.7         run stopped
``ro_ready``, setup / hold (ps)               +141.3 / +32.5           +163.3 / +27.2           +63.8 / +27.2            +85.0 / at least +31.7 run stopped
metadata outputs, setup / hold (ps)           +140.3 / +47.4           +181.8 / +49.9           +82.3 / +49.9            +140.4 / +47.4         run stopped
register port, output setup / input hold (ps) +5,673.3 / +12.9         +5,707.0 / +15.4         +5,707.0 / +15.4         +5,673.3 / +12.9       run stopped
``rst_n`` / ``reg_rst_n`` (ps)                +841.9 / +862.4          +845.8 / +867.8          +745.8 / +767.8          +841.9 / +862.1        run stopped
scan inputs, hold (ps)                        +6.9                     +21.6                    +21.6                    +7.0                   run stopped
clock insertion, every clock pin, SS (ps)     432.0                    402.1                    the same layout          434.7                  411.8
clock skew, every clock pin, SS (ps)          29.9                     31.7                     the same layout          30.2                   32.2
port registers' mean arrival, SS (ps)         412.2                    369.9                    369.9                    416.6                  run stopped
top port-register skew, SS (ps)               20.8                     24.2                     24.2                     21.1                   run stopped
slice port-register skew, SS (ps)             6.0                      14.2                     14.2                     the base's             the base's
slice IR drop, VDD / VSS (%)                  1.147 / 1.244            0.583 / 0.548            0.652 / 0.612            the base's             the base's
top IR drop, VDD / VSS (%)                    0.752 / 0.735            1.023 / 1.039            1.142 / 1.160            0.758 / 0.745          run stopped
IR sum, VDD / VSS (%)                         1.899 / 1.979            step failed              1.794 / 1.772            1.905 / 1.989          step failed
SLVT share, slice / top, routed               11.3% / 22.7%            13.8% / 30.9%            the same layout          11.3% / 24.5%          13.8% / 30.9%
slice utilization, placed / routed            50.4% / 52.2%            51.1% / 53.1%            the same layout          the base's             the base's
slice cells, routed, spares aside             40,675                   42,515                   the same layout          the base's             the base's
slice clock gates / tree buffers              157 / 349                167 / 398                the same layout          the base's             the base's
top's own cells, routed, spares aside         13,938                   13,686                   the same layout          14,158                 14,125
top's hold buffers                            1,514                    1,180                    the same layout          1,408                  1,179
top's spare cells (clusters)                  135 (27)                 165 (33)                 the same layout          135 (27)               165 (33)
power, slice (mW)                             23.161                   22.867                   24.124                   the base's             the base's
power, block (mW)                             188.382                  186.103                  196.522                  188.393                run stopped
workload_ns                                   21,905.128               21,905.128               20,057.861               21,905.128             run stopped
power at a 12G-SDI share, slice / block (mW)  23.80 / 193.5            step failed              24.73 / 201.4            \-                     \-
mutants caught, slice / top (all)             27 / 29 of 30            27 / 29 of 30            27 / 29 of 30            29 of 30               run stopped
coverage, lines / branches, slice and top (%) 99.7 / 98.5, 99.8 / 98.8 99.7 / 98.5, 99.8 / 98.8 99.7 / 98.5, 99.8 / 98.8 99.8 / 98.8 (top)      run stopped
late change: cells changed / removed          \-                       \-                       \-                       703 / 107              614 / 2
DRC and LVS, both levels                      pass                     pass                     pass                     pass                   run stopped
============================================= ======================== ======================== ======================== ====================== ==============

The changes over noise and their causes are these.

* The fast grade's top fails sign-off's ``slack`` check. Setup at SS is
  -7.7 ps, from the broadcast's ``bus_wdata[16]`` into slice 7's
  ``cfg_wdata[16]`` pin, and 6 of 3,580 endpoints miss by 23.6 ps in all. The
  six paths all cross the pins of slices 4 and 7 in the south row: the
  broadcast into slices 7 and 4 (-7.7, -7.5 and -3.2 ps), the pixel valid into
  slice 7 (-2.3 ps) and slice 4's false-color outputs into the east registers
  (-2.5 and -0.5 ps). Sign-off times the top by the slice's views, so it
  judges the top's share of each path against what the view leaves it. On the
  worst path the data reaches the pin 623.9 ps after the broadcast register's
  clock, through ten repeaters of the top. The flow's own final report of the
  same top at the same constraints read +16.2 ps worst at SS, and the
  project's flat timing of both levels at the fast grade passes at +20.0 ps,
  so the whole paths meet and the miss lies in the top's share against the
  slice's view. The development top T13-a passed the same check at +22.4 ps
  (*Release 1.3: planned arrival of the top's register tree*, section 4).
  R13's top is a new layout of the committed scripts, with 33 spare clusters
  where T13-a had 31, and no cause of the loss of 30.1 ps against T13-a was
  isolated in this run.
* Synthesis and every repair of the layout now take the fast grade's period.
  The slice's worst path between registers rose from +40.5 to +149.0 ps at the
  standard grade, and stands at +49.5 ps at the fast grade, from the color
  matrix's ``s6_diff`` into ``s7_product_high``. The slice's worst path is now
  the boundary input ``ro_ready`` into the readout's ``fifo_count[2]``, at
  +39.7 and +40.2 ps, because the slice keeps a budget of 313 ps at both
  grades (*Sorocaba-HGA specification*, section 15.3). Flat setup rose from
  +23.3 to +119.5 ps at the standard grade. The slice has 1,840 more cells
  (synthesis gave 37,696 against 36,069), 10 more inferred clock gates and an
  SLVT share of 13.8% against 11.3%.
* The slice's IR drop fell from 1.147% / 1.244% to 0.583% / 0.548% at the
  standard grade, and reads 0.652% / 0.612% at the fast grade, with the strap
  pairs at the row ends beside the SRAMs and the west column (*Release 1.3:
  static IR drop of the slice*). R13's slice gave the figures of that record's
  run S6 in every row that both measure.
* The slice's power fell from 23.161 to 22.867 mW at the standard grade
  although it has more cells. Sign-off's own groups put its flops at 6.591 mW
  against 6.825 mW and its clock network at 4.161 mW against 4.236 mW, with
  leakage up from 0.084 to 0.106 mW. No single cause was isolated. The fast
  grade's power is given in section 3.
* The slice's hold fell from +10.0 to +8.6 ps, on ``pix_data[13]`` into the
  input register ``out_chroma[1]``, and flat hold from +10.2 to +8.9 ps,
  inside a slice's linearizer. The slice's own clock skew rose from 14.3 to
  23.3 ps and its port-register skew from 6.0 to 14.2 ps, with a tree of 398
  buffers against 349, kept 18 sites apart. No single cause was isolated.
* Clock insertion fell from 432.0 to 402.1 ps. The finish's own insertion
  report puts the slice clock pins at a mean of 172.1 ps at SS, against
  207.6 ps in R12, and no cause was isolated for the faster trunk. The top's
  registers follow the slices' registers, because their tree is built to a
  planned arrival (*Release 1.3: planned arrival of the top's register tree*).
  The top's clock step measured them 1.6, 3.2 and 4.4 ps before the slices'
  registers at SS, TT and FF, within its 15 ps tolerance.
* The standard grade's top gained setup, from +56.1 to +91.8 ps, on the same
  class of path: the broadcast's ``bus_wdata[16]`` into slice 7, where R12's
  worst was ``bus_addr[5]`` into slice 7. Its repair now works at 841.7 ps,
  and its slack at the standard grade is the fast grade's plus the 99.5 ps
  between the two periods. Setup in ``shift`` rose from +585.2 to +667.1 ps on
  the register port's bounded crossing. The top's hold at FF rose from +6.9 to
  +14.3 ps, and its scan inputs' hold from +6.9 to +21.6 ps (``scan_in[27]``
  into slice 6). The top's SLVT share rose from 22.7% to 30.9% with the repair
  at the shorter period, and its hold buffers fell from 1,514 to 1,180.
* The port registers' mean arrival fell from 412.2 to 369.9 ps at SS, with the
  slice pins' arrival, and the top's port-register skew rose from 20.8 to
  24.2 ps at SS, under 42.09 ps, the fast grade's limit. The latest port
  register is now ``u_pixel_io.fc_valid[7]``, in the east strip, where R12's
  was ``u_reset_sync.slice_rst_n[4]``. Its worst corner is FF, at 26.5 ps.
* The top's IR drop rose from 0.752% / 0.735% to 1.023% / 1.039% at the
  standard grade and 1.142% / 1.160% at the fast grade. The worst place is now
  the delay buffer ``clkbuf_delay_west`` and the tap ``clkbuf_tap_channel`` of
  the top's register tree at the die's center (313.4, 155.8 µm), where R12's
  was the clock root buffer at the north edge. The planned-arrival tree stands
  its taps and delay buffers there, and no run isolated their share of the
  drop.
* The block draws 186.103 mW at the standard grade against 188.382 mW, with
  its slices at 22.867 mW and the top's own logic at 3.171 mW against
  3.092 mW. At the fast grade it draws 196.522 mW, the top's own logic
  3.532 mW.
* The port slacks moved with the new placement of the top and its register
  tree. At the standard grade the metadata outputs gained 41.5 ps of setup,
  ``ro_ready`` 22.0 ps, the readout outputs 11.0 ps and the register port's
  outputs 33.7 ps, and the false-color outputs lost 2.0 ps. No single cause
  was isolated. At the fast grade every setup slack of a port on ``core_clk``
  is the standard grade's less the 99.5 ps between the periods, and every hold
  slack is the same.
* The top's spares are 33 clusters of five for the fast grade's reach of
  57 µm, with every top logic cell within 51.1 µm of one, against 27 clusters
  within 65 µm in R12 (*Sorocaba-HGA specification*, section 7.4).
* The late change touched 614 cells against 703 and removed 2 against 107
  (section 4).

3. Power
========

Sign-off's own power groups of both levels are given in the following table in
mW, from R12 and R13. Every run covers the workload in mode ``func`` at TT
over its own ``workload_ns``, with each SRAM at 1.5 mW. The top's columns hold
its own logic in their first rows, and its total counts each slice at its own
run's figure.

============== ========== ========== =============== ========== ========== =============
Group          Slice, R12 Slice, 1.3 Slice, 1.3 fast Top, R12   Top, 1.3   Top, 1.3 fast
============== ========== ========== =============== ========== ========== =============
clock network  4.236      4.161      4.645           1.324      1.371      1.531
flops          6.825      6.591      7.361           1.707      1.719      1.918
combinational  0.099      0.113      0.117           0.061      0.081      0.082
SRAMs / slices 12.001     12.001     12.001          185.290    182.932    192.990
total          23.161     22.867     24.124          188.382    186.103    196.522
internal       8.343      8.046      8.987           2.214      2.250      2.512
switching      2.734      2.715      3.030           0.823      0.846      0.945
leakage        0.084      0.106      0.106           0.055      0.075      0.075
workload_ns    21,905.128 21,905.128 20,057.861      21,905.128 21,905.128 20,057.861
============== ========== ========== =============== ========== ========== =============

A slice draws 1.257 mW more at the fast grade than at the standard grade, over
a workload 8.4% shorter. Its logic takes 12.123 mW against 10.866 mW, 1.116
times as much, close to the clock ratio of 1.118, and the SRAMs the same
12.001 mW. The top's own logic takes 3.171 mW at the standard grade, against
3.092 mW in R12, and 3.532 mW at the fast grade.

The power tables of the fast grade give an estimate at a 12G-SDI valid share
of 0.500 (594 Mpixel/s at 1.1881 GHz, against a measured share of 0.2579) of
24.728 mW a slice and 201.367 mW for the block, outside sign-off. The standard
grade's power tables left an empty result while the disk was full, so its
estimate is not given here. Release 1.2's was 23.80 mW a slice and 193.5 mW
for the block at a share of 55.9%.

4. Revision B
=============

Revision B belongs to the standard grade alone. Its layout step made the late
change on the routed base top of R13 and counted 441 cells added, 159 resized,
14 moved and 2 removed, 614 changed against the limit of 1,500, with no flop
added. The cells are listed by kind in the following table, from the change's
own cell report (``reports/eco.cells.rpt``).

======== ===== ===================================================================
Kind     Count Cells
======== ===== ===================================================================
added    441   134 port buffers, 133 channel repeaters, 130 north repeaters,
               44 repair cells (33 buffers, 11 inverters)
resized  159   146 threshold swaps, 2 size changes and 11 with both, among them
               the arbiter's ``ro_valid`` (``SDFHx2`` to ``SDFHx4``) and
               ``skid_valid`` (SLVT ``SDFHx1`` to RVT ``SDFHx3``)
moved    14    13 cells at the arbiter in the north strip, the two registers above
               among them, and one cell moved to the central channel
removed  2     the base's ``ro_ready`` port buffer and one hold buffer on it
======== ===== ===================================================================

The change placed its 130 north repeaters where R12's placed 16, and its
repair reworked fewer cells (148, 9 and 72 in its three rounds, with 815 cells
open to it against 951 in R12). It took out one hold buffer, against 106 in
R12. No cause was isolated for the count of north repeaters. The equivalence
step proved the final netlist equal to the frozen RTL, with ``scan_en`` at 0
and the slices compared at their pins, and ``make check-eco-sdc`` found 0 of
79 port budgets missed in revision B's constraints. The readout's 134 pins
stand on the south edge from x = 306.3 to 319.1 µm (``scripts/pin_map.py`` on
the final DEF).

The whole sign-off run of revision B came last in the standard lane, after the
disk had filled. Its layout export failed, every check after ``lock`` ended
ERROR after 26 s, and the run stopped in a traceback without a verdict line
(``excerpts/hga_top_eco_1_3.txt``). Its frozen, equivalence, timing, IR and
power figures were therefore not measured by R13, and neither was the IR sum
of revision B.

5. Revision A1
==============

Revision A1 is signed off at both grades on one layout. Its stage was made on
R13's routed slice and took eight spares, six of cluster 12 and one each of
clusters 11 and 16, against six of cluster 22 in R12, for the select of the
new netlist. It rewired 9 select pins and changed the pins of 24 nets. Its
report of the paths through the change, at 841.7 ps on the router's
extraction, gave these lines:

.. code-block:: text

   u_pixel_path.u_false_color.s18_data[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  976.7  790.5  186.3 (MET)
   u_pixel_path.u_false_color.s18_data[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  976.8  954.8   22.0 (MET)
   paths through the change: setup 22.0 ps, hold 139.1 ps

The first line is the worst path before the change and the second after it.
The change takes 164.3 ps from that path, against 68.2 ps at 941.2 ps in R12
(+263.6 to +195.4 ps). Its spares stand 13.9 to 22.5 µm from the stage's
chosen point, against 9.2 to 10.0 µm in R12, and the worst path runs from
``u_luminance.out_zone[2]`` through the spare inverter ``spare_12_01``, which
drives 13.8 fF with a 183 ps slew and takes 112.3 ps. A1's whole runs at the
fast grade time the slice at that period (*Sorocaba-HGA design review*, F3).

A1's sign-off run of the slice at the standard grade passed its ``frozen``
check with no change to the base layers, ports, pins, pin order, outline or
clock tree, and counted 0 cells added, removed, moved or resized and 24 nets
rerouted. Its ``equiv`` check proved the routed A1 slice against the A1
synthesis, and its ``rtl`` check against the A1 RTL, with 8,292 of 9,322
register next states proved and the other 1,030 compare points on random runs.
The equivalence step proved the routed A1 slice against the A1 RTL, and its
bad input found it unequal to the frozen RTL. A1's slice gave setup +39.7 ps,
hold +8.4 ps, 22.864 mW and the base slice's IR drops.

A1's run of the slice at the fast grade ended ``SIGNOFF PASS`` with 29 checks
passed. Its ``frozen`` check passed with no change to the base layers, ports,
pins, pin order, outline or clock tree, and its ``rtl`` check proved the same
8,292 register next states. It gave setup +37.9 ps, hold +8.4 ps and 24.121 mW
at 841.7 ps. Its worst setup path is the path through the change, from
``out_zone[2]`` into ``s18_data[0]``, which sign-off read at +37.9 ps at the
fast grade and +137.4 ps at the standard grade, against the stage's own
+22.0 ps on the router's extraction.

A1's top at the standard grade ended ``SIGNOFF FAIL`` with 27 checks passed,
because its ``drc`` and ``mutants`` checks ended ERROR when the disk filled
(section 1). Its other checks passed, with setup +91.9 ps, hold +14.3 ps and
186.069 mW, and its ``levels`` check read
``build/signoff/hga_slice_a1/report.json says PASS``. A1's top at the fast
grade passed its checks up to ``rtl`` and then stopped in its ``drc`` check,
which could not write its windows to the full disk, so it has no verdict, and
A1 is not judged at the fast grade at the top.

6. Slice runs read by the tops
==============================

Both grades share one slice GDS, so each top configuration names its own slice
run's report in its slice macro (*Sorocaba-HGA design review*, F1). Each top's
report was read back for the slice run that its ``levels`` check took and for
the slice power that its ``power`` check counted, as the following table
lists.

=================== ===================== ====================================================== ================
Top run             Slice run named       Levels check                                           Slice counted at
=================== ===================== ====================================================== ================
``hga_top``         ``hga_slice``         ``build/signoff/hga_slice/report.json`` says PASS      22.87 mW
``hga_top_eco``     ``hga_slice``         no report, the run stopped                             \-
``hga_top_a1``      ``hga_slice_a1``      ``build/signoff/hga_slice_a1/report.json`` says PASS   22.86 mW
``hga_top_fast``    ``hga_slice_fast``    ``build/signoff/hga_slice_fast/report.json`` says PASS 24.12 mW
``hga_top_a1_fast`` ``hga_slice_a1_fast`` no report, the run stopped                             \-
=================== ===================== ====================================================== ================

Every top run that wrote a report (``hga_top``, ``hga_top_a1`` and
``hga_top_fast``) read the slice run that it names, of its own grade and
revision, and counted each slice at that run's power. The standard top's power
therefore does not rest on the fast slice's run, whatever the order of the
runs. The runs of ``hga_top_eco`` and ``hga_top_a1_fast`` stopped without a
report, so neither could be read back.

7. Not checked
==============

The kit has no antenna rules and no LVS deck, so sign-off traced the metal and
vias of the GDS to the cells' pins and extracted no devices. The DRC deck ran
on a sample of windows (40 of a slice's 196 and 404 of a top's 2,016). The
slice's ``rtl`` check leaves the next states of 1,030 of 9,322 registers to
random runs at both grades. The power, IR and SRAM timing figures rest on the SRAM's
typical-only view and on its run-time copy without power data, and are
estimates. The power is that of the workload's flat frames, and the 12G-SDI
figures are estimates outside sign-off. Both grades are judged at SS and FF on
one layout, and sign-off times each top by the slice's views, so a path across
a slice pin is judged whole only by the project's own flat timing, for setup
at SS and hold at FF. The A1 overlay run is an extra bench of A1's
configurations, so sign-off's ``bench`` and ``gatesim`` checks do not run it.
``make a1-bench`` and ``make a1-bench-netlist`` ran it on A1's RTL and on the
routed A1 slice at both periods instead. Revision B's own port budgets rest on
``make check-eco-sdc`` (``signoff/pending``).

What failed in R13 is listed below.

* ``hga_top_fast`` ends SIGNOFF FAIL on its ``slack`` check, with setup at SS
  at -7.7 ps and 6 endpoints below zero (section 2), so the fast grade is not
  signed off. The commit of R13 had no pending row for it, so the run ended
  FAIL rather than OPEN; the row was added after R13.
* ``hga_top_a1`` ends SIGNOFF FAIL because its ``drc`` and ``mutants`` checks
  ended ERROR when the disk filled. Its timing, power, IR, LVS and every other
  check passed, but its DRC and mutant results do not exist.
* ``hga_top_eco`` and ``hga_top_a1_fast`` stopped in tracebacks without a
  verdict line when the disk was full, so revision B and A1's top at the fast
  grade were not judged at all.
* The IR sums of the standard grade's three revisions and its power tables
  left empty results, and the IR sum of A1 at the fast grade failed for want
  of ``hga_top_a1_fast``'s report. The IR sum of the fast base (1.794% /
  1.772%) and the fast grade's power tables passed.

Every own check passed, and each failed on its bad input. The four runs above
and the standard grade's sums and tables must be made again, with room on the
disk, before either grade can be signed off, and the fast top needs a fix for
its six boundary paths first.

8. Runs again after the disk filled
===================================

The disk of the machine filled at about 19:12, while ``hga_top_a1``,
``hga_top_eco`` and ``hga_top_a1_fast`` were running, and their errors come
from the machine, not from the design. Once 63 GB had been freed, each of the
three was run again in R13's clone on R13's build, with the same command that
``make signoff`` gives it (``signoff run CONFIG -j 7 --record``, ``-j 4`` for
the third), side by side, and the standard grade's IR sums and power tables
were made again with ``make ir-sum`` and ``make power-breakdown
activity-by-unit power-breakdown-bad activity-by-unit-bad``. These runs are
not part of a clean ``make signoff``, and the layout that they judge is
R13's. Their results are given in the following table.

=================== ================================================= =======================================
Run                 Verdict                                           Figures
=================== ================================================= =======================================
``hga_top_eco``     SIGNOFF PASS, 30 checks passed                    setup +3.8 ps, hold +14.3 ps,
                                                                      186.1 mW, IR 1.15% / 1.18%, 614 cells
                                                                      changed (441 added, 159 resized, 14
                                                                      moved, 2 removed), frozen 0 changes
``hga_top_a1``      SIGNOFF PASS, 29 checks passed                    setup +91.9 ps, hold +14.3 ps,
                                                                      186.1 mW, IR 1.02% / 1.04%, levels
                                                                      read ``hga_slice_a1``'s report
``hga_top_a1_fast`` slack FAIL, -7.6 ps at SS on the six              the rest of the run had not ended
                    paths of ``hga_top_fast``                         when this record was written
IR sums             base 1.61% / 1.59%, revision B 1.73% / 1.73%      PASS, limit 3% per rail
                    A1 1.61% / 1.59%
power tables        12G-SDI estimate at 55.9%: 23.52 mW a slice,      PASS, with both bad inputs failing
                    191.4 mW for the block
=================== ================================================= =======================================

The excerpts are ``excerpts/hga_top_eco_rerun_1_3.txt`` and
``excerpts/hga_top_a1_rerun_1_3.txt``.

9. After R13
============

The fast tops' six paths across the pins of slices 4 and 7 are answered by
two changes to the slice at commit ``3fe05ba`` (*Release 1.3: the fast
grade's top across the slice pins*), which took the fast top to +0.8 ps on a
development build. They change the layout of both grades, so R13's verdicts
are those of ``399c02f`` alone, and release 1.3 needs a release run of the
current commit.
