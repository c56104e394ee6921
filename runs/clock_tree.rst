Clock tree to targets, with gated SRAM clocks
=============================================

Commit ea49a36 puts a clock gate in front of every SRAM clock pin. The 1.0
hook hung each SRAM pin on a leaf buffer of its own, and the 1.0 tree had no
targets: ``clk`` reached its sinks over 126.6 ps at SS, and the worst hold
path's capture clock came 34 ps late on a gated branch. The specification
now sets targets (Clock tree section), and ``scripts/check_clocks.tcl``
judges them. This record follows the tree from the first gated layout to
the one of the release.

Figures are the late arrival of the rising edge at SS, in ps, on placement
estimates after the tree unless the row says otherwise. Register skew is
latest minus earliest ``clk`` register. SRAM offset is a macro clock pin
against the mean register arrival.

First tree: gates at the macros
-------------------------------

The hook moved each gate beside its macro pin and joined its clock pin to
the net that feeds the nearest register leaf buffer. The flow's own clock
report put the register-file read clock last::

   Clock clk
     269.9         network latency u_bitstream.slot[5].stored[21]$_DFF_P_/CLK
             457.6 network latency u_cdf_manager.file[0].ram.u_macro/rclk

The four register-file gates hung 18 to 22 um from ``clknet_5_13``, and that
net's own leaves became the latest registers (357 ps against a median of 271
on estimates without derates). This layout was routed all the same
(``route`` and ``finish`` at commit ea49a36 with that hook). Its workload
power, before any ECO, was 31.24 mW (``signoff run --only power -D
final=6_final``). Its ECO was stopped by the machine's memory limit while a
second detailed route ran beside it.

Second tree: the gate beside the leaf buffer
--------------------------------------------

Each gate now sits beside the leaf buffer nearest to its macro pin, so its
parent net gets a short stub and the long wire is on the gated side. The
attempts below were judged at the clock tree stage.

=============================================== ============ ======================================
Attempt                                         Latest reg.  Outcome
=============================================== ============ ======================================
delay early leaves to the latest register       441.1        464 leaves delayed in the first round, stopped
gates beside leaf buffers                       431.4        the late leaves stay: all four hang on ``clknet_5_13``
``BUFx24`` on the late leaves and their parent  432.5        no gain, the delay is in the wire
late leaves to the nearest parent net           370.3        35 early leaves delayed, SRAM pins 22 to 51 ps late
``ICGx8DC`` gates, 2 um toward the macro pin    384.8        every target met
=============================================== ============ ======================================

``clknet_5_13`` is driven from a level-5 buffer at (40.4, 110.2) um, in the
channel between the first two store macros, and its leaves lie up to 110 um
away, above and below the store row. Upsizing its buffers changed nothing,
so the late leaves move to the parent whose driver is nearest::

   [INFO FLW-0965] clknet_leaf_124_clk_regs (400.8 ps) from clknet_5_13__leaf_clk_regs to clknet_5_18__leaf_clk_regs, 34.2 um from its driver
   [INFO FLW-0966] 4 late leaves moved, latest register 401.0 to 367.4 ps at SS, mean 348.2 ps
   [INFO FLW-0959] leaf balancing round 1: latest register 384.8 ps at SS, mean 349.7 ps, 64 leaves delayed

With ``ICGx5`` gates the register-file pins came 46 to 51 ps after the mean.
``ICGx8DC`` drives the pin and its wire about 18 ps faster at SS.

Routed
------

The second tree routed with no overflow at global route (setup +49.5 ps,
hold at FF -8.4 ps on one endpoint, left to the ECO). ``check_clocks`` on the
finish stage's database and its own extraction:

============================== ========= =========== ==========
Target                         Limit     First tree  Routed
                                         estimate    second tree
============================== ========= =========== ==========
``clk`` register skew, SS      80 ps     about 120   54.2
``clk`` register skew, FF      60 ps     -           48.1
``clk`` insertion, SS          400 ps    -           373.5
SRAM pin after the mean, SS    40 ps     up to 100   46.5
``ring_clk`` skew, SS          40 ps     -           8.5
SRAM gate to macro pin         25 um     -           25.0 worst
============================== ========= =========== ==========

One target failed, the write clock of the first register file::

   FAIL u_cdf_manager.file\[0\].ram.u_macro/wclk late     46.5 ps (target 40)

Its read clock came 36.8 ps late, and those of the second file 34.1 and
34.5 ps. All four gates hang on ``clknet_5_18``. ``make eco`` now moves the
SRAM gates of a net one level up when one of their pins is more than 35 ps
after the mean (``flow/eco.tcl``). On this database it picks the two
pins of the first file and moves all four gates to ``clknet_4_9_0``. On
placement estimates, moving only the late file's gates made the other
file's pins 8.5 ps later (34.5 to 43.0 ps), since the net above also feeds
their buffer; moving all four put the four pins 5.6 to 11.1 ps after the
mean. On the release build that ECO's route stopped at 143 markers and the
stage dropped its changes (``eco.rst``), so release 1.1 keeps the 46.5 ps
pin, and the move remains to be made before routing.
