Soure-CDEC specification
========================

Soure-CDEC decodes the transform coefficients of AV1 tiles. One copy sits in
each of the four tile decoders of the 8K decoder SoC. For every transform block
the block-syntax decoder sends a command, and the block decodes the end of
block, levels, signs and Golomb remainders from the tile's arithmetic-coded
coefficient substream, then sends signed levels to the inverse transform, up
to four per cycle. The block is hardened on ASAP7 as one flat level,
``cdec``, with its main clock ``clk`` at 800 MHz and a register ring on its
own 100 MHz clock ``ring_clk``.

Ports, packet formats and registers are in the interface specification
(Soure-CDEC interface, doc/interface.rst in this repository). This document
gives the decoding procedure, the memories, the clocks and the floorplan.

Data flow
---------

A block passes through three stages.

1. The base-range pass decodes the end-of-block position, then the base and
   range levels from the last scan position back to the first.
2. The sign and Golomb pass decodes, in forward scan order, the sign of every
   nonzero level and the Golomb remainder of every level that reached 15.
3. Reconstruction joins levels, signs and remainders and emits the coded area
   of the block in raster order, zeros included, four levels a beat.

The first two stages share one arithmetic decoder and run strictly in bitstream
order. Reconstruction has its own ports into the ping-pong level map and
deferred-bit buffer, so it overlaps the next block's passes. Blocks leave the
coefficient port in command order.

Coefficient substream
---------------------

In this SoC the block-syntax decoder and Soure-CDEC each own an arithmetic
decoder. The tile data that reaches this block is the tile's coefficient
substream: one arithmetic-coded stream per tile, holding, for each block
command of the tile in command order, the syntax elements below and nothing
else. The block-syntax decoder keeps the all-zero flags, the transform types
and the above and left level contexts.

The substream is coded with the scan orders and context offsets given here,
which are not AV1's, so its producer must code with them. For example, AV1's
``Default_Scan_4x4`` starts 0, 1, 4, 8, 5, 2 (zig-zag), while the
two-dimensional scan here starts 0, 4, 1, 8, 5, 2, and the two-dimensional
context offsets of the square sizes are used for every size.

Transform sizes and classes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tx_size`` follows AV1's enumeration of the 19 sizes.

===== ======= ===== ======= ===== =======
Code  Size    Code  Size    Code  Size
===== ======= ===== ======= ===== =======
0     4x4     7     8x16    14    16x4
1     8x8     8     16x8    15    8x32
2     16x16   9     16x32   16    32x8
3     32x32   10    32x16   17    16x64
4     64x64   11    32x64   18    64x16
5     4x8     12    64x32
6     8x4     13    4x16
===== ======= ===== ======= ===== =======

Sizes are width x height. Codes 19 to 31 are invalid. The coded area is
``cw = min(width, 32)`` columns by ``ch = min(height, 32)`` rows, so a block
has at most 1,024 coded positions. Position ``pos = row * cw + col``.

The size class is ``txSzCtx = (sqr + sqr_up + 1) >> 1``, where ``sqr`` is
log2 of the smaller side less 2 and ``sqr_up`` log2 of the larger side less 2.
It runs from 0 (4x4) to 4 (64x64).

``tx_type`` follows AV1's enumeration of the 16 types. Types 10 (V_DCT),
12 (V_ADST) and 14 (V_FLIPADST) are of the vertical class, types 11 (H_DCT),
13 (H_ADST) and 15 (H_FLIPADST) of the horizontal class, and all others of
the two-dimensional class.

Scan order
~~~~~~~~~~

Scan index ``c`` runs from 0 to ``cw * ch - 1``.

* Two-dimensional class: anti-diagonals ``d = row + col`` in increasing order,
  and within a diagonal increasing column (bottom-left to top-right).
* Horizontal class: raster order, row by row.
* Vertical class: column by column, each column top to bottom.

In every class each neighbor that a context reads comes later in the scan, so
it is decoded before the position that reads it.

Syntax of one block
~~~~~~~~~~~~~~~~~~~

``S(ctx)`` decodes an adaptive symbol with the CDF named, and ``L`` decodes a
bypass bit. ``level[pos]`` is zero before the block. ``area = cw * ch``.

End of block::

    eobMultisize = log2(area) - 4                  # 0 (16 positions) to 6 (1,024)
    eobPt = S(eob_pt[eobMultisize][ptype][class != 2D]) + 1
    eob = eobPt < 2 ? eobPt : (1 << (eobPt - 2)) + 1
    if eobPt >= 3:
        if S(eob_extra[eobPt - 3]): eob += 1 << (eobPt - 3)
        for i in 1 .. eobPt - 3:
            if L: eob += 1 << (eobPt - 3 - i)

The ``eob_pt`` CDF for ``eobMultisize`` m has ``m + 5`` symbols.

Base and range levels, for ``c = eob - 1`` down to 0, ``pos = scan[c]``::

    if c == eob - 1:
        level = S(coeff_base_eob[eob_ctx(c)]) + 1   # 3 symbols
    else:
        level = S(coeff_base[base_ctx(pos)])        # 4 symbols
    if level > 2:
        for k in 0 .. 3:
            br = S(coeff_br[br_ctx(pos)])           # 4 symbols
            level += br
            if br < 3: break
    level[pos] = level                               # 0 to 15

Signs and Golomb remainders, for ``c = 0`` up to ``eob - 1``,
``pos = scan[c]``::

    if level[pos] != 0:
        negative = (c == 0) ? S(dc_sign[ptype][dc_ctx]) : L
    if level[pos] == 15:
        length = 1
        while L == 0:
            length += 1                              # at most 20, see below
        x = 1
        repeat length - 1 times: x = (x << 1) | L
        level[pos] = x + 14

A Golomb prefix that reaches 20 zero bits is malformed (19 zero bits and a one
are a valid code of length 20). At the 20th zero bit the pass sets the error
``golomb_length``, stops reading that prefix, takes ``x = 1``, reads no
data bits and goes on with the next position.

