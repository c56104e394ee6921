First global route at the frozen outline
========================================

Global routing (``make grt``) ran on the clock-tree database of commit
20cb24e with the reserved M7 tracks blocked (every third track, 34% of M7's
resources derated away) and the platform's layer adjustment of 0.25. It
routed without overflow in three extra iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              505776        196770           38.90%             0 /  0 /  0
   M3              663579        208380           31.40%             0 /  0 /  0
   M4              512046        112779           22.03%             0 /  0 /  0
   M5              571202         70272           12.30%             0 /  0 /  0
   M6              437463         63788           14.58%             0 /  0 /  0
   M7              311664          6483            2.08%             0 /  0 /  0
   Total          3001730        658472           21.94%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 473821 um

The global-route parasitics cost setup 86 ps against the placement
estimate. The stage's repair brought it back in 77 resizes and 33 buffers,
and hold repair added 101 buffers at the memories' and ports' inputs::

   [INFO RSZ-0094] Found 656 endpoints with setup violations.
       0* | ... |  -85.802 | ... |   -22694.2 |    656 | u_cdf_manager.cdf\[37\]$_DFF_P_/D
   final | ... |    0.871 | ... |        0.0 |      0 | u_symbol_decoder.symbol\[2\]$_SDFF_PP0_/D
   [INFO RSZ-0046] Found 99 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 101 hold buffers.

The east coefficient port and the thinned M7 gave no hot spot: M7 carries
2% of its free tracks, and the busiest layer, M2, 39%. Antenna repair found
nothing, since the ASAP7 technology LEF has no antenna rules. With no
overflow and both checks met, detailed routing was started on this database
with no change.

================================ ============== ================
Figure                           after the tree after global route
================================ ============== ================
setup WNS at SS (flow's repair)  +0.6 ps        +0.9 ps
setup WNS at SS, before repair   n/a            -85.8 ps
hold WNS at FF                   +4.6 ps        +5.0 ps
overflow                         n/a            0
standard cells                   51,567         51,704
cell area                        n/a            6,606 um2
================================ ============== ================

The project's own checks ran on this database as well. Cells, Vt mix, M7
track use and the memory list passed (SLVT 0.5% of 51,704 cells, 203 um of
wire on the free M7 tracks and none on the reserved ones), and the scan
shift simulation of its netlist passed with 5,145 flops on 24 chains::

   LVT 51435  RVT 0  SLVT 269  of 51704 standard cells
   free M7 tracks used: 203.0 um of 280428.5 um (0.07%)
   result: 0 errors, 5145 of 5145 scan flops on 24 chains
