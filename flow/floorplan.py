import math
import os
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).parent))
import settings

config = settings.load()
plan = config["floorplan"]
build = Path(os.environ["BUILD"])
db = odb.dbDatabase.create()
odb.read_db(db, str(build / "2_scan.odb"))
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()
site = next(site for lib in db.getLibs() for site in lib.getSites() if site.getName() == config["kit"]["site"])
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu

# MEASURED AREA
cell_area = macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu**2
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area

# OUTLINE
# Margins are whole sites across and whole horizontal tracks (0.42 um) up, so that rows and tracks share the grid.
margin_x = math.ceil(plan["margin"] / site_width) * site_width
margin_y = math.ceil(plan["margin"] / 0.42) * 0.42
aspect = plan["aspect"]
notes = []
if plan["die"]:
    die_width, die_height = plan["die"]
    rows = math.floor((die_height - 2 * margin_y) / row_height)
    notes.append("outline fixed in the settings")
else:
    # (aspect * H - 2 mx) (H - 2 my) = A, solved for the die height H
    core_target = (cell_area + macro_area) / plan["utilization"]
    a = aspect
    b = -(2 * margin_x + 2 * aspect * margin_y)
    c = 4 * margin_x * margin_y - core_target
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    rows = round((height - 2 * margin_y) / row_height)
    if rows < plan["min_rows"]:
        notes.append(f"departure: the measured area gives {rows} rows, below the {plan['min_rows']} that the standing macros need")
        rows = plan["min_rows"]
    die_height = rows * row_height + 2 * margin_y
    die_width = aspect * die_height

core_height = rows * row_height
sites = math.floor((die_width - 2 * margin_x) / site_width)
core_width = sites * site_width


def to_dbu(value):
    return int(round(value * dbu))


block.setDieArea(odb.Rect(0, 0, to_dbu(die_width), to_dbu(die_height)))
core = odb.Rect(to_dbu(margin_x), to_dbu(margin_y), to_dbu(margin_x + core_width), to_dbu(margin_y + core_height))
block.setCoreArea(core)

# ROWS
for row in list(block.getRows()):
    odb.dbRow_destroy(row)
for index in range(rows):
    orient = "R0" if index % 2 == 0 else "MX"
    odb.dbRow_create(block, f"ROW_{index}", site, core.xMin(), core.yMin() + index * site.getHeight(), orient, "HORIZONTAL",
                     sites, site.getWidth())

# TRACKS
# Metal1 to Metal5 take the cells' own grid (0.48 um across, 0.42 um up), whatever the LEF pitch, so pins sit on tracks.
for grid in list(block.getTrackGrids()):
    odb.dbTrackGrid_destroy(grid)
die = block.getDieArea()
pitches = {f"Metal{index}": (0.48, 0.42, 0.0) for index in range(1, 6)}
pitches["TopMetal1"] = (2.28, 2.28, 1.64)
for name, (pitch_x, pitch_y, offset) in pitches.items():
    grid = odb.dbTrackGrid_create(block, tech.findLayer(name))
    step_x, step_y, start = to_dbu(pitch_x), to_dbu(pitch_y), to_dbu(offset)
    grid.addGridPatternX(start, (die.xMax() - start) // step_x + 1, step_x)
    grid.addGridPatternY(start, (die.yMax() - start) // step_y + 1, step_y)

# The cell area measured here is kept in the database, so that later checks can hold the outline to it.
for name, value in (("floorplan_cell_area_um2", cell_area), ("floorplan_macro_area_um2", macro_area)):
    existing = odb.dbDoubleProperty_find(block, name)
    if existing:
        odb.dbProperty_destroy(existing)
    odb.dbDoubleProperty_create(block, name, value)
if notes and notes[0].startswith("departure"):
    odb.dbStringProperty_create(block, "floorplan_departure", notes[0])

# REPORT
core_area = core_width * core_height
lines = [
    f"cell area um2        {cell_area:12.1f}",
    f"macro area um2       {macro_area:12.1f}",
    f"die um               {die_width:.3f} x {die_height:.3f}",
    f"core um              {core_width:.3f} x {core_height:.3f} at ({margin_x:.2f}, {margin_y:.2f})",
    f"rows                 {rows}",
    f"utilization          {100 * (cell_area + macro_area) / core_area:.2f} %",
] + notes
(build / "reports" / "floorplan.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))

odb.write_db(db, str(build / "3_floorplan.odb"))
