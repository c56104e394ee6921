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

Release 1.2 removes most of the hold delay cells at their causes. Every
register of the ring node is now a pair whose falling edge takes the next
state (design review R32, commit b0c3fd1), so the 300 ps hold uncertainty of
`ring_clk` no longer needs delay cells inside the node, and the `clk` scan
chains are ordered on the built clock tree before hold repair (R33).
`scripts/hold_cells.tcl` counts the delay cells by domain and endpoint kind
and fails above 2,000 (runs/hold_cells.rst).

The release build is a fresh clone of 68988e5, which carries the clock-tree
flow of afb05b2 (design review R35: `BUFx6f` register leaf drivers, SRAM
clock gates on early parents, no leaf balancing), run with `build/` empty
on a new machine (`clean-afb05b2`, runs/release_1.2.rst, Release build).
Its views are committed in 0cf77fd. Its `make signoff` ended **SIGNOFF
OPEN** (27 passed; open: mutants, record), with the own checks 12 of 12.
`signoff run --release` on the same build ended **SIGNOFF FAIL** (27
passed; failed: mutants at 83.3% against 85%, and record), since the
release bars let no pending row hold a miss. Every target of 1.2 is met on this layout: hold delay
cells, power, scan, hold and every clock-tree target. Release 1.2 is **not
signed off**: mutants (25 of 30 against a bar of 26, carried from 1.1) and
record stay open in signoff/pending. The rows marked 1.2 are this build's;
the two earlier clean builds (b0c3fd1 and d540578) are in
runs/release_1.2.rst. The rows after the 1.2 rows are release 1.1's, from
its clean build (`clean-b1b4622`, runs/release_1.1.rst). SRAM paths rest on
typical-only views and are estimates.

| Target | Required | Measured | Commit, run | State |
|---|---|---|---|---|
| Hold delay cells (1.2) | at most 2,000 for the block | 1,603 (1.1: 5,298): `clk` 1,156, `ring_clk` 447 | afb05b2, clean-afb05b2 (hold_cells) | met |
| Power on the workload (1.2) | no higher than 31.25 mW | 30.60 mW: clock 2.56, sequential 2.86, combinational 1.83, leakage 1.87, macros 23.35 mW | afb05b2, clean-afb05b2 | met (third attempt; 31.32 and 31.30 mW before) |
| Scan (1.2) | every flop on a chain, longest at most 215 | 4,991 flops on 24 chains, longest 214 (`clk`); ring chains 148 flops each; sim_scan_shift on the routed netlist | afb05b2, clean-afb05b2 (check_floorplan, sim_scan_shift) | met |
| Hold at every corner and mode (1.2) | at least +5 ps | +10.1 ps FF, +19.4 ps TT, +30.6 ps SS, both modes | afb05b2, clean-afb05b2 | met |
| Setup at SS, 800 MHz (1.2) | no violation | +15.3 ps (func), +192.5 ps (shift) | afb05b2, clean-afb05b2 | met |
| Clock tree (1.2) | the specification's targets (Clock tree) | register skew 77.1 ps SS (target 80), 59.5 ps FF (60); insertion 380.7 ps (400); `ring_clk` skew 5.0 ps; SRAM pins 7.8 ps before to 30.1 ps after the register mean (40); gates at most 14.6 um from their pins | afb05b2, clean-afb05b2 (check_clocks) | met (0.5 ps margin on the FF skew) |
| Port buffers (1.2) | a buffer at every input | electrical 13 of 13 | afb05b2, clean-afb05b2 | met |
| IR drop, clock slew, DRC, LVS, layers (1.2) | as 1.1 | IR 0.83%, clock slew 45.2 ps (60), drc, lvs, routing and grid pass, router 0 markers | afb05b2, clean-afb05b2 | met |
| Function (1.2) | bench, coverage, equiv, rtl, gate simulation, mutants | bench 16 of 16, coverage 98.7% lines, equiv, rtl and gatesim pass, mutants 25 of 30 (bar 26), control draw 19 of 20 (95%) | afb05b2, clean-afb05b2 | open: mutants pending |
| Size (1.2) | about 50,000 standard cells as placed | 48,547 cells after route (`LOOKAHEAD` 2), 6,194.58 um2 of cells, 46,154 at synthesis | afb05b2, clean-afb05b2 | estimate, see below |
| Setup at SS, 800 MHz, both modes | no violation | +16.1 ps worst (func, SS), shift +473 ps | b1b4622, clean-b1b4622 | met |
| Hold at every corner, both modes | no violation | +7.8 ps FF, +17.3 ps TT, +26.6 ps SS | b1b4622, clean-b1b4622 | met |
| Hold margin (1.1) | at least +5 ps at every corner | +7.8 ps at FF (1.0: +2.6 ps) | b1b4622, clean-b1b4622 | met |
| Power on the workload (1.1) | at most 40 mW | 31.25 mW (1.0: 61.14 mW), macros 23.36 mW | b1b4622, clean-b1b4622 | met |
| Clock tree (1.1) | the specification's targets (Clock tree) | register skew 55.9 ps SS, 46.4 ps FF; insertion 383.9 ps; `ring_clk` skew 8.5 ps; SRAM pins 1.9 ps before to 30.2 ps after the register mean; gates at most 21.2 um from their pins | b1b4622, clean-b1b4622 (check_clocks) | met |
| Slew, load, port buffers | kit limits, a buffer at every input | electrical 13 of 13 items pass | b1b4622, clean-b1b4622 | met |
| Clock slew | 60 ps | 26.1 ps worst | b1b4622, clean-b1b4622 | met |
| IR drop | at most 2.5% per rail | 0.84% worst | b1b4622, clean-b1b4622 | met |
| DRC, LVS, routing layers | clean, M2 to M7, every third M7 track free | drc, lvs and routing pass; router 0 markers | b1b4622, clean-b1b4622 | met |
| RTL against layout | equiv and rtl pass | equiv and rtl pass | b1b4622, clean-b1b4622 | met |
| Throughput | `cycles_per_symbol` at most 2.0 | 2.000, no forwarding stall | b1b4622, clean-b1b4622 (bench) | met |
| Class swap | at most 136 cycles | 41 across banks, 80 in one bank; every swap measured at the macros by `scripts/sim_store_probes.sh` (longest 80) | b1b4622, clean-b1b4622 | met |
| Function | bench, coverage, mutants, gate simulation | bench 16 of 16 items, coverage 98.7% lines, gatesim pass, mutants 25 of 30 (bar 26) | b1b4622, clean-b1b4622 | open: mutants pending |
| Size | about 50,000 standard cells as placed, 10 to 14 macros | 51,581 cells after route (`LOOKAHEAD` 2), 45,617 at synthesis, 14 macros | b1b4622, clean-b1b4622 | met (estimate, see below) |
| Utilization and outline | 52% at the start, 3:2, frozen at RTL freeze | die 201.042 x 133.920 um (26,923.5 um2, 1.5012); 54.1% with the routed cell area | b1b4622, clean-b1b4622 (goals pass) | met (see below) |
| Vt mix | SLVT at most 28% of cells | check_vt passes | b1b4622, clean-b1b4622 | met |
| M7 reserved tracks | every third track free, the rest usable | check_m7 passes (views/cdec_m7_tracks.rst) | b1b4622, clean-b1b4622 | met |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and corner | built by `make views` from `7_eco`, committed at b1b4622; rebuilt 12 of 12 | b1b4622, clean-b1b4622 | met |

