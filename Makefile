# tdi_corrector: synthesis, layout, equivalence and sign-off

TOP := tdi_corrector

# Recipes run in bash with pipefail, so that a pipe into tee or a filter keeps a failing status
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN_JSON ?= design.json
BUILD := build
SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
CLOCKS := clk hclk
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_SDC_HELPER := /opt/signoff/sdc.tcl

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

SYNTH_DIR := $(BUILD)/synth
# Function-mode constraints that synthesis reads, and the files they source
SYNTH_SDC ?= constraints/func.sdc
SYNTH_SDC_FILES ?= $(wildcard constraints/*.sdc)
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
LAYOUT_DIR := $(BUILD)/$(TOP)
PLACED_NETLIST := $(LAYOUT_DIR)/placed.v
PLACED_DEF := $(LAYOUT_DIR)/placed.def
EQUIV_NETLIST ?= $(PLACED_NETLIST)
EQUIV_DIR := $(BUILD)/equiv

# Layout and checks that make signoff needs beyond synthesis and equivalence
SIGNOFF_PREREQUISITES ?= backend layout-checks checks-route

.PHONY: all synth equiv bench early ci model-check checks-sim-final signoff signoff-release FORCE
all: synth

# Content stamps
# Each output has OUTPUT.inputs beside it: the hashes of its inputs and of its settings. The
# stamp is rewritten only when that text changes, and the output depends on the stamp alone,
# so a fresh checkout with a kept build/ redoes nothing while a changed input redoes its stage.
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1) | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

include tools/tools.mk
-include flow/flow.mk
-include flow/route.mk
-include checks/checks_sim.mk
-include checks/formal.mk
include eco/eco.mk
include eco/formal.mk
include grade135/grade.mk
include lp/lp.mk
include tools/equiv_reference.mk
include lp/formal.mk
include spares/spares.mk
include lp/past_sampling.mk
include metal/metal.mk
include compact/compact.mk
include compact31/compact31.mk
include compact135/compact135.mk
include row48/row48.mk
-include row48/verify.mk
-include row48/equiv.mk
include flow/power_split.mk
include flow/path_compare.mk
include flow/grid.mk
include flow/sram_energy/sram_energy.mk

# Synthesis
$(SYNTH_NETLIST).inputs: $(RTL_FILES) $(DESIGN_JSON) $(SYNTH_SCRIPT) $(SYNTH_SDC_FILES) \
		$(SIGNOFF_SDC_HELPER) $(SLOW_LIBERTY) FORCE
	$(call update_stamp,$(SYNTH_SETTINGS))

synth: $(SYNTH_NETLIST)

# Equivalence of the last netlist with the RTL
$(EQUIV_DIR)/pass.inputs: $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) tools/equiv_job.tcl FORCE
	$(call update_stamp,$(EQUIV_SETTINGS))

equiv: $(EQUIV_DIR)/pass

# Sign-off runs
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

# Landing checks, each run even when an earlier one fails, with each step's time and a closing count
# The frozen releases' benches and mutants run in their own sign-off runs under make signoff, and their
# early runs and proofs as its prerequisites. CI keeps every check's broken case and selftest, release
# 3.0's early run for the compact flow, and for release 5.0 its synthesis and placement with the early
# sign-off, the equivalence of the placed netlist with the RTL, the floorplan and scan targets on the
# placed DEF, and its patched bench with mutants and coverage and the bank's coverage (README, section
# Building and testing).
CI_STEPS := check-selftest check-sim-selftest prove-counter-hold-bad grade-port-buffers-bad grade-sdc-match-bad \
	prove-window-file-bad spares-check-bad signoff-space-bad prove-queue-head-bad past-sampling-case \
	past-sampling-case-bad eco-compare-views-missing metal-bench-release13 metal-drain metal-spares-check-bad \
	metal-masks-bad prove-full-seen-bad compact-model-check compact-early compact-pins-check-bad \
	compact-spares-check-bad compact-floorplan-check-bad power-split-bad compact31-spares-check-bad \
	path-compare-bad compact135-spares-check-bad checks-route-bad grid-tracks-bad row48-bench-patch-check-bad \
	row48-unit row48-equiv-units-bad sram-energy-bad row48-early row48-equiv row48-place-checks row48-bench \
	row48-coverage

model-check:
	python3 -m unittest discover -s model

ci:
	@passed=0; failed=0; times=""; ci_start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	  seconds=$$(( $$(date +%s) - start )); echo "== $$step: $$seconds s"; \
	  times+="$$step $$seconds"$$'\n'; \
	done; \
	printf '%s' "$$times" | awk '{ printf "%-28s %5d s\n", $$1, $$2 }'; \
	echo "$$passed passed, $$failed failed in $$(( $$(date +%s) - ci_start )) s"; \
	test $$failed -eq 0

# The reset X and scan flush simulations on the final, routed netlist as well
checks-sim-final: $(FINAL_DB)
	$(MAKE) --no-print-directory checks-sim SCAN_NETLIST=$(LAYOUT_DIR)/final.v \
		RESET_X_NETLISTS="$(SYNTH_NETLIST) $(PLACED_NETLIST) $(LAYOUT_DIR)/final.v"

# Release 1.0, the ECO of release 1.1 (eco/eco.mk), the 135 MHz grade (grade135/grade.mk), the
# low-power build (lp/lp.mk), its spare build (spares/spares.mk) and the metal-only ECO of that
# (metal/metal.mk), the compact derivative (compact/compact.mk), its release 3.1 (compact31/compact31.mk) and
# its 135 MHz grade, release 4.0 (compact135/compact135.mk), and its row-memory derivative, release 5.0
# (row48/row48.mk), one run at a time
signoff: signoff-space signoff-release signoff-eco signoff-135 signoff-lp signoff-spares signoff-metal signoff-compact \
	signoff-compact31 signoff-compact135 signoff-row48

# A full sign-off from an empty build folder needs this much free space (GiB) on the folder's disk
# (README, section Building); it stops at once with less, rather than partway through
SIGNOFF_FREE_GB ?= 36

.PHONY: signoff-space signoff-space-bad
signoff-space:
	@mkdir -p $(BUILD)
	@free=$$(df -P -k $(BUILD)/. | awk 'NR == 2 { print int($$4 / 1048576) }'); \
	  if [ -z "$$free" ]; then echo "make signoff: cannot read the free space of $(BUILD)"; exit 1; fi; \
	  if [ "$$free" -lt $(SIGNOFF_FREE_GB) ]; then \
	    echo "make signoff needs $(SIGNOFF_FREE_GB) GB free where $(BUILD) is, and only $$free GB is free: free space first"; \
	    exit 1; fi; \
	  echo "make signoff: $$free GB free where $(BUILD) is ($(SIGNOFF_FREE_GB) GB needed)"

# The space check must stop when the requirement is above the free space
signoff-space-bad:
	@output=$$($(MAKE) --no-print-directory signoff-space SIGNOFF_FREE_GB=1000000 2>&1); status=$$?; \
	  echo "$$output"; test $$status -ne 0 && grep -q '^make signoff needs 1000000 GB free' <<< "$$output"

signoff-release: synth equiv $(SIGNOFF_PREREQUISITES) checks-sim checks-sim-final model-check early
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff

FORCE:
