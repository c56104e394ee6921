Release 1.2
===========

Release 1.2 removes most of the hold delay cells at their causes. The ring
node's registers became falling and rising edge pairs (design review R32,
commit b0c3fd1), and the ``clk`` scan chains are ordered on the built clock
tree before hold repair (R33). ``scripts/hold_cells.tcl`` counts the delay
cells by domain and endpoint kind (runs/hold_cells.rst).

Clean build
-----------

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

Before is the 1.1 clean build (``clean-b1b4622``, ``7_eco``), after the
finish database of the 1.2 clean build (``clean-b0c3fd1``, ``6_final``),
which the sign-off above judged.

================================ =============== ===============
Figure                           1.1             1.2
================================ =============== ===============
hold delay cells                 5,298           1,682
of them ``clk``                  2,834           1,237
of them ``ring_clk``             2,464           445
placed standard cells            51,581          48,747
cells at synthesis               45,617          46,154
cell area                        6,533.88 um2    6,281.76 um2
registers                        4,846           4,991
first-pass router markers        16,114          16,555
detailed route passes            8               7
detailed route time              7,011 s         6,445 s
routed wire length               422,825 um      408,014 um
vias                             566,619         546,386
global route wire length         518,297 um      496,917 um
setup WNS at SS (func)           +16.1 ps        +26.6 ps
hold WNS at FF                   +7.8 ps         +7.1 ps
power on the workload            31.25 mW        31.32 mW
================================ =============== ===============

Hold delay cells by domain and kind::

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

The power target of 1.2 (no higher than 31.25 mW) is missed by 0.07 mW.
The delay cells carried little power on the workload: 0.043 mW in 1.1
against 0.015 mW now. The ring node's 145 added flops cost 0.019 mW at
100 MHz. The clock tree's leaf balancing delayed 160 leaves on this
placement, against 64 in 1.1, and its 162 ``BUFx12`` delay buffers take
0.093 mW against 0.004 mW, which is the increase. Balancing with a smaller
buffer, or fewer leaves, is the next attempt.

The first-pass router markers did not fall (16,555 against 16,114), though
the route took 566 s less and 3.5% less wire. Their types were not read.

The layout picture ``cdec_routed.png`` is the finish database of the clean
build.
