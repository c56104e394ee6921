Release 1.4
===========

Release 1.4 counts ``PERF_ACTIVE`` and the ``STATUS`` idle bit from the
acceptance of a block command, judges the scan limit of 215 flops a chain on
the final chains, and measures the decode rate over every symbol, which
misses its target and is listed as such. The RTL change needs a new layout,
so the block was laid out again from a fresh clone.

The in-flight count
-------------------

The count behind ``PERF_ACTIVE`` rose on ``stage_load``, when a block left
the command queue after its class swap and once a level map was free, so it
missed every cycle a block waited in the queue. The sign-off bench now
compares ``PERF_ACTIVE`` with the in-flight cycles of the port trace on the
workload case, one cycle of slack a block. On the 1.3 RTL it fails::

   ERROR at 67413.370 ns: workload: PERF_ACTIVE 50393, but blocks were in flight 53142 cycles from the acceptance of their commands to their last beats

The count now rises on a block command accepted at the port and falls on
the block's last coefficient beat, or when its command is dropped at the
head of the queue. With that change the bench passes 16 of 16 items
(``signoff run --only lock,design,bench``, 118 s).

Scan limit
----------

The 215-flop limit was judged by nothing: the floorplan check, the scan
shift bench and the stitching script stopped only above 1,000, the bench
counted shifts, so a ring chain of 216 flops passed as 111 shifts, and the
chain walk ran on the placed database, before the clock tree stage cuts the
``clk`` chains again. Now the stitching and the ordering scripts stop on a
chain above 215, the floorplan check fails one and runs on the final
database at sign-off and on the metal revision, and the scan shift
simulation counts each chain's flops from the netlist. Each fails on a
chain of 216 flops (``make check-floorplan-fault``, ``make
sim-scan-shift-fault``, ``make scan-limit-fault``)::

   FAIL scan: 24 chains, 4991 flops, longest 216 of at most 215; 2 faults {chain 0 holds 216 flops, more than 215} {chain 22 holds 216 flops, more than 215}
   error: chain 0 holds 216 flops, more than 215
   [ERROR FLW-0951] scan chain 0 would hold 216 flops, more than 215
   [ERROR FLW-0983] 4731 clk flops need chains of 216, more than 215

The floorplan check had never run on a routed database, and it stopped
there on the wire shapes of its layer check. It now reads the wires with
odb's wire decoder, and its damaged copy gets a wire on M8.

Its walk for a synchronizer's first stage at a chain end stopped at four
cells. Walking the whole cone of D, it fails the 1.4 layout::

   FAIL scan: 24 chains, 4991 flops, longest 214 of at most 215; 1 faults {chain 23 ends on the synchronizer first stage u_ring_node.u_main_rst_sync.meta$_SDFF_PN1_}

That flop samples ``u_main_reset.u_sync.q`` through an OR2 and three
placement buffers. The stitching script's walk has the same four-cell
depth, and changing it changes the layout, so chain 23's end stays open in
this layout. Swapping the last two flops of chain 23 needs only metal.

Rate over every symbol
----------------------

``scripts/sim_rate.sh`` measures ``PERF_SYMBOLS`` against the cycles from
the first command to the last result, with the image beats left out, on
the workload case::

   every symbol: 50599 cycles (53143 from the first command to the last result, less 2544 image beats) for 19055 symbols (PERF_SYMBOLS)
   FIGURE all_symbols_cycles_per_symbol 2.655 (target 2.0)
   FIGURE cycles_per_symbol 2.000 (PERF_BR_CYCLES 26480 / PERF_BR_SYMBOLS 13240, base-range window)
   FAIL sim_rate: 2.655 cycles a symbol over every symbol, above the target 2.0

Four tiles of 80 mixed blocks give 2.427 to 2.459. The sign and Golomb pass
spends a cycle on each zero position below the end of block and about
three cycles beyond its bits on each Golomb value, and about 20 cycles of
each block go between the passes. The block was not redesigned for it, and
the miss is a row of signoff/pending. The script fails on a case without
its load images, a short coefficient file, a wrong symbol count and a
time-out (``make sim-rate-fault``).

Build
-----

