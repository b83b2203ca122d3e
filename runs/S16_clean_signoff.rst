S16: clean sign-off of the flow's grade mend
============================================

S16 is one ``make signoff`` from a clean clone of commit ``6ae9f42`` with an
empty ``build/``, started at 10:11. Its commit gives every flow stage that
writes a database, a view or a flow report the layout's grade
(``FLOW_GRADE``): the clone stage, both engine ECO rounds, the tile's
back-end stages, the tile views, the placement checks and reports and the
insertion reports, which until then read the grade that the checks were
called with. A plain ``make signoff`` builds at 160 MHz either way, so S16
was to give release 2.0's layouts again.

It built the tile (views at 10:45) and the engine on the routed tile's
views (final at 11:23) once, at the 160 MHz grade, ran sign-off at the four
configurations with ``--record`` (11:24 to 12:02) and then the project's
checks. At 13:17 its hand-off loop began to rebuild the engine from its
floorplan (see *What failed*), and the run was stopped at 13:30 in that
rebuild's clock tree step. The layouts and the sign-off reports of
11:24 to 12:02 were written before the rebuild; S16's build is not kept.

Same layouts as S15
-------------------

``scripts/db_fingerprint.tcl`` writes each final database as DEF; its
SHA-256:

==========  ====================================================================
Level       SHA-256 of the final DEF (S16)
==========  ====================================================================
tgc_tile    ``17cc6f280cba9dcea48ca4eaef91504ce5bc055fb0f5328de9c02c6e2a53d6c8``
tgc_engine  ``2a0c4ac68671fc95e0b71bfe986fde286f46c4d46d6e837501896041db0640e0``
==========  ====================================================================

Both begin with the eight digits noted for S15's databases (``17cc6f28`` and
``2a0c4ac6``; S15's full values were not committed). The four ``--record``
runs wrote ``runs/signoff.csv`` byte for byte as S15 had, so every recorded
figure (slacks to the picosecond, cell area, wire length, power) is S15's.

Sign-off
--------

::

    SIGNOFF PASS tgc_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS tgc_tile_160: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS tgc_engine: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS tgc_engine_160: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff run --release`` on S16's build, started at 12:02 beside the
project's checks, the two tiles side by side and then the two engines (each
with its own ``--out``, three threads each)::

    SIGNOFF PASS tgc_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tgc_tile_160: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL tgc_engine (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tgc_engine_160: 31 passed; not applicable: frozen, rebuilt, faults

``tgc_engine``'s record item::

    FAIL  record       22 of 23 items passed, 0 s
            fail power_mw: 27.783, recorded as 29.181 (within 0.584)

What failed
-----------

* **The 137.5 MHz engine's power counted the tiles at 160 MHz.** signoff
  counts each tile with the power of the tile's own sign-off run: the
  macro's ``report`` if the configuration names one, otherwise a run that
  it finds under ``build/signoff``. ``tgc_engine_160.toml`` named the
  160 MHz tile run; ``tgc_engine.toml`` named none, and with both tile runs
  in ``build/signoff`` the recording run counted each tile at 5.574 mW (its
  160 MHz power) and the release run, later, at 5.225 mW (its 137.5 MHz
  power): engine power 29.181 mW against 27.783 mW, macro power 22.314 mW
  against 20.915 mW, every other power figure equal. S15's record holds the
  same 29.181 mW. ``tgc_engine.toml`` (and ``tgc_engine_metal.toml``) now
  name ``build/signoff/tgc_tile/report.json`` (``763d1c9``); on S16's build,
  ``signoff run --only levels,power`` with that configuration passed and
  noted "each tgc_tile counts with the 5.225 mW of its own run". The power
  limit passed either way; the project's own power check
  (``make check-idle-power``, 75.703 mW at 137.5 MHz) is not affected.
* **The hand-off loop rebuilt the engine.** The hand-off names the engine's
  final database, and make follows that file's rule back through the ECO
  rounds to the engine's floorplan, whose tile views default to the placed
  tile's abstract. A clean build never makes the placed tile's placement
  check (the back end starts from the placed database), so at the loop's
  first grade make ran that check, wrote the placed tile's abstract over the
  routed tile's views and began to lay out the engine again. S15 had met the
  same rebuild, put down then to the grade's SDC alone. ``make signoff`` now
  gives the loop and its last call the routed tile's views and ``-o`` for
  the engine's final database (``5ad2946``); ``make -n`` of the loop on
  S16's build printed nine flow recipes before the change and none after.
* S17, a clean ``make signoff`` of ``9fc9b10`` (the power fix, without the
  hand-off fix), was started at 12:30 and stopped at 13:46, in the engine's
  flow, since its hand-off loop would have rebuilt the engine in the same
  way. It judged nothing.

The project's checks
--------------------

In S16, from ``6ae9f42``, before the hand-off loop, every step of the
second list of ``make signoff`` passed, with S15's figures:

===========================================  ==========================================================
Check                                        S16
===========================================  ==========================================================
flat timing, 137.5 MHz (func/shift, slow)    +1.349 / +1.307 ns setup, hold +0.031 ns (fast)
flat timing, 160 MHz (func/shift, slow)      +0.327 / +0.284 ns setup, hold +0.031 ns (fast)
stage balance (routed tile)                  spread 0.995 ns (limit 1.5)
floorplan and scan                           both levels passed
four-state check                             RTL, synthesis and routed netlists passed; five bad
                                             cases fail
lockstep of the top clock gate               23 of 23 (137.5 MHz), 12 of 12 (160); four bad cases fail
scan shift, TM2.bR, fanout, clone stage      passed, with their bad cases
power, 137.5 MHz                             75.703 mW full load, 2.349 mW between lines, 3.1%
power, 160 MHz                               87.995 mW full load, 2.530 mW between lines, 2.9%
insertion through the hierarchy              3.697 ns slow, 1.531 ns fast (limit 4.6); the bad case fails
spares' reach, placed and final              passed: tile 136.1 um, engine 148.0 um (final)
sweeps                                       every offset at both grades; the 1.4 cases miss 19
rule checks of the flags                     passed, covers reached, the clear-wins copies fail
status synchronizer proof                    passed, both failing copies fail
zone-table proofs                            both rules and covers passed, both failing copies fail
power breakdown, pictures, masks' cases      written, cases failing as required
demand map of the engine's global route      written
===========================================  ==========================================================

The hand-off loop, the model checks, ``check-engine-pins`` and the
integration tables did not run in S16 (stopped as above).

What was not run
----------------

* A clean ``make signoff`` of the commit with both fixes: run S18
  (``5ad2946``), started at 13:47 (``runs/S18_clean_signoff.rst``).
* CI's test command (``.ci/run``, ``make ci``) passed on a clean clone of
  ``6ae9f42`` beside S16 (10:11 to 10:36).
* ``make mutant-proofs`` ran from ``6ae9f42`` in the clone of CI's run
  beside S16 (10:37 to 11:04): 86 verdicts, each as expected (44 proofs pass, 42
  failing copies fail).
