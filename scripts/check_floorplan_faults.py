import argparse
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

import odb

CHECK = Path(__file__).resolve().parent / "check_floorplan.py"
RULES = {
    "counts": ("spare names", "spare count"),
    "groups": ("spare group size", "spare group spacing"),
    "keep-out": ("spare keep-out", "spare bays"),
    "connections": ("spare inputs", "spare tie fanout", "spare flops"),
    "padding": ("spare padding",),
    "congestion": ("spare congestion",),
}
# A moved group keeps its own rows, free sites and end fillers, and is legalized as at the resize stage,
# which moves the base's cells off the FIRM spares, so that only the rule under test can see the move.
LEGALIZE = """read_db $env(FAULT_DB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dpl::set_padding_inst $inst $env(FAULT_PADDING) $env(FAULT_PADDING)
    }
}
detailed_placement
write_db $env(FAULT_DB)
"""

parser = argparse.ArgumentParser(prog="check_floorplan_faults.py")
parser.add_argument("placed", help="database of the resize stage (9_placed.odb)")
parser.add_argument("routed", nargs="?", help="database with global-route guides (11_groute.odb)")
parser.add_argument("--settings", default="flow/settings.toml")
parser.add_argument("--work", help="folder for the copies, default a new one in $TMPDIR")
parser.add_argument("--only", nargs="*", help="names of the faults to apply, default all")
args = parser.parse_args(sys.argv[1:])
with open(args.settings, "rb") as file:
    settings = tomllib.load(file)
work = Path(args.work or tempfile.mkdtemp(prefix="check_floorplan_faults_"))
work.mkdir(parents=True, exist_ok=True)


class FaultError(Exception):
    pass


def rule_of(name):
    for rule, prefixes in RULES.items():
        if any(name == prefix or name.startswith(prefix + " ") for prefix in prefixes):
            return rule
    return None


def run_check(database, base=None):
    result = subprocess.run(["openroad", "-python", "-exit", str(CHECK), str(database), args.settings]
                            + (["--base", str(base)] if base else []),
                            capture_output=True, text=True, timeout=1200)
    verdicts = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(PASS|FAIL|NOTE) ([^:]+): ", line)
        if match:
            verdicts[match.group(2)] = (match.group(1), line)
    if not verdicts or not re.search(r"^\d+ passed, \d+ failed", result.stdout, re.MULTILINE):
        raise FaultError(f"check_floorplan.py did not finish on {database}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return verdicts, result.returncode


# ODB HELPERS
def find(block, name):
    inst = block.findInst(name)
    if inst is None:
        raise FaultError(f"no instance {name}")
    return inst


def group_cells(block, prefix):
    cells = [inst for inst in block.getInsts() if inst.getName().startswith((prefix + "_", "fill_" + prefix + "_"))]
    if not cells:
        raise FaultError(f"no cells in group {prefix}")
    return cells


def bounds(cells):
    boxes = [inst.getBBox() for inst in cells]
    return (min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
            max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))


def centre(cells):
    x0, y0, x1, y1 = bounds(cells)
    return (x0 + x1) // 2, (y0 + y1) // 2


def shift(block, cells, dx, dy):
    """Moves cells by whole sites and by pairs of rows, so that each keeps its row's orientation."""
    site = block.getRows()[0].getSite()
    dx = round(dx / site.getWidth()) * site.getWidth()
    dy = round(dy / (2 * site.getHeight())) * 2 * site.getHeight()
    for inst in cells:
        x, y = inst.getLocation()
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + dx, y + dy)
        inst.setPlacementStatus(status)


def release(inst):
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            iterm.getNet().setDoNotTouch(False)


# FAULTS
def remove_spare(block):
    inst = find(block, "spare_pass_4_xor2_1_0")
    release(inst)
    odb.dbInst_destroy(inst)
    return "spare_pass_4_xor2_1_0 removed"


def crowd_groups(block):
    target = bounds(group_cells(block, "spare_pass_5"))
    cells = group_cells(block, "spare_pass_2")
    x0, y0, _, _ = bounds(cells)
    shift(block, cells, target[2] + 2 * block.getDbUnitsPerMicron() - x0, target[1] - y0)
    return "spare_pass_2 moved to 2 um east of spare_pass_5 and legalized"


def enter_keepout(block):
    edge = find(block, "u_bank_e0.u_sram").getBBox().xMax()
    cells = group_cells(block, "spare_pass_2")
    shift(block, cells, edge + 10 * block.getDbUnitsPerMicron() - bounds(cells)[0], 0)
    return "spare_pass_2 moved to 10 um east of u_bank_e0's pin edge and legalized"


def leave_bay(block):
    macro = find(block, "u_line_v.u_sram").getBBox()
    cells = group_cells(block, "spare_odd_3")
    x0, y0, _, _ = bounds(cells)
    shift(block, cells, macro.xMin() - 150 * block.getDbUnitsPerMicron() - x0, macro.yMax() - 150 * block.getDbUnitsPerMicron() - y0)
    return "spare_odd_3 moved into the result bay and legalized"


