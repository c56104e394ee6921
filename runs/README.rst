Runs
====

Every run of the back end and of the sign-off tool that decided something is
listed here, with a record of its own where it changed the flow. Up to the
clock tree, timing is the flow's own report (``flow/report_timing.tcl``):
setup at SS and hold at FF with the functional constraints on placement
estimates, with propagated clocks once the tree exists. At global route it
is the stage's own figure after its repair, on global-route parasitics.
Area is standard-cell area without taps, in um2, and DRC is the detailed
router's marker count.

============= ========== ======= ============= ======== === ======== ======== ====== ===== ======
Run           Date       Commit  Stage         WNS (ps) TNS Hold WNS Overflow DRC    Area  Cells
============= ========== ======= ============= ======== === ======== ======== ====== ===== ======
place-2aceecb 2026-12-20 2aceecb placement     +6.9     0   -280.1   -        -      -     46,714
cts-2aceecb   2026-12-20 2aceecb clock tree    +2.2     0   -168.0   -        -      -     51,433
place-20cb24e 2026-12-20 20cb24e placement     stopped  -   -        -        -      -     -
cts-20cb24e   2026-12-20 20cb24e clock tree    +0.6     0   +4.6     -        -      -     51,567
grt-20cb24e   2026-12-20 20cb24e global route  +0.9     0   +5.0     0        -      6,606 51,704
route-20cb24e 2026-12-20 20cb24e detail pass 2 -        -   -        -        18,988 6,606 51,704
grt2-20cb24e  2026-12-20 20cb24e global route  failed   -   -        5        -      -     -
grt3-20cb24e  2026-12-20 20cb24e global route  -        -   -        0        -      -     51,724
dr2-20cb24e   2026-12-20 20cb24e detail pass 2 -        -   -        -        2,122  -     51,724
place-4f70fb5 2026-12-20 4f70fb5 placement     +30.8    0   -278.9   -        -      5,803 45,170
cts-4f70fb5   2026-12-20 4f70fb5 clock tree    +0.9     0   +5.0     -        -      6,390 50,189
grt-4f70fb5   2026-12-20 4f70fb5 global route  +21.5    0   +5.0     0        -      6,413 50,409
route-4f70fb5 2026-12-20 4f70fb5 detail route  -        -   -        -        0      6,413 50,409
grt-60a3101   2026-12-20 60a3101 global route  -3.9     -   +1.4     0        -      6,529 51,906
place-383f3fa 2026-12-20 383f3fa placement     +7.6     0   -276.9   -        -      5,807 45,709
grt-383f3fa   2026-12-20 383f3fa global route  -20.3    -   +14.9    0        -      6,596 52,733
cts-5bfcb21   2026-12-20 5bfcb21 clock tree    +19.9    0   +14.7    -        -      6,573 52,497
grt-5bfcb21   2026-12-20 5bfcb21 global route  -9.8     -   +14.9    0        -      6,603 52,795
route-5bfcb21 2026-12-20 5bfcb21 detail route  -        -   -        -        0      6,603 52,795
place-e2d5980 2026-12-20 e2d5980 placement     +2.0     0   -279.2   -        -      5,719 45,191
cts-e2d5980   2026-12-20 e2d5980 clock tree    +19.4    0   -1.6     -        -      6,411 51,277
grt-e2d5980   2026-12-20 e2d5980 global route  +19.3    -   +15.0    0        -      6,438 51,571
route-e2d5980 2026-12-20 e2d5980 detail route  -        -   -        -        0      6,438 51,571
place-ea49a36 2026-12-20 ea49a36 placement     +47.4    0   -279.7   -        -      5,779 45,016
cts-ea49a36   2026-12-20 ea49a36 clock tree    +20.0    0   +14.8    -        -      6,520 51,568
grt-ea49a36   2026-12-20 ea49a36 global route  +48.3    -   -4.4     0        -      6,562 52,000
route-ea49a36 2026-12-20 ea49a36 detail route  -        -   -        -        0      6,562 52,000
cts-69f4e47   2026-12-21 69f4e47 clock tree    +21.8    0   +14.7    -        -      6,499 51,219
grt-69f4e47   2026-12-21 69f4e47 global route  +49.5    -   -8.4     0        -      6,532 51,566
route-69f4e47 2026-12-21 69f4e47 detail route  -        -   -        -        0      6,532 51,566
eco-7eb5495   2026-12-21 7eb5495 ECO route     -        -   -        -        143    -     -
eco1-07797da  2026-12-21 07797da ECO round 1   +15.6    -   +2.5     -        0      -     -
eco2-07797da  2026-12-21 07797da ECO round 2   +16.1    -   +7.8     -        0      -     -
route-b1b4622 2026-12-21 b1b4622 detail route  -        -   -        -        0      -     -
eco1-b1b4622  2026-12-21 b1b4622 ECO round 1   +15.6    -   +2.5     -        0      -     -
eco2-b1b4622  2026-12-21 b1b4622 ECO round 2   +16.1    -   +7.8     -        0      -     -
place-b0c3fd1 2026-12-21 b0c3fd1 placement     +26.6    0   -275.2   -        -      5,877 45,748
cts-b0c3fd1   2026-12-21 b0c3fd1 clock tree    +20.2    0   +13.8    -        -      6,258 48,522
grt-b0c3fd1   2026-12-21 b0c3fd1 global route  +26.4    0   -0.0     0        -      6,282 48,747
route-b0c3fd1 2026-12-21 b0c3fd1 detail route  -        -   -        -        0      6,282 48,747
eco1-b0c3fd1  2026-12-21 b0c3fd1 ECO round 1   stopped  -   -        -        -      -     -
place-eab538d 2026-12-21 eab538d placement     +28.8    0   -275.3   -        -      5,879 45,770
cts-d540578   2026-12-21 d540578 clock tree    +20.8    0   +1.4     -        -      6,261 48,602
grt-d540578   2026-12-22 d540578 global route  +23.6    0   +1.4     0        -      6,281 48,809
route-d540578 2026-12-22 d540578 detail route  -        -   -        -        0      6,281 48,809
eco1-d540578  2026-12-22 d540578 ECO round 1   +23.0    -   +7.3     -        0      -     -
eco2-d540578  2026-12-22 d540578 ECO round 2   +23.1    -   -1.9     -        0      -     -
place-afb05b2 2026-12-22 afb05b2 placement     +28.8    0   -275.3   -        -      5,879 45,770
cts-afb05b2   2026-12-22 afb05b2 clock tree    +20.7    0   +1.3     -        -      6,176 48,352
grt-afb05b2   2026-12-22 afb05b2 global route  +26.8    0   +1.0     0        -      6,193 48,534
route-afb05b2 2026-12-22 afb05b2 detail route  -        -   -        -        0      6,193 48,534
eco1-afb05b2  2026-12-22 afb05b2 ECO round 1   +17.0    -   -1.0     -        0      -     -
eco2-afb05b2  2026-12-22 afb05b2 ECO round 2   +16.2    -   +9.9     -        0      -     -
eco3-afb05b2  2026-12-22 afb05b2 ECO round 3   +15.3    -   +10.0    -        0      -     -
place-98d7d48 2026-12-22 98d7d48 placement     +28.8    0   -275.3   -        -      5,879 45,770
cts-98d7d48   2026-12-22 98d7d48 clock tree    +20.3    0   +1.3     -        -      6,285 49,149
grt-98d7d48   2026-12-22 98d7d48 global route  +48.4    0   +1.3     0        -      6,303 49,331
route-98d7d48 2026-12-23 98d7d48 detail route  -        -   -        -        0      6,303 49,331
eco1-98d7d48  2026-12-23 98d7d48 ECO round 1   +27.5    -   +9.5     -        0      -     -
eco2-98d7d48  2026-12-23 98d7d48 ECO round 2   +27.5    -   +9.8     -        0      -     -
eco3-98d7d48  2026-12-23 98d7d48 ECO round 3   +27.5    -   +10.1    -        0      -     -
place-9a6b647 2026-12-23 9a6b647 placement     +28.8    0   -275.3   -        -      5,879 45,770
cts-9a6b647   2026-12-23 9a6b647 clock tree    +20.3    0   +1.3     -        -      6,285 49,149
grt-9a6b647   2026-12-23 9a6b647 global route  +48.4    0   +1.3     0        -      6,303 49,331
route-9a6b647 2026-12-23 9a6b647 detail route  -        -   -        -        0      6,303 49,331
eco1-9a6b647  2026-12-23 9a6b647 ECO round 1   +27.5    -   +9.5     -        0      -     -
eco2-9a6b647  2026-12-23 9a6b647 ECO round 2   +27.5    -   +9.8     -        0      -     -
eco3-9a6b647  2026-12-23 9a6b647 ECO round 3   +27.5    -   +10.1    -        0      -     -
place-c4b073f 2026-12-23 c4b073f placement     +28.8    0   -275.3   -        -      5,879 45,770
cts-c4b073f   2026-12-23 c4b073f clock tree    +20.3    0   +1.3     -        -      6,285 49,149
grt-c4b073f   2026-12-23 c4b073f global route  +48.4    0   +1.3     0        -      6,303 49,331
route-c4b073f 2026-12-23 c4b073f detail route  -        -   -        -        0      6,303 49,331
eco1-c4b073f  2026-12-23 c4b073f ECO round 1   +27.5    -   +9.5     -        0      -     -
eco2-c4b073f  2026-12-23 c4b073f ECO round 2   +27.5    -   +9.8     -        0      -     -
eco3-c4b073f  2026-12-23 c4b073f ECO round 3   +27.5    -   +10.1    -        0      -     -
place-0866a5b 2026-12-23 0866a5b placement     +26.3    0   -273.5   -        -      5,811 45,197
cts-0866a5b   2026-12-23 0866a5b clock tree    +19.1    0   +15.0    -        -      6,229 48,676
grt-0866a5b   2026-12-23 0866a5b global route  +20.8    0   -0.6     0        -      6,252 48,913
route-0866a5b 2026-12-23 0866a5b detail route  -        -   -        -        0      6,252 48,913
eco1-0866a5b  2026-12-23 0866a5b ECO round 1   +22.2    -   +10.3    -        0      -     -
eco2-0866a5b  2026-12-23 0866a5b ECO round 2   +22.2    -   +10.3    -        -      -     -
place-41cf00d 2026-12-23 41cf00d placement     +25.0    0   -273.8   -        -      5,811 45,197
cts-41cf00d   2026-12-23 41cf00d clock tree    +20.9    0   +13.5    -        -      6,222 48,618
grt-41cf00d   2026-12-23 41cf00d global route  +36.4    0   -18.1    0        -      6,245 48,852
place-1309db1 2026-12-24 1309db1 placement     +25.0    0   -273.8   -        -      5,811 45,197
cts-1309db1   2026-12-24 1309db1 clock tree    +20.9    0   +13.5    -        -      6,222 48,618
grt-1309db1   2026-12-24 1309db1 global route  +36.4    0   -18.1    0        -      6,245 48,852
route-1309db1 2026-12-24 1309db1 detail route  -        -   -        -        0      6,245 48,852
eco1-1ef3c87  2026-12-24 1ef3c87 ECO round 1   +21.4    -   +10.2    -        0      -     -
eco2-1ef3c87  2026-12-24 1ef3c87 ECO round 2   +21.4    -   +10.2    -        -      -     -
br1-37e89b5   2026-12-24 37e89b5 ECO round 1   -20.2    -   +9.7     -        0      -     -
br2-37e89b5   2026-12-24 37e89b5 ECO round 2   +1.7     -   +9.5     -        0      -     -
============= ========== ======= ============= ======== === ======== ======== ====== ===== ======

