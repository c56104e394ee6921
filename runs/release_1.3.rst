Release 1.3
===========

Release 1.3 puts spare cells into the base layers and adds a metal-only ECO
stage that wires fixes to them (specification, Spare cells). It also moves
the two gated clock branches that set the register skew of release 1.2, so
that the tree keeps a margin under its skew targets, and makes the release
ECO fail a round whose route stops instead of dropping it. The released
function is unchanged, and the sign-off bench and test cases are the locked
ones.

Build
-----

The release layout is a build from a fresh clone of c4b073f, whose flow
is that of 98d7d48, into an empty build folder (run ``clean14-c4b073f``),
at eight threads, by one ``make signoff``. It took 1 h 45 min to the views.
Stage times::

   yosys 106 s, floorplan 43 s, place 220 s, cts 148 s, grt 298 s, route 2,231 s, finish 132 s, eco 2,801 s, views 209 s

Two earlier builds of the same flow gave the same layout: the first build
(runs 98d7d48 in the runs table), which had taken its synthesis and
floorplan from the afb05b2 release build, and a build from a fresh clone of
9a6b647 on another machine of the same kind (run ``clean13-9a6b647``,
2 h 12 min to the views). All three have the same synthesised netlist, the
same detailed route (404,341 um of wire, 545,290 vias, 16,218 markers after
the first pass and 0 after the eighth), the same three ECO rounds (201, 123
and 53 nets rerouted) and hand-off views equal byte for byte to those
committed in b940940. The figures below are those of clean14-c4b073f.

The placement equals place-afb05b2 (+28.8 ps setup before the tree). The
clock tree stage placed 66 spare groups (``FLW-0993``) and put four early
gated branches of the CDF manager behind a ``BUFx12`` (``FLW-0986``). On the
stage's estimates the register spread at SS went from 65.6 to 55.5 ps::

   [INFO FLW-0986] u_cdf_manager.u_prefetch_gate.u_icg behind clkbuf_branch_0 on clknet_leaf_0_clk
   [INFO FLW-0986] u_cdf_manager.u_reload_gate.u_icg behind clkbuf_branch_1 on clknet_leaf_6_clk
   [INFO FLW-0986] u_cdf_manager.u_save_gate.u_icg behind clkbuf_branch_2 on clknet_leaf_3_clk
   [INFO FLW-0986] u_cdf_manager.u_stage_gate.u_icg behind clkbuf_branch_3 on clknet_leaf_0_clk
   [INFO FLW-0959] clock tree at SS: registers 325.0 to 380.5 ps, mean 348.8 ps, spread 55.5 ps; SRAM pins -14.4 to 28.5 ps from the mean

Global route had no overflow, and the detailed route reached 0 markers in
eight passes. The ECO ran three rounds, each on the previous round's
extraction, and each route ended at 0 markers. No register clock branch was
more than 30 ps after the routed mean, so the ECO moved no gate::

   round 1  6_final.spef        +27.6 / -0.0 ps  -> +27.5 / +9.5 ps   201 nets rerouted
   round 2  7_eco_1_after.spef  +27.5 / +9.5 ps  -> +27.5 / +9.8 ps   123 nets rerouted
   round 3  7_eco_2_after.spef  +27.5 / +9.8 ps  -> +27.5 / +10.1 ps  53 nets rerouted

