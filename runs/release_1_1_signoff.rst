======================================
Release 1.1: make signoff, run R11
======================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_THREADS=12`` ran on a clean clone of commit
``e42579f`` with an empty ``build/``, on the 15-core machine, and took
184 minutes. It laid out the slice and made revision A1 on it, then ran
the whole sign-off runs of the slice and of A1's slice one after the other,
beside a lane that laid out the base top, revision B and A1's top and ran the
equivalence of A1 and the own checks of all three revisions with their bad
inputs. The whole sign-off runs of the three tops followed one at a time,
and then the IR sum of each revision. Every whole run recorded its figures,
and the resulting ``runs/signoff.csv`` was committed unchanged. The steps are
listed in the following table, from the run's summary
(``excerpts/own_checks_1_1.txt``).

================ ========= ======== ==============================================
Step             Verdict   Time, s  Result
================ ========= ======== ==============================================
slice layout     PASS      113      GDS, views at SS, TT and FF, hand-off
A1 layout        PASS      80       A1's ECO, GDS, views and hand-off, its
                                    synthesis, the abstract compared with the
                                    base's, the overlay run on A1's RTL and on
                                    the routed A1 slice
slice sign-off   PASS      1,820    SIGNOFF PASS hga_slice, 28 checks passed
A1 slice         PASS      2,170    SIGNOFF PASS hga_slice_a1, 29 checks passed
sign-off
top layout       PASS      98       GDS, hand-off
ECO layout       PASS      54       revision B's GDS and hand-off, equivalence
                                    with the frozen RTL, its SDC check
A1 top layout    PASS      22       A1's top DEF, GDS and hand-off
A1 equivalence   PASS      240      routed A1 slice proved equal to the A1 RTL
own, base        PASS      358      7 of 7 checks passed
own, revision B  PASS      376      7 of 7 checks passed
own, A1          PASS      378      7 of 7 checks passed
own, bad inputs  PASS      78       each of 8 checks failed on its bad input
own, A1 bad      PASS      131      each of 3 checks failed on its bad input
inputs
top sign-off     PASS      2,233    SIGNOFF PASS hga_top, 29 checks passed
ECO sign-off     PASS      2,180    SIGNOFF PASS hga_top_eco, 30 checks passed
A1 top sign-off  PASS      2,448    SIGNOFF PASS hga_top_a1, 30 checks passed
IR sum, base     PASS      0        1.801% VDD, 1.892% VSS of 3%
IR sum, rev. B   PASS      0        1.801% VDD, 1.893% VSS of 3%
IR sum, A1       PASS      1        1.801% VDD, 1.892% VSS of 3%
================ ========= ======== ==============================================

