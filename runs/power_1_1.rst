======================================
Power of release 1.1 by group and unit
======================================

1. Run
======

Release 1.1 was signed off in run R11 (commit ``e42579f``), whose power
check measured 28.09 mW for ``hga_slice`` and 228.2 mW for ``hga_top`` on the
testbench's workload run, in mode ``func`` at the TT corner
(*Release 1.1: make signoff, run R11*). Release 1.2 must bring these to
23.9 mW and 194.0 mW. This record breaks R11's figures down by group, kind
and unit, and gives the activity of each unit, as the starting point of that
work.

Every power figure here is an estimate. The SRAM has a typical-only view, and
sign-off counts each SRAM at the 1.5 mW of *Sorocaba-HGA specification*,
section 12, on a run-time copy of that view without its power data.

The tables were made from R11's own sign-off folders, with ``$R11`` standing
for the release build's clone:

.. code-block:: text

   make power-breakdown activity-by-unit \
       POWER_SLICE_RUN=$R11/build/signoff/hga_slice \
       POWER_TOP_RUN=$R11/build/signoff/hga_top \
       POWER_REPORTS=<scratch folder>

These targets run ``scripts/power_breakdown.py --duty 0.559`` and
``scripts/activity_by_unit.py`` on each level, with ``--depth 1`` at the top,
so that the top's units are its direct instances. The breakdown reads
``power/instances.tsv``, ``report.json``, the activity that sign-off
annotated and the routed DEF of the run (``layout/final.def`` in the run
folder). A cell is in the clock tree when its output drives a net that the
DEF marks ``USE CLOCK`` or that leads to clock pins through buffers,
inverters and gates. The groups of both levels add up to sign-off's figure
with no difference at three decimals, and equal sign-off's own clock,
sequential, combinational and macro figures. The workload's length is
21,905.128 ns at both levels (``workload_ns``).

2. Power by group and kind
==========================

The slice's power by group and kind, in mW, is given in the following table
(``hga_slice.power.rpt``). The added column holds the 1.5 mW that sign-off
adds to each SRAM. The SRAMs' own rows carry only 0.001 mW of pin switching,
and sign-off's ``macro_power_mw`` (12.001 mW) counts both.

================ ======= ======== ========= ======= ====== ====== ======
Group            Cells   Internal Switching Leakage Added  Total  Share
================ ======= ======== ========= ======= ====== ====== ======
clock tree       365     1.175    3.277     0.001   \-     4.453  15.9%
clock gates      4       0.013    0.025     0.000   \-     0.038  0.1%
flops            9,343   11.485   0.009     0.015   \-     11.510 41.0%
combinational    38,003  0.013    0.032     0.047   \-     0.092  0.3%
SRAMs            8       0.000    0.001     0.000   12.000 12.001 42.7%
filler and taps  260,732 0.000    0.000     0.000   \-     0.000  0.0%
total            308,455 12.686   3.344     0.064   12.000 28.094 100%
================ ======= ======== ========= ======= ====== ====== ======

The top's power is given in the following table (``hga_top.power.rpt``).
Each slice is added at the 28.094 mW of its own run, as sign-off does
(``each hga_slice counts with the 28.09 mW of its own run``). The script
fails when the slice's run folder gives another figure than the one that the
top's run counted.

================ ========= ======== ========= ======= ======= ======= ======
Group            Cells     Internal Switching Leakage Added   Total   Share
================ ========= ======== ========= ======= ======= ======= ======
clock tree       211       0.772    0.859     0.000   \-      1.631   0.7%
clock gates      0         \-       \-        \-      \-      \-      \-
flops            1,466     1.745    0.000     0.002   \-      1.748   0.8%
combinational    12,660    0.002    0.007     0.068   \-      0.078   0.0%
slices           8         0.000    0.000     0.000   224.754 224.754 98.5%
filler and taps  1,129,950 0.000    0.000     0.000   \-      0.000   0.0%
total            1,144,295 2.519    0.866     0.071   224.754 228.210 100%
================ ========= ======== ========= ======= ======= ======= ======

The slice's logic takes 16.09 mW of its 28.09 mW, and nearly all of it is
clock. The flops' internal power (11.49 mW) is almost all the energy of
their clock pins, 0.604 fJ a clock transition for an RVT ``SDFHx1`` that
never changes, and the clock network takes 4.49 mW more. Combinational logic and the flops'
data switching take 0.10 mW together. The goal of 23.9 mW leaves the
slice's logic 11.9 mW with the SRAMs unchanged, so 4.2 mW (26%) must come out
of the clock pins and the tree. The top's own logic takes 3.456 mW, and with
it unchanged the block's goal of 194.0 mW leaves 23.82 mW a slice.

