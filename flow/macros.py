import os
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).parent))
import settings

config = settings.load()
layout = config["macros"]
build = Path(os.environ["BUILD"])
db = odb.dbDatabase.create()
odb.read_db(db, str(build / "3_floorplan.odb"))
block = db.getChip().getBlock()
dbu = db.getTech().getDbUnitsPerMicron()
core = block.getCoreArea()
site_width = block.getRows()[0].getSite().getWidth()


def to_dbu(value):
    return int(round(value * dbu))


def snap(value):
    return (value - core.xMin()) // site_width * site_width + core.xMin()


# FIND MACROS
order = [name for group in layout["order"] for name in group]
wrappers = [name for name in order if name not in config["bays"]]
macros = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    wrapper = inst.getName().rpartition(".")[0]
    if wrapper not in wrappers:
        sys.exit(f"macros: {inst.getName()} ({inst.getMaster().getName()}) is not in the macro order")
    if wrapper in macros:
        sys.exit(f"macros: wrapper {wrapper} holds more than one macro")
    macros[wrapper] = inst
missing = [name for name in wrappers if name not in macros]
if missing:
    sys.exit(f"macros: no macro found in {missing}")

# BAY AREAS
# Each bay gets a share of the free width in proportion to the cell area of the units that it holds.
prefixes = sorted(((prefix, bay) for bay, units in config["bays"].items() for prefix in units), key=lambda item: -len(item[0]))
bay_area = dict.fromkeys(config["bays"], 0.0)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    name = inst.getName()
    for prefix, bay in prefixes:
        if name.startswith(prefix + "."):
            bay_area[bay] += master.getWidth() * master.getHeight() / dbu**2
            break

# FACING
# Each macro stands up across the strip with its pin edge toward the bay of its group: the west member of
# a pair faces east (R90) and the east member faces west (MXR90), so that both count their bits upward.
facing = {}
for group in layout["order"]:
    if len(group) == 3 and group[1] in config["bays"] and all(name in macros for name in group[::2]):
        facing[group[0]], facing[group[2]] = "east", "west"
    elif len(group) != 1 or group[0] not in config["bays"]:
        sys.exit(f"macros: {group} is neither a bay nor a macro, bay and macro")

pin_halo = to_dbu(layout["pin_halo"])
back_halo = to_dbu(layout["back_halo"])
end_halo = to_dbu(layout["end_halo"])
macro_width = {name: inst.getMaster().getHeight() for name, inst in macros.items()}
macro_height = {name: inst.getMaster().getWidth() for name, inst in macros.items()}
if max(macro_height.values()) > core.dy():
    sys.exit(f"macros: the core is {core.dy() / dbu} um tall, below the standing macros ({max(macro_height.values()) / dbu} um)")


def walk(width):
    """West edges of the macros, walking east: a pin halo toward each bay, a back halo behind each macro
    that has a neighbor there, and the last macro flush with the core's east edge."""
    x = core.xMin()
    edges = {}
    for index, name in enumerate(order):
        if name in config["bays"]:
            x += width[name]
            continue
        if facing[name] == "west":
            x += pin_halo
        elif index > 0:
            x += back_halo
        x = snap(x + site_width - 1)
        edges[name] = x
        x += macro_width[name]
        if facing[name] == "east":
            x += pin_halo
        elif index + 1 < len(order) and order[index + 1] in config["bays"]:
            x += back_halo
    return edges, x


# Each macro edge snaps east by up to one site, so one site per macro is held back from the bays.
free = core.dx() - (walk(dict.fromkeys(config["bays"], 0))[1] - core.xMin()) - len(macros) * site_width
total = sum(bay_area.values()) or 1.0
minimum = to_dbu(layout["min_bay"])
width = {bay: max(minimum, int(free * area / total)) for bay, area in bay_area.items()}
excess = sum(width.values()) - free
if excess > 0:
    wide = [bay for bay in width if width[bay] > minimum]
    for bay in wide:
        width[bay] -= int(excess * width[bay] / sum(width[other] for other in wide)) + 1
if sum(width.values()) > free:
    sys.exit("macros: the bays do not fit in the core")

# PLACE
edges, end = walk(width)
if end > core.xMax():
    sys.exit(f"macros: the sequence ends {(end - core.xMax()) / dbu:.2f} um beyond the core")
