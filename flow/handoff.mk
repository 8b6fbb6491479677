# Hand-off views for chip integration

include tools/tools.mk

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_TOP_DIR ?= $(TOP_DIR)
TOP_VIEW_DIR ?= $(HANDOFF_DIR)_views
TOP_VIEW_LOGS = $(TOP_VIEW_DIR)/logs
HANDOFF_CORNERS = slow fast typical

export TOP_VIEW_DIR

.PHONY: handoff top-abstract top-views handoff-sdc-check handoff-clean FORCE

# content stamps
$(TOP_VIEW_DIR)/stamps/%: FORCE
	@mkdir -p $(TOP_VIEW_DIR)/stamps $(TOP_VIEW_LOGS)
	@flow/stamp.sh $@ $(STAMP_INPUTS)

$(TOP_VIEW_DIR)/stamps/abstract: STAMP_INPUTS = flow/kit.tcl flow/top/settings.tcl flow/top/abstract.tcl \
  $(HANDOFF_TOP_DIR)/6_final.odb
$(TOP_VIEW_DIR)/stamps/view_%: STAMP_INPUTS = flow/kit.tcl flow/top/settings.tcl flow/top/timing_view.tcl \
  $(TOP_FUNC_SDC) $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_TOP_DIR)/6_final.spef $(patsubst view_%,$(PART_DIR)/scupper_part_%.lib,$*)

TOP_VIEW_STAMPS = $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEW_DIR)/stamps/view_$(corner))
$(TOP_VIEW_DIR)/stamps/abstract: $(HANDOFF_TOP_DIR)/6_final.odb
$(TOP_VIEW_STAMPS): $(TOP_VIEW_DIR)/stamps/view_%: $(HANDOFF_TOP_DIR)/6_final.odb $(PART_DIR)/scupper_part_%.lib

# top level abstract, pins and M9 straps as placed
top-abstract: $(TOP_VIEW_DIR)/scupper.lef
$(TOP_VIEW_DIR)/scupper.lef: $(TOP_VIEW_DIR)/stamps/abstract $(HANDOFF_TOP_DIR)/6_final.odb
	@echo "top: abstract"
	@TOP_DIR=$(HANDOFF_TOP_DIR) $(call layout_stage,flow/top/abstract.tcl,$(TOP_VIEW_LOGS)/abstract.log)
	@grep -h "^flow: abstract" $(TOP_VIEW_LOGS)/abstract.log

# top level timing views on the partition's view of the same corner, one
# corner a session
top-views: $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEW_DIR)/scupper_$(corner).lib)
$(TOP_VIEW_DIR)/scupper_%.lib: $(TOP_VIEW_DIR)/stamps/view_% $(HANDOFF_TOP_DIR)/6_final.odb $(PART_DIR)/scupper_part_%.lib
	@echo "top: $* timing view"
	@TOP_DIR=$(HANDOFF_TOP_DIR) TOP_CORNER=$* TOP_PART_VIEW=$(PART_DIR)/scupper_part_$*.lib \
	  $(call layout_stage,flow/top/timing_view.tcl,$(TOP_VIEW_LOGS)/view_$*.log)

# One copied file: $(call handoff_file,folder,name,source,view,what an estimate rests on,copied file).
# The final netlist and parasitics have no rule of their own, so they are
# copied after the database that is written with them.
define handoff_file
$(HANDOFF_DIR)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	@cp $(or $(6),$$<) $$@
HANDOFF_FILES += $(HANDOFF_DIR)/$(1)/$(2)
HANDOFF_ROWS += $(1)/$(2)
$(if $(strip $(5)),HANDOFF_ESTIMATES += $(1)/$(2))
handoff_level_$(1)/$(2) = $(if $(filter scupper,$(1)),top,partition)
handoff_view_$(1)/$(2) = $(strip $(4))
handoff_basis_$(1)/$(2) = $(strip $(5))
endef

# Standalone constraints: $(call handoff_sdc,level,mode,corner). Each is
# written from the flow's constraints in a timing session on the copied
# netlist and parasitics, with the top on the partition's view of its corner.
# The partition's functional constraints are the variant's own.
HANDOFF_SDC_HELPER = /opt/signoff/sdc.tcl
handoff_flow_sdc = $(if $(filter scupper_part_func,$(1)_$(2)),$(PART_FUNC_SDC),$(if $(filter scupper_part_shift,$(1)_$(2)),$(PART_SHIFT_SDC),constraints/$(1)_$(2).sdc))
handoff_timing_inputs = $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).spef \
  $(if $(filter scupper,$(1)),$(HANDOFF_DIR)/scupper_part/scupper_part_$(2).lib)

