Integration notes
=================

Soure-CDEC is one hardened block, ``cdec``, placed four times in the 8K
decoder, once in each tile decoder. The four copies are identical: same GDS,
same abstract, same timing models. These notes say what the surrounding
blocks and the top level must do for a copy to work, and what the top sees of
it. Port behaviour, packet formats and registers are in the Soure-CDEC
interface specification, and the budgets behind the figures here are in the
Soure-CDEC specification, section Timing budget.

Split with the block-syntax decoder
-----------------------------------

AV1 codes the mode info and the coefficients of a tile in one arithmetic-coded
stream. In this SoC the block-syntax decoder and Soure-CDEC each own a
decoder, so the tile data that reaches ``cdec`` is the tile's coefficient
substream only. It holds, for each coded transform block in command order,
the end of block, levels, signs and Golomb remainders, coded with the scan
orders and context offsets of the Soure-CDEC specification (section
Coefficient substream). These are not AV1's, so the producer of the substream
must code with them. The block-syntax decoder keeps the all-zero flags, the
transform types and the above and left level contexts, and sends a block
command only for a block with coefficients.

Those contexts need each decoded block's capped level sum and DC sign, which
only ``cdec`` knows. It returns both on ``cmd_res``, and the block-syntax
decoder updates its above and left level contexts from them, derives the
DC-sign context of the next block and sends it in that block's command.

Results follow one rule: every decoded block command returns exactly one
result, in command order, and a dropped command returns none. A command that
depends on an earlier block must therefore wait until that block's result has
been taken. Four blocks of the command queue can only be filled ahead where
the blocks do not depend on each other, for example across planes. The block
holds up to two results that have not been taken. With both held, the sign
and Golomb pass waits at the end of its next block, so a block-syntax decoder
that stops taking results also stops the coefficient stream.

Streams
-------

* Each tile starts with a tile-start command that gives the tile's length in
  bytes, and the tile DMA sends exactly ``ceil(length / 8)`` words for it.
* The live CDF region needs a fresh 848-beat image on ``cdf_in`` for every
  tile. The image can be sent as soon as the block takes it, ahead of the tile
  start.
* The coefficient port has no block framing. The inverse transform counts the
  beats of each block from the block's size, ``cw * ch / 4`` beats as the
  interface specification gives them.
* ``cdf_out`` sends one 848-beat image after each tile end with the save
  flag. The next tile can load and decode while it drains.

Clocks and resets
-----------------

=============== ========== ============================================================
Pin             Frequency  Use
=============== ========== ============================================================
``clk``         800 MHz    everything but the ring node; 100 MHz in scan shift
``ring_clk``    100 MHz    the ring node, asynchronous to ``clk``, 50% duty cycle
``rst_n``       async      main reset, low for at least three ``clk`` cycles
``ring_rst_n``  async      ring reset, low for at least three ``ring_clk`` cycles
=============== ========== ============================================================

The ring node takes its next state on the falling edge of ``ring_clk`` and
copies it on the rising edge, so ``ring_clk`` must keep a 50% duty cycle
within its 300 ps of uncertainty. The ring ports still sample and change
on the rising edge.

Both reset pins pass a two-stage synchronizer inside, so the top can drive
them from any clock or none. Each clock must run while its reset is low,
since the synchronizers sample the pins on it.

A main reset alone clears decoding, the command queue, both CDF regions, the
counters and ``ERROR``, and abandons any save. The ring node keeps passing
packets and answers requests for this copy with an error while it sees the
reset. The interface specification, section Resets, gives the cycles after
the reset ends. The neighbours must restart with it:

* The block-syntax decoder drops every command and result in flight and
  starts again with a tile start. Results that were not taken are lost.
* The tile DMA starts the tile again from its first word, after the new tile
  start. The block takes no tile word before a tile start.
* The inverse transform drops any block it has partly received. Without
  framing, a transform that kept counting the beats of a block cut off by the
  reset would stay out of step for the rest of the tile.
