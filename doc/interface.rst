===========================
Sorocaba-HGA interface
===========================

1. Design
=========

Sorocaba-HGA analyzes eight HDR video streams, one a slice. Each slice takes
4:2:2 Y'CbCr pixels on a valid-qualified bus and returns false-color pixels 21
cycles later. Once a frame it reports MaxCLL and MaxFALL on the metadata outputs
and sends one record of statistics on the common readout stream. Software sets
it up through a 32-bit register port on its own clock. This document specifies
every port, word format and register, and the outcome wherever two requests
meet. The structure and the arithmetic behind them are given in *Sorocaba-HGA
specification*.

All ports are sampled and driven on the rising edge of their clock. Every
functional port is registered next to its edge in ``hga_top``. Budgets are
counted from the mean clock arrival at the registers, in ``func`` mode, at the
slow corner.

2. Ports of hga_top
===================

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed in the following table.

============= === ===== ========= ===== ======================= ===========================================
Port          Dir Width Clock     Edge  Budget                  Description
============= === ===== ========= ===== ======================= ===========================================
``clk``       in  1               north                         core clock, 1.0625 GHz
``rst_n``     in  1     async     north max delay 0.94 ns       core reset, active low, at least 8 ``clk``
                                                                cycles; at power-up until 8 ``clk`` cycles
                                                                after ``reg_rst_n`` has been low for 4
                                                                ``reg_clk`` cycles
``reg_clk``   in  1               north                         register port clock, 100 MHz
``reg_rst_n`` in  1     async     north max delay 0.94 ns       register port reset, active low, at least
                                                                4 ``reg_clk`` cycles
``scan_en``   in  1               south shift, 2.5 ns           shift enable and clock gate test enable
``scan_in``   in  36              south shift, 2.5 ns           ``[4*i+3:4*i]`` slice ``i``, ``[34:32]``
                                                                top ``core_clk`` chains, ``[35]`` top
                                                                ``reg_clk`` chain
``scan_out``  out 36              south shift, 2.5 ns           same numbering, low until stitching
============= === ===== ========= ===== ======================= ===========================================

2.2 Pixels and false color
--------------------------

The pixel and false-color ports are listed in the following table. Bit ``i`` of
a valid vector and field ``i`` of a data vector belong to slice ``i``.

============= === ===== ============ ===== ============= ===============================================
Port          Dir Width Clock        Edge  Budget        Description
============= === ===== ============ ===== ============= ===============================================
``pix_valid`` in  8     ``core_clk`` west  input 330 ps  pixel valid
``pix_data``  in  224   ``core_clk`` west  input 330 ps  ``pix_data[28*i +: 28]``, section 4.1
``fc_valid``  out 8     ``core_clk`` east  output 376 ps pixel valid delayed by 21 cycles
``fc_data``   out 256   ``core_clk`` east  output 376 ps ``fc_data[32*i +: 32]``, section 4.2
============= === ===== ============ ===== ============= ===============================================

2.3 Readout stream and metadata
-------------------------------

The readout and metadata ports are listed in the following table.

================ === ===== ============ ===== ============= ==========================================
Port             Dir Width Clock        Edge  Budget        Description
================ === ===== ============ ===== ============= ==========================================
``ro_valid``     out 1     ``core_clk`` north output 425 ps beat valid
``ro_ready``     in  1     ``core_clk`` north input 425 ps  beat accepted when high with ``ro_valid``
``ro_data``      out 128   ``core_clk`` north output 425 ps beat, section 6.2
``ro_last``      out 1     ``core_clk`` north output 425 ps last beat of a record
``ro_slice``     out 3     ``core_clk`` north output 425 ps slice that the beat comes from
``meta_valid``   out 8     ``core_clk`` north output 425 ps one-cycle pulse a slice and frame
``meta_maxcll``  out 128   ``core_clk`` north output 425 ps ``[16*i +: 16]``, cd/m2
``meta_maxfall`` out 128   ``core_clk`` north output 425 ps ``[16*i +: 16]``, cd/m2
================ === ===== ============ ===== ============= ==========================================

The tables give the base revision. In revision B, the late change, the five
readout ports are on the south edge with a budget of 470 ps, and the
false-color outputs have 489 ps (*Sorocaba-HGA specification*, section 13).
Their function and timing in cycles are the same in both revisions.

2.4 Register port
-----------------

The register port ports are listed in the following table.

============= === ===== =========== ===== ====== ===========================================
Port          Dir Width Clock       Edge  Budget Description
============= === ===== =========== ===== ====== ===========================================
``cfg_req``   in  1     ``reg_clk`` north 4 ns   request, four-phase
``cfg_we``    in  1     ``reg_clk`` north 4 ns   1 write, 0 read
``cfg_addr``  in  16    ``reg_clk`` north 4 ns   word address, section 5.1
``cfg_wdata`` in  32    ``reg_clk`` north 4 ns   write data
``cfg_ack``   out 1     ``reg_clk`` north 4 ns   acknowledge
``cfg_err``   out 1     ``reg_clk`` north 4 ns   error, valid while ``cfg_ack`` is high
``cfg_rdata`` out 32    ``reg_clk`` north 4 ns   read data, valid while ``cfg_ack`` is high
============= === ===== =========== ===== ====== ===========================================

3. Ports of hga_slice
=====================

The slice's ports are listed in the following table. All are on ``clk``. The
slice's signal pins are on its north edge and its clock pin is in the middle of
its south edge.

================ === ===== =================================================================
Port             Dir Width Description
================ === ===== =================================================================
``clk``          in  1     core clock
``rst_n``        in  1     synchronous reset, active low, synchronized and registered once in
                           the top
``slice_id``     in  3     instance number, tied in the top
``slice_en``     in  1     from ``SLICE_ENABLE``, enables the root clock gate
``pix_valid``    in  1     pixel valid
``pix_data``     in  28    pixel word
``fc_valid``     out 1     false-color valid, from a flop
``fc_data``      out 32    false-color word, from flops
``ro_valid``     out 1     record beat valid, from a flop
``ro_ready``     in  1     record beat accepted
``ro_data``      out 128   record beat, from flops
``ro_last``      out 1     last beat of the record, from a flop
``meta_valid``   out 1     one-cycle pulse at the end of a frame, from a flop, can come in the
                           cycle of its record's header
``meta_maxcll``  out 16    MaxCLL, from flops, held between pulses, not reset
``meta_maxfall`` out 16    MaxFALL, from flops, held between pulses, not reset
``cfg_valid``    in  1     access strobe, one cycle
``cfg_sel``      in  1     this slice takes part in the access
``cfg_we``       in  1     1 write, 0 read
``cfg_addr``     in  12    register offset
``cfg_wdata``    in  32    write data
``cfg_rdata``    out 32    read data, from flops
``cfg_rerr``     out 1     the access addressed no register, from a flop
``scan_en``      in  1     scan enable and clock gate test enable
``scan_in``      in  4     chain inputs
``scan_out``     out 4     chain outputs, low until stitching
================ === ===== =================================================================

A slice access with ``cfg_valid`` and ``cfg_sel`` high in cycle ``t`` is
registered at the end of ``t`` and performed at the end of ``t+1``.
``cfg_rdata`` and ``cfg_rerr`` are driven from cycle ``t+2`` and held until the
next access. A slice whose ``cfg_sel`` is low ignores the access.

4. Pixel and false-color words
==============================

4.1 Pixel word
--------------

The fields of a slice's 28-bit pixel word are listed in the following table.
The framing bits count only when ``pix_valid`` is high. The first pixel of a
frame carries ``sof`` and ``sol``, and the last carries ``eol`` and ``eof``.

======= ========= =========================================================
Bits    Field     Description
======= ========= =========================================================
[11:0]  Y'        luma code
[23:12] C         Cb on even pixels of a line, Cr on odd ones
[24]    ``sof``   start of frame
[25]    ``sol``   start of line
[26]    ``eol``   end of line
[27]    ``eof``   end of frame
======= ========= =========================================================

