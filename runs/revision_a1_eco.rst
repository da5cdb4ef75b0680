=========================================
Revision A1: overlay held off in zone 0
=========================================

1. Change and start
===================

Revision A1 shows the three overlay colors only for pixels in zone 1 or
above (*Sorocaba-HGA specification*, sections 3.6 and 14). It is made on the
routed and filled slice of release 1.1 by ``flow/hga_slice/eco_a1.tcl``
(``make eco-slice-a1``), which rewires spare cells and adds, removes, moves
and resizes no cell. The RTL, model and testbench changes are patches in
``eco/hga_slice_a1/``, which make applies to copies of the frozen sources.

The stage finds the select by query. The color bits of the false-color word
are the S18 registers 0 to 23, and their fan-in holds 1,306 cells. The flag
registers are found behind bits 24 to 26 of the word, through buffers and
inverters, and the zone registers are the select's start points named for
the zone. A select pin reads a flag if it is an input of a select cell other
than a buffer or inverter, on a net of that flag's buffer tree. Five such pins
were found. The flag nets themselves are left as they are, since the word's
flag bits and the statistics read them too.

2. Logic
========

With ``zone_low`` = NAND2(!z0, !z1), which is z0 | z1, a flag that the select
reads true becomes NOR2(!flag, ``zone_zero``), where ``zone_zero`` =
NOR2(``zone_low``, z2). A flag that the select reads inverted becomes
OAI21(``zone_low``, z2, flag), which is !(flag & (z0 | z1 | z2)) in one gate.
The stage takes the nearest free spare of each kind to a point halfway
between the zone registers and the select pins, and uses an inverter of a
flop's own buffer tree only where it drives fewer than three pins. The spares
that the release build used are listed in the following table.

============== ======================= ==================== ==========
Spare          Cell                    Drives               From
                                                            target, µm
============== ======================= ==================== ==========
spare_16_05    ``NAND2x1_ASAP7_75t_L`` ``zone_low``         13.1
spare_16_01    ``INVx1_ASAP7_75t_L``   z2, from its QN      13.3
spare_16_07    ``NOR2x1_ASAP7_75t_L``  ``zone_zero``        13.3
spare_16_08    ``NOR2x1_ASAP7_75t_L``  BT.709 flag, shown   13.7
spare_16_06    ``NOR2x1_ASAP7_75t_L``  P3 flag, shown       13.7
spare_16_10    ``OAI21x1_ASAP7_75t_L`` BT.2020 flag, hidden 13.2
============== ======================= ==================== ==========

All six come from cluster 16, at (33.5, 87.7) µm, 13 µm from the point
between the zone registers at (34.6, 99.8) µm and the select at
(40.2, 101.5) µm. The five select pins that were moved are listed in the
following table.

================ ================ ===========================
Pin              Old net          New net
================ ================ ===========================
``_47538_/D``    ``_10328_``      ``a1_flag709_shown``
``_47487_/A2``   ``_10328_``      ``a1_flag709_shown``
``_47486_/B1``   ``net1353``      ``a1_flagp3_shown``
``_47486_/A1``   ``net1353``      ``a1_flagp3_shown``
``_47493_/A``    ``_09220_``      ``a1_flag2020_hidden``
================ ================ ===========================

The picture below shows the change on the routed slice: the six spares that
it used (black) among the other spares (grey), the SRAMs, and the wires of
every net that it changed, colored by layer (M2 blue, M3 green, M4 orange, M5
red, M6 purple). The long M6 runs are the flag nets from the containment
registers in the east half, which already crossed to the select and now also
reach cluster 16.

.. image:: ../doc/images/hga_slice_a1_eco.png
   :width: 450

Seventeen nets changed their pins: the six new ones, the six flag and zone
nets that the spares now load, the three flag nets that lost select pins, and
the two tie nets of cluster 16. Their wires were taken out and routed again with the router's
global and detailed steps, on M2 to M6, with the fill in place. The detailed
router ended with no violation and the antenna check with no fault.

3. Timing through the change
============================

The change adds two or three gates between the zone registers and the
select, on paths that had +117.7 ps of setup slack at SS. Three trials were
run on the routed slice of release 1.1 (the layout of ``0103260``, which the
release build repeats), with earlier forms of the stage script. Slack is the
worst path through the change, at SS for setup and FF for hold, from the
router's extraction.

===== ================================================== ========== ========
Trial Logic and choice of spares                         Setup, ps  Hold, ps
===== ================================================== ========== ========
base  before the change, paths through the flag pins     +117.7     +106.6
E1    NOR2 and inverter per flag, z2 from the existing   -45.8      +149.4
      inverter, spares nearest the select's centre
E2    OAI21 for the inverted reader, spares nearest the  +1.0       \-
      point between zone registers and select
E3    as E2, z2 from a spare inverter on its QN, since   +49.2      +136.6
      the existing one already drove three pins
===== ================================================== ========== ========

In E1 the path ran from ``out_zone[2]`` through the existing inverter
``_47500_``, which then drove five pins (90.4 ps), and two spare NOR2 gates
into the P3 term of the select, and the BT.2020 gate came from cluster 21,
24 µm away. E2 kept every gate in cluster 16 but still went through
``_47500_``. E3 is the committed stage. Its worst path now starts at the P3
flag register, whose QN drives the spare NOR2 and the 75 µm wire to the
select directly:

.. code-block:: text

   u_pixel_path.u_containment.out_p3$_DFF_P_/QN   169.3   373.2 ^
   spare_16_06/Y (NOR2x1_ASAP7_75t_L)              70.0   443.2 v
   _47486_/Y (AO33x2_ASAP7_75t_R)                 112.9   556.1 v
   ...
   u_pixel_path.u_false_color.s18_data[20]$_DFF_P_/D   1009.9   49.2 (MET)

The stage stops if setup or hold through the change is negative. Before it
routes, it compares every instance's master, place and orientation with the
start, and stops on any difference. That comparison was seen to stop once, on
a copy of the stage that moved ``spare_0_00`` by two sites: ``cell spare_0_00
changed``.

4. Equivalence and sign-off
===========================

In run R11 (``make signoff`` on a clean checkout of ``e42579f``,
``runs/release_1_1_signoff.rst``) the equivalence step proved the routed A1
slice equal to the A1 RTL, and the same proof against the frozen RTL found
them unequal, as it must (``tools/logs/equivalence_slice_a1.log``). With the base
synthesis's hints the proof against the A1 RTL had not ended after 17
minutes in a trial; with the A1 synthesis's hints it took 240 s. The verdict
lines are the following.

.. code-block:: text

   make equiv-slice-a1        Verdict: EQUIVALENT (exit 0)
   make equiv-a1-frozen-bad   Found difference for PO: fc_data[0] (index 0)
                              Verdict: NOT-EQUIVALENT (exit 1)

The A1 sign-off run (``signoff/hga_slice_a1.toml``) compares the routed A1
slice with the routed and filled slice of release 1.1 in its ``frozen``
check, and its ``equiv`` and ``rtl`` checks with the A1 synthesis and the A1
RTL. Its lines are the following.

.. code-block:: text

   frozen   base_layers: 0 changes; ports: 0 changes; pins: 0 changes;
            pin_order: 0 changes; outline: 0 changes; clock_tree: 0 changes
   equiv    229 of 229 outputs, 9322 of 9322 registers' next states proved
            equal to the synthesised netlist
   rtl      229 of 229 outputs, 8290 of 9322 registers' next states proved
            equal to the RTL; 0 differences in 64 random runs of 20000 cycles
   figures  cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0,
            nets_rerouted 17
   SIGNOFF PASS hga_slice_a1: 29 passed; not applicable: antenna, rebuilt,
            levels, faults, record

The ``rtl`` check leaves 1,032 of 29,355 compare points to its random runs,
against 1,030 for the base slice, among them the containment's flag
registers. The overlay run of the A1 testbench passed on the routed A1 slice
(``make a1-bench-netlist``) and failed on the base's routed slice with
false-color mismatches alone (``make a1-bench-netlist-base``), for example:

.. code-block:: text

   ERROR cycle 4897: slice 0 fc_data 31ff00ff, expected 31000000 (pixel of
         cycle 4876 at 0 in line 0, Y'CbCr 512 2304 2048)

Sign-off's whole-run setup and hold slack of the A1 slice are those of the
base slice (+23.1 ps at SS and +9.2 ps at FF), because the worst paths lie
elsewhere. Its mutants (27 of 30 and 18 of 20, with the overlay run counted
as an extra bench), coverage (99.7% of lines, 98.5% of branches), power
(28.09 mW) and IR drop (0.89% VDD, 1.03% VSS) are within the limits.

5. What was not checked
=======================

The paths through the change were timed by the router's extraction in the
stage and by sign-off's whole run, which reports only the worst path of the
slice, so the +49.2 ps above is the stage's figure. No GDS of the two
slices was compared layer by layer. Sign-off's ``base_layers`` check compares
cells, places and fill, which is what a change of the base layers would
move.
