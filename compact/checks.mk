# Project checks of the compact derivative: pin positions against release 1.4, and the spares
# Included by compact/compact.mk.

CP_PIN_MOVES := compact/pin_moves.txt
CP_CHECK_CASES = $(CP_BUILD)/check_cases
CP_SPARE_CASES := tests/cases/spares_clocked
CP_LEAF_CASE := tests/cases/spares_reset_leaf

.PHONY: compact-pins-check compact-pins-check-bad compact-spares-check compact-spares-check-bad compact-spares-case \
	compact-spares-leaf-case

# North and south pins at release 1.4's x positions, but for the listed moves
compact-pins-check: compact-layout
	python3 compact/pin_check.py --release $(MT_LAYOUT)/final.def --derivative $(CP_LAYOUT)/final.def \
	  --moves $(CP_PIN_MOVES)

# It must pass the committed pin tables (release 1.1's and the derivative's, whose pin positions
# releases 1.1 to 1.4 share) and fail a copy with one north or one south pin a site (0.48 um) east,
# and a list that names a pin that stayed. The copies are made here, so no layout is needed.
CP_PIN_ARGS = --release $(GRADE_PINS) --release-height 843.36 --height 700
CP_PIN_MISSES := north_moved:'^FAIL clk: north pin moved from x = 1738.08 to 1738.56 um (+0.48 um), not in the list' \
	south_moved:'^FAIL line_data\[0\]: south pin moved from x = 881.76 to 882.24 um (+0.48 um), not in the list' \
	stale:'^FAIL clk: listed as moved, but did not move (stale entry)'

cp_shift_pin = awk -v pin='$(1)' '$$1 == "-" && $$2 == pin { hit = 1 } \
	hit && $$2 == "PLACED" { $$4 += 480; $$0 = "        " $$0; hit = 0 } { print }' $(CP_PINS) > $(2)

