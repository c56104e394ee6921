Mutant runs
===========

The mutant check on commit d6d0b20, ``signoff run signoff/cdec.toml --only
mutants`` (out folder ``build/bench/so_mut``), stayed below the bar of the
full draw::

   OPEN  mutants      1 of 2 items passed, 167 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
           note: survivor 4 (all): rtl/cdec_base_range.sv:281: u_base_range.state[1] stuck at 1 in 'state == SIGN', ...
           note: survivor 8 (all): rtl/cdec_cdf_store.sv:32: u_cdf_manager.u_store.bank_we[1] stuck at 0 in '!bank_we[b]', ...
           note: survivor 28 (all): rtl/cdec_symbol_decoder.sv:241: u_bitstream.window[0] stuck at 1 in '~window', ...
           note: survivor 29 (all): rtl/cdec_cdf_manager.sv:709: bit 0 of a constant inverted in 'stage_state == STAGE_READ', ...

Survivors 13 and 15 got no new test in this round.

Survivor 29
-----------

The mutant turns the staging read of a block's shared contexts into a write
of whatever the staging register still holds. The ``fakeram_256x64`` model
returns the old word on a write, and the read port's bank select still points
at the bank of the last reload, which is always the staging bank, so the right
word lands in the staging register anyway. The stale word that went into the
store is overwritten by the block's own write-back before anything reads it.
Nothing changes at the ports.

We answer it at the macro pins. Built with the store probes (see below), the
bench follows every access of the eight store macros and the two working-CDF
register files, and a whole-word store write must put back a word that was
read since it was last written (a load beat writes one half). The mutant's
first staging access breaks this. The same rule catches survivor 8, whose
load beats write both halves of a bank 1 word, the second half being fixed a
cycle later by the next beat.

Survivor 4
----------

The mutant makes ``sign_phase`` true in ``PREPARE`` as well as in ``SIGN``.
The sign pass is idle in ``PREPARE``, since the base-range pass leaves
``SIGN`` only on its done, so the level-map port sees no request and no
``DC_LOAD`` prefetch either way. The only register that changes is the level
map's decode mask, which takes the sign pass's idle address for the two
``PREPARE`` cycles, and nothing reads the map in the cycle after. We found no
input that shows the mutant at the ports or at the macro pins. This is read
from the RTL and not proved.

Survivor 28
-----------

Bit 0 of the inverted window enters the decoder value only on a
renormalization of 16 bits, which needs an empty interval. The decoded
symbol's interval is never empty, whatever the CDF, so the shift is at most
15 bits (specification, Regions, load and save). A short script outside the
repository went through every range with every weight of a first CDF value
and of two neighboring values. It found no decodable interval below 1, and
none below 4 except for symbol 0 of a CDF whose first value is 0. With a
first value of 1 or more, symbol 0 gets at least 24.
The new case ``irregular_cdfs`` loads images that are not well formed and
renormalizes by 15 bits five times, checked against the reference model; the
mutant still needs 16 and survives. The case did find that the block clears
bits 57:45 of an adapted working-set half-word, which the model now does too.
It is the only case that fails when a counter above 32 adapts at the wrong
rate (see below).

Result
------

The first mutant run had the probes bound in the sign-off bench itself
(``build/bench/so_mut3``)::

   FAIL  mutants      2 of 3 items passed, 160 s
           fail pending/all: nothing fails under the pending row cdec:mutants:all: remove the row
           note: survivor 4 (all): ...
           note: survivor 13 (all): ...
           note: survivor 15 (all): ...
           note: survivor 28 (all): ...

Mutants 8 and 29 were caught by ``test=ring_reset``, the first run that the
check plays. The design check refuses that bench, because the ``bind``
statements reach inside the design (``build/bench/so_bench3``)::

   FAIL  design       13 of 14 items passed, 12 s
           fail bench/inside: 2 places where the bench reaches inside the design:
           tb/cdec_tb.sv:2031 bind fakeram_256x64, tb/cdec_tb.sv:2040 bind fakeregfile_64x64
   PASS  bench        16 of 16 items passed, 88 s

Store probes as an own check
----------------------------

The probe modules and their ``bind`` statements now live in
``tb/cdec_store_probes.sv``, which design.json does not list. The bench
compiles its macro checks only when ``CDEC_STORE_PROBES`` is defined. Without
it, ``class_swap_cycles`` comes from ``PERF_SWAP_MAX`` and the counter is
checked against its floor of 41 cycles (80 in one bank), as before the probes.
``scripts/sim_store_probes.sh`` builds the bench with the probe file and the
define, plays every run of design.json and ``test=irregular_cdfs``, and fails
on a run that does not pass, a probe that saw nothing, or a swap above the
specification's limit. ``flow/signoff.sh`` runs it with the other own checks.

