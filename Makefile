FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR ?= build/flow
NETLIST ?= $(FLOW_DIR)/results/asap7/prattle_mc/base/1_2_yosys.v
SDC ?= flow/constraints/func.sdc
# Runs repeat exactly only at one thread count, and the stage stamps carry
# it, so it is pinned here.
override THREADS := 8
RESULTS_DIR = $(FLOW_DIR)/results/asap7/prattle_mc/base

export FLOW_HOME PLATFORM_DIR FLOW_DIR NETLIST SDC

# the layout pictures are drawn through Qt, without a display
export QT_QPA_PLATFORM = offscreen

-include flow/synth.mk
-include flow/own_checks.mk
-include flow/analyses.mk
-include flow/proofs.mk

.PHONY: synth floorplan pdn scan global_place chains place cts global_route route eco final gds ci-flow check-floorplan early bench model-test ci FORCE
.DELETE_ON_ERROR:

synth: $(NETLIST)

floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
global_place: $(FLOW_DIR)/global_place.odb
chains: $(FLOW_DIR)/chains.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
global_route: $(FLOW_DIR)/global_route.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(RESULTS_DIR)/6_final.odb
gds: $(RESULTS_DIR)/6_final.gds

ci-flow: chains

# stage inputs
floorplan_inputs = flow/floorplan.tcl flow/timing.tcl flow/checks.tcl $(NETLIST) $(SDC)
pdn_inputs = flow/pdn.tcl flow/checks.tcl $(FLOW_DIR)/floorplan.odb
scan_inputs = flow/scan.tcl $(FLOW_DIR)/pdn.odb
global_place_inputs = flow/global_place.tcl flow/timing.tcl $(FLOW_DIR)/scan.odb $(SDC)
chains_inputs = flow/chains.tcl flow/timing.tcl flow/checks.tcl $(FLOW_DIR)/global_place.odb $(SDC)
place_inputs = flow/place.tcl flow/timing.tcl flow/checks.tcl $(FLOW_DIR)/chains.odb $(SDC)
cts_inputs = flow/cts.tcl flow/timing.tcl flow/checks.tcl $(FLOW_DIR)/place.odb $(SDC)
global_route_inputs = flow/global_route.tcl flow/timing.tcl flow/checks.tcl $(FLOW_DIR)/cts.odb $(SDC)
route_inputs = flow/route.tcl flow/timing.tcl flow/checks.tcl $(FLOW_DIR)/global_route.odb
eco_inputs = flow/extract.tcl flow/eco.tcl flow/port_balance.tcl flow/timing.tcl flow/checks.tcl $(FLOW_DIR)/route.odb $(SDC)
final_inputs = flow/final_extract.tcl flow/final.tcl flow/port_balance.tcl flow/picture.tcl scripts/unit_picture.py flow/timing.tcl flow/checks.tcl $(FLOW_DIR)/eco.odb $(SDC)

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
$(FLOW_DIR)/global_route.stamp: $(FLOW_DIR)/cts.odb
$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/global_route.odb
$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/route.odb
$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/eco.odb

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.stamp
	/usr/bin/time -f "$* %e s %M kB" -o $(FLOW_DIR)/logs/$*.time \
	  openroad -no_init -no_splash -threads $(THREADS) -exit -log $(FLOW_DIR)/logs/$*.log flow/$*.tcl
	@cat $(FLOW_DIR)/logs/$*.time

# repair on the routed database
# The routed wires are extracted first, in a session of their own.
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.stamp
	/usr/bin/time -f "eco %e s %M kB" -o $(FLOW_DIR)/logs/eco.time sh -c '\
	  openroad -no_init -no_splash -threads $(THREADS) -exit -log $(FLOW_DIR)/logs/extract.log flow/extract.tcl && \
	  openroad -no_init -no_splash -threads $(THREADS) -exit -log $(FLOW_DIR)/logs/eco.log flow/eco.tcl'
	@cat $(FLOW_DIR)/logs/eco.time

# final views: database, DEF, netlist and parasitics
# The repaired wires are extracted first, in a session of their own.
$(RESULTS_DIR)/6_final.odb: $(FLOW_DIR)/final.stamp
	/usr/bin/time -f "final %e s %M kB" -o $(FLOW_DIR)/logs/final.time sh -c '\
	  openroad -no_init -no_splash -threads $(THREADS) -exit -log $(FLOW_DIR)/logs/final_extract.log flow/final_extract.tcl && \
	  openroad -no_init -no_splash -threads $(THREADS) -exit -log $(FLOW_DIR)/logs/final.log flow/final.tcl'
	@cat $(FLOW_DIR)/logs/final.time

$(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.spef: $(RESULTS_DIR)/6_final.odb
	@test -f $@

# GDS
# KLayout merges the kit's cell layouts into the DEF through the platform's
# technology file, with the LEF paths taken relative to the DEF's folder.
# The banks have an abstract only, so their cell stays empty.
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(FLOW_DIR)/objects/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D) $(RESULTS_DIR)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(RESULTS_DIR)

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb $(FLOW_DIR)/objects/klayout.lyt
	GDS_ALLOW_EMPTY='^fakeram7_64x256$$' klayout -zz -rd design_name=prattle_mc \
	  -rd in_def=$(RESULTS_DIR)/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/objects/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 3 $(FLOW_DIR)/logs/gds.log

