# The 135 MHz grade of release 1.1: the same function and footprint, closed at 7.407 ns
# Included by the Makefile after the release's flow and the ECO. The grade's sources are release
# 1.0's with the counter patch of release 1.1 applied (and the grade's own patches after it, if
# any), in a copy under build/grade135/src. A nested make runs the release's recipes on them with
# the grade's constraints and layout settings and with build/grade135 as its build folder, so the
# releases' files are never touched.

GRADE_BUILD := $(BUILD)/grade135
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_PATCHES := $(ECO_PATCH) $(sort $(wildcard grade135/patches/*.patch))
GRADE_DESIGN_JSON := grade135/design.json
GRADE_LAYOUT := $(GRADE_BUILD)/$(TOP)
GRADE_SDC := constraints/grade135/func.sdc
GRADE_SHIFT_SDC := constraints/grade135/shift.sdc
GRADE_SDC_FILES := $(wildcard constraints/grade135/*.sdc) /opt/signoff/sdc.tcl
GRADE_SETTINGS := grade135/settings.tcl
GRADE_PINS := grade135/pins.def
GRADE_SIGNOFF_CONFIG := signoff/$(TOP)_135.toml
GRADE_CORES ?= $(ROUTE_CORES)

.PHONY: grade-src grade-synth grade-place grade-early grade-equiv grade-layout grade-checks grade-bench \
	grade-model-check grade-pins grade-pins-check grade-power grade-views grade-compare-lef grade-lef-table grade-port-buffers \
	grade-port-buffers-bad grade-sdc-match grade-sdc-match-bad signoff-135

# Patched copy
$(GRADE_SRC)/applied.inputs: $(GRADE_PATCHES) $(ECO_SOURCES) FORCE
	$(call update_stamp,$(ECO_COPIED) $(GRADE_PATCHES))

$(GRADE_SRC)/applied: $(GRADE_SRC)/applied.inputs
	rm -rf $(addprefix $(GRADE_SRC)/,$(ECO_COPIED) tests)
	@mkdir -p $(GRADE_SRC)
	cp -r $(ECO_COPIED) $(GRADE_SRC)/
	rm -rf $(GRADE_SRC)/model/__pycache__
	ln -sfn $(CURDIR)/tests $(GRADE_SRC)/tests
	for patch in $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE_SRC) < $$patch || exit 1; done
	touch $@

grade-src: $(GRADE_SRC)/applied

# The release's recipes with the grade's files; GRADE_NESTED and ECO_NESTED keep the nested make
# from building the other releases' views
GRADE_MAKE = $(MAKE) --no-print-directory GRADE_NESTED=1 ECO_NESTED=1 BUILD=$(GRADE_BUILD) \
	DESIGN_JSON=$(GRADE_DESIGN_JSON) SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) \
	SYNTH_SDC=$(GRADE_SDC) SYNTH_SDC_FILES="$(GRADE_SDC_FILES)" \
	LAYOUT_NETLIST=$(GRADE_BUILD)/synth/$(TOP).v LAYOUT_SDC=$(GRADE_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) \
	LAYOUT_SDC_FILES="$(GRADE_SDC_FILES)" LAYOUT_SETTINGS="flow/settings.tcl $(GRADE_SETTINGS) $(GRADE_PINS)" \
	FLOW_SETTINGS_EXTRA=$(GRADE_SETTINGS) LAYOUT_CORES=$(GRADE_CORES) ROUTE_CORES=$(GRADE_CORES)

grade-synth: grade-src
	$(GRADE_MAKE) synth

grade-place: grade-synth
	$(GRADE_MAKE) place

# Early sign-off on the placed DEF, and equivalence of the placed netlist with the patched RTL
grade-early: grade-synth
	$(GRADE_MAKE) early

grade-equiv: grade-synth
	$(GRADE_MAKE) equiv

# Clock tree, routing, GDS and views
grade-layout: grade-synth
	$(GRADE_MAKE) backend

grade-views: grade-layout

ifndef GRADE_NESTED
ifndef ECO_NESTED
views: grade-views
endif
endif

# Own checks on the grade's layout and netlists
grade-checks: grade-layout
	$(GRADE_MAKE) layout-checks checks-route checks-views checks-sim checks-sim-final

# Every cell on a port's net within reach of the port's pin, and the check's broken case
grade-port-buffers: grade-layout
	CHECK_DEF=$(GRADE_LAYOUT)/final.def $(LAYOUT_CHECK) checks/port_buffers.tcl

grade-port-buffers-bad:
	$(call expect_fail,CHECK_DEF=tests/cases/route_checks/port_buffer_far.def $(LAYOUT_CHECK) checks/port_buffers.tcl)

# Pin table of release 1.1, which the grade's floorplan copies
grade-pins: $(ECO_FINAL_DB)
	python3 grade135/pins_table.py $(ECO_LAYOUT)/final.def $(GRADE_PINS)

grade-pins-check: $(ECO_FINAL_DB)
	python3 grade135/pins_table.py $(ECO_LAYOUT)/final.def $(GRADE_PINS) --check

# The grade keeps release 1.0's grid, so its feed points must be the release's
grade-power: grade-layout
	python3 flow/feed_points.py $(GRADE_LAYOUT)/final.def $(GRADE_BUILD)/power.toml
	cmp $(GRADE_BUILD)/power.toml signoff/$(TOP).power.toml
	@echo "PASS: the grade's feed points equal signoff/$(TOP).power.toml"

# The grade's LEF against release 1.1's: equal but for antenna figures, which the committed
# table lists pin by pin
GRADE_LEF_TABLE := doc/grade135_lef_antenna.rst

grade-compare-lef: grade-views eco-views
	python3 grade135/compare_lef.py $(ECO_LAYOUT)/views/$(TOP).lef $(GRADE_LAYOUT)/views/$(TOP).lef \
	  --committed $(GRADE_LEF_TABLE) > $(GRADE_BUILD)/lef_compare.txt; status=$$?; \
	  cat $(GRADE_BUILD)/lef_compare.txt; exit $$status

grade-lef-table: grade-views eco-views
	python3 grade135/compare_lef.py $(ECO_LAYOUT)/views/$(TOP).lef $(GRADE_LAYOUT)/views/$(TOP).lef \
	  --table $(GRADE_LEF_TABLE)

# Bench, coverage and mutants on the grade's RTL at 7.407 ns, and the patched model
grade-bench: grade-src
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(GRADE_BUILD)/signoff_bench

grade-model-check: grade-src
	cd $(GRADE_SRC) && python3 -m unittest discover -s model

# Sign-off of the grade, after release 1.1's layout, which its frozen table reads
signoff-135: grade-synth grade-equiv grade-checks grade-port-buffers grade-port-buffers-bad grade-pins-check grade-power \
		grade-compare-lef grade-model-check grade-early grade-sdc-match eco-layout
	signoff run $(GRADE_SIGNOFF_CONFIG) --out $(GRADE_BUILD)/signoff

# The grade's constraints are copies of the release's that differ only in titles and the period
# lines. The broken case takes a copy in which the release's pixel budget has moved and the
# grade's has not.
grade-sdc-match:
	python3 grade135/sdc_match.py constraints constraints/grade135

grade-sdc-match-bad:
	rm -rf $(GRADE_BUILD)/sdc_bad/release && mkdir -p $(GRADE_BUILD)/sdc_bad
	cp -r constraints $(GRADE_BUILD)/sdc_bad/release
	sed -i 's/-max 3.3 $$pixel_inputs/-max 3.1 $$pixel_inputs/' $(GRADE_BUILD)/sdc_bad/release/func.sdc
	grep -q -- '-max 3.1 $$pixel_inputs' $(GRADE_BUILD)/sdc_bad/release/func.sdc
	$(call expect_fail,python3 grade135/sdc_match.py $(GRADE_BUILD)/sdc_bad/release constraints/grade135)
