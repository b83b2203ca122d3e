Geyserite-TGC integration notes
===============================

The engine is delivered as one hard block, ``tgc_engine``, which the chip
places eight times. It contains four copies of the hardened ``tgc_tile`` and
eight SRAMs, all inside its own outline, and the chip sees only the engine's
ports, supplies and views. Both levels are signed off. The generated
tables below are from run S19, the clean sign-off run of release 2.0 at
commit ``b6dd693``, and
*Release 2.0* gives its figures against 1.4; the other figures in the text
are from run S13, the clean sign-off run of release 1.3, except in
*Release 1.2* and *Release 1.1*, whose figures are from runs S8, S2 and S4. The tables marked as
generated are rewritten by ``make integration-tables`` from the database,
the sign-off reports and the model check.

Views
-----

``make handoff`` builds every view from the committed files into
``build/handoff/tgc_engine/``, with the tile's views in
``build/handoff/tgc_tile/``. The tile's views are needed only to rebuild the
engine.

.. generated views (scripts/integration_tables.py)

===================  ====================================================  =====================  ================================================================
View                 File in ``build/handoff/tgc_engine/``                 Corners                Made by
===================  ====================================================  =====================  ================================================================
layout               ``tgc_engine.gds``                                                           run S19 (flow at ``b6dd693``)
abstract             ``tgc_engine.lef``                                                           ``make handoff`` at ``b6dd693`` on run S19 (flow at ``b6dd693``)
timing model, func   ``tgc_engine_slow.lib``, ``_typ.lib``, ``_fast.lib``  one a session          ``make handoff`` at ``b6dd693`` on run S19 (flow at ``b6dd693``)
timing model, shift  ``tgc_engine_shift_slow.lib`` and so on               one a session          ``make handoff`` at ``b6dd693`` on run S19 (flow at ``b6dd693``)
netlist              ``tgc_engine.v``                                                             ``make handoff`` at ``b6dd693`` on run S19 (flow at ``b6dd693``)
parasitics           ``tgc_engine_slow.spef`` and so on                    sign-off's extraction  run S19 (flow at ``b6dd693``)
constraints          ``tgc_engine_func.sdc``, ``tgc_engine_shift.sdc``                            ``make handoff`` at ``b6dd693`` on run S19 (flow at ``b6dd693``)
===================  ====================================================  =====================  ================================================================

.. end of generated views

The timing models are written one corner and one mode a session, because a
session with several corners loaded gives the fast model the slow
clock-to-output. The functional model (``tgc_engine_<corner>.lib``) times
the chip in function and the shift model (``tgc_engine_shift_<corner>.lib``)
in scan shift, so the chip needs no case analysis inside the block. The
parasitics are those that sign-off extracted from the same database. The
constraints are the engine's own sign-off SDCs, which source the sign-off
helper ``/opt/signoff/sdc.tcl`` and time the ports from the mean clock
arrival at the engine's registers.

Placement in the chip
---------------------

The engine is 2,664.48 x 1,198.26 um. Samples enter on the south edge below
the tile that takes them, sums leave on the north edge above the tile that
makes them, and the ring and test pins are on the west edge. ``core_clk``
enters at the centre of the south edge. The pins sit at the die edge on
Metal3 (west) and Metal4 (south and north), 1 um deep, and the abstract
leaves each one open with one spacing of its layer around it. Their places,
read from the database, are below. ``make integration-tables`` also checks
that the LEF abstract carries every pin on the same layer and at the same
place.

.. generated pins (scripts/integration_tables.py)

