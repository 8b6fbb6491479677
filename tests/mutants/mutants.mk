# Planted partition mutants

MUTANTS_DIR ?= build/mutants

# Each case is patch:lanes:run. The run must fail on a copy of the RTL with
# the patch and pass on an unpatched copy, at the same lane count.
MUTANT_CASES = held_read_address:4:test=hold,seed=3 held_stage_valid:2:test=reset,seed=7

.PHONY: mutants-planted

# A copy counts only when the bench started at the lane count asked for,
# so a patch that no longer applies or a build that fails is a failure.
mutants-planted:
	@failed=0; for case in $(MUTANT_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; lanes=$${rest%%:*}; run=$${rest#*:}; \
	  plusargs=$$(echo +$$run | sed 's/,/ +/g'); \
	  for copy in unpatched patched; do \
	    folder=$(MUTANTS_DIR)/$$name/$$copy; \
	    rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/rtl; \
	    if [ $$copy = patched ] && ! patch -s -p1 -d $$folder < tests/mutants/$$name.patch; then \
	      echo "mutants: FAIL $$name, the patch does not apply"; failed=$$((failed + 1)); continue; fi; \
	    sources=$$(echo " $(PART_RTL_FILES)" | sed "s# rtl/# $$folder/rtl/#g"); \
	    echo "mutants: $$name, $$copy copy, LANES=$$lanes $$plusargs"; \
	    if { $(call four_state_sim,scupper_part_tb,$(call lane_define,$$lanes) $(SIM_MODELS) $$sources $(PART_BENCH_FILES),$$folder,$$plusargs); }; \
	    then verdict=pass; else verdict=fail; fi; \
	    if ! grep -q "^bench: LANES=$$lanes$$" $$folder/sim.log; then \
	      echo "mutants: FAIL $$name, $$copy copy, the bench did not run at LANES=$$lanes"; failed=$$((failed + 1)); \
	    elif [ $$copy = unpatched ] && [ $$verdict = fail ]; then \
	      echo "mutants: FAIL $$name, the unpatched copy fails"; failed=$$((failed + 1)); \
	    elif [ $$copy = patched ] && [ $$verdict = pass ]; then \
	      echo "mutants: FAIL $$name survives"; failed=$$((failed + 1)); \
	    else \
	      echo "mutants: $$name, $$copy copy as expected ($$verdict)"; fi; \
	  done; \
	done; \
	test $$failed -eq 0 && echo "mutants: PASS $(words $(MUTANT_CASES)) planted mutants caught" \
	  || { echo "mutants: FAIL $$failed of $$(( 2 * $(words $(MUTANT_CASES)) )) runs"; exit 1; }
