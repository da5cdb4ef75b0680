=========================
Static IR drop of the top
=========================

1. Runs
=======

The top's whole sign-off run recorded at ``55bec28`` failed its static IR
drop, with 1.86% on VDD and 1.81% on VSS against the top's 1.5% share of the
3% rail limit. Its grid is the one in ``flow/hga_top/pdn.tcl`` up to
``557fc25``. A rebuild of that grid in a separate build folder gave a
byte-identical ``final.def``, so the "before" figures below are read from the
whole run's IR folder.

The reworked grid was built with ``make final-top`` on the working tree after
``557fc25`` and judged by ``signoff run`` on a copy of
``signoff/hga_top.toml`` whose files point at that build, in four runs:
``--only ir``, ``--only drc,grid,routing``,
``--only slack,electrical,clocks`` and
``--only lvs,antenna,corners,parasitics``. The drop was split by layer with
``scripts/ir_map.py``, which reads the solver's node currents and the
resistances of the sign-off IR script. Every "after" figure below comes from
these runs. The judged layout was built before a comment was added to the
grid script, and a rebuild with the final script gave byte-identical DEF,
netlist and SPEF.

2. Where the drop accrued
=========================

Sign-off loads each slice at the middle of each of its 13 M6 supply pins
(3.1 mA a pin on each rail) and holds every node of the top's M7 straps at
the supply, because the straps are the top's supply pins. The M7 straps
therefore carry no drop in this analysis, whatever their width. The drop of
a slice is the run of its 0.288 um M6 pin from the middle to the nearest
crossing, plus the V6 cuts of that crossing. The routed DEF had 6 cuts a
crossing (3 rows by 2 columns at 0.08 and 0.34 um).

The split of the worst drop by layer is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13

   * - Part of the path
     - VDD before
     - VSS before
     - VDD after
     - VSS after
   * - M7 straps (sources)
     - 0.000%
     - 0.000%
     - 0.000%
     - 0.000%
   * - V6 cuts of the crossing
     - 0.300%
     - 0.329%
     - 0.165%
     - 0.165%
   * - M6 pin, middle to crossing
     - 1.558%
     - 1.483%
     - 0.000%
     - 0.000%
   * - Worst slice
     - 1.859%
     - 1.813%
     - 0.166%
     - 0.166%

Before, the M6 run over ``u_slice_1`` was 4.94 um to the nearest VDD strap
(6.5 ohm at 1.68 mA, 10.9 mV). After, the solver merges the middle of each
pin into a crossing 0.32 um away.

3. Cause
========

The M7 pattern was counted from the core's edge at a 10.8 um pitch, so each
slice column met it at a different phase. The middle of ``u_slice_1``,
``_3``, ``_5`` and ``_7`` fell between two straps, 4.9 and 5.9 um from
each, while ``u_slice_0`` and ``_4`` had a strap 0.22 um away (0.52%) and
``u_slice_2`` and ``_6`` one 0.66 um away (0.83%). The drop therefore
followed the pattern's phase, not the strap-free band.

The top's own cells had a second fault. The rows of the west and east strips
end at the slice halo, and the nearest M5 strap stood 8 to 10 um from their
ends. A cluster of clock and repair buffers at the end of the row at
y = 15.93 um dropped 1.64% on VDD, and another at y = 295.4 um 1.63% on VSS,
both over that length of M1 and M2 rail.

4. Fix
======

The grid was changed in three ways.

* M7 straps are placed in VSS and VDD pairs registered to each slice column,
  one pair straddling the column's centre line (VSS 0.32 um west of it, VDD
  0.32 um east), then every 10.8 um, 13 pairs a column. One pair stands in
  each channel between columns, and the pattern carries on into the west and
  east strips. A pattern symmetric about the centre line is the same over
  mirrored and unmirrored slices. The number of straps is unchanged, 56 on
  each rail.
* V6 cuts are placed 0.08 um apart both ways (``-cut_pitch {0.08 0.08}``),
  21 to a crossing (3 rows by 7 columns). The cuts stand 48 nm apart, against
  the deck's 45.
* An M5 pair stands 0.48 um outside each outer slice halo (x = 24.26 and
  24.46 um, 601.10 and 601.30 um), over the whole core height, so that the
  strip rows are fed at both ends.

