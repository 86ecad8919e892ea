# kedge_esp synthesis in ORFS, with kedge_part as a hardened macro

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/build/tech/tech.mk

export DESIGN_NAME = kedge_esp
export DESIGN_NICKNAME = kedge_esp
export PLATFORM = asap7

# The spine's own units. The partition enters as its Liberty view, so none of its RTL is read.
TOP_UNITS = $(filter-out %/kedge_part.sv %/kedge_part_%.sv %/kedge_sram.sv %/kedge_pkg.sv %/kedge_esp.sv, \
              $(sort $(wildcard $(PROJECT_DIR)/rtl/kedge_*.sv)))
export VERILOG_FILES = $(PROJECT_DIR)/rtl/kedge_pkg.sv $(TOP_UNITS) $(PROJECT_DIR)/rtl/kedge_esp.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/kedge_esp.func.sdc
export SYNTH_HDL_FRONTEND = slang

# The partition view replaces the set-up's SRAM view, since the top holds no SRAM of its own.
export ADDITIONAL_LEFS = $(PART_LEF)
export ADDITIONAL_LIBS = $(PART_LIB)

# Map at the slow corner, where the top has to close. TIMING_CORNERS names it to the SDC, whose
# port budgets differ by corner.
export CORNER = WC
export TIMING_CORNERS = SS
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# The large units (slots, ingress ports, map, arbiter, transport ports) stay modules, so that
# placement finds all of their cells under their instance names. Units under 400 gate
# equivalents (tick, configuration decoder, credit port, reset tree, and the clock gates and
# synchronizers everywhere) fold into their parents. Their flops keep flat names such as
# u_tick.u_toggle_sync.meta, which the constraints use.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400

# DONT_USE_CELLS comes on make's command line from mk/flow_top.mk, because the platform
# overwrites it here.
