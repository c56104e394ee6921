RTL comparison: thirteen registers behind recoded state machines
================================================================

The whole sign-off run on the routed layout (``build/signoff_final6``)
failed ``rtl`` on 13 registers that the check called different from the RTL,
with 2,054 more left without a partner behind them::

   fail registers: 2067 of 4872 registers' next states differ from the RTL: u_deferred_bits.borrowed[0], ...

The 13 are ``u_deferred_bits.borrowed[1:0]`` and, in reconstruction,
``fetch_active``, ``fetch_complete``, ``lm_addr[6:0]``, ``word_pending`` and
``word_pending_last``. ``equiv`` and ``gatesim`` passed on the same layout.

Synthesis or back end
---------------------

We ran the check on the synthesized netlist alone. It was linked into a
database of its own with OpenROAD and judged through a copy of
``signoff/cdec.toml`` whose ``synth`` and ``odb`` name that netlist::

   signoff run build/h_rtl/cdec_synth.toml --only rtl --out build/h_rtl/so_rtl_synth

The netlist came from the flow's synthesis with ``SYNTH_ARGS = -noabc``, that
is with Yosys FSM extraction on. The RTL is the same as at commit 383f3fa,
since no RTL file has changed after d6d0b20. It failed in the same way, so
the back end adds nothing::

   fail registers: 2073 of 4872 registers' next states differ from the RTL: u_deferred_bits.borrowed[0],
        u_deferred_bits.borrowed[1], u_recon.fetch_active, u_recon.fetch_complete, u_recon.lm_addr[0] and 2068 more
   fail macros: 754 of 1122 macro inputs differ from the RTL: u_level_map.bank[1].ram.u_macro/ce_in, ...
   note: 47 registers of the final netlist have no partner: _84917_, u_base_range.kind[2], u_base_range.state[0], ...

``points.txt`` lists the same 13 registers as ``differs`` and 2,060 as
``unmatched``, five of them in the deferred-bit buffer (``owned``,
``decode_index``, ``block_open``, ``spill_written``). Most netlist registers without a partner are the state
registers that FSM extraction recoded to one-hot, such as
``u_base_range.state`` (15 flops for a 4-bit enum), ``u_sign_golomb.state``
and ``u_context.state``. Their new bits reuse the names of the RTL's binary
bits.

Same-cycle assignments in the deferred-bit buffer
-------------------------------------------------

``cdec_deferred_bits`` sets and clears single bits of ``owned``, ``borrowed``
and ``spilled`` with variable indices in one ``always_ff``. When a block
releases the buffer that the decoding block is borrowing in the same cycle,
the set under ``spill_access`` and the clear under ``rec_done`` hit the same
bit, and the standard makes the later clear win. We checked that every front
end in the project reads it that way. The module was synthesized to generic
gates three times: with ``read_slang`` and the flow's flags, with
``read_slang`` and the sign-off's flags (``--single-unit``), and with
``read_verilog -sv``. An Icarus testbench ran the RTL and the three netlists
side by side for 200,000 cycles of random inputs and compared the ownership
registers and both outputs every cycle:

======================================================= ==========
Case or figure                                          Count
======================================================= ==========
``borrowed`` set and cleared in one cycle               1,430
``owned`` set and cleared in one cycle                  6,275
``spilled`` written and cleared in one cycle            6,261
borrow cleared in those cycles (RTL under Icarus)       1,430 of 1,430
mismatches, each of the three netlists                  0
mismatches, netlist of a copy with the release first    54,340
======================================================= ==========

The last row is the testbench's failing run. The copy moves the ``rec_done``
block ahead of the others, so a set wins, and the comparison catches it.

In ``cdec_recon`` the set and the clear of the fetch registers never meet. A
SAT proof on the module shows that ``rec_done`` is never high together with
``fetch_start`` or ``word_request``, from any register state (its
counterpart, ``rec_done`` with both low, finds a model).

Cause
-----

The difference comes in with FSM extraction, not with the RTL. For the 11
registers of reconstruction that were called different, the netlist with FSM
extraction still implements the RTL. On that netlist a SAT proof in Yosys
shows that the D pins of ``fetch_active``, ``fetch_complete``,
``lm_addr[6:0]``, ``word_pending`` and ``word_pending_last`` compute exactly
the RTL's next state from the registers of the same names, and no recoded
register lies in their input cones. The same proof with a wrong expression
finds a model. The verdict on these registers therefore comes from the way
the check compares around the recoded registers, which we did not examine
further. ``borrowed[1:0]`` was not proved on that netlist, because its cone
runs through the recoded ``u_base_range.state`` and ``u_sign_golomb.state``.

Synthesis with ``-nofsm`` keeps every state register in its RTL encoding and
under its RTL name. Commit 383f3fa sets it in ``flow/config.mk``. The same
RTL, synthesized that way with the flow's script into
``build/h_rtl/orfs_nofsm``, gives a netlist identical byte for byte to the
flow's own ``1_2_yosys.v`` after that commit, and::

   fail registers: 143 of 4916 registers' next states differ from the RTL: u_cdf_manager.eob_word[0], ...
   note: 9 registers of the RTL have no partner: u_cdf_manager.stage_eob_addr[6], u_cdf_manager.stage_dc_addr[6], ...
   note: 6 registers of the final netlist have no partner: u_cmd_queue.height_log2[0], ...
   note: every difference comes through those registers: ...

No point of ``u_deferred_bits`` or ``u_recon`` is left in ``points.txt``, so
the check proves every register of both units. The RTL and the testbench
were not changed.

=========================================== ================ ================
Figure (``rtl`` on the synthesized netlist) FSM extraction   ``-nofsm``
=========================================== ================ ================
registers called different                  13               0
registers unmatched                         2,060            143
macro inputs different or unmatched         754              32
undecided registers                         2                65
RTL registers without a partner             37               9
netlist registers without a partner         47               6
points in ``u_deferred_bits``, ``u_recon``  18               0
=========================================== ================ ================

Still open
----------

``rtl`` still fails on 143 registers of the CDF manager and 32 of its store's
macro inputs. The check traces all of them to nine RTL registers
(``u_cdf_manager.stage_eob_addr`` and ``stage_dc_addr`` bits) and six netlist
registers (``u_cmd_queue.height_log2``, ``width_log2``) that have no partner.
This record does not treat them. The 65 undecided registers rest on the
check's random runs.

The check was not rerun on a routed layout, since none has been built from a
``-nofsm`` netlist yet. The netlist with FSM extraction was not proved
sequentially equal to the RTL as a whole. Only the eleven D pins above were
proved, and the bench passed on the layout built from such a netlist
(``gatesim`` in ``build/signoff_final6``). No small reproducer of the check's verdict was built. The side-by-side
testbench and the proof scripts stay in ``build/h_rtl/exp`` and
``build/h_rtl/eqnet`` and are not part of the repository.
