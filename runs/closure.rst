Closure of the routed layout, class by class
============================================

The first whole sign-off run on the routed layout (``build/signoff_final6``,
layout of 4f70fb5) failed ir, slack, electrical, clocks and rtl. This record
covers the layout of commit 5bfcb21, which carries one fix for each class,
and its sign-off run. The run is ``bash flow/signoff.sh`` on ``7_eco`` in
both modes, at commit 7480b20 with the views of that database in views/ and the
pending list as committed in bd14f8e and 5c1ada8 (out folder
``build/signoff_results``). It ended::

   SIGNOFF OPEN cdec (not signed off): 27 passed; open: mutants, rtl, record; not applicable: frozen, antenna, levels, faults

So the block is not signed off. rtl and mutants stand in signoff/pending
with their reasons, and record waits for a passing run. The own checks in
the same script (check_cells, check_vt, check_clocks, check_m7,
memory_list, check_floorplan, sim_reset_x, sim_scan_shift and
sim_store_probes) passed.

Causes and fixes
----------------

IR drop. The grid analysis on the placed database is in ``ir_grid.rst``:
M5 carried most of the drop, then the spreading in M8 and M9 from the point
feeds, then the single-cut stacks. M5 is now 0.216 um every 2.7 um, M9 is
2.0 um, the stacks sit on every third reserved period, and M6 and M8 run at
50 um over 9 so that an M8 strap lies on every row of bumps::

   pass drop/VDD: 1.3499 % (at most 2.5), 9.45 mV at u_cdf_manager.file[0].ram.u_macro (92.362, 52.56)
   pass drop/VSS: 1.5961 % (at most 2.5), 11.2 mV at u_level_map.bank[1].ram.u_macro (146.904, 11.52)

``ir_map_signoff.png`` is the VSS drop of this run on a scale of 0 to
17.5 mV, drawn by ``scripts/ir_map.py`` from the check's voltage file.

Hold. The old layout was repaired to 5 ps and missed 10 scan links at FF by
up to 4.6 ps on the sign-off extraction. The routed database of that layout
did not survive the move to this machine, so the endpoint-by-endpoint table
between the two extractions could not be made; the margin comes from the
recorded figures (+5.0 ps in the flow against -4.6 ps at sign-off, 9.6 ps
apart). Hold is now repaired to 15 ps, and the ``clk`` ports get 20 ps more
in the flow alone, because the reference register of the port budgets moves
between extractions (13.6 ps at the CDF load inputs on the global-route
estimate of grt-60a3101). Sign-off now sees +4.1 ps at FF, +13.0 ps at TT and
+22.6 ps at SS, so the flow's 15 ps became 4.1 ps on this extraction. The
ring domain needs 1,930 delay cells by its hold deficit and got 1,910
(``doc/spec.rst``, margins in the flow).

On this layout the correlation was made at the same endpoints, hold at FF,
between the global-route estimate that the flow repairs on
(``5_1_grt.odb``, ``estimate_parasitics -global_routing``) and the routed
extraction (``6_final.spef`` of the finish stage; the sign-off's SPEF gives
the same slacks to 0.1 ps at every endpoint below). Each list is the worst
endpoints of the routed layout in that mode, in ps:

============================================================ ===== ======== ======
Endpoint                                                     Mode  Estimate Routed
============================================================ ===== ======== ======
``u_bitstream.slot[2].stored[57]/D`` (from ``tile_data``)    func  16.2     4.1
``u_bitstream.slot[2].stored[59]/D``                         func  17.2     4.6
``u_cdf_manager.u_store.bank[2].half[0]`` ``wd_in[26]``      func  26.4     5.6
``u_cdf_manager.u_store.bank[2].half[0]`` ``wd_in[61]``      shift 16.8     10.9
``u_sign_golomb.word[18]/SI``                                shift 15.9     12.5
``u_cmd_queue.slot[0][10]/SI``                               shift 15.7     12.9
``u_registers.main_rdata[17]/SI``                            shift 16.0     13.3
``u_ring_node.ring_out_valid/D``                             both  21.4     8.8
``u_ring_node.ring_out_data[7]/D``                           both  30.4     15.5
============================================================ ===== ======== ======

Scan links and macro inputs inside the ``clk`` domain lose 3 to 7 ps from
the estimate to the routed extraction, the ``tile_data`` inputs about 12 ps
and one store input 21 ps, and the ring domain 8 to 15 ps. The 15 ps
margin, with the 20 ps more at the ports, covers all of it on this layout,
with 4.1 ps left at the worst endpoint.

Setup. With the new margins the global-route estimate read with the
sign-off constraints was 20.3 ps short (grt-383f3fa) where the stage's own
repair had seen it met, so setup is repaired to 20 ps. Sign-off sees
+2.4 ps at SS in func, the worst path between two gated clock trees.

Electrical. repair_design keeps slew 25% and load 20% under the limits,
and a fan-out limit of 24 in the flow's constraints builds ``scan_en`` as a
tree. Timing repair no longer removes input buffers
(``SKIP_BUFFER_REMOVAL``). The electrical check passes 13 of 13 items.

