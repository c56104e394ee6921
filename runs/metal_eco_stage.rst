Metal-only ECO stage
====================

``make metal-eco`` (``flow/metal_eco.mk``, ``flow/metal_eco.sh``,
``flow/metal_eco.tcl``) takes a routed database and an edit list, maps each
added gate or scan flop onto the nearest free spare of its kind, moves the
named pins between nets and routes only the nets that changed. It never
moves, adds or removes a cell, fill included, and it checks that in the
database session before anything is written. The new revision goes to
``METAL_OUT`` as ``cdec.odb``, ``cdec.def``, ``cdec.gds`` and ``cdec.v``,
with the report ``metal_eco.txt``.

Fixture
-------

The release 1.2 layout has no spares, so the stage was developed on a copy
of its routed ECO database with six groups made by hand on the masters and
names of the specification's Spare cells section. They stand at (30, 30),
(50, 30), (70, 30), (30, 50), (50, 50) and (70, 50) um, in fill taken out
for them, with their inputs on the group's tie net and FIRM. The tie nets
and the 882 nets with wires over the new cells or pins on cells within 1.5
um of them were routed again incrementally, which closed in six passes and
30 minutes::

   1,471   95   34   1   1   0      markers after each pass

That script is not part of the flow. The flow's own spares come from
``flow/spares.tcl`` before the clock tree, and so they are routed with the
block.

DRT-1231
--------

The first fixture route, with only the six tie nets and the 90 nets with
wires over the new cells, stopped in its third pass::

   [INFO DRT-0199]   Number of violations = 272.
   [INFO DRT-0199]   Number of violations = 22.
   [ERROR DRT-1231] Pin u_symbol_decoder.scaled_held\[76\]$_DFF_P_/SE does not have access point

That pin's net (``net10971``, a branch of ``scan_en`` with 21 loads) was
not one of the nets given to the router, and it had no guides, since the
stage keeps the guides only of the nets that it routes. It drives the
buffer ``place10972``, whose output net passes under the group at (30, 50)
and was routed again, so the markers of the first passes stood next to it.
The router names the pin only when it builds the pins of a net that it is
routing, so it had taken ``net10971`` up while repairing those markers.

The pin itself has access. Its cell is an ``SDFHx1``, whose ``SE`` is an M2
bar 1.02 um long across the cell (x 28.075 to 29.093 um here), and the full
route reached it on M2 from the east end, at x = 29.061 um. The bar crosses
two global-route cell edges (570 nm cells, at x = 28.500 and 29.070 um),
and two M3 wires of other nets cross it (``_09447_`` at x = 29.052 um and
``_04323_`` at 28.944 um). We read the stop as the router working in a
window whose edge cuts the pin: the pin lies partly inside, its access
points lie outside or under fixed wires, and a net without guides gives
the window nothing else to attach the pin to. Without the router's source
we could not confirm the window's edges, so this part is inferred from the
pin, the shapes around it and the message.

Either way the stop comes from a net that the router was not asked to route
and then routed anyway, and the fix is to give that net to the router with
its guides. The second fixture route did so for every net with a pin on a
cell within 1.5 um of a spare, and closed. The stage adds as few nets as it
can. A route that stops on a pin without access point, or leaves markers or
open nets, lists the pin's net and every net with M1 to M3 wires within 0.5
um of the pin or of a marker, and the next attempt (three in all) starts
again from the database and routes those nets too. Before the first attempt,
the nets with M1 or M2 wires over a used spare's pins are routed again as
well, since the router treats their wires as fixed.

Trial
-----

The trial list (kept outside the repository, since its nets are the
fixture's) adds five gates and one scan flop near the groups at (50, 30)
and (50, 50): a buffer ahead of one load of ``_12198_``, an ``inv`` and
``inv4`` pair ahead of one load of ``_12243_``, an ``and2`` and an ``or2``
of a net with itself ahead of one load of ``_12215_`` and ``_12256_``, and
an ``sdfh`` on ``clknet_leaf_221_clk_regs`` after
``u_registers.counter[0][165]``. It ran with ``make metal-eco`` on the
fixture, with the global-route estimate for timing (no ``METAL_SPEF_DIR``)::

   [INFO FLW-0934] buffer_a on spare_g04_buf, 8.8 um from the centroid of its cells
   [INFO FLW-0934] flop_a on spare_g01_sdfh, 5.1 um from the centroid of its cells, 5.4 um from
     the leaf driver clkbuf_leaf_221_clk_regs, scan link u_registers.counter\[0\]\[193\]$_SDFFCE_PP0P_/SI
     moved to eco_flop_a, so the chain gains one flop and one inversion after u_registers.counter\[0\]\[165\]$_SDFFCE_PN0P_
   [INFO FLW-0935] 25 nets to route, 9 of them in the way of the edits
   [INFO DRT-0199]   Number of violations = 50.
   [INFO DRT-0199]   Number of violations = 0.

Each edit found a spare within 13.2 um of the centroid of its cells. The new
flop stands 5.4 um from its leaf buffer. The first attempt routed clean in
two passes, and the stage took 1,715 s, of which the detailed route was
nearly all and the GDS about 14 s. The router's first pass still sweeps the
whole die (about one minute for each tenth) and peaks at 21 GB, however few
nets it routes. Of the 25 nets routed, 16 were the edits' own (including the
leaf clock net, the scan-enable branch of the flop and both tie nets) and 9
had M1 or M2 wires over a used spare's pins.

The trial's gates are logic identities placed on live paths, and two of
them landed on the symbol loop, so setup at SS fell as the report shows.
The worst path after the ECO runs from ``u_cdf_manager.cdf[144]`` to
``u_symbol_decoder.symbol[0]`` through ``spare_g04_buf`` (33.0 ps) and
``spare_g04_and2`` (36.3 ps). A separate session read the new database,
extracted it as the stage does with ``METAL_SPEF_DIR`` set, and found
-46.4 ps of setup at SS and 10.1 ps of hold at FF.

================================ ========= ======== ========= ========
Worst slack (ps), flow's SDC     SS setup  SS hold  FF setup  FF hold
================================ ========= ======== ========= ========
before, global-route estimate    7.8       40.4     282.0     8.1
after, global-route estimate     -54.5     40.4     282.0     13.7
after, own extraction            -46.4     30.6     302.8     10.1
================================ ========= ======== ========= ========

Fault targets
-------------

Both fault targets ran on the fixture and passed, each by the stage's
failure with the expected message and no ``cdec.*`` file written::

   make metal-eco-fault-kind METAL_START=.../fixture.odb
   [ERROR FLW-0997] metal_eco_bad_kind.edits line 7: no free xor2 spare within 30 um of (51.2, 41.8) for parity_5, the nearest free one is 32.5 um away
   make metal-eco-fault-move METAL_START=.../fixture.odb
   [ERROR FLW-0945] metal_eco_bad_move.edits line 4: 'move' is not a metal-only edit and would change the base layers. ...

The move is refused while the list is read, before the database is opened.
On the release database, which has no spares, the kind target fails, as
it must, since the stage then stops for another reason::

   [ERROR FLW-0946] 7_eco.odb holds no spare cells
   metal-eco-fault-kind: no FLW-0997 message

The other checks of the list were tried once each on one-line lists: a
second driver on a net (FLW-0998), an unknown kind (FLW-0944), a flop on a
leaf other than that of its ``after=`` flop (FLW-0948), a pin left without
a net (FLW-0949) and a new net without a driver (FLW-0998).

Not checked
-----------

- The stage has not run on a database with the flow's own spares, which
  needs a full build with ``flow/spares.tcl``. The bad kind list names nets
  of the present synthesis (``_12198_``, ``_12201_``), and stops with
  another message if they are renamed.
- The second and third attempts, and the listing of nets in the way after
  a failed route, have not run: the trial closed in its first attempt.
- A trial without the nets over the spare pins, to see whether the router
  stops at a spare pin without them, was not run, because a full-block
  route of the flow was using 20 GB at the time.
- ``METAL_SPEF_DIR`` was not given to the stage itself. Its commands ran in
  the separate session above, with the release sign-off SPEF.
- No sign-off run, DRC or LVS deck has seen the new revision's GDS
  (78.2 MB, streamed without a warning beyond the empty SRAM stubs).
- The fixture's spares have no supply connections, since ``global_connect``
  skips ``dont_touch`` cells (ODB-0383). ``flow/spares.tcl`` connects them
  first.
