# Power and routed wire of two signed-off layouts, side by side

PS_BUILD := $(BUILD)/power_split
PS_CASES := tests/cases/power_split
PS_CASE_BUILD = $(PS_BUILD)/cases
PS_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

SPLIT_FIRST_SIGNOFF ?= $(BUILD)/compact/signoff
SPLIT_FIRST_DEF ?= $(BUILD)/compact/$(TOP)/final.def
SPLIT_FIRST_NETLIST ?= $(BUILD)/compact/$(TOP)/final.v
SPLIT_FIRST_LABEL ?= release 3.0
SPLIT_SECOND_SIGNOFF ?= $(BUILD)/metal/signoff
SPLIT_SECOND_DEF ?= $(BUILD)/metal/$(TOP)/final.def
SPLIT_SECOND_NETLIST ?= $(BUILD)/metal/$(TOP)/final.v
SPLIT_SECOND_LABEL ?= release 1.4
SPLIT_OUT ?= runs/r29_power_split.rst

.PHONY: power-split power-split-bad

# The layouts are read as they stand on disk, so nothing is rebuilt for the split
power-split:
	python3 flow/power_split.py \
	  --first $(SPLIT_FIRST_SIGNOFF) $(SPLIT_FIRST_DEF) $(SPLIT_FIRST_NETLIST) \
	  --second $(SPLIT_SECOND_SIGNOFF) $(SPLIT_SECOND_DEF) $(SPLIT_SECOND_NETLIST) \
	  --labels '$(SPLIT_FIRST_LABEL)' '$(SPLIT_SECOND_LABEL)' --out $(SPLIT_OUT)
	@echo "$(SPLIT_OUT) written"

# It must pass the committed case and a copy whose power figure is 0.5% above the instance table,
# and fail each broken copy for the reason it was broken for. Each copy replaces one file of the
# case by the committed file of its name (.json for report.json, .tsv for the instance table,
# .def for the DEF), and no_table has no instance table. The sign-off folder's Liberty list names
# this machine's platform, so it is written here.
PS_MISSES := no_power:'report.json has no power_mw figure$$' \
	far_total:'instances add up to 0.1820 mW, report.json says 0.1911 mW (more than 1.0% apart)$$' \
	bad_row:'instances.tsv:10: a power field is not a number' \
	no_table:'cannot read .*/power/instances.tsv' \
	no_nets:'no_nets.def: no NETS section$$' \
	unrouted:'unrouted.def: no routed wire on any signal net$$'

ps_case = rm -rf $(PS_CASE_BUILD)/$(1) && mkdir -p $(PS_CASE_BUILD) && \
	cp -r $(PS_CASES)/signoff $(PS_CASE_BUILD)/$(1) && \
	printf 'set ::so::libs [list "%s"]\n' $(PS_LIBERTY) > $(PS_CASE_BUILD)/$(1)/power/power.tcl && \
	if [ -f $(PS_CASES)/$(1).json ]; then cp $(PS_CASES)/$(1).json $(PS_CASE_BUILD)/$(1)/report.json; fi && \
	if [ -f $(PS_CASES)/$(1).tsv ]; then cp $(PS_CASES)/$(1).tsv $(PS_CASE_BUILD)/$(1)/power/instances.tsv; fi && \
	if [ $(1) = no_table ]; then rm $(PS_CASE_BUILD)/$(1)/power/instances.tsv; fi
ps_run = python3 flow/power_split.py --first $(PS_CASE_BUILD)/$(1) \
	$$([ -f $(PS_CASES)/$(1).def ] && echo $(PS_CASES)/$(1).def || echo $(PS_CASES)/good.def) \
	$(PS_CASES)/good.v --second $(PS_CASE_BUILD)/good $(PS_CASES)/good.def $(PS_CASES)/good.v \
	--out $(PS_CASE_BUILD)/$(1).rst

power-split-bad:
	@for name in good near_total; do $(call ps_case,$$name); \
	  output=$$($(call ps_run,$$name) 2>&1); status=$$?; \
	  test $$status -eq 0 || { echo "$$output" | tail -3; \
	    echo "power split fails the committed case $$name"; exit 1; }; \
	  echo "$$name: passed at $$(awk '/^report.json power_mw/ { print $$3 }' $(PS_CASE_BUILD)/$$name.rst) mW"; \
	  done
	@for case in $(PS_MISSES); do name=$${case%%:*}; miss=$${case#*:}; $(call ps_case,$$name); \
	  output=$$($(call ps_run,$$name) 2>&1); status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$$output" | tail -3; \
	    echo "power split does not fail its broken case $$name"; exit 1; fi; \
	  grep -q -- "$$miss" <<< "$$output" || { echo "$$output" | tail -3; \
	    echo "power split fails $$name without $$miss"; exit 1; }; \
	  echo "$$name: $$(grep -m1 -- "$$miss" <<< "$$output")"; done
	@echo "the power split passed the committed case and the copy 0.5% off, and failed every broken copy"
