# ------------------------------------------------------------------
# config.mk   ORFS synthesis settings for Mures-RBF
# ------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

export DESIGN_NAME     = mures_rbf
export DESIGN_NICKNAME = mures_rbf
export PLATFORM        = ihp-sg13g2

RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
SDC       ?= $(PROJECT_DIR)/constraints/func.sdc

export VERILOG_FILES      = $(RTL_FILES)
export SDC_FILE           = $(SDC)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS   = --ignore-timing

# Window depth from the command line, else the RTL default
ifdef WINDOW_DEPTH
export VERILOG_TOP_PARAMS = WINDOW_DEPTH $(WINDOW_DEPTH)
endif

# ------------------------------------------------------------------
# Sample banks
# ------------------------------------------------------------------

SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# Map at the slow corner and the clk_bf period. Despite its name, the
# flow's ABC area script maps for delay, and it is the faster of the
# two scripts on this kit.
export LIB_FILES              = $(SLOW_LIB_FILES)
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8474