define handoff_sdc
$(TOP_VIEW_DIR)/stamps/sdc_$(1)_$(2)_$(3): STAMP_INPUTS = flow/kit.tcl flow/handoff_sdc.tcl $(call handoff_flow_sdc,$(1),$(2)) \
  $(HANDOFF_SDC_HELPER) $(call handoff_timing_inputs,$(1),$(3))
$(TOP_VIEW_DIR)/stamps/sdc_$(1)_$(2)_$(3): $(call handoff_timing_inputs,$(1),$(3))
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(TOP_VIEW_DIR)/stamps/sdc_$(1)_$(2)_$(3) $(call handoff_timing_inputs,$(1),$(3))
	@echo "handoff: $(1) $(2) constraints at the $(3) corner"
	@rm -f $$@
	@HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_FLOW_SDC=$(call handoff_flow_sdc,$(1),$(2)) \
	  sta -no_splash -threads $(THREADS) -exit flow/handoff_sdc.tcl > $(TOP_VIEW_LOGS)/sdc_$(1)_$(2)_$(3).log 2>&1 \
	  || { grep -h "^handoff: FAIL\|^Error" $(TOP_VIEW_LOGS)/sdc_$(1)_$(2)_$(3).log | tail -5; exit 1; }
	@grep -h "^handoff: reference\|^handoff: wrote" $(TOP_VIEW_LOGS)/sdc_$(1)_$(2)_$(3).log
	@test -s $$@ || { echo "handoff: FAIL no $$@"; exit 1; }
HANDOFF_FILES += $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc
HANDOFF_ROWS += $(1)/$(1)_$(2)_$(3).sdc
HANDOFF_SDC_RUNS += $(1)_$(2)_$(3)
handoff_level_$(1)/$(1)_$(2)_$(3).sdc = $(if $(filter scupper,$(1)),top,partition)
handoff_view_$(1)/$(1)_$(2)_$(3).sdc = $(if $(filter func,$(2)),functional mode,scan shift) constraints, $(3) corner, port delays as numbers
handoff_sdc_check_$(1)_$(2)_$(3) = $(1) $(2) $(3)
endef

# partition views
$(eval $(call handoff_file,scupper_part,scupper_part.gds,$(PART_DIR)/6_final.gds,layout with empty memory cells))
$(eval $(call handoff_file,scupper_part,scupper_part.lef,$(PART_DIR)/scupper_part.lef,abstract))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_file,scupper_part,scupper_part_$(corner).lib,\
  $(PART_DIR)/scupper_part_$(corner).lib,$(corner) timing view,\
  $(if $(filter typical,$(corner)),,typical memory timing derated 10%))))
$(eval $(call handoff_file,scupper_part,scupper_part.v,$(PART_DIR)/6_final.odb,final netlist without fill and tap cells,,$(PART_DIR)/6_final.v))
$(eval $(call handoff_file,scupper_part,scupper_part.spef,$(PART_DIR)/6_final.odb,parasitics for every corner,,$(PART_DIR)/6_final.spef))
$(eval $(call handoff_file,scupper_part,scupper_part_func.sdc,$(PART_FUNC_SDC),functional mode constraints))
$(eval $(call handoff_file,scupper_part,scupper_part_shift.sdc,$(PART_SHIFT_SDC),scan shift constraints))
$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,scupper_part,$(mode),$(corner)))))

# top views
$(eval $(call handoff_file,scupper,scupper.gds,$(HANDOFF_TOP_DIR)/6_final.gds,layout with the partitions merged and empty memory cells))
$(eval $(call handoff_file,scupper,scupper.lef,$(TOP_VIEW_DIR)/scupper.lef,abstract))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_file,scupper,scupper_$(corner).lib,\
  $(TOP_VIEW_DIR)/scupper_$(corner).lib,$(corner) timing view,\
  $(if $(filter typical,$(corner)),,typical memory timing derated 10% and) the partition timing view)))
