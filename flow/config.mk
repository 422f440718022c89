export DESIGN_NAME = frx
export PLATFORM = asap7

frx_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(addprefix $(frx_root)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(frx_root)/design.json"))["files"]))'))
export SDC_FILE = $(frx_root)/flow/frx_func.sdc

# the SDC sets its periods through variables, which the flow's own parser can't read
export ABC_CLOCK_PERIOD_IN_PS = 889

# libraries: LVT first gives the flops and clock buffers
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# synthesis
export SYNTH_SCRIPT = $(frx_root)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE =
