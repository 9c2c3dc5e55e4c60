import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import numpy as np
import odb

sys.path.insert(0, str(Path(__file__).parent))
import settings

config = settings.load()
eco = config["eco"]
build = Path(os.environ["BUILD"])
base = Path(os.environ["ECO_BASE"])
revision = build.name
reports = build / "reports"
reports.mkdir(parents=True, exist_ok=True)

WORDS = 64
ONE = np.full(WORDS, np.iinfo(np.uint64).max, dtype=np.uint64)
ZERO = np.zeros(WORDS, dtype=np.uint64)


def fail(message):
    sys.exit(f"eco_patch: {message}")


# LIBERTY FUNCTIONS
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'*&+|^()])")


def compile_function(text):
    return eval(f"lambda v: {function_code(text)}", {"ONE": ONE, "ZERO": ZERO})


def function_code(text):
    tokens = TOKEN.findall(text)
    spaced = []
    for token in tokens:
        # juxtaposed operands are an AND
        if spaced and (spaced[-1] not in "!*&+|^(") and (token not in "'*&+|^)"):
            spaced.append("*")
        spaced.append(token)
    position = 0

    def peek():
        return spaced[position] if position < len(spaced) else None

    def take():
        nonlocal position
        position += 1
        return spaced[position - 1]

    def expression():
        left = xor_term()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {xor_term()})"
        return left

    def xor_term():
        left = and_term()
        while peek() == "^":
            take()
            left = f"({left} ^ {and_term()})"
        return left

    def and_term():
        left = unary()
        while peek() in ("*", "&"):
            take()
            left = f"({left} & {unary()})"
        return left

    def unary():
        if peek() == "!":
            take()
            return f"(~{unary()})"
        token = take()
        if token == "(":
            value = expression()
            take()
        elif token == "1":
            value = "ONE"
        elif token == "0":
            value = "ZERO"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    code = expression()
    if position != len(spaced):
        fail(f"cannot read the function {text!r}")
    return code


def read_liberty(path):
    cells = {}
    cell = pin = None
    cell_depth = pin_depth = 0
    depth = 0
    for line in open(path):
        text = line.strip()
        if cell is None:
            match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
            if match:
                cell = {"inputs": [], "outputs": {}, "sequential": False, "clock_gate": False}
                cells[match.group(1)] = cell
                cell_depth = depth
        elif pin is None:
            match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
            if match:
                pin, pin_depth, direction, function = match.group(1), depth, None, None
            elif re.match(r"(ff|latch|statetable)\s*\(", text):
                cell["sequential"] = True
            elif text.startswith("clock_gating_integrated_cell"):
                cell["clock_gate"] = True
        elif depth == pin_depth + 1:
            match = re.match(r'(direction|function)\s*:\s*"?([^";]*)"?\s*;', text)
            if match and match.group(1) == "direction":
                direction = match.group(2).strip()
            elif match:
                function = match.group(2).strip()
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            if direction == "input":
                cell["inputs"].append(pin)
            elif direction == "output":
                cell["outputs"][pin] = function
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    for cell in cells.values():
        cell["functions"] = {}
        cell["code"] = {}
        if not cell["sequential"] and not cell["clock_gate"]:
            for pin, function in cell["outputs"].items():
                if function:
                    cell["functions"][pin] = compile_function(function)
                    cell["code"][pin] = function_code(function)
    return cells


# NETLIST MODEL
# A plain model of a block, so that the edits can be tried and simulated before the database is touched.
class Cell:
    __slots__ = ("name", "master", "kind", "pins", "outputs", "x", "y", "register", "spare")

    def __init__(self, name, master, kind, x=0, y=0):
        self.name, self.master, self.kind = name, master, kind
        self.pins, self.outputs = {}, set()
        self.x, self.y = x, y
        self.register = None
        self.spare = name.startswith("spare_")


class Net:
    __slots__ = ("name", "driver", "loads", "ports")

    def __init__(self, name):
        self.name = name
        self.driver = None
        self.loads = set()
        self.ports = set()


def register_name(name):
    return name.replace("\\", "").split("$")[0]


