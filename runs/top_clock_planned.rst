=======================================================
Release 1.3: planned arrival of the top's register tree
=======================================================

1. Runs
=======

The three tops below were built on the working tree after commit
``cfa6b1e``, in a build folder of their own. They share one netlist of the
fast grade and one routed slice, built once in the same folder, as the
following table lists.

=========== ================================================= =============================
Run         Command                                           Differs by
=========== ================================================= =============================
T13-base    ``make final-top``                                the place and clock stages of
                                                              commit ``cfa6b1e``
T13-a       ``make final-top handoff-top``                    the place and clock stages of
                                                              release 1.3
T13-b       ``make final-top``                                T13-a with a placement
                                                              density of 0.50
=========== ================================================= =============================

Sign-off ran ``signoff run signoff/hga_top_fast.toml --only slack,clocks`` on
all three and ``signoff run signoff/hga_top.toml --only slack,clocks`` on
T13-base and T13-a. ``make arrival-top`` and ``make clock-insertion`` ran on
the routed netlists and parasitics of all three, and ``make flat-timing`` on
those of T13-base and T13-a.

2. Cause
========

The tree builder built the top's register tree from the center buffer and
balanced it against the two branches, which it took as sinks with the leaves'
and the slices' insertion behind them. Its balance was loose, and it changed
with each placement. In T13-base it left the top's registers 19.3 ps before
the slices' registers at SS on the flow's extraction, and 14.7 ps before on
sign-off's.

3. Fix
======

Each strip of the top has its own tap at a point of the floorplan, fed from
the center buffer, and the tree builder builds the strip's tree below it.
Delay buffers before each head then bring the strip to the slices' registers'
mean at SS, with the planned arrival taken again after every buffer. The
clock stage reports the residual of each strip:

.. code-block:: text

   corner strip      pins  delays   planned      mean  residual
   ss     north       670       4     365.5     365.0      -0.5
   ss     channel     146       7     365.5     365.0      -0.5
   ss     east        264       1     365.5     364.2      -1.3
   ss     west        232       2     365.5     364.6      -0.9
   ss     south         4       9     365.5     368.5       3.0

``make arrival-top`` measures the mean on the routed netlist and parasitics
at SS, TT and FF and fails beyond 15 ps. On T13-base it fails:

.. code-block:: text

   arrival core_clk ss slices       8 pins   201.1  registers   383.5  top's registers  -19.3 ps from them
   FAIL the top's registers are -19.3 ps from the slices' registers at ss, over 15 ps

4. Before and after
===================

The figures of the three runs are given in the following table. Slack is
sign-off's, setup at SS and hold at FF. The means and their offsets are on
sign-off's extraction, and the insertion on the flow's.

=========================================== =============== =============== ===============
Figure                                      T13-base        T13-a           T13-b
=========================================== =============== =============== ===============
top's registers against the slices', SS     -14.7 ps        -8.5 ps         +1.8 ps
top's registers against the slices', FF     -8.2 ps         -11.9 ps        -4.2 ps
top's mean arrival, SS / TT / FF            383.6 / 298.2 / 373.4 / 287.1 / 360.8 / 275.5 /
                                            248.5 ps        238.0 ps        226.6 ps
port registers' skew, SS                    27.2 ps         13.5 ps         13.2 ps
insertion, every clock pin, SS              422.6 ps        401.8 ps        387.2 ps
skew, every clock pin, SS                   45.4 ps         41.4 ps         27.2 ps
clock pin slew at TT                        32.8 ps         42.3 ps         31.6 ps
setup, fast grade (841.7 ps)                -23.2 ps        +22.4 ps        +17.8 ps
setup, standard grade (941.2 ps)            +76.3 ps        +121.9 ps       not run
hold at FF, top                             +11.8 ps        +13.5 ps        +12.6 ps
flat setup, fast / standard                 +14.3 / +113.8  +19.4 / +118.9  not run
flat hold at FF                             +10.0 ps        +10.0 ps        not run
clock tree buffers                          165             169             159
hold buffers                                818             1,119           1,178
placed cells, spares aside                  13,270          13,605          13,472
spare cells (clusters)                      145 (29)        155 (31)        165 (33)
=========================================== =============== =============== ===============

The worst setup path of T13-base, from ``u_cfg_broadcast.bus_wdata[20]``
into slice 7, closes in T13-a, whose worst path runs from slice 7 into
``u_readout_arbiter.ro_data[12]``. The worst hold of T13-base was from
``pix_data[88]`` into its input register, and that of T13-a is from
``scan_in[26]`` into slice 6.

The cost is 301 hold buffers, 294 of them on the pixel input registers of the
west strip. Their input budgets count from the mean of all the top's
registers. At FF the strips with many delay buffers come early and pull that
mean, so the west strip stands 6.3 ps after it in T13-a against 2.9 ps before
it in T13-base. With the timer's default activity at TT, the top's own power
rose from 14.2 to 15.5 mW and its clock network from 1.48 to 1.56 mW. No
workload run measured it.

5. Not run or open
==================

Sign-off's other checks, the power on the workload and the whole release run
were not run on these layouts. The slice pins still move with the trunk's
routing: sign-off read them 22.8 ps apart on T13-a and T13-b at SS, 12 ps of
it on the wire from the root to the center buffer. A non-default rule on the
trunk's nets changed nothing, because the router drew them at the default
width, and was taken out. Sign-off's ``slack`` check on the fast top now fails
only on the pending row ``hga_top_fast:slack``, under which nothing fails.
