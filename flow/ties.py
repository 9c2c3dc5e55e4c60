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
        x, y = iterm.getInst().getLocation()
        bins.setdefault((x // bucket, y // bucket), []).append(iterm)
    groups = []
    for key in sorted(bins):
        members = sorted(bins[key], key=lambda iterm: iterm.getInst().getLocation()[1])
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
        points = [iterm.getInst().getLocation() for iterm in group]
        cell.setLocation(sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
        cell.setPlacementStatus("PLACED")
        region = group[0].getInst().getGroup()
        if region is not None:
            if cell.getGroup() is not None:
                cell.getGroup().removeInst(cell)
            region.addInst(cell)
    print(f"ties: {net.getName()} ({master.getName()}, {len(loads)} loads) split into {len(groups)} groups")

print(f"ties: {created} tie cells added")
odb.write_db(db, str(build / "7_ties.odb"))
