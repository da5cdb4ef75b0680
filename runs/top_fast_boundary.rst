===============================================================
Release 1.3: the fast grade's top across the slice pins
===============================================================

1. Miss
=======

In release run R13 (commit ``399c02f``) every slice configuration and the
standard-grade top passed, but ``hga_top_fast`` missed setup at SS by
7.7 ps on six of its 3,580 endpoints, every one a path across the pins of
slice 4 or slice 7, the slices of the southern row farthest from the north,
west and east strips. Sign-off's report of the worst one:

.. code-block:: text

   fail setup/func/SS: -0.007682 ns (at least 0), u_cfg_broadcast.bus_wdata[16]$_DFFE_PP_/QN
        to u_slice_7/cfg_wdata[16]; 6 of 3580 endpoints miss, by 0.02358 ns in all

The top times a slice pin through the slice's Liberty view, whose setup arc
at an input holds the slice's own path from the pin to its first register.
On R13's slice that path into ``cfg_wdata[16]`` is a port buffer and three
hold buffers (20.1 ps and 82.7 ps at SS), which the slice's repair added
because its constraints let an input change 0 ps after the mean clock
arrival. An output's arc holds the port buffer that drives the top's wire,
a ``BUFx2`` (48.2 ps at SS into ``fc_data[16]``). Flat timing of both levels
passed the same paths (+20.0 ps), and the flow's own extraction read the
top no lower than +16.2 ps, so the top's repair left them alone.

2. Attempts
===========