def open_input(block):
    inst = find(block, "spare_compare_3_xor2_1_2")
    release(inst)
    inst.findITerm("A").disconnect()
    return "spare_compare_3_xor2_1_2/A disconnected"


def overload_tie(block):
    nets = [find(block, f"spare_pass_4_tielo_{index}").findITerm("L_LO").getNet() for index in (0, 1)]
    for net in nets:
        net.setDoNotTouch(False)
    moved = [iterm for iterm in nets[1].getITerms() if iterm.isInputSignal()]
    for iterm in moved:
        iterm.getInst().setDoNotTouch(False)
        iterm.disconnect()
        iterm.connect(nets[0])
    return f"{len(moved)} loads of {nets[1].getName()} moved onto {nets[0].getName()}"


def swap_clock(block):
    """A clk spare flop and a pclk one trade clocks and chain places, so that both chains keep one clock."""
    first, second = find(block, "spare_control_0_flop_clk_0"), find(block, "spare_control_0_flop_pclk_0")
    for pin in ("CLK", "SCD", "Q"):
        nets = first.findITerm(pin).getNet(), second.findITerm(pin).getNet()
        for inst in (first, second):
            inst.findITerm(pin).disconnect()
        if nets[1] is not None:
            first.findITerm(pin).connect(nets[1])
        if nets[0] is not None:
            second.findITerm(pin).connect(nets[0])
    return "spare_control_0_flop_clk_0 moved to pclk and the pclk chain, spare_control_0_flop_pclk_0 the other way"


def abut_neighbour(block):
    """Takes away the filler that holds the free site at the west end of a row of spare_result_1 and
    moves the base cell beside it up to the row's first spare."""
    cap = find(block, "fill_spare_result_1_0_west")
    box = cap.getBBox()
    first = [inst for inst in block.getInsts() if inst.getName().startswith("spare_result_1_")
             and inst.getBBox().yMin() == box.yMin() and inst.getBBox().xMin() >= box.xMax()]
    row = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.getBBox().yMin() == box.yMin()
           and inst.getBBox().xMax() <= box.xMin() and not inst.getMaster().getName().startswith("sg13g2_fill")]
    if not first or not row:
        raise FaultError("the first row of spare_result_1 has no spare or no cell to its west")
    spare = min(first, key=lambda inst: inst.getBBox().xMin())
    neighbour = max(row, key=lambda inst: inst.getBBox().xMax())
    odb.dbInst_destroy(cap)
    x, y = neighbour.getLocation()
    neighbour.setPlacementStatus("PLACED")
    neighbour.setLocation(x + spare.getBBox().xMin() - neighbour.getBBox().xMax(), y)
    return f"{neighbour.getName()} moved to abut {spare.getName()}"


def load_tiles(block):
    """Adds Metal3 and Metal5 guides of twelve nets across the tiles under spare_pass_5."""
    x0, y0, x1, y1 = bounds(group_cells(block, "spare_pass_5"))
    grid = list(block.getGCellGrid().getGridY()) + [block.getDieArea().yMax()]
    tech = block.getDataBase().getTech()
    nets = [net for net in block.getNets() if not net.isSpecial() and len(net.getGuides())][:12]
    added = 0
    for low, high in zip(grid, grid[1:]):
        if high <= y0 or low >= y1:
            continue
        for net in nets:
            for layer in ("Metal3", "Metal5"):
                odb.dbGuide_create(net, tech.findLayer(layer), tech.findLayer(layer), odb.Rect(x0, low, x1, high), False)
                added += 1
    return f"{added} guides of {len(nets)} nets added across spare_pass_5"


# name, rule, mutation, legalized, database, and the name that the rule's report must show where it
# failed before the fault too
FAULTS = [
    ("remove", "counts", remove_spare, False, "placed", "spare_pass_4"),
    ("crowd", "groups", crowd_groups, True, "placed", "spare_pass_2"),
    ("keepout", "keep-out", enter_keepout, True, "placed", "spare_pass_2"),
    ("bay", "keep-out", leave_bay, True, "placed", "spare_odd_3"),
    ("open", "connections", open_input, False, "placed", "spare_compare_3"),
    ("tie", "connections", overload_tie, False, "placed", "spare_pass_4"),
    ("clock", "connections", swap_clock, False, "placed", "spare_control_0"),
    ("abut", "padding", abut_neighbour, False, "placed", "spare_result_1"),
    ("congestion", "congestion", load_tiles, False, "routed", "spare_pass_5"),
]

# RUN
sources = {"placed": args.placed, "routed": args.routed}
baselines = {}
for kind, path in sources.items():
    if path is None:
        print(f"SKIP faults on the {kind} database: none given")
        continue
    if not Path(path).is_file():
        sys.exit(f"FAIL {path} is missing")
    try:
        baselines[kind], _ = run_check(path)
    except (FaultError, subprocess.TimeoutExpired) as error:
        sys.exit(f"FAIL {error}")
    failing = sorted(name for name, (verdict, _) in baselines[kind].items() if verdict == "FAIL")
    print(f"INFO {path} before any fault: {len(baselines[kind])} rules, failing: {', '.join(failing) or 'none'}")

