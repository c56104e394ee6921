Soure-CDEC interface
====================

This is what the block shows at its ports and registers. The decoding
procedure behind it is in the Soure-CDEC specification.

Ports
-----

Every stream port is valid/ready: a beat moves in a cycle where both are high,
and valid with its data must then hold until that happens.

================== ===== ====== ========= =============================================
Port               Dir   Width  Clock     Use
================== ===== ====== ========= =============================================
``clk``            in    1                main clock, 800 MHz
``rst_n``          in    1      async     main reset, active low, synchronized inside
``cmd_valid``      in    1      clk       command beat valid
``cmd_ready``      out   1      clk       command accepted
``cmd_data``       in    48     clk       command
``cmd_res_valid``  out   1      clk       block result valid
``cmd_res_ready``  in    1      clk       block result taken
``cmd_res_data``   out   8      clk       block result
``tile_valid``     in    1      clk       tile word valid
``tile_ready``     out   1      clk       tile word accepted
``tile_data``      in    64     clk       tile word
``cdf_in_valid``   in    1      clk       CDF image beat valid
``cdf_in_ready``   out   1      clk       CDF image beat accepted
``cdf_in_data``    in    64     clk       CDF image beat
``cdf_out_valid``  out   1      clk       saved CDF beat valid
``cdf_out_ready``  in    1      clk       saved CDF beat taken
``cdf_out_data``   out   64     clk       saved CDF beat
``coef_valid``     out   1      clk       coefficient beat valid
``coef_ready``     in    1      clk       coefficient beat taken
``coef_data``      out   96     clk       four signed 24-bit levels
``ring_clk``       in    1                register ring clock, 100 MHz
``ring_rst_n``     in    1      async     ring reset, active low, synchronized inside
``ring_in_valid``  in    1      ring_clk  packet from the ring valid
``ring_in_ready``  out   1      ring_clk  packet from the ring accepted
``ring_in_data``   in    48     ring_clk  packet from the ring
``ring_out_valid`` out   1      ring_clk  packet to the ring valid
``ring_out_ready`` in    1      ring_clk  packet to the ring taken
``ring_out_data``  out   48     ring_clk  packet to the ring
``scan_en``        in    1      both      scan shift enable
``scan_in``        in    24     both      scan chain inputs
``scan_out``       out   24     both      scan chain outputs
================== ===== ====== ========= =============================================

Every data and valid input goes straight into a register, and every output
comes straight from one. Each ready input drives the advance of a two-entry
output buffer. The ready outputs are registered and stay low while the logic
behind them is in reset.

Scan chains 0 to 21 hold ``clk`` registers and chains 22 and 23 the
``ring_clk`` registers. In the RTL the scan outputs are tied low and the chains are stitched
by the flow.

Commands
--------

``cmd_data[47:45]`` is the opcode.

======= =========== ==============================================================
Opcode  Command     Fields
======= =========== ==============================================================
0       block       ``[44:40]`` tx_size, ``[39:36]`` tx_type, ``[35]`` plane type
                    (0 luma, 1 chroma), ``[34:33]`` quantizer context,
                    ``[32:31]`` DC-sign context (0 to 2)
1       tile start  ``[44:43]`` quantizer context, ``[23:0]`` tile length in bytes
                    (at least 1)
2       tile end    ``[0]`` save the frame-end CDFs
3 to 7  reserved
======= =========== ==============================================================

Bits not named are zero, and the block ignores them. A block command is sent
only for a block with coefficients.

* A tile start waits for the CDF load of the live region, then opens the tile
  and starts the arithmetic decoder on its first bytes.
* A block command decodes one block from the open tile.
* A tile end waits for the tile's last block to leave the decoder, discards
  the rest of the tile's words, and closes the tile. With the save flag it also
  saves the frame-end CDFs (see CDF load and save).

