Release 1.2
===========

Release 1.2 removes most of the hold delay cells at their causes. The ring
node's registers became falling and rising edge pairs (design review R32,
commit b0c3fd1), and the ``clk`` scan chains are ordered on the built clock
tree before hold repair (R33). ``scripts/hold_cells.tcl`` counts the delay
cells by domain and endpoint kind (runs/hold_cells.rst).

The release layout is the clean build of the afb05b2 flow (Third clean
build, Release build below): its ``make signoff`` ended SIGNOFF OPEN with
mutants and record open, and every target of 1.2 met. The clean builds of
b0c3fd1 and d540578 follow it.

Third clean build (afb05b2)
---------------------------

The second clean build (below) missed the ``clk`` register skew at SS by
0.8 ps, the insertion by 1.8 ps and the power target by 0.05 mW. Reading
its tree on the routed extraction showed where: the latest registers
(up to 401.8 ps) hang on leaf buffers whose parent, a level-5 net, spans
111 to 119 um; the two register-file clock gates of
``u_cdf_manager.file[1]`` loaded one of them, and the leaf buffers' input
came 62 ps after that of the earliest leaves. The earliest leaves hang on
parents of 11 to 28 um near the trunk, and the 125 balancing ``BUFx12`` had
not moved them. The flow's own estimate at the clock tree stage had shown
the same latest register (399.0 ps against 399.7 ps routed before the ECO).
In the power report the 610 tree ``BUFx12`` took 2.97 mW of the 3.27 mW
clock network, 1.63 mW of it internal power; the 125 balancing buffers
took 0.046 mW. Resizing the 491 register leaf buffers of that layout to
``BUFx6f`` in a scratch session on sign-off's typical extraction and
activity lowered the total by 0.65 mW (``BUFx4f``: 0.86 mW).

Commit afb05b2 changes ``flow/cts_post.tcl`` alone (design review R35,
specification, Clock tree):

* every register leaf driver becomes ``BUFx6f`` after the tree;
* each SRAM gate takes, of the leaf buffers up to 8 um further from its
  pin than the nearest one and within 20 um, the one whose input is
  clocked first at SS;
* a pin still more than 30 ps after the register mean moves its gate one
  level up, with the other SRAM gates on its parent;
* the late-leaf move runs again after the gates;
* no leaf balancing.

Four variants were judged at the clock tree stage on the release placement
(the flow's estimates at SS; clock power at SS on the flow's default
activity with ``power_cmp``)::

   variant                                  registers (ps)       spread  SRAM from mean   clock power
   d540578 (125 balancing BUFx12)           latest 399.0         -       -                3.33 mW
   early-parent gates, no balancing         319.2 to 380.3       61.1    +12.9 to +36.6   3.10 mW
   and BUFx6f leaves                        315.0 to 376.3       61.4    +17.4 to +41.1   2.50 mW
   and gates raised above 20 ps (13 of 16)  315.0 to 383.9       68.9    -20.6 to +30.5   -
   and gates raised above 30 ps (7 of 16)   315.0 to 380.5       65.6    -10.3 to +32.6   -

The last is afb05b2. Hold repair at the tree put 534 delay cells (467 in
the second build).

A fresh clone of 981fc47 (the second build's flow and the third ECO round
of 0ed6669), with ``build/`` a link to an empty folder, ran placement at
eight threads from 04:50 UTC on 2026-12-22; its placed database equals the
second build's byte for byte. It was brought to afb05b2 after placement,
and ``make views`` went on from the clock tree stage. Stage times from the
build log::

   yosys 251 s, synth 23 s, floorplan 107 s, place 576 s, place-check and report 147 s
   cts 457 s, grt 801 s, route 6,286 s, finish 333 s

Global route ended with no overflow, setup +26.8 ps at SS and hold +1.0 ps
at FF on its own parasitics. The router passes went 16,282, 2,325, 1,631,
37, 20, 4, 0.

``check_clocks`` on the finish stage's ``6_final`` with its own extraction,
before the ECO::

   clk       register  FF       4695   172.6 ps   192.6 ps   231.8 ps   59.2 ps
   clk       register  SS       4695   301.1 ps   331.0 ps   377.7 ps   76.5 ps
   clk       sram      SS         16   323.3 ps   342.8 ps   366.6 ps   43.2 ps
   ring_clk  register  SS        296   119.9 ps   122.9 ps   125.0 ps    5.0 ps

