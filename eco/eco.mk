# ECO on the frozen layout: a line whose fill failed stays in the tag compare
# while it is being filled or held.
# The frozen RTL, bench and flow stay as they are. The patch is applied to a
# copy of rtl/ and tb/, which eco/design.json describes, and the copy is
# synthesized only as the reference of the equivalence check. The layout
# change is eco/held_lines.tcl on the frozen final database.

ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_FLOW := $(ECO_DIR)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/prattle_mc/base
ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_PATCH := eco/held_lines.patch
ECO_NETLIST := $(SYNTH_WORK)/results/asap7/prattle_mc/eco/1_2_yosys.v

.PHONY: eco-source eco-synth eco-layout eco-handoff eco-signoff eco-proofs eco-checks

eco-source: $(ECO_SOURCE)/patched
eco-synth: $(ECO_NETLIST)
eco-layout: $(ECO_RESULTS)/6_final.gds
eco-handoff: $(foreach suffix,gds v def spef,$(ECO_HANDOFF)/prattle_mc.$(suffix)) \
  $(addprefix $(ECO_HANDOFF)/,$(VIEWS)) $(ECO_HANDOFF)/model_check.rpt

# content stamps, as for the frozen stages
eco_source_inputs = $(ECO_PATCH) $(sort $(shell git ls-files rtl tb))
eco_change_inputs = eco/held_lines.tcl flow/timing.tcl flow/checks.tcl $(RESULTS_DIR)/6_final.odb \
  $(RESULTS_DIR)/6_final.spef $(SDC)
eco_final_inputs = $(final_inputs:$(FLOW_DIR)/eco.odb=$(ECO_FLOW)/eco.odb)

$(ECO_DIR)/%.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(eco_$*_inputs); echo "sdc $(SDC) threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A stamp is taken only once the database that it hashes exists.
$(ECO_DIR)/change.stamp: $(RESULTS_DIR)/6_final.odb
$(ECO_DIR)/final.stamp: $(ECO_FLOW)/eco.odb

# patched copy
$(ECO_SOURCE)/patched: $(ECO_DIR)/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# reference netlist of the patched RTL
$(ECO_NETLIST): $(ECO_SOURCE)/patched flow/config.mk flow/synth.tcl
	$(ORFS) FLOW_VARIANT=eco VERILOG_FILES="$(addprefix $(CURDIR)/$(ECO_SOURCE)/,$(RTL_FILES))" \
	  do-yosys-canonicalize do-yosys

# layout change on the frozen final database
$(ECO_FLOW)/eco.odb: $(ECO_DIR)/change.stamp
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	/usr/bin/time -f "held_lines %e s %M kB" -o $(ECO_FLOW)/logs/held_lines.time \
	  env FLOW_DIR=$(ECO_FLOW) FROZEN_DIR=$(FLOW_DIR) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit -log $(ECO_FLOW)/logs/held_lines.log eco/held_lines.tcl
	@cat $(ECO_FLOW)/logs/held_lines.time

# final views, with the frozen design's final stage
$(ECO_RESULTS)/6_final.odb: $(ECO_DIR)/final.stamp $(ECO_FLOW)/eco.odb
	@mkdir -p $(ECO_RESULTS)
	/usr/bin/time -f "final %e s %M kB" -o $(ECO_FLOW)/logs/final.time env FLOW_DIR=$(ECO_FLOW) sh -c '\
	  openroad -no_init -no_splash -threads $(THREADS) -exit -log $(ECO_FLOW)/logs/final_extract.log flow/final_extract.tcl && \
	  openroad -no_init -no_splash -threads $(THREADS) -exit -log $(ECO_FLOW)/logs/final.log flow/final.tcl'
	@cat $(ECO_FLOW)/logs/final.time

$(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.odb
	@test -f $@

$(ECO_FLOW)/objects/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D) $(ECO_RESULTS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(ECO_RESULTS)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(ECO_FLOW)/objects/klayout.lyt
	GDS_ALLOW_EMPTY='^fakeram7_64x256$$' klayout -zz -rd design_name=prattle_mc \
	  -rd in_def=$(ECO_RESULTS)/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(ECO_FLOW)/objects/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_FLOW)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_FLOW)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 3 $(ECO_FLOW)/logs/gds.log

