M2: metal revision A1 developed on the 1.3 engine
=================================================

M2 is the development of release 1.4's metal change (*Geyserite-TGC engine
specification*, Metal revision A1) on run S13's build: the gate-level patch
``eco/a1_engine.patch``, the metal-only stage extended for registers, and a
first sign-off of ``tgc_engine_a1`` without the bench and record. Its
layout is not released. The clean run S14 builds the same change from a
clean checkout.

The patch
---------

The change needs four registers and twelve gates, all on spares, and moves
six released input pins. Each gate follows one line of ``eco/rtl.patch``,
with the 1.3 nets it reuses read off S13's netlist (the patch's comments
give each net's function). The stage mapped them onto groups 2, 3, 4 and 8,
the four groups at the engine's west edge, where the line control's flags,
the bridge's status synchronizers and the station sit within 150 um of each
other:

====================  ==========  ======================  ============
Gate                  Kind        Spare                   Distance, um
====================  ==========  ======================  ============
flag                  sdfrbpq_1   spare_g08_sdfrbpq_1_0   96.1
first stage           sdfrbpq_1   spare_g02_sdfrbpq_1_0   83.6
second stage          sdfrbpq_1   spare_g04_sdfrbpq_1_0   98.6
read register bit 7   sdfrbpq_1   spare_g03_sdfrbpq_1_0   120.5
flag's clear          inv_1       spare_g02_inv_1_1       98.1
flag's hold term      o21ai_1     spare_g08_o21ai_1_0     128.8
flag's next state     o21ai_1     spare_g02_o21ai_1_0     99.5
bit 7 value           nand2_1     spare_g08_nand2_1_0     105.6
bit 7 value           inv_1       spare_g08_inv_1_0       1.7
bit 7 load            mux2_1      spare_g08_mux2_1_0      89.3
bit 7 reset held      inv_1       spare_g03_inv_1_1       13.3
beat 3 bit 7          inv_1       spare_g03_inv_1_0       108.2
beat 3 bit 7          mux2_1      spare_g03_mux2_1_0      74.3
beat 3 bit 7          nor2_1      spare_g08_nor2_1_0      107.8
ID bit 4              inv_1       spare_g02_inv_1_0       58.7
ID bit 4              nand2_1     spare_g03_nand2_1_0     101.8
====================  ==========  ======================  ============

Distances are from each gate's target: the centroid of the released pins
on its nets, or the instance that ``near=`` names. Each register takes a
clock leaf with room, as the stage's report shows::

    net                                       driver                                before  after rule
    u_line_control/leaf_buffer_156_out6139    u_line_control/leaf_buffer_1566140        4      5 none
    clknet_4_5__leaf_ring_clk                 clkbuf_4_5__f_ring_clk                    7      8 none
    clknet_4_3__leaf_ring_clk                 clkbuf_4_3__f_ring_clk                    7      8 none
    clknet_4_12__leaf_ring_clk                clkbuf_4_12__f_ring_clk                   7      8 none

The flag's leaf (commit_pending, pending_bank, commit_command, active_bank)
is behind the top clock gate, the others are ring clock leaves beside the
registers each new one joins on its chain. The ring leaves' counts include
one CTS load cell each. No leaf that drives registers carries a
non-default rule in the 1.3 engine. The rules sit on the trunks and gate
outputs (148 nets).

Review finding DR-14 expected the flag and its first stage over 1 mm apart.
In this layout they are 228 um apart (groups 8 and 2), one wire under the
250 um that the plan set for a repeater, so the patch has none. The
stage's antenna check found no violation on it.

What failed on the way
----------------------

* The flag's clear inverter first mapped to the centroid of
  ``transfer_data[7]``'s pins, which spread over the slope fetches, and the
  nearest free inverter was 186 um away. The flag's three gates now name
  ``u_line_control/arm_overlap`` with ``near=``.
* With the held clock trunks widened by their rule's extra spacing, as the
  stage holds them by default, the routing session stayed at 7 to 11
  violations for 40 iterations of 64 and was stopped. Five of them were
  between the transfer clock's trunk and the wires of group 8 and of
  ``core_write_address[3]`` next to it. A 3-iteration session on the same
  patched DEF gave the router's markers.
