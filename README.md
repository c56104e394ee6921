# Soure-CDEC

Soure-CDEC is the AV1 transform-coefficient decoder of an 8K video decoder
SoC, one copy in each of its four tile decoders. For every transform block
it takes a command from the block-syntax decoder, decodes the end of block,
levels, signs and Golomb remainders from the tile's arithmetic-coded
coefficient substream, and sends signed levels to the inverse transform,
up to four per cycle. It is one flat hardened block, `cdec`, on ASAP7 with
its main clock at 800 MHz, about 48,000 standard cells and 14 SRAM macros.

![Placement of the release 1.5 layout](runs/cdec_routed.png)

The picture is the placement of the release 1.5 layout (`7_eco` of run
rel16-1ef3c87): the CDF store below the north edge, the working CDFs in the
middle, the level maps and deferred bits along the south-east edge, and the
65 spare-cell groups in red.

## Targets and results

Release 1.5 mends the two faults of the 1.4 layout in the flow: every walk
of a cone or chain in the flow and its checks goes to its end, so no chain
ends on a synchronizer's first stage, and the ECO plans moves for any
`clk` branch whose registers all come more than 30 ps from the mean. The
RTL is that of 1.4. Every figure below comes from the build of 1309db1 in a
fresh clone with an empty build folder, with the ECO and views of 1ef3c87
(run rel16-1ef3c87, runs/release_1.5.rst), and from the steps of
`flow/signoff.sh` on it at 81ea2e3, whose layout inputs are those of
1ef3c87. The views in views/ (81ea2e3) are this build's. SRAM paths rest on
typical-only views and are estimates. Earlier releases are in
runs/history.rst.

| Target | Required | Release 1.5 (1ef3c87, rel16-1ef3c87) |
|---|---|---|
| Setup at SS, 800 MHz | no violation | +21.4 ps func, +165.9 ps shift (slack) |
| Hold at SS, TT and FF, both modes | at least +5 ps | +10.2 ps FF, +22.1 ps TT, +34.5 ps SS (slack) |
| `clk` register skew at FF | 60 ps, and 3 ps under it | 48.4 ps (check_clocks) |
| `clk` register skew at SS | 80 ps, and 3 ps under it | 64.5 ps (check_clocks) |
| `clk` insertion at SS (latest register) | 400 ps | 384.7 ps (check_clocks) |
| SRAM clock pin against the register mean | 40 ps either way | 17.1 ps before to 15.6 ps after (check_clocks) |
| `ring_clk` register skew at SS | 40 ps | 7.1 ps (check_clocks) |
| SRAM gate to macro clock pin | 25 um | 10.3 um (check_clocks) |
| Slew, load, fan-out, port buffers | clock slew 60 ps, kit limits, a buffer at every input | clock slew 35.1 ps (clocks), electrical and port buffers pass (electrical) |
| Power on the workload | no higher than 31.25 mW | 30.63 mW (power) |
| Hold delay cells | at most 2,000 | 1,490 (hold_cells) |
| Scan | every flop on a chain, at most 215 flops a chain, ring chains included, no chain ending on a synchronizer's first stage | 4,991 flops on 24 chains, longest 214; chain 23 ends on `u_ring_node.u_ack_sync.q` (check_floorplan on the final database, sim_scan_shift, crossings, first_stage_fault) |
| Static IR drop | 2.5% per rail | 0.83% (ir) |
| DRC, LVS, routing layers | clean, M2 to M7, every third M7 track free | router 0 markers, drc, lvs, routing and check_m7 pass |
| Vt mix | SLVT at most 28% of cells | 1.0%, 500 of 48,856 (check_vt) |
| Outline | frozen at RTL freeze | die 201.042 x 133.920 um, 26,923.5 um2, 1.501 (goals) |
| Macros | listed shapes only, 10 to 14 | 14 of four listed shapes (macros, memory_list) |
| Size | about 50,000 standard cells as placed, spares apart | 47,946 functional cells after route, 45,703 at synthesis (estimate) |
| Spare cells | a free spare of every kind within 30 um of every cell (specification, Spare cells) | 65 groups, 910 cells; worst 28.4 um (spare_distance, check_spares) |
| Metal-only ECO stage | the eco/ change on the release database, `[frozen]` base layers, pins, outline and ports, every judged check passing | stage PASS in one attempt (6 spares, 19 nets, 0 markers); the revision's sign-off passes its 22 judged checks, frozen, equiv, crossings, rtl, drc and lvs among them, and its own checks pass, lockstep 0 mismatches over 93,283 cycles, both bad inputs stop the stage: 13 of 13 steps (eco-qualify on a copy of rel16-1ef3c87) |
| Throughput, base-range window alone | `cycles_per_symbol` at most 2.0 | 2.000, no forwarding stall (bench) |
| Throughput, every symbol | at most 2.0 cycles a symbol over every symbol of the workload, image loads left out | missed: 2.655 (sim_rate) |
| Class swap | at most 136 cycles | 41 to 80 (bench, sim_store_probes) |
| Function | bench, coverage, equivalence, RTL against layout, gate and reset simulation | bench, 98.7% lines, equiv, rtl, gatesim and sim_reset_x pass |
| Clock-domain crossings | every crossing through a synchronizer of its own | 53 crossings pass (crossings) |
| Mutants | 85% of the draw | open: 25 of 30, 83.3% (mutants) |
| Record | runs/signoff.csv from a passing run | open: not written (record) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, memory list, M7 tracks | rebuilt (rebuilt) |

