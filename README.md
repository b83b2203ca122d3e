# Geyserite-TGC engine

Geyserite-TGC is the time-gain and apodization weighting engine of a
matrix-probe receive ASIC. One engine weights the echoes of 64 transducer
elements and sums them into four subaperture signals at 137.5 MHz on IHP
SG13G2. It is built as four instances of one hardened tile (`tgc_tile`, four
lanes of four elements each) and a top level (`tgc_engine`) with the input
registers, the line control, eight 256x32 SRAMs that hold the slope patches,
the output registers and a 25 MHz register ring.

![Routed engine, release 2.0](runs/pictures/tgc_engine_routed.png)

The release 2.0 engine of run S19 after routing: four tiles in one row at
the bottom, drawn as their abstracts, each with its two SRAMs above it, and
the top's cells and wires in the bands around them. The 2.0 tile is in
`runs/pictures/tgc_tile_routed.png`, the global route's demand with the
SRAM outlines in `runs/pictures/tgc_engine_160_demand.png`, and A1 of
release 1.4 in `runs/pictures/tgc_engine_a1_routed.png`.

**Status: release 2.0, the 160 MHz grade, signed off at both grades by
run S19, a clean `make signoff` of commit `b6dd693` that finished every
step.** Run S19 (`runs/S19_clean_signoff.rst`) built the base layout B0 of
both levels once from an empty `build/`, at the 160 MHz grade, and judged
the same layout at 137.5 MHz (`tgc_tile`, `tgc_engine`) and at 160 MHz
(`tgc_tile_160`, `tgc_engine_160`): SIGNOFF PASS at all four with
`--record` (28, 28, 30 and 30 passed) and with `--release` (29, 29, 31 and
31). At 160 MHz the engine sets up with +0.430 ns and holds with
+0.031 ns, the tile +0.388 and +0.030 ns, and flat timing across the
hierarchy gives +0.327 ns; the standard cells draw 87.995 mW at full load
and 2.530 mW between lines (limits 95.4 and 4.3 mW). At 137.5 MHz the same
layout keeps +1.453 ns (engine) and +1.411 ns (tile) and draws 75.703 mW
(limit 82.0 mW). Every project check of `make signoff` passed in S19 with
its bad cases, and the hand-off at both grades, the model checks of both
levels, `check-engine-pins` and the integration tables ran and passed in it. Its
final databases equal those of the earlier clean runs S15, S16 and S18 of
release 2.0 (the same DEF fingerprints); every flow stage that writes a
database is timed at the layout's grade whatever grade the checks are
called with. Commits after `b6dd693` change documents and run records only.
`signoff/pending` is empty.

Release 2.0 carries release 1.4's function in its sources and changes
nothing that a user sees: ports, register map, `ID` (`0x0000_5410 +
ring_station_id`), arithmetic, the latency of 13 cycles, and the engine's
outline, pins and pin order stay as in 1.x, so 2.0 takes 1.x's place in
the ASIC with new timing views only (`doc/release.rst`, *Release 2.0*). It
adds a period per grade in every constraint and script, testbench cases
for each period, the SRAM capture registers held at their outputs, a line
control whose zone write lands a cycle later and whose zone end is read a
cycle ahead, new port budgets for the tile's line controls, the input
register's clock gates later on the tree, and a stage that routes again
any net that the extractor cannot follow.

Release 1.4 is metal revision A1 of release 1.3's engine (*Geyserite-TGC
engine specification*, Metal revision A1): a change of function made in
the metal and via layers alone, on the spares that 1.3 placed. The tile,
both levels' base layers, the engine's ports, pins, pin order and outline,
the latency and every target stay as in 1.3. It adds:

* `STATUS` bit 7, `no_patch_line`, a sticky flag set when a line starts
  while no patch is active (after a core reset alone every line until the
  next commit is weighted by zero), and `ID` bits [7:4] as the metal
  revision, so that `ID` reads `0x0000_5410 + ring_station_id` (*Geyserite-TGC
  interface*),
* the RTL, bench and model changes as patches in `eco/` (at `398ff88`; the
  main line has since folded them into its sources), with the design
  review's rows DR-13 to DR-17, a rule check of the flag, the four-state
  check and the lockstep of the top clock gate on the 1.4 RTL,