The sign-off bench passes the design check again
(``signoff run signoff/cdec.toml --only design,bench,coverage``,
``build/probe/so_dbc``, 112 s)::

   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        16 of 16 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 110 s
   figures: bench_cycles_per_symbol=2 bench_class_swap_cycles=41 bench_fwd_stalls=0 bench_cycles_per_block=390.64

The own check passes on the same sources (``build/probe/final``, 85 s, of
which the runs take about 6 s)::

   longest class swap 80 cycles of 980 measured, limit 136
   store reads followed for the one-cycle latency check: 60338 in 13 runs
   PASS sim_store_probes

The bench compares the data of a read with its own copy of the word only
where the word has been written since the start of the run, so not every
read that is followed is compared.

Mutants 8 and 29 are caught only by the probes. They are now caught by the
own check and not by the sign-off's mutant runs, so the sign-off's figure for
the full draw stays at 24 of 30, below its bar of 26, and the pending row for
it stays. The mutant check with the sign-off bench
(``build/probe/so_mut``, 247 s)::

   OPEN  mutants      1 of 2 items passed, 247 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

========================= ===================== ===================== =====================
Draw                      Before the probes     Probes in the bench   Probes in own check
========================= ===================== ===================== =====================
all (bar 26 of 30)        24 of 30              26 of 30              24 of 30
control (bar 14 of 20)    20 of 20              20 of 20              20 of 20
survivors of all          4 8 13 15 28 29       4 13 15 28            4 8 13 15 28 29
run                       ``build/bench/      ``build/bench/      ``build/probe/
                          so_mut``              so_mut3``             so_mut``
========================= ===================== ===================== =====================

Copies of the RTL with mutant 8 and with mutant 29, run through the own
check, both fail in the workload run::

   mutant 8:  ERROR at 558.750 ns: store bank 1 word 0 is written back without a read since its last write
              FAIL sim_store_probes: run test=workload: BENCH FAIL (4896 errors)
   mutant 29: ERROR at 1150.000 ns: store bank 0 word 195 is written back without a read since its last write
              FAIL sim_store_probes: run test=workload: BENCH FAIL (584 errors)

Checks seen to fail
-------------------

Each new check of the bench with the probes was run once against a copy of
the RTL, the macro models or the bench with one fault, selected by a plusarg,
in a build folder outside the repository. Every fault failed the bench, and
the fault-free copy passed.

=================================== ================================================= ==========================
Fault in the copy                   First error                                       Check
=================================== ================================================= ==========================
store model returns data a cycle    store bank 0 half 0 returns ... for word 29 one   store read latency
late                                cycle after the read, the word holds ...
register file model a cycle late    register file 1 returns ... for word 24 one       register-file read latency
                                    cycle after the read
write-back data bit 0 flipped       store write-back of bank 0 word 28 is ..., the    write-back data
                                    register files give ...
file 1 not read for the write-back  store write-back of bank 0 word 28 without a      write-back read
                                    read of both register files the cycle before
write-back base one word high       write-back of bank 0 starts at word 29, not at    write-back order and
                                    the first word of a size class                    addresses
reload base one word high           register files take reload word 0 ... with no     reload start, reload order
                                    store read of a size class's first word two
                                    cycles before
reload register one cycle late      the same message for word 0                       reload start
reload skips a word after word 5    reload word 6 is ..., but two cycles before bank  reload addresses and data
                                    0 read word 35
reload held 100 cycles              class swap of 141 cycles ..., above the           swap limit
                                    specification's 136
``PERF_SWAP_MAX`` one high          PERF_SWAPS 36 and PERF_SWAP_MAX 81, the bench     counters against the
                                    measured 36 swaps and 80 cycles                   measurement
bank 0 reads without half 1         a read of store bank 0 word 28 enables one        whole-word reads
                                    macro only
address bit 0 flipped on half 1     the two macros of store bank 0 take different     bank halves agree
writes                              accesses in one cycle
mutant 29                           store bank 0 word 195 is written back without a   write after read
                                    read since its last write
mutant 8                            store bank 1 word 0 is written back without a     write after read
                                    read since its last write