===========================  ======  =====  ======  ==========================
Port                         Dir     Edge   Layer   Centre along the edge (um)
===========================  ======  =====  ======  ==========================
``sample_in_data[47:0]``     input   south  Metal4  45.12 to 654.72
``sample_in_data[95:48]``    input   south  Metal4  699.84 to 1309.44
``sample_in_valid``          input   south  Metal4  1326.24
``sample_in_line_start``     input   south  Metal4  1330.08
``core_clk``                 input   south  Metal4  1334.40
``core_rst_n``               input   south  Metal4  1338.24
``sample_in_data[143:96]``   input   south  Metal4  1354.56 to 1964.16
``sample_in_data[191:144]``  input   south  Metal4  2009.28 to 2618.88
``ring_clk``                 input   west   Metal3  856.80
``ring_rst_n``               input   west   Metal3  862.68
``ring_in_data[15:0]``       input   west   Metal3  868.98 to 961.38
``ring_in_start``            input   west   Metal3  967.68
``ring_in_valid``            input   west   Metal3  973.56
``ring_out_data[15:0]``      output  west   Metal3  979.86 to 1072.26
``ring_out_start``           output  west   Metal3  1078.56
``ring_out_valid``           output  west   Metal3  1084.44
``ring_station_id[2:0]``     input   west   Metal3  1090.74 to 1102.92
``scan_enable``              input   west   Metal3  1109.22
``scan_mode``                input   west   Metal3  1115.52
``scan_in[4:0]``             input   west   Metal3  1121.40 to 1146.18
``scan_out[4:0]``            output  west   Metal3  1152.48 to 1176.84
``sum_out_data[15:0]``       output  north  Metal4  45.12 to 226.08
``sum_out_valid``            output  north  Metal4  238.08
``sum_out_data[31:16]``      output  north  Metal4  699.84 to 892.80
``sum_out_data[47:32]``      output  north  Metal4  1354.56 to 1547.52
``sum_out_data[63:48]``      output  north  Metal4  2009.28 to 2202.24
===========================  ======  =====  ======  ==========================

.. end of generated pins

``ring_in_*`` and ``ring_out_*`` both stand on the west edge, about 100 um
apart, so a station's input and output leave the same side of the engine.
The chip chains the rings by wiring each engine's ``ring_out_*`` to the
``ring_in_*`` of the next engine's west edge, and the last ``ring_out_*``
back to the ring's host. In a column of engines with their west edges in
one line, a link is about one engine height (1.2 mm) along that line. In a
row of engines, the next engine's west edge faces this engine's east edge,
so every link runs the width of one engine (2.66 mm) in the channel north
or south of the row. Mirroring every second engine makes every second link
short and the others twice as long. A link must fit in what the ring's budgets leave: a beat leaves one
engine 16 ns after ``ring_clk`` reaches its registers and must reach the
next one 16 ns before the following edge, so the wire and the ``ring_clk``
skew between the two engines share 8 ns of the 40 ns cycle.

Supplies and IR drop
--------------------

The supply pins are the TopMetal2 stripes of ``VDD`` and ``VSS``, where the
chip grid lands. The engine uses no TopMetal2 for signals and keeps its
TopMetal2 lines at 4 um, under the 5 um width at which the kit's TM2.bR
spacing rule applies.

.. generated supplies (scripts/integration_tables.py)

=======  =========  =======  ==========  ==========  ================  ===============
Pin      Layer      Stripes  Width (um)  Pitch (um)  Centres, y (um)   Extent, x (um)
=======  =========  =======  ==========  ==========  ================  ===============
``VSS``  TopMetal2  16       4           75.6        24.94 to 1158.94  10.08 to 2654.4
``VDD``  TopMetal2  16       4           75.6        34.94 to 1168.94  10.08 to 2654.4
=======  =========  =======  ==========  ==========  ================  ===============

.. end of generated supplies

The requirements allow 3% of static drop per rail from the chip's supply to
any cell. The engine's share is 1.5%, which covers the top level and the
tile inside it, so the chip grid must hold its own drop from the bumps to
the engine's TopMetal2 pins within the other 1.5% (18 mV of the 1.2 V
nominal supply). The engine's drop measured by sign-off, with the TopMetal2
pins as ideal supplies, is far below its share:

.. generated drop (scripts/integration_tables.py)

