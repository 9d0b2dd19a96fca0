"""Layout and congestion pictures of a routed run."""

import os
import struct
import subprocess
import sys
import tempfile
import zlib

import numpy
import klayout.lay

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# The PDK's layer colours first, since the flow's ASAP7 set is nearly white
LAYER_PROPERTIES = {
    "ihp": [PDK_ROOT + "/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp",
            FLOW_HOME + "/platforms/ihp-sg13g2/sg13g2.lyp"],
    "asap7": [PDK_ROOT + "/asap7/klayout/asap7.lyp",
              FLOW_HOME + "/platforms/asap7/KLayout/asap7.lyp"],
}
WIDTH = 1600

# Runs inside openroad -python, so odb is available there
GCELL_DUMP = """
import sys
import numpy
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
grid = block.getGCellGrid()
if grid is None:
    sys.exit("no global-route grid in " + sys.argv[1])

columns = list(grid.getGridX())
rows = list(grid.getGridY())
die = block.getDieArea()
edges_x = numpy.array(columns + [die.xMax()], dtype=float)
edges_y = numpy.array(rows + [die.yMax()], dtype=float)

capacity = numpy.zeros((2, len(rows), len(columns)))
usage = numpy.zeros((2, len(rows), len(columns)))
for layer in database.getTech().getLayers():
    if layer.getType() != "ROUTING":
        continue
    direction = 0 if layer.getDirection() == "HORIZONTAL" else 1
    for column in range(len(columns)):
        for row in range(len(rows)):
            capacity[direction, row, column] += grid.getCapacity(layer, column, row)
            usage[direction, row, column] += grid.getUsage(layer, column, row)

numpy.savez(sys.argv[2], capacity=capacity, usage=usage,
            edges_x=edges_x / block.getDbUnitsPerMicron(),
            edges_y=edges_y / block.getDbUnitsPerMicron())
"""

# 3x5 digits for the legend
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001001001001", "8": "111101111101111",
    "9": "111101111001111", "%": "101001010100101", ".": "000000000000010",
    "m": "000110111101101", "a": "000011101101011", "x": "000000101010101",
    ">": "100010001010100", " ": "000000000000000",
}


def fail(message):
    sys.exit("pictures: " + message)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        stream.write(chunk(b"IEND", b""))


def draw_text(pixels, text, left, top, scale):
    for glyph in text:
        bits = GLYPHS[glyph]
        for index, bit in enumerate(bits):
            if bit == "1":
                row = top + (index // 3) * scale
                column = left + (index % 3) * scale
                pixels[row:row + scale, column:column + scale] = 255
        left += 4 * scale


# Layout from the GDS
def layout_picture(kit, gds):
    view = klayout.lay.LayoutView()
    view.set_config("background-color", "#000000")
    try:
        view.load_layout(gds, True)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (gds, error))
    layout = view.active_cellview().layout()
    if len(layout.top_cells()) != 1 or layout.top_cell().bbox().empty():
        fail("%s has %d top cells, expected one drawn top cell" % (gds, len(layout.top_cells())))

    properties = [name for name in LAYER_PROPERTIES[kit] if os.path.isfile(name)]
    if properties:
        view.load_layer_props(properties[0], True)
        print("layer colours from " + properties[0])
    else:
        print("no layer colours for %s, KLayout defaults" % kit)

    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = round(WIDTH * box.height() / box.width())
    image = view.get_pixels_with_options(WIDTH, height)

    # An all-background picture means nothing was drawn
    background = image.pixel(0, 0)
    samples = [image.pixel(x, y) for x in range(0, WIDTH, 16) for y in range(0, height, 16)]
    drawn = sum(1 for sample in samples if sample != background)
    if drawn < len(samples) // 20:
        fail("layout picture of " + gds + " is nearly empty")

    print("layout: %s, %.1f x %.1f um, %d x %d pixels" % (layout.top_cell().name, box.width(), box.height(), WIDTH, height))
    return image


