Release 1.1
===========

Release 1.1 gates the clock of every SRAM macro to its accesses (commit
ea49a36), builds the ``clk`` tree to the specification's targets, repairs
hold after routing to a margin, and hands off SDC files that stand alone.

Its layout is the clean build below (``clean-b1b4622``): b1b4622 built
from nothing on a new machine, which came out as the second release build
(``release-b1b4622``). The second build and the first build, whose ECO
could not route its changes, follow it.

Clean build
-----------

The build
~~~~~~~~~

A fresh clone of b1b4622, with ``build/`` a link to an empty folder on a
new machine (15 cores, 47 GiB), ran ``make signoff`` at eight threads from
09:43 to 14:46 UTC on 2026-12-21. Every stage was built from the RTL.
Stage times on this machine, from the build log::

   yosys 250 s, synth 24 s, floorplan 100 s, place 494 s, place-check 89 s
   cts 366 s, grt 982 s, route 7,011 s, finish 334 s
   eco 5,613 s (two rounds), views 501 s, sign-off run and own checks 2,393 s

The detailed route took 7,011 s against 3,714 s on the machine of the
second build, with the same passes (16,114, 2,282, 1,510, 43, 8, 7, 7, 0
markers, as route-69f4e47), and the ECO's two rounds gave the second
build's figures line for line (``build/flow/eco.txt``)::

   round 1  before: setup WNS 4.7 ps, hold WNS 2.4 ps
            the same four register-file SRAM gates moved to clknet_4_9_0_clk_regs
            437 nets routed again, 52 nets' spacing rule lifted
            after:  setup WNS 15.6 ps, hold WNS 2.5 ps
   round 2  547 nets routed again
            after:  setup WNS 16.1 ps, hold WNS 7.8 ps

Sign-off
~~~~~~~~

``flow/signoff.sh`` in the clone (``build/signoff_results``)::

   signoff          PASS 1960 s  SIGNOFF OPEN cdec (not signed off): 27 passed; open: mutants, record; not applicable: lock, frozen, antenna, levels, faults
   check_cells      PASS    4 s  PASS check_cells
   check_vt         PASS    4 s  PASS check_vt
   check_clocks     PASS  134 s  PASS check_clocks
   check_clocks_fault PASS  114 s  PASS check_clocks fails on a 10 ps skew target
   check_m7         PASS   32 s  PASS check_m7
   memory_list      PASS    2 s  PASS memory_list
   check_floorplan  PASS    6 s  PASS scan: 24 chains, 4846 flops, longest 205; 0 faults
   sim_reset_x      PASS    1 s  PASS sim_reset_x
   sim_store_probes PASS  141 s  PASS sim_store_probes
   sim_scan_shift   PASS   24 s  PASS sim_scan_shift
   0 of 11 checks failed

``signoff run signoff/cdec.toml --release -j 3`` on the same build
(``build/signoff_release``, started beside the sign-off run, 14:06 to
15:04) applies the release bars, under which a pending row does not hold a
miss::

   FAIL  mutants      1 of 2 items passed, 3475 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cdec: run once with --record, and commit it
   SIGNOFF FAIL cdec (not signed off): 27 passed; failed: mutants, record; not applicable: lock, frozen, antenna, levels, faults

Every other check passed under the release bars, drc, gatesim and rtl
among them. The release is made with that verdict as it stands.

The figures of the run equal the second build's at every digit that its
table, power tables and clock-tree table below record (that build's
report files were lost with its machine). This run's own values: setup +16.058 ps at SS (func), +473.3 ps
(shift), hold +7.831 / +17.341 / +26.576 ps at FF / TT / SS, IR drop 0.844%,
clock slew 26.148 ps, 51,581 placed cells, 45,617 at synthesis, cell area
6,533.88 um2, 54.13% utilization and 31.2528 mW on the workload, with the
same power by part and by macro (``scripts/power_table.py`` on the run) and
the same ``scripts/check_clocks.tcl`` figures (register skew 55.9 ps at SS
and 46.4 ps at FF, insertion 383.9 ps, SRAM pins 1.9 ps early to 30.2 ps
late, ``ring_clk`` skew 8.5 ps). The rebuilt check passed 12 of 12: the
views that this build wrote equal those committed at b1b4622. The lock check
had nothing to compare in the clone, as in the second build; it passes in
the working checkout. ``scripts/layout_picture.py`` on this build's
``7_eco.gds`` drew ``cdec_routed.png`` again, the same file byte for byte.

Second build
------------

The second build gave the figures below, the power tables, the clock-tree
figures and the layout picture; the clean build repeated them, as told
above.

The build
~~~~~~~~~

The build is the clone of the first build (a fresh clone of 5cd6eca with
``build/`` empty, fast-forwarded to 7eb5495 as told under First build),
fast-forwarded to 07797da. That commit changes only the ECO stage's inputs
(``flow/eco.tcl``, the new ``flow/eco.sh`` and the Makefile's ``eco``
rule) and no input of the stages up to ``finish``, whose stamps hash their
inputs' content, so those stages stood as built, and ``make signoff`` built
the ECO, the views and the sign-off run afresh (88 minutes). The sign-off
run of the first build had been moved out of ``build/``, so that the ECO
read the finish stage's own extraction, as in a clean checkout.

That run failed only the rebuilt check, since views/ still held the first
build's views. They were replaced by this build's and committed as b1b4622
(which changes nothing else but documents), the clone was fast-forwarded to
it, and ``make signoff`` ran again: every stage up to the views was up to
date, and the sign-off run and the own checks ran afresh.

The ECO (``build/flow/eco.txt``, two rounds; ``eco.rst`` has the reasons)::

   round 1  before: setup WNS 4.7 ps, hold WNS 2.4 ps
            SRAM clock pin u_cdf_manager.file\[0\].ram.u_macro/wclk: 46.5 ps after the register mean at SS
            four register-file SRAM gates from clknet_5_18__leaf_clk_regs to clknet_4_9_0_clk_regs
            4 cells resized, 5 hold buffers, 437 nets routed again, 52 nets' spacing rule lifted
            route: 2,693, 78, 16, 1, 1, 0 markers
            after:  setup WNS 15.6 ps, hold WNS 2.5 ps
   round 2  before: setup WNS 15.6 ps, hold WNS 2.5 ps
            10 hold buffers, 547 nets routed again
            route: 2,962, 112, 39, 5, 5, 0 markers
            after:  setup WNS 16.1 ps, hold WNS 7.8 ps

Sign-off
~~~~~~~~

``flow/signoff.sh`` in the clone at b1b4622 (``build/signoff_results``)::

   signoff          PASS 1415 s  SIGNOFF OPEN cdec (not signed off): 27 passed; open: mutants, record; not applicable: lock, frozen, antenna, levels, faults
   check_cells      PASS    2 s  PASS check_cells
   check_vt         PASS    3 s  PASS check_vt
   check_clocks     PASS   66 s  PASS check_clocks
   check_clocks_fault PASS   77 s  PASS check_clocks fails on a 10 ps skew target
   check_m7         PASS   30 s  PASS check_m7
   memory_list      PASS    2 s  PASS memory_list
   check_floorplan  PASS    5 s  PASS scan: 24 chains, 4846 flops, longest 205; 0 faults
   sim_reset_x      PASS    1 s  PASS sim_reset_x
   sim_store_probes PASS  114 s  PASS sim_store_probes
   sim_scan_shift   PASS   23 s  PASS sim_scan_shift
   0 of 11 checks failed

The lock check had nothing to compare in the clone, which has no reference
copy of the locked files beside it; it passes in the working checkout
(``signoff run --only lock``).

``signoff run signoff/cdec.toml --release -j 3`` was started on this build,
and was ended with every other run when the machine
was stopped, about 16 minutes in, before it gave a verdict. It was run
again on the clean build (Clean build, above).

