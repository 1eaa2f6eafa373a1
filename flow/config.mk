export DESIGN_NAME = avellino_fps
export PLATFORM    = asap7

# SOURCES
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/avellino_fps_func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# SYNTHESIS
# LVT first gives the flops and clock buffers; RVT and SLVT are there for the resizer.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Each unit stays a module of its own so that its area can be read per instance;
# the small wrappers (synchronizers, clock gates, memory shells) are flattened.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400

# TOOLS
export OPENROAD_EXE = $(shell command -v openroad)
export OPENSTA_EXE  = $(shell command -v sta)
export YOSYS_EXE    = $(shell command -v yosys)
