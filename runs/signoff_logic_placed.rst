Sign-off logic checks on the placed database
============================================

While the back end was brought up, the checks that need only the
synthesized netlist and a placed database ran early::

   signoff run signoff/cdec.toml -j 6 --only size,structure,crossings -D final=3_place

The first run (commit 2aceecb) failed two of them::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 7 unread inputs not listed under [[allow]] what = "unread_input": cmd_data[24], ...
   FAIL  crossings    8 of 9 items passed
           fail other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
           note: mode shift only shifts scan chains, and was not searched

Diagnosis and fix
-----------------

Command bits 30 to 24 are named by no opcode, and the interface
specification says the block ignores them, so they are listed under
``[[allow]]`` with that reason. The reset entry for shift mode described
paths that sign-off does not search in shift, so it matched nothing and was
removed. The functional reset entry stays.

=========== ========== ==========
Check       before     after
=========== ========== ==========
size        pass       pass
structure   5 of 6     7 of 7
crossings   8 of 9     8 of 8
=========== ========== ==========

The netlist has 48,501 cells at synthesis.

The clock-tree database of the same commit passed placement, grid and
macros as well (``--only placement,macros,grid``).
