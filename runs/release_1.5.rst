Release 1.5
===========

Release 1.5 mends the two faults of the 1.4 layout, chain 23 ending on a
synchronizer's first stage and the ``clk`` register skew at FF of 60.7 ps,
in the flow, and lays the block out again from a fresh clone. The RTL is
that of release 1.4.

Walks that stopped at a fixed depth
-----------------------------------

The stitching's and the ordering's search for a synchronizer's first stage
stopped four cells into the cone of D, and the 1.4 placement put an OR2 and
three buffers between ``u_main_reset.u_sync.q`` and
``u_ring_node.u_main_rst_sync.meta``. 41cf00d made both searches follow the
whole cone. 1309db1 does the same for every other walk of the flow and its
checks that stopped at a fixed depth: the stitching's walk from a
falling-edge ring register to its copy (four cells), the ordering's walks
from a scan input to the first flop and along the ring chains (eight), the
metal-only ECO's trace from a flop to the next scan input (eight), and the
hold-cell check's domain walks (24 and 16). Each now keeps a set of the nets
or cells it has seen and goes on until its chain or cone ends. On the
41cf00d placement the stitching and the ordering give the same chains as
before, and the hold-cell check gives the same report on the 1.4 layout.

``make first-stage-fault`` (own check ``first_stage_fault``) runs each
stage's script on its input database, takes the flop that ends chain 0,
and on a copy makes that flop sample a ``ring_clk`` register through six
buffers. The stage must then end chain 0 on another flop. With the
scripts of 1309db1 on the 41cf00d databases::

   scan_stitch: chain 0 ends on u_sign_golomb.word\[27\]$_DFFE_PP_, and on u_sign_golomb.word\[28\]$_DFFE_PP_ when u_sign_golomb.word\[27\]$_DFFE_PP_ is a first stage six buffers deep
   scan_order: chain 0 ends on u_registers.counter\[0\]\[9\]$_SDFFCE_PN0P_, and on u_registers.counter\[0\]\[242\]$_SDFFCE_PP0P_ when u_registers.counter\[0\]\[9\]$_SDFFCE_PN0P_ is a first stage six buffers deep
   PASS first-stage-fault: stitching and ordering end no chain on a first stage six buffers deep

and with the scripts of 0866a5b in their place::

   FAIL first-stage-fault: scan_stitch ends chain 0 on u_sign_golomb.word\[27\]$_DFFE_PP_, a first stage six buffers deep

(the ordering of 0866a5b, run by hand on the same damaged copy, also ends
chain 0 on ``u_registers.counter[0][9]``).

Register clock branches in the ECO
----------------------------------

On the 1.4 layout the held-symbol gate's tree had eight leaves 36 to 46 ps
after the register mean at SS, under one ``BUFx12``
(``clkbuf_1_1__f_u_symbol_decoder.held_clock``) whose two other leaves were
19 ps after it. The ECO's rule moved a register clock gate only when its
whole branch was more than 30 ps late, so it moved nothing, and the skew at
FF stayed at 60.7 ps.

The ECO now walks the whole ``clk`` tree top down for the largest branches
whose registers are all more than 30 ps after or before the mean
(``flow/clock_branches.tcl``), at any level and under a clock gate or not.
A first version took each late branch one level up. On a copy of the 1.4
database that moved the eight leaves 80 ps earlier routed, to 33 to 44 ps
before the mean: skew 69.6 ps SS and 43.2 ps FF, but setup -41.4 ps. The
round had also repaired timing on nets that the move had left without
parasitics (the moved leaves read one unwired arrival, skew 92.1 ps SS,
setup -66.8 ps), and repair_timing then stopped on RSZ-0074.

So the ECO now:

* moves nothing while the register skew is 3 ps under its limits at SS and
  FF;
* tries every move for a group (late branches under one parent buffer: the
  parent sized up to ``BUFx16f`` or ``BUFx24``, a copy of the parent near
  the late branches, or the late branches one level up; an early branch: a
  ``BUFx4f``, ``BUFx6f`` or ``BUFx12`` in front), reads each move's shift
  of the arrivals and of the setup WNS from placement estimates before and
  after it, added to the extracted figures, and keeps the move that brings
  the skew 3 ps under its limits with no predicted setup miss and the least
  shift;
* moves branches in its first round only, repairs nothing in a round that
  moves clock pins, and repairs on the next round's fresh extraction.

