# Release 1.4: metal-only ECO of release 1.3 with the spare cells
# Included by the Makefile after spares/spares.mk. The sources are the low-power build's with
# metal/partial_irq.patch applied, in a copy under build/metal/src. Synthesis of that copy gives
# the reference netlist; the layout is release 1.3's routed database with spares connected.

MT_BUILD := $(BUILD)/metal
MT_SRC := $(MT_BUILD)/src
MT_PATCHES := $(LP_PATCHES) metal/partial_irq.patch
MT_DESIGN_JSON := metal/design.json
MT_LAYOUT := $(MT_BUILD)/$(TOP)
MT_SIGNOFF_CONFIG := signoff/$(TOP)_metal.toml
MT_CORES ?= $(ROUTE_CORES)

.PHONY: metal-src metal-synth metal-bench metal-model-check

# Patched copy
$(MT_SRC)/applied.inputs: $(MT_PATCHES) $(ECO_SOURCES) FORCE
	$(call update_stamp,$(ECO_COPIED) $(MT_PATCHES))

$(MT_SRC)/applied: $(MT_SRC)/applied.inputs
	rm -rf $(addprefix $(MT_SRC)/,$(ECO_COPIED) tests)
	@mkdir -p $(MT_SRC)
	cp -r $(ECO_COPIED) $(MT_SRC)/
	rm -rf $(MT_SRC)/model/__pycache__
	ln -sfn $(CURDIR)/tests $(MT_SRC)/tests
	for patch in $(MT_PATCHES); do patch -p1 -s -d $(MT_SRC) < $$patch || exit 1; done
	touch $@

metal-src: $(MT_SRC)/applied

# The low-power build's recipes on the patched copy
MT_MAKE = $(LP_MAKE) MT_NESTED=1 SP_NESTED=1 BUILD=$(MT_BUILD) DESIGN_JSON=$(MT_DESIGN_JSON) \
	SIGNOFF_CONFIG=$(MT_SIGNOFF_CONFIG) LAYOUT_NETLIST=$(MT_BUILD)/synth/$(TOP).v

metal-synth: metal-src
	$(MT_MAKE) synth

