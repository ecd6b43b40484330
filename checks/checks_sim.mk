# Simulation checks: control outputs after reset, and the scan chains of the stitched netlist
# Included by the Makefile after tools/tools.mk (SIM, SIM_NETLIST_FLAGS) and the layout stages.

SIM_CHECK_DIR := $(or $(BUILD),build)/simchecks
SIM_CHECK_CASES := tests/cases/sim_checks
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELL_MODELS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_SRAM_MODELS := $(foreach model,$(SRAM_MACROS) RM_IHPSG13_1P_core_behavioral_bm_bist,\
	$(SIM_KIT)/sg13g2_sram/verilog/$(model).v)
SIM_RTL_MODELS := tb/models/sg13g2_slgcp_1.v
SIM_RUN := checks/sim/run_sim_check.sh
SCAN_FLUSH_RUN := checks/sim/run_scan_flush.sh
RESET_X_TB := checks/sim/reset_x_tb.sv
SCAN_FLUSH_SOURCES := checks/sim/scan_flush_tb.sv checks/sim/scan_chains.py $(SCAN_FLUSH_RUN)
SIM_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Netlists the checks run on
RESET_X_NETLISTS ?= $(SYNTH_NETLIST) $(PLACED_NETLIST)
SCAN_NETLIST ?= $(PLACED_NETLIST)

# Netlists run without their cells' timing, which the simulator's flags for netlists turn off.
# The checks refuse to run without those flags rather than run with the timing checks on.
SIM_NETLIST_ENV = SIM="$(SIM)" SIM_FLAGS="$(SIM_NETLIST_FLAGS)"

define need_netlist_flags
	@test -n "$(SIM_NETLIST_FLAGS)" || { echo "FAIL SIM_NETLIST_FLAGS is not set"; exit 1; }
endef

.PHONY: check-reset-x-rtl check-reset-x-gates check-scan-flush check-sim-selftest checks-sim

# Reset check on the RTL
$(SIM_CHECK_DIR)/reset_x_rtl/pass.inputs: $(RTL_FILES) $(SIM_RTL_MODELS) $(SIM_SRAM_MODELS) $(RESET_X_TB) \
		$(SIM_RUN) FORCE
	$(call update_stamp,$(SIM))

$(SIM_CHECK_DIR)/reset_x_rtl/pass: $(SIM_CHECK_DIR)/reset_x_rtl/pass.inputs
	@rm -f $@
	SIM="$(SIM)" $(SIM_RUN) $(@D) reset_x_tb "RESET X PASS" $(SIM_RTL_MODELS) $(SIM_SRAM_MODELS) \
		$(RTL_FILES) $(RESET_X_TB)
	@touch $@

check-reset-x-rtl: $(SIM_CHECK_DIR)/reset_x_rtl/pass

# Reset check on each gate netlist, in a folder named after the netlist's folder and file
reset_x_dir = $(SIM_CHECK_DIR)/reset_x_$(notdir $(patsubst %/,%,$(dir $(1))))_$(basename $(notdir $(1)))

define reset_x_gates
$(call reset_x_dir,$(1))/pass.inputs: $(1) $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) $(RESET_X_TB) $(SIM_RUN) FORCE
	$$(call update_stamp,$$(SIM) $$(SIM_NETLIST_FLAGS))

$(call reset_x_dir,$(1))/pass: $(call reset_x_dir,$(1))/pass.inputs
	$$(need_netlist_flags)
	@rm -f $$@
	$$(SIM_NETLIST_ENV) $$(SIM_RUN) $$(@D) reset_x_tb "RESET X PASS" \
		$$(SIM_CELL_MODELS) $$(SIM_SRAM_MODELS) $(1) $$(RESET_X_TB)
	@touch $$@
endef

$(foreach netlist,$(RESET_X_NETLISTS),$(eval $(call reset_x_gates,$(netlist))))

# Every netlist is run before the target fails, so that one report covers them all
check-reset-x-gates:
	@failed=""; for pass in $(foreach netlist,$(RESET_X_NETLISTS),$(call reset_x_dir,$(netlist))/pass); do \
		echo "reset check: $$pass"; $(SIM_MAKE) $$pass || failed="$$failed $$pass"; done; \
	test -z "$$failed" || { echo "FAIL reset check:$$failed"; exit 1; }

# Scan flush of the stitched netlist
SCAN_FLUSH_DIR := $(SIM_CHECK_DIR)/scan_flush