==============  =======  ===========  ========  ======  ========
Level           Rail     Static drop            Budget  Sign-off
==============  =======  ===========  ========  ======  ========
``tgc_engine``  ``VSS``  0.048%       0.573 mV  1.5%    PASS
``tgc_engine``  ``VDD``  0.058%       0.693 mV  1.5%    PASS
``tgc_tile``    ``VSS``  0.014%       0.169 mV  1.5%    PASS
``tgc_tile``    ``VDD``  0.015%       0.174 mV  1.5%    PASS
==============  =======  ===========  ========  ======  ========

.. end of generated drop

The tile's drop is measured in the tile's own run, with its Metal5 pins as
ideal supplies, and adds to the engine's. The 1.5% left to the chip is its
budget whatever the engine measures, since the engine's share stays
reserved for the final layout.

Clocks and timing
-----------------

``core_clk`` runs at 137.5 MHz and ``ring_clk`` at 25 MHz, asynchronous to
each other. The port budgets of *Geyserite-TGC interface* (*Timing at the
ports*) count from the mean arrival of each clock at the engine's
registers. The chip must therefore clock the ADC front end and the cable
serializer with the same insertion as the engine's registers, measured from
the engine's ``core_clk`` pin, and the ring's neighbours with that of
``ring_clk``. The mean arrivals at sign-off, with the spread of the
registers on port paths around the mean in picoseconds, are:

.. generated insertion (scripts/integration_tables.py)

============  ===========  ============  ===========
Clock         Slow (ns)    Typical (ns)  Fast (ns)
============  ===========  ============  ===========
``core_clk``  3.155 (368)  1.977 (203)   1.315 (115)
``ring_clk``  0.651 (353)  0.405 (223)   0.266 (149)
============  ===========  ============  ===========

.. end of generated insertion

The cap of 4.6 ns on clock insertion binds the latest register, which run
S13 clocks 3.822 ns after the pin at the slow corner (3.581 ns in release
1.2, 4.335 ns in 1.0). The ring clock's registers on port paths spread by
351 ps at the slow corner in release 1.3 (337 ps in 1.2, 16 ps in 1.0), since the tree builder no longer pads
its branches; sign-off's port skew check passes, and at 25 MHz the ring's
neighbours see it as part of the port budget. Every engine on the chip
has the same tree and the same 13-cycle latency, so the downstream delay
stage can align them.

The models are made for the chip to time them with the same 5% derates as
the engine's sign-off:

* Setup and hold arcs already hold the engine's derates (late data against
  the early clock for setup, early data against the late clock for hold),
  and no clock uncertainty. The chip applies no ``-cell_check`` derate to
  the engine.
* Clock-to-output arcs are nominal, and the chip's ``-cell_delay`` derates
  act on them as on any cell. They are tables over the output load.
* Setup and hold arcs are scalars, taken at the transition that a
  ``sg13g2_buf_4`` gives at each pin, without that driver's delay, which the
  chip's own driver replaces.
* The crossings of each reset pin into the other clock's synchronizer are
  bounded with ``set_max_delay -ignore_clock_latency`` in the engine's SDC.
  The chip must keep those bounds, and the setup arcs of
  ``core_rst_n`` to ``ring_clk`` and ``ring_rst_n`` to ``core_clk`` hold no
  clock latency for that reason. Those crossings have no hold arc.
* The clock pins carry the insertion inside the engine as clock tree paths
  (earliest and latest register or macro clock pin, nominal), for the chip's
  clock tree builder.

``make check-model`` times each model in a wrapper with the engine's SDC
and compares every port group with timing of the routed engine on
sign-off's parasitics, at the slow and fast corners in both modes. It fails
on a difference over 20 ps that is not explained in
``scripts/model_check.toml``. The largest differences, model minus layout,
are:

.. generated accuracy (scripts/integration_tables.py)