$(eval $(call handoff_file,scupper,scupper.v,$(HANDOFF_TOP_DIR)/6_final.odb,final netlist without fill and tap cells,,$(HANDOFF_TOP_DIR)/6_final.v))
$(eval $(call handoff_file,scupper,scupper.spef,$(HANDOFF_TOP_DIR)/6_final.odb,parasitics for every corner with the partitions as blocks,,\
  $(HANDOFF_TOP_DIR)/6_final.spef))
$(eval $(call handoff_file,scupper,scupper_func.sdc,constraints/scupper_func.sdc,functional mode constraints))
$(eval $(call handoff_file,scupper,scupper_shift.sdc,constraints/scupper_shift.sdc,scan shift constraints))
$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,scupper,$(mode),$(corner)))))

ifeq ($(LANES),4)
HANDOFF_VARIANT = the four-lane derivative
else
HANDOFF_VARIANT = the block at two lanes
endif

define HANDOFF_README
Scupper-VPC hand-off views

These are the views of $(HANDOFF_VARIANT), whose sign-off levels
are $(VARIANT)_part and $(VARIANT).

The folder scupper_part holds the partition, which the top places eight
times (u_part0 to u_part7), and the folder scupper holds the top level.
MANIFEST.txt lists every file.

Corners
  slow     SS, 0.63 V, 100 C
  fast     FF, 0.77 V, 0 C
  typical  TT, 0.70 V, 25 C

The kit has one RC corner. Its extraction rules hold a single model and
its wire values are the same at every corner, so each level has one SPEF,
which serves all three corners. For flat timing, read the top's SPEF and
then the partition's SPEF once for each instance with read_spef -path.

The memories (fakeram) have a typical view only. Timing views at the slow
and fast corners use it, with the cell delays of every memory derated 10%
each way by the constraints, and are estimates for paths through a memory.
The top's timing views also rest on the partition's views rather than on
flat timing, so they are estimates too.

The memories have abstracts and no layout, so their cells in both GDS
files are empty and are filled from the memories' own layouts at
integration. The netlists leave out fill and tap cells, which have no
logic.

Each level has two modes: func (scan_en held low, 941 ps clock) and shift
(scan_en held high). The timing views were written in the functional mode
without the constraints' port driving cells, so that the driver of the
clock port does not enter every arc. The constraints source the sign-off
helper that sets the port delays against the mean clock arrival.

The files LEVEL_MODE_CORNER.sdc (scupper_part_func_slow.sdc, for example)
hold the same constraints without that helper. Every port delay in them is
a plain number against the clock edge at the clk port, taken from the
clock arrival of this layout at that corner, and the head of each file
names the register and the arrival times it counts from. They hold for the
netlist and SPEF of this hand-off only.
endef

$(HANDOFF_DIR):
	@mkdir -p $@

$(HANDOFF_DIR)/README.txt: export HANDOFF_TEXT = $(HANDOFF_README)
$(HANDOFF_DIR)/README.txt: flow/handoff.mk | $(HANDOFF_DIR)
	@printf '%s\n' "$$HANDOFF_TEXT" > $@
	@echo "handoff: wrote $@"

# Write one row a file, then the estimates and what each rests on.
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) flow/handoff.mk | $(HANDOFF_DIR)
	@printf '%-44s %-10s %s\n' file level view > $@
	@$(foreach row,$(HANDOFF_ROWS),printf '%-44s %-10s %s\n' \
	  '$(row)' '$(handoff_level_$(row))' '$(handoff_view_$(row))' >> $@;)
	@printf '\n%-44s %s\n' estimate 'rests on' >> $@
	@$(foreach row,$(HANDOFF_ESTIMATES),printf '%-44s %s\n' '$(row)' '$(handoff_basis_$(row))' >> $@;)
	@echo "handoff: wrote $@"

handoff: $(HANDOFF_DIR)/README.txt $(HANDOFF_DIR)/MANIFEST.txt
	@echo "handoff: $(words $(HANDOFF_FILES)) views in $(HANDOFF_DIR)"