Two measures were laid out on a development build of the committed scripts
(``LAYOUT_THREADS=4``, so its layout is not R13's) and timed by sign-off's
``--only slack`` at the fast grade, as the following table gives.

==== =============================================================== ============= ============= ============ ==============
Run  Change                                                          Top setup, ps Top hold, ps  Slice setup  Slice hold
==== =============================================================== ============= ============= ============ ==============
R13  none (release run)                                              -7.7 (6)      \-            +40.2        +8.6
F1   inputs of the slice from top registers may change 25 ps after   -12.7 (1)     \-            +38.8        +9.3
     the mean arrival at the earliest, not 0 ps
F2   F1, and ``BUFx6f`` at every output port of the slice            +0.8          +14.1         +32.2        +4.8
==== =============================================================== ============= ============= ============ ==============

The 25 ps is the least delay of a path that a top register launches into a
slice pin, taken as the clock to output of its flop at FF, since every
input of the slice but ``scan_in`` comes from a register of the top. With it
the slice's repair put 130 fewer hold buffers on its inputs (1,731 against
1,861 in R13's slice), and the broadcast and pixel inputs of the top passed.
F1's one miss was slice 7's ``ro_data[114]`` into the arbiter in the north
strip (-12.7 ps), driven by the slice's ``BUFx2``, which F2 answers. Flat
timing of F2's two levels gave +20.0 ps of setup at 841.7 ps and +4.7 ps of
hold at FF, the hold on a scan path inside the slice (``s8_scaled``), where
the slice alone read +4.8 ps.

3. Attempt 3: drive and threshold voltage at the top
====================================================

A clean build of the committed scripts after F2 (commit ``74fcbf2``, the
same slice and top scripts as F2) was made at both 4 and 8 layout threads;
the two gave the same routed DEF of slice and top, byte for byte. Its slice
timed as F2's (sign-off slack at the fast grade +32.2 ps, hold +4.75 ps),
but its top gave +14.6 ps of setup, not F2's +0.8 ps. F2's top had been
laid out stage by stage on F1's build, and the cause of the difference was
not isolated. The same build's routed top held 33.3% SLVT cells, over the
specification's 32%, where its placed top held 25.4% and the project's own
measurement read only the placed DEF; the measurement now reads the routed
DEF of each level and revision.

Sign-off's worst paths on that build were the broadcast and pixel paths of
slices 4 and 7 and slice 6's readout into the north strip. Each was a chain
of ``INVx1`` and ``INVx2`` repeaters over 45 to 92 um of M7, with one
``INVx2`` over 140 um, at 65 to 111 ps a stage and slews up to 176 ps,
which the router's extraction read some 24 ps earlier than sign-off. The
router's repair had stopped with the paths 27 ps under its 60 ps margin,
reporting that further steps cost more area than its default rate allows,
while the top's strips and channels had 32,000 um2 free.

The measures were laid out on copies of that build, the top alone, and
timed by sign-off's ``--only slack`` (``electrical`` too where given); the
table gives sign-off's setup and hold slack and the routed top's SLVT share.

==== ================================================================ ============ =========== ==========
Run  Change on the top's routing stage                                Setup, ps    Hold, ps    SLVT
==== ================================================================ ============ =========== ==========
F3   none (clean build of ``74fcbf2``)                                +14.6        +14.5       33.3%
F4   repeaters of x3 and less over 40 um on paths under the margin    +23.2        +14.6       33.2%
     take the next drive, inverters over 100 um x6
F5   F4, and the repair at the top's area rate, closing every end     +34.5        +12.6       33.3%
     within reach
F6   F5, and combinational SLVT cells with over 100 ps in hand         +20.3        +12.6       12.4%
     made LVT
F7   F5, with 140 ps in hand for the swap (committed)                 +35.0        +14.5       18.5%
F8   F5, with 210 ps in hand for the swap                             +34.1        +14.5       27.4%
==== ================================================================ ============ =========== ==========

F4 sized 611 weak repeaters beside the 1,152 long-hop buffers that the
stage already made x6; F5's repair, with those, left 649. F6 swapped 2,782
of the top's SLVT cells, and its worst path became slice 6's ``ro_data[56]``
through an LVT ``AO332x2`` of 169 ps, so F7 keeps SLVT wherever a path has
less than 140 ps in the router's reading; it swapped 1,965 cells. F6 had
given the standard top +119.8 ps and revision B +27.9 ps, both with the
electrical check passed. On F7's
layout sign-off's slack check gave, at the standard grade, the top +134.5 ps
(R13 +91.8 ps) and revision B +8.7 ps with hold +9.9 ps (R13 +3.8 ps and
+14.3 ps), and at the fast grade A1's top +35.0 ps with hold +14.5 ps. The
electrical check passed on F7's top and on revision B. Revision B's ECO
changed 402 cells on F7's top (401 added, 1 removed). None of these runs
is a whole sign-off run, and power and IR drop were not measured in them.

4. Release run R14 and the spare reach
======================================

Release run R14 laid out F7's commit again from a clean clone, with the same
routed DEF of slice and top byte for byte, and every fast configuration
passed (*Release 1.3: make signoff, run R14*). Its own spare-reach check
still read the placed DEF; read on the routed top, 53 port buffers of the
west strip, which the clock stage adds beside the pins after the clusters
are placed, lay more than 57 um and up to 60.2 um from a cluster.
The check now reads the routed DEF of each level and revision, and the
top's clusters are chosen to cover its signal pins as well as its placed
cells. Two development layouts of the top followed, on F7's build, each
timed by sign-off's ``--only slack``.

==== ================================================================ ============ =========== ==========
Run  Change                                                           Setup, ps    Hold, ps    SLVT
==== ================================================================ ============ =========== ==========
F9   spare clusters cover the signal pins too (committed)             +25.8        +13.7       30.4%
F10  F9, and further SLVT cells with 100 ps in hand made LVT until    +6.1         +13.8       25.9%
     the share is under 26% (not kept)
==== ================================================================ ============ =========== ==========

F9 placed 31 clusters, where R14 has 32, and every routed top cell, port
buffers included, lies within 51.2 um of one, in the base and in revision
B. Its placement differs from R14's, and the swap step then found 977 SLVT
cells with 140 ps in hand where R14's top had 2,514, so the routed top keeps
30.4% SLVT cells, under the specification's 32% but close to it. F10 brought
the share to 25.9% at the cost of 19.7 ps of the fast top's setup slack and
was not kept. On F9's layout sign-off's slack check gave the standard top
+125.3 ps, revision B +23.3 ps (hold +13.7 ps, electrical passed), A1's fast
top +25.8 ps, and the fast top's electrical check passed. Revision B's ECO
changed 402 cells (401 added, 1 removed). Power, IR drop and the rest of
the sign-off checks were not run on F9.

5. State
========

R14 signs off eight of the nine configurations, both fast tops among them;
revision B misses its port-register skew (54.5 ps against 47.1 ps), and the
routed top misses the spare reach, so release 1.3 is not declared on it.
F9's spare clusters are committed after R14 and change the top's layout;
the next step is a clean ``make signoff`` of that commit. The thin margins
are the slice's hold (+4.75 ps in R14) and, on F9, the top's SLVT share
(30.4%).

Release run R15 (commit ``33b86bf``) laid out F9's top byte for byte and
signed off all nine configurations: the fast top at +25.8 ps of setup slack
and +13.7 ps of hold, A1's fast top the same, the standard top at
+125.3 ps, with the top's SLVT share at 30.4% and every routed top cell
within 51.2 µm of a spare cluster (*Release 1.3: make signoff, run R15*).
