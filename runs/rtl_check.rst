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

   signoff run build/rtl/cdec_synth.toml --only rtl --out build/rtl/so_rtl_synth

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
``build/rtl/orfs_nofsm``, gives a netlist identical byte for byte to the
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
testbench and the proof scripts stay in ``build/rtl/exp`` and
``build/rtl/eqnet`` and are not part of the repository.


RTL comparison: constant flops and a retimed size decode
--------------------------------------------------------

With ``SYNTH_ARGS = -noabc -nofsm``, ``rtl`` on the synthesized netlist alone
still failed in the CDF manager and the command queue::

   fail registers: 143 of 4916 registers' next states differ from the RTL: u_cdf_manager.eob_word[0], ...
   fail macros: 32 of 1122 macro inputs differ from the RTL: u_cdf_manager.u_store.bank[3].half[1].ram.u_macro/addr_in[1], ...
   note: 9 registers of the RTL have no partner: u_cdf_manager.stage_eob_addr[6], u_cdf_manager.stage_dc_addr[6], ...
   note: 6 registers of the final netlist have no partner: u_cmd_queue.height_log2[0], ...

``points.txt`` names all nine RTL registers: ``stage_dc_addr[7,6,4,1]``,
``stage_eob_addr[7:6]``, ``writeback_range[7]`` and ``reload_range[7]`` in
the CDF manager, and ``rate[2]`` in the symbol decoder. The 143 registers are
105 bits of ``eob_word``, ``reload_addr[7]``, ``writeback_addr[7]`` and 36
bits of ``u_cmd_queue.slot``.

Cause
~~~~~

We ran the flow's Yosys script pass by pass on the canonicalized design and
followed the flops of these signals. Two unrelated transformations are
involved.

Constant flops. Each of the nine RTL registers has no reset and only ever
loads a constant into the bits in question. ``stage_dc_addr`` is
``WORD_DC_SIGN`` (210) plus one bit, ``stage_eob_addr`` always lies between
192 and 212, ``range_base`` gives 140, 151, 162 or 173, and ``rate`` runs from
4 to 7. Because the flop has no initial value, ``opt_dff`` replaces it with
the constant. For ``stage_dc_addr`` this happens in ``opt -fast -full`` at
the start of the fine stage (step 4.1 of ``1_2_yosys.log``)::

   Setting constant 1-bit at position 1 on $auto$ff.cc:337:slice$16898 ($dffe) from module cdec.
   Setting constant 0-bit at position 2 on $auto$ff.cc:337:slice$16898 ($dffe) from module cdec.
   ...
   Setting constant 1-bit at position 7 on $auto$ff.cc:337:slice$16898 ($dffe) from module cdec.

For ``stage_eob_addr[7:5]``, ``writeback_range[7:6]``, ``reload_range[7:6]``
and ``rate[2]`` it happens in the ``opt -fast`` after ``techmap`` (step 4.5),
once the adders are bit-level gates::

   Setting constant 1-bit at position 0 on $auto$ff.cc:337:slice$32589 ($_SDFFCE_PP1P_) from module cdec.
   Setting constant 0-bit at position 0 on $auto$ff.cc:337:slice$32588 ($_SDFFCE_PP0P_) from module cdec.

The constant-zero bits are matched by the check. The six constant-one bits
are not, so from a start state in which the RTL register holds something
else, the store reads a different word, and everything loaded from the store
differs.

Retimed size decode. The slang front end turns the ``tx_size`` case of
``cdec_cmd_queue`` into a ROM (``PROC_ROM``, step 29.5 of
``1_1_yosys_canonicalize.log``). ``memory_dff`` in ``memory -nomap`` (step
3.16) then merges the ``arrived_data[44:40]`` flops into the ROM's read port,
and ``memory_map`` (step 4.2) brings them out again as data flops after the
lookup, which take the names ``width_log2`` and ``height_log2``::

   Checking read port address `$flatten\u_cmd_queue.$auto$proc_rom.cc:155:do_switch$8468'[0] in module `\cdec': merged address FF to cell.
   Extracted data FF from read port 0 of cdec.$flatten\u_cmd_queue.$auto$proc_rom.cc:155:do_switch$8468: $$flatten\u_cmd_queue.$auto$proc_rom.cc:155:do_switch$8468$rdreg[0]

