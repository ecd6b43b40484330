# Release 3.1: the compact derivative laid out again for its power goal, in release 3.0's slot and
# with its abstract. Included by the Makefile after compact/compact.mk. The RTL is release 3.0's,
# so the layout starts from release 3.0's synthesis; the settings in compact31/ come after
# release 3.0's, and the build folder is build/compact31.

C31_BUILD ?= $(BUILD)/compact31
C31_LAYOUT = $(C31_BUILD)/$(TOP)
C31_SETTINGS ?= compact31/settings.tcl
C31_SIGNOFF_CONFIG := signoff/$(TOP)_compact-r31.toml
C31_CORES ?= $(ROUTE_CORES)
C31_PLACE_SCRIPT ?= compact31/place.tcl

.PHONY: compact31-place compact31-early compact31-equiv compact31-layout compact31-checks \
	compact31-port-buffers compact31-power compact31-ir compact31-images compact31-compare-lef \
	compact31-lef-table compact31-power-split signoff-compact31

# The release's recipes with release 3.0's synthesis and sources and release 3.1's settings.
# Global route must end with no overflow outside the regions that the settings accept.
C31_ROUTE_OVERFLOW ?= 0
C31_MAKE = MAX_ROUTE_OVERFLOW=$(C31_ROUTE_OVERFLOW) $(MAKE) --no-print-directory C31_NESTED=1 CP_NESTED=1 MT_NESTED=1 \
	SP_NESTED=1 LP_NESTED=1 GRADE_NESTED=1 ECO_NESTED=1 BUILD=$(C31_BUILD) SYNTH_DIR=$(CP_BUILD)/synth \
	DESIGN_JSON=$(CP_DESIGN_JSON) SIGNOFF_CONFIG=$(C31_SIGNOFF_CONFIG) LAYOUT_NETLIST=$(CP_BUILD)/synth/$(TOP).v \
	LAYOUT_SETTINGS="flow/settings.tcl $(LP_SETTINGS) $(CP_SETTINGS) $(C31_SETTINGS) $(CP_PINS) flow/slices.tcl \
	  flow/place.tcl compact/slices.tcl compact/place.tcl tools/hooks/extraction_forecast.tcl spares/plan.py" \
	STAGE_SCRIPT_04_slices=compact/slices.tcl STAGE_SCRIPT_05_place=$(C31_PLACE_SCRIPT) \
	FLOW_SETTINGS_EXTRA=$(C31_SETTINGS) LAYOUT_CORES=$(C31_CORES) ROUTE_CORES=$(C31_CORES) \
	CTS_ARGS='$(C31_CTS_ARGS)' REPAIR_ARGS='$(C31_REPAIR_ARGS)'

# Trials that run side by side give C31_SOURCES= on the command line, once release 3.0's
# synthesis is built, so that no two of them update its stamps at once
C31_SOURCES ?= compact-synth

compact31-place: $(C31_SOURCES)
	$(C31_MAKE) place

compact31-early: $(C31_SOURCES)
	$(C31_MAKE) early

compact31-equiv: $(C31_SOURCES)
	$(C31_MAKE) equiv

compact31-layout: $(C31_SOURCES)
	$(C31_MAKE) backend

compact31-views: compact31-layout

ifndef C31_NESTED
ifndef CP_NESTED
ifndef MT_NESTED
ifndef SP_NESTED
ifndef LP_NESTED
ifndef GRADE_NESTED
ifndef ECO_NESTED
views: compact31-views
endif
endif
endif
endif
endif
endif
endif

# Own checks with release 3.0's floorplan targets and routed utilization bound
compact31-checks: compact31-layout
	CHECK_TARGETS=compact/targets.tcl MAX_UTILIZATION_PCT=68 FLOW_SETTINGS_EXTRA=$(C31_SETTINGS) \
	  $(C31_MAKE) layout-checks checks-route checks-views checks-sim checks-sim-final

compact31-port-buffers: compact31-layout
	CHECK_DEF=$(C31_LAYOUT)/final.def $(LAYOUT_CHECK) checks/port_buffers.tcl

# Release 3.0's grid, so the feed points of every strap plan must be release 3.0's
compact31-power: compact31-layout
	@for plan in $(CP_STRAP_PLANS); do file=$(cp_power_file); \
	  python3 flow/feed_points.py --outline compact --straps $$plan $(C31_LAYOUT)/final.def \
	    $(C31_BUILD)/power-$$plan.toml > /dev/null || exit 1; \
	  cmp $(C31_BUILD)/power-$$plan.toml $$file || { echo "$$file differs from the routed DEF's feed points"; exit 1; }; \
	done; echo "PASS: release 3.1's feed points equal release 3.0's strap plans"

compact31-ir: compact31-layout
	@for plan in two edges mid south north; do \
	  signoff run $(C31_SIGNOFF_CONFIG) --only ir -D straps=-$$plan --out $(C31_BUILD)/signoff_ir_$$plan \
	    > $(C31_BUILD)/ir_$$plan.log 2>&1; status=$$?; echo "$$plan: $$(tail -1 $(C31_BUILD)/ir_$$plan.log)"; \
	  test $$status -eq 0 || exit 1; done

compact31-images: compact31-layout
	cp $(C31_LAYOUT)/layout.png doc/images/compact31_layout.png
	$(PYTHON_EXE) flow/unit_image.py --def $(C31_LAYOUT)/final.def --lef $(UNIT_IMAGE_LEFS) \
	  --output doc/images/compact31_units.png

# The LEF against release 3.0's: equal but for antenna figures, which the committed table lists
C31_LEF_TABLE := doc/compact31_lef_antenna.rst

compact31-compare-lef: compact31-layout compact-layout
	python3 grade135/compare_lef.py $(CP_LAYOUT)/views/$(TOP).lef $(C31_LAYOUT)/views/$(TOP).lef \
	  --committed $(C31_LEF_TABLE) --build "release 3.1" --reference "release 3.0" --target compact31-lef-table > $(C31_BUILD)/lef_compare.txt; \
	  status=$$?; cat $(C31_BUILD)/lef_compare.txt; exit $$status

compact31-lef-table: compact31-layout compact-layout
	python3 grade135/compare_lef.py $(CP_LAYOUT)/views/$(TOP).lef $(C31_LAYOUT)/views/$(TOP).lef \
	  --table $(C31_LEF_TABLE) --build "release 3.1" --reference "release 3.0" --target compact31-lef-table

# Power and wire split against release 3.0 and release 1.4, from the sign-off runs' tables
compact31-power-split:
	$(MAKE) --no-print-directory power-split SPLIT_FIRST_SIGNOFF=$(C31_BUILD)/signoff \
	  SPLIT_FIRST_DEF=$(C31_LAYOUT)/final.def SPLIT_FIRST_NETLIST=$(C31_LAYOUT)/final.v \
	  SPLIT_FIRST_LABEL='release 3.1' SPLIT_SECOND_SIGNOFF=$(CP_BUILD)/signoff \
	  SPLIT_SECOND_DEF=$(CP_LAYOUT)/final.def SPLIT_SECOND_NETLIST=$(CP_LAYOUT)/final.v \
	  SPLIT_SECOND_LABEL='release 3.0' SPLIT_OUT=$(C31_BUILD)/power_split.rst

signoff-compact31: compact-synth compact31-equiv compact31-checks compact31-port-buffers compact31-power \
		compact31-compare-lef compact31-spares-check compact31-spares-check-bad compact-model-check \
		compact-layout
	signoff run $(C31_SIGNOFF_CONFIG) --out $(C31_BUILD)/signoff

include compact31/checks.mk