The ECO stage (``flow/eco.sh``, three rounds since 0ed6669) ran on that
database. Its first round moved the two register-file clock gates of
``u_cdf_manager.file[1]`` from ``clknet_5_18`` to ``clknet_4_9_0``,
rerouted 252 nets and ended at +17.0 ps setup and -1.0 ps hold on its own
extraction (+25.8 ps and +4.7 ps before). The second round rerouted 180 nets
and ended at +16.2 ps setup and +9.9 ps hold. The third round was in its
detailed route (494 markers after the first pass) when the machine was
replaced; the build folder went with it.

A second fresh clone, of 15b43fb (the flow of afb05b2), with ``build/`` a
link to an empty folder on the new machine, ran ``make views`` from
14:01 UTC on 2026-12-22. Its clock tree and global route stage reports equal
the first build's (534 hold buffers at the tree, +20.7 ps setup and +1.3 ps
hold after it; +26.8 ps and +1.0 ps after global route) and its router went
through the same passes (2,325 markers after the second); route took
6,862 s and finish 235 s on this machine. Its ECO's first round made the
same gate move with the same figures (252 nets rerouted, +17.0 ps setup,
-1.0 ps hold). ``check_clocks`` on that round's database ``7_eco_1`` with
its own extraction ``7_eco_1_after.spef``::

   clk       register  FF       4695   172.6 ps   192.8 ps   231.7 ps   59.2 ps
   clk       register  SS       4695   301.1 ps   331.4 ps   377.6 ps   76.6 ps
   clk       sram      SS         16   323.4 ps   338.7 ps   360.7 ps   37.3 ps
   ring_clk  register  SS        296   119.9 ps   122.8 ps   125.0 ps    5.0 ps
   PASS check_clocks

so the gate move of the ECO leaves every clock-tree target met on that
extraction, with 0.8 ps of margin on the FF register skew. That build too
was cut off in its ECO's second round when the machine was replaced.

Neither of those two builds made views or a sign-off run.

Release build
~~~~~~~~~~~~~

A third fresh clone, of 68988e5 (the afb05b2 flow; the commits after it
change records only), with ``build/`` a link to an empty folder on a new
machine, ran ``make views`` from 17:59 UTC on 2026-12-22. Stage times from
the build log, on this machine::

   yosys 102 s, synth 10 s, floorplan 44 s, place 225 s, place-check 70 s
   cts 173 s, grt 334 s, route 2,309 s, finish 161 s, eco 3,124 s, views 211 s

Its placement, tree and global route reports equal the two earlier builds'
(placement +28.8 ps setup; 534 hold buffers at the tree, +20.7 ps setup and
+1.3 ps hold after it; +26.8 ps and +1.0 ps after global route, no
overflow), and the router went through the same passes (16,282, 2,325,
1,631, 37, 20, 4, 0). The ECO (``flow/eco.sh``) ran three rounds, each
timed on the previous round's extraction::

   round 1  6_final.spef          +25.8 / +4.7 ps  -> +17.0 / -1.0 ps   file[1] gates to clknet_4_9_0, 252 nets rerouted
   round 2  7_eco_1_after.spef    +17.0 / -1.0 ps  -> +16.2 / +9.9 ps   180 nets rerouted
   round 3  7_eco_2_after.spef    +16.2 / +9.9 ps  -> +15.3 / +10.0 ps  99 nets rerouted

