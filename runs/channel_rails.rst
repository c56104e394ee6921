Floating rails in a store channel
=================================

The first placement at the frozen outline (commit 20cb24e) stopped at the
placement gate. The power-grid check found 164 row ends in one channel with
no path to the VDD mesh::

   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_292_2_Left_2233/VDD at location (39.474um, 80.190um).
   [ERROR PSM-0069] Check connectivity failed on VDD.
   FAIL power grid VDD: PSM-0069

Diagnosis
---------

Each macro pair faces a 6 um pin channel. With the 1 um row halo on each
side, the channel's rows were 3.94 um wide (x 39.42 to 43.36 in the store's
first pair). The M5 mesh has one VDD and one VSS strap every 5.4 um, so a
window that narrow can fall between two VDD straps. Here the nearest ones
stood at x 39.31 to 39.43, which only touches the rows' edge, and at 44.71.
The VSS strap at 39.50 landed inside, so only VDD floated. The other six
channels happened to hold both straps, and so had the first placement before
the outline was fixed.

Fix
---

The channel is 8 um wide (``flow/macros.tcl``). Its rows are then about
6 um wide, more than the mesh pitch, so every channel holds a strap of each
net wherever the pairs land. The store row grows from 157.8 to 165.8 um of
the 198.9 um core, and the south row by 4 um.

================================== ============== ==============
Figure                             6 um channels  8 um channels
================================== ============== ==============
row width in the store's first     3.94 um        about 6 um
channel
row ends off the VDD mesh          164 (PSM-0069) 0
================================== ============== ==============
