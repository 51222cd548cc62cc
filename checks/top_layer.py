# Routing above TopMetal1 in the final database
#
# Run with: openroad -python -no_init -exit checks/top_layer.py
# DB names the database (6_final.odb of the flow by default).

import os
import sys
from collections import Counter

import odb
from openroad import Design, Tech

DATABASE = os.environ.get("DB", "build/flow/results/ihp-sg13g2/pahrump_demod/base/6_final.odb")
TOP_LAYER = "TopMetal1"

if not os.path.isfile(DATABASE):
    print(f"error: {DATABASE} not found")
    print("top layer: FAIL")
    sys.exit(1)

tech = Tech()
design = Design(tech)
design.readDb(DATABASE)
block = design.getBlock()
top_level = block.getTech().findLayer(TOP_LAYER).getRoutingLevel()


def above_top(layer):
    # A cut layer counts as above when the metal over it is
    if layer.getType() == "CUT":
        upper = layer.getUpperLayer()
        return upper is not None and upper.getRoutingLevel() > top_level
    return layer.getRoutingLevel() > top_level


failures = []
signal_shapes = Counter()
routed = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    routed += 1
    shapes = odb.dbWireShapeItr()
    shapes.begin(wire)
    shape = odb.dbShape()
    while shapes.next(shape):
        layer = shape.getTechLayer()
        signal_shapes[layer.getName()] += 1
        if above_top(layer):
            failures.append(f"signal net {net.getName()} on {layer.getName()}")

supply_shapes = Counter()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for special in net.getSWires():
        for box in special.getWires():
            layer = box.getTechLayer()
            if layer is None:
                continue
            supply_shapes[layer.getName()] += 1
            if above_top(layer):
                failures.append(f"supply net {net.getName()} on {layer.getName()}")

pins = Counter()
for term in block.getBTerms():
    for pin in term.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer()
            pins[layer.getName()] += 1
            if above_top(layer):
                failures.append(f"pin {term.getName()} on {layer.getName()}")

print(f"{os.path.basename(DATABASE)}: {routed} routed signal nets, top layer {TOP_LAYER}")
print(f"{'layer':12}  {'signal':>8}  {'supply':>8}  {'pins':>6}")
for layer in block.getTech().getLayers():
    name = layer.getName()
    if signal_shapes[name] or supply_shapes[name] or pins[name]:
        print(f"{name:12}  {signal_shapes[name]:>8}  {supply_shapes[name]:>8}  {pins[name]:>6}")
if routed == 0:
    failures.append("no signal net is routed")
for failure in failures[:20]:
    print(f"error: {failure}")
if len(failures) > 20:
    print(f"error: {len(failures) - 20} more")
print(f"top layer: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
