import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="The worst path of each timing report, without its clock tree stages.")
parser.add_argument("reports", nargs="+", help="TITLE=REPORT pairs")
parser.add_argument("--heading", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Clock tree stages are buffers of the trunk, the bays and the tree builder.
clock_stage = re.compile(r"(clock_trunk|clock_bay|clock_tap|clock_pad|clkbuf_|clock_split)")

sections = [arguments.heading, ""]
for pair in arguments.reports:
    title, _, name = pair.partition("=")
    text = Path(name).read_text() if Path(name).is_file() else ""
    paths = []
    for start in [match.start() for match in re.finditer(r"^Startpoint:", text, re.MULTILINE)]:
        match = re.compile(r"^\s*(-?[\d.]+)\s+slack", re.MULTILINE).search(text, start)
        if match:
            paths.append((float(match.group(1)), start, text.find("\n", match.end())))
    if not paths:
        sys.exit(f"path_excerpt: no path in {name}")
    _, start, end = min(paths)
    lines = [line for line in text[start:end].splitlines() if not clock_stage.search(line)]
    sections += [title.upper(), *lines, ""]
Path(arguments.out).write_text("\n".join(sections))