`LOOKAHEAD` is 2. At depth 4 the block placed at 48,182 cells before the clock
tree and hold repair, and each position of look-ahead costs about 375 cells,
so depth 2 came nearest to the planned 50,000 placed cells at 1.1 (51,581);
the specification records the counts. With 3,695 fewer delay cells the 1.2
layout places at 48,547 cells, below the planned 50,000 with `LOOKAHEAD` at
2. The cell count is an estimate of the plan and no cell was added to reach
it.

The 52% utilization sized the outline at RTL freeze (commit 20cb24e). The
second review of the plan (design review R18 to R23, commit 6bffc3c), the
rtl fix (e2d5980) and the SRAM clock gates (ea49a36) then changed the RTL,
each for a failing test, check or target. The outline was kept, as the
die-area goal requires, and the floorplan check judges the frozen outline
and prints the utilization (specification, Floorplan).

Open items of 1.2, each with its reason:

* Mutants: the control draw moved with the ring change to 19 of 20 (bar
  14). Survivor 106 holds the ring skid empty, and the locked bench never
  fills the skid (runs/mutants.rst). It is a listed miss of the bench.
* The ECO of the first 1.2 clean build stopped on a router error
  (DRT-1231, no access point for the scan input of
  `u_cdf_manager.eob_word[109]`) after its hold repair had added three
  buffers and legalization had moved four cells by at most 1.1 um; commit
  47c0424 drops such a round. Whether the flop was one of the moved cells
  was not looked into. The ECO rounds of the later builds routed to 0
  markers.

Closed in the release build, after two clean builds that missed them
(runs/release_1.2.rst): the `clk` register skew at SS and the insertion
(80.8 ps and 401.8 ps in the second build, 77.1 ps and 380.7 ps now), and
power (31.32 and 31.30 mW, now 30.60 mW). The clock network takes 2.56 mW
against 3.22 mW at 1.1, mostly from the `BUFx6f` register leaf drivers. The
FF register skew is met with 0.5 ps of margin (59.5 ps against 60), and
the clock slew rose to 45.2 ps (29.0 ps in the second build, limit 60). The
ECO ran its three rounds in the release build, the first moving the two
clock gates of `u_cdf_manager.file[1]` one level up (+15.3 ps setup and
+10.0 ps hold after the third, on its own extraction).

Open items carried from 1.1, each with its reason:

* Mutants: 25 of 30 on the gated RTL against a bar of 26 (1.0: 24 of 30),
  after three attempts (the store probes, the `irregular_cdfs` case, and
  port-only tests with held and reset-cut loads; runs/mutants.rst). Survivor
  29 is caught by the store probes of `scripts/sim_store_probes.sh`, which
  the sign-off bench cannot carry because a bench may not reach inside the
  design. No legal port sequence was found for the other four (4, 13, 16,
  28), and the arguments are read from the RTL, not proved. The bench and
  the test cases are locked, so no test can be added there. signoff/pending
  has the row.
