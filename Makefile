# Kedge-ESP build and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := check

BUILD ?= build
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
PYTHON ?= python3
# Every OpenROAD run starts with address-space layout randomisation off (setarch -R), so that no
# result can follow a random heap base, and in one fixed environment (scripts/fixed_env.sh). The
# one stage seen to differ between runs, the partition's clock tree, gave the same database with
# and without randomisation; its result followed the environment that OpenROAD ran in (the value
# of HOME), not the checkout's path or the machine (runs/release_attempt.rst,
# runs/clean_checkout.rst).
OPENROAD ?= scripts/fixed_env.sh setarch -R openroad
export FLOW_HOME ?= /opt/orfs/flow

include $(wildcard mk/*.mk)

.PHONY: check check-rtl check-part-bench check-top-bench check-own check-early check-top-early check-floorplan check-vt signoff clean

# CI: locked limits, design and bench (with mutants at the top, whose RTL holds the
# partition), the own checks, the partition flow through placement with its checks,
# early sign-off of both levels, and the floorplan and scan settings
check: check-rtl check-own check-flow check-early check-floorplan check-vt

check-rtl: check-part-bench check-top-bench

check-part-bench:
	$(SIGNOFF) run signoff/kedge_part.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/ci/kedge_part_bench

check-top-bench:
	$(SIGNOFF) run signoff/kedge_esp.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/ci/kedge_esp_bench

check-own: $(BUILD)/kedge_part/detail_place.odb $(BUILD)/kedge_part/stitch.odb
	$(PYTHON) -m pytest -q tests

check-early: part-early check-top-early

# The top is not placed in CI, so its early run reads the synthesized netlist, with the views
# of the placed partition that synthesis reads.
check-top-early: $(TOP_DIR)/synth.v $(PLACED_VIEW_FILES)
	$(SIGNOFF) run signoff/kedge_esp.toml -D views=part_views --early $(TOP_DIR)/synth.v \
	    --out $(TOP_DIR)/signoff_early_synth

check-vt: $(BUILD)/kedge_part/synth.v $(BUILD)/kedge_esp/synth.v
	$(PYTHON) scripts/vt_mix.py $^

check-floorplan: floorplan-check

# Both levels from a clean checkout to GDS, the sign-off command on each, and the project's own
# checks across the hierarchy. It runs outside CI and takes several hours. RECORD=--record
# renews runs/signoff.csv from the two sign-off runs.
# With make -j2, the top's synthesis runs beside the partition's back end, and the partition's
# sign-off beside the top's stages, which read the routed partition's views from the floorplan
# on; the top's sign-off waits for the partition's, and the checks across both levels for both.
signoff:
	$(MAKE) --no-print-directory part-back part-signoff top-gds
	$(MAKE) --no-print-directory top-signoff-only
	$(MAKE) --no-print-directory top-scan-shift flat-timing flat-clock views

clean:
	rm -rf $(BUILD)/*
