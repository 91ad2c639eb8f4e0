# DESIGN
export DESIGN_NAME = erft_aut
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../../..)
DESIGN_JSON := $(PROJECT_DIR)/releases/1.1/design.json

# ORFS expands every variable once without arguments to list them for its issue reports, so the
# lookup runs Python only when it is given a field.
design_field = $(if $(1),$(shell python3 -c 'import json, sys; print(eval(sys.argv[1], {}, json.load(open(sys.argv[2]))))' '$(1)' $(DESIGN_JSON)))

export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(call design_field," ".join(files)))
export VERILOG_INCLUDE_DIRS := $(addprefix $(PROJECT_DIR)/,$(call design_field," ".join(inc)))
export SDC_FILE := $(PROJECT_DIR)/$(call design_field,flow["sdc"][0])
export ABC_CLOCK_PERIOD_IN_PS := $(call design_field,round(clocks[0]["period_ns"] * 1000))
ifeq ($(strip $(VERILOG_FILES)),)
  $(error no Verilog files read from $(DESIGN_JSON))
endif
ifeq ($(strip $(ABC_CLOCK_PERIOD_IN_PS)),)
  $(error no clock period read from $(DESIGN_JSON))
endif

# PLATFORM
# The seven-metal copy of the kit, built by releases/1.1/flow/platform/setup_platform.py.
export PLATFORM_DIR ?= $(PROJECT_DIR)/build/platform/asap7
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export NUM_CORES = 4

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 0

# Yosys's own quick ABC pass is skipped, since the flow maps with its speed script after it.
export SYNTH_ARGS = -noabc

# The kit's adder map (FAx1, HAxp5) leaves wide sums slow, so ABC maps them.
export ADDER_MAP_FILE =
