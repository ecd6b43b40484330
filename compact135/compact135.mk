# Release 4.0: the compact derivative's 135 MHz grade, release 3.1's function in release 3.1's
# slot and with its abstract, closed at 7.407 ns. Included by the Makefile after
# compact31/compact31.mk. The RTL and its synthesis are release 3.1's, which are release 3.0's, so
# the layout starts from release 3.0's synthesis with the 135 MHz grade's constraints; the settings
# in compact135/ come after release 3.1's, and the build folder is build/compact135.

C4_BUILD ?= $(BUILD)/compact135
C4_LAYOUT = $(C4_BUILD)/$(TOP)
C4_SETTINGS ?= compact135/settings.tcl
C4_SIGNOFF_CONFIG := signoff/$(TOP)_compact135.toml
C4_CORES ?= $(ROUTE_CORES)
C4_PLACE_SCRIPT ?= compact31/place.tcl
C4_SDC := constraints/grade135/func.sdc
C4_SHIFT_SDC := constraints/grade135/shift.sdc
C4_NETLIST ?= $(CP_BUILD)/synth/$(TOP).v

.PHONY: compact135-place compact135-early compact135-equiv compact135-layout \
	compact135-views signoff-compact135

# The release's recipes with release 3.1's sources and settings, the grade's constraints and
# release 4.0's settings. Global route may end with three tracks of overflow outside the regions
# that the settings accept, a listed miss (compact135/settings.tcl, Route acceptance).
C4_ROUTE_OVERFLOW ?= 3
C4_MAKE = MAX_ROUTE_OVERFLOW=$(C4_ROUTE_OVERFLOW) $(MAKE) --no-print-directory C4_NESTED=1 C31_NESTED=1 \
	CP_NESTED=1 MT_NESTED=1 SP_NESTED=1 LP_NESTED=1 GRADE_NESTED=1 ECO_NESTED=1 BUILD=$(C4_BUILD) \
	SYNTH_DIR=$(CP_BUILD)/synth DESIGN_JSON=$(CP_DESIGN_JSON) SIGNOFF_CONFIG=$(C4_SIGNOFF_CONFIG) \
	LAYOUT_NETLIST=$(C4_NETLIST) LAYOUT_SDC=$(C4_SDC) SHIFT_SDC=$(C4_SHIFT_SDC) \
	LAYOUT_SDC_FILES="$(GRADE_SDC_FILES)" \
	LAYOUT_SETTINGS="flow/settings.tcl $(LP_SETTINGS) $(CP_SETTINGS) $(C31_SETTINGS) $(sort compact135/settings.tcl $(C4_SETTINGS)) $(CP_PINS) \
	  flow/slices.tcl flow/place.tcl compact/slices.tcl compact/place.tcl $(C4_PLACE_SCRIPT) \
	  tools/hooks/extraction_forecast.tcl spares/plan.py" \
	STAGE_SCRIPT_04_slices=compact/slices.tcl STAGE_SCRIPT_05_place=$(C4_PLACE_SCRIPT) \
	FLOW_SETTINGS_EXTRA=$(C4_SETTINGS) LAYOUT_CORES=$(C4_CORES) ROUTE_CORES=$(C4_CORES) \
	CTS_ARGS='$(C4_CTS_ARGS)' REPAIR_ARGS='$(C4_REPAIR_ARGS)'

# Trials that run side by side give C4_SOURCES= on the command line, once release 3.0's
# synthesis is built, so that no two of them update its stamps at once
C4_SOURCES ?= compact-synth

compact135-place: $(C4_SOURCES)
	$(C4_MAKE) place

compact135-early: $(C4_SOURCES)
	$(C4_MAKE) early

compact135-equiv: $(C4_SOURCES)
	$(C4_MAKE) equiv

compact135-layout: $(C4_SOURCES)
	$(C4_MAKE) backend

compact135-views: compact135-layout

ifndef C4_NESTED
ifndef C31_NESTED
ifndef CP_NESTED
ifndef MT_NESTED
ifndef SP_NESTED
ifndef LP_NESTED
ifndef GRADE_NESTED
ifndef ECO_NESTED
views: compact135-views
endif
endif
endif
endif
endif
endif
endif
endif

# Own checks with release 3.0's floorplan targets and routed utilization bound
compact135-checks: compact135-layout
	CHECK_TARGETS=compact/targets.tcl MAX_UTILIZATION_PCT=68 FLOW_SETTINGS_EXTRA=$(C4_SETTINGS) \
	  $(C4_MAKE) layout-checks checks-route checks-views checks-sim checks-sim-final