probes look for ``bnk[``            the bench does not find exactly one probe on      probes in place, and the
                                    each of the 8 CDF store macros ...; the macro     run's totals
                                    checks saw 0 store reads ...
probe of bank 2 half 1 skips an     a macro probe missed clk edge 5001                probes sample every edge
edge
rate of a counter above 32 as if    coefficient beat 0 ... is ..., expected ...       ``irregular_cdfs``
it were below                       (``irregular_cdfs`` only, the other eleven
                                    runs pass)
=================================== ================================================= ==========================

The reference model's own check of the new case, ``check_irregular`` in
``model/selftest.py``, reports a failure when it is given the workload's
first image, which is well formed.

The script itself was run on copies of the sources in build folders outside
the repository, each given as its design file argument, and once with no
Verilator on the PATH. Every one failed.

=================================== =========================================================
Copy                                Last line
=================================== =========================================================
``fakeram_256x64`` model with two   FAIL sim_store_probes: run test=workload: BENCH FAIL
cycles of read latency              (10462 errors), the first being ``store bank 0 half 0
                                    returns ... for word 28 one cycle after the read``
bench without its line of macro     FAIL sim_store_probes: run test=workload gives no single
totals                              line of macro totals
no ``tb/cdec_store_probes.sv``      FAIL sim_store_probes: cannot read tb/cdec_store_probes.sv
sources unchanged, no Verilator     FAIL sim_store_probes: no verilator on the PATH
=================================== =========================================================

Not run
-------

Gate-level simulation (``gatesim``) was not run with the probes, and the own
check builds the RTL only. The earlier mutant builds with the probes in the
sign-off bench simulated the flattened Yosys netlist, in which the probes
found all ten macros and every mutant-free run passed, but the final netlist
was not tried. The script's own test of a swap above the limit was not seen
to fail, because the bench already fails such a run. The floor on
``PERF_SWAP_MAX`` in the bench without the probes is the check from before
the probes, and it was not run against a fault in this round.
Survivors 4 and 28 rest on the arguments above, not on a proof.

Survivors at the ports
----------------------

The RTL now registers the staging offsets, the range sets of a swap and the
decoder's rate step, which moved two survivors by a few lines. The mutant
check on these sources (``build/mut/so_mut0``, 174 s) gives the same six::

   OPEN  mutants      1 of 2 items passed, 174 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
           note: survivor 4 (all): rtl/cdec_base_range.sv:281: u_base_range.state[1] stuck at 1 in 'state == SIGN', ...
           note: survivor 8 (all): rtl/cdec_cdf_store.sv:32: u_cdf_manager.u_store.bank_we[1] stuck at 0 in '!bank_we[b]', ...
           note: survivor 13 (all): rtl/cdec_stream_buffer.sv:31: the value after 'skid_valid_next = 1'b1;' inverted ..., in the logic of u_load_buffer.skid_valid_next
           note: survivor 15 (all): rtl/cdec_clock_gate.sv:10: ...clk inverted at pin CLK of u_recon.remainder_slot[3].gate.u_icg
           note: survivor 28 (all): rtl/cdec_symbol_decoder.sv:246: u_bitstream.window[0] stuck at 1 in '~window', ...
           note: survivor 29 (all): rtl/cdec_cdf_manager.sv:721: bit 0 of a constant inverted in 'stage_state == STAGE_READ', ...

We looked for a legal input sequence that shows each of them at an output of
the block, and found none. The sign-off bench may only drive and observe the
ports, so the figure for the full draw stays at 24 of 30 and no test was added.
The reasons, read from the RTL and not proved, are these.

=========== ==================================================================
Survivor    Why no port sequence shows it
=========== ==================================================================
4           The sign pass is idle whenever the base-range pass is in
            ``PREPARE``, so taking its level-map request there changes no
            macro access. Only the level map's decode mask register changes,
            and in the cycle after a ``PREPARE`` cycle neither pass uses the
            map's read data (no slot has started, and the sign pass is not in
            ``CHECK``).
8           Half 1 of bank 1 is enabled on every access of the bank, so a load
            beat for bits 63:0 of a word also writes bits 127:64. The next
            access of the bank is always the load beat for bits 127:64 of the
            same word, which puts them right. While the live region loads,
            nothing else uses it (a tile start waits for the load, and the
            save drains the other region). A load can only be cut by a main
            reset, and the next load then starts at beat 0 of a fresh image
            and writes every word again.
13          The load buffer drops a beat that arrives while its output entry
            waits. That entry waits only when the load engine refuses a beat,
            which needs its bank taken or its region not due for a load.
            During a load no swap or staging runs, the save region is the
            other one from the cycle the regions swap, and the port credit
            stops ``cdf_in`` after exactly 848 beats, so the skid entry is
            never filled.