Commit 4f70fb5 carries the RTL of the second plan review (commit 6bffc3c)
and the flow changes that followed the routing trials; the commits after it
up to the sign-off run change only tests and records, so its layout is the
current design's. The placement figures are before the clock tree, so hold
there is the unrepaired ring domain.

The placement of place-20cb24e stopped at its power-grid gate, since one
store channel's rails missed the VDD mesh (``channel_rails.rst``). The
detailed route of route-20cb24e was stopped in its second pass, which ran at
about an hour a pass, and its DRC figure is the first pass's
(``detailed_route.rst``). A global route with the adjustment raised to 0.6 on M2 and 0.45 on M3
(grt2-20cb24e) failed with five overflowing edges, one to two on each of M2
to M5. The next one (grt3-20cb24e, 0.45 and 0.35) had none, and its detailed
route (dr2-20cb24e) converged to 2,122 markers after two passes before it was
stopped for the RTL change (``detailed_route.rst``).

From grt-60a3101 on, the global-route figures are read with the sign-off
constraints (``constraints/cdec_func.sdc``, budgets re-referenced to the
tree) on the global-route parasitics, in a session of their own, because the
stage's own figure after repair had been 20 to 30 ps kinder on setup. grt-60a3101
carried the new margins on the old grid and showed the CDF load inputs at
+1.4 ps of hold, which set the flow's port margins. grt-383f3fa had the new
grid and synthesis without FSM recoding, and missed setup by 20.3 ps, which
set the 20 ps setup margin. cts-5bfcb21 and grt-5bfcb21 added it and the move
of far clock sinks; route-5bfcb21 reached 0 markers in 7 passes and 48
minutes (16,122, 2,135, 1,469, 26, 5, 5, 0), and ``make eco`` found nothing
to fix, so its ``7_eco`` is the finish stage's database (``closure.rst``).

