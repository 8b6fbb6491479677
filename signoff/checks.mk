# Project checks beyond the sign-off command

include tools/tools.mk

PART_DIR ?= build/part
TOP_DIR ?= build/top
CHECKS_DIR ?= build/checks
PYTHON ?= python3
CHECKS_SCRIPTS = signoff/checks

# Check the routed top when it exists, else its newest unrouted stage with
# wires estimated from placement.
CHECKS_TOP_STAGE ?= $(if $(wildcard $(TOP_DIR)/6_final.v),final,unrouted)
ifeq ($(CHECKS_TOP_STAGE),final)
CHECKS_TOP_NETLIST = $(TOP_DIR)/6_final.v
CHECKS_TOP_SPEF = $(TOP_DIR)/6_final.spef
CHECKS_TOP_STAGE_NAME = 6_final
CHECKS_SOURCE = routed top with extracted parasitics
CHECKS_BUS_LAYERS = --def $(TOP_DIR)/6_final.def
else
CHECKS_TOP_NETLIST = $(CHECKS_DIR)/top_placed.v
CHECKS_TOP_SPEF = $(CHECKS_DIR)/top_placed.spef
CHECKS_TOP_STAGE_NAME = $$(cat $(CHECKS_DIR)/top_placed.stage)
CHECKS_SOURCE = unrouted top with wires estimated from placement
CHECKS_BUS_LAYERS =
endif
CHECKS_PART_NETLIST = $(PART_DIR)/6_final.v
CHECKS_PART_SPEF = $(PART_DIR)/6_final.spef

CHECKS_PART_LEFS = $(shell tclsh flow/kit_files.tcl lefs scupper_part)
CHECKS_TOP_LEFS = $(shell tclsh flow/kit_files.tcl lefs scupper) \
  $(filter %fakeram_256x128.lef,$(CHECKS_PART_LEFS)) $(PART_DIR)/scupper_part.lef
CHECKS_CELL_LIBS = $(filter %nldm_211120.lib.gz %nldm_220122.lib.gz %nldm_220123.lib,$(shell tclsh flow/kit_files.tcl slow_libs scupper))
CHECKS_FLAT_RUNS = checks-flat-func-slow checks-flat-func-fast checks-flat-shift-slow checks-flat-shift-fast

export CHECKS_DIR
export PYTHONDONTWRITEBYTECODE = 1
export PART_DIR
export TOP_DIR

.PHONY: checks checks-scan checks-scan-part checks-scan-top checks-flat-timing $(CHECKS_FLAT_RUNS) \
  checks-bus-plan checks-targets checks-clean

checks: checks-scan checks-flat-timing checks-bus-plan checks-targets
	@echo "checks: PASS every project check on the $(CHECKS_SOURCE)"

checks-scan: checks-scan-part checks-scan-top

# cell models from the kit's Liberty, for scan shift
$(CHECKS_DIR)/cells.v: $(CHECKS_CELL_LIBS)
	@mkdir -p $(CHECKS_DIR)
	@echo "checks: cell models from Liberty"
	@yosys -q -p "$(foreach lib,$(CHECKS_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
	  > $(CHECKS_DIR)/cells.log 2>&1 || { tail -20 $(CHECKS_DIR)/cells.log; rm -f $@; exit 1; }

