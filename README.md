# Soure-CDEC

Soure-CDEC is the AV1 transform-coefficient decoder of an 8K video decoder
SoC, one copy in each of its four tile decoders. For every transform block
it takes a command from the block-syntax decoder, decodes the end of block,
levels, signs and Golomb remainders from the tile's arithmetic-coded
coefficient substream, and sends signed levels to the inverse transform,
up to four per cycle. It is one flat hardened block, `cdec`, on ASAP7 with
its main clock at 800 MHz, about 48,000 standard cells and 14 SRAM macros.

![Placement of the release 1.4 layout](runs/cdec_routed.png)

The picture is the placement of the release 1.4 layout (`7_eco` of run
rel15-0866a5b): the CDF store below the north edge, the working CDFs in the
middle, the level maps and deferred bits along the south-east edge, and the
65 spare-cell groups in red.

## Targets and results

Release 1.4 counts `PERF_ACTIVE` from the acceptance of a block command,
judges the 215-flop scan chain limit on the final chains, and measures the
decode rate over every symbol. Its RTL change needed a new layout. Every
figure below comes from the build of 0866a5b in a fresh clone with an empty
build folder (run rel15-0866a5b, runs/release_1.4.rst) and from the steps
of `flow/signoff.sh` on it at 8074eaf, whose layout inputs are those of
0866a5b. The views in views/ (8074eaf) are this build's. SRAM paths rest
on typical-only views and are estimates. Earlier releases are in
runs/history.rst.

| Target | Required | Release 1.4 (0866a5b, rel15-0866a5b) |
|---|---|---|
| Setup at SS, 800 MHz | no violation | +22.2 ps func, +169.1 ps shift (slack) |
| Hold at SS, TT and FF, both modes | at least +5 ps | +10.3 ps FF, +22.1 ps TT, +34.9 ps SS (slack) |
| `clk` register skew at FF | 60 ps, and 3 ps under it | missed: 60.7 ps (check_clocks) |
| `clk` register skew at SS | 80 ps, and 3 ps under it | 72.5 ps (check_clocks) |
| `clk` insertion at SS (latest register) | 400 ps | 390.3 ps (check_clocks) |
| SRAM clock pin against the register mean | 40 ps either way | 4.0 ps before to 18.1 ps after (check_clocks) |
| `ring_clk` register skew at SS | 40 ps | 5.7 ps (check_clocks) |
| SRAM gate to macro clock pin | 25 um | 15.5 um (check_clocks) |
| Slew, load, fan-out, port buffers | clock slew 60 ps, kit limits, a buffer at every input | clock slew 28.5 ps (clocks), 13 of 13 (electrical) |
| Power on the workload | no higher than 31.25 mW | 30.62 mW (power) |
| Hold delay cells | at most 2,000 | 1,582 (hold_cells) |
| Scan | every flop on a chain, at most 215 flops a chain, ring chains included, no chain ending on a synchronizer's first stage | missed: 4,991 flops on 24 chains, longest 214 (check_floorplan on the final database, sim_scan_shift), but chain 23 ends on the first stage `u_ring_node.u_main_rst_sync.meta` (check_floorplan, crossings) |
| Static IR drop | 2.5% per rail | 0.83% VSS, 0.61% VDD (ir) |
| DRC, LVS, routing layers | clean, M2 to M7, every third M7 track free | router 0 markers, drc, lvs, routing and check_m7 pass |
| Vt mix | SLVT at most 28% of cells | 1.0%, 502 of 48,914 (check_vt) |
| Outline | frozen at RTL freeze | die 201.042 x 133.920 um, 26,923.5 um2, 1.501 (goals) |
| Macros | listed shapes only, 10 to 14 | 14 of four listed shapes (macros, memory_list) |
| Size | about 50,000 standard cells as placed, spares apart | 48,004 functional cells after route, 45,703 at synthesis (estimate) |
| Spare cells | a free spare of every kind within 30 um of every cell (specification, Spare cells) | 65 groups, 910 cells; worst 25.5 um (spare_distance, check_spares) |
| Metal-only ECO stage | the eco/ change on the release database, `[frozen]` base layers, pins, outline and ports, every judged check passing | failed on the release layout's faults: stage PASS in one attempt (6 spares, 22 nets, 0 markers); frozen, equiv, slack, drc, lvs pass, rtl open as a tool item, lockstep 0 mismatches; crossings, check_clocks and check_floorplan fail on chain 23's end and the FF skew that the revision inherits (eco-qualify on rel15-0866a5b) |
| Throughput, base-range window alone | `cycles_per_symbol` at most 2.0 | 2.000, no forwarding stall (bench) |
| Throughput, every symbol | at most 2.0 cycles a symbol over every symbol of the workload, image loads left out | missed: 2.655 (sim_rate) |
| Class swap | at most 136 cycles | 41 to 80 (bench, sim_store_probes) |
| Function | bench, coverage, equivalence, RTL against layout, gate and reset simulation | bench, 98.7% lines, equiv, rtl, gatesim and sim_reset_x pass |
| Clock-domain crossings | every crossing through a synchronizer of its own | failed: stage 1 of `u_ring_node.u_main_rst_sync` feeds `scan_out[23]` (crossings) |
| Mutants | 85% of the draw | open: 25 of 30, 83.3% (mutants) |
| Record | runs/signoff.csv from a passing run | open: not written (record) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, memory list, M7 tracks | rebuilt (rebuilt) |

