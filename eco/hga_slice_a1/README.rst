=====================
Revision A1 sources
=====================

1. Design
=========

Revision A1 changes the slice's false-color map. The three overlay colors are
shown only for pixels in zone 1 or above, and a zone-0 pixel takes its palette
color whatever its gamut flags. The gamut and range flags of the false-color
word, the error map, the histogram, the waveform and the metadata are those of
the base revision, and no register is added. The zone is the number of
thresholds ``ZONE_k`` that the pixel's luminance ``Y`` meets, so with
ascending thresholds a pixel is in zone 1 or above when ``Y >= ZONE1``.

The frozen RTL, testbench and model stay as they are. ``make a1-sources``
copies ``rtl``, ``tb``, ``model`` and the test cases into
``build/hga_slice_a1/src``, applies every patch of this folder to the copy and
writes the copy's vectors again with its own model. The patches are listed in
the following table.

=========================== ===================================================
Patch                       Change
=========================== ===================================================
``rtl_false_color.patch``   S18 color select, overlay only for a nonzero zone
``model_false_color.patch`` the same rule in the reference model and its tests
``unit_false_color.patch``  the false-color unit bench held to the new rule
``tb_overlay.patch``        the top-level scoreboard's rule and the run
                            ``+test=a1_overlay``
=========================== ===================================================

2. Testbench
============

2.1 Scoreboard
--------------

The scoreboard's reference selects a gamut color only when the pixel's zone is
not 0, with the same priority as before (BT.2020, then P3, then BT.709).
Every output pixel of every run is compared with it. A zone-0 pixel must
therefore show its palette color in every run, including the random settings
of ``+test=random``, where the thresholds need not ascend.

The bench runs from the project's root. The run ``+test=vectors`` reads its
cases from ``build/hga_slice_a1/src/tests/cases``, which the copy's own model
writes, because the frozen cases hold the base revision's colors for three
zone-0 pixels of ``pq_bars``.

2.2 Overlay run
---------------

The run ``+test=a1_overlay`` first searches a grid of Y'CbCr codes, in the
working settings after reset with the PQ table loaded, for the darkest code of
each gamut class with ``Y`` between 64 and 1000 (below 1 cd/m2). The classes
are outside BT.709 and inside P3, outside P3 and inside BT.2020, and outside
BT.2020, and the search ensures that the pixel's flags fire. The codes found
with 16 linearizer segments are listed in the following table.

========= ================== ====
Class     Y'CbCr             Y
========= ================== ====
BT.709    512, 2304, 2048    271
P3        320, 2304, 2048    65
BT.2020   288, 1792, 1792    67
========= ================== ====

Slice ``s`` takes the class ``s`` mod 3 as its target. Each setting writes
``ZONE1`` as the target's ``Y`` (side ``Y = ZONE1``) or ``Y + 1`` (side
``Y = ZONE1 - 1``) and an ``OVERLAY`` value, and is applied at the next frame.
``ZONE2`` to ``ZONE7`` keep their reset values, which ascend above every
probe. Each frame is two lines of the target, the two other probes, a gray and
the target again, so the token pixel and the pixel before it are the same
code. The orders of settings are listed in the following table.

========= ===================================== ===================================
Slices    ``ZONE1`` side, frames 1 to 4         ``OVERLAY``, frames 1 to 4
========= ===================================== ===================================
0, 1, 2   ``-1``, ``=``, ``=``, ``-1``          all on, all on, all off, all off
3, 4, 5   ``-1``, ``=``, ``=``, ``-1``          all off, all off, all on, all on
6, 7      ``=``, ``-1``, ``=``, ``-1``          own bit, own bit, all but own bit,
                                                all but own bit
========= ===================================== ===================================

The run counts each output pixel by gamut class, side of ``ZONE1`` and the
class's own overlay enable, and counts the token pixels at which the overlay
appears or goes while the pixel before the token showed the old rule. It
prints the counts and fails if any of them is zero.

2.3 Cases reached
-----------------

The counts of ``make a1-bench`` are listed in the following table. Slices 6
and 7 take BT.709 and P3 only, so BT.2020 has fewer pixels.

========= ================= ========== ===========
Class     Side              Enable off Enable on
========= ================= ========== ===========
BT.709    ``Y = ZONE1 - 1`` 24         24
BT.709    ``Y = ZONE1``     24         24
P3        ``Y = ZONE1 - 1`` 24         24
P3        ``Y = ZONE1``     24         24
BT.2020   ``Y = ZONE1 - 1`` 16         16
BT.2020   ``Y = ZONE1``     16         16
========= ================= ========== ===========

The overlay switched at 10 token pixels of an apply that changed ``ZONE1``
and at 7 of an apply that changed ``OVERLAY``. The run checked 640 pixels, 32
records and 32 metadata pulses in 21,406 cycles.

3. Runs
=======

The pixels at ``Y = ZONE1 - 1`` with their enable on tell the two rules apart.
The runs made on these sources and their results are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``make a1-bench``, A1 testbench on the A1 RTL copy, in the simulator
     - ``BENCH PASS``, every case reached
   * - ``make a1-bench-base``, A1 testbench on the frozen RTL
     - ``BENCH FAIL 152 errors``, all of them false-color mismatches, and
       the target exits with an error
   * - The twelve earlier runs and ``a1_overlay`` on the A1 copy, in the
       simulator, from the copy's root so that ``vectors`` reads the copy's
       cases
     - all 13 ``BENCH PASS``
   * - ``a1_overlay`` on a copy of the run with ``ZONE1`` one above the probe
       in every frame
     - ``BENCH FAIL 8 errors``: the six ``Y = ZONE1`` cases and both token
       counts not reached
   * - ``make a1-bench-netlist``, the A1 testbench's ``a1_overlay`` with
       every slice taken from the routed A1 slice's netlist (the rest of the
       block RTL), from X, with the kit's cell models at zero delay
     - ``BENCH PASS``, every case reached
   * - ``make a1-bench-netlist-base``, the same run on the base's routed
       slice
     - ``BENCH FAIL``, all errors false-color mismatches, and the target
       exits with an error
   * - ``signoff run signoff/hga_slice_a1.toml --only lock,design,bench``,
       with ``a1_overlay`` among the design's runs
     - bench 16 of 16 items passed in Verilator, ``a1_overlay`` included
       (0.34 s), but design failed on 13 runs, one above the limit of 12
   * - The same command with ``a1_overlay`` as an extra bench of the
       configuration
     - ``SIGNOFF PARTIAL``: lock, design (14 of 14) and bench (15 of 15)
       passed. The bench check runs the twelve runs only, and an extra
       bench is run by the coverage and mutant checks, which were not run

The first errors of ``make a1-bench-base`` show zone-0 pixels that the frozen
RTL paints with a gamut color, where palette entry 0 (black) is expected:

::

    ERROR cycle 4897: slice 0 fc_data 31ff00ff, expected 31000000 (pixel of cycle 4876 at 0 in line 0, Y'CbCr 512 2304 2048)
    ERROR cycle 4899: slice 0 fc_data 0300ffff, expected 03000000 (pixel of cycle 4878 at 2 in line 0, Y'CbCr 320 2304 2048)
    ERROR cycle 5408: slice 2 fc_data 37ffffff, expected 37000000 (pixel of cycle 5387 at 0 in line 0, Y'CbCr 288 1792 1792)
    BENCH FAIL 152 errors