(setup at SS / hold at FF, the stage's own figures). The rounds put 8, 3
and 2 hold buffers, and each incremental route ended at 0 markers.

The build's views were committed in 0cf77fd (whose message names 15b43fb,
the clone of the cut-off second build of the same flow; the views are this
build's) and the clone brought to it;
``make signoff`` then ran sign-off and the own checks (``clean-afb05b2``)::

   PASS  rebuilt      12 of 12 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   OPEN  record       0 of 1 items passed
   SIGNOFF OPEN cdec (not signed off): 27 passed; open: mutants, record; not applicable: lock, frozen, antenna, levels, faults

and every other check passed (placement, size, structure, grid, design,
equiv, parasitics, corners, crossings, constrained, exceptions, sdc, ir,
coverage, routing, macros, bench, gatesim, rtl, goals). The lock check has
nothing to compare in a clone and is not applicable there; in the working
tree ``signoff run --only lock`` passed 3 of 3. The own checks of
``flow/signoff.sh`` passed 12 of 12: check_cells, check_vt, check_clocks,
check_clocks_fault, check_m7, hold_cells (1,603 cells), memory_list,
check_floorplan (24 chains, 4,991 flops, longest 214), sim_reset_x,
sim_store_probes (longest class swap 80 cycles) and sim_scan_shift.

Sign-off's figures: setup +15.3 ps at SS (func; shift +192.5 ps), hold
+10.1 ps at FF, +19.4 ps at TT and +30.6 ps at SS in both modes; power
30.60 mW on the workload; IR drop 0.83%; clock slew 45.2 ps (limit 60; the
``BUFx6f`` leaves drive the registers with a slower edge than the
``BUFx12`` of the second build, 29.0 ps); 48,547 placed cells and
6,194.58 um2 of cells; 406,327 um of wire.

``check_clocks`` in the same run, on sign-off's extraction::

   clk       register  FF       4695   173.7 ps   194.1 ps   233.2 ps   59.5 ps
   clk       register  SS       4695   303.6 ps   334.1 ps   380.7 ps   77.1 ps
   clk       sram      SS         16   326.3 ps   341.8 ps   364.3 ps   38.0 ps
   ring_clk  register  SS        296   119.9 ps   122.8 ps   125.0 ps    5.0 ps
   PASS clk register skew at SS                           77.1 ps (target 80)
   PASS clk register skew at FF                           59.5 ps (target 60)
   PASS ring_clk register skew at SS                       5.0 ps (target 40)
   PASS clk insertion at SS (latest register)            380.7 ps (target 400)

The SRAM pins lie from 7.8 ps before to 30.1 ps after the register mean
(target 40) and the gates at most 14.6 um from their pins (25). Every
clock-tree target is met; the FF register skew has 0.5 ps of margin.

``signoff run signoff/cdec.toml --release -j 3`` on the same build
(``build/signoff_release``, started beside ``make signoff``) passed the same
27 checks and ended::

   FAIL  mutants      1 of 2 items passed, 1633 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL cdec (not signed off): 27 passed; failed: mutants, record; not applicable: lock, frozen, antenna, levels, faults

since the release bars let no pending row hold a miss. The survivors in
its ``mutants.csv`` are 4, 13, 16, 28 and 29 of all and 106 of control,
the survivors that runs/mutants.rst reads.

Second clean build (d540578)
----------------------------

The first clean build (below) missed three items that the flow could
reach: ``scan_in[23]`` had no port buffer, chain 23 held 296 flops against
the 215 of the scan target, and power was 0.07 mW over its target, with 162
leaf-balancing ``BUFx12``. Three commits answer them:

* 19baf2f: the stitch puts a ``BUFx2`` of its own behind every scan input.
* fa5005b and eab538d: the ring pairs are split between chains 22 and 23
  (148 flops each) and the ``clk`` flops cut into 22 chains of at most 214
  (design review R34). The ports of chain 22 move to ``ring_clk``.
* d540578: leaf balancing takes as its reference the latest ``clk``
  register but at most 35 ps after the register mean, set once before the
  first round. On the two-chain placement the old rule delayed 248 leaves
  and the new one 125; at the clock tree stage, on placement estimates and
  the flow's default activity at SS, the clock network took 3.60 mW with
  the old rule, 3.33 mW with the new one, and 3.13 mW with no balancing.

A fresh clone of eab538d, with ``build/`` a link to an empty folder, ran
``make views`` at eight threads from 23:03 UTC on 2026-12-21 on the same
machine. After placement it was brought to d540578, which changes only
``flow/cts_post.tcl``, and ``make views`` went on from the clock tree
stage, the first whose inputs changed. Stage times (yosys to placement from
the log files' times, the rest from the build log)::

   yosys and synth 193 s, floorplan 72 s, place 387 s, place-check and report 105 s
   cts 292 s, grt 830 s, route 5,740 s, finish 263 s
   eco 4,718 s (two rounds), views 523 s

The router passes went 16,477, 2,393, 1,666, 42, 12, 3, 0. The ECO ran two
rounds, both routed to 0 markers::

   round 1 (on 6_final.spef)
     before: setup WNS 29.2 ps, hold WNS 5.3 ps
     SRAM clock pins of u_cdf_manager.file[1] 53.0 and 53.8 ps after the register mean at SS
     both gates moved from clknet_5_24__leaf_clk_regs to clknet_4_12_0_clk_regs
     14 hold buffers, 520 nets rerouted
     after: setup WNS 23.0 ps, hold WNS 7.3 ps
   round 2 (on round 1's extraction)
     SRAM clock pin u_cdf_manager.u_store.bank[2].half[0] 40.7 ps after the register mean
     its gate moved from clknet_5_25__leaf_clk_regs to clknet_4_12_0_clk_regs
     73 nets rerouted
     after: setup WNS 23.1 ps, hold WNS -1.9 ps

The second round moved a gate and timed nothing after it: its hold of
-1.9 ps is on its own extraction with the moved gate's wires. Sign-off's
extraction found +9.3 ps at FF (below). The views were committed in
d21ba0c and copied into the clone's ``views/`` for the sign-off run.

Sign-off
~~~~~~~~

``make signoff`` in the clone (``flow/signoff.sh``, 03:20 to 04:01 UTC on
2026-12-22)::

   signoff          PASS 1985 s  SIGNOFF OPEN cdec (not signed off): 27 passed; open: mutants, record; not applicable: lock, frozen, antenna, levels, faults
   check_cells      PASS    4 s  PASS check_cells
   check_vt         PASS    2 s  PASS check_vt
   check_clocks     FAIL   88 s  FAIL check_clocks: 2 targets missed
   check_clocks_fault PASS  100 s  PASS check_clocks fails on a 10 ps skew target
   check_m7         PASS   30 s  PASS check_m7
   hold_cells       PASS    7 s  PASS hold_cells: 1745 hold cells, at most 2000
   memory_list      PASS    3 s  PASS memory_list
   check_floorplan  PASS    8 s  PASS scan: 24 chains, 4991 flops, longest 214; 0 faults
   sim_reset_x      PASS    0 s  PASS sim_reset_x
   sim_store_probes PASS  129 s  PASS sim_store_probes
   sim_scan_shift   PASS   25 s  PASS sim_scan_shift
   1 of 12 checks failed

``sim_scan_shift`` on the routed netlist shifted 4,846 times for 4,991 scan
flops, 145 of them on the falling edge: 214 shifts on chains 0 to 20, 201
on chain 21, 74 and 77 on the ring chains 22 and 23. The longest class
swap at the store probes was 80 cycles.

``check_clocks`` on ``7_eco`` with the run's extraction::

   clk       register  FF       4695   185.2 ps   202.2 ps   242.5 ps   57.3 ps
   clk       register  SS       4695   321.0 ps   345.0 ps   401.8 ps   80.8 ps
   clk       sram      SS         16   342.0 ps   359.2 ps   380.0 ps   38.0 ps
   ring_clk  register  SS        296   124.4 ps   127.4 ps   129.4 ps    5.0 ps
   FAIL clk register skew at SS                           80.8 ps (target 80)
        latest u_cdf_manager.reload_landing\[0\]$_DFF_P_/CLK, earliest u_registers.counter\[0\]\[16\]$_SDFFCE_PN0P_/CLK
   PASS clk register skew at FF                           57.3 ps (target 60)
   PASS ring_clk register skew at SS                       5.0 ps (target 40)
   FAIL clk insertion at SS (latest register)            401.8 ps (target 400)

Two clock-tree targets are missed by 0.8 ps and 1.8 ps. The ECO moved three
SRAM clock gates onto the one level-4 net ``clknet_4_12_0_clk_regs``, which
slows every register below it, and the latest register is one of those
(``u_cdf_manager.reload_landing[0]``). The earliest register is 321.0 ps,
against a mean of 345.0 ps: the balancing reference of d540578 leaves more
early leaves than the old rule, which delayed every leaf 50 ps ahead of
the latest register. Neither was tried in a further build.

``signoff run signoff/cdec.toml --release -j 3`` on the same build
(``build/signoff_release``, started beside the sign-off run, 03:20 to
04:22)::

   FAIL  mutants      1 of 2 items passed, 3393 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL cdec (not signed off): 27 passed; failed: mutants, record; not applicable: lock, frozen, antenna, levels, faults

Every other check passed under the release bars, electrical, drc, gatesim
and slack among them.

A third ECO round
~~~~~~~~~~~~~~~~~

``flow/eco.tcl`` was run once more by hand on the release build's
``7_eco``, with the second round's extraction, as a round 3 would run
(output ``7_eco_3``, not the release layout)::

   before: setup WNS 23.1 ps, hold WNS -1.9 ps
   11 hold buffers, 337 nets rerouted, router 0 markers
   after: setup WNS 23.9 ps, hold WNS 8.0 ps

It was not signed off and is not committed to the flow.

Figures of the second build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off run's ``report.json``: setup +25.4 ps at SS (func) and
+192.3 ps (shift); hold +9.3 ps at FF, +19.8 ps at TT, +33.4 ps at SS in
both modes; power 31.30 mW on the workload (clock 3.27, sequential 2.86,
combinational 1.83, leakage 1.87, macros 23.35 mW); IR drop 0.84%; clock
slew 29.0 ps; 48,824 placed cells and 6,282.67 um2 of cells; 4,991
registers; router 0 markers; mutants 83.3% (25 of 30) and control draw 95%.

Hold delay cells of ``7_eco`` by kind (``PASS hold_cells: 1745 hold cells,
at most 2000``)::

   domain     kind            cells
   clk        scan link          93
   clk        mixed              21
   clk        functional        986
   clk        input port        198
   ring_clk   scan link          18
   ring_clk   mixed              36
   ring_clk   functional          4
   ring_clk   output port       389

The power target (no higher than 31.25 mW) is missed by 0.05 mW in the
second attempt (31.32 mW in the first). The clock network took 3.27 mW
against 3.29 mW and 3.22 mW at 1.1; the ring node's 145 added flops cost
about 0.02 mW, so the clock network would have to come below the 1.1
figure. At the clock tree stage no balancing took 0.20 mW less clock
power at SS than d540578's rule on the same placement, with the same
register spread on placement estimates (41.6 ps against 43.5 ps at SS in
``check_clocks`` with estimated wires); that is the next attempt, not
yet built.

First clean build (b0c3fd1)
---------------------------

A fresh clone of b0c3fd1, with ``build/`` a link to an empty folder, ran
``make views`` at eight threads from 16:50 UTC on 2026-12-21 on the machine
of the 1.1 clean build (15 cores, 47 GiB). Stage times from the build log::

   yosys 241 s, synth 17 s, floorplan 106 s, place 588 s, place-check 103 s
   cts 392 s, grt 888 s, route 6,445 s, finish 290 s

The ECO stopped in its first round at 20:10: after two passes of its
incremental route the router raised DRT-1231 (no access point for the scan
input of ``u_cdf_manager.eob_word[109]``) and the stage ended without a
database. Commit 47c0424 makes a round whose route stops with an error drop
its changes and pass its input on, as a round that leaves markers already
did. The clone was brought to 47c0424, which changes only the ECO stage,
and ``make views`` ran again from the ECO on. The ECO stopped at the same
point after 2,563 s, dropped its round and passed the finish database on::

   before: setup WNS 26.6 ps, hold WNS 4.7 ps, slew violations 0, capacitance violations 0
   SRAM clock pin u_cdf_manager.u_store.bank\[2\].half\[0\].ram.u_macro/clk: 35.7 ps after the register mean at SS
   (two SRAM clock gates moved one level up)
   buffer added at port scan_in[23]
   nets rerouted: 167
   eco: route stopped (DRT-1231), changes dropped, database passed through

The dropped round held the ECO's own repair of the ``scan_in[23]`` port
buffer and a hold repair from 4.7 ps on its extraction to its 10 ps margin.
The views stage then stopped on the ring inputs' falling-edge arcs in the
Liberty models, which its port figure table did not expect. The fix
(2a3a267, ``flow/views.tcl`` alone) was cherry-picked into the clone, and
``make views`` built the views in 602 s. They are committed in d1c094f, and
the clone's ``views/`` holds the same files, uncommitted there, for the
sign-off run's comparison.

Sign-off
~~~~~~~~

``make signoff`` in the clone (``flow/signoff.sh``, ``build/signoff_results``,
21:38 to 22:19)::

   signoff          FAIL 2062 s  SIGNOFF FAIL cdec (not signed off): 26 passed; failed: electrical; open: mutants, record; not applicable: lock, frozen, antenna, levels, faults
   check_cells      PASS    4 s  PASS check_cells
   check_vt         PASS    4 s  PASS check_vt
   check_clocks     PASS   98 s  PASS check_clocks
   check_clocks_fault PASS   95 s  PASS check_clocks fails on a 10 ps skew target
   check_m7         PASS   30 s  PASS check_m7
   hold_cells       PASS    6 s  PASS hold_cells: 1682 hold cells, at most 2000
   memory_list      PASS    5 s  PASS memory_list
   check_floorplan  PASS    7 s  PASS scan: 24 chains, 4991 flops, longest 296; 0 faults
   sim_reset_x      PASS    0 s  PASS sim_reset_x
   sim_store_probes PASS  125 s  PASS sim_store_probes
   sim_scan_shift   PASS   21 s  PASS sim_scan_shift
   1 of 12 checks failed

The sign-off run's figures equal those of the finish database's run below
at every digit, since ``7_eco`` is that database. ``sim_scan_shift`` on the
routed netlist shifted 4,846 times for 4,991 scan flops, 145 of them on the
falling edge.

``signoff run signoff/cdec.toml --release -j 3`` on the same build
(``build/signoff_release``, started beside the sign-off run, 21:39 to
22:37)::

   FAIL  electrical   12 of 13 items passed, 1518 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[23]
   FAIL  mutants      1 of 2 items passed, 3315 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL cdec (not signed off): 26 passed; failed: mutants, electrical, record; not applicable: lock, frozen, antenna, levels, faults

Every other check passed under the release bars, drc, gatesim and rtl
among them.

Sign-off of the finish database
-------------------------------

While the ECO ran, ``signoff run signoff/cdec.toml -j 6 -D final=6_final``
judged the finish database of the clone (``build/signoff/pre_final``)::

   SIGNOFF FAIL cdec (not signed off): 25 passed; failed: electrical, rebuilt; open: mutants, record
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[23]
   ERROR rebuilt      the committed views are the 1.1 layout's

Every other check passed, slack, clocks, power, ir, drc, lvs, equiv,
gatesim and bench among them. The port buffer miss is new. The flow's
port buffers go in at the start of global placement, before the chains are
stitched, so a scan input reached its first flop through whatever hold
repair put there. At 1.1 that was a delay cell on every chain, since each
first link needed hold repair. Chain 23 now starts on a falling-edge flop,
whose first link needs none, so ``scan_in[23]`` drove the flop directly.
The stitch now puts a buffer of its own behind every scan input (commit
after 47c0424, checked at the clock tree stage of the working build, where
``sim_scan_shift`` passed on all 24 chains); that layout has not been
built through routing.

``scripts/check_clocks.tcl`` on the finish database with the run's SS
extraction passed every target: register skew 69.3 ps at SS (target 80)
and 55.8 ps at FF (60), insertion 392.7 ps (400), ``ring_clk`` skew 4.7 ps
(40), SRAM pins from 3.1 ps early to 35.7 ps late (40), gates at most
12.9 um from their pins (25).

Effect
------

Before is the 1.1 clean build (``clean-b1b4622``, ``7_eco``). The first
1.2 column is the finish database of the first clean build
(``clean-b0c3fd1``, ``6_final``, which its sign-off judged), the second the
``7_eco`` of the second clean build (``clean-d540578``), and the release
column the ``7_eco`` of the third clean build of the afb05b2 flow
(``clean-afb05b2``); their router and wire figures are the route stage's.
The release build's route time is from a faster machine: the two earlier
builds of the same flow routed the same passes in 6,286 s and 6,862 s.

================================ =============== =============== =============== ===============
Figure                           1.1             1.2 first       1.2 second      1.2 release
================================ =============== =============== =============== ===============
hold delay cells                 5,298           1,682           1,745           1,603
of them ``clk``                  2,834           1,237           1,298           1,156
of them ``ring_clk``             2,464           445             447             447
placed standard cells            51,581          48,747          48,824          48,547
cells at synthesis               45,617          46,154          46,168          46,154
cell area                        6,533.88 um2    6,281.76 um2    6,282.67 um2    6,194.58 um2
registers                        4,846           4,991           4,991           4,991
longest scan chain (flops)       205             296             214             214
leaf-balancing buffers           64              162             125             0
first-pass router markers        16,114          16,555          16,477          16,282
detailed route passes            8               7               7               7
detailed route time              7,011 s         6,445 s         5,740 s         2,309 s
routed wire length               422,825 um      408,014 um      408,818 um      406,223 um
vias                             566,619         546,386         546,285         543,537
global route wire length         518,297 um      496,917 um      497,943 um      494,628 um
setup WNS at SS (func)           +16.1 ps        +26.6 ps        +25.4 ps        +15.3 ps
hold WNS at FF                   +7.8 ps         +7.1 ps         +9.3 ps         +10.1 ps
``clk`` register skew at SS      55.9 ps         69.3 ps         80.8 ps         77.1 ps
``clk`` insertion at SS          383.9 ps        392.7 ps        401.8 ps        380.7 ps
power on the workload            31.25 mW        31.32 mW        31.30 mW        30.60 mW
clock network power              3.22 mW         3.29 mW         3.27 mW         2.56 mW
================================ =============== =============== =============== ===============

Hold delay cells by domain and kind (1.1 and the first 1.2 build; the second
build's are above)::

   domain     kind          1.1    1.2
   clk        scan link    1581    102
   clk        mixed         293     17
   clk        functional    729    893
   clk        input port    231    225
   ring_clk   scan link       0     17
   ring_clk   mixed         948     36
   ring_clk   functional    699      4
   ring_clk   input port    214      0
   ring_clk   output port   603    388

The ring domain's delay cells now sit on its 50 outputs, which still leave
rising-edge registers, and on the links between its six synchronizer flops.
The ``clk`` scan links fell from 1,874 cells to 119.

Power by part (``scripts/power_table.py``)::

   Figure (mW)            1.1   1.2   Change
   power_mw               31.25 31.32 +0.07
   macro_power_mw         23.36 23.35 -0.01
   clock_power_mw         3.22  3.29  +0.07
   sequential_power_mw    2.84  2.86  +0.02
   combinational_power_mw 1.83  1.83  -0.00
   leakage_power_mw       1.87  1.87  -0.00

In the first build the power target of 1.2 (no higher than 31.25 mW) is
missed by 0.07 mW. The delay cells carried little power on the workload: 0.043 mW in 1.1
against 0.015 mW now. The ring node's 145 added flops cost 0.019 mW at
100 MHz. The clock tree's leaf balancing delayed 160 leaves on this
placement, against 64 in 1.1, and its 162 ``BUFx12`` delay buffers take
0.093 mW against 0.004 mW, which is the increase. Balancing with a smaller
buffer, or fewer leaves, is the next attempt.

The second build balanced 125 leaves and reached 31.30 mW. The release
build (afb05b2: ``BUFx6f`` register leaf drivers, no leaf balancing) is the
third attempt. Its power by part, from sign-off's ``report.json`` of
``clean-afb05b2`` against the 1.1 figures above (the 1.1 run's folder is not
on this machine, so ``scripts/power_table.py`` was not run on the pair)::

   Figure (mW)            1.1   1.2   Change
   power_mw               31.25 30.60 -0.65
   macro_power_mw         23.36 23.35 -0.01
   clock_power_mw         3.22  2.56  -0.66
   sequential_power_mw    2.84  2.86  +0.02
   combinational_power_mw 1.83  1.83  -0.00
   leakage_power_mw       1.87  1.87  -0.00

The clock network takes 0.66 mW less than at 1.1, which meets the target
of 1.2 (no higher than 31.25 mW) by 0.65 mW.

The first-pass router markers did not fall (16,555 against 16,114), though
the route took 566 s less and 3.5% less wire. Their types were not read.

The layout picture ``cdec_routed.png`` is ``7_eco`` of the release build
(M2 to M7, ``scripts/layout_picture.py``), which replaced that of the second
clean build.
