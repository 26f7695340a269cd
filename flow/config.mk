PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = uasp
export DESIGN_NICKNAME = uasp
export PLATFORM = asap7

# sources and constraints
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# macros
MACROS = fakeram_256x64 fakeram7_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# synthesis at the slow corner, LVT first for flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 0
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
