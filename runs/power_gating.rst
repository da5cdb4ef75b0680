=======================================
Release 1.2: clock gates in the slice
=======================================

1. Cause
========

Release 1.1's slice drew 28.09 mW on the workload run (run R11), of which
16.09 mW was logic and nearly all of that clock: 11.51 mW of flops' internal
power, which is their clock pins' energy, and 4.45 mW of clock tree
(*Power of release 1.1 by group and unit*). The combinational logic and the
flops' data took 0.10 mW. The goal of 23.9 mW a slice leaves the logic 11.9
mW. Of the 9,343 flops, 4,092 load through an enable, and on the workload
most of them hold in nearly every cycle, so their clock edges do no work. The
first measure was therefore to stop those edges with clock gates, which the
synthesis step can infer from the enables that the RTL already has, without
touching the RTL, its testbench or its mutant draw.

2. Attempts
===========

The attempts that decided something are listed in the following table, with
the slice's figures. G1 and G3 stopped at synthesis. P1 is a sign-off run of
the power check alone on the routed slice of G2, and D1 the whole sign-off
run of the same slice.

==== ================================= ========= ======== ========== ===============================
Run  Setting                           Gates     Bits     Power, mW  Outcome
                                                 gated
==== ================================= ========= ======== ========== ===============================
R11  release 1.1, no inferred gates    4         \-       28.09      start
G1   gates of the cell's own choice,   764       4,325    \-         not laid out: 2 to 6 bits a
     ``ICGx1``                                                       gate
G2   8 to 32 bits a gate               153       3,671    23.17 (P1) taken
G3   8 to 64 bits a gate               133       4,187    \-         not laid out: estimate 38 ps
                                                                     late into a gate's enable
==== ================================= ========= ======== ========== ===============================

In G1 synthesis put 2 to 6 bits behind each gate. The clock pin of ``ICGx1``
loads the tree with 2.19 fF against 0.48 fF for a scan flop, so each gate
would have cost nearly as much clock load as the flops that it stops. G2
puts at least 8 bits behind a gate and at most 32, which an ``ICGx1`` drives
without a tree of its own. G3 allowed 64 bits and gated 516 more, but its
estimate missed the clock by 38 ps on the path from ``ro_ready`` into a
gate's enable, since the gate takes its clock a buffer stage before its
flops. In G2, 649 bits keep their multiplexers because their enables are
late or untimed. Most are the readout's FIFO and output registers, which load
on ``ro_ready``, 600 ps into the cycle at the slice's pins.

The gates' test enables come tied low from synthesis. The scan swap after the
floorplan moves each to ``scan_en`` (``scan swap: 153 clock gates take
scan_en``), so scan shift clocks every flop behind them.

3. Figures before and after
===========================

The slice's power by group before and after, from the sign-off runs R11 and
P1 (``make power-breakdown``), is given in the following table in mW. Both
runs cover the whole workload, 21,905 ns, in mode ``func`` at TT.

================ ======== ======== =========
Group            R11      P1       Change
================ ======== ======== =========
flops            11.510   6.843    -4.667
clock tree       4.453    4.050    -0.403
clock gates      0.038    0.188    +0.150
combinational    0.092    0.086    -0.006
SRAMs            12.001   12.001   0
total            28.094   23.169   -4.925
================ ======== ======== =========

The flops behind the new gates take a clock edge only when their enable is
high, which on the workload is rare. The gates' own clock pins cost 0.15 mW,
and the tree loses 0.40 mW because the gated leaves no longer switch. The
largest units that still clock every cycle are the linearizer's pipeline
(1.38 mW), the readout (0.89 mW), the statistics preparation's pipeline
(0.82 mW) and the color matrix (0.79 mW). The pixel path cannot be gated on
idle cycles without changing ``fc_data`` while ``fc_valid`` is low, because
its output register loads in every cycle.

The whole sign-off run D1 on the same slice passed every check but ``record``,
whose figures were those of release 1.1 (setup +20.8 ps, hold +10.5 ps,
power 23.169 mW, 36,069 synthesized cells against 42,920). The project's own
checks on it passed, but flat setup was +3.2 ps, against +14.1 ps in R11.
That path runs inside the linearizer (``s13_fraction`` to ``s14_curve``), and
the flow's worst setup was +6.8 ps after the repair on the global routes and
+3.2 ps after detailed routing, because that repair works to 0 ps and the
path was already above it. The route stage now repairs
setup on the global routes with 20 ps in hand, which gave +23.3 ps after
detailed routing, for 86 more cells and an SLVT share of 11.3% (8.1% before).