The layout of e2d5980 carries the rtl fix (``rtl_check.rst``): the netlist
registers only the bits that change and synthesis runs with ``-nordff``. It
kept every flow setting of 5bfcb21. Its global route read +19.3 ps of setup
on the sign-off constraints, against -9.8 ps for grt-5bfcb21, and
route-e2d5980 reached 0 markers in 8 passes and 65 minutes (15,979, 2,075,
1,472, 58, 12, 11, 11, 0). ``make eco`` found nothing to fix on the finish
stage's extraction (setup +26.0 ps, hold +2.6 ps), so ``7_eco`` is again the
finish stage's database. The hold figure of cts-e2d5980 is the flow's report
on placement parasitics before the stage's last repair read it.

Commit ea49a36 gates every SRAM clock (design review R28). place-ea49a36 to
route-ea49a36 carry the first hook for the gates, which hung each one beside
its macro on the parent net of the nearest register leaf; that tree is
recorded in ``clock_tree.rst``, with the workload power of its finish
database (31.24 mW). route-ea49a36 reached 0 markers in 7 passes (15,978,
2,369, 1,594, 35, 11, 11, 0). cts-69f4e47 to route-69f4e47 carry the hook of
commit 69f4e47 from the same placement: the gates beside the leaf buffers,
late leaves on the nearest parent and early leaves delayed. route-69f4e47
reached 0 markers in 8 passes and 60 minutes (16,114, 2,282, 1,510, 43, 8,
7, 7, 0). The global-route hold figures are the one or four endpoints that
the ECO repairs. eco-7eb5495 is the ECO of the release build, which
stopped at 143 markers and passed the finish database through
(``eco.rst``); release-7eb5495 is that build's sign-off run
(``release_1.1.rst``), on the same layout as route-69f4e47. eco1-07797da
and eco2-07797da are the two ECO rounds of the second release build on
that layout, with the clock roots' spacing rule lifted for their routes;
their figures are the stage's own timing after the route with its own
extraction (``eco.rst``), and release-b1b4622 is that build's sign-off run.
route-b1b4622, eco1-b1b4622 and eco2-b1b4622 are the clean build of
b1b4622 from an empty ``build/`` on a new machine: the same router passes
as route-69f4e47 and the same ECO figures and marker counts as the second
build (2,693, 78, 16, 1, 1, 0 and 2,962, 112, 39, 5, 5, 0), and
clean-b1b4622 is its sign-off run, whose figures equal release-b1b4622's
(``release_1.1.rst``, Clean build).

