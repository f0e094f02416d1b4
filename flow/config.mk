# Crepe-HSE synthesis settings

export DESIGN_NAME     = crepe_hse
export DESIGN_NICKNAME = crepe_hse
export PLATFORM        = asap7

# Sources
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export VERILOG_FILES      ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(FLOW_ROOT)/constraints/crepe_hse_flow.sdc

# Macros, by path in the kit
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Library corner and threshold flavours
# LVT is named first because the first flavour gives the flops and clock buffers.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
# Every module is kept, so the channels keep their names and the per-row
# broadcast registers are not merged across rows.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 941
export SYNTH_SCRIPT            = $(FLOW_ROOT)/flow/synth.tcl
export CLOCK_GATE_CELL         = ICGx1_ASAP7_75t_R