A pixel's index in its line counts valid pixels from 0 at the one carrying
``sol``. Idle cycles between valid pixels are allowed anywhere and never change
the latency.

4.2 False-color word
--------------------

The fields of a slice's 32-bit false-color word are listed in the following
table. When ``fc_valid`` is low the word carries no information.

======= ============ ==============================================================
Bits    Field        Description
======= ============ ==============================================================
[23:0]  color        R in [23:16], G in [15:8], B in [7:0]
[24]    ``out709``   outside BT.709
[25]    ``outP3``    outside P3
[26]    ``out2020``  outside BT.2020 (a matrix result below 0)
[27]    over-range   a matrix result above 4095
[28]    ``sof``      framing bits of the pixel
[29]    ``sol``
[30]    ``eol``
[31]    ``eof``
======= ============ ==============================================================

The color is ``GAMUT_COLOR2`` when ``OVERLAY[2]`` and ``out2020`` are set,
else ``GAMUT_COLOR1`` when ``OVERLAY[1]`` and ``outP3`` are set, else
``GAMUT_COLOR0`` when ``OVERLAY[0]`` and ``out709`` are set, else the palette
entry of the pixel's zone. A pixel on ``pix_*`` in cycle 0 appears on ``fc_*``
in cycle 21, whatever the idle cycles around it.

In revision A1 each of the three overlay colors also needs the pixel's zone to
be 1 or above, so a pixel in zone 0 takes ``PALETTE0`` whatever its flags. The
zone counts the thresholds ``ZONE1`` to ``ZONE7`` that the pixel's luminance
meets, and with ascending thresholds zone 1 or above means luminance at or
above ``ZONE1``. Software must therefore write the thresholds in ascending
order, as their reset values are. With thresholds out of order the zone still
decides. The flags in [27:24] and every other output are unchanged
(*Sorocaba-HGA specification*, section 3.6).

5. Registers
============

5.1 Addressing
--------------

``cfg_addr`` is a word address. Bits [15:12] select the target and bits [11:0]
the register offset, as the following table shows.

=============== ================================================================
``[15:12]``     Target
=============== ================================================================
0 to 7          slice 0 to 7, reads and writes
8               all enabled slices, writes only
15              top registers
9 to 14         none, answered with ``cfg_err``
=============== ================================================================

Reads of a shadowed register return the shadow copy. Fields that are not
listed read as 0, and writes to them are ignored.

5.2 Top registers
-----------------

The top registers are listed in the following table.

======== ================ ====== ============ =====================================================
Offset   Name             Access Reset        Fields
======== ================ ====== ============ =====================================================
0x000    ``ID``           RO     0x48474131   identification
0x001    ``SLICE_ENABLE`` RW     0xFF         [7:0] one bit a slice, 1 enabled
0x002    ``SCRATCH``      RW     0            [31:0]
0x003    ``STATUS``       RO     0            [7:0] bit ``i`` high while slice ``i`` has a
                                              record waiting or being sent, or a beat in the port
                                              registers
======== ================ ====== ============ =====================================================

5.3 Slice registers
-------------------