=================  =========  =========
Port group         Slow (ps)  Fast (ps)
=================  =========  =========
``line_controls``  0          0
``resets``         +4         +2
``ring_in``        +3         +2
``ring_out``       +3         +2
``sample_data``    0          0
``scan_in``        -3         +2
``scan_out``       -13        -18
``strap``          +3         +2
``sum_out``        -1         -1
=================  =========  =========

.. end of generated accuracy

In release 1.0 the one group over 20 ps was ``resets``, on ``core_rst_n``,
whose pin carried 136 fF of routed wire before the first buffer, lumped in
the model's pin capacitance (``scripts/model_check.toml``). In release 1.2
every group is within 20 ps. The chip should still drive ``core_rst_n``
from a buffer next to the pin.

In scan shift both clocks run at 25 MHz, ``scan_enable`` and ``scan_mode``
are 1, and the five chains (four on ``core_clk``, one on ``ring_clk``) shift
from ``scan_in`` to ``scan_out``. In function both pins must be 0.

Resets, strap and tie-offs
--------------------------

Each reset pin (``core_rst_n``, ``ring_rst_n``) is active low and must stay
low for at least 160 ns with both clocks running, which clears both halves
of the ring bridge (*Geyserite-TGC engine specification*, *Reset lengths*).
The resets need no order: either one alone leaves the other domain running,
and both together are equally legal. After a pin rises, its domain leaves
reset at the second rising edge of its clock and acts on its inputs from the
third, so the first line start that the engine accepts is sampled at the
third ``core_clk`` edge. After a core reset the engine holds no patch, and
the host writes the whole patch and its zone table again before it commits
(*Geyserite-TGC interface*, *Host sequence*).

``ring_station_id[2:0]`` is a strap. It must differ between the engines of
one ring and must not change while ``ring_rst_n`` is high. The engine's SDC
times it as a ring input, and sign-off treats it as a static crossing.

The SRAMs' BIST ports are tied off inside the engine (every ``A_BIST_*``
input at 0), with ``A_DLY`` at 1 and the byte mask at all ones, so the chip
has no BIST access to them and no pin to tie. Scan is the engine's only
test access.

Spare cells
-----------

From release 1.3 both levels hold groups of spare cells for fixes in the
metal and via layers alone (*Geyserite-TGC engine specification*, Spare
cells). Each group has two inverters, a two-input NAND and NOR, an AND-OR
and an OR-AND inverting gate, a two-input multiplexer, an XOR and an XNOR,
``sg13g2_buf_2`` and ``sg13g2_buf_8``, a scan flip-flop
(``sg13g2_sdfrbpq_1``) and a clock gate (``sg13g2_slgcp_1``), with every
input tied low by the group's own ``sg13g2_tielo`` cells and every output
open. They add nothing at the engine's boundary. Each tile's spares are
inside its abstract, and only a change at the engine's level reaches the
engine's own. A spare register is held in reset and is on no scan chain,
so the chains and the pattern count are those of release 1.2.

.. generated spares (scripts/integration_tables.py)

==============  ======  ======  ====
Level           Groups  Spares  Free
==============  ======  ======  ====
``tgc_tile``    21      273     273
``tgc_engine``  46      598     598
==============  ======  ======  ====

.. end of generated spares

Every spare with its kind and place is listed in *Spare cell tables* at the
end of this document.

Release 2.0
-----------

Release 2.0 is a new base layout of the engine that meets both 137.5 MHz
and 160 MHz (*Geyserite-TGC engine specification*, Speed grade 160 MHz).
The engine's outline, pins, pin order, supply pins and port budgets are
1.x's, and ``make check-engine-pins`` compares the abstract's outline and
every pin shape with release 1.3's, so the chip's floorplan does not
change. The function, the register map, ``ID`` and the latency are 1.4's.
What changes:

* Every view is new, from run S19's database. ``make signoff`` writes the
  views of each grade to ``build/handoff/137p5/`` and
  ``build/handoff/160/``. The two sets share the layout, the netlist, the
  parasitics and the timing models' arcs; their SDCs differ in the core
  period and in the crossing bounds of one core period, and each starts
  with its grade's period. The chip uses the set of the grade it runs at.