On the copy of the 1.4 database (runs br1 and br2)::

   branch planning: register skew 72.5 ps SS, 60.7 ps FF, setup WNS 22.2 ps extracted
     trial: clkbuf_1_1__f sized to BUFx16f: predicted skew 63.3 ps SS, 57.1 ps FF, setup WNS 13.8 ps, registers shifted up to 9.3 ps at SS
     trial: clkbuf_1_1__f sized to BUFx24: predicted skew 64.7 ps SS, 59.2 ps FF, setup WNS 15.5 ps, registers shifted up to 7.8 ps at SS
     trial: 8 leaves to a copy of clkbuf_1_1__f: predicted skew 58.2 ps SS, 52.0 ps FF, setup WNS 9.8 ps, registers shifted up to 14.8 ps at SS, within the limits
     trial: 8 leaves one level up: predicted skew 57.7 ps SS, 46.5 ps FF, setup WNS -8.1 ps, registers shifted up to 34.6 ps at SS, within the limits
   round 1 after: setup WNS -20.2 ps, hold WNS 9.7 ps; skew 50.9 ps SS, 35.6 ps FF
   round 2 after: setup WNS 1.7 ps, hold WNS 9.5 ps; skew 51.5 ps SS, 36.3 ps FF

(the trial lines are shortened here; the setup predictions are from the
planning run of 1ef3c87 on the same database). The estimates undershoot
the shift of a move that takes a long, loaded wire out of a branch: the
copy was predicted to shift its registers by up to 14.8 ps and to leave
setup at +9.8 ps, and it left setup at -20.2 ps, which round 2 repaired to
+1.7 ps, under the ECO's 5 ps setup margin. A third round repaired that to
+6.3 ps on its extraction (one resized cell) and was killed by the memory
limit while routing, beside the qualification's metal stage, so this copy
has no routed third round. The planning chooses among its moves by those
estimates, so a layout whose branches need a large move can come out of
the ECO with little setup margin.

The own check ``branches_fault`` (``flow/branches_fault.tcl``) reads the
final database and the sign-off SPEF. Its clean control fails when a
branch is past the limits while the skew is not 3 ps under them. On a copy
it puts three buffers in front of a free register leaf and moves another
to the net of the tree's first buffer, and the rule must name both and
plan a move for each. On the 1.4 database it fails on its clean control
with the eight leaves and passes the rest (13 minutes); the rule of
0866a5b names no branch on the damaged copy.

Build
-----

The layout is a build of 1309db1 from a fresh clone into an empty build
folder at eight threads (run ``rel16-1ef3c87``), with the ECO and the views
at 1ef3c87, whose commits change no input of the stages before the ECO.
Placement, clock tree and global route equal those of 41cf00d (the placed
database is the same file)::

   [INFO FLW-0953] scan chain 23: 148 flops, ends on u_ring_node.u_ack_sync.q$_SDFF_PN1_
   [INFO FLW-0984] 2 gated branches behind a buffer
   [INFO FLW-0959] clock tree at SS: registers 335.6 to 383.5 ps, mean 358.1 ps, spread 47.9 ps; SRAM pins -10.4 to 19.1 ps from the mean

Global route had no overflow. The detailed route went from 11,691 markers
to 0 in seven passes (405,686 um, 546,887 vias, 5,833 s). The ECO::

   before: setup WNS 21.4 ps, hold WNS 7.7 ps, slew violations 0, capacitance violations 0
   before: clk registers 4695: mean 343.6 ps SS, 199.8 ps FF; skew 64.5 ps SS, 48.4 ps FF
   branch planning: register skew 64.5 ps SS, 48.4 ps FF, setup WNS 21.4 ps extracted
     kept: none, the skew is 3 ps under its limits at SS and FF
   nets rerouted: 123
   after: setup WNS 21.4 ps, hold WNS 10.2 ps, slew violations 0, capacitance violations 0

