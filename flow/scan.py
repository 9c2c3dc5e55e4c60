import os
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).parent))
import settings

config = settings.load()["scan"]
build = Path(os.environ["BUILD"])
db = odb.dbDatabase.create()
odb.read_db(db, str(build / "1_synth.odb"))
block = db.getChip().getBlock()

# SCAN ENABLE
scan_enable = block.findBTerm(config["enable_port"])
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit(f"scan: port {config['enable_port']} is missing or drives nothing")
enable_net = scan_enable.getNet()

# SWAP FLOPS
# A scan flop has the pins of its plain twin plus SCD and SCE, so swapMaster does not apply. Each flop is
# rebuilt under its own name on the same nets. SCD stays open until the chains are stitched after placement.
masters = {plain: db.findMaster(scan) for plain, scan in config["swap"].items()}
if not all(masters.values()):
    sys.exit("scan: a scan master is missing from the libraries")

swapped = 0
left = []
for inst in list(block.getInsts()):
    master = inst.getMaster()
    name = master.getName()
    if name not in masters:
        if master.isSequential() and not master.isBlock() and not name.startswith("sg13g2_sdf") and "gcp" not in name:
            left.append(inst.getName())
        continue
    connections = [(iterm.getMTerm().getName(), iterm.getNet()) for iterm in inst.getITerms() if iterm.getNet()]
    instance_name = inst.getName()
    odb.dbInst.destroy(inst)
    scan = odb.dbInst.create(block, masters[name], instance_name)
    for pin, net in connections:
        scan.findITerm(pin).connect(net)
    scan.findITerm("SCE").connect(enable_net)
    swapped += 1

if left:
    sys.exit(f"scan: {len(left)} registers have no scan twin, for example {left[:5]}")
if not swapped:
    sys.exit("scan: no flop was replaced")

counts = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("sg13g2_sdf"):
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
with open(build / "reports" / "scan.txt", "w") as report:
    report.write(f"scan flops: {swapped}\n")
    for name, count in sorted(counts.items()):
        report.write(f"  {name}: {count}\n")
print(f"scan: {swapped} flops replaced")

odb.write_db(db, str(build / "2_scan.odb"))
