# Directory bank, ORFS synthesis

export PLATFORM = asap7
export DESIGN_NAME = fss_bank
export DESIGN_NICKNAME = fss_bank

FSS_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FSS_RTL_DIR ?= $(FSS_ROOT)/rtl
TECH_DIR ?= $(FSS_ROOT)/build/tech
include $(TECH_DIR)/tech.mk

# Sources
export SYNTH_HDL_FRONTEND = slang
include $(FSS_ROOT)/flow/fss_bank/sources.mk
export VERILOG_FILES = $(addprefix $(FSS_RTL_DIR)/,$(FSS_BANK_SOURCES))
export SDC_FILE = $(FSS_ROOT)/flow/fss_bank/func.sdc

# SRAMs
# Every SRAM of the design is listed, because slang checks each wrapper among the sources.
export ADDITIONAL_LEFS = $(TECH_SRAM_LEFS)
export ADDITIONAL_LIBS = $(TECH_SRAM_LIBS)

# Libraries of the set-up's flavours, LVT first, with flip-flops from LVT alone
export ASAP7_USE_VT = $(TECH_FLAVOURS)
export CORNER = WC
export DFF_LIB_FILE = $(TECH_SLOW_FLOP_LIB)

# Mapping
# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass give slow logic at 1 GHz.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Keep every module, so that equal registers of different units stay apart and keep their names
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
