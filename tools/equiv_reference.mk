# Equivalence of the low-power build's synthesized netlist with release 1.1's RTL
# Included by the Makefile after lp/lp.mk. Nothing here rebuilds the netlist (make lp-synth) or the
# counter-patched copy (make eco-src): both are taken as they stand.

LP_EQUIV_RELEASE_DIR := $(LP_BUILD)/equiv_release
LP_EQUIV_RELEASE_NETLIST := $(LP_BUILD)/synth/$(TOP).v
LP_EQUIV_RELEASE_HINTS := $(LP_BUILD)/synth/hints

# Release 1.1's files from ECO_SRC, in the order of its design file
LP_EQUIV_RELEASE_RTL := $(addprefix $(ECO_SRC)/rtl/,$(notdir $(shell python3 -c \
	"import json; print(' '.join(json.load(open('$(ECO_DESIGN_JSON)'))['files']))")))

LP_EQUIV_RELEASE_SETTINGS = $(LP_EQUIV_RELEASE_NETLIST) $(LP_EQUIV_RELEASE_RTL) $(CLOCKS) \
	$(shell $(EQUIV) --version) $(shell $(SYNTH) --version)

# The checker takes no link in its paths, and build/ is one
LP_EQUIV_RELEASE_WORK = $(realpath $(LP_BUILD))/equiv_release

$(LP_EQUIV_RELEASE_DIR)/pass.inputs: $(LP_EQUIV_RELEASE_NETLIST) $(LP_EQUIV_RELEASE_RTL) $(ECO_DESIGN_JSON) \
		tools/equiv_job.tcl FORCE
	$(call update_stamp,$(LP_EQUIV_RELEASE_SETTINGS))

$(LP_EQUIV_RELEASE_DIR)/pass: $(LP_EQUIV_RELEASE_DIR)/pass.inputs
	@rm -f $@
	rm -rf $(LP_EQUIV_RELEASE_WORK)/in && mkdir -p $(LP_EQUIV_RELEASE_WORK)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out \
		--findings $(LP_EQUIV_RELEASE_WORK)/in/ref.findings -o $(LP_EQUIV_RELEASE_WORK)/in/ref.v \
		$(LP_EQUIV_RELEASE_RTL)
	tclsh tools/equiv_job.tcl $(LP_EQUIV_RELEASE_NETLIST) $(LP_EQUIV_RELEASE_WORK) $(LP_EQUIV_RELEASE_HINTS) \
		$(THREADS) $(EQUIV_BUDGET_S) '$(CLOCKS)' '$(SLOW_LIBERTY)'
	cd $(LP_EQUIV_RELEASE_WORK) && /usr/bin/time -f 'equivalence took %e s' $(EQUIV) --config job.yaml
	touch $@

lp-equiv-release: $(LP_EQUIV_RELEASE_DIR)/pass