* a gate-level patch against S13's engine (`eco/a1_engine.patch`: four
  spare registers, twelve spare gates, six moved pins), applied only to a
  1.3 engine whose DEF fingerprint is S13's, by the metal-only stage,
  which now gives a register a clock leaf, a reset and a scan link, and its
  own sign-off configuration (`signoff/tgc_engine_a1.toml`) with the base
  layers frozen,
* a check of the masks that change (`make check-masks`): Metal1 to Metal5
  and their vias, no layer below Metal1.

Release 1.3's layouts were built at commit `9c6f509` (release commit
`8ecf4ba`).
Release 1.2's layouts were built at commit `dd2e636` (release commit
`d005f64`), 1.1 is at `24eaf2e` and 1.0 at `77364ce`. Each is rebuilt from
a clean clone of its build commit (`doc/release.rst`,
*Rebuilding a release*).

## Targets

Release 1.0 figures are from run S2, the build from an empty `build/` at
commit `da0e27e`; run S4 rebuilt both 1.0 levels to the bit and gave the
same figures. Release 1.1 figures are from run S4 at commit `d542999`, and
its check targets ending in `-eco1` are those of the 1.1 commit. Release
1.2 figures are from run S8 at commit `dd2e636`, release 1.3 figures
from run S13 at commit `9c6f509` (the metal-only trial M1 on S13's engine
with the stage of the release commit), and release 1.4 figures from run
S14 at commit `922687f`, on the A1 layout with the 1.3 tile. Release 2.0
figures are from run S19 at commit `b6dd693`, one layout judged at both
grades, every check from that commit (`runs/S19_clean_signoff.rst`). The bench figures hold at
every commit since `9a41eca`, with the 1.1 patches, and on the sources of
the main line. RTL freeze of 1.0 was declared at commit `9a41eca`; the RTL
changed after it for the released 1.1 change and for the 1.2 top clock
gate.

