======================================
Revision B: readout stream moved south
======================================

1. Run
======

Revision B was built with ``make final-top-eco`` and ``make equiv-top-eco``
(working tree after ``70efbf4``, four threads) from the base's routed top of
the same tree. The ECO stage reads the base's ``routed.odb`` rather than
``final.odb``, because the two differ only by the 1.1 million fillers, which
the stage would first have to remove, and because the routed layout is also
the start that the ``[frozen]`` table compares against. The base's own finish
then fills the ECO's routed database and writes its final views with
revision B's constraints. Each figure below names the run that gave it. The
sign-off runs used a copy of ``signoff/hga_top_eco.toml`` whose paths point
to that build, with ``--only`` groups at ``-j 4``.

2. Wiring and repeaters
=======================

The strap-free M7 band, found from the supply straps on either side of the
die's middle, runs from x = 299.0 to 330.2 µm. The 134 readout pins were
placed on the south edge on M5, two tracks apart, from x = 302.7 to 322.9 µm,
in two groups on either side of the span that the scan pins hold (309.0 to
316.2 µm). They keep the order of their registers from west to east.

Each output crosses the north slice row, the horizontal channel and the south
slice row. Nothing can be placed over the slices, so each net is cut into two
hops of about 150 µm on M7. The stages are listed in the following table.

================== =============================== ===================================
Stage              Place                           Cell as inserted
================== =============================== ===================================
north repeater     north strip, beside the driver  ``BUFx12f`` (LVT)
channel repeater   horizontal channel, y = 155 µm  ``BUFx12f`` (LVT)
port buffer        reserved south rows, y = 1 µm   ``BUFx4`` (LVT), kept from repair
================== =============================== ===================================

``ro_ready`` runs the other way, from a ``BUFx12f`` in the south rows through
a channel repeater to its old port buffer at the north edge, which repair
later took out. In all, 401 cells were inserted and 535 nets rewired.

The output budget is 941.2 - 470 - 28 = 443.2 ps from the mean clock
arrival at SS. The arbiter's registers are clocked about 9 ps before that
mean at sign-off, and their clock-to-output and inverter take about 110 ps,
which leaves about 340 ps for the three stages and 300 µm of wire. Sign-off
gave each hop 120 to 140 ps, including the cell that drives it. The worst
output path after the ECO is broken down in the following table (sign-off,
func mode, SS). Its required time counts from the register whose clock
arrives nearest the mean, at 424.2 ps.

======================================== ======== ========
Point                                    Incr ps  Time ps
======================================== ======== ========
register clock pin                                415.6
register QN (``SDFHx1``)                 89.1     504.7
inverter and repair buffer               39.9     544.6
north repeater, 43 fF                    21.9     566.5
channel repeater, north hop              122.4    688.9
port buffer, south hop                   136.4    825.3
required (424.2 + 941.2 - 28 - 470)               867.4
slack                                             41.4
======================================== ======== ========

3. Timing repair
================

Repair is held to the readout stream's own cells, those between its ports and
their registers, and every other cell is marked ``dont_touch`` for each round.
Hold is repaired only where it fails. New and resized cells are legalized with
every other instance locked. Repair runs once on the global routes with 20 ps
in hand and again on the extracted wires with 55 ps in hand, because sign-off
timed the outputs 33 to 52 ps later than the router's own extraction, most of
it on the two hops.

The trials that led there are compared in the following table. Slack is the
worst readout output at SS. Cells are added, resized, moved and removed.

========================================== =========== ========== =======================
Trial                                      Router (ps) Sign-off   Cells
========================================== =========== ========== =======================
x8 RVT repeaters, no repair                -28         not run    401, 0, 0, 0
x12f RVT, repair free over the whole top   -13         not run    1058, 376, 100, 366
x12f RVT, repair held to the stream        +1.1        -32.0      417, 41, 38, 32
same, 40 ps in hand on extracted wires     +37.7       -2.8       443, 108, 79, 32
M7 hops at twice the width                 +30.8       -41.4      517, 76, 84, 29
M7 hops with a free track, no down-sizing  +15.9       -36.4      446, 78, 77, 33
LVT repeaters, threshold swaps, 40 ps      +41.1       -1.0       402, 179, 8, 0
same, 55 ps in hand                        +62.2       +41.4      496, 180, 12, 0
========================================== =========== ========== =======================

