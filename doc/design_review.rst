.. ============================================================================
.. design_review.rst : findings of the plan's review and their cover
.. ============================================================================

==================
IPR design review
==================

1 Findings
==========

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each finding below changed the plan, and
each has a bench run, a model case or a flow run that covers it. Bench runs
are named by their plusarg (``+test=NAME``) and cases by their folder under
``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - A top field macroblock under a frame pair reads pair row 30, which is
       row 14 of the bottom frame macroblock. Keeping only block bottom rows
       left wrong data in the row-30 macros.
     - High
     - The W stage also captures luma row 14 and chroma row 6 of a bottom
       frame macroblock, and the last row of a top field macroblock, into a
       row-30 staging register written with the pair's column.
     - Case ``mbaff_edges`` (field pair under a frame pair, every intra kind
       that reads the above row), run ``+test=mbaff_edges``.
   * - 2
     - An 8x8 weight of 150 at QP 29 gives a level scale of 8,700, over the
       13-bit range. The largest, 255 x 58 = 14,790, needs 14 bits.
     - High
     - Quantizer lanes are 16 x 14 bits with a 30-bit product.
     - Case ``iq_extremes`` (8x8 lists of 255 at QP 29 and 51), run
       ``+test=iq_extremes``, and the model's level-scale self-check.
   * - 3
     - Plane mode in macroblock 5 of a row needs the old last sample of
       column 4, which macroblock 4 overwrote. The first pair of a row kept a
       stale column from the previous pair's above-right read.
     - Medium
     - Each pair keeps the last samples of the column before its above
       column as its above-left. The first pair of a row reads columns 0 and
       1 after the previous pair's write.
     - Cases ``mbaff_edges`` (widths 1 and 2) and ``wide`` (widths 120 and
       128), runs ``+test=mbaff_edges`` and ``+test=wide``.
   * - 4
     - Blocks 4 and 12 are rebuilt before blocks 3 and 11 in the ten-step
       order. A select that uses whatever samples exist mispredicts diagonal
       down-left and vertical-left on blocks 3, 7, 11 and 13.
     - Medium
     - Availability follows the standard's rule for the block index in
       decoding order.
     - Case ``block_modes`` (modes 3 and 7 on blocks 3, 7, 11, 13 and on
       8x8 blocks 1 and 3), run ``+test=block_modes``.
   * - 5
     - A core reset after 10 of 24 beats of an inter macroblock, with motion
       compensation not reset, shifted every later inter macroblock.
     - High
     - ``inter_mb_start`` and ``inter_pic_start`` frame the inter stream.
       After a core reset both inputs discard beats up to a picture start.
     - Run ``+test=core_reset``.
   * - 6
     - A matrix write held during a picture blocked the only handshake, and
       a picture without its last macroblock then deadlocked the port.
     - High
     - Every access is acknowledged within a bounded time. A setting write
       while a picture is open is dropped and sets ``DROPPED``. A header
       that opens a picture inside an open one ends it and sets
       ``TRUNCATED``.
     - Runs ``+test=regs_during_pic`` and ``+test=cfg_reset``.
   * - 7
     - Above 8 lanes the residual buffer and the 4x4 transform take 8 levels
       a cycle, so the extra lanes idle.
     - Medium
     - 8 lanes are built. 4 and 16 lanes are accepted and run only to show
       equal results.
     - ``make sim-lanes4`` and ``make sim-lanes16`` against the model's
       cases.
   * - 8
     - About 900 macro inputs need 63 ps of hold at FF with no delay cells
       in the approved list, so 3 to 5 buffers an input.
     - Medium
     - The macros are clocked about 40 ps ahead of the registers that drive
       them. The size estimate carries a line for hold buffers.
     - Flow run record of the first full pass: hold buffers by class and the
       macro clock offset.
   * - 9
     - Eight 16.72 um macros in back-to-back pairs left pin gaps of 12.25 um,
       under the 14 um below which rows get no taps.
     - Medium
     - Face-to-face pairs share one channel each, two by two in the
       south centre. The channel is 14.58 um wide, since 14.1 um left rows
       of 13.93 um that the tap command removed.
     - ``make check-floorplan`` in CI (keep-outs, row lengths, macro
       orientation) and the placed layout picture in ``runs/``.

One note was recorded without a fault. Between reserved M7 tracks only
0.032 um straps fit, because the next legal width, 0.16 um, needs 0.072 um of
spacing. M7 therefore carries only via landings or minimum-width straps.

2 Second review
===============

A second review of the plan against the requirements worked four cases at
the picture and reset boundaries. Each held for the plan and for the first
RTL, and each bench run below failed on that RTL. The fixes are specified
in the interface document and the runs now pass.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 10
     - The last macroblock of a truncated picture never arrives, and the
       next picture's opening header waits for ``START``. The truncated
       picture stays open, so the host's settings for the next picture are
       dropped and it cannot load them.
     - High
     - An opening header closes an open picture at the input at once,
       before ``START``, and sets ``TRUNCATED``. A complete picture that is
       still draining is never marked.
     - Run ``+test=truncation``, both parts (truncated picture, and a
       complete picture held by ``recon_ready``).
   * - 11
     - A core reset loses the first inter macroblock of the next picture.
       The inter port resumes one picture later than the coefficient port,
       and the next picture takes the samples of the one after it.
     - High
     - Headers carry ``pic_id`` and inter beats ``inter_pic_id``. Buffered
       inter macroblocks of an earlier picture are discarded, and a picture
       whose samples were lost is built from zero samples and sets
       ``INTER_LOST``.
     - Run ``+test=inter``, core resets with the inter stream behind and
       ahead of the coefficient stream.
   * - 12
     - After a truncated picture the next picture's first block looks like
       the next macroblock of the truncated one, so the deblocking position
       is off by the missing macroblocks.
     - High
     - ``recon_pic_start`` marks the first block of every picture.
     - Every run compares ``recon_pic_start`` on every block, and the
       protocol checker flags it on any block but the first of a
       macroblock.
   * - 13
     - A ``START`` write whose request is still high across a core reset is
       performed again after the reset, so the next picture opens with the
       old settings.
     - High
     - A request that is high when a core reset ends is acknowledged
       without being performed and sets ``ABORTED``.
     - Run ``+test=core_reset``, ``START`` and settings writes held across
       a core reset, and an access in the first ``cfg_clk`` cycle after
       the release. The same run starts
       with a power-up whose core reset ends before the first ``cfg_clk``
       edge and checks that ``ABORTED`` stays 0. Run ``+test=cfg_reset``
       ends with 16 tries that check the same after both resets fall
       together on a request, which the host drops with the port reset.
