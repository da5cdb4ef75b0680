=====================================
Release 1.0: make signoff, run R
=====================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_THREADS=12`` ran on a clean clone of commit
``b346d18`` with an empty ``build/``, on the 15-core machine, and took 85.5
minutes. It laid out the slice, then ran the slice's whole sign-off beside
the base top's layout, revision B's ECO stage with its equivalence and SDC
check, and the own layout checks of both revisions with their bad inputs.
The top's and revision B's whole sign-off runs followed one at a time, and
then the IR sum of each revision. Every whole run recorded its figures, and
the resulting ``runs/signoff.csv`` was committed unchanged. The steps are
listed in the following table, from the run's summary
(``excerpts/own_checks_release.txt``).

================ ========= ======== ==============================================
Step             Verdict   Time, s  Result
================ ========= ======== ==============================================
slice layout     PASS      91       GDS, views at SS, TT and FF, hand-off
slice sign-off   PASS      1,498    SIGNOFF PASS hga_slice, 28 checks passed
top layout       PASS      87       GDS, hand-off
ECO layout       PASS      41       revision B's GDS and hand-off, equivalence
                                    with the frozen RTL, its SDC check
own, base        PASS      92       7 of 7 checks passed
own, revision B  PASS      137      7 of 7 checks passed
own, bad inputs  PASS      68       each of 8 checks failed on its bad input
top sign-off     PASS      1,928    SIGNOFF PASS hga_top, 29 checks passed
ECO sign-off     PASS      1,614    SIGNOFF PASS hga_top_eco, 30 checks passed
IR sum, base     PASS      1        1.864% VDD, 1.982% VSS of 3%
IR sum, rev. B   PASS      0        1.870% VDD, 1.988% VSS of 3%
================ ========= ======== ==============================================

The verdict lines of the three whole runs are in
``excerpts/hga_slice_release.txt``, ``excerpts/hga_top_release.txt`` and
``excerpts/hga_top_eco_release.txt``:

.. code-block:: text

   SIGNOFF PASS hga_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hga_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hga_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

2. What closed
==============

The classes that were open after the first full pass closed as the following
table shows. The first-pass figures come from the whole runs recorded at
``55bec28`` and ``3821d59``.

===================================== ======================= =======================
Item                                  First pass              Run R
===================================== ======================= =======================
top's static IR drop, VDD / VSS       1.86% / 1.81%, fail     0.81% / 0.89%
drops added per rail, VDD / VSS       2.91% / 2.91%           1.86% / 1.98%
slice mutants, all / control          25 of 30 / 18 of 20     27 of 30 / 18 of 20
top's levels check                    fail (slice run FAIL)   pass
slice sign-off verdict                FAIL                    PASS
top sign-off verdict                  FAIL                    PASS
revision B                            not built               PASS
===================================== ======================= =======================

The grid rework is recorded in ``top_ir_drop.rst``, revision B in
``top_eco.rst``, and the reasons that the remaining mutants survive in
*Sorocaba-HGA testbench plan*, section 5, with the proofs that
``make mutant-proofs`` runs.

3. What held
============

The figures that had closed before were judged again in run R. They are
compared in the following table with the first pass.

========================================= ============== ============ ============
Figure                                    First pass     R, base      R, rev. B
========================================= ============== ============ ============
slice setup, func, SS (ps)                +24.7          +24.7        the base's
slice hold, FF (ps)                       +9.1           +9.1         the base's
top setup, func, SS (ps)                  +83.8          +76.7        +27.3
top hold, FF (ps)                         +13.3          +12.3        +12.3
flat setup, func, SS (ps)                 +6.8           +6.8         +6.8
flat hold, FF (ps)                        +9.2           +9.2         +9.2
clock insertion, SS (ps)                  424.6          430.1        430.0
clock skew over flops and SRAMs, SS (ps)  48.0           34.0         34.1
top clock slew, TT (ps, limit 60)         35.9           31.0         31.0
SLVT share, slice / top                   7.0% / 16.8%   7.0% / 20.0% 7.0% / 20.3%
top's own routed cells                    13,317         13,047       13,492
DRC and LVS, both levels                  pass           pass         pass
========================================= ============== ============ ============

The slice was rebuilt byte for byte as at the first pass, so its figures are
the same. The top's setup slack fell by 7 ps with the new grid, and its worst
path stays on a slice's readout data into the arbiter. Revision B's worst
setup path is the ``ro_data[17]`` output at the south edge, +27.3 ps, the
thinnest top-level margin of the release. The flat setup slack inside the
slices, +6.8 ps, is the thinnest of the block, and the slice's minimum-period
check at ``u_slice_0/clk`` passes by 6.8 ps at SS in both top runs.

4. Not checked
==============

The kit has no antenna rules and no LVS deck; sign-off traced the metal and
vias of the GDS to the cells' pins and extracted no devices. The DRC deck ran
on a sample of windows (40 of 196 for the slice, 404 of 2,016 for each top).
The slice's ``rtl`` check proves 28,325 of 29,355 compare points and rests
the other 1,030 on random runs. The power, IR and SRAM timing figures rest on
the SRAMs' typical-only view and are estimates. Revision B's own checks read
the base's placed DEF for the outline measurement, so revision B's outline is
covered by sign-off's ``frozen`` check alone. The testbench's reset checks
were extended after ``b346d18``, and run R used the earlier testbench; run R2
below repeats the whole of ``make signoff`` with the extended one.

5. Repeat at the release's head
===============================

``make signoff`` ran again (run R2) on a clean clone of ``0a6980f``, the head
after the testbench's reset check, the mutant proofs and the documents, with
the same thread counts. It ended 11 of 11 steps PASS in 77.5 minutes, with the
same three verdicts.

.. code-block:: text

   SIGNOFF PASS hga_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hga_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hga_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff: 11 passed, 0 failed

The final DEFs of the slice, the base top and revision B were byte for byte
those of run R, the recorded figures of ``runs/signoff.csv`` came out the
same, and every figure of the three reports was equal to run R's but the
simulator's run time (``rtl_simulation_s``). The mutation counts on the
extended testbench were those of run R at both levels (slice 27 of 30 and 18
of 20, top and revision B 29 of 30 and 19 of 20), and the IR sums were equal.
The README's figures therefore hold for the head as well.