**The block is not signed off.** The sign-off run on the release 1.4 build
ended SIGNOFF FAIL: crossings failed, mutants and record are open, and the
other 27 checks passed, lock included. Of the own checks, check_clocks
(skew at FF), check_floorplan (chain 23's end), spares_faults (whose clean
control runs the floorplan check) and sim_rate (the rate over every symbol)
fail, and 14 pass. `signoff run --release` was not run on this build. Only
a SIGNOFF PASS of `make signoff` with every own check passing signs the
block off.

## Closed and open

Release 1.4 closed these items: `PERF_ACTIVE` and the `STATUS` idle bit
count a block from the acceptance of its command (the sign-off bench
compares it with the port trace and failed on the 1.3 RTL), and the
215-flop chain limit is judged by the stitching and ordering scripts, the
floorplan check on the final database and the metal revision, and the scan
shift simulation in flops, each seen to fail on a chain of 216. These
items are open:

* Chain 23 ends on a synchronizer's first stage. The stitching script
  looked for first stages four cells deep, and `u_main_rst_sync.meta`
  samples `u_main_reset.u_sync.q` through an OR2 and three placement
  buffers, out of that walk's reach. The floorplan check now
  walks the whole cone and fails the layout, and the sign-off crossings
  check fails it too. Commit 41cf00d makes the stitching and ordering
  scripts walk the whole cone; its placement ends chain 23 on
  `u_ack_sync.q` and passes the floorplan check (run place-41cf00d). Its
  layout was not finished, so `make signoff` at this commit builds a layout
  that differs from the one measured above, and its views will differ from
  those in views/ until they are refreshed (runs/release_1.4.rst). A
  metal-only swap of chain 23's last two flops would also mend the 1.4
  layout.
* `clk` register skew at FF: 60.7 ps against 60 ps, from
  `u_bitstream.total[13]` (earliest) to `u_symbol_decoder.reduced[21]`
  (latest, 45.8 ps after the register mean at SS). The ECO's late-branch
  move acts only on a gate whose earliest register is more than 30 ps after
  the mean, and no gate qualified. Release 1.3 had 44.8 ps.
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
* Metal-only ECO qualification on the 1.4 layout: the stage, frozen,
  equiv, slack, drc and lvs pass, and the revision fails crossings,
  check_clocks and check_floorplan on the two faults above, which it
  inherits. The rtl check fails the revision on its `tool:` rows as at 1.3
  (its verdict turns on the added scan flop's SI pin), and the lockstep
  simulation of the patched RTL and the revision stands in; that
  simulation starts every flop at 0 and does not clear bit 4 or refuse an
  access in a write's cycle (runs/eco_qualification.rst).
* Mutants: 25 of 30 against a bar of 26 after three attempts
  (runs/mutants.rst). Survivor 29 is caught only by the store probes, which
  the sign-off bench cannot carry because a bench may not reach inside the
  design. No legal port sequence was found for 4, 13, 16 and 28 (read from
  the RTL, not proved). Control survivor 106 needs a full ring skid, which
  the locked bench never makes.
* Record: runs/signoff.csv is written only by a passing run.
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
Spare groups stand at the ends of the store's pin channels, as in release 1.3 (runs/cdec_routed.png).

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

A fresh clone of commit 7ed096e, run through `.ci/run` with an empty HOME,
gave 6 passed, 0 failed in about 20 minutes on the release 1.4 build's
machine.

The views are described in the integration notes (Hand-off views). Every
sign-off run checks that the files in views/ equal the ones just built, so
after a layout change they are refreshed with `make views` and
`cp build/views/cdec.lef build/views/cdec_*.lib build/views/cdec_*.sdc build/views/cdec_memories.rst build/views/cdec_m7_tracks.rst views/`.
The other documents are in doc/, and runs/README.rst lists the runs.