(setup at SS / hold at FF, the stage's own figures). The spare presence
check passed after the tree, global route, route, finish and ECO stages
(924 of 924 spares at their planned master, place and orientation, FIRM, on
their ties).

Two ways of placing groups were tried at the clock tree stage and judged by
``scripts/spare_distance.tcl``. With groups only in lattice squares of at
least 40 cells (50 groups), about 100 cells north of the level maps were up
to 38.4 um from a spare, over the 30 um bound. With a group in every
filled square (66 groups) the worst distance was 26.0 um, and that plan was
kept. In that plan eight groups stand at the ends of the store's pin
channels, just outside their blockages, where the store's pin buffers are.
Routing and hold closed there, but a later plan could keep a margin around
the channel ends.

Sign-off
--------

The same ``make signoff`` then ran the sign-off command and the own checks
(``build/signoff_results``, run ``clean14-c4b073f``)::

   signoff          PASS  895 s  SIGNOFF OPEN cdec (not signed off): 28 passed; open: mutants, record; not applicable: frozen, antenna, levels, faults

mutants (25 of 30 caught, 83.3% against 85%) and record are open as at 1.2.
lock passed in the same run. In the clean13-9a6b647 run the clone had lain
outside the folder that holds the locked copy, so lock had nothing to
compare there and passed in a run of its own.

The own checks of ``flow/signoff.sh`` passed: check_cells, check_vt,
check_clocks and its fault test, check_m7, hold_cells (1,437 cells),
memory_list, check_floorplan (24 chains, 4,991 flops, longest 214),
sim_reset_x, sim_store_probes, sim_scan_shift, check_spares,
spare_distance (worst 26.54 um, ``sdfl``, bound 30 um) and spares_faults.
The presence check fails on a copy with a spare each missing, resized,
moved, unfixed, off its tie, driving a net, without ``dont_touch`` and on a
chain. The distance check fails at a 5 um bound and on a copy with one
``xor2`` left (278.0 um). Chain stitching, chain ordering, the placement
check, the floorplan check, check_clocks and the scan shift simulation each
fail on a copy with a spare flop on a chain and pass on the clean copy.

The first build of the flow (run ``rel13-98d7d48``) had given the same
figures. Its ``make signoff`` failed lock on a paragraph added to the locked
test-case notes, which went back to its locked text (de580c5).

Sign-off's figures:

================================= =============== ===============
Figure                            1.2             1.3
================================= =============== ===============
setup at SS, func                 +15.3 ps        +27.5 ps
setup at SS, shift                +192.5 ps       +192.8 ps
hold at FF, both modes            +10.1 ps        +10.9 ps
hold at TT, both modes            +19.4 ps        +20.9 ps
hold at SS, both modes            +30.6 ps        +32.8 ps
power on the workload             30.60 mW        30.61 mW
of which clock network            2.56 mW         2.58 mW
of which leakage                  1.87 mW         1.87 mW
IR drop (VSS)                     0.83%           0.83%
clock slew                        45.2 ps         35.8 ps
hold delay cells                  1,603           1,437
placed cells                      48,547          49,340
cell area                         6,194.58 um2    6,303.78 um2
wire                              406,327 um      404,397 um
================================= =============== ===============

The 1.3 cell figures include the 924 spare and tie cells (121 um2). Without
them the block has 48,416 cells and 6,182 um2. The spares never switch, so
their share of the power is leakage alone, which was not split out.

``check_clocks`` in the same run, on sign-off's extraction::

   clk       register  FF       4695   179.4 ps   194.9 ps   224.2 ps   44.8 ps
   clk       register  SS       4695   313.5 ps   335.1 ps   373.4 ps   59.9 ps
   clk       sram      SS         16   322.5 ps   342.7 ps   365.4 ps   42.9 ps
   ring_clk  register  SS        296   120.5 ps   123.5 ps   126.2 ps    5.7 ps
   PASS clk register skew at SS                           59.9 ps (target 80)
   PASS clk register skew at FF                           44.8 ps (target 60)
   PASS ring_clk register skew at SS                       5.7 ps (target 40)
   PASS clk insertion at SS (latest register)            373.4 ps (target 400)

The register skew has 20.1 ps of margin at SS and 15.2 ps at FF, against
the 3 ps that release 1.3 asks for. The SRAM pins lie from 12.7 ps before to
30.2 ps after the register mean (target 40), and the gates are at most
14.6 um from their pins (25). The held-symbol branch, which set the latest
register at 1.2 (380.7 ps), no longer does: the latest register is now in
the CDF manager's write-back address (373.4 ps).

``signoff run signoff/cdec.toml --release -j 3`` (``build/signoff_release``)
ran beside the sign-off and qualification steps of the same ``make
signoff``, in the same clone (run ``clean14-c4b073f``), and ended::

   PASS  lvs          7 of 7 items passed, 153 s
   PASS  drc          3 of 3 items passed, 1557 s
   FAIL  mutants      1 of 2 items passed, 1684 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF FAIL cdec (not signed off): 28 passed; failed: mutants, record; not applicable: frozen, antenna, levels, faults

The release bars let no pending row hold a miss, so mutants and record fail
there, as at 1.2. Every other check passed, lock included.

In the first build's folder a second ``make signoff`` had found the first
run's SPEF among the ECO stage's inputs and run the ECO again, removing
``7_eco.odb`` under a release run. The ECO stage no longer takes the
sign-off SPEF as an input (Makefile), and the clean clone's two runs side
by side left the database alone.

Qualification of the metal-only ECO stage
-----------------------------------------

The same ``make signoff`` in the fresh clone of c4b073f then ran the
qualification (``make eco-qualify``, eco/README.rst; run
``clean14-c4b073f``), which applies the sticky ``bad_access`` flag of eco/
to the release database it had just built. Its steps took::

   eco-synth 92 s (4,847 flops), eco-metal 3,034 s, eco-views 204 s, sign-off and own checks 1,334 s; 4,664 s in all

The metal stage mapped the six edits onto spares of groups 10 and 11, 2.3 to
14.5 um from their cells, and the added flop 8.2 um from its leaf buffer.
Its first attempt stopped in the third pass of the route::

   [ERROR DRT-1231] Pin u_registers.counter\[0\]\[187\]$_SDFFCE_PN0P_/SI does not have access point
   [ERROR FLW-0932] the route stopped (DRT-1231); 21 more nets in the way are listed in .../metal_eco_blockers.txt

The second attempt, with those nets rerouted too, closed::

   nets rerouted: 40, 24 of them only because their wires lay in the way
   route: 0 markers, 6 spares used, no instance moved, added or removed
   time: 1483 s in the database session
   metal_eco: PASS
   attempts: 2, stage time: 3034 s with the GDS

The stop and the rerouted nets are those of the two earlier runs of the
stage on the same database (eco-qualify-98d7d48 and the clean13-9a6b647
clone); why the router's worker finds no access point on a pin that keeps
one is in runs/eco_route_stop.rst. The stage's own timing, on global-route
estimates with the flow's constraints, moved by at most 0.1 ps at SS and
raised hold at FF from 8.0 to 15.1 ps (the edit moved a scan link). These
estimates are not sign-off figures (-12.2 ps at SS against +27.5 ps on the
sign-off extraction of the same database).

``eco/qualify.sh`` then ran the revision's sign-off configuration
(``eco/cdec_eco.toml``, ``build/eco/signoff``) on every check that does not
rest on the locked bench, and the own checks (``build/eco/checks``)::

   signoff              PASS  645 s  SIGNOFF PARTIAL cdec-eco (not signed off): 21 passed; open: rtl; not applicable: antenna; not run: bench, coverage, mutants, gatesim, power, ir, rebuilt, levels, goals, faults, record
   check_cells          PASS    1 s  PASS check_cells
   check_vt             PASS    2 s  PASS check_vt
   check_clocks         PASS   43 s  PASS check_clocks
   check_m7             PASS   14 s  PASS check_m7
   hold_cells           PASS    2 s  PASS hold_cells: 1437 hold cells, at most 2000
   check_spares         PASS    2 s  check_spares: PASS (0 failed) on build/eco/metal/cdec.odb
   spare_distance       PASS    6 s  spare_distance: PASS (0 failed) on build/eco/metal/cdec.odb, 48288 functional cells, 852 free spares, bound 30 um
   sim_scan_shift       PASS   12 s  PASS sim_scan_shift
   eco_lockstep         PASS  590 s  PASS eco_lockstep
   metal_eco_fault_kind PASS   10 s  [ERROR FLW-0997] metal_eco_bad_kind.edits line 7: no free xor2 spare within 30 um of (51.2, 41.8) for parity_5, the nearest free one is 30.2 um away
   metal_eco_fault_move PASS    1 s  [ERROR FLW-0945] metal_eco_bad_move.edits line 4: 'move' is not a metal-only edit and would change the base layers. Only gate, flop and pin edits, which use free spares and move pins between nets, are allowed
   0 of 12 checks failed

Every judged check passed but rtl: lock, design, size, structure,
crossings, frozen (base layers, placement, pins, pin order, outline and
ports; 0 cells added, removed, moved or resized, 39 nets rerouted),
placement, macros, grid, routing, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, equiv (against the synthesised
patched RTL), drc and lvs. antenna has nothing to judge on this kit. The
bench, coverage, mutants, gatesim, power, ir, rebuilt, levels, goals,
faults and record were not run, because the locked bench checks the
released function, which the revision changes on purpose (``ERROR`` bit 4),
and power and the goals rest on its workload.

rtl was tried again with the installed sign-off command (1.6d) and failed
as in the earlier runs::

   fail registers: 864 of 4809 registers' next states differ from the RTL: u_base_range.block_multisize[0], ...
   fail macros: 604 of 1122 macro inputs differ from the RTL: u_cdf_manager.u_store.bank[3].half[1].ram.u_macro/addr_in[0], ...
   note: 243 registers of the RTL have no partner: u_cmd_queue.slot[2][14], ...
   note: 199 registers of the final netlist have no partner: spare_g11_sdfh, u_cdf_manager.read_addr_seen[0][10], ...

Copies of the revision's netlist show that the verdict turns on the added
flop's SI pin, which must stay on its chain, while equiv proves the revision
against the synthesised patched RTL and rtl passes that synthesis
(runs/eco_qualification.rst, The rtl check on the metal revision). The item
is therefore held by the ``tool:`` rows ``cdec-eco:rtl:registers`` and
``cdec-eco:rtl:macros`` of ``signoff/pending``, and the run ends SIGNOFF
PARTIAL with rtl open. ``eco/lockstep.sh`` stands in: the locked bench's
ring tests drove the patched RTL and the revision's netlist side by side
and every output agreed::

   lockstep: 0 mismatches, 1 rises of ERROR[4], 98678 clk cycles compared

Its fault target (``make eco-lockstep-fault``, a revision whose set term
never fires), run in the same clone after ``make signoff``, saw the
simulation fail as it must, with 288 mismatches on the damaged copy. The simulation starts
every netlist flop at 0 and never clears bit 4 or refuses an access in the
same cycle as a write, so it does not cover those cases.

On the revision, check_clocks gave the release's figures (4,696 registers:
59.9 ps of skew at SS, 44.8 ps at FF, insertion 373.4 ps), the distance
bound held with 852 free spares (worst 26.54 um, ``sdfl``), and the scan
shift simulation moved 4,992 flops, the added one on its chain. Sign-off's
slack is the same before and after the edits: setup +27.5 ps at SS (func)
and +192.8 ps (shift), hold +10.9 ps at FF, +20.9 ps at TT and +32.8 ps at
SS. The new paths are not the worst ones.
