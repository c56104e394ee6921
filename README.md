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

The table gives each target, the figure measured for it, and where the figure
comes from: the commit of the sources and the run (an out folder under
`build/`, or a flow stage in runs/README.rst). The layout was built at commit
4f70fb5, and the commits after it change only tests, records and the ECO
script. The design is routed with a GDS, and a whole `signoff run` was made on
the routed database (`build/signoff_final6`, `-D final=6_final`, both modes,
at commit 12a8d62). It is **not signed off**: that run ended SIGNOFF FAIL with
22 checks passed and rtl, ir, slack, clocks and electrical failed, and every
miss stands in signoff/pending.

| Target | Required | Measured | Commit, run | State |
|---|---|---|---|---|
| Setup at SS, 800 MHz, both modes | no violation | +8.4 ps worst (sign-off timing, own extraction) | 12a8d62, `build/signoff_final6` | met |
| Hold at every corner, both modes | no violation | -4.6 ps at FF, 10 of 10,764 endpoints (scan links), -0.5 ps at TT on one | 12a8d62, `build/signoff_final6` | open: ECO stage not working yet |
| Slew and port buffers | kit limits, a buffer at every input | 81 SE pins of the ring node over 320 ps (472 ps worst), scan_in[14] and [17] unbuffered | 12a8d62, `build/signoff_final6` | open |
| Clock slew | 60 ps | 9 of 4,884 clock pins over, 132.7 ps worst | 12a8d62, `build/signoff_final6` | open |
| IR drop | at most 2.5% per rail | 4.52% VDD, 4.92% VSS, worst at the central register file | 12a8d62, `build/signoff_final6` | open: grid change needed |
| DRC, LVS, routing layers | clean, M2 to M7, every third M7 track free | drc, lvs and routing pass; router 0 markers | 12a8d62, `build/signoff_final6`; `route-4f70fb5` | met |
| RTL against layout | equiv and rtl pass | equiv passes; rtl fails on 13 registers of the deferred buffers and reconstruction fetch | 12a8d62, `build/signoff_final6` | open: cause not found |
| Throughput | `cycles_per_symbol` at most 2.0 | 2.000, no forwarding stall | 12a8d62, `build/signoff_final6` (bench) | met |
| Class swap | at most 136 cycles | 41 across banks, 80 in one bank | 12a8d62, `build/signoff_final6` | met |
| Function | bench, coverage, mutants, gate simulation | bench 12 of 12 runs, coverage and gatesim pass, mutants 24 of 30 (bar 26) | 12a8d62, `build/signoff_final6`; 116fc64, `build/mut7/signoff` | open: mutants pending |
| Size | about 50,000 standard cells as placed, 10 to 14 macros | 50,409 cells after global route (`LOOKAHEAD` 2), 45,849 at synthesis, 14 macros | 4f70fb5, `grt-4f70fb5` | met (estimate, see below) |
| Utilization and outline | 52%, 3:2, frozen at RTL freeze | die 201.042 x 133.920 um kept; 53.1% of the core with the routed cell area (6,413 um2) | 4f70fb5, `flow/floorplan.tcl`, `build/signoff_final6` | met |
| Vt mix | SLVT at most 28% of cells | 0.5% (241 cells) after global route | 4f70fb5, `grt-4f70fb5` | met |
| Power | reported | 61.2 mW (sign-off power check) | 12a8d62, `build/signoff_final6` | reported |
| M7 reserved tracks | every third track free, the rest usable | 1,047 reserved tracks free; 0.98% of the free track length used | 12a8d62, `scripts/check_m7.tcl` on `6_final` (`build/own6`) | met |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | all written, each Liberty in its own session (clock-to-output of `coef_valid` 448, 327 and 259 ps at SS, TT and FF) | e61149e, `CDEC_FINAL=6_final flow/views.sh build/views_6final` | met on `6_final`; `make views` waits for the ECO |

`LOOKAHEAD` is 2. At depth 4 the block placed at 48,182 cells before the clock
tree and hold repair, and each position of look-ahead costs about 375 cells,
so depth 2 comes nearest to the planned 50,000 placed cells; the specification
records the counts. The cell count is an estimate of the plan and no cell was
added to reach it.

Closed, with the figures of the table: setup at SS in both modes, DRC, LVS
and the routing layers with every third M7 track free, throughput, the class
swap, size, outline and utilization, and the Vt mix.

Open items, each with its reason (signoff/pending has a row for each):

* ECO. The ECO stage repairs hold and slew on the routed database. Its first
  detailed route rerouted every net, since the database keeps every net's
  global-route guides; with the untouched nets' guides cleared it routes only
  the touched ones, but each router pass still sweeps the whole die (about 25
  minutes), and the run had not finished when the work stopped
  (runs/eco.rst). The hold, slew and port-buffer misses wait for it, so
  `make eco`, `make views` and `make signoff` have not run end to end on the
  routed layout, and the views were written from `6_final`.
* IR drop. The static drop at the sign-off bumps is 4.5% to 4.9%, about twice
  the limit, at the register files in the middle of the core. The grid needs
  more M5 and M6 straps there, which means a new floorplan and route.
* Clock slew at 9 leaf pins, and the rtl check's 13 registers, are not yet
  looked into beyond the figures above.
* Mutants: 24 of 30 against a bar of 26; the survivors and the reasons are in
  signoff/pending.
* record: runs/signoff.csv waits for a passing run.
* Views. The copies in views/ were built from the clock-tree database
  `4_cts.odb`, with parasitics estimated from the placement, as their first
  lines say. They stand until the routed layout's views replace them, and
  until then the sign-off run's rebuilt check fails on them.

The own checks ran on the routed database (`6_final`, `build/own6`) and pass:
check_cells, check_vt, check_m7, check_clocks, memory_list and
sim_scan_shift (4,884 flops on 24 chains), with sim_reset_x on the RTL.

RTL freeze was declared at commit 20cb24e with the outline from the frozen
RTL's synthesized area. A second review of the plan then changed the RTL
(design review R18 to R23, commit 6bffc3c), each change shown by a directed
test that fails on the frozen design. The outline was kept, so utilization is
now 53.1% against the 52% it was sized for.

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
| constraints, func and shift | `cdec_func.sdc`, `cdec_shift.sdc` | in constraints/ |
| memory list | `cdec_memories.rst` | yes |
| M7 track usage | `cdec_m7_tracks.rst` | yes |
| port figures | `cdec_ports.rst` | in doc/integration.rst |

Every sign-off run checks that the files in views/ equal the ones just built,
so after a layout change they are refreshed with `make views` and
`cp build/views/cdec.lef build/views/cdec_*.lib build/views/cdec_memories.rst build/views/cdec_m7_tracks.rst views/`.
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
| views/ | committed hand-off views: abstract, timing models, memory list, M7 track usage |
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
| `python3 model/gen_cases.py` | regenerates the testbench cases in tests/cases |
| `python3 model/selftest.py` | reference model and encoder round trips |

`build/` holds every result and is never committed. A fresh clone of commit
e61149e, run through `.ci/run` with an empty HOME, gave 6 passed, 0 failed in
24 minutes.