Malformed commands are dropped and set an error flag (see ``ERROR``): a
reserved opcode, a block command or tile end with no tile open, a tile start
with a tile open or a length of 0, a block command with a ``tx_size`` above
18 or a DC-sign context of 3. A dropped command sets one flag, the first that
applies of ``bad_opcode``, ``bad_sequence`` and ``bad_block``. A block command
whose quantizer context differs from the tile's is decoded and sets
``qctx_mismatch``, and only a decoded block sets that flag. A dropped
tile start takes no tile word and no load image, and the tile DMA sends no
words for it.

Block results
-------------

Every block command that is decoded returns one result beat on ``cmd_res``,
in command order. A dropped command returns nothing.

============== =============================================================
Bits           Field
============== =============================================================
``[5:0]``      capped level sum ``cul_level``, 0 to 63
``[7:6]``      DC category: 0 zero, 1 negative, 2 positive
============== =============================================================

The result is sent once the sign and Golomb pass has finished the block,
which is before the block's last coefficient beat. The block-syntax decoder
forms the all-zero flag context and the DC-sign context of a later block
from these results, so it must send a block command that depends on an
earlier block only after it has taken that block's result. While the result
buffer is full the sign and Golomb pass holds at the end of its next block.

Tile data
---------

A tile of ``L`` bytes arrives as ``ceil(L / 8)`` words after its tile start.
Byte k of a word is ``tile_data[8k+7:8k]``, the first byte of the tile is byte 0
of the first word, and each byte is read most significant bit first. Bytes of
the last word beyond ``L`` are ignored. The block takes a tile's words only
while that tile is open, and never more than the tile's length; any words not
yet used at the tile end are taken and discarded then.

Coefficients
------------

Each block sends its coded area (``cw`` columns by ``ch`` rows, see the
specification) in raster order, four levels a beat, ``cw * ch / 4`` beats.
``coef_data[24k+23:24k]`` holds the level of column ``4j + k`` of the beat's
row segment, as a two's-complement number. Positions at or beyond the end of
block are sent as 0. A dropped command sends nothing.

While ``coef_ready`` is high, a block sends a beat every cycle, and one cycle
more for each level of the beat that holds a Golomb value.

CDF load and save
-----------------

Both ports carry a region image of 848 beats: the luma bank's words 0 to 211,
then the chroma bank's words 0 to 211, each 128-bit word as bits 63:0 then
bits 127:64. The specification gives the word layout.

* ``cdf_in`` is taken whenever the live region is empty and drained. After
  reset it is empty, and each tile end empties it.
* ``cdf_out`` sends the snapshot after a tile end with the save flag. The next
  tile may load and run while the save drains. A second tile end with the save
  flag waits until the first save has drained.

Register ring
-------------

Packets travel from ``ring_in`` to ``ring_out``. Each node passes packets on
through one register stage.

============ ======================================================
Bits         Field
============ ======================================================
``[47:46]``  kind: 0 read request, 1 write request, 2 read response,
             3 write response
``[45]``     error (responses), 0 in requests
``[44:40]``  hop count (requests), 0 in responses
``[39:32]``  register address (a word address)
``[31:0]``   write data, read data, or 0
============ ======================================================

A request whose hop count is 0 is for this node, which takes it and later
sends a response with the same address. A request with a nonzero hop count is
passed on with the count less one. Responses are passed on unchanged. The node
holds one request of its own at a time. While it does, the node takes a second
request for this node into its skid register and holds it there until the
first is answered, and every packet behind it waits at ``ring_in``. Where a
packet that is passed on, the node's own response and a new arrival are ready
for ``ring_out`` together, the packet that the node already holds goes first,
then the response, then the new arrival.

An access to an unmapped address, or a write to a read-only register, changes
nothing and is answered with the error bit set and data 0. While the main
domain is in reset every request for this node is answered with an error.

Registers
---------

Registers are 32 bits. Counters count while ``CONTROL.count_enable`` is set,
saturate at the maximum and clear on ``CONTROL.count_clear`` and on a main
reset.

======= ===================== ==== ==========================================================
Address Name                  Type Contents
======= ===================== ==== ==========================================================
0x00    ``ID``                RO   0x43444543
0x01    ``CONTROL``           RW   [0] count_enable (reset 1); [1] count_clear, reads 0,
                                   a write of 1 clears every counter
