# synthesis through OpenROAD-flow-scripts; the later stages are the Tcl scripts beside this file
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME     = xbar
export DESIGN_NICKNAME = xbar
export PLATFORM        = asap7
export WORK_HOME      ?= build/orfs

# rtl/models holds simulation models of the macros, which synthesis takes as black boxes
export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(PROJECT_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# mapping at the slow corner
# LVT comes first, so it gives the flops and the clock buffers. The stock adder map and
# the early abc pass of the generic script gave slower logic than ABC's delay script alone.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# marker copies and the phase flop
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl
