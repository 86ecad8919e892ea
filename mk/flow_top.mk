# kedge_esp flow: partition views, ORFS synthesis, then the project's own stages

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
TECH_DIR := $(BUILD)/tech
PART_DIR := $(BUILD)/kedge_part
TOP_DIR := $(BUILD)/kedge_esp
TOP_THREADS := 8
OPENROAD ?= openroad

.PHONY: top-views top-synth top-floorplan top-place top-route top-gds top-check top-early top-redo top-signoff top-signoff-only
.PHONY: FORCE
FORCE:

# Content stamps
# A stamp holds the hashes of a step's inputs and is rewritten only when one of them changes,
# so make redoes a step on new content and never on a new date alone.
define top_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Partition views
# The top is synthesized against views of the placed partition, whose boundary timing is known
# before the partition is routed. From its floorplan on, it is built against views of the routed
# partition, timed on its extracted parasitics with its tree, and signed off with them. The
# floorplan reads the partition's abstract into the top's database, and no later stage replaces
# it: the first routed top kept the placed partition's, whose blockages end 0.58 um short of the
# routed one's, and sign-off's macros check failed on it (runs/top_third_route.rst). Each
# corner's Liberty is written in a session of its own.
VIEW_CORNERS := SS TT FF
TOP_OPENROAD = $(OPENROAD) -exit -no_init -threads $(TOP_THREADS)
PLACED_VIEWS := $(TOP_DIR)/part_views
FINAL_VIEWS := $(TOP_DIR)/part_views_final

# $(1) view folder, $(2) partition database, $(3) its SPEF or nothing
define view_set
$(1)/abstract.stamp: $(2) flow/part_views/abstract.tcl flow/common/session.tcl $(TECH_DIR)/tech.tcl \
        scripts/fixed_env.sh FORCE
	$$(top_stamp)

$(1)/kedge_part.lef: $(1)/abstract.stamp
	@mkdir -p $(1)/logs
	rm -f $$@
	PART_DB=$(2) VIEW_DIR=$(1) TECH_DIR=$(TECH_DIR) $(TOP_OPENROAD) -log $(1)/logs/abstract.log \
	    flow/part_views/abstract.tcl > /dev/null
	@test -f $$@
endef

# $(1) view folder, $(2) partition database, $(3) its SPEF or nothing, $(4) corner
define view_corner
$(1)/timing_$(4).stamp: $(2) $(3) flow/part_views/timing_model.tcl flow/common/session.tcl \
        constraints/kedge_part.func.sdc $(TECH_DIR)/tech.tcl scripts/fixed_env.sh FORCE
	$$(top_stamp)

$(1)/kedge_part_$(4).lib: $(1)/timing_$(4).stamp
	@mkdir -p $(1)/logs
	rm -f $$@
	PART_DB=$(2) PART_SPEF=$(3) VIEW_DIR=$(1) VIEW_CORNER=$(4) TECH_DIR=$(TECH_DIR) \
	    $(TOP_OPENROAD) -log $(1)/logs/timing_$(4).log flow/part_views/timing_model.tcl > /dev/null
	@test -f $$@
endef

$(eval $(call view_set,$(PLACED_VIEWS),$(PART_DIR)/detail_place.odb,))
$(eval $(call view_set,$(FINAL_VIEWS),$(PART_DIR)/final.odb,$(PART_DIR)/final.spef))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(PLACED_VIEWS),$(PART_DIR)/detail_place.odb,,$(corner))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(FINAL_VIEWS),$(PART_DIR)/final.odb,$(PART_DIR)/final.spef,$(corner))))

view_files = $(1)/kedge_part.lef $(foreach corner,$(VIEW_CORNERS),$(1)/kedge_part_$(corner).lib)
PLACED_VIEW_FILES = $(call view_files,$(PLACED_VIEWS))
FINAL_VIEW_FILES = $(call view_files,$(FINAL_VIEWS))
top-views: $(PLACED_VIEW_FILES) $(FINAL_VIEW_FILES)