Figures of the run:

=============================== ===========================================
Figure                          Value
=============================== ===========================================
setup, SS, func / shift         +16.1 ps / +473 ps
hold, FF / TT / SS              +7.8 / +17.3 / +26.6 ps (both modes)
IR drop                         0.84%
clock slew                      26.1 ps
cells after route, synthesis    51,581 / 45,617
cell area, die                  6,534 um2 / 201.042 x 133.920 um
power on the workload           31.25 mW
mutants, full draw / control    25 of 30 / 20 of 20
coverage, lines                 98.7%
=============================== ===========================================

Against the first build, the ECO added 15 hold buffers and resized 4 cells
for setup: setup at SS rose from +4.7 to +16.1 ps, hold at FF from +2.4 to
+7.8 ps, and power is unchanged at 31.25 mW.

Power
~~~~~

Power on the workload, 1.0 (sign-off of e2d5980) against 1.1, by part and
by macro, from ``scripts/power_table.py``. A macro's figure is its Liberty
power on the workload; the 16.8 mW that ``power.macro_mw`` adds for the 14
macros are in ``macro_power_mw`` of both runs and not in the macro rows.
The gates column is the power of each macro's clock gates in 1.1.

   ====================== ===== ===== ======
   Figure (mW)            1.0   1.1   Change
   ====================== ===== ===== ======
   power_mw               61.14 31.25 -29.88
   macro_power_mw         53.16 23.36 -29.80
   clock_power_mw         3.33  3.22  -0.11
   sequential_power_mw    2.84  2.84  +0.00
   combinational_power_mw 1.81  1.83  +0.02
   internal_power_mw      39.73 9.93  -29.80
   switching_power_mw     2.74  2.66  -0.08
   leakage_power_mw       1.87  1.87  -0.00
   ====================== ===== ===== ======

   ========================================= ================= ======== ======== ==========
   Macro                                     Cell              1.0 (mW) 1.1 (mW) gates (mW)
   ========================================= ================= ======== ======== ==========
   u_cdf_manager.file[0].ram                 fakeregfile_64x64 4.485    1.407    0.012
   u_cdf_manager.file[1].ram                 fakeregfile_64x64 4.478    1.384    0.011
   u_cdf_manager.u_store.bank[0].half[0].ram fakeram_256x64    2.285    0.235    0.001
   u_cdf_manager.u_store.bank[0].half[1].ram fakeram_256x64    2.284    0.234    0.001
   u_cdf_manager.u_store.bank[1].half[0].ram fakeram_256x64    2.284    0.231    0.002
   u_cdf_manager.u_store.bank[1].half[1].ram fakeram_256x64    2.282    0.230    0.002
   u_cdf_manager.u_store.bank[2].half[0].ram fakeram_256x64    2.282    0.176    0.001
   u_cdf_manager.u_store.bank[2].half[1].ram fakeram_256x64    2.281    0.175    0.001
   u_cdf_manager.u_store.bank[3].half[0].ram fakeram_256x64    2.282    0.175    0.001
   u_cdf_manager.u_store.bank[3].half[1].ram fakeram_256x64    2.281    0.175    0.001
   u_deferred_bits.bank[0].ram               fakeram7_256x32   2.281    0.136    0.001
   u_deferred_bits.bank[1].ram               fakeram7_256x32   2.281    0.137    0.001
   u_level_map.bank[0].ram                   fakeram7_128x64   2.287    1.054    0.007
   u_level_map.bank[1].ram                   fakeram7_128x64   2.286    0.811    0.005
   total                                                       36.36    6.56     0.046
   ========================================= ================= ======== ======== ==========

The store banks, enabled in 2 to 5% of the workload's cycles, fell from
2.28 to 0.18 to 0.24 mW each, the deferred-bit banks to 0.14 mW, the level
maps to 0.81 and 1.05 mW and the register files to 1.4 mW. The 16 gates
take 0.046 mW. The 1.1 target of at most 40 mW is met with 8.75 mW to
spare.