15          Remainder slot 3 of the reconstruction unit takes the returning
            deferred-bit value at the falling edge of the cycle in which it
            returns, half a cycle early, and the value is the same. In that
            cycle the emit stage takes the returning value directly and not
            the slot, so in a simulation without delays no output moves. The
            slot would differ with ``scan_en`` high, which the specification
            allows in the shift mode only.
28          Bit 0 of the window enters the value only on a renormalization of
            16 bits. The decoded interval always contains the decoder value,
            so it is at least 1 and the shift is at most 15 (specification,
            Regions, load and save). The start of a tile takes bits 15:1 only.
29          A block's staging read becomes a write of the staging register's
            old words to the block's shared words. The register still takes
            the right words, because the macro returns the old word on a write
            and the read port still selects the bank of the last reload, which
            is always the block's bank. The block's write-back after its last
            sign covers the same words. In between, reloads read only words
            0 to 183, the save reads the other region, and the next block's
            staging waits for the write-back. Only a main reset ends a block
            without its write-back, and the live region is then loaded again
            from a fresh image before anything reads it.
=========== ==================================================================

Two experiments outside the repository back these readings. Neither is a
proof.

The sign-off bench, built with monitors on the design's internal signals
(``build/mut/b/mon``), played every run of design.json and also
``test=irregular_cdfs``, ``test=tile_starve`` and ``test=stress`` with seeds 3
and 4. Every run passed, and the monitors counted these events over the 16
runs.

=============================================================== ======
Event                                                           Count
=============================================================== ======
load beats held at the load buffer's output                     0
bank 1 load beats for bits 63:0                                 12296
of them, followed by another bank 1 access before bits 127:64   0
staging reads of a shared word                                  4827
reads of a staged word before the block wrote it back           0
``PREPARE`` cycles                                              4202
level-map read data used in the cycle after one                 0
renormalizations by 16 bits (largest shift seen: 15)            0
=============================================================== ======

In ``test=main_reset`` a main reset fell between a block's staging read and
its write-back, which is where survivor 29 leaves stale words in the store,
and no access read those words before a load had written them again.

The mutant netlist of ``build/mut/so_mut0`` was also built with a bench that
has one more test (``build/mut/b/exp``). It holds ``cdf_in`` for 300 cycles
right after the load beat for bits 63:0 of a chroma word. After word 7 it
resumes the load, and after word 7 or word 0 it cuts the load with a main
reset and plays ``short_b``.
Those three runs and the four extra runs above passed for the mutant-free
design and for each of the six survivors. Mutant 3, which the sign-off
catches, failed the held-load run with a wrong save beat, which shows that the
mutant selection took effect.

=========================== ===================== =====================
Draw                        Before                After
=========================== ===================== =====================
all (bar 26 of 30)          24 of 30              24 of 30
control (bar 14 of 20)      20 of 20              20 of 20
survivors of all            4 8 13 15 28 29       4 8 13 15 28 29
=========================== ===================== =====================

The mutant check was run again on the final sources (``build/mut/so_mut1``,
189 s), with the same result::

   OPEN  mutants      1 of 2 items passed, 189 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

The design, bench and coverage checks pass (``build/mut/so_dbc``)::

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 88 s
   PASS  coverage     3 of 3 items passed, 96 s

``scripts/sim_store_probes.sh`` passes on these sources and fails on copies
with survivor 8 or 29 applied::

   sources:   PASS sim_store_probes
   mutant 8:  ERROR at 558.750 ns: store bank 1 word 0 is written back without a read since its last write
              FAIL sim_store_probes: run test=workload: BENCH FAIL (1121 errors)
   mutant 29: ERROR at 1150.000 ns: store bank 0 word 195 is written back without a read since its last write
              FAIL sim_store_probes: run test=workload: BENCH FAIL (584 errors)

None of the six readings was proved with a formal tool, and the experiments
ran on RTL only. Reaching the bar of 26 with this draw needs a check that can
see the store's contents, such as the store probes, counted by the sign-off.

Gated macro clocks
------------------

The RTL now gates the clock of every SRAM macro to its accesses. Each
macro's clock pin is driven by a ``cdec_clock_gate`` enabled by the macro's
``ce`` (``ren`` and ``wen`` for the two register files), with ``scan_en`` as
the test enable. The store probes were bound to that clock pin, so each
probe counted only the gated pulses, and the probe check failed in its first
cycle with the probe file unchanged (``build/probe2/oldprobe``)::

   ERROR at 1.250 ns: a macro probe missed clk edge 1
   ERROR at 67413.370 ns: the macro checks saw 0 store reads, 0 reload words and 0 class swaps in this run
   FAIL sim_store_probes: run test=workload: BENCH FAIL (3 errors)

Probing ``clk`` and the enable instead would count every edge again, but it
would report an access wherever ``ce`` is high, also where a gate stays
closed and the macro does nothing.

The probes now take the design's ``clk``, found upward by the top module's
name (``cdec.clk``), and the macro's own clock pins. At every ``clk`` edge a
probe counts the edge and reports an access only where the macro's clock pin
rose at that edge with ``ce_in`` high (``ren_in`` on ``rclk``, ``wen_in`` on
``wclk``), with the pins that the macro took at that rise. The gated clock
rises a delta after ``clk``, so the probe decides 1 ps after the edge.
``rdata`` is still the output just before the edge, which now holds through
gated cycles. A macro clock that rises anywhere but on a ``clk`` edge stops
the run with an error, because the macro would then take an access that the
bench cannot place in a cycle. The bench and its checks are unchanged.

The probe check passes on the gated RTL, with the same totals as before the
gating (``sh scripts/sim_store_probes.sh design.json build/probe2/final``,
100 s on four cores)::

   run test=workload: 3290 store reads, 66 class swaps, longest 41 cycles
   ...
   longest class swap 80 cycles of 980 measured, limit 136
   store reads followed for the one-cycle latency check: 60338 in 13 runs
   PASS sim_store_probes

========================== ======================= =======================
Probe check, gated RTL     Probe file before       Probe file after
========================== ======================= =======================
result                     FAIL in the first run   PASS
clk edges counted          gated pulses only       every edge
store reads followed       0                       60338 in 13 runs
class swaps measured       0                       980, longest 80 cycles
========================== ======================= =======================

Faults of the probe check on the gated RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every fault of the two tables above was planted again, now in the gated RTL,
together with five faults of the macro clock gates. ``scripts/probe_faults.py``
copies the sources into a scratch tree and plants every fault there, each
selected by a plusarg. The bench and the test cases are copied read-only and
left as they are, so the one bench fault (``+fault_no_totals``) goes into a
second copy of the bench under another name. ``scripts/probe_faults.sh``
plants the tree and runs the unchanged check on it, once without a fault and
once for each fault, from the repository root::

   sh scripts/probe_faults.sh build/faults/run

Each fault's run takes design.json with ``+FAULT`` added to every run and a
run of ``test=irregular_cdfs +FAULT`` added last. ``no_probe_file`` runs on a
tree without the probe file, and ``no_verilator`` with a PATH that holds the
other tools only. The script prints a line for each fault with the check's
result and first error. It exits non-zero unless the copy without a fault
passes and every fault fails, and a failure in the bench build counts as a
miss. The scratch folder defaults to ``build/probe_faults``. Because the
macro clocks are now gated, the model faults delay the read word by cycles of
the design's clock (``cdec.clk``) instead of the macro's.

The script's plants give the same RTL, macro models and bench copy as the
earlier plants of this table, which were made by a script outside the
repository. The probe file differs only in a comment of the committed file
and in the line that the skipped-edge fault is anchored to, which is now one
that the probe files before and after the gating share. Every fault failed
the check, and the copy without a plusarg passed (41 minutes on three cores)::

   none                   PASS   store reads followed for the one-cycle latency check: 60338 in 13 runs
   fault_store_late       FAIL   ERROR at 1098.750 ns: store bank 0 half 0 returns 0000000000000000 for word 28 ...
   ...
   fault_rate             FAIL   ERROR at 146730.625 ns: case irregular_cdfs: coefficient beat 0 (block 0, beat 0) is ...
   fault_store_late2      FAIL   ERROR at 1098.750 ns: store bank 0 half 0 returns 0000000000000000 for word 28 ...
   fault_no_totals        FAIL   FAIL sim_store_probes: run test=workload,fault_no_totals gives no single line of macro totals, ...
   no_probe_file          FAIL   FAIL sim_store_probes: cannot read tb/cdec_store_probes.sv
   no_verilator           FAIL   FAIL sim_store_probes: no verilator on the PATH
   ...
   fault_gate_extra_file  FAIL   [1099000] %Error: cdec_store_probes.sv:197: Assertion failed in ...file[1]...
   26 of 26 faults fail the probe check, the copy without a fault passes
   PASS probe_faults

The first error of every fault in that run is the one in the table, and the
later lines that the table quotes for ``+fault_half_addr`` and
``+fault_gate_write`` are in its logs too. The exit status of this run was not
printed.

================================== ======================================== ====================================================
Fault                              How planted                              First error of the probe check
================================== ======================================== ====================================================
none (the copy as planted)         no plusarg                               PASS, 60338 store reads in 13 runs, 980 class swaps,
                                                                            longest 80 cycles
store model a cycle late           ``fakeram_256x64`` model: ``rd_out`` is  store bank 0 half 0 returns 0000000000000000 for
                                   the read word delayed by one cycle of    word 28 one cycle after the read, the word holds
                                   ``cdec.clk`` (``+fault_store_late``)     00001e78b606ce54
register file a cycle late         ``fakeregfile_64x64`` model: the same    register file 1 returns 0000000000000000 for word 24
                                   for ``rdata_out`` (``+fault_file_late``) one cycle after the read, the word holds
                                                                            00000000000012e0
write-back data bit 0 flipped      manager: write-back ``bank_wdata`` XOR 1 store write-back of bank 0 word 28 is ...74a3cd63,
                                   (``+fault_wb_data``)                     the register files give ...74a3cd62
file 1 not read for write-back     manager: ``file_read[1]`` without        store write-back of bank 0 word 28 without a read of
                                   ``writeback_active``                     both register files the cycle before
                                   (``+fault_wb_noread``)
write-back base one word high      manager: ``writeback_addr`` starts at    write-back of bank 0 starts at word 29, not at the
                                   ``own_base + 1`` (``+fault_wb_addr``)    first word of a size class
reload base one word high          manager: ``reload_addr`` starts at       register files take reload word 0 (...) with no
                                   ``own_base + 1``                         store read of a size class's first word two cycles
                                   (``+fault_reload_addr``)                 before
reload register a cycle late       manager: ``reload_write``,               the same message for word 0
                                   ``reload_written`` and the reload gate's
                                   enable one register later
                                   (``+fault_reload_late``)
reload skips a word after word 5   manager: ``reload_addr`` steps by 2      reload word 6 is ..., but two cycles before bank 0
                                   after reload index 5                     read word 35 (read 1) and returned ...
                                   (``+fault_reload_skip``)
reload held 100 cycles             manager: ``reload_request`` low for 100  case workload: class swap of 141 cycles, from cycle
                                   cycles after a swap start                1231, above the specification's 136
                                   (``+fault_reload_wait``)
PERF_SWAP_MAX one high             manager: ``swap_cycles`` plus 1          case workload: PERF_SWAPS 66 and PERF_SWAP_MAX 42,
                                   (``+fault_swap_count``)                  the bench measured 66 swaps and 41 cycles at the
                                                                            macros
bank 0 reads without half 1        store: enable of bank 0 half 1 low on    a read of store bank 0 word 28 enables one macro
                                   reads (``+fault_half_read``)             only
half 1 write address bit 0 flipped store: ``addr`` XOR 1 on half 1 writes   case workload: result of block 0 is {0, 63},
                                   (``+fault_half_addr``)                   expected {1, 59}, then 2 ns later: the two macros of
                                                                            store bank 0 take different accesses in one cycle
mutant 29 of the earlier draw      manager: ``stage_reads`` compares with   store bank 0 word 195 is written back without a read
                                   ``STAGE_IDLE`` (``+fault_stage_write``)  since its last write
mutant 8 of the earlier draw       store: enable of bank 1 half 1 ignores   store bank 1 word 0 is written back without a read
                                   ``bank_we`` (``+fault_load_both``)       since its last write
