==========================================
Fast grade: setup paths by unit and class
==========================================

1. Runs
=======

The fast grade runs the core clock at 841.7 ps on the layout of the standard
grade. To see which paths stand in the way, release 1.2's layout (run R12,
commit ``6394827``) was timed at 841.7 ps in three views, each in mode
``func`` at SS with 5% derates, 28 ps of setup uncertainty and propagated
clocks.

* Slice and top. Sign-off's own runs of ``hga_slice_fast`` and
  ``hga_top_fast`` on R12's databases (``signoff run`` with ``--only
  slack,clocks,electrical,sdc,constrained``) with sign-off's extraction. The
  top times each slice by its Liberty view.
* Flat. Both levels linked flat, as the project's flat timing links them,
  with the flow's SPEF of each level and the top's fast constraints
  (``make path-endpoints``), at 841.7 ps and again at 941.2 ps.

``make path-classes`` sorts every setup endpoint of the three lists by unit
and by class (``scripts/path_classes.py``) and reports the worst path of each
class in full (``scripts/flat_endpoints.tcl``). The paths of the slice and
top views are reported in OpenROAD on sign-off's own netlists and SPEF, and
every one agreed with sign-off's endpoint list within 0.05 ps. The flat paths
are reported in the flat session itself. The same target was run at the
standard grade on R12's own sign-off runs (``PATHS_GRADE=standard``), where
the worst path of every class was the same as at 841.7 ps, but for the
slice that holds one of them flat. The script was given a list cut off
in the middle of a record and a list with a path from one SRAM's read data
into another SRAM, and failed on each (``make path-classes-bad``).

The grade is chosen by ``PATHS_GRADE`` (``fast`` or ``standard``). The
sign-off folders are named by ``PATHS_SLICE_RUN`` and ``PATHS_TOP_RUN``, the
flat inputs by ``PATHS_SLICE_NETLIST``, ``PATHS_TOP_NETLIST``,
``PATHS_SLICE_SPEF``, ``PATHS_TOP_SPEF`` and ``PATHS_SLICE_VIEWS``, and an
endpoint list of the other grade by ``PATHS_SLICE_COMPARE``,
``PATHS_TOP_COMPARE`` and ``PATHS_FLAT_COMPARE``. The reports are written
to ``PATHS_DIR`` as ``slice.classes.rpt``, ``top.classes.rpt`` and
``flat.classes.rpt``.

The classes are listed in the following table. Each path takes one class.
The scan, crossing, boundary and port classes are tried first, so none of
their paths is counted as register to register.

============================================== ===========================================================
Class                                          Paths
============================================== ===========================================================
register to register inside a unit             both registers in one unit
register to register between units             registers in two units of the same level
SRAM read data to register                     from a macro's ``rdata_out``
register to SRAM write port                    into ``wen_in``, ``waddr_in``, ``wdata_in``, ``wmask_in``
register to SRAM read address                  into ``ren_in``, ``raddr_in``
read-modify-write loop and forwarding compare  into ``newest_word``, ``write_data`` and the ``r2_take_*``
                                               selects of an update engine
clock-gate enable                              into the ``ENA`` pin of a clock gate
ro_ready into the readout's enables            from the slice's ``ro_ready``, or flat from the arbiter into
                                               a slice
configuration broadcast into the slices        from the slice's ``cfg_*`` inputs, or from
                                               ``u_cfg_broadcast`` into a slice
slice boundary in                              every other path into a slice
slice boundary out                             every path out of a slice
port registers of the top                      from or to a port of the top
clock crossing and reset bounds                between ``reg_clk`` and ``core_clk``, or from ``rst_n`` and
                                               ``reg_rst_n``
scan ports in func mode                        from ``scan_in`` or to ``scan_out``
scan chain (SI) in func mode                   into the ``SI`` pin of a scan flop
============================================== ===========================================================

