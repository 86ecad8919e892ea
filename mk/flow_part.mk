# kedge_part flow: technology set-up, ORFS synthesis, then the project's own stages

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
TECH_DIR := $(BUILD)/tech
PART_DIR := $(BUILD)/kedge_part
PART_THREADS := 8
OPENROAD ?= openroad

.PHONY: tech part-synth part-floorplan part-place part-check part-image part-early part-redo check-flow

# Content stamps
# A stamp holds the hashes of a step's inputs and is rewritten only when one of them changes,
# so make redoes a step on new content and never on a new date alone.
.PHONY: FORCE
FORCE:

define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Technology
$(TECH_DIR)/stamp: flow/tech/build_tech.tcl FORCE
	$(content_stamp)

$(TECH_DIR)/tech.tcl $(TECH_DIR)/tech.mk $(TECH_DIR)/lefs $(TECH_DIR)/gds &: $(TECH_DIR)/stamp
	tclsh flow/tech/build_tech.tcl $(TECH_DIR)

tech: $(TECH_DIR)/tech.tcl

# Synthesis
PART_RTL = rtl/kedge_pkg.sv rtl/kedge_sram.sv rtl/kedge_clock_gate.sv rtl/kedge_sync.sv \
           $(sort $(wildcard rtl/kedge_part_*.sv)) rtl/kedge_part.sv
PART_ORFS_DIR = $(abspath $(PART_DIR))/orfs
PART_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
PART_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/kedge_part/config.mk PROJECT_DIR=$(CURDIR) \
    WORK_HOME=$(PART_ORFS_DIR) NUM_CORES=$(PART_THREADS) \
    YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad) \
    OPENSTA_EXE=$(shell command -v sta) DONT_USE_CELLS="$(PART_DONT_USE)"
PART_ORFS_RESULTS = $(PART_ORFS_DIR)/results/asap7/kedge_part/base

$(PART_DIR)/synth.stamp: $(PART_RTL) flow/kedge_part/config.mk constraints/kedge_part.func.sdc \
    flow/common/netlist_check.tcl $(TECH_DIR)/tech.mk FORCE
	$(content_stamp)

$(PART_DIR)/synth.v: $(PART_DIR)/synth.stamp
	rm -rf $(PART_ORFS_DIR)
	@mkdir -p $(PART_DIR)/logs
	/usr/bin/time -f "synthesis: %e s" -o $(PART_DIR)/logs/synth.time $(PART_ORFS) synth
	cp $(PART_ORFS_RESULTS)/1_2_yosys.v $@.tmp
	tclsh flow/common/netlist_check.tcl $@.tmp $(PART_ORFS_DIR)/logs/asap7/kedge_part/base/1_2_yosys.log
	mv $@.tmp $@
	cp $(PART_ORFS_DIR)/reports/asap7/kedge_part/base/synth_stat.txt $(PART_DIR)/synth_stat.txt
	@cat $(PART_DIR)/logs/synth.time

part-synth: $(PART_DIR)/synth.v

# Own stages
# Each stage reads the database of the one before and writes its own. A stage is redone when
# its script, the shared Tcl, the constraints, the set-up or the database before it changes.
PART_COMMON = $(wildcard flow/common/*.tcl) constraints/kedge_part.func.sdc $(TECH_DIR)/tech.tcl scripts/fixed_env.sh
PART_STAGES = floorplan macros pins taps pdn scan global_place repair detail_place
PART_OPENROAD = $(OPENROAD) -exit -no_init -threads $(PART_THREADS)

part_before_floorplan = synth.v
part_before_macros = floorplan.odb
part_before_pins = macros.odb
part_before_taps = pins.odb
part_before_pdn = taps.odb
part_before_scan = pdn.odb
part_before_global_place = scan.odb
part_before_repair = global_place.odb
part_before_detail_place = repair.odb

define part_stage
$(PART_DIR)/$(1).stamp: $(PART_DIR)/$(part_before_$(1)) flow/kedge_part/$(1).tcl $(PART_COMMON) FORCE
	$$(content_stamp)

$(PART_DIR)/$(1).odb: $(PART_DIR)/$(1).stamp
	@mkdir -p $(PART_DIR)/logs $(PART_DIR)/reports
	rm -f $$@
	PART_DIR=$(PART_DIR) TECH_DIR=$(TECH_DIR) /usr/bin/time -f "$(1): %e s" -o $(PART_DIR)/logs/$(1).time \
	    $(PART_OPENROAD) -log $(PART_DIR)/logs/$(1).log flow/kedge_part/$(1).tcl > /dev/null
	@test -f $$@ || { echo "$(1) wrote no database"; exit 1; }
	@cat $(PART_DIR)/logs/$(1).time
endef
$(foreach stage,$(PART_STAGES),$(eval $(call part_stage,$(stage))))

part-floorplan: $(PART_DIR)/pdn.odb
part-place: $(PART_DIR)/detail_place.odb part-image

# Redo one stage and those after it: make part-redo STAGE=global_place
part-redo:
	rm -f $(PART_DIR)/$(STAGE).stamp
	$(MAKE) part-place

# CI: the flow through global placement and its checks
$(PART_DIR)/check.stamp: $(PART_DIR)/global_place.odb flow/kedge_part/check.tcl $(PART_COMMON) FORCE
	$(content_stamp)

$(PART_DIR)/check.pass: $(PART_DIR)/check.stamp
	rm -f $@
	PART_DIR=$(PART_DIR) TECH_DIR=$(TECH_DIR) CHECK_DB=$(PART_DIR)/global_place.odb \
	    $(PART_OPENROAD) -log $(PART_DIR)/logs/check.log flow/kedge_part/check.tcl > /dev/null
	touch $@

part-check: $(PART_DIR)/check.pass

# Picture of the placed partition
$(PART_DIR)/placed.png: $(PART_DIR)/detail_place.odb flow/kedge_part/image.tcl
	rm -f $@
	mkdir -p -m 700 $(PART_DIR)/logs/qt
	PART_DIR=$(PART_DIR) TECH_DIR=$(TECH_DIR) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(PART_DIR))/logs/qt \
	    $(PART_OPENROAD) -log $(PART_DIR)/logs/image.log flow/kedge_part/image.tcl > /dev/null
	@test -f $@

part-image: $(PART_DIR)/placed.png

# Early sign-off of the placed partition
part-early: $(PART_DIR)/stitch.odb
	signoff run signoff/kedge_part.toml --early $(PART_DIR)/stitch.odb --out $(PART_DIR)/signoff_early

check-flow: part-check
