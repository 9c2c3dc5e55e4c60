import bisect
import fnmatch
import math
import re
import sys
import tomllib
from pathlib import Path

import numpy
import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import congestion

# TARGETS
# From the architecture's floorplan, power, ports and scan plans. The utilization is the start figure
# (cells after scan replacement plus macros, over the core), held to a tolerance of one point because
# the core grows by whole rows.
UTILIZATION = 0.46
TOLERANCE = 0.01
ASPECT = 4.0
MIN_ROWS = 208
MACRO_ORDER = ["u_bank_w0", "u_bank_w1", "u_bank_e0", "u_bank_e1", "u_bank_w2", "u_bank_w3", "u_line_m", "u_line_v"]
FACING = {"u_bank_w0": "east", "u_bank_w1": "west", "u_bank_e0": "east", "u_bank_e1": "west",
          "u_bank_w2": "east", "u_bank_w3": "west", "u_line_m": "east", "u_line_v": "west"}
STANDING = {"R90", "MXR90"}
PIN_SIDES = [("win_", "north", ("u_bank_e0", "u_bank_e1")), ("me_", "north", (None, "u_bank_w0")),
             ("out_", "south", ("u_line_m", "u_line_v")), ("apb_", "west", None), ("scan_", "west", None),
             ("test_mode", "west", None), ("clk", "west", None), ("pclk", "west", None),
             ("rst_n", "west", None), ("presetn", "west", None)]
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
CHAINS = {"clk": 8, "pclk": 1}
FREE_CELLS = ("sg13g2_fill_*", "sg13g2_decap_*")
# A group's worst tile must leave room for an ECO's wires into it and stay below 0.93, the worst tile that
# the base's global route holds. ECO B brings about ten nets into a compare group (D and Q of its four mask
# bits, and the reduction), and if most of them cross one of the three tile rows that a group spans, they
# take about 6 of the 34 horizontal tracks of a 7.2 um tile, or 0.18. The limit stays above the base's
# 99th percentile (0.62 to 0.64), so that a group on an ordinary busy tile passes.
CONGESTION_LIMIT = 0.75

# check_floorplan.py [DATABASE [SETTINGS]] [--base BASE_DATABASE]
# An ECO revision names the base's final database with --base, so that the spare counts accept the spares
# that the revision took (SPARE COUNTS).
arguments = sys.argv[1:]
base_database = None
if "--base" in arguments:
    at = arguments.index("--base")
    if at + 1 >= len(arguments):
        sys.exit("FAIL arguments: --base needs a database")
    base_database = arguments[at + 1]
    del arguments[at:at + 2]
database = arguments[0] if arguments else "build/bbe/9_placed.odb"
settings_file = Path(arguments[1] if len(arguments) > 1 else "flow/settings.toml")
results = []
notes = []


def check(name, passed, detail, offenders=()):
    results.append(bool(passed))
    listed = f" ({', '.join(map(str, offenders[:3]))}{' ...' if len(offenders) > 3 else ''})" if offenders else ""
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}{listed}")


def note(name, detail):
    notes.append(name)
    print(f"NOTE {name}: {detail}")


for path in (database, base_database):
    if path is not None and not Path(path).is_file():
        sys.exit(f"FAIL database: {path} is missing")
with open(settings_file, "rb") as file:
    settings = tomllib.load(file)
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = db.getTech().getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
macros = {inst.getName().rpartition(".")[0]: inst for inst in insts if inst.getMaster().isBlock()}

# SETTINGS
plan = settings["floorplan"]
check("settings utilization", plan["utilization"] == UTILIZATION and plan["aspect"] == ASPECT and plan["min_rows"] >= MIN_ROWS,
      f"utilization {plan['utilization']}, aspect {plan['aspect']}, at least {plan['min_rows']} rows")
routing = settings["routing"]
layers_ok = routing["min_layer"] in SIGNAL_LAYERS and routing["max_layer"] == "Metal5"
check("settings routing layers", layers_ok, f"signals from {routing['min_layer']} to {routing['max_layer']}")
check("settings supply pins", settings["grid"]["top_layer"] == "TopMetal1", f"block supply pins on {settings['grid']['top_layer']}")

