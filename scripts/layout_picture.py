# Layout picture of one level from its final GDS, as a small PNG
# Run as: $PYTHON_EXE scripts/layout_picture.py --gds GDS --out PNG --block CELL [--caption TEXT]
import argparse
import os
import struct
import sys
import time
import zlib
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.lay as lay
import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--caption", help="caption line, by default the block and the GDS file")
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

started = time.time()
partition_cell = "mfi_part"
table_cell = "RM_IHPSG13_1P_256x64_c2_bm_bist"
bank_cell = "RM_IHPSG13_1P_1024x32_c2_bm_bist"


def fail(message):
    print(f"layout_picture: FAIL: {message}")
    sys.exit(1)


# Layer numbers from the kit's layer properties
properties = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if not os.path.isfile(properties):
    fail(f"{properties} missing")
kit_layers = {}
for entry in ElementTree.parse(properties).getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source") or ""
    if name and "/" in source:
        number, datatype = source.split("@")[0].split("/")
        kit_layers[name] = (int(number), int(datatype))
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
for name in metals:
    if name + ".drawing" not in kit_layers:
        fail(f"{name}.drawing not in {properties}")

layout = db.Layout()
layout.read(args.gds)
if not layout.has_cell(args.block):
    fail(f"{args.gds} has no cell {args.block}")
top = layout.cell(args.block)
die = top.dbbox()

# Overlay layers, numbered above the kit's
overlay_names = ["cells", "filler", "partition", "table", "bank", "outline", "legend"]
overlay = {name: layout.layer(1000 + i, 0) for i, name in enumerate(overlay_names)}

# Cells and macros
# Standard cells and SRAMs are emptied and stand as one box each, so that the
# wiring shows over them and the picture draws in seconds. A partition keeps
# its wiring and gets an outline.
for cell in list(layout.each_cell()):
    name = cell.name
    if name == args.block or name.startswith("VIA"):
        continue
    box = cell.bbox()
    if name == partition_cell:
        cell.shapes(overlay["partition"]).insert(box)
        cell.shapes(overlay["outline"]).insert(box)
    elif name in (table_cell, bank_cell):
        cell.clear()
        cell.shapes(overlay["table" if name == table_cell else "bank"]).insert(box)
        cell.shapes(overlay["outline"]).insert(box)
    elif name.startswith("sg13g2_"):
        cell.clear()
        cell.shapes(overlay["filler" if name.startswith("sg13g2_fill_") else "cells"]).insert(box)

# Instance count of each kind, for the legend
placed = {partition_cell: 0, table_cell: 0, bank_cell: 0}
iterator = db.RecursiveInstanceIterator(layout, top)
iterator.targets = [layout.cell(name).cell_index() for name in placed if layout.has_cell(name)]
for _ in iterator.each():
    placed[iterator.inst_cell().name] += 1
if placed[bank_cell] == 0:
    fail(f"no {bank_cell} in {args.block}")
if placed[partition_cell] and not layout.cell(partition_cell).child_instances():
    fail(f"{partition_cell} in {args.gds} is empty, its layout was not merged")

# Legend band under the die
scale = die.width() / args.width
text = db.TextGenerator.default_generator()
text_height = 12 * scale
band = 4.8 * text_height


def write(string, x, y, layer):
    region = text.text(string, layout.dbu, text_height / text.dheight())
    region.move(int(x / layout.dbu), int(y / layout.dbu))
    layout.cell(args.block).shapes(layer).insert(region)
    return x + len(string) * text.dwidth() * text_height / text.dheight()


caption = args.caption or f"{args.block} from {args.gds}"
write(caption, die.left, die.bottom - 1.5 * text_height, overlay["legend"])
keys = [[("partition", f"partition {partition_cell} ({placed[partition_cell]})"),
         ("table", f"table SRAM 256x64 ({placed[table_cell]})"),
         ("bank", f"frame bank SRAM 1024x32 ({placed[bank_cell]})"),
         ("cells", "standard cells"),
         ("filler", "filler")],
        [("Metal2", "Metal2 to Metal4"),
         ("Metal5", "Metal5"),
         ("TopMetal1", "TopMetal1"),
         ("TopMetal2", "TopMetal2")]]