The slice's placed utilization fell from 53.8% to 50.4% at the outline that
was locked at RTL freeze, because synthesis took out the enable
multiplexers. The floorplan check had held the slice between 51% and 55%,
the band around the 53% from which the outline was set. The outline cannot
change, and cells are never added to fill it, so the check now holds the
55% ceiling alone.

4. Top
======

The top's own logic took 3.46 mW of the block's 228.2 mW in R11, so with the
slices at 23.17 mW the block comes to about 188.8 mW against 194.0 mW, and
the top is not gated (specification, section 12.3). The top's hold margin of
15 ps was tried at 8 ps, from the correlation of R11, where sign-off read the
top's worst hold 1.4 ps below the flow's final report. The result is given in
the following table.

======================== ============= ================ ============ ==========
Hold margin, clock /     Hold buffers, Hold buffers,    Hold, flow,  Setup,
route stage (ps)         clock stage   route stage      FF (ps)      flow (ps)
======================== ============= ================ ============ ==========
15 / 15                  779           343              +14.7        +91.6
8 / 8                    625           585              +11.4        +108.9
15 / 8                   779           475              +15.3        +61.4
======================== ============= ================ ============ ==========

A smaller margin moved the repair from the placed design to the routed one,
where the buffers have less room, and the count rose. The hold buffers sit
on scan paths and draw no power in ``func`` mode (0.0006 mW in all in R11), so
the margin stays at 15 ps.

5. Scan ports of the top
========================

The first release run of 1.2, on commit ``81f0ecf``, laid out every level
and ran the slice's whole sign-off run to SIGNOFF PASS (setup +40.5 ps, hold
+10.0 ps, 23.161 mW), but the project's flat timing failed in mode ``func``
at SS, and the run was stopped:

.. code-block:: text

   flat setup func  ss worst slack     -4.5 ps (extracted parasitics, propagated clocks)
   Startpoint: scan_in[13] (input port clocked by core_clk)
   Endpoint: u_slice_3/u_pixel_path.u_false_color.s18_data[4]$_DFF_P_

The path is the functional-mode budget of the scan input (200 ps from the
mean arrival at the port registers) into the first flop of one of slice 3's
chains. Every scan pin stood within 40 µm of the middle of the south edge, so
the net from ``scan_in[13]`` to slice 3, in the north-east corner, ran about
500 µm through 27 repeaters. The top's tree in that layout was also slower
than in the development layouts (own registers' mean arrival 456.5 ps at SS,
against 397.0 ps), from a different placement around the new spare cells and
the slice's new views, and the start of the budget moved with it. The flow's
own report of the top had the same path at +0.9 ps.

The top's floorplan now places each slice's scan pins under its own column,
and the top's own chains just west of the M7 band (specification, section
7.2). On the same slice the top's flow then reached +67.1 ps, flat setup in
``func`` +23.3 ps (the slice's own linearizer path), flat hold +10.2 ps, and
revision B's readout outputs +56.7 ps in the flow, with 703 cells changed.
The release run was started again on the commit with that floorplan.

6. Sign-off's verdicts
======================

``make signoff`` counted a whole sign-off run as passed by its exit status,
and SIGNOFF OPEN exits 0. A sign-off step now passes only on its SIGNOFF PASS
line, and ``scripts/signoff.sh --verdict LOG`` gives the judgement of one log.
To see it fail once, the slice's whole sign-off run was made again on the
build of the first start on ``81f0ecf`` (run O12), with a copy of the slice's
configuration that adds a goal of 20 mW and a pending row for that goal, and
with the figures that the slice's run had recorded there. The run ended
SIGNOFF OPEN and exited 0, and the verdict script judged its log OPEN with
the open row and exited 1 (``excerpts/open_verdict_1_2.txt``):

.. code-block:: text

   SIGNOFF OPEN hga_slice (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN
     fail power_mw: 23.161 (at most 20) [open: demonstration of an OPEN verdict: a goal of 20 mW that the slice misses]

The copy of the configuration and the pending row were left out of the
repository.
