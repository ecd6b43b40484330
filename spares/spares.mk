# Release 1.3: spare groups inserted into the routed database of the low-power build
# Included by the Makefile after lp/lp.mk. The RTL, synthesis and layout are the low-power
# build's; the insertion stage places the spare groups in its fill, moving none of its cells, and
# its outputs become this build's final files.

SP_BUILD := $(BUILD)/spares
SP_LAYOUT := $(SP_BUILD)/$(TOP)
SP_PLAN := $(SP_LAYOUT)/plan.tcl
SP_PLAN_JSON := $(SP_LAYOUT)/plan.json
SP_DB := $(SP_LAYOUT)/spares.odb
SP_FINAL_DB := $(SP_LAYOUT)/final.odb
SP_FINAL_GDS := $(SP_LAYOUT)/final.gds
SP_SIGNOFF_CONFIG := signoff/$(TOP)_spares.toml
SP_CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SP_CORES ?= $(ROUTE_CORES)
SP_CASES := tests/cases/spares

.PHONY: spares-plan spares-layout spares-gds spares-checks spares-check spares-check-bad spares-views \
	spares-compare-lef spares-lef-table spares-port-buffers spares-power spares-image spares-case signoff-spares

# Plan of the groups, from the low-power build's routed DEF and synthesized netlist
$(SP_PLAN).inputs: $(LP_LAYOUT)/final.odb spares/plan.py $(SP_CELL_LEF) FORCE
	$(call update_stamp,$(LP_LAYOUT)/final.def $(LP_BUILD)/synth/$(TOP).v)

$(SP_PLAN) $(SP_PLAN_JSON) &: $(SP_PLAN).inputs
	python3 spares/plan.py --def $(LP_LAYOUT)/final.def --lef $(SP_CELL_LEF) \
	  --synth-netlist $(LP_BUILD)/synth/$(TOP).v --tcl $(SP_PLAN) --json $(SP_PLAN_JSON) \
	  > $(SP_LAYOUT)/plan.txt || { cat $(SP_LAYOUT)/plan.txt; exit 1; }
	@head -1 $(SP_LAYOUT)/plan.txt

spares-plan: lp-layout $(SP_PLAN)

# Insertion into the routed database
$(SP_DB).inputs: $(SP_PLAN) $(LP_LAYOUT)/final.odb spares/insert.tcl $(LP_SETTINGS) $(ROUTE_SETTINGS) FORCE
	$(call update_stamp,$(PNR) $(LAYOUT_SDC) $(addprefix $(LP_LAYOUT)/final.,$(addsuffix .spef,slow fast)))

$(SP_DB): $(SP_DB).inputs
	@mkdir -p $(SP_LAYOUT)/logs
	@echo "layout spares"
	SPARES_RELEASE=$(LP_LAYOUT)/final SPARES_PLAN=$(SP_PLAN) SPARES_OUT=$(basename $@) FLOW_SDC=$(LAYOUT_SDC) \
	  FLOW_SETTINGS_EXTRA=$(LP_SETTINGS) FLOW_THREADS=$(LAYOUT_THREADS) taskset -c $(SP_CORES) $(PNR) \
	  spares/insert.tcl > $(SP_LAYOUT)/logs/spares.log 2>&1 || { tail -40 $(SP_LAYOUT)/logs/spares.log; exit 1; }
	@grep -h '^\(spares\|antenna\|worst\)' $(SP_LAYOUT)/logs/spares.log

# The nested make below reads this folder as its layout, whose final files come from here
ifndef SP_NESTED
$(SP_FINAL_DB): $(SP_DB)
	for ext in odb def v $(addsuffix .spef,$(CORNERS)); do \
	  cp $(basename $<).$$ext $(SP_LAYOUT)/final.$$ext || exit 1; done
	cp $(LP_LAYOUT)/01_floorplan.rpt $(SP_LAYOUT)/

$(SP_FINAL_GDS).inputs: $(SP_FINAL_DB) flow/finish.py $(GDS_LEFS) $(GDS_CELLS) FORCE
	$(call update_stamp,$(GDS_ARGS))

$(SP_FINAL_GDS): $(SP_FINAL_GDS).inputs
	$(PYTHON_EXE) flow/finish.py --def $(SP_LAYOUT)/final.def --gds $@ --picture $(SP_LAYOUT)/layout.png \
	  $(GDS_ARGS) > $(SP_LAYOUT)/logs/finish.log 2>&1 || { tail -20 $(SP_LAYOUT)/logs/finish.log; exit 1; }
endif

spares-layout: lp-synth $(SP_FINAL_DB)

spares-gds: spares-layout $(SP_FINAL_GDS)

# The low-power build's recipes, run on this build's files. The final database and GDS are
# made here, so the nested make takes them as they are.
SP_MAKE = $(LP_MAKE) SP_NESTED=1 LAYOUT_DIR=$(SP_LAYOUT) SIM_CHECK_DIR=$(SP_BUILD)/simchecks CHECK_SPARES="spare_g*" SCAN_SPARES="spare_g*" \
	-o $(SP_FINAL_DB) -o $(SP_FINAL_GDS)

spares-views: spares-gds
	$(SP_MAKE) views

ifndef SP_NESTED
ifndef LP_NESTED
ifndef GRADE_NESTED
ifndef ECO_NESTED
views: spares-views
endif
endif
endif
endif