3. Power by unit
================

The slice's power by unit is given in the following table, in mW, sorted by
the power of the unit's own logic (``hga_slice.power.rpt``). A unit is the
hierarchy prefix of a kept name, down to two levels. Synthesis and layout
give most logic cells flat names, so each such cell is charged to the unit of
the nearest register or SRAM that it feeds, else to the unit of the nearest
one that feeds it. Cells that feed only scan pins (the scan enable tree) are
counted as scan, and the spare cells apart.

========================== ===== ========== ============= ===== ======
Unit                       Flops Sequential Combinational SRAMs Total
========================== ===== ========== ============= ===== ======
u_pixel_path.u_linearizer  2,142 2.779      0.009         \-    2.788
u_stats.u_prep             1,452 1.862      0.005         \-    1.867
u_pixel_path.u_matrix      830   1.097      0.009         \-    1.106
u_config                   829   1.067      0.005         \-    1.072
u_stats.u_readout          681   0.910      0.012         \-    0.922
u_stats.u_wave_engine      727   0.696      0.009         6.001 6.706
u_pixel_path.u_containment 474   0.585      0.008         \-    0.592
u_stats.u_hist_engine      526   0.556      0.007         3.000 3.563
u_stats.u_error_engine     540   0.528      0.002         3.000 3.531
u_pixel_path.u_false_color 333   0.427      0.001         \-    0.427
u_pixel_path.u_luminance   293   0.373      0.004         \-    0.377
u_stats.u_frame_stats      221   0.286      0.009         \-    0.295
u_pixel_path.u_upsampler   194   0.247      0.011         \-    0.257
u_stats.u_control          41    0.052      0.000         \-    0.052
u_pixel_path.u_input       32    0.042      0.001         \-    0.043
hga_slice, u_stats         3     0.004      0.000         \-    0.004
clock tree (365 cells)     \-    \-         \-            \-    4.453
clock gates (4 cells)      \-    \-         \-            \-    0.038
scan, spares, other        25    0.000      0.001         \-    0.001
========================== ===== ========== ============= ===== ======

The linearizer, the statistics preparation and the color matrix hold 4,424
of the slice's 9,343 flops and take 5.76 mW, half of the flops' power. The 25 flops of
the last row are spare flops with their clock pins tied low. The top's units
are led by ``u_pixel_io`` (496 flops, 0.658 mW), ``u_readout_arbiter``
(0.396 mW) and ``u_metadata`` (0.336 mW).

4. Activity by unit
===================

The slice's activity by unit is given in the following table
(``hga_slice.activity.rpt``). A flop takes a new value in a cycle exactly
when its output changes, so the share of such cycles is the transition rate
of its Q or QN pin over the clock frequency (1.0625 GHz). This measure is
used rather than the pin's duty, which tells how long a bit is high and not
how often it is loaded. The new-value column is the mean over the unit's
flops, the busiest column the largest single flop. Enabled flops are those
that synthesis mapped with an enable, which are the registers that its clock
gating can reach. The clocked column is the share of clock edges that reach
the unit's flops. The valid column is ``pix_valid``'s duty at the slice port,
except for the statistics units, which take their own first valid register:
an engine's registered update request (``r0_valid``), the preparation's
first valid stage and the frame statistics' accumulate flag.

========================== ===== ======= ========= ======= ====== ======= ======
Unit                       Flops Enabled New value Busiest Never  Clocked Valid
========================== ===== ======= ========= ======= ====== ======= ======
u_pixel_path.u_linearizer  2,142 51.5%   0.0001    0.0021  51.4%  1.000   0.2639
u_stats.u_prep             1,452 55.2%   0.0004    0.2640  78.9%  1.000   0.2639
u_pixel_path.u_matrix      830   22.0%   0.0001    0.0021  57.0%  1.000   0.2639
u_config                   829   99.8%   0.0001    0.0046  58.0%  1.000   0.2639
u_stats.u_wave_engine      727   0.0%    0.0020    0.0391  61.3%  0.755   0.2639
u_stats.u_readout          681   97.4%   0.0002    0.0715  89.9%  1.000   0.2639
u_stats.u_error_engine     540   0.0%    0.0008    0.0244  74.8%  0.768   0.0000
u_stats.u_hist_engine      526   0.0%    0.0056    0.1760  51.0%  0.827   0.2639
u_pixel_path.u_containment 474   0.0%    0.0001    0.0003  17.7%  1.000   0.2639
u_pixel_path.u_false_color 333   21.6%   0.0001    0.0021  33.6%  1.000   0.2639
u_pixel_path.u_luminance   293   57.3%   0.0001    0.0021  62.1%  1.000   0.2639
u_stats.u_frame_stats      221   90.5%   0.0093    0.2640  56.1%  1.000   0.2639
u_pixel_path.u_upsampler   194   12.4%   0.0015    0.2641  64.9%  1.000   0.2639
u_stats.u_control          41    92.7%   0.0000    0.0006  78.0%  1.000   0.2639
u_pixel_path.u_input       32    3.1%    0.0167    0.2641  46.9%  1.000   0.2639
all (spares aside)         9,318 43.8%   0.0010    0.2641  60.2%  0.958   \-
========================== ===== ======= ========= ======= ====== ======= ======

