"""Shows scripts/antenna_strict.py failing on a bad input and passing on a good one.

Three small GDS files are drawn in the work folder: a gate of 0.13 um2 whose poly joins a 400 um2 Metal1
plate with no diffusion on the net (ratio about 3,080 against 200), the same with an n diffusion of 4 um2
joined to the plate through Metal1, and the gate with a plate of 27.06 um2 (ratio 210, which may stand).
The check must fail on the first and pass on the other two. Needs the klayout
Python module ($PYTHON_EXE).

usage: antenna_strict_faults.py --work FOLDER
"""
import argparse
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

CHECK = Path(__file__).resolve().parent / "antenna_strict.py"


def draw(path, diode, plate_top):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(layer, 0)).insert(kdb.DBox(x0, y0, x1, y1))

    box(1, 0, 0, 2, 1)              # Activ
    box(5, 0.9, -0.5, 1.03, 1.5)    # GatPoly across it: a gate of 0.13 um2
    box(5, 0.8, 1.5, 1.2, 2.0)      # poly landing
    box(6, 0.92, 1.67, 1.08, 1.83)  # Cont
    box(8, 0.8, 1.6, 1.2, 2.2)      # Metal1 on the contact
    box(8, 0, 2.2, 40 if plate_top > 5 else 10, plate_top)  # Metal1 plate
    if diode:
        box(1, 10, -4, 12, -2)      # n diffusion of 4 um2
        box(6, 10.9, -3.1, 11.06, -2.94)
        box(8, 10.5, -3.5, 11.5, 2.2)
    layout.write(str(path))


parser = argparse.ArgumentParser(prog="antenna_strict_faults.py")
parser.add_argument("--work", required=True)
args = parser.parse_args()
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
failures = []
# Each input, with the exit status and a line that the check must print, so that a run that fails for
# another reason (no report, say) does not count as the bad input caught.
CASES = (("bad", False, 12.2, 1, "results over the allowance"), ("good", True, 12.2, 0, "PASS antenna strict"),
         ("standing", False, 4.906, 0, "NOTE stands"))
for name, diode, plate_top, expected, line in CASES:
    gds = work / f"{name}.gds"
    draw(gds, diode, plate_top)
    result = subprocess.run(["python3", str(CHECK), str(gds), "--top", "TOP",
                             "--work", str(work / name), "--threads", "1"], capture_output=True, text=True)
    print(result.stdout.strip())
    verdict = ("fails" if result.returncode else "passes") + ("" if line in result.stdout else f", without '{line}'")
    good = result.returncode == expected and line in result.stdout
    if not good:
        failures.append(f"the check {verdict} on the {name} input")
    print(f"{'PASS' if good else 'FAIL'} antenna strict on the {name} input: the check {verdict}")
if failures:
    sys.exit("FAIL antenna strict faults: " + "; ".join(failures))