| Target | Limit | 1.0 (S2) | 1.1 (S4) | 1.2 (S8) | 1.3 (S13) | 1.4 (S14) | 2.0 at 137.5 MHz (S19) | 2.0 at 160 MHz (S19) | Source |
|---|---|---|---|---|---|---|---|---|---|
| Throughput | 16 element-samples a cycle | 16.0 | 16.0 | 16.0 | 16.0 | 16.0 | 16.0 | 16.0 (2.56 G element-samples a second) | bench `workload` |
| Latency, input register to output register | at most 20 cycles, the same in every run | 13 in all 12 runs, RTL and both netlists | 13 in all 12 runs | 13 in all 12 runs, RTL and both netlists | 13 in all 12 runs, RTL and both netlists | 13 in all 12 runs, RTL and both netlists | 13 in all 12 runs | 13 in all 12 runs at 6.25 ns | bench; gatesim |
| Standard-cell power at full load, typical | at most 82.0 mW (from 1.2) | 87.14 mW | 87.19 mW | 76.30 mW (63.13 slow, 93.33 fast) | 76.25 mW (63.07 slow, 93.30 fast) | 76.265 mW (63.084 slow, 93.319 fast) | 75.703 mW (62.629 slow, 92.620 fast) | 87.995 mW, limit 95.4 mW | `make check-idle-power` |
| Standard-cell power between lines, typical | at most 4.3 mW (from 1.2) | 8.59 mW | 8.62 mW | 2.31 mW (1.99 slow, 2.79 fast) | 2.27 mW (1.95 slow, 2.74 fast) | 2.275 mW (1.957 slow, 2.746 fast) | 2.349 mW (2.019 slow, 2.835 fast) | 2.530 mW | `make check-idle-power` |
| Idle power against full load | at most 15% | 9.9% (typical; 9.8% slow, 9.9% fast) | 9.9% (typical; 9.8% slow, 9.9% fast) | 3.0% (typical; 3.2% slow, 3.0% fast) | 3.0% (typical; 3.1% slow, 2.9% fast) | 3.0% (typical; 3.1% slow, 2.9% fast) | 3.1% (typical; 3.2% slow, 3.1% fast) | 2.9% (typical) | `make check-idle-power` |
| Core clock, slow corner with OCV, tile | 7.2727 ns | +0.900 ns setup, +0.045 ns hold (fast) | the 1.0 tile | +0.992 ns setup, +0.053 ns hold (fast) | +1.040 ns setup, +0.051 ns hold (fast) | the 1.3 tile | +1.411 ns setup, +0.030 ns hold (fast) | 6.25 ns: +0.388 ns setup, +0.030 ns hold (fast) | sign-off |
| Core clock, slow corner with OCV, engine | 7.2727 ns | +0.109 ns setup, +0.028 ns hold (fast); shift +0.467 ns | +0.059 ns setup, +0.014 ns hold (fast); shift +0.470 ns; the new flag's path +0.783 ns | +0.155 ns setup, +0.044 ns hold (fast); shift +1.878 ns | +0.335 ns setup, +0.022 ns hold (fast); shift +1.300 ns | +0.327 ns setup, +0.023 ns hold (fast); shift +1.292 ns; the change's own paths +3.254 ns setup, +0.204 ns hold | +1.495 ns setup, +0.031 ns hold (fast); shift +1.453 ns | 6.25 ns: +0.473 ns setup, +0.031 ns hold (fast); shift +0.430 ns (a crossing bound) | sign-off |
| Flat timing across the hierarchy | no negative slack | setup +0.109 ns (func), +0.202 ns (shift), hold +0.028 ns | setup +0.059 ns (func), +0.202 ns (shift), hold +0.014 ns | setup +0.155 ns (func), +1.641 ns (shift), hold +0.044 ns | setup +0.335 ns (func), +1.075 ns (shift), hold +0.022 ns | setup +0.327 ns (func), +1.068 ns (shift), hold +0.023 ns | setup +1.349 ns (func), +1.307 ns (shift), hold +0.031 ns | setup +0.327 ns (func), +0.284 ns (shift), hold +0.031 ns; SRAM reads +0.778 ns | `make check-flat` |
| Stage balance | spread at most 1.5 ns | 1.261 ns on the routed tile | the 1.0 tile | 1.359 ns on the routed tile | 0.937 ns on the routed tile | the 1.3 tile | 0.995 ns on the routed tile | the same layout | `make tile-stage-balance` |
| Fanout after placement | at most 24 | 24 (tile), 16 (engine); no clone kept, every candidate listed | 20 on the ECO database | 24 (tile), 24 (engine); no clone kept | 24 (tile), 24 (engine); no clone kept | the 1.3 placement; 16 on the A1 database, antenna diodes apart | 24 (tile), 24 (engine) | the same layout | `make check-fanout`, `doc/clones.rst` |
| Clock insertion through the hierarchy | at most 4.6 ns | 4.335 ns slow, 1.969 ns fast | 4.346 ns slow, 1.973 ns fast | 3.581 ns slow, 1.480 ns fast | 3.822 ns slow, 1.568 ns fast | 3.822 ns slow, 1.568 ns fast | 3.697 ns slow, 1.531 ns fast | the same layout | `make check-insertion` |
| Outline | about 2.2:1, tiles in one row | 2,664.48 x 1,198.26 um (3,192,740 um2), 2.22, one row | the same, frozen | the same | the same | the same, frozen | the same, 1.x's pins (`make check-engine-pins`) | the same | goals |
| Tile outline | at most 493,300 um2 | 629.76 x 782.46 um (492,762 um2) | the 1.0 tile | the same | the same | the 1.3 tile | the same | the same | goals |
| Utilization | tile 59%, top 53% | 58.8% and 52.7% at the floorplan | 59.4% of the top on the final database | 58.8% and 52.9% at the floorplan | 59.8% and 53.9% at the floorplan, spares included | the 1.3 floorplan | 59.8% and 53.8% at the floorplan, spares included | the same | `make check-floorplan` |
| Channels between tiles | at most 25 um | 24.96 um, no rows | the same | the same | the same | the same | 24.96 um, no rows | the same | `make check-floorplan` |
| Layers | tile Metal5, top TopMetal2 | held by the flow and the floorplan check | the same | the same | the same | the same; A1 changes Metal1 to Metal5 | the same | the same | sign-off |
| Static IR drop | 1.5% a level | tile 0.018%, engine 0.132% | engine 0.132% | tile 0.015%, engine 0.052% | tile 0.016%, engine 0.055% | engine 0.055% | tile 0.015%, engine 0.058% | tile 0.016%, engine 0.066% | sign-off |
| TM2.bR on the engine's GDS | no violation | widest TopMetal2 line 4.0 um | widest 4.0 um | widest 4.0 um | widest 4.0 um | no violation, TopMetal2 frozen | no violation | the same GDS | `make check-tm2` |
| Cells | tile 34,000, top 20,000 (ceilings) | tile 15,405 logic cells, top 6,486 | top 6,655 in the patched synthesis | tile 15,405 logic cells, top 6,701 | tile 15,405 logic cells, top 6,701, and the spares | top 6,740 in the 1.4 synthesis, and the spares | tile 16,474 with the spares, top 6,995 synthesized | the same | sign-off |
| ECO: cells moved, removed, resized | 0 (release 1.1 only) |  | 0, 0, 0 |  |  | |  |  | frozen figures |
| ECO: cells added | at most 101, from the patch (1.1) |  | 98 |  |  | |  |  | frozen figures |
| ECO: nets rerouted | at most 408, from the patch (1.1) |  | 334 |  |  | |  |  | frozen figures |
| Spare reach | every cell within 150 um of a free spare of each kind (from 1.3) |  |  |  | tile 136.9 um, engine 146.4 um, placed and final | five kinds beyond 150 um after the change, up to 319.2 um at the west edge (not a bar for A1) | tile 136.1 um, engine 148.0 um, placed and final | the same | `make check-spares` |
| Spare area | about 1% of each core (from 1.3) |  |  |  | 1.02% (21 groups), 1.00% (49 groups) | the 1.3 groups, 16 of 637 engine spares used | 1.02% (21 groups), 0.94% (46 groups) | the same | floorplan hook |
| Metal-only trial: cells added, moved, removed, resized; nets rerouted | 0; from the patch (1.3 trial, not released) |  |  |  | 0, 0, 0, 0; 3 of 3, SIGNOFF PASS (M1) | | tile: 0, 0, 0, 0; 3 of 3 (M3, all checks but the record) | M3 timing only: +0.467 ns setup | frozen figures |
| Metal revision: cells added, moved, removed, resized; nets rerouted | 0; from the patch (1.4) |  |  |  |  | 0, 0, 0, 0; 50 of at most 50 |  |  | frozen figures |
| Metal revision: masks that change | metal and via layers only (1.4) |  |  |  |  | Metal1 to Metal5 and Via1 to Via4; no layer below Metal1 |  |  | `make check-masks` |
| Sign-off | SIGNOFF PASS at every level | tile PASS, engine PASS | tile, engine and ECO PASS | tile PASS, engine PASS; both PASS with `--release` | tile PASS, engine PASS; both PASS with `--release` | tile and engine PASS (1.3), `tgc_engine_a1` PASS; all three PASS with `--release` | tile PASS, engine PASS; both PASS with `--release` | `tgc_tile_160` PASS, `tgc_engine_160` PASS; both PASS with `--release` | S2, S4, S8, S13, S19 |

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

