.. ============================================================================
.. interface.rst : ports, stream formats and registers of ipr
.. ============================================================================

=====================
IPR interface
=====================

1 Ports
=======

The unit has one interface on each die edge. Every data input goes straight
into a flop and every output comes straight from a flop. Each valid/ready
input has a two-entry skid buffer, so ``*_ready`` is driven by a flop. The
following table lists the ports.

============================  =====  ======  ========  ==========================================
Port                          Dir    Width   Clock     Function
============================  =====  ======  ========  ==========================================
``clk``                       in     1                 Core clock, 864 MHz
``rst_n``                     in     1       async     Core reset, active low
``cfg_clk``                   in     1                 Register-port clock, 50 MHz
``cfg_rst_n``                 in     1       async     Register-port reset, active low
``coef_valid``                in     1       clk       Coefficient beat valid
``coef_ready``                out    1       clk       Coefficient beat accepted
``coef_header``               in     1       clk       Beat is a macroblock header
``coef_data``                 in     128     clk       Header or eight levels
``inter_valid``               in     1       clk       Inter beat valid
``inter_ready``               out    1       clk       Inter beat accepted
``inter_mb_start``            in     1       clk       First beat of a macroblock
``inter_pic_start``           in     1       clk       First beat of a picture
``inter_pic_id``              in     3       clk       Picture number of the beat, modulo 8
``inter_data``                in     128     clk       One 4x4 block of inter samples
``recon_valid``               out    1       clk       Reconstructed block valid
``recon_ready``               in     1       clk       Reconstructed block accepted
``recon_block``               out    5       clk       Block index (table 4)
``recon_pic_start``           out    1       clk       First block of a picture
``recon_mb_end``              out    1       clk       Last block of a macroblock
``recon_pic_end``             out    1       clk       Last block of a picture
``recon_data``                out    128     clk       One 4x4 block of samples
``reg_req``                   in     1       cfg_clk   Register request
``reg_we``                    in     1       cfg_clk   Write when 1, read when 0
``reg_addr``                  in     8       cfg_clk   Word address
``reg_wdata``                 in     32      cfg_clk   Write data
``reg_ack``                   out    1       cfg_clk   Register acknowledge
``reg_rdata``                 out    32      cfg_clk   Read data, valid while ``reg_ack`` is 1
``scan_en``                   in     1                 Scan shift enable, 0 in functional mode
``scan_in``                   in     16                Scan chain inputs
``scan_out``                  out    16                Scan chain outputs
============================  =====  ======  ========  ==========================================

A transfer takes place on a rising edge of ``clk`` where both valid and ready
are 1. A source must hold valid and its data until the transfer. Ready may
fall without a transfer.

2 Coefficient stream
====================

2.1 Macroblock header
---------------------

A beat with ``coef_header`` set is a macroblock header. Its fields are listed
in the following table. Reserved bits are sent as 0.

==========  ================  ====================================================
Bits        Field             Meaning
==========  ================  ====================================================
[2:0]       ``kind``          0 intra 4x4, 1 intra 8x8, 2 intra 16x16, 3 PCM,
                              4 inter, 5 skip; 6 and 7 are not sent
[3]         ``field``         Field macroblock: field scan, and field neighbors
                              in an MBAFF picture. Set for every macroblock of a
                              field picture.
[4]         ``bottom``        Bottom macroblock of an MBAFF pair
[5]         ``pic_first``     First macroblock of a picture
[6]         ``pic_last``      Last macroblock of a picture
[7]         ``t8x8``          8x8 transform (set for intra 8x8, may be set for
                              inter)
[9:8]       ``chroma_mode``   Intra chroma mode: 0 DC, 1 horizontal,
                              2 vertical, 3 plane
[73:10]     ``modes``         Intra 4x4: mode of block k in bits [4k+13:4k+10].
                              Intra 8x8: mode of 8x8 block k in the same place,
                              k = 0 to 3. Intra 16x16: mode in [11:10].
[99:74]     ``coded``         Coded-block mask (table 3)
[105:100]   ``qp_y``          QP of luma, 0 to 51
[111:106]   ``qp_cb``         QP of Cb after the chroma QP table, 0 to 51
[117:112]   ``qp_cr``         QP of Cr after the chroma QP table, 0 to 51
[118]       ``av_left_top``   Left pair's top macroblock available (in a picture
                              that is not MBAFF, the left macroblock)
