=====================================================================
Release 1.3: revision B's wires beside the frozen clock tree
=====================================================================

1. Miss
=======

In release run R14 (commit ``6cef2bd``) revision B was the one configuration
that failed sign-off, on its port-register skew at SS, where the base top
on the same frozen tree passed (34.9 ps):

.. code-block:: text

   port_skew/func/SS/core_clk: 0.054476 ns (at most 0.04706),
        u_pixel_io.fc_valid[6]$_SDFF_PP0_/CLK at 0.3446, mean 0.399; 3 of 898 port registers over

2. Cause
========

Sign-off's timing facts of the two runs (``timing/func/SS``, one clock
arrival per register clock pin) were joined by pin. Every one of the top's
1,316 register clock pins arrives later in revision B than in the base,
mostly in two groups:

================= ======== ====================================================
Later in B, ps    Pins     Among them
================= ======== ====================================================
+10 to +20        642      the pixel I/O registers, ``slice_rst_n[4..7]``
+25               4
+50 to +55        670      the readout arbiter's and register responder's
                           registers, ``slice_rst_n[0..3]``
================= ======== ====================================================

Every register shares the trunk from the root buffer to the centre buffer;
the readout arbiter's registers then go through the north head's long M7
run to the north tap. The clock paths of
``u_readout_arbiter.ro_data[104]`` at SS, read by OpenSTA from each run's
database and SPEF (a diagnosis outside the flow), differ on those two nets
alone:

================================== ============ ==============
Net (driver to load)               Base         Revision B
================================== ============ ==============
trunk, root to centre buffer       16.3 fF,     20.9 fF,
                                   17.2 ps      27.6 ps
north head to north tap            16.1 fF,     32.4 fF,
                                   14.8 ps,     44.7 ps,
                                   slew 53.5 ps slew 151.7 ps
================================== ============ ==============

The north head's wires are the same in both DEFs, segment for segment. What
changed is their neighbours: the readout stream runs down the strap-free M7
band in the middle of the die, where the trunk and the two heads run too,
and revision B's repeater nets were routed on the M7 track next to the north
head for 144.6 µm, two tracks from it for 146.1 µm and three for 145.9 µm.
On the base no M7 wire runs within two tracks of a clock wire for more than
0.5 µm. The added coupling capacitance slows the trunk for every register
and the north head for the registers behind it, which spread the port
registers. Which tap feeds each of the 670 later pins was not traced; the
readout arbiter's path above is the one read in full. The trunk
and heads carry no non-default rule (the clock tree's own nets below the
taps do), so the router was free to use those tracks.

3. Measure
==========

While revision B's ECO routes, temporary M7 obstructions hold the tracks on
either side of every clock wire without a non-default rule, wherever the
base leaves them free, and come out before the database is written
(specification section 13). The development runs below are on the base top
of layout F9 (the committed scripts after R14, ``LAYOUT_THREADS=4``); each
lays out revision B again from it. Capacitances are the flow's extraction
(``final.spef``), the mean is the flow's own insertion report of the top's
registers at SS, and the port-register skew is sign-off's ``clocks`` check
(``signoff run signoff/hga_top_eco.toml --only clocks``, with slack and
electrical where stated).

===== ======================================= ========== ========== ======== ===============================
Run   Tracks held                             Trunk, fF  North      Mean, ps Sign-off
                                                         head, fF
===== ======================================= ========== ========== ======== ===============================
F9    base top, for reference                 13.3       17.2       356.5    \-
F9-B  none (revision B as built on F9)        18.3       19.2       366.3    port skew 14.0 ps at SS; slack
                                                                             +23.3 ps, hold +13.7 ps
E1    one obstruction 0.16 µm wide over the   \-         \-         \-       not run: the router moved the
      two tracks on each side                                                trunk itself (6 pieces); a shape
                                                                             that wide takes the wide-metal
                                                                             spacing (0.072 µm)
E2    one track each side, minimum width      18.2       19.0       365.8    not run
E3    two tracks each side                    17.7       18.2       364.6    not run
E4    four tracks each side (committed)       13.4       18.1       358.3    port skew 16.6 ps at SS (TT
                                                                             16.0, FF 18.7), mean 367.6 ps;
                                                                             setup +32.1 ps, hold +13.7 ps;
                                                                             electrical passed
===== ======================================= ========== ========== ======== ===============================

With one or two tracks held, the stream's wires three to six tracks from
the trunk still added about 5 fF over its 150 µm; with four held, the trunk
reads what it reads on the base. The base's own wires two tracks beside the
heads stay where they are, since obstructions are placed only where the
base draws nothing. On F9 revision B passed its port-register skew even
without the measure (14.0 ps), because its stream ran further from the
heads than R14's did; the measure removes the mechanism rather than relying
on where the router happens to put the stream. E4's skew is 2.6 ps more
than F9-B's, within the spread between layouts; its mean is 17.1 ps nearer
the base's.

4. Not checked
==============

- Revision B on E4 was not signed off whole in development; its ``drc``,
  ``routing``, ``frozen``, ``ir`` and the rest ran in release run R15, whose
  revision B is E4's layout byte for byte and ended SIGNOFF PASS
  (port-register skew 16.6 ps at SS, *Release 1.3: make signoff, run R15*).
- The base top itself is not protected in the same way: its trunk and heads
  are routed with everything else, and on R14 and F9 the router left the
  next tracks free. Its port-register skew is judged by sign-off on every
  layout.