Release 1.4 closed: the specification change (`STATUS` bit 7, `ID`
bits [7:4], the requests that meet) and the design review's rows DR-13 to
DR-17 before the RTL; the RTL, bench and model patches in `eco/` (the
patched bench fails on the 1.3 RTL and passes on the 1.4 RTL, the flag's
own cases with sweeps across a clear, a commit and a read between beat 2
and beat 3; coverage 100% of lines and 99.4% of branches; mutants 29 of 30
and 17 of 20 with 1.3's survivors, and a seed's survivor on the top clock
gate answered by the power check); the rule check of the flag
(`make a1-proofs`, the copy in which the clear wins fails), the four-state
check on the 1.4 RTL, synthesis and routed netlist (bit 7 a known 0 after
each reset, `ID` 0x5410 + station), the lockstep of the top clock gate on
the 1.4 RTL (23 of 23, the flag behind the gate); the metal-only stage for
registers (clock leaf within the fanout limit, scan enable traced to its
port, reset from a net or a spare inverter on the low tie, spares chosen to
keep the reach where a choice exists, the clock rule of a touched net
kept and checked, `reroute` for a blocking neighbour, eight more bad
patches); the gate-level patch with a note for each gate; the check that
the rebuilt 1.3 engine equals S13's; the revision's sign-off configuration
with the base layers frozen and goals from the patch; the masks check with
its bad cases; slack at every new path (`make check-slack-a1`); the
development run M2 and one clean run (S14) in which the 1.3 levels and A1
gave SIGNOFF PASS, every project check passed on both layouts, and
`signoff run --release` passed at all three levels.