# OUTLINE
aspect = die.dx() / die.dy()
check("outline aspect", abs(aspect - ASPECT) < 0.01, f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, {aspect:.3f} to 1")
row_height = block.getRows()[0].getSite().getHeight()
core_rows = core.dy() // row_height
check("core rows", core_rows >= MIN_ROWS, f"{core_rows} rows, {core.dy() / dbu:.2f} um")

cell_property = odb.dbDoubleProperty_find(block, "floorplan_cell_area_um2")
if cell_property is None:
    check("utilization", False, "the database carries no floorplan cell area")
else:
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros.values()) / dbu**2
    core_area = core.dx() * core.dy() / dbu**2
    start = (cell_property.getValue() + macro_area) / core_area
    departure = odb.dbStringProperty_find(block, "floorplan_departure")
    if departure is not None:
        passed = start < UTILIZATION and core_rows == plan["min_rows"]
        check("utilization", passed, f"{100 * start:.2f} % at the start, below target on a {core_rows}-row core ({departure.getValue()})")
    else:
        check("utilization", abs(start - UTILIZATION) <= TOLERANCE, f"{100 * start:.2f} % at the start, target {100 * UTILIZATION:.0f} +- {100 * TOLERANCE:.0f}")
    placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts
                      if not inst.getMaster().isBlock()) / dbu**2
    print(f"INFO utilization now: {100 * (placed_area + macro_area) / core_area:.2f} % with the cells that repair added")

# MACROS
check("macro set", sorted(macros) == sorted(MACRO_ORDER), f"{len(macros)} macros: {', '.join(sorted(macros))}")
order = sorted(macros, key=lambda name: macros[name].getBBox().xMin())
check("macro order", order == MACRO_ORDER, "west to east: " + " ".join(order))
for name, inst in sorted(macros.items()):
    box = inst.getBBox()
    inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
    on_grid = all(value % 5 == 0 for value in (box.xMin(), box.yMin()))
    fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "COVER")
    check(f"macro {name} fit", inside and on_grid and fixed, f"at ({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f}), {inst.getPlacementStatus()}")
    clock = inst.findITerm("A_CLK").getBBox()
    edge = "east" if abs(clock.xMax() - box.xMax()) < abs(clock.xMin() - box.xMin()) else "west"
    standing = inst.getOrient() in STANDING and box.getDY() > box.getDX()
    expected = FACING.get(name)
    check(f"macro {name} orientation", standing and edge == expected, f"{inst.getOrient()}, pins face {edge}, expected {expected}")
names = list(macros)
for index, first in enumerate(names):
    for second in names[index + 1:]:
        a, b = macros[first].getBBox(), macros[second].getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            check("macro overlap", False, f"{first} overlaps {second}")

# KEEP-OUTS
layout = settings["macros"]
halo = {key: int(round(layout[key] * dbu)) for key in ("pin_halo", "back_halo", "end_halo")}
zones = []
for name, inst in macros.items():
    box = inst.getBBox()
    pin_side = FACING.get(name, "east")
    west = halo["pin_halo"] if pin_side == "west" else halo["back_halo"]
    east = halo["pin_halo"] if pin_side == "east" else halo["back_halo"]
    zones.append((name, box.xMin() - west, box.yMin() - halo["end_halo"], box.xMax() + east, box.yMax() + halo["end_halo"]))
intruders = []
for inst in insts:
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for name, x0, y0, x1, y1 in zones:
        if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
            intruders.append(f"{inst.getName()} in {name}")
            break
check("macro keep-outs", not intruders, f"{len(intruders)} cells inside a macro's keep-out", intruders)


# PINS
def edge_of(box):
    sides = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
             "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(sides, key=sides.get)