**The block is not signed off.** The sign-off run on the release 1.5 build
ended SIGNOFF OPEN: 28 checks passed, lock and crossings included, and
mutants and record are open. Of the 20 own checks, sim_rate (the rate over
every symbol) fails and 19 pass, among them check_clocks, check_floorplan,
branches_fault and first_stage_fault. `signoff run --release` on the same build ended SIGNOFF FAIL on mutants and record, with the same 28 checks passed. Only a SIGNOFF PASS of
`make signoff` with every own check passing signs the block off.

## Closed and open

Release 1.5 closed these items of the 1.4 layout: chain 23 ends on
`u_ring_node.u_ack_sync.q`, not on a synchronizer's first stage, since the
stitching and the ordering follow the whole cone of D (crossings and the
floorplan check pass, and `make first-stage-fault` fails the 1.4 scripts on
a first stage six buffers deep); and the `clk` register skew at FF is
48.4 ps. Every other walk of the flow and its checks that stopped at a
fixed depth now goes to its end. The ECO's branch rule acts at any level
of the tree and plans its moves from their estimated shift; on this layout
the skew was already 3 ps under its limits, so it moved nothing, and on a
copy of the 1.4 database it took the FF skew from 60.7 to 36.3 ps over two
rounds (runs/release_1.5.rst). The metal-only ECO qualification passes all
13 of its steps on the 1.5 layout, the rtl check of the revision included;
that check failed the 1.3 and 1.4 revisions with the same tool version
(1.6d), and why it passes here was not found, so it may fail again on
another layout, and the lockstep simulation stays as the project's own
check. These items are open:

* Rate over every symbol: the workload decodes at 2.655 cycles a symbol
  over every symbol (`PERF_SYMBOLS` against the cycles from the first
  command to the last result, image loads left out), against the 2.0 that
  the main clock was set by, so at 800 MHz the block gives about 75% of that
  symbol rate. The base-range window meets 2.0, but the sign and Golomb pass
  spends a cycle on each zero position below the end of block and about
  three cycles beyond its bits on each Golomb value, and about 20 cycles of
  each block go between the passes. Four tiles of 80 mixed blocks
  (`model/gen_cases.py --mixed-tile 1` to `4`) give 2.427 to 2.459. The
  miss stands in signoff/pending, and the block has not been redesigned
  for it.
* Mutants: 25 of 30 against a bar of 26 after three attempts
  (runs/mutants.rst). Survivor 29 is caught only by the store probes, which
  the sign-off bench cannot carry because a bench may not reach inside the
  design. No legal port sequence was found for 4, 13, 16 and 28 (read from
  the RTL, not proved). Control survivor 106 needs a full ring skid, which
  the locked bench never makes.
