=============================
Sorocaba-HGA specification
=============================

1. Design
=========

Sorocaba-HGA is an eight-slice HDR gamut and luminance analyzer on the ASAP7
PDK. It sits beside the video input block of a live-production video processor
and feeds a reference-monitor compositor. Each slice serves one 12G-SDI input.
It takes 4:2:2 Y'CbCr at up to one pixel per cycle of the core clock and
returns a false-color pixel stream at a constant latency of
21 cycles. Behind the pixel path it accumulates a luminance histogram, an error
map of gamut violations and a waveform raster in eight SRAM macros, and it
finds the frame's MaxCLL and MaxFALL. A slice keeps the full rate of
1.06 Gpixel/s even when every pixel of a frame falls into one histogram bin.

One layout is signed off at two grades of the core clock, both at SS: the
standard grade at 1.0625 GHz (941.2 ps) and, from release 1.3, the fast grade
at 1.188 GHz (841.7 ps). Every die meets both (section 15).

The design has two levels. ``hga_slice`` is hardened once and placed eight
times. ``hga_top`` contains the eight slice instances ``u_slice_0`` to
``u_slice_7``, the register port, the configuration broadcast, the readout
arbiter that merges the statistics of all slices onto one 128-bit stream, the
metadata outputs and the I/O registers. The instance names are fixed because
the sign-off limits refer to them.

Everything seen at the ports and registers is specified in *Sorocaba-HGA
interface*. This document gives the structure, the arithmetic, the physical
plan and the budgets behind it.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has two clocks, listed in the following table.

=========== ============ ================ ===================================================
Port        SDC clock    Frequency        Logic
=========== ============ ================ ===================================================
``clk``     ``core_clk`` 1.0625 GHz       slices, broadcast, arbiter, metadata, I/O registers
``reg_clk`` ``reg_clk``  100 MHz          register port front end
=========== ============ ================ ===================================================

The two clocks are asynchronous. The only crossings are the two reset
synchronizers and the register port handshake (section 6.3). Every single-bit
crossing goes through ``hga_sync_2ff``, two plain flops without reset. Wide
values cross only while a level signal that has passed such a synchronizer
holds them stable.

2.2 Resets
----------

The block has two active-low resets, ``rst_n`` for the core domain and
``reg_rst_n`` for the register port. ASAP7 scan flops have no asynchronous
reset pin, so every reset is synchronous. Each reset pin is sampled by an
``hga_sync_2ff`` on its own clock in ``hga_reset_sync`` and then distributed as
a registered synchronous reset. The core reset has one distribution register in
the top, replicated once a slice, and each slice registers it once more
(``rst_q``) on its ungated clock. The slices contain no synchronizer. The top's
core logic therefore enters and leaves reset one cycle before the slices, and
the broadcast register in between makes sure that no access or pixel that the
top takes after reset reaches a slice that is still in reset.

A core reset alone does the following.

* The pixel valid bits, the update pipelines, the frame control, the readout
  arbiter, the metadata registers and the core side of the register port take
  their reset values. Pixels in flight are dropped, ``fc_valid``, ``ro_valid``
  and ``meta_valid`` go low, and a record being sent ends without its last
  beat.
* Every configuration register, shadow copies and working copies alike,
  returns to its reset value, and ``SLICE_ENABLE`` returns to all ones. A
  pending apply is dropped. The linearizer table, the gain table and
  the table staging register have no reset and keep their contents.
* The root clock gate of every slice opens while the slice is in reset, so a
  disabled slice is cleared too.
* When the reset ends, each slice clears all eight macros in 128 cycles and
  then waits for a start of frame (section 4.5).
* A register access that reaches the core during the reset is answered with
  ``cfg_err`` and has no effect. An access already under way when the reset
  arrives is answered with ``cfg_err`` as well. If it wrote a table entry,
  which the reset does not clear, the entry holds the old or the new value.
  The register port clock domain is not disturbed.

A register port reset alone returns the front end to idle and leaves the core
domain running. Video, statistics and readout continue. An access that the core
has already started is finished there once, and its answer is dropped. A request
that was accepted before the reset and is still high when the front end leaves
reset is answered with ``cfg_err`` and is never forwarded, because it may
already have been applied. A request raised after ``cfg_req`` had been low is
served normally, even in the first cycle after the reset, except that a
request raised in the first three ``reg_clk`` cycles after ``reg_rst_n`` falls
can be accepted before the front end takes the reset, and is then answered as
*Sorocaba-HGA interface*, section 7.3, gives for an accepted request.

The two resets may be asserted together, in any order and with any overlap.
Each then acts as described above, and no access is applied twice. The outcome
of an access caught by a reset in each phase of its transfer is tabulated in
*Sorocaba-HGA interface*, section 7.

A reset pin must stay low until every flop with a reset behind it holds its
reset value and the handshake behind the port is at rest. The core reset's length is derived
in the following table, in ``clk`` cycles.

=================================================================================== ======
Step                                                                                Cycles
=================================================================================== ======
Reset synchronizer, the first flop of which may resolve late                        2
Distribution register in the top                                                    1
Top flops take the reset, and the slice reset register ``rst_q`` loads it           1
Slice flops take the reset through the root clock gate, which ``rst_q`` opens       1
Responder's request synchronizer (2) and acknowledge register (1)                   3
**Minimum length of** ``rst_n`` **low**                                             **8**
=================================================================================== ======

The last step makes sure that a request which had reached the core by the time
every slice flop is in reset is answered with ``cfg_err`` before the reset
ends.

The register port reset's length is derived in the next table, in ``reg_clk``
cycles.

=================================================================================== ======
Step                                                                                Cycles
=================================================================================== ======
Reset synchronizer, the first flop of which may resolve late                        2
Distribution register                                                               1
Front end flops take the reset, ``req_level`` and ``cfg_ack`` fall                  1
**Minimum length of** ``reg_rst_n`` **low**                                         **4**
=================================================================================== ======

At power-up the register port's request level is unknown until the front end
has taken its reset, and the core's responder samples it while the core is in
reset. The first core reset after power-up must therefore end no earlier than
8 ``clk`` cycles after ``reg_rst_n`` has been low for 4 ``reg_clk`` cycles.
Later resets, alone or together, need only the lengths above.

The core's side of the handshake needs no share of the register port reset,
because the front end accepts no new request until the synchronized acknowledge
from the core is low. The distribution delays the start and the end of each
reset alike. The top's core logic leaves reset three ``clk`` edges after the
first edge that samples ``rst_n`` high, and the slices one edge later. The
front end leaves reset three ``reg_clk`` edges after the first edge that samples
``reg_rst_n`` high.

2.3 Modes
---------

The block has two modes, shown in the following table. Capture at speed is not
a target.

========= =========== ============================ ==========================
Mode      ``scan_en`` Clocks                       Use
========= =========== ============================ ==========================
``func``  0           ``clk`` 1.0625 GHz,
                      ``reg_clk`` 100 MHz          operation
``shift`` 1           both 100 MHz                 scan shift
========= =========== ============================ ==========================

Scan shift writes the SRAMs at random, so every scan test is followed by a core
reset, which clears them (section 4.5).

3. Pixel path
=============

3.1 Pipeline and latency
------------------------

The pixel path advances every cycle whether a pixel is valid or not, so its
latency is constant. Every stage carries the pixel's valid bit, its four framing
bits (``sof``, ``sol``, ``eol``, ``eof``) and the apply token (section 5) with
the unit's data. The input luma code Y' travels with the pixel as far as the
statistics tap. Valid bits are reset and data registers are not. The stages are
listed in the following table.

=========== ====== ============================ ========================
Stage       Cycles Unit                         Module
=========== ====== ============================ ========================
top         1      west input register          ``hga_pixel_io``
S1          1      slice input register         ``hga_slice_input``
S2 to S5    4      chroma upsampler             ``hga_chroma_upsampler``
S6 to S9    4      color matrix                 ``hga_color_matrix``
S10 to S15  6      linearizer                   ``hga_linearizer``,
                                                ``hga_lin_table``
S16 to S17  2      containment and luminance    ``hga_containment``,
                                                ``hga_luminance``
S18         1      false-color map              ``hga_false_color``
S19         1      slice output register        ``hga_false_color``
top         1      east output register         ``hga_pixel_io``
**Total**   **21**
=========== ====== ============================ ========================

A pixel sampled on ``pix_*`` at the end of cycle 0 is driven on ``fc_*``
during cycle 21. The specification's limit is 22 cycles, so one cycle is held
in reserve for timing closure. The statistics path branches off after S17 and
has no latency requirement.

3.2 Chroma upsampler
--------------------

The upsampler turns 4:2:2 into 4:4:4 by repeating chroma, without filtering.
Pixel index ``p`` counts valid pixels from 0 at the pixel carrying ``sol``. An
even pixel carries Cb and an odd pixel Cr. The unit looks two cycles ahead, so a
gap in the valid stream never changes the latency.

* An even pixel takes as its Cr the C of the next valid pixel when that pixel
  arrives one or two cycles later, is odd (carries no ``sol``) and the even
  pixel carries no ``eol``. Otherwise it takes the held Cr.
* An odd pixel takes the held Cb and its own C as Cr.
* The held Cb and Cr are the C of the latest even and odd pixel received
  before the pixel in question. A pixel that arrives later, outside the
  look-ahead, never changes them for an earlier one. They carry across lines
  and frames, and both are 2048 after reset.
* Until the first ``sol`` after a core reset, the first valid pixel counts as
  even and the parity alternates from there.

The look-ahead is what makes a bar edge correct. With a causal upsampler, the
first pixel of a cyan bar that follows a yellow one would take the yellow bar's
Cr and be judged inside P3 and BT.709 (*Sorocaba-HGA design review*, R2).

3.3 Color matrix
----------------

The matrix converts Y'CbCr to R'G'B' with programmable coefficients
``m[i][j]`` (Q3.12), input offsets ``o_in[j]`` and output offsets
``o_out[i]``. The evaluation is exact up to the final rounding.

