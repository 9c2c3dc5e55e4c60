import sys
import tomllib
from pathlib import Path

import odb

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

database = sys.argv[1] if len(sys.argv) > 1 else "build/bbe/9_placed.odb"
settings_file = Path(sys.argv[2] if len(sys.argv) > 2 else "flow/settings.toml")
results = []


def check(name, passed, detail, offenders=()):
    results.append(bool(passed))
    listed = f" ({', '.join(map(str, offenders[:3]))}{' ...' if len(offenders) > 3 else ''})" if offenders else ""
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}{listed}")


if not Path(database).is_file():
    sys.exit(f"FAIL database: {database} is missing")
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

passed = sum(results)
print(f"{passed} passed, {len(results) - passed} failed")
sys.exit(0 if passed == len(results) else 1)
