import os
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).parent))
import settings

config = settings.load()
layout = config["pins"]
build = Path(os.environ["BUILD"])
db = odb.dbDatabase.create()
odb.read_db(db, str(build / "4_macros.odb"))
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def expand(word):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
    if not match:
        return [word]
    name, first, last = match[1], int(match[2]), int(match[3])
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


# PIN ORDER
groups = []
for number, line in enumerate(Path(layout["order_file"]).read_text().splitlines(), 1):
    words = line.split("#")[0].split()
    if not words:
        continue
    if len(words) < 3 or words[0] not in ("north", "south", "west", "east"):
        sys.exit(f"pins: {layout['order_file']}:{number}: expected an edge, a bay and ports")
    groups.append((words[0], words[1], [port for word in words[2:] for port in expand(word)]))

listed = [port for _, _, ports in groups for port in ports]
signals = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
twice = sorted({port for port in listed if listed.count(port) > 1})
unknown = sorted(set(listed) - signals.keys())
unlisted = sorted(signals.keys() - set(listed))
for problem, names in (("listed twice", twice), ("not ports of the design", unknown), ("missing from the pin order", unlisted)):
    if names:
        sys.exit(f"pins: {len(names)} ports {problem}: {names[:8]}")

# BAYS
# A bay spans the gap between the pin edges of its two macros; a bay without macros runs from the core
# edge to the first macro.
macros = {inst.getName().rpartition(".")[0]: inst for inst in block.getInsts() if inst.getMaster().isBlock()}
spans = {}
flat = [name for group in config["macros"]["order"] for name in group]
for group in config["macros"]["order"]:
    if len(group) == 3:
        spans[group[1]] = (macros[group[0]].getBBox().xMax(), macros[group[2]].getBBox().xMin())
    else:
        index = flat.index(group[0])
        west = macros[flat[index - 1]].getBBox().xMax() if index > 0 else core.xMin()
        east = macros[flat[index + 1]].getBBox().xMin() if index + 1 < len(flat) else core.xMax()
        spans[group[0]] = (west, east)

# PLACE
vertical = tech.findLayer(layout["vertical_layer"])
horizontal = tech.findLayer(layout["horizontal_layer"])
grid_x = block.findTrackGrid(vertical).getGridX()
grid_y = block.findTrackGrid(horizontal).getGridY()
depth = int(round(layout["depth"] * dbu))


def on_track(value, grid):
    return min(grid, key=lambda track: abs(track - value))


def make_pin(port, layer, box):
    bterm = signals[port]
    for pin in list(bterm.getBPins()):
        odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


report = []
west_ports = [port for edge, _, ports in groups if edge == "west" for port in ports]
for edge, bay, ports in groups:
    if edge in ("north", "south"):
        if bay not in spans:
            sys.exit(f"pins: no bay named {bay}")
        pitch = layout["pitch_tracks"] * (grid_x[1] - grid_x[0])
        west, east = spans[bay]
        width = (len(ports) - 1) * pitch
        if width > east - west:
            sys.exit(f"pins: {len(ports)} ports do not fit over the {bay} bay")
        start = on_track((west + east - width) // 2, grid_x)
        half = vertical.getWidth() // 2
        for index, port in enumerate(ports):
            x = start + index * pitch
            y0, y1 = (die.yMax() - depth, die.yMax()) if edge == "north" else (die.yMin(), die.yMin() + depth)
            make_pin(port, vertical, (x - half, y0, x + half, y1))
        report.append(f"{edge:6} {bay:8} {len(ports):4} ports from x {start / dbu:.2f} to {(start + width) / dbu:.2f} um")
    elif edge == "west":
        # West ports are spread evenly over the core height, in file order from south to north.
        step = core.dy() // (len(west_ports) + 1)
        half = horizontal.getWidth() // 2
        for port in ports:
            y = on_track(core.yMin() + step * (west_ports.index(port) + 1), grid_y)
            make_pin(port, horizontal, (die.xMin(), y - half, die.xMin() + depth, y + half))
        report.append(f"{edge:6} {bay:8} {len(ports):4} ports from {ports[0]} to {ports[-1]}")
    else:
        sys.exit("pins: the east edge carries no ports")

(build / "reports" / "pins.txt").write_text("\n".join(report) + "\n")
print("\n".join(report))

odb.write_db(db, str(build / "5_pins.odb"))
