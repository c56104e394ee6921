# Soure-CDEC

Soure-CDEC is the AV1 transform-coefficient decoder of an 8K video decoder
SoC, one copy in each of its four tile decoders. For every transform block
it takes a command from the block-syntax decoder, decodes the end of block,
levels, signs and Golomb remainders from the tile's arithmetic-coded
coefficient substream, and sends signed levels to the inverse transform,
up to four per cycle. It is one flat hardened block, `cdec`, on ASAP7 with
its main clock at 800 MHz, about 48,500 standard cells and 14 SRAM macros.

![Placement of the release 1.3 layout](runs/cdec_routed.png)

The picture is the placement of the release 1.3 layout (`7_eco` of run
clean13-9a6b647, which run clean14-c4b073f repeats exactly): the CDF store below the north edge, the working CDFs in the
middle, the level maps and deferred bits along the south-east edge, and the
66 spare-cell groups in red.

## Targets and results

Every figure but the rate over every symbol comes from one `make signoff`
in a fresh clone of c4b073f with an empty build folder (run
clean14-c4b073f, runs/release_1.3.rst), which built the release 1.3
layout, signed it off and qualified the metal-only ECO stage on it, each
figure with the check that gave it. The build repeated the two earlier
builds of the same flow (98d7d48, clean13-9a6b647) exactly, and the views
in views/ (b940940) equal its views byte for byte. The rate over every
symbol comes from an RTL simulation (scripts/sim_rate.sh at b895b85). SRAM
paths rest on typical-only views and are estimates. Earlier releases are
in runs/history.rst.

| Target | Required | Release 1.3 (c4b073f, clean14-c4b073f) |
|---|---|---|
| Setup at SS, 800 MHz | no violation | +27.5 ps func, +192.8 ps shift (slack) |
| Hold at SS, TT and FF, both modes | at least +5 ps | +10.9 ps FF, +20.9 ps TT, +32.8 ps SS (slack) |
| `clk` register skew at FF | 60 ps, and 3 ps under it | 44.8 ps (check_clocks) |
| `clk` register skew at SS | 80 ps, and 3 ps under it | 59.9 ps (check_clocks) |
| `clk` insertion at SS (latest register) | 400 ps | 373.4 ps (check_clocks) |
| SRAM clock pin against the register mean | 40 ps either way | 12.7 ps before to 30.2 ps after (check_clocks) |
| `ring_clk` register skew at SS | 40 ps | 5.7 ps (check_clocks) |
| SRAM gate to macro clock pin | 25 um | 14.6 um (check_clocks) |
| Slew, load, fan-out, port buffers | clock slew 60 ps, kit limits, a buffer at every input | clock slew 35.8 ps (clocks), 13 of 13 (electrical) |
| Power on the workload | no higher than 31.25 mW | 30.61 mW, of which macros 23.35 mW (power) |
| Hold delay cells | at most 2,000 | 1,437 (hold_cells) |
| Scan | every flop on a chain, at most 215 flops a chain, ring chains included | 4,991 flops on 24 chains, longest 214 (check_floorplan on the placed database); the limit is judged by check_floorplan on the final database and the metal revision, by sim_scan_shift in flops, and by scan_stitch and scan_order in the flow, each seen to fail on a chain of 216 |
| Static IR drop | 2.5% per rail | 0.83% (ir) |
| DRC, LVS, routing layers | clean, M2 to M7, every third M7 track free | router 0 markers, drc, lvs, routing and check_m7 pass |
| Vt mix | SLVT at most 28% of cells | 0.9%, 432 of 49,340 (check_vt) |
| Outline | frozen at RTL freeze | die 201.042 x 133.920 um, 26,923.5 um2, 1.501 (goals) |
| Macros | listed shapes only, 10 to 14 | 14 of four listed shapes (macros, memory_list) |
| Size | about 50,000 standard cells as placed, spares apart | 48,416 functional cells after route, 46,154 at synthesis (estimate) |
| Spare cells | a free spare of every kind within 30 um of every cell (specification, Spare cells) | 66 groups, 924 cells, 121 um2; worst 26.5 um (spare_distance, check_spares) |
| Metal-only ECO stage | the eco/ change on the release database, `[frozen]` base layers, pins, outline and ports, every judged check passing | open on rtl alone, a tool item: stage PASS (6 spares, 40 nets, 0 markers, second attempt after DRT-1231); frozen, equiv, slack, drc, lvs and every other judged check pass; rtl open as a tool item, the lockstep simulation stands in (0 mismatches); own checks 11 of 11, with both bad inputs failing the stage (eco-qualify in clean14-c4b073f) |
| Throughput, base-range window alone | `cycles_per_symbol` at most 2.0 | 2.000, no forwarding stall (bench) |
| Throughput, every symbol | at most 2.0 cycles a symbol over every symbol of the workload, image loads left out | missed: 2.655 (sim_rate at b895b85) |
| Class swap | at most 136 cycles | 41 to 80 (bench, sim_store_probes) |
| Function | bench, coverage, equivalence, RTL against layout, gate and reset simulation | bench, 98.7% lines, equiv, rtl, gatesim and sim_reset_x pass |
| Mutants | 85% of the draw | open: 25 of 30, 83.3% (mutants) |
| Record | runs/signoff.csv from a passing run | open: not written (record) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, memory list, M7 tracks | rebuilt (rebuilt) |

