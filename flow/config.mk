DVF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAMS = fakeram7_128x64 fakeram_256x128 fakeram7_256x32

# DESIGN
export DESIGN_NAME = dvf
export PLATFORM = asap7
export VERILOG_FILES ?= $(error VERILOG_FILES is empty: run synthesis from the top Makefile)
export SDC_FILE = $(DVF_ROOT)/constraints/dvf_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1

# LIBRARIES
# The SRAMs have only a typical view, which serves every corner.
export CORNER = WC
# SLVT is left to timing repair: with it in the map, the hierarchical netlist
# held 30.7% SLVT cells, over the 25% limit.
export ASAP7_USE_VT = LVT RVT
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_LEF)/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_LIB)/$(sram).lib)

# SYNTHESIS
# The stock adder map and synth's own ABC pass leave paths too slow for 891 ps at SS.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Each module is mapped on its own. Flat ABC relaxed every adder of the lane
# toward one global delay target: 83,711 cells at -81 ps before placement,
# against 100,227 cells at +118 ps with the hierarchy kept.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 891

# The netlist keeps the RTL's register names and registers, so that the sign-off
# rtl check can pair every flip-flop with its RTL register (see the script).
export SYNTH_CANONICALIZE_TCL = $(DVF_ROOT)/flow/synth_canonicalize.tcl
