# Geyserite-TGC engine: implementation side of its sign-off
include = "signoff/tgc_engine.limits.toml"
design = "designs/tgc_engine.json"
patience = 4

[files]
synth = "build/tgc_engine/synth.v"
odb = "build/tgc_engine/final.odb"
gds = "build/tgc_engine/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "tgc_tile"
lef = "build/tgc_tile/tgc_tile.lef"
gds = "build/tgc_tile/final.gds"
lib = { slow = "build/tgc_tile/tgc_tile_slow.lib", typical = "build/tgc_tile/tgc_tile_typ.lib", fast = "build/tgc_tile/tgc_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tgc_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tgc_engine/shift.sdc"]

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

[power]
workload = "test=workload"