A unit is the instance two levels down in the slice (``u_pixel_path.u_matrix``)
and one level down in the top (``u_cfg_broadcast``). An endpoint counts to the
unit of its register, and an output port or a slice pin to the unit that
drives it. Synthesis names its inferred clock gates ``clockgate$_N``, so each
of them counts to the unit of the registers that it clocks. One of them
clocks 25 registers of ``u_stats.u_prep`` and 4 of
``u_pixel_path.u_false_color`` and counts to the first.

2. Release 1.2's layout at 841.7 ps
===================================

2.1 Summary
-----------

The three views are summed up in the following table. Every setup record of
sign-off's lists counts, output checks included. The figures at 941.2 ps
come from R12's own sign-off runs of the slice and top and from the flat
session at the standard grade.

================================ ========= ======= ======== ============ ============
View                             Endpoints Failing TNS (ns) Worst, 841.7 Worst, 941.2
================================ ========= ======= ======== ============ ============
slice (sign-off)                 20,147    505     -13.454  -59.0 ps     +40.5 ps
top, slices by their view        4,393     18      -0.279   -43.4 ps     +56.1 ps
flat, both levels                163,057   4,580   -146.814 -76.2 ps     +23.3 ps
================================ ========= ======= ======== ============ ============

The top's sign-off run also failed the minimum period of each slice's view
by 76.2 ps. That is no path and is not classified here. The view's minimum
period is 917.9 ps, equal to the standard period less the +23.3 ps of the
flow's own SS report of R12's slice.

2.2 By class
------------

The classes in each view are given in the following table as the worst slack
in ps, with the failing endpoints and their TNS in ns where any fail. A dash
marks a class that the view does not have.

============================================= ===================== ==================== ======================== ============
Class                                         Slice                 Top                  Flat                     Flat, 941.2
============================================= ===================== ==================== ======================== ============
register to register inside a unit            -57.0 (333, -8.257)   -11.1 (1, -0.011)    -76.2 (3,122, -94.101)   +23.3
register to register between units            -59.0 (172, -5.197)   +58.5                -68.6 (1,456, -52.706)   +30.9
SRAM read data to register                    +485.4                \-                   +487.2                   +586.7
register to SRAM write port                   +206.0                \-                   +206.4                   +305.9
register to SRAM read address                 +368.3                \-                   +359.0                   +458.5
read-modify-write loop and forwarding compare +37.6                 \-                   +19.0                    +118.5
clock-gate enable                             +63.9                 \-                   +52.6                    +152.1
ro_ready into the readout's enables           +48.9                 +7.4                 +8.7                     +108.2
configuration broadcast into the slices       +101.9                -43.4 (4, -0.094)    -6.2 (1, -0.006)         +93.3
slice boundary in                             +46.8                 -42.3 (5, -0.082)    -1.2 (1, -0.001)         +98.3
slice boundary out                            +98.7                 -20.3 (8, -0.091)    +8.4                     +107.9
port registers of the top                     \-                    +40.8                +29.1                    +128.6
clock crossing and reset bounds               \-                    +485.2               +478.6                   +578.6
scan ports in func mode                       +139.6                +38.6                +50.9                    +150.4
scan chain (SI) in func mode                  +121.5                +201.9               +31.2                    +130.7
============================================= ===================== ==================== ======================== ============

In the slice every failing endpoint is register to register. At the standard
grade the same classes had +42.5 and +40.5 ps in the slice, and the slice's
boundary classes move by less than 1 ps between the grades, because the
boundary budget falls from 600 to 500 ps with the period.

2.3 By unit
-----------

The units with failing endpoints are given in the following table, as the
number failing, their TNS in ns and the worst slack in ps. The flat view
holds eight slices.

========================== ========================= ===========================
Unit                       Slice                     Flat
========================== ========================= ===========================
u_pixel_path.u_containment 154, -4.707, -59.0        1,288, -47.667, -68.6
u_pixel_path.u_linearizer  142, -3.352, -57.0        1,368, -42.177, -76.2
u_pixel_path.u_matrix      110, -2.759, -54.3        1,000, -29.777, -61.3
u_stats.u_prep             73, -2.060, -51.4         616, -20.533, -58.3
u_pixel_path.u_luminance   23, -0.569, -40.6         200, -6.090, -49.9
u_config                   1, -0.004, -4.5           49, -0.281, -13.8
u_stats.u_frame_stats      2, -0.003, -2.0           56, -0.249, -8.8
u_pixel_path.u_input       0, 0, +77.3               1, -0.001, -1.2
u_readout_arbiter          \-                        2, -0.038, -32.4
========================== ========================= ===========================

In the top view ``u_cfg_broadcast`` has 5 failing endpoints (-0.099 ns,
-43.4 ps), ``u_pixel_io`` 6 (-0.103 ns, -42.3 ps) and ``u_readout_arbiter``
7 (-0.077 ns, -19.8 ps). The slice's other units pass. The least margin
among them is in the update engines (waveform +37.6 ps, error map +41.7 ps,
histogram +72.3 ps), the readout (+48.9 ps) and the false-color map
(+61.1 ps). The upsampler has +288.4 ps.

2.4 Worst path of each class
----------------------------

The worst paths of the failing classes are named in the following table,
by their registers or the slice pin that a view ends them on.

==================== ========================================================== =============================================================
Class, view          Start point                                                Endpoint
==================== ========================================================== =============================================================
inside a unit, slice ``u_pixel_path.u_linearizer.s13_u[1][0]``                  ``u_pixel_path.u_linearizer.s14_curve[1][11]``
between units, slice ``u_pixel_path.u_linearizer.out_red[0]``                   ``u_pixel_path.u_containment.s16_red_green[3][21]``
inside a unit, flat  ``u_slice_5/u_pixel_path.u_linearizer.s11_fraction[1][1]`` ``u_slice_5/u_pixel_path.u_linearizer.s12_slope[1][14]``
between units, flat  ``u_slice_3/u_pixel_path.u_linearizer.out_green[16]``      ``u_slice_3/u_pixel_path.u_containment.s16_red_green[2][36]``
inside a unit, top   ``u_readout_arbiter.request[2]``                           ``u_readout_arbiter.grant[1]``
broadcast, top       ``u_cfg_broadcast.bus_addr[5]``                            ``u_slice_7/cfg_addr[5]`` pin
broadcast, flat      ``u_cfg_broadcast.bus_addr[5]``                            ``u_slice_7/u_config.req_addr[5]``
boundary in, top     ``u_pixel_io.slice_pix_data[200]``                         ``u_slice_7/pix_data[4]`` pin
boundary in, flat    ``u_pixel_io.slice_pix_data[200]``                         ``u_slice_7/u_pixel_path.u_input.out_luma[4]``
boundary out, top    ``u_slice_4/fc_data[20]`` pin                              ``u_pixel_io.fc_data[148]``
==================== ========================================================== =============================================================

Where each worst path spends the cycle is given in the following tables in
ps. Cell is the delay of the cells from the launching clock pin, wire the
delay of the nets between them, and stages the number of cells. Launch and
capture are the clock arrivals at the two registers, skew is capture less
launch, and credit is the clock reconvergence pessimism given back. For a
path from a port, launch is the reference pin of the input delay, and for a
path to a port, capture is that of the output delay, which then stands in
the setup column. The slack is the period less 28 ps, setup, input delay,
cell and wire, plus skew and credit. The crossing bound is 840 ps with clock
latency ignored.

The slice view is given first.

