# Long bench runs outside CI

.PHONY: bench-long

BENCH_LONG_DIR ?= $(BUILD)/bench_long
BENCH_LONG_TESTS ?= saturation
BENCH_LONG_JOBS ?= 4

# RTL and bench files as the design file lists them
BENCH_LONG_DESIGN = designs/kedge_esp.json
BENCH_LONG_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(BENCH_LONG_DESIGN)"))["files"]))')
BENCH_LONG_TB = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(BENCH_LONG_DESIGN)"))["bench"]["files"]))')

# Our own SRAM and clock gate models, because the kit's SRAM model ORs a write into the word
BENCH_LONG_MODELS = tests/xcheck/fakeram_model.v tests/xcheck/icg_model.v

# A patch from tests/cases/ given as BENCH_LONG_PATCH is applied to a copy of rtl/, to show a run
# failing on a known fault.
BENCH_LONG_PATCH ?=
BENCH_LONG_SOURCE = $(if $(BENCH_LONG_PATCH),$(BENCH_LONG_DIR)/patched,.)

$(BENCH_LONG_DIR)/obj/bench: $(BENCH_LONG_RTL) $(BENCH_LONG_TB) tb/kedge_esp_tests.svh $(BENCH_LONG_MODELS) $(BENCH_LONG_PATCH) mk/bench_long.mk
	rm -rf $(BENCH_LONG_DIR)/obj $(BENCH_LONG_DIR)/patched
	mkdir -p $(BENCH_LONG_DIR)
	$(if $(BENCH_LONG_PATCH),mkdir -p $(BENCH_LONG_DIR)/patched && cp -r rtl $(BENCH_LONG_DIR)/patched/ && \
	    patch -s -d $(BENCH_LONG_DIR)/patched -p1 < $(BENCH_LONG_PATCH))
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
	    --top-module kedge_esp_tb --Mdir $(BENCH_LONG_DIR)/obj -o bench -j $(BENCH_LONG_JOBS) \
	    --output-groups $(BENCH_LONG_JOBS) --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    -Itb -I$(BENCH_LONG_SOURCE)/rtl $(BENCH_LONG_MODELS) \
	    $(addprefix $(BENCH_LONG_SOURCE)/,$(BENCH_LONG_RTL)) $(BENCH_LONG_TB) \
	    > $(BENCH_LONG_DIR)/build.log 2>&1 || { tail -20 $(BENCH_LONG_DIR)/build.log; exit 1; }

# Each run passes only with BENCH PASS as its last line and no error printed. A test given as
# NAME:SEED runs with that seed.
bench-long: $(BENCH_LONG_DIR)/obj/bench
	@status=0; \
	for test in $(BENCH_LONG_TESTS); do \
	    name=$${test%%:*}; seed=$${test#$$name}; seed=$${seed#:}; \
	    log=$(BENCH_LONG_DIR)/$$test.log; \
	    start=$$(date +%s); \
	    $(BENCH_LONG_DIR)/obj/bench +test=$$name $${seed:++seed=$$seed} +period_ns=1.25 > $$log 2>&1; \
	    echo "$$test: $$(( $$(date +%s) - start )) s" >> $$log; \
	    grep -E "^(ERROR|BENCH|FIGURE|saturation|reset|spine)" $$log | tail -40; \
	    if [ "$$(grep -E '^BENCH' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "^ERROR" $$log; then \
	        echo "bench-long $$test: PASS ($$(tail -1 $$log))"; \
	    else \
	        echo "bench-long $$test: FAIL, see $$log"; status=1; \
	    fi; \
	done; \
	exit $$status

# The spine's side of the partition interface, checked at every partition's ports in the
# bench runs of the design file. Sign-off's bench may not bind into the design, so only this
# build carries the checker.
.PHONY: bench-spine
BENCH_SPINE_TESTS ?= workload latency config seal starve stall format reset_core reset_ref reset_random:3 fair random:7

bench-spine:
	$(MAKE) --no-print-directory bench-long BENCH_LONG_DIR=$(BUILD)/bench_spine \
	    BENCH_LONG_TB="$(BENCH_LONG_TB) tb/kedge_spine_rules.sv" BENCH_LONG_TESTS="$(BENCH_SPINE_TESTS)"