As in AV1, the magnitude is kept to 20 bits, ``level[pos] &= 0xFFFFF``, after
the Golomb value is added. The output value of a position is ``level[pos]``,
negated when ``negative``.

Block result
~~~~~~~~~~~~

The block-syntax decoder needs two figures of every decoded block for the
contexts of later blocks: the all-zero flag's context reads the capped level
sums of the neighboring blocks, and the DC-sign context reads their DC signs.
Only this block knows the levels, so it returns them for each block command,
in command order::

    cul_level   = min(63, sum of level[pos] over c = 0 .. eob - 1)   # after the mask
    dc_category = 0 if level[0] == 0, 1 if the DC level is negative, 2 if positive
                                                                  # before the mask   # before the mask

These are AV1's ``culLevel`` and ``dcCategory``. As in AV1, the DC category
is taken before the mask, so a DC level whose Golomb value is ``2^20 - 14``
is sent as 0 but still counts as negative or positive by its sign. The sign
and Golomb pass forms both as it goes and hands the result to the result port
when it finishes the block. The interface specification gives the port and the rule
that a command depending on a result is sent only after that result.

Contexts
~~~~~~~~

Neighbor offsets (row, column) by class:

============== ============================================= ==========================
Class          base_ctx neighbors                            br_ctx neighbors
============== ============================================= ==========================
2D             (0,1) (1,0) (1,1) (0,2) (2,0)                 (0,1) (1,0) (1,1)
horizontal     (0,1) (1,0) (0,2) (0,3) (0,4)                 (0,1) (1,0) (0,2)
vertical       (0,1) (1,0) (2,0) (3,0) (4,0)                 (0,1) (1,0) (2,0)
============== ============================================= ==========================

A neighbor outside the coded area reads 0.

``eob_ctx(c)`` is 0 for ``c == 0``, 1 for ``c <= area / 8``, 2 for
``c <= area / 4`` and 3 otherwise.

``base_ctx(pos)``: ``mag`` is the sum over the base neighbors of
``min(level, 3)``, and ``m = min((mag + 1) >> 1, 4)``.

* 2D: 0 at ``pos == 0``. Otherwise ``m`` plus 1 where ``row + col == 1``,
  6 where ``row + col`` is 2 or 3, and 21 beyond.
* Horizontal: ``m + 26 + 5 * min(col, 2)``.
* Vertical: ``m + 26 + 5 * min(row, 2)``.

This gives 42 contexts (0 to 41). The two-dimensional offsets are AV1's for
square sizes, applied here to every size.

``br_ctx(pos)``: ``mag`` is the sum over the br neighbors of
``min(level, 15)``, and ``m = min((mag + 1) >> 1, 6)``. The context is ``m``
at ``pos == 0``. Otherwise it is ``m + 7`` where the position is near the
origin (2D: ``row < 2`` and ``col < 2``; horizontal: ``col == 0``; vertical:
``row == 0``) and ``m + 14`` elsewhere. This gives 21 contexts.

Arithmetic decoder
~~~~~~~~~~~~~~~~~~

The decoder is AV1's, in the form of the AV1 bitstream specification
(section 8.2, symbol decoding process). At a tile start with a length of
``sz`` bytes::

    numBits = min(sz * 8, 15)
    SymbolValue = ((1 << 15) - 1) ^ (f(numBits) << (15 - numBits))
    SymbolRange = 1 << 15
    SymbolMaxBits = 8 * sz - 15

Decoding a symbol with a CDF of N symbols::

    cur = SymbolRange
    symbol = -1
    do:
        symbol += 1
        prev = cur
        f = (1 << 15) - cdf[symbol]                 # cdf[N - 1] is 1 << 15
        cur = (((SymbolRange >> 8) * (f >> 6)) >> 1) + 4 * (N - symbol - 1)
    while SymbolValue < cur
    SymbolRange = prev - cur
    SymbolValue = SymbolValue - cur
    bits = 15 - floor(log2(SymbolRange))
    SymbolRange <<= bits
    numBits = min(bits, max(0, SymbolMaxBits))
    SymbolValue = (f(numBits) << (bits - numBits)) ^ (((SymbolValue + 1) << bits) - 1)
    SymbolMaxBits -= bits

``f(n)`` takes the next n bits of the tile, most significant first. Past the
tile's length it reads zeros and takes no tile word.

A bypass bit is a symbol with the fixed two-symbol CDF ``{1 << 14, 1 << 15}``,
which is not adapted.

An adaptive CDF of N symbols holds ``cdf[0 .. N-2]`` (15 bits each,
non-decreasing, since adaptation can make neighbors equal)
and a counter ``count`` (0 to 32). After each decode::

    rate = 3 + (count > 15) + (count > 31) + min(floor(log2(N)), 2)
    for i in 0 .. N - 2:
        if i < symbol: cdf[i] -= cdf[i] >> rate
        else:          cdf[i] += ((1 << 15) - cdf[i]) >> rate
    count += (count < 32)

This is AV1's adaptation, with ``tmp`` equal to ``1 << 15`` for
``i >= symbol`` and 0 below.

A tile end discards the rest of the tile's words. No trailing-bit check is
made.

CDF store
---------

Classes and contexts
~~~~~~~~~~~~~~~~~~~~

A class is a size class and plane type, ten in all. Every CDF of four symbols
or fewer takes one 64-bit half-word: ``cdf[i]`` in bits ``15*i+14 .. 15*i``
and ``count`` in bits 63 to 58, unused bits zero. The working set of a class
takes 39 words of 128 bits, which hold 78 half-words ``h``. Half-word ``h`` is
bits 63:0 of word ``h >> 1`` when ``h`` is even and bits 127:64 when it is odd.

===================== ================ ========= =======
CDF                   Half-words ``h`` Contexts  Symbols
===================== ================ ========= =======
``coeff_base``        0 to 41          42        4
``coeff_base_eob``    42 to 45         4         3
``eob_extra``         46 to 54         9         2
(unused)              55
``coeff_br``          56 to 76         21        4
(unused)              77
===================== ================ ========= =======