The decode then sits ahead of the command register, and the 36 slot bits that
it feeds cannot be proved. The ``arrived_data`` flops stay, since the slots
take ``tx_size`` as well.

Fix
~~~

In the RTL, the five registers now hold only the bits that change, and the
constant part is added after the register. The CDF manager registers
``stage_eob_offset`` (5 bits above ``WORD_EOB_PT``), ``stage_dc_index`` (1 bit)
and the range set of each class (``writeback_shared``, ``reload_shared``, 2
bits each). The symbol decoder registers ``rate_step`` (2 bits) and uses
``rate = 4 + rate_step``. Every address and rate is the same as before for
every input, which we checked over all inputs of the changed expressions.
This takes 23 flop bits out of the RTL and 8 out of the netlist, where each
range word had kept six flops and each range set now takes two.

In the flow, ``SYNTH_ARGS`` gains ``-nordff``, which stops ``memory_dff``.
The decode then sits between ``arrived_data`` and the slots, as in the RTL,
and the slot bits are proved. An earlier trial that listed ``arrived_data``
in ``[[retimed]]`` still left them unmatched, and such an entry would at best
rest them on random runs.

Results
~~~~~~~

Each netlist was synthesized with the flow's Yosys script, linked into a
database with OpenROAD, and judged with ``--only rtl`` through a copy of
``signoff/cdec.toml`` whose ``synth`` and ``odb`` name that netlist.

============================================ ========= =========== ========= =========
Figure                                       before    ``-nordff`` RTL only  both
============================================ ========= =========== ========= =========
``rtl`` verdict                              FAIL      FAIL        FAIL      PASS
registers called different                   143       107         36        0
macro inputs called different                32        32          0         0
points not proved (``points.txt``)           255       217         165       1
undecided registers (random runs only)       65        69          123       1
RTL registers without a partner              9         9           0         0
netlist registers without a partner          6         0           6         0
netlist flops                                4,861     4,854       4,853     4,846
synthesized cells                            45,915    46,293      45,356    45,422
chip area (um2)                              12,777    12,846      12,759    12,697
============================================ ========= =========== ========= =========

The run with both changes ended::

   PASS  rtl          7 of 7 items passed, 340 s
           note: not a full proof: 1 of 15945 compare points rest on 20000 random cycles (u_context.diagonal_start[10])

The netlist proved 4,892 of its 4,893 registers and all 1,122 macro inputs.
``--only design,bench`` passed with the changed RTL, with the same figures
and the same simulated end times in every run as the unchanged RTL
(``bench_cycles_per_symbol=2``, ``bench_class_swap_cycles=41``,
``bench_cycles_per_block=390.64``). ``scripts/sim_store_probes.sh`` passed on
the changed RTL (longest class swap 80 cycles of the 136 allowed, 60,338
store reads at one-cycle latency).

Not checked
~~~~~~~~~~~

The check was not run on a placed or routed layout built from the new
netlist, and no timing was run on it. With ``-nordff`` the size decode moves
from the command input path to the path from ``arrived_data`` to the slots.
Coverage, mutants and gatesim were not run on the changed RTL, and the
mutant draw may change where the edited expressions are. The cell count
moves by several hundred between the four netlists, more than the flops
explain, and we did not look into how ABC maps them differently.
``u_context.diagonal_start[10]`` still rests on random runs. The number of
undecided registers changed between runs in ways that the edits do not
explain (123 with the RTL change alone, 1 with both), and we did not find out
why.

Status
~~~~~~

The fix went into the sources at commit e2d5980 and was built into a new
layout. The sign-off run on its ``7_eco`` passed rtl (``build/signoff_results``,
``runs/closure.rst``, the layout of e2d5980)::

   PASS  rtl          7 of 8 items passed, 1422 s
           note: not a full proof: 1 of 15945 compare points rest on 20000 random cycles (u_context.diagonal_start[10])

