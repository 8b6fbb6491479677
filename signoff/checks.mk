# Project checks beyond the sign-off command

include tools/tools.mk

PART_DIR ?= $(BUILD)/part
TOP_DIR ?= $(BUILD)/top
CHECKS_TOP_DIR ?= $(TOP_DIR)
CHECKS_DIR ?= $(BUILD)/checks
PYTHON ?= python3
CHECKS_SCRIPTS = signoff/checks

# Check the routed top when it exists, else its newest unrouted stage with
# wires estimated from placement.
CHECKS_TOP_STAGE ?= $(if $(wildcard $(CHECKS_TOP_DIR)/6_final.v),final,unrouted)
ifeq ($(CHECKS_TOP_STAGE),final)
CHECKS_TOP_NETLIST = $(CHECKS_TOP_DIR)/6_final.v
CHECKS_TOP_SPEF = $(CHECKS_TOP_DIR)/6_final.spef
CHECKS_TOP_STAGE_NAME = 6_final
CHECKS_SOURCE = routed top with extracted parasitics
CHECKS_BUS_LAYERS = --def $(CHECKS_TOP_DIR)/6_final.def
else
CHECKS_TOP_NETLIST = $(CHECKS_DIR)/top_placed.v
CHECKS_TOP_SPEF = $(CHECKS_DIR)/top_placed.spef
CHECKS_TOP_STAGE_NAME = $$(cat $(CHECKS_DIR)/top_placed.stage)
CHECKS_SOURCE = unrouted top with wires estimated from placement
CHECKS_BUS_LAYERS =
endif
CHECKS_PART_NETLIST = $(PART_DIR)/6_final.v
CHECKS_PART_SPEF = $(PART_DIR)/6_final.spef

# the variant's constraints of both modes, whose port budgets the checks judge
CHECKS_PART_SDC ?= $(PART_FUNC_SDC)
CHECKS_TOP_SDC ?= $(TOP_FUNC_SDC)
CHECKS_PART_SHIFT_SDC ?= $(PART_SHIFT_SDC)
CHECKS_TOP_SHIFT_SDC ?= constraints/scupper_shift.sdc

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
  checks-bus-plan checks-port-clocks checks-port-loads checks-targets checks-clean

checks: checks-scan checks-flat-timing checks-bus-plan checks-port-clocks checks-port-loads checks-targets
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
	@openroad -no_splash -exit -threads $(THREADS) \
	  $(CHECKS_SCRIPTS)/placed_top.tcl > $(CHECKS_DIR)/top_placed.log 2>&1 || { tail -20 $(CHECKS_DIR)/top_placed.log; exit 1; }
	@grep -h "^checks:" $(CHECKS_DIR)/top_placed.log

# Time each mode and corner flat in its own session. The session's status
# is kept, so that the bus plan can use its segments when slack is short.
$(CHECKS_DIR)/flat-%.segments: $(CHECKS_TOP_NETLIST) $(CHECKS_TOP_SPEF) $(CHECKS_PART_NETLIST) $(CHECKS_PART_SPEF) \
  $(CHECKS_SCRIPTS)/flat_timing.tcl $(CHECKS_SCRIPTS)/pin_shares.tcl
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

# Bus plan from the netlists, the layouts and the flat timing of both modes.
# The shift mode's timing gives the scan enable's window slack, and the
# partition's own times at its budgets split each bus at the port.
CHECKS_BUS_RUN ?= the routed layouts of commit $(shell git describe --always --dirty --abbrev=7)
CHECKS_BUS_TABLE = doc/$(subst scupper,bus_plan_table,$(VARIANT)).rst
CHECKS_BUS_SEGMENTS = $(foreach run,func-slow func-fast shift-slow shift-fast,$(CHECKS_DIR)/flat-$(run).segments)
CHECKS_BUS_PINS = $(CHECKS_DIR)/port-clocks-part-slow.txt $(CHECKS_DIR)/port-clocks-part-fast.txt
CHECKS_BUS_PLAN = $(PYTHON) $(CHECKS_SCRIPTS)/bus_plan.py --netlist $(CHECKS_TOP_NETLIST) $(CHECKS_PART_NETLIST) \
  --lef $(CHECKS_TOP_LEFS) --part-lef $(PART_DIR)/scupper_part.lef --part-def $(PART_DIR)/6_final.def \
  --setup $(CHECKS_DIR)/flat-func-slow.segments --hold $(CHECKS_DIR)/flat-func-fast.segments \
  --shift-setup $(CHECKS_DIR)/flat-shift-slow.segments --shift-hold $(CHECKS_DIR)/flat-shift-fast.segments \
  --pins-setup $(CHECKS_DIR)/port-clocks-part-slow.pins --pins-hold $(CHECKS_DIR)/port-clocks-part-fast.pins \
  --source "$(CHECKS_SOURCE)" --run "$(CHECKS_BUS_RUN)" --output $(CHECKS_DIR)/bus_plan.rst $(CHECKS_BUS_LAYERS)

