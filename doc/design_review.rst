Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it: area and pins against the floorplan, timing budgets
across boundaries and corners, clock and power plans, and the design's own
hazards. Each row gives the failing case, its severity, the fix, and the test
or run that covers it. R15 to R17 come from the same kind of review of the
specification, when the unit interfaces were fixed, and R18 to R23 from a
second review of the plan after RTL freeze. R18, R19, R21 and R22 changed the
RTL; R7 and R15 are superseded by R21. R24 to R27 come from the sign-off of
the routed layouts. R24 and R25 changed the flow, R26 the RTL and synthesis,
and R27 the floorplan check. R28 to R31 come from the power and hand-off
review of release 1.0. R28 changed the RTL, R29 and R30 the flow, and R31
the views. R32 and R33 come from the count of hold delay cells in the 1.1
layout (``scripts/hold_cells.tcl``). R32 changed the RTL and R33 the flow.
R34 comes from the scan target of 1.2 and R35 from the clock-tree and
power figures of the 1.2 release layout; both changed the flow.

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
     - Superseded by R21, which stores every position's value.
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
     - Signs go into the level-map entry (bit 4) by read-modify-write. The
       Golomb values were first stored at their raster rank, which R21
       replaced by a slot for each position.
     - bench cases ``large_levels`` and ``raster_bits``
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
   * - R18
     - Two luma blocks side by side. The first decodes to a negative DC and a
       level sum of 12, which select the second block's all-zero and DC-sign
       contexts in the block-syntax decoder. Only this block knows the levels,
       and nothing returned them, so the second command could not be formed.
     - serious
     - A result port (``cmd_res``) returns each block's capped level sum and
       DC category in command order. A command that depends on a result waits
       for it.
     - bench case ``block_results`` (result {1, 12}, caps, backpressure),
       results checked in every run
   * - R19
     - A luma 32x32 block with many range symbols, then a luma 64x64 block.
       AV1 shares the range CDFs of the two size classes, but the store kept a
       set for each, so the 64x64 block decoded with stale probabilities.
     - serious
     - The range CDFs sit in sets of their own, addressed by
       ``min(txSzCtx, 3)`` and plane. A class takes 39 words, and a swap 41
       cycles, or 80 in one bank.
     - bench case ``range_sets``
   * - R20
     - A 32x32 diagonal block with many levels above 14. Reconstruction works
       in raster order and cannot find a value that was packed in scan order.
     - serious
     - Already settled by R15. The values now sit in a slot for each position
       (R21).
     - bench case ``raster_bits``
   * - R21
     - A legal 32x32 block with all 1,024 levels at 300 needs 18,432 bits of
       signs and Golomb codes, more than both buffers hold, and about 113
       coefficients came out wrong.
     - serious
     - Values are stored in binary. Bits 15:0 go into a 16-bit slot for each
       position across the two buffers, and bits 19:16 and the sign into the
       level-map entry, marked by bit 7. Every legal block fits, and
       ``deferred_overflow`` is gone.
     - bench case ``golomb_limits`` (all levels at 300, codes of length 20,
       the 20-bit mask)
   * - R22
     - A main reset of four ``clk`` cycles while the ring node waits for its
       acknowledge. The node never sees the reset, so the access has to be
       ended from the main side. A reset that also fell between the node's
       sampling of the acknowledge and its capture of the data returned a
       successful read of 0.
     - serious
     - A request line still high after a reset is answered with an error. The
       response registers are not reset, the main side waits 32 cycles after
       any reset, and the reset pulse must last three cycles.
     - bench test ``reset_short`` and the random-phase reset sweep
   * - R23
     - A main reset after 100 of the 256 beats of a 32x32 block. The coefficient
       port has no framing, so an inverse transform that kept counting would
       complete the old block with new data.
     - serious
     - Already required: the inverse transform restarts with the main reset.
       The integration notes give the reason.
     - bench test ``reset_mid_block`` (the first beat after the reset is
       beat 0 of a new block)
   * - R24
     - The plan's grid, a mesh on M5 and M6 with M8 and M9 straps at the top's
       pitch, gave 4.52% on VDD and 4.92% on VSS at the sign-off's bump
       points, twice the 2.5% limit, at the central register files.
     - serious
     - The specification derives the grid from a budget: M5 at 0.216 um every
       2.7 um, three times the M6 to M8 stacks, and M6 and M8 at 50 um over
       9 so that an M8 strap lies on every row of bumps.
     - sign-off ir on the layout of 5bfcb21 (1.35% VDD, 1.60% VSS)
   * - R25
     - The plan hangs each SRAM clock pin on the nearest register leaf. Its
       25 fF slowed that leaf's flops to 132.7 ps of clock slew against
       60 ps.
     - moderate
     - Each SRAM clock pin gets a leaf buffer of its own on the same parent
       net, and a flop far from its leaf buffer moves to the nearest leaf of
       its own tree.
     - sign-off clocks on the layout of 5bfcb21 (30.1 ps worst)
   * - R26
     - Synthesis replaces register bits that have no reset and only load
       constants (the upper staging and range addresses, one bit of the
       decoder's rate), and moves the command queue's size decode across its
       register (memory_dff). 143 netlist registers then have no RTL
       partner in the sign-off's comparison.
     - moderate
     - The RTL registers only the bits that change and adds the constant
       after the register, and synthesis runs with ``-nordff``.
     - sign-off rtl on the layout of e2d5980 (pass, 1 of 15,945 points on
       random cycles)
   * - R27
     - The floorplan check held utilization at 52 +- 1.5% after RTL freeze.
       With R26 the netlist fills the frozen outline to 50.5%, and the check
       would fail a fix while the outline may not move.
     - minor
     - The 52% sizes the outline at RTL freeze. From then on the check
       judges the frozen outline (die area and aspect) and prints the
       utilization.
     - ``make check-floorplan-fault``, whose damaged copy widens the die
       by 2 um and must fail the outline
   * - R28
     - The workload's power on the 1.0 layout is 61.14 mW, 53.16 mW of it in
       the macros. About 36.4 mW is their clock pins: the macros' Liberty
       charges 1.345 pJ on each edge of the clock whatever the enable, while
       the workload enables the store banks in 2 to 5% of cycles.
     - serious
     - Each macro clock (both clocks of a register file) goes through its own
       clock gate, enabled in the cycles that access it. The store probes
       report an access only where the macro's clock pulsed with its enable.
     - sign-off power on the layout of ea49a36 or later; the store probes'
       fault record, with a gate held closed on an access edge
   * - R29
     - The 1.0 tree had no targets. ``clk`` arrived at its sinks over
       126.6 ps at SS, and the worst hold path's capture clock came 34 ps
       late on a gated branch with no common path.
     - moderate
     - The specification sets targets for skew, insertion, the SRAM pins and
       the SRAM gates. Early leaves get a delay buffer after the tree is
       built, and ``scripts/check_clocks.tcl`` judges the targets.
     - ``check_clocks`` in ``make signoff``, and its run against a 10 ps
       skew target, which must fail
   * - R30
     - ``make eco`` repaired only misses, so hold at FF ended at +2.6 ps,
       the margin lost in detailed routing after the last repair.
     - moderate
     - The ECO repairs every endpoint below 10 ps at SS, TT and FF on the
       routed extraction, for 5 ps at sign-off.
     - sign-off slack on the ECO's layout
   * - R31
     - The SDC of each mode sources a Tcl file installed with the sign-off
       command to resolve the port budgets, which an integrator does not have.
     - moderate
     - ``make views`` writes each mode's SDC from the final database with the
       budgets resolved against the tree, and checks it against the source.
     - sign-off rebuilt on the views, and the views stage's own comparison
   * - R32
     - The ring domain carries 300 ps of hold uncertainty, and every path
       between two rising edges of ``ring_clk`` needs about twelve
       ``HB4xp67`` at FF. The 1.1 layout had 2,464 delay cells in the ring
       domain for 151 registers, 2,376 of them inside the node and on its
       inputs.
     - moderate
     - Every register of the ring node is a pair: the falling edge takes the
       next state and the rising edge copies it (specification, Clocks,
       resets and modes). The ports keep their cycle behaviour, and the
       falling edge assumes a 50% duty cycle of ``ring_clk``.
     - bench (16 items), equiv, crossings, ``hold_cells`` on the routed
       layout
   * - R33
     - The ``clk`` scan chains are stitched by location before the clock tree
       exists, so neighbours on a chain sit on different leaf buffers and
       their skew costs delay cells on the link. The 1.1 layout had 1,874
       delay cells on ``clk`` scan links.
     - moderate
     - After the tree is built the flow orders the chains leaf by leaf in the
       tree's depth-first order and repairs hold only afterwards.
     - ``sim_scan_shift`` on the routed netlist, ``hold_cells``
   * - R34
     - With every ring register a pair (R32), chain 23 holds all 296 ring
       flops, above the 215 flops per chain that the scan target allows,
       while the 23 ``clk`` chains hold 205.
     - minor
     - The ring pairs are split between chains 22 and 23, and the ``clk``
       flops are cut into 22 chains of at most 214. The ports of chain 22
       move to ``ring_clk`` in both modes.
     - ``sim_scan_shift`` and the floorplan check's chain walk on the routed
       netlist
   * - R35
     - The second 1.2 clean build missed the ``clk`` register skew at SS by
       0.8 ps and the insertion by 1.8 ps, and the power target by 0.05 mW.
       Its latest registers hang below a level-5 net of 111 um that two
       register-file clock gates load, and its 125 leaf-balancing ``BUFx12``
       left the earliest register where it was. The leaf ``BUFx12`` took
       1.3 mW of internal power.
     - moderate
     - Leaf drivers are resized to ``BUFx6f`` after the tree. Each SRAM gate
       takes the leaf near its pin whose input is clocked first, a pin still
       30 ps after the mean moves its gate one level up, late leaves move
       again after the gates, and no leaf is delayed (specification, Clock
       tree).
     - ``check_clocks`` and the power check on the routed layout
   * - R36
     - The README had grown to about 270 lines, with the tables and text of
       releases 1.0, 1.1 and 1.2 interleaved, so the current targets and
       their figures could not be read off one table.
     - minor
     - The README is cut to the short form of the hand-off: the design, one
       layout picture, one table of the current release's targets against
       its results with the commit and run of each figure, the open items,
       and how to build and test. The earlier releases are in
       runs/history.rst.
     - README and runs/history.rst
   * - R37
     - The release record gives the setup and hold slack of every corner
       but no path, so the logic that sets +15.3 ps at SS or +10.1 ps at FF
       cannot be found from it.
     - minor
     - ``scripts/worst_paths.tcl`` reports the worst paths behind the slack
       figures, and runs/worst_paths.rst records them for the release.
     - ``scripts/worst_paths.tcl`` on the release layout
   * - R38
     - The layout picture draws M2 to M7 solid, and the long upper-metal
       wires cover it, so macros, pin channels and placement can hardly be
       told apart.
     - minor
     - ``scripts/layout_picture.py`` draws the placement from the layout's
       DEF with no wires: die and core outline, macros with their names,
       cells coloured by kind, placement blockages, and spare cells with a
       ring around each group.
     - ``runs/cdec_routed.png`` from the release layout
   * - R39
     - The ``clk`` register skew at FF was 59.5 ps on the 1.2 release
       layout against its 60 ps target, so any later change of the tree or
       its wires, a metal revision included, can miss it.
     - moderate
     - The clock tree must leave 3 ps of margin under the register skew
       targets at SS and FF (77 ps and 57 ps).
     - ``check_clocks`` in rel13-98d7d48 and eco-qualify-98d7d48 (59.9 ps at
       SS, 44.8 ps at FF)
   * - R40
     - The ECO of the first 1.2 clean build stopped on DRT-1231 (no access
       point for the scan input of ``u_cdf_manager.eob_word[109]``) and
       dropped its round, and the cause was never read. A metal-only fix,
       which routes to spare pins among untouched wires, can meet the same
       stop.
     - moderate
     - The cause is found and fixed in ``flow/eco.tcl`` and in the
       metal-only ECO stage, and runs/eco_route_stop.rst records it.
     - runs/eco_route_stop.rst; the cause is only partly known (the router
       stops at a pin of a net without guides), and the fix reroutes that net
   * - R41
     - The layout has no spare cells. A logic fix found after tape-out
       needs new base layers for all four copies of the block.
     - serious
     - Spare cells stand in groups in the base layers (specification,
       Spare cells), and the metal-only ECO stage (``flow/metal_eco.tcl``)
       wires a fix to them.
     - ``check_spares`` after every stage and ``spare_distance`` (26.5 um) in
       rel13-98d7d48 and clean14-c4b073f; the metal revision of the
       qualification passes every judged check but rtl, a tool item
       (runs/release_1.3.rst)
   * - R42
     - Spare flops are ``SDFH`` and ``SDFL`` cells like the functional
       flops. The chain stitching and the ordering on the tree would put
       them on chains, the placement check's unclocked-register check would
       flag their tied clock pins, and the scan-shift simulation would count
       them in the chains' flops.
     - serious
     - The stitching, the ordering, the placement check and the scan-shift
       simulation leave ``spare_*`` out, and each fails when a spare flop is
       on a chain.
     - ``make spares-faults`` (``spare-scan-fault``) on the release 1.3 build
   * - R43
     - A spare's pins can be covered by wires of nets that the fix does not
       touch, so a route that keeps every other net can find no access to
       them.
     - moderate
     - The metal-only ECO stage reroutes the fewest blocking neighbour nets
       and lists them.
     - eco-qualify-98d7d48: 24 nets in the way rerouted, the second attempt
       closed at 0 markers after the first stopped on DRT-1231
   * - R44
     - A round of the release ECO whose route stopped dropped its changes
       and passed its input on with a line in the log, so a hold or port
       buffer repair could go missing from the release layout unseen.
     - moderate
     - A round whose route stops fails the stage.
     - tested with the router replaced by a stand-in (runs/eco_route_stop.rst);
       the release 1.3 ECO's routes all closed, so the path did not run there
   * - R45
     - A metal revision qualified on a working database cannot be rebuilt
       from the repository, so the layout that signs off may not be the one
       that the committed files give.
     - moderate
     - A make target copies the release RTL, applies the patch of eco/,
       synthesizes the copy, runs the metal-only ECO stage on the release
       database and signs off the result.
     - ``make eco-qualify`` inside ``make signoff`` in a fresh clone of
       c4b073f with an empty build folder (clean14-c4b073f)
   * - R46
     - A metal revision changes wiring across the layout, and judged by the
       ECO stage's own checks alone it could break a target elsewhere
       unseen.
     - moderate
     - The metal revision has its own sign-off configuration with the
       locked limits and a ``[frozen]`` table, and the own checks run on it
       as on the release.
     - eco/cdec_eco.toml in clean14-c4b073f: every judged check passes but
       rtl, a tool item with the lockstep simulation in its place, and the
       own checks pass 11 of 11 (runs/release_1.3.rst)
   * - R47
     - The rtl check of the sign-off tool can fail on a metal revision that
       equiv proves against the synthesised changed RTL, and its report then
       points at registers far from the change, so a correct fix can look
       broken and a broken one can hide among the false points.
     - moderate
     - Copies of the revision's netlist find what the verdict turns on (the
       added scan flop's SI pin), the row stays in the pending list as a
       tool item, and an own lockstep simulation of the patched RTL and the
       revision's netlist stands in.
     - netlist copies in runs/eco_qualification.rst (The rtl check on the
       metal revision); ``eco/lockstep.sh`` in the qualification run
   * - R48
     - ``PERF_ACTIVE`` counted a block from the moment it left the command
       queue, so it missed the cycles a block waited for its class swap or
       a level map and read 40 to 60% of the defined figure on mixed
       traffic.
     - moderate
     - The count rises on a block command accepted at the port and falls
       on its last coefficient beat or when its command is dropped, and
       the ``STATUS`` idle bit reads the same count.
     - the sign-off bench compares ``PERF_ACTIVE`` with the port trace on
       the workload case; it fails on the 1.3 RTL and passes on 0866a5b
       (runs/release_1.4.rst)
   * - R49
     - The 215-flop chain limit was judged by nothing, since every check
       stopped only above 1,000 flops, the bench counted shifts, and the
       chain walk ran before the clock tree stage cut the chains again.
     - moderate
     - Stitching, ordering, the floorplan check on the final database and
       on a metal revision, and the scan shift simulation counting flops
       each stop above 215.
     - ``make check-floorplan-fault``, ``sim-scan-shift-fault`` and
       ``scan-limit-fault``, each failing on a chain of 216 flops
   * - R50
     - The stitching looked for a synchronizer's first stage only four
       cells into the cone of D, so a chain could end on a first stage
       behind placement buffers. On the 1.4 layout chain 23 ends on
       ``u_ring_node.u_main_rst_sync.meta``, and its scan output samples an
       asynchronous value.
     - high
     - Stitching, ordering and the floorplan check follow the whole cone.
       Every other walk of the flow and its checks that stopped at a fixed
       depth (the stitching's partner walk, the ordering's chain head and
       ring links, the metal-only ECO's link trace, the hold-cell check's
       domain walks) follows its chain or cone to the end.
     - the floorplan check and the sign-off crossings check fail the 1.4
       layout; ``make first-stage-fault`` (own check ``first_stage_fault``)
       makes the flop that ends chain 0 a first stage six buffers deep, and
       fails on the stitching and the ordering of 0866a5b; on the 1.5
       layout chain 23 ends on ``u_ring_node.u_ack_sync.q`` and crossings
       and the floorplan check pass
   * - R51
     - The ECO moved a register clock branch only when it was a clock
       gate's whole branch and its earliest register came more than 30 ps
       after the routed mean. On the 1.4 layout eight leaves of the
       held-symbol gate's tree came 36 to 46 ps after the mean at SS, below
       a buffer whose two other leaves came 19 ps after it, so nothing moved
       and the ``clk`` register skew at FF was 60.7 ps against 60. The
       round that moved clock pins also repaired timing on nets that had
       lost their parasitics with the move.
     - moderate
     - The ECO walks the whole ``clk`` tree for the largest branches whose
       registers are all more than 30 ps after or before the mean, tries
       each move for them (parent sized up, a copy of the parent, one level
       up, a buffer in front) with its shift estimated, and keeps the one
       that brings the skew 3 ps under its limits with the least shift, in
       its first round; a round that moves clock pins repairs nothing, and
       the next repairs on its fresh extraction (specification, Clock
       tree).
     - own check ``branches_fault`` (``flow/branches_fault.tcl``): no branch
       past the limits on the final database unless the skew is 3 ps under
       its limits, and a late and an early branch made on a copy are named
       and get a planned move; the 1.4 layout fails its clean control with
       the eight leaves, and the earlier rule names no branch on the
       damaged copy; on a copy of the 1.4 database the ECO took the skew
       from 72.5/60.7 ps to 51.5/36.3 ps (SS/FF), setup +1.7 ps after its
       repair round; on the 1.5 layout the skew was 3 ps under its limits
       (64.5/48.4 ps) and nothing moved