0x02    ``STATUS``            RO   state flags and queue occupancy, see below
0x03    ``ERROR``             W1C  sticky flags, see below
0x10    ``PERF_BR_CYCLES``    RO   base-range window cycles
0x11    ``PERF_BR_SYMBOLS``   RO   context-coded base and range symbols, ``coeff_base_eob``
                                   included
0x12    ``PERF_FWD_STALLS``   RO   forwarding stall cycles inside the window
0x13    ``PERF_SWAP_MAX``     RO   longest class swap, cycles
0x14    ``PERF_SWAPS``        RO   every reload of the working set, which is each class
                                   change and the first block of every tile
0x15    ``PERF_BLOCKS``       RO   blocks whose last coefficient beat was sent
0x16    ``PERF_ACTIVE``       RO   cycles with at least one block in flight
0x17    ``PERF_DATA_WAIT``    RO   cycles of the window spent waiting for tile data or a free
                                   level map, left out of ``PERF_BR_CYCLES``
0x18    ``PERF_SYMBOLS``      RO   every symbol and bypass bit decoded
======= ===================== ==== ==========================================================

Bits that no field names read as 0, and writes to them are ignored.

``STATUS`` bits:

====== ======================================================================
Bits   Field
====== ======================================================================
[0]    live region loaded
[1]    tile open
[2]    save draining, set while the snapshot is read out and cleared when its
       last beat enters the output buffer of ``cdf_out``, so up to two beats
       can still wait at the port
[3]    idle: no command queued or executing, no result or coefficient beat to
       send, and no load or save running ([2] and [4] clear)
[4]    load in progress, from the first image beat written into the store to
       the last
[10:8] commands accepted and not yet started or dropped, 0 to 4. The command
       at the head counts while it waits, for example a tile start for its
       CDF load, or a block for its class swap or a free level map.
====== ======================================================================

``STATUS`` is sampled through registers, so a change shows two cycles after
the cycle that causes it. The exception is a tile start or tile end taken on
``cmd``, which clears idle only three cycles later.

``ERROR`` bits: [0] ``bad_opcode``, [1] ``bad_sequence`` (command outside or
inside a tile as listed under Commands), [2] ``bad_block`` (tx_size or
DC-sign context out of range), [3] ``qctx_mismatch``, [4]
reserved (reads 0), [5] ``golomb_length``. A tile start of length 0 sets
``bad_sequence``. A write of 1 to a bit clears it;
a flag raised in the same cycle wins.

The base-range window of a block runs from the cycle in which its first
``coeff_base_eob`` symbol starts to the cycle in which its last base or range
symbol completes. Two symbols back to back therefore count four cycles.
Cycles of the window in which the pass waits for tile data or a free level map
count in ``PERF_DATA_WAIT`` and not in ``PERF_BR_CYCLES``.

A class swap counts from the cycle the first write-back or reload request is
made to the cycle the last reload word is written into the register files.
The write-back at a tile end with the save flag reloads nothing, so it is
neither counted in ``PERF_SWAPS`` nor timed in ``PERF_SWAP_MAX``.

A block is in flight from the cycle its command is accepted to the cycle its
last coefficient beat is taken. The cycle of the last beat counts. Whether
the cycle of acceptance counts is free, and so is whether a block command
that is later dropped counts until it is dropped.

Resets
------

Each reset pin passes a two-stage synchronizer in its own domain, which drives
that domain's synchronous resets. The synchronizers sample the pins on their
clocks, so ``rst_n`` must stay low for at least three ``clk`` cycles and
``ring_rst_n`` for at least three ``ring_clk`` cycles.

