Static IR drop and the power grid
=================================

The first whole sign-off run on the routed layout failed ``ir`` with 4.52% on
VDD and 4.92% on VSS, worst at the working-CDF register file
``u_cdf_manager.file[1]`` (108.714, 52.56). This record covers the grid
analysis on the placed database and the grid change that followed. It was
not routed or signed off again here.

Set-up
------

The placed database (``3_place.odb`` of the current flow) got a new grid in
a separate session: the VDD and VSS special wires and pins were removed, and
``flow/pdn.tcl``, ``pdngen`` and ``flow/pdn_stacks.tcl`` were run again.
``analyze_power_grid`` then ran on each net with the TT Liberty, the flow's
layer resistances (``flow/parasitics.tcl``) and the sign-off's 12 VDD and 8
VSS feed points on M9 (1.6 um source boxes). Logic power came from a uniform
switching activity scaled to 44 mW, and each macro got its IR figure from the
specification (16.8 mW for the 14), so the total was 60.7 mW. The cause was
found by making groups of layers and vias ideal (1e-7 ohm) one at a time and
running again.

On the old grid this set-up is more pessimistic than the sign-off, with 4.93%
on VDD against 4.52% and 6.31% on VSS against 4.92%. The worst VDD point is
the same register file::

   Worstcase IR drop: 3.45e-02 V
   Percentage drop  : 4.93 %
   u_cdf_manager.file\[1\].ram.u_macro,VDD,M1,108.7140,52.5600,0.665621

Cause
-----

On the old grid most of the drop was below M8. With every layer below M8
ideal the worst VDD drop fell to 1.6 mV, and M5 alone was worth 15.6 mV. The
rows give the VDD worst drop with only that group made ideal. The groups
interact, so the savings don't add up.

============================== ================= ==========
Ideal group                    Old grid          New grid
============================== ================= ==========
none                           34.5 mV           17.5 mV
M8, M9 and V8                  16.3 mV           5.0 mV
V6, V7 and M7 (stacks)         29.9 mV           15.6 mV
M9 and V8                                        7.8 mV
M5                             18.9 mV
M6 and V5                      24.3 mV
M5, M6 and V5                                    7.3 mV
M4 and V4 (macro pin access)   27.7 mV           14.4 mV
M1 to M3 and V1 to V3 (rails)  31.7 mV           14.9 mV
everything below M8            1.6 mV
============================== ================= ==========

M5 carried the most. It was 0.12 um wide every 5.4 um, so only one VDD strap
crossed each 8.36 um register file, and all 1.1 mA of the macro came up that
strap. M5 is also the only vertical layer between the rows and M9 that the
grid may use, because M7 is reserved and M3 carries the signals.

The old comment in ``flow/pdn_stacks.tcl`` held that the stacks had far more
cuts than their current needs. They did not. The busiest single-cut stack
carried 0.50 mA (VDD) and 0.52 mA (VSS), which is 8 mV across its 16.4 ohm,
and the stacks were worth 4.6 mV of the worst drop. The 1,224 VDD stacks in
parallel are 13 mohm. With the wider M8, every M8 strap now covers the M6
strap of its own net in full. Before, they overlapped by only 0.096 um.

Once M5 was stronger, the spreading in M9 and M8 from the 12 and 8 point
feeds took over. On the new grid, cells within 3 um of a VDD feed point still
see 11 mV on average (20 mV before), and next to a VSS feed point 18 mV. VSS
is worse because it has 8 feed points, and the south and north strips of the
core are about 41 um from the nearest one.

Change
------

The first step widened M5 to 0.216 um every 2.7 um per net (was 0.12 um
every 5.4 um), widened M8 and M9 to 2.0 um on the same lines, and put a
stack on every third reserved M7 period (was every tenth). That gave 2.50%
on VDD and 4.19% on VSS. With M8 and M9 made ideal, VDD fell to 5.0 mV, so
most of what was left sat in the top layers next to the point feeds: cells
right under a VSS feed point still saw 17 mV.

M8 belongs to the block, so it was made denser next. Three trials:

===== ================================================ ========= =========
Trial M8 and M6                                        VDD       VSS
===== ================================================ ========= =========
c20   M8 2.0 um, spacing 0.7 um, pitch 5.4 um          1.77%     2.07%
c21   M8 1.7 um, spacing 1.0 um, pitch 5.4 um          1.83%     3.34%
c23   M8 1.7 um, spacing 1.078 um, pitch 5.556 um,     1.62%     2.08%
      on the rows of the feed points
===== ================================================ ========= =========

c20 breaks two rules of the technology LEF: wide M8 needs 1.0 um of spacing
at that run length, and an M8 wire of 1.805 um or more needs two cuts from
below, where the stacks have one. c21 keeps the rules but lost the gain on
VSS everywhere, 12.9 mV against 6.5 mV even next to the feed row at y 41 um,
because no VSS M8 strap passed under the feed points any more. c23 sets the
M6 and M8 pitch to 50 um over 9, so that an M8 strap lies on every row of
feed points (VDD at y 16.15, 66.15 and 116.15 um, VSS at 41.15 and 91.15 um)
and moves each M6 strap under the middle of the M8 strap of its own net.
That is the grid in the flow now. The M9 straps stay at 2.0 um on the top's
lines.

====================== ============ ============ ============ ============
Figure                 VDD before   VDD after    VSS before   VSS after
====================== ============ ============ ============ ============
worst drop             34.5 mV      11.4 mV      44.2 mV      14.6 mV
worst drop, % of 0.7 V 4.93%        1.62%        6.31%        2.08%
worst point            file[1]                   level map 0  level map 0
M6 to M8 stacks        1,224        8,232        1,313        8,208
====================== ============ ============ ============ ============

``check_power_grid`` passes on both nets after the change (PSM-0040), and
``pdn_stacks.tcl`` found an M6 strap under every M8 strap.

``runs/ir_map.png`` shows the VSS drop at every cell terminal before (left)
and after (right) on a scale of 0 to 45 mV, drawn by ``scripts/ir_map.py``
from the analysis's voltage files.

Routing cost
------------

Global routing of the placed database (M2 to M7, the flow's M2 and M3
adjustments) gave 0 overflow on both grids. The new M5 straps and the
doubled M2 to M5 via stacks cost resources on M5, M3 and M7:

====== ================= ================= ======
Layer  Resource, before  Resource, after   Change
====== ================= ================= ======
M3     553,225           484,298           -12.5%
M5     571,202           485,170           -15.1%
M7     311,664           306,476           -1.7%
====== ================= ================= ======

Usage rose from 12.7% to 16.3% on M5 and from 34.8% to 38.5% on M3, and the
wire length from 469,149 to 472,216 um.

Open
----

* Not run here: detailed routing, the route DRC, the kit's DRC deck and the
  sign-off ``ir`` check on this grid. They follow in the next layout.
* Clock tree, hold cells and timing repair come after this placement and
  were not in the analysed database. Activity was uniform, not the
  workload's, so the hot spots may sit elsewhere in the sign-off run.
* The busiest stack figures and the share of each part were measured on the
  first step's grid, not on c23.
