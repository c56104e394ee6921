# Soure-CDEC

Soure-CDEC is the AV1 transform-coefficient decoder of an 8K video decoder
SoC, one copy in each of its four tile decoders. For every transform block it
takes a command from the block-syntax decoder, decodes the end of block,
levels, signs and Golomb remainders from the tile's arithmetic-coded
coefficient substream, and sends signed levels to the inverse transform, four
per cycle. It is one flat hardened block, `cdec`, on ASAP7 with its main clock
at 800 MHz, about 50,000 standard cells and 14 SRAM macros.

![Routed layout, M2 to M7](runs/cdec_routed.png)

## Targets and measured results

Release 1.1 gates the clock of every SRAM macro to its accesses, builds the
`clk` tree to the specification's targets, repairs hold after routing to
10 ps, and hands off SDC files that stand alone. Its clean-checkout build
is running at the time of this commit, so the table still gives the
sign-off of the 1.0 layout (commit e2d5980, `build/signoff_results`, and the
release build of 1201b57, which gave the same figures), and the figures of
1.1 measured so far are listed below it. SRAM paths rest on typical-only
views and are estimates. The block is **not signed off**: mutants and
record stay open.

| Target | Required | Measured | Commit, run | State |
|---|---|---|---|---|
| Setup at SS, 800 MHz, both modes | no violation | +26.0 ps worst (func, SS), shift +462 ps | e2d5980, `build/signoff_results` | met |
| Hold at every corner, both modes | no violation | +2.6 ps FF, +12.0 ps TT, +18.0 ps SS | e2d5980, `build/signoff_results` | met |
| Slew, load, port buffers | kit limits, a buffer at every input | electrical 13 of 13 items pass | e2d5980, `build/signoff_results` | met |
| Clock slew | 60 ps | 50.6 ps worst | e2d5980, `build/signoff_results` | met |
| IR drop | at most 2.5% per rail | 1.35% VDD, 1.60% VSS (11.2 mV at a level-map macro) | e2d5980, `build/signoff_results` | met |
| DRC, LVS, routing layers | clean, M2 to M7, every third M7 track free | drc, lvs and routing pass; router 0 markers | e2d5980, `build/signoff_results`; `route-e2d5980` | met |
| RTL against layout | equiv and rtl pass | equiv and rtl pass (1 of 15,945 points on random cycles) | e2d5980, `build/signoff_results` | met |
| Throughput | `cycles_per_symbol` at most 2.0 | 2.000, no forwarding stall | e2d5980, `build/signoff_results` (bench) | met |
| Class swap | at most 136 cycles | 41 across banks, 80 in one bank; every swap measured at the macros by `scripts/sim_store_probes.sh` (longest 80) | e2d5980, `build/signoff_results` | met |
| Function | bench, coverage, mutants, gate simulation | bench 12 of 12 runs, coverage 98.7% lines, gatesim pass, mutants 24 of 30 (bar 26) | e2d5980, `build/signoff_results` | open: mutants pending |
| Size | about 50,000 standard cells as placed, 10 to 14 macros | 51,571 cells after route (`LOOKAHEAD` 2), 45,408 at synthesis, 14 macros | e2d5980, `build/signoff_results` | met (estimate, see below) |
| Utilization and outline | 52% at the start, 3:2, frozen at RTL freeze | die 201.042 x 133.920 um (26,923.5 um2, 1.5012); 50.5% at the floorplan, 53.8% with the routed cell area | e2d5980, `build/signoff_results` (goals pass) | met (see below) |
| Vt mix | SLVT at most 28% of cells | 1.1% (545 cells) | e2d5980, `build/signoff_results` (check_vt) | met |
| Power | reported | 61.1 mW on the workload | e2d5980, `build/signoff_results` | reported |
| M7 reserved tracks | every third track free, the rest usable | 1,047 reserved tracks free, 2.1% of the free track length used (views/cdec_m7_tracks.rst) | e2d5980, `make views` | met |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | built by `make views` from `7_eco`; committed at 1201b57 | e2d5980, `build/views` | met |

Figures of 1.1 so far, each on a database of the new RTL before its ECO:

* Power on the workload: 31.24 mW against the 1.1 target of at most 40 mW
  (1.0: 61.14 mW), on the finish database of the first gated layout
  (route-ea49a36, `signoff run --only power -D final=6_final`).
