# Geyserite-TGC engine

Geyserite-TGC is the time-gain and apodization weighting engine of a
matrix-probe receive ASIC. One engine weights the echoes of 64 transducer
elements and sums them into four subaperture signals at 137.5 MHz on IHP
SG13G2. It is built as four instances of one hardened tile (`tgc_tile`, four
lanes of four elements each) and a top level (`tgc_engine`) with the input
registers, the line control, eight 256x32 SRAMs that hold the slope patches,
the output registers and a 25 MHz register ring.

![Routed engine](runs/pictures/tgc_engine_routed.png)

The release 1.3 engine of run S13 after routing and its two ECO rounds: four
tiles in one row at the bottom, drawn as their abstracts, each with its two
SRAMs above it, and the top's cells and wires in the bands around them. The
routed 1.3 tile is in `runs/pictures/tgc_tile_routed.png`, and both levels
with their spare groups marked in `runs/pictures/tgc_tile_spares.png` and
`runs/pictures/tgc_engine_spares.png`.

**Status: release 1.3 signed off at both levels.** In run S13, one
uninterrupted `make signoff` from a clean checkout of commit `9c6f509`
(`runs/S13_clean_signoff.rst`), the tile (`tgc_tile`) and the engine
(`tgc_engine`) gave SIGNOFF PASS, every check of the project's own passed
on the same layouts, and `signoff run --release` gave SIGNOFF PASS at both
levels. `signoff/pending` is empty. The commits after `9c6f509` change the
metal-only stage and its sign-off configuration, documents, run records and
the default run named in the integration tables; no flow step, RTL or check
that `make signoff` runs changed.

Release 1.3 is a base respin of release 1.2 that adds spare cells to both
levels, so that later fixes can be made in the metal and via layers alone
(*Geyserite-TGC engine specification*, Spare cells). Its function,
interface, latency, bench and every 1.2 target stay as they were. It adds:

* spare groups (two inverters, NAND2, NOR2, AOI21, OAI21, MUX2, XOR2,
  XNOR2, two buffers, the design's scan flip-flop and clock gate, two tie
  cells), 21 in the tile on a 130 um staggered grid and 49 at the engine
  placed by a cover of its bands, 1.02% and 1.00% of the cores, every cell
  of either level within 150 um of a free spare of each kind (`make
  check-spares`),
* a metal-only change stage (`make metal-eco`) that maps a gate-level patch
  onto the nearest free spares, frees their ties and routes only the nets
  it touched with every other wire held, and its sign-off configurations
  (`signoff/tgc_engine_metal.toml`, `signoff/tgc_tile_metal.toml`), tried on
  the 1.3 engine in `runs/M1_engine_metal_trial.rst`,
* a targeted mend of SRAM pins within 3% of their slew and load limits in
  the engine's last ECO round, since run S11 missed them by 1.2 ps and
  0.28 fF.

Release 1.2's layouts were built at commit `dd2e636` (release commit
`d005f64`), 1.1 is at `24eaf2e` and 1.0 at `77364ce`. Each is rebuilt from
a clean clone of its build commit (`doc/release.rst`,
*Rebuilding a release*).

## Targets

Release 1.0 figures are from run S2, the build from an empty `build/` at
commit `da0e27e`; run S4 rebuilt both 1.0 levels to the bit and gave the
same figures. Release 1.1 figures are from run S4 at commit `d542999`, and
its check targets ending in `-eco1` are those of the 1.1 commit. Release
1.2 figures are from run S8 at commit `dd2e636`, and release 1.3 figures
from run S13 at commit `9c6f509` (the metal-only trial M1 on S13's engine
with the stage of the release commit). The bench figures hold at
every commit since `9a41eca`, with the 1.1 patches, and on the sources of
the main line. RTL freeze of 1.0 was declared at commit `9a41eca`; the RTL
changed after it for the released 1.1 change and for the 1.2 top clock
gate.