[119]       ``av_left_bot``   Left pair's bottom macroblock available (not MBAFF:
                              equal to bit 118)
[120]       ``av_above``      Above neighbor available
[121]       ``av_above_r``    Above-right neighbor available
[122]       ``av_above_l``    Above-left neighbor available
[123]       ``left_field``    Left pair is a field pair
[124]       ``above_field``   Above pair is a field pair
[127:125]   ``pic_id``        Picture number modulo 8, the same in every header
                              of a picture and one more than in the picture
                              before
==========  ================  ====================================================

The availability bits are those of the standard's neighbor derivation
(6.4.10 and table 6-4) for the current macroblock: a neighbor is unavailable
outside the picture, in another slice, or, under constrained intra
prediction, when it is not intra coded. For the above, above-right and
above-left bits the neighbor is the macroblock that table 6-4 gives for the
current macroblock's position and field flag (for a bottom frame macroblock,
the above neighbor is the top macroblock of its own pair). In an MBAFF
picture both left bits refer to the two macroblocks of the left pair.

2.2 Levels
----------

Levels follow the header in 16-bit two's complement, eight a beat, level j of
a beat in bits [16j+15:16j]. Each coded 4x4 block sends 16 levels (two beats)
in scan order, zigzag for a frame macroblock and field scan for a field
macroblock. An 8x8 block sends its 64 levels (eight beats) in the 8x8 zigzag
or field scan, at the place of its first 4x4 block. In an intra 16x16 AC
block and in a chroma AC block, level 0 is sent as 0 and is ignored. Blocks
that the mask marks uncoded send nothing. Blocks are sent in this order:

1. Luma DC of intra 16x16 (16 levels in scan order), if coded.
2. Luma blocks 0 to 15 in block index order.
3. Chroma DC, if coded, as one beat: levels 0 to 3 are the Cb DC in raster
   order of the 2x2 array, levels 4 to 7 the Cr DC.
4. Chroma AC blocks, Cb 0 to 3 then Cr 0 to 3.

The coded-block mask has the bits listed below, relative to bit 74 of the
header. For an 8x8 block the four bits of its 4x4 blocks are equal.

===========  ==================================================
Mask bits    Block
===========  ==================================================
[0]          Luma DC of intra 16x16
[16:1]       Luma 4x4 block 0 to 15
[17]         Chroma DC, Cb and Cr together
[25:18]      Chroma AC block, Cb 0 to 3 then Cr 0 to 3
===========  ==================================================

A PCM macroblock sends no mask. Its header is followed by 48 beats of 384
samples as 16-bit levels of value 0 to 255: luma blocks 0 to 15, then Cb 0 to
3 and Cr 0 to 3, each block in raster order (sample (x, y) is level 4y + x of
the block). A skip macroblock sends no levels.

The arithmetic is exact for every stream that the standard allows. A level
whose dequantized value or transform intermediate leaves the 16-bit range
that the standard requires of a conforming stream gives an unspecified
sample, never a hang.

2.3 Block index
---------------

Luma 4x4 block k lies at x = 8(k[2]) + 4(k[0]), y = 8(k[3]) + 4(k[1]) of the
macroblock, which is the standard's 4x4 luma block order. Chroma block k
(0 to 3) lies at x = 4(k[0]), y = 4(k[1]) of its 8x8 component. The block
index on ``recon_block`` is listed in the following table.

===========  ==================================================
Index        Block
===========  ==================================================
0 to 15      Luma 4x4 blocks
16 to 19     Cb blocks 0 to 3
20 to 23     Cr blocks 0 to 3
===========  ==================================================

3 Inter stream and output stream
================================

An inter or skip macroblock takes exactly 24 inter beats, one 4x4 block each,
in block index order, in the order of those macroblocks in the coefficient
stream. Sample (x, y) of a block is in bits [8(4y+x)+7:8(4y+x)], in field rows
for a field macroblock. ``inter_mb_start`` is 1 on block 0 of each macroblock
and ``inter_pic_start`` on block 0 of the first inter or skip macroblock of a
picture. Intra and PCM macroblocks take no inter beats. ``inter_pic_id`` is
the ``pic_id`` of the picture that the beat belongs to, on every beat.

The port frames macroblocks by these flags. After a core reset it discards
beats up to the first beat with ``inter_pic_start`` (section 5). From then
on, every beat with ``inter_mb_start`` or ``inter_pic_start`` set is block 0
of a new macroblock, whatever the block count of the current one. A
macroblock that such a beat cuts short after 1 to 23 blocks is still buffered
as one inter macroblock and is paired as in section 3.1. An unflagged beat
that arrives where a block 0 is due, because the current macroblock already
has 24 blocks, is discarded, and so is every further unflagged beat up to the
next flagged one. Each beat discarded in this way sets ``INTER_LOST``.
Beats discarded after a core reset, up to ``inter_pic_start``, set no status
bit. A macroblock whose first beat was lost upstream is therefore dropped
whole. A stream that keeps the order above loses no beat and sets no status
bit.

A macroblock counts as buffered once its 24th block has arrived, or once the
flagged beat that cuts it short has arrived. An inter macroblock is thus
reconstructed only after all of its beats are in, and a macroblock cut short
at the end of a stream waits for the next flagged beat. The buffer holds 120
blocks and up to eight complete or cut macroblocks, so a run of short
macroblocks can hold ``inter_ready`` low before the blocks fill it.

Each reconstructed block leaves as one beat with the same sample layout and
its index on ``recon_block``. Macroblocks leave in the order of their
headers. Within a macroblock the 24 blocks can leave in any order, each
exactly once, and ``recon_mb_end`` is 1 on the last of them.
``recon_pic_end`` is 1 on the last block of a macroblock whose header had
``pic_last`` set. ``recon_pic_start`` is 1 on the first block to leave of a
macroblock whose header had ``pic_first`` set, so it marks the start of every
picture, a picture after a truncated one included. The receiver restarts its
macroblock position there. ``recon_ready`` can be held low for any time
without loss.

3.1 Picture numbers
-------------------

Each inter macroblock is tagged at the input with the ``inter_pic_id`` of
its first beat. An inter or skip macroblock of picture P uses the oldest
buffered inter macroblock, after these rules are applied to it in turn:

1. A buffered macroblock of an earlier picture, that is with (P - id) mod 8
   from 1 to 4, is discarded, without a status bit.
2. A buffered macroblock of picture P is used. If it was cut short, its
   samples count as lost. The macroblock is then reconstructed with inter
   samples of 0, ``INTER_LOST`` is set and the blocks of the cut macroblock
   are discarded.
3. A buffered macroblock of a later picture, that is with (id - P) mod 8 from
   1 to 3, is kept for its own picture. Picture P's samples are lost, so the
   macroblock is reconstructed with inter samples of 0 and ``INTER_LOST`` is
   set.

Rules 1 and 3 treat a macroblock cut short like any other. While no inter
macroblock is buffered, reconstruction waits. In a stream that keeps the
order of section 3, rule 2 always applies to a complete macroblock. Rules 1
and 3 apply after a core reset, where the two streams resume at different
pictures, and after the inter stream has lost or cut macroblocks.

4 Register port
===============

4.1 Handshake
-------------

The port is a four-phase handshake on ``cfg_clk``:

1. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds them until ``reg_ack`` rises.
2. The unit captures the request on ``cfg_clk``, passes it through a
   two-stage synchronizer to ``clk``, copies address and data, performs the
   access in one ``clk`` cycle and raises its acknowledge, which returns
   through a two-stage synchronizer. ``reg_ack`` rises with ``reg_rdata``
   holding the read value.
3. The host drops ``reg_req``. The unit drops ``reg_ack`` once the fall has
   crossed both ways, and only then takes a new request.

An access is never held back by the datapath. From the rise of ``reg_req`` to
the rise of ``reg_ack`` takes at most 4 ``cfg_clk`` cycles plus 4 ``clk``
cycles when ``rst_n`` is high. After a register-port reset, the time counts
from the second rising edge of ``cfg_clk`` after ``cfg_rst_n`` rises, if
``reg_req`` rose before it.

4.2 Register map
----------------

The registers are 32 bits wide at word addresses. A read of an address not
listed returns 0, and a write to it is acknowledged and ignored. Bits that
the table does not list read 0 and ignore writes. The following table lists
the registers and their values after a core reset.