$(SCAN_FLUSH_DIR)/pass.inputs: $(SCAN_NETLIST) $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) $(SCAN_FLUSH_SOURCES) \
		$(SIM_RUN) FORCE
	$(call update_stamp,$(SIM) $(SIM_NETLIST_FLAGS))

$(SCAN_FLUSH_DIR)/pass: $(SCAN_FLUSH_DIR)/pass.inputs
	$(need_netlist_flags)
	@rm -f $@
	$(SIM_NETLIST_ENV) $(SCAN_FLUSH_RUN) $(@D) $(SCAN_NETLIST) $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS)
	@touch $@

check-scan-flush: $(SCAN_FLUSH_DIR)/pass

checks-sim: check-reset-x-rtl check-reset-x-gates check-scan-flush

# Each check must fail on its broken stand-in, with the expected FAIL lines, and pass on its sound twin
SIM_SELFTEST_DIR := $(SIM_CHECK_DIR)/selftest
SCAN_FLUSH_MISSES := 'FAIL chain 2: chain stops' 'FAIL chain 4: 6 flops' 'FAIL chain 5: clocked by clk,hclk' \
	'FAIL chain 6: 1 of its 2 clock gates' 'FAIL chain 2: marker never' 'FAIL chain 4: length 6' \
	'FAIL chain 5: marker never' 'FAIL chain 5 moved' 'FAIL chain 6: marker never'

check-sim-selftest: $(SIM_CHECK_CASES)/make_cases.py $(RESET_X_TB) $(SCAN_FLUSH_SOURCES) $(SIM_RUN)
	$(need_netlist_flags)
	@rm -rf $(SIM_SELFTEST_DIR) && mkdir -p $(SIM_SELFTEST_DIR)
	@log=$(SIM_SELFTEST_DIR)/reset_x_bad.log; \
	if $(SIM_NETLIST_ENV) $(SIM_RUN) $(SIM_SELFTEST_DIR)/reset_x_bad reset_x_tb "RESET X PASS" \
		$(SIM_CELL_MODELS) $(SIM_CHECK_CASES)/reset_x_bad.v $(RESET_X_TB) > $$log; then \
		echo "reset check passes its broken stand-in"; exit 1; fi; \
	grep -q '^FAIL irq is x' $$log || { cat $$log; echo "reset check fails without the irq miss"; exit 1; }; \
	echo "reset check fails on an unreset irq: $$(grep -m1 '^FAIL irq' $$log)"
	@log=$(SIM_SELFTEST_DIR)/reset_x_good.log; \
	$(SIM_NETLIST_ENV) $(SIM_RUN) $(SIM_SELFTEST_DIR)/reset_x_good reset_x_tb "RESET X PASS" \
		$(SIM_CELL_MODELS) $(SIM_CHECK_CASES)/reset_x_good.v $(RESET_X_TB) > $$log \
		|| { cat $$log; echo "reset check fails its sound stand-in"; exit 1; }; \
	echo "reset check passes the sound stand-in"
	@log=$(SIM_SELFTEST_DIR)/scan_flush_bad.log; \
	if $(SIM_NETLIST_ENV) $(SCAN_FLUSH_RUN) $(SIM_SELFTEST_DIR)/scan_flush_bad \
		$(SIM_CHECK_CASES)/scan_flush_bad.v $(SIM_CELL_MODELS) > $$log; then \
		echo "scan flush passes its broken stand-in"; exit 1; fi; \
	for miss in $(SCAN_FLUSH_MISSES); do \
		grep -q "^$$miss" $$log || { cat $$log; echo "scan flush fails without: $$miss"; exit 1; }; done; \
	if grep '^FAIL chain [0137]' $$log; then echo "scan flush blames a sound chain of the stand-in"; exit 1; fi; \
	echo "scan flush fails on the cut, short, mixed and stuck chains:"; grep '^FAIL chain' $$log
	@log=$(SIM_SELFTEST_DIR)/scan_flush_good.log; \
	$(SIM_NETLIST_ENV) $(SCAN_FLUSH_RUN) $(SIM_SELFTEST_DIR)/scan_flush_good \
		$(SIM_CHECK_CASES)/scan_flush_good.v $(SIM_CELL_MODELS) > $$log \
		|| { cat $$log; echo "scan flush fails its sound stand-in"; exit 1; }; \
	echo "scan flush passes the sound stand-in"
	@echo "every simulation check failed on its broken stand-in"