| Target | Limit | 1.0 (S2) | 1.1 (S4) | 1.2 (S8) | 1.3 (S13) | Source |
|---|---|---|---|---|---|---|
| Throughput | 16 element-samples a cycle | 16.0 | 16.0 | 16.0 | 16.0 | bench `workload` |
| Latency, input register to output register | at most 20 cycles, the same in every run | 13 in all 12 runs, RTL and both netlists | 13 in all 12 runs | 13 in all 12 runs, RTL and both netlists | 13 in all 12 runs, RTL and both netlists | bench; gatesim |
| Standard-cell power at full load, typical | at most 82.0 mW (from 1.2) | 87.14 mW | 87.19 mW | 76.30 mW (63.13 slow, 93.33 fast) | 76.25 mW (63.07 slow, 93.30 fast) | `make check-idle-power` |
| Standard-cell power between lines, typical | at most 4.3 mW (from 1.2) | 8.59 mW | 8.62 mW | 2.31 mW (1.99 slow, 2.79 fast) | 2.27 mW (1.95 slow, 2.74 fast) | `make check-idle-power` |
| Idle power against full load | at most 15% | 9.9% (typical; 9.8% slow, 9.9% fast) | 9.9% (typical; 9.8% slow, 9.9% fast) | 3.0% (typical; 3.2% slow, 3.0% fast) | 3.0% (typical; 3.1% slow, 2.9% fast) | `make check-idle-power` |
| Core clock, slow corner with OCV, tile | 7.2727 ns | +0.900 ns setup, +0.045 ns hold (fast) | the 1.0 tile | +0.992 ns setup, +0.053 ns hold (fast) | +1.040 ns setup, +0.051 ns hold (fast) | sign-off |
| Core clock, slow corner with OCV, engine | 7.2727 ns | +0.109 ns setup, +0.028 ns hold (fast); shift +0.467 ns | +0.059 ns setup, +0.014 ns hold (fast); shift +0.470 ns; the new flag's path +0.783 ns | +0.155 ns setup, +0.044 ns hold (fast); shift +1.878 ns | +0.335 ns setup, +0.022 ns hold (fast); shift +1.300 ns | sign-off |
| Flat timing across the hierarchy | no negative slack | setup +0.109 ns (func), +0.202 ns (shift), hold +0.028 ns | setup +0.059 ns (func), +0.202 ns (shift), hold +0.014 ns | setup +0.155 ns (func), +1.641 ns (shift), hold +0.044 ns | setup +0.335 ns (func), +1.075 ns (shift), hold +0.022 ns | `make check-flat` |
| Stage balance | spread at most 1.5 ns | 1.261 ns on the routed tile | the 1.0 tile | 1.359 ns on the routed tile | 0.937 ns on the routed tile | `make tile-stage-balance` |
| Fanout after placement | at most 24 | 24 (tile), 16 (engine); no clone kept, every candidate listed | 20 on the ECO database | 24 (tile), 24 (engine); no clone kept | 24 (tile), 24 (engine); no clone kept | `make check-fanout`, `doc/clones.rst` |
| Clock insertion through the hierarchy | at most 4.6 ns | 4.335 ns slow, 1.969 ns fast | 4.346 ns slow, 1.973 ns fast | 3.581 ns slow, 1.480 ns fast | 3.822 ns slow, 1.568 ns fast | `make check-insertion` |
| Outline | about 2.2:1, tiles in one row | 2,664.48 x 1,198.26 um (3,192,740 um2), 2.22, one row | the same, frozen | the same | the same | goals |
| Tile outline | at most 493,300 um2 | 629.76 x 782.46 um (492,762 um2) | the 1.0 tile | the same | the same | goals |
| Utilization | tile 59%, top 53% | 58.8% and 52.7% at the floorplan | 59.4% of the top on the final database | 58.8% and 52.9% at the floorplan | 59.8% and 53.9% at the floorplan, spares included | `make check-floorplan` |
| Channels between tiles | at most 25 um | 24.96 um, no rows | the same | the same | the same | `make check-floorplan` |
| Layers | tile Metal5, top TopMetal2 | held by the flow and the floorplan check | the same | the same | the same | sign-off |
| Static IR drop | 1.5% a level | tile 0.018%, engine 0.132% | engine 0.132% | tile 0.015%, engine 0.052% | tile 0.016%, engine 0.055% | sign-off |
| TM2.bR on the engine's GDS | no violation | widest TopMetal2 line 4.0 um | widest 4.0 um | widest 4.0 um | widest 4.0 um | `make check-tm2` |
| Cells | tile 34,000, top 20,000 (ceilings) | tile 15,405 logic cells, top 6,486 | top 6,655 in the patched synthesis | tile 15,405 logic cells, top 6,701 | tile 15,405 logic cells, top 6,701, and the spares | sign-off |
| ECO: cells moved, removed, resized | 0 (release 1.1 only) |  | 0, 0, 0 |  |  | frozen figures |
| ECO: cells added | at most 101, from the patch (1.1) |  | 98 |  |  | frozen figures |
| ECO: nets rerouted | at most 408, from the patch (1.1) |  | 334 |  |  | frozen figures |
| Spare reach | every cell within 150 um of a free spare of each kind (from 1.3) |  |  |  | tile 136.9 um, engine 146.4 um, placed and final | `make check-spares` |
| Spare area | about 1% of each core (from 1.3) |  |  |  | 1.02% (21 groups), 1.00% (49 groups) | floorplan hook |
| Metal-only trial: cells added, moved, removed, resized; nets rerouted | 0; from the patch (1.3 trial, not released) |  |  |  | 0, 0, 0, 0; 3 of 3, SIGNOFF PASS (M1) | frozen figures |
| Sign-off | SIGNOFF PASS at every level | tile PASS, engine PASS | tile, engine and ECO PASS | tile PASS, engine PASS; both PASS with `--release` | tile PASS, engine PASS; both PASS with `--release` | S2, S4, S8, S13 |

