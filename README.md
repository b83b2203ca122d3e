# Geyserite-TGC engine

Geyserite-TGC is the time-gain and apodization weighting engine of a
matrix-probe receive ASIC. One engine weights the echoes of 64 transducer
elements and sums them into four subaperture signals at 137.5 MHz on IHP
SG13G2. It is built as four instances of one hardened tile (`tgc_tile`, four
lanes of four elements each) and a top level (`tgc_engine`) with the input
registers, the line control, eight 256x32 SRAMs that hold the slope patches,
the output registers and a 25 MHz register ring.

![Routed engine](runs/pictures/tgc_engine_routed.png)

The engine of run S1 after routing and its ECO round: four tiles in one row
at the bottom, drawn as their abstracts, each with its two SRAMs above it,
and the top's cells and wires in the bands around them. The routed tile is
in `runs/pictures/tgc_tile_routed.png`.

**Status: not signed off.** In run S1, `make signoff` from a clean checkout
(`runs/S1_clean_signoff.rst`), the tile (`tgc_tile`) gave SIGNOFF PASS. The
engine (`tgc_engine`) gave SIGNOFF FAIL on three items, now listed in
`signoff/pending`: setup misses by up to 0.196 ns on 3 endpoints and hold by
up to 0.090 ns on 4 scan paths, two repair buffers over their load limit,
and 2 clock pins 14 ps over the clock slew limit at the typical corner.
Equivalence, the RTL comparison, DRC, LVS, IR drop, crossings, gate-level
simulation and every SRAM pin limit pass. Flat timing fails on the same
paths.

RTL freeze is declared at commit `9a41eca`, and no RTL change was made
since.

## Targets

Figures are from run S1: the build from an empty `build/` at commit
`f58d338`, resumed at `7445289` (insertion script fix and the ECO's driver
buffers), with the engine's final database taken from its first ECO round
at `b693c30` and its sign-off and checks run there; the tile's sign-off ran
in the first part. The bench figures hold at every commit since `9a41eca`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 16 element-samples a cycle | 16.0 | bench `workload` |
| Latency, input register to output register | at most 20 cycles, the same in every run | 13 in all 12 runs, RTL and both netlists | bench; gatesim |
| Core clock, slow corner with OCV, tile | 7.2727 ns | +0.900 ns setup, +0.045 ns hold (fast) | S1, SIGNOFF PASS |
| Core clock, slow corner with OCV, engine | 7.2727 ns | -0.196 ns setup (3 endpoints), -0.090 ns hold (4 endpoints, fast) | S1, pending |
| Flat timing across the hierarchy | no negative slack | setup -0.196 ns (func) and -0.362 ns (shift), hold -0.090 ns | S1, `make check-flat` |
| Stage balance | spread at most 1.5 ns | 1.261 ns on the routed tile | S1, `make tile-stage-balance` |
| Fanout after placement | at most 24 | 24 (tile), 16 (engine); the clone stage kept no clone, every candidate listed | S1, `make check-fanout`, `doc/clones.rst` |
| Idle power against full load | at most 15% | 9.9% (8.60 of 87.15 mW, typical corner; 9.8% slow, 9.9% fast), routed netlists of both levels with sign-off's parasitics and the built trees, SRAMs excluded | S1, `make check-idle-power` |
| Clock insertion through the hierarchy | at most 4.6 ns | 4.334 ns latest at the slow corner, 1.968 ns at the fast | S1, `make check-insertion` |
| Outline | about 2.2:1, tiles in one row | 2,664.48 x 1,198.26 um (3,192,740 um2), 2.22, one row | S1, goals pass |
| Tile outline | at most 493,300 um2 | 629.76 x 782.46 um (492,762 um2) | S1, goals pass |
| Utilization | tile 59%, top 53% | 58.8% and 52.7% at the floorplan | `make check-floorplan` |
| Channels between tiles | at most 25 um | 24.96 um, no rows | `make check-floorplan` |
| Layers | tile Metal5, top TopMetal2 | held by the flow and the floorplan check | S1 |
| Static IR drop | 1.5% a level | tile 0.018%, engine 0.132% | S1 sign-off |
| TM2.bR on the engine's GDS | no violation | widest TopMetal2 line 4.0 um | S1, `make check-tm2` |
| Cells | tile 34,000, top 20,000 (ceilings) | tile 15,405 logic cells, top 6,486 | S1 sign-off |
| Sign-off | SIGNOFF PASS at both levels | tile PASS; engine FAIL on slack, clocks, electrical | S1 |

## Closed and open

Closed: the specification, interface and design review, the reference
model, the full RTL and its testbench, constraints, the flow to GDS at both
levels from a clean checkout, the tile's sign-off, equivalence and the RTL
comparison at the engine (the tiles now come first in each scan chain),
every SRAM pin's slew and load (address and enable registers are placed at
their pins), the clone stage after placement, idle power on the routed
netlists with parasitics and trees, hand-off views of both levels with a
check of the engine's timing models against its layout, and the integration
notes.

Release 1.0 (`doc/release.rst`) is this state: the hand-off views of both
levels come from the S1 layouts and are named in `doc/integration.rst`,
and `make check-model` passes on them (104 comparisons within 20 ps or
explained). `signoff run --release` gave SIGNOFF PASS at the tile and
SIGNOFF FAIL at the engine (28 passed; slack, clocks and electrical failed).

Open: the engine's three sign-off items above and flat timing. Three
approaches were tried on them: ECO rounds on the routed database with
sign-off's parasitics (E6 to E8), all SRAM input registers at their pins
(E9, global routing did not converge) and address and enable registers at
the pins with driver buffers in the ECO (E10, S1). A second ECO round made
every attempt worse, because the nets it routes again take long detours
round the SRAM stacks. The slope pins moved to the tile's north edge, but
the engine's slope wire grew (17,049 to 37,356 um) rather than shrank,
since the feeder stays near the capture registers. Four surviving mutants
remain with reasons in `doc/verification.rst`.

## Building and testing

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module,
Python 3 and GNU make. The IHP SG13G2 PDK must be installed under
`$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on the tile and
`--only lock,design,bench,coverage,mutants` on the engine, takes the tile
through global placement with the flow's checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), places
both levels, runs the floorplan and scan check with its bad cases, and runs
`signoff run --early` on the tile's placed database and the engine's
synthesized netlist.

Other targets: `make signoff` (both levels from a clean checkout to GDS,
the `signoff` command at each level with `--record`, the project's own
checks, the hand-off views and their model check; about two hours),
`make tile-views`, `make engine-final`, `make handoff`, `make check-model`,
`make mutant-proofs` (formal runs for the surviving mutants, outside CI),
`make check-floorplan`, and the project's own checks in `scripts/checks.mk`
with their failing cases in `make check-own-cases`.
`build/` holds every result and is never committed; `make` rebuilds it from
the committed files.

## Layout

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, verification, clones, integration notes |
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | engine testbench, reference model and its generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl by level, shared Tcl in `flow/lib/` |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the project's own checks and the hand-off views |
| `formal/` | formal runs for the surviving mutants |
| `runs/` | run table, run records and pictures |
