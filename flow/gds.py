import json
import os
import sys
from pathlib import Path

import klayout.db as kdb

sys.path.insert(0, str(Path(__file__).parent))
import settings

config = settings.load()
views = config["views"]
lefs, _ = settings.kit_files(config)
build = Path(os.environ["BUILD"])
top = json.loads(Path(os.environ["DESIGN"]).read_text())["top"]

# READ THE DEF
# The LEF and map paths are given in full. The kit's .lyt names them relative to the DEF's folder, and
# a DEF read from any other folder then loses its vias with only a warning.
technology = kdb.Technology()
technology.load(views["klayout_tech"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = str(Path(views["layer_map"]).resolve())
lefdef.lef_files = [str(Path(name).resolve()) for name in lefs]
lefdef.read_lef_with_def = False
missing = [name for name in lefdef.lef_files + [lefdef.map_file] if not Path(name).is_file()]
if missing:
    sys.exit(f"gds: missing {missing}")

layout = kdb.Layout()
layout.read(str(build / "6_final.def"), options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: the DEF has no cell {top}")

# MERGE THE CELLS
# Every cell but the top and the generated vias is an abstract from the LEF. It is emptied, and the
# kit's GDS fills it in by name.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
macro_gds = [str(Path(views["macro_gds"]) / f"{name}.gds") for name in config["kit"]["macros"]]
for name in [views["cell_gds"]] + macro_gds:
    layout.read(name)

result = kdb.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)

# CHECKS
# Every cell that the top places must have a layout. Some SRAM edge cells are empty in the kit's own
# GDS, so cells deeper down are not judged.
problems = []
placed = {result.cell(instance.cell_index).name for instance in result_top.each_inst()}
empty = sorted(name for name in placed if result.cell(name).is_empty())
if empty:
    problems.append(f"{len(empty)} placed cells have no layout, for example {empty[:5]}")
orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
if orphans:
    problems.append(f"orphan cells {orphans[:5]}")

# Routing vias are drawn in the top cell and its VIA_ cells; none of them means that the LEF vias
# were not found.
counts = {}
vias = [instance for instance in result_top.each_inst() if result.cell(instance.cell_index).name.startswith("VIA_")]
for name, number in (("Via1", 19), ("Via2", 29), ("Via3", 49), ("Via4", 66)):
    index = result.find_layer(number, 0)
    counts[name] = 0
    if index is not None:
        counts[name] = result_top.shapes(index).size() + sum(
            result.cell(instance.cell_index).shapes(index).size() * instance.size() for instance in vias)
    if not counts[name]:
        problems.append(f"no {name} shapes")

result.write(str(build / "6_final.gds"))
print(f"gds: {sum(1 for _ in result.each_cell())} cells, vias {counts}")
if problems:
    sys.exit("gds: " + "; ".join(problems))
