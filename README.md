# Soure-CDEC

Soure-CDEC is the AV1 transform-coefficient decoder of an 8K video decoder
SoC, one copy in each of its four tile decoders. For every transform block it
takes a command from the block-syntax decoder, decodes the end of block,
levels, signs and Golomb remainders from the tile's arithmetic-coded
coefficient substream, and sends signed levels to the inverse transform, four
per cycle. It is one flat hardened block, `cdec`, on ASAP7 with its main clock
at 800 MHz, about 50,000 standard cells and 14 SRAM macros.

![Placed layout](runs/cdec_placed.png)

## Targets and measured results

The table gives each target, the figure measured for it, and where the figure
comes from: the commit of the sources and the run (an out folder under
`build/`, or a flow stage report). The design is not signed off: no whole
`signoff run` has passed yet, and the open items are listed below the table.

| Target | Required | Measured | Commit, run | State |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 800 MHz | no violation | +0.9 ps after global route (flow timer, estimated wires) | 20cb24e, `grt-20cb24e` (runs/README.rst) | open: not routed yet, sign-off timing not run |
| Hold at SS and FF, both modes | no violation | +5.0 ps at FF after global route | 20cb24e, `grt-20cb24e` | open: not routed yet, sign-off timing not run |
| Throughput | `cycles_per_symbol` at most 2.0 | 2.000, no forwarding stall | f7546a0, `build/signoff_func` (bench, workload run) | met |
| Class swap | at most 136 cycles | 40 (workload), 78 (same-bank swaps in `swap_alternate`) | f7546a0, `build/signoff_func` | met |
| Store read latency | one cycle | assertion in `cdec_cdf_store`, every bench run passes | f7546a0, `build/signoff_func` | met |
| Size | about 50,000 standard cells as placed, 10 to 14 macros | 51,704 cells after global route (`LOOKAHEAD` 2), 14 macros | 20cb24e, `grt-20cb24e` | met (estimate, see below) |
| Utilization and outline | 52%, 3:2, frozen at RTL freeze | 52.0%, die 201.042 x 133.920 um | 20cb24e, `flow/floorplan.tcl` | met |
| Vt mix | SLVT at most 28% of cells | 0.5% (269 cells) | 20cb24e, `grt-20cb24e` | met so far |
| IR drop | at most 2.5% per rail | not run | | open |
| Layers | signals M1 to M7, every third M7 track free | 1,055 reserved tracks blocked; after global route no shape on a reserved track, 0.07% of the free M7 tracks used | 20cb24e, `scripts/check_m7.tcl` on `grt-20cb24e` | open: routed check not run yet |
| Function | bench, coverage, mutants | bench 11 of 11 runs, coverage passes, mutants 24 of 30 (bar 26) | f7546a0, `build/signoff_func` | open: mutants pending |

`LOOKAHEAD` is 2. At depth 4 the block placed at 48,182 cells before the clock
tree and hold repair, and each position of look-ahead costs about 375 cells,
so depth 2 comes nearest to the planned 50,000 placed cells; the specification
records the counts. The cell count is an estimate of the plan and no cell was
added to reach it.

Open items, each with its reason:

* Routing. The first detailed route (`route-20cb24e`) left 18,988 router
  markers after its first pass, three quarters on M2 beside cell pins, and its
  second pass cleared none in its first tenth, so it was stopped. A global
  route with M2 and M3 derated more overflowed on 5 edges; a milder setting
  was being tried when the work stopped (runs/detailed_route.rst). There is no
  routed database or GDS yet, so drc, lvs, routing, antenna, power, ir,
  parasitics, slack, clocks, electrical, gatesim, equiv and rtl have not run.
* Mutants. 24 of 30 are caught in the all-module draw, against a bar of 26;
  the six survivors are listed in signoff/pending.
* The ECO stage, the hand-off views and `make signoff` are scripted, and the
  views and the ECO's pass-through were tried on the clock-tree database, but
  none has run on a routed database.

Checks run on the placed or globally routed database and passing: size,
structure, crossings, placement, grid, macros (sign-off tool, runs/README.rst)
and the own scripts check_cells, check_vt, check_m7, memory_list,
check_floorplan, sim_scan_shift and sim_reset_x.

RTL freeze was declared at commit 20cb24e. The outline follows from the frozen
RTL's synthesized area (the specification, section Floorplan).

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | specification: decoding procedure, memories, clocks, budgets, floorplan |
| doc/interface.rst | ports, command and ring formats, registers, resets, ordering |
| doc/integration.rst | integration notes |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| runs/README.rst | table of flow and sign-off runs, with a record of each |

## Building and testing

Tools: the installed `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and Python 3. Nothing else is fetched.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan target check |
| `make synth`, `make floorplan`, `make place` | flow stages; each reruns only when the content of its inputs changed |
| `make cts`, `make grt`, `make route`, `make finish`, `make eco` | back end to GDS and the scripted ECO stage |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/cdec.toml` and the own scripts |
| `python3 model/gen_cases.py` | regenerates the testbench cases in tests/cases |
| `python3 model/selftest.py` | reference model and encoder round trips |

`build/` holds every result and is never committed.