Clock tree
~~~~~~~~~~

``scripts/check_clocks.tcl`` on this build's ``7_eco`` with the sign-off
SPEF (earliest, mean, latest arrival and spread)::

   clk       register  SS       4695   328.0 ps   349.2 ps   383.9 ps   55.9 ps
   clk       register  FF       4695   186.3 ps   202.3 ps   232.6 ps   46.4 ps
   clk       sram      SS         16   347.3 ps   361.5 ps   379.4 ps   32.1 ps
   ring_clk  register  SS        151   115.4 ps   119.3 ps   124.0 ps    8.5 ps
   PASS u_cdf_manager.file\[0\].ram.u_macro/wclk late     13.3 ps (target 40)
   PASS u_cdf_manager.u_store.bank\[2\].half\[0\].ram.u_macro/clk late    30.2 ps (target 40)
   PASS gate of u_cdf_manager.file\[0\].ram.u_macro/rclk, distance    21.2 um (target 25)

================================= ========== ============ ============ =============
Target                            Limit      1.1          1.1 first    1.0
                                             (this build) build
================================= ========== ============ ============ =============
``clk`` register skew, SS         80 ps      55.9 ps      54.2 ps      85.9 ps
``clk`` register skew, FF         60 ps      46.4 ps      48.1 ps      68.1 ps
``clk`` insertion, SS             400 ps     383.9 ps     373.5 ps     384.4 ps
SRAM pin after the mean, SS       40 ps      30.2 ps      46.5 ps      38.6 ps
SRAM pin before the mean, SS      40 ps      1.9 ps       0.0 ps       not read
``ring_clk`` register skew, SS    40 ps      8.5 ps       8.5 ps       7.4 ps
SRAM gate to macro pin            25 um      21.2 um      21.2 um      no gates
================================= ========== ============ ============ =============

The register-file gates' move to ``clknet_4_9_0_clk_regs`` took the first
register file's write clock from 46.5 to 13.3 ps after the register mean,
and the registers under that net later by a few ps, which raised the
insertion from 373.5 to 383.9 ps, under its 400 ps target.

Layout
~~~~~~

``cdec_routed.png`` is drawn from this build's ``7_eco.gds`` by
``scripts/layout_picture.py`` (M2 to M7).

Not done
~~~~~~~~

``--record`` needs SIGNOFF PASS, which the pending mutants row prevents.
The release build is a fast-forwarded clone, as told above, not a clone of
b1b4622 built from nothing. A fresh clone of 07797da, pulled to b1b4622,
was building beside it and had routed (the same router passes) when the
machine was stopped; the clean build above replaces it.

First build
-----------

The build
~~~~~~~~~

The release build started from a fresh clone of commit 5cd6eca with an
empty ``build/`` and ran ``make signoff`` at eight threads. While it routed,
the clone was fast-forwarded to cd709ed, which changes only ``flow/eco.tcl``
and documents, so that its ECO stage would move late SRAM clock gates. That
ECO stopped at 144 M1 and M2 spacing markers, unchanged over three router
passes: the new and resized cells' pins lay under wires of nets that had no
guides and so could not be moved. The run was stopped, ``flow/eco.tcl`` was
changed (f645838: every net whose guides come within 0.5 um of a changed
cell is routed again), the clone was fast-forwarded to f645838, and ``make
signoff`` was started again in it. That ECO stopped at 143 markers in the
same way, and was stopped by hand. Commit 7eb5495 lets the stage route for
three passes and then drop its changes, and the clone was fast-forwarded
to it for a third ``make signoff``::

   eco: 143 router markers after 3 passes, changes dropped, database passed through