The slice registers are listed in the following table. A shadowed register
takes effect through the apply of section 5.5, and the others take effect at
once.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 8 24 30

   * - Offset
     - Name
     - Access
     - Shadow
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - no
     - 0x00000001
     - [0] ``readout_en``. [8] apply. Writing 1 requests an apply, and the
       bit reads 1 while the apply is pending. Writing 0 does not cancel it
   * - 0x001
     - ``STATUS``
     - RO
     - no
     - frame number 0
     - [0] apply pending, [1] accumulating, [2] drain, readout or clear
       busy, [3] armed, [31:16] frame number
   * - 0x002
     - ``GAMUT_TOL``
     - RW
     - no
     - 16
     - [15:0] tolerance, 2^-10 cd/m2
   * - 0x010 to 0x018
     - ``MATRIX``
     - RW
     - yes
     - 4787, 0, 6901, 4787, -770, -2674, 4787, 8805, 0
     - [15:0] ``m00``, ``m01``, ``m02``, ``m10`` to ``m22``, signed Q3.12
   * - 0x019 to 0x01B
     - ``IN_OFFSET``
     - RW
     - yes
     - 256, 2048, 2048
     - [12:0] signed, for Y', Cb, Cr
   * - 0x01C to 0x01E
     - ``OUT_OFFSET``
     - RW
     - yes
     - 0, 0, 0
     - [12:0] signed, for R', G', B'
   * - 0x01F
     - ``MODE``
     - RW
     - yes
     - 0
     - [0] ``hlg``, 0 for PQ
   * - 0x020 to 0x026
     - ``ZONE1`` to ``ZONE7``
     - RW
     - yes
     - 1024, 10240, 102400, 207872, 409600, 1024000, 4096000
     - [23:0] threshold, 2^-10 cd/m2
   * - 0x027
     - ``GEOMETRY``
     - RW
     - yes
     - 120, 135
     - [11:0] column width in pixels, [27:16] row height in lines, 0 taken as
       1
   * - 0x030 to 0x037
     - ``PALETTE0`` to ``PALETTE7``
     - RW
     - yes
     - 0x000000, 0x1F1F7F, 0x3F3FFF, 0x00BF00, 0x7FFF00, 0xFFFF00, 0xFF7F00,
       0xFF0000
     - [23:0] RGB888 color of zones 0 to 7
   * - 0x038 to 0x03A
     - ``GAMUT_COLOR0`` to ``GAMUT_COLOR2``
     - RW
     - yes
     - 0xFF00FF, 0x00FFFF, 0xFFFFFF
     - [23:0] color for BT.709, P3, BT.2020
   * - 0x03B
     - ``OVERLAY``
     - RW
     - yes
     - 0x7
     - [0] BT.709, [1] P3, [2] BT.2020 overlay enables
   * - 0x400 to 0x4FF
     - ``LIN_TABLE``
     - RW
     - no
     - none
     - entry ``i``, word ``w`` at 0x400 + 4*i + w, section 5.4
   * - 0x600 to 0x617
     - ``GAIN_TABLE``
     - RW
     - no
     - none
     - entry ``e`` at 0x600 + e, section 5.4

Any other offset, and a write to ``STATUS``, is answered with ``cfg_err`` and
has no effect. The zone thresholds compare with pre-gain luminance in HLG mode,
so software writes them converted to scene light (*Sorocaba-HGA
specification*, section 3.5).

5.4 Linearizer and gain tables
------------------------------

The table words are listed in the following table. ``N`` is ``NUM_SEGMENTS``.
Neither table has a reset, and both keep their contents across a core reset.

=================== ========================================================================
Word                Fields
=================== ========================================================================
LIN_TABLE ``w`` = 0 [23:0] ``c0``, unsigned
LIN_TABLE ``w`` = 1 [24:0] ``c1``, two's complement as stored, upper bits 0
LIN_TABLE ``w`` = 2 [19:0] ``c2``, two's complement as stored, upper bits 0
GAIN_TABLE          [15:0] ``g0``, unsigned Q2.14, [31:16] ``g1``, signed
=================== ========================================================================

Writes of words 0 and 1 go to the slice's staging register, which is common to
all entries and has no reset. A write of word 2 commits ``{staged c0, staged
c1, written c2}`` to entry ``i`` in one cycle. Reads return the committed entry,
never the staging register. Word 3, entries ``i >= N`` and gain entries
``e >= 24`` are answered with ``cfg_err``. A commit of either table marks the
frame being accumulated with ``config_changed``.

5.5 Apply
---------