* The scan chains change length (548, 548, 548 and 549 top registers after
  the tiles on chains 0 to 3, 153 on chain 4, 584 in each tile chain), so
  the scan patterns are regenerated.
* The spares are new (21 groups in each tile, 46 at the top).

=====================================  ================  ================
Figure                                 1.4 (S14)         2.0 (S19)
=====================================  ================  ================
``core_clk`` mean arrival, slow        3.150 ns          3.155 ns
``core_clk`` mean arrival, fast        1.316 ns          1.315 ns
``ring_clk`` mean arrival, slow        0.653 ns          0.651 ns
``ring_clk`` mean arrival, fast        0.266 ns          0.266 ns
port skew at sign-off                  365 ps            368 ps
static drop, engine, 137.5 MHz         0.055%            0.058%
static drop, engine, 160 MHz                             0.066%
standard cells, full load, 137.5 MHz   76.265 mW         75.703 mW
standard cells, full load, 160 MHz                       87.995 mW
standard cells, between lines          2.275 mW          2.349 mW (137.5),
                                                         2.530 mW (160)
=====================================  ================  ================

Release 1.4
-----------

Release 1.4 is metal revision A1 of the 1.3 engine (*Geyserite-TGC engine
specification*, Metal revision A1). It changes the metal and via layers
from Metal1 to Metal5 and nothing else: the base layers, the ports, pins
and their order, the outline, the supply pins, the port budgets, the LEF
abstract (the same file, byte for byte) and the tile are 1.3's. The chip
takes a new mask set only for those nine layers. What changes:

* ``STATUS`` bit 7, ``no_patch_line``, and ``ID`` bits [7:4], which read 1,
  so that ``ID`` is ``0x0000_5410 + ring_station_id`` and software can tell
  A1 from A0 (*Geyserite-TGC interface*, ``STATUS`` and ``ID``).
* Scan chain 0 grows by one register and chain 4 from 150 to 153, so the
  chip's scan patterns are regenerated for A1.
* The timing models, parasitics and netlist, from the A1 database. Three
  ring clock leaves carry one more register each, so the ring clock's mean
  arrival at the port registers moves by up to 21 ps.
* The spares that A1 used are no longer free (*Spare cells* above lists
  1.3). Four groups at the west edge gave up their registers and some
  gates, so a later fix there has fewer spares within reach.

``make signoff`` writes the A1 views to ``build/a1/handoff/tgc_engine/``
with the same file names as above, and ``make check-model-a1`` compares
the A1 models with the A1 layout.

=====================================  ================  ================
Figure                                 1.3 (S13)         1.4 (S14)
=====================================  ================  ================
``core_clk`` mean arrival, slow        3.149 ns          3.150 ns
``core_clk`` mean arrival, fast        1.316 ns          1.316 ns
``ring_clk`` mean arrival, slow        0.632 ns          0.653 ns
``ring_clk`` mean arrival, fast        0.260 ns          0.266 ns
port skew at sign-off                  353 ps            365 ps
static drop, engine                    0.055%            0.055%
standard cells, full load, typical     76.249 mW         76.265 mW
standard cells, between lines          2.267 mW          2.275 mW
registers of the top                   2,332             2,336
scan chain 0 / 4 (top registers)       545 / 150         546 / 153
free spares at the engine              637               621
model check                            104 within 20 ps  104 within 20 ps
=====================================  ================  ================

The chip takes either release's views as a set and does not mix them.

Release 1.3
-----------

Release 1.3 changes nothing at the engine's boundary: the ports, pins and
their order, the outline, the supply pins, the port budgets and the
function of release 1.2 all stay. What changes:

* The spare cells of both levels (*Spare cells* above), for later fixes in
  the metal and via layers alone. A tile's spares are inside its abstract.
* The timing models and constraints, since both levels were placed and
  routed again. The mean arrival of ``core_clk`` at the port registers is
  3.149 ns at the slow corner (3.067 ns in 1.2), so the chip takes the 1.3
  views as a set.
