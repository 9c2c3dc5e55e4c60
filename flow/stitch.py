import json
import os
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).parent))
import settings

config = settings.load()["scan"]
build = Path(os.environ["BUILD"])
db = odb.dbDatabase.create()
odb.read_db(db, str(build / "7_ties.odb"))
block = db.getChip().getBlock()
dbu = db.getTech().getDbUnitsPerMicron()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(flop):
    """The clock port that a flop's clock pin traces back to, through clock gates and buffers."""
    net = flop.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        source = driver(net)
        if source is None:
            return None
        master = source.getInst().getMaster().getName()
        if "gcp" in master:
            net = source.getInst().findITerm("CLK").getNet()
        elif master.startswith(("sg13g2_buf", "sg13g2_inv")):
            net = source.getInst().findITerm("A").getNet()
        else:
            return None
    return None


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdf")


# DOMAINS
flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
domains = {name: [] for name in config["chains"]}
for flop in flops:
    root = clock_root(flop)
    if root not in domains:
        sys.exit(f"stitch: {flop.getName()} is clocked from {root}, which has no chains")
    domains[root].append(flop)


# FIRST STAGES
# A chain never ends on the first stage of a synchronizer: its scan output would then be a second load on
# a register that may go metastable. A first stage takes D from another clock's register, from a port, or
# from a constant while its reset comes straight from a port.
def first_stage(flop, domain):
    net = flop.findITerm("D").getNet()
    if net is None:
        return False
    if net.getBTerms():
        return True
    source = driver(net)
    if source is None:
        return False
    inst = source.getInst()
    if is_scan_flop(inst):
        return clock_root(inst) != domain
    reset = flop.findITerm("RESET_B").getNet()
    return inst.getMaster().getName().startswith("sg13g2_tie") and reset is not None and bool(reset.getBTerms())


# ORDER
# Each chain owns a band of the strip, one band for each chain of the domain, with equal numbers of flops.
# It runs east through the lower half of its band and back west through the upper half, so that both ends
# stay at the west edge, where the scan ports are. Within a half it snakes through 20 um columns.
column = 20 * dbu


def snake(members, eastward):
    def key(inst):
        x, y = inst.getLocation()
        index = x // column
        order = index if eastward else -index
        return (order, y if index % 2 == 0 else -y)
    return sorted(members, key=key)


chains = []
for domain, count in config["chains"].items():
    members = sorted(domains[domain], key=lambda inst: inst.getLocation()[1])
    if len(members) < count:
        sys.exit(f"stitch: {domain} has {len(members)} flops for {count} chains")
    for band in range(count):
        share = members[band * len(members) // count:(band + 1) * len(members) // count]
        half = len(share) // 2
        chain = snake(share[:half], True) + snake(share[half:], False)
        if first_stage(chain[-1], domain):
            index = next(index for index in range(len(chain) - 2, -1, -1) if not first_stage(chain[index], domain))
            chain.append(chain.pop(index))
        chains.append((domain, chain))


# PORTS
def port(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"stitch: no port {name}")
    return bterm


def new_net(name):
    suffix = 0
    while block.findNet(name if not suffix else f"{name}_{suffix}"):
        suffix += 1
    return odb.dbNet_create(block, name if not suffix else f"{name}_{suffix}")


def input_net(bterm):
    """The scan input port's net, split off from any other port."""
    net = bterm.getNet()
    if net is None or len(net.getBTerms()) > 1:
        if net is not None:
            bterm.disconnect()
        net = new_net(bterm.getName())
        bterm.connect(net)
    return net


def release_output(bterm):
    """Takes the scan output port off the placeholder's net; a tie cell left with no load goes too."""
    net = bterm.getNet()
    bterm.disconnect()
    if net is None or net.getBTerms() or any(not iterm.isOutputSignal() for iterm in net.getITerms()):
        return
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        iterm.disconnect()
        if inst.getMaster().getName().startswith("sg13g2_tie"):
            odb.dbInst_destroy(inst)
    odb.dbNet_destroy(net)


scan_in, scan_out = config["chain_ports"]
records = []
for number, (domain, chain) in enumerate(chains):
    head = input_net(port(f"{scan_in}[{number}]"))
    tail = port(f"{scan_out}[{number}]")
    release_output(tail)

    previous = head
    for flop in chain:
        scan_data = flop.findITerm("SCD")
        if scan_data.getNet() is not None:
            sys.exit(f"stitch: {flop.getName()}/SCD is already connected")
        scan_data.connect(previous)
        output = flop.findITerm("Q")
        if output.getNet() is None:
            output.connect(new_net(f"{flop.getName()}_scan_q"))
        previous = output.getNet()
    tail.connect(previous)

    records.append({"chain": number, "clock": domain, "in": f"{scan_in}[{number}]", "out": f"{scan_out}[{number}]",
                    "length": len(chain), "flops": [flop.getName() for flop in chain]})

open_pins = [flop.getName() for flop in flops if flop.findITerm("SCD").getNet() is None]
if open_pins:
    sys.exit(f"stitch: {len(open_pins)} flops are left out of the chains, for example {open_pins[:5]}")

# REPORT
with open(build / "scan_chains.json", "w") as file:
    json.dump(records, file, indent=1)
lines = [f"{'chain':>5} {'clock':6} {'length':>6}  first .. last"]
for record in records:
    lines.append(f"{record['chain']:5} {record['clock']:6} {record['length']:6}  {record['flops'][0]} .. {record['flops'][-1]}")
(build / "reports" / "scan_chains.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))

odb.write_db(db, str(build / "8_stitch.odb"))
