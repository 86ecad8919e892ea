# kedge_part synthesis in ORFS

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/build/tech/tech.mk

export DESIGN_NAME = kedge_part
export DESIGN_NICKNAME = kedge_part
export PLATFORM = asap7

export VERILOG_FILES = $(PROJECT_DIR)/rtl/kedge_pkg.sv \
                       $(PROJECT_DIR)/rtl/kedge_sram.sv \
                       $(PROJECT_DIR)/rtl/kedge_clock_gate.sv \
                       $(PROJECT_DIR)/rtl/kedge_sync.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/kedge_part_*.sv)) \
                       $(PROJECT_DIR)/rtl/kedge_part.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/kedge_part.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Map at the slow corner, where the partition has to close.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Adders and all other logic are mapped by the flow's one ABC run, with its delay script. The
# stock adder map (FAx1, HAxp5) and Yosys's own earlier ABC pass are slow at 800 MHz on ASAP7.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Flops keep their RTL names, because the flow's script names every cell after the wire that it
# drives before the flops are mapped. Equivalence checking matches registers by these names.

# DONT_USE_CELLS is passed on make's command line by mk/flow_part.mk, since the platform
# overwrites it here. It adds DFFHQx4, which has no scan twin, to the platform's list.
