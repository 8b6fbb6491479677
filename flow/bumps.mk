# Bump sources of the top's sign-off

BUMPS_DEF = $(TOP_DIR)/2_2_grid.def
BUMPS_FILE = signoff/$(VARIANT)_bumps.toml
BUMPS_CHECK_FILE = $(BUILD)/$(VARIANT)_bumps.toml

.PHONY: bumps bumps-check

# Land the bumps on the M9 straps of the top's power grid. Run it again
# whenever the grid changes, after make top-grid has written the DEF.
bumps:
	@$(PYTHON) flow/bumps.py $(BUMPS_DEF) --vdd-x $(BUMP_VDD_X) -o $(BUMPS_FILE)

# regenerate beside the committed file and compare
bumps-check:
	@mkdir -p $(BUILD)
	@rm -f $(BUMPS_CHECK_FILE)
	@$(PYTHON) flow/bumps.py $(BUMPS_DEF) --vdd-x $(BUMP_VDD_X) -o $(BUMPS_CHECK_FILE)
	@cmp -s $(BUMPS_FILE) $(BUMPS_CHECK_FILE) || { diff -u $(BUMPS_FILE) $(BUMPS_CHECK_FILE) | head -20; \
	  echo "bumps: FAIL $(BUMPS_FILE) differs from the top's power grid"; exit 1; }
	@echo "bumps: PASS $(BUMPS_FILE) matches the top's power grid"
