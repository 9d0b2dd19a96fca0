"""Placed cells of a layout coloured by unit, against the floorplan's bands.

Makes runs/ihp/units.png and runs/asap7/units.png from each kit's 6_final.odb.
"""

import collections
import os
import re
import sys

import klayout.db
import klayout.lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "checks"))
from common import read_facts
from floorplan import Netlist

WIDTH = 1600

# Bands as fractions of the core (west, south, east, north), from the
# implementation document's band table. It gives only the north band's depth
# (30%), so the south band is taken as deep and the columns as thirds of the
# width, with the north band split in halves for the histories.
NORTH = (0.70, 1.00)
MIDDLE = (0.30, 0.70)
SOUTH = (0.00, 0.30)
WEST = (0.0, 1 / 3)
CENTRE = (1 / 3, 2 / 3)
EAST = (2 / 3, 1.0)
BANDS = {
    "north west": (0.0, NORTH[0], 0.5, NORTH[1]),
    "north east": (0.5, NORTH[0], 1.0, NORTH[1]),
    "middle west": (WEST[0], MIDDLE[0], WEST[1], MIDDLE[1]),
    "middle centre": (CENTRE[0], MIDDLE[0], CENTRE[1], MIDDLE[1]),
    "middle east": (EAST[0], MIDDLE[0], EAST[1], MIDDLE[1]),
    "south west": (WEST[0], SOUTH[0], WEST[1], SOUTH[1]),
    "south centre": (CENTRE[0], SOUTH[0], CENTRE[1], SOUTH[1]),
    "south east": (EAST[0], SOUTH[0], EAST[1], SOUTH[1]),
}

# Legend entries: label, colour, band, instance prefixes
UNITS = [
    ("history 0", 0x4E79A7, "north west", ("u_history0",)),
    ("history 1", 0xA0CBE8, "north east", ("u_history1",)),
    ("filter 0", 0xF28E2B, "middle west", ("u_filter0",)),
    ("BLE branch", 0xF5E642, "middle west", ("u_ble",)),
    ("802.15.4 branch", 0xE15759, "middle centre", ("u_zigbee",)),
    ("filter 1", 0xFFBE7D, "middle east", ("u_filter1",)),
    ("register port and file", 0xB07AA1, "south west", ("u_regfile", "u_cfg_port", "u_reset_sync_cfg")),
    ("ADC input and clock entry", 0xFF4FD8, "south centre", ("u_adc_input", "clock_entry", "u_reset_sync_core")),
    ("downconverter 0", 0x59A14F, "south centre", ("u_downconverter0",)),
    ("downconverter 1", 0x8CD17D, "south centre", ("u_downconverter1",)),
    ("arbiter", 0x9D7660, "south east", ("u_arbiter",)),
    ("output stream", 0x76B7B2, "south east", ("u_output_stream",)),
]
ADDED = "clock tree and buffers added by the flow"
ADDED_COLOUR = 0x5A5A5A
BACKGROUND = 0x000000
TEXT_COLOUR = 0xFFFFFF

# Synthesis leaves the combinational cells unnamed (_123_)
ANONYMOUS = re.compile(r"^_\d+_$")
OMITTED_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")


def fail(message):
    sys.exit("units: " + message)


def prefix(name):
    return re.split(r"[.\\\[]", name)[0]


def omitted(facts, instance):
    master = facts["masters"][instance["master"]]
    name = instance["master"].lower()
    return not master["type"].startswith("CORE") or master["type"] in OMITTED_TYPES or "fill" in name or "decap" in name