The layout is a build from a fresh clone of 0866a5b into an empty build
folder at eight threads (run ``rel15-0866a5b``), on a machine of the same
kind about 2.3 times slower than the one of release 1.3. Stage times::

   yosys 225 s, floorplan 112 s, place 559 s, cts 371 s, grt 887 s, route 5,076 s, finish 325 s, eco 2,488 s, views 590 s

Synthesis gave 45,717 cells. The clock tree stage placed 65 spare groups of
14 cells and ordered the ``clk`` chains at 214 flops::

   [INFO FLW-0959] clock tree at SS: registers 335.9 to 377.7 ps, mean 357.3 ps, spread 41.8 ps; SRAM pins -6.4 to 19.6 ps from the mean
   [INFO FLW-0974] clk scan chains ordered on 466 leaves: 4695 flops, 214 per chain, 463 links across leaves, 10 old link buffers removed; chains 22 and 23 keep 296 flops

Global route had no overflow, and the detailed route went from 16,388
markers to 0 in seven passes (406,386 um, 547,852 vias). The ECO needed one
round::

   before: setup WNS 22.8 ps, hold WNS 9.7 ps, slew violations 0, capacitance violations 0
   nets rerouted: 60
   after: setup WNS 22.2 ps, hold WNS 10.3 ps, slew violations 0, capacitance violations 0

and its second round found nothing to fix. The views were committed from
this build (8074eaf). The commits after 0866a5b change no input of a layout
stage, and ``make views`` in the build at the sign-off commit reported every
stage up to date.

Sign-off
--------

The steps of ``flow/signoff.sh`` ran on the build at 8074eaf
(``build/signoff_results``), all but ``eco_qualify``, which ran beside them
as ``make eco-qualify`` in a copy of the build folder, so that both fit in
one working day on this machine::

   signoff          FAIL 1919 s  SIGNOFF FAIL cdec (not signed off): 27 passed; failed: crossings; open: mutants, record; not applicable: frozen, antenna, levels, faults
   check_clocks     FAIL  104 s  FAIL check_clocks: 1 targets missed
   check_floorplan  FAIL   23 s  FAIL scan: 24 chains, 4991 flops, longest 214 of at most 215; 1 faults {chain 23 ends on the synchronizer first stage u_ring_node.u_main_rst_sync.meta$_SDFF_PN1_}
   sim_rate         FAIL   16 s  FAIL sim_rate: 2.655 cycles a symbol over every symbol, above the target 2.0
   spares_faults    FAIL  712 s  PASS sim_scan_shift_clean
   5 of 19 checks failed

spares_faults saw every damaged copy fail as it should, but its clean
control of the floorplan check failed on the same chain end as
check_floorplan (``FAIL check_floorplan_clean: no '^PASS scan:'``). The
other own checks passed: check_cells, check_vt, check_clocks_fault,
check_m7, hold_cells (1,582), memory_list, check_floorplan_fault,
sim_reset_x, sim_store_probes, sim_scan_shift, sim_scan_shift_fault,
scan_limit_fault, check_spares and spare_distance (worst 25.49 um,
``sdfh``).

crossings fails on the chain end that the floorplan check finds::

   fail synchroniser/u_main_reset.u_sync.q: u_main_reset.u_sync.q to u_ring_node.u_main_rst_sync.meta: stage 1 of 2 (u_ring_node.u_main_rst_sync.meta) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[23], u_ring_node.u_main_rst_sync.q

The 1.3 flow had the same four-cell walk, but its chain ends passed the
crossings check. Commit
41cf00d makes the stitching and the ordering follow the whole cone, and a
placement of it from this build's synthesis and floorplan ends chain 23 on
``u_ring_node.u_ack_sync.q`` and passes the floorplan check (run
place-41cf00d). Its clock tree estimated a register spread of 47.9 ps at
SS, and its global route had no overflow (+36.4 ps setup, -18.1 ps hold at
FF before the ECO). Its detailed route was still running when this record
was written, so that layout is not measured.