* Record: runs/signoff.csv is written only by a passing run.
* DRT-1231: the pins on which a route stopped have access points, two of
  them probed with every guide cleared, so the stop comes from the router's
  worker that takes up a net it was not given, in a way that was not found
  without the router's source. The release ECO and the metal stage give
  such nets to the router with their guides and try again
  (runs/eco_route_stop.rst); the ECO on the copy of the 1.4 database met it
  once more, at `spare_g34_sdfh/D`, and routed on its second attempt.

Known weaknesses: the ECO's branch planning judges its moves on placement
estimates, which undershot the shift of the move it kept on the 1.4 copy
(predicted setup +9.8 ps, routed -20.2 ps before the repair round, +1.7 ps
after it), so a layout that needs a large branch move can leave the ECO with
little setup margin. Only the probe check sees the store latency and each
swap's length, on the RTL with clock gates that have no delay. A ring reset
drops packets that are passing through (interface, Resets). The rtl
check's count of points on random cycles has varied between runs. The three
SPEF views are one extraction, because the platform has one RC rule set.
Spare groups stand at the ends of the store's pin channels, as in release
1.3 (runs/cdec_routed.png).

## Building and testing

Tools: the installed `signoff` command (the project's sign-off, required),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3. Nothing else
is fetched. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the withdrawn-macro check, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan target check with its damaged copy |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`, `eco` | flow stages to GDS and the scripted ECO stage, each rerun only when the content of its inputs changed |
| `make views` | hand-off views in `build/views` from `7_eco` |
| `make signoff` | every stage from a clean checkout and the views, then `signoff run signoff/cdec.toml` and the own scripts |
| `scripts/sim_rate.sh [DESIGN] [CASE]` | cycles per symbol over every symbol of a case (the workload by default) against 2.0, with `cycles_per_symbol` beside it; `make sim-rate-fault` sees it fail on a missing file, a short stream, a wrong symbol count and a time-out |
| `scripts/sim_store_probes.sh` | the bench with probes on the store and working-CDF macros, which time every class swap and check the one-cycle store read |
| `make metal-eco METAL_EDITS=LIST` | a metal-only fix of the routed database on the spare cells, into `build/metal` |
| `make eco-qualify` | the eco/ qualification change through the metal-only stage, its views, its sign-off run and own checks (also run by `make signoff`) |
| `make check-spares-eco`, `make spare-distance`, `make spares-faults` | the spare cells present and on their ties, the distance bound, and the fault tests of those checks and of the scan scripts |
| `make check-floorplan CHECK_FLOORPLAN_ODB=DB`, `make sim-scan-shift-fault`, `make scan-limit-fault` | the floorplan and scan target check on another database, and the scan shift simulation, chain stitching and chain ordering each failing on chains of 216 flops (also run by `make signoff`) |
| `make first-stage-fault`, `flow/branches_fault.tcl DB SPEF` | chain stitching and ordering on a copy where the flop ending chain 0 is a first stage six buffers deep, and the ECO's branch rule on a routed database and a copy with a late and an early branch (also run by `make signoff`) |
| `make probe-faults`, `make check-handoff-sdc-fault` | the probe check on 26 planted faults (about 40 minutes), and the views stage's SDC comparison on a damaged copy |
| `$PYTHON_EXE scripts/layout_picture.py LAYOUT PNG LEF...` | the layout picture from a DEF or database, for example `7_eco.def` with `build/flow/platform/asap7/lef/*.lef` |
| `python3 model/gen_cases.py`, `python3 model/selftest.py` | testbench cases in tests/cases, and the reference model's round trips; `--mixed-tile SEED --out DIR` writes one tile of 80 mixed blocks elsewhere, for rate runs |

A fresh clone of commit 4a11398, run through `.ci/run` with an empty HOME,
gave 6 passed, 0 failed in about 24 minutes on the release 1.5 build's
machine.

The views are described in the integration notes (Hand-off views). Every
sign-off run checks that the files in views/ equal the ones just built, so
after a layout change they are refreshed with `make views` and
`cp build/views/cdec.lef build/views/cdec_*.lib build/views/cdec_*.sdc build/views/cdec_memories.rst build/views/cdec_m7_tracks.rst views/`.
The other documents are in doc/, and runs/README.rst lists the runs.
