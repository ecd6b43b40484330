# Layout through placement, one database a stage

LAYOUT_DIR ?= build/tdi_corrector
LAYOUT_NETLIST ?= build/synth/tdi_corrector.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_SDC_FILES ?= $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
LAYOUT_THREADS ?= $(or $(THREADS),8)
# Stages run pinned to as many fixed cores as threads, so that run times repeat on a shared machine
LAYOUT_CORES ?= 0-$(shell expr $(LAYOUT_THREADS) - 1)
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
LAYOUT_KIT := $(addprefix $(LAYOUT_PLATFORM)/,lef/sg13g2_tech.lef lef/sg13g2_stdcell.lef \
	lib/sg13g2_stdcell_slow_1p08V_125C.lib setRC.tcl) \
	$(foreach sram,$(LAYOUT_SRAMS),$(LAYOUT_PLATFORM)/lef/$(sram).lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
LAYOUT_SETTINGS := flow/settings.tcl
LAYOUT_ENV = FLOW_RESULTS=$(LAYOUT_DIR) FLOW_NETLIST=$(LAYOUT_NETLIST) FLOW_SDC=$(LAYOUT_SDC) \
	FLOW_THREADS=$(LAYOUT_THREADS) REPAIR_ARGS='$(REPAIR_ARGS)'
LAYOUT_STAMP_SETTINGS = $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_DIR) $(REPAIR_ARGS)

# $(call layout_stage,NUMBER_NAME,SCRIPT,INPUTS,EXTRA OUTPUTS)
# A build may give a stage a script of its own in STAGE_SCRIPT_NUMBER_NAME.
define layout_stage
$(LAYOUT_DIR)/$(1).odb.inputs: $(3) $(or $(STAGE_SCRIPT_$(1)),flow/$(2).tcl) $(LAYOUT_SETTINGS) $(LAYOUT_KIT) FORCE
	$$(call update_stamp,$$(LAYOUT_STAMP_SETTINGS))

$(LAYOUT_DIR)/$(1).odb $(4) &: $(LAYOUT_DIR)/$(1).odb.inputs
	@mkdir -p $(LAYOUT_DIR)/logs
	@rm -f $(LAYOUT_DIR)/$(1).odb
	@echo "layout $(1)"
	@start=$$$$(date +%s%N); \
	$(LAYOUT_ENV) taskset -c $(LAYOUT_CORES) $(PNR) $(or $(STAGE_SCRIPT_$(1)),flow/$(2).tcl) > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
		|| { tail -30 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( ($$$$(date +%s%N) - start) / 1000000 )) ms" >> $(LAYOUT_DIR)/logs/times.txt
	@test -s $(LAYOUT_DIR)/$(1).odb
endef

# Stages
# The scan swap comes ahead of the grid, because scan replacement on this kit is known to fail
# once the grid is built.
$(eval $(call layout_stage,01_floorplan,floorplan,$(LAYOUT_NETLIST) $(LAYOUT_SDC_FILES)))
$(eval $(call layout_stage,02_scan_swap,scan_swap,$(LAYOUT_DIR)/01_floorplan.odb))
$(eval $(call layout_stage,03_pdn,pdn,$(LAYOUT_DIR)/02_scan_swap.odb))
$(eval $(call layout_stage,04_slices,slices,$(LAYOUT_DIR)/03_pdn.odb flow/slice_table.tcl))
$(eval $(call layout_stage,05_place,place,$(LAYOUT_DIR)/04_slices.odb $(LAYOUT_SDC_FILES)))
$(eval $(call layout_stage,06_stitch,stitch,$(LAYOUT_DIR)/05_place.odb))
$(eval $(call layout_stage,07_repair,repair,$(LAYOUT_DIR)/06_stitch.odb flow/slice_table.tcl flow/reset_tree.tcl \
	$(LAYOUT_SDC_FILES),$(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.v))

.PHONY: floorplan place layout-checks check-selftest layout-image
floorplan: $(LAYOUT_DIR)/03_pdn.odb
place: $(LAYOUT_DIR)/07_repair.odb

# Own checks on the placed DEF, read by the open tools
LAYOUT_CHECK = openroad -no_init -no_splash -exit
LAYOUT_CHECK_DEF ?= $(LAYOUT_DIR)/placed.def

layout-checks: $(LAYOUT_CHECK_DEF)
	CHECK_DEF=$(LAYOUT_CHECK_DEF) $(LAYOUT_CHECK) checks/slice_check.tcl
	CHECK_DEF=$(LAYOUT_CHECK_DEF) $(LAYOUT_CHECK) checks/rdata_distance.tcl
	CHECK_DEF=$(LAYOUT_CHECK_DEF) FLOORPLAN_REPORT=$(LAYOUT_DIR)/01_floorplan.rpt $(LAYOUT_CHECK) checks/floorplan_targets.tcl

# Each check must fail on its broken case, and for the reason that the case was broken for
LAYOUT_CASES := tests/cases/layout_checks
LAYOUT_LOGS := $(or $(BUILD),build)/layout_selftest
LAYOUT_CASE_MISSES := slice_check:'^FAIL column' rdata_distance:'^FAIL .* um from' \
	floorplan_targets:'^FAIL aspect' floorplan_targets-outline:'^FAIL outline'

check-selftest:
	@mkdir -p $(LAYOUT_LOGS)
	@for case in $(LAYOUT_CASE_MISSES); do \
		name=$${case%%:*}; check=$${name%%-*}; miss=$${case#*:}; log=$(LAYOUT_LOGS)/$$name.log; \
		if CHECK_DEF=$(LAYOUT_CASES)/$$name.def $(LAYOUT_CHECK) checks/$$check.tcl > $$log 2>&1; then \
			echo "$$name passes its broken case"; exit 1; \
		elif ! grep -q "$$miss" $$log; then \
			echo "$$name fails its broken case without the expected miss ($$miss)"; exit 1; \
		else \
			echo "$$name fails its broken case: $$(grep -m1 "$$miss" $$log)"; \
		fi; \
	done

layout-image: $(LAYOUT_DIR)/placed.png

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/placed.def flow/image.tcl
	CHECK_DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl

# Placed cells coloured by unit, SRAMs outlined
.PHONY: unit-image
UNIT_IMAGE_LEFS = $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach sram,$(LAYOUT_SRAMS),$(LAYOUT_PLATFORM)/lef/$(sram).lef)

unit-image: $(LAYOUT_DIR)/placed_units.png

$(LAYOUT_DIR)/placed_units.png: $(LAYOUT_DIR)/placed.def flow/unit_image.py
	$(PYTHON_EXE) flow/unit_image.py --def $< --lef $(UNIT_IMAGE_LEFS) --output $@