AV1 selects the range CDFs with ``min(txSzCtx, 3)``, so the 32x32 and 64x64
size classes of a plane adapt one common set of ``coeff_br`` CDFs. Words 0
to 27 of the working set are the class's own, and words 28 to 38 are the
range set of ``min(txSzCtx, 3)`` and the plane type.

The shared contexts of a plane type are the 14 ``eob_pt`` CDFs (seven sizes,
two contexts) and three ``dc_sign`` CDFs.

* An ``eob_pt`` CDF of up to nine symbols takes one 128-bit word,
  ``cdf[i]`` in bits ``15*i+14 .. 15*i`` and ``count`` in bits 127 to 122.
  The 10- and 11-symbol ones take two words, read as one 256-bit value with
  ``count`` in bits 255 to 250, the lower address holding bits 127:0.
* ``dc_sign[ctx]`` is a two-symbol CDF in half-word ``h = ctx`` of the
  dc-sign words.

Store layout
~~~~~~~~~~~~

The store has 1,024 words of 128 bits. Address bits 9:8 select the bank, and
each bank is two ``fakeram_256x64`` macros side by side (bits 127:64 and
63:0). Bit 9 selects the region and bit 8 the plane type (0 luma, 1 chroma).
One region is live and the other holds the frame-end snapshot. Within a bank:

============== ============================================================
Bank word      Contents
============== ============================================================
0 to 139       words 0 to 27 of size class ``t`` at ``28 * t``
140 to 183     range set ``r = min(t, 3)`` (working words 28 to 38) at
               ``140 + 11 * r``
192 to 209     ``eob_pt``: for ``m`` = 0 to 6 and ``ctx`` = 0, 1, at
               ``192 + e(m) + ctx * w(m)``, where ``w(m)`` is 1 for m < 5
               and 2 otherwise, and ``e(m)`` is ``2 * m`` for m < 5 and
               ``10 + 4 * (m - 5)`` otherwise
210, 211       ``dc_sign`` (half-words 0, 1, 2)
============== ============================================================

Words 184 to 191 and 212 to 255 are not used. A region image is the luma bank's
words 0 to 211 then the chroma bank's, each word as two 64-bit beats with bits
63:0 first: 848 beats. Load and save use this image.

Working CDFs and class swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two ``fakeregfile_64x64`` register files hold the current class (bits 127:64
and 63:0 of words 0 to 38). A block command whose class differs from the
current one starts a class swap: the 39 working words of the current class are
written back to the live region, and the 39 words of the new class are read
in. A swap between the 32x32 and 64x64 classes of one plane writes the range
set back and reads the same words in again, so the swap writes each word
back before it reads that word. When
the plane types differ the two use different banks and run at the same time.
The swap for the next command starts as soon as the last base or range symbol
of the current block is decoded, so it overlaps the sign and Golomb pass. A
swap takes at most 136 cycles when nothing else uses the store.

The block's shared contexts (its ``eob_pt`` CDF, one or two words, and its
``dc_sign`` word) are read from the live region into a staging register before
the end-of-block symbol, decoded from there and written back after the block's
last sign.

The store has a read latency of one cycle: the address is registered into the
macros, and the data passes the bank mux into its user's register in the next
cycle.

Regions, load and save
~~~~~~~~~~~~~~~~~~~~~~

After reset neither region holds a loaded image. The load engine takes an 848
beat image from ``cdf_in`` into the live region whenever the live region is
empty and has been drained. A tile start waits until the load has finished.

A tile end without the save flag empties the live region (the next tile needs
a new load). A tile end with the save flag waits for the current block to
finish, writes the working set back, and then swaps the regions: the old live
region becomes the snapshot and the save engine drains it through ``cdf_out``
as an 848 beat image, while the load engine fills the other region for the
next tile. The load engine never writes a region that the save engine has not
finished draining.

The block does not check an image, so a CDF that is not well formed (values
that fall, a first value of 0, a counter above 32, stray bits) is decoded and
adapted by the procedure above as it stands. The decoded symbol is the first
whose scaled value the decoder value reaches, so a symbol with an empty
interval is never decoded and the new ``SymbolRange`` is at least 1.
Renormalization therefore shifts by at most 15 bits. An interval below 4
occurs only for symbol 0 of a CDF whose first value is 0, where it is
``(SymbolRange & 255) - 4 * (N - 1)``, so shifts of 14 and 15 bits need such
a CDF. A counter above 32 stays as loaded and gives the rate of 32. Bits that
hold no CDF value or counter are kept, except that a working-set half-word
that a symbol adapts goes back with bits 57:45 at zero.

Store arbitration
~~~~~~~~~~~~~~~~~

Each bank serves one access a cycle. The requesters are the class swap
(write-back and reload), the shared-context staging, the load engine and the
save engine. They cannot meet on one word: the load and save engines use the
region that is not live or wait for it, and a swap and the staging of shared
contexts never run in the same cycle for the same bank. Where two requesters
are ready for one bank in one cycle, the order of priority is swap write-back,
swap reload, shared staging, save, load.

Level map and deferred bits
---------------------------

A level map holds one block of up to 32 x 32 coded positions as 8-bit
entries, eight to a 64-bit word, in raster order of the coded area. The
base-range pass writes each entry as the level (0 to 15) in bits 3:0 with
the other bits zero. The sign and Golomb pass then writes the sign into bit
4. For a level of 15 it also sets bit 7 and puts bits 19:16 of the Golomb
value ``x`` into bits 3:0, in place of the level. Reconstruction reads the
entries in raster order. Positions at or beyond the end of block read as zero.

