# Scupper-VPC build

THREADS ?= 4
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=
PYTHON ?= python3

include flow/variant.mk
include flow/part.mk
include flow/top.mk
include flow/eco.mk
include flow/handoff.mk
include flow/power.mk
include flow/bumps.mk
include signoff/checks.mk
include flow/trace.mk
include tests/proofs/proofs.mk
include tests/mutants/mutants.mk

.PHONY: all model cases xprop egress lanes lanes-top lanes-part faults function function-top function-part mutants mutants-top mutants-part ci ci-block ci-part ci-top ci-derivative \
  signoff signoff-part signoff-top handoff clean

all: part-final part-abstract part-views part-contracts top-final

# reference model and its cases
model:
	$(PYTHON) model/scupper_model.py

cases:
	$(PYTHON) model/make_cases.py

# design sources, as the sign-off configuration lists them
RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
BENCH_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
SIM_MODELS = $(wildcard tb/macros/*.sv) tb/cells/ICGx1_ASAP7_75t_L.sv

# the variant's lane count in every simulation of its sources
SIM_DEFINES = $(call lane_define,$(LANES))

# four-state run: no control output unknown after reset
xprop:
	@echo "xprop: four-state run from unknown inputs"
	@$(call four_state_sim,xprop_tb,$(SIM_DEFINES) $(SIM_MODELS) $(RTL_FILES) tb/xprop_tb.sv,$(BUILD)/xprop)

# every bench run with the egress FIFO checker bound into the station
EGRESS_PLUSARGS = $(shell $(PYTHON) -c "import json; print('\\n'.join(json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))" | tr ' ' ',')
EGRESS_SOURCES = $(SIM_DEFINES) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) tb/egress_checks.sv
egress:
	@echo "egress: $(words $(EGRESS_PLUSARGS)) bench runs with the FIFO checker"
	@failed=0; for run in $(EGRESS_PLUSARGS); do \
	  plusargs=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -c 'a-z0-9\n' '_' | sed 's/^_*//'); \
	  echo "egress: $$plusargs"; \
	  { $(call four_state_sim,scupper_tb,$(EGRESS_SOURCES),$(BUILD)/egress/$$name,$$plusargs); } \
	  && grep -h "^egress checks: [1-9]" $(BUILD)/egress/$$name/sim.log \
	  || { echo "egress: FAIL $$plusargs"; failed=$$((failed + 1)); }; done; \
	test $$failed -eq 0 && echo "egress: PASS every run" || { echo "egress: FAIL $$failed runs"; exit 1; }

# Both benches at the other accepted lane count, from the same sources
# with the package's lane define. A run passes only when the bench reports
# the lane count that was asked for.
LANES_OTHER ?= 4
LANES_TOP_RUNS = test=workload test=headroom test=backpressure,seed=1
LANES_TOP_SOURCES = $(SIM_MODELS) $(RTL_FILES) tb/scupper_tb_pkg.sv tb/scupper_tb.sv
LANES_PART_RUNS = test=workload test=hold,seed=3 test=late_starts
PART_RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(PART_DESIGN_JSON)'))['files']))")
PART_BENCH_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(PART_DESIGN_JSON)'))['bench']['files']))")
LANES_PART_SOURCES = $(SIM_MODELS) $(PART_RTL_FILES) $(PART_BENCH_FILES)
lanes: lanes-top lanes-part

lanes-top:
	@case "$(LANES_OTHER)" in 2|4) ;; *) echo "lanes: FAIL LANES=$(LANES_OTHER), only 2 and 4 are accepted"; exit 1;; esac
	@echo "lanes: top bench at LANES=$(LANES_OTHER)"
	@failed=0; for run in $(LANES_TOP_RUNS); do \
	  plusargs=$$(echo +$$run | sed 's/,/ +/g'); name=$$(echo $$run | tr -c 'a-z0-9\n' '_'); \
	  echo "lanes: top $$plusargs"; \
	  { $(call four_state_sim,scupper_tb,$(call lane_define,$(LANES_OTHER)) $(LANES_TOP_SOURCES),$(BUILD)/lanes/top_$$name,$$plusargs); } \
	  && grep -q "^scupper_tb: run .* $(LANES_OTHER) lanes$$" $(BUILD)/lanes/top_$$name/sim.log \
	  || { echo "lanes: FAIL top $$plusargs"; grep -h '^scupper_tb: run' $(BUILD)/lanes/top_$$name/sim.log; failed=$$((failed + 1)); }; done; \
	test $$failed -eq 0 && echo "lanes: PASS top bench" || { echo "lanes: FAIL $$failed top runs"; exit 1; }

