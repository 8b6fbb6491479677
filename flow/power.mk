# Power estimates of layout stages

# Both levels take the run that sign-off takes for power.
POWER_RUN = +test=workload
PART_POWER_STAGE ?= 4_1_cts
TOP_POWER_STAGE ?= 4_1_cts

# POWER_WIRES=placement estimates the wires even where the stage has
# extracted ones, and the reports then carry its name.
POWER_WIRES ?=
export POWER_WIRES
POWER_SUFFIX = $(if $(POWER_WIRES),_$(POWER_WIRES))

.PHONY: part-power top-power

# partition: bench run, activity and estimate
PART_POWER = $(PART_DIR)/power
PART_POWER_NAME = power_$(PART_POWER_STAGE)$(POWER_SUFFIX)
PART_POWER_REPORT = $(PART_REPORTS)/$(PART_POWER_NAME)
PART_LEFS = $(shell tclsh flow/kit_files.tcl lefs scupper_part)
PART_MACRO_LEFS = $(shell echo 'source flow/kit.tcl; puts [kit_macro_lefs scupper_part]' | tclsh)

part-power: $(PART_POWER_REPORT)_groups.rpt
	@cat $<

$(PART_DIR)/stamps/power_run: STAMP_INPUTS = $(PART_DESIGN_JSON) $(SIM_MODELS) $(PART_RTL_FILES) $(PART_BENCH_FILES)
$(PART_DIR)/stamps/power_activity: STAMP_INPUTS = flow/power_activity.py signoff/checks/netlist.py $(PART_POWER)/workload.saif \
  $(PART_DIR)/1_synth/registers.tsv $(PART_DIR)/1_synth.v
$(PART_DIR)/stamps/$(PART_POWER_NAME): STAMP_INPUTS = flow/kit.tcl flow/power_estimate.tcl flow/power_groups.py \
  signoff/checks/netlist.py signoff/$(VARIANT)_part.limits.toml $(PART_FUNC_SDC) $(PART_POWER)/activity.tcl \
  $(PART_DIR)/$(PART_POWER_STAGE).odb $(wildcard $(PART_DIR)/$(PART_POWER_STAGE).spef)
$(PART_DIR)/stamps/power_activity: $(PART_POWER)/workload.saif $(PART_DIR)/1_synth.v
$(PART_DIR)/stamps/$(PART_POWER_NAME): $(PART_POWER)/activity.tcl $(PART_DIR)/$(PART_POWER_STAGE).odb

$(PART_POWER)/workload.saif: $(PART_DIR)/stamps/power_run
	@echo "part: bench run $(POWER_RUN) for activity"
	@$(call activity_sim,scupper_part_tb,$(SIM_DEFINES) $(SIM_MODELS) $(PART_RTL_FILES) $(PART_BENCH_FILES),$(PART_POWER),$(POWER_RUN),scupper_part_tb.dut,$@)

$(PART_POWER)/activity.tcl: $(PART_DIR)/stamps/power_activity $(PART_POWER)/workload.saif $(PART_DIR)/1_synth.v
	@$(PYTHON) flow/power_activity.py $(PART_POWER)/workload.saif $(PART_DIR)/1_synth/registers.tsv $(PART_DIR)/1_synth.v \
	  --top scupper_part $(foreach lef,$(PART_MACRO_LEFS),--macro-lef $(lef)) --scope scupper_part_tb.dut \
	  --period-ns 0.941 --clock clk --run "$(POWER_RUN)" -o $@

$(PART_POWER_REPORT)_groups.rpt: $(PART_DIR)/stamps/$(PART_POWER_NAME) $(PART_POWER)/activity.tcl $(PART_DIR)/$(PART_POWER_STAGE).odb
	@echo "part: power estimate at $(PART_POWER_STAGE)"
	@rm -f $@
	@POWER_TOP=scupper_part POWER_STAGE=$(PART_POWER_STAGE) POWER_DIR=$(PART_DIR) POWER_REPORT=$(PART_POWER_REPORT) \
	  POWER_SDC=$(PART_FUNC_SDC) POWER_ACTIVITY=$(PART_POWER)/activity.tcl POWER_RUN="$(POWER_RUN)" \
	  $(call layout_stage,flow/power_estimate.tcl,$(PART_LOGS)/$(PART_POWER_NAME).log)
	@head -1 $(PART_POWER_REPORT).rpt > $@.run
	@$(PYTHON) flow/power_groups.py $(PART_POWER_REPORT)_instances.tsv --netlist $(PART_POWER_REPORT).v --top scupper_part \
	  $(foreach lef,$(PART_LEFS),--lef $(lef)) --macro-mw signoff/$(VARIANT)_part.limits.toml >> $@.run \
	  || { cat $@.run; exit 1; }
	@mv $@.run $@

