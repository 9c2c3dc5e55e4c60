import os
import sys
from pathlib import Path

import numpy as np
import odb

sys.path.insert(0, str(Path(__file__).parent))
import settings

config = settings.load()
spares = config["spares"]
build = Path(os.environ["BUILD"])
db = odb.dbDatabase.create()
odb.read_db(db, str(build / "7_global.odb"))
block = db.getChip().getBlock()
dbu = db.getTech().getDbUnitsPerMicron()
row_height = block.getRows()[0].getSite().getHeight()
die = block.getDieArea()


def fail(message):
    sys.exit(f"spares: {message}")


def master(name):
    found = db.findMaster(name)
    if found is None:
        fail(f"no cell {name} in the libraries")
    return found


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        fail(f"port {name} is missing or drives nothing")
    return bterm.getNet()


def bay_group(name):
    group = block.findGroup(f"bay_{name}")
    if group is None or group.getRegion() is None:
        fail(f"no fence for bay {name}")
    return group


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# TILES
# Routing demand is estimated on the global placement by spreading each net's half-perimeter evenly over
# its bounding box (RUDY), and cell area is counted where each cell stands. A group goes to the tile
# with the least of both near where it is wanted.
tile = int(spares["tile"] * dbu)
columns = -(-die.xMax() // tile)
rows = -(-die.yMax() // tile)
demand = np.zeros((rows, columns))
cell_area = np.zeros((rows, columns))
blocked = np.zeros((rows, columns), dtype=bool)

for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    points = [centre(iterm.getInst()) for iterm in net.getITerms()]
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    if len(points) < 2:
        continue
    xs, ys = [x for x, _ in points], [y for _, y in points]
    width, height = max(max(xs) - min(xs), tile), max(max(ys) - min(ys), tile)
    demand[min(ys) // tile:max(ys) // tile + 1, min(xs) // tile:max(xs) // tile + 1] += \
        (width + height) / dbu * tile * tile / (width * height)

for inst in block.getInsts():
    box = inst.getBBox()
    if inst.getMaster().isBlock():
        blocked[max(box.yMin() // tile, 0):box.yMax() // tile + 1, max(box.xMin() // tile, 0):box.xMax() // tile + 1] = True
        continue
    x, y = centre(inst)
    cell_area[y // tile, x // tile] += box.getDX() * box.getDY()
cell_area /= tile * tile

# PIN EDGES
# No group stands in front of a macro's pin edge, where the macro's pins climb through every layer. A
# group reaches half its width and three rows from its tile's centre, so tiles that near a macro or its
# keep-out are blocked too.
keepout = int(spares["keepout"] * dbu)
group_width = int(spares["group_width"] * dbu)
reach_x, reach_y = group_width // 2 + tile // 2, 3 * row_height + tile // 2
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    blocked[max((box.yMin() - reach_y) // tile, 0):(box.yMax() + reach_y) // tile + 1,
            max((box.xMin() - reach_x) // tile, 0):(box.xMax() + reach_x) // tile + 1] = True
    pins = [iterm.getBBox() for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getNet() is not None]
    if not pins:
        continue
    x = sum((pin.xMin() + pin.xMax()) // 2 for pin in pins) // len(pins)
    y = sum((pin.yMin() + pin.yMax()) // 2 for pin in pins) // len(pins)
    gaps = {"west": x - box.xMin(), "east": box.xMax() - x, "south": y - box.yMin(), "north": box.yMax() - y}
    side = min(gaps, key=gaps.get)
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    if side == "west":
        x0, x1 = x0 - keepout, x0
    elif side == "east":
        x0, x1 = x1, x1 + keepout
    elif side == "south":
        y0, y1 = y0 - keepout, y0
    else:
        y0, y1 = y1, y1 + keepout
    blocked[max((y0 - reach_y) // tile, 0):(y1 + reach_y) // tile + 1,
            max((x0 - reach_x) // tile, 0):(x1 + reach_x) // tile + 1] = True


def bay_tiles(name):
    """Tiles that lie wholly inside the bay's fence, two tiles clear of its edges."""
    inside = np.zeros((rows, columns), dtype=bool)
    for box in bay_group(name).getRegion().getBoundaries():
        first_column, first_row = -(-box.xMin() // tile) + 2, -(-box.yMin() // tile) + 2
        last_column, last_row = box.xMax() // tile - 3, box.yMax() // tile - 3
        if last_column >= first_column and last_row >= first_row:
            inside[first_row:last_row + 1, first_column:last_column + 1] = True
    return inside & ~blocked


# WANTED PLACES
# The cells that a set serves are split into as many clusters as the set has groups (k-means, seeded
# deterministically from the farthest points), and each group is wanted at its cluster's centre.
def clusters(points, count):
    points = np.array(points, dtype=float)
    seeds = [points[np.argmin(((points - points.mean(axis=0)) ** 2).sum(axis=1))]]
    while len(seeds) < count:
        nearest = np.min([((points - seed) ** 2).sum(axis=1) for seed in seeds], axis=0)
        seeds.append(points[np.argmax(nearest)])
    means = np.array(seeds)
    for _ in range(50):
        labels = np.argmin([((points - mean) ** 2).sum(axis=1) for mean in means], axis=0)
        updated = np.array([points[labels == index].mean(axis=0) if (labels == index).any() else means[index]
                            for index in range(count)])
        if np.allclose(updated, means):
            break
        means = updated
    return sorted((int(x), int(y)) for x, y in means)


def served(entry):
    group = bay_group(entry["bay"])
    patterns = entry.get("near", [])
    insts = [inst for inst in group.getInsts()
             if not patterns or inst.getName().startswith(tuple(patterns))]
    if not insts:
        fail(f"set {entry['name']} serves no cell")
    return [centre(inst) for inst in insts]


taken = np.zeros((rows, columns), dtype=bool)
search = int(spares["search"] * dbu) // tile


def footprint(values, candidates):
    """The largest of values over the tiles that a group centred on each candidate tile covers."""
    side = -(-(group_width // 2 - tile // 2) // tile)
    padded = np.pad(values, ((0, 0), (side, side)), mode="edge")
    return np.max([padded[candidates[:, 0], candidates[:, 1] + side + shift] for shift in range(-side, side + 1)], axis=0)


def choose_tile(wanted, allowed, limit, weight):
    """The free tile within reach with the least demand and cell area, each against the bay's median,
    where the full reach counts as distance_weight times the median load."""
    row, column = wanted[1] // tile, wanted[0] // tile
    free = allowed & ~taken
    rows_near = slice(max(row - search, 0), row + search + 1)
    columns_near = slice(max(column - search, 0), column + search + 1)
    candidates = np.argwhere(free[rows_near, columns_near])
    if not len(candidates):
        fail(f"no free tile within {spares['search']} um of {wanted[0] / dbu:.0f}, {wanted[1] / dbu:.0f} um")
    candidates += [rows_near.start, columns_near.start]
    distance = np.hypot(candidates[:, 0] - row, candidates[:, 1] - column)
    # A group reaches half its width from its tile's centre, into the tiles beside it (run 024: the global
    # route's worst tile under spare_compare_14 lay in the column east of its own), so a place counts the
    # busiest tile of those that the group covers.
    load = footprint(demand, candidates) / limit[0] + footprint(cell_area, candidates) / limit[1]
    # tiles in the bay's busiest quarter of demand are taken only where no other is in reach
    busy = footprint(demand, candidates) > limit[2]
    pick = candidates[np.argmin(load + weight * distance / search + 100 * busy)]
    return int(pick[0]), int(pick[1])


def take(box):
    """A placed group takes the tiles whose centres would put another group within the spacing of it: a
    group reaches half its width across and up to three rows up and down from its centre."""
    gap = int(spares["spacing"] * dbu)
    across, up = gap + group_width // 2, gap + 3 * row_height

    def span(low, high, count):
        return slice(max(-(-(2 * low - tile) // (2 * tile)), 0), min((2 * high - tile) // (2 * tile) + 1, count))

    taken[span(box[1] - up, box[3] + up, rows), span(box[0] - across, box[2] + across, columns)] = True


# GROUPS
# A group's cells stand on legal sites in rows of at most group_width, with padding free sites between
# them, and are FIRM, so that legalization and the repairs place the base's cells around them and the
# group stays compact with its free sites. Every gate input is tied low by the group's own tie cells, a
# flop's reset is tied inactive, and antenna diodes hang on the low tie nets, from which an ECO can take
# them. One low and one high tie cell of each group drive nothing, for ECOs that need a constant.
scan_enable = port_net(config["scan"]["enable_port"])
supplies = {"POWER": block.findNet("VDD"), "GROUND": block.findNet("VSS")}
if not all(supplies.values()):
    fail("the supply nets VDD and VSS are missing")
site_width = block.getRows()[0].getSite().getWidth()
rows_at = {}
for row in block.getRows():
    origin = row.getOrigin()
    rows_at.setdefault(origin[1], []).append(row)
created = []
held = []
report = []


class Group:
    def __init__(self, prefix, location, bay):
        self.prefix, self.location, self.bay = prefix, location, bay
        self.members = []
        self.tie_nets = {}

    def cell(self, master_name, name):
        inst = odb.dbInst_create(block, master(master_name), f"{self.prefix}_{name}")
        self.bay.addInst(inst)
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind in supplies:
                iterm.connect(supplies[kind])
        self.members.append(inst)
        created.append(inst)
        return inst

    def tie(self, level, counted=True):
        net, loads = self.tie_nets.get(level, (None, 0))
        if net is None or (counted and loads == spares["tie_fanout"]):
            count = sum(1 for inst in self.members if inst.getName().startswith(f"{self.prefix}_tie"))
            cell = self.cell("sg13g2_tiehi" if level else "sg13g2_tielo", f"tie{'hi' if level else 'lo'}_{count}")
            net = odb.dbNet_create(block, f"{cell.getName()}_net")
            cell.findITerm("L_HI" if level else "L_LO").connect(net)
            held.extend((cell, net))
            loads = 0
        self.tie_nets[level] = (net, loads + (1 if counted else 0))
        return net

    def cap(self, row, side):
        """A filler cell that holds the free site at each end of a row, where the base's cells would
        otherwise abut the group."""
        inst = odb.dbInst_create(block, master(spares["end_cap"]), f"fill_{self.prefix}_{row}_{side}")
        self.bay.addInst(inst)
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind in supplies:
                iterm.connect(supplies[kind])
        return inst

    def place(self):
        """Rows of cells from the left edge of the group's span, centred on its place."""
        gap = spares["padding"] * site_width
        lines = [[]]
        used = gap
        for inst in self.members:
            width = inst.getMaster().getWidth()
            if lines[-1] and used + width > group_width:
                lines.append([])
                used = gap
            lines[-1].append(inst)
            used += width + gap
        first_y = self.location[1] - len(lines) * row_height // 2
        first_y -= first_y % row_height
        first_y += block.getRows()[0].getOrigin()[1] % row_height
        left = self.location[0] - group_width // 2
        box = [None, first_y, None, first_y + len(lines) * row_height]
        for number, line in enumerate(lines):
            y = first_y + number * row_height
            row = next((row for row in rows_at.get(y, []) if row.getBBox().xMin() <= left
                        and left + group_width <= row.getBBox().xMax()), None)
            if row is None:
                fail(f"{self.prefix} finds no row at {left / dbu:.2f}, {y / dbu:.2f} um")
            x = left - (left - row.getOrigin()[0]) % site_width
            cells = [self.cap(number, "west")] + line + [self.cap(number, "east")]
            for position, inst in enumerate(cells):
                inst.setOrient(row.getOrient())
                inst.setLocation(x, y)
                inst.setPlacementStatus("FIRM")
                x += inst.getMaster().getWidth() + (gap if 0 < position < len(cells) - 2 else 0)
            box[0] = left if box[0] is None else min(box[0], left)
            box[2] = x if box[2] is None else max(box[2], x)
        return box


counts = {}
for entry in spares["set"]:
    bay = bay_group(entry["bay"])
    allowed = bay_tiles(entry["bay"])
    if not allowed.any():
        fail(f"bay {entry['bay']} has no tile for spares")
    limit = (np.median(demand[allowed]), max(np.median(cell_area[allowed]), 1e-3), np.percentile(demand[allowed], 75))
    kind = spares["kinds"][entry["kind"]]
    for number, wanted in enumerate(clusters(served(entry), entry["groups"])):
        row, column = choose_tile(wanted, allowed, limit, entry.get("distance_weight", spares["distance_weight"]))
        location = (column * tile + tile // 2, row * tile + tile // 2)
        group = Group(f"spare_{entry['name']}_{number}", location, bay)
        first = len(created)

        for cell_name, count in kind.items():
            for index in range(count):
                inst = group.cell(cell_name, f"{cell_name.removeprefix('sg13g2_')}_{index}")
                for iterm in inst.getITerms():
                    if iterm.isInputSignal():
                        iterm.connect(group.tie(0))
                held.append(inst)
                counts[(entry["bay"], cell_name)] = counts.get((entry["bay"], cell_name), 0) + 1

        for clock, count in entry.get("flops", {}).items():
            for index in range(count):
                inst = group.cell(spares["flop"], f"flop_{clock}_{index}")
                inst.findITerm("CLK").connect(port_net(clock))
                inst.findITerm("D").connect(group.tie(0))
                inst.findITerm("RESET_B").connect(group.tie(1))
                inst.findITerm("SCE").connect(scan_enable)
                key = (entry["bay"], f"flop {clock}")
                counts[key] = counts.get(key, 0) + 1

        for index in range(entry.get("diodes", 0)):
            inst = group.cell(spares["diode"], f"diode_{index}")
            inst.findITerm("A").connect(group.tie(0, counted=False))
            held.append(inst)
            counts[(entry["bay"], "diode")] = counts.get((entry["bay"], "diode"), 0) + 1

        for level in range(2) if entry.get("tie_outputs", 0) else ():
            for index in range(entry["tie_outputs"]):
                held.append(group.cell("sg13g2_tiehi" if level else "sg13g2_tielo", f"constant_{'hi' if level else 'lo'}_{index}"))
                key = (entry["bay"], f"tie output {'hi' if level else 'lo'}")
                counts[key] = counts.get(key, 0) + 1

        box = group.place()
        take(box)
        members = created[first:]
        report.append(f"{group.prefix:22} {entry['bay']:8} {location[0] / dbu:8.1f} {location[1] / dbu:7.1f} "
                      f"{wanted[0] / dbu:8.1f} {wanted[1] / dbu:7.1f} {demand[row, column]:6.2f} {cell_area[row, column]:5.2f} "
                      f"{len(members):5}")

# Gates, diodes, tie cells and tie nets are dont_touch once every pin is connected, since odb refuses to
# connect a pin of a dont_touch instance. Flops stay free for the tree builder.
for item in held:
    item.setDoNotTouch(True)

# REPORT
lines = [f"{'group':22} {'bay':8} {'x':>8} {'y':>7} {'wanted x':>8} {'y':>7} {'demand':>6} {'area':>5} {'cells':>5}"]
lines += report
lines.append("")
lines.append(f"{'bay':8} {'kind':22} {'count':>5}")
lines += [f"{bay:8} {kind:22} {count:5}" for (bay, kind), count in sorted(counts.items())]
(build / "reports" / "spares.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"spares: {len(created)} cells created in {len(report)} groups")

odb.write_db(db, str(build / "7_spares.odb"))
