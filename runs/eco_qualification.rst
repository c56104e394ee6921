Qualification of the metal-only ECO stage
=========================================

The metal-only ECO stage (``make metal-eco``) was qualified with the change
in ``eco/``: ``ERROR`` bit 4 becomes ``bad_access``, a sticky flag set by a
refused ring access (``eco/README.rst``). It takes five spare gates and one
spare scan flop. This record covers the trials made before the release 1.3
database was routed, on copies of its clock-tree database with the spares.

Change on the patched RTL
-------------------------

We ran the locked bench on the patched copy (``signoff run eco/cdec_eco.toml
--only bench``). Fifteen of sixteen items pass, and the ``registers`` run
fails where it reads ``ERROR`` after its refused accesses, which now set
bit 4::

   fail run/test=registers: BENCH FAIL (2 errors), after: ERROR at 59183.370 ns:
   ERROR after eob_sizes: register 03 reads 00000010, expected 00000000 (mask ffffffff)

This is the new function, and the reason why the ECO's configuration leaves
the bench and every check built on it out. Synthesis of the copy with the
release settings gives one register more (4,847 ``DFFHQN``), the new
``err_seen[4]``, and ``error_flags[4]`` loses its enable.

Edit list on the release netlist
--------------------------------

The edit list was mapped again onto the layout of the current RTL, whose
synthesis numbers the nets differently. Every name was read from a netlist
written from a copy of the release build's timing-ECO database
(``7_eco.odb``, where the metal stage starts), and had been read the same
way, with the same result, on its clock-tree and global-route databases
(``4_cts.odb``, ``5_1_grt.odb``):

============================ ======================================= ==================================================
Net                          Function in the netlist                 How it was checked
============================ ======================================= ==================================================
``_39472_``                  not ``access_error`` (AO32 output)      evaluated from the cells' Liberty functions over
                                                                     all 512 values of ``access_addr`` and
                                                                     ``access_write``, the only net with this function
``_30240_``                  ``state[1]``                            an INVx1 on the flop's QN
``_30241_``                  ``state[0]``                            an INVx1 on the flop's QN
``net9883``                  not ``rst``                             a placement buffer behind the inverter on ``rst``,
                                                                     loading the ``state``, ``armed`` and ``quiet``
                                                                     logic 3 to 8 um from ``error_flags[4]``
``_08054_``                  old D of ``error_flags[4]``             on the flop's D pin, an AND3 of the flag, not
                                                                     reset and not a clearing write
``clknet_leaf_226_clk_regs`` clock leaf of ``error_flags[4]``        on the flop's CLK pin
============================ ======================================= ==================================================

With these names we ran the stage's planning and connection steps alone,
without timing or route, on a copy of each of the three databases. The
next states of ``err_seen[4]`` and ``error_flags[4]`` on the result equal
those of the synthesised patched copy for every value of the registers
that feed them (12 and 15 registers, evaluated from the Liberty functions
by a short script that is not kept). On the global-route and timing-ECO
copies ``equiv`` proved all 5,008 registers, 224 outputs and 1,122 macro
inputs against the synthesised patched copy (53 and 74 s). With
``bad_access_masked`` fed from ``state[1]``'s QN in place of its inverter,
both comparisons failed, ``equiv`` on ``u_registers.main_rdata[4]``. Every
edit took a spare of group 11, the farthest 16.7 um from the centroid of
its cells, and the scan link that moves is ``counter[0][224]``'s SI. The
stage itself, with its route and timing, has not run on these names yet.

Before the stage existed we applied the edit list to a copy of the 1.2
database with new cells in place of spares, only to check the logic. On
that copy ``equiv`` proved all registers against the synthesised patched
copy and ``rtl`` passed against the patched RTL (269 s, with the one
sampled point that the release run has too). The same copy with the
``bad_access_masked`` gate fed from ``state[1]``'s QN in place of its
inverter failed ``equiv`` on ``u_registers.main_rdata[4]``, as it should.

Stage on the 1.3 spares
-----------------------

We globally routed copies of the 1.3 clock-tree database in our own folder
and ran the stage on them with ``eco/qualify.edits``. The global route leaves
the other nets without wires, so these trials say nothing about the detailed
route next to existing wiring, timing on extracted parasitics, DRC or LVS.