bterms = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
unplaced = [bterm.getName() for bterm in bterms if not bterm.getBPins()]
check("pins placed", not unplaced, f"{len(bterms) - len(unplaced)} of {len(bterms)} signal ports have a pin")
for prefix, side, between in PIN_SIDES:
    members = [bterm for bterm in bterms if bterm.getName() == prefix or prefix.endswith("_") and bterm.getName().startswith(prefix)]
    if not members:
        check(f"pins {prefix}", False, "no port matches")
        continue
    wrong = []
    for bterm in members:
        for pin in bterm.getBPins():
            box = pin.getBBox()
            if edge_of(box) != side:
                wrong.append(f"{bterm.getName()} on the {edge_of(box)} edge")
            elif between:
                west = macros[between[0]].getBBox().xMax() if between[0] else core.xMin()
                east = macros[between[1]].getBBox().xMin()
                if not west <= box.xMin() and box.xMax() <= east:
                    wrong.append(f"{bterm.getName()} outside its bay")
    where = f"{side} edge" + (f" between {between[0] or 'the core edge'} and {between[1]}" if between else "")
    check(f"pins {prefix}", not wrong, f"{len(members)} on the {where}", wrong)

# LAYERS
wrong_pins = [bterm.getName() for bterm in bterms for pin in bterm.getBPins() for box in pin.getBoxes()
              if box.getTechLayer().getName() not in SIGNAL_LAYERS]
check("pin layers", not wrong_pins, "pins on Metal1 to Metal5", wrong_pins)
wrong_wires = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getName() not in SUPPLY_LAYERS:
                    wrong_wires.add(f"{net.getName()} on {layer.getName()}")
    elif net.getWire() is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layer = decoder.getLayer().getName()
                if layer not in SIGNAL_LAYERS:
                    wrong_wires.add(f"{net.getName()} on {layer}")
check("routing layers", not wrong_wires, "signals on Metal1 to Metal5, supply up to TopMetal1", sorted(wrong_wires))


# SCAN
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        cell = source.getInst().getMaster().getName()
        if "gcp" in cell:
            net = source.getInst().findITerm("CLK").getNet()
        elif cell.startswith(("sg13g2_buf", "sg13g2_inv")):
            net = source.getInst().findITerm("A").getNet()
        else:
            return None
    return None


