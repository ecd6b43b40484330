# $past sampling case in both simulators (tests/cases/past_sampling)
# Included by the Makefile after tools/tools.mk, whose SIM, VERILATOR_BINARY and VERILATOR_RUN it uses.

PAST_CASE_RUN := tests/cases/past_sampling/run.sh
PAST_CASE_DIR := $(BUILD)/past_sampling
PAST_CASE_CORES ?= $(FORMAL_CORES)
PAST_CASE_EVENT_ENV = SIM="taskset -c $(PAST_CASE_CORES) $(SIM)"
PAST_CASE_SIGNOFF_ENV = SIGNOFF_SIM="taskset -c $(PAST_CASE_CORES) $(VERILATOR_BINARY)" \
	SIGNOFF_SIM_RUN="taskset -c $(PAST_CASE_CORES) $(VERILATOR_RUN)"

.PHONY: past-sampling-case past-sampling-case-bad

# The event-driven simulator must follow the standard. The sign-off simulator gives lane 0's
# history to lane 1 (exit 1), which is reported and not failed, so that a fixed version shows.
past-sampling-case:
	@mkdir -p $(PAST_CASE_DIR)
	$(PAST_CASE_EVENT_ENV) $(PAST_CASE_RUN) event $(PAST_CASE_DIR)/event > $(PAST_CASE_DIR)/event.txt \
		|| { cat $(PAST_CASE_DIR)/event.txt; exit 1; }
	@tail -1 $(PAST_CASE_DIR)/event.txt
	@$(PAST_CASE_SIGNOFF_ENV) $(PAST_CASE_RUN) signoff $(PAST_CASE_DIR)/signoff > $(PAST_CASE_DIR)/signoff.txt; \
	status=$$?; tail -1 $(PAST_CASE_DIR)/signoff.txt; \
	case $$status in \
	  0) echo "the sign-off simulator now keeps a history for each lane";; \
	  1) echo "the sign-off simulator still shares one history between the lanes";; \
	  *) cat $(PAST_CASE_DIR)/signoff.txt; exit 1;; \
	esac

# A testbench that expects the value from one edge back must fail
past-sampling-case-bad:
	@mkdir -p $(PAST_CASE_DIR)
	@$(PAST_CASE_EVENT_ENV) $(PAST_CASE_RUN) event $(PAST_CASE_DIR)/event_bad files_wrong_depth.f \
		> $(PAST_CASE_DIR)/event_bad.txt; status=$$?; tail -1 $(PAST_CASE_DIR)/event_bad.txt; \
	test $$status -eq 1 || { cat $(PAST_CASE_DIR)/event_bad.txt; echo "the case passes a wrong expectation"; exit 1; }
