# Spare check of release 3.1, whose spare registers are clocked through their group's clock gate.
# Included by compact31/compact31.mk.

C31_CHECK_CASES = $(C31_BUILD)/check_cases
C31_SPARE_CASES := tests/cases/spares_gated

.PHONY: compact31-spares-check compact31-spares-check-bad compact31-spares-case

# Leaf limits of the trees as they were built, from the same settings as the derivative's, and
# release 3.1's own settings where they exist
C31_CLOCK_LEAF_LOADS = $(CP_CLOCK_LEAF_LOADS)
C31_RESET_LEAF_LOADS = $(lastword $(shell sed -n 's/^set reset_tree_fanout \([0-9]*\).*/\1/p' \
	flow/settings.tcl lp/settings.tcl compact/settings.tcl $(wildcard $(C31_SETTINGS))))
C31_SPARE_ARGS = --lef $(UNIT_IMAGE_LEFS) --gated-registers --clock-leaf-loads $(C31_CLOCK_LEAF_LOADS) \
	--reset-leaf-loads $(C31_RESET_LEAF_LOADS)

compact31-spares-check: compact31-layout
	python3 spares/check.py --def $(C31_LAYOUT)/final.def --netlist $(C31_LAYOUT)/final.v \
	  --plan $(C31_LAYOUT)/spares/plan.json --floorplan-report $(C31_LAYOUT)/01_floorplan.rpt $(C31_SPARE_ARGS)

# It must pass the committed case and fail each broken copy for the reason it was broken for
C31_SPARE_MISSES := free_clock:'^FAIL spare_g02_sdfrbpq_0 pin CLK: from clk, free, not behind' \
	other_gate:'^FAIL spare_g16_sdfrbpq_0 pin CLK: behind spare_g01_slgcp_0, the clock gate of spare_g01' \
	gate_tied_low:'^FAIL spare_g01_slgcp_0 pin GATE: tied low by spare_g01_tielo_3, so the timer takes the registers' \
	gate_from_other:'^FAIL spare_g16_slgcp_0 pin GATE: from spare_g16_sdfrbpq_0 Q (sg13g2_sdfrbpq_1), not straight from' \
	holder_data:'^FAIL spare_g02_slgcp_0 pin GATE: held by spare_g02_sdfrbpq_1, but its D is on' \
	holder_free_clock:'^FAIL spare_g16_slgcp_0 pin GATE: held by spare_g16_sdfrbpq_1, but its CLK is from clk, free' \
	tied_enable:'^FAIL spare_g02_slgcp_0 pin SCE: from the tie cell spare_g02_tielo_3, not scan_en, so shift cannot' \
	gated_leaf:'^FAIL spare_g01_slgcp_0 pin CLK: on a gated leaf of clk' \
	no_tie_high:'^FAIL group spare_g16: no tie-high for an ECO to open spare_g16_slgcp_0'

compact31-spares-check-bad:
	@output=$$(python3 spares/check.py --def $(C31_SPARE_CASES)/good.def --netlist $(C31_SPARE_CASES)/good.v \
	  --plan $(C31_SPARE_CASES)/plan.json $(C31_SPARE_ARGS) 2>&1); status=$$?; \
	  echo "$$output" | tail -1; test $$status -eq 0 || { echo "$$output" | grep '^FAIL'; \
	    echo "spare check fails the case of gated spare registers"; exit 1; }
	@rm -rf $(C31_CHECK_CASES)/spares && python3 $(C31_SPARE_CASES)/break.py $(C31_SPARE_CASES) $(C31_CHECK_CASES)/spares
	@for case in $(C31_SPARE_MISSES); do name=$${case%%:*}; miss=$${case#*:}; \
	  output=$$(python3 spares/check.py --def $(C31_CHECK_CASES)/spares/$$name.def \
	    --netlist $(C31_CHECK_CASES)/spares/$$name.v --plan $(C31_SPARE_CASES)/plan.json $(C31_SPARE_ARGS) 2>&1); \
	  status=$$?; if [ $$status -ne 1 ]; then echo "$$output" | tail -5; \
	    echo "spare check does not fail its broken case $$name"; exit 1; fi; \
	  grep -q -- "$$miss" <<< "$$output" || { echo "$$output" | grep '^FAIL'; \
	    echo "spare check fails $$name without $$miss"; exit 1; }; \
	  echo "$$name: $$(grep -m1 -- "$$miss" <<< "$$output")"; done
	@echo "the spare check passed the case of gated spare registers and failed every broken copy"

# The committed case: the case of clocked spare registers with each group's registers moved
# behind its spare clock gate, as release 3.1 wires them
compact31-spares-case:
	python3 $(C31_SPARE_CASES)/make_case.py --case $(CP_SPARE_CASES) --out $(C31_SPARE_CASES)
