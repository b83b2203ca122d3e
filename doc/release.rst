Release 1.0
===========

Release 1.0 of the Geyserite-TGC engine is the commit that carries this
file. The engine is **not signed off**. The tile is, and the engine's
layout misses sign-off on three items that stay in ``signoff/pending``. The
views below are built from the best routed databases, those of run S1, and
chip integration can plan with them but must not tape out from them.

Sign-off
--------

Run S1 built both levels with ``make signoff`` from a clean checkout
(``runs/S1_clean_signoff.rst`` gives the commits and the resume after the
insertion script's fix).

==========  ===================  ==========================================
Level       Verdict              Open items
==========  ===================  ==========================================
tgc_tile    SIGNOFF PASS         none
tgc_engine  SIGNOFF FAIL         setup -0.196 ns on 3 endpoints and hold
                                 -0.090 ns on 4 scan paths; two repair
                                 buffers over their 300 fF load limit;
                                 2 clock pins at 164 ps against 150 ps at
                                 the typical corner
==========  ===================  ==========================================

``signoff run --release`` at each level on the S1 layouts gave the verdicts
in the table below (``build/signoff/release_*``).

==========  =====================================================
Level       ``signoff run --release`` on the S1 layout
==========  =====================================================
tgc_tile    SIGNOFF PASS, 29 passed, the record included
tgc_engine  SIGNOFF FAIL, 28 passed, slack, clocks and electrical
            failed (the release bars admit no pending row)
==========  =====================================================

The project's own checks on the S1 layouts: stage balance 1.261 ns (pass),
clock insertion 4.334 ns at the slow corner (pass), fanout 24 and 16 with
no clone needed (pass), floorplan and scan targets (pass), scan shift
through every chain of both levels (pass), four-state reset on the RTL and
both netlists (pass), TM2.bR (pass), idle power 9.9% of full load at the typical corner (pass), and flat timing
(fail, on the engine's own misses).

Hand-off views
--------------

``make handoff`` writes them to ``build/handoff/`` from the S1 databases.
Each is named in ``doc/integration.rst`` with the run and commit that made
it.

=========================================  ==================================
View                                       Files
=========================================  ==================================
Layout                                     ``tgc_engine.gds``, ``tgc_tile.gds``
Abstract                                   ``tgc_engine.lef``, ``tgc_tile.lef``
Timing models, functional mode             ``<level>_slow.lib``, ``_typ``, ``_fast``
Timing models, scan shift                  ``<level>_shift_slow.lib``, ``_typ``, ``_fast``
Netlist                                    ``<level>.v``
Parasitics by corner                       ``<level>_slow.spef``, ``_typ``, ``_fast``
Constraints by mode                        ``<level>_func.sdc``, ``<level>_shift.sdc``
=========================================  ==================================

``make check-model`` compares the engine's models with the timing of its
routed layout at the slow and fast corners, port group by port group.
On the S1 layout it passed: 104 comparisons within 20 ps or explained by
the routed wire on ``core_rst_n`` (``scripts/model_check.toml``).

Changes since the first full pass
---------------------------------

* The tile's slope pins moved to its north edge under the SRAM outputs and
  its scan outputs to its east edge, and each engine chain now runs through
  the tiles first, so equivalence and the RTL comparison pass.
* The SRAM address and enable registers are placed at their pins by the
  floorplan, and every SRAM pin meets its limits.
* The channels between tiles carry no rows.
* Chains of repair buffers are removed after the clock tree.
* A clone stage after placement chooses clones from placed timing and lists
  every candidate and every RTL copy.
* The ECO reads sign-off's own slew and load report, and the final engine
  comes from one ECO round.
* Idle power is measured on the routed netlists of both levels with their
  parasitics and clock trees.
* The hand-off views carry the derates, port transitions and register clock
  arrivals, and a check compares the engine's models with its layout.
* Formal runs give the surviving mutants a proof or a rule check, and
  four remain open (``doc/verification.rst``).
