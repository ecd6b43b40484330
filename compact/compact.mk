# Release 3.0: the compact derivative, release 1.4's function in the chip's 700 um slot
# Included by the Makefile after metal/metal.mk. The sources are release 1.4's (release 1.0's with
# the counter patch, the power patches and metal/partial_irq.patch), copied to build/compact/src.
# A nested make runs the release's recipes on them with the release's constraints, the layout
# settings in compact/ and build/compact as its build folder.

CP_BUILD := $(BUILD)/compact
CP_SRC := $(CP_BUILD)/src
CP_PATCHES := $(MT_PATCHES)
CP_DESIGN_JSON := compact/design.json
CP_LAYOUT := $(CP_BUILD)/$(TOP)
CP_SETTINGS := compact/settings.tcl
CP_SIGNOFF_CONFIG := signoff/$(TOP)_compact.toml
CP_CORES ?= $(ROUTE_CORES)
CP_PINS := compact/pins.def

.PHONY: compact-src compact-synth compact-place compact-early compact-equiv compact-layout \
	compact-bench compact-model-check compact-pins compact-views compact-checks compact-floorplan-check-bad \
	compact-port-buffers compact-power compact-power-files compact-ir compact-images signoff-compact

# Patched copy
$(CP_SRC)/applied.inputs: $(CP_PATCHES) $(ECO_SOURCES) FORCE
	$(call update_stamp,$(ECO_COPIED) $(CP_PATCHES))

$(CP_SRC)/applied: $(CP_SRC)/applied.inputs
	rm -rf $(addprefix $(CP_SRC)/,$(ECO_COPIED) tests)
	@mkdir -p $(CP_SRC)
	cp -r $(ECO_COPIED) $(CP_SRC)/
	rm -rf $(CP_SRC)/model/__pycache__
	ln -sfn $(CURDIR)/tests $(CP_SRC)/tests
	for patch in $(CP_PATCHES); do patch -p1 -s -d $(CP_SRC) < $$patch || exit 1; done
	touch $@

compact-src: $(CP_SRC)/applied

# The release's recipes with the derivative's files. Placement runs compact/place.tcl, which adds
# the spare groups once the design is placed. Two gcell edges keep one track of global-route
# overflow each in every trial, which detailed routing clears in its first pass (r26), so the
# route stage accepts 2 tracks.
CP_ROUTE_OVERFLOW := 2
CP_MAKE = MAX_ROUTE_OVERFLOW=$(CP_ROUTE_OVERFLOW) $(MAKE) --no-print-directory CP_NESTED=1 MT_NESTED=1 SP_NESTED=1 LP_NESTED=1 GRADE_NESTED=1 \
	ECO_NESTED=1 BUILD=$(CP_BUILD) DESIGN_JSON=$(CP_DESIGN_JSON) SIGNOFF_CONFIG=$(CP_SIGNOFF_CONFIG) \
	LAYOUT_NETLIST=$(CP_BUILD)/synth/$(TOP).v \
	LAYOUT_SETTINGS="flow/settings.tcl $(LP_SETTINGS) $(CP_SETTINGS) $(CP_PINS) flow/slices.tcl flow/place.tcl spares/plan.py" \
	STAGE_SCRIPT_04_slices=compact/slices.tcl STAGE_SCRIPT_05_place=compact/place.tcl \
	FLOW_SETTINGS_EXTRA=$(CP_SETTINGS) LAYOUT_CORES=$(CP_CORES) ROUTE_CORES=$(CP_CORES) \
	CTS_ARGS='$(CP_CTS_ARGS)'

compact-synth: compact-src
	$(CP_MAKE) synth

compact-place: compact-synth
	$(CP_MAKE) place

compact-early: compact-synth
	$(CP_MAKE) early

compact-equiv: compact-synth
	$(CP_MAKE) equiv

compact-layout: compact-synth
	$(CP_MAKE) backend

# Pin table from release 1.1's, which releases 1.1 to 1.4 share
compact-pins:
	python3 compact/pins.py --release $(GRADE_PINS) --release-height 843.36 --height 700 \
	  --east-span 212.10 483.42 --out $(CP_PINS) --table doc/compact_pins.rst

# Bench, coverage and mutants on the derivative's RTL, and its model
compact-bench: compact-src
	signoff run $(CP_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CP_BUILD)/signoff_bench