Software writes the shadowed registers, then writes ``CTRL`` with [8] set. The
apply is pending from the cycle in which the slice performs that write. The
first valid pixel carrying ``sof`` that enters the slice input register in a
later cycle takes the apply token, and the pending bit clears as it does. That
pixel and every later one use the new settings. Every earlier pixel uses the
old ones, and the frame's record header carries ``apply_taken``. Software can
poll ``STATUS[0]`` to see that the apply has been taken.

6. Readout stream and metadata
==============================

6.1 Stream handshake
--------------------

A beat is transferred in every cycle in which ``ro_valid`` and ``ro_ready`` are
both high. Once ``ro_valid`` is high, it stays high and ``ro_data``,
``ro_last`` and ``ro_slice`` stay unchanged until the beat is transferred or a
core reset clears the stream.
``ro_ready`` may change in any cycle and may stay low for any time. No beat is
lost or repeated. Records are never interleaved. A record is 513 beats from one
slice, the header first, with ``ro_last`` on its last beat. Between records the
arbiter grants the next slice with a record ready in round robin, starting
after the slice granted last. After a core reset the search starts at slice 0.
``ro_slice`` carries the slice number on every beat. A core reset can cut a
record short, without ``ro_last``, and the slice's next record then carries
``first_after_reset``. With ``CTRL.readout_en`` clear, a slice sends no record
and its macros are cleared instead.

6.2 Record
----------

The header beat's fields are listed in the following table.

========== ===================== ====================================================================
Bits       Field                 Description
========== ===================== ====================================================================
[2:0]      ``slice_id``          slice number
[3]        ``first_after_reset`` first record after a core reset
[4]        ``skipped``           a frame was not accumulated since the previous header
[5]        ``config_changed``    a table entry was committed while this frame was accumulated
[6]        ``hlg``               MODE of this frame
[7]        ``apply_taken``       this frame began with the apply token
[23:8]     frame number          16 bits, wraps, 1 for the first frame after reset
[39:24]    MaxCLL                cd/m2
[55:40]    MaxFALL               cd/m2
[81:56]    pixel count           accumulated pixels, 26 bits, saturating
[127:82]   zero
========== ===================== ====================================================================

Data beat ``b`` (0 to 511) follows the header in order. It carries word
``b & 127`` of two macros, the lower in [63:0] and the upper in [127:64], as
the following table shows.

============ =============== ==================
``b >> 7``   [63:0]          [127:64]
============ =============== ==================
0            hist0           hist1
1            err0            err1
2            wave0           wave1
3            wave2           wave3
============ =============== ==================

A counter is therefore found as follows, with ``tile = {row[3:0],
column[4:0]}`` and ``band`` the column.

============================== ============================================ ========================================
Counter                        Data beat                                    Bits of ``ro_data``
============================== ============================================ ========================================
histogram bin ``n``            ``n[7:1]``                                   ``64*n[8] + 32*n[0]`` +: 32
BT.709 count of tile ``t``     ``128 + t[7:1]``                             ``64*t[8] + 32*t[0]`` +: 16
P3 count of tile ``t``         ``128 + t[7:1]``                             ``64*t[8] + 32*t[0] + 16`` +: 16
band ``k``, level ``v``        ``256 + 128*k[4] + {k[2:0], v[6:3]}``        ``64*k[3] + 8*v[2:0]`` +: 8
============================== ============================================ ========================================

All counters saturate at all ones. Every word is zero after it has been read,
so each record holds exactly one frame.

6.3 Metadata
------------

When a slice has finished a frame, ``meta_valid[i]`` is high for one cycle and
``meta_maxcll[16*i +: 16]`` and ``meta_maxfall[16*i +: 16]`` carry the frame's
values from that cycle until the slice's next pulse. The pulse comes before the
header of the same frame's record, which carries the same values. It also comes
when readout is disabled. There is no ready signal, and the pulses of different
slices are independent. After a core reset both values are 0.

7. Register port
================

7.1 Handshake
-------------

An access runs in four phases.

1. The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
   ``cfg_wdata`` valid, and holds all four until it sees ``cfg_ack`` high.
