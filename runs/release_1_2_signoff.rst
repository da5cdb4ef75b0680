======================================
Release 1.2: make signoff, run R12
======================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_THREADS=12`` ran on a clean clone of commit
``6394827`` with an empty ``build/``, on the 15-core machine, and took
154 minutes. It laid out the slice and made revision A1 on it, then ran
the whole sign-off runs of the slice and of A1's slice one after the other,
beside a lane that laid out the base top, revision B and A1's top and ran the
equivalence of A1 and the own checks of all three revisions with their bad
inputs. The whole sign-off runs of the three tops followed one at a time,
then the IR sum of each revision and the power tables. Every whole run
recorded its figures, and the resulting ``runs/signoff.csv`` was committed
unchanged. A sign-off step passed only on its SIGNOFF PASS line. The steps
are listed in the following table, from the run's summary
(``excerpts/own_checks_1_2.txt``).

================ ======= ======= ==========================================================================================================
Step             Verdict Time, s Result
================ ======= ======= ==========================================================================================================
slice layout     PASS    227     GDS, views at SS, TT and FF, hand-off
a1 layout        PASS    88      A1 ECO, GDS, views, hand-off, synthesis, abstract, overlay runs, hand-off SDC read alone and its bad input
slice signoff    PASS    1,333   whole sign-off run of the slice, SIGNOFF PASS, 28 checks passed
slice a1 signoff PASS    1,592   whole sign-off run of A1's slice, SIGNOFF PASS, 29 checks passed
top layout       PASS    137     GDS, hand-off
eco layout       PASS    56      revision B, its equivalence and SDC check
a1 top layout    PASS    14      A1's top GDS and hand-off
a1 equiv         PASS    292     routed A1 slice proved equal to the A1 RTL
own base         PASS    301     own checks, base, 8 of 8
own eco          PASS    287     own checks, revision B, 8 of 8
own a1           PASS    443     own checks, A1, 8 of 8
own bad          PASS    52      each own check failed on its bad input, 8 of 8
own a1 bad       PASS    223     each A1 check failed on its bad input, 3 of 3
top signoff      PASS    2,109   whole sign-off run of the top, SIGNOFF PASS, 29 checks passed
eco signoff      PASS    1,759   whole sign-off run of revision B, SIGNOFF PASS, 30 checks passed
top a1 signoff   PASS    2,060   whole sign-off run of A1's top, SIGNOFF PASS, 29 checks passed
ir sum base      PASS    0       IR sum, base
ir sum eco       PASS    1       IR sum, revision B
ir sum a1        PASS    0       IR sum, A1
power tables     PASS    56      power and activity tables, their bad inputs, spare reach bad input
================ ======= ======= ==========================================================================================================

