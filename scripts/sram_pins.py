import argparse
import re
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser(description="Sign-off's worst setup and hold slack at the SRAM input pins, by pin group, mode and corner.")
parser.add_argument("timing", help="sign-off's timing folder (OUT/timing)")
parser.add_argument("--modes", default="func,shift")
parser.add_argument("--out", help="table to write")
arguments = parser.parse_args()

settings = tomllib.loads((Path(__file__).parent.parent / "flow" / "settings.toml").read_text())
corner_names = settings["kit"]["corners"]

# Endpoints such as u_bank_w2.u_sram/A_DIN[63] fall into groups by pin name without the bit.
sram_pin = re.compile(r"^(u_bank_\w+)\.u_sram/(A_\w+?)(\[\d+\])?$")
# The bit masks are tied high, so they have no timing.
groups = ["A_DIN", "A_ADDR", "A_MEN", "A_WEN", "A_REN"]

problems = []
lines = [f"{'mode':6s} {'corner':8s} {'pins':8s} {'endpoints':>9s} {'setup (ns)':>10s} {'hold (ns)':>10s}  worst hold endpoint"]
for mode in arguments.modes.split(","):
    for corner in ("slow", "typical", "fast"):
        table = Path(arguments.timing) / mode / corner_names[corner] / "sta.tsv"
        if not table.is_file():
            problems.append(f"no sign-off timing table {table}")
            continue
        worst = {}
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                problems.append(f"{table}: unreadable line {line!r}")
                continue
            match = sram_pin.match(fields[5].replace("\\", ""))
            if not match or match.group(2) not in groups:
                continue
            check, slack = fields[1], float(fields[4])
            entry = worst.setdefault(match.group(2), {"endpoints": set(), "max": None, "min": None, "min_at": ""})
            entry["endpoints"].add(match.group(0))
            if check in ("max", "min") and (entry[check] is None or slack < entry[check]):
                entry[check] = slack
                if check == "min":
                    entry["min_at"] = match.group(0)
        for group in groups:
            if group not in worst:
                problems.append(f"{mode} {corner}: no slack at any {group} pin")
                continue
            entry = worst[group]
            setup = "n/a" if entry["max"] is None else f"{entry['max']:+.3f}"
            hold = "n/a" if entry["min"] is None else f"{entry['min']:+.3f}"
            if entry["min"] is None:
                problems.append(f"{mode} {corner}: no hold slack at the {group} pins")
            lines.append(f"{mode:6s} {corner:8s} {group:8s} {len(entry['endpoints']):9d} {setup:>10s} {hold:>10s}  {entry['min_at']}")

text = "\n".join(lines) + "\n"
if arguments.out:
    Path(arguments.out).write_text(text)
print(text, end="")
for problem in problems:
    print(f"sram_pins: {problem}", file=sys.stderr)
sys.exit(1 if problems else 0)