The deferred-bit buffers hold bits 15:0 of ``x`` for every position of
level 15, in 16-bit slots indexed by position: the slot of position ``pos``
is bits ``16 * (pos & 1) + 15 .. 16 * (pos & 1)`` of word ``pos >> 1``. A
buffer has 256 words of 32 bits, so it holds positions 0 to 511. A block
owns the buffer with its level map's index, and positions 512 to 1023 of a
32 x 32 block use the other buffer, which the block borrows once
reconstruction of the previous block has released it. The next block waits
until the borrowed buffer is released in turn. Each slot is written by
reading its word and writing it back with the new half, since the macros
have no write mask. Reconstruction joins the entry and the slot into
``x`` and emits ``(x + 14) & 0xFFFFF`` with the entry's sign.

Every legal block fits: 20 bits of ``x`` and the sign for each of 1,024
positions. A Golomb code of length 20 gives ``x`` up to ``2^20 - 1``.

Throughput
----------

The base-range pass sustains one context-coded symbol every two cycles. The
figure ``cycles_per_symbol`` is ``PERF_BR_CYCLES / PERF_BR_SYMBOLS`` (the
interface specification gives both counters) over the sustained workload, and
the target is 2.0. A forwarding stall adds to ``PERF_BR_CYCLES`` and is also
counted in ``PERF_FWD_STALLS``. Over every symbol (``PERF_SYMBOLS`` against the
cycles from the first command to the last result, with the CDF image loads left
out) the block decodes the sustained workload at 2.655 cycles a symbol
(``scripts/sim_rate.sh`` at b895b85), so it misses the 2.0 that the main clock
was set by.

The context unit looks ahead over ``LOOKAHEAD`` scan positions (planned 4,
accepted 2 to 6). When the next position's context depends on the level
being decoded, its candidate contexts differ only in the clipped neighbor sum,
so there are at most three, and their CDFs are read ahead. A level that has
reached neither the window nor the forwarding registers stalls the pass.

``LOOKAHEAD`` is 2. The context unit costs about 375 cells a position of
look-ahead (5,516 cells at 2, 6,268 at 4 and 6,867 at 6 at synthesis), and at
depth 4 the block placed at 48,182 standard cells before the clock tree and
hold repair, which add several thousand more. Depth 2 therefore comes nearest
to the planned 50,000 placed cells. The routed layout placed 51,581 cells at
release 1.1 and 48,547 at release 1.2, whose hold delay cells fell from
5,298 to 1,603; no cell was added to reach the planned count. In this design the depth sets only how
early neighbor sums are fetched: each queue entry takes its sums from the
three-line window when it enters and receives every later level by
forwarding, so the workload decodes with no forwarding stall at any depth
from 2 to 6.

Units
-----

============================ ==========================================================
Module                       Job
============================ ==========================================================
``cdec``                     top level, port registers and buffers
``cdec_cmd_queue``           four-deep command FIFO, field decode
``cdec_bitstream``           eight tile words, refill window, length count, discard
``cdec_symbol_decoder``      scaled-CDF compare, renormalization, refill, adaptation
``cdec_base_range``          end of block, scan order, level sequencing, tile sequencing
``cdec_context``             neighbor window, look-ahead, forwarding, context indices
``cdec_cdf_manager``         working CDFs, class swap, shared contexts, load and save
``cdec_cdf_store``           eight SRAMs in four banks, 128-bit read mux
``cdec_sign_golomb``         DC sign, bypass signs, Golomb values, block result
``cdec_recon``               joins levels, signs and remainders, raster order
``cdec_level_map``           ping-pong level maps and their handover
``cdec_deferred_bits``       ping-pong Golomb value buffers and the borrowed half
``cdec_ring_node``           ``ring_clk`` domain: pass-through, request capture
``cdec_registers``           control, status, error flags, performance counters
``cdec_sram_*``              SRAM wrappers
``cdec_clock_gate``          ``ICGx1`` wrapper, test enable on ``scan_en``
``cdec_sync``                two-stage synchronizer
``cdec_reset_sync``          two-stage reset synchronizer
``cdec_stream_buffer``       two-entry valid/ready buffer at each stream port
============================ ==========================================================

Memories
--------

================ ===================== ===== ============================================ =========
Memory           Macro                 Count Organization                                 IR figure
================ ===================== ===== ============================================ =========
CDF store        ``fakeram_256x64``    8     four banks of 256 x 128 bits, two regions    1.5 mW
Working CDFs     ``fakeregfile_64x64`` 2     one 64 x 128-bit set, halves 127:64, 63:0    0.8 mW
Level maps       ``fakeram7_128x64``   2     ping-pong, 1,024 entries of 8 bits           0.8 mW
Deferred bits    ``fakeram7_256x32``   2     ping-pong, 512 16-bit slots each             0.8 mW
================ ===================== ===== ============================================ =========

The 14 macros take 7,510 um2 and 16.8 mW for the IR run (1.5 mW for a macro
of 16 kbits or more, 0.8 mW for a smaller one). The withdrawn
``fakeram_256x128`` is removed from the run-time copy of the platform by the
technology set-up step, so an instance of it fails the build. The macro views
are typical only and are derated by 10%.

Clocks, resets and modes
------------------------

============ ========= ============================= ============================
Clock        Frequency Uncertainty (setup, hold)     Logic
============ ========= ============================= ============================
``clk``      800 MHz   30 ps, 8 ps                   everything except the ring node
``ring_clk`` 100 MHz   300 ps, 300 ps                ring node
============ ========= ============================= ============================

The clocks are asynchronous. Register accesses cross by a four-phase request
and acknowledge, each level through ``cdec_sync``, with the request fields and
the response data held stable while they are sampled. The main domain's reset
crosses into the ring domain through ``cdec_sync`` so that the node can answer
with errors.

Every register of the ring node is a pair of flops. The falling edge of
``ring_clk`` takes the next state into the first, and the rising edge copies
it into the second, which the logic and the ports read. With a single edge,
the 300 ps hold uncertainty of ``ring_clk`` needs about 300 ps of delay
cells on every path inside the node and from its inputs, about twelve
``HB4xp67`` at FF, and 2,376 of the 2,464 ring-domain delay cells of the
1.1 layout were there. With the pairs every such path runs between opposite
edges and has half a period of hold room. The ports keep their cycle
behaviour, because the falling edge takes the inputs that the next rising
edge would have sampled, and the outputs still change at the rising edge. The synchronizers and the ring reset
synchronizer stay on the rising edge, so the crossings keep their latency.