## Closed and open

Closed: the specification, interface and design review, the reference
model, the full RTL and its testbench, constraints, the flow to GDS at both
levels from a clean checkout, sign-off of both levels, flat timing across
the hierarchy, equivalence and the RTL comparison at the engine (the tiles
come first in each scan chain), every SRAM pin's slew and load (address
and enable registers are placed at their pins), the clone stage after
placement, idle power on the routed netlists with parasitics and trees,
hand-off views of both levels with a check of the engine's timing models
against its layout, the integration notes, and a proof or a rule check for
every mutant that survives sign-off's mutant check (`make mutant-proofs`,
`doc/verification.rst`).

The engine's last misses in S1 (setup, hold, two loads and two clock pin
slews) were closed by a targeted second ECO round (`eco_fix`, runs E12 and
E13), which resizes drivers on sign-off's own parasitics and routes only
the nets of the cells it changes. A whole second round had rerouted
hundreds of nets round the SRAM stacks and made every layout worse.

Release 1.0 (`doc/release.rst`) is built from the S2 layouts, and `signoff
run --release` on them gave SIGNOFF PASS at both levels.

Release 1.1 closed: the specification change and its review
(`doc/design_review.rst`, RV-1 to RV-7), the RTL, bench and model patches
(the bench fails on the 1.0 RTL and passes on the patched one), a rule check
of the flag for the one case that no port shows (`make flag-proofs`), the
ECO script and its own sign-off configuration with a frozen table and goals
derived from the patch, the project's checks and the hand-off views on the
ECO layout (`scripts/eco1_checks.mk` at the 1.1 commit), and CI's bench run on the ECO
configuration. Trials E15 to E19 (`runs/E15_engine_eco1.rst`) found and
fixed the ECO's misses. Clean run S3 rebuilt 1.0 to the bit but ran the
ECO with earlier settings and missed setup by 0.024 ns on the flag's path;
S4, with trial F's settings, passed. `signoff run --release` on
the ECO configuration of the S4 layout gave SIGNOFF PASS (32 passed, the
record included).

