# Geyserite-TGC engine

Geyserite-TGC is the time-gain and apodization weighting engine of a
matrix-probe receive ASIC. One engine weights the echoes of 64 transducer
elements and sums them into four subaperture signals at 137.5 MHz on IHP
SG13G2. It is built as four instances of one hardened tile (`tgc_tile`, four
lanes of four elements each) and a top level (`tgc_engine`) with the input
registers, the line control, eight 256x32 SRAMs that hold the slope patches,
the output registers and a 25 MHz register ring.

![Placed engine](runs/pictures/tgc_engine_placed.png)

The engine after placement (run E2): four tiles in one row at the bottom,
each with its two SRAMs above it, and the top's cells in the bands around
them.

**Status: not signed off.** Both levels are placed at full size with the
clock met at placement. Clock trees, routing, GDS and the whole sign-off run
are still to come.

## Targets

Figures come from the runs named, at commit `2270032` or later where the run
names no commit. "Open" means not measured yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 16 element-samples a cycle | 16.0 | bench `workload` (`signoff --only bench`) |
| Latency, input register to output register | at most 20 cycles, the same in every run | 13 in all 12 runs | bench, every run |
| Core clock, slow corner with OCV | 7.2727 ns | met at placement: tile +1.323 ns, engine +0.111 ns (ideal clocks) | runs T1, E2 |
| Hold at slow and fast corners | 0 ns | open (tile +0.122 ns, engine -0.555 ns before hold repair) | runs T1, E2 |
| Stage balance | spread at most 1.5 ns | 1.436 ns on the placed tile | run T1, `scripts/stage_balance.tcl` |
| Fanout after placement | at most 24 | open | `scripts/fanout_check.tcl` |
| Idle power against full load | at most 15% | open | `scripts/idle_power.*` |
| Clock insertion through the hierarchy | at most 4.6 ns | open (no clock tree yet) | |
| Outline | about 2.2:1, tiles in one row | 2,664.48 x 1,194.48 um, 2.23, one row | run E2, `make check-floorplan` |
| Utilization | tile 59%, top 53% | 58.8% and 52.9% at the floorplan | runs T1, E2 |
| Channels between tiles | at most 25 um | 24.96 um | run E2 |
| Layers | tile Metal5, top TopMetal2 | as set in the flow and checked | `make check-floorplan` |
| Static IR drop | 1.5% a level (3% in all) | open | |
| Cells | tile 34,000, top 20,000 (ceilings) | tile 15,412, top 6,318 after synthesis, without buffers | `make tile-synth engine-synth` |
| Sign-off | SIGNOFF PASS at both levels | lock, design, bench, coverage and mutants pass; the rest not run | CI |

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the reference model (`model/`), the
full RTL (`rtl/`), the engine testbench with 12 runs (`tb/`), constraints by
level and mode, the flow through placement at both levels, the floorplan and
scan check, and the stage-balance check.

Open: clock trees at both levels, hold repair (including the SRAM inputs of
DR-2), routing, GDS, the tile's timing views from its routed layout, the
whole `signoff` run at both levels, idle power, fanout, insertion delay, flat
timing, IR drop and TM2.bR on the final layout, and RTL freeze. The engine's
worst path at placement (+0.111 ns, the zone-table check of a commit) is to
be moved into the table writes before RTL freeze.

Surviving mutants (the mutants check passes at both levels): the tile
leaves a missing reset on three control registers that the next line
reloads before use, and the engine leaves the line control's zero-weight
select on the first word of a zero-weighted line, a missing reset on a
slope-fetch address flag, the scan bypass of one reset synchronizer, and the
tile clock enable stuck at one. None of these has yet been shown to be
visible at the ports, and no test has been added for them.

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

Other targets: `make tile-place`, `make engine-place`, `make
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
