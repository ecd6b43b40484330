# Formal proof that the token word pipeline of the datapath needs no reset
# Included by the Makefile. The proof runs on FORMAL_CORES, one solver for the base case and one
# for the induction.

FORMAL_DIR := $(or $(BUILD),build)/formal
FORMAL_CORES ?= 8-9
WORD_RESET_RUN := checks/formal/word_reset.sh
WORD_RESET_SOURCES := $(WORD_RESET_RUN) checks/formal/word_reset.sby checks/formal/word_reset_miter.sv \
	checks/formal/first_step.v checks/formal/gating_cell.sv rtl/tdi_pkg.sv rtl/clock_gate.sv \
	rtl/row_fetch.sv rtl/y_blend.sv rtl/x_interp.sv rtl/pixel_round.sv rtl/line_accum.sv \
	rtl/tdi_datapath.sv

.PHONY: prove-word-reset prove-word-reset-bad

prove-word-reset: $(WORD_RESET_SOURCES)
	@mkdir -p $(FORMAL_DIR)/word_reset
	taskset -c $(FORMAL_CORES) $(WORD_RESET_RUN) prove $(FORMAL_DIR)/word_reset

# Each bad input must end in a counterexample, which the proof settings mark as the expected result
prove-word-reset-bad: $(WORD_RESET_SOURCES)
	@mkdir -p $(FORMAL_DIR)/word_reset
	taskset -c $(FORMAL_CORES) $(WORD_RESET_RUN) bad_valid $(FORMAL_DIR)/word_reset
	taskset -c $(FORMAL_CORES) $(WORD_RESET_RUN) bad_reader $(FORMAL_DIR)/word_reset
