# Worst setup paths of a flow stage against sign-off's, endpoint by endpoint
# Included by the Makefile after tools/tools.mk (PNR), flow/route.mk (ROUTE_CORES) and
# compact31/compact31.mk (C31_SETTINGS).

PC_BUILD := $(BUILD)/path_compare
PC_CASES := tests/cases/path_compare

# One comparison: a stage database, the flow settings that laid it out and sign-off's timing folder
# of one mode and corner. The stage is read from the database's name unless given.
PC_STAGE_DB ?= $(LAYOUT_DIR)/final.odb
PC_SIGNOFF_TIMING ?= $(BUILD)/signoff/timing/func/slow_1p08V_125C
PC_SETTINGS_EXTRA ?=
PC_SDC ?= $(LAYOUT_SDC)
PC_COUNT ?= 10
PC_OUT ?= $(PC_BUILD)/$(basename $(notdir $(PC_STAGE_DB))).rst
PC_LABEL ?= $(PC_STAGE_DB)
PC_CORES ?= $(ROUTE_CORES)
pc_stage = $(strip $(if $(findstring 07_repair,$(notdir $(1))),placed,\
	$(if $(findstring 08_cts,$(notdir $(1))),tree,routed)))
PC_STAGE ?=

# $(call pc_compare,STAGE DATABASE,SIGN-OFF TIMING FOLDER,SETTINGS_EXTRA,RST,LABEL)
# The endpoint list, sign-off's routes, the flow's table and its log go beside the table.
define pc_compare
	@mkdir -p $(basename $(4))
	python3 flow/path_compare.py select --signoff $(2) --count $(PC_COUNT) \
	  --endpoints $(basename $(4))/endpoints.txt --routes $(basename $(4))/routes.tsv
	@PATH_COMPARE_DB=$(1) PATH_COMPARE_STAGE=$(or $(PC_STAGE),$(call pc_stage,$(1))) \
	  PATH_COMPARE_ENDPOINTS=$(basename $(4))/endpoints.txt PATH_COMPARE_ROUTES=$(basename $(4))/routes.tsv \
	  PATH_COMPARE_OUT=$(basename $(4))/flow.tsv FLOW_SETTINGS_EXTRA=$(3) FLOW_SDC=$(PC_SDC) FLOW_THREADS=$(THREADS) \
	  taskset -c $(PC_CORES) $(PNR) flow/path_compare.tcl > $(basename $(4))/flow.log 2>&1 \
	  || { tail -20 $(basename $(4))/flow.log; exit 1; }
	@grep '^path compare:' $(basename $(4))/flow.log
	python3 flow/path_compare.py compare --signoff $(2) --count $(PC_COUNT) \
	  --flow $(basename $(4))/flow.tsv --label '$(5)' --out $(4)
endef

.PHONY: path-compare path-compare-compact31 path-compare-bad

# The layout and sign-off are read as they stand on disk, so nothing is rebuilt for the comparison
path-compare:
	$(call pc_compare,$(PC_STAGE_DB),$(PC_SIGNOFF_TIMING),$(PC_SETTINGS_EXTRA),$(PC_OUT),$(PC_LABEL))

# Release 3.1 at placement, after the tree and routed, each against its routed sign-off. Its early
# sign-off times no path (ideal clocks, no parasitics), so the earlier stages are held against the
# routed layout's paths too.
C31_PC_LAYOUT = $(BUILD)/compact31/$(TOP)
C31_PC_SIGNOFF = $(BUILD)/compact31/signoff/timing/func/slow_1p08V_125C

c31_path_compare = $(call pc_compare,$(C31_PC_LAYOUT)/$(1).odb,$(C31_PC_SIGNOFF),$(C31_SETTINGS),$(2),$(3))

path-compare-compact31:
	$(call c31_path_compare,07_repair,$(PC_BUILD)/compact31_placement.rst,release 3.1 at placement (07_repair.odb))
	$(call c31_path_compare,08_cts,$(PC_BUILD)/compact31_tree.rst,release 3.1 after the tree (08_cts.odb))
	$(call c31_path_compare,10_eco,$(PC_BUILD)/compact31_routed.rst,release 3.1 routed (10_eco.odb))

# The comparison must pass its committed case and fail each broken copy for the reason it was
# broken for: a sign-off report cut inside a path, and a flow table without one of the endpoints.
PC_MISSES := truncated:'truncated/setup.rpt: ends inside the path that starts at line' \
	missing_endpoint:'endpoint .*product_q\[3\]\[23\].* is missing from the flow.s TSV'

pc_run = python3 flow/path_compare.py compare --signoff $(PC_CASES)/$(1) --count 2 --flow $(PC_CASES)/$(2) \
	--label 'case $(3)' --out $(PC_BUILD)/cases/$(3).rst

path-compare-bad:
	@mkdir -p $(PC_BUILD)/cases
	@output=$$($(call pc_run,good,flow.tsv,good) 2>&1); status=$$?; \
	  test $$status -eq 0 || { echo "$$output" | tail -3; echo "path compare fails its committed case"; exit 1; }; \
	  grep -q 'different route; split on sign-off.s' <<< "$$output" && grep -q ' same ' <<< "$$output" \
	  || { echo "$$output"; echo "path compare does not tell the case's same and different routes"; exit 1; }; \
	  echo "good: passed, one route the same and one different"
	@for case in $(PC_MISSES); do name=$${case%%:*}; miss=$${case#*:}; \
	  signoff=$$([ $$name = truncated ] && echo truncated || echo good); \
	  flow=$$([ $$name = missing_endpoint ] && echo missing_endpoint.tsv || echo flow.tsv); \
	  output=$$($(call pc_run,$$signoff,$$flow,$$name) 2>&1); status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$$output" | tail -3; \
	    echo "path compare does not fail its broken case $$name"; exit 1; fi; \
	  grep -q -- "^FAIL: .*$$miss" <<< "$$output" || { echo "$$output" | tail -3; \
	    echo "path compare fails $$name without $$miss"; exit 1; }; \
	  echo "$$name: $$(grep -m1 '^FAIL' <<< "$$output")"; done
	@echo "path compare passed its committed case and failed both broken copies"