**The block is not signed off.** `make signoff` on the release 1.3 build
ended SIGNOFF OPEN, with mutants and record open and every other check
passing, lock included (28 passed). `signoff run --release` on the same
build ended SIGNOFF FAIL on the same two items. Only a SIGNOFF PASS of `make signoff` with every own check
passing signs the block off.

## Closed and open

Release 1.3 added spare cells with their distance bound met, and brought the
`clk` register skew well under its targets by moving the gated branches
that set it. These items are open:

* rtl of the metal revision (tool item): the qualification from a clean
  checkout passed the stage, frozen, equiv, slack, drc, lvs, every other
  judged check and the own checks, but the sign-off command's rtl check
  fails the revision (864 registers in its random runs). Netlist copies show
  that its verdict turns on the added scan flop's SI pin, which must stay on
  its chain, while equiv proves the revision against the synthesised
  patched RTL. It stays a `tool:` row of signoff/pending, and a lockstep
  simulation of the patched RTL and the revision under the bench's ring
  tests stands in; that simulation starts every flop at 0 and does not
  clear bit 4 or refuse an access in a write's cycle
  (runs/eco_qualification.rst).
* Mutants: 25 of 30 against a bar of 26 after three attempts
  (runs/mutants.rst). Survivor 29 is caught only by the store probes, which
  the sign-off bench cannot carry because a bench may not reach inside the
  design. No legal port sequence was found for 4, 13, 16 and 28 (read from
  the RTL, not proved). Control survivor 106 needs a full ring skid, which
  the locked bench never makes.
* Record: runs/signoff.csv is written only by a passing run.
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
* DRT-1231: the pins on which a route stopped have access points, two of
  them probed with every guide cleared, so the stop comes from the router's worker that
  takes up a net it was not given, in a way that was not found without the
  router's source. The release ECO and the metal stage give such nets to
  the router with their guides and try again (runs/eco_route_stop.rst).

Known weaknesses: only the probe check sees the store latency and each
swap's length, on the RTL with clock gates that have no delay. A ring reset
drops packets that are passing through (interface, Resets). The rtl
check's count of points on random cycles has varied between runs. The three
SPEF views are one extraction, because the platform has one RC rule set.
Eight spare groups stand at the ends of the store's pin channels.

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
| `make probe-faults`, `make check-handoff-sdc-fault` | the probe check on 26 planted faults (about 40 minutes), and the views stage's SDC comparison on a damaged copy |
| `$PYTHON_EXE scripts/layout_picture.py LAYOUT PNG LEF...` | the layout picture from a DEF or database, for example `7_eco.def` with `build/flow/platform/asap7/lef/*.lef` |
| `python3 model/gen_cases.py`, `python3 model/selftest.py` | testbench cases in tests/cases, and the reference model's round trips; `--mixed-tile SEED --out DIR` writes one tile of 80 mixed blocks elsewhere, for rate runs |

A fresh clone of commit 33cd4da, run through `.ci/run` with an empty HOME,
gave 6 passed, 0 failed in about 8 minutes on the release build's machine.

The views are described in the integration notes (Hand-off views). Every
sign-off run checks that the files in views/ equal the ones just built, so
after a layout change they are refreshed with `make views` and
`cp build/views/cdec.lef build/views/cdec_*.lib build/views/cdec_*.sdc build/views/cdec_memories.rst build/views/cdec_m7_tracks.rst views/`.
The other documents are in doc/, and runs/README.rst lists the runs.