The workload sends every slice three flat gray frames of 256 x 8 pixels, so
valid pixels fill 26.4% of the cycles while the pixel path's registers change
value in about 0.01% of them, and 60.2% of the slice's flops never change.
Every flop still receives its clock in every cycle, apart from the part of
each statistics engine that stands behind its bank gate. The error map's
engine updated no pixel in the workload, because the gray frames lie inside
both gamuts, and its bank gate opened only for the clear and the readout:

.. code-block:: text

   set "::so::activity(u_stats.u_error_gate.u_icg.ENA)" {365211 0.0221234}
   set "::so::activity(u_stats.u_error_gate.u_icg.GCLK)" {4.7021e+07 0.0110734}

At the top (``hga_top.activity.rpt``), 57.1% of the 1,458 flops carry an
enable, the mean flop takes a new value in 0.03% of the cycles, and 43.0%
never change. ``u_pixel_io`` (496 flops) has no enabled flop. The flops of
``u_reg_frontend`` see 9.4% of the core clock's edges, since they run on
``reg_clk``.

5. Estimate for a 12G-SDI stream
================================

A 12G-SDI stream carries about 594 Mpixel/s in its active lines, so a valid
pixel fills 55.9% of the cycles of an active line at 1.0625 GHz, blanking
aside, against 26.4% in the workload. The estimate at that share splits each
level's power into a fixed part and a part that follows the valid share. The
fixed part holds leakage, each SRAM's 1.5 mW, the clock cells whose output
switches at the full rate of a clock port, and the clock-pin power of every
flop on such a clock. A flop's clock-pin power is taken from the flops of
its master that never change, whose internal power is all clock pin. The
rest (data switching, the flops' internal power above their clock pins, and
the clock behind gates that are not always open) is assumed to follow the
valid share, so it is scaled by 0.559 / 0.2639. The top adds each slice's own
estimate. This is ``--duty 0.559`` of ``scripts/power_breakdown.py``, and the
results are given in the following table, in mW.

================= ======== ======= ======= ========
Part              Measured Fixed   Follows At 0.559
================= ======== ======= ======= ========
slice             28.094   27.715  0.379   28.518
top's own logic   3.456    3.446   0.010   3.468
block             228.210  225.170 3.041   231.610
================= ======== ======= ======= ========

At 55.9% the slice would draw about 28.5 mW and the block about 231.6 mW,
1.5% above the workload, because in release 1.1 almost all of the power is
clock that runs in every cycle. The estimate scales the workload's own
switching, which comes from flat gray frames. A real picture changes the
pixel path's registers in many more cycles, and no run has measured that, so
the part that follows the pixels is likely understated. Gating on idle cycles will
make a larger part of the power follow the valid share, and the same option
gives the estimate on the runs of release 1.2.

6. Checks and what was not checked
==================================

Both scripts fail on a file that is missing, a line or column that they
cannot read, a pin without activity, and groups that differ from
``report.json`` by more than 0.5%. ``make power-breakdown-bad`` and ``make
activity-by-unit-bad`` cut the slice's instance table and activity file in
the middle of their 1,000th line, and passed because each script failed on
that line:

.. code-block:: text

   power_breakdown: .../bad/hga_slice/power/instances.tsv:1000: cannot parse: FILLER_100_1931  FILLER_ASAP7_75t_R  0.0  0.0  0.0
   activity_by_unit: .../bad/hga_slice_activity/activity/activity.tcl:1000: cannot parse: set "::so::activity(_47101_.A)" {821725 0.80

The activity comes from a run without cell delays, so glitch power is left
out, as sign-off notes. The split of section 5 was not checked against a run
at 55.9% valid pixels. Flops that change rarely draw a little less internal
power a clock transition than those that never change, so the split between
a flop's clock and data power is approximate. The clock-pin trace alone finds 353 of the slice's 370 clock
nets, because the SRAMs' clock pins are signal pins in their view, and the
router's marking supplies the others.