probes look for ``bnk[``           probe file (``+fault_probe_names``)      the bench does not find exactly one probe on each of
                                                                            the 8 CDF store macros and the 2 working-CDF
                                                                            register files
probe skips an edge                probe file: bank 2 half 1 does not       a macro probe missed clk edge 5001
                                   report edge 5001 (``+fault_probe_edge``)
counter above 32 at the lower rate symbol decoder: ``count == 32`` for      the first ten runs pass, then ``test=corners`` in
                                   ``count > 31`` (``+fault_rate``)         its case irregular_cdfs: coefficient beat 0 (block
                                                                            0, beat 0) is ..., expected ...
store model two cycles late        ``fakeram_256x64`` model: delayed by two BENCH FAIL (10462 errors), the first as for one
                                   cycles (``+fault_store_late2``)          cycle
bench without the totals line      a second bench copy,                     FAIL sim_store_probes: run
                                   ``tb/cdec_tb_no_totals.sv``              test=workload,fault_no_totals gives no single line
                                   (``+fault_no_totals``)                   of macro totals
no probe file                      copy without ``tb/cdec_store_probes.sv`` FAIL sim_store_probes: cannot read
                                   (``no_probe_file``)                      tb/cdec_store_probes.sv
no Verilator                       sources unchanged, a PATH without        FAIL sim_store_probes: no verilator on the PATH
                                   ``verilator`` (``no_verilator``)
gate closed on odd-word writes     store RAM wrapper: the gate of bank 1    case workload: result of block 3 is {0, 27},
                                   half 0 also needs ``!(we && addr[0])``,  expected {0, 13}, then: write-back puts working word
                                   ``ce_in`` unchanged                      2 at bank 1 word 30, expected working word 1 at word
                                   (``+fault_gate_write``)                  29
gate closed one cycle in eight     store RAM wrapper: the gate of bank 0    a read of store bank 0 word 30 enables one macro
                                   half 1 is low when a 3-bit count of clk  only
                                   edges is 7 (``+fault_gate_cycle``)
read gate closed on word 38        register file wrapper: the read gate of  store write-back of bank 0 word 161 without a read
                                   file 1 also needs ``raddr != 38``        of both register files the cycle before
                                   (``+fault_gate_read``)
store clock rises off the edge     store RAM wrapper: the clock pin of bank run stopped by the probe: macro clock at
                                   2 half 0 is ORed with ``!clk && ce &&    ...bank[2].half[0]... rose 1 times since the last
                                   we`` (``+fault_gate_extra``)             clk edge, 0 of them at the edge of 47984.375 ns
write clock rises off the edge     register file wrapper: ``wclk`` of file  run stopped by the probe: macro clocks at
                                   1 is ORed with ``!clk && wen``           ...file[1]... rose 0 (rclk) and 1 (wclk) times since
                                   (``+fault_gate_extra_file``)             the last clk edge, 0 and 0 of them at the edge of
                                                                            1099.375 ns
================================== ======================================== ====================================================

The fault script was seen to fail on bad inputs. Given the probe file from
before the gating (``git show ea49a36:tb/cdec_store_probes.sv``, passed with
``-p``), the copy without a fault fails in its first cycle, and the script
stops with exit status 1 before it runs any fault (``build/faults/oldprobe``)::

   none                   FAIL   ERROR at 1.250 ns: a macro probe missed clk edge 1
   FAIL probe_faults: the copy without a fault gives FAIL, so no fault was run (see build/faults/oldprobe/work/none)

A fault name that has no plant (``fault_bogus``) stops it at the planting,
also with exit status 1. The result lines were tried in a copy of the
repository whose ``scripts/sim_store_probes.sh`` was replaced by a stand-in
that passes or fails by the name of the design file. A fault that passed, one
that failed in the Verilator build and one that ended without a result line
were each listed as not failing, and the script exited with status 1. With
two faults only (``no_probe_file no_verilator``) it passed and exited with
status 0.

Mutants on the gated RTL
~~~~~~~~~~~~~~~~~~~~~~~~

The mutant check on the gated RTL (``signoff run signoff/cdec.toml --only
mutants --out build/probe2/so_mutants``, 248 s on four cores)::

   OPEN  mutants      1 of 2 items passed, 248 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
           note: survivor 4 (all): rtl/cdec_base_range.sv:281: u_base_range.state[1] stuck at 1 in 'state == SIGN', ...
           note: survivor 13 (all): rtl/cdec_stream_buffer.sv:31: the value after 'skid_valid_next = 1'b1;' inverted ..., in the logic of u_load_buffer.skid_valid_next
           note: survivor 16 (all): rtl/cdec_clock_gate.sv:10: u_cdf_manager.u_store.bank[0].half[0].ram.u_clock_gate.clk inverted at pin CLK of u_recon.remainder_slot[3].gate.u_icg
           note: survivor 28 (all): rtl/cdec_symbol_decoder.sv:246: u_bitstream.window[0] stuck at 1 in '~window', ...
           note: survivor 29 (all): rtl/cdec_cdf_manager.sv:723: bit 0 of a constant inverted in 'stage_state == STAGE_READ', ...

The draw moved with the RTL. Survivor 8 of the earlier draw
(``bank_we[1]`` stuck at 0 in ``!bank_we[b]``, the enable of store bank 1
half 1) is no longer drawn. Mutant 11 now takes ``bank_wmask[3]`` stuck at 0
in the same expression, which the mutant tool reads as the enable of that
macro's clock gate, and ``test=ring_reset`` catches it. Survivor 15 of the
earlier draw is now number 16. It is the same change, and the main clock net
has a new name in the flattened design. Mutants 8 to 10 and 15 are the
earlier 9 to 11 and 16 under new numbers. No mutant survives that did not
survive before. In the control draw, two new mutants of the store's gate
enables were proved equivalent and drawn again, and the draw stays at 20 of
20.

The probe check catches survivor 29 (``+fault_stage_write`` above). The other
four change nothing at the store or register-file pins, so the probes cannot
show them. The readings of survivors 4, 13 and 28 in the table of survivors
above concern logic that the gating does not change, and we did not read them
again. For survivor 16 we read the recon unit again with the gated
deferred-bit macros. Slot 3 takes the returning word at the falling edge in
the middle of the cycle where it returns. The deferred-bit macro's output
changes only at a rising edge that accesses the macro, so that word is still
on ``read_half`` at the next rising edge, and in that cycle the emit stage
takes ``read_half`` directly and not the slot. This is read from the RTL and
not proved.

=========================== ======================= ===============================
Draw                        Before the gating       Gated macro clocks
=========================== ======================= ===============================
all (bar 26 of 30)          24 of 30                25 of 30
control (bar 14 of 20)      20 of 20                20 of 20
survivors of all            4 8 13 15 28 29         4 13 16 28 29
caught by the probe check   8 29                    29
run                         ``build/mut/so_mut1`` ``build/probe2/so_mutants``
=========================== ======================= ===============================

The figure stays below the bar of 26, so the pending row for the full draw
stays, with the new figure and survivors.

Not run on the gated RTL
~~~~~~~~~~~~~~~~~~~~~~~~

The probe check was run on RTL only. In a flattened netlist the macros and the
top module keep their names, so ``cdec.clk`` and the bindings should resolve
there too, but that was not tried. The probes decide 1 ps after each ``clk``
edge, which holds only while the clock gates have no delay, as in the RTL and
in zero-delay netlist simulation. ``scripts/probe_faults.sh`` is not part of
``flow/signoff.sh`` or the Makefile, and it plants the sources of the working
tree, not those of a commit. The check script's own test of a swap above the
limit was not seen to fail on its own, because the bench fails first
(``+fault_reload_wait``), and the two stray-rise faults stop the run at the
probe, so it was not tried whether the bench's other checks would have seen
them. Survivors 4, 13, 16 and 28 rest on readings, not on a proof.

Ring node pairs (release 1.2)
-----------------------------

The ring node's registers became falling and rising edge pairs (design
review R32), which moved the control draw. We ran the check again on the RTL
of b0c3fd1 (``build/signoff/mut``, ``-j 4``, patience 3).

