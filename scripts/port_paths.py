# Port paths of the flat timing run: gates and routed wire on the worst path
# of every port. Run as: openroad -python -no_init -no_splash -exit
# scripts/port_paths.py, with PORT_TSV, RUN_DIR and PORT_REPORT set.
import os
import sys

import odb

results = os.environ["PORT_TSV"]
run_dir = os.environ["RUN_DIR"]
report = os.environ["PORT_REPORT"]


def fail(message):
    print(f"port_paths: FAIL: {message}")
    sys.exit(1)


# Routed length of every net of both levels, in um
lengths = {}
for block_name in ("mfi_top", "mfi_part"):
    database = odb.dbDatabase.create()
    odb.read_db(database, f"{run_dir}/{block_name}/final.odb")
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    nets = {}
    for net in block.getNets():
        wire = net.getWire()
        nets[net.getName().replace("\\", "")] = wire.getLength() / scale if wire else 0.0
    lengths[block_name] = nets


def wire_length(name):
    name = name.replace("\\", "")
    level = "mfi_top"
    if name.startswith("u_part") and "/" in name:
        level = "mfi_part"
        name = name.split("/", 1)[1]
    if name not in lengths[level]:
        fail(f"net {name} not found in {level}")
    return lengths[level][name]


rows = []
with open(results) as file:
    for line in file:
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "portpath":
            continue
        if len(fields) == 4 and fields[3] == "none":
            rows.append((fields[1], fields[2], "untimed", "", "", "", ""))
            continue
        if len(fields) != 8:
            fail(f"unparsed line: {line.strip()}")
        direction, port, slack, register, logic, buffers, nets = fields[1:]
        length = sum(wire_length(net) for net in nets.split(",") if net)
        rows.append((direction, port, slack, register, logic, buffers, f"{length:.0f}"))
if not rows:
    fail(f"no port paths in {results}")

# Buses as one row: the worst bit, and the most gates and wire of any bit
groups = {}
for row in rows:
    bus = row[1].split("[")[0]
    groups.setdefault((row[0], bus), []).append(row)
with open(report, "w") as file:
    header = ("direction", "port", "bits", "worst slack ns", "register of the worst bit",
              "logic gates", "buffers", "wire um")
    file.write("\t".join(header) + "\n")
    for (direction, bus), members in sorted(groups.items()):
        timed = [row for row in members if row[2] != "untimed"]
        if not timed:
            file.write(f"{direction}\t{bus}\t{len(members)}\tuntimed\t\t\t\t\n")
            continue
        worst = min(timed, key=lambda row: float(row[2]))
        logic = max(int(row[4]) for row in timed)
        buffers = max(int(row[5]) for row in timed)
        wire = max(float(row[6]) for row in timed)
        file.write(f"{direction}\t{bus}\t{len(members)}\t{worst[2]}\t{worst[3]}\t"
                   f"{logic}\t{buffers}\t{wire:.0f}\n")
print(f"port_paths: {len(rows)} ports listed in {report}")