The stage stamps hash the content of each stage's inputs, and no input of
the stages up to ``finish`` differs between 5cd6eca and 7eb5495, so those stages were up to date, and the ECO,
the views and the sign-off run were built afresh. Just before the sign-off
run started, the views that the build had just made were copied into the
clone's views/, and the same files were committed as 98ea91f. The rebuilt
check then compares the committed views with the build, which they were
copied from; that they come out the same from a second build was shown for
1.0, not again here. The layout up to the finish stage equals the development build of the same flow from the same
placement (``route-69f4e47``): equal placed and clock-tree databases, and
the same router passes (16,114, 2,282, 1,510, 43, 8, 7, 7, 0).


Sign-off
~~~~~~~~

``flow/signoff.sh`` in the clone (``build/signoff_results``)::

   signoff          PASS 1524 s  SIGNOFF OPEN cdec (not signed off): 27 passed; open: mutants, record; not applicable: lock, frozen, antenna, levels, faults
   check_cells      PASS    3 s  PASS check_cells
   check_vt         PASS    3 s  PASS check_vt
   check_clocks     FAIL   93 s  FAIL check_clocks: 1 targets missed
   check_clocks_fault PASS   91 s  PASS check_clocks fails on a 10 ps skew target
   check_m7         PASS   34 s  PASS check_m7
   memory_list      PASS    2 s  PASS memory_list
   check_floorplan  PASS    7 s  PASS scan: 24 chains, 4846 flops, longest 205; 0 faults
   sim_reset_x      PASS    0 s  PASS sim_reset_x
   sim_store_probes PASS  114 s  PASS sim_store_probes
   sim_scan_shift   PASS   17 s  PASS sim_scan_shift
   1 of 11 checks failed

The lock check had nothing to compare in the clone, which has no reference
copy of the locked files beside it.

``signoff run signoff/cdec.toml --release -j 3`` on the same build
(``build/signoff_release``, beside the sign-off run) applies the release
bars, under which a pending row does not hold a miss::

   FAIL  mutants      1 of 2 items passed, 2501 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cdec: run once with --record, and commit it
   SIGNOFF FAIL cdec (not signed off): 27 passed; failed: mutants, record; not applicable: lock, frozen, antenna, levels, faults

The release is made with that verdict as it stands. The lock check passes
in the working checkout (``signoff run --only lock``).

Figures of the run:

=============================== ===========================================
Figure                          Value
=============================== ===========================================
setup, SS, func / shift         +4.7 ps / +473 ps
hold, FF / TT / SS              +2.4 / +10.0 / +23.9 ps
IR drop                         0.84%
clock slew                      26.1 ps
cells after route, synthesis    51,566 / 45,617
cell area, die                  6,532 um2 / 201.042 x 133.920 um
power on the workload           31.25 mW
mutants, full draw / control    25 of 30 / 20 of 20
coverage, lines                 98.7%
=============================== ===========================================

Setup at SS fell from +26.0 ps in 1.0 to +4.7 ps. The clock gates' enable
paths now end at a gate clocked at the leaf buffer's input, and the repair
stages met the flow's margins on their own estimates. The ECO's setup
repair (4 cells) was dropped with its other changes.

Power
~~~~~