check_clocks misses the register skew at FF by 0.7 ps::

   clk       register  FF       4695   181.2 ps   199.8 ps   241.9 ps   60.7 ps
   clk       register  SS       4695   317.7 ps   344.5 ps   390.3 ps   72.5 ps
   FAIL clk register skew at FF                           60.7 ps (target 60)
        latest u_symbol_decoder.reduced\[21\]$_DFF_P_/CLK, earliest u_bitstream.total\[13\]$_SDFFE_PN0P_/CLK

The latest register comes 45.8 ps after the register mean at SS. The ECO
moves a gate one level up only when its branch's earliest register is more
than 30 ps after the mean, and no gate did so here. The clock tree stage
had estimated 41.8 ps of spread at SS and put two gated branches behind a
buffer (the 1.3 build put four). Release 1.3 had 44.8 ps at FF and 59.9 ps
at SS.

Sign-off's figures:

================================= =============== ===============
Figure                            1.3             1.4
================================= =============== ===============
setup at SS, func                 +27.5 ps        +22.2 ps
setup at SS, shift                +192.8 ps       +169.1 ps
hold at FF, both modes            +10.9 ps        +10.3 ps
hold at TT, both modes            +20.9 ps        +22.1 ps
hold at SS, both modes            +32.8 ps        +34.9 ps
power on the workload             30.61 mW        30.62 mW
IR drop (VSS)                     0.83%           0.83%
clock slew                        35.8 ps         28.5 ps
hold delay cells                  1,437           1,582
placed cells                      49,340          48,914
cell area                         6,303.78 um2    6,251.8 um2
wire                              404,397 um      406,398 um
spare groups, cells               66, 924         65, 910
================================= =============== ===============

The bench, coverage (98.7% of lines), gatesim, equiv (5,007 registers) and
rtl (5,053 of 5,054 registers, 0 differences in 64 random runs) pass on the
new RTL and netlist. mutants catches 25 of 30 as before. ``signoff run
--release`` was not run on this build.

Metal-only ECO qualification
----------------------------

The edit list was mapped onto the nets of this layout (runs/eco_qualification.rst)
and ``make eco-qualify`` ran in a copy of the build folder at 8074eaf. The
metal stage passed in one attempt::

   nets rerouted: 22, 7 of them only because their wires lay in the way
   route: 0 markers, 6 spares used, no instance moved, added or removed
   metal_eco: PASS
   attempts: 1, stage time: 3448 s with the GDS

The added flop went to spare_g11_sdfh, 12.9 um from its leaf driver
``clkbuf_leaf_226_clk_regs``, and joined the chain after
``error_flags[4]``, whose chain now holds 215 flops, the limit. The
revision's sign-off and own checks::

   signoff              FAIL 1690 s  SIGNOFF FAIL cdec-eco (not signed off): 20 passed; failed: crossings; open: rtl; not applicable: antenna; not run: bench, coverage, mutants, gatesim, power, ir, rebuilt, levels, goals, faults, record
   check_clocks         FAIL  108 s  FAIL check_clocks: 1 targets missed
   check_floorplan      FAIL   27 s  check_floorplan: FAIL (1 failed)
   FAIL scan: 24 chains, 4992 flops, longest 215 of at most 215; 1 faults {chain 23 ends on the synchronizer first stage u_ring_node.u_main_rst_sync.meta$_SDFF_PN1_}

frozen (6 of 6), equiv, slack, drc, lvs and the other judged checks pass,
and rtl is open on its tool rows as at 1.3. crossings, check_clocks and
check_floorplan fail on the faults that the revision inherits from the
release layout (chain 23's end and the skew at FF, 60.7 ps), and nothing
the edits touched. check_cells, check_vt, check_m7, hold_cells,
check_spares, spare_distance and sim_scan_shift (4,992 flops) pass.
The lockstep simulation of the patched RTL and the revision under the
locked bench's ring tests passed::

   lockstep: 0 mismatches, 1 rises of ERROR[4], 93283 clk cycles compared
   eco_lockstep         PASS 2408 s  PASS eco_lockstep

and the stage stopped on both bad inputs (``metal_eco_fault_kind``,
``metal_eco_fault_move``). In all, 3 of the 13 steps of ``eco/qualify.sh``
failed (signoff, check_clocks, check_floorplan). ``make eco-lockstep-fault``
was not run on this revision.
