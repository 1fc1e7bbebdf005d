# deliberate test bug: a 200 um Metal1 wire on one small gate with no diode, so the strict antenna check must fail
# Run as: $PYTHON_EXE tests/faults/antenna_long_wire.py --out GDS [--top CELL] [--driver-on-metal2]
import argparse
import os
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="antenna_long_wire", help="name of the top cell")
parser.add_argument("--driver-on-metal2", action="store_true",
                    help="join a driver's diffusion to the wire's far end through Metal2")
args = parser.parse_args()

# Layer numbers from the kit's layer properties
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
sources = {}
for entry in ElementTree.parse(properties).getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source") or ""
    if name and "/" in source:
        number, datatype = source.split("@")[0].split("/")
        sources[name] = (int(number), int(datatype))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(args.top)


def draw(layer, left, bottom, right, top_edge):
    index = layout.layer(*sources[layer + ".drawing"])
    top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))


# Gate of 0.13 x 0.5 um, poly led out to a contacted pad
draw("Activ", 0.0, 0.0, 1.0, 0.5)
draw("GatPoly", 0.435, -0.2, 0.565, 1.0)
draw("GatPoly", 0.32, 1.0, 0.68, 1.36)
draw("Cont", 0.42, 1.1, 0.58, 1.26)

# Long wire, 200 x 0.2 um, about 600 times the gate's area
draw("Metal1", 0.3, 1.03, 0.7, 1.33)
draw("Metal1", 0.5, 1.08, 200.5, 1.28)

# The stock deck calls this net protected, because diffusion joins it
# somewhere. Only Metal2 reaches the diffusion, so Metal1 is etched while
# the gate is still alone.
if args.driver_on_metal2:
    draw("Via1", 200.3, 1.085, 200.49, 1.275)
    draw("Metal2", 200.2, 1.08, 200.8, 4.4)
    draw("Via1", 200.4, 4.1, 200.59, 4.29)
    draw("Metal1", 200.3, 3.8, 200.7, 4.4)
    draw("Cont", 200.42, 3.92, 200.58, 4.08)
    draw("Activ", 200.0, 3.5, 201.0, 4.5)

layout.write(args.out)
print(f"antenna_long_wire: {args.out} written")
