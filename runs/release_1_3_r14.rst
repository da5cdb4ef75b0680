======================================
Release 1.3: make signoff, run R14
======================================

1. Run
======

``make signoff THREADS=8`` ran on a clean clone of commit ``6cef2bd`` with an
empty ``build/`` and an empty ``HOME``, on the 15-core machine, from 22:07.
It is the second release run of release 1.3, after R13 on ``399c02f``
(*Release 1.3: make signoff, run R13*), and judges the slice boundary
measures and the top's repeater, repair-rate and threshold-voltage measures
committed since (*Release 1.3: the fast grade's top across the slice pins*).
The run checked for 60 GB of free space first, laid out the slice, revision
A1's slice, the base top, revision B and A1's top at the layout's fixed 8
threads, and then ran its three lanes side by side as R13 did: the own
checks at 2 threads a step, the standard grade's five whole runs at 7 threads
(12 once the other lane has ended) and the fast grade's four at 6. It ended at 03:14, after
306.9 minutes, and ``make`` exited with an error because one step failed:
``signoff: 31 passed, 0 open, 1 failed``.

Its routed DEFs of the slice, the top and revision B are byte for byte those
of the development builds F3 (slice) and F7 (top and revision B), which were
made at 4 layout threads from the same scripts.

The steps are listed in the following table, from their result files in
``build/signoff_logs/``. The times are wall-clock seconds, and the threads are
those that each whole run was given.

===================== ======= ======= ======= ===============================================================================================
Step                  Verdict Time, s Threads Result
===================== ======= ======= ======= ===============================================================================================
slice layout          PASS    215             GDS, views at SS, TT and FF, hand-off
a1 layout             PASS    145             A1 ECO, GDS, views, synthesis, abstract, hand-off, hand-off SDCs read alone and their bad input
top layout            PASS    111             GDS, hand-off
eco layout            PASS    40              revision B, its equivalence and SDC check
a1 top layout         PASS    16              A1's top GDS and hand-off
own base              PASS    767             own checks, base, standard grade, 8 of 8
top clock             PASS    44              top registers' arrival at SS, TT and FF, the top's hand-off SDCs read alone, their bad inputs
own fast              PASS    127             flat timing, base, fast grade
own eco               PASS    441             own checks, revision B, 8 of 8
a1 equiv              PASS    267             routed A1 slice proved equal to the A1 RTL
own a1                PASS    460             own checks, A1, standard grade, 8 of 8
own a1 fast           PASS    129             flat timing, A1, fast grade
a1 bench              PASS    11              overlay run on the A1 RTL and the routed A1 slice at 941.2 ps
a1 bench fast         PASS    33              the same at 841.7 ps, with its bad inputs, 2 of 2
own bad               PASS    165             each own check failed on its bad input, 9 of 9, and the spare reach on its own
own a1 bad            PASS    647             each A1 check failed on its bad input, 3 of 3
slice signoff         PASS    2,841   7       whole sign-off run of hga_slice, SIGNOFF PASS, 28 checks passed
slice a1 signoff      PASS    3,261   7       whole sign-off run of hga_slice_a1, SIGNOFF PASS, 29 checks passed
top signoff           PASS    3,886   7       whole sign-off run of hga_top, SIGNOFF PASS, 29 checks passed
top a1 signoff        PASS    3,988   7       whole sign-off run of hga_top_a1, SIGNOFF PASS, 29 checks passed
eco signoff           FAIL    3,833   7       whole sign-off run of hga_top_eco, SIGNOFF FAIL, 29 checks passed
ir sum base           PASS    0               IR sum, base, standard grade
ir sum eco            PASS    1               IR sum, revision B
ir sum a1             PASS    0               IR sum, A1, standard grade
power tables          PASS    77              power and activity tables, standard grade, their bad inputs
slice fast signoff    PASS    3,289   6       whole sign-off run of hga_slice_fast, SIGNOFF PASS, 28 checks passed
top fast signoff      PASS    4,132   6       whole sign-off run of hga_top_fast, SIGNOFF PASS, 29 checks passed
slice a1 fast signoff PASS    3,910   6       whole sign-off run of hga_slice_a1_fast, SIGNOFF PASS, 29 checks passed
top a1 fast signoff   PASS    4,653   6       whole sign-off run of hga_top_a1_fast, SIGNOFF PASS, 29 checks passed
ir sum fast           PASS    1               IR sum, base, fast grade
ir sum a1 fast        PASS    0               IR sum, A1, fast grade
power tables fast     PASS    78              power and activity tables, fast grade, their bad inputs
===================== ======= ======= ======= ===============================================================================================

2. Incident during the run
==========================

At 00:50, while ``hga_top`` was in its ``drc`` check and
``hga_slice_a1_fast`` in its ``rtl`` and ``routing`` checks, a development
``make spare-reach`` was pointed at R14's build folder from another checkout,
whose top placement script had changed and whose stamps name the build by
another path. It laid out the slice and the top again in R14's build between
00:50 and 00:57. The slice's files came out byte for byte the same (MD5 of
its routed and final DEF, netlist, SPEF, SDCs, ODB and its three Liberty
views and LEF compared with the development build F3), and its GDS was not
written. The top's stage files were replaced by another layout; they were
restored at 00:58 from the development build F7, whose final DEF has the
MD5 that R14's own had before (``4a48756536f4437e6174d8fe16198979``), with
its routed DEF, netlist, SPEF and GDS. The GDS that R14 had written was
overwritten by F7's, drawn from the same DEF. Revision B's and A1's build
folders were not touched.