# top level, with the partitions' typical timing views
TOP_POWER = $(TOP_DIR)/power
TOP_POWER_NAME = power_$(TOP_POWER_STAGE)$(POWER_SUFFIX)
TOP_POWER_REPORT = $(TOP_REPORTS)/$(TOP_POWER_NAME)
TOP_POWER_PART_LIB = $(PART_DIR)/scupper_part_typical.lib
TOP_LEFS = $(shell tclsh flow/kit_files.tcl lefs scupper) $(TOP_PART_LEF)
TOP_MACRO_LEFS = $(shell echo 'source flow/kit.tcl; puts [kit_macro_lefs scupper]' | tclsh) $(TOP_PART_LEF)

top-power: $(TOP_POWER_REPORT)_groups.rpt
	@cat $<

$(TOP_DIR)/stamps/power_run: STAMP_INPUTS = $(DESIGN_JSON) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES)
$(TOP_DIR)/stamps/power_activity: STAMP_INPUTS = flow/power_activity.py signoff/checks/netlist.py $(TOP_POWER)/workload.saif \
  $(TOP_DIR)/1_synth/registers.tsv $(TOP_DIR)/1_synth.v $(TOP_PART_LEF)
$(TOP_DIR)/stamps/$(TOP_POWER_NAME): STAMP_INPUTS = flow/kit.tcl flow/power_estimate.tcl flow/power_groups.py \
  signoff/checks/netlist.py signoff/$(VARIANT).limits.toml $(TOP_FUNC_SDC) $(TOP_POWER)/activity.tcl \
  $(TOP_PART_LEF) $(TOP_POWER_PART_LIB) $(TOP_DIR)/$(TOP_POWER_STAGE).odb $(wildcard $(TOP_DIR)/$(TOP_POWER_STAGE).spef)
$(TOP_DIR)/stamps/power_activity: $(TOP_POWER)/workload.saif $(TOP_DIR)/1_synth.v $(TOP_PART_LEF)
$(TOP_DIR)/stamps/$(TOP_POWER_NAME): $(TOP_POWER)/activity.tcl $(TOP_DIR)/$(TOP_POWER_STAGE).odb $(TOP_POWER_PART_LIB)

$(TOP_POWER)/workload.saif: $(TOP_DIR)/stamps/power_run
	@echo "top: bench run $(POWER_RUN) for activity"
	@$(call activity_sim,scupper_tb,$(SIM_DEFINES) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES),$(TOP_POWER),$(POWER_RUN),scupper_tb.dut,$@)

$(TOP_POWER)/activity.tcl: $(TOP_DIR)/stamps/power_activity $(TOP_POWER)/workload.saif $(TOP_DIR)/1_synth.v
	@$(PYTHON) flow/power_activity.py $(TOP_POWER)/workload.saif $(TOP_DIR)/1_synth/registers.tsv $(TOP_DIR)/1_synth.v \
	  --top scupper $(foreach lef,$(TOP_MACRO_LEFS),--macro-lef $(lef)) --scope scupper_tb.dut \
	  --period-ns 0.941 --clock clk --run "$(POWER_RUN)" -o $@

$(TOP_POWER_REPORT)_groups.rpt: $(TOP_DIR)/stamps/$(TOP_POWER_NAME) $(TOP_POWER)/activity.tcl $(TOP_DIR)/$(TOP_POWER_STAGE).odb
	@echo "top: power estimate at $(TOP_POWER_STAGE)"
	@rm -f $@
	@POWER_TOP=scupper POWER_STAGE=$(TOP_POWER_STAGE) POWER_DIR=$(TOP_DIR) POWER_REPORT=$(TOP_POWER_REPORT) \
	  POWER_SDC=$(TOP_FUNC_SDC) POWER_ACTIVITY=$(TOP_POWER)/activity.tcl POWER_RUN="$(POWER_RUN)" \
	  POWER_PART_LEF=$(TOP_PART_LEF) POWER_PART_LIB=$(TOP_POWER_PART_LIB) \
	  $(call layout_stage,flow/power_estimate.tcl,$(TOP_LOGS)/$(TOP_POWER_NAME).log)
	@head -1 $(TOP_POWER_REPORT).rpt > $@.run
	@$(PYTHON) flow/power_groups.py $(TOP_POWER_REPORT)_instances.tsv --netlist $(TOP_POWER_REPORT).v --top scupper \
	  $(foreach lef,$(TOP_LEFS),--lef $(lef)) --macro-mw signoff/$(VARIANT).limits.toml >> $@.run \
	  || { cat $@.run; exit 1; }
	@mv $@.run $@