# hand-off views
# One SPEF serves every corner, since the kit has one set of extraction
# rules. Each Liberty model is written in a session with its corner alone.
# views/ keeps the committed copies, renewed only by 'make views', so that
# sign-off compares them with the ones just built.
HANDOFF_DIR ?= build/handoff
export HANDOFF_DIR
HANDOFF_CORNERS := ss tt ff
process_ss := SS
process_tt := TT
process_ff := FF
VIEWS := prattle_mc.lef $(foreach corner,$(HANDOFF_CORNERS),prattle_mc_$(corner).lib) prattle_mc.sdc

.PHONY: handoff views
handoff: $(foreach suffix,gds v def spef,$(HANDOFF_DIR)/prattle_mc.$(suffix)) \
  $(addprefix $(HANDOFF_DIR)/,$(VIEWS)) $(HANDOFF_DIR)/model_check.rpt

views: $(addprefix views/,$(VIEWS)) $(addprefix views/frozen/,$(VIEWS)) doc/pin_table.rst

doc/pin_table.rst: views/prattle_mc.lef scripts/pin_table.py
	python3 scripts/pin_table.py $< > $@.new && mv $@.new $@

# views/ holds the views of the design as changed by the ECO (eco/eco.mk),
# views/frozen/ those of the frozen layout
views/frozen/%: $(HANDOFF_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/prattle_mc.%: $(RESULTS_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/prattle_mc.lef: flow/abstract.tcl $(RESULTS_DIR)/6_final.odb
	@mkdir -p $(@D)/logs $(@D)/work
	openroad -no_init -no_splash -threads $(THREADS) -exit -log $(HANDOFF_DIR)/logs/abstract.log flow/abstract.tcl

$(HANDOFF_DIR)/prattle_mc.sdc $(HANDOFF_DIR)/work/timing_model.sdc &: scripts/integration_sdc.tcl flow/constraints/func.sdc \
  flow/timing.tcl $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.spef
	@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/work
	openroad -no_init -no_splash -threads $(THREADS) -exit -log $(HANDOFF_DIR)/logs/integration_sdc.log scripts/integration_sdc.tcl

$(HANDOFF_DIR)/prattle_mc_%.lib: flow/timing_model.tcl flow/process_liberty.tcl $(HANDOFF_DIR)/work/timing_model.sdc $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.spef
	CORNER=$(process_$*) openroad -no_init -no_splash -threads $(THREADS) -exit -log $(HANDOFF_DIR)/logs/timing_model_$*.log flow/timing_model.tcl

# model against flat timing
$(HANDOFF_DIR)/work/model_check_%.txt: flow/model_check.tcl flow/process_liberty.tcl $(HANDOFF_DIR)/prattle_mc_%.lib $(HANDOFF_DIR)/prattle_mc.sdc \
  $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.spef
	for side in flat model; do \
	  CORNER=$(process_$*) SIDE=$$side sta -no_init -no_splash -exit flow/model_check.tcl \
	    > $(HANDOFF_DIR)/logs/model_check_$*_$$side.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/logs/model_check_$*_$$side.log; exit 1; }; \
	done

$(HANDOFF_DIR)/model_check.rpt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/work/model_check_$(corner).txt)
	{ echo "database $(RESULTS_DIR)/6_final.odb, parasitics $(RESULTS_DIR)/6_final.spef"; \
	  echo "worst slack in ps from the port or to it, flat netlist against Liberty model"; \
	  printf '%-6s %-6s %-24s %-5s %9s %9s %10s\n' corner derate path check flat model difference; \
	  cat $^; } > $@
	@cat $@

# sign-off
# The bump plan's feed points sit on the grid's M9 straps, so they are
# written again from the database before each run. The project's own checks
# run after the command, whatever its verdict.
.PHONY: bumps signoff
bumps: $(FLOW_DIR)/pdn.odb
	DATABASE=$< OUTPUT=signoff/bumps.toml openroad -python -exit scripts/bump_sources.py > $(FLOW_DIR)/logs/bumps.log 2>&1

signoff: $(RESULTS_DIR)/6_final.gds bumps handoff eco-source eco-synth eco-layout eco-handoff
	status=0; \
	signoff run signoff/prattle_mc.toml -j $(THREADS) --record --out build/signoff/prattle_mc || status=1; \
	$(MAKE) -k own-checks || status=1; \
	signoff run signoff/prattle_mc_eco.toml -j $(THREADS) --record --out build/signoff/prattle_mc_eco || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	exit $$status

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

# The ECO's function checks run on its patched copy of the RTL and bench.
.PHONY: ci-function-eco
ci-function-eco: eco-source
	signoff run signoff/prattle_mc_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function_eco

ci: model-test
	$(MAKE) -j 3 ci-function ci-function-eco ci-layout

-include eco/eco.mk
