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

3. State
========

F2's two changes are committed after R13. They move the layout of both
grades, so every configuration must be signed off again in a release run
before release 1.3 is declared; none of F2's figures is a sign-off run's
whole verdict. The margins of F2 are thin: the top's least setup slack is
+0.8 ps, on slice 7's ``ro_data[113]`` into the arbiter, the boundary paths
of the southern row stand between +0.8 and +11 ps, and the slice's hold
+4.8 ps. If a release run of F2 misses, the measures left are a register in
the south strip for the southern row's broadcast and record streams, which
their valid and ready protocols allow, and the pixel I/O registers of slices
4 and 7 placed toward them.