A reset of the main domain alone clears the decoder, the command queue, the
counters and ``ERROR``, and empties both store regions. Any save in progress
is abandoned. Afterwards the block takes no tile word before a tile start,
and counts tile words against the tile's length. The tile DMA, the
block-syntax decoder, the inverse transform, the CDF load source (a fresh
848-beat image is needed) and the far end of the CDF save must restart with
that reset. During the reset ``cmd_ready``, ``tile_ready``
and ``cdf_in_ready`` are low and ``coef_valid``, ``cmd_res_valid`` and
``cdf_out_valid`` are low. Results not yet taken are lost with their blocks.
The ring node keeps passing packets and answers each request for this node
with an error. A request already handed to the main domain when its reset
arrives is ended with an error response as soon as the node sees the reset.
After the reset the main side waits 32 ``clk`` cycles, four ``ring_clk``
periods, and then takes a new request only once it has seen the request line
low. A request line that is already high when the reset ends is
answered with an error and no access is made, so that an access still ends
when the reset was too short for the node to see. Whatever the moment of the
reset, every request gets exactly one response, and a read returns either
the register's value with the error bit clear or an error with data 0.

A reset of the ring domain alone leaves decoding running. A request that has
already crossed completes on the main side and its response is dropped, and
both sides of the handshake return to idle. During the reset
``ring_in_ready`` and ``ring_out_valid`` are low.

Ordering
--------

* Commands are executed in order. Blocks leave the coefficient port in command
  order, and their results leave the result port in command order.
* A register read returns a value taken after the request crossed; counters
  may move between two reads.
* A write to ``CONTROL.count_clear`` in the same cycle as a counter increment:
  the clear wins.
* A write of 1 to an ``ERROR`` bit in the same cycle as that flag is raised:
  the flag stays set.

Requests that meet
~~~~~~~~~~~~~~~~~~

These are the places where two requests can reach one word, one macro port
or one register in the same cycle or in an order that the ports leave open,
and what the block does.

======================================= ==============================================================
Requests                                Outcome
======================================= ==============================================================
CDF load and CDF save                   They never meet. The load writes the live region and the save
                                        reads the snapshot, and every macro of the store belongs to one
                                        region. The regions change only at a tile end with the save
                                        flag, which waits until the previous save has drained. The
                                        image on ``cdf_out`` is the region as it stood at the tile end,
                                        and the two streams run at the same time in any order.
CDF load and decoding                   They never meet. The load only runs while the live region is
                                        empty, and a tile start waits until the load has finished.
Class swap write-back and the reload    The write-back of a word always comes before the reload reads
that follows                            that word, so the new class gets every CDF as last adapted. In
                                        one bank the write-back holds the bank from its first word to
                                        its last, and the reload reads its first word (a word of the
                                        new class's own) just before and the rest after. A swap between
                                        the 32x32 and 64x64 classes of one plane reads back the range
                                        words that it has just written. Each working word leaves the
                                        register files for the write-back before the reload overwrites
                                        it.
Shared-context write-back of a block    The next block's staging read starts after the write-back has
and the next block's staging read       finished, so a block reads the ``eob_pt`` and ``dc_sign`` CDFs
                                        as the block before left them.
Shared-context write-back and the       They use different words of the live region. The swap has
class swap for the next block           priority for a bank, and the order is free.
Tile words and a tile end               Words that the tile's blocks have not used are taken and
                                        discarded at the tile end. A tile start that follows waits
                                        until the discard has finished.
Register write and decoding             No register steers decoding. ``CONTROL`` only enables and clears
                                        the counters, and ``ERROR`` only records flags, so a write never
                                        changes a decoded level or result. Whether an event in the
                                        cycles around the write is counted under the old or the new
                                        ``count_enable`` is free, since the crossing time varies.
Ring access and a main reset            A request that reaches this node while the main domain is in
                                        reset, or that is crossing when the reset arrives, is answered
                                        with an error and data 0 and makes no change that outlasts the
                                        reset. Resets gives the cycles after the reset ends.
Ring access and a ring reset            Every packet inside the node, passed on or its own, is dropped
                                        and gets no response. A request that had already crossed is
                                        completed by the main side, so a write can take effect with its
                                        response lost. A request taken in the first cycle after the
                                        reset is served normally.
======================================= ==============================================================
