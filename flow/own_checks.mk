# Checks of the final layout beside the sign-off command, and the proofs of
# the surviving mutants. Each stops make on a miss or when it cannot run, so
# run them with -k to see every result.

OWN_DIR ?= build/own_checks
OWN_THREADS ?= 4
FINAL_RESULTS ?= $(FLOW_DIR)/results/asap7/prattle_mc/base
FINAL_ODB ?= $(FINAL_RESULTS)/6_final.odb
FINAL_NETLIST ?= $(FINAL_RESULTS)/6_final.v
FINAL_SPEF ?= $(FINAL_RESULTS)/6_final.spef
RESET_X_NETLIST ?= $(FINAL_NETLIST)

CELL_MODELS := $(OWN_DIR)/cells.v
ACTIVITY_DIR := $(OWN_DIR)/activity
BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' design.json)

.PHONY: own-checks own-reset-x own-scan-shift own-placement own-floorplan own-cells own-power own-activity
.PHONY: own-cases own-case-reset-x own-case-scan-select own-case-scan-cut own-case-slvt own-case-gates own-case-power

own-checks: own-reset-x own-scan-shift own-placement own-floorplan own-cells own-power mutant-proofs

# cell models from the kit's Liberty, typical corner
$(CELL_MODELS): scripts/cell_models.tcl
	@mkdir -p $(@D)
	MODELS=$@ yosys -q -c scripts/cell_models.tcl

# no control output unknown after reset, from an all-X start
own-reset-x: $(CELL_MODELS)
	python3 scripts/reset_x_check.py --netlist $(RESET_X_NETLIST) --models $(CELL_MODELS) --build $(OWN_DIR)/reset_x

# every chain returns its pattern in shift mode
own-scan-shift: $(CELL_MODELS)
	python3 scripts/scan_shift_check.py --netlist $(FINAL_NETLIST) --models $(CELL_MODELS) \
	  --build $(OWN_DIR)/scan_shift --threads $(OWN_THREADS)

# the same on the placed database, before the tree and repairs
own-placement:
	DATABASE=$(FLOW_DIR)/place.odb openroad -python -exit scripts/check_floorplan.py

# outline, keep-out, pins, layers and chains of the final database
own-floorplan:
	DATABASE=$(FINAL_ODB) openroad -python -exit scripts/check_floorplan.py

# SLVT share and flops behind clock gates
own-cells:
	CHECK_LIMITS=1 DATABASE=$(FINAL_ODB) openroad -no_init -no_splash -exit scripts/cell_report.tcl

# idle and half-load power against full load
$(ACTIVITY_DIR)/workload.saif: $(FINAL_NETLIST) $(CELL_MODELS) $(BENCH_FILES) design.json \
  scripts/bench_activity.py scripts/gate_netlist.py scripts/power_window.sv
	python3 scripts/bench_activity.py --netlist $(FINAL_NETLIST) --models $(CELL_MODELS) \
	  --build $(ACTIVITY_DIR) --threads $(OWN_THREADS)

own-activity: $(ACTIVITY_DIR)/workload.saif

own-power: $(ACTIVITY_DIR)/workload.saif
	python3 scripts/power_ratios.py --netlist $(FINAL_NETLIST) --spef $(FINAL_SPEF) --activity $(ACTIVITY_DIR) \
	  --build $(OWN_DIR)/power --threads $(OWN_THREADS)

# bad inputs
# A case passes only when its check fails on the bad input and prints the
# expected reason.
define expect_failure
@mkdir -p $(OWN_DIR)/cases
@if $(2) > $(OWN_DIR)/cases/$(1).log 2>&1; then cat $(OWN_DIR)/cases/$(1).log; echo "$(1): the check passed its bad input"; exit 1; fi
@cat $(OWN_DIR)/cases/$(1).log
@grep -q -e '$(3)' $(OWN_DIR)/cases/$(1).log || { echo "$(1): the check failed for another reason"; exit 1; }
@echo "$(1): the check fails as it must"
endef

own-cases: own-case-reset-x own-case-scan-select own-case-scan-cut own-case-slvt own-case-gates own-case-power

own-case-reset-x: $(CELL_MODELS)
	@mkdir -p $(OWN_DIR)/cases
	python3 tests/cases/held_cmd_ready.py $(RESET_X_NETLIST) $(OWN_DIR)/cases/held_cmd_ready.v
	$(call expect_failure,held_cmd_ready,python3 scripts/reset_x_check.py --netlist $(OWN_DIR)/cases/held_cmd_ready.v \
	  --models $(CELL_MODELS) --build $(OWN_DIR)/cases/reset_x,control outputs unknown after reset)

own-case-scan-select: $(CELL_MODELS)
	@mkdir -p $(OWN_DIR)/cases
	python3 tests/cases/broken_scan_link.py $(FINAL_NETLIST) $(OWN_DIR)/cases/scan_select.v select
	$(call expect_failure,scan_select,python3 scripts/scan_shift_check.py --netlist $(OWN_DIR)/cases/scan_select.v \
	  --models $(CELL_MODELS) --build $(OWN_DIR)/cases/scan_shift --threads $(OWN_THREADS),do not return their pattern)

own-case-scan-cut: $(CELL_MODELS)
	@mkdir -p $(OWN_DIR)/cases
	python3 tests/cases/broken_scan_link.py $(FINAL_NETLIST) $(OWN_DIR)/cases/scan_cut.v cut
	$(call expect_failure,scan_cut,python3 scripts/scan_shift_check.py --netlist $(OWN_DIR)/cases/scan_cut.v \
	  --models $(CELL_MODELS) --build $(OWN_DIR)/cases/scan_cut --threads $(OWN_THREADS),stops after)

own-case-slvt:
	@mkdir -p $(OWN_DIR)/cases
	DATABASE=$(FINAL_ODB) OUT=$(OWN_DIR)/cases/slvt_swap.odb openroad -no_init -no_splash -exit tests/cases/slvt_swap.tcl
	$(call expect_failure,slvt_swap,env CHECK_LIMITS=1 DATABASE=$(OWN_DIR)/cases/slvt_swap.odb \
	  openroad -no_init -no_splash -exit scripts/cell_report.tcl,FAIL slvt share of cells)

own-case-gates:
	@mkdir -p $(OWN_DIR)/cases
	DATABASE=$(FINAL_ODB) OUT=$(OWN_DIR)/cases/gates_bypassed.odb openroad -no_init -no_splash -exit tests/cases/gates_bypassed.tcl
	$(call expect_failure,gates_bypassed,env CHECK_LIMITS=1 DATABASE=$(OWN_DIR)/cases/gates_bypassed.odb \
	  openroad -no_init -no_splash -exit scripts/cell_report.tcl,FAIL flops behind gates)

own-case-power: $(ACTIVITY_DIR)/workload.saif
	python3 tests/cases/swapped_activity.py $(ACTIVITY_DIR) $(OWN_DIR)/cases/swapped_activity
	$(call expect_failure,swapped_activity,python3 scripts/power_ratios.py --netlist $(FINAL_NETLIST) --spef $(FINAL_SPEF) \
	  --activity $(OWN_DIR)/cases/swapped_activity --build $(OWN_DIR)/cases/power --threads $(OWN_THREADS),idle over full load is)
