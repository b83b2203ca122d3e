# Geyserite-TGC engine

Geyserite-TGC is the time-gain and apodization weighting engine of a
matrix-probe receive ASIC. One engine weights the echoes of 64 transducer
elements and sums them into four subaperture signals at 137.5 MHz on IHP
SG13G2. It is built as four instances of one hardened tile (`tgc_tile`, four
lanes of four elements each) and a top level (`tgc_engine`) with the input
registers, the line control, eight 256x32 SRAMs that hold the slope patches,
the output registers and a 25 MHz register ring.

![Routed engine](runs/pictures/tgc_engine_routed.png)

The engine after routing and its ECO rounds (run E7): four tiles in one row at the bottom,
drawn as their abstracts, each with its two SRAMs above it, and the top's
cells and wires in the bands around them. The routed tile is in
`runs/pictures/tgc_tile_routed.png`.

**Status: not signed off.** The tile (`tgc_tile`) is routed and its whole
sign-off run gave SIGNOFF PASS (run T4). The engine (`tgc_engine`) is routed
to a GDS on the tile's routed views and repaired by two scripted ECO rounds
on the routed database (run E7). Its whole sign-off run gave SIGNOFF OPEN:
every check passes, DRC, LVS, timing at every corner and mode, IR drop and
the function checks included, except four items listed in
`signoff/pending`: three SRAM address pins over their slew limit and one
driver over its load (electrical), the tiles' scan inputs rewired by the
chain order (equiv and rtl), and the figure record that only a passing run
writes. Flat timing with the tiles' routed netlists in place passes at both
corners in both modes.

RTL freeze is declared at commit `9a41eca`. The runs since then called for
no RTL change: the engine's worst routed path, which ends on the registered
zone-table check, met timing after the ECO rounds.

## Targets

Figures come from the runs named in `runs/index.rst`. The tile's sign-off
figures are from commit `7bcd5fb`, the engine's from the E7 layout (flow
at commit `07ecfb3`), and the bench's from every commit since `9a41eca`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 16 element-samples a cycle | 16.0 | bench `workload` |
| Latency, input register to output register | at most 20 cycles, the same in every run | 13 in all 12 runs, RTL and both netlists | bench, every run; gatesim |
| Core clock, slow corner with OCV, tile | 7.2727 ns | +1.305 ns setup, +0.047 ns hold (fast) | T4 sign-off |
| Core clock, slow corner with OCV, engine | 7.2727 ns | +0.392 ns setup, +0.012 ns hold | E7, whole sign-off run |
| Flat timing across the hierarchy | no negative slack, both corners and modes | setup +0.392 ns, hold +0.006 ns (slow); hold +0.023 ns (fast) | E7, `make check-flat` |
| Stage balance | spread at most 1.5 ns | 1.286 ns on the routed tile, extracted, propagated clocks | `scripts/stage_balance.tcl` on T4 |
| Fanout after placement | at most 24 | 24 (tile), 16 (engine); clones are the RTL's copies, not chosen from placed timing | `make check-fanout` |
| Idle power against full load | at most 15% | 3.5% (2.17 of 61.74 mW, synthesized netlists, typical corner, no wires or tree: an estimate) | `make check-idle-power` |
| Clock insertion through the hierarchy | at most 4.6 ns | 4.10 ns latest at the slow corner (tile pins 2.37 to 2.46 ns, tile registers 3.82 ns mean) | E7, `flow/lib/engine_insertion.tcl` |
| Outline | about 2.2:1, tiles in one row | 2,664.48 x 1,198.26 um, 2.22, one row | E4 floorplan |
| Utilization | tile 59%, top 53% | 58.8% and 52.9% at the floorplan | T4, E4 |
| Channels between tiles | at most 25 um | 24.96 um | `make check-floorplan` |
| Layers | tile Metal5, top TopMetal2 | held by the flow and the floorplan check; tile routing check passes | T4 |
| Static IR drop | 1.5% a level | tile 0.016%, engine 0.128% | T4, E7 sign-off |
| TM2.bR on the engine's GDS | no violation | widest TopMetal2 line 4.0 um, so no line is under the rule | `make check-tm2` |
| Cells | tile 34,000, top 20,000 (ceilings) | tile 15,405 logic cells; top 6,959 after synthesis, buffers included | T4 sign-off, synthesis |
| Sign-off | SIGNOFF PASS at both levels | tile PASS (T4); engine OPEN with 4 pending items (E7) | `signoff run` |

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the reference model, the full RTL,
the engine testbench with 12 runs (`doc/verification.rst`), constraints by
level and mode, the flow to GDS at both levels, the tile's sign-off, the
floorplan and scan check, the project's own checks (stage balance, four-state
reset, scan shift through every chain of both levels, TM2.bR, fanout, idle
power, flat timing), coverage in CI (100% of lines and branches) and RTL
freeze.

Open at the engine: the SRAM address slews and one driver load
(electrical), the chain order that rewires tile 0's scan inputs (equiv and
rtl: putting the tiles first in each chain keeps them on the ports), the
figure record, and the engine's hand-off views from a signed-off layout
(`make handoff` has run on the tile only). Clones are the RTL's own
copies of the wide selects; none was chosen from placed timing, so that
requirement is open. The surviving mutants at both levels are listed in
`doc/verification.rst` with the reason no port shows each.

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
the `signoff` command at each level, the project's own checks and the
hand-off views; it takes hours), `make tile-views`, `make engine-final`,
`make handoff`, `make
check-floorplan`, and the project's own checks in `scripts/checks.mk`.
`build/` holds every result and is never committed; `make` rebuilds it from
the committed files.

## Layout

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | engine testbench, reference model and its generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl by level, shared Tcl in `flow/lib/` |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records and pictures |
