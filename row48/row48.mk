# Release 5.0: the row-memory derivative of release 4.0, each row-memory bank in two 256x48
# macros, in release 4.0's slot, with its pins and at 7.407 ns. Included by the Makefile after
# compact135/compact135.mk. The sources are release 4.0's (release 3.0's, build/compact/src) with
# row48/rtl/sram_row48.sv added and row48/rtl.patch applied, copied to build/row48/src; the bench
# is the locked bench with row48/bench.patch applied. Synthesis runs as for release 3.0, with the
# 256x48 macro's views added, and the layout starts from release 4.0's settings with those in
# row48/; the build folder is build/row48.

R48_BUILD ?= $(BUILD)/row48
R48_SRC := $(BUILD)/row48/src
R48_SYNTH_DIR := $(BUILD)/row48/synth
R48_DESIGN_JSON := row48/design.json
R48_LAYOUT = $(R48_BUILD)/$(TOP)
R48_SETTINGS ?= row48/settings.tcl
R48_SIGNOFF_CONFIG := signoff/$(TOP)_row48.toml
R48_CORES ?= $(ROUTE_CORES)
R48_SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist $(SRAM_MACROS)
R48_PATCHES := row48/rtl.patch row48/bench.patch
R48_FILES := row48/rtl/sram_row48.sv

# row48-estimate writes runs/r37_row48_estimate.rst
.PHONY: row48-estimate row48-src row48-synth row48-place row48-early row48-equiv row48-layout row48-views row48-bench \
	row48-bench-short row48-model-check row48-place-checks

# Patched copy of release 4.0's sources
$(R48_SRC)/applied.inputs: $(CP_SRC)/applied $(R48_PATCHES) $(R48_FILES) FORCE
	$(call update_stamp,$(R48_PATCHES) $(R48_FILES))

$(R48_SRC)/applied: $(R48_SRC)/applied.inputs
	rm -rf $(addprefix $(R48_SRC)/,$(ECO_COPIED) tests)
	@mkdir -p $(R48_SRC)
	cp -r $(addprefix $(CP_SRC)/,$(ECO_COPIED)) $(R48_SRC)/
	rm -rf $(R48_SRC)/model/__pycache__
	ln -sfn $(CURDIR)/tests $(R48_SRC)/tests
	for patch in $(R48_PATCHES); do patch -p1 -s -d $(R48_SRC) < $$patch || exit 1; done
	cp $(R48_FILES) $(R48_SRC)/rtl/
	touch $@

row48-src: $(R48_SRC)/applied

# Synthesis of the derivative's RTL, as release 3.0's, with the three macros' views
R48_SYNTH_MAKE = $(MAKE) --no-print-directory R48_NESTED=1 C4_NESTED=1 C31_NESTED=1 CP_NESTED=1 MT_NESTED=1 \
	SP_NESTED=1 LP_NESTED=1 GRADE_NESTED=1 ECO_NESTED=1 BUILD=$(R48_BUILD) SYNTH_DIR=$(R48_SYNTH_DIR) \
	DESIGN_JSON=$(R48_DESIGN_JSON) SIGNOFF_CONFIG=$(R48_SIGNOFF_CONFIG) SRAM_MACROS='$(R48_SRAMS)' \
	SYNTH_SRAM_MACROS='$(R48_SRAMS)' \
	LAYOUT_SRAMS='$(R48_SRAMS)'

row48-synth: row48-src
	$(R48_SYNTH_MAKE) synth

# The layout: release 4.0's recipes and settings, then row48/settings.tcl, with the derivative's
# floorplan of eleven macros
# Global route may end with the overflow that the release layout and its twin kept after three
# attempts, a listed miss (row48/settings.tcl, Listed misses)
R48_ROUTE_OVERFLOW ?= 35
R48_MAKE = MAX_ROUTE_OVERFLOW=$(R48_ROUTE_OVERFLOW) $(R48_SYNTH_MAKE) \
	LAYOUT_NETLIST=$(R48_SYNTH_DIR)/$(TOP).v LAYOUT_SDC=$(C4_SDC) SHIFT_SDC=$(C4_SHIFT_SDC) \
	LAYOUT_SDC_FILES="$(GRADE_SDC_FILES)" \
	LAYOUT_SETTINGS="flow/settings.tcl $(LP_SETTINGS) $(CP_SETTINGS) $(C31_SETTINGS) compact135/settings.tcl \
	  $(sort row48/settings.tcl $(R48_SETTINGS)) $(CP_PINS) flow/slices.tcl flow/place.tcl compact/slices.tcl \
	  compact/place.tcl $(C4_PLACE_SCRIPT) tools/hooks/extraction_forecast.tcl spares/plan.py" \
	STAGE_SCRIPT_04_slices=compact/slices.tcl STAGE_SCRIPT_05_place=$(C4_PLACE_SCRIPT) \
	FLOW_SETTINGS_EXTRA=$(R48_SETTINGS) LAYOUT_CORES=$(R48_CORES) ROUTE_CORES=$(R48_CORES) \
	CTS_ARGS='$(R48_CTS_ARGS)' REPAIR_ARGS='$(C4_REPAIR_ARGS)'