2. The block raises ``cfg_ack`` with ``cfg_err`` and ``cfg_rdata``, and holds
   all three while ``cfg_ack`` is high.
3. The master lowers ``cfg_req``.
4. The block lowers ``cfg_ack``. The master raises ``cfg_req`` again only after
   it has seen ``cfg_ack`` low.

The block registers the inputs, synchronizes the request into ``core_clk``,
makes the access there and synchronizes the acknowledge back, so the handshake
has no fixed latency. From the structure, ``cfg_ack`` is expected about six
``reg_clk`` cycles after ``cfg_req`` is raised, and the testbench run
``+test=config`` measures it. The master must wait for ``cfg_ack``.
``cfg_rdata`` is 0 for every write and for every answer with ``cfg_err``.

7.2 Errors
----------

An access answered with ``cfg_err`` high has no effect, except where section 7.3
states otherwise. ``cfg_err`` is set in the following cases.

* The target is 9 to 14, or the access reads target 8.
* The target is a slice that ``SLICE_ENABLE`` disables.
* The slice reports ``cfg_rerr``: an unlisted offset, a write to ``STATUS``,
  word 3 of a linearizer entry, or an entry beyond the table.
* A top register offset above 0x003, or a write to ``ID`` or ``STATUS``.
* A write to all slices when any enabled slice reports ``cfg_rerr``, or when no
  slice is enabled.
* The core domain is in reset when the request reaches it (section 7.3).
* The request was accepted before a register port reset and is still high when
  the front end leaves reset (section 7.3).

7.3 Resets during a transfer
----------------------------

The following table gives the outcome of a reset that arrives in each phase of
a transfer. In every case the access is applied at most once, and the front
end ends with ``cfg_ack`` low.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Phase when the reset arrives
     - ``reg_rst_n``
     - ``rst_n``
   * - ``cfg_req`` high, not yet accepted
     - No access is made. After the reset the request is served normally.
     - If the request reaches the core in reset, it is answered with
       ``cfg_err`` and has no effect. Otherwise it is served normally.
   * - Accepted, not yet answered by the core
     - The core may still make the access once. Its answer is dropped, and
       a request still high after the reset is answered with ``cfg_err``
       and no access.
     - Answered with ``cfg_err``. The reset returns a written register to
       its reset value. A table write may or may not have been committed,
       so the entry holds the old or the new whole value.
   * - Answered by the core, ``cfg_ack`` not yet high
     - The access was made once. The answer is dropped, and the held
       request is answered with ``cfg_err`` and no access.
     - The answer stands and the transfer completes normally. The reset
       then returns every register that has a reset to its reset value.
   * - ``cfg_ack`` high
     - ``cfg_ack`` falls. A request still high is answered again with
       ``cfg_err`` and no access.
     - Completes normally.
   * - ``cfg_req`` low, ``cfg_ack`` still high
     - ``cfg_ack`` falls and the transfer ends.
     - Completes normally.

Both resets together give the outcome of each column. The master sees either
the access's own answer or ``cfg_err``. Since a write answered with ``cfg_err``
during a reset may have been applied once, software that repeats it after the
reset must expect the same write to land a second time.

8. Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Table write during active video
     - Every pixel uses the old or the new whole entry, never a mix. Pixels
       switch once, in stream order, at the commit. The pixel at which they
       switch is not specified. A commit that reaches the statistics block
       while the slice accumulates sets ``config_changed``. The table is read
       several stages ahead of the statistics tap, so a commit in the last
       cycles before a frame's first pixel reaches the tap can change that
       frame's first pixels without setting the flag.
   * - Words 0 and 1 of two entries interleaved
     - The staging register is common to all entries, so the commit takes
       the latest words 0 and 1 written to any entry of that slice. Software
       writes the three words of one entry in order before starting the
       next.
   * - Apply write and a ``sof`` entering S1 in the same cycle
     - That ``sof`` does not take the apply. The next valid ``sof`` does.
   * - Second apply write while one is pending
     - One apply, taken by the next ``sof``.
   * - Shadow write while an apply is pending
     - The value is part of the apply if it is written before the token pixel
       enters S1.
   * - Shadow write from the cycle in which the token pixel enters S1 until
       it reaches the statistics tap
     - Order free. Units downstream of the token may take the new value in
       that frame.
   * - ``sof`` at the tap while the slice is not armed (overrun)
     - The frame is not accumulated. It still counts in the frame number, and
       the next header carries ``skipped``.
   * - ``sof`` before the ``eof`` of the frame being accumulated
     - The frame ends before that pixel, the new frame is not accumulated, and
       the ended frame's record carries ``skipped``.
   * - Two updates of one SRAM word in consecutive cycles
     - Each is counted once, through forwarding, at one update a cycle.
   * - ``ro_ready`` held low
     - The stream holds its beat for as long as needed. A slice stays in
       readout until the last beat of its record has entered the port
       registers, which hold two beats, so a frame that starts before then is
       skipped. The pixel path and ``fc_*`` are not affected.
   * - Records of several slices ready at once
     - Granted in round robin, one whole record at a time.
   * - ``CTRL.readout_en`` changed during a frame
     - The value 16 cycles before the frame's ``meta_valid`` pulse at the
       slice, 17 at the block's outputs, decides between readout and clear.
   * - Access to a disabled slice
     - Answered with ``cfg_err``, no effect.
   * - ``SLICE_ENABLE`` written
     - The slice clock stops from the second edge after the write. The top
       masks ``fc_valid`` and ``meta_valid`` so that outputs of the last real
       edge still come out and frozen ones never repeat. A disabled slice gets
       no new readout grant, and a record in progress stalls the stream until
       the slice is enabled again, with no beat lost or repeated. Pixels that
       were inside the slice come out after it is enabled again, out of time
       with the video, so software changes ``SLICE_ENABLE`` between frames.
       Pixels presented while the slice clock is stopped are dropped, except
       the one in the last cycle before it restarts, which is taken. Software
       clears the slice's ``CTRL.readout_en`` and waits for top ``STATUS`` bit
       ``i`` to read 0 before it disables slice ``i``.
   * - Write to all slices
     - Written in every enabled slice. Disabled slices are skipped without an
       error and must be written again once enabled. ``cfg_err`` is set if any
       enabled slice reports ``cfg_rerr`` or no slice is enabled. All slices
       share one register map, so the write lands in all enabled slices or in
       none.
   * - Register access while a slice clears or reads out
     - Served normally. ``STATUS[2]`` reads 1.
   * - Request during a core reset
     - Answered with ``cfg_err``, no effect (section 7.3).

9. After reset
==============

The first access and transfer after each reset behave as the following table
shows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - First access and transfer after it
   * - ``rst_n``
     - The top's core logic leaves reset three ``clk`` edges after the first
       edge that samples ``rst_n`` high, and the slices one edge later. The
       pixel on ``pix_*`` in the cycle that ends at the third edge after that
       first edge is the first one taken, or the one a cycle later if the
       synchronizer resolves late. Earlier pixels are ignored. A register
       request is served normally from the first cycle after the responder
       leaves reset, and every register reads its reset value. Each slice
       then clears its macros for 128 cycles, a frame that starts meanwhile is
       not accumulated, and the first record carries ``first_after_reset``.
   * - ``reg_rst_n``
     - The front end leaves reset three ``reg_clk`` edges after the first edge
       that samples ``reg_rst_n`` high. A request raised during the reset, or
       in the first cycle after it, after ``cfg_req`` had been low, is served
       normally, except that a request raised in the first three ``reg_clk``
       cycles after ``reg_rst_n`` falls can be accepted before the front end
       takes the reset, and is then answered as section 7.3 gives for an
       accepted request. A request that was accepted before the reset and is
       still high is answered with ``cfg_err`` and no access, and the front end
       then waits for ``cfg_req`` to fall.
   * - both
     - Each as above. A request that reaches the core before the core leaves
       reset is answered with ``cfg_err``.