metal-bench: metal-src
	signoff run $(MT_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(MT_BUILD)/signoff_bench

metal-model-check: metal-src
	cd $(MT_SRC) && python3 -m unittest discover -s model

# ECO stage on release 1.3's routed database
MT_DB := $(MT_LAYOUT)/metal.odb
MT_FINAL_DB := $(MT_LAYOUT)/final.odb
MT_FINAL_GDS := $(MT_LAYOUT)/final.gds
MT_CONNECTIONS := metal/connections.txt

.PHONY: metal-layout metal-gds

$(MT_DB).inputs: $(SP_FINAL_DB) $(MT_CONNECTIONS) metal/eco.tcl $(LP_SETTINGS) $(ROUTE_SETTINGS) FORCE
	$(call update_stamp,$(PNR) $(LAYOUT_SDC) $(addprefix $(SP_LAYOUT)/final.,$(addsuffix .spef,slow fast)))

$(MT_DB): $(MT_DB).inputs
	@mkdir -p $(MT_LAYOUT)/logs
	@echo "layout metal ECO"
	METAL_RELEASE=$(SP_LAYOUT)/final METAL_CONNECTIONS=$(MT_CONNECTIONS) METAL_OUT=$(basename $@) \
	  FLOW_SDC=$(LAYOUT_SDC) FLOW_SETTINGS_EXTRA=$(LP_SETTINGS) FLOW_THREADS=$(LAYOUT_THREADS) \
	  taskset -c $(MT_CORES) $(PNR) metal/eco.tcl > $(MT_LAYOUT)/logs/metal.log 2>&1 \
	  || { tail -40 $(MT_LAYOUT)/logs/metal.log; exit 1; }
	@grep -h '^\(metal\|antenna\|worst\)' $(MT_LAYOUT)/logs/metal.log

# The nested make below reads this folder as its layout, whose final files come from here
ifndef MT_NESTED
$(MT_FINAL_DB): $(MT_DB)
	for ext in odb def v $(addsuffix .spef,$(CORNERS)); do \
	  cp $(basename $<).$$ext $(MT_LAYOUT)/final.$$ext || exit 1; done
	cp $(LP_LAYOUT)/01_floorplan.rpt $(MT_LAYOUT)/

$(MT_FINAL_GDS).inputs: $(MT_FINAL_DB) flow/finish.py $(GDS_LEFS) $(GDS_CELLS) FORCE
	$(call update_stamp,$(GDS_ARGS))

$(MT_FINAL_GDS): $(MT_FINAL_GDS).inputs
	$(PYTHON_EXE) flow/finish.py --def $(MT_LAYOUT)/final.def --gds $@ --picture $(MT_LAYOUT)/layout.png \
	  $(GDS_ARGS) > $(MT_LAYOUT)/logs/finish.log 2>&1 || { tail -20 $(MT_LAYOUT)/logs/finish.log; exit 1; }
endif

metal-layout: metal-synth spares-layout $(MT_FINAL_DB)

metal-gds: metal-layout $(MT_FINAL_GDS)

# The low-power build's recipes on this build's files. The final database and GDS are made here,
# so the nested make takes them as they are. One spare register is on a chain after the ECO.
MT_USED_FLOPS := spare_g14_sdfrbpq_0
MT_LAYOUT_MAKE = $(MT_MAKE) LAYOUT_DIR=$(MT_LAYOUT) SIM_CHECK_DIR=$(MT_BUILD)/simchecks \
	CHECK_SPARES="spare_g*" SCAN_SPARES="spare_g*" CHECK_SPARES_USED="$(MT_USED_FLOPS)" \
	SCAN_SPARES_USED="$(MT_USED_FLOPS)" -o $(MT_FINAL_DB) -o $(MT_FINAL_GDS)

.PHONY: metal-views metal-checks metal-port-buffers metal-power metal-compare-lef signoff-metal

metal-views: metal-gds
	$(MT_LAYOUT_MAKE) views

ifndef MT_NESTED
ifndef SP_NESTED
ifndef LP_NESTED
ifndef GRADE_NESTED
ifndef ECO_NESTED
views: metal-views
endif
endif
endif
endif
endif

# Own checks on the build's layout and netlists
metal-checks: metal-gds
	$(MT_LAYOUT_MAKE) layout-checks checks-route checks-views LAYOUT_CHECK_DEF=$(MT_LAYOUT)/final.def
	$(MT_LAYOUT_MAKE) checks-sim RESET_X_NETLISTS=$(MT_LAYOUT)/final.v SCAN_NETLIST=$(MT_LAYOUT)/final.v

# Every cell on a port's net within reach of the port's pin
metal-port-buffers: metal-layout
	CHECK_DEF=$(MT_LAYOUT)/final.def $(LAYOUT_CHECK) checks/port_buffers.tcl

# The build keeps release 1.0's grid, so its feed points must be the release's
metal-power: metal-layout
	python3 flow/feed_points.py $(MT_LAYOUT)/final.def $(MT_BUILD)/power.toml
	cmp $(MT_BUILD)/power.toml signoff/$(TOP).power.toml
	@echo "PASS: the ECO build's feed points equal signoff/$(TOP).power.toml"

# The build's LEF must be release 1.3's byte for byte: pins, shapes and antenna figures
metal-compare-lef: metal-views spares-views
	sha256sum $(SP_LAYOUT)/views/$(TOP).lef $(MT_LAYOUT)/views/$(TOP).lef
	cmp $(SP_LAYOUT)/views/$(TOP).lef $(MT_LAYOUT)/views/$(TOP).lef
	@echo "PASS: the ECO build's LEF equals release 1.3's"

# Masks: the ECO's GDS against release 1.3's, layer by layer; only Metal1 to Metal5 and Via1 to
# Via4 may differ
MT_LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MT_MASK_CASES := $(MT_BUILD)/mask_cases

.PHONY: metal-masks metal-masks-bad metal-masks-broken-copy

metal-masks: metal-gds spares-gds
	$(PYTHON_EXE) metal/compare_masks.py $(SP_FINAL_GDS) $(MT_FINAL_GDS) --layer-properties $(MT_LAYER_PROPERTIES) \
	  | tee $(MT_BUILD)/masks.txt

# It must pass a change of routing alone, and fail on one Activ shape changed in a library cell
# and on one placed cell moved (generated cases)
metal-masks-bad:
	@rm -rf $(MT_MASK_CASES) && $(PYTHON_EXE) tests/cases/masks/make_case.py $(MT_MASK_CASES)
	@$(PYTHON_EXE) metal/compare_masks.py $(MT_MASK_CASES)/base.gds $(MT_MASK_CASES)/metal.gds \
	  --layer-properties $(MT_LAYER_PROPERTIES) > $(MT_MASK_CASES)/metal.txt \
	  || { cat $(MT_MASK_CASES)/metal.txt; echo "mask comparison fails a routing change"; exit 1; }
	@for case in base_changed placed_changed; do \
	  if $(PYTHON_EXE) metal/compare_masks.py $(MT_MASK_CASES)/base.gds $(MT_MASK_CASES)/$$case.gds \
	      --layer-properties $(MT_LAYER_PROPERTIES) > $(MT_MASK_CASES)/$$case.txt; then \
	    cat $(MT_MASK_CASES)/$$case.txt; echo "mask comparison passes its broken case $$case"; exit 1; fi; \
	  grep -q '^FAIL differs    1 Activ' $(MT_MASK_CASES)/$$case.txt \
	    || { cat $(MT_MASK_CASES)/$$case.txt; echo "mask comparison fails $$case without naming Activ"; exit 1; }; \
	  echo "$$case: $$(grep -m1 '^FAIL differs' $(MT_MASK_CASES)/$$case.txt)"; done
	@echo "the mask comparison passed the routing change and failed both broken cases"

# Once on the real layout: a copy of the ECO's GDS with one Activ shape added must fail
metal-masks-broken-copy: metal-gds spares-gds
	$(PYTHON_EXE) tests/cases/masks/break_gds.py $(MT_FINAL_GDS) $(MT_BUILD)/broken.gds
	@if $(PYTHON_EXE) metal/compare_masks.py $(SP_FINAL_GDS) $(MT_BUILD)/broken.gds \
	    --layer-properties $(MT_LAYER_PROPERTIES) > $(MT_BUILD)/masks_broken.txt; then \
	  cat $(MT_BUILD)/masks_broken.txt; echo "mask comparison passes a changed Activ shape"; exit 1; fi
	@grep '^FAIL' $(MT_BUILD)/masks_broken.txt
	rm -f $(MT_BUILD)/broken.gds

# Sign-off of the build, after release 1.3's layout, which its frozen table reads
signoff-metal: metal-gds metal-spares-check metal-spares-check-bad metal-checks metal-eco-paths metal-eco-paths-bad metal-drain metal-port-buffers metal-power \
		metal-compare-lef metal-masks metal-masks-bad metal-masks-broken-copy metal-model-check \
		metal-mutants prove-full-seen spares-gds
	signoff run $(MT_SIGNOFF_CONFIG) --out $(MT_BUILD)/signoff

# Spares after the ECO: the listed spares on their listed nets, every other spare as inserted,
# and the groups and reach left for the next ECO
MT_SPARE_CASES := tests/cases/metal_spares
MT_SPARE_BROKEN := $(MT_BUILD)/spare_cases
MT_SPARE_MISSES := unlisted_spare:'^FAIL spare_g01_inv_0: connected but not on the ECO' \
	unlisted_pin:'^FAIL spare_g16_mux2_0 pin S: on _00038_, not on the ECO' \
	stray_spare:'^FAIL spare_g14_xor2_0: connected but not on the ECO' \
	wrong_net:'^FAIL spare_g14_buf_0 pin A: on eco_full_seen, listed onto eco_full_line' \
	design_pin:'^FAIL _24550_ pin B1: on eco_partial_event_n in the DEF, listed onto eco_partial_line' \
	wrong_tie:'^FAIL spare_g16_mux2_0 pin A1: listed from spare_g16_lo0, but the plan ties it to spare_g16_lo2'

.PHONY: metal-spares-check metal-spares-check-bad metal-spares-case metal-image

metal-spares-check: metal-gds
	python3 spares/check.py --def $(MT_LAYOUT)/final.def --netlist $(MT_LAYOUT)/final.v \
	  --plan $(SP_PLAN_JSON) --placed $(SP_LAYOUT)/placed.txt --lef $(UNIT_IMAGE_LEFS) \
	  --floorplan-report $(MT_LAYOUT)/01_floorplan.rpt --used $(MT_CONNECTIONS)

# It must pass the committed case and fail each broken copy for the reason it was broken for
metal-spares-check-bad:
	@output=$$(python3 spares/check.py --def $(MT_SPARE_CASES)/good.def --netlist $(MT_SPARE_CASES)/good.v \
	  --plan $(MT_SPARE_CASES)/plan.json --placed $(MT_SPARE_CASES)/placed.txt --lef $(UNIT_IMAGE_LEFS) \
	  --used $(MT_SPARE_CASES)/connections.txt 2>&1); status=$$?; \
	  echo "$$output" | tail -1; test $$status -eq 0 || { echo "$$output" | grep '^FAIL'; \
	    echo "spare check fails the ECO's sound case"; exit 1; }
	@rm -rf $(MT_SPARE_BROKEN) && python3 $(MT_SPARE_CASES)/break.py $(MT_SPARE_CASES) $(MT_SPARE_BROKEN)
	@for case in $(MT_SPARE_MISSES); do name=$${case%%:*}; miss=$${case#*:}; \
	  output=$$(python3 spares/check.py --def $(MT_SPARE_BROKEN)/$$name.def --netlist $(MT_SPARE_BROKEN)/$$name.v \
	    --plan $(MT_SPARE_CASES)/plan.json --placed $(MT_SPARE_CASES)/placed.txt --lef $(UNIT_IMAGE_LEFS) \
	    --used $(MT_SPARE_BROKEN)/$$name.txt 2>&1); status=$$?; \
	  if [ $$status -eq 0 ]; then echo "spare check passes the ECO's broken case $$name"; exit 1; fi; \
	  grep -q -- "$$miss" <<< "$$output" || { echo "$$output" | grep '^FAIL'; \
	    echo "spare check fails $$name without $$miss"; exit 1; }; \
	  echo "$$name: $$(grep -m1 -- "$$miss" <<< "$$output")"; done
	@echo "the spare check passed the ECO's case and failed every broken copy"

# The committed case, trimmed from the ECO build's files with the cells and nets of the list
metal-spares-case: metal-layout
	python3 tests/cases/spares/make_case.py --def $(MT_LAYOUT)/final.def --netlist $(MT_LAYOUT)/final.v \
	  --plan $(SP_PLAN_JSON) --placed $(SP_LAYOUT)/placed.txt --used $(MT_CONNECTIONS) --out $(MT_SPARE_CASES)

# Picture of the three groups the ECO uses, with the spares used and the new nets marked
metal-image: doc/images/metal_eco.png

doc/images/metal_eco.png: $(MT_FINAL_GDS) metal/image.py flow/unit_image.py
	$(PYTHON_EXE) metal/image.py --def $(MT_LAYOUT)/final.def --lef $(UNIT_IMAGE_LEFS) --plan $(SP_PLAN_JSON) \
	  --used $(MT_CONNECTIONS) --output $@

# Slack at the ECO's pins in both modes at every corner: the new register's inputs (its scan hop
# among them) and output, the used spares' outputs and the three design pins that moved
MT_ECO_PINS := spare_g14_sdfrbpq_0/D spare_g14_sdfrbpq_0/SCD spare_g14_sdfrbpq_0/Q spare_g14_mux2_0/X \
	spare_g14_nor2_0/Y spare_g14_a21oi_0/Y spare_g14_buf_0/X spare_g01_inv_0/Y spare_g01_nand2_1/Y \
	spare_g16_mux2_0/X _24550_/B1 u_ahb_regs.irq_q$$_DFF_PN0_/D u_datapath.ctl_acc_write_q[9]$$_DFF_PP0_/SCD
MT_PATHS_LOG := $(MT_LAYOUT)/logs/eco_paths.txt

.PHONY: metal-eco-paths
metal-eco-paths: metal-layout
	@mkdir -p $(MT_LAYOUT)/logs && rm -f $(MT_PATHS_LOG) $(MT_LAYOUT)/logs/eco_paths.rpt
	@for sdc in $(LAYOUT_SDC) $(SHIFT_SDC); do for corner in $(CORNERS); do \
	  CHECK_DB=$(MT_FINAL_DB) CHECK_SPEF=$(MT_LAYOUT)/final.$$corner.spef CHECK_SDC=$$sdc CHECK_CORNER=$$corner \
	    CHECK_PINS='$(MT_ECO_PINS)' CHECK_REPORT=$(MT_LAYOUT)/logs/eco_paths.rpt \
	    $(PNR) metal/eco_paths.tcl > $(MT_LAYOUT)/logs/eco_paths_$$corner.log 2>&1; status=$$?; \
	  grep "^\(func \|shift \|PASS\|FAIL\)" $(MT_LAYOUT)/logs/eco_paths_$$corner.log | tee -a $(MT_PATHS_LOG); \
	  test $$status -eq 0 || exit 1; done; done

# It must fail where a hold margin of 1 ns is asked of the same paths
.PHONY: metal-eco-paths-bad
metal-eco-paths-bad: metal-layout
	@rm -rf $(MT_BUILD)/eco_paths_bad && mkdir -p $(MT_BUILD)/eco_paths_bad
	@cp $(dir $(SHIFT_SDC))*.sdc $(MT_BUILD)/eco_paths_bad/
	@echo 'set_clock_uncertainty -hold 1.0 [all_clocks]' >> $(MT_BUILD)/eco_paths_bad/$(notdir $(SHIFT_SDC))
	@if CHECK_DB=$(MT_FINAL_DB) CHECK_SPEF=$(MT_LAYOUT)/final.fast.spef CHECK_SDC=$(MT_BUILD)/eco_paths_bad/shift.sdc \
	    CHECK_CORNER=fast CHECK_PINS='$(MT_ECO_PINS)' CHECK_REPORT=$(MT_BUILD)/eco_paths_bad/paths.rpt \
	    $(PNR) metal/eco_paths.tcl > $(MT_BUILD)/eco_paths_bad/log.txt 2>&1; then \
	  echo "the ECO path check passes with a 1 ns hold margin"; exit 1; fi
	@grep -m2 '^FAIL' $(MT_BUILD)/eco_paths_bad/log.txt

# Drain against restart: a CTRL stop write and a start write back to back, swept over hclk phases
# and stop times around a sweep's last word. At 120 MHz no line of the old run may leave in or
# after the restart cycle. At 60 MHz the check must see an old-run full line after the restart
# that lets a warm-up line set EVENTS.PARTIAL, the case that the specification warns of. Both
# sweeps run again from random start states, the calibration run from seed 1001 or 2001 and case n
# from that seed plus n, and every case must give the row it gives from the zero start state.
MT_DRAIN := $(MT_BUILD)/drain
MT_DRAIN_RUN = taskset -c $(MT_CORES) python3 metal/drain.py --design $(MT_DESIGN_JSON) \
	--models $(SIM_SRAM_MODELS) $(SIM_RTL_MODELS) --work $(MT_DRAIN) --build "$(VERILATOR_BINARY)" \
	--binary $(VERILATOR_RUN) --jobs 2

.PHONY: metal-drain
metal-drain: metal-src
	@mkdir -p $(MT_DRAIN)
	$(MT_DRAIN_RUN) --clk-ns 8.333 | tee $(MT_DRAIN)/clk_120mhz.txt
	$(MT_DRAIN_RUN) --clk-ns 16.667 --expect-fault | tee $(MT_DRAIN)/clk_60mhz.txt
	$(MT_DRAIN_RUN) --clk-ns 8.333 --random-start 1001 | tee $(MT_DRAIN)/clk_120mhz_random.txt
	$(MT_DRAIN_RUN) --clk-ns 16.667 --expect-fault --random-start 2001 | tee $(MT_DRAIN)/clk_60mhz_random.txt
	@for clk in 8.333 16.667; do \
	  diff <(grep -v '^#' $(MT_DRAIN)/runs_$${clk}ns.txt) <(grep -v '^#' $(MT_DRAIN)/runs_$${clk}ns_random.txt) \
	    || { echo "FAIL clk $$clk ns: the random start states change the table"; exit 1; }; done
	@echo "PASS: both tables are the same from the zero start state and from random ones"

# Formal proof that mutant m20 of the changed lines (full_seen_q without its reset) gives the same
# outputs as release 1.4's sequencer, each with its own datapath closing the line_done loop
FULL_SEEN_RUN := checks/formal/full_seen.sh
FULL_SEEN_DIR := $(FORMAL_DIR)/full_seen
FULL_SEEN_INPUTS := $(FULL_SEEN_RUN) checks/formal/full_seen.sby checks/formal/full_seen_miter.sv \
	checks/formal/first_step.v checks/formal/gating_cell.sv $(MT_SRC)/applied

.PHONY: prove-full-seen prove-full-seen-bad

prove-full-seen: $(FULL_SEEN_INPUTS)
	@mkdir -p $(FULL_SEEN_DIR)
	taskset -c $(FORMAL_CORES) $(FULL_SEEN_RUN) prove $(FULL_SEEN_DIR) $(MT_SRC)/rtl

# Bad variants, each of which must end in a counterexample: the mutant also without the clear at the
# run start (the proof's relation fails), and the mutant with free line events in place of its
# datapath's (an output difference)
prove-full-seen-bad: $(FULL_SEEN_INPUTS)
	@mkdir -p $(FULL_SEEN_DIR)
	taskset -c $(FORMAL_CORES) $(FULL_SEEN_RUN) bad_no_clear $(FULL_SEEN_DIR) $(MT_SRC)/rtl
	taskset -c $(FORMAL_CORES) $(FULL_SEEN_RUN) bad_open_loop $(FULL_SEEN_DIR) $(MT_SRC)/rtl

# Mutants of the changed lines, against the sign-off runs and two runs with a late events
# synchronizer (metal/late_events_sync.sv, bound into the bench outside sign-off)
MT_MUTANTS = python3 metal/mutants.py --late-sync metal/late_events_sync.sv --jobs $(THREADS)

.PHONY: metal-mutants metal-bench-release13
metal-mutants: metal-src
	$(MT_MUTANTS) --rtl $(MT_SRC)/rtl --tb $(MT_SRC)/tb --work $(MT_BUILD)/mutants | tee $(MT_BUILD)/mutants.txt

# The release 1.4 bench must fail on release 1.3's RTL for both changes: EVENTS.PARTIAL on release
# 1.3's RTL, and irq on release 1.4's sequencer with release 1.3's register file, which shows only
# with the late synchronizer
MT_IRQ13_RTL := $(MT_BUILD)/release13_irq_rtl

metal-bench-release13: metal-src lp-src
	@rm -rf $(MT_IRQ13_RTL) && mkdir -p $(MT_IRQ13_RTL)
	@cp $(MT_SRC)/rtl/*.sv $(MT_IRQ13_RTL)/ && cp $(LP_SRC)/rtl/ahb_regs.sv $(MT_IRQ13_RTL)/
	@if $(MT_MUTANTS) --baseline --rtl $(LP_SRC)/rtl --tb $(MT_SRC)/tb --work $(MT_BUILD)/release13 \
	    > $(MT_BUILD)/release13.txt 2>&1; then cat $(MT_BUILD)/release13.txt; \
	  echo "the release 1.4 bench passes on release 1.3's RTL"; exit 1; fi
	@grep -q 'EVENTS.PARTIAL set by the partial lines after a start' $(MT_BUILD)/release13.txt \
	  || { cat $(MT_BUILD)/release13.txt; echo "release 1.3's RTL fails, but not on EVENTS.PARTIAL"; exit 1; }
	@echo "release 1.3's RTL: $$(grep -c 'FAIL' $(MT_BUILD)/release13.txt) of 14 runs fail, for example"
	@grep -m1 'EVENTS.PARTIAL set by the partial lines after a start' $(MT_BUILD)/release13.txt
	@if $(MT_MUTANTS) --baseline --rtl $(MT_IRQ13_RTL) --tb $(MT_SRC)/tb --work $(MT_BUILD)/release13_irq \
	    > $(MT_BUILD)/release13_irq.txt 2>&1; then cat $(MT_BUILD)/release13_irq.txt; \
	  echo "the release 1.4 bench passes with release 1.3's register file"; exit 1; fi
	@grep -q 'irq = 1 in cycle 0 from the last data-phase cycle of a SNAPSHOT write' $(MT_BUILD)/release13_irq.txt \
	  || { cat $(MT_BUILD)/release13_irq.txt; echo "release 1.3's register file fails, but not on irq"; exit 1; }
	@echo "release 1.3's register file: $$(grep -c 'FAIL' $(MT_BUILD)/release13_irq.txt) of 14 runs fail, for example"
	@grep -m1 'irq = 1 in cycle 0' $(MT_BUILD)/release13_irq.txt