# Trials that run side by side give R48_SOURCES= on the command line, once the derivative's
# synthesis is built, so that no two of them update its stamps at once
R48_SOURCES ?= row48-synth

row48-place: $(R48_SOURCES)
	$(R48_MAKE) place

row48-early: $(R48_SOURCES)
	$(R48_MAKE) early

row48-equiv: $(R48_SOURCES)
	$(R48_MAKE) equiv

row48-layout: $(R48_SOURCES)
	$(R48_MAKE) backend

row48-views: row48-layout

ifndef R48_NESTED
ifndef C4_NESTED
ifndef C31_NESTED
ifndef CP_NESTED
ifndef MT_NESTED
ifndef SP_NESTED
ifndef LP_NESTED
ifndef GRADE_NESTED
ifndef ECO_NESTED
views: row48-views
endif
endif
endif
endif
endif
endif
endif
endif
endif

# Bench, coverage and mutants on the derivative's RTL with the patched bench, and its model
row48-bench: row48-src
	signoff run $(R48_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(R48_BUILD)/signoff_bench

# The patched bench's runs alone, for CI
row48-bench-short: row48-src
	signoff run $(R48_SIGNOFF_CONFIG) --only lock,design,bench --out $(R48_BUILD)/signoff_bench_short

row48-model-check: row48-src
	cd $(R48_SRC) && python3 -m unittest discover -s model

# Sign-off's timing, power and clock runs on a layout other than the release's
R48_SIGNOFF_ONLY := power,electrical,slack,constrained,clocks
r48_signoff_only = signoff run $(R48_SIGNOFF_CONFIG) --only $(R48_SIGNOFF_ONLY) -D layout=$(1) --out $(2)

# A trial of row48/trials/NAME.tcl, laid out in build/row48_trials/NAME, then timed and measured by
# sign-off
R48_TRIAL ?=
R48_TRIAL_BUILD = $(BUILD)/row48_trials/$(R48_TRIAL)

row48-trial: $(R48_SOURCES)
	test -f row48/trials/$(R48_TRIAL).tcl
	$(MAKE) --no-print-directory row48-layout R48_BUILD=$(R48_TRIAL_BUILD) \
	  R48_SETTINGS=row48/trials/$(R48_TRIAL).tcl R48_SOURCES=
	$(call r48_signoff_only,$(R48_TRIAL_BUILD)/$(TOP),$(R48_TRIAL_BUILD)/signoff)

# The twin: the release's settings with the global placer's seed drawn anew, in its own folder
R48_TWIN_BUILD = $(BUILD)/row48_twin

row48-twin: $(R48_SOURCES)
	$(MAKE) --no-print-directory row48-layout R48_BUILD=$(R48_TWIN_BUILD) R48_SETTINGS=row48/twin.tcl R48_SOURCES=
	$(call r48_signoff_only,$(R48_TWIN_BUILD)/$(TOP),$(R48_TWIN_BUILD)/signoff)

# Own checks with the derivative's floorplan targets and release 3.0's routed utilization bound
R48_CHECK_ENV = CHECK_TARGETS=row48/targets.tcl MAX_UTILIZATION_PCT=68 FLOW_SETTINGS_EXTRA=$(R48_SETTINGS)

# The same floorplan, scan, slice and read-data checks on the DEF that placement wrote, for CI
row48-place-checks: $(R48_SOURCES)
	$(R48_CHECK_ENV) $(R48_MAKE) layout-checks

row48-checks: row48-layout
	$(R48_CHECK_ENV) $(R48_MAKE) layout-checks checks-route checks-views checks-sim checks-sim-final

# The routed layout's own checks alone (trees, slices, utilization), for trials too
row48-checks-route: row48-layout
	$(R48_CHECK_ENV) $(R48_MAKE) checks-route

row48-port-buffers: row48-layout
	FLOW_SETTINGS_EXTRA=$(R48_SETTINGS) CHECK_DEF=$(R48_LAYOUT)/final.def $(LAYOUT_CHECK) checks/port_buffers.tcl

# Feed points of the chip's strap plans on the derivative's own stripes, written from the routed DEF
# into the committed configurations that sign-off reads, and compared with them
r48_power_file = signoff/$(TOP)_row48.power$$([ $$plan = three ] || echo -$$plan).toml

row48-power-files: row48-layout
	for plan in $(CP_STRAP_PLANS); do \
	  python3 flow/feed_points.py --outline compact --straps $$plan $(R48_LAYOUT)/final.def $(r48_power_file) \
	    || exit 1; done

row48-power: row48-layout
	@for plan in $(CP_STRAP_PLANS); do file=$(r48_power_file); \
	  python3 flow/feed_points.py --outline compact --straps $$plan $(R48_LAYOUT)/final.def \
	    $(R48_BUILD)/power-$$plan.toml > /dev/null || exit 1; \
	  cmp $(R48_BUILD)/power-$$plan.toml $$file || { echo "$$file differs from the routed DEF's feed points"; exit 1; }; \
	done; echo "PASS: release 5.0's feed points equal its strap plans' files"

row48-ir: row48-layout
	@for plan in two edges mid south north; do \
	  signoff run $(R48_SIGNOFF_CONFIG) --only ir -D straps=-$$plan --out $(R48_BUILD)/signoff_ir_$$plan \
	    > $(R48_BUILD)/ir_$$plan.log 2>&1; status=$$?; echo "$$plan: $$(tail -1 $(R48_BUILD)/ir_$$plan.log)"; \
	  test $$status -eq 0 || exit 1; done

R48_UNIT_IMAGE_LEFS = $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach sram,$(R48_SRAMS),$(LAYOUT_PLATFORM)/lef/$(sram).lef)

