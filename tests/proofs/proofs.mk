# Formal proofs of logic that no legal partition input reaches

SBY ?= sby
PROOFS_DIR ?= build/proofs
PROOFS = row_intake_drop fill_meter_first_power pass_engine_held_read pass_engine_idle_delay

.PHONY: proofs proofs-faults

# Run one task of every proof and count the runs that do not end as asked.
# Arguments: task name, word for a good run.
define run_proofs
	@mkdir -p $(PROOFS_DIR)
	@failed=0; for proof in $(PROOFS); do \
	  echo "proofs: $$proof $(1) running"; \
	  start=$$(date +%s); \
	  if $(SBY) -f -d $(PROOFS_DIR)/$$proof.$(1) tests/proofs/$$proof.sby $(1) > $(PROOFS_DIR)/$$proof.$(1).log 2>&1; then \
	    echo "proofs: $$proof $(1) $(2) in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "proofs: $$proof $(1) FAIL after $$(( $$(date +%s) - start )) s, see $(PROOFS_DIR)/$$proof.$(1).log"; \
	    grep -h "summary\|DONE\|ERROR" $(PROOFS_DIR)/$$proof.$(1).log | tail -4; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "proofs: $(words $(PROOFS)) $(1) runs PASS" \
	  || { echo "proofs: $$failed of $(words $(PROOFS)) $(1) runs FAIL"; exit 1; }
endef

# Each cover run shows that the case its proof is about can happen under the rules.
proofs:
	$(call run_proofs,proof,PASS)
	$(call run_proofs,cover,PASS with the case reached)

# Each fault run drops the input rule that its proof rests on and must find a counterexample.
proofs-faults:
	$(call run_proofs,fault,PASS with the expected counterexample)