Release 1.2 closed: the fold of 1.1 into the sources with the locked
bench, the power breakdown and the targets derived from it (*Power* in the
specification), the top clock gate with its review (RV-8 to RV-13), its
lockstep check and its bad cases, smaller clock trees at both levels, the
power targets in the power check (seen failing on S4's 1.1 layout), the
tile's model check, and one clean run (S8) in which both levels gave
SIGNOFF PASS, every project check passed, and `signoff run --release`
passed at both levels. Trials T11, T12 and E24 to E26 (`runs/`) found the
changes' misses first: the flow's power recovery took 0.57 ns of the
tile's setup for 0.1 mW and was dropped, the tree builder padded the
free-running registers with 3.5 ns of buffers behind the gate until its
own balancing was turned off and the gate was moved onto the clock pin's
net, and the ECO round's slew repair named a command that this OpenROAD
lacks on a path no run had reached before.

Release 1.3 closed: the spare plan (*Spare cells* in the specification)
before any run, spare groups in both levels placed and fixed at the
floorplan, the spares' reach check on the placed and final databases of
both levels (`make check-spares`, seen failing with a group taken out),
the spares' tables in the integration notes, their power in the power
breakdown (0.42 uW an engine), the metal-only stage with its bad cases
(`make metal-eco-case`: a kind that no group carries, and twelve `buf_8`
at one place) and its sign-off configurations, the trial M1 on the 1.3
engine (SIGNOFF PASS on its configuration, 0 cells changed, 3 nets
rerouted, setup +0.335 to +0.546 ns, `runs/M1_engine_metal_trial.rst`), and
one clean run (S13) in which both levels gave SIGNOFF PASS, every project
check passed and `signoff run --release` passed at both levels. Clean runs
S9 and S11 found a fault of the spare placement (rows left under the SRAMs),
two SRAM pins just over their limits after the last ECO round, and three
faults of the project's own scripts; each was fixed before S13
(`runs/S13_clean_signoff.rst`).

Open, and known weaknesses:

* (Release 1.3) The metal-only stage maps and routes a given gate-level
  patch; it computes no patch from changed RTL. The trial changed no
  function, and the project's own checks (flat timing, model check, power,
  scan shift) were not run on its layout. A spare register that a fix uses
  must also get a clock leaf, a reset and a scan connection in the same
  change.
* (Release 1.3) The tile's configuration for a metal-only change
  (`signoff/tgc_tile_metal.toml`) was run only while the stage was built,
  on trial T14's tile and before its held layers were set, not on the 1.3
  tile. A patch's cell and net names hold for one build of a level only.
* (Release 1.3) Reach is measured centre to centre, not along the wire. In
  the trial the spare nearest the loads' centroid gave a 330 um branch that
  broke the Metal3 antenna ratio, which jumpers did not mend and diodes,
  being cells, cannot; the patch had to name a spare next to the driver.
  Held clock wires lose their non-default rule in the stage's routing
  session, so a new wire keeps only the normal spacing from them.
* (Release 1.3) `[frozen] layers` holds the layers it names, so the
  configurations hold the supply pin layers (TopMetal2 at the engine,
  Metal5 in the tile), and a change to a net that the released engine
  routes on TopMetal1 changes that layer too.
* (Release 1.3) The engine's floorplan utilization with spares is 53.9%,
  0.1 point inside the floorplan check's one-point window, and its spares
  reach 146.4 um of the 150 um limit. Two strips of rows at the engine's
  east and west edges are kept free, since a group did not fit there.