Repair over the whole top rebuilt buffer trees far from the stream (589
buffers removed and 490 inserted), and hold repair then padded endpoints that
the ECO had not touched, so repair was held to the stream. Wider M7 did not
lower the hops' resistance in the extraction (1.7 to 2.6 kΩ a hop, against
2.1 kΩ without the rule), and a free track between the hops did not lower
their capacitance (33 to 43 fF either way), so neither rule was kept. What closed the gap
was faster cells: LVT repeaters, and threshold swaps on the stream's cells,
which take the top's SLVT share from 16.7% to 18.8% of its cells.

4. Results
==========

The base and revision B are compared in the following table, both under
revision B's constraints (func mode, SS, setup slack in ps). "Router" is the
router's own extraction in the ECO stage's reports (``eco.base`` and
``eco.final``). "Sign-off" is ``signoff run ... --only slack`` on the base's
``final.def`` and ``--only slack,electrical,frozen,goals`` on the ECO's.

============================== ========== ============ ========== ============
Path                           Base,      Base,        ECO,       ECO,
                               router     sign-off     router     sign-off
============================== ========== ============ ========== ============
worst readout output           +183.5     +139.9 or    +62.2      +41.4
                               (north)    more
``ro_ready`` to its registers  +59.5      +80.5        +59.1      +58.4 or
                                                                  more
worst false-color output       +156.2     +139.9 or    +157.0     +41.4 or
                                          more                    more
============================== ========== ============ ========== ============

Sign-off reports the worst output and the worst register setup of each mode
and corner, not each port group. In the base its worst output at SS was a
scan output (139.9 ps), which bounds both port groups there. In the ECO its
worst output was ``ro_data[72]`` (0.041394 ns), which bounds the false-color
outputs, and its worst register setup was 58.4 ps (``u_slice_7/ro_data[38]``
into the arbiter), which bounds the ``ro_ready`` paths. Hold was 13.3 ps at FF
in both. The false-color outputs kept over 150 ps by the router's extraction,
so they needed no change.

The ECO's cells against the base, by sign-off's ``frozen`` check and by the
stage's own ``reports/eco.cells.rpt``, are given in the following table. Both
counts agree.

=============== ====== ============================================================
Kind            Count  Cells
=============== ====== ============================================================
added           496    134 port buffers, 134 channel repeaters, 133 north repeaters,
                       94 repair buffers, 1 hold buffer
resized         180    163 threshold swaps, 17 size changes, 2 of them registers
moved           12     11 resized cells legalized, 1 inverter moved by repair
removed         0
goal            688    added + resized + moved, against at most 1,500
=============== ====== ============================================================

The stage's report ends with the line ``cells added 496 resized 180 moved 12
removed 0``, and sign-off recorded ``cells_added 496``, ``cells_resized 180``,
``cells_moved 12``, ``cells_removed 0``, ``nets_rerouted 883`` and
``eco_cells_changed 688``. Its ``frozen`` check passed on ports, logic, clock
tree and outline, with no exception needed.

5. Equivalence
==============

The equivalence check proved the ECO's netlist (``final.v``) equal to the
frozen RTL, with ``scan_en`` held at 0, the scan outputs left out and the
eight slices compared at their pins (``make equiv-top-eco``: EQUIVALENT, exit
0). Sign-off's ``equiv`` and ``rtl`` checks passed as well, 6 of 6 items each.

6. Constraints
==============

