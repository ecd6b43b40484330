# Release 1.1: the counter ECO on the routed database of release 1.0
# Included by the Makefile after the release's flow. The release's sources stay as they are: the
# change is a patch applied to a copy, the patched RTL is synthesized by the release's recipe, and
# the ECO stage edits the release's routed database.

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/counter_hold.patch
ECO_DESIGN_JSON := eco/design.json
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_LAYOUT := $(ECO_BUILD)/$(TOP)
ECO_PLAN := $(ECO_LAYOUT)/plan.tcl
ECO_DB := $(ECO_LAYOUT)/eco.odb
ECO_FINAL_DB := $(ECO_LAYOUT)/final.odb
ECO_FINAL_GDS := $(ECO_LAYOUT)/final.gds
ECO_SIGNOFF_CONFIG := signoff/$(TOP)-eco.toml
ECO_COPIED := rtl tb model
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py)
ECO_CORES ?= $(ROUTE_CORES)

.PHONY: eco-src eco-synth eco-layout eco-gds eco-equiv eco-checks eco-views eco-bench eco-model-check \
	eco-compare-views eco-region-image \
	eco-signoff signoff-eco

# Patched copy
$(ECO_SRC)/applied.inputs: $(ECO_PATCH) $(ECO_SOURCES) FORCE
	$(call update_stamp,$(ECO_COPIED))

$(ECO_SRC)/applied: $(ECO_SRC)/applied.inputs
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_COPIED) tests)
	@mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__
	ln -sfn $(CURDIR)/tests $(ECO_SRC)/tests
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

eco-src: $(ECO_SRC)/applied

# Patched synthesis, by the release's recipe
eco-synth: eco-src
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR)

# Plan of the ECO cells, from the patched synthesis and the routed release
$(ECO_PLAN).inputs: $(ECO_SYNTH_NETLIST) $(FINAL_DB) eco/derive.py FORCE
	$(call update_stamp,$(LAYOUT_DIR)/final.v)

$(ECO_PLAN): $(ECO_PLAN).inputs
	python3 eco/derive.py --patched $(ECO_SYNTH_NETLIST) --release $(LAYOUT_DIR)/final.v --out $@

# ECO stage on the routed release; its outputs become the ECO's final files
$(ECO_DB).inputs: $(ECO_PLAN) $(FINAL_DB) eco/eco_layout.tcl $(ROUTE_SETTINGS) FORCE
	$(call update_stamp,$(PNR) $(LAYOUT_SDC))

$(ECO_DB): $(ECO_DB).inputs
	@mkdir -p $(ECO_LAYOUT)/logs
	@echo "layout eco"
	ECO_RELEASE=$(LAYOUT_DIR)/final ECO_PLAN=$(ECO_PLAN) ECO_OUT=$(basename $@) FLOW_SDC=$(LAYOUT_SDC) \
	  FLOW_THREADS=$(LAYOUT_THREADS) taskset -c $(ECO_CORES) $(PNR) eco/eco_layout.tcl \
	  > $(ECO_LAYOUT)/logs/eco.log 2>&1 || { tail -40 $(ECO_LAYOUT)/logs/eco.log; exit 1; }
	@grep -h '^\(ECO figures\|antenna\|worst\)' $(ECO_LAYOUT)/logs/eco.log

# The nested make below reads the ECO folder as its layout, whose final files come from here
ifndef ECO_NESTED
$(ECO_FINAL_DB): $(ECO_DB)
	for ext in odb def v $(addsuffix .spef,$(CORNERS)); do \
	  cp $(basename $<).$$ext $(ECO_LAYOUT)/final.$$ext || exit 1; done
	cp $(LAYOUT_DIR)/01_floorplan.rpt $(ECO_LAYOUT)/

endif

eco-layout: eco-synth $(ECO_FINAL_DB)