# Own checks on the build's layout and netlists
spares-checks: spares-gds
	$(SP_MAKE) layout-checks checks-route checks-views LAYOUT_CHECK_DEF=$(SP_LAYOUT)/final.def
	$(SP_MAKE) checks-sim RESET_X_NETLISTS=$(SP_LAYOUT)/final.v SCAN_NETLIST=$(SP_LAYOUT)/final.v

# The spare check: kinds in each group, reach, ties, open outputs, and each spare as inserted
spares-check: spares-layout
	python3 spares/check.py --def $(SP_LAYOUT)/final.def --netlist $(SP_LAYOUT)/final.v \
	  --plan $(SP_PLAN_JSON) --placed $(SP_LAYOUT)/placed.txt --lef $(UNIT_IMAGE_LEFS) \
	  --floorplan-report $(SP_LAYOUT)/01_floorplan.rpt

# It must fail on each broken copy of the committed case, for the reason it was broken for
SP_CASE_MISSES := missing_kind:'^FAIL group spare_g00: sg13g2_nor2_1 1 of 2' \
	open_input:'^FAIL spare_g01_nand2_0 pin B: not on a tie cell of its group' \
	moved:'^FAIL spare_g02_mux2_0: at' far:'^FAIL reach: ' no_room:'^FAIL group spare_g00: no clock leaf with room'

spares-check-bad:
	@output=$$(python3 spares/check.py --def $(SP_CASES)/good.def --netlist $(SP_CASES)/good.v \
	  --plan $(SP_CASES)/plan.json --placed $(SP_CASES)/placed.txt --lef $(UNIT_IMAGE_LEFS) 2>&1); status=$$?; \
	  echo "$$output" | tail -1; test $$status -eq 0 || { echo "spare check fails its sound case"; exit 1; }
	@mkdir -p $(SP_BUILD)/check_cases
	@python3 tests/cases/spares/break.py $(SP_CASES) $(SP_BUILD)/check_cases
	@for case in $(SP_CASE_MISSES); do name=$${case%%:*}; miss=$${case#*:}; \
	  output=$$(python3 spares/check.py --def $(SP_BUILD)/check_cases/$$name.def \
	    --netlist $(SP_BUILD)/check_cases/$$name.v --plan $(SP_BUILD)/check_cases/$$name.json \
	    --placed $(SP_CASES)/placed.txt --lef $(UNIT_IMAGE_LEFS) 2>&1); status=$$?; \
	  if [ $$status -eq 0 ]; then echo "spare check passes its broken case $$name"; exit 1; fi; \
	  grep -q -- "$$miss" <<< "$$output" || { echo "$$output" | tail -5; \
	    echo "spare check fails $$name without $$miss"; exit 1; }; \
	  echo "$$name: $$(echo "$$output" | grep -m1 -- "$$miss")"; done
	@echo "the spare check failed on every broken case"

# The committed case: the routed build's spares, ties and registers, trimmed from its files
spares-case: spares-layout
	python3 tests/cases/spares/make_case.py --def $(SP_LAYOUT)/final.def --netlist $(SP_LAYOUT)/final.v \
	  --plan $(SP_PLAN_JSON) --placed $(SP_LAYOUT)/placed.txt --out $(SP_CASES)

# Every cell on a port's net within reach of the port's pin
spares-port-buffers: spares-layout
	CHECK_DEF=$(SP_LAYOUT)/final.def $(LAYOUT_CHECK) checks/port_buffers.tcl

# The build keeps release 1.0's grid, so its feed points must be the release's
spares-power: spares-layout
	python3 flow/feed_points.py $(SP_LAYOUT)/final.def $(SP_BUILD)/power.toml
	cmp $(SP_BUILD)/power.toml signoff/$(TOP).power.toml
	@echo "PASS: the spare build's feed points equal signoff/$(TOP).power.toml"

# The build's LEF against release 1.1's: equal but for antenna figures, listed pin by pin
SP_LEF_TABLE := doc/spares_lef_antenna.rst

spares-compare-lef: spares-views eco-views
	python3 grade135/compare_lef.py $(ECO_LAYOUT)/views/$(TOP).lef $(SP_LAYOUT)/views/$(TOP).lef \
	  --committed $(SP_LEF_TABLE) --build "spare build" --target spares-lef-table > $(SP_BUILD)/lef_compare.txt; \
	  status=$$?; cat $(SP_BUILD)/lef_compare.txt; exit $$status

spares-lef-table: spares-views eco-views
	python3 grade135/compare_lef.py $(ECO_LAYOUT)/views/$(TOP).lef $(SP_LAYOUT)/views/$(TOP).lef \
	  --table $(SP_LEF_TABLE) --build "spare build" --target spares-lef-table

# Picture with the groups marked
spares-image: doc/images/spares_layout.png

doc/images/spares_layout.png: $(SP_FINAL_GDS) spares/image.py
	$(PYTHON_EXE) spares/image.py --def $(SP_LAYOUT)/final.def --lef $(UNIT_IMAGE_LEFS) \
	  --plan $(SP_PLAN_JSON) --output $@

# Sign-off of the build, after the low-power build's and release 1.1's layouts
signoff-spares: spares-gds spares-check spares-check-bad spares-checks spares-port-buffers spares-power \
		spares-compare-lef lp-equiv lp-model-check prove-queue-head prove-queue-head-bad eco-layout
	signoff run $(SP_SIGNOFF_CONFIG) --out $(SP_BUILD)/signoff
