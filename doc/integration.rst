Geyserite-TGC integration notes
===============================

The engine is delivered as one hard block, ``tgc_engine``, which the chip
places eight times. It contains four copies of the hardened ``tgc_tile`` and
eight SRAMs, all inside its own outline. The chip sees only the engine's
ports, supplies and views.

Views
-----

``make handoff`` builds every view from the committed files into
``build/handoff/``, with the tile's views beside the engine's.

===========================  ==============================================  ================
View                         File in ``build/handoff/tgc_engine/``           Corners
===========================  ==============================================  ================
layout                       ``tgc_engine.gds``
abstract                     ``tgc_engine.lef``
timing model                 ``tgc_engine_slow.lib``, ``_typ.lib``,          one a session
                             ``_fast.lib``
netlist                      ``tgc_engine.v``
parasitics                   ``tgc_engine_slow.spef``, ``_typ.spef``,
                             ``_fast.spef``
constraints                  ``tgc_engine_func.sdc``, ``tgc_engine_shift.sdc``
===========================  ==============================================  ================

The tile's own views (``build/tgc_tile/``) are needed only to rebuild the
engine. Until the engine is signed off, these views come from a layout that
is not signed off, and the README's status says which checks are still open.

Placement in the chip
---------------------

The engine is 2,664.48 x 1,194.48 um. Samples enter on the south edge below
the tile that takes them, sums leave on the north edge above the tile that
makes them, and the ring and test pins are on the west edge, so that the
engines of a row can chain their rings from west to east. ``core_clk`` enters
at the centre of the south edge.

The supply pins are the TopMetal2 stripes (4 um wide at a 75.6 um pitch)
for ``VDD`` and ``VSS``. The chip grid lands on them. The engine uses no
TopMetal2 for signals, and it keeps its TopMetal2 lines under the 5 um width
at which the kit's TM2.bR spacing rule applies. The engine's static drop is
budgeted at 1.5% of the supply inside the engine, the tile's share included,
and the chip grid must hold its own drop to the engine's pins within the rest
of the 3% that the requirements allow.

Clocks and timing
-----------------

``core_clk`` runs at 137.5 MHz and ``ring_clk`` at 25 MHz, asynchronous to
each other. The port budgets of *Geyserite-TGC interface* count from the mean
arrival of each clock at the engine's registers. The chip must therefore
clock the ADC front end and the cable serializer with the same insertion as
the engine's registers, which is at most 4.6 ns from the ``core_clk`` pin at
the slow corner. Every engine on the chip has the same tree and the same
13-cycle latency, so the downstream delay stage can align them.

In scan shift both clocks run at 25 MHz, ``scan_enable`` and ``scan_mode``
are 1, and the five chains (four on ``core_clk``, one on ``ring_clk``) shift
from ``scan_in`` to ``scan_out``.

Resets and straps
-----------------

Each reset must stay low for at least 160 ns with both clocks running.
``ring_station_id`` is a strap, different in every engine of one ring, and
must not change while ``ring_rst_n`` is high. The host writes a patch and
commits it as *Geyserite-TGC interface* (*Host sequence*) describes, and
repeats any transfer that a status flag reports lost.
