======================================
Release 1.3: make signoff, run R15
======================================

1. Run
======

``make signoff THREADS=8`` ran on a clean clone of commit ``33b86bf`` with an
empty ``build/`` and an empty ``HOME``, on the 15-core machine, from 04:01.
It is the third release run of release 1.3, after R14 on ``6cef2bd``
(*Release 1.3: make signoff, run R14*), and judges the two fixes committed
since: the top's spare clusters placed to cover its signal pins as well
(``5e15bcc``), and the M7 tracks beside the clock tree held free while
revision B's ECO routes (``8bd9cfc``; *Release 1.3: revision B's wires beside
the frozen clock tree*). The run checked for 60 GB of free space first, laid
out the slice, revision A1's slice, the base top, revision B and A1's top at
the layout's fixed 8 threads, and then ran its three lanes side by side as
R14 did: the own checks at 2 threads a step, the standard grade's five
whole runs at 7 threads (12 once the other lane has ended) and the fast
grade's four at 6. It ended at 08:58, after 297.5 minutes, and
``make`` reported ``signoff: 32 passed, 0 open, 0 failed``.

Its routed DEFs are byte for byte those of development builds: the slice
and A1's slice those of R14 (and of F3), the top that of F9, and revision B
that of E4 (MD5 of ``final.def`` compared). No development make pointed at
R15's build during the run.

The steps are listed in the following table, from their result files in
``build/signoff_logs/``. The times are wall-clock seconds, and the threads are
those that each whole run was given.

===================== ======= ======= ======= ===============================================================================================
Step                  Verdict Time, s Threads Result
===================== ======= ======= ======= ===============================================================================================
slice layout          PASS    227             GDS, views at SS, TT and FF, hand-off
a1 layout             PASS    171             A1 ECO, GDS, views, synthesis, abstract, hand-off, hand-off SDCs read alone and their bad input
top layout            PASS    122             GDS, hand-off
eco layout            PASS    46              revision B, its equivalence and SDC check
a1 top layout         PASS    24              A1's top GDS and hand-off
own base              PASS    768             own checks, base, standard grade, 8 of 8
top clock             PASS    23              top registers' arrival at SS, TT and FF, the top's hand-off SDCs read alone, their bad inputs
own fast              PASS    63              flat timing, base, fast grade
own eco               PASS    483             own checks, revision B, 8 of 8
a1 equiv              PASS    218             routed A1 slice proved equal to the A1 RTL
own a1                PASS    461             own checks, A1, standard grade, 8 of 8
own a1 fast           PASS    71              flat timing, A1, fast grade
a1 bench              PASS    11              overlay run on the A1 RTL and the routed A1 slice at 941.2 ps
a1 bench fast         PASS    21              the same at 841.7 ps, with its bad inputs, 2 of 2
own bad               PASS    137             each own check failed on its bad input, 9 of 9, and the spare reach on its own
own a1 bad            PASS    709             each A1 check failed on its bad input, 3 of 3
slice signoff         PASS    2,950   7       whole sign-off run of hga_slice, SIGNOFF PASS, 28 checks passed
slice a1 signoff      PASS    2,951   7       whole sign-off run of hga_slice_a1, SIGNOFF PASS, 29 checks passed
top signoff           PASS    3,723   7       whole sign-off run of hga_top, SIGNOFF PASS, 29 checks passed
top a1 signoff        PASS    4,168   7       whole sign-off run of hga_top_a1, SIGNOFF PASS, 29 checks passed
eco signoff           PASS    3,402   7       whole sign-off run of hga_top_eco, SIGNOFF PASS, 30 checks passed
ir sum base           PASS    0               IR sum, base, standard grade
ir sum eco            PASS    1               IR sum, revision B
ir sum a1             PASS    0               IR sum, A1, standard grade
power tables          PASS    63              power and activity tables, standard grade, their bad inputs
slice fast signoff    PASS    3,325   6       whole sign-off run of hga_slice_fast, SIGNOFF PASS, 28 checks passed
top fast signoff      PASS    4,027   6       whole sign-off run of hga_top_fast, SIGNOFF PASS, 29 checks passed
slice a1 fast signoff PASS    3,885   6       whole sign-off run of hga_slice_a1_fast, SIGNOFF PASS, 29 checks passed
top a1 fast signoff   PASS    4,510   6       whole sign-off run of hga_top_a1_fast, SIGNOFF PASS, 29 checks passed
ir sum fast           PASS    0               IR sum, base, fast grade
ir sum a1 fast        PASS    1               IR sum, A1, fast grade
power tables fast     PASS    76              power and activity tables, fast grade, their bad inputs
===================== ======= ======= ======= ===============================================================================================