* The CDF load source sends a fresh image from its first beat. A partial
  image is discarded.
* The far end of the CDF save drops any partial image, since the rest of it
  will not come.

A ring reset alone leaves decoding running. Any packet inside the node at
the time is lost, including a response, so the ring master must time out and
retry an access whose response does not come. A write that was already
crossing can take effect without a response.

Register ring
-------------

The four copies are identical, so a request is addressed by hop count: each
node passes a request on with its count less one, and the node that sees zero
takes it. The ring master counts the copies from its own output. For example,
with the ring running master, tile 0, tile 1, tile 2, tile 3 and back, a read
of tile 2's ``STATUS`` goes out with hop count 2 and address 0x02, passes
tile 0 and tile 1, and its response passes tile 3 on its way back. Each node
adds one ``ring_clk`` register stage to every packet it passes, and
responses are passed on unchanged.

Pins
----

Every signal pin is on the die edge, on M5 on the north and south edges and
M4 on the west and east edges, spread evenly over its group's span. Spans are
measured along the edge from the die's lower-left corner.

======= ======================================= ===== =============== =====
Edge    Ports                                   Layer Span (um)       Pins
======= ======================================= ===== =============== =====
North   ``tile_*``                              M5    20.7 to 89.9    66
North   ``cdf_in_*``, ``cdf_out_*``             M5    110.8 to 180.7  132
West    ``cmd_*``, ``cmd_res_*``                M4    47.2 to 86.7    60
East    ``coef_*``                              M4    11.1 to 93.3    98
South   ``ring_*``                              M5    20.5 to 90.1    102
South   ``clk``, ``rst_n``                      M5    99.5 to 101.5   2
South   ``scan_*``                              M5    103.6 to 111.5  49
======= ======================================= ===== =============== =====

The die is 201.042 x 133.920 um. The exact pin shapes are in the abstract
(views/cdec.lef).

Port timing
-----------

Every data and valid input goes straight into a register and every output
comes from one, so each port has one register stage on the inside. The top
must meet the outside share of each budget, counted from the clock arrival
at the register that the hand-off SDC of each corner names for each clock
(see Constraints below):

=============================== ============ ======================
Ports                           Clock        Outside (in and out)
=============================== ============ ======================
``tile_*``, ``cdf_in_*``,       ``clk``      500 ps
``cdf_out_*``
``cmd_*``, ``cmd_res_*``        ``clk``      560 ps
``coef_*``                      ``clk``      625 ps
``ring_*``                      ``ring_clk`` 4 ns
``scan_*``                      both         500 ps on ``clk``, 4 ns on ``ring_clk``
=============================== ============ ======================

The block was closed with ``BUFx2_ASAP7_75t_L`` driving every input and 5 fF
on every output. The timing models (views/cdec_slow.lib, cdec_typical.lib
and cdec_fast.lib) give each port's arcs against its clock pin, so their
figures include the clock tree inside the block. The table below is the
summary that ``make views`` writes to build/views/cdec_ports.rst: the
largest setup and hold of each group over the three corners, the range of
clock-to-output at 5 fF, and the range of the clock tree delay from each clock
pin to the registers.

The figures below, in ps, come from the routed database ``7_eco.odb`` of
the release 1.4 build (run rel15-0866a5b), on the flow's own extraction. Rows marked ``fall`` are timed
against the falling edge of ``ring_clk``, on which the ring node samples its
inputs. The macro views are typical only, so figures on paths through the
SRAMs are estimates.

.. The rows below are copied from build/views/cdec_ports.rst.