Sign-off and later stages on route-4f70fb5:

================= ========== ======= ==================================================
Run               Date       Commit  Result
================= ========== ======= ==================================================
signoff_final6    2026-12-20 12a8d62 whole run on ``6_final``: 22 passed, rtl, ir, slack,
                                     clocks and electrical failed (``signoff_routed.rst``)
eco1-6_final      2026-12-20 12a8d62 79 hold and 6 slew buffers; detailed route took every
                                     net, stopped at 635,916 markers (``eco.rst``)
eco2-6_final      2026-12-20 e61149e 236 port, 79 hold and 6 slew buffers; touched nets
                                     only, 872 markers after pass 0, 146 after pass 4,
                                     unfinished
own6              2026-12-20 12a8d62 own checks on ``6_final``, all pass
views_6final      2026-12-20 e61149e hand-off views from ``6_final``, each corner alone
================= ========== ======= ==================================================

Records
-------

* ``withdrawn_macro.rst``: the withdrawn SRAM shape is removed from the
  platform copy, and the build fails on it.
* ``rtl_netlist_mismatch.rst``: a part-select that Verilator misreads in the
  Yosys netlist.
* ``signoff_logic_placed.rst``: the early logic checks, an unread command
  field listed and a reset entry that matched nothing removed.
* ``cts_sram_clocks.rst``: SRAM clock pins on register leaves, delay cells
  for the ring domain's hold.
