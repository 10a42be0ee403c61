PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = prattle_mc
export PLATFORM = asap7

# rtl from the design description
RTL_LIST := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_LIST))
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/func.sdc

# banks
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# threshold flavours
# LVT is mapped and gives the flops and clock buffers, SLVT is taken by repair
# where slack needs it. RVT is loaded because the clock gate wrapper and the
# port driver of the constraints are RVT cells, and it serves leakage recovery.
export ASAP7_USE_VT = LVT SLVT RVT

# The platform assigns its own list after this file is read, so it is
# overridden here. DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl

# Yosys skips its generic gate mapping, since synth.tcl maps to the library
# in one pass.
export SYNTH_ARGS = -noabc

# The sums are carry-save trees in the rtl, and they map faster to simple
# gates than to the platform's full adders, so the adder map stays empty.
export ADDER_MAP_FILE :=