============================================= ====== ====== ===== ==== =========== ====== ======= ===== ====== =====
Class                                         Slack  Stages Cell  Wire Input delay Launch Capture Skew  Credit Setup
============================================= ====== ====== ===== ==== =========== ====== ======= ===== ====== =====
register to register inside a unit            -57.0  24     830.9 2.7  0           208.7  176.5   -32.1 +27.3  32.4
register to register between units            -59.0  23     825.9 4.9  0           210.7  176.8   -34.0 +20.5  28.4
SRAM read data to register                    +485.4 1      239.8 33.1 0           216.8  175.2   -41.6 +20.2  34.0
register to SRAM write port                   +206.0 8      462.4 77.5 0           208.2  179.8   -28.4 +10.5  50.0
register to SRAM read address                 +368.3 3      291.2 84.9 0           214.2  184.3   -29.9 +10.5  50.0
read-modify-write loop and forwarding compare +37.6  12     719.0 3.0  0           207.5  177.9   -29.6 +10.5  35.0
clock-gate enable                             +63.9  8      593.5 4.6  0           212.3  151.2   -61.1 +20.6  111.3
ro_ready into the readout's enables           +48.9  8      175.8 14.8 500         211.8  175.3   -36.5 +0.0   37.8
configuration broadcast into the slices       +101.9 2      61.1  1.3  500         211.8  148.1   -63.7 +0.0   85.7
slice boundary in                             +46.8  6      196.5 0.4  500         211.8  174.8   -37.0 +0.0   33.0
slice boundary out                            +98.7  4      209.6 7.9  0           209.2  211.8   +2.5  +0.0   500.0
scan ports in func mode                       +139.6 3      172.6 1.2  0           212.0  211.8   -0.3  +0.0   500.0
scan chain (SI) in func mode                  +121.5 3      133.0 2.7  500         211.8  171.7   -40.0 +0.0   16.4
============================================= ====== ====== ===== ==== =========== ====== ======= ===== ====== =====

The flat view is given next.

============================================= ====== ====== ===== ===== =========== ====== ======= ===== ====== =====
Class                                         Slack  Stages Cell  Wire  Input delay Launch Capture Skew  Credit Setup
============================================= ====== ====== ===== ===== =========== ====== ======= ===== ====== =====
register to register inside a unit            -76.2  21     832.0 3.9   0           422.8  358.6   -64.1 +42.6  32.5
register to register between units            -68.6  20     826.2 13.2  0           419.0  359.7   -59.3 +37.0  20.6
SRAM read data to register                    +487.2 1      239.8 33.3  0           423.9  357.4   -66.5 +46.6  33.5
register to SRAM write port                   +206.4 8      465.9 73.7  0           416.5  361.8   -54.7 +37.0  50.0
register to SRAM read address                 +359.0 3      299.6 83.3  0           423.9  365.1   -58.7 +37.0  50.0
read-modify-write loop and forwarding compare +19.0  12     737.3 2.9   0           418.0  361.5   -56.5 +36.8  34.8
clock-gate enable                             +52.6  8      604.5 4.2   0           422.6  334.5   -88.0 +47.1  111.5
ro_ready into the readout's enables           +8.7   22     679.5 75.6  0           407.0  363.8   -43.1 +10.7  17.4
configuration broadcast into the slices       -6.2   13     644.4 112.4 0           416.5  360.2   -56.4 +10.7  17.4
slice boundary in                             -1.2   12     639.5 84.2  0           428.0  358.1   -70.0 +10.7  32.0
slice boundary out                            +8.4   13     624.8 116.7 0           417.7  355.2   -62.5 +17.3  18.6
port registers of the top                     +29.1  8      240.1 15.0  425         424.7  352.5   -72.2 +0.0   32.3
clock crossing and reset bounds               +478.6 4      326.3 2.5   0           0.0    0.0     +0.0  +0.0   32.6
scan ports in func mode                       +50.9  10     442.8 68.7  0           421.2  359.3   -62.0 +10.7  200.0
scan chain (SI) in func mode                  +31.2  9      425.0 61.8  200         424.7  354.6   -70.1 +0.0   25.7
============================================= ====== ====== ===== ===== =========== ====== ======= ===== ====== =====