2. Verdicts
===========

The verdict lines of the whole runs, from ``excerpts/*_1_3_r15.txt``:

.. code-block:: text

   SIGNOFF PASS hga_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hga_slice_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hga_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hga_slice_a1_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hga_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hga_top_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hga_top_a1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hga_top_a1_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hga_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every configuration ended SIGNOFF PASS: the five of the standard grade and
the four of the fast grade, each top with its own slice run's report. The
locked testbench ran unchanged in each whole run at that run's period (12 of
12 runs). Revision B passed the item it failed in R14:

.. code-block:: text

   pass port_skew/func/SS/core_clk: 0.016639 ns (at most 0.04706), u_reset_sync.slice_rst_n[6]$_DFF_P_/CLK at 0.3842, mean 0.3676; 0 of 898 port registers over

Every own check and its bad input passed (``excerpts/own_checks_1_3_r15.txt``),
and ``signoff/pending`` held only its 'tool:' row, which sign-off accepted
for revision B.

3. Against R14
==============

Every figure is compared in the following table with R14. Slack is
sign-off's, setup at SS and hold at FF, unless the row names the project's
own flat timing. A figure that depends only on the layout is given once for
both grades. The slices of R14 and R15 are the same layout, so their rows
are equal.

============================================= ===================== ===================== ===================== =====================
Figure                                        R14, standard         R15, standard         R14, fast             R15, fast
============================================= ===================== ===================== ===================== =====================
slice setup, func / shift (ps)                +31.7 / +6,767.7      +31.7 / +6,767.7      +32.2 / +6,767.7      +32.2 / +6,767.7
slice hold (ps)                               +4.8                  +4.8                  +4.8                  +4.8
A1 slice setup / hold (ps)                    +31.2 / +4.7          +31.2 / +4.7          +31.7 / +4.7          +31.7 / +4.7
top setup, func / shift (ps)                  +134.5 / +657.6       +125.3 / +660.8       +35.0 / +557.6        +25.8 / +560.8
top hold (ps)                                 +14.5                 +13.7                 +14.5                 +13.7
A1 top setup / hold (ps)                      +134.5 / +14.5        +125.3 / +13.7        +35.0 / +14.5         +25.8 / +13.7
revision B setup / hold (ps)                  +8.7 / +9.9           +32.1 / +13.7         \-                    \-
flat setup, func / shift (ps)                 +137.7 / +653.1       +128.8 / +656.6       +38.2 / +553.1        +29.3 / +556.6
flat hold (ps)                                +4.7                  +4.7                  +4.7                  +4.7
flat, revision B, setup / hold (ps)           +16.9 / +4.7          +22.9 / +4.7          \-                    \-
flat, A1, setup / hold (ps)                   +137.7 / +4.6         +128.8 / +4.6         +38.2 / +4.6          +29.3 / +4.6
clock insertion / skew, every pin, SS (ps)    399.4 / 56.2          391.0 / 24.8          the same tree         the same tree
the same, revision B (ps)                     416.5 / 65.7          391.9 / 25.2          \-                    \-
sign-off's mean arrival, top, SS (ps)         363.4                 363.8                 363.4                 363.8
the same, revision B (ps)                     399.0                 367.6                 \-                    \-
port-register skew, SS (ps)                   34.9                  12.4                  34.9                  12.4
the same, revision B (ps)                     54.5 (fail)           16.6                  \-                    \-
slice IR drop, VDD / VSS (%)                  0.541 / 0.536         0.541 / 0.536         0.605 / 0.599         0.605 / 0.599
top IR drop, VDD / VSS (%)                    1.311 / 1.108         1.321 / 1.245         1.465 / 1.237         1.476 / 1.390
revision B's top IR drop, VDD / VSS (%)       1.37 / 1.27           1.361 / 1.298         \-                    \-
IR sum, base, VDD / VSS (%)                   1.85 / 1.64           1.86 / 1.78           2.07 / 1.84           2.08 / 1.99
IR sum, revision B / A1, VDD / VSS (%)        1.91 / 1.81, 1.85 /   1.90 / 1.83, 1.86 /   \- , 2.07 / 1.84      \- , 2.08 / 1.99
                                              1.64                  1.78
SLVT share, slice / top, routed               13.7% / 18.5%         13.7% / 30.4%         the same layout       the same layout
SLVT share, revision B's top, routed          18.0%                 29.6%                 \-                    \-
top's own cells, routed, spares aside         13,296                13,579                the same layout       the same layout
top's spare cells (clusters)                  160 (32)              155 (31)              the same layout       the same layout
farthest routed top cell from a cluster (µm)  60.2 (fail)           51.2                  the same layout       the same layout
power, slice (mW)                             22.620                22.620                23.848                23.848
power, block (mW)                             184.194               184.169               194.390               194.360
power, revision B / A1 block (mW)             184.2 / 184.160       184.178 / 184.135     \- / 194.353          \- / 194.323
power at a 12G-SDI share, slice / block (mW)  23.26 / 189.3         23.26 / 189.3         24.44 / 199.1         24.44 / 199.1
mutants caught, slice / top (all)             27 / 29 of 30         27 / 29 of 30         27 / 29 of 30         27 / 29 of 30
late change: cells changed / removed          402 / 1               402 / 1               \-                    \-
A1: paths through the change at 841.7 ps      +44.4                 +44.4                 \-                    \-
DRC and LVS, every run                        pass                  pass                  pass                  pass
============================================= ===================== ===================== ===================== =====================

The changes over noise and their causes are these.

* The top's layout is F9's, whose spare clusters cover the signal pins
  (31 clusters of five, against 32 in R14). Its placement differs from
  R14's, so every top figure moved. The fast top's setup slack fell from
  +35.0 to +25.8 ps and the standard top's from +134.5 to +125.3 ps; the
  worst path at both grades is now slice 7's readout into the north strip's
  arbiter (``u_slice_7/ro_data[83]``). The swap step found fewer SLVT cells
  with 140 ps in hand on this placement, so the top's SLVT share rose from
  18.5% to 30.4%, under the specification's 32%.
* The top's port-register skew at SS fell from 34.9 to 12.4 ps, and the
  skew of every clock pin in the project's insertion script from 56.2 to
  24.8 ps: the top's registers spread from 8.6 ps before their mean to
  7.3 ps after it, against -32.8 to +8.4 ps in R14. The planned-arrival tree
  is the same; the registers' placement is F9's. No single cause of the
  narrower spread was isolated.
* Revision B passes its port-register skew (16.6 ps against 54.5 ps in
  R14, limit 47.1 ps). Its ECO now holds the M7 tracks beside the clock
  trunk and heads free, and its mean arrival at SS is 367.6 ps against
  the base's 363.8 ps (R14: 399.0 against 363.4). Its setup slack rose from
  +8.7 to +32.1 ps, and its hold from +9.9 to +13.7 ps.
* The top's IR drop at the fast grade is 1.476% / 1.390% against 1.465% /
  1.237%: on VDD 0.024 points under the top's share of 1.5%, the closest
  figure to a limit in this release. No run isolated the cause.

4. Power
========

Sign-off's own power groups of both levels are given in the following table
in mW. Every run covers the workload in mode ``func`` at TT over its own
``workload_ns``, with each SRAM at 1.5 mW; the top's rows hold its own logic,
and its total counts each slice at its own run's figure. The slices are
R14's, with the same figures.

============== ========== =============== ========== =============
Group          Slice, R15 Slice, R15 fast Top, R15   Top, R15 fast
============== ========== =============== ========== =============
clock network  3.893      4.345           1.371      1.532
flops          6.615      7.387           1.745      1.948
combinational  0.112      0.115           0.094      0.094
SRAMs / slices 12.001     12.001          180.959    190.786
total          22.620     23.848          184.169    194.360
internal       7.877      8.800           2.283      2.549
switching      2.638      2.944           0.838      0.936
leakage        0.104      0.104           0.089      0.088
workload_ns    21,905.128 20,057.861      21,905.128 20,057.861
============== ========== =============== ========== =============

The top's own logic takes 3.210 mW at the standard grade and 3.574 mW at the
fast grade, against 3.235 and 3.604 mW in R14; its leakage rose from 0.075
to 0.089 mW with the larger SLVT share. The power tables give estimates at
a 12G-SDI stream's valid share, outside sign-off: 23.255 mW a slice and
189.264 mW for the block at a share of 0.559 at the standard grade, and
24.435 mW and 199.064 mW at a share of 0.500 at the fast grade.

5. Slice runs read by the tops
==============================

Each top configuration names its own slice run's report in its slice macro
(*Sorocaba-HGA design review*, F1), and each top's ``levels`` check read it:

===================== ======================= ============================================================
Top run               Slice run named         Levels check
===================== ======================= ============================================================
``hga_top``           ``hga_slice``           ``build/signoff/hga_slice/report.json`` says PASS
``hga_top_eco``       ``hga_slice``           ``build/signoff/hga_slice/report.json`` says PASS
``hga_top_a1``        ``hga_slice_a1``        ``build/signoff/hga_slice_a1/report.json`` says PASS
``hga_top_fast``      ``hga_slice_fast``      ``build/signoff/hga_slice_fast/report.json`` says PASS
``hga_top_a1_fast``   ``hga_slice_a1_fast``   ``build/signoff/hga_slice_a1_fast/report.json`` says PASS
===================== ======================= ============================================================

6. Spare reach on the routed layout
===================================

R15's own ``spare-reach`` step read the routed DEF of each level and
revision (``flow/tables.mk`` since ``5e15bcc``). The slice's farthest cell
lies 35.7 µm from one of its 25 clusters (``out_luma[8]`` of the input
stage); the top's farthest cell, ``rebuffer11023``, lies 51.2 µm from one of
its 31 clusters, and no cell of the north, south, west and east strips or
of the channels lies beyond the specification's reach of 57 µm (section
7.4). Revision B's routed top reads the same: its farthest cell is
``rebuffer11023`` at 51.2 µm.

7. Not checked
==============

The kit has no antenna rules and no LVS deck, so sign-off traced the metal and
vias of the GDS to the cells' pins and extracted no devices. The DRC deck ran
on a sample of windows. The power, IR and SRAM timing figures rest on the
SRAM's typical-only view and on its run-time copy without power data, and
are estimates. Sign-off times each top by the slice's views, so a path
across a slice pin is judged whole only by the project's own flat timing,
for setup at SS and hold at FF. Revision B's own port budgets are not
applied by sign-off's ``sdc`` check (the 'tool:' row of ``signoff/pending``,
tried again in this release with a copy of revision B's SDC at 400 and
440 ps, which passed the check), and ``make check-eco-sdc`` stands in for
it.
