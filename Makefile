FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR ?= build/flow
NETLIST ?= $(FLOW_DIR)/results/asap7/prattle_mc/base/1_2_yosys.v
SDC ?= flow/constraints/func.sdc
THREADS ?= 8

export FLOW_HOME PLATFORM_DIR FLOW_DIR NETLIST SDC

# the layout pictures are drawn through Qt, without a display
export QT_QPA_PLATFORM = offscreen

-include flow/synth.mk

.PHONY: synth floorplan pdn scan global_place chains place cts ci-flow check-floorplan early bench model-test ci FORCE
.DELETE_ON_ERROR:

synth: $(NETLIST)

floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
global_place: $(FLOW_DIR)/global_place.odb
chains: $(FLOW_DIR)/chains.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb

ci-flow: chains

# stage inputs
floorplan_inputs = flow/floorplan.tcl flow/timing.tcl flow/checks.tcl $(NETLIST) $(SDC)
pdn_inputs = flow/pdn.tcl flow/checks.tcl $(FLOW_DIR)/floorplan.odb
scan_inputs = flow/scan.tcl $(FLOW_DIR)/pdn.odb
global_place_inputs = flow/global_place.tcl flow/timing.tcl $(FLOW_DIR)/scan.odb $(SDC)
chains_inputs = flow/chains.tcl flow/timing.tcl flow/checks.tcl $(FLOW_DIR)/global_place.odb $(SDC)
place_inputs = flow/place.tcl flow/timing.tcl flow/checks.tcl $(FLOW_DIR)/chains.odb $(SDC)
cts_inputs = flow/cts.tcl flow/timing.tcl flow/checks.tcl $(FLOW_DIR)/place.odb $(SDC)

# A stage reruns when the content of its inputs or its settings change. The
# stamp is rewritten only then, so its date follows the content, not the
# dates of the inputs.
$(FLOW_DIR)/%.stamp: FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ sha256sum $($*_inputs); echo "netlist $(NETLIST) sdc $(SDC) threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/floorplan.stamp: $(NETLIST)
$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/scan.stamp: $(FLOW_DIR)/pdn.odb
$(FLOW_DIR)/global_place.stamp: $(FLOW_DIR)/scan.odb
$(FLOW_DIR)/chains.stamp: $(FLOW_DIR)/global_place.odb
$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/chains.odb
$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/place.odb

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.stamp
	/usr/bin/time -f "$* %e s %M kB" -o $(FLOW_DIR)/logs/$*.time \
	  openroad -no_init -no_splash -threads $(THREADS) -exit -log $(FLOW_DIR)/logs/$*.log flow/$*.tcl
	@cat $(FLOW_DIR)/logs/$*.time

check-floorplan: $(FLOW_DIR)/chains.odb
	DATABASE=$< openroad -python -exit scripts/check_floorplan.py

early: $(FLOW_DIR)/chains.odb
	signoff run signoff/prattle_mc.toml --early $< --out build/signoff/early

bench:
	signoff run signoff/prattle_mc.toml --only design,bench --out build/signoff/bench

model-test:
	python3 -m pytest -q model

# checks of every landing
# The function checks need only the sources, so they run beside the flow.
.PHONY: ci-function ci-layout
ci-function:
	signoff run signoff/prattle_mc.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

ci-layout: check-floorplan early

ci: model-test
	$(MAKE) -j 2 ci-function ci-layout
