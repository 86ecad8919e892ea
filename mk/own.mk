# Own checks: four-state reset simulation, Vt mix, latency, floorplan and scan settings

.PHONY: xcheck vt-mix latency floorplan-check

xcheck:
	scripts/xcheck.sh $(BUILD)/own/xcheck

vt-mix:
	$(PYTHON) scripts/vt_mix.py $(VT_MIX_FILES)

latency:
	scripts/latency.sh $(BUILD)/own/latency

# Floorplan check of the placed partition, and of the top once it is placed
FLOORPLAN_PART_DB ?= $(BUILD)/kedge_part/stitch.odb
FLOORPLAN_TOP_DB ?= $(BUILD)/kedge_esp/detail_place.odb
FLOORPLAN_OPENROAD = $(OPENROAD) -exit -no_init -threads 2

floorplan-check: $(FLOORPLAN_PART_DB)
	@status=0; \
	FLOORPLAN_DB=$(FLOORPLAN_PART_DB) $(FLOORPLAN_OPENROAD) scripts/floorplan_check.tcl || status=1; \
	if [ -f $(FLOORPLAN_TOP_DB) ]; then \
	    FLOORPLAN_DB=$(FLOORPLAN_TOP_DB) $(FLOORPLAN_OPENROAD) scripts/floorplan_check.tcl || status=1; \
	else \
	    echo "kedge_esp has no placed database yet, only kedge_part was checked"; \
	fi; \
	exit $$status

# Bad input of the floorplan check: one bank moved off the back edge
$(BUILD)/own/floorplan/bank_moved.odb: $(FLOORPLAN_PART_DB) tests/cases/floorplan_bank_moved.tcl
	GOOD_DB=$(FLOORPLAN_PART_DB) BAD_DB=$@ $(FLOORPLAN_OPENROAD) tests/cases/floorplan_bank_moved.tcl
