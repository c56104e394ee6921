First whole sign-off run on the routed layout
=============================================

``signoff run signoff/cdec.toml -D final=6_final -j 6 --out
build/signoff_final6`` judged the routed database of route-4f70fb5 and its GDS
in both modes, at commit 12a8d62. The ECO stage had not produced a database
yet, so the finish stage's ``6_final`` stood in for ``7_eco``. The run took 33
minutes and ended::

   SIGNOFF FAIL cdec (not signed off): 22 passed; failed: rtl, ir, slack,
   clocks, electrical; open: mutants, record; not applicable: frozen,
   antenna, rebuilt, levels, faults

Passed: lock, design, bench, coverage, gatesim, size, structure, crossings,
placement, macros, grid, routing, drc, lvs, equiv, power, parasitics,
corners, constrained, exceptions, sdc and goals. The misses::

   fail drop/VDD: 4.5246 % (at most 2.5), 31.7 mV at u_cdf_manager.file[1].ram.u_macro (108.714, 52.56)
   fail drop/VSS: 4.9159 % (at most 2.5), 34.4 mV at u_cdf_manager.file[1].ram.u_macro (108.714, 52.56)
   fail hold/func/FF: -0.004605 ns (at least 0), u_bitstream.word0[28]$_DFFE_PP_/QN to
        u_bitstream.slot[4].stored[24]$_DFF_P_/SI; 10 of 10764 endpoints miss, by 0.01914 ns in all
   fail slew/func/SS: 81 pins over; worst u_ring_node.ring_req_addr[4]$_DFFE_PP_/SE 0.4719 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[14], scan_in[17]
   fail slew/func/TT: 132.69 ps (at most 60), u_base_range.state[0]$_DFF_P_/CLK; 9 of 4884 pins over
   fail registers: 2067 of 4872 registers' next states differ from the RTL: u_deferred_bits.borrowed[0], ...

Diagnosis
---------

* Hold. Every miss is a scan link from one flop's output to the next flop's
  scan input. The flow repaired hold at global route to +5.0 ps on its own
  estimates, and the sign-off extraction is a few picoseconds less kind to
  these short links. The ECO stage is meant to take these on the sign-off
  SPEF (``eco.rst``).
* Slew. One ``BUFx6f`` of the ``scan_en`` tree drives 82 scan-enable pins of
  the ring node, which sits in the south-west corner far from the tree's
  trunk. ``scan_in[14]`` and ``scan_in[17]`` reach their first flops without
  the input buffer that the other scan inputs kept; hold and setup repair may
  remove a port buffer. Both are ECO work too.
* IR drop. The worst point is the working-CDF register file in the middle of
  the core, the furthest point from the 12 VDD and 8 VSS bumps of the
  sign-off configuration and a spot where the M5 and M6 mesh is broken by
  the macros and their pin channels. The flow's own analysis, fed from every
  top strap, showed 20.6 mV (3.3%) at the same place. More mesh straps around
  the central macros are needed, and with them a new placement and route.
* rtl. The 13 registers that differ belong to the deferred-bit buffer's
  borrow flags and reconstruction's level-map fetch. The netlist was
  synthesized after the last RTL edit, equiv passes between the synthesized
  and final netlists, and the whole bench passes on the final netlist
  (gatesim). The cause has not been found.

Figures
-------

=========================== ==================
Figure                      build/signoff_final6
=========================== ==================
setup slack                 +8.4 ps
hold slack                  -4.6 ps
timed endpoints             22,030
cell area                   6,413 um2
wire length                 407 mm
power                       61.2 mW
IR drop VDD, VSS            4.52%, 4.92%
synthesized cells           45,986
=========================== ==================