* Clock tree on the finish database of route-69f4e47 with its own
  extraction (`scripts/check_clocks.tcl`): register skew 54.2 ps at SS
  (target 80) and 48.1 ps at FF (target 60), insertion 373.5 ps (target
  400), `ring_clk` skew 8.5 ps (target 40), SRAM pins up to 46.5 ps after
  the register mean (target 40; `make eco` moves the gates of that pin,
  runs/clock_tree.rst).
* CI: a fresh clone of cd709ed run through `.ci/run` with an empty HOME
  gave 6 passed, 0 failed in about 28 minutes.

`LOOKAHEAD` is 2. At depth 4 the block placed at 48,182 cells before the clock
tree and hold repair, and each position of look-ahead costs about 375 cells,
so depth 2 comes nearest to the planned 50,000 placed cells; the specification
records the counts. The cell count is an estimate of the plan and no cell was
added to reach it.

The 52% utilization sized the outline at RTL freeze (commit 20cb24e). The
second review of the plan (design review R18 to R23, commit 6bffc3c) and the
rtl fix (e2d5980) then changed the RTL, each for a failing test or check,
and made the netlist smaller. The outline was kept, as the die-area goal requires, and
the floorplan check now judges the frozen outline and prints the utilization
(specification, Floorplan).

Closed, with the figures of the table: setup and hold at every corner in
both modes, slew, load and port buffers, clock slew, IR drop, DRC, LVS and
the routing layers with every third M7 track free, RTL against layout,
throughput, the class swap, size, outline, the Vt mix and the hand-off views.

Open items, each with its reason (signoff/pending has a row for each):

* Mutants: 25 of 30 on the gated RTL against a bar of 26 (1.0: 24 of 30),
  after three attempts (the store probes, the `irregular_cdfs` case, and
  port-only tests with held and reset-cut loads; runs/mutants.rst). Survivor
  29 is caught by the store probes of `scripts/sim_store_probes.sh`, which
  the sign-off bench cannot carry because a bench may not reach inside the
  design. No legal port sequence was found for the other four (4, 13, 16,
  28), and the arguments are read from the RTL, not proved. The bench and
  the test cases are locked, so no test can be added there.
* record: runs/signoff.csv is written only by a passing run.

The own checks of `flow/signoff.sh` ran on `7_eco` in the same run and pass:
check_cells, check_vt, check_clocks, check_m7, memory_list, check_floorplan,
sim_reset_x, sim_store_probes (longest class swap 80 cycles) and
sim_scan_shift (4,846 flops on 24 chains).

Known weaknesses: the sign-off bench does not see the store latency or each
swap's length, which only the own probe check measures; the probe check
assumes clock gates without delay in simulation and was run on the RTL
only; a ring reset drops packets that are passing through (interface,
Resets); the rtl check's count of points on random cycles has varied
between runs; the three SPEF views are one extraction, since the platform
has one RC rule set; the hand-off SDC check compares the project's own port
timing of the two SDCs, not sign-off's reports, and fails if sign-off's
extraction ever differs from the views'; and the clock-tree steps after the
tree builder (late leaves, delay buffers, SRAM gates) are placed by a
script from placement estimates, so routing can still move an SRAM pin past
its target, which the ECO then corrects.

## Release 1.0

Release 1.0 is the layout of commit e2d5980 with the views of 1201b57. From
a fresh clone of 1201b57 with `build/` empty, `make signoff` rebuilt every
stage, the views and the whole sign-off run in one go, in about 103
minutes. It ended **SIGNOFF OPEN** (27 passed; open: mutants, record), and
all 10 own checks passed (runs/release_1.0.rst). It reproduced the layout,
the views and every figure of the table above. `signoff run
signoff/cdec.toml --release` on that build ended **SIGNOFF FAIL** (27
passed; failed: mutants, record), since the release bars allow no pending
row. The lock check had nothing to compare in the clone and passes in the
working checkout.

Figures of the release build: setup +26.0 ps at SS, hold +2.6 ps
at FF, IR drop 1.35% and 1.60%, clock slew 50.6 ps, 51,571 cells on a die of
201.042 x 133.920 um, and 61.1 mW on the workload. The release is **not
signed off**. These items are open:

* Mutants: 24 of 30 against a bar of 26 (see above and signoff/pending).
* record: runs/signoff.csv can only be written by a passing run.

