export PLATFORM = ihp-sg13g2
export DESIGN_NAME = mlc_bank_lane
export DESIGN_NICKNAME = mlc_bank_lane

BLOCK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR := $(patsubst %/,%,$(dir $(BLOCK_DIR)))
RTL_DIR ?= rtl

include $(BLOCK_DIR)/rtl.mk
export VERILOG_FILES = $(BANK_RTL)
export SDC_FILE = $(BLOCK_DIR)/mlc_bank_lane.sdc

# SRAM VIEWS
# Liberty comes from the PDK itself: the platform's copy gives A_DOUT a maximum load of
# 6.4e-14 pF, which stops repair_design (RSZ-0169).
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/$(SRAM).gds
export ADDITIONAL_TYP_LIBS = $(SRAM_LIBERTY)/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIBERTY)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIBERTY)/$(SRAM)_fast_1p32V_m55C.lib

include $(BLOCK_DIR)/setup.mk