compact135-port-buffers: compact135-layout
	CHECK_DEF=$(C4_LAYOUT)/final.def $(LAYOUT_CHECK) checks/port_buffers.tcl

# Release 3.0's grid, so the feed points of every strap plan must be release 3.0's
compact135-power: compact135-layout
	@for plan in $(CP_STRAP_PLANS); do file=$(cp_power_file); \
	  python3 flow/feed_points.py --outline compact --straps $$plan $(C4_LAYOUT)/final.def \
	    $(C4_BUILD)/power-$$plan.toml > /dev/null || exit 1; \
	  cmp $(C4_BUILD)/power-$$plan.toml $$file || { echo "$$file differs from the routed DEF's feed points"; exit 1; }; \
	done; echo "PASS: release 4.0's feed points equal release 3.0's strap plans"

compact135-ir: compact135-layout
	@for plan in two edges mid south north; do \
	  signoff run $(C4_SIGNOFF_CONFIG) --only ir -D straps=-$$plan --out $(C4_BUILD)/signoff_ir_$$plan \
	    > $(C4_BUILD)/ir_$$plan.log 2>&1; status=$$?; echo "$$plan: $$(tail -1 $(C4_BUILD)/ir_$$plan.log)"; \
	  test $$status -eq 0 || exit 1; done

compact135-images: compact135-layout
	cp $(C4_LAYOUT)/layout.png doc/images/compact135_layout.png
	$(PYTHON_EXE) flow/unit_image.py --def $(C4_LAYOUT)/final.def --lef $(UNIT_IMAGE_LEFS) \
	  --output doc/images/compact135_units.png

# The LEF against release 3.1's: equal but for antenna figures, which the committed table lists
C4_LEF_TABLE := doc/compact135_lef_antenna.rst

compact135-compare-lef: compact135-layout compact31-layout
	python3 grade135/compare_lef.py $(C31_LAYOUT)/views/$(TOP).lef $(C4_LAYOUT)/views/$(TOP).lef \
	  --committed $(C4_LEF_TABLE) --build "release 4.0" --reference "release 3.1" --target compact135-lef-table \
	  > $(C4_BUILD)/lef_compare.txt; status=$$?; cat $(C4_BUILD)/lef_compare.txt; exit $$status

compact135-lef-table: compact135-layout compact31-layout
	python3 grade135/compare_lef.py $(C31_LAYOUT)/views/$(TOP).lef $(C4_LAYOUT)/views/$(TOP).lef \
	  --table $(C4_LEF_TABLE) --build "release 4.0" --reference "release 3.1" --target compact135-lef-table

# Spares: release 3.1's check, and the five farthest registers within release 3.0's 242.4 um
C4_SPARE_ARGS = $(C31_SPARE_ARGS) --farthest 5
C4_SPARE_REACH := 242.4

compact135-spares-check: compact135-layout
	python3 spares/check.py --def $(C4_LAYOUT)/final.def --netlist $(C4_LAYOUT)/final.v \
	  --plan $(C4_LAYOUT)/spares/plan.json --floorplan-report $(C4_LAYOUT)/01_floorplan.rpt $(C4_SPARE_ARGS) \
	  --farthest-limit $(C4_SPARE_REACH)

# The committed case's farthest register lies 86.7 um from its group, so a limit of 80 um must fail
# on it, naming that register
compact135-spares-check-bad:
	@output=$$(python3 spares/check.py --def $(C31_SPARE_CASES)/good.def --netlist $(C31_SPARE_CASES)/good.v \
	  --plan $(C31_SPARE_CASES)/plan.json $(C4_SPARE_ARGS) --farthest-limit 80 2>&1); status=$$?; \
	  test $$status -eq 1 || { echo "$$output" | tail -5; echo "spare check passes a limit below its farthest register"; exit 1; }; \
	  grep -q '^FAIL reach: u_ahb_regs.hrdata_q\[2\].* lies 86.7 um from its nearest complete group spare_g16, beyond the plan.s 80.0 um' \
	    <<< "$$output" || { echo "$$output" | grep '^FAIL'; echo "spare check fails the limit without naming the farthest register"; exit 1; }; \
	  test $$(grep -c '^reach: ' <<< "$$output") -eq 6 || { echo "$$output" | grep '^reach'; echo "spare check does not list five registers"; exit 1; }; \
	  echo "$$(grep -m1 '^FAIL reach' <<< "$$output")"