The pairs assume that ``ring_clk`` has a 50% duty cycle, with its falling
edge within the clock's 300 ps uncertainty of the half period. A ring input
may arrive 4 ns after the rising edge, so the node's input logic (route
decode, hop count decrement, and the muxes into the skid, output and request
registers) has 1,000 ps less the 300 ps uncertainty to the falling edge.
A clock with a duty cycle below 45% would leave it no room. The outputs
leave the rising-edge registers as before, and their hold rests on the
clock-to-output delay and the port buffers.

There are two modes. ``func`` runs ``clk`` at 1.25 ns and ``ring_clk`` at
10 ns with ``scan_en`` low. ``shift`` runs both at 10 ns with ``scan_en``
high. Scan is full scan with ASAP7's ``SDFH`` flops, and ``SDFL`` for the
ring node's falling-edge registers, swapped in by the flow. Chains stay
within one clock domain (chains 0 to 21 for ``clk``, chains 22 and 23 for
``ring_clk``), so no lockup latches are needed, and no chain ends on a
synchronizer's first stage. Each scan input reaches
its first flop through a buffer of its own, since the flow's port buffers go
in before the chains exist. The ``clk`` chains are stitched by location
after global placement and ordered again once the clock tree is built: the
registers are listed leaf by leaf in the tree's depth-first order and cut
into 22 chains of equal length, so that a link crosses leaf buffers only
where a leaf ends and needs no delay cells for skew. The ring chains run
each falling-edge register into its rising-edge copy and that into the next
pair, so that every link but those between the six synchronizer flops at
the end of chain 23 crosses edges. The pairs are split between the two ring
chains so that each holds about half of the 296 ring flops. No chain may
hold more than 215 flops, and the ring chains are counted in flops too. A
falling-edge flop passes its bit on in the same cycle, so a ring chain
shifts in about half as many cycles as it has flops, and the longest chain
in shift cycles is a ``clk`` chain. The release 1.4 layout has 4,695
``clk`` flops on 22 chains of at most 214, which leaves room for one flop
that a metal revision adds to a chain. The stitching and the ordering stop
on a longer chain, and the floorplan check and the scan shift simulation
judge the chains of the final database and of a metal revision. Clock gates are
``ICGx1`` cells behind ``cdec_clock_gate`` with the test enable on
``scan_en`` (the SRAM gates become ``ICGx8DC`` in the flow, see Clock tree). The flow's constraints leave ``scan_en`` free, so that shift
paths get hold repair, and the sign-off modes hold it by case analysis.

Timing budget
-------------

At SS (0.63 V, 100 C) a register stage has 1,250 ps less 30 ps of uncertainty,
and the 5% late derate leaves about 1,160 ps of cells and wire. The fakeram
views are typical only and derated by 10%, which makes their clock-to-output
about 240 ps. The store read (macro, up to 80 um of wire, 4:1 bank mux,
register) needs about 500 ps.

Port budgets count from the mean clock arrival at the port registers:

============== ============ ============ ===================================
Port group     Outside      Inside       Note
============== ============ ============ ===================================
``tile_*``     500 ps       750 ps       input and ``tile_ready``
``cdf_*``      500 ps       750 ps       load and save, both directions
``cmd_*``      560 ps       690 ps       input and ``cmd_ready``
``coef_*``     625 ps       625 ps       output and ``coef_ready``
``ring_*``     4 ns         6 ns         ``ring_clk``
============== ============ ============ ===================================

A ready input drives only the advance of a two-entry buffer, which leaves
about 595 ps for its fan-out. Outside the block each input is driven by
``BUFx2_ASAP7_75t_L`` and each output sees 5 fF.

LVT is the main flavor. SLVT goes only where repair needs it, at most 28% of
cells.

Margins in the flow
-------------------

The flow repairs against its own wire estimates, and sign-off times the
routed layout on its own extraction, so the flow keeps margins that cover
the difference seen between the two.

============================ ========== ==========================================
Item                         Margin     Reason
============================ ========== ==========================================
setup, every endpoint        20 ps      the global-route estimate with the sign-off constraints was 20.3 ps worse than repair's own view
hold, every endpoint         15 ps      a 5 ps repair left scan links at -4.6 ps on the sign-off extraction
setup at ``clk`` ports       10 ps      the budgets' reference register moves between extractions
hold at ``clk`` ports        20 ps      the same move was 13.6 ps at the CDF load inputs
slew                         25%        repair to 240 ps against the 320 ps limit
capacitance                  20%        of each pin's limit
fan-out                      24         ``scan_en`` as a buffer tree, no region on one branch
============================ ========== ==========================================

The ring domain's 300 ps of hold uncertainty sets much of the hold repair.
With the ring node's registers in pairs (Clocks, resets and modes) it falls
only on the ring outputs, which leave rising-edge registers, and on the
links between the rising-edge synchronizer flops. At placement 62 ring
endpoints miss hold at FF by 14.6 ns in all, 235 to 275 ps each, where 364
endpoints missed by 92.7 ns with a single edge. An ``HB4xp67`` delay cell
gives about 48 ps at FF with its neighbour as load, so they need about 300
delay cells, and the clock tree stage put 445 there, 388 of them on the
outputs, since it repairs to the 15 ps margin on the tree's own skew. The
other delay cells hold the 15 ps margin on ``clk`` endpoints and the 20 ps
port margin. Scan links from one flop's output to the next flop's scan
input have no logic between them, so they need delay cells whenever the
two flops sit on different leaf buffers. With the chains ordered on the
tree, the clock tree stage put 94 delay cells on ``clk`` scan links, where
the 1.1 layout had 1,874.

Clock tree
----------