With the fix, the floorplan check read 50.5% utilization against the 52 +-
1.5% that it held then, since the smaller netlist fills the frozen outline
less. The check now judges the frozen outline and prints the utilization
(specification, Floorplan). The patch,
as it was run, against commit 7480b20::

   diff --git a/flow/config.mk b/flow/config.mk
   index 72b621c..6c8b300 100644
   --- a/flow/config.mk
   +++ b/flow/config.mk
   @@ -33,8 +33,10 @@ export ABC_CLOCK_PERIOD_IN_PS = 1250
    export ADDER_MAP_FILE :=
    # FSM extraction re-encodes and renames state registers, which leaves the
    # netlist's registers without partners in the RTL for the sign-off's
   -# comparison of next states.
   -export SYNTH_ARGS = -noabc -nofsm
   +# comparison of next states. For the same reason no flop is merged into a
   +# memory read port. The command queue's size decode is read as a ROM, and
   +# the merge moves it ahead of the command register.
   +export SYNTH_ARGS = -noabc -nofsm -nordff
    
    # floorplan
    export PRE_FLOORPLAN_TCL = $(CDEC_ROOT)/flow/floorplan.tcl
   diff --git a/rtl/cdec_cdf_manager.sv b/rtl/cdec_cdf_manager.sv
   index 2bbae3b..0a39960 100644
   --- a/rtl/cdec_cdf_manager.sv
   +++ b/rtl/cdec_cdf_manager.sv
   @@ -282,6 +282,8 @@ module cdec_cdf_manager
    
      stage_state_t stage_state;
      logic         stage_bank_plane;
   +  logic [4:0]   stage_eob_offset;
   +  logic         stage_dc_index;
      logic [7:0]   stage_eob_addr;
      logic [7:0]   stage_dc_addr;
      logic [1:0]   stage_step;
   @@ -293,6 +295,12 @@ module cdec_cdf_manager
      logic [7:0]   stage_addr;
      logic [127:0] stage_wdata;
    
   +  // Only the offsets are registered. The upper address bits never change, and
   +  // synthesis removes flops that hold a constant, so the netlist's registers
   +  // would no longer match these.
   +  assign stage_eob_addr = WORD_EOB_PT + 8'(stage_eob_offset);
   +  assign stage_dc_addr = WORD_DC_SIGN + 8'(stage_dc_index);
   +
      assign stage_busy = (stage_state != STAGE_IDLE);
      assign stage_steps = stage_double ? 2'd2 : 2'd1;
    
   @@ -351,9 +359,9 @@ module cdec_cdf_manager
        if (stage_load && (stage_state == STAGE_IDLE)) begin
          stage_bank_plane <= stage_plane;
          stage_double <= (stage_multisize > 3'd4);
   -      stage_eob_addr <= (stage_multisize > 3'd4) ? (8'd202 + {4'd0, 2'(stage_multisize - 3'd5), 2'b00} + {6'd0, stage_eob_ctx, 1'b0})
   -                                                 : (WORD_EOB_PT + {4'd0, stage_multisize, 1'b0} + 8'(stage_eob_ctx));
   -      stage_dc_addr <= WORD_DC_SIGN + 8'(stage_dc_ctx[1]);
   +      stage_eob_offset <= (stage_multisize > 3'd4) ? (5'd10 + {1'b0, 2'(stage_multisize - 3'd5), 2'b00} + {3'd0, stage_eob_ctx, 1'b0})
   +                                                   : ({1'b0, stage_multisize, 1'b0} + 5'(stage_eob_ctx));
   +      stage_dc_index <= stage_dc_ctx[1];
          stage_dc_half <= stage_dc_ctx[0];
        end
      end
   @@ -410,7 +418,7 @@ module cdec_cdf_manager
      logic [5:0] writeback_stored;
      logic       writeback_bank_plane;
      logic [7:0] writeback_addr;
   -  logic [7:0] writeback_range;
   +  logic [1:0] writeback_shared;
      logic       reload_active;
      logic [5:0] reload_index;
      logic       reload_land;
   @@ -420,7 +428,7 @@ module cdec_cdf_manager
      logic [127:0] reload_data;
      logic       reload_bank_plane;
      logic [7:0] reload_addr;
   -  logic [7:0] reload_range;
   +  logic [1:0] reload_shared;
      logic       reload_request;
      logic       reload_grant;
      logic       counting;
   @@ -431,9 +439,13 @@ module cdec_cdf_manager
        return 8'(OWN_WORDS) * 8'(size);
      endfunction
    
   -  function automatic logic [7:0] range_base(input logic [2:0] size);
   -    logic [1:0] shared;
   -    shared = (size > 3'd3) ? 2'd3 : size[1:0];
   +  // A swap registers the range set of a class rather than its first word,
   +  // whose top bit is always set.
   +  function automatic logic [1:0] range_set(input logic [2:0] size);
   +    return (size > 3'd3) ? 2'd3 : size[1:0];
   +  endfunction
   +
   +  function automatic logic [7:0] range_base(input logic [1:0] shared);
        return WORD_RANGE + 8'(RANGE_WORDS) * 8'(shared);
      endfunction
    
   @@ -482,10 +494,10 @@ module cdec_cdf_manager
          reload_index <= '0;
          writeback_bank_plane <= class_plane;
          writeback_addr <= own_base(class_size);
   -      writeback_range <= range_base(class_size);
   +      writeback_shared <= range_set(class_size);
          reload_bank_plane <= swap_plane;
          reload_addr <= own_base(swap_class);
   -      reload_range <= range_base(swap_class);
   +      reload_shared <= range_set(swap_class);
          class_plane <= swap_plane;
          class_size <= swap_class;
          swap_counter <= 8'd0;
   @@ -494,11 +506,11 @@ module cdec_cdf_manager
            writeback_index <= writeback_index + 6'd1;
          end
          if (writeback_store) begin
   -        writeback_addr <= (writeback_stored == 6'(OWN_WORDS - 1)) ? writeback_range : writeback_addr + 8'd1;
   +        writeback_addr <= (writeback_stored == 6'(OWN_WORDS - 1)) ? range_base(writeback_shared) : writeback_addr + 8'd1;
          end
          if (reload_request && reload_grant) begin
            reload_index <= reload_index + 6'd1;
   -        reload_addr <= (reload_index == 6'(OWN_WORDS - 1)) ? reload_range : reload_addr + 8'd1;
   +        reload_addr <= (reload_index == 6'(OWN_WORDS - 1)) ? range_base(reload_shared) : reload_addr + 8'd1;
          end
          if (counting) begin
            swap_counter <= swap_counter + 8'd1;
   diff --git a/rtl/cdec_symbol_decoder.sv b/rtl/cdec_symbol_decoder.sv
   index 5166a28..2f6176f 100644
   --- a/rtl/cdec_symbol_decoder.sv
   +++ b/rtl/cdec_symbol_decoder.sv
   @@ -142,6 +142,7 @@ module cdec_symbol_decoder
      logic                  upper_range;
      logic [CDF_VALUES-1:0] kept;
      logic [CDF_VALUES-1:0] lowered;
   +  logic [1:0]            rate_step;
      logic [2:0]            rate;
    
      // Adaptation controls are settled in the compare cycle. The three values of
   @@ -150,6 +151,7 @@ module cdec_symbol_decoder
      localparam int FAST = 3;
    
      logic [CDF_VALUES-1:0]  kept_next;
   +  logic [1:0]             rate_step_next;
      logic [2:0]             rate_next;
      logic [FAST-1:0][14:0]  raised_next;
      logic [FAST-1:0][14:0]  reduced_next;
   @@ -164,7 +166,10 @@ module cdec_symbol_decoder
        return value_i - (value_i >> shift_by);
      endfunction
    
   -  assign rate_next = 3'd4 + 3'(count > 6'd15) + 3'(count > 6'd31) + 3'(nsym > 4'd3);
   +  // The rate runs from 4 to 7, so only its step above 4 is registered.
   +  assign rate_step_next = 2'(count > 6'd15) + 2'(count > 6'd31) + 2'(nsym > 4'd3);
   +  assign rate_next = 3'd4 + 3'(rate_step_next);
   +  assign rate = 3'd4 + 3'(rate_step);
    
      always_comb begin
        for (int i = 0; i < FAST; i++) begin
   @@ -184,7 +189,7 @@ module cdec_symbol_decoder
        upper_range <= first[0];
        kept <= kept_next;
        lowered <= lowered_next;
   -    rate <= rate_next;
   +    rate_step <= rate_step_next;
        raised <= raised_next;
        reduced <= reduced_next;
        if (bypass) begin
