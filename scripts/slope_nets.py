# Slope nets of the engine: wire from each feeder register to its tile pin,
# and the setup slack at the tiles' slope pins, at the slow corner
#
# openroad -no_init -python -exit scripts/slope_nets.py, with TGC_DB and,
# for a routed database, TGC_SPEF

import os
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/lib/session.tcl")
design.evalTclString(f"load_level tgc_engine {os.environ['TGC_DB']} slow")
block = design.getBlock()


def net_length(net):
    wire = net.getWire()
    if wire is not None:
        return wire.getLength() / 1000.0
    box = net.getTermBBox()
    return (box.dx() + box.dy()) / 1000.0


# wire from the feeder register, through any buffers, to each tile pin
lengths = []
for inst in block.getInsts():
    if inst.getMaster().getName() != "tgc_tile":
        continue
    for iterm in inst.getITerms():
        if not iterm.getMTerm().getName().startswith("slope_"):
            continue
        net = iterm.getNet()
        length = 0.0
        for _ in range(10):
            length += net_length(net)
            drivers = [item.getInst() for item in net.getITerms() if item.isOutputSignal()]
            if not drivers or drivers[0].findITerm("CLK") is not None:
                break
            source = drivers[0].findITerm("A")
            if source is None or source.getNet() is None:
                break
            net = source.getNet()
        lengths.append(length)
if len(lengths) != 4 * 37:
    print(f"slope_nets: FAIL, found {len(lengths)} slope pins on the tiles, expected 148")
    sys.exit(1)

# setup at the tile pins
design.evalTclString("set ::clock_tree_built 1; read_sdc constraints/tgc_engine/func.sdc")
if "TGC_SPEF" in os.environ:
    design.evalTclString(f"read_spef {os.environ['TGC_SPEF']}")
else:
    design.evalTclString("estimate_parasitics -placement")
slack = float(design.evalTclString(
    "set worst 1e9; foreach pin [get_pins -hierarchical tile_column*u_tile/slope_*] "
    "{ set worst [expr {min($worst, [get_property $pin slack_max])}] }; set worst"))
print(f"slope_nets: {len(lengths)} nets, {sum(lengths):.0f} um of wire in all, "
      f"longest {max(lengths):.0f} um, mean {sum(lengths) / len(lengths):.0f} um, "
      f"worst setup slack at the tile pins {slack:.3f} ns")