The ``clk`` tree is built from ``BUFx12`` cells with the clock gates
balanced against the free branches, and its wires are estimated on M5.
After the tree is built, every buffer that drives registers (a leaf) is
resized to ``BUFx6f``. A leaf drives about ten flops over about 10 um. On
the workload of the 1.2 release build the leaf ``BUFx12`` took 1.3 mW of
the 3.27 mW clock network in internal power alone, and the smaller cell
halves that. Its smaller input also unloads the level-5 nets: on the
release placement the register mean at SS came 5 ps earlier on estimates.

Every SRAM clock pin is driven by its own clock gate, which opens only in
the cycles that access the macro (``ce``, or ``ren`` and ``wen`` of a
register file). The macros' Liberty charges 1.345 pJ on each edge of the
clock pin, enabled or not, so an ungated macro costs about 2.15 mW at
800 MHz whatever it does. These 16 gates are ``ICGx8DC`` in the layout.
An ``ICGx1`` would drive the pin's 25 fF with about 95 ps of slew at TT,
and ``ICGx8DC`` gives about 30 ps and 18 ps less delay at SS than
``ICGx5``. Each gate takes the place of a register leaf buffer: it sits
within 2 um of a leaf buffer near its macro's clock pin, and its clock pin
is on the net that feeds that buffer, so the macro is clocked with the
registers around it. The parent net gets only a short stub, and the long
wire to the macro is on the gated side, which toggles only with an access.
Of the leaf buffers up to 8 um further from the pin than the nearest one,
and within 20 um of it, the gate takes the one whose input is clocked first
at SS. An early parent is a short net near the trunk, where the gate's load
delays few registers. On the nearest leaf alone, the two gates of one
register file loaded a level-5 net that spans 111 um; its leaves came
50 ps after the mean and set the latest register of the routed tree
(399.7 ps against a mean of 342.6 ps on the first 1.2 build).

After the tree is built the flow moves leaves by their registers' arrival
at SS on placement estimates. A flop that the tree builder left more than
30 um from its leaf buffer first moves to the nearest leaf buffer under the
same root (the clock port or its clock gate). Some level-5 buffers stand in
the channels between the store macros, far from the leaves that they feed,
and those leaves came 40 to 80 ps after the mean. A leaf clocked more than
30 ps after the mean moves to the parent net whose driver is nearest to its
own buffer. This step runs before the SRAM gates are placed and again after
them. An SRAM pin more than 30 ps after the register mean on these
estimates has its gate moved one level up the tree, with the other SRAM
gates on its parent net: routing moved the SRAM pins 0 to 22 ps later
against the mean than the estimates on the 1.2 release build.

The register clock gates hang on the top levels of the tree, and the tree
builder balances their branches against the free leaves only coarsely. On
the 1.2 release build two gated branches set the register skew: the
prefetch gate's registers came 26 to 30 ps before the routed mean at SS and
the held-symbol gate's 41 to 46 ps after it, for 59.5 ps of spread at FF.
A gated branch whose earliest register comes more than 20 ps before the
mean on the estimates therefore gets a ``BUFx12`` in front of its gate,
which is about one buffer later. On the 1.3 placement that took four
branches of the CDF manager and brought the estimated spread at SS from
65.6 to 55.5 ps. A late branch is left to the ECO, because the held-symbol
branch came 18 ps later against the mean routed than estimated, which
placement estimates can't show.

No leaf is delayed to balance the tree. Up to release 1.2 a leaf whose
earliest register came more than 50 ps ahead of a reference got a
``BUFx12`` ahead of its registers. On the 1.2 release placement that put
125 buffers in the tree and left the earliest register where it was
(321.0 ps routed, against a mean of 345.0 ps): the earliest leaves hang on
short parents near the trunk and were never more than 50 ps early, while
the latest registers were those below the SRAM gates' loads, which the
steps above now keep off long nets.

Routing lengthens some gates' wires to their macros. On the first routed
tree of the gated RTL one register-file write clock came 46.5 ps after the
register mean at SS. ``make eco`` therefore reads the routed extraction and
moves a gate one level up the tree, from the net that feeds its leaf buffer
to the net above that buffer, when its macro pin is more than 35 ps after
the mean. That is about one buffer earlier.

The ECO also walks the whole ``clk`` tree from the port, top down, and
takes the largest branches (a tree buffer or clock gate and everything
below it, with no SRAM pin) whose registers all come more than 30 ps after
the routed register mean at SS, or all more than 30 ps before it. While the
register skew is 3 ps under its limits at SS and FF, nothing moves. Else
each possible move is tried on the database: for late branches under one
parent buffer, that buffer sized up to ``BUFx16f`` or ``BUFx24``, a copy of
it near the late branches that drives them, or the late branches one level
up; for an early branch, a ``BUFx4f``, ``BUFx6f`` or ``BUFx12`` in front of
it. Each move's shift of the arrivals is read from placement estimates of
the wires before and after it and added to the extracted arrivals. Of the
moves that bring the skew 3 ps under its limits, the one that shifts its
registers least is kept, since every shift costs setup or hold on the
paths of those registers: on the 1.4 layout eight late leaves taken one
level up came 80 ps earlier routed and left setup at -41.4 ps. When no
move gets there, the one that lowers the skew most is kept, if any lowers
it by more than 3% of its limit. Branches move in the ECO's first round
only. A moved clock pin leaves its nets without parasitics until they are
routed, so that round repairs nothing and the next round repairs timing on
its fresh extraction.

The targets below are judged on the routed layout with the sign-off
extraction by ``scripts/check_clocks.tcl``.

