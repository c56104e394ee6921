Clock tree: SRAM clocks on register leaves, hold in the ring domain
===================================================================

The clock tree stage (``make cts``) builds a BUFx12 tree with clock gates
balanced (``-balance_levels``), and estimates clock wires on M5. Timing
repair runs after the tree in the stage's own hook, once the constraints
are read again with the tree in place, at SS for setup and at FF for hold.

SRAM clocks
-----------

The tree builder clusters macros apart from registers, so the 14 SRAMs
(16 clock pins, the register files have two) would sit on a macro tree of
their own and be clocked well ahead of the registers that read them. We take
their clock pins off ``clk`` before the tree is built and hang each one on
the register leaf net whose buffer is nearest (4 to 14 um away)::

   [INFO FLW-0952] 16 SRAM clock pins taken off clk
   [INFO FLW-0954] u_cdf_manager.u_store.bank\[0\].half\[0\].ram.u_macro/clk on clknet_leaf_53_clk_regs, driver 4.2 um away
   [INFO FLW-0954] u_cdf_manager.file\[1\].ram.u_macro/rclk on clknet_leaf_67_clk_regs, driver 14.1 um away

The two register files share one leaf, whose four macro pins make it the
latest of the tree (418 ps at SS against 270 to 383 ps at the registers).
That favours the read paths out of the files and costs hold on their inputs,
which the repair covers.

Hold
----

The ring domain has 300 ps of hold uncertainty, so every ring path needs
about 275 ps of delay at FF. The platform's ``*xp*`` pattern bars the HB
delay cells, so the repair hooks take the LVT ones (HB1xp67 to HB4xp67) out
of the list before each repair. HB4xp67 gives about 32 ps at FF.

On the first tree (commit 2aceecb, before the outline was fixed) one hold
pass stopped with 78 ring endpoints short::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   hold   at fast  WNS   -168.0 ps  TNS    -2279.8 ps  failing endpoints 78

We added a second hold pass when the first leaves a negative slack. On the
frozen outline the first pass already closed with 3,763 buffers, and the
second did not run::

   [INFO RSZ-0046] Found 1706 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3763 hold buffers.

Figures
-------

Estimated wires, functional constraints, after repair.

=============================== ================ ================
Figure                          2aceecb          20cb24e (frozen)
=============================== ================ ================
setup WNS at SS, before repair  -39.7 ps         not reported
setup WNS at SS                 +2.2 ps          +0.6 ps
hold WNS at FF                  -168.0 ps        +4.6 ps
hold endpoints failing at FF    78               0
standard cells                  51,433           51,567
SLVT share                      0.5%             0.4%
clk insertion at SS, registers  279 to 382 ps    269 to 383 ps
ring_clk insertion at SS        121 to 142 ps    120 to 141 ps
=============================== ================ ================
