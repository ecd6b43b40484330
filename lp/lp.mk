# Low-power build of release 1.1 at 120 MHz: the same function, footprint and constraints
# Included by the Makefile after the grade. The build's sources are release 1.0's with the counter
# patch of release 1.1 and then the power patches in lp/patches applied, in a copy under
# build/lp/src. A nested make runs the release's recipes on them with the release's constraints,
# the build's layout settings and build/lp as its build folder.

LP_BUILD := $(BUILD)/lp
LP_SRC := $(LP_BUILD)/src
LP_PATCHES := $(ECO_PATCH) $(sort $(wildcard lp/patches/*.patch))
LP_DESIGN_JSON := lp/design.json
LP_LAYOUT := $(LP_BUILD)/$(TOP)
LP_SETTINGS := lp/settings.tcl
LP_SIGNOFF_CONFIG := signoff/$(TOP)_lp.toml
LP_CORES ?= $(ROUTE_CORES)

.PHONY: lp-src lp-synth lp-place lp-early lp-equiv lp-equiv-patches lp-layout lp-checks lp-bench \
	lp-model-check lp-power lp-views lp-compare-lef lp-lef-table lp-port-buffers signoff-lp

# Patched copy
$(LP_SRC)/applied.inputs: $(LP_PATCHES) $(ECO_SOURCES) FORCE
	$(call update_stamp,$(ECO_COPIED) $(LP_PATCHES))

$(LP_SRC)/applied: $(LP_SRC)/applied.inputs
	rm -rf $(addprefix $(LP_SRC)/,$(ECO_COPIED) tests)
	@mkdir -p $(LP_SRC)
	cp -r $(ECO_COPIED) $(LP_SRC)/
	rm -rf $(LP_SRC)/model/__pycache__
	ln -sfn $(CURDIR)/tests $(LP_SRC)/tests
	for patch in $(LP_PATCHES); do patch -p1 -s -d $(LP_SRC) < $$patch || exit 1; done
	touch $@

lp-src: $(LP_SRC)/applied

# The release's recipes with the build's files; LP_NESTED, GRADE_NESTED and ECO_NESTED keep the
# nested make from building the other releases' views
LP_MAKE = $(MAKE) --no-print-directory LP_NESTED=1 GRADE_NESTED=1 ECO_NESTED=1 BUILD=$(LP_BUILD) \
	DESIGN_JSON=$(LP_DESIGN_JSON) SIGNOFF_CONFIG=$(LP_SIGNOFF_CONFIG) \
	LAYOUT_NETLIST=$(LP_BUILD)/synth/$(TOP).v \
	LAYOUT_SETTINGS="flow/settings.tcl $(LP_SETTINGS) $(GRADE_PINS)" \
	FLOW_SETTINGS_EXTRA=$(LP_SETTINGS) LAYOUT_CORES=$(LP_CORES) ROUTE_CORES=$(LP_CORES) \
	CTS_ARGS='$(LP_CTS_ARGS)'

lp-synth: lp-src
	$(LP_MAKE) synth

lp-place: lp-synth
	$(LP_MAKE) place

# Early sign-off on the placed DEF, and equivalence of the placed netlist with the patched RTL
lp-early: lp-synth
	$(LP_MAKE) early

lp-equiv: lp-synth
	$(LP_MAKE) equiv

# Patch 1 keeps every register of release 1.1, so the netlist of release 1.1's RTL with patch 1
# alone is proved equal to release 1.1's RTL by register correspondence (tools/equiv_reference.mk).
# Patches 2 and 3 have proofs of their own (lp/formal.mk and the assertion in patch 3).
LP_GATES_BUILD := $(LP_BUILD)/gates_only
LP_GATES_SRC := $(LP_GATES_BUILD)/src
LP_GATES_PATCHES := $(ECO_PATCH) lp/patches/01_clock_gates.patch
LP_GATES_DESIGN_JSON := $(LP_GATES_BUILD)/design.json

$(LP_GATES_SRC)/applied.inputs: $(LP_GATES_PATCHES) $(ECO_SOURCES) FORCE
	$(call update_stamp,$(ECO_COPIED) $(LP_GATES_PATCHES))

$(LP_GATES_SRC)/applied: $(LP_GATES_SRC)/applied.inputs
	rm -rf $(addprefix $(LP_GATES_SRC)/,$(ECO_COPIED))
	@mkdir -p $(LP_GATES_SRC)
	cp -r $(ECO_COPIED) $(LP_GATES_SRC)/
	for patch in $(LP_GATES_PATCHES); do patch -p1 -s -d $(LP_GATES_SRC) < $$patch || exit 1; done
	touch $@

$(LP_GATES_DESIGN_JSON): $(LP_DESIGN_JSON) $(LP_GATES_SRC)/applied
	sed 's#$(LP_SRC)/#$(LP_GATES_SRC)/#g' $(LP_DESIGN_JSON) > $@

lp-equiv-patches: $(LP_GATES_DESIGN_JSON) eco-src
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(LP_GATES_DESIGN_JSON) SYNTH_DIR=$(LP_GATES_BUILD)/synth
	$(MAKE) --no-print-directory lp-equiv-release LP_BUILD=$(LP_GATES_BUILD)

# Clock tree, routing, GDS and views
lp-layout: lp-synth
	$(LP_MAKE) backend

lp-views: lp-layout

ifndef LP_NESTED
ifndef GRADE_NESTED
ifndef ECO_NESTED
views: lp-views
endif
endif
endif

# Own checks on the build's layout and netlists
lp-checks: lp-layout
	$(LP_MAKE) layout-checks checks-route checks-views checks-sim checks-sim-final

# Every cell on a port's net within reach of the port's pin
lp-port-buffers: lp-layout
	CHECK_DEF=$(LP_LAYOUT)/final.def $(LAYOUT_CHECK) checks/port_buffers.tcl

# The build keeps release 1.0's grid, so its feed points must be the release's
lp-power: lp-layout
	python3 flow/feed_points.py $(LP_LAYOUT)/final.def $(LP_BUILD)/power.toml
	cmp $(LP_BUILD)/power.toml signoff/$(TOP).power.toml
	@echo "PASS: the low-power build's feed points equal signoff/$(TOP).power.toml"

# The build's LEF against release 1.1's: equal but for antenna figures, which the committed
# table lists pin by pin
LP_LEF_TABLE := doc/lp_lef_antenna.rst

lp-compare-lef: lp-views eco-views
	python3 grade135/compare_lef.py $(ECO_LAYOUT)/views/$(TOP).lef $(LP_LAYOUT)/views/$(TOP).lef \
	  --committed $(LP_LEF_TABLE) --build "low-power build" --target lp-lef-table > $(LP_BUILD)/lef_compare.txt; status=$$?; \
	  cat $(LP_BUILD)/lef_compare.txt; exit $$status

lp-lef-table: lp-views eco-views
	python3 grade135/compare_lef.py $(ECO_LAYOUT)/views/$(TOP).lef $(LP_LAYOUT)/views/$(TOP).lef \
	  --table $(LP_LEF_TABLE) --build "low-power build" --target lp-lef-table

# Bench, coverage and mutants on the build's RTL, and the patched model
lp-bench: lp-src
	signoff run $(LP_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(LP_BUILD)/signoff_bench

lp-model-check: lp-src
	cd $(LP_SRC) && python3 -m unittest discover -s model

# Sign-off of the build, after release 1.1's layout, which its frozen table reads
signoff-lp: lp-synth lp-equiv lp-equiv-patches prove-window-file prove-window-file-bad prove-queue-head lp-checks lp-port-buffers lp-power lp-compare-lef lp-model-check \
		grade-pins-check eco-layout
	signoff run $(LP_SIGNOFF_CONFIG) --out $(LP_BUILD)/signoff