compact-pins-check-bad:
	@output=$$(python3 compact/pin_check.py $(CP_PIN_ARGS) --derivative $(CP_PINS) --moves $(CP_PIN_MOVES) 2>&1); \
	  status=$$?; echo "$$output" | tail -1; test $$status -eq 0 || { echo "$$output" | grep '^FAIL'; \
	    echo "pin check fails the committed pin tables"; exit 1; }
	@rm -rf $(CP_CHECK_CASES)/pins && mkdir -p $(CP_CHECK_CASES)/pins
	@$(call cp_shift_pin,clk,$(CP_CHECK_CASES)/pins/north_moved.def)
	@$(call cp_shift_pin,line_data[0],$(CP_CHECK_CASES)/pins/south_moved.def)
	@cp $(CP_PINS) $(CP_CHECK_CASES)/pins/stale.def
	@for name in north_moved south_moved; do cp $(CP_PIN_MOVES) $(CP_CHECK_CASES)/pins/$$name.txt; done
	@echo "clk kept for the check's broken case" > $(CP_CHECK_CASES)/pins/stale.txt
	@for case in $(CP_PIN_MISSES); do name=$${case%%:*}; miss=$${case#*:}; \
	  output=$$(python3 compact/pin_check.py $(CP_PIN_ARGS) --derivative $(CP_CHECK_CASES)/pins/$$name.def \
	    --moves $(CP_CHECK_CASES)/pins/$$name.txt 2>&1); status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$$output"; echo "pin check does not fail its broken case $$name"; exit 1; fi; \
	  grep -q -- "$$miss" <<< "$$output" || { echo "$$output" | grep '^FAIL'; \
	    echo "pin check fails $$name without $$miss"; exit 1; }; \
	  echo "$$name: $$(grep -m1 -- "$$miss" <<< "$$output")"; done
	@echo "clk moved by a site for the check's listed case" > $(CP_CHECK_CASES)/pins/listed.txt
	@output=$$(python3 compact/pin_check.py $(CP_PIN_ARGS) --derivative $(CP_CHECK_CASES)/pins/north_moved.def \
	  --moves $(CP_CHECK_CASES)/pins/listed.txt 2>&1); status=$$?; \
	  echo "listed: $$(echo "$$output" | tail -1)"; test $$status -eq 0 || { echo "$$output" | grep '^FAIL'; \
	    echo "pin check fails a listed move"; exit 1; }
	@echo "the pin check passed the committed tables and a listed move, and failed every broken case"

# Leaf limits of the derivative's trees, as they were built: the clock tree builder's sink clusters
# and the last reset_tree_fanout of the settings that the layout reads
CP_CLOCK_LEAF_LOADS := $(shell sed -n 's/.*-sink_clustering_size \([0-9]*\).*/\1/p' flow/cts.tcl)
CP_RESET_LEAF_LOADS := $(lastword $(shell sed -n 's/^set reset_tree_fanout \([0-9]*\).*/\1/p' \
	flow/settings.tcl lp/settings.tcl compact/settings.tcl))

# Spare check with the spare registers on the trees. The spares are placed with the design's cells,
# so there is no insertion list and the check says so.
compact-spares-check: compact-layout
	python3 spares/check.py --def $(CP_LAYOUT)/final.def --netlist $(CP_LAYOUT)/final.v \
	  --plan $(CP_LAYOUT)/spares/plan.json --lef $(UNIT_IMAGE_LEFS) \
	  --floorplan-report $(CP_LAYOUT)/01_floorplan.rpt --clocked-registers \
	  --clock-leaf-loads $(CP_CLOCK_LEAF_LOADS) --reset-leaf-loads $(CP_RESET_LEAF_LOADS)

# It must pass the committed case and fail each broken copy for the reason it was broken for
CP_SPARE_MISSES := crowded:'^FAIL group spare_g16: crowded, no free clk leaf or reset net with room' \
	gated_clock:'^FAIL spare_g01_sdfrbpq_0 pin CLK: on a gated leaf of clk' \
	tied_reset:'^FAIL spare_g02_sdfrbpq_1 pin RESET_B: held by the tie cell spare_g02_tielo_3' \
	tied_enable:'^FAIL spare_g16_sdfrbpq_0 pin SCE: from the tie cell spare_g16_tielo_3, not scan_en' \
	open_chain:'^FAIL spare_g01_sdfrbpq_1 pin SCD: not driven' \
	loose_data:'^FAIL spare_g02_sdfrbpq_0 pin D: not on a tie cell of its group'

# Release 1.3's reset net of six loads beside group 0, the group's only reset net, has room with
# reset leaves of eight loads and none with the derivative's own. The check fails on room alone
# only where the spare registers are tied, so the case keeps release 1.3's tied spares. The clock
# leaves' limit has its own option, so a limit of one load must leave the group without a clock leaf.
CP_LEAF_ARGS = --def $(CP_LEAF_CASE)/case.def --netlist $(CP_LEAF_CASE)/case.v --plan $(CP_LEAF_CASE)/plan.json \
	--placed $(CP_LEAF_CASE)/placed.txt --lef $(UNIT_IMAGE_LEFS)
CP_LEAF_MISSES := $(CP_CLOCK_LEAF_LOADS),$(CP_RESET_LEAF_LOADS):'^FAIL group spare_g00: no reset net with room within 250 um' \
	1,8:'^FAIL group spare_g00: no clock leaf with room within 250 um'

compact-spares-check-bad:
	@output=$$(python3 spares/check.py --def $(CP_SPARE_CASES)/good.def --netlist $(CP_SPARE_CASES)/good.v \
	  --plan $(CP_SPARE_CASES)/plan.json --lef $(UNIT_IMAGE_LEFS) 2>&1); status=$$?; \
	  echo "$$output" | tail -1; test $$status -eq 0 || { echo "$$output" | grep '^FAIL'; \
	    echo "spare check fails the case of clocked spare registers"; exit 1; }
	@rm -rf $(CP_CHECK_CASES)/spares && python3 $(CP_SPARE_CASES)/break.py $(CP_SPARE_CASES) $(CP_CHECK_CASES)/spares
	@for case in $(CP_SPARE_MISSES); do name=$${case%%:*}; miss=$${case#*:}; \
	  output=$$(python3 spares/check.py --def $(CP_CHECK_CASES)/spares/$$name.def \
	    --netlist $(CP_CHECK_CASES)/spares/$$name.v --plan $(CP_SPARE_CASES)/plan.json --lef $(UNIT_IMAGE_LEFS) 2>&1); \
	  status=$$?; if [ $$status -ne 1 ]; then echo "$$output" | tail -5; \
	    echo "spare check does not fail its broken case $$name"; exit 1; fi; \
	  grep -q -- "$$miss" <<< "$$output" || { echo "$$output" | grep '^FAIL'; \
	    echo "spare check fails $$name without $$miss"; exit 1; }; \
	  echo "$$name: $$(grep -m1 -- "$$miss" <<< "$$output")"; done
	@echo "the spare check passed the case of clocked spare registers and failed every broken copy"
	@output=$$(python3 spares/check.py $(CP_LEAF_ARGS) --clock-leaf-loads $(CP_CLOCK_LEAF_LOADS) \
	  --reset-leaf-loads 8 2>&1); status=$$?; \
	  echo "clock leaves of $(CP_CLOCK_LEAF_LOADS), reset leaves of 8: $$(tail -1 <<< "$$output")"; \
	  test $$status -eq 0 || { echo "$$output" | grep '^FAIL'; \
	    echo "spare check fails the reset leaf case with reset leaves of eight loads"; exit 1; }
	@for case in $(CP_LEAF_MISSES); do limits=$${case%%:*}; miss=$${case#*:}; \
	  name="clock leaves of $${limits%,*}, reset leaves of $${limits#*,}"; \
	  output=$$(python3 spares/check.py $(CP_LEAF_ARGS) --clock-leaf-loads $${limits%,*} \
	    --reset-leaf-loads $${limits#*,} 2>&1); status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$$output" | tail -5; \
	    echo "spare check does not fail the reset leaf case with $$name"; exit 1; fi; \
	  grep -q -- "$$miss" <<< "$$output" && grep -q '^FAIL spare check: 1 misses' <<< "$$output" || \
	    { echo "$$output" | grep '^FAIL'; echo "spare check fails the reset leaf case with $$name, not for $$miss alone"; \
	      exit 1; }; \
	  echo "$$name: $$(grep -m1 -- "$$miss" <<< "$$output")"; done
	@echo "the spare check passed the reset leaf case with reset leaves of eight loads and failed it with its own limits"

# The committed case: three groups of release 1.3's routed build with their spare registers wired
# onto the trees and chains as the derivative wires them
compact-spares-case: spares-layout
	python3 $(CP_SPARE_CASES)/make_case.py --def $(SP_LAYOUT)/final.def --plan $(SP_PLAN_JSON) --out $(CP_SPARE_CASES)

# The reset leaf case: group 0 of release 1.3's routed build with its nearest reset net of four to
# seven loads
compact-spares-leaf-case: spares-layout
	python3 $(CP_LEAF_CASE)/make_case.py --def $(SP_LAYOUT)/final.def --plan $(SP_PLAN_JSON) \
	  --placed $(SP_LAYOUT)/placed.txt --out $(CP_LEAF_CASE)
