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

.PHONY: flow synth import scan floorplan macros pins grid place spares ties stitch resize cts grepair groute route extract postroute final gds shift report image image-routed congestion views ci-flow

flow: report image gds image-routed congestion views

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
	$(STAGE) place --after grid --inputs flow/place.tcl $(TCL) $(SDC) --settings kit placement parasitics \
	    --outputs $(BUILD)/7_global.odb -- $(OPENROAD) flow/place.tcl

# Spare gates and scan flops join the bays before the chains are stitched, so that the flops are in them.
spares: place
	$(STAGE) spares --after place --inputs flow/spares.py $(PY) --settings spares scan \
	    --outputs $(BUILD)/7_spares.odb -- $(ODB) flow/spares.py

ties: spares
	$(STAGE) ties --after spares --inputs flow/ties.py $(PY) --settings ties \
	    --outputs $(BUILD)/7_ties.odb -- $(ODB) flow/ties.py

stitch: ties
	$(STAGE) stitch --after ties --inputs flow/stitch.py $(PY) --settings scan \
	    --outputs $(BUILD)/8_stitch.odb -- $(ODB) flow/stitch.py

resize: stitch
	$(STAGE) resize --after stitch --inputs flow/resize.tcl flow/mask.tcl $(TCL) $(SDC) --settings kit placement timing parasitics \
	    --outputs $(BUILD)/9_placed.odb -- $(OPENROAD) flow/resize.tcl

# CLOCK TREE
# The tree and the routing stages take more threads than the rest.
ROUTE_THREADS ?= 6

cts: resize
	THREADS=$(ROUTE_THREADS) $(STAGE) cts --after resize --inputs flow/cts.tcl flow/clock.tcl flow/mask.tcl $(TCL) $(SDC) --settings kit placement clock timing parasitics \
	    --outputs $(BUILD)/10_cts.odb -- $(OPENROAD) flow/cts.tcl

# ROUTING
grepair: cts
	THREADS=$(ROUTE_THREADS) $(STAGE) grepair --after cts --inputs flow/grepair.tcl flow/routing.tcl flow/mask.tcl $(TCL) $(SDC) \
	    --settings kit placement routing clock timing parasitics --outputs $(BUILD)/11_repaired.odb -- $(OPENROAD) flow/grepair.tcl

groute: grepair
	THREADS=$(ROUTE_THREADS) $(STAGE) groute --after grepair --inputs flow/groute.tcl flow/routing.tcl flow/diodes.tcl $(TCL) $(SDC) --settings kit placement routing parasitics \
	    --outputs $(BUILD)/11_groute.odb -- $(OPENROAD) flow/groute.tcl

route: groute
	THREADS=$(ROUTE_THREADS) $(STAGE) route --after groute --inputs flow/route.tcl $(TCL) --settings kit routing --timeout 10800 \
	    --outputs $(BUILD)/12_route.odb -- $(OPENROAD) flow/route.tcl

# REPAIR ON THE ROUTED DATABASE
# Extraction runs in a session of its own, since it leaves wires that detailed_route cannot read.
extract: route
	$(STAGE) extract --after route --inputs flow/extract.tcl $(TCL) --settings views \
	    --outputs $(BUILD)/12_route.spef -- $(OPENROAD) flow/extract.tcl

postroute: extract
	THREADS=$(ROUTE_THREADS) $(STAGE) postroute --after extract --inputs flow/postroute.tcl flow/reroute.tcl flow/mask.tcl $(TCL) $(SDC) \
	    --settings kit placement parasitics routing views timing postroute --timeout 10800 \
	    --outputs $(BUILD)/13_postroute.odb -- $(OPENROAD) flow/postroute.tcl

# FINAL VIEWS
final: postroute
	$(STAGE) final --after postroute --inputs flow/final.tcl $(TCL) $(SDC) --settings kit grid parasitics views timing \
	    --outputs $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.spef -- $(OPENROAD) flow/final.tcl

# The stream-out runs in a Python that has the klayout module.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

