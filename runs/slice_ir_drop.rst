=============================================
Release 1.3: static IR drop of the slice
=============================================

1. Cause
========

The slice's static drop rose from 0.89% / 1.03% (VDD / VSS) in release 1.1
to 1.15% / 1.24% in run R12, and the fast grade's synthesis and repair took
it over the slice's 1.5% share. Sign-off's power and IR checks on the layout
of release 1.2's slice scripts, synthesized and repaired at the fast grade,
gave these lines:

.. code-block:: text

   fail drop/VDD: 1.5203 % (at most 1.5), 10.6 mV at u_stats.u_wave_engine.newest_tag[0]$_DFF_P_ (55.161, 33.21)
   drop/VSS pass 1.332 % (at most 1.5), 9.32 mV at u_stats.u_wave_engine.r2_lane_select[3]$_DFF_P_ (54.405, 32.94)

``scripts/ir_map.py`` splits each worst place into the run of its rail from
the nearest via stack and the drop at that stack, and lists the loads on the
run. Its first place on VDD was:

.. code-block:: text

   u_stats.u_wave_engine.newest_tag[0]$_DFF_P_ SDFHx1_ASAP7_75t_R      1.520 %  at (55.2, 33.21)
     rail           1.033 %  (stacks 8.3 um west, none east, rail ends 1.2 um east)
     stack and up   0.488 %
     loads         46.8 uW between its stacks, the largest clkbuf_leaf_224__09831_ (BUFx12f_ASAP7_75t_L) 19.2 uW at x = 52.6

The five worst places of each net at both grades, and the worst place of each
net in R12, lay on rails fed from one side only: the rows that end at the
halo west of the first histogram SRAM (x = 56.44 µm) and east of the second
(x = 79.21 µm). The core's M5 straps stop at every SRAM's halo, so those
rails ran 9.5 to 9.7 µm (both nets, west) and 10.8 µm (VSS, east) past their
last strap, against a quarter pitch (2.7 µm) for a load between two straps.
The M1 and M2 rails together have 27.9 Ω/µm. Each of those rails carried a
clock leaf buffer of 13 to 22 µW, most of them clocking the histogram
engine's registers beside the SRAMs' pins.

The three candidate causes were tested as follows.

* Hold buffers: 2,139 of them drew 4.5 µW in all at the fast grade (0.002 µW
  each), against 4.21 mW for the 356 tree buffers, so they add nothing to the
  drop.
* Placement density: over tiles of 5.4 µm in R12, the worst drop of a tile
  followed its power (correlation 0.62 to 0.69) much more than its cell
  density (0.26 to 0.35), and the worst tiles were not the densest.
  Run S5 placed at a density of 0.58 instead of 0.65, with the fix of S4: its
  drop was that of S6, and its setup fell by 11.1 ps against S4.
* Strap pitch and reach: the regular grid's own worst places, between two
  straps, stayed below 0.9%. The reach at the SRAM halos was the cause.

After the first fix the worst place was a row of six leaf buffers and two
smaller tree buffers side by side at the middle of the slice (run S4, 88.4 µW
on one rail between two stacks, 0.89% at the fast grade), where the legalizer
had packed the tree.

2. Fix
======

``flow/hga_slice/pdn.tcl`` adds a strap pair 1 µm in from every row end inside
the core whose nearest strap of either net is more than a quarter pitch away.
Each pair is cut back to its rows and half an M6 pitch beyond, so it crosses
an M6 strap of each net and leaves M5 to the logic elsewhere. The pairs stand
at x = 55.18, 80.28 µm (y = 0.5 to 40.2 µm) and 12.45 µm (whole height).

``flow/hga_slice/clock.tcl`` keeps 18 sites clear on both sides of every tree
buffer before the tree is legalized.

``flow/hga_slice/route.tcl`` repairs setup on the global routes with 40 ps in
hand instead of 20. With 20 ps, layouts that differed only in the supply
straps lost 4.6 ps (S1) and 11.0 ps (S2) of the unchanged layout's
fast-grade setup, in S2 on the port paths from ``ro_ready`` into the
readout. 30 ps (S3) still left it 2.1 ps short.

3. Runs
=======

Every layout was built with ``make final-slice`` from synthesis at the fast
grade, and judged by ``signoff run`` with ``--only slack`` and ``--only
power,ir`` on ``signoff/hga_slice_fast.toml`` and ``signoff/hga_slice.toml``.
The runs are listed in the following table, with setup at SS and hold at FF
at the fast grade, and the drop at the fast grade. S0 is the first slice laid
out at the fast grade, whose flow report read +24.2 ps at SS (*Fast grade:
setup paths by unit and class*, section 2.7).

==== ===================================== ========= ======== =============== ==========
Run  Setting                               Setup, ps Hold, ps Drop VDD / VSS  Power, mW
==== ===================================== ========= ======== =============== ==========
S0   release 1.2's slice scripts           +37.1     +8.5     1.52% / 1.33%   23.90
S1   pairs at the row ends, whole height   +32.5     +9.2     0.61% / 0.56%   24.03
S2   pairs cut back to their rows          +26.1     +9.2     \-              \-
S3   S2, setup repaired with 30 ps         +35.0     +9.6     \-              \-
S4   S2, setup repaired with 40 ps         +46.5     +6.6     0.89% / 0.77%   24.14
S5   S4, placement density 0.58            +35.4     +9.4     0.66% / 0.61%   23.87
S6   S4, tree buffers kept apart           +40.2     +8.6     0.65% / 0.61%   24.12
==== ===================================== ========= ======== =============== ==========

S6 is the layout of release 1.3's scripts. A build at the project's layout
thread count gave S6's DEF and netlist byte for byte, and its slack run on
the current configuration gave the same figures. The figures before and
after are given in the following table.

=================================== ====================== ======================
Figure                              S0                     S6
=================================== ====================== ======================
drop at the fast grade, VDD / VSS   1.52% / 1.33% (fail)   0.65% / 0.61%
drop at the standard grade          1.36% / 1.19%          0.58% / 0.55%
power, fast / standard grade        23.90 / 22.66 mW       24.12 / 22.87 mW
setup at SS, fast grade             +37.1 ps               +40.2 ps
hold at FF, fast grade              +8.5 ps                +8.6 ps
setup at SS, standard grade         +36.6 ps               +39.7 ps
hold at FF, standard grade          +8.5 ps                +8.6 ps
utilization, placed / routed        51.1% / 53.2%          51.1% / 53.1%
SLVT share, routed (with spares)    13.5% (13.3%)          13.8% (13.6%)
routed cells, spares aside          42,751                 42,485
tree buffers                        356                    398
=================================== ====================== ======================

The tree's buffer count moves with the placement (459 in S1, 398 in S4 and
S6), and the standard grade's power with it. The standard grade's power stays
within its goal of 23.9 mW.

4. Not checked
==============

On S6 sign-off ran the slack, power and IR checks at both grades and the
placement, macros, grid, routing, DRC and LVS checks at the fast grade, all
of which passed (the DRC deck on 40 of the die's 196 windows). No whole
sign-off run was made, and the top, the flat timing across both levels and
revision A1 were not built on the new slice. Hold at FF in the slice alone is
+8.6 ps, and flat timing has lost a few picoseconds against it before. The
slack check fails only on the pending row of the fast grade's slack, under
which nothing fails any more, as it did for S0. The power and IR figures rest
on the SRAMs' run-time view without power data and are estimates.