# scan shift of the partition
checks-scan-part: $(CHECKS_DIR)/cells.v
	@echo "checks: scan shift of the partition"
	@$(PYTHON) $(CHECKS_SCRIPTS)/scan_chains.py trace --netlist $(CHECKS_PART_NETLIST) --lef $(CHECKS_PART_LEFS) \
	  --top scupper_part --output $(CHECKS_DIR)/scan_part.json
	@$(PYTHON) $(CHECKS_SCRIPTS)/scan_chains.py models --trace $(CHECKS_DIR)/scan_part.json --lef $(CHECKS_PART_LEFS) \
	  --memory fakeram_256x128 fakeram7_128x64 --output $(CHECKS_DIR)/scan_part_models.v
	@$(call scan_shift_sim,scupper_part,$(CHECKS_DIR)/cells.v $(CHECKS_DIR)/scan_part_models.v \
	  $(CHECKS_PART_NETLIST) $(CHECKS_SCRIPTS)/scan_shift_tb.sv,$(CHECKS_DIR)/scan_part.log,$$(cat $(CHECKS_DIR)/scan_part.args))
	@$(PYTHON) $(CHECKS_SCRIPTS)/scan_chains.py judge --trace $(CHECKS_DIR)/scan_part.json \
	  --log $(CHECKS_DIR)/scan_part.log --name scupper_part

# scan shift of the top, partitions as their netlists
checks-scan-top: $(CHECKS_DIR)/cells.v $(CHECKS_TOP_NETLIST)
	@echo "checks: scan shift of the $(CHECKS_SOURCE)"
	@$(PYTHON) $(CHECKS_SCRIPTS)/scan_chains.py trace --netlist $(CHECKS_TOP_NETLIST) $(CHECKS_PART_NETLIST) \
	  --lef $(CHECKS_TOP_LEFS) --top scupper --block scupper_part --output $(CHECKS_DIR)/scan_top.json
	@$(PYTHON) $(CHECKS_SCRIPTS)/scan_chains.py models --trace $(CHECKS_DIR)/scan_top.json --lef $(CHECKS_TOP_LEFS) \
	  --memory fakeram_256x128 fakeram7_128x64 fakeram_256x64 fakeram7_64x256 --output $(CHECKS_DIR)/scan_top_models.v
	@$(call scan_shift_sim,scupper,$(CHECKS_DIR)/cells.v $(CHECKS_DIR)/scan_top_models.v $(CHECKS_PART_NETLIST) \
	  $(CHECKS_TOP_NETLIST) $(CHECKS_SCRIPTS)/scan_shift_tb.sv,$(CHECKS_DIR)/scan_top.log,$$(cat $(CHECKS_DIR)/scan_top.args))
	@$(PYTHON) $(CHECKS_SCRIPTS)/scan_chains.py judge --trace $(CHECKS_DIR)/scan_top.json \
	  --log $(CHECKS_DIR)/scan_top.log --name scupper

# netlist and estimated wires of the unrouted top
$(CHECKS_DIR)/top_placed.v $(CHECKS_DIR)/top_placed.spef &: $(TOP_DIR)/3_2_legal.def $(wildcard $(TOP_DIR)/4_1_cts.def) \
  $(wildcard $(TOP_DIR)/5_1_grt.def) $(PART_DIR)/scupper_part.lef $(CHECKS_SCRIPTS)/placed_top.tcl
	@mkdir -p $(CHECKS_DIR)
	@echo "checks: netlist and estimated wires of the unrouted top"
	@rm -f $(CHECKS_DIR)/top_placed.v $(CHECKS_DIR)/top_placed.spef
	@openroad -no_splash -exit -threads $(THREADS) -log $(CHECKS_DIR)/top_placed.log \
	  $(CHECKS_SCRIPTS)/placed_top.tcl > /dev/null 2>&1 || { tail -20 $(CHECKS_DIR)/top_placed.log; exit 1; }
	@grep -h "^checks:" $(CHECKS_DIR)/top_placed.log