=========================== ======================= ===============================
Draw                        Gated macro clocks      Ring node pairs
=========================== ======================= ===============================
all (bar 26 of 30)          25 of 30                25 of 30
control (bar 14 of 20)      20 of 20                19 of 20
survivors of all            4 13 16 28 29           4 13 16 28 29
survivors of control        none                    106
=========================== ======================= ===============================

Survivor 106 holds ``skid_valid_fall`` at 0 after its reset branch, so the
skid register never holds a packet. A packet reaches the skid only when a
packet for another node arrives while the output register is full, or when a
second request for this node arrives while the first is held. The bench
sends its requests one at a time, and its pass-through test sends a request
and two packets for other nodes back to back, which by our reading each find
the output register free, since the request's answer comes several cycles
later. No bench run fills the skid, while the check's own search shows the
difference at an output after 12 cycles. The bench is locked, so no test was
added, and the survivor is a listed miss of the bench.

The verdicts in ``mutants/mutants.csv`` are "survived" for 4, 13, 16, 28 and
29. For 16 the equivalence proof ended with a difference (SATISFIABLE) at
once. For 4, 13, 28 and 29 both the proof and the search for a difference
at the outputs left empty logs: each runs under a CPU limit
(``prlimit --cpu=20`` for the proof, 15 for the search) and ended there
without a result. A run with patience 12 in signoff/cdec.toml
(``build/signoff/mut12``) gave every proof the same 20 s of CPU and the same
verdicts, so patience does not reach these limits, and it was set back to 3.
Whether those four survivors are equivalent therefore stays undecided.