The runs that were in progress had read their inputs before 00:50: every
check of ``hga_top`` but ``drc`` had ended by 00:41, and its ``drc`` check
reads the layout that the run exported into its own folder at 23:58;
``hga_slice_a1_fast`` reads the base slice's DEF only in its ``frozen``
check, which ended at 00:20. The runs that started later, ``hga_top_a1``,
``hga_top_a1_fast`` and ``hga_top_eco``, read the restored files. No later
step of ``make signoff`` runs a layout stage. R14 is therefore reported as
a release run, with this incident stated.

3. Verdicts
===========

The verdict lines of the whole runs, from ``excerpts/*_1_3_r14.txt``:

.. code-block:: text

   SIGNOFF PASS hga_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hga_slice_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hga_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hga_slice_a1_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hga_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hga_top_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hga_top_a1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hga_top_a1_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL hga_top_eco (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record

Revision B failed one item of its ``clocks`` check:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.054476 ns (at most 0.04706), u_pixel_io.fc_valid[6]$_SDFF_PP0_/CLK at 0.3446, mean 0.399; 3 of 898 port registers over

Its port registers' mean arrival at SS is 399.0 ps, against 363.4 ps on the
base top whose clock tree it keeps (its ``frozen`` check passed), while
``u_pixel_io.fc_valid[6]`` moved only from 328.5 to 344.6 ps. The base top
reads 34.9 ps of skew on the same registers. No cause of the later mean was
isolated in this run; the development check of revision B on F7 ran only
sign-off's ``slack`` and ``electrical`` checks, which do not judge it. The
row ``hga_top_eco:clocks`` stands in ``signoff/pending`` with R14's figure.

4. Against R13
==============

Every figure is compared in the following table with R13. Slack is
sign-off's, setup at SS and hold at FF, unless the row names the project's
own flat timing. A figure that depends only on the layout is given once for
both grades.

============================================= ===================== ===================== ===================== =====================
Figure                                        R13, standard         R14, standard         R13, fast             R14, fast
============================================= ===================== ===================== ===================== =====================
slice setup, func / shift (ps)                +39.7 / +6,780.6      +31.7 / +6,767.7      +40.2 / +6,780.6      +32.2 / +6,767.7
slice hold (ps)                               +8.6                  +4.8                  +8.6                  +4.8
A1 slice setup / hold (ps)                    +39.7 / +8.4          +31.2 / +4.7          +37.9 / +8.4          +31.7 / +4.7
top setup, func / shift (ps)                  +91.8 / +667.1        +134.5 / +657.6       -7.7 / +567.1         +35.0 / +557.6
top hold (ps)                                 +14.3                 +14.5                 +14.3                 +14.5
A1 top setup / hold (ps)                      +91.9 / +14.3         +134.5 / +14.5        -7.6 / not measured   +35.0 / +14.5
revision B setup / hold (ps)                  +3.8 / +14.3          +8.7 / +9.9           \-                    \-
flat setup, func / shift (ps)                 +119.5 / +655.7       +137.7 / +653.1       +20.0 / +555.7        +38.2 / +553.1
flat hold (ps)                                +8.9                  +4.7                  +8.9                  +4.7
flat, revision B, setup / hold (ps)           +19.7 / +8.9          +16.9 / +4.7          \-                    \-
flat, A1, setup / hold (ps)                   +119.4 / +8.9         +137.7 / +4.6         +19.9 / +8.9          +38.2 / +4.6
clock insertion / skew, every pin, SS (ps)    402.1 / 31.7          399.4 / 56.2          the same tree         the same tree
the same, revision B (ps)                     411.8 / 32.2          416.5 / 65.7          \-                    \-
sign-off's mean arrival, top, SS (ps)         369.9                 363.4                 369.9                 363.4
port-register skew, SS (ps)                   24.2                  34.9                  24.2                  34.9
slice IR drop, VDD / VSS (%)                  0.583 / 0.548         0.541 / 0.536         0.652 / 0.612         0.605 / 0.599
top IR drop, VDD / VSS (%)                    1.023 / 1.039         1.311 / 1.108         1.142 / 1.160         1.465 / 1.237
IR sum, base, VDD / VSS (%)                   1.61 / 1.59           1.85 / 1.64           1.79 / 1.77           2.07 / 1.84
IR sum, revision B / A1, VDD / VSS (%)        1.73 / 1.73, 1.61 /   1.91 / 1.81, 1.85 /   \- , not measured     2.07 / 1.84
                                              1.59                  1.64
SLVT share, slice / top, routed               13.8% / 30.9%         13.7% / 18.5%         the same layout       the same layout
SLVT share, revision B's top, routed          30.9%                 18.0%                 \-                    \-
slice utilization, routed (spares aside /     53.1% / 53.4%         53.0% / 53.2%         the same layout       the same layout
with spares)
slice cells, routed, spares aside             42,515                42,338                the same layout       the same layout
top's own cells, routed, spares aside         13,686                13,296                the same layout       the same layout
top's spare cells (clusters)                  165 (33)              160 (32)              the same layout       the same layout
power, slice (mW)                             22.867                22.620                24.124                23.848
power, block (mW)                             186.103               184.194               196.522               194.390
power, A1 slice / A1 block (mW)               22.864 / 186.069      22.617 / 184.160      24.121 / not measured 23.845 / 194.353
power at a 12G-SDI share, slice / block (mW)  23.52 / 191.4         23.26 / 189.3         24.73 / 201.4         24.44 / 199.1
mutants caught, slice / top (all)             27 / 29 of 30         27 / 29 of 30         27 / 29 of 30         27 / 29 of 30
coverage, lines / branches, slice and top (%) 99.7 / 98.5, 99.8 /   99.7 / 98.5, 99.8 /   the same              the same
                                              98.8                  98.8
late change: cells changed / removed          614 / 2               402 / 1               \-                    \-
DRC and LVS, every run                        pass                  pass                  pass                  pass
============================================= ===================== ===================== ===================== =====================

The changes over noise and their causes are these.

* The fast grade's top now passes, with setup +35.0 ps at SS against
  -7.7 ps, and the standard grade's top gained from +91.8 to +134.5 ps. The
  weak repeaters on timed long hops took the next drive, the top's repair
  traded area at the top's own rate, and SLVT cells with 140 ps in hand
  became LVT (*Release 1.3: the fast grade's top across the slice pins*,
  section 3). The top's worst setup path at the fast grade is now slice 6's
  readout into the north strip's arbiter.
* The slice lost setup slack, from +40.2 to +32.2 ps at the fast grade and
  from +39.7 to +31.7 ps at the standard grade, on the same class of path:
  the boundary input ``ro_ready`` into the readout's ``ro_data``, for which
  the slice keeps a budget of 313 ps at both grades. Its hold at FF fell
  from +8.6 to +4.8 ps, from ``s8_scaled[1][1]`` to ``s8_scaled[0][17]`` in
  the color matrix, and flat hold across both levels is +4.7 ps on the same
  path in slice 6. Both came with the slice boundary measures (inputs held
  from 25 ps after the mean arrival, ``BUFx6f`` output port buffers), whose
  development build F2 gave the same figures; no single cause was isolated.
  The slice's hold is the thinnest margin of the layout.
* The top's SLVT share fell from 30.9% to 18.5% of its routed cells, with
  the swaps, and its leakage stayed at 0.075 mW. The project's own
  measurement now reads the routed DEF, where the layout of the scripts
  before the swaps held 33.3% (25.4% placed).
* The block's power fell from 186.10 to 184.19 mW at the standard grade and
  from 196.52 to 194.39 mW at the fast grade, with the slices at 22.62 and
  23.85 mW against 22.87 and 24.12 mW; the slice's clock network takes
  3.893 mW against 4.161 mW. No single cause was isolated for the slice.
  The top's own logic takes 3.235 and 3.604 mW against 3.171 and 3.532 mW.
* The top's IR drop rose from 1.023% / 1.039% to 1.311% / 1.108% at the
  standard grade and from 1.142% / 1.160% to 1.465% / 1.237% at the fast
  grade, at the planned-arrival tree's delay buffers and head buffer beside
  the die's centre (313.6, 155.8 µm), where R13's worst also stood. The fast
  grade's VDD drop is 1.465% against the top's share of 1.5%, the closest
  figure to its limit in this release. No run isolated the cause of the rise.
* The port-register skew at SS rose from 24.2 to 34.9 ps, under the fast
  grade's 42.1 ps, and the skew of every clock pin in the project's insertion
  script from 31.7 to 56.2 ps, under 100 ps: the top's registers spread from
  32.8 ps before their mean to 8.4 ps after it, the earliest being
  ``u_pixel_io.fc_valid[6]``. The build before the top's last measures (F3)
  had the same spread, so it came with the slice boundary measures' layout;
  no cause was isolated. The top's registers stand 3.9 ps before the slices'
  registers at SS, within the tolerance of 15 ps.
* Revision B changed 402 cells (401 added, 1 removed) against 614; its repair
  rounds changed no cell, since the base top's readout paths now have the
  slack. Its setup slack rose from +3.8 to +8.7 ps and its hold fell from
  +14.3 to +9.9 ps; it failed the port-register skew (section 3).
* Revision A1's paths through the change gained from +22.0 to +44.4 ps at
  841.7 ps on the router's extraction, with the same eight spares of clusters
  12, 11 and 16.

5. Power
========

Sign-off's own power groups of both levels are given in the following table
in mW. Every run covers the workload in mode ``func`` at TT over its own
``workload_ns``, with each SRAM at 1.5 mW; the top's rows hold its own logic,
and its total counts each slice at its own run's figure.

============== ========== =============== ========== =============
Group          Slice, R14 Slice, R14 fast Top, R14   Top, R14 fast
============== ========== =============== ========== =============
clock network  3.893      4.345           1.369      1.529
flops          6.615      7.387           1.785      1.993
combinational  0.112      0.115           0.080      0.081
SRAMs / slices 12.001     12.001          180.959    190.786
total          22.620     23.848          184.194    194.390
internal       7.877      8.800           2.323      2.594
switching      2.638      2.944           0.837      0.934
leakage        0.104      0.104           0.075      0.075
workload_ns    21,905.128 20,057.861      21,905.128 20,057.861
============== ========== =============== ========== =============

A slice draws 1.228 mW more at the fast grade than at the standard grade,
over a workload 8.4% shorter: its logic takes 11.847 mW against
10.619 mW, 1.116 times as much, close to the clock ratio of 1.118, and the
SRAMs the same 12.001 mW. The power tables give estimates at a 12G-SDI
stream's valid share, outside sign-off: at the standard grade, at a share of 0.559
(594 Mpixel/s at 1.0625 GHz), 23.255 mW a slice and 189.29 mW for the block,
against 23.52 and 191.4 mW in R13; at the fast grade,
at a share of 0.500 (594 Mpixel/s at 1.1881 GHz, against a measured share
of 0.2579), 24.435 mW a slice and 199.094 mW for the block, against
24.728 and 201.367 mW in R13.

6. Slice runs read by the tops
==============================

Each top configuration names its own slice run's report in its slice macro
(*Sorocaba-HGA design review*, F1). Each top's report was read back for the
slice run that its ``levels`` check took and for the slice power that its
``power`` check counted.

===================== ======================= ============================================================ ================
Top run               Slice run named         Levels check                                                 Slice counted at
===================== ======================= ============================================================ ================
``hga_top``           ``hga_slice``           ``build/signoff/hga_slice/report.json`` says PASS            22.62 mW
``hga_top_eco``       ``hga_slice``           ``build/signoff/hga_slice/report.json`` says PASS            22.62 mW
``hga_top_a1``        ``hga_slice_a1``        ``build/signoff/hga_slice_a1/report.json`` says PASS         22.62 mW
``hga_top_fast``      ``hga_slice_fast``      ``build/signoff/hga_slice_fast/report.json`` says PASS       23.85 mW
``hga_top_a1_fast``   ``hga_slice_a1_fast``   ``build/signoff/hga_slice_a1_fast/report.json`` says PASS    23.85 mW
===================== ======================= ============================================================ ================

7. Spare reach on the routed layout
===================================

R14's own ``spare-reach`` step read the placed DEF of each level, as every
release before it, and passed: the farthest top cell lay 51.7 µm from a
cluster, and the farthest slice cell 35.8 µm. The top's port buffers are put
beside its pins after the clusters are placed, so the placed DEF does not
hold them. Read on R14's routed DEFs with the same script, the slice's
farthest cell lies 35.7 µm from a cluster, but 53 cells of the top's west
strip lie more than 57 µm away, the farthest ``port_buffer9762`` at 60.2 µm,
in the base and in revision B alike. R14 therefore misses the specification's
spare reach of 57 µm (section 7.4) at the top, although its own checks as
run passed. The check now reads the routed DEF of each level and
revision (``flow/tables.mk``), and the top's clusters are chosen to cover its
signal pins as well (``flow/hga_top/place.tcl``, commit ``5e15bcc``). That
changes the top's layout, so R14 cannot sign it off, and release 1.3 is not
declared on R14.

8. Not checked
==============

The kit has no antenna rules and no LVS deck, so sign-off traced the metal and
vias of the GDS to the cells' pins and extracted no devices. The DRC deck ran
on a sample of windows (40 of a slice's 196 and 404 of a top's 2,016). The
power, IR and SRAM timing figures rest on the SRAM's typical-only view and on
its run-time copy without power data, and are estimates. Sign-off times each
top by the slice's views, so a path across a slice pin is judged whole only
by the project's own flat timing, for setup at SS and hold at FF. Revision B's
own port budgets are not applied by sign-off's ``sdc`` check (the 'tool:' row
of ``signoff/pending``), and ``make check-eco-sdc`` stands in for it.
