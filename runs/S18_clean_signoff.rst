S18: clean sign-off of the hand-off and power fixes
===================================================

S18 is one ``make signoff`` from a clean clone of commit ``5ad2946`` with an
empty ``build/``, started at 13:47. Beyond run S16's commit (``6ae9f42``) it
names the tile's 137.5 MHz sign-off run in the 137.5 MHz engine's
configuration, gives the hand-off loop the routed tile's views and keeps
make from remaking the engine's final database there (``-o``), and changes
documents. It built the tile and the engine on the routed tile's views
(final at 14:54) once, at the 160 MHz grade, ran sign-off at the four
configurations with ``--record`` (14:55 to 15:26) and then began the
project's checks. The checks were still running when this record and its
figures were committed (about 15:57), and the run ended with the session: its
hand-off loop, model checks, ``check-engine-pins`` and integration tables
did not run, so S18 is not the finished clean run that release 2.0 waits
for.

Same layouts as S15 and S16
---------------------------

SHA-256 of each final database written as DEF
(``scripts/db_fingerprint.tcl``):

==========  ====================================================================
Level       SHA-256 of the final DEF (S18)
==========  ====================================================================
tgc_tile    ``17cc6f280cba9dcea48ca4eaef91504ce5bc055fb0f5328de9c02c6e2a53d6c8``
tgc_engine  ``2a0c4ac68671fc95e0b71bfe986fde286f46c4d46d6e837501896041db0640e0``
==========  ====================================================================

Both equal S16's.

The hand-off loop
-----------------

At 14:55, with S18's engine final, ``make -n`` of the hand-off loop of
``make signoff`` (``handoff check-model check-model-tile`` with the loop's
arguments) from a second clone of ``5ad2946`` on S18's build printed no
flow recipe at either grade; the same call without ``ENGINE_TILE_SOURCE``
and ``-o``, as in S16's commit, printed 27 (the tile's placement check and
placed views, then the engine from its floorplan). The loop itself did not
run in S18.

Sign-off
--------

::

    SIGNOFF PASS tgc_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS tgc_tile_160: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS tgc_engine: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS tgc_engine_160: 30 passed; not applicable: frozen, rebuilt, faults, record

The record (``runs/signoff.csv``, copied from S18's checkout) equals S16's
but for one figure: ``tgc_engine``'s ``power_mw`` is 27.7828 (29.1815 in
S15 and S16), since each tile now counts with its 137.5 MHz run ("each
tgc_tile counts with the 5.225 mW of its own run").

``signoff run --release`` on S18's build beside its checks (15:26 to 15:38;
the two tiles side by side at three threads each, then ``tgc_engine`` at
four, ``tgc_engine_160`` at three beside them; each with its own
``--out``)::

    SIGNOFF PASS tgc_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tgc_tile_160: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tgc_engine: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tgc_engine_160: 31 passed; not applicable: frozen, rebuilt, faults

The project's checks
--------------------

By about 15:55, from ``5ad2946``, these had passed with S16's figures:
stage balance of the routed tile (0.995 ns); flat timing at both grades,
modes and corners (160 MHz: +0.327 ns func, +0.284 ns shift, hold
+0.031 ns; 137.5 MHz: +1.349 and +1.307 ns; SRAM reads +0.778 and
+1.800 ns); the floorplan and scan check of both levels; the four-state
check on the RTL, synthesis and routed netlists; the lockstep of the top
clock gate (23 of 23 at 137.5 MHz, 12 of 12 at 160 MHz); scan shift; TM2.bR;
fanout; the clone stage's check; insertion through the hierarchy; the
power check at both grades (75.703 and 2.349 mW at 137.5 MHz, 87.995 and
2.530 mW at 160 MHz); the spares' reach on the placed and final databases
of both levels; the sweeps at both grades. The power check's bad cases were
running.

What was not run
----------------

* The rest of the checks of ``make signoff`` (the power check's and some
  other bad cases, the flags', status-sync and zone-table proofs, power
  breakdown, pictures, masks' cases, the demand map), the hand-off loop at
  both grades with the model checks of both levels, ``check-engine-pins``
  with its case and the integration tables. Their last full run on this
  layout is S16 (to the hand-off) and S15's build (the hand-off, from
  ``34d6398`` and ``c5c5afe``).
* CI's test command (``.ci/run``, ``make ci``) passed on a clean clone of
  ``5ad2946`` beside S18 (13:50 to 14:15).
* A clean ``make signoff`` that finishes is the next step of release 2.0;
  at about 3 h 25 min (S16 and S18 to this point), it must start at the
  beginning of a session to land in it.