Power on the workload, 1.0 (sign-off of e2d5980) against 1.1, by part and
by macro, from ``scripts/power_table.py``. A macro's figure is its Liberty
power on the workload; the 16.8 mW that ``power.macro_mw`` adds for the 14
macros are in ``macro_power_mw`` of both runs and not in the macro rows.
The gates column is the power of each macro's clock gates in 1.1.

   ====================== ===== ===== ======
   Figure (mW)            1.0   1.1   Change
   ====================== ===== ===== ======
   power_mw               61.14 31.25 -29.88
   macro_power_mw         53.16 23.36 -29.80
   clock_power_mw         3.33  3.22  -0.11 
   sequential_power_mw    2.84  2.84  +0.00 
   combinational_power_mw 1.81  1.83  +0.02 
   internal_power_mw      39.73 9.93  -29.80
   switching_power_mw     2.74  2.66  -0.08 
   leakage_power_mw       1.87  1.87  -0.00 
   ====================== ===== ===== ======

   ========================================= ================= ======== ======== ==========
   Macro                                     Cell              1.0 (mW) 1.1 (mW) gates (mW)
   ========================================= ================= ======== ======== ==========
   u_cdf_manager.file[0].ram                 fakeregfile_64x64 4.485    1.407    0.011     
   u_cdf_manager.file[1].ram                 fakeregfile_64x64 4.478    1.384    0.011     
   u_cdf_manager.u_store.bank[0].half[0].ram fakeram_256x64    2.285    0.235    0.001     
   u_cdf_manager.u_store.bank[0].half[1].ram fakeram_256x64    2.284    0.234    0.001     
   u_cdf_manager.u_store.bank[1].half[0].ram fakeram_256x64    2.284    0.231    0.002     
   u_cdf_manager.u_store.bank[1].half[1].ram fakeram_256x64    2.282    0.230    0.002     
   u_cdf_manager.u_store.bank[2].half[0].ram fakeram_256x64    2.282    0.176    0.001     
   u_cdf_manager.u_store.bank[2].half[1].ram fakeram_256x64    2.281    0.175    0.001     
   u_cdf_manager.u_store.bank[3].half[0].ram fakeram_256x64    2.282    0.175    0.001     
   u_cdf_manager.u_store.bank[3].half[1].ram fakeram_256x64    2.281    0.175    0.001     
   u_deferred_bits.bank[0].ram               fakeram7_256x32   2.281    0.136    0.001     
   u_deferred_bits.bank[1].ram               fakeram7_256x32   2.281    0.137    0.001     
   u_level_map.bank[0].ram                   fakeram7_128x64   2.287    1.054    0.007     
   u_level_map.bank[1].ram                   fakeram7_128x64   2.286    0.811    0.005     
   total                                                       36.36    6.56     0.045     
   ========================================= ================= ======== ======== ==========

The store banks, enabled in 2 to 5% of the workload's cycles, fell from
2.28 to 0.18 to 0.24 mW each, the deferred-bit banks to 0.14 mW, the level
maps to 0.81 and 1.05 mW and the register files to 1.4 mW. The 16 gates
take 0.045 mW. The 1.1 target of at most 40 mW is met with 8.75 mW to
spare.

Clock tree
~~~~~~~~~~

``scripts/check_clocks.tcl`` on ``7_eco`` with the sign-off SPEF at SS
(the ECO passed the finish database through, so these are the figures of
``clock_tree.rst``)::

   clk       register  SS       4695   319.2 ps   338.5 ps   373.5 ps   54.2 ps
   clk       register  FF       4695   180.6 ps   197.2 ps   228.8 ps   48.1 ps
   clk       sram      SS         16   338.5 ps   360.4 ps   385.0 ps   46.5 ps
   ring_clk  register  SS        151   115.4 ps   119.3 ps   124.0 ps    8.5 ps
   FAIL u_cdf_manager.file\[0\].ram.u_macro/wclk late     46.5 ps (target 40)

================================= ========== ========== =============
Target                            Limit      1.1        1.0
================================= ========== ========== =============
``clk`` register skew, SS         80 ps      54.2 ps    85.9 ps
``clk`` register skew, FF         60 ps      48.1 ps    68.1 ps
``clk`` insertion, SS             400 ps     373.5 ps   384.4 ps
SRAM pin after the mean, SS       40 ps      46.5 ps    38.6 ps
``ring_clk`` register skew, SS    40 ps      8.5 ps     7.4 ps
SRAM gate to macro pin            25 um      21.2 um    no gates
================================= ========== ========== =============

The gate distance stood at 25.0 um in the first copy of this record; the
run's ``check_clocks.txt`` gives 21.2 um at most (first register file's
read clock gate). The 1.0 column is the same script on the 1.0 database and its sign-off
SPEF; there the SRAM pins hung on leaf buffers of their own, with no gate.

The layout picture and the open items of this build are superseded by the
second build above: its ECO closed the hold margin and the SRAM clock pin
that this build left open.
