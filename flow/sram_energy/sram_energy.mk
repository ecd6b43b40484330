# SRAM power of every release at the accesses' own energies (runs/r41_sram_energy.rst): the
# workload run of each release's RTL with a probe in every macro, then the costing against each
# configuration's sign-off figure

SRAM_ENERGY_DIR := $(BUILD)/sram_energy
SRAM_ENERGY_RECORD ?= runs/r41_sram_energy.rst
SRAM_ENERGY_SCRIPT := flow/sram_energy/sram_energy.py

# Workload runs: name and design file
SRAM_ENERGY_RUNS := release10:design.json eco:eco/design.json grade:grade135/design.json lp:lp/design.json \
	metal:metal/design.json compact:compact/design.json compact135:compact135/design.json row48:row48/design.json

# Releases: label, configuration, limits and the run of its RTL at its period
sram_energy_log = $(SRAM_ENERGY_DIR)/$(1)/sim.log
SRAM_ENERGY_RELEASES := \
	1.0:tdi_corrector:signoff/tdi_corrector.limits.toml:$(call sram_energy_log,release10) \
	1.1:tdi_corrector-eco:signoff/tdi_corrector.limits.toml:$(call sram_energy_log,eco) \
	2.0:tdi_corrector_135:signoff/tdi_corrector_135.limits.toml:$(call sram_energy_log,grade) \
	1.2:tdi_corrector_lp:signoff/tdi_corrector_lp.limits.toml:$(call sram_energy_log,lp) \
	1.3:tdi_corrector_spares:signoff/tdi_corrector_lp.limits.toml:$(call sram_energy_log,lp) \
	1.4:tdi_corrector_metal:signoff/tdi_corrector_lp.limits.toml:$(call sram_energy_log,metal) \
	3.0:tdi_corrector_compact:signoff/tdi_corrector_compact.limits.toml:$(call sram_energy_log,compact) \
	3.1:tdi_corrector_compact-r31:signoff/tdi_corrector_compact.limits.toml:$(call sram_energy_log,compact) \
	4.0:tdi_corrector_compact135:signoff/tdi_corrector_compact135.limits.toml:$(call sram_energy_log,compact135) \
	5.0:tdi_corrector_row48:signoff/tdi_corrector_row48.limits.toml:$(call sram_energy_log,row48)

.PHONY: sram-energy-runs sram-energy sram-energy-bad

sram-energy-runs: eco-src grade-src lp-src metal-src compact-src row48-src
	@for run in $(SRAM_ENERGY_RUNS); do name=$${run%%:*}; design=$${run#*:}; dir=$(SRAM_ENERGY_DIR)/$$name; \
	  mkdir -p $$dir; options=$$(python3 $(SRAM_ENERGY_SCRIPT) files --design $$design --out $$dir/files.f) || exit 1; \
	  (cd $$dir && $(SIM) -f files.f $$options > sim.log 2>&1) \
	    || { echo "FAIL the workload run of $$design (log $$dir/sim.log)"; exit 1; }; \
	  echo "$$name: $$(grep -c '^SRAM_EDGES' $$dir/sim.log) probe lines, $$(grep -x 'BENCH PASS' $$dir/sim.log)"; \
	done

sram-energy: sram-energy-runs row48-estimate
	python3 $(SRAM_ENERGY_SCRIPT) cost --figures runs/signoff.csv --out $(SRAM_ENERGY_RECORD) \
	  --reference 4.0:$(R48_ESTIMATE_RUN) $(addprefix --release ,$(SRAM_ENERGY_RELEASES))

# The costing must fail on a run that did not pass, on a probe line that it cannot read and on a
# macro with too many unknown edges
SRAM_ENERGY_CASES := $(SRAM_ENERGY_DIR)/cases

sram-energy-bad: sram-energy-runs
	@rm -rf $(SRAM_ENERGY_CASES) && mkdir -p $(SRAM_ENERGY_CASES)
	@log=$(call sram_energy_log,row48); \
	  grep -vx 'BENCH PASS' $$log > $(SRAM_ENERGY_CASES)/no_pass.log; \
	  sed '0,/^SRAM_EDGES/s/ unknown / unknwn /' $$log > $(SRAM_ENERGY_CASES)/unread.log; \
	  sed '0,/ A_CLK /s/ unknown [0-9]*$$/ unknown 5000/' $$log > $(SRAM_ENERGY_CASES)/unknown.log; \
	  for case in no_pass:'did not end with BENCH PASS' unread:'cannot read' unknown:'edges with unknown enables'; do \
	    name=$${case%%:*}; miss=$${case#*:}; \
	    if output=$$(python3 $(SRAM_ENERGY_SCRIPT) cost --figures runs/signoff.csv --out /dev/null \
	        --release 5.0:tdi_corrector_row48:signoff/tdi_corrector_row48.limits.toml:$(SRAM_ENERGY_CASES)/$$name.log 2>&1); then \
	      echo "$$output"; echo "the costing passes its broken case $$name"; exit 1; fi; \
	    grep -q "^FAIL.*$$miss" <<< "$$output" || { echo "$$output"; \
	      echo "the costing fails its broken case $$name for another reason"; exit 1; }; \
	    echo "$$name: $$(grep -m1 '^FAIL' <<< "$$output")"; \
	  done
