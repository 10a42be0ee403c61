SYNTH_WORK := build/flow
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(SYNTH_WORK)

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
SYNTH_INPUTS := $(RTL_FILES) design.json flow/config.mk flow/synth.tcl

# netlist
SYNTH_NETLIST := $(SYNTH_WORK)/results/asap7/prattle_mc/base/1_2_yosys.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Synthesis reruns when the content of its inputs changes. The stamp is
# rewritten only then, so its date follows the content, not the checkout.
$(SYNTH_WORK)/synth.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_WORK)/synth.stamp
	$(ORFS) do-yosys-canonicalize do-yosys

# cell count at both column counts
# Each count synthesizes a copy of the package with COLUMNS replaced, since
# a package parameter can't be set from outside.
COUNT_COLUMNS := 8 4
count_netlist = $(SYNTH_WORK)/results/asap7/prattle_mc/columns$(1)/1_2_yosys.v

.PHONY: synth-count
synth-count: $(foreach columns,$(COUNT_COLUMNS),$(call count_netlist,$(columns)))
	@for columns in $(COUNT_COLUMNS); do \
	  echo "COLUMNS = $$columns"; \
	  NETLIST=$(SYNTH_WORK)/results/asap7/prattle_mc/columns$$columns/1_2_yosys.v \
	    openroad -no_init -no_splash -exit scripts/cell_report.tcl > $(SYNTH_WORK)/columns$$columns/cell_report.log 2>&1 || exit 1; \
	  tail -n 10 $(SYNTH_WORK)/columns$$columns/cell_report.log; \
	done

.PRECIOUS: $(SYNTH_WORK)/columns%/pmc_pkg.sv

$(SYNTH_WORK)/columns%/pmc_pkg.sv: rtl/pmc_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(localparam int COLUMNS = )[0-9]+;/\1$*;/' $< > $@
	grep -q 'localparam int COLUMNS = $*;' $@

$(call count_netlist,%): $(SYNTH_INPUTS) $(SYNTH_WORK)/columns%/pmc_pkg.sv
	$(ORFS) FLOW_VARIANT=columns$* \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(patsubst rtl/pmc_pkg.sv,$(SYNTH_WORK)/columns$*/pmc_pkg.sv,$(RTL_FILES)))" \
	  do-yosys-canonicalize do-yosys
