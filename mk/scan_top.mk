# Scan shift through every chain of the routed top and its partitions

.PHONY: top-scan-shift

SCAN_TOP_NETLIST ?= $(BUILD)/kedge_esp/final.v
SCAN_PART_NETLIST ?= $(BUILD)/kedge_part/final.v
SCAN_TOP_CHAINS ?= $(BUILD)/kedge_esp/scan_chains.txt
SCAN_PART_CHAINS ?= $(BUILD)/kedge_part/scan_chains.txt
SCAN_TOP_OUT ?= $(BUILD)/kedge_esp/scan_shift

top-scan-shift: $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_PART_CHAINS) \
        scripts/scan_shift_top.sh tests/scan/kedge_esp_scan_tb.v tests/scan/scan_cells.v
	TECH_DIR=$(TECH_DIR) /usr/bin/time -f "top scan shift: %e s" \
	    scripts/scan_shift_top.sh $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_PART_CHAINS) $(SCAN_TOP_OUT)