Clocks. Each SRAM clock pin (25 fF) hung on a register leaf had slowed that
leaf past 60 ps. Each now gets a leaf buffer of its own on the leaf's parent
net. The tree builder also left one flop 82 um from its leaf buffer; the
clock-tree stage moves any flop more than 30 um from its leaf to the nearest
leaf of the same root. Bounding the clusters to 16 sinks in 30 um was tried
first and left a flop 96 um away. The worst clock slew is now 30.1 ps.

ECO. ``make eco`` found nothing to fix and passed ``6_final`` through. Its
first pass-through wrote the database after ``extract_parasitics``, which
drops the routing patches, and the routing check then found 15,137
minimum-area and 3,768 corner-spacing markers on M2 to M5. The stage now
reads the finish stage's ``6_final.spef`` instead, and the routing check
passes.

=================== ============================== ===============================
Class               Before (signoff_final6)        After (signoff_results, 5bfcb21)
=================== ============================== ===============================
ir                  4.52% VDD, 4.92% VSS           1.35% VDD, 1.60% VSS
slack               hold -4.6 ps FF, -0.5 ps TT    setup +2.4 ps, hold +4.1 ps FF
electrical          81 SE pins over 320 ps,        pass
                    2 inputs without buffer
clocks              9 pins over 60 ps, 132.7 ps    pass, 30.1 ps worst
rtl                 13 differ, 2,054 unmatched     143 differ (open)
mutants             24 of 30                       24 of 30 (open)
routing, drc, lvs   pass                           pass
power               61.2 mW                        61.2 mW
cells after route   50,409                         52,795
cell area           6,413 um2                      6,603 um2
=================== ============================== ===============================

rtl. FSM recoding in synthesis caused the 13 registers and is off
(``-nofsm``). What is left comes from nine register bits without reset that
only load constants and a size decode that synthesis moved across the
command register. A fix for both passes rtl on its own synthesized netlist
(``rtl_check.rst``) but has not been built into a layout, and with it the
floorplan check reads 50.5% utilization at the frozen outline, at the edge
of the 52 +- 1.5% that the own check holds.

Not checked or not done: the same correlation on the old layout, whose
database is gone, a release run, and ``--record``, which waits for SIGNOFF
PASS.

The layout of e2d5980
---------------------

Commit e2d5980 applies the rtl fix: the RTL registers only the varying bits
and synthesis runs with ``-nordff``. The floorplan check now judges the
frozen outline and prints the utilization (50.5% at the floorplan), since
the 52% was the figure that sized the outline at RTL freeze (specification,
Floorplan). Every flow setting stayed as in 5bfcb21. The layout routed to 0
markers and ``make eco`` passed it through. Its sign-off run, ``bash
flow/signoff.sh`` at 8f46bfb (``build/signoff_results``), failed only rebuilt,
because views/ still held the views of 5bfcb21, and rtl passed::

   PASS  rtl          7 of 8 items passed, 1422 s
           fail pending/*: nothing fails under the pending row cdec:rtl: remove the row
           note: not a full proof: 1 of 15945 compare points rest on 20000 random cycles (u_context.diagonal_start[10])
   SIGNOFF FAIL cdec (not signed off): 26 passed; failed: rtl, rebuilt; open: mutants, record; not applicable: frozen, antenna, levels, faults

The rtl failure is only the pending row that no longer had a miss under it,
and commit 1201b57 removed it and committed the new views.

=================== ============================== ===============================
Figure              5bfcb21 (signoff_results)      e2d5980 (signoff_results)
=================== ============================== ===============================
setup, SS func      +2.4 ps                        +26.0 ps
hold, FF / TT / SS  +4.1 / +13.0 / +22.6 ps        +2.6 / +12.0 / +18.0 ps
ir, VDD / VSS       1.35% / 1.60%                  1.35% / 1.60%
clock slew          30.1 ps                        50.6 ps
rtl                 143 registers differ           pass, 1 point on random runs
cells after route   52,795                         51,571
cell area           6,603 um2                      6,438 um2
power               61.2 mW                        61.1 mW
=================== ============================== ===============================

Hold at FF is now the thinnest margin, 2.6 ps from ``u_tile_buffer.out_data[6]``
to ``u_bitstream.slot[2].stored[62]``, against the flow's 15 ps target. The
data path is the flop and one inverter (49 ps). The capture flop sits behind
the clock gate of bitstream slot 2 on the tree of the root's other branch,
and its clock arrives 34 ps after the launching leaf's, with no common path
to credit. The finish stage's own extraction gave the same 2.6 ps, so the
margin was lost in detailed routing, after the last hold repair, and
``make eco`` repairs only a miss. The worst clock slew, 50.6 ps at TT on
``u_cdf_manager.eob_word[253]``, is on a leaf net of the CDF manager's staging
clock whose buffer drives six loads spread over 38 um (the farthest 20.7 um
away) and a balancing load, inside both the 60 ps limit and the 30 um rule
of the clock-tree step. Neither was changed, since both pass.