The run ended ``signoff: 19 passed, 0 failed``. The verdict lines of the five
whole runs are in ``excerpts/*_1_1.txt``:

.. code-block:: text

   SIGNOFF PASS hga_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hga_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hga_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hga_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS hga_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff: 19 passed, 0 failed

The final DEFs of the slice, the base top, revision B and A1's slice were byte
for byte those of the pre-release builds of the same sources on which the
records of the spare cells and of revision A1 were written
(``spare_cells.rst``, ``revision_a1_eco.rst``).

2. Against release 1.0
======================

Every figure of the README's targets table is compared in the following table
with release 1.0's run R (``release_signoff.rst``). Slack is sign-off's, setup
at SS and hold at FF, unless the row names the project's own flat timing.

========================================= ============== ============== ==============
Figure                                    1.0, run R     1.1, base      1.1, rev. B
========================================= ============== ============== ==============
slice setup, func / shift, SS (ps)        +24.7 / +6,784 +23.1 / +6,770 the base's
slice hold, FF (ps)                       +9.1           +9.2           the base's
top setup, func, SS (ps)                  +76.7 / +27.3  +72.7          +15.1
top setup, shift, SS (ps)                 +647.9         +647.9         +647.9
top hold, FF (ps)                         +12.3          +13.0          +13.0
flat setup, func / shift, SS (ps)         +6.8 / +645.4  +14.1 / +644.2 +14.1 / +644.2
flat hold, FF (ps)                        +9.2           +8.8           +8.8
clock insertion, SS (ps)                  430.1          469.0          469.0
clock skew over flops and SRAMs, SS (ps)  34.0           32.9           32.9
top clock slew, TT (ps, limit 60)         31.0           27.3           27.3
slice IR drop, VDD / VSS                  1.05% / 1.09%  0.89% / 1.03%  the base's
top IR drop, VDD / VSS                    0.81% / 0.89%  0.91% / 0.87%  0.91% / 0.87%
IR sum, VDD / VSS                         1.86% / 1.98%  1.80% / 1.89%       1.80% / 1.89%
SLVT share, slice / top (routed)          7.0% / 20.0%   6.8% / 22.5%   6.8% / 22.1%
slice utilization, routed                 55.0%          54.9%          the base's
slice placed cells                        47,282         47,265         the base's
top's own placed cells                    13,047         14,193         14,600
late change: cells changed                514            \-             577
power, slice / block (mW)                 28.4 / 230.6   28.1 / 228.2   228.2
mutants, slice / top (all)                27 / 29 of 30  27 / 29 of 30  29 of 30
DRC and LVS, both levels                  pass           pass           pass
========================================= ============== ============== ==============

The 1.0 column's top setup gives the base and revision B. The changes over
noise and their causes are these.

* Revision B's output setup fell from +27.3 to +15.1 ps, on ``ro_data[57]``
  at the south edge, and stays the thinnest top-level margin. Sign-off's path
  shows the register clocked 4.3 ps before the mean arrival (8.6 ps in 1.0)
  and the channel repeater as RVT after the ECO's repair, so the north hop
  takes 141.5 ps against 122.4 ps in 1.0. The ECO changed 577 cells, against
  514 in 1.0, with 157 resized against 56.
* Clock insertion rose by 38.9 ps, to 469.0 ps of the 595 ps limit. The top's
  tree was built again around the new placement, and its registers' mean
  arrival at SS moved from 381.0 to 418.0 ps (``final.insertion.rpt`` of the
  top's finish). Skew fell slightly.
* The top grew by 1,146 placed cells, all of them layout's buffers
  (*Sorocaba-HGA specification*, section 10.4), and its SLVT share rose from
  20.0% to 22.5% with them.
* The top's VDD drop rose from 0.81% to 0.91%, worst at a clock leaf buffer
  in the south-west corner of the die (19.7, 15.9 µm). No cause was
  isolated. The sums stay under 2% of the 3% limit.
* Flat setup rose from +6.8 to +14.1 ps, and the slice's minimum-period check
  at ``u_slice_0/clk`` passes by 14.1 ps in the top runs (6.8 ps in 1.0).

Revision A1's figures are those of the base in every row but the ones that
its own runs measure: A1's slice gave the base slice's slack, hold, IR drop
and mutation counts, and A1's top gave the base top's setup (+72.7 ps), hold (+13.0 ps), IR drop
(0.91% VDD, 0.87% VSS), coverage and mutation counts, with 228.2 mW.

3. Revision A1
==============

A1's sign-off run of the slice passed its ``frozen`` check with no change to
the base layers, ports, pins, pin order, outline or clock tree, and counted 0
cells added, removed, moved or resized and 17 nets rerouted. Its ``equiv`` and
``rtl`` checks proved the routed A1 slice against the A1 synthesis and the A1
RTL, and the equivalence step proved it against the A1 RTL and found it
unequal to the frozen RTL. A1's top passed its ``frozen`` check on the base
top's final layout (netlist, placement, base layers, clock tree, ports, pins,
pin order and outline), and its ``levels`` check read A1's slice run. A1's
top DEF is the base top's with a first comment line that names the revision,
because sign-off refuses a frozen start that is byte-identical to the final
layout (seen on the first probe of that check); with the line, it compared
the two layouts in full and found no change. Details
are in ``revision_a1_eco.rst``.

4. Not checked
==============

The kit has no antenna rules and no LVS deck; sign-off traced the metal and
vias of the GDS to the cells' pins and extracted no devices. The DRC deck ran
on a sample of windows. The slice's ``rtl`` check leaves 1,030 of 29,355
compare points (1,032 for A1's slice) to random runs. The power, IR and SRAM
timing figures rest on the SRAMs' typical-only view and are estimates. The
A1 overlay run is an extra bench of A1's configurations, so sign-off's
``bench`` and ``gatesim`` checks do not run it; ``make a1-bench`` and ``make
a1-bench-netlist`` run it on A1's RTL and on the routed A1 slice instead.
Revision B's own port budgets rest on ``make check-eco-sdc``
(``signoff/pending``).

5. Found after the run
======================

Revision A1's hand-off SDC files, which the A1 ECO stage writes, lack the
``set_case_analysis 0`` on ``scan_en`` and the SRAM's timing derates that the
base slice's files have, because the stage reads the constraints with
``scan_en`` free. The base slice's hand-off SDC differs from them only in
those lines and the library list and applies to A1's slice, which changes no
port or clock. The flow was not changed after the run, so that the release
commit is the one that R11 signed off, and the item stands in the README.

A CI dry run on a clean clone of ``294a625``, with an empty environment and
beside the last whole sign-off run of R11, passed 15 of 15 steps in 18.7
minutes.