placed = {}
for name, x in edges.items():
    if name == order[-1]:
        x = core.xMax() - macro_width[name]
    inst = macros[name]
    inst.setOrient("R90" if facing[name] == "east" else "MXR90")
    inst.setLocation(x, core.yMin() + (core.dy() - macro_height[name]) // 2 // 10 * 10)
    inst.setPlacementStatus("FIRM")
    placed[name] = inst

# PIN EDGES
# The clock pin shows which edge carries the pins; it must face the bay.
for name, inst in placed.items():
    box = inst.getBBox()
    clock = inst.findITerm("A_CLK").getBBox()
    edge = "east" if abs(clock.xMax() - box.xMax()) < abs(clock.xMin() - box.xMin()) else "west"
    if edge != facing[name]:
        sys.exit(f"macros: {name} has its pins on the {edge} edge, away from its bay")

# ROWS
# Rows are cut under each macro and its halos: the pin halo on the pin edge, the back halo behind and the
# end halo above and below. A channel between back-to-back macros keeps no row.
blocked = []
for name, inst in placed.items():
    box = inst.getBBox()
    west = pin_halo if facing[name] == "west" else back_halo
    east = pin_halo if facing[name] == "east" else back_halo
    blocked.append((box.xMin() - west, box.yMin() - end_halo, box.xMax() + east, box.yMax() + end_halo))

rows = list(block.getRows())
for row in rows:
    box = row.getBBox()
    site = row.getSite()
    name, orient, spacing = row.getName(), row.getOrient(), row.getSpacing()
    cuts = sorted((max(x0, box.xMin()), min(x1, box.xMax())) for x0, y0, x1, y1 in blocked
                  if y0 < box.yMax() and y1 > box.yMin() and x0 < box.xMax() and x1 > box.xMin())
    if not cuts:
        continue
    segments = []
    start = box.xMin()
    for x0, x1 in cuts:
        if x0 > start:
            segments.append((start, x0))
        start = max(start, x1)
    if start < box.xMax():
        segments.append((start, box.xMax()))
    odb.dbRow_destroy(row)
    for number, (x0, x1) in enumerate(segments):
        first = snap(x0 + site_width - 1)
        count = (x1 - first) // site_width
        if count >= 8:
            odb.dbRow_create(block, f"{name}_{number}", site, first, box.yMin(), orient, "HORIZONTAL", count, spacing)

# FENCES
# Each bay is a region that holds the cells of its units and no others; cells of no unit (top-level glue)
# join the default bay. Without fences the placer pulls whole units across the macros, capture flops
# included, and leaves the control bay empty.
for group in list(block.getGroups()):
    odb.dbGroup_destroy(group)
for region in list(block.getRegions()):
    odb.dbRegion_destroy(region)
spans = {}
for group in layout["order"]:
    if len(group) == 3:
        spans[group[1]] = [(placed[group[0]].getBBox().xMax() + pin_halo, core.yMin(), placed[group[2]].getBBox().xMin() - pin_halo, core.yMax())]
    else:
        index = order.index(group[0])
        west = placed[order[index - 1]].getBBox().xMax() + back_halo if index > 0 else core.xMin()
        east = placed[order[index + 1]].getBBox().xMin() - back_halo if index + 1 < len(order) else core.xMax()
        spans[group[0]] = [(west, core.yMin(), east, core.yMax())]
# A macro shorter than the core leaves rows above and below it to the bay that it faces.
for group in layout["order"]:
    for name in (group[0], group[-1]):
        if name not in placed or len(group) != 3:
            continue
        box = placed[name].getBBox()
        if facing[name] == "west":
            x0, x1 = box.xMin() - pin_halo, box.xMax() + (back_halo if name != order[-1] else 0)
        else:
            x0, x1 = box.xMin() - (back_halo if name != order[0] else 0), box.xMax() + pin_halo
        x0, x1 = max(x0, core.xMin()), min(x1, core.xMax())
        for y0, y1 in ((core.yMin(), box.yMin() - end_halo), (box.yMax() + end_halo, core.yMax())):
            if y1 - y0 >= 4 * block.getRows()[0].getSite().getHeight():
                spans[group[1]].append((x0, y0, x1, y1))

members = dict.fromkeys(config["bays"], 0)
fences = {}
for bay in config["bays"]:
    region = odb.dbRegion_create(block, f"bay_{bay}")
    region.setRegionType("EXCLUSIVE")
    for box in spans[bay]:
        odb.dbBox_create(region, *box)
    fences[bay] = odb.dbGroup_create(region, f"bay_{bay}")
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    bay = next((bay for prefix, bay in prefixes if inst.getName().startswith(prefix + ".")), layout["default_bay"])
    members[bay] += 1
    fences[bay].addInst(inst)

# REPORT
lines = [f"{'name':12} {'macro':34} {'orient':6} {'x um':>9} {'y um':>8} {'faces':6}"]
for name, inst in placed.items():
    x0, y0 = inst.getLocation()
    lines.append(f"{name:12} {inst.getMaster().getName():34} {inst.getOrient():6} {x0 / dbu:9.2f} {y0 / dbu:8.2f} {facing[name]:6}")
lines.append("")
lines.append(f"{'bay':12} {'cell area um2':>14} {'width um':>9} {'cells':>7}")
for bay in config["bays"]:
    lines.append(f"{bay:12} {bay_area[bay]:14.1f} {width[bay] / dbu:9.2f} {members[bay]:7}")
(build / "reports" / "macros.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))

odb.write_db(db, str(build / "4_macros.odb"))
