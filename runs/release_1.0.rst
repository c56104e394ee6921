Release 1.0
===========

The release run starts from a fresh clone of commit 1201b57 with an empty
``build/``. ``make signoff`` built every stage, the views and the whole
sign-off run with the own checks in one go, at eight threads. It took about
103 minutes: 79 for the flow (48 of them in detailed routing) and 24 for
``flow/signoff.sh``. The stages reproduced the layout of e2d5980 exactly.
The router passes gave the same marker counts (15,979, 2,075, 1,472, 58,
12, 11, 11, 0), and ``make eco`` again found nothing to fix. Every view that
``make views`` built equals the committed one::

   signoff          PASS 1244 s  SIGNOFF OPEN cdec (not signed off): 27 passed; open: mutants, record; not applicable: lock, frozen, antenna, levels, faults
   check_cells      PASS    1 s  PASS check_cells
   check_vt         PASS    2 s  PASS check_vt
   check_clocks     PASS   56 s  PASS check_clocks
   check_m7         PASS   28 s  PASS check_m7
   memory_list      PASS    2 s  PASS memory_list
   check_floorplan  PASS    6 s  PASS scan: 24 chains, 4846 flops, longest 205; 0 faults
   sim_reset_x      PASS    0 s  PASS sim_reset_x
   sim_store_probes PASS   99 s  PASS sim_store_probes
   sim_scan_shift   PASS   19 s  PASS sim_scan_shift
   0 of 10 checks failed

The lock check had nothing to compare in the clone, which has no reference
copy of the locked limits beside it. In the working checkout the same
check passes. The sign-off run of that checkout on the same layout is
recorded in ``closure.rst``, and it passed the lock.

``signoff run signoff/cdec.toml --release`` on the same build applies the
release bars, under which a pending row does not hold a miss::

   FAIL  mutants      1 of 2 items passed, 1233 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cdec: run once with --record, and commit it
   SIGNOFF FAIL cdec (not signed off): 27 passed; failed: mutants, record; not applicable: lock, frozen, antenna, levels, faults

Figures of the run:

=============================== ===========================================
Figure                          Value
=============================== ===========================================
setup, SS, func / shift         +26.0 ps / +462 ps
hold, FF / TT / SS              +2.6 / +12.0 / +18.0 ps
IR drop, VDD / VSS              1.35% / 1.60%
clock slew                      50.6 ps
cells after route, synthesis    51,571 / 45,408
cell area, die                  6,438 um2 / 201.042 x 133.920 um
power on the workload           61.1 mW
mutants, full draw / control    24 of 30 / 20 of 20
coverage, lines                 98.7%
=============================== ===========================================

The release is made with the verdict as it stands. The block is not
signed off, and mutants and record stay in signoff/pending.