The top view's failing classes are given last. A slice pin is timed by the
slice's view there, so the slice's own insertion delay and its input path
sit in the view's arcs: in the setup time of an input (-35.3 ps on
``cfg_addr[5]``) and in the cell delay of an output (354.0 ps from the
slice's ``clk`` to ``fc_data[20]``). The clock columns of those rows are
those of the slice's ``clk`` pin.

======================================= ===== ====== ===== ===== =========== ====== ======= ====== ====== =====
Class                                   Slack Stages Cell  Wire  Input delay Launch Capture Skew   Credit Setup
======================================= ===== ====== ===== ===== =========== ====== ======= ====== ====== =====
register to register inside a unit      -11.1 20     785.7 4.2   0           438.2  381.2   -57.1  +42.0  19.8
configuration broadcast into the slices -43.4 10     529.3 142.1 0           445.6  212.4   -233.2 +12.2  -35.3
slice boundary in                       -42.3 8      497.0 114.9 0           453.4  212.4   -241.0 +12.2  15.2
slice boundary out                      -20.3 9      847.7 102.3 0           240.4  391.0   +150.6 +12.2  46.8
======================================= ===== ====== ===== ===== =========== ====== ======= ====== ====== =====

2.5 Causes
----------

**Arithmetic stages in the slice.** Every failing endpoint of the slice is a
multiplier with its sum in one stage: the linearizer's slope product
(``s11`` to ``s12``) and curve (``s13`` to ``s14``), the containment's
BT.2020 to P3 and 709 rows taken straight from the linearizer's output
register (``out_*`` to ``s16_red_green`` and ``s16_blue``), the matrix's
partial products (``s6_diff`` to ``s7_product_*``), the HLG gain of the
statistics preparation (``s4_gain`` to ``s5_*``) and the luminance sum
(``out_blue`` to ``s16_y``). The worst two take 20 to 24 cells and 826 to
832 ps of cell delay against 2.7 to 13.2 ps of wire, while the cycle leaves
813.7 ps less the setup time. They are short by logic depth, not by wire or
skew: the slice's clock costs them 4.8 and 13.5 ps after the credit in the
slice view.

**Top to slice.** The broadcast into slice 7 and the pixel input of slice 7
fail in both top-level views. Flat, the broadcast reaches the pin of slice 7
644.6 ps after the mean register arrival of sign-off's top run (412.2 ps),
against the 500 ps that the slice's constraints leave the top. Its top side
is 10 cells (532.7 ps) and 93.1 ps of wire across the die. The pixel path
reaches the pin 592.2 ps after the mean. The top's registers on both paths
are clocked 56.3 and 69.9 ps after the slice registers that they feed
(416.5 and 428.0 against 360.2 and 358.1 ps), which is inside the skew
target but costs 45.7 and 59.3 ps after the credit. Inside the slice, two
hold buffers behind the input buffer take 76.6 ps of the broadcast path and
three take 93.6 ps of the pixel path. In the top view the same paths read
37.2 and 41.1 ps worse than flat, since they end on the view's arcs instead
of the slice's registers.

**Slice to top.** The false-color, record and read-return outputs of slices
4, 6 and 7 fail only in the top view (-20.3 ps), where the view's output arc
carries the slice's insertion delay from its ``clk`` pin. Flat, the worst
output path (the record stream of slice 7 into ``u_readout_arbiter``) passes
with +8.4 ps. It leaves the slice 195.1 ps after the mean and spends 97.2 ps
on the top's wires.

**The arbiter.** ``u_readout_arbiter.request`` to ``grant`` takes 20 cells
of round-robin logic and fails by 11.1 ps in the top view and 32.4 ps flat.
It is logic depth, as in the slice.

**Classes with margin.** The SRAM classes are far from the limit. The read
data path is the macro's 239.8 ps access with its 10% derate and 33 ps of
wire to the register beside it (+485.4 ps), and the write and address pins
have at least 206 and 359 ps in hand, although their wires are the longest of
these paths (74 to 85 ps). The read-modify-write loop has +37.6 ps in the
slice and +19.0 ps flat, 12 cells through the forward select and the
saturating increment. The clock-gate enables have +52.6 ps flat. Their gate's
clock pin stands early in the tree, which costs 40.9 ps after the credit, and
the gate's setup time is 111.5 ps. ``ro_ready`` into the readout's enables
has +8.7 ps flat, with 22 cells and 75.6 ps of wire from the arbiter's grant
to the readout's output register in slice 4.

2.6 Timers and parasitics
-------------------------

The flat view reads the slice's paths lower than sign-off. The worst setup
slack of the slice is compared in the following table. The flat sessions
count eight slices and the top.

========================= ================ ========== ======= ========
Session, timer            Netlist and SPEF Worst (ps) Failing TNS (ns)
========================= ================ ========== ======= ========
sign-off, OpenROAD        sign-off's       -59.0      505     -13.454
own session, OpenROAD     sign-off's       -59.0      505     -13.454
own session, layout tool  sign-off's       -70.0      519     -14.913
flat session, layout tool the flow's       -76.2      4,580   -146.814
flat session, OpenROAD    the flow's       -64.9      4,433   -134.512
========================= ================ ========== ======= ========

With the parasitics read before the constraints as well as after them, as
sign-off reads them, the project's own OpenROAD session gave every one of the
20,147 endpoints sign-off's slack within 0.001 ps. On the same inputs the
layout tool's timer read 7.3% of the register endpoints more than 1 ps lower
and one 20.6 ps lower (``u_pixel_path.u_linearizer.s12_slope[1][6]``), and
every output port 21.0 to 26.4 ps lower. On the loop path it gave one OA332x1
arc 94.4 ps where OpenROAD gave 84.2 ps at the same input slew and load. The
flat view is therefore about 11 ps stricter than sign-off from the timer and
about 6 ps from the flow's extraction and the flat link together. The
OpenROAD session of the flat design annotated the top's nets into the slice
pins with their pin loads alone (3.0 against 21.4 fF on the broadcast's
``load_slew7816``), so its boundary classes were optimistic and it is not
used.

2.7 A slice laid out at the fast grade
--------------------------------------

A first slice was laid out with synthesis and every repair at the fast
grade's constraints and everything else as in release 1.2 (run S0 of
*Release 1.3: static IR drop of the slice*). The flow's own SS report of that layout
read +24.2 ps worst setup at 841.7 ps. Sign-off's slack check of the same
layout read +37.1 ps at 841.7 ps and +36.6 ps at 941.2 ps, with hold at
+8.5 ps, so every failing class of the slice closed without a change of the
RTL. In R12 the flow's own report read the slice 17.2 ps below sign-off
(+23.3 against +40.5 ps).