def scan_loads(net, seen=0):
    """Scan-data pins and scan output ports that a net reaches through buffers and hold delay cells."""
    found = []
    if net is None or seen > 64:
        return found
    found += [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SCD":
            found.append(inst)
        elif inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
            found += scan_loads(inst.findITerm("X").getNet(), seen + 1)
    return found


sequential = [inst for inst in insts if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
              and "gcp" not in inst.getMaster().getName()]
plain = [inst.getName() for inst in sequential if not inst.getMaster().getName().startswith("sg13g2_sdf")]
check("scan flops", sequential and not plain, f"{len(sequential) - len(plain)} of {len(sequential)} flops are scan flops", plain)

flops = {inst.getName(): inst for inst in sequential}
chained = set()
problems = []
count = sum(CHAINS.values())
stitched = 0
for number in range(count):
    start = block.findBTerm(f"scan_in[{number}]")
    if start is None or start.getNet() is None:
        problems.append(f"scan_in[{number}] has no net")
        continue
    loads = scan_loads(start.getNet())
    if not loads:
        continue
    stitched += 1
    clocks = set()
    length = 0
    end = None
    while loads:
        if len(loads) != 1:
            problems.append(f"chain {number} forks after {length} flops")
            break
        item = loads[0]
        if isinstance(item, str):
            end = item
            break
        if item.getName() in chained:
            problems.append(f"chain {number} reaches {item.getName()} twice")
            break
        chained.add(item.getName())
        clocks.add(clock_root(item))
        length += 1
        loads = scan_loads(item.findITerm("Q").getNet())
    if end != f"scan_out[{number}]":
        problems.append(f"chain {number} ends at {end}")
    if len(clocks) != 1:
        problems.append(f"chain {number} mixes clocks {sorted(map(str, clocks))}")
    print(f"INFO chain {number}: {length} flops on {', '.join(map(str, clocks))}")
if stitched == 0:
    print("INFO scan chains are not stitched yet")
else:
    missing = len(flops) - len(chained)
    if missing:
        problems.append(f"{missing} flops are in no chain")
    if stitched != count:
        problems.append(f"{stitched} of {count} chains are stitched")
    check("scan chains", not problems, f"{stitched} chains hold {len(chained)} flops", problems)

# SPARE COUNTS
spare_settings = settings["spares"]
sets = {entry["name"]: entry for entry in spare_settings["set"]}
fanout = spare_settings["tie_fanout"]
site_width = block.getRows()[0].getSite().getWidth()
padding = spare_settings["padding"] * site_width
pattern = re.compile(rf"spare_({'|'.join(sorted(map(re.escape, sets), key=len, reverse=True))})_(\d+)_(.+)")


def input_pins(master):
    return [mterm.getName() for mterm in master.getMTerms()
            if mterm.getIoType() == "INPUT" and mterm.getSigType() not in ("POWER", "GROUND")]


def planned(entry):
    """Cells of one group of a set by kind, with their master. The group's low tie cells hold every gate
    input and flop D pin, tie_fanout at most on each, and its high tie cells the flops' RESET_B pins."""
    kinds = {}
    low = 0
    for cell_name, count in spare_settings["kinds"][entry["kind"]].items():
        kinds[cell_name] = (count, cell_name)
        master = db.findMaster(cell_name)
        low += count * len(input_pins(master)) if master else 0
    flops = 0
    for clock, count in entry.get("flops", {}).items():
        kinds[f"flop {clock}"] = (count, spare_settings["flop"])
        flops += count
    diodes = entry.get("diodes", 0)
    if diodes:
        kinds["diode"] = (diodes, spare_settings["diode"])
    for level in ("lo", "hi"):
        if entry.get("tie_outputs", 0):
            kinds[f"tie output {level}"] = (entry["tie_outputs"], f"sg13g2_tie{level}")
    ties = {"lo": max(-(-(low + flops) // fanout), 1 if diodes else 0), "hi": -(-flops // fanout)}
    for level, count in ties.items():
        if count:
            kinds[f"tie {level}"] = (count, f"sg13g2_tie{level}")
    return kinds


def kind_of(what):
    for regex, label in ((r"flop_(.+)_\d+", "flop {}"), (r"diode_\d+", "diode"), (r"constant_(lo|hi)_\d+", "tie output {}"),
                         (r"tie(lo|hi)_\d+", "tie {}")):
        match = re.fullmatch(regex, what)
        if match:
            return label.format(*match.groups())
    return "sg13g2_" + what.rpartition("_")[0]


groups = {}
stray = []
kinds_found = {}
for inst in insts:
    name = inst.getName()
    if not name.startswith("spare_"):
        continue
    match = pattern.fullmatch(name)
    if match is None:
        stray.append(name)
        continue
    key = (match.group(1), int(match.group(2)))
    groups.setdefault(key, []).append(inst)
    kinds_found[name] = kind_of(match.group(3))
spares = [inst for members in groups.values() for inst in members]
check("spare names", not stray, f"{len(spares) + len(stray)} cells named spare_*, {len(stray)} of no set in [spares]", stray)

# In an ECO revision (--base), a spare that took a function has a signal pin on another net than in the
# base (scan and clock pins keep theirs). It may have another drive strength of its planned master, as the
# revision's repair may resize it. A tie cell of the base that the revision removed is accounted for when
# every input that it held in the base belongs to a spare that the revision took. Any other departure from
# the plan fails, as in the base.
def drive_family(master_name):
    return re.sub(r"_\d+$", "", master_name)


def pin_nets(inst):
    return {iterm.getMTerm().getName(): (iterm.getNet().getName() if iterm.getNet() else None)
            for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")}


def taken(inst):
    before = base_block.findInst(inst.getName())
    return before is not None and pin_nets(before) != pin_nets(inst)


removed_ties = {}
if base_database is not None:
    base_db = odb.dbDatabase.create()
    odb.read_db(base_db, base_database)
    base_block = base_db.getChip().getBlock()
    for base_inst in base_block.getInsts():
        name = base_inst.getName()
        match = pattern.fullmatch(name)
        if match is None or block.findInst(name) is not None or not kind_of(match.group(3)).startswith("tie "):
            continue
        held = []
        for output in base_inst.getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                held += [load.getInst().getName() for load in output.getNet().getITerms() if load.isInputSignal()]
        removed_ties[name] = [load for load in held if block.findInst(load) is None or not taken(block.findInst(load))]
taken_count = 0
bays = list(dict.fromkeys(entry["bay"] for entry in sets.values()))
for bay in bays:
    wanted, found, problems = {}, {}, []
    group_count = 0
    for set_name, entry in sets.items():
        if entry["bay"] != bay:
            continue
        kinds = planned(entry)
        numbers = sorted(set(range(entry["groups"])) | {number for name, number in groups if name == set_name})
        group_count += entry["groups"]
        for number in numbers:
            expected = {kind: count for kind, (count, _) in kinds.items()} if number < entry["groups"] else {}
            present = {}
            for inst in groups.get((set_name, number), []):
                kind = kinds_found[inst.getName()]
                present[kind] = present.get(kind, 0) + 1
                used = base_database is not None and taken(inst)
                taken_count += used
                if kind not in kinds:
                    problems.append(f"{inst.getName()} of no kind in the set")
                elif inst.getMaster().getName() != kinds[kind][1] and not (
                        used and drive_family(inst.getMaster().getName()) == drive_family(kinds[kind][1])):
                    problems.append(f"{inst.getName()} is a {inst.getMaster().getName()}, not a {kinds[kind][1]}")
            for name, left in removed_ties.items():
                match = pattern.fullmatch(name)
                if (match.group(1), int(match.group(2))) == (set_name, number):
                    kind = kind_of(match.group(3))
                    if left:
                        problems.append(f"{name} removed while it held {', '.join(left[:3])}, which the revision did not take")
                    else:
                        present[kind] = present.get(kind, 0) + 1
            for kind in sorted(set(expected) | set(present)):
                wanted[kind] = wanted.get(kind, 0) + expected.get(kind, 0)
                found[kind] = found.get(kind, 0) + present.get(kind, 0)
                if present.get(kind, 0) != expected.get(kind, 0):
                    problems.append(f"spare_{set_name}_{number} {kind} {present.get(kind, 0)} of {expected.get(kind, 0)}")
    print(f"INFO spares in {bay}: " + ", ".join(f"{kind.removeprefix('sg13g2_')} {found[kind]}" for kind in sorted(found)))
    check(f"spare count {bay}", not problems, f"{sum(found.values())} cells of {sum(wanted.values())} in {group_count} groups"
          + (" (with the tie cells that the revision removed)" if base_database is not None else ""), problems)
if base_database is not None:
    print(f"INFO spares that the revision took: {taken_count}; tie cells it removed: {len(removed_ties)}")

# SPARE GROUPS
# A group's cells fill rows of at most group_width with padding sites between them, so a group is at most
# group_width wide and needs the rows that its cells' widths fill, plus one for a row left short.
site_width = block.getRows()[0].getSite().getWidth()
width_limit = spare_settings["group_width"] * dbu + site_width


def height_limit(members):
    filled = sum(inst.getMaster().getWidth() + spare_settings["padding"] * site_width for inst in members)
    return (-(-filled // (spare_settings["group_width"] * dbu)) + 1) * row_height


boxes, centres = {}, {}
for key, members in sorted(groups.items()):
    cells = [inst.getBBox() for inst in members]
    boxes[key] = (min(box.xMin() for box in cells), min(box.yMin() for box in cells),
                  max(box.xMax() for box in cells), max(box.yMax() for box in cells))
    centres[key] = (sum(box.xMin() + box.xMax() for box in cells) / 2 / len(cells),
                    sum(box.yMin() + box.yMax() for box in cells) / 2 / len(cells))
sizes = sorted(((x1 - x0, y1 - y0, f"spare_{name}_{number}") for (name, number), (x0, y0, x1, y1) in boxes.items()),
               key=lambda size: -size[0] * size[1])
limits = {f"spare_{name}_{number}": height_limit(members) for (name, number), members in groups.items()}
wide = [f"{name} {width / dbu:.1f} x {height / dbu:.1f} um" for width, height, name in sizes
        if width > width_limit or height > limits[name]]
widest, tallest = (max((size[axis] for size in sizes), default=0) / dbu for axis in (0, 1))
check("spare group size", groups and not wide,
      f"{len(wide)} of {len(sizes)} groups wider than {width_limit / dbu:.1f} um or taller than their rows, "
      f"widest {widest:.1f} um, tallest {tallest:.1f} um", wide)


# The gap between two groups' boxes, along the axis where they are apart.
def gap(first, second):
    (ax0, ay0, ax1, ay1), (bx0, by0, bx1, by1) = boxes[first], boxes[second]
    return max(bx0 - ax1, ax0 - bx1, by0 - ay1, ay0 - by1)


keys = list(boxes)
distances = sorted((gap(first, second) / dbu, f"spare_{first[0]}_{first[1]} and spare_{second[0]}_{second[1]}")
                   for index, first in enumerate(keys) for second in keys[index + 1:])
close = [f"{pair} {distance:.1f} um" for distance, pair in distances if distance < spare_settings["spacing"]]
nearest = distances[0][0] if distances else 0
check("spare group spacing", not close, f"nearest groups {nearest:.1f} um apart, at least {spare_settings['spacing']:g} um", close)


# SPARE KEEP-OUTS
# The pin edge is the side nearest the mean of a macro's connected signal pins, as the spare placement finds it.
def keepout_box(inst):
    box = inst.getBBox()
    pins = [iterm.getBBox() for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getNet() is not None]
    if not pins:
        return None
    x = sum((pin.xMin() + pin.xMax()) // 2 for pin in pins) // len(pins)
    y = sum((pin.yMin() + pin.yMax()) // 2 for pin in pins) // len(pins)
    gaps = {"west": x - box.xMin(), "east": box.xMax() - x, "south": y - box.yMin(), "north": box.yMax() - y}
    side = min(gaps, key=gaps.get)
    reach = int(spare_settings["keepout"] * dbu)
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    if side == "west":
        x0, x1 = x0 - reach, x0
    elif side == "east":
        x0, x1 = x1, x1 + reach
    elif side == "south":
        y0, y1 = y0 - reach, y0
    else:
        y0, y1 = y1, y1 + reach
    return side, (x0, y0, x1, y1)


zones = {name: keepout_box(inst) for name, inst in macros.items()}
inside = []
for inst in spares:
    box = inst.getBBox()
    for name, (side, (x0, y0, x1, y1)) in ((name, zone) for name, zone in zones.items() if zone):
        if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
            depth = {"west": box.xMax() - x0, "east": x1 - box.xMin(), "south": box.yMax() - y0, "north": y1 - box.yMin()}[side]
            inside.append((depth, f"{inst.getName()} {depth / dbu:.1f} um into {name}'s keep-out"))
            break
inside.sort(reverse=True)
check("spare keep-out", zones and all(zones.values()) and not inside,
      f"{len(inside)} spare cells within {spare_settings['keepout']:g} um of a macro's pin edge", [text for _, text in inside])


# The bays' fences are released before legalization, so without them each bay's span is drawn again from
# the macro order and positions the way the macro stage draws the fences.
def bay_spans():
    order = [name for group in layout["order"] for name in group]
    spans = {}
    for group in layout["order"]:
        if len(group) == 3:
            spans[group[1]] = [(macros[group[0]].getBBox().xMax() + halo["pin_halo"], core.yMin(),
                                macros[group[2]].getBBox().xMin() - halo["pin_halo"], core.yMax())]
        else:
            index = order.index(group[0])
            west = macros[order[index - 1]].getBBox().xMax() + halo["back_halo"] if index > 0 else core.xMin()
            east = macros[order[index + 1]].getBBox().xMin() - halo["back_halo"] if index + 1 < len(order) else core.xMax()
            spans[group[0]] = [(west, core.yMin(), east, core.yMax())]
    for group in layout["order"]:
        if len(group) != 3:
            continue
        for name, facing in ((group[0], "east"), (group[2], "west")):
            box = macros[name].getBBox()
            if facing == "west":
                x0, x1 = box.xMin() - halo["pin_halo"], box.xMax() + (halo["back_halo"] if name != order[-1] else 0)
            else:
                x0, x1 = box.xMin() - (halo["back_halo"] if name != order[0] else 0), box.xMax() + halo["pin_halo"]
            x0, x1 = max(x0, core.xMin()), min(x1, core.xMax())
            for y0, y1 in ((core.yMin(), box.yMin() - halo["end_halo"]), (box.yMax() + halo["end_halo"], core.yMax())):
                if y1 - y0 >= 4 * row_height:
                    spans[group[1]].append((x0, y0, x1, y1))
    return spans


fences = {bay: block.findRegion(f"bay_{bay}") for bay in bays}
if all(fences.values()):
    spans = {bay: [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in region.getBoundaries()] for bay, region in fences.items()}
    span_source = "the bays' fences"
elif all(name in macros for group in layout["order"] if len(group) == 3 for name in group[::2]):
    spans = bay_spans()
    span_source = "bays drawn from the macro order"
else:
    spans = {}
    span_source = "no fences and macros missing"
outside = []
for (set_name, _), members in groups.items():
    bay = sets[set_name]["bay"]
    for inst in members:
        box = inst.getBBox()
        covered = sum(max(0, min(box.xMax(), x1) - max(box.xMin(), x0)) * max(0, min(box.yMax(), y1) - max(box.yMin(), y0))
                      for x0, y0, x1, y1 in spans.get(bay, []))
        if covered < box.getDX() * box.getDY():
            outside.append(f"{inst.getName()} outside {bay}")
check("spare bays", spans and not outside, f"{len(outside)} spare cells outside their set's bay ({span_source})", outside)


# SPARE CONNECTIONS
def driven(net):
    return net is not None and (driver(net) is not None or any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()))


def port_behind(net):
    """The input port that drives a net through buffers and hold delay cells."""
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None or not source.getInst().getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
            return None
        net = source.getInst().findITerm("A").getNet()
    return None


floating = [f"{inst.getName()}/{pin}" for inst in spares for pin in input_pins(inst.getMaster())
            if not driven(inst.findITerm(pin).getNet())]
pins = sum(len(input_pins(inst.getMaster())) for inst in spares)
check("spare inputs", spares and not floating, f"{pins - len(floating)} of {pins} spare input pins driven", floating)

loaded = []
heaviest = 0
for inst in spares:
    if kinds_found[inst.getName()] not in ("tie lo", "tie hi"):
        continue
    net = next((iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()), None)
    if net is None:
        continue
    loads = sum(1 for iterm in net.getITerms() if iterm.isInputSignal()
                and iterm.getInst().getMaster().getName() != spare_settings["diode"])
    heaviest = max(heaviest, loads)
    if loads > fanout:
        loaded.append(f"{net.getName()} {loads}")
check("spare tie fanout", not loaded, f"heaviest tie net drives {heaviest} inputs besides diodes, at most {fanout}", loaded)

scan_enable = settings["scan"]["enable_port"]
wrong = []
flops = [inst for inst in spares if kinds_found[inst.getName()].startswith("flop ")]
for inst in flops:
    clock = kinds_found[inst.getName()].removeprefix("flop ")
    root = clock_root(inst)
    if root != clock:
        wrong.append((inst.getName(), f"CLK on {root}"))
    enable = port_behind(inst.findITerm("SCE").getNet())
    if enable != scan_enable:
        wrong.append((inst.getName(), f"SCE on {enable}"))
    if inst.getName() not in chained:
        wrong.append((inst.getName(), "in no chain"))
good = len(flops) - len({name for name, _ in wrong})
check("spare flops", flops and not wrong, f"{good} of {len(flops)} flops on the clock of their name, with SCE on {scan_enable} and in a chain",
      [f"{name} {fault}" for name, fault in wrong])

# SPARE PADDING
# Only the resize stage legalizes with the padding, and the clock tree, repair and ECO stages place their
# cells without it. On a database with a clock tree the shortfall is therefore reported, not judged.
free_cells = [inst for inst in insts if inst.isPlaced() and not inst.getMaster().isBlock()
              and not any(fnmatch.fnmatch(inst.getMaster().getName(), cell) for cell in FREE_CELLS)]
rows = {}
for inst in free_cells:
    box = inst.getBBox()
    rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst.getName()))
for cells in rows.values():
    cells.sort()
row_keys = sorted(rows)
widest_cell = max((inst.getBBox().getDX() for inst in free_cells), default=0)


def neighbours(box):
    found = []
    x0, x1 = box.xMin() - padding, box.xMax() + padding
    for key in row_keys[bisect.bisect_right(row_keys, box.yMin() - row_height):bisect.bisect_left(row_keys, box.yMax())]:
        cells = rows[key]
        index = bisect.bisect_left(cells, (x1,))
        while index > 0 and cells[index - 1][0] > x0 - widest_cell:
            index -= 1
            if cells[index][1] > x0:
                found.append(cells[index][2])
    return found


crowded = []
for inst in spares:
    others = [name for name in neighbours(inst.getBBox()) if name != inst.getName()]
    if others:
        crowded.append(f"{inst.getName()} by {others[0]}")
clock_ports = [block.findBTerm(name) for name in CHAINS]
tree_built = not any(iterm.getInst().getMaster().isSequential() for bterm in clock_ports if bterm and bterm.getNet()
                     for iterm in bterm.getNet().getITerms())
share = f"{len(crowded)} of {len(spares)} spare cells ({100 * len(crowded) / max(len(spares), 1):.1f} %) lack {spare_settings['padding']} free site on a side"
if tree_built:
    note("spare padding", share + " after the clock tree, not judged" + (f" ({', '.join(crowded[:3])}{' ...' if len(crowded) > 3 else ''})" if crowded else ""))
else:
    check("spare padding", spares and not crowded, share, crowded)

# SPARE CONGESTION
# Each group is judged on the worst tile under any of its cells, on the congestion report's demand and capacity.
if not any(len(net.getGuides()) for net in block.getNets()):
    note("spare congestion", "the database has no global-route guides")
else:
    try:
        measured = congestion.measure(block, database)
    except congestion.CongestionError as error:
        measured = None
        check("spare congestion", False, str(error))
    if measured is not None:
        ratio = numpy.nan_to_num(measured.worst_ratio, nan=0.0)
        under = []
        for (name, number), members in sorted(groups.items()):
            values = []
            for box in (inst.getBBox() for inst in members):
                columns = slice(congestion.tile_index(measured.xs, box.xMin()), congestion.tile_index(measured.xs, box.xMax() - 1) + 1)
                tile_rows = slice(congestion.tile_index(measured.ys, box.yMin()), congestion.tile_index(measured.ys, box.yMax() - 1) + 1)
                values.append(ratio[tile_rows, columns].max())
            under.append((float(max(values)), f"spare_{name}_{number}"))
        under.sort(reverse=True)
        hot = [f"{name} {value:.2f}" for value, name in under if value > CONGESTION_LIMIT]
        check("spare congestion", under and not hot, f"{len(hot)} of {len(under)} groups above {CONGESTION_LIMIT}, "
              f"worst tile under a group {under[0][0] if under else 0:.2f} ({under[0][1] if under else 'none'})", hot)

passed = sum(results)
print(f"{passed} passed, {len(results) - passed} failed" + (f", {len(notes)} skipped" if notes else ""))
sys.exit(0 if passed == len(results) else 1)
