# Hand-off views for chip integration

include tools/tools.mk

HANDOFF_DIR ?= build/handoff
TOP_VIEW_DIR ?= $(HANDOFF_DIR)_views
TOP_VIEW_LOGS = $(TOP_VIEW_DIR)/logs
HANDOFF_CORNERS = slow fast typical

export TOP_VIEW_DIR

.PHONY: handoff top-abstract top-views handoff-clean FORCE

# content stamps
$(TOP_VIEW_DIR)/stamps/%: FORCE
	@mkdir -p $(TOP_VIEW_DIR)/stamps $(TOP_VIEW_LOGS)
	@flow/stamp.sh $@ $(STAMP_INPUTS)

$(TOP_VIEW_DIR)/stamps/abstract: STAMP_INPUTS = flow/kit.tcl flow/top/settings.tcl flow/top/abstract.tcl \
  $(TOP_DIR)/6_final.odb
$(TOP_VIEW_DIR)/stamps/view_%: STAMP_INPUTS = flow/kit.tcl flow/top/settings.tcl flow/top/timing_view.tcl \
  $(TOP_FUNC_SDC) $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(patsubst view_%,$(PART_DIR)/scupper_part_%.lib,$*)

TOP_VIEW_STAMPS = $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEW_DIR)/stamps/view_$(corner))
$(TOP_VIEW_DIR)/stamps/abstract: $(TOP_DIR)/6_final.odb
$(TOP_VIEW_STAMPS): $(TOP_VIEW_DIR)/stamps/view_%: $(TOP_DIR)/6_final.odb $(PART_DIR)/scupper_part_%.lib

# top level abstract, pins and M9 straps as placed
top-abstract: $(TOP_VIEW_DIR)/scupper.lef
$(TOP_VIEW_DIR)/scupper.lef: $(TOP_VIEW_DIR)/stamps/abstract $(TOP_DIR)/6_final.odb
	@echo "top: abstract"
	@$(call layout_stage,flow/top/abstract.tcl,$(TOP_VIEW_LOGS)/abstract.log)
	@grep -h "^flow: abstract" $(TOP_VIEW_LOGS)/abstract.log

# top level timing views on the partition's view of the same corner, one
# corner a session
top-views: $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEW_DIR)/scupper_$(corner).lib)
$(TOP_VIEW_DIR)/scupper_%.lib: $(TOP_VIEW_DIR)/stamps/view_% $(TOP_DIR)/6_final.odb $(PART_DIR)/scupper_part_%.lib
	@echo "top: $* timing view"
	@TOP_CORNER=$* TOP_PART_VIEW=$(PART_DIR)/scupper_part_$*.lib \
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

# partition views
$(eval $(call handoff_file,scupper_part,scupper_part.gds,$(PART_DIR)/6_final.gds,layout with empty memory cells))
$(eval $(call handoff_file,scupper_part,scupper_part.lef,$(PART_DIR)/scupper_part.lef,abstract))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_file,scupper_part,scupper_part_$(corner).lib,\
  $(PART_DIR)/scupper_part_$(corner).lib,$(corner) timing view,\
  $(if $(filter typical,$(corner)),,typical memory timing derated 10%))))
$(eval $(call handoff_file,scupper_part,scupper_part.v,$(PART_DIR)/6_final.odb,final netlist without fill and tap cells,,$(PART_DIR)/6_final.v))
$(eval $(call handoff_file,scupper_part,scupper_part.spef,$(PART_DIR)/6_final.odb,parasitics for every corner,,$(PART_DIR)/6_final.spef))
$(eval $(call handoff_file,scupper_part,scupper_part_func.sdc,constraints/scupper_part_func.sdc,functional mode constraints))
$(eval $(call handoff_file,scupper_part,scupper_part_shift.sdc,constraints/scupper_part_shift.sdc,scan shift constraints))

# top views
$(eval $(call handoff_file,scupper,scupper.gds,$(TOP_DIR)/6_final.gds,layout with the partitions merged and empty memory cells))
$(eval $(call handoff_file,scupper,scupper.lef,$(TOP_VIEW_DIR)/scupper.lef,abstract))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_file,scupper,scupper_$(corner).lib,\
  $(TOP_VIEW_DIR)/scupper_$(corner).lib,$(corner) timing view,\
  $(if $(filter typical,$(corner)),,typical memory timing derated 10% and) the partition timing view)))
$(eval $(call handoff_file,scupper,scupper.v,$(TOP_DIR)/6_final.odb,final netlist without fill and tap cells,,$(TOP_DIR)/6_final.v))
$(eval $(call handoff_file,scupper,scupper.spef,$(TOP_DIR)/6_final.odb,parasitics for every corner with the partitions as blocks,,\
  $(TOP_DIR)/6_final.spef))
$(eval $(call handoff_file,scupper,scupper_func.sdc,constraints/scupper_func.sdc,functional mode constraints))
$(eval $(call handoff_file,scupper,scupper_shift.sdc,constraints/scupper_shift.sdc,scan shift constraints))

define HANDOFF_README
Scupper-VPC hand-off views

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
endef

$(HANDOFF_DIR):
	@mkdir -p $@

$(HANDOFF_DIR)/README.txt: export HANDOFF_TEXT = $(HANDOFF_README)
$(HANDOFF_DIR)/README.txt: flow/handoff.mk | $(HANDOFF_DIR)
	@printf '%s\n' "$$HANDOFF_TEXT" > $@
	@echo "handoff: wrote $@"

# Write one row a file, then the estimates and what each rests on.
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) flow/handoff.mk | $(HANDOFF_DIR)
	@printf '%-38s %-10s %s\n' file level view > $@
	@$(foreach row,$(HANDOFF_ROWS),printf '%-38s %-10s %s\n' \
	  '$(row)' '$(handoff_level_$(row))' '$(handoff_view_$(row))' >> $@;)
	@printf '\n%-38s %s\n' estimate 'rests on' >> $@
	@$(foreach row,$(HANDOFF_ESTIMATES),printf '%-38s %s\n' '$(row)' '$(handoff_basis_$(row))' >> $@;)
	@echo "handoff: wrote $@"

handoff: part-final part-abstract part-views top-final $(HANDOFF_DIR)/README.txt $(HANDOFF_DIR)/MANIFEST.txt
	@echo "handoff: $(words $(HANDOFF_FILES)) views in $(HANDOFF_DIR)"

handoff-clean:
	rm -rf $(HANDOFF_DIR) $(TOP_VIEW_DIR)

FORCE:
