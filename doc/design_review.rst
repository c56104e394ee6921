Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it: area and pins against the floorplan, timing budgets
across boundaries and corners, clock and power plans, and the design's own
hazards. Each row gives the failing case, its severity, the fix, and the test
or run that covers it. R15 to R17 come from the same kind of review of the
specification, when the unit interfaces were fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - AV1 codes ``all_zero``, the transform type and the coefficients in one
       stream per tile. With the tile data arriving only here, the block-syntax
       decoder cannot read the next block's ``all_zero``.
     - serious
     - The tile data is the coefficient substream. The command carries size,
       type, plane, quantizer context and DC-sign context. The integration
       notes state the split.
     - model and testbench use this format (every case)
   * - R2
     - 8x8 coding blocks with chroma swap class twice per block. A serial
       write-back and reload of 38 words costs about 160 cycles per block
       against about 103 cycles per 8x8 block at 8K60 over four tiles.
     - serious
     - Luma and chroma classes in different banks, write-back and reload at
       once (about 40 cycles). The swap for the next block overlaps the sign
       and Golomb pass.
     - bench run ``swap_alternate`` (cycles per block), ``class_swap_cycles``
       in the workload
   * - R3
     - A registered ready input loses or repeats beats when ready drops.
     - serious
     - Each ready input drives the advance of a two-entry output buffer.
     - bench run with random ready on ``coef_ready`` and ``cdf_out_ready``
   * - R4
     - The 11-symbol end-of-block CDF (150 bits and a counter) does not fit one
       store word, and a store read plus compare misses the cycle.
     - serious
     - The block's end-of-block and DC-sign CDFs are staged in a register
       before the end-of-block symbol, two words where needed.
     - bench case ``eob_sizes`` (every size up to 1,024 positions)
   * - R5
     - Two cycles a symbol plus any stall exceeds the 2.0 target.
     - serious
     - CDFs come from a prefetch register; up to three candidate contexts are
       read ahead and the compare selects one. A remaining stall is counted
       and listed.
     - workload run, ``cycles_per_symbol`` and ``fwd_stalls``
   * - R6
     - Compare straight from the register file needs about 1,150 ps.
     - serious
     - Compare from the prefetch register, carry-save products and compares,
       SLVT allowed on this path.
     - placed timing at SS
   * - R7
     - A legal 32x32 block can need more deferred storage than one buffer.
     - serious
     - The block may spill into the second buffer once reconstruction releases
       it. Beyond the limit the pass sets ``deferred_overflow`` and keeps the
       stream in step.
     - bench case ``large_levels``
   * - R8
     - A main reset in mid-tile leaves the tile DMA out of step.
     - serious
     - After a main reset no tile word is taken before a tile start, and words
       are counted against the length. The integration notes require the
       neighbors to restart.
     - bench run with a main reset in mid-tile and in mid-save
   * - R9
     - A second region swap overwrites a snapshot still being saved.
     - serious
     - The load engine never writes a region that the save engine has not
       drained.
     - bench case ``save_twice`` with ``cdf_out_ready`` held low
   * - R10
     - A packet in the first ring cycle after reset is lost.
     - serious
     - ``ring_in_ready`` and ``ring_out_valid`` registered and low in reset.
     - bench access in the first cycle after each reset
   * - R11
     - A register access in flight at a main reset never ends.
     - serious
     - The node ends it with an error once it sees the main reset; the main
       side takes a new request only after seeing the request low.
     - bench run with a main reset during a register write
   * - R12
     - The ring's 300 ps hold uncertainty needs about 275 ps of delay per path,
       and with ``scan_en`` held at 1 the flow leaves gated scan links
       unrepaired.
     - serious
     - Ring registers few and ungated, ``scan_en`` free in the flow's
       constraints, room for delay cells by the ring pins.
     - ``signoff run``, hold at FF in ``shift``
   * - R13
     - Hold, tree and repair cells are missing from the cell budget.
     - serious
     - The budget counts placed cells; ``LOOKAHEAD`` is set from the first
       placement.
     - cell counts at synthesis and placement in runs/
   * - R14
     - M7 straps can only be minimum width between reserved tracks.
     - minor
     - No M7 straps; M6 joins M8 through via stacks clear of reserved tracks.
     - M7 track usage report, IR run
   * - R15
     - Reconstruction emits raster order, but the sign and Golomb pass writes
       in scan order. With sign bits and Golomb codes packed in bitstream
       order, the bits of a position cannot be found without a per-position
       offset, which no memory holds.
     - serious
     - Signs go into the level-map entry (bit 4) by read-modify-write. Golomb
       values are stored one word each at their raster rank among the block's
       level-15 positions, so reconstruction reads them in order. The deferred
       limit becomes 512 values per block (256 without a spill).
     - bench case ``large_levels`` (spill and overflow)
   * - R16
     - Positions at or beyond the end of block must read as zero, and clearing
       a 128-word level map costs up to 128 cycles per block.
     - moderate
     - Each level-map buffer keeps a written flag per word, cleared when a
       block claims it; an unwritten word reads as zero.
     - every case with small eob in large blocks (``eob_sizes``)
   * - R17
     - Four identical hardened copies sit on one ring, so a fixed node
       address would need a strap per copy.
     - moderate
     - Requests carry a hop count; the node whose count is zero takes the
       request.
     - bench ring master (every run)
