Integration notes
=================

Soure-CDEC is one hardened block, ``cdec``, placed four times in the 8K
decoder, once in each tile decoder. These notes say what the surrounding
blocks and the top level must do for it to work.

Split with the block-syntax decoder
-----------------------------------

AV1 codes the mode info and the coefficients of a tile in one arithmetic-coded
stream. In this SoC the block-syntax decoder and Soure-CDEC each own a
decoder, so the tile data that reaches ``cdec`` is the tile's coefficient
substream only: for each coded transform block, in command order, the syntax
from the end-of-block symbol to the last Golomb bit. The block-syntax decoder
keeps the all-zero flags, the transform types and the above and left level
contexts, and sends a block command only for a block with coefficients.

Those contexts need each decoded block's capped level sum and DC sign, which
only ``cdec`` knows. It returns both on ``cmd_res`` in command order. The
block-syntax decoder updates its above and left level contexts from them,
derives the DC-sign context of the next block and sends it in that block's
command. A command that depends on an earlier block must wait for that
block's result. Four blocks of the command queue can only be filled ahead
where the blocks do not depend on each other, for example across planes.

Streams and resets
------------------

* Each tile starts with a tile-start command that gives the tile's length in
  bytes, and the tile DMA sends exactly ``ceil(length / 8)`` words for it.
* The live CDF region needs a fresh 848-beat image on ``cdf_in`` for every
  tile. The image can be sent as soon as the block takes it, ahead of the tile
  start.
* After a main reset of ``cdec`` the tile DMA, the block-syntax decoder, the
  inverse transform, the CDF load source and the far end of the CDF save must
  restart too. The block takes no tile word before a tile start and drops any
  save in progress. The coefficient port has no block framing, so an inverse
  transform that kept counting the beats of a block cut off by the reset would
  stay out of step for the rest of the tile.
* A reset of ``ring_clk``'s domain alone leaves decoding running. The ring
  master must retry an access whose response was lost.

Limits
------

* A 32 x 32 block with a level of 15 or more at position 512 or later borrows
  the second deferred-bit buffer, and the next block waits for it. Every legal
  block is decoded.
* Golomb prefixes longer than 19 zero bits are treated as malformed
  (``golomb_length``).
* The coefficient port sends the coded area only (up to 32 x 32); the inverse
  transform fills the zeroed region of 64-point sizes itself.

Register ring
-------------

The four copies are identical, so a request is addressed by hop count: each
node passes a request on with its count less one, and the node that sees zero
takes it. The ring master counts the nodes from its own output.

Physical
--------

=================== ==============================================================
Item                Value
=================== ==============================================================
Outline             fixed at RTL freeze; 3:2, 52% starting utilization
Signal layers       M2 to M7
Reserved tracks     every third M7 track, full height, for the media fabric
Power               M8 and M9 straps at the top's pitch are the block's pins
Input drive         ``BUFx2_ASAP7_75t_L`` assumed on every input
Output load         5 fF on every output
Port budgets        see the specification, section Timing budget
=================== ==============================================================

Hand-off views
--------------

``make views`` builds the GDS, LEF, Liberty for each corner (each written in a
session of its own), the final netlist, SPEF and the SDC of each mode under
``build/views``.
