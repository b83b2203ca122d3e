# Geyserite-TGC engine after a metal-only change on its spare cells
include = "signoff/tgc_engine.limits.toml"
design = "designs/tgc_engine.json"
patience = 4

[files]
synth = "build/tgc_engine/synth.v"
odb = "build/flow/results/ihp-sg13g2/tgc_engine/metal_eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/tgc_engine/metal_eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "tgc_tile"
lef = "build/tgc_tile/tgc_tile.lef"
gds = "build/tgc_tile/final.gds"
lib = { slow = "build/tgc_tile/tgc_tile_slow.lib", typical = "build/tgc_tile/tgc_tile_typ.lib", fast = "build/tgc_tile/tgc_tile_fast.lib" }
# the tile as judged at this grade
report = "build/signoff/tgc_tile/report.json"

[[mode]]
name = "func"
sdc = ["constraints/grade_137p5.sdc", "constraints/tgc_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_137p5.sdc", "constraints/tgc_engine/shift.sdc"]

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

[power]
workload = "test=workload"

# clock-domain crossings
# Each reset pin is released into its own domain and into the other one
# through a two-stage synchronizer (tgc_reset_sync).
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only the first stages of its two reset synchronizers, one in each clock domain"

# In shift mode scan_mode holds the synchronizers bypassed, so the pins reach
# the reset inputs of their domains directly.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in test; the tester holds both reset pins steady while the chains shift"

# The bridge's request toggle into the core, its acknowledge toggle and the
# core status bits back into the ring domain, the clip flag among them.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge/request_toggle*", "u_ring_bridge/acknowledge_toggle*", "u_line_control/*", "u_sum_output/sum_clipped*"]
reason = "toggle handshake of the ring bridge and one two-stage synchronizer per status bit (tgc_sync)"

# The held write is stable from the request toggle until the acknowledge
# returns, and the core captures it through a clock gate enabled by the
# synchronized request.
[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge/held_*"]
reason = "held payload of the ring bridge, captured under the clock gate that the synchronized request toggle enables"

[[crossing]]
scheme = "static"
from = ["ring_station_id*"]
reason = "station number strap, which must not change while ring_rst_n is high"

# Metal-only change on the spare cells (flow/lib/metal_eco.tcl): ports, pin
# shapes and order, outline, every cell with the fill, and the logic up to
# buffers stay as released. The change routes on Metal2 to TopMetal1 with
# the pins' Metal1, and TopMetal2 with TopVia2, which carry the engine's
# supply pins, are held whole. The released engine routes some signal nets
# on TopMetal1, so a change to such a net changes that layer too.
[frozen]
start = "build/tgc_engine/released.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "logic"]
layers = ["TopMetal2", "TopVia2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The trial's patch (tests/cases/metal_eco/engine_trial.patch) touches three
# nets: the register's output net, which loses six loads and gains the
# buffer, the buffer's new net, and the tie net that the buffer's input
# leaves. The stage holds every other wire as released.
[[goal]]
figure = "nets_rerouted"
max = 3
