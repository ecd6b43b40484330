# Formal proof of the release 1.1 counter rules on the patched sequencer
# Included by the Makefile after checks/formal.mk, whose FORMAL_DIR and FORMAL_CORES it uses. The
# patched copy of the sources comes from the ECO's own rule.

COUNTER_HOLD_RUN := eco/formal/counter_hold.sh
COUNTER_HOLD_RTL := $(BUILD)/eco/src/rtl
COUNTER_HOLD_APPLIED := $(BUILD)/eco/src/applied
COUNTER_HOLD_BAD := $(sort $(wildcard eco/formal/bad/*.patch))
COUNTER_HOLD_SOURCES := $(COUNTER_HOLD_RUN) eco/formal/counter_hold.sby eco/formal/counter_hold_check.sv \
	$(COUNTER_HOLD_APPLIED)

.PHONY: prove-counter-hold prove-counter-hold-bad

prove-counter-hold: $(COUNTER_HOLD_SOURCES)
	taskset -c $(FORMAL_CORES) $(COUNTER_HOLD_RUN) prove $(COUNTER_HOLD_RTL) $(FORMAL_DIR)/counter_hold

# Every wrong patch is run, and the target fails unless each ends in a counterexample
prove-counter-hold-bad: $(COUNTER_HOLD_SOURCES) $(COUNTER_HOLD_BAD)
	taskset -c $(FORMAL_CORES) $(COUNTER_HOLD_RUN) bad $(COUNTER_HOLD_RTL) $(FORMAL_DIR)/counter_hold \
		$(COUNTER_HOLD_BAD)