Release 2.0 closed: the fold of 1.4 into the sources with the locked
bench; a period per grade in every constraint, design file, synthesis
setting and power limit; testbench cases for each period with sweeps that
reach every core cycle of a transfer (`make check-sweeps`, failing on the
1.4 cases); the 160 MHz configurations of both levels; the timing run G1 of
the 1.3 layouts at 160 MHz with every failing path by class; the line
control's zone write held a cycle (DR-22) and its zone end read a cycle
ahead, with rule checks that a copy delaying the whole write fails
(`make zone-write-proofs`); the tile's line-control budget moved to the
engine's side; the input register's clock gates placed after their
balancing delay; every SRAM capture register held at its output, checked
by the floorplan check, with a global route without overflow; a stage that
routes again any net that the extractor leaves open; a check that the
engine keeps 1.x's outline and pins (`make check-engine-pins`); the
proof that the status synchronizer without its ring reset shows at no
port; the tile's metal-only configuration tried once (M3); the power check
at both grades; every flow stage that writes a database, a view or a flow
report timed at the layout's grade (`FLOW_GRADE`) whatever grade the
checks are called with; and one clean `make signoff` of the final flow
commit (S19, `b6dd693`) in which all four configurations gave SIGNOFF PASS
with `--record` and with `--release`, the same layout passed at both
grades, and every project check, the hand-off at both grades, the model
checks, `check-engine-pins` and the integration tables ran and passed.

Open, and known weaknesses:

* (Release 2.0) The tile's line controls now assume that the engine
  delivers them no sooner than 0.5 ns after the mean clock; the engine's
  sign-off checks this against the tile's hold arcs (+0.031 ns worst hold
  at the engine), but a chip that reused the tile elsewhere would have to
  meet the same minimum.
* (Release 2.0) The worst path at 160 MHz is still the input register's
  clock gate enable from `sample_in_valid` (+0.473 ns at the engine), and
  the tile's is `sample_phase[0]` through a `buf_1` input buffer (+0.388
  ns). The shift mode's worst setup at 160 MHz is a crossing bound of one
  core period (+0.430 ns at sign-off, +0.284 ns flat).
* (Release 2.0) The demand map draws the global route's guides, which
  cover whole routing cells, so it shows where wires run rather than
  measured congestion; the router's own report gives the overflow (none).
* (Release 2.0) The zone-table and strobe rule checks assume that bridge
  transfers reach the core at least three cycles apart; the bridge gives
  at least two ring cycles, which is not proved with both clocks.
* (Release 2.0) Some miters of the mutant proofs leave new outputs
  unconnected or uncompared: the line-clear miter does not compare
  `no_patch_line`, `clear_sum_clipped` or `top_clock_enable`, and three
  rule checks declare the 1.3 status width and leave `no_patch_line`
  open. None of their verdicts depends on those signals, but they are
  not covered there.
* (Release 2.0) The engine's metal-only trial patches (`engine_trial`,
  `engine_register_trial`, `engine_register_leaf_trial` in
  `tests/cases/metal_eco/`) name cells of release 1.3's engine (run S13,
  built at `9c6f509`) and run only on it: `engine_trial` as trial M1 with
  the stage of `8ecf4ba`, the register trials with the stage of `bf2b31a`.
  They stay outside `make signoff` and CI; the eight bad cases were renamed
  for 2.0. On the 2.0 engine one
  spare register used near the line control takes that kind's reach to
  222 to 231 um, and M3's buffer took the tile's `buf_8` reach to 234 um.
* (Release 2.0) The sweeps now hold the clock phase fixed, so each event
  moves a whole core cycle a step; the ring-clock stretches that varied the
  phase within a cycle are no longer in those three runs.
