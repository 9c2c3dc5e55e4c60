DESIGN ?= design.json
BUILD ?= build/bbe
THREADS ?= 4
export DESIGN BUILD THREADS

PYTHON ?= python3
OPENROAD = openroad -no_init -exit
ODB = openroad -python -exit
STAGE = $(PYTHON) flow/stage.py
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SDC = constraints/bbe_func.sdc constraints/bbe_shift.sdc constraints/bbe_common.sdc /opt/signoff/sdc.tcl
TCL = flow/common.tcl flow/settings.py
PY = flow/settings.py

.PHONY: flow synth import scan floorplan macros pins grid place stitch resize shift report image ci-flow

flow: report image

# SYNTHESIS
synth:
	$(STAGE) synth --design top files clocks --inputs $(RTL) flow/synth.tcl flow/settings.py --settings kit synthesis \
	    --outputs $(BUILD)/synth.v -- yosys -q -c flow/synth.tcl

import: synth
	$(STAGE) import --after synth --inputs flow/import.tcl $(TCL) --settings kit \
	    --outputs $(BUILD)/1_synth.odb -- $(OPENROAD) flow/import.tcl

scan: import
	$(STAGE) scan --after import --inputs flow/scan.py $(PY) --settings scan --outputs $(BUILD)/2_scan.odb -- $(ODB) flow/scan.py

# FLOORPLAN
floorplan: scan
	$(STAGE) floorplan --after scan --inputs flow/floorplan.py $(PY) --settings kit floorplan \
	    --outputs $(BUILD)/3_floorplan.odb -- $(ODB) flow/floorplan.py

macros: floorplan
	$(STAGE) macros --after floorplan --inputs flow/macros.py $(PY) --settings macros bays \
	    --outputs $(BUILD)/4_macros.odb -- $(ODB) flow/macros.py

pins: macros
	$(STAGE) pins --after macros --inputs flow/pins.py flow/pin_order.txt $(PY) --settings pins macros bays \
	    --outputs $(BUILD)/5_pins.odb -- $(ODB) flow/pins.py

grid: pins
	$(STAGE) grid --after pins --inputs flow/grid.tcl $(TCL) --settings kit grid \
	    --outputs $(BUILD)/6_grid.odb -- $(OPENROAD) flow/grid.tcl

# PLACEMENT
place: grid
	$(STAGE) place --after grid --inputs flow/place.tcl $(TCL) $(SDC) --settings kit placement \
	    --outputs $(BUILD)/7_global.odb -- $(OPENROAD) flow/place.tcl

stitch: place
	$(STAGE) stitch --after place --inputs flow/stitch.py $(PY) --settings scan \
	    --outputs $(BUILD)/8_stitch.odb -- $(ODB) flow/stitch.py

resize: stitch
	$(STAGE) resize --after stitch --inputs flow/resize.tcl $(TCL) $(SDC) --settings kit placement \
	    --outputs $(BUILD)/9_placed.odb -- $(OPENROAD) flow/resize.tcl

# REPORTS
# Shift mode is only read and checked here; its timing waits for the clock tree.
shift: resize
	$(STAGE) shift --after resize --inputs flow/report.tcl $(TCL) $(SDC) --settings kit placement \
	    -- env MODE=shift $(OPENROAD) flow/report.tcl

report: shift
	$(STAGE) report --after resize --inputs flow/report.tcl $(TCL) $(SDC) --settings kit placement timing \
	    --outputs $(BUILD)/reports/summary.txt -- env MODE=func $(OPENROAD) flow/report.tcl

# The picture is drawn off screen; Qt wants a private runtime folder.
image: resize
	mkdir -p -m 700 $(BUILD)/runtime
	$(STAGE) image --after resize --inputs flow/image.tcl $(TCL) --outputs $(BUILD)/layout.png -- \
	    env QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD)/runtime) $(OPENROAD) flow/image.tcl

# CI
# The flow through placement, sign-off's early checks on the placed database and the floorplan targets.
# Both checks run, so that one failure does not hide the other.
ci-flow: report image
	status=0; \
	signoff run signoff/bbe.toml --early $(BUILD)/9_placed.odb || status=1; \
	$(ODB) scripts/check_floorplan.py $(BUILD)/9_placed.odb || status=1; \
	exit $$status

# The model's own checks, sign-off's function group on the RTL and bench, then the flow through placement.
ci-function:
	$(PYTHON) -m unittest discover -s model
	signoff run signoff/bbe.toml --only lock,design,bench,mutants --out build/signoff/function

ci: ci-function ci-flow

.PHONY: ci ci-function