passed, failed = 0, 0
for name, rule, mutate, legalize, kind, mark in FAULTS:
    if kind not in baselines or args.only and name not in args.only:
        continue
    copy = work / f"{name}.odb"
    try:
        db = odb.dbDatabase.create()
        odb.read_db(db, sources[kind])
        description = mutate(db.getChip().getBlock())
        odb.write_db(db, str(copy))
        odb.dbDatabase.destroy(db)
        if legalize:
            script = work / "legalize.tcl"
            script.write_text(LEGALIZE)
            environment = dict(os.environ, FAULT_DB=str(copy), FAULT_PADDING=str(settings["spares"]["padding"]))
            result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], env=environment,
                                    capture_output=True, text=True, timeout=1200)
            if result.returncode != 0:
                raise FaultError(f"legalization failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        verdicts, status = run_check(copy)
    except (FaultError, subprocess.TimeoutExpired) as error:
        print(f"FAIL fault {name}: {error}")
        failed += 1
        continue

    # The fault must fail a check of its own rule, either one that passed before or one that now names the
    # changed cells, and leave the verdict of every other rule as it was.
    baseline = baselines[kind]
    own = [check for check, (verdict, line) in verdicts.items() if rule_of(check) == rule and verdict == "FAIL"
           and (baseline.get(check, ("",))[0] == "PASS" or mark in line and mark not in baseline.get(check, ("", ""))[1])]
    others = [check for check in set(verdicts) | set(baseline) if rule_of(check) != rule
              and verdicts.get(check, ("missing",))[0] != baseline.get(check, ("missing",))[0]]
    good = own and not others and status != 0
    print(f"{'PASS' if good else 'FAIL'} fault {name} ({description}): rule {rule}")
    for check in own:
        was = "passed before" if baseline.get(check, ("",))[0] == "PASS" else f"failed before, now names {mark}"
        print(f"    {verdicts[check][1]}  [{was}]")
    for check in others:
        print(f"    other rule changed: {baseline.get(check, ('missing',))[0]} -> {verdicts.get(check, ('missing',))[0]} {check}")
    passed += bool(good)
    failed += not good

# AN ECO REVISION'S SPARE COUNTS
# Each case edits a copy of the placed database as an ECO would and runs the check with --base on the
# placed database itself. A spare that took a function may be resized and its tie cell removed; an
# untouched spare may not be resized, nor its tie cell removed.
def reset_tie(flop):
    """The tie cell that holds a spare flop's RESET_B."""
    for iterm in flop.findITerm("RESET_B").getNet().getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    raise FaultError(f"{flop.getName()}/RESET_B has no driver")


def take_flop(block):
    flop = find(block, "spare_pass_4_flop_clk_0")
    tie = reset_tie(flop)
    release(flop)
    for pin in ("D", "RESET_B"):
        iterm = flop.findITerm(pin)
        iterm.disconnect()
        iterm.connect(odb.dbNet_create(block, f"eco_fault_{pin.lower()}"))
    flop.swapMaster(block.getDataBase().findMaster("sg13g2_sdfrbpq_2"))
    name = tie.getName()
    release(tie)
    odb.dbInst_destroy(tie)
    return f"spare_pass_4_flop_clk_0 took new D and RESET_B nets and became a sdfrbpq_2; {name} removed"


def resize_free(block):
    gate = find(block, "spare_pass_4_nand2_1_0")
    release(gate)
    gate.swapMaster(block.getDataBase().findMaster("sg13g2_nand2_2"))
    return "spare_pass_4_nand2_1_0, untouched, became a nand2_2"


def remove_held_tie(block):
    tie = reset_tie(find(block, "spare_pass_5_flop_clk_0"))
    name = tie.getName()
    release(tie)
    odb.dbInst_destroy(tie)
    return f"{name} removed while spare_pass_5_flop_clk_0, which it holds, is untouched"


ECO_CASES = [("eco-taken", take_flop, "PASS"), ("eco-resize", resize_free, "FAIL"), ("eco-tie", remove_held_tie, "FAIL")]
if "placed" in baselines:
    for name, mutate, expected in ECO_CASES:
        if args.only and name not in args.only:
            continue
        copy = work / f"{name}.odb"
        try:
            db = odb.dbDatabase.create()
            odb.read_db(db, sources["placed"])
            description = mutate(db.getChip().getBlock())
            odb.write_db(db, str(copy))
            odb.dbDatabase.destroy(db)
            verdicts, _ = run_check(copy, base=sources["placed"])
        except (FaultError, subprocess.TimeoutExpired) as error:
            print(f"FAIL case {name}: {error}")
            failed += 1
            continue
        verdict, line = verdicts.get("spare count pass", ("missing", "no verdict"))
        good = verdict == expected
        print(f"{'PASS' if good else 'FAIL'} case {name} ({description}): spare count pass {verdict}, expected {expected}")
        print(f"    {line}")
        passed += good
        failed += not good

print(f"{passed} passed, {failed} failed")
sys.exit(0 if failed == 0 and passed else 1)