================ ============= ========= ========= ================== ==================
Ports            Clock             Setup      Hold    Clock to output         Clock tree
================ ============= ========= ========= ================== ==================
``cdf_in_*``     clk                 280       130         253 to 439
``cdf_out_*``    clk                 266        87         225 to 423
``clk``          clk                                                          146 to 333
``cmd_*``        clk                 158       131         258 to 445
``cmd_res_*``    clk                  88       117         243 to 452
``coef_*``       clk                 193        89         221 to 432
``ring_clk``     ring_clk                                                      50 to 100
``ring_in_*``    ring_clk                                  445 to 875
``ring_in_*``    ring_clk fall       395        78
``ring_out_*``   ring_clk                                  421 to 902
``ring_out_*``   ring_clk fall       240        39
``ring_rst_n``   ring_clk            -25
``rst_n``        clk                -137
``scan_en``      clk                 288       144
``scan_en``      ring_clk            224         2
``scan_en``      ring_clk fall       205        13
``scan_in*``     clk                  44       162
``scan_in*``     ring_clk fall        -0        78
``scan_out*``    clk                                       227 to 453
``scan_out*``    ring_clk                                  427 to 929
``tile_*``       clk                 173       127         252 to 435
================ ============= ========= ========= ================== ==================

Command bits 30 to 24 are not read by the block, so they have no arcs. The
reset pins have setup arcs only, since they are asynchronous.

Scan
----

Scan is full scan with 24 chains. Chains 0 to 21 hold the ``clk`` registers
and chains 22 and 23 (``scan_in[22]`` to ``scan_out[22]`` and
``scan_in[23]`` to ``scan_out[23]``) the ``ring_clk`` registers, so no chain
crosses clocks and no lockup latch is needed. No chain may hold more than
215 flops, and the flow balances the ``clk`` chains at 214 flops or fewer
(release 1.4). In shift both clocks run at 100 MHz with ``scan_en``
high, and ``scan_en`` also opens every clock gate through its test enable.
The ring chains alternate the ring node's falling-edge flops with their
rising-edge copies, and a bit passes each pair in one cycle, so each ring
chain shifts in about half as many cycles as it holds flops. Their scan
inputs, ``scan_in[22]`` and ``scan_in[23]``, are sampled on the falling
edge.

The sign-off modes hold ``scan_en`` constant, low in ``func`` and high in
``shift``, so its edges are not timed there. The top must switch it with both
clocks stopped, or meet its arcs in the timing models, which time it against
both clocks.

Spare cells and metal-only fixes
--------------------------------

The base layers carry groups of 14 spare cells, 65 in release 1.4 (simple gates, an and-or, an
or-and, an exclusive-or, inverters and buffers of two strengths, and a scan
flop of each edge), named ``spare_g*``, with their inputs tied low and their
outputs open. Every functional cell has a spare of every kind within 30 um
(specification, Spare cells). A logic fix found after tape-out is made in the
metal layers alone with ``make metal-eco``, which maps an edit list onto the
nearest free spares and reroutes only the touched nets, so the four copies on
the chip take new metal masks and keep their base layers. An added flop
joins a clock leaf and a scan chain, so a metal revision can make a chain one
flop longer than the figures above and still keep to the scan limit. A second
flop on the same chain would break it (the flop of the release 1.3
qualification brought chain 1 to 215). The views of a metal revision are rebuilt
and handed over like a release.

Power
-----

The block has no supply rings. Its M8 and M9 straps are its VDD and VSS pins,
and the top's M8 and M9 power meets them directly:

===== ========== ===== =========== =============================================
Layer Direction  Width Pitch       Places (um from the die's lower-left corner)
===== ========== ===== =========== =============================================
M8    horizontal 1.7   5.556 each  VSS at y = 1.410 + 5.556 k, VDD at 4.188 + 5.556 k
M9    vertical   2.0   25.0 each   VSS at x = 5.08 + 25 k, VDD at 17.58 + 25 k
===== ========== ===== =========== =============================================

The places are the lower edges of the straps. The M8 pitch is 50 um over 9,
so that an M8 strap lies on every row of the bumps below. Inside, the grid has rails on
M1 and M2 and a mesh on M5 and M6, joined to M8 through via stacks on M7
landings between the reserved tracks.

The static IR-drop analysis of the block feeds each rail from fixed points on
the centre lines of its M9 straps. They are our assumption of the top's
bumps, a 50 um grid for each supply with the VSS points 12.5 um east and
25 um north of the VDD points, and are listed in signoff/cdec.toml:

====== ====== ================================ ==========================
Supply Points x (um)                           y (um)
====== ====== ================================ ==========================
VDD    12     18.58, 68.58, 118.58, 168.58     16.15, 66.15, 116.15
VSS    8      31.08, 81.08, 131.08, 181.08     41.15, 91.15
====== ====== ================================ ==========================

The block's drop is measured from these points, so the top must feed the
straps at least there. The block's own limit is 2.5% per rail. The top's drop
to these points adds to it, so the chip's budget must be shared between the
two levels.

The analysis gives each macro a fixed power: 1.5 mW for a macro of 16 kbits
or more and 0.8 mW for a smaller one, 16.8 mW for the 14 macros
(views/cdec_memories.rst lists each one with its place). The standard cells
take their power from the testbench's sustained workload run at 800 MHz,
which gave 31.25 mW for the whole block in the sign-off run of release 1.1
(61.1 mW in release 1.0, before the SRAM clocks were gated). The drop there
was 0.84% at worst.

Reserved M7 tracks
------------------

The top reserves every third M7 track across the block for the media
fabric's wires to the frame-buffer compressor. M7 is vertical, with tracks at
x = 0.016 + 0.064 i um, and the reserved ones are i = 0, 3, 6 and so on up to
3,138, which is 1,047 tracks. The block has a routing blockage over the full
height of each and places no shape within the M7 spacing of a minimum-width
wire on one. views/cdec_m7_tracks.rst gives every position and how much of
the other tracks the block uses.

The abstract obstructs M1 to M6 over the whole die. On M7 it obstructs the
strips between the reserved tracks and leaves each reserved track free for a
0.032 um wire with 0.032 um of spacing on each side. M8 and M9 carry no
obstruction, and their only shapes are the supply straps, which are pins. A
fabric wire can therefore cross the block on any reserved track.

Hand-off views
--------------

``make views`` builds every view from the final database
(build/flow/results/asap7/cdec/base/7_eco.odb; ``CDEC_FINAL=6_final`` takes the
finish stage's) into build/views. Each Liberty file is written in an
OpenROAD session of its own corner, because with several corners loaded the
fast model would get the slow delays. The models are written from the
functional SDC without its ``set_driving_cell``, since
``write_timing_model`` would count the outside driver into every arc, and
the top adds its own.

=================== ======================== ===================================
View                File in build/views      Committed copy
=================== ======================== ===================================
Layout              cdec.gds                 none
Abstract            cdec.lef                 views/cdec.lef
Timing models       cdec_slow.lib (SS),      views/cdec_slow.lib,
                    cdec_typical.lib (TT),   views/cdec_typical.lib,
                    cdec_fast.lib (FF)       views/cdec_fast.lib
Netlist             cdec.v                   none
Parasitics          cdec_slow.spef,          none
                    cdec_typical.spef,
                    cdec_fast.spef
Constraints         cdec_func_ss.sdc,        views/cdec_func_ss.sdc,
                    cdec_func_tt.sdc,        views/cdec_func_tt.sdc,
                    cdec_func_ff.sdc,        views/cdec_func_ff.sdc,
                    cdec_shift_ss.sdc,       views/cdec_shift_ss.sdc,
                    cdec_shift_tt.sdc,       views/cdec_shift_tt.sdc,
                    cdec_shift_ff.sdc        views/cdec_shift_ff.sdc
Memory list         cdec_memories.rst        views/cdec_memories.rst
M7 track usage      cdec_m7_tracks.rst       views/cdec_m7_tracks.rst
Port figures        cdec_ports.rst           the table above
=================== ======================== ===================================

ASAP7 has one set of extraction rules, so the three SPEF files are the same.
The netlist leaves out the physical-only cells (taps and fillers).

Every sign-off run compares the committed copies with the ones just built,
so after a layout change they are refreshed with ``make views`` and a copy
of the twelve files into views/. The first line of each says which database
it came from.

Constraints
-----------

The constraints come as six SDC files, one for each mode and corner
(views/cdec_func_ss.sdc to views/cdec_shift_ff.sdc). ``make views`` generates
them from the final database, and each reads in plain OpenSTA or OpenROAD
with no other file. A file is the mode's SDC from constraints/ with the port
budgets resolved against the built clock tree: every ``set_input_delay`` and
``set_output_delay`` counts from the clock pin of one named register
(``-reference_pin``). The clock tree delay up to that register is the
block's, and the rest of the budget is the top's.

The top times each corner with that corner's file, for example its SS
analysis of functional mode with cdec_func_ss.sdc. A file must not be used at
another corner, because the register it names belongs to its own corner.

The SDC files in constraints/ are for our own flow and sign-off. They source
the sign-off command's Tcl file (/opt/signoff/sdc.tcl), whose
``at_mean_arrival`` picks the register with the clock arrival nearest the
mean over every register of the clock. That needs the file, the netlist and
its parasitics, which the top does not have.

The kit's clock gates (``ICGx*``) have a default CLK to GCLK arc and a
falling arc under the condition ENA + !ENA * SE. With ``scan_en`` held high,
OpenSTA disables the default arc, so in shift the rising clock stops at
every gate, and on this layout 2,256 of the 4,695 ``clk`` registers get no
rising clock. The SDC sessions and sign-off read the sequential Liberty files
without that condition, and the top must do the same to time shift.

Why one file per corner
~~~~~~~~~~~~~~~~~~~~~~~

The budgets count from the mean register arrival. The register arrivals do
not all move by the same amount from one corner to the next, so the register
nearest the mean is a different one at SS, TT and FF. Sign-off reads each
corner in a session of its own and picks that corner's register.
``make views`` writes each file in the same way, in an OpenROAD session with
only its corner loaded, so the file names the register that sign-off uses
there. On the routed database ``7_eco.odb`` of commit e2d5980 both modes get
these registers:

====== ============================================== ==============================================
Corner ``clk``                                        ``ring_clk``
====== ============================================== ==============================================
SS     ``u_recon.word_pending_last$_SDFF_PN0_``       ``u_ring_node.skid_data[20]$_DFFE_PP_``
TT     ``u_bitstream.slot[4].stored[39]$_DFF_P_``     ``u_ring_node.ring_req_wdata[20]$_DFFE_PP_``
FF     ``u_recon.coef_buffer.out_data[18]$_DFFE_PP_`` ``u_ring_node.ring_req_wdata[10]$_DFFE_PP_``
====== ============================================== ==============================================

A single file for all corners has to name one register for every corner. We
tried that on the same database with the register that lies nearest the
mean over SS, TT and FF together. It arrives 0.67 ps before the mean at FF,
and the ``clk`` port slacks at FF then differed from sign-off by up to
0.90 ps. No ``clk`` register lies within 0.5 ps of the mean at both SS and
FF.

Check
~~~~~

``make views`` checks every file against the source SDC. The session that
writes a file also times every input and output port with the source SDC,
as sign-off reads it. A fresh session of the same corner then reads the
hand-off file alone and times the same ports. The worst setup and hold
slack of each port and clock must agree within 0.5 ps, or the stage fails
with a FAIL line for each port. When the sign-off run was on the same
database, the views' extraction must also equal the sign-off run's SPEF of
each corner apart from its date line, so that both sides see the
parasitics that sign-off timed. On the database above all six files pass,
each on 996 port slacks, with a largest difference of 0.000 ps.

The target ``check-handoff-sdc-fault`` damages a copy of cdec_func_ss.sdc
(the tile inputs' setup budget raised by 10 ps, the ring clock's reference
pin dropped) and requires the same check to fail on it.