=========================================== ========= ===========================================
Target                                      Limit     Reason
=========================================== ========= ===========================================
``clk`` register skew at FF                 60 ps     a flop's output through one inverter into the next flop takes about 49 ps at FF, which holds 8 ps of uncertainty, the flop's hold time and the 5 ps sign-off margin across about 30 ps of skew without delay cells, and registers that far apart rarely talk directly, so the tree may use twice that
``clk`` register skew at SS                 80 ps     the FF limit scaled by the tree buffers' SS to FF delay ratio of about 1.35
``clk`` insertion at SS (latest register)   400 ps    the 5% early and late derates turn up to 10% of the insertion below the common point into pessimism, 40 ps at this limit, which the 20 ps setup margin and the skew limits still leave room for
SRAM clock pin against the register mean    +-40 ps   a macro clocked 40 ps late gives up 40 ps of the store read path (about 500 ps of 1,160 ps) and needs about one ``HB4xp67`` more at each input for the 50 ps hold that its pins need, and one clocked early costs its input paths the same
``ring_clk`` register skew at SS            40 ps     under 15% of the ring domain's 300 ps hold uncertainty
SRAM gate to macro clock pin                25 um     the gate drives 25 fF alone, and 25 um of wire adds about 5 fF, which keeps the pin's slew near 50 ps at TT, under the 60 ps clock slew limit
=========================================== ========= ===========================================

Hold after routing
------------------

Sign-off asks for at least 5 ps of hold slack at every endpoint, in every
mode at every corner. The flow repairs hold to 15 ps on its own wire
estimates, but detailed routing moves the fastest paths by a few ps, and
the 1.0 layout (commit e2d5980) ended at +2.6 ps at FF. ``make eco``
therefore reads the routed extraction at SS, TT and FF and repairs every
endpoint below 10 ps, not only the misses. Its own delay cells and their
routing have cost up to a few ps, so 10 ps in the ECO holds the 5 ps at
sign-off.

The ECO (``flow/eco.sh`` running ``flow/eco.tcl``) routes only the nets
whose cells changed or moved and the nets whose guides pass within 0.5 um of
such a cell. For that route every net loses the clock tree's double-spacing
rule, which it gets back afterwards. The kept wires of the 52 nets that
carry the rule are clean against the deck, but in places, mostly by cell
pins beside the rails, closer than the rule: the full route left them so,
and the incremental route marked them and could not move them, since a net
that keeps its wires has no guides. It stopped at about 145 markers
whatever it rerouted (runs/eco.rst).

A round that moves an SRAM clock gate is timed before the gate's new clock
wires exist, and the registers under the net that takes the gate come later
than it saw. When the first round changes the database, a second round
therefore reads the first round's fresh extraction and repairs again to the
same margins. A round whose route stops or leaves markers after eight
passes fails the stage, since passing its input on would drop its repairs
unseen. Where the router stops at a pin of a net that the round did not
reroute (DRT-1231), the round runs once more with that net rerouted too
(runs/eco_route_stop.rst).

Spare cells
-----------

The block carries spare cells in its base layers, so that a logic fix found
after tape-out can be made in the metal layers alone, on all four copies at
once. A fix of this kind is a few gates and perhaps a register: a missed
term in an enable, an inverted condition, a status bit that sticks. The
spares are therefore the cells that such fixes are built from, a few of
each, spread so that one of every kind stands near any cell of the design.

Each group holds one cell of each kind below and a tie cell
(``TIELOx1``) that holds all their inputs low. Outputs are left open, and
the two scan flops have their clock, data, scan input and scan enable on the
tie as well, so they never toggle and the tree builder never sees them.

====== ============== ==========================================================
Kind   Cell           Use
====== ============== ==========================================================
nand2  ``NAND2x1``    any two-input function with the inverters
nor2   ``NOR2x1``
and2   ``AND2x2``     enables and qualifiers without an extra inverter
or2    ``OR2x2``      sticky bits and extra set terms
ao21   ``AO21x1``     a term added to a sum of products, a hold-or-load mux leg
oa21   ``OA21x2``     a term added to a product of sums
xor2   ``XOR2x1``     an inverted condition, a parity or compare bit
inv    ``INVx1``      polarity fixes
inv4   ``INVx4``      polarity fixes on a net with a long wire or many loads
buf    ``BUFx2``      a short delay on a new path, hold fixes
buf6   ``BUFx6f``     re-driving a net that gained loads
sdfh   ``SDFHx1``     an added register on a rising edge, with its scan input
sdfl   ``SDFLx1``     an added register in the ring node's falling-edge stage
====== ============== ==========================================================

Groups stand on a 20 um lattice over the core. Every lattice square that
holds placed cells gets a group at the centroid of those cells, on the free
sites nearest to it, so the groups follow the logic: the control and
the ring node in the west and south-west, the CDF manager and the symbol
core in the middle, reconstruction along the east edge. Sites under a
placement blockage are not free, which keeps spares out of the pin channels
between the store macros, where the 128-bit read path is routed, and out of
the strip kept for the ring domain's hold delay cells. They go in after
detailed placement and before the clock tree, on legal sites, and are FIRM,
so no later legalization moves them.

The logic spares and tie cells are ``dont_touch``, so timing repair
neither resizes nor removes them. The spare flops are not, because a
``dont_touch`` flop stops the tree builder.

The plan's bound is that every functional standard cell has a free spare
of every kind within 30 um, measured between cell centres on the routed
layout. A 20 um lattice puts every point of a filled square within 20 um
(Manhattan) of its own group's centroid, and the group's cells spread a few
um around it. A first plan gave groups only to squares with at least 40
cells, and about 100 cells in thinly filled squares north of the level maps
were then up to 38 um from a spare. At 30 um a spare gate and its wires to
the fix add about 60 um of M2 and M3, some 15 ps at SS, which a fix on a
path with any slack can take.