* ``channel_rails.rst``: pin channels widened from 6 to 8 um so that every
  channel's rails reach the M5 mesh.
* ``global_route.rst``: no overflow, and timing met after the stage's repair,
  so detailed routing started with no change.
* ``detailed_route.rst``: the first detailed route, stopped in its second
  pass, the M2 and M3 adjustments that followed, and the rebuilt layout that
  routed to zero markers.
* ``signoff_routed.rst``: the first whole sign-off run on the routed layout,
  its misses and their causes.
* ``eco.rst``: the ECO stage's detailed route, which rerouted every net until
  the untouched nets' guides were cleared.
* ``ir_grid.rst``: the IR analysis of the grid and the denser M5, M6 and M8.
* ``rtl_check.rst``: the rtl check's causes in synthesis, FSM recoding,
  constant flops and a moved decode, and their fixes.
* ``mutants.rst``: the store probes, the irregular CDF case and the survivors.
* ``closure.rst``: the layout of 5bfcb21 and its sign-off run, class by
  class, and the layout of e2d5980 that closed rtl.
* ``release_1.0.rst``: the clean-checkout ``make signoff`` of release 1.0 and
  its ``--release`` run.
* ``clock_tree.rst``: the tree with gated SRAM clocks against the
  specification's targets, attempt by attempt.
* ``release_1.1.rst``: the clean-checkout ``make signoff`` of release 1.1
  (second build, with the two-round ECO), its ``--release`` run, the power by
  part and by macro before and after the SRAM clock gates, and the first
  build, whose ECO could not route.
* ``release_1.2.rst``: the three clean builds of release 1.2 and their
  sign-off runs.
* ``history.rst``: the targets and results of releases 1.0 to 1.2 as the
  README gave them.
* ``worst_paths.rst``: the worst setup paths at SS and hold paths at FF of
  the release layouts, with what limits each.
* ``eco_route_stop.rst``: the ECO round that stopped on DRT-1231, and why a
  stopped round now fails the stage.
* ``metal_eco_stage.rst``: the metal-only ECO stage on its development
  fixture, and the router stop that it reroutes around.
* ``eco_qualification.rst``: the qualification change of the metal-only ECO
  stage and its runs.
* ``release_1.3.rst``: the release build with spare cells, its sign-off run
  and the qualification on its database.

The placed layout is ``cdec_placed.png`` (``3_place`` of place-afb05b2)
and the routed one is ``cdec_routed.png`` (``7_eco`` of the release build).
Both are drawn by ``scripts/layout_picture.py`` from the layout's database:
macros, cells by kind, placement blockages and spare groups, with no wires.
The pictures of earlier releases drew M2 to M7. ``ir_map.png`` is the VSS
drop on the placed database before and after the grid change.

The runs of b0c3fd1 are the clean build of release 1.2 (``release_1.2.rst``):
the ring node's register pairs and the scan chains ordered on the clock
tree. route-b0c3fd1 reached 0 markers in 7 passes and 6,445 s (16,555,
2,215, 1,574, 28, 1, 1, 0). eco1-b0c3fd1 stopped in the third pass of its
incremental route on DRT-1231 (no access point for a scan input), which
commit 47c0424 turns into a dropped round. The sign-off of the finish
database (``pre_final-b0c3fd1``) ended SIGNOFF FAIL on the port buffer of
``scan_in[23]`` and the stale views, with setup +26.6 ps and hold +7.1 ps.

The runs of eab538d and d540578 are the second clean build of release 1.2
(``release_1.2.rst``, Second clean build): the scan input buffers, the ring
registers on chains 22 and 23, and the leaf-balancing reference. The clone
was brought from eab538d to d540578 after placement; d540578 changes only
the clock tree stage's script. route-d540578 reached 0 markers in 7 passes
and 5,740 s (16,477, 2,393, 1,666, 42, 12, 3, 0). The ECO's figures are its
own, on its extraction; eco2-d540578 moved one SRAM clock gate after its
hold repair. Its sign-off run (``clean-d540578``) ended SIGNOFF OPEN with
setup +25.4 ps and hold +9.3 ps at FF.

