Worst paths of release 1.2
==========================

The release's timing margin sits in two places. Setup at SS is bound by the
context look-ahead and the symbol loop, which are long register-to-register
paths of 24 and 25 cells. Hold at FF is bound by short paths whose capture
clock comes 29 to 43 ps after the launch clock, and by the SRAM write
inputs' hold requirement.

``scripts/worst_paths.tcl`` lists the five worst setup paths at SS and the
five worst hold paths at FF, each to its own endpoint::

   scripts/worst_paths.tcl DATABASE SPEF_FOLDER [SDC]

Each corner is timed in an openroad session of its own, with the kit's
Liberty of that corner, the macros' views, ``SS.spef`` or ``FF.spef`` from
the sign-off folder and the SDC (``constraints/cdec_func.sdc`` unless
another is named), with clocks propagated. The script prints ``FAIL`` and
exits with 1 when a file is missing or when no constrained path is found.
Both were seen on this run's inputs, with a missing SPEF folder and with an
empty SDC::

   FAIL worst_paths: cannot read SPEF '/nonexistent/parasitics/SS.spef'
   FAIL worst_paths: no setup path at SS in .../7_eco.odb

The columns are as follows. The cell count includes the launching register.
The data path runs from the launch clock's arrival at the register (or from
the port) to the endpoint. The skew is the capture clock's latency less the
launch clock's, so a positive skew helps setup and costs hold. It is given
without the credit for the clock path shared by both registers, which the
timer takes off separately (13 ps on the worst hold path).
The limit is the script's own reading of the path's kind, with "clock skew"
added where the skew costs more than a quarter of a setup path's delay or
more than half of a hold path's.

Run
---

The figures come from the 1.2 release build clean-afb05b2: its ``7_eco``
database and the sign-off run's SPEF of that database, in functional mode.
The two sessions took 90 s in all.

Setup at SS:

=== ======================================= ========================================== ======= ===== ========= ======= ===========================
No. Start point                             End point                                  Slack   Cells Data path Skew    Limit
=== ======================================= ========================================== ======= ===== ========= ======= ===========================
1   ``u_context.scan_class[0]`` QN          ``u_context.head[12]`` D                   15.3 ps 24    1,140 ps  -40 ps  register to register
2   ``u_cdf_manager.cdf[143]`` QN           ``u_symbol_decoder.symbol[0]`` D           25.5 ps 25    1,194 ps  -1 ps   register to register
3   ``u_context.scan_class[0]`` QN          ``u_context.head[8]`` D                    26.9 ps 24    1,129 ps  -41 ps  register to register
4   ``u_cdf_manager.cdf[143]`` QN           ``u_symbol_decoder.symbol[1]`` D           28.2 ps 25    1,194 ps  +20 ps  register to register
5   ``u_context.scan_class[0]`` QN          ``u_context.queue[54]`` D                  29.4 ps 24    1,126 ps  -41 ps  register to register
=== ======================================= ========================================== ======= ===== ========= ======= ===========================

Hold at FF:

=== ======================================= ========================================== ======= ===== ========= ======= ===========================
No. Start point                             End point                                  Slack   Cells Data path Skew    Limit
=== ======================================= ========================================== ======= ===== ========= ======= ===========================
1   ``u_recon.emit_last`` QN                ``u_recon.word_slot[0].data[33]`` SI       10.1 ps 1     44 ps     +34 ps  scan link, clock skew
2   ``u_sign_golomb.dw_data[28]`` QN        ``u_deferred_bits.bank[0]`` SRAM wd_in[28] 10.2 ps 3     83 ps     +29 ps  register to SRAM
3   ``u_cdf_manager.save_word[61]`` QN      ``u_save_buffer.skid_data[61]`` D          10.7 ps 4     66 ps     +43 ps  register to register, clock skew
4   ``u_cdf_manager.eob_word[112]`` QN      ``u_cdf_manager.u_store.bank[0].half[1]``  10.7 ps 7     111 ps    +42 ps  register to SRAM
                                            SRAM wd_in[48]
5   ``u_sign_golomb.dw_data[0]`` QN         ``u_deferred_bits.bank[0]`` SRAM wd_in[0]  11.2 ps 4     90 ps     +36 ps  register to SRAM
=== ======================================= ========================================== ======= ===== ========= ======= ===========================

What limits each path
---------------------

The three look-ahead paths start at ``u_context.scan_class[0]``, whose
clock arrives at 353.8 ps, about 40 ps after the capture registers'
(313 ps). Their 24 cells take 1,140 ps, so the late launch costs as much
slack as the path has left. The two symbol-loop paths from
``u_cdf_manager.cdf[143]`` run through the scaled-CDF compare into the
decoded symbol. Their clocks are balanced, and the 25 cells alone set the
slack. No SRAM read path and no port path is among the five. The worst
port path in shift mode is the ring input ``ring_in_data[47]`` at
+192.5 ps against its 4 ns budget.

On hold, paths 1 and 3 are limited by skew. ``u_recon.emit_last``
and ``u_recon.word_slot[0]`` are clocked through two different gates
(``u_recon.emit_gate`` and ``u_recon.word_slot[0].gate``), and the second
branch is 34 ps later. The scan link has only the flop's own clock-to-output
delay to cover it. Paths 2, 4 and 5 end at SRAM write data, where the
macro's Liberty hold time of 50 ps on every data input
and about 30 ps of skew stand against three to seven cells.

Against sign-off
----------------

The same database and SPEF give the same worst paths as sign-off's report
(``signoff_results/signoff/report.json`` of the release build):

===================== ================= ============== ==========================================================
Figure                Sign-off          This script    Path
===================== ================= ============== ==========================================================
setup, func, SS       +15.347 ps        +15.3 ps       ``u_context.scan_class[0]`` to ``u_context.head[12]``
hold, func, FF        +10.095 ps        +10.1 ps       ``u_recon.emit_last`` to ``u_recon.word_slot[0].data[33]``
setup, shift, SS      +192.54 ps        +192.5 ps      ``ring_in_data[47]`` to ``u_ring_node.ring_req_wdata_fall[13]``
hold, shift, FF       +10.095 ps        +12.2 ps       sign-off: as in func; here ``u_recon.coef_buffer.skid_data[49]`` to ``u_context.current_index[4]``
===================== ================= ============== ==========================================================

Three figures agree to the tenth of a picosecond. The shift-mode hold does
not, and the script must not be used for it. With ``scan_en`` held at 1 the
clock gates' SE pin is at 1, and OpenSTA then passes no rising edge through
an ICG, so the registers behind the gates are left untimed in this session.
Sign-off times them, and finds the functional worst path again at
+10.095 ps.

Not run: the typical corner, and setup at FF or hold at SS, which sign-off
also checks (all have more margin in its report).
