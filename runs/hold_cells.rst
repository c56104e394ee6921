Hold delay cells
================

``scripts/hold_cells.tcl`` counts the hold delay cells of a layout by clock
domain and by the kind of endpoint that each chain of them serves, and fails
above a limit for the whole block (2,000 for release 1.2, in
``flow/signoff.sh``). A chain's domain is the clock that both launches into
it and captures from it, since hold is checked within one clock. A chain
serves an input port when it starts at a port or its buffer, an output port
when it ends at one through buffers and inverters, a scan link when every
end is a scan input, and is mixed when scan inputs and other pins share it.

Release 1.1
-----------

The routed and ECO'd layout of the clean build of b1b4622 (run
``clean-b1b4622``, ``7_eco.odb``):

========== ============ =====
Domain     Kind         Cells
========== ============ =====
clk        scan link    1,581
clk        mixed          293
clk        functional     729
clk        input port     231
clk        output port      0
clk        all          2,834
ring_clk   scan link        0
ring_clk   mixed          948
ring_clk   functional     699
ring_clk   input port     214
ring_clk   output port    603
ring_clk   all          2,464
========== ============ =====

Of the 5,298 cells, 5,252 are ``HB4xp67``, 18 ``HB1xp67``, 27 ``BUFx2``
and one ``BUFx4`` (SLVT). The count was 5,115 after the clock tree, 5,283
after global route and 5,298 after the ECO. The check ends
``FAIL hold_cells: 5298 hold cells, more than 2000`` on this layout, and
``FAIL hold_cells: cannot read database`` on a path with no database.

In the ring domain every register path carries 300 ps of hold uncertainty,
so each of the 151 registers' outputs had a chain of about twelve cells
toward the next register, its own feedback and the next scan input (the
mixed and functional rows). In ``clk`` the scan links alone took 1,874
cells, since the chains were stitched before the tree existed.

Release 1.2
-----------

The ring node's register pairs and the scan chains ordered on the clock tree
(commit b0c3fd1), in the clean build of that commit, by stage:

============ ===== ====== ========
Stage        clk   ring   total
============ ===== ====== ========
clock tree   1,113   445   1,558
finish       1,237   445   1,682
============ ===== ====== ========

The finish database, by kind (``PASS hold_cells: 1682 hold cells, at most
2000``):

========== ============ =====
Domain     Kind         Cells
========== ============ =====
clk        scan link      102
clk        mixed           17
clk        functional     893
clk        input port     225
clk        output port      0
ring_clk   scan link       17
ring_clk   mixed           36
ring_clk   functional       4
ring_clk   input port       0
ring_clk   output port    388
========== ============ =====

The ring domain's cells are now on its 50 outputs, about eight each, and on
the links of the six rising-edge synchronizer flops at the end of chain 23.
The scan links of ``clk`` went from 1,874 cells to 119. The functional
``clk`` paths took 893 cells against 729, since the tree of this placement
has more skew (69.3 ps at SS against 55.9 ps).

Second clean build
~~~~~~~~~~~~~~~~~~

The clean build of d540578 (ring registers on chains 22 and 23, the
balancing reference; ``clean-d540578``), on ``7_eco`` after two ECO rounds
(``PASS hold_cells: 1745 hold cells, at most 2000``; 1,718 ``HB4xp67``,
14 ``HB1xp67`` and 13 ``BUFx2`` in 1,434 chains):

========== ============ =====
Domain     Kind         Cells
========== ============ =====
clk        scan link       93
clk        mixed           21
clk        functional     986
clk        input port     198
clk        output port      0
ring_clk   scan link       18
ring_clk   mixed           36
ring_clk   functional       4
ring_clk   input port       0
ring_clk   output port    389
========== ============ =====

The functional ``clk`` paths took 986 cells, 93 more than in the first
build: on this tree the earliest register is 80.8 ps ahead of the latest at
SS, against 69.3 ps.

Third clean build
~~~~~~~~~~~~~~~~~

The clean build of the afb05b2 flow (``BUFx6f`` register leaf drivers, SRAM
gates on early parents, no leaf balancing; ``clean-afb05b2``), on ``7_eco``
after three ECO rounds (``PASS hold_cells: 1603 hold cells, at most 2000``;
1,582 ``HB4xp67``, 9 ``HB1xp67`` and 12 ``BUFx2`` in 1,292 chains):

========== ============ =====
Domain     Kind         Cells
========== ============ =====
clk        scan link       71
clk        mixed           17
clk        functional     862
clk        input port     206
clk        output port      0
ring_clk   scan link       18
ring_clk   mixed           36
ring_clk   functional       4
ring_clk   input port       0
ring_clk   output port    389
========== ============ =====

The functional ``clk`` paths took 862 cells, 124 fewer than in the second
build, with the register skew at SS at 77.1 ps on sign-off's extraction
against 80.8 ps. The ring domain's 447 cells are the second build's.
