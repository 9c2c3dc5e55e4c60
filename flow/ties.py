import os
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).parent))
import settings

config = settings.load()
fanout = config["ties"]["fanout"]
build = Path(os.environ["BUILD"])
db = odb.dbDatabase.create()
odb.read_db(db, str(build / "7_spares.odb"))
block = db.getChip().getBlock()
dbu = db.getTech().getDbUnitsPerMicron()
bucket = int(config["ties"]["bucket"] * dbu)

# Synthesis gives each constant one tie cell, so the reset pins of every flop without a reset share one
# tiehi net (about 6,500 loads) and the unused inputs share one tielo net. Repair leaves tie nets alone,
# and one tie cell for each load would cost about 55,000 um2. Each net is split instead into groups of
# nearby loads, each with its own tie cell at the group's centre. A new net never takes its cell's
# name, since Verilog keeps nets and instances in one name space. Ports stay on the first group's net;
# the scan outputs that RTL ties low leave it when the chains are stitched.
ports = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}


def tie_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and iterm.getInst().getMaster().getName() in ports:
            return iterm.getInst()
    return None


# An SRAM pin takes its tie from a cell beside it, just outside the macro's edge, shared only with
# neighbouring pins of the same macro, so that no constant runs along or across a macro.
def load_point(iterm):
    inst = iterm.getInst()
    if not inst.getMaster().isBlock():
        return inst.getLocation()
    pin = iterm.getBBox()
    return (pin.xMin() + pin.xMax()) // 2, (pin.yMin() + pin.yMax()) // 2


def outside(point, inst, master):
    box = inst.getBBox()
    x, y = point
    gaps = {"bottom": y - box.yMin(), "top": box.yMax() - y, "left": x - box.xMin(), "right": box.xMax() - x}
    side = min(gaps, key=gaps.get)
    if side == "bottom":
        return x - master.getWidth() // 2, box.yMin() - master.getHeight()
    if side == "top":
        return x - master.getWidth() // 2, box.yMax()
    if side == "left":
        return box.xMin() - master.getWidth(), y
    return box.xMax(), y


split = []
for net in list(block.getNets()):
    if net.isDoNotTouch():
        continue
    tie = tie_driver(net)
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if tie is None or len(loads) <= fanout:
        continue
    split.append((net, tie, loads))

created = 0
for net, tie, loads in split:
    # GROUPS
    # Loads are binned on a square grid and taken in order of height within each bin.
    bins = {}
    for iterm in loads:
        x, y = load_point(iterm)
        macro = iterm.getInst().getName() if iterm.getInst().getMaster().isBlock() else ""
        bins.setdefault((macro, x // bucket, y // bucket), []).append(iterm)
    groups = []
    for key in sorted(bins):
        members = sorted(bins[key], key=lambda iterm: (load_point(iterm)[1], load_point(iterm)[0]))
        groups += [members[index:index + fanout] for index in range(0, len(members), fanout)]

    # TIE CELLS
    master = tie.getMaster()
    port = ports[master.getName()]
    for number, group in enumerate(groups):
        if number == 0:
            cell, group_net = tie, net
        else:
            name = f"{tie.getName()}_{number}"
            cell = odb.dbInst_create(block, master, name)
            group_net = odb.dbNet_create(block, f"{name}_net")
            cell.findITerm(port).connect(group_net)
            created += 1
            for iterm in group:
                iterm.disconnect()
                iterm.connect(group_net)
        points = [load_point(iterm) for iterm in group]
        centre = sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points)
        if group[0].getInst().getMaster().isBlock():
            centre = outside(centre, group[0].getInst(), master)
        cell.setLocation(*centre)
        cell.setPlacementStatus("PLACED")
        region = group[0].getInst().getGroup()
        if region is not None:
            if cell.getGroup() is not None:
                cell.getGroup().removeInst(cell)
            region.addInst(cell)
    print(f"ties: {net.getName()} ({master.getName()}, {len(loads)} loads) split into {len(groups)} groups")

print(f"ties: {created} tie cells added")
odb.write_db(db, str(build / "7_ties.odb"))
