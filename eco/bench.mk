# ECO REVISIONS
# Each revision is a copy of the frozen sources under build/ with its patch from eco/ applied. Its cases
# are written there by the patched generator and are not committed.
ECO_SOURCES = eco-a-source eco-b-source
ECO_BENCHES = eco-a-bench eco-b-bench
ECO_FUNCTIONS = eco-a-function eco-b-function
ECO_CORES ?= 2

.PHONY: $(ECO_SOURCES) $(ECO_BENCHES) $(ECO_FUNCTIONS)

$(ECO_SOURCES): eco-%-source:
	rm -rf build/eco_$*/src
	mkdir -p build/eco_$*/src/doc
	cp -r rtl model tb tests design.json build/eco_$*/src/
	cp doc/interface.rst build/eco_$*/src/doc/
	patch -d build/eco_$*/src -p1 --batch --forward --no-backup-if-mismatch < eco/eco_$*.patch
	rm -f build/eco_$*/src/tests/cases/*.cfg build/eco_$*/src/tests/cases/*.win \
	    build/eco_$*/src/tests/cases/*.me build/eco_$*/src/tests/cases/*.out
	$(PYTHON) build/eco_$*/src/model/gen_cases.py
	cd build/eco_$*/src && $(PYTHON) -m unittest discover -s model
	$(PYTHON) eco/design_copy.py build/eco_$*/src

# The revision's sign-off configuration names build/eco_R/src/design.json as its design.
$(ECO_BENCHES): eco-%-bench: eco-%-source
	signoff run $(or $(ECO_CONFIG),signoff/bbe_eco_$*.toml) --only bench --out build/signoff/eco_$*-bench -j $(ECO_CORES)

$(ECO_FUNCTIONS): eco-%-function: eco-%-source
	signoff run $(or $(ECO_CONFIG),signoff/bbe_eco_$*.toml) --only design,bench,coverage,mutants \
	    --out build/signoff/eco_$*-function -j $(ECO_CORES)