# Power and wire split against release 3.1 and release 2.0, from the sign-off runs' tables
compact135-power-split:
	$(MAKE) --no-print-directory power-split SPLIT_FIRST_SIGNOFF=$(C4_BUILD)/signoff \
	  SPLIT_FIRST_DEF=$(C4_LAYOUT)/final.def SPLIT_FIRST_NETLIST=$(C4_LAYOUT)/final.v \
	  SPLIT_FIRST_LABEL='release 4.0' SPLIT_SECOND_SIGNOFF=$(C31_BUILD)/signoff \
	  SPLIT_SECOND_DEF=$(C31_LAYOUT)/final.def SPLIT_SECOND_NETLIST=$(C31_LAYOUT)/final.v \
	  SPLIT_SECOND_LABEL='release 3.1' SPLIT_OUT=$(C4_BUILD)/power_split.rst
	$(MAKE) --no-print-directory power-split SPLIT_FIRST_SIGNOFF=$(C4_BUILD)/signoff \
	  SPLIT_FIRST_DEF=$(C4_LAYOUT)/final.def SPLIT_FIRST_NETLIST=$(C4_LAYOUT)/final.v \
	  SPLIT_FIRST_LABEL='release 4.0' SPLIT_SECOND_SIGNOFF=$(GRADE_BUILD)/signoff \
	  SPLIT_SECOND_DEF=$(GRADE_LAYOUT)/final.def SPLIT_SECOND_NETLIST=$(GRADE_LAYOUT)/final.v \
	  SPLIT_SECOND_LABEL='release 2.0' SPLIT_OUT=$(C4_BUILD)/power_split_r14.rst

# Sign-off's timing, power and clock runs on a layout other than the release's
C4_SIGNOFF_ONLY := power,electrical,slack,constrained,clocks
c4_signoff_only = signoff run $(C4_SIGNOFF_CONFIG) --only $(C4_SIGNOFF_ONLY) -D layout=$(1) --out $(2)

# The twin: the release's settings with the global placer's seed drawn anew, in its own folder
C4_TWIN_BUILD = $(BUILD)/compact135_twin

compact135-twin: $(C4_SOURCES)
	$(MAKE) --no-print-directory compact135-layout C4_BUILD=$(C4_TWIN_BUILD) C4_SETTINGS=compact135/twin.tcl C4_SOURCES=
	$(call c4_signoff_only,$(C4_TWIN_BUILD)/$(TOP),$(C4_TWIN_BUILD)/signoff)

# A trial of compact135/trials/NAME.tcl, laid out in build/compact135_trials/NAME with the route
# stage's overflow bound of C4_ROUTE_OVERFLOW, then timed and measured by sign-off
C4_TRIAL ?=
C4_TRIAL_BUILD = $(BUILD)/compact135_trials/$(C4_TRIAL)

compact135-trial: $(C4_SOURCES)
	test -f compact135/trials/$(C4_TRIAL).tcl
	$(MAKE) --no-print-directory compact135-layout C4_BUILD=$(C4_TRIAL_BUILD) \
	  C4_SETTINGS=compact135/trials/$(C4_TRIAL).tcl C4_SOURCES=
	$(call c4_signoff_only,$(C4_TRIAL_BUILD)/$(TOP),$(C4_TRIAL_BUILD)/signoff)

# Flow against sign-off at placement, after the tree and routed, on the release layout
C4_PC_SIGNOFF = $(C4_BUILD)/signoff/timing/func/slow_1p08V_125C
c4_path_compare = $(call pc_compare,$(C4_LAYOUT)/$(1).odb,$(C4_PC_SIGNOFF),$(C4_SETTINGS),$(2),$(3))

compact135-path-compare: PC_SDC = $(C4_SDC)
compact135-path-compare:
	$(call c4_path_compare,07_repair,$(C4_BUILD)/path_compare/placement.rst,release 4.0 at placement (07_repair.odb))
	$(call c4_path_compare,08_cts,$(C4_BUILD)/path_compare/tree.rst,release 4.0 after the tree (08_cts.odb))
	$(call c4_path_compare,10_eco,$(C4_BUILD)/path_compare/routed.rst,release 4.0 routed (10_eco.odb))

# Sign-off of release 4.0 after release 3.1's layout and views, which its frozen table and the LEF
# comparison read
signoff-compact135: compact-synth compact135-equiv compact135-checks compact135-port-buffers compact135-power \
		compact135-compare-lef compact135-spares-check compact135-spares-check-bad compact-model-check \
		grade-sdc-match compact31-layout
	signoff run $(C4_SIGNOFF_CONFIG) --out $(C4_BUILD)/signoff