lanes-part:
	@case "$(LANES_OTHER)" in 2|4) ;; *) echo "lanes: FAIL LANES=$(LANES_OTHER), only 2 and 4 are accepted"; exit 1;; esac
	@echo "lanes: partition bench at LANES=$(LANES_OTHER)"
	@failed=0; for run in $(LANES_PART_RUNS); do \
	  plusargs=$$(echo +$$run | sed 's/,/ +/g'); name=$$(echo $$run | tr -c 'a-z0-9\n' '_'); \
	  echo "lanes: partition $$plusargs"; \
	  { $(call four_state_sim,scupper_part_tb,$(call lane_define,$(LANES_OTHER)) $(LANES_PART_SOURCES),$(BUILD)/lanes/part_$$name,$$plusargs); } \
	  && grep -q "^bench: LANES=$(LANES_OTHER)$$" $(BUILD)/lanes/part_$$name/sim.log \
	  || { echo "lanes: FAIL partition $$plusargs"; grep -h '^bench: LANES' $(BUILD)/lanes/part_$$name/sim.log; failed=$$((failed + 1)); }; done; \
	test $$failed -eq 0 && echo "lanes: PASS partition bench" || { echo "lanes: FAIL $$failed partition runs"; exit 1; }

# Own checks on planted faults, on copies of the routed layouts. The cases
# read both levels' sign-off reports, so they run only once those exist and
# are newer than the layouts that they judged.
FAULTS_REPORTS = $(SIGNOFF_DIR)/$(VARIANT)_part/report.json $(SIGNOFF_DIR)/$(VARIANT)/report.json
faults: $(FAULTS_REPORTS)
	THREADS=$(THREADS) PYTHON=$(PYTHON) PART_SDC_FILE=$(PART_FUNC_SDC) PART_SHIFT_SDC_FILE=$(PART_SHIFT_SDC) \
	  tests/faults/own_checks.sh

$(SIGNOFF_DIR)/$(VARIANT)_part/report.json: $(wildcard $(PART_DIR)/6_final.def)
$(SIGNOFF_DIR)/$(VARIANT)/report.json: $(wildcard $(TOP_DIR)/6_final.def)
$(FAULTS_REPORTS):
	@echo "faults: FAIL $@ is missing or older than its layout: sign the level off first (make signoff)"
	@exit 1

# testbench on the RTL, both levels
function: function-top function-part

function-top:
	$(SIGNOFF) run -j $(THREADS) $(TOP_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_function_top

function-part:
	$(SIGNOFF) run -j $(THREADS) $(PART_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_function_part

# coverage and mutants, from RTL freeze on
mutants: mutants-top mutants-part

mutants-top:
	$(SIGNOFF) run -j $(THREADS) $(TOP_CONFIG) --only coverage,mutants --out $(BUILD)/signoff_mutants_top

mutants-part:
	$(SIGNOFF) run -j $(THREADS) $(PART_CONFIG) --only coverage,mutants --out $(BUILD)/signoff_mutants_part

# continuous integration subset
ci-part: part-legal part-early part-final part-equivalence part-check part-abstract part-views

ci-top: top-synth top-early

ci-block: model xprop egress lanes proofs proofs-faults mutants-planted function mutants ci-part ci-top

# The variants build in folders of their own, so the derivative's subset
# runs beside the block's, and its log follows the block's.
ci:
	@mkdir -p $(BUILD)
	@$(MAKE) ci-derivative > $(BUILD)/ci-derivative.log 2>&1 & derivative=$$!; \
	  status=0; $(MAKE) ci-block || status=1; \
	  wait $$derivative || status=1; \
	  echo "ci: the four-lane derivative's subset"; cat $(BUILD)/ci-derivative.log; \
	  if [ $$status -ne 0 ]; then echo "ci: FAIL"; exit 1; fi
	@echo "ci: every check passed"

# the four-lane derivative's subset: benches, coverage and mutants through
# sign-off, the partition through routing with its checks, and the early
# sign-off of both levels
ci-derivative:
	env $(foreach name,$(VARIANT_EXPORTS),-u $(name)) $(MAKE) LANES=4 function mutants part-legal part-early part-final part-equivalence part-check top-synth top-early

# every level from a clean tree, then the sign-off command
signoff-part: part-final part-abstract part-views
	$(SIGNOFF) run -j $(THREADS) $(PART_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(VARIANT)_part

# The top's levels check reads the partition's run, so the partition runs
# first.
signoff-top: signoff-part top-final
	$(SIGNOFF) run -j $(THREADS) $(TOP_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(VARIANT)

# Every level from a clean tree. Each part runs even when an earlier one fails,
# and make exits non-zero if any did. The own checks run in a make of their
# own, which chooses the routed layouts once they exist.
signoff:
	rm -rf $(PART_DIR) $(TOP_DIR) $(ECO_DIR)
	status=0; $(MAKE) -k signoff-top || status=1; \
	  $(MAKE) -k checks xprop egress || status=1; exit $$status

# Any target with the suffix -l4 builds the four-lane derivative, such as
# make signoff-l4 or make handoff-l4. The folders that this make exports are
# taken out of the environment, so that the derivative's make sets its own.
%-l4:
	env $(foreach name,$(VARIANT_EXPORTS),-u $(name)) $(MAKE) $* LANES=4

clean: part-clean top-clean eco-clean
