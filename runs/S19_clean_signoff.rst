S19: clean sign-off of release 2.0, every step finished
=======================================================

S19 is one ``make signoff`` from a clean clone of commit ``b6dd693`` with an
empty ``build/``, started at 16:14 and finished at 18:24 with exit status
0. Beyond run S18's commit (``5ad2946``) it changes the run that the
integration tables name (``INTEGRATION_RUN``, now S19) and documents. It
built the tile (final at 16:36, routed views at 16:36) and the engine on
the routed tile's views (final at 17:04) once, at the 160 MHz grade, ran
sign-off at the four configurations with ``--record`` (17:04 to 17:33),
then every project check, the hand-off at both grades with the model
checks of both levels, ``check-engine-pins`` with its case, and the
integration tables. It is the first clean run of release 2.0 in which
every step of ``make signoff`` finished.

Same layouts as S15, S16 and S18
--------------------------------

SHA-256 of each final database written as DEF
(``scripts/db_fingerprint.tcl``):

==========  ====================================================================
Level       SHA-256 of the final DEF (S19)
==========  ====================================================================
tgc_tile    ``17cc6f280cba9dcea48ca4eaef91504ce5bc055fb0f5328de9c02c6e2a53d6c8``
tgc_engine  ``2a0c4ac68671fc95e0b71bfe986fde286f46c4d46d6e837501896041db0640e0``
==========  ====================================================================

Both equal S15's, S16's and S18's.

Sign-off
--------

With ``--record``, as ``make signoff`` runs it::

    SIGNOFF PASS tgc_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS tgc_tile_160: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS tgc_engine: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS tgc_engine_160: 30 passed; not applicable: frozen, rebuilt, faults, record

The record that S19 wrote (``runs/signoff.csv`` in its checkout) is byte
for byte the committed one from S18, with ``tgc_engine``'s ``power_mw`` at
27.7828 (each tile counted with its 137.5 MHz run).

``signoff run --release`` on S19's build beside its checks (17:33 to
17:45; the two tiles side by side at three threads each, then the two
engines side by side at three threads each; each with its own ``--out``)::

    SIGNOFF PASS tgc_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tgc_tile_160: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tgc_engine: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tgc_engine_160: 31 passed; not applicable: frozen, rebuilt, faults

The project's checks
--------------------

Every check of ``make signoff`` passed, with its bad cases where it has
them, with the figures of S15, S16 and S18:

* stage balance of the routed tile: spread 0.995 ns (1.384 to 2.379 ns),
  limit 1.5 ns;
* flat timing at both grades, modes and corners: at 160 MHz +0.327 ns
  (func) and +0.284 ns (shift) setup, hold +0.031 ns, SRAM reads
  +0.778 ns; at 137.5 MHz +1.349 and +1.307 ns, SRAM reads +1.800 ns;
* the floorplan and scan check of both levels; the four-state check on the
  RTL, synthesis and routed netlists; scan shift through every chain (four
  tile chains of 584, five engine chains with 548, 548, 548, 549 and 153
  top registers); TM2.bR (widest TopMetal2 line 4.00 um); fanout; the clone
  stage's check of both levels;
* the lockstep of the top clock gate: 23 of 23 runs at 137.5 MHz, 12 of 12
  at 160 MHz;
* insertion through the hierarchy: 3.697 ns slow, 1.531 ns fast (limit
  4.6 ns);
* power at the typical corner: 75.703 mW at full load and 2.349 mW between
  lines at 137.5 MHz (3.1%), 87.995 and 2.530 mW at 160 MHz (2.9%), the
  breakdown by unit summing to the check's figures, and the bad cases
  (the root and the top clock gates held open, each failing the
  between-lines limit);
* the spares' reach on the placed and final databases: tile 136.6 and
  136.1 um, engine 148.0 um (limit 150 um); the spare-reach tables equal
  S18's byte for byte;
* the sweeps at both grades; the flags', status-sync and zone-write
  proofs (each good proof passed and each bad copy failed as expected);
  the mask check's cases; the metal-only change's bad patches;
* the routed pictures and the global route's demand map, byte for byte
  the committed ones.

The hand-off, model checks and integration tables
-------------------------------------------------

The hand-off loop (18:18 to 18:24) ran at 137.5 MHz and at 160 MHz on the
routed tile's views and the engine's final database. The log shows no
flow recipe after the sign-off runs began, and no stage with
``TGC_GRADE=137p5`` before them, so nothing was rebuilt and no flow stage
was timed at the other grade. At each grade the
model checks passed: the engine's 104 comparisons and the tile's 56 within
20 ps or explained. ``check-engine-pins`` passed (outline and 314 pin
shapes equal release 1.3's, in its order) and its moved-pin case failed as
expected. ``integration-tables`` found all 316 pins of the engine in its
abstract on their layers and places and rewrote the integration notes'
generated tables and the spare tables, which now name S19 and
``b6dd693``. Against S15's tables, the engine's static drop in millivolts
moved from 0.576 to 0.573 mV (``VSS``) and from 0.696 to 0.693 mV
(``VDD``), with the same percentages, since the 137.5 MHz engine's
sign-off now counts each tile with its 137.5 MHz power; every other
generated figure is unchanged.

CI
--

CI's test command (``.ci/run``, which calls ``make ci``) passed on a clean
clone of ``b6dd693`` with an empty ``build/`` after S19 had finished (18:27
to 18:43).

What was not run
----------------

* ``make mutant-proofs`` was last run on ``6ae9f42`` (86 verdicts as
  expected); the sources it reads have not changed since.
* The engine's metal-only trial patches on release 1.3's engine, outside
  ``make signoff``.
