# Formal proofs of the low-power build's window file against release 1.1's shift-register window
# Included by the Makefile after eco/eco.mk, lp/lp.mk and checks/formal.mk, whose ECO_SRC, LP_SRC,
# FORMAL_DIR and FORMAL_CORES it uses. Release 1.1's x_interp comes from the ECO's patched copy and
# the build's from its own; WINDOW_FILE_SRC may point at another patched copy.

WINDOW_FILE_RUN := checks/formal/window_file.sh
WINDOW_FILE_SRC ?= $(LP_SRC)
WINDOW_FILE_DIR := $(FORMAL_DIR)/window_file
WINDOW_FILE_INPUTS := $(WINDOW_FILE_RUN) checks/formal/window_file.sby checks/formal/window_file_miter.sv \
	checks/formal/first_step.v checks/formal/clock_steps.v checks/formal/gating_cell.sv \
	$(ECO_SRC)/applied $(WINDOW_FILE_SRC)/applied

.PHONY: prove-window-file prove-window-file-bad

# Equal operands, taps and sums from corresponding states, then from any reset for valid words
prove-window-file: $(WINDOW_FILE_INPUTS)
	@mkdir -p $(WINDOW_FILE_DIR)
	taskset -c $(FORMAL_CORES) $(WINDOW_FILE_RUN) prove $(ECO_SRC)/rtl $(WINDOW_FILE_SRC)/rtl $(WINDOW_FILE_DIR)
	taskset -c $(FORMAL_CORES) $(WINDOW_FILE_RUN) reset $(ECO_SRC)/rtl $(WINDOW_FILE_SRC)/rtl $(WINDOW_FILE_DIR)

# The same proofs on wrong variants (a select one word off, a reset code one word off), each of which
# must end in a counterexample
prove-window-file-bad: $(WINDOW_FILE_INPUTS)
	@mkdir -p $(WINDOW_FILE_DIR)
	taskset -c $(FORMAL_CORES) $(WINDOW_FILE_RUN) bad_prove $(ECO_SRC)/rtl $(WINDOW_FILE_SRC)/rtl $(WINDOW_FILE_DIR)
	taskset -c $(FORMAL_CORES) $(WINDOW_FILE_RUN) bad_reset $(ECO_SRC)/rtl $(WINDOW_FILE_SRC)/rtl $(WINDOW_FILE_DIR)

# Formal proof that the sequencer of the low-power build gives the same outputs when its queue head
# clears to 2 while stopped, the survivor of the mutation test
QUEUE_HEAD_RUN := checks/formal/queue_head.sh
QUEUE_HEAD_DIR := $(FORMAL_DIR)/queue_head
QUEUE_HEAD_INPUTS := $(QUEUE_HEAD_RUN) checks/formal/queue_head.sby checks/formal/queue_head_miter.sv \
	checks/formal/first_step.v checks/formal/gating_cell.sv $(LP_SRC)/applied

.PHONY: prove-queue-head prove-queue-head-bad

prove-queue-head: $(QUEUE_HEAD_INPUTS)
	@mkdir -p $(QUEUE_HEAD_DIR)
	taskset -c $(FORMAL_CORES) $(QUEUE_HEAD_RUN) prove $(QUEUE_HEAD_DIR) $(LP_SRC)/rtl

# Observable variants (a count kept while stopped, a wrong reset value in the entry the mutant's
# empty queue reads), each of which must end in an output difference
prove-queue-head-bad: $(QUEUE_HEAD_INPUTS)
	@mkdir -p $(QUEUE_HEAD_DIR)
	taskset -c $(FORMAL_CORES) $(QUEUE_HEAD_RUN) bad_count $(QUEUE_HEAD_DIR) $(LP_SRC)/rtl
	taskset -c $(FORMAL_CORES) $(QUEUE_HEAD_RUN) bad_entry $(QUEUE_HEAD_DIR) $(LP_SRC)/rtl