swatches = {}
for row, entries in enumerate(keys):
    x = die.left
    y = die.bottom - (3.0 + 1.5 * row) * text_height
    for key, label in entries:
        if key == "partition" and placed[partition_cell] == 0 or key == "table" and placed[table_cell] == 0:
            continue
        if key in metals and top.begin_shapes_rec(layout.layer(*kit_layers[key + ".drawing"])).at_end():
            continue
        swatches[key] = db.DBox(x, y, x + text_height, y + text_height)
        x = write(label, x + 1.5 * text_height, y, overlay["legend"]) + 2 * text_height

# Swatches go on the layer they stand for, so they take its colours
for key, swatch in swatches.items():
    layer = overlay[key] if key in overlay else layout.layer(*kit_layers[key + ".drawing"])
    top.shapes(layer).insert(swatch)


def kit_layer(name):
    return layout.layer(*kit_layers[name + ".drawing"])


# Groups from the bottom up: layers, colour, opacity, outline width in pixels
# (0 for filled shapes)
groups = [
    ([overlay["filler"]], 0xebebeb, 1.0, 0),
    ([overlay["cells"]], 0xc6c6c6, 1.0, 0),
    ([overlay["table"]], 0xfd8d3c, 1.0, 0),
    ([overlay["bank"]], 0x9ecae1, 1.0, 0),
    ([kit_layer(name) for name in ("Metal2", "Metal3", "Metal4")], 0x08306b, 0.35, 0),
    ([kit_layer("Metal5")], 0x238b45, 0.75, 0),
    ([kit_layer("TopMetal1")], 0xde2d26, 0.4, 0),
    ([kit_layer("TopMetal2")], 0xc51b7d, 0.4, 0),
    ([overlay["outline"]], 0x252525, 0.8, 1),
    ([overlay["partition"]], 0x54278f, 1.0, 3),
    ([overlay["legend"]], 0x000000, 1.0, 0),
]

# Each group is drawn alone in black on white with oversampling, which gives
# its cover of each pixel. KLayout's own stipples do not blend over a dense
# layout, so the colours are laid on here.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.active_cellview().cell_name = args.block
view.max_hier_levels = 20
target = db.DBox(die.left, die.bottom - band, die.right, die.top + 0.5 * text_height)
height = int(round(args.width * target.height() / target.width()))
view.zoom_box(target)

picture = numpy.ones((height, args.width, 3))
for layers, colour, opacity, outline in groups:
    view.clear_layers()
    for layer in layers:
        info = layout.get_info(layer)
        node = lay.LayerProperties()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = 0x000000
        node.frame_color = 0x000000
        node.dither_pattern = 1 if outline else 0
        node.width = outline
        view.insert_layer(view.end_layers(), node)
    pixels = view.get_pixels_with_options(args.width, height, 0, 3, 0, target)
    raw = numpy.frombuffer(pixels.to_bytes(), dtype=numpy.uint32)[2:].reshape(height, args.width)
    cover = 1.0 - ((raw >> 8) & 0xff) / 255.0
    alpha = (opacity * cover)[:, :, None]
    rgb = numpy.array([(colour >> 16) & 0xff, (colour >> 8) & 0xff, colour & 0xff]) / 255.0
    picture = picture * (1.0 - alpha) + rgb * alpha

# PNG of 8-bit RGB, with colours rounded to steps of 8 so that it stays small
levels = (numpy.round(picture * 255 / 8) * 8).clip(0, 255).astype(numpy.uint8)
rows = numpy.concatenate([numpy.zeros((height, 1), numpy.uint8), levels.reshape(height, -1)], axis=1)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(args.out, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
    png.write(chunk(b"IEND", b""))
size = os.path.getsize(args.out)
print(f"layout_picture: {args.out} written, {args.width} x {height} px, {size // 1024} kB,"
      f" {time.time() - started:.0f} s")
print(f"layout_picture: {placed[partition_cell]} partitions, {placed[table_cell]} table macros,"
      f" {placed[bank_cell]} frame banks")