ifndef ECO_NESTED
$(ECO_FINAL_GDS).inputs: $(ECO_FINAL_DB) flow/finish.py $(GDS_LEFS) $(GDS_CELLS) FORCE
	$(call update_stamp,$(GDS_ARGS))

$(ECO_FINAL_GDS): $(ECO_FINAL_GDS).inputs
	$(PYTHON_EXE) flow/finish.py --def $(ECO_LAYOUT)/final.def --gds $@ --picture $(ECO_LAYOUT)/layout.png \
	  $(GDS_ARGS) > $(ECO_LAYOUT)/logs/finish.log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/finish.log; exit 1; }

endif

eco-gds: eco-layout $(ECO_FINAL_GDS)

# The release's recipes, run on the ECO's files. Their final database and GDS are made here, so
# the nested make takes them as they are.
ECO_MAKE = $(MAKE) --no-print-directory ECO_NESTED=1 LAYOUT_DIR=$(ECO_LAYOUT) DESIGN_JSON=$(ECO_DESIGN_JSON) \
	SYNTH_DIR=$(ECO_SYNTH_DIR) -o $(ECO_FINAL_DB) -o $(ECO_FINAL_GDS)

# Equivalence of the ECO netlist with the patched RTL
eco-equiv: eco-layout eco-synth
	$(ECO_MAKE) equiv EQUIV_DIR=$(ECO_BUILD)/equiv EQUIV_NETLIST=$(ECO_LAYOUT)/final.v

# Own checks on the ECO layout
eco-checks: eco-layout eco-gds
	$(ECO_MAKE) layout-checks checks-route checks-views LAYOUT_CHECK_DEF=$(ECO_LAYOUT)/final.def
	$(ECO_MAKE) checks-sim SIM_CHECK_DIR=$(ECO_BUILD)/simchecks RESET_X_NETLISTS=$(ECO_LAYOUT)/final.v \
	  SCAN_NETLIST=$(ECO_LAYOUT)/final.v

eco-views: eco-layout eco-gds
	$(ECO_MAKE) views

ifndef ECO_NESTED
views: eco-views
endif

# Views of release 1.1 against those of release 1.0
ECO_COMPARE_VIEWS = python3 eco/compare_views.py $(VIEWS_DIR) $(ECO_LAYOUT)/views | tee $(ECO_LAYOUT)/logs/views_compare.txt

eco-compare-views: eco-views $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).gds
	$(ECO_COMPARE_VIEWS)

# The comparison's status reaches make through tee only under pipefail (SHELLFLAGS in the
# Makefile): the same recipe on folders without views must fail
.PHONY: eco-compare-views-recipe eco-compare-views-missing
eco-compare-views-recipe:
	$(ECO_COMPARE_VIEWS)

eco-compare-views-missing:
	@rm -rf $(BUILD)/views_missing && mkdir -p $(BUILD)/views_missing/logs
	@if $(MAKE) --no-print-directory eco-compare-views-recipe VIEWS_DIR=$(BUILD)/views_missing \
	    ECO_LAYOUT=$(BUILD)/views_missing; then \
	  echo "the view comparison passes with no views"; exit 1; fi
	@echo "the view comparison's recipe fails with no views"

# Picture of the ECO's region, its cells marked
eco-region-image: $(ECO_LAYOUT)/eco_region.png

$(ECO_LAYOUT)/eco_region.png: $(ECO_FINAL_DB) eco/region_image.py flow/unit_image.py
	$(PYTHON_EXE) eco/region_image.py --def $(ECO_LAYOUT)/final.def --lef $(UNIT_IMAGE_LEFS) --output $@ --width 900

# Bench and model of the patched design
eco-model-check: eco-src
	cd $(ECO_SRC) && python3 -m unittest discover -s model

eco-bench: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_eco_bench

# Sign-off of the ECO
signoff-eco: eco-synth eco-equiv eco-checks eco-model-check prove-counter-hold prove-counter-hold-bad
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(BUILD)/signoff_eco

eco-signoff: signoff-eco
