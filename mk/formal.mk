# Formal proofs of the mutant survivors (outside CI)

.PHONY: prove-mutants

FORMAL_DIR ?= $(BUILD)/formal
FORMAL_TIMEOUT ?= 3600

# equivalence of the survivors, then what the table and read engine proofs take from the
# rest of the partition, and from the spine
FORMAL_PROOFS ?= part_14 part_15 part_16 esp_22 esp_100 esp_14 input_rows outputs_pages outputs_write \
                 outputs_read outputs_part desc_written spine_rules part_outputs

# One proof at a time, because each runs its base case and its induction side by side.
prove-mutants:
	@status=0; \
	for proof in $(FORMAL_PROOFS); do \
	    $(PYTHON) tests/formal/run_proof.py $$proof --build $(FORMAL_DIR) --timeout $(FORMAL_TIMEOUT) || status=1; \
	done; \
	exit $$status