gds: final
	$(STAGE) gds --after final --inputs flow/gds.py $(PY) --settings kit views \
	    --outputs $(BUILD)/6_final.gds -- $(KLAYOUT_PYTHON) flow/gds.py

# HAND-OFF VIEWS
# Everything goes to $(BUILD)/views. A session for each corner writes its timing model and SPEF, the slow
# one also the abstract, netlist and GDS, and a session for each mode then writes its SDC. The views hash
# the revision's final files, so an ECO revision, built by its own stages, names none:
# make views BUILD=build/eco_a VIEWS_AFTER=
CORNERS = slow fast typical
MODES = func shift
VIEWS_AFTER ?= gds
REVISION = $(addprefix $(BUILD)/6_final.,odb v spef gds)

views: $(addprefix views-,$(CORNERS)) $(addprefix views-sdc-,$(MODES))

$(addprefix views-,$(CORNERS)): views-%: $(VIEWS_AFTER)
	$(STAGE) views-$* --inputs flow/views.tcl $(TCL) $(SDC) $(REVISION) --settings kit parasitics \
	    --outputs $(BUILD)/views/bbe_$*.lib $(BUILD)/views/bbe_$*.spef -- env CORNER=$* $(OPENROAD) flow/views.tcl

$(addprefix views-sdc-,$(MODES)): views-sdc-%: views-slow
	$(STAGE) views-sdc-$* --after views-slow --inputs flow/views_sdc.tcl $(TCL) $(SDC) --settings kit \
	    --outputs $(BUILD)/views/bbe_$*.sdc -- env MODE=$* $(OPENROAD) flow/views_sdc.tcl

# REPORTS
# Shift mode is only read and checked here; its timing waits for the clock tree.
shift: resize
	$(STAGE) shift --after resize --inputs flow/report.tcl $(TCL) $(SDC) --settings kit placement parasitics \
	    -- env MODE=shift $(OPENROAD) flow/report.tcl

report: shift
	$(STAGE) report --after resize --inputs flow/report.tcl $(TCL) $(SDC) --settings kit placement timing parasitics \
	    --outputs $(BUILD)/reports/summary.txt -- env MODE=func $(OPENROAD) flow/report.tcl

# The pictures are drawn off screen; Qt wants a private runtime folder.
PICTURE = env QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD)/runtime)

image: resize
	mkdir -p -m 700 $(BUILD)/runtime
	$(STAGE) image --after resize --inputs flow/image.tcl $(TCL) --outputs $(BUILD)/layout.png -- \
	    $(PICTURE) IMAGE_DB=$(BUILD)/9_placed.odb IMAGE_FILE=$(BUILD)/layout.png $(OPENROAD) flow/image.tcl

# Route guides against free tracks, in each global-routing cell.
congestion: groute
	$(STAGE) congestion --after groute --inputs scripts/congestion.py --outputs $(BUILD)/congestion.png -- \
	    $(ODB) scripts/congestion.py $(BUILD)/11_groute.odb --out $(BUILD)/congestion.png --report $(BUILD)/reports/congestion.txt --spares

image-routed: final
	mkdir -p -m 700 $(BUILD)/runtime
	$(STAGE) image-routed --after final --inputs flow/image.tcl $(TCL) --outputs $(BUILD)/routed.png -- \
	    $(PICTURE) IMAGE_DB=$(BUILD)/6_final.odb IMAGE_FILE=$(BUILD)/routed.png $(OPENROAD) flow/image.tcl