3. Release 1.3's layout at 841.7 ps
===================================

The release run R13 (commit ``399c02f``) laid the design out with synthesis
and every repair at the fast grade, the slice's added strap pairs and the
top's register tree built to a planned arrival. ``make path-classes`` was run
on its sign-off runs of ``hga_slice_fast`` and ``hga_top_fast`` and on its
routed netlists and SPEF, with R12's lists at 841.7 ps as the comparison.
The three views are summed up in the following table.

================================ ========= ======= ======== ============ ============
View                             Endpoints Failing TNS (ns) Worst, R13   Worst, R12
================================ ========= ======= ======== ============ ============
slice (sign-off)                 20,157    0       0        +40.2 ps     -59.0 ps
top, slices by their view        4,393     6       -0.024   -7.7 ps      -43.4 ps
flat, both levels                163,137   0       0        +20.0 ps     -76.2 ps
================================ ========= ======= ======== ============ ============

The classes of the slice and of the flat netlist are given in the following
table as their worst slack in ps.

============================================= ========== ========== ==========
Class                                         Slice, R13 Slice, R12 Flat, R13
============================================= ========== ========== ==========
register to register inside a unit            +49.5      -57.0      +39.9
register to register between units            +54.0      -59.0      +46.6
SRAM read data to register                    +492.9     +485.4     +491.9
register to SRAM write port                   +183.5     +206.0     +180.8
register to SRAM read address                 +343.5     +368.3     +345.1
read-modify-write loop and forwarding compare +127.5     +37.6      +119.0
clock-gate enable                             +122.1     +63.9      +111.5
ro_ready into the readout's enables           +40.2      +48.9      \-
configuration broadcast into the slices       +105.5     +101.9     +27.1
slice boundary in                             +89.2      +46.8      +31.8
slice boundary out                            +102.3     +98.7      +20.0
port registers of the top                     \-         \-         +36.4
clock crossing and reset bounds               \-         \-         +555.7
scan ports in func mode                       +131.4     +139.6     +90.2
scan chain (SI) in func mode                  +122.3     +121.5     +106.4
============================================= ========== ========== ==========