The runs of afb05b2 are the third clean build of release 1.2
(``release_1.2.rst``, Third clean build), the release layout: ``BUFx6f``
register leaf drivers, SRAM clock gates on early parents and no leaf
balancing, after the tree builder (design review R35). The clone was of
68988e5, which carries the afb05b2 flow unchanged, with ``build/`` empty on
a new machine. Its placement equals place-eab538d. route-afb05b2 reached 0
markers in 7 passes and 2,309 s on this machine (16,282, 2,325, 1,631, 37,
20, 4, 0). The three ECO rounds' figures are their own, on their own
extractions; their incremental routes ended at 0 markers (959, 26, 8, 0;
970, 20, 10, 1, 1, 0; 494, 29, 12, 2, 0). Its sign-off run
(``clean-afb05b2``, at 0cf77fd with the build's views committed) ended
SIGNOFF OPEN with setup +15.3 ps at SS and hold +10.1 ps at FF.

The runs of 98d7d48 are the release 1.3 build (``release_1.3.rst``): 66
spare groups placed before the clock tree, and four early gated clock
branches behind a buffer. Its cell counts and areas from the clock tree on
include the 924 spare and tie cells (121 um2). Its build folder took the
synthesis and floorplan of the afb05b2 build, whose inputs are unchanged, and
ran every stage from placement on. Its placement equals place-afb05b2.
route-98d7d48 reached 0 markers in 8 passes and 2,645 s (16,218, 2,459,
1,595, 60, 12, 10, 10, 0). The three ECO rounds' figures are their own, on
their own extractions, and their routes ended at 0 markers (877, 5, 4, 0;
698, 10, 7, 0; 402, 7, 4, 0). No register clock branch came more than 30 ps
after the mean on the routed extraction, so the ECO moved none.

The runs of 9a6b647 are the release 1.3 build from a fresh clone into an
empty build folder (``clean13-9a6b647``). Its flow is that of 98d7d48, and
every figure repeated that build's: the same synthesised netlist, the same
route passes (16,218 to 0 in 8 passes, 2,704 s), the same ECO rounds and
views equal byte for byte.

The runs of c4b073f are the release 1.3 build from a fresh clone on a
machine of the same kind, into an empty build folder, by one ``make
signoff`` (``clean14-c4b073f``). Its flow is that of 98d7d48, and every
figure repeated the two earlier builds': the same route passes (16,218 to 0
in 8 passes, 2,231 s), the same ECO rounds, and views equal byte for byte.

The runs of 0866a5b are the release 1.4 layout (``rel15-0866a5b``), built
from a fresh clone into an empty build folder at eight threads after the
RTL change to the in-flight count (runs/release_1.4.rst). The route went
from 16,388 markers to 0 in 7 passes (406,386 um, 547,852 vias) in 5,076 s
on a slower machine of the same kind. The ECO needed one round (60 nets
rerouted, 14 markers to 0), and its second round found nothing to fix.

The runs of 41cf00d continue that build from its synthesis and floorplan
with the chain stitching and ordering that follow the whole cone of a
flop's D input. The placement ends chain 23 on ``u_ring_node.u_ack_sync.q``
in place of the first stage ``u_main_rst_sync.meta``, and the floorplan
check passes it (24 chains, 4,991 flops, longest 214, 0 faults). Global
route had no overflow. Its detailed route was not finished.

The runs of 1309db1 are the release 1.5 layout (``rel16-1ef3c87``), built
from a fresh clone into an empty build folder at eight threads, with every
walk of the flow that stopped at a fixed depth following its chain or cone
to the end (runs/release_1.5.rst). Placement, clock tree and global route
equal those of 41cf00d (the placed database is the same file byte for
byte). The route went from 11,691 markers to 0 in seven passes (405,686 um,
546,887 vias) in 5,833 s. The ECO of 1ef3c87 found eight branches past
30 ps, but the register skew was 3 ps under its limits (64.5 ps SS,
48.4 ps FF), so nothing moved; round 1 added 4 hold buffers and round 2
found nothing to fix.

The runs br1 and br2 of 37e89b5 are the ECO with the branch
planning on a copy of the release 1.4 database (rel15-0866a5b's
``6_final``). Round 1 kept a copy of the held-symbol tree's
``clkbuf_1_1__f`` for its eight late leaves: register skew 72.5 to 50.9 ps
at SS and 60.7 to 35.6 ps at FF, setup -20.2 ps. Round 2 repaired setup
with 37 resized cells and one buffer and routed 1,423 nets (the first
attempt stopped on DRT-1231 at ``spare_g34_sdfh/D``, the second routed to
0 markers): setup +1.7 ps, hold +9.5 ps, skew 51.5 ps SS, 36.3 ps FF.