# hand-off views of the changed layout, made as for the frozen one
$(ECO_HANDOFF)/prattle_mc.%: $(ECO_RESULTS)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/prattle_mc.lef: flow/abstract.tcl $(ECO_RESULTS)/6_final.odb
	@mkdir -p $(@D)/logs $(@D)/work
	FLOW_DIR=$(ECO_FLOW) HANDOFF_DIR=$(ECO_HANDOFF) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit -log $(ECO_HANDOFF)/logs/abstract.log flow/abstract.tcl

$(ECO_HANDOFF)/prattle_mc.sdc $(ECO_HANDOFF)/work/timing_model.sdc &: scripts/integration_sdc.tcl flow/constraints/func.sdc \
  flow/timing.tcl $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef
	@mkdir -p $(ECO_HANDOFF)/logs $(ECO_HANDOFF)/work
	FLOW_DIR=$(ECO_FLOW) HANDOFF_DIR=$(ECO_HANDOFF) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit -log $(ECO_HANDOFF)/logs/integration_sdc.log scripts/integration_sdc.tcl

$(ECO_HANDOFF)/prattle_mc_%.lib: flow/timing_model.tcl flow/process_liberty.tcl $(ECO_HANDOFF)/work/timing_model.sdc \
  $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef
	FLOW_DIR=$(ECO_FLOW) HANDOFF_DIR=$(ECO_HANDOFF) CORNER=$(process_$*) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit -log $(ECO_HANDOFF)/logs/timing_model_$*.log flow/timing_model.tcl

$(ECO_HANDOFF)/work/model_check_%.txt: flow/model_check.tcl flow/process_liberty.tcl $(ECO_HANDOFF)/prattle_mc_%.lib \
  $(ECO_HANDOFF)/prattle_mc.sdc $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef
	for side in flat model; do \
	  FLOW_DIR=$(ECO_FLOW) HANDOFF_DIR=$(ECO_HANDOFF) CORNER=$(process_$*) SIDE=$$side \
	    sta -no_init -no_splash -exit flow/model_check.tcl \
	    > $(ECO_HANDOFF)/logs/model_check_$*_$$side.log 2>&1 || { tail -n 20 $(ECO_HANDOFF)/logs/model_check_$*_$$side.log; exit 1; }; \
	done

$(ECO_HANDOFF)/model_check.rpt: $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/work/model_check_$(corner).txt)
	{ echo "database $(ECO_RESULTS)/6_final.odb, parasitics $(ECO_RESULTS)/6_final.spef"; \
	  echo "worst slack in ps from the port or to it, flat netlist against Liberty model"; \
	  printf '%-6s %-6s %-24s %-5s %9s %9s %10s\n' corner derate path check flat model difference; \
	  cat $^; } > $@
	@cat $@

$(addprefix views/,$(VIEWS)): views/%: $(ECO_HANDOFF)/%
	@mkdir -p $(@D)
	cp $< $@

# sign-off of the changed design, and the own checks of its layout
eco-signoff: eco-source eco-synth eco-layout eco-handoff
	signoff run signoff/prattle_mc_eco.toml -j $(THREADS) --record --out build/signoff/prattle_mc_eco

# surviving mutants of the patched RTL
eco-proofs: $(ECO_SOURCE)/patched
	python3 tests/proofs/mutant_proofs.py --rtl $(ECO_SOURCE)/rtl --design eco/design.json \
	  --cases eco/mutant_proofs.json --build $(ECO_DIR)/proofs --timeout $(PROOF_TIMEOUT)

# The placement check reads the frozen placed database, which the ECO keeps.
eco-checks: eco-layout
	$(MAKE) -k own-reset-x own-scan-shift own-floorplan own-cells own-power eco-proofs \
	  FINAL_RESULTS=$(ECO_RESULTS) OWN_DIR=$(ECO_DIR)/own_checks