Every class of the slice closed by synthesis and repair at 841.7 ps, with the
RTL of release 1.2: the arithmetic stages went from -59.0 to +49.5 ps, and
the read-modify-write loop gained 90 ps from the same repair. The slice's
SLVT share rose from 11.3% to 13.8% of its routed cells. Flat timing of both
levels passes every class, the least margin on a path out of a slice
(+20.0 ps).

The top's view still misses on six paths across the pins of slices 4 and 7,
as the following table gives them.

======================================= ====== ====== ===== ===== ====== ======= ====== ======
Class                                   Slack  Stages Cell  Wire  Launch Capture Credit Setup
======================================= ====== ====== ===== ===== ====== ======= ====== ======
configuration broadcast into the slices -7.7   11     501.8 122.1 398.8  170.6   +10.9  -19.8
slice boundary in                       -2.3   9      486.2 110.5 390.7  170.6   +10.9  10.0
slice boundary out                      -2.5   9      813.4 104.3 191.7  331.5   +10.9  49.2
======================================= ====== ====== ===== ===== ====== ======= ====== ======

The broadcast's ``bus_wdata[16]`` leaves the north strip 398.8 ps into the
cycle and takes 624 ps through eleven repeaters to the north edge of slice 7
in the southern row, against the 500 ps that the slice's constraints leave
the top, and the slice's view adds 19.8 ps of setup at the pin, in which
its own input path and hold buffers sit. The pixel input into slice 7 from
the west strip and slice 4's false color into the east strip are the same
case in the other two directions. The flow's own extraction, on which its
repair works, read no path of the top below +16.2 ps at SS, so the repair
left these paths alone, and flat timing of both levels, which follows each path into the
slice's registers, passes them (+27.1, +31.8 and +20.0 ps). The top view
is what sign-off judges, so ``hga_top_fast`` and ``hga_top_a1_fast`` stay
open on these paths in R13. The measures left for them are, in order: the
slice's boundary hold budget derived from the top's least launch delay
instead of 0 ps, which would take the hold buffers out of the slice's input
paths and their delay out of its view; a register for the southern row's
broadcast in the south strip, which the broadcast's protocol allows; and the
I/O registers of the slices farthest from their edge placed toward them.

4. Not checked
==============

Setup at SS in mode ``func`` was classified alone. Hold, mode ``shift``, the
TT and FF corners and revisions A1 and B were not broken down, and the
slices' minimum period in the top view is not a path. The wire column holds
the nets' own delay, and the load of each net is counted in the delay of the
cell that drives it. The flat view carries the layout tool's timer and the
flow's SPEF, which section 2.6 compares with sign-off's. The flat session of
these runs read its constraints before its parasitics, so the reference pins
of its port budgets were chosen without wires. In a top-alone session read
that way the reference became ``u_reset_sync.slice_rst_n[6]``, at 454.6 ps, against
sign-off's ``u_metadata.meta_maxfall[45]`` at 412.2 ps, so the flat port
classes (port registers, scan ports) are measured from a reference that
differs from sign-off's. The project's flat timing now reads the parasitics
on both sides of its constraints, as sign-off does.