# Time each mode and corner flat in its own session. The session's status
# is kept, so that the bus plan can use its segments when slack is short.
$(CHECKS_DIR)/flat-%.segments: $(CHECKS_TOP_NETLIST) $(CHECKS_TOP_SPEF) $(CHECKS_PART_NETLIST) $(CHECKS_PART_SPEF) \
  $(CHECKS_SCRIPTS)/flat_timing.tcl
	@mkdir -p $(CHECKS_DIR)
	@rm -f $@ $(CHECKS_DIR)/flat-$*.status
	@echo "checks: flat timing $* on the $(CHECKS_SOURCE)"
	@CHECKS_MODE=$(word 1,$(subst -, ,$*)) CHECKS_CORNER=$(word 2,$(subst -, ,$*)) \
	  CHECKS_TOP_STAGE=$(CHECKS_TOP_STAGE_NAME) CHECKS_TOP_NETLIST=$(CHECKS_TOP_NETLIST) \
	  CHECKS_TOP_SPEF=$(CHECKS_TOP_SPEF) CHECKS_PART_NETLIST=$(CHECKS_PART_NETLIST) CHECKS_PART_SPEF=$(CHECKS_PART_SPEF) \
	  sta -no_splash -threads $(THREADS) -exit $(CHECKS_SCRIPTS)/flat_timing.tcl > $(CHECKS_DIR)/flat-$*.log 2>&1; \
	  echo $$? > $(CHECKS_DIR)/flat-$*.status
	@grep -h "^checks:" $(CHECKS_DIR)/flat-$*.log | grep -v "PASS\|FAIL flat" || true
	@test -s $@ || { echo "checks: FAIL flat timing $* did not finish"; tail -5 $(CHECKS_DIR)/flat-$*.log; exit 1; }

checks-flat-timing: $(CHECKS_FLAT_RUNS)

$(CHECKS_FLAT_RUNS): checks-flat-%: $(CHECKS_DIR)/flat-%.segments
	@grep -h "^checks: \(PASS\|FAIL\)" $(CHECKS_DIR)/flat-$*.log
	@exit $$(cat $(CHECKS_DIR)/flat-$*.status)

# bus plan from the netlists and the functional flat timing
checks-bus-plan: $(CHECKS_DIR)/flat-func-slow.segments $(CHECKS_DIR)/flat-func-fast.segments
	@echo "checks: bus plan on the $(CHECKS_SOURCE)"
	@$(PYTHON) $(CHECKS_SCRIPTS)/bus_plan.py --netlist $(CHECKS_TOP_NETLIST) $(CHECKS_PART_NETLIST) \
	  --lef $(CHECKS_TOP_LEFS) --setup $(CHECKS_DIR)/flat-func-slow.segments --hold $(CHECKS_DIR)/flat-func-fast.segments \
	  --source "$(CHECKS_SOURCE)" --output $(CHECKS_DIR)/bus_plan.txt $(CHECKS_BUS_LAYERS)

# threshold mix, partition utilization and channels
CHECKS_TOP_DEF = $(if $(wildcard $(TOP_DIR)/6_final.def),$(TOP_DIR)/6_final.def,$(TOP_DIR)/3_2_legal.def)
checks-targets:
	@mkdir -p $(CHECKS_DIR)
	@echo "checks: targets from the layouts"
	@for level in part_floorplan:$(PART_DIR)/2_1_floorplan.def part:$(PART_DIR)/6_final.def top:$(CHECKS_TOP_DEF); do \
	  rm -f $(CHECKS_DIR)/$${level%%:*}.figures; \
	  CHECKS_DEF=$${level#*:} CHECKS_FIGURES=$(CHECKS_DIR)/$${level%%:*}.figures CHECKS_BLOCK_LEF=$(PART_DIR)/scupper_part.lef \
	    openroad -no_splash -exit -threads $(THREADS) -log $(CHECKS_DIR)/$${level%%:*}_figures.log \
	    $(CHECKS_SCRIPTS)/layout_figures.tcl > /dev/null 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/$${level%%:*}_figures.log; exit 1; }; done
	@$(PYTHON) $(CHECKS_SCRIPTS)/targets.py --part-floorplan $(CHECKS_DIR)/part_floorplan.figures \
	  --part $(CHECKS_DIR)/part.figures --top $(CHECKS_DIR)/top.figures \
	  --width-step $$(echo 'source flow/part/settings.tcl; puts $$part_width_step' | tclsh)

checks-clean:
	rm -rf $(CHECKS_DIR)
