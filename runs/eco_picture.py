"""Cells and wires that an ECO added or rerouted, over the placed cells of the layout.

openroad -python runs/eco_picture.py START.odb FINAL.odb PNG
Cells that FINAL has and START lacks are red, nets whose wiring differs are
cyan, and every other cell is grey.
"""

import struct
import sys
import zlib

import numpy
import odb
from openroad import Design, Tech

WIDTH = 1600
BACKGROUND = (0, 0, 0)
CELL = (70, 70, 70)
WIRE = (0, 220, 255)
ADDED = (255, 40, 40)


def wiring(block):
    """Each routed net's shapes, as a set of (layer, box) tuples."""
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    found = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        boxes = set()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                layer = box.getTechVia().getName() if box.isVia() and box.getTechVia() else \
                    box.getVia().getName() if box.isVia() else box.getTechLayer().getName()
                boxes.add((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        found[net.getName()] = boxes
    return found


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    start_path, final_path, png = sys.argv[1:4]
    tech = Tech()
    design = Design(tech)
    design.readDb(start_path)
    start = design.getBlock()
    start_cells = {inst.getName() for inst in start.getInsts()}
    start_wiring = wiring(start)

    final_db = odb.dbDatabase.create()
    odb.read_db(final_db, final_path)
    final = final_db.getChip().getBlock()
    die = final.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    image = numpy.zeros((height, WIDTH, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def paint(x1, y1, x2, y2, colour, least=1):
        left, right = int((x1 - die.xMin()) * scale), int((x2 - die.xMin()) * scale)
        bottom, top = int((y1 - die.yMin()) * scale), int((y2 - die.yMin()) * scale)
        if right - left < least:
            middle = (left + right) // 2
            left, right = middle - least // 2, middle + least - least // 2
        if top - bottom < least:
            middle = (bottom + top) // 2
            bottom, top = middle - least // 2, middle + least - least // 2
        rows = slice(max(height - top, 0), max(height - bottom, 1))
        image[rows, max(left, 0):max(right, 1)] = colour

    added = []
    for inst in final.getInsts():
        if inst.getMaster().isFiller():
            continue
        box = inst.getBBox()
        if inst.getName() in start_cells:
            paint(box.xMin(), box.yMin(), box.xMax(), box.yMax(), CELL)
        else:
            added.append(box)

    rerouted = 0
    for name, boxes in wiring(final).items():
        if start_wiring.get(name) == boxes:
            continue
        rerouted += 1
        for _, x1, y1, x2, y2 in boxes:
            paint(x1, y1, x2, y2, WIRE)
    for box in added:
        paint(box.xMin(), box.yMin(), box.xMax(), box.yMax(), ADDED, least=5)

    write_png(png, image)
    print(f"{len(added)} cells added, {rerouted} nets with new wiring, picture {png}")


if __name__ == "__main__":
    main()