row48-images: row48-layout
	cp $(R48_LAYOUT)/layout.png doc/images/row48_layout.png
	$(PYTHON_EXE) flow/unit_image.py --def $(R48_LAYOUT)/final.def --lef $(R48_UNIT_IMAGE_LEFS) \
	  --output doc/images/row48_units.png

# The LEF against release 4.0's: equal but for antenna figures and the grid's supply shapes, which
# the committed table lists
R48_LEF_TABLE := doc/row48_lef_differences.rst
R48_LEF_ARGS = $(C4_LAYOUT)/views/$(TOP).lef $(R48_LAYOUT)/views/$(TOP).lef --supply-pins VDD VSS \
	--build "release 5.0" --reference "release 4.0" --target row48-lef-table

row48-compare-lef: row48-layout compact135-layout
	python3 grade135/compare_lef.py $(R48_LEF_ARGS) --committed $(R48_LEF_TABLE) > $(R48_BUILD)/lef_compare.txt; \
	  status=$$?; cat $(R48_BUILD)/lef_compare.txt; exit $$status

row48-lef-table: row48-layout compact135-layout
	python3 grade135/compare_lef.py $(R48_LEF_ARGS) --table $(R48_LEF_TABLE)

# Spares: release 4.0's check with the macros' views of the derivative
R48_SPARE_ARGS = $(subst $(UNIT_IMAGE_LEFS),$(R48_UNIT_IMAGE_LEFS),$(C4_SPARE_ARGS))

row48-spares-check: row48-layout
	python3 spares/check.py --def $(R48_LAYOUT)/final.def --netlist $(R48_LAYOUT)/final.v \
	  --plan $(R48_LAYOUT)/spares/plan.json --floorplan-report $(R48_LAYOUT)/01_floorplan.rpt $(R48_SPARE_ARGS) \
	  --farthest-limit $(C4_SPARE_REACH)

# Power and wire split against release 4.0, from the sign-off runs' tables
# The estimate of r37 from release 4.0's sign-off power run
R48_ESTIMATE_RUN := $(C4_BUILD)/signoff_power

row48-estimate: compact135-layout
	signoff run $(C4_SIGNOFF_CONFIG) --only power --out $(R48_ESTIMATE_RUN)
	python3 row48/estimate.py

row48-power-split:
	$(MAKE) --no-print-directory power-split SPLIT_FIRST_SIGNOFF=$(R48_BUILD)/signoff \
	  SPLIT_FIRST_DEF=$(R48_LAYOUT)/final.def SPLIT_FIRST_NETLIST=$(R48_LAYOUT)/final.v \
	  SPLIT_FIRST_LABEL='release 5.0' SPLIT_SECOND_SIGNOFF=$(C4_BUILD)/signoff \
	  SPLIT_SECOND_DEF=$(C4_LAYOUT)/final.def SPLIT_SECOND_NETLIST=$(C4_LAYOUT)/final.v \
	  SPLIT_SECOND_LABEL='release 4.0' SPLIT_OUT=$(R48_BUILD)/power_split.rst

# Sign-off of release 5.0 after release 4.0's layout and views, which its frozen table and the LEF
# comparison read
signoff-row48: row48-synth row48-equiv row48-equiv-units row48-checks row48-port-buffers row48-power \
		row48-compare-lef row48-spares-check row48-model-check row48-bench-patch-check row48-bench-locked \
		row48-unit row48-mutants grade-sdc-match compact135-layout
	signoff run $(R48_SIGNOFF_CONFIG) --out $(R48_BUILD)/signoff