The run ended ``signoff: 20 passed, 0 open, 0 failed``. The verdict lines of
the five whole runs are in ``excerpts/*_1_2.txt``:

.. code-block:: text

   SIGNOFF PASS hga_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hga_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hga_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hga_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS hga_top_a1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: 20 passed, 0 open, 0 failed

The summary of the A1 layout step also shows the line ``FAIL
build/handoff_sdc/no_case.func.sdc``: that is the bad input of ``make
check-handoff-sdc-bad``, which must fail, and the step passed.

An earlier start of this run, on commit ``81f0ecf``, was stopped after its
own checks found flat setup at -4.5 ps from ``scan_in[13]`` into slice 3
(*Release 1.2: clock gates in the slice*, section 5). Its slice had passed
sign-off with the figures that R12 gave again.

2. Against release 1.1
======================

Every figure of the README's targets table is compared in the following table
with release 1.1's run R11 (``release_1_1_signoff.rst``). Slack is sign-off's,
setup at SS and hold at FF, unless the row names the project's own flat
timing.

============================================ =============== ============== ==============
Figure                                       1.1, run R11    1.2, base      1.2, rev. B
============================================ =============== ============== ==============
slice setup, func / shift, SS (ps)           +23.1 / +6,770  +40.5 / +6,780 the base's
slice hold, FF (ps)                          +9.2            +10.0          the base's
top setup, func, SS (ps)                     +72.7 / +15.1   +56.1          +38.1
top setup, shift, SS (ps)                    +647.9          +585.2         +585.3
top hold, FF (ps)                            +13.0 / +13.0   +6.9           +7.0
flat setup, func / shift, SS (ps)            +14.1 / +644.2  +23.3 / +578.6 +23.3 / +578.8
flat hold, FF (ps)                           +8.8            +10.2          +10.2
clock insertion, SS (ps)                     469.0           432.0          434.7
clock skew over flops and SRAMs, SS (ps)     32.9            29.9           30.2
top port-register skew, SS (ps, of 47.1)     40.9 / 41.0     20.8           21.1
slice IR drop, VDD / VSS                     0.89% / 1.03%   1.15% / 1.24%  the base's
top IR drop, VDD / VSS                       0.91% / 0.87%   0.75% / 0.73%  0.76% / 0.74%
IR sum, VDD / VSS                            1.80% / 1.89%   1.90% / 1.98%  1.91% / 1.99%
SLVT share, slice / top (routed)             6.8% / 22.7%    11.3% / 22.7%  11.3% / 24.5%
slice utilization, placed / routed           53.8% / 54.9%   50.4% / 52.2%  the base's
slice placed cells                           47,265          40,675         the base's
top's own placed cells                       14,193 / 14,600 13,938         14,158
late change: cells changed                   577             \-             703
power, slice (mW)                            28.09           23.16          the base's
power, block (mW)                            228.2           188.4          188.4
power at a 12G-SDI share, slice / block (mW) 28.52 / 231.6   23.80 / 193.5  \-
mutants, slice / top (all)                   27 / 29 of 30   27 / 29 of 30  29 of 30
DRC and LVS, both levels                     pass            pass           pass
============================================ =============== ============== ==============

The changes over noise and their causes are these.

* Power fell by 4.93 mW a slice (17.6%) and 39.8 mW (17.4%) for the block, from
  the clock gates that synthesis infers on the slice's enabled registers
  (``power_gating.rst``). The slice's flops take 6.82 mW against 11.51 mW,
  its clock tree 4.05 mW against 4.45 mW, and the 153 new gates 0.19 mW. The
  top's own logic fell from 3.46 to 3.09 mW with its tree.
* The slice's setup rose from +23.1 to +40.5 ps, because the route stage now
  repairs setup with 20 ps in hand. Its SLVT share rose from 6.8% to 11.3%
  with that repair.
* Clock insertion fell from 469.0 to 432.0 ps, and the top's port-register
  skew from 40.9 to 20.8 ps of 47.1 ps, with the top's tree built again
  around the new placement. The tree of the first start on ``81f0ecf`` was
  60 ps slower, so this figure moves with the placement by that much.
* The top's setup fell from +72.7 to +56.1 ps, now on the broadcast's
  address into slice 7 (``u_cfg_broadcast.bus_addr[5]`` to
  ``u_slice_7/cfg_addr[5]``), with the new placement; no other cause was
  isolated. Its shift-mode setup, on the bounded crossing from the register
  port's held write data to the responder, fell from +647.9 to +585.2 ps of
  its 940 ps bound in the same way.
* The top's hold at FF fell from +13.0 to +6.9 ps, on ``scan_in[34]`` into
  the scan input of ``u_reset_sync.slice_rst_n[6]``. The top's own scan pins
  now stand beside the M7 band, nearer that flop, and the flow's own report
  put its worst hold at +15.4 ps on a register path, so its repair did not
  reach this port path.
* Revision B's output setup rose from +15.1 to +38.1 ps, with its readout
  pins nearer the middle of the south edge and the scan pins moved off it.
* The slice's IR drop rose from 0.89% / 1.03% to 1.15% / 1.24%, worst beside
  a clock leaf buffer and a hold buffer at (54, 29 µm); no cause was
  isolated.
* The slice has 6,590 fewer placed cells (specification, section 10.5), and
  its placed utilization fell from 53.8% to 50.4% at the locked outline.

Revision A1's figures are those of the base in every row but the ones that
its own runs measure. A1's slice gave setup +40.5 ps, hold +10.0 ps and
23.158 mW, and A1's top gave the base top's setup (+56.1 ps), hold
(+6.9 ps) and IR drop (0.75% VDD, 0.73% VSS), with 188.3 mW.

3. Power
========

The power by group before and after, at both levels, is given in the
following table in mW, from ``make power-breakdown`` on the runs R11 and R12
(``build/signoff/hga_slice.power.rpt`` and ``hga_top.power.rpt``). Both
runs cover the workload's 21,905 ns (``workload_ns``) in mode ``func`` at
TT, with each SRAM at 1.5 mW. The top's column is its own logic, and its
total counts each slice at its own run's figure.

============== ========== ========== ======== ========
Group          Slice, R11 Slice, R12 Top, R11 Top, R12
============== ========== ========== ======== ========
clock tree     4.453      4.048      1.631    1.324
clock gates    0.038      0.188      0.000    0.000
flops          11.510     6.825      1.748    1.707
combinational  0.092      0.099      0.078    0.061
SRAMs / slices 12.001     12.001     224.754  185.290
total          28.094     23.161     228.210  188.382
============== ========== ========== ======== ========

By kind, the slice's logic draws 8.343, 2.734 and 0.084 mW (internal, switching and
leakage; 12.686, 3.344 and 0.064 mW in R11). The estimate at a 12G-SDI
valid share of 55.9%, outside sign-off, is 23.80 mW a slice and
193.5 mW for the block (28.52 and 231.6 mW for R11).

4. Revision A1
==============

A1's sign-off run of the slice passed its ``frozen`` check with no change to
the base layers, ports, pins, pin order, outline or clock tree, and its stage
counted 0 cells added, removed, moved or resized and 17 nets rerouted, with
the paths through the change at +195.4 ps setup and +119.1 ps hold. The
stage found the gamut flags and the false-color registers as plain flops of
the gated slice, since the gates stand only on enabled registers. Its
``equiv`` and ``rtl`` checks proved the routed A1 slice against the A1
synthesis, which is gated as the base's is, and the A1 RTL, and the equivalence
step proved it against the A1 RTL and found it unequal to the frozen RTL.
A1's top names the base top's DEF itself and has no frozen table, so its
layout is the base top's file, and its GDS differs from the base top's only
in the cells of A1's slice. Its ``levels`` check read A1's slice run. A1's
hand-off SDC files now hold ``scan_en`` by case analysis and carry the SRAM
derates, and ``make check-handoff-sdc`` read each alone in the timer.

5. Not checked
==============

The kit has no antenna rules and no LVS deck; sign-off traced the metal and
vias of the GDS to the cells' pins and extracted no devices. The DRC deck ran
on a sample of windows. The slice's ``rtl`` check leaves 1,035 of 29,355 (1,034 for A1's slice)
compare points to random runs. The power, IR and SRAM timing figures rest on
the SRAMs' typical-only view and are estimates, and the power is that of the
workload's flat frames; the 12G-SDI figures are estimates outside sign-off.
The A1 overlay run is an extra bench of A1's configurations, so sign-off's
``bench`` and ``gatesim`` checks do not run it; ``make a1-bench`` and ``make
a1-bench-netlist`` run it on A1's RTL and on the routed A1 slice instead.
Revision B's own port budgets rest on ``make check-eco-sdc``
(``signoff/pending``).