# Compare each standalone file with the flow's constraints in one timing
# session. A run writes its row to .txt on a pass and to .fail otherwise,
# so that a failed run is never taken as done and every run is reported.
HANDOFF_SDC_CHECK_DIR = $(TOP_VIEW_DIR)/sdc_check
HANDOFF_SDC_CHECKS = $(foreach run,$(HANDOFF_SDC_RUNS),$(HANDOFF_SDC_CHECK_DIR)/$(run).txt)
handoff_sdc_word = $(word $(2),$(handoff_sdc_check_$(1)))

$(TOP_VIEW_DIR)/stamps/sdc_check_%: STAMP_INPUTS = flow/kit.tcl flow/check_handoff_sdc.tcl $(HANDOFF_SDC_HELPER) \
  $(foreach run,$(patsubst sdc_check_%,%,$*),$(call handoff_flow_sdc,$(call handoff_sdc_word,$(run),1),$(call handoff_sdc_word,$(run),2)) \
  $(HANDOFF_DIR)/$(call handoff_sdc_word,$(run),1)/$(run).sdc \
  $(call handoff_timing_inputs,$(call handoff_sdc_word,$(run),1),$(call handoff_sdc_word,$(run),3)))
$(foreach run,$(HANDOFF_SDC_RUNS),$(eval $(TOP_VIEW_DIR)/stamps/sdc_check_$(run) $(HANDOFF_SDC_CHECK_DIR)/$(run).txt: \
  $(HANDOFF_DIR)/$(call handoff_sdc_word,$(run),1)/$(run).sdc))

$(HANDOFF_SDC_CHECK_DIR)/%.txt: $(TOP_VIEW_DIR)/stamps/sdc_check_%
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/$*.fail
	@echo "handoff: comparing $(handoff_sdc_check_$*) with the flow's constraints"
	@HANDOFF_LEVEL=$(call handoff_sdc_word,$*,1) HANDOFF_MODE=$(call handoff_sdc_word,$*,2) \
	  HANDOFF_CORNER=$(call handoff_sdc_word,$*,3) HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_FLOW_SDC=$(call handoff_flow_sdc,$(call handoff_sdc_word,$*,1),$(call handoff_sdc_word,$*,2)) \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(call handoff_sdc_word,$*,1)/$*.sdc \
	  sta -no_splash -threads $(THREADS) -exit flow/check_handoff_sdc.tcl > $(TOP_VIEW_LOGS)/sdc_check_$*.log 2>&1; \
	  status=$$?; row=$$(grep -h "^check: row " $(TOP_VIEW_LOGS)/sdc_check_$*.log | cut -c12-); \
	  if [ $$status -eq 0 ] && [ "$${row##* }" = PASS ]; then echo "$$row" > $@; \
	  else grep -h "^check: port \|^check: FAIL" $(TOP_VIEW_LOGS)/sdc_check_$*.log | head -5; \
	    echo "$${row:-$(handoff_sdc_check_$*) no result, see $(TOP_VIEW_LOGS)/sdc_check_$*.log FAIL}" > $(@D)/$*.fail; fi

handoff-sdc-check: $(HANDOFF_SDC_CHECKS)
	@echo "handoff: worst slack (ps) with the flow's and the standalone constraints"
	@printf '%-12s %-5s %-7s %9s %9s %7s %9s %9s %7s %5s %s\n' level mode corner 'setup' 'setup' '' 'hold' 'hold' '' 'ports' ''
	@printf '%-12s %-5s %-7s %9s %9s %7s %9s %9s %7s %5s %s\n' '' '' '' flow handoff diff flow handoff diff apart verdict
	@failed=0; for run in $(HANDOFF_SDC_RUNS); do \
	  if [ -s $(HANDOFF_SDC_CHECK_DIR)/$$run.txt ]; then cat $(HANDOFF_SDC_CHECK_DIR)/$$run.txt; \
	  else cat $(HANDOFF_SDC_CHECK_DIR)/$$run.fail 2>/dev/null || echo "$$run no result FAIL"; failed=$$((failed + 1)); fi; \
	  done; test $$failed -eq 0 && echo "handoff: PASS $(words $(HANDOFF_SDC_RUNS)) standalone constraint files time like the flow's" \
	  || { echo "handoff: FAIL $$failed of $(words $(HANDOFF_SDC_RUNS)) standalone constraint files"; exit 1; }

handoff-clean:
	rm -rf $(HANDOFF_DIR) $(TOP_VIEW_DIR)

FORCE:
