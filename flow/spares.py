import os
import sys
from pathlib import Path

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


def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"spares: no cell {name} in the libraries")
    return found


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        sys.exit(f"spares: port {name} is missing or drives nothing")
    return bterm.getNet()


def centre(pattern):
    """Mean location of the cells whose names start with the pattern."""
    points = [inst.getLocation() for inst in block.getInsts() if inst.getName().startswith(pattern)]
    if not points:
        sys.exit(f"spares: no cell matches {pattern}")
    return sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points)


def bay_group(name):
    group = block.findGroup(f"bay_{name}")
    if group is None:
        sys.exit(f"spares: no fence for bay {name}")
    return group


class Ties:
    """Tie cells beside a cluster, each driving at most the fanout limit."""

    def __init__(self, prefix, location, group):
        self.prefix, self.location, self.group = prefix, location, group
        self.nets = {}
        self.count = 0

    def net(self, level):
        net, loads = self.nets.get(level, (None, 0))
        if net is None or loads == spares["tie_fanout"]:
            cell = "sg13g2_tiehi" if level else "sg13g2_tielo"
            name = f"{self.prefix}_tie{'hi' if level else 'lo'}_{self.count}"
            inst = odb.dbInst_create(block, master(cell), name)
            place(inst, self.location, self.count, self.group)
            net = odb.dbNet_create(block, f"{name}_net")
            inst.findITerm("L_HI" if level else "L_LO").connect(net)
            held.extend((inst, net))
            self.count += 1
            loads = 0
        self.nets[level] = (net, loads + 1)
        return net


def place(inst, location, index, group):
    """Cells of a cluster fill a block of eight columns at 6 um around its centre; legalization
    later moves them onto free sites nearby."""
    column, row = index % 8 - 4, index // 8 - 4
    inst.setLocation(location[0] + column * 6 * dbu, location[1] + row * row_height)
    inst.setPlacementStatus("PLACED")
    group.addInst(inst)


# CLUSTERS
# Each cluster holds gates, whose inputs are tied low and whose outputs are open, and scan flops on the
# root clock net of their domain. The flops have D tied low and reset tied inactive. They are not
# dont_touch, so that the tree builder can put them on its leaves.
scan_enable = port_net(config["scan"]["enable_port"])
created = []
held = []
for cluster in spares["cluster"]:
    location = centre(cluster["near"])
    group = bay_group(cluster["bay"])
    prefix = f"spare_{cluster['name']}"
    ties = Ties(prefix, location, group)
    index = 0

    for cell, count in cluster["gates"].items():
        gate_master = master(cell)
        for number in range(count):
            inst = odb.dbInst_create(block, gate_master, f"{prefix}_{cell.removeprefix('sg13g2_')}_{number}")
            place(inst, location, index, group)
            index += 1
            for iterm in inst.getITerms():
                if iterm.isInputSignal():
                    iterm.connect(ties.net(0))
            held.append(inst)
            created.append(inst)

    flop_master = master(spares["flop"])
    clock = port_net(cluster["clock"])
    for number in range(cluster["flops"]):
        inst = odb.dbInst_create(block, flop_master, f"{prefix}_flop_{number}")
        place(inst, location, index, group)
        index += 1
        inst.findITerm("CLK").connect(clock)
        inst.findITerm("D").connect(ties.net(0))
        inst.findITerm("RESET_B").connect(ties.net(1))
        inst.findITerm("SCE").connect(scan_enable)
        created.append(inst)

# Gates, tie cells and tie nets are dont_touch once every pin is connected, since odb refuses to
# connect a pin of a dont_touch instance and global_connect skips one.
supplies = {"POWER": block.findNet("VDD"), "GROUND": block.findNet("VSS")}
if not all(supplies.values()):
    sys.exit("spares: the supply nets VDD and VSS are missing")
for inst in created + [item for item in held if hasattr(item, "getMaster")]:
    for iterm in inst.getITerms():
        kind = iterm.getMTerm().getSigType()
        if kind in supplies:
            iterm.connect(supplies[kind])
for item in held:
    item.setDoNotTouch(True)

# REPORT
lines = [f"{'cluster':10} {'bay':8} {'near':28} {'gates':>5} {'flops':>5}  clock"]
for cluster in spares["cluster"]:
    lines.append(f"{cluster['name']:10} {cluster['bay']:8} {cluster['near']:28} {sum(cluster['gates'].values()):5} "
                 f"{cluster['flops']:5}  {cluster['clock']}")
(build / "reports" / "spares.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"spares: {len(created)} cells created")

odb.write_db(db, str(build / "7_spares.odb"))