Revision B's constraints are the base's with ``eco/hga_top.common.sdc.patch``
applied to a copy. Sign-off's ``sdc`` check passed 23 of 23 items on them. It
also passed on a copy whose budgets were set to 400 ps for false color and
440 ps for the readout stream, both short of revision B's, because the
included limits come first and their fc_* and ro_* entries bind. The
configuration's own budgets are therefore held by ``make check-eco-sdc``,
which passes on revision B's constraints (0 of 79 port budgets missed) and
fails on the copy that ``tests/cases/eco_budgets_reverted.sed`` sets back to
the base's budgets (``make check-eco-sdc-bad``: 7 of 79 missed, fc_* and ro_*
only).

7. Not checked
==============

No whole sign-off run was made on revision B. Beside the runs above, sign-off
passed ``structure``, ``placement``, ``clocks``, ``constrained``,
``exceptions``, ``sdc``, ``grid``, ``macros`` and ``routing`` on it, and found
no antenna rules in the kit. DRC, LVS, IR drop, power, crossings, clock
insertion by the project's own script, gate-level simulation and the
testbench were not run on it. The router reported no markers after each
detailed route of the stage. The base was built with the top grid of
``70efbf4``, and the stage has not yet run on a base with another grid.

8. On the reworked grid, and in release 1.0
===========================================

The stage ran unchanged on a base built with the reworked top grid
(``f361686``). The band, the channel and the pins were found by query as
before, and the readout stream routed without router markers. Sign-off then
gave revision B +7.8 ps of setup slack at SS on paths from ``ro_ready`` to the
arbiter's data registers (``--only slack,electrical,frozen``): the input still
went through the hold buffer and the port buffer that the base had put beside
the north pin, 92 ps together.

.. code-block:: text

   setup/func/SS 0.007844 ns (at least 0), ro_ready to u_readout_arbiter.ro_data[65]$_DFFE_PP_/D

The new route adds two long hops, so hold needs neither buffer. The stage now
takes the buffer chain between the ``ro_ready`` port and its logic out before
it inserts the repeaters (``ee6c39e``), and the same check gave +57.5 ps on
those paths. The worst path of revision B became the ``ro_data[17]`` output,
+27.3 ps, since the repair rounds ended on a different set of cells.

Revision B of release 1.0 is the one that ``make signoff`` built at
``b346d18`` (``release_signoff.rst``). Its whole sign-off run passed, and its
figures are given in the following table.

================================= =============================================
Figure                            Run R, revision B
================================= =============================================
verdict                           SIGNOFF PASS hga_top_eco, 30 checks passed
setup, func, SS                   +27.3 ps (``ro_data[17]`` output)
``ro_ready`` to its registers     +57.5 ps
hold, FF                          +12.3 ps
cells added / resized / moved     451 / 56 / 7, 514 of 1,500
cells removed                     6 (``ro_ready``'s hold and port buffers, and
                                  three repair buffers and one hold buffer on
                                  the stream that repair took out)
nets rerouted                     711
``frozen``                        ports, logic, clock tree, outline: 0 changes
equivalence with the frozen RTL   proved (``make equiv-top-eco``), and
                                  sign-off's ``equiv`` and ``rtl`` pass
top's IR drop, VDD / VSS          0.82% / 0.89%
SLVT share of the top's cells     20.3%
================================= =============================================

The stage's cell report, sign-off's figures and the ECO's goal in run R read
as follows.

.. code-block:: text

   cells added 451 resized 56 moved 7 removed 6
   PASS  frozen       4 of 4 items passed
   PASS  goals        5 of 5 items passed
   figures: ... eco_cells_changed=514
   cells_added 451, cells_removed 6, cells_resized 56, cells_moved 7, nets_rerouted 711

The equivalence step's verdict on revision B's routed netlist is kept in
the tool layer's log excerpts in ``tools/logs/``.

Sections 2 to 7 describe the trials on the first-pass base, and their cell
counts (496, 180, 12, 0) are those of that base, not of the release.

The routed revision B is drawn in ``doc/images/hga_top_eco_routed.png``
(``make image-top-eco`` on run R's database, scaled down), where the stream
fills the band over the central channel.
