# Hand-off views of both levels, from each level's final layout
# The stamps (content_stamp) come from mk/flow_part.mk.

.PHONY: views views-kedge_part views-kedge_esp

HANDOFF_DIR := $(BUILD)/views
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func scan
HANDOFF_OPENROAD = $(OPENROAD) -exit -no_init -threads 4
HANDOFF_SESSION = flow/views/session.tcl scripts/annotation.tcl flow/views/check_views.py flow/common/session.tcl $(TECH_DIR)/tech.tcl \
    scripts/fixed_env.sh

# Final files of each level
# A level can be pointed at a copy of its final files: make views-kedge_part VIEW_SOURCE_kedge_part=FOLDER
VIEW_SOURCE_kedge_part ?= $(BUILD)/kedge_part
VIEW_SOURCE_kedge_esp ?= $(BUILD)/kedge_esp

# The top holds the partition, so its views read the partition's hand-off Liberty and LEF.
HANDOFF_BLOCKS_kedge_part :=
HANDOFF_BLOCKS_kedge_esp := $(HANDOFF_DIR)/kedge_part

# Sessions
# $(1) level, $(2) step, $(3) script, $(4) further environment. Each step keeps its log and
# run time in the level's work folder.
handoff_run = VIEW_DESIGN=$(1) VIEW_SOURCE=$(VIEW_SOURCE_$(1)) VIEW_DIR=$(HANDOFF_DIR)/$(1) \
    VIEW_BLOCKS="$(HANDOFF_BLOCKS_$(1))" VIEW_PYTHON=$(PYTHON) TECH_DIR=$(TECH_DIR) $(4) \
    /usr/bin/time -f "$(1) $(2): %e s" -o $(HANDOFF_DIR)/work/$(1)/$(2).time \
    $(HANDOFF_OPENROAD) flow/views/$(3).tcl > $(HANDOFF_DIR)/work/$(1)/$(2).log 2>&1 \
    || { tail -5 $(HANDOFF_DIR)/work/$(1)/$(2).log; exit 1; }; \
    cat $(HANDOFF_DIR)/work/$(1)/$(2).time

# Copies of the final files
# $(1) level, $(2) file extension
define handoff_copy
$(HANDOFF_DIR)/work/$(1)/copy_$(2).stamp: $(VIEW_SOURCE_$(1))/final.$(2) FORCE
	$$(content_stamp)

$(HANDOFF_DIR)/$(1)/$(1).$(2): $(HANDOFF_DIR)/work/$(1)/copy_$(2).stamp
	@mkdir -p $$(dir $$@)
	cp $(VIEW_SOURCE_$(1))/final.$(2) $$@.tmp
	mv $$@.tmp $$@
endef

# Abstract
# $(1) level
define handoff_lef
$(HANDOFF_DIR)/work/$(1)/lef.stamp: $(VIEW_SOURCE_$(1))/final.odb $(VIEW_SOURCE_$(1))/final.v \
        flow/views/lef.tcl $(HANDOFF_SESSION) FORCE
	$$(content_stamp)

$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_DIR)/work/$(1)/lef.stamp
	@mkdir -p $$(dir $$@) $(HANDOFF_DIR)/work/$(1)
	rm -f $$@
	$$(call handoff_run,$(1),lef,lef)
endef

# Timing model, one session a corner
# $(1) level, $(2) corner
define handoff_liberty
$(HANDOFF_DIR)/work/$(1)/liberty_$(2).stamp: $(VIEW_SOURCE_$(1))/final.odb $(VIEW_SOURCE_$(1))/final.spef \
        $(VIEW_SOURCE_$(1))/final.v constraints/$(1).func.sdc \
        $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(block)/$(notdir $(block))_$(2).lib) \
        flow/views/liberty.tcl $(HANDOFF_SESSION) FORCE
	$$(content_stamp)

$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib: $(HANDOFF_DIR)/work/$(1)/liberty_$(2).stamp
	@mkdir -p $$(dir $$@) $(HANDOFF_DIR)/work/$(1)
	rm -f $$@
	$$(call handoff_run,$(1),liberty_$(2),liberty,VIEW_SDC=constraints/$(1).func.sdc VIEW_CORNER=$(2))
endef

# Constraints, one session a mode, then read back on the netlist
# $(1) level, $(2) mode
define handoff_sdc
$(HANDOFF_DIR)/work/$(1)/sdc_$(2).stamp: $(VIEW_SOURCE_$(1))/final.odb $(VIEW_SOURCE_$(1))/final.spef \
        $(VIEW_SOURCE_$(1))/final.v constraints/$(1).$(2).sdc \
        $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(block)/$(notdir $(block)).lef \
            $(foreach corner,$(HANDOFF_CORNERS),$(block)/$(notdir $(block))_$(corner).lib)) \
        flow/views/sdc.tcl flow/views/sdc_offsets.tcl flow/views/sdc_check.tcl $(HANDOFF_SESSION) FORCE
	$$(content_stamp)

$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: $(HANDOFF_DIR)/work/$(1)/sdc_$(2).stamp
	@mkdir -p $$(dir $$@) $(HANDOFF_DIR)/work/$(1)
	rm -f $$@
	$$(call handoff_run,$(1),sdc_$(2),sdc,VIEW_SDC=constraints/$(1).$(2).sdc)
	$$(call handoff_run,$(1),sdc_$(2)_check,sdc_check,VIEW_NETLIST=$(VIEW_SOURCE_$(1))/final.v VIEW_CHECK_SDC=$$@.tmp)
	mv $$@.tmp $$@
endef

# Level
# $(1) level
define handoff_level
$(foreach extension,gds v spef,$(eval $(call handoff_copy,$(1),$(extension))))
$(eval $(call handoff_lef,$(1)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(1),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(1),$(mode))))

# Vt mix of the final netlist and of each level in the GDS; any SLVT cell fails it.
$(HANDOFF_DIR)/$(1)/$(1)_vt_mix.txt: $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).gds scripts/vt_mix.py
	$(PYTHON) scripts/vt_mix.py --top $(1) $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).gds > $$@.tmp \
	    || { cat $$@.tmp; exit 1; }
	mv $$@.tmp $$@

handoff_files_$(1) := $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1).v $(1).spef \
    $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc) $(1)_vt_mix.txt

$(HANDOFF_DIR)/$(1)/MANIFEST: $$(addprefix $(HANDOFF_DIR)/$(1)/,$$(handoff_files_$(1)))
	cd $$(dir $$@) && sha256sum $$(handoff_files_$(1)) > MANIFEST.tmp
	mv $$@.tmp $$@

views-$(1): $(HANDOFF_DIR)/$(1)/MANIFEST
endef
$(foreach level,kedge_part kedge_esp,$(eval $(call handoff_level,$(level))))

views: views-kedge_part views-kedge_esp
