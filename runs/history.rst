Release history
===============

Each release below was built from a clean checkout with ``make signoff``,
and each ended SIGNOFF OPEN with mutants and record open, so none is signed
off. The records of the builds are ``release_1.0.rst`` to
``release_1.3.rst`` in this folder. SRAM paths rest on typical-only
views and are estimates.

Release 1.3
-----------

Release 1.3 puts 66 spare-cell groups (924 cells) into the base layers,
adds the metal-only ECO stage, and moves the gated clock branches that set
the 1.2 register skew. Its build from a fresh clone of c4b073f
(``clean14-c4b073f``) ended SIGNOFF OPEN with 28 checks passing (open:
mutants at 25 of 30, record) and the own checks 16 of 16. Setup +27.5 ps
(func) and +192.8 ps (shift) at SS, hold +10.9 ps FF, +20.9 ps TT and
+32.8 ps SS, register skew 59.9 ps SS and 44.8 ps FF, insertion 373.4 ps,
1,437 hold cells, 30.61 mW, IR 0.83%, 49,340 placed cells, worst spare
distance 26.5 um. The metal-only ECO qualification passed every judged
check but rtl, a tool item with a lockstep simulation in its place. Its
flow had the four-cell first-stage walk that let chain 23 of release 1.4
end on a synchronizer, but its own chain ends passed the crossings check.

Release 1.2
-----------

Release 1.2 removes most of the hold delay cells at their causes. Every
register of the ring node is now a pair whose falling edge takes the next
state (design review R32, commit b0c3fd1), so the 300 ps hold uncertainty of
``ring_clk`` no longer needs delay cells inside the node, and the ``clk``
scan chains are ordered on the built clock tree before hold repair (R33).
``scripts/hold_cells.tcl`` counts the delay cells by domain and endpoint
kind and fails above 2,000 (``hold_cells.rst``).

The release build is a fresh clone of 68988e5, which carries the clock-tree
flow of afb05b2 (design review R35: ``BUFx6f`` register leaf drivers, SRAM
clock gates on early parents, no leaf balancing), run with ``build/`` empty
on a new machine (``clean-afb05b2``, ``release_1.2.rst``, Release build).
Its views are committed in 0cf77fd. Its ``make signoff`` ended SIGNOFF OPEN
(27 passed, open: mutants and record), with the own checks 12 of 12.
``signoff run --release`` on the same build ended SIGNOFF FAIL (27 passed,
failed: mutants at 83.3% against 85%, and record), because the release bars
let no pending row hold a miss. Every target of 1.2 is met on this layout.

.. list-table::
   :header-rows: 1
   :widths: 18 20 42 20

   * - Target
     - Required
     - Measured (afb05b2, clean-afb05b2)
     - State
   * - Hold delay cells
     - at most 2,000 for the block
     - 1,603 (1.1: 5,298), ``clk`` 1,156, ``ring_clk`` 447 (hold_cells)
     - met
   * - Power on the workload
     - no higher than 31.25 mW
     - 30.60 mW: clock 2.56, sequential 2.86, combinational 1.83, leakage
       1.87, macros 23.35 mW
     - met at the third attempt (31.32 and 31.30 mW before)
   * - Scan
     - every flop on a chain, longest at most 215
     - 4,991 flops on 24 chains, longest 214 (``clk``), ring chains 148
       flops each, sim_scan_shift on the routed netlist (check_floorplan,
       sim_scan_shift)
     - met
   * - Hold at every corner and mode
     - at least +5 ps
     - +10.1 ps FF, +19.4 ps TT, +30.6 ps SS, both modes
     - met
   * - Setup at SS, 800 MHz
     - no violation
     - +15.3 ps (func), +192.5 ps (shift)
     - met
   * - Clock tree
     - the specification's targets (Clock tree)
     - register skew 77.1 ps SS (target 80), 59.5 ps FF (60), insertion
       380.7 ps (400), ``ring_clk`` skew 5.0 ps, SRAM pins 7.8 ps before to
       30.1 ps after the register mean (40), gates at most 14.6 um from
       their pins (check_clocks)
     - met, with 0.5 ps of margin on the FF skew
   * - Port buffers
     - a buffer at every input
     - electrical 13 of 13
     - met
   * - IR drop, clock slew, DRC, LVS, layers
     - as 1.1
     - IR 0.83%, clock slew 45.2 ps (60), drc, lvs, routing and grid pass,
       router 0 markers
     - met
   * - Function
     - bench, coverage, equiv, rtl, gate simulation, mutants
     - bench 16 of 16, coverage 98.7% lines, equiv, rtl and gatesim pass,
       mutants 25 of 30 (bar 26), control draw 19 of 20 (95%)
     - open: mutants pending
   * - Size
     - about 50,000 standard cells as placed
     - 48,547 cells after route (``LOOKAHEAD`` 2), 6,194.58 um2 of cells,
       46,154 at synthesis
     - estimate

The two earlier clean builds of 1.2 missed targets that the flow could
reach. The first (b0c3fd1) ended SIGNOFF FAIL on the missing buffer of
``scan_in[23]``, with power at 31.32 mW and chain 23 at 296 flops. The
second (d540578) ended SIGNOFF OPEN with power at 31.30 mW, and the ``clk``
register skew at SS and the insertion 0.8 ps and 1.8 ps over their targets
(80.8 ps and 401.8 ps). The release build closed them at 77.1 ps, 380.7 ps
and 30.60 mW. Its clock network takes 2.56 mW against 3.22 mW at 1.1,
mostly from the ``BUFx6f`` register leaf drivers, and its clock slew rose to
45.2 ps (29.0 ps in the second build). Against 1.1 the placed cells fell
from 51,581 to 48,547 and the cell area from 6,533.88 to 6,194.58 um2.

The ECO of the first clean build stopped on a router error (DRT-1231, no
access point for the scan input of ``u_cdf_manager.eob_word[109]``) after
its hold repair had added three buffers and legalization had moved four
cells by at most 1.1 um. Commit 47c0424 drops such a round. Whether the flop
was one of the moved cells was not looked into. The ECO rounds of the later
builds routed to 0 markers. The release build ran three ECO rounds, the
first moving the two clock gates of ``u_cdf_manager.file[1]`` one level up
(+15.3 ps setup and +10.0 ps hold after the third, on its own extraction).

Release 1.1
-----------

Release 1.1 is the layout of b1b4622 built from a clean checkout. A fresh
clone with ``build/`` empty, on a new machine, ran ``make signoff`` from
the RTL to the sign-off run in five hours at eight threads. It ended
SIGNOFF OPEN (27 passed, open: mutants and record), with the own checks 11
of 11, the views equal to the committed ones (rebuilt 12 of 12), and every
figure equal to the second release build's (``release-b1b4622``), whose
views b1b4622 committed. ``signoff run --release`` on the same build ended
SIGNOFF FAIL (27 passed, failed: mutants at 83.3% against 85%, and
record). ``release_1.1.rst`` gives the builds, their sign-off output and the
power and clock-tree tables.

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - Target
     - Required
     - Measured (b1b4622, clean-b1b4622)
     - State
   * - Setup at SS, 800 MHz, both modes
     - no violation
     - +16.1 ps worst (func, SS), shift +473 ps
     - met
   * - Hold at every corner, both modes
     - at least +5 ps
     - +7.8 ps FF (1.0: +2.6 ps), +17.3 ps TT, +26.6 ps SS
     - met
   * - Power on the workload
     - at most 40 mW
     - 31.25 mW (1.0: 61.14 mW), macros 23.36 mW (1.0: 53.16 mW)
     - met
   * - Clock tree
     - the specification's targets (Clock tree)
     - register skew 55.9 ps SS, 46.4 ps FF, insertion 383.9 ps,
       ``ring_clk`` skew 8.5 ps, SRAM pins 1.9 ps before to 30.2 ps after
       the register mean, gates at most 21.2 um from their pins
       (check_clocks)
     - met
   * - Slew, load, port buffers
     - kit limits, a buffer at every input
     - electrical 13 of 13
     - met
   * - Clock slew
     - 60 ps
     - 26.1 ps worst
     - met
   * - IR drop
     - at most 2.5% per rail
     - 0.84% worst
     - met
   * - DRC, LVS, routing layers
     - clean, M2 to M7, every third M7 track free
     - drc, lvs and routing pass, router 0 markers
     - met
   * - RTL against layout
     - equiv and rtl pass
     - equiv and rtl pass
     - met
   * - Throughput
     - ``cycles_per_symbol`` at most 2.0
     - 2.000, no forwarding stall (bench)
     - met
   * - Class swap
     - at most 136 cycles
     - 41 across banks, 80 in one bank, every swap measured at the macros
       by ``scripts/sim_store_probes.sh`` (longest 80)
     - met
   * - Function
     - bench, coverage, mutants, gate simulation
     - bench 16 of 16, coverage 98.7% lines, gatesim pass, mutants 25 of
       30 (bar 26, 1.0: 24 of 30)
     - open: mutants pending
   * - Size
     - about 50,000 standard cells as placed, 10 to 14 macros
     - 51,581 cells after route (``LOOKAHEAD`` 2), 45,617 at synthesis, 14
       macros
     - met (estimate)
   * - Utilization and outline
     - 52% at the start, 3:2, frozen at RTL freeze
     - die 201.042 x 133.920 um (26,923.5 um2, 1.5012), 54.1% with the
       routed cell area (goals)
     - met
   * - Vt mix
     - SLVT at most 28% of cells
     - check_vt passes
     - met
   * - M7 reserved tracks
     - every third track free, the rest usable
     - check_m7 passes (``views/cdec_m7_tracks.rst``)
     - met
   * - Hand-off views
     - GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and corner
     - built by ``make views`` from ``7_eco``, committed at b1b4622,
       rebuilt 12 of 12
     - met

The own checks of ``flow/signoff.sh`` ran on ``7_eco`` in the same run and
passed 11 of 11: check_clocks, check_clocks_fault, check_cells, check_vt,
check_m7, memory_list, check_floorplan, sim_reset_x, sim_store_probes with
the longest class swap 80 cycles, and sim_scan_shift with 4,846 flops on 24
chains.

The first release build (7eb5495) ended SIGNOFF OPEN with setup +4.7 ps,
hold +2.4 ps and one SRAM clock pin 46.5 ps late, because its ECO could not
route its changes (``release_1.1.rst``, First build). Its incremental route
had stopped at about 145 markers in every ECO tried. They were the full
route's wires of the 52 clock nets with the tree's double-spacing rule,
clean against the deck but closer than the rule, which the incremental
route could not move. The ECO of 07797da routes with the rule lifted and
runs a second round on the first round's extraction (``eco.rst``), which
closed the hold margin and the SRAM pin.

``LOOKAHEAD`` is 2. At depth 4 the block placed at 48,182 cells before the
clock tree and hold repair, and each position of look-ahead costs about 375
cells, so depth 2 came nearest to the planned 50,000 placed cells (51,581
at 1.1). No cell was added to reach the count.

The 52% utilization sized the outline at RTL freeze (commit 20cb24e). The
second review of the plan (design review R18 to R23, commit 6bffc3c), the
rtl fix (e2d5980) and the SRAM clock gates (ea49a36) then changed the RTL,
each for a failing test, check or target. The outline was kept, as the
die-area goal requires, and the floorplan check judges the frozen outline
and prints the utilization (specification, Floorplan).

Release 1.0
-----------

Release 1.0 (commit 4baee9f, layout of e2d5980) ended SIGNOFF OPEN with
setup +26.0 ps, hold +2.6 ps at FF and 61.1 mW on the workload
(``release_1.0.rst``).
