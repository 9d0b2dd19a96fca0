"""Facts of a placed database for floorplan.py, written as JSON."""

import json
import sys

import odb


def box(rect):
    return [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
tech = database.getTech()

facts = {
    "dbu": block.getDbUnitsPerMicron(),
    "die": box(block.getDieArea()),
    "core": box(block.getCoreArea()),
    "row_height": block.getRows()[0].getSite().getHeight(),
    "layers": {},
    "masters": {},
    "instances": {},
    "ports": {},
    "blockages": [],
}

for layer in tech.getLayers():
    if layer.getType() == "ROUTING":
        facts["layers"][layer.getName()] = [layer.getRoutingLevel(), layer.getDirection()]

for instance in block.getInsts():
    master = instance.getMaster()
    if master.getName() not in facts["masters"]:
        facts["masters"][master.getName()] = {
            "type": master.getType(),
            "area": master.getWidth() * master.getHeight(),
            "pins": {t.getName(): t.getIoType() for t in master.getMTerms() if t.getSigType() not in ("POWER", "GROUND")},
        }
    pins = {}
    for iterm in instance.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND"):
            pins[iterm.getMTerm().getName()] = net.getName()
    facts["instances"][instance.getName()] = {
        "master": master.getName(),
        "status": instance.getPlacementStatus(),
        "box": box(instance.getBBox()),
        "pins": pins,
    }

for port in block.getBTerms():
    if port.getSigType() in ("POWER", "GROUND"):
        continue
    shapes = []
    for pin in port.getBPins():
        for shape in pin.getBoxes():
            shapes.append([shape.getTechLayer().getName()] + box(shape))
    net = port.getNet()
    facts["ports"][port.getName()] = {
        "direction": port.getIoType(),
        "net": net.getName() if net is not None else None,
        "shapes": shapes,
    }

for blockage in block.getBlockages():
    facts["blockages"].append(box(blockage.getBBox()) + [blockage.getMaxDensity(), blockage.isSoft()])

with open(sys.argv[2], "w") as output:
    json.dump(facts, output)