* (Release 1.4) The routing session holds the released wires at their
  drawn size, so A1 gives up the clock trunks' double spacing in 13 places
  (new wires 0.21 to 0.32 um from a trunk against the rule's 0.42 um; the
  kit's 0.21 um holds). Held wider by the rule, the transfer clock's trunk
  beside spare group 8 left seven conflicts that 64 router iterations did
  not clear (`runs/M2_engine_a1_development.rst`). Timing with the
  extracted coupling passes; crosstalk noise is not analysed.
* (Release 1.4) A1 used the register and some gates of four west-edge
  groups, so five spare kinds no longer reach every cell within 150 um
  (inverter 230.7 um, NAND2 182.9, OAI21 234.3, MUX2 183.2, register 319.2,
  `make check-spares-a1`). A next fix near the line control or the ring
  station has fewer spares in reach. The 150 um bar stays the base
  layers'.
* (Release 1.4) The gate-level patch was written by hand from the RTL
  difference; the stage computes no patch. Equivalence with the resynthesized
  1.4 RTL and the RTL check prove it. The stage judges no timing before
  routing; the hold of every new path was judged on the routed layout
  (+0.204 ns or more at the fast corner), not on the placed patch.
* (Release 1.4) Two released nets are routed again for pin access (the
  patch's `reroute` statements), so 50 nets carry new wires.
* (Release 1.4) One hand-made mutant of the change survives the bench: a
  status synchronizer that a ring reset does not clear. Release 2.0 proves
  that no ring port can show it (`make status-sync-proofs`, with two
  copies that must fail); the proof holds scan off and shares one
  `core_status` between the copies. The flag's rule check proves the flag
  on the line control alone, with transfers free in every cycle.
* (Release 1.4) The tile's metal-only configuration was never run on the
  1.3 tile; it ran once on the 2.0 tile (M3), at 137.5 MHz, with the
  160 MHz timing only from an uncommitted copy of the configuration.


* (Release 1.3) The trial M1 changed no function, and the project's own
  checks were not run on its layout. Its new wire runs 0.275 um from a
  clock trunk whose rule asks for 0.42 um, which the stage of 1.3 did not
  report. A patch's cell and net names hold for one build of a level only.
* (Release 1.3) Reach is measured centre to centre, not along the wire. In
  the trial the spare nearest the loads' centroid gave a 330 um branch that
  broke the Metal3 antenna ratio, which jumpers did not mend and diodes,
  being cells, cannot; the patch had to name a spare next to the driver.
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
`--only lock,design,bench,coverage,mutants` on the engine, the same
function checks on the 160 MHz configurations (`tgc_tile_160` without
mutants), the check that the testbench's sweeps reach every core cycle of
a transfer at both grades (`make check-sweeps`, with its bad case), takes the tile through global placement with the
flow's checks (unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supplies), places both levels, runs the
floorplan and scan check with its bad cases, and runs `signoff run
--early` on the tile's placed database and on the engine's synthesized
netlist at both grades.

Other targets: `make signoff` (both levels from a clean checkout to GDS,
the `signoff` command at each level with `--record`, the project's own
checks including the lockstep of the top clock gate and the power targets
at both grades,
the rule check of the clip flag, the hand-off views and the model check of
both levels, the power by unit and class, the spares' reach; at `398ff88`
it also built release 1.4, 2 hours 35 minutes in run S14),
`make check-masks` (with `MASKS_NEW`, a revision's GDS), `make check-spares`, `make spare-pictures`, `make
metal-eco` (the metal-only stage, with `METAL_ECO_LEVEL`, `METAL_ECO_PATCH`)
and `make metal-eco-case`,
`make check-lockstep`, `make power-breakdown`, `make check-model-tile`,
`make flag-proofs` (the rule checks of `sum_clipped` and `no_patch_line`),
`make zone-write-proofs` (the zone table's write and boundary rules),
`make status-sync-proofs`, `make check-sweeps`, `make check-engine-pins`,
`make engine-route-map`,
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
| `tb/`, `model/`, `tests/cases/` | engine testbench, reference model, its generated cases (`tests/cases/a1/`) and the checks' bad cases |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl by level, shared Tcl in `flow/lib/` |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the project's own checks and the hand-off views |
| `formal/` | formal runs for the surviving mutants |
| `runs/` | run table, run records and pictures |