=========  =============  ======  ============  ==========================================
Address    Name           Access  Reset         Function
=========  =============  ======  ============  ==========================================
0x00       ``ID``         R       0x4950_5201   Identification
0x01       ``CTRL``       W/R     0x0000_0000   Bit 0 ``START``: writing 1 arms the next
                                                picture, and writing 0 has no effect.
                                                It reads 1 while armed
0x02       ``STATUS``     R/W1C   0x0000_0000   Bit 0 ``PIC_OPEN`` (R), bit 1 ``START``
                                                (R), bit 4 ``DROPPED`` (sticky, write 1
                                                to clear), bit 5 ``TRUNCATED`` (sticky,
                                                write 1 to clear), bit 6 ``ABORTED``
                                                (sticky, write 1 to clear), bit 7
                                                ``INTER_LOST`` (sticky, write 1 to clear)
0x03       ``PIC_CFG``    R/W     0x0000_0177   Bits [6:0] ``WIDTH_M1``: picture width in
                                                macroblocks minus 1. Bit 8 ``MBAFF``
0x04       ``MB_COUNT``   R       0x0000_0000   Bits [15:0]: macroblocks whose last block
                                                has left (section 4.3), modulo 65536
0x40-0x57  ``SL4``        R/W     0x1010_1010   4x4 scaling lists 0 to 5, four words each
0x58-0x67  ``SL8_INTRA``  R/W     0x1010_1010   8x8 scaling list, intra luma
0x68-0x77  ``SL8_INTER``  R/W     0x1010_1010   8x8 scaling list, inter luma
=========  =============  ======  ============  ==========================================

The 4x4 lists are, in order, intra Y, intra Cb, intra Cr, inter Y, inter Cb
and inter Cr, so list m starts at 0x40 + 4m. Every list holds its weights in
raster order of the block (the host undoes the zigzag of the bitstream), and
byte b of word i holds weight 4i + b. A weight of 0 is not written. Intra,
PCM aside, and inter or skip macroblocks use the intra and inter lists.

4.3 Pictures
------------

A picture opens when a header with ``pic_first`` is accepted, which happens
only while ``START`` is armed, and accepting it clears ``START``. Such a
header waits at the port while ``START`` is not armed. ``START`` may be
written while a picture is still open, so that the next one follows without
a gap. A picture closes when the last block of its ``pic_last`` macroblock
has left. ``PIC_OPEN`` is 1 while any picture is open or any accepted
macroblock has not left. A macroblock counts as left, for ``PIC_OPEN`` and
``MB_COUNT``, two ``clk`` cycles after the transfer of its last block.

Outside a picture, that is after a ``pic_last`` header or a reset, the
coefficient port accepts and discards every beat until a header with
``pic_first``. A ``pic_first`` header that arrives before the open picture's
``pic_last`` header ends that picture at the input at once, whether
``START`` is armed or not, and sets ``TRUNCATED``. A ``pic_first`` header
that arrives where level beats of a macroblock are still due also ends
that macroblock, which leaves with all 24 blocks and unspecified samples.
The header then waits for ``START`` as any other. The truncated picture's
accepted macroblocks are reconstructed and leave without ``recon_pic_end``,
and its missing macroblocks are not produced. ``PIC_OPEN`` therefore falls
once they have left, and the host can load the next picture's settings. A
picture whose ``pic_last`` header was accepted is complete, so a
``pic_first`` header that arrives while its blocks drain waits for ``START``
and sets no status bit.

``WIDTH_M1`` and ``MBAFF`` are read when a picture opens. The unit counts
the macroblock position from them: in an MBAFF picture the column advances
after each bottom macroblock, otherwise after each macroblock, and it
returns to 0 after the last column and at ``pic_first``.

4.4 Requests that meet
----------------------

The following table gives the outcome wherever two requests can meet on one
register or resource.

==================================================  ==========================================
Case                                                Outcome
==================================================  ==========================================
Write to ``PIC_CFG`` or a scaling list while        Dropped, ``DROPPED`` set, acknowledged
``PIC_OPEN`` is 1                                   as usual
Write of ``START`` while a ``pic_first`` header     The header is accepted in a later cycle
waits                                               than the write, and ``START`` reads 0
                                                    after it