The band is unchanged. No strap touches the 21.6 um around the die's middle,
and the strap-free gap is now 36.8 um (294.38 to 331.18 um), against
31.2 um before.

5. Results
==========

The sign-off figures before and after the change are compared in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - IR drop, VDD
     - 1.86% at ``u_slice_1``
     - 0.81% at ``clk_root10368``
   * - IR drop, VSS
     - 1.81% at ``u_slice_1``
     - 0.89% at ``clk_root10368``
   * - Worst slice, VDD / VSS
     - 1.86% / 1.81%
     - 0.17% / 0.17%
   * - Worst top cell, VDD / VSS
     - 1.64% / 1.63%
     - 0.81% / 0.89%
   * - Sum with the slice (1.05% / 1.09%)
     - 2.91% / 2.91%
     - 1.86% / 1.98%
   * - V6 cuts a crossing
     - 6
     - 21
   * - M7 straps a rail
     - 56
     - 56
   * - M7 use in the global route
     - 5.85%, no overflow
     - 5.87%, no overflow
   * - Setup / hold slack
     - 83.8 / 13.3 ps
     - 76.7 / 12.3 ps
   * - DRC beyond the stock classes
     - 0 (97,592 stock markers)
     - 0 (110,052 stock markers)
   * - Sign-off checks
     - ir fails
     - ir, grid, routing, drc, slack, electrical, clocks, corners,
       parasitics, lvs pass

The IR check's own lines after the change read as follows.

.. code-block:: text

   drop/VDD: 0.81157 % (at most 1.5), 5.68 mV at clk_root10368 (313.308, 307.53)
   drop/VSS: 0.88829 % (at most 1.5), 6.22 mV at clk_root10368 (313.308, 307.26)
   note: static, with ideal supplies: VDD over its 56 pin shapes on M7; VSS over its 56 pin shapes on M7

Both drop items pass. The check as a whole still reads FAIL until the two
rows for it leave ``signoff/pending``, because nothing fails under them.

The extra stock markers are V6.M7.AUX.2 in the denser cut arrays (15,599
against 4,436), a class that the platform's own grids break too. The deck
found no V6 spacing fault. Each DRC run covers 404 of the die's 2,016
windows.

The worst point is now the clock root buffer in the north strip, under the
band, 18 um from the nearest strap on either side. Both rails keep 0.6% of
the top's 1.5% share in hand, and the levels add to at most 1.98% of the 3%
limit (``scripts/ir_sum.py`` on the slice's recorded run). The next worst
point is the buffer cluster at the west end of the row at y = 15.93 um,
0.80% on VDD. The map of the drop is shown in
``doc/images/top_ir_drop.png``, before above and after below, on a scale
from 0 to 1.5% with a tick every 0.25%. Each slice is drawn at its
solver value.

6. Band and the late change
===========================

The late change's script was run on a scratch copy of each routed top. It
measures the band as the gap between supply straps, places the 134 readout
pins on the south edge inside it, buffers the stream down the band and
routes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Strap-free gap
     - 298.99 to 330.21 um
     - 294.38 to 331.18 um
   * - Readout pins on the south edge
     - 302.70 to 322.86 um
     - 302.70 to 322.86 um
   * - Global route
     - overflow of 3, then rerouted
     - overflow of 2, then rerouted
   * - Detailed route violations
     - 0
     - 0
   * - Setup slack after the change
     - +41.1 ps
     - -46.5 ps

The stream routes on the new grid. Setup repair of the change did not close
on it. The failing paths run from ``ro_ready``, now on the south edge,
through two hold buffers of the base layout to the arbiter's data registers.

A variant with a pair flush against each edge of the band was built and
dropped, because the gap shrank to 21.8 um and the change then found 108
free pin tracks for its 134 pins. Its drop was not measured.

7. Not checked
==============

The analysis loads each slice at the middle of its pins, so the figures for
the slices are pessimistic. No current limit applies, since ASAP7's LEF gives
none. The kit has no antenna rules. No whole sign-off run was made on the
new grid, so the checks of the testbench, equivalence and power were not
repeated on it.
