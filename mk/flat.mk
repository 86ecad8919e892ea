# Flat timing and clock checks over both levels' whole sign-off runs

.PHONY: flat-timing flat-clock

FLAT_PART_SIGNOFF ?= $(BUILD)/kedge_part/signoff_full
FLAT_TOP_SIGNOFF ?= $(BUILD)/kedge_esp/signoff_full
FLAT_MODES ?= func scan
FLAT_CORNERS ?= SS FF
FLAT_DIR = $(BUILD)/flat
FLAT_STA = sta -no_splash -exit -threads 4

# Only the sign-off outputs are prerequisites, so that these targets never start a flow run. A
# file that is missing is left to the scripts, which name it in their report.
FLAT_INPUTS = $(wildcard $(foreach level,$(FLAT_PART_SIGNOFF) $(FLAT_TOP_SIGNOFF),\
    $(level)/layout/final.v $(foreach corner,$(FLAT_CORNERS),$(level)/parasitics/$(corner).spef)))

# One session for each mode and corner, stopping at the first that fails
define flat_runs
	@mkdir -p $(FLAT_DIR)
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    run=$(FLAT_DIR)/$(1)_$${mode}_$$corner; \
	    FLAT_TOP_DIR=$(FLAT_TOP_SIGNOFF) FLAT_PART_DIR=$(FLAT_PART_SIGNOFF) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_REPORT=$$run.txt TECH_DIR=$(TECH_DIR) /usr/bin/time -f "$(1) $$mode $$corner: %e s, %M kB" -o $$run.time \
	    $(FLAT_STA) scripts/flat_$(1).tcl > $$run.log 2>&1 \
	    || { grep -v '^Warning' $$run.log | tail -n 30; exit 1; }; \
	    tail -n 1 $$run.txt; cat $$run.time; done; done
endef

flat-timing: $(FLAT_INPUTS)
	$(call flat_runs,timing)

flat-clock: $(FLAT_INPUTS)
	$(call flat_runs,clock)