On the first spare plan the stage passed, and every netlist check of the
sign-off tool then stopped on the spares themselves, before it compared
anything::

   ERROR: Cannot add cell `\spare_g00_tie' because a signal with the same name
   was already created at .../layout/final.v:48234.7-48234.20!

The tie cell of each group and its output net were both named
``spare_gNN_tie``. A Verilog module has one name space for nets and
instances, so the netlist that OpenROAD wrote was not legal Verilog, and
Yosys and Icarus both refused it. That stopped ``equiv``, ``rtl``,
``structure``, ``crossings``, ``frozen`` and ``sim_scan_shift`` on any
database with spares. The plan now names the tie nets ``spare_gNN_low``.

On the current plan (66 groups) the stage still took a spare as free only
when its inputs were on ``spare_gNN_tie``, so for the trial we ran a copy of
it that looks for ``spare_gNN_low``. Each edit found a free spare within the
30 um bound::

   gate bad_access_masked (or2): spare_g02_or2, 8.1 um from the centroid of its cells
   gate bad_access_state (nand2): spare_g10_nand2, 9.9 um from the centroid of its cells
   gate bad_access (nor2): spare_g01_nor2, 18.4 um from the centroid of its cells
   flop bad_access_seen (sdfh): spare_g11_sdfh, 9.7 um from the centroid of its cells,
     8.2 um from the leaf driver clkbuf_leaf_221_clk_regs, scan link
     u_registers.counter\[0\]\[195\]$_SDFFCE_PP0P_/SI moved to u_registers.bad_access_seen_n
   gate bad_access_seen_inv (inv): spare_g11_inv, 2.3 um from the centroid of its cells
   gate bad_access_flag (ao21): spare_g10_ao21, 6.8 um from the centroid of its cells

The stage rerouted 18 nets, four of them tie nets that lost a spare's pins.
On its result:

============== ======== ============================================================
Check          Verdict  Figures
============== ======== ============================================================
lock, design   PASS     2 and 14 items
size           PASS     2 items, on the synthesised patched copy
frozen         PASS     base_layers, placement, pins, pin_order, outline, ports: 0
                        changes; cells added, removed, resized and moved 0
equiv          PASS     all registers, outputs and macro inputs proved against the
                        synthesised patched copy
structure      PASS     7 items
crossings      PASS     8 items
rtl            PASS     7 items in 281 s, with the one sampled point of the release
check_spares   PASS     6 spares used, in their planned places and driving loads, the
                        other 852 still free
sim_scan_shift PASS     4,992 scan flops, chain 1 now 215 shifts and inverting
spare_distance FAIL     or2: 3 cells 30.91 um from a free or2 (``input299`` at
                        50.3, 1.2 um), every other kind within 26.0 um
fault targets  PASS     bad kind stops with FLW-0997 at the sixth xor2 (30.2 um),
                        move stops with FLW-0945
============== ======== ============================================================

``sim_scan_shift`` fails as it should when the used spare flop is not listed
(``1 errors, 4847 shifts for 4991 scan flops``), and ``equiv`` failed on
``u_registers.main_rdata[4]`` for the bad edit above.

The spare distance passes on the start database (worst 26.0 um, for
``sdfl``), and fails after the edits because ``spare_g02_or2`` was the only
or2 within 30 um of three cells at the south edge. The stage picks the
nearest free spare of each kind, so any fix can leave the cells around it
beyond the bound of the specification's Spare cells section for the next
fix. Either the bound is stated for the release database alone, with the
metal revision's distance reported, or the stage prefers, among the spares
within the bound, one whose use keeps every cell covered.

On placement estimates of the wires (the flow's constraints, both modes in
one session) the new paths have room at both corners:

========================================== ============ ===========
Endpoint                                   SS setup     FF hold
========================================== ============ ===========
``spare_g11_sdfh/D`` (``err_seen[4]``)     +472.6 ps    +86.2 ps
``error_flags[4]/D``                       +523.9 ps    +64.1 ps
``spare_g11_sdfh/SI`` (scan link in)       +1107.0 ps   +23.5 ps
``counter[0][195]/SI`` (scan link out)     +1115.0 ps   +22.1 ps
========================================== ============ ===========

``eco/qualify.sh`` ran end to end on this trial in 8.5 minutes. Its sign-off
run failed routing, lvs, parasitics and slack, as it must on a database
whose other nets have no wires (48,965 open nets, hold not yet repaired), so
those verdicts and the routed own checks say nothing about the stage.

The rtl check on the metal revision
-----------------------------------

On the routed release database (run ``eco-qualify-98d7d48``,
runs/release_1.3.rst) the revision passed equiv and failed rtl::

   fail registers: 864 of 4809 registers' next states differ from the RTL: u_base_range.block_multisize[0], ...
   fail macros: 604 of 1122 macro inputs differ from the RTL: u_cdf_manager.u_store.bank[3].half[1].ram.u_macro/addr_in[0], ...
   note: 243 registers of the RTL have no partner: u_cmd_queue.slot[2][14], u_cmd_queue.slot[1][14], u_cmd_queue.slot[0][14], u_registers.counter[7][30], ...
   note: every difference comes through those registers: ...

The release run of the same check pairs every register. Here the check
reads the RTL a second time in another form (its ``read_slang-optimised``
folder, which the release run does not have), whose memory words are named
apart from the netlist's, so the differences are those of the unpaired
registers and say nothing of where the first reading failed.

We took the revision's netlist (``build/eco/metal/cdec.v``), changed it by
a text edit, read each copy into a database of the netlist alone and ran
``signoff run --only rtl`` on a copy of ``eco/cdec_eco.toml`` that names
it, at two cores, 2.5 to 5 minutes a run:

=================================================================== ================================
Netlist                                                             rtl
=================================================================== ================================
synthesised patched RTL (the equiv reference)                        PASS, 7 of 7 items
release netlist, no edit                                             FAIL, 1 register, ``err_seen[4]``
revision, added flop renamed ``u_registers.err_seen[4]$_SDFF_PN0_``  FAIL, 863 registers, as above
revision, the six new nets renamed                                   FAIL, 863 registers
revision, ``error_flags[4]`` D back on its old net                   FAIL, 1 register, ``error_flags[4]``
revision, a plain ``DFFHQNx1`` in place of the spare ``SDFHx1``       PASS, 7 of 7 items
revision, spare flop's SE and SI on the spare tie                    PASS, 7 of 7 items, renamed or not
revision, SE on the spare tie, SI on its chain net                   FAIL, 863 registers
revision, SI on another chain net (``counter[0][100]``)              FAIL, 863 registers
revision, added flop before ``error_flags[4]`` on the chain           FAIL, 863 registers
revision, scan link out put back on its old net                      FAIL, 863 registers
=================================================================== ================================

The second and fifth rows show the check finding a real difference at the
one register it concerns, as it should. The verdict on the revision turns
on the added flop's SI pin. With SE tied low, SI cannot reach the flop, yet
the check passes with SI on the tie and fails with SI on any chain net.
equiv proves the same revision against the synthesised patched RTL (5,008
registers, every output and macro input), and rtl passes that synthesis,
so the revision is equal to the patched RTL and the failure is the check's.
The added flop must stay on its chain, so rtl of the metal revision stands
as a ``tool:`` row of ``signoff/pending`` (``cdec-eco:rtl``), and
``eco/lockstep.sh`` stands in for it: the locked bench's stimulus drives
the patched RTL and the revision's netlist side by side, and every output
must agree while ``ERROR[4]`` is set.

The clean-clone qualification
-----------------------------

``make signoff`` in a fresh clone of c4b073f with an empty build folder
(run ``clean14-c4b073f``, runs/release_1.3.rst) built the release database
and ran the qualification on it. The stage closed in two attempts as before
(40 nets rerouted, 0 markers, 6 spares), and the revision passed every
judged check of its sign-off configuration but rtl, which the installed
sign-off command (1.6d) failed again in the same way (864 registers, 604
macro inputs), and 11 of 11 own checks, the lockstep simulation and the
two stage fault targets among them. rtl stays a ``tool:`` row.
