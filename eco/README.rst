Metal-only ECO qualification
============================

This folder holds one functional change made the way a change after tape-out
would be made: on the spare cells of the release database, in metal only.
Its purpose is to qualify the metal-only ECO stage (``make metal-eco``) on a
change of realistic size. The frozen RTL and flow scripts stay as they are,
so that ``make`` still rebuilds the release database, and the change lives
here as an RTL patch, an edit list, a design file for the patched copy and a
sign-off configuration of its own.

The change
----------

``ERROR`` bit 4, reserved in the release, becomes ``bad_access``. It is set
when a ring access is refused because its address is unmapped or it writes a
read-only register, and it behaves like the other ``ERROR`` flags.

===== ============== ==== ===========================================================
Bit   Name           Type Set by
===== ============== ==== ===========================================================
4     ``bad_access`` W1C  an access answered with the error bit for an unmapped address
                          or a write to a read-only register
===== ============== ==== ===========================================================

The flag is cleared by a main reset and by a write of 1 to bit 4, and a
refusal in the same cycle as the clearing write wins. A request refused
because it was raised before a main reset ended does not set it, since it is
not an access. The refused access still changes nothing else, and firmware can
then find a stray register access after the fact by reading ``ERROR``.

In the RTL the event goes through ``err_seen`` like the command errors, so
``qualify.patch`` adds one line to ``cdec_registers.sv`` and names the bit in
``cdec_pkg.sv``. The release netlist already holds ``error_flags[4]`` with its
write-one-to-clear and read logic, because synthesis does not remove a
register that only reset holds at 0. The netlist change is therefore the
event, the ``err_seen[4]`` flop and the set term:

============================== ====== ===========================================
Edit                           Spare  Function
============================== ====== ===========================================
``bad_access_masked``          or2    access legal, or state ``ANSWER`` or ``DONE``
``bad_access_state``           nand2  not (state bit 0 and not reset)
``bad_access``                 nor2   refused access in ``ACCESS``, outside reset
``bad_access_seen``            sdfh   ``err_seen[4]``, on the clock leaf of
                                      ``error_flags[4]`` and after it on its chain
``bad_access_seen_inv``        inv    ``err_seen[4]`` from the flop's QN
``bad_access_flag``            ao21   set term ORed into the old D of
                                      ``error_flags[4]``
``error_flags[4]`` D           (pin)  moved to the new set term
============================== ====== ===========================================

Five gates and one flop in all. Note that every register output in the
netlist is an SDFH QN, so the edit list reads each state bit through the
inverter that the netlist already has, and the new flop's value through
``bad_access_seen_inv``. The net names in ``qualify.edits`` are those of the
routed release netlist, and instance names are written as the database holds
them, with their brackets escaped (``u_registers.error_flags\[4\]$_SDFFE_PN0P_``).

Running it
----------

``make eco-qualify`` runs every step from a clean checkout, each in its own
folder under ``build/eco``:

============= ============================== ==========================================
Folder        Step                           Output
============= ============================== ==========================================
``rtl``       patched copy of ``rtl/``        the RTL that ``design.json`` names
``flow``      synthesis of the copy          ``1_2_yosys.v``, the netlist for ``equiv``
``metal``     ``make metal-eco`` on the      ``cdec.odb``, ``cdec.def``, ``cdec.gds``,
              release database               ``cdec.v`` and the stage's report
``views``     ``flow/views.sh`` on the       the hand-off views of the revision
              metal revision
``signoff``   ``signoff run`` of             ``report.json``, the parasitics and the
              ``cdec_eco.toml``              final netlist
``checks``    own checks                     one file a check and ``summary.txt``
============= ============================== ==========================================

Synthesis of the copy uses the release's settings and its stamp follows the
patched files. The metal stage starts from
``build/flow/results/asap7/cdec/base/7_eco.odb`` and times the edits on
global-route estimates, so it can run before the release's sign-off run.
The slack before and after is taken from the two sign-off runs.

Sign-off configuration
----------------------

``cdec_eco.toml`` includes the release's locked limits, names the patched
copy through ``design.json`` and judges the metal revision. Its ``[frozen]``
table compares the revision with the release database and keeps the base
layers (every cell, fill included, in the same place), the placement, the pin
shapes and order, the outline and the ports.

The locked bench checks the released function: its ``registers`` run reads
``ERROR`` after refused accesses and expects 0, so it fails on the changed
function by design. Every check that needs the bench is therefore left out:

========================================= =====================================================
Checks                                    Judged on the metal revision
========================================= =====================================================
lock, design                              yes
size, equiv, rtl, structure, crossings,   yes, equiv against the synthesised patched copy and
frozen                                    rtl against the patched RTL (rtl is a tool row)
placement, macros, grid, routing, antenna yes
drc, lvs                                  yes
corners, parasitics, slack, clocks,       yes, in both modes as for the release
electrical, sdc, constrained, exceptions
bench, gatesim, coverage, mutants         no, they run the bench
power, ir                                 no, the power comes from the bench's workload
goals                                     no, two of its figures come from the bench, and
                                          ``[frozen]`` keeps the outline
record, rebuilt, levels, faults           no, they concern the release and its views
========================================= =====================================================

Targets
-------

The qualification passes when all of these hold:

* ``[frozen]`` passes with ``base_layers``, ``placement``, ``pins``,
  ``pin_order``, ``outline`` and ``ports``.
* Every judged sign-off check passes.
* The own checks pass on the metal revision: ``check_cells``, ``check_vt``,
  ``check_clocks``, ``check_m7``, ``hold_cells``, ``check_spares`` (the used
  spares in their planned places and driving loads, the others still free),
  ``spare_distance`` at the specification's bound, ``check_floorplan``
  and ``sim_scan_shift`` with the new flop counted on its chain and every
  chain within the scan limit, and ``eco_lockstep``.
* The stage stops on its two bad inputs, ``make metal-eco-fault-kind`` and
  ``make metal-eco-fault-move``.

rtl and the lockstep simulation
-------------------------------

The sign-off tool's rtl check failed the metal revisions of the 1.3 and
1.4 layouts though equiv proved them against the synthesised patched copy;
its verdict turned on the added flop's SI pin, even with SE tied low
(runs/eco_qualification.rst). On the revision of the 1.5 layout the same
tool (1.6d) passes it, 7 of 7 items, and no change of the project is known
to explain why, so it may fail again on another layout. ``lockstep.sh``
runs beside it as the project's own check. It builds the patched RTL and the revision's netlist, with the
kit's cell models, into one simulation under the locked bench, and runs the
bench's ``registers`` and ``errors`` tests on both at once. The RTL drives
the bench, and every output but ``scan_out`` is compared 0.1 ns after each
edge of ``clk`` and ``ring_clk``, where an unknown RTL bit matches either
value. It passes with no mismatch, at least one rise of ``error_flags[4]``
and at least 90,000 ``clk`` cycles compared (about 13 minutes).

Note that the netlist's flops start at 0 in this simulation. A flop without
reset (``u_cdf_manager.stage_bank_plane``) would otherwise carry an unknown
through the gates that the RTL's ``if`` resolves, so the netlist's start-up
unknowns are not judged here. The bench never clears bit 4 and never makes a
refusal in the cycle of a clearing write, so those cases are not exercised.
``make eco-lockstep-fault`` moves the set term's ``A2`` onto the tie net and
requires the simulation to fail on output mismatches.

The locked bench does not compile in Icarus as written (a conditional
operator on strings and a ``case`` on a string), so ``lockstep.sh`` runs a
copy with those two constructs rewritten. The stimulus and checks are
unchanged.