* Power. An engine draws 76.25 mW at full load and 2.27 mW between lines at
  the typical corner (76.30 and 2.31 mW in 1.2), of which the spares draw
  0.42 uW, and its static drop is 0.055% (0.052%).

In run S13 both model checks passed (104 and 56 comparisons within 20 ps).


Release 1.2 changes nothing at the engine's boundary: the ports, pins and
their order, the outline, the supply pins, the port budgets and the
function and ``STATUS`` of release 1.1 all stay. What changes:

* The timing models and constraints, since the clock trees were rebuilt
  with smaller buffers and the top's core registers now run behind a clock
  gate at the ``core_clk`` pin. The mean arrival of ``core_clk`` at the
  port registers is 3.067 ns at the slow corner (3.407 ns in 1.1), so the
  chip clocks the ADC front end and the serializer from the 1.2 figures in
  *Clocks and timing* above, and takes the 1.2 views as a set.
* Power. An engine draws 76.3 mW of standard-cell power at full load and
  2.3 mW between lines at the typical corner (87.2 and 8.6 mW in 1.1), and
  its static drop is 0.052% (0.132%).
* Between lines the engine stops its own top clock. ``core_clk`` must keep
  running whenever the engine is powered, as before, since the input
  register, the ring bridge and the reset synchronizers run on it, and a
  line start is taken on the first edge as in 1.1.

``make check-model-tile`` compares the tile's models with its layout the
way ``make check-model`` does the engine's; in run S8 both passed (56 and
104 comparisons within 20 ps).

Release 1.1
-----------

Release 1.1 adds one sticky core flag, ``sum_clipped``, as ``STATUS`` bit
13 (*Geyserite-TGC interface*, ``STATUS``). It is set when an output word
with ``sum_out_valid`` high has a sum at -32768 or 32767, and cleared by a
core reset or by writing ``0x0000_2000`` to ``STATUS``. Nothing else
changes at the engine's boundary: the ports, pins, outline, supply pins
and port budgets are 1.0's, the sums keep their latency of 13 cycles, and
the chip sees the same abstract. The host's use of the flag is in
*Geyserite-TGC interface*, Host sequence.

At the release 1.1 commit, ``make handoff-eco1`` builds the 1.1 views from
the ECO's database of run S4 into ``build/eco1/handoff/tgc_engine/``, with
the same file names as above and the 1.0 tile's views beside them.

=====================================  ================  ================
Figure                                 1.0 (S2)          1.1 (S4)
=====================================  ================  ================
``core_clk`` mean arrival, slow        3.407 ns          3.407 ns
``core_clk`` mean arrival, fast        1.496 ns          1.496 ns
``ring_clk`` mean arrival, slow        0.853 ns          0.860 ns
``ring_clk`` mean arrival, fast        0.374 ns          0.376 ns
static drop, ``VSS``                   1.58 mV           1.58 mV
model check                            104 within 20 ps  104 within 20 ps
=====================================  ================  ================

The ring clock's mean arrival moved by up to 7 ps because three ring
registers were added on existing leaves. The chip clocks the ring with the
1.1 figure when it uses the 1.1 views. Both releases are signed off, and
the chip may take either; their views must not be mixed.

Open checks
-----------

Sign-off of run S19 gave SIGNOFF PASS at ``tgc_tile``, ``tgc_engine``,
``tgc_tile_160`` and ``tgc_engine_160``, and ``signoff/pending`` is empty.
Every check that the sign-off of ``tgc_engine`` noted as not made:

.. generated open (scripts/integration_tables.py)

``antenna`` (not checked)
   not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of tgc_tile

   Reason: a note of the sign-off run

.. end of generated open

The hand-off itself leaves open that the LEF abstract has no antenna
values for the engine's inputs, as for the tile above, so the chip's router
cannot judge antennas on nets into the engine.

Spare cell tables
-----------------

.. include:: spare_tables.rst