The release 1.3 placement holds 66 groups, 858 spares and 66 tie cells of
121 um2 together, which is 1.9% of the cells and of the cell area after the
clock tree. The worst distance on that placement is 26.0 um (``sdfl``). The
spares are counted apart from the planned size of about 50,000 cells, and
no figure of the size target includes them. Every script that collects
scan flops or judges registers (chain stitching, chain ordering on the
tree, the placement check's unclocked-register check, the scan shift
simulation's flop count) leaves cells named ``spare_*`` out, and fails
when a spare flop is found on a chain. Only the metal-only ECO stage may
put one there.

Floorplan
---------

The outline is fixed at RTL freeze from the synthesized area at 52%
utilization (cells and macros over the core) and a 3:2 aspect ratio. The
planning estimate was 6,500 um2 of cells and 7,510 um2 of macros, about
201 x 134 um. The frozen RTL synthesizes to 5,742 um2 of cells, 6,117 um2
once its 5,145 flops are scan flops, and the macros take 7,511 um2, so the
core is ``13,628 / 0.52 = 26,205 um2``: 198.882 x 131.760 um inside a margin
of four rows, and the die is 201.042 x 133.920 um (26,924 um2). The RTL
changes of the second plan review (R18 to R23 in the design review) made the
logic smaller, 5,293 um2 at synthesis, and the outline was kept.

From RTL freeze on, the target is the frozen outline, and the 52% is only the
figure that sized it. The floorplan check (``make check-floorplan``) judges
the die at 201.042 x 133.920 um, within the die area of 26,900 to
26,925 um2 and the aspect of 1.495 to 1.505, and prints the utilization at
the floorplan as a note. Later RTL changes move that figure. It read 50.8%
with the netlist of the layout of commit 5bfcb21, and 50.5% once synthesis
kept the command queue's read ports out of flops (commit e2d5980).

* North: tile-data pins on the west half, CDF load and save pins on the east
  half, and below them a band of about 10 um for the tile buffer and the load
  and save buffers.
* Below that band, the CDF store as one row of eight macros in four pairs.
  Each pair faces a shared pin channel (one macro mirrored), and the row is
  centered with the 128-bit bank mux under its middle.
* Center: the symbol core. The two working-CDF register files face each other
  under the middle of the store, with the symbol decoder, the CDF manager and
  the context unit around them.
* South-east: the level maps and deferred-bit buffers as two facing pairs
  along the south edge, with reconstruction between them and the coefficient
  pins on the east edge.
* West: the command queue at the middle of the west edge, and the base-range
  control between it and the symbol core.
* South-west: the ring node, registers and reset synchronizers next to the
  ring pins, with room for the ring domain's hold delay cells. ``clk`` and
  ``rst_n`` enter at the middle of the south edge.

Macro pins are on one side on M4, and fakeram inputs need about 50 ps of hold,
so pin channels get soft placement blockages and room for hold buffers.

Signals route on M2 to M7. Every third M7 track across the block (M7 is
vertical) is reserved for the media fabric's wires and carries a routing
blockage for the full height. The reserved tracks are M7 tracks 0, 3, 6 and so on,
counted from the first track of the M7 track grid at the west edge. M8 and M9 carry the top's power. The grid has
rails on M1 and M2, a mesh on M5 and M6, and M8 and M9 straps that form
the block's power pins. M7 carries no straps, because between
reserved tracks only a minimum-width wire fits, and M6 joins M8 through via
stacks on M7 landings clear of the reserved tracks. Static IR drop must stay
within 2.5% on each rail.

Power grid
~~~~~~~~~~

The top feeds the block on its M9 straps, and the sign-off models this as 12
VDD and 8 VSS points on a 50 um pitch for each supply, staggered by 25 um.
From each point the current spreads along M9 (vertical) and M8 (horizontal),
goes down to M6 through the stacks, and then through M5 to the rails. M5 is
the only vertical layer that the grid can use below M9, because M7 is
reserved and M3 carries signals, so M5 spreads the current across the rows
between the M9 straps.

====== ======== ========= ===================================================
Layer  Width    Pitch     Role
====== ======== ========= ===================================================
M1, M2 0.018 um 0.54 um   rails on every row
M5     0.216 um 2.7 um    vertical mesh, reaches the macros' M4 pins
M6     0.288 um 5.556 um  horizontal mesh, under the middle of the M8 straps
M7     landings 0.576 um  a V6 and V7 stack on every third reserved period
M8     1.7 um   5.556 um  block pins, on the rows of the top's bumps
M9     2.0 um   25 um     block pins on the top's strap lines, feed points
====== ======== ========= ===================================================

Pitches are for each net, and each VDD strap has a VSS strap beside it. The
M6 and M8 pitch is 50 um over 9, so that an M8 strap lies on every row of
the top's bumps (VDD at y 16.15, 66.15 and 116.15 um, VSS at 41.15 and
91.15 um) and each bump lands on an M8 and M9 crossing. M8 stays below
1.805 um, where the single V7 cuts of the stacks would break the minimum-cut
rule, and keeps the 1 um spacing that wide M8 wires need. M9 is at its
maximum width of 2.0 um.

The 2.5% limit is 17.5 mV on each rail. It is shared out as below, from the
placed database's analysis (``analyze_power_grid``, 60.7 mW with the logic
at a uniform activity and the macros at their IR figures). The share of a
part is how far the worst drop falls when that part is made ideal, measured
on an intermediate grid with the M8 straps at 10.8 um. The parts interact,
so the shares don't add up to the total.

================================== ======== =================
Part                               Budget   Intermediate grid
================================== ======== =================
M9 and M8 straps from feed points  6.0 mV   12.5 mV
M6 to M8 stacks                    1.5 mV   1.9 mV
M5 and M6 mesh                     4.0 mV   10.2 mV
macro pin access (M4, V4)          1.5 mV   3.1 mV
M1 and M2 rails, V1 to V3          2.0 mV   2.6 mV
margin                             2.5 mV
total                              17.5 mV  17.5 mV
================================== ======== =================

The grid above gives 11.4 mV (1.62%) on VDD and 14.6 mV (2.08%) on VSS in
the same analysis, which was pessimistic against the sign-off on the
earlier grid (4.93% against 4.52% on VDD, 6.31% against 4.92% on VSS).
Each pair of M5 straps blocks about 12 of the 56 M5 tracks in its 2.7 um,
which takes 15% of the M5 and 12.5% of the M3 resource of global routing
(the M2 to M5 via stacks).
