# kedge_part back end: scan stitching, clock tree, routing, fill, GDS and the own checks
# The stamps, PART_DIR, PART_COMMON and PART_OPENROAD come from mk/flow_part.mk.

.PHONY: part-back part-route part-gds part-clock part-scan-shift part-routed-image part-signoff

# Stages
# Each reads the database of the one before. finish writes final.odb with its DEF, netlist and
# a picture of the routed partition.
define part_back_stage
$(PART_DIR)/$(1).stamp: $(PART_DIR)/$(2) flow/kedge_part/$(1).tcl $(PART_COMMON) FORCE
	$$(content_stamp)

$(PART_DIR)/$(3): $(PART_DIR)/$(1).stamp
	@mkdir -p $(PART_DIR)/logs $(PART_DIR)/reports
	rm -f $$@
	PART_DIR=$(PART_DIR) TECH_DIR=$(TECH_DIR) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(PART_DIR))/logs \
	    /usr/bin/time -f "$(1): %e s" -o $(PART_DIR)/logs/$(1).time \
	    $(PART_OPENROAD) -log $(PART_DIR)/logs/$(1).log flow/kedge_part/$(1).tcl > /dev/null
	@test -f $$@ || { echo "$(1) wrote no database"; exit 1; }
	@cat $(PART_DIR)/logs/$(1).time
endef
$(eval $(call part_back_stage,stitch,detail_place.odb,stitch.odb))
$(eval $(call part_back_stage,cts,stitch.odb,cts.odb))
$(eval $(call part_back_stage,global_route,cts.odb,global_route.odb))
$(eval $(call part_back_stage,route,global_route.odb,route.odb))
$(eval $(call part_back_stage,finish,route.odb,final.odb))

$(PART_DIR)/scan_chains.txt: $(PART_DIR)/stitch.odb
$(PART_DIR)/final.def $(PART_DIR)/final.v $(PART_DIR)/final.spef $(PART_DIR)/routed.png: $(PART_DIR)/final.odb

part-route: $(PART_DIR)/route.odb

# GDS
# KLayout reads the DEF with the platform's technology file and layer map, with LEF paths
# relative to the DEF's folder, and merges the kit's cell layouts. The bank has no layout in the
# kit and stays an empty cell.
PART_LYT = $(PART_DIR)/klayout.lyt

$(PART_DIR)/gds.stamp: $(PART_DIR)/final.def $(TECH_DIR)/lefs $(TECH_DIR)/gds FORCE
	$(content_stamp)

$(PART_DIR)/final.gds: $(PART_DIR)/gds.stamp
	rm -f $@
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(PART_LYT) --lef-files $$(cat $(TECH_DIR)/lefs) --reference-dir $(PART_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f "gds: %e s" -o $(PART_DIR)/logs/gds.time \
	    klayout -zz -rd design_name=kedge_part -rd in_def=$(PART_DIR)/final.def \
	    -rd in_files="$$(cat $(TECH_DIR)/gds)" -rd seal_file= -rd out_file=$(PART_DIR)/final.tmp.gds \
	    -rd tech_file=$(PART_LYT) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(PART_DIR)/logs/gds.log 2>&1 \
	    || { tail -20 $(PART_DIR)/logs/gds.log; exit 1; }
	mv $(PART_DIR)/final.tmp.gds $@
	@cat $(PART_DIR)/logs/gds.time

part-gds: $(PART_DIR)/final.gds

# Clock insertion and skew at each corner, on the tree and on the extracted layout
PART_CLOCK_CORNERS = SS TT FF

part-clock: $(PART_DIR)/cts.odb $(PART_DIR)/final.odb scripts/clock_tree.tcl
	@for stage in cts final; do for corner in $(PART_CLOCK_CORNERS); do \
	    CLOCK_DB=$(PART_DIR)/$$stage.odb CLOCK_CORNER=$$corner CLOCK_REPORT=$(PART_DIR)/reports/clock_$${stage}_$$corner.txt \
	    TECH_DIR=$(TECH_DIR) $(PART_OPENROAD) -log $(PART_DIR)/logs/clock_$${stage}_$$corner.log scripts/clock_tree.tcl > /dev/null \
	    || { cat $(PART_DIR)/reports/clock_$${stage}_$$corner.txt; exit 1; }; \
	    tail -n 1 $(PART_DIR)/reports/clock_$${stage}_$$corner.txt; done; done

# Scan shift through every chain of the final netlist
part-scan-shift: $(PART_DIR)/final.v $(PART_DIR)/scan_chains.txt scripts/scan_shift.sh tests/scan/kedge_part_scan_tb.v tests/scan/scan_cells.v
	TECH_DIR=$(TECH_DIR) scripts/scan_shift.sh $(PART_DIR)/final.v $(PART_DIR)/scan_chains.txt $(PART_DIR)/scan_shift

part-routed-image: $(PART_DIR)/routed.png

part-back: part-gds part-clock part-scan-shift

# Whole sign-off run of the partition
part-signoff: part-gds
	$(SIGNOFF) run signoff/kedge_part.toml --out $(PART_DIR)/signoff_full $(RECORD)
