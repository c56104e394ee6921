ECO route stop at a pin without access point
============================================

In the first clean build of b0c3fd1 the ECO's first round stopped after two
passes of its incremental route, with DRT-1231 on the scan input of
``u_cdf_manager.eob_word[109]`` (Release 1.2, First clean build). Since
47c0424 the stage then passed the finish stage's database on and ended
normally::

   eco: route stopped (DRT-1231), changes dropped, database passed through

so ``make eco``, the views and sign-off went on without the round's hold
repair (4.7 ps on its extraction, against the 10 ps margin) and without
its buffer at ``scan_in[23]``. Only that report line showed it. A route that
left markers after eight passes was handled the same way.

Cause
-----

The router's message is ``Pin ... does not have access point``. The
installed binary raises it in ``FlexDRWorker::initNet_term``, where a
worker of the detailed router sets up the pins of a net that it is about to
route. In the ECO's route only the touched nets keep their global-route
guides. Every other net keeps its wire and has no guides, so that the router
leaves it alone. A worker that takes up such a net to mend a marker beside
the new wiring has no planned route for it, and can stop at its pin. The
sign-off command's notes on closing (ASAP7, ECO) report the same stop on
nets that were not touched, mended by destroying those nets' wires too and
routing again.

``flow/eco.tcl`` finds the touched nets through their cells: every net on a
new or resized cell or on one that ``detailed_placement`` moved (the other
cells are locked around it), the clock nets of a moved SRAM gate, and every
net whose guides come within 0.5 um of a changed cell. Fill is removed
before the repair and placed again after the route, so it moves no pin. A
repair that changes a net's pins without changing a cell is missed, though.
Setup repair's buffer removal joins two nets, and a pin swap trades two
inputs' nets. Such a net keeps a wire to pins that it no longer has and
loses its guides. The b0c3fd1 round had +26.6 ps of setup, so its setup
repair changed nothing. The stopped net was then not one of these, but an
untouched net beside the new wiring. Why its pin had no access point in the
worker was not found out, since that run's logs are gone and no full route
could be run here (below).

Fix
---

* A round whose route stops, or leaves markers after eight passes, fails.
  Its report gets ``FAIL`` lines with the router's own error lines, or the
  marker count and the first five markers. ``flow/eco.sh`` prints the
  ``FAIL`` lines and ends the stage with status 1, and no database is passed
  on. A round without a verdict still fails as before.
* Where the router's error names a pin of an untouched net, the round writes
  that net to ``7_eco_N_reroute.txt``. ``flow/eco.sh`` then runs the round
  once more with ``ECO_REROUTE_FILE`` naming the list, and those nets lose
  their wires and keep their guides like the touched ones. A second stop
  fails the stage.
* Every net whose pins differ from before the repair is routed again, even
  where no cell changed.

Nothing changes where the route closes. On the release build's finish
database the first round reported what the release build's own round 1 did
(8 hold buffers, 234 nets beside changed cells, 252 nets rerouted), and
``nets reconnected without a changed cell: 0``.

Pin access of the stopped pins
------------------------------

Three stops are known, all on scan pins of ``SDFHx1`` cells whose nets the
route was not given: ``eob_word[109]/SI`` in the first 1.2 build's ECO,
``scaled_held[76]/SE`` in the metal stage's fixture (runs/metal_eco_stage.rst)
and ``counter[0][187]/SI`` in the qualification's first attempt
(runs/release_1.3.rst). ``scripts/pin_access_probe.tcl`` clears every
net's guides, as both ECO stages do before their routes, runs the router's
pin access step alone on a database, and prints each named pin's access
points. On the release 1.3 database (four threads, 4 minutes)::

   u_registers.counter\[0\]\[187\]$_SDFFCE_PN0P_/SI SDFHx1_ASAP7_75t_L R0 at 48438 18360, pin 48899 18466 49028 18567
     access point at 495 117 in the cell's frame, on M2
   u_cdf_manager.eob_word\[109\]$_DFFE_PP_/SI SDFHx1_ASAP7_75t_L R0 at 80028 73980, pin 80489 74086 80618 74187
     access point at 513 117 in the cell's frame, on M1
   PASS pin_access_probe: 2 pins with an access point

Both pins keep an access point inside their shapes when no net has guides,
so the stop does not come from the pin access step or from the missing
guides as such. It comes from the router's worker that takes up a net it
was not given, which fits the reading of runs/metal_eco_stage.rst (a
window whose edge leaves the pin without a usable access point). Which
condition in the worker raises it was not found, since the router's source
is not on this machine. The fix stays where the cause lies in our stages:
the nets that a worker would take up are given to the router with their
guides, before the first attempt for wires over the used spares' pins, and
after a stop for the named pin's net and its neighbours.

What was run
------------

The failure paths were run with the shipped ``flow/eco.tcl`` and
``flow/eco.sh`` on a copy of the release build's ``6_final.odb`` and its
extraction, at four threads. A small wrapper in a scratch folder, outside
the repository, replaced ``detailed_route`` with a stand-in and then sourced
the stage script. Each round took two to four minutes.

* A router that stops with DRT-1231 on the same pin at every attempt. The
  first attempt's report ends::

     FAIL route stopped: [ERROR DRT-1231] Pin u_cdf_manager.eob_word\[109\]$_DFFE_PP_/SI does not have access point
     untouched nets named by the router: _02367_

  ``flow/eco.sh`` ran the round again. The second attempt reported
  ``nets named by the stopped route: 1`` and 253 nets rerouted (252
  before), stopped on the same pin, and the stage ended with status 1::

     FAIL eco round 1: route stopped: [ERROR DRT-1231] Pin u_cdf_manager.eob_word\[109\]$_DFFE_PP_/SI does not have access point

* A router that leaves one marker in its report. The round reported
  ``FAIL router markers left after 8 passes: 1`` with the marker, and the
  stage ended with status 1.
* A session that ends inside the route, before any verdict. The stage ended
  with ``FAIL eco round 1: no verdict or no 7_eco_1.odb (exit status 0, log
  7_eco_1.log)`` and status 1.
* A router that returns at once with no marker. Three rounds reported
  ``eco: database changed``, ``7_eco.gds`` was streamed and the stage ended
  with status 0. The timing figures of these rounds mean nothing, since no
  net was routed.

Before and after, for a round whose route does not close:

=================== ========================================================= ==================================================
Case                Before                                                    Now
=================== ========================================================= ==================================================
route stops         ``eco: route stopped ..., database passed through``,      ``FAIL route stopped`` with the router's line, one
                    status 0                                                  more attempt with the named nets, then status 1
markers left        ``eco: N router markers ..., database passed through``,   ``FAIL router markers left``, status 1
                    status 0
no verdict          status 1                                                  status 1
=================== ========================================================= ==================================================

Note that ORFS runs its ``run`` target with ``pipefail``, so openroad's own
status reaches ``flow/eco.sh``. The script records it and lets the round's
report speak first, so that the ``FAIL`` lines are printed.

Not checked
-----------

No real detailed route was run. One round with the real router, on a copy
whose ``tile_data[10]`` pin was covered by an M5 obstruction, was killed by
the kernel for memory at 90% of its first pass (22 GB, beside other jobs on
the machine). It had counted the same 770 markers at that point as the
release build's own round, so the obstruction had not yet shown. The real
DRT-1231, the router's behaviour on the second attempt, and the marker
report as the router writes it on a failing route have therefore not been
seen with this version. A second attempt costs a whole round again, about
17 minutes at eight threads.