checks-bus-plan: $(CHECKS_BUS_SEGMENTS) $(CHECKS_BUS_PINS)
	@echo "checks: bus plan on the $(CHECKS_SOURCE)"
	@$(CHECKS_BUS_PLAN)

# Copy the measured tables into the bus plan document, with the verdict and
# findings of a failing plan, and keep the check's exit status.
.PHONY: bus-plan-doc
bus-plan-doc: $(CHECKS_BUS_SEGMENTS) $(CHECKS_BUS_PINS)
	@echo "checks: bus plan document from $(CHECKS_BUS_RUN)"
	@$(CHECKS_BUS_PLAN); status=$$?; \
	  if [ -s $(CHECKS_DIR)/bus_plan.rst ]; then \
	    cp $(CHECKS_DIR)/bus_plan.rst $(CHECKS_BUS_TABLE) && echo "checks: wrote $(CHECKS_BUS_TABLE)"; fi; \
	  exit $$status

# Measure the clock arrival at the port registers of each level, mode and
# corner in its own session, and judge each side's share of every bus and
# scan hop. The top compares its partition pins with the partition's own
# times, so it runs after the partition at each mode and corner. A run is
# named by level, then shift- for the shift mode, then corner.
CHECKS_PORT_CLOCK_RUNS = part-slow part-fast top-slow top-fast part-shift-slow part-shift-fast top-shift-slow top-shift-fast
CHECKS_PORT_CLOCK_PART_INPUTS = $(CHECKS_PART_NETLIST) $(CHECKS_PART_SPEF) $(CHECKS_PART_SDC) $(CHECKS_PART_SHIFT_SDC) \
  $(CHECKS_SCRIPTS)/port_clocks.tcl $(CHECKS_SCRIPTS)/pin_shares.tcl

$(CHECKS_DIR)/port-clocks-part-%.txt: $(CHECKS_PORT_CLOCK_PART_INPUTS)
	$(call port_clocks,part,$*)

$(CHECKS_DIR)/port-clocks-top-%.txt: $(CHECKS_DIR)/port-clocks-part-%.txt $(CHECKS_TOP_NETLIST) $(CHECKS_TOP_SPEF) \
  $(CHECKS_TOP_SDC) $(CHECKS_TOP_SHIFT_SDC) $(CHECKS_PORT_CLOCK_PART_INPUTS)
	$(call port_clocks,top,$*)

# one session: $(call port_clocks,level,[shift-]corner)
port_clock_mode = $(if $(filter shift-%,$(1)),shift,func)
define port_clocks
@mkdir -p $(CHECKS_DIR)
@rm -f $@
@echo "checks: port clocks $(1)-$(2)"
@CHECKS_LEVEL=$(1) CHECKS_MODE=$(call port_clock_mode,$(2)) CHECKS_CORNER=$(lastword $(subst -, ,$(2))) \
  CHECKS_TOP_STAGE=$(CHECKS_TOP_STAGE_NAME) \
  CHECKS_SDC=$(if $(filter part,$(1)),$(if $(filter shift-%,$(2)),$(CHECKS_PART_SHIFT_SDC),$(CHECKS_PART_SDC)),$(if $(filter shift-%,$(2)),$(CHECKS_TOP_SHIFT_SDC),$(CHECKS_TOP_SDC))) \
  CHECKS_TOP_NETLIST=$(CHECKS_TOP_NETLIST) CHECKS_TOP_SPEF=$(CHECKS_TOP_SPEF) \
  CHECKS_PART_NETLIST=$(CHECKS_PART_NETLIST) CHECKS_PART_SPEF=$(CHECKS_PART_SPEF) \
  sta -no_splash -threads $(THREADS) -exit $(CHECKS_SCRIPTS)/port_clocks.tcl > $(CHECKS_DIR)/port-clocks-$(1)-$(2).log 2>&1 \
  || { grep -h "^checks: FAIL" $(CHECKS_DIR)/port-clocks-$(1)-$(2).log || tail -5 $(CHECKS_DIR)/port-clocks-$(1)-$(2).log; \
  rm -f $@; exit 1; }
