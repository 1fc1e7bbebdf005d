# Worst antenna ratios from the strict deck's report database
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--limit", type=float, default=200.0)
parser.add_argument("--allowance", type=float, default=220.0)
parser.add_argument("--worst", type=int, default=10)
args = parser.parse_args()


def fail(message):
    print(f"antenna_strict: FAIL: {message}")
    sys.exit(1)


# Cumulative ratio that each metal category of the deck is judged on
cumulative = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
known_rules = re.compile(r"Ant\.([aceg-i]|[bdef]_\w+)$")

try:
    root = ElementTree.parse(args.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"report {args.report} not readable: {error}")
if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
    fail(f"{args.report} is no complete report database")
if root.findtext("top-cell") != args.top:
    fail(f"report is for cell {root.findtext('top-cell')}, not {args.top}")

# Every category the deck declares must be one of the kit's antenna rules
categories = [entry.findtext("name").strip("'") for entry in root.find("categories")]
if not any(name.startswith("Ant.b_") for name in categories):
    fail("report has no Ant.b categories, so the deck did not run to its end")
for name in categories:
    if not known_rules.match(name):
        fail(f"unknown category {name} in the report")

layout = db.Layout()
layout.read(args.gds)
if not layout.has_cell(args.top):
    fail(f"{args.gds} has no cell {args.top}")
top = layout.cell(args.top)


# In deep mode a net that lies wholly inside a cell is reported once, in that
# cell's coordinates, and the report names only one of its placements. It is
# counted here at every placement in the layout.
def placements(name):
    if name == args.top:
        return [db.DCplxTrans()]
    if not layout.has_cell(name):
        fail(f"cell {name} of the report is not in {args.gds}")
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = [layout.cell(name).cell_index()]
    found = []
    for _ in iterator.each():
        found.append(iterator.dtrans() * iterator.inst_dtrans())
    if not found:
        fail(f"cell {name} of the report is not placed in {args.top}")
    return found


# Items: the gate polygon of a net, and the net's ratios as tagged values
value_pattern = re.compile(r"\[#(\w+)\] float: (\S+)$")
nets = {}
other_rules = {}
for number, item in enumerate(root.find("items").iter("item")):
    category = item.findtext("category", "").strip("'")
    cell = item.findtext("cell")
    if category not in categories or not cell:
        fail(f"item {number} has no known category or cell")
    shape = None
    values = {}
    for value in item.iter("value"):
        text = value.text or ""
        match = value_pattern.match(text)
        if match:
            values[match.group(1)] = float(match.group(2))
        elif text.startswith("polygon: "):
            shape = db.DPolygon.from_s(text[len("polygon: "):])
        elif text.startswith("box: "):
            shape = db.DPolygon(db.DBox.from_s(text[len("box: "):]))
        else:
            fail(f"item {number} ({category}) has a value not understood: {text[:80]}")
    if shape is None:
        fail(f"item {number} ({category}) has no shape")

    # The strict deck marks no net as protected, so a with-diode rule means
    # the stock deck ran in its place
    if category.startswith(("Ant.e_", "Ant.f_")) or values.get("has_diode", 0) != 0:
        fail(f"item {number} is judged as protected by a diode ({category}), so the deck is not the strict one")

    multiplicity = int(item.findtext("multiplicity") or 1)
    if not category.startswith("Ant.b_"):
        other_rules[category] = other_rules.get(category, 0) + multiplicity * len(placements(cell))
        continue
    step = category[len("Ant.b_"):]
    tag = cumulative.get(step)
    if tag not in values:
        fail(f"item {number} ({category}) carries no {tag}")

    # Every gate of a net is an item of its own with the net's ratios, so
    # items that agree in all ratios are taken as one net
    ratios = tuple(sorted((name, value) for name, value in values.items() if name.endswith("_ratio")))
    net = nets.setdefault((cell, ratios), {"cell": cell, "ratio": 0.0, "gates": []})
    if shape not in net["gates"]:
        net["gates"].append(shape)
    if values[tag] > net["ratio"]:
        net.update(ratio=values[tag], step=step)


# Cells under a point, from the top down
def cells_under(point):
    path = []
    cell = top
    box = db.DBox(point, point).enlarged(0.001, 0.001).to_itype(layout.dbu)
    while cell is not None:
        found = None
        for instance in cell.each_overlapping_inst(box):
            if not instance.cell.name.startswith("VIA"):
                found = instance
                break
        if found is None:
            break
        path.append(f"{found.cell.name} {found.dcplx_trans}")
        box = box.transformed(found.trans.inverted())
        cell = found.cell if found.cell.child_instances() else None
    return " / ".join(path) or args.top


# Summary
for net in nets.values():
    net["placements"] = placements(net["cell"])
ranked = sorted(nets.values(), key=lambda net: -net["ratio"])
over_limit = [net for net in ranked if net["ratio"] >= args.limit]
over_allowance = [net for net in ranked if net["ratio"] > args.allowance]
print(f"antenna_strict: report {args.report}")
print(f"antenna_strict: nets at or over {args.limit:g} (Ant.b): {sum(len(net['placements']) for net in over_limit)}"
      f" ({len(over_limit)} in the report)")
print(f"antenna_strict: nets over {args.allowance:g}: {sum(len(net['placements']) for net in over_allowance)}"
      f" ({len(over_allowance)} in the report)")
for category, count in sorted(other_rules.items()):
    print(f"antenna_strict: {category}: {count} items")
if ranked:
    worst = ranked[0]
    print(f"antenna_strict: worst ratio {worst['ratio']:.1f} up to {worst['step']}, in cell {worst['cell']}")
    print("antenna_strict: ratio   up to      gates  gate centre in the top (um)  cells")
    for net in ranked[:args.worst]:
        for trans in net["placements"]:
            centre = trans * net["gates"][0].bbox().center()
            print(f"antenna_strict: {net['ratio']:7.1f} {net['step']:<10} {len(net['gates']):5d}"
                  f"  ({centre.x:9.3f}, {centre.y:9.3f})  {cells_under(centre)}")
else:
    print(f"antenna_strict: worst ratio below {args.limit:g}, no Ant.b items")

if over_allowance:
    fail(f"antenna ratio over {args.allowance:g}")
if other_rules:
    fail(f"antenna rules {', '.join(sorted(other_rules))} broken")
print("antenna_strict: PASS")
