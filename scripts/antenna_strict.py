"""Antenna rules on a GDS, with a driver or diode counted only from the metal that joins it.

The kit's antenna deck flags a net as protected once any diffusion joins it, through whatever metal, so
that a piece of wire that only a higher metal joins to its driver passes. Sign-off reads no metal or gate
inside a macro, and OpenROAD's check_antennas has no antenna values for the SRAMs' own wires. This check
writes a copy of the kit's deck into the work folder, changed so that each layer's ratio is taken as zero
only where diffusion of more than 0.16 um2 joins the gate through that layer and the ones below, and runs
it on the whole GDS, macros included. It fails on any result of the cumulative metal and via rules (Ant.b
to Ant.f), except a cumulative metal ratio of at most 220 against the limit of 200, which may stand and
is listed, and it fails when the deck cannot be changed, does not run, or writes no report. A result whose
ratio the report does not give counts as over.

usage: antenna_strict.py GDS --top CELL --work FOLDER [--threads N] [--timeout SECONDS]
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The three changes to the kit's deck, each of which must match.
CHANGES = [
    # no net counts as protected as a whole
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    # each layer's ratio sees the diffusion joined through that layer
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]
RULES = re.compile(r"Ant\.[b-f]")


def fail(message):
    print(f"FAIL antenna strict: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(prog="antenna_strict.py")
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=7200)
args = parser.parse_args()

# klayout takes a relative report path from the input's folder, so every path is made absolute.
gds = Path(args.gds).resolve()
if not gds.is_file():
    fail(f"{gds} is missing")
decks = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
kit_deck = decks / "antenna.drc"
if not kit_deck.is_file():
    fail(f"the kit's deck {kit_deck} is missing")
text = kit_deck.read_text()
for pattern, replacement in CHANGES:
    text, count = re.subn(pattern, replacement, text)
    if count == 0:
        fail(f"the kit's deck has no match for {pattern}")
# The copy reads the kit's rule values from the kit's folder.
text, count = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{decks}'", text)
if count != 1:
    fail("the kit's deck has no single script_dir line")

work = Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
deck = work / "antenna_strict.drc"
deck.write_text(text)
report = work / "antenna_strict.lyrdb"
report.unlink(missing_ok=True)
command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
           "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
print("running: " + " ".join(command))
try:
    with open(work / "antenna_strict.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"klayout did not end within {args.timeout} s")
if result.returncode != 0:
    fail(f"klayout exited {result.returncode} (log {work / 'antenna_strict.log'})")
if not report.is_file():
    fail(f"klayout wrote no report {report}")

root = ElementTree.parse(report).getroot()
categories = [element.findtext("name") for element in root.iter("category")]
checked = [name for name in categories if name and RULES.match(name)]
if not checked:
    fail(f"the report {report} holds no category of the rules Ant.b to Ant.f")
# Each result is a gate polygon with the ratios of its net as named values, in no fixed order. The rule's
# own value is the cumulative ratio up to its layer, under the deck's names.
SHORT = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5", "TopMetal1": "tm1",
         "TopMetal2": "tm2", "Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1",
         "TopVia2": "tv2"}


def cumulative_key(category):
    rule, _, layer = category.partition("_")
    short = SHORT.get(layer)
    if short is None or rule not in ("Ant.b", "Ant.e", "Ant.d", "Ant.f"):
        return None
    if rule in ("Ant.b", "Ant.e"):
        return "m1_ratio" if short == "m1" else f"sum_m1_{short}"
    return "sum_v1" if short == "v1" else f"sum_v1_{short}"


STANDING = 220.0
counts = {name: 0 for name in checked}
over, standing = [], []
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    if category not in counts:
        continue
    counts[category] += 1
    values = [value.text or "" for value in item.iter("value")]
    place = next((value for value in values if value.startswith("polygon")), "no polygon")
    ratios = {match.group(1): float(match.group(2)) for value in values
              for match in [re.match(r"\[#(\w+)\] float: (\S+)", value)] if match}
    ratio = ratios.get(cumulative_key(category))
    text = f"{category} ratio {'unrecorded' if ratio is None else f'{ratio:.0f}'} at {place[:80]}"
    if ratio is not None and category.startswith(("Ant.b_", "Ant.e_")) and ratio <= STANDING:
        standing.append(text)
    else:
        over.append(text)

print(f"INFO antenna strict: {len(checked)} rules read from {report}, {sum(counts.values())} results")
for text in standing:
    print(f"NOTE stands (metal ratio at most {STANDING:.0f}): {text}")
for text in over:
    print(f"  {text}")
if over:
    fail(f"{len(over)} results over the allowance on {gds}")
print(f"PASS antenna strict: no result of Ant.b to Ant.f over the allowance on {gds}")