compact-model-check: compact-src
	cd $(CP_SRC) && python3 -m unittest discover -s model

# Views of the derivative beside the other builds'
compact-views: compact-layout

ifndef CP_NESTED
ifndef MT_NESTED
ifndef SP_NESTED
ifndef LP_NESTED
ifndef GRADE_NESTED
ifndef ECO_NESTED
views: compact-views
endif
endif
endif
endif
endif
endif

# Own checks on the derivative's layout and netlists, with its own floorplan targets, and its
# routed utilization bound by the release's rule from its own start (specification, section
# Compact derivative)
CP_CHECK_ENV = CHECK_TARGETS=compact/targets.tcl FLOW_SETTINGS_EXTRA=$(CP_SETTINGS) MAX_UTILIZATION_PCT=68

compact-checks: compact-layout
	$(CP_CHECK_ENV) $(CP_MAKE) layout-checks checks-route checks-views checks-sim checks-sim-final

# The floorplan check with the derivative's targets must fail on the committed case with another
# outline (that of the check's own broken case)
compact-floorplan-check-bad:
	@output=$$($(CP_CHECK_ENV) CHECK_DEF=$(LAYOUT_CASES)/floorplan_targets-outline.def \
	  $(LAYOUT_CHECK) checks/floorplan_targets.tcl 2>&1); status=$$?; \
	  if [ $$status -eq 0 ]; then echo "the floorplan check passes another outline"; exit 1; fi; \
	  grep -m1 '^FAIL outline' <<< "$$output" || { echo "$$output" | tail -5; \
	    echo "the floorplan check fails without an outline miss"; exit 1; }

# Every cell on a port's net within reach of the port's pin
compact-port-buffers: compact-layout
	CHECK_DEF=$(CP_LAYOUT)/final.def $(LAYOUT_CHECK) checks/port_buffers.tcl

# Feed points of the chip's strap plans for the 700 um height, written from the routed DEF and
# compared with the committed configurations that sign-off reads
CP_STRAP_PLANS := three two edges mid south north
cp_power_file = signoff/$(TOP)_compact.power$$([ $$plan = three ] || echo -$$plan).toml

compact-power: compact-layout
	@for plan in $(CP_STRAP_PLANS); do file=$(cp_power_file); \
	  python3 flow/feed_points.py --outline compact --straps $$plan $(CP_LAYOUT)/final.def \
	    $(CP_BUILD)/power-$$plan.toml > /dev/null || exit 1; \
	  cmp $(CP_BUILD)/power-$$plan.toml $$file || { echo "$$file differs from the routed DEF's feed points"; exit 1; }; \
	done; echo "PASS: the derivative's feed points equal its committed strap plans"

compact-power-files: compact-layout
	for plan in $(CP_STRAP_PLANS); do \
	  python3 flow/feed_points.py --outline compact --straps $$plan $(CP_LAYOUT)/final.def $(cp_power_file) \
	    || exit 1; done

# IR drop with every sparser strap plan
compact-ir: compact-layout
	@for plan in two edges mid south north; do \
	  signoff run $(CP_SIGNOFF_CONFIG) --only ir -D straps=-$$plan --out $(CP_BUILD)/signoff_ir_$$plan \
	    > $(CP_BUILD)/ir_$$plan.log 2>&1; status=$$?; echo "$$plan: $$(tail -1 $(CP_BUILD)/ir_$$plan.log)"; \
	  test $$status -eq 0 || exit 1; done

# Pictures: the routed layout and the routed cells coloured by unit
compact-images: compact-layout
	cp $(CP_LAYOUT)/layout.png doc/images/compact_layout.png
	$(PYTHON_EXE) flow/unit_image.py --def $(CP_LAYOUT)/final.def --lef $(UNIT_IMAGE_LEFS) \
	  --output doc/images/compact_units.png

signoff-compact: compact-synth compact-equiv compact-checks compact-floorplan-check-bad compact-port-buffers \
		compact-power compact-pins-check compact-pins-check-bad compact-spares-check compact-spares-check-bad \
		compact-model-check metal-layout
	signoff run $(CP_SIGNOFF_CONFIG) --out $(CP_BUILD)/signoff
include compact/checks.mk