class Design:
    def __init__(self, path, library, label):
        self.label = label
        self.library = library
        self.cells, self.nets, self.inputs, self.outputs = {}, {}, {}, {}
        self.port_places = {}
        database = odb.dbDatabase.create()
        odb.read_db(database, str(path))
        block = database.getChip().getBlock()
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            box = bterm.getBBox()
            self.port_places[bterm.getName()] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            if bterm.getIoType() == "INPUT":
                self.inputs[bterm.getName()] = net.getName()
                self.net(net.getName()).driver = ("port", bterm.getName())
            else:
                self.outputs[bterm.getName()] = net.getName()
                self.net(net.getName()).ports.add(bterm.getName())
        for inst in block.getInsts():
            master = inst.getMaster()
            name = master.getName()
            if name.startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            box = inst.getBBox()
            cell = self.add_cell(inst.getName(), name, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2,
                                 master.isBlock())
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                output = iterm.getIoType() == "OUTPUT" if cell.kind == "macro" else None
                self.connect(cell.name, iterm.getMTerm().getName(), net.getName(), output)
        self.dbu = database.getTech().getDbUnitsPerMicron()

    def net(self, name):
        if name not in self.nets:
            self.nets[name] = Net(name)
        return self.nets[name]

    def add_cell(self, name, master, x, y, block=False):
        info = self.library.get(master)
        if block:
            kind = "macro"
        elif info is None:
            fail(f"{self.label}: no Liberty view of {master}")
        elif info["clock_gate"]:
            kind = "gate"
        elif info["sequential"]:
            kind = "flop" if "D" in info["inputs"] and "CLK" in info["inputs"] else "latch"
        elif info["functions"]:
            kind = "logic"
        else:
            kind = "other"
        cell = Cell(name, master, kind, x, y)
        if kind == "flop" and not cell.spare:
            cell.register = register_name(name)
        self.cells[name] = cell
        return cell

    def is_output(self, cell, pin):
        if cell.kind == "macro":
            return pin in cell.outputs
        return pin in self.library[cell.master]["outputs"]

    def connect(self, cell_name, pin, net_name, output=None):
        cell = self.cells[cell_name]
        if pin in cell.pins:
            self.disconnect(cell_name, pin)
        if output:
            cell.outputs.add(pin)
        cell.pins[pin] = net_name
        net = self.net(net_name)
        if self.is_output(cell, pin):
            if net.driver is not None:
                fail(f"{self.label}: net {net_name} has two drivers, {net.driver} and {cell_name}/{pin}")
            net.driver = (cell_name, pin)
        else:
            net.loads.add((cell_name, pin))

    def disconnect(self, cell_name, pin):
        cell = self.cells[cell_name]
        net = self.nets[cell.pins.pop(pin)]
        if net.driver == (cell_name, pin):
            net.driver = None
        net.loads.discard((cell_name, pin))

    def remove_cell(self, name):
        for pin in list(self.cells[name].pins):
            self.disconnect(name, pin)
        del self.cells[name]

    def live_loads(self, net):
        """Loads other than antenna diodes."""
        return [(cell, pin) for cell, pin in net.loads if self.cells[cell].kind != "other"]

    def place(self, net):
        """Location of a net's driver, or of its first load if it has none."""
        if net.driver and net.driver[0] == "port":
            return self.port_places[net.driver[1]]
        if net.driver:
            cell = self.cells[net.driver[0]]
            return cell.x, cell.y
        for cell, _ in net.loads:
            return self.cells[cell].x, self.cells[cell].y
        return None

    # CLOCKS
    def clock_path(self, net_name):
        """Root clock port and the clock gates from a clock pin back to it."""
        gates = []
        seen = set()
        while net_name not in seen:
            seen.add(net_name)
            driver = self.nets[net_name].driver
            if driver is None:
                return None, gates
            if driver[0] == "port":
                return driver[1], gates
            cell = self.cells[driver[0]]
            if cell.kind == "gate":
                gates.append(cell.name)
                net_name = cell.pins.get("CLK")
            elif cell.kind == "logic" and len(self.library[cell.master]["inputs"]) == 1:
                net_name = cell.pins.get(self.library[cell.master]["inputs"][0])
            else:
                return None, gates
            if net_name is None:
                return None, gates
        return None, gates

    # SIMULATION
    def order(self):
        pending = {}
        waiting = {}
        ready = []
        for cell in self.cells.values():
            if cell.kind != "logic":
                continue
            sources = {net for pin, net in cell.pins.items() if not self.is_output(cell, pin)
                       and self.nets[net].driver and self.nets[net].driver[0] != "port"
                       and self.cells[self.nets[net].driver[0]].kind == "logic"}
            pending[cell.name] = len(sources)
            for net in sources:
                waiting.setdefault(net, []).append(cell.name)
            if not sources:
                ready.append(cell.name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            cell = self.cells[name]
            for pin, net in cell.pins.items():
                if self.is_output(cell, pin):
                    for load in waiting.get(net, []):
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        if len(order) != len(pending):
            looped = [name for name, count in pending.items() if count > 0]
            fail(f"{self.label}: {len(looped)} cells on combinational loops, for example {looped[:5]}")
        return order

    def simulate(self, held):
        values = {}
        for net in self.nets.values():
            driver = net.driver
            if driver is None:
                continue
            if driver[0] == "port":
                values[net.name] = ZERO if driver[1] in held else stimulus(f"port:{driver[1]}")
                continue
            cell = self.cells[driver[0]]
            if cell.kind == "flop":
                value = stimulus(f"reg:{cell.register}" if cell.register else f"spare:{cell.name}")
                values[net.name] = ~value if driver[1].endswith("_N") else value
            elif cell.kind in ("macro", "latch"):
                values[net.name] = stimulus(f"out:{cell.name}/{driver[1]}")
            elif cell.kind == "gate":
                values[net.name] = stimulus(f"gclk:{cell.name}")
        for name in self.order():
            cell = self.cells[name]
            functions = self.library[cell.master]["functions"]
            inputs = {pin: values.get(net, ZERO) for pin, net in cell.pins.items() if pin not in functions}
            for pin, net in cell.pins.items():
                if pin in functions:
                    values[net] = functions[pin](inputs)
        self.values = values
        return values

    def value(self, net_name):
        return self.values.get(net_name, ZERO) if net_name else ZERO

    # ENDPOINTS
    def endpoints(self):
        """Next state of every register (enables of its clock gates folded in), its reset, the
        clock gates' enables, the macros' inputs and the output ports, each with its value."""
        points = {}
        for cell in self.cells.values():
            if cell.kind == "flop" and cell.register:
                root, gates = self.clock_path(cell.pins.get("CLK"))
                enable = ONE
                for gate in gates:
                    enable = enable & self.value(self.cells[gate].pins.get("GATE"))
                data, state = self.value(cell.pins.get("D")), stimulus(f"reg:{cell.register}")
                points[f"next:{cell.register}"] = (enable & data) | (~enable & state)
                points[f"reset:{cell.register}"] = self.value(cell.pins.get("RESET_B"))
                points[f"clock:{cell.register}"] = root
            elif cell.kind == "gate":
                points[f"enable:{cell.name}"] = self.value(cell.pins.get("GATE"))
            elif cell.kind == "macro":
                for pin, net in cell.pins.items():
                    if pin not in cell.outputs and not pin.endswith("CLK"):
                        points[f"macro:{cell.name}/{pin}"] = self.value(net)
        # scan outputs are stitched after synthesis
        for port, net in self.outputs.items():
            if not port.startswith(tuple(config["scan"]["chain_ports"])):
                points[f"port:{port}"] = self.value(net)
        return points

    def registers(self):
        return {cell.register: cell for cell in self.cells.values() if cell.kind == "flop" and cell.register}


# STIMULUS
# Each cut point (input port, register, macro output) gets the same random words in every netlist, by
# its name. A quarter of the words are sparse and an eighth dense, so that wide conditions are seen too.
# In the last eighth every bit of a bus takes the same words, drawn by the bus's name, so that a whole
# bus is all ones or all zeros at once: a one-sided test of a 64-bit SRAM word (ECO B's first-mask load
# in run 026) is true on no pattern with independent bits, even dense ones.
stimuli = {}


def random_words(name, rows):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)
    return generator.integers(0, np.iinfo(np.uint64).max, size=(rows, WORDS), dtype=np.uint64, endpoint=True)


def stimulus(key):
    if key not in stimuli:
        words = random_words(key, 3)
        value = words[0].copy()
        quarter = WORDS // 4
        eighth = WORDS // 8
        value[2 * quarter:3 * quarter] &= words[1, 2 * quarter:3 * quarter] & words[2, 2 * quarter:3 * quarter]
        value[3 * quarter:] |= words[1, 3 * quarter:] | words[2, 3 * quarter:]
        bus = re.sub(r"\[\d+\]$", "", key)
        value[WORDS - eighth:] = random_words(f"bus:{bus}", 1)[0, WORDS - eighth:]
        stimuli[key] = value
    return stimuli[key]


def ones(value):
    return int(np.unpackbits(value.view(np.uint8)).sum())


def distinct(value):
    """A value that is neither constant nor nearly so can stand for its function."""
    count = ones(value[:WORDS // 2])
    return eco["min_patterns"] <= count <= WORDS * 32 - eco["min_patterns"]


def differs(first, second):
    if isinstance(first, np.ndarray) and isinstance(second, np.ndarray):
        return not np.array_equal(first, second)
    return first != second


# READ THE THREE NETLISTS
library = read_liberty(settings.kit_files(config, "slow")[1][0])
held = [config["scan"]["enable_port"]]
layout = Design(base / "6_final.odb", library, "layout")
original = Design(build / "netlist_base.odb", library, "base netlist")
patched = Design(build / "netlist_patched.odb", library, "patched netlist")
print(f"eco_patch: layout {len(layout.cells)} cells, base netlist {len(original.cells)}, "
      f"patched netlist {len(patched.cells)}")

for design in (layout, original, patched):
    design.simulate(held)
layout_points, original_points, patched_points = layout.endpoints(), original.endpoints(), patched.endpoints()

# The layout must still do what the base netlist does, or the comparison below means nothing.
stale = sorted(key for key, value in original_points.items()
               if key not in layout_points or differs(value, layout_points[key]))
if stale:
    fail(f"the layout differs from the base netlist at {len(stale)} points, for example {stale[:5]}")


# REGISTER BY REGISTER
changed = sorted(key for key, value in patched_points.items()
                 if key not in original_points or differs(value, original_points[key]))
dropped = sorted(key for key in original_points if key not in patched_points)
if dropped:
    fail(f"the patch removes {len(dropped)} points, for example {dropped[:5]}, which this stage does not take")
new_registers = sorted(name for name in patched.registers() if name not in original.registers())
for key in changed:
    if key.startswith("clock:") and key[6:] not in new_registers:
        fail(f"the patch moves register {key[6:]} to another clock, which the clock tree cannot take")
print(f"eco_patch: {len(changed)} points changed, {len(new_registers)} new registers")
(reports / "eco_points.txt").write_text("".join(f"{key}\n" for key in changed))


# EDITS ON THE LAYOUT MODEL
# New cells and nets are named after the revision. The model keeps the base's connections, so that the
# edits for the database are their difference in the end.
before = {name: (cell.master, dict(cell.pins)) for name, cell in layout.cells.items()}
before_outputs = dict(layout.outputs)
before_nets = set(layout.nets)
unloaded = {name for name, cell in layout.cells.items()
            if cell.kind == "logic" and not any(layout.live_loads(layout.nets[net]) or layout.nets[net].ports
                                                 for pin, net in cell.pins.items() if layout.is_output(cell, pin))}
counter = 0


def new_name(kind):
    global counter
    counter += 1
    return f"{revision}_{kind}_{counter}"


def move_pin(cell_name, pin, net_name):
    if cell_name == "port":
        layout.nets[layout.outputs[pin]].ports.discard(pin)
        layout.outputs[pin] = net_name
        layout.net(net_name).ports.add(pin)
    else:
        layout.connect(cell_name, pin, net_name)


# BUILDING FROM THE PATCHED NETLIST
index = {}
memo = {}


def reindex():
    layout.simulate(held)
    index.clear()
    memo.clear()
    for name, value in layout.values.items():
        if distinct(value):
            index.setdefault(value.tobytes(), []).append(name)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def anchor(net_name, place, forbidden):
    value = patched.value(net_name)
    if not distinct(value):
        return None
    names = [name for name in index.get(value.tobytes(), []) if name not in forbidden and name in layout.nets]
    # An input port's own net is taken only where no buffered copy of it exists, since new loads on it
    # would bypass the port buffer.
    buffered = [name for name in names if not (layout.nets[name].driver and layout.nets[name].driver[0] == "port")]
    names = buffered or names
    # A net at its fanout limit takes no further load while another of the same value has room.
    roomy = [name for name in names if len(layout.live_loads(layout.nets[name])) < eco["fanout_limit"]]
    if net_name in roomy or (net_name in names and not roomy):
        return net_name
    names = roomy or names
    if not names:
        return None
    return min(names, key=lambda name: distance(layout.place(layout.nets[name]) or place, place))


def make_net(net_name, place, forbidden=frozenset()):
    """A layout net with the value of a patched-netlist net, found or made from the patched logic."""
    if net_name in memo and memo[net_name] not in forbidden:
        return memo[net_name]
    found = anchor(net_name, place, forbidden)
    if found:
        return found
    driver = patched.nets[net_name].driver
    if driver is None or driver[0] == "port":
        fail(f"patched net {net_name} has no counterpart in the layout")
    cell = patched.cells[driver[0]]
    info = library.get(cell.master, {})
    if cell.kind == "flop" and cell.register in spare_of:
        result = layout.cells[spare_of[cell.register]].pins["Q"]
        if driver[1].endswith("_N"):
            result = add_gate("sg13g2_inv_1", {"A": result}, "Y", place)
    elif cell.kind != "logic":
        fail(f"patched net {net_name} from {cell.name}/{driver[1]} has no counterpart in the layout")
    elif info["outputs"][driver[1]] in cell.pins and len(cell.pins) == 2:
        # a buffer is left out
        result = make_net(cell.pins[info["outputs"][driver[1]]], place, forbidden)
    elif not [pin for pin in cell.pins if pin not in info["functions"]]:
        # a tie cell gets a new one beside its load
        result = add_gate(cell.master, {}, driver[1], place)
    else:
        inputs = {pin: make_net(net, place, forbidden) for pin, net in cell.pins.items() if pin not in info["functions"]}
        result = add_gate(cell.master, inputs, driver[1], place)
    memo[net_name] = result
    return result


def add_gate(master, inputs, output, place):
    cell = layout.add_cell(new_name("cell"), master, place[0], place[1])
    net = new_name("net")
    layout.net(net)
    for pin, input_net in inputs.items():
        layout.connect(cell.name, pin, input_net)
    layout.connect(cell.name, output, net)
    return net


def fanout(net_names):
    """Layout nets that depend on the given nets through logic: a merge must not close a loop."""
    seen = set(net_names)
    work = list(net_names)
    while work:
        net = layout.nets.get(work.pop())
        if net is None:
            continue
        for cell_name, _ in net.loads:
            cell = layout.cells[cell_name]
            if cell.kind == "logic":
                for pin, name in cell.pins.items():
                    if layout.is_output(cell, pin) and name not in seen:
                        seen.add(name)
                        work.append(name)
    return seen


def wrong_points():
    points = layout.endpoints()
    return sorted(key for key, value in patched_points.items()
                  if not key.startswith("clock:") and (key not in points or differs(value, points[key])))


def point_pin(design, key):
    """The net of a point and the pin that it enters."""
    kind, name = key.split(":", 1)
    if kind in ("next", "reset"):
        cell = design.registers().get(name)
        pin = "D" if kind == "next" else "RESET_B"
        return (cell.pins.get(pin), (cell.name, pin)) if cell else (None, None)
    if kind == "enable":
        return design.cells[name].pins.get("GATE"), (name, "GATE")
    if kind == "macro":
        cell, pin = name.rsplit("/", 1)
        return design.cells[cell].pins.get(pin), (cell, pin)
    return design.outputs[name], ("port", name)


def pin_place(cell_name, pin):
    if cell_name == "port":
        return layout.port_places[pin]
    return layout.cells[cell_name].x, layout.cells[cell_name].y


# NEW REGISTERS ON SPARE FLOPS
# Each new register takes the free spare flop of its clock nearest to the layout nets that feed it.
# A register behind a clock gate in the RTL gets the gate's enable as a multiplexer on its D pin, since
# the spare flops hang on ungated leaves.
spare_of = {}
reindex()


def sources(net_name, seen):
    if net_name in seen:
        return []
    seen.add(net_name)
    value = patched.value(net_name)
    if distinct(value) and value.tobytes() in index:
        place = layout.place(layout.nets[index[value.tobytes()][0]])
        return [place] if place else []
    driver = patched.nets[net_name].driver
    if driver is None or driver[0] == "port" or patched.cells[driver[0]].kind != "logic":
        return []
    cell = patched.cells[driver[0]]
    return [place for pin, net in cell.pins.items() if not patched.is_output(cell, pin) for place in sources(net, seen)]


# The spare keeps its name, as a sink of the clock tree, and its output net takes the register's name
# (u_regs.early_exit_hold), by which sign-off's checks find it.
renamed = []


def rename_net(old, new):
    if new in layout.nets:
        return
    net = layout.nets.pop(old)
    net.name = new
    layout.nets[new] = net
    for cell_name, pin in list(net.loads) + ([net.driver] if net.driver else []):
        if cell_name != "port":
            layout.cells[cell_name].pins[pin] = new
            if cell_name in before:
                before[cell_name][1][pin] = new
    for port in net.ports:
        layout.outputs[port] = new
        before_outputs[port] = new
    before_nets.discard(old)
    before_nets.add(new)
    renamed.append((old, new))


free_flops = {name: cell for name, cell in layout.cells.items() if cell.spare and cell.kind == "flop"}
for register in new_registers:
    flop = patched.registers()[register]
    root, gates = patched.clock_path(flop.pins["CLK"])
    seen = set()
    places = sources(flop.pins["D"], seen)
    for gate in gates:
        places += sources(patched.cells[gate].pins["GATE"], seen)
    if not places:
        fail(f"new register {register} reads no net of the layout")
    centre = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
    choices = [cell for cell in free_flops.values() if layout.clock_path(cell.pins["CLK"]) == (root, [])]
    if not choices:
        fail(f"no spare flop left on clock {root} for {register}")
    spare = min(choices, key=lambda cell: distance((cell.x, cell.y), centre))
    del free_flops[spare.name]
    spare.register = register
    spare_of[register] = spare.name
    rename_net(spare.pins["Q"], register.replace("[", "\\[").replace("]", "\\]"))
    print(f"eco_patch: register {register} on {spare.name} ({root}{', gated by ' + gates[0] if gates else ''})")


# RENAMED NETS FIRST
# Nets that keep an RTL name in both netlists but changed value are candidates. Those with no other
# candidate behind them are re-driven where they stand, so that the layout's logic after them is kept.
# Rounds go on while they help.
def candidates_for(keys):
    found = {}
    for key in keys:
        start = point_pin(patched, key)[0]
        work = [(start, None)]
        seen = set()
        while work:
            name, above = work.pop()
            if name is None or (name, above) in seen:
                continue
            seen.add((name, above))
            net = patched.nets[name]
            same = layout.nets.get(name)
            value = patched.value(name)
            driven = net.driver and net.driver[0] != "port" and patched.cells[net.driver[0]].kind == "logic"
            if (same is not None and driven and "." in name and same.driver and same.driver[0] != "port"
                    and layout.cells[same.driver[0]].kind == "logic" and differs(value, layout.value(name))):
                found.setdefault(name, set())
                if above is not None:
                    found[above].add(name)
                above = name
            elif distinct(value) and value.tobytes() in index:
                continue
            if not driven:
                continue
            cell = patched.cells[net.driver[0]]
            for pin, input_name in cell.pins.items():
                if not patched.is_output(cell, pin):
                    work.append((input_name, above))
    return sorted(name for name, behind in found.items() if not behind)


# A re-driven net keeps its wire and loads. The top gate of new logic drives it, or, where the value
# already exists in the layout, a buffer of the old driver's strength that stands where the old driver
# stood, since the old driver may have driven a long wire that the net's new source could not.
pinned = set()


def buffer_for(master):
    match = re.search(r"_(\d+)$", master)
    drive = int(match.group(1)) if match else 1
    sizes = sorted(int(name.rsplit("_", 1)[1]) for name in library if re.fullmatch(r"sg13g2_buf_\d+", name))
    return f"sg13g2_buf_{next((size for size in sizes if size >= drive), sizes[-1])}"


def redrive(name, result):
    net = layout.nets[name]
    old = layout.cells[net.driver[0]]
    layout.disconnect(*net.driver)
    source = layout.nets[result]
    if (source.driver and source.driver[0] != "port" and source.driver[0] not in before
            and not source.loads and not source.ports):
        layout.connect(*source.driver, name)
        del layout.nets[result]
    elif metal_only:
        # no buffer can be added, so the loads move to the net that has the value
        for cell_name, pin in list(net.loads):
            layout.connect(cell_name, pin, result)
        for port in list(net.ports):
            move_pin("port", port, result)
    else:
        cell = layout.add_cell(new_name("cell"), buffer_for(old.master), old.x, old.y)
        layout.connect(cell.name, "A", result)
        layout.connect(cell.name, "X", name)
        pinned.add(cell.name)


# CONSTANTS
# In a metal-only change a constant comes from a free tie cell of the spares, each shared by up to the
# fanout limit of loads, nearest first.
metal_only = os.environ.get("ECO_MODE", "metal") == "metal"
constant_nets = []


def constant(level, place):
    master = "sg13g2_tiehi" if level else "sg13g2_tielo"
    open_nets = [entry for entry in constant_nets if entry[0] == level and entry[3] < eco["fanout_limit"]]
    free = [cell for cell in layout.cells.values()
            if cell.spare and cell.master == master and not cell.pins and "_constant_" in cell.name]
    # a constant net already in use is preferred to a new one up to constant_share um further away
    choices = [(distance(entry[2], place) - eco["constant_share"] * layout.dbu, "net", entry) for entry in open_nets]
    choices += [(distance((cell.x, cell.y), place), "cell", cell) for cell in free]
    if not choices:
        fail(f"no constant {level} left for a load at {place}")
    _, kind, choice = min(choices, key=lambda item: item[0])
    if kind == "cell":
        net = new_name("constant")
        layout.net(net)
        layout.connect(choice.name, "L_HI" if level else "L_LO", net)
        choice = [level, net, (choice.x, choice.y), 0]
        constant_nets.append(choice)
    choice[3] += 1
    return choice[1]


# A net whose new value is its old logic with one input held at a constant is mended by tying that pin,
# where the pin's gate feeds nothing else on the way to the net.
topology = {}


def contained(cell_name, cone, net_name):
    work = [net for pin, net in layout.cells[cell_name].pins.items() if layout.is_output(layout.cells[cell_name], pin)]
    seen = set()
    while work:
        name = work.pop()
        if name == net_name or name in seen:
            continue
        seen.add(name)
        net = layout.nets[name]
        if net.ports:
            return False
        for load, _ in layout.live_loads(net):
            if load not in cone:
                return False
            work += [next_net for pin, next_net in layout.cells[load].pins.items()
                     if layout.is_output(layout.cells[load], pin)]
    return True


def constant_pin(net_name):
    if not topology:
        topology.update({name: number for number, name in enumerate(layout.order())})
    net = layout.nets.get(net_name)
    if net is None or net.driver is None or net.driver[0] == "port":
        return None
    target = patched.value(net_name)
    cone = {}
    work = [(net.driver[0], 0)]
    while work:
        name, depth = work.pop()
        cell = layout.cells[name]
        if name in cone or depth > eco["constant_depth"] or cell.kind != "logic" or cell.spare:
            continue
        cone[name] = depth
        for pin, input_net in cell.pins.items():
            driver = layout.nets[input_net].driver
            if not layout.is_output(cell, pin) and driver and driver[0] != "port":
                work.append((driver[0], depth + 1))
    order = sorted(cone, key=topology.get)
    for name in sorted(cone, key=lambda item: (cone[item], item)):
        if not contained(name, cone, net_name):
            continue
        cell = layout.cells[name]
        later = [item for item in order if topology[item] >= topology[name]]
        for pin in library[cell.master]["inputs"]:
            if pin not in cell.pins:
                continue
            for level in (0, 1):
                values = {}
                for item in later:
                    gate = layout.cells[item]
                    functions = library[gate.master]["functions"]
                    inputs = {key: values.get(value, layout.values.get(value, ZERO))
                              for key, value in gate.pins.items() if key not in functions}
                    if item == name:
                        inputs[pin] = ONE if level else ZERO
                    for key, value in gate.pins.items():
                        if key in functions:
                            values[value] = functions[key](inputs)
                if not differs(values.get(net_name), target):
                    return name, pin, level
    return None


tied_pins = []
rounds = []
for round_number in range(eco["named_rounds"]):
    wrong = [key for key in wrong_points() if key.split(":", 1)[1] not in spare_of]
    if not wrong:
        break
    frontier = candidates_for(wrong)
    if not frontier:
        break
    for name in frontier:
        place = layout.place(layout.nets[name])
        found = constant_pin(name) if metal_only else None
        if found:
            cell_name, pin, level = found
            layout.connect(cell_name, pin, constant(level, pin_place(cell_name, pin)))
            tied_pins.append(f"{cell_name}/{pin}={level}")
            continue
        redrive(name, make_net(name, place, fanout([name])))
    reindex()
    after = [key for key in wrong_points() if key.split(":", 1)[1] not in spare_of]
    rounds.append((len(frontier), len(wrong), len(after)))
    print(f"eco_patch: round {round_number + 1}, {len(frontier)} named nets re-driven, "
          f"{len(wrong)} points wrong before and {len(after)} after, for example {frontier[:2]}")
    if len(after) >= len(wrong):
        print("eco_patch: the round did not help; the points left are rebuilt at their pins")
        break


# POINTS REBUILT AT THEIR PINS
# What is still wrong, and every new register, takes its whole cone from the patched netlist back to
# nets that the layout has. A new register is rebuilt even where the simulation cannot tell its spare
# from it, since a wide compare is never true on random patterns.
def tied(net_name):
    driver = patched.nets[net_name].driver
    return (driver is not None and driver[0] != "port" and patched.cells[driver[0]].kind == "logic"
            and not library[patched.cells[driver[0]].master]["inputs"])


reindex()
rebuilt = set(wrong_points())
for register in new_registers:
    rebuilt.add(f"next:{register}")
    if not tied(patched.registers()[register].pins["RESET_B"]):
        rebuilt.add(f"reset:{register}")
for key in sorted(rebuilt):
    kind, name = key.split(":", 1)
    net_name, (cell_name, pin) = point_pin(patched, key)
    if name in spare_of:
        cell_name = spare_of[name]
    target = pin_place(cell_name, pin)
    result = make_net(net_name, target)
    if kind == "next" and name in spare_of:
        root, gates = patched.clock_path(patched.registers()[name].pins["CLK"])
        if len(gates) > 1:
            fail(f"register {name} sits behind {len(gates)} clock gates, which this stage does not take")
        if gates:
            enable = make_net(patched.cells[gates[0]].pins["GATE"], target)
            result = add_gate("sg13g2_mux2_1", {"S": enable, "A0": layout.cells[cell_name].pins["Q"], "A1": result},
                              "X", target)
    move_pin(cell_name, pin, result)
    print(f"eco_patch: {key} rebuilt")
reindex()
left = wrong_points()
if left:
    fail(f"{len(left)} points are still wrong after the patch, for example {left[:5]}")


# DEAD LOGIC
# Cells whose outputs lost every load go, with their nets, over and over. A spare's tie cell goes too once
# the spares that it held have taken functions, since the router stops on a net with a driver alone
# (DRT-0222).
orphans = []


parked = set()


def sweep():
    while True:
        dead = [name for name, cell in layout.cells.items()
                if cell.kind == "logic" and name not in unloaded and name not in parked
                and (not cell.spare or not library[cell.master]["inputs"])
                and not any(layout.live_loads(layout.nets[net]) or layout.nets[net].ports
                            for pin, net in cell.pins.items() if layout.is_output(cell, pin))]
        if not dead:
            break
        for name in dead:
            if metal_only and name in before:
                # A base cell stays where it is, and only its output leaves a net that has no load at all.
                parked.add(name)
                cell = layout.cells[name]
                for pin, net_name in list(cell.pins.items()):
                    net = layout.nets[net_name]
                    if layout.is_output(cell, pin) and not net.loads and not net.ports:
                        layout.disconnect(name, pin)
                        del layout.nets[net_name]
                continue
            nets = list(layout.cells[name].pins.values())
            layout.remove_cell(name)
            for net_name in nets:
                net = layout.nets[net_name]
                if net.driver is None and not layout.live_loads(net) and not net.ports:
                    for diode, pin in list(net.loads):
                        layout.disconnect(diode, pin)
                        orphans.append((diode, pin))
                    del layout.nets[net_name]
    for net_name in [name for name, net in layout.nets.items() if net.driver is None and not net.loads and not net.ports]:
        del layout.nets[net_name]


sweep()


# MAPPING ONTO THE SPARE KINDS
# For a metal-only change the new logic is mapped again by ABC onto the kinds of gate that free spares
# offer, from the Liberty functions of the gates that the patch built.
def remap(new=None, barred_kinds=()):
    if new is None:
        new = [name for name in layout.cells if name not in before]
    if not new:
        return
    kinds = sorted({cell.master for cell in layout.cells.values()
                    if cell.spare and cell.kind == "logic" and cell.name in unloaded and library[cell.master]["inputs"]
                    and not any(layout.is_output(cell, pin) for pin in cell.pins)} - set(barred_kinds))
    ids = {}

    def word(net_name):
        return ids.setdefault(net_name, f"n{len(ids)}")

    body = []
    driven = set()
    for name in new:
        cell = layout.cells[name]
        for pin, code in library[cell.master]["code"].items():
            if pin not in cell.pins:
                continue
            text = re.sub(r"v\['(\w+)'\]", lambda match: word(cell.pins[match.group(1)]), code)
            body.append(f"  assign {word(cell.pins[pin])} = {text.replace('ONE', '1').replace('ZERO', '0')};")
            driven.add(cell.pins[pin])
    new_set = set(new)
    inputs = [net for net in ids if net not in driven]
    outputs = [net for net in driven if layout.nets[net].ports
               or any(load not in new_set for load, _ in layout.nets[net].loads)]
    internal = [net for net in driven if net not in outputs]
    ports = [word(net) for net in inputs + outputs]
    text = [f"module cone({', '.join(ports)});"]
    text += [f"  input {word(net)};" for net in inputs]
    text += [f"  output {word(net)};" for net in outputs]
    text += [f"  wire {word(net)};" for net in internal]
    text += body + ["endmodule", ""]
    source, mapped = build / "eco_cone.v", build / "eco_cone_mapped.v"
    source.write_text("\n".join(text))
    liberty = settings.kit_files(config, "slow")[1][0]
    barred = " ".join(f"-dont_use {name}" for name in sorted(library) if name not in kinds)
    script = (f"read_verilog {source}; hierarchy -top cone; proc; opt; techmap; opt -fast; "
              f"abc -liberty {liberty} -D {eco['abc_delay']} {barred}; opt_clean; write_verilog -noattr -noexpr {mapped}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not mapped.is_file():
        fail(f"ABC could not map the new logic onto the spare kinds: {result.stderr[-2000:]}")

    # READ THE MAPPED CONE
    names = {word(net): net for net in inputs + outputs}
    text = re.sub(r"/\*.*?\*/", "", mapped.read_text(), flags=re.S)
    gates = re.findall(r"(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);", text)
    assigns = re.findall(r"assign\s+(\S+)\s*=\s*([^;]+);", text)
    places = {}
    for name in new:
        cell = layout.cells[name]
        for net in cell.pins.values():
            places.setdefault(net, (cell.x, cell.y))
    centre = (sum(cell.x for cell in map(layout.cells.get, new)) // len(new),
              sum(cell.y for cell in map(layout.cells.get, new)) // len(new))
    for name in new:
        layout.remove_cell(name)
    for name in internal:
        if name in layout.nets and not layout.nets[name].loads and layout.nets[name].driver is None:
            del layout.nets[name]

    def net_of(token):
        token = token.strip()
        if token not in names:
            names[token] = new_name("net")
            layout.net(names[token])
        return names[token]

    for master, _, pins in gates:
        if master not in kinds:
            fail(f"ABC used {master}, which no free spare offers")
        cell = layout.add_cell(new_name("cell"), master, *centre)
        for pin, token in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            if re.fullmatch(r"1'[bh][01]", token.strip()):
                layout.connect(cell.name, pin, constant(token.strip().endswith("1"), centre))
            else:
                layout.connect(cell.name, pin, net_of(token))
    for target, source_token in assigns:
        net_name = names.get(target.strip())
        if net_name is None:
            continue
        loads = list(layout.nets[net_name].loads)
        ports = list(layout.nets[net_name].ports)
        source_token = source_token.strip()
        for cell_name, pin in loads:
            if re.fullmatch(r"1'[bh][01]", source_token):
                layout.connect(cell_name, pin, constant(source_token.endswith("1"), pin_place(cell_name, pin)))
            else:
                layout.connect(cell_name, pin, net_of(source_token))
        for port in ports:
            move_pin("port", port, net_of(source_token))
    counts = {}
    for master, _, _ in gates:
        counts[master] = counts.get(master, 0) + 1
    print(f"eco_patch: {len(new)} new gates mapped onto {len(gates)} of the spare kinds {counts}")


if metal_only:
    remap()
    reindex()
    left = wrong_points()
    if left:
        fail(f"{len(left)} points are wrong after the mapping onto spare kinds, for example {left[:5]}")


# BUFFERS
# ABC leaves out buffers, and a metal-only change has no repair, so the patch buffers its own nets: the
# new loads of a net beyond the fanout limit go behind buffers in groups of nearby pins, and a net that
# spans more than buffer_span gets a chain of buffers towards its far pins. The buffers then take spare
# buf_2 cells like any other new gate.
def place_of(cell_name, pin):
    return layout.port_places[pin] if cell_name == "port" else (layout.cells[cell_name].x, layout.cells[cell_name].y)


def room(net_name):
    net = layout.nets[net_name]
    return eco["fanout_limit"] - len(layout.live_loads(net)) - len(net.ports)


def source_with_room(net_name, needed):
    """The net itself or another net of the same value that can take the needed loads."""
    if room(net_name) >= needed:
        return net_name
    value = layout.values.get(net_name)
    names = index.get(value.tobytes(), []) if value is not None and distinct(value) else []
    names = [name for name in names if name in layout.nets and layout.nets[name].driver
             and layout.nets[name].driver[0] != "port" and room(name) >= needed]
    if not names:
        return None
    place = layout.place(layout.nets[net_name])
    return min(names, key=lambda name: distance(layout.place(layout.nets[name]), place))


def chunks(pins, size):
    pins = sorted(pins, key=lambda pin: place_of(*pin))
    count = -(-len(pins) // size)
    return [pins[index * len(pins) // count:(index + 1) * len(pins) // count] for index in range(count)]


def buffer_loads(net_name, pins):
    """Moves the pins behind one buffer at their centre, fed from a net of the same value with room. Where
    no such net has room, the base load nearest to the buffer moves behind it too."""
    places = [place_of(*pin) for pin in pins]
    centre = (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))
    source = source_with_room(net_name, 1)
    if source is None:
        source = net_name
        base_loads = layout.live_loads(layout.nets[net_name])
        if not base_loads or len(pins) >= eco["fanout_limit"]:
            fail(f"no net with the value of {net_name} has room for a buffer ({len(layout.live_loads(layout.nets[net_name]))} loads, driver {layout.nets[net_name].driver}, {len(pins)} pins to move)")
        pins = pins + [min(base_loads, key=lambda pin: distance(place_of(*pin), centre))]
        layout.disconnect(*pins[-1])
    output = add_gate(eco["buffer"], {"A": source}, "X", centre)
    for cell_name, pin in pins:
        layout.connect(cell_name, pin, output)
    return output


def fresh_pin(cell_name, pin, net_name):
    return cell_name not in before or before[cell_name][1].get(pin) != net_name


def buffer_nets():
    global free_buffers
    free_buffers = [cell for cell in free_gates if cell.master == eco["buffer"]]
    added = 0
    work = sorted({net for name, cell in layout.cells.items() for pin, net in cell.pins.items()
                   if net in layout.nets and fresh_pin(name, pin, net)})
    while work:
        net_name = work.pop()
        net = layout.nets.get(net_name)
        if net is None or net.driver is None:
            continue
        loads = layout.live_loads(net)
        fresh = [pin for pin in loads if fresh_pin(*pin, net_name)]
        if room(net_name) < 0 and fresh:
            # the buffers' own inputs are fresh loads of the net, so the net is looked at again
            for pin in fresh:
                layout.disconnect(*pin)
            for group in chunks(fresh, eco["fanout_limit"] - 1):
                work.append(buffer_loads(net_name, group))
                added += 1
            work.append(net_name)
            continue
        start = layout.place(net)
        span = eco["buffer_span"] * layout.dbu
        far = [pin for pin in (loads if fresh_pin(*net.driver, net_name) else fresh) if distance(start, place_of(*pin)) > span]
        if not far:
            continue
        # far pins west and east of the driver get a chain each
        for side in ([pin for pin in far if place_of(*pin)[0] < start[0]], [pin for pin in far if place_of(*pin)[0] >= start[0]]):
            if not side:
                continue
            places = [place_of(*pin) for pin in side]
            target = (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))
            if distance(start, target) <= span:
                continue
            # the next buffer is the free spare buffer within the span that comes nearest to the far pins
            steps = int(distance(start, target) // span) + 1
            point = (start[0] + (target[0] - start[0]) // steps, start[1] + (target[1] - start[1]) // steps)
            spares_in_span = [cell for cell in free_buffers if distance(start, (cell.x, cell.y)) <= span
                              and distance((cell.x, cell.y), target) < distance(start, target) - span // 4]
            if spares_in_span:
                chosen = min(spares_in_span, key=lambda cell: distance((cell.x, cell.y), target))
                free_buffers.remove(chosen)
                point = (chosen.x, chosen.y)
            output = add_gate(eco["buffer"], {"A": net_name}, "X", point)
            for cell_name, pin in side:
                layout.connect(cell_name, pin, output)
            pinned.add(layout.nets[output].driver[0])
            work.append(output)
            added += 1
    return added




# PLACES OF THE NEW GATES
# Each new gate sits at the mean of what it connects to, found over a few sweeps; then a free spare of the
# same cell within reach takes its place, the nearest first.
new_cells = [name for name in layout.cells if name not in before]


def neighbours(cell):
    places = []
    for pin, net_name in cell.pins.items():
        net = layout.nets[net_name]
        if layout.is_output(cell, pin):
            places += [pin_place(load, load_pin) for load, load_pin in layout.live_loads(net)]
            places += [layout.port_places[port] for port in net.ports]
        elif net.driver:
            places.append(pin_place("port", net.driver[1]) if net.driver[0] == "port" else pin_place(*net.driver))
    return places


def relax(names):
    for _ in range(30):
        for name in names:
            places = neighbours(layout.cells[name])
            if places:
                layout.cells[name].x = sum(x for x, _ in places) // len(places)
                layout.cells[name].y = sum(y for _, y in places) // len(places)


relax([name for name in new_cells if name not in pinned])
reach = eco["spare_distance"] * layout.dbu
free_gates = [cell for cell in layout.cells.values()
              if (eco["spare_gates"] or metal_only) and cell.spare and cell.kind == "logic" and cell.name in unloaded
              and library[cell.master]["inputs"] and not any(layout.is_output(cell, pin) for pin in cell.pins)]


def spare_choices(cell):
    return [spare for spare in free_gates if spare.master == cell.master
            and distance((spare.x, spare.y), (cell.x, cell.y)) <= reach]


# Gates take spares in rounds: in each round the tenth of the gates nearest to a free spare of their kind
# take it, and the rest are placed again between what now stands, so that a gate whose nearest spare is
# gone follows its neighbours rather than its first place.
def take_spares():
    while True:
        offers = []
        for name in new_cells:
            cell = layout.cells[name]
            choices = spare_choices(cell)
            if choices:
                spare = min(choices, key=lambda spare: distance((spare.x, spare.y), (cell.x, cell.y)))
                offers.append((distance((spare.x, spare.y), (cell.x, cell.y)), name, spare))
        if not offers:
            return
        offers.sort(key=lambda offer: (offer[0], offer[1]))
        taken = set()
        for _, name, spare in offers[:max(len(offers) // 10, 1)]:
            if spare.name in taken:
                continue
            taken.add(spare.name)
            free_gates.remove(spare)
            connections = dict(layout.cells[name].pins)
            layout.remove_cell(name)
            for pin, net_name in connections.items():
                layout.connect(spare.name, pin, net_name)
            new_cells.remove(name)
        relax([name for name in new_cells if name not in pinned])


take_spares()
if metal_only:
    # Gates left without a spare of their kind in reach are mapped again without that kind, up to three
    # times, and placed between the gates that now stand.
    barred = set()
    for _ in range(3):
        left = [name for name in new_cells if layout.cells[name].master != eco["buffer"]]
        if not left:
            break
        barred |= {layout.cells[name].master for name in left}
        before_remap = set(layout.cells)
        remap(left, barred)
        new_cells[:] = [name for name in new_cells if name in layout.cells] + \
            [name for name in layout.cells if name not in before_remap]
        relax([name for name in new_cells if name not in pinned])
        take_spares()
    reindex()
    if wrong_points():
        fail(f"points are wrong after mapping again, for example {wrong_points()[:5]}")
    # buffers are planned once the gates stand on their spares, from the real lengths of the new nets
    before_buffers = set(layout.cells)
    print(f"eco_patch: {buffer_nets()} buffers for fanout and long nets")
    reindex()
    left = wrong_points()
    if left:
        fail(f"{len(left)} points are wrong after buffering, for example {left[:5]}")
    new_cells += [name for name in layout.cells if name not in before_buffers]
    relax([name for name in new_cells if name not in pinned])
    take_spares()
if metal_only and new_cells:
    wanted = {}
    for name in new_cells:
        wanted[layout.cells[name].master] = wanted.get(layout.cells[name].master, 0) + 1
    fail(f"{len(new_cells)} gates found no free spare of their kind within {eco['spare_distance']} um: {wanted}, "
         f"{sorted((layout.cells[name].master[7:], round(layout.cells[name].x / layout.dbu), round(layout.cells[name].y / layout.dbu)) for name in new_cells)}")
relax([name for name in new_cells if name not in pinned])
sweep()


# DIODES OF REMOVED NETS
# A diode whose net went away protects the nearest changed net instead. Removing it would leave a gap in
# the ANTENNA_ numbers, and repair_antennas names its next diode after the count of diodes, which then
# clashes with a name in use and stops the router with a crash.
def reach_of(net_name, place):
    net = layout.nets[net_name]
    ends = [pin_place(*load) for load in layout.live_loads(net)]
    ends.append(pin_place("port", net.driver[1]) if net.driver[0] == "port" else pin_place(*net.driver))
    return min(distance(end, place) for end in ends)


changed_nets = set()
for name, cell in layout.cells.items():
    old = before.get(name, (None, {}))[1]
    changed_nets |= {net for pin, net in cell.pins.items() if old.get(pin) != net}
for name in before:
    if name not in layout.cells:
        changed_nets |= {net for net in before[name][1].values() if net in layout.nets}
changed_nets = sorted(net for net in changed_nets if net in layout.nets and layout.nets[net].driver)
for diode, pin in orphans:
    place = (layout.cells[diode].x, layout.cells[diode].y)
    if changed_nets:
        layout.connect(diode, pin, min(changed_nets, key=lambda name: reach_of(name, place)))
    else:
        layout.remove_cell(diode)


# CHECK THE RESULT
reindex()
left = wrong_points()
if left:
    fail(f"{len(left)} points are wrong once the spares are in, for example {left[:5]}")
clocks = {key: value for key, value in layout.endpoints().items() if key.startswith("clock:")}
moved = [key for key, value in patched_points.items() if key.startswith("clock:") and clocks.get(key) != value]
if moved:
    fail(f"{len(moved)} registers are on the wrong clock, for example {moved[:5]}")
for name in new_cells:
    cell = layout.cells[name]
    missing = [pin for pin in library[cell.master]["inputs"] if pin not in cell.pins]
    if missing:
        fail(f"new cell {name} has open inputs {missing}")


# EDITS FOR THE DATABASE
# The difference between the base's connections and the model's, as Tcl for flow/eco_route.tcl.
def word(text):
    return "{" + text + "}"


added = sorted(name for name in layout.cells if name not in before)
gone = sorted(name for name in before if name not in layout.cells)
if metal_only and (added or gone):
    fail(f"a metal-only change would add {len(added)} and remove {len(gone)} cells, for example {(added + gone)[:5]}")
lines = [f"eco_rename_net {word(old)} {word(new)}" for old, new in renamed]
lines += [f"eco_net {word(name)}" for name in sorted(set(layout.nets) - before_nets)]
lines += [f"eco_cell {word(name)} {layout.cells[name].master} {layout.cells[name].x} {layout.cells[name].y}" for name in added]
lines += [f"eco_remove_cell {word(name)}" for name in gone]
rewired = []
for name, cell in sorted(layout.cells.items()):
    old = before.get(name, (None, {}))[1]
    for pin in sorted(set(old) - set(cell.pins)):
        lines.append(f"eco_disconnect {word(name)} {pin}")
    for pin, net in sorted(cell.pins.items()):
        if old.get(pin) != net:
            lines.append(f"eco_connect {word(name)} {pin} {word(net)}")
    if name in before and cell.pins != old:
        rewired.append(name)
for port, net in sorted(layout.outputs.items()):
    if before_outputs.get(port) != net:
        lines.append(f"eco_port {word(port)} {word(net)}")
lines += [f"eco_remove_net {word(name)}" for name in sorted(before_nets - set(layout.nets))]
(build / "eco_edits.tcl").write_text("\n".join(lines) + "\n")

spares_used = sorted(name for name in rewired if layout.cells[name].spare and layout.cells[name].kind == "logic"
                     and library[layout.cells[name].master]["inputs"])
flops_used = {register: name for register, name in spare_of.items()}
kinds_used = {}
for name in spares_used:
    kinds_used[layout.cells[name].master] = kinds_used.get(layout.cells[name].master, 0) + 1
summary = {
    "metal_only": metal_only,
    "points_changed": len(changed),
    "new_registers": flops_used,
    "named_rounds": rounds,
    "tied_pins": tied_pins,
    "constant_nets": [[entry[1], entry[0], entry[3]] for entry in constant_nets],
    "cells_added": added,
    "spare_gates_used": spares_used,
    "spare_kinds_used": kinds_used,
    "cells_removed": gone,
    "cells_rewired": len(rewired),
}
(reports / "eco_patch.json").write_text(json.dumps(summary, indent=1) + "\n")
masters = {}
for name in added:
    masters[layout.cells[name].master] = masters.get(layout.cells[name].master, 0) + 1
print(f"eco_patch: {len(added)} cells added {masters}, {len(spares_used)} spare gates {kinds_used} and "
      f"{len(flops_used)} spare flops used, {len(tied_pins)} pins tied to {len(constant_nets)} constant nets, "
      f"{len(gone)} cells removed, {len(rewired)} cells rewired, {len(lines)} edits")