* record: runs/signoff.csv is written only by a passing run (signoff/pending).

The hold margin and the SRAM clock pin, open in the first release build
(7eb5495: +2.4 ps at FF, one pin 46.5 ps late), are closed by the ECO of
07797da. Its incremental route had stopped at about 145 markers in every
ECO tried: they were the full route's wires of the 52 clock nets with the
tree's double-spacing rule, clean against the deck but closer than the rule,
which the incremental route could not move. The ECO now routes with the
rule lifted and runs a second round on the first round's extraction
(runs/eco.rst).

The own checks of `flow/signoff.sh` ran on `7_eco` in the same run: 11 of
11 pass (check_clocks, check_clocks_fault, check_cells, check_vt, check_m7,
memory_list, check_floorplan, sim_reset_x, sim_store_probes with the longest
class swap 80 cycles, and sim_scan_shift with 4,846 flops on 24 chains;
runs/release_1.1.rst).

Known weaknesses: the sign-off bench does not see the store latency or each
swap's length, which only the own probe check measures; the probe check
assumes clock gates without delay in simulation and was run on the RTL
only; a ring reset drops packets that are passing through (interface,
Resets); the rtl check's count of points on random cycles has varied
between runs; the three SPEF views are one extraction, since the platform
has one RC rule set; the hand-off SDC check compares the project's own port
timing of the two SDCs, not sign-off's reports, and fails if sign-off's
extraction ever differs from the views'; the clock-tree steps after the
tree builder are placed by a script from placement estimates, so routing
can move an SRAM pin past its target, which the ECO then repairs by moving
the gate one level up; the ECO times its three corners on one extraction,
not on sign-off's SPEF, in a clean build; and the ECO's first round is
timed before its moved clock gates have wires, which its second round
exists to correct.

## Release 1.2

The 1.2 layout is the clean build of the afb05b2 flow (runs/release_1.2.rst,
Release build), whose views are committed in 0cf77fd. `make signoff` ended
**SIGNOFF OPEN** (27 passed; open: mutants, record), the own checks 12 of
12, and `signoff run --release` ended **SIGNOFF FAIL** (27 passed;
failed: mutants at 83.3% against 85%, and record), since the release bars
let no pending row hold a miss. Against 1.1 the hold delay cells fell from
5,298 to 1,603, the placed cells from 51,581 to 48,547, the cell area from
6,533.88 to 6,194.58 um2 and the power on the workload from 31.25 to
30.60 mW. Setup is +15.3 ps, hold +10.1 ps at FF, the scan chains hold at
most 214 flops, every input has its buffer and every clock-tree target is
met. Open: mutants and record, each with its reason above. The first clean
build (b0c3fd1) ended SIGNOFF FAIL on the buffer of `scan_in[23]`, with
power 31.32 mW and chain 23 at 296 flops; the second (d540578) ended SIGNOFF
OPEN with power 31.30 mW and the `clk` register skew at SS and the
insertion 0.8 ps and 1.8 ps over their targets.

## Release 1.1

Release 1.1 is the layout of b1b4622 built from a clean checkout: a fresh
clone with `build/` empty, on a new machine, ran `make signoff` from the
RTL to the sign-off run (five hours at eight threads). It ended **SIGNOFF
OPEN** (27 passed; open: mutants, record), with the own checks 11 of 11,
the views equal to the committed ones (rebuilt 12 of 12) and every figure
equal to the second release build's, whose views b1b4622 committed.
`signoff run --release` on the same build ended **SIGNOFF FAIL** (27
passed; failed: mutants at 83.3% against 85%, and record), since the
release bars let no pending row hold a miss.
runs/release_1.1.rst gives the builds, their sign-off output and the power
and clock-tree tables.

Figures of the release build: setup +16.1 ps at SS, hold +7.8 ps at FF,
IR drop 0.84%, clock slew 26.1 ps, 51,581 cells on a die of
201.042 x 133.920 um, 31.25 mW on the workload, of which 23.36 mW in the
macros (1.0: 53.16 mW), and every clock-tree target met (register skew
55.9 ps at SS, SRAM pins within 30.2 ps of the register mean). The release
is **not signed off**. These items are open: mutants (25 of 30, bar 26) and
record, each with its reason above.

The first release build (7eb5495) ended SIGNOFF OPEN with setup +4.7 ps,
hold +2.4 ps and one SRAM clock pin 46.5 ps late, since its ECO could not
route its changes (runs/release_1.1.rst, First build).

Release 1.0 (commit 4baee9f, layout of e2d5980) ended SIGNOFF OPEN with
setup +26.0 ps, hold +2.6 ps and 61.1 mW (runs/release_1.0.rst).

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
da8d5c5, run through `.ci/run` with an empty HOME, gave 6 passed, 0 failed
in 11 minutes on the release build's machine (flow through placement 484 s,
the function checks 534 s).