@grep -h "^checks: \(PASS \)\?port-clocks-$(1)-$(2)[ :]" $(CHECKS_DIR)/port-clocks-$(1)-$(2).log
@test -s $@ || { echo "checks: FAIL port clocks $(1)-$(2) wrote no table"; exit 1; }
endef

checks-port-clocks: $(foreach run,$(CHECKS_PORT_CLOCK_RUNS),$(CHECKS_DIR)/port-clocks-$(run).txt)
	@for run in $(CHECKS_PORT_CLOCK_RUNS); do \
	  grep -q "^checks: PASS" $(CHECKS_DIR)/port-clocks-$$run.log \
	  || { echo "checks: FAIL port clocks $$run has no verdict"; exit 1; }; done
	@echo "checks: PASS port clocks at both levels, modes and corners, every share within its budget"

# Each partition output's load at the top, wire and pins, against the load
# range that the partition was signed off at, at each corner in its own
# session, with the partition as its timing view.
$(CHECKS_DIR)/port-loads-%.txt: $(CHECKS_TOP_NETLIST) $(CHECKS_TOP_SPEF) $(CHECKS_PART_SDC) $(PART_DIR)/scupper_part_%.lib \
  $(CHECKS_SCRIPTS)/port_loads.tcl
	@mkdir -p $(CHECKS_DIR)
	@rm -f $@
	@echo "checks: port loads $*"
	@CHECKS_CORNER=$* CHECKS_TOP_STAGE=$(CHECKS_TOP_STAGE_NAME) CHECKS_TOP_NETLIST=$(CHECKS_TOP_NETLIST) \
	  CHECKS_TOP_SPEF=$(CHECKS_TOP_SPEF) CHECKS_PART_SDC=$(CHECKS_PART_SDC) CHECKS_PART_VIEW=$(PART_DIR)/scupper_part_$*.lib \
	  sta -no_splash -threads $(THREADS) -exit $(CHECKS_SCRIPTS)/port_loads.tcl > $(CHECKS_DIR)/port-loads-$*.log 2>&1 \
	  || { grep -h "^checks: FAIL" $(CHECKS_DIR)/port-loads-$*.log || tail -5 $(CHECKS_DIR)/port-loads-$*.log; \
	  rm -f $@; exit 1; }
	@grep -h "^checks: \(PASS \)\?port-loads-$*[ :]" $(CHECKS_DIR)/port-loads-$*.log

checks-port-loads: $(CHECKS_DIR)/port-loads-slow.txt $(CHECKS_DIR)/port-loads-fast.txt
	@echo "checks: PASS port loads at both corners, every partition output within its load range"

# threshold mix, partition utilization, channels and the summed IR drop
CHECKS_PART_REPORT ?= $(SIGNOFF_DIR)/$(VARIANT)_part/report.json
CHECKS_TOP_REPORT ?= $(SIGNOFF_DIR)/$(VARIANT)/report.json
CHECKS_TOP_DEF = $(if $(wildcard $(CHECKS_TOP_DIR)/6_final.def),$(CHECKS_TOP_DIR)/6_final.def,$(TOP_DIR)/3_2_legal.def)
checks-targets:
	@mkdir -p $(CHECKS_DIR)
	@echo "checks: targets from the layouts"
	@for level in part_floorplan:$(PART_DIR)/2_1_floorplan.def part:$(PART_DIR)/6_final.def top:$(CHECKS_TOP_DEF); do \
	  rm -f $(CHECKS_DIR)/$${level%%:*}.figures; \
	  CHECKS_DEF=$${level#*:} CHECKS_FIGURES=$(CHECKS_DIR)/$${level%%:*}.figures CHECKS_BLOCK_LEF=$(PART_DIR)/scupper_part.lef \
	    openroad -no_splash -exit -threads $(THREADS) \
	    $(CHECKS_SCRIPTS)/layout_figures.tcl > $(CHECKS_DIR)/$${level%%:*}_figures.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/$${level%%:*}_figures.log; exit 1; }; done
	@$(PYTHON) $(CHECKS_SCRIPTS)/targets.py --part-floorplan $(CHECKS_DIR)/part_floorplan.figures \
	  --part $(CHECKS_DIR)/part.figures --top $(CHECKS_DIR)/top.figures \
	  --part-report $(CHECKS_PART_REPORT) --top-report $(CHECKS_TOP_REPORT) \
	  --width-step $$(echo 'source flow/part/settings.tcl; puts $$part_width_step' | tclsh) \
	  --frozen-cell-area $$(echo 'source flow/part/settings.tcl; puts $$part_frozen_cell_area' | tclsh)

checks-clean:
	rm -rf $(CHECKS_DIR)
