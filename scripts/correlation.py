import argparse
import csv
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser(description="The flow's slack on its worst endpoints against sign-off's on the same endpoints.")
parser.add_argument("endpoints", help="final_endpoints.tsv of the final stage")
parser.add_argument("timing", help="sign-off's timing folder of one mode (OUT/timing/func)")
parser.add_argument("--count", type=int, default=20, help="worst endpoints of each check and corner")
parser.add_argument("--tolerance", type=float, default=0.02, help="largest difference allowed, in ns")
parser.add_argument("--out", help="table to write")
arguments = parser.parse_args()

settings = tomllib.loads((Path(__file__).parent.parent / "flow" / "settings.toml").read_text())
corner_names = settings["kit"]["corners"]


def plain(name):
    return name.replace("\\", "")


# FLOW
flow = {}
with open(arguments.endpoints) as file:
    for row in csv.DictReader(file, delimiter="\t"):
        key = (row["check"], row["corner"])
        flow.setdefault(key, {})
        endpoint = plain(row["endpoint"])
        slack = float(row["slack_ns"])
        flow[key][endpoint] = min(slack, flow[key].get(endpoint, slack))

# SIGN-OFF
problems = []
lines = []
worst_difference = 0.0
for (check, corner), endpoints in sorted(flow.items()):
    table = Path(arguments.timing) / corner_names[corner] / "sta.tsv"
    if not table.is_file():
        problems.append(f"no sign-off timing table {table}")
        continue
    signoff = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != check:
            continue
        if len(fields) < 6:
            problems.append(f"{table}: unreadable line {line!r}")
            continue
        endpoint = plain(fields[5])
        slack = float(fields[4])
        signoff[endpoint] = min(slack, signoff.get(endpoint, slack))
    if not signoff:
        problems.append(f"{table}: no {check} slack")
        continue
    lines.append(f"\n{check} at {corner}: {'endpoint':70s} {'flow':>8s} {'sign-off':>8s} {'diff':>7s}")
    for endpoint, slack in sorted(endpoints.items(), key=lambda item: item[1])[:arguments.count]:
        if endpoint not in signoff:
            problems.append(f"{check} {corner}: {endpoint} has no sign-off slack")
            continue
        difference = slack - signoff[endpoint]
        worst_difference = max(worst_difference, abs(difference))
        lines.append(f"{'':14s}{endpoint:70s} {slack:8.3f} {signoff[endpoint]:8.3f} {difference:+7.3f}")
        if abs(difference) > arguments.tolerance:
            problems.append(f"{check} {corner}: {endpoint} differs by {difference:+.3f} ns")

report = "\n".join(lines) + f"\n\nlargest difference {worst_difference:.3f} ns over {len(flow)} checks and corners\n"
if arguments.out:
    Path(arguments.out).write_text(report)
print(report)
if not flow:
    problems.append(f"{arguments.endpoints} holds no endpoints")
for problem in problems:
    print(f"correlation: {problem}", file=sys.stderr)
sys.exit(1 if problems else 0)