# REVISIONS
include $(wildcard eco/*.mk)

# SIGN-OFF
# The whole run, from a clean checkout to GDS and both ECO revisions, then for each revision the sign-off
# command and the project's own checks on its final database. Each check runs even when another fails.
# Pass SIGNOFF_FLAGS=--record to renew runs/signoff.csv. The ECO revisions keep the base's scan chains.
# Once the base is built, the three revisions go side by side: the base's sign-off while both ECOs are
# laid out, each ECO's sign-off once its layout is done.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 8
# The antenna rules on the GDS with macros, a driver or diode counted from the metal that joins it
# (scripts/antenna_strict.py), run beside the sign-off command; they take about half an hour a revision.
ANTENNA_THREADS ?= 4
TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
SIGNOFF_REVISIONS = bbe bbe_eco_a bbe_eco_b
revision_folder_bbe = $(BUILD)
revision_folder_bbe_eco_a = $(eco_a_build)
revision_folder_bbe_eco_b = $(eco_b_build)
revision_layout_bbe_eco_a = eco-a-layout
revision_layout_bbe_eco_b = eco-b-layout

signoff: flow
	$(MAKE) -k -j 3 $(addprefix signoff-,$(SIGNOFF_REVISIONS))

# The skew check reads sign-off's own extraction, under the names that it expects.
# An ECO revision that cannot be built leaves its sign-off without files, which fails it.
$(addprefix signoff-,$(SIGNOFF_REVISIONS)): signoff-%:
	status=0; \
	$(if $(revision_layout_$*),$(MAKE) $(revision_layout_$*) || status=1;) \
	name=$*; folder=$(revision_folder_$*); out=build/signoff/$$name; work=build/scripts/$$name; \
	echo "== $$name"; \
	mkdir -p $$work; \
	$(PYTHON) scripts/antenna_strict.py $$folder/6_final.gds --top $(TOP) --work $$work/antenna_strict \
	    --threads $(ANTENNA_THREADS) > $$work/antenna_strict.txt 2>&1 & antenna=$$!; \
	signoff run signoff/$$name.toml --out $$out -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(ODB) scripts/check_floorplan.py $$folder/6_final.odb $(if $(revision_layout_$*),--base $(ECO_BASE)/6_final.odb) || status=1; \
	$(PYTHON) scripts/scan_shift.py $$folder/6_final.odb --chains $(BUILD)/scan_chains.json \
	    --work $$work/scan_shift || status=1; \
	$(PYTHON) scripts/four_state.py $$folder/6_final.v --work $$work/four_state || status=1; \
	mkdir -p $$folder/spef; \
	ln -sf $(CURDIR)/$$out/parasitics/slow_1p08V_125C.spef $$folder/spef/slow.spef; \
	ln -sf $(CURDIR)/$$out/parasitics/fast_1p32V_m40C.spef $$folder/spef/fast.spef; \
	$(PYTHON) scripts/clock_skew.py $$folder/6_final.odb --spef $$folder/spef --work $$work/clock_skew || status=1; \
	$(PYTHON) scripts/correlation.py $$folder/reports/final_endpoints.tsv $$out/timing/func \
	    --out $$folder/reports/correlation.txt || status=1; \
	$(PYTHON) scripts/sram_pins.py $$out/timing --out $$folder/reports/sram_pins.txt || status=1; \
	wait $$antenna || status=1; \
	cat $$work/antenna_strict.txt; \
	echo "== $$name: project checks and sign-off exit $$status"; \
	exit $$status

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_REVISIONS))

# CI
# The flow through placement, sign-off's early checks on the placed database and the floorplan targets.
# Both checks run, so that one failure does not hide the other.
ci-flow: report image
	status=0; \
	signoff run signoff/bbe.toml --early $(BUILD)/9_placed.odb || status=1; \
	$(ODB) scripts/check_floorplan.py $(BUILD)/9_placed.odb || status=1; \
	exit $$status

# The model's own checks, sign-off's function group on the RTL and bench (coverage from RTL freeze on),
# then the flow through placement.
ci-function:
	$(PYTHON) -m unittest discover -s model
	signoff run signoff/bbe.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# The strict antenna check, seen to fail on a drawn bad input and to pass on two good ones.
ci-antenna:
	$(KLAYOUT_PYTHON) scripts/antenna_strict_faults.py --work build/antenna_faults

ci: ci-function ci-flow ci-antenna

.PHONY: ci ci-function ci-antenna