# Classification
def classify(facts):
    """Unit index of every drawn cell, or None for a cell that the flow added."""
    owner = {head: index for index, (_, _, _, heads) in enumerate(UNITS) for head in heads}
    drawn = {name: instance for name, instance in facts["instances"].items() if not omitted(facts, instance)}
    named = {}
    open_cells = set()
    for name in drawn:
        if prefix(name) in owner:
            named[name] = owner[prefix(name)]
        elif ANONYMOUS.match(name):
            open_cells.add(name)
    added = set(drawn) - set(named) - open_cells

    # An unnamed cell joins the unit of the nearest named cells that it
    # feeds, through the buffers that the flow added. Cells that feed only
    # ports join the unit of the cells that feed them.
    netlist = Netlist(facts, {})
    inputs = collections.defaultdict(list)
    for net, loads in netlist.loads.items():
        for instance, _ in loads:
            inputs[instance].append(net)
    label = dict(named)

    def spread(neighbours):
        frontier = sorted(label)
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                for other in neighbours(name):
                    if other in label or (other not in open_cells and other not in added):
                        continue
                    votes[other][label[name]] += 1
            for other, count in votes.items():
                label[other] = min(count, key=lambda unit: (-count[unit], unit))
            frontier = sorted(votes)

    spread(lambda name: [netlist.drivers[net][0] for net in inputs[name] if net in netlist.drivers])
    spread(lambda name: [load for net in netlist.outputs(name) for load, _ in netlist.loads.get(net, [])])

    unassigned = sorted(name for name in open_cells if name not in label)
    units = {name: label.get(name) for name in drawn}
    for name in added:
        units[name] = None
    return units, len(named), len(open_cells), len(added), unassigned


# Figures
# A cell is in its band when its centre is. Shares and centres are weighted
# by cell area.
def measure(facts, units):
    x0, y0, x1, y1 = facts["core"]
    width = x1 - x0
    height = y1 - y0
    figures = []
    for index, (label, _, band, _) in enumerate(UNITS):
        west, south, east, north = BANDS[band]
        cells = area = inside = sum_x = sum_y = 0
        rows = [0, 0, 0]
        for name, unit in units.items():
            if unit != index:
                continue
            box = facts["instances"][name]["box"]
            cell_area = (box[2] - box[0]) * (box[3] - box[1])
            x = ((box[0] + box[2]) / 2 - x0) / width
            y = ((box[1] + box[3]) / 2 - y0) / height
            cells += 1
            area += cell_area
            sum_x += cell_area * x
            sum_y += cell_area * y
            if west <= x <= east and south <= y <= north:
                inside += cell_area
            rows[0 if y < SOUTH[1] else 1 if y < MIDDLE[1] else 2] += cell_area
        if cells == 0:
            fail(f"no cell of {label} in the database")
        figures.append({
            "label": label,
            "band": band,
            "cells": cells,
            "area": area / facts["dbu"] ** 2,
            "inside": inside / area,
            "x": sum_x / area,
            "y": sum_y / area,
            "rows": [part / area for part in rows],
        })
    return figures


# Picture
def dashes(box, thickness, length):
    """Boxes along the inside of box, in order around it, each about length long."""
    west, south, east, north = box
    pieces = []
    for start, stop, horizontal, fixed in (
            (west, east, True, north - thickness), (north, south, False, east - thickness),
            (east, west, True, south), (south, north, False, west)):
        count = max(1, round(abs(stop - start) / length))
        for step in range(count):
            low, high = sorted((start + (stop - start) * step / count, start + (stop - start) * (step + 1) / count))
            if horizontal:
                pieces.append(klayout.db.DBox(low, fixed, high, fixed + thickness))
            else:
                pieces.append(klayout.db.DBox(fixed, low, fixed + thickness, high))
    return pieces