::

    d_j   = (Y', Cb, Cr)_j - o_in[j]                     14-bit signed
    acc_i = m[i][0]*d_0 + m[i][1]*d_1 + m[i][2]*d_2
    v_i   = ((acc_i + 2048) >>> 12) + o_out[i]           >>> rounds toward minus infinity
    neg   = any v_i < 0
    over  = any v_i > 4095
    R', G', B' = v_0, v_1, v_2 clamped to 0 .. 4095

The BT.2020 flag is ``neg``, taken before the clamp. A clamped code always
linearizes inside BT.2020, so a flag taken after the clamp could never be set
(*Sorocaba-HGA design review*, R1). ``neg`` and ``over`` travel with the pixel
to the false-color map. The reset values convert BT.2020 non-constant-luminance
narrow-range 12-bit video to full-range R'G'B' and are listed in *Sorocaba-HGA
interface*, section 5.3.

3.4 Linearizer
--------------

The linearizer maps each of R', G' and B' to 24-bit linear light ``L`` in units
of 2^-10 cd/m2. It evaluates a second-order polynomial in ``NUM_SEGMENTS``
equal segments of the code range. The table holds ``NUM_SEGMENTS`` entries of
three coefficients (``c0`` 24-bit unsigned, ``c1`` 25-bit signed, ``c2``
20-bit signed), 69 bits an entry, in flip-flops without reset. One table serves
the three components through three read ports. For a 12-bit code ``x`` and
``N`` = ``NUM_SEGMENTS``:

::

    p   = x * N                        18 bits
    seg = p >> 12                      0 .. N-1
    t   = p & 4095                     position in the segment, 12-bit fraction
    u   = c1[seg] + ((c2[seg] * t) >>> 12)
    y   = c0[seg] + ((u * t) >>> 12)
    L   = y clamped to 0 .. 2^24 - 1

The table content decides the curve, and the MODE register does not change the
linearizer. In PQ mode ``L`` is display light, with 10,000 cd/m2 at 10,240,000.
In HLG mode ``L`` is scene light scaled by the nominal peak ``Lw`` (1000 cd/m2
unless software loads another table), that is ``Lw * E * 1024``.

``NUM_SEGMENTS`` is a parameter of ``hga_slice``. It is 32 as planned and may be
set from 16 to 64. It moves slice area more than any other choice, and its value
is fixed from the trial synthesis (section 10).

An entry is written in three words. Words 0 and 1 wait in one staging register
a slice, and the write of word 2 commits the whole entry in one cycle. A pixel
reads all three coefficients of its entry in the same cycle, so it uses the old
or the new entry and never a mix (*Sorocaba-HGA design review*, R3).

3.5 Containment and luminance
-----------------------------

Containment converts the linear BT.2020 components to BT.709 and to P3 with
constant Q12 matrices and tests the signs of the results.

::

    to BT.709  [[ 6801, -2407, -298], [-510, 4640,  -34], [-74, -412, 4582]]
    to P3      [[ 5503, -1156, -251], [-267, 4406,  -43], [ 12,  -80, 4165]]

    s_k     = row_k . (R, G, B)                   exact, signed
    out709  = any BT.709 s_k < -(GAMUT_TOL << 12), or neg
    outP3   = any P3 s_k     < -(GAMUT_TOL << 12), or neg
    out2020 = neg

Only negative components are tested, in PQ and in HLG mode. An upper range test
in linear light would depend on the HLG display gain, whereas the gain scales
R, G and B alike and cannot change a sign. This is the second decision of the
second review (*Sorocaba-HGA design review*, S2).

The luminance unit forms the pixel's luminance, its largest component and its
zone.

::

    Y      = (1076*R + 2777*G + 243*B + 2048) >> 12      24-bit unsigned
    maxRGB = max(R, G, B)
    zone   = number of k in 1..7 with Y >= ZONE_k        0 .. 7

The zone compare uses ``Y`` before any gain, in HLG mode as well. Display
luminance rises monotonically with scene luminance, so software converts the
seven thresholds to scene light and the pixel path needs no gain stage. The
gain would not fit in the latency limit. This is the first decision of the
second review (*Sorocaba-HGA design review*, S1).

3.6 False-color map
-------------------

The false-color map selects the output color by priority. With overlay enabled,
a BT.2020 violation shows ``GAMUT_COLOR2``, then a P3 violation
``GAMUT_COLOR1``, then a BT.709 violation ``GAMUT_COLOR0``. Every other
pixel takes the palette color of its zone. The word also carries the four
gamut and range flags and the framing bits (*Sorocaba-HGA interface*,
section 4.2).

In revision A1 the overlay colors are shown only for pixels in zone 1 or
above. Chroma noise in near-black areas sets the gamut flags, and an overlay
color there would hide the black level on the display. The select of
revision A1 is given in the following table, where the first row that
matches decides.

======== ================================= =================== ===================
Priority Overlay condition                 Added in A1         Color
======== ================================= =================== ===================
1        ``OVERLAY[2]`` and ``out2020``    ``zone`` >= 1       ``GAMUT_COLOR2``
2        ``OVERLAY[1]`` and ``outP3``      ``zone`` >= 1       ``GAMUT_COLOR1``
3        ``OVERLAY[0]`` and ``out709``     ``zone`` >= 1       ``GAMUT_COLOR0``
4        any other pixel                                       palette entry of
                                                               ``zone``
======== ================================= =================== ===================

A pixel in zone 0 therefore takes ``PALETTE0`` whatever its gamut flags. The
rule is written in terms of the zone of section 3.5, which counts the
thresholds that ``Y`` meets. With the thresholds in ascending order, as
software writes them, zone 1 or above is the same as ``Y >= ZONE1``. With
thresholds out of order the zone still decides, so a pixel that meets any
threshold can show an overlay color even with ``Y`` below ``ZONE1``. The apply
token keeps its meaning (section 5). The token pixel uses the new palette,
gamut colors and overlay enables, and its zone already comes from thresholds
loaded at S16, so a new ``ZONE1`` acts on the token pixel itself.

Revision A1 does not change the gamut and range flags of the false-color word,
the error map, the histogram, the waveform or the metadata, and adds no
register. In the RTL the three overlay conditions of the S18 color select are
qualified with a nonzero ``in_zone``, the zone register that the luminance unit
already drives (section 14).

4. Statistics path
==================

4.1 HLG display gain
--------------------

The statistics tap takes ``Y``, ``maxRGB``, Y', the gamut flags, the framing
bits and the token after S17. In HLG mode the BT.2100 OOTF display gain is
applied here, to ``Y`` and ``maxRGB`` only. Containment does not need it
(section 3.5). The gain is taken from a 24-entry segmented table indexed by
the leading-one position of ``Y``, with a linear term in the next eight bits.

::

    e  = leading-one index of Y                    0 when Y = 0
    m  = (Y << (8 - e)) & 255                      when e < 8
    m  = (Y >> (e - 8)) & 255                      when e >= 8
    g  = g0[e] + ((g1[e] * m) >>> 8)               clamped to 0 .. 65535
    Yd = min((Y * g) >> 14, 2^24 - 1)
    Md = min((maxRGB * g) >> 14, 2^24 - 1)

In PQ mode ``Yd`` is ``Y`` and ``Md`` is ``maxRGB``. The gain is needed because
the OOTF is not a function of one component. Gray (0.5, 0.5, 0.5) and red
(0.5, 0, 0) in scene light share an R' code and differ by 102 cd/m2 in display
light (*Sorocaba-HGA design review*, R4).

4.2 Bins, tiles and bands
-------------------------

Each accumulated pixel is placed as follows.

* Histogram bin (9 bits), from ``h = Yd >> 4``. Below 32 the bin is ``h``.
  Above, with ``e`` the leading-one index of ``h`` (5 to 19), the bin is
  ``(e - 4) * 32 + ((h >> (e - 5)) & 31)``, 32 bins an octave.
* Column ``min(floor(p / W), 31)`` and row ``min(floor(l / H), 15)``, where
  ``p`` is the pixel index in the line, ``l`` the line index in the frame and
  ``W`` and ``H`` the GEOMETRY fields (0 is taken as 1). Counters at the tap
  track ``p`` and ``l``. The tile is ``{row, column}`` and the waveform band is
  the column.
* Waveform level, the input luma code ``Y'[11:5]``.

4.3 SRAM map
------------

Each slice has eight ``fakeregfile_128x64`` macros (1R1W, 128 words of 64 bits,
bit write mask, 8.36 x 33.6 µm), wrapped by ``hga_sram_128x64``. The three
structures are mapped onto them as the following table shows.

============ ============== ================ ========================== ================== =============================
Structure    Macros         Macro select     Word address               Lane               Counter
============ ============== ================ ========================== ================== =============================
histogram    hist0, hist1   ``bin[8]``       ``bin[7:1]``               ``bin[0]``,        32-bit, saturating
                                                                        32 bits
error map    err0, err1     ``tile[8]``      ``tile[7:1]``              ``tile[0]``,       16-bit BT.709 count in [15:0],
                                                                        32 bits            16-bit P3 count in [31:16],
                                                                                           each saturating
waveform     wave0 to wave3 ``band[4:3]``    ``{band[2:0],              ``level[2:0]``,    8-bit, saturating
                                             level[6:3]}``              8 bits
============ ============== ================ ========================== ================== =============================

Every accumulated pixel updates the histogram and the waveform. It updates the
error map only when ``out709`` or ``outP3`` is set, adding ``out709`` to the
BT.709 count and ``outP3`` to the P3 count of its tile. The macros have no
reset.

4.4 Update engine
-----------------

Each structure has its own engine, which takes one update a cycle. An update
whose read is issued in cycle ``k`` proceeds as follows.

=========== ==================================================================
Cycle       Action
=========== ==================================================================
``k``       read address and enable from flops, the macro reads at the end
``k+1``     read data is registered next to the macro
``k+2``     base word selected, lane incremented with saturation, result
            registered into the write register
``k+3``     write address, data, mask and enable from flops, the macro writes
            at the end
=========== ==================================================================

The base word in ``k+2`` is the newest in-flight write of the same word, taken
from the updates of ``k-1`` (in the write register), ``k-2`` and ``k-3``
(history registers), and the registered read data otherwise. The word mux, the
increment and the saturation form one single-cycle loop from the write register
back to itself, so a flat field, in which every pixel hits one bin, is counted
exactly at one pixel a cycle. The address matches are computed a cycle early
from registered addresses to keep them out of that loop. The SRAM access and
the wire across the macro channels end in the read register and are not part
of the loop either. The design never relies on the data that a read returns
when it meets a write to the same word on the same edge.

4.5 Frame control
-----------------

Each slice runs the following states at its statistics tap, after the gain
stage.

=========== ======================================================================
State       Behaviour
=========== ======================================================================
CLEAR       writes zero to all 128 words of all eight macros (128 cycles), then
            ARMED. Entered when the core reset ends and after DRAIN when
            readout is disabled
ARMED       a valid pixel carrying ``sof`` starts ACCUM and is accumulated
ACCUM       accumulates every valid pixel. The pixel carrying ``eof`` is the
            last, then DRAIN. A ``sof`` in ACCUM ends the frame before that
            pixel, and the new frame is not accumulated
DRAIN       waits for the update pipelines to empty, then READOUT when
            ``CTRL.readout_en`` is set, CLEAR otherwise
READOUT     sends one record of a header and 512 data beats and writes zero
            behind every word it reads, then ARMED
=========== ======================================================================

``meta_valid`` pulses and the header is formed when the MaxFALL division
finishes, 16 cycles after the last cycle of DRAIN, in READOUT or CLEAR.

The frame number counts every valid ``sof`` at the tap, accumulated or not,
starting at 1 for the first frame after reset. A header carries the frame
number and the MODE of the frame that it reports, as they were when that
frame's ``sof`` started ACCUM. The header flags are kept as follows.

* ``skipped`` is set by every valid ``sof`` that does not start accumulation.
  This includes a ``sof`` in CLEAR, DRAIN or READOUT and a ``sof`` that ends a
  frame in ACCUM, so the record of the frame so ended already carries it.
* ``first_after_reset`` is set by the core reset.
* Both are sticky. They are copied into the next header beat to be formed and
  cleared there, and with readout disabled they are kept from frame to frame.
  A ``sof`` skipped between a frame's ``eof`` and its ``meta_valid`` pulse may
  be counted in that frame's header or in the next.
* ``config_changed`` is set by a table commit that reaches the statistics
  block while the slice is in ACCUM, and cleared when the next frame starts
  accumulating.

The header and beat order are given in *Sorocaba-HGA interface*, section 6.

MaxCLL is the largest ``Md >> 10`` over the frame's accumulated pixels and
MaxFALL is ``floor(sum(Md >> 10) / count)``, both saturated to 16 bits, in
cd/m2. The pixel count saturates at 26 bits, and MaxFALL is 0 for an empty
frame. The sum is a 40-bit saturating accumulator, which no frame of fewer
than 2^26 pixels can fill. MaxCLL, the sum and the count restart at the
``sof`` that starts ACCUM. The division is sequential, one quotient bit a
cycle.

The pixel index ``p`` and the line index ``l`` both start at 0 after a core
reset, so a pixel taken before the first ``sof`` has a defined tile and band.

4.6 Shortest vertical blanking
------------------------------

The worst case for blanking is that all eight slices end their frames in the
same cycle, so that seven records wait behind the first. With ``ro_ready`` held
high, the next ``sof`` at ``pix_*`` may come 4,400 core cycles after the last
``eof``, and all eight records are then sent and all macros cleared in time.
The ``eof`` and the ``sof`` travel the same pipeline to the tap, so the
interval at the port is the interval at the tap. The figure is derived in the
following table.

============================================================================ =======
Item                                                                         Cycles
============================================================================ =======
Update pipelines empty after the last pixel                                  4
MaxFALL division, one bit of the 16-bit quotient a cycle                     16
Eight records of 513 beats, sent back to back                                4,104
Arbitration, one idle cycle between records                                  8
Readout pipeline from the SRAM read to ``ro_*``, and the last zero write     8
**Sum**                                                                      **4,140**
**Specification**, which leaves 260 cycles (5.9%) of margin                  **4,400**
============================================================================ =======

Each slice clears its macros while it reads them, so no clear is added. The
testbench run ``+test=readout`` checks the figure. With readout disabled, a
``sof`` may follow the ``eof`` on ``pix_*`` by 137 cycles.

5. Configuration
================

The matrix, offsets, MODE, zone thresholds, GEOMETRY, palette, gamut colors and
overlay enables are shadowed. A write goes to the shadow copy, and reads return
it. Software then writes the apply bit in CTRL, which sets ``pending``. The
first valid ``sof`` pixel that enters S1 in a later cycle takes an apply token
and clears ``pending``. Each unit copies the shadow values that it uses into its
working set as the token pixel enters the stage that uses it: the matrix and
input offsets at S6, the output offsets at S8, the zones at S16, the palette,
gamut colors and overlay at S18, and MODE and GEOMETRY at the statistics tap.
The token pixel and all later pixels therefore use the new settings, and all
earlier pixels the old ones (*Sorocaba-HGA design review*, R6). A write of 0 to
the apply bit does not cancel a pending apply.

``GAMUT_TOL``, ``CTRL.readout_en``, the linearizer table and the gain table are
not shadowed and act at once. The tables are written whole (section 3.4), and
a commit of either table marks the frame being accumulated with
``config_changed``.

6. Units
========

6.1 Slice
---------

The slice is made of three blocks behind its clock gates. ``hga_pixel_path``
holds the pixel path of section 3. ``hga_stats`` holds the statistics path of
section 4. ``hga_slice_config`` holds the registers. The slice's units are
listed in the following table.

=================================== ============================ =====================================================
Unit                                Module                       Function
=================================== ============================ =====================================================
reset registers, root gate          ``hga_slice``                ``rst_q``, ``en_q``, gate enabled by ``en_q | ~rst_q``
input register                      ``hga_slice_input``          S1, apply token, pixel parity
chroma upsampler                    ``hga_chroma_upsampler``     section 3.2
color matrix                        ``hga_color_matrix``         section 3.3, BT.2020 flag before the clamp
linearizer                          ``hga_linearizer``           section 3.4
linearizer table                    ``hga_lin_table``            ``NUM_SEGMENTS`` entries, three read ports
containment                         ``hga_containment``          section 3.5
luminance and zones                 ``hga_luminance``            section 3.5
false-color map and palette         ``hga_false_color``          section 3.6, S18 and S19
HLG gain                            ``hga_stats``                section 4.1, statistics path only
update engines                      ``hga_stats``                histogram, error map, waveform, sections 4.2 to 4.4
MaxCLL and MaxFALL, divider         ``hga_stats``                section 4.5
readout and clear engine            ``hga_stats``                section 4.5, record stream
bank clock gates                    ``hga_stats``                histogram, error map, waveform
SRAM wrapper                        ``hga_sram_128x64``          one ``fakeregfile_128x64``
configuration registers             ``hga_slice_config``         shadows, immediates, apply, staging register
clock gate wrapper                  ``hga_clock_gate``           ICG cell, test enable ``scan_en``
scan ports                          ``hga_slice``                four chains, section 11
=================================== ============================ =====================================================

The slice registers ``rst_n`` and ``slice_en`` on its ungated clock. The root
clock gate opens when the slice is enabled or in reset, so a reset always
reaches it. Each bank gate opens while its structure has registered activity
(update valids, readout or clear), taken from flops so that the gating is
glitch-free.

6.2 Top
-------

The top's units are listed in the following table.

======================================= ============================ =====================================================
Unit                                    Module                       Function
======================================= ============================ =====================================================
slices                                  ``hga_slice``                ``u_slice_0`` to ``u_slice_7``
reset synchronizers and distribution    ``hga_reset_sync``           section 2.2
register port front end                 ``hga_reg_frontend``         ``reg_clk`` side of the handshake
core-side responder                     ``hga_reg_responder``        ``core_clk`` side, one access a request
configuration broadcast                 ``hga_cfg_broadcast``        registered bus, read return, top registers
readout arbiter with skid buffer        ``hga_readout_arbiter``      whole records, round robin
metadata registers                      ``hga_metadata``             MaxCLL and MaxFALL outputs
pixel I/O registers                     ``hga_pixel_io``             west input and east output registers
======================================= ============================ =====================================================

6.3 Register port and clock crossing
------------------------------------

The front end registers the ``cfg_*`` inputs on ``reg_clk``. It accepts a
request only when idle, when the synchronized acknowledge is low, and when
``cfg_req`` has been low since the last request it accepted. That last
condition is what stops a request held across a register port reset from being
made twice. An accepted
request's address, direction and write data are captured into hold registers,
and ``req_level`` rises. The core-side responder synchronizes ``req_level``,
samples the hold registers, which are stable by then, and makes one access over
the broadcast. It keeps the result in hold registers of its own and raises
``ack_level``. The front end synchronizes ``ack_level``, captures the result and
raises ``cfg_ack``. When ``cfg_req`` falls, ``cfg_ack`` and ``req_level`` fall,
and the responder lowers ``ack_level`` once it sees the request gone.

Level signalling, rather than toggles, lets either side reset alone and return
to idle. In core reset the responder makes no access. A new request is answered
with ``cfg_err``, and an answer already given stays until the request falls.

6.4 Broadcast and read return
-----------------------------

The broadcast is a registered bus from the top to all slices (``cfg_valid``,
``cfg_sel`` a slice, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``), registered again
at every slice's input. A slice performs a write one cycle after its input stage
and presents ``cfg_rdata`` and ``cfg_rerr`` from flops two cycles after
``cfg_valid``. The top registers the returned word of the addressed slice and
passes it to the responder.

6.5 Readout arbiter
-------------------

The arbiter grants one slice at a time, round robin over the enabled slices
that have a record ready, and holds the grant until the record's last beat is
accepted. The port side is a skid buffer, so ``ro_valid``, ``ro_data``,
``ro_last`` and ``ro_slice`` come from flops and ``ro_ready`` goes only into a
flop. One idle cycle separates two records.

6.6 Metadata and I/O registers
------------------------------

The metadata registers take a slice's MaxCLL and MaxFALL when its
``meta_valid`` pulses and pass the pulse on one cycle later. The west input
and east output registers give the slices a whole cycle to and from the edges.
Every functional port is registered next to its edge.

7. Floorplan
============

7.1 Slice
---------

The slice is near square, with its signal pins (pixel input, false color,
record stream, metadata, broadcast) on the north edge and its clock pin in the
middle of the south edge. Three macros stand along the west edge, mirrored so
that their pins face east, and three along the east edge with their pins facing
west. A back-to-back pair stands in the middle of the south edge. The waveform
takes the west column and one east macro, the error map the other two east
macros and the histogram the south pair. The pixel path runs north to south
through the middle, and each update engine is placed between its macros and the
pixel path. A column of three macros is 100.8 µm high. Rows stop 2.16 µm short
of a macro's sides, which leaves its M4 pins room for their vias, and two rows
short of its ends. Rows narrower than 14 µm beside a macro would get no tap
cells, so such gaps carry a placement blockage and are used for routing only.
The rows that end beside the histogram pair and beside the west column get a
supply strap pair of their own near their ends (section 12.1). The slice
routes on M1 to M6.

7.2 Top
-------

The slices stand in two rows of four with channels of at most 12 µm. Row 0
is the northern row, placed in orientations R0 and MY. Row 1 is the southern
row, in MX and R180. Every slice's signal edge then faces the north or south
strip and every clock pin faces the central horizontal channel. The west strip
holds the pixel input registers, the east strip the false-color registers and
the north strip the register port, the broadcast root, the arbiter and the
metadata registers. Row 1's record streams reach the arbiter on M7 over row 0.
The top routes up to M7.

The scan ports are on the south edge. Each slice's four chains have their
``scan_in`` and ``scan_out`` pins under the slice's own column, so the chain
of a northern slice crosses the die once, up the channel beside its column.
The top's own chains and ``scan_en`` stand just west of the M7 band over the
central channel, and the middle columns keep their pins clear of the band,
which revision B's readout pins take. In release 1.1 every scan pin stood
within 40 µm of the middle of the edge, and in release 1.2's first layout the
functional-mode path from ``scan_in[13]`` to slice 3 ran 27 repeaters and
missed by 4.5 ps in flat timing (*Release 1.2: clock gates in the slice*,
section 5).

The planned sizes, for a slice of about 104 µm taken as 105 µm, are derived in
the following table. The top comes to about 2:1. The outlines are fixed at RTL
freeze from the first placed netlist, so these are planned sizes.

================== ================================================= ============
Dimension          Sum                                               Planned, µm
================== ================================================= ============
slice core         sqrt((3,510 + 2,247) / 0.53)                      about 104
top width          26 + 4 x 105 + 3 x 12 + 26                        508
top height         16 + 2 x 105 + 12 + 16                            254
================== ================================================= ============

7.3 Outlines from the placed netlists
-------------------------------------

The outlines were derived again from the first placed netlists (commit
``430e3be``), whose slice is larger than planned. The slice's cells take
7,394 µm2 after placement and its macros 2,247 µm2, so 53% utilization asks
for a core of 18,191 µm2, or 134.9 µm square. The core is rounded to the
placement grid (0.054 µm sites, 0.27 µm rows) and the die adds a margin of
0.864 µm in x and 0.540 µm in y on each side, as derived in the following
table.

================== ================================================= ============
Dimension          Sum                                               µm
================== ================================================= ============
slice core         2,480 sites x 0.054, 496 rows x 0.27              133.92 x 133.92
slice die          133.92 + 2 x 0.864, 133.92 + 2 x 0.540            135.648 x 135.000
top width          25.92 + 4 x 135.648 + 3 x 10.39 + 25.92           625.536
top height         16.20 + 2 x 135.000 + 8.64 + 16.20                311.040
================== ================================================= ============

The slice then holds 53.8% of cells and macros over its core, and the top is
2.01:1 with channels of 10.39 µm between columns and 8.64 µm between the rows.
The die areas are 18,312 µm2 for the slice and 194,567 µm2 for the top.

The late change is provided for in the floorplan. A band of M7 tracks over the
middle slices is kept free of straps, wide enough for the readout stream, and
the south strip keeps free rows for the new port buffers.

7.4 Spare cells
---------------

Both levels carry spare cells from release 1.1, so that a logic fix after
tape-out can be made in the metal layers alone. The count is about 1% of each
level's placed cells, which leaves several spares of each kind within a short
wire of any point and costs 0.2 points of utilization. The slice's cells
come in clusters of 18, whose mix is given in the following table.
Inverters and two-input NAND and NOR gates make up most of a small fix, so
they take nine places. The kit has no two-input mux, so an AO22 with one of
the inverters stands in for it.

=================== ====== ===================================================
Cell (LVT)          Count  Use in a fix
=================== ====== ===================================================
``INVx1``           3      polarity, and the select of a mux
``NAND2x1``         3      any function with NOR2 and INV
``NOR2x1``          3      any function with NAND2 and INV
``AOI21x1``         1      an AND-OR term in one stage, for a path with little
                           slack
``OAI21x1``         1      an OR-AND term in one stage
``AO22x1``          1      a two-input mux with one inverter
``XOR2x1``          1      a compare or parity term
``BUFx2``           1      a repeater on a rewired net
``DFFHQNx1``        1      one more bit of state
``TIEHIx1``         1      a constant 1
``TIELOx1``         2      hold the cluster's inputs low, and a constant 0
=================== ====== ===================================================

Every input of a spare is tied low, its output is left open, and the cells
and their tie nets are dont_touch, so no repair step reuses them. The flop's
clock pin is tied low as well, so the flop is no sink of the clock tree and
the tree is the same with or without it. A fix that uses the flop joins its
clock pin to a leaf net of the slice's root gate, not of an SRAM bank's gate,
and builds its reset into the data input, because the flop has no reset and
takes no scan chain. Such a flop is then a listed scan exception. The cells
use LVT, the flavour that most of the logic has.

The spares are placed by the place stage after global placement and timing
repair, and the legalizer then makes room for them. In the slice the clusters
stand on a grid of 5 x 5 tiles over the core (26.8 µm tiles), so that no
point of the core is more than 19 µm from a grid point. Each cluster goes to
the nearest window of 6.5 x 6.5 µm, searched 12 µm from its point in x and
in y, whose rows are at most 40% full, or else to the emptiest such window,
which takes it off the SRAMs and into the sparse regions of the placement. No window under a
placement blockage is taken.

A fix at the top joins a register-to-register path that already carries
logic, so the wires to a distant spare must leave most of the cycle to it. The
case computed is one spare gate put into a path between two of the top's
``SDFHx1`` registers, with a wire of length d from the launching register's
``QN`` pin to the spare and another of length d from the spare to the
capturing register's ``D`` pin. It is timed at the slow corner with the 5%
late derate and the 28 ps setup uncertainty, on wires of M4 and M5 (19.8 Ω and
0.181 fF per µm, the mean of the kit's values for the two layers). The delay
of an x1 output grows by 3.4 to 5.1 ps per fF at the spare and by 7.4 to 7.8
ps per fF at the register, so a wire's capacitance costs far more than its
resistance. The following table gives each part for the spare that is slowest
with long wires (``INVx1``, rising at the ``D`` pin). The wire cost is the
growth of the whole path over the path with no wire, including the slower
edges at the spare and at the ``D`` pin.

======= ========= ======== ======== ======== ======== ========== ==========
d, µm   Clock to  Wire 1   Spare    Wire 2   Setup    Wire cost  Share of
        output                                                   the period
======= ========= ======== ======== ======== ======== ========== ==========
0       72.0 ps   0.0 ps   12.6 ps  0.0 ps   41.0 ps  0 ps       0%
27      113.2 ps  1.7 ps   57.1 ps  1.6 ps   60.5 ps  109 ps     11.5%
65      149.6 ps  8.7 ps   116.0 ps 8.6 ps   70.1 ps  227 ps     24.2%
93      171.9 ps  17.1 ps  156.9 ps 17.0 ps  80.0 ps  317 ps     33.7%
======= ========= ======== ======== ======== ======== ========== ==========

From 10 to 100 µm the wire cost stays within 9 ps of 15 ps + 3.3 ps/µm x d.
The other spare kinds cost less (``BUFx2`` about a quarter less), and the
placement estimate's mean signal values (32.3 Ω and 0.173 fF per µm) change
the cost by 3% or less. The two wires may take a quarter of the period. The
reach is set by the fast grade's period of 841.7 ps, whose quarter is 210 ps.
The wire cost reaches it at d = 59.7 µm between the table's rows for 27 and
65 µm, and at 59.2 µm by the line above. Less 2 µm for the spread of a
cluster's cells, the reach is 57 µm from a logic cell to the centre of a
cluster, counted along x and y as a wire runs. At the standard grade's
941.2 ps the same derivation gives 65 µm, so the fast grade's reach holds
both.

Timed at the fast grade with the flow's extracted parasitics of run T13-a,
1,642 of the 1,760 setup endpoints on ``clk`` that a top register launches
and another captures (93%) keep 237 ps or more, which holds the quarter period
and the spare's own delay of up to 27 ps. Their median slack is 666 ps and
their least 61 ps. At the standard grade 1,752 of them keep 262 ps, the quarter
of 941.2 ps and the spare's delay. A fix on one of the remaining 7%
at the fast grade needs a cluster nearer than the reach.

The top's own logic lies along about 2.5 mm of edge strips and channel, and
unevenly. The north strip holds half of it, the south strip carries the
repeaters of the southern row's streams, and the west and east strips hold
most of their cells near the corners. The top therefore takes clusters of
five, as many as bring every logic cell within the reach. The first stands at
the cell nearest the centroid of the top's cells. Each next one must cover the
cell farthest from every cluster so far, and of every fourth cell within
52 µm of it, the one that brings the most uncovered cells within 52 µm is
taken. Clusters are added until no cell is more than 52 µm from a cluster
point. The port buffers that the clock stage puts beside the top's pins come
after the clusters, so every signal pin counts as a cell to cover too, and
the reach is judged on the routed layout of each level and revision, port
buffers and repair cells included. Before this, on release run R14's routed
top, 53 port buffers of the west strip lay up to 60.2 µm from a cluster;
release run R15's routed top has 31 clusters and its farthest cell at
51.2 µm, in the base and in revision B. On
the placement of run T13-a the cells alone needed 31 clusters, where a
cluster at the farthest cell itself, the choice of release 1.2, needed 35. The other
5 µm of the reach cover the move to the nearest window, searched 8 µm in x
and y and at most 40% full as in the slice, and the spread of the cluster.
The rows kept free in the south strip for the late change lie under a
placement blockage and take no cluster. A cluster that lands in the west or
east strip joins the group of the edge registers held there, because the
legalizer keeps every other cell out of those regions. More than 40 clusters
(200 cells) stop the place stage.

The four mixes of the top's clusters take turns, so that any four consecutive
clusters hold exactly the logic cells of one slice cluster. Three clusters in
four hold an inverter, a NAND2 and a NOR2, so most fixes find their cells at
the nearest cluster. A fix that needs the AO22, the buffer, the flop or a
constant 1 may have to reach beyond 57 µm to a cluster of the fourth mix, and
then needs a path with the slack for it. The mixes are given in the following
table.

=========== ========================================================= ======
Mix         Cells                                                     Count
=========== ========================================================= ======
1           ``INVx1``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``,           5
            ``TIELOx1``
2           ``INVx1``, ``NAND2x1``, ``NOR2x1``, ``OAI21x1``,           5
            ``TIELOx1``
3           ``INVx1``, ``NAND2x1``, ``NOR2x1``, ``XOR2x1``,            5
            ``TIELOx1``
4           ``AO22x1``, ``BUFx2``, ``DFFHQNx1``, ``TIEHIx1``,          5
            ``TIELOx1``
=========== ========================================================= ======

The counts and the reach as laid out are given in the following table. The
distances run along x and y from a point of any placement row, and from any
logic cell, to the nearest cluster's centre, as ``make spare-reach`` measures
them on each level's placed DEF. That target fails when a logic cell of
either level lies beyond 57 µm.

=============== ========== ============ ============= ============ ============
Level           Clusters   Spare cells  Share of      Farthest     Farthest
                                        placed cells  row point    logic cell
=============== ========== ============ ============= ============ ============
slice, T13-a    25 of 18   450          1.1%          35.5 µm      35.8 µm
top, R12        27 of 5    135          1.0%          71.4 µm      59.2 µm
top, T13-a      31 of 5    155          1.1%          99.5 µm      50.7 µm
top, T13-b      33 of 5    165          1.2%          80.0 µm      52.1 µm
=============== ========== ============ ============= ============ ============

No logic cell of T13-a's top lies beyond 57 µm, where R12's top had logic
59.2 µm from a cluster. The farthest row point of T13-a is a row in the middle
of the east strip (623.4, 83.3 µm), where no logic stands.

The outlines were set at RTL freeze from the utilization without spares
(section 7.3). The floorplan check and the slice measurement report the
utilization with and without the spares, and hold the figure without them to
the 55% ceiling. The clock gates of release 1.2 took the enable multiplexers
out of the slice, which left 50.4% at the locked outline (section 12.3), so the
lower bound of 51% that stood until then is no longer held.

8. Clock distribution
=====================

8.1 Trunk
---------

The clock pin is in the middle of the north edge. A trunk runs down the central
vertical channel to the middle of the die and splits along the central
horizontal channel into a balanced tree to the eight slice clock pins. The
trunk's cells are placed by the clock stage at points that follow from the
floorplan and are kept from every later repair. The specification's insertion
limit of 595 ps, from the block pin to every flop and SRAM, is divided as the
following table shows.

======================================== ===========
Share                                    ps
======================================== ===========
clock port driver (``BUFx8``)            38
block pin to slice clock pins            210
slice clock pin to flops and SRAMs       290
late derate, 5% of the 500 ps tree       25
margin                                   32
**Total**                                **595**
======================================== ===========

Inside the slice the tree runs from the clock pin through the root gate and
the three SRAM bank gates, and through the gates that synthesis infers on the
enabled registers (section 12.3). Each inferred gate drives its flops directly
or through at most three leaf buffers, so it adds one stage to its branch,
which the tree builder balances against the free branches. Each buffer of
the slice's tree keeps 18 sites (0.97 µm) clear on both sides, so that their
current spreads over several rails and strap spans (section 12.1).

8.2 Top registers
-----------------

The top's own registers share one clock edge with the slices' registers. This
planned arrival is the mean, over the eight slices, of the arrival at the
slice's clock pin plus the slice's own insertion, which the slice's timing
view gives as the mean of its minimum and maximum clock tree path at the
pin's slew. The SoC clock tree balances the block by the mean arrival at the
top's registers (*Sorocaba-HGA integration notes*, section 3), so that arrival
is built by a structure that does not follow the placement.

The 1,316 registers on ``clk`` are divided among five strips by where they
stand: the north, south, west and east edge strips and the central channels.
Each strip is clocked from its own tap, a ``BUFx12f`` at a point of the
floorplan, as listed in the following table.

========== ============================================== =====================================
Strip      Tap                                            Feed from the centre buffer
========== ============================================== =====================================
north      middle of the north strip, on the trunk's x    head buffer beside the centre
south      middle of the south strip, on the trunk's x    head buffer beside the centre
west       middle of the west strip, on the channel       head buffer, repeater at the west
                                                          branch
east       middle of the east strip, on the channel       head buffer, repeater at the east
                                                          branch
channels   beside the centre buffer                       none
========== ============================================== =====================================

The tree builder then builds each strip's tree below its tap, with slews of
at most 60 ps at SS and clusters of at most 24 registers within 40 µm. Delay buffers between the centre buffer
and each head bring the strip's mean arrival to the planned arrival at SS.
They are added one at a time, each legalized and timed at once, until the
strip is within half a buffer's delay of the planned arrival. The last one is
then given the size, from the RVT ``BUFx2`` to the LVT ``BUFx8``, that leaves
the smallest residual, or is taken out where the strip stood nearer without
it. The planned arrival is taken again after each change, because every
buffer also changes the load on the centre net and so the arrival at the
slice pins. The stage reports each strip's residual in
``reports/clock.planned.rpt``. The strips of run T13-a are listed in the
following table, timed on the clock stage's wire estimate.

========== ========== ============== ===================
Strip      Registers  Delay buffers  Residual at SS, ps
========== ========== ============== ===================
north      670        4              -0.5
channels   146        7              -0.5
east       264        1              -1.3
west       232        2              -0.9
south      4          9              +3.0
========== ========== ============== ===================

The delay buffers add cell delay alone, which falls more from SS to FF than
the slices' own paths, which hold more wire. At FF the strips with the most
delay buffers stand 9 to 16 ps before the planned arrival in that report,
and the top's registers as a whole 4 to 12 ps before it once routed.

8.3 Planned arrival on two layouts
----------------------------------

The planned arrival was measured on two layouts of the same netlist and
slice, built with the placement density of the flow (0.55) and with 0.50, as
the following table lists.

=========== ======================================================== ===================================
Run         Command                                                  Input
=========== ======================================================== ===================================
T13-base    ``make final-top``, with the top's place and clock       top netlist of the fast grade,
            stages of commit ``cfa6b1e``                             routed slice of the same run
T13-a       ``make final-top``                                       the same, this clock stage
T13-b       ``make final-top`` with a placement density of 0.50      the same
=========== ======================================================== ===================================

The top's mean is measured by ``scripts/port_arrival.tcl`` (``make
arrival-top``) on the routed netlist and parasitics, with the slices timed by
their views as sign-off times them. It is given for the flow's extraction and
for sign-off's, which read the long clock wires slower. The mean arrival at
the top's registers against the planned arrival is given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 10 8 16 16 14 16 16

   * - Run
     - Corner
     - Top's registers, sign-off's extraction, ps
     - Planned arrival, sign-off's extraction, ps
     - Top's registers against planned, ps
     - Top's registers, flow's extraction, ps
     - Planned arrival, flow's extraction, ps
   * - T13-a
     - SS
     - 373.4
     - 381.9
     - -8.5
     - 356.4
     - 361.2
   * - T13-a
     - TT
     - 287.1
     - 297.4
     - -10.3
     - 271.0
     - 277.6
   * - T13-a
     - FF
     - 238.0
     - 249.8
     - -11.9
     - 221.7
     - 230.9
   * - T13-b
     - SS
     - 360.8
     - 359.0
     - +1.8
     - 351.2
     - 350.1
   * - T13-b
     - TT
     - 275.5
     - 276.8
     - -1.3
     - 266.4
     - 268.4
   * - T13-b
     - FF
     - 226.6
     - 230.8
     - -4.2
     - 217.8
     - 222.8

The mean arrival at the top's registers must lie within 15 ps of the planned
arrival at SS, TT and FF. ``make arrival-top`` fails where it does not, on
the flow's extraction, and ``make arrival-top-bad`` passes only when a
tolerance of 1 ps fails. The stage held the mean within 12 ps on both layouts
by both extractions. With the clock stage of release 1.2 the same netlist put
the top's registers 19.3 ps before the planned arrival at SS by the flow's
extraction, which fails the target, and 14.7 ps before by sign-off's
(T13-base).

Between the two layouts the mean moved 12.6 ps at SS by sign-off's extraction
and 5.2 ps by the flow's, where one placement of release 1.2 and run R12 were
68.7 ps apart. The rest follows the trunk, whose wires are routed anew with
each layout. Sign-off's extraction put the slice clock pins 22.8 ps later in
T13-a than in T13-b, most of it on the 152 µm wire from the root to the centre
buffer (31 ps against 19 ps).

8.4 Insertion and skew
----------------------

The project's insertion script measures both levels flat on the routed
netlists and parasitics (``make clock-insertion``), and sign-off's ``clocks``
check measures the top. The following table gives both on the two layouts and
on T13-base, with the limits of the specification. The insertion is the
latest arrival of the rising edge with the 5% late derate at any of the
75,988 clock pins, and the skew is the spread of those arrivals. The port
registers' skew is the largest offset of the 898 port registers on ``clk``
from the mean over all the top's registers.

====================================== ============= ====================== ====================== ======================
Figure                                 Limit         T13-a, SS / TT / FF    T13-b, SS / TT / FF    T13-base, SS / TT / FF
====================================== ============= ====================== ====================== ======================
insertion, every flop and SRAM, ps     595 at SS     401.8 / 309.9 / 259.2  387.2 / 297.9 / 248.8  422.6 / 324.8 / 270.8
skew, every flop and SRAM, ps          100 at SS     41.4 / 34.7 / 32.9     27.2 / 24.1 / 26.0     45.4 / 37.1 / 36.7
port registers' skew (sign-off), ps    42.1          13.5 / 18.0 / 20.1     13.2 / 17.2 / 19.3     27.2 / 19.3 / 15.1
clock pin slew at TT (sign-off), ps    60            42.3                   31.6                   32.8
====================================== ============= ====================== ====================== ======================

9. Timing budgets
=================

The main budgets at the slow corner (SS, 0.63 V, 100 C) are derived in the
following table from the 941.2 ps period and the 28 ps setup uncertainty. They
leave out the 5% OCV derate, which takes about 45 ps more from a full-cycle
path, and the 10% derate on the SRAM's typical-only view.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Path
     - Available, ps
     - Spent on
   * - register to register
     - 941.2 - 28 = 913
     - clock to output, logic, setup
   * - ``pix_*`` to west input register
     - 941.2 - 330 - 28 = 583
     - port buffer, short wire, setup
   * - east output register to ``fc_*``
     - 941.2 - 376 - 28 = 537, and 941.2 - 489 - 28 = 424 after the late
       change
     - clock to output, port buffer
   * - north registers to ``ro_*`` and ``meta_*``, and ``ro_ready`` in
     - 941.2 - 425 - 28 = 488, and 941.2 - 470 - 28 = 443 to the south edge
       after the late change
     - clock to output, wire, port buffer
   * - ``cfg_*`` on ``reg_clk``
     - 10,000 - 4,000 - 28 = 5,972
     - port buffer, wire
   * - ``scan_*`` in shift
     - 10,000 - 2,500 - 28 = 7,472
     - port buffer, wire
   * - SRAM clock to read register
     - 913
     - access 218 + 10% = 240, wire to the register beside the macro, setup
   * - update loop
     - 913
     - register, word mux, 32-bit increment and saturation, register
   * - clock pin to flop or SRAM
     - 595
     - section 8

The resets and the crossings are bounded by a maximum delay of one core period
(0.94 ns). Section 15.2 derives the same budgets for the fast grade.

10. Sizing
==========

The statement of work estimates 27,000 cells for a slice and 12,000 for the
top, 228,000 cells and 64 macros in all, and the sign-off ceilings are twice
these estimates (54,000 and 24,000 cells). Every ``NUM_SEGMENTS`` that the
specification allows leaves the slice far above its estimate (*Synthesis trial
of the segment count*), so ``NUM_SEGMENTS`` is 16, the smallest. The
linearizer table then holds 16 entries of 69 flops. No function is cut and no
logic is added to meet a count. The plan is corrected to the measured sizes
instead (section 10.3).

The figures of this section come from the runs in the following table.

====== ========================================== =================================================
Run    Command                                    Input
====== ========================================== =================================================
C1     ``make cells-by-unit``                     working tree after commit ``557fc25``, RTL as
                                                  frozen at ``54d0584``, ``NUM_SEGMENTS`` 16
C2     ``make cells-by-kind``                     the routed slice, base top and revision B of
                                                  ``make signoff`` on a clean checkout of commit
                                                  ``b346d18``
S1     ``signoff run signoff/hga_slice.toml``     the routed slice of C2, in that ``make signoff``
T1     ``signoff run signoff/hga_top.toml``       the routed base top of C2, in that ``make
                                                  signoff``
====== ========================================== =================================================

10.1 Cells by unit
------------------

Run C1 synthesizes each level with every module instance kept and the flow's
settings otherwise. Logic is optimized across the unit borders and then
grouped back into the units, so the totals are exactly those of the flat
synthesis (42,920 and 4,765 cells), and each unit's count is its share of that
netlist. The top takes the slice as a black box, as in the flow. Counts
include each unit's children and exclude the SRAM macros. The slice's units
are listed in the following table.

============================== ======================== ========== ========= ========
Unit                           Module                   Cells      Flops     Share
============================== ======================== ========== ========= ========
``u_pixel_path``               ``hga_pixel_path``       24,492     4,298     57.1%
``u_pixel_path/u_input``       ``hga_slice_input``      38         32        0.1%
``u_pixel_path/u_upsampler``   ``hga_chroma_upsampler`` 401        194       0.9%
``u_pixel_path/u_matrix``      ``hga_color_matrix``     6,594      830       15.4%
``u_pixel_path/u_linearizer``  ``hga_linearizer``       10,319     2,142     24.0%
``.../u_linearizer/u_table``   ``hga_lin_table``        2,597      1,104     6.1%
``u_pixel_path/u_containment`` ``hga_containment``      3,926      474       9.1%
``u_pixel_path/u_luminance``   ``hga_luminance``        1,822      293       4.2%
``u_pixel_path/u_false_color`` ``hga_false_color``      1,244      333       2.9%
``u_stats``                    ``hga_stats``            13,296     4,189     31.0%
``u_stats/u_prep``             ``hga_stats_prep``       5,938      1,452     13.8%
``u_stats/u_hist_engine``      ``hga_update_engine``    1,264      526       2.9%
``u_stats/u_error_engine``     ``hga_update_engine``    1,273      540       3.0%
``u_stats/u_wave_engine``      ``hga_update_engine``    1,547      727       3.6%
``u_stats/u_readout``          ``hga_readout_engine``   2,102      681       4.9%
``u_stats/u_frame_stats``      ``hga_frame_stats``      980        221       2.3%
``u_stats/u_control``          ``hga_frame_control``    128        41        0.3%
``u_config``                   ``hga_slice_config``     3,673      829       8.6%
slice level and root gate      ``hga_slice``            1,459      2         3.4%
**Slice**                                               **42,920** **9,318** **100%**
============================== ======================== ========== ========= ========

The slice level holds ``rst_q``, ``en_q``, the root gate and 1,455 other
cells, 1,374 of them inverters. The top's own units are listed in the next
table.

======================== ======================= ========= ========= ========
Unit                     Module                  Cells     Flops     Share
======================== ======================= ========= ========= ========
``u_readout_arbiter``    ``hga_readout_arbiter`` 1,351     286       28.4%
``u_cfg_broadcast``      ``hga_cfg_broadcast``   613       171       12.9%
``u_metadata``           ``hga_metadata``        536       264       11.2%
``u_pixel_io``           ``hga_pixel_io``        512       496       10.7%
``u_reg_frontend``       ``hga_reg_frontend``    292       139       6.1%
``u_reg_responder``      ``hga_reg_responder``   223       88        4.7%
``u_reset_sync``         ``hga_reset_sync``      17        14        0.4%
top level                ``hga_top``             1,221     0         25.6%
**Top, slices excluded**                         **4,765** **1,458** **100%**
======================== ======================= ========= ========= ========

The top level's own cells are almost all inverters (1,154 of 1,221).

10.2 Routed cells by kind
-------------------------

Run C2 counts the components of each routed DEF with
``scripts/cells_by_kind.py``. A component takes the first kind whose instance
name and master both match, in the order of the following table, and one that
matches no kind stops the count. The placed count is that of sign-off (S1
and T1 give the same counts). The floorplan measurement scripts count 30 and
24 fewer, because they leave out tie cells. Revision B is the base top after
the late change (section 13).

==================== ========================================= ============== ========== ========== ==========
Kind                 Instance name                             Master         Slice      Top        Revision B
==================== ========================================= ============== ========== ========== ==========
tie cells            any                                       ``TIEHI``,     30         24         24
                                                               ``TIELO``
synthesis logic      ``_123_``, numbered by synthesis          any            33,410     3,283      3,283
scan flops           RTL register name with ``$_``             ``SDFH``       9,318      1,458      1,458
clock gates          ``*.u_icg``                               ``ICG``        4          0          0
clock tree buffers   ``clkbuf_*``, ``clk_root``,               ``BUF``        282        170        170
                     ``clk_centre``, ``clk_branch_*``,
                     ``clk_leaf_*``
hold buffers         ``hold*``                                 ``BUF``        1,398      1,062      1,060
port buffers         ``input*``, ``output*``, ``port_buffer*`` ``BUF``        317        293        292
repair buffers       ``rebuffer*``, ``load_slew*``,            ``BUF``,       2,523      6,757      6,805
                     ``max_length*``, ``split*``, ``wire*``    ``INV``
late-change          ``eco_north*``, ``eco_channel*``,         ``BUF``        0          0          400
repeaters            ``eco_port*``
**Placed cells**                                                              **47,282** **13,047** **13,492**
taps and end caps    ``TAP_TAPCELL_ROW_*``, ``PHY_EDGE_ROW_*`` ``TAPCELL``    2,180      5,928      5,928
fill                 ``FILLER_*``                              ``FILLER*``    259,379    1,127,242
==================== ========================================= ============== ========== ========== ==========

Taps, end caps and fill are not counted, nor the 8 SRAMs of the slice and the
8 slices of the top. Layout adds 4,362 cells (10.2%) to the synthesized slice
and 8,282 to the top, 6,757 of them repair buffers on the long wires between
the slices and the edge strips. Revision B adds 445 cells to the top, most of
them the repeaters of the readout stream's route to the south edge.

10.3 Corrected plan
-------------------

The corrected plan takes each level's routed count, rounded up to the next
hundred, as shown in the following table. The top's plan covers revision B,
the larger of its two revisions. The ceilings are not changed, and the
slice's corrected plan uses 88% of its ceiling.

=============================== ========== ========= =========== ============== =========
Figure                          Statement  Corrected Synthesized Routed (C2),   Ceiling
                                of work    plan      (C1)        base / rev. B
=============================== ========== ========= =========== ============== =========
slice cells                     27,000     47,300    42,920      47,282         54,000
top cells, slices excluded      12,000     13,500    4,765       13,047 /       24,000
                                                                 13,492
cells in all, 8 slices and top  228,000    391,900   348,125     391,303 /
                                                                 391,748
SRAM macros                     64         64        64          64
=============================== ========== ========= =========== ============== =========

The first estimate was low for the slice, and three causes account for the
difference.

* The arithmetic is wide. The pixel path holds 57% of the slice's cells. The
  linearizer forms two products a component for three components (7,722
  cells besides its table), the matrix nine 16 x 14-bit products (6,594) and
  containment two constant 3 x 3 matrices on 24-bit components (3,926). The
  statistics preparation adds the HLG gain with its three products (one
  16 x 8-bit, two 24 x 16-bit) and the bin, tile and band arithmetic
  (5,938). The three update engines with their forwarding take 4,084 cells
  together and the readout 2,102.
* Registers are many and cost two cells each. The pixel path has 19 register
  stages in the slice and carries three components of up to 24 bits, and the
  configuration keeps shadow and working copies, so the slice has 9,318
  flops. The ASAP7 flops that have a scan twin drive an inverted output only,
  and registers keep their RTL polarity, so synthesis adds 9,838 inverters,
  about one a flop.
* Layout adds 4,520 buffers (2,523 for repair, 1,398 for hold at the fast
  corner, 317 at the ports and 282 in the clock tree) and 28 tie cells, and
  removes 186 cells of the synthesized netlist, 10.2% more in all.

The segment count cannot close the gap. At 16 segments the table is 2,597
cells, and the slice has 40,323 cells without it. The cells are also larger
than planned: the routed slice takes 7,554 µm2 (S1), 0.160 µm2 a cell against
the 0.13 µm2 of the first plan. The outline was set from the placed netlist
for this reason (section 7.3). The top's own logic is well under its estimate,
and 63% of its routed cells are buffers that layout added.

10.4 Release 1.1
----------------

Release 1.1 adds the spare cells (section 7.4) and lays both levels out
again, and revision A1 changes only the slice's metal. Run C3 is ``make
cells-by-kind`` on the routed DEFs of ``make signoff`` on a clean checkout of
the release 1.1 commit (``e42579f``). The counts by kind are compared with
release 1.0's (C2) in the following table.

==================== ============ ============ ============ ============ ============ ============
Kind                 Slice, 1.0   Slice, 1.1   Top, 1.0     Top, 1.1     Rev. B, 1.0  Rev. B, 1.1
==================== ============ ============ ============ ============ ============ ============
tie cells            30           30           24           24           24           24
synthesis logic      33,410       33,410       3,283        3,284        3,283        3,284
scan flops           9,318        9,318        1,458        1,458        1,458        1,458
clock gates          4            4            0            0            0            0
clock tree buffers   282          365          170          211          170          211
hold buffers         1,398        1,298        1,062        1,478        1,060        1,477
port buffers         317          317          293          294          292          293
repair buffers       2,523        2,523        6,757        7,444        6,805        7,454
late-change          0            0            0            0            400          399
repeaters
**Placed cells**     **47,282**   **47,265**   **13,047**   **14,193**   **13,492**   **14,600**
spare cells          0            450          0            144          0            144
==================== ============ ============ ============ ============ ============ ============

Revision A1's slice has the same cells as the slice of release 1.1. The slice
kept its count: the tree has 83 more buffers and hold repair 100 fewer. The
top grew by 1,146 placed cells. Its synthesis is the same, and the growth is
layout's: 416 more hold buffers, most of them from the last hold repair after
routing (587 buffers against 277 in release 1.0), which brings every path to
the flow's margin of 15 ps, and 687 more repair buffers on the long wires.
Both follow from the new placement of the top's cells around the spare
clusters, and neither level's ceiling is near (24,000 cells at the top).

The corrected plan is raised for the top to cover release 1.1, as shown in
the following table.

=============================== ========== ============== ============== =========
Figure                          Statement  Corrected plan Routed (C3),   Ceiling
                                of work    1.0 / 1.1      base / rev. B
=============================== ========== ============== ============== =========
slice cells, spares aside       27,000     47,300 /       47,265         54,000
                                           47,300
top cells, slices and spares    12,000     13,500 /       14,193 /       24,000
excluded                                   14,700         14,600
cells in all, 8 slices and top  228,000    391,900 /      392,313 /
                                           393,100        392,720
spare cells                     \-         \- / 3,744     3,744
SRAM macros                     64         64             64
=============================== ========== ============== ============== =========

10.5 Release 1.2
----------------

Release 1.2 gates the slice's enabled registers by synthesis (section 12.3)
and lays both levels out again. Run C4 is ``make cells-by-kind`` on the
routed DEFs of run R12, ``make signoff`` on a clean checkout of the release
1.2 commit (``6394827``). The counts by kind are compared with release 1.1's
(C3) in the following table.

==================== ============ ============ ============ ============ ============ ============
Kind                 Slice, 1.1   Slice, 1.2   Top, 1.1     Top, 1.2     Rev. B, 1.1  Rev. B, 1.2
==================== ============ ============ ============ ============ ============ ============
tie cells            30           30           24           24           24           24
synthesis logic      33,410       26,423       3,284        3,248        3,284        3,248
scan flops           9,318        9,318        1,458        1,458        1,458        1,458
clock gates          4            157          0            0            0            0
clock tree buffers   365          349          211          170          211          170
hold buffers         1,298        1,829        1,478        1,514        1,477        1,408
port buffers         317          317          294          303          293          302
repair buffers       2,523        2,252        7,444        7,221        7,454        7,264
late-change          0            0            0            0            399          284
repeaters
**Placed cells**     **47,265**   **40,675**   **14,193**   **13,938**   **14,600**   **14,158**
spare cells          450          450          144          135          144          135
==================== ============ ============ ============ ============ ============ ============

The slice lost 6,987 cells of synthesis logic, most of them the
multiplexers that held the enabled registers, and gained 153 clock gates.
Its hold buffers rose by 531, and no cause was isolated. The top keeps its synthesis; its 27 clusters of
five spares replace the sixteen of nine (section 7.4). Revision A1's slice has
the same cells as the slice of release 1.2. The plan corrected for release 1.1
stays as the bound, and the routed counts of release 1.2 are given against it
in the following table.

=============================== ========== ============== ============== =========
Figure                          Statement  Corrected plan Routed (C4),   Ceiling
                                of work    1.1            base / rev. B
=============================== ========== ============== ============== =========
slice cells, spares aside       27,000     47,300         40,675         54,000
top cells, slices and spares    12,000     14,700         13,938 /       24,000
excluded                                                  14,158
cells in all, 8 slices and top  228,000    393,100        339,338 /
                                                          339,558
spare cells                     \-         3,744          3,735
SRAM macros                     64         64             64
=============================== ========== ============== ============== =========

11. Scan
========

Every flop is a scan flop. Each chain holds flops of one clock domain, so no
lockup latch is needed, and no chain ends on the first flop of a synchronizer.
The chains are listed in the following table.

================== ========== ==========================
Level              Chains     ``scan_in`` bits
================== ========== ==========================
slice ``i``        4          ``[4*i+3 : 4*i]``
top, ``core_clk``  3          ``[34:32]``
top, ``reg_clk``   1          ``[35]``
================== ========== ==========================

The scan ports stand in the RTL, with ``scan_out`` tied low until stitching.
Flops are swapped to scan flops after the floorplan and stitched by location
after the first global placement. Every clock gate is an ICG cell whose test
enable is ``scan_en``. Each slice has four, one at its root and one for each
SRAM bank (histogram, error map, waveform).

12. Power
=========

12.1 Supply grid and IR drop
----------------------------

The slice grid has M1 and M2 rails on every row and VSS and VDD strap pairs
on M5 and M6, and its supply pins are its M6 straps. On both layers the pairs
repeat every 10.8 µm, starting 2.7 µm inside the core. An M5 strap is 120 nm
wide with 72 nm to its partner, and an M6 strap 288 nm with 96 nm. Macro grids
of M5 straps every 2.16 µm reach the SRAMs' M4 supply bars. The top adds M7
straps, joined to the slices' M6 pins, and its supply pins are the M7 straps.
The M7 straps come in VSS and VDD pairs every 10.8 µm, registered to each
slice column so that one pair straddles the column's centre line, with one
pair in each channel and 21 V6 cuts at each crossing. A slice draws its
current at the middle of its M6 pins, so the registration keeps that point
within one pair's reach on mirrored and unmirrored slices alike. The band
over the central channel stays free of straps for the late change.

A cell's current runs along its rail to the nearest via stack under an M5
strap. The rails are 18 nm wide, and at the sheet resistances that sign-off
uses (1.268 Ω a square on M1, 0.832 Ω on M2) the two layers together have
27.9 Ω/µm. A load between two straps is fed from both sides, so it sees at
most a quarter pitch of rail, 2.7 µm or 75 Ω. The core straps stop at every
SRAM's halo, and a row that ends there is fed from one side only, so a load
at its end sees the whole run back to the last strap. Where the nearest
strap of either net lies more than a quarter pitch from a row end inside the
core, the grid therefore adds a strap pair 1 µm in from that end. The pair
runs along the rows that it feeds and half an M6 pitch beyond them, so that
it crosses an M6 strap of each net and takes no M5 tracks from the logic
elsewhere. The row ends beside the SRAMs are given in the following table,
with the rail that runs past the last strap of each net.

=============================== ================ ================ =======================
Rows                            Rail past the    Rail past the    Added pair (VSS, VDD)
                                last strap,      last strap,
                                VSS / VDD, µm    VSS / VDD, µm
                                (regular grid)   (with the pair)
=============================== ================ ================ =======================
west of the first histogram     9.68 / 9.48      1.26 / 1.07      x = 55.18, 55.37 µm,
SRAM                                                              y = 0.5 to 40.2 µm
east of the second histogram    10.76 / 0.15     1.07 / 0.15      x = 80.28, 80.47 µm,
SRAM                                                              y = 0.5 to 40.2 µm
east of the west column         2.98 / 3.17      1.07 / 1.26      x = 12.45, 12.65 µm,
                                                                  whole height
west of the east column         1.90 / 1.71      1.90 / 1.71      none
=============================== ================ ================ =======================

The loads that set the drop are the clock tree's buffers. At the fast grade
a tree buffer draws 11 µW on average and up to about 40 µW, against 0.8 µW
for a flop and 0.002 µW for a hold buffer, whose data hardly toggle. Where the tree is
dense the legalizer can set several of its buffers side by side in one row,
which puts their current on one rail between two straps, so each tree buffer
keeps 18 sites (0.97 µm) clear on both sides.

The specification's 3% static IR-drop limit is divided into 1.5% inside a
slice and 1.5% in the top, because the drops of the two levels add. Sign-off
takes the drop at the typical supply of 0.7 V, so each share is 10.5 mV.
Each SRAM is taken at 1.5 mW active, 12 mW a slice. The SRAM's Liberty view
carries clock-pin energy of its own, 1.345 pJ on each edge of ``rclk`` and
``wclk`` (5.7 mW at full activity), and 0.13 mW of leakage. Sign-off adds the
1.5 mW to whatever the view gives, which would count each SRAM at about
7.35 mW. The flow therefore reads a run-time copy of the view without its
power data, so that each SRAM counts exactly 1.5 mW (*Sorocaba-HGA design
review*, R10). Power and IR-drop figures that rest on that copy are
estimates.

The slice's drop at both grades is given in the following table, from
sign-off's power and IR checks on the workload run. The first column is the
layout of release 1.2's slice scripts with the fast grade's synthesis and
repair, the second the layout of release 1.3's scripts. Every figure of
release 1.3 was measured on the same routed slice, whose DEF a build at the
project's layout thread count repeats exactly.

=============================== ====================== ======================
Figure                          Release 1.2's scripts  Release 1.3's scripts
=============================== ====================== ======================
drop, fast grade, VDD / VSS     1.52% / 1.33%          0.65% / 0.61%
                                (10.6 / 9.3 mV)        (4.6 / 4.3 mV)
drop, standard grade, VDD / VSS 1.36% / 1.19%          0.58% / 0.55%
                                (9.5 / 8.3 mV)         (4.1 / 3.8 mV)
power, fast / standard grade    23.90 / 22.66 mW       24.12 / 22.87 mW
=============================== ====================== ======================

Before the change each of the five worst places of each net, at both
grades, lay on a rail fed from one side beside a histogram SRAM, with a clock
leaf buffer of 13 to 22 µW on it. With the added pairs the worst places at
the fast grade are tree buffers between two straps, with 29 to 54 µW on the
rail between the two stacks.

The following picture shows the routed slice beside its drop maps at the
fast grade, VDD in the middle and VSS on the right. Each map gives the worst
drop of the cells in a square of 0.54 µm (one rail pitch of a net) on a
scale from 0 to 1.5%, with a tick every 0.25%, and fills each SRAM with the
drop at its own node. It is drawn by ``scripts/ir_map.py`` from the IR folder
of the slice's fast-grade sign-off run and the picture of ``make
image-slice``, reduced by half.

.. image:: images/hga_slice_ir.png
   :width: 600

12.2 Where the power goes
-------------------------

Power is measured by sign-off on the testbench's workload run, in mode
``func`` at the TT corner, over the whole run (21,905 ns), with each SRAM at
1.5 mW. The workload sets up the registers and sends three flat-field frames
of 2,048 pixels, each followed by its readout, so a valid pixel comes in
26.4% of the cycles and the data hardly toggle. The power of release 1.1 by
group is given in the following table (run R11, *Power of release 1.1 by
group and unit*).

=================== ============ ============ ======================================
Group               Slice, mW    Top's own,   Note
                                 mW
=================== ============ ============ ======================================
flops               11.51        1.75         clock-pin energy of 9,343 and 1,466
                                              flops, 0.6 fJ a clock edge each
clock tree          4.45         1.63         buffers and the wires to the flops
clock gates         0.04         \-           the root and the three bank gates
combinational       0.09         0.08         data hardly toggle
SRAMs               12.00        \-           8 at 1.5 mW, fixed by the
                                              specification
total               28.09        3.46         block 228.2 mW, slices at 28.09
=================== ============ ============ ======================================

Leakage is 0.064 mW a slice and 0.071 mW at the top, so nearly all the logic's
power is the clock reaching flops whose data do not change. With the SRAMs
fixed, the slice goal of 23.9 mW leaves its logic 11.9 mW of 16.1 mW, a cut of
26%, and that must come from the clock pins and the tree. Of the slice's
flops, 4,092 (43.8%) load through an enable and hold on most cycles: the
configuration's shadow and working copies, the linearizer and gain tables, the
statistics preparation's held terms, the frame statistics and the readout.

12.3 Measures
-------------

The measures considered are listed in the following table in the order in
which they were taken up, with the saving expected from the breakdown, their
cost and their outcome.

=== ================================ =========== ================================== ==========================
No. Measure                          Expected    Timing and area cost               Outcome
                                     saving
=== ================================ =========== ================================== ==========================
1   clock gates that synthesis       4 to 5 mW   each enable is timed at SS into a  taken: 28.09 to 23.17 mW
    infers on the slice's enabled    a slice     gate that takes its clock one      (run P1), 6,300 fewer
    registers, 8 to 32 bits a gate               buffer stage early; the enable     cells
                                                 multiplexers go
2   enables on the statistics        1 to 1.5 mW RTL change, new control logic      not taken, goal met by 1
    preparation and the update       a slice     whose mutants the testbench does
    engines, from their own valid                not see while valid is low
3   clock gates on the top's         up to 1 mW  moves the port registers' clock    not taken, goal met by 1
    broadcast, metadata and I/O      in all      arrival, where the skew is 40.9
    registers                                    of 47.1 ps
4   threshold-voltage swaps to RVT   under       slack                              not tried: leakage is 0.4%
                                     0.07 mW                                        of the slice's power
=== ================================ =========== ================================== ==========================

Synthesis turns a register's enable multiplexer into an ``ICGx1`` clock gate
where at least 8 bits share the enable, and puts at most 32 bits behind one
gate. A gate's clock pin loads the tree like four or five flops, so smaller
sets would save little, and larger ones would need a tree of their own behind
the gate. An enable that arrives late is left as a multiplexer: the readout's
FIFO and output registers, 649 bits, load on ``ro_ready``, which reaches the
slice 600 ps into the cycle. The gate's test enable is moved to ``scan_en``
after the floorplan, together with the scan flops, so scan shift clocks every
flop. The RTL, its mutants and the testbench are unchanged, and the
equivalence step reads the gates as the enables that they replace. The root
gate and the three SRAM bank gates stay as the RTL instantiates them, and the
inferred gates hang below them. The placer puts each gate among its flops
and the tree builder takes it into the tree: in the slice of run R12 the 153
gates stand a median of 2.5 µm and at most 8.0 µm (in x plus y) from the
centroid of their flops, and 20 of them drive up to three leaf buffers of
their own. Repair sizes them up to ``ICGx8DC``. Each enable is timed at SS
against the gate's own clock, which sign-off judges as a clock-gating check
in its slack check.

The goal is met on the workload, in which a pixel is valid in 26.4% of the
cycles. A 12G-SDI stream carries about 594 Mpixel/s in its active lines, a
valid share of 55.9% at 1.0625 GHz. Scaled to that share by the method of
*Power of release 1.1 by group and unit*, section 5, the gated slice would
draw about 23.8 mW, so the idle cycles of the workload lend the goal little.

12.4 Threshold voltage
----------------------

The SLVT share of a level is its SLVT standard cells over its placed standard
cells, with fill, tap and tie cells and macros left out. Spare cells are
counted apart: the share is given with and without them, and each must stay
within the specification's 32%. The slice and the top are counted by the same
rule.

13. Late change
===============

Revision B is the base revision after one top-level I/O change, made as an
ECO on the base's routed database. Its changes and the rules that bound it
are listed in the following table.

=============================== ================================================
Item                            Revision B
=============================== ================================================
false-color output delay        489 ps (376 ps in the base)
readout stream                  ``ro_valid``, ``ro_data``, ``ro_last``,
                                ``ro_slice`` and ``ro_ready`` on the south edge,
                                470 ps (north edge, 425 ps in the base)
RTL, slices, clock tree         frozen, the base's
top-level cells                 at most 1,500 added, resized or moved, no new
                                flop
=============================== ================================================

The readout registers stay in the north strip. Each of the 134 readout nets
runs down the M7 band over the central channel, cut into two hops of about
150 µm by a repeater beside its register and one in the horizontal channel,
and ends on a port buffer in the south rows kept for it. The pins sit on the
south edge under the band, east of the top's own scan pins (section 7.2). The base's port
and hold buffers of ``ro_ready`` are taken out, since its new route is long
enough for hold. Revision B's constraints are the base's with the two budgets
changed, and its output path to the south edge has 941.2 - 470 - 28 = 443 ps
from the mean clock arrival (section 9).

The band is shared with the clock trunk and the north and south heads,
whose M7 wires carry no non-default rule. While the ECO routes, the four M7
tracks on either side of those wires are held wherever the base leaves
them free, so that the stream adds no coupling to the frozen tree. Without
it, release run R14's stream ran on the next track beside the north head
for 145 µm, the top's registers arrived 15 to 55 ps later than on the base,
and revision B's port-register skew reached 54.5 ps of 47.1 ps (record
*Release 1.3: revision B's wires beside the frozen clock tree*).

14. Revision A1
===============

Revision A1 changes the overlay select of the false-color map as section 3.6
states. It is a metal-only fix on the routed slice of release 1.1, made with
the spare cells already placed in the slice. Only the metal layers change, and
every cell and SRAM macro keeps its place. The logic change stays inside the
S18 color select of ``hga_false_color`` and adds no flop. The top of revision
A1 is the top of release 1.1 with this slice in its eight places.

Nothing changes at the ports of the slice or of the block. The port names,
edges and budgets, the latency of 21 cycles and the register map are those of
release 1.1, and only the color field of the false-color word follows the new
select.

In the layout the select's own input pins that read a flag are moved to a
gated copy of that flag, and the flag nets stay as they are for the word's
flag bits and the statistics. The gating uses six spares of one cluster, as
listed in the following table, where z0 to z2 are the zone register's bits.

==================== ================ =========================================
Net                  Spare            Function
==================== ================ =========================================
``zone_low``         ``NAND2x1``      z0 or z1, from the registers' QN outputs
z2                   ``INVx1``        z2, from its register's QN output
``zone_zero``        ``NOR2x1``       no zone bit set
BT.709 flag, shown   ``NOR2x1``       flag and not ``zone_zero``, for pins
                                      that read the flag true
P3 flag, shown       ``NOR2x1``       the same for P3
BT.2020 flag, hidden ``OAI21x1``      not (flag and (z0 or z1 or z2)), for
                                      the pin that reads the flag inverted
==================== ================ =========================================

The gating adds two or three gates between the zone register and the select,
on paths that had 117.7 ps of setup slack at SS. The routed A1 slice keeps
49.2 ps on them. The record of the change is *Revision A1: overlay held off in
zone 0* in ``runs/``.

15. Fast grade
==============

15.1 Grades
-----------

From release 1.3 one layout is signed off at two core clocks, both at SS,
0.63 V and 100 C. The standard grade runs at 1.0625 GHz (941.2 ps). The fast
grade runs at 1.188 GHz (841.7 ps), twice the 594 MHz pixel clock of a
12G-SDI stream, for a video pipeline that is clock-synchronous with its input
block and compositor at that rate. Every die meets both, so nothing is sorted
by speed. Revision A1 is taken at both grades. Revision B belongs to the
standard-grade chip's floorplan and is signed off at the standard grade only.

The targets of the two grades are listed in the following table. The port
budgets are the neighbours' and stay the same in picoseconds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Standard grade
     - Fast grade
   * - Core clock at SS, setup uncertainty, hold uncertainty
     - 941.2 ps, 28 ps, 8 ps
     - 841.7 ps, 28 ps, 8 ps
   * - Port budgets (pixel, false color, readout and metadata, register
       port)
     - 330, 376, 425 ps, 4 ns
     - the same
   * - Crossing and asynchronous reset bound
     - 940 ps
     - 840 ps
   * - Flat-field throughput a slice
     - 1.06 Gpixel/s
     - 1.18 Gpixel/s
   * - Pixel latency
     - constant, at most 22 cycles
     - the same
   * - Insertion delay, skew, port-register skew
     - 595 ps, 100 ps, 47.1 ps
     - 595 ps, 100 ps, 42.1 ps
   * - Static IR drop, slice and top, and their sum per rail
     - 1.5%, 1.5%, 3%
     - the same, at the fast grade's power
   * - SLVT share at each level
     - 32%
     - the same layout
   * - Power on the workload run at TT, slice and whole block
     - 23.9 mW, 194.0 mW
     - 25.3 mW, 205.5 mW
   * - Spare reach at the top
     - 65 µm
     - 57 µm, which binds the one layout

15.2 Budgets at the fast grade
------------------------------

The budgets of section 9 are derived again for 841.7 ps in the following
table, with the same allowances left out (5% OCV, which takes about 40 ps
from a full-cycle path at this period, and the SRAM's 10% derate).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Path
     - Available, ps
     - Spent on
   * - register to register
     - 841.7 - 28 = 813.7
     - clock to output, logic, setup
   * - ``pix_*`` to west input register
     - 841.7 - 330 - 28 = 483.7
     - port buffer, short wire, setup
   * - east output register to ``fc_*``
     - 841.7 - 376 - 28 = 437.7
     - clock to output, port buffer
   * - north registers to ``ro_*`` and ``meta_*``, and ``ro_ready`` in
     - 841.7 - 425 - 28 = 388.7
     - clock to output, wire, port buffer
   * - top register to slice register across a slice pin
     - 813.7, of which the slice keeps 313 and the top takes 500
     - section 15.3
   * - ``scan_*`` at the top in functional mode
     - 200 outside, 613.7 inside
     - port buffer, repeaters up the channel to a slice's chain
   * - SRAM clock to read register, update loop
     - 813.7
     - as in section 9
   * - crossings and asynchronous resets
     - 840, latency ignored
     - synchronizer input

15.3 Boundary budgets
---------------------

The slice's constraints split a path across a slice pin between the two
levels. Both ends take the same clock edge, because the top's registers are
balanced to the slice's (section 8), so the split shares the period less the
setup uncertainty. The slice's part is a port buffer, a short wire and the
first or last register, which do not scale with the clock, so the slice keeps
its 313 ps and the top's part falls from 600 to 500 ps. At the top, the
functional-mode budget of the scan ports stays 200 ps: a scan input only
feeds the scan input of a flop, whose path carries no data with ``scan_en``
low, and the 613.7 ps left inside covers the repeaters from the south edge to
a northern slice's chain (section 7.2).

On release 1.2's layout the top's side of the broadcast into slice 7 took
644.6 ps at SS, more than either budget, and passed at the standard grade
only because the top's registers are clocked about 60 ps after the slice's
registers that they feed (*Fast grade: setup paths by unit and class*,
section 2.4). The budget binds the slice's own boundary paths, and flat
timing of both levels judges the whole path.

15.4 Path classes and measures
------------------------------

Release 1.2's layout was timed at 841.7 ps before any change, by sign-off on
the routed slice and top and by the project's flat timing of both levels
(*Fast grade: setup paths by unit and class*, section 2). Every failing
endpoint of the slice is a multiplier with its sum in one stage of the
pixel path or of the statistics preparation, so the cause is logic depth,
with 826 to 832 ps of cell delay against 3 to 13 ps of wire. The top missed
only on paths across the slice pins, where the top's registers were clocked
56 to 70 ps after the slices' registers that they feed. Each class is given
in the following table with its worst slack on release 1.2's layout, its
cause and the measure taken for it.

.. list-table::
   :header-rows: 1
   :widths: 24 12 28 36

   * - Class
     - Worst on R12, flat, ps
     - Cause
     - Measure
   * - register to register inside a unit and between units of the slice
     - -76.2 (4,578 endpoints)
     - a multiplier and its final adder in one stage (linearizer S12 and
       S14, matrix S7, containment and luminance S16, preparation S5)
     - synthesis and every repair at 841.7 ps, which map the stages for
       speed, size them and take SLVT cells where the slack asks for them
   * - read-modify-write loop and forwarding compare
     - +19.0
     - register, word select, 32-bit increment and saturation
     - none needed; it gains from the same repair
   * - clock-gate enables, SRAM read, write and address
     - +52.6 or more
     - none
     - none
   * - configuration broadcast into the slices, slice boundary in
     - -6.2 and -1.2
     - up to 644.6 ps on the top's side, and the top's registers clocked
       after the slices'
     - the top's register tree built to the slices' arrival (section 8.2)
       and the top repaired at 841.7 ps
   * - slice boundary out, ro_ready into the readout's enables, port
       registers, scan ports in functional mode
     - +8.4 or more
     - wire across the channels
     - the same repair
   * - the top's long hops across the die into and out of the southern
       row (slices 4, 6 and 7)
     - found on release 1.3's first layouts, -7.7 at the top's view
     - chains of x1 and x2 inverters over 45 to 140 um of M7, and a repair
       that stopped at its default rate of area for slack
     - weak repeaters on timed hops of 40 um or more take the next drive,
       and the top's repair trades area at the top's own rate, since its
       strips are mostly free (section 15.5)
   * - crossings and reset bounds
     - +478.6
     - none
     - none

The measures were taken in the following order, each judged at placement or
on the routed database before the next was considered: synthesis and repair
at the fast grade's period, the top's register tree to a planned arrival,
the slice's input hold and output drive at its boundary, the top's repeater
drive and repair rate, then restructuring of the arithmetic in the RTL (a fraction narrowed to the
bits that the segment count leaves, carry-save forms of the products, the
products' final sums moved into the next stage), and useful skew last. The
physical measures closed every class at both levels, so the RTL is that of
release 1.2 and no register was moved. The restructuring stays the next measure if
a later change takes the margin away.

15.5 Cost and outcome
---------------------

The measures' cost and what they reached are given in the following table,
from release 1.2's run R12 and release 1.3's release runs R13 (commit
``399c02f``), R14 (commit ``6cef2bd``) and R15 (commit ``33b86bf``, the
release), all timed by sign-off at
841.7 ps. Power is sign-off's on the workload run at TT at each grade's own
period.

===================================== ============== ============== ============== ==============
Figure                                R12            R13            R14            R15
===================================== ============== ============== ============== ==============
slice setup at 841.7 ps, SS           -59.0 ps       +40.2 ps       +32.2 ps       +32.2 ps
top setup at 841.7 ps, SS             -43.4 ps       -7.7 ps        +35.0 ps       +25.8 ps
flat setup at 841.7 ps, SS            -76.2 ps       +20.0 ps       +38.2 ps       +29.3 ps
slice cells, routed, spares aside     40,675         42,515         42,338         42,338
top cells, routed, spares aside       13,938         13,686         13,296         13,579
SLVT share, slice / top, routed       11.3% / 22.7%  13.8% / 30.9%  13.7% / 18.5%  13.7% / 30.4%
slice power, standard / fast grade    23.16 mW / \-  22.87 / 24.12  22.62 / 23.85  22.62 / 23.85
                                                     mW             mW             mW
block power, standard / fast grade    188.4 mW / \-  186.1 / 196.5  184.2 / 194.4  184.2 / 194.4
                                                     mW             mW             mW
===================================== ============== ============== ============== ==============

The slice's arithmetic stages closed with 2.4 points more SLVT and
1,663 more cells than in R12, most of them repair buffers. R13 left six
paths across the pins of slices 4 and 7 missing at the top, as the slice's
view times them (section 15.3). Two slice measures followed: the slice
holds its inputs from 25 ps after the mean arrival, because every input but
scan comes from a top register whose clock to output at FF is at least
26 ps, which took 130 hold buffers out of its input paths and its view, and
drives every output port with a ``BUFx6f``. The slice's hold at FF fell
from +8.6 to +4.8 ps with them. Three top measures followed, in its routing
stage: repeaters of x3 and less that drive 40 µm or more on a path under
the setup margin take the next drive; the repair trades area for slack at
the top's own rate, since its strips are mostly free; and combinational
SLVT cells whose paths keep 140 ps in the router's reading become LVT. The
first two took the fast top from +14.6 to +34.5 ps on a development layout,
and the third brought the routed top's SLVT share from 33.3% to 18.5% at
+35.0 ps (*Release 1.3: the fast grade's top across the slice pins*). The
block's power fell by 1.9 and 2.1 mW at the two grades against R13, from
the slices, whose clock network takes 0.27 mW less at the standard grade;
the top's own logic rose by 0.06 and 0.07 mW. The share that the swap
leaves follows the placement: R15's top, whose spare clusters also cover
its signal pins (section 7.4), keeps 30.4% SLVT cells and +25.8 ps at the
fast grade, the figures of release 1.3.

15.6 Views of both grades
-------------------------

One layout serves both grades, so the GDS, LEF, netlists and SPEF of each
level are the same files at both grades. The slice's Liberty views at SS,
TT and FF serve both as well, because their arcs do not depend on the
period, and every top is timed by them at either grade. The SDC files are
the grade's own: ``hga_slice.func.sdc`` and ``hga_top.func.sdc`` for the
standard grade, ``hga_slice_fast.func.sdc`` and ``hga_top_fast.func.sdc``
for the fast grade, each with its shift file (*Sorocaba-HGA integration
notes*, section 11).