* (Release 1.3) The engine's worst hold fell from +0.044 to +0.022 ns
  (hold repair's margin is 0.02 ns in the last round), and clock insertion
  rose from 3.581 to 3.822 ns.
* (Release 1.3) The optional move of the slope feeder was not made.

* Release 1.2's power is measured on the bench's workload, whose samples
  toggle like random data. Between lines it counts ring writes at the rate
  of that workload; arming and commits fall in neither window.
* The lockstep of the top clock gate is a zero-delay, two-state simulation
  against the same RTL with the gate held open, not against the released
  1.1 RTL, and it holds scan off. Equivalence with 1.1 at the ports rests
  on the bench, and the enable's timing on sign-off's clock-gating check.
* With `sg13g2_buf_2` clock leaves the tile's clock pin slew rose from 46 to
  84 ps (sign-off limit 150 ps at the typical corner) and its stage balance
  from 1.261 to 1.359 ns (limit 1.5 ns).
* Gates on the top registers that load only in bursts and ring writes
  (at most 1.0 mW at full load) and a swap of the multiplies' operands were
  not made (*Power*, *Changes of release 1.2*).

* The engine's slope wire grew (17,049 to 37,356 um) after the slope pins
  moved to the tile's north edge, since placement keeps the feeder near the
  capture registers instead of beside the pins. Its setup meets the budget.
* Sign-off's antenna check cannot see the tile's inputs, whose abstract
  has no gate areas. The engine puts an antenna diode beside each.
* Sign-off's mutant percentage counts only kills by the bench. Every
  survivor is settled by a formal proof or rule check outside CI. The
  slope-write and shadow-clock proofs assume tile pin rules that are proved
  on tile 0's slope fetch only, and two assumptions at the ring bridge that
  are not proved (`doc/verification.rst`).
* (Release 1.1) The ECO holds every 1.0 cell, but the detailed router moved 134
  neighbouring 1.0 wires while it cleared its own violations, so 1.0 paths
  moved by some tens of picoseconds: the engine's worst setup is +0.059 ns
  in 1.1 against +0.109 ns in 1.0 (a zone-table entry into `bank_valid`),
  and hold +0.014 ns against +0.028 ns (into `zone_end_current`).
* (Release 1.1) The ECO's placement estimate read the flag's routed path 1.3 to 1.4 ns
  too kindly, so the ECO keeps 2 ns of setup on its own paths; the margin
  rests on those trials, not on a model of the router.
* The release 1.1 bench judges the flag through `STATUS` reads only. A read
  placed right after a clear never showed the old value, and a clear and a
  set in one core cycle cannot be told apart at the ports; that rule is
  proved on the sum output unit alone (`make flag-proofs`), without the
  line control's decode or the bridge.
* The idle-power workload never sets `sum_clipped`. Up to release 1.1 the
  four-state check did not check that `STATUS` bit 13 reads 0 after reset.
  From the 1.2 revision it reads `STATUS` after both resets together, after
  a core reset alone and after a ring reset alone, and fails unless bit 13
  is a known 0 each time (`make check-xprop`, with a bad case in which the
  flag is set by the reset).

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
checks including the lockstep of the top clock gate and the power targets,
the rule check of the clip flag, the hand-off views and the model check of
both levels, the power by unit and class, the spares' reach; 1 hour 41
minutes in run S13), `make check-spares`, `make spare-pictures`, `make
metal-eco` (the metal-only stage, with `METAL_ECO_LEVEL`, `METAL_ECO_PATCH`)
and `make metal-eco-case`,
`make check-lockstep`, `make power-breakdown`, `make check-model-tile`,
`make flag-proofs` (the rule check of `sum_clipped`),
`make engine-fix` (the targeted ECO round),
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
| `tb/`, `model/`, `tests/cases/` | engine testbench, reference model, its generated cases (`tests/cases/eco1/`) and the checks' bad cases |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl by level, shared Tcl in `flow/lib/` |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the project's own checks and the hand-off views |
| `formal/` | formal runs for the surviving mutants |
| `runs/` | run table, run records and pictures |