# Synthesis
# The partition is a black box from its LEF and slow Liberty. Only the spine's own units are read.
TOP_RTL = rtl/kedge_pkg.sv rtl/kedge_esp.sv \
          $(filter-out rtl/kedge_part.sv rtl/kedge_part_%.sv rtl/kedge_sram.sv rtl/kedge_pkg.sv rtl/kedge_esp.sv, \
            $(sort $(wildcard rtl/kedge_*.sv)))
TOP_ORFS_DIR = $(abspath $(TOP_DIR))/orfs
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/kedge_esp/config.mk PROJECT_DIR=$(CURDIR) \
    WORK_HOME=$(TOP_ORFS_DIR) NUM_CORES=$(TOP_THREADS) \
    PART_LEF=$(abspath $(PLACED_VIEWS))/kedge_part.lef PART_LIB=$(abspath $(PLACED_VIEWS))/kedge_part_SS.lib \
    YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad) \
    OPENSTA_EXE=$(shell command -v sta) DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_ORFS_RESULTS = $(TOP_ORFS_DIR)/results/asap7/kedge_esp/base

$(TOP_DIR)/synth.stamp: $(TOP_RTL) flow/kedge_esp/config.mk constraints/kedge_esp.func.sdc $(TECH_DIR)/tech.mk \
        $(PLACED_VIEWS)/kedge_part.lef $(PLACED_VIEWS)/kedge_part_SS.lib FORCE
	$(top_stamp)

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	rm -rf $(TOP_ORFS_DIR)
	@mkdir -p $(TOP_DIR)/logs
	/usr/bin/time -f "synthesis: %e s" -o $(TOP_DIR)/logs/synth.time $(TOP_ORFS) synth
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@.tmp
	tclsh flow/common/netlist_check.tcl $@.tmp $(TOP_ORFS_DIR)/logs/asap7/kedge_esp/base/1_2_yosys.log
	mv $@.tmp $@
	cp $(TOP_ORFS_DIR)/reports/asap7/kedge_esp/base/synth_stat.txt $(TOP_DIR)/synth_stat.txt
	@cat $(TOP_DIR)/logs/synth.time

top-synth: $(TOP_DIR)/synth.v

