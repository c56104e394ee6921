ECO on the routed database
==========================

The ECO stage (``make eco``, ``flow/eco.tcl``) reads the finished database,
takes the sign-off run's SPEF when there is one, repairs slew, setup and
hold with a 5 ps margin, legalizes only the new and resized cells, removes
the wires of every net whose pins changed or moved, and routes again
incrementally.

First attempt
-------------

On the flow's own extraction the stage found what sign-off later reported::

   before: setup WNS 8.4 ps, hold WNS -4.6 ps, slew violations 81, capacitance violations 0
   [INFO RSZ-0038] Inserted 6 buffers in 5 nets.
   [INFO RSZ-0032] Inserted 79 hold buffers.

Its detailed route then started over on the whole design. Track assignment
took every net, and the first pass counted 635,916 markers at 30%::

   [INFO DRT-0157] Number of guides:     505898
   [INFO DRT-0184] Done with 234052 vertical wires in 8 frboxes and 165136 horizontal wires in 5 frboxes.
       Completing 30% with 635916 violations.

The finished database keeps the global-route guides of every net, and the
detailed router routes each net that has guides, whether it is wired or not,
so the old wiring and the new one collided everywhere. The run was stopped
after 12 minutes.

Second attempt
--------------

After ``global_route -end_incremental`` the stage now clears the guides of
every net it did not touch, so only the touched nets are routed. It also
gives every input port whose net reaches anything other than a ``BUF`` cell
a ``BUFx2`` of its own. On the sign-off SPEF of ``build/signoff_final6``::

   buffer added at port scan_in[14]   (236 ports in all, most of them behind hold delay cells)
   [INFO RSZ-0038] Inserted 6 buffers in 5 nets.
   [INFO RSZ-0032] Inserted 79 hold buffers.
   [INFO DRT-0184] Done with 2149 vertical wires in 8 frboxes and 1612 horizontal wires in 5 frboxes.

Track assignment now took only the touched nets. The detailed router still
visits every region in its first pass, about 2.5 minutes for each tenth of
the die.

The router then went from 872 markers after pass 0 to 159, 147, 147 and
146 in the next passes, the first sweeping the die in about 25 minutes and
the later ones in 3 to 4 minutes. It had not converged when the work
stopped, so there is no ``7_eco`` database yet::

   [INFO DRT-0199]   Number of violations = 872.
   [INFO DRT-0199]   Number of violations = 159.
   [INFO DRT-0199]   Number of violations = 147.

Not checked: where the remaining markers sit, since the router writes its
report only at the end. The 236 port buffers are new cells at the die edge
between pins, which is the first place to look. A narrower rule for them,
one that takes the hold delay cells already at most ports as buffers as
sign-off does, would add 2 buffers instead of 236.

Release 1.1
-----------

With the hold margin of 10 ps at SS, TT and FF and the move of late SRAM
clock gates, the ECO had work on the release build of the gated RTL: the
four register-file gates moved up one level, 4 cells were resized for
setup (1 up, 3 to a faster Vt) and 5 hold buffers were added. Only 9 cells
moved, by at most 0.3 um. The incremental route stopped the same way as
before, at markers that no later pass removed:

============================================ ============================ =====================
Attempt                                      Markers after each pass      Result
============================================ ============================ =====================
1.0 trial, 236 port buffers, 85 new cells    872, 159, 147, 147, 146      stopped
touched nets only (cd709ed)                  268, 146, 144, 144, 144      stopped after 3 passes unchanged
also every net whose guides pass within      2,865, 228, 143, 143, 143,   stopped after 4 passes unchanged
0.5 um of a changed cell (f645838)           143
============================================ ============================ =====================

In both runs of 1.1 the markers were M1 and M2 metal spacing only (59 on
M1 and 84 or 85 on M2), the same count whichever nets were routed again.
They don't come from wires that the router could not move, then. Not
checked: where they sit, since the router writes its report only when it
ends, and each stopped run was ended by hand. The release therefore takes
the finish stage's database: ``make eco`` now routes for three passes and,
with markers left, drops its changes and passes that database through
(7eb5495). The hold margin and the SRAM clock target that the ECO was to
close stay open in the README with their figures.

Where the markers came from (07797da)
-------------------------------------

The stopped ECO of the release 1.1 build had written its marker report
(``7_eco_drc.rpt``, 143 markers, all M1 and M2 metal spacing) once the
stage ended it after three passes. 55 signal nets appear in it. Read against
the finish stage's database, 46 of them are among the 52 nets that carry the
clock tree's non-default rule ``CTS_NDR_0`` (the root nets of each gated
tree and the gate outputs), and the other 9 are nets beside them. The
markers sit mostly at cell pins beside the M1 and M2 rails, for example::

   violation type: Metal Spacing
       srcs: net:clknet_0_u_bitstream.slot\[1\].slot_clock net:VSS
       bbox = (72.9180, 129.0330) - (72.9540, 129.0510) on Layer M1

These wires are the full route's, kept by the ECO. The sign-off drc passes
on them, so they keep the deck's spacing but not the rule's double
spacing, and the incremental route, which routes only nets with guides,
could not move them. That is why the count did not follow the set of nets
routed again.

The stage now lifts the rule from every net for its route and puts it back
afterwards. On the same database and the same changes (four register-file
gates one level up, 4 cells resized, 5 hold buffers, 437 nets routed again)
the route closed in six passes::

   2,693   78   16   1   1   0      markers after each pass

After it, the fresh extraction read 15.6 ps of setup at SS but only 2.5 ps
of hold at FF, on scan paths into ``u_cdf_manager.last_data``. Those
registers hang under ``clknet_5_18__leaf_clk_regs``, whose parent net
``clknet_4_9_0_clk_regs`` took the four moved gates (3 loads before, 7
after), so their clock came later. The round's hold repair had timed the
moved gates on the finish stage's extraction, which had no wires for them
yet, and found those paths above 10 ps.

``flow/eco.sh`` therefore runs ``flow/eco.tcl`` in two rounds: a second
round reads the first round's database and fresh extraction and repairs to
the same margins. The first round keeps aside the guides of the nets that
it does not route and puts them back after its route, so that the second
round, like the first, finds every net's guides. On the release build
(``make signoff`` of 07797da, build/flow/eco.txt)::

   round 1  before: setup WNS 4.7 ps, hold WNS 2.4 ps
            four register-file SRAM gates one level up, 4 cells resized,
            5 hold buffers, 437 nets routed again
            route: 2,693, 78, 16, 1, 1, 0 markers
            after:  setup WNS 15.6 ps, hold WNS 2.5 ps
   round 2  before: setup WNS 15.6 ps, hold WNS 2.5 ps
            no late SRAM gate, 10 hold buffers, 547 nets routed again
            route: 2,962, 112, 39, 5, 5, 0 markers
            after:  setup WNS 16.1 ps, hold WNS 7.8 ps

The figures are the stage's own timing with the three corners loaded on
one extraction; sign-off's are in runs/release_1.1.rst.