Write of 1 to a sticky bit of ``STATUS`` in the     The set wins; the bit stays 1
cycle the unit sets it
Above-row memory read against write                 Never in the same cycle: the schedule
                                                    keeps at most three accesses a pair
                                                    apart, and the read of a column is after
                                                    its write
Residual buffer full                                ``coef_ready`` falls; no beat is lost
Inter buffer full                                   ``inter_ready`` falls; no beat is lost
Residual or inter data not yet there                Reconstruction waits; no block issues
                                                    before its data
Output back-pressure                                Blocks are issued against output credits,
                                                    so an issued block always completes;
                                                    issue stops while no credit is left
Core reset during an access                         Acknowledged after the reset ends
                                                    without being performed, ``ABORTED`` set,
                                                    read data 0, unless its acknowledge was
                                                    already crossing (section 5)
Request high when a core reset ends, whether or     Acknowledged without being performed,
not it was performed before the reset               ``ABORTED`` set, read data 0. Where its
                                                    acknowledge was already up or crossing,
                                                    ``ABORTED`` is set too (section 5). Only
                                                    a request that rises after the release
                                                    is performed
``pic_first`` header while the open picture's       The open picture ends at the input and
``pic_last`` header was never accepted              ``TRUNCATED`` is set, before ``START``
Inter macroblock of another picture at the head     Section 3.1
of the inter buffer
==================================================  ==========================================

5 Resets
========

The two resets are asynchronous to assert and are released through a
two-stage synchronizer in their own domain.

A core reset (``rst_n`` low) clears the datapath, the buffers, the open
picture, ``START``, the status bits and the settings to the values of table
4.2. From the first rising edge of ``clk`` after ``rst_n`` falls until its
release has passed the synchronizer, ``coef_ready`` and ``inter_ready`` are
0 and ``recon_valid`` is 0. A transfer on that edge counts as made before
the reset. After it the coefficient port discards beats up to a header with
``pic_first``, and the inter port discards beats up to one with
``inter_pic_start``, because the upstream units need not be reset with the
unit. The picture numbers of section 3.1 then pair each picture with its
own inter samples.

A register request that is high when a core reset ends is acknowledged
without being performed, even where the core performed it before the
reset, and sets ``ABORTED``. A write of ``START`` held across a core reset
therefore arms no picture twice. A request counts as held when its capture
on ``cfg_clk`` (step 2 of section 4.1) took place before ``rst_n`` rose and
no register-port reset has cleared it since, so a request raised in the
first ``cfg_clk`` cycle after the release is performed. The host reloads the settings after a core reset in any case,
since the reset returns them to table 4.2, and repeats the access that
``ABORTED`` reports.

A core reset can also fall while the acknowledge of an access that the
core has already performed is crossing to ``cfg_clk``. ``reg_ack`` then
still rises and stays at 1 until ``reg_req`` falls. If ``reg_req`` is still
1 when the reset ends, ``ABORTED`` is set as well and the read data can be
0. Otherwise the read data is that of the access. A request counts as still
high until its fall has been captured on ``cfg_clk`` or a register-port
reset has cleared it, so one dropped in the last ``cfg_clk`` cycle before
the release also sets ``ABORTED``.
``reg_ack`` never rises for a request that has already fallen.

A register-port reset (``cfg_rst_n`` low) clears only the ``cfg_clk``
handshake registers, so ``reg_ack`` is 0 after it. The host holds
``reg_req`` at 0 while ``cfg_rst_n`` is low. An access that the core has
already copied completes in the core, and its acknowledge is not delivered.
The core returns to idle once the request, now 0, has crossed. A request
raised in the first cycle after the release is served normally, with the
time of section 4.1 counted from the second rising edge of ``cfg_clk``
after ``cfg_rst_n`` rises. The request into the core is held at 0 from the
moment ``cfg_rst_n`` falls, without waiting for a ``cfg_clk`` edge. A
request that the register-port reset clears, or the power-up state of the
capture register, therefore never counts as held across a core reset that
ends before ``cfg_clk`` has had an edge, and ``STATUS`` reads 0 after both
resets in either order.

In ``shift`` mode both clocks carry the scan clock, ``scan_en`` is 1 and both
resets are held high. ``scan_out`` is 0 in functional mode only when the
chains hold zeros, so it carries no meaning there.
