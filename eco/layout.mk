# LAYOUT OF THE FUNCTIONAL ECOS
# Each revision starts from the routed base (ECO_BASE, the output of make final) and its patched sources
# (eco-a-source, eco-b-source; ECO_SOURCE= takes the sources as they stand). The patched RTL is
# synthesized by the base's own script and compared with the base netlist register by register, and the
# changed cones are copied into a copy of the base database, on spare cells where they fit. Only the
# touched nets are routed again. ECO_BASE_TARGET= leaves the base as it stands. Both revisions may be
# laid out side by side, with ECO_THREADS each.
ECO_BASE ?= build/bbe
ECO_THREADS ?= 4
# Revisions that change metal and via layers only, on the base's spare cells (flow/eco_metal.tcl). Any
# other revision is an all-layer change (flow/eco_route.tcl), and those in ECO_REPAIR may go on to the
# repair stage when their routed database misses an electrical limit or setup. ECO B's metal-only form
# missed the flag path's setup in its attempts (README, Open items), so it stays an all-layer change.
ECO_METAL ?= a
ECO_REPAIR ?= b
ECO_ROOT ?= build
ECO_BASE_TARGET ?= final
ECO_SOURCE ?= yes

eco_rtl = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# $(1) is the revision's letter, $(2) its folder name.
define eco_revision
eco_$(1)_build = $(ECO_ROOT)/$(2)
eco_$(1)_script = $(if $(filter $(1),$(ECO_METAL)),flow/eco_metal.tcl,flow/eco_route.tcl)
eco_$(1)_env = BUILD=$$(eco_$(1)_build) DESIGN=$$(eco_$(1)_build)/src/design.json ECO_BASE=$(ECO_BASE) \
    ECO_MODE=$(if $(filter $(1),$(ECO_METAL)),metal,all)

eco-$(1)-synth: $(if $(ECO_SOURCE),eco-$(1)-source)
	$$(eco_$(1)_env) $$(STAGE) synth --design top files clocks \
	    --inputs $$(call eco_rtl,$$(eco_$(1)_build)/src/design.json) flow/synth.tcl flow/settings.py --settings kit synthesis \
	    --outputs $$(eco_$(1)_build)/synth.v -- yosys -q -c flow/synth.tcl

# Both netlists are read as synthesis wrote them, so that the comparison sees registers by their names.
eco-$(1)-netlists: eco-$(1)-synth $(ECO_BASE_TARGET)
	$$(eco_$(1)_env) ECO_NETLIST=$$(eco_$(1)_build)/synth.v ECO_NETLIST_DB=$$(eco_$(1)_build)/netlist_patched.odb \
	    $$(STAGE) netlist_patched --after synth --inputs flow/eco_import.tcl $$(TCL) --settings kit \
	    --outputs $$(eco_$(1)_build)/netlist_patched.odb -- $$(OPENROAD) flow/eco_import.tcl
	$$(eco_$(1)_env) ECO_NETLIST=$(ECO_BASE)/synth.v ECO_NETLIST_DB=$$(eco_$(1)_build)/netlist_base.odb \
	    $$(STAGE) netlist_base --inputs $(ECO_BASE)/synth.v flow/eco_import.tcl $$(TCL) --settings kit \
	    --outputs $$(eco_$(1)_build)/netlist_base.odb -- $$(OPENROAD) flow/eco_import.tcl

eco-$(1)-patch: eco-$(1)-netlists
	$$(eco_$(1)_env) $$(STAGE) eco_patch --after netlist_patched netlist_base \
	    --inputs $(ECO_BASE)/6_final.odb flow/eco_patch.py $$(PY) --settings kit scan eco \
	    --outputs $$(eco_$(1)_build)/eco_edits.tcl -- $$(ODB) flow/eco_patch.py

# The revision's routed database takes the name of the base's postroute output, so that the base's own
# final stage writes its views and reports. A revision in ECO_REPAIR whose routes are clean but which
# misses an electrical limit or setup goes on to the repair stage, which the routing stage's verdict
# file tells.
eco-$(1)-route: eco-$(1)-patch
	$$(eco_$(1)_env) THREADS=$(ECO_THREADS) $$(STAGE) eco_route --after eco_patch \
	    --inputs $(addprefix $(ECO_BASE)/,6_final.odb 6_final_slow.spef 6_final_fast.spef 6_final_typical.spef) \
	    $$(eco_$(1)_script) flow/reroute.tcl $$(TCL) $$(SDC) \
	    --settings kit placement routing parasitics views timing eco --timeout 10800 \
	    --outputs $$(eco_$(1)_build)/13_postroute_unchecked.odb $$(eco_$(1)_build)/reports/eco_route_verdict.txt \
	    -- $(if $(filter $(1),$(ECO_REPAIR)),env ECO_REPAIRABLE=1) $$(OPENROAD) $$(eco_$(1)_script)

# Repair of the misses that the routing stage handed over, on its extraction (flow/eco_repair.tcl).
eco-$(1)-repair: eco-$(1)-route
	$(if $(filter $(1),$(ECO_REPAIR)),$$(eco_$(1)_env) THREADS=$(ECO_THREADS) $$(STAGE) eco_repair --after eco_route \
	    --inputs $$(eco_$(1)_build)/13_postroute_unchecked.odb $$(eco_$(1)_build)/reports/eco_route_verdict.txt \
	    flow/eco_repair.tcl flow/reroute.tcl $$(TCL) $$(SDC) \
	    --settings kit placement routing parasitics timing eco postroute --timeout 10800 \
	    --outputs $$(eco_$(1)_build)/13_postroute.odb -- $$(OPENROAD) flow/eco_repair.tcl,@true)

eco-$(1)-final: eco-$(1)-repair
	$$(eco_$(1)_env) $$(STAGE) final --after $(if $(filter $(1),$(ECO_REPAIR)),eco_repair,eco_route) --inputs flow/final.tcl $$(TCL) $$(SDC) --settings kit grid parasitics views timing \
	    --outputs $$(eco_$(1)_build)/6_final.odb $$(eco_$(1)_build)/6_final.def $$(eco_$(1)_build)/6_final.spef \
	    -- $$(OPENROAD) flow/final.tcl

eco-$(1)-gds: eco-$(1)-final
	$$(eco_$(1)_env) $$(STAGE) gds --after final --inputs flow/gds.py $$(PY) --settings kit views \
	    --outputs $$(eco_$(1)_build)/6_final.gds -- $$(KLAYOUT_PYTHON) flow/gds.py

# The revision's hand-off views, as make views writes the base's.
eco-$(1)-views: eco-$(1)-gds
	$$(MAKE) views BUILD=$$(eco_$(1)_build) VIEWS_AFTER=

eco-$(1)-layout: eco-$(1)-views
	cat $$(eco_$(1)_build)/reports/eco_summary.txt

.PHONY: eco-$(1)-synth eco-$(1)-netlists eco-$(1)-patch eco-$(1)-route eco-$(1)-repair eco-$(1)-final eco-$(1)-gds eco-$(1)-views eco-$(1)-layout
endef

$(eval $(call eco_revision,a,eco_a))
$(eval $(call eco_revision,b,eco_b))

eco-layout: eco-a-layout eco-b-layout

.PHONY: eco-layout