# Own stages
# Each stage reads the database of the one before and writes its own. A stage is redone when
# its script, the shared Tcl, the constraints, the set-up, its partition views or the database
# before it changes.
TOP_COMMON = $(wildcard flow/common/*.tcl) flow/kedge_esp/session.tcl flow/kedge_esp/sizes.tcl \
             constraints/kedge_esp.func.sdc $(TECH_DIR)/tech.tcl scripts/fixed_env.sh
TOP_PLACED_STAGES = floorplan partitions pins pdn taps scan global_place repair detail_place stitch
TOP_FINAL_STAGES = cts global_route route eco eco_mend eco_drive eco_skew finish

top_before_floorplan = synth.v
top_before_partitions = floorplan.odb
top_before_pins = partitions.odb
top_before_pdn = pins.odb
top_before_taps = pdn.odb
top_before_scan = taps.odb
top_before_global_place = scan.odb
top_before_repair = global_place.odb
top_before_detail_place = repair.odb
top_before_stitch = detail_place.odb
top_before_cts = stitch.odb
top_before_global_route = cts.odb
top_before_route = global_route.odb
top_before_eco = route.odb
top_before_eco_mend = eco.odb
top_before_eco_drive = eco_mend.odb
top_before_eco_skew = eco_drive.odb
top_before_finish = eco_skew.odb

# The drive ECO's script: eco_drive_found finds its edits on any mended route. eco_drive.tcl names
# the cells of the layout of release 1.0 (4d97025) and stops on any other, so it runs only with
# DRIVE_ECO=eco_drive at that commit's constraints.
DRIVE_ECO ?= eco_drive_found
top_script_eco_drive = $(DRIVE_ECO)
top_script = flow/kedge_esp/$(or $(top_script_$(1)),$(1)).tcl

# $(1) stage, $(2) view folder
define top_stage
$(TOP_DIR)/$(1).stamp: $(TOP_DIR)/$(top_before_$(1)) $(call top_script,$(1)) $(TOP_COMMON) $(call view_files,$(2)) FORCE
	$$(top_stamp)

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).stamp
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	rm -f $$@
	TOP_DIR=$(TOP_DIR) TECH_DIR=$(TECH_DIR) PART_VIEWS=$(2) QT_QPA_PLATFORM=offscreen \
	    /usr/bin/time -f "$(1): %e s" -o $(TOP_DIR)/logs/$(1).time \
	    $(TOP_OPENROAD) -log $(TOP_DIR)/logs/$(1).log $(call top_script,$(1)) > /dev/null
	@test -f $$@ || { echo "$(1) wrote no database"; exit 1; }
	@cat $(TOP_DIR)/logs/$(1).time
endef
$(foreach stage,$(TOP_PLACED_STAGES),$(eval $(call top_stage,$(stage),$(FINAL_VIEWS))))
$(foreach stage,$(TOP_FINAL_STAGES),$(eval $(call top_stage,$(stage),$(FINAL_VIEWS))))
$(TOP_DIR)/global_route.stamp: flow/kedge_esp/congestion_image.tcl
$(TOP_DIR)/cts.stamp $(TOP_DIR)/global_route.stamp: flow/kedge_esp/clock_groups.tcl
$(TOP_DIR)/route.stamp $(TOP_DIR)/eco.stamp $(TOP_DIR)/eco_mend.stamp $(TOP_DIR)/eco_drive.stamp $(TOP_DIR)/eco_skew.stamp $(TOP_DIR)/finish.stamp: flow/kedge_esp/names.tcl
# The route stage writes the extracted parasitics of its database for the ECO stage.
$(TOP_DIR)/route.spef: $(TOP_DIR)/route.odb
$(TOP_DIR)/eco.stamp: $(TOP_DIR)/route.spef flow/kedge_esp/eco_checks.tcl flow/kedge_esp/eco_apply.tcl
# The mend moves the cells at the route's faults and routes their nets again.
$(TOP_DIR)/reports/route_drc.rpt: $(TOP_DIR)/route.odb
$(TOP_DIR)/eco_mend.stamp: $(TOP_DIR)/reports/route_drc.rpt flow/kedge_esp/eco_route.tcl flow/kedge_esp/eco_mend_steps.tcl
# The drive ECO sizes, clones and buffers on the mended route and routes the changed nets again;
# it reads the mend's extracted parasitics for its report of the state before.
$(TOP_DIR)/eco_mend.spef: $(TOP_DIR)/eco_mend.odb
$(TOP_DIR)/eco_drive.stamp: $(TOP_DIR)/eco_mend.spef flow/kedge_esp/eco_route.tcl
# The clock gate ECO swaps gates on the drive ECO's route and judges them on its extraction.
$(TOP_DIR)/eco_drive.spef: $(TOP_DIR)/eco_drive.odb
$(TOP_DIR)/eco_skew.stamp: $(TOP_DIR)/eco_drive.spef flow/kedge_esp/eco_checks.tcl flow/kedge_esp/eco_skew_checks.tcl

top-floorplan: $(TOP_DIR)/taps.odb
top-place: $(TOP_DIR)/detail_place.odb $(TOP_DIR)/placed.png
top-route: $(TOP_DIR)/global_route.odb $(TOP_DIR)/reports/global_route.overflow

# finish writes final.odb with its DEF, netlist, SPEF and a picture of the routed top.
$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/finish.odb
$(TOP_DIR)/scan_chains.txt: $(TOP_DIR)/stitch.odb

# GDS
# As for the partition, with the routed partition's GDS merged in. The banks have no layout in
# the kit and stay empty cells.
TOP_LYT = $(TOP_DIR)/klayout.lyt

$(TOP_DIR)/gds.stamp: $(TOP_DIR)/final.def $(PART_DIR)/final.gds $(TECH_DIR)/lefs $(TECH_DIR)/gds FORCE
	$(top_stamp)

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.stamp
	rm -f $@
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(TOP_LYT) --lef-files $$(cat $(TECH_DIR)/lefs) $(abspath $(FINAL_VIEWS))/kedge_part.lef \
	    --reference-dir $(TOP_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f "gds: %e s" -o $(TOP_DIR)/logs/gds.time \
	    klayout -zz -rd design_name=kedge_esp -rd in_def=$(TOP_DIR)/final.def \
	    -rd in_files="$$(cat $(TECH_DIR)/gds) $(abspath $(PART_DIR))/final.gds" -rd seal_file= \
	    -rd out_file=$(TOP_DIR)/final.tmp.gds -rd tech_file=$(TOP_LYT) -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/logs/gds.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }
	mv $(TOP_DIR)/final.tmp.gds $@
	@cat $(TOP_DIR)/logs/gds.time

top-gds: $(TOP_DIR)/final.gds

# Overflow of the global route, taken from the router's final congestion table
$(TOP_DIR)/reports/global_route.overflow: $(TOP_DIR)/global_route.odb
	sed -n '/Final congestion report/,/^Total/p' $(TOP_DIR)/logs/global_route.log > $@.tmp
	@grep -q '^Total' $@.tmp || { echo "no congestion table in $(TOP_DIR)/logs/global_route.log"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	@tail -1 $@

# Redo one stage and those after it: make top-redo STAGE=global_place
top-redo:
	rm -f $(TOP_DIR)/$(STAGE).stamp
	$(MAKE) top-place

# Flow check of the placed top: constraints, partitions and supplies
$(TOP_DIR)/check.stamp: $(TOP_DIR)/detail_place.odb flow/kedge_esp/check.tcl $(TOP_COMMON) $(FINAL_VIEW_FILES) FORCE
	$(top_stamp)

$(TOP_DIR)/check.pass: $(TOP_DIR)/check.stamp
	rm -f $@
	TOP_DIR=$(TOP_DIR) TECH_DIR=$(TECH_DIR) PART_VIEWS=$(FINAL_VIEWS) CHECK_DB=$(TOP_DIR)/detail_place.odb \
	    $(TOP_OPENROAD) -log $(TOP_DIR)/logs/check.log flow/kedge_esp/check.tcl > /dev/null
	touch $@

top-check: $(TOP_DIR)/check.pass

# Picture of the placed top; the global route stage draws its own congestion map.
$(TOP_DIR)/placed.png: $(TOP_DIR)/detail_place.odb flow/kedge_esp/image.tcl
	TOP_DIR=$(TOP_DIR) TECH_DIR=$(TECH_DIR) PART_VIEWS=$(FINAL_VIEWS) QT_QPA_PLATFORM=offscreen \
	    $(TOP_OPENROAD) -log $(TOP_DIR)/logs/image.log flow/kedge_esp/image.tcl > /dev/null
	@test -f $@

# Early sign-off of the placed top
top-early: $(TOP_DIR)/detail_place.odb
	signoff run signoff/kedge_esp.toml --early $(TOP_DIR)/detail_place.odb --out $(TOP_DIR)/signoff_early

# Whole sign-off run of the top, after the partition's (top-signoff-only leaves the partition's
# run out, for make signoff, which runs it first)
top-signoff: part-signoff
	$(MAKE) --no-print-directory top-signoff-only

top-signoff-only: top-gds
	$(SIGNOFF) run signoff/kedge_esp.toml --out $(TOP_DIR)/signoff_full $(RECORD)