## Hand-off views

`make views` builds every view from the final database
(`build/flow/results/asap7/cdec/base/7_eco.odb`, or the stage that
`CDEC_FINAL` names) into `build/views`:

| View | Files in `build/views` | Committed in views/ |
|---|---|---|
| layout | `cdec.gds` | no |
| abstract | `cdec.lef` | yes |
| timing models, SS, TT, FF | `cdec_slow.lib`, `cdec_typical.lib`, `cdec_fast.lib` | yes |
| netlist | `cdec.v` | no |
| parasitics, SS, TT, FF | `cdec_slow.spef`, `cdec_typical.spef`, `cdec_fast.spef` | no |
| constraints, func and shift, one file per corner | `cdec_func_ss.sdc`, `cdec_func_tt.sdc`, `cdec_func_ff.sdc`, `cdec_shift_ss.sdc`, `cdec_shift_tt.sdc`, `cdec_shift_ff.sdc` | yes |
| memory list | `cdec_memories.rst` | yes |
| M7 track usage | `cdec_m7_tracks.rst` | yes |
| port figures | `cdec_ports.rst` | in doc/integration.rst |

The platform has one set of RC rules, so the three SPEF files are the same
extraction. Each hand-off SDC is written from the final database in a session
of its corner, with every port budget counted from the register that
sign-off itself takes as the mean clock arrival at that corner, and reads in
OpenSTA with no other file. The stage times every port with it and with the
source SDC of constraints/ and fails if any slack differs by more than
0.5 ps; `make check-handoff-sdc-fault` shows that check failing on a damaged
copy. The source SDCs need the sign-off command's Tcl file and serve the
project's own flow. Every sign-off run checks that the files in views/ equal the ones just built,
so after a layout change they are refreshed with `make views` and
`cp build/views/cdec.lef build/views/cdec_*.lib build/views/cdec_*.sdc build/views/cdec_memories.rst build/views/cdec_m7_tracks.rst views/`.
The first line of each names the database it came from. To try the scripts
on another database, `CDEC_FINAL_ODB=path bash flow/views.sh folder` takes
any database, and `CDEC_ESTIMATE=1` lets it be a placed one, on parasitics
estimated from the placement; the first lines then say so, and the run stops
at the missing GDS.

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | specification: decoding procedure, memories, clocks, budgets, floorplan |
| doc/interface.rst | ports, command and ring formats, registers, resets, ordering |
| doc/integration.rst | integration notes: pins, port figures, resets, scan, power, reserved tracks, views |
| views/ | committed hand-off views: abstract, timing models, constraints per mode and corner, memory list, M7 track usage |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| runs/README.rst | table of flow and sign-off runs, with a record of each |

## Building and testing

Tools: the installed `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and Python 3. Nothing else is fetched.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the withdrawn-macro check, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan target check with its damaged copy |
| `make synth`, `make floorplan`, `make place` | flow stages; each reruns only when the content of its inputs changed |
| `make cts`, `make grt`, `make route`, `make finish`, `make eco` | back end to GDS and the scripted ECO stage |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, memory list, M7 track usage |
| `make signoff` | every stage from a clean checkout and the views, then `signoff run signoff/cdec.toml` and the own scripts |
| `scripts/sim_store_probes.sh` | the bench runs with probes on the CDF store and working-CDF macros, which time every class swap and check the store's one-cycle read latency (an own check, because the sign-off bench must not reach inside the design) |
| `make probe-faults` | the probe check's fault record: it must pass on the sources and fail on each of 26 planted faults (about 40 minutes) |
| `make check-handoff-sdc-fault` | the views stage's SDC comparison, which must fail on a damaged copy of a hand-off SDC |
| `scripts/power_table.py BEFORE AFTER` | power by part and by macro from two sign-off runs, as in runs/release_1.1.rst |
| `$PYTHON_EXE scripts/layout_picture.py GDS PNG` | the layout picture of runs/ (M2 to M7), with KLayout's Python module |
| `python3 model/gen_cases.py` | regenerates the testbench cases in tests/cases |
| `python3 model/selftest.py` | reference model and encoder round trips |

`build/` holds every result and is never committed. A fresh clone of commit
df97853, run through `.ci/run` with an empty HOME, gave 6 passed, 0 failed in
about 24 minutes; the commits after it change only documents.