* Held at drawn size, the session still ended with 2 violations: released
  neighbours (``first_stage[6]`` and ``core_write_address[0]``) blocked
  pin access of two touched nets. The stage gained a ``reroute`` statement,
  and the patch routes those two nets again. The session then converged to
  0 violations in 43 s (8 threads), and ``make a1-final`` holds the trunks
  at drawn size (``TGC_HOLD_RULES=plain``).
* Held at drawn size, 13 new wires come closer to a clock trunk than the
  trunk's rule (0.42 um): 0.21 to 0.32 um, all at or above the kit's 0.21
  um. The report lists each one. The 1.3 flow kept every wire at the rule.
  This is a loss of the clock's wiring rule, not a rule of the kit, and is
  listed as a weakness of A1.

The stage's report::

    nets routed again: 50, 2 of them by the patch's reroute statements
    other nets whose wires changed: 0
    routing session: 13547 nets held as special wiring, 43 s
    detailed router DRC count: 0
    nets breaking antenna rules: 0
    cells: 38947 before, 38947 after, 0 added, moved, removed, resized or turned
    metal_eco: PASS

Sign-off without the bench
--------------------------

``signoff run signoff/tgc_engine_a1.toml --only logic,layout,timing,decks,project``
passed every check it ran but two. The goals failed because the bench
figures were not measured, and the record failed because the configuration
had no row yet. Equivalence with the resynthesized 1.4 RTL and the RTL
check passed, as did crossings with the flag's spare named, frozen (ports,
pins, pin order, outline, base layers, TopMetal2 and TopVia2 unchanged, 0
cells added, moved, removed or resized, 50 nets rerouted), DRC and LVS.

=====================================  ==================  ==================
Figure (sign-off)                      E30 (1.3, S13)      M2 (A1)
=====================================  ==================  ==================
setup, slow, func                      +0.335 ns           +0.327 ns
setup, slow, shift                     +1.300 ns           +1.292 ns
hold, fast                             +0.022 ns           +0.023 ns
wire length                            1,028,441 um        1,032,663 um
cells added, moved, removed, resized                       0, 0, 0, 0
nets rerouted                                              50
=====================================  ==================  ==================

The paths that the change made new were timed on their own (``make
check-slack-a1``, ``eco/a1_pins.txt``): every one holds by +0.204 ns or
more at the fast corner (the second stage's scan input in shift mode) and
sets up with +3.254 ns or more (the flag's data input, func, slow).

Project checks on M2
--------------------

The masks that change (``make check-masks``)::

    mask_layers: PASS, 9 layers differ, all in the metal and via layers: Metal1.drawing 8/0,
    Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0, Via3.drawing 49/0,
    Metal4.drawing 50/0, Via4.drawing 66/0, Metal5.drawing 67/0

Metal1 changes by 0.31 um2 of pin-access shapes. Scan shift passed with
chain 0 at 546 top registers (545 in 1.3) and chain 4 at 153 (150). TM2.bR,
the rule check of the flag, the four-state check on the 1.4 RTL and
synthesis, and flat timing with the 1.3 tile passed.

The fanout check failed on its first run on a final database: the 1.3
engine's ``clknet_4_0_0_top_clock`` has 5 sinks and 25 antenna diodes,
which the check counted as 30 sinks. It now counts diodes apart, as
sign-off does, and passes on S13's and M2's engines (largest fanout 16).

The spares that A1 leaves free no longer reach every cell within 150 um
for five kinds, since the four west groups gave up their registers and
some gates. This is coverage left for a next fix, and the 150 um bar stays
the base layers'::

    spare_reach: FAIL inv_1       93 free, farthest cell 230.7 um away (hold6975)
    spare_reach: FAIL nand2_1     47 free, farthest cell 182.9 um away (tile_column\[0\].u_slope_fetch/_210_)
    spare_reach: FAIL o21ai_1     47 free, farthest cell 234.3 um away (input2422)
    spare_reach: FAIL mux2_1      47 free, farthest cell 183.2 um away (tile_column\[0\].u_slope_fetch/_208_)
    spare_reach: FAIL sdfrbpq_1   45 free, farthest cell 319.2 um away (output2637)

For each of those gates, every free spare of its kind within reach would
have left the kind's reach above 150 um, so the stage took the nearest
and warned each time.