def draw(kit, database, facts, units, figures, path):
    dbu = facts["dbu"]
    die = [value / dbu for value in facts["die"]]
    core = [value / dbu for value in facts["core"]]
    die_width = die[2] - die[0]
    margin = 0.02 * die_width
    scale = WIDTH / (die_width + 2 * margin)
    pixel = 1 / scale

    # Layers from the bottom up: added cells, unit cells, band casing, band
    # dashes, then the core outline and the legend text
    layout = klayout.db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    stack = [("added", ADDED_COLOUR)]
    stack += [(f"cells {index}", unit[1]) for index, unit in enumerate(UNITS)]
    stack += [("casing", BACKGROUND)]
    stack += [(f"band {index}", unit[1]) for index, unit in enumerate(UNITS)]
    stack += [("text", TEXT_COLOUR)]
    layers = {name: layout.layer(number, 0) for number, (name, _) in enumerate(stack)}

    def cell_layer(unit):
        return layers["added"] if unit is None else layers[f"cells {unit}"]

    # Cells
    for name, unit in units.items():
        box = [value / dbu for value in facts["instances"][name]["box"]]
        top.shapes(cell_layer(unit)).insert(klayout.db.DBox(*box))

    # Core outline
    core_box = klayout.db.DBox(*core).to_itype(layout.dbu)
    ring = klayout.db.Region(core_box).sized(round(2 * pixel / layout.dbu)) - klayout.db.Region(core_box)
    top.shapes(layers["text"]).insert(ring)

    # Planned bands, dashed in turn in the colours of the units they hold
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    for band, fraction in BANDS.items():
        members = [index for index, unit in enumerate(UNITS) if unit[2] == band]
        inset = (core[0] + fraction[0] * core_width + 5 * pixel, core[1] + fraction[1] * core_height + 5 * pixel,
                 core[0] + fraction[2] * core_width - 5 * pixel, core[1] + fraction[3] * core_height - 5 * pixel)
        outer = klayout.db.DBox(*inset).enlarged(2 * pixel, 2 * pixel)
        inner = klayout.db.DBox(*inset).enlarged(-7 * pixel, -7 * pixel)
        casing = klayout.db.Region(outer.to_itype(layout.dbu)) - klayout.db.Region(inner.to_itype(layout.dbu))
        top.shapes(layers["casing"]).insert(casing)
        for slot, piece in enumerate(dashes(inset, 5 * pixel, 28 * pixel)):
            top.shapes(layers[f"band {members[slot % len(members)]}"]).insert(piece)

    # Legend below the core
    generator = klayout.db.TextGenerator.default_generator()
    text_height = 13 * pixel
    magnification = text_height / 0.8

    def text(string, x, y):
        region = generator.text(string, layout.dbu, magnification)
        top.shapes(layers["text"]).insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))

    entries = [(index, f"{figure['label']}: {100 * figure['inside']:.0f}% in band")
               for index, figure in enumerate(figures)]
    entries.append((None, ADDED))
    columns = 3
    rows = (len(entries) + columns - 1) // columns
    row_pitch = 24 * pixel
    column_width = die_width / columns
    text(f"{kit.upper()} {os.path.basename(database)}: cells by unit, planned bands dashed in their units' colours,"
         " fill, tap and antenna cells left out", die[0], die[1] - 1.5 * row_pitch)
    for position, (index, string) in enumerate(entries):
        column, row = divmod(position, rows)
        x = die[0] + column * column_width
        y = die[1] - (row + 3) * row_pitch
        top.shapes(cell_layer(index)).insert(klayout.db.DBox(x, y, x + 20 * pixel, y + text_height))
        text(string, x + 28 * pixel, y)

    view_box = klayout.db.DBox(die[0] - margin, die[1] - (rows + 3.2) * row_pitch, die[2] + margin, die[3] + margin)
    height = round(view_box.height() * scale)

    # The layer listed last is drawn on top
    view = klayout.lay.LayoutView()
    view.set_config("background-color", "#%06x" % BACKGROUND)
    view.set_config("grid-visible", "false")
    cellview = view.cellview(view.create_layout(False))
    cellview.layout().assign(layout)
    cellview.cell = cellview.layout().top_cell()
    view.clear_layers()
    for number, (_, colour) in enumerate(stack):
        node = klayout.lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(view_box)
    image = view.get_pixels_with_options(WIDTH, height)
    image.write_png(path)
    print(f"wrote {path}, {WIDTH} x {height} pixels, {os.path.getsize(path)} bytes")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("ihp", "asap7"):
        fail("usage: units.py ihp|asap7 DATABASE.odb OUTPUT.png")
    kit, database, path = sys.argv[1:]
    if not os.path.isfile(database):
        fail("missing " + database)
    facts = read_facts(database)
    units, named, anonymous, added, unassigned = classify(facts)
    if len(unassigned) > anonymous // 100:
        fail(f"{len(unassigned)} of {anonymous} unnamed cells reach no unit, first {unassigned[:3]}")
    print(f"cells: {named} named in a unit, {anonymous} unnamed ({len(unassigned)} reach no unit, drawn grey),"
          f" {added} added by the flow (grey)")

    figures = measure(facts, units)
    print("unit                      band            cells     area um2   in band   centre x, y   south/middle/north")
    for figure in figures:
        print(f"{figure['label']:25s} {figure['band']:15s} {figure['cells']:6d} {figure['area']:12.1f}"
              f"   {100 * figure['inside']:5.1f}%    {figure['x']:.2f}, {figure['y']:.2f}"
              f"    {'/'.join(f'{100 * part:.0f}%' for part in figure['rows'])}")
    draw(kit, database, facts, units, figures, path)


if __name__ == "__main__":
    main()