Eight branches were more than 30 ps late (up to 40.6 ps, in the
held-symbol and CDF stage gates' trees), and round 1 added 4 hold buffers.
Round 2 found nothing to fix. The views were committed from this build
(81ea2e3).

Sign-off
--------

The steps of ``flow/signoff.sh`` ran on the build at 81ea2e3
(``build/signoff_results``), all but ``eco_qualify``, which ran beside them
as ``make eco-qualify`` in a copy of the build folder at 1ef3c87, so that
both fit in one working day on this machine::

   signoff          PASS 2199 s  SIGNOFF OPEN cdec (not signed off): 28 passed; open: mutants, record; not applicable: frozen, antenna, levels, faults
   check_clocks     PASS  113 s  PASS check_clocks
   branches_fault   PASS 1002 s  PASS branches_fault
   hold_cells       PASS    4 s  PASS hold_cells: 1490 hold cells, at most 2000
   check_floorplan  PASS   25 s  PASS scan: 24 chains, 4991 flops, longest 214 of at most 215; 0 faults
   sim_rate         FAIL   18 s  FAIL sim_rate: 2.655 cycles a symbol over every symbol, above the target 2.0
   first_stage_fault PASS   67 s  PASS first-stage-fault: stitching and ordering end no chain on a first stage six buffers deep
   spare_distance   PASS   15 s  PASS sdfl  worst  28.43 um from wire12588 (166.1, 20.4) to spare_g17_sdfl, 65 free spares, 0 cells beyond the bound
   spares_faults    PASS  771 s  PASS sim_scan_shift_clean
   1 of 21 checks failed

The other own checks passed too: check_cells, check_vt, check_clocks_fault,
check_m7, memory_list, check_floorplan_fault, sim_reset_x,
sim_store_probes, sim_scan_shift, sim_scan_shift_fault, scan_limit_fault
and check_spares. crossings passes its 53 crossings. check_clocks::

   clk       register  FF       4695   184.4 ps   199.9 ps   232.8 ps   48.4 ps
   clk       register  SS       4695   320.3 ps   343.6 ps   384.7 ps   64.5 ps
   PASS clk register skew at SS                           64.5 ps (target 80)
   PASS clk register skew at FF                           48.4 ps (target 60)
   PASS clk insertion at SS (latest register)            384.7 ps (target 400)

branches_fault's clean control found the eight branches that the ECO had
left with the skew under its limits, and on its damaged copy planned a
copy of ``clkbuf_5_21__f_clk_regs`` for the late leaf and a ``BUFx12`` in
front of the early one.

Sign-off's figures:

================================= =============== ===============
Figure                            1.4             1.5
================================= =============== ===============
setup at SS, func                 +22.2 ps        +21.4 ps
setup at SS, shift                +169.1 ps       +165.9 ps
hold at FF, both modes            +10.3 ps        +10.2 ps
hold at TT, both modes            +22.1 ps        +22.1 ps
hold at SS, both modes            +34.9 ps        +34.5 ps
``clk`` register skew SS, FF      72.5, 60.7 ps   64.5, 48.4 ps
power on the workload             30.62 mW        30.63 mW
IR drop                           0.83%           0.83%
clock slew                        28.5 ps         35.1 ps
hold delay cells                  1,582           1,490
placed cells                      48,914          48,856
cell area                         6,251.8 um2     6,245.1 um2
wire                              406,398 um      405,706 um
spare groups, cells, worst        65, 910, 25.5   65, 910, 28.4 um
================================= =============== ===============

The bench, coverage (98.7% of lines), gatesim, equiv and rtl pass, and
mutants catches 25 of 30 as before. ``signoff run
--release`` on the same build, with its own output folder, ended::

   SIGNOFF FAIL cdec (not signed off): 28 passed; failed: mutants, record; not applicable: frozen, antenna, levels, faults

since the release bars let no pending row hold a miss.

Metal-only ECO qualification
----------------------------

The edit list takes ``error_flags[4]``'s clock leaf of this placement,
``clknet_leaf_224_clk_regs``; every other net it names has the same driver
and loads as on the 1.4 layout (read on the final database before the
stage ran). ``make eco-qualify`` ran in a copy of the build folder at
1ef3c87. The metal stage passed in one attempt::

   [INFO FLW-0934] bad_access_seen on spare_g11_sdfh, 16.6 um from the centroid of its cells, 18.3 um from the leaf driver clkbuf_leaf_224_clk_regs, scan link hold12248/A moved to u_registers.bad_access_seen_n, so the chain gains one flop and one inversion after u_registers.error_flags\[4\]$_SDFFE_PN0P_
   nets rerouted: 19, 4 of them only because their wires lay in the way
   route: 0 markers, 6 spares used, no instance moved, added or removed
   attempts: 1, stage time: 4091 s with the GDS

The revision's sign-off passed every check that its configuration judges,
rtl included::

   signoff              PASS 1817 s  SIGNOFF PARTIAL cdec-eco (not signed off): 22 passed; not applicable: antenna; not run: bench, coverage, mutants, gatesim, power, ir, rebuilt, levels, goals, faults, record
   PASS  frozen       6 of 6 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 364 s
   PASS  crossings    8 of 8 items passed, 265 s
   PASS  rtl          7 of 7 items passed, 1777 s

The rtl check failed the revisions of the 1.3 and 1.4 layouts (864 and
859 registers) with the same tool version, 1.6d, and the same edit list
but for the clock leaf; why it passes on this one was not found, so the
two ``cdec-eco:rtl`` rows of signoff/pending are removed and the lockstep
simulation stays as the project's own check. The own checks of the
revision: check_cells, check_vt, check_clocks, check_m7, hold_cells
(1,490), check_spares, spare_distance (839 free spares, bound 30 um),
check_floorplan and sim_scan_shift pass, and so do the lockstep
simulation and both of the stage's bad inputs::

   lockstep: 0 mismatches, 1 rises of ERROR[4], 93283 clk cycles compared
   eco_lockstep         PASS 2584 s  PASS eco_lockstep
   metal_eco_fault_kind PASS   20 s  [ERROR FLW-0997] metal_eco_bad_kind.edits line 8: no free xor2 spare within 30 um of (62.9, 47.8) for parity_6, the nearest free one is 33.5 um away
   metal_eco_fault_move PASS    1 s  [ERROR FLW-0945] metal_eco_bad_move.edits line 4: 'move' is not a metal-only edit and would change the base layers
   0 of 13 checks failed

``make eco-lockstep-fault`` was not run on this revision.