# Congestion from the global-route grid
def colour_scale(share):
    # Blue through green and yellow to red for 0..100 %, magenta above
    stops = numpy.array([0.0, 0.25, 0.5, 0.75, 1.0])
    red = numpy.interp(share, stops, [20, 0, 60, 250, 220])
    green = numpy.interp(share, stops, [30, 120, 200, 220, 30])
    blue = numpy.interp(share, stops, [120, 220, 60, 0, 30])
    pixels = numpy.stack([red, green, blue], axis=-1)
    pixels[share > 1.0] = [255, 0, 255]
    return pixels


def congestion_picture(database):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.py")
        numbers = os.path.join(folder, "gcells.npz")
        with open(script, "w") as stream:
            stream.write(GCELL_DUMP)
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", script, database, numbers],
                                capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not os.path.exists(numbers):
            fail("openroad could not read the global-route grid:\n" + result.stdout + result.stderr)
        data = numpy.load(numbers)
        capacity = data["capacity"]
        usage = data["usage"]
        edges_x = data["edges_x"]
        edges_y = data["edges_y"]

    if capacity.sum() == 0 or usage.sum() == 0:
        fail("global-route grid of " + database + " holds no capacity or usage")

    # Share of tracks used, worse direction per tile
    share = numpy.where(capacity > 0, usage / numpy.maximum(capacity, 1), numpy.where(usage > 0, 2.0, 0.0))
    tile = share.max(axis=0)

    width_um = edges_x[-1] - edges_x[0]
    height_um = edges_y[-1] - edges_y[0]
    height = round(WIDTH * height_um / width_um)
    centres_x = edges_x[0] + (numpy.arange(WIDTH) + 0.5) * width_um / WIDTH
    centres_y = edges_y[-1] - (numpy.arange(height) + 0.5) * height_um / height
    columns = numpy.clip(numpy.searchsorted(edges_x, centres_x, side="right") - 1, 0, tile.shape[1] - 1)
    rows = numpy.clip(numpy.searchsorted(edges_y, centres_y, side="right") - 1, 0, tile.shape[0] - 1)
    heat = colour_scale(tile[rows][:, columns])

    # Legend strip below the map
    scale = 4
    legend = numpy.zeros((16 * scale, WIDTH, 3))
    bar_end = WIDTH - 100 * scale
    legend[scale:5 * scale, 4 * scale:bar_end] = colour_scale(numpy.linspace(0.0, 1.0, bar_end - 4 * scale))
    legend[scale:5 * scale, bar_end + 8 * scale:bar_end + 12 * scale] = [255, 0, 255]
    draw_text(legend, "0%", 4 * scale, 8 * scale, scale)
    draw_text(legend, "100%", bar_end - 16 * scale, 8 * scale, scale)
    draw_text(legend, ">100%", bar_end + 2 * scale, 8 * scale, scale)
    draw_text(legend, "max %.1f%%" % (100 * tile.max()), bar_end + 40 * scale, 2 * scale, scale)

    print("congestion: %d x %d global-route tiles of %.2f um" % (tile.shape[1], tile.shape[0], edges_x[1] - edges_x[0]))
    print("value: tracks used by global route over tracks available in the tile, summed over routing")
    print("layers per direction, worse direction shown; scale 0 to 100 %, magenta above 100 % (overflow)")
    print("min %.1f %%, median %.1f %%, max %.1f %%, tiles over 90 %%: %d, over 100 %%: %d" % (
        100 * tile.min(), 100 * numpy.median(tile), 100 * tile.max(), (tile > 0.9).sum(), (tile > 1.0).sum()))
    return numpy.concatenate([heat, legend])


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in LAYER_PROPERTIES:
        fail("usage: pictures.py ihp|asap7 DATABASE.odb GDS OUTPUT_PREFIX")
    kit, database, gds, prefix = sys.argv[1:]
    for name in (database, gds):
        if not os.path.isfile(name):
            fail("missing " + name)

    # Both pictures are made before either is written
    congestion = congestion_picture(database)
    layout = layout_picture(kit, gds)
    write_png(prefix + "_congestion.png", congestion)
    layout.write_png(prefix + "_layout.png")
    print("wrote %s_layout.png and %s_congestion.png" % (prefix, prefix))


if __name__ == "__main__":
    main()
