First detailed route at the frozen outline
==========================================

Detailed routing (``make route``) started at 03:29 on the global-route
database of ``global_route.rst``, with 8 threads and the stock settings
(64 iterations at most, the platform's layer adjustment of 0.25). The first
pass took 27 minutes and 16 GB, and left the usual first-pass markers,
three quarters of them on M2::

   [INFO DRT-0199]   Number of violations = 18988.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   1318      0    194      0    108      0     11
   Metal Spacing      152    453      0    809      0    225      0     22
   Short                0   1657     48    330      6    319     14     41
   eolKeepOut           0   6555      0    630      0    504      0     51
   [INFO DRT-0267] cpu time = 03:25:56, elapsed time = 00:27:01, memory = 16148.70 (MB)
   Total wire length = 386341 um.

M7 carries 3.6 mm of the 386 mm of wire, so the reserved tracks cost the
block nothing, and no layer above M2 is crowded. The M2 markers are
end-of-line and keep-out rules next to cell pins.

The second pass did not converge at a usable rate. It reached 10% in six
minutes, about an hour for the pass, with all 18,988 markers still open::

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 18988 violations.

Diagnosis and fix
-----------------

Global routing had planned M2 at 39% of its derated capacity, against 31%
on M3 and 22% or less above, with the platform's flat adjustment of 0.25 on
every layer. The detailed router then had too little room on M2 beside the
pins, where three quarters of the markers sit. The run was stopped in the
second pass. The next one set the global-route adjustment to 0.6 on M2 and
0.45 on M3 in ``flow/grt_pre.tcl``, to move planned wiring up to M3 and M4.
That global route failed after 30 extra iterations::

   M2              249661        110533           44.27%             1 /  0 /  1
   M5              571202        123792           21.67%             0 /  1 /  2
   Total          2534501        703106           27.74%             2 /  2 /  5

so the adjustment was eased to 0.45 on M2 and 0.35 on M3 for the run after
it.

=========================== ================
Figure                      after first pass
=========================== ================
router markers              18,988
of them on M2               12,934
wire length                 386 mm
vias                        595,636
peak memory                 17.9 GB
=========================== ================

Second trial on the same netlist
--------------------------------

The global route with 0.45 on M2 and 0.35 on M3 (grt3-20cb24e) had no
overflow, with M2 at 42.9% and M3 at 35.9% of their derated capacity.
Detailed routing was started on it with a marker report at every pass. The
count printed during a pass is refreshed only as batches of regions finish,
so the "10% with 18,988" of the first trial said nothing about convergence.
This time the passes were followed to the end::

   [INFO DRT-0199]   Number of violations = 15447.     (pass 0, 22 minutes)
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 10% with 2122 violations.           (after pass 1, 30 minutes)

So routing does converge, at about half an hour for each of the first two
passes. The trial was stopped in pass 2 because the RTL changed (the second
plan review, R18 to R23 in the design review), and the layout had to be
rebuilt from synthesis.

The marker report was not written: with ``-drc_report_iter_step 1`` the
router writes it only at the end of a pass with a report step, and the trial
was stopped first. The layout itself showed one crowded spot. Hold repair for
the ring domain's 300 ps of uncertainty had strung 3,871 ``HB4xp67`` delay
cells, 2,151 of them in a 40 x 20 um box beside the ring pins, and the
placement at a density of 0.55 left the west and south-west of the core
empty. For the rebuilt layout the delay cells get one site of padding on
each side before every legalization (``flow/delay_padding.tcl``) and the
placement density is 0.45.

Routed layout
-------------

The layout rebuilt from commit 4f70fb5 placed at a density of 0.45 with the
delay cells padded. Hold repair again needed 3,735 ``HB4xp67`` cells, now
spread over a 60 x 20 um band by the ring pins. Global routing had no
overflow (M2 at 45.4%, M3 at 36.9%) and 21.5 ps of setup slack, and the
detailed router reached zero markers in seven passes, 80 minutes in all with
8 threads::

   [INFO DRT-0199]   Number of violations = 14112.    (pass 0, 22 minutes)
   [INFO DRT-0199]   Number of violations = 1781.     (pass 1, 29 minutes)
   [INFO DRT-0199]   Number of violations = 1012.     (pass 2, 15 minutes)
   [INFO DRT-0199]   Number of violations = 26.       (pass 3, 7 minutes)
   [INFO DRT-0199]   Number of violations = 0.        (pass 6)

=========================== ============== ==============
Figure                      route-20cb24e  route-4f70fb5
=========================== ============== ==============
markers after pass 0        18,988         14,112
markers after pass 1        not reached    1,781
markers at the end          stopped        0
wire length                 386 mm         409 mm
peak memory                 17.9 GB        20.2 GB
=========================== ============== ==============

Whether the padding or the lower density did more was not measured: the
two changes went into one run, since each trial costs an hour and a half.
The routed layout is ``cdec_routed.png`` (M2 to M7; the SRAM views have no
drawn layers and show white).
